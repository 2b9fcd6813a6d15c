// ----------------------------------------------------------------------
// pm_readout.sv
// Counter readout stream in clk_pm
// ----------------------------------------------------------------------

module pm_readout (
  input  logic        clk_pm,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        pm_req,
  output logic        pm_ready,
  output logic        pm_valid,
  output logic        pm_last,
  output logic [15:0] pm_data,
  output logic        req,
  output logic        done,
  input  logic        ack,
  input  logic [95:0] snapshot
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    STREAM,
    CLOSE
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        ack_sync;
  logic        take;
  logic        capture;
  logic        advance;
  logic        finish;
  logic        close;
  logic [2:0]  word_q;
  logic [79:0] shift_q;
  logic        shift_clk;

  // Acknowledge from clk_core
  // This synchronizer follows the core reset alone. A clk_pm reset must
  // not hide an ack that the core still holds.
  synchronizer u_ack_sync (
    .clk      (clk_pm),
    .rst_n    (core_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // Transfer steps
  assign take    = (state_q == IDLE) & pm_req & pm_ready;
  assign capture = (state_q == REQUEST) & ack_sync;
  assign advance = (state_q == STREAM) & ~pm_last;
  assign finish  = (state_q == STREAM) & pm_last;
  assign close   = (state_q == CLOSE) & ~ack_sync;

  always_comb begin
    state_next = state_q;
    if (take) begin
      state_next = REQUEST;
    end
    if (capture) begin
      state_next = STREAM;
    end
    if (finish) begin
      state_next = CLOSE;
    end
    if (close) begin
      state_next = IDLE;
    end
  end

  // Handshake and port control
  // done rises at the edge where the last word is taken, so a clk_pm
  // reset before that edge leaves the snapshot unread. req stays low for
  // at least one clk_pm cycle between transfers, several clk_core cycles,
  // which the core needs to see before it opens again.
  always_ff @(posedge clk_pm or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      req      <= 1'b0;
      done     <= 1'b0;
      pm_ready <= 1'b0;
      pm_valid <= 1'b0;
      pm_last  <= 1'b0;
      word_q   <= 3'd0;
    end else begin
      state_q  <= state_next;
      req      <= take | (req & ~close);
      done     <= finish | (done & ~close);
      pm_ready <= ((state_q == IDLE) & ~take & ~ack_sync) | close;
      pm_valid <= capture | advance;
      pm_last  <= advance & (word_q == 3'd4);
      word_q   <= capture ? 3'd0 : word_q + {2'b00, advance};
    end
  end

  // Snapshot words
  // The snapshot is held in clk_core from the copy until done, and is
  // taken here only once the synchronized ack is high.
  always_ff @(posedge clk_pm or negedge rst_n) begin
    if (!rst_n) begin
      pm_data <= '0;
    end else if (capture) begin
      pm_data <= snapshot[15:0];
    end else if (advance) begin
      pm_data <= shift_q[15:0];
    end else begin
      pm_data <= '0;
    end
  end

  clock_gate u_gate_shift (
    .clk       (clk_pm),
    .enable    (capture | advance),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (capture) begin
      shift_q <= snapshot[95:16];
    end else begin
      shift_q <= {16'd0, shift_q[79:16]};
    end
  end

endmodule
