// Core clock switch testbench on the routed top
`timescale 1ps/1fs
module clock_switch_netlist_tb;

  // source clocks: 900 MHz, 600 MHz and the 100 MHz scan clock
  localparam realtime HALF_A = 555.556;
  localparam realtime HALF_B = 833.333;
  localparam realtime HALF_SCAN = 5000.0;
  localparam realtime PERIOD_A = 2 * HALF_A;
  localparam realtime PERIOD_B = 2 * HALF_B;
  localparam realtime SLOW = PERIOD_B;
  localparam realtime BOUND = HALF_A;
  localparam realtime ROUNDING = 0.0005;
  localparam real SWITCH_LIMIT = 8.0;
  localparam int ROUND_TRIPS = 8;
  localparam int MAX_RISES = 64;
  localparam int MAX_REPORTS = 2;

  logic cclk_a;
  logic cclk_b;
  logic sclk;
  logic cclk_sel;
  logic test_mode;
  logic core_rst_n;

  // Cone netlist, its ports and its clock pins
  `include "cone_pins.svh"

  integer seed = 1;
  integer first_seed;
  integer errors = 0;
  realtime offset_a;
  realtime offset_b;
  realtime offset_scan;

  function integer random_below(input integer limit);
    integer value;
    begin
      value = $random(seed);
      if (value < 0) value = -value;
      random_below = value % limit;
    end
  endfunction

  // Annotate, then start each source at its own random phase
  // The inputs stay unknown until the delays are in, so that no event is
  // scheduled with the models' unannotated delays.
  initial begin
    string sdf;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first_seed = seed;
    offset_a = random_below(1000);
    offset_b = random_below(1667);
    offset_scan = random_below(10000);
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("ERROR: no SDF given (+sdf=FILE)");
      $display("CLOCK_SWITCH FAIL");
      $finish;
    end
    $timeformat(-12, 3, " ps", 0);
    $sdf_annotate(sdf, dut);
    #1;
    cclk_a = 1'b0;
    cclk_b = 1'b0;
    sclk = 1'b0;
    cclk_sel = 1'b0;
    test_mode = 1'b0;
    core_rst_n = 1'b1;
    fork
      begin
        #(offset_a + 0.001);
        forever #(HALF_A) cclk_a = ~cclk_a;
      end
      begin
        #(offset_b + 0.001);
        forever #(HALF_B) cclk_b = ~cclk_b;
      end
      begin
        #(offset_scan + 0.001);
        forever #(HALF_SCAN) sclk = ~sclk;
      end
    join_none
  end

  realtime last_rise_a = -1.0;
  realtime last_rise_b = -1.0;

  always @(posedge cclk_a) last_rise_a = $realtime;
  always @(posedge cclk_b) last_rise_b = $realtime;

  // Measure every pulse at every clock pin
  // Steady figures are kept per mode (index 2k for F1, 2k+1 for F2).
  reg measuring = 1'b0;
  reg switching = 1'b0;
  reg tracing = 1'b0;
  realtime trace_start = 0.0;
  reg collecting = 1'b0;
  realtime last_edge [PINS];
  realtime shortest_high [PINS];
  realtime shortest_low [PINS];
  realtime steady_high [2*PINS];
  realtime steady_low [2*PINS];
  realtime latency_min [2*PINS];
  realtime latency_max [2*PINS];
  realtime rises [PINS*MAX_RISES];
  integer rise_count [PINS];
  realtime switch_shortest [PINS];
  integer short_pulses [PINS];
  integer reports [2*PINS];
  integer unknown [PINS];

  initial begin
    for (int k = 0; k < PINS; k++) begin
      last_edge[k] = -1.0;
      shortest_high[k] = 1.0e9;
      shortest_low[k] = 1.0e9;
      rise_count[k] = 0;
      switch_shortest[k] = 1.0e9;
      short_pulses[k] = 0;
      unknown[k] = 0;
    end
    for (int k = 0; k < 2 * PINS; k++) begin
      reports[k] = 0;
      steady_high[k] = 1.0e9;
      steady_low[k] = 1.0e9;
      latency_min[k] = 1.0e9;
      latency_max[k] = -1.0e9;
    end
  end

  for (genvar k = 0; k < PINS; k++) begin : g_pin
    realtime now;
    realtime width;
    realtime latency;
    logic mode;

    always @(pin_clock[k]) begin
      now = $realtime;
      mode = cclk_sel;
      if (tracing && k < QUADRANT_PINS) begin
        $display("trace: %9.1f ps %s %b", now - trace_start, pin_name(k), pin_clock[k]);
      end
      if (measuring) begin
        if (pin_clock[k] !== 1'b0 && pin_clock[k] !== 1'b1) begin
          unknown[k] = unknown[k] + 1;
          if (unknown[k] <= MAX_REPORTS) $display("ERROR %0t: %s unknown", $realtime, pin_name(k));
          if (k < QUADRANT_PINS) errors = errors + 1;
        end else if (last_edge[k] >= 0.0) begin
          width = now - last_edge[k];
          if (pin_clock[k] === 1'b0) begin
            if (width < shortest_high[k]) shortest_high[k] = width;
            if (!switching && width < steady_high[2*k+mode]) steady_high[2*k+mode] = width;
          end else begin
            if (width < shortest_low[k]) shortest_low[k] = width;
            if (!switching && width < steady_low[2*k+mode]) steady_low[2*k+mode] = width;
          end
          if (switching && width < switch_shortest[k]) switch_shortest[k] = width;
          if (width < BOUND - ROUNDING) begin
            short_pulses[k] = short_pulses[k] + 1;
            reports[2*k+switching] = reports[2*k+switching] + 1;
            if (k < QUADRANT_PINS && reports[2*k+switching] <= MAX_REPORTS) begin
              $display("ERROR %0t: %s %0s pulse of %0.3f ps %0s", $realtime, pin_name(k),
                       pin_clock[k] ? "low" : "high", width, switching ? "during a switch" : "in steady state");
            end
          end
        end

        // Delay from the selected source's rise, in steady state
        if (pin_clock[k] === 1'b1 && !switching) begin
          latency = now - (mode ? last_rise_b : last_rise_a);
          if (latency < latency_min[2*k+mode]) latency_min[2*k+mode] = latency;
          if (latency > latency_max[2*k+mode]) latency_max[2*k+mode] = latency;
        end
      end
      last_edge[k] = now;
      if (collecting && pin_clock[k] === 1'b1 && rise_count[k] < MAX_RISES) begin
        rises[k*MAX_RISES+rise_count[k]] = now;
        rise_count[k] = rise_count[k] + 1;
      end
    end
  end

  // Watch each enable of the glitch-free mux against the clock at its gate
  // An enable that moves while its clock is high at the gate cuts a pulse
  // there, however much of it the tree later filters.
  realtime gate_fall [2];
  realtime after_fall [2];
  realtime before_rise [2];
  realtime enable_moved [2];
  reg enable_pending [2];
  integer enable_cuts [2];

  initial begin
    for (int g = 0; g < 2; g++) begin
      gate_fall[g] = -1.0;
      after_fall[g] = 1.0e9;
      before_rise[g] = 1.0e9;
      enable_pending[g] = 1'b0;
      enable_cuts[g] = 0;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_gate
    wire clock = g ? dut.u_clock_mux_u_gate1.A : dut.u_clock_mux_u_gate0.A;
    wire enable = g ? dut.u_clock_mux_u_gate1.B : dut.u_clock_mux_u_gate0.B;

    always @(negedge clock) gate_fall[g] = $realtime;

    always @(posedge clock) begin
      if (enable_pending[g] && $realtime - enable_moved[g] < before_rise[g]) before_rise[g] = $realtime - enable_moved[g];
      enable_pending[g] = 1'b0;
    end

    always @(enable) begin
      if (measuring && gate_fall[g] >= 0.0) begin
        if (clock !== 1'b0) begin
          enable_cuts[g] = enable_cuts[g] + 1;
          errors = errors + 1;
          $display("ERROR %0t: enable%0d moves while its clock is high at u_gate%0d, %0.3f ps after the clock fell",
                   $realtime, g, g, $realtime - gate_fall[g]);
        end else begin
          if ($realtime - gate_fall[g] < after_fall[g]) after_fall[g] = $realtime - gate_fall[g];
          enable_moved[g] = $realtime;
          enable_pending[g] = 1'b1;
        end
      end
    end
  end

  // Find the first rise of the run at one period that ends the window
  function integer steady_run(input integer pin, input realtime period);
    integer k;
    begin
      k = rise_count[pin] - 1;
      while (k > 0 && rises[pin*MAX_RISES+k] - rises[pin*MAX_RISES+k-1] > period - 1.0
             && rises[pin*MAX_RISES+k] - rises[pin*MAX_RISES+k-1] < period + 1.0) begin
        k = k - 1;
      end
      if (rise_count[pin] - k < 4) k = -1;
      steady_run = k;
    end
  endfunction

  task start_collecting;
    begin
      for (int k = 0; k < PINS; k++) rise_count[k] = 0;
      collecting = 1'b1;
    end
  endtask

  // Switch the select and time the switch at every pin
  // A switch counts as steady again 10 cycles of CCLK_B after the select
  // moves, which is past the limit and the tree's delay.
  real longest_switch = 0.0;
  real longest_sram_switch = 0.0;
  integer switch_number = 0;

  task switch_to(input reg select, input realtime new_period, input [8*2-1:0] name);
    realtime start;
    integer run;
    real cycles;
    string line;
    begin
      #(random_below(1667) + 0.25);
      start_collecting;
      switching = 1'b1;
      start = $realtime;

      // Trace the quadrant pins through the first round trip
      if (switch_number < 2) begin
        trace_start = start;
        tracing = 1'b1;
        $display("trace: %9.1f ps cclk_sel %b, switch %0d to %0s", 0.0, select, switch_number + 1, name);
      end
      cclk_sel = select;
      #(6 * SLOW);
      tracing = 1'b0;
      #(4 * SLOW);
      switching = 1'b0;
      #(10 * SLOW);
      collecting = 1'b0;
      switch_number = switch_number + 1;

      line = "";
      for (int k = 0; k < PINS; k++) begin
        run = steady_run(k, new_period);
        if (run < 0) begin
          $display("ERROR %0t: no steady clock at %s after the switch to %0s", $realtime, pin_name(k), name);
          errors = errors + 1;
        end else begin
          cycles = (rises[k*MAX_RISES+run] - start) / SLOW;
          if (k < QUADRANT_PINS) begin
            line = {line, $sformatf(" %0.2f", cycles)};
            if (cycles > longest_switch) longest_switch = cycles;
            if (cycles > SWITCH_LIMIT) begin
              $display("ERROR: switch %0d to %0s took %0.2f cycles at %s", switch_number, name, cycles, pin_name(k));
              errors = errors + 1;
            end
          end else if (cycles > longest_sram_switch) begin
            longest_sram_switch = cycles;
          end
        end
      end
      $display("clock_switch: switch %0d to %0s took%s cycles of CCLK_B at the quadrant pins", switch_number, name, line);
    end
  endtask

  // Report one pin's figures
  task report_pin(input integer k);
    begin
      $display("clock_switch: %s high %0.3f low %0.3f ps, in switches %0.3f, steady F1 high %0.3f low %0.3f, F2 high %0.3f low %0.3f, source to pin F1 %0.1f-%0.1f F2 %0.1f-%0.1f ps",
               pin_name(k), shortest_high[k], shortest_low[k], switch_shortest[k], steady_high[2*k], steady_low[2*k],
               steady_high[2*k+1], steady_low[2*k+1], latency_min[2*k], latency_max[2*k],
               latency_min[2*k+1], latency_max[2*k+1]);
    end
  endtask

  // Run the switches
  realtime shortest;
  realtime shortest_steady;
  realtime sram_shortest;
  realtime sram_steady;
  realtime delay_low;
  integer settled;
  integer steady_misses;
  integer short_total;

  initial begin
    #2;
    $display("clock_switch: seed %0d, CCLK_B %0.0f ps and SCLK %0.0f ps after CCLK_A, %0d quadrant and %0d SRAM clock pins",
             first_seed, offset_b - offset_a, offset_scan - offset_a, QUADRANT_PINS, PINS - QUADRANT_PINS);

    // the enables have no reset, so the mux must settle from its start state
    start_collecting;
    #(20 * SLOW);
    collecting = 1'b0;
    settled = 0;
    for (int k = 0; k < PINS; k++) begin
      if (steady_run(k, PERIOD_A) < 0 || pin_clock[k] !== 1'b0 && pin_clock[k] !== 1'b1) begin
        $display("ERROR: %s did not settle on CCLK_A", pin_name(k));
        errors = errors + 1;
      end else begin
        settled = settled + 1;
      end
    end
    $display("clock_switch: %0d of %0d pins settled on CCLK_A", settled, PINS);
    measuring = 1'b1;
    #(20 * PERIOD_A);

    for (integer trip = 0; trip < ROUND_TRIPS; trip = trip + 1) begin
      switch_to(1'b1, PERIOD_B, "F2");
      #(random_below(8) * PERIOD_B);
      switch_to(1'b0, PERIOD_A, "F1");
      #(random_below(8) * PERIOD_A);
    end
    measuring = 1'b0;

    // Summarize the quadrant pins, then the SRAM pins
    shortest = 1.0e9;
    shortest_steady = 1.0e9;
    delay_low = 1.0e9;
    steady_misses = 0;
    short_total = 0;
    for (int k = 0; k < QUADRANT_PINS; k++) begin
      report_pin(k);
      short_total = short_total + short_pulses[k];
      shortest = shortest_high[k] < shortest ? shortest_high[k] : shortest;
      shortest = shortest_low[k] < shortest ? shortest_low[k] : shortest;
      for (int m = 2 * k; m < 2 * k + 2; m++) begin
        shortest_steady = steady_high[m] < shortest_steady ? steady_high[m] : shortest_steady;
        shortest_steady = steady_low[m] < shortest_steady ? steady_low[m] : shortest_steady;
        delay_low = latency_min[m] < delay_low ? latency_min[m] : delay_low;
        if (steady_high[m] < BOUND - ROUNDING || steady_low[m] < BOUND - ROUNDING) steady_misses = steady_misses + 1;
      end
    end
    sram_shortest = 1.0e9;
    sram_steady = 1.0e9;
    for (int k = QUADRANT_PINS; k < PINS; k++) begin
      sram_shortest = shortest_high[k] < sram_shortest ? shortest_high[k] : sram_shortest;
      sram_shortest = shortest_low[k] < sram_shortest ? shortest_low[k] : sram_shortest;
      for (int m = 2 * k; m < 2 * k + 2; m++) begin
        sram_steady = steady_high[m] < sram_steady ? steady_high[m] : sram_steady;
        sram_steady = steady_low[m] < sram_steady ? steady_low[m] : sram_steady;
      end
    end

    for (int g = 0; g < 2; g++) begin
      if (enable_cuts[g] > 0) begin
        $display("clock_switch: enable%0d moves %0d times while its clock is high at u_gate%0d", g, enable_cuts[g], g);
      end else begin
        $display("clock_switch: enable%0d moves at least %0.3f ps after its clock falls at u_gate%0d and %0.3f ps before it rises",
                 g, after_fall[g], g, before_rise[g]);
      end
    end

    // A delay of nothing means that the SDF did not reach the tree
    if (delay_low < 1.0) begin
      $display("ERROR: a quadrant pin follows its source within %0.3f ps, so the tree has no delays", delay_low);
      errors = errors + 1;
    end

    $display("clock_switch: SRAM clock pins (not judged): shortest pulse %0.3f ps, in steady state %0.3f ps, longest switch %0.2f cycles",
             sram_shortest, sram_steady, longest_sram_switch);
    if (steady_misses > 0) begin
      $display("clock_switch: MISS the tree alone breaks the bound in steady state, shortest pulse %0.3f ps", shortest_steady);
    end
    $display("clock_switch: shortest pulse %0.3f ps, in steady state %0.3f ps, bound %0.3f ps (half of CCLK_A)",
             shortest, shortest_steady, BOUND);
    $display("clock_switch: longest switch %0.2f cycles of CCLK_B, limit %0.0f", longest_switch, SWITCH_LIMIT);
    if (errors == 0 && short_total == 0) $display("CLOCK_SWITCH PASS");
    else $display("CLOCK_SWITCH FAIL (%0d short pulses at the quadrant pins, %0d other errors)", short_total, errors);
    $finish;
  end

endmodule
