# ------------------------------------------------------------------------------
# power.mk   Clock-tree inventory, power breakdown, view comparison
# ------------------------------------------------------------------------------

# Included by the top Makefile after checks.mk, whose OPENROAD, PYTHON and
# must_fail it uses. Each input can be set on the command line to read
# another build, as in checks.mk.

POWER_DIR ?= build/power

CLOCK_DATABASE_rpd_part    ?= build/rpd_part/final/rpd_part.odb
CLOCK_DATABASE_parana_rpd  ?= build/parana_rpd/final/parana_rpd.odb
PARTITION_LIBERTY_TYP      ?= build/rpd_part/views/rpd_part_typ.lib
POWER_REPORT_rpd_part      ?= build/signoff/rpd_part/report.json
POWER_REPORT_parana_rpd    ?= build/signoff/parana_rpd/report.json
POWER_INSTANCES_rpd_part   ?= $(dir $(POWER_REPORT_rpd_part))power/instances.tsv
POWER_INSTANCES_parana_rpd ?= $(dir $(POWER_REPORT_parana_rpd))power/instances.tsv

# make compare-views OLD=dir NEW=dir
OLD ?=
NEW ?=

.PHONY: clock-inventory power-breakdown compare-views

# ------------------------------------------------------------------------------
# Clock-tree inventory and power breakdown
# ------------------------------------------------------------------------------

# The top's own share of the block's power, partitions left out, within the
# specification's limit (design specification, section 3.5)
OWN_POWER_LIMIT_parana_rpd := 9.9

# Both levels run before a target fails.
clock-inventory:
	status=0; \
	DATABASE=$(CLOCK_DATABASE_rpd_part) LEVEL=rpd_part OUT_DIR=$(POWER_DIR)/rpd_part \
	    $(OPENROAD) -no_init -no_splash -exit scripts/clock_inventory.tcl || status=1; \
	DATABASE=$(CLOCK_DATABASE_parana_rpd) LEVEL=parana_rpd OUT_DIR=$(POWER_DIR)/parana_rpd \
	    PARTITION_LIBERTY=$(PARTITION_LIBERTY_TYP) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/clock_inventory.tcl || status=1; \
	exit $$status

power-breakdown: clock-inventory
	status=0; \
	for level in $(LEVELS); do \
	    case $$level in \
	        rpd_part) report=$(POWER_REPORT_rpd_part); instances=$(POWER_INSTANCES_rpd_part); limit=;; \
	        *)        report=$(POWER_REPORT_parana_rpd); instances=$(POWER_INSTANCES_parana_rpd); \
	                  limit="--own-limit $(OWN_POWER_LIMIT_parana_rpd)";; \
	    esac; \
	    $(PYTHON) scripts/power_breakdown.py --report $$report --instances $$instances $$limit \
	        --inventory $(POWER_DIR)/$$level/clock_inventory.tsv > $(POWER_DIR)/$$level/power_breakdown.rst || status=1; \
	    cat $(POWER_DIR)/$$level/power_breakdown.rst; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

compare-views:
	@if [ -z "$(OLD)" ] || [ -z "$(NEW)" ]; then echo "compare-views: give OLD=dir NEW=dir"; exit 1; fi
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/compare_views.py $(OLD) $(NEW) > $(POWER_DIR)/compare_views.txt; \
	status=$$?; cat $(POWER_DIR)/compare_views.txt; exit $$status

# ------------------------------------------------------------------------------
# Checks of the scripts
# ------------------------------------------------------------------------------

# Each plants one fault under build/power/faults. The inventory must fail on
# a tree cell that no name rule knows, on a spare buffer in a tree and on a
# spare ring_clk flip-flop on clk. The breakdown must fail on a tree cell
# missing from the power table, on a spare flip-flop that no tree reaches,
# and on the top's own share 1 uW over a limit set to its measured figure.
# The comparison must fail on a Liberty line that it cannot parse, and
# report a moved pin and a changed gate area.
POWER_FAULTS := $(POWER_DIR)/faults
VIEWS_OLD    ?= build/handoff

.PHONY: test-power test-clock-inventory test-power-breakdown test-compare-views
test-power: test-clock-inventory test-power-breakdown test-compare-views

test-clock-inventory:
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/plant_faults.py tree-name $(CLOCK_DATABASE_rpd_part) $(POWER_FAULTS)/tree_name.odb
	@$(call must_fail,$(POWER_FAULTS)/tree_name.log,stray_clock_buffer (sg13g2_[a-z0-9_]*) matches no name rule,DATABASE=$(POWER_FAULTS)/tree_name.odb LEVEL=rpd_part OUT_DIR=$(POWER_FAULTS)/tree_name $(OPENROAD) -no_init -no_splash -exit scripts/clock_inventory.tcl)
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/plant_faults.py spare-leaf $(CLOCK_DATABASE_rpd_part) $(POWER_FAULTS)/spare_leaf.odb
	@$(call must_fail,$(POWER_FAULTS)/spare_leaf.log,spare cell spare_99_buf_0 (sg13g2_[a-z0-9_]*) is a cell of the clk tree,DATABASE=$(POWER_FAULTS)/spare_leaf.odb LEVEL=rpd_part OUT_DIR=$(POWER_FAULTS)/spare_leaf $(OPENROAD) -no_init -no_splash -exit scripts/clock_inventory.tcl)
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/plant_faults.py spare-sink $(CLOCK_DATABASE_rpd_part) $(POWER_FAULTS)/spare_sink.odb
	@$(call must_fail,$(POWER_FAULTS)/spare_sink.log,spare flip-flop spare_99_ring_dff_0 is a sink of clk,DATABASE=$(POWER_FAULTS)/spare_sink.odb LEVEL=rpd_part OUT_DIR=$(POWER_FAULTS)/spare_sink $(OPENROAD) -no_init -no_splash -exit scripts/clock_inventory.tcl)

test-power-breakdown: clock-inventory
	$(PYTHON) scripts/plant_faults.py power-row $(POWER_INSTANCES_rpd_part) $(POWER_FAULTS)/power_row/instances.tsv
	@$(call must_fail,$(POWER_FAULTS)/power_row.log,is not in,$(PYTHON) scripts/power_breakdown.py --report $(POWER_REPORT_rpd_part) --instances $(POWER_FAULTS)/power_row/instances.tsv --inventory $(POWER_DIR)/rpd_part/clock_inventory.tsv)
	$(PYTHON) scripts/plant_faults.py spare-row $(POWER_INSTANCES_rpd_part) $(POWER_FAULTS)/spare_row/instances.tsv
	@$(call must_fail,$(POWER_FAULTS)/spare_row.log,1 not on a tree (spare_99_dff_0),$(PYTHON) scripts/power_breakdown.py --report $(POWER_REPORT_rpd_part) --instances $(POWER_FAULTS)/spare_row/instances.tsv --inventory $(POWER_DIR)/rpd_part/clock_inventory.tsv)
	$(PYTHON) scripts/plant_faults.py power-own $(POWER_INSTANCES_parana_rpd) $(POWER_FAULTS)/power_own/instances.tsv
	@$(call must_fail,$(POWER_FAULTS)/power_own.log,MISS own share,$(PYTHON) scripts/power_breakdown.py --report $(POWER_REPORT_parana_rpd) --instances $(POWER_FAULTS)/power_own/instances.tsv --inventory $(POWER_DIR)/parana_rpd/clock_inventory.tsv --own-limit $$($(PYTHON) scripts/power_breakdown.py --report $(POWER_REPORT_parana_rpd) --instances $(POWER_INSTANCES_parana_rpd) --inventory $(POWER_DIR)/parana_rpd/clock_inventory.tsv --own-limit 1000 | sed -n 's/.*: own share \([0-9.]*\) mW.*/\1/p'))

test-compare-views:
	$(PYTHON) scripts/plant_faults.py view-pin $(VIEWS_OLD) $(POWER_FAULTS)/view_pin
	$(PYTHON) scripts/compare_views.py --level rpd_part $(VIEWS_OLD) $(POWER_FAULTS)/view_pin > $(POWER_FAULTS)/view_pin.log
	@cat $(POWER_FAULTS)/view_pin.log; \
	if ! grep -q 'rpd_part.lef: pin clk Metal4 RECT' $(POWER_FAULTS)/view_pin.log \
	        || ! grep -q 'rpd_part.lef: pin clk ANTENNAGATEAREA' $(POWER_FAULTS)/view_pin.log; then \
	    echo "FAIL: the comparison did not report the moved pin and its gate area"; exit 1; \
	fi; echo "PASS: the comparison reports the moved pin and its gate area"
	$(PYTHON) scripts/plant_faults.py view-line $(VIEWS_OLD) $(POWER_FAULTS)/view_line
	@$(call must_fail,$(POWER_FAULTS)/view_line.log,unparsed line,$(PYTHON) scripts/compare_views.py $(VIEWS_OLD) $(POWER_FAULTS)/view_line)
