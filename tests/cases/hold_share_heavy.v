// Hold-heavy netlist
module hold_heavy (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;

 sg13g2_dlygate4sd3_1 hold1 (.A(d),
    .X(n1));
 sg13g2_dlygate4sd3_1 hold2 (.A(n1),
    .X(n2));
 sg13g2_dlygate4sd3_1 hold3 (.A(n2),
    .X(n3));
 sg13g2_dfrbpq_1 _1_ (.CLK(clk),
    .D(n3),
    .Q(q),
    .RESET_B(d));
endmodule
