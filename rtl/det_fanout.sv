// Sample fan-out to the partitions
module det_fanout (
  input  logic            clk_det,
  input  logic            reset_n,

  input  logic [7:0]      send_valid,
  input  logic [63:0]     send_data,

  output logic [7:0]      part_smp_valid,
  output logic [63:0]     west_smp_data,
  output logic [63:0]     east_smp_data,
  output logic            empty
);

  logic [7:0]      stage_valid_q;
  logic [63:0]     stage_data_q;
  logic [3:0]      west_valid_q;
  logic [63:0]     west_data_q;
  logic [3:0]      east_valid_q;
  logic [63:0]     east_data_q;
  logic            empty_q;

  // Register the beat at the dispatcher
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      stage_valid_q <= 8'b0;
    else
      stage_valid_q <= send_valid;
  end

  always_ff @(posedge clk_det) begin
    stage_data_q <= send_data;
  end

  // Register it again once for each half of the row
  always_ff @(posedge clk_det) begin
    if (!reset_n) begin
      west_valid_q <= 4'b0;
      east_valid_q <= 4'b0;
    end else begin
      west_valid_q <= stage_valid_q[3:0];
      east_valid_q <= stage_valid_q[7:4];
    end
  end

  // Keep both copies through synthesis, since each drives its own half of the row
  (* keep *)
  always_ff @(posedge clk_det) begin
    west_data_q <= stage_data_q;
  end

  (* keep *)
  always_ff @(posedge clk_det) begin
    east_data_q <= stage_data_q;
  end

  assign part_smp_valid = {east_valid_q, west_valid_q};
  assign west_smp_data = west_data_q;
  assign east_smp_data = east_data_q;

  // Report an empty fan-out from a register
  always_ff @(posedge clk_det) begin
    if (!reset_n)
      empty_q <= 1'b1;
    else
      empty_q <= !(|stage_valid_q || |west_valid_q || |east_valid_q);
  end

  assign empty = empty_q;

endmodule
