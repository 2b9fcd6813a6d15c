// ----------------------------------------------------------------------
// perf_counters.sv
// Corrected-bit and failure counters with snapshot
// ----------------------------------------------------------------------

module perf_counters (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0][2:0] dec_flips,
  input  logic [7:0]      dec_fail,
  input  logic            copy,
  input  logic            preset,
  input  logic [47:0]     preset_corrected,
  input  logic [47:0]     preset_failure,
  output logic [95:0]     snapshot
);

  logic [3:0][2:0] lane_flips_q;
  logic [3:0]      lane_fail_q;
  logic [4:0]      flips_increment_q;
  logic [2:0]      fail_increment_q;
  logic [47:0]     corrected_count;
  logic [47:0]     failure_count;
  logic            snapshot_clk;

  // Lane results
  // The partitions hold dec_flips and dec_fail at 0 without a result, and
  // they are in reset while the core is, so neither stage needs a reset.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      lane_flips_q[k] <= dec_flips[k] | dec_flips[k+4];
      lane_fail_q[k]  <= dec_fail[k] | dec_fail[k+4];
    end
  end

  // Increments
  always_ff @(posedge clk_core) begin
    flips_increment_q <= ({2'b00, lane_flips_q[0]} + {2'b00, lane_flips_q[1]})
                       + ({2'b00, lane_flips_q[2]} + {2'b00, lane_flips_q[3]});
    fail_increment_q  <= ({2'b00, lane_fail_q[0]} + {2'b00, lane_fail_q[1]})
                       + ({2'b00, lane_fail_q[2]} + {2'b00, lane_fail_q[3]});
  end

  // Counters
  saturating_counter u_corrected (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .increment    (flips_increment_q),
    .restart      (copy),
    .preset       (preset),
    .preset_value (preset_corrected),
    .count        (corrected_count)
  );

  saturating_counter u_failure (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .increment    ({2'b00, fail_increment_q}),
    .restart      (copy),
    .preset       (preset),
    .preset_value (preset_failure),
    .count        (failure_count)
  );

  // Snapshot, kept through a core reset
  clock_gate u_gate_snapshot (
    .clk       (clk_core),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {failure_count, corrected_count};
  end

endmodule
