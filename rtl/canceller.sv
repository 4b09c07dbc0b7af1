// Burst canceller

module canceller
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               start,
  input  logic [1:0]                         chan,
  input  logic [1:0]                         user_mask,
  input  logic [2*HIST_INDEX_BITS-1:0]       user_start,
  input  logic [2*FREQ_BITS-1:0]             user_freq,
  input  logic [1:0]                         user_polarity,
  input  logic [2*4*2*WEIGHT_BITS-1:0]       user_weight,
  input  logic [2*10-1:0]                    sym_count,
  input  logic [2*MAX_SYMBOLS-1:0]           sym_levels,
  input  logic [2*10-1:0]                    end_symbol,

  // history read-modify-write port, zero while idle
  output logic                               hist_req,
  output logic                               hist_write,
  output logic [1:0]                         hist_chan,
  output logic [HIST_INDEX_BITS-1:0]         hist_addr,
  output logic [HIST_WORD_BITS-1:0]          hist_wdata,
  input  logic                               hist_grant,
  input  logic                               hist_rvalid,
  input  logic [HIST_WORD_BITS-1:0]          hist_rdata,

  // multiplier array, zero while idle
  output logic                               cmul_valid,
  output logic                               cmul_conj_b,
  output logic [4*2*CMUL_IN_BITS-1:0]        cmul_a,
  output logic [4*2*CMUL_IN_BITS-1:0]        cmul_b,
  input  logic                               cmul_out_valid,
  input  logic [4*2*CMUL_OUT_BITS-1:0]       cmul_p,

  output logic                               done
);

  localparam int IB = HIST_INDEX_BITS;
  localparam int RB = IB + 1;
  localparam int PB = CMUL_IN_BITS;
  localparam int OB = CMUL_OUT_BITS;
  localparam int SB = HIST_SAMPLE_BITS;
  localparam int WEIGHT_FRACTION = 4;
  localparam int WB = WEIGHT_BITS + WEIGHT_FRACTION;
  localparam int REFERENCE_BITS = 10;
  localparam int LEAD = 32;
  localparam int TRACK_SHIFT = 3;
  localparam logic signed [IB-1:0] RAMP_FIRST = IB'(-LEAD);
  localparam logic signed [IB-1:0] RAMP_BEFORE = IB'(-LEAD - 1);
  localparam logic signed [IB-1:0] RAMP_FULL = IB'(-LEAD + 8);
  localparam logic signed [RB-1:0] RAMP_START = RB'(-LEAD);
  localparam int DIFFERENCE_BITS = OB - 11;
  localparam logic signed [DIFFERENCE_BITS-1:0] SAMPLE_MAX = DIFFERENCE_BITS'(127);
  localparam logic signed [DIFFERENCE_BITS-1:0] SAMPLE_MIN = DIFFERENCE_BITS'(-128);

  // cos of 2 pi r / 64 for r = 0 to 16, amplitude 1,024
  localparam logic [10:0] QUARTER [17] = '{
    11'd1024, 11'd1019, 11'd1004, 11'd980, 11'd946, 11'd903, 11'd851, 11'd792, 11'd724,
    11'd650, 11'd569, 11'd483, 11'd392, 11'd297, 11'd200, 11'd100, 11'd0
  };

  typedef enum logic [2:0] {IDLE, STAGE, LOAD, FIRST, RUN} state_t;

  state_t                 state;
  logic                   running;
  logic [IB-1:0]          read_addr;
  logic [IB-1:0]          write_addr;
  logic                   ready;
  logic                   ready_last;
  logic                   first_half;
  logic                   reads_done;
  logic                   waiting;
  logic [1:0]             slot_full;
  logic                   fill_slot;
  logic                   drain_slot;
  logic [SB*8-1:0]        slot [2];
  logic                   read_now;
  logic                   write_now;
  logic                   read_granted;
  logic                   advance;
  logic                   finish;
  logic                   take;

  logic signed [RB-1:0]   position [2];
  logic [FREQ_BITS-1:0]   theta [2];
  logic [8:0]             phase [2];
  logic [2*PB-1:0]        phasor [2];
  logic [5:0]             phasor_entry [2];
  logic [4:0]             phasor_taper [2];
  logic [1:0]             phasor_full;
  logic [1:0]             finished;
  logic                   phasor_last;
  logic [1:0]             word_active;
  logic [1:0]             ahead_level;
  logic [5:0]             recent [2];
  logic [1:0]             word_before;
  logic [1:0]             word_end;
  logic [4:0]             taper [2];
  logic [FREQ_BITS-1:0]   ramp_theta [2];
  logic [1:0]             ramp_start;
  logic [5:0]             index [2];

  logic signed [REFERENCE_BITS-1:0] reference [4];
  logic signed [REFERENCE_BITS-1:0] reference_new [4];
  logic signed [OB-12:0]            rounded [4];
  logic [SB*8-1:0]            result;

  logic signed [WB-1:0]   weight [2][4][2];
  logic signed [WB-1:0]   weight_next [2][4][2];
  logic [2:0]             track_new [2];
  logic [2:0]             track_old [2];

  assign running = state != IDLE;

  // span from the first start of the mask
  logic signed [IB-1:0] gap;
  logic                 both;
  logic                 second_first;
  logic [IB-1:0]        base;
  logic signed [RB-1:0] position_init [2];

  assign gap = user_start[IB +: IB] - user_start[0 +: IB];
  assign both = &user_mask;
  assign second_first = ~user_mask[0] | (both & gap[IB-1]);
  assign base = (second_first ? user_start[IB +: IB] : user_start[0 +: IB]) - IB'(LEAD);
  assign position_init[0] = (both & gap[IB-1]) ? {gap[IB-1], gap} + RAMP_START : RAMP_START;
  assign position_init[1] = (both & ~gap[IB-1]) ? RAMP_START - {gap[IB-1], gap} : RAMP_START;
  assign ramp_start[0] = ~(both & gap[IB-1]);
  assign ramp_start[1] = ~(both & ~gap[IB-1]) | (user_start[IB +: IB] == user_start[0 +: IB]);

  // port requests, writes first
  assign write_now = state == RUN && slot_full[drain_slot];
  assign read_now = state == RUN && ready && !reads_done && slot_full == 2'b00;
  assign hist_req = write_now | read_now;
  assign hist_write = write_now;
  assign hist_chan = hist_req ? chan : 2'd0;
  assign hist_addr = write_now ? write_addr : (read_now ? read_addr : '0);
  assign hist_wdata = write_now ? slot[drain_slot] : '0;

  // Issue a word's first half in the cycle after its predecessor's read is
  // granted and its second half as its own read is granted. The second half
  // lands with the returned word and goes into the subtraction unregistered.
  // A word's weight step is applied in, and bypassed into, the first half of
  // the word two later, which follows the second half of the word in between,
  // so every word's products take the steps of the words two and more back,
  // whatever the port refuses.
  assign read_granted = read_now && hist_grant;
  assign advance = state == LOAD || read_granted;
  assign take = hist_rvalid && waiting;
  assign finish = state == RUN && reads_done && !waiting && slot_full == 2'b00;

  // multiplier operands, users interleaved over two antennas a half
  assign cmul_valid = first_half || read_granted;
  assign cmul_conj_b = 1'b0;

  always_comb begin
    cmul_a = '0;
    cmul_b = '0;
    if (running) begin
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < 2; c++) begin
          cmul_a[2*PB*k + PB*c +: PB] = PB'(weight_next[k % 2][first_half ? k/2 : 2 + k/2][c] >>> WEIGHT_FRACTION);
        end
        cmul_b[2*PB*k +: 2*PB] = phasor[k % 2];
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ready <= 1'b0;
      ready_last <= 1'b0;
      first_half <= 1'b0;
      reads_done <= 1'b0;
      waiting <= 1'b0;
      slot_full <= 2'b00;
      fill_slot <= 1'b0;
      drain_slot <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      first_half <= state == FIRST || (read_granted && !ready_last);
      waiting <= (waiting && !hist_rvalid) || read_granted;
      if (first_half) begin
        ready <= 1'b1;
        ready_last <= phasor_last;
      end
      if (read_granted) begin
        ready <= 1'b0;
        reads_done <= ready_last;
      end
      if (take) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot <= ~fill_slot;
      end
      if (write_now && hist_grant) begin
        slot_full[drain_slot] <= 1'b0;
        drain_slot <= ~drain_slot;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= STAGE;
            reads_done <= 1'b0;
          end
        end
        STAGE: state <= LOAD;
        LOAD: state <= FIRST;
        FIRST: state <= RUN;
        default: begin
          if (finish) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // addresses
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      read_addr <= base;
      write_addr <= base;
    end
    if (read_granted) begin
      read_addr <= read_addr + 1'b1;
    end
    if (write_now && hist_grant) begin
      write_addr <= write_addr + 1'b1;
    end
  end

  // word flags from each user's position, a cycle behind it
  for (genvar u = 0; u < 2; u++) begin : g_user
    logic signed [IB-1:0] here;
    logic signed [RB-1:0] ahead;
    logic [9:0]           last;
    logic [7:0]           symbol;
    logic [5:0]           weighted;
    logic signed [IB-1:0] past;
    logic [3:0]           beyond;
    logic [4:0]           amplitude;
    logic [255:0]         hits;
    logic                 level;

    // Judge activity on the 11-bit index difference, which wraps as the
    // history does, and find the last word on the 12-bit count, which does not.
    assign here = position[u][IB-1:0];
    assign last = end_symbol[10*u +: 10];
    assign ahead = position[u] + RB'(3);
    assign symbol = ({1'b0, ahead[10:2]} > last) ? last[7:0] : ahead[9:2];
    assign ramp_theta[u] = -{user_freq[FREQ_BITS*u +: FREQ_BITS-5], 5'd0};
    assign index[u] = 6'((theta[u][15:7] + phase[u] + 9'd4) >> 3);
    assign past = {3'b000, here[9:2]} - {1'b0, last};
    assign beyond = {past[1:0], here[1:0]};

    // Taper the burst in 16ths, up from 8 over the first eight samples and
    // down to 1 over the fifteen that follow the last symbol's first sample.
    always_comb begin
      if (here < RAMP_FULL) begin
        amplitude = {2'b01, here[2:0]};
      end else if (!here[IB-1] && !past[IB-1] && beyond != 4'd0) begin
        amplitude = 5'd16 - {1'b0, beyond};
      end else begin
        amplitude = 5'd16;
      end
    end

    // Pick the level of the symbol as an AND-OR over a decoded index, which
    // maps smaller than a mux tree.
    always_comb begin
      for (int k = 0; k < 256; k++) begin
        hits[k] = sym_levels[MAX_SYMBOLS*u + k] && symbol == 8'(k);
      end
      level = |hits;
    end

    // Weigh the levels of the seven samples around the step by 1, 3, 7, 10,
    // 7, 3 and 1, a Gaussian frequency pulse near the transmitter's, so that
    // the rebuilt phase follows GMSK rather than MSK.
    assign weighted = 6'(ahead_level[u]) + 6'(recent[u][0])
                      + (recent[u][5] ? 6'd3 : 6'd0) + (recent[u][1] ? 6'd3 : 6'd0)
                      + (recent[u][4] ? 6'd7 : 6'd0) + (recent[u][2] ? 6'd7 : 6'd0)
                      + (recent[u][3] ? 6'd10 : 6'd0);

    always_ff @(posedge clk) begin
      word_active[u] <= user_mask[u] && here >= RAMP_FIRST
                        && (here[IB-1] || {3'b000, here[9:2]} < {1'b0, last} + 11'd4);
      ahead_level[u] <= ahead[RB-1] ? ~sym_levels[MAX_SYMBOLS*u] : level;
      word_before[u] <= here == RAMP_BEFORE;
      word_end[u] <= position[u] == RB'({last, 2'b11} + 12'd12);
      taper[u] <= amplitude;
    end

    // step the user's phase
    always_ff @(posedge clk) begin
      if (state == IDLE) begin
        position[u] <= position_init[u];
        theta[u] <= ramp_start[u] ? ramp_theta[u] : '0;
        phase[u] <= 9'd0;
        recent[u] <= {6{~sym_levels[MAX_SYMBOLS*u]}};
      end
      if (advance) begin
        position[u] <= position[u] + 1'b1;
        recent[u] <= {ahead_level[u], recent[u][5:1]};
        if (word_before[u]) begin
          theta[u] <= ramp_theta[u];
          phase[u] <= 9'd0;
        end else if (word_active[u]) begin
          theta[u] <= theta[u] + user_freq[FREQ_BITS*u +: FREQ_BITS];
          phase[u] <= phase[u] + {2'b00, weighted, 1'b0} - 9'd32;
        end
      end
    end
  end

  // cos and sin of 2 pi r / 64, amplitude 1,024
  function automatic logic [2*PB-1:0] table_phasor(input logic [5:0] entry);
    logic [10:0] near;
    logic [10:0] far;
    near = QUARTER[5'(entry[3:0])];
    far = QUARTER[5'd16 - 5'(entry[3:0])];
    case (entry[5:4])
      2'd0: table_phasor = {PB'(near), PB'(far)};
      2'd1: table_phasor = {-PB'(far), PB'(near)};
      2'd2: table_phasor = {-PB'(near), -PB'(far)};
      default: table_phasor = {PB'(far), -PB'(near)};
    endcase
  endfunction

  // Hold each user's table entry from the first half before each step and
  // its taper from the step, when the taper of the next word has settled.
  // An idle word holds a taper of zero, so its phasor is zero.
  logic       look_up;
  logic [5:0] staged_entry [2];

  assign look_up = state == STAGE || first_half;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      if (look_up) begin
        staged_entry[u] <= index[u];
      end
      if (advance) begin
        phasor_entry[u] <= staged_entry[u];
        phasor_taper[u] <= word_active[u] ? taper[u] : 5'd0;
      end
    end
  end

  // taper the phasors
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [2*PB-1:0] entry;
      entry = table_phasor(phasor_entry[u]);
      for (int c = 0; c < 2; c++) begin
        logic signed [PB+4:0] scaled;
        scaled = $signed(entry[PB*c +: PB]) * $signed({1'b0, phasor_taper[u]});
        phasor[u][PB*c +: PB] = PB'(scaled >>> 4);
      end
      phasor_full[u] = phasor_taper[u] == 5'd16;
    end
  end

  // span end, when every masked user has passed its last word
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      finished <= ~user_mask;
    end
    if (advance) begin
      finished <= finished | word_end;
      phasor_last <= &(finished | word_end);
    end
  end

  // sum both users' products and round them to history LSBs
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [OB+1:0] sum;
        sum = (OB+2)'($signed(cmul_p[2*OB*(2*a) + OB*c +: OB]))
              + (OB+2)'($signed(cmul_p[2*OB*(2*a+1) + OB*c +: OB]))
              + (OB+2)'(1 << 13);
        rounded[2*a+c] = (OB-11)'(sum >>> 14);
        reference_new[2*a+c] = REFERENCE_BITS'(rounded[2*a+c]);
      end
    end
  end

  // Keep the first half, whose products land between returned words. The
  // second half's land with the word.
  always_ff @(posedge clk) begin
    if (cmul_out_valid && !take) begin
      reference <= reference_new;
    end
  end

  // Subtract from the returned word with saturation. The second half takes
  // its products as they land, rounded but not cut to the reference width.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [SB-1:0]              sample;
        logic signed [DIFFERENCE_BITS-1:0] diff;
        sample = $signed(hist_rdata[16*a + SB*c +: SB]);
        if (a < 2) begin
          diff = DIFFERENCE_BITS'(sample) - DIFFERENCE_BITS'(reference[2*(a%2)+c]);
        end else begin
          diff = DIFFERENCE_BITS'(sample) - DIFFERENCE_BITS'(rounded[2*(a%2)+c]);
        end
        if (diff > SAMPLE_MAX) begin
          result[16*a + SB*c +: SB] = 8'h7F;
        end else if (diff < SAMPLE_MIN) begin
          result[16*a + SB*c +: SB] = 8'h80;
        end else begin
          result[16*a + SB*c +: SB] = diff[SB-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot[fill_slot] <= result;
    end
  end

  // Keep the phasor's quadrant and full amplitude for the word read and the
  // one before, whose residual is the last one returned at the next first half.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      track_new <= '{3'd0, 3'd0};
      track_old <= '{3'd0, 3'd0};
    end
    if (read_granted) begin
      for (int u = 0; u < 2; u++) begin
        track_old[u] <= track_new[u];
        track_new[u] <= {phasor_full[u], phasor[u][2*PB-1], phasor[u][PB-1]};
      end
    end
  end

  // Step each weight by the residual times the conjugate of the phasor's
  // quadrant, formed from the sum and difference of each antenna's parts.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic signed [SB-1:0] error_i;
      logic signed [SB-1:0] error_q;
      logic signed [SB:0]   sum;
      logic signed [SB:0]   difference;
      error_i = $signed(slot[~fill_slot][16*m + SB +: SB]);
      error_q = $signed(slot[~fill_slot][16*m +: SB]);
      sum = (SB+1)'(error_i) + (SB+1)'(error_q);
      difference = (SB+1)'(error_i) - (SB+1)'(error_q);
      for (int u = 0; u < 2; u++) begin
        logic               same;
        logic signed [SB:0] step [2];
        logic               negate [2];
        logic signed [WB:0] total;
        same = track_old[u][1] == track_old[u][0];
        step[1] = same ? sum : difference;
        step[0] = same ? difference : sum;
        negate[1] = track_old[u][1];
        negate[0] = same ^ track_old[u][1];

        // Negate a step as its complement plus one, so that one adder serves
        // both signs.
        for (int c = 0; c < 2; c++) begin
          total = (WB+1)'(weight[u][m][c])
                  + ((WB+1)'($signed(step[c] ^ {(SB+1){negate[c]}})) <<< (WEIGHT_FRACTION - TRACK_SHIFT))
                  + (WB+1)'({negate[c], 1'b0});
          if (!(first_half && track_old[u][2])) begin
            weight_next[u][m][c] = weight[u][m][c];
          end else if (total[WB] != total[WB-1]) begin
            weight_next[u][m][c] = {total[WB], {(WB-1){~total[WB]}}};
          end else begin
            weight_next[u][m][c] = total[WB-1:0];
          end
        end
      end
    end
  end

  // load the weights at the start
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int m = 0; m < 4; m++) begin
        for (int c = 0; c < 2; c++) begin
          if (state == IDLE) begin
            weight[u][m][c] <= {user_weight[u*8*WEIGHT_BITS + 2*WEIGHT_BITS*m + WEIGHT_BITS*c +: WEIGHT_BITS], WEIGHT_FRACTION'(0)};
          end else begin
            weight[u][m][c] <= weight_next[u][m][c];
          end
        end
      end
    end
  end

endmodule
