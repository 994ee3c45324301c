module fft_stage #(
  parameter int STAGE = 0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               phase,
  input  logic [4:0]         index,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q
);

  localparam int SPAN = 16 >> STAGE;

  logic            second;
  logic            first_slot;
  logic [SPAN-1:0] line_clk;
  logic            sum_clk;
  logic            out_clk;
  logic signed [16:0] head_i;
  logic signed [16:0] head_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [16:0] total_i;
  logic signed [16:0] total_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] turned_i;
  logic signed [15:0] turned_q;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // pairs sit SPAN slots apart, x arrives in the second cycle of its slot
  assign second = index[4 - STAGE];
  assign head_i = g_line[SPAN-1].entry_i;
  assign head_q = g_line[SPAN-1].entry_q;

  // butterfly
  assign difference_i = head_i - 17'(x_i);
  assign difference_q = head_q - 17'(x_q);
  assign total_i = head_i + 17'(x_i) + 17'sd1;
  assign total_q = head_q + 17'(x_q) + 17'sd1;

  // Every register below loads only in the strobe cycle, so its clock is gated by the strobe. No gate drives more
  // than 64 flip-flops, which one driver and eight leaf buffers of eight can clock.
  for (genvar k = 0; k < SPAN; k++) begin : g_line_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(phase),
      .test_enable(scan_en),
      .gated_clk(line_clk[k])
    );
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  clock_gate u_out_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // delay line
  for (genvar k = 0; k < SPAN; k++) begin : g_line
    logic signed [16:0] entry_i;
    logic signed [16:0] entry_q;

    if (k == 0) begin : g_first
      always_ff @(posedge line_clk[0]) begin
        entry_i <= second ? difference_i : 17'(x_i);
        entry_q <= second ? difference_q : 17'(x_q);
      end
    end else begin : g_next
      always_ff @(posedge line_clk[k]) begin
        entry_i <= g_line[k-1].entry_i;
        entry_q <= g_line[k-1].entry_q;
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_i <= 16'(total_i >>> 1);
    sum_q <= 16'(total_q >>> 1);
    first_slot <= !second;
  end

  // twiddle of the difference leaving the line
  if (STAGE < 2) begin : g_multiply
    localparam int POINT_BITS = 4 - STAGE;

    logic [POINT_BITS-1:0] point;
    logic [POINT_BITS-1:0] point_next;
    logic [3:0]            exponent;
    logic [3:0]            exponent_next;
    logic signed [15:0]    factor_i;
    logic signed [15:0]    factor_q;
    logic signed [32:0]    product_i;
    logic signed [32:0]    product_q;
    logic signed [33:0]    rounded;
    logic signed [18:0]    part_now;
    logic signed [18:0]    part_last;

    function automatic logic signed [15:0] cosine(input logic [3:0] e);
      case (e)
        4'd0: return 16'sd16384;
        4'd1: return 16'sd16069;
        4'd2: return 16'sd15137;
        4'd3: return 16'sd13623;
        4'd4: return 16'sd11585;
        4'd5: return 16'sd9102;
        4'd6: return 16'sd6270;
        4'd7: return 16'sd3196;
        4'd8: return 16'sd0;
        4'd9: return -16'sd3196;
        4'd10: return -16'sd6270;
        4'd11: return -16'sd9102;
        4'd12: return -16'sd11585;
        4'd13: return -16'sd13623;
        4'd14: return -16'sd15137;
        default: return -16'sd16069;
      endcase
    endfunction

    // minus the imaginary part, the cosine of the angle from a quarter turn
    function automatic logic signed [15:0] sine(input logic [3:0] e);
      return cosine(e > 4'd8 ? e - 4'd8 : 4'd8 - e);
    endfunction

    assign point = index[POINT_BITS-1:0];
    assign point_next = point + 1'b1;
    assign exponent = 4'(point) << STAGE;
    assign exponent_next = 4'(point_next) << STAGE;

    // real part in the first cycle, imaginary part in the second
    always_ff @(posedge clk) begin
      if (phase) begin
        factor_i <= cosine(exponent_next);
        factor_q <= sine(exponent_next);
      end else begin
        factor_i <= -sine(exponent);
        factor_q <= cosine(exponent);
      end
    end

    always_ff @(posedge clk) begin
      product_i <= head_i * factor_i;
      product_q <= head_q * factor_q;
    end

    assign rounded = 34'(product_i) + 34'(product_q) + 34'sd16384;

    always_ff @(posedge clk) begin
      part_now <= 19'(rounded >>> 15);
      part_last <= part_now;
    end

    assign turned_i = saturate(part_last);
    assign turned_q = saturate(part_now);
  end else if (STAGE == 2) begin : g_eighth
    logic [1:0]         point;
    logic signed [17:0] term;
    logic signed [17:0] term_held;
    logic               diagonal;
    logic signed [33:0] rounded;
    logic signed [18:0] part_now;
    logic signed [18:0] part_last;

    // Twiddles 1, -j and the two diagonals. Each part of the product is
    // 2^14 or 11585 times a sum of at most two signed parts of the difference.
    assign point = index[1:0];

    always_comb begin
      case ({phase, point})
        3'b000: term = 18'(head_i);
        3'b001: term = 18'(head_i) + 18'(head_q);
        3'b010: term = 18'(head_q);
        3'b011: term = 18'(head_q) - 18'(head_i);
        3'b100: term = 18'(head_q);
        3'b101: term = 18'(head_q) - 18'(head_i);
        3'b110: term = -18'(head_i);
        default: term = -(18'(head_i) + 18'(head_q));
      endcase
    end

    always_ff @(posedge clk) begin
      term_held <= term;
      diagonal <= point[0];
    end

    assign rounded = (diagonal ? 34'(term_held) * 34'sd11585 : 34'(term_held) <<< 14) + 34'sd16384;

    always_ff @(posedge clk) begin
      part_now <= 19'(rounded >>> 15);
      part_last <= part_now;
    end

    assign turned_i = saturate(part_last);
    assign turned_q = saturate(part_now);
  end else begin : g_rotate
    logic               minus_j;
    logic signed [17:0] lift_i;
    logic signed [17:0] lift_q;
    logic signed [16:0] part_i;
    logic signed [16:0] part_q;

    // twiddles 1 and -j, as (d + 1) >> 1 with -j swapping and negating
    assign minus_j = STAGE == 3 && index[0];
    assign lift_i = (minus_j ? 18'(head_q) : 18'(head_i)) + 18'sd1;
    assign lift_q = (minus_j ? -18'(head_i) : 18'(head_q)) + 18'sd1;

    logic part_clk;

    clock_gate u_part_gate (
      .clk(clk),
      .enable(phase),
      .test_enable(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_i <= 17'(lift_i >>> 1);
      part_q <= 17'(lift_q >>> 1);
    end

    assign turned_i = saturate(19'(part_i));
    assign turned_q = saturate(19'(part_q));
  end

  // stage output, SPAN slots and two pipeline slots behind the input
  always_ff @(posedge out_clk) begin
    z_i <= first_slot ? turned_i : sum_i;
    z_q <= first_slot ? turned_q : sum_q;
  end

endmodule
