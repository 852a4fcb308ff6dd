# ------------------------------------------------------------------------------
# Makefile   Parana-RPD implementation flow
# ------------------------------------------------------------------------------

# Content stamps: each stage keeps inputs.sha256 in its output folder, the digest
# of its input files' contents and its settings, and reruns only when that
# digest changes, so file dates never trigger or skip a stage.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
PYTHON  ?= python3
YOSYS   ?= yosys
SIGNOFF ?= signoff

LEVELS  := rpd_part parana_rpd
RTL     := $(sort $(wildcard rtl/*.v))
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the
# digest of the files and the settings differs from the one it holds.
content_stamp = mkdir -p $(dir $(1)) && \
    { sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new && \
    if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

.DEFAULT_GOAL := synth

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Cell list
# ------------------------------------------------------------------------------

CELLS_DIR     := build/cells
CELLS_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: cells
cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/inputs.sha256: FORCE
	@$(call content_stamp,$@,scripts/cell_list.py $(CELLS_LIBERTY))

$(CELLS_DIR)/dont_use.txt: $(CELLS_DIR)/inputs.sha256
	$(PYTHON) scripts/cell_list.py --liberty $(CELLS_LIBERTY) derive --out $(CELLS_DIR) > $(CELLS_DIR)/derive.log

# Check of the check: it must fail on the off-list netlist and pass on the clean one
.PHONY: test-cell-list
test-cell-list:
	$(PYTHON) scripts/cell_list.py check --netlist tests/cell_list/clean.v
	mkdir -p build; status=0; $(PYTHON) scripts/cell_list.py check --netlist tests/cell_list/off_list.v > build/cell_list_test.log || status=$$?; \
	cat build/cell_list_test.log; \
	if [ $$status -ne 1 ] || ! grep -q 'sg13g2_nand4_1 .*OFF-LIST' build/cell_list_test.log; then \
	    echo "FAIL: the check did not reject tests/cell_list/off_list.v"; exit 1; \
	fi
	@echo "PASS: the check rejects the off-list netlist and accepts the clean one"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LANES overrides the partition's lane count for trial synthesis only.
LANES ?=

SYNTH_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
YOSYS_VERSION  = $(shell $(YOSYS) -V)

define synthesis
build/$(1)/synth/inputs.sha256: $(CELLS_DIR)/dont_use.txt FORCE
	@$$(call content_stamp,$$@,$(RTL) flow/yosys/synth.tcl $(SYNTH_LIBERTY) $(CELLS_DIR)/dont_use.tcl $(CELLS_DIR)/classes.tsv,$(1) lanes=$(if $(filter rpd_part,$(1)),$$(LANES)) $$(YOSYS_VERSION))

build/$(1)/synth/1_synth.v: build/$(1)/synth/inputs.sha256
	LEVEL=$(1) LANES=$$(LANES) THREADS=$$(THREADS) $$(YOSYS) -q -l build/$(1)/synth/synth.log -c flow/yosys/synth.tcl
	@cat build/$(1)/synth/cells.rpt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/1_synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

# The latest placed database that the flow has left, else the synthesized netlist
PLACED_STAGES ?= 9_shift_hold 8_cts 7_repair 6_detail_place 5_scan_stitch 4_global_place

define early
.PHONY: early-$(1)
early-$(1): build/$(1)/synth/1_synth.v
	database=build/$(1)/synth/1_synth.v; \
	for stage in $$(PLACED_STAGES); do \
	    if [ -f build/$(1)/$$$$stage.odb ]; then database=build/$(1)/$$$$stage.odb; break; fi; \
	done; \
	$$(SIGNOFF) run signoff/$(1).toml --early $$$$database --out build/$(1)/early -j $$(THREADS)
endef

$(foreach level,$(LEVELS),$(eval $(call early,$(level))))

.PHONY: early
early: $(addprefix early-,$(LEVELS))

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model/murphi

-include flow/openroad.mk
include flow/checks.mk
include flow/handoff.mk
include flow/power.mk
-include flow/eco2_source.mk
-include flow/eco2.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci_steps.sh
