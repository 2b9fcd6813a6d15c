// ----------------------------------------------------------------------
// config_decode.sv
// Configuration packet decode and mode register
// ----------------------------------------------------------------------

module config_decode (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         packet,
  input  logic [7:0]   address,
  input  logic [1:0]   mode_field,
  input  logic [47:0]  corrected_field,
  input  logic [47:0]  failure_field,
  output logic [1:0]   mode,
  output logic         preset,
  output logic [47:0]  preset_corrected,
  output logic [47:0]  preset_failure
);

  localparam logic [7:0] ADDRESS_MODE    = 8'h01;
  localparam logic [7:0] ADDRESS_COUNTER = 8'h02;
  localparam logic [1:0] MODE_RESERVED   = 2'b11;

  logic write_mode;
  logic write_counter;
  logic preset_clk;

  // Address decode
  assign write_mode    = packet & (address == ADDRESS_MODE) & (mode_field != MODE_RESERVED);
  assign write_counter = packet & (address == ADDRESS_COUNTER);

  // Mode register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 2'b00;
    end else if (write_mode) begin
      mode <= mode_field;
    end
  end

  // Counter preset
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      preset <= 1'b0;
    end else begin
      preset <= write_counter;
    end
  end

  clock_gate u_gate_preset (
    .clk       (clk_core),
    .enable    (write_counter),
    .scan_en   (scan_en),
    .gated_clk (preset_clk)
  );

  always_ff @(posedge preset_clk) begin
    preset_corrected <= corrected_field;
    preset_failure   <= failure_field;
  end

endmodule
