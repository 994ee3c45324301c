module channelizer (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        rx0_clk,
  input  logic [11:0] beam0_i,
  input  logic [11:0] beam0_q,
  input  logic        beam0_frame,
  input  logic        rx1_clk,
  input  logic [11:0] beam1_i,
  input  logic [11:0] beam1_q,
  input  logic        beam1_frame,
  input  logic        rx2_clk,
  input  logic [11:0] beam2_i,
  input  logic [11:0] beam2_q,
  input  logic        beam2_frame,

  output logic [15:0] chan0_i,
  output logic [15:0] chan0_q,
  output logic        chan0_valid,
  output logic        chan0_frame,
  output logic [15:0] chan1_i,
  output logic [15:0] chan1_q,
  output logic        chan1_valid,
  output logic        chan1_frame,
  output logic [15:0] chan2_i,
  output logic [15:0] chan2_q,
  output logic        chan2_valid,
  output logic        chan2_frame,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import chn_pkg::LANE_LATENCY;

  // the output marker is delayed by whole slots, so an odd latency moves the strobe by one cycle
  localparam int FRAME_DELAY = (LANE_LATENCY + 1) / 2;
  localparam logic OUT_STROBE_INVERT = LANE_LATENCY % 2 == 1;

  // clocks and resets
  logic [2:0] rx_clk;
  logic       apb_clk;
  logic       core_soft_reset;
  logic [2:0] link_soft_reset;
  logic       core_reset_async_n;
  logic       core_rst_n;
  logic       core_sync_rst_n;
  logic       core_reset_seen;
  logic       apb_rst_n;
  logic [2:0] unit_reset_n;

  // beam ports
  logic [2:0]       beam_frame;
  logic [2:0][11:0] beam_i;
  logic [2:0][11:0] beam_q;
  logic [2:0]       read_valid;
  logic [2:0]       read_frame;
  logic [2:0][11:0] read_i;
  logic [2:0][11:0] read_q;

  // deskew
  logic             strobe;
  logic [4:0]       branch;
  logic [2:0]       sample_valid;
  logic [2:0][11:0] sample_i;
  logic [2:0][11:0] sample_q;
  logic             acquired;
  logic [2:0]       admitted;
  logic             running;
  logic [2:0]       drop_event;
  logic [2:0]       retime;

  // lanes
  logic [3:0]       lane_in_strobe;
  logic [3:0]       lane_in_frame;
  logic [3:0]       lane_in_valid;
  logic [3:0][11:0] lane_in_i;
  logic [3:0][11:0] lane_in_q;
  logic [3:0][47:0] lane_coef_data;
  logic [3:0]       lane_coef_half;
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_frame;
  logic [3:0][15:0] lane_out_i;
  logic [3:0][15:0] lane_out_q;
  logic [3:0]       lane_scan_link;

  // coefficient store
  logic        read_enable;
  logic [5:0]  read_address;
  logic [47:0] coef_data;
  logic        coef_half;
  logic        load_valid;
  logic [5:0]  load_address;
  logic [47:0] load_data;
  logic [54:0] inject_mask;
  logic        single_event;
  logic        double_event;
  logic [5:0]  event_address;

  // output side and remap
  logic             out_strobe;
  logic             out_frame;
  logic [3:0]       capture_valid;
  logic [3:0]       capture_frame;
  logic [3:0][15:0] capture_i;
  logic [3:0][15:0] capture_q;
  logic [2:0]       chan_valid;
  logic [2:0]       chan_frame;
  logic [2:0][15:0] chan_i;
  logic [2:0][15:0] chan_q;
  logic [3:0][1:0]  lane_port;
  logic [2:0][1:0]  stream_lane;
  logic [1:0]       spare_lane;
  logic [2:0]       remap_state;
  logic [1:0]       remap_current_port;
  logic             remap_busy;
  logic             remap_failed;
  logic             remap_done;
  logic             mismatch_event;
  logic             frame_event;
  logic [1:0]       mismatch_port;
  logic [1:0]       rotation_port;

  // register file
  logic        ctrl_run;
  logic        ctrl_rotate;
  logic        ctrl_hold;
  logic        remap_start;
  logic        remap_force;
  logic [1:0]  remap_port;
  logic        bus_request;
  logic        bus_write;
  logic [5:0]  bus_address;
  logic [31:0] bus_write_data;
  logic        bus_acknowledge;
  logic        bus_refused;
  logic [31:0] bus_read_data;
  logic        core_ready;

  // test clock selection
  clock_mux u_rx0_clock_mux (
    .clk_func(rx0_clk),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(rx_clk[0])
  );

  clock_mux u_rx1_clock_mux (
    .clk_func(rx1_clk),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(rx_clk[1])
  );

  clock_mux u_rx2_clock_mux (
    .clk_func(rx2_clk),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(rx_clk[2])
  );

  clock_mux u_apb_clock_mux (
    .clk_func(apb_pclk),
    .clk_test(core_clk),
    .select_test(test_mode),
    .clk_out(apb_clk)
  );

  // reset synchronizers
  // The soft-reset bits are scan cells too, so in shift only the reset pin may reset the registers.
  assign core_reset_async_n = rst_n && (test_mode || !core_soft_reset);

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_reset_async_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // The core reset again, asserted two edges after the pin. It clears the registers that drive the coefficient macro,
  // and those that decide its writes, so that a reset changes the macro's inputs only in step with the clock.
  always_ff @(posedge core_clk) begin
    core_reset_seen <= core_rst_n;
    core_sync_rst_n <= core_reset_seen;
  end

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n(apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // beam ports
  assign beam_frame = {beam2_frame, beam1_frame, beam0_frame};
  assign beam_i = {beam2_i, beam1_i, beam0_i};
  assign beam_q = {beam2_q, beam1_q, beam0_q};

  for (genvar p = 0; p < 3; p++) begin : g_port
    assign unit_reset_n[p] = core_reset_async_n && (test_mode || !link_soft_reset[p]);

    elastic_buffer u_elastic_buffer (
      .rx_clk(rx_clk[p]),
      .core_clk(core_clk),
      .unit_rst_n(unit_reset_n[p]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .beam_i(beam_i[p]),
      .beam_q(beam_q[p]),
      .beam_frame(beam_frame[p]),
      .strobe(strobe),
      .retime(retime[p]),
      .read_valid(read_valid[p]),
      .read_frame(read_frame[p]),
      .read_i(read_i[p]),
      .read_q(read_q[p])
    );
  end

  deskew u_deskew (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n),
    .scan_en(scan_en),
    .run(ctrl_run),
    .read_valid(read_valid),
    .read_frame(read_frame),
    .read_i(read_i),
    .read_q(read_q),
    .strobe(strobe),
    .branch(branch),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .acquired(acquired),
    .admitted(admitted),
    .running(running),
    .drop_event(drop_event),
    .retime(retime)
  );

  input_switch u_input_switch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .strobe(strobe),
    .branch(branch),
    .running(running),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .lane_port(lane_port),
    .lane_strobe(lane_in_strobe),
    .lane_frame(lane_in_frame),
    .lane_valid(lane_in_valid),
    .lane_i(lane_in_i),
    .lane_q(lane_in_q)
  );

  // half 0 of a branch is read one cycle before its lane strobe, half 1 with it
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= running;
      if (strobe) begin
        read_address <= {branch, 1'b0};
      end else begin
        read_address <= {read_address[5:1], 1'b1};
      end
    end
  end

  coef_store u_coef_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .running(running),
    .read_enable(read_enable),
    .read_address(read_address),
    .coef_data(coef_data),
    .coef_half(coef_half),
    .load_valid(load_valid),
    .load_address(load_address),
    .load_data(load_data),
    .inject_mask(inject_mask),
    .single_event(single_event),
    .double_event(double_event),
    .event_address(event_address)
  );

  // lane entry coefficient registers
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      lane_coef_data[k] <= coef_data;
      lane_coef_half[k] <= coef_half;
    end
  end

  // lanes, with chains 4 to 7 running through them
  lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(core_reset_async_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({lane_scan_link[0], scan_in[4]}),
    .in_strobe(lane_in_strobe[0]),
    .in_frame(lane_in_frame[0]),
    .in_valid(lane_in_valid[0]),
    .in_i(lane_in_i[0]),
    .in_q(lane_in_q[0]),
    .coef_half(lane_coef_half[0]),
    .coef_data(lane_coef_data[0]),
    .out_valid(lane_out_valid[0]),
    .out_frame(lane_out_frame[0]),
    .out_i(lane_out_i[0]),
    .out_q(lane_out_q[0]),
    .scan_out({scan_out[4], lane_scan_link[0]})
  );

  lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(core_reset_async_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({lane_scan_link[1], scan_in[5]}),
    .in_strobe(lane_in_strobe[1]),
    .in_frame(lane_in_frame[1]),
    .in_valid(lane_in_valid[1]),
    .in_i(lane_in_i[1]),
    .in_q(lane_in_q[1]),
    .coef_half(lane_coef_half[1]),
    .coef_data(lane_coef_data[1]),
    .out_valid(lane_out_valid[1]),
    .out_frame(lane_out_frame[1]),
    .out_i(lane_out_i[1]),
    .out_q(lane_out_q[1]),
    .scan_out({scan_out[5], lane_scan_link[1]})
  );

  lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(core_reset_async_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({lane_scan_link[2], scan_in[6]}),
    .in_strobe(lane_in_strobe[2]),
    .in_frame(lane_in_frame[2]),
    .in_valid(lane_in_valid[2]),
    .in_i(lane_in_i[2]),
    .in_q(lane_in_q[2]),
    .coef_half(lane_coef_half[2]),
    .coef_data(lane_coef_data[2]),
    .out_valid(lane_out_valid[2]),
    .out_frame(lane_out_frame[2]),
    .out_i(lane_out_i[2]),
    .out_q(lane_out_q[2]),
    .scan_out({scan_out[6], lane_scan_link[2]})
  );

  lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(core_reset_async_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({lane_scan_link[3], scan_in[7]}),
    .in_strobe(lane_in_strobe[3]),
    .in_frame(lane_in_frame[3]),
    .in_valid(lane_in_valid[3]),
    .in_i(lane_in_i[3]),
    .in_q(lane_in_q[3]),
    .coef_half(lane_coef_half[3]),
    .coef_data(lane_coef_data[3]),
    .out_valid(lane_out_valid[3]),
    .out_frame(lane_out_frame[3]),
    .out_i(lane_out_i[3]),
    .out_q(lane_out_q[3]),
    .scan_out({scan_out[7], lane_scan_link[3]})
  );

  // lane output rule (interface, lane outputs): out of reset and out of test, a lane's outputs are zero while its
  // out_valid is low
  always_ff @(posedge core_clk) begin
    if (core_reset_async_n && !test_mode && !scan_en) begin
      for (int k = 0; k < 4; k++) begin
        assert (lane_out_valid[k] || (!lane_out_frame[k] && lane_out_i[k] == '0 && lane_out_q[k] == '0))
          else $error("lane %0d output is not zero while out_valid is low", k);
      end
    end
  end

  assign scan_out[3:0] = '0;

  // slot and frame timing of the lane outputs
  if (FRAME_DELAY == 0) begin : g_frame_direct
    assign out_strobe = lane_in_strobe[0];
    assign out_frame = lane_in_frame[0];
  end else begin : g_frame_delay
    logic [FRAME_DELAY - 1:0] frame_delay;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        frame_delay <= '0;
      end else if (lane_in_strobe[0]) begin
        frame_delay[0] <= lane_in_frame[0];
        for (int slot = 1; slot < FRAME_DELAY; slot++) begin
          frame_delay[slot] <= frame_delay[slot - 1];
        end
      end
    end

    assign out_strobe = lane_in_strobe[0] ^ OUT_STROBE_INVERT;
    assign out_frame = out_strobe && frame_delay[FRAME_DELAY - 1];
  end

  output_switch u_output_switch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lane_valid(lane_out_valid),
    .lane_frame(lane_out_frame),
    .lane_i(lane_out_i),
    .lane_q(lane_out_q),
    .stream_lane(stream_lane),
    .capture_valid(capture_valid),
    .capture_frame(capture_frame),
    .capture_i(capture_i),
    .capture_q(capture_q),
    .chan_valid(chan_valid),
    .chan_frame(chan_frame),
    .chan_i(chan_i),
    .chan_q(chan_q)
  );

  assign chan0_valid = chan_valid[0];
  assign chan0_frame = chan_frame[0];
  assign chan0_i = chan_i[0];
  assign chan0_q = chan_q[0];
  assign chan1_valid = chan_valid[1];
  assign chan1_frame = chan_frame[1];
  assign chan1_i = chan_i[1];
  assign chan1_q = chan_q[1];
  assign chan2_valid = chan_valid[2];
  assign chan2_frame = chan_frame[2];
  assign chan2_i = chan_i[2];
  assign chan2_q = chan_q[2];

  remap_sequencer u_remap_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lane_out_strobe(out_strobe),
    .lane_out_frame(out_frame),
    .capture_valid(capture_valid),
    .capture_frame(capture_frame),
    .capture_i(capture_i),
    .capture_q(capture_q),
    .rotate(ctrl_rotate),
    .hold(ctrl_hold),
    .remap_start(remap_start),
    .remap_force(remap_force),
    .remap_port(remap_port),
    .lane_port(lane_port),
    .stream_lane(stream_lane),
    .spare_lane(spare_lane),
    .state(remap_state),
    .current_port(remap_current_port),
    .busy(remap_busy),
    .failed(remap_failed),
    .done(remap_done),
    .mismatch_event(mismatch_event),
    .frame_event(frame_event),
    .mismatch_port(mismatch_port),
    .rotation_port(rotation_port)
  );

  // register file
  apb_slave u_apb_slave (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .core_reset_async_n(core_reset_async_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_soft_reset(core_soft_reset),
    .link_soft_reset(link_soft_reset),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_acknowledge(bus_acknowledge),
    .bus_refused(bus_refused),
    .bus_read_data(bus_read_data),
    .core_ready(core_ready)
  );

  core_registers u_core_registers (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sync_rst_n(core_sync_rst_n),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .bus_acknowledge(bus_acknowledge),
    .bus_refused(bus_refused),
    .bus_read_data(bus_read_data),
    .core_ready(core_ready),
    .ctrl_run(ctrl_run),
    .ctrl_rotate(ctrl_rotate),
    .ctrl_hold(ctrl_hold),
    .running(running),
    .acquired(acquired),
    .admitted(admitted),
    .drop_event(drop_event),
    .load_valid(load_valid),
    .load_address(load_address),
    .load_data(load_data),
    .inject_mask(inject_mask),
    .single_event(single_event),
    .double_event(double_event),
    .event_address(event_address),
    .remap_start(remap_start),
    .remap_force(remap_force),
    .remap_port(remap_port),
    .stream_lane(stream_lane),
    .spare_lane(spare_lane),
    .remap_state(remap_state),
    .remap_current_port(remap_current_port),
    .remap_busy(remap_busy),
    .remap_failed(remap_failed),
    .remap_done(remap_done),
    .mismatch_event(mismatch_event),
    .mismatch_port(mismatch_port),
    .frame_event(frame_event),
    .rotation_port(rotation_port)
  );

endmodule
