// Model of the kit's 70 um bond pad: metal only, one pin
module bondpad_70x70 (pad);
  input pad;
endmodule
