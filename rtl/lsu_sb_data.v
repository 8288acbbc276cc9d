// Store-buffer data arrays, a forwarding copy and a drain copy, each under an (80,72) SEC-DED code.
module lsu_sb_data (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        wr_en,
  input  wire [7:0]  wr_row,
  input  wire [63:0] wr_data,
  input  wire [7:0]  wr_strb,

  input  wire        fwd_rd_en,
  input  wire [7:0]  fwd_rd_row,
  output wire [63:0] fwd_data,
  output wire [7:0]  fwd_strb,
  output wire        fwd_uncorrectable,

  input  wire        drn_rd_en,
  input  wire [7:0]  drn_rd_row,
  output wire [63:0] drn_data,
  output wire [7:0]  drn_strb,
  output wire        drn_uncorrectable,

  input  wire        inj_armed,
  input  wire [1:0]  inj_array,
  input  wire [6:0]  inj_pos0,
  input  wire        inj_en0,
  input  wire [6:0]  inj_pos1,
  input  wire        inj_en1,
  output wire        inj_done_fwd,
  output wire        inj_done_drn,

  output reg         fwd_ecc_corr,
  output reg         fwd_ecc_uncorr,
  output reg  [7:0]  fwd_ecc_row,
  output reg         drn_ecc_corr,
  output reg         drn_ecc_uncorr,
  output reg  [7:0]  drn_ecc_row
);

  // WRITE CODEWORD
  wire [7:0]  wr_check;
  wire [79:0] wr_codeword;

  lsu_secded_enc72 u_enc (
    .data  ({wr_strb, wr_data}),
    .check (wr_check)
  );

  assign wr_codeword = {wr_check, wr_strb, wr_data};

  // ERROR INJECTION
  // Positions 80 to 127 shift out of the mask and flip nothing.
  wire [79:0] inj_mask = ({{79{1'b0}}, inj_en0} << inj_pos0) | ({{79{1'b0}}, inj_en1} << inj_pos1);

  assign inj_done_fwd = wr_en && inj_armed && (inj_array == 2'd0);
  assign inj_done_drn = wr_en && inj_armed && (inj_array == 2'd1);

  wire [79:0] fwd_wr_codeword = inj_done_fwd ? (wr_codeword ^ inj_mask) : wr_codeword;
  wire [79:0] drn_wr_codeword = inj_done_drn ? (wr_codeword ^ inj_mask) : wr_codeword;

  // FORWARDING COPY
  wire [79:0] fwd_macro_out;
  reg  [79:0] fwd_word_q;
  reg         fwd_valid1;
  reg         fwd_valid2;
  reg  [7:0]  fwd_row1;
  reg  [7:0]  fwd_row2;

  lsu_sram_2p_256x32 u_fwd_data_lo (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_row),
    .wr_data (fwd_wr_codeword[31:0]),
    .rd_en   (fwd_rd_en),
    .rd_addr (fwd_rd_row),
    .rd_data (fwd_macro_out[31:0])
  );

  lsu_sram_2p_256x32 u_fwd_data_hi (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_row),
    .wr_data (fwd_wr_codeword[63:32]),
    .rd_en   (fwd_rd_en),
    .rd_addr (fwd_rd_row),
    .rd_data (fwd_macro_out[63:32])
  );

  lsu_sram_2p_256x16 u_fwd_check (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_row),
    .wr_data (fwd_wr_codeword[79:64]),
    .rd_en   (fwd_rd_en),
    .rd_addr (fwd_rd_row),
    .rd_data (fwd_macro_out[79:64])
  );

  // DRAIN COPY
  wire [79:0] drn_macro_out;
  reg  [79:0] drn_word_q;
  reg         drn_valid1;
  reg         drn_valid2;
  reg  [7:0]  drn_row1;
  reg  [7:0]  drn_row2;

  lsu_sram_2p_256x32 u_drn_data_lo (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_row),
    .wr_data (drn_wr_codeword[31:0]),
    .rd_en   (drn_rd_en),
    .rd_addr (drn_rd_row),
    .rd_data (drn_macro_out[31:0])
  );

  lsu_sram_2p_256x32 u_drn_data_hi (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_row),
    .wr_data (drn_wr_codeword[63:32]),
    .rd_en   (drn_rd_en),
    .rd_addr (drn_rd_row),
    .rd_data (drn_macro_out[63:32])
  );

  lsu_sram_2p_256x16 u_drn_check (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_row),
    .wr_data (drn_wr_codeword[79:64]),
    .rd_en   (drn_rd_en),
    .rd_addr (drn_rd_row),
    .rd_data (drn_macro_out[79:64])
  );

  // SRAM OUTPUT REGISTERS
  // Loaded every cycle with no enable, so the macro output reaches the flop through no logic.
  always @(posedge clk) begin
    fwd_word_q <= fwd_macro_out;
    drn_word_q <= drn_macro_out;
  end

  // READ TRACKING
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid1 <= 1'b0;
      fwd_valid2 <= 1'b0;
      drn_valid1 <= 1'b0;
      drn_valid2 <= 1'b0;
    end else begin
      fwd_valid1 <= fwd_rd_en;
      fwd_valid2 <= fwd_valid1;
      drn_valid1 <= drn_rd_en;
      drn_valid2 <= drn_valid1;
    end
  end

  always @(posedge clk) begin
    fwd_row1 <= fwd_rd_row;
    fwd_row2 <= fwd_row1;
    drn_row1 <= drn_rd_row;
    drn_row2 <= drn_row1;
  end

  // CHECK AND CORRECT
  wire fwd_corrected;
  wire drn_corrected;

  lsu_secded_dec72 u_fwd_dec (
    .data          (fwd_word_q[71:0]),
    .check         (fwd_word_q[79:72]),
    .data_out      ({fwd_strb, fwd_data}),
    .corrected     (fwd_corrected),
    .uncorrectable (fwd_uncorrectable)
  );

  lsu_secded_dec72 u_drn_dec (
    .data          (drn_word_q[71:0]),
    .check         (drn_word_q[79:72]),
    .data_out      ({drn_strb, drn_data}),
    .corrected     (drn_corrected),
    .uncorrectable (drn_uncorrectable)
  );

  // ECC EVENTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_ecc_corr   <= 1'b0;
      fwd_ecc_uncorr <= 1'b0;
      drn_ecc_corr   <= 1'b0;
      drn_ecc_uncorr <= 1'b0;
    end else begin
      fwd_ecc_corr   <= fwd_valid2 && fwd_corrected;
      fwd_ecc_uncorr <= fwd_valid2 && fwd_uncorrectable;
      drn_ecc_corr   <= drn_valid2 && drn_corrected;
      drn_ecc_uncorr <= drn_valid2 && drn_uncorrectable;
    end
  end

  always @(posedge clk) begin
    fwd_ecc_row <= fwd_row2;
    drn_ecc_row <= drn_row2;
  end

endmodule
