# Jaufen-LDPC

Jaufen-LDPC is the key reconciliation decoder of our QKD post-processing chip.
It takes Bob's sifted key and Alice's syndrome, runs layered offset min-sum
over a spatially coupled quasi-cyclic LDPC code in a five-position sliding
window, asks Alice for punctured bits when a position fails its check, and
hands the corrected key to privacy amplification. It is one flat block,
`jaufen_ldpc`, in IHP SG13G2 at 115 MHz, with 32 check-node lanes and ten
SRAM macros on an L-shaped outline.

![Placed jaufen_ldpc](doc/images/placed.png)

*Placed design, first full netlist (see runs/first-placement.rst).*

## Status

The block is **not signed off**. The RTL, testbench and reference model are
complete and agree bit for bit; the flow reaches detailed placement. Clock
tree, routing, GDS and the whole sign-off run are still open.

| target | limit | measured | source |
|---|---|---|---|
| throughput, cycles a position at ten iterations | 28,000 | 24,211 | bench run `test=workload`, commit 434b7ba |
| bench runs passing | 10 of 10 | 10 of 10 | `signoff --only lock,design,bench`, commit 434b7ba |
| core clock, slow corner with OCV | 8.695 ns | WNS -0.599 ns at placement, ideal clocks | runs/first-placement.rst |
| hold at slow and fast corners | 0 | -0.737 ns at placement (SRAM inputs, no tree yet) | runs/first-placement.rst |
| cells (logic_cells at first synthesis) | about 32,000, ceiling 64,000 | 40,731 | runs/first-synthesis.rst |
| starting utilization on the L | 52% | 51.9% | runs/first-synthesis.rst |
| static IR drop a rail | 3% | not run | |
| DRC, LVS, antennas | clean | not run | |
| withdrawn 1024x64 macro in the build | none | none (macro_list check in `make synth`) | flow/macro_list.tcl |

Open items are listed in signoff/pending and tb/pending with their figures.

## Running

Tools: the `signoff` command (the project's sign-off), OpenROAD with OpenSTA,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The test command is

    make ci

which `.ci/run` calls. It checks the model's expected data, runs the lane
bench, the testbench with mutants under `signoff`, and the flow through
placement with `signoff run --early` and the floorplan check.

| target | does |
|---|---|
| `make synth`, `floorplan`, `place` | flow stages into build/flow |
| `make bench`, `make mutants` | `signoff run ... --only lock,design,bench[,mutants]` |
| `make model` | regenerates the expected data and compares |
| `make lane-bench` | cn_lane against the model's lane vectors |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench and the lane bench |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | expected data written by model/generate_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/ | Tcl flow by stage, driven by the Makefile |
| scripts/ | the project's own checks of the placed design |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, test plan |
| runs/ | run table and records |
