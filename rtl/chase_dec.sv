// ----------------------------------------------------------------------
// chase_dec.sv
// Chase decoder partition
// ----------------------------------------------------------------------

module chase_dec #(
  parameter int U = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [255:0] cw_llr,
  input  logic         cw_valid,
  input  logic         cw_first,
  input  logic         cw_start,
  input  logic [1:0]   cw_mode,
  output logic [127:0] dec_data,
  output logic         dec_valid,
  output logic         dec_start,
  output logic         dec_fail,
  output logic [2:0]   dec_flips,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ====================================================================
  // Front: pin registers, syndromes, LRPs, pattern syndromes
  // ====================================================================

  logic [255:0]          rx_llr;
  logic                  rx_valid;
  logic                  rx_first;
  logic                  ps_valid;
  logic                  ps_start;
  logic [1:0]            ps_mode;
  logic [2*U-1:0][6:0]   ps_s1;
  logic [2*U-1:0][6:0]   ps_s3;
  logic [2*U-1:0]        ps_parity;
  logic [3:0][6:0]       ps_lrp_pos;
  logic [3:0][2:0]       ps_lrp_mag;

  chase_front #(
    .U (U)
  ) u_front (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .cw_llr     (cw_llr),
    .cw_valid   (cw_valid),
    .cw_first   (cw_first),
    .cw_start   (cw_start),
    .cw_mode    (cw_mode),
    .rx_llr     (rx_llr),
    .rx_valid   (rx_valid),
    .rx_first   (rx_first),
    .ps_valid   (ps_valid),
    .ps_start   (ps_start),
    .ps_mode    (ps_mode),
    .ps_s1      (ps_s1),
    .ps_s3      (ps_s3),
    .ps_parity  (ps_parity),
    .ps_lrp_pos (ps_lrp_pos),
    .ps_lrp_mag (ps_lrp_mag)
  );

  // ====================================================================
  // Pipeline valids
  // ====================================================================

  // Entry k is set k cycles after ps_valid. Every later stage loads from
  // these, because a codeword's two pattern batches follow each other.
  logic [9:0] pipe_valid;

  assign pipe_valid[0] = ps_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pipe_valid[9:1] <= '0;
    end else begin
      pipe_valid[9:1] <= pipe_valid[8:0];
    end
  end

  // ====================================================================
  // Codeword context
  // ====================================================================

  logic            clk_context_a;
  logic            clk_context_b;
  logic            clk_context_c;
  logic            clk_context_d;
  logic            clk_context_e;
  logic [3:0][6:0] context_a_position;
  logic [3:0][2:0] context_a_magnitude;
  logic [1:0]      context_a_mode;
  logic            context_a_start;
  logic [3:0][6:0] context_b_position;
  logic [3:0][2:0] context_b_magnitude;
  logic [1:0]      context_b_mode;
  logic            context_b_start;
  logic [3:0][2:0] context_c_magnitude;
  logic [3:0][6:0] context_d_position;
  logic            context_d_bypass;
  logic            context_d_start;
  logic [3:0][6:0] context_e_position;
  logic            context_e_bypass;
  logic            context_e_start;

  clock_gate u_gate_context_a (
    .clk       (clk_core),
    .enable    (pipe_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_context_a)
  );

  clock_gate u_gate_context_b (
    .clk       (clk_core),
    .enable    (pipe_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_context_b)
  );

  clock_gate u_gate_context_c (
    .clk       (clk_core),
    .enable    (pipe_valid[4] | pipe_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (clk_context_c)
  );

  clock_gate u_gate_context_d (
    .clk       (clk_core),
    .enable    (pipe_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (clk_context_d)
  );

  clock_gate u_gate_context_e (
    .clk       (clk_core),
    .enable    (pipe_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (clk_context_e)
  );

  always_ff @(posedge clk_context_a) begin
    context_a_position  <= ps_lrp_pos;
    context_a_magnitude <= ps_lrp_mag;
    context_a_mode      <= ps_mode;
    context_a_start     <= ps_start;
  end

  always_ff @(posedge clk_context_b) begin
    context_b_position  <= context_a_position;
    context_b_magnitude <= context_a_magnitude;
    context_b_mode      <= context_a_mode;
    context_b_start     <= context_a_start;
  end

  // Follows context B by one cycle for the second pattern batch
  always_ff @(posedge clk_context_c) begin
    context_c_magnitude <= context_b_magnitude;
  end

  always_ff @(posedge clk_context_d) begin
    context_d_position <= context_b_position;
    context_d_bypass   <= context_b_mode[1];
    context_d_start    <= context_b_start;
  end

  always_ff @(posedge clk_context_e) begin
    context_e_position <= context_d_position;
    context_e_bypass   <= context_d_bypass;
    context_e_start    <= context_d_start;
  end

  // ====================================================================
  // LLR delay line
  // ====================================================================

  logic [511:0]         lookup_llr;
  logic [127:0][2:0]    lookup_magnitude;
  logic [127:0]         lookup_hard;

  llr_buffer u_buffer (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .write_enable (rx_valid),
    .write_data   (rx_llr),
    .read_enable  (pipe_valid[1] | pipe_valid[2]),
    .staging_load (pipe_valid[2]),
    .lookup_load  (pipe_valid[3]),
    .lookup_llr   (lookup_llr)
  );

  for (genvar i = 0; i < 128; i++) begin : g_position
    assign lookup_magnitude[i] = lookup_llr[4*i +: 3];
    assign lookup_hard[i]      = lookup_llr[4*i + 3];
  end

  // ====================================================================
  // Locator units and lookups
  // ====================================================================

  logic [U-1:0]      locator_valid;
  logic [U-1:0]      locator_enable_a;
  logic [U-1:0][6:0] locator_position_a;
  logic [U-1:0][2:0] locator_magnitude_a;
  logic [U-1:0]      locator_enable_b;
  logic [U-1:0][6:0] locator_position_b;
  logic [U-1:0][2:0] locator_magnitude_b;
  logic [3:0]        locator_load;

  for (genvar s = 0; s < 4; s++) begin : g_load
    assign locator_load[s] = pipe_valid[s] | pipe_valid[s+1];
  end

  for (genvar k = 0; k < U; k++) begin : g_unit
    logic       second_batch;
    logic [6:0] s1;
    logic [6:0] s3;
    logic       parity;

    // Each unit has its own copy of pipe_valid[1] to keep the select's
    // fanout out of the first locator stage.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        second_batch <= 1'b0;
      end else begin
        second_batch <= ps_valid;
      end
    end

    // Patterns k and U + k, one cycle apart
    assign s1     = second_batch ? ps_s1[U+k] : ps_s1[k];
    assign s3     = second_batch ? ps_s3[U+k] : ps_s3[k];
    assign parity = second_batch ? ps_parity[U+k] : ps_parity[k];

    locator_unit u_locator (
      .clk_core   (clk_core),
      .scan_en    (scan_en),
      .load       (locator_load),
      .s1         (s1),
      .s3         (s3),
      .parity     (parity),
      .valid      (locator_valid[k]),
      .enable_a   (locator_enable_a[k]),
      .position_a (locator_position_a[k]),
      .enable_b   (locator_enable_b[k]),
      .position_b (locator_position_b[k])
    );

    magnitude_lookup u_lookup_a (
      .magnitudes (lookup_magnitude),
      .position   (locator_position_a[k]),
      .magnitude  (locator_magnitude_a[k])
    );

    magnitude_lookup u_lookup_b (
      .magnitudes (lookup_magnitude),
      .position   (locator_position_b[k]),
      .magnitude  (locator_magnitude_b[k])
    );
  end

  // ====================================================================
  // Metric and select
  // ====================================================================

  logic       winner_valid;
  logic       winner_enable_a;
  logic [6:0] winner_position_a;
  logic       winner_enable_b;
  logic [6:0] winner_position_b;
  logic [3:0] winner_lrp_flips;

  metric_select #(
    .U (U)
  ) u_select (
    .clk_core          (clk_core),
    .scan_en           (scan_en),
    .lookup_load       (pipe_valid[4] | pipe_valid[5]),
    .metric_load       (pipe_valid[5] | pipe_valid[6]),
    .first_load        (pipe_valid[6]),
    .second_load       (pipe_valid[7]),
    .winner_load       (pipe_valid[8]),
    .second_batch      (pipe_valid[5]),
    .hard_mode         (context_b_mode[0]),
    .pattern_valid     (locator_valid),
    .enable_a          (locator_enable_a),
    .position_a        (locator_position_a),
    .magnitude_a       (locator_magnitude_a),
    .enable_b          (locator_enable_b),
    .position_b        (locator_position_b),
    .magnitude_b       (locator_magnitude_b),
    .lrp_magnitude     (context_c_magnitude),
    .winner_valid      (winner_valid),
    .winner_enable_a   (winner_enable_a),
    .winner_position_a (winner_position_a),
    .winner_enable_b   (winner_enable_b),
    .winner_position_b (winner_position_b),
    .winner_lrp_flips  (winner_lrp_flips)
  );

  // ====================================================================
  // Correction and outputs
  // ====================================================================

  correction u_correction (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .copy_load         (pipe_valid[5]),
    .hold_load         (pipe_valid[7]),
    .output_load       (pipe_valid[9]),
    .hard_bits         (lookup_hard),
    .bypass            (context_e_bypass),
    .start             (context_e_start),
    .lrp_position      (context_e_position),
    .winner_valid      (winner_valid),
    .winner_enable_a   (winner_enable_a),
    .winner_position_a (winner_position_a),
    .winner_enable_b   (winner_enable_b),
    .winner_position_b (winner_position_b),
    .winner_lrp_flips  (winner_lrp_flips),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_start         (dec_start),
    .dec_fail          (dec_fail),
    .dec_flips         (dec_flips)
  );

endmodule
