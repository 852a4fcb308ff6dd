# ------------------------------------------------------------------------------
# handoff.mk   Hand-off views of both levels
# ------------------------------------------------------------------------------

# Included by the top Makefile after openroad.mk and checks.mk, whose
# OPENROAD, OPENROAD_SHARE, OPENROAD_VERSION, MACRO_VIEWS and content_stamp
# it uses. The views are written from each level's folder as the flow and
# sign-off left it, so make signoff comes first: make handoff builds no
# layout. In HANDOFF_SRC and HANDOFF_REPORT a % stands for the level. The
# delivered top is ECO 2's, from its own folder and sign-off run.

HANDOFF_DIR        ?= build/handoff
HANDOFF_SRC        ?= build/%
HANDOFF_REPORT     ?= build/signoff/%/report.json
HANDOFF_TOP_SRC    ?= build/parana_rpd_eco2
HANDOFF_TOP_REPORT ?= build/signoff/parana_rpd_eco2/report.json
HANDOFF_RUN        ?=
HANDOFF_WORK        = $(HANDOFF_DIR)/work
HANDOFF_CORNERS    := slow typ fast
HANDOFF_MODES      := func shift
STA_VERSION         = $(shell $(STA) -version 2>/dev/null)

handoff_source = $(if $(filter parana_rpd,$(1)),$(HANDOFF_TOP_SRC),$(subst %,$(1),$(HANDOFF_SRC)))
handoff_report = $(if $(filter parana_rpd,$(1)),$(HANDOFF_TOP_REPORT),$(subst %,$(1),$(HANDOFF_REPORT)))

# $(call handoff_session,LEVEL,SCRIPT,LOG,ENVIRONMENT) runs one OpenROAD
# session with its scratch files and log under the work folder. The top's
# session reads the partition's Liberty from beside its own work folder.
handoff_session = mkdir -p $(HANDOFF_WORK)/logs && \
    if ! LEVEL=$(1) BUILD_DIR=$(HANDOFF_WORK)/$(1) PARTITION_VIEW_DIR=views $(4) \
            $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(2) > $(HANDOFF_WORK)/logs/$(3).log 2>&1; then \
        tail -n 30 $(HANDOFF_WORK)/logs/$(3).log; exit 1; \
    fi

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# $(call handoff_copy,FILE,SOURCE,PREREQUISITES)
define handoff_copy
$(HANDOFF_WORK)/stamps/$(notdir $(1)).sha256: $(3) FORCE
	@$$(call content_stamp,$$@,$(2))

$(1): $(HANDOFF_WORK)/stamps/$(notdir $(1)).sha256
	cp $(2) $$@
endef

HANDOFF_PART_VIEWS = $(call handoff_source,rpd_part)/views

$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level).gds,$(call handoff_source,$(level))/final/$(level).gds)))
# The partition's LEF is its abstract with antenna figures, as the top reads it.
$(eval $(call handoff_copy,$(HANDOFF_DIR)/rpd_part.lef,$(HANDOFF_PART_VIEWS)/antenna/rpd_part.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/rpd_part_$(corner).lib,$(HANDOFF_PART_VIEWS)/rpd_part_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/rpd_part_$(corner).spef,$(HANDOFF_PART_VIEWS)/rpd_part_$(corner).spef)))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/cell_list.py,scripts/cell_list.py))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/approved_cells.txt,$(CELLS_DIR)/approved.txt,$(CELLS_DIR)/dont_use.txt))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/cell_list_report.txt,$(CELLS_DIR)/report.txt,$(CELLS_DIR)/dont_use.txt))

# The top's sessions find the partition's Liberty here. The sessions'
# stamps hold its content, so they take it as an order-only prerequisite.
$(HANDOFF_WORK)/rpd_part/views/rpd_part_%.lib: $(HANDOFF_DIR)/rpd_part_%.lib
	mkdir -p $(@D) && cp $< $@

# ------------------------------------------------------------------------------
# Top views and netlists
# ------------------------------------------------------------------------------

# One corner a session, as the partition's views. The slow corner's session
# also writes the LEF, to which flow/openroad/antenna_lef.py then adds the
# antenna figures, with the partition's own for the partitions' pins. The
# timing model goes to the work folder with its check arcs derated and its
# clock-to-output arcs timed at every load as sign-off times them, beside
# an early model that differs only in holding the early clock-to-output
# figures, and the clock-tree paths of both are replaced below. The partition's views stay without
# derates, because the top's flow and sign-off derate them.
HANDOFF_TOP_DB = $(call handoff_source,parana_rpd)/final/parana_rpd.odb
HANDOFF_TOP_LEF_INPUTS = flow/openroad/antenna_lef.py flow/openroad/wire_shapes.py $(HANDOFF_DIR)/rpd_part.lef
HANDOFF_MODELS = $(HANDOFF_WORK)/timing_models

define handoff_top_view
$(HANDOFF_WORK)/stamps/parana_rpd_views_$(1).sha256: $(HANDOFF_DIR)/rpd_part_$(1).lib $(CELLS_DIR)/dont_use.txt $(if $(filter slow,$(1)),$(HANDOFF_DIR)/rpd_part.lef) FORCE
	@$$(call content_stamp,$$@,$(HANDOFF_TOP_DB) flow/openroad/top_views.tcl flow/openroad/output_tables.tcl $(call OPENROAD_SHARE,parana_rpd) $(HANDOFF_DIR)/rpd_part_$(1).lib $(if $(filter slow,$(1)),$(HANDOFF_TOP_LEF_INPUTS)),$(1) $$(OPENROAD_VERSION))

$(HANDOFF_MODELS)/parana_rpd_$(1).lib $(HANDOFF_MODELS)/parana_rpd_$(1)_early.lib $(HANDOFF_DIR)/parana_rpd_$(1).spef \
        $(if $(filter slow,$(1)),$(HANDOFF_DIR)/parana_rpd.lef) &: \
        $(HANDOFF_WORK)/stamps/parana_rpd_views_$(1).sha256 | $(HANDOFF_WORK)/rpd_part/views/rpd_part_$(1).lib
	@echo "hand-off: parana_rpd views, $(1) corner"
	@$$(call handoff_session,parana_rpd,flow/openroad/top_views.tcl,parana_rpd_views_$(1),CORNERS=$(1) SOURCE=$(HANDOFF_TOP_DB) VIEWS=$(HANDOFF_DIR) LIBERTY=$(HANDOFF_MODELS)/parana_rpd_$(1).lib)
	@grep '^top_views' $(HANDOFF_WORK)/logs/parana_rpd_views_$(1).log
	@if [ $(1) = slow ]; then \
	    SOURCE=$(HANDOFF_TOP_DB) LEF=$(HANDOFF_DIR)/parana_rpd.lef OUT=$(HANDOFF_DIR)/parana_rpd.lef \
	        REPORT=$(HANDOFF_WORK)/parana_rpd.antenna.txt BLOCK_LEFS=$(HANDOFF_DIR)/rpd_part.lef \
	        $(OPENROAD) -python -no_init -no_splash flow/openroad/antenna_lef.py > $(HANDOFF_WORK)/logs/parana_rpd_antenna_lef.log 2>&1 \
	        || { cat $(HANDOFF_WORK)/logs/parana_rpd_antenna_lef.log; exit 1; }; \
	fi
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# Clock-tree paths
# write_timing_model picks the top's extreme clock sink by its full latency
# but writes only the delay to a partition's pin (run record Clock views),
# so flow/openroad/clock_views.tcl writes the figures into the top's
# Liberty from a flat session over the delivered netlists and parasitics of
# both levels. The partition's views keep write_timing_model's figures,
# which equal the same figures read over the partition alone; the views'
# check below holds both levels to them.
# The cell and SRAM views that scripts/flat_session.tcl reads at each corner
TREE_CELLS_slow := slow_1p08V_125C
TREE_CELLS_typ  := typ_1p20V_25C
TREE_CELLS_fast := fast_1p32V_m40C
TREE_SRAMS_slow := slow_1p08V_125C
TREE_SRAMS_typ  := typ_1p20V_25C
TREE_SRAMS_fast := fast_1p32V_m55C
HANDOFF_CELL_LIBERTY = $(OPENROAD_HOME)/lib/sg13g2_stdcell_$(TREE_CELLS_$(1)).lib \
    $(foreach size,512x32 256x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_$(size)_c2_bm_bist_$(TREE_SRAMS_$(1)).lib)
HANDOFF_FIGURE_SCRIPTS = scripts/flat_session.tcl scripts/tree_figures.tcl constraints/parana_rpd.func.sdc constraints/rpd_part.func.sdc

define handoff_clock_view
HANDOFF_CLOCK_VIEW_INPUTS_$(1) = $(HANDOFF_MODELS)/parana_rpd_$(1).lib $(HANDOFF_MODELS)/parana_rpd_$(1)_early.lib \
    $(HANDOFF_DIR)/parana_rpd.v $(HANDOFF_DIR)/rpd_part.v \
    $(HANDOFF_DIR)/parana_rpd_$(1).spef $(HANDOFF_DIR)/rpd_part_$(1).spef

$(HANDOFF_WORK)/stamps/parana_rpd_clock_views_$(1).sha256: $$(HANDOFF_CLOCK_VIEW_INPUTS_$(1)) FORCE
	@$$(call content_stamp,$$@,$$(HANDOFF_CLOCK_VIEW_INPUTS_$(1)) flow/openroad/clock_views.tcl $(HANDOFF_FIGURE_SCRIPTS) $(call HANDOFF_CELL_LIBERTY,$(1)),$(1) $$(STA_VERSION))

$(HANDOFF_DIR)/parana_rpd_$(1).lib $(HANDOFF_DIR)/parana_rpd_$(1)_early.lib &: $(HANDOFF_WORK)/stamps/parana_rpd_clock_views_$(1).sha256
	@echo "hand-off: parana_rpd clock-tree paths, $(1) corner"
	@mkdir -p $(HANDOFF_WORK)/logs; \
	if ! env LEVEL=parana_rpd CORNER=$(1) LIBERTY=$(HANDOFF_MODELS)/parana_rpd_$(1).lib OUT=$(HANDOFF_DIR)/parana_rpd_$(1).lib \
	        EARLY_LIBERTY=$(HANDOFF_MODELS)/parana_rpd_$(1)_early.lib EARLY_OUT=$(HANDOFF_DIR)/parana_rpd_$(1)_early.lib \
	        FIGURES=$(HANDOFF_WORK)/clock_views/parana_rpd_$(1).tsv \
	        TOP_NETLIST=$(HANDOFF_DIR)/parana_rpd.v PART_NETLIST=$(HANDOFF_DIR)/rpd_part.v \
	        TOP_SPEF=$(HANDOFF_DIR)/parana_rpd_$(1).spef PART_SPEF=$(HANDOFF_DIR)/rpd_part_$(1).spef \
	        $(STA) -no_init -no_splash -exit flow/openroad/clock_views.tcl > $(HANDOFF_WORK)/logs/parana_rpd_clock_views_$(1).log 2>&1; then \
	    tail -n 30 $(HANDOFF_WORK)/logs/parana_rpd_clock_views_$(1).log; exit 1; \
	fi; \
	grep '^clock_views' $(HANDOFF_WORK)/logs/parana_rpd_clock_views_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_clock_view,$(corner))))

# Netlists with and without supply pins, from the final database
HANDOFF_PART_LIB_parana_rpd = $(HANDOFF_DIR)/rpd_part_slow.lib
HANDOFF_PART_LIB_rpd_part   =

define handoff_netlists
$(HANDOFF_WORK)/stamps/$(1)_netlists.sha256: $(HANDOFF_PART_LIB_$(1)) $(CELLS_DIR)/dont_use.txt FORCE
	@$$(call content_stamp,$$@,$(call handoff_source,$(1))/final/$(1).odb flow/openroad/netlists.tcl $(call OPENROAD_SHARE,$(1)) $(HANDOFF_PART_LIB_$(1)),$$(OPENROAD_VERSION))

$(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1).pg.v &: $(HANDOFF_WORK)/stamps/$(1)_netlists.sha256 | $(if $(HANDOFF_PART_LIB_$(1)),$(HANDOFF_WORK)/rpd_part/views/rpd_part_slow.lib)
	@echo "hand-off: $(1) netlists"
	@$$(call handoff_session,$(1),flow/openroad/netlists.tcl,$(1)_netlists,CORNERS=slow SOURCE=$(call handoff_source,$(1))/final/$(1).odb VIEWS=$(HANDOFF_DIR))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_netlists,$(level))))

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# One SDC for each mode and corner, because the register arrival that each
# port budget counts from differs by corner.
define handoff_sdc
$(HANDOFF_WORK)/stamps/$(1)_sdc_$(2)_$(3).sha256: $(HANDOFF_DIR)/$(1)_$(3).spef $(if $(HANDOFF_PART_LIB_$(1)),$(HANDOFF_DIR)/rpd_part_$(3).lib) $(CELLS_DIR)/dont_use.txt FORCE
	@$$(call content_stamp,$$@,$(call handoff_source,$(1))/final/$(1).odb $(HANDOFF_DIR)/$(1)_$(3).spef constraints/$(1).$(2).sdc flow/openroad/handoff_sdc.tcl $(call OPENROAD_SHARE,$(1)) $(if $(HANDOFF_PART_LIB_$(1)),$(HANDOFF_DIR)/rpd_part_$(3).lib),$(2) $(3) $$(OPENROAD_VERSION))

$(HANDOFF_DIR)/$(1).$(2).$(3).sdc: $(HANDOFF_WORK)/stamps/$(1)_sdc_$(2)_$(3).sha256 | $(if $(HANDOFF_PART_LIB_$(1)),$(HANDOFF_WORK)/rpd_part/views/rpd_part_$(3).lib)
	@echo "hand-off: $(1) SDC, $(2) mode, $(3) corner"
	@$$(call handoff_session,$(1),flow/openroad/handoff_sdc.tcl,$(1)_sdc_$(2)_$(3),CORNERS=$(3) MODE=$(2) SOURCE=$(call handoff_source,$(1))/final/$(1).odb SPEF=$(HANDOFF_DIR)/$(1)_$(3).spef OUT=$$@)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ------------------------------------------------------------------------------
# Off-list count
# ------------------------------------------------------------------------------

# The project's off-list check on the delivered netlists, without and then
# with supply pins, and on both GDS files. Either count above zero fails.
HANDOFF_GDS = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).gds)
HANDOFF_NETLISTS = $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).pg.v)
handoff_off_list = $(MAKE) --no-print-directory cell-list-final \
    FINAL_NETLIST_rpd_part=$(HANDOFF_DIR)/rpd_part$(1).v FINAL_NETLIST_parana_rpd=$(HANDOFF_DIR)/parana_rpd$(1).v \
    FINAL_GDS_rpd_part=$(HANDOFF_DIR)/rpd_part.gds FINAL_GDS_parana_rpd=$(HANDOFF_DIR)/parana_rpd.gds

$(HANDOFF_WORK)/stamps/off_list.sha256: $(HANDOFF_NETLISTS) $(HANDOFF_GDS) $(CELLS_DIR)/dont_use.txt FORCE
	@$(call content_stamp,$@,$(HANDOFF_NETLISTS) $(HANDOFF_GDS) scripts/cell_list.py $(CELLS_LIBERTY) $(MACRO_VIEWS))

$(HANDOFF_DIR)/off_list_count.txt: $(HANDOFF_WORK)/stamps/off_list.sha256
	@echo "hand-off: off-list count"
	@status=0; rm -f $@; \
	$(call handoff_off_list,) > $@.new 2>&1 || status=1; \
	$(call handoff_off_list,.pg) >> $@.new 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $@.new; \
	if [ $$status -ne 0 ]; then rm -f $(HANDOFF_DIR)/manifest.txt; echo "hand-off: off-list check failed, see $@.new"; exit 1; fi; \
	mv $@.new $@

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# The top's netlist, SPEF and SDC are read by OpenSTA in each mode and
# corner, whose worst setup and hold must come within 2% of the period of
# the sign-off report's. Its LEF and its late and early Liberty, as
# maximum and minimum library, are then read by OpenROAD in a wrapper
# design at each corner, without derates on the model, whose
# boundary paths of each clock, the worst overall and the worst at each
# output, must come within 2% of that clock's period of the netlist's and
# never more than 0.03 ns more optimistic. Every session runs before the
# target fails.
HANDOFF_TOP_VIEWS = $(HANDOFF_DIR)/parana_rpd.lef $(HANDOFF_DIR)/parana_rpd.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/parana_rpd_$(corner).lib $(HANDOFF_DIR)/parana_rpd_$(corner)_early.lib \
        $(HANDOFF_DIR)/parana_rpd_$(corner).spef $(HANDOFF_DIR)/rpd_part_$(corner).lib \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/parana_rpd.$(mode).$(corner).sdc))

$(HANDOFF_WORK)/stamps/readback.sha256: $(HANDOFF_TOP_VIEWS) FORCE
	@$(call content_stamp,$@,$(HANDOFF_TOP_VIEWS) $(call handoff_report,parana_rpd) scripts/handoff_wrapper.tcl scripts/handoff_timing.tcl scripts/boundary_slack.tcl,$(OPENROAD_VERSION) $(STA_VERSION))

$(HANDOFF_DIR)/readback.log: $(HANDOFF_WORK)/stamps/readback.sha256
	@echo "hand-off: read-back of the top's views"
	@mkdir -p $(HANDOFF_WORK)/logs; status=0; rm -f $@ $@.new $(HANDOFF_WORK)/boundary_*.txt; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_WORK)/logs/readback_timing_$${mode}_$$corner.log; \
	    boundary=$$([ $$mode = func ] && echo BOUNDARY=$(HANDOFF_WORK)/boundary_$$corner.txt); \
	    env VIEWS=$(HANDOFF_DIR) REPORT=$(call handoff_report,parana_rpd) MODE=$$mode CORNER=$$corner $$boundary \
	        $(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl > $$log 2>&1 || status=1; \
	    grep -h '^handoff_' $$log >> $@.new || { echo "handoff_timing $$mode $$corner: FAIL, no result in $$log" >> $@.new; status=1; }; \
	done; done; \
	for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_WORK)/logs/readback_wrapper_$$corner.log; \
	    VIEWS=$(HANDOFF_DIR) WORK=$(HANDOFF_WORK) CORNER=$$corner BOUNDARY=$(HANDOFF_WORK)/boundary_$$corner.txt \
	        $(OPENROAD) -no_init -no_splash -exit scripts/handoff_wrapper.tcl > $$log 2>&1 || status=1; \
	    grep -h '^handoff_' $$log >> $@.new || { echo "handoff_wrapper $$corner: FAIL, no result in $$log" >> $@.new; status=1; }; \
	done; \
	cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $(HANDOFF_DIR)/manifest.txt; echo "hand-off: read-back failed"; exit 1; fi; \
	mv $@.new $@

# ------------------------------------------------------------------------------
# Clock-tree paths against the flat tree
# ------------------------------------------------------------------------------

# The flat clock-tree check writes the same figures from the sign-off runs'
# exports, flat for the top and over the partition alone, and
# scripts/check_clock_views.py compares every Liberty view of both levels
# with them, and requires the top's early models to carry the late ones'
# figures. A failure removes the manifest, as the read-back's does.
HANDOFF_TREE_FIGURES = $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/tree_figures/$(level)_$(corner).tsv))

# $(call handoff_tree_figures,LEVEL,CORNER)
define handoff_tree_figures
HANDOFF_TREE_INPUTS_$(1)_$(2) = $(FINAL_NETLIST_rpd_part) $(PARASITICS_rpd_part)/$(TREE_CELLS_$(2)).spef \
    $(if $(filter parana_rpd,$(1)),$(FINAL_NETLIST_parana_rpd) $(PARASITICS_parana_rpd)/$(TREE_CELLS_$(2)).spef) \
    scripts/clock_tree.tcl $(HANDOFF_FIGURE_SCRIPTS) $(call HANDOFF_CELL_LIBERTY,$(2))

$(HANDOFF_WORK)/stamps/tree_figures_$(1)_$(2).sha256: FORCE
	@$$(call content_stamp,$$@,$$(HANDOFF_TREE_INPUTS_$(1)_$(2)),$(1) $(2) $$(STA_VERSION))

$(HANDOFF_WORK)/tree_figures/$(1)_$(2).tsv: $(HANDOFF_WORK)/stamps/tree_figures_$(1)_$(2).sha256
	@echo "hand-off: flat clock-tree figures, $(1) $(2)"
	@mkdir -p $(HANDOFF_WORK)/logs; \
	if ! env $(FLAT_SESSION) LEVEL=$(1) CORNER=$(2) MODE=func FIGURES_ONLY=1 FIGURES=$$@ \
	        OUT_DIR=$(HANDOFF_WORK)/tree_figures/$(1)_$(2) \
	        $(STA) -no_init -no_splash -exit scripts/clock_tree.tcl > $(HANDOFF_WORK)/logs/tree_figures_$(1)_$(2).log 2>&1; then \
	    tail -n 30 $(HANDOFF_WORK)/logs/tree_figures_$(1)_$(2).log; rm -f $(HANDOFF_DIR)/manifest.txt; exit 1; \
	fi
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_tree_figures,$(level),$(corner)))))

HANDOFF_EARLY_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/parana_rpd_$(corner)_early.lib)
HANDOFF_CLOCK_LIBS = $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).lib)) \
    $(HANDOFF_EARLY_LIBS)

$(HANDOFF_WORK)/stamps/clock_views_check.sha256: $(HANDOFF_CLOCK_LIBS) $(HANDOFF_TREE_FIGURES) FORCE
	@$(call content_stamp,$@,$(HANDOFF_CLOCK_LIBS) $(HANDOFF_TREE_FIGURES) scripts/check_clock_views.py scripts/compare_views.py)

$(HANDOFF_DIR)/clock_views.log: $(HANDOFF_WORK)/stamps/clock_views_check.sha256
	@echo "hand-off: clock-tree paths of the views against the flat tree"
	@rm -f $@; status=0; \
	$(PYTHON) scripts/check_clock_views.py check --views $(HANDOFF_DIR) --figures $(HANDOFF_TREE_FIGURES) > $@.new 2>&1 || status=1; \
	cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $(HANDOFF_DIR)/manifest.txt; echo "hand-off: clock-tree paths check failed"; exit 1; fi; \
	mv $@.new $@

# Excerpts for the check's own test, which runs without a build:
# RELEASE_VIEWS names a released hand-off folder built from the same run as
# this build, whose views this hand-off has rewritten.
# make clock-views-cases RELEASE_VIEWS=dir RELEASE_NAME='release 1.2 (run release-1.2)'
RELEASE_VIEWS ?=
RELEASE_NAME  ?=

.PHONY: clock-views-cases
clock-views-cases: $(HANDOFF_CLOCK_LIBS) $(HANDOFF_TREE_FIGURES)
	@if [ -z "$(RELEASE_VIEWS)" ] || [ -z "$(RELEASE_NAME)" ]; then echo "clock-views-cases: give RELEASE_VIEWS=dir RELEASE_NAME=text"; exit 1; fi
	mkdir -p $(CLOCK_VIEW_CASES)
	$(PYTHON) scripts/check_clock_views.py excerpt --views $(RELEASE_VIEWS) --out $(CLOCK_VIEW_CASES)/release_views.tsv \
	    --source "the hand-off Liberty views of $(RELEASE_NAME)"
	$(PYTHON) scripts/check_clock_views.py excerpt --views $(HANDOFF_DIR) --out $(CLOCK_VIEW_CASES)/rewritten_views.tsv \
	    --source "the same views with flow/openroad/clock_views.tcl's figures, written by make handoff from $(RELEASE_NAME)"
	$(PYTHON) scripts/check_clock_views.py excerpt --figures $(HANDOFF_TREE_FIGURES) --out $(CLOCK_VIEW_CASES)/flat_tree.tsv \
	    --source "the tables of scripts/clock_tree.tcl (FIGURES_ONLY=1) over the sign-off exports of $(RELEASE_NAME)"

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

HANDOFF_FILES = $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/readback.log $(HANDOFF_DIR)/off_list_count.txt \
    $(HANDOFF_DIR)/clock_views.log $(HANDOFF_EARLY_LIBS) \
    $(HANDOFF_DIR)/cell_list.py $(HANDOFF_DIR)/approved_cells.txt $(HANDOFF_DIR)/cell_list_report.txt \
    $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level).lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).lib $(HANDOFF_DIR)/$(level)_$(corner).spef \
            $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc)))
HANDOFF_COMMIT = $(shell git rev-parse HEAD) $(if $(shell git status --porcelain),dirty)

$(HANDOFF_WORK)/stamps/manifest.sha256: $(HANDOFF_FILES) FORCE
	@$(call content_stamp,$@,$(HANDOFF_FILES) scripts/handoff_manifest.py $(foreach level,$(LEVELS),$(call handoff_report,$(level)) $(call handoff_source,$(level))/final/$(level).odb),$(HANDOFF_COMMIT) $(HANDOFF_RUN) $(HANDOFF_SRC))

# A failed read-back or off-list count removes the manifest, so that a
# folder without one is known to be incomplete.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_WORK)/stamps/manifest.sha256
	@rm -f $@
	$(PYTHON) scripts/handoff_manifest.py --views $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --out $@ \
	    $(foreach level,$(LEVELS),--level $(level) $(call handoff_source,$(level)) $(call handoff_report,$(level))) \
	    --origin cell_list.py=scripts/cell_list.py --origin approved_cells.txt=$(CELLS_DIR)/approved.txt \
	    --origin cell_list_report.txt=$(CELLS_DIR)/report.txt --origin off_list_count.txt=scripts/cell_list.py \
	    --origin 'readback.log=scripts/handoff_wrapper.tcl, scripts/handoff_timing.tcl and scripts/boundary_slack.tcl' \
	    --origin 'clock_views.log=scripts/check_clock_views.py and scripts/clock_tree.tcl'
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt
