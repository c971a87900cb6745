# Project checks beside sign-off: scan shift, four-state reset, layout and clocks
# (included from the Makefile; CHECK_ODB, CHECK_GDS and CHAIN_REPORT name other inputs)

CHECK_THREADS := 3
CHECK_ODB ?= build/flow/final.odb
CHECK_GDS ?= build/flow/final.gds
CHAIN_REPORT ?= build/flow/reports/scan_chains.txt
FOUR_STATE_RTL ?= $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-shift four-state four-state-netlist check-layout power-sources

scan-shift:
	CHECK_THREADS=$(CHECK_THREADS) CHAIN_REPORT=$(CHAIN_REPORT) scripts/scan_shift.sh $(CHECK_ODB)

four-state:
	scripts/four_state.sh rtl $(FOUR_STATE_RTL)

four-state-netlist:
	CHECK_THREADS=$(CHECK_THREADS) scripts/four_state.sh netlist $(CHECK_ODB)

check-layout:
	CHECK_THREADS=$(CHECK_THREADS) scripts/check_layout.sh $(CHECK_ODB) $(CHECK_GDS)

# IR feed points that signoff/jaufen_ldpc.toml includes, from the database's TopMetal1 straps:
# fails when the committed file is not what the database gives
POWER_SOURCES ?= signoff/power_sources.toml

power-sources:
	@mkdir -p build/flow/logs
	POWER_ODB=$(CHECK_ODB) POWER_OUT=build/flow/power_sources.toml openroad -no_init -exit -threads 1 \
		scripts/power_sources.tcl > build/flow/logs/power_sources.log 2>&1 || { tail -5 build/flow/logs/power_sources.log; exit 1; }
	@grep 'feed points' build/flow/logs/power_sources.log
	@cmp -s build/flow/power_sources.toml $(POWER_SOURCES) || \
		{ echo "power-sources: $(POWER_SOURCES) is not what $(CHECK_ODB) gives; copy build/flow/power_sources.toml over it"; exit 1; }
