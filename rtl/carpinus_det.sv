// Carpinus-DET detector array top
module carpinus_det (
  input  logic        clk_det,
  input  logic        det_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [63:0] smp_data,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [63:0] llr_data,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        pwr_req,
  input  logic        pwr_ack,
  input  logic        pwr_good,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 16 and 17 are stitched through the top's own flip-flops after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  logic             reset_n;
  logic             hreset_n;

  logic [7:0]       part_rst_n;
  logic             part_run;
  logic [7:0]       isolate;
  logic [7:0]       clamp_enable;

  logic [7:0]       part_smp_valid;
  logic [63:0]      west_smp_data;
  logic [63:0]      east_smp_data;
  logic [7:0]       send_valid;
  logic [63:0]      send_data;
  logic [3:0]       cfg_valid;
  logic [3:0][8:0]  cfg_addr;
  logic [3:0][31:0] cfg_data;

  logic [7:0]       raw_llr_valid;
  logic [63:0]      raw_llr_data [8];
  logic [7:0]       raw_smp_credit;
  logic [7:0]       raw_busy;
  logic [1:0]       raw_scan_out [8];
  logic [7:0]       part_llr_valid;
  logic [7:0][63:0] part_llr_data;
  logic [7:0]       part_smp_credit;
  logic [7:0]       part_busy;
  logic [7:0]       part_llr_ready;

  logic             first_enable;
  logic             stop_req;
  logic             stop_ack;
  logic             sticky_clear;
  logic             sector_open;
  logic             fanout_empty;
  logic             collect_empty;

  logic             cmd_request;
  logic             cmd_down;
  logic [7:0]       cmd_reset_cycles;
  logic [15:0]      cmd_drain_timeout;
  logic             cmd_ack;
  logic             word_write;
  logic [8:0]       word_index;
  logic [31:0]      word_data;
  logic             word_busy;

  logic             status_on;
  logic             status_off;
  logic             status_pwr_req;
  logic             status_drain_timeout;
  logic             status_power_lost;
  logic             status_discard;

  // Synchronize each port reset in its own domain
  det_sync u_sync_det_rst_n (
    .clk      (clk_det),
    .async_in (det_rst_n),
    .sync_out (reset_n)
  );

  det_sync u_sync_hresetn (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (hreset_n)
  );

  // Dispatch sample beats and fan them out
  det_dispatch u_dispatch (
    .clk_det      (clk_det),
    .reset_n      (reset_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .part_run     (part_run),
    .part_credit  (part_smp_credit),
    .first_enable (first_enable),
    .stop_req     (stop_req),
    .stop_ack     (stop_ack),
    .sticky_clear (sticky_clear),
    .discard_flag (status_discard),
    .sector_open  (sector_open),
    .send_valid   (send_valid),
    .send_data    (send_data)
  );

  det_fanout u_fanout (
    .clk_det        (clk_det),
    .reset_n        (reset_n),
    .send_valid     (send_valid),
    .send_data      (send_data),
    .part_smp_valid (part_smp_valid),
    .west_smp_data  (west_smp_data),
    .east_smp_data  (east_smp_data),
    .empty          (fanout_empty)
  );

  // Collect LLR beats from the clamped partition outputs
  det_collect u_collect (
    .clk_det        (clk_det),
    .reset_n        (reset_n),
    .part_rst_n     (part_rst_n),
    .part_llr_valid (part_llr_valid),
    .part_llr_data  (part_llr_data),
    .part_llr_ready (part_llr_ready),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .empty          (collect_empty)
  );

  // Decode the AHB-Lite registers
  det_regs u_regs (
    .hclk                 (hclk),
    .hreset_n             (hreset_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .cmd_request          (cmd_request),
    .cmd_down             (cmd_down),
    .cmd_reset_cycles     (cmd_reset_cycles),
    .cmd_drain_timeout    (cmd_drain_timeout),
    .cmd_ack              (cmd_ack),
    .word_write           (word_write),
    .word_index           (word_index),
    .word_data            (word_data),
    .word_busy            (word_busy),
    .status_on            (status_on),
    .status_off           (status_off),
    .status_pwr_req       (status_pwr_req),
    .status_drain_timeout (status_drain_timeout),
    .status_power_lost    (status_power_lost),
    .status_discard       (status_discard)
  );

  // Carry weight words to clk_det and broadcast them
  det_weight_bridge u_weight_bridge (
    .hclk          (hclk),
    .hreset_n      (hreset_n),
    .word_write    (word_write),
    .word_index    (word_index),
    .word_data     (word_data),
    .word_busy     (word_busy),
    .clk_det       (clk_det),
    .reset_n       (reset_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data)
  );

  // Sequence the detector supply
  det_power_seq u_power_seq (
    .clk_det              (clk_det),
    .reset_n              (reset_n),
    .test_mode            (test_mode),
    .pwr_req              (pwr_req),
    .pwr_ack              (pwr_ack),
    .pwr_good             (pwr_good),
    .cmd_request          (cmd_request),
    .cmd_down             (cmd_down),
    .cmd_reset_cycles     (cmd_reset_cycles),
    .cmd_drain_timeout    (cmd_drain_timeout),
    .cmd_ack              (cmd_ack),
    .part_busy            (part_busy),
    .sector_open          (sector_open),
    .fanout_empty         (fanout_empty),
    .collect_empty        (collect_empty),
    .first_enable         (first_enable),
    .stop_req             (stop_req),
    .stop_ack             (stop_ack),
    .sticky_clear         (sticky_clear),
    .part_run             (part_run),
    .isolate              (isolate),
    .part_rst_n           (part_rst_n),
    .status_on            (status_on),
    .status_off           (status_off),
    .status_pwr_req       (status_pwr_req),
    .status_drain_timeout (status_drain_timeout),
    .status_power_lost    (status_power_lost)
  );

  // Open the clamps during scan test
  assign clamp_enable = isolate & {8{!test_mode}};

  // Partition 0
  det_part u_part_0 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[0]),
    .smp_valid  (part_smp_valid[0]),
    .smp_data   (west_smp_data),
    .smp_credit (raw_smp_credit[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .busy       (raw_busy[0]),
    .llr_valid  (raw_llr_valid[0]),
    .llr_data   (raw_llr_data[0]),
    .llr_ready  (part_llr_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (raw_scan_out[0])
  );

  det_clamp u_clamp_0 (
    .clamp_enable    (clamp_enable[0]),
    .part_llr_valid  (raw_llr_valid[0]),
    .part_llr_data   (raw_llr_data[0]),
    .part_smp_credit (raw_smp_credit[0]),
    .part_busy       (raw_busy[0]),
    .part_scan_out   (raw_scan_out[0]),
    .llr_valid       (part_llr_valid[0]),
    .llr_data        (part_llr_data[0]),
    .smp_credit      (part_smp_credit[0]),
    .busy            (part_busy[0]),
    .scan_out        (scan_out[1:0])
  );

  // Partition 1
  det_part u_part_1 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[1]),
    .smp_valid  (part_smp_valid[1]),
    .smp_data   (west_smp_data),
    .smp_credit (raw_smp_credit[1]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .busy       (raw_busy[1]),
    .llr_valid  (raw_llr_valid[1]),
    .llr_data   (raw_llr_data[1]),
    .llr_ready  (part_llr_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (raw_scan_out[1])
  );

  det_clamp u_clamp_1 (
    .clamp_enable    (clamp_enable[1]),
    .part_llr_valid  (raw_llr_valid[1]),
    .part_llr_data   (raw_llr_data[1]),
    .part_smp_credit (raw_smp_credit[1]),
    .part_busy       (raw_busy[1]),
    .part_scan_out   (raw_scan_out[1]),
    .llr_valid       (part_llr_valid[1]),
    .llr_data        (part_llr_data[1]),
    .smp_credit      (part_smp_credit[1]),
    .busy            (part_busy[1]),
    .scan_out        (scan_out[3:2])
  );

  // Partition 2
  det_part u_part_2 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[2]),
    .smp_valid  (part_smp_valid[2]),
    .smp_data   (west_smp_data),
    .smp_credit (raw_smp_credit[2]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .busy       (raw_busy[2]),
    .llr_valid  (raw_llr_valid[2]),
    .llr_data   (raw_llr_data[2]),
    .llr_ready  (part_llr_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (raw_scan_out[2])
  );

  det_clamp u_clamp_2 (
    .clamp_enable    (clamp_enable[2]),
    .part_llr_valid  (raw_llr_valid[2]),
    .part_llr_data   (raw_llr_data[2]),
    .part_smp_credit (raw_smp_credit[2]),
    .part_busy       (raw_busy[2]),
    .part_scan_out   (raw_scan_out[2]),
    .llr_valid       (part_llr_valid[2]),
    .llr_data        (part_llr_data[2]),
    .smp_credit      (part_smp_credit[2]),
    .busy            (part_busy[2]),
    .scan_out        (scan_out[5:4])
  );

  // Partition 3
  det_part u_part_3 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[3]),
    .smp_valid  (part_smp_valid[3]),
    .smp_data   (west_smp_data),
    .smp_credit (raw_smp_credit[3]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .busy       (raw_busy[3]),
    .llr_valid  (raw_llr_valid[3]),
    .llr_data   (raw_llr_data[3]),
    .llr_ready  (part_llr_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (raw_scan_out[3])
  );

  det_clamp u_clamp_3 (
    .clamp_enable    (clamp_enable[3]),
    .part_llr_valid  (raw_llr_valid[3]),
    .part_llr_data   (raw_llr_data[3]),
    .part_smp_credit (raw_smp_credit[3]),
    .part_busy       (raw_busy[3]),
    .part_scan_out   (raw_scan_out[3]),
    .llr_valid       (part_llr_valid[3]),
    .llr_data        (part_llr_data[3]),
    .smp_credit      (part_smp_credit[3]),
    .busy            (part_busy[3]),
    .scan_out        (scan_out[7:6])
  );

  // Partition 4
  det_part u_part_4 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[4]),
    .smp_valid  (part_smp_valid[4]),
    .smp_data   (east_smp_data),
    .smp_credit (raw_smp_credit[4]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .busy       (raw_busy[4]),
    .llr_valid  (raw_llr_valid[4]),
    .llr_data   (raw_llr_data[4]),
    .llr_ready  (part_llr_ready[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (raw_scan_out[4])
  );

  det_clamp u_clamp_4 (
    .clamp_enable    (clamp_enable[4]),
    .part_llr_valid  (raw_llr_valid[4]),
    .part_llr_data   (raw_llr_data[4]),
    .part_smp_credit (raw_smp_credit[4]),
    .part_busy       (raw_busy[4]),
    .part_scan_out   (raw_scan_out[4]),
    .llr_valid       (part_llr_valid[4]),
    .llr_data        (part_llr_data[4]),
    .smp_credit      (part_smp_credit[4]),
    .busy            (part_busy[4]),
    .scan_out        (scan_out[9:8])
  );

  // Partition 5
  det_part u_part_5 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[5]),
    .smp_valid  (part_smp_valid[5]),
    .smp_data   (east_smp_data),
    .smp_credit (raw_smp_credit[5]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .busy       (raw_busy[5]),
    .llr_valid  (raw_llr_valid[5]),
    .llr_data   (raw_llr_data[5]),
    .llr_ready  (part_llr_ready[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (raw_scan_out[5])
  );

  det_clamp u_clamp_5 (
    .clamp_enable    (clamp_enable[5]),
    .part_llr_valid  (raw_llr_valid[5]),
    .part_llr_data   (raw_llr_data[5]),
    .part_smp_credit (raw_smp_credit[5]),
    .part_busy       (raw_busy[5]),
    .part_scan_out   (raw_scan_out[5]),
    .llr_valid       (part_llr_valid[5]),
    .llr_data        (part_llr_data[5]),
    .smp_credit      (part_smp_credit[5]),
    .busy            (part_busy[5]),
    .scan_out        (scan_out[11:10])
  );

  // Partition 6
  det_part u_part_6 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[6]),
    .smp_valid  (part_smp_valid[6]),
    .smp_data   (east_smp_data),
    .smp_credit (raw_smp_credit[6]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .busy       (raw_busy[6]),
    .llr_valid  (raw_llr_valid[6]),
    .llr_data   (raw_llr_data[6]),
    .llr_ready  (part_llr_ready[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (raw_scan_out[6])
  );

  det_clamp u_clamp_6 (
    .clamp_enable    (clamp_enable[6]),
    .part_llr_valid  (raw_llr_valid[6]),
    .part_llr_data   (raw_llr_data[6]),
    .part_smp_credit (raw_smp_credit[6]),
    .part_busy       (raw_busy[6]),
    .part_scan_out   (raw_scan_out[6]),
    .llr_valid       (part_llr_valid[6]),
    .llr_data        (part_llr_data[6]),
    .smp_credit      (part_smp_credit[6]),
    .busy            (part_busy[6]),
    .scan_out        (scan_out[13:12])
  );

  // Partition 7
  det_part u_part_7 (
    .clk_det    (clk_det),
    .rst_n      (part_rst_n[7]),
    .smp_valid  (part_smp_valid[7]),
    .smp_data   (east_smp_data),
    .smp_credit (raw_smp_credit[7]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .busy       (raw_busy[7]),
    .llr_valid  (raw_llr_valid[7]),
    .llr_data   (raw_llr_data[7]),
    .llr_ready  (part_llr_ready[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (raw_scan_out[7])
  );

  det_clamp u_clamp_7 (
    .clamp_enable    (clamp_enable[7]),
    .part_llr_valid  (raw_llr_valid[7]),
    .part_llr_data   (raw_llr_data[7]),
    .part_smp_credit (raw_smp_credit[7]),
    .part_busy       (raw_busy[7]),
    .part_scan_out   (raw_scan_out[7]),
    .llr_valid       (part_llr_valid[7]),
    .llr_data        (part_llr_data[7]),
    .smp_credit      (part_smp_credit[7]),
    .busy            (part_busy[7]),
    .scan_out        (scan_out[15:14])
  );

  // Tie the top chains until scan insertion stitches them
  assign scan_out[17:16] = 2'b00;

endmodule
