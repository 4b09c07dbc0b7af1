// Frame decoder unit bench

module tb_frame_decoder;
  import heligoland_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clear = 1'b0;
  logic level_valid = 1'b0;
  logic level_bit = 1'b0;
  logic done;
  logic crc_ok;
  logic [PAYLOAD_LEN_BITS-1:0] payload_len;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [15:0] crc;
  logic [9:0] end_symbol;
  logic [3:0] stimulus [0:65535];
  int count;
  string path;

  frame_decoder dut (.*);

  always #5 clk = ~clk;

  // check the results stay zero until done
  always @(posedge clk) begin
    if (!rst && !done && (crc_ok || end_symbol != 0)) begin
      $display("ERROR crc_ok %0d end_symbol %0d before done", crc_ok, end_symbol);
    end
  end

  // Each word is {report, clear, valid, level}, one a cycle.
  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no vectors");
    if (!$value$plusargs("count=%d", count)) $fatal(1, "no count");
    $readmemh(path, stimulus);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      clear = stimulus[i][2];
      level_valid = stimulus[i][1];
      level_bit = stimulus[i][0];
      if (stimulus[i][3]) begin
        $display("REPORT %0d %0d %0d %04h %0d %048h", done, crc_ok, payload_len, crc,
                 end_symbol, payload);
      end
    end
    $finish;
  end

endmodule
