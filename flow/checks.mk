# flat checks of the routed levels
# The top is timed with each lane's own netlist and parasitics in place of the lane's views. The inputs can be
# pointed at copies, for example CHECK_LANE_SPEF=build/lane_copy/final.spef.
CHECKS := $(BUILD)/checks
# The flat checks judge one speed grade at a time, CHECK_GRADE (the flow's by default), in a folder of its own, with
# that grade's constraint variables and, under CHECK_PARASITICS, that grade's sign-off runs.
CHECK_GRADE ?= $(FLOW_GRADE)
GRADE_CHECKS := $(CHECKS)/grade_$(CHECK_GRADE)
CHECK_GRADE_ENV := $(call grade_env,$(CHECK_GRADE))
check_config = $(call grade_config_$(CHECK_GRADE),$(1))
CHECK_TOP_NETLIST ?= $(BUILD)/channelizer/final.v
CHECK_TOP_SPEF ?= $(BUILD)/channelizer/final.spef
CHECK_LANE_NETLIST ?= $(BUILD)/lane/final.v
CHECK_LANE_SPEF ?= $(BUILD)/lane/final.spef

# limits in ns: skew and insertion delay of each clock, and the arrival spread of a Gray pointer bus
CLOCK_LIMITS := core_clk 0.7 5.1 rx0_clk 0.5 2.7 rx1_clk 0.5 2.7 rx2_clk 0.5 2.7 apb_pclk 0.5 2.7
# The lane alone is held to its share of the core clock's skew.
LANE_CLOCK_LIMITS := core_clk 0.2 5.1
# The macros' clock pins lead the registers that capture their reads, so the skew report lists them apart from the
# balanced tree, and the skew with them is held to the requirements' 0.7 ns at both levels.
SCHEDULED_SINKS := */A_CLK
SCHEDULED_SKEW_LIMIT := 0.7
# spare flops among the core clock's sinks, one a cluster: 20 in a lane, 30 in the top's bands and 110 in the flat top
LANE_SPARE_FLOPS := 20
TOP_SPARE_FLOPS := 110
GRAY_SPREAD_LIMIT := 1.0
GRAY_BUSES := 6
GRAY_BITS := 5
GRAY_LIMITS = GRAY_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT) GRAY_BUSES=$(GRAY_BUSES) GRAY_BITS=$(GRAY_BITS)

# With CHECK_PARASITICS set to a folder of sign-off runs, each corner reads that run's extraction (maximum RC at
# the slow corner, minimum at the fast one) in place of the flow's nominal one.
CHECK_PARASITICS ?=
corner_spef_slow := slow_1p08V_125C.spef
corner_spef_fast := fast_1p32V_m40C.spef
top_spef = $(if $(CHECK_PARASITICS),$(CHECK_PARASITICS)/$(call check_config,channelizer)/parasitics/$(corner_spef_$(1)),$(CHECK_TOP_SPEF))
lane_spef = $(if $(CHECK_PARASITICS),$(CHECK_PARASITICS)/$(call check_config,lane)/parasitics/$(corner_spef_$(1)),$(CHECK_LANE_SPEF))

# Every check reads parasitics for all of the block's wires: DEVELOP=1, which lets them go, is for trials by hand.
FLAT_TOP = BLOCK=channelizer BLOCK_DIR=flow/channelizer RESULTS=$(GRADE_CHECKS)/channelizer DEVELOP=0 \
  NETLIST=$(CHECK_TOP_NETLIST) SPEF=$(call top_spef,$(1)) LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_SPEF=$(call lane_spef,$(1)) \
  SDC_FUNC=constraints/channelizer.func.sdc SDC_SHIFT=constraints/channelizer.shift.sdc
FLAT_TOP_INPUTS := $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)
FLAT_LANE = BLOCK=lane BLOCK_DIR=flow/lane RESULTS=$(GRADE_CHECKS)/lane DEVELOP=0 \
  NETLIST=$(CHECK_LANE_NETLIST) SPEF=$(call lane_spef,$(1)) \
  SDC_FUNC=constraints/lane.func.sdc SDC_SHIFT=constraints/lane.shift.sdc
FLAT_LANE_INPUTS := $(CHECK_LANE_NETLIST)

# check session: $(call flat_check,LEVEL,SCRIPT,LOG,VARIABLES)
define flat_check
	@mkdir -p $(GRADE_CHECKS)/$(1)/logs
	@echo "$(1) at $(CHECK_GRADE) MHz: $(3)"
	@$(CHECK_GRADE_ENV) $(4) $(PNR) $(2) > $(GRADE_CHECKS)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(GRADE_CHECKS)/$(1)/logs/$(3).log; exit 1; }
	@! grep -E "$(CONSTRAINT_FAULTS)" $(GRADE_CHECKS)/$(1)/logs/$(3).log || { echo "$(1): $(3): constraint fault"; exit 1; }
	@grep -E "^PASS " $(GRADE_CHECKS)/$(1)/logs/$(3).log
endef

# one target for each mode and corner: flat-timing-func-slow and so on
FLAT_TIMING_RUNS := flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast
CLOCK_SKEW_RUNS := clock-skew-slow clock-skew-fast
GRAY_SPREAD_RUNS := gray-spread-slow gray-spread-fast
LANE_CLOCK_SKEW_RUNS := lane-clock-skew-slow lane-clock-skew-fast

.PHONY: flat-timing clock-skew gray-spread lane-clock-skew
.PHONY: $(FLAT_TIMING_RUNS) $(CLOCK_SKEW_RUNS) $(GRAY_SPREAD_RUNS) $(LANE_CLOCK_SKEW_RUNS)
flat-timing: $(FLAT_TIMING_RUNS)
clock-skew: $(CLOCK_SKEW_RUNS)
gray-spread: $(GRAY_SPREAD_RUNS)
lane-clock-skew: $(LANE_CLOCK_SKEW_RUNS)

$(FLAT_TIMING_RUNS): flat-timing-%: $(FLAT_TOP_INPUTS)
	$(call flat_check,channelizer,flow/lib/flat_timing.tcl,flat_timing_$*,$(call FLAT_TOP,$(word 2,$(subst -, ,$*))) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)))

$(CLOCK_SKEW_RUNS): clock-skew-%: $(FLAT_TOP_INPUTS)
	$(call flat_check,channelizer,flow/lib/clock_skew.tcl,clock_skew_$*,$(call FLAT_TOP,$*) MODE=func CORNER=$* CLOCK_LIMITS="$(CLOCK_LIMITS)" SPARE_FLOPS=$(TOP_SPARE_FLOPS) SCHEDULED_SINKS="$(SCHEDULED_SINKS)" SCHEDULED_SKEW_LIMIT=$(SCHEDULED_SKEW_LIMIT))

$(GRAY_SPREAD_RUNS): gray-spread-%: $(FLAT_TOP_INPUTS)
	$(call flat_check,channelizer,flow/lib/gray_spread.tcl,gray_spread_$*,$(call FLAT_TOP,$*) MODE=func CORNER=$* $(GRAY_LIMITS))

# the top's earliest data at the lanes' inputs against the lanes' input hold budget, flat at the fast corner
LANE_INPUT_HOLD_BUDGET := 0.05
.PHONY: boundary-hold
boundary-hold: $(FLAT_TOP_INPUTS)
	$(call flat_check,channelizer,flow/lib/boundary_hold.tcl,boundary_hold_fast,$(call FLAT_TOP,fast) MODE=func CORNER=fast LANE_INPUT_HOLD_BUDGET=$(LANE_INPUT_HOLD_BUDGET))

$(LANE_CLOCK_SKEW_RUNS): lane-clock-skew-%: $(FLAT_LANE_INPUTS)
	$(call flat_check,lane,flow/lib/clock_skew.tcl,clock_skew_$*,$(call FLAT_LANE,$*) MODE=func CORNER=$* CLOCK_LIMITS="$(LANE_CLOCK_LIMITS)" SPARE_FLOPS=$(LANE_SPARE_FLOPS) SCHEDULED_SINKS="$(SCHEDULED_SINKS)" SCHEDULED_SKEW_LIMIT=$(SCHEDULED_SKEW_LIMIT))

# forced disagreements and deposited counts, which the main bench cannot make because it never reaches inside the
# design
shadow-check:
	@echo "bench: shadow counters under a forced disagreement, at saturation and at clearing writes"
	@$(SIM_ONE) designs/channelizer.json $(SIM_EXTRA) shadow_tb tb/shadow_tb.sv; status=$$?; \
	  grep -E "^(disagreement|after saturation|SHADOW_MISMATCH|remap while held|FAIL)" $(SIM_EXTRA)/shadow_tb.log; \
	  exit $$status

# the main bench on the routed netlists, with the lane's netlist in place of its RTL
# Every failing check fails the target unless BENCH_CAUSES names a causes file that explains it (see
# flow/eco/bench_causes.py). The simulator's status is 1 when a run fails, which the cause script then judges.
NETLIST_BENCH := $(GRADE_CHECKS)/netlist_bench
BENCH_CAUSES ?=
.PHONY: netlist-bench
netlist-bench: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) flow/eco/bench_causes.py
	@echo "bench at $(CHECK_GRADE) MHz: every run of the main bench on $(CHECK_TOP_NETLIST) with $(CHECK_LANE_NETLIST)"
	@rm -rf $(NETLIST_BENCH)
	@mkdir -p $(NETLIST_BENCH)
	@python3 -c 'import json, sys; design = json.load(open("designs/$(call check_config,channelizer).json")); \
	  design["files"] = ["rtl/chn_pkg.sv", sys.argv[1], sys.argv[2]]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) $(NETLIST_BENCH)/design.json
	@$(SIM) $(NETLIST_BENCH)/design.json $(NETLIST_BENCH)/runs > $(NETLIST_BENCH)/summary.txt; \
	  status=$$?; tail -1 $(NETLIST_BENCH)/summary.txt; [ $$status -le 1 ] || { echo "bench: the simulator stopped ($$status)"; exit 1; }
	@python3 flow/eco/bench_causes.py $(NETLIST_BENCH)/runs $(NETLIST_BENCH)/summary.txt \
	  $(if $(BENCH_CAUSES),--causes $(BENCH_CAUSES)) | tee $(NETLIST_BENCH)/causes.txt; exit $${PIPESTATUS[0]}

# outlines, LEF pins and pin order of both levels against release 1.2's hand-off views, which releases 1.3 to 1.5
# keep, and the macros' and lanes' places against release 1.4's (flow/release14, from run R5)
# PINS_TOP and PINS_LANE may name other folders with channelizer.lef, lane.lef, pin_order.csv and final.def. Every
# comparison prints its line before the target fails.
RELEASE12 := flow/release12
PINS_TOP ?= $(TOP)
PINS_LANE ?= $(LANE)
.PHONY: pins-check
pins-check: $(PINS_TOP)/channelizer.lef $(PINS_TOP)/pin_order.csv $(PINS_LANE)/lane.lef $(PINS_LANE)/pin_order.csv \
  $(PINS_TOP)/final.def $(PINS_LANE)/final.def flow/eco/lef_pins.py flow/lib/macro_places.py
	@echo "pins: both levels against release 1.2 in $(RELEASE12), macro places against release 1.4 in flow/release14"
	@status=0; \
	  for level in channelizer:$(PINS_TOP) lane:$(PINS_LANE); do \
	    name=$${level%%:*}; folder=$${level#*:}; \
	    if difference=$$(cmp $$folder/pin_order.csv $(RELEASE12)/$${name}_pin_order.csv 2>&1); then \
	      echo "pass $$name pin order equal to release 1.2's ($$(grep -vc '^#' $$folder/pin_order.csv) rows)"; \
	    else echo "FAIL $$name pin order: $$difference"; status=1; fi; \
	    python3 flow/eco/lef_pins.py $$folder/$$name.lef $(RELEASE12)/$$name.lef || status=1; \
	    python3 flow/lib/macro_places.py $$folder/final.def --compare flow/release14/$${name}_macro_places.txt || status=1; \
	  done; exit $$status

# hold buffers and delay cells of each routed level by the mode that times them (run H1's count): every cell that the
# hold repairs named hold<N>, from the final DEF, timed on the flow's extraction at the typical corner in both modes
.PHONY: hold-buffer-modes hold-buffer-modes-lane hold-buffer-modes-channelizer
hold-buffer-modes: hold-buffer-modes-lane hold-buffer-modes-channelizer

hold-buffer-modes-lane: $(LANE)/final.odb flow/lib/hold_buffer_modes.tcl
	@mkdir -p $(CHECKS)/hold_modes
	@grep -oE '^    - hold[0-9]+ ' $(LANE)/final.def | awk '{print $$2}' > $(CHECKS)/hold_modes/lane.txt
	@echo "hold cells of the lane by mode: $$(wc -l < $(CHECKS)/hold_modes/lane.txt) cells"
	@BLOCK=lane BLOCK_DIR=flow/lane RESULTS=$(LANE) $(LANE_SESSION) HOLD_BUFFERS=$(CHECKS)/hold_modes/lane.txt \
	  $(PNR) flow/lib/hold_buffer_modes.tcl > $(CHECKS)/hold_modes/lane.log 2>&1 || { tail -5 $(CHECKS)/hold_modes/lane.log; exit 1; }
	@grep -E "^(hold buffers|timed|shift only|endpoints all)" $(CHECKS)/hold_modes/lane.log

hold-buffer-modes-channelizer: $(TOP)/final.odb flow/lib/hold_buffer_modes.tcl
	@mkdir -p $(CHECKS)/hold_modes
	@grep -oE '^    - hold[0-9]+ ' $(TOP)/final.def | awk '{print $$2}' > $(CHECKS)/hold_modes/channelizer.txt
	@echo "hold cells of the top by mode: $$(wc -l < $(CHECKS)/hold_modes/channelizer.txt) cells"
	@BLOCK=channelizer BLOCK_DIR=flow/channelizer RESULTS=$(TOP) $(TOP_SESSION) HOLD_BUFFERS=$(CHECKS)/hold_modes/channelizer.txt \
	  $(PNR) flow/lib/hold_buffer_modes.tcl > $(CHECKS)/hold_modes/channelizer.log 2>&1 \
	  || { tail -5 $(CHECKS)/hold_modes/channelizer.log; exit 1; }
	@grep -E "^(hold buffers|timed|shift only|endpoints all)" $(CHECKS)/hold_modes/channelizer.log

# the layout's cells by class against synthesis, its standard-cell area, and its scan hops by clock leaf, at both
# levels, from the routed DEFs; the scan report fails where a scan input traces to no flop
.PHONY: layout-report
layout-report: $(LANE)/final.def $(TOP)/final.def flow/lib/cell_classes.py flow/lib/cell_area.py flow/lib/scan_leaves.py
	@mkdir -p $(CHECKS)/layout
	@for level in lane:$(LANE) channelizer:$(TOP); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  python3 flow/lib/cell_classes.py $$folder/synth.v $$folder/final.def > $(CHECKS)/layout/$${name}_classes.txt || exit 1; \
	  python3 flow/lib/cell_area.py $$folder/final.def $(CELL_LEF) > $(CHECKS)/layout/$${name}_area.txt || exit 1; \
	  python3 flow/lib/scan_leaves.py $$folder/final.def > $(CHECKS)/layout/$${name}_scan_leaves.txt || { cat $(CHECKS)/layout/$${name}_scan_leaves.txt; exit 1; }; \
	  echo "$$name: $$(grep '^function cells ' $(CHECKS)/layout/$${name}_classes.txt | head -1)"; \
	  echo "$$name: $$(cat $(CHECKS)/layout/$${name}_area.txt)"; \
	  sed -n '2,4p' $(CHECKS)/layout/$${name}_scan_leaves.txt | sed "s/^/$$name: scan hops, /"; \
	done
