`timescale 1ns/1ps

module top_read_hold_tb;

  localparam int PORTS = 3;
  localparam int BINS = 32;
  localparam int WORDS = 64;
  localparam int FRAME_CYCLES = 64;
  localparam int ROUNDS = 14;
  localparam real APB_PERIOD_NS = 40.0;

  // a core-domain transfer raises its request at the second apb edge and ends at the sixth
  localparam real REQUEST_NS = 2 * APB_PERIOD_NS;
  localparam real TRANSFER_NS = 6 * APB_PERIOD_NS;

  localparam logic [11:0] REG_CORE_STATE = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_REMAP = 12'h108;
  localparam logic [11:0] REG_COEF_ADDR = 12'h10C;
  localparam logic [11:0] REG_COEF_DATA1 = 12'h114;

  // the remap state moves at the edge two cycles before bin 0 reaches the port register
  localparam int STATE_LEAD = 2;

  logic             core_clk;
  logic             rst_n;
  logic [2:0]       rx_clk;
  logic [2:0][11:0] beam_i;
  logic [2:0][11:0] beam_q;
  logic [2:0]       beam_frame;
  logic [2:0][15:0] chan_i;
  logic [2:0][15:0] chan_q;
  logic [2:0]       chan_valid;
  logic [2:0]       chan_frame;
  logic             apb_pclk;
  logic             apb_presetn;
  logic             apb_psel;
  logic             apb_penable;
  logic             apb_pwrite;
  logic [11:0]      apb_paddr;
  logic [31:0]      apb_pwdata;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             test_mode;
  logic             scan_en;
  logic [7:0]       scan_in;
  logic [7:0]       scan_out;

  channelizer dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rx0_clk(rx_clk[0]),
    .beam0_i(beam_i[0]),
    .beam0_q(beam_q[0]),
    .beam0_frame(beam_frame[0]),
    .rx1_clk(rx_clk[1]),
    .beam1_i(beam_i[1]),
    .beam1_q(beam_q[1]),
    .beam1_frame(beam_frame[1]),
    .rx2_clk(rx_clk[2]),
    .beam2_i(beam_i[2]),
    .beam2_q(beam_q[2]),
    .beam2_frame(beam_frame[2]),
    .chan0_i(chan_i[0]),
    .chan0_q(chan_q[0]),
    .chan0_valid(chan_valid[0]),
    .chan0_frame(chan_frame[0]),
    .chan1_i(chan_i[1]),
    .chan1_q(chan_q[1]),
    .chan1_valid(chan_valid[1]),
    .chan1_frame(chan_frame[1]),
    .chan2_i(chan_i[2]),
    .chan2_q(chan_q[2]),
    .chan2_valid(chan_valid[2]),
    .chan2_frame(chan_frame[2]),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  int    failures = 0;
  string first_failure = "";

  task automatic fail(input string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 20) $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first: %s", first_failure);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  // core clock, edge k at k periods
  real    period_ns;
  longint cycle = 0;

  initial begin
    longint k;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    core_clk = 1'b0;
    k = 1;
    forever begin
      #(k * period_ns - $realtime);
      core_clk = 1'b1;
      cycle = k;
      #(k * period_ns + period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
      k++;
    end
  end

  function automatic real core_edge_ns(input longint k);
    return k * period_ns;
  endfunction

  // apb clock
  real apb_phase_ns;

  initial begin
    longint n;
    if (!$value$plusargs("apb_phase_ns=%f", apb_phase_ns)) apb_phase_ns = 21.3;
    apb_pclk = 1'b0;
    n = 0;
    forever begin
      #(apb_phase_ns + n * APB_PERIOD_NS - $realtime);
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      n++;
    end
  end

  // rx clocks locked to the core clock, each sender one sample a clock
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    initial begin
      longint k;
      real    phase_ns;
      rx_clk[p] = 1'b0;
      beam_i[p] = '0;
      beam_q[p] = '0;
      beam_frame[p] = 1'b0;
      phase_ns = 0.9 + p * 4.6;
      #0.001;
      k = 1;
      forever begin
        #(phase_ns + k * 2.0 * period_ns - $realtime);
        rx_clk[p] = 1'b1;
        #2.0;
        beam_i[p] = 12'(k * 5 + p);
        beam_q[p] = 12'(k * 3 - p);
        beam_frame[p] = k % BINS == 0;
        #(period_ns - 2.0);
        rx_clk[p] = 1'b0;
        k++;
      end
    end
  end

  // bin 0 of stream 0 at the port
  longint frame_cycle = -1;
  int     frames_seen = 0;

  always @(negedge core_clk) begin
    if (rst_n === 1'b1 && chan_valid[0] === 1'b1 && chan_frame[0] === 1'b1) begin
      frame_cycle = cycle;
      frames_seen++;
    end
  end

  // apb master, called 1 ns after an apb edge and returning 1 ns after the edge that ends the transfer
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    read_data = '0;
    error = 1'b1;
    waits = 0;
    forever begin
      #28;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr !== 1'b0;
        @(posedge apb_pclk);
        #1;
        break;
      end
      @(posedge apb_pclk);
      #1;
      waits++;
      if (waits > 64) begin
        fail($sformatf("access to %h hangs", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %h refused", address));
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  function automatic real apb_edge_from(input real time_ns);
    real n;
    n = $ceil((time_ns - apb_phase_ns) / APB_PERIOD_NS);
    return apb_phase_ns + n * APB_PERIOD_NS;
  endfunction

  task automatic check_rotation_state(input logic [31:0] data, input string what);
    if (data[10:8] !== 3'b000 || !(data[6:4] inside {3'd1, 3'd2}))
      fail($sformatf("%s: REMAP reads %h, expected a rotation state", what, data));
  endtask

  // start-up
  task automatic bring_up();
    logic [31:0] data;
    int          tries;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100;
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    #13.7;
    rst_n = 1'b1;
    @(posedge apb_pclk);
    #1;
    tries = 0;
    do begin
      read_reg(REG_CORE_STATE, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 40);
    if (data[0] !== 1'b1) fail("CORE_STATE stays 0 after reset");

    // zero coefficients keep every output known
    write_reg(REG_COEF_ADDR, '0);
    for (int address = 0; address < WORDS; address++) write_reg(REG_COEF_DATA1, '0);
    write_reg(REG_CTRL, 32'h3);
  endtask

  // A core-domain read takes its value when the request reaches the core and holds it for the
  // APB side. Each round reads REMAP inside a frame, across the next frame boundary and inside
  // the frame after it, and the read across the boundary must give the value before it.
  task automatic run_rounds();
    logic [31:0] earlier;
    logic [31:0] across;
    logic [31:0] later;
    longint      boundary_cycle;
    real         boundary_ns;
    real         request_ns;
    real         start_ns;
    int          changes;
    changes = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      // The request edge lies 50 to 90 ns before the state changes. The core takes the value
      // within three core cycles of that edge and the APB side three APB edges after it, so the
      // change falls between the two with at least 28 ns to spare.
      boundary_cycle = frame_cycle - STATE_LEAD;
      do begin
        boundary_cycle += FRAME_CYCLES;
        boundary_ns = core_edge_ns(boundary_cycle);
        request_ns = apb_edge_from(boundary_ns - 90.0);
        start_ns = request_ns - REQUEST_NS - TRANSFER_NS;
      end while (start_ns < $realtime);

      wait_until(start_ns + 1.0);
      read_reg(REG_REMAP, earlier);
      if ($realtime > request_ns - REQUEST_NS + 1.5)
        fail($sformatf("round %0d: the read inside the frame ended at %0.1f ns, too late", round, $realtime));
      wait_until(request_ns - REQUEST_NS + 1.0);
      read_reg(REG_REMAP, across);
      read_reg(REG_REMAP, later);
      if ($realtime > boundary_ns + FRAME_CYCLES * period_ns - 20.0)
        fail($sformatf("round %0d: the read after the boundary ended at %0.1f ns, in the next frame", round, $realtime));

      check_rotation_state(earlier, "before the boundary");
      check_rotation_state(later, "after the boundary");
      if (across !== earlier)
        fail($sformatf("round %0d: REMAP read across the boundary at %0.1f ns gives %h, the value before it is %h and after it %h",
                       round, boundary_ns, across, earlier, later));
      if (earlier !== later) changes++;
    end
    $display("read hold: %0d rounds, %0d across a change of the rotation state", ROUNDS, changes);
    if (changes == 0) fail("no round fell on a change of the rotation state");
  endtask

  initial begin
    #0.01;
    $display("read hold, core clock %0.4f ns, apb clock phase %0.1f ns", period_ns, apb_phase_ns);
    bring_up();
    wait (frames_seen >= 2);
    run_rounds();
    finish_run();
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not end within 200 us");
    finish_run();
  end

endmodule
