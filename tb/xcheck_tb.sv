`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real SAMPLE_NS = 2.0 * PERIOD_NS;
  localparam int PORTS = 3;
  localparam int BINS = 32;
  localparam int TRAFFIC_CYCLES = 900;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RESET_CTRL = 12'h004;
  localparam logic [11:0] REG_CORE_STATE = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_STATUS = 12'h104;
  localparam logic [11:0] REG_REMAP = 12'h108;
  localparam logic [11:0] REG_COEF_ADDR = 12'h10C;
  localparam logic [11:0] REG_COEF_DATA0 = 12'h110;
  localparam logic [11:0] REG_COEF_DATA1 = 12'h114;
  localparam logic [11:0] REG_SHADOW_MISMATCH = 12'h12C;

  // pins, which stay unknown until the bench drives them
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
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // clocks
  longint cycle = 0;

  initial begin
    longint k;
    core_clk = 1'b0;
    k = 1;
    forever begin
      #(k * PERIOD_NS - $realtime);
      core_clk = 1'b1;
      cycle++;
      #(k * PERIOD_NS + PERIOD_NS / 2.0 - $realtime);
      core_clk = 1'b0;
      k++;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #1.3;
    forever #20.0 apb_pclk = ~apb_pclk;
  end

  // beam ports with frame markers from power-up
  task automatic run_port(input int p);
    real    phase_ns;
    longint k;
    phase_ns = 0.5 + p * 4.6;
    k = 1;
    forever begin
      #(phase_ns + k * SAMPLE_NS - $realtime);
      rx_clk[p] = 1'b1;
      #2.0;
      beam_i[p] = 12'(k * 37 + p * 101);
      beam_q[p] = 12'(k * 53 - p * 211);
      beam_frame[p] = k % BINS == 0;
      #(PERIOD_NS - 2.0);
      rx_clk[p] = 1'b0;
      k++;
    end
  endtask

  initial begin
    rx_clk = '0;
    beam_i = '0;
    beam_q = '0;
    beam_frame = '0;
    fork
      run_port(0);
      run_port(1);
      run_port(2);
    join_none
  end

  // control outputs, judged in the middle of every core cycle once both resets are asserted
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(chan_valid[p])) fail($sformatf("chan%0d_valid is %b", p, chan_valid[p]));
        if ($isunknown(chan_frame[p])) fail($sformatf("chan%0d_frame is %b", p, chan_frame[p]));
        if ($isunknown({chan_i[p], chan_q[p]})) fail($sformatf("chan%0d_i and _q are %h", p, {chan_i[p], chan_q[p]}));
      end
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // apb master; read data is judged at the edge that completes a read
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
    else if (!write && $isunknown(apb_prdata)) fail($sformatf("read of %h gives %h", address, apb_prdata));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    apb_access(1'b1, address, data, ignored, error);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic read_all();
    logic [31:0] data;
    read_reg(REG_ID, data);
    read_reg(REG_RESET_CTRL, data);
    read_reg(REG_CORE_STATE, data);
    for (int offset = 'h100; offset <= 'h12C; offset += 4)
      read_reg(12'(offset), data);
  endtask

  task automatic wait_core_state();
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      read_reg(REG_CORE_STATE, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 20);
    if (data[0] !== 1'b1) fail("CORE_STATE stays 0");
  endtask

  initial begin
    logic [31:0] data;
    bit          error;
    longint      end_cycle;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // both resets asserted from power-up, which acts at once on every output register
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    @(posedge core_clk);
    checking = 1'b1;
    $display("%0.1f ns: both resets asserted, checks start", $realtime);

    repeat (3) @(posedge apb_pclk);
    #7;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #13;
    rst_n = 1'b1;
    $display("%0.1f ns: resets released", $realtime);
    end_cycle = cycle + TRAFFIC_CYCLES;

    // register traffic while the ports acquire
    read_reg(REG_ID, data);
    wait_core_state();
    read_all();
    write_reg(REG_COEF_ADDR, 32'h11);
    write_reg(REG_COEF_DATA0, 32'h00a5_5a0f);
    write_reg(REG_COEF_DATA1, 32'h0000_0f0f);
    write_reg(REG_CTRL, 32'h2);
    write_reg(REG_REMAP, 32'h101);
    read_reg(REG_REMAP, data);
    read_reg(REG_STATUS, data);

    // link and core soft resets in turn
    write_reg(REG_RESET_CTRL, 32'h4);
    read_reg(REG_STATUS, data);
    write_reg(REG_RESET_CTRL, 32'h1);
    apb_access(1'b0, REG_SHADOW_MISMATCH, '0, data, error);
    if (!error) fail("a core-domain read under the core soft reset was not refused");
    write_reg(REG_RESET_CTRL, 32'h0);
    wait_core_state();

    // Every coefficient word except the one loaded at 0x11 is still unknown. While running
    // that reaches the lanes' data and the error counters' inputs, but no control output.
    write_reg(REG_CTRL, 32'h3);

    while (cycle < end_cycle) read_all();
    read_reg(REG_STATUS, data);
    $display("%0.1f ns: %0d core cycles of traffic after the release, STATUS %h", $realtime, TRAFFIC_CYCLES, data);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    fail("watchdog: the run did not end within 100 us");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
