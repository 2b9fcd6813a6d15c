// ----------------------------------------------------------------------
// llr_buffer.sv
// LLR delay line in four SRAMs and lookup register
// ----------------------------------------------------------------------

module llr_buffer (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic         staging_load,
  input  logic         lookup_load,
  output logic [511:0] lookup_llr
);

  // A half-word written in cycle n is read in cycle n + 7, and its data
  // arrive in cycle n + 8, when the codeword's lookups need it next.
  localparam logic [5:0] DELAY = 6'd7;

  // ====================================================================
  // Addressing
  // ====================================================================

  // Both counters leave reset together, so the read address trails the
  // write address by DELAY and the macros see flop outputs only.
  logic [5:0] write_address;
  logic [5:0] read_address;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_address <= '0;
      read_address  <= 6'd0 - DELAY;
    end else begin
      write_address <= write_address + 6'd1;
      read_address  <= read_address + 6'd1;
    end
  end

  // ====================================================================
  // SRAMs
  // ====================================================================

  logic [255:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_ram
    ram_2p_64x64 u_ram (
      .clk           (clk_core),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*m +: 64])
    );
  end

  // ====================================================================
  // Staging and lookup registers
  // ====================================================================

  logic         clk_staging;
  logic         clk_lookup;
  logic [255:0] staging_llr;

  clock_gate u_gate_staging (
    .clk       (clk_core),
    .enable    (staging_load),
    .scan_en   (scan_en),
    .gated_clk (clk_staging)
  );

  clock_gate u_gate_lookup (
    .clk       (clk_core),
    .enable    (lookup_load),
    .scan_en   (scan_en),
    .gated_clk (clk_lookup)
  );

  always_ff @(posedge clk_staging) begin
    staging_llr <= read_data;
  end

  always_ff @(posedge clk_lookup) begin
    lookup_llr <= {read_data, staging_llr};
  end

endmodule
