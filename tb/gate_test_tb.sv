`timescale 1ns/1ps

package gate_test_pkg;

  bit    window = 1'b0;
  int    gates = 0;
  event  judge;
  int    judged;
  int    short_gates;
  int    fewest_edges;
  int    most_edges;
  int    fewest_opened;
  int    most_opened;

endpackage

// bound into every clock gate
module gate_edge_counter (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  localparam int MINIMUM_EDGES = 16;

  bit      counted = 1'b0;
  bit      enable_low = 1'b0;
  bit      test_low = 1'b0;
  bit      passed = 1'b0;
  realtime edge_time = -1.0;
  int      edges = 0;
  int      passes = 0;
  int      opened = 0;
  int      test_missing = 0;

  initial gate_test_pkg::gates++;

  // edges inside the scan window
  always @(posedge clk) begin
    counted = gate_test_pkg::window;
    enable_low = enable === 1'b0;
    test_low = test_enable !== 1'b1;
    edge_time = $realtime;
  end

  // only a rise in the same time step as the clock edge counts
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && $realtime == edge_time) passed = 1'b1;
  end

  always @(negedge clk) begin
    if (counted) begin
      edges++;
      if (passed) passes++;
      if (passed && enable_low) opened++;
      if (test_low) test_missing++;
    end
    counted = 1'b0;
    passed = 1'b0;
  end

  always @(gate_test_pkg::judge) begin
    gate_test_pkg::judged++;
    if (edges < MINIMUM_EDGES || passes != edges || opened < MINIMUM_EDGES || test_missing > 0) begin
      gate_test_pkg::short_gates++;
      $display("FAIL %0.1f ns: gate %m passed %0d of %0d edges, %0d with the enable low, %0d with test_enable low",
               $realtime, passes, edges, opened, test_missing);
    end
    if (edges < gate_test_pkg::fewest_edges) gate_test_pkg::fewest_edges = edges;
    if (edges > gate_test_pkg::most_edges) gate_test_pkg::most_edges = edges;
    if (opened < gate_test_pkg::fewest_opened) gate_test_pkg::fewest_opened = opened;
    if (opened > gate_test_pkg::most_opened) gate_test_pkg::most_opened = opened;
    edges = 0;
    passes = 0;
    opened = 0;
    test_missing = 0;
  end

endmodule

module gate_test_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real SAMPLE_NS = 2.0 * PERIOD_NS;
  localparam real APB_NS = 40.0;
  localparam real SETTLE_NS = 2.0 * APB_NS;
  localparam real HOLD_NS = 64.0 * APB_NS;

  localparam logic [11:0] REG_CORE_STATE = 12'h008;

  bind clock_gate gate_edge_counter u_edge_counter (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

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
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // clocks; the rx and APB pins stop while the tester drives core_clk alone
  bit pin_clocks_on = 1'b1;

  initial begin
    longint k;
    core_clk = 1'b0;
    k = 1;
    forever begin
      #(k * PERIOD_NS - $realtime);
      core_clk = 1'b1;
      #(k * PERIOD_NS + PERIOD_NS / 2.0 - $realtime);
      core_clk = 1'b0;
      k++;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #1.3;
    forever #(APB_NS / 2.0) apb_pclk = pin_clocks_on && !apb_pclk;
  end

  task automatic run_port(input int p);
    real    phase_ns;
    longint k;
    phase_ns = 0.5 + p * 4.6;
    k = 1;
    forever begin
      #(phase_ns + k * SAMPLE_NS - $realtime);
      rx_clk[p] = pin_clocks_on;
      #PERIOD_NS;
      rx_clk[p] = 1'b0;
      k++;
    end
  endtask

  // idle links: zeros and no frame marker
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

  // apb master
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    data = apb_prdata;
    if (apb_pready !== 1'b1) fail($sformatf("read of %h hangs", address));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The port nets of every gate are merged with scan_en up to the pin, so a force on test_enable would stop all of
  // them. The cell's delayed copy of SCE is the first net that belongs to this gate alone.
  bit break_gate;

  task automatic break_one_gate(input bit on);
    if (break_gate && on) force dut.u_lane0.u_reorder.g_word[0].u_gate.u_cell.delayed_SCE = 1'b0;
    if (break_gate && !on) release dut.u_lane0.u_reorder.g_word[0].u_gate.u_cell.delayed_SCE;
  endtask

  // scan enable held high
  task automatic scan_phase(input string name);
    gate_test_pkg::judged = 0;
    gate_test_pkg::short_gates = 0;
    gate_test_pkg::fewest_edges = 1 << 30;
    gate_test_pkg::most_edges = 0;
    gate_test_pkg::fewest_opened = 1 << 30;
    gate_test_pkg::most_opened = 0;

    // Edges are counted only while scan_en has been stable for a whole period of the slowest clock, because an
    // edge in the same time step as a change of scan_en could go either way.
    @(negedge core_clk);
    #1;
    break_one_gate(1'b1);
    scan_en = 1'b1;
    #SETTLE_NS;
    gate_test_pkg::window = 1'b1;
    #HOLD_NS;
    gate_test_pkg::window = 1'b0;
    #SETTLE_NS;
    @(negedge core_clk);
    #1;
    scan_en = 1'b0;
    break_one_gate(1'b0);

    -> gate_test_pkg::judge;
    #1;
    if (gate_test_pkg::judged != gate_test_pkg::gates)
      fail($sformatf("%s: %0d of %0d gates judged", name, gate_test_pkg::judged, gate_test_pkg::gates));
    if (gate_test_pkg::short_gates > 0)
      fail($sformatf("%s: %0d of %0d gates missed edges", name, gate_test_pkg::short_gates, gate_test_pkg::judged));
    $display("%s: %0d gates, %0d short, %0d to %0d edges each, %0d to %0d of them with the enable low", name,
             gate_test_pkg::judged, gate_test_pkg::short_gates, gate_test_pkg::fewest_edges,
             gate_test_pkg::most_edges, gate_test_pkg::fewest_opened, gate_test_pkg::most_opened);
  endtask

  initial begin
    logic [31:0] data;
    int          tries;

    break_gate = $test$plusargs("break_gate");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // resets
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100;
    apb_presetn = 1'b1;
    #50;
    rst_n = 1'b1;
    tries = 0;
    do begin
      read_reg(REG_CORE_STATE, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 40);
    if (data[0] !== 1'b1) fail("CORE_STATE stays 0");

    // The datapath is stopped from here on. CTRL keeps its reset value, so the deskew never runs, the links carry
    // zeros without frame markers, and the APB bus stays idle. Only the free-running slot strobe and the counters it
    // steps still move.
    repeat (8) @(posedge apb_pclk);
    $display("%0d clock gate instances found", gate_test_pkg::gates);
    if (gate_test_pkg::gates == 0) fail("no clock gate found");
    if (break_gate) $display("scan enable of dut.u_lane0.u_reorder.g_word[0].u_gate.u_cell held at 0");

    // functional clocks
    scan_phase("scan_en");

    // shift mode, with the rx and APB domains on core_clk
    pin_clocks_on = 1'b0;
    #SETTLE_NS;
    @(negedge core_clk);
    #1;
    test_mode = 1'b1;
    #SETTLE_NS;
    scan_phase("scan_en and test_mode");
    #SETTLE_NS;
    @(negedge core_clk);
    #1;
    test_mode = 1'b0;
    pin_clocks_on = 1'b1;
    repeat (8) @(posedge apb_pclk);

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
    #50000;
    fail("watchdog: the run did not end within 50 us");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
