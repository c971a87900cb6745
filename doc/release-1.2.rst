Jaufen-LDPC release 1.2
=======================

Release 1.2 is a low-power implementation of 1.1's function that chip
integration can drop in where 1.1 sat (specification, *Low-power
derivative*). Its RTL is 1.1's patched RTL, built again through the block's
flow with ``VARIANT=lp``: its own settings (``flow/settings_lp.tcl``), 771
spare cells placed after global placement, and a clock tree of small leaves
with 1.1's insertion delay made at the root.

**Release 1.2 is not signed off.** Its release run, which starts from a clean
checkout with an empty build folder, builds 1.0 and 1.1 and compares their
DEFs with the baseline's sha256, builds the derivative and runs ``make
lp-signoff RECORD=1`` and then ``--release``, has not been made. What stands
is a development build and a whole sign-off run on it, recorded in
runs/derivative-1.2.rst.

What is built
-------------

``make lp-gds`` builds 1.1's patched sources (``make eco-source``) in
``build/lp/run``, a run folder that links the project, with the block's stage
rules and ``VARIANT=lp``. ``make lp-signoff`` adds 1.0's database for the
frozen table, the views of 1.2, the drop-in comparison with ``views/1.1``
(``make drop-in``), the whole sign-off run of ``signoff/jaufen_ldpc_lp.toml``
and the own checks: scan shift, four-state reset simulation of the netlist,
check-layout, feed points and the spare check. ``make signoff`` and ``make
eco-signoff`` build and sign off 1.0 and 1.1 as before; a rebuild of both with
this flow gave final DEFs byte-identical to the baseline run's
(runs/baseline-1.2.rst).

Development sign-off
--------------------

The development build is the second run of runs/derivative-1.2.rst: a clean
clone of 52512e6 taken to its routed database, renamed once (1,024 clock
cells and nets whose names held backslashes, which the flow no longer makes)
and taken through the ECO rounds, the final stage and the GDS. The whole
sign-off run on it (12:14 to 13:22 UTC on 2026-12-27) gave::

    SIGNOFF FAIL jaufen_ldpc_lp (not signed off): 31 passed; failed: frozen, record; not applicable: levels

Passed: rebuilt 4/4 (the LEF equal to 1.0's, the Liberty equal to
``views/1.2``), lock 3/3, design 14/14, size 2/2, structure 7/7, grid 7/7,
equiv 6/6, antenna 1/1, crossings 7/7, parasitics 3/3, electrical 19/19,
slack 36/36, corners 12/12, placement 3/3, macros 11/11, bench 15/15, routing 6/6, lvs 11/11,
coverage 3/3, power 4/4, gatesim 22/22, constrained 19/19, clocks 16/16,
exceptions 3/3, sdc 21/21, rtl 6/6, ir 2/2, mutants 2/2, drc 3/3, goals 5/5
and faults 18/18. ``frozen`` stopped because that clone held no 1.0 database
at ``build/flow/final.odb``. With 1.0's final database of the rebuild in
runs/baseline-1.2.rst linked there, ``signoff run signoff/jaufen_ldpc_lp.toml
--only frozen`` passed 4 of 4 (ports, pins, pin order, outline). ``record``
found no row for jaufen_ldpc_lp in ``runs/signoff.csv``, which only a run
with ``--record`` writes. Neither is a fault of the design, but neither was
passed in one whole run, and ``--release`` was not run.

======================================  ====================  ====================
figure (sign-off unless stated)         1.1 (release run)     1.2 (development)
======================================  ====================  ====================
power, workload, typical, func          113.5 mW              96.9 mW
clock network                           37.8 mW               20.8 mW
registers, other logic, SRAMs           33.5, 12.2, 30.0 mW   33.8, 12.2, 30.0 mW
setup, hold                             +0.439, +0.052 ns     +0.315, +0.039 ns
clk skew, slow                          0.408 ns              0.541 ns
clock pin edge, typical                 94.6 ps               131.4 ps
static IR drop, VDD / VSS               0.160% / 0.107%       0.143% / 0.093%
placed cells, cell area                 58,428, 1,128,012     57,597, 1,036,590
                                        um2                   um2
cycles a position                       24,211                24,211
coverage, mutants                       97.5% / 97.3%,        97.5% / 97.3%,
                                        28/30, 19/20          28/30, 19/20
======================================  ====================  ====================

The drop-in check (``make drop-in``) passes on every insertion delay, within
0.033 ns of 1.1's at every corner, and on hclk's pin capacitance (+4.6%), and
fails on clk's pin capacitance: 118.4, 108.5 and 98.9 fF at slow, typical
and fast against 91.3, 84.4 and 77.6 fF (+27% to +30%, limit 10%).

Views
-----

================================  ===============================================================
view                              1.2
================================  ===============================================================
LEF abstract                      ``views/jaufen_ldpc.lef`` (1.0's); the development build's is
                                  byte-identical, which the ``rebuilt`` check compares
Liberty, slow, typical, fast      ``views/1.2/jaufen_ldpc.{slow,typ,fast}.lib``, from the
                                  development build
GDS, SPEF, netlists               ``build/lp/run/build/flow/views`` (not committed)
SDC                               ``constraints/``, as for 1.0 and 1.1
================================  ===============================================================

Open items
----------

tb/pending holds one row, the drop-in check's clk pin capacitance. Open
beside it:

* The release run, and with it ``record``, the whole run's ``frozen`` and
  ``--release``.
* The port net of clk has 1.1's route, but the root chain's output net runs
  west to the gated registers' tree root on the next Metal5 track for 280 um
  and adds 31 fF of coupling.
* Three TritonCTS buffers emptied by the channel and late-leaf feeds drive
  nothing (0.05 mW).
* The skew at slow (0.541 of 0.6 ns), the SRAM lead (down to 1.02 ns of a 1.0
  to 1.5 ns window) and the worst data slew at slow (1.154 of 1.2 ns) hold
  with less room than in 1.1.
* The port registers' clocks move by -0.14 to +0.17 ns against 1.1's relative
  to the latest register. The budgets hold, but a chip that times its links
  against 1.1's arcs must time them again with ``views/1.2``.
* The RTL savings listed in the specification are held over for a later
  release.
