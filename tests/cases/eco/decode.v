module decode (a, b, c, y, z);
  input [3:0] a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  sg13g2_nor2_1 g1 (.A(a[3]), .B(a[0]), .Y(n1));
  sg13g2_and2_1 g2 (.A(a[2]), .B(a[1]), .X(n2));
  sg13g2_and2_1 g3 (.A(n1), .B(n2), .X(n3));
  sg13g2_nand2_1 g4 (.A(n3), .B(b), .Y(y));
  sg13g2_buf_1 g5 (.A(n3), .X(z));
endmodule
