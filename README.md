# Jaufen-LDPC

Jaufen-LDPC is the key reconciliation decoder of our QKD post-processing chip.
It takes Bob's sifted key and Alice's syndrome, runs layered offset min-sum
over a spatially coupled quasi-cyclic LDPC code in a five-position sliding
window, asks Alice for punctured bits when a position fails its check, and
hands the corrected key to privacy amplification. It is one flat block,
`jaufen_ldpc`, in IHP SG13G2 at 115 MHz, with 32 check-node lanes and ten
SRAM macros on an L-shaped outline.

![Routed jaufen_ldpc](doc/images/layout.png)

*Routed database of the second sign-off pass: RTL of commit 412e6f3, flow of commit b73ccec (runs/second-signoff.rst). Message column in the north arm, posterior column in the south arm, schedule and window state on the south edge. The congestion map at global route is doc/images/congestion_grt.png.*

## Status

The block is **not signed off**. The second sign-off pass rebuilt it from
synthesis and ran the whole `signoff` once, uninterrupted (`make signoff
RECORD=1`, runs/second-signoff.rst), and its figures are in runs/signoff.csv.
Every check passes but three: setup at the slow corner misses by 0.043 ns on
one endpoint, slew and capacitance miss their Liberty limits on seven pins by
at most 0.035 ns and 3.3 fF, and four clock pins exceed the 150 ps clock slew
at the typical corner (worst 284 ps). These stand in signoff/pending. That
run ended SIGNOFF FAIL: besides the clock slew, the pending list still held
the first pass's antenna and record rows, whose checks now pass, so the tool
failed them as stale. Those rows are gone. Of the project's own checks, scan
shift, the four-state reset simulation, the feed points and the layout checks
pass, but the SRAM clock lead check fails for the two 512x32 macros (1.65 ns
against at most 1.5 ns).

RTL freeze: **declared at commit 412e6f3**. Later RTL changes need a reason
from a report, a review or a failing test, named in the commit. The outline
that this RTL's synthesis gives at 52% utilization, and on which the flow
places and routes:

| outline | value |
|---|---|
| bounding core, width x height | 2,504.64 x 2,320.92 um |
| L core area | 4,359,801.8 um2 |
| die, width x height | 2,523.84 x 2,343.60 um |
| L die area | 4,461,604.2 um2 |
| utilization at the floorplan (cells and macros over the L core) | 51.9% |

Coverage has been part of CI (`make mutants`) since the freeze.

| target | limit | measured | source |
|---|---|---|---|
| throughput, cycles a position at ten iterations | 28,000 | 24,211 | bench run `test=workload`, whole run at 412e6f3 + b73ccec |
| bench runs | all pass | 11 of 11 | whole run |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | whole run |
| coverage | 90% lines and branches | lines 97.4%, branches 97.3% | whole run |
| planted review faults caught | all | 15 of 15 items | whole run |
| gate-level simulation, synthesized and final netlists | all runs pass | 22 of 22 items, from three random starts and all ones | whole run |
| core clock setup, slow corner, OCV, extracted | 8.695 ns, slack >= 0 | -0.043 ns on 1 of 19,659 endpoints | whole run, timing/func/slow |
| hold, every corner | slack >= 0 | +0.049 ns (worst corner) | whole run |
| register clock skew, clk, slow corner, extracted | none stated | 1.26 ns (2.57 to 3.83 ns) | `make check-layout` |
| AHB clock and shift mode setup | slack >= 0 | met in every corner | whole run |
| slew, capacitance, fanout | Liberty and SDC limits | 4 slew (worst 2.542 against 2.507 ns) and 3 capacitance (worst 303.3 against 300 fF) misses at slow | whole run |
| cells, logic_cells | about 32,000, ceiling 64,000 | 37,845 logic cells at synthesis | build/flow/reports/synth_cells.txt at 412e6f3 |
| starting utilization on the L | 52% | 51.9% | build/flow/outline.txt |
| SRAM clock lead over the registers' mean, slow corner | about 1.2 ns | 1.23 to 1.65 ns, extracted; schedule and window state 1.65 ns, over the planned 1.0 to 1.5 ns (own check fails) | `make check-layout` |
| global-route overflow | 0 | 0 | runs/second-signoff.rst |
| router markers | 0 | 0 | whole run, routing |
| DRC (the kit's KLayout deck) | no marker | pass, 3 of 3 (density not checked) | whole run |
| LVS | clean | pass, 11 of 11 | whole run |
| antennas | none | none | whole run |
| static IR drop a rail, fed at the chip's TopMetal2 crossings | 3% | 0.148% (1.78 mV) | whole run |
| power on the workload | none | 114.8 mW (clock 39.4, macros 30.1) | whole run |
| TopMetal2 shapes | none | none | `make check-layout` |
| scan chains | 16, one clock each | 16 shift through (15 on clk, 1 on hclk) | `make scan-shift` |
| withdrawn 1024x64 macro in the build | none | none | `flow/macro_list.tcl` in `make synth`, `make check-layout` |

Every miss stands in signoff/pending with its figure. The bench has no
failing run, so tb/pending is empty.

## Open items

* Setup at the slow corner: -0.043 ns on `g_group[4].write_edge[3]` to
  `g_lane[18].lane_unit.posterior_new[4]`. The path carries four hold delay
  cells from the ECO's hold repair, and both ECO rounds had to route every
  signal net again, since the router stopped on a pin next to a new cell
  (DRT-1231). First try: hold repair with a setup guard, and in the ECO,
  destroy only the wires of the nets at the pins that DRT-1231 names and
  route again, so that a round keeps the other wires.
* Slew and capacitance: seven pins within 1.4% of their limits, on lane
  nets and a lane's c2v_new output. The same ECO change, with repair_design
  run again in the second round.
* Clock slew at the typical corner: four pins over 150 ps, worst
  `message_read_q[24]` at 284 ps, a read data register now in a message
  channel. First try: read the leaf nets, and give each message channel a
  leaf buffer of its own if the leaves reach in from outside.
* Own check `make check-layout` fails on the SRAM clock lead at the slow
  corner: the schedule and window state macros' clock arrives 1.65 ns ahead of
  the registers' mean, against the planned 1.0 to 1.5 ns (about 1.2 ns,
  design review DR-11). The other eight SRAMs lead by 1.23 to
  1.48 ns. Sign-off's timing passes with it. The register tree itself spreads
  over 1.26 ns at that corner (2.57 to 3.83 ns), more than at the clock stage
  (0.69 ns estimated). First try: find the late leaves (the lane-control
  copies launch at 3.67 ns) and rebalance the tree, then retune the SRAM
  branch against the extracted mean.
* The first ECO round's fallback reroute left 6,947 router markers, which the
  second round's reroute cleared. The fallback is not sound as written; the
  DRT-1231 handling above replaces it.
* The cell count is 37,845 logic cells against the planned 32,000 at 32
  lanes; LANES stays 32 for the reasons in runs/first-synthesis.rst.
* Decoding collapses between 1% and 1.5% QBER with the five-position window
  (model study in runs/). No QBER target is stated.
* Mutants that survive: 14 and 91 (an SRAM's read enable stuck while it
  writes, which the kit's model ignores) and 15 (an inverted edge index in the
  code table, which only reorders a row's edges, and min-sum is
  order-free). Neither the design nor the draw is changed for them.
* The views' Liberty is written with the SDC's driving cell on the clock
  port, which adds the driver's delay to every arc; a view written without
  set_driving_cell would be closer to the chip's own timing.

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
| `make signoff` | everything to GDS, the feed-point and view files, the whole `signoff` run, then the own checks below; `RECORD=1` renews runs/signoff.csv |
| `make scan-shift`, `four-state-netlist`, `check-layout`, `power-sources` | own checks of the final database and GDS |
| `make views` | LEF, Liberty and SPEF a corner, netlist and SDC into build/flow/views (LEF and Liberty are committed in views/) |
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
