package vinson_tc_tb_tests_pkg;
  import vinson_tc_pkg::*;
  import vinson_tc_tb_pkg::*;
  import fakeram_fault_pkg::*;

  // the test sequences are class methods, so that each is compiled once and not inlined at every call
  class vinson_tc_tests;
    virtual tb_signals vif;

    logic [32:0] lines [$];
    bit must_miss [logic [32:0]];
    int tag_next;
    int spare_tag;
    bit traffic_on;
    longint enable_written;

    function new(virtual tb_signals signals);
      vif = signals;
      tag_next = 1;
      spare_tag = 100000;
      traffic_on = 1'b0;
    endfunction

    task cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    // AHB commands, each waited for
    task ahb_run(ahb_kind_t kind, bit write, logic [11:0] offset, logic [31:0] data, logic [2:0] size,
                 bit refused, bit check, logic [31:0] value, logic select = 1'b1, logic [1:0] trans = 2'b10);
      if (kind == AHB_TRANSFER && $urandom_range(1) == 1) begin
        trans = 2'b11;
      end
      ahb_queue.push_back('{kind: kind, write: write, offset: offset, data: data, size: size,
                            select: select, trans: trans, refused: refused, check: check, expected: value,
                            runs: 4'd0, gaps: 32'h0, limit: 16'd0});
      ahb_issued++;
      while (ahb_completed != ahb_issued) begin
        @(negedge vif.hclk);
      end
    endtask

    task ahb_write(logic [11:0] offset, logic [31:0] data);
      ahb_run(AHB_TRANSFER, 1'b1, offset, data, 3'b010, 1'b0, 1'b0, '0);
    endtask

    task ahb_read(logic [11:0] offset, output logic [31:0] data);
      ahb_run(AHB_TRANSFER, 1'b0, offset, '0, 3'b010, 1'b0, 1'b0, '0);
      data = ahb_read_data;
    endtask

    task ahb_expect(logic [11:0] offset, logic [31:0] value);
      ahb_run(AHB_TRANSFER, 1'b0, offset, '0, 3'b010, 1'b0, 1'b1, value);
    endtask

    task ahb_expect_error(bit write, logic [11:0] offset, logic [2:0] size);
      ahb_run(AHB_TRANSFER, write, offset, 32'hffff_ffff, size, 1'b1, 1'b0, '0);
    endtask

    task wait_configured();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        ahb_read(STATUS, status);
        polls++;
        if (polls > 40) begin
          error("STATUS.configured stays 0");
          return;
        end
      end while (!status[2]);
    endtask

    task write_range(int n, logic [31:0] base, logic [31:0] limit);
      ahb_write(SPARSE_BASE + 12'(8 * n), base);
      ahb_write(SPARSE_LIMIT + 12'(8 * n), limit);
    endtask

    // range 0 covers the sparse surface, line address bits 32:28 equal to 2
    task configure(bit enable);
      write_range(0, {1'b1, 2'b00, 29'h0200_0000}, {3'b000, 29'h02ff_ffff});
      ahb_write(CTRL, {31'h0, enable});
      wait_configured();
    endtask

    task wait_ready();
      int waited;
      waited = 0;
      while (vif.tu_req_ready != 4'b1111) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 2000) begin
          error($sformatf("tu_req_ready is %b after 2000 cycles", vif.tu_req_ready));
          return;
        end
      end
    endtask

    task wait_link();
      int waited;
      waited = 0;
      while (!l2_link_up) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 3000) begin
          error("l2_link_active not raised");
          return;
        end
      end
    endtask

    function void send(int port, logic [32:0] address, logic [3:0] mask, int gap = 0);
      port_queue[port].push_back('{address: address, mask: mask, gap: 8'(gap)});
    endfunction

    // until every request is answered and every L2 response sent
    task wait_idle(int limit = 30000);
      int waited;
      waited = 0;
      while (pending_returns() != 0 || l2_open != 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit) begin
          error($sformatf("%0d returns and %0d L2 responses still outstanding after %0d cycles",
                          pending_returns(), l2_open, limit));
          dump_request = 1'b1;
          @(posedge vif.clk);
          return;
        end
      end
      cycles(24);
      if (l2_link_up && l2_fill_held != 8) begin
        error($sformatf("L2 holds %0d fill credits at rest, not 8", l2_fill_held));
      end
    endtask

    // hit and miss counters, after the status crossing has caught up
    task check_counters(int hits = -1, int misses = -1);
      logic [31:0] hit_count;
      logic [31:0] miss_count;
      cycles(120);
      ahb_read(HIT_COUNT, hit_count);
      ahb_read(MISS_COUNT, miss_count);
      if (int'(hit_count + miss_count) != accepted_since_reset) begin
        error($sformatf("HIT_COUNT %0d + MISS_COUNT %0d is not the %0d requests taken since the core reset",
                        hit_count, miss_count, accepted_since_reset));
      end
      if (int'(miss_count) < l2_requests_since_reset) begin
        error($sformatf("MISS_COUNT %0d is below the %0d L2 requests sent", miss_count, l2_requests_since_reset));
      end
      if (hits >= 0 && (int'(hit_count) != hits || int'(miss_count) != misses)) begin
        error($sformatf("HIT_COUNT %0d and MISS_COUNT %0d, expected %0d and %0d", hit_count, miss_count, hits, misses));
      end
    endtask

    // spends the block's request credits on throw-away misses, so that no new L2 request can leave
    task hold_requests();
      int waited;
      l2_credit_limit = 0;
      cycles(4);
      while (l2_unspent > 0) begin
        send(3, line_address(REGION_RAW, 3, spare_tag % 32, spare_tag), 4'b0001);
        spare_tag++;
        waited = 0;
        while (port_queue[3].size() > 0 || (l2_unspent > 0 && waited < 40)) begin
          @(posedge vif.clk);
          waited++;
        end
      end
    endtask

    function logic [32:0] entry_line(int region, int slice, int set, int entry);
      return line_with_entry(region, slice, set, entry, 1);
    endfunction

    function logic [32:0] fresh_line(int region, int slice, int set);
      tag_next++;
      return line_address(region, slice, set, tag_next);
    endfunction

    function logic [3:0] random_mask();
      return 4'($urandom());
    endfunction

    // random requests over the lines of the test, a share of them steered to slice 0
    function void scatter(int count, int max_gap, int slice_zero_percent = 25);
      logic [32:0] address;
      int tries;
      for (int n = 0; n < count; n++) begin
        address = lines[$urandom_range(lines.size() - 1)];
        tries = 0;
        while (address[1:0] != 2'b00 && $urandom_range(99) < slice_zero_percent && tries < 8) begin
          address = lines[$urandom_range(lines.size() - 1)];
          tries++;
        end
        send($urandom_range(3), address, random_mask(), $urandom_range(max_gap));
      end
    endfunction

    task warm_lines(int per_slice);
      lines.delete();
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < per_slice; n++) begin
          lines.push_back(fresh_line(n % 3, s, n % 32));
        end
      end
      foreach (lines[n]) begin
        send(n % 4, lines[n], 4'b0000, 0);
      end
      wait_idle();
    endtask

    // lines held when a command is written, without a request still on its way
    function void mark_held();
      bit busy_line [logic [32:0]];
      for (int p = 0; p < 4; p++) begin
        foreach (port_queue[p][i]) begin
          busy_line[port_queue[p][i].address] = 1'b1;
        end
        for (int s = 0; s < 4; s++) begin
          foreach (expected[p][s][i]) begin
            busy_line[expected[p][s][i].address] = 1'b1;
          end
        end
      end
      foreach (l2_filled_cycle[address]) begin
        if (!busy_line.exists(address)) begin
          must_miss[address] = 1'b1;
        end
      end
    endfunction

    // each line of must_miss asked once more, which must reach L2
    task check_must_miss();
      int count;
      count = 0;
      foreach (must_miss[address]) begin
        send($urandom_range(3), address, random_mask(), 0);
        count++;
      end
      wait_idle();
      foreach (must_miss[address]) begin
        if (!l2_request_cycle.exists(address) || l2_request_cycle[address] <= accept_cycle[address]) begin
          error($sformatf("line %h held before the command hit after it", address));
        end
      end
      $display("%0d lines held before the command missed after it", count);
      must_miss.delete();
    endtask

    task run_command(int command_bit, int limit);
      logic [31:0] status;
      int polls;
      ahb_write(COMMAND, 32'(1 << command_bit));
      ahb_read(STATUS, status);
      if (!status[command_bit]) begin
        error($sformatf("STATUS %h right after the command, busy bit %0d not set", status, command_bit));
      end
      polls = 0;
      do begin
        repeat (8) @(posedge vif.hclk);
        ahb_read(STATUS, status);
        polls++;
      end while (status[command_bit] && polls < limit);
      if (status[command_bit]) begin
        error($sformatf("STATUS busy bit %0d still set", command_bit));
      end
    endtask

    // MBIST run with its result, and the cycles from the command to done
    task run_mbist(logic [31:0] status_expected, logic [31:0] low_expected, logic [31:0] high_expected,
                   output longint taken);
      logic [31:0] status;
      longint start;
      int polls;
      ahb_write(COMMAND, 32'h2);
      start = cycle;
      ahb_read(MBIST_STATUS, status);
      if (status[3:0] != 4'b0001) begin
        error($sformatf("MBIST_STATUS %h right after the start, expected busy alone", status));
      end
      ahb_read(STATUS, status);
      if (!status[1]) begin
        error($sformatf("STATUS %h right after the MBIST start, busy not set", status));
      end
      polls = 0;
      do begin
        repeat (4) @(posedge vif.hclk);
        ahb_read(MBIST_STATUS, status);
        polls++;
        if (status[1:0] == 2'b00 || status[1:0] == 2'b11) begin
          error($sformatf("MBIST_STATUS %h during a run: busy and done must differ", status));
        end
      end while (!status[1] && polls < 8000);
      taken = cycle - start;

      // the failing index is read only with a failure
      if (status_expected[2]) begin
        status[13:8] = 6'd0;
      end
      if (status !== status_expected) begin
        error($sformatf("MBIST_STATUS %h, expected %h", status, status_expected));
      end
      ahb_expect(MBIST_FAIL_LO, low_expected);
      ahb_expect(MBIST_FAIL_HI, high_expected);
      ahb_read(STATUS, status);
      if (status[1]) begin
        error("STATUS MBIST busy still set after done");
      end
      $display("MBIST done %0d cycles after its start, MBIST_STATUS %h", taken, status_expected);
    endtask

    // core reset pulse, asserted and released at falling edges
    task pulse_core_reset(int count);
      @(negedge vif.clk);
      $display("core reset for %0d cycles from cycle %0d", count, cycle);
      vif.rst_n = 1'b0;
      repeat (count) @(negedge vif.clk);
      vif.rst_n = 1'b1;
    endtask

    // the first cycle in which a port is ready again must take the request waiting there
    task expect_first_access(int rises);
      int waited;
      waited = 0;
      while (ready_rises == rises && waited < 4000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (ready_rises == rises) begin
        error("tu_req_ready did not rise again");
      end else if (!ready_rise_taken[rises + 1]) begin
        error("no request taken in the first cycle in which tu_req_ready was high");
      end
    endtask

    // Rises after a core reset are counted from the cycle in which the reset took effect, not from
    // its pin. Under back-pressure ready can still toggle until then, on a port that has nothing to offer.
    task expect_first_access_after_reset();
      while (core_fall_edges <= RESET_EFFECT) begin
        @(posedge vif.clk);
      end
      expect_first_access(reset_rises);
    endtask

    task background_traffic();
      while (traffic_on) begin
        if (pending_returns() < 24) begin
          scatter(4, 3, 25);
        end
        @(posedge vif.clk);
      end
    endtask

    task register_checks();
      logic [31:0] data;
      cycles(60);
      wait_configured();
      ahb_expect(ID, ID_VALUE);
      ahb_expect(CTRL, 32'h0);
      ahb_expect(COMMAND, 32'h0);
      ahb_expect(STATUS, 32'h0000_000c);
      ahb_expect(MBIST_STATUS, 32'h0);
      ahb_expect(MBIST_FAIL_LO, 32'h0);
      ahb_expect(MBIST_FAIL_HI, 32'h0);
      ahb_expect(HIT_COUNT, 32'h0);
      ahb_expect(MISS_COUNT, 32'h0);
      ahb_expect(STRAY_FILL_COUNT, 32'h0);
      // each range read at four hclk phases, so that a bit that moves by itself shows
      for (int n = 0; n < 4; n++) begin
        for (int phase = 0; phase < 4; phase++) begin
          repeat (phase) @(posedge vif.hclk);
          ahb_expect(SPARSE_BASE + 12'(8 * n), 32'h0);
          ahb_expect(SPARSE_LIMIT + 12'(8 * n), 32'h0);
        end
      end

      // writable bits
      for (int n = 0; n < 4; n++) begin
        ahb_write(SPARSE_BASE + 12'(8 * n), 32'hffff_ffff);
        ahb_write(SPARSE_LIMIT + 12'(8 * n), 32'hffff_ffff);
        ahb_expect(SPARSE_BASE + 12'(8 * n), 32'h9fff_ffff);
        ahb_expect(SPARSE_LIMIT + 12'(8 * n), 32'h1fff_ffff);
      end
      for (int n = 0; n < 4; n++) begin
        ahb_write(SPARSE_BASE + 12'(8 * n), 32'h0123_4560 + 32'(n));
        ahb_write(SPARSE_LIMIT + 12'(8 * n), 32'h0abc_def0 + 32'(n));
      end
      for (int n = 0; n < 4; n++) begin
        ahb_expect(SPARSE_BASE + 12'(8 * n), 32'h0123_4560 + 32'(n));
        ahb_expect(SPARSE_LIMIT + 12'(8 * n), 32'h0abc_def0 + 32'(n));
        write_range(n, 32'h0, 32'h0);
      end
      ahb_write(CTRL, 32'hffff_fffe);
      ahb_expect(CTRL, 32'h0);
      ahb_write(12'h04c, 32'hffff_ffff);
      ahb_write(12'h05c, 32'hffff_ffff);
      ahb_write(ID, 32'h0);
      ahb_write(STATUS, 32'hffff_fff0);
      for (int n = 0; n < 4; n++) begin
        ahb_expect(12'h030 + 12'(4 * n), 32'h0);
      end
      ahb_expect(12'h04c, 32'h0);
      ahb_expect(12'h05c, 32'h0);
      ahb_expect(ID, ID_VALUE);

      // refused transfers leave the registers as they were
      ahb_expect_error(1'b1, CTRL, 3'b000);
      ahb_expect_error(1'b1, CTRL, 3'b001);
      ahb_expect_error(1'b0, ID, 3'b011);
      ahb_expect_error(1'b1, 12'h006, 3'b010);
      ahb_expect_error(1'b0, 12'h001, 3'b010);
      ahb_expect_error(1'b1, 12'h060, 3'b010);
      ahb_expect_error(1'b0, 12'h800, 3'b010);
      ahb_expect_error(1'b0, 12'hffc, 3'b010);
      ahb_run(AHB_NOT_TAKEN, 1'b1, CTRL, 32'h1, 3'b010, 1'b0, 1'b0, '0, 1'b1, 2'b00);
      ahb_run(AHB_NOT_TAKEN, 1'b1, CTRL, 32'h1, 3'b010, 1'b0, 1'b0, '0, 1'b1, 2'b01);
      ahb_run(AHB_NOT_TAKEN, 1'b1, CTRL, 32'h1, 3'b010, 1'b0, 1'b0, '0, 1'b0, 2'b10);
      ahb_expect(CTRL, 32'h0);
      ahb_run(AHB_WAITED, 1'b0, 12'h060, '0, 3'b010, 1'b1, 1'b0, '0);
      if (vif.tu_req_ready != 4'b0000) begin
        error("tu_req_ready high while CTRL.enable is 0");
      end

      // configured drops at a write and returns once the core holds it
      ahb_write(CTRL, 32'h1);
      enable_written = cycle;
      ahb_read(STATUS, data);
      if (data[2]) begin
        error($sformatf("STATUS %h right after a CTRL write still says configured", data));
      end
    endtask

    // every format and mask, with exact hit and miss counts; no line is evicted
    task test_reads();
      logic [32:0] compressed [4][16];
      logic [32:0] raw [4][8];
      logic [32:0] sparse [4][8];
      logic [3:0] held [4][8];
      int head_sector [4][8];
      logic [32:0] address;
      logic [3:0] mask;
      int hits;
      int misses;
      int latency;
      int expected_latency;
      real interval;
      int count;
      int s;
      string key;
      int first;
      int segment;
      int sum_delay;
      int fewest [string];
      int most [string];
      int measured [string];
      int differing [string];
      int table_latency [string];
      int k;
      int n;
      int fast;

      // a register write reaches the core within 40 cycles, and ready follows one cycle later
      register_checks();
      wait_ready();
      if (cycle - enable_written > 42) begin
        error($sformatf("tu_req_ready rose %0d cycles after CTRL.enable was written", cycle - enable_written));
      end
      wait_configured();
      configure(1'b1);
      l2_refetch_check = 1'b1;

      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 16; j++) begin
          compressed[i][j] = entry_line(REGION_COMPRESSED, i, j, RAW_LINES + 16 * i + j);
        end
        for (int j = 0; j < 8; j++) begin
          raw[i][j] = entry_line(REGION_RAW, i, 16 + j, 8 * i + j);
          sparse[i][j] = line_address(REGION_SPARSE, i, 24 + j, 5 + j);
          held[i][j] = 4'b0000;
        end
      end

      // whole lines: one miss each, then hits in every mask
      for (int round = 0; round < 16; round++) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 16; j++) begin
            send($urandom_range(3), compressed[i][j], 4'((round + j) % 16), $urandom_range(2));
          end
          for (int j = 0; j < 8; j++) begin
            send($urandom_range(3), raw[i][j], 4'((round + 3 * j) % 16), $urandom_range(2));
          end
        end
        if (round == 0) begin
          wait_idle();
        end
      end
      wait_idle();
      misses = 4 * 24;
      hits = 4 * 24 * 15;

      // sparse lines: every request fetches exactly the sectors that the line lacks
      for (int step = 0; step < 5; step++) begin
        for (int j = 0; j < 8; j++) begin
          for (int i = 0; i < 4; i++) begin
            mask = step == 4 ? 4'b0000 : random_mask();
            if ((full_mask(mask) & ~held[i][j]) != 4'b0000) begin
              misses++;
            end else begin
              hits++;
            end
            if (held[i][j] == 4'b0000) begin
              head_sector[i][j] = lowest_sector(full_mask(mask));
            end
            held[i][j] |= full_mask(mask);
            send(i, sparse[i][j], mask);
          end
          wait_idle();
          for (int i = 0; i < 4; i++) begin
            if (l2_fetched[sparse[i][j]] != held[i][j]) begin
              error($sformatf("sparse line %h: L2 gave sectors %b, the requests asked for %b",
                              sparse[i][j], l2_fetched[sparse[i][j]], held[i][j]));
            end
          end
        end
      end
      check_counters(hits, misses);

      // isolated hits on every slice, format and first sector
      measure_latency = 1'b1;
      measured_latency = 0;
      count = 0;
      for (int i = 0; i < 4 * 4 * 18; i++) begin
        s = i / 72;
        k = (i / 18) % 4;
        n = i % 18;
        address = n < 16 ? compressed[s][n] : (n == 16 ? raw[s][k] : sparse[s][k]);
        mask = 4'b0001 << k;
        if (n == 16 && k == 0) begin
          mask = 4'b0000;
        end
        if (n == 17) begin
          mask = 4'b0001 << lowest_sector(held[s][k]);
        end
        send(s, address, mask);
        while (pending_returns() != 0) begin
          @(posedge vif.clk);
        end
        cycles(4);
        latency = last_latency[s][s];
        first = lowest_sector(full_mask(mask));
        if (compressed_of(address)) begin
          segment = last_segment(address, first);
          sum_delay = first < 2 ? first : 2;
          expected_latency = (DECODE_TEXELS == 8 ? 9 : 10) + (segment > sum_delay ? segment : sum_delay);
          key = $sformatf("compressed, first sector %0d in segment %0d", first, segment);
        end else if (n == 16) begin
          expected_latency = first == 0 ? 9 : 10;
          key = $sformatf("raw, first sector %0d", first);
        end else if (first == head_sector[s][k]) begin
          expected_latency = 9;
          key = $sformatf("sparse, first sector %0d in the head segment", first);
        end else begin
          expected_latency = 10;
          key = $sformatf("sparse, first sector %0d behind the head", first);
        end
        count++;
        if (!most.exists(key)) begin
          fewest[key] = latency;
          most[key] = latency;
          measured[key] = 0;
          differing[key] = 0;
        end
        fewest[key] = latency < fewest[key] ? latency : fewest[key];
        most[key] = latency > most[key] ? latency : most[key];
        measured[key]++;
        if (latency != expected_latency) begin
          differing[key]++;
        end
        table_latency[key] = expected_latency;
      end
      measure_latency = 1'b0;

      // An isolated hit must take exactly its latency, so that a decode that starts early shows as well
      // as a late one. A sparse line's head segment holds the lowest sector of its first fill, which is
      // read without a side read, as a raw line's sector 0 is.
      foreach (most[key]) begin
        $display("hit latency, %s: %0d to %0d cycles over %0d hits", key, fewest[key], most[key], measured[key]);
        if (differing[key] > 0) begin
          error($sformatf("hit latency, %s: %0d of %0d isolated hits not %0d cycles",
                          key, differing[key], measured[key], table_latency[key]));
        end
      end
      $display("FIGURE hit_latency_cycles %0d", measured_latency);

      // head-sector hits on every slice at once, one request a cycle into each slice
      for (int slice = 0; slice < 4; slice++) begin
        starts[slice].delete();
      end
      offer_end = 0;
      measure_starts = 1'b1;
      for (int i = 0; i < 64; i++) begin
        for (int p = 0; p < 4; p++) begin
          send(p, raw[(i + p) % 4][(3 * i + p) % 8], 4'b0001);
        end
      end
      wait_idle();
      measure_starts = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        interval = line_interval(slice);
        $display("slice %0d: head-sector hits %0.2f cycles apart", slice, interval);
        if (interval > 1.001) begin
          error($sformatf("slice %0d returned head-sector hits %0.2f cycles apart, not every cycle", slice, interval));
        end
      end

      // one port streams head-sector hits into a slice while the other three keep a second slice
      // busy with whole lines, which must not slow the first port down
      for (int slow = 0; slow < 4; slow++) begin
        fast = (slow + 1) % 4;
        starts[fast].delete();
        offer_end = 0;
        measure_starts = 1'b1;
        for (int i = 0; i < 48; i++) begin
          send(0, raw[fast][(3 * i) % 8], 4'b0001);
        end
        for (int p = 1; p < 4; p++) begin
          for (int i = 0; i < 40; i++) begin
            send(p, raw[slow][(i + p) % 8], 4'b0000);
          end
        end
        wait_idle();
        measure_starts = 1'b0;
        interval = line_interval(fast);
        if (interval > 1.001) begin
          error($sformatf("slice %0d returned head-sector hits %0.2f cycles apart while slice %0d was busy, not every cycle",
                          fast, interval, slow));
        end
      end

      // all four ports on one slice, which must grant them in turn
      for (int slice = 0; slice < 4; slice++) begin
        return_ports[slice].delete();
        record_ports = 1'b1;
        for (int i = 0; i < 16; i++) begin
          for (int p = 0; p < 4; p++) begin
            send(p, raw[slice][(i + 2 * p) % 8], 4'b0001);
          end
        end
        wait_idle();
        record_ports = 1'b0;
        if (return_ports[slice].size() != 64) begin
          error($sformatf("slice %0d: %0d returns recorded, not 64", slice, return_ports[slice].size()));
        end
        for (int i = 0; i + 3 < return_ports[slice].size(); i++) begin
          if (return_ports[slice][i] == return_ports[slice][i + 1] || return_ports[slice][i] == return_ports[slice][i + 2]
              || return_ports[slice][i] == return_ports[slice][i + 3]
              || return_ports[slice][i + 1] == return_ports[slice][i + 2]
              || return_ports[slice][i + 1] == return_ports[slice][i + 3]
              || return_ports[slice][i + 2] == return_ports[slice][i + 3]) begin
            error($sformatf("slice %0d served ports %0d %0d %0d %0d in a row while all four were waiting", slice,
                            return_ports[slice][i], return_ports[slice][i + 1], return_ports[slice][i + 2],
                            return_ports[slice][i + 3]));
            break;
          end
        end
      end
    endtask

    // misses and fills in every order the L2 model can give
    task test_fills();
      int settings [6][5];
      int region;
      settings = '{
        '{0, 2, 6, 16, 0},
        '{2, 10, 60, 16, 0},
        '{1, 1, 80, 16, 30},
        '{3, 1, 3, 16, 0},
        '{1, 1, 40, 1, 0},
        '{3, 20, 20, 4, 50}};
      configure(1'b1);
      wait_ready();
      l2_refetch_check = 1'b1;
      for (int phase = 0; phase < 6; phase++) begin
        l2_order = settings[phase][0];
        l2_latency_min = settings[phase][1];
        l2_latency_max = settings[phase][2];
        l2_credit_limit = settings[phase][3];
        l2_gap_percent = settings[phase][4];
        lines.delete();
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < (s == 0 ? 8 : 5); k++) begin
            region = (phase + k + s) % 3;
            lines.push_back(fresh_line(region, s, (phase * 8 + k) % 32));
          end
        end
        scatter(3 * lines.size(), 2, 40);
        wait_idle();
      end

      // random settings on a working set that outgrows the pool, so that lines are evicted and fetched again
      l2_refetch_check = 1'b0;
      for (int phase = 0; phase < 6; phase++) begin
        l2_order = $urandom_range(3);
        l2_latency_min = $urandom_range(1, 20);
        l2_latency_max = l2_latency_min + $urandom_range(60);
        l2_credit_limit = $urandom_range(1, 16);
        l2_gap_percent = $urandom_range(40);
        for (int n = 0; n < 16; n++) begin
          lines.push_back(fresh_line($urandom_range(2), n % 4 == 3 ? $urandom_range(3) : 0, $urandom_range(31)));
        end
        scatter(60, 1, 50);
        wait_idle();
      end
      l2_gap_percent = 0;
      l2_credit_limit = 16;
      check_counters();
    endtask

    // two ports on one line or one set in adjacent cycles, victims included
    task test_collide();
      logic [32:0] set_lines [6];
      logic [32:0] order_lines [4][5];
      int requests;
      int replaced;
      int asked;
      int s;
      int q;
      int p0;
      int p1;
      configure(1'b1);
      wait_ready();

      // four lines asked for one after another fill a set, and a fifth replaces the first. In a
      // second set the first two are hit again before the fifth, which then replaces the third. In a
      // third set the first and third are hit in adjacent cycles, which leaves the second oldest.
      for (int round = 0; round < 3; round++) begin
        for (int slice = 0; slice < 4; slice++) begin
          for (int n = 0; n < 5; n++) begin
            order_lines[slice][n] = fresh_line(n % 3, slice, 9 + round);
          end
        end
        for (int step = 0; step < 7; step++) begin
          if (step < 4 || step == 6 || round == 1) begin
            for (int slice = 0; slice < 4; slice++) begin
              send(slice, order_lines[slice][step < 4 ? step : (step == 6 ? 4 : step - 4)], 4'b0000);
            end
            wait_idle();
          end else if (round == 2 && step == 4) begin
            for (int slice = 0; slice < 4; slice++) begin
              send(slice, order_lines[slice][0], 4'b0001);
              send(slice, order_lines[slice][2], 4'b0001);
            end
            wait_idle();
          end
        end
        for (int n = 0; n < 4; n++) begin
          replaced = round == 0 ? 0 : (round == 1 ? 2 : 1);
          asked = (replaced + 1 + n) % 4;
          for (int slice = 0; slice < 4; slice++) begin
            requests = l2_requests;
            send(slice, order_lines[slice][asked], 4'b0000);
            wait_idle();
            if (asked != replaced && l2_requests != requests) begin
              error($sformatf("line %h missed, but the fifth line of its set should have replaced line %h",
                              order_lines[slice][asked], order_lines[slice][replaced]));
            end
            if (asked == replaced && l2_requests == requests) begin
              error($sformatf("line %h still hit after the fifth line of its set should have replaced it",
                              order_lines[slice][asked]));
            end
          end
        end
      end

      l2_order = 1;
      l2_latency_min = 2;
      l2_latency_max = 30;
      for (int trial = 0; trial < 48; trial++) begin
        s = trial % 2 == 0 ? 0 : $urandom_range(3);
        q = $urandom_range(31);
        for (int n = 0; n < 6; n++) begin
          set_lines[n] = fresh_line($urandom_range(2), s, q);
        end
        for (int n = 0; n < 4; n++) begin
          send(0, set_lines[n], 4'b0000);
        end
        wait_idle(3000);
        for (int n = 1; n < 4; n++) begin
          send(1, set_lines[n], 4'b0000);
        end
        wait_idle(3000);
        p0 = $urandom_range(3);
        p1 = (p0 + 1 + $urandom_range(2)) % 4;
        case (trial % 4)
          0: begin
            send(p0, set_lines[4], random_mask());
            send(p1, set_lines[4], random_mask(), trial % 8 < 4 ? 0 : 1);
          end
          1: begin
            send(p0, set_lines[4], random_mask(), trial % 8 < 4 ? 0 : 1);
            send(p1, set_lines[0], random_mask(), trial % 8 < 4 ? 1 : 0);
          end
          2: begin
            for (int p = 0; p < 4; p++) begin
              send(p, set_lines[(p + trial) % 6], random_mask());
            end
            send(p0, set_lines[0], random_mask());
            send(p1, set_lines[5], random_mask(), 1);
          end
          default: begin
            send(p0, set_lines[5], random_mask());
            send(p0, set_lines[5], random_mask());
            send(p0, set_lines[4], random_mask());
            send(p1, set_lines[0], random_mask(), 1);
            send(p1, set_lines[5], random_mask());
          end
        endcase
        wait_idle(3000);
      end
      check_counters();
    endtask

    // sector misses, merges into a pending miss, range edges and a nearly empty pool
    task test_sparse();
      logic [32:0] address;
      int merges;
      int requests;
      int waited;
      logic [32:0] edge_lines [4];
      logic [3:0] fetched;
      configure(1'b1);
      wait_ready();
      l2_refetch_check = 1'b1;
      l2_latency_min = 4;
      l2_latency_max = 30;

      // range 1 covers blocks 0x3000010 to 0x3000011, range 2 covers everything but is off
      write_range(1, {1'b1, 2'b00, 29'h0300_0010}, {3'b000, 29'h0300_0011});
      write_range(2, {1'b0, 2'b00, 29'h0000_0000}, {3'b000, 29'h1fff_ffff});
      wait_configured();
      for (int n = 0; n < 4; n++) begin
        edge_lines[n] = {29'h0300_000f + 29'(n), 4'b0100};
        send(n, edge_lines[n], 4'b0010);
      end
      wait_idle();
      for (int n = 0; n < 4; n++) begin
        fetched = (n == 1 || n == 2) ? 4'b0010 : 4'b1111;
        if (l2_fetched[edge_lines[n]] != fetched) begin
          error($sformatf("line %h next to a range edge fetched sectors %b, expected %b",
                          edge_lines[n], l2_fetched[edge_lines[n]], fetched));
        end
      end

      // merges: the first miss waits for a request credit while the others arrive
      for (int trial = 0; trial < 8; trial++) begin
        address = fresh_line(REGION_SPARSE, trial % 2 == 0 ? 0 : trial % 4, $urandom_range(31));
        hold_requests();
        send(0, address, 4'b0001);
        send(1, address, 4'b0010, 1);
        send(2, address, 4'b0100, 2);
        send(3, address, 4'b0011, 3);
        if (trial % 2 == 1) begin
          send(0, address, 4'b1000, 6);
        end
        cycles(30);
        l2_credit_limit = 16;
        wait_idle();
        fetched = trial % 2 == 1 ? 4'b1111 : 4'b0111;
        if (l2_fetched[address] != fetched) begin
          error($sformatf("sparse line %h fetched sectors %b, the requests asked for %b",
                          address, l2_fetched[address], fetched));
        end
      end

      // a merge below the first miss's sector, into miss entry 0, 1 or 2 of slice 0, the lower
      // entries taken by earlier misses that no fill can answer yet
      for (int trial = 0; trial < 6; trial++) begin
        hold_requests();
        for (int n = 0; n <= trial % 3; n++) begin
          edge_lines[n] = fresh_line(REGION_SPARSE, 0, $urandom_range(31));
          send(n, edge_lines[n], n < trial % 3 ? 4'b0001 : (trial < 3 ? 4'b1000 : 4'b0100));
          if (n == trial % 3) begin
            send(n + 1, edge_lines[n], trial < 3 ? 4'b0010 : 4'b0001, 1);
          end
          cycles(20);
        end
        l2_credit_limit = 16;
        wait_idle();
        for (int n = 0; n <= trial % 3; n++) begin
          send(n, edge_lines[n], 4'b0000);
        end
        wait_idle();
        for (int n = 0; n <= trial % 3; n++) begin
          if (l2_fetched[edge_lines[n]] != 4'b1111) begin
            error($sformatf("sparse line %h fetched sectors %b, the requests asked for all", edge_lines[n],
                            l2_fetched[edge_lines[n]]));
          end
        end
      end

      // a merge into one miss leaves the other misses' segments alone: line A waits for sectors 0 and
      // 3 while sector 0 or 3 of line B is merged into B's miss on the same slice. Up to three quick
      // misses ahead of A move it to miss entry 0 to 3, and they are filled before B arrives, so that
      // the hit queue has room for the merge.
      l2_latency_min = 2;
      l2_latency_max = 4;
      l2_late_cycles = 200;
      merges = 0;
      for (int trial = 0; trial < 32; trial++) begin
        for (int n = 0; n < trial % 4; n++) begin
          send(2, fresh_line(REGION_RAW, (trial / 4) % 4, $urandom_range(31)), 4'b0000);
        end
        edge_lines[0] = fresh_line(REGION_SPARSE, (trial / 4) % 4, $urandom_range(31));
        edge_lines[1] = fresh_line(REGION_SPARSE, (trial / 4) % 4, $urandom_range(31));
        l2_late_line = edge_lines[0];
        send(2, edge_lines[0], 4'b1001);
        waited = 0;
        while ((pending_returns() != 1 || l2_open != 1) && waited < 400) begin
          @(posedge vif.clk);
          waited++;
        end
        requests = l2_requests;
        send(1, edge_lines[1], 4'b0110);
        send(1, edge_lines[1], trial < 16 ? 4'b0001 : 4'b1000);
        wait_idle();
        if (l2_requests == requests + 1) begin
          merges++;
        end
        send(2, edge_lines[0], 4'b1001);
        send(3, edge_lines[1], l2_fetched[edge_lines[1]]);
        wait_idle();
      end
      $display("%0d of 32 sectors merged into a pending miss", merges);
      l2_late_line = '1;
      l2_latency_min = 4;
      l2_latency_max = 30;

      // a line filled while sparse and then asked for whole after its range is switched off
      address = fresh_line(REGION_SPARSE, 0, 7);
      send(2, address, 4'b0010);
      wait_idle();
      write_range(0, {1'b0, 2'b00, 29'h0200_0000}, {3'b000, 29'h02ff_ffff});
      wait_configured();
      send(1, address, 4'b0000);
      send(3, address, 4'b0100, 1);
      wait_idle();
      if (l2_fetched[address] != 4'b1111) begin
        error($sformatf("line %h fetched sectors %b after a whole request, expected all", address, l2_fetched[address]));
      end
      configure(1'b1);

      // nearly empty pool: 62 whole raw lines on slice 0 take 248 of its 256 segments
      lines.delete();
      for (int n = 0; n < 62; n++) begin
        lines.push_back(fresh_line(REGION_RAW, 0, n % 31));
      end
      foreach (lines[n]) begin
        send(n % 4, lines[n], 4'b0000, $urandom_range(1));
      end
      wait_idle();
      l2_refetch_check = 1'b0;
      lines.delete();
      for (int n = 0; n < 12; n++) begin
        lines.push_back(fresh_line(REGION_SPARSE, 0, 31 - (n % 2)));
      end
      for (int trial = 0; trial < 4; trial++) begin
        hold_requests();
        scatter(12, 1, 100);
        cycles(20);
        l2_credit_limit = 16;
        scatter(12, 1, 100);
        wait_idle();
      end
      check_counters();
    endtask

    // the first sweep for segments after reset starts at set 0, where three misses wait for fills
    // that L2 holds back; it must pass over them and evict a line of set 1
    task sweep_past_pending();
      logic [32:0] waiting [3];
      int waited;
      lines.delete();
      for (int n = 0; n < 61; n++) begin
        lines.push_back(fresh_line(REGION_RAW, 0, 1 + n % 31));
      end
      foreach (lines[n]) begin
        send(n % 4, lines[n], 4'b0000);
      end
      wait_idle();
      l2_pause_fills = 1'b1;
      for (int n = 0; n < 3; n++) begin
        waiting[n] = fresh_line(REGION_RAW, 0, 0);
        send(n, waiting[n], 4'b0000);
      end
      waited = 0;
      while (l2_open < 3 && waited < 400) begin
        @(posedge vif.clk);
        waited++;
      end
      if (l2_open < 3) begin
        error($sformatf("%0d of the three misses of set 0 reached L2", l2_open));
      end
      send(3, fresh_line(REGION_RAW, 0, 1), 4'b0000);
      cycles(200);
      l2_pause_fills = 1'b0;
      wait_idle();
      for (int n = 0; n < 3; n++) begin
        send(n, waiting[n], 4'b0000);
      end
      foreach (lines[n]) begin
        send(n % 4, lines[n], 4'b0000);
      end
      wait_idle();
    endtask

    // a sector miss on the last way of a full set finds the pool empty and waits out a sweep with no
    // request behind it, so the tag stage reads its set again on its own
    task sector_miss_alone();
      logic [32:0] address;
      int set;

      // from an empty cache, so that the set fills its ways in order
      run_command(0, 4000);
      set = 9;
      for (int n = 0; n < 3; n++) begin
        send(n, fresh_line(REGION_RAW, 0, set), 4'b0000);
      end
      wait_idle();
      address = fresh_line(REGION_SPARSE, 0, set);
      send(3, address, 4'b0001);
      wait_idle();

      // all of the pool but one segment
      for (int n = 0; n < 60; n++) begin
        send(n % 4, fresh_line(REGION_RAW, 0, (set + 1 + n % 31) % 32), 4'b0000);
      end
      send(0, fresh_line(REGION_SPARSE, 0, set + 1), 4'b0011);
      wait_idle();

      l2_refetch_check = 1'b1;
      send(1, address, 4'b1110);
      wait_idle();
      send(2, address, 4'b0001);
      wait_idle();
      l2_refetch_check = 1'b0;
    endtask

    // more lines than a slice's 256 segments hold
    task test_pool();
      configure(1'b1);
      wait_ready();
      sweep_past_pending();
      sector_miss_alone();
      l2_order = 1;
      l2_latency_min = 2;
      l2_latency_max = 20;
      lines.delete();
      for (int n = 0; n < 128; n++) begin
        lines.push_back(fresh_line(n % 5 == 4 ? REGION_COMPRESSED : (n % 7 == 3 ? REGION_SPARSE : REGION_RAW), 0, n % 32));
      end
      for (int s = 1; s < 4; s++) begin
        for (int n = 0; n < 24; n++) begin
          lines.push_back(fresh_line(n % 3, s, n));
        end
      end
      scatter(900, 1, 75);
      wait_idle(60000);

      // a small set again, which now stays held
      lines = lines[0:15];
      scatter(200, 0, 0);
      wait_idle();
      check_counters();
    endtask

    // a command written while the ports and the link are busy
    task command_in_traffic(int command_bit);
      logic [32:0] old_lines [$];
      longint taken;
      l2_filled_cycle.delete();
      warm_lines(12);
      old_lines = lines;

      // misses with slow fills on other lines, and a few hits on the held ones
      lines.delete();
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 10; n++) begin
          lines.push_back(fresh_line(n % 3, s, (n + 12) % 32));
        end
      end
      l2_latency_min = 20;
      l2_latency_max = 60;
      scatter(200, 2, 25);
      for (int n = 0; n < 24; n++) begin
        send($urandom_range(3), old_lines[$urandom_range(old_lines.size() - 1)], random_mask(), $urandom_range(3));
      end
      cycles(40);

      mark_held();
      if (command_bit == 0) begin
        run_command(0, 4000);
      end else begin
        run_mbist(32'h0000_0006, 32'h0, 32'h0, taken);
      end
      wait_idle();
      l2_latency_min = 4;
      l2_latency_max = 24;
      check_must_miss();
      check_counters();
    endtask

    task test_invalidate();
      configure(1'b1);
      wait_ready();
      command_in_traffic(0);
      command_in_traffic(0);
    endtask

    task test_mbist_traffic();
      configure(1'b1);
      wait_ready();
      command_in_traffic(1);
    endtask

    // MBIST alone, then with planted faults
    task test_mbist();
      longint taken;
      longint first_taken;
      logic [35:0] map;
      configure(1'b1);
      wait_ready();
      warm_lines(8);
      run_mbist(32'h0000_0006, 32'h0, 32'h0, first_taken);

      // every line misses after a run
      foreach (lines[n]) begin
        must_miss[lines[n]] = 1'b1;
      end
      check_must_miss();

      // side macro of the south-east slice, macro 35
      plant_fault(0, "u_slice_se", "fakeram7_256x32", 37, 5, 1'b1);
      run_mbist({18'h0, 6'd35, 8'h0a}, 32'h0, 32'h8, taken);

      // data macros of slice 0 and tag macros of slice 2, failing in the same read
      clear_faults();
      plant_fault(0, "u_slice_nw", "fakeram_256x64", 3, 0, 1'b0);
      plant_fault(1, "u_slice_sw", "fakeram_32x46", 3, 0, 1'b0);
      run_mbist({18'h0, 6'd4, 8'h0a}, 32'h003c_00f0, 32'h0, taken);

      // bridges between adjacent bits of a word, which only the checkerboard background shows: in
      // every side macro at an even address and every data macro at an odd one, then the reverse
      map = '0;
      for (int slice = 0; slice < 4; slice++) begin
        map[9 * slice + 4 +: 5] = 5'b11111;
      end
      plant_bridge(0, "u_slice", "fakeram7_256x32", 40, 7);
      plant_bridge(1, "u_slice", "fakeram_256x64", 41, 10);
      run_mbist({18'h0, 6'd8, 8'h0a}, map[31:0], {28'h0, map[35:32]}, taken);
      plant_bridge(0, "u_slice", "fakeram7_256x32", 41, 6);
      plant_bridge(1, "u_slice", "fakeram_256x64", 40, 13);
      run_mbist({18'h0, 6'd4, 8'h0a}, map[31:0], {28'h0, map[35:32]}, taken);
      clear_faults();

      warm_lines(4);
      $display("FIGURE mbist_cycles %0d", first_taken);
    endtask

    // a run reads busy alone until done and pass, and March C- in both backgrounds takes 5,120 cycles
    localparam int MARCH_CYCLES = 5120;
    localparam int RUN_LIMIT = 12000;

    // MBIST runs of one restart chain of the AHB master, each checked for its own result
    task mbist_chain(string name, int runs, logic [31:0] gaps, output bit passed);
      restart_t record;
      longint taken;
      restarts.delete();
      ahb_queue.push_back('{kind: AHB_RESTART, write: 1'b1, offset: COMMAND, data: 32'h2, size: 3'b010,
                            select: 1'b1, trans: 2'b10, refused: 1'b0, check: 1'b0, expected: 32'h6,
                            runs: 4'(runs), gaps: gaps, limit: 16'(RUN_LIMIT)});
      ahb_issued++;
      while (ahb_completed != ahb_issued) begin
        @(negedge vif.hclk);
      end

      passed = restarts.size() == runs;
      foreach (restarts[n]) begin
        record = restarts[n];
        taken = longint'(record.seen) - longint'(record.written);
        if (record.status != 32'h6) begin
          error($sformatf("%s, run %0d: MBIST_STATUS %h %0d cycles after the COMMAND write, not done and pass (0x6) within %0d cycles",
                          name, n, record.status, taken, RUN_LIMIT));
          passed = 1'b0;
        end else begin
          $display("%s, run %0d: done and pass %0d cycles after the COMMAND write%s", name, n, taken,
                   n == 0 ? "" : $sformatf(", written %0d idle hclk cycles after the done read", int'(gaps[4 * n +: 4])));
          if (taken < MARCH_CYCLES) begin
            error($sformatf("%s, run %0d: done and pass %0d cycles after the COMMAND write, at least %0d expected",
                            name, n, taken, MARCH_CYCLES));
            passed = 1'b0;
          end
        end
        if (record.odd_reads != 0) begin
          error($sformatf("%s, run %0d: %0d reads of MBIST_STATUS before done showed neither busy alone (0x1) nor done and pass, the last %h",
                          name, n, record.odd_reads, record.odd_value));
          passed = 1'b0;
        end
      end
    endtask

    // requests on every slice are answered and an invalidate-all completes
    task check_working(string name, output bit passed);
      logic [31:0] status;
      int waited;
      int polls;
      passed = 1'b1;
      for (int n = 0; n < 8; n++) begin
        send(n % 4, fresh_line(n % 3, n % 4, n), 4'b0000);
      end
      waited = 0;
      while ((pending_returns() != 0 || l2_open != 0) && waited < 3000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (pending_returns() != 0) begin
        error($sformatf("after %s: %0d of 8 requests still unanswered %0d cycles after they were sent",
                        name, pending_returns(), waited));
        passed = 1'b0;
        return;
      end

      ahb_write(COMMAND, 32'h1);
      polls = 0;
      do begin
        repeat (4) @(posedge vif.hclk);
        ahb_read(STATUS, status);
        polls++;
      end while (status[0] && polls < 300);
      if (status[0]) begin
        error($sformatf("after %s: invalidate-all still busy, STATUS %h about 2,000 cycles after its write", name, status));
        passed = 1'b0;
      end
    endtask

    // a hung block is brought back by a core reset, so that the next case starts clean
    task recover();
      $display("core reset to recover the block");
      pulse_core_reset(4);
      wait_link();
      wait_ready();
      wait_idle(3000);
    endtask

    // A start written right after done hangs the block when it reaches the MBIST controller before
    // the slices have finished their walk after the run. Each chain restarts with no idle cycle on
    // the bus and with one to three, at two phases of hclk against clk.
    task mbist_back_to_back();
      real period_ns;
      string name;
      bit passed;
      bit working;
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.888;
      end
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1) begin
          hclk_slip_ns = period_ns / 2.0;
          repeat (2) @(posedge vif.hclk);
        end
        name = $sformatf("back-to-back MBIST, hclk %0.3f ns later", phase * period_ns / 2.0);
        mbist_chain(name, 7, 32'h0320_1000, passed);
        check_working(name, working);
        if (!passed || !working) begin
          recover();
        end
      end
    endtask

    // A fabric reset in a run clears the AHB registers while the core goes on. A start written after
    // it must run its own March C- and report its own result.
    task mbist_after_fabric_reset();
      int delays [3] = '{100, 1500, 3000};
      int widths [3] = '{4, 8, 6};
      logic [31:0] data;
      int reads;
      bit passed;
      bit working;
      for (int trial = 0; trial < 3; trial++) begin
        ahb_write(COMMAND, 32'h2);
        cycles(delays[trial]);
        @(negedge vif.hclk);
        vif.hresetn = 1'b0;
        repeat (widths[trial]) @(negedge vif.hclk);
        vif.hresetn = 1'b1;
        reads = 0;
        do begin
          ahb_read(ID, data);
          reads++;
        end while (data != ID_VALUE && reads < 3);
        if (data != ID_VALUE) begin
          error($sformatf("ID reads %h after the fabric reset", data));
        end

        // software writes COMMAND only while busy reads 0
        reads = 0;
        do begin
          ahb_read(MBIST_STATUS, data);
          reads++;
        end while (data[0] && reads < RUN_LIMIT / 4);
        $display("MBIST start %0d cycles before a fabric reset of %0d hclk cycles, MBIST_STATUS %h after it",
                 delays[trial], widths[trial], data);
        if (data[0]) begin
          error($sformatf("MBIST_STATUS %h, still busy %0d reads after the fabric reset", data, reads));
        end
        mbist_chain($sformatf("MBIST start after a fabric reset %0d cycles into a run", delays[trial]), 1, 32'h0, passed);
        configure(1'b1);
        check_working("MBIST after a fabric reset", working);
        if (!passed || !working) begin
          recover();
        end
      end
    endtask

    task test_mbist_restart();
      cycle_limit = 250000;
      configure(1'b1);
      wait_ready();
      mbist_after_fabric_reset();
      mbist_back_to_back();
    endtask

    // Three ports queue whole compressed lines on slice 0, and the fourth, with one request held behind
    // them and a gap before its next, toggles its tu_req_ready. The core reset falls in a cycle in which
    // no port is ready, so that port 3 rises again before the reset has taken effect.
    task reset_under_back_pressure();
      logic [32:0] compressed [8];
      logic [3:0] ready_before;
      int falls;
      int waited;
      for (int n = 0; n < 8; n++) begin
        compressed[n] = fresh_line(REGION_COMPRESSED, 0, n);
        send(n % 4, compressed[n], 4'b0000);
      end
      wait_idle();

      for (int i = 0; i < 40; i++) begin
        for (int p = 0; p < 3; p++) begin
          send(p, compressed[(3 * i + p) % 8], 4'b0000);
        end
      end
      for (int i = 0; i < 6; i++) begin
        send(3, compressed[(i + 5) % 8], 4'b0001, 12);
      end

      // ready is read at the falling edge, away from the edge that moves it
      falls = 0;
      waited = 0;
      ready_before = vif.tu_req_ready;
      while (falls < 2 && waited < 400) begin
        @(negedge vif.clk);
        if (ready_before == 4'b1000 && vif.tu_req_ready == 4'b0000) begin
          falls++;
        end
        ready_before = vif.tu_req_ready;
        waited++;
      end
      if (falls < 2) begin
        $display("no toggling tu_req_ready on port 3 within 400 cycles, the core reset falls anyway");
      end
      pulse_core_reset(4);
      expect_first_access_after_reset();
      $display("core reset under back-pressure: %0d rises of tu_req_ready between its pin and its effect",
               reset_window_rises);
    endtask

    task test_resets();
      logic [32:0] address;
      logic [31:0] data;
      int reads;
      int rises;
      int waited;
      configure(1'b1);
      wait_ready();
      l2_latency_min = 2;
      l2_latency_max = 40;
      lines.delete();
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 16; n++) begin
          lines.push_back(fresh_line(n % 3, s, (5 * n) % 32));
        end
      end
      traffic_on = 1'b1;
      fork
        background_traffic();
      join_none

      // core reset alone
      cycles(300);
      pulse_core_reset(6);
      ahb_expect(CTRL, 32'h1);
      expect_first_access_after_reset();
      cycles(400);

      // fabric reset alone, with a write during it that must be ignored
      @(negedge vif.hclk);
      vif.hresetn = 1'b0;
      repeat (5) @(posedge vif.hclk);
      ahb_write(SPARSE_LIMIT + 12'd24, 32'h1234);
      repeat (2) @(posedge vif.hclk);
      @(negedge vif.hclk);
      vif.hresetn = 1'b1;
      reads = 0;
      do begin
        ahb_read(ID, data);
        reads++;
      end while (data != ID_VALUE && reads < 3);
      if (data != ID_VALUE) begin
        error($sformatf("ID reads %h six cycles after the fabric reset", data));
      end
      ahb_expect(CTRL, 32'h0);
      ahb_expect(SPARSE_BASE, 32'h0);
      ahb_expect(SPARSE_LIMIT + 12'd24, 32'h0);
      waited = 0;
      while (vif.tu_req_ready != 4'b0000 && waited < 200) begin
        @(posedge vif.clk);
        waited++;
      end
      if (vif.tu_req_ready != 4'b0000) begin
        error("tu_req_ready still high 200 cycles after the fabric reset cleared CTRL.enable");
      end
      cycles(100);
      rises = ready_rises;
      configure(1'b1);
      expect_first_access(rises);
      cycles(300);

      // a second core reset, with the counters checked after it
      pulse_core_reset(4);
      expect_first_access_after_reset();
      cycles(300);

      // core reset in test mode, which bypasses the synchronizers. test_mode falls only after the
      // synchronizer has released as well, to avoid a second reset pulse.
      @(negedge vif.clk);
      vif.test_mode = 1'b1;
      pulse_core_reset(4);
      cycles(4);
      @(negedge vif.clk);
      vif.test_mode = 1'b0;
      expect_first_access_after_reset();
      cycles(300);

      // an MBIST run cut short by a core reset is dropped, with done left at 0
      ahb_write(COMMAND, 32'h2);
      cycles(400);
      pulse_core_reset(4);
      reads = 0;
      do begin
        cycles(20);
        ahb_read(STATUS, data);
        reads++;
      end while (data[1] && reads < 40);
      ahb_read(MBIST_STATUS, data);
      if (data[1:0] != 2'b00) begin
        error($sformatf("MBIST_STATUS %h after a core reset cut the run short, expected neither busy nor done", data));
      end
      expect_first_access_after_reset();
      cycles(300);
      traffic_on = 1'b0;
      cycles(2);
      wait_idle();

      reset_under_back_pressure();
      wait_idle();
      check_counters();
    endtask

    // restart with fills in flight, a short reset right after the link came up, and stray fills
    task test_link();
      logic [31:0] status;
      logic [3:0] seen;
      configure(1'b1);
      wait_ready();

      // one stray beat for every id before any id has been opened
      l2_stray_in_order = 1'b1;
      l2_stray_beats = 16;
      cycles(80);
      l2_stray_in_order = 1'b0;
      if (l2_stray_sent != 16) begin
        error($sformatf("%0d stray beats sent after the reset, not 16", l2_stray_sent));
      end
      cycles(120);
      ahb_expect(STRAY_FILL_COUNT, 32'd16);

      // a 16-cycle round trip, and the latest lowering that the L2 rules allow
      l2_view_delay = 8;
      l2_clear_delay = 3;
      l2_raise_delay = 4;
      l2_lower_delay = 16;
      l2_latency_min = 30;
      l2_latency_max = 90;
      l2_order = 1;
      lines.delete();
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 12; n++) begin
          lines.push_back(fresh_line(n % 3, s, n));
        end
      end
      scatter(64, 1, 25);
      cycles(160);
      if (l2_open == 0) begin
        error("no fill in flight when the core reset came");
      end
      pulse_core_reset(5);
      scatter(16, 1, 25);

      // the status shows the core unconfigured and the link down for a while after the reset
      seen = 4'b0000;
      for (int n = 0; n < 16 && seen != 4'b1100; n++) begin
        ahb_read(STATUS, status);
        seen |= ~status[3:0] & 4'b1100;
      end
      if (seen != 4'b1100) begin
        error($sformatf("STATUS never showed the core unconfigured and the link down after a core reset (%b)", seen));
      end
      wait_link();
      cycles(2);
      pulse_core_reset(4);
      scatter(64, 1, 25);
      wait_idle();
      check_counters();

      // stray beats while other fills are in flight
      l2_latency_min = 10;
      l2_latency_max = 40;
      scatter(40, 1, 25);
      cycles(30);
      hold_requests();
      l2_stray_beats = 3;
      cycles(60);
      l2_stray_beats = 0;
      l2_credit_limit = 16;
      wait_idle();
      if (l2_stray_sent != 19) begin
        error($sformatf("%0d stray beats sent, not 19", l2_stray_sent));
      end
      cycles(120);
      ahb_expect(STRAY_FILL_COUNT, 32'd3);
      check_counters();
    endtask

    // mean distance of the line starts of one slice while every port still offered requests
    function real line_interval(int s);
      longint first;
      longint last;
      int count;
      count = 0;
      first = 0;
      last = 0;
      foreach (starts[s][i]) begin
        if (i >= 8 && starts[s][i] <= offer_end) begin
          if (count == 0) begin
            first = starts[s][i];
          end
          last = starts[s][i];
          count++;
        end
      end
      if (count < 8) begin
        error($sformatf("too few line starts on slice %0d to measure an interval", s));
        return 0.0;
      end
      return real'(last - first) / real'(count - 1);
    endfunction

    task sustained(logic [32:0] set_lines [4][16], output real interval);
      real slice_interval;
      for (int s = 0; s < 4; s++) begin
        starts[s].delete();
      end
      offer_end = 0;
      measure_starts = 1'b1;
      for (int i = 0; i < 96; i++) begin
        for (int p = 0; p < 4; p++) begin
          send(p, set_lines[(i + p) % 4][(3 * i + 5 * p) % 16], 4'b0000);
        end
      end
      wait_idle();
      measure_starts = 1'b0;
      interval = 0.0;
      for (int s = 0; s < 4; s++) begin
        slice_interval = line_interval(s);
        $display("slice %0d: %0d line starts, %0.2f cycles apart", s, starts[s].size(), slice_interval);
        if (slice_interval > interval) begin
          interval = slice_interval;
        end
      end
    endtask

    function int entry_with_header(logic [23:0] header);
      for (int e = RAW_LINES; e < LINES; e++) begin
        if (line_meta[e][23:0] == header) begin
          return e;
        end
      end
      error($sformatf("no compressed line with header %h in the line table", header));
      return RAW_LINES;
    endfunction

    // a sparse line whose head, its first fill, is the given sector, then the other three one by one
    task fill_sparse(logic [32:0] address, int head);
      send(0, address, 4'b0001 << head);
      wait_idle();
      for (int k = 0; k < 4; k++) begin
        if (k != head) begin
          send(0, address, 4'b0001 << k);
          wait_idle();
        end
      end
    endtask

    // whole-line hits from port 0 to slice 0, the two held lines in turn, with L2 idle
    task pair_interval(string name, logic [32:0] first, logic [32:0] second, output real interval);
      int requests;
      starts[0].delete();
      offer_end = 0;
      requests = l2_requests;
      if (l2_open != 0) begin
        error($sformatf("%s: %0d L2 responses outstanding before the stream", name, l2_open));
      end
      measure_starts = 1'b1;
      for (int i = 0; i < 48; i++) begin
        send(0, i % 2 == 0 ? first : second, 4'b1111);
      end
      wait_idle();
      measure_starts = 1'b0;
      interval = line_interval(0);
      $display("%s: %0.2f cycles a line, lines %h and %h in turn", name, interval, first, second);
      if (l2_requests != requests) begin
        error($sformatf("%s: %0d L2 requests during the stream, but both lines were held", name, l2_requests - requests));
      end
    endtask

    // Pairs whose sustained hits depend on how two lines share the segment buffer and the head read,
    // each giving the longest interval of its kind
    task line_pairs(output real compressed_pairs, output real mixed_pairs, output real sparse_pairs);
      logic [23:0] partner_headers [3] = '{24'h00003f, 24'hbb80af, 24'h03ffff};
      logic [23:0] mixed_headers [2] = '{24'he77db6, 24'h03fdb6};
      logic [32:0] first;
      logic [32:0] second;
      logic [32:0] four_segments;
      logic [32:0] sparse [3];
      real interval;
      compressed_pairs = 0.0;
      mixed_pairs = 0.0;
      sparse_pairs = 0.0;

      // a sector 3 over segments 1 to 3, beside lines whose sector 0 covers segments 0 and 1
      four_segments = line_with_entry(REGION_COMPRESSED, 0, 20, entry_with_header(24'hfde8d8), 60000);
      send(0, four_segments, 4'b1111);
      for (int n = 0; n < 3; n++) begin
        second = line_with_entry(REGION_COMPRESSED, 0, 21 + n, entry_with_header(partner_headers[n]), 60000);
        send(0, second, 4'b1111);
        wait_idle();
        pair_interval($sformatf("compressed lines fde8d8 and %h", partner_headers[n]), four_segments, second, interval);
        compressed_pairs = interval > compressed_pairs ? interval : compressed_pairs;
      end

      // sectors 1 and 2 of the compressed line end in segments 1 and 3
      for (int n = 0; n < 2; n++) begin
        first = fresh_line(REGION_RAW, 0, 24 + 2 * n);
        second = line_with_entry(REGION_COMPRESSED, 0, 25 + 2 * n, entry_with_header(mixed_headers[n]), 60000);
        send(0, first, 4'b1111);
        send(0, second, 4'b1111);
        wait_idle();
        pair_interval($sformatf("raw line and compressed line %h", mixed_headers[n]), first, second, interval);
        mixed_pairs = interval > mixed_pairs ? interval : mixed_pairs;
      end

      for (int n = 0; n < 3; n++) begin
        sparse[n] = fresh_line(REGION_SPARSE, 0, 28 + n);
        fill_sparse(sparse[n], n + 1);
      end
      for (int n = 0; n < 3; n++) begin
        pair_interval($sformatf("sparse lines with head sectors %0d and %0d", n + 1, (n + 1) % 3 + 1),
                      sparse[n], sparse[(n + 1) % 3], interval);
        sparse_pairs = interval > sparse_pairs ? interval : sparse_pairs;
      end

      // the last segment of fde8d8's four-segment chain, which reads no next pointer, beside a raw head
      // that is not sector 0 and so waits for its sector map; each line takes its own format's interval,
      // so these pairs count as mixed pairs
      for (int n = 0; n < 3; n++) begin
        pair_interval($sformatf("compressed line fde8d8 and sparse line with head sector %0d", n + 1),
                      four_segments, sparse[n], interval);
        mixed_pairs = interval > mixed_pairs ? interval : mixed_pairs;
      end
    endtask

    // sustained hits for the line intervals, then a mixed load for power
    task test_workload();
      logic [32:0] raw [4][16];
      logic [32:0] compressed [4][16];
      logic [32:0] largest [4][16];
      int largest_entries [$];
      real raw_interval;
      real compressed_interval;
      real largest_interval;
      real compressed_pairs;
      real mixed_pairs;
      real sparse_pairs;
      real raw_figure;
      real compressed_figure;
      real compressed_bound;
      configure(1'b1);
      wait_ready();
      l2_latency_min = 4;
      l2_latency_max = 16;
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 16; n++) begin
          raw[s][n] = fresh_line(REGION_RAW, s, n);
          compressed[s][n] = fresh_line(REGION_COMPRESSED, s, 16 + n);
          send(n % 4, raw[s][n], 4'b0000);
          send((n + 1) % 4, compressed[s][n], 4'b0000);
        end
      end
      wait_idle();
      sustained(raw, raw_interval);
      sustained(compressed, compressed_interval);

      // the largest compressed lines, four segments each
      for (int e = RAW_LINES; e < LINES; e++) begin
        if (segments_of(line_meta[e][23:0]) == 4) begin
          largest_entries.push_back(e);
        end
      end
      if (largest_entries.size() == 0) begin
        error("no four-segment line in the line table");
        largest_entries.push_back(RAW_LINES);
      end
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 16; n++) begin
          largest[s][n] = line_with_entry(REGION_COMPRESSED, s, n, largest_entries[n % largest_entries.size()],
                                          50000 + 1000 * n);
          send((n + 2) % 4, largest[s][n], 4'b0000);
        end
      end
      wait_idle();
      sustained(largest, largest_interval);
      line_pairs(compressed_pairs, mixed_pairs, sparse_pairs);

      // Each pair counts toward the figure of its kind. A raw and compressed pair counts toward the
      // compressed figure as twice its interval less the raw line's four cycles.
      raw_figure = sparse_pairs > raw_interval ? sparse_pairs : raw_interval;
      compressed_figure = compressed_pairs > compressed_interval ? compressed_pairs : compressed_interval;
      if (2.0 * mixed_pairs - 4.0 > compressed_figure) begin
        compressed_figure = 2.0 * mixed_pairs - 4.0;
      end
      $display("FIGURE raw_line_interval_cycles %0.2f", raw_figure);
      $display("FIGURE compressed_line_interval_cycles %0.2f", compressed_figure);

      // sustained hits give a raw line every four cycles, a compressed one every 32 / DECODE_TEXELS
      if (raw_interval > 4.001) begin
        error($sformatf("raw lines %0.2f cycles apart under sustained hits, not 4", raw_interval));
      end
      if (compressed_interval > 32.0 / real'(DECODE_TEXELS) + 0.001) begin
        error($sformatf("compressed lines %0.2f cycles apart under sustained hits, not %0.2f", compressed_interval,
                        32.0 / real'(DECODE_TEXELS)));
      end
      if (largest_interval > 32.0 / real'(DECODE_TEXELS) + 0.001) begin
        error($sformatf("four-segment compressed lines %0.2f cycles apart under sustained hits, not %0.2f",
                        largest_interval, 32.0 / real'(DECODE_TEXELS)));
      end

      // a pair of lines takes the mean of the two lines' own intervals
      compressed_bound = 32.0 / real'(DECODE_TEXELS);
      if (compressed_pairs > compressed_bound + 0.001) begin
        error($sformatf("compressed line pairs: line interval %0.2f cycles under sustained hits, at most %0.2f",
                        compressed_pairs, compressed_bound));
      end
      if (mixed_pairs > (4.0 + compressed_bound) / 2.0 + 0.001) begin
        error($sformatf("raw and compressed line pairs: line interval %0.2f cycles under sustained hits, at most %0.2f",
                        mixed_pairs, (4.0 + compressed_bound) / 2.0));
      end
      if (sparse_pairs > 4.001) begin
        error($sformatf("sparse line pairs with a head sector above 0: line interval %0.2f cycles under sustained hits, at most 4.00",
                        sparse_pairs));
      end

      lines.delete();
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 16; n++) begin
          lines.push_back(raw[s][n]);
          lines.push_back(compressed[s][n]);
          lines.push_back(fresh_line(n % 3, s, n));
        end
      end
      scatter(600, 0, 25);
      wait_idle();
      check_counters();
    endtask

    task run(string test);
      // both resets from power-up
      vif.rst_n = 1'b0;
      vif.hresetn = 1'b0;
      cycles(8);
      @(negedge vif.hclk);
      vif.hresetn = 1'b1;
      cycles(2);
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      wait_link();

      case (test)
        "reads": test_reads();
        "fills": test_fills();
        "collide": test_collide();
        "sparse": test_sparse();
        "pool": test_pool();
        "invalidate": test_invalidate();
        "mbist_traffic": test_mbist_traffic();
        "resets": test_resets();
        "link": test_link();
        "mbist": test_mbist();
        "mbist_restart": test_mbist_restart();
        "workload": test_workload();
        default: error($sformatf("unknown test %s", test));
      endcase
      wait_idle();
    endtask

  endclass

endpackage
