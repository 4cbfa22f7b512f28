// Javelin-ARB top-level testbench
`timescale 1ns/1ps
module javelin_tb;

  // run settings
  string test = "workload";
  string then_test = "";
  int seed = 1;
  real cclk_a_period = 1.111;
  real cclk_b_period = 1.667;
  real link_period = 1.0;
  real sclk_period = 10.0;
  real watchdog_ns = 12000.0;
  real phase_a = 0.0;
  real phase_b = 0.0;
  real phase_link [4];
  bit settings_ready = 0;
  bit checks_on = 0;

  // pins
  logic cclk_a = 0;
  logic cclk_b = 0;
  logic sclk = 0;
  logic [3:0] lclk = 0;
  logic cclk_sel = 0;
  logic core_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  wire [8:0] scan_out;
  logic [3:0] link_rst_n = 0;
  logic [3:0] link_valid = 0;
  logic [1023:0] link_flit = 0;
  wire [3:0] link_ready;
  wire [1023:0] vault_cmd;
  wire [1023:0] vault_wdata;
  logic [255:0] vault_bank_closed = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // clocks as the design uses them
  logic core_on_b = 0;
  wire [3:0] link_clock = test_mode ? {4{sclk}} : lclk;
  wire core_clock = test_mode ? sclk : (core_on_b ? cclk_b : cclk_a);

  javelin dut (
    .lclk0(lclk[0]),
    .lclk1(lclk[1]),
    .lclk2(lclk[2]),
    .lclk3(lclk[3]),
    .link0_flit(link_flit[255:0]),
    .link1_flit(link_flit[511:256]),
    .link2_flit(link_flit[767:512]),
    .link3_flit(link_flit[1023:768]),
    .link0_valid(link_valid[0]),
    .link1_valid(link_valid[1]),
    .link2_valid(link_valid[2]),
    .link3_valid(link_valid[3]),
    .link0_ready(link_ready[0]),
    .link1_ready(link_ready[1]),
    .link2_ready(link_ready[2]),
    .link3_ready(link_ready[3]),
    .link0_rst_n(link_rst_n[0]),
    .link1_rst_n(link_rst_n[1]),
    .link2_rst_n(link_rst_n[2]),
    .link3_rst_n(link_rst_n[3]),
    .vault0_cmd(vault_cmd[63:0]),
    .vault1_cmd(vault_cmd[127:64]),
    .vault2_cmd(vault_cmd[191:128]),
    .vault3_cmd(vault_cmd[255:192]),
    .vault4_cmd(vault_cmd[319:256]),
    .vault5_cmd(vault_cmd[383:320]),
    .vault6_cmd(vault_cmd[447:384]),
    .vault7_cmd(vault_cmd[511:448]),
    .vault8_cmd(vault_cmd[575:512]),
    .vault9_cmd(vault_cmd[639:576]),
    .vault10_cmd(vault_cmd[703:640]),
    .vault11_cmd(vault_cmd[767:704]),
    .vault12_cmd(vault_cmd[831:768]),
    .vault13_cmd(vault_cmd[895:832]),
    .vault14_cmd(vault_cmd[959:896]),
    .vault15_cmd(vault_cmd[1023:960]),
    .vault0_wdata(vault_wdata[63:0]),
    .vault1_wdata(vault_wdata[127:64]),
    .vault2_wdata(vault_wdata[191:128]),
    .vault3_wdata(vault_wdata[255:192]),
    .vault4_wdata(vault_wdata[319:256]),
    .vault5_wdata(vault_wdata[383:320]),
    .vault6_wdata(vault_wdata[447:384]),
    .vault7_wdata(vault_wdata[511:448]),
    .vault8_wdata(vault_wdata[575:512]),
    .vault9_wdata(vault_wdata[639:576]),
    .vault10_wdata(vault_wdata[703:640]),
    .vault11_wdata(vault_wdata[767:704]),
    .vault12_wdata(vault_wdata[831:768]),
    .vault13_wdata(vault_wdata[895:832]),
    .vault14_wdata(vault_wdata[959:896]),
    .vault15_wdata(vault_wdata[1023:960]),
    .vault0_bank_closed(vault_bank_closed[15:0]),
    .vault1_bank_closed(vault_bank_closed[31:16]),
    .vault2_bank_closed(vault_bank_closed[47:32]),
    .vault3_bank_closed(vault_bank_closed[63:48]),
    .vault4_bank_closed(vault_bank_closed[79:64]),
    .vault5_bank_closed(vault_bank_closed[95:80]),
    .vault6_bank_closed(vault_bank_closed[111:96]),
    .vault7_bank_closed(vault_bank_closed[127:112]),
    .vault8_bank_closed(vault_bank_closed[143:128]),
    .vault9_bank_closed(vault_bank_closed[159:144]),
    .vault10_bank_closed(vault_bank_closed[175:160]),
    .vault11_bank_closed(vault_bank_closed[191:176]),
    .vault12_bank_closed(vault_bank_closed[207:192]),
    .vault13_bank_closed(vault_bank_closed[223:208]),
    .vault14_bank_closed(vault_bank_closed[239:224]),
    .vault15_bank_closed(vault_bank_closed[255:240]),
    .cclk_a(cclk_a),
    .cclk_b(cclk_b),
    .sclk(sclk),
    .cclk_sel(cclk_sel),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  ref_model model (
    .link_clock(link_clock),
    .link_flit(link_flit),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_rst_n(link_rst_n),
    .core_clock(core_clock),
    .core_rst_n(core_rst_n),
    .vault_cmd(vault_cmd),
    .vault_wdata(vault_wdata),
    .vault_bank_closed(vault_bank_closed)
  );

  function automatic void fail(string message);
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic real link_view_period();
    return test_mode ? sclk_period : link_period;
  endfunction

  function automatic real core_view_period();
    return test_mode ? sclk_period : (core_on_b ? cclk_b_period : cclk_a_period);
  endfunction

  function automatic real slower_period();
    return core_view_period() > link_view_period() ? core_view_period() : link_view_period();
  endfunction

  // Settings

  initial begin
    real period;
    if ($value$plusargs("test=%s", test)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("then=%s", then_test)) begin end
    if ($value$plusargs("period_ns=%f", period)) cclk_a_period = period;
    void'($urandom(seed));
    phase_a = 0.05 + 0.001 * ($urandom % 500);
    phase_b = 0.05 + 0.001 * ($urandom % 800);
    for (int n = 0; n < 4; n++) phase_link[n] = 0.05 + 0.001 * ($urandom % 900);
    if (test == "f2") begin
      cclk_sel = 1;
      core_on_b = 1;
      link_period = 2.0;
    end
    if (test == "shift" || test == "picks") watchdog_ns = 25000.0;
    if (test == "late_data" || then_test == "late_data") watchdog_ns = 120000.0;
    if (test == "shift") test_mode = 1;
    // Run every link on one clock, so that the model knows which deadlines are equal.
    if (test == "order") begin
      for (int n = 1; n < 4; n++) phase_link[n] = phase_link[0];
      model.shared_clock = 1;
      watchdog_ns = 40000.0;
    end
    if (test == "switch") begin
      model.sample_on_change = 1;
      model.check_late = 0;
    end
    settings_ready = 1;
  end

  // Clocks

  initial begin : clock_a
    longint edges;
    edges = 0;
    wait (settings_ready);
    forever begin
      #(phase_a + edges * cclk_a_period / 2.0 - $realtime);
      cclk_a = ~cclk_a;
      edges++;
    end
  end

  initial begin : clock_b
    longint edges;
    edges = 0;
    wait (settings_ready);
    forever begin
      #(phase_b + edges * cclk_b_period / 2.0 - $realtime);
      cclk_b = ~cclk_b;
      edges++;
    end
  end

  initial begin : clock_scan
    longint edges;
    edges = 0;
    wait (settings_ready);
    if (test_mode) begin
      forever begin
        #(0.3 + edges * sclk_period / 2.0 - $realtime);
        sclk = ~sclk;
        edges++;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : link_clocks
    initial begin
      longint edges;
      edges = 0;
      wait (settings_ready);
      if (!test_mode) begin
        forever begin
          #(phase_link[n] + edges * link_period / 2.0 - $realtime);
          lclk[n] = ~lclk[n];
          edges++;
        end
      end
    end
  end

  // Design assertions
  // Hold the design's own assertions off until start_run has reset every register behind them. Their guard is a
  // synchronized reset that starts at a random value in gate simulation, so it can pass before any reset has acted.
  initial $assertoff;

  // Watchdog

  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test, watchdog_ns));
  end

  // Traffic generators
  localparam int IDLE = 0;
  localparam int SPREAD_READ = 1;
  localparam int SPREAD_WRITE = 2;
  localparam int MIX = 3;
  localparam int HOT = 4;
  localparam int PAIR = 5;
  localparam int QUAD = 6;
  localparam int ROW_HIT = 7;
  localparam int SMALL_SET = 8;
  localparam int HOT_MIX = 9;
  localparam int SLOT_FILL = 10;
  localparam int LANE_FILL = 11;
  localparam int FAR_FILL = 12;
  localparam int HOT_WRITE = 13;
  localparam int FILL_VAULTS = 12;
  localparam int FILL_CYCLES = 1600;
  localparam int LANE_FILL_CYCLES = 1000;
  localparam int FAR_FILL_CYCLES = 400;

  int mode [4] = '{IDLE, IDLE, IDLE, IDLE};
  int class_low = 2;
  int class_high = 3;
  int write_percent = 30;
  int hot_vault = 5;
  int pair_vault [2] = '{0, 1};
  int quad = 2;
  int row_hit_vault = 6;
  int row_hit_bank = 3;
  int row_hit_row = 100;
  int small_vault [2] = '{2, 9};
  int pattern_count [4] = '{0, 0, 0, 0};
  int tag_count [4] = '{0, 0, 0, 0};
  longint write_count = 0;
  int last_tag [4] = '{0, 0, 0, 0};

  logic [256:0] flits [4][$];
  int packet_sent [4] = '{0, 0, 0, 0};
  bit took [4] = '{0, 0, 0, 0};
  bit offer [4] = '{0, 0, 0, 0};
  bit link_reset_seen [4] = '{0, 0, 0, 0};
  longint link_cycle [4] = '{0, 0, 0, 0};
  longint transfers [4] = '{0, 0, 0, 0};

  function automatic logic [255:0] random_flit();
    logic [255:0] flit;
    for (int w = 0; w < 8; w++) flit[32 * w +: 32] = $urandom;
    return flit;
  endfunction

  // Queue one request. Bits 255:64 of a header flit carry noise, which the design must ignore.
  function automatic int push_request(int link, bit write, int class_id, int vault, int bank, int row, int column);
    int tag = tag_count[link];
    logic [255:0] flit = random_flit();
    flit[0] = write;
    flit[2:1] = 2'(class_id);
    flit[6:3] = 4'(vault);
    flit[10:7] = 4'(bank);
    flit[25:11] = 15'(row);
    flit[32:26] = 7'(column);
    flit[43:33] = 11'(tag);
    tag_count[link] = (tag + 1) % 2048;
    last_tag[link] = tag;
    flits[link].push_back({1'b1, flit});
    if (write) begin
      for (int f = 0; f < 4; f++) begin
        logic [255:0] data;
        for (int b = 0; b < 4; b++) data[64 * b +: 64] = {8'(8'hC0 + link), 24'(write_count), 8'(4 * f + b), 24'($urandom)};
        flits[link].push_back({1'b0, data});
      end
      write_count++;
    end
    return tag;
  endfunction

  function automatic int random_class();
    return class_low + int'($urandom % (class_high - class_low + 1));
  endfunction

  function automatic void generate_packet(int link);
    int count = pattern_count[link];
    int vault;
    pattern_count[link]++;
    case (mode[link])
      SPREAD_READ, SPREAD_WRITE: begin
        vault = (count + 4 * link) % 16;
        void'(push_request(link, mode[link] == SPREAD_WRITE, random_class(), vault, (count / 16 + 5 * link) % 16,
                           int'($urandom % 4), int'($urandom % 128)));
      end
      MIX: begin
        void'(push_request(link, 1'(int'($urandom % 100) < write_percent), random_class(), int'($urandom % 16),
                           int'($urandom % 16), int'($urandom % 8), int'($urandom % 128)));
      end
      HOT: begin
        void'(push_request(link, 0, random_class(), hot_vault, int'($urandom % 4), int'($urandom % 2), int'($urandom % 128)));
      end
      PAIR: begin
        void'(push_request(link, 0, random_class(), pair_vault[count % 2], int'($urandom % 16), int'($urandom % 4),
                           int'($urandom % 128)));
      end
      QUAD: begin
        void'(push_request(link, 0, random_class(), 4 * quad + count % 4, int'($urandom % 16), int'($urandom % 4),
                           int'($urandom % 128)));
      end
      ROW_HIT: begin
        void'(push_request(link, 0, random_class(), row_hit_vault, row_hit_bank, row_hit_row, count % 128));
      end
      SMALL_SET: begin
        void'(push_request(link, 1'($urandom % 2), random_class(), small_vault[$urandom % 2], int'($urandom % 2),
                           5 + int'($urandom % 2), 1 + int'($urandom % 2)));
      end
      SLOT_FILL: begin
        void'(push_request(link, 1, 3, (count + 5 * link) % FILL_VAULTS, int'($urandom % 16), int'($urandom % 4), int'($urandom % 128)));
      end
      HOT_WRITE: begin
        void'(push_request(link, 1, random_class(), hot_vault, 2 + count % 6, int'($urandom % 32768), int'($urandom % 128)));
      end
      FAR_FILL: begin
        void'(push_request(link, 1, 3, 4 * (link < 2 ? 3 : 1) + (count + link) % 2, int'($urandom % 16), int'($urandom % 4),
                           int'($urandom % 128)));
      end
      LANE_FILL: begin
        int order [$];
        for (int v = 0; v < FILL_VAULTS; v++) begin
          order.push_back(v);
          if ((v < 8) != (link < 2)) order.push_back(v);
        end
        vault = order[(count + 5 * link) % order.size()];
        void'(push_request(link, 1, 3, vault, int'($urandom % 16), int'($urandom % 4), int'($urandom % 128)));
      end
      HOT_MIX: begin
        if (count % 5 == 4) begin
          vault = (hot_vault + 1 + count % 15) % 16;
          void'(push_request(link, 1, random_class(), vault, int'($urandom % 16), int'($urandom % 4), int'($urandom % 128)));
        end else begin
          void'(push_request(link, 0, random_class(), hot_vault, int'($urandom % 4), int'($urandom % 2), int'($urandom % 128)));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Link drivers

  function automatic void present(int link);
    if (offer[link] && flits[link].size() > 0) begin
      link_valid[link] = 1;
      link_flit[256 * link +: 256] = flits[link][0][255:0];
    end else begin
      link_valid[link] = 0;
      link_flit[256 * link +: 256] = random_flit();
    end
  endfunction

  function automatic void advance(int link);
    void'(flits[link].pop_front());
    if (flits[link].size() > 0 && !flits[link][0][256]) packet_sent[link]++;
    else packet_sent[link] = 0;
  endfunction

  // Drop the rest of a packet that a link reset cut, because the packet counter restarts.
  function automatic void drop_partial(int link);
    if (packet_sent[link] > 0) begin
      while (flits[link].size() > 0 && !flits[link][0][256]) void'(flits[link].pop_front());
      packet_sent[link] = 0;
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : link_driver
    // Count cycles and transfers on the capture edge, so that a window anywhere gives matching counts.
    always @(negedge link_clock[n]) begin
      took[n] = link_valid[n] && link_ready[n];
      link_cycle[n]++;
      if (took[n]) transfers[n]++;
    end

    always @(link_rst_n[n]) link_reset_seen[n] = 1;

    always @(posedge link_clock[n]) begin
      if (took[n]) advance(n);
      took[n] = 0;
      while (mode[n] != IDLE && flits[n].size() < 10) generate_packet(n);
      #(0.4 * link_view_period());
      if (link_reset_seen[n]) begin
        drop_partial(n);
        link_reset_seen[n] = 0;
      end
      present(n);
    end
  end

  // Bank-closed inputs
  int bank_close_permille = 20;

  always @(negedge cclk_a) begin
    for (int v = 0; v < 16; v++) begin
      if (int'($urandom % 1000) < bank_close_permille) vault_bank_closed[16 * v +: 16] = 16'(1 << ($urandom % 16));
      else vault_bank_closed[16 * v +: 16] = 0;
    end
  end

  // Reset windows
  realtime core_fall = 0;
  realtime core_rise = -1.0e9;
  realtime link_fall [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime link_rise [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
  longint core_cycles_since_reset = 0;

  always @(negedge core_rst_n) core_fall = $realtime;
  always @(posedge core_rst_n) core_rise = $realtime;

  always @(posedge core_clock) begin
    if (core_rst_n) core_cycles_since_reset++;
    else core_cycles_since_reset = 0;
  end

  // The bounds allow for the synchronizers: two stages, the core reset's distribution registers and one output register.
  function automatic bit core_reset_holds_link();
    real t = $realtime;
    return (!core_rst_n && t - core_fall >= 12 * slower_period()) || (core_rst_n && t - core_rise < 2 * slower_period());
  endfunction

  function automatic bit link_in_reset(int link);
    real t = $realtime;
    bit own = (!link_rst_n[link] && t - link_fall[link] >= 4 * link_view_period()) ||
              (link_rst_n[link] && t - link_rise[link] < 2 * link_view_period());
    return own || core_reset_holds_link();
  endfunction

  for (genvar n = 0; n < 4; n++) begin : reset_check
    always @(negedge link_rst_n[n]) link_fall[n] = $realtime;
    always @(posedge link_rst_n[n]) link_rise[n] = $realtime;

    always @(negedge link_clock[n]) begin
      if (checks_on && link_ready[n] && link_in_reset(n))
        fail($sformatf("link%0d_ready is high while the logic behind it is in reset", n));
    end
  end

  always @(negedge core_clock) begin
    realtime t;
    t = $realtime;
    if (checks_on && reg_ack && ((!core_rst_n && t - core_fall >= 6 * core_view_period()) ||
                                 (core_rst_n && t - core_rise < 2 * core_view_period())))
      fail("reg_ack is high while the core is in reset");
  end

  // Register port
  realtime ack_time = 0;

  task automatic wait_ack(input bit level, input string what);
    int polls = 0;
    while (reg_ack !== level) begin
      #0.2;
      polls++;
      if (polls > 20000) fail($sformatf("reg_ack stayed %0d during %s", !level, what));
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] value);
    string what = $sformatf("%s of 0x%04h", write ? "write" : "read", address);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    #0.7;
    reg_req = 1;
    wait_ack(1, what);
    ack_time = $realtime;
    value = reg_rdata;
    #0.9;
    if (reg_rdata !== value && !write) fail($sformatf("reg_rdata changed while reg_ack was high during %s", what));
    reg_req = 0;
    wait_ack(0, what);
    #0.3;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_write_value(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_access(0, address, 0, value);
    if (value !== expected) fail($sformatf("register %s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic set_budget(input int class_id, input int value);
    reg_write_value(16'(16'h0010 + 4 * class_id), value);
    model.set_budget(class_id, value);
  endtask

  task automatic set_floor(input int value);
    reg_write_value(16'h0020, value);
    model.set_floor(value);
  endtask

  // Common steps

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clock);
  endtask

  task automatic wait_link(input int link, input int cycles);
    repeat (cycles) @(posedge link_clock[link]);
  endtask

  task automatic wait_all_ready(input string what);
    int polls = 0;
    while (link_ready !== 4'hF) begin
      @(posedge core_clock);
      polls++;
      if (polls > 400) fail($sformatf("links not ready (%b) after %s", link_ready, what));
    end
  endtask

  // Hold every reset from time 0 and release them together. Checks begin once the resets have acted on the random start state.
  task automatic start_run(input bit shortest);
    real hold = (shortest ? 32 : 64) * slower_period();
    // A second test in one run goes on from where the first left off
    if (model.started) return;
    #(12 * slower_period() + 0.5);
    checks_on = 1;
    model.core_quiet_ns = 8 * core_view_period();
    model.core_period_ns = core_view_period();
    model.abort_window_ns = 10 * core_view_period();
    model.started = 1;
    for (int n = 0; n < 4; n++) offer[n] = 1;
    #(hold - $realtime);
    core_rst_n = 1;
    link_rst_n = 4'hF;
    $asserton;
    $display("start: resets released at %0.1f ns after %0.1f ns, design assertions on", $realtime, hold);
    wait_all_ready("the first reset");
    $display("start: links ready at %0.1f ns", $realtime);
  endtask

  task automatic drain(input string phase, input int timeout_cycles);
    int cycles = 0;
    for (int n = 0; n < 4; n++) mode[n] = IDLE;
    while (flits[0].size() + flits[1].size() + flits[2].size() + flits[3].size() > 0 || model.outstanding() > 0) begin
      @(posedge core_clock);
      cycles++;
      if (cycles > timeout_cycles) begin
        for (int n = 0; n < 4; n++) begin
          if (flits[n].size() > 0) fail($sformatf("%s: link %0d still holds %0d flits, ready %b", phase, n, flits[n].size(), link_ready));
        end
        fail($sformatf("%s: %0d requests or streams outstanding after %0d cycles, first: %s", phase, model.outstanding(),
                       timeout_cycles, model.first_outstanding()));
      end
    end
    $display("%s: drained after %0d core cycles, %0d reads and %0d writes checked so far", phase, cycles,
             model.checked_reads, model.checked_writes);
  endtask

  task automatic wait_issued(input int link, input int tag, input int timeout_cycles, input string what);
    int cycles = 0;
    while (!model.is_issued(link, tag)) begin
      @(posedge core_clock);
      cycles++;
      if (cycles > timeout_cycles) fail($sformatf("%s (link %0d tag %0d) not issued within %0d cycles", what, link, tag, timeout_cycles));
    end
  endtask

  task automatic wait_done(input int link, input int tag, input int timeout_cycles, input string what);
    int cycles = 0;
    while (!model.is_done(link, tag)) begin
      @(posedge core_clock);
      cycles++;
      if (cycles > timeout_cycles) fail($sformatf("%s (link %0d tag %0d) data not complete within %0d cycles", what, link, tag, timeout_cycles));
    end
  endtask

  task automatic wait_idle_link(input int link);
    mode[link] = IDLE;
    while (flits[link].size() > 0) @(posedge link_clock[link]);
  endtask

  // Measure accepted flits per link cycle over a window, in permille.
  task automatic measure_links(input int warm, input int span, output int permille [4]);
    longint accepted_start [4];
    longint cycle_start [4];
    wait_link(0, warm);
    for (int n = 0; n < 4; n++) begin
      accepted_start[n] = transfers[n];
      cycle_start[n] = link_cycle[n];
    end
    wait_link(0, span);
    for (int n = 0; n < 4; n++) begin
      permille[n] = int'((transfers[n] - accepted_start[n]) * 1000 / (link_cycle[n] - cycle_start[n]));
    end
  endtask

  function automatic int lowest(int values [4], bit [3:0] used);
    int result = 100000;
    for (int n = 0; n < 4; n++) if (used[n] && values[n] < result) result = values[n];
    return result;
  endfunction

  // Cut a reset pulse of the minimum length: 32 cycles of the slower clock.
  task automatic reset_pulse(input bit core, input bit [3:0] links);
    real length = 32 * slower_period();
    if (core) core_rst_n = 0;
    link_rst_n = link_rst_n & ~links;
    #(length);
    if (core) core_rst_n = 1;
    link_rst_n = link_rst_n | links;
  endtask

  // Wait until one more flit of this link has transferred, then move to the next presentation point.
  task automatic wait_flit(input int link, input longint count);
    int cycles = 0;
    while (model.accepted[link] < count) begin
      @(posedge link_clock[link]);
      cycles++;
      if (cycles > 2000) fail($sformatf("link %0d did not accept flit %0d", link, count));
    end
  endtask

  function automatic int ceil_cycles(real ns, real period);
    int cycles = int'(ns / period);
    if (cycles * period < ns - 0.002) cycles++;
    return cycles;
  endfunction

  function automatic longint late_total(int link);
    longint count = 0;
    for (int v = 0; v < 16; v++) count += model.late_commands[v][link];
    return count;
  endfunction

  // Workload: sustained reads, the pair and quadrant patterns, latency, sustained writes and the hot vault

  task automatic test_workload();
    int permille [4];
    int read_accept;
    int write_accept;
    int issue_permille;
    int latency = 0;
    longint issued_start;
    longint cycle_start;
    logic [31:0] value;

    for (int n = 0; n < 4; n++) mode[n] = SPREAD_READ;
    start_run(0);

    measure_links(300, 1000, permille);
    read_accept = lowest(permille, 4'hF);
    $display("reads: accepted permille %0d %0d %0d %0d", permille[0], permille[1], permille[2], permille[3]);
    if (read_accept < 1000) fail($sformatf("spread reads accepted at %0d permille on one link", read_accept));

    // Each link in turn alternates between two vaults of one quadrant while the next reads the
    // four vaults of another (design review R7 and R1).
    drain("reads", 2000);
    for (int round = 0; round < 4; round++) begin
      int pair_link = round;
      int quad_link = (round + 1) % 4;
      pair_vault = '{4 * ((round + 2) % 4), 4 * ((round + 2) % 4) + 1};
      quad = (round + 3) % 4;
      mode[pair_link] = PAIR;
      mode[quad_link] = QUAD;
      measure_links(100, 400, permille);
      $display("pair: link %0d accepted permille %0d; quadrant %0d: link %0d accepted permille %0d", pair_link,
               permille[pair_link], quad, quad_link, permille[quad_link]);
      if (permille[pair_link] < 1000)
        fail($sformatf("link %0d alternating between vaults %0d and %0d accepted %0d permille", pair_link, pair_vault[0],
                       pair_vault[1], permille[pair_link]));
      if (permille[quad_link] < 1000)
        fail($sformatf("link %0d reading the vaults of quadrant %0d accepted %0d permille", quad_link, quad,
                       permille[quad_link]));
      drain($sformatf("pair and quadrant, round %0d", round), 2000);
    end

    // uncontended latency
    for (int sample = 0; sample < 8; sample++) begin
      int link = sample % 4;
      int tag = push_request(link, 0, 3, (5 * sample + 3) % 16, sample, 7, sample);
      int cycles;
      wait_issued(link, tag, 200, "latency read");
      cycles = ceil_cycles(model.latency_ns(link, tag), cclk_a_period);
      if (cycles > latency) latency = cycles;
      wait_core(20 + sample);
    end
    $display("latency: uncontended read %0d core cycles at most", latency);

    // sustained writes
    for (int n = 0; n < 4; n++) mode[n] = SPREAD_WRITE;
    measure_links(300, 1000, permille);
    write_accept = lowest(permille, 4'hF);
    $display("writes: accepted permille %0d %0d %0d %0d", permille[0], permille[1], permille[2], permille[3]);
    if (write_accept < 800) fail($sformatf("spread writes accepted at %0d permille on one link", write_accept));

    // Shorten class 0 so that the hot vault misses deadlines and the throttle acts in the next epoch.
    set_budget(0, 24);
    wait_core(40);
    class_low = 0;
    for (int n = 0; n < 4; n++) mode[n] = HOT;
    wait_core(200);
    issued_start = model.issued[hot_vault];
    cycle_start = model.core_cycle;
    wait_core(500);
    issue_permille = int'((model.issued[hot_vault] - issued_start) * 1000 / (model.core_cycle - cycle_start));
    $display("hot vault %0d: issued permille %0d", hot_vault, issue_permille);
    drain("hot vault", 3000);
    set_budget(0, 64);
    class_low = 2;

    reg_access(0, 16'h0030, 0, value);
    $display("throttle status 0x%08h, late commands per link %0d %0d %0d %0d", value,
             late_total(0), late_total(1), late_total(2), late_total(3));
    drain("workload", 2000);

    $display("FIGURE read_accept_permille %0d", read_accept);
    $display("FIGURE write_accept_permille %0d", write_accept);
    $display("FIGURE vault_issue_permille %0d", issue_permille);
    $display("FIGURE read_latency_cycles %0d", latency);
  endtask

  // Effective deadlines across links. One write from every link fills the vault's table of
  // outstanding writes, so each retiring write then lets one waiting write through by the pick
  // rule. The heir's write inherits the deadline of a later read of its address, and at the
  // second retire it must beat every rival. With tie set, the rivals' class 1 writes are stamped
  // in the link cycle of the read, so the heir must win on age against equal deadlines.
  int inherit_count = 0;

  task automatic inherit_case(input int vault, input int heir, input bit heir_second, input bit tie_first, input bit tie);
    int column = inherit_count % 128;
    inherit_count++;
    wait_link(0, 1);

    // fill the table of outstanding writes
    for (int n = 0; n < 4; n++) void'(push_request(n, 1, 3, vault, 15, 40 + n, column));

    // queue the heir and an urgent write, which the first retire takes
    if (heir_second) void'(push_request(heir, 1, 0, vault, 14, 30, column));
    void'(push_request(heir, 1, 3, vault, 13, 31, column));
    if (!heir_second) void'(push_request(heir, 1, 0, vault, 14, 30, column));

    // Send the read behind the heir, with rivals in the same link cycle and five cycles away. A
    // write is stamped at its last data flit, so for a tie the read goes with the rivals' last flits.
    wait_link(0, 24);
    if (!tie_first) begin
      for (int n = 0; n < 4; n++) if (n != heir) void'(push_request(n, 1, 2, vault, 12, 20 + n, column));
    end
    wait_link(0, 5);
    for (int n = 0; n < 4; n++) if (n != heir) void'(push_request(n, 1, 1, vault, 11, 20 + n, column));
    if (tie) wait_link(0, 4);
    void'(push_request(heir, 0, 1, vault, 13, 31, column));
    if (tie_first) begin
      wait_link(0, tie ? 1 : 5);
      for (int n = 0; n < 4; n++) if (n != heir) void'(push_request(n, 1, 2, vault, 12, 20 + n, column));
    end
    wait_link(0, tie_first ? 7 : (tie ? 8 : 12));
  endtask

  // Every case covers one vault, heir link and queue place of the heir, and one queue place of
  // every rival. Run them all once with the heir's deadline earlier than the rivals' and once tied.
  task automatic run_inherit_cases(input bit tie);
    int order [$] = {0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11};
    string what = tie ? "tied deadlines" : "effective deadlines";
    longint decided_start;
    longint inherited_start;
    longint tied_start;
    longint inherited_tie_start;
    reg_write_value(16'h0024, 0);
    set_floor(100);
    set_budget(0, 8);
    set_budget(1, 40);
    set_budget(2, 70);
    set_budget(3, 4000);
    wait_core(60);
    model.check_picks = 1;
    decided_start = model.decided_picks;
    inherited_start = model.inherited_picks;
    tied_start = model.tied_picks;
    inherited_tie_start = model.inherited_tie_picks;
    for (int round = 0; round < 4; round++) begin
      for (int variant = 0; variant < 4; variant++) begin
        foreach (order[i]) inherit_case(order[i], (round + i) % 4, variant[0], variant[1], tie);
      end
      $display("%s: round %0d of 4 done, %0d picks decided, %0d with an inherited deadline, %0d with a tie, %0d with an inherited deadline tied",
               what, round + 1, model.decided_picks - decided_start, model.inherited_picks - inherited_start,
               model.tied_picks - tied_start, model.inherited_tie_picks - inherited_tie_start);
    end
    drain(what, 4000);
    model.check_picks = 0;
    if (tie) begin
      longint decided = model.inherited_tie_picks - inherited_tie_start;
      $display("tied deadlines: %0d of %0d cases decided a pick between an inherited deadline and an equal one", decided,
               16 * order.size());
      if (decided < 16 * order.size())
        fail($sformatf("only %0d of the %0d tied cases decided a pick between an inherited deadline and an equal one", decided,
                       16 * order.size()));
    end
  endtask

  // A stalled link holds its queue (2), its lane (2), both head registers and the descriptor FIFOs
  // (8 each) less one place, because ready falls as soon as either FIFO is full. A lane that
  // crosses the band holds two more in its relay, which is then full.
  localparam int STALL_HELD = 2 + 2 + 2 + 2 * 8 - 1;
  localparam int RELAY_HELD = 2;

  task automatic stall_link(input int link, input int vault);
    bit crossing = (link < 2) != (vault < 8);
    int expected = STALL_HELD + (crossing ? RELAY_HELD : 0);
    int write_tag;
    int most = 0;

    // delay the stream of the link's write behind three others
    for (int n = 0; n < 4; n++) if (n != link) void'(push_request(n, 1, 3, vault, 2, 60 + n, link));
    wait_link(link, 6);

    // send reads of its address, which wait for its last beat
    write_tag = push_request(link, 1, 3, vault, 3, 70, link);
    for (int k = 0; k < 40; k++) void'(push_request(link, 0, 3, vault, 3, 70, link));

    // count the reads held until the stream ends
    while (!model.is_done(link, write_tag)) begin
      @(posedge link_clock[link]);
      if (model.waiting_requests(link) > most) most = model.waiting_requests(link);
    end
    $display("stall: link %0d held %0d requests behind its write at vault %0d%s", link, most, vault,
             crossing ? ", across the band" : "");
    if (most < expected) fail($sformatf("link %0d held only %0d reads behind a stalled queue at vault %0d, not %0d", link, most,
                                        vault, expected));
    drain($sformatf("stall of link %0d", link), 2000);
  endtask

  // Ordering: effective deadline, read after write across classes and behind a stream, same-address mixes

  task automatic test_order();
    int first;
    int second;
    int write_tag;
    bank_close_permille = 0;
    start_run(0);
    set_budget(0, 40);
    set_budget(1, 300);
    set_budget(2, 4000);
    set_budget(3, 4000);
    wait_core(60);

    // Keep row 100 of bank 3 open at vault 6 from links 1 to 3, so that other rows starve until urgent.
    class_low = 2;
    class_high = 2;
    for (int n = 1; n < 4; n++) mode[n] = ROW_HIT;
    wait_core(40);
    first = push_request(0, 0, 3, row_hit_vault, row_hit_bank, 7, 9);
    second = push_request(0, 0, 0, row_hit_vault, row_hit_bank, 7, 9);
    wait_issued(0, second, 400, "urgent read behind an older read to its address");
    if (!model.is_issued(0, first)) fail("the urgent read issued before the older read to its address");
    if (model.is_late(0, second))
      fail($sformatf("the urgent read was late: its blocker issued %0d cycles after acceptance",
                     model.issue_cycle_of(0, first) - model.accept_cycle_of(0, first)));
    $display("effective deadline: blocker issued after %0d cycles, urgent read after %0d, not late",
             model.issue_cycle_of(0, first) - model.accept_cycle_of(0, first),
             model.issue_cycle_of(0, second) - model.accept_cycle_of(0, second));

    // design review R2: a long-budget write then a short-budget read of the same address
    write_tag = push_request(0, 1, 1, row_hit_vault, row_hit_bank, 11, 20);
    second = push_request(0, 0, 0, row_hit_vault, row_hit_bank, 11, 20);
    wait_issued(0, second, 600, "read after write in another class");
    if (model.issue_cycle_of(0, write_tag) - model.accept_cycle_of(0, second) > 48)
      fail($sformatf("the write blocking an urgent read issued %0d cycles after the read, past the read's budget of 40",
                     model.issue_cycle_of(0, write_tag) - model.accept_cycle_of(0, second)));
    if (model.read_writer_of(0, second) != write_tag)
      fail($sformatf("read after write found the data of %0d, not of write tag %0d", model.read_writer_of(0, second), write_tag));
    $display("read after write: write issued after %0d cycles, read after %0d, read sees the write",
             model.issue_cycle_of(0, write_tag) - model.accept_cycle_of(0, write_tag),
             model.issue_cycle_of(0, second) - model.accept_cycle_of(0, second));
    drain("row hits", 4000);
    class_high = 3;

    // read after write at a vault still receiving an earlier stream
    for (int round = 0; round < 4; round++) begin
      int vault = 3 + 4 * round;
      int other = round % 2 == 0 ? 1 : 0;
      void'(push_request(other, 1, 2, vault, 2, 40, round));
      wait_link(0, round);
      write_tag = push_request(0, 1, 3, vault, 2, 41, round);
      second = push_request(0, 0, 0, vault, 2, 41, round);
      wait_issued(0, second, 400, "read behind a write behind a stream");
      if (model.read_writer_of(0, second) != write_tag)
        fail($sformatf("read of vault %0d after a write behind a stream found the data of %0d", vault, model.read_writer_of(0, second)));
    end
    $display("read after write behind a stream: 4 cases see the new data");
    drain("streams", 2000);

    // reads held behind a same-link write
    for (int link = 0; link < 4; link++) stall_link(link, 4 * link + 1);

    // Stall each lane that crosses the band, so that its relay fills while the lane has no credit.
    for (int link = 0; link < 4; link++) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        if ((link < 2) == (quadrant < 2)) continue;
        for (int lane = 0; lane < 2; lane++) stall_link(link, 4 * quadrant + lane + 2 * (link % 2));
      end
    end

    // effective deadlines across links, earlier and then tied, judged at every vault
    run_inherit_cases(0);
    run_inherit_cases(1);

    // random reads and writes over a few addresses, all links
    set_budget(0, 64);
    set_budget(1, 128);
    set_budget(2, 256);
    set_budget(3, 512);
    wait_core(40);
    class_low = 0;
    bank_close_permille = 50;
    for (int n = 0; n < 4; n++) mode[n] = SMALL_SET;
    wait_core(1200);
    drain("same-address mix", 6000);
  endtask

  // Pick order at every vault. All four links load one vault at a time, first with row hits and
  // misses alone, then with urgent classes and same-address repeats, and the model judges each pick.
  // Each link sends to one vault: two reads to start, row hits and misses in four bank groups,
  // a mix of classes with same-address repeats, and pairs in which an older request takes the
  // deadline of a younger urgent one behind it.
  int row_batch = 12;
  int mix_batch = 8;
  int pair_batch = 3;

  task automatic picks_batch(input int link, input int vault);
    int bank [$];
    int row [$];
    int column [$];
    for (int k = 0; k < 2; k++) void'(push_request(link, 0, 3, vault, 4 * link + k, 2, 0));

    for (int k = 0; k < row_batch; k++)
      void'(push_request(link, 1'(int'($urandom % 100) < 15), 2 + int'($urandom % 2), vault,
                         4 * (k * 4 / row_batch) + int'($urandom % 4), int'($urandom % 2), int'($urandom % 128)));

    for (int k = 0; k < mix_batch; k++) begin
      int class_id = int'($urandom % 4);
      if (k >= 2 && int'($urandom % 100) < 40) begin
        int earlier = k - 1 - int'($urandom % 2);
        bank.push_back(bank[earlier]);
        row.push_back(row[earlier]);
        column.push_back(column[earlier]);
        if (int'($urandom % 100) < 70) class_id = int'($urandom % 2);
      end else begin
        bank.push_back(int'($urandom % 16));
        row.push_back(int'($urandom % 2));
        column.push_back(int'($urandom % 128));
      end
      void'(push_request(link, 1'(int'($urandom % 100) < 30), class_id, vault, bank[k], row[k], column[k]));
    end

    for (int k = 0; k < pair_batch; k++) begin
      int pair_bank = int'($urandom % 16);
      int pair_row = int'($urandom % 2);
      int pair_column = int'($urandom % 128);
      void'(push_request(link, 0, 0, vault, int'($urandom % 16), int'($urandom % 2), int'($urandom % 128)));
      void'(push_request(link, 1'(int'($urandom % 100) < 30), 2 + int'($urandom % 2), vault, pair_bank, pair_row, pair_column));
      void'(push_request(link, 1'(int'($urandom % 100) < 30), 1, vault, pair_bank, pair_row, pair_column));
    end
  endtask

  int gated_bank [64][$];
  int gated_row [64][$];
  int gated_column [64][$];

  // Most writes repeat the address of the last one of the link at the vault in an urgent class, so
  // the older write, usually still waiting, takes the younger one's deadline.
  task automatic gated_write(input int link, input int vault, input int bank_group);
    int pair = 16 * link + vault;
    int size = gated_bank[pair].size();
    int pick = int'($urandom % 100);
    int class_id = pick < 25 ? 0 : (pick < 40 ? 1 : 2 + pick % 2);
    if (size > 0 && int'($urandom % 100) < 60) begin
      gated_bank[pair].push_back(gated_bank[pair][size - 1]);
      gated_row[pair].push_back(gated_row[pair][size - 1]);
      gated_column[pair].push_back(gated_column[pair][size - 1]);
      class_id = int'($urandom % 100) < 60 ? 0 : 1;
    end else begin
      gated_bank[pair].push_back(bank_group + int'($urandom % 4));
      gated_row[pair].push_back(int'($urandom % 2));
      gated_column[pair].push_back(int'($urandom % 128));
    end
    void'(push_request(link, 1, class_id, vault, gated_bank[pair][size], gated_row[pair][size], gated_column[pair][size]));
  endtask

  // Writes alone, at eight vaults at a time, two in each quadrant. The write limit holds them in
  // their queues, so each retiring write leaves one pick among up to eight waiting writes.
  task automatic run_waiting_writes(input int length);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < length; k++) begin
        for (int v = 0; v < 8; v++) begin
          for (int n = 0; n < 4; n++) gated_write(n, 4 * (v / 2) + 2 * round + v % 2, 4 * (k * 4 / length));
        end
      end
      drain($sformatf("waiting writes, round %0d", round), 6000);
    end
  endtask

  // Row table. One link opens five banks of a vault with reads, every link puts one write into the
  // table of outstanding writes, and the next link queues writes to the five open rows, which then
  // wait for retiring writes. Both queued writes hit, so each retire must take the older one, and
  // the open row of each bank but the last decides one pick.
  task automatic row_case(input int vault, input int group, input int opener);
    int writer = (opener + 1) % 4;
    int filler_bank = (4 * group + 8) % 16;
    wait_link(0, 1);

    // open five banks
    for (int k = 0; k < 5; k++) begin
      int bank = (4 * group + k) % 16;
      void'(push_request(opener, 0, 3, vault, bank, 100 + 16 * group + bank, 0));
    end
    wait_link(0, 5);

    // fill the table of outstanding writes
    for (int n = 0; n < 4; n++) void'(push_request(n, 1, 3, vault, filler_bank, 7, n));
    wait_link(0, 5);

    // queue a write to each open row
    for (int k = 0; k < 5; k++) begin
      int bank = (4 * group + k) % 16;
      void'(push_request(writer, 1, 3, vault, bank, 100 + 16 * group + bank, 1 + k));
    end
    wait_link(0, 38);
  endtask

  task automatic run_row_cases();
    int order [$] = {0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11};
    longint decided_start = model.decided_picks;
    bank_close_permille = 0;
    wait_core(4);
    for (int group = 0; group < 4; group++) begin
      foreach (order[i]) row_case(order[i], group, (i + group) % 4);
    end
    drain("row table", 3000);
    $display("row table: every bank of every vault opened and hit, %0d picks decided", model.decided_picks - decided_start);
    bank_close_permille = 10;
  endtask

  task automatic start_picks();
    start_run(0);
    reg_write_value(16'h0024, 0);
    set_floor(100);
    set_budget(0, 8);
    set_budget(1, 56);
    set_budget(2, 3000);
    set_budget(3, 4000);
    bank_close_permille = 10;
    wait_core(60);
    model.check_picks = 1;
  endtask

  task automatic test_picks();
    int order [$] = {0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11};
    start_picks();
    foreach (order[round]) begin
      for (int n = 0; n < 4; n++) picks_batch(n, order[round]);
      drain($sformatf("picks at vault %0d", order[round]), 1000);
    end

    run_waiting_writes(8);

    // Each link in turn sends to the vaults of one quadrant two writes and then reads of both
    // addresses, twice. A read can only reach its queue once one of the writes has issued, so it
    // is held by the outstanding write itself. The four writes of one link in a row pass through
    // every place of the vault's table of outstanding writes.
    for (int step = 0; step < 4; step++) begin
      for (int k = 0; k < 8; k++) begin
        for (int v = 0; v < 4; v++) begin
          for (int n = 0; n < 4; n++)
            void'(push_request(n, k % 4 < 2, 3, 4 * ((n + step) % 4) + v, 4 * n + k / 4, 50 + 2 * step + k % 2, 3));
        end
      end
      drain($sformatf("reads behind outstanding writes, step %0d", step), 2000);
    end

    run_row_cases();
    drain("picks", 8000);
    $display("picks: %0d picks judged, %0d of them decided by the rule among two or more candidates", model.judged_picks,
             model.decided_picks);
  endtask

  // Resets: each alone and together, at the minimum length, swept across a crossing, then budgets after each reset

  bit register_done = 0;

  task automatic test_resets();
    for (int n = 0; n < 4; n++) mode[n] = MIX;
    start_run(1);
    wait_core(100);

    for (int offset = 0; offset < 10; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int link = (offset + kind) % 4;
        bit core = kind != 0;
        bit [3:0] links = kind == 1 ? 4'h0 : 4'(1 << link);
        longint count = model.accepted[link];
        longint cycle_release;
        real fraction = 0.1 * ($urandom % 10);
        wait_flit(link, count + 1);
        wait_link(link, offset);
        #(fraction * link_view_period());
        register_done = !core;
        if (core) begin
          fork
            begin
              #(16 * slower_period());
              reg_expect(16'h0014, 128, "BUDGET1");
              if (ack_time < core_rise) fail("a register request was acknowledged during the core reset");
              register_done = 1;
            end
          join_none
        end
        reset_pulse(core, links);
        cycle_release = link_cycle[link];
        count = model.accepted[link];
        wait_flit(link, count + 1);
        $display("reset %s%s at %0d link cycles after a transfer: link %0d accepts again %0d cycles after release",
                 core ? "core" : "", kind == 0 ? $sformatf("link %0d", link) : (kind == 2 ? $sformatf(" and link %0d", link) : ""),
                 offset, link, link_cycle[link] - cycle_release);
        wait (register_done);
        wait_core(10 + $urandom % 10);
      end
    end

    // every reset together
    reset_pulse(1, 4'hF);
    wait_all_ready("every reset together");
    wait_core(100);
    drain("resets", 4000);

    // budgets after each single-domain reset equal the register
    set_budget(0, 2);
    set_budget(1, 4000);
    wait_core(60);
    reset_pulse(0, 4'b0100);
    wait_all_ready("link 2 reset");
    for (int n = 0; n < 4; n += 2) begin
      int short_tag = push_request(n, 0, 0, 7, 1, 1, 1);
      int long_tag = push_request(n, 0, 1, 11, 1, 1, 1);
      wait_issued(n, long_tag, 300, "budget check read");
      wait_issued(n, short_tag, 300, "budget check read");
      if (!model.is_late(n, short_tag)) fail($sformatf("link %0d class 0 read with a budget of 2 not late after a link reset", n));
      if (model.is_late(n, long_tag)) fail($sformatf("link %0d class 1 read with a budget of 4000 late after a link reset", n));
    end
    $display("budgets: link 2 uses the written budgets after its own reset");
    reset_pulse(1, 4'h0);
    wait_all_ready("core reset");
    reg_expect(16'h0010, 64, "BUDGET0");
    for (int n = 0; n < 4; n++) reg_expect(16'(16'h0040 + 4 * n), 0, $sformatf("MISSES%0d after a core reset", n));
    for (int n = 0; n < 4; n++) begin
      int tag = push_request(n, 0, 0, 4 * n + 1, 2, 2, 2);
      wait_issued(n, tag, 300, "budget check read");
      if (model.is_late(n, tag)) fail($sformatf("link %0d class 0 read late after a core reset restored a budget of 64", n));
    end
    $display("budgets: every link uses the reset budgets after a core reset");
    drain("budgets", 2000);
  endtask

  // Design review R3: a link reset at each flit of a write
  task automatic test_link_reset();
    for (int n = 1; n < 4; n++) mode[n] = MIX;
    write_percent = 50;
    start_run(0);
    wait_core(100);
    for (int flit = 0; flit < 5; flit++) begin
      longint count;
      int tag;
      wait_idle_link(0);
      count = model.accepted[0];
      void'(push_request(0, 1, 2, 3 * flit + 1, flit, 9, 9));
      for (int k = 0; k < 4; k++) void'(push_request(0, 0, 3, (k + flit) % 16, k, 9, k));
      wait_flit(0, count + longint'(flit) + 1);
      #((0.4 + 0.1 * flit) * link_view_period());
      reset_pulse(0, 4'b0001);
      wait_all_ready("link 0 reset");
      for (int k = 0; k < 6; k++) begin
        void'(push_request(0, 1, 2, (4 * k + flit) % 16, k, 12, flit));
        void'(push_request(0, 0, 1, (4 * k + flit) % 16, k, 12, flit));
      end
      tag = last_tag[0];
      wait_issued(0, tag, 1500, "read after a link reset");
      $display("link reset after flit %0d of a write: later writes and reads checked", flit);
    end
    drain("link resets", 4000);

    // Run more writes than there are slots through link 0.
    for (int k = 0; k < 80; k++) void'(push_request(0, 1, 3, k % 16, k / 16, 20, k));
    drain("80 writes on link 0", 6000);
  endtask

  // Design review R4: a core reset at each flit of a write, with streams cut and restarted
  task automatic test_core_reset();
    for (int n = 0; n < 4; n++) mode[n] = MIX;
    write_percent = 60;
    start_run(0);
    wait_core(150);
    for (int flit = 0; flit < 5; flit++) begin
      int link = flit % 4;
      longint count;
      reg_write_value(16'h0024, 3);
      wait_idle_link(link);
      count = model.accepted[link];
      void'(push_request(link, 1, 2, 2 * flit + 3, flit, 3, 3));
      for (int k = 0; k < 3; k++) void'(push_request(link, 0, 3, k + flit, k, 3, k));
      mode[link] = MIX;
      wait_flit(link, count + longint'(flit) + 1);
      #((0.4 + 0.1 * flit) * link_view_period());
      reset_pulse(1, 4'h0);
      wait_all_ready("core reset");
      reg_expect(16'h0024, 8, "MISS_THRESHOLD");
      wait_core(200);
      $display("core reset after flit %0d of a write on link %0d: abort seen, later streams checked", flit, link);
    end

    // Cut a stream at each of its beats: the reset pin falls a swept number of cycles after the first beat.
    for (int beat = 0; beat < 16; beat++) begin
      int link = beat % 4;
      int tag;
      int cycles = 0;
      wait_idle_link(link);
      tag = push_request(link, 1, 3, 4 * (beat % 4) + 2, beat, 5, beat);
      mode[link] = MIX;
      while (model.beats_of(link, tag) == 0) begin
        @(posedge core_clock);
        cycles++;
        if (cycles > 500) fail($sformatf("write tag %0d of link %0d never started its stream", tag, link));
      end
      wait_core(beat);
      #(0.3 * core_view_period());
      reset_pulse(1, 4'h0);
      wait_all_ready("core reset");
      wait_core(60);
    end
    $display("core reset at each beat of a stream: every vault aborted and later streams checked");
    drain("core resets", 4000);

    // Message model counterexample M1: leave an odd number of headers on every link since its last
    // reset, then reset the core, every link, or both. Both sides of each link must restart at
    // descriptor FIFO 0, so a lone read must issue without a second descriptor behind it, and a
    // write and a read of one address must keep their order.
    for (int round = 0; round < 3; round++) begin
      string what = round == 0 ? "core reset" : (round == 1 ? "link resets" : "core and link resets");
      for (int n = 0; n < 4; n++) begin
        if (model.headers_since_reset[n] % 2 == 0) void'(push_request(n, 0, 3, 4 * n + 1, 6, 7, n));
      end
      drain($sformatf("odd header counts before the %s", what), 1000);
      reset_pulse(round != 1, round == 0 ? 4'h0 : 4'hF);
      wait_all_ready(what);
      for (int n = 0; n < 4; n++) begin
        int tag = push_request(n, 0, 3, 4 * ((n + round) % 4) + 3, n, 8, round);
        wait_issued(n, tag, 40, $sformatf("the only read after an odd header count and a %s", what));
      end
      for (int n = 0; n < 4; n++) begin
        int write_tag = push_request(n, 1, 2, 4 * n + 2, 9, 9, round);
        int read_tag = push_request(n, 0, 1, 4 * n + 2, 9, 9, round);
        wait_issued(n, read_tag, 400, $sformatf("read after a write following a %s", what));
        if (model.read_writer_of(n, read_tag) != 2048 * n + write_tag)
          fail($sformatf("link %0d read after a %s found the data of %0d, not of write tag %0d", n, what,
                         model.read_writer_of(n, read_tag), write_tag));
      end
      $display("M1: after an odd header count and a %s, every link issues a lone read and keeps write-read order", what);
      drain($sformatf("restart after the %s", what), 2000);
    end
  endtask

  // Registers: reset values, read and write, unmapped addresses, then the throttle and miss counters
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first;
    real first_time;
    longint epoch_base;
    longint late_start [4];
    longint late_count [4];
    longint commands_start;
    longint commands_count;
    logic [15:0] unmapped [14] = '{16'h0004, 16'h0008, 16'h000C, 16'h0028, 16'h002C, 16'h0034, 16'h0038,
                                   16'h003C, 16'h0054, 16'h0058, 16'h0100, 16'h1000, 16'h8010, 16'hFFFC};
    start_run(0);

    reg_expect(16'h0000, 32'h4A41_0001, "ID");
    reg_expect(16'h0010, 64, "BUDGET0");
    for (int n = 0; n < 4; n++) reg_expect(16'(16'h0040 + 4 * n), 0, $sformatf("MISSES%0d after a core reset", n));
    reg_expect(16'h0014, 128, "BUDGET1");
    reg_expect(16'h0018, 256, "BUDGET2");
    reg_expect(16'h001C, 512, "BUDGET3");
    reg_expect(16'h0020, 16, "URGENT_FLOOR");
    reg_expect(16'h0024, 8, "MISS_THRESHOLD");
    reg_expect(16'h0030, 0, "THROTTLE");
    for (int n = 0; n < 4; n++) reg_expect(16'(16'h0040 + 4 * n), 0, $sformatf("MISSES%0d", n));
    reg_access(0, 16'h0050, 0, first);
    first_time = ack_time;
    wait_core(200);
    reg_access(0, 16'h0050, 0, value);
    begin
      int expected = int'((ack_time - first_time) / core_view_period());
      int counted = int'((value - first) & 32'hFFFF);
      if (value[31:16] != 0 || counted < expected - 4 || counted > expected + 4)
        fail($sformatf("TIMESTAMP moved by %0d in %0d core cycles", counted, expected));
    end
    $display("registers: reset values and the timestamp correct");

    for (int c = 0; c < 4; c++) begin
      reg_write_value(16'(16'h0010 + 4 * c), 32'hFFFF_FFFF);
      reg_expect(16'(16'h0010 + 4 * c), 32'h0000_0FFF, $sformatf("BUDGET%0d", c));
      reg_write_value(16'(16'h0010 + 4 * c), 32'h5A5A_0000 | 32'(100 + c));
      reg_expect(16'(16'h0010 + 4 * c), 32'(100 + c), $sformatf("BUDGET%0d", c));
    end
    reg_write_value(16'h0020, 32'hFFFF_FFFF);
    reg_expect(16'h0020, 32'h0000_0FFF, "URGENT_FLOOR");
    reg_write_value(16'h0022, 32'h0000_0123);
    reg_expect(16'h0020, 32'h0000_0123, "URGENT_FLOOR written at 0x0022");
    reg_write_value(16'h0024, 32'hFFFF_FFFF);
    reg_expect(16'h0024, 32'h0000_03FF, "MISS_THRESHOLD");
    reg_write_value(16'h0027, 32'h0000_0155);
    reg_expect(16'h0024, 32'h0000_0155, "MISS_THRESHOLD written at 0x0027");
    reg_write_value(16'h0000, 32'h0);
    reg_write_value(16'h0030, 32'hFFFF_FFFF);
    reg_write_value(16'h0044, 32'hFFFF_FFFF);
    reg_expect(16'h0000, 32'h4A41_0001, "ID after a write");
    reg_expect(16'h0030, 0, "THROTTLE after a write");
    reg_expect(16'h0044, 0, "MISSES1 after a write");
    foreach (unmapped[i]) begin
      reg_write_value(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped");
    end
    for (int c = 0; c < 4; c++) reg_expect(16'(16'h0010 + 4 * c), 32'(100 + c), $sformatf("BUDGET%0d after unmapped writes", c));
    reg_expect(16'h0020, 32'h0000_0123, "URGENT_FLOOR after unmapped writes");
    reg_expect(16'h0024, 32'h0000_0155, "MISS_THRESHOLD after unmapped writes");
    $display("registers: read and write, stored bits, address bits 1:0 and %0d unmapped addresses correct", $size(unmapped));

    // Epochs count from the end of the core reset, which the bench sees a few cycles early.
    set_budget(0, 0);
    set_budget(1, 512);
    set_budget(2, 512);
    set_budget(3, 512);
    reg_write_value(16'h0020, 16);
    reg_write_value(16'h0024, 4);
    epoch_base = 1024 * (core_cycles_since_reset / 1024 + 1);
    while (core_cycles_since_reset < epoch_base + 100) @(posedge core_clock);
    for (int n = 0; n < 4; n++) begin
      late_start[n] = 0;
      for (int v = 0; v < 16; v++) late_start[n] += model.late_commands[v][n];
    end
    for (int k = 0; k < 6; k++) void'(push_request(1, 0, 0, 5, 2, 2, k));
    for (int k = 0; k < 10; k++) void'(push_request(2, 0, 3, 5, 3, 3, k));
    for (int k = 0; k < 5; k++) void'(push_request(2, 0, 3, 6, 3, 3, k));
    for (int k = 0; k < 3; k++) void'(push_request(3, 0, 3, 9, 3, 3, k));
    drain("late commands", 600);
    for (int n = 0; n < 4; n++) begin
      late_count[n] = -late_start[n];
      for (int v = 0; v < 16; v++) late_count[n] += model.late_commands[v][n];
    end
    if (late_count[1] != 6 || late_count[0] + late_count[2] + late_count[3] != 0)
      fail($sformatf("late commands per link %0d %0d %0d %0d, expected 0 6 0 0", late_count[0], late_count[1], late_count[2], late_count[3]));
    while (core_cycles_since_reset < epoch_base + 1024 + 60) @(posedge core_clock);
    reg_expect(16'h0030, 32'h0000_0012, "THROTTLE after an epoch with 6 misses");
    reg_expect(16'h0044, 6, "MISSES1");
    reg_expect(16'h0040, 0, "MISSES0");
    reg_expect(16'h0048, 0, "MISSES2");

    // throttled rate of link 2, and a threshold of 0 that disables the throttle
    reg_write_value(16'h0024, 0);
    mode[2] = SPREAD_READ;
    class_low = 3;
    class_high = 3;
    while (core_cycles_since_reset < epoch_base + 1024 + 100) @(posedge core_clock);
    commands_start = 0;
    for (int v = 0; v < 16; v++) commands_start += model.commands[v][2];
    wait_core(400);
    commands_count = -commands_start;
    for (int v = 0; v < 16; v++) commands_count += model.commands[v][2];
    $display("throttle: link 2 issued %0d commands in 400 cycles while throttled", commands_count);
    if (commands_count > 104) fail($sformatf("throttled link 2 issued %0d commands in 400 core cycles", commands_count));
    for (int k = 0; k < 5; k++) void'(push_request(1, 0, 0, 12, 2, 2, k));
    drain("throttled link", 2000);
    while (core_cycles_since_reset < epoch_base + 2048 + 60) @(posedge core_clock);
    reg_access(0, 16'h0030, 0, value);
    if (value[4]) fail($sformatf("THROTTLE reads 0x%08h with a miss threshold of 0", value));
    reg_expect(16'h0044, 5, "MISSES1 in the next epoch");
    $display("registers: throttle, miss counts and the disabled threshold correct");
  endtask

  // Writes paused between header and data: the deadline counts from the last data flit
  localparam int PAUSE_VAULT = 9;
  localparam int RIVALS_FROM = 29000;
  localparam int DATA_AT = 29100;
  localparam int LONG_PAUSE = 40000;

  // An uncontended write reaches its vault pins about 21 core cycles after its last data flit: the
  // 16-cycle read path and five cycles to move its flits into the buffer. Behind four outstanding
  // writes it waits up to 17 more for the oldest to send its 16 beats, so 48 leaves 10 to spare.
  localparam int DATA_TO_ISSUE = 48;

  // Send a write header on link 0 and hold its four data flits back until release_data.
  task automatic hold_write_data(input int class_id, input int vault, input int bank, input int row, output int tag,
                                 output longint header_cycle);
    longint count;
    wait_idle_link(0);
    count = model.accepted[0];
    tag = push_request(0, 1, class_id, vault, bank, row, 0);
    wait_flit(0, count + 1);
    offer[0] = 0;
    header_cycle = model.accept_cycle_of(0, tag);
  endtask

  task automatic release_data(input int tag, output longint stamp_cycle);
    longint count = model.accepted[0];
    offer[0] = 1;
    wait_flit(0, count + 4);
    stamp_cycle = model.stamp_cycle_of(0, tag);
  endtask

  // Wait for the write to issue within DATA_TO_ISSUE cycles of its last data flit, and give the bench's cycle count then.
  task automatic wait_paused_issue(input int tag, input longint stamp_cycle, input longint pause, input string rivals,
                                   output longint issue_count);
    while (!model.is_issued(0, tag)) begin
      if (model.core_cycle > stamp_cycle + DATA_TO_ISSUE)
        fail($sformatf("link 0 write tag %0d, whose data came %0d cycles after its header, did not issue at vault %0d within %0d core cycles of its last data flit%s; its deadline must count from that flit",
                       tag, pause, PAUSE_VAULT, DATA_TO_ISSUE, rivals));
      @(posedge core_clock);
    end
    issue_count = core_cycles_since_reset;
  endtask

  // Read MISSES0 after the end of the epoch of an issue and after the next, since an issue within
  // a few cycles of a boundary may count on either side of it.
  task automatic misses_after(input longint issue_count, output int misses);
    longint boundary = 1024 * ((issue_count - 8) / 1024 + 1);
    logic [31:0] value;
    misses = 0;
    for (int k = 0; k < 2; k++) begin
      while (core_cycles_since_reset < boundary + 1024 * k + 60) @(posedge core_clock);
      if (core_cycles_since_reset > boundary + 1024 * k + 900) fail("MISSES0 read too late for its epoch");
      reg_access(0, 16'h0040, 0, value);
      misses += value;
    end
  endtask

  task automatic test_late_data();
    int tag;
    longint header_cycle;
    longint stamp_cycle;
    longint issue_count;
    int misses;
    logic [31:0] value;
    start_run(0);
    set_budget(0, 0);
    for (int c = 1; c < 4; c++) set_budget(c, 200);
    set_floor(4095);
    reg_write_value(16'h0024, 0);
    wait_core(60);

    // hold the data of a class 0 write
    hold_write_data(0, PAUSE_VAULT, 1, 77, tag, header_cycle);
    $display("paused write: link 0 header taken, data held for %0d core cycles", DATA_AT);
    while (model.core_cycle < header_cycle + RIVALS_FROM) @(posedge core_clock);

    // crowd the vault with urgent writes
    hot_vault = PAUSE_VAULT;
    class_low = 1;
    class_high = 1;
    mode[1] = HOT_WRITE;
    mode[2] = HOT_WRITE;
    reg_access(0, 16'h0040, 0, value);
    if (value != 0) fail($sformatf("MISSES0 reads %0d before link 0 issued anything", value));
    while (model.core_cycle < header_cycle + DATA_AT) @(posedge core_clock);

    // release the data
    release_data(tag, stamp_cycle);
    wait_paused_issue(tag, stamp_cycle, stamp_cycle - header_cycle, ", while links 1 and 2 kept the vault busy with later deadlines",
                      issue_count);
    $display("paused write: issued %0d core cycles after its last data flit, with %0d writes of links 1 and 2 waiting",
             model.issue_cycle_of(0, tag) - stamp_cycle, model.waiting_requests(1) + model.waiting_requests(2));
    if (!model.is_late(0, tag)) fail("the paused link 0 write with a budget of 0 issued without the late bit (command bit 46)");
    mode[1] = IDLE;
    mode[2] = IDLE;
    misses_after(issue_count, misses);
    if (misses != 1) fail($sformatf("MISSES0 counted %0d misses in the epochs after the late link 0 write, expected 1", misses));
    $display("paused write: late bit set and one miss counted in MISSES0");
    drain("paused write behind urgent writes", 6000);

    // A long pause with default settings must not make the write late.
    set_floor(16);
    for (int c = 0; c < 4; c++) set_budget(c, 100);
    wait_core(60);
    hold_write_data(2, PAUSE_VAULT, 1, 78, tag, header_cycle);
    $display("long pause: link 0 header taken, data held for %0d core cycles", LONG_PAUSE);
    while (model.core_cycle < header_cycle + LONG_PAUSE) @(posedge core_clock);
    release_data(tag, stamp_cycle);
    wait_paused_issue(tag, stamp_cycle, stamp_cycle - header_cycle, "", issue_count);
    $display("long pause: issued %0d core cycles after its last data flit", model.issue_cycle_of(0, tag) - stamp_cycle);
    if (model.is_late(0, tag))
      fail($sformatf("the link 0 write with a budget of 100 issued %0d cycles after its last data flit but marked late",
                     model.issue_cycle_of(0, tag) - stamp_cycle));
    misses_after(issue_count, misses);
    if (misses != 0) fail($sformatf("MISSES0 counted %0d misses after a link 0 write that was not late", misses));
    $display("long pause: not late and no miss counted");
    drain("long pause", 2000);
  endtask

  // Design review R13: write bursts on every link at staggered starts, so the link and core clocks meet at several phases
  int bursts_finished = 0;
  int burst_permille [4] = '{0, 0, 0, 0};

  task automatic burst_on_link(input int link, input int round);
    longint start;
    wait_link(link, 3 * link + round);
    start = link_cycle[link];
    for (int k = 0; k < 6; k++) void'(push_request(link, 1, 3, (5 * k + link + round) % 16, k, round, k));
    while (flits[link].size() > 0) wait_link(link, 1);
    burst_permille[link] = int'(30000 / (link_cycle[link] - start));
    bursts_finished++;
  endtask

  task automatic run_bursts(input int bursts);
    for (int burst = 0; burst < bursts; burst++) begin
      bursts_finished = 0;
      fork
        burst_on_link(0, burst);
        burst_on_link(1, burst);
        burst_on_link(2, burst);
        burst_on_link(3, burst);
      join_none
      wait (bursts_finished == 4);
      $display("burst %0d: accepted permille %0d %0d %0d %0d", burst, burst_permille[0], burst_permille[1], burst_permille[2],
               burst_permille[3]);
      if (lowest(burst_permille, 4'hF) < 800)
        fail($sformatf("a write burst was accepted at %0d permille", lowest(burst_permille, 4'hF)));
      wait_core(20 + 7 * burst);
    end
  endtask

  // Run every link in one write pattern and keep the most writes that each link holds.
  task automatic hold_writes(input int pattern, input int cycles, output int most [4]);
    most = '{0, 0, 0, 0};
    for (int n = 0; n < 4; n++) mode[n] = pattern;
    repeat (cycles / 8) begin
      wait_core(8);
      for (int n = 0; n < 4; n++) if (model.writes_held(n) > most[n]) most[n] = model.writes_held(n);
    end
  endtask

  task automatic test_bursts();
    int most [4];
    start_run(0);
    run_bursts(8);
    drain("bursts", 3000);

    // Write to the twelve vaults of quadrants 0 to 2 faster than they drain, so each link holds many slots.
    reg_write_value(16'h0024, 0);
    hold_writes(SLOT_FILL, FILL_CYCLES, most);
    $display("slots: at most %0d %0d %0d %0d writes held per link", most[0], most[1], most[2], most[3]);

    // Keep the flood going, but send each link two writes in a row to every flooded vault across
    // the band. Its lanes across the band then back up first, so their relays fill while the link
    // holds most slots, and writes with high slot numbers pass through both relay places.
    hold_writes(LANE_FILL, LANE_FILL_CYCLES, most);
    $display("relays: quadrants 0 to 2, at most %0d %0d %0d %0d writes held per link", most[0], most[1], most[2], most[3]);

    // Fill the relays that the flood does not reach: links 0 and 1 write local vaults 0 and 1 of
    // quadrant 3, links 2 and 3 those of quadrant 1, each vault faster than it drains.
    hold_writes(FAR_FILL, FAR_FILL_CYCLES, most);
    $display("relays: quadrants 3 and 1, at most %0d %0d %0d %0d writes held per link", most[0], most[1], most[2], most[3]);
    drain("slots", 4000);
  endtask

  task automatic test_f2();
    int permille [4];
    for (int n = 0; n < 4; n++) mode[n] = SPREAD_READ;
    start_run(0);
    measure_links(100, 400, permille);
    $display("F2 reads: accepted permille %0d %0d %0d %0d", permille[0], permille[1], permille[2], permille[3]);
    if (lowest(permille, 4'hF) < 1000) fail($sformatf("F2 reads accepted at %0d permille", lowest(permille, 4'hF)));
    for (int n = 0; n < 4; n++) mode[n] = SPREAD_WRITE;
    measure_links(100, 400, permille);
    $display("F2 writes: accepted permille %0d %0d %0d %0d", permille[0], permille[1], permille[2], permille[3]);
    if (lowest(permille, 4'hF) < 800) fail($sformatf("F2 writes accepted at %0d permille", lowest(permille, 4'hF)));
    drain("F2 workload", 3000);
    run_bursts(5);
    class_low = 0;
    for (int n = 0; n < 4; n++) mode[n] = SMALL_SET;
    wait_core(400);
    drain("F2 same-address mix", 4000);
  endtask

  // Clock switch: every vault output change must fall on a rising edge of the selected source, a full period apart
  bit watch_edges = 0;
  realtime last_a = 0;
  realtime last_b = 0;
  realtime last_change = -1.0e9;
  realtime select_time = 0;
  realtime switched_time = 0;
  bit on_b = 0;
  bit switching = 0;

  always @(posedge cclk_a) last_a = $realtime;
  always @(posedge cclk_b) last_b = $realtime;

  always @(vault_cmd or vault_wdata) begin
    if (watch_edges) begin
      realtime t;
      bit at_a;
      bit at_b;
      t = $realtime;
      #0.05;
      at_a = t - last_a < 0.0015 && t - last_a > -0.0015;
      at_b = t - last_b < 0.0015 && t - last_b > -0.0015;
      if (t - last_change < cclk_a_period - 0.003)
        fail($sformatf("vault outputs changed %0.3f ns apart, so the core clock had a pulse under half the faster period",
                       t - last_change));
      if (!at_a && !at_b) fail("vault outputs changed away from every source clock edge");
      if (switching && (cclk_sel ? (at_b && !at_a) : (at_a && !at_b))) begin
        switching = 0;
        on_b = cclk_sel;
        switched_time = t;
      end
      if (!switching && (on_b ? (at_a && !at_b) : (at_b && !at_a)))
        fail($sformatf("vault outputs followed CCLK_%s after the switch to CCLK_%s", on_b ? "A" : "B", on_b ? "B" : "A"));
      last_change = t;
    end
  end

  task automatic clock_switch(input bit to_b);
    real limit = 9 * cclk_b_period;
    select_time = $realtime;
    switching = 1;
    cclk_sel = to_b;
    #(limit);
    if (switching) fail($sformatf("the switch to CCLK_%s did not complete within %0.2f ns", to_b ? "B" : "A", limit));
    $display("switch to CCLK_%s: outputs follow it %0.2f ns after the select changed", to_b ? "B" : "A", switched_time - select_time);
  endtask

  task automatic test_switch();
    start_run(0);
    reg_write_value(16'h0024, 0);
    for (int c = 0; c < 4; c++) set_budget(c, 4000);
    hot_vault = 3;
    for (int n = 0; n < 4; n++) mode[n] = HOT_MIX;
    #300;
    watch_edges = 1;
    #200;
    clock_switch(1);
    #600;
    clock_switch(0);
    #300;
    watch_edges = 0;
    drain("clock switch", 4000);
  endtask

  // Scan clock in test mode: every domain on SCLK
  task automatic test_shift();
    for (int n = 0; n < 4; n++) mode[n] = MIX;
    start_run(0);
    reg_expect(16'h0000, 32'h4A41_0001, "ID in test mode");
    wait_core(120);
    class_low = 0;
    for (int n = 0; n < 4; n++) mode[n] = SMALL_SET;
    wait_core(30);
    drain("test mode", 1000);
  endtask

  // Main

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "order": test_order();
      "picks": test_picks();
      "resets": test_resets();
      "link_reset": test_link_reset();
      "core_reset": test_core_reset();
      "registers": test_registers();
      "bursts": test_bursts();
      "f2": test_f2();
      "switch": test_switch();
      "shift": test_shift();
      "late_data": test_late_data();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  initial begin
    wait (settings_ready);
    $display("javelin_tb: run %s%s, seed %0d, CCLK_A %0.3f ns", test, then_test == "" ? "" : {" then ", then_test}, seed,
             cclk_a_period);
    run_test(test);
    if (then_test != "") run_test(then_test);
    $display("FIGURE cycles %0d", model.core_cycle);
    $display("checked %0d reads and %0d writes", model.checked_reads, model.checked_writes);
    $display("BENCH PASS");
    $finish;
  end

endmodule
