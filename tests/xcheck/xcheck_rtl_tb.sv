// Four-state reset testbench of the RTL
`timescale 1ns/1ps

module xcheck_rtl_tb;

  `include "xcheck_env.svh"

  initial begin : run
    logic [31:0] status;
    run_name = "xcheck-rtl";
    read_cases();

    // Start from unknown registers with both resets at their minimum length
    note("det_rst_n for 4 clk_det cycles and hresetn for 4 hclk cycles, registers unknown");
    fork
      det_reset(4);
      hclk_reset(4);
    join
    note("both resets released, control outputs known from here on");
    ahb_expect(ID_ADDR, ID_VALUE);
    ahb_expect(STATUS_ADDR, 32'h002);

    // Power up and decode four short sectors
    power_up();
    load_weights(0, 3);
    send_sectors(30, 4);
    repeat (480)
      @(posedge clk_det);

    // Reset clk_det alone while the sectors are in flight
    note($sformatf("det_rst_n alone for 4 cycles, %0d LLR beats so far", llr_beats));
    det_reset(4);
    wait_source(2000, "after det_rst_n");
    wait_status(1, 5000.0, "OFF after det_rst_n");
    ahb_read(STATUS_ADDR, status);
    if (status !== 32'h002)
      fail($sformatf("STATUS 0x%03h after det_rst_n, expected 0x002", status));
    for (int i = 30; i < 34; i++)
      sector_live[i] = 1'b0;

    // Decode the sectors again, resetting hclk alone on the way
    power_up();
    send_sectors(30, 4);
    repeat (200)
      @(posedge clk_det);
    note("hresetn alone for 4 hclk cycles, then ID read in the next cycle");
    hclk_reset(4);
    ahb_expect(ID_ADDR, ID_VALUE);
    wait_sectors(30, 4, 3000, "after hresetn");
    ahb_read(STATUS_ADDR, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%03h after hresetn alone, expected ON", status));

    // Reset both domains together with sectors in flight
    send_sectors(30, 4);
    repeat (150)
      @(posedge clk_det);
    note("det_rst_n and hresetn together at their minimum lengths");
    fork
      det_reset(4);
      hclk_reset(4);
    join
    wait_source(2000, "after both resets");
    repeat (200)
      @(posedge clk_det);
    ahb_expect(ID_ADDR, ID_VALUE);
    ahb_expect(STATUS_ADDR, 32'h002);

    note($sformatf("%0d clk_det and %0d hclk checks of the control outputs, %0d LLR beats checked", det_output_checks,
                   hclk_output_checks, llr_beats));
    $display("XCHECK PASS %s", run_name);
    $finish;
  end

endmodule
