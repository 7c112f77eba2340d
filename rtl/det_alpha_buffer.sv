// Forward-metric window buffer
module det_alpha_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        fw_write,
  input  logic        fw_sram,
  input  logic [6:0]  fw_addr,
  input  logic [63:0] fw_data,

  input  logic        bw_read,
  input  logic        bw_sram,
  input  logic [6:0]  bw_addr,
  output logic [63:0] bw_alpha
);

  logic [63:0] rdata [2];
  logic        select_1;
  logic        select_2;

  for (genvar i = 0; i < 2; i++) begin : g_sram
    logic fw_hit;
    logic bw_hit;

    assign fw_hit = fw_write & (fw_sram == 1'(i));
    assign bw_hit = bw_read & (bw_sram == 1'(i));

    // Check that no SRAM gets two accesses in one cycle
    always_ff @(posedge clk) begin
      if (reset_n && advance)
        assert (!(fw_hit && bw_hit));
    end

    det_sram_128x64 u_ram (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .advance (advance),
      .ce      (advance & (fw_hit | bw_hit)),
      .we      (fw_hit),
      .addr    (fw_hit ? fw_addr : bw_addr),
      .wdata   (fw_data),
      .rdata   (rdata[i])
    );
  end

  // Follow the read for the two cycles until its data is registered
  always_ff @(posedge clk) begin
    if (advance) begin
      select_1 <= bw_sram;
      select_2 <= select_1;
    end
  end

  assign bw_alpha = rdata[select_2];

endmodule
