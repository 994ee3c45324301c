# scan chains and shift simulation
# The netlists can be set to an earlier stitched stage, for example LANE_SCAN_NETLIST=build/lane/cts.v.
SCAN_SHIFT ?= tools/scan_shift.sh
LANE_SCAN_NETLIST ?= $(BUILD)/lane/final.v
TOP_SCAN_NETLIST ?= $(BUILD)/channelizer/final.v
LANE_SCAN_OUT ?= $(BUILD)/lane/scan
TOP_SCAN_OUT ?= $(BUILD)/channelizer/scan

.PHONY: lane-scan-check channelizer-scan-check
lane-scan-check: $(LANE_SCAN_NETLIST)
	@echo "lane: scan chains and shift on $(LANE_SCAN_NETLIST)"
	@$(SCAN_SHIFT) $(LANE_SCAN_NETLIST) $(LANE_SCAN_OUT)

channelizer-scan-check: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST)
	@echo "channelizer: scan chains and shift on $(TOP_SCAN_NETLIST) with $(LANE_SCAN_NETLIST)"
	@$(SCAN_SHIFT) $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) $(TOP_SCAN_OUT)

# shift hold exception proof
# Only the top's shift constraints carry the exception, and the top holds the lanes' synchronizers too.
.PHONY: sync-exception-check
sync-exception-check: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST)
	@echo "channelizer: shift hold exception on $(TOP_SCAN_NETLIST) with $(LANE_SCAN_NETLIST)"
	@python3 flow/lib/check_sync_exception.py constraints/channelizer.shift.sdc $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) \
	  $(addprefix --liberty ,$(LIBS_TYP))
