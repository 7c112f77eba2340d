// Branch-metric window buffer
module det_bm_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        net_write,
  input  logic [1:0]  net_sram,
  input  logic [6:0]  net_addr,
  input  logic [63:0] net_data,

  input  logic        wu_read,
  input  logic [1:0]  wu_sram,
  input  logic [6:0]  wu_addr,
  input  logic        fw_read,
  input  logic [1:0]  fw_sram,
  input  logic [6:0]  fw_addr,
  input  logic        bw_read,
  input  logic [1:0]  bw_sram,
  input  logic [6:0]  bw_addr,

  input  logic [3:0]  wu_data_select,
  input  logic [3:0]  fw_data_select,
  input  logic [3:0]  bw_data_select,
  output logic [63:0] wu_metrics,
  output logic [63:0] fw_metrics,
  output logic [63:0] bw_metrics
);

  logic [63:0] rdata [4];

  for (genvar i = 0; i < 4; i++) begin : g_sram
    logic       net_hit;
    logic       wu_hit;
    logic       fw_hit;
    logic       bw_hit;
    logic       ce;
    logic [6:0] addr;

    // Decode which unit owns this SRAM in this cycle
    assign net_hit = net_write & (net_sram == 2'(i));
    assign wu_hit  = wu_read & (wu_sram == 2'(i));
    assign fw_hit  = fw_read & (fw_sram == 2'(i));
    assign bw_hit  = bw_read & (bw_sram == 2'(i));
    assign ce      = net_hit | (advance & (wu_hit | fw_hit | bw_hit));

    always_comb begin
      if (net_hit)
        addr = net_addr;
      else if (fw_hit)
        addr = fw_addr;
      else if (wu_hit)
        addr = wu_addr;
      else
        addr = bw_addr;
    end

    // Check that no SRAM gets two accesses in one cycle
    always_ff @(posedge clk) begin
      if (reset_n && advance) begin
        assert (!(net_hit && (wu_hit || fw_hit || bw_hit)));
        assert (!(wu_hit && (fw_hit || bw_hit)));
        assert (!(fw_hit && bw_hit));
      end
    end

    det_sram_128x64 u_ram (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .advance (advance),
      .ce      (ce),
      .we      (net_hit),
      .addr    (addr),
      .wdata   (net_data),
      .rdata   (rdata[i])
    );
  end

  // Route each SRAM's data to the unit that read it, by one-hot selects
  always_comb begin
    wu_metrics = '0;
    fw_metrics = '0;
    bw_metrics = '0;
    for (int i = 0; i < 4; i++) begin
      wu_metrics = wu_metrics | (rdata[i] & {64{wu_data_select[i]}});
      fw_metrics = fw_metrics | (rdata[i] & {64{fw_data_select[i]}});
      bw_metrics = bw_metrics | (rdata[i] & {64{bw_data_select[i]}});
    end
  end

endmodule
