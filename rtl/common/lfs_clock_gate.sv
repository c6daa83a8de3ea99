// Clock gate wrapper around the kit's integrated clock gate
module lfs_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open while the domain is in reset, so every flop behind the gate sees the reset.
  logic open;

  assign open = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
