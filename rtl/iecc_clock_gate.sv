module iecc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // reset opens the gate so that gated flops see the synchronous reset
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
