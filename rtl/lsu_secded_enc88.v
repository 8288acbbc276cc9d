// Check bits of the (96,88) Hsiao SEC-DED code for the reorder buffer.
module lsu_secded_enc88 (
  input  wire [87:0] data,
  output wire [7:0]  check
);

  // PARITY-CHECK ROWS
  // Every column has odd weight (56 of weight 3, 32 of weight 5) and every row covers 41 bits.
  localparam [87:0] ROW0 = 88'h000fffff000000001fffff;
  localparam [87:0] ROW1 = 88'h3ff003ff00000fffe0003f;
  localparam [87:0] ROW2 = 88'h43f1fc3f003ff003e007c1;
  localparam [87:0] ROW3 = 88'hdcf67cc30fc0f03c207842;
  localparam [87:0] ROW4 = 88'hed3b9d4d71c711c4438884;
  localparam [87:0] ROW5 = 88'hbecea7d4b65926488c9108;
  localparam [87:0] ROW6 = 88'hf75f4a3adaaa4a91152210;
  localparam [87:0] ROW7 = 88'hfbadf3a0ed348d221a4420;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);
  assign check[6] = ^(data & ROW6);
  assign check[7] = ^(data & ROW7);

endmodule
