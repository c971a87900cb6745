# Jaufen-LDPC

Jaufen-LDPC is the key reconciliation decoder of our QKD post-processing chip.
It takes Bob's sifted key and Alice's syndrome, runs layered offset min-sum
over a spatially coupled quasi-cyclic LDPC code in a five-position sliding
window, asks Alice for punctured bits when a position fails its check, and
hands the corrected key to privacy amplification. It is one flat block,
`jaufen_ldpc`, in IHP SG13G2 at 115 MHz, with 32 check-node lanes and ten
SRAM macros on an L-shaped outline.

<img src="doc/images/layout.png" alt="Routed jaufen_ldpc" width="560">

*Routed block of the closing run (RTL 412e6f3, flow fc50da8 and f12c0a5, drawn by `make pictures`). The message column sits in the north arm and the posterior column at the east of the south arm. Cyan is message read data, yellow message write data, magenta posterior read data through the forward shifter, orange posterior write data through the inverse shifter, and green the lanes. The clock tree is in doc/images/clock_tree.png and the congestion at global route in doc/images/congestion_grt.png.*

## Status

The block is **not signed off**. The closing run built it from an empty build
folder and ran the whole `signoff` once (`make signoff RECORD=1`,
runs/closure.rst, figures in runs/signoff.csv). It ended SIGNOFF OPEN: 30
checks pass, three are not applicable, and the one class left open is
electrical: 29 pins at the slow corner (2 at the typical and 1 at the fast
corner) miss their slew limit, worst the enable pin of `u_message_hi_0` at
1.64 ns against the SRAM's 0.595 ns. Of the 29, 27 are on nets into or out of
the message channels, which a route can leave only through the channel's east
mouth, while placement and repair take them as straight wires. The other two
are posterior SRAM data pins, driven by repair buffers that the second ECO
round placed far from them (650 um for one). The row stands in
signoff/pending. Setup, hold and clock slew, open after the second pass, now
pass, and the project's own checks pass.

The flow stages of the closing run were built in a clean clone with an empty
build folder at commit fc50da8. Its first ECO stopped because the clone was
updated while make ran (make keeps the Makefile it started with). The ECO
scripts were then mended (f12c0a5, runs/closure.rst), and make rebuilt from
the ECO stage on, since the earlier stages' inputs had not changed. The views
were committed from that build (a57b7a1) before the sign-off run. CI
(`.ci/run`, which calls `make ci`) passed on a clean clone of 772fdc3 in 17
minutes; the commits after it change only documents.

RTL freeze: **declared at commit 412e6f3**. Later RTL changes need a reason
from a report, a review or a failing test, named in the commit. None was
made in this pass. The outline that this RTL's synthesis gives at 52%
utilization, on which the flow places and routes, is also a goal of the
locked limits (die_area_um2, the bounding rectangle of the L die):

| outline | value |
|---|---|
| bounding core, width x height | 2,504.64 x 2,320.92 um |
| L core area | 4,359,801.8 um2 |
| die, width x height | 2,523.84 x 2,343.60 um |
| L die area | 4,461,604.2 um2 |
| utilization at the floorplan (cells and macros over the L core) | 51.9% |

Targets against the closing run (RTL 412e6f3, flow fc50da8 and f12c0a5,
sign-off at a57b7a1) unless the source says otherwise:

| target | limit | measured | source |
|---|---|---|---|
| throughput, cycles a position at ten iterations | 28,000 | 24,211 | bench run `test=workload` |
| row group without contention, and stalls from the two message banks | 2d + 10 = 42 cycles | 40 cycles, no stall cycle in the sustained run | bench run `test=workload` (doc/rebank.rst) |
| bench runs | all pass | 15 of 15 items, every run passing | `signoff` bench |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| coverage | 90% lines and branches | lines 97.4%, branches 97.3% | `signoff` coverage |
| planted review faults caught | all | 15 of 15 items | `signoff` faults |
| gate-level simulation, synthesized and final netlists | all runs pass | 22 of 22 items | `signoff` gatesim |
| core clock setup, every corner and mode, OCV, extracted | 8.695 ns, slack >= 0 | +0.648 ns (slow corner) | `signoff` slack |
| hold, every corner and mode | slack >= 0 | +0.054 ns | `signoff` slack |
| clk register skew, slow, typical and fast | 0.6, 0.45 and 0.3 ns | 0.408, 0.217 and 0.157 ns | `make check-layout` |
| hclk register skew, every corner | 0.1 ns | 0.011 to 0.012 ns | `make check-layout` |
| clock-pin transition | 150 ps | every clock pin within it | `signoff` clocks |
| SRAM clock lead over the registers' mean, slow corner | 1.0 to 1.5 ns (about 1.2) | 1.14 to 1.28 ns | `make check-layout` |
| slew, capacitance, fanout | Liberty limits and 1.2 ns in the SDC | 29 slew misses at slow, 2 at typical, 1 at fast; worst 1.64 ns against 0.595 ns (open) | `signoff` electrical |
| cells, logic_cells | about 32,000, ceiling 64,000 | 37,845 logic cells at synthesis | build/flow/reports/synth_cells.txt |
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

## Open items

* Electrical (signoff/pending): 29 slew misses at the slow corner, 2 at the
  typical and 1 at the fast. The worst is `u_message_hi_0.macro/A_MEN` at 1.64
  ns against 0.595 ns: a repair buffer that the second ECO round put at (475,
  1,605) in the lower message channel drives the pin at (397, 2,141), and the
  route goes round the message column's east end. The others are alike:
  `message_read_q[75]` in the lower channel takes its data from the bank mux
  in the upper channel (414 fF), and `c2v_new[71]` runs from a lane at (223,
  1,087) into the lower channel from the west, again through the east mouth
  (470 fF). Two more are posterior SRAM data pins
  (`u_posterior_2.macro/A_DIN[63]` at 1.07 ns), driven by buffers that the
  second ECO round's repair placed about 650 um away. Attempts in this pass: a
  1.2 ns data transition limit in the SDC, repaired after placement, after the
  tree, on the global routes and in both ECO rounds (88 misses after the
  route, 38 after the first ECO round, 29 after the second). What limits it is
  that every estimate before detailed routing takes these nets as straight
  wires across the SRAMs. A third ECO round, tried once on a copy of the
  closing build, left 27 misses and made the worst one 2.12 ns, since repair
  sizes and buffers by straight-line estimates (runs/closure.rst). That makes
  two attempts, against the three the class gets before it is left open. Next:
  keep each channel's registers and muxes in their own channel by placement
  regions, and let repair place its buffers along the channel to its mouth.
* Each ECO round of this pass routed only what its repair touched (146 and 36
  nets) in one attempt. The handling of a router stop (DRT-1231) by
  attempts from the saved, unrouted database was exercised on a trial
  round only, which stopped only while the antenna repair, now removed, was
  part of the round (runs/closure.rst).
* After the closing run, flow/lib.tcl lost `route_keeping_wires`, which no
  stage called once the ECO route moved to flow/eco_route.tcl, and a comment
  in flow/clock_branches.tcl was corrected (the commit after edde697). Both
  files are stage inputs, so `make` at HEAD rebuilds every stage from the
  floorplan; the removed procedure was never run, so the rebuild is expected
  to match the closing build, but only the stages through placement have been
  rebuilt since (in CI, with the same placement timing as the closing build).
* The cell count is 37,845 logic cells against the planned 32,000 at 32
  lanes; LANES stays 32 for the reasons in runs/first-synthesis.rst.
* Decoding collapses between 1% and 1.5% QBER with the five-position window
  (runs/operating-range.rst, doc/integration.rst). No QBER target is stated.
* Mutants that survive: 14 and 91 (an SRAM's read enable stuck while it
  writes, which the kit's model ignores) and 15 (an inverted edge index in the
  code table, which only reorders a row's edges, and min-sum is
  order-free). Neither the design nor the draw is changed for them.
* Release 1.0 (release note, release run from a clean checkout) is not made
  yet. The hand-off views, the rebank record (doc/rebank.rst) and the
  integration notes are in place.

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
the RTL, runs `signoff run ... --only lock,design,bench,coverage,mutants`, and
takes the flow through synthesis, scan stitching and placement, where it runs
`signoff run ... --early` and the floorplan check.

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | flow stages into build/flow, each saving its database |
| `make signoff` | everything to GDS, the feed-point and view files, the whole `signoff` run, then the own checks below; `RECORD=1` renews runs/signoff.csv. `make -n signoff` is a dry run |
| `make scan-shift`, `four-state-netlist`, `check-layout`, `power-sources` | own checks of the final database and GDS |
| `make views`, `compare-views` | hand-off views into build/flow/views, and their port arcs against the block's timing |
| `make pictures` | layout, clock tree and congestion pictures into doc/images |
| `make stages` | the stage table of the flow (build/flow/reports/stages.txt) |
| `make bench`, `make mutants` | `signoff run ... --only` the bench, coverage and mutants |
| `make model`, `make lane-bench`, `make four-state` | model data, lane bench, RTL reset simulation |

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, lane bench, four-state bench |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | expected data written by model/generate_cases.py |
| tests/faults/ | patches that plant the review's faults |
| constraints/ | SDC for the func and shift modes |
| flow/ | Tcl flow by stage, driven by the Makefile |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, faults, IR feed points and the locked limits |
| views/ | hand-off LEF and Liberty, written by flow/views.tcl |
| doc/ | specification, interface, design review, test plan, integration notes |
| runs/ | run table and records |
