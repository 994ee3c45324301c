module lane
  import chn_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  input  logic        in_strobe,
  input  logic        in_frame,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        coef_half,
  input  logic [47:0] coef_data,
  output logic        out_valid,
  output logic        out_frame,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [1:0]  scan_out
);

  logic        reset_n;
  logic        strobe;
  logic        frame;
  logic        valid;
  logic [23:0] sample;
  logic [4:0]  branch;
  logic [4:0]  bin;
  logic [95:0] operands;
  logic [15:0] filter_i;
  logic [15:0] filter_q;
  logic [15:0] fft_i;
  logic [15:0] fft_q;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        bin_live;
  logic        bin_out;

  reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  // input registers
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      strobe <= 1'b0;
      frame <= 1'b0;
      valid <= 1'b0;
    end else begin
      strobe <= in_strobe;
      frame <= in_frame;
      valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    sample <= {in_q, in_i};
  end

  // branch count
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      branch <= '0;
    end else if (strobe) begin
      branch <= frame ? 5'd0 : branch + 5'd1;
    end
  end

  lane_history u_history (
    .clk(core_clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .strobe(strobe),
    .frame(frame),
    .valid(valid),
    .sample(sample),
    .branch(branch),
    .operands(operands)
  );

  polyphase_filter u_filter (
    .clk(core_clk),
    .coef_half(coef_half),
    .coef_data(coef_data),
    .operands(operands),
    .y_i(filter_i),
    .y_q(filter_q)
  );

  fft_pipeline u_fft (
    .clk(core_clk),
    .scan_en(scan_en),
    .phase(strobe),
    .branch(branch),
    .x_i(filter_i),
    .x_q(filter_q),
    .z_i(fft_i),
    .z_q(fft_q),
    .z_index(bin)
  );

  reorder_buffer u_reorder (
    .clk(core_clk),
    .scan_en(scan_en),
    .reset_n(reset_n),
    .phase(strobe),
    .index(bin),
    .z_i(fft_i),
    .z_q(fft_q),
    .bin_i(bin_i),
    .bin_q(bin_q)
  );

  frame_validity u_validity (
    .clk(core_clk),
    .reset_n(reset_n),
    .strobe(strobe),
    .frame(frame),
    .valid(valid),
    .branch(branch),
    .bin_first(bin == 5'd0),
    .live(bin_live)
  );

  // output registers
  assign bin_out = strobe && bin_live;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= bin_out;
      out_frame <= bin_out && bin == 5'd0;
      out_i <= bin_out ? bin_i : 16'd0;
      out_q <= bin_out ? bin_q : 16'd0;
    end
  end

  // chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
