module frame_validity
  import chn_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       strobe,
  input  logic       frame,
  input  logic       valid,
  input  logic [4:0] branch,
  input  logic       bin_first,
  output logic       live
);

  logic       frame_good;
  logic       closed_good;
  logic [3:0] run;
  logic [3:0] run_next;
  logic       verdict;
  logic [1:0] verdicts;
  logic       frame_live;

  // input frames, each exactly 32 valid samples from one marker to the next
  assign closed_good = frame_good && branch == 5'd31;
  assign run_next = !closed_good ? 4'd0 : (run == 4'(TAPS)) ? run : run + 4'd1;
  assign verdict = run_next == 4'(TAPS) && valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_good <= 1'b0;
      run <= '0;
      verdicts <= '0;
    end else if (strobe) begin
      if (frame) begin
        frame_good <= valid;
        run <= run_next;
        verdicts <= {verdicts[0], verdict};
      end else begin
        frame_good <= frame_good && valid && branch != 5'd31;
      end
    end
  end

  // Output frame F starts after the verdict of frame F + 1 and before that of
  // frame F + 2, so it takes the older of the last two.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_live <= 1'b0;
    end else if (strobe && bin_first) begin
      frame_live <= verdicts[1];
    end
  end

  assign live = bin_first ? verdicts[1] : frame_live;

endmodule
