module input_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             strobe,
  input  logic [4:0]       branch,
  input  logic             running,
  input  logic [2:0]       sample_valid,
  input  logic [2:0][11:0] sample_i,
  input  logic [2:0][11:0] sample_q,
  input  logic [3:0][1:0]  lane_port,
  output logic [3:0]       lane_strobe,
  output logic [3:0]       lane_frame,
  output logic [3:0]       lane_valid,
  output logic [3:0][11:0] lane_i,
  output logic [3:0][11:0] lane_q
);

  logic [3:0]       select_valid;
  logic [3:0][11:0] select_i;
  logic [3:0][11:0] select_q;

  logic [3:0]       switch_strobe;
  logic [3:0]       switch_frame;
  logic [3:0]       switch_valid;
  logic [3:0][11:0] switch_i;
  logic [3:0][11:0] switch_q;

  // port selection, none for select 3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      select_valid[k] = 1'b0;
      select_i[k] = '0;
      select_q[k] = '0;
      for (int p = 0; p < 3; p++) begin
        if (lane_port[k] == 2'(p) && running && sample_valid[p]) begin
          select_valid[k] = 1'b1;
          select_i[k] = sample_i[p];
          select_q[k] = sample_q[p];
        end
      end
    end
  end

  // switch stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_strobe <= '0;
      switch_frame <= '0;
      switch_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        switch_strobe[k] <= strobe;
        switch_frame[k] <= strobe && branch == 5'd0;
        switch_valid[k] <= select_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    switch_i <= select_i;
    switch_q <= select_q;
  end

  // lane entry stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_strobe <= '0;
      lane_frame <= '0;
      lane_valid <= '0;
    end else begin
      lane_strobe <= switch_strobe;
      lane_frame <= switch_frame;
      lane_valid <= switch_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_i <= switch_i;
    lane_q <= switch_q;
  end

endmodule
