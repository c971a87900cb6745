Release 1.1 ECO
===============

Release 1.1 adds ``REVEAL_ROUNDS`` and ``PASSED`` (specification, *Block
counts*) as an ECO on the routed database of release 1.0. The method is in the
specification (*Release 1.1 ECO*). This record covers the four trials that
led to the patch stage as it stands, all on the release build of 1.0 (commit
eacf5a7) in a working tree after 423d5db, at 8 threads.

The difference
--------------

``eco/netlist_diff.py`` compared 1.0's synthesized netlist (9,095 registers)
with that of the patched RTL. Flat synthesis rebuilds the whole netlist, and
ABC gave different gates to 6,360 registers whose logic had not changed. A
comparison of cone structure therefore selected almost everything, and a
combinational equivalence with Yosys's ``equiv_simple`` left 3,390 outputs
unproven, even cones of identical structure. The comparison now simulates
both netlists under one bit-parallel stimulus and keys registers by instance
name, which Yosys takes from the RTL (reset-to-one registers have an inverted,
unnamed output net, so the output net is not a safe key). With the final RTL
it selects what the change touches and nothing else:

::

    registers_old 9095
    registers_new 9153
    registers_added 58
    registers_changed 21
    pins_reconnected 21
    cone_cells 381
    gates_shared 81

The 21 changed registers are ``bridge_read_data[19:0]`` and ``bridge_error``.
Sign-off's equivalence check then proved the patched database equal to the
new netlist (``equiv`` 6 of 6 on trials 1 and 4).

Trials
------

Trial 1 counted ``REVEAL_ROUNDS`` as one 20-bit register that added the round
field in the cycle of the status word. The patch routed clean, and the first
ECO round read

::

    -5.65   slack (VIOLATED)   control.key_outlet.reveal_rounds[19]/D
    repair_timing: [ERROR RSZ-0074] Failed to build tree from global routes
                   for pin '_39898_/Y' ... found route to 1 pins, expected 8

ABC had mapped the add as a ripple chain of 38 levels, against 23 for 1.0's
16-bit ``positions_output``, and about 40 cells at 0.2 to 0.4 ns each at the
slow corner. No sizing recovers that. In trial 2 the upper 16 bits take an
increment that is registered a cycle ahead (17 levels). The round then read
-1.82 ns from ``key_out_ready``, which arrives 3.1 ns into the cycle, through
the status word's acceptance into the counters. Repair sized it to +0.126 ns,
but the drive step stopped:

::

    Error: eco.tcl, 55 limit_lines: unparsed line: place23304/X   8   9   (VIOLATED)

The patch had filled a reset net to eight loads, and the route's antenna
diode made nine. OpenSTA leaves the slack column blank for a fanout one over
its limit, which 1.0's parser in ``flow/eco_drive.tcl`` did not allow for.
No 1.0 round met such a line.

Trial 3 registers the accepted status word first, so the counts move a cycle
later and ``key_out_ready`` reaches only that register (15 levels to the
counters). Each net of the patch kept room for a diode. The first round read
-0.455 ns at reset recovery (``rounds_high_next`` and ``issue_q5``), because
the new registers' 58 reset pins had been spread over start nets of the reset
tree, and repair sized five gates. The drive step split nets of the copied
cones with up to 20 loads, which synthesis leaves to a later repair, and left
two over the limit. The second round stopped on the same blank slack, at a
buffer of the first round's drive step.

Trial 4 is the patch stage as it stands:

* A start net gives the patch one new load at most. Three or more loads of
  one signal hang on a buffer of their own (19 such buffers, the reset and
  scan enable among them), and a net that has no room hands its nearest
  loads to a new buffer (6).
* Nets of the patch over seven loads are split by place among buffers (60).
* ``eco/flow.patch`` lets the drive step read a blank slack. It applies to the
  ECO's copy of the flow scripts only, so 1.0's stages and their hashes stay
  as released.
* A register whose scan input comes from a synchronizer's first stage is not
  taken as the stitching point.

The patch stage took 13.6 minutes (apply 2, route 11.6, one antenna round).
Both repair rounds then found nothing to do:

::

    setup_wns_ns 0.439
    hold_wns_ns 0.052
    no violation after routing, the routed database stands

=======================  ========  ========  ========  ========
figure                   trial 1   trial 2   trial 3   trial 4
=======================  ========  ========  ========  ========
new registers            36        52        58        58
cone gates copied        362       371       381       381
patch buffers            0         0         28        85
gates swept              149       145       149       150
nets routed again        853       739       781       784
setup after patch (ns)   -5.653    -1.817    -0.455    +0.439
hold after patch (ns)    +0.052    +0.052    +0.052    +0.052
repair rounds            stopped   stopped   stopped   clean
=======================  ========  ========  ========  ========

Trial 1 stopped in the first round's setup repair, trial 2 in the first
round's drive step and trial 3 in the second round's. The setup worst path of trial 4 is a new one, 0.2 ns short of 1.0's +0.644.

Sign-off of the 1.1 database
----------------------------

``make eco-gds`` at e313078 redid only the synthesis, whose netlist came out
unchanged, so the database of trial 4 is the one that commit builds. The
views followed (``make eco-views``; the LEF equals 1.0's), and then the whole
run of ``signoff/jaufen_ldpc_reveal_counts.toml --record``, from 00:00 to 01:17
UTC beside other jobs (DRC alone took 63 minutes)::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 150 changes
            note: clock_tree: frozen.except allows 58 changes
    PASS  goals        5 of 5 items passed
    figures: ... power_mw=113.48 period_ns=8.695 setup_slack_ns=0.43915 hold_slack_ns=0.05186 ...
    SIGNOFF PASS jaufen_ldpc_reveal_counts: 32 passed; not applicable: levels, record

The frozen figures were cells_added 524, cells_removed 150, cells_resized 0,
cells_moved 0 and nets_rerouted 1,121. That is sign-off's count of nets whose
wiring differs from 1.0's; the patch stage itself destroyed and routed 784. The
own checks passed on the same database: scan shift through 16 chains, the
four-state reset simulation, check-layout (clk skew 0.407, 0.217 and 0.151
ns) and the feed points. This was not the release run of 1.1, which started
from a clean checkout and an empty build folder and gave the same database
(:doc:`release-1.1`).
