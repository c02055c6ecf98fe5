module cell_a (input a, output y);
  assign y = a;
endmodule
