// Transaction-level reference model of the controller as seen at its AXI port.
`timescale 1ns/1ps
package ddrc_model_pkg;
  import ddrc_pkg::*;

  typedef logic [BADDR_W-1:0] baddr_t;

  // BENCH STATUS
  int unsigned bench_errors = 0;
  int          coverage[string];

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void cover_hit(string name);
    if (coverage.exists(name)) begin
      coverage[name]++;
    end else begin
      coverage[name] = 1;
    end
  endfunction

  function automatic void cover_print();
    foreach (coverage[name]) begin
      $display("COVER %-28s %0d", name, coverage[name]);
    end
  endfunction

  // DRAM CONTENTS BEFORE THE FIRST WRITE
  // Every burst starts as valid code words for its own address, so a read of
  // untouched memory is a clean read and not an uncorrectable error.
  function automatic logic [31:0] fill_word(baddr_t addr, int beat);
    logic [31:0] x;
    x = (32'(addr) * 32'h9E3779B1) ^ (32'(beat) * 32'h85EBCA6B) ^ 32'h6A09E667;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [511:0] fill_burst(baddr_t addr);
    logic [511:0] data;
    for (int beat = 0; beat < 16; beat++) begin
      data[32*beat +: 32] = fill_word(addr, beat);
    end
    return data;
  endfunction

  function automatic logic [39:0] code_word(logic [31:0] data, baddr_t addr, int beat);
    return {ecc_encode(data, addr, 4'(beat)), data};
  endfunction

  // Syndrome decode of one stored beat: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode_word(logic [39:0] word, baddr_t addr, int beat, output logic [31:0] data);
    logic [7:0] syndrome;
    data = word[31:0];
    syndrome = word[39:32] ^ ecc_encode(word[31:0], addr, 4'(beat));
    if (syndrome == 8'h00) begin
      return 0;
    end
    if ($countones(syndrome) == 1) begin
      return 1;
    end
    for (int i = 0; i < 32; i++) begin
      if (data_column(i) == syndrome) begin
        data[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  // AXI ADDRESS ARITHMETIC
  function automatic logic [32:0] beat_address(logic [32:0] start, logic [7:0] len, logic [2:0] size,
                                               logic [1:0] burst, int n);
    longint bytes;
    longint total;
    longint aligned;
    longint wrap_base;
    longint address;
    bytes = longint'(1) << size;
    total = bytes * (longint'(len) + 1);
    aligned = (longint'(start) / bytes) * bytes;
    if (burst == 2'b00) begin
      return start;
    end
    if (burst == 2'b10) begin
      wrap_base = (longint'(start) / total) * total;
      address = longint'(start) + longint'(n) * bytes;
      if (address >= wrap_base + total) begin
        address = address - total;
      end
      return 33'(address);
    end
    if (n == 0) begin
      return start;
    end
    return 33'(aligned + longint'(n) * bytes);
  endfunction

  // Byte lanes of the 32-byte bus that a beat may write
  function automatic logic [31:0] lane_mask(logic [32:0] address, logic [2:0] size);
    int lower;
    int upper;
    logic [31:0] mask;
    lower = int'(address[4:0]);
    upper = int'((address[4:0] >> size) << size) + (1 << size) - 1;
    mask = '0;
    for (int j = lower; j <= upper && j < 32; j++) begin
      mask[j] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int runs_of_ones(logic [63:0] mask);
    int runs;
    runs = 0;
    for (int j = 0; j < 64; j++) begin
      if (mask[j] && (j == 0 || !mask[j-1])) begin
        runs++;
      end
    end
    return runs;
  endfunction

  function automatic bit transaction_valid(logic [2:0] size, logic [1:0] burst);
    return size <= 3'd5 && burst != 2'b11;
  endfunction

  // TRANSACTION AS DRIVEN BY THE MASTER
  class axi_txn;
    bit           write;
    logic [7:0]   id;
    logic [32:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    logic         lock;
    logic [255:0] data[$];
    logic [31:0]  strb[$];
    int           aw_delay;   // cycles the address is held back after the first W beat is offered
    bit           accepted;
    bit           done;
    bit           dropped;
    logic [1:0]   resp;
    logic [1:0]   rresp[$];
    logic [255:0] rdata[$];

    function new();
      write = 1'b0;
      id = '0;
      addr = '0;
      len = '0;
      size = 3'd5;
      burst = 2'b01;
      lock = 1'b0;
      aw_delay = 0;
      accepted = 1'b0;
      done = 1'b0;
      dropped = 1'b0;
      resp = RESP_OKAY;
    endfunction
  endclass

  // MEMORY HISTORY
  class burst_version;
    logic [511:0] data;
    logic [1:0]   poison;    // 32-byte halves uncorrectable in DRAM
    bit           unknown;   // outcome not defined after a persistent fault
    bit           b_done;    // B of the write that made it has been taken
    int           number;
    string        origin;
  endclass

  class burst_record;
    burst_version versions[$];
  endclass

  // One access of a read transaction to one burst
  class read_unit;
    baddr_t   addr;
    int       lower;
    bit       started;
    int       first_latest;
    int       candidates[$];
    read_unit first_access;   // earlier access of the same burst by a WRAP
  endclass

  class read_txn;
    logic [7:0]  id;
    logic [32:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    bit          invalid;
    bit          may_fail;
    bit          must_fail;
    int          next_beat;
    read_unit    unit_of_beat[$];
    bit          group_end[$];
    bit          half_of_beat[$];
  endclass

  class write_unit;
    baddr_t       addr;
    int           last_beat;
    logic [511:0] bytes;
    logic [63:0]  mask;
  endclass

  class write_txn;
    logic [7:0]   id;
    logic [32:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    bit           invalid;
    bit           may_fail;
    bit           must_fail;
    bit           not_written;
    int           next_beat;
    bit           w_complete;
    longint       wlast_cycle;
    write_unit    unit_of_beat[$];
    bit           half_of_beat[$];
    burst_version made[$];
  endclass

  // Per-ID lists are objects reached through a local handle, because Verilator
  // 5.046 can lose a push_back to an unpacked array of queues indexed by a variable.
  class txn_list;
    axi_txn items[$];
  endclass

  class read_list;
    read_txn items[$];
  endclass

  class write_list;
    write_txn items[$];
  endclass

  // REFERENCE MODEL
  // Writes to one burst form a chain of versions in the order of their last W
  // beat. A read access may return any version from the newest one whose B came
  // before its AR up to the newest one that existed at its first beat, and all
  // beats from one access must agree on one version. The two accesses of a
  // wrapped burst are judged apart.
  class ddrc_model;
    burst_record memory[baddr_t];
    read_list    reads[256];
    write_list   writes[256];
    write_txn    w_order[$];
    read_txn     open_txn;
    int          stop_state;      // 0 running, 1 persistent fault possible, 2 stopped
    longint      cycle;

    function new();
      stop_state = 0;
      cycle = 0;
      open_txn = null;
      for (int i = 0; i < 256; i++) begin
        reads[i] = new();
        writes[i] = new();
      end
    endfunction

    function burst_record record_of(baddr_t addr);
      burst_record record;
      burst_version initial_version;
      if (memory.exists(addr)) begin
        return memory[addr];
      end
      record = new();
      initial_version = new();
      initial_version.data = fill_burst(addr);
      initial_version.poison = 2'b00;
      initial_version.unknown = 1'b0;
      initial_version.b_done = 1'b1;
      initial_version.number = 0;
      initial_version.origin = "initial contents";
      record.versions.push_back(initial_version);
      memory[addr] = record;
      return record;
    endfunction

    function burst_version latest(baddr_t addr);
      burst_record record;
      record = record_of(addr);
      return record.versions[record.versions.size() - 1];
    endfunction

    function burst_version append(baddr_t addr, logic [511:0] data, logic [1:0] poison, bit unknown,
                                  bit b_done, string origin);
      burst_record record;
      burst_version version;
      record = record_of(addr);
      version = new();
      version.data = data;
      version.poison = poison;
      version.unknown = unknown;
      version.b_done = b_done;
      version.number = record.versions.size();
      version.origin = origin;
      record.versions.push_back(version);
      return version;
    endfunction

    // The DRAM is reset with the core, so memory starts again
    function void reset();
      memory.delete();
      for (int i = 0; i < 256; i++) begin
        reads[i] = new();
        writes[i] = new();
      end
      w_order.delete();
      open_txn = null;
      stop_state = 0;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = 0; i < 256; i++) begin
        read_list read_ids;
        write_list write_ids;
        read_ids = reads[i];
        write_ids = writes[i];
        count += read_ids.items.size() + write_ids.items.size();
      end
      return count;
    endfunction

    // Two flipped bits in one beat of a quiet burst
    function void dram_poison(baddr_t addr, int beat);
      burst_version last;
      logic [1:0] poison;
      last = latest(addr);
      poison = last.poison;
      poison[beat / 8] = 1'b1;
      void'(append(addr, last.data, poison, last.unknown, 1'b1, $sformatf("two flipped bits in beat %0d", beat)));
    endfunction

    function void set_stop(int state);
      if (state >= 1 && stop_state == 0) begin
        for (int i = 0; i < 256; i++) begin
          read_list read_ids;
          write_list write_ids;
          read_ids = reads[i];
          write_ids = writes[i];
          foreach (read_ids.items[k]) begin
            read_txn txn;
            txn = read_ids.items[k];
            txn.may_fail = 1'b1;
          end
          foreach (write_ids.items[k]) begin
            write_txn txn;
            txn = write_ids.items[k];
            txn.may_fail = 1'b1;
            foreach (txn.unit_of_beat[m]) begin
              write_unit unit;
              burst_version last;
              unit = txn.unit_of_beat[m];
              last = latest(unit.addr);
              last.unknown = 1'b1;
            end
          end
        end
      end
      stop_state = state;
    endfunction

    // AR HANDSHAKE
    function void axi_ar(logic [7:0] id, logic [32:0] addr, logic [7:0] len, logic [2:0] size,
                         logic [1:0] burst);
      read_txn txn;
      read_unit accessed[baddr_t];
      read_unit unit;
      txn = new();
      unit = null;
      txn.id = id;
      txn.addr = addr;
      txn.len = len;
      txn.size = size;
      txn.burst = burst;
      txn.invalid = !transaction_valid(size, burst);
      txn.may_fail = stop_state >= 1;
      txn.must_fail = stop_state >= 2;
      txn.next_beat = 0;
      for (int n = 0; n <= int'(len); n++) begin
        logic [32:0] address;
        logic [32:0] next_address;
        baddr_t burst_addr;
        address = beat_address(addr, len, size, burst, n);
        burst_addr = address[32:6];

        // A new access starts wherever the burst changes, so only a WRAP that
        // comes back to the burst it started in reads a burst twice.
        if (unit == null || unit.addr != burst_addr) begin
          burst_record record;
          unit = new();
          unit.addr = burst_addr;
          unit.started = 1'b0;
          unit.first_access = null;
          record = record_of(burst_addr);
          unit.lower = 0;
          foreach (record.versions[v]) begin
            if (record.versions[v].b_done) begin
              unit.lower = v;
            end
          end
          if (accessed.exists(burst_addr)) begin
            unit.first_access = accessed[burst_addr];
            cover_hit("ar_wrap_second_access");
          end else begin
            accessed[burst_addr] = unit;
          end
        end
        txn.unit_of_beat.push_back(unit);
        txn.half_of_beat.push_back(address[5]);
        next_address = beat_address(addr, len, size, burst, n + 1);
        txn.group_end.push_back(n == int'(len) || burst == 2'b00 || next_address[32:6] != burst_addr);
      end
      begin
        read_list read_ids;
        read_ids = reads[id];
        read_ids.items.push_back(txn);
      end
      cover_hit("ar");
      if (txn.invalid) begin
        cover_hit("ar_invalid");
      end else if (burst == 2'b10) begin
        cover_hit("ar_wrap");
      end else if (burst == 2'b00) begin
        cover_hit("ar_fixed");
      end
      if (size < 3'd5) begin
        cover_hit("ar_narrow");
      end
    endfunction

    // R BEAT
    function void axi_r(logic [7:0] id, logic [255:0] data, logic [1:0] resp, logic last);
      read_txn txn;
      read_unit unit;
      int n;
      int survivors[$];
      burst_record record;
      read_list read_ids;
      read_ids = reads[id];
      if (read_ids.items.size() == 0) begin
        bench_fail($sformatf("R beat with ID %0d and no read of that ID outstanding", id));
        return;
      end
      txn = read_ids.items[0];
      if (open_txn != null && open_txn != txn) begin
        bench_fail($sformatf("R beat of ID %0d interleaved inside a 64-byte burst of ID %0d", id, open_txn.id));
      end
      n = txn.next_beat;
      if (last !== (n == int'(txn.len))) begin
        bench_fail($sformatf("RLAST %0b on beat %0d of %0d, ID %0d", last, n, int'(txn.len) + 1, id));
      end
      unit = txn.unit_of_beat[n];
      record = record_of(unit.addr);
      if (txn.invalid) begin
        if (resp !== RESP_SLVERR) begin
          bench_fail($sformatf("RRESP %0d for an unsupported read (size %0d, burst %0d), SLVERR expected",
                               resp, txn.size, txn.burst));
        end
      end else if (txn.must_fail) begin
        if (resp !== RESP_SLVERR || data !== '0) begin
          bench_fail($sformatf("read of ID %0d after a persistent fault: RRESP %0d, data zero %0b, SLVERR and zero expected",
                               id, resp, data == '0));
        end
      end else begin
        if (!unit.started) begin
          unit.started = 1'b1;
          unit.first_latest = record.versions.size() - 1;
          for (int v = unit.lower; v < record.versions.size(); v++) begin
            unit.candidates.push_back(v);
          end
        end
        if (txn.may_fail && resp === RESP_SLVERR && data === '0) begin
          cover_hit("r_slverr_after_fault");
        end else begin
          foreach (unit.candidates[k]) begin
            burst_version version;
            version = record.versions[unit.candidates[k]];
            if (version.unknown) begin
              survivors.push_back(unit.candidates[k]);
            end else if (resp === RESP_OKAY && !version.poison[txn.half_of_beat[n]] &&
                         version.data[256*txn.half_of_beat[n] +: 256] === data) begin
              survivors.push_back(unit.candidates[k]);
            end else if (resp === RESP_SLVERR && version.poison[txn.half_of_beat[n]]) begin
              survivors.push_back(unit.candidates[k]);
            end
          end
          if (survivors.size() == 0) begin
            bench_fail($sformatf("R beat %0d of ID %0d (read 0x%09h len %0d size %0d burst %0d), burst 0x%07h half %0d: RRESP %0d data %064h matches no allowed version",
                                 n, id, txn.addr, txn.len, txn.size, txn.burst, unit.addr, txn.half_of_beat[n],
                                 resp, data));
            foreach (record.versions[v]) begin
              burst_version version;
              logic [31:0] differ;
              logic [31:0] differ_other;
              version = record.versions[v];
              for (int j = 0; j < 32; j++) begin
                differ[j] = version.data[256*txn.half_of_beat[n] + 8*j +: 8] !== data[8*j +: 8];
                differ_other[j] = version.data[256*(1 - txn.half_of_beat[n]) + 8*j +: 8] !== data[8*j +: 8];
              end
              if (v >= record.versions.size() - 8) begin
                $display("    %0s version %0d, bytes differing %08h (other half %08h), %0s%064h from %s",
                         (v >= unit.lower) ? "allowed" : "older", version.number, differ, differ_other,
                         version.poison[txn.half_of_beat[n]] ? "uncorrectable " : "",
                         version.data[256*txn.half_of_beat[n] +: 256],
                         version.origin);
              end
            end
          end else begin
            unit.candidates = survivors;
          end
        end
        if (txn.group_end[n] && unit.candidates.size() > 0) begin
          if (unit.first_access != null && unit.first_access.candidates.size() > 0 &&
              unit.candidates[0] > unit.first_access.candidates[unit.first_access.candidates.size() - 1]) begin
            cover_hit("read_wrap_accesses_differ");
          end
          if (unit.first_latest > unit.lower) begin
            cover_hit("read_write_race");
            if (unit.candidates[unit.candidates.size() - 1] < unit.first_latest) begin
              cover_hit("read_race_old_data");
            end
          end
        end
      end
      if (resp === RESP_SLVERR) begin
        cover_hit("r_slverr");
      end
      cover_hit("r_beat");
      txn.next_beat++;
      open_txn = txn.group_end[n] ? null : txn;
      if (txn.next_beat > int'(txn.len)) begin
        void'(read_ids.items.pop_front());
      end
    endfunction

    // AW HANDSHAKE
    function void axi_aw(logic [7:0] id, logic [32:0] addr, logic [7:0] len, logic [2:0] size,
                         logic [1:0] burst);
      write_txn txn;
      write_unit units[baddr_t];
      txn = new();
      txn.id = id;
      txn.addr = addr;
      txn.len = len;
      txn.size = size;
      txn.burst = burst;
      txn.invalid = !transaction_valid(size, burst);
      txn.may_fail = stop_state >= 1;
      txn.must_fail = stop_state >= 2;
      txn.not_written = 1'b0;
      txn.next_beat = 0;
      txn.w_complete = 1'b0;
      for (int n = 0; n <= int'(len); n++) begin
        logic [32:0] address;
        baddr_t burst_addr;
        write_unit unit;
        address = beat_address(addr, len, size, burst, n);
        burst_addr = address[32:6];
        if (burst == 2'b00 || !units.exists(burst_addr)) begin
          unit = new();
          unit.addr = burst_addr;
          unit.bytes = '0;
          unit.mask = '0;
          units[burst_addr] = unit;
        end else begin
          unit = units[burst_addr];
        end
        unit.last_beat = n;
        txn.unit_of_beat.push_back(unit);
        txn.half_of_beat.push_back(address[5]);
      end
      begin
        write_list write_ids;
        write_ids = writes[id];
        write_ids.items.push_back(txn);
      end
      w_order.push_back(txn);
      cover_hit("aw");
      if (txn.invalid) begin
        cover_hit("aw_invalid");
      end else if (burst == 2'b10) begin
        cover_hit("aw_wrap");
      end else if (burst == 2'b00) begin
        cover_hit("aw_fixed");
      end
      if (size < 3'd5) begin
        cover_hit("aw_narrow");
      end
    endfunction

    // W BEAT
    function void axi_w(logic [255:0] data, logic [31:0] strb, logic last);
      write_txn txn;
      write_unit unit;
      int n;
      if (w_order.size() == 0) begin
        bench_fail("W beat accepted before its AW");
        return;
      end
      txn = w_order[0];
      n = txn.next_beat;
      unit = txn.unit_of_beat[n];
      for (int j = 0; j < 32; j++) begin
        if (strb[j]) begin
          unit.bytes[8*(32*txn.half_of_beat[n] + j) +: 8] = data[8*j +: 8];
          unit.mask[32*txn.half_of_beat[n] + j] = 1'b1;
        end
      end
      if (n == unit.last_beat && !txn.invalid) begin
        burst_version base;
        logic [511:0] merged;
        string origin;
        base = latest(unit.addr);
        merged = base.data;
        origin = $sformatf("write ID %0d 0x%09h len %0d size %0d burst %0d, W last at cycle %0d", txn.id,
                           txn.addr, txn.len, txn.size, txn.burst, cycle);
        for (int j = 0; j < 64; j++) begin
          if (unit.mask[j]) begin
            merged[8*j +: 8] = unit.bytes[8*j +: 8];
          end
        end
        if (txn.may_fail || base.unknown) begin
          txn.made.push_back(append(unit.addr, merged, 2'b00, 1'b1, 1'b0, origin));
        end else if (unit.mask == '1) begin
          txn.made.push_back(append(unit.addr, merged, 2'b00, 1'b0, 1'b0, origin));
          cover_hit("write_full_burst");
        end else if (base.poison != 2'b00) begin
          txn.not_written = 1'b1;
          cover_hit("write_partial_on_uncorrectable");
          if ((base.poison == 2'b01 && unit.mask[31:0] == '0) || (base.poison == 2'b10 && unit.mask[63:32] == '0)) begin
            cover_hit("write_partial_on_other_half");
          end
        end else begin
          txn.made.push_back(append(unit.addr, merged, 2'b00, 1'b0, 1'b0, origin));
          cover_hit("write_partial_burst");
          if (runs_of_ones(unit.mask) > 1) begin
            cover_hit("write_strobe_holes");
          end
        end
        if (base.number > 0 && !base.b_done) begin
          cover_hit("write_after_write_in_flight");
        end
      end
      txn.next_beat++;
      if (txn.next_beat > int'(txn.len)) begin
        txn.w_complete = 1'b1;
        txn.wlast_cycle = cycle;
        void'(w_order.pop_front());
      end
      cover_hit("w_beat");
    endfunction

    // B HANDSHAKE
    function void axi_b(logic [7:0] id, logic [1:0] resp);
      write_txn txn;
      logic [1:0] expected;
      write_list write_ids;
      write_ids = writes[id];
      if (write_ids.items.size() == 0) begin
        bench_fail($sformatf("B with ID %0d and no write of that ID outstanding", id));
        return;
      end
      txn = write_ids.items[0];
      if (!txn.w_complete || txn.wlast_cycle >= cycle) begin
        bench_fail($sformatf("B of ID %0d before the last W beat of its transaction", id));
      end
      expected = (txn.invalid || txn.must_fail || txn.not_written) ? RESP_SLVERR : RESP_OKAY;
      if (txn.may_fail && !txn.must_fail && (resp === RESP_OKAY || resp === RESP_SLVERR)) begin
        expected = resp;
      end
      if (resp !== expected) begin
        bench_fail($sformatf("BRESP %0d for ID %0d at 0x%09h, %0d expected", resp, id, txn.addr, expected));
      end
      foreach (txn.made[k]) begin
        txn.made[k].b_done = 1'b1;
      end
      if (resp === RESP_SLVERR) begin
        cover_hit("b_slverr");
      end
      cover_hit("b");
      void'(write_ids.items.pop_front());
    endfunction

    // Newest defined contents of a burst, for the final check against the DRAM
    function bit final_data(baddr_t addr, output logic [511:0] data, output logic [1:0] poison);
      burst_version last;
      last = latest(addr);
      data = last.data;
      poison = last.poison;
      return !last.unknown;
    endfunction
  endclass

endpackage
