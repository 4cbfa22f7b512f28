// Vault request queues
module vault_queue
  import jv_pkg::*;
#(
  localparam int ENTRIES = 4 * QUEUE_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] now,
  input  logic [11:0] floor,
  input  logic [3:0] write_valid,
  input  logic [3:0] write_write,
  input  logic [1:0] write_class [4],
  input  logic [3:0] write_bank [4],
  input  logic [14:0] write_row [4],
  input  logic [6:0] write_column [4],
  input  logic [10:0] write_tag [4],
  input  logic [15:0] write_deadline [4],
  input  logic [5:0] write_slot [4],
  input  logic [ENTRIES-1:0] issue,
  input  logic [15:0] open_valid,
  input  logic [14:0] open_row [16],
  input  logic [15:0] closing,
  input  logic [WRITE_LIMIT-1:0] outstanding_match [4],
  input  logic [WRITE_LIMIT-1:0] outstanding_retire,
  input  logic [WRITE_LIMIT-1:0] outstanding_tail,
  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] entry_blocked,
  output logic [ENTRIES-1:0] entry_urgent,
  output logic [ENTRIES-1:0] entry_hit,
  output logic [ENTRIES-1:0] entry_late,
  output logic [ENTRIES-1:0] entry_write,
  output logic [ENTRIES-1:0] older_entries [ENTRIES],
  output logic [ENTRIES-1:0] earlier_entries [ENTRIES],
  output logic [1:0] entry_class [ENTRIES],
  output logic [3:0] entry_bank [ENTRIES],
  output logic [14:0] entry_row [ENTRIES],
  output logic [6:0] entry_column [ENTRIES],
  output logic [10:0] entry_tag [ENTRIES],
  output logic [5:0] entry_slot [ENTRIES]
);

  localparam int DEPTH = QUEUE_DEPTH;

  // Deadlines and timestamps wrap, so compare by the sign of the 16-bit difference.
  function automatic logic precedes(logic [15:0] a, logic [15:0] b);
    logic signed [15:0] difference;
    difference = a - b;
    return difference < 0;
  endfunction

  // entry state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] blocking_q;
  logic [ENTRIES-1:0] urgent_q;
  logic [ENTRIES-1:0] late_q;
  logic [ENTRIES-1:0] hit_q;
  logic [ENTRIES-1:0] write_q;
  logic [WRITE_LIMIT-1:0] held_q [ENTRIES];
  logic [15:0] effective_q [ENTRIES];
  logic [15:0] deadline_q [ENTRIES];

  // what the previous cycle wrote and issued
  logic [ENTRIES-1:0] fresh_q;
  logic [ENTRIES-1:0] lift_q;
  logic [ENTRIES-1:0] issued_write_q;
  logic [WRITE_LIMIT-1:0] issued_tail_q;

  // pair relations, bit i of row k relating entry i to entry k
  logic [ENTRIES-1:0] blockers [ENTRIES];
  logic [ENTRIES-1:0] same_bank [ENTRIES];
  logic [ENTRIES-1:0] same_row [ENTRIES];
  logic [ENTRIES-1:0] equal_entries [ENTRIES];

  // A queue is written only into a slot that was free at the start of the cycle,
  // because the credit of an issued entry returns one cycle after the issue.
  logic [ENTRIES-1:0] written;

  always_comb begin
    written = '0;
    for (int source = 0; source < 4; source++) begin
      for (int slot = DEPTH - 1; slot >= 0; slot--) begin
        if (!valid_q[source * DEPTH + slot]) begin
          written[source * DEPTH +: DEPTH] = '0;
          written[source * DEPTH + slot] = write_valid[source];
        end
      end
    end
  end

  // Form the urgent limit of the next cycle one cycle early. This relies on now advancing by one
  // in every cycle, which holds from a few cycles after a core reset, before any request can arrive.
  // Urgent then equals slack < floor while no request waits more than 28,000 cycles past its stamping.
  // The ingress stamps a write at its last data flit, so a pause inside a write packet is no part of
  // that wait, and the queues bound the rest.
  logic [15:0] next_now;
  logic [15:0] urgent_limit_q;

  assign next_now = now + 16'd1;

  always_ff @(posedge clk) begin
    urgent_limit_q <= now + {4'd0, floor} + 16'd2;
  end

  // Deadlines inherited in the previous cycle

  // The newest entry of each source is the one written in the previous cycle. Each entry marked in
  // lift_q blocks it and takes its deadline now, a cycle after the write, so that the write cycle
  // only compares the new descriptor.
  logic [ENTRIES-1:0] newest_before [4];
  logic [ENTRIES-1:0] before_newest [4];
  logic [ENTRIES-1:0] newest_equal [4];
  logic [3:0] newest_pair_before [4];
  logic [3:0] newest_pair_equal [4];
  logic [15:0] newest_deadline [4];
  logic [3:0] newest_urgent;
  logic [ENTRIES-1:0] urgent_base;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      urgent_base[k] = precedes(effective_q[k], urgent_limit_q);
    end
  end

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      newest_deadline[source] = '0;
      newest_urgent[source] = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        newest_before[source][k] = 1'b0;
        before_newest[source][k] = 1'b0;
        newest_equal[source][k] = 1'b0;
      end
      for (int other = 0; other < 4; other++) begin
        newest_pair_before[source][other] = 1'b0;
        newest_pair_equal[source][other] = 1'b0;
      end
      for (int n = source * DEPTH; n < (source + 1) * DEPTH; n++) begin
        if (fresh_q[n]) begin
          newest_deadline[source] = newest_deadline[source] | deadline_q[n];
          newest_urgent[source] = newest_urgent[source] | urgent_base[n];
          before_newest[source] = before_newest[source] | earlier_entries[n];
          newest_equal[source] = newest_equal[source] | equal_entries[n];
          for (int k = 0; k < ENTRIES; k++) begin
            newest_before[source][k] = newest_before[source][k] | earlier_entries[k][n];
          end
        end
      end
    end
    for (int source = 0; source < 4; source++) begin
      for (int other = 0; other < 4; other++) begin
        newest_pair_before[source][other] = |(fresh_q[other * DEPTH +: DEPTH]
          & newest_before[source][other * DEPTH +: DEPTH]);
        newest_pair_equal[source][other] = |(fresh_q[other * DEPTH +: DEPTH]
          & newest_equal[source][other * DEPTH +: DEPTH]);
      end
    end
  end

  // An inherited deadline replaces the entry's own only when it is strictly earlier, which the
  // newest entry's order already tells, because the newest entry is the younger of the two.
  logic [ENTRIES-1:0] lift;
  logic [ENTRIES-1:0] lifted;
  logic [15:0] lifted_effective [ENTRIES];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      lift[k] = lift_q[k] && valid_q[k];
      lifted[k] = lift[k] && newest_before[k / DEPTH][k];
      lifted_effective[k] = lifted[k] ? newest_deadline[k / DEPTH] : effective_q[k];
    end
  end

  // compare each new descriptor with every entry, as the entry stands at the end of the cycle
  logic [ENTRIES-1:0] new_bank [4];
  logic [ENTRIES-1:0] new_row [4];
  logic [ENTRIES-1:0] new_address [4];
  logic [ENTRIES-1:0] new_earlier [4];
  logic [ENTRIES-1:0] new_equal [4];

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        new_bank[source][k] = write_bank[source] == entry_bank[k];
        new_row[source][k] = new_bank[source][k] && write_row[source] == entry_row[k];
        new_address[source][k] = 1'b0;
        if (k / DEPTH == source) begin
          new_address[source][k] = new_row[source][k] && write_column[source] == entry_column[k];
        end
        new_earlier[source][k] = precedes(write_deadline[source], lifted_effective[k]);
        new_equal[source][k] = write_deadline[source] == lifted_effective[k];
      end
    end
  end

  // compare new descriptors with each other, lower source first
  logic [3:0] pair_bank [4];
  logic [3:0] pair_row [4];
  logic [3:0] pair_earlier [4];
  logic [3:0] pair_equal [4];

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      pair_bank[first] = '0;
      pair_row[first] = '0;
      pair_earlier[first] = '0;
      pair_equal[first] = '0;
      for (int second = 0; second < 4; second++) begin
        if (second > first) begin
          pair_bank[first][second] = write_bank[first] == write_bank[second];
          pair_row[first][second] = pair_bank[first][second] && write_row[first] == write_row[second];
          pair_earlier[first][second] = precedes(write_deadline[first], write_deadline[second]);
          pair_equal[first][second] = write_deadline[first] == write_deadline[second];
        end
      end
    end
  end

  // Look up the open row of each new descriptor's bank through a one-hot select. The bank bits
  // then drive 16 decoders instead of every select of a 16-way row multiplexer, which keeps
  // their fanout from desc_in low.
  logic [15:0] new_bank_select [4];
  logic [14:0] new_open_row [4];
  logic [3:0] new_bank_open;

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      new_bank_select[source] = 16'd1 << write_bank[source];
      new_open_row[source] = '0;
      for (int bank = 0; bank < 16; bank++) begin
        new_open_row[source] = new_open_row[source] | ({15{new_bank_select[source][bank]}} & open_row[bank]);
      end
      new_bank_open[source] = |(new_bank_select[source] & open_valid & ~closing);
    end
  end

  // flags of new descriptors for the next cycle
  logic [3:0] new_urgent;
  logic [3:0] new_late;
  logic [3:0] new_table_hit;
  logic [3:0] new_issue_bank;
  logic [3:0] new_issue_row;

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      new_urgent[source] = precedes(write_deadline[source], urgent_limit_q);
      new_late[source] = precedes(write_deadline[source], next_now);
      new_table_hit[source] = new_bank_open[source] && new_open_row[source] == write_row[source];
      new_issue_bank[source] = |(issue & new_bank[source]);
      new_issue_row[source] = |(issue & new_row[source]);
    end
  end

  // Mark the older same-address entries of a new entry, which inherit its deadline next cycle.
  logic [ENTRIES-1:0] inherit;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      inherit[k] = write_valid[k / DEPTH] && valid_q[k] && new_address[k / DEPTH][k];
    end
  end

  // issue seen from each entry
  logic [ENTRIES-1:0] issue_bank;
  logic [ENTRIES-1:0] issue_row;
  logic [ENTRIES-1:0] issue_holds;
  logic [ENTRIES-1:0] issued_holds;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      issue_bank[k] = |(issue & same_bank[k]);
      issue_row[k] = |(issue & same_row[k]);
      issue_holds[k] = |(issue & write_q & blockers[k]);
      issued_holds[k] = |(issued_write_q & blockers[k]);
    end
  end

  // entry next state
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] urgent_next;
  logic [ENTRIES-1:0] late_next;
  logic [ENTRIES-1:0] hit_next;
  logic [WRITE_LIMIT-1:0] held_next [ENTRIES];
  logic [15:0] effective_next [ENTRIES];

  // A new entry is held by a write issued in its own write cycle from the next cycle on. Until
  // then that write still blocks it through blocking_q, which keeps the issue out of the
  // new entry's compares.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      valid_next[k] = (valid_q[k] && !issue[k]) || written[k];

      if (written[k]) begin
        effective_next[k] = write_deadline[k / DEPTH];
        urgent_next[k] = new_urgent[k / DEPTH];
        late_next[k] = new_late[k / DEPTH];
        hit_next[k] = new_issue_bank[k / DEPTH] ? new_issue_row[k / DEPTH] : new_table_hit[k / DEPTH];
        held_next[k] = outstanding_match[k / DEPTH];
      end
      else begin
        effective_next[k] = lifted_effective[k];
        urgent_next[k] = urgent_base[k] || (lift[k] && newest_urgent[k / DEPTH]);
        late_next[k] = precedes(deadline_q[k], next_now);
        hit_next[k] = issue_bank[k] ? issue_row[k] : hit_q[k] && !closing[entry_bank[k]];
        held_next[k] = held_q[k] & ~outstanding_retire;
        if (issue_holds[k]) begin
          held_next[k] = held_next[k] | outstanding_tail;
        end
        if (issued_holds[k]) begin
          held_next[k] = held_next[k] | issued_tail_q;
        end
      end
    end
  end

  // entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      blocking_q <= '0;
      fresh_q <= '0;
      lift_q <= '0;
      issued_write_q <= '0;
      for (int k = 0; k < ENTRIES; k++) begin
        held_q[k] <= '0;
      end
    end
    else begin
      valid_q <= valid_next;
      blocking_q <= valid_next | (issue & write_q);
      fresh_q <= written;
      lift_q <= inherit;
      issued_write_q <= issue & write_q;
      for (int k = 0; k < ENTRIES; k++) begin
        held_q[k] <= held_next[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_tail_q <= outstanding_tail;
    urgent_q <= urgent_next;
    late_q <= late_next;
    hit_q <= hit_next;
    for (int k = 0; k < ENTRIES; k++) begin
      effective_q[k] <= effective_next[k];
      if (written[k]) begin
        write_q[k] <= write_write[k / DEPTH];
        deadline_q[k] <= write_deadline[k / DEPTH];
        entry_class[k] <= write_class[k / DEPTH];
        entry_bank[k] <= write_bank[k / DEPTH];
        entry_row[k] <= write_row[k / DEPTH];
        entry_column[k] <= write_column[k / DEPTH];
        entry_tag[k] <= write_tag[k / DEPTH];
        entry_slot[k] <= write_slot[k / DEPTH];
      end
    end
  end

  // pair registers
  for (genvar k = 0; k < ENTRIES; k++) begin : g_diagonal
    assign older_entries[k][k] = 1'b0;
    assign earlier_entries[k][k] = 1'b0;
    assign equal_entries[k][k] = 1'b1;
    assign same_bank[k][k] = 1'b0;
    assign same_row[k][k] = 1'b0;
    assign blockers[k][k] = 1'b0;
  end

  for (genvar first = 0; first < ENTRIES; first++) begin : g_first
    for (genvar second = first + 1; second < ENTRIES; second++) begin : g_second
      localparam int SOURCE_A = first / DEPTH;
      localparam int SOURCE_B = second / DEPTH;

      logic older_q;
      logic earlier_q;
      logic equal_q;
      logic same_bank_q;
      logic same_row_q;
      logic older_next;
      logic earlier_next;
      logic equal_next;
      logic same_bank_next;
      logic same_row_next;

      // The order key is (effective deadline, age). An inheriting entry keeps its age, so its
      // new key is the lesser of its old key and (newest deadline of its source, its age).
      // Each comparison below is strict on deadlines and falls back to age on equal ones.
      logic key_a_before_inherited_b;
      logic inherited_a_before_key_b;
      logic inherited_a_before_inherited_b;

      assign key_a_before_inherited_b = (before_newest[SOURCE_B][first] && !newest_equal[SOURCE_B][first])
        || (newest_equal[SOURCE_B][first] && older_q);
      assign inherited_a_before_key_b = (newest_before[SOURCE_A][second] && !newest_equal[SOURCE_A][second])
        || (newest_equal[SOURCE_A][second] && older_q);
      assign inherited_a_before_inherited_b = (newest_pair_before[SOURCE_A][SOURCE_B]
          && !newest_pair_equal[SOURCE_A][SOURCE_B])
        || (newest_pair_equal[SOURCE_A][SOURCE_B] && older_q);

      always_comb begin
        older_next = older_q;
        earlier_next = earlier_q;
        equal_next = equal_q;
        same_bank_next = same_bank_q;
        same_row_next = same_row_q;
        if (written[first] && written[second]) begin
          older_next = 1'b1;
          earlier_next = pair_earlier[SOURCE_A][SOURCE_B] || pair_equal[SOURCE_A][SOURCE_B];
          equal_next = pair_equal[SOURCE_A][SOURCE_B];
          same_bank_next = pair_bank[SOURCE_A][SOURCE_B];
          same_row_next = pair_row[SOURCE_A][SOURCE_B];
        end
        else if (written[first]) begin
          older_next = 1'b0;
          earlier_next = new_earlier[SOURCE_A][second];
          equal_next = new_equal[SOURCE_A][second];
          same_bank_next = new_bank[SOURCE_A][second];
          same_row_next = new_row[SOURCE_A][second];
        end
        else if (written[second]) begin
          older_next = 1'b1;
          earlier_next = !new_earlier[SOURCE_B][first];
          equal_next = new_equal[SOURCE_B][first];
          same_bank_next = new_bank[SOURCE_B][first];
          same_row_next = new_row[SOURCE_B][first];
        end
        else if (lift[first] || lift[second]) begin
          earlier_next = (earlier_q && (!lift[second] || key_a_before_inherited_b))
            || (lift[first] && inherited_a_before_key_b
                && (!lift[second] || inherited_a_before_inherited_b));
        end
      end

      always_ff @(posedge clk) begin
        older_q <= older_next;
        earlier_q <= earlier_next;
        equal_q <= equal_next;
        same_bank_q <= same_bank_next;
        same_row_q <= same_row_next;
      end

      assign older_entries[second][first] = older_q;
      assign older_entries[first][second] = !older_q;
      assign earlier_entries[second][first] = earlier_q;
      assign earlier_entries[first][second] = !earlier_q;
      assign equal_entries[second][first] = equal_q;
      assign equal_entries[first][second] = equal_q;
      assign same_bank[second][first] = same_bank_q;
      assign same_bank[first][second] = same_bank_q;
      assign same_row[second][first] = same_row_q;
      assign same_row[first][second] = same_row_q;

      // same address only matters inside one queue
      if (SOURCE_A == SOURCE_B) begin : g_queue
        logic same_address_q;

        always_ff @(posedge clk) begin
          if (written[first]) begin
            same_address_q <= new_address[SOURCE_A][second];
          end
          else if (written[second]) begin
            same_address_q <= new_address[SOURCE_B][first];
          end
        end

        assign blockers[second][first] = same_address_q && older_q;
        assign blockers[first][second] = same_address_q && !older_q;
      end
      else begin : g_no_queue
        assign blockers[second][first] = 1'b0;
        assign blockers[first][second] = 1'b0;
      end
    end
  end

  // outputs
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_blocked[k] = |(blockers[k] & blocking_q) || |held_q[k];
    end
  end

  assign entry_valid = valid_q;
  assign entry_urgent = urgent_q;
  assign entry_hit = hit_q;
  assign entry_late = late_q;
  assign entry_write = write_q;

  // queue overflow
  always @(posedge clk) begin
    if (rst_n) begin
      for (int source = 0; source < 4; source++) begin
        assert (!write_valid[source] || !(&valid_q[source * DEPTH +: DEPTH]))
          else $error("vault_queue: write to full queue %0d", source);
      end
    end
  end

endmodule
