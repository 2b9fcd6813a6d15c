// ----------------------------------------------------------------------
// cw_rx.sv
// Partition input pin registers
// ----------------------------------------------------------------------

module cw_rx (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [255:0] cw_llr,
  input  logic         cw_valid,
  input  logic         cw_first,
  input  logic         cw_start,
  input  logic [1:0]   cw_mode,
  output logic [255:0] rx_llr,
  output logic         rx_valid,
  output logic         rx_first,
  output logic         rx_start,
  output logic [1:0]   rx_mode
);

  logic llr_clk;
  logic first_load;

  // Control
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
    end else begin
      rx_valid <= cw_valid;
      rx_first <= cw_valid & cw_first;
    end
  end

  // Half-word
  clock_gate u_llr_gate (
    .clk       (clk_core),
    .enable    (cw_valid),
    .scan_en   (scan_en),
    .gated_clk (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    rx_llr <= cw_llr;
  end

  // Start and mode, first half-word only
  assign first_load = cw_valid & cw_first;

  always_ff @(posedge clk_core) begin
    if (first_load) begin
      rx_start <= cw_start;
      rx_mode  <= cw_mode;
    end
  end

endmodule
