// Carpinus-DET top-level testbench
`timescale 1ns/1ps

module carpinus_det_tb;

  // Register map
  localparam logic [11:0] ID_ADDR            = 12'h000;
  localparam logic [11:0] POWER_CMD_ADDR     = 12'h004;
  localparam logic [11:0] STATUS_ADDR        = 12'h008;
  localparam logic [11:0] RESET_CYCLES_ADDR  = 12'h00C;
  localparam logic [11:0] DRAIN_TIMEOUT_ADDR = 12'h010;
  localparam logic [11:0] WEIGHT_ADDR        = 12'h800;
  localparam logic [31:0] ID_VALUE           = 32'h4344_0100;
  localparam logic [31:0] CMD_UP             = 32'h1;
  localparam logic [31:0] CMD_DOWN           = 32'h2;

  // STATUS fields
  localparam int ST_ON            = 0;
  localparam int ST_OFF           = 1;
  localparam int ST_CMD_PENDING   = 2;
  localparam int ST_PWR_REQ       = 3;
  localparam int ST_DRAIN_TIMEOUT = 8;
  localparam int ST_POWER_LOST    = 9;
  localparam int ST_DISCARD       = 10;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_070F;

  // Bench sizes
  localparam int MAX_BEATS     = 1 << 17;
  localparam int MAX_SECTORS   = 256;
  localparam int MAX_INSTANCES = 1 << 13;
  localparam int TAGS          = 1 << 14;
  localparam int ENGINES       = 8;
  localparam int LANES         = 9;
  localparam int LANE_DEPTH    = 64;
  localparam int DIRECT_DEPTH  = 64;
  localparam int PERIOD_CYCLES = 36096;

  // How the LLRs of one sector are judged
  localparam int WHOLE         = 0;
  localparam int WHOLE_OR_NONE = 1;
  localparam int MAY_CUT       = 2;

  // What the bench knows of the dispatcher's state
  localparam int DET_OFF    = 0;
  localparam int DET_ON     = 1;
  localparam int DET_UNSURE = 2;

  // LLR ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_PERIOD = 4;

  // Run identity and cycle count
  string  test_name = "workload";
  int     run_seed = 1;
  longint cycle = 0;
  longint last_progress = 0;
  bit     failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d, %.1f ns)", reason, test_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string either(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void note(string text);
    $display("[%10.1f ns] %s", $realtime, text);
  endfunction

  function automatic int unsigned text_hash(string text);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < text.len(); i++) hash = (hash ^ 32'(text[i])) * 32'd16777619;
    return hash;
  endfunction

  // Clocks
  logic clk_det = 1'b0;
  logic hclk = 1'b0;
  real  det_period_ns = 1.111;
  real  hclk_phase_ns = 0.0;
  real  hclk_stretch_ns = 0.0;

  initial begin : clk_det_source
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", det_period_ns)) det_period_ns = 1.111;
    high_ns = $floor(det_period_ns * 500.0) / 1000.0;
    low_ns = det_period_ns - high_ns;
    #0.3;
    forever begin
      clk_det = 1'b1;
      #(high_ns);
      clk_det = 1'b0;
      #(low_ns);
    end
  end

  // Start hclk at a phase that depends on the run, and let a test shift it
  initial begin : hclk_source
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    hclk_phase_ns = real'((text_hash(name) + 32'(seed) * 32'd7919) % 32'd2000) / 1000.0;
    #(0.3 + hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #(1.0 + hclk_stretch_ns);
      hclk_stretch_ns = 0.0;
    end
  end

  always @(posedge clk_det) cycle <= cycle + 1;

  // Design ports
  logic        det_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [63:0] smp_data = '0;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [63:0] llr_data;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        pwr_req;
  logic        pwr_ack = 1'b0;
  logic        pwr_good = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  // Bus ready comes from another slave while that slave is in its data phase
  logic other_data_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = other_data_phase ? other_ready : ahb_hreadyout;

  carpinus_det dut (
    .clk_det       (clk_det),
    .det_rst_n     (det_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pwr_req       (pwr_req),
    .pwr_ack       (pwr_ack),
    .pwr_good      (pwr_good),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Random streams: 0 tests, 1 source, 2 sink
  logic [63:0] random_state [3];

  function automatic int unsigned random_next(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % 32'(limit));
  endfunction

  // Test cases
  logic [63:0] sample_mem [MAX_BEATS];
  logic [63:0] llr_mem [MAX_BEATS];
  logic [31:0] weight_mem [512];
  logic [31:0] patch_mem [2];
  logic [31:0] sector_mem [1 + 4 * MAX_SECTORS];
  int sector_count = 0;
  int lib_tag [MAX_SECTORS];
  int lib_beats [MAX_SECTORS];
  int lib_offset [MAX_SECTORS];
  int lib_patched [MAX_SECTORS];
  int lib_last_inst [MAX_SECTORS];
  int lib_other_next [MAX_SECTORS];
  int patch_index = 0;
  logic [31:0] patch_value = '0;

  function automatic int lib_set(int lib);
    return lib_tag[lib] & 31;
  endfunction

  // Sectors in flight and their LLR checks
  int     inst_lib [MAX_INSTANCES];
  int     inst_mode [MAX_INSTANCES];
  int     inst_data_lib [MAX_INSTANCES];
  int     inst_other_lib [MAX_INSTANCES];
  int     inst_got [MAX_INSTANCES];
  int     inst_sent [MAX_INSTANCES];
  bit     inst_closed [MAX_INSTANCES];
  longint inst_stop [MAX_INSTANCES];
  longint inst_first_cycle [MAX_INSTANCES];
  longint inst_first_count [MAX_INSTANCES];
  real    inst_first_ns [MAX_INSTANCES];
  longint inst_last_cycle [MAX_INSTANCES];
  longint inst_first_sample [MAX_INSTANCES];
  longint inst_last_sample [MAX_INSTANCES];
  real    inst_last_ns [MAX_INSTANCES];
  int     tag_inst [TAGS];
  int     inst_count = 0;
  int     pending_whole = 0;
  longint llr_beats = 0;
  longint sectors_whole = 0;
  longint sectors_cut = 0;
  longint sectors_refused = 0;

  function automatic int new_instance(int lib, int mode);
    int i;
    int tag;
    if (inst_count >= MAX_INSTANCES) fail("bench: too many sectors in one run");
    i = inst_count;
    inst_count++;
    tag = lib_tag[lib];
    if (tag_inst[tag] >= 0) fail($sformatf("bench: tag %0d reused before the LLRs of its previous sector were complete", tag));
    inst_lib[i] = lib;
    inst_mode[i] = mode;
    inst_data_lib[i] = lib;
    inst_other_lib[i] = lib_other_next[lib];
    lib_other_next[lib] = -1;
    inst_got[i] = 0;
    inst_sent[i] = 0;
    inst_closed[i] = 1'b0;
    inst_stop[i] = 0;
    inst_first_cycle[i] = -1;
    inst_first_count[i] = 0;
    inst_first_ns[i] = 0.0;
    inst_last_cycle[i] = -1;
    inst_first_sample[i] = -1;
    inst_last_sample[i] = -1;
    inst_last_ns[i] = 0.0;
    tag_inst[tag] = i;
    lib_last_inst[lib] = i;
    if (mode == WHOLE) pending_whole++;
    return i;
  endfunction

  function automatic void close_instance(int i);
    if (inst_closed[i]) return;
    inst_closed[i] = 1'b1;
    if (tag_inst[lib_tag[inst_lib[i]]] == i) tag_inst[lib_tag[inst_lib[i]]] = -1;
    if (inst_mode[i] == WHOLE) pending_whole--;
  endfunction

  // Round-robin merging gives each engine one of every eight output beats while all of them hold LLR beats.
  // The bound adds 16 beats that the merge pipeline may already hold, granted before a waiting engine's turn.
  localparam int TURN_BOUND = 24;
  bit     turn_check = 1'b0;
  int     turn_passed [MAX_INSTANCES];
  int     turn_worst = 0;
  int     turn_most_waiting = 0;

  // A sector waits for its turn once its LLRs have begun to leave and the samples that complete the three
  // windows after its next beat's window are in. Its last three windows drain through bubble slots at their
  // own pace, so they are left out.
  function automatic bit waits_for_turn(int i);
    int beats;
    int window;
    beats = lib_beats[inst_lib[i]];
    window = inst_got[i] / 16;
    if (inst_closed[i] || inst_got[i] == 0 || inst_got[i] + 48 >= beats) return 1'b0;
    return inst_sent[i] >= 16 * (window + 4) + 1;
  endfunction

  // Count the output beats that pass each waiting sector
  function automatic void count_turns(int taken);
    int waiting;
    waiting = 0;
    for (int j = 0; j < inst_count; j++) begin
      if (j == taken || !waits_for_turn(j)) begin
        turn_passed[j] = 0;
      end else begin
        waiting++;
        turn_passed[j]++;
        if (turn_passed[j] > turn_worst) turn_worst = turn_passed[j];
        if (turn_passed[j] > TURN_BOUND)
          fail($sformatf("library sector %0d (tag %0d) waited %0d output beats for its turn with %0d LLR beats still due; round-robin merging allows %0d",
                         inst_lib[j], lib_tag[inst_lib[j]], turn_passed[j], lib_beats[inst_lib[j]] - inst_got[j], TURN_BOUND));
      end
    end
    if (waits_for_turn(taken)) waiting++;
    if (waiting > turn_most_waiting) turn_most_waiting = waiting;
  endfunction

  longint last_llr_cycle = -1;

  // A sector may match either of two library sectors that share its samples, until their LLRs first differ
  function automatic bit same_llrs(int first, int second, int beats);
    for (int b = 0; b < beats; b++)
      if (llr_mem[lib_offset[first] + b][47:0] !== llr_mem[lib_offset[second] + b][47:0]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [63:0] expected_beat(int i);
    return {llr_mem[lib_offset[inst_lib[i]] + inst_got[i]][63:48], llr_mem[lib_offset[inst_data_lib[i]] + inst_got[i]][47:0]};
  endfunction

  function automatic void check_llr(logic [63:0] data);
    int tag;
    int i;
    int lib;
    int other;
    logic [63:0] expected;
    tag = int'(data[61:48]);
    i = tag_inst[tag];
    if (i < 0) fail($sformatf("LLR beat %016h carries tag %0d, but no sector with that tag is in flight", data, tag));
    lib = inst_lib[i];
    expected = expected_beat(i);
    other = inst_other_lib[i];
    if (data !== expected && other >= 0 && same_llrs(inst_data_lib[i], other, inst_got[i])) begin
      inst_other_lib[i] = inst_data_lib[i];
      inst_data_lib[i] = other;
      if (data === expected_beat(i)) expected = data;
      else begin
        inst_data_lib[i] = inst_other_lib[i];
        inst_other_lib[i] = other;
      end
    end
    if (data !== expected)
      fail($sformatf("LLR mismatch in library sector %0d (tag %0d), beat %0d of %0d: got %016h, expected %016h",
                     lib, tag, inst_got[i], lib_beats[lib], data, expected));
    if (inst_mode[i] == MAY_CUT && cycle > inst_stop[i])
      fail($sformatf("LLR beat %0d of library sector %0d left %0d cycles after its engine was reset", inst_got[i], lib, cycle - inst_stop[i]));
    if (turn_check) count_turns(i);
    if (inst_got[i] == 0) begin
      inst_first_cycle[i] = cycle;
      inst_first_count[i] = llr_beats;
      inst_first_ns[i] = $realtime;
    end
    inst_got[i]++;
    llr_beats++;
    last_llr_cycle = cycle;
    last_progress = cycle;
    if (inst_got[i] == lib_beats[lib]) begin
      inst_last_cycle[i] = cycle;
      inst_last_ns[i] = $realtime;
      if (inst_mode[i] != MAY_CUT) sectors_whole++;
      close_instance(i);
    end
  endfunction

  // Let every sector that an engine reset may have cut end where it stands
  function automatic void kill_in_flight(int grace);
    for (int i = 0; i < inst_count; i++) begin
      if (!inst_closed[i]) begin
        if (inst_mode[i] == WHOLE) pending_whole--;
        inst_mode[i] = MAY_CUT;
        inst_stop[i] = cycle + grace;
      end
    end
    model_close_all();
  endfunction

  // Judge the sectors whose outcome depended on a race; returns how many were refused
  function automatic int resolve_instances(string where);
    int refused;
    refused = 0;
    for (int i = 0; i < inst_count; i++) begin
      if (!inst_closed[i]) begin
        case (inst_mode[i])
          WHOLE:
            fail($sformatf("%s: library sector %0d has %0d of %0d LLR beats", where, inst_lib[i], inst_got[i], lib_beats[inst_lib[i]]));
          WHOLE_OR_NONE: begin
            if (inst_got[i] != 0) fail($sformatf("%s: library sector %0d was cut after %0d of %0d LLR beats", where, inst_lib[i], inst_got[i], lib_beats[inst_lib[i]]));
            refused++;
            sectors_refused++;
          end
          default:
            sectors_cut++;
        endcase
        close_instance(i);
      end
    end
    return refused;
  endfunction

  // Dispatcher rules as the specification states them
  int     det_view = DET_OFF;
  bit     open_tag [TAGS];
  int     open_inst [TAGS];
  int     open_count = 0;
  bit     engine_open [ENGINES];
  int     open_engine [TAGS];
  int     inst_engine [MAX_INSTANCES];
  bit     expect_discard = 1'b0;
  longint discards_off = 0;
  longint discards_repeat = 0;
  longint discards_full = 0;
  longint discards_unknown = 0;

  function automatic void model_close_all();
    for (int t = 0; t < TAGS; t++) open_tag[t] = 1'b0;
    for (int e = 0; e < ENGINES; e++) engine_open[e] = 1'b0;
    open_count = 0;
  endfunction

  function automatic int lowest_free_engine();
    for (int e = 0; e < ENGINES; e++) if (!engine_open[e]) return e;
    return -1;
  endfunction

  function automatic int model_beat(logic [63:0] beat, int lib);
    int tag;
    int i;
    tag = int'(beat[61:48]);
    if (beat[62]) begin
      if (det_view == DET_OFF) begin
        discards_off++;
        expect_discard = 1'b1;
        return -1;
      end
      if (open_tag[tag]) begin
        discards_repeat++;
        expect_discard = 1'b1;
        return -1;
      end
      if (open_count == ENGINES) begin
        discards_full++;
        expect_discard = 1'b1;
        return -1;
      end
      if (lib < 0) fail($sformatf("bench: directed beat %016h would open a sector", beat));
      i = new_instance(lib, det_view == DET_UNSURE ? WHOLE_OR_NONE : WHOLE);
      inst_sent[i] = 1;
      inst_engine[i] = lowest_free_engine();
      if (!beat[63]) begin
        open_tag[tag] = 1'b1;
        open_inst[tag] = i;
        open_engine[tag] = inst_engine[i];
        engine_open[inst_engine[i]] = 1'b1;
        open_count++;
      end
      return i;
    end
    if (!open_tag[tag]) begin
      discards_unknown++;
      expect_discard = 1'b1;
      return -1;
    end
    i = open_inst[tag];
    inst_sent[i]++;
    if (beat[63]) begin
      open_tag[tag] = 1'b0;
      engine_open[open_engine[tag]] = 1'b0;
      open_count--;
    end
    return i;
  endfunction

  // Sample source: lanes of library sectors, interleaved beat by beat, and directed beats
  int          lane_item [LANES][LANE_DEPTH];
  int          lane_head [LANES];
  int          lane_tail [LANES];
  int          lane_lib [LANES];
  int          lane_beat [LANES];
  longint      lane_start [LANES];
  int          lane_pause_lib [LANES];
  int          lane_pause_at [LANES];
  int          lane_pause_cycles [LANES];
  bit          tag_busy [TAGS];
  logic [63:0] direct_beat [DIRECT_DEPTH];
  int          direct_head = 0;
  int          direct_tail = 0;
  bit          src_enable = 1'b0;
  bit          src_burst = 1'b0;
  int          src_gap_pct = 0;
  bit          src_busy = 1'b0;
  int          src_lane = -1;
  int          src_rr = LANES - 1;
  int          src_burst_lane = -1;
  logic [63:0] src_beat = '0;
  int          src_wait = 0;
  int          src_wait_limit = 0;
  longint      samples_in = 0;
  longint      last_sample_cycle = 0;

  bit          source_is_idle = 1'b1;

  function automatic void lane_push(int lane, int lib);
    lane_item[lane][lane_tail[lane] % LANE_DEPTH] = lib;
    lane_tail[lane]++;
    source_is_idle = 1'b0;
  endfunction

  function automatic void direct_push(logic [63:0] beat);
    direct_beat[direct_tail % DIRECT_DEPTH] = beat;
    direct_tail++;
    source_is_idle = 1'b0;
  endfunction

  function automatic bit source_idle();
    if (src_busy || direct_head != direct_tail) return 1'b0;
    for (int l = 0; l < LANES; l++) if (lane_lib[l] >= 0 || lane_head[l] != lane_tail[l]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit lane_can_send(int lane);
    int lib;
    if (cycle < lane_start[lane]) return 1'b0;
    if (lane_lib[lane] >= 0) return 1'b1;
    if (lane_head[lane] == lane_tail[lane]) return 1'b0;
    lib = lane_item[lane][lane_head[lane] % LANE_DEPTH];
    if (tag_busy[lib_tag[lib]]) return 1'b0;
    // A cut sector's tag may be sent again while off, since every beat of it is then discarded
    if (tag_inst[lib_tag[lib]] >= 0 && !(det_view == DET_OFF && inst_mode[tag_inst[lib_tag[lib]]] == MAY_CUT)) return 1'b0;
    lane_head[lane]++;
    lane_lib[lane] = lib;
    lane_beat[lane] = 0;
    tag_busy[lib_tag[lib]] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void source_pick();
    int lane;
    lane = -1;
    if (direct_head != direct_tail) begin
      src_beat = direct_beat[direct_head % DIRECT_DEPTH];
      direct_head++;
      src_lane = -1;
      src_busy = 1'b1;
      return;
    end
    if (src_gap_pct > 0 && random_below(1, 100) < src_gap_pct) return;
    if (src_burst_lane >= 0 && lane_can_send(src_burst_lane)) lane = src_burst_lane;
    src_burst_lane = -1;
    for (int k = 1; k <= LANES && lane < 0; k++) begin
      if (lane_can_send((src_rr + k) % LANES)) lane = (src_rr + k) % LANES;
    end
    if (lane < 0) return;
    src_rr = lane;
    src_lane = lane;
    src_beat = sample_mem[lib_offset[lane_lib[lane]] + lane_beat[lane]];
    src_busy = 1'b1;
  endfunction

  function automatic void source_accept();
    int lane;
    int lib;
    int i;
    lane = src_lane;
    lib = (lane >= 0 && lane_beat[lane] == 0) ? lane_lib[lane] : -1;
    i = model_beat(src_beat, lib);
    if (i >= 0 && src_beat[62]) inst_first_sample[i] = cycle;
    if (i >= 0 && src_beat[63]) inst_last_sample[i] = cycle;
    samples_in++;
    last_sample_cycle = cycle;
    last_progress = cycle;
    if (lane < 0) return;
    lane_beat[lane]++;
    if (lane_lib[lane] == lane_pause_lib[lane] && lane_beat[lane] == lane_pause_at[lane]) begin
      lane_start[lane] = cycle + lane_pause_cycles[lane];
      lane_pause_lib[lane] = -1;
    end
    if (lane_beat[lane] == lib_beats[lane_lib[lane]]) begin
      tag_busy[lib_tag[lane_lib[lane]]] = 1'b0;
      lane_lib[lane] = -1;
      if (src_burst) src_burst_lane = lane;
    end
  endfunction

  // Hold each beat until it is taken, as the stream rules require
  longint first_beat_check = -1;

  always @(posedge clk_det) begin : sample_source
    if (cycle == first_beat_check) begin
      if (smp_valid !== 1'b1) fail("bench: no sample beat stood in the first cycle after det_rst_n");
      note("a sample beat stood in the first cycle after det_rst_n");
      first_beat_check = -1;
    end
    if (src_busy) begin
      if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
        source_accept();
        src_busy = 1'b0;
        src_wait = 0;
      end else begin
        src_wait++;
        if (src_wait_limit > 0 && src_wait > src_wait_limit)
          fail($sformatf("smp_ready stayed low for %0d cycles with a beat waiting", src_wait));
      end
    end
    if (!src_busy && src_enable) source_pick();
    smp_valid <= src_busy;
    smp_data <= src_beat;
    source_is_idle = source_idle();
  end

  // Judge the outputs of each clock domain only once its reset has acted
  // A netlist starts in any state, and its outputs mean nothing until the port reset has been low for its
  // minimum length of 4 cycles, which covers the synchronizer, a missed first edge and the clearing cycle.
  localparam int RESET_MIN_CYCLES = 4;
  int  det_reset_edges = 0;
  int  hclk_reset_edges = 0;
  wire det_ports_known = det_reset_edges >= RESET_MIN_CYCLES;
  wire hclk_ports_known = hclk_reset_edges >= RESET_MIN_CYCLES;

  always @(posedge clk_det) begin : det_reset_count
    if (!det_ports_known) det_reset_edges <= det_rst_n === 1'b0 ? det_reset_edges + 1 : 0;
  end

  always @(posedge hclk) begin : hclk_reset_count
    if (!hclk_ports_known) hclk_reset_edges <= hresetn === 1'b0 ? hclk_reset_edges + 1 : 0;
  end

  // LLR sink
  int          ready_mode = READY_HIGH;
  int          ready_pct = 50;
  int          ready_left = 0;
  int          ready_period = 6000;
  int          ready_low_cycles = 2500;
  longint      ready_origin = 0;
  bit          ready_level = 1'b1;
  bit          hold_valid = 1'b0;
  bit          hold_ready = 1'b0;
  logic [63:0] hold_data = '0;

  // Start inside the first det_rst_n pulse, which is low from time zero
  longint      det_fall_cycle = 0;
  longint      det_rise_cycle = -100;
  bit          det_low = 1'b1;

  function automatic bit det_reset_near();
    return det_low || cycle <= det_rise_cycle + 6;
  endfunction

  always @(posedge clk_det) begin : llr_sink
    if (det_ports_known) begin
      if (llr_valid !== 1'b0 && llr_valid !== 1'b1) fail("llr_valid is unknown");
      if (llr_valid === 1'b1 && llr_ready === 1'b1) check_llr(llr_data);
      if (hold_valid && !hold_ready && !det_reset_near() && (llr_valid !== 1'b1 || llr_data !== hold_data))
        fail("llr_valid fell or llr_data changed while llr_ready was low");
    end
    hold_valid = (llr_valid === 1'b1);
    hold_ready = llr_ready;
    hold_data = llr_data;
    case (ready_mode)
      READY_LOW: llr_ready <= 1'b0;
      READY_RANDOM: llr_ready <= random_below(2, 100) < ready_pct;
      READY_BURSTS: begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          if (ready_level) ready_left = 1 + random_below(2, 64);
          else if (random_below(2, 100) < 3) ready_left = 500 + random_below(2, 1500);
          else ready_left = 1 + random_below(2, 48);
        end
        ready_left--;
        llr_ready <= ready_level;
      end
      READY_PERIOD: llr_ready <= (cycle - ready_origin) % ready_period < ready_period - ready_low_cycles;
      default: llr_ready <= 1'b1;
    endcase
  end

  // Power controller: pwr_ack follows pwr_req, pwr_good follows pwr_ack
  int pc_ack_ns = 300;
  int pc_good_ns = 40;
  int pc_good_off_ns = 15;
  int pc_ack_off_ns = 80;
  bit pc_fail = 1'b0;

  initial begin : power_controller
    forever begin
      wait (det_ports_known && pwr_req === 1'b1);
      #(pc_ack_ns);
      if (pwr_req === 1'b1) begin
        pwr_ack = 1'b1;
        #(pc_good_ns);
        if (pwr_req === 1'b1 && !pc_fail) pwr_good = 1'b1;
        wait (pwr_req !== 1'b1 || pc_fail);
        if (pc_fail) begin
          pwr_good = 1'b0;
          wait (pwr_req !== 1'b1);
        end
      end
      #(pc_good_off_ns);
      pwr_good = 1'b0;
      #(pc_ack_off_ns);
      pwr_ack = 1'b0;
      pc_fail = 1'b0;
    end
  end

  // Port checks on clk_det
  logic pwr_req_last = 1'b0;
  bit   pwr_req_frozen = 1'b0;
  bit   pwr_req_low_expected = 1'b0;
  bit   pwr_req_cancelled = 1'b0;
  longint pwr_req_fall_cycle = -1;
  longint pwr_req_rise_cycle = -1;
  logic   pwr_ack_last = 1'b0;
  longint pwr_ack_fall_cycle = -1;

  always @(posedge clk_det) begin : port_monitor
    if (det_ports_known) begin
      if (pwr_req !== 1'b0 && pwr_req !== 1'b1) fail("pwr_req is unknown");
      if (smp_ready !== 1'b0 && smp_ready !== 1'b1) fail("smp_ready is unknown");
      if (pwr_req === 1'b1 && pwr_req_last === 1'b0 && pwr_ack === 1'b1 && !test_mode) fail("pwr_req rose while pwr_ack was still high");
      if (pwr_req_frozen && pwr_req !== pwr_req_last) fail("pwr_req moved while only hclk logic was reset");
      if (pwr_req_low_expected && pwr_req !== 1'b0 && !test_mode) fail("pwr_req rose without a power-up command");
      if (pwr_req_cancelled && pwr_req !== 1'b0 && !test_mode) fail("pwr_req rose for a power-up command that a power-down command had cancelled");
      if (cycle >= det_fall_cycle + 4 && (det_low || cycle <= det_rise_cycle + 1)) begin
        if (smp_ready !== 1'b0) fail("smp_ready is high while the clk_det logic is in reset");
        if (pwr_req !== 1'b0 && !test_mode) fail("pwr_req is high while the clk_det logic is in reset");
      end
    end
    if (det_ports_known && pwr_req_last === 1'b1 && pwr_req === 1'b0) pwr_req_fall_cycle = cycle;
    if (det_ports_known && pwr_req_last === 1'b0 && pwr_req === 1'b1) pwr_req_rise_cycle = cycle;
    if (pwr_ack_last === 1'b1 && pwr_ack === 1'b0) pwr_ack_fall_cycle = cycle;
    pwr_req_last = pwr_req;
    pwr_ack_last = pwr_ack;
  end

  // Clamps on the partitions' scan outputs, which reach scan_out[15:0] directly. Isolation is on from the
  // third clk_det edge after pwr_good falls and stays on until pwr_good is back, so once pwr_good has been low
  // for 4 edges with test_mode low, every clamp holds its output at 0. test_mode opens the clamps at once, so
  // an edge at which it has just risen is not checked.
  int supply_low_edges = 0;
  longint clamp_checks = 0;

  always @(posedge clk_det) begin : clamp_monitor
    if (det_ports_known && supply_low_edges >= 4 && test_mode === 1'b0) begin
      clamp_checks++;
      if (scan_out[15:0] !== 16'h0) fail($sformatf("scan_out[15:0] is %04h while every partition is isolated", scan_out[15:0]));
    end
    supply_low_edges = (pwr_good === 1'b0 && test_mode === 1'b0) ? supply_low_edges + 1 : 0;
  end

  // Port checks on hclk
  always @(posedge hclk) begin : ahb_monitor
    if (hclk_ports_known && hresetn === 1'b1 && (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1))
      fail("ahb_hreadyout or ahb_hresp is unknown");
  end

  // Progress and watchdogs
  longint hang_limit = 120000;
  real    watchdog_ns = 1.0e6;

  always @(posedge clk_det) begin : progress
    if (cycle > 0 && cycle % 25000 == 0)
      note($sformatf("progress: cycle %0d, %0d sample beats in, %0d LLR beats checked, %0d sectors whole", cycle, samples_in, llr_beats, sectors_whole));
    if (cycle - last_progress > hang_limit)
      fail($sformatf("no sample beat, LLR beat or AHB-Lite transfer for %0d cycles", cycle - last_progress));
  end

  real   wait_deadline_ns = 0.0;
  string wait_what = "";

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: the run passed %.0f ns", watchdog_ns));
      if (wait_deadline_ns > 0.0 && $realtime > wait_deadline_ns)
        fail($sformatf("%s: still waiting after the time allowed, with %0d sectors owing LLR beats and the source %s",
                       wait_what, pending_whole, either(source_is_idle, "idle", "busy")));
    end
  end

  // AHB-Lite master
  int     ahb_wait_limit = 20000;
  string  ahb_wait_what = "";
  longint ahb_count = 0;

  // Drive just after an edge, and sample outputs at the falling edge before the next one
  task automatic after_hclk();
    @(posedge hclk);
    #0.05;
  endtask

  task automatic after_clk_det();
    @(posedge clk_det);
    #0.05;
  endtask

  // Run one single transfer whose address phase starts now, just after an hclk edge
  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    bit error_first;
    logic ready;
    logic response;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    forever begin
      @(negedge hclk);
      ready = ahb_hready;
      after_hclk();
      if (ready === 1'b1) break;
      waits++;
      if (waits > ahb_wait_limit) fail($sformatf("AHB-Lite address phase to 0x%03h never taken", addr));
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : random_next(0);
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      after_hclk();
      if (response !== 1'b0 && response !== 1'b1) fail($sformatf("ahb_hresp is unknown in the data phase of 0x%03h", addr));
      if (ready === 1'b1) break;
      if (ready !== 1'b0) fail($sformatf("ahb_hreadyout is unknown in the data phase of 0x%03h", addr));
      if (error_first) fail($sformatf("ERROR response to 0x%03h held ahb_hreadyout low for more than one cycle", addr));
      error_first = response;
      waits++;
      if (waits > ahb_wait_limit)
        fail(ahb_wait_what == "" ? $sformatf("AHB-Lite transfer to 0x%03h held for %0d cycles", addr, waits)
                                 : $sformatf("%s: held for more than %0d wait states", ahb_wait_what, ahb_wait_limit));
    end
    error = response;
    if (error && !error_first) fail($sformatf("ERROR response to 0x%03h without its first cycle", addr));
    if (!error && error_first) fail($sformatf("ERROR response to 0x%03h ended as OKAY", addr));
    if (!write && !error && $isunknown(rdata)) fail($sformatf("read data of 0x%03h is unknown", addr));
    ahb_count++;
    last_progress = cycle;
  endtask

  task automatic ahb_write_waits(input logic [11:0] addr, input logic [31:0] data, output int waits);
    logic [31:0] rdata;
    bit error;
    after_hclk();
    ahb_transfer(1'b1, addr, 3'd2, data, rdata, error, waits);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    int waits;
    ahb_write_waits(addr, data, waits);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    int waits;
    after_hclk();
    ahb_transfer(1'b0, addr, 3'd2, 32'h0, data, error, waits);
    if (error) fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value) fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, addr, value));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    int waits;
    after_hclk();
    ahb_transfer(write, addr, size, 32'hFFFF_FFFF, rdata, error, waits);
    if (!error) fail($sformatf("%s (0x%03h, size %0d) got OKAY, expected ERROR", what, addr, size));
  endtask

  // Status and power helpers
  task automatic read_status(output logic [31:0] status);
    ahb_read(STATUS_ADDR, status);
    if ((status & ~STATUS_FIELDS) != 0) fail($sformatf("STATUS 0x%08h sets bits outside its fields", status));
    if (status[ST_ON] && status[ST_OFF]) fail("STATUS shows ON and OFF together");
  endtask

  task automatic wait_status(input int field, input logic value, input real limit_ns, input string what);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[field] == value) break;
      if ($realtime - start > limit_ns)
        fail($sformatf("%s: STATUS bit %0d still %0d after %.0f ns (STATUS 0x%03h)", what, field, !value, limit_ns, status));
    end
  endtask

  task automatic expect_sticky(input bit drain_timeout, input bit power_lost, input bit discard, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[ST_DRAIN_TIMEOUT] != drain_timeout || status[ST_POWER_LOST] != power_lost || status[ST_DISCARD] != discard)
      fail($sformatf("%s: sticky bits DRAIN_TIMEOUT %0d, POWER_LOST %0d, DISCARD %0d, expected %0d, %0d, %0d", what,
                     status[ST_DRAIN_TIMEOUT], status[ST_POWER_LOST], status[ST_DISCARD], drain_timeout, power_lost, discard));
  endtask

  int power_ups = 0;

  task automatic power_up();
    logic [31:0] status;
    if (pwr_ack !== 1'b0) wait (pwr_ack === 1'b0);
    ahb_write(POWER_CMD_ADDR, CMD_UP);
    wait_status(ST_ON, 1'b1, 20000.0, "power-up");
    read_status(status);
    if (status[ST_DRAIN_TIMEOUT] || status[ST_POWER_LOST] || status[ST_DISCARD])
      fail($sformatf("power-up command did not clear the sticky bits (STATUS 0x%03h)", status));
    if (!status[ST_PWR_REQ] || pwr_req !== 1'b1 || pwr_good !== 1'b1) fail("detector ON without pwr_req and pwr_good");
    expect_discard = 1'b0;
    det_view = DET_ON;
    power_ups++;
  endtask

  task automatic power_down(input bit expect_timeout, input real limit_ns);
    logic [31:0] status;
    det_view = DET_UNSURE;
    ahb_write(POWER_CMD_ADDR, CMD_DOWN);
    wait_status(ST_OFF, 1'b1, limit_ns, "power-down");
    det_view = DET_OFF;
    if (pwr_req !== 1'b0 && !test_mode) fail("pwr_req high in OFF");
    read_status(status);
    if (status[ST_DRAIN_TIMEOUT] != expect_timeout)
      fail(either(expect_timeout, "the drain did not time out", "the drain timed out (DRAIN_TIMEOUT set)"));
    if (status[ST_POWER_LOST]) fail("POWER_LOST set by an ordinary power-down");
    if (expect_timeout) kill_in_flight(64);
    else if (pending_whole != 0) fail($sformatf("power-down reached OFF with %0d sectors still owing LLR beats", pending_whole));
    model_close_all();
  endtask

  int weight_waits = 0;
  int weight_words = 0;

  task automatic load_weights(input int first_set, input int last_set);
    int waits;
    for (int w = 16 * first_set; w < 16 * (last_set + 1); w++) begin
      ahb_write_waits(WEIGHT_ADDR + 12'(4 * w), weight_mem[w], waits);
      weight_waits += waits;
      weight_words++;
    end
    // Give the last word time to land before a sector can load its set
    repeat (64) @(posedge clk_det);
  endtask

  // Long waits sleep instead of waking on every edge
  task automatic wait_det(input int cycles);
    if (cycles > 8) #((cycles - 1) * det_period_ns);
    else if (cycles > 1) repeat (cycles - 1) @(posedge clk_det);
    if (cycles > 0) @(posedge clk_det);
  endtask

  // Wait on flags that the source and sink keep, with a deadline that the watchdog enforces
  task automatic wait_source_idle(input real limit_ns, input string what);
    wait_deadline_ns = $realtime + limit_ns;
    wait_what = what;
    wait (source_is_idle);
    wait_deadline_ns = 0.0;
  endtask

  task automatic wait_done(input real limit_ns, input string what);
    wait_deadline_ns = $realtime + limit_ns;
    wait_what = what;
    wait (source_is_idle && pending_whole == 0);
    wait_deadline_ns = 0.0;
  endtask

  // Resets, each driven from now for a number of edges of its own clock
  task automatic det_reset_pulse(input int cycles, input bit push_beat);
    det_rst_n = 1'b0;
    det_fall_cycle = cycle;
    det_low = 1'b1;
    repeat (cycles - 1) @(posedge clk_det);
    // Present a beat so that it stands in the first cycle after the reset
    if (push_beat) direct_push({2'b00, 14'h3FFF, 48'h0});
    after_clk_det();
    det_rst_n = 1'b1;
    det_rise_cycle = cycle;
    det_low = 1'b0;
    if (push_beat) first_beat_check = cycle;
  endtask

  bit verbose_resets = 1'b1;

  task automatic hclk_reset_pulse(input int cycles, input bit access_after);
    logic [31:0] rdata;
    bit error;
    int waits;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    if (access_after) begin
      ahb_transfer(1'b0, ID_ADDR, 3'd2, 32'h0, rdata, error, waits);
      if (error || rdata !== ID_VALUE) fail($sformatf("read of ID in the first cycle after hresetn gave 0x%08h, error %0d", rdata, error));
      if (verbose_resets) note($sformatf("ID read in the first cycle after hresetn completed after %0d wait states", waits));
    end
  endtask

  // Sectors for runs that load only sets 8 to 12
  int pool [ENGINES] = '{27, 28, 29, 38, 39, 40, 41, 42};

  task automatic start_pool(input int rounds);
    for (int r = 0; r < rounds; r++)
      for (int e = 0; e < ENGINES; e++) lane_push(e, pool[(e + r) % ENGINES]);
  endtask

  task automatic one_per_engine_pool(input string what);
    start_pool(1);
    wait_done(60000.0, what);
    note($sformatf("%s: one sector per engine decoded", what));
  endtask

  // Throughput over one sector period of the engine whose sector started last
  task automatic report_throughput(input string name, input int first_base, input int first_shift, input int second_base, input int second_shift,
                                   input bit power_window);
    longint t0;
    longint t1;
    longint beats;
    int reference;
    int first_ref;
    int second_ref;
    int i;
    int j;
    int figure;
    t0 = -1;
    reference = 0;
    for (int e = 0; e < ENGINES; e++) begin
      i = lib_last_inst[first_base + (e + first_shift) % ENGINES];
      if (i < 0 || inst_first_cycle[i] < 0) fail($sformatf("%s: library sector %0d gave no LLR", name, inst_lib[i]));
      if (inst_first_cycle[i] > t0) begin
        t0 = inst_first_cycle[i];
        reference = e;
      end
    end
    first_ref = lib_last_inst[first_base + (reference + first_shift) % ENGINES];
    second_ref = lib_last_inst[second_base + (reference + second_shift) % ENGINES];
    if (second_ref < 0 || inst_first_cycle[second_ref] < 0) fail($sformatf("%s: the sector after library sector %0d gave no LLR", name, inst_lib[first_ref]));
    t1 = inst_first_cycle[second_ref];
    // An engine counts as busy to the end of the window if its sector ran into its padded last window
    for (int e = 0; e < ENGINES; e++) begin
      i = lib_last_inst[first_base + (e + first_shift) % ENGINES];
      j = lib_last_inst[second_base + (e + second_shift) % ENGINES];
      if (!(inst_last_cycle[i] >= t1 - 160 || !inst_closed[i] || j >= 0 && inst_first_cycle[j] >= 0 && inst_first_cycle[j] <= t1 + 16))
        fail($sformatf("%s: the engine of library sector %0d was idle inside the window", name, inst_lib[i]));
    end
    beats = inst_first_count[second_ref] - inst_first_count[first_ref];
    figure = int'((beats * 8 * 1000 + (t1 - t0) / 2) / (t1 - t0));
    note($sformatf("%s: %0d LLR beats in %0d clk_det cycles, from %.1f to %.1f ns", name, beats, t1 - t0,
                   inst_first_ns[first_ref], inst_first_ns[second_ref]));
    $display("FIGURE %s %0d", name, figure);
    if (power_window) begin
      $display("FIGURE window_from_ns %.1f", inst_first_ns[first_ref]);
      $display("FIGURE window_to_ns %.1f", inst_first_ns[second_ref]);
    end
    if (figure < 7900) note($sformatf("%s: %0d is under the target of 7,900", name, figure));
  endtask

  // A sector with no traffic behind it must leave its engine within the drain time
  task automatic check_tail(input int i, input string what);
    while (!inst_closed[i]) wait_det(16);
    if (inst_last_cycle[i] - inst_last_sample[i] > 1100)
      fail($sformatf("%s: the last LLR of library sector %0d left %0d cycles after its last sample beat; the drain time is 1,000 cycles",
                     what, inst_lib[i], inst_last_cycle[i] - inst_last_sample[i]));
  endtask

  // Stop the source between beats and forget what its lanes still hold
  task automatic source_stop();
    src_enable = 1'b0;
    wait (!src_busy);
    for (int l = 0; l < LANES; l++) begin
      if (lane_lib[l] >= 0) tag_busy[lib_tag[lane_lib[l]]] = 1'b0;
      lane_lib[l] = -1;
      lane_head[l] = lane_tail[l];
    end
    source_is_idle = 1'b1;
  endtask

  // Workload: 36,000-bit sectors in lockstep, then 35,976-bit sectors whose starts spread over half a round
  task automatic test_workload();
    longint held;
    int cut_beats;
    watchdog_ns = 400000.0;
    power_up();
    ahb_write(DRAIN_TIMEOUT_ADDR, 32'd20);
    load_weights(0, 7);
    note("workload: library sectors 0 to 7 in lockstep, beats interleaved, the last to start straight on into sector 16");
    src_burst = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      // Hold engine e back for 7 - e sixteenths of a sector period after its first sector
      lane_pause_lib[e] = e;
      lane_pause_at[e] = lib_beats[e];
      lane_pause_cycles[e] = (7 - e) * (PERIOD_CYCLES / 16);
      // Rotate the later sectors so that each engine sees other weight sets
      lane_push(e, e);
      lane_push(e, 16 + (e + 1) % ENGINES);
      lane_push(e, 8 + (e + 2) % ENGINES);
    end
    note("workload: sets 8 to 23 loaded while the first sectors run");
    load_weights(8, 23);
    while (lib_last_inst[16] < 0 || inst_got[lib_last_inst[16]] == 0) wait_det(64);
    report_throughput("llr_per_kcycle", 0, 0, 16, 1, 1'b1);
    for (int e = 0; e < 7; e++) check_tail(lib_last_inst[e], "workload");
    note("workload: sectors 16 to 23 start spread over 7/16 of a sector period, each followed at once by sector 8 to 15");
    while (lib_last_inst[10] < 0 || inst_got[lib_last_inst[10]] < 32) wait_det(64);
    report_throughput("llr_per_kcycle_staggered", 16, 1, 8, 2, 1'b0);

    note("workload: llr_ready random, then held low for 2,500 cycles, then in bursts, every engine mid-sector");
    note($sformatf("workload: while engines hold LLR beats, none may wait more than %0d output beats for its turn", TURN_BOUND));
    turn_check = 1'b1;
    ready_pct = 50;
    ready_mode = READY_RANDOM;
    wait_det(1000);
    ready_mode = READY_LOW;
    wait_det(1500);
    held = samples_in;
    wait_det(1000);
    if (samples_in != held) fail("sample beats were still taken 1,500 cycles into an LLR stall");
    ready_mode = READY_BURSTS;
    wait_det(1500);
    ready_mode = READY_HIGH;
    wait_det(300);
    turn_check = 1'b0;
    note($sformatf("workload: at most %0d output beats passed a waiting sector, with up to %0d sectors waiting", turn_worst, turn_most_waiting));
    if (turn_most_waiting < ENGINES) fail($sformatf("bench: only %0d sectors were ever waiting for a turn together, not every engine", turn_most_waiting));

    note("workload: source stopped mid-sector; the power-down's drain times out and cuts the open sectors");
    source_stop();
    power_down(1'b1, 10000.0);
    wait_det(200);
    cut_beats = 0;
    for (int lib = 8; lib < 16; lib++) if (!inst_closed[lib_last_inst[lib]]) cut_beats += inst_got[lib_last_inst[lib]];
    void'(resolve_instances("workload"));
    expect_sticky(1'b1, 1'b0, 1'b0, "after the drain timeout");
    note($sformatf("workload: the cut sectors gave %0d LLR beats, all checked", cut_beats));
  endtask

  // Sectors of 120 to 1,024 bits on sets 8 to 15, and how many rounds of them each engine decodes
  int stall_libs [9] = '{27, 28, 29, 40, 41, 42, 43, 44, 45};
  localparam int STALL_ROUNDS = 10;

  // Long output stalls, each of which freezes every engine with its SRAM reads in flight
  task automatic test_stalls();
    longint low_start;
    longint held;
    int periods;
    watchdog_ns = 80000.0;
    power_up();
    load_weights(8, 15);
    note($sformatf("stalls: llr_ready low for %0d of every %0d cycles, %0d rounds of 120- to 1,024-bit sectors on every engine",
                   ready_low_cycles, ready_period, STALL_ROUNDS));
    for (int r = 0; r < STALL_ROUNDS; r++)
      for (int e = 0; e < ENGINES; e++) lane_push(e, stall_libs[(e + r) % 9]);
    ready_origin = cycle + 1;
    ready_mode = READY_PERIOD;

    // Check in each stall that the engines froze, so that the source was held
    periods = 0;
    while (!source_is_idle) begin
      low_start = ready_origin + longint'(periods) * ready_period + ready_period - ready_low_cycles;
      if (low_start + ready_low_cycles - 1000 > cycle) wait_det(int'(low_start + ready_low_cycles - 1000 - cycle));
      held = samples_in;
      wait_det(1000);
      if (source_is_idle) break;
      if (samples_in != held) fail($sformatf("sample beats were still taken %0d cycles into an LLR stall", ready_low_cycles - 1000));
      periods++;
      note($sformatf("stalls: stall %0d held every engine, %0d sectors whole so far", periods, sectors_whole));
    end
    wait_done(40000.0, "stalls");
    ready_mode = READY_HIGH;
    if (periods < 3) fail($sformatf("bench: only %0d stalls met engines that held samples", periods));
    note($sformatf("stalls: %0d sectors and %0d LLR beats matched the reference across %0d stalls", sectors_whole, llr_beats, periods));
  endtask

  // Check how long the first LLR beat of a sector on an idle engine takes through its partition. The bench sees
  // only the top's ports, so it takes off the fan-out's 3 cycles to the partition's smp_valid and the collector's
  // 5 cycles from its llr_valid, both fixed while the first beat needs no credit and llr_ready stays high.
  localparam int FAN_OUT_CYCLES = 3;
  localparam int COLLECT_CYCLES = 5;

  task automatic check_first_llr(input int lib, input string name, input int expected);
    int i;
    int figure;
    i = lib_last_inst[lib];
    if (i < 0 || inst_first_sample[i] < 0 || inst_first_cycle[i] < 0) fail($sformatf("bench: library sector %0d gave no LLR beat to time", lib));
    figure = int'(inst_first_cycle[i] - COLLECT_CYCLES - (inst_first_sample[i] + FAN_OUT_CYCLES));
    note($sformatf("drain: the first LLR beat of library sector %0d (%0d bits) left engine %0d %0d cycles after its first sample beat reached it",
                   lib, 8 * lib_beats[lib], inst_engine[i], figure));
    $display("FIGURE %s %0d", name, figure);
    if (figure != expected)
      fail($sformatf("the first LLR beat of library sector %0d (%0d bits) left its partition %0d cycles after the first sample beat reached it, not %0d",
                     lib, 8 * lib_beats[lib], figure, expected));
  endtask

  int drain_libs [ENGINES] = '{27, 28, 29, 24, 26, 40, 39, 38};

  // Pairs of sectors for engine 0. The sector ahead has 8, 104 or 32 valid bits in its last window, and the
  // sector behind stops after 17 to 32 beats, which complete its first window and the two samples after it.
  localparam int LATE_CASES = 3;
  localparam int LATE_PAUSE = 1500;
  int late_ahead [LATE_CASES] = '{42, 45, 8};
  int late_behind [LATE_CASES] = '{44, 28, 45};
  int late_beats [LATE_CASES] = '{17, 24, 32};

  // The sector ahead must drain while the samples of the sector behind are late
  task automatic late_samples();
    int ahead;
    int behind;
    int earlier;
    longint deadline;
    note($sformatf("drain: a sector drains on engine 0 while the next sector's samples stop for %0d cycles after 17 to 32 beats", LATE_PAUSE));
    for (int k = 0; k < LATE_CASES; k++) begin
      // Send the next sector's first beat 3 cycles after the last beat ahead, and stop it after its first window
      earlier = lib_last_inst[late_behind[k]];
      lane_pause_lib[0] = late_ahead[k];
      lane_pause_at[0] = lib_beats[late_ahead[k]];
      lane_pause_cycles[0] = 3;
      lane_push(0, late_ahead[k]);
      lane_push(0, late_behind[k]);
      wait (lane_pause_lib[0] < 0);
      lane_pause_lib[0] = late_behind[k];
      lane_pause_at[0] = late_beats[k];
      lane_pause_cycles[0] = LATE_PAUSE;
      ahead = lib_last_inst[late_ahead[k]];

      // Judge the sector ahead at the end of its drain time
      deadline = inst_last_sample[ahead] + 1100;
      wait_det(int'(deadline - cycle));
      behind = lib_last_inst[late_behind[k]];
      if (behind == earlier || inst_sent[behind] != late_beats[k] || inst_engine[behind] != 0 || inst_engine[ahead] != 0)
        fail($sformatf("bench: library sector %0d did not stand on engine 0 with %0d beats behind library sector %0d", late_behind[k], late_beats[k], late_ahead[k]));

      // Time the first sector, which met an idle engine with a full first window
      if (k == 0) check_first_llr(late_ahead[0], "first_llr_cycles_full", 542);

      if (inst_got[ahead] != lib_beats[late_ahead[k]])
        fail($sformatf("library sector %0d gave %0d of %0d LLR beats in the 1,100 cycles after its last sample beat, with %0d beats of the next sector in its engine and the rest late",
                       late_ahead[k], inst_got[ahead], lib_beats[late_ahead[k]], late_beats[k]));
      else note($sformatf("drain: library sector %0d (%0d bits) left whole %0d cycles after its last sample beat, %0d beats of library sector %0d behind it",
                     late_ahead[k], 8 * lib_beats[late_ahead[k]], inst_last_cycle[ahead] - inst_last_sample[ahead], late_beats[k], late_behind[k]));
      wait_done(20000.0, "drain, late samples");
      note($sformatf("drain: library sector %0d matched once its samples resumed", late_behind[k]));
    end
  endtask

  // One sector per engine and then no more traffic
  task automatic test_drain();
    longint tail;
    watchdog_ns = 100000.0;
    pc_ack_ns = 100;
    power_up();
    load_weights(8, 15);
    note("drain: an 8-bit sector alone on engine 0, llr_ready high");
    lane_push(0, 38);
    wait_done(5000.0, "drain, 8-bit sector");
    check_first_llr(38, "first_llr_cycles_short", 422);
    late_samples();
    note("drain: one sector per engine, then no traffic; every LLR within 1,100 cycles of the last sample beat");
    for (int e = 0; e < ENGINES; e++) lane_push(e, drain_libs[e]);
    wait_done(30000.0, "drain");
    tail = 0;
    for (int e = 0; e < ENGINES; e++) begin
      check_tail(lib_last_inst[drain_libs[e]], "drain");
      if (inst_last_cycle[lib_last_inst[drain_libs[e]]] - inst_last_sample[lib_last_inst[drain_libs[e]]] > tail)
        tail = inst_last_cycle[lib_last_inst[drain_libs[e]]] - inst_last_sample[lib_last_inst[drain_libs[e]]];
    end
    note($sformatf("drain: every sector's last LLR within %0d cycles of its last sample beat", tail));
    ahb_write(DRAIN_TIMEOUT_ADDR, 32'd3);
    power_down(1'b0, 5000.0);

    note("drain: power-down right after the last sample beat, with a timeout of 1,120 cycles");
    power_up();
    load_weights(8, 10);
    ahb_write(DRAIN_TIMEOUT_ADDR, 32'd70);
    for (int e = 0; e < ENGINES; e++) lane_push(e, drain_libs[(e + 3) % ENGINES]);
    wait_source_idle(30000.0, "drain");
    power_down(1'b0, 10000.0);

    note("drain: the source stops mid-sector, so the drain times out while every engine still decodes");
    power_up();
    load_weights(8, 10);
    ahb_write(DRAIN_TIMEOUT_ADDR, 32'd2);
    for (int e = 0; e < ENGINES; e++) lane_push(e, drain_libs[(e + 5) % ENGINES]);
    wait_det(300);
    source_stop();
    power_down(1'b1, 10000.0);
    wait_det(200);
    void'(resolve_instances("drain after the timeout"));
    expect_sticky(1'b1, 1'b0, 1'b0, "after the drain timeout");

    note("drain: after the cut, every FIFO filled behind a stalled output");
    src_enable = 1'b1;
    power_up();
    load_weights(8, 10);
    for (int e = 0; e < ENGINES; e++) lane_push(e, drain_libs[(e + 2) % ENGINES]);
    wait_det(100);
    ready_mode = READY_LOW;
    wait_det(700);
    ready_mode = READY_HIGH;
    wait_done(30000.0, "drain, recovery");
  endtask

  // Drain a sector on every engine while the next sector's second beat is withheld
  int drained_libs [ENGINES] = '{44, 36, 52, 60, 37, 45, 53, 61};
  int withheld_libs [ENGINES] = '{33, 34, 41, 42, 49, 50, 57, 58};

  task automatic withheld_second_beat();
    int     earlier [ENGINES];
    longint opened [ENGINES];
    bit     engine_seen [ENGINES];
    bit     judged [ENGINES];
    int     checked;
    int     drained;
    int     withheld;
    note("withheld beat: on every engine a sector drains while the next sector's second beat is withheld for 1,500 cycles");
    for (int e = 0; e < ENGINES; e++) begin
      earlier[e] = lib_last_inst[withheld_libs[e]];
      opened[e] = -1;
      engine_seen[e] = 1'b0;
      judged[e] = 1'b0;
      lane_pause_lib[e] = withheld_libs[e];
      lane_pause_at[e] = 1;
      lane_pause_cycles[e] = 1500;
      lane_push(e, drained_libs[e]);
      lane_push(e, withheld_libs[e]);
    end
    checked = 0;
    while (checked < ENGINES) begin
      wait_det(2);
      for (int e = 0; e < ENGINES; e++) begin
        if (opened[e] < 0 && lib_last_inst[withheld_libs[e]] != earlier[e]) opened[e] = cycle;
        if (opened[e] >= 0 && !judged[e] && cycle >= opened[e] + 1400) begin
          drained = lib_last_inst[drained_libs[e]];
          withheld = lib_last_inst[withheld_libs[e]];
          if (inst_sent[withheld] != 1) fail($sformatf("bench: %0d beats of library sector %0d were sent, not only its first", inst_sent[withheld], withheld_libs[e]));
          if (inst_engine[withheld] != inst_engine[drained])
            fail($sformatf("bench: library sectors %0d and %0d went to engines %0d and %0d", drained_libs[e], withheld_libs[e], inst_engine[drained], inst_engine[withheld]));
          if (!inst_closed[drained] || inst_got[drained] != lib_beats[drained_libs[e]])
            fail($sformatf("engine %0d: library sector %0d gave %0d of %0d LLR beats while the next sector's second beat was withheld",
                           inst_engine[drained], drained_libs[e], inst_got[drained], lib_beats[drained_libs[e]]));
          engine_seen[inst_engine[drained]] = 1'b1;
          judged[e] = 1'b1;
          checked++;
        end
      end
    end
    for (int e = 0; e < ENGINES; e++) if (!engine_seen[e]) fail($sformatf("bench: engine %0d never drained with a withheld beat behind", e));
    note("withheld beat: every engine's previous sector drained completely");
    wait_done(30000.0, "withheld beat");
  endtask

  // Words that reach engine 0 while its stalled output overlaps the sector-start load of the word's set.
  // Sectors 25 and 28 share their samples and differ only by the patched word of set 9, so every sector on set 9
  // shows which value it loaded. The stall and the word keep fixed cycles after the last sample beat of the
  // sector ahead, and the next sector's first beat, and with it the load, moves by one cycle a point. The first
  // six points put the start of the stall from just after the load back to just before it, where the load waits
  // for the stall. The last four repeat the load's four cycles with the word two cycles earlier.
  localparam int SWEEP_POINTS = 10;
  localparam int SWEEP_GAP    = 174;
  localparam int SWEEP_STALL  = 100;
  localparam int SWEEP_HOLD   = 60;
  localparam int SWEEP_WORD   = 179;

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk_det);
  endtask

  task automatic stalled_load_sweep();
    bit     patched;
    int     ahead;
    int     behind;
    int     loaded_new;
    int     gap;
    int     word;
    longint last_beat;
    logic [31:0] value;
    note($sformatf("weights: stalled loads, %0d points; word %0d lands while llr_ready is low and the next sector on set 9 starts",
                   SWEEP_POINTS, patch_index));
    patched = 1'b0;
    loaded_new = 0;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      ahead = patched ? 25 : 28;
      behind = patched ? 28 : 25;
      value = patched ? weight_mem[patch_index] : patch_value;

      // Queue the sector that must match the word as it stands, then one that may match either value
      lane_pause_lib[0] = ahead;
      lane_pause_at[0] = lib_beats[ahead];
      gap = point < 6 ? SWEEP_GAP + point : SWEEP_GAP + point - 5;
      word = point < 6 ? SWEEP_WORD : SWEEP_WORD - 2;
      lane_pause_cycles[0] = gap;
      lib_other_next[behind] = ahead;
      lane_push(0, ahead);
      lane_push(0, behind);
      wait (lane_pause_lib[0] < 0);
      last_beat = lane_start[0] - gap;

      // Stall the output and write the word at fixed cycles after the last sample beat ahead
      fork
        begin
          wait_cycle(last_beat + SWEEP_STALL);
          ready_mode = READY_LOW;
          wait_cycle(last_beat + word + SWEEP_HOLD);
          ready_mode = READY_HIGH;
        end
        begin
          wait_cycle(last_beat + word);
          ahb_write(WEIGHT_ADDR + 12'(4 * patch_index), value);
        end
      join
      wait_done(30000.0, "weights, stalled load");
      if (inst_data_lib[lib_last_inst[behind]] == behind) loaded_new++;
      patched = !patched;
    end

    // The last word must hold in a sector that starts well after it
    lane_push(0, patched ? 25 : 28);
    wait_done(30000.0, "weights, after the stalled loads");
    if (patched) begin
      ahb_write(WEIGHT_ADDR + 12'(4 * patch_index), weight_mem[patch_index]);
      wait_det(64);
    end
    note($sformatf("weights: stalled loads, the sector behind took the new word at %0d of %0d points", loaded_new, SWEEP_POINTS));
  endtask

  // Full reload during traffic, one word patched, and words written while the output is stalled
  task automatic test_weights();
    watchdog_ns = 100000.0;
    power_up();
    note("weights: all 512 words reloaded, sets 8 to 15 first, the rest while sectors on those sets start and decode");
    load_weights(8, 15);
    lane_push(0, 27);
    lane_push(1, 28);
    lane_push(2, 29);
    for (int e = 3; e < ENGINES; e++) lane_push(e, 38 + e);
    for (int e = 0; e < 3; e++) lane_push(e, 43 + e);
    lane_push(3, 38);
    lane_push(4, 39);
    lane_push(5, 40);
    load_weights(0, 7);
    load_weights(16, 31);
    load_weights(8, 15);
    wait_done(30000.0, "weights, as loaded");
    note($sformatf("weights: word %0d (set %0d, word %0d) rewritten to 0x%08h", patch_index, patch_index / 16, patch_index % 16, patch_value));
    ahb_write(WEIGHT_ADDR + 12'(4 * patch_index), patch_value);
    wait_det(64);
    lane_push(0, 24);
    lane_push(1, 25);
    lane_push(2, 26);
    wait_done(30000.0, "weights, patched");
    note("weights: the word restored while llr_ready is held low with sectors in flight");
    lane_push(0, 25);
    for (int e = 1; e < 6; e++) lane_push(e, 39 + e);
    while (lib_last_inst[25] < 0 || inst_got[lib_last_inst[25]] == 0) wait_det(4);
    ready_mode = READY_LOW;
    wait_det(300);
    ahb_write(WEIGHT_ADDR + 12'(4 * patch_index), weight_mem[patch_index]);
    ahb_write(WEIGHT_ADDR + 12'(4 * (16 * 8)), weight_mem[16 * 8]);
    ahb_write(WEIGHT_ADDR + 12'(4 * (16 * 10 + 15)), weight_mem[16 * 10 + 15]);
    wait_det(1000);
    ready_mode = READY_HIGH;
    wait_done(30000.0, "weights, stalled");
    lane_push(0, 27);
    lane_push(1, 28);
    lane_push(2, 29);
    wait_done(30000.0, "weights, restored");
    stalled_load_sweep();
    withheld_second_beat();
  endtask

  // pwr_good falls while the detector is powered
  task automatic drop_power(input string what);
    pc_fail = 1'b1;
    wait (pwr_good === 1'b0);
    kill_in_flight(32);
    det_view = DET_OFF;
    note($sformatf("power lost: pwr_good fell %s", what));
  endtask

  task automatic test_power_lost();
    longint fall;
    watchdog_ns = 150000.0;
    pc_ack_ns = 200;
    power_up();
    load_weights(8, 12);
    note("power lost: sectors on every engine, FIFOs partly full, source still sending");
    start_pool(3);
    wait_det(700);
    drop_power("in mid-traffic");
    fall = cycle;
    src_wait_limit = 64;
    while (pwr_req !== 1'b0) begin
      @(posedge clk_det);
      if (cycle - fall > 16) fail("pwr_req still high 16 cycles after pwr_good fell");
    end
    wait_status(ST_POWER_LOST, 1'b1, 2000.0, "power lost");
    wait_source_idle(40000.0, "power lost");
    wait_status(ST_OFF, 1'b1, 5000.0, "power lost");
    wait_det(100);
    src_wait_limit = 0;
    expect_sticky(1'b0, 1'b1, 1'b1, "after the power loss");
    void'(resolve_instances("power lost"));
    note($sformatf("power lost: %0d sectors cut, the rest of their beats discarded", sectors_cut));
    power_up();
    load_weights(8, 12);
    one_per_engine_pool("after the power loss");

    note("power lost: pwr_good falls while the partitions are held in reset");
    power_down(1'b0, 5000.0);
    ahb_write(RESET_CYCLES_ADDR, 32'd255);
    if (pwr_ack !== 1'b0) wait (pwr_ack === 1'b0);
    ahb_write(POWER_CMD_ADDR, CMD_UP);
    wait (pwr_good === 1'b1);
    #20;
    drop_power("in RESET");
    wait_status(ST_POWER_LOST, 1'b1, 2000.0, "power lost in RESET");
    wait_status(ST_OFF, 1'b1, 5000.0, "power lost in RESET");
    expect_sticky(1'b0, 1'b1, 1'b0, "after a power loss in RESET");
    ahb_write(RESET_CYCLES_ADDR, 32'd16);

    note("power lost: pwr_good falls during a drain held open by a stalled output");
    power_up();
    load_weights(8, 12);
    lane_push(0, 27);
    lane_push(1, 41);
    while (lib_last_inst[27] < 0 || inst_got[lib_last_inst[27]] == 0) wait_det(4);
    ready_mode = READY_LOW;
    wait_det(300);
    det_view = DET_UNSURE;
    ahb_write(POWER_CMD_ADDR, CMD_DOWN);
    wait_status(ST_ON, 1'b0, 2000.0, "stop");
    wait_det(200);
    drop_power("in DRAIN");
    ready_mode = READY_HIGH;
    wait_status(ST_OFF, 1'b1, 5000.0, "power lost in DRAIN");
    wait_source_idle(40000.0, "power lost in DRAIN");
    wait_det(100);
    expect_sticky(1'b0, 1'b1, 1'b1, "after a power loss in DRAIN");
    void'(resolve_instances("power lost in DRAIN"));
  endtask

  // Random bus and stream activity for a random time
  task automatic random_activity(input int cycles);
    longint end_cycle;
    int choice;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle) begin
      choice = random_below(0, 5);
      case (choice)
        0: ahb_expect(ID_ADDR, ID_VALUE, "ID");
        1: ahb_write(RESET_CYCLES_ADDR, 32'(random_below(0, 40)));
        2: ahb_write(DRAIN_TIMEOUT_ADDR, 32'(256 + random_below(0, 4096)));
        3: begin
          logic [31:0] status;
          read_status(status);
        end
        default: begin
          int word;
          word = 16 * (8 + random_below(0, 5)) + random_below(0, 16);
          ahb_write(WEIGHT_ADDR + 12'(4 * word), weight_mem[word]);
        end
      endcase
      wait_det(random_below(0, 30));
    end
  endtask

  // det_rst_n falls between clk_det edges 0 and 1 while an LLR beat waits, and llr_ready rises at edge 2
  task automatic reset_with_beat_waiting();
    longint deadline;
    longint beats;
    note("resets: det_rst_n while an LLR beat waits with llr_ready low, llr_ready high from the second edge");
    ready_mode = READY_LOW;
    lane_push(0, 41);
    deadline = cycle + 2000;
    while (!(source_is_idle && llr_valid === 1'b1)) begin
      wait_det(4);
      if (cycle > deadline) fail("bench: no LLR beat waited on llr_valid 2,000 cycles after a sector with llr_ready low");
    end
    wait_det(20);
    kill_in_flight(40);
    det_view = DET_OFF;
    after_clk_det();
    if (llr_valid !== 1'b1 || smp_ready !== 1'b1) fail("bench: llr_valid and smp_ready were not both high before det_rst_n");
    fork
      det_reset_pulse(4, 1'b0);
      begin
        // Check both ports just after each edge, which is what the next edge samples
        after_clk_det();
        ready_mode = READY_HIGH;
        if (llr_valid !== smp_ready)
          fail($sformatf("after the first clk_det edge of det_rst_n llr_valid is %b and smp_ready %b; they fall at the same edge", llr_valid, smp_ready));
        after_clk_det();
        if (smp_ready !== 1'b0) fail("smp_ready still high after the second clk_det edge of det_rst_n");
        if (llr_valid !== 1'b0) fail("llr_valid still high after the second clk_det edge of det_rst_n, at which smp_ready fell");
        beats = llr_beats;
        for (int edge_number = 3; edge_number <= 12; edge_number++) begin
          after_clk_det();
          if (llr_beats != beats) fail($sformatf("an LLR beat was transferred at clk_det edge %0d of det_rst_n, with the collector in reset", edge_number));
          if (llr_valid !== 1'b0) fail($sformatf("llr_valid high after clk_det edge %0d of det_rst_n", edge_number));
        end
      end
    join
    wait_status(ST_OFF, 1'b1, 500.0, "OFF after det_rst_n with an LLR beat waiting");
    void'(resolve_instances("det_rst_n with an LLR beat waiting"));
    note("resets: llr_valid fell with smp_ready at the second edge, and no LLR beat left in reset");
  endtask

  // det_rst_n held far longer than any handshake (2.0 us at the rated clk_det period)
  localparam int LONG_RESET_CYCLES = 1800;

  // A POWER_CMD write that meets no command in flight is not held. One behind a command waits for the four
  // crossings of its handshake, at least 4 wait states, so a bound of 3 tells the two apart.
  localparam int FREE_CMD_WAITS = 3;

  // A command is taken about four cycles of each clock after its write (12.4 ns). A late synchronizer edge
  // on each side and the STATUS read itself stay inside 32 ns.
  localparam real CMD_TAKEN_NS = 32.0;

  real hclk_edge_ns = 0.0;

  always @(posedge hclk) hclk_edge_ns = $realtime;

  // Poll STATUS until CMD_PENDING reads 0; returns the time from the end of the write, or -1 past the bound
  task automatic time_cmd_taken(input real written_ns, output real taken_ns);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (!status[ST_CMD_PENDING]) begin
        taken_ns = $realtime - written_ns;
        return;
      end
      if ($realtime - written_ns > CMD_TAKEN_NS) begin
        taken_ns = -1.0;
        return;
      end
    end
  endtask

  // Power-up given up while det_rst_n holds the array off
  task automatic give_up_in_reset();
    logic [31:0] status;
    int     up_waits;
    int     down_waits;
    longint fall;
    longint up_end;
    longint down_start;
    longint down_end;
    real    up_taken_ns;
    real    down_taken_ns;
    string  late_up;
    note($sformatf("resets: det_rst_n low for %0d cycles with the array off; POWER_CMD UP 20 cycles in, DOWN 450 cycles later",
                   LONG_RESET_CYCLES));
    power_down(1'b0, 5000.0);
    if (pwr_ack !== 1'b0 || pwr_good !== 1'b0) wait (pwr_ack === 1'b0 && pwr_good === 1'b0);
    wait_det(20);
    pwr_req_low_expected = 1'b1;
    late_up = "";
    after_clk_det();
    fall = cycle;
    fork
      det_reset_pulse(LONG_RESET_CYCLES, 1'b0);
      begin
        repeat (20) after_clk_det();
        ahb_write_waits(POWER_CMD_ADDR, CMD_UP, up_waits);
        up_end = cycle;
        read_status(status);
        if (!status[ST_OFF] || status[ST_ON] || status[ST_PWR_REQ])
          fail($sformatf("STATUS 0x%03h right after POWER_CMD UP in det_rst_n; expected OFF", status));
        note($sformatf("resets: POWER_CMD UP ended %0d cycles into det_rst_n after %0d wait states, STATUS 0x%03h",
                       up_end - fall, up_waits, status));
        if (up_waits > FREE_CMD_WAITS)
          fail($sformatf("POWER_CMD UP written in det_rst_n with nothing in flight was held for %0d wait states; at most %0d are allowed",
                         up_waits, FREE_CMD_WAITS));

        // Report a late CMD_PENDING only after the DOWN write, so that the log also shows how long that write is held
        time_cmd_taken($realtime, up_taken_ns);
        if (up_taken_ns < 0.0) begin
          late_up = $sformatf("CMD_PENDING still read 1 %.0f ns after POWER_CMD UP in det_rst_n", CMD_TAKEN_NS);
          note($sformatf("resets: %s", late_up));
        end else begin
          note($sformatf("resets: CMD_PENDING read 0 %.1f ns after POWER_CMD UP", up_taken_ns));
        end
        if (!det_low) fail("bench: det_rst_n rose before CMD_PENDING was judged after POWER_CMD UP");

        wait_cycle(up_end + 450);
        down_start = cycle;
        ahb_write_waits(POWER_CMD_ADDR, CMD_DOWN, down_waits);
        down_end = cycle;
        if (down_waits > FREE_CMD_WAITS || !det_low)
          fail($sformatf("POWER_CMD DOWN written %0d cycles into a %0d-cycle det_rst_n was held for %0d wait states (%0d clk_det cycles) and ended %s; at most %0d are allowed",
                         down_start - fall, LONG_RESET_CYCLES, down_waits, down_end - down_start,
                         either(det_low, "in the reset", $sformatf("%0d cycles after det_rst_n rose", down_end - det_rise_cycle)),
                         FREE_CMD_WAITS));
        if (late_up != "") fail(late_up);
        time_cmd_taken($realtime, down_taken_ns);
        if (down_taken_ns < 0.0) fail($sformatf("CMD_PENDING still read 1 %.0f ns after POWER_CMD DOWN in det_rst_n", CMD_TAKEN_NS));
        if (!det_low) fail("bench: det_rst_n rose before CMD_PENDING was judged after POWER_CMD DOWN");
        note($sformatf("resets: POWER_CMD DOWN ended %0d cycles into det_rst_n after %0d wait states, CMD_PENDING 0 after %.1f ns",
                       down_end - fall, down_waits, down_taken_ns));
      end
    join

    // Hold the array off well past the reset
    wait_det(100);
    read_status(status);
    if (status != 32'h2) fail($sformatf("STATUS 0x%03h 100 cycles after det_rst_n rose behind a dropped power-up; expected OFF alone", status));
    wait_det(2000);
    read_status(status);
    if (status != 32'h2) fail($sformatf("STATUS 0x%03h 2,100 cycles after det_rst_n rose behind a dropped power-up; expected OFF alone", status));
    pwr_req_low_expected = 1'b0;
    note("resets: the power-up found in det_rst_n was dropped; OFF and pwr_req low for 2,100 cycles after the reset");

    power_up();
    load_weights(8, 12);
    one_per_engine_pool("after the power-up given up in det_rst_n");
  endtask

  // Each reset alone and together, in mid-traffic and from random states
  task automatic test_resets();
    logic [31:0] status;
    watchdog_ns = 200000.0;
    pc_ack_ns = 120;
    power_up();
    ahb_write(RESET_CYCLES_ADDR, 32'd20);
    ahb_write(DRAIN_TIMEOUT_ADDR, 32'h100);
    load_weights(8, 12);
    reset_with_beat_waiting();
    power_up();
    load_weights(8, 12);

    note("resets: hresetn alone for 4 hclk cycles in mid-traffic");
    start_pool(1);
    wait_det(500);
    pwr_req_frozen = 1'b1;
    after_hclk();
    hclk_reset_pulse(4, 1'b1);
    ahb_expect(RESET_CYCLES_ADDR, 32'd16, "RESET_CYCLES after hresetn");
    ahb_expect(DRAIN_TIMEOUT_ADDR, 32'hFFFF, "DRAIN_TIMEOUT after hresetn");
    wait_status(ST_ON, 1'b1, 200.0, "ON after hresetn alone");
    wait_done(60000.0, "hresetn alone");
    pwr_req_frozen = 1'b0;
    note("resets: every LLR matched across hresetn alone, and pwr_req never moved");

    note("resets: det_rst_n alone for 4 clk_det cycles in mid-traffic, a beat in the first cycle after");
    ahb_write(RESET_CYCLES_ADDR, 32'd20);
    start_pool(1);
    wait_det(500);
    after_clk_det();
    kill_in_flight(40);
    det_view = DET_OFF;
    det_reset_pulse(4, 1'b1);
    pwr_req_low_expected = 1'b1;
    wait_source_idle(40000.0, "det_rst_n alone");
    wait_status(ST_OFF, 1'b1, 500.0, "OFF after det_rst_n alone");
    ahb_expect(RESET_CYCLES_ADDR, 32'd20, "RESET_CYCLES after det_rst_n alone");
    expect_sticky(1'b0, 1'b0, 1'b1, "after det_rst_n alone");
    note("resets: the array stays off until a new power-up command");
    start_pool(1);
    wait_source_idle(40000.0, "det_rst_n alone, off");
    wait_det(1000);
    void'(resolve_instances("det_rst_n alone"));
    pwr_req_low_expected = 1'b0;
    power_up();
    load_weights(8, 12);
    one_per_engine_pool("after det_rst_n alone");

    for (int round = 0; round < 3; round++) begin
      note($sformatf("resets: %s at minimum length from a random state",
                     either(round == 0, "both resets together", either(round == 1, "det_rst_n alone", "hresetn alone"))));
      ahb_write(RESET_CYCLES_ADDR, 32'd20);
      start_pool(1);
      ready_pct = 70;
      ready_mode = READY_RANDOM;
      src_gap_pct = 20;
      random_activity(200 + random_below(0, 700));
      src_gap_pct = 0;
      if (round != 2) begin
        kill_in_flight(40);
        det_view = DET_OFF;
      end
      after_hclk();
      fork
        if (round != 2) det_reset_pulse(4, 1'b0);
        if (round != 1) hclk_reset_pulse(4, 1'b1);
      join
      ready_mode = READY_HIGH;
      if (round == 2) begin
        ahb_expect(RESET_CYCLES_ADDR, 32'd16, "RESET_CYCLES after hresetn");
        wait_done(60000.0, "hresetn alone from a random state");
      end else begin
        wait_source_idle(40000.0, "after a reset");
        wait_status(ST_OFF, 1'b1, 2000.0, "OFF after det_rst_n");
        wait_det(100);
        void'(resolve_instances("after a reset"));
        if (round == 0) ahb_expect(RESET_CYCLES_ADDR, 32'd16, "RESET_CYCLES after both resets");
        power_up();
        load_weights(8, 12);
        one_per_engine_pool("after the resets");
      end
    end

    note("resets: both resets together while the sequencer waits for pwr_ack");
    power_down(1'b0, 5000.0);
    if (pwr_ack !== 1'b0) wait (pwr_ack === 1'b0);
    ahb_write(POWER_CMD_ADDR, CMD_UP);
    wait_det(20 + random_below(0, 60));
    if (pwr_req !== 1'b1) fail("pwr_req not high after a power-up command");
    det_view = DET_OFF;
    after_hclk();
    fork
      det_reset_pulse(4, 1'b0);
      hclk_reset_pulse(4, 1'b1);
    join
    wait_status(ST_OFF, 1'b1, 2000.0, "OFF after both resets in REQUEST");
    wait_det(400);
    if (pwr_req !== 1'b0) fail("pwr_req high after both resets");
    power_up();
    read_status(status);
    give_up_in_reset();
  endtask

  // Weight words reloaded while det_rst_n falls, and the bounds that the writes keep
  localparam int RELOAD_SET = 10;
  localparam int RELOAD_POINTS = 13;

  // A weight write waits out the 16-cycle spacing behind the word ahead (9 hclk cycles) and then that word's
  // acknowledge, which falls about four cycles of each clock later (7 hclk cycles).
  localparam int RELOAD_WAITS = 16;

  int reload_longest = 0;
  int reload_okay = 0;
  int reload_refused = 0;
  int reload_either = 0;
  int reload_across = 0;

  // One set written back to back from an address phase at this edge, det_rst_n falling offset cycles later
  task automatic reset_in_reload(input int offset, input real stretch_ns);
    logic [31:0] rdata;
    real   begun_ns [16];
    real   ended_ns [16];
    int    held [16];
    bit    refused [16];
    real   fall_ns;
    real   rise_ns;
    real   phase_ns;
    real   gone_ns;
    int    longest;
    int    okay;
    int    word;
    string pattern;
    string across;
    if (det_view != DET_ON) power_up();

    // Shift hclk against clk_det before the reload starts
    hclk_stretch_ns = stretch_ns;
    after_hclk();
    after_hclk();
    fork
      begin
        for (int w = 0; w < 16; w++) begin
          if (w > 0) after_hclk();
          word = 16 * RELOAD_SET + w;
          begun_ns[w] = $realtime;
          ahb_transfer(1'b1, WEIGHT_ADDR + 12'(4 * word), 3'd2, ~weight_mem[word], rdata, refused[w], held[w]);
          ended_ns[w] = $realtime;
        end
      end
      begin
        repeat (offset) after_clk_det();
        fall_ns = $realtime;
        phase_ns = fall_ns - hclk_edge_ns;
        det_reset_pulse(LONG_RESET_CYCLES, 1'b0);
        rise_ns = $realtime;
      end
    join
    det_view = DET_OFF;

    // STATUS.ON reads 0 in address phases from 3 clk_det and 3 hclk edges after the fall; allow one more of each
    gone_ns = fall_ns + 4.0 * det_period_ns + 8.0;
    longest = 0;
    okay = 0;
    pattern = "";
    across = "no write in wait states at the fall";
    for (int w = 0; w < 16; w++) begin
      if (held[w] > RELOAD_WAITS || ended_ns[w] > rise_ns)
        fail($sformatf("weight write %0d of set %0d, begun %0d cycles %s det_rst_n fell, was held for %0d wait states (%0d clk_det cycles) and ended %s; at most %0d are allowed",
                       w, RELOAD_SET, int'($floor((begun_ns[w] > fall_ns ? begun_ns[w] - fall_ns : fall_ns - begun_ns[w]) / det_period_ns)),
                       either(begun_ns[w] > fall_ns, "after", "before"), held[w], int'((ended_ns[w] - begun_ns[w]) / det_period_ns),
                       either(ended_ns[w] > rise_ns, $sformatf("%.1f ns after det_rst_n rose", ended_ns[w] - rise_ns), "in the reset"),
                       RELOAD_WAITS));
      if (begun_ns[w] < fall_ns && refused[w])
        fail($sformatf("weight write %0d of set %0d got ERROR, though its address phase began before det_rst_n fell with STATUS.ON at 1", w, RELOAD_SET));
      if (begun_ns[w] >= gone_ns && !refused[w])
        fail($sformatf("weight write %0d of set %0d got OKAY, though its address phase began %.1f ns after det_rst_n fell, when STATUS.ON reads 0",
                       w, RELOAD_SET, begun_ns[w] - fall_ns));
      if (held[w] > longest) longest = held[w];
      if (!refused[w]) okay++;
      if (begun_ns[w] >= fall_ns && begun_ns[w] < gone_ns) reload_either++;
      if (begun_ns[w] < fall_ns && ended_ns[w] > fall_ns + 2.05 && held[w] > 0) begin
        across = $sformatf("write %0d in wait states at the fall, held %0d", w, held[w]);
        reload_across++;
      end
      pattern = {pattern, either(refused[w], "e", "o")};
    end
    if (okay == 16 || okay == 0) fail($sformatf("bench: det_rst_n at offset %0d did not fall inside the reload", offset));
    if (longest > reload_longest) reload_longest = longest;
    reload_okay += okay;
    reload_refused += 16 - okay;
    note($sformatf("transfer resets: offset %2d, det_rst_n %.2f ns after an hclk edge: writes %s (o OKAY, e ERROR), %s, at most %0d wait states, the last ended %.0f ns into the reset",
                   offset, phase_ns, pattern, across, longest, ended_ns[15] - fall_ns));
    wait_status(ST_OFF, 1'b1, 500.0, "OFF after det_rst_n in a reload");
  endtask

  // Resets at each cycle offset of a weight-word transfer between the clocks
  task automatic test_transfer_resets();
    logic [31:0] rdata;
    bit error;
    int waits;
    int word;
    watchdog_ns = 150000.0;
    pc_ack_ns = 20;
    pc_good_ns = 5;
    pc_good_off_ns = 3;
    pc_ack_off_ns = 10;
    power_up();
    ahb_write(RESET_CYCLES_ADDR, 32'd4);
    load_weights(8, 10);

    note("transfer resets: hresetn alone at hclk offsets 0 to 9 after a weight write");
    verbose_resets = 1'b0;
    for (int k = 0; k < 10; k++) begin
      word = 16 * 9 + k;
      ahb_write(WEIGHT_ADDR + 12'(4 * word), ~weight_mem[word]);
      repeat (k) after_hclk();
      hclk_reset_pulse(4, 1'b1);
      wait_status(ST_ON, 1'b1, 200.0, "ON after hresetn");
      ahb_write(WEIGHT_ADDR + 12'(4 * word), weight_mem[word]);
    end
    ahb_write(RESET_CYCLES_ADDR, 32'd4);

    note("transfer resets: det_rst_n alone at clk_det offsets 0 to 19, a second word waiting");
    for (int k = 0; k < 20; k++) begin
      word = 16 * 8 + (k % 15);
      ahb_write(WEIGHT_ADDR + 12'(4 * word), weight_mem[word]);
      fork
        begin
          after_hclk();
          ahb_transfer(1'b1, WEIGHT_ADDR + 12'(4 * (word + 1)), 3'd2, weight_mem[word + 1], rdata, error, waits);
        end
        begin
          repeat (k) after_clk_det();
          det_reset_pulse(4, 1'b0);
        end
      join
      det_view = DET_OFF;
      wait_status(ST_OFF, 1'b1, 500.0, "OFF after det_rst_n");
      ahb_expect_error(1'b1, WEIGHT_ADDR + 12'(4 * word), 3'd2, "weight write while off");
      power_up();
      ahb_write(WEIGHT_ADDR + 12'(4 * word), weight_mem[word]);
    end

    note("transfer resets: both resets together at hclk offsets 0 to 9");
    for (int k = 0; k < 10; k++) begin
      word = 16 * 10 + k;
      ahb_write(WEIGHT_ADDR + 12'(4 * word), weight_mem[word]);
      repeat (k) after_hclk();
      fork
        det_reset_pulse(4, 1'b0);
        hclk_reset_pulse(4, 1'b1);
      join
      det_view = DET_OFF;
      ahb_expect(RESET_CYCLES_ADDR, 32'd16, "RESET_CYCLES after both resets");
      wait_status(ST_OFF, 1'b1, 500.0, "OFF after both resets");
      ahb_write(RESET_CYCLES_ADDR, 32'd4);
      power_up();
    end

    note("transfer resets: weights reloaded, sets 8 to 10 decoded");
    load_weights(8, 10);
    lane_push(0, 27);
    lane_push(1, 28);
    lane_push(2, 29);
    lane_push(3, 38);
    lane_push(4, 39);
    lane_push(5, 40);
    wait_done(30000.0, "after the transfer resets");

    note($sformatf("transfer resets: det_rst_n for %0d cycles, falling 20 to 80 cycles into a reload of set %0d, at %0d points",
                   LONG_RESET_CYCLES, RELOAD_SET, RELOAD_POINTS));
    for (int point = 0; point < RELOAD_POINTS; point++)
      reset_in_reload(20 + 5 * point, 0.13 + 0.37 * (point % 5));
    if (reload_across == 0) fail("bench: det_rst_n never fell while a weight write was in wait states");
    note($sformatf("transfer resets: %0d writes OKAY and %0d ERROR, %0d begun while STATUS.ON could read either, %0d in wait states at the fall; at most %0d wait states, none past the reset",
                   reload_okay, reload_refused, reload_either, reload_across, reload_longest));

    note($sformatf("transfer resets: set %0d reloaded after the resets, sectors on sets 8 to 10 decoded", RELOAD_SET));
    power_up();
    load_weights(RELOAD_SET, RELOAD_SET);
    lane_push(0, 29);
    lane_push(1, 40);
    lane_push(2, 27);
    lane_push(3, 28);
    wait_done(30000.0, "after the resets in a reload");
  endtask

  int sweep_hold = 1 << 30;

  // One power-down with a sector's first beat at a given offset from the command; returns 1 if it was refused
  task automatic sweep_point(input int lib, input int other, input int offset, output bit refused);
    logic [31:0] status;
    int count;
    int earlier;
    power_up();
    load_weights(lib_set(lib), lib_set(lib));
    // Send a one-beat sector just ahead, so that it is still in its engine through the drain
    if (other >= 0) begin
      load_weights(lib_set(other), lib_set(other));
      earlier = lib_last_inst[other];
      lane_push(1, other);
      while (lib_last_inst[other] == earlier) @(posedge clk_det);
    end
    // Count the offset from the start of the command's address phase
    det_view = DET_UNSURE;
    fork
      ahb_write(POWER_CMD_ADDR, CMD_DOWN);
      begin
        after_hclk();
        repeat (offset) after_clk_det();
        lane_push(0, lib);
      end
    join
    wait_status(ST_OFF, 1'b1, 20000.0, "power-down sweep");
    det_view = DET_OFF;
    wait_source_idle(20000.0, "power-down sweep");
    wait_det(20);
    read_status(status);
    if (status[ST_DRAIN_TIMEOUT] || status[ST_POWER_LOST]) fail($sformatf("power-down sweep: STATUS 0x%03h", status));
    if (pending_whole != 0) fail("power-down sweep: a sector opened before the command was cut");
    count = resolve_instances("power-down sweep");
    refused = count != 0;
    // Hold the drain for 16 empty cycles after the last LLR beat, then one in ISOLATE, before pwr_req falls
    if (!refused || other >= 0) begin
      if (pwr_req_fall_cycle - last_llr_cycle < 18)
        fail($sformatf("power-down sweep: pwr_req fell %0d cycles after the last LLR beat; the drain holds 16 empty cycles and ISOLATE one",
                       pwr_req_fall_cycle - last_llr_cycle));
      if (pwr_req_fall_cycle - last_llr_cycle < sweep_hold) sweep_hold = int'(pwr_req_fall_cycle - last_llr_cycle);
    end
    if (status[ST_DISCARD] != refused)
      fail($sformatf("power-down sweep: DISCARD is %0d, but the swept sector was %s", status[ST_DISCARD], either(refused, "refused", "decoded")));
    model_close_all();
  endtask

  // Power-down with a first beat swept over 0 to 16 clk_det cycles after the command
  task automatic test_powerdown();
    bit refused;
    bit previous;
    int flip;
    int decoded_count;
    int refused_count;
    string outcomes;
    watchdog_ns = 200000.0;
    pc_ack_ns = 20;
    pc_good_ns = 5;
    pc_good_off_ns = 3;
    pc_ack_off_ns = 10;
    ahb_write(RESET_CYCLES_ADDR, 32'd4);
    ahb_write(DRAIN_TIMEOUT_ADDR, 32'h200);
    decoded_count = 0;
    refused_count = 0;
    flip = 8;
    for (int phase = 0; phase < 3; phase++) begin
      int first;
      int last;
      first = phase == 0 ? 0 : (flip > 2 ? flip - 2 : 0);
      last = phase == 0 ? 16 : (flip < 15 ? flip + 2 : 16);
      outcomes = "";
      note($sformatf("power-down sweep, phase %0d: offsets %0d to %0d, library sector 40%s", phase, first, last,
                     either(phase == 1, ", with sector 38 still in another engine", "")));
      for (int offset = first; offset <= last; offset++) begin
        hclk_stretch_ns = 0.29 * phase + 0.11;
        sweep_point(40, phase == 1 ? 38 : -1, offset, refused);
        if (refused) refused_count++;
        else decoded_count++;
        if (phase == 0 && offset > 0 && refused != previous) flip = offset;
        previous = refused;
        outcomes = {outcomes, either(refused, "r", "d")};
      end
      note($sformatf("power-down sweep, phase %0d: outcomes by offset %s (d decoded whole, r refused)", phase, outcomes));
    end
    note($sformatf("power-down sweep: %0d decoded whole, %0d refused", decoded_count, refused_count));
    note($sformatf("power-down sweep: pwr_req fell at least %0d cycles after the last LLR beat", sweep_hold));
    if (decoded_count == 0 || refused_count == 0) note("power-down sweep: the sweep did not reach both outcomes");
  endtask

  // Dispatcher rules
  function automatic logic [63:0] beat_of(int lib, int index, int tag, bit first, bit last);
    logic [63:0] beat;
    beat = sample_mem[lib_offset[lib] + index];
    beat[61:48] = 14'(tag);
    beat[62] = first;
    beat[63] = last;
    return beat;
  endfunction

  int open_libs [7] = '{44, 43, 27, 28, 29, 24, 26};

  task automatic test_dispatch();
    int tag;
    longint full_before;
    longint repeat_before;
    longint unknown_before;
    int before_45;
    int before_42;
    int before_41;
    logic [31:0] status;
    watchdog_ns = 100000.0;
    note("dispatch: beats while the detector is off are discarded and never hang");
    src_wait_limit = 32;
    direct_push(beat_of(30, 0, 12345, 1'b1, 1'b0));
    direct_push(beat_of(30, 0, 12345, 1'b0, 1'b0));
    direct_push(beat_of(30, 0, 12345, 1'b0, 1'b1));
    direct_push(beat_of(30, 0, 2222, 1'b1, 1'b1));
    lane_push(0, 41);
    wait_source_idle(2000.0, "beats while off");
    wait_det(50);
    src_wait_limit = 0;
    expect_sticky(1'b0, 1'b0, 1'b1, "after beats while off");
    power_up();
    load_weights(8, 15);

    note("dispatch: one-beat, two-beat and one-window sectors back to back on one engine, llr_ready random");
    src_burst = 1'b1;
    ready_pct = 60;
    ready_mode = READY_RANDOM;
    for (int lib = 38; lib < 44; lib++) lane_push(0, lib);
    lane_push(1, 24);
    lane_push(1, 39 + 5);
    wait_done(20000.0, "tiny sectors");
    ready_mode = READY_HIGH;
    if (expect_discard) fail("bench: a discard was predicted among tiny sectors");
    expect_sticky(1'b0, 1'b0, 1'b0, "after tiny sectors");

    note("dispatch: a repeated tag and unknown tags inside an open sector");
    lane_push(0, 45);
    while (lib_last_inst[45] < 0 || inst_sent[lib_last_inst[45]] < 10) wait_det(4);
    tag = lib_tag[45];
    repeat_before = discards_repeat;
    unknown_before = discards_unknown;
    direct_push(beat_of(38, 0, tag, 1'b1, 1'b1));
    direct_push(beat_of(39, 1, tag, 1'b1, 1'b0));
    direct_push(beat_of(40, 2, 16'h3FFF, 1'b0, 1'b0));
    direct_push(beat_of(40, 3, 16'h2AAA, 1'b0, 1'b1));
    direct_push(beat_of(40, 4, lib_tag[44], 1'b0, 1'b0));
    wait_done(20000.0, "repeated tag");
    expect_sticky(1'b0, 1'b0, 1'b1, "after a repeated tag");
    if (discards_repeat - repeat_before != 2 || discards_unknown - unknown_before != 3) fail("bench: the repeated and unknown tags were not all discarded");

    note("dispatch: two first beats for the last free engine, then a ninth sector");
    for (int e = 0; e < 7; e++) begin
      lane_pause_lib[e] = open_libs[e];
      lane_pause_at[e] = 1;
      lane_pause_cycles[e] = 300;
      lane_push(e, open_libs[e]);
    end
    while (open_count < 7) begin
      @(posedge clk_det);
      if (source_idle()) fail("bench: seven sectors did not open");
    end
    full_before = discards_full;
    before_45 = lib_last_inst[45];
    before_42 = lib_last_inst[42];
    before_41 = lib_last_inst[41];
    lane_push(7, 45);
    lane_push(8, 42);
    lane_push(8, 41);
    while (lane_lib[8] >= 0 || lane_head[8] != lane_tail[8]) wait_det(4);
    if (discards_full - full_before != 2)
      fail($sformatf("bench: %0d first beats refused with every engine open, expected 2", discards_full - full_before));
    if (lib_last_inst[45] == before_45 || lib_last_inst[42] != before_42 || lib_last_inst[41] != before_41)
      fail("bench: the first of two first beats did not open the last engine");
    wait_done(40000.0, "ninth sector");

    read_status(status);
    if (!status[ST_DISCARD]) fail("DISCARD not set after discarded beats");
  endtask

  // A POWER_CMD write that ends within this many wait states whatever pwr_ack does
  localparam int POWER_CMD_WAITS = 16;

  task automatic power_cmd_bounded(input logic [31:0] command, input string what);
    int waits;
    ahb_wait_limit = POWER_CMD_WAITS;
    ahb_wait_what = what;
    ahb_write_waits(POWER_CMD_ADDR, command, waits);
    ahb_wait_limit = 20000;
    ahb_wait_what = "";
    note($sformatf("ahb: %s ended after %0d wait states", what, waits));
  endtask

  // Take the detector from ON to OFF by det_rst_n, with pwr_ack and pwr_good kept high after pwr_req falls
  task automatic reset_with_late_ack(input int ack_ns);
    power_up();
    pc_good_off_ns = ack_ns - pc_ack_off_ns;
    det_view = DET_OFF;
    after_clk_det();
    det_reset_pulse(5, 1'b0);
    if (pwr_req !== 1'b0) fail("pwr_req still high after det_rst_n");
    wait_status(ST_OFF, 1'b1, 500.0, "OFF after det_rst_n");
    if (pwr_ack !== 1'b1) fail("bench: pwr_ack fell before the power commands");
    pc_good_off_ns = 15;
  endtask

  // Power commands while the controller still holds pwr_ack high after the supply was released
  task automatic test_late_ack();
    logic [31:0] status;
    int reads;
    note("ahb: det_rst_n while on, pwr_ack and pwr_good held high for 20 us; POWER_CMD UP, then DOWN 200 cycles later");
    reset_with_late_ack(20000);
    pwr_req_cancelled = 1'b1;
    power_cmd_bounded(CMD_UP, "POWER_CMD UP in OFF with pwr_ack high");
    wait_det(200);
    power_cmd_bounded(CMD_DOWN, "POWER_CMD DOWN behind it");
    wait_status(ST_OFF, 1'b1, 200.0, "OFF after a power-down while a power-up waited for pwr_ack");
    if (pwr_ack !== 1'b1) fail("bench: pwr_ack fell before the power-down was judged");
    wait (pwr_ack === 1'b0);
    wait_det(300);
    read_status(status);
    if (status[3:0] != 4'b0010) fail($sformatf("STATUS 0x%03h after pwr_ack fell behind a cancelled power-up; expected OFF alone", status));
    pwr_req_cancelled = 1'b0;
    note("ahb: the block stayed OFF and pwr_req never rose");

    note("ahb: POWER_CMD UP in OFF with pwr_ack high for 4 us; STATUS reads 0 in its low bits until pwr_ack falls");
    reset_with_late_ack(4000);
    power_cmd_bounded(CMD_UP, "POWER_CMD UP in OFF with pwr_ack high");
    read_status(status);
    if (!status[ST_CMD_PENDING]) fail("CMD_PENDING not set right after a POWER_CMD write with pwr_ack high");
    wait_status(ST_CMD_PENDING, 1'b0, 100.0, "power-up taken while pwr_ack is high");
    reads = 0;
    while (pwr_ack === 1'b1) begin
      read_status(status);
      // A read that ended before pwr_ack fell cannot show the sequencer's answer to the fall
      if (pwr_ack === 1'b1) begin
        if (status[3:0] != 4'b0000) fail($sformatf("STATUS 0x%03h while a taken power-up waits for pwr_ack; expected ON, OFF, CMD_PENDING and PWR_REQ at 0", status));
        reads++;
      end
      wait_det(50);
    end
    while (pwr_req !== 1'b1) begin
      @(posedge clk_det);
      if (cycle - pwr_ack_fall_cycle > 16) fail("pwr_req not high 16 cycles after pwr_ack fell behind a taken power-up");
    end
    note($sformatf("ahb: %0d STATUS reads of 0x000 while pwr_ack was high, pwr_req rose %0d cycles after pwr_ack fell",
                   reads, pwr_req_rise_cycle - pwr_ack_fall_cycle));
    wait_status(ST_ON, 1'b1, 20000.0, "power-up after pwr_ack fell");
    expect_sticky(1'b0, 1'b0, 1'b0, "after a power-up that waited for pwr_ack");
    det_view = DET_ON;
    power_down(1'b0, 5000.0);

    note("ahb: test_mode forces pwr_req high and the controller answers; POWER_CMD UP, then DOWN 200 cycles later");
    after_clk_det();
    test_mode = 1'b1;
    wait (pwr_ack === 1'b1 && pwr_good === 1'b1);
    wait_det(8);
    power_cmd_bounded(CMD_UP, "POWER_CMD UP in test_mode with pwr_ack high");
    wait_det(200);
    read_status(status);
    if (status[ST_PWR_REQ] || status[ST_ON]) fail($sformatf("STATUS 0x%03h in test_mode after a power-up with pwr_ack high", status));
    power_cmd_bounded(CMD_DOWN, "POWER_CMD DOWN in test_mode");
    wait_det(20);

    // Move test_mode away from the clock edge, where the port monitor would race it
    after_clk_det();
    test_mode = 1'b0;
    pwr_req_cancelled = 1'b1;
    wait (pwr_ack === 1'b0);
    wait_det(300);
    read_status(status);
    if (status[3:0] != 4'b0010) fail($sformatf("STATUS 0x%03h after test_mode and pwr_ack fell behind a cancelled power-up; expected OFF alone", status));
    pwr_req_cancelled = 1'b0;
    note("ahb: the block stayed OFF and pwr_req never rose after test_mode fell");
  endtask

  // AHB-Lite registers, errors and wait states
  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    int waits;
    int total;
    watchdog_ns = 100000.0;
    pc_ack_ns = 300;
    note("ahb: reset values and read-only, read-write and write-only registers");
    ahb_expect(ID_ADDR, ID_VALUE, "ID");
    ahb_expect(RESET_CYCLES_ADDR, 32'd16, "RESET_CYCLES reset value");
    ahb_expect(DRAIN_TIMEOUT_ADDR, 32'hFFFF, "DRAIN_TIMEOUT reset value");
    read_status(status);
    if (status != 32'h2) fail($sformatf("STATUS after reset is 0x%03h, expected OFF alone", status));
    ahb_expect(POWER_CMD_ADDR, 32'h0, "POWER_CMD read");
    ahb_expect(WEIGHT_ADDR, 32'h0, "WEIGHT read");
    ahb_expect(12'hFFC, 32'h0, "WEIGHT read");
    ahb_write(RESET_CYCLES_ADDR, 32'hFFFF_FF5A);
    ahb_expect(RESET_CYCLES_ADDR, 32'h5A, "RESET_CYCLES field");
    ahb_write(DRAIN_TIMEOUT_ADDR, 32'hABCD_1234);
    ahb_expect(DRAIN_TIMEOUT_ADDR, 32'h1234, "DRAIN_TIMEOUT field");

    note("ahb: ERROR for bad sizes, misaligned and unmapped addresses, read-only writes and weights while off");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(1'b1, RESET_CYCLES_ADDR, 3'(size), "write of a bad size");
        ahb_expect_error(1'b0, ID_ADDR, 3'(size), "read of a bad size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(1'b1, RESET_CYCLES_ADDR + 12'(offset), 3'd2, "misaligned write");
      ahb_expect_error(1'b0, DRAIN_TIMEOUT_ADDR + 12'(offset), 3'd2, "misaligned read");
      ahb_expect_error(1'b1, WEIGHT_ADDR + 12'(offset), 3'd2, "misaligned weight write");
    end
    ahb_expect_error(1'b1, RESET_CYCLES_ADDR + 12'd1, 3'd0, "byte write");
    ahb_expect_error(1'b1, RESET_CYCLES_ADDR + 12'd2, 3'd1, "halfword write");
    ahb_expect_error(1'b0, 12'h014, 3'd2, "unmapped read");
    ahb_expect_error(1'b1, 12'h014, 3'd2, "unmapped write");
    ahb_expect_error(1'b0, 12'h400, 3'd2, "unmapped read");
    ahb_expect_error(1'b1, 12'h7FC, 3'd2, "unmapped write");
    ahb_expect_error(1'b1, ID_ADDR, 3'd2, "write to ID");
    ahb_expect_error(1'b1, STATUS_ADDR, 3'd2, "write to STATUS");
    ahb_expect_error(1'b1, WEIGHT_ADDR, 3'd2, "weight write while off");
    ahb_expect_error(1'b1, 12'hFFC, 3'd2, "weight write while off");
    ahb_expect(ID_ADDR, ID_VALUE, "ID after a write to it");
    ahb_expect(RESET_CYCLES_ADDR, 32'h5A, "RESET_CYCLES after refused writes");
    ahb_expect(DRAIN_TIMEOUT_ADDR, 32'h1234, "DRAIN_TIMEOUT after refused reads");

    note("ahb: an address phase while another slave holds the bus ready low");
    after_hclk();
    ahb_hsel = 1'b0;
    ahb_haddr = RESET_CYCLES_ADDR;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    after_hclk();
    other_data_phase = 1'b1;
    other_ready = 1'b0;
    ahb_hwdata = 32'h77;
    ahb_hsel = 1'b1;
    ahb_haddr = RESET_CYCLES_ADDR;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    repeat (3) after_hclk();
    other_ready = 1'b1;
    after_hclk();
    other_data_phase = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h33;
    forever begin
      logic ready;
      logic response;
      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      after_hclk();
      if (ready === 1'b1) begin
        if (response !== 1'b0) fail("write after another slave's wait states got ERROR");
        break;
      end
    end
    ahb_expect(RESET_CYCLES_ADDR, 32'h33, "RESET_CYCLES written once after another slave's transfer");

    note("ahb: POWER_CMD with neither or both bits issues nothing; DOWN while off is ignored");
    ahb_write(POWER_CMD_ADDR, 32'h0);
    ahb_write(POWER_CMD_ADDR, 32'h3);
    ahb_write(POWER_CMD_ADDR, CMD_DOWN);
    wait_det(400);
    if (pwr_req !== 1'b0) fail("a POWER_CMD write with neither or both bits raised pwr_req");
    read_status(status);
    if (status != 32'h2) fail($sformatf("STATUS 0x%03h after commands that do nothing", status));

    note("ahb: test_mode forces pwr_req high");
    test_mode = 1'b1;
    wait_det(8);
    if (pwr_req !== 1'b1) fail("pwr_req not high while test_mode is high");
    test_mode = 1'b0;
    wait_det(8);
    if (pwr_req !== 1'b0) fail("pwr_req still high after test_mode fell");
    if (pwr_ack !== 1'b0) wait (pwr_ack === 1'b0);

    note("ahb: a second POWER_CMD while the first is pending is held with wait states");
    ahb_write(POWER_CMD_ADDR, CMD_UP);
    read_status(status);
    if (!status[ST_CMD_PENDING]) fail("CMD_PENDING not set right after a POWER_CMD write");
    ahb_write_waits(POWER_CMD_ADDR, CMD_UP, waits);
    ahb_write_waits(POWER_CMD_ADDR, CMD_UP, waits);
    if (waits == 0) fail("a POWER_CMD write while the previous command was pending had no wait states");
    note($sformatf("ahb: POWER_CMD held for %0d wait states", waits));
    wait_status(ST_CMD_PENDING, 1'b0, 200.0, "command taken");
    note("ahb: a power-down command while pwr_ack is awaited");
    read_status(status);
    if (!status[ST_PWR_REQ] || status[ST_ON] || status[ST_OFF]) fail($sformatf("STATUS 0x%03h while waiting for pwr_ack", status));
    ahb_write(POWER_CMD_ADDR, CMD_DOWN);
    wait_status(ST_OFF, 1'b1, 2000.0, "power-down from REQUEST");
    if (pwr_req !== 1'b0) fail("pwr_req high after a power-down from REQUEST");
    expect_sticky(1'b0, 1'b0, 1'b0, "after a power-down from REQUEST");

    note("ahb: RESET_CYCLES of 0 acts as 4; power-up, an ignored second power-up, back-to-back weight writes");
    ahb_write(RESET_CYCLES_ADDR, 32'h0);
    power_up();
    direct_push(beat_of(30, 0, 16'h1555, 1'b0, 1'b1));
    wait_source_idle(200.0, "unknown tag");
    wait_det(20);
    ahb_write(POWER_CMD_ADDR, CMD_UP);
    wait_status(ST_CMD_PENDING, 1'b0, 200.0, "command taken");
    wait_det(20);
    read_status(status);
    if (!status[ST_ON] || !status[ST_DISCARD]) fail($sformatf("a power-up command while on changed STATUS to 0x%03h", status));
    total = 0;
    for (int w = 16 * 8; w < 16 * 9; w++) begin
      ahb_write_waits(WEIGHT_ADDR + 12'(4 * w), weight_mem[w], waits);
      total += waits;
    end
    note($sformatf("ahb: 16 back-to-back weight writes took %0d wait states", total));
    if (total == 0) fail("back-to-back weight writes had no wait states");
    after_hclk();
    ahb_transfer(1'b0, WEIGHT_ADDR + 12'(4 * 16 * 8), 3'd2, 32'h0, data, error, waits);
    if (error || data !== 32'h0) fail("a weight read while on did not return 0 with OKAY");
    repeat (64) @(posedge clk_det);
    lane_push(0, 27);
    lane_push(1, 38);
    wait_done(20000.0, "after register tests");
    power_down(1'b0, 10000.0);
    expect_sticky(1'b0, 1'b0, 1'b1, "after power-down");
    test_late_ack();
  endtask

  // Test cases from the repository
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    $fclose(fd);
  endtask

  task automatic load_cases();
    int bits;
    int expected_bits;
    require_file("tests/cases/weights.hex");
    require_file("tests/cases/weight_patch.hex");
    require_file("tests/cases/sectors.hex");
    require_file("tests/cases/samples.hex");
    require_file("tests/cases/llrs.hex");
    $readmemh("tests/cases/weights.hex", weight_mem);
    $readmemh("tests/cases/weight_patch.hex", patch_mem);
    $readmemh("tests/cases/sectors.hex", sector_mem);
    $readmemh("tests/cases/samples.hex", sample_mem);
    $readmemh("tests/cases/llrs.hex", llr_mem);
    sector_count = int'(sector_mem[0]);
    if (sector_count < 62 || sector_count > MAX_SECTORS) fail($sformatf("sectors.hex lists %0d sectors", sector_count));
    for (int i = 0; i < sector_count; i++) begin
      lib_tag[i] = int'(sector_mem[1 + 4 * i][13:0]);
      bits = int'(sector_mem[2 + 4 * i]);
      lib_beats[i] = bits / 8;
      lib_offset[i] = int'(sector_mem[3 + 4 * i]);
      lib_patched[i] = int'(sector_mem[4 + 4 * i][0]);
      lib_last_inst[i] = -1;
      lib_other_next[i] = -1;
      if (bits % 8 != 0 || bits < 8 || lib_offset[i] + lib_beats[i] > MAX_BEATS) fail($sformatf("library sector %0d has %0d bits at beat %0d", i, bits, lib_offset[i]));
      for (int b = 0; b < lib_beats[i]; b++) begin
        if (sample_mem[lib_offset[i] + b][63:48] !== {b == lib_beats[i] - 1, b == 0, 14'(lib_tag[i])})
          fail($sformatf("samples.hex beat %0d does not carry the tag and flags of library sector %0d", lib_offset[i] + b, i));
        if (llr_mem[lib_offset[i] + b][63:48] !== {b == lib_beats[i] - 1, b == 0, 14'(lib_tag[i])})
          fail($sformatf("llrs.hex beat %0d does not carry the tag and flags of library sector %0d", lib_offset[i] + b, i));
      end
      if (i < 16) expected_bits = 36000;
      else if (i < 24) expected_bits = 35976;
      else if (i < 30) expected_bits = 1024;
      else case ((i - 30) % 8)
        0: expected_bits = 8;
        1: expected_bits = 16;
        2: expected_bits = 120;
        3: expected_bits = 128;
        4: expected_bits = 136;
        5: expected_bits = 256;
        6: expected_bits = 512;
        default: expected_bits = 1000;
      endcase
      if (i < 62 && bits != expected_bits) fail($sformatf("library sector %0d has %0d bits, expected %0d", i, bits, expected_bits));
      if (i < 62 && lib_patched[i] != (i >= 24 && i < 27)) fail($sformatf("library sector %0d has the wrong patched flag", i));
    end
    patch_index = int'(patch_mem[0]);
    patch_value = patch_mem[1];
    if (patch_index < 16 * 9 || patch_index >= 16 * 10) fail($sformatf("weight_patch.hex names word %0d, outside set 9", patch_index));
    note($sformatf("test cases: %0d library sectors, %0d sample beats", sector_count, lib_offset[sector_count - 1] + lib_beats[sector_count - 1]));
  endtask

  // Main sequence
  initial begin : main
    for (int t = 0; t < TAGS; t++) begin
      tag_inst[t] = -1;
      open_tag[t] = 1'b0;
      open_inst[t] = -1;
      tag_busy[t] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_head[l] = 0;
      lane_tail[l] = 0;
      lane_lib[l] = -1;
      lane_beat[l] = 0;
      lane_start[l] = 0;
      lane_pause_lib[l] = -1;
      lane_pause_at[l] = 0;
      lane_pause_cycles[l] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    random_state[0] = {32'(text_hash(test_name)), 32'(run_seed)} | 64'h1;
    random_state[1] = random_state[0] ^ 64'h9E37_79B9_7F4A_7C15;
    random_state[2] = random_state[0] ^ 64'hD1B5_4A32_D192_ED03;
    load_cases();
    note($sformatf("test %s, seed %0d, clk_det %.3f ns, hclk 2.000 ns from %.3f ns", test_name, run_seed, det_period_ns, hclk_phase_ns));

    // Apply both resets, then let the synchronizers settle
    repeat (10) @(posedge clk_det);
    after_hclk();
    hresetn = 1'b1;
    after_clk_det();
    det_rst_n = 1'b1;
    det_rise_cycle = cycle;
    det_low = 1'b0;
    repeat (8) @(posedge clk_det);
    src_enable = 1'b1;
    ready_mode = READY_HIGH;

    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "drain":        test_drain();
      "weights":      test_weights();
      "power_lost":   test_power_lost();
      "resets":       test_resets();
      "xfer_resets":  test_transfer_resets();
      "powerdown":    test_powerdown();
      "dispatch":     test_dispatch();
      "ahb":          test_ahb();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Every sector that was not refused must have arrived whole
    wait_done(100000.0, "end of run");
    void'(resolve_instances("end of run"));
    note($sformatf("summary: %0d sample beats in (%0d discarded: %0d while off, %0d repeated tag, %0d all engines open, %0d unknown tag)",
                   samples_in, discards_off + discards_repeat + discards_full + discards_unknown, discards_off, discards_repeat, discards_full, discards_unknown));
    note($sformatf("summary: %0d sectors whole, %0d cut by a reset, %0d refused; %0d LLR beats checked; %0d AHB-Lite transfers, %0d weight words, %0d power-ups",
                   sectors_whole, sectors_cut, sectors_refused, llr_beats, ahb_count, weight_words, power_ups));
    note($sformatf("summary: scan_out[15:0] checked at 0 on %0d clk_det edges with every partition isolated", clamp_checks));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
