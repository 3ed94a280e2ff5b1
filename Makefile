# ----------------------------------------------------------------------
# Makefile
# Model, flow, checks and sign-off of crowberry_acc
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := ci

PYTHON       ?= python3
OPENROAD     ?= openroad
TAPS         ?= 2
FLOW_VARIANT ?= base

# ----------------------------------------------------------------------
# Flow paths
# ----------------------------------------------------------------------

ORFS_HOME := $(CURDIR)/build/orfs
RESULTS   := $(ORFS_HOME)/results/sky130hd/crowberry_acc/$(FLOW_VARIANT)
LOGS      := $(ORFS_HOME)/logs/sky130hd/crowberry_acc/$(FLOW_VARIANT)
REPORTS   := $(ORFS_HOME)/reports/sky130hd/crowberry_acc/$(FLOW_VARIANT)
STAMPS    := $(ORFS_HOME)/stamps/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_HOME) \
         FLOW_VARIANT=$(FLOW_VARIANT) TAPS=$(TAPS) $(ORFS_ARGS)

SIGNOFF_CONFIG := signoff/crowberry_acc.toml
LIB_DIR        := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIBS      := $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                  $(LIB_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------

RTL        := $(sort $(wildcard rtl/*.sv))
SDC        := constraints/crowberry_acc_func.sdc constraints/crowberry_acc_shift.sdc
FLOW_SETUP := flow/config.mk flow/physical.mk $(sort $(wildcard flow/platform/*.py))
PHYSICAL   := $(sort $(wildcard flow/pdn.tcl flow/floorplan/*.tcl)) \
              flow/rules/padding.tcl flow/rules/routing_layers.tcl
ROUTING    := flow/rules/global_route.tcl flow/rules/post_global_route.tcl \
              flow/rules/antennas.tcl flow/rules/clock_trunk_guides.tcl flow/rules/clock_guides.tcl

SYNTH_INPUTS     := $(RTL) $(SDC) $(FLOW_SETUP)
FLOORPLAN_INPUTS := $(STAMPS)/synth flow/scan_replace.tcl $(PHYSICAL)
GPLACE_INPUTS    := $(STAMPS)/floorplan flow/scan_stitch.tcl
PLACE_INPUTS     := $(STAMPS)/gplace
CTS_INPUTS       := $(STAMPS)/place flow/clock_tree.tcl flow/post_cts.tcl flow/rules/padding.tcl
GRT_INPUTS       := $(STAMPS)/cts $(ROUTING)
TRUNK_INPUTS     := $(STAMPS)/grt flow/trunk/trunk_route.sh flow/trunk/trunk_group.tcl flow/trunk/trunk_lib.tcl \
                    flow/rules/wire_keep.tcl
ROUTE_INPUTS     := $(STAMPS)/trunk flow/trunk/detail_route.tcl flow/trunk/trunk_finish.tcl
ECO_INPUTS       := $(STAMPS)/route flow/eco.tcl flow/eco_modes.tcl flow/clock_trim.tcl flow/rules/padding.tcl \
                    flow/rules/wire_keep.tcl flow/trunk/trunk_lib.tcl constraints/crowberry_acc_limits.sdc
RESTORE_INPUTS   := $(STAMPS)/macro_outputs flow/trunk/trunk_route.sh flow/trunk/trunk_group.tcl flow/trunk/trunk_finish.tcl \
                    flow/trunk/trunk_lib.tcl flow/rules/wire_keep.tcl
CHECK_ROUTE_INPUTS := $(STAMPS)/restore flow/trunk/route_check.tcl flow/rules/reserved_access.tcl
MACRO_OUTPUTS_INPUTS := $(STAMPS)/eco flow/macro_outputs.tcl flow/rules/global_route.tcl \
                    flow/rules/padding.tcl flow/rules/routing_layers.tcl constraints/crowberry_acc_func.sdc
FINAL_INPUTS     := $(STAMPS)/check_route

# $(call stage,NAME,INPUTS,OUTPUT,COMMAND[,SETTINGS]) runs COMMAND unless the sha256
# of the inputs and settings equals the stamp of the last good run and the
# output is still there. Dates are not looked at.
define stage
	@mkdir -p $(STAMPS)
	@digest=$$( (echo "TAPS=$(TAPS) $(ORFS_ARGS)$(if $(5), $(5))"; sha256sum $(2)) | sha256sum | cut -c1-64); \
	if [ -e "$(3)" ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(4); \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$$digest" > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------
# Model and RTL
# ----------------------------------------------------------------------

.PHONY: lint cases model-test

lint:
	@mkdir -p $(ORFS_HOME)
	yosys -q -l $(ORFS_HOME)/lint.log -p "read_liberty -lib $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib; \
	  read_liberty -lib $(LIB_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib; \
	  read_slang --top crowberry_acc -G TAPS=$(TAPS) $(RTL); hierarchy -check -top crowberry_acc"

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ----------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------

.PHONY: synth floorplan gplace place cts grt trunk route eco macro_outputs restore check_route final

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	$(PYTHON) scripts/synth_summary.py $(REPORTS)/synth_stat.txt

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

# Global placement alone, with the scan chains stitched
gplace: floorplan
	$(call stage,gplace,$(GPLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gplace
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,$(ORFS) do-cts)

# Antenna repair after detailed routing belongs to the ECO stage, which
# keeps the padding. The flow's own repair there stopped with GRT-0183
# (heap underflow in the maze router) on a net into a macro pin.
ROUTE_SETTINGS := SKIP_ANTENNA_REPAIR_POST_DRT=1

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(RESULTS)/5_1_grt.odb,$(ORFS) $(ROUTE_SETTINGS) do-5_1_grt,$(ROUTE_SETTINGS))

# The clock trunk nets are routed alone in groups, with met1 and met2 open
# only in windows around their pins, before any other net is routed.
TRUNK_THREADS ?= 10

trunk: grt
	$(call stage,trunk,$(TRUNK_INPUTS),$(RESULTS)/5_1_trunk.odb,TRUNK_LIBS="$(SLOW_LIBS)" TRUNK_THREADS=$(TRUNK_THREADS) \
	  flow/trunk/trunk_route.sh $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_trunk.odb $(LOGS) $(REPORTS),TRUNK_THREADS=$(TRUNK_THREADS))

# The rest is routed with the trunk held, which must come back unchanged.
# A trunk net left with a router marker against another net is then routed
# again alone, with every other net held.
route: trunk
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,$(ORFS) $(ROUTE_SETTINGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/trunk/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route run; \
	  mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_full.odb; \
	  TRUNK_LIBS="$(SLOW_LIBS)" TRUNK_THREADS=$(TRUNK_THREADS) TRUNK_MARKERS=$(REPORTS)/5_route_drc.rpt \
	  flow/trunk/trunk_route.sh $(RESULTS)/5_2_route_full.odb $(RESULTS)/5_2_route.odb $(LOGS) $(REPORTS) restore 5_2_restore; \
	  $(ORFS) $(ROUTE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_SETTINGS))

# The ECO reads the router's own database (5_3_fillcell.odb) and its result
# takes the place of 5_route.odb, which the finishing steps read. Its steps
# are not joined by &&, since a failure inside such a list does not stop the
# shell and the stamp would be written.
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(RESULTS)/5_4_eco.odb,$(ORFS) ECO_INPUT=5_3_fillcell ECO_SDC=5_1_grt \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run)

# SRAM outputs within 10% of the Liberty load limit on the extracted wires,
# and address and mask pins within 5% of the 0.1 ns slew limit at ss, get
# a buffer at the pin, and scan enable nets within 10% of the 1.5 ns design
# slew limit are split behind buffers, routed on the ECO's result. The
# stage comes before the trunk restore, so that the restore also takes
# the trunk nets that its routes move.
macro_outputs: eco
	$(call stage,macro_outputs,$(MACRO_OUTPUTS_INPUTS),$(RESULTS)/5_5_macro_outputs.odb,REPAIR_IN=$(RESULTS)/5_4_eco.odb \
	  REPAIR_OUT=$(RESULTS)/5_5_macro_outputs.odb REPAIR_LIBS="$(SLOW_LIBS)" REPAIR_SDC=constraints/crowberry_acc_func.sdc \
	  REPAIR_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(RC_ss).calibre REPAIR_SPEF=$(RESULTS)/5_5_macro_outputs.spef \
	  REPAIR_REPORT=$(REPORTS)/5_5_macro_outputs_drc.rpt REPAIR_ANTENNAS=$(REPORTS)/5_5_macro_outputs_antennas.log \
	  REPAIR_THREADS=$(TRUNK_THREADS) \
	  $(OPENROAD) -no_splash -threads $(TRUNK_THREADS) -exit flow/macro_outputs.tcl > $(LOGS)/5_5_macro_outputs.log 2>&1 \
	  || { echo "macro_outputs: failed; see $(LOGS)/5_5_macro_outputs.log"; exit 1; },TRUNK_THREADS=$(TRUNK_THREADS))

# Trunk nets that the ECO and the post-route repairs routed again beyond
# pin access are routed again alone in their windows, with every other net
# held.
restore: macro_outputs
	$(call stage,restore,$(RESTORE_INPUTS),$(RESULTS)/5_6_restore.odb,TRUNK_LIBS="$(SLOW_LIBS)" TRUNK_THREADS=$(TRUNK_THREADS) \
	  flow/trunk/trunk_route.sh $(RESULTS)/5_5_macro_outputs.odb $(RESULTS)/5_6_restore.odb $(LOGS) $(REPORTS) restore 5_6_restore,TRUNK_THREADS=$(TRUNK_THREADS))

# The whole layout is routed once more with no net held, which checks
# every rule between nets that separate sessions held.
check_route: restore
	$(call stage,check_route,$(CHECK_ROUTE_INPUTS),$(RESULTS)/5_7_check_route.odb,TRUNK_IN=$(RESULTS)/5_6_restore.odb \
	  TRUNK_OUT=$(RESULTS)/5_7_check_route.odb TRUNK_REPORT=$(REPORTS)/5_7_check_route_drc.rpt \
	  TRUNK_ANTENNAS=$(REPORTS)/5_7_check_route_antennas.log TRUNK_LIBS="$(SLOW_LIBS)" TRUNK_THREADS=$(TRUNK_THREADS) \
	  $(OPENROAD) -no_splash -threads $(TRUNK_THREADS) -exit flow/trunk/route_check.tcl > $(LOGS)/5_7_check_route.log 2>&1 \
	  || { echo "check_route: failed; see $(LOGS)/5_7_check_route.log"; exit 1; }; \
	  cp $(RESULTS)/5_7_check_route.odb $(RESULTS)/5_route.odb; cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc,TRUNK_THREADS=$(TRUNK_THREADS))

final: check_route
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,$(ORFS) do-finish do-gds)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

.PHONY: views views-only views-selftest pictures views-record

PYTHON_EXE   ?= python3
VIEWS        := build/views
VIEWS_WORK   := $(VIEWS)/work
VIEWS_RUN    ?= $(FLOW_VARIANT)
VIEWS_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
VIEW         = $(VIEWS)/crowberry_acc

SRAM_LIB := $(LIB_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
RCX_DIR  := $(PDK_ROOT)/sky130A/libs.tech/openlane

# Corners: Liberty of the cells, then extraction rules. The SRAM has a
# typical view only, which is read at every corner.
LIBS_ss := $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
LIBS_tt := $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB)
LIBS_ff := $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
RC_ss   := max
RC_tt   := nom
RC_ff   := min

VIEW_ROUTED := $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(REPORTS)/reserved_tracks.rpt \
               $(RESULTS)/scan_chains.txt
VIEW_OPENROAD = $(OPENROAD) -no_splash -threads 4 -exit

views: final
	$(MAKE) --no-print-directory views-only

# The hand-off set from the routed database in RESULTS, without the flow
views-only:
	@for input in $(VIEW_ROUTED); do \
	  [ -s $$input ] || { echo "views: missing $$input"; exit 1; }; \
	done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS_WORK)

# Parasitics at each extraction corner
	for corner in ss tt ff; do \
	  rc=$$(case $$corner in ss) echo $(RC_ss);; tt) echo $(RC_tt);; ff) echo $(RC_ff);; esac); \
	  VIEW_ODB=$(RESULTS)/6_final.odb VIEW_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$$rc.calibre \
	    VIEW_SPEF=$(VIEW)_$$rc.spef $(VIEW_OPENROAD) flow/views/extract.tcl > $(VIEWS_WORK)/extract_$$rc.log 2>&1; \
	done

# Liberty at each corner, one session each: with several corners
# loaded the fast view took the slow clock-to-output. The first session
# measures the slew that the constraints' driver gives every input, which
# the model session takes in place of the driver.
	for corner in ss tt ff; do \
	  libs=$$(case $$corner in ss) echo "$(LIBS_ss)";; tt) echo "$(LIBS_tt)";; ff) echo "$(LIBS_ff)";; esac); \
	  rc=$$(case $$corner in ss) echo $(RC_ss);; tt) echo $(RC_tt);; ff) echo $(RC_ff);; esac); \
	  for step in slew model; do \
	    VIEW_STEP=$$step VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_SPEF=$(VIEW)_$$rc.spef \
	      VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SDC=constraints/crowberry_acc_func.sdc \
	      VIEW_SLEWS=$(VIEWS_WORK)/clock_slews_$$corner.txt VIEW_INSERTION=$(VIEWS_WORK)/insertion_$$corner.txt \
	      VIEW_LIB_OUT=$(VIEW)_$$corner.lib \
	      $(VIEW_OPENROAD) flow/views/timing_model.tcl > $(VIEWS_WORK)/timing_model_$${corner}_$$step.log 2>&1; \
	  done; \
	done

# Stand-alone SDC of each mode, with the reference pins of this layout
	for mode in func shift; do \
	  VIEW_CORNERS="ss tt ff" VIEW_LIBS_ss="$(LIBS_ss)" VIEW_LIBS_tt="$(LIBS_tt)" VIEW_LIBS_ff="$(LIBS_ff)" \
	    VIEW_SPEF_ss=$(VIEW)_$(RC_ss).spef VIEW_SPEF_tt=$(VIEW)_$(RC_tt).spef VIEW_SPEF_ff=$(VIEW)_$(RC_ff).spef \
	    VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SDC=constraints/crowberry_acc_$$mode.sdc \
	    VIEW_ARRIVAL_OUT=$(VIEWS_WORK)/arrival_$$mode.txt \
	    $(VIEW_OPENROAD) flow/views/clock_arrival.tcl > $(VIEWS_WORK)/arrival_$$mode.log 2>&1; \
	  $(PYTHON) flow/views/handoff_sdc.py --sdc constraints/crowberry_acc_$$mode.sdc \
	    --limits constraints/crowberry_acc_limits.sdc --arrival $(VIEWS_WORK)/arrival_$$mode.txt \
	    --mode $$mode --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT) --out $(VIEW)_$$mode.sdc; \
	done

# LEF, netlists and GDS
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_TRACK_SCRIPT=flow/floorplan/reserved_tracks.tcl \
	  VIEW_TRACKS=$(REPORTS)/reserved_tracks.rpt VIEW_LEF=$(VIEW).lef VIEW_NETLIST=$(VIEW).v \
	  VIEW_POWERED_NETLIST=$(VIEW)_lvs.v $(VIEW_OPENROAD) flow/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1
	cp $(RESULTS)/6_final.gds $(VIEW).gds

# Compliance report, judged by check-final, which fails on it. A report
# left from an earlier run must not stand in for this one.
	rm -f $(CHECKS)/compliance.rpt
	CHECK_ODB=$(RESULTS)/6_final.odb CHECK_TRACKS=$(REPORTS)/reserved_tracks.rpt CHECK_LIBS="$(SLOW_LIBS)" \
	  CHECK_CLOCK_PORTS="clk aclk" CHECK_REPORT=$(CHECKS)/compliance.rpt \
	  $(VIEW_OPENROAD) scripts/compliance.tcl > $(VIEWS_WORK)/compliance.log 2>&1 || true
	grep -q -E '^Result (PASS|FAIL)$$' $(CHECKS)/compliance.rpt && grep -q '^Counts' $(CHECKS)/compliance.rpt \
	  || { echo "views: no judged compliance report, see $(VIEWS_WORK)/compliance.log"; exit 1; }
	cp $(CHECKS)/compliance.rpt $(VIEW)_compliance.rpt

# Pin order and integration tables
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_DUMP=$(VIEWS_WORK)/layout_dump.txt \
	  $(VIEW_OPENROAD) flow/views/layout_dump.tcl > $(VIEWS_WORK)/layout_dump.log 2>&1
	cat $(VIEWS_WORK)/arrival_func.txt $(VIEWS_WORK)/insertion_{ss,tt,ff}.txt > $(VIEWS_WORK)/clocks.txt
	$(PYTHON) flow/views/integration_tables.py --dump $(VIEWS_WORK)/layout_dump.txt \
	  --arrival $(VIEWS_WORK)/clocks.txt --chains $(RESULTS)/scan_chains.txt \
	  --models $(VIEW)_{ss,tt,ff}.lib --slews $(VIEWS_WORK)/clock_slews_{ss,tt,ff}.txt \
	  --compliance $(VIEW)_compliance.rpt --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT) \
	  --pins-out $(VIEW)_pin_order.rst --tables-out $(VIEWS_WORK)/integration_tables.rst

# Read-back of every view
	$(PYTHON_EXE) flow/views/check_views.py --views $(VIEWS) --odb $(RESULTS)/6_final.odb \
	  --tracks $(REPORTS)/reserved_tracks.rpt --libs-ss "$(LIBS_ss)" --libs-tt "$(LIBS_tt)" --libs-ff "$(LIBS_ff)" \
	  --out $(VIEWS_WORK)/check
	cd $(VIEWS) && sha256sum crowberry_acc* > SHA256SUMS

# The view check on small broken inputs, which it must reject
views-selftest:
	[ -s $(VIEW).lef ] || { echo "views-selftest: run make views-only first"; exit 1; }
	tests/cases/run_view_cases.sh $(VIEWS) $(RESULTS)/6_final.odb $(REPORTS)/reserved_tracks.rpt \
	  "$(LIBS_ss)" "$(LIBS_tt)" "$(LIBS_ff)"

pictures:
	@mkdir -p $(VIEWS_WORK)
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_DUMP=$(VIEWS_WORK)/layout_dump.txt \
	  $(VIEW_OPENROAD) flow/views/layout_dump.tcl > $(VIEWS_WORK)/layout_dump.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(VIEWS_WORK)/layout_dump.txt $(VIEWS)/$(VIEWS_RUN)_layout.png \
	  --title "crowberry_acc, run $(VIEWS_RUN) (commit $(VIEWS_COMMIT))"
	$(PYTHON_EXE) scripts/layout_picture.py $(VIEWS_WORK)/layout_dump.txt $(VIEWS)/$(VIEWS_RUN)_clock_tree.png \
	  --kind clock --title "crowberry_acc clock tree, run $(VIEWS_RUN) (commit $(VIEWS_COMMIT))"
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_LIBS="$(SLOW_LIBS)" VIEW_TRUNK_DUMP=$(VIEWS_WORK)/trunk_dump.txt \
	  $(VIEW_OPENROAD) flow/views/trunk_dump.tcl > $(VIEWS_WORK)/trunk_dump.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(VIEWS_WORK)/trunk_dump.txt $(VIEWS)/$(VIEWS_RUN)_trunk.png \
	  --kind trunk --title "crowberry_acc clock trunk by layer, run $(VIEWS_RUN) (commit $(VIEWS_COMMIT))"

# Committed record of a run: compliance summary, interrupted spans,
# pictures and the generated tables of the integration notes
views-record: pictures
	[ -s $(VIEW)_compliance.rpt ] || { echo "views-record: run make views first"; exit 1; }
	$(PYTHON) flow/views/record_run.py --compliance $(VIEW)_compliance.rpt --run $(VIEWS_RUN) \
	  --commit $(VIEWS_COMMIT) --out runs/$(VIEWS_RUN)
	cp $(VIEWS)/$(VIEWS_RUN)_layout.png $(VIEWS)/$(VIEWS_RUN)_clock_tree.png $(VIEWS)/$(VIEWS_RUN)_trunk.png runs/
	$(PYTHON) flow/views/integration_tables.py --dump $(VIEWS_WORK)/layout_dump.txt \
	  --arrival $(VIEWS_WORK)/clocks.txt --chains $(RESULTS)/scan_chains.txt \
	  --models $(VIEW)_{ss,tt,ff}.lib --slews $(VIEWS_WORK)/clock_slews_{ss,tt,ff}.txt \
	  --compliance $(VIEW)_compliance.rpt --run $(VIEWS_RUN) --commit $(VIEWS_COMMIT) \
	  --doc doc/integration.rst

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: check-placed check-final selftest signoff ci

# Constraints, macros, supplies and scan chains of the placed database
check-placed: gplace
	$(PYTHON) scripts/check_log_warnings.py $(LOGS)
	for sdc in $(SDC); do \
	  CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$$sdc CHECK_LIBS="$(SLOW_LIBS)" \
	    $(OPENROAD) -no_splash -threads 4 -exit scripts/check_constrained.tcl; \
	done
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) -no_splash -threads 4 -exit scripts/check_macros.tcl
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) -no_splash -threads 4 -exit scripts/check_power_grid.tcl
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_CHAINS=$(RESULTS)/scan_chains.txt \
	  $(OPENROAD) -no_splash -threads 4 -exit scripts/check_scan_chains.tcl

# Own checks of the final layout and netlist
FAST_LIBS := $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
             $(LIB_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
TYPICAL_LIBS := $(LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                $(LIB_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
CHECKS    := build/checks
SIGNOFF_TIMING := build/signoff/crowberry_acc/timing

# The clock and SRAM pin reports read the routed database's parasitics at
# each RC corner, as sign-off pairs them: maximum rules at ss, nominal at
# tt, minimum at ff.
check-final:
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow typical fast; do \
	  CHECK_ODB=$(RESULTS)/6_final.odb CHECK_CORNER=$$corner CHECK_SPEF=$(CHECKS)/6_final_$$corner.spef \
	    $(OPENROAD) -no_splash -threads 4 -exit scripts/extract_corner.tcl || status=1; \
	done; \
	CHECK_ODB=$(RESULTS)/6_final.odb CHECK_TRACKS=$(REPORTS)/reserved_tracks.rpt CHECK_LIBS="$(SLOW_LIBS)" \
	  CHECK_CLOCK_PORTS="clk aclk" CHECK_REPORT=$(CHECKS)/compliance.rpt \
	  $(OPENROAD) -no_splash -threads 4 -exit scripts/compliance.tcl || status=1; \
	CHECK_ODB=$(RESULTS)/6_final.odb CHECK_REPORT=$(CHECKS)/utilization.rpt \
	  $(OPENROAD) -no_splash -threads 4 -exit scripts/utilization.tcl || status=1; \
	for corner in slow typical fast; do for sdc in $(SDC); do \
	  case $$corner in slow) libs="$(SLOW_LIBS)" ;; typical) libs="$(TYPICAL_LIBS)" ;; fast) libs="$(FAST_LIBS)" ;; esac; \
	  CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(CHECKS)/6_final_$$corner.spef CHECK_SDC=$$sdc CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$libs" CHECK_REPORT=$(CHECKS)/clock_$${corner}_$$(basename $$sdc .sdc).rpt \
	    $(OPENROAD) -no_splash -threads 4 -exit scripts/clock_report.tcl || status=1; \
	done; done; \
	for corner in slow typical fast; do for sdc in $(SDC); do \
	  case $$corner in slow) libs="$(SLOW_LIBS)" ;; typical) libs="$(TYPICAL_LIBS)" ;; fast) libs="$(FAST_LIBS)" ;; esac; \
	  CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SPEF=$(CHECKS)/6_final_$$corner.spef CHECK_SDC=$$sdc CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$libs" CHECK_CONFIG=$(SIGNOFF_CONFIG) \
	    CHECK_REPORT=$(CHECKS)/sram_pin_slew_$${corner}_$$(basename $$sdc .sdc).rpt \
	    $(OPENROAD) -no_splash -threads 4 -exit scripts/sram_pin_slew.tcl || status=1; \
	done; done; \
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt \
	  --out $(CHECKS)/scan_shift || status=1; \
	$(PYTHON) scripts/reset_xcheck.py || status=1; \
	$(PYTHON) scripts/eco_timing_compare.py \
	  --eco func=$(REPORTS)/5_4_eco_func_setup.tsv --eco shift=$(REPORTS)/5_4_eco_shift_setup.tsv \
	  --signoff func=$(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv \
	  --signoff shift=$(SIGNOFF_TIMING)/shift/ss_100C_1v60/sta.tsv || status=1; \
	exit $$status

ECO_CASE    := tests/cases/eco_timing_pass
ECO_COMPARE  = $(PYTHON) scripts/eco_timing_compare.py --count 4
ECO_SIGNOFF := --signoff func=$(ECO_CASE)/func_sta.tsv --signoff shift=$(ECO_CASE)/shift_sta.tsv

# Each own check on its failing inputs, which must fail
selftest:
	tests/cases/run_layout_cases.sh build/layout_cases
	@mkdir -p build/selftest
	! CHECK_ODB=tests/cases/missing.odb CHECK_CORNER=slow CHECK_SPEF=build/selftest/missing.spef \
	  $(OPENROAD) -no_splash -exit scripts/extract_corner.tcl
	! CHECK_ODB=Makefile CHECK_CORNER=worst CHECK_SPEF=build/selftest/worst.spef \
	  $(OPENROAD) -no_splash -exit scripts/extract_corner.tcl
	$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_small/crowberry_acc.v \
	  --chains tests/cases/scan_small/scan_chains.txt --out build/selftest/scan_small
	! $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_cut/crowberry_acc.v \
	  --chains tests/cases/scan_small/scan_chains.txt --out build/selftest/scan_cut
	! $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_small/crowberry_acc.v \
	  --chains tests/cases/scan_length/scan_chains.txt --out build/selftest/scan_length
	! $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_small/crowberry_acc.v \
	  --chains tests/cases/scan_listing/scan_chains.txt --out build/selftest/scan_listing
	$(PYTHON) scripts/reset_xcheck.py
	for bad in xcheck_bvalid/acc_axi_slave.sv xcheck_arready/acc_axi_slave.sv xcheck_running/acc_core_ctrl.sv \
	           xcheck_passed/acc_sequencer.sv xcheck_flag/acc_output_stage.sv; do \
	  ! $(PYTHON) scripts/reset_xcheck.py --replace tests/cases/$$bad || exit 1; \
	done
	$(ECO_COMPARE) --eco func=$(ECO_CASE)/func_eco.tsv --eco shift=$(ECO_CASE)/shift_eco.tsv $(ECO_SIGNOFF)
	! $(ECO_COMPARE) --eco func=tests/cases/eco_timing_scan_en/func_eco.tsv --eco shift=$(ECO_CASE)/shift_eco.tsv $(ECO_SIGNOFF)
	! $(ECO_COMPARE) --eco func=tests/cases/eco_timing_lacks/func_eco.tsv --eco shift=$(ECO_CASE)/shift_eco.tsv $(ECO_SIGNOFF)
	! $(ECO_COMPARE) --eco func=$(ECO_CASE)/func_eco.tsv --eco shift=tests/cases/eco_timing_apart/shift_eco.tsv $(ECO_SIGNOFF)
	! $(ECO_COMPARE) --eco func=tests/cases/eco_timing_unparsed/func_eco.tsv --eco shift=$(ECO_CASE)/shift_eco.tsv $(ECO_SIGNOFF)
	! $(ECO_COMPARE) --eco func=$(ECO_CASE)/func_eco.tsv --eco shift=$(ECO_CASE)/shift_eco.tsv \
	  --signoff func=tests/cases/eco_timing_cut/func_sta.tsv --signoff shift=$(ECO_CASE)/shift_sta.tsv
	! $(ECO_COMPARE) --eco func=$(ECO_CASE)/func_eco.tsv --eco shift=$(ECO_CASE)/missing.tsv $(ECO_SIGNOFF)
	! $(ECO_COMPARE) --eco func=$(ECO_CASE)/func_eco.tsv --signoff func=$(ECO_CASE)/func_sta.tsv
	$(PYTHON) scripts/mutant_proof.py --top acc_stats_engine \
	  --replace tests/cases/mutant_resolve_one/acc_stats_engine.sv --free u_unit_low.low_sum \
	  --out build/selftest/proof_resolve_one
	! $(PYTHON) scripts/mutant_proof.py --top acc_stats_engine \
	  --replace tests/cases/mutant_resolve_zero/acc_stats_engine.sv --free u_unit_low.low_sum --engine pdr \
	  --out build/selftest/proof_resolve_zero
	$(PYTHON) scripts/mutant_proof.py --top acc_class_sums \
	  --replace tests/cases/mutant_sums_carry/acc_class_sums.sv --free 'acc_carry[1]' \
	  --assume tests/cases/proof_cells/functional_reset.sv --engine pdr --out build/selftest/proof_sums_carry
	! $(PYTHON) scripts/mutant_proof.py --top acc_class_sums \
	  --replace tests/cases/mutant_sums_carry/acc_class_sums.sv --free 'acc_carry[1]' \
	  --assume tests/cases/proof_cells/shift_reset.sv --engine pdr --out build/selftest/proof_sums_carry_shift
	$(PYTHON) scripts/mutant_proof.py --top sums_engine --wrap tests/cases/proof_cells/sums_engine.sv \
	  --replace tests/cases/mutant_sums_carry/acc_class_sums.sv --free 'u_sums.acc_carry[1]' snapshot_sum \
	  --assume tests/cases/proof_cells/shift_mode.sv --out build/selftest/proof_sums_carry_shift_mode
	! $(PYTHON) scripts/mutant_proof.py --top sums_engine --wrap tests/cases/proof_cells/sums_engine.sv \
	  --replace tests/cases/mutant_sums_carry/acc_class_sums.sv --free 'u_sums.acc_carry[1]' \
	  --assume tests/cases/proof_cells/shift_mode.sv --out build/selftest/proof_sums_carry_snapshot
	$(PYTHON) scripts/lane_gate_check.py --out build/selftest/lane_gate
	! $(PYTHON) scripts/lane_gate_check.py --replace tests/cases/mutant_lane_gate/crowberry_acc.sv \
	  --out build/selftest/lane_gate_open

# Sign-off, then the own checks; either failing fails the target
SIGNOFF_ARGS ?=

signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status

# CI places without timing to stay near 20 minutes, since none of its
# checks reads slack.
CI_FLOW := FLOW_VARIANT=ci ORFS_ARGS=GPL_TIMING_DRIVEN=0

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	$(MAKE) --no-print-directory selftest
	$(MAKE) --no-print-directory check-placed $(CI_FLOW)
	signoff run $(SIGNOFF_CONFIG) --early $(ORFS_HOME)/results/sky130hd/crowberry_acc/ci/3_3_place_gp.odb
	if [ -e scripts/check_floorplan.py ]; then \
	  $(PYTHON) scripts/check_floorplan.py $(ORFS_HOME)/results/sky130hd/crowberry_acc/ci/3_3_place_gp.odb; \
	fi
