// Joint two-user trellis demodulator

module joint_demod
  import heligoland_pkg::*;
#(
  parameter int ACS_COUNT = 8
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               start,
  input  logic [1:0]                         chan,
  input  logic [1:0]                         user_valid,
  input  logic [2*HIST_INDEX_BITS-1:0]       user_start,
  input  logic [2*FREQ_BITS-1:0]             user_freq,
  input  logic [1:0]                         user_polarity,
  input  logic [2*4*2*WEIGHT_BITS-1:0]       user_weight,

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

  // decided channel levels, in order, to the frame decoders
  output logic [1:0]                         level_valid,
  output logic [1:0]                         level_bit,

  // decided levels kept for the canceller
  output logic                               done,
  output logic [2*10-1:0]                    sym_count,
  output logic [2*MAX_SYMBOLS-1:0]           sym_levels,

  // tracked frequency of each user, held from done to the next start
  output logic [2*FREQ_BITS-1:0]             track_freq
);

  localparam int STATES = 16;
  localparam int HALF = 8;
  localparam int GROUPS = STATES / ACS_COUNT;
  localparam int DEPTH = 16;
  localparam int USER_SYMBOLS = 256;
  localparam int METRIC_BITS = 12;
  localparam int SUM_BITS = CMUL_OUT_BITS + 2;
  localparam int PROJ_BITS = 9;
  localparam int SCALE_LOW = 10;
  localparam logic LAST_GROUP = GROUPS == 2;

  // training and start flag as levels, bit j set for +1
  localparam logic [31:0] KNOWN_LEVELS = 32'h80CC_CCCC;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RHO,
    PROJECT,
    RUN,
    FLUSH
  } state_t;

  // projections 4m + r, m = 0 to 3, from the four of the parity of r, or zeros
  function automatic logic [4*PROJ_BITS-1:0] quarter(input logic [4*PROJ_BITS-1:0] table4,
                                                     input logic [1:0] r,
                                                     input logic on);
    logic signed [PROJ_BITS-1:0] near;
    logic signed [PROJ_BITS-1:0] far;
    near = on ? table4[{1'b0, r[1]}*PROJ_BITS +: PROJ_BITS] : '0;
    far = on ? table4[{1'b1, r[1]}*PROJ_BITS +: PROJ_BITS] : '0;
    return {-far, -near, far, near};
  endfunction

  // saturate to eight bits
  function automatic logic signed [7:0] saturate(input logic signed [SUM_BITS-1:0] x);
    if (x > 127) begin
      return 8'sd127;
    end else if (x < -128) begin
      return -8'sd128;
    end
    return x[7:0];
  endfunction

  state_t state;

  // burst plan
  logic signed [HIST_INDEX_BITS-1:0] start_gap;
  logic [HIST_INDEX_BITS-1:0]        origin;
  logic [HIST_INDEX_BITS:0]          offset [2];
  logic [9:0]                        steps;
  logic [1:0]                        phase [2];
  logic [1:0]                        sub [2];

  // setup and product pipeline
  logic [1:0]                        setup_issue;
  logic [1:0]                        setup_seen;
  logic [SUM_BITS-1:SCALE_LOW]       energy_top;
  logic [4:0]                        shift_z;
  logic [9:0]                        read_step;
  logic                              read_gap;
  logic                              issue_a;
  logic                              issue_b;
  logic                              out_user;
  logic [HIST_WORD_BITS-1:0]         sample;
  logic signed [SUM_BITS-1:0]        sum_i;
  logic signed [SUM_BITS-1:0]        sum_q;
  logic                              sum_valid;
  logic                              sum_user;
  logic signed [7:0]                 z_i;
  logic signed [7:0]                 z_q;
  logic                              z_valid;
  logic                              z_user;
  logic [4*PROJ_BITS-1:0]            proj;
  logic                              proj_valid;
  logic                              proj_user;
  logic [8*PROJ_BITS-1:0]            rho8;

  // step information at the term stage
  logic signed [10:0]                symbol [2];
  logic [1:0]                        true_q [2];
  logic [FREQ_BITS-1:0]              theta [2];

  // phase tracking
  logic [FREQ_BITS-1:0]              turn [2];
  logic signed [24:0]                drift [2];
  logic signed [PROJ_BITS-1:0]       error [2];
  logic [1:0]                        error_forced;
  logic signed [PROJ_BITS-1:0]       track_error;
  logic                              track_valid;
  logic                              track_user;
  logic                              track_forced;
  logic                              step_parity;
  logic signed [PROJ_BITS-1:0]       joint_error [2][2];
  logic [1:0]                        joint_on [2];
  logic signed [PROJ_BITS-1:0]       applied_error [2];
  logic [1:0]                        applied_forced;

  // terms of the step whose best state gives the joint error
  logic signed [PROJ_BITS-1:0]       kept_near [2][2];
  logic signed [PROJ_BITS-1:0]       kept_far [2][2];
  logic [1:0]                        kept_turn [2][2];
  logic [1:0]                        kept_place [2][2];
  logic [1:0]                        kept_coupling_turn [2][2];
  logic                              kept_on;
  logic [1:0]                        kept_forced;
  logic [1:0]                        kept_q [2];

  // per-user and cross terms of one step
  logic signed [PROJ_BITS-1:0]       hold_near [2];
  logic signed [PROJ_BITS-1:0]       hold_far [2];
  logic signed [PROJ_BITS-1:0]       term_near [2][2];
  logic signed [PROJ_BITS-1:0]       term_far [2][2];
  logic [1:0]                        term_turn [2][2];
  logic [1:0]                        coupling_place [2][2];
  logic [1:0]                        coupling_turn [2][2];
  logic                              coupling_on;
  logic [1:0]                        bm_forced;
  logic [1:0]                        bm_known;
  logic [1:0]                        bm_q [2];

  // add-compare-select and survivors
  logic                              acs_go;
  logic                              acs_group;
  logic                              updated;
  logic                              committed;
  logic [METRIC_BITS-1:0]            metric [STATES];
  logic [DEPTH-1:0]                  path [2][4];
  logic [1:0]                        live_choice [4];
  logic [9:0]                        commit_step;
  logic signed [10:0]                first_symbol [2];
  logic signed [10:0]                commit_symbol [2];
  logic [1:0]                        best_held;
  logic [4:0]                        flush_left;
  logic [USER_SYMBOLS-1:0]           sym_bits [2];

  // plan the union of the two bursts
  always_comb begin
    start_gap = user_start[HIST_INDEX_BITS +: HIST_INDEX_BITS] - user_start[0 +: HIST_INDEX_BITS];
    offset[0] = '0;
    offset[1] = '0;
    origin = user_valid[0] ? user_start[0 +: HIST_INDEX_BITS] : user_start[HIST_INDEX_BITS +: HIST_INDEX_BITS];
    if (user_valid == 2'b11) begin
      if (start_gap < 0) begin
        origin = user_start[HIST_INDEX_BITS +: HIST_INDEX_BITS];
        offset[0] = {1'b0, -start_gap};
      end else begin
        offset[1] = {1'b0, start_gap};
      end
    end
    for (int u = 0; u < 2; u++) begin
      phase[u] = 2'(2 - offset[u]);
    end
    steps = 10'(({1'b0, offset[0] > offset[1] ? offset[0] : offset[1]} + 13'd1021) >> 2) + 10'd1;
  end

  // Count each user's symbols from its first step, at the term stage and
  // at the committed step, which is -1 before the first.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      first_symbol[u] = 11'(($signed(13'd2) - $signed({1'b0, offset[u]})) >>> 2);
      commit_symbol[u] = first_symbol[u] + 11'($signed(commit_step));
    end
  end

  // multiplier operands
  always_comb begin
    cmul_valid = 1'b0;
    cmul_conj_b = 1'b0;
    cmul_a = '0;
    cmul_b = '0;
    if (state == SETUP && setup_issue != 2'd3) begin
      cmul_valid = 1'b1;
      cmul_conj_b = 1'b1;
      cmul_a = setup_issue == 2'd0 ? user_weight[0 +: 96] : user_weight[96 +: 96];
      cmul_b = setup_issue == 2'd1 ? user_weight[96 +: 96] : user_weight[0 +: 96];
    end
    if (issue_a || issue_b) begin
      cmul_valid = 1'b1;
      cmul_conj_b = 1'b1;
      cmul_b = issue_a ? user_weight[0 +: 96] : user_weight[96 +: 96];
      for (int m = 0; m < 4; m++) begin
        cmul_a[24*m +: 24] = {{4{sample[16*m+15]}}, sample[16*m+8 +: 8],
                              {4{sample[16*m+7]}}, sample[16*m +: 8]};
      end
    end
  end

  // sum the four products
  logic signed [SUM_BITS-1:0] product_i;
  logic signed [SUM_BITS-1:0] product_q;

  always_comb begin
    product_i = '0;
    product_q = '0;
    for (int m = 0; m < 4; m++) begin
      product_i = product_i + SUM_BITS'($signed(cmul_p[50*m+25 +: 25]));
      product_q = product_q + SUM_BITS'($signed(cmul_p[50*m +: 25]));
    end
  end

  // scale from the highest energy bit
  logic [4:0] shift_found;

  always_comb begin
    shift_found = 5'd0;
    for (int b = SCALE_LOW; b < SUM_BITS; b++) begin
      if (energy_top[b]) begin
        shift_found = 5'(b - 9);
      end
    end
  end

  // scale and saturate a sum
  logic [4:0]        shift_amount;
  logic signed [7:0] scaled_i;
  logic signed [7:0] scaled_q;

  always_comb begin
    shift_amount = state == RHO ? shift_z + 5'd4 : shift_z;
    scaled_i = saturate(sum_i >>> shift_amount);
    scaled_q = saturate(sum_q >>> shift_amount);
  end

  // Project a scaled value onto exp(j k pi/8), k = 0 to 7, with the cosine
  // and sine in 1/256. The eight share four products and two sums.
  logic [8*PROJ_BITS-1:0] projected;

  always_comb begin
    logic signed [16:0] i_237;
    logic signed [16:0] i_98;
    logic signed [16:0] q_237;
    logic signed [16:0] q_98;
    logic signed [16:0] sum_181;
    logic signed [16:0] difference_181;
    i_237 = 17'(z_i) * 17'sd237;
    i_98 = 17'(z_i) * 17'sd98;
    q_237 = 17'(z_q) * 17'sd237;
    q_98 = 17'(z_q) * 17'sd98;
    sum_181 = (17'(z_i) + 17'(z_q)) * 17'sd181;
    difference_181 = (17'(z_q) - 17'(z_i)) * 17'sd181;
    projected[0*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'(z_i);
    projected[1*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'((i_237 + q_98) >>> 8);
    projected[2*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'(sum_181 >>> 8);
    projected[3*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'((i_98 + q_237) >>> 8);
    projected[4*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'(z_q);
    projected[5*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'((q_237 - i_98) >>> 8);
    projected[6*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'(difference_181 >>> 8);
    projected[7*PROJ_BITS +: PROJ_BITS] = PROJ_BITS'((q_98 - i_237) >>> 8);
  end

  // Turn the phase by the step and the last error, with more gain over the
  // known symbols. The phase from the first symbol on starts at f i + 2048.
  logic [FREQ_BITS-1:0] theta_next [2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      theta_next[u] = theta[u];
      if (state == PROJECT) begin
        theta_next[u] = (phase[u][0] ? user_freq[u*16 +: 16] : '0)
                        + (phase[u][1] ? {user_freq[u*16 +: 15], 1'b0} : '0) + 16'd2048;
      end
      if (proj_valid && proj_user && !symbol[u][10]) begin
        theta_next[u] = theta[u] + turn[u]
                        + (FREQ_BITS'(applied_error[u]) << (applied_forced[u] ? 5 : 4));
      end
    end
  end

  // Keep the four projections of the parity that the user's phase will have
  // at the projection stage, which are all the terms and the error use.
  logic [4*PROJ_BITS-1:0] projected_half;

  always_comb begin
    logic odd;
    odd = theta_next[z_user][12] ^ sub[z_user][0];
    for (int m = 0; m < 4; m++) begin
      projected_half[m*PROJ_BITS +: PROJ_BITS] = projected[(2*m + odd)*PROJ_BITS +: PROJ_BITS];
    end
  end

  // step information of both users
  logic [1:0] active;
  logic [1:0] forced;
  logic [1:0] known;
  logic [3:0] base [2][2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      active[u] = user_valid[u] && symbol[u][10:8] == 3'd0;
      forced[u] = active[u] && symbol[u][7:5] == 3'd0;
      known[u] = KNOWN_LEVELS[symbol[u][4:0]] ^ user_polarity[u];
      base[u][0] = theta[u][15:12] + 4'(sub[u]);
      base[u][1] = theta[u][15:12] - 4'(sub[u]);
    end
  end

  // select the two projections of each level at the projection stage
  logic signed [PROJ_BITS-1:0] near_next [2];
  logic signed [PROJ_BITS-1:0] far_next [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [3:0] b;
      logic [4*PROJ_BITS-1:0] four;
      b = base[proj_user][a];
      four = quarter(proj, b[1:0], active[proj_user]);
      near_next[a] = four[0 +: PROJ_BITS];
      far_next[a] = four[PROJ_BITS +: PROJ_BITS];
    end
  end

  // take the in-phase and quadrature projections of each level's points
  logic signed [PROJ_BITS-1:0] point_x [2];
  logic signed [PROJ_BITS-1:0] point_y [2];
  logic signed [PROJ_BITS-1:0] point_known;

  always_comb begin
    logic [4*PROJ_BITS-1:0] four [2];
    logic [3:0] b;
    logic pick;
    for (int a = 0; a < 2; a++) begin
      b = base[proj_user][a];
      four[a] = quarter(proj, b[1:0], active[proj_user]);
      point_x[a] = four[a][b[3:2]*PROJ_BITS +: PROJ_BITS];
      point_y[a] = four[a][2'(b[3:2] + 2'd1)*PROJ_BITS +: PROJ_BITS];
    end
    pick = !known[proj_user];
    b = base[proj_user][pick];
    point_known = four[pick][2'(true_q[proj_user] + b[3:2] + 2'd1)*PROJ_BITS +: PROJ_BITS];
  end

  // Find the phase error at the nearest point of the eight, compared by
  // ones' complement magnitude, or at the known point of a forced step.
  logic signed [PROJ_BITS-1:0] error_next;

  always_comb begin
    logic [PROJ_BITS-2:0] size [2];
    logic signed [PROJ_BITS-1:0] found [2];
    for (int a = 0; a < 2; a++) begin
      logic [PROJ_BITS-2:0] mag_x;
      logic [PROJ_BITS-2:0] mag_y;
      mag_x = point_x[a][PROJ_BITS-2:0] ^ {(PROJ_BITS-1){point_x[a][PROJ_BITS-1]}};
      mag_y = point_y[a][PROJ_BITS-2:0] ^ {(PROJ_BITS-1){point_y[a][PROJ_BITS-1]}};
      if (mag_x >= mag_y) begin
        size[a] = mag_x;
        found[a] = point_x[a][PROJ_BITS-1] ? -point_y[a] : point_y[a];
      end else begin
        size[a] = mag_y;
        found[a] = point_y[a][PROJ_BITS-1] ? point_x[a] : -point_x[a];
      end
    end
    if (forced[proj_user]) begin
      error_next = point_known;
    end else if (size[1] > size[0]) begin
      error_next = found[1];
    end else begin
      error_next = found[0];
    end
  end

  // select the cross terms of the step, as two projections and a turn
  logic [3:0] coupling_index [2][2];

  always_comb begin
    for (int a0 = 0; a0 < 2; a0++) begin
      for (int a1 = 0; a1 < 2; a1++) begin
        coupling_index[a0][a1] = base[0][a0] - base[1][a1];
      end
    end
  end

  // Form the eight terms of each user from its two projections per level,
  // the projection at 4 e + b being near, far, -near or -far for e + b[3:2].
  logic signed [PROJ_BITS-1:0] term [2][4][2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int a = 0; a < 2; a++) begin
        logic signed [PROJ_BITS-1:0] values [4];
        values[0] = term_near[u][a];
        values[1] = term_far[u][a];
        values[2] = -term_near[u][a];
        values[3] = -term_far[u][a];
        for (int p = 0; p < 4; p++) begin
          logic [1:0] e;
          e = bm_forced[u] ? bm_q[u] : 2'(p);
          term[u][p][a] = values[2'(e + term_turn[u][a])];
        end
      end
    end
  end

  // enabled levels of a step
  logic [3:0] bm_enable;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bm_enable[c] = !(bm_forced[0] && (c[0] == bm_known[0]))
                     && !(bm_forced[1] && (c[1] == bm_known[1]));
    end
  end

  // Add, compare and select. The branch metric is summed into the candidate
  // with the path metric; the three terms of 9 bits and the carry always fit
  // the 11 bits of a branch metric, so no wrap is lost.
  logic [METRIC_BITS-1:0] acs_metric [ACS_COUNT];
  logic [1:0]             acs_choice [ACS_COUNT];
  logic [METRIC_BITS-1:0] acs_old [ACS_COUNT][4];

  always_comb begin
    for (int a = 0; a < ACS_COUNT; a++) begin
      logic [3:0] s;
      logic [METRIC_BITS-1:0] cand [4];
      logic [3:0] win;
      s = GROUPS == 2 ? {a[2], acs_group, a[1:0]} : 4'(a);
      for (int c = 0; c < 4; c++) begin
        logic [3:0] pred;
        logic [1:0] e0;
        logic [1:0] e1;
        logic [1:0] d;
        logic signed [PROJ_BITS-1:0] near;
        logic signed [PROJ_BITS-1:0] far;
        logic signed [PROJ_BITS-1:0] coupling;
        logic signed [PROJ_BITS-1:0] cross_term;
        logic flip;
        pred[1:0] = c[0] ? s[1:0] + 2'd1 : s[1:0] - 2'd1;
        pred[3:2] = c[1] ? s[3:2] + 2'd1 : s[3:2] - 2'd1;
        e0 = bm_forced[0] ? bm_q[0] : pred[1:0];
        e1 = bm_forced[1] ? bm_q[1] : pred[3:2];
        d = e0 - e1 + coupling_turn[c[0]][c[1]];
        near = rho8[{1'b0, coupling_place[c[0]][c[1]]}*PROJ_BITS +: PROJ_BITS];
        far = rho8[{1'b1, coupling_place[c[0]][c[1]]}*PROJ_BITS +: PROJ_BITS];
        coupling = coupling_on ? (d[0] ? far : near) : '0;
        // Subtract the cross term, or add it past half a turn, by
        // inverting it and carrying one in.
        flip = ~d[1];
        cross_term = coupling ^ {PROJ_BITS{flip}};
        cand[c] = acs_old[a][c] + METRIC_BITS'(term[0][pred[1:0]][c[0]])
                  + METRIC_BITS'(term[1][pred[3:2]][c[1]])
                  + METRIC_BITS'(cross_term) + METRIC_BITS'(flip);
      end
      for (int c = 0; c < 4; c++) begin
        win[c] = bm_enable[c];
        for (int d = 0; d < 4; d++) begin
          logic [METRIC_BITS-1:0] diff;
          diff = d > c ? cand[c] - cand[d] : cand[d] - cand[c];
          if (d != c && bm_enable[d]) begin
            win[c] = win[c] & (d > c ? !diff[METRIC_BITS-1] : diff[METRIC_BITS-1]);
          end
        end
      end
      acs_choice[a] = 2'd0;
      for (int c = 3; c >= 0; c--) begin
        if (bm_enable[c]) begin
          acs_choice[a] = 2'(c);
        end
      end
      for (int c = 3; c >= 0; c--) begin
        if (win[c]) begin
          acs_choice[a] = 2'(c);
        end
      end
      acs_metric[a] = cand[acs_choice[a]];
    end
  end

  // path metrics and the choices of the reachable states
  logic                   choice_go;
  logic [1:0]             choice_next [4];

  if (GROUPS == 2) begin : g_banks
    // Each half of the states comes only from the other half, of the other
    // parity of qB. A half therefore goes into the bank that held the half it
    // came from, and the banks swap their halves at every step. State qA + 4 qB
    // is in bank qB[0] ^ swap, at qA + 4 (qB[1] ^ qB[0]).
    logic [METRIC_BITS-1:0] bank [2][HALF];
    logic                   swap;
    logic                   active_bank;

    assign active_bank = ~acs_group ^ swap;

    always_ff @(posedge clk) begin
      if (state == PROJECT) begin
        for (int b = 0; b < 2; b++) begin
          bank[b] <= '{default: '0};
        end
        swap <= 1'b0;
      end
      if (acs_go) begin
        for (int a = 0; a < HALF; a++) begin
          bank[active_bank][{a[2] ^ acs_group, a[1:0]}] <= acs_metric[a];
        end
        if (acs_group) begin
          swap <= ~swap;
        end
      end
    end

    always_comb begin
      for (int a = 0; a < HALF; a++) begin
        for (int c = 0; c < 4; c++) begin
          logic [1:0] from;
          from = c[0] ? 2'(a) + 2'd1 : 2'(a) - 2'd1;
          acs_old[a][c] = bank[active_bank][{c[1] ^ a[2], from}];
        end
      end
      for (int q = 0; q < STATES; q++) begin
        metric[q] = bank[q[2] ^ swap][{q[3] ^ q[2], q[1:0]}];
      end
    end

    // The reachable states share the parity of qB, so all four are in one half.
    assign choice_go = acs_go && acs_group == commit_symbol[1][0];
    for (genvar c = 0; c < 4; c++) begin : g_choice
      assign choice_next[c] = acs_choice[{c[1], c[0], commit_symbol[0][0]}];
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      if (state == PROJECT) begin
        metric <= '{default: '0};
      end
      if (acs_go) begin
        metric <= acs_metric;
      end
    end

    always_comb begin
      for (int a = 0; a < ACS_COUNT; a++) begin
        for (int c = 0; c < 4; c++) begin
          logic [3:0] pred;
          pred[1:0] = c[0] ? 2'(a) + 2'd1 : 2'(a) - 2'd1;
          pred[3:2] = c[1] ? 2'(a >> 2) + 2'd1 : 2'(a >> 2) - 2'd1;
          acs_old[a][c] = metric[pred];
        end
      end
    end

    assign choice_go = acs_go;
    for (genvar c = 0; c < 4; c++) begin : g_choice
      assign choice_next[c] = acs_choice[{c[1], commit_symbol[1][0], c[0], commit_symbol[0][0]}];
    end
  end

  // best of the four reachable states after a step
  logic [1:0] best_slot;

  always_comb begin
    logic [3:0] live [4];
    logic [3:0] win;
    for (int c = 0; c < 4; c++) begin
      live[c] = {c[1], ~commit_symbol[1][0], c[0], ~commit_symbol[0][0]};
    end
    for (int c = 0; c < 4; c++) begin
      win[c] = 1'b1;
      for (int d = 0; d < 4; d++) begin
        logic [METRIC_BITS-1:0] diff;
        diff = d > c ? metric[live[c]] - metric[live[d]] : metric[live[d]] - metric[live[c]];
        if (d != c) begin
          win[c] = win[c] & (d > c ? !diff[METRIC_BITS-1] : diff[METRIC_BITS-1]);
        end
      end
    end
    best_slot = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (win[c]) begin
        best_slot = 2'(c);
      end
    end
  end

  // slot each reachable state came from
  logic [1:0] live_from [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int u = 0; u < 2; u++) begin
        live_from[c][u] = c[u] ^ live_choice[c][u] ^ commit_symbol[u][0];
      end
    end
  end

  // history read request
  assign hist_req = state == RUN && read_step != steps && !read_gap;
  assign hist_chan = hist_req ? chan : 2'd0;
  assign hist_addr = hist_req ? origin + {read_step[8:0], 2'b10} : '0;

  // control, setup and the product pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      setup_issue <= 2'd0;
      setup_seen <= 2'd0;
      read_step <= 10'd0;
      read_gap <= 1'b0;
      issue_a <= 1'b0;
      issue_b <= 1'b0;
      out_user <= 1'b0;
      sum_valid <= 1'b0;
      z_valid <= 1'b0;
      proj_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      issue_a <= state == RUN && hist_rvalid;
      issue_b <= issue_a;
      sum_valid <= state == RUN && cmul_out_valid;
      z_valid <= sum_valid;
      proj_valid <= z_valid;
      done <= 1'b0;
      case (state)
        SETUP: begin
          if (setup_issue != 2'd3) begin
            setup_issue <= setup_issue + 2'd1;
          end
          if (cmul_out_valid) begin
            setup_seen <= setup_seen + 2'd1;
            if (setup_seen == 2'd2) begin
              state <= RHO;
            end
          end
        end
        RHO: begin
          state <= PROJECT;
        end
        PROJECT: begin
          state <= RUN;
          read_step <= 10'd0;
          read_gap <= 1'b0;
          out_user <= 1'b0;
        end
        RUN: begin
          read_gap <= hist_req && hist_grant;
          if (hist_req && hist_grant) begin
            read_step <= read_step + 10'd1;
          end
          if (cmul_out_valid) begin
            out_user <= ~out_user;
          end
          if (committed && commit_step == steps - 10'd1) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_left == 5'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          if (start) begin
            state <= SETUP;
            setup_issue <= 2'd0;
            setup_seen <= 2'd0;
          end
        end
      endcase
    end
  end

  // energies, scale and correlation projections
  always_ff @(posedge clk) begin
    if (state == SETUP && cmul_out_valid) begin
      if (setup_seen == 2'd0) begin
        energy_top <= user_valid[0] ? product_i[SUM_BITS-1:SCALE_LOW] : '0;
      end
      if (setup_seen == 2'd1 && user_valid[1]) begin
        energy_top <= energy_top | product_i[SUM_BITS-1:SCALE_LOW];
      end
      if (setup_seen == 2'd2) begin
        shift_z <= shift_found;
      end
    end
    if (state == PROJECT) begin
      rho8 <= projected;
    end
  end

  // product pipeline data
  always_ff @(posedge clk) begin
    if (hist_rvalid) begin
      sample <= hist_rdata;
    end
    sum_i <= product_i;
    sum_q <= product_q;
    sum_user <= out_user;
    z_i <= scaled_i;
    z_q <= scaled_q;
    z_user <= sum_user;
    proj <= projected_half;
    proj_user <= z_user;
  end

  // phase error of each user, a cycle after its projections
  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= proj_valid;
    end
    if (proj_valid) begin
      track_error <= error_next;
      track_user <= proj_user;
      track_forced <= forced[proj_user];
    end
    if (state == PROJECT) begin
      error[0] <= '0;
      error[1] <= '0;
      error_forced <= 2'b00;
    end else if (track_valid) begin
      error[track_user] <= track_error;
      error_forced[track_user] <= track_forced;
    end
  end

  // term stage
  always_ff @(posedge clk) begin
    theta <= theta_next;
    if (state == PROJECT) begin
      for (int u = 0; u < 2; u++) begin
        symbol[u] <= first_symbol[u];
        true_q[u] <= 2'd0;
        sub[u] <= phase[u];
        turn[u] <= {user_freq[u*16 +: 14], 2'b00};
        drift[u] <= '0;
      end
    end
    // Hold the first user's projections, so that both users' terms stay
    // stable while the two halves of the states are compared.
    if (proj_valid && !proj_user) begin
      hold_near <= near_next;
      hold_far <= far_next;
    end
    if (proj_valid && proj_user) begin
      term_near[0] <= hold_near;
      term_far[0] <= hold_far;
      term_near[1] <= near_next;
      term_far[1] <= far_next;
      for (int u = 0; u < 2; u++) begin
        for (int a = 0; a < 2; a++) begin
          term_turn[u][a] <= base[u][a][3:2];
        end
      end
      for (int a0 = 0; a0 < 2; a0++) begin
        for (int a1 = 0; a1 < 2; a1++) begin
          coupling_place[a0][a1] <= coupling_index[a0][a1][1:0];
          coupling_turn[a0][a1] <= coupling_index[a0][a1][3:2];
        end
      end
      coupling_on <= active == 2'b11;
      bm_forced <= forced;
      bm_known <= known;
      bm_q <= true_q;
      for (int u = 0; u < 2; u++) begin
        symbol[u] <= symbol[u] + 11'sd1;
        if (forced[u]) begin
          true_q[u] <= true_q[u] + (known[u] ? 2'd1 : 2'd3);
        end
        // Turn the step by the error, with more gain over the known symbols.
        if (!symbol[u][10]) begin
          turn[u] <= turn[u] + (FREQ_BITS'(applied_error[u]) << (applied_forced[u] ? 1 : 0));
        end
        // Sum the loop's turn beyond the frequency word over the user's symbols
        if (active[u]) begin
          drift[u] <= drift[u] + 25'($signed(turn[u] - {user_freq[u*16 +: 14], 2'b00}))
                      + (25'(applied_error[u]) <<< (applied_forced[u] ? 5 : 4));
        end
      end
    end
  end

  // Take the error of step k - 2 from the joint best state where that step
  // had both users active, else the last error of the user's own sample.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      applied_error[u] = error[u];
      applied_forced[u] = error_forced[u];
      if (joint_on[step_parity][u]) begin
        applied_error[u] = joint_error[step_parity][u];
        applied_forced[u] = 1'b0;
      end
    end
  end

  // quadrature error of both users at the best state's last branches
  logic signed [PROJ_BITS-1:0] joint_next [2];

  always_comb begin
    logic [1:0] choice;
    logic [1:0] e [2];
    logic [1:0] d;
    logic signed [PROJ_BITS-1:0] values [4];
    logic signed [PROJ_BITS-1:0] own [2];
    logic signed [PROJ_BITS-1:0] leak;
    choice = live_choice[best_slot];
    for (int u = 0; u < 2; u++) begin
      logic [1:0] q;
      q = {best_slot[u], ~commit_symbol[u][0]};
      e[u] = kept_forced[u] ? kept_q[u] : (choice[u] ? q + 2'd1 : q - 2'd1);
      values[0] = kept_near[u][choice[u]];
      values[1] = kept_far[u][choice[u]];
      values[2] = -kept_near[u][choice[u]];
      values[3] = -kept_far[u][choice[u]];
      own[u] = values[2'(e[u] + kept_turn[u][choice[u]] + 2'd1)];
    end
    d = e[0] - e[1] + kept_coupling_turn[choice[0]][choice[1]] + 2'd1;
    leak = rho8[{d[0], kept_place[choice[0]][choice[1]]}*PROJ_BITS +: PROJ_BITS];
    if (d[1]) begin
      leak = -leak;
    end
    // The sums fit nine bits without saturation. A projection of z is at
    // most 181, and one of rho at most 66, because rho is below the larger
    // energy that sets the scale.
    joint_next[0] = own[0] - leak;
    joint_next[1] = own[1] + leak;
  end

  // Keep the step's terms through its compare-select, and form the joint
  // error from them a cycle after the metrics, into the slot of the step's
  // parity, which the step two later reads.
  always_ff @(posedge clk) begin
    if (acs_go && acs_group == LAST_GROUP) begin
      kept_near <= term_near;
      kept_far <= term_far;
      kept_turn <= term_turn;
      kept_place <= coupling_place;
      kept_coupling_turn <= coupling_turn;
      kept_on <= coupling_on;
      kept_forced <= bm_forced;
      kept_q <= bm_q;
    end
    if (rst || state == PROJECT) begin
      step_parity <= 1'b0;
      joint_on[0] <= 2'b00;
      joint_on[1] <= 2'b00;
    end else begin
      if (proj_valid && proj_user) begin
        step_parity <= ~step_parity;
      end
      if (updated) begin
        joint_on[commit_step[0]] <= {2{kept_on}} & ~kept_forced;
        joint_error[commit_step[0]] <= joint_next;
      end
    end
  end

  // step control, one half of the states a cycle
  logic step_busy;
  logic step_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_busy <= 1'b0;
      step_half <= 1'b0;
    end else if (proj_valid && proj_user) begin
      step_busy <= 1'b1;
      step_half <= 1'b0;
    end else begin
      if (step_half) begin
        step_busy <= 1'b0;
      end
      step_half <= step_busy && !step_half;
    end
  end

  assign acs_go = step_busy && (GROUPS == 2 || step_half);
  assign acs_group = step_half && GROUPS == 2;

  // path metrics and survivor paths
  always_ff @(posedge clk) begin
    if (rst) begin
      updated <= 1'b0;
      committed <= 1'b0;
    end else begin
      updated <= acs_go && acs_group == LAST_GROUP;
      committed <= updated;
    end
    if (state == PROJECT) begin
      commit_step <= '1;
    end
    if (choice_go) begin
      live_choice <= choice_next;
    end
    if (acs_go && acs_group == LAST_GROUP) begin
      commit_step <= commit_step + 10'd1;
    end
    // Extend the survivors a cycle after the metrics, off the compare-select
    // path, and before the next step's first half overwrites the choices.
    // Only the four reachable states keep one, in slot c = 2 c1 + c0 for
    // quadrant 2 c + parity of each user.
    if (updated) begin
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < 2; u++) begin
          path[u][c] <= {path[u][live_from[c]][DEPTH-2:0], ~live_choice[c][u]};
        end
      end
    end
  end

  // levels out, in step order
  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 2'b00;
      level_bit <= 2'b00;
      flush_left <= 5'd0;
      sym_count <= '0;
      sym_bits[0] <= '0;
      sym_bits[1] <= '0;
    end else begin
      level_valid <= 2'b00;
      level_bit <= 2'b00;
      if (state == PROJECT) begin
        sym_count <= '0;
        sym_bits[0] <= '0;
        sym_bits[1] <= '0;
      end
      // Take the best state while both banks still hold the step.
      if (updated) begin
        best_held <= best_slot;
      end
      if (committed) begin
        if (commit_step == steps - 10'd1) begin
          flush_left <= commit_step >= 10'(DEPTH - 1) ? 5'(DEPTH - 1) : 5'(commit_step + 10'd1);
        end
      end
      for (int u = 0; u < 2; u++) begin
        logic signed [10:0] j;
        logic emit;
        logic value;
        logic [4:0] flush_entry;
        emit = 1'b0;
        value = 1'b0;
        j = '0;
        flush_entry = flush_left - 5'd1;
        if (committed && commit_step >= 10'(DEPTH - 1)) begin
          emit = 1'b1;
          j = commit_symbol[u] - 11'(DEPTH - 1);
          value = path[u][best_held][DEPTH-1];
        end
        if (state == FLUSH && flush_left != 5'd0) begin
          emit = 1'b1;
          j = commit_symbol[u] - 11'(flush_entry);
          value = path[u][best_held][flush_entry[3:0]];
        end
        // Shift the levels in from the top; a user always gets all 256.
        if (emit && user_valid[u] && j >= 11'sd0 && j < 11'(USER_SYMBOLS)) begin
          level_valid[u] <= 1'b1;
          level_bit[u] <= value;
          sym_bits[u] <= {value, sym_bits[u][USER_SYMBOLS-1:1]};
          sym_count[u*10 +: 10] <= 10'(j) + 10'd1;
        end
      end
      if (state == FLUSH && flush_left != 5'd0) begin
        flush_left <= flush_left - 5'd1;
      end
    end
  end

  // Add the mean turn per sample over the 1,024 samples of the user's
  // symbols to the frequency word.
  for (genvar u = 0; u < 2; u++) begin : g_track
    assign track_freq[u*16 +: 16] = user_freq[u*16 +: 16] + {drift[u][24], drift[u][24:10]};
  end

  // stored levels, upper half of each user always zero
  assign sym_levels = {{(MAX_SYMBOLS - USER_SYMBOLS){1'b0}}, sym_bits[1],
                       {(MAX_SYMBOLS - USER_SYMBOLS){1'b0}}, sym_bits[0]};

endmodule
