  // DIRECTED AND RANDOM TESTS
  // Tests are methods of a class, so that each compiles as a function of its own instead of being
  // inlined with all others into the initial block, which made the C++ build take minutes.
  class lsu_tests;

    function bit [3:0] rlist_of(int count);
      return count == 13 ? 4'd15 : 4'(count + 3);
    endfunction

    task expect_value(string what, longint seen, longint expected);
      if (seen != expected)
        fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    endtask

    bit [11:0] status_registers[9] = '{12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h040, 12'h044, 12'h010};

    task check_counters();
      foreach (status_registers[i])
        ahb_check(status_registers[i]);
    endtask

    task memory_check(string where);
      int mismatches = scoreboard.memory_check();
      if (mismatches != 0)
        fail($sformatf("%s: %0d bytes of memory differ from program order", where, mismatches));
    endtask

    task keep_offering(int count);
      while (req_q.size() > count)
        @(posedge clk_core);
    endtask

    // WORKLOAD
    task test_workload();
      int window = 600;
      longint offered_cycles;
      real store_rate, read_rate;
      int most_reads;

      b_latency_min = SB_ENTRIES - 6;
      b_latency_max = SB_ENTRIES - 6;
      r_latency_min = 12;
      r_latency_max = 12;
      weight_load = 35;
      weight_store = 35;
      weight_push = 10;
      weight_pop = 10;
      weight_device = 0;
      weight_fault = 0;
      weight_error = 0;
      weight_fence = 1;
      traffic_max_gap = 1;
      random_traffic(1500);
      quiesce("workload mix");

      // store window
      fork
        begin
          for (int i = 0; i < 1000; i++) begin
            keep_offering(4);
            store(2'(i % 4), 2'd2, data_area(2'(i % 4)) + 32'h400 + 4 * ((i / 4) % 256), {$urandom, $urandom});
          end
        end
        begin
          longint start = accepted_stores;
          while (accepted_stores < start + 150)
            @(posedge clk_core);
          window_accepts = 0;
          offered_cycles = 0;
          count_window = 1;
          repeat (window) begin
            @(negedge clk_core);
            offered_cycles += req_valid;
          end
          @(posedge clk_core);
          count_window = 0;
          store_rate = 100.0 * window_accepts / window;
          if (offered_cycles != window)
            fail($sformatf("store window: a store was offered in only %0d of %0d cycles", offered_cycles, window));
        end
      join
      quiesce("workload stores");

      // read window
      fork
        begin
          for (int i = 0; i < 1100; i++) begin
            bit [1:0] thread = 2'(i % 4);
            keep_offering(4);
            if (i % 16 == 15)
              pop(thread, stack_area(thread) + 32'h200 + 4 * $urandom_range(63, 0), 4'($urandom_range(5, 4)));
            else
              load(thread, 2'd2, 1'b0, data_area(thread) + 4 * $urandom_range(255, 0));
          end
        end
        begin
          longint start = accepted_ops;
          while (accepted_ops < start + 200)
            @(posedge clk_core);
          window_beats = 0;
          offered_cycles = 0;
          most_reads = 0;
          count_window = 1;
          repeat (window) begin
            @(negedge clk_core);
            offered_cycles += req_valid;
            if (bus_reads > most_reads)
              most_reads = bus_reads;
          end
          @(posedge clk_core);
          count_window = 0;
          read_rate = 100.0 * window_beats / window;
          if (offered_cycles != window)
            fail($sformatf("read window: an operation was offered in only %0d of %0d cycles", offered_cycles, window));
        end
      join
      quiesce("workload reads");
      $display("read window: at most %0d reads outstanding on the bus", most_reads);
      check_counters();
      memory_check("workload");
      $display("FIGURE store_rate_pct %0.1f", store_rate);
      $display("FIGURE read_beat_rate_pct %0.1f", read_rate);
    endtask

    // LATENCY AND ID CHOICE
    task test_latency();
      int ids[$];
      scoreboard.measure_latency = 1;
      b_latency_min = 4;
      b_latency_max = 4;
      for (int t = 0; t < 4; t++)
        for (int size = 0; size < 3; size++) begin
          bit [31:0] address = data_area(2'(t)) + 32'h40 * (size + 1) + (size == 0 ? 3 : size == 1 ? 2 : 4);
          longint store_cycle;
          aw_log_cycle.delete();
          store(2'(t), 2'(size), address, {$urandom, $urandom});
          load(2'(t), 2'(size), 1'(t), address);
          quiesce("forwarded load");
          expect_value($sformatf("t%0d size %0d forwarded load cycles", t, size), scoreboard.last_fwd_latency, 5);
          store_cycle = scoreboard.last_store_cycle;
          if (aw_log_cycle.size() == 1)
            expect_value("single store: acceptance to AW and W transfer", aw_log_cycle[0] - store_cycle, 5);
          else
            fail("single store: no AW seen");
          load(2'(t), 2'(size), 1'(t + 1), address + 32'h400);
          quiesce("read beat");
          expect_value($sformatf("t%0d size %0d read beat cycles", t, size), scoreboard.last_read_latency, 6);
        end
      scoreboard.measure_latency = 0;

      // reads: lowest idle ID, same block same ID, then the least busy
      r_latency_min = 90;
      r_latency_max = 90;
      ar_log_id.delete();
      load(0, 2, 0, data_area(0) + 32'h1000);
      load(0, 2, 0, data_area(0) + 32'h1040);
      load(0, 2, 0, data_area(0) + 32'h1004);
      for (int i = 0; i < 14; i++)
        load(0, 2, 0, data_area(0) + 32'h1080 + 32'h40 * i);
      load(0, 2, 0, data_area(0) + 32'h2000);
      load(0, 2, 0, data_area(0) + 32'h2040);
      load(1, 2, 0, data_area(0) + 32'h1000);
      ids = '{0, 1, 0, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 1, 2, 3};
      quiesce("read IDs");
      if (ar_log_id.size() != ids.size())
        fail($sformatf("read IDs: %0d ARs, expected %0d", ar_log_id.size(), ids.size()));
      else
        foreach (ids[i])
          if (ar_log_id[i] != ids[i])
            fail($sformatf("read %0d to %08x took ID %0d, expected %0d", i, ar_log_address[i], ar_log_id[i], ids[i]));
      r_latency_min = 3;
      r_latency_max = 3;

      // writes
      b_latency_min = 60;
      b_latency_max = 60;
      aw_log_id.delete();
      store(1, 2, data_area(1) + 32'h1000, 1);
      store(1, 2, data_area(1) + 32'h1040, 2);
      store(1, 2, data_area(1) + 32'h1008, 3);
      store(2, 2, data_area(2) + 32'h1000, 4);
      store(1, 1, data_area(1) + 32'h1082, 5);
      ids = '{0, 1, 0, 2, 3};
      quiesce("write IDs");
      foreach (ids[i])
        if (i < aw_log_id.size() && aw_log_id[i] != ids[i])
          fail($sformatf("write %0d to %08x took ID %0d, expected %0d", i, aw_log_address[i], aw_log_id[i], ids[i]));
      b_latency_min = 4;
      b_latency_max = 4;
      check_counters();
      memory_check("latency");
      $display("FIGURE fwd_load_cycles %0d", scoreboard.max_fwd_latency);
      $display("FIGURE read_beat_cycles %0d", scoreboard.max_read_latency);
    endtask

    // FORWARDING
    task test_forward();
      int pairs = 0;
      int reads_before, forwarded_before, expected_forwards = 0;
      bit [1:0] sizes[14] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2};
      int offsets[14] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 2, 4, 6, 0, 4};
      set_region(0, 32'h4000_0000, 32'h4000_03c0, {4'd9, 4'b1111});
      apply_table();
      b_latency_min = 14;
      b_latency_max = 14;
      reads_before = scoreboard.read_count;
      forwarded_before = scoreboard.forwarded_loads;

      // every store size and offset against every load size and offset of one doubleword
      for (int s = 0; s < 14; s++)
        for (int l = 0; l < 14; l++) begin
          bit [1:0] thread = 2'(pairs % 4);
          bit [31:0] base = data_area(thread) + 32'h40 * (pairs % 16) + 8 * ((pairs / 16) % 8);
          bit covered = offsets[l] >= offsets[s] && offsets[l] + (1 << sizes[l]) <= offsets[s] + (1 << sizes[s]);
          store(thread, sizes[s], base + offsets[s], {$urandom, $urandom});
          load(thread, sizes[l], 1'($urandom), base + offsets[l]);
          expected_forwards += covered;
          pairs++;
          if (pairs % 32 == 0)
            quiesce("forwarding pairs");
        end
      quiesce("forwarding pairs");
      expect_value("loads forwarded", scoreboard.forwarded_loads - forwarded_before, expected_forwards);
      expect_value("reads on the bus", scoreboard.read_count - reads_before, pairs - expected_forwards);

      // youngest match decides
      store(0, 2, data_area(0) + 32'h800, {$urandom, $urandom});
      store(0, 0, data_area(0) + 32'h801, {$urandom, $urandom});
      load(0, 2, 0, data_area(0) + 32'h800);
      store(0, 0, data_area(0) + 32'h845, {$urandom, $urandom});
      store(0, 2, data_area(0) + 32'h844, {$urandom, $urandom});
      load(0, 0, 1, data_area(0) + 32'h845);
      store(0, 1, data_area(0) + 32'h882, {$urandom, $urandom});
      store(0, 0, data_area(0) + 32'h885, {$urandom, $urandom});
      load(0, 2, 0, data_area(0) + 32'h884);
      load(0, 1, 1, data_area(0) + 32'h882);
      quiesce("youngest match");

      // push entries forward to loads, pops stall until the push is complete
      for (int t = 0; t < 4; t++) begin
        bit [31:0] top = stack_area(2'(t)) + 32'h200 + 4 * t;
        push_frame(2'(t), top, 5, 1'(t), 1'(t >> 1));
        load(2'(t), 2, 0, top - 8);
        load(2'(t), 1, 1, top - 18);
        pop(2'(t), top, rlist_of(5));
      end
      quiesce("push then pop");
      for (int t = 0; t < 4; t++) begin
        bit [31:0] top = stack_area(2'(t)) + 32'h300 + 4 * t;
        push_frame(2'(t), top, 2);
        for (int i = 0; i < 15; i++)
          load(2'(t), 2, 0, data_area(2'(t)) + 32'h900 + 4 * i);
        pop(2'(t), top + 32'h24, 4'd15);
      end
      quiesce("pop over part of a push");

      // another thread's store never forwards
      scoreboard.either_memory = 1;
      for (int t = 0; t < 4; t++) begin
        bit [31:0] address = data_area(2'(t)) + 32'h600;
        reads_before = scoreboard.read_count;
        store(2'(t), 2, address, {$urandom, $urandom});
        load(2'((t + 1) % 4), 2, 0, address);
        load(2'((t + 2) % 4), 0, 1, address + 1);
        quiesce("other thread");
        expect_value("other-thread loads on the bus", scoreboard.read_count - reads_before, 2);
      end
      scoreboard.either_memory = 0;

      // device loads never forward
      for (int t = 0; t < 4; t++) begin
        bit [31:0] address = device_area(2'(t), 0) + 32'h10;
        reads_before = scoreboard.read_count;
        store(2'(t), 2, address, {$urandom, $urandom});
        load(2'(t), 2, 0, address);
        quiesce("device load");
        expect_value("device load on the bus", scoreboard.read_count - reads_before, 1);
      end
      forward_pairs();
      ring_rounds(0);
      ring_rounds(SB_ENTRIES - 1);
      check_counters();
      memory_check("forward");
    endtask

    // Two forwarded loads in consecutive cycles for every pair of threads. Each goes straight to
    // writeback when it is its thread's oldest, and waits behind an older bus load of its thread.
    task forward_pairs();
      int reads_before, forwarded_before;
      b_latency_min = 30;
      b_latency_max = 30;
      r_latency_min = 3;
      r_latency_max = 3;
      for (int slow = 0; slow < 2; slow++)
        for (int first = 0; first < 4; first++)
          for (int second = 0; second < 4; second++) begin
            bit [31:0] first_address = data_area(2'(first)) + 32'hc00 + 32'h40 * second;
            bit [31:0] second_address = data_area(2'(second)) + 32'hd00 + 32'h40 * first + 4 * (first + second);
            scoreboard.fwd_latency_exact = slow ? 0 : 5;
            reads_before = scoreboard.read_count;
            forwarded_before = scoreboard.forwarded_loads;
            if (slow) begin
              r_latency_min = 40;
              r_latency_max = 40;
              load(2'(second), 2, 0, data_area(2'(second)) + 32'he00 + 4 * first);
            end
            store(2'(first), 2, first_address, {$urandom, $urandom});
            store(2'(second), 2, second_address, {$urandom, $urandom});
            load(2'(first), 2, 1, first_address);
            load(2'(second), 2, 0, second_address);
            quiesce("back-to-back forwarded loads");
            expect_value($sformatf("t%0d then t%0d: loads forwarded", first, second),
                         scoreboard.forwarded_loads - forwarded_before, 2);
            expect_value($sformatf("t%0d then t%0d: reads on the bus", first, second),
                         scoreboard.read_count - reads_before, slow);
          end
      scoreboard.fwd_latency_exact = 0;
      r_latency_min = 3;
      r_latency_max = 3;
    endtask

    // YOUNGEST MATCH OVER THE WHOLE RING
    // Every round fills all entries from the given head with twelve pairs of matching stores, one
    // pair a thread and block. The pairs follow a round-robin schedule, so over the rounds every two
    // entries match one load once. With head 0 the tail wraps to 0 and all matches sit above it,
    // with the last entry as head the younger entries sit below the tail.
    task ring_rounds(int head);
      int padding;
      b_latency_min = 70;
      b_latency_max = 70;
      quiesce("ring start");
      padding = (head - scoreboard.sb_alloc % SB_ENTRIES + SB_ENTRIES) % SB_ENTRIES;
      for (int i = 0; i < padding; i++)
        store(3, 2, data_area(3) + 32'hf00 + 4 * i, {$urandom, $urandom});
      quiesce("ring alignment");
      for (int round = 0; round < SB_ENTRIES - 1; round++) begin
        int pair_of[SB_ENTRIES];
        bit first_seen[SB_ENTRIES / 2];
        bit [31:0] address[SB_ENTRIES / 2];
        int reads_before = scoreboard.read_count;
        int forwarded_before = scoreboard.forwarded_loads;

        // circle method: the last entry stays, the others turn
        pair_of[SB_ENTRIES - 1] = 0;
        pair_of[round] = 0;
        for (int k = 1; k < SB_ENTRIES / 2; k++) begin
          pair_of[(round + k) % (SB_ENTRIES - 1)] = k;
          pair_of[(round - k + SB_ENTRIES - 1) % (SB_ENTRIES - 1)] = k;
        end
        for (int k = 0; k < SB_ENTRIES / 2; k++) begin
          address[k] = data_area(2'(k % 4)) + 32'ha00 + 32'h40 * (k / 4) + 4 * (round % 16);
          first_seen[k] = 0;
        end

        // the older store of odd rounds is a byte, so only the younger covers the load
        for (int p = 0; p < SB_ENTRIES; p++) begin
          int k = pair_of[(head + p) % SB_ENTRIES];
          if (!first_seen[k] && round % 2 == 1)
            store(2'(k % 4), 0, address[k] + round % 4, {$urandom, $urandom});
          else
            store(2'(k % 4), 2, address[k], {$urandom, $urandom});
          first_seen[k] = 1;
        end
        for (int k = 0; k < SB_ENTRIES / 2; k++)
          load(2'(k % 4), 2, 1'(k), address[k]);
        quiesce("ring round");
        expect_value($sformatf("ring from head %0d, round %0d: loads forwarded", head, round),
                     scoreboard.forwarded_loads - forwarded_before, SB_ENTRIES / 2);
        expect_value($sformatf("ring from head %0d, round %0d: reads on the bus", head, round),
                     scoreboard.read_count - reads_before, 0);
      end
    endtask

    // ORDERING
    task test_ordering();
      program_regions();
      set_region(6, WRITE_ERRORS, WRITE_ERRORS + 32'hfc0, {4'd9, 4'b1111});
      apply_table();
      reorder = 1;
      interleave = 1;
      aw_ready_pct = 80;
      w_ready_pct = 80;
      ar_ready_pct = 80;
      r_latency_min = 20;
      r_latency_max = 60;
      b_latency_min = 1;
      b_latency_max = 4;

      // load then store of one word: the write must wait for the read
      for (int t = 0; t < 4; t++) begin
        bit [31:0] address = data_area(2'(t)) + 32'h100;
        load(2'(t), 2, 0, address);
        store(2'(t), 2, address, {$urandom, $urandom});
        load(2'(t), 2, 0, address + 32'h4);
        store(2'(t), 0, address + 32'h5, {$urandom, $urandom});
        store(2'(t), 2, address + 32'h40, {$urandom, $urandom});
        store(2'(t), 2, address + 32'h40, {$urandom, $urandom});
        load(2'(t), 2, 0, address + 32'h40);
      end
      quiesce("load then store");

      // descriptor then doorbell
      for (int t = 0; t < 4; t++) begin
        store(2'(t), 2, data_area(2'(t)) + 32'h180, {$urandom, $urandom});
        store(2'(t), 2, data_area(2'(t)) + 32'h1c4, {$urandom, $urandom});
        store(2'(t), 2, device_area(2'(t), 0), {$urandom, $urandom});
        load(2'(t), 2, 0, device_area(2'(t), 0) + 4);
        store(2'(t), 2, device_area(2'(t), 1), {$urandom, $urandom});
      end
      quiesce("descriptor then doorbell");

      // a forwarded load behind a slow bus load, every thread
      r_latency_min = 70;
      r_latency_max = 70;
      for (int t = 0; t < 4; t++) begin
        load(2'(t), 2, 0, data_area(2'(t)) + 32'h200);
        store(2'(t), 2, data_area(2'(t)) + 32'h240, {$urandom, $urandom});
        load(2'(t), 2, 0, data_area(2'(t)) + 32'h240);
        load(2'(t), 1, 1, data_area(2'(t)) + 32'h242);
      end
      r_latency_min = 2;
      r_latency_max = 4;
      for (int t = 0; t < 4; t++)
        load(2'(t), 2, 0, data_area(2'(t)) + 32'h280);
      quiesce("forwarded load behind a bus load");

      // a store waits in the skid behind a stalled device load and must already count as pending
      b_latency_min = 40;
      b_latency_max = 40;
      store(0, 2, device_area(0, 0) + 32'h30, {$urandom, $urandom});
      load(0, 2, 0, device_area(0, 0) + 32'h34);
      store(1, 2, data_area(1) + 32'h340, {$urandom, $urandom});
      store(2, 0, data_area(2) + 32'h341, {$urandom, $urandom});
      push_frame(3, stack_area(3) + 32'h340, 3);
      quiesce("stores behind a stalled load");
      b_latency_min = 1;
      b_latency_max = 4;

      // one ID in order: many reads of one block
      r_latency_min = 5;
      r_latency_max = 40;
      for (int i = 0; i < 8; i++)
        for (int t = 0; t < 4; t++)
          load(2'(t), 2, 0, data_area(2'(t)) + 32'h300 + 4 * i);
      quiesce("one block, one ID");

      // writes on one device ID from two threads; only thread 0's fail
      for (int i = 0; i < 6; i++) begin
        store(0, 2, WRITE_ERRORS + 32'h40 * i, {$urandom, $urandom});
        store(1, 2, WRITE_ERRORS + 32'h800 + 32'h40 * i, {$urandom, $urandom});
      end
      quiesce("shared device ID");
      if (scoreboard.reports_thread[1] != 0)
        fail($sformatf("thread 1 got %0d store error reports for stores that succeeded", scoreboard.reports_thread[1]));
      if (scoreboard.reports_thread[0] == 0)
        fail("thread 0 got no store error report");

      // random traffic on the reordering bus
      bus_random();
      reorder = 1;
      random_traffic(1200);
      quiesce("ordering traffic");
      check_counters();
      memory_check("ordering");
    endtask

    // REGIONS AND CONFIGURATION
    task ahb_expect(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size, bit error, bit [31:0] rdata,
                              bit check_data = 1);
      bit [31:0] value;
      bit response;
      ahb_access(write, address, wdata, value, response, size);
      if (response != error)
        fail($sformatf("AHB %s of %03x size %0d: response %0d, expected %0d", write ? "write" : "read", address, size, response, error));
      if (!write && !error && check_data && value != rdata)
        fail($sformatf("AHB read of %03x gave %08x, expected %08x", address, value, rdata));
    endtask

    task ahb_pipelined();
      ahb_item items[$];
      bit [11:0] addresses[8] = '{12'h000, 12'h004, 12'h0fc, 12'h040, 12'h000, 12'h1f8, 12'h004, 12'h2f8};
      for (int i = 0; i < 8; i++) begin
        ahb_item item = new();
        item.address = addresses[i];
        item.trans = i == 0 ? 2'd2 : 2'd3;
        items.push_back(item);
        if (i == 3) begin
          ahb_item other = new();
          other.select = 0;
          other.address = 12'h123;
          items.push_back(other);
          other = new();
          other.trans = 2'd1;
          items.push_back(other);
          other = new();
          other.trans = 2'd0;
          items.push_back(other);
        end
      end
      foreach (items[i])
        ahb_q.push_back(items[i]);
      foreach (items[i])
        while (!items[i].done)
          @(posedge clk_fabric);
      foreach (items[i])
        if (items[i].select && items[i].trans[1]) begin
          bit known;
          bit [31:0] expected = scoreboard.register_value(items[i].address, known);
          if (items[i].response || (known && items[i].rdata != expected))
            fail($sformatf("pipelined AHB read of %03x gave %08x response %0d, expected %08x", items[i].address,
                           items[i].rdata, items[i].response, expected));
        end
    endtask

    task test_regions();
      bit [31:0] value;
      aw_ready_pct = 90;
      w_ready_pct = 90;
      ar_ready_pct = 90;

      // register file basics
      ahb_expect(0, 12'h000, 0, 2, 0, 32'h4c53_5501);
      ahb_expect(0, 12'h004, 0, 2, 0, 32'h0);
      ahb_expect(0, 12'h00c, 0, 2, 0, 32'h0);
      ahb_expect(0, 12'h018, 0, 2, 0, 32'h0);
      ahb_expect(0, 12'h300, 0, 2, 0, 32'h0);
      ahb_expect(0, 12'hffc, 0, 2, 0, 32'h0);
      ahb_expect(1, 12'h0f0, 32'hffff_ffff, 2, 0, 0);
      ahb_expect(0, 12'h0f0, 0, 2, 0, 32'h0);
      ahb_expect(0, 12'h000, 0, 0, 1, 0);
      ahb_expect(0, 12'h000, 0, 1, 1, 0);
      ahb_expect(1, 12'h108, 32'hff, 3, 1, 0);
      ahb_expect(1, 12'h020, 32'h0, 1, 1, 0);
      ahb_expect(0, 12'h040, 0, 0, 1, 0);
      check_tables();
      ahb_random_idle = 1;
      ahb_pipelined();
      ahb_random_idle = 0;

      // writes to read-only registers are ignored
      ahb_expect(1, 12'h000, 32'h0, 2, 0, 0);
      ahb_expect(1, 12'h004, 32'h1, 2, 0, 0);
      ahb_expect(1, 12'h2f0, 32'hffff_ffc0, 2, 0, 0);
      ahb_expect(1, 12'h2f8, 32'h0, 2, 0, 0);
      ahb_expect(1, 12'h208, 32'h7, 2, 0, 0);
      ahb_expect(0, 12'h000, 0, 2, 0, 32'h4c53_5501);
      check_tables();

      // field masks of the shadow and INJECT
      set_region(3, 32'hffff_ffff, 32'hffff_ffff, 8'hff);
      ahb_write(12'h108 + 48, 32'hffff_ffff);
      check_tables();
      ahb_write(12'h010, 32'h7fff_ffff);
      ahb_check(12'h010);
      ahb_write(12'h010, 32'h0);
      ahb_check(12'h010);
      set_region(3, 0, 0, 0);

      // IDs of device regions are kept out of the normal choice
      set_region(0, 32'h4000_0000, 32'h4000_03c0, {4'd0, 4'b1111});
      set_region(1, 32'h4001_0000, 32'h4001_03c0, {4'd1, 4'b1111});
      apply_table();
      r_latency_min = 40;
      r_latency_max = 40;
      ar_log_id.delete();
      load(0, 2, 0, data_area(0) + 32'h40);
      load(0, 2, 0, data_area(0) + 32'h80);
      load(0, 2, 0, device_area(0, 1));
      quiesce("device IDs kept out");
      if (ar_log_id.size() == 3 && (ar_log_id[0] != 2 || ar_log_id[1] != 3 || ar_log_id[2] != 1))
        fail($sformatf("IDs %0d %0d %0d with devices on 0 and 1, expected 2 3 1", ar_log_id[0], ar_log_id[1], ar_log_id[2]));
      r_latency_min = 3;
      r_latency_max = 12;

      // fifteen device regions leave one normal ID
      for (int i = 0; i < 15; i++)
        set_region(i, 32'h4800_0000 + 32'h1000 * i, 32'h4800_0fc0 + 32'h1000 * i, {4'(14 - i), 4'b1111});
      apply_table();
      check_tables();
      for (int i = 0; i < 24; i++) begin
        load(2'(i % 4), 2, 0, data_area(2'(i % 4)) + 32'h40 * i);
        store(2'(i % 4), 2, data_area(2'(i % 4)) + 32'h800 + 32'h40 * i, {$urandom, $urandom});
        if (i % 3 == 0)
          store(2'(i % 4), 2, 32'h4800_0000 + 32'h1000 * (i % 15) + 32'h100 * (i % 4), {$urandom, $urandom});
        else if (i % 3 == 1)
          load(2'(i % 4), 2, 0, 32'h4800_0000 + 32'h1000 * (i % 15) + 32'h100 * (i % 4) + 4);
      end
      quiesce("one normal ID");
      for (int i = 0; i < 15; i++)
        set_region(i, 0, 0, 0);

      // access faults, lowest index wins, pieces checked on their own
      program_regions();
      set_region(7, data_area(0) + 32'h200, data_area(0) + 32'h200, {4'd3, 4'b1111});
      set_region(8, data_area(0) + 32'h1c0, data_area(0) + 32'h240, 8'b0000_0111);
      set_region(9, stack_area(0) + 32'h840, stack_area(0) + 32'h87c, 8'b0000_0011);
      apply_table();
      check_tables();
      for (int t = 0; t < 4; t++) begin
        load(2'(t), 2, 0, UNMAPPED + 32'h10);
        store(2'(t), 2, UNMAPPED + 32'h10, 1);
        load(2'(t), 2, 0, UNMAPPED + 32'h1010);
        store(2'(t), 2, UNMAPPED + 32'h1010, 1);
        store(2'(t), 2, READ_ONLY + 32'h40 * t, 1);
        load(2'(t), 2, 1, READ_ONLY + 32'h40 * t);
        store(2'(t), 0, WRITE_ONLY + 32'h40 * t + 1, 2);
        load(2'(t), 0, 1, WRITE_ONLY + 32'h40 * t + 1);
        load(2'(t), 2, 0, data_area(2'(t)) + 2);
        load(2'(t), 1, 0, data_area(2'(t)) + 3);
        load(2'(t), 3, 0, data_area(2'(t)) + 8);
        store(2'(t), 2, data_area(2'(t)) + 6, 3);
        store(2'(t), 3, data_area(2'(t)) + 8, 4);
        store(2'(t), 1, data_area(2'(t)) + 9, 5);
        pop(2'(t), UNMAPPED + 32'h100, 4'd15);
        pop(2'(t), WRITE_ONLY + 32'h100 + 32'h40 * t, 4'd9);
        push_frame(2'(t), READ_ONLY + 32'h200 + 32'h40 * t, 6);
        load(2'(t), 2, 0, UNMAPPED + 32'h1020);
      end
      quiesce("access faults");
      for (int t = 0; t < 4; t++) begin
        store(0, 2, data_area(0) + 32'h200 + 4 * t, {$urandom, $urandom});
        load(0, 2, 0, data_area(0) + 32'h200 + 4 * t);
        load(0, 2, 0, data_area(0) + 32'h1c0 + 4 * t);
      end
      push_frame(0, stack_area(0) + 32'h848, 8);
      push_frame(0, stack_area(0) + 32'h884, 13);
      pop(0, stack_area(0) + 32'h848, 4'd11);
      pop(0, stack_area(0) + 32'h884, 4'd15);
      quiesce("pieces of thread 0");
      push_frame(1, stack_area(0) + 32'h884, 13, 1, 1);
      pop(1, stack_area(0) + 32'h884, 4'd15);
      quiesce("lowest index and pieces");

      // bus errors on R and B
      for (int t = 0; t < 4; t++) begin
        load(2'(t), 2, 0, READ_ERRORS + 32'h100 * t + 8);
        load(2'(t), 2, 0, READ_ERRORS + 32'h100 * t + 32'h48);
        load(2'(t), 0, 0, READ_ERRORS + 32'h100 * t + 32'h43);
        pop(2'(t), READ_ERRORS + 32'h100 * t + 32'h80, 4'd15);
        store(2'(t), 2, WRITE_ERRORS + 32'h100 * t, 1);
        store(2'(t), 2, WRITE_ERRORS + 32'h100 * t + 32'h40, 1);
        push_frame(2'(t), WRITE_ERRORS + 32'h100 * t + 32'h98, 9);
        store(2'(t), 2, WRITE_ERRORS + 32'h800 + 32'h100 * t, 1);
      end
      quiesce("bus errors");
      ahb_check(12'h040);
      ahb_write(12'h040, 0);
      ahb_check(12'h040);

      // a device region changes ID while its store is buffered
      b_latency_min = 80;
      b_latency_max = 80;
      store(0, 2, device_area(0, 0) + 32'h20, {$urandom, $urandom});
      wait_cycles(10);
      ahb_write(12'h108, {4'd7, 4'b1111});
      fork
        ahb_write(12'h008, 32'h1);
        begin
          wait_cycles(2);
          load(0, 2, 0, device_area(0, 0) + 32'h20);
          load(1, 2, 0, device_area(1, 0) + 32'h20);
        end
      join
      wait_apply_done();
      b_latency_min = 2;
      b_latency_max = 6;
      store(2, 2, device_area(2, 0), {$urandom, $urandom});
      load(2, 2, 0, device_area(2, 0));
      quiesce("device ID change");
      check_tables();

      // applies under traffic
      weight_device = 10;
      weight_fence = 0;
      fork
        random_traffic(300);
        for (int i = 0; i < 4; i++) begin
          wait_cycles($urandom_range(60, 10));
          ahb_write(12'h118, {4'(i % 2 ? 14 : 10), 4'b1111});
          ahb_write(12'h008, 32'h1);
          wait_apply_done();
        end
      join
      quiesce("applies under traffic");
      check_tables();

      // apply while a push is open: remaining beats, another thread, another thread's push
      push_beat(0, 3, stack_area(0) + 32'h400, {$urandom, $urandom}, 0);
      push_beat(0, 3, stack_area(0) + 32'h408, {$urandom, $urandom}, 0);
      wait_cycles(5);
      fork
        begin
          ahb_write(12'h008, 32'h1);
          wait_apply_done();
        end
        begin
          wait_cycles(30);
          push_beat(0, 3, stack_area(0) + 32'h410, {$urandom, $urandom}, 0);
          push_beat(0, 2, stack_area(0) + 32'h418, {$urandom, $urandom}, 1);
        end
      join
      quiesce("apply with an open push");
      push_beat(1, 2, stack_area(1) + 32'h43c, {$urandom, $urandom}, 0);
      wait_cycles(5);
      fork
        begin
          ahb_write(12'h008, 32'h1);
          wait_apply_done();
        end
        begin
          wait_cycles(30);
          load(2, 2, 0, data_area(2) + 32'h10);
          push_beat(1, 3, stack_area(1) + 32'h440, {$urandom, $urandom}, 1);
        end
      join
      quiesce("apply with an open push and another thread");
      push_beat(2, 2, stack_area(2) + 32'h404, {$urandom, $urandom}, 0);
      push_beat(3, 2, stack_area(3) + 32'h404, {$urandom, $urandom}, 0);
      push_beat(2, 3, stack_area(2) + 32'h408, {$urandom, $urandom}, 1);
      push_beat(3, 3, stack_area(3) + 32'h408, {$urandom, $urandom}, 1);
      pop(2, stack_area(2) + 32'h410, 4'd6);
      pop(3, stack_area(3) + 32'h410, 4'd6);
      push_beat(2, 3, stack_area(2) + 32'h480, {$urandom, $urandom}, 0);
      push_beat(2, 3, stack_area(2) + 32'h48c, {$urandom, $urandom}, 0);
      push_beat(2, 2, stack_area(2) + 32'h488, {$urandom, $urandom}, 0);
      push_beat(2, 2, stack_area(2) + 32'h48e, {$urandom, $urandom}, 1);
      push_beat(3, 2, stack_area(3) + 32'h482, {$urandom, $urandom}, 0);
      push_beat(3, 3, stack_area(3) + 32'h488, {$urandom, $urandom}, 1);
      pop(2, stack_area(2) + 32'h490, 4'd7);
      pop(3, stack_area(3) + 32'h490, 4'd7);
      quiesce("interleaved push beats");

      // the core programs the table through its own stores
      b_latency_min = 2;
      b_latency_max = 2;
      store(2, 2, 32'h4f00_0118, {32'h0, 24'h0, 4'd11, 4'b1111});
      store(2, 2, 32'h4f00_0008, 64'h1);
      store(3, 2, data_area(3) + 32'h20, {$urandom, $urandom});
      wait_offered();
      wait_cycles(40);
      wait_apply_done();
      quiesce("apply by the core");
      check_tables();

      // two shadow writes then an apply
      ahb_write(12'h1e0, data_area(1) + 32'h40);
      ahb_write(12'h1e8, {4'd6, 4'b1111});
      ahb_write(12'h1e4, data_area(1) + 32'h40);
      apply_table();
      store(1, 2, data_area(1) + 32'h40, {$urandom, $urandom});
      load(1, 2, 0, data_area(1) + 32'h44);
      quiesce("two shadow writes");
      check_tables();
      check_counters();
      memory_check("regions");
    endtask

    // ECC
    task inject(int array, int first, int second = -1);
      bit [31:0] value = {1'b1, 13'b0, 2'(array), second >= 0, 7'(second < 0 ? 0 : second), 1'b1, 7'(first)};
      ahb_write(12'h010, value);
    endtask

    task ecc_case(int array, int first, int second, int index);
      bit [1:0] thread = 2'(index % 4);
      bit [31:0] address = data_area(thread) + 32'h40 * (index % 16) + 8 * (index % 8) + 4 * ((index / 8) % 2);
      inject(array, first, second);
      if (array == ARRAY_ROB) begin
        load(thread, 2, 0, address);
      end else begin
        store(thread, 2, address, {$urandom, $urandom});
        if (array == ARRAY_FWD)
          load(thread, 2, 0, address);
      end
      quiesce("ecc case");
      check_counters();
    endtask

    // One flipped bit at every codeword position of an array. Every data bit reaches a port: a
    // doubleword push beat forwards to two word loads or drains as one W beat, and a pop beat of two
    // registers retires one ROB slot.
    task ecc_sweep(int array, int positions);
      bit [11:0] counters[3] = '{12'h020 + 4 * array, 12'h030 + 4 * array, 12'h044};
      b_latency_min = 4;
      b_latency_max = 4;
      for (int position = 0; position < positions; position++) begin
        bit [1:0] thread = 2'(position % 4);
        bit [31:0] address = data_area(thread) + 32'h40 * (position % 16) + 8 * ((position / 3) % 8);
        inject(array, position);
        if (array == ARRAY_ROB) begin
          pop(thread, address + 8, 4'd5);
        end else begin
          push_beat(thread, 3, address, {$urandom, $urandom}, 1);
          if (array == ARRAY_FWD) begin
            load(thread, 2, 0, address);
            load(thread, 2, 1, address + 4);
          end
        end
        quiesce("ecc sweep");
        foreach (counters[i])
          ahb_check(counters[i]);
      end
    endtask

    task test_ecc();
      int sb_bits[10] = '{0, 5, 31, 32, 50, 63, 64, 70, 71, 79};
      int rob_bits[9] = '{0, 17, 40, 63, 64, 80, 87, 88, 95};
      int index = 0;
      ecc_sweep(ARRAY_FWD, 80);
      ecc_sweep(ARRAY_DRN, 80);
      ecc_sweep(ARRAY_ROB, 96);
      b_latency_min = 30;
      b_latency_max = 30;
      for (int i = 0; i < 4; i++) begin
        ecc_case(ARRAY_FWD, sb_bits[i], sb_bits[9 - i], index++);
        ecc_case(ARRAY_DRN, sb_bits[9 - i], sb_bits[i], index++);
        ecc_case(ARRAY_ROB, rob_bits[i], rob_bits[8 - i], index++);
      end

      // clear by writing
      for (int i = 0; i < 8; i++)
        ahb_write(status_registers[i], 32'hffff_ffff);
      check_counters();

      // array 3 stays armed and flips nothing
      inject(3, 4, 9);
      store(2, 2, data_area(2) + 32'h7f0, {$urandom, $urandom});
      load(2, 2, 0, data_area(2) + 32'h7f0);
      load(2, 2, 0, data_area(2) + 32'h7f8);
      quiesce("array 3");
      check_counters();
      ahb_write(12'h010, 0);

      // a pop beat through a corrupted ROB slot, a push beat through a corrupted drain row
      inject(ARRAY_ROB, 3, 90);
      pop(1, stack_area(1) + 32'h100, 4'd8);
      quiesce("pop through a bad slot");
      inject(ARRAY_DRN, 12);
      push_frame(2, stack_area(2) + 32'h120, 6);
      quiesce("push through a corrected row");
      inject(ARRAY_DRN, 1, 2);
      push_frame(3, stack_area(3) + 32'h120, 6);
      quiesce("push through a bad row");
      check_counters();

      // A bus error of thread 0 and a drain error of thread 1, swept over their distance. The B is held
      // long enough for the injection to be armed between the two stores.
      b_latency_min = 90;
      b_latency_max = 90;
      for (int k = 0; k < 10; k++) begin
        int before0 = scoreboard.reports_thread[0];
        int before1 = scoreboard.reports_thread[1];
        longint target;
        aw_log_cycle.delete();
        store(0, 2, WRITE_ERRORS + 32'h40 * k, {$urandom, $urandom});
        wait_offered();
        while (aw_log_cycle.size() == 0)
          @(posedge clk_core);
        inject(ARRAY_DRN, 7, 40);
        target = aw_log_cycle[0] + 90 - 9 + k;
        if (edges >= target)
          fail("two store errors: the injection took too long to arm");
        while (edges < target)
          @(posedge clk_core);
        store(1, 2, data_area(1) + 32'h700 + 8 * k, {$urandom, $urandom});
        quiesce("two store errors");
        expect_value($sformatf("reports of thread 0, distance %0d", k), scoreboard.reports_thread[0] - before0, 1);
        expect_value($sformatf("reports of thread 1, distance %0d", k), scoreboard.reports_thread[1] - before1, 1);
      end
      check_counters();
      memory_check("ecc");
    endtask

    // STROBES
    // Drain sends the strobes of the drain copy, so a row written with lanes of the row before it
    // shows on W. Each case writes a row right after one with other lanes, and the model checks the
    // strobe of every W beat.
    task expect_beats(string what, longint first_beat, int count);
      expect_value($sformatf("%s: W beats", what), w_beats - first_beat, count);
    endtask

    function int push_beats(bit [31:0] top, int count);
      bit [31:0] low = top - 4 * count;
      return int'((top - 4) >> 3) - int'(low >> 3) + 1;
    endfunction

    task test_strobes();
      bit [1:0] sizes[14] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2};
      int offsets[14] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 2, 4, 6, 0, 4};
      longint beats_before;
      int expected;
      int pair = 0;
      bus_default();
      b_latency_min = 2;
      b_latency_max = 6;
      strobe_seen = '{default: 0};

      // Every row of the ring is first written with all lanes, so that a skipped doubleword has
      // stale strobes to show.
      beats_before = w_beats;
      for (int i = 0; i < SB_ENTRIES; i++)
        push_frame(3, stack_area(3) + 32'h800 + 32'h40 * (i + 1), 16);
      quiesce("full rows");
      expect_beats("full rows", beats_before, 8 * SB_ENTRIES);

      // every lane pattern right after every other, same thread and other threads
      beats_before = w_beats;
      for (int first = 0; first < 14; first++)
        for (int second = 0; second < 14; second++) begin
          bit [1:0] thread = 2'(pair % 4);
          bit [1:0] other = 2'(thread + (first + second) % 4);
          if (first == 7) begin
            aw_ready_pct = 70;
            w_ready_pct = 60;
          end
          store(thread, sizes[first], data_area(thread) + 32'h40 * (pair % 32) + 8 * (pair % 8) + offsets[first],
                {$urandom, $urandom});
          store(other, sizes[second], data_area(other) + 32'h800 + 32'h40 * (pair % 32) + 8 * (second % 8) + offsets[second],
                {$urandom, $urandom});
          pair++;
        end
      quiesce("lane pairs");
      expect_beats("lane pairs", beats_before, 2 * pair);
      foreach (sizes[i])
        if (!strobe_seen[8'((1 << (1 << sizes[i])) - 1) << offsets[i]])
          fail($sformatf("lane pairs: no W beat with the strobes of size %0d at lane %0d", sizes[i], offsets[i]));

      // push frames of single and paired words after a byte of another thread, both directions
      beats_before = w_beats;
      expected = 0;
      for (int t = 0; t < 4; t++)
        for (int v = 0; v < 4; v++) begin
          bit [31:0] top = stack_area(2'(t)) + 32'h1000 + 32'h80 * v + 4 * (t + v);
          int count = 2 * v + 3;
          bit [1:0] other = 2'(t + 1 + v % 3);
          store(other, 0, data_area(other) + 32'hc00 + 32'h40 * v + 8 * t + (3 * t + v) % 8, {$urandom, $urandom});
          push_frame(2'(t), top, count, 1'(v >> 1), 1'(v), 1);
          expected += 1 + push_beats(top, count);
        end
      quiesce("push frames");
      expect_beats("push frames", beats_before, expected);

      // skipped doublewords drain with no byte enabled
      aw_ready_pct = 100;
      w_ready_pct = 100;
      beats_before = w_beats;
      for (int t = 0; t < 4; t++) begin
        bit [31:0] block = stack_area(2'(t)) + 32'h1400 + 32'h80 * t;
        push_beat(2'(t), 2, block, {$urandom, $urandom}, 0);
        push_beat(2'(t), 3, block + 32'h18, {$urandom, $urandom}, 0);
        push_beat(2'(t), 2, block + 32'h2c, {$urandom, $urandom}, 1);
        push_beat(2'(t), 2, block + 32'h7c, {$urandom, $urandom}, 0);
        push_beat(2'(t), 2, block + 32'h44, {$urandom, $urandom}, 1);
      end
      quiesce("skipped doublewords");
      expect_beats("skipped doublewords", beats_before, 4 * (6 + 8));
      if (!strobe_seen[8'h00] || !strobe_seen[8'h0f] || !strobe_seen[8'hf0] || !strobe_seen[8'hff])
        fail("skipped doublewords: a strobe value of 00, 0f, f0 or ff never went out");

      // a store of another thread closes the open push, and its next beat opens a new entry
      beats_before = w_beats;
      push_beat(2, 2, stack_area(2) + 32'h1804, {$urandom, $urandom}, 0);
      store(3, 0, data_area(3) + 32'h7c1, {$urandom, $urandom});
      push_beat(2, 2, stack_area(2) + 32'h1808, {$urandom, $urandom}, 0);
      push_beat(2, 2, stack_area(2) + 32'h180c, {$urandom, $urandom}, 1);
      quiesce("push closed by a store");
      expect_beats("push closed by a store", beats_before, 3);

      // one flip in the strobes of the drain copy is corrected, two fail the beat
      beats_before = w_beats;
      for (int k = 0; k < 8; k++) begin
        bit [1:0] thread = 2'(k % 4);
        bit [31:0] row = data_area(thread) + 32'he00 + 32'h40 * k;
        inject(ARRAY_DRN, 64 + k);
        store(thread, 0, row + (k + 3) % 8, {$urandom, $urandom});
        quiesce("strobe bit added");
        inject(ARRAY_DRN, 64 + k);
        store(thread, 1, row + 8 + (k & 6), {$urandom, $urandom});
        quiesce("strobe bit removed");
      end
      inject(ARRAY_DRN, 66, 69);
      store(0, 2, data_area(0) + 32'hf00, {$urandom, $urandom});
      quiesce("two strobe bits");
      inject(ARRAY_DRN, 20, 71);
      store(1, 1, data_area(1) + 32'hf0a, {$urandom, $urandom});
      quiesce("a data bit and a strobe bit");
      expect_beats("strobe bits", beats_before, 18);
      check_counters();
      memory_check("strobes");
    endtask

    // PUSH AND POP
    task test_pushpop();
      program_regions();
      reorder = 1;
      aw_ready_pct = 85;
      w_ready_pct = 85;
      ar_ready_pct = 85;
      b_latency_min = 2;
      b_latency_max = 12;
      r_latency_min = 2;
      r_latency_max = 12;
      for (int size = 0; size < 2; size++)
        for (int offset = 0; offset < 16; offset++) begin
          bit [1:0] thread = 2'(offset % 4);
          int count = size == 0 ? 5 : 13;
          bit [31:0] top = stack_area(thread) + 32'h1000 + 32'h80 * offset + 4 * offset;
          push_frame(thread, top, count, 1'(offset >> 1), 1'(offset >> 2), size);
          pop(thread, top, rlist_of(count));
          fence(thread);
          pop(thread, top, rlist_of(count));
          if (offset % 4 == 3)
            quiesce("push and pop");
        end
      for (int rlist = 4; rlist < 16; rlist++)
        for (int t = 0; t < 4; t++)
          pop(2'(t), stack_area(2'(t)) + 32'h1000 + 4 * $urandom_range(300, 20), 4'(rlist));
      quiesce("every register list");

      // an open push, then another thread's device write and read
      push_beat(0, 2, stack_area(0) + 32'h600 - 12, {$urandom, $urandom}, 0);
      store(1, 2, device_area(1, 0), {$urandom, $urandom});
      load(1, 2, 0, device_area(1, 0));
      push_beat(0, 2, stack_area(0) + 32'h600 - 8, {$urandom, $urandom}, 0, 3);
      push_beat(0, 2, stack_area(0) + 32'h600 - 4, {$urandom, $urandom}, 1, 3);
      pop(0, stack_area(0) + 32'h600, 4'd6);
      quiesce("open push and a device access");

      // bubbles inside pushes, single registers, descending beats
      for (int t = 0; t < 4; t++) begin
        push_frame(2'(t), stack_area(2'(t)) + 32'h700, 1, 1, 0, 3);
        push_frame(2'(t), stack_area(2'(t)) + 32'h73c, 13, 0, 1, 3);
        pop(2'(t), stack_area(2'(t)) + 32'h700, 4'd4);
        pop(2'(t), stack_area(2'(t)) + 32'h73c, 4'd15);
      end
      quiesce("bubbles");
      bus_random();
      weight_push = 25;
      weight_pop = 25;
      random_traffic(900);
      quiesce("push and pop traffic");
      check_counters();
      memory_check("pushpop");
    endtask

    // RESETS
    // A read that a fabric reset may cut short.
    task ahb_probe(bit [11:0] address);
      bit [31:0] value, expected;
      bit response, known;
      ahb_access(0, address, 0, value, response);
      expected = scoreboard.register_value(address, known);
      if (!response && known && value != expected && address != 12'h040)
        fail($sformatf("AHB read of %03x gave %08x, expected %08x", address, value, expected));
    endtask

    task check_status(bit expected);
      bit [31:0] value;
      bit response;
      ahb_access(0, 12'h004, 0, value, response);
      if (response || value != {31'b0, expected})
        fail($sformatf("STATUS reads %08x response %0d, expected %0d", value, response, expected));
    endtask

    // A store and a load offered so that the first cycle of req_ready takes them.
    task first_cycle_after_core_reset();
      @(posedge rst_core_n);
      store(1, 2, data_area(1) + 32'h3f0, {$urandom, $urandom});
      load(1, 2, 0, data_area(1) + 32'h3f0);
      load(2, 2, 0, data_area(2) + 32'h3f0);
    endtask

    task core_reset_in_traffic(realtime length_ns);
      fork
        random_traffic(120);
        begin
          wait_cycles($urandom_range(250, 40));
          fork
            first_cycle_after_core_reset();
            reset_core(length_ns);
            if (length_ns >= 600.0) begin
              @(negedge rst_core_n);
              $display("core reset at %0t", $realtime);
              fabric_wait(4);
              check_status(1);
              ahb_expect(0, 12'h020, 0, 2, 1, 0);
              ahb_expect(1, 12'h100, 32'h40, 2, 1, 0);
              ahb_expect(0, 12'h000, 0, 2, 0, 32'h4c53_5501);
              if (rst_core_n)
                fail($sformatf("bench: the core reset ended before its AHB checks (%0t)", $realtime));
            end
          join
        end
      join
      quiesce("after a core reset");
      check_status(0);
      check_tables();
    endtask

    // Core-side registers answer OKAY once the fabric side has seen the end of the core reset.
    task core_reset_release_access();
      bit [31:0] value;
      bit response;
      reset_core(300.0);
      fabric_wait(7);
      ahb_access(0, 12'h020, 0, value, response);
      if (response)
        fail("CORR_FWD read 7 fabric cycles after the core reset ended with ERROR");
      check_status(0);
      wait_cycles(10);
    endtask

    task fabric_wait(int count);
      repeat (count) @(posedge clk_fabric);
    endtask

    // A core reset during an AHB write must not bring the write back afterwards.
    task core_reset_in_crossing(int offset, realtime length_ns);
      bit [31:0] value, rdata;
      bit response;
      bit [31:0] written = 32'h1234_5640 + (offset << 8);
      fork
        ahb_access(1, 12'h190, written, rdata, response);
        begin
          wait_cycles(offset);
          #($urandom_range(3000, 100) / 1000.0);
          rst_core_n = 1'b0;
          #(length_ns);
          rst_core_n = 1'b1;
        end
      join
      wait_ready();
      wait_cycles(30);
      ahb_read(12'h190, value);
      if (value != 0)
        fail($sformatf("core reset %0d cycles into an AHB write: REGION_BASE(9) is %08x, not its reset value", offset, value));
      scoreboard.shadow.write(9, 0, 0);
      wait_cycles(20);
      ahb_check(12'h190);
    endtask

    task test_reset_core();
      program_regions();
      bus_random();
      core_reset_in_traffic(160.0);
      program_regions();
      core_reset_in_traffic(230.0);
      program_regions();
      core_reset_in_traffic(700.0);
      bus_default();
      core_reset_release_access();
      for (int offset = 0; offset < 30; offset++)
        core_reset_in_crossing(offset, 160.0);
      program_regions();
      bus_random();
      random_traffic(200);
      quiesce("core reset run");
      check_counters();
      memory_check("reset_core");
    endtask

    // A fabric reset during an AHB write leaves the old or the new value, never a mix, and it stays.
    task fabric_reset_in_crossing(int offset, realtime length_ns);
      bit [31:0] old_value = 32'h5a5a_5a40 ^ (offset << 12);
      bit [31:0] new_value = ~old_value & 32'hffff_ffc0;
      bit [31:0] value, other, rdata;
      bit response;
      ahb_write(12'h194, old_value);
      ahb_write(12'h198, 32'h0000_0030);
      fork
        ahb_access(1, 12'h194, new_value, rdata, response);
        begin
          wait_cycles(offset);
          #($urandom_range(3000, 100) / 1000.0);
          rst_fabric_n = 1'b0;
          #(length_ns);
          rst_fabric_n = 1'b1;
        end
      join
      ahb_read(12'h004, value);
      ahb_read(12'h194, value);
      if (value != old_value && value != new_value)
        fail($sformatf("fabric reset %0d cycles into an AHB write: REGION_LIMIT(9) is %08x, neither %08x nor %08x",
                       offset, value, old_value, new_value));
      ahb_read(12'h198, other);
      if (other != 32'h30)
        fail($sformatf("fabric reset %0d cycles into an AHB write: REGION_CFG(9) became %08x", offset, other));
      scoreboard.shadow.write(9, 1, value);
      wait_cycles(40);
      ahb_check(12'h194);
      ahb_check(12'h190);
    endtask

    task test_reset_fabric();
      program_regions();
      bus_random();
      weight_fence = 0;
      fork
        random_traffic(900);
        begin
          for (int offset = 0; offset < 28; offset++)
            fabric_reset_in_crossing(offset, 160.0);
          for (int i = 0; i < 3; i++) begin
            fork
              foreach (status_registers[r])
                ahb_probe(status_registers[r]);
              begin
                fabric_wait($urandom_range(12, 1));
                reset_fabric(160.0 + 40.0 * i);
              end
            join
            ahb_expect(0, 12'h000, 0, 2, 0, 32'h4c53_5501);
            ahb_check(12'h200);
            check_status(0);
          end
          traffic_stop = 1;
        end
      join
      traffic_stop = 0;
      quiesce("fabric reset run");
      check_tables();
      check_counters();
      memory_check("reset_fabric");
    endtask

    task both_resets(realtime core_ns, realtime fabric_ns, realtime skew_ns);
      fork
        begin
          @(posedge clk_core);
          #1.1;
          rst_core_n = 1'b0;
          #(core_ns);
          rst_core_n = 1'b1;
        end
        begin
          #(skew_ns);
          rst_fabric_n = 1'b0;
          #(fabric_ns);
          rst_fabric_n = 1'b1;
        end
        first_cycle_after_core_reset();
        begin
          @(negedge rst_fabric_n);
          @(posedge rst_fabric_n);
          ahb_expect(0, 12'h000, 0, 2, 0, 32'h4c53_5501);
        end
      join
      quiesce("after both resets");
      check_status(0);
      check_tables();
      check_counters();
    endtask

    // The fabric side is released while the core domain is still held. From the first transfer that the master may
    // start, STATUS reads 1 and a core-side register answers ERROR, until the core reset ends.
    task fabric_release_first(realtime core_ns);
      ahb_item items[$];
      longint release_edge;
      fork
        begin
          @(posedge clk_core);
          #1.1;
          rst_core_n = 1'b0;
          #(core_ns);
          rst_core_n = 1'b1;
        end
        begin
          #(20.0);
          rst_fabric_n = 1'b0;
          #(160.0);
          rst_fabric_n = 1'b1;
          release_edge = fabric_edges;
          for (int i = 0; i < 6; i++) begin
            ahb_item item = new();
            item.address = i == 2 ? 12'h020 : 12'h004;
            items.push_back(item);
          end
          foreach (items[i])
            ahb_q.push_back(items[i]);
          foreach (items[i])
            while (!items[i].done && !items[i].aborted)
              @(posedge clk_fabric);
          if (rst_core_n)
            fail("bench: the core reset ended before the reads that it must answer");
          foreach (items[i]) begin
            if (items[i].address == 12'h004 && (items[i].response || items[i].rdata != 32'h1))
              fail($sformatf("STATUS read at fabric edge %0d after the fabric release, with the core in reset, gave %08x response %0d, expected 1",
                             items[i].started + 1 - release_edge, items[i].rdata, items[i].response));
            if (items[i].address == 12'h020 && !items[i].response)
              fail($sformatf("CORR_FWD read at fabric edge %0d after the fabric release answered OKAY with the core in reset",
                             items[i].started + 1 - release_edge));
          end
        end
        first_cycle_after_core_reset();
      join
      quiesce("after a fabric release ahead of the core");
      check_status(0);
      check_tables();
      check_counters();
    endtask

    // Scan mode hands both resets to their domains unsynchronized. It is left again while both
    // resets are low, so that neither domain sees its reset change.
    task scan_mode_resets();
      quiesce("before scan mode");
      scan_mode = 1'b1;
      fork
        reset_core(160.0);
        reset_fabric(160.0);
        first_cycle_after_core_reset();
      join
      fabric_wait(8);
      ahb_expect(0, 12'h000, 0, 2, 0, 32'h4c53_5501);
      check_status(0);
      program_regions();
      random_traffic(60);
      quiesce("scan mode traffic");
      check_tables();
      @(posedge clk_core);
      #1.3;
      rst_core_n = 1'b0;
      rst_fabric_n = 1'b0;
      #(100.0);
      scan_mode = 1'b0;
      #(100.0);
      rst_fabric_n = 1'b1;
      #(7.0);
      rst_core_n = 1'b1;
      wait_ready();
      fabric_wait(8);
      check_status(0);
      check_tables();
    endtask

    task test_reset_both();
      bus_random();

      // minimum length, each alone and both
      program_regions();
      fork
        random_traffic(100);
        begin
          wait_cycles(60);
          fork
            reset_core(160.0);
            first_cycle_after_core_reset();
          join
        end
      join
      quiesce("minimum core reset");
      check_tables();
      program_regions();
      fork
        random_traffic(100);
        begin
          wait_cycles(60);
          reset_fabric(160.0);
          ahb_expect(0, 12'h000, 0, 2, 0, 32'h4c53_5501);
          ahb_check(12'h100);
        end
      join
      quiesce("minimum fabric reset");
      both_resets(160.0, 160.0, 0.0);
      both_resets(160.0, 160.0, 55.0);
      both_resets(300.0, 160.0, 90.0);
      fabric_release_first(600.0);

      // random points of random traffic, apply and AHB accesses in flight
      for (int i = 0; i < 3; i++) begin
        program_regions();
        fork
          random_traffic(150);
          begin
            wait_cycles($urandom_range(200, 20));
            fork
              begin
                bit [31:0] rdata;
                bit response;
                ahb_access(1, 12'h128, {4'd8, 4'b1111}, rdata, response);
                ahb_access(1, 12'h008, 32'h1, rdata, response);
              end
              begin
                wait_cycles($urandom_range(30, 0));
                both_resets(160.0 + $urandom_range(200, 0), 160.0 + $urandom_range(200, 0), $urandom_range(120, 0));
              end
            join
          end
        join
        quiesce("random point");
      end
      scan_mode_resets();
      program_regions();
      random_traffic(100);
      quiesce("reset_both end");
      memory_check("reset_both");
    endtask

    // RANDOM
    task test_random();
      program_regions();
      bus_random();
      if (seed % 2 == 0) begin
        weight_push = 16;
        weight_pop = 16;
        weight_device = 12;
      end
      fork
        random_traffic(5000);
        begin
          for (int i = 0; i < 16; i++) begin
            wait_cycles($urandom_range(400, 100));
            bus_random();
            case (i % 3)
              0: check_counters();
              1: begin
                ahb_write(12'h118, {4'(i % 2 ? 14 : 10), 4'b1111});
                ahb_write(12'h008, 32'h1);
                wait_apply_done();
              end
              default: begin
                for (int r = 0; r < 6; r++)
                  ahb_check(12'h200 + 16 * r + 4 * (r % 3));
              end
            endcase
          end
        end
      join
      quiesce("random");
      check_tables();
      check_counters();
      memory_check("random");
    endtask

    // FULL READ TRACKER
    // Single-beat loads to distinct blocks every cycle, each R beat 30 edges after its AR, so that every
    // round trip is exactly 32 cycles. AR ready stays high, so a read that issues in cycle n transfers
    // its AR at edge n + 1, and a read whose last beat transfers at edge h frees its entry in cycle h + 1.
    localparam bit [31:0] FULL_DEVICE = 32'h4a00_0000;
    localparam int FULL_BEAT_EDGES = 30;

    bit watch_offers;
    bit offered_in[longint];
    int full_only_cases;         // the freed entry was its ID's only read, and the new read took that ID
    int full_linked_cases;       // the freed entry headed a longer list, and the new read took that ID

    task watch_requests();
      offered_in.delete();
      watch_offers = 1;
      fork
        while (watch_offers) begin
          @(negedge clk_core);
          #0.2;
          if (req_valid)
            offered_in[cyc] = 1;
        end
      join_none
    endtask

    task clear_read_logs();
      ar_log_id.delete();
      ar_log_address.delete();
      ar_log_cycle.delete();
      r_log_id.delete();
      r_log_cycle.delete();
    endtask

    // Every device_every-th load goes to the device region, the others to normal memory.
    task full_read_stream(int count, int device_every, bit [31:0] offset);
      for (int i = 0; i < count; i++) begin
        bit [1:0] thread = 2'(i % 4);
        keep_offering(4);
        if (device_every != 0 && i % device_every == 0)
          load(thread, 2, 0, FULL_DEVICE + 32'h40 * (i / device_every));
        else
          load(thread, 2, 0, data_area(thread) + offset + 32'h40 * (i / 4) + 4 * (i % 16));
      end
      wait_offered();
    endtask

    // Judges each cycle of the window from the AR and R logs, and returns the reads issued per cycle.
    function real full_read_check(string what, longint start, int window);
      longint issue[$];
      longint free[$];
      int by_id[16][$];
      int next_of[16];
      int issued = 0;
      int stalls = 0;
      int not_full = 0;
      int not_offered = 0;
      int late_beats = 0;
      string short_of[$];
      foreach (ar_log_cycle[i]) begin
        issue.push_back(ar_log_cycle[i] - 1);
        free.push_back(-1);
        by_id[ar_log_id[i]].push_back(i);
      end

      // The k-th last beat on an ID belongs to the k-th read on that ID.
      foreach (r_log_id[j]) begin
        int id = r_log_id[j];
        if (next_of[id] < by_id[id].size()) begin
          int i = by_id[id][next_of[id]];
          next_of[id]++;
          free[i] = r_log_cycle[j] + 1;
          if (r_log_cycle[j] - ar_log_cycle[i] != FULL_BEAT_EDGES)
            late_beats++;
        end
      end
      if (late_beats != 0)
        fail($sformatf("%s: %0d R beats did not transfer %0d edges after their AR", what, late_beats, FULL_BEAT_EDGES));

      for (longint c = start; c < start + window; c++) begin
        int valid = 0;
        int freed = -1;
        int taken = -1;
        int same_id = 0;
        foreach (issue[i])
          if (issue[i] < c && (free[i] < 0 || free[i] >= c))
            valid++;
        foreach (issue[i]) begin
          if (free[i] == c)
            freed = i;
          if (issue[i] == c)
            taken = i;
        end
        if (!offered_in.exists(c))
          not_offered++;
        if (valid != TRACKER) begin
          not_full++;
          if (not_full <= 3)
            short_of.push_back($sformatf("%s: %0d read entries valid in cycle %0d, expected %0d", what, valid, c, TRACKER));
        end
        if (taken >= 0)
          issued++;
        if (freed >= 0 && taken < 0) begin
          stalls++;
          if (stalls <= 3)
            fail($sformatf("%s: the read of ID %0d to %08x frees its entry in cycle %0d and no read issues", what,
                           ar_log_id[freed], ar_log_address[freed], c));
        end
        if (freed >= 0 && taken >= 0 && ar_log_id[freed] == ar_log_id[taken]) begin
          foreach (issue[i])
            if (ar_log_id[i] == ar_log_id[freed] && issue[i] < c && (free[i] < 0 || free[i] >= c))
              same_id++;
          if (same_id == 1)
            full_only_cases++;
          else
            full_linked_cases++;
        end
      end
      if (stalls > 3)
        fail($sformatf("%s: %0d cycles in all freed a read entry and issued no read", what, stalls));
      foreach (short_of[i])
        fail(short_of[i]);
      if (not_full > 3)
        fail($sformatf("%s: %0d cycles in all had fewer than %0d read entries valid", what, not_full, TRACKER));
      if (not_offered != 0)
        fail($sformatf("%s: no load offered in %0d of %0d cycles", what, not_offered, window));
      $display("%s: %0d reads issued in %0d cycles from cycle %0d, %0d cycles freed an entry without an issue", what,
               issued, window, start, stalls);
      return 100.0 * issued / window;
    endfunction

    task test_full_reads();
      real rate;
      bus_default();
      r_latency_min = FULL_BEAT_EDGES - 1;
      r_latency_max = FULL_BEAT_EDGES - 1;
      full_only_cases = 0;
      full_linked_cases = 0;
      quiesce("full reads start");

      // the goal's window, normal memory only
      clear_read_logs();
      watch_requests();
      full_read_stream(800, 0, 32'h4000);
      quiesce("full reads");
      rate = full_read_check("full reads", ar_log_cycle[100], 600);
      if (full_linked_cases == 0)
        fail("full reads: no read took the ID of an entry that freed with a younger read on that ID");

      // Every 32nd read goes to a device region, whose fixed ID then has exactly that one read
      // outstanding when it frees, and the next device read takes the same ID at the same edge.
      set_region(0, FULL_DEVICE, FULL_DEVICE + 32'h3fc0, {4'd12, 4'b1111});
      apply_table();
      clear_read_logs();
      full_read_stream(450, TRACKER, 32'h8000);
      quiesce("full reads with a device ID");
      void'(full_read_check("full reads with a device ID", ar_log_cycle[64], 320));
      watch_offers = 0;
      if (full_only_cases == 0)
        fail("full reads: no read took the ID of an entry that freed as the only read on that ID");
      $display("full reads: %0d frees of an ID's only read and %0d of a longer list's head met a read on the same ID",
               full_only_cases, full_linked_cases);
      set_region(0, 0, 0, 8'h00);
      apply_table();
      memory_check("full reads");
      $display("FIGURE full_read_rate_pct %0.1f", rate);
    endtask

    // ID CHOICE BY BUSY COUNTS
    // Responses are held back while the IDs below are chosen, so no ID frees in between.
    localparam bit [31:0] ID_DEVICES = 32'h4d00_0000;

    task expect_ids(string what, int seen[$], bit [31:0] addresses[$], int expected[$]);
      if (seen.size() != expected.size()) begin
        fail($sformatf("%s: %0d accesses on the bus, expected %0d", what, seen.size(), expected.size()));
        return;
      end
      foreach (expected[i])
        if (seen[i] != expected[i])
          fail($sformatf("%s: access %0d to %08x took ID %0d, expected %0d", what, i, addresses[i], seen[i], expected[i]));
    endtask

    task wait_for(string what, ref int count_now[$], input int count);
      int waited = 0;
      while (count_now.size() < count && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      if (count_now.size() < count)
        fail($sformatf("%s: %0d accesses on the bus, expected %0d", what, count_now.size(), count));
    endtask

    // With devices on IDs 0 to 3, normal IDs 4 to 15 each take a store, a second store to the same block
    // puts a second write on every normal ID but the one named, and a store to a new block must take that one.
    task write_counts(int single);
      bit [31:0] area = data_area(0) + 32'h6000 + 32'h800 * (single - 14);
      int ids[$];
      aw_log_id.delete();
      aw_log_address.delete();
      for (int id = 4; id < 16; id++) begin
        store(0, 2, area + 32'h40 * id, {$urandom, $urandom});
        ids.push_back(id);
      end
      for (int id = 4; id < 16; id++)
        if (id != single) begin
          store(0, 2, area + 32'h40 * id + 8, {$urandom, $urandom});
          ids.push_back(id);
        end
      store(0, 2, area + 32'h400, {$urandom, $urandom});
      ids.push_back(single);
      quiesce("write counts");
      expect_ids($sformatf("writes with ID %0d least busy", single), aw_log_id, aw_log_address, ids);
    endtask

    task test_id_choice();
      int ids[$];
      bus_default();
      quiesce("ID choice start");

      // reads: ID 15 has one outstanding and every other ID two, so a read to a new block takes ID 15
      r_latency_min = 300;
      r_latency_max = 300;
      clear_read_logs();
      for (int i = 0; i < TRACKER; i++) begin
        load(2'(i % 4), 2, 0, data_area(2'(i % 4)) + 32'h5000 + 32'h40 * i);
        ids.push_back(i < 16 ? i : i < 31 ? i - 16 : 15);
      end
      quiesce("reads held back");
      expect_ids("reads held back", ar_log_id, ar_log_address, ids);
      r_latency_min = 3;
      r_latency_max = 3;

      // writes: every ID, then the lowest seven again; then only ID 14's B returns, so ID 14 is the one
      // idle ID for a store to a new block
      b_latency_min = 300;
      b_latency_max = 300;
      aw_log_id.delete();
      aw_log_address.delete();
      ids.delete();
      for (int i = 0; i < SB_ENTRIES - 1; i++) begin
        store(2'(i % 4), 2, data_area(2'(i % 4)) + 32'h5800 + 32'h40 * i, {$urandom, $urandom});
        ids.push_back(i < 16 ? i : i - 16);
      end
      wait_for("writes held back", aw_log_id, SB_ENTRIES - 1);
      wait_cycles(10);
      if (b_wait[14].size() != 1)
        fail($sformatf("bench: %0d writes on ID 14 wait for their B, expected 1", b_wait[14].size()));
      else begin
        b_wait[14][0].due = cyc;
        while (b_wait[14].size() != 0)
          @(posedge clk_core);
      end
      store(3, 2, data_area(3) + 32'h5800 + 32'h40 * (SB_ENTRIES - 1), {$urandom, $urandom});
      ids.push_back(14);
      quiesce("writes held back");
      expect_ids("writes held back", aw_log_id, aw_log_address, ids);

      // writes, the least busy normal ID not idle
      for (int i = 0; i < 4; i++)
        set_region(i, ID_DEVICES + 32'h1000 * i, ID_DEVICES + 32'h1000 * i, {4'(i), 4'b1111});
      apply_table();
      write_counts(15);
      write_counts(14);
      for (int i = 0; i < 4; i++)
        ahb_write(12'h108 + 16 * i, 0);
      apply_table();
      b_latency_min = 4;
      b_latency_max = 4;
      memory_check("ID choice");
    endtask

    // APPLY EDGE CASES
    // The copy of an apply waits for an empty tracker, so a read held on the bus sets the copy edge. A
    // held read transfers its R beat HOLD_EDGES after its AR, and an apply crosses in between. Operations
    // that wait in issue over the copy issue in the cycle after the copy edge E, so their AR shows at
    // edge E + 2 (their AW at E + 5), while an operation that was not held shows 2 (5) edges after its
    // acceptance. The held ones therefore give E, and each sweep point is judged against it.
    localparam bit [31:0] PROBE_AREA = 32'h4c00_0000;
    localparam int HOLD_EDGES = 60;

    task offer_at(longint target, bit write, bit [31:0] address);
      do begin
        @(negedge clk_core);
        #0.2;
      end while (cyc < target - 1);
      if (cyc != target - 1)
        fail($sformatf("bench: operation for edge %0d offered late, in cycle %0d", target, cyc + 1));
      if (write)
        store(1, 2, address, {$urandom, $urandom});
      else
        load(1, 2, 0, address);
    endtask

    // Region 2 maps the probe area as a device on ID 3, and region 1 above it as a device on ID 12. Each
    // apply turns region 1 on or off, so that the probe's region and ID change at the copy.
    task apply_sweep(bit write);
      int lag_free = write ? 5 : 2;
      int points = 8;
      longint lag[$];
      int new_id[$];
      longint copy_offset = -1000;
      int held = 0;
      int at_copy = 0;
      string kind = "load";
      if (write)
        kind = "store";
      set_region(2, PROBE_AREA, PROBE_AREA + 32'hfc0, {4'd3, 4'b1111});
      set_region(1, PROBE_AREA, PROBE_AREA + 32'hfc0, 8'h00);
      apply_table();
      r_latency_min = HOLD_EDGES - 1;
      r_latency_max = HOLD_EDGES - 1;
      b_latency_min = 4;
      b_latency_max = 4;
      for (int j = 0; j < points; j++) begin
        int k = j - 3;
        bit enable = j % 2 == 0;
        bit [31:0] address = PROBE_AREA + 32'h40 * j + 4 * (j % 16);
        int first_ar = ar_log_cycle.size();
        longint beat_edge, accept_edge, bus_edge;
        int bus_id = -1;
        ahb_write(12'h118, enable ? {4'd12, 4'b1111} : 32'h0);
        load(0, 2, 0, data_area(0) + 32'h7000 + 32'h40 * j);
        wait_for("holding read", ar_log_id, first_ar + 1);
        beat_edge = ar_log_cycle[first_ar] + HOLD_EDGES;
        ahb_write(12'h008, 32'h1);
        if (cyc >= beat_edge + k - 2)
          fail($sformatf("bench: the apply crossed in cycle %0d, too late for acceptance at edge %0d", cyc, beat_edge + k));
        offer_at(beat_edge + k, write, address);
        wait_offered();
        accept_edge = last_accept_cycle;
        wait_apply_done();
        quiesce("apply sweep");
        if (accept_edge != beat_edge + k)
          fail($sformatf("bench: probe accepted at edge %0d, expected %0d", accept_edge, beat_edge + k));
        if (write) begin
          foreach (aw_log_address[i])
            if (aw_log_address[i] == address) begin
              bus_id = aw_log_id[i];
              bus_edge = aw_log_cycle[i];
            end
        end else begin
          foreach (ar_log_address[i])
            if (ar_log_address[i] == address) begin
              bus_id = ar_log_id[i];
              bus_edge = ar_log_cycle[i];
            end
        end
        new_id.push_back(enable ? 12 : 3);
        if (bus_id < 0) begin
          fail($sformatf("apply sweep: no %s for the probe to %08x", write ? "AW" : "AR", address));
          lag.push_back(0);
          continue;
        end
        if (bus_id != new_id[j])
          fail($sformatf("apply sweep: %s accepted %0d edges after the held beat took ID %0d, expected %0d of the new table",
                         kind, k, bus_id, new_id[j]));
        lag.push_back(bus_edge - accept_edge);
        if (lag[j] > lag_free) begin
          held++;
          if (copy_offset == -1000)
            copy_offset = bus_edge - lag_free - beat_edge;
          else if (bus_edge - lag_free - beat_edge != copy_offset)
            fail($sformatf("apply sweep: a held %s issued after a copy %0d edges after the held beat, another after %0d",
                           kind, bus_edge - lag_free - beat_edge, copy_offset));
        end else if (lag[j] < lag_free) begin
          fail($sformatf("apply sweep: %s on the bus %0d edges after its acceptance", write ? "AW" : "AR", lag[j]));
        end
      end

      // Every point before the copy edge waits for it; the one at the copy edge issues right after it.
      for (int j = 0; j < points; j++) begin
        int k = j - 3;
        if (k < copy_offset && lag[j] == lag_free)
          fail($sformatf("apply sweep: %s accepted %0d edges after the held beat, before the copy at %0d, was not held",
                         kind, k, copy_offset));
        if (k >= copy_offset && lag[j] != lag_free)
          fail($sformatf("apply sweep: %s accepted %0d edges after the held beat, at or after the copy at %0d, was held",
                         kind, k, copy_offset));
        if (k == copy_offset)
          at_copy++;
      end
      if (held == 0 || at_copy == 0)
        fail($sformatf("apply sweep: %0d %ss held and %0d entering at the copy edge; each must occur", held,
                       kind, at_copy));
      $display("apply sweep of %ss: copy %0d edges after the held beat, %0d held, %0d accepted at the copy edge",
               kind, copy_offset, held, at_copy);
      ahb_write(12'h118, 0);
      ahb_write(12'h128, 0);
      apply_table();
    endtask

    // A pop of two pieces, the second behind a store of its thread whose B is held back, waits at its second
    // piece while an apply crosses. The copy waits for that store, so the second piece issues after it,
    // under a table that takes read permission from its block or makes it a device on ID 7.
    task pop_second_piece(bit device);
      bit [1:0] thread = 2;
      bit [31:0] top = stack_area(thread) + 32'h918;
      bit [31:0] first = stack_area(thread) + 32'h8e0;
      bit [31:0] second = stack_area(thread) + 32'h900;
      int faults[$];
      set_region(3, second, second, device ? {4'd7, 4'b1111} : 8'b0000_0101);
      b_latency_min = 250;
      b_latency_max = 250;
      r_latency_min = 3;
      r_latency_max = 3;
      clear_read_logs();
      wb_log_thread.delete();
      wb_log_fault.delete();
      store(thread, 2, second + 8, {$urandom, $urandom});
      pop(thread, top, 4'd15);
      wait_offered();
      wait_cycles(30);
      if (ar_log_address.size() != 1 || ar_log_address[0] != first)
        fail($sformatf("bench: %0d ARs before the apply, expected the first piece's alone", ar_log_address.size()));
      ahb_write(12'h008, 32'h1);
      if (scoreboard.entries[thread].size() == 0)
        fail("bench: the store completed before the apply crossed");
      scoreboard.follow_active_table();
      wait_apply_done();
      quiesce("pop at its second piece");
      b_latency_min = 4;
      b_latency_max = 4;

      foreach (wb_log_thread[i])
        if (wb_log_thread[i] == thread)
          faults.push_back(wb_log_fault[i]);
      if (faults.size() != 7)
        fail($sformatf("pop at its second piece: %0d writeback beats, expected 7", faults.size()));
      else
        foreach (faults[i])
          if (faults[i] != (i >= 4 && !device))
            fail($sformatf("pop at its second piece: beat %0d fault %0d, expected %0d", i, faults[i], i >= 4 && !device));
      if (device && (ar_log_address.size() != 2 || ar_log_address[1] != second || ar_log_id[1] != 7))
        fail("pop at its second piece: the second piece did not read on ID 7 of the new device region");
      if (!device && ar_log_address.size() != 1)
        fail("pop at its second piece: the second piece read memory without permission");
      ahb_write(12'h108 + 16 * 3, 0);
      apply_table();
    endtask

    task test_apply_cases();
      bus_default();
      for (int i = 0; i < 15; i++)
        ahb_write(12'h108 + 16 * i, 0);
      set_region(15, 0, 32'hffff_ffc0, 8'b0000_0111);
      apply_table();
      quiesce("apply cases start");
      pop_second_piece(0);
      pop_second_piece(1);
      apply_sweep(0);
      apply_sweep(1);
      check_tables();
      memory_check("apply cases");
    endtask

    // A list of names separated by commas runs the tests in turn.
    task run_test();
      string names[$];
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[i])
        run_one(names[i]);
    endtask

    task run_one(string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "forward": test_forward();
        "ordering": test_ordering();
        "regions": test_regions();
        "ecc": test_ecc();
        "pushpop": test_pushpop();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "reset_both": test_reset_both();
        "random": test_random();
        "strobes": test_strobes();
        "full_reads": test_full_reads();
        "id_choice": test_id_choice();
        "apply_cases": test_apply_cases();
        default: fail($sformatf("no test named %s", name));
      endcase
      quiesce("end of test");
    endtask

  endclass
