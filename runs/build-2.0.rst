First layout of release 2.0
===========================

Release 2.0 went through the block's flow from synthesis, on the RTL with
1.1's registers and the two link repairs and on the corrected outline, in a
development build from an empty build folder with ``make gds THREADS=8``.
The flow settings are 1.0's.

The ECO stage's crash
---------------------

The first attempt stopped in the first ECO round's route, in repair_antennas:

.. code-block:: text

   Segmentation fault      openroad -no_init -exit -threads 8 flow/eco_route.tcl
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)
    4# grt::RepairAntennas::insertDiode(...)

This is the crash that the 1.2 derivative met (design review LP-13). The
detailed route had left 137 diodes, ANTENNA_1 to ANTENNA_137. The round's
drive step then split four nets over their fanout limit and removed their 15
diodes, and repair_antennas, which names a new diode from the count of those
in use, met a name that still stood. 1.0's and 1.1's flows had been kept
unchanged so that their DEFs stayed byte-identical, and that no longer holds
for a new layout, so the rename that the derivative's ECO route made moved
into ``flow/eco_route.tcl`` (commit c7236a0). The stage ran again from the
saved routed database, and both rounds renamed their diodes (122 and 5) and
routed clean.

Stages
------

From ``make stages`` on that build (slow corner, functional SDC; electrical
is the count of slew and load misses, driven the nets that the drive step
changed):

=====  =======  =======  ======  ==========  ========  ========  ======  ============  ======
stage  WNS ns   TNS ns   hold    clk skew    overflow  router    hold    cells         run
                         WNS ns  ns                    DRC       bufs                  time
=====  =======  =======  ======  ==========  ========  ========  ======  ============  ======
place  -0.370   -2.629   -0.667
cts    -0.041   -0.108   +0.030  0.560                           229     58,243        4:29
grt    +0.047   0.000    +0.033  0.404       0                   230     58,462        8:40
route  +0.385   0.000    -0.008              (74)      0         230     58,488        26:00
eco1   +0.437   0.000    +0.052              (3)       0         240     58,534        15:11
eco                                                    0         240     58,513        8:05
final  +0.437   0.000    +0.052  0.366       (0)                 240     58,513        2:29
=====  =======  =======  ======  ==========  ========  ========  ======  ============  ======

The figures in brackets are electrical misses on the routes. Global routing
had no overflow, with Metal2 at 44% and Metal3 at 41% of their resources.
Cell area at the final stage is 1,127,905 um2 (1.1: 1,128,012 um2). 38,315
logic cells came out of synthesis.

Clock pin edges on branch nets
------------------------------

A first sign-off run on a clean clone's build of the same inputs (final DEF
byte-identical, sha256 09724ef3...) failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 169.48 ps (at most 150), posterior_read_q[126]$_DFF_P_/CLK; 2 of 9157 pins over

Everything it had reached by then passed: lock, rebuilt, design, size,
structure, antenna, equiv, placement, parasitics, electrical, slack, corners,
lvs, exceptions, constrained, sdc, routing, crossings, grid, bench, coverage
and macros. It was stopped there to free the machine for the repaired build.

Both registers hang directly on ``clknet_7_84_0_clk_regs``, a branch net whose
buf_16 (at x = 1,729.9 um) drives five leaf buffers, and the farther one sits
747 um from it at x = 2,476.8 um. Two more branch nets, ``clknet_7_85_0`` and
``clknet_7_87_0``, carry registers 300 um or more from their buffer, 8
registers on the three nets in all. The ECO round now gives each such group a
buf_4 at its centroid before timing repair (``flow/eco.tcl``, commit
689ac18), so that the long branch wire ends at a buffer's input and the
registers see a short leaf. The ECO stage ran again from the saved routed
database.

The own checks passed on this build's final database before the repair: ``make check-layout``
(clk skew 0.367, 0.246 and 0.203 ns at slow, typical and fast, hclk 0.010 ns,
SRAM clock lead 1.098 to 1.232 ns at slow, no TopMetal2, no withdrawn shape),
``make scan-shift`` through all 16 chains, and the four-state reset
simulation of the netlist. The sign-off of the repaired build is recorded in
runs/signoff-2.0.rst.
