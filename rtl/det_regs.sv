// AHB-Lite control registers
module det_regs (
  input  logic        hclk,
  input  logic        hreset_n,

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

  output logic        cmd_request,
  output logic        cmd_down,
  output logic [7:0]  cmd_reset_cycles,
  output logic [15:0] cmd_drain_timeout,
  input  logic        cmd_ack,

  output logic        word_write,
  output logic [8:0]  word_index,
  output logic [31:0] word_data,
  input  logic        word_busy,

  input  logic        status_on,
  input  logic        status_off,
  input  logic        status_pwr_req,
  input  logic        status_drain_timeout,
  input  logic        status_power_lost,
  input  logic        status_discard
);

  localparam int SelId = 0;
  localparam int SelCmd = 1;
  localparam int SelStatus = 2;
  localparam int SelResetCycles = 3;
  localparam int SelDrainTimeout = 4;
  localparam int SelWeight = 5;

  logic        addr_valid_q;
  logic        addr_write_q;
  logic        addr_error_q;
  logic [5:0]  addr_select_q;
  logic [8:0]  addr_index_q;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [1:0]  reset_hold_q;

  logic [7:0]  reset_cycles_q;
  logic [15:0] drain_timeout_q;
  logic        cmd_request_q;
  logic        cmd_down_q;
  logic [7:0]  cmd_reset_cycles_q;
  logic [15:0] cmd_drain_timeout_q;

  logic        ack_hclk;
  logic        on_hclk;
  logic        off_hclk;
  logic        pwr_req_hclk;
  logic        drain_timeout_hclk;
  logic        power_lost_hclk;
  logic        discard_hclk;

  logic        transfer;
  logic [5:0]  select_live;
  logic        error_live;
  logic        phase_done;
  logic        write_done;
  logic        cmd_issue;
  logic        cmd_busy;
  logic        weight_busy;
  logic [5:0]  select;
  logic        write;
  logic        hold;
  logic        read_load;
  logic [7:0]  reset_cycles_read;
  logic [15:0] drain_timeout_read;
  logic [31:0] status_read;
  logic [31:0] read_value;

  // Bring the status bits and the command acknowledge into hclk
  det_sync u_sync_cmd_ack (
    .clk      (hclk),
    .async_in (cmd_ack),
    .sync_out (ack_hclk)
  );

  det_sync u_sync_status_on (
    .clk      (hclk),
    .async_in (status_on),
    .sync_out (on_hclk)
  );

  det_sync u_sync_status_off (
    .clk      (hclk),
    .async_in (status_off),
    .sync_out (off_hclk)
  );

  det_sync u_sync_status_pwr_req (
    .clk      (hclk),
    .async_in (status_pwr_req),
    .sync_out (pwr_req_hclk)
  );

  det_sync u_sync_status_drain_timeout (
    .clk      (hclk),
    .async_in (status_drain_timeout),
    .sync_out (drain_timeout_hclk)
  );

  det_sync u_sync_status_power_lost (
    .clk      (hclk),
    .async_in (status_power_lost),
    .sync_out (power_lost_hclk)
  );

  det_sync u_sync_status_discard (
    .clk      (hclk),
    .async_in (status_discard),
    .sync_out (discard_hclk)
  );

  // Decode the address phase on the bus
  assign transfer = ahb_hsel && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign select_live[SelId] = ahb_haddr[11:2] == 10'd0;
  assign select_live[SelCmd] = ahb_haddr[11:2] == 10'd1;
  assign select_live[SelStatus] = ahb_haddr[11:2] == 10'd2;
  assign select_live[SelResetCycles] = ahb_haddr[11:2] == 10'd3;
  assign select_live[SelDrainTimeout] = ahb_haddr[11:2] == 10'd4;
  assign select_live[SelWeight] = ahb_haddr[11];
  assign error_live = ahb_hsize != 3'd2
                      || ahb_haddr[1:0] != 2'd0
                      || select_live == 6'd0
                      || (ahb_hwrite && (select_live[SelId] || select_live[SelStatus]))
                      || (ahb_hwrite && select_live[SelWeight] && !on_hclk);

  // Capture every address phase
  // These registers are not reset, to keep a transfer that begins while the hclk logic is still in reset.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      addr_valid_q <= transfer;
      addr_write_q <= ahb_hwrite;
      addr_error_q <= error_live;
      addr_select_q <= select_live;
      addr_index_q <= ahb_haddr[10:2];
    end
  end

  // Find the writes that end in this cycle
  assign phase_done = addr_valid_q && hreadyout_q && ahb_hready && !hresp_q;
  assign write_done = hreset_n && phase_done && addr_write_q;
  assign cmd_issue = write_done && addr_select_q[SelCmd] && ahb_hwdata[1:0] != 2'b00 && ahb_hwdata[1:0] != 2'b11;
  assign word_write = write_done && addr_select_q[SelWeight];

  // Hold a command or weight write while the previous one is in flight
  assign cmd_busy = cmd_request_q || ack_hclk || (write_done && addr_select_q[SelCmd]);
  assign weight_busy = word_busy || word_write;
  assign select = ahb_hready ? select_live : addr_select_q;
  assign write = ahb_hready ? ahb_hwrite : addr_write_q;
  assign hold = write && ((select[SelCmd] && cmd_busy) || (select[SelWeight] && weight_busy));

  // Read the selected register, taking a write that ends in this cycle
  assign reset_cycles_read = (write_done && addr_select_q[SelResetCycles]) ? ahb_hwdata[7:0] : reset_cycles_q;
  assign drain_timeout_read = (write_done && addr_select_q[SelDrainTimeout]) ? ahb_hwdata[15:0] : drain_timeout_q;
  assign status_read = {21'd0, discard_hclk, power_lost_hclk, drain_timeout_hclk, 4'd0,
                        pwr_req_hclk, cmd_request_q || cmd_issue, off_hclk, on_hclk};

  always_comb begin
    read_value = 32'd0;
    if (select[SelId])
      read_value = 32'h4344_0100;
    if (select[SelStatus])
      read_value = status_read;
    if (select[SelResetCycles])
      read_value = {24'd0, reset_cycles_read};
    if (select[SelDrainTimeout])
      read_value = {16'd0, drain_timeout_read};
  end

  // Answer each transfer with OKAY, wait states or a two-cycle ERROR
  // A transfer that begins while the synchronized reset is still low waits for three cycles, which covers the synchronizer.
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      hresp_q <= 1'b0;
      hreadyout_q <= !(ahb_hready && transfer) && reset_hold_q == 2'b00;
      reset_hold_q <= {reset_hold_q[0], ahb_hready && transfer};
    end else begin
      reset_hold_q <= 2'd0;
      if (ahb_hready) begin
        if (!transfer) begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end else if (error_live) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b1;
        end else if (hold) begin
          hreadyout_q <= 1'b0;
          hresp_q <= 1'b0;
        end else begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end
      end else if (!hreadyout_q) begin
        if (!addr_valid_q || hresp_q)
          hreadyout_q <= 1'b1;
        else if (addr_error_q)
          hresp_q <= 1'b1;
        else if (!hold)
          hreadyout_q <= 1'b1;
      end
    end
  end

  assign read_load = hreset_n && !write && (ahb_hready ? transfer && !error_live
                                                      : addr_valid_q && !hreadyout_q && !hresp_q && !addr_error_q);

  always_ff @(posedge hclk) begin
    if (read_load)
      hrdata_q <= read_value;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // Write the configuration registers
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      reset_cycles_q <= 8'd16;
      drain_timeout_q <= 16'hFFFF;
    end else begin
      if (write_done && addr_select_q[SelResetCycles])
        reset_cycles_q <= ahb_hwdata[7:0];
      if (write_done && addr_select_q[SelDrainTimeout])
        drain_timeout_q <= ahb_hwdata[15:0];
    end
  end

  // Issue a power command with the configuration that applies to it
  always_ff @(posedge hclk) begin
    if (!hreset_n)
      cmd_request_q <= 1'b0;
    else if (cmd_issue)
      cmd_request_q <= 1'b1;
    else if (ack_hclk)
      cmd_request_q <= 1'b0;
  end

  // Keep the command registers out of reset, because clk_det may be sampling them
  always_ff @(posedge hclk) begin
    if (cmd_issue) begin
      cmd_down_q <= ahb_hwdata[1];
      cmd_reset_cycles_q <= reset_cycles_q;
      cmd_drain_timeout_q <= drain_timeout_q;
    end
  end

  assign cmd_request = cmd_request_q;
  assign cmd_down = cmd_down_q;
  assign cmd_reset_cycles = cmd_reset_cycles_q;
  assign cmd_drain_timeout = cmd_drain_timeout_q;

  assign word_index = addr_index_q;
  assign word_data = ahb_hwdata;

endmodule
