// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  string case_name = "flush";
  int    errors [CHAINS];
  int    checked [CHAINS];
  int    first_error [CHAINS];
  bit    skip [CHAINS];
  bit    failed = 1'b0;

  // Clocks at the scan shift period, hclk a quarter period behind
  logic clk_det = 1'b0;
  logic hclk = 1'b0;

  initial forever #(PERIOD_NS / 2.0) clk_det = !clk_det;

  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) hclk = !hclk;
  end

  // Design under test
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic        det_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        smp_ready;
  logic        llr_valid;
  logic [63:0] llr_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        pwr_req;
  logic [7:0]  isolation_qn;

  carpinus_det dut (
    .clk_det       (clk_det),
    .det_rst_n     (det_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_data      (64'h0),
    .llr_valid     (llr_valid),
    .llr_ready     (1'b0),
    .llr_data      (llr_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pwr_req       (pwr_req),
    .pwr_ack       (1'b1),
    .pwr_good      (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "scan_chains_isolation.svh"
`else
  logic        rst_n = 1'b1;
  logic        smp_credit;
  logic        busy;
  logic        llr_valid;
  logic [63:0] llr_data;

  det_part dut (
    .clk_det    (clk_det),
    .rst_n      (rst_n),
    .smp_valid  (1'b0),
    .smp_data   (64'h0),
    .smp_credit (smp_credit),
    .cfg_valid  (1'b0),
    .cfg_addr   (9'h0),
    .cfg_data   (32'h0),
    .busy       (busy),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_ready  (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Pattern bit t of chain c, a hash so that no chain repeats another
  function automatic bit pattern_bit(int c, int t);
    logic [31:0] x;
    x = 32'(t) * 32'h9E37_79B1 ^ 32'(c + 1) * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // Shift the chains of one clock, checking each output once the chain is full
  // Each step waits for a rising edge and then samples at the falling edge, so that step t follows
  // exactly t shift edges whatever the clock's phase when shifting starts.
  task automatic shift_clock(input bit on_hclk, input int cycles);
    for (int t = 1; t <= cycles; t++) begin
      if (on_hclk) begin
        @(posedge hclk);
        @(negedge hclk);
      end else begin
        @(posedge clk_det);
        @(negedge clk_det);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (CHAIN_HCLK[c] != on_hclk || skip[c])
          continue;
        if (t >= CHAIN_LENGTH[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern_bit(c, t - CHAIN_LENGTH[c]) ^ CHAIN_INVERTED[c])) begin
            if (errors[c] == 0)
              first_error[c] = t;
            errors[c]++;
          end
        end
        scan_in[c] = pattern_bit(c, t);
      end
      if (!on_hclk && t % 1000 == 0)
        $display("[%0t] %s: %0d of %0d shift cycles", $time, case_name, t, cycles);
    end
  endtask

`ifdef SCAN_TOP
  // Check pwr_req at every clk_det edge of the shift
  int pwr_req_low = 0;

  always @(negedge clk_det) begin
    if (pwr_req !== 1'b1)
      pwr_req_low++;
  end

  // Put the sequencer in its reset state by capture cycles, so that every partition is isolated
  logic [7:0] isolation_on;

  task automatic isolate_by_reset();
    scan_en = 1'b0;
    det_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6)
      @(negedge clk_det);
    isolation_on = isolation_qn;
    if ($isunknown(isolation_on))
      $fatal(1, "SCAN FAIL %s: isolation registers unknown after reset capture", case_name);
    $display("[%0t] %s: isolation registers loaded by reset capture (QN %b)", $time, case_name, isolation_on);
    det_rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
  endtask

  `include "scan_chains_hold.svh"
`endif

  initial begin : run
    int cycles;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "flush";
    cycles = 2 * MAX_LENGTH + 16;
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      checked[c] = 0;
      first_error[c] = 0;
      skip[c] = 1'b0;
      scan_in[c] = pattern_bit(c, 0);
    end

    // Hold the isolation registers at isolation on while the partition chains shift
    // The open_clamps case shifts with test_mode low, so that the clamps follow the isolation registers
    // as they did before the clamp enable was gated, and the partition chains must then fail.
`ifdef SCAN_TOP
    if (case_name == "isolated" || case_name == "open_clamps") begin
      test_mode = case_name == "isolated";
      isolate_by_reset();
      hold_isolation();
      skip[16] = 1'b1;
      pwr_req_low = 0;
    end
`endif

    $display("[%0t] %s: shifting %0d chains for %0d cycles", $time, case_name, CHAINS, cycles);
    fork
      shift_clock(1'b0, cycles);
      shift_clock(1'b1, cycles);
    join

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (skip[c]) begin
        $display("%s: chain %2d not checked (isolation registers held)", case_name, c);
        continue;
      end
      $display("%s: chain %2d: %4d flops, %s, %0d bits checked, %0d wrong%s", case_name, c, CHAIN_LENGTH[c],
               CHAIN_INVERTED[c] ? "inverted" : "upright", checked[c], errors[c],
               errors[c] != 0 ? $sformatf(" (first at shift cycle %0d)", first_error[c]) : "");
      if (errors[c] != 0 || checked[c] < CHAIN_LENGTH[c])
        failed = 1'b1;
    end
`ifdef SCAN_TOP
    if (pwr_req_low != 0) begin
      $display("%s: pwr_req was not high at %0d clk_det edges", case_name, pwr_req_low);
      failed = 1'b1;
    end else begin
      $display("%s: pwr_req high at every clk_det edge of the shift", case_name);
    end
    if (case_name == "isolated" && isolation_qn !== isolation_on) begin
      $display("%s: isolation registers left their reset value (QN %b)", case_name, isolation_qn);
      failed = 1'b1;
    end
`endif
    if (failed)
      $fatal(1, "SCAN FAIL %s", case_name);
    $display("SCAN PASS %s", case_name);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * (4.0 * MAX_LENGTH + 1000.0));
    $fatal(1, "SCAN FAIL %s: watchdog", case_name);
  end

endmodule
