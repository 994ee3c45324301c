module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's gate is instantiated by hand, because synthesis must neither infer nor resize it.
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

`ifndef SYNTHESIS
  // test enable passes every rising edge
  logic gated_rise;
  logic test_at_rise;

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      gated_rise <= 1'b1;
    end
  end

  always @(posedge clk) begin
    test_at_rise <= test_enable;
  end

  // A falling edge at time 0 and a test enable that fell since the rising edge come from the start state or the
  // bench, not from the gate, so neither raises an alarm.
  always @(negedge clk) begin
    if ($time > 0 && test_at_rise === 1'b1 && test_enable === 1'b1) begin
      assert (gated_rise === 1'b1)
        else $error("clock gate %m passed no edge while test_enable was high");
    end
    gated_rise <= 1'b0;
  end
`endif

endmodule
