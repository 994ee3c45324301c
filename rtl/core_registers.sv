module core_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sync_rst_n,
  input  logic            bus_request,
  input  logic            bus_write,
  input  logic [5:0]      bus_address,
  input  logic [31:0]     bus_write_data,
  output logic            bus_acknowledge,
  output logic            bus_refused,
  output logic [31:0]     bus_read_data,
  output logic            core_ready,
  output logic            ctrl_run,
  output logic            ctrl_rotate,
  output logic            ctrl_hold,
  input  logic            running,
  input  logic            acquired,
  input  logic [2:0]      admitted,
  input  logic [2:0]      drop_event,
  output logic            load_valid,
  output logic [5:0]      load_address,
  output logic [47:0]     load_data,
  output logic [54:0]     inject_mask,
  input  logic            single_event,
  input  logic            double_event,
  input  logic [5:0]      event_address,
  output logic            remap_start,
  output logic            remap_force,
  output logic [1:0]      remap_port,
  input  logic [2:0][1:0] stream_lane,
  input  logic [1:0]      spare_lane,
  input  logic [2:0]      remap_state,
  input  logic [1:0]      remap_current_port,
  input  logic            remap_busy,
  input  logic            remap_failed,
  input  logic            remap_done,
  input  logic            mismatch_event,
  input  logic [1:0]      mismatch_port,
  input  logic            frame_event,
  input  logic [1:0]      rotation_port
);

  localparam logic [5:0] CTRL = 6'd0;
  localparam logic [5:0] STATUS = 6'd1;
  localparam logic [5:0] REMAP = 6'd2;
  localparam logic [5:0] COEF_ADDR = 6'd3;
  localparam logic [5:0] COEF_DATA0 = 6'd4;
  localparam logic [5:0] COEF_DATA1 = 6'd5;
  localparam logic [5:0] INJECT0 = 6'd6;
  localparam logic [5:0] INJECT1 = 6'd7;
  localparam logic [5:0] ECC_SINGLE = 6'd8;
  localparam logic [5:0] ECC_DOUBLE = 6'd9;
  localparam logic [5:0] ALIGN_LOST = 6'd10;
  localparam logic [5:0] SHADOW_MISMATCH = 6'd11;
  localparam logic [5:0] SHADOW_FRAMES = 6'd12;

  logic        request_seen;
  logic        request;
  logic        armed;
  logic        access;
  logic        write;
  logic        refuse;
  logic        load_refuse;
  logic [31:0] read_value;
  logic        remap_start_bit;
  logic        remap_force_bit;
  logic [31:0] coef_data0;
  logic [15:0] coef_data1;
  logic [31:0] inject0;
  logic [22:0] inject1;
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic [5:0]  double_address;
  logic        double_any;
  logic [2:0][7:0] drop_count;
  logic [15:0] mismatch_count;
  logic [1:0]  mismatch_last_port;
  logic [31:0] shadow_frames;
  logic        frames_full;

  // crossing
  // The APB reset reaches the core side only through the request synchronizer, which no reset clears at once. The
  // synchronizer, the acknowledge and the registers that a write sets whole are cleared in step with the clock, two
  // edges after the core reset asserts. After a reset a request is carried out only once it has been seen low, so
  // that a request from before the reset is never carried out twice.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      request_seen <= 1'b0;
      request <= 1'b0;
      bus_acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      request_seen <= bus_request;
      request <= request_seen;
      bus_acknowledge <= request && armed;
      if (!request) begin
        armed <= 1'b1;
      end
    end
  end

  assign access = request && !bus_acknowledge && armed;
  assign write = access && bus_write;

  // held from the acknowledge to the next access, and read by the APB side only on the synchronized acknowledge
  always_ff @(posedge clk) begin
    if (access) begin
      bus_refused <= refuse;
      bus_read_data <= bus_write ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // refusals
  assign remap_start_bit = bus_write_data[8];
  assign remap_force_bit = bus_write_data[9];

  // A load depends on no register that a reset clears at once, so that it is made whole or not at all.
  assign load_refuse = ctrl_run || running;

  always_comb begin
    refuse = 1'b0;
    if (bus_write && bus_address == COEF_DATA1) begin
      refuse = load_refuse;
    end else if (bus_write && bus_address == REMAP) begin
      refuse = remap_start_bit ? remap_busy || bus_write_data[1:0] == 2'd3 : remap_force_bit && !remap_busy;
    end else if (bus_address > SHADOW_FRAMES) begin
      refuse = 1'b1;
    end
  end

  // read
  always_comb begin
    case (bus_address)
      CTRL: read_value = {29'd0, ctrl_hold, ctrl_rotate, ctrl_run};
      STATUS: read_value = {17'd0, rotation_port, running, stream_lane[2], stream_lane[1], stream_lane[0], spare_lane, admitted, acquired};
      REMAP: read_value = {21'd0, remap_done, remap_failed, remap_busy, 1'b0, remap_state, 2'd0, remap_current_port};
      COEF_ADDR: read_value = {26'd0, load_address};
      COEF_DATA0: read_value = coef_data0;
      COEF_DATA1: read_value = {16'd0, coef_data1};
      INJECT0: read_value = inject0;
      INJECT1: read_value = {9'd0, inject1};
      ECC_SINGLE: read_value = {16'd0, single_count};
      ECC_DOUBLE: read_value = {double_any, 9'd0, double_address, double_count};
      ALIGN_LOST: read_value = {8'd0, drop_count[2], drop_count[1], drop_count[0]};
      SHADOW_MISMATCH: read_value = {14'd0, mismatch_last_port, mismatch_count};
      SHADOW_FRAMES: read_value = shadow_frames;
      default: read_value = 32'd0;
    endcase
  end

  // control and remap writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_rotate <= 1'b0;
      ctrl_hold <= 1'b0;
      remap_start <= 1'b0;
      remap_force <= 1'b0;
      remap_port <= 2'd0;
    end else begin
      remap_start <= 1'b0;
      remap_force <= 1'b0;

      if (write && !refuse) begin
        case (bus_address)
          CTRL: begin
            ctrl_rotate <= bus_write_data[1];
            ctrl_hold <= bus_write_data[2];
          end
          REMAP: begin
            remap_start <= remap_start_bit;
            remap_force <= remap_force_bit;
            remap_port <= bus_write_data[1:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // run, coefficient load and injection writes
  // These registers decide and feed the coefficient macro's writes, so they are cleared in step with the clock
  // (Specification, Resets).
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ctrl_run <= 1'b0;
      load_valid <= 1'b0;
      load_address <= 6'd0;
      coef_data0 <= 32'd0;
      coef_data1 <= 16'd0;
      inject0 <= 32'd0;
      inject1 <= 23'd0;
    end else begin
      load_valid <= 1'b0;

      // the address steps on after the load has used it
      if (load_valid) begin
        load_address <= load_address + 6'd1;
      end

      if (write) begin
        case (bus_address)
          CTRL: ctrl_run <= bus_write_data[0];
          COEF_ADDR: load_address <= bus_write_data[5:0];
          COEF_DATA0: coef_data0 <= bus_write_data;
          COEF_DATA1: begin
            if (!load_refuse) begin
              coef_data1 <= bus_write_data[15:0];
              load_valid <= 1'b1;
            end
          end
          INJECT0: inject0 <= bus_write_data;
          INJECT1: inject1 <= bus_write_data[22:0];
          default: begin
          end
        endcase
      end
    end
  end

  assign load_data = {coef_data1, coef_data0};
  assign inject_mask = {inject1, inject0};

  // saturating event counters
  // The mismatch count stops with the frame count, so that the pair is read as a rate over the same frames.
  assign frames_full = shadow_frames == 32'hFFFFFFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_count <= 16'd0;
      double_count <= 16'd0;
      double_address <= 6'd0;
      double_any <= 1'b0;
      drop_count <= '0;
      mismatch_count <= 16'd0;
      mismatch_last_port <= 2'd0;
      shadow_frames <= 32'd0;
    end else begin
      if (write && bus_address == ECC_SINGLE) begin
        single_count <= 16'd0;
      end else if (single_event && single_count != 16'hFFFF) begin
        single_count <= single_count + 16'd1;
      end

      if (write && bus_address == ECC_DOUBLE) begin
        double_count <= 16'd0;
        double_address <= 6'd0;
        double_any <= 1'b0;
      end else if (double_event) begin
        if (double_count != 16'hFFFF) begin
          double_count <= double_count + 16'd1;
        end
        double_address <= event_address;
        double_any <= 1'b1;
      end

      for (int port = 0; port < 3; port++) begin
        if (write && bus_address == ALIGN_LOST) begin
          drop_count[port] <= 8'd0;
        end else if (drop_event[port] && drop_count[port] != 8'hFF) begin
          drop_count[port] <= drop_count[port] + 8'd1;
        end
      end

      if (write && bus_address == SHADOW_MISMATCH) begin
        mismatch_count <= 16'd0;
        mismatch_last_port <= 2'd0;
      end else if (mismatch_event && !frames_full) begin
        if (mismatch_count != 16'hFFFF) begin
          mismatch_count <= mismatch_count + 16'd1;
        end
        mismatch_last_port <= mismatch_port;
      end

      if (write && bus_address == SHADOW_FRAMES) begin
        shadow_frames <= 32'd0;
      end else if (frame_event && !frames_full) begin
        shadow_frames <= shadow_frames + 32'd1;
      end
    end
  end

endmodule
