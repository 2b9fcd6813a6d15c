// ----------------------------------------------------------------------
// snapshot_handshake.sv
// Core side of the counter readout handshake
// ----------------------------------------------------------------------

module snapshot_handshake (
  input  logic clk_core,
  input  logic rst_n,
  input  logic req,
  input  logic done,
  output logic ack,
  output logic copy
);

  logic req_sync;
  logic done_sync;
  logic open_q;
  logic turn_q;
  logic unread_q;
  logic closed;
  logic accept;
  logic complete;
  logic withdraw;

  // Request and completion from clk_pm
  synchronizer u_req_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  synchronizer u_done_sync (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (done),
    .sync_out (done_sync)
  );

  // Handshake state
  // The handshake opens only once req and done are both seen low, so a
  // request left over from a transfer before a reset is never served.
  assign closed   = ~open_q & ~turn_q & ~ack;
  assign accept   = open_q & req_sync;
  assign complete = ack & done_sync;
  assign withdraw = ack & ~done_sync & ~req_sync;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      turn_q <= 1'b0;
      ack    <= 1'b0;
    end else begin
      open_q <= (closed & ~req_sync & ~done_sync) | (open_q & ~req_sync);
      turn_q <= accept;
      ack    <= turn_q | (ack & ~complete & ~withdraw);
    end
  end

  // Copy and unread flag
  // An unread snapshot is sent again without a copy, so a readout dropped
  // by a clk_pm reset loses no counts. The copy is one cycle ahead of ack
  // and is written at the edge that raises it.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      copy     <= 1'b0;
      unread_q <= 1'b0;
    end else begin
      copy     <= accept & ~unread_q;
      unread_q <= (unread_q | accept) & ~complete;
    end
  end

endmodule
