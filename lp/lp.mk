# Release 1.2, the low-power derivative of 1.1 (included from the Makefile)
#
# 1.1's patched sources (make eco-source) go through the block's flow again, with VARIANT=lp
# selecting flow/settings_lp.tcl, the spare cells and the derivative's clock tree scripts. The
# stages run in build/lp/run, which links every entry of the project but build/ and keeps the
# derivative's databases in its own build/flow.

LP_DIR := build/lp
LP_RUN := $(LP_DIR)/run
LP_FLOW := $(LP_RUN)/build/flow
LP_CONFIG := signoff/jaufen_ldpc_lp.toml
LP_MAKE = cd $(LP_RUN) && $(MAKE) --no-print-directory -f $(CURDIR)/Makefile VARIANT=lp \
	RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl THREADS=$(THREADS)

.PHONY: lp-spare-mix lp-run lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-eco lp-final lp-gds lp-views \
	lp-signoff lp-spares lp-ci lp-power-sources lp-pictures

# Spare mix from 1.1's patch: fails when flow/spare_mix.tcl is not what the patch gives
lp-spare-mix: $(ECO_FLOW)/patch.json
	@mkdir -p $(LP_DIR)
	$(PYTHON) eco/spare_mix.py $(ECO_FLOW)/patch.json $(LP_DIR)/spare_mix.tcl
	@cmp -s $(LP_DIR)/spare_mix.tcl flow/spare_mix.tcl || \
		{ echo "lp-spare-mix: flow/spare_mix.tcl is not what the patch gives; copy $(LP_DIR)/spare_mix.tcl over it"; exit 1; }

lp-run:
	@mkdir -p $(LP_FLOW)
	@for entry in $$(ls -A | grep -vxE 'build|\.git'); do ln -sfn $(CURDIR)/$$entry $(LP_RUN)/$$entry; done

# Flow stages of the derivative, each the block's own stage run in the derivative's folder
lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-eco lp-final lp-gds: eco-source lp-run
	$(LP_MAKE) $(patsubst lp-%,%,$@)

# Hand-off views of 1.2, a session a corner; views/1.2 holds the committed copies
lp-views: lp-gds
	$(call write_views,$(LP_RUN))

# Layout and clock tree pictures of 1.2 into doc/images
lp-pictures: lp-gds
	cd $(LP_RUN) && $(PICTURE) flow/pictures.tcl > build/flow/logs/pictures.log 2>&1 || { tail -20 build/flow/logs/pictures.log; exit 1; }
	$(PALETTE) $(LP_FLOW)/reports/layout.png PNG8:doc/images/layout_1.2.png
	$(PALETTE) $(LP_FLOW)/reports/clock_tree.png PNG8:doc/images/clock_tree_1.2.png

# Own checks of the derivative's database
LP_CHECKS := CHECK_ODB=$(LP_FLOW)/final.odb CHECK_GDS=$(LP_FLOW)/final.gds CHAIN_REPORT=$(LP_FLOW)/reports/scan_chains.txt \
	CHECK_FLOW_DIR=$(LP_FLOW)

lp-spares: lp-gds
	CHECK_ODB=$(LP_FLOW)/final.odb openroad -no_init -exit -threads 1 scripts/check_spares.tcl

lp-power-sources: lp-gds
	$(SUBMAKE) power-sources CHECK_ODB=$(LP_FLOW)/final.odb POWER_SOURCES=signoff/lp_power_sources.toml

# Sign-off of 1.2: 1.0's database for the frozen table, the derivative to GDS, its views, the
# drop-in comparison of the views just written with 1.1's, the whole signoff run and the own checks
lp-signoff: eco-source lp-gds gds
	status=0; \
	$(SUBMAKE) lp-views || status=1; \
	$(SUBMAKE) drop-in DROP_IN_NEW=$(LP_FLOW)/views || status=1; \
	signoff run $(LP_CONFIG) --out build/signoff/lp_full -j $(THREADS) $(if $(RECORD),--record) || status=1; \
	$(SUBMAKE) -k scan-shift four-state-netlist check-layout $(LP_CHECKS) || status=1; \
	$(SUBMAKE) lp-power-sources lp-spares || status=1; \
	exit $$status

# Landing checks of the derivative: its configuration, design and the floorplan on the frozen outline
lp-ci: eco-source lp-floorplan
	signoff run $(LP_CONFIG) --only lock,design --out build/signoff/lp_lock
