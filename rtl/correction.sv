// ----------------------------------------------------------------------
// correction.sv
// Flip mask, corrected hard bits and dec_ registers
// ----------------------------------------------------------------------

module correction (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_en,
  input  logic            copy_load,
  input  logic            hold_load,
  input  logic            output_load,
  input  logic [127:0]    hard_bits,
  input  logic            bypass,
  input  logic            start,
  input  logic [3:0][6:0] lrp_position,
  input  logic            winner_valid,
  input  logic            winner_enable_a,
  input  logic [6:0]      winner_position_a,
  input  logic            winner_enable_b,
  input  logic [6:0]      winner_position_b,
  input  logic [3:0]      winner_lrp_flips,
  output logic [127:0]    dec_data,
  output logic            dec_valid,
  output logic            dec_start,
  output logic            dec_fail,
  output logic [2:0]      dec_flips
);

  // ====================================================================
  // Hard-bit copies
  // ====================================================================

  logic         clk_copy;
  logic         clk_hold;
  logic [127:0] copy_bits;
  logic [127:0] hold_bits;

  clock_gate u_gate_copy (
    .clk       (clk_core),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (clk_copy)
  );

  clock_gate u_gate_hold (
    .clk       (clk_core),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_copy) begin
    copy_bits <= hard_bits;
  end

  always_ff @(posedge clk_hold) begin
    hold_bits <= copy_bits;
  end

  // ====================================================================
  // Flip mask
  // ====================================================================

  logic         apply;
  logic [127:0] flip_mask;
  logic [2:0]   flip_count;

  assign apply = winner_valid && !bypass;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      flip_mask[i] = winner_enable_a && (winner_position_a == 7'(i));
      flip_mask[i] = flip_mask[i] || (winner_enable_b && (winner_position_b == 7'(i)));
      for (int b = 0; b < 4; b++) begin
        flip_mask[i] = flip_mask[i] || (winner_lrp_flips[b] && (lrp_position[b] == 7'(i)));
      end
    end
  end

  always_comb begin
    flip_count = 3'(winner_enable_a) + 3'(winner_enable_b);
    for (int b = 0; b < 4; b++) begin
      flip_count = flip_count + 3'(winner_lrp_flips[b]);
    end
  end

  // ====================================================================
  // Output registers
  // ====================================================================

  logic clk_output;

  clock_gate u_gate_output (
    .clk       (clk_core),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  always_ff @(posedge clk_output) begin
    dec_data <= hold_bits ^ (flip_mask & {128{apply}});
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dec_valid <= 1'b0;
      dec_start <= 1'b0;
      dec_fail  <= 1'b0;
      dec_flips <= '0;
    end else begin
      dec_valid <= output_load;
      dec_start <= output_load && start;
      dec_fail  <= output_load && !bypass && !winner_valid;
      dec_flips <= (output_load && apply) ? flip_count : 3'd0;
    end
  end

endmodule
