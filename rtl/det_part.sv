// Detector partition
module det_part #(
  parameter int HIDDEN = 4
) (
  input  logic        clk_det,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  output logic        smp_credit,

  input  logic        cfg_valid,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic        busy,

  output logic        llr_valid,
  output logic [63:0] llr_data,
  input  logic        llr_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  logic reset_q;
  logic reset_n;
  logic advance;

  // Register the reset once
  always_ff @(posedge clk_det) begin
    reset_q <= rst_n;
  end

  // Take the reset straight from the port in test mode, so that a scan pattern sets it for the capture cycle
  assign reset_n = test_mode ? rst_n : reset_q;

  // Input to window
  logic        sample_take;
  logic        sample_ready;
  logic [5:0]  sample;
  logic        sample_first;
  logic        sample_last;
  logic [13:0] sample_tag;
  logic        input_busy;

  det_input u_input (
    .clk          (clk_det),
    .reset_n      (reset_n),
    .port_reset_n (rst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_credit   (smp_credit),
    .sample_take  (sample_take),
    .sample_ready (sample_ready),
    .sample       (sample),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_tag   (sample_tag),
    .busy         (input_busy)
  );

  // Window to network
  logic        bit_take;
  logic        bit_valid;
  logic [29:0] taps;
  logic [6:0]  bit_index;
  logic        bit_first;
  logic        bit_last;
  logic [13:0] bit_tag;
  logic        window_busy;

  det_window u_window (
    .clk          (clk_det),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .sample_ready (sample_ready),
    .sample       (sample),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_tag   (sample_tag),
    .sample_take  (sample_take),
    .bit_take     (bit_take),
    .bit_valid    (bit_valid),
    .taps         (taps),
    .bit_index    (bit_index),
    .bit_first    (bit_first),
    .bit_last     (bit_last),
    .bit_tag      (bit_tag),
    .busy         (window_busy)
  );

  // Weights
  logic         load_request;
  logic         load_done;
  logic [511:0] weights;

  det_weights u_weights (
    .clk          (clk_det),
    .reset_n      (reset_n),
    .port_reset_n (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .load_request (load_request),
    .load_set     (bit_tag[4:0]),
    .load_taken   (bit_take & bit_first),
    .load_done    (load_done),
    .weights      (weights)
  );

  // Network to branch-metric SRAMs
  logic        window_free;
  logic        net_write;
  logic [6:0]  net_index;
  logic        net_first;
  logic        net_last;
  logic [13:0] net_tag;
  logic [63:0] net_metrics;
  logic [1:0]  net_sram;
  logic        network_busy;

  det_network #(
    .HIDDEN (HIDDEN)
  ) u_network (
    .clk           (clk_det),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .weights       (weights),
    .load_done     (load_done),
    .load_request  (load_request),
    .bit_valid     (bit_valid),
    .taps          (taps),
    .bit_index     (bit_index),
    .bit_first     (bit_first),
    .bit_last      (bit_last),
    .bit_tag       (bit_tag),
    .bit_take      (bit_take),
    .window_free   (window_free),
    .write         (net_write),
    .write_index   (net_index),
    .write_first   (net_first),
    .write_last    (net_last),
    .write_tag     (net_tag),
    .write_metrics (net_metrics),
    .busy          (network_busy)
  );

  // Slot control
  logic        wu_read;
  logic [1:0]  wu_sram;
  logic [6:0]  wu_addr;
  logic        fw_read;
  logic [1:0]  fw_sram;
  logic [6:0]  fw_addr;
  logic        bw_read;
  logic [1:0]  bw_sram;
  logic [6:0]  bw_addr;
  logic        wu_step;
  logic        wu_load;
  logic        wu_keep;
  logic [3:0]  wu_data_select;
  logic        fw_step;
  logic        fw_load;
  logic [3:0]  fw_data_select;
  logic [6:0]  fw_alpha_addr;
  logic        fw_alpha_sram;
  logic        bw_step;
  logic        bw_load;
  logic        bw_keep;
  logic        bw_zero_seed;
  logic [3:0]  bw_data_select;
  logic [6:0]  bw_alpha_addr;
  logic        bw_alpha_sram;
  logic [13:0] bw_tag;
  logic        bw_first;
  logic        bw_last;
  logic [6:0]  bw_last_index;
  logic        control_busy;

  det_control u_control (
    .clk            (clk_det),
    .reset_n        (reset_n),
    .advance        (advance),
    .net_write      (net_write),
    .net_index      (net_index),
    .net_first      (net_first),
    .net_last       (net_last),
    .net_tag        (net_tag),
    .net_sram       (net_sram),
    .window_free    (window_free),
    .wu_read        (wu_read),
    .wu_sram        (wu_sram),
    .wu_addr        (wu_addr),
    .fw_read        (fw_read),
    .fw_sram        (fw_sram),
    .fw_addr        (fw_addr),
    .bw_read        (bw_read),
    .bw_sram        (bw_sram),
    .bw_addr        (bw_addr),
    .wu_step        (wu_step),
    .wu_load        (wu_load),
    .wu_keep        (wu_keep),
    .wu_data_select (wu_data_select),
    .fw_step        (fw_step),
    .fw_load        (fw_load),
    .fw_data_select (fw_data_select),
    .fw_alpha_addr  (fw_alpha_addr),
    .fw_alpha_sram  (fw_alpha_sram),
    .bw_step        (bw_step),
    .bw_load        (bw_load),
    .bw_keep        (bw_keep),
    .bw_zero_seed   (bw_zero_seed),
    .bw_data_select (bw_data_select),
    .bw_alpha_addr  (bw_alpha_addr),
    .bw_alpha_sram  (bw_alpha_sram),
    .bw_tag         (bw_tag),
    .bw_first       (bw_first),
    .bw_last        (bw_last),
    .bw_last_index  (bw_last_index),
    .busy           (control_busy)
  );

  // Branch-metric SRAMs
  logic [63:0] wu_metrics;
  logic [63:0] fw_metrics;
  logic [63:0] bw_metrics;

  det_bm_buffer u_bm_buffer (
    .clk            (clk_det),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .net_write      (net_write),
    .net_sram       (net_sram),
    .net_addr       (net_index),
    .net_data       (net_metrics),
    .wu_read        (wu_read),
    .wu_sram        (wu_sram),
    .wu_addr        (wu_addr),
    .fw_read        (fw_read),
    .fw_sram        (fw_sram),
    .fw_addr        (fw_addr),
    .bw_read        (bw_read),
    .bw_sram        (bw_sram),
    .bw_addr        (bw_addr),
    .wu_data_select (wu_data_select),
    .fw_data_select (fw_data_select),
    .bw_data_select (bw_data_select),
    .wu_metrics     (wu_metrics),
    .fw_metrics     (fw_metrics),
    .bw_metrics     (bw_metrics)
  );

  // Recursion units; each uses only the metric that it passes on
  logic [63:0] wu_state;
  logic [63:0] fw_alpha;
  logic [63:0] bw_beta;

  /* verilator lint_off PINCONNECTEMPTY */
  det_acs #(
    .BACKWARD (1'b1)
  ) u_warmup (
    .clk       (clk_det),
    .scan_en   (scan_en),
    .advance   (advance),
    .step      (wu_step),
    .load      (wu_load),
    .keep      (wu_keep),
    .seed      (64'd0),
    .metrics   (wu_metrics),
    .metric_in (),
    .state     (wu_state)
  );

  det_acs #(
    .BACKWARD (1'b0)
  ) u_forward (
    .clk       (clk_det),
    .scan_en   (scan_en),
    .advance   (advance),
    .step      (fw_step),
    .load      (fw_load),
    .keep      (1'b1),
    .seed      (64'd0),
    .metrics   (fw_metrics),
    .metric_in (fw_alpha),
    .state     ()
  );

  // Seed the backward unit from the warm-up result, or from zeros after a sector's last bit
  det_acs #(
    .BACKWARD (1'b1)
  ) u_backward (
    .clk       (clk_det),
    .scan_en   (scan_en),
    .advance   (advance),
    .step      (bw_step),
    .load      (bw_load),
    .keep      (bw_keep),
    .seed      (bw_zero_seed ? 64'd0 : wu_state),
    .metrics   (bw_metrics),
    .metric_in (bw_beta),
    .state     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Forward-metric SRAMs
  logic [63:0] bw_alpha;

  det_alpha_buffer u_alpha_buffer (
    .clk      (clk_det),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .advance  (advance),
    .fw_write (fw_step),
    .fw_sram  (fw_alpha_sram),
    .fw_addr  (fw_alpha_addr),
    .fw_data  (fw_alpha),
    .bw_read  (bw_step),
    .bw_sram  (bw_alpha_sram),
    .bw_addr  (bw_alpha_addr),
    .bw_alpha (bw_alpha)
  );

  // LLR
  logic       llr_step;
  logic [5:0] llr_value;
  logic       llr_busy;

  det_llr u_llr (
    .clk       (clk_det),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .step      (bw_step),
    .metrics   (bw_metrics),
    .beta      (bw_beta),
    .alpha     (bw_alpha),
    .llr_valid (llr_step),
    .llr       (llr_value),
    .busy      (llr_busy)
  );

  // Reorder into bit order
  logic        order_valid;
  logic [5:0]  order_llr;
  logic        order_first;
  logic        order_last;
  logic [13:0] order_tag;
  logic        reorder_busy;

  det_reorder u_reorder (
    .clk               (clk_det),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_valid          (llr_step),
    .in_llr            (llr_value),
    .window_tag        (bw_tag),
    .window_first      (bw_first),
    .window_last       (bw_last),
    .window_last_index (bw_last_index),
    .out_valid         (order_valid),
    .out_llr           (order_llr),
    .out_first         (order_first),
    .out_last          (order_last),
    .out_tag           (order_tag),
    .busy              (reorder_busy)
  );

  // Pack beats and drive the port
  logic output_busy;

  det_output u_output (
    .clk          (clk_det),
    .reset_n      (reset_n),
    .port_reset_n (rst_n),
    .scan_en      (scan_en),
    .in_valid     (order_valid),
    .in_llr       (order_llr),
    .in_first     (order_first),
    .in_last      (order_last),
    .in_tag       (order_tag),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .advance      (advance),
    .busy         (output_busy)
  );

  // Report any sector data held in the engine
  always_ff @(posedge clk_det) begin
    if (!reset_n || !rst_n)
      busy <= 1'b0;
    else
      busy <= input_busy | window_busy | network_busy | control_busy | llr_busy | reorder_busy | output_busy;
  end

  assign scan_out = 2'b00;

endmodule
