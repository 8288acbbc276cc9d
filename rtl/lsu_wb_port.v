// Writeback registers, fed by the reorder buffer or by a forwarded result that is its thread's oldest.
module lsu_wb_port (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        ret_valid,
  input  wire [1:0]  ret_thread,
  input  wire [63:0] ret_data,
  input  wire [23:0] ret_desc,
  input  wire        ret_fault,
  input  wire        ret_pop_done,

  input  wire        res_taken_direct,
  input  wire [1:0]  res_thread,
  input  wire [4:0]  res_rd,
  input  wire [31:0] res_data,
  input  wire        res_fault,

  output reg         wb_valid,
  output reg  [1:0]  wb_thread,
  output reg         wb_we0,
  output reg  [4:0]  wb_rd0,
  output reg  [31:0] wb_data0,
  output reg         wb_we1,
  output reg  [4:0]  wb_rd1,
  output reg  [31:0] wb_data1,
  output reg         wb_fault,
  output reg         wb_pop_done
);

  // DESCRIPTOR FIELDS
  wire [4:0] desc_rd0    = ret_desc[4:0];
  wire       desc_we0    = ret_desc[5];
  wire [4:0] desc_rd1    = ret_desc[10:6];
  wire       desc_we1    = ret_desc[11];
  wire [1:0] desc_size   = ret_desc[13:12];
  wire       desc_signed = ret_desc[14];
  wire [2:0] desc_offset = ret_desc[17:15];
  wire       desc_pop    = ret_desc[19];

  // The pop end comes from the slot flags, which also cover slots that faulted at issue.
  wire [4:0] desc_unused = {ret_desc[23:20], ret_desc[18]};

  // ALIGN AND EXTEND
  wire [7:0]  load_byte = ret_data[{desc_offset, 3'b000} +: 8];
  wire [15:0] load_half = ret_data[{desc_offset[2:1], 4'b0000} +: 16];
  wire [31:0] load_word = ret_data[{desc_offset[2], 5'b00000} +: 32];
  reg  [31:0] load_value;

  always @(*) begin
    case (desc_size)
      2'd0:    load_value = {{24{desc_signed & load_byte[7]}}, load_byte};
      2'd1:    load_value = {{16{desc_signed & load_half[15]}}, load_half};
      default: load_value = load_word;
    endcase
  end

  // OUTPUT REGISTERS
  // The reorder buffer never retires a beat at the edge that takes a direct result.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid    <= 1'b0;
      wb_thread   <= 2'd0;
      wb_we0      <= 1'b0;
      wb_rd0      <= 5'd0;
      wb_data0    <= 32'd0;
      wb_we1      <= 1'b0;
      wb_rd1      <= 5'd0;
      wb_data1    <= 32'd0;
      wb_fault    <= 1'b0;
      wb_pop_done <= 1'b0;
    end else if (ret_valid) begin
      wb_valid    <= 1'b1;
      wb_thread   <= ret_thread;
      wb_we0      <= desc_we0 && !ret_fault;
      wb_rd0      <= desc_rd0;
      wb_data0    <= desc_pop ? ret_data[31:0] : load_value;
      wb_we1      <= desc_we1 && !ret_fault;
      wb_rd1      <= desc_rd1;
      wb_data1    <= ret_data[63:32];
      wb_fault    <= ret_fault;
      wb_pop_done <= ret_pop_done;
    end else if (res_taken_direct) begin
      wb_valid    <= 1'b1;
      wb_thread   <= res_thread;
      wb_we0      <= !res_fault;
      wb_rd0      <= res_rd;
      wb_data0    <= res_data;
      wb_we1      <= 1'b0;
      wb_rd1      <= 5'd0;
      wb_fault    <= res_fault;
      wb_pop_done <= 1'b0;
    end else begin
      wb_valid    <= 1'b0;
      wb_we0      <= 1'b0;
      wb_we1      <= 1'b0;
      wb_fault    <= 1'b0;
      wb_pop_done <= 1'b0;
    end
  end

endmodule
