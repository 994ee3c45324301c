module secded_decode (
  input  logic [54:0] codeword,
  output logic [47:0] data,
  output logic [54:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [5:0]  syndrome;
  logic        overall;
  logic [54:0] flip;

  // syndrome over every position, check bits included
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = 1'b0;
      for (int position = 1; position <= 54; position++) begin
        if (((position >> k) & 1) == 1) begin
          syndrome[k] = syndrome[k] ^ codeword[position - 1];
        end
      end
    end
    overall = ^codeword;
  end

  // a syndrome beyond position 54 with odd parity is taken as uncorrectable
  always_comb begin
    flip = '0;
    single_error = 1'b0;
    double_error = 1'b0;
    if (overall) begin
      if (syndrome == 6'd0) begin
        flip[54] = 1'b1;
        single_error = 1'b1;
      end else if (syndrome <= 6'd54) begin
        flip[syndrome - 6'd1] = 1'b1;
        single_error = 1'b1;
      end else begin
        double_error = 1'b1;
      end
    end else if (syndrome != 6'd0) begin
      double_error = 1'b1;
    end
  end

  assign corrected = codeword ^ flip;

  always_comb begin
    int index;

    data = '0;
    index = 0;
    for (int position = 1; position <= 54; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = corrected[position - 1];
        index++;
      end
    end
  end

endmodule
