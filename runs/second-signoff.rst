Second sign-off pass and RTL freeze
===================================

This pass rebuilt the block from synthesis with the RTL of commit 412e6f3
and the flow changes below, and ran the whole sign-off once, uninterrupted,
with ``make signoff RECORD=1``.

Changes
-------

RTL (commit 412e6f3). The first pass missed the slew and capacitance limits
at the message SRAM inputs (worst ``u_message_lo_1.macro/A_DIN[27]``, 2.125 ns
against 0.595 ns), because one write data register drove the same bit of both
banks across a channel, and one posterior control register drove four macros
a millimetre apart. Each macro now has its own enable, write, address and
write data registers (``g_posterior_port``, ``g_message_port``).

Parasitics by corner. Sign-off extracts once and times the slow corner with
12% more wire capacitance and the fast one with 12% less (the SPEF's
``C_UNIT``). The flow had used nominal capacitance at both corners, which is
why its final report showed +0.137 ns where sign-off found -0.072 ns on the
same database. The placement and routing estimates (``set_corner_rc``) and
the extracted SPEF files (``extract_corner_spefs``) now carry the same scale,
and so do the hand-off SPEF and Liberty views.

Channels. The soft blockages kept the bank mux and the read data registers
out of the channels, so an SRAM output drove up to 0.18 pF to a mux about a
millimetre away (the output's limit is 64 fF), and placement timing was
-1.32 ns. A partial blockage now holds global placement in a channel to 30%,
and is made soft before legalisation. Placement timing became -0.42 ns with
the channels 10 to 15% full, nearly all of it their own pin logic. Global
route then overflowed by one track at a posterior channel's mouth (two
gcells on Metal5), so the channel height now has 10% spare tracks (117.2 um
instead of 109.6 um). A region adjustment on Metal3 in the channels was
tried first and reduced capacity instead (650 overflow), so it was dropped.

Repair margins. Global route repairs with 20% slew and capacitance margins and
a 0.05 ns setup margin. The ECO stage runs two rounds, each from its own
extraction, and routes only the nets that a round touched, falling back to a
full reroute if the router stops on a pin next to a new cell.

Antennas. After each detailed route, rounds of antenna repair and rerouting
run until ``check_antennas`` is clean.

IR drop. ``signoff/power_sources.toml`` gives the crossings of the chip's
TopMetal2 straps with the block's TopMetal1 straps as feed points (392 for
VDD, 383 for VSS), written by ``scripts/power_sources.tcl``. On the first
pass's database the drop was 0.125% (1.50 mV), against 0.116% with every
strap fed.

Mutant 19. The new bench run ``lane_magnitude`` catches it (mutation check 28
of 30, commit 08fa77e).

ECO trials
----------

Two single-round ECOs were run on this database before the two-round stage,
each rerouting every signal net after the repair:

==========================  ===========  ===========  ==================
ECO margins (setup, hold)   setup WNS    hold WNS     hold buffers
==========================  ===========  ===========  ==================
0.05 ns, 0.03 ns            -0.090 ns    -0.083 ns    64
0.15 ns, 0.12 ns            -0.342 ns    -0.023 ns    984
==========================  ===========  ===========  ==================

The second put three 0.7 ns delay cells on one lane-control setup path
(``g_group[4].write_edge[0]`` to ``g_lane[16].lane_unit.posterior_new[6]``)
and its full reroute moved slack elsewhere by more than the margin.

Flow stages
-----------

From ``make stages`` (slow corner, func SDC, corner-scaled parasitics; the
route and eco1 rows are timed on their own extraction):

.. code-block:: text

   stage  setup_wns  setup_tns  hold_wns  overflow  router_drc  cells  cell_area_um2  run_time
   place   0.171      0.000     -0.648    -         -           -      -              -
   cts    -0.060     -0.142      0.032    -         -           56581  1104922        3:22
   grt    -0.033     -0.040      0.029    0         -           57131  1111848        4:26
   route   0.026      0.000     -0.160    -         0           57147  1111935        22:24
   eco1   -0.096     -0.148     -0.032    -         -           57374  1115107        21:12
   eco    -          -          -         -         0           57403  1115401        26:33
   final  -0.043     -0.043      0.049    -         -           57403  1115401        2:04

Both ECO rounds stopped in the router on a pin next to a new cell (DRT-1231,
``g_lane[19].lane_unit.g_entry[5].stored[6]$_DFF_P_/SCD`` in the first) and
fell back to routing every signal net again. In the first round that
fallback did not converge: it ended at its 64th iteration with 6,947 router
markers, so the eco1 row times a database with open markers. The second
round's full reroute cleared them, and the final database has none (the
routing check passes). The fallback after a stopped route is therefore not
sound as written, and the next ECO change replaces it (see below).

Sign-off
--------

``make signoff RECORD=1`` on this database and GDS (RTL 412e6f3, flow
b73ccec), one uninterrupted run with ``-j 8``. The tool's lines where a check
did not pass:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 407 s
         fail pending/*: nothing fails under the pending row jaufen_ldpc:antenna:*: remove the row
   OPEN  electrical   15 of 19 items passed, 443 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst place20129/A 2.542 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst g_lane[19].lane_unit.c2v_new[0]$_DFFE_PN0P_/Q 303.3 fF (at most 300)
         (the same in mode shift)
   OPEN  slack        35 of 36 items passed, 445 s
         fail setup/func/slow_1p08V_125C: -0.043478 ns (at least 0), g_group[4].write_edge[3]$_DFF_PN0_/Q
         to g_lane[18].lane_unit.posterior_new[4]$_DFFE_PN0P_/D; 1 of 19659 endpoints miss
   FAIL  clocks       14 of 16 items passed, 1118 s
         fail slew/func/typ_1p20V_25C: 283.58 ps (at most 150), message_read_q[24]$_DFF_P_/CLK; 4 of 9095 pins over
         (the same in mode shift)

The antenna check itself found nothing; the FAIL is the stale pending row of
the first pass, which is now removed. Every other check passed, DRC included
(``PASS  drc  3 of 3 items passed, 2871 s``).

The worst setup path, from timing/func/slow_1p08V_125C/setup.rpt (clock
buffers left out):

.. code-block:: text

   3.6694 ^ g_group[4].write_edge[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   4.0684 ^ g_group[4].write_edge[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   6.4544 v place21384/X (sg13g2_buf_1)
   7.4916 ^ hold34857/X (sg13g2_dlygate4sd3_1)
   8.4185 v _72371_/Y (sg13g2_nand4_1)
  10.0264 v hold34916/X (sg13g2_dlygate4sd3_1)
  10.8763 v hold34917/X (sg13g2_dlygate4sd3_1)
  11.6806 ^ hold34918/X (sg13g2_dlygate4sd3_1)
  11.7915 v g_lane[18].lane_unit.posterior_new[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
  12.0486 ^ g_lane[18].lane_unit.posterior_new[4]$_DFFE_PN0P_/CLK (capture)
  -0.0435   slack (VIOLATED)

Hold is met at every corner; the smallest slack is +0.049 ns.

By class:

* setup: one endpoint, 0.043 ns. The launching lane-control copy's clock
  arrives at 3.67 ns and the lane's at 3.35 ns, and the data path carries four
  0.66 to 0.75 ns hold delay cells (``hold34857``, ``hold34916`` to
  ``hold34918``) that the ECO's hold repair put on logic shared with a short
  path. First try: hold repair with a setup guard (``repair_timing -hold``
  with ``-setup_margin``), so that it stops short of a path's setup slack.
* hold: none at any corner.
* slew and capacitance: seven pins, at most 1.4% over, on lane nets after the
  last full reroute. First try: the ECO change below, then repair_design in
  the second round.
* clock slew: four clock pins see up to 284 ps at the typical corner, the
  worst on ``message_read_q[24]``, a read data register that now sits in a
  message channel. Their leaf nets have not been read yet. First try: read
  them, and if the leaves reach into the channels from outside, give each
  channel a leaf buffer of its own.
* ECO routing: both rounds fell back to a full reroute, and the first one's
  fallback left 6,947 markers. First try: destroy only the wires of the nets
  at the pins that DRT-1231 names, then route again, as many times as it takes.
* DRC, LVS, antennas, IR, equivalence, crossings: pass.

Own checks
----------

Run by ``make signoff`` after the sign-off run, on the same database and GDS:

.. code-block:: text

   SCAN SHIFT PASS                       (16 chains, 599 or 600 flops on clk, 104 on hclk)
   FOUR STATE PASS                       (300 core and 133 host cycles, 0 unknown values)
   utilization 0.5678: 57403 cells 1115400.6 um2, 10 macros 1360259.0 um2, over the L core 4359801.8 um2
   ok   no shape on TopMetal2 (layer 134) in build/flow/final.gds
   clk   registers    8991     2.567     2.830     3.831     1.264      (slow, extracted)
   FAIL u_schedule.macro/A_CLK is 1.646 ns ahead of the registers' mean at the slow corner, planned 1.0 to 1.5
   FAIL u_window_state.macro/A_CLK is 1.647 ns ahead of the registers' mean at the slow corner, planned 1.0 to 1.5
   check_clocks (func, fast): passed

The SRAM clock lead check fails for the two 512x32 macros on the south edge;
the other eight lead by 1.23 to 1.48 ns. At the clock stage the estimate put
them at 1.18 ns. The register tree's extracted spread, 1.26 ns, is the larger
concern, since it also sets the lane-control setup path above. Both are the
next clock-tree work. ``make power-sources`` passed (the committed feed points
are the database's), and it was seen to fail once with one coordinate of the
committed file changed. ``scale_spef`` was seen to refuse a SPEF whose header
has no ``*C_UNIT 1 PF`` line.

Pending check
-------------

With the first pass's antenna and record rows removed and the three rows
above written, ``signoff run ... --only antenna,record,clocks,slack,electrical``
on the same database gave ``PASS antenna``, ``PASS record 4 of 4``, and OPEN
for slack, clocks and electrical, each under its pending row.
