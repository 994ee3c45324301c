# own benches in the four-state simulator, which may look inside the dut
SIM_EXTRA := $(BUILD)/sim_extra
SIM_ONE := tools/sim_one.sh

.PHONY: latency-check xcheck gate-test-check rotation-check excursion-check

latency-check:
	@echo "bench: coefficient and output latencies in every lane and lane-to-port assignment"
	@$(SIM_ONE) designs/channelizer.json $(SIM_EXTRA) latency_tb tb/latency_tb.sv; status=$$?; \
	  grep -E "^(latency|FAIL)" $(SIM_EXTRA)/latency_tb.log; exit $$status

xcheck:
	@echo "bench: control outputs known after reset, from unknown registers and memories"
	@$(SIM_ONE) designs/channelizer.json $(SIM_EXTRA) xcheck_tb tb/xcheck_tb.sv

# the second run holds one gate's scan enable low and must fail on that gate alone, in both phases
gate-test-check:
	@echo "bench: every clock gate passes every clock edge while scan_en is high, with and without test_mode"
	@$(SIM_ONE) designs/channelizer.json $(SIM_EXTRA) gate_test_tb tb/gate_test_tb.sv; status=$$?; \
	  grep -E "^([0-9]+ clock gate|scan_en|FAIL)" $(SIM_EXTRA)/gate_test_tb.log; exit $$status
	@log=$(SIM_EXTRA)/break_gate/gate_test_tb.log; \
	  if $(SIM_ONE) designs/channelizer.json $(SIM_EXTRA)/break_gate gate_test_tb tb/gate_test_tb.sv +break_gate \
	    > /dev/null; then echo "FAIL gate_test_tb +break_gate passed; log in $$log"; exit 1; fi; \
	  if [ "$$(grep -cE '^scan_en.*: [0-9]+ gates, 1 short,' $$log)" -ne 2 ] || \
	    ! grep -qE '^FAIL .*u_lane0\.u_reorder\.g_word\[0\]\.u_gate\.u_edge_counter passed' $$log; then \
	    echo "FAIL gate_test_tb +break_gate failed, but not on the broken gate alone; log in $$log"; exit 1; fi; \
	  echo "pass gate_test_tb +break_gate (fails on the broken gate, as it must)"

# A STATUS read whose access cycle is the rotation's move cycle, and one a cycle later, which the main bench cannot
# place from the ports because of the request's synchronizer (release 1.4's STATUS bits 14:13).
rotation-check:
	@echo "bench: STATUS bits 14:13 read in the cycle in which the rotation moves on"
	@$(SIM_ONE) designs/channelizer.json $(SIM_EXTRA) rotation_port_tb tb/rotation_port_tb.sv; status=$$?; \
	  grep -E "^(move|held|access|FAIL)" $(SIM_EXTRA)/rotation_port_tb.log | head -20; exit $$status

# Port 0's rx edges drift up to N samples late and back (Specification, Occupancy budget). Excursions of 8, 9 and 10
# samples leave the buffer's occupancy above the budget and below the flush level once the phase is back; 6 and 12
# end below the budget and in a flush.
excursion-check:
	@echo "bench: port 0 readmitted and stream 0 valid again after a late excursion of its rx clock"
	@status=0; for n in 8 9 10 6 12; do \
	  $(SIM_ONE) designs/channelizer.json $(SIM_EXTRA)/excursion_$$n excursion_tb tb/excursion_tb.sv +excursion=$$n \
	    || status=1; \
	  grep -E "^(excursion|FAIL)" $(SIM_EXTRA)/excursion_$$n/excursion_tb.log; \
	done; exit $$status
