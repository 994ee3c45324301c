`timescale 1ns/1ps

module shadow_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real SAMPLE_NS = 2.0 * PERIOD_NS;
  localparam real APB_PERIOD_NS = 40.0;
  localparam int FRAME_CYCLES = 64;
  localparam real FRAME_NS = FRAME_CYCLES * PERIOD_NS;
  localparam int PORTS = 3;
  localparam int WORDS = 64;
  localparam int BINS = 32;
  localparam int FILL_FRAMES = chn_pkg::TAPS + 4;

  localparam logic [11:0] REG_CORE_STATE = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_STATUS = 12'h104;
  localparam logic [11:0] REG_REMAP = 12'h108;
  localparam logic [11:0] REG_COEF_ADDR = 12'h10C;
  localparam logic [11:0] REG_COEF_DATA0 = 12'h110;
  localparam logic [11:0] REG_COEF_DATA1 = 12'h114;
  localparam logic [11:0] REG_SHADOW_MISMATCH = 12'h12C;
  localparam logic [11:0] REG_SHADOW_FRAMES = 12'h130;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_ROTATE = 32'h2;
  localparam logic [31:0] CTRL_HOLD = 32'h4;
  localparam logic [31:0] REMAP_START = 32'h100;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ROTATION_FILL = 3'd1;
  localparam logic [2:0] ROTATION_COMPARE = 3'd2;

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

  real apb_edge_ns = 0.0;

  initial begin
    apb_pclk = 1'b0;
    #1.3;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  always @(posedge apb_pclk) apb_edge_ns = $realtime;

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

  // frame starts of stream 0, whose lane is never disturbed
  longint frame_start = -1;

  always @(negedge core_clk) begin
    if (chan_valid[0] === 1'b1 && chan_frame[0] === 1'b1) frame_start = cycle;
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

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== want) fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, want, mask));
  endtask

  task automatic wait_frames(input int count);
    repeat (count * FRAME_CYCLES) @(posedge core_clk);
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit_frames, input string what);
    logic [31:0] data;
    real         limit_ns;
    limit_ns = $realtime + limit_frames * FRAME_NS;
    do read_reg(REG_REMAP, data);
    while (data[6:4] !== state && $realtime < limit_ns);
    if (data[6:4] !== state) fail($sformatf("%s: REMAP state not %0d within %0d frames (REMAP %h)", what, state,
                                            limit_frames, data));
  endtask

  // a held rotation's count between two accesses, within one frame of the time between them
  function automatic bit near(input logic [31:0] count, input real from_ns, input real to_ns);
    real frames;
    frames = (to_ns - from_ns) / FRAME_NS;
    return real'(count) >= frames - 1.0 && real'(count) <= frames + 1.0;
  endfunction

  // every coefficient word differs from every other
  function automatic logic [47:0] coefficient_word(input logic [5:0] address);
    logic [47:0] word;
    for (int j = 0; j < 4; j++) word[12*j +: 12] = 12'(4 * address + j + 1);
    return word;
  endfunction

  // A disagreement is made by a constant I sample at one lane's input port. The lane's output then
  // differs from its partner's in every valid frame once the constant has filled its history, and stays
  // zero while invalid as the lane output rule asks. A forced output would have to follow out_valid in
  // every cycle to keep that rule.
  task automatic disturb(input int lane);
    case (lane)
      0: force dut.u_lane0.in_i = 12'h5a5;
      1: force dut.u_lane1.in_i = 12'h5a5;
      2: force dut.u_lane2.in_i = 12'h5a5;
      default: force dut.u_lane3.in_i = 12'h5a5;
    endcase
  endtask

  task automatic calm(input int lane);
    case (lane)
      0: release dut.u_lane0.in_i;
      1: release dut.u_lane1.in_i;
      2: release dut.u_lane2.in_i;
      default: release dut.u_lane3.in_i;
    endcase
  endtask

  // counts deposited with the rotation stopped, so that no decision meets them
  logic [31:0] deposit_value;

  task automatic deposit_frames(input logic [31:0] value);
    deposit_value = value;
    @(negedge core_clk);
    force dut.u_core_registers.shadow_frames = deposit_value;
    @(negedge core_clk);
    release dut.u_core_registers.shadow_frames;
  endtask

  task automatic deposit_mismatches(input logic [15:0] value);
    deposit_value = 32'(value);
    @(negedge core_clk);
    force dut.u_core_registers.mismatch_count = deposit_value[15:0];
    @(negedge core_clk);
    release dut.u_core_registers.mismatch_count;
  endtask

  task automatic stop_rotation(input string what);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_HOLD);
    expect_reg(REG_REMAP, 32'h70, '0, $sformatf("%s: REMAP with rotate cleared", what));
  endtask

  // Clearing writes to SHADOW_MISMATCH swept over the decisions of a held rotation that disagrees in
  // every frame. Each write starts 58 APB periods after the last, which is 7.26 ns short of five
  // frames, so it lands one core cycle earlier in its frame. A read above 1 means that the write lost
  // to a decision in its own cycle.
  task automatic sweep_mismatch_clear(input int steps, input int start, input string what);
    logic [31:0] data;
    real         edge_ns;
    int          zeros;
    int          ones;
    string       reads;
    edge_ns = (real'(frame_start + 2 * FRAME_CYCLES) + real'(start)) * PERIOD_NS;
    edge_ns = apb_edge_ns + APB_PERIOD_NS * $ceil((edge_ns - apb_edge_ns) / APB_PERIOD_NS);
    zeros = 0;
    ones = 0;
    reads = "";
    for (int i = 0; i < steps; i++) begin
      #(edge_ns - APB_PERIOD_NS / 2.0 - $realtime);
      write_reg(REG_SHADOW_MISMATCH, '0);
      read_reg(REG_SHADOW_MISMATCH, data);
      reads = {reads, data[15:0] > 9 ? "+" : $sformatf("%0d", data[15:0])};
      if (data[15:0] == 0) begin
        zeros++;
      end else if (data[15:0] == 1) begin
        ones++;
      end else begin
        fail($sformatf("%s: SHADOW_MISMATCH reads %0d right after a clearing write, step %0d", what, data[15:0], i));
      end
      edge_ns += 58 * APB_PERIOD_NS;
    end
    $display("%s: reads %s, one core cycle earlier each step", what, reads);
    if (zeros == 0 || ones == 0) fail($sformatf("%s: the sweep never crossed a decision", what));
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] frames;
    real         since_ns;
    real         until_ns;
    longint      target;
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

    // rotation held on port 0 from the start, every frame agreeing
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 30, "held rotation");
    wait_frames(2);
    write_reg(REG_SHADOW_FRAMES, '0);
    since_ns = $realtime;
    wait_frames(4);
    read_reg(REG_SHADOW_FRAMES, frames);
    if (!near(frames, since_ns, $realtime))
      fail($sformatf("held rotation: SHADOW_FRAMES counts %0d in %0.2f frames", frames, ($realtime - since_ns) / FRAME_NS));
    expect_reg(REG_SHADOW_MISMATCH, 32'h3ffff, '0, "held rotation, agreeing");

    // a disagreement forced on the held port's own lane counts every compared frame in both counters
    stop_rotation("disagreement");
    write_reg(REG_SHADOW_FRAMES, '0);
    write_reg(REG_SHADOW_MISMATCH, '0);
    disturb(0);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "disagreement");
    wait_frames(4);
    stop_rotation("disagreement");
    calm(0);
    read_reg(REG_SHADOW_FRAMES, frames);
    read_reg(REG_SHADOW_MISMATCH, data);
    $display("disagreement on lane 0: SHADOW_FRAMES %0d, SHADOW_MISMATCH %h", frames, data);
    if (frames < 4 || frames > 6) fail($sformatf("disagreement: SHADOW_FRAMES counts %0d frames in about 5", frames));
    if (data !== {14'd0, 2'd0, frames[15:0]})
      fail($sformatf("disagreement: SHADOW_MISMATCH reads %h after %0d frames that all disagreed on port 0", data, frames));

    // from 0xFFFFFFFD both counters take two disagreeing frames and stop together
    deposit_frames(32'hFFFFFFFD);
    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFD, "deposit");
    write_reg(REG_SHADOW_MISMATCH, '0);
    disturb(3);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "saturation");
    wait_frames(5);
    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFF, "saturation: SHADOW_FRAMES");
    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h00000002, "saturation: SHADOW_MISMATCH");

    // saturated, port 1's disagreement counts nowhere, and the last port stays 0
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
    wait_state(ROTATION_FILL, 2, "saturation, hold cleared");
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "saturation, port 1");
    wait_state(ROTATION_FILL, 2, "saturation, port 1 decided");
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFF, "saturation, port 1: SHADOW_FRAMES");
    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h00000002, "saturation, port 1: SHADOW_MISMATCH");
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "saturation, port 2");
    wait_frames(2);

    // clearing SHADOW_MISMATCH alone leaves it at 0, since SHADOW_FRAMES still stands at the top
    write_reg(REG_SHADOW_MISMATCH, '0);
    wait_frames(2);
    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, '0, "saturation, mismatches cleared");
    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFF, "saturation, mismatches cleared: SHADOW_FRAMES");

    // clearing SHADOW_FRAMES starts both again, over the same frames
    write_reg(REG_SHADOW_FRAMES, '0);
    since_ns = $realtime;
    wait_frames(3);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_HOLD);
    until_ns = $realtime;
    read_reg(REG_SHADOW_FRAMES, frames);
    read_reg(REG_SHADOW_MISMATCH, data);
    $display("after saturation: SHADOW_FRAMES %0d, SHADOW_MISMATCH %h", frames, data);
    if (!near(frames, since_ns, until_ns) || frames == 0)
      fail($sformatf("after saturation: SHADOW_FRAMES counts %0d in %0.2f frames", frames, (until_ns - since_ns) / FRAME_NS));
    if (data !== {14'd0, 2'd2, frames[15:0]})
      fail($sformatf("after saturation: SHADOW_MISMATCH reads %h over %0d disagreeing frames of port 2", data, frames));

    // the mismatch count stops at 0xFFFF on its own while the frames go on
    write_reg(REG_SHADOW_FRAMES, '0);
    deposit_mismatches(16'hFFFE);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "mismatch count full");
    wait_frames(3);
    stop_rotation("mismatch count full");
    read_reg(REG_SHADOW_FRAMES, frames);
    if (frames < 3 || frames > 5) fail($sformatf("mismatch count full: SHADOW_FRAMES counts %0d frames in about 4", frames));
    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h0002FFFF, "mismatch count full: SHADOW_MISMATCH");

    // clearing writes swept over the decisions
    write_reg(REG_SHADOW_MISMATCH, '0);
    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "clearing sweep");
    wait_frames(2);
    sweep_mismatch_clear(24, -5, "SHADOW_MISMATCH clearing sweep");
    calm(3);

    // a remap while held brings the rotation back to port 2, whose lane after the remap disagrees
    write_reg(REG_REMAP, REMAP_START | 32'd1);
    expect_reg(REG_REMAP, 32'h170, 32'h130, "remap while held: REMAP");
    wait_state(ROTATION_COMPARE, 2 * FILL_FRAMES + 4, "remap while held");
    expect_reg(REG_REMAP, 32'h700, 32'h400, "remap while held: done");
    expect_reg(REG_STATUS, 32'h0ff0, 32'h0ff0 & 32'(1 << 4 | 0 << 6 | 3 << 8 | 2 << 10), "remap while held: STATUS");
    write_reg(REG_SHADOW_MISMATCH, '0);
    disturb(2);
    wait_frames(4);
    stop_rotation("remap while held");
    calm(2);
    read_reg(REG_SHADOW_MISMATCH, data);
    $display("remap while held: SHADOW_MISMATCH %h", data);
    if (data[17:16] !== 2'd2 || data[15:0] == 0 || data[15:0] > 5)
      fail($sformatf("remap while held: SHADOW_MISMATCH reads %h, expected 1 to 5 frames of port 2", data));

    // with run at 0 every frame is invalid and counts nowhere
    write_reg(REG_CTRL, CTRL_HOLD);
    wait_frames(3);
    expect_reg(REG_STATUS, 32'h1000, '0, "stopped: STATUS");
    write_reg(REG_CTRL, CTRL_ROTATE | CTRL_HOLD);
    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "stopped");
    write_reg(REG_SHADOW_FRAMES, '0);
    write_reg(REG_SHADOW_MISMATCH, '0);
    wait_frames(3);
    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, '0, "stopped: SHADOW_FRAMES");
    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, '0, "stopped: SHADOW_MISMATCH");

    // one valid slot of the spare lane, in the middle of a frame, makes a compared frame that disagrees
    target = frame_start + FRAME_CYCLES * ((cycle - frame_start) / FRAME_CYCLES + 2) + 24;
    while (cycle < target) @(posedge core_clk);
    force dut.u_lane1.out_valid = 1'b1;
    repeat (2) @(posedge core_clk);
    release dut.u_lane1.out_valid;
    wait_frames(2);
    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'd1, "one valid slot: SHADOW_FRAMES");
    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h00020001, "one valid slot: SHADOW_MISMATCH");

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
    #500000;
    fail("watchdog: the run did not end within 500 us");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
