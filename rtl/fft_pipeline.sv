module fft_pipeline (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        phase,
  input  logic [4:0]  branch,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic [15:0] z_i,
  output logic [15:0] z_q,
  output logic [4:0]  z_index
);

  // Stage s sees the sample of frame position branch - LAG[s] in the slot,
  // since each stage holds 16 >> s slots in its line and two in registers.
  localparam int LAG [6] = '{2, 20, 30, 36, 40, 43};

  logic [15:0] data_i [6];
  logic [15:0] data_q [6];

  assign data_i[0] = x_i;
  assign data_q[0] = x_q;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    logic [4:0] index;

    assign index = branch - 5'(LAG[s]);

    fft_stage #(
      .STAGE(s)
    ) u_stage (
      .clk(clk),
      .scan_en(scan_en),
      .phase(phase),
      .index(index),
      .x_i(data_i[s]),
      .x_q(data_q[s]),
      .z_i(data_i[s+1]),
      .z_q(data_q[s+1])
    );
  end

  assign z_i = data_i[5];
  assign z_q = data_q[5];
  assign z_index = branch - 5'(LAG[5]);

endmodule
