module iecc_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        write_ready,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_enable,
  output logic        write_out_valid,
  output logic [63:0] write_out_data,
  output logic [7:0]  write_out_check,
  output logic        write_out_enable,

  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic [7:0]  read_check,
  output logic        read_out_valid,
  output logic [63:0] read_out_data,
  output logic [7:0]  read_out_syndrome,
  output logic        read_out_corrected,
  output logic        read_out_uncorrectable
);

  logic input_clk;

  // write register, with the check byte encoded after it, and a gate that
  // opens while the port is ready, wider than the load, because a clock gate
  // cannot meet the input budget of sch_wdata_valid
  iecc_clock_gate input_gate (
    .clk         (clk),
    .enable      (write_ready),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_out_valid <= 1'b0;
    end else begin
      write_out_valid <= write_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    write_out_data <= write_data;
    write_out_enable <= write_enable;
  end

  iecc_secded_encode encode (
    .data  (write_out_data),
    .check (write_out_check)
  );

  // read path
  iecc_secded_decode decode (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .in_valid          (read_valid),
    .in_data           (read_data),
    .in_check          (read_check),
    .out_valid         (read_out_valid),
    .out_data          (read_out_data),
    .out_syndrome      (read_out_syndrome),
    .out_corrected     (read_out_corrected),
    .out_uncorrectable (read_out_uncorrectable)
  );

endmodule
