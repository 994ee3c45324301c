# own benches in the four-state simulator, which may look inside the dut
SIM_EXTRA := $(BUILD)/sim_extra
SIM_ONE := tools/sim_one.sh

.PHONY: latency-check xcheck

latency-check:
	@echo "bench: coefficient and output latencies in every lane and lane-to-port assignment"
	@$(SIM_ONE) designs/channelizer.json $(SIM_EXTRA) latency_tb tb/latency_tb.sv; status=$$?; \
	  grep -E "^(latency|FAIL)" $(SIM_EXTRA)/latency_tb.log; exit $$status

xcheck:
	@echo "bench: control outputs known after reset, from unknown registers and memories"
	@$(SIM_ONE) designs/channelizer.json $(SIM_EXTRA) xcheck_tb tb/xcheck_tb.sv
