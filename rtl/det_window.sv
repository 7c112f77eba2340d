// Five-sample window
module det_window (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        sample_ready,
  input  logic [5:0]  sample,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [13:0] sample_tag,
  output logic        sample_take,

  input  logic        bit_take,
  output logic        bit_valid,
  output logic [29:0] taps,
  output logic [6:0]  bit_index,
  output logic        bit_first,
  output logic        bit_last,
  output logic [13:0] bit_tag,

  output logic        busy
);

  logic [1:0] position;
  logic [1:0] zero_pending;
  logic       open;

  logic       shift;
  logic       zero_feed;
  logic       emit;
  logic       emit_first;
  logic [5:0] shift_in;
  logic       tap_clk;
  logic       index_clk;
  logic       tag_clk;

  // Decide whether the window moves this cycle
  assign shift       = advance & (~bit_valid | bit_take) & ((zero_pending != 2'd0) | sample_ready);
  assign zero_feed   = shift & (zero_pending != 2'd0);
  assign sample_take = shift & (zero_pending == 2'd0);
  assign emit_first  = sample_take & ~sample_first & (position == 2'd2);
  assign emit        = zero_feed | (sample_take & ~sample_first & position[1]);
  assign shift_in    = zero_feed ? 6'd0 : sample;

  // Shift the taps; a sector's first sample clears the older ones
  det_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (sample_take && sample_first)
      taps <= {shift_in, 24'd0};
    else
      taps <= {shift_in, taps[29:6]};
  end

  // Number the emitted bit within its window
  det_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (emit_first)
      bit_index <= 7'd0;
    else
      bit_index <= bit_index + 7'd1;
  end

  // Hold the tag of the sector entering the window
  det_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (sample_take & sample_first),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    bit_tag <= sample_tag;
  end

  // Track the sector position and the zero feeds after its last sample
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position     <= 2'd0;
      zero_pending <= 2'd0;
      open         <= 1'b0;
      bit_valid    <= 1'b0;
      bit_first    <= 1'b0;
      bit_last     <= 1'b0;
    end else begin
      if (sample_take) begin
        if (sample_first)
          position <= 2'd1;
        else if (position != 2'd3)
          position <= position + 2'd1;
      end
      if (sample_take && sample_last)
        zero_pending <= 2'd2;
      else if (zero_feed)
        zero_pending <= zero_pending - 2'd1;
      if (sample_take && sample_first)
        open <= 1'b1;
      else if (zero_feed && zero_pending == 2'd1)
        open <= 1'b0;
      if (shift) begin
        bit_valid <= emit;
        bit_first <= emit_first;
        bit_last  <= zero_feed & (zero_pending == 2'd1);
      end else if (bit_take) begin
        bit_valid <= 1'b0;
      end
    end
  end

  assign busy = open | bit_valid;

endmodule
