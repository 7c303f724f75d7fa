// Clock inverter
module octans_clock_inverter (
  input  logic clk,
  output logic inverted_clk
);

  // Clock falling-edge registers from an inverted clock, since the kit has no falling-edge flop
  sg13g2_inv_2 u_cell (
    .A (clk),
    .Y (inverted_clk)
  );

endmodule
