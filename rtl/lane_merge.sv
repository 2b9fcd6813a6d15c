// ----------------------------------------------------------------------
// lane_merge.sv
// Merge and output register of one lane
// ----------------------------------------------------------------------

module lane_merge (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   dec_valid,
  input  logic [1:0]   dec_fail,
  input  logic [1:0][127:0] dec_data,
  output logic [127:0] out_data,
  output logic         out_fail
);

  logic data_clk;

  // Output data, held while neither partition presents a result
  clock_gate u_gate_data (
    .clk       (clk_core),
    .enable    (dec_valid[0] | dec_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= dec_valid[0] ? dec_data[0] : dec_data[1];
  end

  // The partitions hold dec_fail at 0 without a result
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_fail <= 1'b0;
    end else begin
      out_fail <= dec_fail[0] | dec_fail[1];
    end
  end

endmodule
