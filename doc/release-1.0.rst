Jaufen-LDPC release 1.0
=======================

Release commit
--------------

Release 1.0 of ``jaufen_ldpc`` is commit eacf5a7: the RTL frozen at commit
412e6f3 (32 lanes, six units, ten SRAM macros, the check-message store on four
RM_IHPSG13_1P_512x64_c2_bm_bist in two banks), the constraints of the
functional and shift modes, the Tcl flow, the sign-off configuration and the
committed views. Later commits change documents and records only.

Release run
-----------

From a clean checkout of eacf5a7 with an empty build folder, ``make signoff
RECORD=1`` ran once, from 14:27 to 16:23 UTC on 2026-12-26: the flow from
synthesis to GDS, the IR feed points, the hand-off views, the whole
``signoff`` run, and the project's own checks. Its records are in
runs/release-1.0.rst and runs/signoff.csv.

Sign-off verdict::

    SIGNOFF PASS jaufen_ldpc: 31 passed; not applicable: frozen, levels, record

The block is signed off at 115 MHz (8.695 ns) in both modes at the slow,
typical and fast corners. The pending list is empty. frozen is not applicable
(the configuration freezes nothing), levels (no hardened block inside),
and record (the run wrote its 16 figures rather than comparing them).

=======================================  ==========================================
figure                                   release run
=======================================  ==========================================
setup slack, worst over modes, corners   +0.644 ns (slow corner)
hold slack, worst                        +0.052 ns (fast corner)
slew, capacitance, fanout misses         none; worst slew 0.556 of 0.595 ns (SRAM pin)
clk register skew, slow / typ / fast     0.408 / 0.217 / 0.151 ns (limits 0.6 / 0.45 / 0.3)
SRAM clock lead, slow                    1.14 to 1.28 ns (limit 1.0 to 1.5)
static IR drop, VDD / VSS                0.160% (1.91 mV) / 0.107% (limit 3%)
power, workload, typical corner          113.1 mW (clock 37.6, macros 30.0)
DRC, LVS, antennas, router markers       clean (DRC density not checked)
bench, gatesim, faults                   15 of 15, 22 of 22, 15 of 15 items
mutants, coverage                        28 of 30 and 19 of 20; lines 97.4%, branches 97.3%
throughput                               24,211 cycles a position (limit 28,000)
cells                                    58,052 placed, 37,838 logic cells at synthesis
die (bounding rectangle of the L)        2,523.84 x 2,343.60 um, 5,914,871 um2
=======================================  ==========================================

Own checks of the same run, all passed: scan shift through 16 chains (15 of
599 or 600 flops on ``clk``, one of 104 on ``hclk``), the four-state reset
simulation of the final netlist (no unknown value in 300 core and 133 host
cycles), and ``make check-layout`` (utilization over the L, clock skew and
insertion at every corner, SRAM clock lead, no TopMetal2, no withdrawn SRAM
shape in any netlist, LEF or GDS, the IR feed points).

The release bars
----------------

``signoff run signoff/jaufen_ldpc.toml --release --out
build/signoff/release -j 8`` ran in the same checkout after the release run,
on its build and its runs/signoff.csv (16:23 to 17:10 UTC), exit status 0::

    SIGNOFF PASS jaufen_ldpc: 32 passed; not applicable: frozen, levels

Its report marks the run as a release. record passed 18 of 18 items, the
figures lying within 2% of the release run's.

Views delivered
---------------

===============================  ===========================================  =========
view                             where                                        committed
===============================  ===========================================  =========
GDS                              build/flow/views/jaufen_ldpc.gds             no
LEF abstract                     views/jaufen_ldpc.lef                        yes
Liberty, slow, typical, fast     views/jaufen_ldpc.{slow,typ,fast}.lib        yes
SPEF, slow, typical, fast        build/flow/views/jaufen_ldpc.{corner}.spef   no
netlist without, with supplies   build/flow/views/jaufen_ldpc.v, .pwr.v       no
SDC, functional and shift        constraints/jaufen_ldpc.{func,shift}.sdc     yes
routed database                  build/flow/final.odb                         no
===============================  ===========================================  =========

The release run rebuilt the LEF and Liberty identical to the committed ones
(sign-off ``rebuilt``, 4 of 4). ``make compare-views`` on the release build
put the Liberty's port arcs within 3.0 ps of the block's own timing at every
corner. The integration notes (doc/integration.rst) and the rebank record
(doc/rebank.rst) go with the views.

Open items
----------

* The cell count is 37,838 logic cells against the planned 32,000; the lane
  count stays 32 (runs/first-synthesis.rst).
* Decoding collapses between 1% and 1.5% QBER with the five-position window
  (runs/operating-range.rst). No QBER target is stated.
* Mutants 14, 15 and 91 survive: an SRAM's read enable held high while it
  writes (14, 91), which the kit's model ignores, and an inverted edge index
  in the code table (15), which only reorders a row's edges. The bars are met.
* DRC density is not checked by the sign-off deck.
