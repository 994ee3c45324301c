`timescale 1ns/1ps

module reset_pulse_tb;

  localparam int PORTS = 3;
  localparam int BINS = 32;
  localparam int WORDS = 64;
  localparam int FRAME_CYCLES = 64;
  localparam int PORT_DELAY = 4;
  localparam int RESTART_FRAMES = 40;

  localparam logic [11:0] REG_CORE_STATE = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_COEF_ADDR = 12'h10C;
  localparam logic [11:0] REG_COEF_DATA0 = 12'h110;
  localparam logic [11:0] REG_COEF_DATA1 = 12'h114;

  // pins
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
    if (failures <= 40) $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed, the first: %s", failures, first_failure);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  // clocks
  real    period_ns;
  real    sample_ns;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    sample_ns = 2.0 * period_ns;
  end

  initial begin
    longint k;
    core_clk = 1'b0;
    #0.001;
    k = 1;
    forever begin
      #(k * period_ns - $realtime);
      core_clk = 1'b1;
      cycle++;
      #(k * period_ns + period_ns / 2.0 - $realtime);
      core_clk = 1'b0;
      k++;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #1.3;
    forever #20.0 apb_pclk = ~apb_pclk;
  end

  // beam ports, locked to the core clock, each in its own third of the sample period
  task automatic run_port(input int p);
    real    phase_ns;
    longint k;
    phase_ns = 0.5 + p * 4.6;
    k = 1;
    forever begin
      #(phase_ns + k * sample_ns - $realtime);
      rx_clk[p] = 1'b1;
      #2.0;
      beam_i[p] = 12'(k * 37 + p * 101);
      beam_q[p] = 12'(k * 53 - p * 211);
      beam_frame[p] = k % BINS == 0;
      #(period_ns - 2.0);
      rx_clk[p] = 1'b0;
      k++;
    end
  endtask

  initial begin
    rx_clk = '0;
    beam_i = '0;
    beam_q = '0;
    beam_frame = '0;
    #0.001;
    fork
      run_port(0);
      run_port(1);
      run_port(2);
    join_none
  end

  // stream monitor, in the middle of every core cycle once reset has acted
  bit     checking = 1'b0;
  bit     restarting = 1'b0;
  bit     quiet = 1'b0;
  bit     in_frame [PORTS];
  int     slot [PORTS];
  longint next_cycle [PORTS];
  int     frames [PORTS];
  longint frame_cycle = -1;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      in_frame[p] = 1'b0;
      slot[p] = 0;
      next_cycle[p] = 0;
      frames[p] = 0;
    end
  end

  task automatic watch_stream(input int p);
    if ($isunknown({chan_valid[p], chan_frame[p], chan_i[p], chan_q[p]})) begin
      fail($sformatf("stream %0d shows valid %b frame %b data %h_%h", p, chan_valid[p], chan_frame[p], chan_i[p],
                     chan_q[p]));
    end else if (!chan_valid[p]) begin
      if (chan_frame[p] || chan_i[p] != '0 || chan_q[p] != '0)
        fail($sformatf("stream %0d shows frame %b data %h_%h while invalid", p, chan_frame[p], chan_i[p], chan_q[p]));
      if (in_frame[p] && cycle >= next_cycle[p]) begin
        if (!restarting) fail($sformatf("stream %0d breaks off after %0d bins", p, slot[p]));
        in_frame[p] = 1'b0;
      end
    end else if (quiet) begin
      fail($sformatf("stream %0d is valid after a reset and before run", p));
    end else if (!in_frame[p]) begin
      if (!chan_frame[p]) fail($sformatf("stream %0d gives a valid sample without a frame start", p));
      in_frame[p] = 1'b1;
      slot[p] = 1;
      next_cycle[p] = cycle + 2;
      if (p == 0) frame_cycle = cycle;
    end else if (cycle != next_cycle[p] || chan_frame[p]) begin
      fail($sformatf("stream %0d gives bin %0d %0d cycles after the last, frame %b", p, slot[p],
                     cycle - next_cycle[p] + 2, chan_frame[p]));
      in_frame[p] = 1'b0;
    end else begin
      slot[p]++;
      next_cycle[p] = cycle + 2;
      if (slot[p] == BINS) begin
        in_frame[p] = 1'b0;
        frames[p]++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      for (int p = 0; p < PORTS; p++)
        watch_stream(p);
      if (chan_valid[1] !== chan_valid[0] || chan_valid[2] !== chan_valid[0]
          || chan_frame[1] !== chan_frame[0] || chan_frame[2] !== chan_frame[0])
        fail($sformatf("streams differ: valid %b frame %b", chan_valid, chan_frame));
    end
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (apb_pready !== 1'b1) fail($sformatf("access to %h hangs", address));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %h refused", address));
  endtask

  task automatic wait_core_state(input string what);
    logic [31:0] data;
    bit          error;
    int          tries;
    tries = 0;
    do begin
      apb_access(1'b0, REG_CORE_STATE, '0, data, error);
      tries++;
    end while (data[0] !== 1'b1 && tries < 20);
    if (data[0] !== 1'b1) fail($sformatf("%s: CORE_STATE stays 0", what));
  endtask

  // coefficients, distinct and non-zero in every word
  function automatic logic [47:0] coefficient_word(input int address);
    logic [47:0] word;
    for (int j = 0; j < 4; j++)
      word[12 * j +: 12] = 12'(address * 29 + j * 211 + 64);
    return word;
  endfunction

  task automatic load_coefficients();
    write_reg(REG_COEF_ADDR, '0);
    for (int address = 0; address < WORDS; address++) begin
      write_reg(REG_COEF_DATA0, coefficient_word(address)[31:0]);
      write_reg(REG_COEF_DATA1, 32'(coefficient_word(address)[47:32]));
    end
  endtask

  task automatic wait_flowing(input string what);
    int start [PORTS];
    for (int p = 0; p < PORTS; p++) start[p] = frames[p];
    for (int waited = 0; waited < RESTART_FRAMES; waited++) begin
      if (frames[0] >= start[0] + 2 && frames[1] >= start[1] + 2 && frames[2] >= start[2] + 2) return;
      repeat (FRAME_CYCLES) @(posedge core_clk);
    end
    fail($sformatf("%s: the streams gave no two whole frames in %0d frames", what, RESTART_FRAMES));
  endtask

  // One short pulse of rst_n, between two clock edges, in the cycle in which every live lane's output register
  // holds the sample OFFSET cycles after bin 0. The pulse ends before the next edge, so the top's lane output
  // assertion judges the lanes at that edge with their synchronized resets still low.
  task automatic pulse_reset(input int offset);
    logic [31:0] data;
    longint      target;
    string       what;
    what = $sformatf("pulse %0d cycles after bin 0", offset);
    wait (frame_cycle >= 0 && cycle == frame_cycle);
    target = frame_cycle + FRAME_CYCLES - PORT_DELAY + offset;
    #(target * period_ns + 0.3 * period_ns - $realtime);
    restarting = 1'b1;
    quiet = 1'b1;
    rst_n = 1'b0;
    #(0.4 * period_ns);
    rst_n = 1'b1;
    $display("%0.1f ns: %s", $realtime, what);

    // the core side was reset and the streams stay quiet until run is set again
    wait_core_state(what);
    read_reg(REG_CTRL, data);
    if (data[1:0] !== 2'b00) fail($sformatf("%s: CTRL reads %h", what, data));
    for (int p = 0; p < PORTS; p++)
      if (in_frame[p]) fail($sformatf("%s: stream %0d is still in a frame", what, p));
    restarting = 1'b0;
    quiet = 1'b0;
    frame_cycle = -1;

    // run again, on the coefficients kept through the reset
    write_reg(REG_CTRL, 32'h1);
    wait_flowing(what);
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // start-up
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    @(posedge core_clk);
    checking = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #7;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #13;
    rst_n = 1'b1;
    wait_core_state("start-up");
    load_coefficients();
    write_reg(REG_CTRL, 32'h1);
    wait_flowing("start-up");

    // pulses on bin 0 with its frame marker, on the gap after it and on bin 1
    pulse_reset(0);
    pulse_reset(1);
    pulse_reset(2);

    $display("%0.1f ns: %0d, %0d and %0d whole frames", $realtime, frames[0], frames[1], frames[2]);
    finish_run();
  end

  // watchdog
  initial begin
    #400000;
    fail("watchdog: the run did not end within 400 us");
    finish_run();
  end

endmodule
