module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        running,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [47:0] coef_data,
  output logic        coef_half,
  input  logic        load_valid,
  input  logic [5:0]  load_address,
  input  logic [47:0] load_data,
  input  logic [54:0] inject_mask,
  output logic        single_event,
  output logic        double_event,
  output logic [5:0]  event_address
);

  logic [54:0] load_codeword;
  logic        held_valid;
  logic [5:0]  held_address;
  logic [54:0] held_word;
  logic        held_clk;
  logic        scrub;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [5:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        macro_valid;
  logic [5:0]  macro_word_address;
  logic        word_valid;
  logic [5:0]  word_address;
  logic [54:0] word;
  logic [47:0] decoded_data;
  logic [54:0] corrected_word;
  logic        single_error;
  logic        double_error;
  logic [63:0] double_seen;
  logic        new_single;
  logic        new_double;

  // load encoding
  secded_encode u_encode (
    .data(load_data),
    .codeword(load_codeword)
  );

  // the held address's next read becomes a write-through of the corrected word
  assign scrub = held_valid && read_enable && read_address == held_address;

  // loads happen only while stopped, so a load takes the macro over a read
  assign macro_enable = !test_mode && (read_enable || load_valid);
  assign macro_write = load_valid || scrub;
  assign macro_read = read_enable && !load_valid;
  assign macro_address = load_valid ? load_address : read_address;
  assign macro_write_data = {9'd0, load_valid ? load_codeword ^ inject_mask : held_word};

  sram_64x64 u_sram (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .read(macro_read),
    .address(macro_address),
    .write_data(macro_write_data),
    .write_mask({64{1'b1}}),
    .read_data(macro_read_data)
  );

  // edge 0 tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= macro_enable && macro_read;
    end
  end

  always_ff @(posedge clk) begin
    macro_word_address <= read_address;
  end

  // edge 1, read data register beside the macro
  // The registers that decide the macro's writes are cleared in step with the clock (Specification, Resets).
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= macro_read_data[54:0];
    word_address <= macro_word_address;
  end

  secded_decode u_decode (
    .codeword(word),
    .data(decoded_data),
    .corrected(corrected_word),
    .single_error(single_error),
    .double_error(double_error)
  );

  // edge 2, corrected word register
  always_ff @(posedge clk) begin
    coef_data <= decoded_data;
    coef_half <= word_address[0];
  end

  // error events
  assign new_single = word_valid && single_error;
  assign new_double = word_valid && double_error && !double_seen[word_address];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_event <= 1'b0;
      double_event <= 1'b0;
      event_address <= 6'd0;
    end else begin
      single_event <= new_single;
      double_event <= new_double;
      if (new_single || new_double) begin
        event_address <= word_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      double_seen <= '0;
    end else begin
      if (new_double) begin
        double_seen[word_address] <= 1'b1;
      end
      if (load_valid) begin
        double_seen[load_address] <= 1'b0;
      end
    end
  end

  // one correction is held at a time, and a second one found meanwhile is
  // corrected and counted again at its next read
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      held_valid <= 1'b0;
      held_address <= 6'd0;
    end else if (!running || load_valid) begin
      held_valid <= 1'b0;
    end else if (new_single && (!held_valid || scrub)) begin
      held_valid <= 1'b1;
      held_address <= word_address;
    end else if (scrub) begin
      held_valid <= 1'b0;
    end
  end

  // The enable comes straight through the syndrome tree, about a dozen levels deep, because it must be exactly the
  // load condition of the held word.
  clock_gate u_held_gate (
    .clk(clk),
    .enable(new_single && (!held_valid || scrub)),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= corrected_word;
  end

endmodule
