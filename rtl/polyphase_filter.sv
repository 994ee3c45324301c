module polyphase_filter
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        coef_half,
  input  logic [47:0] coef_data,
  input  logic [95:0] operands,
  output logic [15:0] y_i,
  output logic [15:0] y_q
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int ACC_WIDTH = 27;

  logic [47:0]                    coefficients;
  logic                           coefficient_half;
  logic signed [PRODUCT_WIDTH-1:0] product_i [4];
  logic signed [PRODUCT_WIDTH-1:0] product_q [4];
  logic                           product_half;
  logic signed [ACC_WIDTH-1:0]    sum_i;
  logic signed [ACC_WIDTH-1:0]    sum_q;
  logic signed [ACC_WIDTH-1:0]    acc_i;
  logic signed [ACC_WIDTH-1:0]    acc_q;

  // multiplier coefficient register
  always_ff @(posedge clk) begin
    coefficients <= coef_data;
    coefficient_half <= coef_half;
  end

  // products of four ages
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product_i[j] <= signed'(operands[24*j +: 12]) * signed'(coefficients[12*j +: 12]);
      product_q[j] <= signed'(operands[24*j+12 +: 12]) * signed'(coefficients[12*j +: 12]);
    end
    product_half <= coefficient_half;
  end

  // accumulate both halves, starting from the rounding constant
  always_comb begin
    sum_i = product_half ? acc_i : ACC_WIDTH'(1024);
    sum_q = product_half ? acc_q : ACC_WIDTH'(1024);
    for (int j = 0; j < 4; j++) begin
      sum_i = sum_i + ACC_WIDTH'(product_i[j]);
      sum_q = sum_q + ACC_WIDTH'(product_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  assign y_i = acc_i[26:11];
  assign y_q = acc_q[26:11];

endmodule
