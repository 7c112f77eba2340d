// Eight-state add-compare-select step
module det_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        step,
  input  logic        load,
  input  logic        keep,
  input  logic [63:0] seed,
  input  logic [63:0] metrics,

  output logic [63:0] metric_in,
  output logic [63:0] state
);

  logic [63:0] next_state;
  logic        state_clk;

  // Pick the larger of two metrics by the sign of their difference
  function automatic logic [7:0] maxm(input logic [7:0] x, input logic [7:0] y);
    return (((x - y) & 8'h80) != 8'd0) ? y : x;
  endfunction

  function automatic logic [7:0] branch(input logic [63:0] set, input int m);
    return {4'd0, set[4*m +: 4]};
  endfunction

  // Start a window from its seed, else continue from the last step
  assign metric_in = load ? seed : state;

  for (genvar t = 0; t < 8; t++) begin : g_state
    logic [7:0] first;
    logic [7:0] second;

    if (BACKWARD) begin : g_backward
      // State t continues to 2t and 2t+1 (mod 8) along branches 2t and 2t+1
      assign first  = metric_in[8*((2*t) % 8) +: 8] + branch(metrics, 2*t);
      assign second = metric_in[8*((2*t + 1) % 8) +: 8] + branch(metrics, 2*t + 1);
    end else begin : g_forward
      // State t is reached from t/2 and t/2+4 with input bit t mod 2
      assign first  = metric_in[8*(t/2) +: 8] + branch(metrics, 2*(t/2) + t%2);
      assign second = metric_in[8*(t/2 + 4) +: 8] + branch(metrics, 2*(t/2 + 4) + t%2);
    end

    // Hold zero metrics through invalid bits
    assign next_state[8*t +: 8] = keep ? maxm(first, second) : 8'd0;
  end

  det_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance & step),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= next_state;
  end

endmodule
