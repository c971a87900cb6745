Closure pass: clock tree, slew limit, ECO routing
=================================================

The second sign-off pass left clock slew, setup, slew and capacitance open
and the own clock check failing, and the register tree of clk spread over
1.26 ns at the slow corner once extracted, against 0.69 ns estimated at the
clock stage. This pass finds the cause of that spread in the tree's
structure, fixes it there, sets a data transition limit, and makes the ECO
keep its wires. The RTL is the frozen one (412e6f3) throughout.

Diagnosis of the second pass's tree
-----------------------------------

Read from the second pass's final database with its extracted slow SPEF
(flow b73ccec), each register's clock arrival midway between early and late:

==============================================  =====  ========  ========
registers                                       count  mean ns   max ns
==============================================  =====  ========  ========
in the two message channels                     247    3.30      3.83
the rest, west of x = 1,100 um and north of     ~4000  up to     3.65
y = 700 um (lanes, shifters, control)                  3.3
everywhere else                                 4,910  2.76      3.11
==============================================  =====  ========  ========

The clock path of a late lane register (``forward_shifter.out_data[143]``,
3.71 ns) runs from the root at (1,259, 1,153) west to (551, 1,047), then
north to (551, 1,512), which lies in the lower message channel, back south
to (513, 1,293) under the SRAM, north again to (444, 1,512) and south to
(421, 1,293) before it reaches its leaf at (600, 979). The tree builder's
H-tree spans the bounding box of all sinks, whose north-west quarter is the
message column, and the builder moved branch buffers that fell on an SRAM to
the nearest free rows, which are the channels and the row under the column.
Each hop between them crosses an SRAM from north to south, which no signal
layer can do over the macro (the SRAMs block Metal1 to Metal4, and Metal5 runs
east to west), so the router takes each such wire round the column's east end,
about 600 um further than the builder's estimate. The channel registers had
the same fault at their leaves: ``message_read_q[24]`` sat at (523, 1,539) in
the channel, and its leaf buffer at (541, 1,266) under the SRAM, so that its
leaf net went round the column too (284 ps of clock slew at the typical
corner).

Two smaller causes added to it. The clock gates were clustered in groups of
four with a cluster diameter of 1,569 um (the builder's default for
macro-like sinks), and on the extracted routes the gated lane entries
arrived 0.27 ns after the free registers. And the placement estimate takes
every clock wire at one nominal RC, while the long SRAM feeds run on Metal4
and Metal5: the south SRAM feed's five stages took 0.31, 0.20, 0.19, 0.19 and
0.17 ns estimated against 0.23, 0.16, 0.14, 0.15 and 0.14 ns extracted,
which is why the two 512x32 SRAMs ended 1.65 ns ahead of the registers
instead of the 1.37 ns set at the clock stage.

Fixes
-----

* The message strips' registers leave the register tree before it is built.
  Each strip gets leaves of its own, buffers of at most eight registers in
  order along the strip and one level above them, fed from a driver at the
  strip's east mouth, and the feed is tuned like the SRAM branch so that the
  strip arrives at the registers' mean.
* While the tree is built, a hard placement blockage covers the message
  column, so that no tree buffer lands in it.
* Clock gates cluster by eight within 200 um.
* A session after the clock stage routes globally and tunes on those routes:
  it delays the free registers' tree by buffers at its root until it meets
  the gated registers (two buffers), then feeds again every SRAM or strip
  branch that misses its target by more than 0.1 ns. It runs apart from the
  global-route stage because the resizer refuses to repair after such edits
  in the same session (run 1 below).
* Registers whose output edge is slower than 0.5 ns on those routes take
  their size-2 twin (166 registers), because setup repair sizes gates but
  never the registers (run 2 below).
* The SDC sets a data transition limit of 1.2 ns in both modes
  (specification, Floorplan and clocking), and the flow repairs to it after
  placement, after the tree, on the global routes and in each ECO round.
* The skew limits of the specification (clk 0.6, 0.45 and 0.3 ns at the
  slow, typical and fast corners, hclk 0.1 ns) are held by the own clock
  check, which now also runs at the typical corner.

Runs
----

All runs use RTL 412e6f3. Figures are at the slow corner after the stage's
repairs, skew is that of clk's registers, and SRAM lead is the registers'
mean less each SRAM clock arrival.

Run 1 (``make grt``, flow as in fc50da8 but with the branch tuning inside the
global-route stage). The clock stage gave a register spread of 0.42 ns on
its estimate (0.67 ns in the second pass), and the first global route 0.62
ns. The stage then stopped on its first repair after the branch tuning::

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 61 EST-0104

Edits made outside the resizer's own incremental update leave its parasitics
marked invalid, and a full estimate does not clear the mark. The tuning went
into a session of its own, which saves the database for the global-route
stage.

Run 2 (``make grt``, the same with that split). Global route without
overflow, setup -0.168 ns on four endpoints, all from
``message_read_q[94]`` to ``g_lane[23].lane_unit.min2``. The path launched at
2.92 ns and its size-1 read data register drove 130 fF out of the channel
with a 0.85 ns edge (0.91 ns from clock to output); repair had buffered the
net but left the register. Skew 0.68 ns.

Run 3 (the stage scripts by hand on run 2's clock database, with the
register sizing). 166 registers upsized; setup +0.012 ns, hold +0.032 ns,
skew 0.67 ns. The arrivals on the routes fell in two groups: 4,281 gated
registers at a mean of 2.88 ns and 4,710 free ones at 2.61 ns.

Run 4 (as run 3, with the gated and free trees balanced, which is the flow
of fc50da8). Two buffers at the free tree's root moved its mean from 2.650
to 2.838 ns against 2.821 ns for the gated registers.

=========================  =======  =======  =======  =======
global route, slow corner  run 2    run 3    run 4    second
                                                      pass
=========================  =======  =======  =======  =======
setup WNS (ns)             -0.168   +0.012   +0.049   -0.033
setup TNS (ns)             -0.479   0        0        -0.040
hold WNS (ns)              +0.028   +0.033   +0.032   +0.029
clk skew, slow (ns)        0.68     0.67     0.43     1.21
clk skew, fast (ns)        0.24     0.24     0.25     0.86
SRAM lead, slow (ns)       1.13 to  1.15 to  1.17 to  1.30 to
                           1.30     1.29     1.30     1.60
overflow                   0        0        0        0
hold buffers               303      297      216      not
                                                      counted
cell area (um2)            1,121,120 1,121,372 1,120,272 1,111,848
=========================  =======  =======  =======  =======

ECO routing
-----------

Both ECO rounds of the second pass stopped on DRT-1231 (a pin without access
point) and fell back to routing every signal net again. The new ECO keeps
the wires of every net that its repair leaves alone, saves the repaired
database unrouted, and routes it in sessions of their own
(``flow/eco_route.tcl``). A session that stops on DRT-1231 records the named
pins and exits 3, and the next one destroys the wires of the nets on all
pins named so far and starts again from the saved database, at most eight
times. A retry in the same session had started from the stopped route's
half-written wires: 18,703 violations after its first iteration and 29,041
after its second, where a full route of the block starts at 15,622.

On a trial round (run 3's routed database, 59 hold buffers, 252 nets to
route again) the separate sessions still stopped, each on another scan pin
(``g_message_port[2].write_data[62]/SCD``, then
``g_lane[25].lane_unit.g_entry[6].stored[7]/SCD``), and the third went on
with about 10,300 violations that did not fall. One router iteration on the
saved database, with the router's report read by violation, gave the cause::

    2,900  Short          Metal2        on 2,185 nets, spread over the block
    1,856  Metal Spacing  Metal2
    1,031  Short          Metal3
      ...
    10,291 in all

The same iteration on the routed database as saved by the route stage, with
nothing changed, gave 0. The ECO ran ``repair_antennas`` on the new guides
while the database still held its detailed wires, which the tool warns about
(GRT-0121, only one iteration with detailed routing as the source), and that
disturbed the wires of about 2,000 nets that the repair never touched.
Without it the first iteration ended with 1,333 violations and the second
with 106, and there was no stop. Antennas are now repaired only on the
routed wires, after the route, as the route stage does.

Closing run
-----------

The closing run was made in a clean clone with an empty build folder. Its
flow stages from synthesis to detailed route ran at commit fc50da8 (its
global route repeated run 4 to the last figure, so the flow repeats exactly
at eight threads). Its first ECO round then stopped: the clone had been
brought to c917ecd while make ran, and make kept the Makefile it had started
with, whose ECO recipe did not know the new route sessions. After the ECO
fixes above (f12c0a5) make rebuilt from the ECO stage on, since no input of
an earlier stage had changed. The views were committed from that build
(a57b7a1) before ``make signoff RECORD=1`` ran on it at a57b7a1.

Stage table of the closing build (``make stages``, slow corner; electrical
counts the pins over a limit in the flow's own report)::

    stage  setup_wns  setup_tns  hold_wns  clk_skew  electrical  overflow  router_drc  rerouted  hold_buffers  cells   cell_area_um2  run_time
    place     0.151      0.000    -0.641         -           -         -           -         -             -      -              -         -
    cts      -0.115    -32.650     0.032     0.420           -         -           -         -           214  57656        1116066      3:54
    grt       0.049      0.000     0.032     0.426           -         0           -         -           216  57995        1120272      7:17
    route     0.645      0.000     0.026         -          88         -           0         -           216  58014        1120376     19:51
    eco1      0.662      0.000     0.052         -          38         -           0     146+0           228  58052        1120953     10:57
    eco           -          -         -         -           -         -           0      36+0           228  58068        1121076     10:31
    final     0.660      0.000     0.052     0.408          29         -           -         -           228  58068        1121076      1:53

The clock stage's setup figure is the reset recovery group before repair on
the routes (rst_n with its quarter-period input delay). Each ECO round routed
its touched nets in one attempt (146 and 36 nets) and came out with no router
marker and no antenna. Hold repair, guarded by the ECO's setup margin, added
12 delay cells in the first round and none in the second (228 in all,
against 481 in the second pass).

Clocks of the final database, extracted (``make check-layout``, own check)::

    corner  clk registers: min / mean / max / skew (ns)   hclk skew   SRAM lead over the registers' mean
    slow    2.587 / 2.785 / 2.995 / 0.408                 0.011       1.144 to 1.276 ns
    typ     1.663 / 1.774 / 1.880 / 0.217                 0.012       0.732 to 0.798 ns
    fast    1.132 / 1.220 / 1.289 / 0.157                 0.012       0.507 to 0.552 ns

Worst setup path at the slow corner (flow's report of the final database,
build/flow/reports/route_setup_slow.txt)::

    Startpoint: message_read_q[82]$_DFF_P_ (clk, network delay 2.84)
    Endpoint: g_lane[20].lane_unit.min2[5]$_DFFE_PN1P_ (clk, network delay 2.62)
         2    0.20    0.66    0.81    3.65 ^ message_read_q[82]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1    0.21    0.34    0.67    4.32 ^ place24655/X (sg13g2_buf_4)
      ... 24 gates through the lane's minimum search ...
                                     10.06   data arrival time
                                     10.72   data required time
                                      0.66   slack (MET)

Worst hold path at the fast corner (route_hold_fast.txt)::

    Startpoint: syn_in_data[27] (input port clocked by clk)
    Endpoint: link.input_word[27]$_DFFE_PP_
         1    0.03    0.07    0.08    1.22 v input8375/X (sg13g2_buf_1)
         1    0.00    0.02    0.09    1.31 v _67693_/X (sg13g2_mux2_1)
                                      1.31   data arrival time
                                      1.25   data required time
                                      0.05   slack (MET)

Sign-off of the closing run (``make signoff RECORD=1`` at a57b7a1, about 50 minutes
at eight jobs) ended::

    SIGNOFF OPEN jaufen_ldpc (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

Setup +0.648 ns and hold +0.054 ns over both modes and all three corners,
every clock pin within 150 ps, DRC 3 of 3, LVS 11 of 11, antennas and router
markers none, IR drop 0.160% (VDD, 1.91 mV) at the chip's crossings, 113.1 mW
on the workload, gatesim 22 of 22, faults 15 of 15, mutants and coverage as
before (lines 97.4%, branches 97.3%), and the views rebuilt 4 of 4. The
electrical check found 29 slew misses at the slow corner, 2 at the typical
and 1 at the fast, worst ``u_message_hi_0.macro/A_MEN`` at 1.64 ns against
0.595 ns; they stand in signoff/pending. The project's own checks that
``make signoff`` runs after it passed: scan shift through all 16 chains, the
four-state reset simulation of the final netlist (0 unknown values), and the
layout checks, including the clock check's skew limits at every corner and
the SRAM lead of 1.14 to 1.28 ns at the slow corner.

The electrical misses sit where the message column's nets leave their
channels. ``u_message_hi_0.macro/A_MEN`` is driven by a size-1 repair buffer
that the second ECO round placed at (475, 1,605) in the lower channel, and
the pin lies at (397, 2,141) at the upper channel, so the route runs round
the column's east end (191 fF). ``message_read_q[75]`` in the lower channel
takes its data from the bank mux in the upper one (414 fF), and
``c2v_new[71]`` enters the lower channel from a lane at (223, 1,087) through
the east mouth (470 fF). Two posterior SRAM data pins are driven by ECO
repair buffers placed about 650 um away. Repair before detailed routing sees
all of these as straight wires.

Electrical: a third ECO round, on a copy
----------------------------------------

The second ECO round's own repair buffers caused the worst misses, placed
on straight-line estimates and then routed round the column. A third round
would see those routes extracted, so it was tried once on a copy of the
closing build's ECO database (``ECO_FROM=6_eco ECO_TO=6_eco3``, the scripts
of 8663f26, with the round's extraction and the flow's electrical report
afterwards). It is not part of the flow and not signed off::

    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 4 buffers in 40 nets.
    [WARNING EST-0027] no estimated parasitics. Using wire load models.

It routed 9 nets in one attempt, kept setup at +0.660 ns and hold at +0.052
ns, and left 27 misses, with ``u_message_hi_0.macro/A_MEN`` now at 2.12 ns.
repair_design sizes and buffers a net by its Steiner estimate, not by the
extracted detour, so a further round moves the misses rather than removing
them. The fix has to come before detailed routing, where the channels' logic
is placed.

Electrical, third attempt: drive by the extracted load
------------------------------------------------------

Reading the 29 misses of the closing build (its final database with the
flow's slow SPEF, one session, nets listed with driver, loads and
capacitance) gave three kinds:

* a lane's ``c2v_new`` register at about (220, 1,100), under the column,
  drives a repair buffer in the lower channel at (106, 1,586); the route runs
  east to the channel's mouth and back west, 0.37 to 0.47 pF on a
  ``sg13g2_sdfrbpq_2`` output (13 pins on 6 nets);
* a bank mux in one channel drives a read data register that placement put
  in the other channel or under the column (``message_read_next[75]``, mux at
  (148, 2,047), register at (151, 1,585), 0.41 pF on a ``sg13g2_mux2_2``);
* buffers of size 1 to 4 drive an SRAM pin across or round the column
  (``u_message_hi_0.macro/A_MEN``, 0.19 pF on a ``sg13g2_buf_1``), among them
  the two that the second ECO round put 400 to 650 um from posterior data
  pins.

In each case the driver is too weak for the extracted net, and repair found
nothing to do: ``repair_design`` sizes and buffers a net by its Steiner
tree, on which the detour round the column does not exist, and it judges
the nets that it creates with no wire at all (EST-0027), which is how the
ECO's ``buf_1`` buffers came about. The third attempt therefore takes the
ECO's slew and load repair from the extracted nets themselves
(flow/eco_drive.tcl, replacing ``repair_design`` in both ECO rounds, after
setup and hold repair):

* every pin of the design is listed with its limit at both loaded corners
  (``report_check_types -max_count`` over all pins, every line parsed);
  a net is taken when a pin is within ``drive(margin)`` = 3% of a slew or
  capacitance limit, or over a fanout limit;
* a buffer or inverter driver takes the next size up until every pin of the
  net is within 80% of its limit, judged on the same extracted net; where the
  largest size still leaves a pin near its limit, a buffer beside that pin
  takes it (a resistive wire);
* any other driver (register, mux, SRAM output) gets a ``sg13g2_buf_8``
  beside it for the loads further than 50 um away; the next round's
  extraction judges that buffer and sizes it by the first rule;
* a fanout over 8 is a long new route's antenna diodes at its far loads: a
  buffer among the far loads takes them, and their diodes go, since the new
  net is short.

The parser stops on any line that it does not know; it was seen to do so
once, on ``[WARNING STA-0143] -net '$net' not found.`` from an unsubstituted
argument during the first test.

Trials on the closing build's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial copied the closing build's ``6_route.odb`` (the flow up to the
route is unchanged since, and deterministic at 8 threads) into a build
folder of its own and ran both ECO rounds and the
final stage as the Makefile does, at 8 threads. They are not signed off.

==================================  =========  =========  =========  =========
trial                               1          2          3          4
==================================  =========  =========  =========  =========
pins taken                          over the   within     within     within 3%,
                                    limit      10%        3%         fanout
nets driven, round 1 / round 2      35 / 1     58 / 3     41 / 1     41 / 3
nets rerouted, round 1 / round 2    94 / 2     not kept   106 / 2    106 / 6
setup WNS, final (ns)               +0.682     +0.680     not kept   +0.681
hold WNS, final (ns)                +0.052     +0.053     not kept   +0.052
flow's electrical report, final     0 misses   1 slew,    2 fanout   0 misses
                                               3 fanout
==================================  =========  =========  =========  =========

Trial 4 reused trial 3's first round, which is the same code path: the
routed database has no fanout miss, so the fanout rule takes nothing there.
"Not kept" marks figures whose reports the next trial overwrote.

* Trial 1 (the first rules, taking only pins over their limit) left
  ``message_read_q[23]/D`` at 1.20 ns against 1.2 ns (slack 0.00), which no
  margin protected.
* Trial 2, with a margin of 10%, took 23 more nets in its first round. Three
  of its resized nets (``place25021``, ``place25041``, ``place25109``, each driving
  write data registers in the lower channel from under the column) were
  routed again, broke an antenna rule, and took 8 diodes each, so that their
  fanout became 11 against 8; and ``wire36700``, already ``sg13g2_buf_16``,
  left ``u_message_lo_1.macro/A_DIN[7]`` at 0.44 ns against 0.38 ns at the
  fast corner, on a resistive wire of about 1,300 um. Hence the
  resistive-wire rule and the smaller margin.
* Trial 3, at 3% with the resistive-wire rule, still had two of those nets
  (``place25041``, ``place25109``) at fanout 11 after the first round's
  route. Hence the fanout rule.
* Trial 4's second round split both as planned (8 of 8 diodes removed on
  each, 6 nets rerouted, antennas clean after the route), and the flow's
  report of the final database lists no miss.

``signoff run signoff/jaufen_ldpc.toml --only electrical`` on trial 4's
build (the synthesized netlist copied from the closing build; a partial run,
SIGNOFF FAIL only because the pending row no longer applied): 19 of 20
items pass, the twentieth being that stale pending row. Worst slew
``u_message_lo_1.macro/A_DIN[7]`` 0.556 ns against 0.595 ns (slow), 0.438
against 0.476 (typical), 0.355 against 0.38 (fast); worst SRAM output load
60.8 fF against 64 fF; worst fanout 8 against 8. The pending row was removed
(a6eb640), and the release run builds this flow from an empty build folder.

The release run of 1.0 (runs/release-1.0.rst, clean checkout of eacf5a7)
built this flow from an empty build folder with the same stage figures as
trial 4 and signed the block off: electrical 19 of 19 items, SIGNOFF PASS.
