// Javelin-ARB reference model
`timescale 1ns/1ps
module ref_model (
  input logic [3:0] link_clock,
  input logic [1023:0] link_flit,
  input logic [3:0] link_valid,
  input logic [3:0] link_ready,
  input logic [3:0] link_rst_n,
  input logic core_clock,
  input logic core_rst_n,
  input logic [1023:0] vault_cmd,
  input logic [1023:0] vault_wdata,
  input logic [255:0] vault_bank_closed
);

  // request states
  localparam int PARTIAL = 0;
  localparam int PENDING = 1;
  localparam int OPTIONAL = 2;
  localparam int FORBIDDEN = 3;
  localparam int ISSUED = 4;

  localparam int WRITE_LIMIT = 4;
  localparam int QUEUE_DEPTH = 2;
  localparam int RESET_BUDGET [4] = '{64, 128, 256, 512};
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Bounds on the path from the link pins into a vault queue, in core cycles, for a lane that stays
  // on its side of the band. The upper bound on an unhindered path comes from the 16-cycle read
  // latency less the lane, queue and pick stages. A pick is judged only where every timing inside
  // the bounds gives the same answer.
  localparam int HEADER_TO_QUEUE_MIN = 6;
  localparam int DATA_TO_QUEUE_MIN = 4;
  localparam int FLIT_TO_DISPATCH_MAX = 13;
  localparam int READ_DISPATCH_GAP = 2;
  localparam int WRITE_DISPATCH_GAP = 6;
  localparam int LANE_TO_PICK_MAX = 2;
  localparam int REFILL = 3;
  localparam int BUDGET_SETTLE = 40;
  localparam int FLOOR_SETTLE = 30;

  // Stamp window of the pick check: the specified 8 cycles behind to 4 ahead, widened by two
  // cycles so that the urgent flag may be formed a cycle early or late.
  localparam int PICK_STAMP_LEAD = 6;
  localparam int PICK_STAMP_LAG = 10;

  class request;
    int id;
    int link;
    bit write;
    int class_id;
    int vault;
    int bank;
    int row;
    int column;
    int tag;
    longint address;
    logic [63:0] beat [16];
    int flits;
    int state;
    string reason;
    bit core_cut;
    realtime accept_time;
    longint accept_cycle;
    realtime stamp_time;
    longint stamp_cycle;
    int budget;
    realtime issue_time;
    longint issue_cycle;
    bit late;
    int beats_out;
    bit done;
    bit aborted;
    int read_writer;
    longint complete_cycle;
    longint last_beat_cycle;
    int budget_low;
    int budget_high;
    request previous;
    request lane_previous;
    request lane_second;
    int pair_index;
    int generation;
    longint earliest_memo;
    longint dispatch_memo;
    longint present_memo;
  endclass

  // one candidate as the pick check sees it
  class view;
    request r;
    bit certain;
    bit urgent_may;
    bit urgent_must;
    bit hit_may;
    bit hit_must;
    longint due_low;
    longint due_high;
    int budget_floor;
    longint arrive_low;
    longint arrive_high;
    request source;
  endclass

  // settings from the bench
  bit started = 0;
  bit sample_on_change = 0;
  bit check_late = 1;
  int stamp_lead = 4;
  int stamp_lag = 8;
  real core_quiet_ns = 10.0;
  real abort_window_ns = 12.0;
  int budget [4] = RESET_BUDGET;
  int budget_before [4] = RESET_BUDGET;
  longint budget_cycle [4] = '{default: -1000};
  bit check_picks = 0;
  bit shared_clock = 0;
  real core_period_ns = 1.111;
  int urgent_floor = 16;
  int floor_before = 16;
  longint floor_cycle = -1000;

  // bookkeeping
  request requests [$];
  request by_tag [int][$];
  request latest [int];
  request link_queue [longint][$];
  request link_outstanding [longint][$];
  request stream [16][$];
  int memory [longint];
  request current_write [4];
  request link_last [4];
  request lane_last [32][$];
  int pair_count [64];
  longint pair_issues [64][$];
  int generation [4] = '{0, 0, 0, 0};
  request waiting [16][$];
  request issued_writes [16][$];
  longint open_cycle [16][16] = '{default: '{default: -1}};
  int open_row [16][16] = '{default: '{default: 0}};
  longint close_cycles [16][16][$];
  longint judged_picks = 0;
  longint decided_picks = 0;
  longint inherited_picks = 0;
  longint tied_picks = 0;
  longint inherited_tie_picks = 0;
  int packet_count [4] = '{0, 0, 0, 0};
  int state_count [5] = '{0, 0, 0, 0, 0};

  // counters for the bench
  longint core_cycle = 0;
  longint accepted [4] = '{0, 0, 0, 0};
  longint issued [16] = '{default: 0};
  longint beats [16] = '{default: 0};
  longint commands [16][4] = '{default: '{default: 0}};
  longint late_commands [16][4] = '{default: '{default: 0}};
  longint checked_reads = 0;
  int headers_since_reset [4] = '{0, 0, 0, 0};
  longint checked_writes = 0;

  realtime core_edge_time = 0;
  realtime link_edge_time [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime core_fall_time = 0;
  realtime core_rise_time = 0;
  bit expect_abort [16] = '{default: 0};
  logic [127:0] last_seen [16] = '{default: 0};

  // Report only the first failure, because $finish takes effect at the end of the time step.
  bit failed = 0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic longint address_of(int vault, int bank, int row, int column);
    return longint'(vault) << 26 | longint'(bank) << 22 | longint'(row) << 7 | longint'(column);
  endfunction

  function automatic longint link_key(int link, longint address);
    return longint'(link) << 32 | address;
  endfunction

  function automatic string describe(request r);
    return $sformatf("link %0d tag %0d (%s, vault %0d bank %0d row %0d column %0d, class %0d)",
                     r.link, r.tag, r.write ? "write" : "read", r.vault, r.bank, r.row, r.column, r.class_id);
  endfunction

  function automatic void set_state(request r, int state, string reason = "");
    state_count[r.state]--;
    r.state = state;
    state_count[state]++;
    if (reason != "") r.reason = reason;
  endfunction

  // Bench settings
  function automatic void set_budget(int class_id, int value);
    budget_before[class_id] = budget[class_id];
    budget_cycle[class_id] = core_cycle;
    budget[class_id] = value;
  endfunction

  function automatic void set_floor(int value);
    floor_before = urgent_floor;
    floor_cycle = core_cycle;
    urgent_floor = value;
  endfunction

  // Link side

  function automatic void take_header(int link, logic [255:0] flit);
    request r = new;
    logic [63:0] header = flit[63:0];
    r.id = requests.size();
    r.link = link;
    r.write = header[0];
    r.class_id = int'(header[2:1]);
    r.vault = int'(header[6:3]);
    r.bank = int'(header[10:7]);
    r.row = int'(header[25:11]);
    r.column = int'(header[32:26]);
    r.tag = int'(header[43:33]);
    r.address = address_of(r.vault, r.bank, r.row, r.column);
    r.accept_time = link_edge_time[link];
    r.accept_cycle = core_cycle;
    headers_since_reset[link]++;
    r.read_writer = -1;
    r.last_beat_cycle = -1;
    r.earliest_memo = -1;
    r.dispatch_memo = -1;
    r.present_memo = -1;
    chain(r);
    r.state = PARTIAL;
    state_count[PARTIAL]++;
    requests.push_back(r);
    by_tag[link * 2048 + r.tag].push_back(r);
    latest[link * 2048 + r.tag] = r;
    link_queue[link_key(link, r.address)].push_back(r);
    if (r.write) begin
      current_write[link] = r;
      packet_count[link] = 1;
    end else begin
      stamp(r);
      complete(r);
    end
  endfunction

  // A read is stamped at its header and a write at its last data flit, with the budget of that moment.
  function automatic void stamp(request r);
    r.stamp_time = link_edge_time[r.link];
    r.stamp_cycle = core_cycle;
    r.budget = budget[r.class_id];
    r.budget_low = r.budget;
    r.budget_high = r.budget;
    if (core_cycle - budget_cycle[r.class_id] < BUDGET_SETTLE) begin
      if (budget_before[r.class_id] < r.budget_low) r.budget_low = budget_before[r.class_id];
      if (budget_before[r.class_id] > r.budget_high) r.budget_high = budget_before[r.class_id];
    end
  endfunction

  function automatic void complete(request r);
    r.complete_cycle = core_cycle;
    if (r.core_cut) begin
      set_state(r, FORBIDDEN, "its write packet was cut by a core reset");
    end else if (!link_rst_n[r.link] || !core_rst_n) begin
      set_state(r, OPTIONAL);
    end else begin
      set_state(r, PENDING);
      waiting[r.vault].push_back(r);
    end
  endfunction

  // Link each header to the ones ahead of it in its link, its crossbar lane and its vault queue.
  function automatic void chain(request r);
    int lane = 8 * r.link + 2 * (r.vault / 4) + r.vault % 2;
    int pair = 16 * r.link + r.vault;
    r.previous = link_last[r.link];
    link_last[r.link] = r;
    if (lane_last[lane].size() > 0) r.lane_previous = lane_last[lane][$];
    if (lane_last[lane].size() > 1) r.lane_second = lane_last[lane][$ - 1];
    lane_last[lane].push_back(r);
    if (lane_last[lane].size() > 2) void'(lane_last[lane].pop_front());
    r.pair_index = pair_count[pair];
    r.generation = generation[r.link];
    pair_count[pair]++;
  endfunction

  function automatic void unchain_link(int link);
    link_last[link] = null;
    generation[link]++;
    for (int q = 0; q < 8; q++) lane_last[8 * link + q].delete();
    for (int v = 0; v < 16; v++) begin
      pair_count[16 * link + v] = 0;
      pair_issues[16 * link + v].delete();
    end
  endfunction

  function automatic void take_flit(int link, logic [255:0] flit);
    request r;
    accepted[link]++;
    if (packet_count[link] == 0) begin
      take_header(link, flit);
      return;
    end
    r = current_write[link];
    for (int b = 0; b < 4; b++) r.beat[4 * (packet_count[link] - 1) + b] = flit[64 * b +: 64];
    r.flits++;
    packet_count[link]++;
    if (packet_count[link] == 5) begin
      packet_count[link] = 0;
      stamp(r);
      complete(r);
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : link_monitor
    always @(posedge link_clock[n]) link_edge_time[n] = $realtime;

    always @(negedge link_clock[n]) begin
      if (started && link_valid[n] && link_ready[n]) take_flit(n, link_flit[256 * n +: 256]);
    end

    // A pending request may be cleared from the FIFOs by its link reset.
    always @(negedge link_rst_n[n]) begin
      if (started) begin
        foreach (requests[i]) begin
          if (requests[i].link == n && requests[i].state == PENDING) set_state(requests[i], OPTIONAL);
        end
      end
    end

    // The packet counter restarts, so a write still missing flits can never complete.
    always @(posedge link_rst_n[n]) begin
      if (started && packet_count[n] != 0) begin
        set_state(current_write[n], FORBIDDEN, "its write packet was cut by a link reset");
      end
      packet_count[n] = 0;
      headers_since_reset[n] = 0;
      unchain_link(n);
    end
  end

  // Core resets

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    if (started) begin
      foreach (requests[i]) begin
        if (requests[i].state == PENDING) set_state(requests[i], OPTIONAL);
        if (requests[i].state == PARTIAL) requests[i].core_cut = 1;
      end
    end
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    budget = RESET_BUDGET;
    for (int v = 0; v < 16; v++) expect_abort[v] = 1;
    for (int link = 0; link < 4; link++) begin
      unchain_link(link);
      headers_since_reset[link] = 0;
    end
    for (int v = 0; v < 16; v++) begin
      waiting[v].delete();
      issued_writes[v].delete();
      for (int b = 0; b < 16; b++) begin
        open_cycle[v][b] = -1;
        close_cycles[v][b].delete();
      end
    end
    if (started) begin
      foreach (requests[i]) begin
        if (requests[i].state == OPTIONAL || requests[i].state == PENDING)
          set_state(requests[i], FORBIDDEN, "it was accepted before a core reset");
        if (requests[i].state == PARTIAL) requests[i].core_cut = 1;
      end
    end
  end

  // Vault side

  // Prefer a live request, so that an old forbidden one with the same tag is reported only when nothing else fits.
  function automatic request match_command(int vault, logic [63:0] command);
    int source = int'(command[6:5]);
    int tag = int'(command[45:35]);
    int key = source * 2048 + tag;
    int found = -1;
    request r;
    if (!by_tag.exists(key) || by_tag[key].size() == 0) begin
      if (latest.exists(key) && latest[key].state == ISSUED && latest[key].vault == vault)
        fail($sformatf("%s issued a second time: %h", describe(latest[key]), command));
      return null;
    end
    for (int i = 0; i < by_tag[key].size(); i++) begin
      r = by_tag[key][i];
      if (r.vault == vault && r.write == command[1] && r.class_id == int'(command[8:7]) &&
          r.bank == int'(command[12:9]) && r.row == int'(command[27:13]) && r.column == int'(command[34:28])) begin
        if (found < 0 || (by_tag[key][found].state == FORBIDDEN && r.state != FORBIDDEN)) found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("vault %0d command %h does not match %s", vault, command, describe(by_tag[key][by_tag[key].size() - 1])));
      return null;
    end
    r = by_tag[key][found];
    by_tag[key].delete(found);
    return r;
  endfunction

  function automatic void check_order(request r);
    longint key = link_key(r.link, r.address);
    int position = -1;
    for (int i = 0; i < link_queue[key].size(); i++) begin
      request older = link_queue[key][i];
      if (older == r) begin
        position = i;
        break;
      end
      if (older.state == PENDING)
        fail($sformatf("%s issued before the older request tag %0d to the same address", describe(r), older.tag));
      if (older.state == OPTIONAL || older.state == PARTIAL)
        set_state(older, FORBIDDEN, "a younger request to the same address from its link issued first");
    end
    if (position >= 0) link_queue[key].delete(position);
    for (int i = link_outstanding[key].size() - 1; i >= 0; i--) begin
      request write = link_outstanding[key][i];
      if (write.aborted || (write.done && (sample_on_change || write.last_beat_cycle < core_cycle - 1))) begin
        link_outstanding[key].delete(i);
      end else if (write.done) begin
        fail($sformatf("%s issued in the cycle after the last beat of the write tag %0d to the same address from its link",
                       describe(r), write.tag));
      end else begin
        fail($sformatf("%s issued while the write tag %0d to the same address from its link is outstanding",
                       describe(r), write.tag));
      end
    end
  endfunction

  function automatic void check_late_flag(request r, bit late);
    longint elapsed = core_cycle - r.stamp_cycle;
    if (!check_late) return;
    if (elapsed - longint'(stamp_lead) > longint'(r.budget) && !late)
      fail($sformatf("%s issued %0d cycles after its stamp with a budget of %0d but not marked late",
                     describe(r), elapsed, r.budget));
    if (elapsed + longint'(stamp_lag) <= longint'(r.budget) && late)
      fail($sformatf("%s issued %0d cycles after its stamp with a budget of %0d but marked late",
                     describe(r), elapsed, r.budget));
  endfunction

  function automatic void issue(int vault, logic [63:0] command);
    request r = match_command(vault, command);
    int pending_writes;
    if (r == null) begin
      fail($sformatf("vault %0d issued a command that no link sent: %h", vault, command));
      return;
    end
    if (r.state == FORBIDDEN) fail($sformatf("%s issued although %s", describe(r), r.reason));
    if (r.state == PARTIAL) fail($sformatf("%s issued before its data was complete", describe(r)));
    if (check_picks && r.state == PENDING) check_pick(vault, r);
    check_order(r);
    pending_writes = sample_on_change ? stream[vault].size() : writes_outstanding(vault, core_cycle - 1);
    if (r.write && pending_writes >= WRITE_LIMIT)
      fail($sformatf("%s issued with %0d writes outstanding at vault %0d", describe(r), pending_writes, vault));
    check_late_flag(r, command[46]);
    open_table(vault, r);
    if (r.generation == generation[r.link]) pair_issues[16 * r.link + vault].push_back(core_cycle - 1);
    if (!r.write) begin
      r.read_writer = memory.exists(r.address) ? memory[r.address] : -1;
      checked_reads++;
    end
    set_state(r, ISSUED);
    r.issue_time = core_edge_time;
    r.issue_cycle = core_cycle;
    r.late = command[46];
    issued[vault]++;
    commands[vault][r.link]++;
    if (command[46]) late_commands[vault][r.link]++;
    if (r.write) begin
      stream[vault].push_back(r);
      link_outstanding[link_key(r.link, r.address)].push_back(r);
      issued_writes[vault].push_back(r);
    end
    foreach (waiting[vault][i]) begin
      if (waiting[vault][i] == r) begin
        waiting[vault].delete(i);
        break;
      end
    end
  endfunction

  function automatic void beat_out(int vault, logic [63:0] command, logic [63:0] data);
    request r;
    if (stream[vault].size() == 0) begin
      fail($sformatf("vault %0d write-data beat %h with no write outstanding", vault, data));
      return;
    end
    r = stream[vault][0];
    if (r.beats_out == 0 && !sample_on_change && core_cycle < r.issue_cycle + 2)
      fail($sformatf("%s first beat %0d cycles after its command", describe(r), core_cycle - r.issue_cycle));
    if (data !== r.beat[r.beats_out])
      fail($sformatf("%s beat %0d is %h, expected %h", describe(r), r.beats_out, data, r.beat[r.beats_out]));
    if (command[4] != (r.beats_out == 15))
      fail($sformatf("%s beat %0d has wdata_last %0d", describe(r), r.beats_out, command[4]));
    r.beats_out++;
    beats[vault]++;
    if (r.beats_out == 16) begin
      r.done = 1;
      r.last_beat_cycle = core_cycle;
      void'(stream[vault].pop_front());
      memory[r.address] = r.id;
      checked_writes++;
    end
  endfunction

  function automatic void abort_streams(int vault);
    foreach (stream[vault][i]) stream[vault][i].aborted = 1;
    stream[vault].delete();
  endfunction

  function automatic void vault_sample(int vault, logic [63:0] command, logic [63:0] data);
    bit in_stream = stream[vault].size() > 0 && stream[vault][0].beats_out > 0;

    // check reset and abort
    if (!core_rst_n && $realtime - core_fall_time >= core_quiet_ns) begin
      if (command != 0 || data != 0)
        fail($sformatf("vault %0d drives %h / %h during core reset", vault, command, data));
      return;
    end
    if (expect_abort[vault] && core_rst_n) begin
      if (command[2]) begin
        if (command[1:0] != 0 || command[4:3] != 0 || command[12:5] != 0 || command[63:35] != 0)
          fail($sformatf("vault %0d abort word %h carries other fields", vault, command));
        expect_abort[vault] = 0;
        abort_streams(vault);
        return;
      end
      if (command != 0)
        fail($sformatf("vault %0d drives %h before its abort", vault, command));
      if ($realtime - core_rise_time > abort_window_ns)
        fail($sformatf("vault %0d gave no abort within %0.1f ns of the core reset release", vault, abort_window_ns));
      return;
    end
    if (command[2]) fail($sformatf("vault %0d abort %h without a core reset", vault, command));

    // check the word format
    if (command[63:47] != 0) fail($sformatf("vault %0d command %h sets bits 63:47", vault, command));
    if (!command[0] && (command[12:5] != 0 || command[46:35] != 0 || command[1]))
      fail($sformatf("vault %0d command %h has fields without cmd_valid", vault, command));
    if (!command[3] && command[4]) fail($sformatf("vault %0d command %h has wdata_last without wdata_valid", vault, command));

    // take the command, then the beat
    if (command[0]) issue(vault, command);
    else if (check_picks) check_pick(vault, null);
    if (command[3]) begin
      beat_out(vault, command, data);
    end else if (in_stream && core_rst_n) begin
      fail($sformatf("gap in the write stream of %s after beat %0d", describe(stream[vault][0]), stream[vault][0].beats_out));
    end
  endfunction

  function automatic void sample_vaults();
    for (int v = 0; v < 16; v++) begin
      logic [127:0] seen = {vault_cmd[64 * v +: 64], vault_wdata[64 * v +: 64]};
      if (sample_on_change && seen == last_seen[v]) continue;
      last_seen[v] = seen;
      vault_sample(v, vault_cmd[64 * v +: 64], vault_wdata[64 * v +: 64]);
    end
  endfunction

  always @(posedge core_clock) begin
    if (!sample_on_change) begin
      if (started && core_rst_n) take_closes();
      core_edge_time = $realtime;
      core_cycle++;
    end
  end

  always @(negedge core_clock) begin
    if (started && !sample_on_change) sample_vaults();
  end

  // Sample shortly after every change when the core clock is not known, as during a clock switch.
  always @(vault_cmd or vault_wdata) begin
    if (started && sample_on_change) begin
      core_edge_time = $realtime;
      #0.1;
      core_cycle++;
      sample_vaults();
    end
  end

  // Pick rule

  // The bank-closed pins are registered, so the value of a cycle is taken at the edge that ends it.
  function automatic void take_closes();
    for (int v = 0; v < 16; v++) begin
      for (int b = 0; b < 16; b++) begin
        if (vault_bank_closed[16 * v + b] === 1'b1) close_cycles[v][b].push_back(core_cycle);
      end
    end
  endfunction

  // A close reported in cycle c closes the bank for the pick in cycle c + 2, and a command picked
  // in cycle c + 1 (at the pins in c + 2) wins over it.
  function automatic void open_table(int vault, request r);
    open_cycle[vault][r.bank] = core_cycle;
    open_row[vault][r.bank] = r.row;
    for (int i = close_cycles[vault][r.bank].size() - 1; i >= 0; i--) begin
      if (close_cycles[vault][r.bank][i] < core_cycle - 1) close_cycles[vault][r.bank].delete(i);
    end
  endfunction

  // Give 0 for a closed bank, 1 for one open at open_row, and 2 where the pick may see either.
  function automatic int bank_state(int vault, int bank, longint pick);
    int state = 1;
    if (open_cycle[vault][bank] < 0) return 0;
    foreach (close_cycles[vault][bank][i]) begin
      longint close = close_cycles[vault][bank][i];
      if (close >= open_cycle[vault][bank] - 1) begin
        if (close + 2 <= pick) return 0;
        if (close + 1 <= pick) state = 2;
      end
    end
    return state;
  endfunction

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic bit in_design(request r);
    return r.state == PENDING || r.state == ISSUED;
  endfunction

  function automatic longint pick_of(request r);
    return r.issue_cycle - 1;
  endfunction

  // Give 1 when the request's lane crosses the band, because its relay adds one cycle after the
  // dispatch. Every bound of such a request moves by that cycle, and the dispatch bound shrinks by
  // it, so that the unhindered path still meets the 16-cycle latency.
  function automatic int relay_stage(request r);
    return int'((r.link < 2) != (r.vault < 8));
  endfunction

  // A request takes the queue place that the issue of an older one frees. Before it is written only
  // older requests of its queue can issue, so the place comes with the issue that leaves
  // QUEUE_DEPTH - 1 of the older ones in the queue.
  function automatic longint room_pick(request r);
    int pair = 16 * r.link + r.vault;
    int needed = r.pair_index - QUEUE_DEPTH + 1;
    if (needed <= 0 || r.generation != generation[r.link]) return 0;
    if (pair_issues[pair].size() < needed) return NEVER;
    return pair_issues[pair][needed - 1] + REFILL;
  endfunction

  // first pick cycle in which the request can be in its vault queue
  function automatic longint earliest_pick(request r);
    longint bound;
    if (r.earliest_memo >= 0) return r.earliest_memo;
    bound = r.accept_cycle + HEADER_TO_QUEUE_MIN + relay_stage(r);
    if (r.write) bound = larger(bound, r.complete_cycle + DATA_TO_QUEUE_MIN + relay_stage(r));
    if (r.lane_previous != null && in_design(r.lane_previous)) bound = larger(bound, earliest_pick(r.lane_previous) + 1);
    bound = larger(bound, room_pick(r));
    if (bound >= NEVER) return NEVER;
    r.earliest_memo = bound;
    return bound;
  endfunction

  // cycle by which the dispatch has certainly put the request into its crossbar lane
  function automatic longint dispatched_by(request r);
    longint bound;
    if (r.state == ISSUED) return smaller(r.dispatch_memo >= 0 ? r.dispatch_memo : NEVER, pick_of(r) - 1 - relay_stage(r));
    if (r.dispatch_memo >= 0) return r.dispatch_memo;
    if (r.state != PENDING) return NEVER;
    bound = r.complete_cycle + FLIT_TO_DISPATCH_MAX - relay_stage(r);
    if (r.previous != null) bound = larger(bound, dispatched_by(r.previous) + (r.write ? WRITE_DISPATCH_GAP : READ_DISPATCH_GAP));

    // On a lane that crosses the band, the request two ahead makes room when it leaves the relay,
    // one cycle before it would leave the lane.
    if (r.lane_second != null) bound = larger(bound, present_by(r.lane_second) + 1 - relay_stage(r));
    if (bound >= NEVER) return NEVER;
    r.dispatch_memo = bound;
    return bound;
  endfunction

  // first pick cycle in which the request is certainly in its vault queue
  function automatic longint present_by(request r);
    longint bound;
    if (r.state == ISSUED) return smaller(r.present_memo >= 0 ? r.present_memo : NEVER, pick_of(r));
    if (r.present_memo >= 0) return r.present_memo;
    if (r.state != PENDING) return NEVER;
    bound = dispatched_by(r) + LANE_TO_PICK_MAX + relay_stage(r);
    if (r.lane_previous != null) bound = larger(bound, present_by(r.lane_previous) + 1);
    bound = larger(bound, room_pick(r));
    if (bound >= NEVER) return NEVER;
    r.present_memo = bound;
    return bound;
  endfunction

  function automatic longint due_low(request r);
    return r.stamp_cycle - PICK_STAMP_LAG + r.budget_low;
  endfunction

  function automatic longint due_high(request r);
    return r.stamp_cycle + PICK_STAMP_LEAD + r.budget_high;
  endfunction

  // Count the writes that the pick of this cycle sees as outstanding: issued in an earlier pick,
  // with the last beat not yet past the pins before this cycle.
  function automatic int writes_outstanding(int vault, longint pick);
    int count = 0;
    for (int i = issued_writes[vault].size() - 1; i >= 0; i--) begin
      request w = issued_writes[vault][i];
      if (w.aborted || (w.done && w.last_beat_cycle < pick - 4)) issued_writes[vault].delete(i);
      else if (pick_of(w) < pick && !(w.done && w.last_beat_cycle < pick)) count++;
    end
    return count;
  endfunction

  function automatic string blocker_of(request r, longint pick);
    longint key = link_key(r.link, r.address);
    foreach (link_queue[key][i]) begin
      request older = link_queue[key][i];
      if (older == r) break;
      if (older.state == PENDING) return $sformatf("the older request tag %0d to its address", older.tag);
    end
    if (link_outstanding.exists(key)) begin
      foreach (link_outstanding[key][i]) begin
        request w = link_outstanding[key][i];
        if (!w.aborted && pick_of(w) < pick && !(w.done && w.last_beat_cycle < pick))
          return $sformatf("the outstanding write tag %0d to its address", w.tag);
      end
    end
    return "";
  endfunction

  function automatic bit older_than(view a, view b);
    if (a.r.link == b.r.link) return a.r.id < b.r.id;
    return a.arrive_high < b.arrive_low || (a.arrive_high == b.arrive_low && a.r.link < b.r.link);
  endfunction

  // Two links on one clock, or one link, stamp from the same count of core cycles, so the stamps of
  // two transfers differ by the core cycles between them, rounded either way. Give -1 when the
  // deadline of a is certainly earlier, 1 when that of b is, 0 when they are certainly equal and
  // 2 when the bounds cannot tell.
  function automatic int deadline_order(request a, request b);
    real cycles;
    longint low;
    longint high;
    if (a == null || b == null || (a.link != b.link && !shared_clock)) return 2;
    if (a.budget_low != a.budget_high || b.budget_low != b.budget_high) return 2;
    cycles = (a.stamp_time - b.stamp_time) / core_period_ns;
    low = longint'(a.budget - b.budget);
    high = low;
    if (cycles > 0.0001 || cycles < -0.0001) begin
      low += longint'($floor(cycles - 0.001));
      high += longint'($ceil(cycles + 0.001));
    end
    if (high < 0) return -1;
    if (low > 0) return 1;
    if (low == 0 && high == 0) return 0;
    return 2;
  endfunction

  // Stamps of one link never decrease, because a write's last flit comes before the next header, so
  // an older request of the link whose budget is no larger than any that can set the other's
  // effective deadline goes first.
  function automatic bit due_before(view a, view b);
    int order = deadline_order(a.source, b.source);
    if (order == -1) return 1;
    if (order == 0) return older_than(a, b);
    if (order == 1) return 0;
    if (a.r.link == b.r.link && a.r.id < b.r.id && a.r.budget_high <= b.budget_floor) return 1;
    return a.due_high < b.due_low || (a.due_high <= b.due_low && older_than(a, b));
  endfunction

  function automatic view view_of(request r, longint pick, bit chosen);
    view entry = new;
    longint key = link_key(r.link, r.address);
    bit behind = 0;
    int floor_low = urgent_floor;
    int floor_high = urgent_floor;
    int state = bank_state(r.vault, r.bank, pick);
    entry.r = r;
    entry.arrive_low = earliest_pick(r);
    entry.arrive_high = present_by(r);
    if (chosen) entry.arrive_high = smaller(entry.arrive_high, pick);
    entry.certain = entry.arrive_high <= pick;

    // Take the effective deadline from the younger same-address requests of the link behind it. The
    // source is the request whose deadline it is, where the bounds tell which one that is.
    entry.due_low = due_low(r);
    entry.due_high = due_high(r);
    entry.budget_floor = r.budget_low;
    entry.source = r;
    foreach (link_queue[key][i]) begin
      request younger = link_queue[key][i];
      if (younger == r) begin
        behind = 1;
      end else if (behind && younger.state == PENDING) begin
        int order = deadline_order(younger, entry.source);
        if (earliest_pick(younger) <= pick) begin
          entry.due_low = smaller(entry.due_low, due_low(younger));
          if (younger.budget_low < entry.budget_floor) entry.budget_floor = younger.budget_low;
          if (order != 1 && order != 0 && present_by(younger) + 1 > pick) entry.source = null;
        end
        if (present_by(younger) + 1 <= pick) begin
          entry.due_high = smaller(entry.due_high, due_high(younger));
          if (order == -1) entry.source = younger;
          else if (order != 1 && order != 0) entry.source = null;
        end
      end
    end

    if (core_cycle - floor_cycle < FLOOR_SETTLE) begin
      floor_low = smaller(urgent_floor, floor_before);
      floor_high = larger(urgent_floor, floor_before);
    end
    entry.urgent_must = entry.due_high - (pick - 1) < floor_low;
    entry.urgent_may = entry.due_low - (pick + 1) < floor_high;
    entry.hit_must = state == 1 && open_row[r.vault][r.bank] == r.row;
    entry.hit_may = entry.hit_must || state == 2;
    return entry;
  endfunction

  function automatic string describe_view(view entry);
    return $sformatf("%s (%s%s, deadline %0d to %0d, in the queue from %0d to %0d)", describe(entry.r),
                     entry.urgent_must ? "urgent" : (entry.urgent_may ? "maybe urgent" : "not urgent"),
                     entry.hit_must ? ", row hit" : (entry.hit_may ? ", maybe row hit" : ""),
                     entry.due_low, entry.due_high, entry.arrive_low, entry.arrive_high);
  endfunction

  // A pick is legal when it wins by one of the three steps in some timing that the bounds allow.
  // Urgent candidates go by effective deadline, then row hits by age, then all by age.
  function automatic view rival_of(view taken, view candidates [$]);
    bit urgent_seen = 0;
    bit by_deadline = taken.urgent_may;
    bit by_hit = taken.hit_may;
    bit by_age = !taken.hit_must;
    view rival;
    foreach (candidates[i]) begin
      if (candidates[i].certain && candidates[i].urgent_must) urgent_seen = 1;
    end
    foreach (candidates[i]) begin
      view other = candidates[i];
      if (other == taken || !other.certain) continue;
      if (other.urgent_must && due_before(other, taken)) begin
        by_deadline = 0;
        rival = other;
      end
      if (other.hit_must && older_than(other, taken)) by_hit = 0;
      if (other.hit_must || older_than(other, taken)) by_age = 0;
      if (rival == null && (other.urgent_must || other.hit_must || older_than(other, taken))) rival = other;
    end
    if (by_deadline || (!urgent_seen && (by_hit || by_age))) return null;
    return rival == null ? taken : rival;
  endfunction

  // Judge the pick of the previous cycle, whose command is at the pins now.
  function automatic void check_pick(int vault, request chosen);
    longint pick = core_cycle - 1;
    bit full;
    view candidates [$];
    view taken;
    view rival;
    int certain = 0;
    int legal = 0;
    if (!started || !core_rst_n || expect_abort[vault] || sample_on_change) return;
    full = writes_outstanding(vault, pick) >= WRITE_LIMIT;

    // collect the candidates
    for (int i = waiting[vault].size() - 1; i >= 0; i--) begin
      request r = waiting[vault][i];
      string blocker;
      if (r.state != PENDING) begin
        waiting[vault].delete(i);
        continue;
      end
      if (earliest_pick(r) > pick) begin
        if (r == chosen)
          fail($sformatf("%s issued at vault %0d before it could reach its queue (from pick %0d, picked in %0d)",
                         describe(r), vault, earliest_pick(r), pick));
        continue;
      end
      blocker = blocker_of(r, pick);
      if (blocker != "") begin
        if (r == chosen) fail($sformatf("%s issued at vault %0d while blocked by %s", describe(r), vault, blocker));
        continue;
      end
      if (r.write && full) begin
        if (r == chosen) fail($sformatf("%s issued at vault %0d with %0d writes outstanding", describe(r), vault, WRITE_LIMIT));
        continue;
      end
      candidates.push_back(view_of(r, pick, r == chosen));
      if (r == chosen) taken = candidates[$];
    end

    // An idle vault must have no certain candidate, and the others have not arrived yet.
    if (chosen == null) begin
      foreach (candidates[i]) begin
        if (candidates[i].certain)
          fail($sformatf("vault %0d issued nothing in pick %0d although %s was a candidate", vault, pick,
                         describe_view(candidates[i])));
        candidates[i].r.earliest_memo = larger(earliest_pick(candidates[i].r), pick + 1);
      end
      return;
    end
    if (taken == null) return;
    rival = rival_of(taken, candidates);
    if (rival != null)
      fail($sformatf("vault %0d picked %s in cycle %0d, but %s goes first", vault, describe_view(taken), pick,
                     rival == taken ? "another candidate" : describe_view(rival)));

    // A candidate that would have won had it been in its queue has not arrived yet.
    foreach (candidates[i]) begin
      view other = candidates[i];
      longint arrive_high = other.arrive_high;
      if (other.certain || other == taken) continue;
      other.certain = 1;
      other.arrive_high = smaller(arrive_high, pick);
      if (rival_of(taken, candidates) != null) other.r.earliest_memo = larger(earliest_pick(other.r), pick + 1);
      other.certain = 0;
      other.arrive_high = arrive_high;
    end

    // count the picks that the rule decides among two or more candidates
    judged_picks++;
    foreach (candidates[i]) begin
      if (candidates[i].certain || candidates[i] == taken) begin
        certain++;
        if (rival_of(candidates[i], candidates) == null) legal++;
      end
    end
    if (certain > 1 && legal == 1) begin
      bit inherited = 0;
      bit tied = 0;
      bit inherited_tie = 0;
      decided_picks++;
      foreach (candidates[i]) begin
        view other = candidates[i];
        if (!other.certain || !other.urgent_must || !taken.urgent_must) continue;
        if (other.source != null && other.source != other.r) inherited = 1;
        if (other != taken && deadline_order(other.source, taken.source) == 0) begin
          tied = 1;
          if (taken.source != taken.r || other.source != other.r) inherited_tie = 1;
        end
      end
      if (inherited) inherited_picks++;
      if (tied) tied_picks++;
      if (inherited_tie) inherited_tie_picks++;
    end
  endfunction

  // Queries from the bench

  function automatic int outstanding();
    int count = state_count[PENDING];
    for (int link = 0; link < 4; link++) begin
      if (packet_count[link] != 0 && current_write[link].state == PARTIAL && !current_write[link].core_cut) count++;
    end
    for (int v = 0; v < 16; v++) count += stream[v].size();
    return count;
  endfunction

  function automatic string first_outstanding();
    foreach (requests[i]) begin
      if (requests[i].state == PENDING) return $sformatf("%s never issued", describe(requests[i]));
    end
    for (int v = 0; v < 16; v++) begin
      if (stream[v].size() > 0)
        return $sformatf("%s has sent %0d of 16 beats", describe(stream[v][0]), stream[v][0].beats_out);
    end
    return "a write packet is incomplete";
  endfunction

  // Count the requests of a link that it accepted and that have not issued.
  function automatic int waiting_requests(int link);
    int count = 0;
    foreach (requests[i]) begin
      if (requests[i].link == link && (requests[i].state == PARTIAL || requests[i].state == PENDING)) count++;
    end
    return count;
  endfunction

  // Count the writes of a link that hold a buffer slot or may hold one: accepted and not yet sent in full.
  function automatic int writes_held(int link);
    int count = 0;
    foreach (requests[i]) begin
      request r = requests[i];
      if (r.link == link && r.write && (r.state == PARTIAL || r.state == PENDING || (r.state == ISSUED && !r.done))) count++;
    end
    return count;
  endfunction

  function automatic request find(int link, int tag);
    if (!latest.exists(link * 2048 + tag)) return null;
    return latest[link * 2048 + tag];
  endfunction

  function automatic bit is_issued(int link, int tag);
    request r = find(link, tag);
    return r != null && r.state == ISSUED;
  endfunction

  function automatic bit is_late(int link, int tag);
    request r = find(link, tag);
    return r != null && r.late;
  endfunction

  function automatic bit is_done(int link, int tag);
    request r = find(link, tag);
    return r != null && r.done;
  endfunction

  function automatic int beats_of(int link, int tag);
    request r = find(link, tag);
    return r == null ? 0 : r.beats_out;
  endfunction

  function automatic longint issue_cycle_of(int link, int tag);
    request r = find(link, tag);
    return r == null ? -1 : r.issue_cycle;
  endfunction

  function automatic longint stamp_cycle_of(int link, int tag);
    request r = find(link, tag);
    return r == null ? -1 : r.stamp_cycle;
  endfunction

  function automatic longint accept_cycle_of(int link, int tag);
    request r = find(link, tag);
    return r == null ? -1 : r.accept_cycle;
  endfunction

  function automatic real latency_ns(int link, int tag);
    request r = find(link, tag);
    return r == null ? -1.0 : r.issue_time - r.accept_time;
  endfunction

  // Give the writer of the value that a read found, as link * 2048 + tag, or -1.
  function automatic int read_writer_of(int link, int tag);
    request r = find(link, tag);
    if (r == null || r.read_writer < 0) return -1;
    return requests[r.read_writer].link * 2048 + requests[r.read_writer].tag;
  endfunction

endmodule
