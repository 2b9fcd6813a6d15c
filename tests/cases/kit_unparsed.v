// ----------------------------------------------------------------------
// kit_unparsed.v
// Netlist with a statement that is no cell instance
// ----------------------------------------------------------------------

module kit_unparsed (a, b, y);
 input a;
 input b;
 output y;
 wire n1;

 always @(a or b) n1 = a ^ b;
 BUFx2_ASAP7_75t_R u_buffer (.A(n1), .Y(y));
endmodule
