module views_block (a, b, y);
 input a;
 input b;
 output y;

 assign y = a;
endmodule
