# acr_bank floorplan, placement, scan, clock tree

OPENROAD ?= openroad -exit
FUNC_SDC ?= constraints/acr_bank.func.sdc
SETUP_FILES := flow/acr_bank/setup.tcl flow/lib/kit.tcl flow/lib/physical.tcl $(KIT_DIR)/kit.done

.PHONY: floorplan place scan cts_trial cts cts_checks scan_test check_floorplan picture

floorplan: $(BLOCK_DIR)/2_floorplan.odb
place: $(BLOCK_DIR)/3_place.odb
scan: $(BLOCK_DIR)/3_scan.odb
cts_trial: $(BLOCK_DIR)/4_cts_trial.odb
cts: $(BLOCK_DIR)/4_cts.odb

$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/1_synth.v flow/acr_bank/floorplan.tcl flow/acr_bank/pdn.tcl $(SETUP_FILES)
	$(OPENROAD) -log $(BLOCK_DIR)/2_floorplan.log flow/acr_bank/floorplan.tcl

$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/2_floorplan.odb flow/acr_bank/place.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(OPENROAD) -log $(BLOCK_DIR)/3_place.log flow/acr_bank/place.tcl

# Stitch the scan chains by location on the placed design
$(BLOCK_DIR)/3_scan.odb: $(BLOCK_DIR)/3_place.odb flow/acr_bank/scan.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(OPENROAD) -log $(BLOCK_DIR)/3_scan.log flow/acr_bank/scan.tcl

# Judge the tree on the placement before routing starts
$(BLOCK_DIR)/4_cts_trial.odb: $(BLOCK_DIR)/3_place.odb flow/acr_bank/clock.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(OPENROAD) -log $(BLOCK_DIR)/4_cts_trial.log flow/acr_bank/clock.tcl

# Build the tree on the stitched design and repair setup and hold
$(BLOCK_DIR)/4_cts.odb: $(BLOCK_DIR)/3_scan.odb flow/acr_bank/clock.tcl flow/acr_bank/cts.tcl $(FUNC_SDC) $(SETUP_FILES) scripts/endpoint_slacks.tcl
	$(OPENROAD) -log $(BLOCK_DIR)/4_cts.log flow/acr_bank/cts.tcl

# Hold the tree to the insertion delay, skew and cell lists
cts_checks: $(BLOCK_DIR)/4_cts.odb
	$(MAKE) check_clock CLOCK_DESIGN=$(BLOCK_DIR)/4_cts.odb
	$(MAKE) check_cells CELLS_DESIGN=$(BLOCK_DIR)/4_cts.odb

# Shift through every chain of the latest netlist
scan_test:
	tests/scan/run.sh

# Hold the placed design and the flow settings to the floorplan targets
check_floorplan: $(BLOCK_DIR)/3_place.odb
	$(OPENROAD) -log $(BLOCK_DIR)/3_check_floorplan.log flow/acr_bank/check_floorplan.tcl

# Show the floorplan check failing on a faulty copy of the placed design for each target
# It takes about a minute and a half, so it stays out of make ci.
.PHONY: check_floorplan_cases
check_floorplan_cases: $(BLOCK_DIR)/3_place.odb
	BLOCK_DIR=$(BLOCK_DIR) KIT_DIR=$(KIT_DIR) tests/cases/floorplan/run.sh

# Draw the placed layout
picture: $(BLOCK_DIR)/3_place.png
$(BLOCK_DIR)/3_place.png: $(BLOCK_DIR)/3_place.odb flow/acr_bank/picture.py
	PICTURE_DEF=$(BLOCK_DIR)/3_place.def PICTURE_PNG=$@ KIT_DIR=$(KIT_DIR) klayout -b -r flow/acr_bank/picture.py
