// ----------------------------------------------------------------------
// magnitude_lookup.sv
// Magnitude at one position of the codeword
// ----------------------------------------------------------------------

module magnitude_lookup (
  input  logic [127:0][2:0] magnitudes,
  input  logic [6:0]        position,
  output logic [2:0]        magnitude
);

  // Eight groups of 16, each placed beside its part of the register
  logic [7:0][2:0] group_magnitude;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_magnitude[g] = magnitudes[16 * g + int'(position[3:0])];
    end
  end

  assign magnitude = group_magnitude[position[6:4]];

endmodule
