// ----------------------------------------------------------------------
// saturating_counter.sv
// 48-bit saturating event counter with restart and preset
// ----------------------------------------------------------------------

module saturating_counter (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [4:0]  increment,
  input  logic        restart,
  input  logic        preset,
  input  logic [47:0] preset_value,
  output logic [47:0] count
);

  logic [47:0] base;
  logic [48:0] sum;

  // A restart or a preset still adds this cycle's increment
  always_comb begin
    if (preset) begin
      base = preset_value;
    end else if (restart) begin
      base = '0;
    end else begin
      base = count;
    end
  end

  assign sum = {1'b0, base} + {44'd0, increment};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[48]) begin
      count <= '1;
    end else begin
      count <= sum[47:0];
    end
  end

endmodule
