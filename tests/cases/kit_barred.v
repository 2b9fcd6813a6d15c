// ----------------------------------------------------------------------
// kit_barred.v
// Netlist with two barred cells among allowed ones
// ----------------------------------------------------------------------

module kit_barred (a, b, c, y, z);
 input a;
 input b;
 input c;
 output y;
 output z;
 wire n1;
 wire n2;

 XOR2x2_ASAP7_75t_L u_xor (.A(a), .B(b), .Y(n1));
 XNOR2xp5_ASAP7_75t_SL u_xnor (.A(n1), .B(c), .Y(n2));
 MAJIxp5_ASAP7_75t_R \u_maj[0]  (.A(a), .B(b), .C(c), .Y(z));
 BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
endmodule
