// ----------------------------------------------------------------------
// chase_front.sv
// Input, syndromes, LRP search and pattern syndromes
// ----------------------------------------------------------------------

module chase_front #(
  parameter int U = 8
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic [255:0]        cw_llr,
  input  logic                cw_valid,
  input  logic                cw_first,
  input  logic                cw_start,
  input  logic [1:0]          cw_mode,
  output logic [255:0]        rx_llr,
  output logic                rx_valid,
  output logic                rx_first,
  output logic                ps_valid,
  output logic                ps_start,
  output logic [1:0]          ps_mode,
  output logic [2*U-1:0][6:0] ps_s1,
  output logic [2*U-1:0][6:0] ps_s3,
  output logic [2*U-1:0]      ps_parity,
  output logic [3:0][6:0]     ps_lrp_pos,
  output logic [3:0][2:0]     ps_lrp_mag
);

  localparam int L = (U == 4) ? 3 : 4;

  // Pin registers
  logic       rx_start;
  logic [1:0] rx_mode;

  cw_rx u_rx (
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
    .rx_start   (rx_start),
    .rx_mode    (rx_mode)
  );

  logic [63:0]      rx_hard;
  logic [63:0][2:0] rx_mag;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      rx_hard[i] = rx_llr[4*i+3];
      rx_mag[i]  = rx_llr[4*i+2 -: 3];
    end
  end

  // Stage valids
  logic stage1_valid;
  logic stage1_first;
  logic stage2_valid;
  logic stage2_first;
  logic stage3_valid;
  logic stage4_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      ps_valid     <= 1'b0;
    end else begin
      stage1_valid <= rx_valid;
      stage1_first <= rx_first;
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage3_valid <= stage2_valid & ~stage2_first;
      stage4_valid <= stage3_valid;
      ps_valid     <= stage4_valid;
    end
  end

  // Start and mode, moved once per codeword
  logic       start_a;
  logic [1:0] mode_a;
  logic       start_b;
  logic [1:0] mode_b;

  always_ff @(posedge clk_core) begin
    if (rx_valid & ~rx_first) begin
      start_a <= rx_start;
      mode_a  <= rx_mode;
    end
    if (stage2_valid & ~stage2_first) begin
      start_b <= start_a;
      mode_b  <= mode_a;
    end
    if (stage4_valid) begin
      ps_start <= start_b;
      ps_mode  <= mode_b;
    end
  end

  // Syndromes
  gf_pkg::gf_t syn_s1;
  gf_pkg::gf_t syn_s3;
  logic        syn_parity;

  syndrome_calc u_syndrome (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .rx_hard      (rx_hard),
    .rx_valid     (rx_valid),
    .rx_first     (rx_first),
    .stage1_valid (stage1_valid),
    .stage1_first (stage1_first),
    .syn_s1       (syn_s1),
    .syn_s3       (syn_s3),
    .syn_parity   (syn_parity)
  );

  // LRP search
  logic [L-1:0][6:0] lrp_pos;
  logic [L-1:0][2:0] lrp_mag;

  lrp_search #(
    .KEEP (L)
  ) u_lrp (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .rx_mag       (rx_mag),
    .rx_valid     (rx_valid),
    .stage1_valid (stage1_valid),
    .stage2_valid (stage2_valid),
    .stage2_first (stage2_first),
    .lrp_pos      (lrp_pos),
    .lrp_mag      (lrp_mag)
  );

  // Pattern syndromes
  pattern_syndromes #(
    .U (U),
    .L (L)
  ) u_patterns (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .stage3_valid (stage3_valid),
    .stage4_valid (stage4_valid),
    .lrp_pos      (lrp_pos),
    .lrp_mag      (lrp_mag),
    .syn_s1       (syn_s1),
    .syn_s3       (syn_s3),
    .syn_parity   (syn_parity),
    .ps_s1        (ps_s1),
    .ps_s3        (ps_s3),
    .ps_parity    (ps_parity),
    .ps_lrp_pos   (ps_lrp_pos),
    .ps_lrp_mag   (ps_lrp_mag)
  );

endmodule
