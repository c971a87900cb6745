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
THREADS := 8
OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := YOSYS_MAX_THREADS=$(THREADS) yosys

# RTL_DIR may name a frozen copy of rtl/, such as one made by git archive
RTL_DIR ?= rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SETTINGS := flow/settings.tcl

# Release 1.2, the low-power derivative, runs these stages in its own run folder with VARIANT=lp
# (lp/lp.mk): its settings on top, spare cells at placement and its own clock tree scripts. The
# scripts read FLOW_VARIANT, which only VARIANT sets, so a variable left in the environment never
# turns 1.0's build into the derivative.
VARIANT ?=
override FLOW_VARIANT := $(VARIANT)
export FLOW_VARIANT
ifeq ($(FLOW_VARIANT),lp)
SETTINGS += flow/settings_lp.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan.tcl flow/spares.tcl flow/spare_mix.tcl
CTS_SCRIPTS := flow/clock_lp.tcl flow/clock_branches.tcl flow/clock_leaves.tcl
CLOCK_TUNE_SCRIPTS := flow/clock_tune_lp.tcl flow/clock_branches.tcl flow/clock_leaves.tcl
ECO_ROUTE_SCRIPT := flow/eco_route.tcl
else
PLACE_SCRIPTS := flow/place.tcl flow/scan.tcl
CTS_SCRIPTS := flow/clock.tcl flow/clock_branches.tcl
CLOCK_TUNE_SCRIPTS := flow/clock_tune.tcl flow/clock_branches.tcl
ECO_ROUTE_SCRIPT := flow/eco_route.tcl
endif
SDC := constraints/jaufen_ldpc.func.sdc constraints/jaufen_ldpc.shift.sdc

.PHONY: all synth floorplan place cts grt route eco final gds signoff stages pictures ci-flow check-floorplan early picture congestion clean FORCE \
	bench mutants model lane-bench ci views compare-views

# The default builds the block to its final database and GDS
all: gds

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
	RTL_DIR=$(RTL_DIR) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	tclsh flow/macro_list.tcl netlist $@
	@cat $(BUILD)/reports/synth_cells.txt

synth: $(BUILD)/synth.v

# Floorplan: outline, SRAMs, pins, scan flops, power grid
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/floorplan.tcl flow/outline.tcl \
	flow/macros.tcl flow/pins.tcl flow/pdn.tcl

$(BUILD)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha | $(LOGS)
	@rm -f $@
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.odb

# Placement and the slow-corner timing report
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl $(PLACE_SCRIPTS) $(SDC)

$(BUILD)/place.sha: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD)/3_place.odb: $(BUILD)/place.sha | $(LOGS)
	@rm -f $@
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@cat $(BUILD)/reports/place_timing.txt

place: $(BUILD)/3_place.odb

# Later stages: each keeps its log and its run time in seconds
define run_stage
	@rm -f $@
	@start=$$(date +%s); \
	$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(LOGS)/$(1).seconds
endef

# Clock tree, early SRAM branch and repair at both corners
CTS_INPUTS := $(BUILD)/3_place.odb $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/report.tcl $(CTS_SCRIPTS) $(SDC)

$(BUILD)/cts.sha: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha | $(LOGS)
	$(call run_stage,4_cts,$(firstword $(CTS_SCRIPTS)))
	@cat $(BUILD)/reports/cts_timing.txt

cts: $(BUILD)/4_cts.odb

# Global route, repair on the routes, antennas
GRT_INPUTS := $(BUILD)/4_cts.odb $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/report.tcl flow/global_route.tcl \
	$(CLOCK_TUNE_SCRIPTS) $(SDC)

$(BUILD)/grt.sha: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS))

# The clock branches are tuned on a first global route, in a session before the repairs
$(BUILD)/5_grt.odb: $(BUILD)/grt.sha | $(LOGS)
	$(call run_stage,5_clock,$(firstword $(CLOCK_TUNE_SCRIPTS)))
	$(call run_stage,5_grt,flow/global_route.tcl)
	@cat $(BUILD)/reports/grt_timing.txt

grt: $(BUILD)/5_grt.odb

# Fill and detailed route
ROUTE_INPUTS := $(BUILD)/5_grt.odb $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/report.tcl flow/route.tcl

$(BUILD)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD)/6_route.odb: $(BUILD)/route.sha | $(LOGS)
	$(call run_stage,6_route,flow/route.tcl)

route: $(BUILD)/6_route.odb

# Repair of what routing left, on the routed database
ECO_INPUTS := $(BUILD)/6_route.odb $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/report.tcl flow/extract.tcl \
	flow/eco.tcl flow/eco_drive.tcl flow/eco_route.tcl $(filter-out flow/eco_route.tcl,$(ECO_ROUTE_SCRIPT)) $(SDC)

$(BUILD)/eco.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

# Two rounds: the second repairs what routing the first round's changes left. A round's route
# runs again, up to eight times, while it stops on pins without access (flow/eco_route.tcl).
# Both macros run in the folder whose build/flow holds the databases: the project's root for
# 1.0, the ECO's run folder for 1.1 (eco/eco.mk).
# A round that finds nothing to repair copies its source database, and the copy keeps the
# source's date, older than the stamp; the rule touches its output, or every make would redo it.
ECO_ROUTE_ATTEMPTS := 1 2 3 4 5 6 7 8

define eco_route_attempts
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
		status=0; \
		$(OPENROAD) $(ECO_ROUTE_SCRIPT) > build/flow/logs/$(1)_route$$attempt.log 2>&1 || status=$$?; \
		[ $$status -eq 0 ] && break; \
		if [ $$status -ne 3 ] || [ $$attempt = $(lastword $(ECO_ROUTE_ATTEMPTS)) ]; then \
			tail -20 build/flow/logs/$(1)_route$$attempt.log; exit 1; \
		fi; \
	done; \
	rm -f build/flow/$(1).unrouted.odb
endef

define eco_round
	@cd $(3) && start=$$(date +%s); export ECO_FROM=$(1) ECO_TO=$(2); \
	rm -f build/flow/$(2).unrouted.odb build/flow/$(2).blocked_pins build/flow/logs/$(2)_route*.log; \
	$(OPENROAD) flow/extract.tcl > build/flow/logs/$(2)_extract.log 2>&1 || { tail -20 build/flow/logs/$(2)_extract.log; exit 1; }; \
	$(OPENROAD) flow/eco.tcl > build/flow/logs/$(2).log 2>&1 || { tail -20 build/flow/logs/$(2).log; exit 1; }; \
	if [ -f build/flow/$(2).unrouted.odb ]; then \
		$(call eco_route_attempts,$(2)); \
	fi; \
	echo $$(( $$(date +%s) - start )) > build/flow/logs/$(2).seconds
endef

$(BUILD)/6_eco.odb: $(BUILD)/eco.sha | $(LOGS)
	@rm -f $@ $(BUILD)/6_eco1.odb
	$(call eco_round,6_route,6_eco1,.)
	$(call eco_round,6_eco1,6_eco,.)
	@touch $@
	@cat $(BUILD)/reports/6_eco1_routed_timing.txt $(BUILD)/reports/6_eco_routed_timing.txt

eco: $(BUILD)/6_eco.odb

# Final database, DEF and the routed timing at both corners
FINAL_INPUTS := $(BUILD)/6_eco.odb $(BUILD)/macros.tcl $(SETTINGS) flow/lib.tcl flow/report.tcl flow/final.tcl $(SDC)

$(BUILD)/final.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

$(BUILD)/final.odb: $(BUILD)/final.sha | $(LOGS)
	@rm -f $(BUILD)/final.def
	$(call run_stage,final,flow/final.tcl)
	@cat $(BUILD)/reports/route_timing.txt

$(BUILD)/final.def: $(BUILD)/final.odb

final: $(BUILD)/final.odb

# GDS from the DEF, with the kit's cell and SRAM layouts
# The final stage writes the DEF beside the database, so the GDS follows the database's date
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	@rm -f $@
	$${PYTHON_EXE:-python3} flow/gds.py $(BUILD)/final.def $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

gds: $(BUILD)/final.gds

# Stage table and pictures of the routed layout
stages:
	$(PYTHON) flow/stages.py > $(BUILD)/reports/stages.txt
	@cat $(BUILD)/reports/stages.txt

# Without -exit, a script error leaves the offscreen GUI waiting for input and make never returns.
# The copies in doc/images get a 128-colour palette, which keeps each under about 1 MB.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -threads $(THREADS)
PALETTE := convert +dither -colors 128

pictures: $(BUILD)/final.odb $(BUILD)/5_grt.odb | $(LOGS)
	$(PICTURE) flow/pictures.tcl > $(LOGS)/pictures.log 2>&1 || { tail -20 $(LOGS)/pictures.log; exit 1; }
	$(PALETTE) $(BUILD)/reports/layout.png PNG8:doc/images/layout.png
	$(PALETTE) $(BUILD)/reports/clock_tree.png PNG8:doc/images/clock_tree.png
	$(PICTURE) flow/congestion_picture.tcl > $(LOGS)/congestion_picture.log 2>&1 || { tail -20 $(LOGS)/congestion_picture.log; exit 1; }
	$(PALETTE) $(BUILD)/reports/grt_congestion.png PNG8:doc/images/congestion_grt.png

# The whole sign-off run, then the project's own checks; any failure fails the target.
# RECORD=1 renews runs/signoff.csv from this run. The inner makes go through SUBMAKE, since a line
# that names MAKE itself runs even under make -n.
SUBMAKE = $(MAKE)

signoff: gds
	status=0; \
	$(SUBMAKE) power-sources || status=1; \
	$(SUBMAKE) views || status=1; \
	signoff run signoff/jaufen_ldpc.toml --out build/signoff/full -j $(THREADS) $(if $(RECORD),--record) || status=1; \
	$(SUBMAKE) -k scan-shift four-state-netlist check-layout || status=1; \
	exit $$status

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
	signoff run signoff/jaufen_ldpc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants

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

# Hand-off views: GDS, LEF, Liberty and SPEF a corner, netlists and SDC
VIEWS := build/flow/views

# Views are written from the database and GDS as they stand; make signoff builds them first.
# The macro runs in the folder whose build/flow holds them, as eco_round does.
define write_views
	@mkdir -p $(1)/build/flow/views
	cd $(1) && for corner in slow typ fast; do \
		VIEW_CORNER=$$corner openroad -no_init -exit -threads $(THREADS) flow/views.tcl > build/flow/views/$$corner.log 2>&1 || { tail -20 build/flow/views/$$corner.log; exit 1; }; \
	done
	cp $(1)/build/flow/final.gds $(1)/build/flow/views/jaufen_ldpc.gds
	@ls $(1)/build/flow/views
endef

views:
	@for file in build/flow/final.odb build/flow/final.gds; do \
		test -f $$file || { echo "views: no $$file; run make gds first" >&2; exit 1; }; \
	done
	$(call write_views,.)

# Liberty arcs of the views against the flat block's own timing, a session a corner
compare-views:
	@mkdir -p $(LOGS)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner openroad -no_init -exit -threads $(THREADS) scripts/compare_views.tcl > $(LOGS)/compare_views.$$corner.log 2>&1 || { tail -5 $(LOGS)/compare_views.$$corner.log; exit 1; }; \
		grep '^compare-views' $(LOGS)/compare_views.$$corner.log; \
	done

# The project's own checks of what signoff does not measure
include scripts/checks.mk

# The 1.1 ECO (eco/eco.mk) and the 1.2 derivative's run folder (lp/lp.mk) build the layouts of
# releases 1.1 and 1.2 from the sources at commit 1ac7030, where this Makefile includes them. The
# RTL here holds 1.1's registers and the later repairs, and the block is laid out whole, so
# neither is part of this build.

# Landing check
ci: model lane-bench four-state mutants ci-flow

clean:
	rm -rf $(BUILD) build/early
