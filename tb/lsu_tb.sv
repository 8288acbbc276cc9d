`timescale 1ns/1ps

module lsu_tb;
  import lsu_ref_pkg::*;

  // CLOCKS AND RESETS
  realtime period_ns = 7.3;
  realtime fabric_period_ns = 20.0;
  realtime fabric_phase_ns = 3.1;
  reg clk_core = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_fabric_n = 1'b0;
  longint edges;                 // core edges so far
  longint fabric_edges;
  longint cyc;                   // cycle being sampled, ends at edge cyc
  string test_name = "random";
  int seed = 1;
  longint watchdog_cycles = 60000;

  // DUT PORTS
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  reg req_valid = 1'b0;
  wire req_ready;
  reg [1:0] req_thread = 0;
  reg [1:0] req_op = 0;
  reg [1:0] req_size = 0;
  reg req_signed = 0;
  reg [31:0] req_addr = 0;
  reg [63:0] req_wdata = 0;
  reg [4:0] req_rd = 0;
  reg [3:0] req_rlist = 0;
  reg req_last = 0;

  wire wb_valid;
  wire [1:0] wb_thread;
  wire wb_we0;
  wire [4:0] wb_rd0;
  wire [31:0] wb_data0;
  wire wb_we1;
  wire [4:0] wb_rd1;
  wire [31:0] wb_data1;
  wire wb_fault;
  wire wb_pop_done;
  wire wb_store_error;
  wire [1:0] wb_store_error_thread;
  wire [3:0] wb_stores_pending;

  wire axi_awvalid;
  reg axi_awready = 1'b0;
  wire [3:0] axi_awid;
  wire [31:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire axi_awlock;
  wire [3:0] axi_awcache;
  wire [2:0] axi_awprot;
  wire axi_wvalid;
  reg axi_wready = 1'b0;
  wire [63:0] axi_wdata;
  wire [7:0] axi_wstrb;
  wire axi_wlast;
  reg axi_bvalid = 1'b0;
  wire axi_bready;
  reg [3:0] axi_bid = 0;
  reg [1:0] axi_bresp = 0;
  wire axi_arvalid;
  reg axi_arready = 1'b0;
  wire [3:0] axi_arid;
  wire [31:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire axi_arlock;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  reg axi_rvalid = 1'b0;
  wire axi_rready;
  reg [3:0] axi_rid = 0;
  reg [63:0] axi_rdata = 0;
  reg [1:0] axi_rresp = 0;
  reg axi_rlast = 0;

  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 0;
  reg [1:0] ahb_htrans = 0;
  reg ahb_hwrite = 0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  reg ahb_foreign = 1'b1;        // the data phase belongs to another slave
  reg ahb_other_ready = 1'b1;
  assign ahb_hready = ahb_foreign ? ahb_other_ready : ahb_hreadyout;

  lsu dut (
    .clk_core(clk_core), .clk_fabric(clk_fabric), .rst_core_n(rst_core_n), .rst_fabric_n(rst_fabric_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_mode(scan_mode), .scan_out(scan_out),
    .req_valid(req_valid), .req_ready(req_ready), .req_thread(req_thread), .req_op(req_op), .req_size(req_size),
    .req_signed(req_signed), .req_addr(req_addr), .req_wdata(req_wdata), .req_rd(req_rd), .req_rlist(req_rlist),
    .req_last(req_last),
    .wb_valid(wb_valid), .wb_thread(wb_thread), .wb_we0(wb_we0), .wb_rd0(wb_rd0), .wb_data0(wb_data0),
    .wb_we1(wb_we1), .wb_rd1(wb_rd1), .wb_data1(wb_data1), .wb_fault(wb_fault), .wb_pop_done(wb_pop_done),
    .wb_store_error(wb_store_error), .wb_store_error_thread(wb_store_error_thread), .wb_stores_pending(wb_stores_pending),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst), .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache), .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bid(axi_bid), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst), .axi_arlock(axi_arlock),
    .axi_arcache(axi_arcache), .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  initial begin
    #0.01;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(fabric_phase_ns);
    forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
  end

  realtime last_core_edge_time = -1.0;
  realtime core_release_time = -1.0;
  bit release_on_edge;           // rst_core_n rose at a clock edge, so that edge may or may not count

  always @(posedge clk_core) begin
    edges <= edges + 1;
    last_core_edge_time = $realtime;
    if ($realtime == core_release_time)
      release_on_edge = 1;
  end

  always @(posedge clk_fabric)
    fabric_edges <= fabric_edges + 1;

  function automatic int chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // REQUEST DRIVER
  class req_item;
    bit [1:0] thread;
    bit [1:0] op;
    bit [1:0] size;
    bit sign;
    bit [31:0] address;
    bit [63:0] wdata;
    bit [4:0] rd;
    bit [3:0] rlist;
    bit last;
    int gap;
  endclass

  req_item req_q[$];
  req_item req_current;
  bit req_taken;
  int req_gap_left;
  longint accepted_ops;
  longint accepted_stores;
  longint last_accept_cycle;
  bit count_window;
  longint window_accepts;
  longint window_beats;

  task automatic offer(req_item item);
    req_q.push_back(item);
  endtask

  always @(posedge clk_core) begin
    #1;
    if (!rst_core_n) begin
      req_valid <= 1'b0;
      req_current = null;
      req_taken = 0;
      req_q.delete();
    end else begin
      if (req_taken) begin
        req_current = null;
        req_taken = 0;
      end
      if (req_current == null)
        if (req_q.size() > 0) begin
        if (req_gap_left < 0)
          req_gap_left = req_q[0].gap;
        if (req_gap_left > 0) begin
          req_gap_left--;
        end else begin
          req_current = req_q.pop_front();
          req_gap_left = -1;
        end
        end
      if (req_current != null) begin
        req_valid <= 1'b1;
        req_thread <= req_current.thread;
        req_op <= req_current.op;
        req_size <= req_current.size;
        req_signed <= req_current.sign;
        req_addr <= req_current.address;
        req_wdata <= req_current.wdata;
        req_rd <= req_current.rd;
        req_rlist <= req_current.rlist;
        req_last <= req_current.last;
      end else begin
        req_valid <= 1'b0;
        req_thread <= 2'($urandom);
        req_op <= 2'($urandom);
        req_size <= 2'($urandom);
        req_signed <= 1'($urandom);
        req_addr <= $urandom;
        req_wdata <= {$urandom, $urandom};
        req_rd <= 5'($urandom);
        req_rlist <= 4'($urandom);
        req_last <= 1'($urandom);
      end
    end
  end

  // AXI SLAVE MODEL
  class axi_write;
    bit [3:0] id;
    bit [31:0] address;
    bit [7:0] len;
    bit [2:0] size;
    bit [63:0] data[$];
    bit [7:0] strobe[$];
    longint due = -1;
    bit [1:0] response;
    bit bridge;
    int bridge_state;            // 0 none, 1 waiting, 3 on AHB, 2 done
  endclass

  class axi_read;
    bit [3:0] id;
    bit [31:0] address;
    bit [7:0] len;
    bit [2:0] size;
    int beat;
    longint due;
  endclass

  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  int b_latency_min = 2;
  int b_latency_max = 2;
  int r_latency_min = 3;
  int r_latency_max = 3;
  int r_gap_pct = 0;
  int b_gap_pct = 0;
  bit reorder = 0;
  bit interleave = 0;
  bit error_pages = 1;           // bus error areas active

  axi_write aw_fifo[$];
  bit [63:0] w_fifo_data[$];
  bit [7:0] w_fifo_strobe[$];
  bit w_fifo_last[$];
  axi_write b_wait[16][$];
  axi_read r_wait[16][$];
  axi_write b_current;
  axi_read r_current;
  int bus_reads;
  int bus_writes;
  int ar_log_id[$];
  bit [31:0] ar_log_address[$];
  longint ar_log_cycle[$];
  int r_log_id[$];               // last R beats
  longint r_log_cycle[$];
  int aw_log_id[$];
  bit [31:0] aw_log_address[$];
  longint aw_log_cycle[$];
  longint w_beats;
  int wb_log_thread[$];
  bit wb_log_fault[$];
  bit strobe_seen[256];          // wstrb values seen on W transfers

  // previous cycle, for valid-held checks
  bit aw_held, w_held, ar_held;
  bit [31:0] aw_prev_addr, ar_prev_addr;
  bit [3:0] aw_prev_id, ar_prev_id;
  bit [7:0] aw_prev_len, ar_prev_len;
  bit [63:0] w_prev_data;
  bit [7:0] w_prev_strobe;
  bit w_prev_last;

  task automatic bus_clear();
    aw_fifo.delete();
    w_fifo_data.delete();
    w_fifo_strobe.delete();
    w_fifo_last.delete();
    for (int i = 0; i < 16; i++) begin
      b_wait[i].delete();
      r_wait[i].delete();
    end
    b_current = null;
    r_current = null;
    bus_reads = 0;
    bus_writes = 0;
    aw_held = 0;
    w_held = 0;
    ar_held = 0;
  endtask

  function automatic void check_burst(string channel, bit [31:0] address, bit [7:0] len, bit [2:0] size, bit [1:0] burst);
    int bytes = (int'(len) + 1) << size;
    if (burst != 2'b01)
      fail($sformatf("%s %08x burst type %0d", channel, address, burst));
    if (size > 3 || (len != 0 && size != 3) || len > 7)
      fail($sformatf("%s %08x size %0d len %0d", channel, address, size, len));
    if ((address & ((1 << size) - 1)) != 0)
      fail($sformatf("%s %08x not aligned to size %0d", channel, address, size));
    if (int'(address[5:0]) + bytes > 64)
      fail($sformatf("%s %08x len %0d crosses a 64-byte block", channel, address, len));
  endfunction

  function automatic bit [1:0] write_outcome(axi_write w);
    bit [1:0] response = 0;
    if (!error_pages)
      return 0;
    for (int k = 0; k <= w.len; k++)
      if (write_response(w.address + 8 * k) != 0 && response == 0)
        response = write_response(w.address + 8 * k);
    return response;
  endfunction

  // Bridge writes turn into AHB writes, and their B waits for the AHB transfer.
  bit bridge_busy;

  task automatic run_bridge(axi_write w);
    bit [31:0] rdata;
    bit response;
    bit [63:0] lanes = w.data[0] >> (8 * {w.address[2], 2'b00});
    w.bridge_state = 3;
    ahb_access(1, w.address[11:0], lanes[31:0], rdata, response);
    w.bridge_state = 2;
    w.due = cyc + 1;
    bridge_busy = 0;
  endtask

  always @(posedge clk_core) begin
    #3;
    if (rst_core_n && !bridge_busy) begin
      axi_write found;
      found = null;
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < b_wait[i].size(); j++)
          if (b_wait[i][j].bridge_state == 1)
            if (found == null)
              found = b_wait[i][j];
      if (found != null) begin
        bridge_busy = 1;
        fork
          run_bridge(found);
        join_none
      end
    end
  end

  task automatic axi_sample();
    // AW
    if (aw_held && !(axi_awvalid && axi_awid == aw_prev_id && axi_awaddr == aw_prev_addr && axi_awlen == aw_prev_len))
      fail("AW changed or dropped before awready");
    if (axi_awvalid && axi_awready) begin
      axi_write w = new();
      check_burst("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
      scoreboard.on_aw(axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, cyc);
      w.id = axi_awid;
      w.address = axi_awaddr;
      w.len = axi_awlen;
      w.size = axi_awsize;
      w.bridge = is_bridge(axi_awaddr);
      aw_fifo.push_back(w);
      bus_writes++;
      aw_log_id.push_back(axi_awid);
      aw_log_address.push_back(axi_awaddr);
      aw_log_cycle.push_back(cyc);
      if (bus_writes > TRACKER)
        fail($sformatf("%0d writes outstanding on the bus", bus_writes));
    end
    aw_held = axi_awvalid && !axi_awready;
    aw_prev_id = axi_awid;
    aw_prev_addr = axi_awaddr;
    aw_prev_len = axi_awlen;

    // AR
    if (ar_held && !(axi_arvalid && axi_arid == ar_prev_id && axi_araddr == ar_prev_addr && axi_arlen == ar_prev_len))
      fail("AR changed or dropped before arready");
    if (axi_arvalid && axi_arready) begin
      axi_read r = new();
      check_burst("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
      scoreboard.on_ar(axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot, cyc);
      r.id = axi_arid;
      r.address = axi_araddr;
      r.len = axi_arlen;
      r.size = axi_arsize;
      r.due = cyc + $urandom_range(r_latency_max, r_latency_min);
      r_wait[axi_arid].push_back(r);
      bus_reads++;
      ar_log_id.push_back(axi_arid);
      ar_log_address.push_back(axi_araddr);
      ar_log_cycle.push_back(cyc);
      if (bus_reads > TRACKER)
        fail($sformatf("%0d reads outstanding on the bus", bus_reads));
    end
    ar_held = axi_arvalid && !axi_arready;
    ar_prev_id = axi_arid;
    ar_prev_addr = axi_araddr;
    ar_prev_len = axi_arlen;

    // W
    if (w_held && !(axi_wvalid && axi_wdata == w_prev_data && axi_wstrb == w_prev_strobe && axi_wlast == w_prev_last))
      fail("W changed or dropped before wready");
    if (axi_wvalid && axi_wready) begin
      scoreboard.on_w(axi_wdata, axi_wstrb, axi_wlast, cyc);
      w_beats++;
      strobe_seen[axi_wstrb] = 1;
      w_fifo_data.push_back(axi_wdata);
      w_fifo_strobe.push_back(axi_wstrb);
      w_fifo_last.push_back(axi_wlast);
    end
    w_held = axi_wvalid && !axi_wready;
    w_prev_data = axi_wdata;
    w_prev_strobe = axi_wstrb;
    w_prev_last = axi_wlast;

    while (aw_fifo.size() > 0 && w_fifo_data.size() > 0) begin
      axi_write w = aw_fifo[0];
      bit last = w_fifo_last.pop_front();
      w.data.push_back(w_fifo_data.pop_front());
      w.strobe.push_back(w_fifo_strobe.pop_front());
      if (w.data.size() == int'(w.len) + 1) begin
        if (!last)
          fail($sformatf("W burst to %08x: wlast missing on beat %0d", w.address, w.len));
        void'(aw_fifo.pop_front());
        w.due = cyc + $urandom_range(b_latency_max, b_latency_min);
        w.response = write_outcome(w);
        if (w.bridge)
          w.bridge_state = 1;
        b_wait[w.id].push_back(w);
      end else if (last) begin
        fail($sformatf("W burst to %08x: wlast on beat %0d of %0d", w.address, w.data.size() - 1, w.len));
      end
    end

    // B
    if (axi_bvalid && axi_bready) begin
      axi_write w = b_current;
      if (w.response == 0)
        for (int k = 0; k <= w.len; k++)
          for (int b = 0; b < 8; b++)
            if (w.strobe[k][b])
              scoreboard.bus_mem.put({w.address[31:3], 3'b000} + 8 * k + b, w.data[k][8*b +: 8]);
      scoreboard.on_b(w.id, w.response, cyc);
      void'(b_wait[w.id].pop_front());
      b_current = null;
      bus_writes--;
    end

    // R
    if (axi_rvalid && axi_rready) begin
      axi_read r = r_current;
      scoreboard.on_r(r.id, axi_rlast, cyc);
      r.beat++;
      if (axi_rlast) begin
        r_log_id.push_back(axi_rid);
        r_log_cycle.push_back(cyc);
        void'(r_wait[r.id].pop_front());
        bus_reads--;
      end
      r_current = null;
    end
  endtask

  // Responses are chosen after each edge and held until taken.
  function automatic axi_write pick_b();
    int choices[$];
    for (int i = 0; i < 16; i++)
      if (b_wait[i].size() > 0 && b_wait[i][0].due <= cyc && b_wait[i][0].bridge_state != 1 && b_wait[i][0].bridge_state != 3)
        choices.push_back(i);
    if (choices.size() == 0 || chance(b_gap_pct))
      return null;
    if (!reorder) begin
      int best = choices[0];
      foreach (choices[i])
        if (b_wait[choices[i]][0].due < b_wait[best][0].due)
          best = choices[i];
      return b_wait[best][0];
    end
    return b_wait[choices[$urandom_range(choices.size() - 1, 0)]][0];
  endfunction

  axi_read r_burst;              // burst in progress when not interleaving

  function automatic axi_read pick_r();
    int choices[$];
    if (chance(r_gap_pct))
      return null;
    if (r_burst != null)
      if (!interleave && r_burst.beat > 0 && r_burst.beat <= r_burst.len)
        return r_burst;
    for (int i = 0; i < 16; i++)
      if (r_wait[i].size() > 0 && r_wait[i][0].due <= cyc)
        choices.push_back(i);
    if (choices.size() == 0)
      return null;
    if (!reorder) begin
      int best = choices[0];
      foreach (choices[i])
        if (r_wait[choices[i]][0].due < r_wait[best][0].due)
          best = choices[i];
      return r_wait[best][0];
    end
    return r_wait[choices[$urandom_range(choices.size() - 1, 0)]][0];
  endfunction

  always @(posedge clk_core) begin
    #1;
    if (!rst_core_n) begin
      bus_clear();
      r_burst = null;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_awready <= 1'($urandom);
      axi_wready <= 1'($urandom);
      axi_arready <= 1'($urandom);
    end else begin
      axi_awready <= chance(aw_ready_pct);
      axi_wready <= chance(w_ready_pct);
      axi_arready <= chance(ar_ready_pct);
      if (b_current == null)
        b_current = pick_b();
      if (b_current != null) begin
        axi_bvalid <= 1'b1;
        axi_bid <= b_current.id;
        axi_bresp <= b_current.response;
      end else begin
        axi_bvalid <= 1'b0;
        axi_bid <= 4'($urandom);
        axi_bresp <= 2'($urandom);
      end
      if (r_current == null) begin
        r_current = pick_r();
        if (r_current != null) begin
          bit [31:0] beat_address;
          beat_address = r_current.address + (r_current.size == 3 ? 8 * r_current.beat : 0);
          r_burst = r_current;
          axi_rid <= r_current.id;
          axi_rdata <= scoreboard.bus_mem.doubleword(beat_address);
          axi_rresp <= error_pages ? read_response(beat_address) : 2'b00;
          axi_rlast <= r_current.beat == r_current.len;
        end
      end
      if (r_current != null) begin
        axi_rvalid <= 1'b1;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rid <= 4'($urandom);
        axi_rdata <= {$urandom, $urandom};
        axi_rresp <= 2'($urandom);
        axi_rlast <= 1'($urandom);
      end
    end
  end

  // AHB-LITE MASTER
  class ahb_item;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0] size = 3'd2;
    bit [1:0] trans = 2'd2;
    bit select = 1;
    bit done;
    bit aborted;
    bit [31:0] rdata;
    bit response;
    longint started = -1;
    int waits;
    realtime start_time;
  endclass

  ahb_item ahb_q[$];
  ahb_item ahb_address_phase;
  ahb_item ahb_data_phase;
  bit ahb_hready_seen;
  bit ahb_hresp_seen;
  bit [31:0] ahb_hrdata_seen;
  bit ahb_error_first;
  int ahb_foreign_waits;
  bit ahb_random_idle = 0;

  function automatic bit ours(ahb_item item);
    if (item == null)
      return 0;
    return item.select;
  endfunction

  realtime last_reset_time = -1.0e9;
  int fabric_release_wait;

  realtime last_core_reset_time = -1.0e9;

  always @(rst_core_n) begin
    last_reset_time = $realtime;
    if (!rst_core_n)
      last_core_reset_time = $realtime;
  end

  always @(rst_fabric_n)
    last_reset_time = $realtime;

  realtime fabric_release_time = -1.0e9;

  always @(posedge rst_fabric_n)
    fabric_release_time = $realtime;

  function automatic bit mapped_core_register(bit [11:0] address);
    if (address >= 12'h100 && address < 12'h300)
      return address[3:2] != 3;
    return address == 12'h008 || address == 12'h010 || (address >= 12'h020 && address <= 12'h038 && address[3:2] != 3) ||
           address == 12'h040 || address == 12'h044;
  endfunction

  // Fabric-side registers answer at once, core-side ones after 5 to 7 wait states.
  function automatic void check_waits(ahb_item item);
    if (!item.select || !item.trans[1] || item.size != 3'd2 || item.response || item.start_time <= last_reset_time)
      return;
    if (item.address <= 12'h004 && item.waits != 0)
      fail($sformatf("AHB %s of %03x took %0d wait states, expected none", item.write ? "write" : "read", item.address, item.waits));
    if (mapped_core_register(item.address) && (item.waits < 5 || item.waits > 7))
      fail($sformatf("AHB %s of %03x took %0d wait states, expected 5 to 7", item.write ? "write" : "read", item.address, item.waits));
  endfunction

  always @(negedge clk_fabric) begin
    if (rst_fabric_n && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("an AHB response output is unknown");
    if (ahb_data_phase == null)
      if (rst_fabric_n && !ahb_foreign && (!ahb_hreadyout || ahb_hresp))
        fail($sformatf("AHB idle data phase without a zero-wait OKAY response (hreadyout %0d hresp %0d)", ahb_hreadyout, ahb_hresp));
    ahb_hready_seen = ahb_hready;
    ahb_hresp_seen = ahb_hresp;
    ahb_hrdata_seen = ahb_hrdata;
    if (rst_fabric_n && ours(ahb_data_phase)) begin
      if (!ahb_data_phase.trans[1]) begin
        if (!ahb_hreadyout || ahb_hresp)
          fail("AHB IDLE or BUSY transfer without a zero-wait OKAY response");
      end else if (ahb_hresp && !ahb_hreadyout) begin
        if (ahb_error_first)
          fail("AHB ERROR first cycle repeated");
        ahb_error_first = 1;
      end else if (ahb_hresp && ahb_hreadyout) begin
        if (!ahb_error_first)
          fail("AHB ERROR response without its first cycle");
      end else if (ahb_error_first) begin
        fail("AHB ERROR response without its second cycle");
      end
    end
  end

  always @(posedge clk_fabric) begin
    #1;
    if (!rst_fabric_n) begin
      if (ahb_address_phase != null)
        ahb_address_phase.aborted = 1;
      if (ahb_data_phase != null)
        ahb_data_phase.aborted = 1;
      foreach (ahb_q[i])
        ahb_q[i].aborted = 1;
      ahb_q.delete();
      ahb_address_phase = null;
      ahb_data_phase = null;
      ahb_error_first = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_foreign <= 1'b1;
      ahb_other_ready <= 1'b1;
      fabric_release_wait = 1;
    end else if (fabric_release_time > $realtime - 1.0) begin
      // The release came after this edge, within the delay above, so the edge still counts as one in reset.
      fabric_release_wait = 1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else if (fabric_release_wait > 0) begin
      // The first transfer after a fabric reset starts at the third edge after the release, the earliest allowed.
      fabric_release_wait--;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      if (ahb_hready_seen) begin
        if (ahb_data_phase != null) begin
          ahb_data_phase.rdata = ahb_hrdata_seen;
          ahb_data_phase.response = ahb_data_phase.select ? ahb_hresp_seen : 1'b0;
          ahb_data_phase.done = 1;
          check_waits(ahb_data_phase);
          if (ahb_data_phase.select && ahb_data_phase.trans[1] && ahb_data_phase.write && !ahb_hresp_seen &&
              ahb_data_phase.size == 3'd2 && ahb_data_phase.start_time > last_core_reset_time)
            scoreboard.register_written(ahb_data_phase.address, ahb_data_phase.wdata);
        end
        ahb_error_first = 0;
        ahb_data_phase = ahb_address_phase;
        ahb_address_phase = null;
        if (ahb_q.size() > 0 && !(ahb_random_idle && chance(30))) begin
          ahb_address_phase = ahb_q.pop_front();
          ahb_address_phase.started = fabric_edges;
          ahb_address_phase.start_time = $realtime;
        end
        if (ours(ahb_data_phase))
          if (ahb_data_phase.trans[1] && ahb_data_phase.write && ahb_data_phase.address == 12'h008 && ahb_data_phase.wdata[0] &&
              ahb_data_phase.size == 3'd2)
            scoreboard.apply_requested();
        ahb_foreign_waits = 0;
        if (ahb_data_phase != null)
          if (!ahb_data_phase.select)
            ahb_foreign_waits = $urandom_range(2, 0);
      end else begin
        if (ahb_foreign_waits > 0)
          ahb_foreign_waits--;
        if (ahb_data_phase != null)
          ahb_data_phase.waits++;
      end
      if (ahb_hready_seen)
        ahb_foreign <= !ahb_hsel;
      ahb_other_ready <= ahb_foreign_waits == 0;
      if (ahb_address_phase != null) begin
        ahb_hsel <= ahb_address_phase.select;
        ahb_haddr <= ahb_address_phase.address;
        ahb_htrans <= ahb_address_phase.trans;
        ahb_hwrite <= ahb_address_phase.write;
        ahb_hsize <= ahb_address_phase.size;
      end else begin
        ahb_hsel <= 1'($urandom);
        ahb_haddr <= 12'($urandom);
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'($urandom);
        ahb_hsize <= 3'($urandom);
      end
      ahb_hwdata <= $urandom;
      if (ahb_data_phase != null)
        if (ahb_data_phase.write)
          ahb_hwdata <= ahb_data_phase.wdata;
    end
  end

  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit response,
                            input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'd2, input bit select = 1'b1);
    ahb_item item = new();
    int waited = 0;
    item.write = write;
    item.address = address;
    item.wdata = wdata;
    item.size = size;
    item.trans = trans;
    item.select = select;
    ahb_q.push_back(item);
    while (!item.done && !item.aborted) begin
      @(posedge clk_fabric);
      waited++;
      if (waited == 3000) begin
        fail($sformatf("AHB %s of %03x did not end", write ? "write" : "read", address));
        item.aborted = 1;
      end
    end
    rdata = item.rdata;
    response = item.aborted ? 1'b1 : item.response;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit response;
    ahb_access(1, address, value, rdata, response);
    if (response)
      fail($sformatf("AHB write of %08x to %03x ended with ERROR", value, address));
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] value);
    bit response;
    ahb_access(0, address, 0, value, response);
    if (response)
      fail($sformatf("AHB read of %03x ended with ERROR", address));
  endtask

  task automatic ahb_check(bit [11:0] address);
    bit [31:0] value, expected;
    bit known;
    int reports_before = scoreboard.reports;
    ahb_read(address, value);
    expected = scoreboard.register_value(address, known);
    if (address == 12'h040 && value >= reports_before && value <= scoreboard.reports)
      return;
    if (known && value != expected)
      fail($sformatf("AHB read of %03x gave %08x, expected %08x", address, value, expected));
  endtask

  // Writes both shadow registers and the configuration of one region.
  task automatic set_region(int index, bit [31:0] base, bit [31:0] limit, bit [7:0] config_bits);
    ahb_write(12'h100 + 16 * index, base);
    ahb_write(12'h104 + 16 * index, limit);
    ahb_write(12'h108 + 16 * index, {24'b0, config_bits});
  endtask

  task automatic wait_apply_done();
    bit [31:0] value;
    int polls = 0;
    do begin
      ahb_read(12'h008, value);
      polls++;
    end while (value[0] && polls < 400);
    if (value[0])
      fail("CTRL.apply still pending after 400 polls");
    scoreboard.apply_seen();
  endtask

  task automatic apply_table();
    ahb_write(12'h008, 32'h1);
    wait_apply_done();
  endtask

  task automatic check_tables();
    for (int i = 0; i < 16; i++)
      for (int f = 0; f < 3; f++) begin
        ahb_check(12'h100 + 16 * i + 4 * f);
        ahb_check(12'h200 + 16 * i + 4 * f);
      end
  endtask

  // CORE-SIDE MONITOR
  bit in_core_reset;
  longint core_release_cycle = -1;
  int ready_rise_limit = 4;
  bit expect_ready_rise;
  bit stop_on_errors = 1;

  task automatic check_reset_outputs(string when);
    if (req_ready || axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)
      fail($sformatf("%s: a ready or valid is high in core reset (req_ready %0d awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d)",
                     when, req_ready, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
    if (wb_valid || wb_thread || wb_we0 || wb_rd0 || wb_data0 || wb_we1 || wb_rd1 || wb_data1 || wb_fault || wb_pop_done ||
        wb_store_error || wb_store_error_thread || wb_stores_pending)
      fail($sformatf("%s: a writeback output is not low in core reset", when));
  endtask

  always @(negedge rst_core_n) begin
    if ($test$plusargs("trace"))
      $display("core reset asserted in cycle %0d", edges + 1);
    scoreboard.reset_core();
    #0.2;
    check_reset_outputs("after reset assertion");
  end

  always @(posedge rst_core_n) begin
    if ($test$plusargs("trace"))
      $display("core reset released in cycle %0d", edges + 1);
    core_release_cycle = edges;
    core_release_time = $realtime;
    release_on_edge = $realtime == last_core_edge_time;
    expect_ready_rise = 1;
  end

  always @(negedge clk_core) begin
    cyc = edges + 1;
    lsu_ref_pkg::cycle = cyc;
    if ($isunknown({req_ready, wb_valid, wb_store_error, wb_stores_pending, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready,
                    axi_rready}))
      fail("a control output of the core domain is unknown");
    if (!rst_core_n) begin
      check_reset_outputs("in reset");
      if (req_valid && req_ready)
        fail("request accepted in core reset");
    end else begin
      if (expect_ready_rise && !req_ready && (axi_bready || axi_rready))
        fail("an AXI ready rose before req_ready after the core reset");
      // The reset synchronizer releases the core at the second edge, so req_ready rises at the third.
      if (expect_ready_rise && req_ready && edges - core_release_cycle <= 2 && !release_on_edge && !scan_mode)
        fail($sformatf("req_ready high after only %0d core edges since rst_core_n rose", edges - core_release_cycle));
      if (expect_ready_rise && req_ready)
        expect_ready_rise = 0;
      // In scan mode the reset reaches the domain at once and req_ready rises at the first edge.
      if (expect_ready_rise && edges - core_release_cycle >= (scan_mode ? 2 : ready_rise_limit)) begin
        fail($sformatf("req_ready still low %0d edges after rst_core_n rose", edges - core_release_cycle));
        expect_ready_rise = 0;
      end
      if (req_valid && req_ready) begin
        scoreboard.accept(req_thread, req_op, req_size, req_signed, req_addr, req_wdata, req_rd, req_rlist, req_last, cyc);
        req_taken = 1;
        accepted_ops++;
        last_accept_cycle = cyc;
        if (req_op == OP_STORE || req_op == OP_PUSH)
          accepted_stores++;
        if (count_window)
          window_accepts++;
      end
      axi_sample();
      if (wb_valid) begin
        scoreboard.on_wb(wb_thread, wb_we0, wb_rd0, wb_data0, wb_we1, wb_rd1, wb_data1, wb_fault, wb_pop_done, cyc);
        wb_log_thread.push_back(wb_thread);
        wb_log_fault.push_back(wb_fault);
        if (count_window)
          window_beats++;
      end
      if (wb_store_error)
        scoreboard.on_store_error(wb_store_error_thread, cyc);
      if ($test$plusargs("trace") && axi_wvalid && axi_wready)
        $display("cycle %0d: W %016x strb %02x last %0d", cyc, axi_wdata, axi_wstrb, axi_wlast);
      if ($test$plusargs("trace") && axi_awvalid && axi_awready)
        $display("cycle %0d: AW %08x id %0d len %0d size %0d", cyc, axi_awaddr, axi_awid, axi_awlen, axi_awsize);
      if ($test$plusargs("trace") && axi_arvalid && axi_arready)
        $display("cycle %0d: AR %08x id %0d len %0d size %0d", cyc, axi_araddr, axi_arid, axi_arlen, axi_arsize);
      if ($test$plusargs("trace") && axi_rvalid && axi_rready)
        $display("cycle %0d: R id %0d last %0d resp %0d", cyc, axi_rid, axi_rlast, axi_rresp);
      if ($test$plusargs("trace") && wb_valid)
        $display("cycle %0d: WB t%0d we %0d%0d fault %0d done %0d", cyc, wb_thread, wb_we0, wb_we1, wb_fault, wb_pop_done);
      if ($test$plusargs("trace") && req_valid && req_ready)
        $display("cycle %0d: accept t%0d op %0d size %0d addr %08x last %0d", cyc, req_thread, req_op, req_size, req_addr, req_last);
      if ($test$plusargs("trace") && axi_bvalid && axi_bready)
        $display("cycle %0d: B id %0d resp %0d", cyc, axi_bid, axi_bresp);
      if ($test$plusargs("trace") && wb_store_error)
        $display("cycle %0d: store error report t%0d", cyc, wb_store_error_thread);
      scoreboard.check_pending(wb_stores_pending, cyc);
    end
    if (stop_on_errors && errors > max_errors) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
    if (edges > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, edges);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // OPERATION HELPERS
  function automatic bit [31:0] random_word();
    return $urandom;
  endfunction

  task automatic load(bit [1:0] thread, bit [1:0] size, bit sign, bit [31:0] address, int gap = 0, bit [4:0] rd = 0);
    req_item item = new();
    item.thread = thread;
    item.op = OP_LOAD;
    item.size = size;
    item.sign = sign;
    item.address = address;
    item.wdata = {$urandom, $urandom};
    item.rd = rd != 0 ? rd : 5'($urandom_range(31, 1));
    item.rlist = 4'($urandom);
    item.last = 1'($urandom);
    item.gap = gap;
    offer(item);
  endtask

  task automatic store(bit [1:0] thread, bit [1:0] size, bit [31:0] address, bit [63:0] data, int gap = 0);
    req_item item = new();
    item.thread = thread;
    item.op = OP_STORE;
    item.size = size;
    item.sign = 1'($urandom);
    item.address = address;
    item.wdata = data;
    item.rd = 5'($urandom);
    item.rlist = 4'($urandom);
    item.last = 1'($urandom);
    item.gap = gap;
    offer(item);
  endtask

  task automatic push_beat(bit [1:0] thread, bit [1:0] size, bit [31:0] address, bit [63:0] data, bit last, int gap = 0);
    req_item item = new();
    item.thread = thread;
    item.op = OP_PUSH;
    item.size = size;
    item.sign = 1'($urandom);
    item.address = address;
    item.wdata = size == 2 ? {$urandom, data[31:0]} : data;
    item.rd = 5'($urandom);
    item.rlist = 4'($urandom);
    item.last = last;
    item.gap = gap;
    offer(item);
  endtask

  // The registers of one push frame, below top, as beats; pairs use doubleword beats where aligned.
  task automatic push_frame(bit [1:0] thread, bit [31:0] top, int count, bit pairs = 1, bit descending = 0, int max_gap = 0,
                            bit close = 1);
    bit [31:0] low = top - 4 * count;
    bit [31:0] addresses[$];
    bit [1:0] sizes[$];
    bit [31:0] a = low;
    while (a < top) begin
      if (pairs && a[2:0] == 0 && a + 4 < top) begin
        addresses.push_back(a);
        sizes.push_back(2'd3);
        a += 8;
      end else begin
        addresses.push_back(a);
        sizes.push_back(2'd2);
        a += 4;
      end
    end
    if (descending) begin
      addresses.reverse();
      sizes.reverse();
    end
    foreach (addresses[i])
      push_beat(thread, sizes[i], addresses[i], {$urandom, $urandom}, close && i == addresses.size() - 1,
                $urandom_range(max_gap, 0));
  endtask

  task automatic pop(bit [1:0] thread, bit [31:0] top, bit [3:0] rlist, int gap = 0);
    req_item item = new();
    item.thread = thread;
    item.op = OP_POP;
    item.size = 2'($urandom);
    item.sign = 1'($urandom);
    item.address = top;
    item.wdata = {$urandom, $urandom};
    item.rd = 5'($urandom);
    item.rlist = rlist;
    item.last = 1'($urandom);
    item.gap = gap;
    offer(item);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_offered();
    while (req_q.size() > 0 || req_current != null)
      @(posedge clk_core);
  endtask

  // Waits until every accepted operation has finished at the ports.
  task automatic quiesce(string where, int limit = 6000);
    int waited = 0;
    wait_offered();
    while (!scoreboard.idle() || wb_stores_pending != 0 || scoreboard.failures_unreported()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no quiescence after %0d cycles: %s, pending %b", where, limit, scoreboard.busy_reason(), wb_stores_pending));
        return;
      end
    end
    wait_cycles(4);
    scoreboard.settle();
  endtask

  task automatic fence(bit [1:0] thread);
    int waited = 0;
    wait_offered();
    @(posedge clk_core);
    #2;
    while (wb_stores_pending[thread]) begin
      @(posedge clk_core);
      #2;
      waited++;
      if (waited > 5000) begin
        fail($sformatf("fence of t%0d: wb_stores_pending stays high", thread));
        return;
      end
    end
  endtask

  task automatic bus_default();
    aw_ready_pct = 100;
    w_ready_pct = 100;
    ar_ready_pct = 100;
    b_latency_min = 2;
    b_latency_max = 2;
    r_latency_min = 3;
    r_latency_max = 3;
    r_gap_pct = 0;
    b_gap_pct = 0;
    reorder = 0;
    interleave = 0;
  endtask

  task automatic bus_random();
    aw_ready_pct = $urandom_range(100, 40);
    w_ready_pct = $urandom_range(100, 40);
    ar_ready_pct = $urandom_range(100, 40);
    b_latency_min = $urandom_range(4, 1);
    b_latency_max = b_latency_min + $urandom_range(30, 0);
    r_latency_min = $urandom_range(4, 1);
    r_latency_max = r_latency_min + $urandom_range(40, 0);
    r_gap_pct = $urandom_range(30, 0);
    b_gap_pct = $urandom_range(30, 0);
    reorder = 1;
    interleave = 1'($urandom);
  endtask

  task automatic reset_core(realtime length_ns = 200.0);
    @(posedge clk_core);
    #($urandom_range(3000, 200) / 1000.0);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_fabric(realtime length_ns = 200.0);
    @(posedge clk_fabric);
    #($urandom_range(9000, 200) / 1000.0);
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_fabric_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    @(posedge clk_core);
    while (!req_ready && waited < 50) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // ADDRESS MAP OF THE TESTS
  // normal data per thread, stacks per thread, device and error areas
  function automatic bit [31:0] data_area(bit [1:0] thread);
    return 32'h1000_0000 + 32'h1_0000 * thread;
  endfunction

  function automatic bit [31:0] stack_area(bit [1:0] thread);
    return 32'h2000_0000 + 32'h1_0000 * thread;
  endfunction

  function automatic bit [31:0] device_area(bit [1:0] thread, int which);
    return 32'h4000_0000 + 32'h1_0000 * which + 32'h100 * thread;
  endfunction

  localparam bit [31:0] READ_ONLY = 32'h5000_0000;
  localparam bit [31:0] WRITE_ONLY = 32'h5001_0000;
  localparam bit [31:0] UNMAPPED = 32'h6000_0000;
  localparam bit [31:0] READ_ERRORS = 32'h7000_0000;
  localparam bit [31:0] WRITE_ERRORS = 32'h7001_0000;

  // The table of the random traffic: two device regions, read-only, write-only, error pages and a hole.
  task automatic program_regions(bit [3:0] device_id0 = 4'd13, bit [3:0] device_id1 = 4'd14);
    set_region(0, 32'h4000_0000, 32'h4000_03c0, {device_id0, 4'b1111});
    set_region(1, 32'h4001_0000, 32'h4001_03c0, {device_id1, 4'b1111});
    set_region(2, READ_ONLY, READ_ONLY + 32'hfc0, 8'b0000_0011);
    set_region(3, WRITE_ONLY, WRITE_ONLY + 32'hfc0, 8'b0000_0101);
    set_region(4, 32'h7000_0000, 32'h7001_0fc0, 8'b0000_0111);
    set_region(5, 32'h4f00_0000, 32'h4f00_0fc0, {4'd12, 4'b1111});
    set_region(14, UNMAPPED + 32'h1000, UNMAPPED + 32'h1fc0, 8'b0000_0110);
    set_region(15, 32'h0000_0000, 32'h5fff_ffc0, 8'b0000_0111);
    apply_table();
  endtask

  // RANDOM TRAFFIC
  int weight_load = 30;
  int weight_store = 30;
  int weight_push = 8;
  int weight_pop = 8;
  int weight_device = 6;
  int weight_fault = 4;
  int weight_error = 3;
  int weight_fence = 1;
  int traffic_max_gap = 2;
  int weight_reload = 30;        // percent of loads that go back to a recent store of their thread
  bit [31:0] recent_stores[4][$];
  bit traffic_stop;

  function automatic bit [1:0] random_size();
    int pick = $urandom_range(9, 0);
    return pick < 2 ? 2'd0 : pick < 4 ? 2'd1 : 2'd2;
  endfunction

  function automatic bit [31:0] aligned(bit [31:0] address, bit [1:0] size);
    return address & ~((32'd1 << size) - 1);
  endfunction

  task automatic random_op(bit [1:0] thread);
    int total = weight_load + weight_store + weight_push + weight_pop + weight_device + weight_fault + weight_error + weight_fence;
    int pick = $urandom_range(total - 1, 0);
    int gap = $urandom_range(traffic_max_gap, 0);
    bit [1:0] size = random_size();
    bit [31:0] address = aligned(data_area(thread) + $urandom_range(1023, 0), size);
    if (pick < weight_load) begin
      if (recent_stores[thread].size() > 0 && chance(weight_reload))
        address = aligned(recent_stores[thread][$urandom_range(recent_stores[thread].size() - 1, 0)], size);
      load(thread, size, 1'($urandom), address, gap);
      return;
    end
    pick -= weight_load;
    if (pick < weight_store) begin
      recent_stores[thread].push_back(address);
      if (recent_stores[thread].size() > 8)
        void'(recent_stores[thread].pop_front());
      store(thread, size, address, {$urandom, $urandom}, gap);
      return;
    end
    pick -= weight_store;
    if (pick < weight_push) begin
      int count = $urandom_range(13, 1);
      bit [31:0] top = stack_area(thread) + 32'h100 + 4 * $urandom_range(255, 0);
      push_frame(thread, top, count, 1'($urandom), 1'($urandom), $urandom_range(1, 0));
      return;
    end
    pick -= weight_push;
    if (pick < weight_pop) begin
      bit [31:0] top = stack_area(thread) + 32'h100 + 4 * $urandom_range(255, 0);
      pop(thread, top, 4'($urandom_range(15, 4)), gap);
      return;
    end
    pick -= weight_pop;
    if (pick < weight_device) begin
      bit [31:0] device = aligned(device_area(thread, $urandom_range(1, 0)) + $urandom_range(255, 0), size);
      if (scoreboard.ambiguous(device, 0) || scoreboard.ambiguous(device, 1))
        return;
      if (chance(50))
        store(thread, size, device, {$urandom, $urandom}, gap);
      else
        load(thread, size, 1'($urandom), device, gap);
      return;
    end
    pick -= weight_device;
    if (pick < weight_fault) begin
      case ($urandom_range(5, 0))
        0: store(thread, size, READ_ONLY + 32'h100 * thread + $urandom_range(63, 0) * 4, {$urandom, $urandom}, gap);
        1: load(thread, 2'd2, 1'($urandom), WRITE_ONLY + 32'h100 * thread + $urandom_range(63, 0) * 4, gap);
        2: load(thread, size, 1'($urandom), UNMAPPED + $urandom_range(255, 0) * 4, gap);
        3: store(thread, size, UNMAPPED + $urandom_range(255, 0) * 4, {$urandom, $urandom}, gap);
        4: load(thread, 2'($urandom_range(2, 1)), 1'($urandom), data_area(thread) + 4 * $urandom_range(255, 0) + 1, gap);
        default: store(thread, 2'($urandom_range(3, 1)), data_area(thread) + 4 * $urandom_range(255, 0) + 2, {$urandom, $urandom}, gap);
      endcase
      return;
    end
    pick -= weight_fault;
    if (pick < weight_error) begin
      case ($urandom_range(3, 0))
        0: load(thread, size, 1'($urandom), aligned(READ_ERRORS + 32'h100 * thread + $urandom_range(255, 0), size), gap);
        1: pop(thread, READ_ERRORS + 32'h100 * thread + 32'h80 + 4 * $urandom_range(31, 0), 4'($urandom_range(15, 4)), gap);
        2: store(thread, size, aligned(WRITE_ERRORS + 32'h100 * thread + $urandom_range(255, 0), size), {$urandom, $urandom}, gap);
        default: store(thread, size, aligned(WRITE_ERRORS + 32'h800 + 32'h100 * thread + $urandom_range(255, 0), size),
                       {$urandom, $urandom}, gap);
      endcase
      return;
    end
    fence(thread);
  endtask

  task automatic random_traffic(int count, int threads_mask = 4'hf);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      bit [1:0] thread;
      do
        thread = 2'($urandom);
      while (!threads_mask[thread]);
      while (req_q.size() > 3)
        @(posedge clk_core);
      if (!rst_core_n) begin
        @(posedge rst_core_n);
        wait_ready();
      end
      random_op(thread);
    end
  endtask

  // VERDICT
  task automatic finish();
    $display("%s: %0d cycles, %0d operations, %0d reads, %0d writes, %0d writeback beats, %0d forwarded loads, %0d store error reports",
             test_name, edges, accepted_ops, scoreboard.read_count, scoreboard.write_count, scoreboard.wb_beats,
             scoreboard.forwarded_loads, scoreboard.reports);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  task automatic start_up();
    bit [31:0] value;
    int polls = 0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(200.0);
    rst_fabric_n = 1'b1;
    #($urandom_range(20000, 1000) / 1000.0);
    rst_core_n = 1'b1;
    wait_ready();

    // Software polls STATUS before its first core-side access.
    do begin
      ahb_read(12'h004, value);
      polls++;
    end while (value[0] && polls < 20);
    if (value[0])
      fail("STATUS still shows the core in reset after 20 reads at start-up");
  endtask

  `include "lsu_tb_tests.svh"

  lsu_tests tests;

  initial begin
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg))
      period_ns = period_arg;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fabric_phase_ns = 1.0 + $urandom_range(15000, 0) / 1000.0;
    scoreboard = new();
    scoreboard.trace = $test$plusargs("trace");
    bus_default();
    start_up();
    tests = new();
    tests.run_test();
    finish();
  end

endmodule
