# acr_bank build

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BLOCK := acr_bank
KIT_DIR := build/kit
BLOCK_DIR ?= build/$(BLOCK)
MULTIPLIERS ?= 1

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.v))

KIT_SOURCES := $(wildcard flow/kit/*) \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*.lef) \
	$(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*.lib) \
	$(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Write a checksum of the inputs, touching the file only when it changes
define checksum
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha1sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "make: inputs of $(@F) changed"; fi
endef

.PHONY: all kit synth clean FORCE
all: synth

# Technology set-up
kit: $(KIT_DIR)/kit.done

$(KIT_DIR)/inputs.sha1: FORCE
	$(call checksum,$(KIT_SOURCES))

$(KIT_DIR)/kit.done: $(KIT_DIR)/inputs.sha1
	tclsh flow/kit/build_kit.tcl $(KIT_DIR)
	touch $@

# Synthesis
synth: $(BLOCK_DIR)/1_synth.v

$(BLOCK_DIR)/synth.sha1: $(KIT_DIR)/kit.done FORCE
	$(call checksum,$(RTL_FILES) flow/synth.tcl $(KIT_DIR)/dont_use.txt $(wildcard $(KIT_DIR)/sram/*.lib),MULTIPLIERS=$(MULTIPLIERS))

$(BLOCK_DIR)/1_synth.v: $(BLOCK_DIR)/synth.sha1
	SYNTH_TOP=$(BLOCK) SYNTH_OUT=$(BLOCK_DIR) KIT_DIR=$(KIT_DIR) MULTIPLIERS=$(MULTIPLIERS) \
	SYNTH_FILES="$(RTL_FILES)" yosys -q -l $(BLOCK_DIR)/synth.log -c flow/synth.tcl

clean:
	rm -rf $(KIT_DIR) $(BLOCK_DIR)

# Floorplan, placement and trial clock tree
include flow/acr_bank/stages.mk

# Routing, final database, GDS and hand-off views
include flow/acr_bank/route.mk

# Sign-off output and the parasitics that the own checks read from it
# They stand ahead of the checks' own empty defaults.
SIGNOFF_OUT ?= build/signoff/acr_bank
SIGNOFF_ARGS ?=
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef

# The project's own checks of targets that sign-off does not measure
include scripts/checks.mk

# The README's test command: function checks, the flow through placement,
# the early sign-off run on the placed database and the floorplan check
# The function checks read only the sources, so they run beside the flow on 4 cores of their
# own, and -k lets each branch finish so that the target fails if either failed.
.PHONY: ci ci_function ci_flow ci_early
ci:
	$(MAKE) -k -j 2 ci_function ci_flow

ci_function:
	@mkdir -p build/signoff
	@echo "ci: function checks started, log in build/signoff/ci_function.log"
	@status=0; \
	signoff run signoff/acr_bank.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function \
	  > build/signoff/ci_function.log 2>&1 || status=$$?; \
	cat build/signoff/ci_function.log; \
	exit $$status

# Run the early sign-off run beside the floorplan check once placement is done
ci_flow:
	$(MAKE) place
	$(MAKE) -k ci_early check_floorplan

ci_early: $(BLOCK_DIR)/3_place.odb
	@mkdir -p build/signoff
	@echo "ci: early sign-off run started, log in build/signoff/ci_early.log"
	@status=0; \
	signoff run signoff/acr_bank.toml --early $(BLOCK_DIR)/3_place.odb --out build/signoff/ci_early \
	  > build/signoff/ci_early.log 2>&1 || status=$$?; \
	cat build/signoff/ci_early.log; \
	exit $$status

# Four-state simulation: no control output is unknown after reset
.PHONY: xcheck
xcheck:
	tests/xcheck/run.sh

# Sign-off: rebuild to GDS, run every check of the command, then the project's own scripts
# The own scripts run even when the command fails, and the target fails if either did.
.PHONY: signoff own_checks
signoff: gds
	@status=0; \
	signoff run signoff/acr_bank.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own_checks SIGNOFF_SPEF=$(SIGNOFF_SPEF) \
	  CLOCK_DESIGN=$(BLOCK_DIR)/6_final.odb CLOCK_SPEF=$(SIGNOFF_SPEF) || status=1; \
	exit $$status

own_checks: xcheck scan_test check_cells check_clock check_rc check_margins mutant_proofs

# Proofs that surviving mutants change no output
.PHONY: mutant_proofs
mutant_proofs:
	tests/equiv/run.sh
