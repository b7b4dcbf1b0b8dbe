module views_gds (a);
 input a;

 wire y;

 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
 BUFx2_ASAP7_75t_R u_buf (.A(y), .Y());
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(a), .D(y), .QN());
endmodule
