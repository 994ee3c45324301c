`timescale 1ns/1ps

module lane_release_tb;

  import chn_pkg::TAPS;
  import chn_pkg::LANE_LATENCY;

  localparam int BINS = 32;
  localparam int FRAME_CYCLES = 64;
  localparam logic [11:0] COEFFICIENT = 12'd256;
  localparam int DROP_AFTER = 10;
  localparam int DROP_BRANCH = 10;

  // pins
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic        in_strobe;
  logic        in_frame;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        coef_half;
  logic [47:0] coef_data;
  logic        out_valid;
  logic        out_frame;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic [1:0]  scan_out;

  lane dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .in_strobe(in_strobe),
    .in_frame(in_frame),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .coef_half(coef_half),
    .coef_data(coef_data),
    .out_valid(out_valid),
    .out_frame(out_frame),
    .out_i(out_i),
    .out_q(out_q),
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

  // core clock; cycle c starts at its rising edge
  real    period_ns;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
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

  // Slots start in even cycles, so frame f has its marker in cycle 64 f. Every sample of frame f carries the same
  // level, and every coefficient is 256, so each output frame holds the rounded mean of its TAPS input levels in bin
  // 0 and zero in the other bins.
  longint drop_frame = -1;

  function automatic logic signed [11:0] level_i(input longint frame);
    return 12'(40 * (frame % 13) - 230);
  endfunction

  function automatic logic signed [11:0] level_q(input longint frame);
    return 12'(310 - 27 * (frame % 7));
  endfunction

  always @(posedge core_clk) begin
    longint c;
    longint frame;
    int     branch;
    #1;
    c = cycle;
    frame = c / FRAME_CYCLES;
    branch = int'((c % FRAME_CYCLES) / 2);
    in_strobe = c % 2 == 0;
    in_frame = c % 2 == 0 && branch == 0;
    in_valid = !(frame == drop_frame && branch == DROP_BRANCH);
    in_i = level_i(frame);
    in_q = level_q(frame);
    // half 0 of a branch three cycles after its strobe, half 1 four cycles after
    coef_half = c % 2 == 0;
    coef_data = {4{COEFFICIENT}};
  end

  // expected outputs
  localparam longint NEVER = 64'd1 << 40;

  longint first_frame = NEVER;

  function automatic bit frame_good(input longint frame);
    if (frame < first_frame + TAPS - 1) return 1'b0;
    if (drop_frame >= 0 && drop_frame <= frame && drop_frame > frame - TAPS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] expected_bin(input longint frame, input int bin);
    int sum_i;
    int sum_q;
    if (bin != 0) return '0;
    sum_i = 0;
    sum_q = 0;
    for (int age = 0; age < TAPS; age++) begin
      sum_i += int'(level_i(frame - age));
      sum_q += int'(level_q(frame - age));
    end
    return {16'((sum_i + 4) >>> 3), 16'((sum_q + 4) >>> 3)};
  endfunction

  // output monitor in the middle of every cycle, once reset has acted
  bit     checking = 1'b0;
  longint valid_frames = 0;

  always @(negedge core_clk) begin
    longint offset;
    longint frame;
    int     bin;
    bit     want_valid;
    if (checking) begin
      offset = cycle - LANE_LATENCY;
      frame = offset >= 0 ? offset / FRAME_CYCLES : -1;
      bin = offset >= 0 ? int'((offset % FRAME_CYCLES) / 2) : 0;
      want_valid = offset >= 0 && offset % 2 == 0 && frame_good(frame);
      if ($isunknown({out_valid, out_frame, out_i, out_q})) begin
        fail($sformatf("outputs are valid %b frame %b data %h_%h", out_valid, out_frame, out_i, out_q));
      end else if (!want_valid) begin
        if (out_valid || out_frame || out_i != '0 || out_q != '0)
          fail($sformatf("frame %0d bin %0d: valid %b frame %b data %h_%h where nothing is due", frame, bin, out_valid,
                         out_frame, out_i, out_q));
      end else if (!out_valid || out_frame != (bin == 0) || {out_i, out_q} != expected_bin(frame, bin)) begin
        fail($sformatf("frame %0d bin %0d: valid %b frame %b data %h_%h, expected %h", frame, bin, out_valid, out_frame,
                       out_i, out_q, expected_bin(frame, bin)));
      end else if (bin == BINS - 1) begin
        valid_frames++;
      end
    end
  end

  // Released with rst_n rising in the middle of cycle r, the lane's synchronizer lets its input registers take the
  // inputs of cycle r + 2 on, so its first frame is the first marker from that cycle.
  task automatic end_reset(input longint release_cycle);
    first_frame = (release_cycle + 2 + FRAME_CYCLES - 1) / FRAME_CYCLES;
    #(release_cycle * period_ns + 0.6 * period_ns - $realtime);
    rst_n = 1'b1;
    $display("%0.1f ns: released in cycle %0d, slot phase %0d, branch %0d; first frame %0d", $realtime, release_cycle,
             release_cycle % 2, (release_cycle % FRAME_CYCLES) / 2, first_frame);
  endtask

  task automatic wait_output_frame(input longint frame);
    while (cycle < frame * FRAME_CYCLES + LANE_LATENCY + 2 * BINS) @(posedge core_clk);
  endtask

  initial begin
    longint release_cycle;
    longint pulse_frame;
    longint pulse_cycle;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_strobe = 1'b0;
    in_frame = 1'b0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    coef_half = 1'b0;
    coef_data = '0;
    if (!$value$plusargs("release=%d", release_cycle)) release_cycle = 128;

    // reset from power-up
    #1;
    rst_n = 1'b0;
    @(negedge core_clk);
    checking = 1'b1;

    // first release, then a drop in the middle of a frame
    end_reset(release_cycle);
    drop_frame = first_frame + DROP_AFTER;
    wait_output_frame(drop_frame + TAPS + 1);
    if (valid_frames != DROP_AFTER - TAPS + 3)
      fail($sformatf("%0d whole frames after the first release and the drop", valid_frames));

    // a pulse shorter than a cycle while bin 0 is out, which the synchronizer holds for two more edges
    pulse_frame = drop_frame + TAPS + 2;
    pulse_cycle = pulse_frame * FRAME_CYCLES + LANE_LATENCY;
    #(pulse_cycle * period_ns + 0.2 * period_ns - $realtime);
    rst_n = 1'b0;
    first_frame = NEVER;
    $display("%0.1f ns: reset pulse on bin 0 of frame %0d", $realtime, pulse_frame);
    end_reset(pulse_cycle);
    valid_frames = 0;
    wait_output_frame(first_frame + TAPS + 1);
    if (valid_frames != 3) fail($sformatf("%0d whole frames after the pulse", valid_frames));

    $display("%0.1f ns: done", $realtime);
    finish_run();
  end

  // watchdog
  initial begin
    #100000;
    fail("watchdog: the run did not end within 100 us");
    finish_run();
  end

endmodule
