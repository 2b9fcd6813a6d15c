// ----------------------------------------------------------------------
// input_stage.sv
// West-edge input register and deal phase
// ----------------------------------------------------------------------

module input_stage (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic [2047:0] in_llr,
  input  logic          in_valid,
  input  logic          in_start,
  input  logic          in_marker,
  output logic [2047:0] llr_q,
  output logic          codeword_q,
  output logic          packet_q,
  output logic          start_q,
  output logic [1:0]    first,
  output logic [1:0]    second_q
);

  logic phase_q;

  // Input register
  always_ff @(posedge clk_core) begin
    llr_q <= in_llr;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      codeword_q <= 1'b0;
      packet_q   <= 1'b0;
      start_q    <= 1'b0;
    end else begin
      codeword_q <= in_valid & ~in_marker;
      packet_q   <= in_valid & in_marker;
      start_q    <= in_valid & ~in_marker & in_start;
    end
  end

  // Deal phase
  // Phase 0 feeds partitions 0 to 3 and phase 1 partitions 4 to 7. It
  // moves on codeword cycles alone, so a partition never gets two
  // codewords in a row.
  assign first[0] = codeword_q & ~phase_q;
  assign first[1] = codeword_q & phase_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_q  <= 1'b0;
      second_q <= 2'b00;
    end else begin
      phase_q  <= phase_q ^ codeword_q;
      second_q <= first;
    end
  end

endmodule
