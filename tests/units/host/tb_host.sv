// SPI port and register file bench

`timescale 1ns/1ps

module tb_host;
  import heligoland_pkg::*;

  localparam int RESET_CYCLES = 200;
  localparam int FRAME_BITS = 48;

  // clocks, reset and pins
  logic clk;
  logic rst;
  logic spi_clk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic scan_en;

  // crossing between the two units
  logic        read_toggle;
  logic        commit_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_wdata;
  logic        resp_toggle;
  logic [31:0] resp_rdata;

  // register file ports
  logic                        run;
  logic [LANES-1:0]            lane_soft_reset;
  logic [CHANNELS*4-1:0]       chan_select;
  logic [3:0]                  gain_shift;
  logic [15:0]                 det_threshold;
  logic                        pass_max_clear;
  logic [LANES-1:0]            lane_active;
  logic [LANES-1:0]            lane_lost;
  logic [LANES-1:0]            lane_frame_error;
  logic [LANES-1:0]            lane_overflow;
  logic                        aligned;
  logic [LANES*8-1:0]          lane_offset;
  logic                        align_lost;
  logic                        vec_valid;
  logic [14:0]                 vec_index;
  logic [LANES*24-1:0]         vec_data;
  logic                        hist_running;
  logic [HIST_INDEX_BITS-1:0]  hist_newest;
  logic                        slot_error;
  logic [BINS*POWER_BITS-1:0]  bin_power;
  logic [15:0]                 pass_max;
  logic [CHANNELS*16-1:0]      slot_passes;
  logic [31:0]                 msg_count;
  logic [15:0]                 fail_evictions;
  logic [15:0]                 fail_count;
  logic                        msg_pop;
  logic [31:0]                 msg_head;
  logic [6:0]                  msg_level;
  logic [15:0]                 msg_drops;
  logic                        irq;

  // bench state
  realtime     spi_period;
  int          errors;
  int          checks;
  int          pops;
  int          clears;
  int          log_file;
  logic [31:0] fifo[$];

  spi_port u_spi (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_en(scan_en),
    .read_toggle(read_toggle),
    .commit_toggle(commit_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .resp_toggle_async(resp_toggle),
    .resp_rdata_async(resp_rdata)
  );

  registers u_regs (
    .clk(clk),
    .rst(rst),
    .read_toggle_async(read_toggle),
    .commit_toggle_async(commit_toggle),
    .req_write_async(req_write),
    .req_addr_async(req_addr),
    .req_wdata_async(req_wdata),
    .resp_toggle(resp_toggle),
    .resp_rdata(resp_rdata),
    .run(run),
    .lane_soft_reset(lane_soft_reset),
    .chan_select(chan_select),
    .gain_shift(gain_shift),
    .det_threshold(det_threshold),
    .pass_max_clear(pass_max_clear),
    .lane_active(lane_active),
    .lane_lost(lane_lost),
    .lane_frame_error(lane_frame_error),
    .lane_overflow(lane_overflow),
    .aligned(aligned),
    .lane_offset(lane_offset),
    .align_lost(align_lost),
    .vec_valid(vec_valid),
    .vec_index(vec_index),
    .vec_data(vec_data),
    .hist_running(hist_running),
    .hist_newest(hist_newest),
    .slot_error(slot_error),
    .bin_power(bin_power),
    .pass_max(pass_max),
    .slot_passes(slot_passes),
    .msg_count(msg_count),
    .fail_evictions(fail_evictions),
    .fail_count(fail_count),
    .msg_pop(msg_pop),
    .msg_head(msg_head),
    .msg_level(msg_level),
    .msg_drops(msg_drops),
    .irq(irq)
  );

  // core clock at a random phase
  initial begin
    clk = 1'b0;
    #($urandom_range(0, 9999) / 1000.0);
    forever #5 clk = ~clk;
  end

  // FIFO behind MSG_DATA, with a head that is garbage while empty
  task automatic show_fifo;
    msg_level = 7'(fifo.size());
    msg_head = fifo.size() != 0 ? fifo[0] : 32'hDEAD_BEEF;
  endtask

  // Count pops and clears outside reset, where the FIFO and the pass
  // counter would take them.
  always @(posedge clk) begin
    if (msg_pop && !rst) begin
      pops = pops + 1;
      if (fifo.size() == 0) begin
        fail("pop of an empty FIFO");
      end else begin
        void'(fifo.pop_front());
      end
      show_fifo();
    end
    if (pass_max_clear && !rst) begin
      clears = clears + 1;
    end
  end

  // checking
  function automatic void fail(input string what);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, what);
  endfunction

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got 0x%08x, expected 0x%08x", what, got, want));
    end
  endtask

  // Run one frame of the given length, with the chip select rising cs_hold
  // after the last rising edge, and return what the host sampled on MISO.
  task automatic spi_frame(input bit write, input logic [6:0] addr, input logic [31:0] wdata,
                           input int bits, input realtime cs_hold, output logic [31:0] rdata);
    logic [47:0] frame;
    realtime     half;
    half = spi_period / 2.0;
    frame = {write, addr, 8'h00, wdata};
    rdata = '0;
    spi_cs_n = 1'b0;
    for (int n = 1; n <= bits; n++) begin
      spi_mosi = frame[FRAME_BITS-n];
      #(half);
      if (n > 16) begin
        rdata[FRAME_BITS-n] = spi_miso;
      end
      if ((n <= 16 || write) && spi_miso !== 1'b0) begin
        fail($sformatf("MISO high at bit %0d of a frame to 0x%02x", n, addr));
      end
      spi_clk = 1'b1;
      if (n < bits) begin
        #(half);
        spi_clk = 1'b0;
      end
    end
    if (cs_hold < half) begin
      #(cs_hold);
      spi_cs_n = 1'b1;
      #(half - cs_hold);
      spi_clk = 1'b0;
    end else begin
      #(half);
      spi_clk = 1'b0;
      #(cs_hold - half);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    #(100.0);
  endtask

  // Start a frame at a random phase and log it for the model.
  task automatic access(input bit write, input logic [6:0] addr, input logic [31:0] wdata,
                        input int bits, output logic [31:0] rdata);
    #($urandom_range(0, 20000) / 1000.0);
    spi_frame(write, addr, wdata, bits, 5.0 + $urandom_range(0, 35), rdata);
    $fdisplay(log_file, "frame %0d %02x %08x %0d %08x", write, addr, wdata, bits, rdata);
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, FRAME_BITS, rdata);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, FRAME_BITS, rdata);
  endtask

  task automatic check_reg(input logic [6:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    expect_equal($sformatf("register 0x%02x", addr), rdata, want);
  endtask

  // Log the irq pin and the control outputs while nothing is changing.
  task automatic log_outputs;
    repeat (4) @(posedge clk);
    $fdisplay(log_file, "irq %0d", irq);
    $fdisplay(log_file, "out %0d %0d %04x %0d %04x", run, lane_soft_reset, chan_select, gain_shift,
              det_threshold);
  endtask

  // inputs and events, changed just after a core clock edge
  task automatic set_input(input string name, input logic [BINS*POWER_BITS-1:0] value);
    @(posedge clk);
    #1;
    case (name)
      "lane_active": lane_active = value[LANES-1:0];
      "lane_lost": lane_lost = value[LANES-1:0];
      "aligned": aligned = value[0];
      "lane_offset": lane_offset = value[31:0];
      "hist_running": hist_running = value[0];
      "hist_newest": hist_newest = value[HIST_INDEX_BITS-1:0];
      "bin_power": bin_power = value;
      "pass_max": pass_max = value[15:0];
      "slot_passes": slot_passes = value[63:0];
      "msg_count": msg_count = value[31:0];
      "fail_evictions": fail_evictions = value[15:0];
      "fail_count": fail_count = value[15:0];
      "msg_drops": msg_drops = value[15:0];
      default: fail({"unknown input ", name});
    endcase
    $fdisplay(log_file, "in %s %0x", name, value);
  endtask

  task automatic pulse(input string name, input int lanes);
    @(posedge clk);
    #1;
    case (name)
      "frame_error": lane_frame_error = 4'(lanes);
      "overflow": lane_overflow = 4'(lanes);
      "slot_error": slot_error = 1'b1;
      "align_lost": align_lost = 1'b1;
      default: fail({"unknown event ", name});
    endcase
    @(posedge clk);
    #1;
    lane_frame_error = '0;
    lane_overflow = '0;
    slot_error = 1'b0;
    align_lost = 1'b0;
    if (name == "frame_error" || name == "overflow") begin
      for (int k = 0; k < LANES; k++) begin
        if (lanes[k]) begin
          $fdisplay(log_file, "event %s %0d", name, k);
        end
      end
    end else begin
      $fdisplay(log_file, "event %s 0", name);
    end
  endtask

  task automatic push(input logic [31:0] word, input bit log_now);
    @(posedge clk);
    #1;
    fifo.push_back(word);
    show_fifo();
    if (log_now) begin
      $fdisplay(log_file, "push %08x", word);
    end
  endtask

  task automatic vector(input logic [14:0] index, input logic [LANES*24-1:0] data);
    @(posedge clk);
    #1;
    vec_valid = 1'b1;
    vec_index = index;
    vec_data = data;
    @(posedge clk);
    #1;
    vec_valid = 1'b0;
    vec_index = $urandom();
    vec_data = {$urandom(), $urandom(), $urandom()};
    $fdisplay(log_file, "vec %0x %06x %06x %06x %06x", index, data[23:0], data[47:24], data[71:48],
              data[95:72]);
  endtask

  // Put every input back to its reset state, as the rest of the chip would.
  task automatic clear_inputs;
    lane_active = '0;
    lane_lost = '0;
    lane_frame_error = '0;
    lane_overflow = '0;
    aligned = 1'b0;
    lane_offset = '0;
    align_lost = 1'b0;
    vec_valid = 1'b0;
    vec_index = '0;
    vec_data = '0;
    hist_running = 1'b0;
    hist_newest = '0;
    slot_error = 1'b0;
    bin_power = '0;
    pass_max = '0;
    slot_passes = '0;
    msg_count = '0;
    fail_evictions = '0;
    fail_count = '0;
    msg_drops = '0;
    fifo.delete();
    show_fifo();
  endtask

  task automatic core_reset;
    @(posedge clk);
    #1;
    rst = 1'b1;
    clear_inputs();
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst = 1'b0;
    $fdisplay(log_file, "reset");
  endtask

  // Run a frame whose last rising edge comes offset ns after the last core
  // clock edge that still sees reset, with the reset starting from a clock
  // edge so that the frame may begin before it or inside it.
  task automatic frame_across_reset(input bit write, input logic [6:0] addr, input logic [31:0] wdata,
                                    input realtime offset, output logic [31:0] rdata);
    realtime frame_start;
    realtime reset_start;
    frame_start = offset - (FRAME_BITS - 0.5) * spi_period + RESET_CYCLES * 10.0 - 1.0;
    reset_start = 0.0;
    while (frame_start + reset_start < 0.0) begin
      reset_start += 10.0;
    end
    @(posedge clk);
    #1;
    fork
      begin
        #(reset_start);
        rst = 1'b1;
        clear_inputs();
        #(RESET_CYCLES * 10.0);
        rst = 1'b0;
        $fdisplay(log_file, "reset");
      end
      begin
        #(frame_start + reset_start);
        spi_frame(write, addr, wdata, FRAME_BITS, 20.0, rdata);
      end
    join
  endtask

  // Test: reset value of every address
  task automatic test_reset_values;
    logic [31:0] rdata;
    $display("reset values of all 128 addresses");
    for (int addr = 0; addr < 128; addr++) begin
      read_reg(7'(addr), rdata);
    end
    log_outputs();
  endtask

  // Test: read-only inputs at every register
  task automatic test_read_only;
    logic [31:0] rdata;
    $display("read-only registers with random inputs");
    repeat (2) begin
      set_input("lane_active", $urandom());
      set_input("lane_lost", $urandom());
      set_input("aligned", $urandom());
      set_input("lane_offset", $urandom());
      set_input("hist_running", $urandom());
      set_input("hist_newest", $urandom());
      set_input("bin_power", {12{$urandom()}} ^ {$urandom(), $urandom(), $urandom(), $urandom()});
      set_input("pass_max", $urandom());
      set_input("slot_passes", {$urandom(), $urandom()});
      set_input("msg_count", $urandom());
      set_input("fail_evictions", $urandom());
      set_input("fail_count", $urandom());
      set_input("msg_drops", $urandom());
      for (int addr = 0; addr < 64; addr++) begin
        read_reg(7'(addr), rdata);
      end
    end
  endtask

  // Test: write ones, zeros and random data to every address
  task automatic test_writes;
    logic [31:0] rdata;
    logic [31:0] patterns[3];
    $display("writes of ones, zeros and random data to all addresses");
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = $urandom();
    for (int p = 0; p < 3; p++) begin
      for (int addr = 0; addr < 128; addr++) begin
        write_reg(7'(addr), patterns[p]);
        read_reg(7'(addr), rdata);
      end
      log_outputs();
    end
    write_reg(REG_IRQ_ENABLE, 32'd0);
  endtask

  // Test: sticky interrupt bits, write one to clear, and the irq pin
  task automatic test_interrupts;
    logic [31:0] rdata;
    $display("interrupt status, write one to clear and irq");
    set_input("lane_lost", 4'b0000);
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    check_reg(REG_IRQ_STATUS, 32'd0);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_reg(REG_IRQ_ENABLE, 32'd1 << bit_index);
      log_outputs();
      expect_equal("irq before the event", 32'(irq), 32'd0);
      case (bit_index)
        0: push($urandom(), 1'b1);
        1: set_input("lane_lost", 4'b0100);
        2: pulse("frame_error", 4'b0010);
        3: pulse("overflow", 4'b1000);
        4: pulse("slot_error", 0);
        5: pulse("align_lost", 0);
        default: set_input("msg_drops", msg_drops + 16'd1);
      endcase
      log_outputs();
      expect_equal("irq after the event", 32'(irq), 32'd1);
      check_reg(REG_IRQ_STATUS, 32'd1 << bit_index);
      write_reg(REG_IRQ_ENABLE, ~(32'd1 << bit_index));
      log_outputs();
      expect_equal("irq with the bit masked", 32'(irq), 32'd0);
      write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      write_reg(REG_IRQ_STATUS, ~(32'd1 << bit_index));
      log_outputs();
      expect_equal("irq after clearing other bits", 32'(irq), 32'd1);
      if (bit_index == 0) begin
        read_reg(REG_MSG_DATA, rdata);
      end
      write_reg(REG_IRQ_STATUS, 32'd1 << bit_index);
      check_reg(REG_IRQ_STATUS, 32'd0);
      log_outputs();
      expect_equal("irq after the clear", 32'(irq), 32'd0);
    end

    // lane lost sets the bit on a rising edge only
    write_reg(REG_IRQ_STATUS, 32'h7E);
    check_reg(REG_IRQ_STATUS, 32'd0);
    set_input("lane_lost", 4'b0101);
    check_reg(REG_IRQ_STATUS, 32'd2);
    set_input("lane_lost", 4'b0000);
    check_reg(REG_IRQ_STATUS, 32'd2);
    write_reg(REG_IRQ_STATUS, 32'h7E);
    write_reg(REG_IRQ_ENABLE, 32'd0);
  endtask

  // Test: an event in the same cycle as the clear of its bit stays set
  task automatic test_event_meets_clear;
    logic [31:0] rdata;
    $display("event in the cycle of its write-one-to-clear");
    pulse("slot_error", 0);
    pulse("frame_error", 4'b0001);
    fork
      write_reg(REG_IRQ_STATUS, 32'h14);
      begin
        do begin
          @(posedge clk);
          #1;
        end while (!u_regs.commit_pending);
        slot_error = 1'b1;
        @(posedge clk);
        #1;
        slot_error = 1'b0;
      end
    join
    $fdisplay(log_file, "event slot_error 0");
    check_reg(REG_IRQ_STATUS, 32'h10);
    write_reg(REG_IRQ_STATUS, 32'h10);
    check_reg(REG_IRQ_STATUS, 32'h00);
  endtask

  // Test: framing error counts saturate at 255
  task automatic test_lane_errors;
    $display("framing error counts and saturation");
    core_reset();
    for (int k = 0; k < 400; k++) begin
      pulse("frame_error", k < 3 ? 4'b1111 : (k < 100 ? 4'b0100 : 4'b0010));
      if (k == 350) begin
        check_reg(REG_LANE_ERRORS, 32'h0364_FE03);
      end
    end
    check_reg(REG_LANE_ERRORS, 32'h0364_FF03);
    write_reg(REG_IRQ_STATUS, 32'h7E);
  endtask

  // Test: capture registers
  task automatic test_capture;
    logic [31:0] rdata;
    logic [14:0] index;
    logic [LANES*24-1:0] data;
    $display("capture registers");
    for (int round = 0; round < 3; round++) begin
      index = 15'($urandom_range(0, 31999));
      write_reg(REG_CAPTURE_INDEX, {$urandom(), 15'(index)});
      for (int lane = 0; lane < 4; lane++) begin
        check_reg(REG_CAPTURE_LANE0 + 7'(lane), 32'd0);
      end
      vector(index - 15'd1, {$urandom(), $urandom(), $urandom()});
      check_reg(REG_CAPTURE_INDEX, 32'(index));
      data = {$urandom(), $urandom(), $urandom()};
      vector(index, data);
      vector(index + 15'd1, {$urandom(), $urandom(), $urandom()});
      check_reg(REG_CAPTURE_INDEX, {1'b1, 16'd0, index});
      for (int lane = 0; lane < 4; lane++) begin
        check_reg(REG_CAPTURE_LANE0 + 7'(lane), {8'd0, data[24*lane +: 24]});
      end
      vector(index, {$urandom(), $urandom(), $urandom()});
      for (int lane = 0; lane < 4; lane++) begin
        check_reg(REG_CAPTURE_LANE0 + 7'(lane), {8'd0, data[24*lane +: 24]});
      end
    end

    // a write in the cycle of a matching vector wins
    index = 15'd1234;
    write_reg(REG_CAPTURE_INDEX, 32'(index));
    vector(index, {$urandom(), $urandom(), $urandom()});
    fork
      write_reg(REG_CAPTURE_INDEX, 32'(index));
      begin
        do begin
          @(posedge clk);
          #1;
        end while (!u_regs.commit_pending);
        vec_valid = 1'b1;
        vec_index = index;
        @(posedge clk);
        #1;
        vec_valid = 1'b0;
      end
    join
    check_reg(REG_CAPTURE_INDEX, 32'(index));
  endtask

  // Test: MSG_DATA reads, aborted reads and an empty FIFO
  task automatic test_messages;
    logic [31:0] rdata;
    int pops_at_start;
    int aborts[5] = '{8, 12, 17, 40, 47};
    $display("message FIFO reads, aborted reads and empty reads");
    for (int k = 0; k < 4; k++) begin
      push($urandom(), 1'b1);
    end
    check_reg(REG_MSG_LEVEL, 32'd4);
    foreach (aborts[k]) begin
      pops_at_start = pops;
      access(1'b0, REG_MSG_DATA, 32'd0, aborts[k], rdata);
      repeat (10) @(posedge clk);
      expect_equal($sformatf("pops after a read aborted at bit %0d", aborts[k]), pops - pops_at_start, 0);
    end
    check_reg(REG_MSG_LEVEL, 32'd4);
    for (int k = 0; k < 4; k++) begin
      pops_at_start = pops;
      read_reg(REG_MSG_DATA, rdata);
      expect_equal("pops after a whole read", pops - pops_at_start, 1);
    end

    // empty, then a word arrives inside the frame
    pops_at_start = pops;
    fork
      read_reg(REG_MSG_DATA, rdata);
      begin
        #(500.0);
        push(32'h1234_5678, 1'b0);
      end
    join
    $fdisplay(log_file, "push %08x", 32'h1234_5678);
    expect_equal("read of an empty FIFO", rdata, 32'd0);
    expect_equal("pops after a read of an empty FIFO", pops - pops_at_start, 0);
    check_reg(REG_MSG_LEVEL, 32'd1);
    check_reg(REG_MSG_DATA, 32'h1234_5678);
    check_reg(REG_MSG_LEVEL, 32'd0);
    check_reg(REG_MSG_DATA, 32'd0);
    write_reg(REG_IRQ_STATUS, 32'h7E);
  endtask

  // Test: chip select rising 5, 20 and 40 ns after the last edge
  task automatic test_chip_select_timing;
    realtime holds[3] = '{5.0, 20.0, 40.0};
    logic [31:0] rdata;
    logic [31:0] word;
    int count_before;
    $display("chip select rising 5, 20 and 40 ns after the last edge");
    foreach (holds[k]) begin
      word = $urandom();
      #($urandom_range(0, 20000) / 1000.0);
      spi_frame(1'b1, REG_SCRATCH, word, FRAME_BITS, holds[k], rdata);
      $fdisplay(log_file, "frame 1 %02x %08x 48 %08x", REG_SCRATCH, word, rdata);
      check_reg(REG_SCRATCH, word);

      count_before = clears;
      #($urandom_range(0, 20000) / 1000.0);
      spi_frame(1'b1, REG_PASS_MAX, 32'd0, FRAME_BITS, holds[k], rdata);
      $fdisplay(log_file, "frame 1 %02x %08x 48 %08x", REG_PASS_MAX, 32'd0, rdata);
      repeat (20) @(posedge clk);
      expect_equal($sformatf("PASS_MAX clears at %0.0f ns", holds[k]), clears - count_before, 1);

      push(32'hA5A5_0000 + k, 1'b1);
      push(32'h5A5A_0000 + k, 1'b1);
      count_before = pops;
      #($urandom_range(0, 20000) / 1000.0);
      spi_frame(1'b0, REG_MSG_DATA, 32'd0, FRAME_BITS, holds[k], rdata);
      $fdisplay(log_file, "frame 0 %02x %08x 48 %08x", REG_MSG_DATA, 32'd0, rdata);
      repeat (20) @(posedge clk);
      expect_equal($sformatf("MSG_DATA read at %0.0f ns", holds[k]), rdata, 32'hA5A5_0000 + k);
      expect_equal($sformatf("pops at %0.0f ns", holds[k]), pops - count_before, 1);
      read_reg(REG_MSG_DATA, rdata);
    end
    write_reg(REG_IRQ_STATUS, 32'h7E);
  endtask

  // Test: frames that end during a reset, and in the first cycle after it
  task automatic test_reset_crossing;
    realtime in_reset[9] = '{-1990.0, -1500.0, -400.0, -79.0, -40.0, -15.0, -9.5, -5.0, -0.5};
    realtime after_reset[3] = '{0.5, 5.0, 9.5};
    logic [31:0] rdata;
    logic [31:0] word;
    int count_before;
    $display("frames ending during a reset: no effect afterwards");
    foreach (in_reset[k]) begin
      count_before = clears;
      frame_across_reset(1'b1, REG_PASS_MAX, 32'd0, in_reset[k], rdata);
      repeat (20) @(posedge clk);
      expect_equal($sformatf("PASS_MAX clears, frame ending %0.1f ns", in_reset[k]), clears - count_before, 0);

      frame_across_reset(1'b1, REG_SCRATCH, 32'hC0DE_0000 + k, in_reset[k], rdata);
      check_reg(REG_SCRATCH, 32'd0);

      push(32'hBEEF_0000 + k, 1'b0);
      count_before = pops;
      fork
        frame_across_reset(1'b0, REG_MSG_DATA, 32'd0, in_reset[k], rdata);
        begin
          wait (rst === 1'b1);
          wait (rst === 1'b0);
          push(32'hFEED_0000 + k, 1'b0);
        end
      join
      $fdisplay(log_file, "push %08x", 32'hFEED_0000 + k);
      repeat (20) @(posedge clk);
      expect_equal($sformatf("pops, read ending %0.1f ns", in_reset[k]), pops - count_before, 0);
      read_reg(REG_MSG_DATA, rdata);
    end

    $display("frames ending in the first cycle after a reset: exactly one effect");
    foreach (after_reset[k]) begin
      count_before = clears;
      frame_across_reset(1'b1, REG_PASS_MAX, 32'd0, after_reset[k], rdata);
      $fdisplay(log_file, "frame 1 %02x %08x 48 %08x", REG_PASS_MAX, 32'd0, rdata);
      repeat (20) @(posedge clk);
      expect_equal($sformatf("PASS_MAX clears, frame ending +%0.1f ns", after_reset[k]), clears - count_before, 1);

      word = $urandom();
      frame_across_reset(1'b1, REG_SCRATCH, word, after_reset[k], rdata);
      $fdisplay(log_file, "frame 1 %02x %08x 48 %08x", REG_SCRATCH, word, rdata);
      check_reg(REG_SCRATCH, word);
    end

    $display("reads during a reset return 0, reads just after it are served");
    frame_across_reset(1'b0, REG_ID, 32'd0, -300.0, rdata);
    expect_equal("ID read in_reset a reset", rdata, 32'd0);
    foreach (after_reset[k]) begin
      frame_across_reset(1'b0, REG_ID, 32'd0, after_reset[k] + (FRAME_BITS - 8) * spi_period, rdata);
      $fdisplay(log_file, "frame 0 %02x %08x 48 %08x", REG_ID, 32'd0, rdata);
      expect_equal($sformatf("ID read, address ending +%0.1f ns", after_reset[k]), rdata, CHIP_ID);
    end
  endtask

  // Test: scan enable blocks the chip-select clear
  task automatic test_scan_hold;
    $display("scan enable holds the frame logic with the chip select high");
    spi_cs_n = 1'b0;
    for (int n = 1; n <= 10; n++) begin
      spi_mosi = n == 1;
      #20;
      spi_clk = 1'b1;
      #20;
      spi_clk = 1'b0;
    end
    scan_en = 1'b1;
    #5;
    spi_cs_n = 1'b1;
    #50;
    expect_equal("bit count with scan enable high", 32'(u_spi.bit_count), 32'd10);
    scan_en = 1'b0;
    #5;
    expect_equal("bit count after scan enable falls", 32'(u_spi.bit_count), 32'd0);

    #100;
    check_reg(REG_ID, CHIP_ID);
  endtask

  // Test: write data held while the next frame follows at the minimum gap
  // and the fastest clock
  task automatic test_write_hold;
    logic [31:0] rdata;
    logic [31:0] first;
    logic [31:0] second;
    $display("write data held into the next frame");
    for (int k = 0; k < 8; k++) begin
      first = $urandom();
      second = ~first;
      spi_frame(1'b1, REG_SCRATCH, first, FRAME_BITS, 5.0, rdata);
      $fdisplay(log_file, "frame 1 %02x %08x 48 %08x", REG_SCRATCH, first, rdata);
      spi_frame(1'b1, REG_DET_THRESHOLD, second, FRAME_BITS, 5.0, rdata);
      $fdisplay(log_file, "frame 1 %02x %08x 48 %08x", REG_DET_THRESHOLD, second, rdata);
      spi_frame(1'b0, REG_SCRATCH, 32'd0, FRAME_BITS, 5.0, rdata);
      $fdisplay(log_file, "frame 0 %02x %08x 48 %08x", REG_SCRATCH, 32'd0, rdata);
      expect_equal("SCRATCH written just before another write", rdata, first);
      spi_frame(1'b0, REG_DET_THRESHOLD, 32'd0, FRAME_BITS, 5.0, rdata);
      $fdisplay(log_file, "frame 0 %02x %08x 48 %08x", REG_DET_THRESHOLD, 32'd0, rdata);
      expect_equal("DET_THRESHOLD written just after another write", rdata, {16'd0, second[15:0]});
    end
    log_outputs();
  endtask

  // Test: random traffic at random SPI rates, checked against the model
  task automatic test_random(input int frames);
    logic [31:0] rdata;
    int choice;
    $display("random traffic, %0d frames", frames);
    for (int k = 0; k < frames; k++) begin
      spi_period = 40.0 + $urandom_range(0, 80000) / 1000.0;
      choice = $urandom_range(0, 99);
      if (choice < 8) begin
        pulse("frame_error", $urandom_range(1, 15));
      end else if (choice < 12) begin
        pulse("overflow", $urandom_range(1, 15));
      end else if (choice < 14) begin
        pulse("slot_error", 0);
      end else if (choice < 16) begin
        pulse("align_lost", 0);
      end else if (choice < 20) begin
        set_input("lane_lost", $urandom());
      end else if (choice < 24) begin
        set_input("msg_drops", msg_drops + 16'd1);
      end else if (choice < 32) begin
        push($urandom(), 1'b1);
      end else if (choice < 36) begin
        vector(15'($urandom_range(0, 7)), {$urandom(), $urandom(), $urandom()});
      end else if (choice < 37) begin
        core_reset();
      end
      if (choice < 60) begin
        access(1'b0, $urandom_range(0, 1) ? REG_MSG_DATA : 7'($urandom_range(0, 63)), 32'd0,
               $urandom_range(0, 5) == 0 ? $urandom_range(1, 47) : FRAME_BITS, rdata);
      end else begin
        access(1'b1, 7'($urandom_range(0, 63)), $urandom() & ($urandom_range(0, 1) ? 32'h0000_0007 : 32'hFFFF_FFF1),
               $urandom_range(0, 9) == 0 ? $urandom_range(1, 47) : FRAME_BITS, rdata);
      end
      if (k % 16 == 0) begin
        log_outputs();
      end
    end
    spi_period = 40.0;
  endtask

  initial begin
    string log_name;
    logic [31:0] rdata;
    errors = 0;
    checks = 0;
    pops = 0;
    clears = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    spi_clk = 1'b0;
    spi_mosi = 1'b0;
    spi_period = 40.0;
    clear_inputs();

    // Raise the chip select from low, so that the simulator sees the edge
    // of the frame clear whatever the random start state.
    spi_cs_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    #100;
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "host.log";
    end
    log_file = $fopen(log_name, "w");

    // A frame before the first reset leaves the toggles at random values.
    $display("frame before the first reset");
    spi_frame(1'b1, REG_SCRATCH, 32'hFFFF_FFFF, FRAME_BITS, 20.0, rdata);
    core_reset();
    check_reg(REG_SCRATCH, 32'd0);

    test_reset_values();
    test_read_only();
    test_writes();
    test_interrupts();
    test_event_meets_clear();
    test_lane_errors();
    test_capture();
    test_messages();
    test_chip_select_timing();
    test_reset_crossing();
    test_write_hold();
    test_scan_hold();
    test_random(400);

    $fdisplay(log_file, "count %0d %0d", pops, clears);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $display("%0d checks in the bench, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
