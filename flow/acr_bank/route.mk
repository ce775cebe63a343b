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

# Global route, repair and antennas
$(BLOCK_DIR)/5_1_grt.odb: $(CTS_DB) flow/acr_bank/route.tcl scripts/endpoint_slacks.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) ROUTE_INPUT=$(CTS_DB) $(OPENROAD) -log $(BLOCK_DIR)/5_1_grt.log flow/acr_bank/route.tcl

# Detailed route
$(BLOCK_DIR)/5_route.odb: $(BLOCK_DIR)/5_1_grt.odb flow/acr_bank/detail_route.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) $(OPENROAD) -log $(BLOCK_DIR)/5_route.log flow/acr_bank/detail_route.tcl

# Extract the routes in a session of their own
$(BLOCK_DIR)/%_rc.slow.spef: $(BLOCK_DIR)/%.odb flow/acr_bank/extract.tcl $(SETUP_FILES)
	$(ROUTE_ENV) EXTRACT_DB=$(BLOCK_DIR)/$*.odb EXTRACT_PREFIX=$(BLOCK_DIR)/$*_rc \
	  $(OPENROAD) -log $(BLOCK_DIR)/$*_extract.log flow/acr_bank/extract.tcl

# Repair slew and hold on the extracted routes and route the changed nets, in two rounds
# The first round's new buffers are sized on estimated wires: on F6 it mended hold and 36
# slew pins but left 43 others, among them two of its own buffers at 1.63 ns (F6e).
$(BLOCK_DIR)/5_eco1.odb: $(BLOCK_DIR)/5_route.odb $(BLOCK_DIR)/5_route_rc.slow.spef flow/acr_bank/eco.tcl \
	  $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) ECO_INPUT=5_route ECO_OUTPUT=5_eco1 $(OPENROAD) -log $(BLOCK_DIR)/5_eco1.log flow/acr_bank/eco.tcl

$(BLOCK_DIR)/5_eco.odb: $(BLOCK_DIR)/5_eco1.odb $(BLOCK_DIR)/5_eco1_rc.slow.spef flow/acr_bank/eco.tcl \
	  $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) ECO_INPUT=5_eco1 ECO_OUTPUT=5_eco $(OPENROAD) -log $(BLOCK_DIR)/5_eco.log flow/acr_bank/eco.tcl

# Filler, supplies and the final database
$(BLOCK_DIR)/6_final.odb: $(BLOCK_DIR)/5_eco.odb flow/acr_bank/final.tcl $(SETUP_FILES)
	$(ROUTE_ENV) $(OPENROAD) -log $(BLOCK_DIR)/6_final.log flow/acr_bank/final.tcl

$(BLOCK_DIR)/6_final.def: $(BLOCK_DIR)/6_final.odb

# Stream the GDS from the final DEF
$(BLOCK_DIR)/6_final.gds: $(BLOCK_DIR)/6_final.def flow/acr_bank/gds.py $(KIT_DIR)/kit.done
	GDS_DEF=$(BLOCK_DIR)/6_final.def GDS_OUT=$@ KIT_DIR=$(KIT_DIR) klayout -b -r flow/acr_bank/gds.py \
	  > $(BLOCK_DIR)/6_final_gds.log 2>&1 || { tail -20 $(BLOCK_DIR)/6_final_gds.log; exit 1; }
	tail -3 $(BLOCK_DIR)/6_final_gds.log

# Draw the routed layout
$(BLOCK_DIR)/6_final.png: $(BLOCK_DIR)/6_final.gds flow/acr_bank/route_picture.py
	PICTURE_GDS=$< PICTURE_PNG=$@ klayout -b -r flow/acr_bank/route_picture.py

# Hand-off views
VIEW_FILES := $(VIEWS_DIR)/acr_bank.gds $(VIEWS_DIR)/acr_bank.lef $(VIEWS_DIR)/acr_bank.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/acr_bank_$(corner).lib) \
	$(VIEWS_DIR)/acr_bank.func.sdc $(VIEWS_DIR)/acr_bank.shift.sdc
views: $(VIEW_FILES)

$(VIEWS_DIR)/acr_bank.gds: $(BLOCK_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/acr_bank.lef: $(BLOCK_DIR)/6_final.odb flow/acr_bank/abstract.tcl $(SETUP_FILES)
	$(ROUTE_ENV) $(OPENROAD) -log $(BLOCK_DIR)/6_abstract.log flow/acr_bank/abstract.tcl

$(VIEWS_DIR)/acr_bank.v: $(VIEWS_DIR)/acr_bank.lef

# One session for each corner, with its Liberty and RC rules alone
$(VIEWS_DIR)/acr_bank_%.lib: $(BLOCK_DIR)/6_final.odb flow/acr_bank/views.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(ROUTE_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(BLOCK_DIR)/6_views_$*.log flow/acr_bank/views.tcl

$(VIEWS_DIR)/acr_bank.func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/acr_bank.shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@
