// Pass sequencer bench

`timescale 1ns/1ps

module tb_sequencer;
  import heligoland_pkg::*;

  localparam int WRITE_SPACING = 40;
  localparam int QUIET_CYCLES = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic run = 1'b0;
  logic hist_running = 1'b0;
  logic hist_written = 1'b0;
  logic [HIST_INDEX_BITS-1:0] hist_newest = '0;
  logic [HIST_INDEX_BITS:0]   hist_filled = '0;
  logic slot_tick = 1'b0;
  logic pass_max_clear = 1'b0;
  int   newest_abs = 0;
  int   det_latency = 300;
  int   filled = 0;
  bit   hold = 1'b0;

  // sequencer ports
  logic                          det_clock_enable;
  logic                          dem_clock_enable;
  logic                          canc_clock_enable;
  logic                          det_clk;
  logic                          dem_clk;
  logic                          canc_clk;
  logic                          det_start;
  logic [1:0]                    det_chan;
  logic [HIST_INDEX_BITS-1:0]    det_win_first;
  logic [HIST_INDEX_BITS-1:0]    det_win_count;
  logic                          det_query_valid;
  logic [HIST_INDEX_BITS-1:0]    det_query_start;
  logic                          det_query_second;
  logic                          det_query_excluded;
  logic                          det_done;
  logic [1:0]                    det_cand_valid;
  logic [2*HIST_INDEX_BITS-1:0]  det_cand_start;
  logic [2*FREQ_BITS-1:0]        det_cand_freq;
  logic [1:0]                    det_cand_polarity;
  logic [2*4*2*WEIGHT_BITS-1:0]  det_cand_weight;
  logic [2*16-1:0]               det_cand_metric;
  logic                          dem_start;
  logic [1:0]                    dem_user_valid;
  logic [2*HIST_INDEX_BITS-1:0]  user_start;
  logic [2*FREQ_BITS-1:0]        user_freq;
  logic [2*FREQ_BITS-1:0]        dem_track_freq;
  logic [1:0]                    user_polarity;
  logic [2*4*2*WEIGHT_BITS-1:0]  user_weight;
  logic                          dem_done;
  logic                          dec_clear;
  logic [1:0]                    dec_done;
  logic [1:0]                    dec_crc_ok;
  logic [2*PAYLOAD_LEN_BITS-1:0] dec_payload_len;
  logic [2*PAYLOAD_BITS-1:0]     dec_payload;
  logic [2*16-1:0]               dec_crc;
  logic [2*10-1:0]               dec_end_symbol;
  logic                          canc_start;
  logic [1:0]                    canc_user_mask;
  logic                          canc_done;
  logic [1:0]                    engine_chan;
  logic                          msg_push;
  logic                          msg_first;
  logic [3:0]                    msg_words;
  logic [31:0]                   msg_data;
  logic [15:0]                   pass_max;
  logic [CHANNELS*16-1:0]        slot_passes;
  logic [31:0]                   msg_count;
  logic [15:0]                   fail_evictions;
  logic [15:0]                   fail_count;
  logic                          msg_pop = 1'b0;
  logic [31:0]                   msg_head;
  logic [6:0]                    msg_level;
  logic [15:0]                   msg_drops;
  int                            errors;

  always #5 clk = ~clk;

  // Report each candidate's own frequency as the tracked one
  assign dem_track_freq = user_freq;

  pass_sequencer u_seq (.*);

  msg_fifo u_msgq (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(msg_push),
    .first(msg_first),
    .words(msg_words),
    .push_data(msg_data),
    .pop(msg_pop),
    .head(msg_head),
    .level(msg_level),
    .drop_count(msg_drops)
  );

  // engine clocks as the core gates them
  clock_gate u_cg_det (.clk(clk), .enable(det_clock_enable | rst), .test_enable(scan_en), .gated_clk(det_clk));
  clock_gate u_cg_dem (.clk(clk), .enable(dem_clock_enable | rst), .test_enable(scan_en), .gated_clk(dem_clk));
  clock_gate u_cg_canc (.clk(clk), .enable(canc_clock_enable | rst), .test_enable(scan_en), .gated_clk(canc_clk));

  engine_standin u_engine (
    .clk(clk),
    .rst(rst),
    .det_clk(det_clk),
    .dem_clk(dem_clk),
    .canc_clk(canc_clk),
    .newest_abs(newest_abs),
    .det_latency(det_latency),
    .det_start(det_start),
    .det_chan(det_chan),
    .det_win_first(det_win_first),
    .det_win_count(det_win_count),
    .det_query_valid(det_query_valid),
    .det_query_start(det_query_start),
    .det_query_second(det_query_second),
    .det_query_excluded(det_query_excluded),
    .det_done(det_done),
    .det_cand_valid(det_cand_valid),
    .det_cand_start(det_cand_start),
    .det_cand_freq(det_cand_freq),
    .det_cand_polarity(det_cand_polarity),
    .det_cand_weight(det_cand_weight),
    .det_cand_metric(det_cand_metric),
    .dem_start(dem_start),
    .dem_user_valid(dem_user_valid),
    .user_start(user_start),
    .engine_chan(engine_chan),
    .dem_done(dem_done),
    .dec_clear(dec_clear),
    .dec_done(dec_done),
    .dec_crc_ok(dec_crc_ok),
    .dec_payload_len(dec_payload_len),
    .dec_payload(dec_payload),
    .dec_crc(dec_crc),
    .dec_end_symbol(dec_end_symbol),
    .canc_start(canc_start),
    .canc_user_mask(canc_user_mask),
    .canc_done(canc_done),
    .errors(errors)
  );

  // drain the FIFO unless held
  always @(negedge clk) begin
    msg_pop = 1'b0;
    if (!rst && !hold && msg_level != 0 && !msg_pop) begin
      $fdisplay(u_engine.log_file, "M %08x", msg_head);
      msg_pop = 1'b1;
    end
  end

  // Check that the passes stay inside the window.
  always @(negedge clk) begin
    if (det_start && (det_win_count > 11'd1017 || hist_running !== 1'b1)) begin
      errors++;
      $display("ERROR pass with window count %0d", det_win_count);
    end
  end

  task automatic write_samples(int n);
    repeat (n) begin
      @(negedge clk);
      newest_abs++;
      filled = filled < 2048 ? filled + 1 : 2048;
      hist_written = 1'b1;
      hist_newest = 11'(newest_abs);
      hist_filled = 12'(filled);
      @(negedge clk);
      hist_written = 1'b0;
      repeat (WRITE_SPACING) @(negedge clk);
    end
  endtask

  task automatic run_passes(int n);
    repeat (n) begin
      int quiet;
      @(negedge clk);
      run = 1'b1;
      while (!det_start) @(negedge clk);
      run = 1'b0;
      quiet = 0;
      while (quiet < QUIET_CYCLES) begin
        @(negedge clk);
        quiet = (det_clock_enable | dem_clock_enable | canc_clock_enable | msg_push) ? 0 : quiet + 1;
      end
    end
  endtask

  // start a pass and write one sample during its expiry sweep
  task automatic run_pass_with_write();
    fork
      run_passes(1);
      begin
        repeat (4) @(negedge clk);
        write_samples(1);
      end
    join
  endtask

  task automatic log_counters();
    $fdisplay(u_engine.log_file, "L %0d %0d %0d %0d %0d %0d %0d %0d %0d", msg_count, fail_count, fail_evictions,
              msg_drops, pass_max, slot_passes[15:0], slot_passes[31:16], slot_passes[47:32], slot_passes[63:48]);
  endtask

  initial begin
    string path;
    string log_path;
    int fd;
    int code;
    string command;
    int value;

    if (!$value$plusargs("scenario=%s", path)) $fatal(1, "no scenario");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no log");
    fd = $fopen(path, "r");
    u_engine.log_file = $fopen(log_path, "w");
    u_engine.count = 0;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    hist_running = 1'b1;

    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", command);
      if (code != 1) break;
      case (command)
        "B": begin
          int i;
          logic [PAYLOAD_BITS-1:0] bits;
          i = u_engine.count;
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %h", u_engine.chan[i], u_engine.abs_start[i],
                         u_engine.end_symbol[i], u_engine.crc[i], u_engine.length[i], u_engine.freq[i],
                         u_engine.metric[i], u_engine.bad[i], u_engine.blocker[i], bits);
          u_engine.payload[i] = bits;
          u_engine.cancelled[i] = 1'b0;
          u_engine.count++;
        end
        "T": begin
          code = $fscanf(fd, "%d", value);
          det_latency = value;
        end
        "W": begin
          code = $fscanf(fd, "%d", value);
          $display("write %0d samples", value);
          write_samples(value);
        end
        "P": begin
          code = $fscanf(fd, "%d", value);
          $display("run %0d passes", value);
          run_passes(value);
        end
        "Q": begin
          $display("run a pass with a write in its sweep");
          run_pass_with_write();
        end
        "S": begin
          @(negedge clk);
          slot_tick = 1'b1;
          @(negedge clk);
          slot_tick = 1'b0;
        end
        "C": begin
          @(negedge clk);
          pass_max_clear = 1'b1;
          @(negedge clk);
          pass_max_clear = 1'b0;
        end
        "R": begin
          $display("reset");
          @(negedge clk);
          rst = 1'b1;
          hist_running = 1'b0;
          filled = 0;
          hist_filled = '0;
          repeat (10) @(negedge clk);
          rst = 1'b0;
          hist_running = 1'b1;
        end
        "H": begin
          code = $fscanf(fd, "%d", value);
          hold = value != 0;
          repeat (200) @(negedge clk);
        end
        "L": begin
          repeat (200) @(negedge clk);
          log_counters();
        end
        default: $fatal(1, "bad command %s", command);
      endcase
    end
    repeat (200) @(negedge clk);
    $fclose(u_engine.log_file);
    $display("bench errors %0d", errors);
    $finish;
  end

endmodule
