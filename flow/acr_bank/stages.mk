# acr_bank floorplan, placement and trial clock tree

OPENROAD ?= openroad -exit
FUNC_SDC ?= constraints/acr_bank.func.sdc
SETUP_FILES := flow/acr_bank/setup.tcl flow/lib/kit.tcl flow/lib/physical.tcl $(KIT_DIR)/kit.done

.PHONY: floorplan place cts_trial check_floorplan picture

floorplan: $(BLOCK_DIR)/2_floorplan.odb
place: $(BLOCK_DIR)/3_place.odb
cts_trial: $(BLOCK_DIR)/4_cts_trial.odb

$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/1_synth.v flow/acr_bank/floorplan.tcl flow/acr_bank/pdn.tcl $(SETUP_FILES)
	$(OPENROAD) -log $(BLOCK_DIR)/2_floorplan.log flow/acr_bank/floorplan.tcl

$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/2_floorplan.odb flow/acr_bank/place.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(OPENROAD) -log $(BLOCK_DIR)/3_place.log flow/acr_bank/place.tcl

$(BLOCK_DIR)/4_cts_trial.odb: $(BLOCK_DIR)/3_place.odb flow/acr_bank/clock.tcl $(FUNC_SDC) $(SETUP_FILES)
	$(OPENROAD) -log $(BLOCK_DIR)/4_cts_trial.log flow/acr_bank/clock.tcl

# Hold the placed design and the flow settings to the floorplan targets
check_floorplan: $(BLOCK_DIR)/3_place.odb
	$(OPENROAD) -log $(BLOCK_DIR)/3_check_floorplan.log flow/acr_bank/check_floorplan.tcl

# Draw the placed layout
picture: $(BLOCK_DIR)/3_place.png
$(BLOCK_DIR)/3_place.png: $(BLOCK_DIR)/3_place.odb flow/acr_bank/picture.py
	PICTURE_DEF=$(BLOCK_DIR)/3_place.def PICTURE_PNG=$@ KIT_DIR=$(KIT_DIR) klayout -b -r flow/acr_bank/picture.py
