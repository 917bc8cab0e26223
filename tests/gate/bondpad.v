// the kit has no Verilog view of the bond pad
module bondpad_70x70 (pad);
  input pad;
endmodule
