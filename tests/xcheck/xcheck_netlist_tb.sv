// Four-state testbench of the top netlist with unknown partition outputs
`timescale 1ns/1ps

module xcheck_netlist_tb;

  `include "xcheck_env.svh"
  `include "probes.svh"

  // Watch the clamps and the top while the partitions may be unknown
  bit                   watching = 1'b0;
  bit                   outputs_forced = 1'b0;
  logic [TOP_FLOPS-1:0] flop_known;
  logic [118:0]         port_known;
  longint               watch_checks = 0;
  string                watch_what = "";

  wire [118:0] top_port = {smp_ready, llr_valid, llr_data, ahb_hreadyout, ahb_hrdata, ahb_hresp, pwr_req, scan_out};

  // Take the known bits of the top as the reference that nothing may lose
  task automatic take_baseline(input string what);
    int unknown;
    flop_known = ~(top_flop ^ top_flop);
    port_known = ~(top_port ^ top_port);
    for (int i = 0; i < TOP_FLOPS; i++)
      if (flop_known[i] !== 1'b1)
        flop_known[i] = 1'b0;
    for (int i = 0; i < 119; i++)
      if (port_known[i] !== 1'b1)
        port_known[i] = 1'b0;
    unknown = 0;
    for (int i = 0; i < TOP_FLOPS; i++)
      unknown += !flop_known[i];
    watch_what = what;
    watching = 1'b1;
    note($sformatf("%s: watching %0d clamp gates and %0d top flip-flops (%0d of them unknown already)", what, CLAMPS,
                   TOP_FLOPS, unknown));
  endtask

  always @(negedge clk_det) begin : watch
    if (watching) begin
      watch_checks++;
      if (outputs_forced && $isunknown(clamp_out))
        for (int i = 0; i < CLAMPS; i++)
          if ($isunknown(clamp_out[i]))
            fail($sformatf("%s: clamp %s passes an unknown (enable %b)", watch_what, clamp_name[i], clamp_open[i]));
      if ($isunknown((top_flop ^ top_flop) & flop_known))
        for (int i = 0; i < TOP_FLOPS; i++)
          if (flop_known[i] && $isunknown(top_flop[i]))
            fail($sformatf("%s: top flip-flop %s became unknown", watch_what, top_flop_name[i]));
      if ($isunknown((top_port ^ top_port) & port_known))
        fail($sformatf("%s: a top output became unknown", watch_what));
    end
  end

  // Force every partition output unknown, as when VDD_DET is off
  task automatic force_outputs();
    force_partition_outputs();
    outputs_forced = 1'b1;
  endtask

  task automatic release_outputs();
    release_partition_outputs();
    outputs_forced = 1'b0;
  endtask

  // Power up with the outputs unknown until the partitions leave reset, and stop watching when the clamps open
  task automatic power_up_watched(input string what);
    fork
      power_up();
      begin
        wait (dut.u_part_0.rst_n === 1'b1);
        release_outputs();
        note($sformatf("%s: partitions out of reset, their outputs released", what));
        wait (clamp_open === {CLAMPS{1'b1}});
        @(negedge clk_det);
        watching = 1'b0;
        note($sformatf("%s: clamps open, %0d checks passed while they were closed", what, watch_checks));
      end
    join
  endtask

  // Drop pwr_good at a phase after an hclk edge, and make the partition outputs unknown at the isolation edge
  task automatic lose_power(input real phase_ns, input int force_edge);
    real fall_ns;
    logic [31:0] status;
    @(posedge hclk);
    #(phase_ns);
    take_baseline($sformatf("pwr_good fall %.2f ns after hclk", phase_ns));
    supply_fault = 1'b1;
    pwr_good = 1'b0;
    fall_ns = $realtime;
    note($sformatf("pwr_good falls %.2f ns after an hclk edge, %.3f ns after a clk_det edge", phase_ns,
                   fall_ns - 0.3 - 1.111 * $floor((fall_ns - 0.3) / 1.111)));
    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge clk_det);
      if (edge_count == force_edge) begin
        #0.01;
        force_outputs();
        note($sformatf("partition outputs unknown from clk_det edge %0d after the fall", edge_count));
      end
      if (edge_count == 4) begin
        #0.05;
        if (pwr_req !== 1'b0)
          fail("pwr_req still high at the fourth clk_det edge after the pwr_good fall");
      end
    end
    #0.05;
    if (llr_valid !== 1'b0)
      fail("llr_valid still high at the twelfth clk_det edge after the pwr_good fall");
    repeat (40)
      @(posedge clk_det);
    supply_fault = 1'b0;
    wait_status(1, 5000.0, "OFF after the pwr_good fall");
    ahb_read(STATUS_ADDR, status);
    if (status[9] !== 1'b1)
      fail($sformatf("STATUS 0x%03h without POWER_LOST after the pwr_good fall", status));
    note($sformatf("sequencer OFF with POWER_LOST, %0d LLR beats checked so far", llr_beats));
  endtask

  // Times of the pwr_good falls after an hclk edge, spread over the hclk period
  real fall_phase_ns [5] = '{0.1, 0.5, 0.9, 1.3, 1.7};

  initial begin : run
    int  phase_count;
    int  force_edge;
    run_name = "xcheck-netlist";
    if (!$value$plusargs("force_edge=%d", force_edge))
      force_edge = 3;
    if (!$value$plusargs("phases=%d", phase_count))
      phase_count = 5;
    read_cases();

    // Detector off from the start, with every partition output unknown.
    // At power-on det_rst_n rises only after hresetn, as the specification requires.
    force_outputs();
    hclk_reset(4);
    det_reset(4);
    repeat (16)
      @(posedge clk_det);
    take_baseline("detector off");
    repeat (200)
      @(posedge clk_det);
    ahb_expect(ID_ADDR, ID_VALUE);
    ahb_expect(STATUS_ADDR, 32'h002);

    // Power up, reload the weights and decode one sector per engine
    power_up_watched("first power-up");
    load_weights(0, 7);
    send_sectors(30, 8);
    wait_sectors(30, 8, 4000, "decode");

    // Lose power at several hclk phases with sectors in flight
    for (int k = 0; k < phase_count; k++) begin
      if (k != 0) begin
        take_baseline("detector off");
        repeat (50)
          @(posedge clk_det);
        power_up_watched($sformatf("power-up %0d", k + 1));
      end
      send_sectors(30, 8);
      repeat (470 + 60 * k)
        @(posedge clk_det);
      lose_power(fall_phase_ns[k], force_edge);
      wait_source(1000, "after the pwr_good fall");
      for (int i = 30; i < 38; i++)
        sector_live[i] = 1'b0;
    end
    repeat (100)
      @(posedge clk_det);
    watching = 1'b0;

    note($sformatf("%0d watched cycles, %0d LLR beats checked", watch_checks, llr_beats));
    note($sformatf("control outputs checked at %0d clk_det and %0d hclk edges", det_output_checks, hclk_output_checks));
    $display("XCHECK PASS %s", run_name);
    $finish;
  end

endmodule
