// LLR beat packer and output skid
module det_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [5:0]  in_llr,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [13:0] in_tag,

  output logic        llr_valid,
  output logic [63:0] llr_data,
  input  logic        llr_ready,

  output logic        advance,
  output logic        busy
);

  logic [2:0]  fill;
  logic [41:0] lanes;
  logic [13:0] beat_tag;
  logic        beat_first;
  logic        lane_clk;
  logic        head_clk;

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_clk;

  logic        take;
  logic        push;
  logic        pop;
  logic [63:0] beat;
  logic [2:0]  fill_next;
  logic [1:0]  count_next;
  logic        head_load;
  logic        spare_load;

  assign take = advance & in_valid;
  assign push = take & (fill == 3'd7);
  assign pop  = llr_valid & llr_ready;
  assign beat = {in_last, beat_first, beat_tag, in_llr, lanes};

  // Collect seven LLRs, the eighth completes the beat
  always_ff @(posedge clk) begin
    if (!reset_n)
      fill <= '0;
    else if (take)
      fill <= fill + 3'd1;
  end

  det_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lanes <= {in_llr, lanes[41:6]};
    if (fill == 3'd0) begin
      beat_tag   <= in_tag;
      beat_first <= in_first;
    end
  end

  // Keep two beats: the head drives the port, the spare catches a beat behind a stalled head
  assign head_load  = !reset_n || !port_reset_n || (pop && (spare_valid || push)) || (push && !llr_valid);
  assign spare_load = push && (pop ? spare_valid : llr_valid);

  det_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!reset_n || !port_reset_n)
      llr_data <= '0;
    else if (pop && spare_valid)
      llr_data <= spare_data;
    else
      llr_data <= beat;
  end

  det_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      llr_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      llr_valid   <= spare_valid | push;
      spare_valid <= spare_valid & push;
    end else begin
      llr_valid   <= llr_valid | push;
      spare_valid <= spare_valid | (push & llr_valid);
    end
  end

  // Check that no beat is pushed into a full skid
  always_ff @(posedge clk) begin
    if (reset_n)
      assert (!(push && !pop && llr_valid && spare_valid));
  end

  // Freeze the engine next cycle when a completed beat would find no free entry
  assign fill_next  = take ? fill + 3'd1 : fill;
  assign count_next = 2'(llr_valid) + 2'(spare_valid) + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n)
      advance <= 1'b0;
    else
      advance <= !(count_next == 2'd2 && fill_next == 3'd7);
  end

  assign busy = (fill != 3'd0) | llr_valid | spare_valid;

endmodule
