// Pipelined max-log LLR
module det_llr (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        step,
  input  logic [63:0] metrics,
  input  logic [63:0] beta,
  input  logic [63:0] alpha,

  output logic        llr_valid,
  output logic [5:0]  llr,

  output logic        busy
);

  function automatic logic [7:0] maxm(input logic [7:0] x, input logic [7:0] y);
    return (((x - y) & 8'h80) != 8'd0) ? y : x;
  endfunction

  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic valid_7;

  logic clk_3;
  logic clk_4;
  logic clk_5;
  logic clk_6;
  logic clk_7;
  logic clk_8;

  // Move the valid bits with the advance enable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_3   <= 1'b0;
      valid_4   <= 1'b0;
      valid_5   <= 1'b0;
      valid_6   <= 1'b0;
      valid_7   <= 1'b0;
      llr_valid <= 1'b0;
    end else if (advance) begin
      valid_3   <= step;
      valid_4   <= valid_3;
      valid_5   <= valid_4;
      valid_6   <= valid_5;
      valid_7   <= valid_6;
      llr_valid <= valid_7;
    end
  end

  // Delay the branch and backward metrics by one cycle
  logic [63:0] metrics_3;
  logic [63:0] beta_3;

  det_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (advance & step),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  always_ff @(posedge clk_3) begin
    metrics_3 <= metrics;
    beta_3    <= beta;
  end

  // Add B[k+1][next(s,d)] to each branch metric, meeting A[k] a cycle later
  logic [7:0] partial [16];
  logic [7:0] partial_4 [16];

  for (genvar m = 0; m < 16; m++) begin : g_partial
    assign partial[m] = {4'd0, metrics_3[4*m +: 4]} + beta_3[8*(m % 8) +: 8];
  end

  det_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (advance & valid_3),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  always_ff @(posedge clk_4) begin
    partial_4 <= partial;
  end

  // Add A[k][s] and take the first level of both maximum trees
  logic [7:0] level_1 [2][4];
  logic [7:0] level_1_q [2][4];

  for (genvar d = 0; d < 2; d++) begin : g_level_1
    for (genvar i = 0; i < 4; i++) begin : g_pair
      logic [7:0] sum_low;
      logic [7:0] sum_high;

      assign sum_low   = alpha[8*(2*i) +: 8] + partial_4[2*(2*i) + d];
      assign sum_high  = alpha[8*(2*i + 1) +: 8] + partial_4[2*(2*i + 1) + d];
      assign level_1[d][i] = maxm(sum_low, sum_high);
    end
  end

  det_clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (advance & valid_4),
    .test_enable (scan_en),
    .gated_clk   (clk_5)
  );

  always_ff @(posedge clk_5) begin
    level_1_q <= level_1;
  end

  // Reduce four candidates to two
  logic [7:0] level_2 [2][2];
  logic [7:0] level_2_q [2][2];

  for (genvar d = 0; d < 2; d++) begin : g_level_2
    for (genvar i = 0; i < 2; i++) begin : g_pair
      assign level_2[d][i] = maxm(level_1_q[d][2*i], level_1_q[d][2*i + 1]);
    end
  end

  det_clock_gate u_gate_6 (
    .clk         (clk),
    .enable      (advance & valid_5),
    .test_enable (scan_en),
    .gated_clk   (clk_6)
  );

  always_ff @(posedge clk_6) begin
    level_2_q <= level_2;
  end

  // Take L(0) and L(1)
  logic [7:0] best [2];
  logic [7:0] best_q [2];

  for (genvar d = 0; d < 2; d++) begin : g_best
    assign best[d] = maxm(level_2_q[d][0], level_2_q[d][1]);
  end

  det_clock_gate u_gate_7 (
    .clk         (clk),
    .enable      (advance & valid_6),
    .test_enable (scan_en),
    .gated_clk   (clk_7)
  );

  always_ff @(posedge clk_7) begin
    best_q <= best;
  end

  // Subtract and saturate to the 6-bit range
  logic [7:0] difference;
  logic [5:0] clamped;

  assign difference = best_q[1] - best_q[0];

  always_comb begin
    if (!difference[7] && difference[6:5] != 2'd0)
      clamped = 6'd31;
    else if (difference[7] && difference[6:5] != 2'b11)
      clamped = 6'b100001;
    else if (difference == 8'hE0)
      clamped = 6'b100001;
    else
      clamped = difference[5:0];
  end

  det_clock_gate u_gate_8 (
    .clk         (clk),
    .enable      (advance & valid_7),
    .test_enable (scan_en),
    .gated_clk   (clk_8)
  );

  always_ff @(posedge clk_8) begin
    llr <= clamped;
  end

  assign busy = valid_3 | valid_4 | valid_5 | valid_6 | valid_7 | llr_valid;

endmodule
