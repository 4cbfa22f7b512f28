// Vault stream queue
module stream_queue
  import jv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] start_source,
  input  logic [SLOT_W-1:0] start_slot,
  input  logic flit_credit,
  input  logic grant,
  output logic head_valid,
  output logic [1:0] head_source,
  output logic [SLOT_W-1:0] head_slot,
  output logic [1:0] head_index,
  output logic place_free
);

  localparam int ENTRY_W = 2 + SLOT_W;
  localparam int COUNT_W = $clog2(WRITE_LIMIT + 1);
  localparam int PLACE_W = $clog2(WRITE_LIMIT);
  localparam int PLACES = 4;

  // The entries form a ring, so a pop moves only the read place. The late
  // grant then reaches a few counters instead of every entry's select.
  logic [ENTRY_W-1:0] entry [WRITE_LIMIT];
  logic [PLACE_W-1:0] read_place;
  logic [PLACE_W-1:0] write_place;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [2:0] credits;
  logic pop;

  assign head_valid = count != '0;
  assign {head_source, head_slot} = entry[read_place];
  assign pop = grant & (head_index == 2'd3);

  // A credit counts in the cycle in which it arrives.
  assign place_free = credits != 3'd0 || flit_credit;

  always_comb begin
    count_next = count;
    if (start && !pop) begin
      count_next = count + COUNT_W'(1);
    end else if (pop && !start) begin
      count_next = count - COUNT_W'(1);
    end
  end

  // Write behind the last valid entry. A start into a full queue comes only
  // with a pop, and then takes the place that the head leaves.
  always_ff @(posedge clk) begin
    if (start) begin
      entry[write_place] <= {start_source, start_slot};
    end
  end

  // count, flit index and free places at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_place <= '0;
      write_place <= '0;
      head_index <= '0;
      credits <= 3'(PLACES);
    end else begin
      count <= count_next;
      if (pop) begin
        read_place <= read_place == PLACE_W'(WRITE_LIMIT - 1) ? '0 : read_place + PLACE_W'(1);
      end
      if (start) begin
        write_place <= write_place == PLACE_W'(WRITE_LIMIT - 1) ? '0 : write_place + PLACE_W'(1);
      end
      if (grant) begin
        head_index <= head_index + 2'd1;
      end
      credits <= credits - 3'(grant) + 3'(flit_credit);
    end
  end

  // check queue and credit limits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && !pop && count == COUNT_W'(WRITE_LIMIT)));
      assert (!grant || head_valid);
      assert (!grant || place_free);
      assert (32'(credits) + 32'(flit_credit) - 32'(grant) <= PLACES);
    end
  end

endmodule
