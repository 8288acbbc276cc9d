// Syndrome check and single-bit correction for the (80,72) SEC-DED code.
module lsu_secded_dec72 (
  input  wire [71:0] data,
  input  wire [7:0]  check,
  output wire [71:0] data_out,
  output wire        corrected,
  output wire        uncorrectable
);

  wire [7:0] recomputed;
  wire [7:0] syndrome;
  wire [71:0] flip;

  lsu_secded_enc72 u_syndrome (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // DATA BIT CORRECTION
  // Each column of the parity-check matrix comes from the encoder with a one-hot input, so the
  // matrix is written only once. Synthesis folds these instances to constants.
  genvar i;
  generate
    for (i = 0; i < 72; i = i + 1) begin : g_column
      wire [7:0] column;
      lsu_secded_enc72 u_column (
        .data  ({{71{1'b0}}, 1'b1} << i),
        .check (column)
      );
      assign flip[i] = (syndrome == column);
    end
  endgenerate

  assign data_out = data ^ flip;

  // ERROR CLASS
  // A one-hot syndrome is a flipped check bit. Any other nonzero syndrome that matches no column is
  // reported as uncorrectable.
  wire check_bit_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != 8'd0) && !corrected;

endmodule
