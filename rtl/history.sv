// Sample history

module history
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // resampler writes, which take priority
  input  logic                               wr_valid,
  input  logic [HIST_INDEX_BITS-1:0]         wr_index,
  input  logic [CHANNELS*HIST_WORD_BITS-1:0] wr_data,

  // engine port
  input  logic                               eng_req,
  input  logic                               eng_write,
  input  logic [1:0]                         eng_chan,
  input  logic [HIST_INDEX_BITS-1:0]         eng_addr,
  input  logic [HIST_WORD_BITS-1:0]          eng_wdata,
  output logic                               eng_grant,
  output logic                               eng_rvalid,
  output logic [HIST_WORD_BITS-1:0]          eng_rdata
);

  localparam int MACROS = 2 * CHANNELS;
  localparam int ADDR_BITS = HIST_INDEX_BITS - 1;

  logic [MACROS-1:0]         write_hit;
  logic [MACROS-1:0]         engine_hit;
  logic [MACROS-1:0]         read_pending;
  logic [MACROS-1:0]         enable;
  logic [MACROS-1:0]         write;
  logic [ADDR_BITS-1:0]      addr [MACROS];
  logic [HIST_WORD_BITS-1:0] wdata [MACROS];
  logic [HIST_WORD_BITS-1:0] rdata [MACROS];
  logic [HIST_WORD_BITS-1:0] read_word [MACROS];
  logic [2:0]                read_macro;
  logic [HIST_WORD_BITS-1:0] read_mux;

  // grant the engine unless the resampler writes the same slot
  assign eng_grant = eng_req & ~(wr_valid & (wr_index[ADDR_BITS] == eng_addr[ADDR_BITS]));

  // steer the resampler and the engine to the macros, c0_s0 to c3_s1
  for (genvar m = 0; m < MACROS; m++) begin : g_port
    localparam int CHANNEL = m / 2;
    localparam int SLOT = m % 2;

    assign write_hit[m] = wr_valid & (wr_index[ADDR_BITS] == 1'(SLOT));
    assign engine_hit[m] = eng_grant & (eng_chan == 2'(CHANNEL)) & (eng_addr[ADDR_BITS] == 1'(SLOT));
    assign enable[m] = write_hit[m] | engine_hit[m];
    assign write[m] = write_hit[m] | eng_write;
    assign addr[m] = write_hit[m] ? wr_index[ADDR_BITS-1:0] : eng_addr[ADDR_BITS-1:0];
    assign wdata[m] = write_hit[m] ? wr_data[CHANNEL*HIST_WORD_BITS +: HIST_WORD_BITS] : eng_wdata;

    // Register the read data at the macro's pins, because the macro's
    // clock-to-output leaves no room for logic in front of the register. The
    // macro holds its output between reads, so the register needs no enable.
    always_ff @(posedge clk) begin
      read_word[m] <= rdata[m];
    end
  end

  sram_1024x64 u_ram_c0_s0 (.clk(clk), .enable(enable[0]), .write(write[0]), .addr(addr[0]), .wdata(wdata[0]), .rdata(rdata[0]));
  sram_1024x64 u_ram_c0_s1 (.clk(clk), .enable(enable[1]), .write(write[1]), .addr(addr[1]), .wdata(wdata[1]), .rdata(rdata[1]));
  sram_1024x64 u_ram_c1_s0 (.clk(clk), .enable(enable[2]), .write(write[2]), .addr(addr[2]), .wdata(wdata[2]), .rdata(rdata[2]));
  sram_1024x64 u_ram_c1_s1 (.clk(clk), .enable(enable[3]), .write(write[3]), .addr(addr[3]), .wdata(wdata[3]), .rdata(rdata[3]));
  sram_1024x64 u_ram_c2_s0 (.clk(clk), .enable(enable[4]), .write(write[4]), .addr(addr[4]), .wdata(wdata[4]), .rdata(rdata[4]));
  sram_1024x64 u_ram_c2_s1 (.clk(clk), .enable(enable[5]), .write(write[5]), .addr(addr[5]), .wdata(wdata[5]), .rdata(rdata[5]));
  sram_1024x64 u_ram_c3_s0 (.clk(clk), .enable(enable[6]), .write(write[6]), .addr(addr[6]), .wdata(wdata[6]), .rdata(rdata[6]));
  sram_1024x64 u_ram_c3_s1 (.clk(clk), .enable(enable[7]), .write(write[7]), .addr(addr[7]), .wdata(wdata[7]), .rdata(rdata[7]));

  // track engine reads through the macro and its register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      read_macro <= '0;
      eng_rvalid <= 1'b0;
    end else begin
      read_pending <= engine_hit & {MACROS{~eng_write}};
      for (int m = 0; m < MACROS; m++) begin
        if (read_pending[m]) begin
          read_macro <= 3'(m);
        end
      end
      eng_rvalid <= |read_pending;
    end
  end

  // select the read register
  assign read_mux = read_word[read_macro];
  assign eng_rdata = eng_rvalid ? read_mux : '0;

endmodule
