// Weight SRAM, sector-start load and broadcast merge
module det_weights (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         cfg_valid,
  input  logic [8:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  input  logic         load_request,
  input  logic [4:0]   load_set,
  input  logic         load_taken,
  output logic         load_done,
  output logic [511:0] weights
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_HIGH,
    LOAD_WAIT,
    LOAD_LAST,
    MERGE_WAIT,
    MERGE_WRITE
  } state_t;

  state_t       state;
  logic         word_pending;
  logic [8:0]   word_addr;
  logic [31:0]  word_data;
  logic         word_clk;
  logic [4:0]   set_q;

  logic         merge_start;
  logic         load_start;
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic         low_clk;
  logic         high_clk;
  logic [255:0] weights_low;
  logic [255:0] weights_high;

  // Register the broadcast word until its merge starts
  det_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_addr <= cfg_addr;
    word_data <= cfg_data;
  end

  // Serve a pending merge first, then a load; neither waits more than one operation
  assign merge_start = (state == IDLE) & word_pending;
  assign load_start  = (state == IDLE) & ~word_pending & load_request & ~load_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      word_pending <= 1'b0;
      load_done    <= 1'b0;
    end else begin
      if (cfg_valid && port_reset_n)
        word_pending <= 1'b1;
      else if (merge_start)
        word_pending <= 1'b0;
      if (load_taken)
        load_done <= 1'b0;
      else if (state == LOAD_LAST)
        load_done <= 1'b1;
      case (state)
        IDLE: begin
          if (merge_start)
            state <= MERGE_WAIT;
          else if (load_start)
            state <= LOAD_HIGH;
        end
        LOAD_HIGH:   state <= LOAD_WAIT;
        LOAD_WAIT:   state <= LOAD_LAST;
        LOAD_LAST:   state <= IDLE;
        MERGE_WAIT:  state <= MERGE_WRITE;
        MERGE_WRITE: state <= IDLE;
        default:     state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_start)
      set_q <= load_set;
  end

  // Drive the single port: line 2s then 2s+1 for a load, read then write for a merge
  always_comb begin
    ram_ce   = merge_start | load_start | (state == LOAD_HIGH) | (state == MERGE_WRITE);
    ram_we   = (state == MERGE_WRITE);
    ram_addr = word_addr[8:3];
    if (load_start)
      ram_addr = {load_set, 1'b0};
    else if (state == LOAD_HIGH)
      ram_addr = {set_q, 1'b1};
  end

  // Merge the word into the line just read
  for (genvar k = 0; k < 8; k++) begin : g_merge
    assign ram_wdata[32*k +: 32] = (word_addr[2:0] == 3'(k)) ? word_data : ram_rdata[32*k +: 32];
  end

  // Check that the port serves one access per cycle, and that words come far enough apart
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(merge_start && load_start));
      assert (!((merge_start || load_start) && state != IDLE));
      assert (!(cfg_valid && (word_pending || state == MERGE_WAIT || state == MERGE_WRITE)));
    end
  end

  det_sram_64x256 u_ram (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // Load the two lines of the set into the weight registers
  det_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (state == LOAD_WAIT),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  det_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (state == LOAD_LAST),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    weights_low <= ram_rdata;
  end

  always_ff @(posedge high_clk) begin
    weights_high <= ram_rdata;
  end

  assign weights = {weights_high, weights_low};

endmodule
