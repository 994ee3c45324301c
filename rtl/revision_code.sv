module revision_code #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] code
);

  // Each bit is a pair of the kit's tie cells placed side by side, with the bit's net on one of them. A metal-only
  // change moves a bit by moving its net to the other cell of its pair. The cells are instantiated by hand, as the
  // clock gate's cell is, so that synthesis keeps them and the read logic keeps a term for every bit; a constant
  // written in RTL would be folded into the read logic and leave no net to move.
  logic [7:0] high;
  logic [7:0] low;

  for (genvar b = 0; b < 8; b++) begin : g_bit
    sg13g2_tiehi u_hi (
      .L_HI(high[b])
    );

    sg13g2_tielo u_lo (
      .L_LO(low[b])
    );

    assign code[b] = REVISION[b] ? high[b] : low[b];
  end

endmodule
