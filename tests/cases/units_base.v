module pcc_top(clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire \u_a._5_ ;
  wire n1;
  wire n2;
  sg13g2_inv_1 \u_a._1_  (
    .A(a),
    .Y(\u_a._5_ )
  );
  sg13g2_buf_1 \u_a._2_  (
    .A(\u_a._5_ ),
    .X(n1)
  );
  sg13g2_nand2_1 \u_b._1_  (
    .A(n1),
    .B(n1),
    .Y(n2)
  );
  sg13g2_dfrbpq_1 \u_c.q$_DFF_PN0_  (
    .CLK(clk),
    .D(n2),
    .RESET_B(rst_n),
    .Q(y)
  );
endmodule
