module lane_history
  import chn_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        strobe,
  input  logic        frame,
  input  logic        valid,
  input  logic [23:0] sample,
  input  logic [4:0]  branch,
  output logic [95:0] operands
);

  localparam int TAP_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int WORD_WIDTH = 64 * HISTORY_MACROS;

  logic [2:0]            frame_count;
  logic [2:0]            frame_count_next;
  logic [2:0]            write_tap;
  logic [2:0]            tap_base;
  logic                  write_cycle;
  logic                  sample_clk;
  logic [4:0]            address;
  logic [TAP_WIDTH-1:0]  new_sample;
  logic [TAPS-1:0]       write_select;
  logic [WORD_WIDTH-1:0] write_word;
  logic [WORD_WIDTH-1:0] mask_word;
  logic [WORD_WIDTH-1:0] read_word;
  logic [WORD_WIDTH-1:0] history;
  logic                  macro_enable;
  logic                  half;
  logic [95:0]           picks;

  // frame count, which picks the tap of the oldest sample
  assign frame_count_next = (frame_count == 3'(TAPS - 1)) ? 3'd0 : frame_count + 3'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else if (strobe && frame) begin
      frame_count <= frame_count_next;
    end
  end

  assign write_tap = frame ? frame_count_next : frame_count;

  // macro controls
  // The read in the strobe cycle takes the next branch as predicted and the
  // write a cycle later takes it as restarted by the frame marker. The two
  // differ only on a slipped marker, whose frames are invalid anyway.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_cycle <= 1'b0;
      address <= '0;
    end else begin
      write_cycle <= strobe;
      address <= (strobe && frame) ? 5'd0 : branch + 5'd1;
    end
  end

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(strobe),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    new_sample <= valid ? sample : '0;
    for (int t = 0; t < TAPS; t++) begin
      write_select[t] <= write_tap == 3'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      tap_base <= frame_count;
    end
  end

  always_comb begin
    write_word = '0;
    mask_word = '0;
    for (int t = 0; t < TAPS; t++) begin
      write_word[t*TAP_WIDTH +: TAP_WIDTH] = new_sample;
      mask_word[t*TAP_WIDTH +: TAP_WIDTH] = {TAP_WIDTH{write_select[t]}};
    end
  end

  assign macro_enable = (strobe || write_cycle) && !test_mode;

  for (genvar k = 0; k < HISTORY_MACROS; k++) begin : g_macro
    sram_64x64 u_sram (
      .clk(clk),
      .enable(macro_enable),
      .write(write_cycle),
      .read(strobe),
      .address({1'b0, address}),
      .write_data(write_word[64*k +: 64]),
      .write_mask(mask_word[64*k +: 64]),
      .read_data(read_word[64*k +: 64])
    );
  end

  // read data at the macro pins
  // The macro holds its output between reads, so this register loads the same
  // word in both cycles of the slot and needs no enable.
  always_ff @(posedge clk) begin
    history <= read_word;
  end

  // taps by age, ages 0 to 3 in the strobe cycle and 4 to 7 after it
  assign half = !strobe;

  always_comb begin
    int age;
    picks = '0;
    for (int j = 0; j < 4; j++) begin
      age = 4 * int'(half) + j;
      if (age == 0) begin
        picks[j*TAP_WIDTH +: TAP_WIDTH] = new_sample;
      end else if (age < TAPS) begin
        for (int t = 0; t < TAPS; t++) begin
          if (int'(tap_base) == (t + age) % TAPS) begin
            picks[j*TAP_WIDTH +: TAP_WIDTH] = history[t*TAP_WIDTH +: TAP_WIDTH];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    operands <= picks;
  end

endmodule
