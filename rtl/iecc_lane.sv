module iecc_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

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

  logic        input_clk;
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_enable;
  logic [7:0]  input_check;
  logic        output_clk;

  // write input register
  iecc_clock_gate input_gate (
    .clk         (clk),
    .enable      (write_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= write_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= write_data;
    input_enable <= write_enable;
  end

  // encoder and write output register
  iecc_secded_encode encode (
    .data  (input_data),
    .check (input_check)
  );

  iecc_clock_gate output_gate (
    .clk         (clk),
    .enable      (input_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_out_valid <= 1'b0;
    end else begin
      write_out_valid <= input_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    write_out_data <= input_data;
    write_out_check <= input_check;
    write_out_enable <= input_enable;
  end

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
