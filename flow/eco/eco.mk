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
