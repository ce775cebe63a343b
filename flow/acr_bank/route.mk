# acr_bank routing, final database, GDS and hand-off views

CTS_DB ?= $(BLOCK_DIR)/4_cts.odb
SHIFT_SDC ?= constraints/acr_bank.shift.sdc
VIEWS_DIR := $(BLOCK_DIR)/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ROUTE_ENV := BLOCK_DIR=$(BLOCK_DIR)

.PHONY: route eco final gds views route_picture

route: $(BLOCK_DIR)/5_route.odb
eco: $(BLOCK_DIR)/5_eco.odb
final: $(BLOCK_DIR)/6_final.odb
gds: $(BLOCK_DIR)/6_final.gds
route_picture: $(BLOCK_DIR)/6_final.png

# Guides of the clock trunk, routed alone on met3 and met4
$(BLOCK_DIR)/5_0_clock_guides.tsv: $(CTS_DB) flow/acr_bank/clock_guides.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) ROUTE_INPUT=$(CTS_DB) $(OPENROAD) -log $(BLOCK_DIR)/5_0_clock_guides.log flow/acr_bank/clock_guides.tcl

# Global route, repair and antennas
$(BLOCK_DIR)/5_1_grt.odb: $(CTS_DB) $(BLOCK_DIR)/5_0_clock_guides.tsv flow/acr_bank/route.tcl scripts/endpoint_slacks.tcl \
	  $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) ROUTE_INPUT=$(CTS_DB) $(OPENROAD) -log $(BLOCK_DIR)/5_1_grt.log flow/acr_bank/route.tcl

# Detailed route
$(BLOCK_DIR)/5_route.odb: $(BLOCK_DIR)/5_1_grt.odb flow/acr_bank/detail_route.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) $(OPENROAD) -log $(BLOCK_DIR)/5_route.log flow/acr_bank/detail_route.tcl

# Extract the routes in a session of their own
$(BLOCK_DIR)/%_rc.slow.spef: $(BLOCK_DIR)/%.odb flow/acr_bank/extract.tcl $(SETUP_FILES)
	$(ROUTE_ENV) EXTRACT_DB=$(BLOCK_DIR)/$*.odb EXTRACT_PREFIX=$(BLOCK_DIR)/$*_rc \
	  $(OPENROAD) -log $(BLOCK_DIR)/$*_extract.log flow/acr_bank/extract.tcl

# Repair slew and hold on the extracted routes and route the changed nets, in three rounds
# The first round balances the clock tree on the extracted parasitics as well; the final
# round keeps the tree and adds antenna diodes. Every round routes only the nets that it
# changes, so the routes it leaves are those that were extracted apart from its repairs, and
# a round whose route is not clean hands on its input (R7e: full reroutes left 18 and 454
# markers, and the final round could not converge from them). A second balancing round
# changed 63 and 93 padding buffers on R7e against 593 and 69 in the first, and an
# incremental route of R7's routes took 15 minutes or more, so there is one.
# A round that ends with status 3 has named the nets of pins that its router could not
# reach, and runs again with their wires off (at most six tries). A final round that kept
# its input hands it on unchanged to the next, which would otherwise repeat the same work
# (R15's kept round took 58 minutes).
# $(1) input, $(2) output, $(3) more environment
define eco_round
	rm -f $(BLOCK_DIR)/$(2)_unroute.txt $(BLOCK_DIR)/$(2)_try*.log $(BLOCK_DIR)/$(2).kept
	@if [ -f $(BLOCK_DIR)/$(1).kept ]; then \
	  echo "eco: $(2): $(1) kept its input, so this round would repeat it; its input is handed on"; \
	  cp $(BLOCK_DIR)/$(1).odb $(BLOCK_DIR)/$(2).odb && touch $(BLOCK_DIR)/$(2).kept; \
	  exit $$?; \
	fi; \
	for try in 1 2 3 4 5 6; do \
	  $(ROUTE_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(3) $(OPENROAD) -log $(BLOCK_DIR)/$(2).log flow/acr_bank/eco.tcl; \
	  status=$$?; cp $(BLOCK_DIR)/$(2).log $(BLOCK_DIR)/$(2)_try$$try.log; \
	  test $$status -eq 3 || exit $$status; \
	done; \
	echo "eco: $(2): the router still found pins without access point after six tries"; exit 1
endef

$(BLOCK_DIR)/5_eco1.odb: $(BLOCK_DIR)/5_route.odb $(BLOCK_DIR)/5_route_rc.slow.spef flow/acr_bank/eco.tcl \
	  $(FUNC_SDC) $(SETUP_FILES)
	$(call eco_round,5_route,5_eco1)

# The final round runs three times: its route lays again some nets that it did not change,
# and the next one repairs those on their own extraction. On trial products sign-off's
# electrical check read 32 slew pins at ss after one (T39), 8 after a second that changed 5
# cells on 14 nets (T42), 1 with the split's diodes moved with their loads as well (T43), and
# none after a third (T47). A clean round took about 6 minutes there, and its extraction 1.
$(BLOCK_DIR)/5_eco2.odb: $(BLOCK_DIR)/5_eco1.odb $(BLOCK_DIR)/5_eco1_rc.slow.spef flow/acr_bank/eco.tcl \
	  $(FUNC_SDC) $(SETUP_FILES)
	$(call eco_round,5_eco1,5_eco2,ECO_FINAL=1)

$(BLOCK_DIR)/5_eco3.odb: $(BLOCK_DIR)/5_eco2.odb $(BLOCK_DIR)/5_eco2_rc.slow.spef flow/acr_bank/eco.tcl \
	  $(FUNC_SDC) $(SETUP_FILES)
	$(call eco_round,5_eco2,5_eco3,ECO_FINAL=1)

$(BLOCK_DIR)/5_eco.odb: $(BLOCK_DIR)/5_eco3.odb $(BLOCK_DIR)/5_eco3_rc.slow.spef flow/acr_bank/eco.tcl \
	  $(FUNC_SDC) $(SETUP_FILES)
	$(call eco_round,5_eco3,5_eco,ECO_FINAL=1)

# Filler, supplies and the final database
$(BLOCK_DIR)/6_final.odb: $(BLOCK_DIR)/5_eco.odb flow/acr_bank/final.tcl $(SETUP_FILES)
	$(ROUTE_ENV) $(OPENROAD) -log $(BLOCK_DIR)/6_final.log flow/acr_bank/final.tcl

$(BLOCK_DIR)/6_final.def: $(BLOCK_DIR)/6_final.odb

# Stream the GDS from the final DEF
# It names the final database too: the DEF's rule has no recipe of its own, so a GDS older
# than a remade final database was kept (R26, in a build folder that held R25's products).
$(BLOCK_DIR)/6_final.gds: $(BLOCK_DIR)/6_final.def $(BLOCK_DIR)/6_final.odb flow/acr_bank/gds.py $(KIT_DIR)/kit.done
	GDS_DEF=$(BLOCK_DIR)/6_final.def GDS_OUT=$@ KIT_DIR=$(KIT_DIR) klayout -b -r flow/acr_bank/gds.py \
	  > $(BLOCK_DIR)/6_final_gds.log 2>&1 || { tail -20 $(BLOCK_DIR)/6_final_gds.log; exit 1; }
	tail -3 $(BLOCK_DIR)/6_final_gds.log

# Draw the routed layout
$(BLOCK_DIR)/6_final.png: $(BLOCK_DIR)/6_final.gds flow/acr_bank/route_picture.py
	PICTURE_GDS=$< PICTURE_PNG=$@ klayout -b -r flow/acr_bank/route_picture.py

# Hand-off views
# Each view names its run and the commit of the checkout that wrote it.
VIEW_COMMIT := $(shell git describe --always --dirty 2>/dev/null)
RUN_NAME ?= $(VIEW_COMMIT)
VIEW_ENV = $(ROUTE_ENV) VIEW_COMMIT=$(VIEW_COMMIT) RUN_NAME=$(RUN_NAME)
VIEW_FILES := $(VIEWS_DIR)/acr_bank.gds $(VIEWS_DIR)/acr_bank.lef $(VIEWS_DIR)/acr_bank.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/acr_bank_$(corner).lib) \
	$(VIEWS_DIR)/acr_bank.func.sdc $(VIEWS_DIR)/acr_bank.shift.sdc
views: $(VIEW_FILES)

$(VIEWS_DIR)/acr_bank.gds: $(BLOCK_DIR)/6_final.gds flow/acr_bank/view_gds.py
	@mkdir -p $(@D)
	VIEW_GDS_IN=$< VIEW_GDS_OUT=$@ VIEW_COMMIT=$(VIEW_COMMIT) RUN_NAME=$(RUN_NAME) klayout -b -r flow/acr_bank/view_gds.py

$(VIEWS_DIR)/acr_bank.lef: $(BLOCK_DIR)/6_final.odb flow/acr_bank/abstract.tcl $(SETUP_FILES)
	$(VIEW_ENV) $(OPENROAD) -log $(BLOCK_DIR)/6_abstract.log flow/acr_bank/abstract.tcl

$(VIEWS_DIR)/acr_bank.v: $(VIEWS_DIR)/acr_bank.lef

# One session for each corner, with its Liberty and RC rules alone
$(VIEWS_DIR)/acr_bank_%.lib: $(BLOCK_DIR)/6_final.odb flow/acr_bank/views.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(VIEW_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(BLOCK_DIR)/6_views_$*.log flow/acr_bank/views.tcl

$(VIEWS_DIR)/acr_bank.func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@test -n "$(VIEW_COMMIT)" || { echo "views: no git checkout, so $@ cannot name its commit"; exit 1; }
	{ echo "# acr_bank functional constraints, run $(RUN_NAME), commit $(VIEW_COMMIT)"; cat $<; } > $@

$(VIEWS_DIR)/acr_bank.shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	@test -n "$(VIEW_COMMIT)" || { echo "views: no git checkout, so $@ cannot name its commit"; exit 1; }
	{ echo "# acr_bank scan shift constraints, run $(RUN_NAME), commit $(VIEW_COMMIT)"; cat $<; } > $@

# Compare each corner's model with the block on sign-off's parasitics, one session each
# It reads sign-off's SPEF, so it runs after make signoff, and every corner runs even when one fails.
.PHONY: port_timing
port_timing: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/acr_bank_$(corner).lib)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(ROUTE_ENV) PORT_CORNER=$$corner PORT_MODEL=$(VIEWS_DIR)/acr_bank_$$corner.lib PORT_SDC=$(FUNC_SDC) \
	    PORT_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef PORT_TABLE=$(VIEWS_DIR)/port_timing_$$corner.tsv \
	    $(OPENROAD) -threads 4 -log $(BLOCK_DIR)/6_port_timing_$$corner.log scripts/port_timing.tcl || status=1; \
	done; \
	exit $$status

# Write the integration notes' tables from the views, the port timing and sign-off's report
.PHONY: integration_tables
integration_tables:
	python3 scripts/integration_tables.py --block-dir $(BLOCK_DIR) --signoff-dir $(SIGNOFF_OUT) \
	  --run $(RUN_NAME) > $(VIEWS_DIR)/integration_tables.rst.part
	mv $(VIEWS_DIR)/integration_tables.rst.part $(VIEWS_DIR)/integration_tables.rst
