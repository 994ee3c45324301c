# scan chains and shift simulation
# The netlists can be set to an earlier stitched stage, for example LANE_SCAN_NETLIST=build/lane/cts.v.
SCAN_SHIFT ?= tools/scan_shift.sh
LANE_SCAN_NETLIST ?= $(BUILD)/lane/final.v
TOP_SCAN_NETLIST ?= $(BUILD)/channelizer/final.v
LANE_SCAN_OUT ?= $(BUILD)/lane/scan
TOP_SCAN_OUT ?= $(BUILD)/channelizer/scan

# the scan target: chain lengths in the order of the scan inputs, the top's four chains and then the lanes' (each
# lane's two chains in one), with the spare flops on no chain; release 1.3's, with one flop more on each of the top's
# own chains for the four registers that the top's reset synchronizers and deskew add
LANE_CHAIN_LENGTHS := 1753 1752
TOP_CHAIN_LENGTHS := 1144 1144 1144 1141 3505 3505 3505 3505
chain_lengths = python3 -c 'import json, sys; lengths = [chain["length"] for chain in json.load(open(sys.argv[1]))["chains"]]; \
  target = [int(word) for word in sys.argv[2].split()]; \
  print(("pass" if lengths == target else "FAIL") + f" chain lengths {lengths}, scan target {target}"); \
  sys.exit(lengths != target)' $(1)/chains.json "$(2)"

.PHONY: lane-scan-check channelizer-scan-check
lane-scan-check: $(LANE_SCAN_NETLIST)
	@echo "lane: scan chains and shift on $(LANE_SCAN_NETLIST)"
	@$(SCAN_SHIFT) $(LANE_SCAN_NETLIST) $(LANE_SCAN_OUT)
	@$(call chain_lengths,$(LANE_SCAN_OUT),$(LANE_CHAIN_LENGTHS))

channelizer-scan-check: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST)
	@echo "channelizer: scan chains and shift on $(TOP_SCAN_NETLIST) with $(LANE_SCAN_NETLIST)"
	@$(SCAN_SHIFT) $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) $(TOP_SCAN_OUT)
	@$(call chain_lengths,$(TOP_SCAN_OUT),$(TOP_CHAIN_LENGTHS))

# shift hold exception proof
# Only the top's shift constraints carry the exception, and the top holds the lanes' synchronizers too.
.PHONY: sync-exception-check
sync-exception-check: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST)
	@echo "channelizer: shift hold exception on $(TOP_SCAN_NETLIST) with $(LANE_SCAN_NETLIST)"
	@python3 flow/lib/check_sync_exception.py constraints/channelizer.shift.sdc $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) \
	  $(addprefix --liberty ,$(LIBS_TYP))
