module secded_encode (
  input  logic [47:0] data,
  output logic [54:0] codeword
);

  // data bits fill the positions that are not powers of two, position p at bit p-1
  always_comb begin
    int index;
    logic parity;

    codeword = '0;
    index = 0;
    for (int position = 1; position <= 54; position++) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position - 1] = data[index];
        index++;
      end
    end

    for (int k = 0; k < 6; k++) begin
      parity = 1'b0;
      for (int position = 1; position <= 54; position++) begin
        if ((position & (position - 1)) != 0 && ((position >> k) & 1) == 1) begin
          parity = parity ^ codeword[position - 1];
        end
      end
      codeword[(1 << k) - 1] = parity;
    end

    codeword[54] = ^codeword[53:0];
  end

endmodule
