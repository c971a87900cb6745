Clock tree, global and detailed routing
=======================================

This run took the netlist of commit f86e52b (lane control copies) through the
flow of commit e02746f. ``make route`` and the stages before it, at eight
threads. Figures are from build/flow/reports at the slow corner unless noted.

Congestion
----------

The first trial global route had 4,717 overflow, all at x >= 1,700 um along
the posterior column. The placer had filled the posterior channels with the
forward shifter's first stage and the posterior lane fan-out, and those nets
could leave only through the 62 um channel mouth, so the router pushed them
across the macros, where the capacity is zero. The channel height is now
computed from each channel's live-net count and the Metal3 and Metal5 tracks
left after the layer adjustments, which gives about 111 um, and soft blockages
cover each channel and 20 um of its mouth. Global route then had no overflow
(Metal2 43.5%, Metal3 41.5%) and took 59 s instead of 11:42.

Clock tree
----------

Registers and SRAM clock pins at the clock stage:

.. code-block:: text

   clock  corner sinks      count   min_ns  mean_ns   max_ns spread_ns
   clk    fast   registers   8798    1.437    1.516    1.744    0.307
   clk    fast   srams         10    0.931    0.988    1.055    0.124
   clk    slow   registers   8798    2.692    2.859    3.089    0.397
   clk    slow   srams         10    1.578    1.614    1.646    0.068
   hclk   slow   registers    104    0.448    0.452    0.456    0.009

Each SRAM pair is driven from a short buffer chain that starts at the tree
buffer whose arrival is nearest the target, so the SRAM clock pins lead the
registers' mean by 1.21 to 1.28 ns at the slow corner and 0.46 to 0.59 ns at
the fast one (DR-11). The tree builder left the hclk root at fanout 16, and
the flow splits it, so every clock net is within the fanout limit of 8.

Timing by stage
---------------

======================  ========  ========  ========  ========  ========
stage                   WNS (ns)  TNS (ns)  hold (ns) overflow  markers
======================  ========  ========  ========  ========  ========
clock tree, repaired    -0.094    -2.6      +0.031
global route, repaired  +0.036    0.000     +0.032    0
detailed route, RCX     -0.939              -0.150              0
======================  ========  ========  ========  ========  ========

The clock-stage misses are paths from ``rst_n`` that exist only because the
flow leaves ``test_mode`` free. After detailed routing the extracted setup
miss comes from the bank mux of the message high half: a mux2_1 placed in the
channel drives 0.46 pF to its flop about 820 um south, with 2.88 ns of slew
against the 2.507 ns limit, which the global-route estimate did not show.
Extraction also found 38 slew, 71 capacitance and 3 fanout violations. The
hold misses are scan_in to SCD paths at the slow corner.

An ECO stage (repair_design and repair_timing at both corners on the routed
database, rerouting along the guides) estimated +0.103 ns setup and +0.030 ns
hold and rerouted with no marker. Its extracted timing is in the next record.
The next change before routing is a margin on repair_design at global route,
so that long channel wires are buffered before detailed routing.
