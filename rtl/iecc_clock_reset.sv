module iecc_clock_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_n
);

  logic synchronized_n;

  // asserted with rst_n, released two clk edges after it rises
  iecc_reset_sync core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (synchronized_n)
  );

  // rst_n also holds the reset directly, so it is active before the first edge
  assign reset_n = synchronized_n & rst_n;
  assign reset = ~reset_n;

endmodule
