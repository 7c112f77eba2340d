// 64x256 SRAM with registered read data
module det_sram_64x256 (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] ram_data;
  logic         read_q;
  logic         data_clk;

  fakeram7_64x256 u_ram (
    .rd_out  (ram_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Track a read issued in the last cycle
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_q <= 1'b0;
    else
      read_q <= ce & ~we;
  end

  // Capture the macro output once after each read
  det_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata <= ram_data;
  end

endmodule
