module shadow_write_top (
    input         clk,
    input         rst_n,
    input         cfg_req,
    input         cfg_write,
    input  [11:2] cfg_addr,
    input  [31:0] cfg_wdata,
    input         apply_done,
    input         inj_done_fwd,
    input         inj_done_drn,
    input         inj_done_rob,
    input         fwd_ecc_corr,
    input         fwd_ecc_uncorr,
    input  [7:0]  fwd_ecc_row,
    input         drn_ecc_corr,
    input         drn_ecc_uncorr,
    input  [7:0]  drn_ecc_row,
    input         rob_ecc_corr,
    input         rob_ecc_uncorr,
    input  [7:0]  rob_ecc_row,
    input         store_error_report,
    input  [25:0] lookup_block
);

// BOTH COPIES
wire [31:0]  before_cfg_rdata;
wire         before_cfg_ack;
wire         before_apply_pending;
wire         before_inj_armed;
wire [1:0]   before_inj_array;
wire [6:0]   before_inj_pos0;
wire         before_inj_en0;
wire [6:0]   before_inj_pos1;
wire         before_inj_en1;
wire         before_lookup_hit;
wire         before_lookup_read;
wire         before_lookup_write;
wire         before_lookup_device;
wire [3:0]   before_lookup_id;
wire [15:0]  before_device_ids;
wire [111:0] before_counts;
wire         before_last_valid;
wire         before_last_uncorr;
wire [1:0]   before_last_array;
wire [7:0]   before_last_row;
wire [415:0] before_shadow_base;
wire [415:0] before_shadow_limit;
wire [127:0] before_shadow_cfg;
wire [415:0] before_active_base;
wire [415:0] before_active_limit;
wire [127:0] before_active_cfg;

wire [31:0]  after_cfg_rdata;
wire         after_cfg_ack;
wire         after_apply_pending;
wire         after_inj_armed;
wire [1:0]   after_inj_array;
wire [6:0]   after_inj_pos0;
wire         after_inj_en0;
wire [6:0]   after_inj_pos1;
wire         after_inj_en1;
wire         after_lookup_hit;
wire         after_lookup_read;
wire         after_lookup_write;
wire         after_lookup_device;
wire [3:0]   after_lookup_id;
wire [15:0]  after_device_ids;
wire [111:0] after_counts;
wire         after_last_valid;
wire         after_last_uncorr;
wire [1:0]   after_last_array;
wire [7:0]   after_last_row;
wire [415:0] after_shadow_base;
wire [415:0] after_shadow_limit;
wire [127:0] after_shadow_cfg;
wire [415:0] after_active_base;
wire [415:0] after_active_limit;
wire [127:0] after_active_cfg;
wire         after_shadow_write;
wire [3:0]   after_shadow_index;
wire [1:0]   after_shadow_field;
wire [31:0]  after_shadow_data;

group_before before (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .apply_done         (apply_done),
    .inj_done_fwd       (inj_done_fwd),
    .inj_done_drn       (inj_done_drn),
    .inj_done_rob       (inj_done_rob),
    .fwd_ecc_corr       (fwd_ecc_corr),
    .fwd_ecc_uncorr     (fwd_ecc_uncorr),
    .fwd_ecc_row        (fwd_ecc_row),
    .drn_ecc_corr       (drn_ecc_corr),
    .drn_ecc_uncorr     (drn_ecc_uncorr),
    .drn_ecc_row        (drn_ecc_row),
    .rob_ecc_corr       (rob_ecc_corr),
    .rob_ecc_uncorr     (rob_ecc_uncorr),
    .rob_ecc_row        (rob_ecc_row),
    .store_error_report (store_error_report),
    .lookup_block       (lookup_block),
    .cfg_rdata          (before_cfg_rdata),
    .cfg_ack            (before_cfg_ack),
    .apply_pending      (before_apply_pending),
    .inj_armed          (before_inj_armed),
    .inj_array          (before_inj_array),
    .inj_pos0           (before_inj_pos0),
    .inj_en0            (before_inj_en0),
    .inj_pos1           (before_inj_pos1),
    .inj_en1            (before_inj_en1),
    .lookup_hit         (before_lookup_hit),
    .lookup_read        (before_lookup_read),
    .lookup_write       (before_lookup_write),
    .lookup_device      (before_lookup_device),
    .lookup_id          (before_lookup_id),
    .device_ids         (before_device_ids),
    .state_counts       (before_counts),
    .state_last_valid   (before_last_valid),
    .state_last_uncorr  (before_last_uncorr),
    .state_last_array   (before_last_array),
    .state_last_row     (before_last_row),
    .state_shadow_base  (before_shadow_base),
    .state_shadow_limit (before_shadow_limit),
    .state_shadow_cfg   (before_shadow_cfg),
    .state_active_base  (before_active_base),
    .state_active_limit (before_active_limit),
    .state_active_cfg   (before_active_cfg)
);

// The after copy's lookup, device IDs and active register reads take the before copy's active table. Both tables
// are asserted equal below, so this cut changes no reachable state. Flattened, both copies then share that logic,
// which is unchanged by the patch and which induction would otherwise have to show equal bit by bit.
group_after after (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .apply_done           (apply_done),
    .inj_done_fwd         (inj_done_fwd),
    .inj_done_drn         (inj_done_drn),
    .inj_done_rob         (inj_done_rob),
    .fwd_ecc_corr         (fwd_ecc_corr),
    .fwd_ecc_uncorr       (fwd_ecc_uncorr),
    .fwd_ecc_row          (fwd_ecc_row),
    .drn_ecc_corr         (drn_ecc_corr),
    .drn_ecc_uncorr       (drn_ecc_uncorr),
    .drn_ecc_row          (drn_ecc_row),
    .rob_ecc_corr         (rob_ecc_corr),
    .rob_ecc_uncorr       (rob_ecc_uncorr),
    .rob_ecc_row          (rob_ecc_row),
    .store_error_report   (store_error_report),
    .lookup_block         (lookup_block),
    .cfg_rdata            (after_cfg_rdata),
    .cfg_ack              (after_cfg_ack),
    .apply_pending        (after_apply_pending),
    .inj_armed            (after_inj_armed),
    .inj_array            (after_inj_array),
    .inj_pos0             (after_inj_pos0),
    .inj_en0              (after_inj_en0),
    .inj_pos1             (after_inj_pos1),
    .inj_en1              (after_inj_en1),
    .lookup_hit           (after_lookup_hit),
    .lookup_read          (after_lookup_read),
    .lookup_write         (after_lookup_write),
    .lookup_device        (after_lookup_device),
    .lookup_id            (after_lookup_id),
    .device_ids           (after_device_ids),
    .state_counts         (after_counts),
    .state_last_valid     (after_last_valid),
    .state_last_uncorr    (after_last_uncorr),
    .state_last_array     (after_last_array),
    .state_last_row       (after_last_row),
    .state_shadow_base    (after_shadow_base),
    .state_shadow_limit   (after_shadow_limit),
    .state_shadow_cfg     (after_shadow_cfg),
    .state_active_base    (after_active_base),
    .state_active_limit   (after_active_limit),
    .state_active_cfg     (after_active_cfg),
    .state_active_base_i  (before_active_base),
    .state_active_limit_i (before_active_limit),
    .state_active_cfg_i   (before_active_cfg),
    .state_shadow_write   (after_shadow_write),
    .state_shadow_index   (after_shadow_index),
    .state_shadow_field   (after_shadow_field),
    .state_shadow_data    (after_shadow_data)
);

// START
// Both copies leave power-up in reset, and a reset may come again at any later step.
reg started = 1'b0;

always @(posedge clk)
    started <= 1'b1;

always @(*)
    if (!started)
        assume (!rst_n);

// The read data has no reset and powers up alike in both copies, because the patch does not touch it.
always @(*)
    if (!started)
        assume (before_cfg_rdata == after_cfg_rdata);

// REQUEST SPACING
// No request follows another in the next core cycle, as the handshake's own proof shows.
reg previous_request = 1'b0;

always @(posedge clk)
    previous_request <= cfg_req;

always @(*)
    assume (!(previous_request && cfg_req));

// OUTPUTS
always @(*) begin
    assert (before_cfg_rdata == after_cfg_rdata);
    assert (before_cfg_ack == after_cfg_ack);
    assert (before_apply_pending == after_apply_pending);
    assert (before_inj_armed == after_inj_armed);
    assert (before_inj_array == after_inj_array);
    assert (before_inj_pos0 == after_inj_pos0);
    assert (before_inj_en0 == after_inj_en0);
    assert (before_inj_pos1 == after_inj_pos1);
    assert (before_inj_en1 == after_inj_en1);
    assert (before_lookup_hit == after_lookup_hit);
    assert (before_lookup_read == after_lookup_read);
    assert (before_lookup_write == after_lookup_write);
    assert (before_lookup_device == after_lookup_device);
    assert (before_lookup_id == after_lookup_id);
    assert (before_device_ids == after_device_ids);
end

// PENDING WRITE
// The after copy's shadow table with the write that its registers hold merged in. It is written as the region
// table's copy source is, so that yosys merges the two and the active table follows from the shadow invariant.
reg [415:0] pending_base;
reg [415:0] pending_limit;
reg [127:0] pending_cfg;
integer e;

always @(*) begin
    pending_base = after_shadow_base;
    pending_limit = after_shadow_limit;
    pending_cfg = after_shadow_cfg;
    for (e = 0; e < 16; e = e + 1) begin
        if (after_shadow_write && after_shadow_index == e[3:0] && after_shadow_field == 2'd0)
            pending_base[e*26 +: 26] = after_shadow_data[31:6];
        if (after_shadow_write && after_shadow_index == e[3:0] && after_shadow_field == 2'd1)
            pending_limit[e*26 +: 26] = after_shadow_data[31:6];
        if (after_shadow_write && after_shadow_index == e[3:0] && after_shadow_field == 2'd2)
            pending_cfg[e*8 +: 8] = after_shadow_data[7:0];
    end
end

// STATE
always @(*) begin
    assert (before_counts == after_counts);
    assert (before_last_valid == after_last_valid);
    assert (before_last_uncorr == after_last_uncorr);
    assert (before_last_array == after_last_array);
    assert (before_last_row == after_last_row);
    assert (before_active_base == after_active_base);
    assert (before_active_limit == after_active_limit);
    assert (before_active_cfg == after_active_cfg);
    assert (before_shadow_base == pending_base);
    assert (before_shadow_limit == pending_limit);
    assert (before_shadow_cfg == pending_cfg);
    assert (!after_shadow_write || previous_request);
end

endmodule
