# Project checks beside sign-off: scan shift, four-state reset, layout and clocks
# (included from the Makefile; CHECK_ODB and CHECK_GDS name other inputs)

CHECK_THREADS := 3
CHECK_ODB ?= build/flow/final.odb
CHECK_GDS ?= build/flow/final.gds
FOUR_STATE_RTL ?= $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: scan-shift four-state four-state-netlist check-layout

scan-shift:
	CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(CHECK_ODB)

four-state:
	scripts/four_state.sh rtl $(FOUR_STATE_RTL)

four-state-netlist:
	CHECK_THREADS=$(CHECK_THREADS) scripts/four_state.sh netlist $(CHECK_ODB)

check-layout:
	CHECK_THREADS=$(CHECK_THREADS) scripts/check_layout.sh $(CHECK_ODB) $(CHECK_GDS)
