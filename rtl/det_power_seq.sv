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

  output logic        isolate,
  output logic [7:0]  part_rst_n,

  output logic        status_on,
  output logic        status_off,
  output logic        status_pwr_req,
  output logic        status_drain_timeout,
  output logic        status_power_lost
);

  typedef enum logic [3:0] {
    Off,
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
  logic        cmd_wait;
  logic        cmd_take;
  logic        up_take;
  logic        down_take;

  logic [7:0]  reset_length_q;
  logic [15:0] drain_limit_q;
  logic [19:0] count_q;
  logic        count_last;
  logic [3:0]  idle_count_q;
  logic [7:0]  busy_q;
  logic        idle;
  logic        idle_done;
  logic        timeout;
  logic        powered;
  logic        lost;

  logic        isolate_q;
  logic [7:0]  part_rst_n_q;
  logic        run_next;
  logic        pwr_req_q;
  logic        first_enable_q;
  logic        stop_req_q;
  logic        sticky_clear_q;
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

  // Take each command once, holding a power-up in OFF until pwr_ack is low
  assign cmd_new = request_det && !ack_q;
  assign cmd_wait = !cmd_down && state_q == Off && pwr_ack_det;
  assign cmd_take = cmd_new && armed_q && !cmd_wait;
  assign up_take = cmd_take && !cmd_down;
  assign down_take = cmd_take && cmd_down;

  // Acknowledge without taking a request that was already high when the reset ended
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      ack_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      if (cmd_new && (!armed_q || !cmd_wait))
        ack_q <= 1'b1;
      else if (!request_det)
        ack_q <= 1'b0;
      if (!request_det)
        armed_q <= 1'b1;
    end
  end

  assign cmd_ack = ack_q;

  // Load the configuration that came with the command
  always_ff @(posedge clk_det) begin
    if (up_take && state_q == Off)
      reset_length_q <= (cmd_reset_cycles < 8'd4) ? 8'd4 : cmd_reset_cycles;
    if ((up_take && state_q == Off) || (down_take && state_q == On))
      drain_limit_q <= cmd_drain_timeout;
  end

  // Register the busy outputs of the partitions
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      busy_q <= 8'b0;
    else
      busy_q <= part_busy;
  end

  // Decide the drain over sectors, fan-out, engines and collector
  assign idle = !sector_open && fanout_empty && !(|busy_q) && collect_empty;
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
        else if (stop_ack)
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
    if (state_next == Reset && state_q != Reset)
      count_q <= {12'd0, reset_length_q};
    else if (state_next == Release && state_q != Release)
      count_q <= 20'd4;
    else if (state_next == Drain && state_q != Drain)
      count_q <= {drain_limit_q, 4'd0};
    else if (!count_last)
      count_q <= count_q - 20'd1;
  end

  // Drive isolation, partition resets and pwr_req from registers
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      isolate_q <= 1'b1;
      pwr_req_q <= 1'b0;
      first_enable_q <= 1'b0;
      stop_req_q <= 1'b0;
      on_q <= 1'b0;
      off_q <= 1'b1;
    end else begin
      isolate_q <= !(state_next == On || state_next == Stop || state_next == Drain);
      pwr_req_q <= !(state_next == Off || state_next == Drop);
      first_enable_q <= state_next == On;
      stop_req_q <= state_next == Stop || state_next == Drain;
      on_q <= state_next == On;
      off_q <= state_next == Off;
    end
  end

  // Keep one reset register for each partition through synthesis
  assign run_next = state_next == Release || state_next == On || state_next == Stop || state_next == Drain;

  for (genvar p = 0; p < 8; p++) begin : g_part_rst_n
    (* keep *)
    always_ff @(posedge clk_det) begin
      if (!reset_n)
        part_rst_n_q[p] <= 1'b0;
      else
        part_rst_n_q[p] <= run_next;
    end
  end

  assign isolate = isolate_q;
  assign part_rst_n = part_rst_n_q;
  assign pwr_req = pwr_req_q || test_mode;
  assign first_enable = first_enable_q;
  assign stop_req = stop_req_q;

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

  assign sticky_clear = sticky_clear_q;
  assign status_on = on_q;
  assign status_off = off_q;
  assign status_pwr_req = pwr_req_q;
  assign status_drain_timeout = drain_timeout_q;
  assign status_power_lost = power_lost_q;

endmodule
