module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_reset_async_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        core_soft_reset,
  output logic [2:0]  link_soft_reset,
  output logic        bus_request,
  output logic        bus_write,
  output logic [5:0]  bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,
  input  logic        bus_refused,
  input  logic [31:0] bus_read_data,
  input  logic        core_ready
);

  // The low byte of ID is the revision code, which a metal-only change can move bit by bit.
  localparam logic [23:0] BLOCK_ID = 24'h43484E;
  localparam logic [7:0] REVISION = 8'h03;
  localparam logic [5:0] CORE_REGISTERS = 6'd13;

  logic        core_reset_n;
  logic        core_state;
  logic        acknowledge;
  logic        start;
  logic        local_access;
  logic        core_access;
  logic        waiting;
  logic [3:0]  reset_control;
  logic [7:0]  revision;

  revision_code #(
    .REVISION(REVISION)
  ) u_revision_code (
    .code(revision)
  );

  // core reset in the APB domain
  reset_sync u_core_reset_sync (
    .clk(apb_clk),
    .rst_n(core_reset_async_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // The APB domain's registers are reset by the APB reset alone. The core reset reaches them only through the ready
  // synchronizer, as data: the core reset synchronizer above stretches a short pulse to at least two APB edges, so
  // that the core state is seen low for every core reset. No reset clears the ready synchronizer, so that the core
  // state holds through an APB reset; in reset its input is low, and two APB edges make it known.
  sync_cell u_ready_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(core_ready && core_reset_n),
    .q(core_state)
  );

  sync_cell u_acknowledge_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(bus_acknowledge),
    .q(acknowledge)
  );

  // address decode
  assign start = apb_psel && !(apb_penable && apb_pready) && !waiting;
  assign local_access = apb_paddr[11:8] == 4'h0 && apb_paddr[7:2] < 6'd3;
  assign core_access = apb_paddr[11:8] == 4'h1 && apb_paddr[7:2] < CORE_REGISTERS;

  // responses come from registers because the APB budget leaves no room for a
  // path from the inputs to the outputs
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      waiting <= 1'b0;
      reset_control <= 4'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;

      if (start) begin
        if (local_access) begin
          apb_pready <= 1'b1;
          case (apb_paddr[3:2])
            2'd0: apb_prdata <= {BLOCK_ID, revision};
            2'd1: apb_prdata <= {28'd0, reset_control};
            default: apb_prdata <= {31'd0, core_state};
          endcase
          if (apb_pwrite && apb_paddr[3:2] == 2'd1) begin
            reset_control <= apb_pwdata[3:0];
          end
        end else if (core_access && core_state) begin
          waiting <= 1'b1;
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end

      // a core reset seen before the acknowledge ends the access with an error
      if (waiting) begin
        if (!core_state) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (bus_request && acknowledge) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= bus_refused;
          apb_prdata <= bus_refused ? 32'd0 : bus_read_data;
        end
      end
    end
  end

  assign core_soft_reset = reset_control[0];
  assign link_soft_reset = reset_control[3:1];

  // request, raised only after the previous acknowledge has fallen
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bus_request <= 1'b0;
    end else if (!waiting || !core_state || acknowledge) begin
      bus_request <= 1'b0;
    end else if (!bus_request && !acknowledge) begin
      bus_request <= 1'b1;
    end
  end

  // held for the whole request
  always_ff @(posedge apb_clk) begin
    if (start) begin
      bus_write <= apb_pwrite;
      bus_address <= apb_paddr[7:2];
      bus_write_data <= apb_pwdata;
    end
  end

endmodule
