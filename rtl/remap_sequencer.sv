module remap_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lane_out_strobe,
  input  logic             lane_out_frame,
  input  logic [3:0]       capture_valid,
  input  logic [3:0]       capture_frame,
  input  logic [3:0][15:0] capture_i,
  input  logic [3:0][15:0] capture_q,
  input  logic             rotate,
  input  logic             hold,
  input  logic             remap_start,
  input  logic             remap_force,
  input  logic [1:0]       remap_port,
  output logic [3:0][1:0]  lane_port,
  output logic [2:0][1:0]  stream_lane,
  output logic [1:0]       spare_lane,
  output logic [2:0]       state,
  output logic [1:0]       current_port,
  output logic             busy,
  output logic             failed,
  output logic             done,
  output logic             mismatch_event,
  output logic             frame_event,
  output logic [1:0]       mismatch_port,
  output logic [1:0]       rotation_port
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ROTATION_FILL = 3'd1;
  localparam logic [2:0] ROTATION_COMPARE = 3'd2;
  localparam logic [2:0] REMAP_FILL = 3'd3;
  localparam logic [2:0] REMAP_COMPARE = 3'd4;

  localparam int FILL_FRAMES = chn_pkg::TAPS + 4;
  localparam int COMPARE_FRAMES = 16;
  localparam logic [1:0] NO_PORT = 2'd3;

  logic        capture_strobe;
  logic        capture_boundary;
  logic        compare_strobe;
  logic        compare_first;
  logic [33:0] live_sample;
  logic [33:0] spare_sample;
  logic        slot_equal;
  logic        slot_agree;
  logic        slot_active;
  logic        frame_equal;
  logic        frame_agree;
  logic        frame_active;
  logic [1:0]  shadowed_port;
  logic [1:0]  live_lane;
  logic [4:0]  fill_count;
  logic [4:0]  compare_count;
  logic [1:0]  next_rotation_port;
  logic        force_pending;
  logic        fill_ends;

  // slot timing at the capture stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_strobe <= 1'b0;
      capture_boundary <= 1'b0;
      compare_strobe <= 1'b0;
      compare_first <= 1'b0;
    end else begin
      capture_strobe <= lane_out_strobe;
      capture_boundary <= lane_out_strobe && lane_out_frame;
      compare_strobe <= capture_strobe;
      compare_first <= capture_boundary;
    end
  end

  // shadow compare, the pair is registered at the centre before it is compared
  assign shadowed_port = state == ROTATION_FILL || state == ROTATION_COMPARE ? rotation_port : current_port;
  assign live_lane = stream_lane[shadowed_port];

  always_ff @(posedge clk) begin
    live_sample <= {capture_valid[live_lane], capture_frame[live_lane], capture_i[live_lane], capture_q[live_lane]};
    spare_sample <= {capture_valid[spare_lane], capture_frame[spare_lane], capture_i[spare_lane], capture_q[spare_lane]};
  end

  assign slot_equal = live_sample == spare_sample;
  assign slot_agree = slot_equal && live_sample[33] && spare_sample[33];
  assign slot_active = live_sample[33] || spare_sample[33];

  // frame results hold from the last slot to the next frame's first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_equal <= 1'b0;
      frame_agree <= 1'b0;
      frame_active <= 1'b0;
    end else if (compare_strobe) begin
      frame_equal <= slot_equal && (compare_first || frame_equal);
      frame_agree <= slot_agree && (compare_first || frame_agree);
      frame_active <= slot_active || (!compare_first && frame_active);
    end
  end

  assign fill_ends = fill_count == 5'(FILL_FRAMES - 1);
  assign next_rotation_port = rotation_port == 2'd2 ? 2'd0 : rotation_port + 2'd1;

  // decisions are taken in the cycle in which the capture stage holds bin 0,
  // so a new stream select reaches the switch together with that sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_port <= {NO_PORT, 2'd2, 2'd1, 2'd0};
      stream_lane <= {2'd2, 2'd1, 2'd0};
      spare_lane <= 2'd3;
      current_port <= 2'd0;
      rotation_port <= 2'd0;
      fill_count <= 5'd0;
      compare_count <= 5'd0;
      force_pending <= 1'b0;
      failed <= 1'b0;
      done <= 1'b0;
      mismatch_event <= 1'b0;
      mismatch_port <= 2'd0;
      frame_event <= 1'b0;
    end else begin
      mismatch_event <= 1'b0;
      frame_event <= 1'b0;

      if (remap_start) begin
        state <= REMAP_FILL;
        current_port <= remap_port;
        lane_port[spare_lane] <= remap_port;
        fill_count <= 5'd0;
        compare_count <= 5'd0;
        force_pending <= remap_force;
        failed <= 1'b0;
        done <= 1'b0;
      end else begin
        if (remap_force && busy) begin
          force_pending <= 1'b1;
        end

        case (state)
          IDLE: begin
            if (rotate) begin
              state <= ROTATION_FILL;
              lane_port[spare_lane] <= rotation_port;
              fill_count <= 5'd0;
            end
          end

          ROTATION_FILL: begin
            if (!rotate) begin
              state <= IDLE;
              lane_port[spare_lane] <= NO_PORT;
            end else if (capture_boundary) begin
              fill_count <= fill_count + 5'd1;
              if (fill_ends) begin
                state <= ROTATION_COMPARE;
              end
            end
          end

          ROTATION_COMPARE: begin
            if (!rotate) begin
              state <= IDLE;
              lane_port[spare_lane] <= NO_PORT;
            end else if (capture_boundary) begin
              if (!frame_equal) begin
                mismatch_event <= 1'b1;
                mismatch_port <= rotation_port;
              end
              frame_event <= frame_active;
              fill_count <= 5'd0;

              // a held rotation compares its port again in the next frame
              if (!hold) begin
                state <= ROTATION_FILL;
                rotation_port <= next_rotation_port;
                lane_port[spare_lane] <= next_rotation_port;
              end
            end
          end

          REMAP_FILL: begin
            if (capture_boundary) begin
              fill_count <= fill_count + 5'd1;
              if (fill_ends) begin
                state <= REMAP_COMPARE;
              end
            end
          end

          REMAP_COMPARE: begin
            if (capture_boundary) begin
              if (frame_agree || force_pending || (remap_force && busy)) begin
                stream_lane[current_port] <= spare_lane;
                spare_lane <= live_lane;
                lane_port[live_lane] <= NO_PORT;
                done <= 1'b1;
                state <= IDLE;
              end else if (compare_count == 5'(COMPARE_FRAMES - 1)) begin
                lane_port[spare_lane] <= NO_PORT;
                failed <= 1'b1;
                state <= IDLE;
              end else begin
                compare_count <= compare_count + 5'd1;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = state == REMAP_FILL || state == REMAP_COMPARE;

endmodule
