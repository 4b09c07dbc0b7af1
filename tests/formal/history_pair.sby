[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang -D FORMAL --top history heligoland_pkg.sv sram_stub.sv history.sv
prep -top history

[files]
rtl/heligoland_pkg.sv
rtl/history.sv

[file sram_stub.sv]
// Free read data in place of the history macro
module sram_1024x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);
  (* anyseq *) logic [63:0] data;
  assign rdata = data;
endmodule
