# release 1.4: the rotation port in STATUS and ID 0x43484E03, metal only, on release 1.3's routed top
# The patches in eco/ are applied to a copy of the RTL and testbench under build/eco/src, which synthesis reads with
# release 1.3's script. Release 1.3's top is built as before and is the ECO's start.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(filter-out $(ECO_SRC)/rtl/lane.sv,$(shell python3 flow/lib/rtl_files.py channelizer $(ECO_SRC)/rtl))
ECO_DESIGN := designs/channelizer_eco.json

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
	@$(STAMP) $@ $(ECO_SRC)/applied $(ECO_RTL) constraints/channelizer.func.sdc $(LANE_VIEWS)/lane_slow.lib $(SYNTH_INPUTS) \
	  -- "$(SYNTH_VERSION)" "$(KIT_SETTINGS)" "$(TOP_SYNTH_DONT_TOUCH)"

$(ECO)/synth.v: $(STAMPS)/eco-synth.hash
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "eco: synthesis of the patched RTL"
	@$(TOP_KIT) SYNTH_TOP=channelizer SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/channelizer.func.sdc SYNTH_OUT=$@ \
	  SYNTH_REPORTS=$(ECO)/reports SYNTH_DONT_TOUCH="$(TOP_SYNTH_DONT_TOUCH)" $(SYNTH) > $(ECO)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO)/logs/synth.log; exit 1; }

# the ECO on release 1.3's routed top: $(call eco_layout,SCRIPT,LOG[,VARIABLES])
ECO_SESSION := $(TOP_SESSION) ECO_START=$(TOP)/final.odb
define eco_layout
	@mkdir -p $(ECO)/logs
	@echo "eco: $(2)"
	@BLOCK=channelizer BLOCK_DIR=flow/channelizer RESULTS=$(ECO) $(ECO_SESSION) $(3) $(PNR) $(1) > $(ECO)/logs/$(2).log 2>&1 \
	  || { tail -30 $(ECO)/logs/$(2).log; exit 1; }
	@! grep -E "$(CONSTRAINT_FAULTS)" $(ECO)/logs/$(2).log || { echo "eco: $(2): constraint fault"; exit 1; }
endef

.PHONY: eco-route
eco-route: $(ECO)/final.odb

ECO_SCRIPTS := flow/eco/rotation_port.tcl flow/eco/route_changed.tcl flow/eco/splice_routes.py flow/eco/finish.tcl \
  flow/eco/antenna_ratios.py

$(STAMPS)/eco-route.hash: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(TOP)/final.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) $(ECO_SCRIPTS) flow/lib/extract_def.tcl \
	  flow/lib/report_timing.tcl $(PNR_INPUTS) -- "$(PNR_VERSION)" "$(KIT_SETTINGS)" "$(EXTRACT_VERSION)"

# Connections first, with every object checked against the mapping, then the changed nets alone are routed in a
# scratch session and spliced into the edited DEF, which becomes the ECO's database.
$(ECO)/final.odb: $(STAMPS)/eco-route.hash
	$(call eco_layout,flow/eco/rotation_port.tcl,rotation_port)
	@grep -E "^(bit|decode|port|nearest|changed)" $(ECO)/logs/rotation_port.log
	$(call eco_layout,flow/eco/route_changed.tcl,route_changed)
	@grep -E "^(held|routing)|Number of violations" $(ECO)/logs/route_changed.log | tail -3
	@python3 flow/eco/splice_routes.py $(ECO)/edited.def $(ECO)/routed_changed.def $(ECO)/changed_nets.txt $(ECO)/spliced.def
	$(call eco_layout,flow/eco/finish.tcl,finish)
	@python3 flow/eco/antenna_ratios.py $(ECO)/logs/finish.log > $(ECO)/reports/antenna_ratios.txt \
	  || { cat $(ECO)/reports/antenna_ratios.txt; exit 1; }
	@echo "eco: extraction"
	@$(TOP_KIT) EXTRACT_DEF=$(ECO)/final.def EXTRACT_SPEF=$(ECO)/final.spef openroad -threads $(THREADS) -no_splash -exit \
	  flow/lib/extract_def.tcl > $(ECO)/logs/extract.log 2>&1 || { tail -20 $(ECO)/logs/extract.log; exit 1; }
	$(call eco_layout,flow/lib/report_timing.tcl,final_func_slow,STAGE=final MODE=func CORNER=slow PARASITICS=extracted)
	$(call eco_layout,flow/lib/report_timing.tcl,final_func_fast,STAGE=final MODE=func CORNER=fast PARASITICS=extracted)
	$(call eco_layout,flow/lib/report_timing.tcl,final_shift_slow,STAGE=final MODE=shift CORNER=slow PARASITICS=extracted)
	$(call eco_layout,flow/lib/report_timing.tcl,final_shift_fast,STAGE=final MODE=shift CORNER=fast PARASITICS=extracted)

$(ECO)/final.v $(ECO)/final.def $(ECO)/final.spef: $(ECO)/final.odb ;

# the ECO's layout stream, with the lane's stream of release 1.3
.PHONY: eco-gds
eco-gds: $(ECO)/final.gds

$(ECO)/final.gds: $(ECO)/final.odb $(LANE)/final.gds flow/lib/write_gds.py
	@echo "eco: gds"
	@MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" CELL_GDS="$(CELL_GDS) $(LANE)/final.gds" \
	  $(PYTHON_EXE) flow/lib/write_gds.py $(ECO)/final.def $@ > $(ECO)/logs/gds.log 2>&1 || { tail -5 $(ECO)/logs/gds.log; exit 1; }

# the ECO's placed state for the floorplan checks: the routed DEF without fill and wires
$(ECO)/placed.def: $(ECO)/final.def flow/eco/placed_def.py
	@python3 flow/eco/placed_def.py $< $@

# views and pin order of the ECO's top, for the hand-off and the pin comparison
.PHONY: eco-abstract
eco-abstract: $(ECO)/channelizer.lef $(ECO)/pin_order.csv $(ECO)/views.sdc

$(ECO)/views.sdc: $(ECO)/final.odb constraints/channelizer.func.sdc
	@grep -v set_driving_cell constraints/channelizer.func.sdc > $@

$(ECO)/channelizer.lef: $(ECO)/views.sdc flow/lib/write_views.tcl
	$(call eco_layout,flow/lib/write_views.tcl,views_lef,VIEW=lef)

$(ECO)/pin_order.csv: $(ECO)/final.odb flow/lib/write_pin_order.tcl
	@PIN_DEF=$(ECO)/final.def PIN_ORDER=$@ MACRO_LEFS="$(MACRO_LEFS) $(LANE_VIEWS)/lane.lef" \
	  openroad -threads $(THREADS) -no_splash -exit flow/lib/write_pin_order.tcl > $(ECO)/logs/pin_order.log 2>&1 \
	  || { tail -5 $(ECO)/logs/pin_order.log; exit 1; }

# release 1.4's function groups, on the patched copy
.PHONY: eco-function-check
eco-function-check: eco-sources
	signoff run signoff/channelizer_eco.toml --only $(CI_FUNCTION) -j 8 --out $(SIGNOFF_OUT)/channelizer_eco.function

# the own benches of release 1.3 on the patched copy
ECO_SIM_EXTRA := $(ECO)/sim_extra
.PHONY: eco-latency-check eco-xcheck eco-gate-test-check eco-shadow-check eco-rotation-check
eco-latency-check: $(ECO_SRC)/applied
	@echo "eco: coefficient and output latencies on the patched RTL"
	@$(SIM_ONE) $(ECO_DESIGN) $(ECO_SIM_EXTRA) latency_tb $(ECO_SRC)/tb/latency_tb.sv; status=$$?; \
	  grep -E "^(latency|FAIL)" $(ECO_SIM_EXTRA)/latency_tb.log; exit $$status

eco-xcheck: $(ECO_SRC)/applied
	@echo "eco: control outputs known after reset on the patched RTL"
	@$(SIM_ONE) $(ECO_DESIGN) $(ECO_SIM_EXTRA) xcheck_tb $(ECO_SRC)/tb/xcheck_tb.sv

eco-gate-test-check: $(ECO_SRC)/applied
	@echo "eco: every clock gate passes every clock edge while scan_en is high, on the patched RTL"
	@$(SIM_ONE) $(ECO_DESIGN) $(ECO_SIM_EXTRA) gate_test_tb $(ECO_SRC)/tb/gate_test_tb.sv; status=$$?; \
	  grep -E "^([0-9]+ clock gate|scan_en|FAIL)" $(ECO_SIM_EXTRA)/gate_test_tb.log; exit $$status

eco-shadow-check: $(ECO_SRC)/applied
	@echo "eco: shadow counters under a forced disagreement, at saturation and at clearing writes, on the patched RTL"
	@$(SIM_ONE) $(ECO_DESIGN) $(ECO_SIM_EXTRA) shadow_tb $(ECO_SRC)/tb/shadow_tb.sv; status=$$?; \
	  grep -E "^(disagreement|after saturation|SHADOW_MISMATCH|remap while held|FAIL)" $(ECO_SIM_EXTRA)/shadow_tb.log; \
	  exit $$status

# A STATUS read whose access cycle is the rotation's move cycle, and one a cycle later, which the main bench cannot
# place from the ports because of the request's synchronizer.
eco-rotation-check: $(ECO_SRC)/applied
	@echo "eco: STATUS bits 14:13 read in the cycle in which the rotation moves on, on the patched RTL"
	@$(SIM_ONE) $(ECO_DESIGN) $(ECO_SIM_EXTRA) rotation_port_tb $(ECO_SRC)/tb/rotation_port_tb.sv; status=$$?; \
	  grep -E "^(move|held|access|FAIL)" $(ECO_SIM_EXTRA)/rotation_port_tb.log | head -20; exit $$status

# whole sign-off of release 1.4: both levels of release 1.3 to GDS, the ECO on release 1.3's top, the sign-off
# command on the lane and on the ECO's top, then the project's own checks on the netlists and parasitics of those
# runs. The checks read a folder in which the ECO's sign-off run stands as the top's, beside the lane's run.
RELEASE_OUT := $(SIGNOFF_OUT)/release
ECO_SIGNED := CHECK_PARASITICS=$(RELEASE_OUT) CHECK_TOP_NETLIST=$(RELEASE_OUT)/channelizer/layout/final.v \
  CHECK_LANE_NETLIST=$(RELEASE_OUT)/lane/layout/final.v
ECO_NETLIST := $(RELEASE_OUT)/channelizer/layout/final.v
.PHONY: signoff-eco own-checks-eco eco-flat-checks
# SIGNOFF_ECO_FLAGS=--record writes the run's figures to runs/signoff.csv, as a release run does.
SIGNOFF_ECO_FLAGS ?=
signoff-eco: eco-synth eco-gds lane-abstract
	signoff run signoff/channelizer_eco.toml -j 4 $(SIGNOFF_ECO_FLAGS) --out $(SIGNOFF_OUT)/channelizer_eco
	@mkdir -p $(RELEASE_OUT)
	@ln -sfn ../lane $(RELEASE_OUT)/lane
	@ln -sfn ../channelizer_eco $(RELEASE_OUT)/channelizer

# The flat checks are a prerequisite of their own, so that make -k runs them when another check fails.
own-checks-eco: lane-scan-check eco-scan-check eco-sync-exception-check eco-latency-check eco-xcheck eco-gate-test-check \
  eco-shadow-check eco-rotation-check eco-check-floorplan eco-spares lane-check-cts eco-revision-check eco-pins-check eco-old-bench \
  eco-new-paths eco-masks eco-flat-checks

eco-flat-checks:
	$(MAKE) -k SIGNOFF_OUT=$(RELEASE_OUT) $(ECO_SIGNED) lane-clock-skew clock-skew gray-spread flat-timing power-groups

# scan of the ECO's top: release 1.3's scan target, with the chains traced from the ECO's netlist
.PHONY: eco-scan-check eco-sync-exception-check
eco-scan-check:
	$(MAKE) TOP_SCAN_NETLIST=$(ECO_NETLIST) TOP_SCAN_OUT=$(ECO)/scan channelizer-scan-check

eco-sync-exception-check:
	$(MAKE) TOP_SCAN_NETLIST=$(ECO_NETLIST) sync-exception-check

# The top's floorplan checks of release 1.3 on the ECO's layout, at the stage that sees the trees: every check must
# pass but the wiring of the spares, which fails on exactly the spares that the ECO used, and which eco-spares
# judges. The spare checks of the ECO then hold the used spares to the mapping and report the counts and the reach.
ECO_SPARES_USED := spare_03_buf spare_04_buf spare_15_a21oi spare_15_inv_0 spare_15_inv_1 spare_15_nand2_0 \
  spare_15_nand2_1 spare_15_diode_0 spare_15_diode_1
.PHONY: eco-check-floorplan eco-spares
eco-check-floorplan: $(ECO)/placed.def
	@mkdir -p $(ECO)/reports
	@$(TOP_KIT) CHECK_DEF=$< CHECK_STAGE=cts CHECK_SETUP=flow/channelizer/setup.tcl openroad -threads $(THREADS) -no_splash \
	  -exit flow/channelizer/check_floorplan.tcl > $(ECO)/reports/check_floorplan.txt 2>&1; \
	  grep -E "^(FAIL|CHECK summary)" $(ECO)/reports/check_floorplan.txt; \
	  if [ "$$(grep -c '^FAIL' $(ECO)/reports/check_floorplan.txt)" -ne 1 ] || ! grep -q '^FAIL spare_wiring:' $(ECO)/reports/check_floorplan.txt \
	    || ! grep -q '^CHECK summary: 1 failed' $(ECO)/reports/check_floorplan.txt; then \
	    echo "FAIL eco: the top's floorplan checks must fail on the used spares' wiring alone"; exit 1; fi; \
	  echo "pass eco: every floorplan check of release 1.3 passes but the wiring of the used spares"

eco-spares: $(ECO)/final.def
	@echo "eco: spares of the ECO's top and of the lane"
	@$(TOP_KIT) CHECK_DEF=$(ECO)/final.def CHECK_SETUP=flow/channelizer/setup.tcl SPARES_USED="$(ECO_SPARES_USED)" \
	  openroad -threads $(THREADS) -no_splash -exit flow/eco/check_spares_eco.tcl > $(ECO)/reports/spares_top.txt 2>&1; \
	  status=$$?; grep -E "^(FAIL|CHECK|FIGURE)" $(ECO)/reports/spares_top.txt; [ $$status -eq 0 ]
	@CHECK_DEF=$(LANE)/final.def CHECK_SETUP=flow/lane/setup.tcl SPARES_USED="" \
	  openroad -threads $(THREADS) -no_splash -exit flow/eco/check_spares_eco.tcl > $(ECO)/reports/spares_lane.txt 2>&1; \
	  status=$$?; grep -E "^(FAIL|CHECK|FIGURE)" $(ECO)/reports/spares_lane.txt; [ $$status -eq 0 ]

# The revision code must read 0x03 on the ECO's netlist and must not on release 1.3's, which the same check is run
# on to show that it can fail.
ECO_REVISION := 0x03
.PHONY: eco-revision-check
eco-revision-check:
	@echo "eco: revision code $(ECO_REVISION) in $(ECO_NETLIST)"
	@python3 flow/lib/revision_check.py $(ECO_NETLIST) > $(ECO)/reports/revision_check.txt; status=$$?; \
	  tail -1 $(ECO)/reports/revision_check.txt; [ $$status -eq 0 ] && grep -q "^pass revision code $(ECO_REVISION):" $(ECO)/reports/revision_check.txt \
	  || { echo "FAIL the ECO's netlist does not read $(ECO_REVISION)"; exit 1; }
	@python3 flow/lib/revision_check.py $(TOP)/final.v > $(ECO)/reports/revision_check_release13.txt; \
	  if grep -q "^pass revision code $(ECO_REVISION):" $(ECO)/reports/revision_check_release13.txt; then \
	    echo "FAIL release 1.3's netlist reads $(ECO_REVISION) as well"; exit 1; fi; \
	  echo "pass release 1.3's netlist does not read $(ECO_REVISION): $$(tail -1 $(ECO)/reports/revision_check_release13.txt)"

# outline, LEF pins and pin order of the ECO's top against release 1.3's
.PHONY: eco-pins-check
eco-pins-check: $(ECO)/channelizer.lef $(ECO)/pin_order.csv $(TOP)/channelizer.lef $(TOP)/pin_order.csv flow/eco/lef_pins.py
	@echo "eco: pin order and LEF pin shapes of the ECO's top against release 1.3's"
	@cmp $(ECO)/pin_order.csv $(TOP)/pin_order.csv && echo "pass pin order equal to release 1.3's"
	@python3 flow/eco/lef_pins.py $(ECO)/channelizer.lef $(TOP)/channelizer.lef

# release 1.3's bench, unchanged, on the ECO's netlist: each failing check must trace to ID or STATUS bits 14:13
.PHONY: eco-old-bench
eco-old-bench:
	$(MAKE) CHECK_TOP_NETLIST=$(ECO_NETLIST) CHECK_LANE_NETLIST=$(RELEASE_OUT)/lane/layout/final.v \
	  NETLIST_BENCH=$(ECO)/release13_bench BENCH_CAUSES=eco/release13_bench_causes.toml netlist-bench

# the new paths, from the sequencer's port registers to the read data registers, at both corners on the sign-off
# extraction
.PHONY: eco-new-paths
eco-new-paths:
	$(call eco_layout,flow/eco/new_paths.tcl,new_paths_slow,CORNER=slow \
	  SPEF=$(RELEASE_OUT)/channelizer/parasitics/slow_1p08V_125C.spef)
	@grep -E "^(PASS|FAIL|path)" $(ECO)/logs/new_paths_slow.log
	$(call eco_layout,flow/eco/new_paths.tcl,new_paths_fast,CORNER=fast \
	  SPEF=$(RELEASE_OUT)/channelizer/parasitics/fast_1p32V_m40C.spef)
	@grep -E "^(PASS|FAIL|path)" $(ECO)/logs/new_paths_fast.log

# the masks that changed: release 1.3's top stream against the ECO's, layer by layer
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
.PHONY: eco-masks
eco-masks: $(ECO)/final.gds $(TOP)/final.gds flow/eco/compare_masks.py
	@echo "eco: masks of release 1.3's top against the ECO's"
	@$(PYTHON_EXE) flow/eco/compare_masks.py $(TOP)/final.gds $(ECO)/final.gds --may-change $(ECO_LAYERS) \
	  --report $(ECO)/reports/masks.txt > $(ECO)/logs/masks.log 2>&1; status=$$?; cat $(ECO)/reports/masks.txt 2>/dev/null \
	  || tail -5 $(ECO)/logs/masks.log; exit $$status

# The kit's extra and density rules on the ECO's top, once on a release layout, as for release 1.3 (drc-extra and
# drc-density-channelizer), each on a copy of the ECO's configuration.
.PHONY: eco-drc-extra eco-drc-density
eco-drc-extra: eco-gds
	@mkdir -p $(SIGNOFF_OUT)
	@{ echo 'name = "channelizer_eco"'; sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = 3/patience = 12/' \
	  signoff/channelizer_eco.toml; } > $(SIGNOFF_OUT)/channelizer_eco_drc_extra.toml
	@grep -q '^extra_rules = true' $(SIGNOFF_OUT)/channelizer_eco_drc_extra.toml || { echo "drc-extra: rules not switched on"; exit 1; }
	timeout $(DRC_EXTRA_LIMIT) signoff run $(SIGNOFF_OUT)/channelizer_eco_drc_extra.toml --only drc \
	  --out $(SIGNOFF_OUT)/channelizer_eco.drc_extra

eco-drc-density: eco-gds
	@mkdir -p $(SIGNOFF_OUT)
	@{ echo 'name = "channelizer_eco"'; sed -e 's/^\[decks\]$$/[decks]\ndensity = true/' signoff/channelizer_eco.toml; } \
	  > $(SIGNOFF_OUT)/channelizer_eco_drc_density.toml
	@grep -q '^density = true' $(SIGNOFF_OUT)/channelizer_eco_drc_density.toml || { echo "drc-density: rules not switched on"; exit 1; }
	timeout $(DRC_DENSITY_LIMIT) signoff run $(SIGNOFF_OUT)/channelizer_eco_drc_density.toml --only drc \
	  --out $(SIGNOFF_OUT)/channelizer_eco.drc_density

# the hand-off of release 1.4: the lane of release 1.3 and the ECO's top, whose files stand in for the top's
ECO_AS_TOP := TOP=$(ECO) SIGNOFF_OUT=$(RELEASE_OUT) \
  $(foreach name,final.odb final.v final.def final.spef final.gds channelizer.lef views.sdc pin_order.csv,-o $(ECO)/$(name))
.PHONY: handoff-eco handoff-check-eco
handoff-eco: eco-gds eco-abstract
	$(MAKE) $(ECO_AS_TOP) handoff

handoff-check-eco:
	$(MAKE) -k $(ECO_AS_TOP) handoff-check

# picture of the ECO on the routed top, for the run records
.PHONY: eco-picture
eco-picture: $(ECO)/final.def $(TOP)/final.def flow/eco/picture_eco.py
	@$(PYTHON_EXE) flow/eco/picture_eco.py $(TOP)/final.def $(ECO)/final.def runs/channelizer_eco.png \
	  $(CELL_LEF) $(MACRO_LEFS) $(LANE_VIEWS)/lane.lef --width 2400 > $(ECO)/logs/picture.log 2>&1 \
	  || { tail -5 $(ECO)/logs/picture.log; exit 1; }
	@tail -3 $(ECO)/logs/picture.log
