module deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic [2:0]       read_valid,
  input  logic [2:0]       read_frame,
  input  logic [2:0][11:0] read_i,
  input  logic [2:0][11:0] read_q,
  output logic             strobe,
  output logic [4:0]       branch,
  output logic [2:0]       sample_valid,
  output logic [2:0][11:0] sample_i,
  output logic [2:0][11:0] sample_q,
  output logic             acquired,
  output logic [2:0]       admitted,
  output logic             running,
  output logic [2:0]       drop_event,
  output logic [2:0]       retime
);

  localparam logic [3:0] READ_POINT = 4'd7;

  // deskew lines, age 0 newest
  logic [2:0][15:0]       line_valid;
  logic [2:0][15:0]       line_frame;
  logic [2:0][15:0][11:0] line_i;
  logic [2:0][15:0][11:0] line_q;
  logic [2:0]             line_clk;

  logic [2:0][15:0] hit;
  logic [2:0][15:0] older_hit;
  logic [2:0][15:0] first;
  logic [2:0]       found;
  logic [2:0][3:0]  age;
  logic [2:0]       found_held;
  logic [2:0][3:0]  age_held;
  logic [2:0]       full_held;

  logic [2:0][3:0]  tap;
  logic [2:0][3:0]  pick;
  logic [2:0]       pick_valid;
  logic [2:0]       pick_frame;
  logic [2:0][11:0] pick_i;
  logic [2:0][11:0] pick_q;

  logic       decide;
  logic [7:0] slot_count;
  logic       timeout;
  logic       nearest_at_read_point;
  logic       nearer_than_read_point;
  logic       acquire;
  logic [4:0] slot_branch;
  logic       slot_frame;
  logic [2:0] admit;
  logic [2:0] pass;

  assign decide = !strobe;

  // slot strobe, free running from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= !strobe;
    end
  end

  // line shift, one gate a line
  for (genvar p = 0; p < 3; p++) begin : g_line
    clock_gate u_gate (
      .clk(clk),
      .enable(decide),
      .test_enable(scan_en),
      .gated_clk(line_clk[p])
    );

    always_ff @(posedge line_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        line_valid[p] <= '0;
      end else begin
        line_valid[p] <= {line_valid[p][14:0], read_valid[p]};
      end
    end

    always_ff @(posedge line_clk[p]) begin
      line_frame[p] <= {line_frame[p][14:0], read_frame[p]};
      line_i[p] <= {line_i[p][14:0], read_i[p]};
      line_q[p] <= {line_q[p][14:0], read_q[p]};
    end
  end

  // marker age of each line
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      hit[p] = line_valid[p] & line_frame[p];
      older_hit[p][0] = 1'b0;
      for (int k = 1; k < 16; k++) begin
        older_hit[p][k] = older_hit[p][k - 1] || hit[p][k - 1];
      end
      first[p] = hit[p] & ~older_hit[p];
      found[p] = |hit[p];
      age[p] = '0;
      for (int k = 0; k < 16; k++) begin
        age[p] = age[p] | ({4{first[p][k]}} & 4'(k));
      end
    end
  end

  // held through the decision cycle, in which the line still holds the same slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_held <= '0;
      age_held <= '0;
      full_held <= '0;
    end else begin
      found_held <= found;
      age_held <= age;
      for (int p = 0; p < 3; p++) begin
        full_held[p] <= &line_valid[p];
      end
    end
  end

  // entry at the tap, or at the marker while not admitted
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      pick[p] = admitted[p] ? tap[p] : age_held[p];
      pick_valid[p] = line_valid[p][pick[p]];
      pick_frame[p] = line_frame[p][pick[p]];
      pick_i[p] = line_i[p][pick[p]];
      pick_q[p] = line_q[p][pick[p]];
    end
  end

  // acquisition
  always_comb begin
    nearest_at_read_point = 1'b0;
    nearer_than_read_point = 1'b0;
    for (int p = 0; p < 3; p++) begin
      nearest_at_read_point = nearest_at_read_point || (found_held[p] && age_held[p] == READ_POINT);
      nearer_than_read_point = nearer_than_read_point || (found_held[p] && age_held[p] < READ_POINT);
    end
  end

  assign timeout = slot_count[7];
  assign acquire = !acquired && nearest_at_read_point && !nearer_than_read_point && ((&found_held) || timeout);
  assign slot_branch = acquire ? 5'd0 : branch + 5'd1;
  assign slot_frame = slot_branch == 5'd0;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      admit[p] = acquire || (acquired && !admitted[p] && slot_frame && found_held[p]);
      pass[p] = admitted[p] && pick_valid[p] && (pick_frame[p] == slot_frame);
    end
  end

  // A dropped port whose full line holds no marker in a branch 0 slot would never be readmitted, so its elastic
  // buffer is sent back to the flow level.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      retime[p] = decide && acquired && slot_frame && !admitted[p] && full_held[p] && !found_held[p];
    end
  end

  // branch resets to 31, so the first slot is branch 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      acquired <= 1'b0;
      branch <= '1;
    end else if (decide) begin
      if (!timeout) begin
        slot_count <= slot_count + 8'd1;
      end
      if (acquire) begin
        acquired <= 1'b1;
      end
      branch <= slot_branch;
    end
  end

  // Running refuses loads and ends held corrections, so it is cleared in step with the clock like the registers that
  // write the coefficient macro (Specification, Resets).
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      running <= 1'b0;
    end else if (decide && slot_frame) begin
      running <= run;
    end
  end

  // admission, drop and readmission per port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted <= '0;
      tap <= '0;
      sample_valid <= '0;
      drop_event <= '0;
    end else begin
      drop_event <= '0;
      if (decide) begin
        for (int p = 0; p < 3; p++) begin
          if (admit[p]) begin
            admitted[p] <= found_held[p];
            tap[p] <= age_held[p];
            sample_valid[p] <= found_held[p];
          end else if (pass[p]) begin
            sample_valid[p] <= 1'b1;
          end else begin
            admitted[p] <= 1'b0;
            sample_valid[p] <= 1'b0;
            drop_event[p] <= admitted[p];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      for (int p = 0; p < 3; p++) begin
        if ((admit[p] && found_held[p]) || pass[p]) begin
          sample_i[p] <= pick_i[p];
          sample_q[p] <= pick_q[p];
        end else begin
          sample_i[p] <= '0;
          sample_q[p] <= '0;
        end
      end
    end
  end

endmodule
