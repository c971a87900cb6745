# Jaufen-LDPC

Jaufen-LDPC is the key reconciliation decoder of our QKD post-processing chip.
It takes Bob's sifted key and Alice's syndrome, runs layered offset min-sum
over a spatially coupled quasi-cyclic LDPC code in a five-position sliding
window, asks Alice for punctured bits when a position fails its check, and
hands the corrected key to privacy amplification. It is one flat block,
`jaufen_ldpc`, in IHP SG13G2 at 115 MHz, with 32 check-node lanes and ten
SRAM macros on an L-shaped outline.

![Routed jaufen_ldpc](doc/images/layout.png)

*Routed database of the first sign-off pass: netlist of commit f86e52b, flow of commit e02746f (runs/first-signoff.rst). Message column in the north arm, posterior column in the south arm, schedule and window state on the south edge.*

## Status

The block is **not signed off**. RTL, testbench and reference model agree bit
for bit, the bench catches every planted fault of the design review, and the
flow reaches a routed database. The first sign-off pass (runs/first-signoff.rst) passes
DRC, LVS, routing, placement, grid, macros, parasitics, power, IR, clocks,
constraints, equivalence, the RTL comparison and crossings, meets hold at every corner, and misses setup at
the slow corner by 0.072 ns on four endpoints. Slew and capacitance on the
message SRAM inputs and five antenna nets are open. The scan port buffers'
bracketed names stopped the parasitics, power and IR checks until an ECO
renamed them; those checks then passed.

RTL freeze: not declared. The first pass calls for one more RTL
change, a write data register for each message bank at its macro, and the
freeze follows it. The outline at this point: bounding core 2,497 x 2,313 um,
L core area 4.332 mm2, die 2,516 x 2,336 um (build/flow/outline.txt).

| target | limit | measured | source |
|---|---|---|---|
| throughput, cycles a position at ten iterations | 28,000 | 24,211 | bench run `test=workload`, commit ec93707 |
| bench runs, mutants, coverage | all pass; 26 of 30, 14 of 20; 90% | 10 of 10; 27 of 30, 19 of 20; lines 97.4%, branches 97.2% | `signoff --only bench,coverage,mutants`, commit fee516a |
| planted review faults caught | all | 15 of 15 items | `signoff --only faults`, commit fee516a |
| core clock setup, slow corner, OCV, extracted | 8.695 ns, slack >= 0 | -0.072 ns on 4 of 19,273 endpoints | `signoff --only timing`, runs/first-signoff.rst |
| hold, slow and fast corners | slack >= 0 | +0.104 ns slow, +0.029 ns fast | `signoff --only timing` |
| AHB clock and shift mode setup | slack >= 0 | met in every corner | `signoff --only timing` |
| slew, capacitance, fanout | Liberty and SDC limits | 62 slew and 77 capacitance misses at slow | `signoff --only timing` |
| cells, logic_cells | about 32,000, ceiling 64,000 | 40,731 at first synthesis, 37,592 in the routed netlist's synthesis | runs/first-synthesis.rst, build/flow/outline.txt at f86e52b |
| starting utilization on the L | 52% | 51.9% | runs/first-synthesis.rst |
| SRAM clock lead over the registers' mean, slow corner | about 1.2 ns | 1.17 to 1.41 ns, extracted | `make check-layout`, runs/first-signoff.rst |
| global-route overflow | 0 | 0 | runs/clock-and-route.rst |
| router markers | 0 | 0 | runs/clock-and-route.rst |
| DRC (the kit's KLayout deck, main and extra rules) | no marker | pass, 3 of 3 (density not checked) | `signoff --only decks`, runs/first-signoff.rst |
| LVS | clean | pass, 11 of 11 | `signoff --only decks` |
| antennas | none | 5 nets | `signoff --only layout` |
| static IR drop a rail | 3% | 0.12% (1.4 mV), every TopMetal1 strap fed; the chip's crossing points of doc/integration.rst not yet given | `signoff --only layout`, commit f554020 |
| power on the workload | none | 112.6 mW (clock 37.7, macros 30.1) | `signoff --only layout`, commit f554020 |
| TopMetal2 shapes | none | none | `make check-layout` |
| scan chains | 16, one clock each | 16 shift through (15 on clk, 1 on hclk) | `make scan-shift` |
| withdrawn 1024x64 macro in the build | none | none | `flow/macro_list.tcl` in `make synth`, `make check-layout` |

Every miss stands in signoff/pending with its figure. The bench has no
failing run, so tb/pending is empty.

## Open items

Each stands in signoff/pending with its figure.

* Setup at the slow corner: -0.072 ns on four lane-control endpoints. Repair
  in the ECO stage with sign-off's own parasitics.
* Slew and capacitance on the message SRAM inputs: one write data register
  drives both banks across a channel. One register a bank is the next RTL
  change.
* IR drop was measured with every TopMetal1 strap as a feed point (0.12%).
  The feed points where the chip's TopMetal2 straps cross them, at the pitch
  in doc/integration.rst, are not yet given to sign-off as power sources.
* Five antenna nets after repair.
* gatesim and a whole uninterrupted `make signoff` run have not completed, so
  runs/signoff.csv has no figures yet.
* The cell count is 40,731 logic cells against the planned 32,000 at 32
  lanes; LANES stays 32 for the reasons in runs/first-synthesis.rst.
* Decoding collapses between 1% and 1.5% QBER with the five-position window
  (model study in runs/). No QBER target is stated.
* Mutant 19 (a lane's check message clamped at 5 instead of 7) survives; it
  needs a case whose decision hinges on a saturated message.
* The hand-off views (`make views`: LEF with the L as obstructions and an
  OVERLAP polygon and nothing on TopMetal2, Liberty a corner, SPEF, netlist,
  SDC) were written from this database. The SPEF of every corner comes from
  the platform's one extraction rule set, so the corners' SPEF files are
  equal, and the Liberty views rest on them.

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
| `make signoff` | everything to GDS, the whole `signoff` run, then the own checks below |
| `make scan-shift`, `four-state-netlist`, `check-layout` | own checks of the final database and GDS |
| `make views` | LEF, Liberty and SPEF a corner, netlist and SDC into build/flow/views |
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
| signoff/ | sign-off configuration, faults and the locked limits |
| doc/ | specification, interface, design review, test plan, integration notes |
| runs/ | run table and records |
