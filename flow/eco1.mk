# ------------------------------------------------------------------------------
# eco1.mk   ECO 1: antenna figures in the abstracts, diodes at the top
# ------------------------------------------------------------------------------

# Included by the top Makefile after openroad.mk, whose OPENROAD,
# OPENROAD_SHARE, OPENROAD_VERSION, PARTITION_VIEWS, STREAM_* and
# openroad_run it uses. Release 1.0's flow builds build/parana_rpd as it
# did; the ECO reads that folder's final database and works in its own,
# build/parana_rpd_eco1. Its own stage writes the name that the flow's fill
# stage reads, and the flow's fill, ECO buffer, GDS and mode-timing steps
# then run on the ECO's folder unchanged, through BUILD_DIR. The cell and
# its files keep the top's name, parana_rpd.

ECO1_DIR        := build/parana_rpd_eco1
ECO1_START      := build/parana_rpd/final/parana_rpd.odb
ANTENNA_LEF_rpd_part := build/rpd_part/antenna/rpd_part.lef
ECO1_ENV        := LEVEL=parana_rpd BUILD_DIR=$(ECO1_DIR)

# ------------------------------------------------------------------------------
# The partition's abstract with antenna figures
# ------------------------------------------------------------------------------

# From the routed partition and its abstract LEF, which stays as the flow
# wrote it. The figures' table goes beside the LEF.
ANTENNA_LEF_INPUTS := build/rpd_part/final/rpd_part.odb build/rpd_part/views/rpd_part.lef flow/openroad/antenna_lef.py flow/openroad/wire_shapes.py

build/rpd_part/stamps/antenna_lef.sha256: build/rpd_part/views/rpd_part.lef FORCE
	@$(call content_stamp,$@,$(ANTENNA_LEF_INPUTS),$(OPENROAD_VERSION))

$(ANTENNA_LEF_rpd_part): build/rpd_part/stamps/antenna_lef.sha256
	@echo "rpd_part: abstract with antenna figures"
	@mkdir -p $(@D) build/rpd_part/logs && \
	SOURCE=build/rpd_part/final/rpd_part.odb LEF=build/rpd_part/views/rpd_part.lef OUT=$@ \
	    REPORT=$(@D)/rpd_part.figures.txt $(OPENROAD) -python -no_init -no_splash flow/openroad/antenna_lef.py \
	    > build/rpd_part/logs/15_antenna_lef.log 2>&1 || { cat build/rpd_part/logs/15_antenna_lef.log; exit 1; }

.PHONY: antenna-lef-rpd_part
antenna-lef-rpd_part: $(ANTENNA_LEF_rpd_part)

# ------------------------------------------------------------------------------
# ECO stages
# ------------------------------------------------------------------------------

# $(call eco1_stage,STAGE,SCRIPT,INPUT,EXTRA_INPUTS,ENVIRONMENT)
define eco1_stage
$(ECO1_DIR)/stamps/$(1).sha256: $(3) $(4) $(PARTITION_VIEWS) FORCE
	@$$(call content_stamp,$$@,$(3) $(4) flow/openroad/$(2).tcl $(call OPENROAD_SHARE,parana_rpd) $(PARTITION_VIEWS),eco1 $$(OPENROAD_VERSION))

$(ECO1_DIR)/$(1).odb: $(ECO1_DIR)/stamps/$(1).sha256
	@echo "parana_rpd_eco1: $(1) ($(2))"
	@$$(call openroad_run,parana_rpd_eco1,$(2),$(1),$(ECO1_ENV) $(5))
endef

$(eval $(call eco1_stage,12_route_repair,eco1_diodes,$(ECO1_START),$(ANTENNA_LEF_rpd_part) flow/openroad/antenna_figures.tcl,SOURCE=$(ECO1_START) PARTITION_LEF=$(ANTENNA_LEF_rpd_part)))
$(eval $(call eco1_stage,13_fill,fill,$(ECO1_DIR)/12_route_repair.odb))
$(eval $(call eco1_stage,14_eco,eco,$(ECO1_DIR)/13_fill.odb))

$(ECO1_DIR)/final/parana_rpd.odb $(ECO1_DIR)/final/parana_rpd.def $(ECO1_DIR)/final/parana_rpd.v: $(ECO1_DIR)/14_eco.odb ;

# Both modes read alone on the final layout
$(ECO1_DIR)/stamps/14_eco_modes.sha256: $(ECO1_DIR)/14_eco.odb $(PARTITION_VIEWS) FORCE
	@$(call content_stamp,$@,$(ECO1_DIR)/14_eco.odb flow/openroad/mode_timing.tcl constraints/parana_rpd.shift.sdc $(call OPENROAD_SHARE,parana_rpd) $(PARTITION_VIEWS),eco1 $(OPENROAD_VERSION))

$(ECO1_DIR)/reports/14_eco.shift.rpt: $(ECO1_DIR)/stamps/14_eco_modes.sha256
	@echo "parana_rpd_eco1: 14_eco, func and shift modes"
	@$(call openroad_run,parana_rpd_eco1,mode_timing,14_eco_func,$(ECO1_ENV) STAGE=14_eco MODE=func)
	@$(call openroad_run,parana_rpd_eco1,mode_timing,14_eco_shift,$(ECO1_ENV) STAGE=14_eco MODE=shift)

# GDS, streamed as the top's is
$(ECO1_DIR)/stamps/gds.sha256: $(ECO1_DIR)/final/parana_rpd.def $(STREAM_BLOCKS_parana_rpd) FORCE
	@$(call content_stamp,$@,$(ECO1_DIR)/final/parana_rpd.def flow/klayout/stream.py $(STREAM_LEF_parana_rpd) $(STREAM_GDS_parana_rpd) $(STREAM_BLOCKS_parana_rpd),eco1)

$(ECO1_DIR)/final/parana_rpd.gds: $(ECO1_DIR)/stamps/gds.sha256
	@echo "parana_rpd_eco1: GDS"
	@mkdir -p $(ECO1_DIR)/logs && start=$$SECONDS; \
	if ! $(STREAM_PYTHON) flow/klayout/stream.py --def $(ECO1_DIR)/final/parana_rpd.def --top parana_rpd \
	        --lef $(STREAM_LEF_parana_rpd) --gds $(STREAM_GDS_parana_rpd) --blocks $(STREAM_BLOCKS_parana_rpd) \
	        --out $@ > $(ECO1_DIR)/logs/13_stream.log 2>&1; then \
	    tail -n 30 $(ECO1_DIR)/logs/13_stream.log; exit 1; \
	fi; \
	echo "wall time $$((SECONDS - start)) s" | tee -a $(ECO1_DIR)/logs/13_stream.log

# Cells and wires that the ECO changed, counted against its start
$(ECO1_DIR)/stamps/changes.sha256: $(ECO1_DIR)/final/parana_rpd.odb FORCE
	@$(call content_stamp,$@,$(ECO1_START) $(ECO1_DIR)/final/parana_rpd.odb flow/openroad/layout_changes.py flow/openroad/wire_shapes.py,$(OPENROAD_VERSION))

$(ECO1_DIR)/reports/eco1_changes.rpt: $(ECO1_DIR)/stamps/changes.sha256
	@echo "parana_rpd_eco1: changes against the start"
	@START=$(ECO1_START) FINAL=$(ECO1_DIR)/final/parana_rpd.odb REPORT=$@ \
	    $(OPENROAD) -python -no_init -no_splash flow/openroad/layout_changes.py > $(ECO1_DIR)/logs/15_changes.log 2>&1 \
	    || { cat $(ECO1_DIR)/logs/15_changes.log; exit 1; }
	@cat $(ECO1_DIR)/logs/15_changes.log

# Layout picture
$(ECO1_DIR)/14_eco.png: $(ECO1_DIR)/14_eco.odb flow/openroad/image.tcl
	$(ECO1_ENV) STAGE=14_eco QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui \
	    flow/openroad/image.tcl > $(ECO1_DIR)/logs/14_eco_image.log 2>&1

.PHONY: eco1
eco1: $(ECO1_DIR)/final/parana_rpd.gds $(ECO1_DIR)/reports/14_eco.shift.rpt $(ECO1_DIR)/reports/eco1_changes.rpt $(ECO1_DIR)/14_eco.png
