# Jaufen-LDPC

Jaufen-LDPC is the key reconciliation decoder of our QKD post-processing chip.
It takes Bob's sifted key and Alice's syndrome, runs layered offset min-sum
over a spatially coupled quasi-cyclic LDPC code in a five-position sliding
window, asks Alice for punctured bits when a position fails its check, and
hands the corrected key to privacy amplification. It is one flat block,
`jaufen_ldpc`, in IHP SG13G2 at 115 MHz, with 32 check-node lanes and ten
SRAM macros on an L-shaped outline whose notch is the northeast quarter of
the bounding rectangle.

Release 2.0 is the block laid out whole again. Its RTL holds release 1.1's
registers `REVEAL_ROUNDS` and `PASSED`, and repairs two faults of the link
protocol and the outline that releases 1.0, 1.1 and 1.2 all have.

<img src="doc/images/layout.png" alt="Routed jaufen_ldpc" width="560">

*Routed block of release 2.0 (development build of the layout inputs of
commit 689ac18, the signed-off database; drawn by flow/pictures.tcl). The message column sits in the north arm and the
posterior column at the east of the south arm. Cyan is message read data,
yellow message write data, magenta posterior read data through the forward
shifter, orange posterior write data through the inverse shifter, and green
the lanes. The clock tree is in doc/images/clock_tree.png and the congestion
at global route in doc/images/congestion_grt.png.*

## Status

Release 2.0 is **signed off**. `make signoff RECORD=1` on its development
build (layout inputs of commit 689ac18, views committed at 136a9b7) ended
**SIGNOFF PASS jaufen_ldpc: 31 passed; not applicable: frozen, levels,
record**, and every own check passed: scan shift through all 16 chains, the
four-state reset simulation of the netlist, check-layout and the feed points
(runs/signoff-2.0.rst, doc/release-2.0.rst). A clean clone built the same
inputs from an empty build folder to a byte-identical final DEF (sha256
d9e8c51a...). The pending list holds no row of `jaufen_ldpc`; its two rows
are 1.2's. CI (`.ci/run`) was not run on the final commit in this session;
its fast parts (model, lane bench, four-state) and the early check passed on
a clean clone of 136a9b7, and sign-off's bench, coverage and mutants passed
in the run above.

RTL freeze was declared at commit 412e6f3. The RTL changes of 2.0 (1.1's
registers, the two link repairs) each come from a failing case named in
their commits. The outline is fixed in flow/outline.tcl:

| outline | value |
|---|---|
| bounding core, width x height | 2,504.64 x 2,320.92 um |
| core notch corner | (1,252.32, 1,160.46) um |
| L core area | 4,334,351.2 um2 |
| die, width x height | 2,523.84 x 2,343.60 um |
| die notch corner, the middle of the die | (1,261.92, 1,171.80) um |
| L die area | 4,436,153.6 um2 |
| utilization at the floorplan (cells and macros over the L core) | 52.4% |


## Repairs of release 2.0

| fault | repair | test |
|---|---|---|
| The answer timeout counted from the cycle a request was loaded into the `rvl_out` register, so a peer that held `rvl_out_ready` low could fail a block, spend a repeat or end a reveal round before it had the request. | A request is sent, and outstanding, from the edge at which it moves. The timeout runs only while such a request is outstanding, and only such a request can take an answer (specification, *Timeout and retry*). | bench run `stalled_link`: `syndrome_stall`, `reveal_stall`, `answer_boundary` |
| Within a session a request word changed from block to block only in its 4-bit tag, so a late answer to a failed block's request was taken for the same word 16 requests later, in a later block. | A syndrome request carries the block number (block starts since the core reset, mod 16) in bits [19:16], which it sent as 0. A late answer can be mistaken only once 16 blocks have started since its own (*Link protocol*). | bench run `stalled_link`: `late_answer` |
| The die's notch corner lay at (1,271.52, 1,183.14) um, so the die covered 25,451 um2 of the northeast quarter that the privacy amplification engine takes, with all 35 `key_out` pins. | The die's notch corner is the middle of the bounding die, (1,261.92, 1,171.80) um, and the core's notch moves in by the die ring. The bounding rectangle and its area goal are unchanged. | `make check-floorplan` holds the die's notch to the die's quarter (runs/outline.rst) |

The runs are recorded in runs/link-repairs-2.0.rst and runs/outline.rst, and
the review of the protocol change in the design review, *Release 2.0*. Each
repaired fault has a patch in tests/faults that puts it back, and sign-off's
faults group requires `stalled_link` to catch it.

Which builds have the repairs:

| release | commit | built by | link repairs | notch at the quarter | signed off |
|---|---|---|---|---|---|
| 2.0 | ccd9d24 (layout 689ac18) | `make signoff` | yes | yes | yes |
| 1.2 | 4f8b496 | `make lp-signoff` at 1ac7030 | no | no | no (runs/release-1.2.rst) |
| 1.1 | e2c22af | `make eco-signoff` at e2c22af or 1ac7030 | no | no | yes (runs/release-1.1.rst) |
| 1.0 | eacf5a7 | `make signoff` at eacf5a7 | no | no | yes (runs/release-1.0.rst) |

The 1.1 ECO (eco/eco.mk, eco/reveal_counts, eco/*.py and *.tcl) and the 1.2
derivative (lp/lp.mk, flow/settings_lp.tcl, flow/clock_lp.tcl,
flow/clock_tune_lp.tcl, flow/clock_leaves.tcl, flow/spares.tcl,
flow/spare_mix.tcl, scripts/check_spares.tcl, scripts/check_drop_in.py and
their sign-off configurations) stay in the tree but are outside this build
and CI. They run at commit 1ac7030, where the Makefile includes them and the
sources are those of 1.1. The new layout no longer needs the ECO, and the
derivative sits on 1.0's outline.

## Targets

Targets of release 2.0 against `make signoff RECORD=1` on its development
build (layout inputs of commit 689ac18, figures in runs/signoff.csv), unless
the source says otherwise:

| target | limit | measured | source |
|---|---|---|---|
| throughput, cycles a position at ten iterations | 28,000 | 24,211 | bench run `test=workload` |
| row group without contention, and stalls from the two message banks | 2d + 10 = 42 cycles | 40 cycles, no stall cycle in the sustained run | bench run `test=workload` (doc/rebank.rst) |
| bench runs | all pass | 16 of 16 items, all 12 runs passing | `signoff` bench |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff` mutants |
| coverage | 90% lines and branches | lines 97.5%, branches 97.3% | `signoff` coverage |
| planted review faults caught | all | 20 of 20 items | `signoff` faults |
| gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 items | `signoff` gatesim |
| core clock setup, every corner and mode, OCV, extracted | 8.695 ns, slack >= 0 | +0.523 ns (slow corner) | `signoff` slack |
| hold, every corner and mode | slack >= 0 | +0.031 ns (fast corner) | `signoff` slack |
| clk register skew, slow, typical and fast | 0.6, 0.45 and 0.3 ns | 0.419, 0.308 and 0.247 ns | `make check-layout` |
| hclk register skew, every corner | 0.1 ns | 0.010 ns | `make check-layout` |
| clock-pin transition | 150 ps | every clock pin within it, worst 72.4 ps | `signoff` clocks |
| SRAM clock lead over the registers' mean, slow corner | 1.0 to 1.5 ns (about 1.2) | 1.10 to 1.23 ns | `make check-layout` |
| slew, capacitance, fanout | Liberty limits and 1.2 ns in the SDC | no miss at any corner (19 of 19 items) | `signoff` electrical |
| cells, logic_cells | about 32,000, ceiling 64,000 | 38,315 logic cells at synthesis | build/flow/reports/synth_cells.txt |
| starting utilization on the L | 52% (band 51% to 53%) | 52.4% | build/flow/outline.txt |
| die area (bounding rectangle of the L) | at most 5,914,872 um2 | 5,914,871 um2 | `signoff` goals |
| notch | the die's northeast quarter | corner at (1,261.92, 1,171.80) um, the middle of the die | `make check-floorplan` |
| global-route overflow | 0 | 0 | flow, global route |
| router markers | 0 | 0 | `signoff` routing |
| DRC (the kit's KLayout deck) | no marker | pass, 3 of 3 (density not checked) | `signoff` drc |
| LVS | clean | pass, 11 of 11 | `signoff` lvs |
| antennas | none | none | `signoff` antenna |
| static IR drop a rail, fed at the chip's TopMetal2 crossings | 3% | 0.213% on VDD (2.56 mV), 0.19% on VSS | `signoff` ir |
| power on the workload, typical corner | none | 113.6 mW (clock 37.7, macros 30.0) | `signoff` power |
| equivalence, RTL checks, crossings | pass | pass | `signoff` equiv, rtl, crossings |
| TopMetal2 shapes, withdrawn 1024x64 SRAM | none | none | `make check-layout`, flow/macro_list.tcl |
| scan chains | 16, one clock each | 16 shift through (15 on clk of 603 or 604, 1 on hclk of 104) | `make scan-shift` |
| reset, no control output unknown | none unknown | 0 unknown values in 300 core and 133 host cycles | `make four-state-netlist` |

Against 1.1's release run, setup slack moves from +0.439 to +0.523 ns,
power from 113.5 to 113.6 mW, and placed cells from 58,428 to 58,518.

## Open items

Release 2.0:

* The sign-off ran on the development build, which started from an empty
  build folder and ran its ECO stage again twice as its inputs changed
  (runs/build-2.0.rst). A clean clone built the same inputs to a byte-identical final DEF. `signoff run ... --release` was not run.
* Not covered by a bench run (design review, *Release 2.0*): the answer to a
  request that was still offered when its block failed (V-3), a timeout that
  comes before every repeat has moved (V-5), and payload words of a dropped
  answer that equal the expected request word, which are taken as its header
  (V-2; the link has no framing that would tell them apart).
* A late syndrome answer can still be mistaken once 16 blocks have started
  since its own in one session, and a request offered when its block fails
  moves after the block has ended (specification, *Link protocol*, *Failed
  block*).
* The tree builder leaves a few registers on branch nets of the clock tree.
  The ECO round gives them a leaf buffer on the routed database
  (runs/build-2.0.rst) rather than the clock stage placing them on leaves.
* The slews of the message channels' SRAM pins and the loads of the posterior
  SRAM outputs were measured with little room in 1.0 (within 7% and 5% of
  their limits) and have not been measured again on 2.0; sign-off's
  electrical check passes.
* Mutants that survive: 2 of 30 and 1 of 20 of sign-off's draw (runs/mutants-admission.rst describes the earlier survivors); neither the design nor the draw is changed for them.
* The cell count is 38,315 logic cells at synthesis against the planned
  32,000 at 32 lanes; LANES stays 32 for the reasons in
  runs/first-synthesis.rst.
* Decoding collapses between 1% and 1.5% QBER with the five-position window
  (runs/operating-range.rst, doc/integration.rst). No QBER target is stated,
  and a passed position can still differ from Alice's key (specification,
  *Window schedule*).

Earlier releases:

* Release 1.2 is not signed off. Its two rows stand in tb/pending
  (lp-drop-in, lp-check-layout; runs/release-1.2.rst), and its flow has not
  been carried over to 2.0's sources or outline.
* Releases 1.0, 1.1 and 1.2 have the two link faults and the notch in the
  engine's quarter. A chip that keeps one of them must keep its peer's
  stall on `rvl_out_ready` short of `TIMEOUT`, write a new `SESSION` before
  the block that follows a failed one, so that its late answers are dropped,
  and keep the engine clear of the strips of the block's die
  (runs/outline.rst).

## Hand-off views

`make views` writes them from the final database into build/flow/views, and
`make signoff` does so before the sign-off run, whose `rebuilt` check compares
the committed LEF and Liberty with them. The Liberty is the block's own
timing, written without the SDC's driving cell. On the 2.0 development build
its port arcs agreed with the block's timing of the same paths within 3.3 ps
at every corner (`make compare-views`, doc/integration.rst *Timing views*).

| view | written to | committed |
|---|---|---|
| GDS | build/flow/views/jaufen_ldpc.gds (copy of build/flow/final.gds) | no |
| LEF abstract | build/flow/views/jaufen_ldpc.lef | views/jaufen_ldpc.lef |
| Liberty, slow, typical and fast | build/flow/views/jaufen_ldpc.{slow,typ,fast}.lib | views/ |
| SPEF, slow, typical and fast | build/flow/views/jaufen_ldpc.{slow,typ,fast}.spef | no |
| netlist without and with supply pins | build/flow/views/jaufen_ldpc.v, jaufen_ldpc.pwr.v | no |
| SDC, functional and shift | build/flow/views/jaufen_ldpc.{func,shift}.sdc | as constraints/ |
| routed database | build/flow/final.odb | no |

views/ holds release 2.0's views. Those of 1.0 are in views/1.0, of 1.1 in
views/1.1 and the Liberty of 1.2 in views/1.2 (its LEF is 1.0's). The
integration notes (doc/integration.rst) give the outline, pins, supplies, IR
feed points, clocks, resets, scan hookup, what changed for a chip that used
1.x, and the decoder's operating range. The rebank record (doc/rebank.rst)
gives the check-message store on four 512x64 SRAMs and its measured cycle
counts.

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
and takes the flow through synthesis, scan stitching and placement, where it
runs `signoff run ... --early` and the floorplan check (utilization band,
notch at the die's quarter, keep-outs, pin sides, chains, layers).

| target | does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | flow stages into build/flow, each saving its database |
| `make signoff` | everything to GDS, the feed-point and view files, the whole `signoff` run, then the own checks below; `RECORD=1` renews runs/signoff.csv. `make -n signoff` is a dry run |
| `make scan-shift`, `four-state-netlist`, `check-layout`, `power-sources`, `check-floorplan` | own checks of the final or placed database and GDS |
| `make views`, `compare-views` | hand-off views into build/flow/views, and their port arcs against the block's timing |
| `make pictures` | layout, clock tree and congestion pictures into doc/images |
| `make stages` | the stage table of the flow (build/flow/reports/stages.txt) |
| `make bench`, `make mutants` | `signoff run ... --only` the bench, coverage and mutants |
| `make model`, `make lane-bench`, `make four-state` | model data, lane bench, RTL reset simulation |

To build an earlier release, check out its commit: `make signoff RECORD=1` at
eacf5a7 builds 1.0, and at 1ac7030 `make eco-signoff RECORD=1` builds 1.1 and
`make lp-signoff RECORD=1` the 1.2 derivative.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench, lane bench, four-state bench, and tb/pending, the list of open sign-off items |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | expected data written by model/generate_cases.py |
| tests/faults/ | patches that plant the reviews' faults |
| constraints/ | SDC for the func and shift modes |
| flow/ | Tcl flow by stage, driven by the Makefile (the derivative's scripts among them, used only at 1ac7030) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, faults, IR feed points and the locked limits |
| views/ | hand-off LEF and Liberty of 2.0, and of 1.0, 1.1 and 1.2 in views/1.0, 1.1 and 1.2, written by flow/views.tcl |
| eco/ | release 1.1's ECO and 1.2's spare mix generator, run at 1ac7030 |
| lp/ | release 1.2's make rules, run at 1ac7030 |
| doc/ | specification, interface, design review, test plan, integration notes, release notes |
| runs/ | run table and records |
