// ==========================================================================
// ipu_tb.sv : self-checking testbench of the ipu tile
// ==========================================================================

package ipu_tb_pkg;

  import ipu_model_pkg::*;

  // Xorshift source, so that a run repeats exactly whatever the simulator
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
      if (state == 0) state = 32'h1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int k = 0; k < 8; k++) value[32 * k +: 32] = next();
      return value;
    endfunction
  endclass

  typedef struct packed {
    logic         gap;
    logic [255:0] flit;
    logic [15:0]  sb;
  } link_flit_t;

  // ==========================================================================
  // Bench: link layer, allocator, broadcasts, checks and runs
  // ==========================================================================

  class ipu_bench;

    // ==========================================================================
    // Modes
    // ==========================================================================

    localparam int LINK_RANDOM     = 0;
    localparam int LINK_BALANCED   = 1;
    localparam int GRANT_HOLD      = 0;
    localparam int GRANT_IMMEDIATE = 1;
    localparam int GRANT_PATTERN   = 2;
    localparam int DEST_GLOBAL     = 0;
    localparam int DEST_LOCAL      = 1;
    localparam int DEST_EJECT      = 2;
    localparam int MISMATCH_LIMIT  = 40;

    // ==========================================================================
    // Run state
    // ==========================================================================

    string       test_name = "workload";
    string       run_name = "";
    int          seed = 1;
    int          cycle_limit = 9000;
    int          cycle = 0;
    logic        finished = 1'b0;
    random_source source;
    ipu_model    model;
    pins_in_t    applied;
    pins_out_t   seen;
    event        clock_edge;
    int          mismatches = 0;
    int          failures = 0;

    // Reset history (rst_n of the last two cycles)
    logic        rst_request = 1'b0;
    logic        rst_d1 = 1'b0;
    logic        rst_d2 = 1'b0;
    int          reset_release = 0;
    int          resets_seen = 0;
    logic        garbage_enable = 1'b0;

    // Link layer
    link_flit_t  vc_queue [4][$];
    link_flit_t  ordered_queue [$];
    int          credits [4];
    int          link_mode = LINK_RANDOM;
    int          link_idle_pct = 0;
    logic [3:0]  link_vc_enable = 4'hF;
    logic        link_hold = 1'b0;
    int          sent_vc_log [16];
    int          flits_sent = 0;
    int          first_send_after_reset = -1;

    // Traffic generator
    logic [3:0]  gen_enable = 4'h0;
    int          gen_min_length = 1;
    int          gen_max_length = 8;
    int          gen_global_pct = 70;
    int          gen_local_pct = 15;
    int          gen_config_pct = 0;
    int          tag_count = 0;

    // Routing profile written by the bench
    int          own_group_cfg = 0;
    int          own_switch_cfg = 0;
    int          dest_groups [$];
    int          dest_switches [$];
    int          port_pool [$];
    logic [63:0] reply_block = '0;
    logic [63:0] commands [$];

    // Switch allocator
    int          grant_mode = GRANT_HOLD;
    int          decline_pct = 0;
    int          stray_pct = 0;
    logic [63:0] blocked_ports = '0;
    logic [3:0]  live_prev = '0;
    logic [31:0] route_prev = '0;
    logic [3:0]  tail_prev = '0;
    logic [3:0]  in_packet = '0;
    logic [7:0]  packet_route [4];
    int          owner [256];
    int          last_grant_vc = -1;
    int          round_robin = 0;
    int          pattern_misses = 0;
    int          pattern_grants = 0;

    // Congestion broadcast
    int          cg_pct = 0;
    int          cg_credit_max = 63;
    int          cg_occupancy_max = 255;
    logic [7:0]  cg_slot_enable = 8'hFF;
    int          event_cg_cycle = -1;
    logic [2:0]  event_cg_slot = '0;
    logic [255:0] event_cg_data = '0;
    int          event_grant_cycle = -1;
    logic [3:0]  event_grant = '0;

    // Output checks and figures
    logic        hold_valid = 1'b0;
    logic [255:0] hold_flit = '0;
    logic [15:0] hold_sb = '0;
    int          window_start = -1;
    int          window_end = -1;
    int          window_flits = 0;
    int          window_heads = 0;
    int          latency_worst = 0;
    int          latency_count = 0;
    int          delivered = 0;
    int          collision_window_start = -1;
    int          collision_window_end = -1;
    int          collision_hits = 0;

    // ==========================================================================
    // Random numbers
    // ==========================================================================

    function int unsigned random32();
      return source.next();
    endfunction

    function int random_range(int low, int high);
      return source.range(low, high);
    endfunction

    function logic percent(int chance);
      return source.range(0, 99) < chance;
    endfunction

    function logic [255:0] random256();
      return source.wide();
    endfunction

    // ==========================================================================
    // Failure reports
    // ==========================================================================

    function void fail(string text);
      $display("ERROR run=%s cycle=%0d: %s", run_name, cycle, text);
      failures++;
    endfunction

    function void mismatch(string field, int vc, logic [255:0] expected, logic [255:0] seen);
      mismatches++;
      if (vc >= 0)
        $display("MISMATCH run=%s cycle=%0d field=%s vc=%0d expected=%0h seen=%0h", run_name, cycle, field, vc, expected, seen);
      else
        $display("MISMATCH run=%s cycle=%0d field=%s expected=%0h seen=%0h", run_name, cycle, field, expected, seen);
      if (mismatches >= MISMATCH_LIMIT) begin
        $display("MISMATCH run=%s: stopped after %0d mismatches", run_name, mismatches);
        close_run();
      end
    endfunction

    // ==========================================================================
    // Output checks against the model
    // ==========================================================================

    function void judge();
      pins_out_t  want;
      logic       outputs_off;
      logic [7:0] route_seen;

      want = model.pred;
      outputs_off = !rst_d1 || !rst_d2;

      // Credit pulses, initial credits from R+20
      if (seen.lk_credit !== want.lk_credit) mismatch("lk_credit", -1, 256'(want.lk_credit), 256'(seen.lk_credit));

      // Speculative and void requests, routes, tails (packet ownership)
      for (int v = 0; v < 4; v++) begin
        if (seen.xb_req[v] !== want.xb_req[v]) mismatch("xb_req", v, 256'(want.xb_req[v]), 256'(seen.xb_req[v]));
        route_seen = seen.xb_req_route[8 * v +: 8];
        if (route_seen !== want.xb_req_route[8 * v +: 8])
          mismatch(want.xb_req[v] ? "xb_req_route" : "xb_req_route while xb_req is 0", v,
                   256'(want.xb_req_route[8 * v +: 8]), 256'(route_seen));
        if (seen.xb_req_tail[v] !== want.xb_req_tail[v])
          mismatch(want.xb_req[v] ? "xb_req_tail" : "xb_req_tail while xb_req is 0", v,
                   256'(want.xb_req_tail[v]), 256'(seen.xb_req_tail[v]));
      end

      // Flit output, VC order
      if (seen.xb_valid !== want.xb_valid) begin
        mismatch("xb_valid", -1, 256'(want.xb_valid), 256'(seen.xb_valid));
      end else if (want.xb_valid) begin
        if ((seen.xb_flit & model.pred_flit.mask) !== (want.xb_flit & model.pred_flit.mask))
          mismatch($sformatf("xb_flit (VC %0d flit %0d, %s)", model.pred_flit.vc, model.pred_flit.serial,
                             model.pred_flit.reply ? "reply" : (model.pred_flit.head ? "head" : "body")),
                   int'(model.pred_flit.vc), want.xb_flit, seen.xb_flit);
        if (seen.xb_sb !== want.xb_sb) mismatch("xb_sb", int'(model.pred_flit.vc), 256'(want.xb_sb), 256'(seen.xb_sb));
      end

      // Hold while idle, from the first cycle after the outputs are released
      if (outputs_off) begin
        hold_valid = 1'b0;
      end else if (seen.xb_valid === 1'b1 || !hold_valid) begin
        hold_valid = 1'b1;
        hold_flit = seen.xb_flit;
        hold_sb = seen.xb_sb;
      end else begin
        if (seen.xb_flit !== hold_flit) mismatch("xb_flit held while xb_valid is 0", -1, hold_flit, seen.xb_flit);
        if (seen.xb_sb !== hold_sb) mismatch("xb_sb held while xb_valid is 0", -1, 256'(hold_sb), 256'(seen.xb_sb));
      end
    endfunction

    // Figures from the pins
    function void measure();
      flit_t f;
      if (seen.xb_valid !== 1'b1 || !model.pred.xb_valid) return;
      f = model.pred_flit;
      delivered++;
      if (cycle >= window_start && cycle < window_end) begin
        window_flits++;
        if (seen.xb_sb[2]) window_heads++;
      end
      if (f.head && !f.reply && f.empty_on_arrival && f.grant == f.first_request + 1) begin
        latency_count++;
        if (cycle - f.arrival > latency_worst) latency_worst = cycle - f.arrival;
      end
    endfunction

    // ==========================================================================
    // Link layer
    // ==========================================================================

    function link_flit_t link_choose(output logic valid);
      link_flit_t choice;
      int         eligible [$];
      int         best;
      int         v;

      valid = 1'b0;
      choice = '0;
      if (ordered_queue.size() != 0) begin
        if (ordered_queue[0].gap) begin
          void'(ordered_queue.pop_front());
          return choice;
        end
        v = int'(ordered_queue[0].sb[1:0]);
        if (credits[v] > 0) begin
          choice = ordered_queue.pop_front();
          valid = 1'b1;
        end
        return choice;
      end

      for (int w = 0; w < 4; w++) begin
        if (link_vc_enable[w] && vc_queue[w].size() != 0 && credits[w] > 0) eligible.push_back(w);
      end
      if (eligible.size() == 0 || percent(link_idle_pct)) return choice;
      if (link_mode == LINK_BALANCED) begin
        best = eligible[random_range(0, eligible.size() - 1)];
        foreach (eligible[k]) if (credits[eligible[k]] > credits[best]) best = eligible[k];
        v = best;
      end else begin
        v = eligible[random_range(0, eligible.size() - 1)];
      end
      choice = vc_queue[v].pop_front();
      valid = 1'b1;
      return choice;
    endfunction

    function void link_reset();
      for (int v = 0; v < 4; v++) begin
        credits[v] = 0;
        vc_queue[v].delete();
      end
      ordered_queue.delete();
    endfunction

    function logic link_empty();
      if (ordered_queue.size() != 0) return 1'b0;
      for (int v = 0; v < 4; v++) if (vc_queue[v].size() != 0) return 1'b0;
      return 1'b1;
    endfunction

    // ==========================================================================
    // Packets
    // ==========================================================================

    function logic [31:0] data_header(int kind);
      logic [31:0] header;
      int          group;
      int          switch_id;
      int          kind_now;
      logic [3:0]  packet_type;

      kind_now = kind;
      group = dest_groups[random_range(0, dest_groups.size() - 1)];
      switch_id = dest_switches[random_range(0, dest_switches.size() - 1)];
      if (kind_now == DEST_LOCAL) begin
        group = own_group_cfg;
        if (switch_id == own_switch_cfg) switch_id = dest_switches[dest_switches.size() - 1];
      end else if (kind_now == DEST_EJECT) begin
        group = own_group_cfg;
        switch_id = own_switch_cfg;
      end
      packet_type = 4'd0;
      if (percent(25)) packet_type = 4'(random_range(2, 15));
      header = random32();
      header[7:0] = 8'(group);
      header[13:8] = 6'(switch_id);
      header[23:20] = packet_type;
      return header;
    endfunction

    function int random_kind();
      int roll;
      roll = random_range(0, 99);
      if (roll < gen_global_pct) return DEST_GLOBAL;
      if (roll < gen_global_pct + gen_local_pct) return DEST_LOCAL;
      return DEST_EJECT;
    endfunction

    function void queue_flit(int v, logic [255:0] flit, logic head, logic tail, logic ordered);
      link_flit_t entry;
      entry.gap = 1'b0;
      entry.flit = flit;
      entry.sb = 16'(random32());
      entry.sb[1:0] = v[1:0];
      entry.sb[2] = head;
      entry.sb[3] = tail;
      if (ordered) ordered_queue.push_back(entry);
      else vc_queue[v].push_back(entry);
    endfunction

    function void queue_gap(int count);
      link_flit_t entry;
      entry = '0;
      entry.gap = 1'b1;
      repeat (count) ordered_queue.push_back(entry);
    endfunction

    function void add_packet_with_header(int v, int length, logic [31:0] header, logic ordered);
      logic [255:0] flit;
      for (int k = 0; k < length; k++) begin
        flit = random256();
        if (k == 0) flit[31:0] = header;
        queue_flit(v, flit, k == 0, k == length - 1, ordered);
      end
    endfunction

    function void add_packet(int v, int length, int kind, logic ordered);
      add_packet_with_header(v, length, data_header(kind), ordered);
    endfunction

    // Configuration commands
    function logic [63:0] command(int op, int target, int addr, logic [31:0] data);
      logic [63:0] value;
      value = {data, random32()};
      value[1:0] = op[1:0];
      value[3:2] = target[1:0];
      value[11:4] = addr[7:0];
      return value;
    endfunction

    function int reply_port();
      int port;
      port = random_range(0, 63);
      while (reply_block[port] || blocked_ports[port]) port = random_range(0, 63);
      return port;
    endfunction

    function void add_config(int v, logic ordered);
      logic [255:0] flit;
      int           count;
      count = commands.size();
      flit = random256();
      flit[23:20] = 4'd1;
      flit[37:32] = 6'(reply_port());
      flit[39:38] = 2'(random_range(0, 3));
      flit[47:40] = 8'(tag_count);
      tag_count++;
      queue_flit(v, flit, 1'b1, count == 0, ordered);
      for (int k = 0; k < count; k++) begin
        flit = random256();
        flit[63:0] = commands[k];
        queue_flit(v, flit, 1'b0, k == count - 1, ordered);
      end
      commands.delete();
    endfunction

    // Commands that touch only entries the traffic already relies on
    function void add_safe_command();
      int          roll;
      int          entry;
      logic [31:0] data;
      roll = random_range(0, 9);
      case (roll)
        0: commands.push_back(command(2, 0, random_range(0, 6), random32()));
        1: commands.push_back(command(2, 1, dest_groups[random_range(0, dest_groups.size() - 1)], random32()));
        2: commands.push_back(command(2, 2, dest_switches[random_range(0, dest_switches.size() - 1)], random32()));
        3: commands.push_back(command(0, random_range(0, 2), random_range(0, 6), random32()));
        4: commands.push_back(command(3, random_range(0, 3), random_range(0, 255), random32()));
        5: commands.push_back(command(random_range(1, 2), 3, random_range(0, 255), random32()));
        6: commands.push_back(command(random_range(1, 2), 0, random_range(7, 255), random32()));
        7: commands.push_back(command(1, 0, 0, random32()));
        8: commands.push_back(command(random_range(1, 2), 2, random_range(64, 255), random32()));
        default: begin
          entry = dest_groups[random_range(0, dest_groups.size() - 1)];
          data = random32();
          data[5:0] = 6'(pool_port());
          commands.push_back(command(1, 1, entry, data));
        end
      endcase
    endfunction

    function void generate_traffic();
      int length;
      for (int v = 0; v < 4; v++) begin
        if (gen_enable[v] && vc_queue[v].size() < 24) begin
          if (percent(gen_config_pct)) begin
            repeat (random_range(0, 6)) add_safe_command();
            add_config(v, 1'b0);
          end else begin
            length = random_range(gen_min_length, gen_max_length);
            add_packet(v, length, random_kind(), 1'b0);
          end
        end
      end
    endfunction

    // ==========================================================================
    // Switch allocator
    // ==========================================================================

    function logic [3:0] allocate();
      logic [3:0] eligible;
      logic [3:0] grant;
      logic [7:0] route;
      int         choice;
      int         target;
      int         stray [$];

      eligible = '0;
      for (int v = 0; v < 4; v++) begin
        route = route_prev[8 * v +: 8];
        if (live_prev[v]) begin
          eligible[v] = 1'b1;
          if (!in_packet[v] && (owner[route] >= 0 || blocked_ports[route[5:0]])) eligible[v] = 1'b0;
        end
      end

      choice = -1;
      case (grant_mode)
        GRANT_IMMEDIATE: begin
          if (last_grant_vc >= 0 && eligible[last_grant_vc] && in_packet[last_grant_vc]) begin
            choice = last_grant_vc;
          end else begin
            for (int k = 0; k < 4; k++) begin
              if (choice < 0 && eligible[(round_robin + k) % 4]) choice = (round_robin + k) % 4;
            end
          end
        end
        GRANT_PATTERN: begin
          target = sent_vc_log[(cycle - 4) % 16];
          if (target >= 0) begin
            if (eligible[target]) begin
              choice = target;
              pattern_grants++;
            end else begin
              pattern_misses++;
            end
          end
        end
        default: choice = -1;
      endcase
      if (choice >= 0 && decline_pct > 0 && percent(decline_pct)) choice = -1;

      grant = '0;
      if (choice >= 0) begin
        grant[choice] = 1'b1;
        route = route_prev[8 * choice +: 8];
        if (!in_packet[choice] && !tail_prev[choice]) begin
          owner[route] = choice;
          in_packet[choice] = 1'b1;
          packet_route[choice] = route;
        end else if (in_packet[choice] && tail_prev[choice]) begin
          owner[packet_route[choice]] = -1;
          in_packet[choice] = 1'b0;
        end
        last_grant_vc = choice;
        round_robin = (choice + 1) % 4;
      end else if (stray_pct > 0 && percent(stray_pct)) begin
        for (int v = 0; v < 4; v++) if (!live_prev[v]) stray.push_back(v);
        if (stray.size() != 0) grant[stray[random_range(0, stray.size() - 1)]] = 1'b1;
      end
      return grant;
    endfunction

    function void allocator_reset();
      for (int k = 0; k < 256; k++) owner[k] = -1;
      in_packet = '0;
      last_grant_vc = -1;
    endfunction

    // ==========================================================================
    // Congestion broadcast
    // ==========================================================================

    function logic [255:0] broadcast_data();
      logic [255:0] data;
      data = random256();
      for (int j = 0; j < 8; j++) begin
        for (int c = 0; c < 4; c++) data[32 * j + 6 * c +: 6] = 6'(random_range(0, cg_credit_max));
        data[32 * j + 24 +: 8] = 8'(random_range(0, cg_occupancy_max));
      end
      return data;
    endfunction

    // ==========================================================================
    // One cycle: check, then drive the inputs of this cycle
    // ==========================================================================

    function pins_in_t engine(pins_out_t sampled);
      logic         send;
      pins_in_t     previous;
      link_flit_t   entry;
      logic         in_window;
      logic [3:0]   grant;
      logic [3:0]   void_now;
      int           slots [$];

      cycle++;
      seen = sampled;
      judge();
      measure();
      if (finished) return applied;

      // Reset pin and the link layer reset that follows it
      previous = applied;
      applied = '0;
      applied.rst_n = rst_request;
      in_window = !rst_d2 && cycle >= 2;
      if (applied.rst_n && !rst_d1) begin
        reset_release = cycle;
        resets_seen++;
        first_send_after_reset = -1;
      end

      // Link
      send = 1'b0;
      entry = '0;
      if (applied.rst_n) begin
        generate_traffic();
        entry = link_choose(send);
      end else begin
        link_reset();
      end
      if (send) begin
        credits[entry.sb[1:0]]--;
        flits_sent++;
        if (first_send_after_reset < 0) first_send_after_reset = cycle;
        sent_vc_log[cycle % 16] = int'(entry.sb[1:0]);
        applied.lk_valid = 1'b1;
        applied.lk_flit = entry.flit;
        applied.lk_sb = entry.sb;
      end else begin
        sent_vc_log[cycle % 16] = -1;
        applied.lk_valid = 1'b0;
        applied.lk_flit = link_hold ? previous.lk_flit : random256();
        applied.lk_sb = link_hold ? previous.lk_sb : 16'(random32());
      end

      // Allocator
      grant = allocate();
      if (cycle == event_grant_cycle) grant = event_grant;
      void_now = live_prev & ~grant;
      live_prev = seen.xb_req & ~void_now;
      route_prev = seen.xb_req_route;
      tail_prev = seen.xb_req_tail;
      if (!applied.rst_n) allocator_reset();
      applied.xb_grant = grant;

      // Broadcast
      applied.cg_valid = 1'b0;
      applied.cg_slot = previous.cg_slot;
      applied.cg_data = link_hold ? previous.cg_data : random256();
      if (cg_pct > 0 && percent(cg_pct)) begin
        for (int k = 0; k < 8; k++) if (cg_slot_enable[k]) slots.push_back(k);
        if (slots.size() != 0) begin
          applied.cg_valid = 1'b1;
          applied.cg_slot = 3'(slots[random_range(0, slots.size() - 1)]);
          applied.cg_data = broadcast_data();
        end
      end
      if (cycle == event_cg_cycle) begin
        applied.cg_valid = 1'b1;
        applied.cg_slot = event_cg_slot;
        applied.cg_data = event_cg_data;
      end

      // Inputs that the tile must ignore while its internal reset is active
      if (in_window && garbage_enable) begin
        applied.lk_valid = percent(50);
        applied.lk_flit = random256();
        applied.lk_sb = 16'(random32());
        applied.xb_grant = percent(50) ? 4'(1 << random_range(0, 3)) : 4'd0;
        applied.cg_valid = percent(50);
        applied.cg_slot = 3'(random_range(0, 7));
        applied.cg_data = random256();
      end

      // Credits seen in this cycle are used from the next one
      if (!applied.rst_n) begin
        for (int v = 0; v < 4; v++) credits[v] = 0;
      end else begin
        for (int v = 0; v < 4; v++) if (seen.lk_credit[v] === 1'b1) credits[v]++;
      end

      // Model
      model.step(cycle, applied);
      rst_d2 = rst_d1;
      rst_d1 = applied.rst_n;
      if (cycle >= collision_window_start && cycle < collision_window_end && model.collisions_now != 0) collision_hits++;
      while (model.problems.size() != 0) fail({"stimulus: ", model.problems.pop_front()});

      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: the run did not finish within %0d cycles", cycle_limit));
        close_run();
      end
      return applied;
    endfunction


    // ==========================================================================
    // Script helpers
    // ==========================================================================

    task wait_cycles(int count);
      repeat (count) @(clock_edge);
    endtask

    task wait_link_empty(int limit);
      int start;
      start = cycle;
      while (!link_empty()) begin
        @(clock_edge);
        if (cycle - start > limit) begin
          fail("link queues did not empty in time");
          close_run();
        end
      end
    endtask

    // Tile empty, every credit home
    task settle(int limit);
      int   start;
      logic home;
      start = cycle;
      gen_enable = '0;
      forever begin
        home = 1'b1;
        for (int v = 0; v < 4; v++) if (credits[v] != SLOTS) home = 1'b0;
        if (link_empty() && model.idle() && home) break;
        @(clock_edge);
        if (cycle - start > limit) begin
          fail($sformatf("tile did not drain within %0d cycles (queued %0d, credits %0d %0d %0d %0d)", limit,
                         model.queued_flits(), credits[0], credits[1], credits[2], credits[3]));
          close_run();
        end
      end
    endtask

    task pulse_reset(int length);
      rst_request = 1'b0;
      repeat (length) @(clock_edge);
      rst_request = 1'b1;
    endtask

    // Reset, then wait for the first credit
    task begin_run(int length);
      pulse_reset(length);
      while (credits[0] == 0) @(clock_edge);
    endtask

    function void require(cover_t point, int minimum, string text);
      if (model.hits[point] < minimum)
        fail($sformatf("case not reached: %s (%s seen %0d times, at least %0d needed)", text, point.name(),
                       model.hits[point], minimum));
    endfunction

    // ==========================================================================
    // Routing set-up by configuration packets
    // ==========================================================================

    function logic contains(int list [$], int value);
      foreach (list[k]) if (list[k] == value) return 1'b1;
      return 1'b0;
    endfunction

    function void pick_profile(int own_group, int own_switch, int groups, int switches,
                                         int pool_low, int pool_high);
      int value;
      own_group_cfg = own_group;
      own_switch_cfg = own_switch;
      dest_groups.delete();
      dest_switches.delete();
      port_pool.delete();
      dest_groups.push_back(own_group);
      while (dest_groups.size() < groups) begin
        value = random_range(0, 255);
        if (!contains(dest_groups, value)) dest_groups.push_back(value);
      end
      dest_switches.push_back(own_switch);
      while (dest_switches.size() < switches) begin
        value = random_range(0, 63);
        if (!contains(dest_switches, value)) dest_switches.push_back(value);
      end
      for (int p = pool_low; p <= pool_high; p++) port_pool.push_back(p);
    endfunction

    function logic [31:0] place_value(int own_group, int own_switch, logic terminal, logic ugal);
      logic [31:0] value;
      value = random32();
      value[7:0] = 8'(own_group);
      value[13:8] = 6'(own_switch);
      value[16] = terminal;
      value[17] = ugal;
      return value;
    endfunction

    function logic [31:0] ugal_value(int bias, int threshold);
      logic [31:0] value;
      value = random32();
      value[7:0] = 8'(bias);
      value[19:8] = 12'(threshold);
      return value;
    endfunction

    function int pool_port();
      return port_pool[random_range(0, port_pool.size() - 1)];
    endfunction

    function logic [31:0] glist_value();
      logic [31:0] value;
      value = random32();
      for (int k = 0; k < 4; k++) value[8 * k +: 6] = 6'(pool_port());
      return value;
    endfunction

    // Writes every register and table entry of the profile, with read-backs
    task configure(logic terminal, logic ugal, int bias, int threshold, int per_packet, logic ordered);
      logic [63:0] all [$];
      logic [31:0] entry;
      int          v;

      all.push_back(command(2, 0, 0, random32()));
      all.push_back(command(1, 0, 1, place_value(own_group_cfg, own_switch_cfg, terminal, ugal)));
      all.push_back(command(1, 0, 2, ugal_value(bias, threshold)));
      for (int r = 3; r < 7; r++) all.push_back(command(1, 0, r, glist_value()));
      foreach (dest_groups[k]) begin
        entry = random32();
        entry[5:0] = 6'(pool_port());
        all.push_back(command(1, 1, dest_groups[k], entry));
      end
      foreach (dest_switches[k]) begin
        entry = random32();
        entry[5:0] = 6'(pool_port());
        all.push_back(command(1, 2, dest_switches[k], entry));
      end
      for (int r = 1; r < 7; r++) all.push_back(command(2, 0, r, random32()));
      all.push_back(command(2, 1, dest_groups[0], random32()));
      all.push_back(command(2, 2, dest_switches[0], random32()));

      v = 0;
      while (all.size() != 0) begin
        while (commands.size() < per_packet && all.size() != 0) commands.push_back(all.pop_front());
        add_config(v, ordered);
        v = (v + 1) % 4;
      end
    endtask

    function void set_register(int number, logic [31:0] value, int v, logic ordered);
      commands.push_back(command(1, 0, number, value));
      commands.push_back(command(2, 0, number, random32()));
      add_config(v, ordered);
    endfunction

    // ==========================================================================
    // Run: workload (throughput, latency, power activity)
    // ==========================================================================

    task test_workload();
      real throughput;

      begin_run(6);
      pick_profile(5, 3, 16, 8, 0, 47);
      grant_mode = GRANT_IMMEDIATE;
      cg_pct = 60;
      link_hold = 1'b1;
      configure(1'b1, 1'b1, 2, 40, 10, 1'b0);
      settle(1500);

      // Latency probes: every VC empty, grants immediate
      for (int k = 0; k < 16; k++) begin
        add_packet(k % 4, random_range(1, 8), random_kind(), 1'b0);
        wait_cycles(14);
      end
      settle(1000);

      // Sustained traffic with a standing backlog
      link_mode = LINK_BALANCED;
      gen_min_length = 1;
      gen_max_length = 8;
      gen_enable = 4'hF;
      grant_mode = GRANT_HOLD;
      wait_cycles(160);
      grant_mode = GRANT_IMMEDIATE;
      wait_cycles(300);
      window_start = cycle + 1;
      window_end = window_start + 2000;
      wait_cycles(2001);
      settle(2000);

      throughput = 100.0 * real'(window_flits) / real'(window_end - window_start);
      $display("FIGURE throughput_pct %0.2f", throughput);
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("FIGURE cycles %0d", cycle);
      if (throughput < 99.5) fail($sformatf("throughput %0.2f%% is below 99.5%%", throughput));
      if (latency_count < 10) fail($sformatf("only %0d heads found an empty VC with an immediate grant", latency_count));
      if (latency_worst > 7) fail($sformatf("head latency %0d cycles is above 7", latency_worst));
      require(COV_NONMINIMAL, 1, "adaptive choice under load");
      require(COV_REPLY, 4, "configuration replies");
    endtask

    // ==========================================================================
    // Run: headrate (one head decision per cycle)
    // ==========================================================================

    task test_headrate();
      real rate;

      begin_run(6);
      pick_profile(9, 1, 12, 6, 16, 27);
      grant_mode = GRANT_IMMEDIATE;
      cg_pct = 90;
      cg_credit_max = 7;
      cg_occupancy_max = 7;
      configure(1'b1, 1'b1, 1, 4, 12, 1'b0);
      settle(1500);

      // R2 single-flit stream on one VC
      link_vc_enable = 4'b0001;
      for (int k = 0; k < 1700; k++) add_packet(0, 1, random_kind(), 1'b0);
      wait_cycles(60);
      window_start = cycle + 1;
      window_end = window_start + 1500;
      wait_cycles(1501);
      wait_link_empty(400);

      // Single-flit packets on every VC
      link_vc_enable = 4'hF;
      link_mode = LINK_BALANCED;
      gen_min_length = 1;
      gen_max_length = 1;
      gen_enable = 4'hF;
      wait_cycles(600);
      settle(1500);

      rate = 100.0 * real'(window_heads) / real'(window_end - window_start);
      $display("FIGURE head_rate_pct %0.2f", rate);
      if (rate < 99.5) fail($sformatf("head rate %0.2f%% is below 99.5%%", rate));
      require(COV_FORWARD_1, 1, "choice that depends on the route set one cycle earlier");
      require(COV_FORWARD_2, 1, "choice that depends on the route set two cycles earlier");
      require(COV_NONMINIMAL, 10, "nonminimal choices");
    endtask

    // ==========================================================================
    // Run: declines (R2, void requests, stray grants)
    // ==========================================================================

    task test_declines();
      real rate;

      begin_run(5);
      pick_profile(40, 7, 12, 6, 0, 63);
      grant_mode = GRANT_IMMEDIATE;
      configure(1'b0, 1'b0, 0, 0, 12, 1'b0);
      settle(1500);

      // R2 stream with declines, void requests
      link_vc_enable = 4'b0010;
      decline_pct = 30;
      stray_pct = 60;
      for (int k = 0; k < 900; k++) add_packet(1, 1, random_kind(), 1'b0);
      wait_link_empty(2500);
      decline_pct = 0;
      stray_pct = 0;
      settle(1000);

      // R2 stream at one per cycle
      link_vc_enable = 4'b0100;
      for (int k = 0; k < 500; k++) add_packet(2, 1, random_kind(), 1'b0);
      wait_cycles(40);
      window_start = cycle + 1;
      window_end = window_start + 400;
      wait_cycles(401);
      settle(500);
      rate = 100.0 * real'(window_flits) / real'(window_end - window_start);
      if (rate < 100.0) fail($sformatf("single-VC stream left at %0.2f%% of one flit per cycle", rate));

      // All VCs, mixed packets, declines and stray grants
      link_vc_enable = 4'hF;
      link_idle_pct = 10;
      gen_min_length = 1;
      gen_max_length = 8;
      gen_enable = 4'hF;
      decline_pct = 35;
      stray_pct = 50;
      cg_pct = 30;
      wait_cycles(1200);
      gen_enable = '0;
      wait_link_empty(1500);
      decline_pct = 0;
      stray_pct = 0;
      settle(1500);

      require(COV_DECLINE, 200, "declined requests");
      require(COV_VOID_GRANT, 100, "grants of void requests");
      require(COV_IDLE_GRANT, 50, "grants of VCs without a request");
    endtask

    // ==========================================================================
    // Run: collide (R3, a bank collision in every cycle across VCs)
    // ==========================================================================

    task test_collide();
      int          start;
      int          frames;
      int          length;
      logic [31:0] header;
      link_flit_t streams [4][$];

      begin_run(6);
      pick_profile(100, 20, 8, 4, 0, 63);
      grant_mode = GRANT_IMMEDIATE;
      configure(1'b0, 1'b0, 0, 0, 12, 1'b0);
      settle(1500);
      grant_mode = GRANT_HOLD;

      // R3 collision every cycle

      // Two single-flit packets per VC, VC w first at an odd distance before
      // the pattern, so that each VC's request is live when its grants start.
      for (int v = 0; v < 4; v++) begin
        add_packet(v, 1, DEST_EJECT, 1'b1);
        add_packet(v, 1, DEST_EJECT, 1'b1);
      end
      queue_gap(7);

      // Pattern 0 0 1 1 2 2 3 3, each VC to its own ports
      frames = 190;
      for (int v = 0; v < 4; v++) begin
        while (vc_queue[v].size() < 2 * frames) begin
          length = random_range(1, 6);
          if (length > 2 * frames - vc_queue[v].size()) length = 2 * frames - vc_queue[v].size();
          header = data_header(DEST_EJECT);
          header[19:14] = 6'(v * 16 + random_range(0, 15));
          add_packet_with_header(v, length, header, 1'b0);
        end
        while (vc_queue[v].size() > 0) streams[v].push_back(vc_queue[v].pop_front());
      end
      for (int f = 0; f < frames; f++) begin
        for (int v = 0; v < 4; v++) begin
          ordered_queue.push_back(streams[v][2 * f]);
          ordered_queue.push_back(streams[v][2 * f + 1]);
        end
      end
      start = cycle + 1;
      while (ordered_queue.size() > 8 * frames) @(clock_edge);

      // Grants follow the bank writes from the fifth frame on
      while (cycle < start + 15 + 8 * 4 + 4 - 1) @(clock_edge);
      grant_mode = GRANT_PATTERN;
      collision_window_start = cycle + 1;
      collision_window_end = start + 15 + 8 * frames + 4;
      while (cycle < collision_window_end) @(clock_edge);
      grant_mode = GRANT_IMMEDIATE;
      for (int v = 0; v < 4; v++) streams[v].delete();
      settle(1500);

      $display("INFO run=%s collisions %0d of %0d cycles, pattern grants %0d, missed %0d", run_name, collision_hits,
               collision_window_end - collision_window_start, pattern_grants, pattern_misses);
      if (collision_hits != collision_window_end - collision_window_start)
        fail($sformatf("bank collision in %0d of %0d cycles, expected every cycle", collision_hits,
                       collision_window_end - collision_window_start));
      require(COV_COLLISION, 1400, "bank collisions");
    endtask

    // ==========================================================================
    // Run: full (R1, all slots used behind a blocked output)
    // ==========================================================================

    task fill_vc(int v, int style, int blocked);
      int left;
      int length;
      logic [31:0] header;

      left = SLOTS;
      header = data_header(DEST_EJECT);
      header[19:14] = 6'(blocked);
      length = (style == 0) ? 1 : random_range(1, 4);
      add_packet_with_header(v, length, header, 1'b0);
      left -= length;
      while (left > 0) begin
        case (style)
          0: length = 1;
          1: length = random_range(1, 8);
          2: length = 8;
          default: length = random_range(1, 5);
        endcase
        if (length > left) length = left;
        add_packet(v, length, random_kind(), 1'b0);
        left -= length;
      end
    endtask

    task test_full();
      int blocked;

      begin_run(6);
      pick_profile(77, 12, 12, 6, 8, 31);
      grant_mode = GRANT_IMMEDIATE;
      cg_pct = 50;
      cg_credit_max = 15;
      cg_occupancy_max = 31;
      configure(1'b1, 1'b1, 3, 20, 12, 1'b0);
      settle(1500);

      // R1 queued routes behind a blocked port
      blocked = 50;
      blocked_ports[blocked] = 1'b1;
      reply_block[blocked] = 1'b1;
      for (int v = 0; v < 4; v++) fill_vc(v, v, blocked);
      wait_link_empty(1000);
      wait_cycles(40);
      for (int v = 0; v < 4; v++) begin
        if (model.fifo[v].size() != SLOTS) fail($sformatf("VC %0d holds %0d flits, not 128", v, model.fifo[v].size()));
      end
      blocked_ports = '0;
      settle(1500);

      // R1 refill, released while the link sends
      blocked = 61;
      blocked_ports[blocked] = 1'b1;
      reply_block[blocked] = 1'b1;
      decline_pct = 20;
      for (int v = 0; v < 4; v++) fill_vc(v, 3 - v, blocked);
      wait_cycles(300);
      blocked_ports = '0;
      gen_enable = 4'hF;
      gen_max_length = 6;
      wait_cycles(300);
      decline_pct = 0;
      settle(2000);

      // R1 route queues full, then kept full while every entry is rewritten
      blocked = 44;
      blocked_ports[blocked] = 1'b1;
      reply_block[blocked] = 1'b1;
      for (int v = 0; v < 4; v++) fill_vc(v, 0, blocked);
      wait_link_empty(1000);
      wait_cycles(10);
      blocked_ports = '0;
      gen_min_length = 1;
      gen_max_length = 1;
      gen_enable = 4'hF;
      wait_cycles(640);
      settle(1500);

      require(COV_FULL_VC0, 1, "VC 0 full");
      require(COV_FULL_VC1, 1, "VC 1 full");
      require(COV_FULL_VC2, 1, "VC 2 full");
      require(COV_FULL_VC3, 1, "VC 3 full");
    endtask

    // ==========================================================================
    // Run: config (R4, R8, configuration during full traffic)
    // ==========================================================================

    task test_config();
      int          v;
      int          w;
      int          group;
      int          scenario;
      logic [31:0] entry;
      logic [63:0] first [$];
      logic [63:0] second [$];
      logic [255:0] flit;
      logic [31:0] header;

      // R4 first packet after reset, long
      pulse_reset(6);
      pick_profile(33, 9, 12, 8, 0, 40);
      own_group_cfg = 33;
      grant_mode = GRANT_IMMEDIATE;
      commands.push_back(command(2, 0, 0, random32()));
      commands.push_back(command(2, 0, 1, random32()));
      commands.push_back(command(1, 0, 1, place_value(33, 9, 1'b1, 1'b1)));
      commands.push_back(command(2, 0, 1, random32()));
      commands.push_back(command(1, 0, 2, ugal_value(2, 10)));
      commands.push_back(command(0, 1, 5, random32()));
      commands.push_back(command(2, 0, 2, random32()));
      commands.push_back(command(1, 1, dest_groups[1], random32()));
      commands.push_back(command(2, 1, dest_groups[1], random32()));
      commands.push_back(command(3, 0, 1, random32()));
      commands.push_back(command(1, 2, dest_switches[1], random32()));
      commands.push_back(command(2, 2, dest_switches[1], random32()));
      add_config(2, 1'b0);
      while (credits[2] == 0) @(clock_edge);
      configure(1'b1, 1'b1, 2, 10, 16, 1'b0);
      settle(1500);

      // R4 configuration during full traffic
      cg_pct = 50;
      cg_credit_max = 15;
      cg_occupancy_max = 15;
      gen_min_length = 1;
      gen_max_length = 6;
      gen_config_pct = 5;
      decline_pct = 10;
      gen_enable = 4'hF;
      wait_cycles(100);

      for (int round = 0; round < 36; round++) begin
        scenario = round % 9;
        v = random_range(0, 3);
        case (scenario)
          // Back to back on one VC
          0: begin
            for (int k = 0; k < 3; k++) begin
              repeat (random_range(0, 3)) add_safe_command();
              add_config(v, 1'b0);
            end
          end
          // Long packet, reads after writes
          1: begin
            repeat (random_range(6, 16)) begin
              add_safe_command();
              if (percent(30)) commands.push_back(command(2, 0, random_range(1, 6), random32()));
            end
            add_config(v, 1'b0);
          end
          // Every malformed kind
          2: begin
            commands.push_back(command(3, 0, 1, random32()));
            commands.push_back(command(1, 3, 1, random32()));
            commands.push_back(command(2, 0, random_range(7, 255), random32()));
            commands.push_back(command(1, 0, 0, random32()));
            commands.push_back(command(1, 2, random_range(64, 255), random32()));
            commands.push_back(command(2, 0, 0, random32()));
            add_config(v, 1'b0);
          end
          // Single flit, commands of op 0
          3: begin
            add_config(v, 1'b0);
            commands.push_back(command(0, 0, 1, random32()));
            commands.push_back(command(0, 1, 1, random32()));
            add_config(v, 1'b0);
          end
          // Routing registers under traffic
          4: begin
            set_register(2, ugal_value(random_range(0, 6), random_range(0, 30)), v, 1'b0);
            set_register(random_range(3, 6), glist_value(), v, 1'b0);
            if (percent(50)) set_register(1, place_value(own_group_cfg, own_switch_cfg, percent(70), percent(80)), v, 1'b0);
          end
          // Interleaved on two VCs
          5: begin
            gen_enable = '0;
            wait_link_empty(600);
            w = (v + 1 + random_range(0, 2)) % 4;
            repeat (5) add_safe_command();
            add_config(v, 1'b0);
            repeat (5) add_safe_command();
            add_config(w, 1'b0);
            while (vc_queue[v].size() != 0 || vc_queue[w].size() != 0) begin
              if (vc_queue[v].size() != 0) ordered_queue.push_back(vc_queue[v].pop_front());
              if (vc_queue[w].size() != 0) ordered_queue.push_back(vc_queue[w].pop_front());
            end
            wait_link_empty(600);
            gen_enable = 4'hF;
          end
          // R8 tail writes table, head next cycle
          6: begin
            gen_enable = '0;
            wait_link_empty(600);
            w = (v + 1) % 4;
            group = dest_groups[random_range(1, dest_groups.size() - 1)];
            entry = random32();
            entry[5:0] = 6'(pool_port());
            commands.push_back(command(1, 1, group, entry));
            add_config(v, 1'b1);
            header = data_header(DEST_GLOBAL);
            header[7:0] = 8'(group);
            add_packet_with_header(w, random_range(1, 3), header, 1'b1);
            wait_link_empty(600);
            gen_enable = 4'hF;
          end
          // R8 body writes register, head next cycle
          7: begin
            gen_enable = '0;
            wait_link_empty(600);
            w = (v + 2) % 4;
            commands.push_back(command(1, 0, 2, ugal_value(random_range(0, 3), random_range(0, 4))));
            commands.push_back(command(2, 0, 2, random32()));
            add_config(v, 1'b0);
            ordered_queue.push_back(vc_queue[v].pop_front());
            ordered_queue.push_back(vc_queue[v].pop_front());
            add_packet(w, 1, DEST_GLOBAL, 1'b1);
            ordered_queue.push_back(vc_queue[v].pop_front());
            wait_link_empty(600);
            gen_enable = 4'hF;
          end
          // R8 local table, same VC
          default: begin
            gen_enable = '0;
            wait_link_empty(600);
            entry = random32();
            entry[5:0] = 6'(pool_port());
            w = dest_switches[random_range(1, dest_switches.size() - 1)];
            commands.push_back(command(1, 2, w, entry));
            add_config(v, 1'b1);
            header = data_header(DEST_LOCAL);
            header[13:8] = 6'(w);
            add_packet_with_header(v, 2, header, 1'b1);
            wait_link_empty(600);
            gen_enable = 4'hF;
          end
        endcase
        wait_cycles(random_range(20, 60));
      end
      gen_enable = '0;
      wait_link_empty(1000);
      decline_pct = 0;
      settle(2000);

      require(COV_FIRST_AFTER_RESET, 1, "configuration packet first after reset");
      require(COV_CONFIG_BACK_TO_BACK, 1, "configuration packets back to back");
      require(COV_LONG_CONFIG, 4, "configuration packets longer than four flits");
      require(COV_MALFORMED, 10, "malformed commands");
      require(COV_SINGLE_CONFIG, 2, "single-flit configuration packets");
      require(COV_CONFIG_INTERLEAVED, 4, "configuration packets interleaved on two VCs");
      require(COV_CONFIG_NEXT_HEAD, 3, "table or register write seen by the head of the next cycle");
      // Two freed slots in one cycle
      require(COV_TWO_FREES, 1, "read and consumed configuration flit freeing one VC in one cycle");
      require(COV_CONFIG_READ, 20, "configuration reads");
    endtask

    // ==========================================================================
    // Run: adaptive (sections 5 and 6)
    // ==========================================================================

    // Moves the choice onto the eight ports of one broadcast slot, so that
    // every port's pending count and view take part in some run.
    function void move_pool(int slot, int bias, int threshold, int v);
      logic [31:0] entry;
      port_pool.delete();
      for (int p = 8 * slot; p < 8 * slot + 8; p++) port_pool.push_back(p);
      cg_slot_enable = 8'(1 << slot);
      commands.push_back(command(1, 0, 2, ugal_value(bias, threshold)));
      for (int r = 3; r < 7; r++) commands.push_back(command(1, 0, r, glist_value()));
      foreach (dest_groups[k]) begin
        entry = random32();
        entry[5:0] = 6'(pool_port());
        commands.push_back(command(1, 1, dest_groups[k], entry));
      end
      add_config(v, 1'b0);
    endfunction

    task test_adaptive();
      int sweep_bias [10] = '{0, 1, 0, 2, 0, 1, 3, 0, 1, 0};
      int sweep_threshold [10] = '{0, 2, 6, 1, 10, 4, 0, 8, 1, 3};
      begin_run(6);
      pick_profile(7, 2, 10, 6, 8, 15);
      grant_mode = GRANT_IMMEDIATE;
      configure(1'b1, 1'b1, 1, 3, 12, 1'b0);
      settle(1500);

      cg_pct = 85;
      cg_slot_enable = 8'b0000_0010;
      cg_credit_max = 3;
      cg_occupancy_max = 3;
      link_idle_pct = 5;
      gen_min_length = 1;
      gen_max_length = 2;
      gen_global_pct = 70;
      gen_local_pct = 15;
      decline_pct = 5;
      gen_enable = 4'hF;

      // Terminal port with the choice, pending counts small and then growing
      for (int k = 0; k < 10; k++) begin
        move_pool((k + 1) % 8, sweep_bias[k], sweep_threshold[k], k % 4);
        decline_pct = 5;
        wait_cycles(110);
        decline_pct = 40;
        wait_cycles(110);
      end
      decline_pct = 10;

      // VC order on a network port
      set_register(1, place_value(own_group_cfg, own_switch_cfg, 1'b0, 1'b1), 1, 1'b0);
      wait_cycles(500);

      // Terminal port, choice disabled
      set_register(1, place_value(own_group_cfg, own_switch_cfg, 1'b1, 1'b0), 2, 1'b0);
      wait_cycles(300);
      settle(2000);

      require(COV_NONMINIMAL, 20, "nonminimal choices");
      require(COV_LATER_CANDIDATE, 3, "candidate other than the first chosen");
      require(COV_TIE, 3, "ties between candidates");
      require(COV_EQUAL_COST, 3, "candidate cost equal to the minimal cost");
      require(COV_THRESHOLD_HOLD, 3, "minimal kept by the threshold");
      require(COV_NO_BETTER, 3, "minimal kept, no cheaper candidate");
      require(COV_FORWARD_1, 3, "route set one cycle earlier changes the choice");
      require(COV_FORWARD_2, 3, "route set two cycles earlier changes the choice");
      require(COV_SENT_COUNTED, 1, "head sent in the cycle after changes the choice");
      require(COV_SENT_LATER, 1, "head sent two cycles after would change the choice");
      require(COV_VIEW_NOW, 3, "broadcast of the head's cycle changes the choice");
      require(COV_VIEW_LATER, 3, "broadcast of the next cycle would change the choice");
      require(COV_LFSR_TIMING, 3, "random register value of another cycle would change the choice");
      require(COV_NO_CHOICE_NETWORK, 3, "no choice on a network port");
      require(COV_NO_CHOICE_OWN_GROUP, 3, "no choice for the own group");
      require(COV_NO_CHOICE_DISABLED, 3, "no choice when disabled");
      require(COV_EJECT, 20, "ejection");
      require(COV_VC_RAISE, 20, "output VC raised on a network port");
      require(COV_VC_HELD, 5, "output VC held at 3 on a network port");
    endtask

    // ==========================================================================
    // Run: reset (R5)
    // ==========================================================================

    // Accesses in the first cycles after a reset: a stray grant and a broadcast
    // in R+2, and a configuration packet that goes in R+21, the first cycle in
    // which the link holds a credit.
    task after_reset(int probe_port);
      logic [255:0] data;
      while (!rst_d1 || !rst_d2) @(clock_edge);
      data = '0;
      data[32 * (probe_port % 8) +: 6] = 6'd60;
      data[32 * (probe_port % 8) + 24 +: 8] = 8'd200;
      event_cg_cycle = reset_release + 2;
      event_cg_slot = 3'(probe_port / 8);
      event_cg_data = data;
      event_grant_cycle = reset_release + 2;
      event_grant = 4'(1 << random_range(0, 3));
      commands.push_back(command(2, 1, dest_groups[1], random32()));
      commands.push_back(command(1, 0, 1, place_value(own_group_cfg, own_switch_cfg, 1'b1, 1'b1)));
      commands.push_back(command(1, 0, 2, ugal_value(0, 0)));
      commands.push_back(command(2, 0, 3, random32()));
      add_config(random_range(0, 3), 1'b1);
      while (first_send_after_reset < 0) @(clock_edge);
      if (first_send_after_reset != reset_release + 21)
        fail($sformatf("first flit after reset sent in R+%0d, expected R+21", first_send_after_reset - reset_release));
    endtask

    // A head whose minimal port is the probed one must leave by a candidate
    task probe_after_reset(int group, int port);
      logic [31:0] header;
      logic [31:0] entry;
      int          nonminimal;
      entry = random32();
      entry[5:0] = 6'(port);
      commands.push_back(command(1, 1, group, entry));
      add_config(0, 1'b0);
      settle(600);
      nonminimal = model.hits[COV_NONMINIMAL];
      header = data_header(DEST_GLOBAL);
      header[7:0] = 8'(group);
      add_packet_with_header(random_range(0, 3), 1, header, 1'b0);
      wait_link_empty(300);
      wait_cycles(2);
      if (model.hits[COV_NONMINIMAL] == nonminimal)
        fail("the broadcast of cycle R+2 did not steer the probe head");
      settle(600);
    endtask

    task test_reset();
      int          probe_group;
      int          probe_port;
      logic [31:0] entry;

      // R5 reset lag from the start state
      garbage_enable = 1'b1;
      pick_profile(21, 4, 10, 6, 0, 31);
      probe_group = dest_groups[1];
      probe_port = 40;
      cg_slot_enable = 8'b0001_1111;
      cg_credit_max = 10;
      cg_occupancy_max = 10;
      pulse_reset(4);
      after_reset(probe_port);
      grant_mode = GRANT_IMMEDIATE;
      configure(1'b1, 1'b1, 0, 0, 12, 1'b0);
      settle(1500);
      probe_after_reset(probe_group, probe_port);

      // R5 mid-traffic, grant in A+1
      cg_pct = 40;
      gen_enable = 4'hF;
      decline_pct = 20;
      wait_cycles(300);
      decline_pct = 0;
      while (live_prev == 0) @(clock_edge);
      pulse_reset(4);
      gen_enable = '0;
      after_reset(probe_port);
      configure(1'b1, 1'b1, 0, 0, 12, 1'b0);
      settle(1500);
      probe_after_reset(probe_group, probe_port);

      // R5 mid-configuration, tables kept
      gen_enable = 4'b1101;
      wait_cycles(100);
      gen_enable = '0;
      repeat (20) begin
        entry = random32();
        entry[5:0] = 6'(pool_port());
        commands.push_back(command(1, 1, dest_groups[random_range(1, dest_groups.size() - 1)], entry));
        commands.push_back(command(2, 0, random_range(1, 6), random32()));
      end
      add_config(1, 1'b0);
      while (vc_queue[1].size() > 20) @(clock_edge);
      pulse_reset(5);
      after_reset(probe_port);
      for (int k = 0; k < dest_groups.size(); k++) commands.push_back(command(2, 1, dest_groups[k], random32()));
      for (int r = 1; r < 7; r++) commands.push_back(command(2, 0, r, random32()));
      add_config(3, 1'b0);
      configure(1'b1, 1'b1, 0, 0, 12, 1'b0);
      settle(1500);

      // R5 during initial credit return
      gen_enable = 4'hF;
      wait_cycles(40);
      pulse_reset(4);
      gen_enable = '0;
      while (!rst_d1 || !rst_d2) @(clock_edge);
      wait_cycles(60);
      pulse_reset(12);
      after_reset(probe_port);
      configure(1'b1, 1'b1, 0, 0, 12, 1'b0);
      settle(1500);
      probe_after_reset(probe_group, probe_port);
      gen_enable = 4'hF;
      wait_cycles(300);
      settle(2000);

      if (resets_seen != 5) fail($sformatf("%0d resets applied, 5 planned", resets_seen));
      require(COV_RESET_GRANT, 1, "grant in the cycle after rst_n falls");
      require(COV_FIRST_AFTER_RESET, 4, "configuration packet first after reset");
    endtask

    // ==========================================================================
    // Run: mixed (random phases of everything)
    // ==========================================================================

    task test_mixed();
      int phases;
      pick_profile(random_range(0, 255), random_range(0, 63), 14, 8, 0, 63);
      begin_run(random_range(4, 8));
      grant_mode = GRANT_IMMEDIATE;
      configure(percent(70), percent(70), random_range(0, 8), random_range(0, 40), random_range(4, 16), 1'b0);
      settle(1500);
      phases = 8;
      for (int k = 0; k < phases; k++) begin
        link_mode = percent(50) ? LINK_RANDOM : LINK_BALANCED;
        link_idle_pct = random_range(0, 40);
        gen_min_length = 1;
        gen_max_length = random_range(1, 10);
        gen_config_pct = random_range(0, 8);
        gen_global_pct = random_range(40, 90);
        gen_local_pct = random_range(0, 100 - gen_global_pct);
        decline_pct = random_range(0, 40);
        stray_pct = random_range(0, 60);
        cg_pct = random_range(0, 100);
        cg_credit_max = random_range(1, 63);
        cg_occupancy_max = random_range(1, 255);
        gen_enable = 4'(random_range(1, 15));
        if (percent(40)) set_register(2, ugal_value(random_range(0, 10), random_range(0, 60)), random_range(0, 3), 1'b0);
        wait_cycles(random_range(250, 450));
        if (percent(25)) begin
          pulse_reset(random_range(4, 7));
          gen_enable = '0;
          while (!rst_d1 || !rst_d2) @(clock_edge);
          while (credits[0] == 0) @(clock_edge);
          configure(percent(70), percent(70), random_range(0, 8), random_range(0, 40), random_range(4, 16), 1'b0);
          gen_enable = 4'hF;
        end
      end
      gen_enable = '0;
      wait_link_empty(2000);
      decline_pct = 0;
      stray_pct = 0;
      settle(2500);
    endtask

    // ==========================================================================
    // End of run
    // ==========================================================================

    function void close_run();
      cover_t point;
      if (finished) return;
      finished = 1'b1;
      if (mismatches == 0 && failures == 0) begin
        if (!model.idle()) fail("tile not empty at the end of the run");
        for (int v = 0; v < 4; v++) begin
          if (credits[v] != SLOTS) fail($sformatf("link holds %0d credits of VC %0d at the end, expected 128", credits[v], v));
        end
      end
      $display("INFO run=%s cycles %0d, flits sent %0d, delivered %0d, resets %0d", run_name, cycle, flits_sent,
               delivered, resets_seen);
      for (int c = 0; c < COV_POINTS; c++) begin
        point = cover_t'(c);
        $display("INFO run=%s case %s %0d", run_name, point.name(), model.hits[c]);
      end
      if (mismatches == 0 && failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("INFO run=%s %0d mismatches, %0d other failures", run_name, mismatches, failures);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // ==========================================================================
    // Start
    // ==========================================================================

    function new(string name, int number);
      test_name = name;
      seed = number;
      run_name = $sformatf("test=%s,seed=%0d", test_name, seed);
      source = new(32'(seed));
      for (int k = 0; k < 16; k++) sent_vc_log[k] = -1;
      for (int v = 0; v < 4; v++) begin
        credits[v] = 0;
        packet_route[v] = '0;
      end
      allocator_reset();
      model = new();
      applied = '0;
      seen = '0;
      model.step(0, applied);
    endfunction

    task run();
      case (test_name)
        "workload": test_workload();
        "headrate": test_headrate();
        "declines": test_declines();
        "collide":  test_collide();
        "full":     test_full();
        "config":   test_config();
        "adaptive": test_adaptive();
        "reset":    test_reset();
        "mixed":    test_mixed();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
      close_run();
    endtask

  endclass

endpackage

module ipu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ipu_model_pkg::*;
  import ipu_tb_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic [255:0] lk_flit;
  logic [15:0]  lk_sb;
  logic         lk_valid;
  wire  [3:0]   lk_credit;
  wire  [255:0] xb_flit;
  wire  [15:0]  xb_sb;
  wire          xb_valid;
  wire  [3:0]   xb_req;
  wire  [31:0]  xb_req_route;
  wire  [3:0]   xb_req_tail;
  logic [3:0]   xb_grant;
  logic [255:0] cg_data;
  logic [2:0]   cg_slot;
  logic         cg_valid;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  ipu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lk_flit      (lk_flit),
    .lk_sb        (lk_sb),
    .lk_valid     (lk_valid),
    .lk_credit    (lk_credit),
    .xb_flit      (xb_flit),
    .xb_sb        (xb_sb),
    .xb_valid     (xb_valid),
    .xb_req       (xb_req),
    .xb_req_route (xb_req_route),
    .xb_req_tail  (xb_req_tail),
    .xb_grant     (xb_grant),
    .cg_data      (cg_data),
    .cg_slot      (cg_slot),
    .cg_valid     (cg_valid),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clock, bench and cycle engine
  // ==========================================================================

  string    test_name = "workload";
  int       seed = 1;
  real      period_ns = 1.0;
  logic     started = 1'b0;
  logic     running = 1'b0;
  ipu_bench bench;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    lk_valid = 1'b0;
    lk_flit = '0;
    lk_sb = '0;
    xb_grant = '0;
    cg_valid = 1'b0;
    cg_slot = '0;
    cg_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(test_name, seed);
    running = 1'b0;
    started = 1'b1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    bench.run();
  end

  // The first falling edge counted is the one after the first rising edge.
  // From a random start clk may fall at time 0, before any cycle has begun.
  always @(posedge clk) begin
    if (started) begin
      running <= 1'b1;
      ->bench.clock_edge;
    end
  end

  // Outputs of this cycle are checked, then the inputs of this cycle driven
  always @(negedge clk) begin
    pins_out_t sampled;
    pins_in_t  driven;
    if (running && !bench.finished) begin
      sampled.lk_credit = lk_credit;
      sampled.xb_req = xb_req;
      sampled.xb_req_route = xb_req_route;
      sampled.xb_req_tail = xb_req_tail;
      sampled.xb_valid = xb_valid;
      sampled.xb_flit = xb_flit;
      sampled.xb_sb = xb_sb;
      // The pins take the engine's return value. Writing them from the
      // bench's member let Verilator order the writes ahead of the call.
      driven = bench.engine(sampled);
      rst_n <= driven.rst_n;
      lk_valid <= driven.lk_valid;
      lk_flit <= driven.lk_flit;
      lk_sb <= driven.lk_sb;
      xb_grant <= driven.xb_grant;
      cg_valid <= driven.cg_valid;
      cg_slot <= driven.cg_slot;
      cg_data <= driven.cg_data;
    end
  end

endmodule
