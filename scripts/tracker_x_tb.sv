`timescale 1ns/1ps

module tracker_x_tb;
  `include "lsu_ports.svh"

  localparam realtime CORE_HALF = 3.65;
  localparam realtime FABRIC_HALF = 10.0;
  localparam realtime FABRIC_PHASE = 3.1;
  localparam realtime RESET_START = 2.0;
  localparam realtime RESET_LENGTH = 160.0;
  localparam int IDS = 16;
  localparam int PHASES = 6;
  localparam int PHASE_CYCLES = 600;
  localparam int QUIET_CYCLES = 80;
  localparam int DRAIN_LIMIT = 3000;
  localparam int MIN_IDLE_IDS = 4;              // IDs that must be allocated with the response port idle
  localparam int MIN_BUSY_ALLOCATIONS = 20;     // allocations with a response in the port register
  localparam bit [31:0] READ_BASE = 32'h0001_0000;
  localparam bit [31:0] STACK_BASE = 32'h0002_0000;
  localparam bit [31:0] WRITE_BASE = 32'h0003_0000;

  lsu dut (.*);

  // CLOCKS
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  longint edges = 0;

  always @(posedge clk_core)
    edges++;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // MODE
  // Without a plusarg the response IDs are unknown in every idle cycle on both channels.
  bit rid_clean;
  bit bid_clean;
  string mode;

  initial begin
    rid_clean = $test$plusargs("rid_clean");
    bid_clean = $test$plusargs("bid_clean");
    mode = rid_clean && bid_clean ? "no unknown IDs" : rid_clean ? "unknown axi_bid" :
           bid_clean ? "unknown axi_rid" : "unknown axi_rid and axi_bid";
  end

  // TRAFFIC SETTINGS
  bit traffic_on = 0;
  int request_gap_pct;
  int load_pct;
  int pop_pct;
  int read_blocks;
  int write_blocks;
  int r_gap_pct;
  int b_gap_pct;
  int r_latency_min;
  int r_latency_max;
  int b_latency_min;
  int b_latency_max;
  int aw_ready_pct;
  int w_ready_pct;

  task automatic set_phase(int phase);
    case (phase)
      0: begin
        request_gap_pct = 50; load_pct = 40; pop_pct = 10; read_blocks = 8; write_blocks = 8;
        r_gap_pct = 50; b_gap_pct = 50; r_latency_min = 2; r_latency_max = 6; b_latency_min = 1; b_latency_max = 6;
        aw_ready_pct = 100; w_ready_pct = 100;
      end
      1: begin
        request_gap_pct = 0; load_pct = 90; pop_pct = 10; read_blocks = 64; write_blocks = 8;
        r_gap_pct = 30; b_gap_pct = 30; r_latency_min = 10; r_latency_max = 40; b_latency_min = 1; b_latency_max = 6;
        aw_ready_pct = 100; w_ready_pct = 100;
      end
      2: begin
        request_gap_pct = 0; load_pct = 0; pop_pct = 0; read_blocks = 8; write_blocks = 64;
        r_gap_pct = 30; b_gap_pct = 40; r_latency_min = 2; r_latency_max = 6; b_latency_min = 5; b_latency_max = 25;
        aw_ready_pct = 70; w_ready_pct = 70;
      end
      3: begin
        request_gap_pct = 0; load_pct = 45; pop_pct = 10; read_blocks = 32; write_blocks = 32;
        r_gap_pct = 0; b_gap_pct = 0; r_latency_min = 2; r_latency_max = 8; b_latency_min = 1; b_latency_max = 8;
        aw_ready_pct = 100; w_ready_pct = 100;
      end
      4: begin
        request_gap_pct = 20; load_pct = 35; pop_pct = 20; read_blocks = 16; write_blocks = 16;
        r_gap_pct = 60; b_gap_pct = 60; r_latency_min = 1; r_latency_max = 20; b_latency_min = 1; b_latency_max = 20;
        aw_ready_pct = 60; w_ready_pct = 80;
      end
      default: begin
        request_gap_pct = 10; load_pct = 40; pop_pct = 5; read_blocks = 48; write_blocks = 48;
        r_gap_pct = 25; b_gap_pct = 25; r_latency_min = 1; r_latency_max = 30; b_latency_min = 1; b_latency_max = 30;
        aw_ready_pct = 85; w_ready_pct = 85;
      end
    endcase
  endtask

  // REQUEST DRIVER
  // Threads 0 and 1 read and threads 2 and 3 write, so that no load forwards and every R beat leaves its port
  // register at the next edge.
  bit request_held = 0;
  bit request_taken = 0;

  task automatic make_request();
    int pick = $urandom_range(99, 0);
    bit [1:0] size = 2'($urandom_range(2, 0));
    bit [31:0] offset = 4 * $urandom_range(15, 0);

    if (size == 0)
      offset += $urandom_range(3, 0);
    else if (size == 1)
      offset += 2 * $urandom_range(1, 0);
    req_signed <= 1'($urandom);
    req_rd <= 5'($urandom_range(31, 1));
    req_wdata <= {$urandom, $urandom};
    req_last <= 1'b0;
    if (pick < load_pct) begin
      req_thread <= 2'($urandom_range(1, 0));
      req_op <= 2'd0;
      req_size <= size;
      req_addr <= READ_BASE + 64 * $urandom_range(read_blocks - 1, 0) + offset;
    end else if (pick < load_pct + pop_pct) begin
      req_thread <= 2'($urandom_range(1, 0));
      req_op <= 2'd3;
      req_size <= 2'd2;
      req_rlist <= 4'($urandom_range(15, 4));
      req_addr <= STACK_BASE + 4 * $urandom_range(255, 16);
    end else begin
      req_thread <= 2'($urandom_range(3, 2));
      req_op <= 2'd1;
      req_size <= size;
      req_addr <= WRITE_BASE + 64 * $urandom_range(write_blocks - 1, 0) + offset;
    end
  endtask

  always @(posedge clk_core) begin
    #1;
    if (request_taken) begin
      req_valid <= 1'b0;
      request_held = 0;
      request_taken = 0;
    end
    if (!request_held && traffic_on && !chance(request_gap_pct)) begin
      make_request();
      req_valid <= 1'b1;
      request_held = 1;
    end
  end

  // AXI SLAVE MODEL
  class bus_read;
    int id;
    int beats;
    int sent;
    longint due;
  endclass

  class bus_write;
    int id;                                     // -1 for an unknown awid
    longint due;
  endclass

  bus_read read_wait[IDS][$];
  bus_write aw_queue[$];
  bus_write b_wait[IDS][$];
  bus_read r_burst;                             // burst with beats left, never interleaved
  bus_read r_current;
  bus_write b_current;
  int w_lasts = 0;
  int bus_reads = 0;
  int bus_writes = 0;

  function automatic bus_read pick_read(longint cycle);
    int choices[$];
    if (chance(r_gap_pct))
      return null;
    if (r_burst != null)
      return r_burst;
    for (int id = 0; id < IDS; id++)
      if (read_wait[id].size() > 0 && read_wait[id][0].due <= cycle)
        choices.push_back(id);
    if (choices.size() == 0)
      return null;
    return read_wait[choices[$urandom_range(choices.size() - 1, 0)]][0];
  endfunction

  function automatic bus_write pick_write(longint cycle);
    int choices[$];
    if (chance(b_gap_pct))
      return null;
    for (int id = 0; id < IDS; id++)
      if (b_wait[id].size() > 0 && b_wait[id][0].due <= cycle)
        choices.push_back(id);
    if (choices.size() == 0)
      return null;
    return b_wait[choices[$urandom_range(choices.size() - 1, 0)]][0];
  endfunction

  // Responses are chosen after each edge and held until taken. An idle channel drives X on its payload.
  always @(posedge clk_core) begin
    #1;
    if (!rst_core_n) begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      // The read check is exact only while AR never waits, so that the AR skid stays empty.
      axi_arready <= 1'b1;
      axi_awready <= chance(aw_ready_pct);
      axi_wready <= chance(w_ready_pct);

      if (r_current == null)
        r_current = pick_read(edges + 1);
      if (r_current != null) begin
        r_burst = r_current;
        axi_rvalid <= 1'b1;
        axi_rid <= 4'(r_current.id);
        axi_rdata <= {32'(r_current.id), 32'(r_current.sent)};
        axi_rresp <= 2'b00;
        axi_rlast <= r_current.sent == r_current.beats - 1;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rid <= rid_clean ? 4'($urandom) : 4'bx;
        axi_rdata <= 64'bx;
        axi_rresp <= 2'bx;
        axi_rlast <= 1'bx;
      end

      if (b_current == null)
        b_current = pick_write(edges + 1);
      if (b_current != null) begin
        axi_bvalid <= 1'b1;
        axi_bid <= 4'(b_current.id);
        axi_bresp <= 2'b00;
      end else begin
        axi_bvalid <= 1'b0;
        axi_bid <= bid_clean ? 4'($urandom) : 4'bx;
        axi_bresp <= 2'bx;
      end
    end
  end

  // EXPECTED COUNTS
  // After edge k a count holds the transfers on AR or AW up to edge k, the one shown in cycle k + 1 and any not yet
  // shown, less the last R beats and B responses transferred up to edge k - 1, since a response is matched one edge
  // after its transfer. With arready always high and no forwarding, every read shows in the cycle after its
  // allocation, so the read count must match exactly. A store waits in the store buffer for a varying time, so the
  // write count may exceed the AW figure by at most the stores accepted and not yet shown on AW.
  int ar_done [IDS];
  int aw_done [IDS];
  int r_freed [IDS];
  int b_freed [IDS];
  int r_last_previous [IDS];
  int b_previous [IDS];
  int aw_total = 0;
  longint accepted_before = 0;                 // stores accepted up to edge k - 1
  int accepted_previous = 0;
  longint stores_accepted = 0;

  // TALLIES
  bit checking = 0;
  longint compared = 0;
  longint exact_write_cycles = 0;
  longint mismatch_cycles = 0;
  longint read_mismatch_cycles = 0;
  longint write_mismatch_cycles = 0;
  longint unknown_cycles = 0;
  int read_most = 0;                           // highest count of one ID
  int write_most = 0;
  int unknown_ids = 0;
  string first_read_mismatch = "";
  string first_write_mismatch = "";
  longint first_read_cycle = 0;
  longint first_write_cycle = 0;

  // coverage of allocations, counted from the tracker's own ports
  int read_idle [IDS];
  int write_idle [IDS];
  int read_unknown [IDS];                      // the port register's ID was unknown
  int write_unknown [IDS];
  int read_busy = 0;
  int write_busy = 0;
  int reads_allocated = 0;
  int writes_allocated = 0;

  task automatic compare(longint cycle);
    logic [95:0] rcount = dut.u_tracker.rcount;
    logic [95:0] wcount = dut.u_tracker.wcount;
    int unsent = int'(accepted_before) - aw_total - (axi_awvalid === 1'b1 ? 1 : 0);
    bit read_wrong = 0;
    bit write_wrong = 0;

    compared++;
    if (unsent == 0)
      exact_write_cycles++;
    if ($isunknown({rcount, wcount})) begin
      unknown_cycles++;
      if (unknown_cycles == 1)
        $display("cycle %0d: unknown busy count, rcount %h wcount %h", cycle, rcount, wcount);
    end

    for (int id = 0; id < IDS; id++) begin
      logic [5:0] read_seen = rcount[6*id +: 6];
      logic [5:0] write_seen = wcount[6*id +: 6];
      int read_pending = axi_arvalid === 1'b1 && axi_arid === 4'(id);
      int write_pending = axi_awvalid === 1'b1 && axi_awid === 4'(id);
      int read_expected = ar_done[id] + read_pending - r_freed[id];
      int write_low = aw_done[id] + write_pending - b_freed[id];

      if (!$isunknown(read_seen) && int'(read_seen) > read_most)
        read_most = read_seen;
      if (!$isunknown(write_seen) && int'(write_seen) > write_most)
        write_most = write_seen;
      if (!$isunknown(read_seen) && int'(read_seen) != read_expected) begin
        read_wrong = 1;
        if (first_read_mismatch == "") begin
          first_read_cycle = cycle;
          first_read_mismatch = $sformatf("cycle %0d: read count of ID %0d is %0d, expected %0d (AR %0d, on AR %0d, freed %0d)",
                                     cycle, id, read_seen, read_expected, ar_done[id], read_pending, r_freed[id]);
        end
      end
      if (!$isunknown(write_seen) && (int'(write_seen) < write_low || int'(write_seen) > write_low + unsent)) begin
        write_wrong = 1;
        if (first_write_mismatch == "") begin
          first_write_cycle = cycle;
          first_write_mismatch = $sformatf("cycle %0d: write count of ID %0d is %0d, expected %0d to %0d (AW %0d, on AW %0d, freed %0d, unsent %0d)",
                                     cycle, id, write_seen, write_low, write_low + unsent, aw_done[id], write_pending,
                                     b_freed[id], unsent);
        end
      end
    end

    read_mismatch_cycles += read_wrong;
    write_mismatch_cycles += write_wrong;
    mismatch_cycles += read_wrong | write_wrong;
  endtask

  task automatic cover_allocations();
    logic [3:0] id = dut.u_tracker.choice_id;

    if (dut.u_tracker.rd_alloc === 1'b1) begin
      reads_allocated++;
      if (dut.u_tracker.r_valid === 1'b1)
        read_busy++;
      else if (!$isunknown(id)) begin
        read_idle[id]++;
        if ($isunknown(dut.u_tracker.r_id))
          read_unknown[id]++;
      end
    end
    if (dut.u_tracker.wr_alloc === 1'b1) begin
      writes_allocated++;
      if (dut.u_tracker.b_valid === 1'b1)
        write_busy++;
      else if (!$isunknown(id)) begin
        write_idle[id]++;
        if ($isunknown(dut.u_tracker.b_id))
          write_unknown[id]++;
      end
    end
  endtask

  // A transfer at edge k is sampled in the middle of cycle k.
  task automatic sample_bus(longint cycle);
    int r_last_now [IDS];
    int b_now [IDS];
    int accepted_now = 0;

    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      request_taken = 1;
      if (req_op == 2'd1)
        accepted_now = 1;
    end

    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      if ($isunknown(axi_arid)) begin
        unknown_ids++;
        if (unknown_ids == 1)
          $display("cycle %0d: AR to %h with unknown ID %b", cycle, axi_araddr, axi_arid);
      end else begin
        bus_read read = new();
        read.id = axi_arid;
        read.beats = int'(axi_arlen) + 1;
        read.sent = 0;
        read.due = cycle + $urandom_range(r_latency_max, r_latency_min);
        read_wait[axi_arid].push_back(read);
        ar_done[axi_arid]++;
        bus_reads++;
      end
    end

    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      bus_write write = new();
      write.id = -1;
      if ($isunknown(axi_awid)) begin
        unknown_ids++;
        if (unknown_ids == 1)
          $display("cycle %0d: AW to %h with unknown ID %b", cycle, axi_awaddr, axi_awid);
      end else begin
        write.id = axi_awid;
        aw_done[axi_awid]++;
        bus_writes++;
      end
      aw_total++;
      aw_queue.push_back(write);
    end

    if (axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wlast === 1'b1)
      w_lasts++;
    while (w_lasts > 0 && aw_queue.size() > 0) begin
      bus_write write = aw_queue.pop_front();
      w_lasts--;
      write.due = cycle + $urandom_range(b_latency_max, b_latency_min);
      if (write.id >= 0)
        b_wait[write.id].push_back(write);
    end

    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
      r_current.sent++;
      if (r_current.sent == r_current.beats) begin
        void'(read_wait[r_current.id].pop_front());
        r_last_now[r_current.id]++;
        r_burst = null;
        bus_reads--;
      end
      r_current = null;
    end

    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      void'(b_wait[b_current.id].pop_front());
      b_now[b_current.id]++;
      b_current = null;
      bus_writes--;
    end

    // advance the expected counts by one edge
    for (int id = 0; id < IDS; id++) begin
      r_freed[id] += r_last_previous[id];
      r_last_previous[id] = r_last_now[id];
      b_freed[id] += b_previous[id];
      b_previous[id] = b_now[id];
    end
    accepted_before += accepted_previous;
    accepted_previous = accepted_now;
    stores_accepted += accepted_now;
  endtask

  always @(negedge clk_core)
    if (checking) begin
      compare(edges + 1);
      cover_allocations();
      sample_bus(edges + 1);
    end

  // SEQUENCE
  function automatic int ids_used(int counts [IDS]);
    int used = 0;
    for (int id = 0; id < IDS; id++)
      used += counts[id] > 0;
    return used;
  endfunction

  function automatic int total(int counts [IDS]);
    int sum = 0;
    for (int id = 0; id < IDS; id++)
      sum += counts[id];
    return sum;
  endfunction

  initial begin
    string problems;
    bit drained;
    int read_idle_ids;
    int write_idle_ids;

    #(RESET_START);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    @(posedge clk_core);
    checking = 1;

    for (int phase = 0; phase < PHASES; phase++) begin
      set_phase(phase);
      traffic_on = 1;
      repeat (PHASE_CYCLES) @(posedge clk_core);
      traffic_on = 0;
      repeat (QUIET_CYCLES) @(posedge clk_core);
    end

    // DRAIN
    set_phase(0);
    repeat (DRAIN_LIMIT) begin
      if (!request_held && bus_reads == 0 && bus_writes == 0 && aw_queue.size() == 0 && axi_arvalid === 1'b0 &&
          axi_awvalid === 1'b0 && stores_accepted == aw_total)
        break;
      @(posedge clk_core);
    end
    repeat (8) @(posedge clk_core);
    drained = !request_held && bus_reads == 0 && bus_writes == 0 && aw_queue.size() == 0 && stores_accepted == aw_total;
    @(negedge clk_core);
    checking = 0;

    // RESULTS
    // An idle port holds an unknown ID only in the modes that drive one.
    read_idle_ids = ids_used(rid_clean ? read_idle : read_unknown);
    write_idle_ids = ids_used(bid_clean ? write_idle : write_unknown);
    $display("allocations: %0d reads, %0d with the R port idle (%0d of them with its ID unknown, on %0d IDs), %0d with a beat in it",
             reads_allocated, total(read_idle), total(read_unknown), ids_used(read_unknown), read_busy);
    $display("allocations: %0d writes, %0d with the B port idle (%0d of them with its ID unknown, on %0d IDs), %0d with a response in it",
             writes_allocated, total(write_idle), total(write_unknown), ids_used(write_unknown), write_busy);
    $display("compared %0d cycles, write count exact in %0d; %0d stores accepted, %0d AW; highest count %0d read, %0d write",
             compared, exact_write_cycles, stores_accepted, aw_total, read_most, write_most);
    if (first_read_mismatch != "")
      $display("%s", first_read_mismatch);
    if (first_write_mismatch != "")
      $display("%s", first_write_mismatch);

    if (mismatch_cycles > 0)
      problems = {problems, $sformatf(", count mismatch in %0d of %0d cycles (reads %0d, writes %0d)", mismatch_cycles,
                                      compared, read_mismatch_cycles, write_mismatch_cycles)};
    if (read_mismatch_cycles > 0)
      problems = {problems, $sformatf(", first read mismatch in cycle %0d", first_read_cycle)};
    if (write_mismatch_cycles > 0)
      problems = {problems, $sformatf(", first write mismatch in cycle %0d", first_write_cycle)};
    if (unknown_cycles > 0)
      problems = {problems, $sformatf(", unknown count in %0d cycles", unknown_cycles)};
    if (unknown_ids > 0)
      problems = {problems, $sformatf(", %0d AR or AW with an unknown ID", unknown_ids)};
    if (!drained)
      problems = {problems, $sformatf(", not drained after %0d cycles (%0d reads and %0d writes on the bus, %0d stores not on AW)",
                                      DRAIN_LIMIT, bus_reads, bus_writes, stores_accepted - aw_total)};
    if (read_idle_ids < MIN_IDLE_IDS || write_idle_ids < MIN_IDLE_IDS || read_busy < MIN_BUSY_ALLOCATIONS ||
        write_busy < MIN_BUSY_ALLOCATIONS)
      problems = {problems, ", too few allocations with the response port idle or busy"};

    if (problems == "") begin
      $display("tracker x: PASS, read and write busy counts match in %0d cycles, %s", compared, mode);
      $finish;
    end
    $display("tracker x: FAIL%s, %s", problems, mode);
    $fatal(1, "tracker x failed");
  end
endmodule
