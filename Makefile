SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD := build
STAMPS := $(BUILD)/stamps
STAMP := python3 flow/lib/stamp.py
export THREADS := 4

include tools/tools.mk
include tb/bench.mk

# speed grades (Specification, Speed grades)
# The constraints take each grade's core and beam clock periods and setup uncertainties from these variables. The
# layout is built and repaired against the 150 MHz grade, which every layout session gets; the checks that judge
# both grades set each grade's variables for their own sessions, and the sign-off configurations in their modes.
GRADES := 137.5 150
FLOW_GRADE := 150
grade_vars_137.5 := CORE_PERIOD=7.2727 CORE_UNCERTAINTY=0.2182 RX_PERIOD=14.5454 RX_UNCERTAINTY=0.4364
grade_vars_150 := CORE_PERIOD=6.6667 CORE_UNCERTAINTY=0.2 RX_PERIOD=13.3333 RX_UNCERTAINTY=0.4
grade_env = $(or $(grade_vars_$(1)),$(error no speed grade $(1): the grades are $(GRADES)))
$(foreach var,$(call grade_env,$(FLOW_GRADE)),$(eval export $(var)))
# the sign-off configuration of each level at each grade
grade_config_137.5 = $(1)
grade_config_150 = $(1)_150

# kit views
# Cells come from the flow platform's copy of the kit, which sign-off reads. The SRAM's Liberty comes from the kit
# itself, because the platform's copy gives A_DOUT a capacitance limit of 6.4e-14 pF where the kit has 0.064 pF.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist
export TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export LIBS_SLOW := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export LIBS_FAST := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIBS_TYP := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export WIRE_RC := $(KIT)/setRC.tcl
export RCX_RULES := $(KIT)/IHP_rcx_patterns.rules
export LAYER_MAP := $(KIT)/sg13g2.map
export CELL_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
PYTHON_EXE ?= /opt/eda/bin/python

# Pads, clock gates, the bus holder and the double-drive reset flop are barred as the kit's flow bars them.
# Scan flops come in by the swap after the floorplan, and latches, delay cells and three-state drivers are left to later steps.
export DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* \
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
KIT_SETTINGS := $(KIT) $(SRAM) $(MACROS) $(DONT_USE) $(call grade_env,$(FLOW_GRADE))

# layout session: $(call layout,BLOCK,SCRIPT,LOG[,VARIABLES])
# A constraint that names nothing, or a timing report that finds an unconstrained endpoint, stops the flow.
CONSTRAINT_FAULTS := not found\.|does nothing|unconstrained endpoints
define layout
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(3)"
	@BLOCK=$(1) BLOCK_DIR=flow/$(1) RESULTS=$(BUILD)/$(1) $(4) $(PNR) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@! grep -E "$(CONSTRAINT_FAULTS)" $(BUILD)/$(1)/logs/$(3).log || { echo "$(1): $(3): constraint fault"; exit 1; }
endef

# picture session, with the open tools: $(call picture,BLOCK,DEF,PNG)
define picture
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(2) PICTURE_PNG=$(3) \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture_$(notdir $(basename $(3))).log 2>&1 \
	  || tail -5 $(BUILD)/$(1)/logs/picture_$(notdir $(basename $(3))).log
endef

.PHONY: all FORCE
all: lane-place lane-abstract

# lane partition
LANE := $(BUILD)/lane
LANE_RTL := $(shell python3 flow/lib/rtl_files.py lane rtl)
LANE_SDC := constraints/lane.func.sdc constraints/lane.shift.sdc
LANE_FLOW := flow/lane/setup.tcl flow/lib/common.tcl
LANE_SESSION := SDC_FUNC=constraints/lane.func.sdc SDC_SHIFT=constraints/lane.shift.sdc

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-abstract
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb lane-check-floorplan
lane-place: $(LANE)/placed.odb lane-check-place
lane-cts: $(LANE)/cts.odb
lane-route: $(LANE)/final.odb
lane-abstract: $(LANE)/lane.lef $(LANE)/lane_slow.lib $(LANE)/lane_fast.lib $(LANE)/lane_typ.lib

$(STAMPS)/lane-synth.hash: FORCE
	@$(STAMP) $@ $(LANE_RTL) constraints/lane.func.sdc $(SYNTH_INPUTS) -- "$(SYNTH_VERSION)" "$(KIT_SETTINGS)"

$(LANE)/synth.v: $(STAMPS)/lane-synth.hash
	@mkdir -p $(LANE)/logs $(LANE)/reports
	@echo "lane: synthesis"
	@SYNTH_TOP=lane SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=constraints/lane.func.sdc SYNTH_OUT=$@ SYNTH_REPORTS=$(LANE)/reports SYNTH_STAGES=$(LANE)/stages \
	  $(SYNTH) > $(LANE)/logs/synth.log 2>&1 || { tail -30 $(LANE)/logs/synth.log; exit 1; }

$(STAMPS)/lane-floorplan.hash: $(LANE)/synth.v FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_FLOW) flow/lib/floorplan.tcl flow/lane/floorplan.tcl flow/lane/pdn.tcl \
	  flow/lib/report_cells.tcl $(PNR_INPUTS) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(LANE)/floorplan.odb: $(STAMPS)/lane-floorplan.hash
	$(call layout,lane,flow/lib/floorplan.tcl,floorplan,$(LANE_SESSION))
	$(call picture,lane,$(LANE)/floorplan.def,$(LANE)/reports/floorplan.png)

$(STAMPS)/lane-place.hash: $(LANE)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_FLOW) flow/lib/place.tcl flow/lib/macro_captures.tcl flow/lib/scan_swap.tcl flow/lib/spares.tcl flow/lib/ties.tcl flow/lib/fanout_tree.tcl flow/lib/report_timing.tcl \
	  flow/lib/report_congestion.tcl $(PNR_INPUTS) $(call pnr_hooks,report_timing) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(LANE)/placed.odb: $(STAMPS)/lane-place.hash
	$(call layout,lane,flow/lib/place.tcl,place,$(LANE_SESSION))
	$(call layout,lane,flow/lib/report_timing.tcl,place_func_slow,$(LANE_SESSION) STAGE=placed MODE=func CORNER=slow)
	$(call layout,lane,flow/lib/report_timing.tcl,place_shift_slow,$(LANE_SESSION) STAGE=placed MODE=shift CORNER=slow)
	$(call layout,lane,flow/lib/report_congestion.tcl,place_congestion,$(LANE_SESSION) STAGE=placed)
	$(call picture,lane,$(LANE)/placed.def,$(LANE)/reports/placed.png)

$(STAMPS)/lane-cts.hash: $(LANE)/placed.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_FLOW) flow/lib/cts.tcl flow/lib/scan_stitch.tcl flow/lib/spares.tcl flow/lib/ties.tcl flow/lib/clock_subtrees.tcl flow/lib/macro_captures.tcl flow/lane/scan.tcl flow/lane/clock.tcl flow/lib/repair_hold.tcl flow/lib/report_timing.tcl \
	  $(PNR_INPUTS) $(call pnr_hooks,cts cts_options report_timing) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(LANE)/cts.odb: $(STAMPS)/lane-cts.hash
	$(call layout,lane,flow/lib/cts.tcl,cts,$(LANE_SESSION))
	$(call layout,lane,flow/lib/repair_hold.tcl,cts_shift_hold,$(LANE_SESSION) STAGE=cts MODE=shift)
	$(call layout,lane,flow/lib/report_timing.tcl,cts_func_slow,$(LANE_SESSION) STAGE=cts MODE=func CORNER=slow)
	$(call layout,lane,flow/lib/report_timing.tcl,cts_func_fast,$(LANE_SESSION) STAGE=cts MODE=func CORNER=fast)
	$(call layout,lane,flow/lib/report_timing.tcl,cts_shift_fast,$(LANE_SESSION) STAGE=cts MODE=shift CORNER=fast)

$(STAMPS)/lane-route.hash: $(LANE)/cts.odb FORCE
	@$(STAMP) $@ $< $(LANE_SDC) $(LANE_FLOW) flow/lib/route.tcl flow/lib/ties.tcl flow/lib/eco_hold.tcl flow/lib/spares.tcl flow/lib/report_timing.tcl \
	  $(PNR_INPUTS) $(call pnr_hooks,route report_timing) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(LANE)/final.odb: $(STAMPS)/lane-route.hash
	$(call layout,lane,flow/lib/route.tcl,route,$(LANE_SESSION))
	$(call layout,lane,flow/lib/eco_hold.tcl,eco_func,$(LANE_SESSION) MODE=func)
	$(call layout,lane,flow/lib/eco_hold.tcl,eco_shift,$(LANE_SESSION) MODE=shift)
	$(call layout,lane,flow/lib/report_timing.tcl,final_func_slow,$(LANE_SESSION) STAGE=final MODE=func CORNER=slow PARASITICS=extracted)
	$(call layout,lane,flow/lib/report_timing.tcl,final_func_fast,$(LANE_SESSION) STAGE=final MODE=func CORNER=fast PARASITICS=extracted)
	$(call layout,lane,flow/lib/report_timing.tcl,final_shift_slow,$(LANE_SESSION) STAGE=final MODE=shift CORNER=slow PARASITICS=extracted)
	$(call layout,lane,flow/lib/report_timing.tcl,final_shift_fast,$(LANE_SESSION) STAGE=final MODE=shift CORNER=fast PARASITICS=extracted)
	$(call picture,lane,$(LANE)/final.def,$(LANE)/reports/final.png)

# the routed netlist, DEF and extraction come with the routed database
$(LANE)/final.v $(LANE)/final.def $(LANE)/final.spef: $(LANE)/final.odb ;

# layout stream: the routed DEF with the kit's cells and macros merged in
.PHONY: lane-gds
lane-gds: $(LANE)/final.gds

$(LANE)/final.gds: $(LANE)/final.odb flow/lib/write_gds.py
	@echo "lane: gds"
	@$(PYTHON_EXE) flow/lib/write_gds.py $(LANE)/final.def $@ > $(LANE)/logs/gds.log 2>&1 || { tail -5 $(LANE)/logs/gds.log; exit 1; }

# floorplan and scan targets: $(call check,DEF,STAGE,REPORT)
define check
	@CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_SETUP=flow/lane/setup.tcl \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/check_floorplan.tcl 2>&1 \
	  | tee $(3) | grep -E "^(FAIL|CHECK summary)"; exit $${PIPESTATUS[0]}
endef

.PHONY: lane-check-floorplan lane-check-place lane-check-cts
lane-check-floorplan: $(LANE)/floorplan.odb
	$(call check,$(LANE)/floorplan.def,floorplan,$(LANE)/reports/check_floorplan.txt)

lane-check-place: $(LANE)/placed.odb
	$(call check,$(LANE)/placed.def,place,$(LANE)/reports/check_place.txt)

lane-check-cts: $(LANE)/cts.odb
	$(call check,$(LANE)/cts.def,cts,$(LANE)/reports/check_cts.txt)

# equivalence of the placed netlist with the RTL
.PHONY: lane-equiv
lane-equiv: $(LANE)/equiv/report.json

$(STAMPS)/lane-equiv.hash: $(LANE)/placed.odb FORCE
	@$(STAMP) $@ $(LANE)/placed.v $(LANE)/synth.v $(LANE_RTL) $(EQUIV_INPUTS) -- "$(EQUIV_VERSION)" "$(KIT_SETTINGS)"

$(LANE)/equiv/report.json: $(STAMPS)/lane-equiv.hash
	@mkdir -p $(LANE)/logs
	@echo "lane: equivalence of the placed netlist with the RTL"
	@$(EQUIV) lane $(LANE)/placed.v $(LANE)/stages $(LANE)/equiv core_clk -- $(LANE_RTL) > $(LANE)/logs/equiv.log 2>&1 \
	  || { tail -5 $(LANE)/logs/equiv.log; exit 1; }
	@grep -h "Verdict" $(LANE)/logs/equiv.log | cut -c1-160

# views for the top
$(STAMPS)/lane-abstract.hash: $(LANE)/final.odb FORCE
	@$(STAMP) $@ $< constraints/lane.func.sdc $(LANE_FLOW) flow/lib/write_views.tcl $(PNR_INPUTS) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(LANE)/views.sdc: $(STAMPS)/lane-abstract.hash
	@grep -v set_driving_cell constraints/lane.func.sdc > $@

$(LANE)/lane.lef: $(LANE)/views.sdc
	$(call layout,lane,flow/lib/write_views.tcl,views_lef,$(LANE_SESSION) VIEW=lef)

$(LANE)/lane_%.lib: $(LANE)/views.sdc
	$(call layout,lane,flow/lib/write_views.tcl,views_$*,$(LANE_SESSION) VIEW=$*)

# The lane's budget views, which the top's layout reads, are written again only when a release takes a new lane.
BUDGET_RELEASE ?= 1.6
.PHONY: lane-budget-views
lane-budget-views: lane-abstract
	@python3 flow/lib/budget_views.py $(LANE) flow/channelizer/lane_budget $(BUDGET_RELEASE)

# The lane as built must keep the insertion of its budget views within the tolerance that the top's latency matching
# allows (flow/channelizer/setup.tcl); sign-off and the flat checks hold the rest of the lane's boundary.
LANE_INSERTION_TOLERANCE := 0.06
.PHONY: lane-budget-check
lane-budget-check: lane-abstract
	@echo "lane: insertion against the budget views"
	@python3 flow/lib/budget_views.py --check $(LANE) flow/channelizer/lane_budget $(LANE_INSERTION_TOLERANCE)

# pin order of the lane's edges, from the placed lane
.PHONY: lane-pin-order
lane-pin-order: $(LANE)/pin_order.csv

$(LANE)/pin_order.csv: $(LANE)/placed.odb flow/lib/write_pin_order.tcl
	@mkdir -p $(LANE)/logs
	@PIN_DEF=$(LANE)/placed.def PIN_ORDER=$@ openroad -threads $(THREADS) -no_splash -exit flow/lib/write_pin_order.tcl \
	  > $(LANE)/logs/pin_order.log 2>&1 || { tail -5 $(LANE)/logs/pin_order.log; exit 1; }
	@echo "lane: pin order in $@"

FORCE:

-include flow/channelizer/channelizer.mk
include flow/scan.mk
include flow/checks.mk

# small pictures of the routed levels for the run records, from the current build
.PHONY: runs-pictures
runs-pictures: lane-route channelizer-route
	@QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=2.5 PICTURE_DEF=$(LANE)/final.def PICTURE_PNG=runs/lane_routed.png \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(LANE)/logs/picture_runs.log 2>&1
	@QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=5 PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=runs/channelizer_routed.png \
	  MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(LANE)/logs/picture_runs_top.log 2>&1

# spare clusters and revision code cells on both routed levels, for the run records
# The script fails on a DEF without spare cells, so the pictures cannot come from a layout that lost them.
SPARES_PICTURE := $(PYTHON_EXE) flow/lib/picture_spares.py
.PHONY: spares-picture
spares-picture: $(LANE)/final.def $(TOP)/final.def flow/lib/picture_spares.py
	@$(SPARES_PICTURE) $(LANE)/final.def runs/lane_spares.png $(CELL_LEF) $(MACRO_LEFS) --width 1600 \
	  > $(LANE)/logs/picture_spares.log 2>&1 || { tail -5 $(LANE)/logs/picture_spares.log; exit 1; }
	@tail -2 $(LANE)/logs/picture_spares.log
	@$(SPARES_PICTURE) $(TOP)/final.def runs/channelizer_spares.png $(CELL_LEF) $(MACRO_LEFS) \
	  $(LANE_VIEWS)/lane.lef --width 2400 > $(TOP)/logs/picture_spares.log 2>&1 \
	  || { tail -5 $(TOP)/logs/picture_spares.log; exit 1; }
	@tail -2 $(TOP)/logs/picture_spares.log

# checks of every landing
SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: ci model-check function-check early-check sim
ci: model-check grade-designs-check function-check sim latency-check xcheck gate-test-check shadow-check rotation-check excursion-check \
  reset-domains-check lane-place lane-equiv \
  lane-scan-check early-check revision-check eco-scripts-check

# every bench run in the four-state simulator
sim:
	@echo "bench: four-state simulation of every run"
	@$(SIM) designs/channelizer.json $(BUILD)/sim

model-check:
	@echo "model: self-checks and test cases"
	@python3 -m unittest discover -s model -q
	@python3 model/make_cases.py --check

# The scripts that the build and the checks use are tried here on small inputs that the tests write: the LEF pin
# comparison and the bench cause script of flow/eco, and the layout report scripts of flow/lib.
.PHONY: eco-scripts-check eco-scripts-kept
eco-scripts-check:
	@echo "scripts: LEF pin and bench cause scripts on small inputs"
	@cd flow/eco && python3 -m unittest -q test_eco_scripts.LefPins test_eco_scripts.BenchCauses
	@echo "layout reports: buffer trees, cell area, scan leaves, hold correlation, budget view and path class scripts on small inputs"
	@python3 -m unittest discover -s flow/lib -p 'test_lib_scripts.py' -q

# The scripts of earlier ECOs, which no build or check of this layout runs: the cone script of release 1.2's ECO
# (commit 3a3c52a) and the splice, antenna, placed DEF and mask scripts of release 1.4's metal-only ECO (commit
# 8391fe4), kept for the next ECO and tried here on small inputs, outside CI.
eco-scripts-kept:
	@echo "kept ECO scripts: cone, splice, antenna and mask scripts on small inputs"
	@cd flow/eco && python3 -m unittest -q test_eco_scripts.Cones test_eco_scripts.SpliceRoutes test_eco_scripts.AntennaRatios
	@$(PYTHON_EXE) -m unittest discover -s flow/eco -p 'test_compare_masks.py' -q

# The 150 MHz configurations run the bench at that grade's period on the same RTL, whose mutants and coverage the
# 137.5 MHz ones judge.
CI_FUNCTION_150 := lock,design,bench
function-check:
	signoff run signoff/lane.toml --only $(CI_FUNCTION) -j 8 --out $(SIGNOFF_OUT)/lane.function
	signoff run signoff/channelizer.toml --only $(CI_FUNCTION) -j 8 --out $(SIGNOFF_OUT)/channelizer.function
	signoff run signoff/lane_150.toml --only $(CI_FUNCTION_150) -j 8 --out $(SIGNOFF_OUT)/lane_150.function
	signoff run signoff/channelizer_150.toml --only $(CI_FUNCTION_150) -j 8 --out $(SIGNOFF_OUT)/channelizer_150.function

# the 150 MHz design descriptions against their generator
.PHONY: grade-designs-check
grade-designs-check:
	@python3 flow/lib/grade_designs.py --check

# whole sign-off: both levels to GDS, the sign-off command on each level, then the project's own checks on the netlists
# and parasitics of those runs; run it as make -k signoff, so that every check reports. SIGNOFF_FLAGS=--record writes
# the runs' figures to runs/signoff.csv, as a release run does.
SIGNOFF_FLAGS ?=
# Both speed grades are signed off side by side, each configuration in a folder of its own; the top's at each grade
# reads the lane's run at that grade.
signed = CHECK_GRADE=$(1) CHECK_PARASITICS=$(SIGNOFF_OUT) \
  CHECK_TOP_NETLIST=$(SIGNOFF_OUT)/$(call grade_config_$(1),channelizer)/layout/final.v \
  CHECK_LANE_NETLIST=$(SIGNOFF_OUT)/$(call grade_config_$(1),lane)/layout/final.v
SIGNOFF_CONFIGS := lane lane_150 channelizer channelizer_150
.PHONY: signoff signoff-lane signoff-channelizer own-checks flat-checks $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
signoff: signoff-lane signoff-channelizer own-checks

signoff-lane: lane-gds lane-abstract
	$(MAKE) -k -j 2 signoff-run-lane signoff-run-lane_150

signoff-channelizer: channelizer-gds
	$(MAKE) -k -j 2 signoff-run-channelizer signoff-run-channelizer_150

$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	signoff run signoff/$*.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

# The flat checks are a prerequisite of their own, so that make -k runs them when another check fails.
own-checks: lane-scan-check channelizer-scan-check sync-exception-check latency-check xcheck gate-test-check shadow-check \
  excursion-check reset-domains-check \
  rotation-check channelizer-check-place lane-check-cts channelizer-check-cts revision-check-final pins-check \
  hold-buffer-modes layout-report lane-budget-check flat-checks

.PHONY: revision-check-final
revision-check-final:
	$(MAKE) REVISION_NETLIST=$(SIGNOFF_OUT)/channelizer/layout/final.v revision-check

# the flat checks at both grades, side by side
FLAT_CHECKS := lane-clock-skew clock-skew gray-spread flat-timing boundary-hold power-groups netlist-bench
.PHONY: $(addprefix flat-checks-,$(GRADES))
flat-checks:
	$(MAKE) -k -j 2 $(addprefix flat-checks-,$(GRADES))

$(addprefix flat-checks-,$(GRADES)): flat-checks-%:
	$(MAKE) -k $(call signed,$*) $(FLAT_CHECKS)

# power by group from the sign-off runs' power checks at a grade; the top counts each lane with the lane's own run
POWER_GROUPS := python3 flow/lib/power_groups.py
.PHONY: power-groups
power-groups:
	@echo "power by group at $(CHECK_GRADE) MHz, lane and top, from the sign-off runs"
	@$(POWER_GROUPS) lane $(SIGNOFF_OUT)/$(call check_config,lane)/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/$(call check_config,lane)/report.json
	@$(POWER_GROUPS) channelizer $(SIGNOFF_OUT)/$(call check_config,channelizer)/power/instances.tsv \
	  --lane $(SIGNOFF_OUT)/$(call check_config,lane)/power/instances.tsv \
	  --report $(SIGNOFF_OUT)/$(call check_config,channelizer)/report.json

# The kit's extra DRC rules on the top, once on a release layout: the sign-off configuration leaves them out, as the
# sign-off command does at a release over 10,000 cells, so this run reads a copy of it with the rules switched on,
# in a folder of its own and under a time limit.
DRC_EXTRA_LIMIT ?= 3h
DRC_EXTRA_OUT := $(SIGNOFF_OUT)/channelizer.drc_extra
.PHONY: drc-extra
drc-extra: channelizer-gds
	@mkdir -p $(SIGNOFF_OUT)
	@sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 3/patience = 12/' signoff/channelizer.common.toml \
	  > $(SIGNOFF_OUT)/channelizer_drc_extra.common.toml
	@{ echo 'name = "channelizer"'; sed -e 's#signoff/channelizer.common.toml#$(SIGNOFF_OUT)/channelizer_drc_extra.common.toml#' \
	  signoff/channelizer.toml; } > $(SIGNOFF_OUT)/channelizer_drc_extra.toml
	@grep -q '^extra_rules = true' $(SIGNOFF_OUT)/channelizer_drc_extra.common.toml || { echo "drc-extra: rules not switched on"; exit 1; }
	@grep -q 'channelizer_drc_extra.common.toml' $(SIGNOFF_OUT)/channelizer_drc_extra.toml || { echo "drc-extra: copy not included"; exit 1; }
	timeout $(DRC_EXTRA_LIMIT) signoff run $(SIGNOFF_OUT)/channelizer_drc_extra.toml --only drc --out $(DRC_EXTRA_OUT)

# The kit's density rules on both levels, once on a release layout. They judge the metal and active fill that chip
# integration adds, which the blocks do not carry, so the sign-off configurations leave them out. Each run reads a
# copy of its level's configuration with them switched on, in a folder of its own and under a time limit. The lane's
# extra rules, which its sign-off runs, are left out here as they are at the top.
DRC_DENSITY_LIMIT ?= 2h
.PHONY: drc-density drc-density-lane drc-density-channelizer
drc-density: drc-density-lane drc-density-channelizer

drc-density-lane: lane-gds
	@mkdir -p $(SIGNOFF_OUT)
	@{ echo 'name = "lane"'; cat signoff/lane.toml; printf '\n[decks]\ndensity = true\nextra_rules = false\n'; } \
	  > $(SIGNOFF_OUT)/lane_drc_density.toml
	timeout $(DRC_DENSITY_LIMIT) signoff run $(SIGNOFF_OUT)/lane_drc_density.toml --only drc --out $(SIGNOFF_OUT)/lane.drc_density

drc-density-channelizer: channelizer-gds
	@mkdir -p $(SIGNOFF_OUT)
	@sed -e 's/^\[decks\]$$/[decks]\ndensity = true/' signoff/channelizer.common.toml > $(SIGNOFF_OUT)/channelizer_drc_density.common.toml
	@{ echo 'name = "channelizer"'; sed -e 's#signoff/channelizer.common.toml#$(SIGNOFF_OUT)/channelizer_drc_density.common.toml#' \
	  signoff/channelizer.toml; } > $(SIGNOFF_OUT)/channelizer_drc_density.toml
	@grep -q '^density = true' $(SIGNOFF_OUT)/channelizer_drc_density.common.toml || { echo "drc-density: rules not switched on"; exit 1; }
	@grep -q 'channelizer_drc_density.common.toml' $(SIGNOFF_OUT)/channelizer_drc_density.toml || { echo "drc-density: copy not included"; exit 1; }
	timeout $(DRC_DENSITY_LIMIT) signoff run $(SIGNOFF_OUT)/channelizer_drc_density.toml --only drc \
	  --out $(SIGNOFF_OUT)/channelizer.drc_density

early-check: lane-place channelizer-synth
	signoff run signoff/lane.toml --early $(LANE)/placed.def --out $(SIGNOFF_OUT)/lane.early
	signoff run signoff/channelizer.toml --early $(BUILD)/channelizer/synth.v --out $(SIGNOFF_OUT)/channelizer.early

include flow/handoff.mk
