Release run of 1.0
==================

The release run is ``make signoff RECORD=1`` in a clean checkout of commit
eacf5a7 with an empty build folder (a link to a new folder under
/var/cache), started at 14:27 UTC and ended at 16:23 UTC on 2026-12-26, exit
status 0. RTL of commit 412e6f3.

A first attempt at a6eb640
--------------------------

The same command on a clean checkout of a6eb640 (12:39 to 14:27 UTC) ended::

    SIGNOFF FAIL jaufen_ldpc (not signed off): 24 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir; not applicable: frozen, levels, record

Each failed check stopped on the same line of sign-off's netlist of the
layout::

    final.v:57742: ERROR: syntax error, unexpected TOK_CONSTVAL

The ECO's drive step had named its 16 new buffers and nets after the stage,
``6_eco1_drive_0`` and so on, and a Verilog identifier may not begin with a
digit. Commit eacf5a7 names them ``drive_6_eco1_0``. Before the second
attempt started, a trial on a6eb640's routed database with the renamed step
gave the same stage figures and the same LEF and Liberty, and ``signoff run
... --only structure,crossings,equiv`` passed on it. The other 24 checks of
the first attempt passed with the figures of the release run below.

Stage table
-----------

``make stages`` of the release build (slow corner; electrical counts the
flow's own report of pins over a limit at the slow and fast corners;
driven is the nets that the ECO's drive step changed)::

    stage  setup_wns  setup_tns  hold_wns  clk_skew  electrical  overflow  router_drc  driven  rerouted  hold_buffers  cells  cell_area_um2  run_time
    place     0.151      0.000    -0.641         -           -         -           -       -         -             -      -              -         -
    cts      -0.115    -32.650     0.032     0.420           -         -           -       -         -           214  57656        1116066      4:02
    grt       0.049      0.000     0.032     0.426           -         0           -       -         -           216  57995        1120272      7:07
    route     0.645      0.000     0.026         -          88         -           0       -         -           216  58014        1120376     18:37
    eco1      0.679      0.000     0.052         -           5         -           0      41     106+0           228  58066        1121198     12:59
    eco           -          -         -         -           -         -           0       3       6+0           228  58052        1121163      7:11
    final     0.681      0.000     0.052     0.408           0         -           -       -         -           228  58052        1121163      2:08

The first ECO round drove 41 nets and routed 106 again; its route left two
nets at fanout 11 (antenna diodes at their far loads), which the second
round split, with one more buffer resized, routing 6 nets. The stages up to
the detailed route equal those of the closing build (runs/closure.rst).

Sign-off
--------

::

    SIGNOFF PASS jaufen_ldpc: 31 passed; not applicable: frozen, levels, record

Passed: lock 2/2, rebuilt 4/4, design 14/14, size 2/2, structure 7/7,
crossings 7/7, equiv 6/6, placement 3/3, grid 7/7, antenna 1/1, bench 15/15,
power 4/4, parasitics 3/3, electrical 19/19, corners 12/12, slack 36/36,
lvs 11/11, coverage 3/3, routing 6/6, gatesim 22/22, clocks 16/16,
constrained 19/19, exceptions 3/3, sdc 21/21, ir 2/2, macros 11/11, rtl 6/6,
mutants 2/2, drc 3/3, goals 2/2, faults 15/15. The 16 recorded figures are in
runs/signoff.csv.

* Setup +0.644 ns (func, slow: ``key_out_ready`` to
  ``control.key_outlet.block_done``), hold +0.052 ns (fast).
* Electrical, worst of each kind at the slow corner: slew
  ``u_message_lo_1.macro/A_DIN[7]`` 0.556 ns (at most 0.595), capacitance
  ``u_posterior_3.macro/A_DOUT[13]`` 60.78 fF (at most 64), fanout 8 (at
  most 8); typical 0.438 of 0.476 ns, fast 0.355 of 0.38 ns.
* IR: VDD 0.160% (1.91 mV at ``load_slew36706``), VSS 0.107% (1.28 mV).
* Power 113.1 mW on the workload at the typical corner (clock 37.6, macros
  30.0).
* Clocks: port skew 0.180 ns for clk (at most 0.5), 0.006 ns for hclk.

Own checks
----------

All passed: scan shift (16 chains: 15 of 599 or 600 flops, one of 104, no
error), the four-state reset simulation of the final netlist (0 unknown
values in 300 core and 133 host cycles), and ``make check-layout``:

=====  ========  ======  ======  ======  ======  =====
clock  corner    min     mean    max     skew    limit
=====  ========  ======  ======  ======  ======  =====
clk    slow      2.584   2.783   2.992   0.408   0.6
clk    typical   1.661   1.773   1.878   0.217   0.45
clk    fast      1.132   1.219   1.283   0.151   0.3
hclk   slow      0.447   0.453   0.458   0.011   0.1
hclk   typical   0.280   0.286   0.292   0.012   0.1
hclk   fast      0.187   0.194   0.199   0.012   0.1
=====  ========  ======  ======  ======  ======  =====

SRAM clock lead over the registers' mean at the slow corner: 1.143 to 1.276
ns (limit 1.0 to 1.5).

Worst paths of the flow's final report
--------------------------------------

Setup, slow corner (build/flow/reports/route_setup_slow.txt)::

    Startpoint: message_read_q[85]$_DFF_P_ (clk)
    Endpoint: g_lane[21].lane_unit.min1_edge[3]$_DFFE_PN0P_ (clk)
         2    0.01    0.09    0.34    3.29 ^ message_read_q[85]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         2    0.27    0.85    0.67    3.97 ^ place24653/X (sg13g2_buf_2)
      ... through the lane's minimum search ...
                                     10.72   data required time
                                    -10.04   data arrival time
                                      0.68   slack (MET)

Hold, fast corner (route_hold_fast.txt)::

    Startpoint: g_group[6].read_edge[2]$_DFF_PN0_ (clk)
    Endpoint: g_lane[24].lane_unit.g_entry[15].stored[0]$_DFF_P_ (clk, scan input SCD)
         3    0.03    0.06    0.17    1.30 v g_group[6].read_edge[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                                      1.25   data required time
                                     -1.30   data arrival time
                                      0.05   slack (MET)

The release bars
----------------

``signoff run signoff/jaufen_ldpc.toml --release --out build/signoff/release
-j 8`` in the same checkout after the release run, 16:23 to 17:10 UTC, exit
status 0::

    SIGNOFF PASS jaufen_ldpc: 32 passed; not applicable: frozen, levels

Every class passed with the same item counts as the release run, and record
passed 18 of 18 items against the runs/signoff.csv that the release run wrote
(committed unchanged in main).

Views
-----

``rebuilt`` found the committed LEF and Liberty equal to the ones that the
run built. ``make compare-views`` on the release build (run afterwards, 4
threads) compared 98 arcs of 32 pins at each corner; worst differences -3.0
ps (slow, ``irq``), -3.0 ps (typical, ``hrdata[31]``), -2.7 ps (fast,
``hrdata[31]``), within its 10 ps limit. The pictures in doc/images were
drawn from this build (flow/pictures.tcl and flow/congestion_picture.tcl).
