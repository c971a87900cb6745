# jaufen_ldpc build
#
# A stage reruns when the content of its inputs changes: each stage depends on a stamp holding
# the hash of its inputs, and a stamp file is rewritten only when that hash differs. A stage
# removes its old output first, so a failed run is redone next time.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
LOGS := $(BUILD)/logs
THREADS := 4
OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := YOSYS_MAX_THREADS=$(THREADS) yosys

RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl
SDC := constraints/jaufen_ldpc.func.sdc constraints/jaufen_ldpc.shift.sdc

.PHONY: all synth floorplan place cts route gds eco ci-flow check-floorplan early picture congestion clean FORCE \
	bench mutants model lane-bench ci

all: place

$(BUILD) $(LOGS):
	@mkdir -p $@

# Hash of the listed files, rewritten only when it changes
define stamp
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM list from the kit, refused if anything names the withdrawn shape
$(BUILD)/macros.tcl: FORCE | $(BUILD)
	@tclsh flow/macro_list.tcl rtl $@.new $(RTL)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/synth.sha: $(RTL) flow/synth.tcl $(SETTINGS) $(BUILD)/macros.tcl FORCE | $(BUILD)
	$(call stamp,$(RTL) flow/synth.tcl $(SETTINGS) $(BUILD)/macros.tcl)

$(BUILD)/synth.v: $(BUILD)/synth.sha | $(LOGS)
	@rm -f $@
	@mkdir -p $(BUILD)/reports
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	tclsh flow/macro_list.tcl netlist $@
	@cat $(BUILD)/reports/synth_cells.txt

synth: $(BUILD)/synth.v

# Floorplan: outline, SRAMs, pins, scan flops, power grid
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/floorplan.tcl \
	flow/macros.tcl flow/pins.tcl flow/pdn.tcl

$(BUILD)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha | $(LOGS)
	@rm -f $@
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.odb

# Placement and the slow-corner timing report
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/place.tcl $(SDC)

$(BUILD)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD)/3_place.odb: $(BUILD)/place.sha | $(LOGS)
	@rm -f $@
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@cat $(BUILD)/reports/place_timing.txt

place: $(BUILD)/3_place.odb

# Stages not written yet
cts:
	@echo "cts: the clock tree stage is not finished; flow/clock.tcl holds its plan" >&2; exit 1
route:
	@echo "route: the routing stage is not written yet" >&2; exit 1
gds:
	@echo "gds: the GDS stage is not written yet" >&2; exit 1
eco:
	@echo "eco: no ECO is defined; flow/eco.tcl is a placeholder" >&2; exit 1

# Checks of the placed design
EARLY := signoff run signoff/jaufen_ldpc.toml --early $(BUILD)/3_place.odb --out build/early -j $(THREADS)
CHECK_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | grep -v '^\[INFO'

early: $(BUILD)/3_place.odb
	$(EARLY)

check-floorplan: $(BUILD)/3_place.odb
	$(CHECK_FLOORPLAN)

ci-flow: $(BUILD)/3_place.odb
	$(EARLY)
	$(CHECK_FLOORPLAN)

congestion: $(BUILD)/3_place.odb
	$(OPENROAD) flow/congestion.tcl > $(LOGS)/congestion.log 2>&1
	@grep -A8 'Final congestion report' $(LOGS)/congestion.log

picture: $(BUILD)/3_place.odb
	$(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} flow/picture.py

# Verification
# These targets run the sign-off tool's groups and the project's own benches;
# the flow stages above stay independent of them.
PYTHON := /usr/bin/python3
LANE_BUILD := build/lane_bench
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

bench:
	signoff run signoff/jaufen_ldpc.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/jaufen_ldpc.toml --only lock,design,bench,mutants --out build/signoff/mutants

# Expected data and the code table against a fresh run of the model
model:
	$(PYTHON) model/check_cases.py

# Lane bench, run outside sign-off, with the kit's own clock gate model
lane-bench: tb/cn_lane_tb.sv rtl/cn_lane.sv rtl/clock_gate.sv
	@mkdir -p $(LANE_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module cn_lane_tb \
		-Mdir $(LANE_BUILD)/obj $^ $(CELL_MODELS) > $(LANE_BUILD)/build.log 2>&1
	$(LANE_BUILD)/obj/Vcn_lane_tb | tee $(LANE_BUILD)/lane.log
	@grep -v '^- ' $(LANE_BUILD)/lane.log | tail -1 | grep -qx 'BENCH PASS'

# Landing check
ci: model lane-bench mutants ci-flow

clean:
	rm -rf $(BUILD) build/early
