// Complex multiplier array

module cmul_array
  import heligoland_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               in_valid,
  input  logic                               in_conj_b,
  input  logic [4*2*CMUL_IN_BITS-1:0]        in_a,
  input  logic [4*2*CMUL_IN_BITS-1:0]        in_b,

  output logic                               out_valid,
  output logic [4*2*CMUL_OUT_BITS-1:0]       out_p
);

  localparam int W = CMUL_IN_BITS;
  localparam int O = CMUL_OUT_BITS;

  logic [1:0] valid_pipe;

  // Register the operands as driven. The users drive zero while idle, so the
  // datapath settles to known values during reset without a reset of its own.
  logic                conj_b;
  logic signed [W-1:0] a_i [4];
  logic signed [W-1:0] a_q [4];
  logic signed [W-1:0] b_i [4];
  logic signed [W-1:0] b_q [4];

  always_ff @(posedge clk) begin
    conj_b <= in_conj_b;
    for (int k = 0; k < 4; k++) begin
      a_i[k] <= in_a[2*W*k+W +: W];
      a_q[k] <= in_a[2*W*k +: W];
      b_i[k] <= in_b[2*W*k+W +: W];
      b_q[k] <= in_b[2*W*k +: W];
    end
  end

  // Conjugate b and pre-add for three real products per multiplier. The
  // difference takes one more bit, because a conjugated b of -2048 on both
  // parts reaches 4096.
  logic signed [W:0]   b_q_conj [4];
  logic signed [W:0]   sum_a [4];
  logic signed [W+1:0] diff_b [4];
  logic signed [W:0]   sum_b [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      b_q_conj[k] = conj_b ? -(W+1)'(b_q[k]) : (W+1)'(b_q[k]);
      sum_a[k] = (W+1)'(a_i[k]) + (W+1)'(a_q[k]);
      diff_b[k] = (W+2)'(b_q_conj[k]) - (W+2)'(b_i[k]);
      sum_b[k] = (W+1)'(b_i[k]) + b_q_conj[k];
    end
  end

  // Multiply
  logic signed [O-1:0] k1 [4];
  logic signed [O-1:0] k2 [4];
  logic signed [O-1:0] k3 [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      k1[k] = O'(b_i[k] * sum_a[k]);
      k2[k] = O'(a_i[k] * diff_b[k]);
      k3[k] = O'(a_q[k] * sum_b[k]);
    end
  end

  // Combine into I and Q and register them
  logic signed [O-1:0] product_i [4];
  logic signed [O-1:0] product_q [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_i[k] <= k1[k] - k3[k];
      product_q[k] <= k1[k] + k2[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_p[2*O*k+O +: O] = product_i[k];
      out_p[2*O*k +: O] = product_q[k];
    end
  end

  // Track valid
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
    end
  end

  assign out_valid = valid_pipe[1];

endmodule
