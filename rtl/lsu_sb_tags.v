// Store-buffer tags in flops, kept as a ring in allocation order.
module lsu_sb_tags #(
  parameter SB_ENTRIES = 32
) (
  input  wire         clk,
  input  wire         rst_n,

  // compare against the operation in issue
  input  wire [1:0]   op_thread,
  input  wire [25:0]  op_block,
  input  wire [3:0]   op_word,
  input  wire [3:0]   op_bytes,        // load bytes inside its word
  input  wire [15:0]  op_words,        // pop frame words inside the piece
  output wire [31:0]  fwd_hit,
  output wire [31:0]  fwd_cover,
  output wire         pop_overlap,
  output wire         wr_match,        // incomplete store of the thread in the block
  output wire [3:0]   wr_match_id,
  output reg  [31:0]  below_tail,
  output reg  [4:0]   tail,
  output wire         full,
  output wire         empty,
  output wire [3:0]   thread_busy,     // thread has an incomplete entry
  output wire [3:0]   thread_sent,     // thread has a sent entry without its response

  // allocation and push merging from issue
  input  wire         alloc_en,
  input  wire         alloc_open,
  input  wire [1:0]   alloc_thread,
  input  wire [25:0]  alloc_block,
  input  wire [15:0]  alloc_mask,
  input  wire [3:0]   alloc_strb,
  input  wire         alloc_device,
  input  wire [3:0]   alloc_id,
  input  wire         alloc_single,
  input  wire [1:0]   alloc_size,
  input  wire [5:0]   alloc_low,
  input  wire         alloc_wait,
  input  wire [4:0]   alloc_wait_entry,
  input  wire         merge_en,
  input  wire [4:0]   merge_entry,
  input  wire [15:0]  merge_mask,
  input  wire         close_en,
  input  wire [4:0]   close_entry,

  // send order for the drain
  output reg  [4:0]   head,
  output wire         head_ready,      // allocated and not yet sent
  output wire         head_open,
  output wire         head_wait,
  output wire [1:0]   head_thread,
  output wire [25:0]  head_block,
  output wire [15:0]  head_mask,
  output wire         head_device,
  output wire [3:0]   head_id,
  output wire         head_single,
  output wire [1:0]   head_size,
  output wire [5:0]   head_low,
  input  wire         send_en,

  // responses and read frees
  input  wire [31:0]  complete,        // one-hot, from the B response in its port register
  output wire [1:0]   complete_thread,
  input  wire         rd_free,
  input  wire [4:0]   rd_free_entry
);

  localparam ST_OPEN   = 2'd0;
  localparam ST_CLOSED = 2'd1;
  localparam ST_SENT   = 2'd2;
  localparam ST_DONE   = 2'd3;

  localparam [5:0] SIZE = SB_ENTRIES;
  localparam [4:0] LAST = SIZE[4:0] - 5'd1;

  // ENTRY STORAGE
  wire [31:0]  valid;
  wire [63:0]  state;
  wire [31:0]  wait_on;
  wire [63:0]  thread_q;
  wire [831:0] block_q;
  wire [511:0] mask_q;
  wire [127:0] strb_q;
  wire [31:0]  device_q;
  wire [127:0] id_q;
  wire [31:0]  single_q;
  wire [63:0]  size_q;
  wire [191:0] low_q;

  reg  [4:0]   free_ptr;
  reg  [5:0]   count;

  wire [31:0]  incomplete;
  wire [31:0]  blk_hit;

  wire free_now = valid[free_ptr] & ((state[2*free_ptr +: 2] == ST_DONE) | complete[free_ptr]);

  genvar e;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      if (e < SB_ENTRIES) begin : g_used
        reg        valid_r;
        reg [1:0]  state_r;
        reg        wait_r;
        reg [4:0]  wait_entry_r;
        reg [1:0]  thread_r;
        reg [25:0] block_r;
        reg [15:0] mask_r;
        reg [3:0]  strb_r;
        reg        device_r;
        reg [3:0]  id_r;
        reg        single_r;
        reg [1:0]  size_r;
        reg [5:0]  low_r;

        wire alloc_sel = alloc_en & (tail == e);
        wire merge_sel = merge_en & (merge_entry == e);
        wire close_sel = close_en & (close_entry == e);
        wire send_sel = send_en & (head == e);
        wire free_sel = free_now & (free_ptr == e);

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            valid_r <= 1'b0;
            state_r <= ST_DONE;
            wait_r <= 1'b0;
          end else begin
            if (alloc_sel) begin
              valid_r <= 1'b1;
              state_r <= alloc_open ? ST_OPEN : ST_CLOSED;
              wait_r <= alloc_wait;
            end else begin
              if (free_sel) begin
                valid_r <= 1'b0;
              end
              if (complete[e]) begin
                state_r <= ST_DONE;
              end else if (send_sel) begin
                state_r <= ST_SENT;
              end else if (close_sel) begin
                state_r <= ST_CLOSED;
              end
              if (rd_free & (wait_entry_r == rd_free_entry)) begin
                wait_r <= 1'b0;
              end
            end
          end
        end

        always @(posedge clk) begin
          if (alloc_sel) begin
            thread_r <= alloc_thread;
            block_r <= alloc_block;
            strb_r <= alloc_strb;
            device_r <= alloc_device;
            id_r <= alloc_id;
            single_r <= alloc_single;
            size_r <= alloc_size;
            low_r <= alloc_low;
            wait_entry_r <= alloc_wait_entry;
          end
          if (alloc_sel) begin
            mask_r <= alloc_mask;
          end else if (merge_sel) begin
            mask_r <= mask_r | merge_mask;
          end
        end

        assign valid[e] = valid_r;
        assign state[2*e +: 2] = state_r;
        assign wait_on[e] = wait_r;
        assign thread_q[2*e +: 2] = thread_r;
        assign block_q[26*e +: 26] = block_r;
        assign mask_q[16*e +: 16] = mask_r;
        assign strb_q[4*e +: 4] = strb_r;
        assign device_q[e] = device_r;
        assign id_q[4*e +: 4] = id_r;
        assign single_q[e] = single_r;
        assign size_q[2*e +: 2] = size_r;
        assign low_q[6*e +: 6] = low_r;
      end else begin : g_unused
        assign valid[e] = 1'b0;
        assign state[2*e +: 2] = ST_DONE;
        assign wait_on[e] = 1'b0;
        assign thread_q[2*e +: 2] = 2'd0;
        assign block_q[26*e +: 26] = 26'd0;
        assign mask_q[16*e +: 16] = 16'd0;
        assign strb_q[4*e +: 4] = 4'd0;
        assign device_q[e] = 1'b0;
        assign id_q[4*e +: 4] = 4'd0;
        assign single_q[e] = 1'b0;
        assign size_q[2*e +: 2] = 2'd0;
        assign low_q[6*e +: 6] = 6'd0;
      end

      // COMPARE
      assign incomplete[e] = valid[e] & (state[2*e +: 2] != ST_DONE);
      assign blk_hit[e] = incomplete[e] & (thread_q[2*e +: 2] == op_thread) & (block_q[26*e +: 26] == op_block);
      assign fwd_hit[e] = blk_hit[e] & mask_q[16*e + op_word];
      assign fwd_cover[e] = (op_bytes & ~strb_q[4*e +: 4]) == 4'd0;
    end
  endgenerate

  // OVERLAP AND SAME-BLOCK ID
  reg       overlap;
  reg       match_any;
  reg [3:0] match_id;
  reg [1:0] done_thread;
  reg [3:0] busy;
  reg [3:0] sent;

  integer i;

  always @(*) begin
    overlap = 1'b0;
    match_any = 1'b0;
    match_id = 4'd0;
    done_thread = 2'd0;
    busy = 4'd0;
    sent = 4'd0;
    for (i = 0; i < 32; i = i + 1) begin
      overlap = overlap | (blk_hit[i] & ((mask_q[16*i +: 16] & op_words) != 16'd0));
      match_any = match_any | (blk_hit[i] & ~complete[i]);
      match_id = match_id | ({4{blk_hit[i] & ~complete[i]}} & id_q[4*i +: 4]);
      done_thread = done_thread | ({2{complete[i]}} & thread_q[2*i +: 2]);
      busy[thread_q[2*i +: 2]] = busy[thread_q[2*i +: 2]] | incomplete[i];
      sent[thread_q[2*i +: 2]] = sent[thread_q[2*i +: 2]] | (valid[i] & (state[2*i +: 2] == ST_SENT));
    end
  end

  assign pop_overlap = overlap;
  assign wr_match = match_any;
  assign wr_match_id = match_id;
  assign complete_thread = done_thread;
  assign thread_busy = busy;
  assign thread_sent = sent;

  // RING POINTERS
  assign full = (count == SIZE) & ~free_now;
  assign empty = count == 6'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 5'd0;
      below_tail <= 32'd0;
      free_ptr <= 5'd0;
      head <= 5'd0;
      count <= 6'd0;
    end else begin
      if (alloc_en) begin
        tail <= (tail == LAST) ? 5'd0 : tail + 5'd1;
        below_tail <= (tail == LAST) ? 32'd0 : (below_tail | (32'd1 << tail));
      end
      if (free_now) begin
        free_ptr <= (free_ptr == LAST) ? 5'd0 : free_ptr + 5'd1;
      end
      if (send_en) begin
        head <= (head == LAST) ? 5'd0 : head + 5'd1;
      end
      if (alloc_en & ~free_now) begin
        count <= count + 6'd1;
      end else if (~alloc_en & free_now) begin
        count <= count - 6'd1;
      end
    end
  end

  // DRAIN HEAD
  assign head_ready = valid[head] & (state[2*head +: 2] == ST_OPEN | state[2*head +: 2] == ST_CLOSED);
  assign head_open = state[2*head +: 2] == ST_OPEN;
  assign head_wait = wait_on[head];
  assign head_thread = thread_q[2*head +: 2];
  assign head_block = block_q[26*head +: 26];
  assign head_mask = mask_q[16*head +: 16];
  assign head_device = device_q[head];
  assign head_id = id_q[4*head +: 4];
  assign head_single = single_q[head];
  assign head_size = size_q[2*head +: 2];
  assign head_low = low_q[6*head +: 6];

endmodule
