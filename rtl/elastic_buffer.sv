module elastic_buffer (
  input  logic        rx_clk,
  input  logic        core_clk,
  input  logic        unit_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] beam_i,
  input  logic [11:0] beam_q,
  input  logic        beam_frame,
  input  logic        strobe,
  input  logic        retime,
  output logic        read_valid,
  output logic        read_frame,
  output logic [11:0] read_i,
  output logic [11:0] read_q
);

  localparam logic [4:0] FLOW_LEVEL = 5'd4;
  localparam logic [4:0] FLUSH_LEVEL = 5'd14;

  typedef enum logic [1:0] {
    WAIT  = 2'd0,
    FLOW  = 2'd1,
    FLUSH = 2'd2
  } read_state_t;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic rx_rst_n;
  logic core_rst_n;

  logic [15:0][24:0] storage;
  logic [15:0] entry_clk;
  logic [24:0] beam_sample;

  logic read_ready;
  logic write_open;
  logic [4:0] write_binary;
  logic [4:0] write_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] read_binary_seen;
  logic full;
  logic write;

  logic [4:0] read_binary;
  logic [4:0] read_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_seen;
  logic [4:0] write_binary_seen;
  logic [4:0] occupancy;
  read_state_t state;
  logic take;
  logic discard;
  logic [24:0] entry;

  // unit reset in both domains
  reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_n(unit_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n)
  );

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(unit_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // read side out of reset, seen by the writer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= 1'b1;
    end
  end

  sync_cell u_ready_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(read_ready),
    .q(write_open)
  );

  // pointer crossings
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_cell u_read_sync (
      .clk(rx_clk),
      .rst_n(rx_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_seen[bit_index])
    );

    sync_cell u_write_sync (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_seen[bit_index])
    );
  end

  // write side
  always_ff @(posedge rx_clk) begin
    beam_sample <= {beam_frame, beam_i, beam_q};
  end

  assign read_binary_seen = gray_to_binary(read_gray_seen);
  assign full = (write_binary[4] != read_binary_seen[4]) && (write_binary[3:0] == read_binary_seen[3:0]);
  assign write = write_open && !full;
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // one gate an entry, opened by the write of that entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    clock_gate u_gate (
      .clk(rx_clk),
      .enable(write && write_binary[3:0] == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      storage[e] <= beam_sample;
    end
  end

  // read side
  assign write_binary_seen = gray_to_binary(write_gray_seen);
  assign occupancy = write_binary_seen - read_binary;
  assign take = (state == FLOW) && strobe && (occupancy != 5'd0) && (occupancy < FLUSH_LEVEL);
  assign discard = (state == FLUSH) && (occupancy > FLOW_LEVEL);
  assign read_next = read_binary + 5'd1;
  assign entry = storage[read_binary[3:0]];

  // A retime comes from the deskew for a dropped port that flows with its marker outside its line. The read side
  // then refills or flushes to the flow level, which gives the port the timing it had when it first entered flow.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= WAIT;
    end else if (retime) begin
      state <= occupancy > FLOW_LEVEL ? FLUSH : WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (occupancy >= FLOW_LEVEL) begin
            state <= FLOW;
          end
        end
        FLOW: begin
          if (strobe && occupancy == 5'd0) begin
            state <= WAIT;
          end else if (strobe && occupancy >= FLUSH_LEVEL) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (occupancy <= FLOW_LEVEL) begin
            state <= FLOW;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (take || discard) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // one entry per slot towards the deskew line
  // The valid and frame bits have no asynchronous reset, because the deskew line that samples them is not reset with
  // the link. A reset clears them at the next edge through the read side, which shows empty in reset.
  always_ff @(posedge core_clk) begin
    if (strobe || !core_rst_n) begin
      read_valid <= take;
      read_frame <= take && entry[24];
    end
  end

  always_ff @(posedge core_clk) begin
    if (strobe) begin
      read_i <= entry[23:12];
      read_q <= entry[11:0];
    end
  end

endmodule
