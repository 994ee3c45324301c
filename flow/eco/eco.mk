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
