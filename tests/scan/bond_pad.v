// Bond pad, which the kit models nowhere

module bondpad_70x70 (pad);
  input pad;
endmodule
