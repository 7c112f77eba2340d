// Simulation model of the kit's clock gate
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_q;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK)
      enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
