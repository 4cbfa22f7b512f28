// Link ingress
module ingress (
  input  logic clk,
  input  logic rst_early_n,
  input  logic rst_n,
  input  logic packet_rst_n,

  input  logic [255:0] link_flit,
  input  logic link_valid,
  output logic link_ready,

  input  logic [15:0] timestamp_gray,
  input  logic [47:0] budget,
  input  logic budget_received,

  output logic [1:0] desc_write,
  output logic [65:0] desc_data,
  input  logic [3:0] desc_used0,
  input  logic [3:0] desc_used1,

  output logic data_write,
  output logic [255:0] data_flit,
  input  logic [4:0] data_used
);

  import jv_pkg::*;

  logic [255:0] flit_fall;
  logic valid_fall;
  logic [255:0] flit;
  logic accepted;
  logic [2:0] packet_count;
  logic header;
  logic cut;
  logic fifo_select;

  logic [15:0] timestamp_sync;
  logic [15:0] timestamp_binary;
  logic [15:0] timestamp;
  logic [15:0] deadline [4];
  logic [1:0] class_id;

  desc_t desc;
  logic [1:0] desc_quadrant;
  logic desc_valid;
  logic desc_fifo;

  logic desc_held;
  logic write_end;

  logic [1:0] data_pending;
  logic [1:0] desc0_pending;
  logic [1:0] desc1_pending;
  logic room;

  // Capture the pins on the falling edge, at the centre of the data eye
  always_ff @(negedge clk) begin
    flit_fall <= link_flit;
    valid_fall <= link_valid;
  end

  // Retime to the rising edge
  always_ff @(posedge clk) begin
    flit <= flit_fall;
    accepted <= valid_fall && link_ready;
  end

  assign data_flit = flit;

  // Track packets across core resets

  assign header = packet_count == 3'd0;

  // The counter sees every accepted flit, in reset or not, so that a write cut by a core reset is still followed
  always_ff @(posedge clk) begin
    if (!packet_rst_n) begin
      packet_count <= 3'd0;
    end else if (accepted) begin
      if (header) begin
        packet_count <= {2'b00, flit[HDR_WRITE]};
      end else if (packet_count == 3'd4) begin
        packet_count <= 3'd0;
      end else begin
        packet_count <= packet_count + 3'd1;
      end
    end
  end

  // Drop the rest of a write that a core reset cut
  always_ff @(posedge clk) begin
    if (!packet_rst_n) begin
      cut <= 1'b0;
    end else if (!rst_n) begin
      cut <= 1'b1;
    end else if (accepted && header) begin
      cut <= 1'b0;
    end
  end

  assign data_write = accepted && !header && !cut && rst_n;

  // Stamp deadlines one cycle ahead for each class

  sync_bits #(.WIDTH(16)) u_timestamp_sync (
    .clk(clk),
    .d(timestamp_gray),
    .q(timestamp_sync)
  );

  gray_to_binary #(.WIDTH(16)) u_timestamp_binary (
    .gray(timestamp_sync),
    .binary(timestamp_binary)
  );

  always_ff @(posedge clk) begin
    timestamp <= timestamp_binary;
    for (int c = 0; c < 4; c++) begin
      deadline[c] <= timestamp + {4'd0, budget[12*c +: 12]};
    end
  end

  // Build the descriptor

  assign class_id = flit[HDR_CLASS_LO +: 2];

  // A read is stamped and sent when its header transfers. A write is held here and stamped when its
  // last data flit transfers, so that a pause inside the packet, which the host may make as long as it
  // likes, does not count against its deadline. The wait from the stamp to the issue is then bounded
  // by the queues and the throttle for every request.
  assign write_end = accepted && packet_count == 3'd4 && desc_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_held <= 1'b0;
      fifo_select <= 1'b0;
    end else begin
      desc_valid <= (accepted && header && !flit[HDR_WRITE]) || write_end;
      if (accepted && header) begin
        fifo_select <= !fifo_select;
        desc_held <= flit[HDR_WRITE];
      end else if (write_end) begin
        desc_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && header) begin
      desc.write <= flit[HDR_WRITE];
      desc.class_id <= class_id;
      desc.local_vault <= flit[HDR_VAULT_LO +: 2];
      desc.bank <= flit[HDR_BANK_LO +: 4];
      desc.row <= flit[HDR_ROW_LO +: 15];
      desc.column <= flit[HDR_COLUMN_LO +: 7];
      desc.tag <= flit[HDR_TAG_LO +: 11];
      desc.slot <= '0;
      desc_fifo <= fifo_select;
      desc_quadrant <= flit[HDR_VAULT_LO+2 +: 2];
    end
    if (accepted && header) begin
      desc.deadline <= deadline[class_id];
    end else if (write_end) begin
      desc.deadline <= deadline[desc.class_id];
    end
  end

  assign desc_data = {desc_quadrant, desc};
  assign desc_write[0] = desc_valid && !desc_fifo;
  assign desc_write[1] = desc_valid && desc_fifo;

  // Count flits accepted but not yet written

  // A flit may transfer in any cycle with ready high, and its kind is not known yet, so it counts against every FIFO.
  // A held write descriptor keeps its place in its FIFO from its header to its write.
  assign data_pending = {1'b0, link_ready} + {1'b0, accepted && !header};
  assign desc0_pending = {1'b0, link_ready} + {1'b0, (accepted && header && !fifo_select) || (desc_held && !desc_fifo)}
                       + {1'b0, desc_write[0]};
  assign desc1_pending = {1'b0, link_ready} + {1'b0, (accepted && header && fifo_select) || (desc_held && desc_fifo)}
                       + {1'b0, desc_write[1]};

  assign room = 6'(data_used) + 6'(data_pending) < 6'(DATA_FIFO_DEPTH)
             && 5'(desc_used0) + 5'(desc0_pending) < 5'(DESC_FIFO_DEPTH)
             && 5'(desc_used1) + 5'(desc1_pending) < 5'(DESC_FIFO_DEPTH);

  // Drive ready from a flop, low a cycle before the logic enters reset
  always_ff @(posedge clk) begin
    link_ready <= rst_early_n && budget_received && room;
  end

endmodule
