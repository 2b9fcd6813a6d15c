// ----------------------------------------------------------------------
// syndrome_calc.sv
// Syndromes S1, S3 and parity over two half-words
// ----------------------------------------------------------------------

module syndrome_calc
  import gf_pkg::*;
(
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic [63:0] rx_hard,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        stage1_valid,
  input  logic        stage1_first,
  output gf_t         syn_s1,
  output gf_t         syn_s3,
  output logic        syn_parity
);

  // Column masks of one half-word, bit k of alpha^i and alpha^3i
  function automatic logic [M-1:0][63:0] make_masks(input int power);
    logic [M-1:0][63:0] masks;
    gf_t column;
    for (int i = 0; i < 64; i++) begin
      column = EXP_TABLE[(power * i) % ORDER];
      for (int k = 0; k < M; k++) begin
        masks[k][i] = column[k];
      end
    end
    return masks;
  endfunction

  localparam logic [M-1:0][63:0] MASK_S1 = make_masks(1);
  localparam logic [M-1:0][63:0] MASK_S3 = make_masks(3);

  // Half-word 1 is scaled by alpha^64 for S1 and alpha^192 = alpha^65 for S3
  localparam gf_t SCALE_S1 = EXP_TABLE[64];
  localparam gf_t SCALE_S3 = EXP_TABLE[65];

  logic [63:0] bits;
  gf_t         half_s1;
  gf_t         half_s3;
  logic        half_parity;
  gf_t         sum_s1;
  gf_t         sum_s3;
  logic        sum_parity;

  // Position 127 has no column
  assign bits = {rx_hard[63] & rx_first, rx_hard[62:0]};

  always_comb begin
    for (int k = 0; k < M; k++) begin
      half_s1[k] = ^(bits & MASK_S1[k]);
      half_s3[k] = ^(bits & MASK_S3[k]);
    end
  end

  assign half_parity = ^rx_hard;

  // Accumulate over the codeword
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk       (clk_core),
    .enable    (rx_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rx_first) begin
      sum_s1     <= half_s1;
      sum_s3     <= half_s3;
      sum_parity <= half_parity;
    end else begin
      sum_s1     <= sum_s1 ^ gf_mul(half_s1, SCALE_S1);
      sum_s3     <= sum_s3 ^ gf_mul(half_s3, SCALE_S3);
      sum_parity <= sum_parity ^ half_parity;
    end
  end

  // Hold for the pattern stage
  logic syn_clk;
  logic syn_load;

  assign syn_load = stage1_valid & ~stage1_first;

  clock_gate u_syn_gate (
    .clk       (clk_core),
    .enable    (syn_load),
    .scan_en   (scan_en),
    .gated_clk (syn_clk)
  );

  always_ff @(posedge syn_clk) begin
    syn_s1     <= sum_s1;
    syn_s3     <= sum_s3;
    syn_parity <= sum_parity;
  end

endmodule
