// LLR collector
module det_collect (
  input  logic             clk_det,
  input  logic             reset_n,

  input  logic [7:0]       part_rst_n,
  input  logic [7:0]       part_llr_valid,
  input  logic [7:0][63:0] part_llr_data,
  output logic [7:0]       part_llr_ready,

  output logic             llr_valid,
  input  logic             llr_ready,
  output logic [63:0]      llr_data,

  output logic             empty
);

  logic [7:0]       first_valid_q;
  logic [63:0]      first_data_q [8];
  logic [7:0]       ready_q;

  logic [63:0]      skid_q [8][4];
  logic [1:0]       write_ptr_q [8];
  logic [1:0]       read_ptr_q [8];
  logic [2:0]       count_q [8];
  logic [63:0]      skid_head [8];
  logic [7:0]       skid_request;
  logic [7:0]       skid_pop;

  logic [1:0]       half_valid_q;
  logic [63:0]      half_data_q [2];
  logic [1:0]       half_last_q [2];
  logic [1:0]       half_load;
  logic [1:0]       half_found;
  logic [1:0]       half_index [2];
  logic [63:0]      half_data_next [2];

  logic [1:0]       mid_valid_q;
  logic [63:0]      mid_data_q [2];
  logic [1:0]       mid_spare_valid_q;
  logic [63:0]      mid_spare_data_q [2];
  logic [1:0]       mid_in;
  logic [1:0]       mid_take;

  logic             last_east_q;
  logic [1:0]       merge_grant;
  logic             merge_valid;
  logic [63:0]      merge_data;

  logic             out_valid_q;
  logic [63:0]      out_data_q;
  logic             out_spare_valid_q;
  logic [63:0]      out_spare_data_q;
  logic             out_take;

  logic [7:0]       part_held;
  logic [3:0]       held_q;

  // Register each clamped partition output
  always_ff @(posedge clk_det) begin
    for (int p = 0; p < 8; p++) begin
      if (!reset_n || !part_rst_n[p])
        first_valid_q[p] <= 1'b0;
      else
        first_valid_q[p] <= part_llr_valid[p] && ready_q[p];
      first_data_q[p] <= part_llr_data[p];
    end
  end

  // Grant ready while the skid can take every beat in flight
  always_ff @(posedge clk_det) begin
    for (int p = 0; p < 8; p++) begin
      if (!reset_n || !part_rst_n[p])
        ready_q[p] <= 1'b0;
      else
        ready_q[p] <= ({1'b0, count_q[p]} + {3'b0, first_valid_q[p]} + {3'b0, ready_q[p]}) <= 4'd3;
    end
  end

  assign part_llr_ready = ready_q;

  // Keep four beats per partition
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      skid_head[p] = skid_q[p][read_ptr_q[p]];
      skid_request[p] = count_q[p] != 3'd0;
    end
  end

  always_ff @(posedge clk_det) begin
    for (int p = 0; p < 8; p++) begin
      if (!reset_n || !part_rst_n[p]) begin
        write_ptr_q[p] <= 2'd0;
        read_ptr_q[p] <= 2'd0;
        count_q[p] <= 3'd0;
      end else begin
        if (first_valid_q[p])
          write_ptr_q[p] <= write_ptr_q[p] + 2'd1;
        if (skid_pop[p])
          read_ptr_q[p] <= read_ptr_q[p] + 2'd1;
        count_q[p] <= count_q[p] + {2'b0, first_valid_q[p]} - {2'b0, skid_pop[p]};
      end
    end
  end

  always_ff @(posedge clk_det) begin
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 4; i++) begin
        if (first_valid_q[p] && write_ptr_q[p] == 2'(i))
          skid_q[p][i] <= first_data_q[p];
      end
    end
  end

  // Merge partitions 0 to 3 and 4 to 7 round-robin
  always_comb begin
    skid_pop = 8'b0;
    for (int h = 0; h < 2; h++) begin
      half_load[h] = !half_valid_q[h] || !mid_spare_valid_q[h];
      half_found[h] = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        half_index[h] = half_last_q[h] + 2'(k);
        if (!half_found[h] && skid_request[4 * h + int'(half_index[h])]) begin
          skid_pop[4 * h + int'(half_index[h])] = half_load[h];
          half_found[h] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_data_next[h] = 64'b0;
      for (int i = 0; i < 4; i++) begin
        if (skid_pop[4 * h + i])
          half_data_next[h] = half_data_next[h] | skid_head[4 * h + i];
      end
    end
  end

  always_ff @(posedge clk_det) begin
    for (int h = 0; h < 2; h++) begin
      if (!reset_n)
        half_valid_q[h] <= 1'b0;
      else if (half_load[h])
        half_valid_q[h] <= |skid_request[4 * h +: 4];
      if (half_load[h])
        half_data_q[h] <= half_data_next[h];
      for (int i = 0; i < 4; i++) begin
        if (!reset_n)
          half_last_q[h] <= 2'd3;
        else if (skid_pop[4 * h + i])
          half_last_q[h] <= 2'(i);
      end
    end
  end

  // Pass each half through a skid register toward the centre
  assign mid_in = half_valid_q & ~mid_spare_valid_q;
  assign mid_take = ~mid_valid_q | merge_grant;

  always_ff @(posedge clk_det) begin
    for (int h = 0; h < 2; h++) begin
      if (!reset_n) begin
        mid_valid_q[h] <= 1'b0;
        mid_spare_valid_q[h] <= 1'b0;
      end else begin
        if (mid_take[h])
          mid_valid_q[h] <= mid_spare_valid_q[h] || mid_in[h];
        mid_spare_valid_q[h] <= !mid_take[h] && (mid_spare_valid_q[h] || mid_in[h]);
      end
      if (mid_take[h])
        mid_data_q[h] <= mid_spare_valid_q[h] ? mid_spare_data_q[h] : half_data_q[h];
      if (!mid_spare_valid_q[h])
        mid_spare_data_q[h] <= half_data_q[h];
    end
  end

  // Merge the halves, alternating while both have a beat
  assign merge_grant[0] = !out_spare_valid_q && mid_valid_q[0] && (!mid_valid_q[1] || last_east_q);
  assign merge_grant[1] = !out_spare_valid_q && mid_valid_q[1] && (!mid_valid_q[0] || !last_east_q);
  assign merge_valid = |merge_grant;
  assign merge_data = merge_grant[1] ? mid_data_q[1] : mid_data_q[0];

  always_ff @(posedge clk_det) begin
    if (!reset_n)
      last_east_q <= 1'b0;
    else if (merge_valid)
      last_east_q <= merge_grant[1];
  end

  // Drive the LLR stream from a register with a spare entry behind it
  assign out_take = !out_valid_q || llr_ready;

  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_spare_valid_q <= 1'b0;
    end else begin
      if (out_take)
        out_valid_q <= out_spare_valid_q || merge_valid;
      out_spare_valid_q <= !out_take && (out_spare_valid_q || merge_valid);
    end
    if (out_take)
      out_data_q <= out_spare_valid_q ? out_spare_data_q : merge_data;
    if (!out_spare_valid_q)
      out_spare_data_q <= merge_data;
  end

  // Drop valid in the first cycle of a reset too, before the valid register has cleared
  assign llr_valid = out_valid_q && reset_n;
  assign llr_data = out_data_q;

  // Gather held beats westward, one pair of partitions a cycle
  // Each merge stage joins the chain beside the pair nearest to it. Partition 7's beats reach the end of the
  // chain four cycles later, inside the sequencer's 16-cycle drain hold.
  assign part_held = first_valid_q | skid_request;

  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      held_q <= 4'b0;
    end else begin
      held_q[3] <= part_held[6] || part_held[7];
      held_q[2] <= held_q[3] || part_held[4] || part_held[5] || half_valid_q[1] || mid_valid_q[1] || mid_spare_valid_q[1];
      held_q[1] <= held_q[2] || part_held[2] || part_held[3] || half_valid_q[0] || mid_valid_q[0] || mid_spare_valid_q[0]
                   || out_valid_q || out_spare_valid_q;
      held_q[0] <= held_q[1] || part_held[0] || part_held[1];
    end
  end

  assign empty = !held_q[0];

endmodule
