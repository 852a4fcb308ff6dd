# ------------------------------------------------------------------------------
# openroad.mk   OpenROAD stages from floorplan to GDS and views
# ------------------------------------------------------------------------------

# Included by the top Makefile, whose THREADS, LEVELS and content_stamp it
# uses. Each stage reads the previous checkpoint and writes build/LEVEL/N_NAME.odb,
# with its report under build/LEVEL/reports and its log under build/LEVEL/logs.

OPENROAD       ?= openroad
OPENROAD_HOME  := $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD_SHARE  = flow/openroad/load.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc \
                  $(CELLS_DIR)/dont_use.tcl $(OPENROAD_HOME)/setRC.tcl $(OPENROAD_HOME)/make_tracks.tcl
OPENROAD_VERSION = $(shell $(OPENROAD) -version 2>/dev/null)

# The top reads the routed partition's views at every stage, or with
# PARTITION_VIEW_DIR=abstract the placed partition's, to try the top early.
# Its LEF is the abstract with antenna figures, from antenna/ beside it.
PARTITION_VIEW_DIR ?= views
export PARTITION_VIEW_DIR
PARTITION_LEF   := build/rpd_part/$(PARTITION_VIEW_DIR)/antenna/rpd_part.lef
PARTITION_VIEWS := $(PARTITION_LEF) \
                   build/rpd_part/$(PARTITION_VIEW_DIR)/rpd_part_slow.lib \
                   build/rpd_part/$(PARTITION_VIEW_DIR)/rpd_part_typ.lib \
                   build/rpd_part/$(PARTITION_VIEW_DIR)/rpd_part_fast.lib
OPENROAD_VIEWS_rpd_part   :=
OPENROAD_VIEWS_parana_rpd := $(PARTITION_VIEWS)

# $(call openroad_run,LEVEL,SCRIPT,LOG,ENVIRONMENT) runs one OpenROAD session
# and appends its wall time to the log.
openroad_run = mkdir -p build/$(1)/logs && start=$$SECONDS && \
    if ! LEVEL=$(1) $(4) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
            flow/openroad/$(2).tcl > build/$(1)/logs/$(3).log 2>&1; then \
        tail -n 30 build/$(1)/logs/$(3).log; exit 1; \
    fi && \
    echo "wall time $$((SECONDS - start)) s" | tee -a build/$(1)/logs/$(3).log

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# $(call openroad_stage,LEVEL,STAGE,SCRIPT,INPUT)
define openroad_stage
build/$(1)/stamps/$(2).sha256: $(4) $(OPENROAD_VIEWS_$(1)) FORCE
	@$$(call content_stamp,$$@,$(4) flow/openroad/$(3).tcl $(call OPENROAD_SHARE,$(1)) $(OPENROAD_VIEWS_$(1)),$(1) $$(OPENROAD_VERSION))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sha256
	@echo "$(1): $(2)"
	@$$(call openroad_run,$(1),$(3),$(2))
endef

define openroad_level
$(call openroad_stage,$(1),1_floorplan,floorplan,build/$(1)/synth/1_synth.v)
$(call openroad_stage,$(1),2_scan_swap,scan_swap,build/$(1)/1_floorplan.odb)
$(call openroad_stage,$(1),3_pdn,pdn,build/$(1)/2_scan_swap.odb)
$(call openroad_stage,$(1),4_global_place,place,build/$(1)/3_pdn.odb)
$(call openroad_stage,$(1),5_scan_stitch,scan_stitch,build/$(1)/4_global_place.odb flow/openroad/spares.tcl flow/openroad/spare_reach.tcl)
$(call openroad_stage,$(1),6_detail_place,detail_place,build/$(1)/5_scan_stitch.odb)
$(call openroad_stage,$(1),7_repair,repair,build/$(1)/6_detail_place.odb)

# Shift mode, read alone on the repaired checkpoint
build/$(1)/stamps/7_repair_shift.sha256: build/$(1)/7_repair.odb $(OPENROAD_VIEWS_$(1)) FORCE
	@$$(call content_stamp,$$@,build/$(1)/7_repair.odb flow/openroad/mode_timing.tcl constraints/$(1).shift.sdc $(call OPENROAD_SHARE,$(1)) $(OPENROAD_VIEWS_$(1)),$(1) $$(OPENROAD_VERSION))

build/$(1)/reports/7_repair.shift.rpt: build/$(1)/stamps/7_repair_shift.sha256
	@echo "$(1): 7_repair, shift mode"
	@$$(call openroad_run,$(1),mode_timing,7_repair_shift,STAGE=7_repair MODE=shift)

# Global-route congestion of the repaired placement
build/$(1)/congestion.png: build/$(1)/7_repair.odb flow/openroad/congestion_image.tcl
	LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -gui \
	    flow/openroad/congestion_image.tcl > build/$(1)/logs/7_congestion_image.log 2>&1

build/$(1)/%.png: build/$(1)/%.odb flow/openroad/image.tcl
	LEVEL=$(1) STAGE=$$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui \
	    flow/openroad/image.tcl > build/$(1)/logs/$$*_image.log 2>&1

.PHONY: floorplan-$(1) global-place-$(1) place-$(1) congestion-$(1) check-floorplan-$(1)
floorplan-$(1): build/$(1)/3_pdn.odb
global-place-$(1): build/$(1)/4_global_place.odb
place-$(1): build/$(1)/7_repair.odb build/$(1)/reports/7_repair.shift.rpt build/$(1)/6_detail_place.png
congestion-$(1): build/$(1)/congestion.png

# The check reads DATABASE, the repaired placement by default.
check-floorplan-$(1): build/$(1)/7_repair.odb
	LEVEL=$(1) DATABASE=$$(or $$(DATABASE),build/$(1)/7_repair.odb) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call openroad_level,$(level))))

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The partition's tree, with setup and hold repair in functional mode, then
# hold repair in shift mode, and both modes read alone on the result. The
# top's tree must balance against the partition's internal latency, so it
# waits for views written from the partition's tree.
define clock_stages
$(call openroad_stage,$(1),8_cts,cts,build/$(1)/7_repair.odb flow/openroad/fanout_tree.tcl flow/openroad/skew_loss.tcl)
$(call openroad_stage,$(1),9_shift_hold,shift_hold,build/$(1)/8_cts.odb)

build/$(1)/stamps/9_shift_hold_modes.sha256: build/$(1)/9_shift_hold.odb $(OPENROAD_VIEWS_$(1)) FORCE
	@$$(call content_stamp,$$@,build/$(1)/9_shift_hold.odb flow/openroad/mode_timing.tcl constraints/$(1).shift.sdc $(call OPENROAD_SHARE,$(1)) $(OPENROAD_VIEWS_$(1)),$(1) $$(OPENROAD_VERSION))

build/$(1)/reports/9_shift_hold.shift.rpt: build/$(1)/stamps/9_shift_hold_modes.sha256
	@echo "$(1): 9_shift_hold, func and shift modes"
	@$$(call openroad_run,$(1),mode_timing,9_shift_hold_func,STAGE=9_shift_hold MODE=func)
	@$$(call openroad_run,$(1),mode_timing,9_shift_hold_shift,STAGE=9_shift_hold MODE=shift)

.PHONY: cts-$(1)
cts-$(1): build/$(1)/reports/9_shift_hold.shift.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call clock_stages,$(level))))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global route with timing repair and antenna diodes, detailed route, timing
# repair on the extracted routes with a second detailed route, then filler
# cells with the final database, DEF and netlist. An ECO stage then buffers
# the nets that the extracted layout still has over a slew or load limit,
# gives a diode to each hardened-block pin that a repair left without one,
# sizes cells up toward the level's setup goal where its sign-off
# configuration sets one (the top's), and writes the final views again where
# it changed them. The GDS is
# streamed from the DEF with the kit's cell layouts. Both modes are read
# alone on the global routes and on the final layout.
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_LEF_rpd_part   = $(OPENROAD_HOME)/lef/sg13g2_tech.lef $(OPENROAD_HOME)/lef/sg13g2_stdcell.lef \
                        $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
STREAM_GDS_rpd_part   = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                        $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
STREAM_LEF_parana_rpd = $(OPENROAD_HOME)/lef/sg13g2_tech.lef $(OPENROAD_HOME)/lef/sg13g2_stdcell.lef \
                        $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                        $(PARTITION_LEF)
STREAM_GDS_parana_rpd = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                        $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# The top places the partition's own GDS, which holds its SRAMs.
STREAM_BLOCKS_rpd_part   :=
STREAM_BLOCKS_parana_rpd := build/rpd_part/final/rpd_part.gds

# $(call mode_reports,LEVEL,STAGE) reads one checkpoint in each mode alone.
define mode_reports
build/$(1)/stamps/$(2)_modes.sha256: build/$(1)/$(2).odb $(OPENROAD_VIEWS_$(1)) FORCE
	@$$(call content_stamp,$$@,build/$(1)/$(2).odb flow/openroad/mode_timing.tcl constraints/$(1).shift.sdc $(call OPENROAD_SHARE,$(1)) $(OPENROAD_VIEWS_$(1)),$(1) $$(OPENROAD_VERSION))

build/$(1)/reports/$(2).shift.rpt: build/$(1)/stamps/$(2)_modes.sha256
	@echo "$(1): $(2), func and shift modes"
	@$$(call openroad_run,$(1),mode_timing,$(2)_func,STAGE=$(2) MODE=func)
	@$$(call openroad_run,$(1),mode_timing,$(2)_shift,STAGE=$(2) MODE=shift)
endef

define route_stages
$(call openroad_stage,$(1),10_global_route,global_route,build/$(1)/9_shift_hold.odb flow/openroad/block_diodes.tcl)
$(call openroad_stage,$(1),11_detail_route,detail_route,build/$(1)/10_global_route.odb)
$(call openroad_stage,$(1),12_route_repair,route_repair,build/$(1)/11_detail_route.odb flow/openroad/fanout_tree.tcl flow/openroad/skew_loss.tcl flow/openroad/block_diodes.tcl)
$(call openroad_stage,$(1),13_fill,fill,build/$(1)/12_route_repair.odb)
$(call openroad_stage,$(1),14_eco,eco,build/$(1)/13_fill.odb flow/openroad/block_diodes.tcl)
$(call mode_reports,$(1),10_global_route)
$(call mode_reports,$(1),14_eco)

build/$(1)/final/$(1).odb build/$(1)/final/$(1).def build/$(1)/final/$(1).v: build/$(1)/14_eco.odb ;

build/$(1)/stamps/gds.sha256: build/$(1)/final/$(1).def $(STREAM_BLOCKS_$(1)) FORCE
	@$$(call content_stamp,$$@,build/$(1)/final/$(1).def flow/klayout/stream.py $(STREAM_LEF_$(1)) $(STREAM_GDS_$(1)) $(STREAM_BLOCKS_$(1)),$(1))

build/$(1)/final/$(1).gds: build/$(1)/stamps/gds.sha256
	@echo "$(1): GDS"
	@start=$$$$SECONDS; \
	if ! $(STREAM_PYTHON) flow/klayout/stream.py --def build/$(1)/final/$(1).def --top $(1) \
	        --lef $(STREAM_LEF_$(1)) --gds $(STREAM_GDS_$(1)) $(if $(STREAM_BLOCKS_$(1)),--blocks $(STREAM_BLOCKS_$(1))) \
	        --out $$@ > build/$(1)/logs/13_stream.log 2>&1; then \
	    tail -n 30 build/$(1)/logs/13_stream.log; exit 1; \
	fi; \
	echo "wall time $$$$((SECONDS - start)) s" | tee -a build/$(1)/logs/13_stream.log

.PHONY: global-route-$(1) route-$(1)
global-route-$(1): build/$(1)/reports/10_global_route.shift.rpt
route-$(1): build/$(1)/final/$(1).gds build/$(1)/reports/14_eco.shift.rpt build/$(1)/14_eco.png
endef

$(foreach level,$(LEVELS),$(eval $(call route_stages,$(level))))

# Flat timing after the top's route repair
# Both levels' netlists and extractions are linked flat in sta, each mode at
# the slow and fast corner side by side, and a miss stops the top before its
# fill. The flat clock tree in mode func is reported beside it for the
# record; the project's check judges it on the final views.
TOP_FLAT_INPUTS := build/parana_rpd/12_route_repair.odb build/rpd_part/final/rpd_part.v \
                   build/rpd_part/views/rpd_part_slow.lib build/rpd_part/views/rpd_part_fast.lib \
                   scripts/flat_session.tcl scripts/flat_timing.tcl scripts/clock_tree.tcl scripts/tree_figures.tcl \
                   constraints/parana_rpd.func.sdc constraints/parana_rpd.shift.sdc \
                   constraints/rpd_part.func.sdc constraints/rpd_part.shift.sdc

build/parana_rpd/stamps/12_flat.sha256: $(TOP_FLAT_INPUTS) FORCE
	@$(call content_stamp,$@,$(TOP_FLAT_INPUTS),flat)

build/parana_rpd/reports/12_flat.rpt: build/parana_rpd/stamps/12_flat.sha256
	@echo "parana_rpd: 12_flat, both levels flat after route repair"
	@mkdir -p build/parana_rpd/flat && rm -f $@ $@.new && \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    for check in timing clock_tree; do \
	        if [ $$check = clock_tree ] && [ $$mode != func ]; then continue; fi; \
	        name=build/parana_rpd/flat/$${check}_$${mode}_$$corner; rm -f $$name.status; \
	        ( env TOP_NETLIST=build/parana_rpd/12_route_repair.v PART_NETLIST=build/rpd_part/final/rpd_part.v \
	            TOP_SPEF=build/parana_rpd/parasitics/12_route_repair.$$corner.spef \
	            PART_SPEF=build/rpd_part/views/rpd_part_$$corner.spef MODE=$$mode CORNER=$$corner OUT_DIR=$$name \
	            $(STA) -no_init -no_splash -exit scripts/$$( [ $$check = timing ] && echo flat_timing || echo clock_tree ).tcl \
	            > $$name.log 2>&1; echo $$? > $$name.status ) & \
	    done; \
	done; done; wait; \
	for log in build/parana_rpd/flat/*.log; do tail -n 1 $$log >> $@.new; done; cat $@.new; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    if [ "$$(cat build/parana_rpd/flat/timing_$${mode}_$$corner.status 2>/dev/null)" != 0 ]; then \
	        echo "parana_rpd: flat timing fails after route repair ($$mode, $$corner)"; exit 1; fi; \
	done; done; \
	mv $@.new $@

build/parana_rpd/stamps/13_fill.sha256: build/parana_rpd/reports/12_flat.rpt

# ------------------------------------------------------------------------------
# Hand-off views of the routed partition
# ------------------------------------------------------------------------------

# One corner a session from the final database, with extracted parasitics.
# The slow corner's session also writes the LEF.
define routed_view
build/rpd_part/stamps/views_$(1).sha256: build/rpd_part/final/rpd_part.odb FORCE
	@$$(call content_stamp,$$@,build/rpd_part/final/rpd_part.odb flow/openroad/abstract.tcl $(call OPENROAD_SHARE,rpd_part),$(1) $$(OPENROAD_VERSION))

build/rpd_part/views/rpd_part_$(1).lib: build/rpd_part/stamps/views_$(1).sha256
	@echo "rpd_part: views, $(1) corner"
	@$$(call openroad_run,rpd_part,abstract,14_views_$(1),CORNERS=$(1) SOURCE=build/rpd_part/final/rpd_part.odb VIEWS=build/rpd_part/views)
endef

$(foreach corner,slow typ fast,$(eval $(call routed_view,$(corner))))

build/rpd_part/views/rpd_part.lef: build/rpd_part/views/rpd_part_slow.lib ;

.PHONY: views-rpd_part
views-rpd_part: build/rpd_part/views/antenna/rpd_part.lef build/rpd_part/views/rpd_part_typ.lib build/rpd_part/views/rpd_part_fast.lib

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# One corner a session. The slow corner's session also writes the LEF.
define partition_view
build/rpd_part/stamps/abstract_$(1).sha256: build/rpd_part/7_repair.odb FORCE
	@$$(call content_stamp,$$@,build/rpd_part/7_repair.odb flow/openroad/abstract.tcl $(call OPENROAD_SHARE,rpd_part),$(1) $$(OPENROAD_VERSION))

build/rpd_part/abstract/rpd_part_$(1).lib: build/rpd_part/stamps/abstract_$(1).sha256
	@echo "rpd_part: abstract, $(1) corner"
	@$$(call openroad_run,rpd_part,abstract,7_abstract_$(1),CORNERS=$(1))
endef

$(foreach corner,slow typ fast,$(eval $(call partition_view,$(corner))))

build/rpd_part/abstract/rpd_part.lef: build/rpd_part/abstract/rpd_part_slow.lib ;

.PHONY: abstract-rpd_part
abstract-rpd_part: $(PARTITION_VIEWS)

# ------------------------------------------------------------------------------
# Partition abstracts with antenna figures
# ------------------------------------------------------------------------------

# write_abstract_lef writes no antenna figures, so flow/openroad/antenna_lef.py
# adds them to a copy of each abstract, with a table of the figures beside
# it. The placed partition has no wires yet, so its copy carries gate and
# diffusion areas alone, and its clk pin the gate area of every sink
# before the tree.
# $(call antenna_abstract,VIEW_DIR,DATABASE,LOG)
define antenna_abstract
build/rpd_part/stamps/antenna_$(1).sha256: build/rpd_part/$(1)/rpd_part.lef FORCE
	@$$(call content_stamp,$$@,$(2) build/rpd_part/$(1)/rpd_part.lef flow/openroad/antenna_lef.py flow/openroad/wire_shapes.py,$$(OPENROAD_VERSION))

build/rpd_part/$(1)/antenna/rpd_part.lef: build/rpd_part/stamps/antenna_$(1).sha256
	@echo "rpd_part: $(1) LEF with antenna figures"
	@mkdir -p $$(@D) build/rpd_part/logs && \
	SOURCE=$(2) LEF=build/rpd_part/$(1)/rpd_part.lef OUT=$$@ REPORT=$$(@D)/rpd_part.figures.txt \
	    $(OPENROAD) -python -no_init -no_splash flow/openroad/antenna_lef.py > build/rpd_part/logs/$(3).log 2>&1 \
	    || { cat build/rpd_part/logs/$(3).log; exit 1; }
endef

$(eval $(call antenna_abstract,views,build/rpd_part/final/rpd_part.odb,15_antenna_lef))
$(eval $(call antenna_abstract,abstract,build/rpd_part/7_repair.odb,7_antenna_lef))
