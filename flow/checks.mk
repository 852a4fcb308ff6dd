# ------------------------------------------------------------------------------
# checks.mk   Project checks beyond the sign-off command
# ------------------------------------------------------------------------------

# Included by the top Makefile, whose LEVELS, KIT, PYTHON, SIGNOFF and THREADS
# it uses. The final views default to the sign-off runs' exports of each
# level (netlist and parasitics) and to the flow's GDS and chain files. Each
# can be set on the command line to check another run.

STA        ?= sta
OPENROAD   ?= openroad
PYTHON_EXE ?= python3
CHECKS_DIR := build/checks

FINAL_NETLIST_rpd_part    ?= build/signoff/rpd_part/layout/final.v
FINAL_NETLIST_parana_rpd  ?= build/signoff/parana_rpd/layout/final.v
PARASITICS_rpd_part       ?= build/signoff/rpd_part/parasitics
PARASITICS_parana_rpd     ?= build/signoff/parana_rpd/parasitics
FINAL_GDS_rpd_part        ?= build/rpd_part/final/rpd_part.gds
FINAL_GDS_parana_rpd      ?= build/parana_rpd/final/parana_rpd.gds
CHAINS_rpd_part           ?= build/rpd_part/5_scan_stitch.chains
CHAINS_parana_rpd         ?= build/parana_rpd/5_scan_stitch.chains
START_DATABASE_rpd_part   ?= build/rpd_part/4_global_place.odb
START_DATABASE_parana_rpd ?= build/parana_rpd/4_global_place.odb
PLACED_DATABASE_parana_rpd ?= build/parana_rpd/7_repair.odb
REPORT_rpd_part           ?= build/signoff/rpd_part/report.json
REPORT_parana_rpd         ?= build/signoff/parana_rpd/report.json

# The layouts place the kit's SRAMs, whose views the cell-list check reads.
MACRO_VIEWS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
               $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# The top's starting utilization is a known miss; REPORT_ONLY=1 reports it
# without failing.
REPORT_ONLY ?=

FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
TREE_CORNERS := slow typ fast
FLAT_SESSION  = TOP_NETLIST=$(FINAL_NETLIST_parana_rpd) PART_NETLIST=$(FINAL_NETLIST_rpd_part) \
                TOP_PARASITICS=$(PARASITICS_parana_rpd) PART_PARASITICS=$(PARASITICS_rpd_part)

# power-breakdown, with the top's own share of the power, is in power.mk.
CHECKS := xcheck-rtl xcheck-netlist scan-shift flat-timing clock-tree utilization tm2-spacing antenna-gds cell-list-final \
          ir-share hold-buffers skew-loss sram-lag power-breakdown

.PHONY: checks $(CHECKS)
checks: $(CHECKS)

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

# Both levels run before a target fails, here and below.
xcheck-rtl:
	status=0; \
	scripts/xcheck --level rpd_part || status=1; \
	scripts/xcheck --level parana_rpd || status=1; \
	exit $$status

xcheck-netlist:
	status=0; \
	scripts/xcheck --level rpd_part $(FINAL_NETLIST_rpd_part) || status=1; \
	scripts/xcheck --level parana_rpd $(FINAL_NETLIST_parana_rpd) $(FINAL_NETLIST_rpd_part) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-shift:
	status=0; \
	scripts/scan_shift --threads $(THREADS) --out $(CHECKS_DIR)/scan_shift/rpd_part \
	    --chains rpd_part=$(CHAINS_rpd_part) $(FINAL_NETLIST_rpd_part) || status=1; \
	scripts/scan_shift --threads $(THREADS) --out $(CHECKS_DIR)/scan_shift/parana_rpd \
	    --chains rpd_part=$(CHAINS_rpd_part) --chains parana_rpd=$(CHAINS_parana_rpd) \
	    $(FINAL_NETLIST_parana_rpd) $(FINAL_NETLIST_rpd_part) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Flat timing and clock tree
# ------------------------------------------------------------------------------

# One sta session for each mode and corner. Every session runs before the
# target fails, so that one miss does not hide another.
flat-timing:
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    $(FLAT_SESSION) MODE=$$mode CORNER=$$corner timeout 3600 \
	        $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; done; exit $$status

clock-tree:
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(TREE_CORNERS); do \
	    $(FLAT_SESSION) MODE=$$mode CORNER=$$corner timeout 3600 \
	        $(STA) -no_init -no_splash -exit scripts/clock_tree.tcl || status=1; \
	done; done; exit $$status

# Setup lost to skew between the top's registers, at slow
skew-loss:
	$(FLAT_SESSION) MODE=func CORNER=slow timeout 3600 $(STA) -no_init -no_splash -exit scripts/skew_loss.tcl

# Each bank SRAM's lag behind its partition's flip-flop mean, at the slow
# corner, in every partition instance
sram-lag:
	$(FLAT_SESSION) MODE=func CORNER=slow timeout 3600 $(STA) -no_init -no_splash -exit scripts/sram_lag.tcl

# ------------------------------------------------------------------------------
# Floorplan figures, TopMetal2 spacing, cell list and IR drop
# ------------------------------------------------------------------------------

utilization:
	status=0; \
	for level in $(LEVELS); do \
	    case $$level in rpd_part) database=$(START_DATABASE_rpd_part);; *) database=$(START_DATABASE_parana_rpd);; esac; \
	    DATABASE=$$database REPORT_ONLY=$(REPORT_ONLY) \
	        $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl || status=1; \
	done; exit $$status

tm2-spacing:
	status=0; \
	$(PYTHON_EXE) scripts/tm2_spacing.py --require-shapes $(FINAL_GDS_parana_rpd) || status=1; \
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FINAL_GDS_rpd_part) || status=1; \
	exit $$status

# Antenna ratios on each level's GDS, macros included, with drivers and
# diodes counted from the metal that joins them; both levels side by side.
ANTENNA_TIMEOUT ?= 5400

antenna-gds:
	mkdir -p $(CHECKS_DIR)/antenna_gds
	status=0; \
	$(PYTHON_EXE) scripts/antenna_gds.py --top rpd_part --timeout $(ANTENNA_TIMEOUT) --out $(CHECKS_DIR)/antenna_gds/rpd_part \
	    $(FINAL_GDS_rpd_part) > $(CHECKS_DIR)/antenna_gds/rpd_part.txt 2>&1 & part=$$!; \
	$(PYTHON_EXE) scripts/antenna_gds.py --top parana_rpd --timeout $(ANTENNA_TIMEOUT) --out $(CHECKS_DIR)/antenna_gds/parana_rpd \
	    $(FINAL_GDS_parana_rpd) > $(CHECKS_DIR)/antenna_gds/parana_rpd.txt 2>&1 || status=1; \
	wait $$part || status=1; \
	cat $(CHECKS_DIR)/antenna_gds/rpd_part.txt $(CHECKS_DIR)/antenna_gds/parana_rpd.txt; exit $$status

cell-list-final:
	$(PYTHON_EXE) scripts/cell_list.py check $(addprefix --macro ,$(MACRO_VIEWS)) \
	    --netlist $(FINAL_NETLIST_rpd_part) --netlist $(FINAL_NETLIST_parana_rpd) \
	    --gds $(FINAL_GDS_rpd_part) --gds $(FINAL_GDS_parana_rpd)

ir-share:
	$(PYTHON) scripts/ir_share.py --partition $(REPORT_rpd_part) --top $(REPORT_parana_rpd)

# Limits of release 1.4: release 1.3's counts (run release-1.3, 1,707 and
# 1,688) with 2% for the levels rebuilt around their spare cells
HOLD_LIMIT_rpd_part   := 1741
HOLD_LIMIT_parana_rpd := 1722

hold-buffers:
	status=0; \
	for level in $(LEVELS); do \
	    case $$level in rpd_part) netlist=$(FINAL_NETLIST_rpd_part); limit=$(HOLD_LIMIT_rpd_part);; \
	                    *) netlist=$(FINAL_NETLIST_parana_rpd); limit=$(HOLD_LIMIT_parana_rpd);; esac; \
	    $(PYTHON) scripts/hold_buffers.py --netlist $$netlist --module $$level --limit $$limit || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Checks of the checks
# ------------------------------------------------------------------------------

# Each plants one fault in a copy under build/checks/faults and passes only
# when the check fails on it for that reason.
FAULTS_DIR := $(CHECKS_DIR)/faults

# $(call must_fail,LOG,PATTERN,COMMAND) passes when COMMAND exits 1 and its
# output holds PATTERN.
must_fail = mkdir -p $(dir $(1)); status=0; $(3) > $(1) 2>&1 || status=$$?; cat $(1); \
    if [ $$status -ne 1 ] || ! grep -q -- '$(2)' $(1); then \
        echo "FAIL: the check did not reject the planted fault"; exit 1; \
    fi; echo "PASS: the check rejects the planted fault"

TESTS := test-cell-list test-xcheck test-scan-shift test-flat-timing test-clock-tree test-utilization \
         test-floorplan test-tm2-spacing test-cell-list-final test-ir-share test-hold-buffers test-skew-loss \
         test-sram-lag test-clock-views test-spare-reach test-clock-inventory test-power-breakdown test-antenna-gds

.PHONY: test-checks $(TESTS)
test-checks: $(TESTS)

test-xcheck:
	$(PYTHON) scripts/plant_faults.py reset rtl $(FAULTS_DIR)/reset_rtl
	@$(call must_fail,$(FAULTS_DIR)/reset.log,control plane_valid,scripts/xcheck --rtl $(FAULTS_DIR)/reset_rtl --out $(FAULTS_DIR)/reset_run)

test-scan-shift:
	$(PYTHON) scripts/plant_faults.py scan-swap $(FINAL_NETLIST_rpd_part) $(FAULTS_DIR)/scan_swap.v
	@$(call must_fail,$(FAULTS_DIR)/scan_swap.log,left out,scripts/scan_shift --threads $(THREADS) --out $(FAULTS_DIR)/scan_swap $(FAULTS_DIR)/scan_swap.v)
	$(PYTHON) scripts/plant_faults.py scan-enable $(FINAL_NETLIST_rpd_part) $(FAULTS_DIR)/scan_enable.v
	@$(call must_fail,$(FAULTS_DIR)/scan_enable.log,MISS,scripts/scan_shift --threads $(THREADS) --out $(FAULTS_DIR)/scan_enable $(FAULTS_DIR)/scan_enable.v)

test-flat-timing:
	$(PYTHON) scripts/plant_faults.py spef-drop $(PARASITICS_rpd_part)/slow_1p08V_125C.spef $(FAULTS_DIR)/rpd_part.spef
	@$(call must_fail,$(FAULTS_DIR)/spef.log,unannotated driver,$(FLAT_SESSION) PART_SPEF=$(FAULTS_DIR)/rpd_part.spef OUT_DIR=$(FAULTS_DIR)/flat_timing MODE=func CORNER=slow $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl)

test-clock-tree:
	$(PYTHON) scripts/plant_faults.py clock-slew constraints/parana_rpd.func.sdc $(FAULTS_DIR)/clock_slew.sdc
	@$(call must_fail,$(FAULTS_DIR)/clock_slew.log,MISS clock-path slew,$(FLAT_SESSION) SDC_FILE=$(FAULTS_DIR)/clock_slew.sdc OUT_DIR=$(FAULTS_DIR)/clock_tree MODE=func CORNER=slow $(STA) -no_init -no_splash -exit scripts/clock_tree.tcl)

# The top's known miss is the fault here: without REPORT_ONLY it fails.
test-utilization:
	@$(call must_fail,$(FAULTS_DIR)/utilization.log,MISS  starting utilization,DATABASE=$(START_DATABASE_parana_rpd) $(OPENROAD) -no_init -no_splash -exit scripts/utilization.tcl)

# One of the FIFO's read-data registers moves ten rows from its pin, in a
# copy of the placed top. The top's known utilization miss fails the check
# as well, so the planted miss is matched by its own line.
test-floorplan:
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/plant_faults.py fifo-register $(PLACED_DATABASE_parana_rpd) $(FAULTS_DIR)/fifo_register.odb
	@$(call must_fail,$(FAULTS_DIR)/fifo_register.log,MISS  FIFO read-data registers,LEVEL=parana_rpd DATABASE=$(FAULTS_DIR)/fifo_register.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl)

# The spare cluster nearest the middle of the partition's logic is removed
# from a copy of its stitched placement, as CI builds it.
SPARE_DATABASE ?= build/rpd_part/5_scan_stitch.odb

test-spare-reach:
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/plant_faults.py spare-cluster $(SPARE_DATABASE) $(FAULTS_DIR)/spare_cluster.odb
	@$(call must_fail,$(FAULTS_DIR)/spare_cluster.log,MISS  .* spare clusters. farthest logic cell,LEVEL=rpd_part DATABASE=$(FAULTS_DIR)/spare_cluster.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl)

test-tm2-spacing:
	$(PYTHON_EXE) scripts/plant_faults.py tm2 134/0 $(FAULTS_DIR)/tm2.gds
	@$(call must_fail,$(FAULTS_DIR)/tm2.log,1 places under,$(PYTHON_EXE) scripts/tm2_spacing.py --require-shapes $(FAULTS_DIR)/tm2.gds)

# A small case with no build: a gate whose diode joins it on Metal1 must
# pass, and the same gate with its diode joined only through Metal3, which
# the kit's own deck passes, must fail.
test-antenna-gds:
	$(PYTHON_EXE) scripts/plant_faults.py antenna metal1 $(FAULTS_DIR)/antenna_joined.gds
	$(PYTHON_EXE) scripts/antenna_gds.py --top antenna_case --out $(FAULTS_DIR)/antenna_joined $(FAULTS_DIR)/antenna_joined.gds
	$(PYTHON_EXE) scripts/plant_faults.py antenna metal3 $(FAULTS_DIR)/antenna_above.gds
	@$(call must_fail,$(FAULTS_DIR)/antenna_above.log,MISS ratio 386.2 against 200 (Ant.b_Metal2),$(PYTHON_EXE) scripts/antenna_gds.py --top antenna_case --out $(FAULTS_DIR)/antenna_above $(FAULTS_DIR)/antenna_above.gds)

# One buffer of the partition becomes a drive-1 buffer, in a copy of its
# final netlist and of its GDS, so that each count must find it.
test-cell-list-final:
	$(PYTHON) scripts/plant_faults.py buffer-netlist $(FINAL_NETLIST_rpd_part) $(FAULTS_DIR)/buffer.v
	$(PYTHON_EXE) scripts/plant_faults.py buffer-gds $(FINAL_GDS_rpd_part) $(FAULTS_DIR)/buffer.gds
	@$(call must_fail,$(FAULTS_DIR)/buffer.log,FAIL: 2 off-list instances$$,$(PYTHON_EXE) scripts/cell_list.py check $(addprefix --macro ,$(MACRO_VIEWS)) --netlist $(FAULTS_DIR)/buffer.v --gds $(FAULTS_DIR)/buffer.gds)

test-ir-share:
	$(PYTHON) scripts/plant_faults.py ir $(REPORT_rpd_part) $(FAULTS_DIR)/ir/report.json
	@$(call must_fail,$(FAULTS_DIR)/ir.log,MISS,$(PYTHON) scripts/ir_share.py --partition $(FAULTS_DIR)/ir/report.json --top $(REPORT_parana_rpd))

# One hold buffer more than the partition's final netlist has, beside a
# spare buffer that must not count
test-hold-buffers:
	$(PYTHON) scripts/plant_faults.py hold-buffer $(FINAL_NETLIST_rpd_part) $(FAULTS_DIR)/hold_buffer.v
	@$(call must_fail,$(FAULTS_DIR)/hold_buffer.log,MISS 1 hold buffers over,$(PYTHON) scripts/hold_buffers.py --netlist $(FAULTS_DIR)/hold_buffer.v --module rpd_part --limit $$($(PYTHON) scripts/hold_buffers.py --netlist $(FINAL_NETLIST_rpd_part) --module rpd_part --limit 1000000 | sed -n 's/.*: \([0-9]*\) hold buffers.*/\1/p'))

# A small top of the project's own, read as the flat session reads the final
# views, must pass with its 12 pairs; a copy in which four buffers delay its
# FIFO read register's clock must fail on that register's one pair. It needs
# no build.
SKEW_CASE         := tests/checks/skew_loss
SKEW_CASE_SESSION  = PART_NETLIST=$(SKEW_CASE)/rpd_part.v TOP_SPEF=$(SKEW_CASE)/parana_rpd.spef \
                     PART_SPEF=$(SKEW_CASE)/rpd_part.spef SDC_FILE=$(SKEW_CASE)/parana_rpd.func.sdc MODE=func CORNER=slow

test-skew-loss:
	mkdir -p $(FAULTS_DIR)
	status=0; $(SKEW_CASE_SESSION) TOP_NETLIST=$(SKEW_CASE)/parana_rpd.v OUT_DIR=$(FAULTS_DIR)/skew_loss_good \
	    $(STA) -no_init -no_splash -exit scripts/skew_loss.tcl > $(FAULTS_DIR)/skew_loss_good.log 2>&1 || status=$$?; \
	cat $(FAULTS_DIR)/skew_loss_good.log; \
	if [ $$status -ne 0 ] || ! grep -q '^skew_loss func slow: 12 pairs, .*: PASS$$' $(FAULTS_DIR)/skew_loss_good.log; then \
	    echo "FAIL: the check did not pass the good case with its 12 pairs"; exit 1; \
	fi
	$(PYTHON) scripts/plant_faults.py clock-chain $(SKEW_CASE)/parana_rpd.v $(FAULTS_DIR)/skew_loss/parana_rpd.v
	@$(call must_fail,$(FAULTS_DIR)/skew_loss.log,MISS 1 of 12 pairs lose more than,$(SKEW_CASE_SESSION) TOP_NETLIST=$(FAULTS_DIR)/skew_loss/parana_rpd.v OUT_DIR=$(FAULTS_DIR)/skew_loss $(STA) -no_init -no_splash -exit scripts/skew_loss.tcl)

# Bank 2's SRAM clock pins move to bank 0's leaf, in a copy of the
# partition's final netlist. Banks 0 and 1 are a listed miss, so the planted
# miss is matched by its own line.
test-sram-lag:
	$(PYTHON) scripts/plant_faults.py sram-clock $(FINAL_NETLIST_rpd_part) $(FAULTS_DIR)/sram_clock.v
	@$(call must_fail,$(FAULTS_DIR)/sram_clock.log,MISS u_part0 bank 2 ,$(FLAT_SESSION) PART_NETLIST=$(FAULTS_DIR)/sram_clock.v OUT_DIR=$(FAULTS_DIR)/sram_lag MODE=func CORNER=slow $(STA) -no_init -no_splash -exit scripts/sram_lag.tcl)

# The views' check on committed excerpts, with no build: release 1.2's
# Liberty figures against its flat tree must fail, on the top's ring_clk
# among others, and the figures that flow/openroad/clock_views.tcl wrote
# from the same build must pass, but not once one partition figure is
# moved by 11 ps.
CLOCK_VIEW_CASES := tests/checks/clock_views

test-clock-views:
	@$(call must_fail,$(FAULTS_DIR)/clock_views.log,parana_rpd ring_clk rise slow: .*min above max,$(PYTHON) scripts/check_clock_views.py check --views-table $(CLOCK_VIEW_CASES)/release_views.tsv --figures $(CLOCK_VIEW_CASES)/flat_tree.tsv)
	$(PYTHON) scripts/check_clock_views.py check --views-table $(CLOCK_VIEW_CASES)/rewritten_views.tsv --figures $(CLOCK_VIEW_CASES)/flat_tree.tsv
	$(PYTHON) scripts/plant_faults.py view-figure $(CLOCK_VIEW_CASES)/rewritten_views.tsv $(FAULTS_DIR)/view_figure.tsv
	@$(call must_fail,$(FAULTS_DIR)/view_figure.log,rpd_part ring_clk rise fast: .*MISS max +0.011 ns,$(PYTHON) scripts/check_clock_views.py check --views-table $(FAULTS_DIR)/view_figure.tsv --figures $(CLOCK_VIEW_CASES)/flat_tree.tsv)

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Both levels are built from the sources, ECO 2 is made on the top's routed
# database, and the three configurations are judged by the sign-off command.
# The partition's run goes alongside the top's build and the top's run
# alongside ECO 2's, on SIGNOFF_SIDE_THREADS; each top run waits for the
# partition's, because its levels check reads it. The project's checks and
# their own tests follow, and then the checks that read a top layout again
# on ECO 2's (ECO2_STEPS, each run as eco2-NAME). Every step after the build
# runs even when an earlier one failed, so that one run shows every miss, and
# each step's output is kept under build/checks/signoff. A step's failure is
# a listed miss only when signoff/pending has a row keyed with the step's own
# name (eco2-NAME for ECO 2's), and the run then ends OPEN rather than PASS.
# The utilization step reports the top's starting utilization without
# failing (REPORT_ONLY=1), so that it fails on the partition's utilization,
# either outline or a channel; the reported miss is listed under the row
# top-utilization, and fails the step where that row is missing. A
# configuration counts as passed only on SIGNOFF PASS: SIGNOFF OPEN (every
# failure on signoff/pending, exit 0) is a listed miss as well, and any other
# verdict or exit fails the run. SIGNOFF_ARGS adds options to every run, such
# as --record.
SIGNOFF_LOGS         := $(CHECKS_DIR)/signoff
SIGNOFF_CONFIGS      := rpd_part parana_rpd parana_rpd_eco2
SIGNOFF_STEPS        ?= $(CHECKS) test-checks
SIGNOFF_ARGS         ?=
SIGNOFF_SIDE_THREADS ?= 6
ECO2_STEPS           ?= xcheck-netlist scan-shift flat-timing clock-tree cell-list-final tm2-spacing ir-share \
                        hold-buffers skew-loss power-breakdown
ECO2_CHECK_FILES     := FINAL_NETLIST_parana_rpd=build/signoff/parana_rpd_eco2/layout/final.v \
                        PARASITICS_parana_rpd=build/signoff/parana_rpd_eco2/parasitics \
                        FINAL_GDS_parana_rpd=build/parana_rpd_eco2/final/parana_rpd.gds \
                        REPORT_parana_rpd=build/signoff/parana_rpd_eco2/report.json \
                        CLOCK_DATABASE_parana_rpd=build/parana_rpd_eco2/final/parana_rpd.odb \
                        POWER_REPORT_parana_rpd=build/signoff/parana_rpd_eco2/report.json \
                        POWER_DIR=build/power/eco2 CHECKS_DIR=$(CHECKS_DIR)/eco2

# $(call signoff_config,NAME,THREADS) runs one configuration into its log
signoff_config = $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
    echo $$? > $(SIGNOFF_LOGS)/$(1).status

# Make arguments of a step beyond its target, and the row that lists a miss
# the step reports without failing
SIGNOFF_STEP_ARGS_utilization := REPORT_ONLY=1
SIGNOFF_REPORTED_utilization  := top-utilization

# $(call signoff_step,NAME,MAKE_ARGUMENTS,REPORTED_ROW) runs one check into
# the log NAME and judges it: a failure against the row keyed NAME, a line
# that ends "reported only" against the row REPORTED_ROW.
signoff_step = echo "== $(1)"; \
    if $(MAKE) --no-print-directory THREADS=$(THREADS) $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; then \
        if ! grep -q 'reported only$$' $(SIGNOFF_LOGS)/$(1).log; then outcome=pass; \
        elif [ -n "$(3)" ] && grep -q "^$(3)[[:space:]]" signoff/pending 2>/dev/null; then \
            outcome="MISS reported, on signoff/pending as $(3)"; listed="$$listed $(1)"; \
        else outcome="FAIL, a reported miss on no row"; failed="$$failed $(1)"; fi; \
    elif grep -q "^$(1)[[:space:]]" signoff/pending 2>/dev/null; then outcome="MISS, on signoff/pending"; listed="$$listed $(1)"; \
    else outcome=FAIL; failed="$$failed $(1)"; fi; \
    results="$$results$$(printf '  %-22s %s' $(1) "$$outcome")\n"

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory THREADS=$(THREADS) route-rpd_part views-rpd_part
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.status; failed=""; listed=""; results=""; \
	echo "== signoff run signoff/rpd_part.toml, beside the top's build"; \
	( $(call signoff_config,rpd_part,$(SIGNOFF_SIDE_THREADS)) ) & side=$$!; \
	if ! $(MAKE) --no-print-directory THREADS=$(THREADS) route-parana_rpd; then \
	    wait $$side; cat $(SIGNOFF_LOGS)/rpd_part.log; echo "make signoff: FAIL (route-parana_rpd)"; exit 1; \
	fi; \
	wait $$side; \
	echo "== signoff run signoff/parana_rpd.toml, beside ECO 2's build"; \
	( $(call signoff_config,parana_rpd,$(SIGNOFF_SIDE_THREADS)) ) & side=$$!; \
	if $(MAKE) --no-print-directory THREADS=$(THREADS) route-parana_rpd_eco2 eco2-design; then \
	    echo "== signoff run signoff/parana_rpd_eco2.toml"; \
	    $(call signoff_config,parana_rpd_eco2,$(THREADS)); \
	else \
	    failed="$$failed route-parana_rpd_eco2"; \
	fi; \
	wait $$side; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "== signoff run signoff/$$config.toml"; cat $(SIGNOFF_LOGS)/$$config.log 2>/dev/null; \
	    verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_LOGS)/$$config.log 2>/dev/null | tail -n 1); \
	    if [ "$$(cat $(SIGNOFF_LOGS)/$$config.status 2>/dev/null)" != 0 ]; then outcome=FAIL; failed="$$failed $$config"; \
	    elif [ "$$verdict" = "SIGNOFF PASS" ]; then outcome=pass; \
	    elif [ "$$verdict" = "SIGNOFF OPEN" ]; then outcome="OPEN, on signoff/pending"; listed="$$listed $$config"; \
	    else outcome=FAIL; failed="$$failed $$config"; fi; \
	    results="$$results$$(printf '  %-22s %-5s %s' $$config "$$outcome" "$${verdict:-no verdict}")\n"; \
	done; \
	$(foreach step,$(SIGNOFF_STEPS),$(call signoff_step,$(step),$(step) $(SIGNOFF_STEP_ARGS_$(step)),$(SIGNOFF_REPORTED_$(step))); ) \
	$(foreach step,$(ECO2_STEPS),$(call signoff_step,eco2-$(step),$(step) $(SIGNOFF_STEP_ARGS_$(step)) $(ECO2_CHECK_FILES),$(addprefix eco2-,$(SIGNOFF_REPORTED_$(step)))); ) \
	echo; echo "make signoff, logs in $(SIGNOFF_LOGS)"; printf "$$results"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL ($${failed# })"; exit 1; fi; \
	if [ -n "$$listed" ]; then echo "make signoff: OPEN, every miss is on signoff/pending ($${listed# })"; exit 0; fi; \
	echo "make signoff: PASS"
