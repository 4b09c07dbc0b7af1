// Canceller against release 1.0.1

module canceller_miter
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
  input  logic                               hist_grant,
  input  logic                               hist_rvalid,
  input  logic [HIST_WORD_BITS-1:0]          hist_rdata,
  input  logic                               cmul_out_valid,
  input  logic [4*2*CMUL_OUT_BITS-1:0]       cmul_p
);

  logic                        req [2];
  logic                        write [2];
  logic [1:0]                  port_chan [2];
  logic [HIST_INDEX_BITS-1:0]  addr [2];
  logic [HIST_WORD_BITS-1:0]   wdata [2];
  logic                        valid [2];
  logic                        conj [2];
  logic [4*2*CMUL_IN_BITS-1:0] a [2];
  logic [4*2*CMUL_IN_BITS-1:0] b [2];
  logic                        done [2];

  // instantiate both
  canceller_ref u_ref (
    .clk, .rst, .start, .chan, .user_mask, .user_start, .user_freq, .user_polarity, .user_weight,
    .sym_count, .sym_levels, .end_symbol,
    .hist_req(req[0]), .hist_write(write[0]), .hist_chan(port_chan[0]), .hist_addr(addr[0]),
    .hist_wdata(wdata[0]), .hist_grant, .hist_rvalid, .hist_rdata,
    .cmul_valid(valid[0]), .cmul_conj_b(conj[0]), .cmul_a(a[0]), .cmul_b(b[0]), .cmul_out_valid, .cmul_p,
    .done(done[0])
  );

  canceller u_new (
    .clk, .rst, .start, .chan, .user_mask, .user_start, .user_freq, .user_polarity, .user_weight,
    .sym_count, .sym_levels, .end_symbol,
    .hist_req(req[1]), .hist_write(write[1]), .hist_chan(port_chan[1]), .hist_addr(addr[1]),
    .hist_wdata(wdata[1]), .hist_grant, .hist_rvalid, .hist_rdata,
    .cmul_valid(valid[1]), .cmul_conj_b(conj[1]), .cmul_a(a[1]), .cmul_b(b[1]), .cmul_out_valid, .cmul_p,
    .done(done[1])
  );

  // Start from reset, with the registers that both keep equal. The array
  // returns products two cycles after a valid issue and the history returns
  // a read two cycles after its grant, and a reset drops both, as in the chip.
  logic       started = 1'b0;
  logic [1:0] issued = 2'b00;
  logic [1:0] granted = 2'b00;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      issued <= 2'b00;
      granted <= 2'b00;
    end else begin
      issued <= {issued[0], valid[0]};
      granted <= {granted[0], req[0] && !write[0] && hist_grant};
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_ref.state == u_new.state);
      assume (u_ref.ready == u_new.ready);
      assume (u_ref.ready_last == u_new.ready_last);
      assume (u_ref.first_half == u_new.first_half);
      assume (u_ref.reads_done == u_new.reads_done);
      assume (u_ref.waiting == u_new.waiting);
      assume (u_ref.slot_full == u_new.slot_full);
      assume (u_ref.fill_slot == u_new.fill_slot);
      assume (u_ref.drain_slot == u_new.drain_slot);
      assume (u_ref.done == u_new.done);
      assume (u_ref.read_addr == u_new.read_addr);
      assume (u_ref.write_addr == u_new.write_addr);
      assume (u_ref.position == u_new.position);
      assume (u_ref.theta == u_new.theta);
      assume (u_ref.phase == u_new.phase);
      assume (u_ref.recent == u_new.recent);
      assume (u_ref.word_active == u_new.word_active);
      assume (u_ref.ahead_level == u_new.ahead_level);
      assume (u_ref.word_before == u_new.word_before);
      assume (u_ref.word_end == u_new.word_end);
      assume (u_ref.taper == u_new.taper);
      assume (u_ref.finished == u_new.finished);
      assume (u_ref.phasor_last == u_new.phasor_last);
      assume (u_ref.track_new == u_new.track_new);
      assume (u_ref.track_old == u_new.track_old);
      assume (u_ref.reference == u_new.reference);
      assume (u_ref.slot == u_new.slot);
      assume (u_ref.weight == u_new.weight);
    end
    assume (cmul_out_valid == issued[1]);
    assume (hist_rvalid == granted[1]);
  end

  // Track the first loads of the phasor registers, and whether the quadrants
  // kept for tracking came from loaded phasors.
  logic reset_seen = 1'b0;
  logic track_equal = 1'b0;
  logic staged_loaded = 1'b0;
  logic phasor_loaded = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || rst;
    track_equal <= !rst && (u_ref.state == 3'd0 || (track_equal && (!u_ref.read_granted || phasor_loaded)));
    if (rst) begin
      staged_loaded <= 1'b0;
      phasor_loaded <= 1'b0;
    end else begin
      if (u_ref.look_up) begin
        staged_loaded <= 1'b1;
      end
      if (u_ref.advance && staged_loaded) begin
        phasor_loaded <= 1'b1;
      end
    end
  end

  // Look up a phasor as both do
  localparam logic [10:0] QUARTER [17] = '{
    11'd1024, 11'd1019, 11'd1004, 11'd980, 11'd946, 11'd903, 11'd851, 11'd792, 11'd724,
    11'd650, 11'd569, 11'd483, 11'd392, 11'd297, 11'd200, 11'd100, 11'd0
  };

  function automatic logic [23:0] table_phasor(input logic [5:0] entry);
    logic [10:0] near;
    logic [10:0] far;
    near = QUARTER[5'(entry[3:0])];
    far = QUARTER[5'd16 - 5'(entry[3:0])];
    case (entry[5:4])
      2'd0: table_phasor = {12'(near), 12'(far)};
      2'd1: table_phasor = {-12'(far), 12'(near)};
      2'd2: table_phasor = {-12'(near), -12'(far)};
      default: table_phasor = {12'(far), -12'(near)};
    endcase
  endfunction

  // compare the ports and the state
  always_comb begin
    if (reset_seen) begin
      assert (req[0] == req[1]);
      assert (write[0] == write[1]);
      assert (port_chan[0] == port_chan[1]);
      assert (addr[0] == addr[1]);
      assert (wdata[0] == wdata[1]);
      assert (valid[0] == valid[1]);
      assert (conj[0] == conj[1]);
      assert (done[0] == done[1]);
      if (valid[0]) begin
        assert (a[0] == a[1]);
        assert (b[0] == b[1]);
      end
    end

    // from power-up
    begin
      assert (u_ref.state == u_new.state);
      assert (u_ref.ready == u_new.ready);
      assert (u_ref.ready_last == u_new.ready_last);
      assert (u_ref.first_half == u_new.first_half);
      assert (u_ref.reads_done == u_new.reads_done);
      assert (u_ref.waiting == u_new.waiting);
      assert (u_ref.slot_full == u_new.slot_full);
      assert (u_ref.fill_slot == u_new.fill_slot);
      assert (u_ref.drain_slot == u_new.drain_slot);
      assert (u_ref.done == u_new.done);
      assert (u_ref.read_addr == u_new.read_addr);
      assert (u_ref.write_addr == u_new.write_addr);
      assert (u_ref.position == u_new.position);
      assert (u_ref.theta == u_new.theta);
      assert (u_ref.phase == u_new.phase);
      assert (u_ref.recent == u_new.recent);
      assert (u_ref.word_active == u_new.word_active);
      assert (u_ref.ahead_level == u_new.ahead_level);
      assert (u_ref.word_before == u_new.word_before);
      assert (u_ref.word_end == u_new.word_end);
      assert (u_ref.taper == u_new.taper);
      assert (u_ref.finished == u_new.finished);
      assert (u_ref.phasor_last == u_new.phasor_last);
      assert (u_ref.reference == u_new.reference);
      assert (u_ref.slot == u_new.slot);
    end

    // after a reset
    if (reset_seen) begin
      if (track_equal) begin
        assert (u_ref.track_new == u_new.track_new);
        assert (u_ref.track_old == u_new.track_old);
      end
      if (u_ref.state != 3'd0) begin
        assert (track_equal);
      end
      if (u_ref.first_half) begin
        assert (u_ref.state == 3'd4);
        assert (!u_ref.reads_done);
      end
      if (u_ref.ready) begin
        assert (!u_ref.reads_done);
      end
      if (u_ref.state != 3'd4) begin
        assert (!u_ref.first_half);
        assert (!u_ref.ready);
        assert (!u_ref.waiting);
        assert (u_ref.slot_full == 2'b00);
      end
      if (u_ref.state != 3'd0 && u_ref.state != 3'd4) begin
        assert (!u_ref.reads_done);
      end
      assert (u_ref.waiting == (granted[0] || granted[1]));
      assert (!(granted[0] && granted[1]));
      assert (!(granted[0] && u_ref.ready));
      assert (!(u_ref.first_half && u_ref.ready));
      assert (!(u_ref.first_half && u_ref.read_granted));
      if (staged_loaded) begin
        for (int u = 0; u < 2; u++) begin
          assert (u_ref.staged[u] == table_phasor(u_new.staged_entry[u]));
        end
      end
      if (phasor_loaded) begin
        assert (u_ref.phasor == u_new.phasor);
        assert (u_ref.phasor_full == u_new.phasor_full);
      end
      if (u_ref.state == 3'd2 || u_ref.state == 3'd3 || u_ref.state == 3'd4) begin
        assert (staged_loaded);
      end
      if (u_ref.state == 3'd3 || u_ref.state == 3'd4) begin
        assert (phasor_loaded);
      end
      if (u_ref.state != 3'd0) begin
        assert (u_ref.weight == u_new.weight);
      end
    end
  end

endmodule
