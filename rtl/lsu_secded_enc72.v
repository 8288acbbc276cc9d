// Check bits of the (80,72) Hsiao SEC-DED code for the store-buffer arrays.
module lsu_secded_enc72 (
  input  wire [71:0] data,
  output wire [7:0]  check
);

  // PARITY-CHECK ROWS
  // Every column has odd weight (56 of weight 3, 16 of weight 5) and every row covers 31 bits.
  localparam [71:0] ROW0 = 72'h03ff000000001fffff;
  localparam [71:0] ROW1 = 72'h3c3f00000fffe0003f;
  localparam [71:0] ROW2 = 72'h5ccf003ff003e007c1;
  localparam [71:0] ROW3 = 72'he7710fc0f03c207842;
  localparam [71:0] ROW4 = 72'he99e71c711c4438884;
  localparam [71:0] ROW5 = 72'hfae2b65926488c9108;
  localparam [71:0] ROW6 = 72'h9fd4daaa4a91152210;
  localparam [71:0] ROW7 = 72'hf729ed348d221a4420;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);
  assign check[6] = ^(data & ROW6);
  assign check[7] = ^(data & ROW7);

endmodule
