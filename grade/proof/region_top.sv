module region_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          sh_we,
  input  wire [3:0]    sh_index,
  input  wire [1:0]    sh_field,
  input  wire [31:0]   sh_wdata,
  input  wire [3:0]    rd_index,
  input  wire [1:0]    rd_field,
  input  wire          rd_active,
  input  wire          apply,
  input  wire          head_change,
  input  wire [25:0]   target_block,
  input  wire [25:0]   check_block
);

  wire [31:0]   rd_data;
  wire          lookup_hit;
  wire          lookup_read;
  wire          lookup_write;
  wire          lookup_device;
  wire [3:0]    lookup_id;
  wire [15:0]   device_ids;

  lsu_region_table u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .sh_we(sh_we),
    .sh_index(sh_index),
    .sh_field(sh_field),
    .sh_wdata(sh_wdata),
    .rd_index(rd_index),
    .rd_field(rd_field),
    .rd_active(rd_active),
    .rd_data(rd_data),
    .apply(apply),
    .head_change(head_change),
    .target_block(target_block),
    .lookup_hit(lookup_hit),
    .lookup_read(lookup_read),
    .lookup_write(lookup_write),
    .lookup_device(lookup_device),
    .lookup_id(lookup_id),
    .device_ids(device_ids),
    .check_block(check_block)
  );

  // HEAD CONTRACT
  // What the request port guarantees about the head, proved in the port task, is assumed here.
  reg         checked = 1'b0;           // reset was released at the last edge and stays released
  reg         last_change;
  reg         last_update;
  reg  [25:0]  last_head;
  reg  [25:0]  last_target;

  always @(posedge clk) begin
    checked <= rst_n;
    last_change <= head_change;
    last_update <= head_change | apply;
    last_head <= check_block;
    last_target <= target_block;
  end

  always @(*) begin
    if (checked && rst_n && last_update)
      assume (check_block == last_target);
    if (checked && rst_n && !last_change)
      assume (check_block == last_head);
  end

  // RESET
  // The run starts in reset, and a reset may come again at any later edge.
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!rst_n);
endmodule
