// Forwarded load result, taken from the checked forwarding copy of the store buffer.
module lsu_fwd_path (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        issue_fwd_valid,
  input  wire [1:0]  issue_fwd_thread,
  input  wire [5:0]  issue_fwd_slot,
  input  wire [4:0]  issue_fwd_rd,
  input  wire [1:0]  issue_fwd_size,
  input  wire        issue_fwd_signed,
  input  wire [2:0]  issue_fwd_offset,

  input  wire [63:0] fwd_data,
  input  wire        fwd_uncorrectable,

  output reg         res_next_valid,      // result in the next cycle
  output reg  [1:0]  res_next_thread,
  output reg  [5:0]  res_next_slot,

  output reg         res_valid,
  output reg  [1:0]  res_thread,
  output reg  [5:0]  res_slot,
  output reg  [4:0]  res_rd,
  output reg  [31:0] res_data,
  output reg         res_fault
);

  // LOAD PIPELINE
  reg        read_valid;
  reg [1:0]  read_thread;
  reg [5:0]  read_slot;
  reg [4:0]  read_rd;
  reg [1:0]  read_size;
  reg        read_signed;
  reg [2:0]  read_offset;

  reg [4:0]  check_rd;
  reg [1:0]  check_size;
  reg        check_signed;
  reg [2:0]  check_offset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      res_next_valid <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      read_valid     <= issue_fwd_valid;
      res_next_valid <= read_valid;
      res_valid      <= res_next_valid;
    end
  end

  always @(posedge clk) begin
    read_thread     <= issue_fwd_thread;
    read_slot       <= issue_fwd_slot;
    read_rd         <= issue_fwd_rd;
    read_size       <= issue_fwd_size;
    read_signed     <= issue_fwd_signed;
    read_offset     <= issue_fwd_offset;
    res_next_thread <= read_thread;
    res_next_slot   <= read_slot;
    check_rd        <= read_rd;
    check_size      <= read_size;
    check_signed    <= read_signed;
    check_offset    <= read_offset;
  end

  // BYTE SELECT AND EXTENSION
  wire [7:0]  load_byte = fwd_data[{check_offset, 3'b000} +: 8];
  wire [15:0] load_half = fwd_data[{check_offset[2:1], 4'b0000} +: 16];
  wire [31:0] load_word = fwd_data[{check_offset[2], 5'b00000} +: 32];
  reg  [31:0] extended;

  always @(*) begin
    case (check_size)
      2'd0:    extended = {{24{check_signed & load_byte[7]}}, load_byte};
      2'd1:    extended = {{16{check_signed & load_half[15]}}, load_half};
      default: extended = load_word;
    endcase
  end

  always @(posedge clk) begin
    res_thread <= res_next_thread;
    res_slot   <= res_next_slot;
    res_rd     <= check_rd;
    res_data   <= extended;
    res_fault  <= fwd_uncorrectable;
  end

endmodule
