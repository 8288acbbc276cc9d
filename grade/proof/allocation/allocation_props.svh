// REFERENCE
// The lowest entry whose valid bit is clear, and the entry that a taken last beat frees, found again from the
// registers and the R port.
reg  [31:0] check_lowest;
reg  [4:0]  check_index;
reg         check_found;
integer     check_entry;

always @(*) begin
  check_lowest = 32'd0;
  check_index = 5'd0;
  check_found = 1'b0;
  for (check_entry = 0; check_entry < 32; check_entry = check_entry + 1)
    if (!rvalid[check_entry] && !check_found) begin
      check_lowest = 32'd1 << check_entry;
      check_index = check_entry[4:0];
      check_found = 1'b1;
    end
end

wire [3:0]  check_id = r_from_skid ? r_skid_id : r_port_id;
wire        check_last = r_valid & rbeat_ready & r_last & rlist[check_id];
wire [31:0] check_freed = {32{check_last}} & (32'd1 << rhead_ptr[5*check_id +: 5]);
wire        check_full = &rvalid;

// ONE ENTRY PER EDGE
// The entry's registers and valid bit take ralloc_sel, and the list pointers take ralloc_index.
always @(*) begin
  if (rst_n) begin
    one_entry: assert ($onehot0(ralloc_sel));
    same_index: assert (ralloc_sel == ({32{rd_alloc}} & (32'd1 << ralloc_index)));
  end
end

// ENTRY FREE OR FREEING
always @(*) begin
  if (rst_n)
    free_or_freeing: assert ((ralloc_sel & rvalid & ~({32{check_full}} & check_freed)) == 32'd0);
end

// LOWEST FREE ENTRY BELOW 32 VALID
always @(*) begin
  if (rst_n) begin
    if (!check_full)
      lowest_free: assert (ralloc_sel == ({32{rd_alloc}} & check_lowest));
    if (check_full && check_last)
      freed_entry: assert (ralloc_sel == ({32{rd_alloc}} & check_freed));
    if (check_full && !check_last) begin
      full_stall: assert (rd_full);
      no_entry: assert (ralloc_sel == 32'd0);
    end
  end
end

// VALID BITS AFTER THE EDGE
// The allocation sets exactly the selected bit, and the free clears its own bit unless the same entry is taken again.
reg         check_past = 1'b0;
reg  [31:0] check_past_valid;
reg  [31:0] check_past_freed;
reg  [31:0] check_past_sel;

always @(posedge clk) begin
  check_past <= rst_n;
  check_past_valid <= rvalid;
  check_past_freed <= check_freed;
  check_past_sel <= ralloc_sel;
end

always @(*) begin
  if (check_past && rst_n)
    valid_after: assert (rvalid == ((check_past_valid & ~check_past_freed) | check_past_sel));
end

// LOWEST FREE REGISTER
// Below 32 valid entries the register names the lowest free entry, so the list pointers load the entry that is taken.
always @(*) begin
  if (rst_n && !check_full)
    lowest_register: assert (ralloc_entry == check_index);
end
