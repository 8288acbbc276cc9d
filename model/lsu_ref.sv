package lsu_ref_pkg;

  localparam int SB_ENTRIES = 24;
  localparam int ROB_SLOTS = 64;
  localparam int TRACKER = 32;

  localparam bit [1:0] OP_LOAD = 2'd0;
  localparam bit [1:0] OP_STORE = 2'd1;
  localparam bit [1:0] OP_PUSH = 2'd2;
  localparam bit [1:0] OP_POP = 2'd3;

  localparam int ARRAY_FWD = 0;
  localparam int ARRAY_DRN = 1;
  localparam int ARRAY_ROB = 2;

  // ERROR REPORTING
  int unsigned errors;
  int unsigned max_errors = 25;
  longint cycle;

  function automatic void fail(string what);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // MEMORY CONTENTS AND BUS ERROR AREAS
  function automatic bit [7:0] init_byte(bit [31:0] address);
    bit [31:0] hash;
    hash = (address ^ (address >> 13)) * 32'h9e3779b1;
    return hash[31:24] ^ hash[11:4];
  endfunction

  // Reads in this page fail on odd doublewords, SLVERR or DECERR by address bit 6.
  function automatic bit [1:0] read_response(bit [31:0] address);
    if (address[31:12] == 20'h70000 && address[3])
      return address[6] ? 2'b11 : 2'b10;
    return 2'b00;
  endfunction

  // Writes to the lower half of this page fail.
  function automatic bit [1:0] write_response(bit [31:0] address);
    if (address[31:12] == 20'h70010 && !address[11])
      return address[6] ? 2'b11 : 2'b10;
    return 2'b00;
  endfunction

  // Stores here become AHB writes to the unit's own slave.
  function automatic bit is_bridge(bit [31:0] address);
    return address[31:12] == 20'h4f000;
  endfunction

  class memory;
    bit [7:0] bytes[bit [31:0]];

    function bit [7:0] get(bit [31:0] address);
      if (bytes.exists(address))
        return bytes[address];
      return init_byte(address);
    endfunction

    function void put(bit [31:0] address, bit [7:0] value);
      bytes[address] = value;
    endfunction

    function bit [63:0] doubleword(bit [31:0] address);
      bit [63:0] value;
      for (int i = 0; i < 8; i++)
        value[8*i +: 8] = get({address[31:3], 3'b000} + i);
      return value;
    endfunction

    function void copy_from(memory other);
      bytes = other.bytes;
    endfunction
  endclass

  // REGION TABLE
  class region_table;
    bit [31:0] base[16];
    bit [31:0] limit[16];
    bit [31:0] config_word[16];

    function void reset();
      for (int i = 0; i < 16; i++) begin
        base[i] = 0;
        limit[i] = 0;
        config_word[i] = 0;
      end
      limit[15] = 32'hffff_ffc0;
      config_word[15] = 32'h7;
    endfunction

    function void copy_from(region_table other);
      base = other.base;
      limit = other.limit;
      config_word = other.config_word;
    endfunction

    function bit [15:0] device_ids();
      bit [15:0] ids = 0;
      for (int i = 0; i < 16; i++)
        if (config_word[i][0] && config_word[i][3])
          ids[config_word[i][7:4]] = 1'b1;
      return ids;
    endfunction

    // Returns the IDs that the access may use; fault when none applies.
    function void lookup(bit [31:0] address, bit write, output bit fault, output bit device, output bit [15:0] ids);
      int hit = -1;
      fault = 1'b0;
      device = 1'b0;
      ids = 0;
      for (int i = 0; i < 16 && hit < 0; i++)
        if (config_word[i][0] && base[i][31:6] <= address[31:6] && address[31:6] <= limit[i][31:6])
          hit = i;
      if (hit < 0) begin
        fault = 1'b1;
        return;
      end
      if (write ? !config_word[hit][2] : !config_word[hit][1]) begin
        fault = 1'b1;
        return;
      end
      device = config_word[hit][3];
      if (device)
        ids[config_word[hit][7:4]] = 1'b1;
      else
        ids = ~device_ids();
      if (ids == 0)
        fault = 1'b1;
    endfunction

    function bit [31:0] read(int index, int field);
      case (field)
        0: return {base[index][31:6], 6'b0};
        1: return {limit[index][31:6], 6'b0};
        default: return {24'b0, config_word[index][7:0]};
      endcase
    endfunction

    function void write(int index, int field, bit [31:0] value);
      case (field)
        0: base[index] = {value[31:6], 6'b0};
        1: limit[index] = {value[31:6], 6'b0};
        default: config_word[index] = {24'b0, value[7:0]};
      endcase
    endfunction
  endclass

  // RECORDS
  typedef class rd_rec;

  class wb_rec;
    int unsigned seq;
    bit [1:0] thread;
    bit fault;
    bit pop_done;
    bit we0;
    bit we1;
    bit [4:0] rd0;
    bit [4:0] rd1;
    bit [31:0] data0;
    bit [31:0] data1;
    bit either0;                 // data0 may also be other0
    bit [31:0] other0;
    int slot;                    // ROB row
    longint accept_cycle;
    longint r_cycle = -1;
    bit forwarded;
    rd_rec paired_read;          // an AR of its word taken for it, though a later load's may be the one
    rd_rec paired_later;         // that later load's read
  endclass

  class rd_rec;
    int unsigned seq;
    bit [1:0] thread;
    bit [31:0] address;
    bit [7:0] len;
    bit [2:0] size;
    bit device;
    bit [15:0] ids;
    bit optional;
    bit is_pop;
    bit [31:0] frame_low;
    bit [31:0] frame_top;
    bit [3:0] id;
    int beats_seen;
    longint ar_cycle;
    wb_rec beats[$];
  endclass

  class wr_rec;
    int unsigned seq;
    int unsigned last_seq;
    bit [1:0] thread;
    bit device;
    bit [15:0] ids;
    bit single;
    bit [2:0] size;
    bit [31:0] single_address;
    bit [31:0] block;
    bit [63:0] data[8];
    bit [7:0] strobe[8];
    bit [7:0] kill;
    bit closed;
    bit dropped;
    bit sent;
    bit complete;
    bit will_fail;
    int entry;
    bit [3:0] id;
    longint aw_cycle;
    longint b_cycle = -1;
    int w_beats;
    int fwd_poison;              // flipped bits in the forwarding copy of row fwd_poison_row
    int fwd_poison_dw;

    function int low_dw();
      for (int i = 0; i < 8; i++)
        if (strobe[i] != 0)
          return i;
      return 0;
    endfunction

    function int high_dw();
      for (int i = 7; i >= 0; i--)
        if (strobe[i] != 0)
          return i;
      return 0;
    endfunction

    function bit [31:0] aw_address();
      if (single)
        return single_address;
      return block | (low_dw() << 3);
    endfunction

    function bit [7:0] aw_len();
      if (single)
        return 0;
      return high_dw() - low_dw();
    endfunction

    function bit [2:0] aw_size();
      return single ? size : 3'd3;
    endfunction

    function bit covers_word(int word);
      bit [7:0] lanes = strobe[word >> 1];
      return word[0] ? lanes[7:4] != 0 : lanes[3:0] != 0;
    endfunction
  endclass

  class pend_rec;
    longint accept_cycle;
    wr_rec entry;
    bit dropped;
    int unsigned seq;
    longint done_cycle = -1;
  endclass

  class failure_rec;
    longint at;
    bit late;                    // set at issue, which may come any time after acceptance
    int state;                   // 0 unreported, 1 maybe merged, 2 reported
  endclass

  // THE MODEL
  class lsu_ref;
    memory bus_mem = new();
    memory arch_mem = new();
    region_table active = new();
    region_table shadow = new();
    region_table previous = new();
    bit window;

    int unsigned seq;
    wb_rec wbq[4][$];
    rd_rec arq[$];
    rd_rec rd_out[16][$];
    wr_rec awq[$];
    wr_rec wq[$];
    wr_rec wr_out[16][$];
    wr_rec entries[4][$];
    wr_rec open_piece;
    pend_rec pend[4][$];
    failure_rec failures[4][$];
    int rob_next[4];
    int sb_alloc;
    int unsigned issued_seq;
    int w_beat_index;

    // ECC state
    bit [31:0] inject_value;
    int corrected[3];
    int uncorrectable[3];
    bit [31:0] ecc_last;
    int reports;
    int reports_thread[4];

    // statistics
    int wb_beats;
    int forwarded_loads;
    int read_count;
    int write_count;
    longint last_fwd_latency = -1;
    longint last_read_latency = -1;
    longint max_fwd_latency = -1;
    longint max_read_latency = -1;
    bit measure_latency;
    int fwd_latency_exact;       // every forwarded load takes exactly this many cycles, 0 for any
    bit trace;
    bit either_memory;           // loads may see memory as performed instead of in program order
    longint last_store_cycle;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      active.reset();
      shadow.reset();
      previous.reset();
      window = 0;
      for (int t = 0; t < 4; t++) begin
        wbq[t].delete();
        entries[t].delete();
        pend[t].delete();
        failures[t].delete();
        rob_next[t] = 0;
      end
      arq.delete();
      awq.delete();
      wq.delete();
      for (int i = 0; i < 16; i++) begin
        rd_out[i].delete();
        wr_out[i].delete();
      end
      open_piece = null;
      sb_alloc = 0;
      w_beat_index = 0;
      inject_value = 0;
      for (int a = 0; a < 3; a++) begin
        corrected[a] = 0;
        uncorrectable[a] = 0;
      end
      ecc_last = 0;
      reports = 0;
      arch_mem.copy_from(bus_mem);
    endfunction

    // REGION OUTCOME, OLD OR NEW TABLE WHILE AN APPLY IS PENDING
    function void region(bit [31:0] address, bit write, output bit fault, output bit device, output bit [15:0] ids);
      bit fault_b, device_b;
      bit [15:0] ids_b;
      active.lookup(address, write, fault, device, ids);
      if (!window)
        return;
      previous.lookup(address, write, fault_b, device_b, ids_b);
      if (fault != fault_b || device != device_b)
        fail($sformatf("bench: access to %08x has no single outcome while an apply is pending", address));
      ids |= ids_b;
    endfunction

    function bit ambiguous(bit [31:0] address, bit write);
      bit fault_a, device_a, fault_b, device_b;
      bit [15:0] ids_a, ids_b;
      if (!window)
        return 0;
      active.lookup(address, write, fault_a, device_a, ids_a);
      previous.lookup(address, write, fault_b, device_b, ids_b);
      return fault_a != fault_b || device_a != device_b;
    endfunction

    // Operations accepted before the request may still issue after the copy, with the new table.
    function void apply_requested();
      bit fault, device;
      bit [15:0] ids;
      previous.copy_from(active);
      active.copy_from(shadow);
      window = 1;
      foreach (arq[i]) begin
        active.lookup(arq[i].address, 0, fault, device, ids);
        if (!fault && device == arq[i].device)
          arq[i].ids |= ids;
      end
      foreach (awq[i]) begin
        active.lookup(awq[i].block, 1, fault, device, ids);
        if (!fault && device == awq[i].device)
          awq[i].ids |= ids;
      end
    endfunction

    function void apply_seen();
      window = 0;
    endfunction

    // Accesses that wait in issue while an apply is pending issue after the copy under the new table.
    // The bench calls this after the request has crossed, where it knows that no access still queued
    // here had issued.
    function void follow_active_table();
      rd_rec kept[$];
      foreach (arq[i]) begin
        rd_rec r = arq[i];
        bit fault, device;
        bit [15:0] ids;
        if (r.optional) begin
          kept.push_back(r);
          continue;
        end
        active.lookup(r.address, 0, fault, device, ids);
        if (fault) begin
          foreach (r.beats[k]) begin
            r.beats[k].fault = 1;
            r.beats[k].we0 = 0;
            r.beats[k].we1 = 0;
          end
        end else begin
          r.device = device;
          r.ids = ids;
          kept.push_back(r);
        end
      end
      arq = kept;
      foreach (awq[i]) begin
        bit fault, device;
        bit [15:0] ids;
        active.lookup(awq[i].block, 1, fault, device, ids);
        if (fault)
          fail($sformatf("bench: buffered store to %08x would fault under the new table", awq[i].aw_address()));
        awq[i].device = device;
        awq[i].ids = ids;
      end
    endfunction

    // ACCEPTANCE
    function void accept(bit [1:0] thread, bit [1:0] op, bit [1:0] size, bit sign, bit [31:0] address,
                         bit [63:0] wdata, bit [4:0] rd, bit [3:0] rlist, bit last, longint at);
      seq++;
      if (open_piece != null)
        if (!(op == OP_PUSH && thread == open_piece.thread))
          close_piece();
      case (op)
        OP_LOAD: do_load(thread, size, sign, address, rd, at);
        OP_STORE: do_store(thread, size, address, wdata, at);
        OP_PUSH: do_push(thread, size, address, wdata, last, at);
        default: do_pop(thread, address, rlist, at);
      endcase
    endfunction

    function int take_slot(bit [1:0] thread);
      int row = thread * ROB_SLOTS + rob_next[thread];
      rob_next[thread] = (rob_next[thread] + 1) % ROB_SLOTS;
      return row;
    endfunction

    function bit [31:0] arch_word(bit [31:0] address);
      bit [31:0] value;
      for (int i = 0; i < 4; i++)
        value[8*i +: 8] = arch_mem.get(address + i);
      return value;
    endfunction

    function wr_rec youngest_match(bit [1:0] thread, bit [31:0] address);
      for (int i = entries[thread].size() - 1; i >= 0; i--) begin
        wr_rec e = entries[thread][i];
        if (!e.complete && !e.dropped && e.block == {address[31:6], 6'b0} && e.covers_word(address[5:2]))
          return e;
      end
      return null;
    endfunction

    function void record_ecc(int array, int flips, int row);
      if (flips == 1)
        corrected[array]++;
      else
        uncorrectable[array]++;
      ecc_last = {1'b1, 20'b0, flips != 1, array[1:0], row[7:0]};
    endfunction

    function int inject_flips();
      return int'(inject_value[7]) + int'(inject_value[15]);
    endfunction

    function bit inject_armed(int array);
      return inject_value[31] && inject_value[17:16] == array[1:0] && inject_flips() != 0;
    endfunction

    function void do_load(bit [1:0] thread, bit [1:0] size, bit sign, bit [31:0] address, bit [4:0] rd, longint at);
      wb_rec rec = new();
      bit fault, device;
      bit [15:0] ids;
      int bytes = 1 << size;
      bit [31:0] word, value;
      wr_rec match;
      rec.seq = seq;
      rec.thread = thread;
      rec.accept_cycle = at;
      rec.slot = take_slot(thread);
      fault = size == 3 || (address & (bytes - 1)) != 0;
      if (!fault)
        region(address, 0, fault, device, ids);
      if (fault || read_response(address) != 0) begin
        rec.fault = 1;
      end else begin
        word = arch_word({address[31:2], 2'b00});
        value = word >> (8 * address[1:0]);
        if (size == 0)
          value = sign ? {{24{value[7]}}, value[7:0]} : {24'b0, value[7:0]};
        else if (size == 1)
          value = sign ? {{16{value[15]}}, value[15:0]} : {16'b0, value[15:0]};
        rec.we0 = 1;
        rec.rd0 = rd;
        rec.data0 = value;
        if (either_memory) begin
          bit [31:0] performed;
          for (int i = 0; i < 4; i++)
            performed[8*i +: 8] = bus_mem.get({address[31:2], 2'b00} + i);
          performed = performed >> (8 * address[1:0]);
          if (size == 0)
            performed = sign ? {{24{performed[7]}}, performed[7:0]} : {24'b0, performed[7:0]};
          else if (size == 1)
            performed = sign ? {{16{performed[15]}}, performed[15:0]} : {16'b0, performed[15:0]};
          rec.either0 = 1;
          rec.other0 = performed;
        end
      end
      wbq[thread].push_back(rec);
      if (trace)
        $display("cycle %0d: model load t%0d %08x fault %0d device %0d ids %04x window %0d", cycle, thread, address, fault, device, ids, window);
      if (fault)
        return;

      match = device ? null : youngest_match(thread, address);
      if (match != null) begin
        bit covered = 1;
        for (int b = 0; b < bytes; b++)
          if (!match.strobe[address[5:3]][address[2:0] + b])
            covered = 0;
        if (covered) begin
          rec.forwarded = 1;
          forwarded_loads++;
          if (match.fwd_poison != 0 && match.fwd_poison_dw == address[5:3]) begin
            record_ecc(ARRAY_FWD, match.fwd_poison, match.entry * 8 + address[5:3]);
            if (match.fwd_poison > 1) begin
              rec.fault = 1;
              rec.we0 = 0;
            end
          end
        end
      end
      if (!rec.forwarded && inject_armed(ARRAY_ROB)) begin
        record_ecc(ARRAY_ROB, inject_flips(), rec.slot);
        inject_value[31] = 0;
        if (inject_flips() > 1) begin
          rec.fault = 1;
          rec.we0 = 0;
        end
      end
      begin
        rd_rec r = new();
        r.seq = seq;
        r.thread = thread;
        r.address = address;
        r.len = 0;
        r.size = size;
        r.device = device;
        r.ids = ids;
        r.optional = rec.forwarded;
        r.beats.push_back(rec);
        arq.push_back(r);
      end
    endfunction

    function void add_pend(bit [1:0] thread, wr_rec e, bit dropped, longint at);
      pend_rec p = new();
      p.accept_cycle = at;
      p.entry = e;
      p.dropped = dropped;
      p.seq = seq;
      pend[thread].push_back(p);
    endfunction

    function wr_rec new_entry(bit [1:0] thread, bit [31:0] address, bit device, bit [15:0] ids);
      wr_rec e = new();
      e.seq = seq;
      e.last_seq = seq;
      e.thread = thread;
      e.block = {address[31:6], 6'b0};
      e.device = device;
      e.ids = ids;
      e.entry = sb_alloc % SB_ENTRIES;
      sb_alloc++;
      awq.push_back(e);
      wq.push_back(e);
      entries[thread].push_back(e);
      return e;
    endfunction

    // Bits flipped at the next write of either store-buffer copy.
    function void poison_row(wr_rec e, int dw);
      if (inject_armed(ARRAY_FWD)) begin
        e.fwd_poison = inject_flips();
        e.fwd_poison_dw = dw;
        inject_value[31] = 0;
      end else if (inject_armed(ARRAY_DRN)) begin
        record_ecc(ARRAY_DRN, inject_flips(), e.entry * 8 + dw);
        if (inject_flips() > 1)
          e.kill[dw] = 1;
        inject_value[31] = 0;
      end
    endfunction

    function void do_store(bit [1:0] thread, bit [1:0] size, bit [31:0] address, bit [63:0] wdata, longint at);
      bit fault, device;
      bit [15:0] ids;
      int bytes = 1 << size;
      wr_rec e;
      int dw = address[5:3];
      fault = size == 3 || (address & (bytes - 1)) != 0;
      if (!fault)
        region(address, 1, fault, device, ids);
      if (fault) begin
        add_pend(thread, null, 1, at);
        add_failure(thread, at, 1);
        return;
      end
      last_store_cycle = at;
      e = new_entry(thread, address, device, ids);
      e.single = 1;
      e.size = size;
      e.single_address = address;
      e.closed = 1;
      e.will_fail = write_response(address) != 0;
      for (int b = 0; b < bytes; b++) begin
        e.strobe[dw][address[2:0] + b] = 1;
        e.data[dw][8*(address[2:0] + b) +: 8] = wdata[8*b +: 8];
      end
      poison_row(e, dw);
      if (!e.will_fail && e.kill == 0)
        for (int b = 0; b < bytes; b++)
          arch_mem.put(address + b, wdata[8*b +: 8]);
      add_pend(thread, e, 0, at);
    endfunction

    function void do_push(bit [1:0] thread, bit [1:0] size, bit [31:0] address, bit [63:0] wdata, bit last, longint at);
      int bytes = size == 3 ? 8 : 4;
      int dw = address[5:3];
      bit fault, device;
      bit [15:0] ids;
      bit misaligned = size < 2 || (size == 3 ? address[2:0] != 0 : address[1:0] != 0);
      if (misaligned && open_piece != null)
        if (open_piece.block == {address[31:6], 6'b0}) begin
          add_pend(thread, null, 1, at);
          add_failure(thread, at, 1);
          if (last)
            close_piece();
          return;
        end
      if (open_piece != null)
        if (open_piece.block != {address[31:6], 6'b0})
          close_piece();
      if (open_piece == null) begin
        region(address, 1, fault, device, ids);
        if (fault || misaligned) begin
          open_piece = new();
          open_piece.thread = thread;
          open_piece.block = {address[31:6], 6'b0};
          open_piece.dropped = 1;
        end else begin
          open_piece = new_entry(thread, address, device, ids);
          open_piece.will_fail = write_response(address) != 0;
        end
      end
      open_piece.last_seq = seq;
      if (open_piece.dropped)
        add_failure(thread, at, 1);
      if (!open_piece.dropped) begin
        for (int b = 0; b < bytes; b++) begin
          open_piece.strobe[dw][address[2:0] + b] = 1;
          open_piece.data[dw][8*(address[2:0] + b) +: 8] = wdata[8*b +: 8];
        end
        poison_row(open_piece, dw);
        if (!open_piece.will_fail && !open_piece.kill[dw])
          for (int b = 0; b < bytes; b++)
            arch_mem.put(address + b, wdata[8*b +: 8]);
      end
      add_pend(thread, open_piece.dropped ? null : open_piece, open_piece.dropped, at);
      if (last)
        close_piece();
    endfunction

    function void close_piece();
      if (open_piece == null)
        return;
      open_piece.closed = 1;
      open_piece = null;
    endfunction

    function bit [4:0] pop_register(int index);
      if (index == 0)
        return 5'd1;
      if (index == 1)
        return 5'd8;
      if (index == 2)
        return 5'd9;
      return 5'(18 + index - 3);
    endfunction

    function void do_pop(bit [1:0] thread, bit [31:0] top, bit [3:0] rlist, longint at);
      int count = rlist == 15 ? 13 : int'(rlist) - 3;
      bit [31:0] low = top - 4 * count;
      bit [31:0] first = {low[31:3], 3'b000};
      bit [31:0] final_dw = {top[31:3] - (top[2:0] == 0 ? 29'd1 : 29'd0), 3'b000};
      bit [31:0] piece = first;
      while (piece <= final_dw) begin
        bit [31:0] piece_end = {piece[31:6], 6'b111000};
        bit fault, device;
        bit [15:0] ids;
        rd_rec r = new();
        int beats;
        if (piece_end > final_dw)
          piece_end = final_dw;
        beats = (piece_end - piece) / 8 + 1;
        region(piece, 0, fault, device, ids);
        r.seq = seq;
        r.thread = thread;
        r.address = piece;
        r.len = beats - 1;
        r.size = 3;
        r.device = device;
        r.ids = ids;
        r.is_pop = 1;
        r.frame_low = low;
        r.frame_top = top;
        for (int k = 0; k < beats; k++) begin
          wb_rec rec = new();
          bit [31:0] dw = piece + 8 * k;
          rec.seq = seq;
          rec.thread = thread;
          rec.accept_cycle = at;
          rec.slot = take_slot(thread);
          rec.pop_done = dw == final_dw;
          if (fault || read_response(dw) != 0) begin
            rec.fault = 1;
          end else begin
            for (int half = 0; half < 2; half++) begin
              bit [31:0] w = dw + 4 * half;
              if (w >= low && w < top) begin
                int index = count - int'((top - w) / 4);
                if (half == 0) begin
                  rec.we0 = 1;
                  rec.rd0 = pop_register(index);
                  rec.data0 = arch_word(w);
                end else begin
                  rec.we1 = 1;
                  rec.rd1 = pop_register(index);
                  rec.data1 = arch_word(w);
                end
              end
            end
          end
          if (inject_armed(ARRAY_ROB) && !fault) begin
            record_ecc(ARRAY_ROB, inject_flips(), rec.slot);
            inject_value[31] = 0;
            if (inject_flips() > 1) begin
              rec.fault = 1;
              rec.we0 = 0;
              rec.we1 = 0;
            end
          end
          wbq[thread].push_back(rec);
          r.beats.push_back(rec);
        end
        if (!fault)
          arq.push_back(r);
        piece = piece_end + 8;
      end
    endfunction

    // ISSUE EVIDENCE FOR DROPPED STORES
    function void issued_through(int unsigned s, longint at);
      if (s <= issued_seq)
        return;
      issued_seq = s;
      for (int t = 0; t < 4; t++)
        for (int i = 0; i < pend[t].size(); i++)
          if (pend[t][i].dropped && pend[t][i].done_cycle < 0 && pend[t][i].seq < s)
            pend[t][i].done_cycle = at;
    endfunction

    function bit older_store_incomplete(bit [1:0] thread, int unsigned older_than, longint at, output wr_rec which);
      for (int i = 0; i < entries[thread].size(); i++) begin
        wr_rec e = entries[thread][i];
        if (e.seq < older_than && !e.dropped && (!e.complete || e.b_cycle >= at)) begin
          which = e;
          return 1;
        end
      end
      which = null;
      return 0;
    endfunction

    // AXI AR
    function void on_ar(bit [3:0] id, bit [31:0] address, bit [7:0] len, bit [2:0] size, bit [1:0] burst,
                        bit lock, bit [3:0] cache, bit [2:0] prot, longint at);
      rd_rec r;
      wr_rec blocker;
      r = null;
      while (arq.size() > 0) begin
        if (arq[0].address == address && arq[0].len == len && arq[0].size == size) begin
          r = arq[0];
          break;
        end
        if (!arq[0].optional)
          break;
        void'(arq.pop_front());
      end
      if (r == null) begin
        if (arq.size() > 0)
          fail($sformatf("AR t%0d expected addr %08x len %0d size %0d, seen addr %08x len %0d size %0d id %0d",
                         arq[0].thread, arq[0].address, arq[0].len, arq[0].size, address, len, size, id));
        else
          fail($sformatf("AR addr %08x len %0d size %0d id %0d with no read expected", address, len, size, id));
        return;
      end
      void'(arq.pop_front());
      read_count++;
      // A forwarded load and a later load of the same word cannot be told apart by their AR. The AR is taken for the
      // first, and the pairing is kept until the first load's writeback shows which one read memory.
      if (r.optional)
        foreach (arq[j]) begin
          if (arq[j].address == address && arq[j].len == len && arq[j].size == size && arq[j].thread == r.thread) begin
            arq[j].optional = 1;
            foreach (arq[j].beats[k])
              arq[j].beats[k].forwarded = 1;
            r.beats[0].paired_read = r;
            r.beats[0].paired_later = arq[j];
            break;
          end
          if (!arq[j].optional)
            break;
        end
      if (r.optional)
        foreach (r.beats[k])
          r.beats[k].forwarded = 0;
      if (burst != 2'b01 || lock || prot != 0 || cache != (r.device ? 4'd0 : 4'd3))
        fail($sformatf("AR %08x attributes burst %0d lock %0d cache %0d prot %0d, device %0d", address, burst, lock, cache, prot, r.device));
      if (!r.ids[id])
        fail($sformatf("AR %08x t%0d uses ID %0d, allowed %04x", address, r.thread, id, r.ids));
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < rd_out[i].size(); j++)
          if (rd_out[i][j].thread == r.thread && !r.device && !rd_out[i][j].device &&
              rd_out[i][j].address[31:6] == address[31:6] && i != id)
            fail($sformatf("AR %08x t%0d on ID %0d while a read of its block is outstanding on ID %0d", address, r.thread, id, i));
      if (r.device) begin
        if (wr_out[id].size() > 0)
          fail($sformatf("device AR %08x on ID %0d while a write on that ID is outstanding", address, id));
        foreach (awq[i])
          if (awq[i].seq < r.seq && awq[i].device && awq[i].ids == r.ids)
            fail($sformatf("device AR %08x on ID %0d while an older store on that ID is still buffered", address, id));
        if (older_store_incomplete(r.thread, r.seq, at, blocker))
          fail($sformatf("device AR %08x t%0d before older store to %08x is complete", address, r.thread, blocker.aw_address()));
      end else begin
        for (int i = 0; i < entries[r.thread].size(); i++) begin
          wr_rec e = entries[r.thread][i];
          if (e.seq < r.seq && !e.dropped && !e.complete && e.block == {address[31:6], 6'b0}) begin
            bit overlap = 0;
            if (!r.is_pop)
              overlap = e.covers_word(address[5:2]);
            else
              for (bit [31:0] w = address; w < address + 8 * (len + 1); w += 4)
                if (w >= r.frame_low && w < r.frame_top && e.covers_word(w[5:2]))
                  overlap = 1;
            if (overlap)
              fail($sformatf("AR %08x t%0d reads memory while its older store to %08x is incomplete",
                             address, r.thread, e.aw_address()));
          end
        end
      end
      r.id = id;
      r.ar_cycle = at;
      rd_out[id].push_back(r);
      issued_through(r.seq, at);
    endfunction

    function int reads_outstanding();
      int count = 0;
      for (int i = 0; i < 16; i++)
        count += rd_out[i].size();
      return count;
    endfunction

    function int writes_outstanding();
      int count = 0;
      for (int i = 0; i < 16; i++)
        count += wr_out[i].size();
      return count;
    endfunction

    function void on_r(bit [3:0] id, bit last, longint at);
      rd_rec r;
      if (rd_out[id].size() == 0) begin
        fail($sformatf("R on ID %0d with no read outstanding", id));
        return;
      end
      r = rd_out[id][0];
      if (r.beats_seen < r.beats.size())
        r.beats[r.beats_seen].r_cycle = at;
      r.beats_seen++;
      if (last)
        void'(rd_out[id].pop_front());
    endfunction

    // AXI AW, W, B
    function void on_aw(bit [3:0] id, bit [31:0] address, bit [7:0] len, bit [2:0] size, bit [1:0] burst,
                        bit lock, bit [3:0] cache, bit [2:0] prot, longint at);
      wr_rec e, blocker;
      if (awq.size() == 0) begin
        fail($sformatf("AW %08x id %0d with no write expected", address, id));
        return;
      end
      e = awq.pop_front();
      write_count++;
      if (!e.closed)
        fail($sformatf("AW %08x for a push piece that is still open", address));
      if (address != e.aw_address() || len != e.aw_len() || size != e.aw_size())
        fail($sformatf("AW t%0d expected addr %08x len %0d size %0d, seen addr %08x len %0d size %0d",
                       e.thread, e.aw_address(), e.aw_len(), e.aw_size(), address, len, size));
      if (burst != 2'b01 || lock || prot != 0 || cache != (e.device ? 4'd0 : 4'd3))
        fail($sformatf("AW %08x attributes burst %0d lock %0d cache %0d prot %0d, device %0d", address, burst, lock, cache, prot, e.device));
      if (!e.ids[id])
        fail($sformatf("AW %08x t%0d uses ID %0d, allowed %04x", address, e.thread, id, e.ids));
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < wr_out[i].size(); j++)
          if (wr_out[i][j].thread == e.thread && !e.device && !wr_out[i][j].device && wr_out[i][j].block == e.block && i != id)
            fail($sformatf("AW %08x t%0d on ID %0d while a write of its block is outstanding on ID %0d", address, e.thread, id, i));
        for (int j = 0; j < rd_out[i].size(); j++)
          if (rd_out[i][j].thread == e.thread && rd_out[i][j].seq < e.seq && rd_out[i][j].address[31:6] == e.block[31:6])
            fail($sformatf("AW %08x t%0d while an older read of its block is outstanding", address, e.thread));
      end
      foreach (arq[i])
        if (!arq[i].optional && arq[i].thread == e.thread && arq[i].seq < e.seq && arq[i].address[31:6] == e.block[31:6])
          fail($sformatf("AW %08x t%0d before the AR of an older read of its block", address, e.thread));
      if (e.device) begin
        if (rd_out[id].size() > 0)
          fail($sformatf("device AW %08x on ID %0d while a read on that ID is outstanding", address, id));
        foreach (arq[i])
          if (arq[i].seq < e.seq && arq[i].device && arq[i].ids == e.ids)
            fail($sformatf("device AW %08x on ID %0d before an older read on that ID", address, id));
        if (older_store_incomplete(e.thread, e.seq, at, blocker))
          fail($sformatf("device AW %08x t%0d before older store to %08x is complete", address, e.thread, blocker.aw_address()));
      end
      e.id = id;
      e.sent = 1;
      e.aw_cycle = at;
      wr_out[id].push_back(e);
      issued_through(e.last_seq, at);
    endfunction

    function void add_failure(bit [1:0] thread, longint at, bit late = 0);
      failure_rec f = new();
      f.at = at;
      f.late = late;
      failures[thread].push_back(f);
    endfunction

    function void on_w(bit [63:0] data, bit [7:0] strobe, bit last, longint at);
      wr_rec e;
      int dw;
      bit [7:0] expected;
      if (wq.size() == 0) begin
        fail("W beat with no write expected");
        return;
      end
      e = wq[0];
      dw = e.single ? e.single_address[5:3] : e.low_dw() + w_beat_index;
      expected = e.kill[dw] ? 8'h00 : e.strobe[dw];
      if (strobe != expected)
        fail($sformatf("W t%0d block %08x beat %0d wstrb %02x, expected %02x", e.thread, e.block, w_beat_index, strobe, expected));
      for (int b = 0; b < 8; b++)
        if (expected[b] && data[8*b +: 8] != e.data[dw][8*b +: 8])
          fail($sformatf("W t%0d block %08x beat %0d wdata %016x, expected %016x under %02x",
                         e.thread, e.block, w_beat_index, data, e.data[dw], expected));
      if (e.kill[dw])
        add_failure(e.thread, at - 1);
      if (last != (w_beat_index == e.aw_len()))
        fail($sformatf("W t%0d block %08x beat %0d wlast %0d", e.thread, e.block, w_beat_index, last));
      if (last || w_beat_index == e.aw_len()) begin
        void'(wq.pop_front());
        w_beat_index = 0;
      end else begin
        w_beat_index++;
      end
    endfunction

    function void on_b(bit [3:0] id, bit [1:0] response, longint at);
      wr_rec e;
      if (wr_out[id].size() == 0) begin
        fail($sformatf("B on ID %0d with no write outstanding", id));
        return;
      end
      e = wr_out[id].pop_front();
      e.complete = 1;
      e.b_cycle = at;
      for (int i = 0; i < entries[e.thread].size(); i++)
        if (entries[e.thread][i] == e) begin
          entries[e.thread].delete(i);
          break;
        end
      for (int i = 0; i < pend[e.thread].size(); i++)
        if (pend[e.thread][i].entry == e)
          pend[e.thread][i].done_cycle = at;
      if (response != 0)
        add_failure(e.thread, at);
    endfunction

    // A load paired with an AR of its word writes back before any read data, so it forwarded and the AR was the
    // later load's read. That read takes the AR over, unless an AR of its own has been seen, and leaves the queue of
    // expected reads if it is still there.
    function bit repair_pairing(wb_rec rec);
      rd_rec taken = rec.paired_read;
      rd_rec later = rec.paired_later;
      if (taken == null || later == null || taken.beats_seen != 0 || later.ar_cycle != 0)
        return 0;
      foreach (arq[i])
        if (arq[i] == later) begin
          arq.delete(i);
          break;
        end
      taken.seq = later.seq;
      taken.beats = later.beats;
      foreach (taken.beats[k])
        taken.beats[k].forwarded = 0;
      rec.forwarded = 1;
      rec.paired_read = null;
      rec.paired_later = null;
      return 1;
    endfunction

    // WRITEBACK
    function void on_wb(bit [1:0] thread, bit we0, bit [4:0] rd0, bit [31:0] data0, bit we1, bit [4:0] rd1,
                        bit [31:0] data1, bit fault, bit pop_done, longint at);
      wb_rec rec;
      wb_beats++;
      if (wbq[thread].size() == 0) begin
        fail($sformatf("writeback t%0d with nothing expected (we0 %0d rd0 %0d data0 %08x fault %0d)", thread, we0, rd0, data0, fault));
        return;
      end
      rec = wbq[thread].pop_front();
      if (fault != rec.fault || pop_done != rec.pop_done || we0 != rec.we0 || we1 != rec.we1)
        fail($sformatf("writeback t%0d seq %0d: fault %0d pop_done %0d we %0d%0d, expected fault %0d pop_done %0d we %0d%0d",
                       thread, rec.seq, fault, pop_done, we0, we1, rec.fault, rec.pop_done, rec.we0, rec.we1));
      else begin
        if (rec.we0 && (rd0 != rec.rd0 || (data0 != rec.data0 && !(rec.either0 && data0 == rec.other0))))
          fail($sformatf("writeback t%0d seq %0d: rd0 %0d data0 %08x, expected rd0 %0d data0 %08x",
                         thread, rec.seq, rd0, data0, rec.rd0, rec.data0));
        if (rec.we1 && (rd1 != rec.rd1 || data1 != rec.data1))
          fail($sformatf("writeback t%0d seq %0d: rd1 %0d data1 %08x, expected rd1 %0d data1 %08x",
                         thread, rec.seq, rd1, data1, rec.rd1, rec.data1));
      end
      if (rec.forwarded) begin
        last_fwd_latency = at - rec.accept_cycle;
        if (fwd_latency_exact != 0 && last_fwd_latency != fwd_latency_exact)
          fail($sformatf("forwarded load t%0d seq %0d took %0d cycles, expected %0d", thread, rec.seq, last_fwd_latency,
                         fwd_latency_exact));
        if (measure_latency && last_fwd_latency > max_fwd_latency)
          max_fwd_latency = last_fwd_latency;
      end else if (rec.r_cycle >= 0) begin
        last_read_latency = at - rec.r_cycle;
        if (measure_latency && last_read_latency > max_read_latency)
          max_read_latency = last_read_latency;
      end else if (!rec.fault && !repair_pairing(rec)) begin
        fail($sformatf("writeback t%0d seq %0d before its read data arrived", thread, rec.seq));
      end
      issued_through(rec.seq, at);
    endfunction

    // STORE ERROR REPORTS
    function void on_store_error(bit [1:0] thread, longint at);
      int oldest = -1;
      reports++;
      reports_thread[thread]++;
      for (int i = 0; i < failures[thread].size(); i++)
        if (failures[thread][i].state == 0 && failures[thread][i].at <= at - 2) begin
          if (oldest < 0) begin
            oldest = i;
            failures[thread][i].state = 2;
          end else begin
            failures[thread][i].state = failures[thread][i].at <= at - 6 && !failures[thread][i].late ? 2 : 1;
          end
        end
      if (oldest >= 0)
        return;
      for (int i = 0; i < failures[thread].size(); i++)
        if (failures[thread][i].state == 1) begin
          failures[thread][i].state = 2;
          return;
        end
      fail($sformatf("store error report for t%0d with no failed store (%0d failures of the thread since reset, last at %0d)",
                     thread, failures[thread].size(), failures[thread].size() > 0 ? failures[thread][$].at : -1));
    endfunction

    function bit failures_unreported();
      for (int t = 0; t < 4; t++)
        for (int i = 0; i < failures[t].size(); i++)
          if (failures[t][i].state == 0)
            return 1;
      return 0;
    endfunction

    // STORES PENDING, ONE CYCLE
    function void check_pending(bit [3:0] bits, longint at);
      for (int t = 0; t < 4; t++) begin
        bit must_high = 0;
        bit may_high = 0;
        while (pend[t].size() > 0 && pend[t][0].done_cycle >= 0 && pend[t][0].done_cycle + 3 < at &&
               pend[t][0].accept_cycle + 3 < at)
          void'(pend[t].pop_front());
        for (int i = 0; i < pend[t].size(); i++) begin
          pend_rec p = pend[t][i];
          if (p.accept_cycle >= at)
            continue;
          if (p.dropped) begin
            if (p.accept_cycle + 1 == at)
              must_high = 1;
            if (p.done_cycle < 0 ? p.accept_cycle + 200 >= at : p.done_cycle + 3 > at)
              may_high = 1;
          end else begin
            if (p.done_cycle < 0 || at <= p.done_cycle)
              must_high = 1;
            else if (at < p.done_cycle + 3)
              may_high = 1;
          end
        end
        if (must_high && !bits[t])
          fail($sformatf("wb_stores_pending[%0d] low while a store of the thread is incomplete", t));
        if (!must_high && !may_high && bits[t])
          fail($sformatf("wb_stores_pending[%0d] high with every store of the thread complete", t));
      end
    endfunction

    // QUIESCENCE
    function bit idle();
      for (int t = 0; t < 4; t++)
        if (wbq[t].size() > 0 || entries[t].size() > 0)
          return 0;
      foreach (arq[i])
        if (!arq[i].optional)
          return 0;
      return awq.size() == 0 && wq.size() == 0 && reads_outstanding() == 0 && writes_outstanding() == 0 && open_piece == null;
    endfunction

    function string busy_reason();
      for (int t = 0; t < 4; t++) begin
        if (wbq[t].size() > 0)
          return $sformatf("t%0d waits for %0d writeback beats, first seq %0d", t, wbq[t].size(), wbq[t][0].seq);
        if (entries[t].size() > 0)
          return $sformatf("t%0d has %0d stores incomplete, first to %08x", t, entries[t].size(), entries[t][0].aw_address());
      end
      if (awq.size() > 0)
        return $sformatf("%0d writes not yet on AW", awq.size());
      if (arq.size() > 0)
        return $sformatf("%0d reads not yet on AR", arq.size());
      return "bus transfers outstanding";
    endfunction

    function int memory_check();
      int mismatches = 0;
      foreach (arch_mem.bytes[a])
        if (bus_mem.get(a) != arch_mem.bytes[a]) begin
          if (mismatches < 4)
            fail($sformatf("memory at %08x is %02x, expected %02x", a, bus_mem.get(a), arch_mem.bytes[a]));
          mismatches++;
        end
      foreach (bus_mem.bytes[a])
        if (!arch_mem.bytes.exists(a) && bus_mem.bytes[a] != init_byte(a)) begin
          if (mismatches < 4)
            fail($sformatf("memory at %08x is %02x, expected %02x", a, bus_mem.bytes[a], init_byte(a)));
          mismatches++;
        end
      return mismatches;
    endfunction

    // Forwarded loads leave optional reads behind.
    function void settle();
      rd_rec kept[$];
      foreach (arq[i])
        if (!arq[i].optional)
          kept.push_back(arq[i]);
      arq = kept;
    endfunction

    // REGISTER VALUES
    function bit [31:0] register_value(bit [11:0] address, output bit known);
      known = 1;
      if (address >= 12'h100 && address < 12'h200 && address[3:2] != 3)
        return shadow.read(address[7:4], address[3:2]);
      if (address >= 12'h200 && address < 12'h300 && address[3:2] != 3)
        return active.read(address[7:4], address[3:2]);
      case (address)
        12'h000: return 32'h4c53_5501;
        12'h008: begin
          known = !window;
          return 0;
        end
        12'h010: return inject_value & 32'h8003_ffff;
        12'h020: return corrected[0];
        12'h024: return corrected[1];
        12'h028: return corrected[2];
        12'h030: return uncorrectable[0];
        12'h034: return uncorrectable[1];
        12'h038: return uncorrectable[2];
        12'h040: return reports > 16'hffff ? 16'hffff : reports;
        12'h044: return ecc_last;
        default: begin
          known = address != 12'h004;
          return 0;
        end
      endcase
    endfunction

    // Bookkeeping of a completed AHB write to a core-side register.
    function void register_written(bit [11:0] address, bit [31:0] value);
      if (address >= 12'h100 && address < 12'h200 && address[3:2] != 3)
        shadow.write(address[7:4], address[3:2], value);
      case (address)
        12'h010: inject_value = value & 32'h8003_ffff;
        12'h020: corrected[0] = 0;
        12'h024: corrected[1] = 0;
        12'h028: corrected[2] = 0;
        12'h030: uncorrectable[0] = 0;
        12'h034: uncorrectable[1] = 0;
        12'h038: uncorrectable[2] = 0;
        12'h040: reports = 0;
        12'h044: ecc_last = 0;
        default: ;
      endcase
    endfunction
  endclass

  lsu_ref scoreboard;

endpackage
