// LLR reorder buffer
module det_reorder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [5:0]  in_llr,
  input  logic [13:0] window_tag,
  input  logic        window_first,
  input  logic        window_last,
  input  logic [6:0]  window_last_index,

  output logic        out_valid,
  output logic [5:0]  out_llr,
  output logic        out_first,
  output logic        out_last,
  output logic [13:0] out_tag,

  output logic        busy
);

  logic [5:0]  entry [128];

  logic [6:0]  write_count;
  logic        write_reverse;
  logic [13:0] write_tag;
  logic        write_first;
  logic        write_last;
  logic [6:0]  write_last_index;

  logic        read_active;
  logic [6:0]  read_index;
  logic        read_reverse;
  logic [6:0]  read_addr;
  logic [13:0] read_tag;
  logic        read_first;
  logic        read_last;
  logic [6:0]  read_last_index;

  logic [6:0]  write_addr;
  logic        window_done;

  // Alternate the address direction per window, so each read frees the slot that the next window writes
  assign write_addr  = write_reverse ? write_count : ~write_count;
  assign window_done = in_valid & (write_count == 7'd127);

  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic entry_clk;

    det_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (advance & in_valid & (write_addr == 7'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [5:0] data;

    always_ff @(posedge entry_clk) begin
      data <= in_llr;
    end

    assign entry[i] = data;
  end

  // Count the writes of a window and take its metadata with the first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_count   <= '0;
      write_reverse <= 1'b0;
    end else if (advance && in_valid) begin
      write_count <= write_count + 7'd1;
      if (window_done)
        write_reverse <= ~write_reverse;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid && write_count == 7'd0) begin
      write_tag        <= window_tag;
      write_first      <= window_first;
      write_last       <= window_last;
      write_last_index <= window_last_index;
    end
  end

  // Read a finished window out in bit order, whether or not another follows
  // Count the read address up or down, so no logic sits before the entry select
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_index  <= '0;
      read_addr   <= '0;
    end else if (advance) begin
      if (window_done) begin
        read_active <= 1'b1;
        read_index  <= '0;
        read_addr   <= write_reverse ? 7'd127 : 7'd0;
      end else if (read_active) begin
        read_index <= read_index + 7'd1;
        read_addr  <= read_reverse ? read_addr - 7'd1 : read_addr + 7'd1;
        if (read_index == 7'd127)
          read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && window_done) begin
      read_reverse    <= write_reverse;
      read_tag        <= write_tag;
      read_first      <= write_first;
      read_last       <= write_last;
      read_last_index <= write_last_index;
    end
  end

  // Check that a window's readout ends before the next one starts
  always_ff @(posedge clk) begin
    if (reset_n && advance)
      assert (!(window_done && read_active && read_index != 7'd127));
  end

  // Register the LLR with its flags, dropping invalid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= read_active & (read_index <= read_last_index);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && read_active) begin
      out_llr   <= entry[read_addr];
      out_first <= read_first & (read_index == 7'd0);
      out_last  <= read_last & (read_index == read_last_index);
      out_tag   <= read_tag;
    end
  end

  assign busy = (write_count != 7'd0) | read_active | out_valid;

endmodule
