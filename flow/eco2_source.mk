# ------------------------------------------------------------------------------
# eco2_source.mk   ECO 2: patched sources, design file and synthesis
# ------------------------------------------------------------------------------

# Included by the top Makefile, whose content_stamp, CELLS_DIR, SYNTH_LIBERTY,
# YOSYS and THREADS it uses. The frozen rtl/, model/ and tb/ stay as they
# are; ECO 2 applies its patches from eco/ to a copy in build/eco2/src.

ECO2_DIR     := build/eco2
ECO2_SOURCE  := $(ECO2_DIR)/src
ECO2_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO2_FILES   := $(sort $(shell find rtl model tb -type f ! -path '*/__pycache__/*'))
ECO2_SYNTH   := build/parana_rpd_eco2/synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The patch list is part of the digest, so a patch that appears or goes away
# redoes the copy even when no file changed.
$(ECO2_DIR)/stamps/source.sha256: FORCE
	@$(call content_stamp,$@,$(ECO2_FILES) $(ECO2_PATCHES),$(ECO2_PATCHES))

# Patches apply without fuzz, in this order, and any failed hunk stops make.
$(ECO2_SOURCE)/applied.txt: $(ECO2_DIR)/stamps/source.sha256
	@echo "eco2: copy of rtl, model and tb with $(or $(ECO2_PATCHES),no patch)"
	@rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE) && \
	cp -r rtl model tb $(ECO2_SOURCE)/ && \
	find $(ECO2_SOURCE) -name __pycache__ -prune -exec rm -rf {} + && \
	for patch_file in $(ECO2_PATCHES); do \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO2_SOURCE) -i $(CURDIR)/$$patch_file > $(ECO2_DIR)/patch.log 2>&1 || \
	        { cat $(ECO2_DIR)/patch.log; echo "eco2: $$patch_file does not apply"; exit 1; }; \
	    sha256sum $$patch_file >> $@.new; \
	done && \
	touch $@.new && mv -f $@.new $@

.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE)/applied.txt

# ------------------------------------------------------------------------------
# Design file
# ------------------------------------------------------------------------------

$(ECO2_DIR)/stamps/design.sha256: $(ECO2_SOURCE)/applied.txt FORCE
	@$(call content_stamp,$@,$(ECO2_SOURCE)/applied.txt design.json scripts/eco2_design.py)

$(ECO2_DIR)/design.json: $(ECO2_DIR)/stamps/design.sha256
	$(PYTHON) scripts/eco2_design.py --design design.json --source $(ECO2_SOURCE) --out $@

.PHONY: eco2-design
eco2-design: $(ECO2_DIR)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The patched file list is read when the recipe runs, after the patches, so
# the glob stays quoted for the shell.
$(ECO2_SYNTH)/inputs.sha256: $(ECO2_SOURCE)/applied.txt $(CELLS_DIR)/dont_use.txt FORCE
	@$(call content_stamp,$@,$(ECO2_SOURCE)/rtl/*.v flow/yosys/synth.tcl $(SYNTH_LIBERTY) $(CELLS_DIR)/dont_use.tcl $(CELLS_DIR)/classes.tsv,parana_rpd_eco2 $(YOSYS_VERSION))

$(ECO2_SYNTH)/1_synth.v: $(ECO2_SYNTH)/inputs.sha256
	LEVEL=parana_rpd RTL_DIR=$(ECO2_SOURCE)/rtl SYNTH_DIR=$(ECO2_SYNTH) THREADS=$(THREADS) \
	    $(YOSYS) -q -l $(ECO2_SYNTH)/synth.log -c flow/yosys/synth.tcl
	@cat $(ECO2_SYNTH)/cells.rpt

.PHONY: synth-parana_rpd_eco2
synth-parana_rpd_eco2: $(ECO2_SYNTH)/1_synth.v

# ------------------------------------------------------------------------------
# Registers added by ECO 2
# ------------------------------------------------------------------------------

# Flip-flops of the patched netlist that the base's lacks, and the reverse.
# ECO 2 is mapped onto the top's spare flip-flops, so it must add exactly
# eight (the four faces, the flag, the result's bit, the held bit and the
# destination bit) and remove none.
ECO2_REGISTERS := $(ECO2_SYNTH)/registers.rpt

$(ECO2_SYNTH)/registers.sha256: build/parana_rpd/synth/1_synth.v $(ECO2_SYNTH)/1_synth.v FORCE
	@$(call content_stamp,$@,build/parana_rpd/synth/1_synth.v $(ECO2_SYNTH)/1_synth.v scripts/compare_registers.py)

$(ECO2_REGISTERS): $(ECO2_SYNTH)/registers.sha256
	$(PYTHON) scripts/compare_registers.py --base build/parana_rpd/synth/1_synth.v \
	    --changed $(ECO2_SYNTH)/1_synth.v --added 8 --removed 0 > $@.new || \
	    { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@ && cat $@

.PHONY: eco2-registers
eco2-registers: $(ECO2_REGISTERS)

# ------------------------------------------------------------------------------
# The edge flag's cone on spare gates
# ------------------------------------------------------------------------------

ECO2_CONE := build/parana_rpd_eco2/cone

$(ECO2_CONE)/inputs.sha256: $(ECO2_SOURCE)/applied.txt FORCE
	@$(call content_stamp,$@,$(ECO2_SOURCE)/rtl/*.v flow/yosys/eco2_cone.tcl $(SYNTH_LIBERTY),$(YOSYS_VERSION))

$(ECO2_CONE)/edge_cone.rpt: $(ECO2_CONE)/inputs.sha256
	RTL_DIR=$(ECO2_SOURCE)/rtl OUT_DIR=$(ECO2_CONE) THREADS=$(THREADS) \
	    $(YOSYS) -q -l $(ECO2_CONE)/cone.log -c flow/yosys/eco2_cone.tcl
	@cat $@

.PHONY: eco2-cone
eco2-cone: $(ECO2_CONE)/edge_cone.rpt
