Release run of 1.1
==================

The release run of 1.1 started from a clean clone of commit e2c22af with an
empty build folder (a link to a new folder under /var/cache) at 02:56 UTC on
2026-12-27, at 8 threads. It built and signed off 1.0 and then 1.1, and ran
``--release`` on the ECO's configuration. Each step ended with exit status 0,
except that the status of ``make eco-signoff`` was not captured: the script
that started it was stopped, to start ``--release`` early, and the make went
on alone. Its log ends after the last own check and holds no make error.

==========================================================  =============  ===========
step                                                        UTC            result
==========================================================  =============  ===========
``make gds`` (1.0's flow)                                   02:56 - 04:03  final.def byte-identical to 1.0's release build
``make eco-gds`` (the ECO, beside 1.0's sign-off)           04:03 - 04:25  final.def byte-identical to the development build
``make signoff RECORD=1`` (1.0)                             04:03 - 05:22  SIGNOFF PASS, own checks pass
``make eco-signoff RECORD=1`` (1.1)                         05:04 - 06:35  SIGNOFF PASS, own checks pass
``signoff run ... reveal_counts.toml --release``            05:50 - 06:45  SIGNOFF PASS, 33 passed
==========================================================  =============  ===========

The ECO waits only for 1.0's final database, so it was built while 1.0's
sign-off ran. 1.1's sign-off started once 1.0's run had reached its DRC, and
the ``--release`` run once 1.1's had reached its DRC, to keep the cores busy.
The ``--record`` runs left ``runs/signoff.csv`` unchanged: each figure equals
the committed one.

1.0
---

::

    SIGNOFF PASS jaufen_ldpc: 31 passed; not applicable: frozen, levels, record

Every check and figure equals that of 1.0's own release run
(:doc:`release-1.0`): setup +0.644 ns, hold +0.052 ns, 113.1 mW, IR 0.160%
on VDD, clk skew 0.408, 0.217 and 0.151 ns, SRAM clock lead 1.143 to 1.276 ns
at the slow corner, 16 chains shifting through, and no unknown value after
reset.

The ECO
-------

The stages of the ECO repeated those of the development build
(:doc:`eco-1.1`)::

    registers_added 58
    registers_changed 21
    cone_gates_added 381
    buffers_added 85
    gates_swept 150
    rerouted_nets 784+0
    setup_wns_ns 0.439
    hold_wns_ns 0.052
    no violation after routing, the routed database stands

The patch stage took 948 s and the two repair rounds 76 and 80 s. Neither
round changed anything.

1.1
---

::

    PASS  frozen       7 of 7 items passed, 223 s
            note: placement: frozen.except allows 150 changes
            note: clock_tree: frozen.except allows 58 changes
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       18 of 18 items passed, 1097 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jaufen_ldpc_reveal_counts: 32 passed; not applicable: levels, record

Passed: lock 1/1, rebuilt 4/4, design 14/14, size 2/2, structure 7/7, frozen
7/7, placement 3/3, antenna 1/1, grid 7/7, crossings 7/7, bench 15/15,
routing 6/6, parasitics 3/3, electrical 19/19, slack 36/36, corners 12/12,
constrained 19/19, clocks 16/16, exceptions 3/3, sdc 21/21, coverage 3/3,
power 4/4, lvs 11/11, macros 11/11, gatesim 22/22, rtl 6/6, equiv 6/6, ir
2/2, mutants 2/2, drc 3/3 (density not checked), goals 5/5, faults 18/18.
Mutants 14, 15 and 91 survive, as in 1.0.

With ``--release``, which adds the record check (every figure present in
``runs/signoff.csv`` and each within its tolerance of the recorded value)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS jaufen_ldpc_reveal_counts: 33 passed; not applicable: levels

Before and after
----------------

Both columns come from this run. Electrical is the worst of each kind at the
slow corner, and skew and SRAM lead come from ``make check-layout``.

=====================================  ==========================  ==========================
figure                                 1.0                         1.1
=====================================  ==========================  ==========================
setup slack, worst                     +0.644 ns                   +0.439 ns
hold slack, worst                      +0.052 ns                   +0.052 ns
clk skew, slow / typ / fast            0.408 / 0.217 / 0.151 ns    0.407 / 0.217 / 0.151 ns
hclk skew, slow / typ / fast           0.011 / 0.012 / 0.012 ns    0.011 / 0.012 / 0.012 ns
SRAM clock lead, slow                  1.143 to 1.276 ns           1.141 to 1.277 ns
clk port skew, slow                    0.180 ns                    0.180 ns
slew, worst of limit                   0.556 of 0.595 ns           0.556 of 0.595 ns
capacitance, worst of limit            60.78 of 64 fF              60.78 of 64 fF
fanout, worst of limit                 8 of 8                      8 of 8
static IR drop, VDD / VSS              0.160% / 0.107%             0.160% / 0.107%
power, workload, typical               113.1 mW                    113.5 mW
clock power                            37.6 mW                     37.8 mW
registers on clk / scan chain 0        8,991 / 599                 9,049 / 657
synth_cells, sign-off's figure         47,668                      47,915
cell area                              1,121,163 um2               1,128,012 um2
timed endpoints                        42,025                      42,310
wire length                            4.111 m                     4.171 m
cells_added                            -                           524 (bound 878)
cells_removed                          -                           150
cells_resized                          -                           0
cells_moved                            -                           0 (bound 0)
nets_rerouted                          -                           1,121 (bound 3,292)
=====================================  ==========================  ==========================

The setup path of 1.1 is a new one, from the registered status word
``control.key_outlet.count_passed`` through the patch's increment to
``positions_passed[13]``, with 0.44 ns to spare. 1.0's worst path, from
``key_out_ready`` to ``block_done``, reads +0.67 ns in the flow's final
report of 1.1 against +0.69 ns in 1.0's (route_setup_slow.txt).

Own checks on the 1.1 database
------------------------------

All passed. Scan shift went through the 16 chains, with chain 0 at 657
registers and no error. The four-state reset simulation of the final netlist
found 0 unknown values in 300 core and 133 host cycles. ``make
check-layout`` passed (table above, no TopMetal2 shape, no withdrawn SRAM
shape), and the feed points gave the committed 392 on VDD and 383 on VSS.
The clock check's 605 unannotated drivers, the same in 1.0, are the tree's
604 dummy loads, whose outputs drive no net, and the unused input
``htrans[0]`` (``report_parasitic_annotation -report_unannotated`` on the
1.1 database).

Not checked
-----------

Sign-off's DRC does not check density. LVS and DRC treat the SRAM macros as
black boxes.
