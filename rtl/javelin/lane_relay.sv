// Crossbar lane relay
module lane_relay
  import jv_pkg::*;
#(
  parameter bit PASS_THROUGH = 1'b0
)
(
  // A pass-through relay uses neither.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk,
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic push_valid,
  input  logic [DESC_W-1:0] push_data,
  output logic push_ready,
  output logic send_valid,
  output logic [DESC_W-1:0] send_data,
  input  logic send_ready
);

  if (PASS_THROUGH) begin : g_wire

    // same side of the band, no stage
    assign push_ready = send_ready;
    assign send_valid = push_valid;
    assign send_data = push_data;

  end else begin : g_stage

    logic push;
    logic pop;
    logic [1:0] occupancy;
    logic [1:0] occupancy_next;
    logic [DESC_W-1:0] second;
    logic [DESC_W-1:0] head_next;

    assign push = push_valid & push_ready;
    assign pop = send_valid & send_ready;

    // occupancy
    always_comb begin
      occupancy_next = occupancy;
      if (push && !pop) begin
        occupancy_next = occupancy + 2'd1;
      end else if (pop && !push) begin
        occupancy_next = occupancy - 2'd1;
      end
    end

    // Load the free entry from push_data whether or not a push comes. An entry loaded without a
    // push is never sent, and push_valid, which arrives late from the dispatch, then steers no
    // data multiplexer.
    always_comb begin
      head_next = send_data;
      if (pop && occupancy == 2'd2) begin
        head_next = second;
      end else if (pop || occupancy == 2'd0) begin
        head_next = push_data;
      end
    end

    // relay registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy <= '0;
        push_ready <= 1'b0;
        send_valid <= 1'b0;
      end else begin
        occupancy <= occupancy_next;
        push_ready <= occupancy_next != 2'd2;
        send_valid <= occupancy_next != 2'd0;
      end
    end

    // descriptor storage
    always_ff @(posedge clk) begin
      send_data <= head_next;
      if (!pop && occupancy == 2'd1) begin
        second <= push_data;
      end
    end

    // check overflow and underflow
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push && occupancy == 2'd2));
        assert (send_valid == (occupancy != 2'd0));
      end
    end

  end

endmodule
