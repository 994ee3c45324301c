# hand-off of both levels to chip integration
# The folder holds the delivered files and their manifest alone. The sessions that write the constraints and the
# Liberty views keep their work in work/, and the checks theirs in check/.
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(HANDOFF)/check
# Functional mode comes at both speed grades: func at 137.5 MHz, as in release 1.5, and func_150 at 150 MHz. Shift
# runs at 25 MHz at both grades. A run's session takes the mode before the underscore and the grade's variables.
HANDOFF_MODES := func func_150 shift
HANDOFF_CORNERS := slow typ fast
handoff_runs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1).$(mode).$(corner)))
run_mode = $(word 2,$(subst ., ,$(1)))
run_corner = $(word 3,$(subst ., ,$(1)))
session_mode = $(firstword $(subst _, ,$(call run_mode,$(1))))
run_grade = $(if $(filter %_150,$(call run_mode,$(1))),150,137.5)
run_grade_env = $(call grade_env,$(call run_grade,$(1)))
# the Liberty views of a grade: lane and channelizer at 137.5 MHz, lane_150 and channelizer_150 at 150 MHz
view_name = $(call grade_config_$(2),$(1))

# sign-off extractions, named in the hand-off by RC corner
signoff_spef_slow := slow_1p08V_125C.spef
signoff_spef_typ := typ_1p20V_25C.spef
signoff_spef_fast := fast_1p32V_m40C.spef
rc_corner_slow := maxrc_slow
rc_corner_typ := nominal_typ
rc_corner_fast := minrc_fast
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(signoff_spef_$(2))
signoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call signoff_spef,$(1),$(corner)))

# The hand-off carries the extractions of the sign-off runs, so those runs must be of the current layouts.
$(call signoff_spefs,lane): $(LANE)/final.odb
	@echo "hand-off: $@ is missing or older than $(LANE)/final.odb: run make signoff-lane first"; exit 1

$(call signoff_spefs,channelizer): $(TOP)/final.odb
	@echo "hand-off: $@ is missing or older than $(TOP)/final.odb: run make signoff-channelizer first"; exit 1

# flat sessions on the routed netlists and the sign-off extractions: $(call handoff_flat_LEVEL,CORNER)
handoff_flat_lane = BLOCK=lane BLOCK_DIR=flow/lane DEVELOP=0 NETLIST=$(LANE)/final.v SPEF=$(call signoff_spef,lane,$(1))
handoff_flat_channelizer = BLOCK=channelizer BLOCK_DIR=flow/channelizer DEVELOP=0 NETLIST=$(TOP)/final.v \
  SPEF=$(call signoff_spef,channelizer,$(1)) LANE_NETLIST=$(LANE)/final.v LANE_SPEF=$(call signoff_spef,lane,$(1))
HANDOFF_FLAT_INPUTS := $(LANE)/final.v $(TOP)/final.v flow/lib/flat_session.tcl flow/lib/common.tcl

# hand-off session: $(call handoff_session,FOLDER,SCRIPT,LOG,VARIABLES)
define handoff_session
	@mkdir -p $(1)/logs
	@echo "hand-off: $(3)"
	@$(4) $(PNR) $(2) > $(1)/logs/$(3).log 2>&1 || { tail -30 $(1)/logs/$(3).log; exit 1; }
	@! grep -E "$(CONSTRAINT_FAULTS)" $(1)/logs/$(3).log || { echo "hand-off: $(3): constraint fault"; exit 1; }
endef

# stand-alone constraints, one file a mode and corner, with what the sign-off command's SDC procedures resolved on the routed level
LANE_HANDOFF_SDC := $(foreach run,$(call handoff_runs,lane),$(HANDOFF_WORK)/$(run).sdc)
TOP_HANDOFF_SDC := $(foreach run,$(call handoff_runs,channelizer),$(HANDOFF_WORK)/$(run).sdc)

$(LANE_HANDOFF_SDC): $(HANDOFF_WORK)/%.sdc: $(LANE_SDC) $(call signoff_spefs,lane) $(HANDOFF_FLAT_INPUTS) flow/lib/write_handoff_sdc.tcl
	$(call handoff_session,$(HANDOFF_WORK),flow/lib/write_handoff_sdc.tcl,sdc_$*,$(call run_grade_env,$*) $(call handoff_flat_lane,$(call run_corner,$*)) \
	  RESULTS=$(HANDOFF_WORK)/lane $(LANE_SESSION) MODE=$(call session_mode,$*) CORNER=$(call run_corner,$*) \
	  HANDOFF_SDC=$@ HANDOFF_ARRIVALS=$(HANDOFF_WORK)/$*.arrivals)

$(TOP_HANDOFF_SDC): $(HANDOFF_WORK)/%.sdc: $(TOP_SDC) $(call signoff_spefs,lane) $(call signoff_spefs,channelizer) \
  $(HANDOFF_FLAT_INPUTS) flow/lib/write_handoff_sdc.tcl
	$(call handoff_session,$(HANDOFF_WORK),flow/lib/write_handoff_sdc.tcl,sdc_$*,$(call run_grade_env,$*) $(call handoff_flat_channelizer,$(call run_corner,$*)) \
	  RESULTS=$(HANDOFF_WORK)/channelizer SDC_FUNC=constraints/channelizer.func.sdc SDC_SHIFT=constraints/channelizer.shift.sdc \
	  MODE=$(call session_mode,$*) CORNER=$(call run_corner,$*) HANDOFF_SDC=$@ HANDOFF_ARRIVALS=$(HANDOFF_WORK)/$*.arrivals)

# Liberty views on the sign-off extractions
# The flow's own views rest on its nominal extraction, because the top's layout reads the lane's views before any
# sign-off run exists. The hand-off writes them again with the sign-off extraction of each corner, the top's on the
# lane's hand-off views. The view sessions read the routed database and views.sdc from their results folder, so that
# folder links both.
HANDOFF_VIEWS := $(HANDOFF_WORK)/views
HANDOFF_GRADES := $(GRADES)
handoff_lane_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/lane_$(corner).lib)
handoff_top_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(call view_name,channelizer,$(1))/channelizer_$(corner).lib)
handoff_top_kit = MACRO_LEFS="$(MACRO_LEFS) $(LANE)/lane.lef" \
  LIBS_SLOW="$(LIBS_SLOW) $(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/lane_slow.lib" \
  LIBS_TYP="$(LIBS_TYP) $(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/lane_typ.lib" \
  LIBS_FAST="$(LIBS_FAST) $(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/lane_fast.lib"

# Each grade's views come from the functional constraints at that grade, in a folder that links the routed database
# and views.sdc; they differ in the blocks' minimum_period, which follows the period.
define handoff_views
$(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/views.sdc: $(LANE)/views.sdc
$(HANDOFF_VIEWS)/$(call view_name,channelizer,$(1))/views.sdc: $(TOP)/views.sdc
$(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/views.sdc $(HANDOFF_VIEWS)/$(call view_name,channelizer,$(1))/views.sdc:
	@mkdir -p $$(@D)
	@ln -sf $$(abspath $$(<D)/final.odb) $$(abspath $$<) $$(@D)

$(call handoff_lane_libs,$(1)): $(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/lane_%.lib: \
  $(HANDOFF_VIEWS)/$(call view_name,lane,$(1))/views.sdc $(call signoff_spefs,lane) flow/lib/write_views.tcl
	$$(call handoff_session,$(HANDOFF_VIEWS),flow/lib/write_views.tcl,views_$(call view_name,lane,$(1))_$$*,$(call grade_env,$(1)) \
	  BLOCK=lane BLOCK_DIR=flow/lane RESULTS=$(HANDOFF_VIEWS)/$(call view_name,lane,$(1)) $(LANE_SESSION) VIEW=$$* \
	  VIEW_SPEF=$$(call signoff_spef,lane,$$*))

$(call handoff_top_libs,$(1)): $(HANDOFF_VIEWS)/$(call view_name,channelizer,$(1))/channelizer_%.lib: \
  $(HANDOFF_VIEWS)/$(call view_name,channelizer,$(1))/views.sdc $(call handoff_lane_libs,$(1)) $(call signoff_spefs,channelizer) \
  flow/lib/write_views.tcl
	$$(call handoff_session,$(HANDOFF_VIEWS),flow/lib/write_views.tcl,views_$(call view_name,channelizer,$(1))_$$*,$(call grade_env,$(1)) \
	  BLOCK=channelizer BLOCK_DIR=flow/channelizer RESULTS=$(HANDOFF_VIEWS)/$(call view_name,channelizer,$(1)) \
	  SDC_FUNC=constraints/channelizer.func.sdc SDC_SHIFT=constraints/channelizer.shift.sdc $(call handoff_top_kit,$(1)) VIEW=$$* \
	  VIEW_SPEF=$$(call signoff_spef,channelizer,$$*))
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_views,$(grade))))

# reference registers and their clock arrivals, for timing on the Liberty views
$(HANDOFF_WORK)/%_clock_arrivals.txt: $(HANDOFF_WORK)/%.func.slow.sdc $(HANDOFF_WORK)/%.func.typ.sdc $(HANDOFF_WORK)/%.func.fast.sdc \
  $(HANDOFF_WORK)/%.func_150.slow.sdc $(HANDOFF_WORK)/%.func_150.typ.sdc $(HANDOFF_WORK)/%.func_150.fast.sdc \
  $(HANDOFF_WORK)/%.shift.slow.sdc $(HANDOFF_WORK)/%.shift.typ.sdc $(HANDOFF_WORK)/%.shift.fast.sdc
	@{ echo "# mode, corner, clock, early and late arrival at the reference pin in ns, reference pin"; \
	  cat $(patsubst %.sdc,%.arrivals,$^); } > $@

# pin order of the lane, from the placed lane as for the top
$(HANDOFF_WORK)/lane_pin_order.csv: $(LANE)/pin_order.csv
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_WORK)/channelizer_pin_order.csv: $(TOP)/pin_order.csv
	@mkdir -p $(@D)
	@cp $< $@

# delivered files: $(call handoff_files,LEVEL)
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_150_$(corner).lib) $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(rc_corner_$(corner)).spef) $(foreach run,$(call handoff_runs,$(1)),$(run).sdc) \
  $(1)_clock_arrivals.txt $(1)_pin_order.csv

# source of each delivered file: $(call handoff_sources,LEVEL,FOLDER)
handoff_sources = $(2)/final.gds $(2)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(1)/$(1)_$(corner).lib \
  $(HANDOFF_VIEWS)/$(1)_150/$(1)_$(corner).lib) \
  $(2)/final.v $(call signoff_spefs,$(1)) $(foreach run,$(call handoff_runs,$(1)),$(HANDOFF_WORK)/$(run).sdc) \
  $(HANDOFF_WORK)/$(1)_clock_arrivals.txt $(HANDOFF_WORK)/$(1)_pin_order.csv

HANDOFF_FILES := $(call handoff_files,lane) $(call handoff_files,channelizer)
HANDOFF_SOURCES := $(call handoff_sources,lane,$(LANE)) $(call handoff_sources,channelizer,$(TOP))

.PHONY: handoff handoff-check handoff-sdc-check handoff-readback
handoff: $(HANDOFF)/manifest.txt

# Files left from an earlier hand-off are removed first, so that the folder holds what the manifest lists.
$(HANDOFF)/manifest.txt: $(HANDOFF_SOURCES)
	@mkdir -p $(HANDOFF)
	@find $(HANDOFF) -maxdepth 1 -type f -delete
	@set -e; sources=($(HANDOFF_SOURCES)); names=($(HANDOFF_FILES)); \
	  for index in $${!names[@]}; do cp $${sources[$$index]} $(HANDOFF)/$${names[$$index]}; done
	@cd $(HANDOFF) && for name in $(HANDOFF_FILES); do \
	  printf "%-36s %12d  %s\n" $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -c1-64); done > manifest.txt.part
	@mv $(HANDOFF)/manifest.txt.part $@
	@echo "hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed with size and sha256 in $@"

# checks of the hand-off; run them as make -k handoff-check, so that each reports
# Each level, mode and corner is timed flat twice, under the committed constraints and under the hand-off ones, and
# every port's worst setup and hold slack must agree within 1 ps. The committed run gives the flat figures that the
# read-back is compared with.
handoff-check: handoff-sdc-check handoff-readback

HANDOFF_RUNS := $(call handoff_runs,lane) $(call handoff_runs,channelizer)
handoff_level = $(word 1,$(subst ., ,$(1)))

$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/$(run).committed): $(HANDOFF_CHECK)/%.committed: $(LANE_SDC) $(TOP_SDC) \
  $(call signoff_spefs,lane) $(call signoff_spefs,channelizer) $(HANDOFF_FLAT_INPUTS) flow/lib/compare_port_timing.tcl
	$(call handoff_session,$(HANDOFF_CHECK),flow/lib/compare_port_timing.tcl,committed_$*,$(call run_grade_env,$*) \
	  $(call handoff_flat_$(call handoff_level,$*),$(call run_corner,$*)) RESULTS=$(HANDOFF_CHECK)/$(call handoff_level,$*) \
	  SDC_FUNC=constraints/$(call handoff_level,$*).func.sdc SDC_SHIFT=constraints/$(call handoff_level,$*).shift.sdc \
	  MODE=$(call session_mode,$*) CORNER=$(call run_corner,$*) PORT_SLACK=$@)

$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/$(run).sdc_check): $(HANDOFF_CHECK)/%.sdc_check: \
  $(HANDOFF_CHECK)/%.committed $(HANDOFF)/manifest.txt flow/lib/compare_port_timing.tcl
	$(call handoff_session,$(HANDOFF_CHECK),flow/lib/compare_port_timing.tcl,handoff_$*, \
	  $(call handoff_flat_$(call handoff_level,$*),$(call run_corner,$*)) RESULTS=$(HANDOFF_CHECK)/$(call handoff_level,$*) \
	  SDC_FUNC=$(HANDOFF)/$*.sdc SDC_SHIFT=$(HANDOFF)/$*.sdc MODE=$(call session_mode,$*) CORNER=$(call run_corner,$*) \
	  PORT_SLACK=$(HANDOFF_CHECK)/$*.handoff PORT_REFERENCE=$< PORT_COMPARISON=$(HANDOFF_CHECK)/$*.ports)
	@grep -E "^PASS port timing" $(HANDOFF_CHECK)/logs/handoff_$*.log > $@

handoff-sdc-check: $(HANDOFF_CHECK)/sdc_comparison.txt
	@cat $<

$(HANDOFF_CHECK)/sdc_comparison.txt: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/$(run).sdc_check)
	@cat $^ > $@

# read-back of the Liberty views in a wrapper, by port group
# The views are written from the functional constraints (views.sdc), so only that mode must time every group.
READBACK_GROUPS_channelizer := beam0 {beam0_*} beam1 {beam1_*} beam2 {beam2_*} streams {chan*} \
  apb_inputs {apb_psel apb_penable apb_pwrite apb_pwdata* apb_paddr*} apb_outputs {apb_prdata* apb_pready apb_pslverr} \
  scan {scan_in* scan_out*} resets {rst_n apb_presetn}
READBACK_GROUPS_lane := samples {in_*} coefficients {coef_*} outputs {out_*} scan {scan_in* scan_out*} reset {rst_n}

$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/$(run).readback): $(HANDOFF_CHECK)/%.readback: \
  $(HANDOFF_CHECK)/%.committed $(HANDOFF)/manifest.txt flow/lib/readback.tcl
	$(call handoff_session,$(HANDOFF_CHECK),flow/lib/readback.tcl,readback_$*, \
	  BLOCK=$(call handoff_level,$*) MODE=$(call session_mode,$*) CORNER=$(call run_corner,$*) VIEW_MODE=func \
	  VIEW_LEF=$(HANDOFF)/$(call handoff_level,$*).lef \
	  VIEW_LIB=$(HANDOFF)/$(call handoff_level,$*)$(if $(filter 150,$(call run_grade,$*)),_150)_$(call run_corner,$*).lib \
	  SDC=$(HANDOFF)/$*.sdc ARRIVALS=$(HANDOFF)/$(call handoff_level,$*)_clock_arrivals.txt \
	  WRAPPER=$(HANDOFF_CHECK)/$(call handoff_level,$*)_wrapper.v READBACK_SDC=$(HANDOFF_CHECK)/$*.readback.sdc \
	  PORT_SLACK=$(HANDOFF_CHECK)/$*.readback.ports FLAT_SLACK=$< READBACK_GROUPS="$(READBACK_GROUPS_$(call handoff_level,$*))" \
	  READBACK_TABLE=$@)

handoff-readback: $(HANDOFF_CHECK)/readback_comparison.txt
	@cat $<

$(HANDOFF_CHECK)/readback_comparison.txt: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECK)/$(run).readback)
	@{ printf "%-11s %-5s %-5s %-12s %9s %9s %8s %9s %9s %8s\n" level mode corner group \
	  flat_setup lib_setup diff flat_hold lib_hold diff; cat $^; } > $@
