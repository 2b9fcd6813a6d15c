// ----------------------------------------------------------------------
// pattern_syndromes.sv
// LRP columns and test pattern syndromes
// ----------------------------------------------------------------------

module pattern_syndromes
  import gf_pkg::*;
#(
  parameter int U = 8,
  parameter int L = 4
) (
  input  logic                clk_core,
  input  logic                scan_en,
  input  logic                stage3_valid,
  input  logic                stage4_valid,
  input  logic [L-1:0][6:0]   lrp_pos,
  input  logic [L-1:0][2:0]   lrp_mag,
  input  gf_t                 syn_s1,
  input  gf_t                 syn_s3,
  input  logic                syn_parity,
  output logic [2*U-1:0][6:0] ps_s1,
  output logic [2*U-1:0][6:0] ps_s3,
  output logic [2*U-1:0]      ps_parity,
  output logic [3:0][6:0]     ps_lrp_pos,
  output logic [3:0][2:0]     ps_lrp_mag
);

  localparam int PATTERNS = 2 * U;

  // Columns alpha^p and alpha^3p, none at position 127
  function automatic logic [ORDER:0][M-1:0] make_columns(input int power);
    logic [ORDER:0][M-1:0] columns;
    for (int i = 0; i < ORDER; i++) begin
      columns[i] = EXP_TABLE[(power * i) % ORDER];
    end
    columns[ORDER] = '0;
    return columns;
  endfunction

  localparam logic [ORDER:0][M-1:0] COLUMN_S1 = make_columns(1);
  localparam logic [ORDER:0][M-1:0] COLUMN_S3 = make_columns(3);

  // Flipped LRPs of pattern j, Gray code j ^ (j >> 1)
  function automatic logic [PATTERNS-1:0][L-1:0] make_flips();
    logic [PATTERNS-1:0][L-1:0] table_out;
    for (int j = 0; j < PATTERNS; j++) begin
      table_out[j] = L'(j ^ (j >> 1));
    end
    return table_out;
  endfunction

  localparam logic [PATTERNS-1:0][L-1:0] FLIPS = make_flips();

  // Stage 4: column lookup
  logic [L-1:0][6:0] column_s1_q;
  logic [L-1:0][6:0] column_s3_q;
  gf_t               base_s1_q;
  gf_t               base_s3_q;
  logic              base_parity_q;
  logic              stage4_clk;

  clock_gate u_stage4_gate (
    .clk       (clk_core),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    for (int b = 0; b < L; b++) begin
      column_s1_q[b] <= COLUMN_S1[lrp_pos[b]];
      column_s3_q[b] <= COLUMN_S3[lrp_pos[b]];
    end
    base_s1_q     <= syn_s1;
    base_s3_q     <= syn_s3;
    base_parity_q <= syn_parity;
  end

  // Stage 5: pattern sums
  logic [PATTERNS-1:0][6:0] pattern_s1;
  logic [PATTERNS-1:0][6:0] pattern_s3;
  logic [PATTERNS-1:0]      pattern_parity;

  always_comb begin
    for (int j = 0; j < PATTERNS; j++) begin
      pattern_s1[j]     = base_s1_q;
      pattern_s3[j]     = base_s3_q;
      pattern_parity[j] = base_parity_q ^ (^FLIPS[j]);
      for (int b = 0; b < L; b++) begin
        if (FLIPS[j][b]) begin
          pattern_s1[j] = pattern_s1[j] ^ column_s1_q[b];
          pattern_s3[j] = pattern_s3[j] ^ column_s3_q[b];
        end
      end
    end
  end

  // Output register
  logic [L-1:0][6:0] out_pos_q;
  logic [L-1:0][2:0] out_mag_q;
  logic              out_clk;

  clock_gate u_out_gate (
    .clk       (clk_core),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ps_s1      <= pattern_s1;
    ps_s3      <= pattern_s3;
    ps_parity  <= pattern_parity;
    out_pos_q  <= lrp_pos;
    out_mag_q  <= lrp_mag;
  end

  // Slot 3 stays 0 with three LRPs
  always_comb begin
    ps_lrp_pos = '0;
    ps_lrp_mag = '0;
    for (int b = 0; b < L; b++) begin
      ps_lrp_pos[b] = out_pos_q[b];
      ps_lrp_mag[b] = out_mag_q[b];
    end
  end

endmodule
