module iecc_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // data bits of each check bit, from the columns H[0] to H[63]
  localparam logic [63:0] COVER_0 = 64'hdf04225844b12cb7;
  localparam logic [63:0] COVER_1 = 64'hef0844a88952555b;
  localparam logic [63:0] COVER_2 = 64'hf710893112649a6d;
  localparam logic [63:0] COVER_3 = 64'h7b2111c22388e38e;
  localparam logic [63:0] COVER_4 = 64'hbd421e043c0f03f0;
  localparam logic [63:0] COVER_5 = 64'h3e83e007c00ffc00;
  localparam logic [63:0] COVER_6 = 64'hc0fc0007fff00000;
  localparam logic [63:0] COVER_7 = 64'h00fffff800000000;

  assign check[0] = ^(data & COVER_0);
  assign check[1] = ^(data & COVER_1);
  assign check[2] = ^(data & COVER_2);
  assign check[3] = ^(data & COVER_3);
  assign check[4] = ^(data & COVER_4);
  assign check[5] = ^(data & COVER_5);
  assign check[6] = ^(data & COVER_6);
  assign check[7] = ^(data & COVER_7);

endmodule
