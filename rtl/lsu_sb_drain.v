// Store-buffer drain onto AW and W, store error reports and pending-store flags.
module lsu_sb_drain (
  input  wire        clk,
  input  wire        rst_n,

  // head of the send order
  input  wire [4:0]  head,
  input  wire        head_ready,
  input  wire        head_open,
  input  wire        head_wait,
  input  wire [1:0]  head_thread,
  input  wire [25:0] head_block,
  input  wire [15:0] head_mask,
  input  wire        head_device,
  input  wire [3:0]  head_id,
  input  wire        head_single,
  input  wire [1:0]  head_size,
  input  wire [5:0]  head_low,
  output wire        send_en,
  input  wire [3:0]  thread_sent,
  input  wire [15:0] rd_busy,

  // drain copy
  output wire        drn_rd_en,
  output wire [7:0]  drn_rd_row,
  input  wire [63:0] drn_data,
  input  wire [7:0]  drn_strb,
  input  wire        drn_uncorrectable,

  // AW and W
  output wire        aw_valid,
  input  wire        aw_ready,
  output wire [3:0]  aw_id,
  output wire [31:0] aw_addr,
  output wire [7:0]  aw_len,
  output wire [2:0]  aw_size,
  output wire [3:0]  aw_cache,
  output wire        w_valid,
  input  wire        w_ready,
  output wire [63:0] w_data,
  output wire [7:0]  w_strb,
  output wire        w_last,

  // store errors and fences
  input  wire        wr_error,
  input  wire [1:0]  complete_thread,
  input  wire        store_fault,
  input  wire [1:0]  store_fault_thread,
  input  wire [3:0]  store_accept,
  input  wire [3:0]  store_held,
  input  wire [3:0]  thread_busy,
  output reg         wb_store_error,
  output reg  [1:0]  wb_store_error_thread,
  output reg  [3:0]  wb_stores_pending
);

  localparam AWW = 42;                 // id, addr, len, size, device

  // ENTRY SHAPE
  wire [7:0] dw_mask;

  genvar d;
  generate
    for (d = 0; d < 8; d = d + 1) begin : g_dw
      assign dw_mask[d] = head_mask[2*d] | head_mask[2*d+1];
    end
  endgenerate

  reg [2:0] first_dw;
  reg [2:0] last_dw;
  integer i;

  always @(*) begin
    first_dw = 3'd0;
    last_dw = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (dw_mask[i]) begin
        first_dw = i[2:0];
      end
    end
    for (i = 0; i < 8; i = i + 1) begin
      if (dw_mask[i]) begin
        last_dw = i[2:0];
      end
    end
  end

  // BEAT SEQUENCE
  reg        active;
  reg  [2:0] beat_dw;
  reg        p1_valid;
  reg        p1_first;
  reg        p2_valid;
  reg        p2_first;
  reg  [1:0] w_count;
  reg  [1:0] aw_count;

  wire device_wait = head_device & (thread_sent[head_thread] | rd_busy[head_id]);
  wire eligible = head_ready & ~head_open & ~head_wait & ~device_wait;
  wire w_room = ({1'b0, w_count} + {2'd0, p1_valid} + {2'd0, p2_valid}) <= 3'd2;
  wire aw_room = ({1'b0, aw_count} + {2'd0, p1_valid & p1_first} + {2'd0, p2_valid & p2_first}) <= 3'd2;
  wire start = ~active & eligible & w_room & aw_room;
  wire beat = start | (active & w_room);
  wire [2:0] dw = active ? beat_dw : first_dw;
  wire last_beat = dw == last_dw;

  assign send_en = beat & last_beat;
  assign drn_rd_en = beat & dw_mask[dw];
  assign drn_rd_row = {head, dw};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat_dw <= 3'd0;
    end else if (beat) begin
      active <= ~last_beat;
      beat_dw <= dw + 3'd1;
    end
  end

  wire [2:0]  burst_len = last_dw - first_dw;
  wire [AWW-1:0] aw_new = {head_id,
                           head_single ? {head_block, head_low} : {head_block, first_dw, 3'b000},
                           head_single ? 3'd0 : burst_len,
                           head_single ? head_size : 2'd3,
                           head_device};

  // READ PIPELINE
  // Beats follow the SRAM read two cycles behind; room for them in the queues is reserved at the read.
  reg            p1_last;
  reg            p1_read;
  reg  [1:0]     p1_thread;
  reg  [AWW-1:0] p1_aw;
  reg            p2_last;
  reg            p2_read;
  reg  [1:0]     p2_thread;
  reg  [AWW-1:0] p2_aw;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
    end else begin
      p1_valid <= beat;
      p1_first <= start;
      p2_valid <= p1_valid;
      p2_first <= p1_valid & p1_first;
    end
  end

  always @(posedge clk) begin
    p1_last <= last_beat;
    p1_read <= dw_mask[dw];
    p1_thread <= head_thread;
    p1_aw <= aw_new;
    p2_last <= p1_last;
    p2_read <= p1_read;
    p2_thread <= p1_thread;
    p2_aw <= p1_aw;
  end

  // Strobes come from the drain copy. A beat over an unwritten doubleword reads nothing and enables no byte, and an
  // uncorrectable word goes out with no byte enabled and fails its entry.
  wire       fail = p2_valid & p2_read & drn_uncorrectable;
  wire [7:0] beat_strb = (p2_read & ~fail) ? drn_strb : 8'd0;
  wire [72:0] w_new = {drn_data, beat_strb, p2_last};

  // W QUEUE
  reg  [72:0] w_q0;
  reg  [72:0] w_q1;
  reg  [72:0] w_q2;

  wire w_direct = (w_count == 2'd0) & w_ready;
  wire w_push = p2_valid & ~w_direct;
  wire w_pop = (w_count != 2'd0) & w_ready;
  wire [1:0] w_slot = w_count - {1'b0, w_pop};

  assign w_valid = (w_count != 2'd0) | p2_valid;
  assign {w_data, w_strb, w_last} = (w_count != 2'd0) ? w_q0 : w_new;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_count <= 2'd0;
    end else begin
      w_count <= w_count + {1'b0, w_push} - {1'b0, w_pop};
    end
  end

  always @(posedge clk) begin
    if (w_pop) begin
      w_q0 <= w_q1;
      w_q1 <= w_q2;
    end
    if (w_push & (w_slot == 2'd0)) begin
      w_q0 <= w_new;
    end
    if (w_push & (w_slot == 2'd1)) begin
      w_q1 <= w_new;
    end
    if (w_push & (w_slot == 2'd2)) begin
      w_q2 <= w_new;
    end
  end

  // AW QUEUE
  reg  [AWW-1:0] aw_q0;
  reg  [AWW-1:0] aw_q1;
  reg  [AWW-1:0] aw_q2;

  wire aw_in = p2_valid & p2_first;
  wire aw_direct = (aw_count == 2'd0) & aw_ready;
  wire aw_push = aw_in & ~aw_direct;
  wire aw_pop = (aw_count != 2'd0) & aw_ready;
  wire [1:0] aw_slot = aw_count - {1'b0, aw_pop};
  wire [AWW-1:0] aw_out = (aw_count != 2'd0) ? aw_q0 : p2_aw;

  assign aw_valid = (aw_count != 2'd0) | aw_in;
  assign aw_id = aw_out[41:38];
  assign aw_addr = aw_out[37:6];
  assign aw_len = {5'd0, aw_out[5:3]};
  assign aw_size = {1'b0, aw_out[2:1]};
  assign aw_cache = aw_out[0] ? 4'b0000 : 4'b0011;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_count <= 2'd0;
    end else begin
      aw_count <= aw_count + {1'b0, aw_push} - {1'b0, aw_pop};
    end
  end

  always @(posedge clk) begin
    if (aw_pop) begin
      aw_q0 <= aw_q1;
      aw_q1 <= aw_q2;
    end
    if (aw_push & (aw_slot == 2'd0)) begin
      aw_q0 <= p2_aw;
    end
    if (aw_push & (aw_slot == 2'd1)) begin
      aw_q1 <= p2_aw;
    end
    if (aw_push & (aw_slot == 2'd2)) begin
      aw_q2 <= p2_aw;
    end
  end

  // STORE ERROR REPORTS
  reg  [3:0] error_set;
  reg  [1:0] turn;

  // Threads come from registers without reset, so each term is gated before its shift to keep X out of the set.
  wire [3:0] bus_error = wr_error ? (4'd1 << complete_thread) : 4'd0;
  wire [3:0] ecc_error = fail ? (4'd1 << p2_thread) : 4'd0;
  wire [3:0] issue_error = store_fault ? (4'd1 << store_fault_thread) : 4'd0;
  wire [3:0] new_errors = bus_error | ecc_error | issue_error;
  wire [3:0] rotated = (error_set >> turn) | (error_set << (3'd4 - {1'b0, turn}));
  wire [1:0] offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : ((rotated[2] | ~rotated[3]) ? 2'd2 : 2'd3));
  wire [1:0] pick = turn + offset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_set <= 4'd0;
      turn <= 2'd0;
      wb_store_error <= 1'b0;
      wb_store_error_thread <= 2'd0;
      wb_stores_pending <= 4'd0;
    end else begin
      wb_store_error <= |error_set;
      if (|error_set) begin
        wb_store_error_thread <= pick;
        turn <= pick + 2'd1;
        error_set <= (error_set & ~(4'd1 << pick)) | new_errors;
      end else begin
        error_set <= new_errors;
      end
      wb_stores_pending <= store_accept | store_held | thread_busy;
    end
  end

endmodule
