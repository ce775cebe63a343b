# Block checks of the targets that sign-off does not measure

CHECK_OPENROAD ?= openroad -no_init -no_splash -exit -threads 4
BLOCK_DIR ?= build/acr_bank
KIT_DIR ?= build/kit
CHECK_ENV = KIT_DIR=$(KIT_DIR) BLOCK_DIR=$(BLOCK_DIR)

# Databases and parasitics checked; a netlist (.v) also serves for the cell lists
CELLS_DESIGN ?= $(BLOCK_DIR)/6_final.odb
CLOCK_DESIGN ?= $(BLOCK_DIR)/4_cts_trial.odb
CLOCK_SPEF ?=
FINAL_DESIGN ?= $(BLOCK_DIR)/6_final.odb
SIGNOFF_SPEF ?=

.PHONY: checks check_cells check_clock check_rc check_margins

checks: check_cells check_clock check_rc check_margins

# Cell lists
check_cells:
	$(CHECK_ENV) CHECK_DESIGN=$(CELLS_DESIGN) $(CHECK_OPENROAD) scripts/check_cells.tcl

# core_clk insertion delay and skew
check_clock:
	$(CHECK_ENV) CHECK_DESIGN=$(CLOCK_DESIGN) CHECK_SPEF=$(CLOCK_SPEF) $(CHECK_OPENROAD) scripts/check_clock.tcl

# Layer RC table at both corners
check_rc:
	@status=0; \
	for corner in slow fast; do \
	  $(CHECK_ENV) CHECK_DESIGN=$(FINAL_DESIGN) CHECK_CORNER=$$corner $(CHECK_OPENROAD) scripts/check_rc.tcl || status=1; \
	done; \
	exit $$status

# Stage margins against extracted slack
# Without SIGNOFF_SPEF the first mode extracts the slow corner into 6_final.slow.spef, and the second reads it.
check_margins:
	$(CHECK_ENV) CHECK_DESIGN=$(FINAL_DESIGN) CHECK_SPEF=$(SIGNOFF_SPEF) CHECK_MODE=func $(CHECK_OPENROAD) scripts/signoff_slacks.tcl
	$(CHECK_ENV) CHECK_DESIGN=$(FINAL_DESIGN) CHECK_SPEF=$(or $(SIGNOFF_SPEF),$(BLOCK_DIR)/6_final.slow.spef) CHECK_MODE=shift $(CHECK_OPENROAD) scripts/signoff_slacks.tcl
	$(CHECK_ENV) tclsh scripts/check_margins.tcl
