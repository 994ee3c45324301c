module reorder_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        phase,
  input  logic [4:0]  index,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q
);

  logic        reversed;
  logic [4:0]  address;
  logic [31:0] words [32];

  // Each slot reads a bin of the last frame and writes a point of this one at
  // the same address. The address order alternates between natural and
  // bit-reversed from frame to frame.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reversed <= 1'b0;
    end else if (phase && index == 5'd31) begin
      reversed <= !reversed;
    end
  end

  assign address = reversed ? {index[0], index[1], index[2], index[3], index[4]} : index;

  // one gate a word, opened by the write of that word
  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(phase && address == 5'(w)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {z_q, z_i};
    end

    assign words[w] = word;
  end

  assign {bin_q, bin_i} = words[address];

endmodule
