// Region table with shadow and active copies and the issue-cycle lookup.
module lsu_region_table (
    input             clk,
    input             rst_n,

    input             sh_we,
    input      [3:0]  sh_index,
    input      [1:0]  sh_field,          // 0 base, 1 limit, 2 cfg
    input      [31:0] sh_wdata,

    input      [3:0]  rd_index,
    input      [1:0]  rd_field,
    input             rd_active,
    output reg [31:0] rd_data,

    input             apply,

    input      [25:0] lookup_block,
    output            lookup_hit,
    output            lookup_read,
    output            lookup_write,
    output            lookup_device,
    output     [3:0]  lookup_id,

    output reg [15:0] device_ids
);

// Entry 15 covers all memory as normal read-write after reset.
localparam [415:0] LIMIT_RESET = {26'h3ff_ffff, 390'd0};
localparam [127:0] CFG_RESET = {8'h07, 120'd0};

// cfg byte: bit 0 enable, 1 read, 2 write, 3 device, 7:4 fixed ID
reg [415:0] shadow_base;
reg [415:0] shadow_limit;
reg [127:0] shadow_cfg;
reg [415:0] active_base;
reg [415:0] active_limit;
reg [127:0] active_cfg;

// SHADOW TABLE
integer w;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        shadow_base <= 416'd0;
        shadow_limit <= LIMIT_RESET;
        shadow_cfg <= CFG_RESET;
    end else begin
        for (w = 0; w < 16; w = w + 1) begin
            if (sh_we && sh_index == w[3:0] && sh_field == 2'd0) begin
                shadow_base[w*26 +: 26] <= sh_wdata[31:6];
            end
            if (sh_we && sh_index == w[3:0] && sh_field == 2'd1) begin
                shadow_limit[w*26 +: 26] <= sh_wdata[31:6];
            end
            if (sh_we && sh_index == w[3:0] && sh_field == 2'd2) begin
                shadow_cfg[w*8 +: 8] <= sh_wdata[7:0];
            end
        end
    end
end

// ACTIVE TABLE
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active_base <= 416'd0;
        active_limit <= LIMIT_RESET;
        active_cfg <= CFG_RESET;
    end else if (apply) begin
        active_base <= shadow_base;
        active_limit <= shadow_limit;
        active_cfg <= shadow_cfg;
    end
end

// REGISTER READ
wire [415:0] read_base_table = rd_active ? active_base : shadow_base;
wire [415:0] read_limit_table = rd_active ? active_limit : shadow_limit;
wire [127:0] read_cfg_table = rd_active ? active_cfg : shadow_cfg;

reg [25:0] read_base;
reg [25:0] read_limit;
reg [7:0]  read_cfg;

integer r;

always @(*) begin
    read_base = 26'd0;
    read_limit = 26'd0;
    read_cfg = 8'd0;
    for (r = 0; r < 16; r = r + 1) begin
        read_base = read_base | ({26{rd_index == r[3:0]}} & read_base_table[r*26 +: 26]);
        read_limit = read_limit | ({26{rd_index == r[3:0]}} & read_limit_table[r*26 +: 26]);
        read_cfg = read_cfg | ({8{rd_index == r[3:0]}} & read_cfg_table[r*8 +: 8]);
    end
end

always @(*) begin
    case (rd_field)
        2'd0: rd_data = {read_base, 6'd0};
        2'd1: rd_data = {read_limit, 6'd0};
        2'd2: rd_data = {24'd0, read_cfg};
        default: rd_data = 32'd0;
    endcase
end

// LOOKUP
// Every comparison is flat and the lowest matching index is picked with a prefix OR, to keep the issue loop short.
reg [15:0] match;
reg [15:0] matched_below;
reg [15:0] first;

integer m;

always @(*) begin
    for (m = 0; m < 16; m = m + 1) begin
        match[m] = active_cfg[m*8] && active_base[m*26 +: 26] <= lookup_block && lookup_block <= active_limit[m*26 +: 26];
    end
end

integer p;

always @(*) begin
    matched_below[0] = 1'b0;
    for (p = 1; p < 16; p = p + 1) begin
        matched_below[p] = matched_below[p-1] | match[p-1];
    end
    first = match & ~matched_below;
end

reg       select_read;
reg       select_write;
reg       select_device;
reg [3:0] select_id;

integer s;

always @(*) begin
    select_read = 1'b0;
    select_write = 1'b0;
    select_device = 1'b0;
    select_id = 4'd0;
    for (s = 0; s < 16; s = s + 1) begin
        select_read = select_read | (first[s] & active_cfg[s*8+1]);
        select_write = select_write | (first[s] & active_cfg[s*8+2]);
        select_device = select_device | (first[s] & active_cfg[s*8+3]);
        select_id = select_id | ({4{first[s]}} & active_cfg[s*8+4 +: 4]);
    end
end

assign lookup_hit = |match;
assign lookup_read = select_read;
assign lookup_write = select_write;
assign lookup_device = select_device;
assign lookup_id = select_id;

// DEVICE IDS
integer d;

always @(*) begin
    device_ids = 16'd0;
    for (d = 0; d < 16; d = d + 1) begin
        if (active_cfg[d*8] && active_cfg[d*8+3]) begin
            device_ids[active_cfg[d*8+4 +: 4]] = 1'b1;
        end
    end
end

endmodule
