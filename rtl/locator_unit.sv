// ----------------------------------------------------------------------
// locator_unit.sv
// Closed-form double-error locator with parity completion
// ----------------------------------------------------------------------

module locator_unit
  import gf_pkg::*;
(
  input  logic       clk_core,
  input  logic       scan_en,
  input  logic [3:0] load,
  input  gf_t        s1,
  input  gf_t        s3,
  input  logic       parity,
  output logic       valid,
  output logic       enable_a,
  output logic [6:0] position_a,
  output logic       enable_b,
  output logic [6:0] position_b
);

  // ====================================================================
  // Constant tables
  // ====================================================================

  localparam logic [6:0] EDGE_POSITION = 7'd127;

  function automatic logic [ORDER:0][M-1:0] make_inverse_cube_table();
    logic [ORDER:0][M-1:0] table_out;
    int exponent;
    table_out = '0;
    for (int x = 1; x <= ORDER; x++) begin
      exponent = (3 * (ORDER - int'(LOG_TABLE[x]))) % ORDER;
      table_out[x] = EXP_TABLE[exponent];
    end
    return table_out;
  endfunction

  function automatic gf_t half_trace_of(input gf_t a);
    gf_t power;
    gf_t sum;
    power = a;
    sum = a;
    for (int i = 0; i < 3; i++) begin
      power = gf_sq(gf_sq(power));
      sum = sum ^ power;
    end
    return sum;
  endfunction

  function automatic logic trace_of(input gf_t a);
    gf_t power;
    gf_t sum;
    power = a;
    sum = a;
    for (int i = 1; i < M; i++) begin
      power = gf_sq(power);
      sum = sum ^ power;
    end
    return sum[0];
  endfunction

  function automatic logic [M-1:0][M-1:0] make_half_trace_basis();
    logic [M-1:0][M-1:0] basis;
    for (int k = 0; k < M; k++) begin
      basis[k] = half_trace_of(gf_t'(1 << k));
    end
    return basis;
  endfunction

  function automatic logic [M-1:0] make_trace_mask();
    logic [M-1:0] mask;
    for (int k = 0; k < M; k++) begin
      mask[k] = trace_of(gf_t'(1 << k));
    end
    return mask;
  endfunction

  localparam logic [ORDER:0][M-1:0] INVERSE_CUBE_TABLE = make_inverse_cube_table();
  localparam logic [M-1:0][M-1:0]   HALF_TRACE_BASIS   = make_half_trace_basis();
  localparam logic [M-1:0]          TRACE_MASK         = make_trace_mask();

  // ====================================================================
  // Stage 1: S1^3 + S3 and S1^-3
  // ====================================================================

  logic clk_stage1;
  gf_t  s1_cube;
  gf_t  stage1_s1;
  gf_t  stage1_discriminant;
  gf_t  stage1_inverse_cube;
  logic stage1_s1_zero;
  logic stage1_s3_zero;
  logic stage1_parity;

  clock_gate u_gate_stage1 (
    .clk       (clk_core),
    .enable    (load[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage1)
  );

  assign s1_cube = gf_mul(gf_sq(s1), s1);

  always_ff @(posedge clk_stage1) begin
    stage1_s1           <= s1;
    stage1_discriminant <= s1_cube ^ s3;
    stage1_inverse_cube <= INVERSE_CUBE_TABLE[s1];
    stage1_s1_zero      <= (s1 == '0);
    stage1_s3_zero      <= (s3 == '0);
    stage1_parity       <= parity;
  end

  // ====================================================================
  // Stage 2: c, Tr(c) and half-trace root y0
  // ====================================================================

  logic         clk_stage2;
  gf_t          quotient;
  logic [M-1:1] root;
  gf_t          stage2_s1;
  logic [M-1:1] stage2_root;
  logic         stage2_trace;
  logic         stage2_s1_zero;
  logic         stage2_s3_zero;
  logic         stage2_discriminant_zero;
  logic         stage2_parity;

  clock_gate u_gate_stage2 (
    .clk       (clk_core),
    .enable    (load[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage2)
  );

  assign quotient = gf_mul(stage1_discriminant, stage1_inverse_cube);

  // Bit 0 of the half-trace is 0 for every c in this field, so it is not
  // stored.
  always_comb begin
    root = '0;
    for (int k = 0; k < M; k++) begin
      root = root ^ (HALF_TRACE_BASIS[k][M-1:1] & {(M-1){quotient[k]}});
    end
  end

  always_ff @(posedge clk_stage2) begin
    stage2_s1                <= stage1_s1;
    stage2_root              <= root;
    stage2_trace             <= ^(quotient & TRACE_MASK);
    stage2_s1_zero           <= stage1_s1_zero;
    stage2_s3_zero           <= stage1_s3_zero;
    stage2_discriminant_zero <= (stage1_discriminant == '0);
    stage2_parity            <= stage1_parity;
  end

  // ====================================================================
  // Stage 3: error locations and completion
  // ====================================================================

  // With S3 = S1^3 the root is 0, so the single error at S1 appears as
  // the second location and the first location is unused.
  logic clk_stage3;
  gf_t  location_a;
  logic single_error;
  logic double_error;
  logic syndrome_fault;
  gf_t  stage3_location_a;
  gf_t  stage3_location_b;
  logic stage3_valid;
  logic stage3_enable_a;
  logic stage3_edge_a;
  logic stage3_enable_b;
  logic stage3_edge_b;

  clock_gate u_gate_stage3 (
    .clk       (clk_core),
    .enable    (load[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage3)
  );

  assign location_a = gf_mul(stage2_s1, {stage2_root, 1'b0});
  assign single_error = !stage2_s1_zero && stage2_discriminant_zero;
  assign double_error = !stage2_s1_zero && !stage2_discriminant_zero;
  assign syndrome_fault = stage2_s1_zero && !stage2_s3_zero;

  always_ff @(posedge clk_stage3) begin
    stage3_location_a <= location_a;
    stage3_location_b <= location_a ^ stage2_s1;
    stage3_valid      <= !syndrome_fault && !(double_error && (stage2_trace || stage2_parity));
    stage3_enable_a   <= double_error || (single_error && !stage2_parity);
    stage3_edge_a     <= single_error;
    stage3_enable_b   <= !stage2_s1_zero || stage2_parity;
    stage3_edge_b     <= stage2_s1_zero;
  end

  // ====================================================================
  // Stage 4: position logs
  // ====================================================================

  logic clk_stage4;

  clock_gate u_gate_stage4 (
    .clk       (clk_core),
    .enable    (load[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    valid      <= stage3_valid;
    enable_a   <= stage3_enable_a;
    position_a <= stage3_edge_a ? EDGE_POSITION : LOG_TABLE[stage3_location_a];
    enable_b   <= stage3_enable_b;
    position_b <= stage3_edge_b ? EDGE_POSITION : LOG_TABLE[stage3_location_b];
  end

endmodule
