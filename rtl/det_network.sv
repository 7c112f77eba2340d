// Branch-metric network
module det_network #(
  parameter int HIDDEN = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         advance,

  // Only the fields of neurons below HIDDEN are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] weights,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         load_done,
  output logic         load_request,

  input  logic         bit_valid,
  input  logic [29:0]  taps,
  input  logic [6:0]   bit_index,
  input  logic         bit_first,
  input  logic         bit_last,
  input  logic [13:0]  bit_tag,
  output logic         bit_take,

  input  logic         window_free,
  output logic         write,
  output logic [6:0]   write_index,
  output logic         write_first,
  output logic         write_last,
  output logic [13:0]  write_tag,
  output logic [63:0]  write_metrics,

  output logic         busy
);

  localparam int LOW_GROUP = (HIDDEN + 1) / 2;

  function automatic logic signed [11:0] extend_field(input logic [3:0] value);
    return {{8{value[3]}}, value};
  endfunction

  function automatic logic signed [11:0] extend_sample(input logic [5:0] value);
    return {{6{value[5]}}, value};
  endfunction

  logic hidden_a_valid;
  logic hidden_b_valid;
  logic output_a_valid;

  logic [6:0] hidden_a_index;
  logic [6:0] hidden_b_index;
  logic [6:0] output_a_index;
  logic       hidden_a_first;
  logic       hidden_b_first;
  logic       output_a_first;
  logic       hidden_a_last;
  logic       hidden_b_last;
  logic       output_a_last;

  logic       write_valid;
  logic       go;
  logic       empty;
  logic       write_allowed;

  logic       hidden_a_clk;
  logic       hidden_b_clk;
  logic       output_a_clk;
  logic       output_b_clk;
  logic       tag_clk;

  // Stall the whole network while its next window's SRAM is taken
  assign empty         = ~(hidden_a_valid | hidden_b_valid | output_a_valid | write_valid);
  assign write_allowed = (write_index != 7'd0) | window_free;
  assign go            = advance & (~write_valid | write_allowed);
  assign write         = write_valid & go;

  // Admit a sector's first bit only into an empty network with its weights loaded
  assign load_request = bit_valid & bit_first & empty;
  assign bit_take     = bit_valid & go & (~bit_first | (empty & load_done));

  // Hidden layer, first stage: products summed in pairs
  logic signed [10:0] hidden_part [HIDDEN][3];
  logic signed [10:0] hidden_part_q [HIDDEN][3];

  for (genvar j = 0; j < HIDDEN; j++) begin : g_hidden_a
    logic signed [11:0] product [5];
    logic signed [11:0] sum [3];

    for (genvar i = 0; i < 5; i++) begin : g_tap
      assign product[i] = extend_field(weights[(20*j + 4*i) +: 4]) * extend_sample(taps[6*i +: 6]);
    end

    assign sum[0] = product[0] + product[1];
    assign sum[1] = product[2] + product[3];
    assign sum[2] = product[4] + (extend_field(weights[(100 + 4*j) +: 4]) <<< 4);

    for (genvar k = 0; k < 3; k++) begin : g_part
      assign hidden_part[j][k] = sum[k][10:0];
    end
  end

  det_clock_gate u_hidden_a_gate (
    .clk         (clk),
    .enable      (bit_take),
    .test_enable (scan_en),
    .gated_clk   (hidden_a_clk)
  );

  always_ff @(posedge hidden_a_clk) begin
    hidden_part_q  <= hidden_part;
    hidden_a_index <= bit_index;
    hidden_a_first <= bit_first;
    hidden_a_last  <= bit_last;
  end

  // Take the sector tag with its first bit
  det_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (bit_take & bit_first),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    write_tag <= bit_tag;
  end

  // Hidden layer, second stage: rectify, scale and saturate
  logic [3:0] hidden [HIDDEN];
  logic [3:0] hidden_q [HIDDEN];

  for (genvar j = 0; j < HIDDEN; j++) begin : g_hidden_b
    // The four fraction bits fall away in the scaling
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [11:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total = 12'(hidden_part_q[j][0]) + 12'(hidden_part_q[j][1]) + 12'(hidden_part_q[j][2]);

    always_comb begin
      if (total[11])
        hidden[j] = 4'd0;
      else if (total[10:8] != 3'd0)
        hidden[j] = 4'd15;
      else
        hidden[j] = total[7:4];
    end
  end

  det_clock_gate u_hidden_b_gate (
    .clk         (clk),
    .enable      (go & hidden_a_valid),
    .test_enable (scan_en),
    .gated_clk   (hidden_b_clk)
  );

  always_ff @(posedge hidden_b_clk) begin
    hidden_q       <= hidden;
    hidden_b_index <= hidden_a_index;
    hidden_b_first <= hidden_a_first;
    hidden_b_last  <= hidden_a_last;
  end

  // Output layer, first stage: two partial sums per output
  logic signed [9:0] output_part [16][2];
  logic signed [9:0] output_part_q [16][2];

  for (genvar m = 0; m < 16; m++) begin : g_output_a
    logic signed [9:0] product [HIDDEN];
    logic signed [9:0] low_sum;
    logic signed [9:0] high_sum;

    for (genvar j = 0; j < HIDDEN; j++) begin : g_neuron
      assign product[j] = 10'(extend_field(weights[(120 + 20*m + 4*j) +: 4])) * $signed({6'd0, hidden_q[j]});
    end

    always_comb begin
      low_sum = '0;
      for (int j = 0; j < LOW_GROUP; j++)
        low_sum = low_sum + product[j];
      high_sum = 10'(extend_field(weights[(440 + 4*m) +: 4])) <<< 3;
      for (int j = LOW_GROUP; j < HIDDEN; j++)
        high_sum = high_sum + product[j];
    end

    assign output_part[m][0] = low_sum;
    assign output_part[m][1] = high_sum;
  end

  det_clock_gate u_output_a_gate (
    .clk         (clk),
    .enable      (go & hidden_b_valid),
    .test_enable (scan_en),
    .gated_clk   (output_a_clk)
  );

  always_ff @(posedge output_a_clk) begin
    output_part_q  <= output_part;
    output_a_index <= hidden_b_index;
    output_a_first <= hidden_b_first;
    output_a_last  <= hidden_b_last;
  end

  // Output layer, second stage: add, scale and saturate to 4 bits
  logic [63:0] metrics;

  for (genvar m = 0; m < 16; m++) begin : g_output_b
    // The three fraction bits fall away in the scaling
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [10:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total = 11'(output_part_q[m][0]) + 11'(output_part_q[m][1]);

    always_comb begin
      if (total[10])
        metrics[4*m +: 4] = 4'd0;
      else if (total[9:7] != 3'd0)
        metrics[4*m +: 4] = 4'd15;
      else
        metrics[4*m +: 4] = total[6:3];
    end
  end

  det_clock_gate u_output_b_gate (
    .clk         (clk),
    .enable      (go & output_a_valid),
    .test_enable (scan_en),
    .gated_clk   (output_b_clk)
  );

  always_ff @(posedge output_b_clk) begin
    write_metrics <= metrics;
    write_index   <= output_a_index;
    write_first   <= output_a_first;
    write_last    <= output_a_last;
  end

  // Move the valid bits with the stall
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hidden_a_valid <= 1'b0;
      hidden_b_valid <= 1'b0;
      output_a_valid <= 1'b0;
      write_valid    <= 1'b0;
    end else if (go) begin
      hidden_a_valid <= bit_take;
      hidden_b_valid <= hidden_a_valid;
      output_a_valid <= hidden_b_valid;
      write_valid    <= output_a_valid;
    end
  end

  assign busy = ~empty;

endmodule
