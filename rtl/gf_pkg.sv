// ----------------------------------------------------------------------
// gf_pkg.sv
// GF(2^7) arithmetic over x^7 + x^3 + 1
// ----------------------------------------------------------------------

package gf_pkg;

  localparam int M = 7;
  localparam int ORDER = 127;
  localparam logic [M:0] POLY = 8'b1000_1001;

  typedef logic [M-1:0] gf_t;

  // Multiply
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [2*M-2:0] product;
    product = '0;
    for (int i = 0; i < M; i++) begin
      if (b[i]) begin
        product = product ^ ({{(M-1){1'b0}}, a} << i);
      end
    end
    for (int i = 2*M-2; i >= M; i--) begin
      if (product[i]) begin
        product = product ^ ({{(M-2){1'b0}}, POLY} << (i - M));
      end
    end
    return product[M-1:0];
  endfunction

  // Square
  function automatic gf_t gf_sq(input gf_t a);
    return gf_mul(a, a);
  endfunction

  // Power table
  function automatic logic [ORDER:0][M-1:0] make_exp_table();
    logic [ORDER:0][M-1:0] table_out;
    gf_t value;
    value = 7'd1;
    for (int i = 0; i <= ORDER; i++) begin
      table_out[i] = value;
      value = gf_mul(value, 7'd2);
    end
    return table_out;
  endfunction

  // Log table, entry 0 unused
  function automatic logic [ORDER:0][M-1:0] make_log_table();
    logic [ORDER:0][M-1:0] table_out;
    gf_t value;
    table_out = '0;
    value = 7'd1;
    for (int i = 0; i < ORDER; i++) begin
      table_out[value] = i[M-1:0];
      value = gf_mul(value, 7'd2);
    end
    return table_out;
  endfunction

  localparam logic [ORDER:0][M-1:0] EXP_TABLE = make_exp_table();
  localparam logic [ORDER:0][M-1:0] LOG_TABLE = make_log_table();

  // alpha^i for i = 0 to 126
  function automatic gf_t gf_exp(input logic [M-1:0] i);
    return EXP_TABLE[i];
  endfunction

  // log of a nonzero element
  function automatic logic [M-1:0] gf_log(input gf_t a);
    return LOG_TABLE[a];
  endfunction

  // alpha^(3i) for i = 0 to 126
  function automatic gf_t gf_exp3(input logic [M-1:0] i);
    return gf_mul(gf_sq(EXP_TABLE[i]), EXP_TABLE[i]);
  endfunction

endpackage
