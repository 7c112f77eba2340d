// Behavioural model of the 64x256 SRAM macro
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic [255:0] last_out;

  // A two-state simulator turns X into a value that may equal the word still expected, so an edge with
  // ce_in low gives the inverse of the last word put out, and X where the simulator has it. The probe
  // is written without $isunknown, which Yosys does not read.
  logic unknown_probe = 1'bx;
  wire  four_state = unknown_probe !== 1'b0 && unknown_probe !== 1'b1;

  // Read, or write and put out the old word, at an enabled edge; lose the read data at any other
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      last_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= four_state ? 'x : ~last_out;
    end
  end

endmodule
