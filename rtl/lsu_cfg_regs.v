// Core-domain configuration registers: apply, error injection and ECC status.
module lsu_cfg_regs (
    input             clk,
    input             rst_n,

    input             cfg_req,
    input             cfg_write,
    input      [11:2] cfg_addr,
    input      [31:0] cfg_wdata,
    output reg [31:0] cfg_rdata,
    output reg        cfg_ack,

    output reg        apply_pending,
    input             apply_done,

    output            sh_we,
    output     [3:0]  sh_index,
    output     [1:0]  sh_field,
    output     [31:0] sh_wdata,
    output     [3:0]  rd_index,
    output     [1:0]  rd_field,
    output            rd_active,
    input      [31:0] rd_data,

    output reg        inj_armed,
    output reg [1:0]  inj_array,
    output reg [6:0]  inj_pos0,
    output reg        inj_en0,
    output reg [6:0]  inj_pos1,
    output reg        inj_en1,
    input             inj_done_fwd,
    input             inj_done_drn,
    input             inj_done_rob,

    input             fwd_ecc_corr,
    input             fwd_ecc_uncorr,
    input      [7:0]  fwd_ecc_row,
    input             drn_ecc_corr,
    input             drn_ecc_uncorr,
    input      [7:0]  drn_ecc_row,
    input             rob_ecc_corr,
    input             rob_ecc_uncorr,
    input      [7:0]  rob_ecc_row,

    input             store_error_report
);

// ADDRESS DECODE
wire [9:0] word = cfg_addr;
wire write = cfg_req & cfg_write;
wire region_word = (word[9:6] == 4'd1 || word[9:6] == 4'd2) && word[1:0] != 2'd3;

wire ctrl_write = write && word == 10'h002;
wire inject_write = write && word == 10'h004;
wire last_write = write && word == 10'h011;

// counters in order CORR_FWD, CORR_DRN, CORR_ROB, UNCORR_FWD, UNCORR_DRN, UNCORR_ROB, STORE_ERRORS
wire [6:0] count_clear;

assign count_clear[0] = write && word == 10'h008;
assign count_clear[1] = write && word == 10'h009;
assign count_clear[2] = write && word == 10'h00a;
assign count_clear[3] = write && word == 10'h00c;
assign count_clear[4] = write && word == 10'h00d;
assign count_clear[5] = write && word == 10'h00e;
assign count_clear[6] = write && word == 10'h010;

wire [6:0] count_event = {store_error_report, rob_ecc_uncorr, drn_ecc_uncorr, fwd_ecc_uncorr, rob_ecc_corr, drn_ecc_corr, fwd_ecc_corr};

// REGION TABLE ACCESS
assign sh_we = write && word[9:6] == 4'd1 && word[1:0] != 2'd3;
assign sh_index = word[5:2];
assign sh_field = word[1:0];
assign sh_wdata = cfg_wdata;
assign rd_index = word[5:2];
assign rd_field = word[1:0];
assign rd_active = word[7];

// CTRL
// A new request wins over a copy at the same edge, because the copy took the shadow before this write.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        apply_pending <= 1'b0;
    end else if (ctrl_write && cfg_wdata[0]) begin
        apply_pending <= 1'b1;
    end else if (apply_done) begin
        apply_pending <= 1'b0;
    end
end

// INJECT
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        inj_armed <= 1'b0;
        inj_array <= 2'd0;
        inj_pos0 <= 7'd0;
        inj_en0 <= 1'b0;
        inj_pos1 <= 7'd0;
        inj_en1 <= 1'b0;
    end else if (inject_write) begin
        inj_armed <= cfg_wdata[31];
        inj_array <= cfg_wdata[17:16];
        inj_pos0 <= cfg_wdata[6:0];
        inj_en0 <= cfg_wdata[7];
        inj_pos1 <= cfg_wdata[14:8];
        inj_en1 <= cfg_wdata[15];
    end else if (inj_done_fwd || inj_done_drn || inj_done_rob) begin
        inj_armed <= 1'b0;
    end
end

// SATURATING COUNTERS
reg [111:0] counts;

integer i;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        counts <= 112'd0;
    end else begin
        for (i = 0; i < 7; i = i + 1) begin
            if (count_clear[i]) begin
                counts[i*16 +: 16] <= 16'd0;
            end else if (count_event[i] && counts[i*16 +: 16] != 16'hffff) begin
                counts[i*16 +: 16] <= counts[i*16 +: 16] + 16'd1;
            end
        end
    end
end

// ECC_LAST
// Of several events in one cycle, an uncorrectable one is kept, then the lowest array number.
wire [2:0] uncorr_events = {rob_ecc_uncorr, drn_ecc_uncorr, fwd_ecc_uncorr};
wire [2:0] corr_events = {rob_ecc_corr, drn_ecc_corr, fwd_ecc_corr};
wire [2:0] kept_events = |uncorr_events ? uncorr_events : corr_events;
wire [1:0] event_array = kept_events[0] ? 2'd0 : kept_events[1] ? 2'd1 : 2'd2;
wire [7:0] event_row = kept_events[0] ? fwd_ecc_row : kept_events[1] ? drn_ecc_row : rob_ecc_row;

reg       last_valid;
reg       last_uncorr;
reg [1:0] last_array;
reg [7:0] last_row;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        last_valid <= 1'b0;
        last_uncorr <= 1'b0;
        last_array <= 2'd0;
        last_row <= 8'd0;
    end else if (last_write) begin
        last_valid <= 1'b0;
        last_uncorr <= 1'b0;
        last_array <= 2'd0;
        last_row <= 8'd0;
    end else if (|kept_events) begin
        last_valid <= 1'b1;
        last_uncorr <= |uncorr_events;
        last_array <= event_array;
        last_row <= event_row;
    end
end

// READ DATA
reg [31:0] read_data;

always @(*) begin
    case (word)
        10'h002: read_data = {31'd0, apply_pending};
        10'h004: read_data = {inj_armed, 13'd0, inj_array, inj_en1, inj_pos1, inj_en0, inj_pos0};
        10'h008: read_data = {16'd0, counts[15:0]};
        10'h009: read_data = {16'd0, counts[31:16]};
        10'h00a: read_data = {16'd0, counts[47:32]};
        10'h00c: read_data = {16'd0, counts[63:48]};
        10'h00d: read_data = {16'd0, counts[79:64]};
        10'h00e: read_data = {16'd0, counts[95:80]};
        10'h010: read_data = {16'd0, counts[111:96]};
        10'h011: read_data = {last_valid, 20'd0, last_uncorr, last_array, last_row};
        default: read_data = region_word ? rd_data : 32'd0;
    endcase
end

// Read data has no reset and changes only with a request, so it is stable while the handshake is closed.
always @(posedge clk) begin
    if (cfg_req) begin
        cfg_rdata <= read_data;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        cfg_ack <= 1'b0;
    end else begin
        cfg_ack <= cfg_req;
    end
end

endmodule
