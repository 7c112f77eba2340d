// Sample FIFO and serializer
module det_input (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  output logic        smp_credit,

  input  logic        sample_take,
  output logic        sample_ready,
  output logic [5:0]  sample,
  output logic        sample_first,
  output logic        sample_last,
  output logic [13:0] sample_tag,

  output logic        busy
);

  localparam int DEPTH = 16;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_clk;

  logic [63:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [4:0]  count;
  logic [2:0]  sample_index;

  logic        push;
  logic        pop;
  logic [63:0] head;

  // Register the incoming beat; ignore it while the port reset is low
  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= smp_valid;
  end

  det_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= smp_data;
  end

  assign push = beat_valid;
  assign pop  = sample_take & (sample_index == 3'd7);

  // Store each beat in its own gated entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    det_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
    end

    assign entry[i] = data;
  end

  // Move the pointers and return a credit for each freed beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
      sample_index  <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (sample_take)
        sample_index <= sample_index + 3'd1;
      if (push && !pop)
        count <= count + 5'd1;
      else if (pop && !push)
        count <= count - 5'd1;
    end
  end

  // Stop credits as soon as the port reset falls
  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n)
      smp_credit <= 1'b0;
    else
      smp_credit <= pop;
  end

  // Check that the source respects its credits
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && !pop && count == 5'(DEPTH)));
      assert (!(sample_take && count == 5'd0));
    end
  end

  // Select the head beat with a one-hot pointer, which keeps the select fanout low
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++)
      head = head | (entry[i] & {64{read_select[i]}});
  end

  // Select the next sample of the head beat
  assign sample_ready = (count != 5'd0);
  assign sample       = head[6*sample_index +: 6];
  assign sample_first = head[62] & (sample_index == 3'd0);
  assign sample_last  = head[63] & (sample_index == 3'd7);
  assign sample_tag   = head[61:48];

  assign busy = beat_valid | (count != 5'd0);

endmodule
