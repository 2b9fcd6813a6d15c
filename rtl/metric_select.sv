// ----------------------------------------------------------------------
// metric_select.sv
// Pattern metrics and minimum of 2U patterns
// ----------------------------------------------------------------------

module metric_select #(
  parameter int U = 8
) (
  input  logic              clk_core,
  input  logic              scan_en,
  input  logic              lookup_load,
  input  logic              metric_load,
  input  logic              first_load,
  input  logic              second_load,
  input  logic              winner_load,
  input  logic              second_batch,
  input  logic              hard_mode,
  input  logic [U-1:0]      pattern_valid,
  input  logic [U-1:0]      enable_a,
  input  logic [U-1:0][6:0] position_a,
  input  logic [U-1:0][2:0] magnitude_a,
  input  logic [U-1:0]      enable_b,
  input  logic [U-1:0][6:0] position_b,
  input  logic [U-1:0][2:0] magnitude_b,
  input  logic [3:0][2:0]   lrp_magnitude,
  output logic              winner_valid,
  output logic              winner_enable_a,
  output logic [6:0]        winner_position_a,
  output logic              winner_enable_b,
  output logic [6:0]        winner_position_b,
  output logic [3:0]        winner_lrp_flips
);

  typedef struct packed {
    logic       enable_a;
    logic [6:0] position_a;
    logic       enable_b;
    logic [6:0] position_b;
    logic [3:0] lrp_flips;
  } flips_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] metric;
    logic       enable_a;
    logic [6:0] position_a;
    logic       enable_b;
    logic [6:0] position_b;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] metric;
    flips_t     flips;
  } candidate_t;

  // Test flips of pattern j, Gray code over the LRPs
  function automatic logic [3:0] test_flips(input int j);
    return 4'(j ^ (j >> 1));
  endfunction

  // Invalid patterns rank above every metric
  function automatic logic [6:0] rank(input logic valid, input logic [5:0] metric);
    return valid ? {1'b0, metric} : 7'h7f;
  endfunction

  // ====================================================================
  // Lookup stage
  // ====================================================================

  // T and B are summed without cancelling positions found in both. Such
  // a pattern never wins, because a pattern of lower number reaches the
  // same flips without overlap at no higher metric.
  logic              clk_lookup;
  logic [U-1:0]      lookup_valid;
  logic [U-1:0]      lookup_enable_a;
  logic [U-1:0]      lookup_enable_b;
  logic              lookup_second_batch;
  logic [U-1:0][2:0] lookup_magnitude_a;
  logic [U-1:0][2:0] lookup_magnitude_b;
  logic [U-1:0][6:0] lookup_position_a;
  logic [U-1:0][6:0] lookup_position_b;

  clock_gate u_gate_lookup (
    .clk       (clk_core),
    .enable    (lookup_load),
    .scan_en   (scan_en),
    .gated_clk (clk_lookup)
  );

  always_ff @(posedge clk_lookup) begin
    lookup_second_batch <= second_batch;
  end

  for (genvar k = 0; k < U; k++) begin : g_lookup
    logic hard_excluded;

    assign hard_excluded = hard_mode && (second_batch || (k != 0));

    always_ff @(posedge clk_lookup) begin
      lookup_valid[k]       <= pattern_valid[k] && !hard_excluded;
      lookup_enable_a[k]    <= enable_a[k];
      lookup_enable_b[k]    <= enable_b[k];
      lookup_magnitude_a[k] <= magnitude_a[k];
      lookup_magnitude_b[k] <= magnitude_b[k];
      lookup_position_a[k]  <= position_a[k];
      lookup_position_b[k]  <= position_b[k];
    end
  end

  // ====================================================================
  // Metric stage
  // ====================================================================

  logic             clk_metric;
  entry_t [U-1:0]   metric_entry;

  clock_gate u_gate_metric (
    .clk       (clk_core),
    .enable    (metric_load),
    .scan_en   (scan_en),
    .gated_clk (clk_metric)
  );

  for (genvar k = 0; k < U; k++) begin : g_metric
    logic [3:0] flips;
    logic [5:0] sum;

    assign flips = lookup_second_batch ? test_flips(U + k) : test_flips(k);

    always_comb begin
      sum = 6'(lookup_enable_a[k] ? lookup_magnitude_a[k] : 3'd0);
      sum = sum + 6'(lookup_enable_b[k] ? lookup_magnitude_b[k] : 3'd0);
      for (int b = 0; b < 4; b++) begin
        sum = sum + 6'(flips[b] ? lrp_magnitude[b] : 3'd0);
      end
    end

    always_ff @(posedge clk_metric) begin
      metric_entry[k].valid      <= lookup_valid[k];
      metric_entry[k].metric     <= sum;
      metric_entry[k].enable_a   <= lookup_enable_a[k];
      metric_entry[k].position_a <= lookup_position_a[k];
      metric_entry[k].enable_b   <= lookup_enable_b[k];
      metric_entry[k].position_b <= lookup_position_b[k];
    end
  end

  // ====================================================================
  // Minimum of U
  // ====================================================================

  // Every pair is compared at once, and a lower unit wins a tie because
  // it holds the lower pattern number. The second batch is in this stage
  // when second_load is set.
  logic [U-1:0] wins;
  candidate_t   batch_minimum;

  always_comb begin
    for (int i = 0; i < U; i++) begin
      wins[i] = 1'b1;
      for (int k = 0; k < U; k++) begin
        if (k < i) begin
          wins[i] = wins[i] && (rank(metric_entry[i].valid, metric_entry[i].metric) < rank(metric_entry[k].valid, metric_entry[k].metric));
        end else if (k > i) begin
          wins[i] = wins[i] && (rank(metric_entry[i].valid, metric_entry[i].metric) <= rank(metric_entry[k].valid, metric_entry[k].metric));
        end
      end
    end
  end

  always_comb begin
    batch_minimum = '0;
    for (int i = 0; i < U; i++) begin
      if (wins[i]) begin
        batch_minimum.valid            = batch_minimum.valid | metric_entry[i].valid;
        batch_minimum.metric           = batch_minimum.metric | metric_entry[i].metric;
        batch_minimum.flips.enable_a   = batch_minimum.flips.enable_a | metric_entry[i].enable_a;
        batch_minimum.flips.position_a = batch_minimum.flips.position_a | metric_entry[i].position_a;
        batch_minimum.flips.enable_b   = batch_minimum.flips.enable_b | metric_entry[i].enable_b;
        batch_minimum.flips.position_b = batch_minimum.flips.position_b | metric_entry[i].position_b;
        batch_minimum.flips.lrp_flips  = batch_minimum.flips.lrp_flips | (second_load ? test_flips(U + i) : test_flips(i));
      end
    end
  end

  logic       clk_first;
  logic       clk_second;
  candidate_t first_minimum;
  candidate_t second_minimum;

  clock_gate u_gate_first (
    .clk       (clk_core),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (clk_first)
  );

  clock_gate u_gate_second (
    .clk       (clk_core),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (clk_second)
  );

  always_ff @(posedge clk_first) begin
    first_minimum <= batch_minimum;
  end

  always_ff @(posedge clk_second) begin
    second_minimum <= batch_minimum;
  end

  // ====================================================================
  // Minimum of two
  // ====================================================================

  logic       clk_winner;
  logic       take_second;
  flips_t     winner;

  clock_gate u_gate_winner (
    .clk       (clk_core),
    .enable    (winner_load),
    .scan_en   (scan_en),
    .gated_clk (clk_winner)
  );

  assign take_second = rank(second_minimum.valid, second_minimum.metric) < rank(first_minimum.valid, first_minimum.metric);

  always_ff @(posedge clk_winner) begin
    winner_valid <= take_second ? second_minimum.valid : first_minimum.valid;
    winner       <= take_second ? second_minimum.flips : first_minimum.flips;
  end

  assign winner_enable_a   = winner.enable_a;
  assign winner_position_a = winner.position_a;
  assign winner_enable_b   = winner.enable_b;
  assign winner_position_b = winner.position_b;
  assign winner_lrp_flips  = winner.lrp_flips;

endmodule
