// ----------------------------------------------------------------------
// lrp_search.sv
// Least reliable positions of a codeword
// ----------------------------------------------------------------------

module lrp_search #(
  parameter int KEEP = 4
) (
  input  logic                  clk_core,
  input  logic                  scan_en,
  input  logic [63:0][2:0]      rx_mag,
  input  logic                  rx_valid,
  input  logic                  stage1_valid,
  input  logic                  stage2_valid,
  input  logic                  stage2_first,
  output logic [KEEP-1:0][6:0]  lrp_pos,
  output logic [KEEP-1:0][2:0]  lrp_mag
);

  // Stage 1: groups of eight positions
  logic [7:0][KEEP-1:0][2:0] group_mag;
  logic [7:0][KEEP-1:0][2:0] group_pos;
  logic [7:0][KEEP-1:0][2:0] group_mag_q;
  logic [7:0][KEEP-1:0][2:0] group_pos_q;
  logic [7:0][2:0]           local_pos;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      local_pos[i] = i[2:0];
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    lrp_merge #(
      .LISTS    (8),
      .LENGTH   (1),
      .KEEP     (KEEP),
      .POS_BITS (3)
    ) u_merge (
      .in_mag  (rx_mag[8*g+7:8*g]),
      .in_pos  (local_pos),
      .out_mag (group_mag[g]),
      .out_pos (group_pos[g])
    );
  end

  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk       (clk_core),
    .enable    (rx_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    group_mag_q <= group_mag;
    group_pos_q <= group_pos;
  end

  // Stage 2: quarters of 32 positions
  logic [1:0][KEEP-1:0][2:0] quarter_mag;
  logic [1:0][KEEP-1:0][4:0] quarter_pos;
  logic [1:0][KEEP-1:0][2:0] quarter_mag_q;
  logic [1:0][KEEP-1:0][4:0] quarter_pos_q;

  for (genvar h = 0; h < 2; h++) begin : g_quarter
    logic [3:0][KEEP-1:0][4:0] list_pos;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < KEEP; i++) begin
          list_pos[p][i] = {p[1:0], group_pos_q[4*h+p][i]};
        end
      end
    end

    lrp_merge #(
      .LISTS    (4),
      .LENGTH   (KEEP),
      .KEEP     (KEEP),
      .POS_BITS (5)
    ) u_merge (
      .in_mag  (group_mag_q[4*h+3:4*h]),
      .in_pos  (list_pos),
      .out_mag (quarter_mag[h]),
      .out_pos (quarter_pos[h])
    );
  end

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk       (clk_core),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    quarter_mag_q <= quarter_mag;
    quarter_pos_q <= quarter_pos;
  end

  // Half-word 0 is merged in its spare cycle and held for half-word 1
  logic [1:0][KEEP-1:0][5:0] half_list_pos;
  logic [KEEP-1:0][2:0]      half_mag;
  logic [KEEP-1:0][5:0]      half_pos;
  logic [KEEP-1:0][2:0]      half_mag_q;
  logic [KEEP-1:0][5:0]      half_pos_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < KEEP; i++) begin
        half_list_pos[p][i] = {p[0], quarter_pos_q[p][i]};
      end
    end
  end

  lrp_merge #(
    .LISTS    (2),
    .LENGTH   (KEEP),
    .KEEP     (KEEP),
    .POS_BITS (6)
  ) u_half_merge (
    .in_mag  (quarter_mag_q),
    .in_pos  (half_list_pos),
    .out_mag (half_mag),
    .out_pos (half_pos)
  );

  logic half_clk;
  logic half_load;

  assign half_load = stage2_valid & stage2_first;

  clock_gate u_half_gate (
    .clk       (clk_core),
    .enable    (half_load),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_mag_q <= half_mag;
    half_pos_q <= half_pos;
  end

  // Stage 3: held half-word 0 and both quarters of half-word 1
  logic [2:0][KEEP-1:0][2:0] final_list_mag;
  logic [2:0][KEEP-1:0][6:0] final_list_pos;
  logic [KEEP-1:0][2:0]      final_mag;
  logic [KEEP-1:0][6:0]      final_pos;

  always_comb begin
    for (int i = 0; i < KEEP; i++) begin
      final_list_mag[0][i] = half_mag_q[i];
      final_list_pos[0][i] = {1'b0, half_pos_q[i]};
      for (int p = 0; p < 2; p++) begin
        final_list_mag[p+1][i] = quarter_mag_q[p][i];
        final_list_pos[p+1][i] = {1'b1, p[0], quarter_pos_q[p][i]};
      end
    end
  end

  lrp_merge #(
    .LISTS    (3),
    .LENGTH   (KEEP),
    .KEEP     (KEEP),
    .POS_BITS (7)
  ) u_final_merge (
    .in_mag  (final_list_mag),
    .in_pos  (final_list_pos),
    .out_mag (final_mag),
    .out_pos (final_pos)
  );

  logic stage3_clk;
  logic stage3_load;

  assign stage3_load = stage2_valid & ~stage2_first;

  clock_gate u_stage3_gate (
    .clk       (clk_core),
    .enable    (stage3_load),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    lrp_mag <= final_mag;
    lrp_pos <= final_pos;
  end

endmodule
