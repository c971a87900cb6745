# Project checks beside sign-off: scan shift, four-state reset, layout, clocks and drop-in views
# (included from the Makefile; CHECK_ODB, CHECK_GDS and CHAIN_REPORT name other inputs)

CHECK_THREADS := 3
CHECK_ODB ?= build/flow/final.odb
CHECK_GDS ?= build/flow/final.gds
CHAIN_REPORT ?= build/flow/reports/scan_chains.txt
FOUR_STATE_RTL ?= $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-shift four-state four-state-netlist check-layout power-sources drop-in drop-in-bad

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

# Clock insertion delays and clock pin capacitance of the new views against the release they replace
DROP_IN_BASE ?= views/1.1
DROP_IN_NEW ?= views/1.2

drop-in:
	$(PYTHON) scripts/check_drop_in.py $(DROP_IN_BASE) $(DROP_IN_NEW)

# The same check on a copy of the 1.1 views with two planted faults (a clock insertion delay
# 0.15 ns late, the clk capacitance 12% up): passes only when the check fails on exactly those
DROP_IN_BAD := build/checks/drop_in_bad
DROP_IN_PLANTED := 'slow clk max_clock_tree_path cell_rise' 'slow clk capacitance' 'drop-in: FAIL (2 items)'

drop-in-bad:
	@rm -rf $(DROP_IN_BAD)
	@mkdir -p $(DROP_IN_BAD)
	cp views/1.1/jaufen_ldpc.typ.lib views/1.1/jaufen_ldpc.fast.lib $(DROP_IN_BAD)/
	sed '/pin("clk")/,/pin("hclk")/ { s/values("2.80933")/values("2.95933")/; s/capacitance : 0.0913;/capacitance : 0.1023;/ }' \
		views/1.1/jaufen_ldpc.slow.lib > $(DROP_IN_BAD)/jaufen_ldpc.slow.lib
	status=0; $(PYTHON) scripts/check_drop_in.py views/1.1 $(DROP_IN_BAD) > $(DROP_IN_BAD)/check.txt || status=$$?; \
	grep -v 'PASS$$' $(DROP_IN_BAD)/check.txt | sed 's/:.* FAIL$$//' > $(DROP_IN_BAD)/failed.txt || true; \
	grep -v 'PASS$$' $(DROP_IN_BAD)/check.txt || true; \
	printf '%s\n' $(DROP_IN_PLANTED) | diff - $(DROP_IN_BAD)/failed.txt > /dev/null && [ $$status = 1 ] || \
		{ echo "drop-in-bad: FAIL, the check did not fail on exactly the planted items (exit status $$status)"; exit 1; }
	@echo "drop-in-bad: PASS, the check failed on the two planted items"
