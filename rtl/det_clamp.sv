// Isolation clamps on one partition's outputs
module det_clamp (
  input  logic        clamp_enable,

  input  logic        part_llr_valid,
  input  logic [63:0] part_llr_data,
  input  logic        part_smp_credit,
  input  logic        part_busy,
  input  logic [1:0]  part_scan_out,

  output logic        llr_valid,
  output logic [63:0] llr_data,
  output logic        smp_credit,
  output logic        busy,
  output logic [1:0]  scan_out
);

  logic clamp_open;

  assign clamp_open = !clamp_enable;

  // Force every output to 0 while the clamp is enabled
  AND2x2_ASAP7_75t_R u_and_llr_valid (
    .A (part_llr_valid),
    .B (clamp_open),
    .Y (llr_valid)
  );

  for (genvar i = 0; i < 64; i++) begin : g_llr_data
    AND2x2_ASAP7_75t_R u_and (
      .A (part_llr_data[i]),
      .B (clamp_open),
      .Y (llr_data[i])
    );
  end

  AND2x2_ASAP7_75t_R u_and_smp_credit (
    .A (part_smp_credit),
    .B (clamp_open),
    .Y (smp_credit)
  );

  AND2x2_ASAP7_75t_R u_and_busy (
    .A (part_busy),
    .B (clamp_open),
    .Y (busy)
  );

  for (genvar i = 0; i < 2; i++) begin : g_scan_out
    AND2x2_ASAP7_75t_R u_and (
      .A (part_scan_out[i]),
      .B (clamp_open),
      .Y (scan_out[i])
    );
  end

endmodule
