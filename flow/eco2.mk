# ------------------------------------------------------------------------------
# eco2.mk   ECO 2 in metal: spares, routes, views and masks
# ------------------------------------------------------------------------------

# Included by the top Makefile after openroad.mk, whose OPENROAD,
# OPENROAD_SHARE, OPENROAD_VERSION, PARTITION_VIEWS, STREAM_* and
# openroad_run it uses. The base top is built as the frozen flow builds it;
# ECO 2 starts from its final database and works in build/parana_rpd_eco2,
# whose synth/1_synth.v is the patched RTL's netlist (flow/eco2_source.mk).
# The cell and its files keep the top's name, parana_rpd.

ECO2_BUILD     := build/parana_rpd_eco2
ECO2_START     := build/parana_rpd/final/parana_rpd.odb
ECO2_ENV       := LEVEL=parana_rpd BUILD_DIR=$(ECO2_BUILD)
ECO2_LIBERTY   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  build/rpd_part/$(PARTITION_VIEW_DIR)/rpd_part_slow.lib
ECO2_LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO2_FREE_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

# ------------------------------------------------------------------------------
# Added logic
# ------------------------------------------------------------------------------

# The new registers and the points that they reach, as one module written
# from the base's and the patched netlist, then mapped onto spare masters.
ECO2_PATCH_INPUTS := build/parana_rpd/synth/1_synth.v $(ECO2_BUILD)/synth/1_synth.v \
                     build/parana_rpd/final/parana_rpd.v $(ECO2_LIBERTY) scripts/eco2_patch.py

$(ECO2_BUILD)/stamps/eco2_patch.sha256: $(ECO2_PATCH_INPUTS) FORCE
	@$(call content_stamp,$@,$(ECO2_PATCH_INPUTS))

$(ECO2_BUILD)/eco2_patch.v $(ECO2_BUILD)/eco2_points.tsv &: $(ECO2_BUILD)/stamps/eco2_patch.sha256
	@echo "parana_rpd_eco2: added logic"
	@mkdir -p $(ECO2_BUILD)/logs && \
	$(PYTHON) scripts/eco2_patch.py --base build/parana_rpd/synth/1_synth.v \
	    --changed $(ECO2_BUILD)/synth/1_synth.v --final build/parana_rpd/final/parana_rpd.v \
	    --liberty $(ECO2_LIBERTY) --verilog $(ECO2_BUILD)/eco2_patch.v --points $(ECO2_BUILD)/eco2_points.tsv \
	    > $(ECO2_BUILD)/logs/eco2_patch.log 2>&1 || { cat $(ECO2_BUILD)/logs/eco2_patch.log; exit 1; }
	@cat $(ECO2_BUILD)/logs/eco2_patch.log

$(ECO2_BUILD)/stamps/eco2_map.sha256: $(ECO2_BUILD)/eco2_patch.v FORCE
	@$(call content_stamp,$@,$(ECO2_BUILD)/eco2_patch.v flow/yosys/eco2_map.tcl,$(YOSYS_VERSION))

$(ECO2_BUILD)/eco2_mapped.v: $(ECO2_BUILD)/stamps/eco2_map.sha256
	@echo "parana_rpd_eco2: added logic on spare masters"
	@mkdir -p $(ECO2_BUILD)/reports && \
	BUILD_DIR=$(ECO2_BUILD) $(YOSYS) -q -l $(ECO2_BUILD)/logs/eco2_map.log -c flow/yosys/eco2_map.tcl
	@cat $(ECO2_BUILD)/reports/eco2_map.rpt

# ------------------------------------------------------------------------------
# Stages on the layout
# ------------------------------------------------------------------------------

# $(call eco2_stage,STAGE,OUTPUT,INPUTS,ENVIRONMENT)
define eco2_stage
$(ECO2_BUILD)/stamps/$(1).sha256: $(3) $(PARTITION_VIEWS) FORCE
	@$$(call content_stamp,$$@,$(3) flow/openroad/$(1).tcl flow/openroad/eco2_wires.tcl $(call OPENROAD_SHARE,parana_rpd) $(PARTITION_VIEWS),eco2 $$(OPENROAD_VERSION))

$(2): $(ECO2_BUILD)/stamps/$(1).sha256
	@echo "parana_rpd_eco2: $(1)"
	@$$(call openroad_run,parana_rpd_eco2,$(1),$(1),$(ECO2_ENV) $(4))
endef

$(eval $(call eco2_stage,eco2_assign,$(ECO2_BUILD)/eco2_changes.txt,$(ECO2_START) $(ECO2_BUILD)/eco2_mapped.v $(ECO2_BUILD)/eco2_points.tsv,START=$(ECO2_START)))
$(eval $(call eco2_stage,eco2_edit,$(ECO2_BUILD)/eco2_edit.odb,$(ECO2_START) $(ECO2_BUILD)/eco2_changes.txt,START=$(ECO2_START) CHANGES=$(ECO2_BUILD)/eco2_changes.txt))

# Routes in rounds: a round that releases kept nets or joins spare diodes
# writes no wires, and the next one routes the change with them.
ECO2_ROUTE_ROUNDS := 1 2 3 4 5 6 7 8 9 10

$(ECO2_BUILD)/stamps/eco2_route.sha256: $(ECO2_BUILD)/eco2_edit.odb $(PARTITION_VIEWS) FORCE
	@$(call content_stamp,$@,$(ECO2_BUILD)/eco2_edit.odb flow/openroad/eco2_route.tcl flow/openroad/eco2_wires.tcl $(call OPENROAD_SHARE,parana_rpd) $(PARTITION_VIEWS),eco2 $(OPENROAD_VERSION))

$(ECO2_BUILD)/eco2_routes.tcl: $(ECO2_BUILD)/stamps/eco2_route.sha256
	@rm -f $@ $(ECO2_BUILD)/eco2_released.txt $(ECO2_BUILD)/eco2_diodes.txt; \
	for round in $(ECO2_ROUTE_ROUNDS); do \
	    echo "parana_rpd_eco2: eco2_route, round $$round"; \
	    $(call openroad_run,parana_rpd_eco2,eco2_route,eco2_route_$$round,$(ECO2_ENV) ROUTE_ROUND=$$round); \
	    if [ -f $@ ]; then exit 0; fi; \
	done; \
	echo "parana_rpd_eco2: no round routed the change"; exit 1
$(eval $(call eco2_stage,eco2_splice,$(ECO2_BUILD)/eco2.odb,$(ECO2_BUILD)/eco2_edit.odb $(ECO2_BUILD)/eco2_routes.tcl))

$(ECO2_BUILD)/eco2_edit.def $(ECO2_BUILD)/eco2_nets.tcl: $(ECO2_BUILD)/eco2_edit.odb ;
$(ECO2_BUILD)/final/parana_rpd.odb $(ECO2_BUILD)/final/parana_rpd.def $(ECO2_BUILD)/final/parana_rpd.v: $(ECO2_BUILD)/eco2.odb ;

# Both modes read alone on the final layout
$(ECO2_BUILD)/stamps/eco2_modes.sha256: $(ECO2_BUILD)/eco2.odb $(PARTITION_VIEWS) FORCE
	@$(call content_stamp,$@,$(ECO2_BUILD)/eco2.odb flow/openroad/mode_timing.tcl constraints/parana_rpd.shift.sdc $(call OPENROAD_SHARE,parana_rpd) $(PARTITION_VIEWS),eco2 $(OPENROAD_VERSION))

$(ECO2_BUILD)/reports/eco2.shift.rpt: $(ECO2_BUILD)/stamps/eco2_modes.sha256
	@echo "parana_rpd_eco2: func and shift modes"
	@$(call openroad_run,parana_rpd_eco2,mode_timing,eco2_func,$(ECO2_ENV) STAGE=eco2 MODE=func)
	@$(call openroad_run,parana_rpd_eco2,mode_timing,eco2_shift,$(ECO2_ENV) STAGE=eco2 MODE=shift)

# ------------------------------------------------------------------------------
# GDS and masks
# ------------------------------------------------------------------------------

# Streamed as the base's top is
$(ECO2_BUILD)/stamps/gds.sha256: $(ECO2_BUILD)/final/parana_rpd.def $(STREAM_BLOCKS_parana_rpd) FORCE
	@$(call content_stamp,$@,$(ECO2_BUILD)/final/parana_rpd.def flow/klayout/stream.py $(STREAM_LEF_parana_rpd) $(STREAM_GDS_parana_rpd) $(STREAM_BLOCKS_parana_rpd),eco2)

$(ECO2_BUILD)/final/parana_rpd.gds: $(ECO2_BUILD)/stamps/gds.sha256
	@echo "parana_rpd_eco2: GDS"
	@mkdir -p $(ECO2_BUILD)/logs && start=$$SECONDS; \
	if ! $(STREAM_PYTHON) flow/klayout/stream.py --def $(ECO2_BUILD)/final/parana_rpd.def --top parana_rpd \
	        --lef $(STREAM_LEF_parana_rpd) --gds $(STREAM_GDS_parana_rpd) --blocks $(STREAM_BLOCKS_parana_rpd) \
	        --out $@ > $(ECO2_BUILD)/logs/eco2_stream.log 2>&1; then \
	    tail -n 30 $(ECO2_BUILD)/logs/eco2_stream.log; exit 1; \
	fi; \
	echo "wall time $$((SECONDS - start)) s" | tee -a $(ECO2_BUILD)/logs/eco2_stream.log

# Layer-by-layer XOR against the base's GDS. It fails where a layer
# outside Metal1 to Metal4 and Via1 to Via4 differs.
ECO2_MASK_INPUTS := build/parana_rpd/final/parana_rpd.gds $(ECO2_BUILD)/final/parana_rpd.gds flow/klayout/mask_xor.py

$(ECO2_BUILD)/stamps/masks.sha256: $(ECO2_MASK_INPUTS) FORCE
	@$(call content_stamp,$@,$(ECO2_MASK_INPUTS),$(ECO2_FREE_LAYERS))

$(ECO2_BUILD)/reports/eco2_masks.rpt: $(ECO2_BUILD)/stamps/masks.sha256
	@echo "parana_rpd_eco2: masks against the base"
	@mkdir -p $(ECO2_BUILD)/reports && \
	$(STREAM_PYTHON) flow/klayout/mask_xor.py --base build/parana_rpd/final/parana_rpd.gds \
	    --changed $(ECO2_BUILD)/final/parana_rpd.gds --top parana_rpd --layer-names $(ECO2_LAYER_NAMES) \
	    --free $(ECO2_FREE_LAYERS) --blocks rpd_part --processes $(THREADS) --out $@.new \
	    > $(ECO2_BUILD)/logs/eco2_masks.log 2>&1 || { cat $(ECO2_BUILD)/logs/eco2_masks.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@ && cat $@

# make signoff builds ECO 2's top by this name.
.PHONY: eco2 route-parana_rpd_eco2
route-parana_rpd_eco2: $(ECO2_BUILD)/final/parana_rpd.gds $(ECO2_BUILD)/reports/eco2_masks.rpt $(ECO2_BUILD)/reports/eco2.shift.rpt
eco2: route-parana_rpd_eco2
