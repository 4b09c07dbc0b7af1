// Burst detector and estimator

module burst_detector
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // pass request
  input  logic                               start,
  input  logic [1:0]                         chan,
  input  logic [HIST_INDEX_BITS-1:0]         win_first,
  input  logic [HIST_INDEX_BITS-1:0]         win_count,
  input  logic [15:0]                        threshold,

  // failure-table lookup
  output logic                               query_valid,
  output logic [HIST_INDEX_BITS-1:0]         query_start,
  output logic                               query_second,
  input  logic                               query_excluded,

  // history read port, zero while idle
  output logic                               hist_req,
  output logic [1:0]                         hist_chan,
  output logic [HIST_INDEX_BITS-1:0]         hist_addr,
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

  // up to two candidates
  output logic                               done,
  output logic [1:0]                         cand_valid,
  output logic [2*HIST_INDEX_BITS-1:0]       cand_start,
  output logic [2*FREQ_BITS-1:0]             cand_freq,
  output logic [1:0]                         cand_polarity,
  output logic [2*4*2*WEIGHT_BITS-1:0]       cand_weight,
  output logic [2*16-1:0]                    cand_metric
);

  localparam int IW = HIST_INDEX_BITS;
  localparam int SPAN = 125;
  localparam int GUARD = 128;
  localparam int SIDELOBE_SPAN = 41;
  localparam int MIN_SEP = 4;
  localparam int COUNT_BITS = 12;
  localparam int DIFF_READS = 131;
  localparam int DIFF_PRODUCTS = 127;
  localparam int SCAN_EXTRA = 128;
  localparam int WEIGHT_READS = 32;
  localparam int PROD_BITS = 18;
  localparam int D_BITS = 19;
  localparam int ACC_BITS = 20;
  localparam int WEIGHT_INIT = 48;
  localparam int LAG_BITS = 11;
  localparam int CORDIC_BITS = 20;
  localparam int CORDIC_STEPS = 14;
  localparam int METRIC_BITS = 8;
  localparam int CI = CMUL_IN_BITS;
  localparam int CO = CMUL_OUT_BITS;
  localparam int WB = WEIGHT_BITS;

  // Levels of the training sequence and start flag, bit k set where symbol k is -1
  localparam logic [31:0] PATTERN_NEG = 32'h7F33_3333;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DIFF,
    ANGLE,
    POLARITY,
    WEIGHT,
    STORE,
    FINISH
  } state_t;

  typedef struct packed {
    logic            valid;
    logic [IW-1:0]   index;
    logic [METRIC_BITS-1:0] metric;
    logic            first_ok;
    logic            second_ok;
  } peak_t;

  state_t state;
  state_t state_next;

  // Widen one 8-bit I/Q sample to a multiplier operand
  function automatic logic [2*CI-1:0] widen(input logic [15:0] sample);
    widen = {{(CI-8){sample[15]}}, sample[15:8], {(CI-8){sample[7]}}, sample[7:0]};
  endfunction

  // Look up cosine and sine times 512 over the first octant
  function automatic logic [19:0] table_entry(input logic [5:0] t);
    case (t)
      6'd0: table_entry = {10'd512, 10'd0};
      6'd1: table_entry = {10'd512, 10'd13};
      6'd2: table_entry = {10'd511, 10'd25};
      6'd3: table_entry = {10'd511, 10'd38};
      6'd4: table_entry = {10'd510, 10'd50};
      6'd5: table_entry = {10'd508, 10'd63};
      6'd6: table_entry = {10'd506, 10'd75};
      6'd7: table_entry = {10'd504, 10'd88};
      6'd8: table_entry = {10'd502, 10'd100};
      6'd9: table_entry = {10'd500, 10'd112};
      6'd10: table_entry = {10'd497, 10'd124};
      6'd11: table_entry = {10'd493, 10'd137};
      6'd12: table_entry = {10'd490, 10'd149};
      6'd13: table_entry = {10'd486, 10'd161};
      6'd14: table_entry = {10'd482, 10'd172};
      6'd15: table_entry = {10'd478, 10'd184};
      6'd16: table_entry = {10'd473, 10'd196};
      6'd17: table_entry = {10'd468, 10'd207};
      6'd18: table_entry = {10'd463, 10'd219};
      6'd19: table_entry = {10'd457, 10'd230};
      6'd20: table_entry = {10'd452, 10'd241};
      6'd21: table_entry = {10'd445, 10'd252};
      6'd22: table_entry = {10'd439, 10'd263};
      6'd23: table_entry = {10'd433, 10'd274};
      6'd24: table_entry = {10'd426, 10'd284};
      6'd25: table_entry = {10'd419, 10'd295};
      6'd26: table_entry = {10'd411, 10'd305};
      6'd27: table_entry = {10'd404, 10'd315};
      6'd28: table_entry = {10'd396, 10'd325};
      6'd29: table_entry = {10'd388, 10'd334};
      6'd30: table_entry = {10'd379, 10'd344};
      6'd31: table_entry = {10'd371, 10'd353};
      6'd32: table_entry = {10'd362, 10'd362};
      default: table_entry = '0;
    endcase
  endfunction

  // pass parameters
  logic [1:0]    chan_reg;
  logic [IW-1:0] first_reg;
  logic [IW-1:0] count_reg;
  logic          cand_sel;

  // The soft-value window is needed only during the rescan. From the end of
  // the rescan until the next start its flops hold the estimation's sums and
  // candidate 0's results.
  localparam int ACC_RE_AT = 0;
  localparam int ACC_IM_AT = ACC_RE_AT + 4*ACC_BITS;
  localparam int PLUS_RE_AT = ACC_IM_AT + 4*ACC_BITS;
  localparam int PLUS_IM_AT = PLUS_RE_AT + LAG_BITS;
  localparam int MINUS_RE_AT = PLUS_IM_AT + LAG_BITS;
  localparam int MINUS_IM_AT = MINUS_RE_AT + LAG_BITS;
  localparam int HELD_AT = MINUS_IM_AT + LAG_BITS;
  localparam int HELD_BITS = IW + FREQ_BITS + 1 + 8*WB + METRIC_BITS;

  logic [3*SPAN-1:0] window;

  // The line of the last four words is needed only during the rescan and
  // the differential pass. In the other steps its flops hold the CORDIC,
  // the chosen offset and angle, the polarity and the reference phase.
  localparam int CORDIC_X_AT = 0;
  localparam int CORDIC_Y_AT = CORDIC_X_AT + CORDIC_BITS;
  localparam int CORDIC_Z_AT = CORDIC_Y_AT + CORDIC_BITS;
  localparam int BEST_MAG_AT = CORDIC_Z_AT + 16;
  localparam int BEST_ANGLE_AT = BEST_MAG_AT + CORDIC_BITS;
  localparam int BEST_RESIDUE_AT = BEST_ANGLE_AT + 16;
  localparam int POLARITY_AT = BEST_RESIDUE_AT + 2;
  localparam int PHASE_AT = POLARITY_AT + 1;

  logic [4*HIST_WORD_BITS-1:0] line;

  // read request
  logic                  read_load;
  logic [IW-1:0]         read_base;
  logic [COUNT_BITS-1:0] read_total;
  logic [IW-1:0]         read_addr;
  logic [COUNT_BITS-1:0] read_left;

  assign hist_req = read_left != '0;
  assign hist_chan = hist_req ? chan_reg : '0;
  assign hist_addr = hist_req ? read_addr : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left <= '0;
    end else if (read_load) begin
      read_addr <= read_base;
      read_left <= read_total;
    end else if (hist_req && hist_grant) begin
      read_addr <= read_addr + 1'b1;
      read_left <= read_left - 1'b1;
    end
  end

  // Receive words in order, with the last four kept for the lags
  logic                      receiving;
  logic                      rx;
  logic [COUNT_BITS-1:0]     recv_count;

  assign receiving = state == SCAN || state == DIFF || state == WEIGHT;
  assign rx = hist_rvalid && receiving;

  always_ff @(posedge clk) begin
    if (read_load) begin
      recv_count <= '0;
    end else if (rx) begin
      recv_count <= recv_count + 1'b1;
    end
  end

  logic line_shift;

  assign line_shift = rx && (state == SCAN || state == DIFF);

  // Sum the lag-one sign products by pattern level
  logic                       lag1_step;
  logic [4:0]                 lag1_symbol;
  logic                       lag1_neg;
  logic signed [3:0]          lag1_re;
  logic signed [3:0]          lag1_im;
  logic signed [LAG_BITS-1:0] plus_re;
  logic signed [LAG_BITS-1:0] plus_im;
  logic signed [LAG_BITS-1:0] minus_re;
  logic signed [LAG_BITS-1:0] minus_im;
  logic signed [LAG_BITS-1:0] plus_re_next;
  logic signed [LAG_BITS-1:0] plus_im_next;
  logic signed [LAG_BITS-1:0] minus_re_next;
  logic signed [LAG_BITS-1:0] minus_im_next;

  assign plus_re = window[PLUS_RE_AT +: LAG_BITS];
  assign plus_im = window[PLUS_IM_AT +: LAG_BITS];
  assign minus_re = window[MINUS_RE_AT +: LAG_BITS];
  assign minus_im = window[MINUS_IM_AT +: LAG_BITS];

  assign lag1_step = rx && state == DIFF && recv_count >= 2 && recv_count <= 129;
  assign lag1_symbol = 5'((recv_count - COUNT_BITS'(2)) >> 2);
  assign lag1_neg = PATTERN_NEG[lag1_symbol];

  // Count sign changes, because half of sign(x) conj(sign(y)) is
  // 1 - (xI ^ yI) - (xQ ^ yQ) in I and (xI ^ yQ) - (xQ ^ yI) in Q
  always_comb begin
    lag1_re = 4'sd4;
    lag1_im = '0;
    for (int m = 0; m < 4; m++) begin
      lag1_re = lag1_re - 4'(hist_rdata[16*m+15] ^ line[16*m+15]) - 4'(hist_rdata[16*m+7] ^ line[16*m+7]);
      lag1_im = lag1_im + 4'(hist_rdata[16*m+15] ^ line[16*m+7]) - 4'(hist_rdata[16*m+7] ^ line[16*m+15]);
    end
  end

  // Add into the sum of the symbol's level
  logic signed [LAG_BITS-1:0] lag1_sum_re;
  logic signed [LAG_BITS-1:0] lag1_sum_im;

  assign lag1_sum_re = (lag1_neg ? minus_re : plus_re) + LAG_BITS'(lag1_re);
  assign lag1_sum_im = (lag1_neg ? minus_im : plus_im) + LAG_BITS'(lag1_im);

  always_comb begin
    plus_re_next = plus_re;
    plus_im_next = plus_im;
    minus_re_next = minus_re;
    minus_im_next = minus_im;
    if (read_load) begin
      plus_re_next = '0;
      plus_im_next = '0;
      minus_re_next = '0;
      minus_im_next = '0;
    end else if (lag1_step && lag1_neg) begin
      minus_re_next = lag1_sum_re;
      minus_im_next = lag1_sum_im;
    end else if (lag1_step) begin
      plus_re_next = lag1_sum_re;
      plus_im_next = lag1_sum_im;
    end
  end

  // Generate the reference waveform of the weight pass
  logic              polarity_reg;
  logic [15:0]       best_angle;
  logic [15:0]       theta;
  logic [FREQ_BITS-1:0] freq_word;
  logic [15:0]       phase;
  logic [7:0]        phase_index;
  logic [5:0]        octant_index;
  logic [19:0]       entry;
  logic signed [CI-1:0] table_cos;
  logic signed [CI-1:0] table_sin;
  logic signed [CI-1:0] ref_i;
  logic signed [CI-1:0] ref_q;
  logic              weight_issue;
  logic              level_neg;
  logic              polarity_next;
  logic [15:0]       phase_next;

  assign polarity_reg = line[POLARITY_AT];
  assign best_angle = line[BEST_ANGLE_AT +: 16];
  assign phase = line[PHASE_AT +: 16];

  assign theta = best_angle + (polarity_reg ? 16'h4000 : 16'hC000);
  assign freq_word = FREQ_BITS'($signed(theta) >>> 2);
  assign phase_index = 8'((phase + 16'd128) >> 8);
  assign octant_index = phase_index[5:0] <= 6'd32 ? phase_index[5:0] : 6'(7'd64 - {1'b0, phase_index[5:0]});
  assign entry = table_entry(octant_index);
  assign level_neg = PATTERN_NEG[recv_count[6:2]] ^ polarity_reg;

  always_comb begin
    if (phase_index[5:0] <= 6'd32) begin
      table_cos = CI'(entry[19:10]);
      table_sin = CI'(entry[9:0]);
    end else begin
      table_cos = CI'(entry[9:0]);
      table_sin = CI'(entry[19:10]);
    end
    case (phase_index[7:6])
      2'd0: begin
        ref_i = table_cos;
        ref_q = table_sin;
      end
      2'd1: begin
        ref_i = -table_sin;
        ref_q = table_cos;
      end
      2'd2: begin
        ref_i = -table_cos;
        ref_q = -table_sin;
      end
      default: begin
        ref_i = table_sin;
        ref_q = -table_cos;
      end
    endcase
  end

  always_comb begin
    phase_next = phase;
    if (read_load) begin
      phase_next = '0;
    end else if (weight_issue) begin
      phase_next = phase + freq_word + (level_neg ? 16'hF000 : 16'h1000);
    end
  end

  // Drive the multiplier array
  logic lag_issue;
  logic polarity_issue;
  logic polarity_sent;

  assign lag_issue = rx && (state == SCAN || state == DIFF) && recv_count >= 4;
  assign weight_issue = rx && state == WEIGHT;
  assign polarity_issue = state == POLARITY && !polarity_sent;
  assign cmul_valid = lag_issue || weight_issue || polarity_issue;
  assign cmul_conj_b = cmul_valid;

  always_comb begin
    cmul_a = '0;
    cmul_b = '0;
    for (int k = 0; k < 4; k++) begin
      if (lag_issue || weight_issue) begin
        cmul_a[2*CI*k +: 2*CI] = widen(hist_rdata[16*k +: 16]);
      end
      if (lag_issue) begin
        cmul_b[2*CI*k +: 2*CI] = widen(line[3*HIST_WORD_BITS + 16*k +: 16]);
      end
      if (weight_issue) begin
        cmul_b[2*CI*k +: 2*CI] = {ref_i, ref_q};
      end
    end
    if (polarity_issue) begin
      cmul_a[2*CI-1:0] = {CI'(plus_re), CI'(plus_im)};
      cmul_b[2*CI-1:0] = {CI'(minus_re), CI'(minus_im)};
    end
  end

  always_ff @(posedge clk) begin
    polarity_sent <= state == POLARITY;
  end

  // Capture the products
  logic                        prod_valid;
  logic signed [PROD_BITS-1:0] prod_re [4];
  logic signed [PROD_BITS-1:0] prod_im [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= cmul_out_valid && receiving;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      prod_re[k] <= cmul_p[2*CO*k+CO +: PROD_BITS];
      prod_im[k] <= cmul_p[2*CO*k +: PROD_BITS];
    end
  end

  // Sum the one-symbol products over the antennas
  logic                     d_valid;
  logic signed [D_BITS-1:0] d_re;
  logic signed [D_BITS-1:0] d_im;

  assign d_valid = prod_valid && state != WEIGHT;
  assign d_re = D_BITS'(prod_re[0]) + D_BITS'(prod_re[1]) + D_BITS'(prod_re[2]) + D_BITS'(prod_re[3]);
  assign d_im = D_BITS'(prod_im[0]) + D_BITS'(prod_im[1]) + D_BITS'(prod_im[2]) + D_BITS'(prod_im[3]);

  // Accumulate the one-symbol correlations and then the weights
  logic [COUNT_BITS-1:0]      acc_count;
  logic                       diff_neg;
  logic signed [ACC_BITS-1:0] acc_re [4];
  logic signed [ACC_BITS-1:0] acc_im [4];
  logic signed [ACC_BITS-1:0] add_re [4];
  logic signed [ACC_BITS-1:0] add_im [4];
  logic                       add_negate [4];
  logic signed [ACC_BITS-1:0] acc_re_next [4];
  logic signed [ACC_BITS-1:0] acc_im_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      acc_re[k] = window[ACC_RE_AT + ACC_BITS*k +: ACC_BITS];
      acc_im[k] = window[ACC_IM_AT + ACC_BITS*k +: ACC_BITS];
    end
  end

  assign diff_neg = PATTERN_NEG[acc_count[6:2]];

  always_ff @(posedge clk) begin
    if (read_load) begin
      acc_count <= '0;
    end else if (d_valid || (prod_valid && state == WEIGHT)) begin
      acc_count <= acc_count + 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      add_re[k] = '0;
      add_im[k] = '0;
      add_negate[k] = 1'b0;
      if (state == WEIGHT && prod_valid) begin
        add_re[k] = ACC_BITS'(prod_re[k] >>> 4);
        add_im[k] = ACC_BITS'(prod_im[k] >>> 4);
      end else if (state == DIFF && d_valid && acc_count[1:0] == 2'(k) && k != 3) begin
        add_negate[k] = diff_neg;
        add_re[k] = ACC_BITS'(d_re >>> 4) ^ {ACC_BITS{diff_neg}};
        add_im[k] = ACC_BITS'(d_im >>> 4) ^ {ACC_BITS{diff_neg}};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (read_load) begin
        acc_re_next[k] = state == POLARITY ? ACC_BITS'(WEIGHT_INIT) : '0;
        acc_im_next[k] = state == POLARITY ? ACC_BITS'(WEIGHT_INIT) : '0;
      end else begin
        acc_re_next[k] = acc_re[k] + add_re[k] + ACC_BITS'(add_negate[k]);
        acc_im_next[k] = acc_im[k] + add_im[k] + ACC_BITS'(add_negate[k]);
      end
    end
  end

  // Quantize each one-symbol product to its octant and shift it into the window
  logic                     soft_neg_re;
  logic                     soft_neg_im;
  logic                     soft_big;
  logic [D_BITS-1:0]        abs_re;
  logic [D_BITS-1:0]        abs_im;

  // Compare magnitudes in one's complement, which is good enough for the octant
  logic                     window_ready;

  assign soft_neg_re = d_re[D_BITS-1];
  assign soft_neg_im = d_im[D_BITS-1];
  assign abs_re = d_re ^ {D_BITS{soft_neg_re}};
  assign abs_im = d_im ^ {D_BITS{soft_neg_im}};
  assign soft_big = abs_re > abs_im;

  // Shift a new soft value in during the rescan, else load the estimation's
  // registers that share the window
  logic [HELD_BITS-1:0] held_next;

  always_ff @(posedge clk) begin
    if (d_valid && state == SCAN) begin
      window <= {window[3*SPAN-4:0], soft_neg_re, soft_neg_im, soft_big};
    end else begin
      for (int k = 0; k < 4; k++) begin
        window[ACC_RE_AT + ACC_BITS*k +: ACC_BITS] <= acc_re_next[k];
        window[ACC_IM_AT + ACC_BITS*k +: ACC_BITS] <= acc_im_next[k];
      end
      window[PLUS_RE_AT +: LAG_BITS] <= plus_re_next;
      window[PLUS_IM_AT +: LAG_BITS] <= plus_im_next;
      window[MINUS_RE_AT +: LAG_BITS] <= minus_re_next;
      window[MINUS_IM_AT +: LAG_BITS] <= minus_im_next;
      window[HELD_AT +: HELD_BITS] <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= d_valid && state == SCAN && acc_count >= COUNT_BITS'(SPAN - 1);
    end
  end

  // Count the soft-value bits that the correlation needs. An I term is
  // (1 - 2 sign)(1 + 2 big), which is 2 (2 - 2 sign + (sign ^ big)) - 3,
  // so each part of the sum follows from two popcounts.
  logic [31:0] term_sign_re;
  logic [31:0] term_sign_im;
  logic [31:0] term_big;
  logic [5:0]  count_sign_re;
  logic [5:0]  count_sign_im;
  logic [5:0]  count_cross_re;
  logic [5:0]  count_cross_im;

  // Count the ones of a 32-bit word
  function automatic logic [5:0] popcount(input logic [31:0] bits);
    popcount = '0;
    for (int k = 0; k < 32; k++) begin
      popcount = popcount + 6'(bits[k]);
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      term_sign_re[k] = window[3*(SPAN-1-4*k)+2] ^ PATTERN_NEG[k];
      term_sign_im[k] = window[3*(SPAN-1-4*k)+1] ^ PATTERN_NEG[k];
      term_big[k] = window[3*(SPAN-1-4*k)];
    end
  end

  assign count_sign_re = popcount(term_sign_re);
  assign count_sign_im = popcount(term_sign_im);
  assign count_cross_re = popcount(term_sign_re ^ term_big);
  assign count_cross_im = popcount(term_sign_im ^ term_big);

  // Combine the counts into the complex correlation
  logic              corr_valid;
  logic signed [7:0] corr_re;
  logic signed [7:0] corr_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= window_ready;
    end
    corr_re <= 8'd32 - {count_sign_re, 2'b00} + {1'b0, count_cross_re, 1'b0};
    corr_im <= 8'd96 - {count_sign_im, 2'b00} - {1'b0, count_cross_im, 1'b0};
  end

  // Form the metric, the larger magnitude plus half the smaller
  logic                   metric_valid;
  logic [METRIC_BITS-1:0] metric;
  logic [6:0]             mag_re;
  logic [6:0]             mag_im;

  assign mag_re = corr_re[7] ? 7'(-corr_re) : 7'(corr_re);
  assign mag_im = corr_im[7] ? 7'(-corr_im) : 7'(corr_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= corr_valid;
    end
    if (mag_re > mag_im) begin
      metric <= {1'b0, mag_re} + {2'b00, mag_im[6:1]};
    end else begin
      metric <= {1'b0, mag_im} + {2'b00, mag_re[6:1]};
    end
  end

  // Find local maxima, never at the first or last start of the window
  logic                   peak_now;
  logic [IW-1:0]          metric_count;
  logic [METRIC_BITS-1:0] metric_mid;
  logic [METRIC_BITS-1:0] metric_old;

  assign peak_now = metric_valid && metric_count >= 2 && metric_mid >= metric_old && metric_mid > metric;

  always_ff @(posedge clk) begin
    if (read_load) begin
      metric_count <= '0;
    end else if (metric_valid) begin
      metric_count <= metric_count + 1'b1;
    end
    if (metric_valid) begin
      metric_old <= metric_mid;
      metric_mid <= metric;
    end
  end

  // Look each peak up twice, first alone and then as a second candidate.
  // The peak's fields are loaded only with a peak and serve both lookups,
  // because no peak follows another in the next cycle (proved formally).
  logic                   q1_valid;
  logic                   q2_valid;
  logic                   peak_above;
  logic [IW-1:0]          peak_index;
  logic [IW-1:0]          peak_start;
  logic [METRIC_BITS-1:0] peak_metric;
  logic                   q2_ex_alone;

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
    end else begin
      q1_valid <= peak_now;
      q2_valid <= q1_valid;
    end
    if (peak_now) begin
      peak_above <= {8'h00, metric_mid} >= threshold;
      peak_index <= metric_count - 1'b1;
      peak_start <= first_reg + metric_count - 1'b1;
      peak_metric <= metric_mid;
    end
    q2_ex_alone <= query_excluded;
  end

`ifdef FORMAL
  // Check from the first reset on that a peak never follows another in the
  // next cycle
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (!(q1_valid && peak_now));
    end
  end
`endif

  assign query_valid = (q1_valid || q2_valid) && peak_above;
  assign query_second = q2_valid && peak_above;
  assign query_start = query_valid ? peak_start : '0;

  // Choose the candidates
  peak_t dom;
  peak_t cand1;
  peak_t cand2;
  peak_t peak;
  peak_t kept1;
  peak_t kept2;
  peak_t next_dom;
  peak_t next1;
  peak_t next2;
  logic  new_dom;
  logic  eligible;
  logic  ex_second;
  logic  compat1;
  logic  compat2;
  logic [IW:0] dist1;
  logic [IW:0] dist2;
  logic [IW:0] dist_dom;
  logic        far1;
  logic        far2;
  logic        far_dom;
  logic        sep1;
  logic        sep2;
  logic        clear1;
  logic        clear2;
  logic        q2_new_dom;
  logic        q2_clear_dom;
  logic        q2_clear1;
  logic        q2_clear2;
  logic        q2_sep1;
  logic        q2_sep2;
  logic        q2_side1;
  logic        q2_side2;

  // Measure the distance of a start from the peak
  function automatic logic [IW:0] distance(input logic [IW-1:0] a, input logic [IW-1:0] b);
    distance = a > b ? (IW+1)'(a - b) : (IW+1)'(b - a);
  endfunction

  // Flag a distance where the pattern repeats, 2 to 10 symbols within a sample
  function automatic logic sidelobe_gap(input logic [IW:0] gap);
    sidelobe_gap = gap >= (IW+1)'(7) && gap <= (IW+1)'(SIDELOBE_SPAN) && (gap[2:0] == 3'd7 || gap[2:0] <= 3'd1);
  endfunction

  // Flag a distance beyond the sidelobe span and off the repeats of the pattern
  function automatic logic off_lattice(input logic [IW:0] gap);
    off_lattice = gap > (IW+1)'(SIDELOBE_SPAN) && gap[2:0] >= 3'd2 && gap[2:0] <= 3'd6;
  endfunction

  // Check that a weaker peak is not a sidelobe of a stronger one. The
  // weaker metric passes the ratio test when 8 weaker > 7 stronger, which is
  // 8 (stronger - weaker) < stronger, with 16 in place of 8 at a sidelobe
  // gap and 4 off the pattern's repeats beyond the sidelobe span. One
  // subtraction then serves both orders and all three ratios.
  function automatic logic clear_of(input logic far, input logic side, input logic wide, input logic [METRIC_BITS-1:0] a, input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] stronger;
    logic [METRIC_BITS-1:0] spread;
    stronger = a > b ? a : b;
    spread = a > b ? a - b : b - a;
    if (side) begin
      clear_of = far || {spread, 4'b0000} < {4'b0000, stronger};
    end else if (wide) begin
      clear_of = far || {2'b00, spread, 2'b00} < {4'b0000, stronger};
    end else begin
      clear_of = far || {1'b0, spread, 3'b000} < {4'b0000, stronger};
    end
  endfunction

  assign peak.valid = q2_valid;
  assign peak.index = peak_index;
  assign peak.metric = peak_metric;
  assign peak.first_ok = !q2_ex_alone;
  assign peak.second_ok = !query_excluded;
  assign ex_second = query_excluded;

  // Compare the peak with the chosen ones during its first lookup, which
  // keeps the failure table's answer off these paths. The chosen ones
  // cannot change in that cycle, because peaks are at least two apart.
  assign dist1 = distance(cand1.index, peak_index);
  assign dist2 = distance(cand2.index, peak_index);
  assign dist_dom = distance(dom.index, peak_index);
  assign far1 = dist1 >= (IW+1)'(GUARD);
  assign far2 = dist2 >= (IW+1)'(GUARD);
  assign far_dom = dist_dom >= (IW+1)'(GUARD);
  assign sep1 = dist1 >= (IW+1)'(MIN_SEP);
  assign sep2 = dist2 >= (IW+1)'(MIN_SEP);
  assign clear1 = clear_of(far1, sidelobe_gap(dist1), off_lattice(dist1), cand1.metric, peak_metric);
  assign clear2 = clear_of(far2, sidelobe_gap(dist2), off_lattice(dist2), cand2.metric, peak_metric);

  always_ff @(posedge clk) begin
    q2_new_dom <= peak_metric > dom.metric;
    q2_clear_dom <= clear_of(far_dom, sidelobe_gap(dist_dom), off_lattice(dist_dom), dom.metric, peak_metric);
    q2_clear1 <= clear1;
    q2_clear2 <= clear2;
    q2_sep1 <= sep1;
    q2_sep2 <= sep2;
    q2_side1 <= sidelobe_gap(dist1);
    q2_side2 <= sidelobe_gap(dist2);
  end

  // Decide during the second lookup
  assign new_dom = q2_new_dom;
  assign next_dom = new_dom ? peak : dom;
  assign eligible = peak_above && (new_dom || q2_clear_dom);

  always_comb begin
    // Keep a peak that failed alone out of a pair at a sidelobe gap
    kept1 = cand1;
    kept2 = cand2;
    compat1 = q2_sep1 && q2_clear1 && !(q2_side1 && q2_ex_alone);
    compat2 = q2_sep2 && q2_clear2 && !(q2_side2 && (q2_ex_alone || !cand2.first_ok));

    // Drop the sidelobes of a new dominant peak
    if (new_dom) begin
      kept1.valid = cand1.valid && q2_clear1;
      kept2.valid = cand2.valid && q2_clear2;
      if (!kept1.valid && kept2.valid && cand2.first_ok) begin
        kept1 = cand2;
        kept2.valid = 1'b0;
        compat1 = compat2;
      end
    end

    // Insert the peak
    next1 = kept1;
    next2 = kept2;
    if (eligible && peak.first_ok && (!kept1.valid || peak.metric > kept1.metric)) begin
      next1 = peak;
      if (kept1.valid && kept1.second_ok && compat1 && (!kept2.valid || !compat2 || kept1.metric >= kept2.metric)) begin
        next2 = kept1;
        next2.first_ok = 1'b1;
      end else if (!(kept2.valid && compat2)) begin
        next2.valid = 1'b0;
      end
    end else if (eligible && !ex_second && (!kept1.valid || compat1) && (!kept2.valid || peak.metric > kept2.metric)) begin
      next2 = peak;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      dom <= '0;
      cand1 <= '0;
      cand2 <= '0;
    end else if (q2_valid) begin
      dom <= next_dom;
      cand1 <= next1;
      cand2 <= next2;
    end
  end

  // Find the angle of each timing offset with a vectoring CORDIC, offset 0 first
  logic [1:0]                    cordic_run;
  logic [1:0]                    cordic_residue;
  logic [3:0]                    cordic_step;
  logic                          cordic_load;
  logic                          cordic_last;
  logic signed [CORDIC_BITS-1:0] cordic_x;
  logic signed [CORDIC_BITS-1:0] cordic_y;
  logic [15:0]                   cordic_z;
  logic signed [CORDIC_BITS-1:0] load_x;
  logic signed [CORDIC_BITS-1:0] load_y;
  logic signed [CORDIC_BITS-1:0] best_mag;
  logic [1:0]                    best_residue;
  logic [15:0]                   cordic_angle;
  logic signed [CORDIC_BITS-1:0] cordic_x_next;
  logic signed [CORDIC_BITS-1:0] cordic_y_next;
  logic [15:0]                   cordic_z_next;
  logic signed [CORDIC_BITS-1:0] best_mag_next;
  logic [1:0]                    best_residue_next;
  logic [15:0]                   best_angle_next;

  assign cordic_x = line[CORDIC_X_AT +: CORDIC_BITS];
  assign cordic_y = line[CORDIC_Y_AT +: CORDIC_BITS];
  assign cordic_z = line[CORDIC_Z_AT +: 16];
  assign best_mag = line[BEST_MAG_AT +: CORDIC_BITS];
  assign best_residue = line[BEST_RESIDUE_AT +: 2];

  assign cordic_residue = cordic_run == 2'd0 ? 2'd1 : (cordic_run == 2'd1 ? 2'd0 : 2'd2);
  assign load_x = CORDIC_BITS'(acc_re[cordic_residue] >>> 2);
  assign load_y = CORDIC_BITS'(acc_im[cordic_residue] >>> 2);
  assign cordic_last = state == ANGLE && !cordic_load && cordic_step == 4'(CORDIC_STEPS) && cordic_run == 2'd2;

  always_comb begin
    case (cordic_step)
      4'd0: cordic_angle = 16'd8192;
      4'd1: cordic_angle = 16'd4836;
      4'd2: cordic_angle = 16'd2555;
      4'd3: cordic_angle = 16'd1297;
      4'd4: cordic_angle = 16'd651;
      4'd5: cordic_angle = 16'd326;
      4'd6: cordic_angle = 16'd163;
      4'd7: cordic_angle = 16'd81;
      4'd8: cordic_angle = 16'd41;
      4'd9: cordic_angle = 16'd20;
      4'd10: cordic_angle = 16'd10;
      4'd11: cordic_angle = 16'd5;
      4'd12: cordic_angle = 16'd3;
      default: cordic_angle = 16'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state != ANGLE) begin
      cordic_run <= '0;
      cordic_load <= 1'b1;
    end else if (cordic_load) begin
      cordic_load <= 1'b0;
      cordic_step <= '0;
    end else if (cordic_step != 4'(CORDIC_STEPS)) begin
      cordic_step <= cordic_step + 1'b1;
    end else begin
      cordic_run <= cordic_run + 1'b1;
      cordic_load <= 1'b1;
    end
  end

  always_comb begin
    cordic_x_next = cordic_x;
    cordic_y_next = cordic_y;
    cordic_z_next = cordic_z;
    best_mag_next = best_mag;
    best_residue_next = best_residue;
    best_angle_next = best_angle;
    if (state == ANGLE) begin
      if (cordic_load) begin
        if (load_x < 0) begin
          cordic_x_next = -load_x;
          cordic_y_next = -load_y;
          cordic_z_next = 16'h8000;
        end else begin
          cordic_x_next = load_x;
          cordic_y_next = load_y;
          cordic_z_next = 16'h0000;
        end
      end else if (cordic_step != 4'(CORDIC_STEPS)) begin
        if (cordic_y >= 0) begin
          cordic_x_next = cordic_x + (cordic_y >>> cordic_step);
          cordic_y_next = cordic_y - (cordic_x >>> cordic_step);
          cordic_z_next = cordic_z + cordic_angle;
        end else begin
          cordic_x_next = cordic_x - (cordic_y >>> cordic_step);
          cordic_y_next = cordic_y + (cordic_x >>> cordic_step);
          cordic_z_next = cordic_z - cordic_angle;
        end
      end else if (cordic_run == 2'd0 || cordic_x > best_mag) begin
        best_mag_next = cordic_x;
        best_residue_next = cordic_residue;
        best_angle_next = cordic_z;
      end
    end
  end

  // Take the polarity from the sign of the lag-one cross product
  assign polarity_next = state == POLARITY && cmul_out_valid ? cmul_p[CO-1] : polarity_reg;

  // Shift a new word into the line for the lags, else load the registers
  // that share it
  always_ff @(posedge clk) begin
    if (line_shift) begin
      line <= {line[3*HIST_WORD_BITS-1:0], hist_rdata};
    end else begin
      line[CORDIC_X_AT +: CORDIC_BITS] <= cordic_x_next;
      line[CORDIC_Y_AT +: CORDIC_BITS] <= cordic_y_next;
      line[CORDIC_Z_AT +: 16] <= cordic_z_next;
      line[BEST_MAG_AT +: CORDIC_BITS] <= best_mag_next;
      line[BEST_ANGLE_AT +: 16] <= best_angle_next;
      line[BEST_RESIDUE_AT +: 2] <= best_residue_next;
      line[POLARITY_AT] <= polarity_next;
      line[PHASE_AT +: 16] <= phase_next;
    end
  end

  // Sequence the pass
  logic [IW-1:0]          current_index;
  logic [METRIC_BITS-1:0] current_metric;
  logic [IW-1:0]          current_start;
  logic [IW-1:0]  fine_start;

  assign current_index = cand_sel ? cand2.index : cand1.index;
  assign current_metric = cand_sel ? cand2.metric : cand1.metric;
  assign current_start = first_reg + current_index;
  assign fine_start = current_start + IW'(best_residue) - 1'b1;

  logic scan_done;
  logic paired;

  // Try a first candidate that failed in a pair alone
  assign paired = cand2.valid && cand1.second_ok;

  assign scan_done = metric_count == count_reg && recv_count == COUNT_BITS'(count_reg) + COUNT_BITS'(SCAN_EXTRA)
                     && !q1_valid && !q2_valid;

  always_comb begin
    state_next = state;
    read_load = 1'b0;
    read_base = current_start - 1'b1;
    read_total = COUNT_BITS'(DIFF_READS);
    case (state)
      IDLE: begin
        if (start) begin
          state_next = SCAN;
          read_load = 1'b1;
          read_base = win_first;
          read_total = COUNT_BITS'(win_count) + COUNT_BITS'(SCAN_EXTRA);
        end
      end
      SCAN: begin
        if (scan_done && cand1.valid) begin
          state_next = DIFF;
          read_load = 1'b1;
        end else if (scan_done) begin
          state_next = FINISH;
        end
      end
      DIFF: begin
        if (acc_count == COUNT_BITS'(DIFF_PRODUCTS)) begin
          state_next = ANGLE;
        end
      end
      ANGLE: begin
        if (cordic_last) begin
          state_next = POLARITY;
        end
      end
      POLARITY: begin
        if (cmul_out_valid) begin
          state_next = WEIGHT;
          read_load = 1'b1;
          read_base = fine_start;
          read_total = COUNT_BITS'(WEIGHT_READS);
        end
      end
      WEIGHT: begin
        if (acc_count == COUNT_BITS'(WEIGHT_READS)) begin
          state_next = STORE;
        end
      end
      STORE: begin
        if (!cand_sel && paired) begin
          state_next = DIFF;
          read_load = 1'b1;
          read_base = first_reg + cand2.index - 1'b1;
        end else begin
          state_next = FINISH;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      chan_reg <= chan;
      first_reg <= win_first;
      count_reg <= win_count;
    end
    if (state == SCAN) begin
      cand_sel <= 1'b0;
    end else if (state == STORE) begin
      cand_sel <= 1'b1;
    end
  end

  // Saturate the weights
  logic [2*WB-1:0] weight_word [4];

  // Saturate one weight part, already rounded by the accumulator's start value
  function automatic logic [WB-1:0] weight_of(input logic signed [ACC_BITS-1:0] sum);
    if (sum[ACC_BITS-1:ACC_BITS-3] == 3'b000 || sum[ACC_BITS-1:ACC_BITS-3] == 3'b111) begin
      weight_of = sum[ACC_BITS-3:ACC_BITS-3-WB+1];
    end else begin
      weight_of = {sum[ACC_BITS-1], {(WB-1){!sum[ACC_BITS-1]}}};
    end
  endfunction

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      weight_word[m] = {weight_of(acc_re[m]), weight_of(acc_im[m])};
    end
  end

  // Hold the first candidate's results in the window until the next start,
  // shown only while it is valid. The second candidate is the last one
  // estimated, so its results stay in the estimator and are shown from
  // there, masked by its valid bit.
  logic                   valid_reg;
  logic                   second_reg;
  logic [HELD_BITS-1:0]   held;
  logic [8*WB-1:0]        weight_bus;
  logic [HELD_BITS-1:0]   shown0;
  logic [IW-1:0]          start0;
  logic [FREQ_BITS-1:0]   freq0;
  logic                   sign0;
  logic [8*WB-1:0]        weight0;
  logic [METRIC_BITS-1:0] metric0;

  assign held = window[HELD_AT +: HELD_BITS];
  assign shown0 = valid_reg ? held : '0;
  assign {start0, freq0, sign0, weight0, metric0} = shown0;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      weight_bus[2*WB*m +: 2*WB] = weight_word[m];
    end
  end

  always_comb begin
    held_next = held;
    if (state == STORE && !cand_sel) begin
      held_next = {fine_start, freq_word, polarity_reg, weight_bus, current_metric};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_reg <= 1'b0;
      second_reg <= 1'b0;
    end else begin
      if (state == IDLE && start) begin
        valid_reg <= 1'b0;
        second_reg <= 1'b0;
      end else if (state_next == FINISH && state != FINISH) begin
        valid_reg <= cand1.valid;
        second_reg <= cand1.valid && paired;
      end
    end
  end

  always_comb begin
    cand_valid = {second_reg, valid_reg};
    cand_start = {second_reg ? fine_start : '0, start0};
    cand_freq = {second_reg ? freq_word : '0, freq0};
    cand_polarity = {second_reg && polarity_reg, sign0};
    cand_metric = {8'h00, second_reg ? cand2.metric : '0, 8'h00, metric0};
    cand_weight[8*WB-1:0] = weight0;
    for (int m = 0; m < 4; m++) begin
      cand_weight[8*WB + 2*WB*m +: 2*WB] = second_reg ? weight_word[m] : '0;
    end
  end

  assign done = state == FINISH;

endmodule
