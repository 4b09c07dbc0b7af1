// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;
  localparam int PERIOD = 40;
  localparam int DEPTH = 65536;

  logic [5:0] clocks;
  logic [5:0] running;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  wire irq;
  wire spi_miso;
  logic [7:0] pattern [DEPTH];
  int cycles;
  int total;
  int plan_file;
  int out_file;
  string plan_path;
  string pattern_path;
  string out_path;

  heligoland dut (
    .core_clk(clocks[0]),
    .lane0_clk(clocks[1]),
    .lane1_clk(clocks[2]),
    .lane2_clk(clocks[3]),
    .lane3_clk(clocks[4]),
    .spi_clk(clocks[5]),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane0_data(1'b0),
    .lane0_frame(1'b0),
    .lane1_data(1'b0),
    .lane1_frame(1'b0),
    .lane2_data(1'b0),
    .lane2_frame(1'b0),
    .lane3_data(1'b0),
    .lane3_frame(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  initial begin
    if (!$value$plusargs("plan=%s", plan_path) || !$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("scan_tb: give +plan=FILE +patterns=FILE +out=FILE");
      $fatal(1);
    end
    plan_file = $fopen(plan_path, "r");
    if (plan_file == 0) $fatal(1, "scan_tb: cannot read %s", plan_path);
    $readmemb(pattern_path, pattern);
    out_file = $fopen(out_path, "w");
    clocks = 6'b0;
    scan_in = 8'b0;
    total = 0;

    // Each line of the plan is a clock mask and a cycle count, run after the previous line
    while ($fscanf(plan_file, "%b %d", running, cycles) == 2) begin
      if (total + cycles > DEPTH) $fatal(1, "scan_tb: the plan exceeds the bench's %0d cycles", DEPTH);
      $display("scan_tb: shifting %0d cycles with clocks %b", cycles, running);

      // Shift one bit a cycle into every chain and record what leaves, unknowns included
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #10;
        scan_in = pattern[total + cycle];
        #5;
        $fwrite(out_file, "%b\n", scan_out);
        #5;
        clocks = running;
        #(PERIOD / 2);
        clocks = 6'b0;
        if (cycle % 1000 == 999)
          $display("scan_tb: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
      total += cycles;
    end
    $fclose(out_file);
    $display("scan_tb: done after %0d cycles", total);
    $finish;
  end
endmodule
