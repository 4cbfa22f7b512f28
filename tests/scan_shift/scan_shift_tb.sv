// Scan shift testbench
module scan_shift_tb #(
  parameter int CHAINS = 2
);

  localparam int MATCH = 64;

  logic sclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int cycles;
  bit pattern [];
  logic observed [];
  bit failed = 1'b0;

  // Functional inputs float, because every scan flop takes SI while scan_en is high.
  if (CHAINS == 2) begin : g_quadrant
    quadrant dut (
      .cclk(sclk),
      .lclk(1'b0),
      .sclk(sclk),
      .core_rst_n(1'b0),
      .link_rst_n(1'b0),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_javelin
    javelin dut (
      .cclk_a(1'b0),
      .cclk_b(1'b0),
      .cclk_sel(1'b0),
      .lclk0(1'b0),
      .lclk1(1'b0),
      .lclk2(1'b0),
      .lclk3(1'b0),
      .sclk(sclk),
      .core_rst_n(1'b0),
      .link0_rst_n(1'b0),
      .link1_rst_n(1'b0),
      .link2_rst_n(1'b0),
      .link3_rst_n(1'b0),
      .reg_req(1'b0),
      .test_mode(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  // Draw one pseudo-random pattern per chain
  task automatic draw_patterns();
    logic [31:0] lfsr;
    pattern = new[CHAINS * cycles];
    observed = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int k = 0; k < cycles; k++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain * cycles + k] = lfsr[0];
      end
    end
  endtask

  // Judge one chain from its recorded output
  // Every scan flop drives the next SI from QN, so a chain inverts when its
  // flop count is odd. A rising-edge head passes each bit to the falling-edge
  // flops in the same cycle, so stages and flops can differ by one, and the
  // pattern is searched in both polarities. Input bit n is seen in sample
  // n + L - 1 for a chain of L stages.
  task automatic judge(input int chain);
    logic [MATCH-1:0] window;
    logic [MATCH-1:0] reference;
    int delay;
    int length;
    int wrong;
    int unknown;
    bit invert;
    logic sample;
    for (int k = 0; k < MATCH; k++) begin
      reference[MATCH-1-k] = pattern[chain * cycles + k];
    end

    // Find the first sample at which the pattern's head appears
    delay = -1;
    window = 'x;
    for (int k = 0; k < cycles && delay < 0; k++) begin
      window = {window[MATCH-2:0], observed[chain * cycles + k]};
      if (k >= MATCH - 1) begin
        if (window === reference || window === ~reference) begin
          delay = k - MATCH + 1;
          invert = window !== reference;
        end
      end
    end
    if (delay < 0) begin
      $display("scan_shift: chain %0d FAIL, the pattern never reached scan_out[%0d]", chain, chain);
      failed = 1'b1;
      return;
    end
    length = delay + 1;

    // Compare every later sample
    // Copy each sample out first, because Icarus reports every element of a
    // dynamic array as unknown to $isunknown.
    wrong = 0;
    unknown = 0;
    for (int k = 0; k + delay < cycles; k++) begin
      sample = observed[chain * cycles + k + delay];
      if ($isunknown(sample)) begin
        unknown++;
      end else if (sample !== (pattern[chain * cycles + k] ^ invert)) begin
        wrong++;
      end
    end
    $display("scan_shift: chain %0d length %0d", chain, length);
    $display("scan_shift: chain %0d inverts %0d", chain, invert);
    if (wrong > 0 || unknown > 0 || cycles - delay <= length) begin
      $display("scan_shift: chain %0d FAIL, %0d wrong and %0d unknown of %0d bits", chain, wrong,
               unknown, cycles - delay);
      failed = 1'b1;
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: no +cycles given");
      $finish;
    end
    draw_patterns();
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift one bit per 10 ns cycle
    // scan_in changes after the falling edge and scan_out is sampled late in
    // the high phase, so a chain that starts on falling-edge flops and ends on
    // rising-edge flops shows the same delay as one of rising-edge flops only.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain * cycles + cycle];
      end
      #4 sclk = 1'b1;
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain * cycles + cycle] = scan_out[chain];
      end
      #2 sclk = 1'b0;
      if (cycle % 2000 == 1999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    $display("scan_shift: shift check %s", failed ? "failed" : "passed");
    $finish;
  end

endmodule
