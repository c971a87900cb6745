# Jaufen-LDPC

Jaufen-LDPC is the key reconciliation decoder of our QKD post-processing chip.
It takes Bob's sifted key and Alice's syndrome, runs layered offset min-sum
over a spatially coupled quasi-cyclic LDPC code in a five-position sliding
window, asks Alice for punctured bits when a position fails its check, and
hands the corrected key to privacy amplification. It is one flat block,
`jaufen_ldpc`, in IHP SG13G2 at 115 MHz, with 32 check-node lanes and ten
SRAM macros on an L-shaped outline. Release 1.1 adds two read-only registers,
`REVEAL_ROUNDS` and `PASSED`, built as an ECO on the routed database of 1.0.
Release 1.2 is a low-power drop-in derivative of 1.1, on 1.0's outline and
pins, with a new clock tree and spare cells for metal-only changes.

<img src="doc/images/layout.png" alt="Routed jaufen_ldpc" width="560">

*Routed block of the release run of 1.0 (RTL 412e6f3, commit eacf5a7, drawn by flow/pictures.tcl). The message column sits in the north arm and the posterior column at the east of the south arm. Cyan is message read data, yellow message write data, magenta posterior read data through the forward shifter, orange posterior write data through the inverse shifter, and green the lanes. The clock tree is in doc/images/clock_tree.png and the congestion at global route in doc/images/congestion_grt.png.*

## Status

Releases 1.0 and 1.1 are **signed off**. Release 1.2, the low-power
derivative, has had its release run (runs/release-1.2.rst, at commit
4f8b496): the whole sign-off run ended **SIGNOFF PASS** (32 passed, every
goal met, 96.7 mW against 1.1's 113.5 mW), but two of its own checks fail,
the drop-in comparison of its clock views with 1.1's and the SRAM clock lead
at slow, so 1.2 is **not signed off** and `--release` was not run (below,
*Release 1.2*). The same release run rebuilt 1.0 and 1.1 with final DEFs
byte-identical to their release builds.

The release run of 1.1
(runs/release-1.1.rst, doc/release-1.1.rst) started from a clean clone of
e2c22af with an empty build folder. It rebuilt and signed off 1.0 with every
figure of 1.0's own release run, then built the ECO and signed off 1.1
(below). Release 1.0 (doc/release-1.0.rst) is commit eacf5a7: from a clean
checkout with an empty build folder, `make signoff RECORD=1` built the flow to
GDS and the views, and the whole `signoff` run ended SIGNOFF PASS (31 checks
passed; frozen, levels and record not applicable), with every own check
passing (runs/release-1.0.rst, figures in runs/signoff.csv). The pending list
is empty. `signoff run ... --release` on the same build then gave SIGNOFF PASS
too (32 passed, record within 2%).

The electrical class, the last one open after the closing run (29 slew
misses), was closed by its third attempt: the ECO rounds now size and buffer
each net near a slew, load or fanout limit by its extracted parasitics
(flow/eco_drive.tcl) instead of by repair_design's straight-line estimates,
which could not see the routes round the message column (runs/closure.rst).
A first release attempt at a6eb640 failed in seven checks because that
step's new cells had names beginning with a digit, which are no Verilog
identifiers; eacf5a7 renames them.

CI (`.ci/run`, which calls `make ci`, with the derivative's floorplan and
configuration and the drop-in check's bad-input test) passed with an empty
HOME on a clean clone of e3c9fbf in 27 minutes. The commits after it change
only run records and documents.

RTL freeze: **declared at commit 412e6f3**. Later RTL changes need a reason
from a report, a review or a failing test, named in the commit. None was
made in this pass. The outline that this RTL's synthesis gives at 52%
utilization, on which the flow places and routes, is also a goal of the
locked limits (die_area_um2, the bounding rectangle of the L die):

| outline | value |
|---|---|
| bounding core, width x height | 2,504.64 x 2,320.92 um |
| core notch corner | (1,252.32, 1,160.46) um |
| L core area | 4,334,351.2 um2 |
| die, width x height | 2,523.84 x 2,343.60 um |
| die notch corner, the middle of the die | (1,261.92, 1,171.80) um |
| L die area | 4,436,153.6 um2 |
| utilization at the floorplan (cells and macros over the L core) | 52.3% |

The notch corners, areas and utilization are those of the floorplan run on
branch outline at 6e9b323, whose netlist comes from the RTL with 1.1's
repairs folded in (run record *Outline notch at the die's quarter*). The
earlier outline put the die's notch 9.60 um east and 11.34 um north of the
die's middle, and 1.0's netlist gave 51.9% on its core.

Targets against the release run of 1.0 (RTL 412e6f3, `make signoff
RECORD=1` at eacf5a7) unless the source says otherwise:

| target | limit | measured | source |
|---|---|---|---|
| throughput, cycles a position at ten iterations | 28,000 | 24,211 | bench run `test=workload` |
| row group without contention, and stalls from the two message banks | 2d + 10 = 42 cycles | 40 cycles, no stall cycle in the sustained run | bench run `test=workload` (doc/rebank.rst) |
| bench runs | all pass | 15 of 15 items, every run passing | `signoff` bench |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| coverage | 90% lines and branches | lines 97.4%, branches 97.3% | `signoff` coverage |
| planted review faults caught | all | 15 of 15 items | `signoff` faults |
| gate-level simulation, synthesized and final netlists | all runs pass | 22 of 22 items | `signoff` gatesim |
| core clock setup, every corner and mode, OCV, extracted | 8.695 ns, slack >= 0 | +0.644 ns (slow corner) | `signoff` slack |
| hold, every corner and mode | slack >= 0 | +0.052 ns | `signoff` slack |
| clk register skew, slow, typical and fast | 0.6, 0.45 and 0.3 ns | 0.408, 0.217 and 0.151 ns | `make check-layout` |
| hclk register skew, every corner | 0.1 ns | 0.011 to 0.012 ns | `make check-layout` |
| clock-pin transition | 150 ps | every clock pin within it | `signoff` clocks |
| SRAM clock lead over the registers' mean, slow corner | 1.0 to 1.5 ns (about 1.2) | 1.14 to 1.28 ns | `make check-layout` |
| slew, capacitance, fanout | Liberty limits and 1.2 ns in the SDC | no miss at any corner; worst slew 0.556 ns against 0.595 ns, load 60.8 fF against 64 fF | `signoff` electrical |
| cells, logic_cells | about 32,000, ceiling 64,000 | 37,845 logic cells at synthesis (37,838 in sign-off's count) | build/flow/reports/synth_cells.txt |
| starting utilization on the L | 52% | 51.9% | build/flow/outline.txt |
| die area (bounding rectangle of the L) | at most 5,914,872 um2 | 5,914,871 um2 | `signoff` goals |
| global-route overflow | 0 | 0 | flow, global route |
| router markers | 0 | 0 | `signoff` routing |
| DRC (the kit's KLayout deck) | no marker | pass, 3 of 3 (density not checked) | `signoff` drc |
| LVS | clean | pass, 11 of 11 | `signoff` lvs |
| antennas | none | none | `signoff` antenna |
| static IR drop a rail, fed at the chip's TopMetal2 crossings | 3% | 0.160% on VDD (1.91 mV), 0.107% on VSS | `signoff` ir |
| power on the workload, typical corner | none | 113.1 mW (clock 37.6, macros 30.0) | `signoff` power |
| equivalence, RTL checks, crossings | pass | pass | `signoff` equiv, rtl, crossings |
| TopMetal2 shapes, withdrawn 1024x64 SRAM | none | none | `make check-layout`, flow/macro_list.tcl |
| scan chains | 16, one clock each | 16 shift through (15 on clk, 1 on hclk) | `make scan-shift` |
| reset, no control output unknown | none unknown | 0 unknown values in 300 core and 133 host cycles | `make four-state-netlist` |

## Release 1.1

Software sets `PUNCTURED` and `MAGNITUDE` from the channel, and the reveal
rounds a block spends are the quickest sign that the channel moved. Release
1.1 makes them readable: `REVEAL_ROUNDS` (0x018) sums the round fields of the
status words of the current or last block, and `PASSED` (0x01C) counts its
positions output as passed (doc/interface.rst, doc/spec.rst *Block counts*).
It is built as an ECO on 1.0's routed database, as the specification's
*Release 1.1 ECO* describes. The 1.0 RTL, testbench and flow scripts are
unchanged. The RTL, model, case and bench changes are patches in
eco/reveal_counts, which make applies to a copy in build/eco/src. The patched
RTL is synthesized with 1.0's settings and compared with 1.0's netlist
register by register (58 registers added, 21 changed). The cones of those
registers are copied into 1.0's final database, and the gates they replace are
swept, with every start cell locked. Only the changed nets are routed again
(runs/eco-1.1.rst).

<img src="doc/images/eco_cells.png" alt="Cells of the 1.1 patch" width="360">

*The patch's gates and buffers (magenta) and registers (yellow) beside the
AHB crossing and the register file, over 1.0's cells, drawn by `make
eco-picture` from the 1.1 database.*

In the release run of 1.1 (clean clone of e2c22af, empty build folder, 02:56
to 06:45 UTC on 2026-12-27), `make signoff RECORD=1` gave SIGNOFF PASS for
1.0, and `make eco-signoff RECORD=1` then gave **SIGNOFF PASS
jaufen_ldpc_reveal_counts: 32 passed; not applicable: levels, record**, with
frozen passing and every own check passing on the 1.1 database. `signoff run
signoff/jaufen_ldpc_reveal_counts.toml --release` on the same build gave
SIGNOFF PASS too (33 passed, record 18 of 18). The 1.1 database of the release
run has a final DEF byte-identical to that of the development build that first
passed, and the figures below are the release run's for both releases.

| target | limit | 1.0 | 1.1 |
|---|---|---|---|
| setup slack, every mode and corner | >= 0 | +0.644 ns | +0.439 ns (a new path) |
| hold slack | >= 0 | +0.052 ns | +0.052 ns |
| clk register skew, slow / typical / fast | 0.6 / 0.45 / 0.3 ns | 0.408 / 0.217 / 0.151 ns | 0.407 / 0.217 / 0.151 ns |
| slew, capacitance, fanout | Liberty and SDC limits | no miss | no miss; worst slew 0.556 of 0.595 ns |
| static IR drop, VDD / VSS | 3% | 0.160% / 0.107% | 0.160% / 0.107% |
| power on the workload, typical | none | 113.1 mW | 113.5 mW |
| placed cells, cell area | none | 58,052, 1,121,163 um2 | 58,428, 1,128,012 um2 |
| logic cells at synthesis | about 32,000 | 37,838 | 38,066 |
| throughput, cycles a position | 28,000 | 24,211 | 24,211 |
| bench, gatesim, faults | all | 15, 22, 15 of 15, 22, 15 | 15, 22, 18 of 15, 22, 18 |
| mutants, coverage | 26/30, 14/20, 90% | 28/30, 19/20; 97.4%, 97.3% | 28/30, 19/20; 97.5%, 97.3% |
| cells_moved | 0 | | 0 |
| cells_added | at most 878 | | 524 (381 cone gates, 58 registers, 85 buffers) |
| cells_removed | | | 150 (swept gates and their diodes) |
| nets_rerouted | at most 3,292 | | 1,121 |
| LEF abstract | unchanged | views/jaufen_ldpc.lef | views/1.1/jaufen_ldpc.lef, equal to 1.0's |

The scan chains shift through on the 1.1 database, chain 0 now holding 657
registers, and the four-state reset simulation of its netlist and of the
patched RTL leaves nothing unknown.

To build each release from a clean checkout:

    make signoff RECORD=1     # 1.0: flow to GDS, views, sign-off, own checks
    make eco-signoff RECORD=1 # 1.1: 1.0's flow, the ECO, its views, sign-off, own checks
    make lp-signoff RECORD=1  # 1.2: 1.0 for the frozen table, the derivative to GDS, views, drop-in, sign-off, own checks
    make                      # the 1.1 database and GDS only

## Release 1.2

Release 1.2 is a new implementation of 1.1's function for lower power, meant
to drop in where 1.1 sat: 1.0's outline, pins, pin order, abstract and power
grid, 1.0's port budgets, 1.1's clock insertion delays, and 771 spare cells
for metal-only changes (specification, *Low-power derivative*). Its RTL is
1.1's patched RTL. It goes through the block's flow again with `VARIANT=lp`,
which selects flow/settings_lp.tcl, the spares and the derivative's clock
tree: small leaves, a leaf under each clock gate, no dummy loads or balancing
buffers, and 1.1's insertion delay made at the root. Every configuration's
floorplan now reads the frozen outline in flow/outline.tcl. The
specification, its design review (doc/design_review.rst, *Release 1.2*) and
the records in runs/ (baseline-1.2, clock-trials-1.2, derivative-1.2, release-1.2) give the
design and how it was reached.

<img src="doc/images/layout_1.2.png" alt="Routed 1.2" width="360"> <img src="doc/images/clock_tree_1.2.png" alt="Clock tree of 1.2" width="360">

*1.2 as the release run built it (its final DEF equals that of the fourth
development build, on which flow/pictures.tcl drew these): layout, and clock
tree with the SRAM branch in yellow and the channel leaves in magenta.*

**1.2 is not signed off.** Its release run (runs/release-1.2.rst) started
from a clean clone of cba6a0b with an empty build folder, rebuilt 1.0 and 1.1
(DEFs equal to runs/baseline-1.2.rst's sha256 at every step) and, once the
derivative's flow was mended, was fast-forwarded to the release commit
4f8b496, which built the derivative and ran `make lp-signoff RECORD=1`. The
whole sign-off run ended **SIGNOFF PASS jaufen_ldpc_lp: 32 passed; not
applicable: levels, record**. Of the own checks, scan shift, the four-state
reset simulation, the feed points and the spare check pass; the drop-in
comparison fails on three items and check-layout on the SRAM lead of four
SRAMs. Both rows stand in tb/pending, so `--release` was not run. The figures
below come from that run; the 1.1 column is the release run of 1.1.

| target | limit | 1.1 (release run) | 1.2 (release run) |
|---|---|---|---|
| power on the workload, typical, func | 102 mW (1.2) | 113.5 mW | 96.7 mW |
| clock network power | 28 mW (1.2) | 37.8 mW | 20.6 mW |
| registers / other logic / SRAMs | none | 33.5 / 12.2 / 30.0 mW | 33.8 / 12.3 / 30.0 mW |
| scan shift power, 25 MHz (own estimate) | none | 61.1 mW | 51.0 mW |
| cycles a position, workload | 24,211 (1.2) | 24,211 | 24,211 |
| setup / hold slack, every mode and corner | >= 0 | +0.439 / +0.052 ns | +0.111 / +0.044 ns |
| clk register skew, slow / typ / fast | 0.6 / 0.45 / 0.3 ns | 0.407 / 0.217 / 0.151 ns | 0.481 / 0.311 / 0.212 ns |
| SRAM clock lead at slow | 1.0 to 1.5 ns | 1.14 to 1.28 ns | 0.957 to 1.143 ns (open) |
| clock pin edge, typical | 150 ps | 94.6 ps | 126.4 ps |
| slew and load nearest their limits, slow | Liberty | 0.556 of 0.595 ns / 60.8 of 64 fF | 0.577 of 0.595 ns / 62.0 of 64 fF |
| clk insertion delay, slow / typ / fast (Liberty) | within 0.1 ns of 1.1 | 1.325-2.809 / 0.875-1.777 / 0.614-1.232 | 1.306-2.668 / 0.844-1.709 / 0.592-1.177 (slow max open) |
| clk pin capacitance, slow / typ / fast | within 10% of 1.1 | 91.3 / 84.4 / 77.6 fF | 100.8 / 92.8 / 85.0 fF (+10.4% at slow, open) |
| static IR drop, VDD / VSS | 3% | 0.160% / 0.107% | 0.144% / 0.087% |
| placed cells, cell area | none | 58,428, 1,128,012 um2 | 57,589, 1,036,759 um2 |
| utilization (sign-off, cells and SRAMs over the core) | none | 42.8% | 41.2% |
| spare cells | about 2% | none | 771: 670 gates of 23 kinds, 101 registers, 64 groups |
| scan chains on clk / hclk | 15 within one register / 1 | 657 and 599 or 600 / 104 | 15 x 610 / 104 |
| outline, pins, LEF abstract | 1.0's | 1.0's | 1.0's (LEF byte-identical) |

## Open items

Release 1.2 (tb/pending holds the first two):

* Drop-in (lp-drop-in): the slow corner's clk max_clock_tree_path is 0.141
  and 0.133 ns earlier than 1.1's (limit 0.1 ns), and the slow clk pin
  capacitance is 10.4% over 1.1's (limit 10%). The root delay is tuned on
  the global routes, whose estimates do not see the spacing rule that the
  port and root nets now carry; the tree moved 0.20 ns earlier from there to
  the extracted routes (1.0: 0.05 ns), 0.14 ns of it on those two nets. The
  spaced port wire of about 670 um reads 71.5 fF, 4.5 fF over its plan.
* SRAM lead (lp-check-layout): 0.957 to 0.968 ns at slow on u_posterior_2,
  u_posterior_3, u_message_lo_0 and u_message_lo_1, under the planned 1.0 to
  1.5 ns, from the same move of the registers' mean (0.19 ns) against the
  SRAM branch's (0.10 to 0.16 ns).
* 1.2 is therefore not signed off, and `--release` was not run.
* A trial after the release run (branch lp-next, runs/derivative-1.2.rst)
  fixed the slow max insertion delay, the pin capacitance and the SRAM lead
  at once (port buffer 75 um west, tuned targets 0.14 ns later, late stages
  out before the SRAM aim), but the earliest SRAM pin then came 0.13 ns
  early and the slow register skew read 0.645 ns. It is not on main.
* Setup slack is +0.111 ns at slow, against +0.439 ns in 1.1.
* The port registers' clocks move against 1.1's relative to the latest
  register, so a chip that times its links against 1.1's Liberty arcs rather
  than the budgets must time them again with views/1.2.
* repair_antennas names new diodes from a count, and a gap that the ECO's
  drive step leaves makes it crash (design review LP-13). The derivative's
  ECO route renames the diodes first; 1.0's and 1.1's flows were left as
  they are, so that their DEFs stay byte-identical, and can meet the crash
  on another build.

Nothing is open in sign-off for 1.0 or 1.1. Still open, outside it:

* The ECO's register comparison selects the changed registers by simulation
  (4,096 patterns); the proof of the result is sign-off's equivalence check.

* The cell count is 37,838 logic cells in 1.0 and 38,066 in 1.1 (sign-off's
  count, buffers and ties aside) against the planned 32,000 at 32 lanes; LANES
  stays 32 for the reasons in runs/first-synthesis.rst.
* Decoding collapses between 1% and 1.5% QBER with the five-position window
  (runs/operating-range.rst, doc/integration.rst). No QBER target is stated.
* Mutants that survive: 14 and 91 (an SRAM's read enable stuck while it
  writes, which the kit's model ignores) and 15 (an inverted edge index in the
  code table, which only reorders a row's edges, and min-sum is
  order-free). Neither the design nor the draw is changed for them.
* The ECO's handling of a router stop (DRT-1231), by attempts from the saved,
  unrouted database, has been exercised only on a trial round
  (runs/closure.rst); no round of the release run stopped.
* The slews of the message channels' SRAM pins stand within 7% of their
  limit at every corner and the posterior SRAM outputs within 5% of their
  load limit: met, with little room (doc/integration.rst).

## Hand-off views

`make views` writes them from the final database into build/flow/views, and
`make signoff` does so before the sign-off run, whose `rebuilt` check compares
the committed LEF and Liberty with them. The Liberty is the block's own
timing, written without the SDC's driving cell. Its port arcs agree with the
block's timing of the same paths within 3.0 ps at every corner (`make
compare-views`, runs/views-agreement.rst).

| view | written to | committed |
|---|---|---|
| GDS | build/flow/views/jaufen_ldpc.gds (copy of build/flow/final.gds) | no |
| LEF abstract | build/flow/views/jaufen_ldpc.lef | views/jaufen_ldpc.lef |
| Liberty, slow, typical and fast | build/flow/views/jaufen_ldpc.{slow,typ,fast}.lib | views/ |
| SPEF, slow, typical and fast | build/flow/views/jaufen_ldpc.{slow,typ,fast}.spef | no |
| netlist without and with supply pins | build/flow/views/jaufen_ldpc.v, jaufen_ldpc.pwr.v | no |
| SDC, functional and shift | build/flow/views/jaufen_ldpc.{func,shift}.sdc | as constraints/ |
| routed database | build/flow/final.odb | no |

The integration notes (doc/integration.rst) give the outline, pins, supplies,
IR feed points, clocks, resets, scan hookup and the decoder's operating
range; the rebank record (doc/rebank.rst) gives the check-message store on
four 512x64 SRAMs and its measured cycle counts.

## Running

Tools: the `signoff` command (the project's sign-off, required), OpenROAD
with OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with NumPy, ImageMagick for pictures, and the IHP SG13G2 kit in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform in `$FLOW_HOME`. The test
command is

    make ci

which `.ci/run` calls. It checks the model's expected data against a fresh
run of the model, runs the lane bench and the four-state reset simulation of
the RTL, runs `signoff run ... --only lock,design,bench,coverage,mutants`,
takes the flow through synthesis, scan stitching and placement, where it runs
`signoff run ... --early` and the floorplan check, and then applies the 1.1
patches and runs the four-state simulation of the patched RTL and the ECO
configuration's `--only lock,design,bench`. Last it shows the drop-in check
failing on a damaged copy of the 1.1 views (`make drop-in-bad`), and takes
the derivative through synthesis and its floorplan on the frozen outline,
where the utilization band is checked, and its configuration's `--only
lock,design` (`make lp-ci`).

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | flow stages into build/flow, each saving its database |
| `make signoff` | everything to GDS, the feed-point and view files, the whole `signoff` run, then the own checks below; `RECORD=1` renews runs/signoff.csv. `make -n signoff` is a dry run |
| `make scan-shift`, `four-state-netlist`, `check-layout`, `power-sources` | own checks of the final database and GDS |
| `make views`, `compare-views` | hand-off views into build/flow/views, and their port arcs against the block's timing |
| `make pictures` | layout, clock tree and congestion pictures into doc/images |
| `make stages` | the stage table of the flow (build/flow/reports/stages.txt) |
| `make bench`, `make mutants` | `signoff run ... --only` the bench, coverage and mutants |
| `make eco-source`, `eco-synth`, `eco-patch`, `eco-layout`, `eco-gds`, `eco-views` | release 1.1: the patched sources, their synthesis, the netlist difference, the ECO's database, GDS and views, in build/eco |
| `make eco-signoff`, `eco-bench`, `eco-four-state`, `eco-frozen`, `eco-picture` | release 1.1: the whole sign-off and own checks, the bench, the RTL reset simulation, the [frozen] table's check, the picture |
| `make lp-synth`, `lp-floorplan`, `lp-place`, `lp-cts`, `lp-grt`, `lp-route`, `lp-eco`, `lp-final`, `lp-gds`, `lp-views` | release 1.2: 1.1's sources through the flow with `VARIANT=lp`, in build/lp/run |
| `make lp-signoff`, `drop-in`, `lp-spares`, `lp-power-sources`, `lp-pictures`, `lp-spare-mix` | release 1.2: views, the drop-in check against views/1.1, the whole sign-off and own checks; the spare check; feed points; pictures; the spare mix against 1.1's patch |
| `make model`, `make lane-bench`, `make four-state` | model data, lane bench, RTL reset simulation |

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, lane bench, four-state bench, and tb/pending, the list of open sign-off items |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | expected data written by model/generate_cases.py |
| tests/faults/ | patches that plant the review's faults |
| constraints/ | SDC for the func and shift modes |
| flow/ | Tcl flow by stage, driven by the Makefile |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, faults, IR feed points and the locked limits |
| views/ | hand-off LEF and Liberty of 1.0, of 1.1 in views/1.1 and the Liberty of 1.2 in views/1.2 (its LEF is 1.0's), written by flow/views.tcl |
| eco/ | release 1.1: source patches, the netlist difference and the patch stage; the spare mix generator of 1.2 |
| lp/ | release 1.2: the make rules of the derivative's run folder and sign-off |
| doc/ | specification, interface, design review, test plan, integration notes |
| runs/ | run table and records |
