// Window slots and SRAM schedule
module det_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        advance,

  input  logic        net_write,
  input  logic [6:0]  net_index,
  input  logic        net_first,
  input  logic        net_last,
  input  logic [13:0] net_tag,
  output logic [1:0]  net_sram,
  output logic        window_free,

  output logic        wu_read,
  output logic [1:0]  wu_sram,
  output logic [6:0]  wu_addr,
  output logic        fw_read,
  output logic [1:0]  fw_sram,
  output logic [6:0]  fw_addr,
  output logic        bw_read,
  output logic [1:0]  bw_sram,
  output logic [6:0]  bw_addr,

  output logic        wu_step,
  output logic        wu_load,
  output logic        wu_keep,
  output logic [3:0]  wu_data_select,
  output logic        fw_step,
  output logic        fw_load,
  output logic [3:0]  fw_data_select,
  output logic [6:0]  fw_alpha_addr,
  output logic        fw_alpha_sram,
  output logic        bw_step,
  output logic        bw_load,
  output logic        bw_keep,
  output logic        bw_zero_seed,
  output logic [3:0]  bw_data_select,
  output logic [6:0]  bw_alpha_addr,
  output logic        bw_alpha_sram,

  output logic [13:0] bw_tag,
  output logic        bw_first,
  output logic        bw_last,
  output logic [6:0]  bw_last_index,

  output logic        busy
);

  // Window metadata, indexed by window number mod 4
  logic [13:0] tag_table [4];
  logic [3:0]  first_table;
  logic [3:0]  last_table;
  logic [6:0]  last_index_table [4];
  logic [3:0]  window_busy;
  logic [3:0]  window_complete;
  logic [1:0]  write_window;
  logic [1:0]  next_window;

  // Slot state
  logic        slot_run;
  logic [6:0]  slot_cycle;
  logic        wu_valid;
  logic        fw_valid;
  logic        bw_valid;
  logic [1:0]  wu_window;
  logic [1:0]  fw_window;
  logic [1:0]  bw_window;

  logic        window_end;
  logic        next_complete;
  logic        previous_last;
  logic        fw_last;
  logic        wu_hold;
  logic        slot_end;
  logic        slot_start;

  assign net_sram    = write_window;
  assign window_free = ~window_busy[write_window];
  assign window_end  = net_write & ((net_index == 7'd127) | net_last);

  // Decide the slot start: a complete window, a bubble behind a sector's last window, or a held warm-up
  // The warm-up unit keeps the next sector's first window while its second is incomplete, so that the
  // previous sector's last window can leave the forward unit. The first window must stay in the warm-up
  // unit until the second one enters it, because its backward pass starts from that warm-up.
  assign next_complete = window_complete[next_window] | (window_end & (write_window == next_window));
  assign previous_last = last_table[next_window - 2'd1];
  assign fw_last       = fw_valid & last_table[fw_window];
  assign wu_hold       = ~next_complete & ~previous_last & wu_valid & fw_last;
  assign slot_end      = ~slot_run | (slot_cycle == 7'd127);
  assign slot_start    = advance & slot_end & (next_complete | (previous_last & (wu_valid | fw_valid)) | wu_hold);

  // Record the network's writes
  always_ff @(posedge clk) begin
    if (net_write && net_index == 7'd0) begin
      tag_table[write_window]   <= net_tag;
      first_table[write_window] <= net_first;
    end
    if (window_end)
      last_index_table[write_window] <= net_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_window    <= '0;
      next_window     <= '0;
      window_busy     <= '0;
      window_complete <= '0;
      last_table      <= '0;
      slot_run        <= 1'b0;
      slot_cycle      <= '0;
      wu_valid        <= 1'b0;
      fw_valid        <= 1'b0;
      bw_valid        <= 1'b0;
    end else begin
      if (net_write && net_index == 7'd0)
        window_busy[write_window] <= 1'b1;
      if (window_end) begin
        window_complete[write_window] <= 1'b1;
        last_table[write_window]      <= net_last;
        write_window                  <= write_window + 2'd1;
      end

      if (advance) begin
        // Free the SRAM after the backward unit's last read
        if (bw_read && slot_cycle == 7'd127)
          window_busy[bw_window] <= 1'b0;

        if (slot_start) begin
          slot_run   <= 1'b1;
          slot_cycle <= '0;
          bw_valid   <= fw_valid;
          bw_window  <= fw_window;
          if (wu_hold) begin
            fw_valid <= 1'b0;
          end else begin
            wu_valid  <= next_complete;
            fw_valid  <= wu_valid;
            fw_window <= wu_window;
          end
          if (next_complete) begin
            wu_window                    <= next_window;
            next_window                  <= next_window + 2'd1;
            window_complete[next_window] <= 1'b0;
          end
        end else if (slot_end) begin
          slot_run <= 1'b0;
          bw_valid <= 1'b0;
        end else begin
          slot_cycle <= slot_cycle + 7'd1;
        end
      end
    end
  end

  // Issue each unit's branch-metric read at its offset within the slot
  assign wu_read = slot_run & wu_valid;
  assign wu_sram = wu_window;
  assign wu_addr = ~slot_cycle;
  assign fw_read = slot_run & fw_valid;
  assign fw_sram = fw_window;
  assign fw_addr = slot_cycle;
  assign bw_read = slot_run & bw_valid;
  assign bw_sram = bw_window;
  assign bw_addr = ~slot_cycle;

  assign bw_tag        = tag_table[bw_window];
  assign bw_first      = first_table[bw_window];
  assign bw_last       = last_table[bw_window];
  assign bw_last_index = last_index_table[bw_window];

  // Carry each read two cycles to the step that uses its data
  logic       wu_step_1;
  logic       wu_load_1;
  logic       wu_keep_1;
  logic [1:0] wu_sram_1;
  logic       fw_step_1;
  logic       fw_load_1;
  logic [1:0] fw_sram_1;
  logic [6:0] fw_cycle_1;
  logic [6:0] fw_cycle_2;
  logic       bw_step_1;
  logic       bw_load_1;
  logic       bw_keep_1;
  logic       bw_zero_1;
  logic [1:0] bw_sram_1;
  logic [6:0] bw_cycle_1;
  logic [6:0] bw_cycle_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wu_step_1 <= 1'b0;
      wu_step   <= 1'b0;
      fw_step_1 <= 1'b0;
      fw_step   <= 1'b0;
      bw_step_1 <= 1'b0;
      bw_step   <= 1'b0;
    end else if (advance) begin
      wu_step_1 <= wu_read;
      wu_step   <= wu_step_1;
      fw_step_1 <= fw_read;
      fw_step   <= fw_step_1;
      bw_step_1 <= bw_read;
      bw_step   <= bw_step_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wu_load_1    <= (slot_cycle == 7'd0);
      wu_keep_1    <= (~slot_cycle <= last_index_table[wu_window]);
      wu_sram_1    <= wu_window;
      wu_load      <= wu_load_1;
      wu_keep      <= wu_keep_1;
      wu_data_select <= 4'd1 << wu_sram_1;

      fw_load_1     <= (slot_cycle == 7'd0) & first_table[fw_window];
      fw_sram_1     <= fw_window;
      fw_cycle_1    <= slot_cycle;
      fw_load       <= fw_load_1;
      fw_data_select <= 4'd1 << fw_sram_1;
      fw_alpha_sram  <= fw_sram_1[0];
      fw_cycle_2    <= fw_cycle_1;

      bw_load_1     <= (slot_cycle == 7'd0);
      bw_keep_1     <= (~slot_cycle <= last_index_table[bw_window]);
      bw_zero_1     <= last_table[bw_window];
      bw_sram_1     <= bw_window;
      bw_cycle_1    <= slot_cycle;
      bw_load       <= bw_load_1;
      bw_keep       <= bw_keep_1;
      bw_zero_seed  <= bw_zero_1;
      bw_data_select <= 4'd1 << bw_sram_1;
      bw_alpha_sram  <= bw_sram_1[0];
      bw_cycle_2    <= bw_cycle_1;
    end
  end

  // Write forward metrics and read them back for the backward step at offset c + 2
  assign fw_alpha_addr = fw_cycle_2;
  assign bw_alpha_addr = ~bw_cycle_2;

  assign busy = wu_valid | fw_valid | bw_valid | (window_busy != 4'd0)
              | wu_step_1 | wu_step | fw_step_1 | fw_step | bw_step_1 | bw_step;

endmodule
