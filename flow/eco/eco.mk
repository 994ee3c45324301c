# release 1.2: shadow diagnostics as a functional change on release 1.1's routed top
# The patches in eco/ are applied to a copy of the RTL and testbench under build/eco/src, which synthesis reads with
# the same script as release 1.1. The top of release 1.1 is built as before and is the ECO's start.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(filter-out $(ECO_SRC)/rtl/lane.sv,$(shell python3 flow/lib/rtl_files.py channelizer $(ECO_SRC)/rtl))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied
eco-synth: $(ECO)/synth.v

$(STAMPS)/eco-sources.hash: FORCE
	@mkdir -p $(STAMPS)
	@$(STAMP) $@ $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)

$(ECO_SRC)/applied: $(STAMPS)/eco-sources.hash
	@echo "eco: patched copy of the RTL and testbench"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --forward --batch --no-backup-if-mismatch < $$patch > $(ECO)/patch.log 2>&1 \
	    || { cat $(ECO)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(STAMPS)/eco-synth.hash: $(ECO_SRC)/applied $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(ECO_RTL) constraints/channelizer.func.sdc $(LANE_VIEWS)/lane_slow.lib $(SYNTH_INPUTS) \
	  -- "$(SYNTH_VERSION)" "$(KIT_SETTINGS)"

$(ECO)/synth.v: $(STAMPS)/eco-synth.hash
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "eco: synthesis of the patched RTL"
	@$(TOP_KIT) SYNTH_TOP=channelizer SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/channelizer.func.sdc SYNTH_OUT=$@ \
	  SYNTH_REPORTS=$(ECO)/reports $(SYNTH) > $(ECO)/logs/synth.log 2>&1 || { tail -30 $(ECO)/logs/synth.log; exit 1; }

# the new registers' cones, and the neighbouring core flops of release 1.1's chains where the new flops join
ECO_REGISTERS := --register 'u_core_registers.shadow_frames*' --register u_core_registers.ctrl_hold \
  --register u_remap_sequencer.frame_active --register u_remap_sequencer.frame_event \
  --reset-like 'u_core_registers.*=u_core_registers.mismatch_count[0]' \
  --reset-like 'u_remap_sequencer.*=u_remap_sequencer.mismatch_event'

$(ECO)/start_chains.json: $(TOP)/final.v flow/lib/scan_chains.py
	@mkdir -p $(ECO)/logs
	@python3 flow/lib/scan_chains.py $(TOP)/final.v $(LANE)/final.v --json $@ > $(ECO)/logs/start_chains.log 2>&1 \
	  || { tail -5 $(ECO)/logs/start_chains.log; exit 1; }

$(ECO)/cones.tcl: $(ECO)/synth.v $(TOP)/final.v $(ECO)/start_chains.json flow/eco/cones.py
	@echo "eco: cones of the new registers"
	@python3 flow/eco/cones.py $(ECO)/synth.v $(TOP)/final.v $@ $(ECO_REGISTERS) --chains $(ECO)/start_chains.json

# the ECO on release 1.1's routed top: $(call eco_layout,SCRIPT,LOG[,VARIABLES])
ECO_SESSION := $(TOP_SESSION) ECO_START=$(TOP)/final.odb ECO_CONES=$(ECO)/cones.tcl
define eco_layout
	@mkdir -p $(ECO)/logs
	@echo "eco: $(2)"
	@BLOCK=channelizer BLOCK_DIR=flow/channelizer RESULTS=$(ECO) $(ECO_SESSION) $(3) $(PNR) $(1) > $(ECO)/logs/$(2).log 2>&1 \
	  || { tail -30 $(ECO)/logs/$(2).log; exit 1; }
	@! grep -E "$(CONSTRAINT_FAULTS)" $(ECO)/logs/$(2).log || { echo "eco: $(2): constraint fault"; exit 1; }
endef

.PHONY: eco-route
eco-route: $(ECO)/final.odb

$(STAMPS)/eco-route.hash: $(ECO)/cones.tcl $(TOP)/final.odb FORCE
	@$(STAMP) $@ $< $(TOP)/final.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/eco/shadow.tcl $(PNR_INPUTS) \
	  -- "$(PNR_VERSION)" "$(KIT_SETTINGS)"

$(ECO)/final.odb: $(STAMPS)/eco-route.hash
	$(call eco_layout,flow/eco/shadow.tcl,shadow)
	$(call eco_layout,flow/lib/report_timing.tcl,final_func_slow,STAGE=final MODE=func CORNER=slow PARASITICS=extracted)
	$(call eco_layout,flow/lib/report_timing.tcl,final_func_fast,STAGE=final MODE=func CORNER=fast PARASITICS=extracted)
	$(call eco_layout,flow/lib/report_timing.tcl,final_shift_slow,STAGE=final MODE=shift CORNER=slow PARASITICS=extracted)
	$(call eco_layout,flow/lib/report_timing.tcl,final_shift_fast,STAGE=final MODE=shift CORNER=fast PARASITICS=extracted)

$(ECO)/final.v $(ECO)/final.def $(ECO)/final.spef: $(ECO)/final.odb ;

# the placed state of the ECO's top for the floorplan checks: the routed DEF without fill and wires
$(ECO)/placed.def: $(ECO)/final.def flow/eco/placed_def.py
	@python3 flow/eco/placed_def.py $< $@

# the ECO's layout stream, with the lane's stream of release 1.1
.PHONY: eco-gds eco-abstract
eco-gds: $(ECO)/final.gds

$(ECO)/final.gds: $(ECO)/final.odb $(LANE)/final.gds flow/lib/write_gds.py
	@echo "eco: gds"
	@MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" CELL_GDS="$(CELL_GDS) $(LANE)/final.gds" \
	  $(PYTHON_EXE) flow/lib/write_gds.py $(ECO)/final.def $@ > $(ECO)/logs/gds.log 2>&1 || { tail -5 $(ECO)/logs/gds.log; exit 1; }

# views, pin order and picture of the ECO's top, for the hand-off and the run record
eco-abstract: $(ECO)/channelizer.lef $(ECO)/pin_order.csv

$(ECO)/views.sdc: $(ECO)/final.odb constraints/channelizer.func.sdc
	@grep -v set_driving_cell constraints/channelizer.func.sdc > $@

$(ECO)/channelizer.lef: $(ECO)/views.sdc flow/lib/write_views.tcl
	$(call eco_layout,flow/lib/write_views.tcl,views_lef,VIEW=lef)

$(ECO)/pin_order.csv: $(ECO)/final.odb flow/lib/write_pin_order.tcl
	@PIN_DEF=$(ECO)/final.def PIN_ORDER=$@ MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/write_pin_order.tcl > $(ECO)/logs/pin_order.log 2>&1 \
	  || { tail -5 $(ECO)/logs/pin_order.log; exit 1; }

# release 1.1's bench, unchanged, on the ECO's netlist: every failing check must trace to a register change
OLD_BENCH := $(ECO)/release11_bench
.PHONY: eco-old-bench
eco-old-bench: $(ECO)/final.v $(LANE)/final.v flow/eco/old_bench_check.py
	@echo "eco: release 1.1's bench on the ECO's netlist"
	@mkdir -p $(OLD_BENCH)
	@python3 -c 'import json, sys; design = json.load(open("designs/channelizer.json")); \
	  design["files"] = ["rtl/chn_pkg.sv", sys.argv[1], sys.argv[2]]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO)/final.v $(LANE)/final.v $(OLD_BENCH)/design.json
	@$(SIM) $(OLD_BENCH)/design.json $(OLD_BENCH)/runs > $(OLD_BENCH)/summary.txt; \
	  status=$$?; tail -1 $(OLD_BENCH)/summary.txt; [ $$status -le 1 ] || { echo "eco: the simulator stopped ($$status)"; exit 1; }
	@python3 flow/eco/old_bench_check.py $(OLD_BENCH)/runs $(OLD_BENCH)/summary.txt | tee $(OLD_BENCH)/causes.txt; \
	  exit $${PIPESTATUS[0]}

# scan of the ECO's top: the chains traced from its netlist, shifted, and held to the ECO's scan target, which is
# release 1.1's chains with the 35 new flops spread so that the top's own chains differ by one flop at most
ECO_SCAN_OUT := $(ECO)/scan
ECO_CHAIN_LENGTHS := 1143 1142 1142 1142 3505 3505 3505 3505
.PHONY: eco-scan-check eco-sync-exception-check
eco-scan-check: $(ECO)/final.v $(LANE)/final.v
	@echo "eco: scan chains and shift on $(ECO)/final.v with $(LANE)/final.v"
	@$(SCAN_SHIFT) $(ECO)/final.v $(LANE)/final.v $(ECO_SCAN_OUT)
	@python3 -c 'import json, sys; lengths = [chain["length"] for chain in json.load(open(sys.argv[1]))["chains"]]; \
	  target = [int(word) for word in sys.argv[2].split()]; \
	  print(("pass" if lengths == target else "FAIL") + f" chain lengths {lengths}, scan target {target}"); \
	  sys.exit(lengths != target)' $(ECO_SCAN_OUT)/chains.json "$(ECO_CHAIN_LENGTHS)"

eco-sync-exception-check: $(ECO)/final.v $(LANE)/final.v
	@echo "eco: shift hold exception on $(ECO)/final.v with $(LANE)/final.v"
	@python3 flow/lib/check_sync_exception.py constraints/channelizer.shift.sdc $(ECO)/final.v $(LANE)/final.v \
	  $(addprefix --liberty ,$(LIBS_TYP))

# the own benches of release 1.1 on the patched copy
ECO_SIM_EXTRA := $(ECO)/sim_extra
.PHONY: eco-latency-check eco-xcheck eco-gate-test-check
eco-latency-check: $(ECO_SRC)/applied
	@echo "eco: coefficient and output latencies on the patched RTL"
	@$(SIM_ONE) designs/channelizer_eco.json $(ECO_SIM_EXTRA) latency_tb $(ECO_SRC)/tb/latency_tb.sv; status=$$?; \
	  grep -E "^(latency|FAIL)" $(ECO_SIM_EXTRA)/latency_tb.log; exit $$status

eco-xcheck: $(ECO_SRC)/applied
	@echo "eco: control outputs known after reset on the patched RTL"
	@$(SIM_ONE) designs/channelizer_eco.json $(ECO_SIM_EXTRA) xcheck_tb $(ECO_SRC)/tb/xcheck_tb.sv

eco-gate-test-check: $(ECO_SRC)/applied
	@echo "eco: every clock gate passes every clock edge while scan_en is high, on the patched RTL"
	@$(SIM_ONE) designs/channelizer_eco.json $(ECO_SIM_EXTRA) gate_test_tb $(ECO_SRC)/tb/gate_test_tb.sv; status=$$?; \
	  grep -E "^([0-9]+ clock gate|scan_en|FAIL)" $(ECO_SIM_EXTRA)/gate_test_tb.log; exit $$status
	@log=$(ECO_SIM_EXTRA)/break_gate/gate_test_tb.log; \
	  if $(SIM_ONE) designs/channelizer_eco.json $(ECO_SIM_EXTRA)/break_gate gate_test_tb $(ECO_SRC)/tb/gate_test_tb.sv \
	    +break_gate > /dev/null; then echo "FAIL gate_test_tb +break_gate passed; log in $$log"; exit 1; fi; \
	  if [ "$$(grep -cE '^scan_en.*: [0-9]+ gates, 1 short,' $$log)" -ne 2 ] || \
	    ! grep -qE '^FAIL .*u_lane0\.u_reorder\.g_word\[0\]\.u_gate\.u_edge_counter passed' $$log; then \
	    echo "FAIL gate_test_tb +break_gate failed, but not on the broken gate alone; log in $$log"; exit 1; fi; \
	  echo "pass gate_test_tb +break_gate (fails on the broken gate, as it must)"

# placement, register groups and scan flops of the ECO's top, and its pins against release 1.1's
.PHONY: eco-check-place eco-pins-check
eco-check-place: $(ECO)/placed.def
	$(call top_check,$(ECO)/placed.def,place,$(ECO)/reports/check_place.txt)

eco-pins-check: $(ECO)/channelizer.lef $(ECO)/pin_order.csv $(TOP)/channelizer.lef $(TOP)/pin_order.csv
	@echo "eco: pin order and LEF pin shapes of the ECO's top against release 1.1's"
	@cmp $(ECO)/pin_order.csv $(TOP)/pin_order.csv && echo "pass pin order equal to release 1.1's"
	@python3 flow/eco/lef_pins.py $(ECO)/channelizer.lef $(TOP)/channelizer.lef

# equivalence of the ECO's routed netlist with the patched RTL, every clock listed, the lanes and SRAMs at their pins
.PHONY: eco-equiv
eco-equiv: $(ECO)/final.v $(ECO_SRC)/applied
	@echo "eco: equivalence of the ECO's netlist with the patched RTL"
	@$(TOP_KIT) $(EQUIV_ECO) channelizer $(ECO)/final.v $(ECO)/equiv "core_clk rx0_clk rx1_clk rx2_clk apb_pclk" scan_out \
	  "rst_n=0 apb_presetn=0" \
	  -- $(ECO_RTL) > $(ECO)/logs/equiv.log 2>&1 || { tail -5 $(ECO)/logs/equiv.log; exit 1; }
	@grep -h "Verdict" $(ECO)/logs/equiv.log | cut -c1-160

# picture of the ECO's cells on the routed top, for the run record
.PHONY: eco-picture
eco-picture: $(ECO)/final.odb flow/eco/picture.py
	@$(PYTHON_EXE) flow/eco/picture.py $(ECO)/final.def $(TOP)/final.def runs/channelizer_eco_cells.png \
	  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(LANE_VIEWS)/lane.lef --width 2400

# forced disagreements and deposited counts on the patched RTL, which the main bench cannot make because it never
# reaches inside the design
.PHONY: eco-shadow-check
eco-shadow-check: $(ECO_SRC)/applied
	@echo "bench: shadow counters under a forced disagreement, at saturation and at clearing writes"
	@$(SIM_ONE) designs/channelizer_eco.json $(ECO_SIM_EXTRA) shadow_tb $(ECO_SRC)/tb/shadow_tb.sv; status=$$?; \
	  grep -E "^(disagreement|after saturation|SHADOW_MISMATCH|remap while held|FAIL)" $(ECO_SIM_EXTRA)/shadow_tb.log; \
	  exit $$status

# the small picture of the routed top for the README and the run records, from the ECO's layout
.PHONY: eco-runs-picture
eco-runs-picture: $(ECO)/final.odb
	@QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=5 PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=runs/channelizer_routed.png \
	  MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/picture.tcl > $(ECO)/logs/picture_runs.log 2>&1
