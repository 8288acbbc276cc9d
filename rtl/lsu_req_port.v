// Request port: two-entry skid buffer, pop pieces and push grouping.
module lsu_req_port (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        req_valid,
  output reg         req_ready,
  input  wire [1:0]  req_thread,
  input  wire [1:0]  req_op,
  input  wire [1:0]  req_size,
  input  wire        req_signed,
  input  wire [31:0] req_addr,
  input  wire [63:0] req_wdata,
  input  wire [4:0]  req_rd,
  input  wire [3:0]  req_rlist,
  input  wire        req_last,

  output wire        head_valid,
  output wire [1:0]  head_thread,
  output wire [1:0]  head_op,
  output wire [1:0]  head_size,
  output wire        head_signed,
  output wire [31:0] head_addr,
  output wire [63:0] head_wdata,
  output wire [4:0]  head_rd,
  output wire        head_last,
  output wire        head_fault,       // misaligned or illegal size
  output wire        head_merge,       // push beat in the block of the previous beat
  output wire        head_seq,         // push beat that continues an open push
  output wire [25:0] head_block,       // block of the operation or of the current pop piece
  output wire [2:0]  piece_first_dw,
  output wire [2:0]  piece_beats_m1,
  output wire [15:0] piece_words,      // frame words inside the piece
  output wire [4:0]  piece_index,      // register index of the first beat's lower word
  output wire [3:0]  pop_count,
  output wire        piece_last,
  input  wire        issue_take,

  output wire [3:0]  store_accept,     // store or push beat taken at this edge, per thread
  output wire [3:0]  store_held        // store or push beat waiting in the buffer, per thread
);

  localparam OP_LOAD  = 2'd0;
  localparam OP_STORE = 2'd1;
  localparam OP_PUSH  = 2'd2;
  localparam OP_POP   = 2'd3;

  localparam W = 142;                  // entry payload width

  // INPUT DECODE
  wire       accept = req_valid & req_ready;
  wire       in_pop = req_op == OP_POP;
  wire       in_push = req_op == OP_PUSH;
  wire       in_mem = (req_op == OP_LOAD) | (req_op == OP_STORE);
  wire [3:0] in_count = (req_rlist == 4'd15) ? 4'd13 : (req_rlist - 4'd3);

  wire in_bad_mem = (req_size == 2'd3) | (req_size == 2'd1 & req_addr[0]) | (req_size == 2'd2 & (req_addr[1:0] != 2'd0));
  wire in_bad_push = ~req_size[1] | (req_size == 2'd2 & (req_addr[1:0] != 2'd0)) | (req_size == 2'd3 & (req_addr[2:0] != 3'd0));
  wire in_bad_pop = (req_rlist < 4'd4) | (req_addr[1:0] != 2'd0);
  wire in_fault = in_mem ? in_bad_mem : (in_push ? in_bad_push : in_bad_pop);

  // The frame of a pop starts in the block below the top when the top offset is smaller than the frame.
  wire        in_below = in_pop & (req_addr[5:0] < {in_count, 2'b00});
  wire [25:0] in_block = in_below ? (req_addr[31:6] - 26'd1) : req_addr[31:6];

  // PUSH GROUPING
  reg        prev_open;                // last accepted operation was a push beat without last
  reg [1:0]  prev_thread;
  reg [25:0] prev_block;

  wire in_seq = in_push & prev_open & (req_thread == prev_thread);
  wire in_merge = in_seq & (req_addr[31:6] == prev_block);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_open <= 1'b0;
    end else if (accept) begin
      prev_open <= in_push & ~req_last;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      prev_thread <= req_thread;
      prev_block <= req_addr[31:6];
    end
  end

  // SKID BUFFER
  wire [W-1:0] in_entry = {in_block, in_merge, in_seq, in_fault, req_last, req_rlist, req_rd,
                           req_wdata, req_addr, req_signed, req_size, req_op, req_thread};

  reg  [W-1:0] entry0;
  reg  [W-1:0] entry1;
  reg          valid0;
  reg          valid1;
  reg          piece;                  // head pop is at its second piece

  wire head_done;
  wire pop_head = issue_take & head_done;
  wire load0 = (accept & ~valid0) | (accept & valid0 & ~valid1 & pop_head) | (pop_head & valid1);
  wire load1 = accept & valid0 & ~(pop_head & ~valid1) & ~(valid1 & pop_head);
  wire [W-1:0] next0 = valid1 ? entry1 : in_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      req_ready <= 1'b0;
      piece <= 1'b0;
    end else begin
      valid0 <= load0 | (valid0 & ~pop_head);
      valid1 <= load1 | (valid1 & ~pop_head);
      req_ready <= ~((load1 | (valid1 & ~pop_head)) & (load0 | (valid0 & ~pop_head)));
      if (pop_head) begin
        piece <= 1'b0;
      end else if (issue_take) begin
        piece <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (load0) begin
      entry0 <= next0;
    end
    if (load1) begin
      entry1 <= in_entry;
    end
  end

  // HEAD FIELDS
  wire [25:0] blk0;
  wire [3:0]  rlist0;

  assign {blk0, head_merge, head_seq, head_fault, head_last, rlist0, head_rd,
          head_wdata, head_addr, head_signed, head_size, head_op, head_thread} = entry0;
  assign head_valid = valid0;

  // POP PIECES
  // The top is word aligned, so the frame bounds are worked out in words.
  wire [3:0] top_word = head_addr[5:2];
  wire [4:0] start = {1'b0, top_word} - {1'b0, pop_count};
  wire       two_pieces = start[4] & (top_word != 4'd0);
  wire [3:0] end_word = top_word - 4'd1;
  wire [3:0] first_word = piece ? 4'd0 : start[3:0];
  wire [3:0] last_word = (two_pieces & ~piece) ? 4'd15 : end_word;

  assign pop_count = (rlist0 == 4'd15) ? 4'd13 : (rlist0 - 4'd3);
  assign piece_first_dw = first_word[3:1];
  assign piece_beats_m1 = last_word[3:1] - first_word[3:1];
  assign piece_index = piece ? (5'd16 - {1'b0, start[3:0]}) : {5{start[0]}};
  assign piece_last = piece | ~two_pieces;
  assign piece_words = (16'hffff << first_word) & (16'hffff >> (4'd15 - last_word));
  assign head_block = piece ? head_addr[31:6] : blk0;
  assign head_done = (head_op != OP_POP) | piece_last;

  // STORES HELD
  wire st_in = in_push | (req_op == OP_STORE);
  wire st0 = valid0 & ((head_op == OP_STORE) | (head_op == OP_PUSH));
  wire st1 = valid1 & ((entry1[3:2] == OP_STORE) | (entry1[3:2] == OP_PUSH));

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_thread
      assign store_accept[t] = accept & st_in & (req_thread == t);
      assign store_held[t] = (st0 & (head_thread == t)) | (st1 & (entry1[1:0] == t));
    end
  endgenerate

endmodule
