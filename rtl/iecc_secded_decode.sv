module iecc_secded_decode (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_check,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_syndrome,
  output logic        out_corrected,
  output logic        out_uncorrectable
);

  // H[63] down to H[0]: the 56 weight-three bytes, then the eight smallest weight-five bytes
  localparam logic [511:0] COLUMN = {
    8'h57, 8'h4f, 8'h3e, 8'h3d, 8'h3b, 8'h37, 8'h2f, 8'h1f,
    8'he0, 8'hd0, 8'hc8, 8'hc4, 8'hc2, 8'hc1, 8'hb0, 8'ha8,
    8'ha4, 8'ha2, 8'ha1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8c,
    8'h8a, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4c, 8'h4a,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2c, 8'h2a, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1c, 8'h1a,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0e, 8'h0d, 8'h0b, 8'h07
  };

  logic [7:0]  recomputed;
  logic        syndrome_clk;
  logic        syndrome_valid;
  logic [63:0] syndrome_data;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        syndrome_zero;
  logic        check_bit_error;
  logic        correctable;
  logic        correct_clk;

  // syndrome stage
  iecc_secded_encode encode (
    .data  (in_data),
    .check (recomputed)
  );

  iecc_clock_gate syndrome_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= in_valid;
    end
  end

  always_ff @(posedge syndrome_clk) begin
    syndrome_data <= in_data;
    syndrome <= recomputed ^ in_check;
  end

  // correction stage
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = syndrome == COLUMN[8 * i +: 8];
    end
  end

  assign syndrome_zero = syndrome == 8'h00;
  assign check_bit_error = !syndrome_zero && (syndrome & (syndrome - 8'h01)) == 8'h00;
  assign correctable = check_bit_error || flip != 64'h0;

  iecc_clock_gate correct_gate (
    .clk         (clk),
    .enable      (syndrome_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (correct_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_corrected <= 1'b0;
      out_uncorrectable <= 1'b0;
    end else begin
      out_valid <= syndrome_valid;
      out_corrected <= syndrome_valid && correctable;
      out_uncorrectable <= syndrome_valid && !syndrome_zero && !correctable;
    end
  end

  always_ff @(posedge correct_clk) begin
    out_data <= syndrome_data ^ flip;
    out_syndrome <= syndrome;
  end

endmodule
