// 128x64 SRAM with registered read data
module det_sram_128x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] ram_data;
  logic [63:0] held_data;
  logic        read_q;
  logic        held_q;
  logic        data_clk;
  logic        held_clk;

  fakeram7_128x64 u_ram (
    .rd_out  (ram_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Track a read issued at the last edge
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_q <= 1'b0;
    else
      read_q <= ce & ~we;
  end

  // Keep a word that arrives during a stall
  // The macro's output is valid only until the next edge, but rdata must keep the previous word until the
  // pipeline advances, so the word read just before a stall waits here.
  det_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read_q & ~advance),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= ram_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      held_q <= 1'b0;
    else if (advance)
      held_q <= 1'b0;
    else if (read_q)
      held_q <= 1'b1;
  end

  // Load rdata at the next advancing edge, from the macro or from the kept word
  det_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & (read_q | held_q)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata <= held_q ? held_data : ram_data;
  end

endmodule
