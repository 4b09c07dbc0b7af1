// Four-lane aligner

module aligner
  import heligoland_pkg::*;
#(
  parameter int EPOCH_SAMPLES = 32000
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic [LANES-1:0]                   lane_reset,
  input  logic [LANES-1:0]                   lane_lost,
  input  logic [LANES-1:0]                   word_valid,
  input  logic [LANES*LANE_WORD_BITS-1:0]    word,
  output logic [LANES-1:0]                   pop,

  // aligned vector, one sample time of all four antennas
  output logic                               vec_valid,
  output logic                               vec_epoch,
  output logic [14:0]                        vec_index,
  output logic [LANES*2*LANE_SAMPLE_BITS-1:0] vec_data,

  // status
  output logic [LANES-1:0]                   lane_active,
  output logic                               aligned,
  output logic [LANES*8-1:0]                 lane_offset,
  output logic                               align_lost
);

  localparam int SAMPLE_CYCLES = 250;
  localparam int WINDOW = 17;
  localparam int DATA_BITS = 2 * LANE_SAMPLE_BITS;

  logic [LANES-1:0]   eligible;
  logic [LANES-1:0]   mark;
  logic [LANES-1:0]   head_epoch;
  logic [LANES-1:0]   ready;
  logic [LANES-1:0]   hunting;
  logic [LANES-1:0]   discard;
  logic [LANES-1:0]   match;
  logic [LANES-1:0]   mismatch;
  logic [LANES-1:0]   in_vector;
  logic [LANES-1:0]   active_next;
  logic               reference_valid;
  logic [7:0]         reference_phase;
  logic [14:0]        reference_count;
  logic               reference_start;
  logic               join_window;
  logic               hold_window;
  logic               joinable;
  logic               next_epoch;
  logic               hold;
  logic               all_valid;
  logic               vector_pop;
  logic [7:0]         spacing;
  logic               spacing_ok;
  logic [4:0]         offset [LANES];
  logic [4:0]         reference_near;
  logic               vector_clk;

  // classify the lanes
  for (genvar k = 0; k < LANES; k++) begin : g_class
    assign eligible[k] = ~lane_reset[k] & ~lane_lost[k];
    assign head_epoch[k] = word[k*LANE_WORD_BITS + LANE_WORD_BITS - 1];
    assign mark[k] = word_valid[k] & head_epoch[k];
  end

  // decide which epoch marks may join
  // A mark joins when it arrives within 17 sample times of the reference
  // mark and before the running lanes have passed their own mark. The hold
  // ends one sample time before the join window, so a late mark still joins.
  assign join_window = reference_valid & ((reference_count <= 15'(WINDOW)) | (reference_count >= 15'(EPOCH_SAMPLES - WINDOW + 1)));
  assign hold_window = reference_valid & ((reference_count < 15'(WINDOW)) | (reference_count >= 15'(EPOCH_SAMPLES - WINDOW + 1)));
  assign next_epoch = ~aligned | (vec_index == 15'(EPOCH_SAMPLES - 1));
  assign joinable = ~reference_valid | (join_window & (~aligned | (vec_index >= 15'(EPOCH_SAMPLES / 2))));

  assign ready = eligible & ~lane_active & mark & {LANES{joinable}};
  assign hunting = eligible & ~lane_active & ~ready;
  assign discard = hunting & word_valid;

  // Hold for lanes in reset as well, because a lane whose clock starts late
  // leaves its reset only shortly before its mark arrives. Only a lost lane
  // is not waited for.
  assign hold = hold_window & (|(~lane_lost & ~lane_active & ~ready));

  // pace the vectors
  assign spacing_ok = (spacing == 8'(MIN_POP_SPACING - 1));
  assign all_valid = &(word_valid | ~lane_active);
  assign vector_pop = spacing_ok & (aligned ? (all_valid & ~(next_epoch & hold)) : (reference_valid & (|ready) & ~hold));

  // update the lockstep set
  assign mismatch = lane_active & eligible & (head_epoch ^ {LANES{next_epoch}});
  assign match = lane_active & eligible & ~mismatch;
  assign in_vector = {LANES{vector_pop}} & (match | (ready & {LANES{next_epoch}}));
  assign pop = ({LANES{vector_pop}} & (lane_active | (ready & {LANES{next_epoch}}))) | discard;

  always_comb begin
    active_next = lane_active & eligible;
    if (vector_pop) begin
      active_next = in_vector;
    end
  end

  // flag a broken lockstep
  // A lane that is lost or in reset leaves without this flag. Only an epoch
  // mark at the wrong index, or the last lane leaving, raises it.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active <= '0;
      align_lost <= 1'b0;
    end else begin
      lane_active <= active_next;
      align_lost <= (vector_pop & (|mismatch)) | (aligned & ~(|active_next));
    end
  end

  assign aligned = |lane_active;

  // run the reference sample count
  assign reference_start = ~reference_valid & ~aligned & (|(eligible & ~lane_active & mark));

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      reference_phase <= '0;
      reference_count <= '0;
    end else begin
      reference_valid <= reference_start | (reference_valid & ((|active_next) | join_window));
      if (reference_start) begin
        reference_phase <= '0;
        reference_count <= '0;
      end else if (reference_phase == 8'(SAMPLE_CYCLES - 1)) begin
        reference_phase <= '0;
        if (reference_count == 15'(EPOCH_SAMPLES - 1)) begin
          reference_count <= '0;
        end else begin
          reference_count <= reference_count + 1'b1;
        end
      end else begin
        reference_phase <= reference_phase + 1'b1;
      end
    end
  end

  // measure arrival offsets
  // A hunting lane tracks the reference count, and the value freezes in the
  // cycle in which its mark reaches the head of its read port.
  assign reference_near = (reference_valid & (reference_count < 15'd32)) ? reference_count[4:0] : 5'd0;

  for (genvar k = 0; k < LANES; k++) begin : g_offset
    always_ff @(posedge clk) begin
      if (rst) begin
        offset[k] <= '0;
      end else if (eligible[k] & ~lane_active[k] & ~mark[k]) begin
        offset[k] <= reference_near;
      end
    end

    assign lane_offset[k*8 +: 8] = {3'd0, offset[k]};
  end

  // space the pops
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 8'(MIN_POP_SPACING - 1);
    end else if (vector_pop) begin
      spacing <= '0;
    end else if (~spacing_ok) begin
      spacing <= spacing + 1'b1;
    end
  end

  // register the vector
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= vector_pop;
    end
  end

  clock_gate u_cg_vector (
    .clk(clk),
    .enable(vector_pop | rst),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (rst) begin
      vec_epoch <= 1'b0;
      vec_index <= '0;
      vec_data <= '0;
    end else begin
      vec_epoch <= next_epoch;
      vec_index <= next_epoch ? 15'd0 : vec_index + 1'b1;
      for (int k = 0; k < LANES; k++) begin
        vec_data[k*DATA_BITS +: DATA_BITS] <= in_vector[k] ? word[k*LANE_WORD_BITS +: DATA_BITS] : '0;
      end
    end
  end

endmodule
