// Weight word bridge and broadcast
module det_weight_bridge (
  input  logic             hclk,
  input  logic             hreset_n,
  input  logic             word_write,
  input  logic [8:0]       word_index,
  input  logic [31:0]      word_data,
  output logic             word_busy,

  input  logic             clk_det,
  input  logic             reset_n,
  output logic [3:0]       cfg_valid,
  output logic [3:0][8:0]  cfg_addr,
  output logic [3:0][31:0] cfg_data
);

  logic             request_q;
  logic [8:0]       index_q;
  logic [31:0]      data_q;
  logic             ack_hclk;

  logic             request_det;
  logic             ack_q;
  logic [3:0]       gap_q;
  logic             take;
  logic             word_valid_q;
  logic [8:0]       word_addr_q;
  logic [31:0]      word_data_q;
  logic [3:0]       cfg_valid_q;
  logic [3:0][8:0]  cfg_addr_q;
  logic [3:0][31:0] cfg_data_q;

  // Hold the word and raise the request on hclk
  always_ff @(posedge hclk) begin
    if (!hreset_n)
      request_q <= 1'b0;
    else if (word_write)
      request_q <= 1'b1;
    else if (ack_hclk)
      request_q <= 1'b0;
  end

  // Keep the word registers out of reset, because clk_det may be sampling them
  always_ff @(posedge hclk) begin
    if (word_write) begin
      index_q <= word_index;
      data_q <= word_data;
    end
  end

  det_sync u_sync_weight_ack (
    .clk      (hclk),
    .async_in (ack_q),
    .sync_out (ack_hclk)
  );

  assign word_busy = request_q || ack_hclk;

  // Take each request on clk_det, at least 16 cycles after the previous word
  det_sync u_sync_weight_req (
    .clk      (clk_det),
    .async_in (request_q),
    .sync_out (request_det)
  );

  assign take = request_det && !ack_q && gap_q == 4'd0;

  // Acknowledge a word found in reset without taking it, so that a weight write never waits for det_rst_n
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      ack_q <= request_det;
      gap_q <= 4'd0;
      word_valid_q <= 1'b0;
    end else begin
      if (take)
        ack_q <= 1'b1;
      else if (!request_det)
        ack_q <= 1'b0;
      if (take)
        gap_q <= 4'd15;
      else if (gap_q != 4'd0)
        gap_q <= gap_q - 4'd1;
      word_valid_q <= take;
    end
  end

  always_ff @(posedge clk_det) begin
    if (take) begin
      word_addr_q <= index_q;
      word_data_q <= data_q;
    end
  end

  // Broadcast along the row through a register beside each pair of partitions
  // Pair k takes a word k cycles after pair 0, and every pair still sees the words 16 cycles apart.
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      cfg_valid_q <= 4'b0;
    else
      cfg_valid_q <= {cfg_valid_q[2:0], word_valid_q};
  end

  always_ff @(posedge clk_det) begin
    cfg_addr_q <= {cfg_addr_q[2:0], word_addr_q};
    cfg_data_q <= {cfg_data_q[2:0], word_data_q};
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;

endmodule
