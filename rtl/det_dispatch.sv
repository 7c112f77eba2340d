// Sector dispatcher
module det_dispatch (
  input  logic            clk_det,
  input  logic            reset_n,

  input  logic            smp_valid,
  output logic            smp_ready,
  input  logic [63:0]     smp_data,

  input  logic            part_run,
  input  logic [7:0]      part_credit,

  input  logic            first_enable,
  input  logic            stop_req,
  output logic            stop_ack,
  input  logic            sticky_clear,
  output logic            discard_flag,
  output logic            sector_open,

  output logic [7:0]      send_valid,
  output logic [63:0]     send_data
);

  logic            ready_q;
  logic            head_valid_q;
  logic [63:0]     head_data_q;
  logic            spare_valid_q;
  logic [63:0]     spare_data_q;
  logic            in_fire;
  logic            take_head;
  logic            spare_valid_next;

  logic            first_enable_q;
  logic            stop_ack_q;
  logic            run_q;
  logic            discard_q;

  logic [7:0]      open_q;
  logic            sector_open_q;
  logic [13:0]     tag_q [8];
  logic [4:0]      credit_q [8];
  logic [7:0]      credit_first_q;
  logic [7:0]      credit_in_q;

  logic [13:0]     head_tag;
  logic            head_first;
  logic            head_last;
  logic [7:0]      tag_match;
  logic            tag_open;
  logic [7:0]      lowest_free;
  logic            any_free;
  logic [7:0]      credit_available;
  logic [7:0]      target;
  logic            discard;
  logic            send;
  logic            pop;

  assign head_tag = head_data_q[61:48];
  assign head_first = head_data_q[62];
  assign head_last = head_data_q[63];

  // Compare the head tag with every open sector
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      tag_match[e] = open_q[e] && (tag_q[e] == head_tag);
    end
  end

  assign tag_open = |tag_match;

  // Pick the lowest-numbered engine with no open sector
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      lowest_free[e] = !open_q[e];
      for (int j = 0; j < e; j++) begin
        if (!open_q[j])
          lowest_free[e] = 1'b0;
      end
    end
  end

  assign any_free = !(&open_q);

  // Apply the assignment and discard rules to the head beat
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      credit_available[e] = |credit_q[e];
    end
  end

  assign target = head_first ? lowest_free : tag_match;
  assign discard = head_valid_q && (head_first ? (!first_enable_q || tag_open || !any_free) : !tag_open);
  assign send = head_valid_q && !discard && |(target & credit_available);
  assign pop = send || discard;

  assign send_valid = send ? target : 8'b0;
  assign send_data = head_data_q;

  // Move beats through the input skid buffer
  assign in_fire = smp_valid && smp_ready;
  assign take_head = !head_valid_q || pop;
  assign spare_valid_next = !take_head && (spare_valid_q || in_fire);

  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (take_head)
        head_valid_q <= spare_valid_q || in_fire;
      spare_valid_q <= spare_valid_next;
      ready_q <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk_det) begin
    if (take_head)
      head_data_q <= spare_valid_q ? spare_data_q : smp_data;
    if (!spare_valid_q)
      spare_data_q <= smp_data;
  end

  // Drop ready in the first cycle of a reset too, before the ready register has cleared
  assign smp_ready = ready_q && reset_n;

  // Take the stop request, the detector state and the partitions' reset
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      first_enable_q <= 1'b0;
      stop_ack_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      first_enable_q <= first_enable && !stop_req;
      stop_ack_q <= stop_req;
      run_q <= part_run;
    end
  end

  assign stop_ack = stop_ack_q;

  // Open and close sectors
  always_ff @(posedge clk_det) begin
    for (int e = 0; e < 8; e++) begin
      if (!reset_n || !run_q)
        open_q[e] <= 1'b0;
      else if (send && target[e] && head_first && !head_last)
        open_q[e] <= 1'b1;
      else if (send && target[e] && !head_first && head_last)
        open_q[e] <= 1'b0;
      if (send && target[e] && head_first)
        tag_q[e] <= head_tag;
    end
  end

  // Report open sectors from a register
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      sector_open_q <= 1'b0;
    else
      sector_open_q <= |open_q;
  end

  assign sector_open = sector_open_q;

  // Bring each engine's credits to the counters through a register beside its partition and one halfway
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      credit_first_q <= 8'b0;
      credit_in_q <= 8'b0;
    end else begin
      credit_first_q <= part_credit;
      credit_in_q <= credit_first_q;
    end
  end

  // Count credits per engine
  always_ff @(posedge clk_det) begin
    for (int e = 0; e < 8; e++) begin
      if (!reset_n || !run_q)
        credit_q[e] <= 5'd16;
      else
        credit_q[e] <= credit_q[e] - {4'b0, send_valid[e]} + {4'b0, credit_in_q[e]};
    end
  end

  // Hold the sticky discard flag
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      discard_q <= 1'b0;
    else if (discard)
      discard_q <= 1'b1;
    else if (sticky_clear)
      discard_q <= 1'b0;
  end

  assign discard_flag = discard_q;

endmodule
