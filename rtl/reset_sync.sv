// ----------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_en,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift data passes through stage2 as well. Hold the released reset
  // inactive during shift so that a shifted 0 never clears the chains.
  assign rst_n = stage2 | scan_en;

endmodule
