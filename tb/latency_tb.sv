`timescale 1ns/1ps

module latency_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real SAMPLE_NS = 2.0 * PERIOD_NS;
  localparam int PORTS = 3;
  localparam int LANES = 4;
  localparam int WORDS = 64;
  localparam int BINS = 32;
  localparam int LIMIT = 4;
  localparam int SEARCH = 16;
  localparam int HISTORY = 32;

  localparam logic [11:0] REG_CORE_STATE = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_STATUS = 12'h104;
  localparam logic [11:0] REG_REMAP = 12'h108;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // points inside the dut
  logic             macro_takes_read;
  logic [5:0]       macro_address;
  logic [3:0][47:0] lane_coefficients;
  logic [3:0]       lane_coefficient_half;
  logic [3:0]       lane_out_frame;
  logic [3:0][31:0] lane_out_data;
  logic [2:0][1:0]  stream_lane;

  assign macro_takes_read = dut.u_coef_store.macro_enable && dut.u_coef_store.macro_read && !dut.u_coef_store.macro_write;
  assign macro_address = dut.u_coef_store.macro_address;
  assign stream_lane = dut.u_remap_sequencer.stream_lane;

  assign lane_coefficients[0] = dut.u_lane0.u_filter.coefficients;
  assign lane_coefficients[1] = dut.u_lane1.u_filter.coefficients;
  assign lane_coefficients[2] = dut.u_lane2.u_filter.coefficients;
  assign lane_coefficients[3] = dut.u_lane3.u_filter.coefficients;
  assign lane_coefficient_half[0] = dut.u_lane0.u_filter.coefficient_half;
  assign lane_coefficient_half[1] = dut.u_lane1.u_filter.coefficient_half;
  assign lane_coefficient_half[2] = dut.u_lane2.u_filter.coefficient_half;
  assign lane_coefficient_half[3] = dut.u_lane3.u_filter.coefficient_half;

  assign lane_out_frame[0] = dut.u_lane0.out_valid && dut.u_lane0.out_frame;
  assign lane_out_frame[1] = dut.u_lane1.out_valid && dut.u_lane1.out_frame;
  assign lane_out_frame[2] = dut.u_lane2.out_valid && dut.u_lane2.out_frame;
  assign lane_out_frame[3] = dut.u_lane3.out_valid && dut.u_lane3.out_frame;
  assign lane_out_data[0] = {dut.u_lane0.out_i, dut.u_lane0.out_q};
  assign lane_out_data[1] = {dut.u_lane1.out_i, dut.u_lane1.out_q};
  assign lane_out_data[2] = {dut.u_lane2.out_i, dut.u_lane2.out_q};
  assign lane_out_data[3] = {dut.u_lane3.out_i, dut.u_lane3.out_q};

  // failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // core clock on absolute edge times, so that the rx clocks stay locked to it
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

  // beam ports, port p skewed by SKEW[p] samples
  localparam int SKEW [PORTS] = '{6, 0, 3};

  function automatic logic [23:0] sample_value(input int p, input longint n);
    logic [31:0] mixed;
    mixed = 32'(n) * 32'h9e3779b1 + 32'(p + 1) * 32'h85ebca77;
    mixed = mixed ^ (mixed >> 15);
    return mixed[23:0];
  endfunction

  task automatic run_port(input int p);
    real    phase_ns;
    longint k;
    longint n;
    phase_ns = 0.5 + p * 4.6;
    k = 1;
    forever begin
      #(phase_ns + k * SAMPLE_NS - $realtime);
      rx_clk[p] = 1'b1;
      n = k - SKEW[p];
      #2.0;
      if (n < 0) begin
        {beam_i[p], beam_q[p]} = '0;
        beam_frame[p] = 1'b0;
      end else begin
        {beam_i[p], beam_q[p]} = sample_value(p, n);
        beam_frame[p] = n % BINS == 0;
      end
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

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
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
    if (apb_pready !== 1'b1) fail($sformatf("access to %h hangs", address));
    else if (apb_pslverr !== 1'b0) fail($sformatf("access to %h refused", address));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // every coefficient word differs from every other
  function automatic logic [47:0] coefficient_word(input logic [5:0] address);
    logic [47:0] word;
    for (int j = 0; j < 4; j++) word[12*j +: 12] = 12'(4 * address + j + 1);
    return word;
  endfunction

  // coefficient path: macro address taken at edge e, found in a lane's multiplier register after edge e + d
  bit               measuring = 1'b0;
  longint           read_edge [HISTORY];
  bit               read_taken [HISTORY];
  logic [5:0]       read_address [HISTORY];
  bit [LANES-1:0]   read_found [HISTORY];
  int               coefficient_min [LANES];
  int               coefficient_max [LANES];
  int               coefficient_count [LANES];

  task automatic measure_coefficients();
    int     slot;
    longint edge_taken;
    slot = int'((cycle + 1) % HISTORY);
    read_edge[slot] = cycle + 1;
    read_taken[slot] = macro_takes_read === 1'b1;
    read_address[slot] = macro_address;
    read_found[slot] = '0;

    for (int k = 0; k < LANES; k++) begin
      for (int d = 1; d <= SEARCH; d++) begin
        slot = int'((cycle - d) % HISTORY);
        if (read_edge[slot] == cycle - d && read_taken[slot] && !read_found[slot][k]
            && lane_coefficients[k] === coefficient_word(read_address[slot])
            && lane_coefficient_half[k] === read_address[slot][0]) begin
          read_found[slot][k] = 1'b1;
          coefficient_count[k]++;
          if (d < coefficient_min[k]) coefficient_min[k] = d;
          if (d > coefficient_max[k]) coefficient_max[k] = d;
          break;
        end
      end
    end

    // a read must have reached every lane within the search window
    edge_taken = cycle - SEARCH;
    slot = int'(edge_taken % HISTORY);
    if (edge_taken > 0 && read_edge[slot] == edge_taken && read_taken[slot] && read_found[slot] != '1)
      fail($sformatf("coefficient read of address %0d at edge %0d reached lanes %b only", read_address[slot],
                     edge_taken, read_found[slot]));
  endtask

  // output path: bin 0 in lane L's output register after edge e, in port p's register after edge e + d
  longint     lane_edge [HISTORY];
  bit [3:0]   lane_marked [HISTORY];
  logic [31:0] lane_data [LANES][HISTORY];
  logic [1:0] assignment [PORTS][HISTORY];
  int         output_min [PORTS][LANES];
  int         output_max [PORTS][LANES];
  int         output_count [PORTS][LANES];
  int         unsettled;

  task automatic measure_outputs();
    int     slot;
    int     lane;
    bit     settled;
    bit     found;
    slot = int'(cycle % HISTORY);
    lane_edge[slot] = cycle;
    for (int k = 0; k < LANES; k++) begin
      lane_marked[slot][k] = lane_out_frame[k] === 1'b1;
      lane_data[k][slot] = lane_out_data[k];
    end
    for (int p = 0; p < PORTS; p++) assignment[p][slot] = stream_lane[p];

    for (int p = 0; p < PORTS; p++) begin
      if (chan_valid[p] === 1'b1 && chan_frame[p] === 1'b1) begin
        lane = int'(stream_lane[p]);

        // only frames that passed the switch with the select settled
        settled = 1'b1;
        for (int d = 0; d <= SEARCH; d++)
          if (assignment[p][int'((cycle - d) % HISTORY)] !== stream_lane[p]) settled = 1'b0;

        if (!settled) begin
          unsettled++;
        end else begin
          found = 1'b0;
          for (int d = 1; d <= SEARCH && !found; d++) begin
            slot = int'((cycle - d) % HISTORY);
            if (lane_edge[slot] == cycle - d && lane_marked[slot][lane]
                && lane_data[lane][slot] === {chan_i[p], chan_q[p]}) begin
              found = 1'b1;
              output_count[p][lane]++;
              if (d < output_min[p][lane]) output_min[p][lane] = d;
              if (d > output_max[p][lane]) output_max[p][lane] = d;
            end
          end
          if (!found)
            fail($sformatf("bin 0 at port %0d (%h) is not in lane %0d's output register within %0d edges",
                           p, {chan_i[p], chan_q[p]}, lane, SEARCH));
        end
      end
    end
  endtask

  initial begin
    for (int slot = 0; slot < HISTORY; slot++) begin
      read_edge[slot] = -1;
      lane_edge[slot] = -1;
    end
    for (int k = 0; k < LANES; k++) begin
      coefficient_min[k] = 1000;
      coefficient_max[k] = 0;
      coefficient_count[k] = 0;
      for (int p = 0; p < PORTS; p++) begin
        output_min[p][k] = 1000;
        output_max[p][k] = 0;
        output_count[p][k] = 0;
      end
    end
    unsettled = 0;
  end

  always @(negedge core_clk) begin
    if (measuring) begin
      measure_coefficients();
      measure_outputs();
    end
  end

  // remaps through the register, which move the port to the spare and free its old lane
  task automatic remap(input int port);
    logic [31:0] data;
    real         limit_ns;
    write_reg(REG_REMAP, 32'h100 | 32'(port));
    limit_ns = $realtime + 40 * BINS * SAMPLE_NS;
    do read_reg(REG_REMAP, data);
    while (data[10:9] === 2'b00 && $realtime < limit_ns);
    if (data[10] !== 1'b1) fail($sformatf("remap of port %0d ends with REMAP %h", port, data));
    read_reg(REG_STATUS, data);
    $display("%0.1f ns: after the remap of port %0d, streams on lanes %0d %0d %0d, spare lane %0d", $realtime, port,
             data[7:6], data[9:8], data[11:10], data[5:4]);
  endtask

  task automatic report(input string what, input string unit, input int count, input int low, input int high);
    if (count == 0) begin
      fail($sformatf("%s: never measured", what));
    end else begin
      if (low == high) $display("latency %s: %0d cycles over %0d %s", what, low, count, unit);
      else $display("latency %s: %0d to %0d cycles over %0d %s", what, low, high, count, unit);
      if (high > LIMIT) fail($sformatf("%s: %0d cycles, above %0d", what, high, LIMIT));
    end
  endtask

  initial begin
    logic [31:0] data;
    int          reference;
    int          tries;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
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

    write_reg(REG_COEF_ADDR, '0);
    for (int address = 0; address < WORDS; address++) begin
      write_reg(REG_COEF_DATA0, coefficient_word(6'(address))[31:0]);
      write_reg(REG_COEF_DATA1, 32'(coefficient_word(6'(address))[47:32]));
    end
    write_reg(REG_CTRL, 32'h1);
    measuring = 1'b1;

    // every stream visits every lane: 2 1 0 2 1 0 2 1 0 from the default mapping
    repeat (3) @(posedge chan_frame[0]);
    for (int round = 0; round < 3; round++) begin
      remap(2);
      remap(1);
      remap(0);
    end
    repeat (3 * BINS * 2) @(posedge core_clk);
    measuring = 1'b0;

    // same latency in every lane and for every assignment
    for (int k = 0; k < LANES; k++)
      report($sformatf("coefficient read to lane %0d multiplier register", k), "reads", coefficient_count[k],
             coefficient_min[k], coefficient_max[k]);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < LANES; k++)
        report($sformatf("lane %0d output register to port %0d register", k, p), "frames", output_count[p][k],
               output_min[p][k], output_max[p][k]);
    $display("%0d port frames skipped while a select changed", unsettled);

    reference = coefficient_max[0];
    for (int k = 0; k < LANES; k++)
      if (coefficient_min[k] != reference || coefficient_max[k] != reference)
        fail($sformatf("coefficient latency of lane %0d differs from lane 0", k));
    reference = output_max[0][0];
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < LANES; k++)
        if (output_min[p][k] != reference || output_max[p][k] != reference)
          fail($sformatf("output latency from lane %0d to port %0d differs from lane 0 to port 0", k, p));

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
    #400000;
    fail("watchdog: the run did not end within 400 us");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
