// Power sequencer
module det_power_seq (
  input  logic        clk_det,
  input  logic        reset_n,
  input  logic        test_mode,

  output logic        pwr_req,
  input  logic        pwr_ack,
  input  logic        pwr_good,

  input  logic        cmd_request,
  input  logic        cmd_down,
  input  logic [7:0]  cmd_reset_cycles,
  input  logic [15:0] cmd_drain_timeout,
  output logic        cmd_ack,

  input  logic [7:0]  part_busy,
  input  logic        sector_open,
  input  logic        fanout_empty,
  input  logic        collect_empty,

  output logic        first_enable,
  output logic        stop_req,
  input  logic        stop_ack,
  output logic        sticky_clear,
  output logic        part_run,

  output logic [7:0]  isolate,
  output logic [7:0]  part_rst_n,

  output logic        status_on,
  output logic        status_off,
  output logic        status_pwr_req,
  output logic        status_drain_timeout,
  output logic        status_power_lost
);

  typedef enum logic [3:0] {
    Off,
    Settle,
    Request,
    Reset,
    Release,
    On,
    Stop,
    Drain,
    Isolate,
    Drop
  } state_t;

  state_t      state_q;
  state_t      state_next;

  logic        pwr_ack_det;
  logic        pwr_good_det;
  logic        request_det;
  logic        ack_q;
  logic        armed_q;
  logic        cmd_new;
  logic        cmd_take;
  logic        up_take;
  logic        down_take;

  logic [7:0]  reset_length_q;
  logic [15:0] drain_limit_q;
  logic [19:0] count_q;
  logic        count_last;
  logic [3:0]  idle_count_q;
  logic [7:0]  busy_first_q;
  logic [3:0]  busy_chain_q;
  logic        busy_q;
  logic        stop_ack_mid_q;
  logic        sector_open_mid_q;
  logic        fanout_empty_mid_q;
  logic        stop_ack_q;
  logic        sector_open_q;
  logic        fanout_empty_q;
  logic        collect_empty_q;
  logic        idle;
  logic        idle_done;
  logic        timeout;
  logic        powered;
  logic        lost;

  logic        isolate_q;
  logic        run_q;
  logic        supply_q;
  logic        first_enable_q;
  logic        stop_req_q;
  logic        sticky_clear_q;
  logic [7:0]  part_isolate_q;
  logic [7:0]  part_rst_n_q;
  logic        pwr_req_q;
  logic        dispatch_enable_q;
  logic        dispatch_stop_q;
  logic        dispatch_clear_q;
  logic        dispatch_run_q;
  logic        on_q;
  logic        off_q;
  logic        drain_timeout_q;
  logic        power_lost_q;

  // Synchronize the power controller and the command request
  det_sync u_sync_pwr_ack (
    .clk      (clk_det),
    .async_in (pwr_ack),
    .sync_out (pwr_ack_det)
  );

  det_sync u_sync_pwr_good (
    .clk      (clk_det),
    .async_in (pwr_good),
    .sync_out (pwr_good_det)
  );

  det_sync u_sync_cmd_request (
    .clk      (clk_det),
    .async_in (cmd_request),
    .sync_out (request_det)
  );

  // Take each command once
  assign cmd_new = request_det && !ack_q;
  assign cmd_take = cmd_new && armed_q;
  assign up_take = cmd_take && !cmd_down;
  assign down_take = cmd_take && cmd_down;

  // Acknowledge without taking a request seen in reset or still high when it ended
  // The acknowledge follows the request in reset, so that a POWER_CMD write never waits for det_rst_n.
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      ack_q <= request_det;
      armed_q <= 1'b0;
    end else begin
      if (cmd_new)
        ack_q <= 1'b1;
      else if (!request_det)
        ack_q <= 1'b0;
      if (!request_det)
        armed_q <= 1'b1;
    end
  end

  assign cmd_ack = ack_q;

  // Load the configuration that came with the command
  // These and the counter are reset although every state loads them before use, because the state
  // logic of the netlist reads them in every state and an unknown value there makes the state unknown.
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      reset_length_q <= 8'd4;
      drain_limit_q <= 16'd0;
    end else begin
      if (up_take && state_q == Off)
        reset_length_q <= (cmd_reset_cycles < 8'd4) ? 8'd4 : cmd_reset_cycles;
      if ((up_take && state_q == Off) || (down_take && state_q == On))
        drain_limit_q <= cmd_drain_timeout;
    end
  end

  // Gather the busy outputs westward, one pair of partitions a cycle
  // Partition 7's busy reaches busy_q six cycles after its pin, inside the 16-cycle drain hold.
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      busy_first_q <= 8'b0;
      busy_chain_q <= 4'b0;
      busy_q <= 1'b0;
    end else begin
      busy_first_q <= part_busy;
      busy_chain_q[3] <= busy_first_q[6] || busy_first_q[7];
      for (int k = 0; k < 3; k++) begin
        busy_chain_q[k] <= busy_first_q[2 * k] || busy_first_q[2 * k + 1] || busy_chain_q[k + 1];
      end
      busy_q <= busy_chain_q[0];
    end
  end

  // Bring the dispatcher's flags west through a register halfway
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      stop_ack_mid_q <= 1'b0;
      sector_open_mid_q <= 1'b0;
      fanout_empty_mid_q <= 1'b1;
      stop_ack_q <= 1'b0;
      sector_open_q <= 1'b0;
      fanout_empty_q <= 1'b1;
    end else begin
      stop_ack_mid_q <= stop_ack;
      sector_open_mid_q <= sector_open;
      fanout_empty_mid_q <= fanout_empty;
      stop_ack_q <= stop_ack_mid_q;
      sector_open_q <= sector_open_mid_q;
      fanout_empty_q <= fanout_empty_mid_q;
    end
  end

  // Register the collector's flag
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      collect_empty_q <= 1'b1;
    else
      collect_empty_q <= collect_empty;
  end

  // Decide the drain over sectors, fan-out, engines and collector
  assign idle = !sector_open_q && fanout_empty_q && !busy_q && collect_empty_q;
  assign idle_done = idle && idle_count_q == 4'd15;
  assign count_last = count_q[19:1] == 19'd0;
  assign timeout = count_last && !idle_done;

  always_ff @(posedge clk_det) begin
    if (state_q != Drain || !idle)
      idle_count_q <= 4'd0;
    else if (!idle_done)
      idle_count_q <= idle_count_q + 4'd1;
  end

  // Step through the power states
  assign powered = state_q == Reset || state_q == Release || state_q == On || state_q == Stop || state_q == Drain;
  assign lost = powered && !pwr_good_det;

  always_comb begin
    state_next = state_q;
    case (state_q)
      Off:
        if (up_take)
          state_next = pwr_ack_det ? Settle : Request;
      Settle:
        if (down_take)
          state_next = Off;
        else if (!pwr_ack_det)
          state_next = Request;
      Request:
        if (down_take)
          state_next = Isolate;
        else if (pwr_ack_det && pwr_good_det)
          state_next = Reset;
      Reset, Release:
        if (lost)
          state_next = Drop;
        else if (down_take)
          state_next = Isolate;
        else if (count_last)
          state_next = (state_q == Reset) ? Release : On;
      On:
        if (lost)
          state_next = Drop;
        else if (down_take)
          state_next = Stop;
      Stop:
        if (lost)
          state_next = Drop;
        else if (stop_ack_q)
          state_next = Drain;
      Drain:
        if (lost)
          state_next = Drop;
        else if (idle_done || timeout)
          state_next = Isolate;
      Isolate:
        state_next = Drop;
      Drop:
        if (!pwr_ack_det)
          state_next = Off;
      default:
        state_next = Off;
    endcase
  end

  always_ff @(posedge clk_det) begin
    if (!reset_n)
      state_q <= Off;
    else
      state_q <= state_next;
  end

  // Count the reset, release and drain lengths
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      count_q <= 20'd0;
    else if (state_next == Reset && state_q != Reset)
      count_q <= {12'd0, reset_length_q};
    else if (state_next == Release && state_q != Release)
      count_q <= 20'd4;
    else if (state_next == Drain && state_q != Drain)
      count_q <= {drain_limit_q, 4'd0};
    else if (!count_last)
      count_q <= count_q - 20'd1;
  end

  // Register the decisions of the next state
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      isolate_q <= 1'b1;
      run_q <= 1'b0;
      supply_q <= 1'b0;
      first_enable_q <= 1'b0;
      stop_req_q <= 1'b0;
      on_q <= 1'b0;
      off_q <= 1'b1;
    end else begin
      isolate_q <= !(state_next == On || state_next == Stop || state_next == Drain);
      run_q <= state_next == Release || state_next == On || state_next == Stop || state_next == Drain;
      supply_q <= !(state_next == Off || state_next == Settle || state_next == Drop);
      first_enable_q <= state_next == On;
      stop_req_q <= state_next == Stop || state_next == Drain;
      on_q <= state_next == On;
      off_q <= state_next == Off;
    end
  end

  // Drive isolation and reset from a register pair beside each partition
  // Every copy is kept, because one isolation register would drive all 552 clamp gates along the whole row.
  // The pair takes a decision register rather than the next-state logic, and a synchronized fall of pwr_good
  // bypasses the decision, so isolation and reset still follow the edge within three cycles.
  for (genvar p = 0; p < 8; p++) begin : g_part
    (* keep *)
    always_ff @(posedge clk_det) begin
      if (!reset_n)
        part_isolate_q[p] <= 1'b1;
      else
        part_isolate_q[p] <= isolate_q || !pwr_good_det;
    end

    (* keep *)
    always_ff @(posedge clk_det) begin
      if (!reset_n)
        part_rst_n_q[p] <= 1'b0;
      else
        part_rst_n_q[p] <= run_q && pwr_good_det;
    end
  end

  // Drive pwr_req one cycle after its decision, in step with isolation
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      pwr_req_q <= 1'b0;
    else
      pwr_req_q <= supply_q;
  end

  assign isolate = part_isolate_q;
  assign part_rst_n = part_rst_n_q;
  assign pwr_req = pwr_req_q || test_mode;

  // Carry the dispatcher's controls east through one register halfway
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      dispatch_enable_q <= 1'b0;
      dispatch_stop_q <= 1'b0;
      dispatch_clear_q <= 1'b0;
      dispatch_run_q <= 1'b0;
    end else begin
      dispatch_enable_q <= first_enable_q;
      dispatch_stop_q <= stop_req_q;
      dispatch_clear_q <= sticky_clear_q;
      dispatch_run_q <= run_q;
    end
  end

  assign first_enable = dispatch_enable_q;
  assign stop_req = dispatch_stop_q;
  assign sticky_clear = dispatch_clear_q;
  assign part_run = dispatch_run_q;

  // Hold the sticky flags until a power-up is taken in OFF
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      drain_timeout_q <= 1'b0;
      power_lost_q <= 1'b0;
      sticky_clear_q <= 1'b0;
    end else begin
      if (state_q == Drain && !lost && timeout)
        drain_timeout_q <= 1'b1;
      else if (up_take && state_q == Off)
        drain_timeout_q <= 1'b0;
      if (lost)
        power_lost_q <= 1'b1;
      else if (up_take && state_q == Off)
        power_lost_q <= 1'b0;
      sticky_clear_q <= up_take && state_q == Off;
    end
  end

  assign status_on = on_q;
  assign status_off = off_q;
  assign status_pwr_req = pwr_req_q;
  assign status_drain_timeout = drain_timeout_q;
  assign status_power_lost = power_lost_q;

endmodule
