module output_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_frame,
  input  logic [3:0][15:0] lane_i,
  input  logic [3:0][15:0] lane_q,
  input  logic [2:0][1:0]  stream_lane,
  output logic [3:0]       capture_valid,
  output logic [3:0]       capture_frame,
  output logic [3:0][15:0] capture_i,
  output logic [3:0][15:0] capture_q,
  output logic [2:0]       chan_valid,
  output logic [2:0]       chan_frame,
  output logic [2:0][15:0] chan_i,
  output logic [2:0][15:0] chan_q
);

  logic [3:0]       relay_valid;
  logic [3:0]       relay_frame;
  logic [3:0][15:0] relay_i;
  logic [3:0][15:0] relay_q;
  logic [2:0]       switch_valid;
  logic [2:0]       switch_frame;
  logic [2:0][15:0] switch_i;
  logic [2:0][15:0] switch_q;

  // capture and relay, one of each per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_frame <= '0;
      relay_valid <= '0;
      relay_frame <= '0;
    end else begin
      capture_valid <= lane_valid;
      capture_frame <= lane_frame;
      relay_valid <= capture_valid;
      relay_frame <= capture_frame;
    end
  end

  always_ff @(posedge clk) begin
    capture_i <= lane_i;
    capture_q <= lane_q;
    relay_i <= capture_i;
    relay_q <= capture_q;
  end

  // switch, one per stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_valid <= '0;
      switch_frame <= '0;
    end else begin
      for (int stream = 0; stream < 3; stream++) begin
        switch_valid[stream] <= relay_valid[stream_lane[stream]];
        switch_frame[stream] <= relay_frame[stream_lane[stream]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 3; stream++) begin
      switch_i[stream] <= relay_i[stream_lane[stream]];
      switch_q[stream] <= relay_q[stream_lane[stream]];
    end
  end

  // port registers, cleared while invalid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_valid <= '0;
      chan_frame <= '0;
      chan_i <= '0;
      chan_q <= '0;
    end else begin
      for (int stream = 0; stream < 3; stream++) begin
        chan_valid[stream] <= switch_valid[stream];
        chan_frame[stream] <= switch_valid[stream] && switch_frame[stream];
        chan_i[stream] <= switch_valid[stream] ? switch_i[stream] : 16'd0;
        chan_q[stream] <= switch_valid[stream] ? switch_q[stream] : 16'd0;
      end
    end
  end

endmodule
