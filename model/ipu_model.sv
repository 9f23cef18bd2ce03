// ==========================================================================
// ipu_model.sv : cycle reference model of the ipu tile
// ==========================================================================

package ipu_model_pkg;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int          VCS          = 4;
  localparam int          PORTS        = 64;
  localparam int          SLOTS        = 128;
  localparam int          CANDIDATES   = 2;
  localparam int          PIPE_DEPTH   = 4;

  // Cycles from R+2, the first cycle out of reset, to R+19, the first cycle
  // in which credit return is enabled.
  localparam int          CREDIT_START = 17;
  localparam logic [31:0] ID_VALUE     = 32'h4950_5501;
  localparam logic [15:0] LFSR_SEED    = 16'hACE1;

  localparam logic [31:0] PLACE_MASK   = 32'h0003_3FFF;
  localparam logic [31:0] UGAL_MASK    = 32'h000F_FFFF;
  localparam logic [31:0] GLIST_MASK   = 32'h3F3F_3F3F;

  // ==========================================================================
  // Coverage points
  // ==========================================================================

  typedef enum int {
    COV_DATA_HEAD,
    COV_GLOBAL,
    COV_LOCAL,
    COV_EJECT,
    COV_VC_RAISE,
    COV_VC_HELD,
    COV_NONMINIMAL,
    COV_LATER_CANDIDATE,
    COV_TIE,
    COV_EQUAL_COST,
    COV_THRESHOLD_HOLD,
    COV_NO_BETTER,
    COV_NO_CHOICE_NETWORK,
    COV_NO_CHOICE_OWN_GROUP,
    COV_NO_CHOICE_DISABLED,
    COV_FORWARD_1,
    COV_FORWARD_2,
    COV_SENT_COUNTED,
    COV_SENT_LATER,
    COV_VIEW_NOW,
    COV_VIEW_LATER,
    COV_LFSR_TIMING,
    COV_CONFIG_NEXT_HEAD,
    COV_REPLY,
    COV_MALFORMED,
    COV_LONG_CONFIG,
    COV_SINGLE_CONFIG,
    COV_CONFIG_READ,
    COV_CONFIG_INTERLEAVED,
    COV_CONFIG_BACK_TO_BACK,
    COV_FIRST_AFTER_RESET,
    COV_TWO_FREES,
    COV_COLLISION,
    COV_GRANT,
    COV_DECLINE,
    COV_VOID_GRANT,
    COV_IDLE_GRANT,
    COV_FULL_VC0,
    COV_FULL_VC1,
    COV_FULL_VC2,
    COV_FULL_VC3,
    COV_RESET,
    COV_RESET_GRANT,
    COV_POINTS
  } cover_t;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct packed {
    logic         rst_n;
    logic         lk_valid;
    logic [255:0] lk_flit;
    logic [15:0]  lk_sb;
    logic [3:0]   xb_grant;
    logic         cg_valid;
    logic [2:0]   cg_slot;
    logic [255:0] cg_data;
  } pins_in_t;

  typedef struct packed {
    logic [3:0]   lk_credit;
    logic [3:0]   xb_req;
    logic [31:0]  xb_req_route;
    logic [3:0]   xb_req_tail;
    logic         xb_valid;
    logic [255:0] xb_flit;
    logic [15:0]  xb_sb;
  } pins_out_t;

  typedef struct packed {
    logic [255:0] data;
    logic [255:0] mask;
    logic [15:0]  sb;
    logic [7:0]   route;
    logic         head;
    logic         tail;
    logic         reply;
    logic         empty_on_arrival;
    logic         slot_parity;
    logic [1:0]   vc;
    int           arrival;
    int           first_request;
    int           grant;
    int           serial;
  } flit_t;

  typedef struct packed {
    logic shown;
    logic void_request;
    int   seq;
  } request_t;

  typedef struct packed {
    logic [7:0] route;
    logic       choice;
    logic       nonminimal;
    int         candidate;
    logic       tie;
    logic       equal_cost;
    logic       threshold_hold;
    logic       no_better;
    logic       would_differ;
  } decision_t;

  typedef struct packed {
    logic        valid;
    int          cycle;
    int          kind;
    int          index;
    logic [31:0] old_value;
    logic        old_known;
  } undo_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class ipu_model;

    // Configuration registers and tables
    logic [31:0] regs [7];
    logic [31:0] group_table [256];
    logic        group_known [256];
    logic [27:0] local_table [64];
    logic        local_known [64];

    // Congestion view, pending counts, random register
    int          view [PORTS][VCS];
    int          pending [PORTS];
    logic [15:0] lfsr;

    // Configuration packet context per VC
    logic        cfg_open [VCS];
    logic [5:0]  cfg_reply_port [VCS];
    logic [1:0]  cfg_reply_vc [VCS];
    logic [7:0]  cfg_tag [VCS];
    logic [7:0]  cfg_count [VCS];
    logic        cfg_error [VCS];
    logic [31:0] cfg_rdata [VCS];
    logic        cfg_rdata_known [VCS];
    int          cfg_flits [VCS];
    int          cfg_last_cycle [VCS];
    int          cfg_tail_cycle [VCS];
    logic        cfg_seen;

    // Data packet context per VC
    logic        data_open [VCS];
    logic [7:0]  data_route [VCS];

    // Buffered flits and speculative requests
    flit_t       fifo [VCS][$];
    int          base_seq [VCS];
    int          spec_ptr [VCS];
    request_t    req_prev [VCS];
    request_t    req_cur [VCS];
    int          write_count [VCS];
    int          read_count [VCS];

    // Output pipeline
    logic        accepted_valid;
    flit_t       accepted;
    logic        show_valid;
    flit_t       show;

    // Delay lines of consumed flits and bank writes
    logic [3:0]  consumed_line [PIPE_DEPTH];
    logic        write_line_valid [PIPE_DEPTH];
    logic [1:0]  write_line_vc [PIPE_DEPTH];
    logic        write_line_parity [PIPE_DEPTH];

    // Credit return
    int          owed [VCS];
    int          credit_timer;
    logic [3:0]  credit_next;

    // Reset pipeline on rst_n
    logic        rst_d1;
    logic        rst_d2;
    logic        in_reset;

    // Decision history for coverage
    int          set_port_d1;
    int          set_port_d2;
    undo_t       last_write;
    logic        prev_head_valid;
    logic [31:0] prev_head_header;
    logic [1:0]  prev_head_vc;
    logic [15:0] prev_head_lfsr;
    logic [7:0]  prev_head_route;
    int          prev_head_pending [PORTS];
    int          saved_view [8][VCS];
    logic [2:0]  saved_slot;
    logic        unknown_entry;

    // Results
    pins_out_t   pred;
    flit_t       pred_flit;
    int          hits [COV_POINTS];
    string       problems [$];
    int          serial_count;
    int          now;
    int          max_fill [VCS];
    int          collisions_now;

    function new();
      for (int r = 0; r < 7; r++) regs[r] = '0;
      for (int e = 0; e < 256; e++) begin
        group_table[e] = '0;
        group_known[e] = 1'b0;
      end
      for (int e = 0; e < 64; e++) begin
        local_table[e] = '0;
        local_known[e] = 1'b0;
      end
      for (int c = 0; c < COV_POINTS; c++) hits[c] = 0;
      serial_count = 0;
      now = 0;
      rst_d1 = 1'b0;
      rst_d2 = 1'b0;
      in_reset = 1'b0;
      pred = '0;
      pred_flit = '0;
      collisions_now = 0;
      for (int v = 0; v < VCS; v++) max_fill[v] = 0;
      apply_reset();
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    function logic [15:0] lfsr_step(logic [15:0] value);
      return {value[14:0], value[15] ^ value[14] ^ value[12] ^ value[3]};
    endfunction

    function logic [5:0] glist(int entry);
      return regs[3 + entry / 4][8 * (entry % 4) +: 6];
    endfunction

    function void problem(string text);
      problems.push_back($sformatf("cycle %0d: %s", now, text));
    endfunction

    function int occupancy(int v);
      int used;
      used = fifo[v].size();
      for (int k = 0; k < PIPE_DEPTH; k++) used += consumed_line[k][v];
      return used;
    endfunction

    function logic idle();
      if (accepted_valid || show_valid) return 1'b0;
      for (int v = 0; v < VCS; v++) begin
        if (fifo[v].size() != 0) return 1'b0;
        if (owed[v] != 0) return 1'b0;
        if (cfg_open[v] || data_open[v]) return 1'b0;
      end
      for (int k = 0; k < PIPE_DEPTH; k++) begin
        if (consumed_line[k] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int queued_flits();
      int total;
      total = 0;
      for (int v = 0; v < VCS; v++) total += fifo[v].size();
      return total;
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================

    function void apply_reset();
      for (int r = 0; r < 7; r++) regs[r] = '0;
      for (int p = 0; p < PORTS; p++) begin
        pending[p] = 0;
        for (int c = 0; c < VCS; c++) view[p][c] = 0;
      end
      lfsr = LFSR_SEED;
      for (int v = 0; v < VCS; v++) begin
        cfg_open[v] = 1'b0;
        cfg_reply_port[v] = '0;
        cfg_reply_vc[v] = '0;
        cfg_tag[v] = '0;
        cfg_count[v] = '0;
        cfg_error[v] = 1'b0;
        cfg_rdata[v] = '0;
        cfg_rdata_known[v] = 1'b1;
        cfg_flits[v] = 0;
        cfg_last_cycle[v] = -10;
        cfg_tail_cycle[v] = -10;
        data_open[v] = 1'b0;
        data_route[v] = '0;
        fifo[v].delete();
        base_seq[v] = 0;
        spec_ptr[v] = 0;
        req_prev[v] = '0;
        req_cur[v] = '0;
        write_count[v] = 0;
        read_count[v] = 0;
        owed[v] = SLOTS;
      end
      cfg_seen = 1'b0;
      accepted_valid = 1'b0;
      accepted = '0;
      show_valid = 1'b0;
      show = '0;
      for (int k = 0; k < PIPE_DEPTH; k++) begin
        consumed_line[k] = '0;
        write_line_valid[k] = 1'b0;
        write_line_vc[k] = '0;
        write_line_parity[k] = 1'b0;
      end
      credit_timer = 0;
      credit_next = '0;
      set_port_d1 = -1;
      set_port_d2 = -1;
      last_write = '0;
      prev_head_valid = 1'b0;
      unknown_entry = 1'b0;
    endfunction

    // ========================================================================
    // Route decision (sections 5 and 6)
    // ========================================================================

    function decision_t decide(logic [31:0] header, logic [1:0] vin, logic [15:0] lvalue);
      decision_t   d;
      logic [7:0]  group;
      logic [5:0]  switch_id;
      logic [5:0]  terminal_port;
      logic [7:0]  own_group;
      logic [5:0]  own_switch;
      logic        terminal;
      logic        ugal_enable;
      int          bias;
      int          threshold;
      logic [5:0]  minimal_port;
      logic [1:0]  out_vc;
      int          minimal_cost;
      int          best;
      int          best_cost;
      logic [5:0]  best_port;
      logic [5:0]  port;
      int          cost;
      logic        take;

      d = '0;
      group = header[7:0];
      switch_id = header[13:8];
      terminal_port = header[19:14];
      own_group = regs[1][7:0];
      own_switch = regs[1][13:8];
      terminal = regs[1][16];
      ugal_enable = regs[1][17];
      bias = int'(regs[2][7:0]);
      threshold = int'(regs[2][19:8]);

      if (group == own_group && switch_id == own_switch) begin
        d.route = {vin, terminal_port};
        return d;
      end

      if (group == own_group) begin
        if (!local_known[switch_id]) unknown_entry = 1'b1;
        minimal_port = local_table[switch_id][5:0];
      end else begin
        if (!group_known[group]) unknown_entry = 1'b1;
        minimal_port = group_table[group][5:0];
      end
      if (terminal) out_vc = 2'd0;
      else if (vin == 2'd3) out_vc = 2'd3;
      else out_vc = vin + 2'd1;
      d.route = {out_vc, minimal_port};

      // Costs
      minimal_cost = view[minimal_port][out_vc] + pending[minimal_port];
      best = -1;
      best_cost = 0;
      best_port = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        port = glist(int'(lvalue[4 * i +: 4]));
        cost = 2 * (view[port][out_vc] + pending[port]) + bias;
        if (best < 0 || cost < best_cost) begin
          best = i;
          best_cost = cost;
          best_port = port;
        end
      end
      for (int i = 0; i < CANDIDATES; i++) begin
        port = glist(int'(lvalue[4 * i +: 4]));
        cost = 2 * (view[port][out_vc] + pending[port]) + bias;
        if (i != best && cost == best_cost && port != best_port) d.tie = 1'b1;
      end
      take = (minimal_cost > threshold) && (best_cost < minimal_cost);

      // Choice
      if (ugal_enable && terminal && group != own_group) begin
        d.choice = 1'b1;
        if (take) begin
          d.route = {out_vc, best_port};
          d.nonminimal = 1'b1;
          d.candidate = best;
        end else begin
          d.tie = 1'b0;
        end
        d.equal_cost = (minimal_cost > threshold) && (best_cost == minimal_cost);
        d.threshold_hold = !(minimal_cost > threshold) && (best_cost < minimal_cost);
        d.no_better = (minimal_cost > threshold) && !(best_cost < minimal_cost);
      end else begin
        d.tie = 1'b0;
        d.would_differ = take && (best_port != minimal_port);
      end
      return d;
    endfunction

    // Decision again with one pending count moved, for coverage only.
    function logic differs_with_pending(logic [31:0] header, logic [1:0] vin, logic [15:0] lvalue,
                                        logic [7:0] route, int port, int delta);
      decision_t d;
      if (port < 0) return 1'b0;
      pending[port] += delta;
      d = decide(header, vin, lvalue);
      pending[port] -= delta;
      return d.route != route;
    endfunction

    // ========================================================================
    // Configuration commands (section 7)
    // ========================================================================

    function void execute(int v, logic [63:0] command);
      logic [1:0]  op;
      logic [1:0]  target;
      logic [7:0]  addr;
      logic [31:0] data;
      logic        malformed;

      op = command[1:0];
      target = command[3:2];
      addr = command[11:4];
      data = command[63:32];
      if (op == 2'd0) return;

      cfg_count[v] = cfg_count[v] + 8'd1;
      malformed = (op == 2'd3) || (target == 2'd3);
      if (target == 2'd0 && (addr > 8'd6 || (op == 2'd1 && addr == 8'd0))) malformed = 1'b1;
      if (target == 2'd2 && addr > 8'd63) malformed = 1'b1;
      if (malformed) begin
        cfg_error[v] = 1'b1;
        hits[COV_MALFORMED]++;
        return;
      end

      if (op == 2'd1) begin
        last_write.valid = 1'b1;
        last_write.cycle = now;
        last_write.kind = int'(target);
        last_write.index = int'(addr);
        case (target)
          2'd0: begin
            last_write.old_value = regs[addr[2:0]];
            last_write.old_known = 1'b1;
            if (addr == 8'd1) regs[1] = data & PLACE_MASK;
            else if (addr == 8'd2) regs[2] = data & UGAL_MASK;
            else regs[addr[2:0]] = data & GLIST_MASK;
          end
          2'd1: begin
            last_write.old_value = group_table[addr];
            last_write.old_known = group_known[addr];
            group_table[addr] = data;
            group_known[addr] = 1'b1;
          end
          default: begin
            last_write.old_value = {4'd0, local_table[addr[5:0]]};
            last_write.old_known = local_known[addr[5:0]];
            local_table[addr[5:0]] = data[27:0];
            local_known[addr[5:0]] = 1'b1;
          end
        endcase
      end else begin
        hits[COV_CONFIG_READ]++;
        cfg_rdata_known[v] = 1'b1;
        case (target)
          2'd0: cfg_rdata[v] = (addr == 8'd0) ? ID_VALUE : regs[addr[2:0]];
          2'd1: begin
            cfg_rdata[v] = group_table[addr];
            cfg_rdata_known[v] = group_known[addr];
          end
          default: begin
            cfg_rdata[v] = {4'd0, local_table[addr[5:0]]};
            cfg_rdata_known[v] = local_known[addr[5:0]];
          end
        endcase
      end
    endfunction

    // Swaps the last configuration write with its old value (coverage only).
    function void swap_last_write();
      logic [31:0] value;
      logic        known;
      case (last_write.kind)
        0: begin
          value = regs[last_write.index];
          regs[last_write.index] = last_write.old_value;
          known = 1'b1;
        end
        1: begin
          value = group_table[last_write.index];
          known = group_known[last_write.index];
          group_table[last_write.index] = last_write.old_value;
          group_known[last_write.index] = last_write.old_known;
        end
        default: begin
          value = {4'd0, local_table[last_write.index]};
          known = local_known[last_write.index];
          local_table[last_write.index] = last_write.old_value[27:0];
          local_known[last_write.index] = last_write.old_known;
        end
      endcase
      last_write.old_value = value;
      last_write.old_known = known;
    endfunction

    // ========================================================================
    // Flit arrival
    // ========================================================================

    function void push(int v, flit_t f);
      f.vc = v[1:0];
      f.arrival = now;
      f.first_request = -1;
      f.grant = -1;
      f.serial = serial_count;
      f.empty_on_arrival = (fifo[v].size() == 0);
      f.slot_parity = write_count[v][0];
      serial_count++;
      write_count[v]++;
      write_line_valid[0] = 1'b1;
      write_line_vc[0] = v[1:0];
      write_line_parity[0] = f.slot_parity;
      fifo[v].push_back(f);
    endfunction

    function void finish_config(int v);
      flit_t f;
      f = '0;
      f.data[23:20] = 4'd2;
      f.data[29:24] = cfg_reply_port[v];
      f.data[31:30] = cfg_reply_vc[v];
      f.data[47:40] = cfg_tag[v];
      f.data[55:48] = cfg_count[v];
      f.data[56] = cfg_error[v];
      f.data[95:64] = cfg_rdata[v];
      f.mask = '1;
      f.mask[39:32] = '0;
      f.mask[63:57] = '0;
      if (!cfg_rdata_known[v]) f.mask[95:64] = '0;
      f.route = {cfg_reply_vc[v], cfg_reply_port[v]};
      f.sb = {12'd0, 1'b1, 1'b1, cfg_reply_vc[v]};
      f.head = 1'b1;
      f.tail = 1'b1;
      f.reply = 1'b1;
      push(v, f);
      pending[cfg_reply_port[v]]++;
      cfg_open[v] = 1'b0;
      cfg_tail_cycle[v] = now;
      hits[COV_REPLY]++;
      if (cfg_flits[v] == 1) hits[COV_SINGLE_CONFIG]++;
      if (cfg_flits[v] > 4) hits[COV_LONG_CONFIG]++;
    endfunction

    function void route_head(int v, logic [255:0] data, logic tail, logic [15:0] lnext,
                             logic grant_head, int grant_port, logic broadcast, output int set_port);
      decision_t   d;
      decision_t   other;
      flit_t       f;
      logic [31:0] header;
      logic [7:0]  group;

      header = data[31:0];
      group = header[7:0];
      unknown_entry = 1'b0;
      d = decide(header, v[1:0], lnext);
      if (unknown_entry) problem($sformatf("head on VC %0d uses a table entry that was never written (group %0d, switch %0d)",
                                           v, header[7:0], header[13:8]));

      // Coverage of the decision and of its timing
      hits[COV_DATA_HEAD]++;
      if (group == regs[1][7:0] && header[13:8] == regs[1][13:8]) hits[COV_EJECT]++;
      else if (group == regs[1][7:0]) hits[COV_LOCAL]++;
      else hits[COV_GLOBAL]++;
      if (!(group == regs[1][7:0] && header[13:8] == regs[1][13:8]) && !regs[1][16]) begin
        if (v < 3) hits[COV_VC_RAISE]++;
        else hits[COV_VC_HELD]++;
      end
      if (d.nonminimal) hits[COV_NONMINIMAL]++;
      if (d.nonminimal && d.candidate > 0) hits[COV_LATER_CANDIDATE]++;
      if (d.tie) hits[COV_TIE]++;
      if (d.equal_cost) hits[COV_EQUAL_COST]++;
      if (d.threshold_hold) hits[COV_THRESHOLD_HOLD]++;
      if (d.no_better) hits[COV_NO_BETTER]++;
      if (d.would_differ) begin
        if (group == regs[1][7:0]) hits[COV_NO_CHOICE_OWN_GROUP]++;
        else if (!regs[1][16]) hits[COV_NO_CHOICE_NETWORK]++;
        else hits[COV_NO_CHOICE_DISABLED]++;
      end
      if (d.choice) begin
        if (differs_with_pending(header, v[1:0], lnext, d.route, set_port_d1, -1)) hits[COV_FORWARD_1]++;
        if (differs_with_pending(header, v[1:0], lnext, d.route, set_port_d2, -1)) hits[COV_FORWARD_2]++;
        if (show_valid && show.head && differs_with_pending(header, v[1:0], lnext, d.route, int'(show.route[5:0]), 1))
          hits[COV_SENT_COUNTED]++;
        if (grant_head && differs_with_pending(header, v[1:0], lnext, d.route, grant_port, -1))
          hits[COV_SENT_LATER]++;
        other = decide(header, v[1:0], lfsr);
        if (other.route != d.route) hits[COV_LFSR_TIMING]++;
        other = decide(header, v[1:0], lfsr_step(lnext));
        if (other.route != d.route) hits[COV_LFSR_TIMING]++;
        if (broadcast) begin
          swap_view();
          other = decide(header, v[1:0], lnext);
          swap_view();
          if (other.route != d.route) hits[COV_VIEW_NOW]++;
        end
        prev_head_valid = 1'b1;
        prev_head_header = header;
        prev_head_vc = v[1:0];
        prev_head_lfsr = lnext;
        prev_head_route = d.route;
        for (int p = 0; p < PORTS; p++) prev_head_pending[p] = pending[p];
      end
      if (last_write.valid && last_write.cycle == now - 1) begin
        swap_last_write();
        unknown_entry = 1'b0;
        other = decide(header, v[1:0], lnext);
        swap_last_write();
        if (!unknown_entry && other.route != d.route) hits[COV_CONFIG_NEXT_HEAD]++;
        unknown_entry = 1'b0;
      end

      // Flit as it leaves
      f = '0;
      f.data = data;
      f.data[31:24] = d.route;
      f.mask = '1;
      f.route = d.route;
      f.sb = {12'd0, tail, 1'b1, d.route[7:6]};
      f.head = 1'b1;
      f.tail = tail;
      push(v, f);
      pending[d.route[5:0]]++;
      set_port = int'(d.route[5:0]);
      if (!tail) begin
        data_open[v] = 1'b1;
        data_route[v] = d.route;
      end
    endfunction

    function void take_flit(logic [255:0] data, logic [15:0] sb, logic [15:0] lnext,
                            logic grant_head, int grant_port, logic broadcast, output int set_port);
      int    v;
      logic  head;
      logic  tail;
      logic  consumed;
      flit_t f;

      v = int'(sb[1:0]);
      head = sb[2];
      tail = sb[3];
      consumed = 1'b0;
      set_port = -1;

      if (occupancy(v) >= SLOTS) problem($sformatf("flit on VC %0d beyond its 128 slots", v));

      if (head) begin
        if (cfg_open[v] || data_open[v]) problem($sformatf("head on VC %0d inside an open packet", v));
        cfg_open[v] = 1'b0;
        data_open[v] = 1'b0;
        if (data[23:20] == 4'd1) begin
          if (!cfg_seen) hits[COV_FIRST_AFTER_RESET]++;
          cfg_seen = 1'b1;
          if (cfg_tail_cycle[v] == now - 1) hits[COV_CONFIG_BACK_TO_BACK]++;
          cfg_open[v] = 1'b1;
          cfg_reply_port[v] = data[37:32];
          cfg_reply_vc[v] = data[39:38];
          cfg_tag[v] = data[47:40];
          cfg_count[v] = '0;
          cfg_error[v] = 1'b0;
          cfg_rdata[v] = '0;
          cfg_rdata_known[v] = 1'b1;
          cfg_flits[v] = 1;
          cfg_last_cycle[v] = now;
          if (tail) begin
            finish_config(v);
            set_port = int'(data[37:32]);
          end else begin
            consumed = 1'b1;
          end
        end else begin
          route_head(v, data, tail, lnext, grant_head, grant_port, broadcast, set_port);
        end
      end else if (cfg_open[v]) begin
        for (int w = 0; w < VCS; w++) begin
          if (w != v && cfg_open[w] && cfg_last_cycle[w] == now - 1) hits[COV_CONFIG_INTERLEAVED]++;
        end
        execute(v, data[63:0]);
        cfg_flits[v]++;
        cfg_last_cycle[v] = now;
        if (tail) begin
          finish_config(v);
          set_port = int'(cfg_reply_port[v]);
        end else begin
          consumed = 1'b1;
        end
      end else if (data_open[v]) begin
        f = '0;
        f.data = data;
        f.mask = '1;
        f.route = data_route[v];
        f.sb = {12'd0, tail, 1'b0, data_route[v][7:6]};
        f.tail = tail;
        push(v, f);
        if (tail) data_open[v] = 1'b0;
      end else begin
        problem($sformatf("body flit on VC %0d without an open packet", v));
      end

      if (consumed) consumed_line[0][v] = 1'b1;
      if (occupancy(v) > max_fill[v]) max_fill[v] = occupancy(v);
      if (fifo[v].size() == SLOTS) hits[COV_FULL_VC0 + v]++;
    endfunction

    // ========================================================================
    // Congestion broadcast (section 6)
    // ========================================================================

    function void broadcast(logic [2:0] slot, logic [255:0] data);
      int p;
      saved_slot = slot;
      for (int j = 0; j < 8; j++) begin
        p = 8 * int'(slot) + j;
        for (int c = 0; c < VCS; c++) begin
          saved_view[j][c] = view[p][c];
          view[p][c] = int'(data[32 * j + 6 * c +: 6]) + int'(data[32 * j + 24 +: 8]);
        end
      end
    endfunction

    function void swap_view();
      int p;
      int value;
      for (int j = 0; j < 8; j++) begin
        p = 8 * int'(saved_slot) + j;
        for (int c = 0; c < VCS; c++) begin
          value = view[p][c];
          view[p][c] = saved_view[j][c];
          saved_view[j][c] = value;
        end
      end
    endfunction

    // ========================================================================
    // One cycle out of reset
    // ========================================================================

    function void run_cycle(pins_in_t pins);
      logic [3:0]  freed_read;
      logic [3:0]  freed_config;
      logic [15:0] lnext;
      logic        write_now;
      logic [1:0]  write_vc;
      logic        write_parity;
      int          grant_vc;
      int          grants;
      logic        grant_head;
      int          grant_port;
      logic [3:0]  declined;
      int          set_port;
      int          total;
      decision_t   other;
      request_t    next;
      int          index;
      int          prev_pending [PORTS];

      freed_read = '0;
      collisions_now = 0;

      // Output register and delay lines
      show_valid = accepted_valid;
      show = accepted;
      accepted_valid = 1'b0;
      freed_config = consumed_line[PIPE_DEPTH - 1];
      write_now = write_line_valid[PIPE_DEPTH - 1];
      write_vc = write_line_vc[PIPE_DEPTH - 1];
      write_parity = write_line_parity[PIPE_DEPTH - 1];
      for (int k = PIPE_DEPTH - 1; k > 0; k--) begin
        consumed_line[k] = consumed_line[k - 1];
        write_line_valid[k] = write_line_valid[k - 1];
        write_line_vc[k] = write_line_vc[k - 1];
        write_line_parity[k] = write_line_parity[k - 1];
      end
      consumed_line[0] = '0;
      write_line_valid[0] = 1'b0;

      // Broadcast of this cycle, then the previous head seen with it
      if (pins.cg_valid) begin
        broadcast(pins.cg_slot, pins.cg_data);
        if (prev_head_valid) begin
          for (int p = 0; p < PORTS; p++) begin
            prev_pending[p] = pending[p];
            pending[p] = prev_head_pending[p];
          end
          other = decide(prev_head_header, prev_head_vc, prev_head_lfsr);
          for (int p = 0; p < PORTS; p++) pending[p] = prev_pending[p];
          if (other.route != prev_head_route) hits[COV_VIEW_LATER]++;
        end
      end
      prev_head_valid = 1'b0;
      lnext = lfsr_step(lfsr);

      // Grant of the previous cycle's request
      grant_vc = -1;
      grants = 0;
      for (int v = 0; v < VCS; v++) begin
        if (pins.xb_grant[v]) begin
          grants++;
          if (!req_prev[v].shown) hits[COV_IDLE_GRANT]++;
          else if (req_prev[v].void_request) hits[COV_VOID_GRANT]++;
          else grant_vc = v;
        end
      end
      if (grants > 1) problem($sformatf("more than one grant bit set (%b)", pins.xb_grant));
      grant_head = 1'b0;
      grant_port = -1;
      if (grant_vc >= 0) begin
        if (req_prev[grant_vc].seq != base_seq[grant_vc] || fifo[grant_vc].size() == 0)
          problem($sformatf("model: grant of VC %0d does not meet the oldest flit", grant_vc));
        else if (fifo[grant_vc][0].head) begin
          grant_head = 1'b1;
          grant_port = int'(fifo[grant_vc][0].route[5:0]);
        end
      end

      // Flit on the link pins
      set_port = -1;
      if (pins.lk_valid) take_flit(pins.lk_flit, pins.lk_sb, lnext, grant_head, grant_port, pins.cg_valid, set_port);
      set_port_d2 = set_port_d1;
      set_port_d1 = set_port;

      // Accepted grant reads its flit
      if (grant_vc >= 0 && fifo[grant_vc].size() != 0) begin
        accepted = fifo[grant_vc].pop_front();
        accepted.grant = now;
        accepted_valid = 1'b1;
        base_seq[grant_vc]++;
        freed_read[grant_vc] = 1'b1;
        if (accepted.head) pending[accepted.route[5:0]]--;
        if (write_now && write_vc == grant_vc[1:0] && write_parity == read_count[grant_vc][0]) begin
          hits[COV_COLLISION]++;
          collisions_now = 1;
        end
        read_count[grant_vc]++;
        hits[COV_GRANT]++;
      end

      // Owed credits
      for (int v = 0; v < VCS; v++) begin
        total = owed[v] + int'(freed_read[v]) + int'(freed_config[v]);
        if (freed_read[v] && freed_config[v]) hits[COV_TWO_FREES]++;
        credit_next[v] = 1'b0;
        if (credit_timer >= CREDIT_START && total > 0) begin
          credit_next[v] = 1'b1;
          total--;
        end
        owed[v] = total;
      end
      if (credit_timer < CREDIT_START) credit_timer++;

      // Requests of the next cycle (section 10)
      for (int v = 0; v < VCS; v++) begin
        declined[v] = req_prev[v].shown && !req_prev[v].void_request && grant_vc != v;
        if (declined[v]) begin
          req_cur[v].void_request = 1'b1;
          hits[COV_DECLINE]++;
        end
      end
      for (int v = 0; v < VCS; v++) begin
        next = '0;
        if (declined[v]) begin
          next.shown = 1'b1;
          next.seq = req_prev[v].seq;
          spec_ptr[v] = next.seq + 1;
        end else begin
          if (spec_ptr[v] < base_seq[v]) spec_ptr[v] = base_seq[v];
          index = spec_ptr[v] - base_seq[v];
          if (index < fifo[v].size() && fifo[v][index].arrival + PIPE_DEPTH <= now + 1) begin
            next.shown = 1'b1;
            next.seq = spec_ptr[v];
            spec_ptr[v]++;
          end
        end
        if (next.shown) begin
          index = next.seq - base_seq[v];
          if (fifo[v][index].first_request < 0) fifo[v][index].first_request = now + 1;
        end
        req_prev[v] = req_cur[v];
        req_cur[v] = next;
      end

      lfsr = lnext;
    endfunction

    // ========================================================================
    // Step: inputs of cycle n in, outputs of cycle n+1 predicted
    // ========================================================================

    function void step(int cycle, pins_in_t pins);
      logic outputs_off;
      int   index;

      now = cycle;
      outputs_off = !pins.rst_n || !rst_d1;
      if (!rst_d2) begin
        if (!in_reset) hits[COV_RESET]++;
        in_reset = 1'b1;
        apply_reset();
      end else begin
        if (!rst_d1 && pins.xb_grant != 0) begin
          for (int v = 0; v < VCS; v++) begin
            if (pins.xb_grant[v] && req_prev[v].shown && !req_prev[v].void_request) hits[COV_RESET_GRANT]++;
          end
        end
        in_reset = 1'b0;
        run_cycle(pins);
      end
      rst_d2 = rst_d1;
      rst_d1 = pins.rst_n;

      pred = '0;
      pred_flit = show;
      if (!outputs_off) begin
        pred.lk_credit = credit_next;
        for (int v = 0; v < VCS; v++) begin
          if (req_cur[v].shown) begin
            index = req_cur[v].seq - base_seq[v];
            pred.xb_req[v] = 1'b1;
            pred.xb_req_route[8 * v +: 8] = fifo[v][index].route;
            pred.xb_req_tail[v] = fifo[v][index].tail;
          end
        end
        pred.xb_valid = show_valid;
        pred.xb_flit = show.data;
        pred.xb_sb = show.sb;
      end
    endfunction

  endclass

endpackage
