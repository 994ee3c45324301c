# channelizer top level
TOP := $(BUILD)/channelizer

# The lane is a hardened block here: synthesis and layout read its LEF and Liberty views, never its RTL. They read the
# lane's budget views (flow/channelizer/lane_budget, written by make lane-budget-views from a release's routed lane),
# not the views of the lane as built, so that a lane change within its budgets leaves the top's layout as it is; the
# sign-off configurations and the flat checks time the top with the lane as built. LANE_VIEWS may name another folder
# with lane.lef and lane_CORNER.lib.
LANE_BUDGET := flow/channelizer/lane_budget
LANE_VIEWS ?= $(LANE_BUDGET)
TOP_RTL := $(filter-out rtl/lane.sv,$(shell python3 flow/lib/rtl_files.py channelizer rtl))
TOP_SDC := constraints/channelizer.func.sdc constraints/channelizer.shift.sdc
TOP_FLOW := flow/channelizer/setup.tcl flow/lib/common.tcl flow/channelizer/reset_budget.tcl
TOP_VIEWS := $(LANE_VIEWS)/lane.lef $(LANE_VIEWS)/lane_slow.lib $(LANE_VIEWS)/lane_fast.lib $(LANE_VIEWS)/lane_typ.lib
TOP_KIT := MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" LIBS_SLOW="$(LIBS_SLOW) $(LANE_VIEWS)/lane_slow.lib" \
  LIBS_FAST="$(LIBS_FAST) $(LANE_VIEWS)/lane_fast.lib" LIBS_TYP="$(LIBS_TYP) $(LANE_VIEWS)/lane_typ.lib"
TOP_SESSION := SDC_FUNC=constraints/channelizer.func.sdc SDC_SHIFT=constraints/channelizer.shift.sdc $(TOP_KIT)

# picture session with the lane's LEF: $(call top_picture,DEF,PNG)
define top_picture
	@$(TOP_KIT) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) openroad -threads $(THREADS) -no_splash -exit \
	  flow/lib/picture.tcl > $(TOP)/logs/picture_$(notdir $(basename $(2))).log 2>&1 || tail -5 $(TOP)/logs/picture_$(notdir $(basename $(2))).log
endef

.PHONY: channelizer-synth channelizer-floorplan channelizer-place channelizer-cts channelizer-route channelizer-gds
all: channelizer-place
channelizer-synth: $(TOP)/synth.v
channelizer-floorplan: $(TOP)/floorplan.odb channelizer-check-floorplan
channelizer-place: $(TOP)/placed.odb channelizer-check-place
channelizer-cts: $(TOP)/cts.odb
channelizer-route: $(TOP)/final.odb
channelizer-gds: $(TOP)/final.gds

$(STAMPS)/channelizer-synth.hash: $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_RTL) constraints/channelizer.func.sdc $(LANE_VIEWS)/lane_slow.lib $(SYNTH_INPUTS) \
	  -- "$(SYNTH_VERSION)" "$(KIT_SETTINGS)" "$(TOP_SYNTH_DONT_TOUCH)"

# The revision code's tie cells stay as the RTL instantiates them, used or not, so that a metal-only change can move
# a bit from one cell of its pair to the other.
TOP_SYNTH_DONT_TOUCH := u_apb_slave.u_revision_code

$(TOP)/synth.v: $(STAMPS)/channelizer-synth.hash
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "channelizer: synthesis"
	@$(TOP_KIT) SYNTH_TOP=channelizer SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/channelizer.func.sdc SYNTH_OUT=$@ \
	  SYNTH_REPORTS=$(TOP)/reports SYNTH_DONT_TOUCH="$(TOP_SYNTH_DONT_TOUCH)" $(SYNTH) > $(TOP)/logs/synth.log 2>&1 || { tail -30 $(TOP)/logs/synth.log; exit 1; }

$(STAMPS)/channelizer-floorplan.hash: $(TOP)/synth.v FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/channelizer/floorplan.tcl \
	  flow/channelizer/pdn.tcl flow/lib/report_cells.tcl $(PNR_INPUTS) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(TOP)/floorplan.odb: $(STAMPS)/channelizer-floorplan.hash
	$(call layout,channelizer,flow/lib/floorplan.tcl,floorplan,$(TOP_SESSION))
	$(call top_picture,$(TOP)/floorplan.def,$(TOP)/reports/floorplan.png)

$(STAMPS)/channelizer-place.hash: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/lib/place_regions.tcl flow/lib/macro_captures.tcl flow/lib/spares.tcl flow/lib/ties.tcl flow/lib/fanout_tree.tcl flow/lib/revision_code.tcl flow/lib/report_timing.tcl \
	  flow/lib/report_congestion.tcl $(PNR_INPUTS) $(call pnr_hooks,place report_timing) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(TOP)/placed.odb: $(STAMPS)/channelizer-place.hash
	$(call layout,channelizer,flow/lib/place_regions.tcl,place,$(TOP_SESSION))
	$(call layout,channelizer,flow/lib/report_timing.tcl,place_func_slow,$(TOP_SESSION) STAGE=placed MODE=func CORNER=slow)
	$(call layout,channelizer,flow/lib/report_timing.tcl,place_shift_slow,$(TOP_SESSION) STAGE=placed MODE=shift CORNER=slow)
	$(call layout,channelizer,flow/lib/report_congestion.tcl,place_congestion,$(TOP_SESSION) STAGE=placed)
	$(call top_picture,$(TOP)/placed.def,$(TOP)/reports/placed.png)

$(STAMPS)/channelizer-cts.hash: $(TOP)/placed.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/lib/cts.tcl flow/lib/scan_stitch.tcl flow/lib/spares.tcl flow/lib/ties.tcl flow/channelizer/pre_cts.tcl flow/channelizer/scan.tcl \
	  flow/channelizer/clock.tcl flow/channelizer/matching.tcl flow/lib/clock_subtrees.tcl flow/lib/macro_captures.tcl flow/lib/repair_hold.tcl flow/lib/report_timing.tcl $(PNR_INPUTS) $(call pnr_hooks,cts cts_options report_timing) \
	  -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(TOP)/cts.odb: $(STAMPS)/channelizer-cts.hash
	$(call layout,channelizer,flow/lib/cts.tcl,cts,$(TOP_SESSION))
	$(call layout,channelizer,flow/lib/repair_hold.tcl,cts_shift_hold,$(TOP_SESSION) STAGE=cts MODE=shift)
	$(call layout,channelizer,flow/lib/report_timing.tcl,cts_func_slow,$(TOP_SESSION) STAGE=cts MODE=func CORNER=slow)
	$(call layout,channelizer,flow/lib/report_timing.tcl,cts_func_fast,$(TOP_SESSION) STAGE=cts MODE=func CORNER=fast)
	$(call layout,channelizer,flow/lib/report_timing.tcl,cts_shift_fast,$(TOP_SESSION) STAGE=cts MODE=shift CORNER=fast)

$(STAMPS)/channelizer-route.hash: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $< $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/lib/route.tcl flow/lib/spares.tcl flow/lib/ties.tcl flow/lib/eco_hold.tcl flow/channelizer/pre_route.tcl flow/channelizer/post_global_route.tcl \
	  flow/channelizer/matching.tcl flow/channelizer/eco_clock.tcl flow/lib/extract_def.tcl flow/lib/report_timing.tcl \
	  $(PNR_INPUTS) $(call pnr_hooks,route report_timing) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)" "$(EXTRACT_VERSION)"

# extraction by the open tool: $(call top_extract,DEF,SPEF,LOG)
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)
define top_extract
	@echo "channelizer: $(3)"
	@$(TOP_KIT) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -threads $(THREADS) -no_splash -exit flow/lib/extract_def.tcl \
	  > $(TOP)/logs/$(3).log 2>&1 || { tail -20 $(TOP)/logs/$(3).log; exit 1; }
endef

# After the route, the clock groups are matched again on the open tool's extraction, and checked once the hold ECOs
# are in.
$(TOP)/final.odb: $(STAMPS)/channelizer-route.hash
	$(call layout,channelizer,flow/lib/route.tcl,route,$(TOP_SESSION))
	$(call top_extract,$(TOP)/final.def,$(TOP)/match.spef,extract_route)
	$(call layout,channelizer,flow/channelizer/eco_clock.tcl,eco_clock,$(TOP_SESSION) MATCH_SPEF=$(TOP)/match.spef ECO_CLOCK=apply)
	$(call layout,channelizer,flow/lib/eco_hold.tcl,eco_func,$(TOP_SESSION) MODE=func)
	$(call layout,channelizer,flow/lib/eco_hold.tcl,eco_shift,$(TOP_SESSION) MODE=shift)
	$(call top_extract,$(TOP)/final.def,$(TOP)/match.spef,extract_final)
	$(call layout,channelizer,flow/channelizer/eco_clock.tcl,clock_groups,$(TOP_SESSION) MATCH_SPEF=$(TOP)/match.spef ECO_CLOCK=report)
	$(call layout,channelizer,flow/lib/report_timing.tcl,final_func_slow,$(TOP_SESSION) STAGE=final MODE=func CORNER=slow PARASITICS=extracted)
	$(call layout,channelizer,flow/lib/report_timing.tcl,final_func_fast,$(TOP_SESSION) STAGE=final MODE=func CORNER=fast PARASITICS=extracted)
	$(call layout,channelizer,flow/lib/report_timing.tcl,final_shift_slow,$(TOP_SESSION) STAGE=final MODE=shift CORNER=slow PARASITICS=extracted)
	$(call layout,channelizer,flow/lib/report_timing.tcl,final_shift_fast,$(TOP_SESSION) STAGE=final MODE=shift CORNER=fast PARASITICS=extracted)
	$(call top_picture,$(TOP)/final.def,$(TOP)/reports/final.png)

$(TOP)/final.v $(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb ;

# The lane's stream brings its drawn cells and macros along.
$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds flow/lib/write_gds.py
	@echo "channelizer: gds"
	@MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" CELL_GDS="$(CELL_GDS) $(LANE)/final.gds" \
	  $(PYTHON_EXE) flow/lib/write_gds.py $(TOP)/final.def $@ > $(TOP)/logs/gds.log 2>&1 || { tail -5 $(TOP)/logs/gds.log; exit 1; }

# floorplan checks: $(call top_check,DEF,STAGE,REPORT)
define top_check
	@$(TOP_KIT) CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_SETUP=flow/channelizer/setup.tcl openroad -threads $(THREADS) -no_splash -exit flow/channelizer/check_floorplan.tcl \
	  2>&1 | tee $(3) | grep -E "^(FAIL|CHECK summary)"; exit $${PIPESTATUS[0]}
endef

.PHONY: channelizer-check-floorplan channelizer-check-place channelizer-check-cts
channelizer-check-floorplan: $(TOP)/floorplan.odb
	$(call top_check,$(TOP)/floorplan.def,floorplan,$(TOP)/reports/check_floorplan.txt)

channelizer-check-place: $(TOP)/placed.odb
	$(call top_check,$(TOP)/placed.def,place,$(TOP)/reports/check_place.txt)

channelizer-check-cts: $(TOP)/cts.odb
	$(call top_check,$(TOP)/cts.def,cts,$(TOP)/reports/check_cts.txt)

# pin order for the neighbours, from the placed top
.PHONY: channelizer-pin-order
channelizer-pin-order: $(TOP)/pin_order.csv

$(TOP)/pin_order.csv: $(TOP)/placed.odb flow/lib/write_pin_order.tcl
	@PIN_DEF=$(TOP)/placed.def PIN_ORDER=$@ MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/write_pin_order.tcl > $(TOP)/logs/pin_order.log 2>&1 \
	  || { tail -5 $(TOP)/logs/pin_order.log; exit 1; }
	@echo "channelizer: pin order in $@"

# views of the top for the hand-off, which flow/handoff.mk gathers
.PHONY: channelizer-abstract handoff
channelizer-abstract: $(TOP)/channelizer.lef $(TOP)/channelizer_slow.lib $(TOP)/channelizer_fast.lib $(TOP)/channelizer_typ.lib

$(TOP)/views.sdc: $(TOP)/final.odb constraints/channelizer.func.sdc
	@grep -v set_driving_cell constraints/channelizer.func.sdc > $@

$(TOP)/channelizer.lef: $(TOP)/views.sdc flow/lib/write_views.tcl
	$(call layout,channelizer,flow/lib/write_views.tcl,views_lef,$(TOP_SESSION) VIEW=lef)

$(TOP)/channelizer_%.lib: $(TOP)/views.sdc flow/lib/write_views.tcl
	$(call layout,channelizer,flow/lib/write_views.tcl,views_$*,$(TOP_SESSION) VIEW=$*)

HANDOFF := $(BUILD)/handoff

# The revision code's eight bits, each from one tie cell of its pair, must reach the read data register of their bit
# (finding S4 of the design review). REVISION_NETLIST may name another netlist, such as the signed-off final one.
# The code must read REVISION, the register map's 0x03 of release 1.4, which release 1.5 keeps.
REVISION_NETLIST ?= $(TOP)/synth.v
REVISION := 0x03
.PHONY: revision-check
revision-check: $(REVISION_NETLIST)
	@echo "channelizer: revision code $(REVISION) in $(REVISION_NETLIST)"
	@python3 flow/lib/revision_check.py $(REVISION_NETLIST) | tail -1 | tee $(TOP)/revision_check.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] && grep -q "^pass revision code $(REVISION):" $(TOP)/revision_check.txt \
	  || { echo "FAIL the netlist does not read $(REVISION)"; exit 1; }

# The equivalence tool on the top's final netlist against the RTL, in func with scan_en and test_mode at 0, the lanes
# and the SRAM as boxes, every clock listed, both resets held at the start, and the scan outputs, which the chains
# rewired, left out. A synthesis of its own writes the inner stages that guide the proof; its netlist is not used.
TOP_EQUIV := $(TOP)/equiv
TOP_CLOCKS := core_clk rx0_clk rx1_clk rx2_clk apb_pclk
.PHONY: channelizer-equiv
channelizer-equiv: $(TOP)/final.odb
	@mkdir -p $(TOP_EQUIV)/synth
	@echo "channelizer: synthesis for the equivalence tool's stages"
	@$(TOP_KIT) SYNTH_TOP=channelizer SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/channelizer.func.sdc \
	  SYNTH_OUT=$(TOP_EQUIV)/synth/synth.v SYNTH_REPORTS=$(TOP_EQUIV)/synth SYNTH_STAGES=$(TOP_EQUIV)/stages \
	  SYNTH_DONT_TOUCH="$(TOP_SYNTH_DONT_TOUCH)" $(SYNTH) > $(TOP)/logs/equiv_synth.log 2>&1 \
	  || { tail -30 $(TOP)/logs/equiv_synth.log; exit 1; }
	@echo "channelizer: equivalence of the final netlist with the RTL"
	@$(TOP_KIT) EQUIV_REMOVE_PORTS="scan_out" EQUIV_RESET="rst_n=0 apb_presetn=0" $(EQUIV) channelizer $(TOP)/final.v $(TOP_EQUIV)/stages $(TOP_EQUIV)/run \
	  "$(TOP_CLOCKS)" -- $(TOP_RTL) > $(TOP)/logs/equiv.log 2>&1 || { tail -5 $(TOP)/logs/equiv.log; exit 1; }
	@grep -h "Verdict" $(TOP)/logs/equiv.log | cut -c1-160

# Reset domains of the top's synthesized netlist (Specification, Resets): no register with an asynchronous reset
# samples a register that another reset changes at once, except a synchronizer's first stage, and no such register
# drives the coefficient macro's inputs through logic alone. It reads the netlist before scan insertion, whose
# registers have their data pins alone; the lanes are blocks whose outputs change with their reset pin's roots.
.PHONY: reset-domains-check
reset-domains-check: $(TOP)/synth.v
	@echo "channelizer: reset domains of $(TOP)/synth.v"
	@python3 -m unittest discover -s flow/lib -p 'test_reset_domains.py' -q
	@python3 flow/lib/reset_domains.py $(TOP)/synth.v --top channelizer \
	  $(addprefix --liberty ,$(LIBS_SLOW) $(LANE_VIEWS)/lane_slow.lib) --static test_mode --static scan_en \
	  --first-stage '*.stage1' --macro u_coef_store.u_sram.u_macro --macro-clock A_CLK --macro-clock A_BIST_CLK
