module iecc_sram_64x28 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // read data is valid in the cycle after an enabled read, and undefined otherwise
  fakeram7_64x28 memory (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
