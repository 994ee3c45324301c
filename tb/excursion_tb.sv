`timescale 1ns/1ps

module excursion_tb;

  import chn_pkg::TAPS;
  import chn_pkg::LANE_LATENCY;

  localparam int PORTS = 3;
  localparam int BINS = 32;
  localparam int WORDS = 64;
  localparam int FRAME_CYCLES = 64;

  // excursion shape
  localparam real RISE_NS = 3000.0;
  localparam real HOLD_NS = 1000.0;
  localparam real FALL_NS = 3000.0;

  // Readmission is due within four frames of d(t) returning to 0: up to one frame for the buffer to reach flow and
  // the line to fill, one for a branch 0 slot, one more if the first such slot finds no marker and retimes the
  // buffer, and one for the STATUS crossing and the poll.
  localparam int READMIT_FRAMES = 4;

  // Stream 0 is due TAPS - 1 frames plus the lane latency after the readmission. The margin covers the register
  // stages between the deskew and the lane input and the four edges from the lane output to the pins.
  localparam int VALID_MARGIN_CYCLES = 32;
  localparam int VALID_CYCLES = (TAPS - 1) * FRAME_CYCLES + LANE_LATENCY;

  // a late readmission is still measured this long after d(t) is back at 0
  localparam int OBSERVE_FRAMES = 24;
  localparam int HOLD_FRAMES = 4;

  localparam logic [11:0] REG_CORE_STATE = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_STATUS = 12'h104;
  localparam logic [11:0] REG_COEF_ADDR = 12'h10C;
  localparam logic [11:0] REG_COEF_DATA0 = 12'h110;
  localparam logic [11:0] REG_COEF_DATA1 = 12'h114;
  localparam logic [11:0] REG_ALIGN_LOST = 12'h128;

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
  real    frame_ns;
  longint cycle = 0;

  initial begin
    period_ns = 7.2727;
    sample_ns = 2.0 * period_ns;
    frame_ns = BINS * sample_ns;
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

  // excursion of port 0
  int  excursion;
  real start_ns = 1.0e12;

  initial begin
    if (!$value$plusargs("excursion=%d", excursion)) excursion = 9;
  end

  function automatic real delay_ns(input real t);
    real depth_ns;
    real x;
    depth_ns = excursion * sample_ns;
    x = t - start_ns;
    if (x <= 0.0) return 0.0;
    if (x < RISE_NS) return depth_ns * (1.0 - $cos(3.14159265358979 * x / RISE_NS)) / 2.0;
    x -= RISE_NS;
    if (x < HOLD_NS) return depth_ns;
    x -= HOLD_NS;
    if (x < FALL_NS) return depth_ns * (1.0 + $cos(3.14159265358979 * x / FALL_NS)) / 2.0;
    return 0.0;
  endfunction

  // beam ports on one phase, sample k on rx edge k with the marker on every 32nd
  localparam real PHASE_NS = 3.1;

  longint edges [PORTS];

  task automatic run_port(input int p);
    longint k;
    real    edge_ns;
    k = 1;
    forever begin
      edge_ns = PHASE_NS + k * sample_ns;
      if (p == 0) edge_ns += delay_ns(edge_ns);
      #(edge_ns - $realtime);
      rx_clk[p] = 1'b1;
      edges[p] = k;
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
    for (int p = 0; p < PORTS; p++) edges[p] = 0;
    #0.001;
    fork
      run_port(0);
      run_port(1);
      run_port(2);
    join_none
  end

  function automatic real frames_since(input real from_ns, input real to_ns);
    return (to_ns - from_ns) / frame_ns;
  endfunction

  // stream monitor, in the middle of every core cycle
  bit     watching = 1'b0;
  longint last_valid [PORTS];
  bit     in_gap [PORTS];
  int     gaps [PORTS];
  longint gap_start = -1;
  longint stream_return = -1;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      last_valid[p] = 0;
      in_gap[p] = 1'b0;
      gaps[p] = 0;
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if ($isunknown(chan_valid[p])) begin
        if (watching) fail($sformatf("stream %0d shows valid %b", p, chan_valid[p]));
      end else if (chan_valid[p]) begin
        if (in_gap[p] && p == 0) begin
          stream_return = cycle;
          if (chan_frame[0] !== 1'b1) fail("stream 0 returns on a bin other than bin 0");
        end
        in_gap[p] = 1'b0;
        last_valid[p] = cycle;
      end else if (watching && !in_gap[p] && cycle - last_valid[p] > 2) begin
        in_gap[p] = 1'b1;
        gaps[p]++;
        if (p == 0) begin
          gap_start = cycle;
        end else begin
          fail($sformatf("stream %0d gives no sample for %0d cycles", p, cycle - last_valid[p]));
        end
      end
    end
  end

  // The drop and readmission cycles are taken from the top's admitted net, because a STATUS poll takes 280 ns.
  logic   admitted_seen = 1'b1;
  longint drop_cycle = -1;
  longint admit_cycle = -1;
  int     admit_drops = 0;
  bit     others_dropped = 1'b0;

  always @(negedge core_clk) begin
    if (watching && dut.admitted[0] !== admitted_seen) begin
      if (dut.admitted[0] === 1'b1) begin
        admit_cycle = cycle;
        if (dut.branch !== 5'd0) fail($sformatf("port 0 readmitted in a slot of branch %0d", dut.branch));
      end else begin
        admit_drops++;
        if (drop_cycle < 0) drop_cycle = cycle;
      end
      $display("%0.1f ns: frame %0.1f of the excursion, port 0 %s, branch %0d", $realtime,
               frames_since(start_ns, $realtime), dut.admitted[0] === 1'b1 ? "admitted" : "dropped", dut.branch);
      admitted_seen = dut.admitted[0];
    end
    if (watching && dut.admitted[2:1] !== 2'b11 && !others_dropped) begin
      fail($sformatf("ports 1 and 2 admitted %b", dut.admitted[2:1]));
      others_dropped = 1'b1;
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

  // register poll
  bit          polling = 1'b0;
  bit          poll_done = 1'b0;
  logic [31:0] status = '0;
  logic [31:0] align_lost = '0;
  real         low_ns = -1.0;
  real         readmit_ns = -1.0;
  int          status_drops = 0;
  bit          others_failed = 1'b0;

  task automatic poll_registers();
    logic [31:0] data;
    int          count;
    count = 0;
    while (polling) begin
      read_reg(REG_STATUS, data);
      if (data[1] !== 1'b1) begin
        if (status[1] === 1'b1) status_drops++;
        if (low_ns < 0.0) low_ns = $realtime;
      end else if (status[1] !== 1'b1) begin
        readmit_ns = $realtime;
      end
      if (data[3:2] !== 2'b11 || data[0] !== 1'b1) begin
        if (!others_failed) fail($sformatf("STATUS reads %h, ports 1 and 2 or acquisition lost", data));
        others_failed = 1'b1;
      end
      if (data[1] !== status[1])
        $display("%0.1f ns: frame %0.1f of the excursion, STATUS bit 1 reads %b", $realtime,
                 frames_since(start_ns, $realtime), data[1]);
      status = data;

      // ALIGN_LOST on every fourth poll, to keep STATUS within a frame
      count++;
      if (count % 4 == 0) begin
        read_reg(REG_ALIGN_LOST, data);
        if (data[23:8] !== '0 && align_lost[23:8] === '0)
          fail($sformatf("ALIGN_LOST reads %h, ports 1 or 2 dropped", data));
        align_lost = data;
      end
    end
    read_reg(REG_ALIGN_LOST, align_lost);
    poll_done = 1'b1;
  endtask

  // start-up
  task automatic start_up();
    logic [31:0] data;
    int          tries;
    int          steady;

    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #7;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #13;
    rst_n = 1'b1;

    tries = 0;
    do begin
      read_reg(REG_CORE_STATE, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 20);
    if (data[0] !== 1'b1) fail("CORE_STATE stays 0");

    load_coefficients();
    write_reg(REG_CTRL, 32'h1);

    tries = 0;
    do begin
      read_reg(REG_STATUS, data);
      tries++;
    end while (data[3:0] !== 4'hF && tries < 40);
    if (data[3:0] !== 4'hF) fail($sformatf("STATUS reads %h, acquisition did not admit all three ports", data));
    status = data;

    // all three streams valid for two frames
    steady = 0;
    for (int waited = 0; waited < (TAPS + 8) * FRAME_CYCLES && steady < 2 * FRAME_CYCLES; waited++) begin
      @(posedge core_clk);
      steady++;
      for (int p = 0; p < PORTS; p++)
        if (last_valid[p] == 0 || cycle - last_valid[p] > 2) steady = 0;
    end
    if (steady < 2 * FRAME_CYCLES) fail($sformatf("streams not valid %0d frames after run", TAPS + 8));
    watching = 1'b1;
    repeat (2 * FRAME_CYCLES) @(posedge core_clk);

    read_reg(REG_ALIGN_LOST, data);
    if (data !== '0) fail($sformatf("ALIGN_LOST reads %h before the excursion", data));
    align_lost = data;
    $display("%0.1f ns: acquired, STATUS %h, all three streams valid", $realtime, status);
  endtask

  real back_ns;
  real end_ns;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    start_up();

    // excursion from the next rx edge of port 0
    polling = 1'b1;
    fork
      poll_registers();
    join_none
    start_ns = PHASE_NS + (edges[0] + 2) * sample_ns;
    back_ns = start_ns + RISE_NS + HOLD_NS + FALL_NS;
    $display("%0.1f ns: port 0 starts an excursion of %0d samples (%0.1f ns)", start_ns, excursion,
             excursion * sample_ns);

    // back at 0, then readmission within its bound
    #(back_ns + READMIT_FRAMES * frame_ns - $realtime);
    while (status[1] !== 1'b1 && $realtime < back_ns + OBSERVE_FRAMES * frame_ns)
      #(frame_ns);
    #(2 * frame_ns);

    // stream 0 after the last readmission
    if (admit_cycle > 0) begin
      end_ns = (admit_cycle + VALID_CYCLES + VALID_MARGIN_CYCLES) * period_ns + HOLD_FRAMES * frame_ns;
      if (end_ns > $realtime) #(end_ns - $realtime);
    end
    polling = 1'b0;
    wait (poll_done);

    // drop during the excursion
    if (align_lost[7:0] == 8'd0 && low_ns < 0.0 && admit_drops == 0) begin
      $display("excursion %0d: port 0 stayed admitted, ALIGN_LOST %h", excursion, align_lost);
      if (gaps[0] != 0) fail($sformatf("stream 0 broke off %0d times without a drop", gaps[0]));
    end else begin
      $display("excursion %0d: port 0 dropped at frame %0.1f of the excursion, ALIGN_LOST %h, %0d drops, STATUS bit 1 seen low %0d times",
               excursion, frames_since(start_ns, drop_cycle * period_ns), align_lost, admit_drops, status_drops);
      if (align_lost[7:0] != 8'(admit_drops))
        fail($sformatf("ALIGN_LOST[7:0] reads %0d after %0d drops of port 0", align_lost[7:0], admit_drops));
      if (low_ns < 0.0) $display("excursion %0d: no STATUS poll saw bit 1 low", excursion);
      if (gap_start < 0) fail("stream 0 stayed valid through the drop");

      // readmission, by STATUS within its bound
      if (status[1] !== 1'b1) begin
        fail($sformatf("port 0 not readmitted %0d frames after d(t) is back at 0 (bound %0d)", OBSERVE_FRAMES,
                       READMIT_FRAMES));
      end else begin
        if (readmit_ns > back_ns + READMIT_FRAMES * frame_ns)
          fail($sformatf("STATUS bit 1 set %0.1f frames after d(t) is back at 0, bound %0d",
                         frames_since(back_ns, readmit_ns), READMIT_FRAMES));
        $display("excursion %0d: port 0 readmitted at frame %0.1f of the excursion, %0.1f frames after d(t) is back at 0, branch 0 slot at cycle %0d",
                 excursion, frames_since(start_ns, admit_cycle * period_ns),
                 frames_since(back_ns, admit_cycle * period_ns), admit_cycle);
      end

      // stream 0, TAPS - 1 frames and the lane latency later
      if (stream_return < 0 || in_gap[0]) begin
        fail("stream 0 not valid again by the end of the run");
      end else if (admit_cycle > 0) begin
        $display("excursion %0d: stream 0 valid %0.2f frames (%0d cycles) after the readmission, due %0d to %0d cycles",
                 excursion, real'(stream_return - admit_cycle) / FRAME_CYCLES, stream_return - admit_cycle,
                 VALID_CYCLES, VALID_CYCLES + VALID_MARGIN_CYCLES);
        if (stream_return - admit_cycle < VALID_CYCLES
            || stream_return - admit_cycle > VALID_CYCLES + VALID_MARGIN_CYCLES)
          fail($sformatf("stream 0 valid %0d cycles after the readmission, due %0d to %0d", stream_return - admit_cycle,
                         VALID_CYCLES, VALID_CYCLES + VALID_MARGIN_CYCLES));
      end
    end

    $display("excursion %0d: %0d gaps in stream 0, %0d and %0d in streams 1 and 2", excursion, gaps[0], gaps[1],
             gaps[2]);
    finish_run();
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not end within 200 us");
    finish_run();
  end

endmodule
