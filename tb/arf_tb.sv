`timescale 1ns/1ps

module arf_tb;

  // config.hex words, as written by model/gen_vectors.py
  localparam int CFG_PHASES = 0;
  localparam int CFG_WATCHDOG = 1;
  localparam int CFG_CTRL = 2;
  localparam int CFG_READY_COUNT = 3;
  localparam int CFG_STIM_COUNT = 4;
  localparam int CFG_TABLE = 5;
  localparam int CFG_ALT = 6;
  localparam int CFG_MARKER = 7;
  localparam logic [31:0] MARKER = 32'h4152_4631;
  localparam int CFG_LENGTH = 8;
  localparam int CFG_PHASE = 24;
  localparam int CFG_PHASE_STRIDE = 8;
  localparam int CFG_PARAM = 48;
  localparam int CFG_WORDS = 80;
  // run parameters at CFG_PARAM + index
  localparam int P_FRAMING_COUNT = 0;
  localparam int P_STALL_SEGMENT = 1;
  localparam int P_STALL_WAIT = 2;
  localparam int P_ENABLE_TICK = 3;
  localparam int P_LENGTH_TICK = 4;
  localparam int P_LENGTH_REGION = 5;
  localparam int P_LENGTH_VALUE = 6;
  localparam int P_DISABLE_FRAME = 7;
  localparam int P_TABLE_FRAME = 8;
  localparam int P_TEST_WEIGHT = 9;
  localparam int P_KEPT_LENGTH = 10;
  localparam int P_RESET_BEAT = 11;
  localparam int P_LONG_RESET = 12;
  localparam int P_SWITCH_MARGIN = 13;
  localparam int P_CORE_RESET_CYCLE = 14;
  localparam int P_FABRIC_RESET_CYCLE = 15;
  localparam int P_ENABLE_FRAME = 16;
  localparam int P_ENABLE_BEAT = 17;
  localparam int P_RESET_WAIT = 18;
  localparam int PHASE_READOUT = 0;
  localparam int PHASE_EXPECTED = 1;
  localparam int PHASE_STROBES = 2;
  localparam int PHASE_TICKS = 3;
  localparam int PHASE_FRAMES = 4;

  localparam int MAX_READOUT = 16384;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_STROBES = 256;
  localparam int MAX_TICKS = 1024;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_READY = 8192;
  localparam int MAX_STIM = 4096;

  localparam int STROBE_AT_ACCEPT = 1;
  localparam int STROBE_AT_BOUNDARY = 2;
  localparam int TICK_CYCLES = 3840;
  localparam int CORE_RESET_MIN = 3;
  localparam int FABRIC_RESET_MIN = 16;
  localparam int SYNC_EDGES = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMING = 12'h00C;
  localparam logic [11:0] ADDR_LAG = 12'h010;
  localparam logic [11:0] ADDR_TICK = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4152_4632;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [11:0] HOLES [7] = '{12'h018, 12'h03C, 12'h080, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};

  localparam int STATUS_TABLE_OPEN = 0;
  localparam int STATUS_BYPASS = 1;
  localparam int STATUS_SYNCED = 2;
  localparam int STATUS_FRAMING = 8;
  localparam int STATUS_LAGGING = 9;
  localparam int STATUS_MASK_LOST = 10;
  localparam int STATUS_SATURATED = 11;

  // ports
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic rd_valid = 1'b0;
  logic rd_ready;
  logic rd_first = 1'b0;
  logic [63:0] rd_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [63:0] out_data;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic stim_in_valid = 1'b0;
  logic [127:0] stim_in_data = '0;
  logic stim_strobe = 1'b0;
  logic [3:0] stim_region = '0;
  logic stim_out_valid;
  logic [127:0] stim_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  arf dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_first(rd_first),
    .rd_data(rd_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .stim_in_valid(stim_in_valid),
    .stim_in_data(stim_in_data),
    .stim_strobe(stim_strobe),
    .stim_region(stim_region),
    .stim_out_valid(stim_out_valid),
    .stim_out_data(stim_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection and clocks
  string test_name = "workload";
  bit verbose = 1'b0;
  real period_ns = 8.138;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_fabric = ~clk_fabric;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // case data
  logic [31:0] config_mem [0:CFG_WORDS-1];
  logic [79:0] readout_mem [0:MAX_READOUT-1];
  logic [63:0] expected_mem [0:MAX_EXPECTED-1];
  logic [63:0] alt_mem [0:MAX_EXPECTED-1];
  logic [63:0] strobe_mem [0:MAX_STROBES-1];
  logic [15:0] mask_mem [0:MAX_TICKS-1];
  logic [31:0] frame_mem [0:MAX_FRAMES-1];
  logic [63:0] ready_mem [0:MAX_READY-1];
  logic [159:0] stim_mem [0:MAX_STIM-1];
  logic [17:0] table_mem [0:63];
  logic [17:0] default_mem [0:63];

  int phase_count = 0;
  int phase = 0;
  int readout_count = 0;
  int expected_count = 0;
  int strobe_count = 0;
  int tick_count = 0;
  int frame_count = 0;
  int ready_count = 0;
  int stim_count = 0;
  bit have_alt = 1'b0;

  int errors = 0;
  bit finished = 1'b0;

  function automatic string case_file(string name);
    return $sformatf("tests/cases/%s/%s", test_name, name);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("[%0t] ERROR %s: %s", $time, test_name, message);
    if (errors >= 20)
      finish_run();
  endtask

  function automatic int param(int index);
    return int'(config_mem[CFG_PARAM + index]);
  endfunction

  function automatic int phase_word(int number, int field);
    return int'(config_mem[CFG_PHASE + CFG_PHASE_STRIDE * number + field]);
  endfunction

  task automatic load_case();
    config_mem[CFG_MARKER] = '0;
    $readmemh(case_file("config.hex"), config_mem);
    if (config_mem[CFG_MARKER] !== MARKER) begin
      $display("BENCH FAIL: no vectors for run %s, run python3 model/gen_vectors.py", test_name);
      $error("missing vectors");
      $finish;
    end
    phase_count = int'(config_mem[CFG_PHASES]);
    ready_count = int'(config_mem[CFG_READY_COUNT]);
    stim_count = int'(config_mem[CFG_STIM_COUNT]);
    check_size("ready", ready_count, MAX_READY);
    check_size("stimulus", stim_count, MAX_STIM);
    $readmemh(case_file("ready.hex"), ready_mem, 0, ready_count - 1);
    if (stim_count > 0)
      $readmemh(case_file("stim.hex"), stim_mem, 0, stim_count - 1);
    if (config_mem[CFG_TABLE] != 0)
      $readmemh(case_file("table.hex"), table_mem);
    $readmemh(case_file("defaults.hex"), default_mem);
  endtask

  task automatic check_size(string what, int count, int limit);
    if (count > limit) begin
      $display("BENCH FAIL: %0d %s entries, the bench holds %0d", count, what, limit);
      $error("vectors too large");
      $finish;
    end
  endtask

  task automatic load_phase(int number);
    if (number >= phase_count) begin
      fail($sformatf("phase %0d is not in the vectors", number));
      return;
    end
    phase = number;
    readout_count = phase_word(number, PHASE_READOUT);
    expected_count = phase_word(number, PHASE_EXPECTED);
    strobe_count = phase_word(number, PHASE_STROBES);
    tick_count = phase_word(number, PHASE_TICKS);
    frame_count = phase_word(number, PHASE_FRAMES);
    check_size("readout", readout_count, MAX_READOUT);
    check_size("expected", expected_count, MAX_EXPECTED);
    check_size("strobe", strobe_count, MAX_STROBES);
    check_size("tick", tick_count, MAX_TICKS);
    check_size("frame", frame_count, MAX_FRAMES);
    $readmemh(case_file($sformatf("readout_%0d.hex", number)), readout_mem, 0, readout_count - 1);
    if (expected_count > 0)
      $readmemh(case_file($sformatf("expected_%0d.hex", number)), expected_mem, 0, expected_count - 1);
    if (strobe_count > 0)
      $readmemh(case_file($sformatf("strobes_%0d.hex", number)), strobe_mem, 0, strobe_count - 1);
    $readmemh(case_file($sformatf("masks_%0d.hex", number)), mask_mem, 0, tick_count - 1);
    $readmemh(case_file($sformatf("frames_%0d.hex", number)), frame_mem, 0, frame_count - 1);
    have_alt = config_mem[CFG_ALT][number];
    if (have_alt)
      $readmemh(case_file($sformatf("expected_alt_%0d.hex", number)), alt_mem, 0, expected_count - 1);
    begin_phase_state();
  endtask

  // beat fields
  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("%016h (ch %0d tick %0d d %0d clean %0d raw %0d blank %0d off %0d sat %0d)",
                     beat, beat[39:32], beat[55:40], $signed(beat[60:56]), $signed(beat[15:0]),
                     $signed(beat[31:16]), beat[61], beat[62], beat[63]);
  endfunction

  function automatic logic [63:0] unfitted_form(logic [63:0] beat);
    if (beat[61])
      return beat;
    return {3'b000, 5'b10000, beat[55:32], beat[31:16], beat[31:16]};
  endfunction

  // core-side drive requests, applied at the falling edge
  bit rd_enable = 1'b0;
  int rd_pointer = 0;
  int rd_gap_left = 0;
  bit rd_gap_loaded = 1'b0;
  bit rd_accepted = 1'b0;
  int rd_holds_done = 0;
  int rd_hold_cleared = -1;
  int rd_releases = 0;
  bit rd_at_hold = 1'b0;
  bit rd_restart_on_release = 1'b0;
  int core_reset_request = 0;
  int core_reset_left = 0;
  int strobe_next = 0;
  int strobe_fired = -1;
  int ready_index = 0;
  longint ready_left = 0;
  bit ready_loaded = 1'b0;
  bit stim_enable = 1'b0;
  int stim_index = 0;
  int stim_left = 0;
  longint stim_cycle = 0;
  bit stim_override = 1'b0;

  // trackers, updated at the rising edge
  bit armed = 1'b0;
  int core_release_edges = 0;
  int fabric_release_edges = 0;
  bit w_synced = 1'b0;
  bit w_dropping = 1'b0;
  int w_group = 0;
  int w_tick = -1;
  int w_errors = 0;
  logic [15:0] w_queue_mask = '0;
  logic [15:0] w_framing_mask = '0;
  longint w_start_cycle = 0;
  int masks_checked = 0;
  bit t_valid = 1'b0;
  int t_now = 0;
  int t_count = 0;
  longint t_boundary_cycle = 0;
  int blank_counter [16];
  logic [15:0] mask_queue [16];
  logic [5:0] core_length [16];
  bit core_blank_en = 1'b1;
  logic [5:0] reg_length [16];
  bit reg_blank_en = 1'b1;
  int lag_now = 0;
  int lag_max = 0;
  bit lagging_event = 1'b0;
  bit mask_lost_event = 1'b0;
  int window_lag_lo = 0;
  int window_lag_hi = 0;
  int window_max_lo = 0;
  int window_max_hi = 0;
  int window_tick_lo = 0;
  int window_tick_hi = 0;
  bit window_lagging = 1'b0;
  bit window_mask_lost = 1'b0;

  // saturated flag, from the beats taken and the W1C responses
  bit saturated_known = 1'b0;
  bit saturated_flag = 1'b0;
  int saturated_beats = 0;
  bit saturated_clear_open = 1'b0;
  longint saturated_clear_cycle = -1;
  bit bvalid_seen = 1'b0;
  bit window_saturated_low = 1'b0;
  bit window_saturated_high = 1'b0;
  bit hold_saturated = 1'b0;
  bit ready_override = 1'b0;
  longint response_latency = -1;

  // scoreboard
  int sb_index = 0;
  int sb_frame = 0;
  int next_tick [256];
  logic [63:0] last_sent = '0;
  int burst_channel = -1;
  int burst_beats = 0;
  longint burst_first = 0;
  longint burst_last = 0;
  real figure_min = 1.0e9;
  int figure_bursts = 0;
  bit measure_bursts = 1'b0;

  // fabric reset bypass tracking
  bit bypass_mode = 1'b0;
  int bypass_state = 0;
  longint fabric_assert_cycle = -1;
  longint fabric_release_cycle = -1;
  longint last_custom_cycle = -1;
  int unfitted_beats = 0;
  int switch_frame = -1;

  task automatic begin_phase_state();
    sb_index = 0;
    sb_frame = 0;
    strobe_next = 0;
    strobe_fired = -1;
    masks_checked = 0;
    rd_pointer = 0;
    rd_gap_loaded = 1'b0;
    rd_holds_done = 0;
    rd_hold_cleared = -1;
    rd_releases = 0;
    rd_at_hold = 1'b0;
  endtask

  task automatic reset_core_trackers();
    w_synced = 1'b0;
    w_dropping = 1'b0;
    w_group = 0;
    w_tick = -1;
    w_errors = 0;
    w_queue_mask = '0;
    w_framing_mask = '0;
    t_valid = 1'b0;
    t_now = 0;
    t_count = 0;
    lag_now = 0;
    lag_max = 0;
    lagging_event = 1'b0;
    mask_lost_event = 1'b0;
    for (int r = 0; r < 16; r++) begin
      blank_counter[r] = 0;
      mask_queue[r] = '0;
    end
    for (int c = 0; c < 256; c++)
      next_tick[c] = 0;
    last_sent = '0;
    burst_channel = -1;
  endtask

  task automatic reset_fabric_shadow();
    for (int r = 0; r < 16; r++)
      reg_length[r] = 6'd16;
    reg_blank_en = 1'b1;
  endtask

  initial begin
    for (int r = 0; r < 16; r++) begin
      core_length[r] = 6'd16;
      blank_counter[r] = 0;
      mask_queue[r] = '0;
    end
    for (int c = 0; c < 256; c++)
      next_tick[c] = 0;
    reset_fabric_shadow();
  end

  // falling edge of clk_core: every core-side input changes here
  always @(negedge clk_core) begin
    stim_strobe = 1'b0;
    strobe_this_cycle = 1'b0;

    if (core_reset_request > 0 && rst_core_n) begin
      rst_core_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    if (!rst_core_n || core_reset_left > 0) begin
      rd_enable = 1'b0;
      rd_valid = 1'b0;
      if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          rst_core_n = 1'b1;
          if (rd_restart_on_release) begin
            rd_restart_on_release = 1'b0;
            rd_enable = 1'b1;
          end
        end
      end
    end
    if (rd_enable)
      drive_readout();

    drive_strobe();
    if (!ready_override) begin
      drive_ready();
      if (hold_saturated && out_valid === 1'b1 && out_data[63] === 1'b1) begin
        out_ready = 1'b0;
        ready_override = 1'b1;
        hold_saturated = 1'b0;
      end
    end
    drive_stim();

    // a W1C of SATURATED acts one clk_core period after the edge at which bvalid rises
    if (s_axi_bvalid === 1'b1 && !bvalid_seen && saturated_clear_open) begin
      saturated_clear_cycle = cycle + 1;
      saturated_clear_open = 1'b0;
    end
    bvalid_seen = s_axi_bvalid === 1'b1;
  end

  function automatic int next_writer_tick();
    return w_tick + 1;
  endfunction

  task automatic drive_readout();
    logic [79:0] beat;
    bit presenting;
    presenting = rd_valid;
    if (presenting && rd_accepted) begin
      presenting = 1'b0;
      rd_pointer++;
      rd_gap_loaded = 1'b0;
    end
    if (presenting || rd_pointer >= readout_count) begin
      rd_valid = presenting;
      return;
    end
    beat = readout_mem[rd_pointer];
    if (beat[66] && rd_hold_cleared != rd_pointer) begin
      if (rd_releases <= rd_holds_done) begin
        rd_at_hold = 1'b1;
        rd_valid = 1'b0;
        return;
      end
      rd_at_hold = 1'b0;
      rd_holds_done++;
      rd_hold_cleared = rd_pointer;
    end
    if (!rd_gap_loaded) begin
      rd_gap_left = int'(beat[79:68]);
      rd_gap_loaded = 1'b1;
    end
    if (rd_gap_left > 0) begin
      rd_gap_left--;
      rd_valid = 1'b0;
      return;
    end
    if (beat[64] && strobe_before_pending(next_writer_tick())) begin
      rd_valid = 1'b0;
      if (rd_ready === 1'b1)
        fire_strobe();
      return;
    end
    rd_valid = 1'b1;
    rd_first = beat[64];
    rd_data = beat[63:0];
  endtask

  function automatic bit strobe_before_pending(int tick);
    logic [63:0] event_word;
    if (strobe_next >= strobe_count)
      return 1'b0;
    event_word = strobe_mem[strobe_next];
    return int'(event_word[63:60]) == STROBE_AT_ACCEPT && $signed(event_word[47:40]) < 0
           && int'(event_word[31:16]) == tick;
  endfunction

  task automatic fire_strobe();
    logic [63:0] event_word;
    event_word = strobe_mem[strobe_next];
    stim_strobe = 1'b1;
    stim_region = event_word[51:48];
    strobe_fired = strobe_next;
    strobe_next++;
    strobe_this_cycle = 1'b1;
  endtask

  task automatic drive_strobe();
    logic [63:0] event_word;
    int kind;
    int offset;
    int anchor;
    longint due;
    if (strobe_next >= strobe_count || !rst_core_n || strobe_this_cycle)
      return;
    event_word = strobe_mem[strobe_next];
    kind = int'(event_word[63:60]);
    offset = int'($signed(event_word[47:40]));
    anchor = int'(event_word[31:16]);
    if (kind == STROBE_AT_ACCEPT) begin
      if (offset < 0) begin
        if (w_synced && w_tick >= anchor)
          missed_strobe();
        return;
      end
      if (offset == 0) begin
        if (rd_valid && rd_first && rd_ready === 1'b1 && next_writer_tick() == anchor)
          fire_strobe();
        else if (w_synced && w_tick >= anchor)
          missed_strobe();
        return;
      end
      if (!w_synced || w_tick < anchor)
        return;
      due = w_start_cycle + longint'(offset) - 1;
      if (w_tick == anchor && cycle == due)
        fire_strobe();
      else if (w_tick > anchor || cycle > due)
        missed_strobe();
    end else if (kind == STROBE_AT_BOUNDARY) begin
      // offsets 0 and -1 are placed against the cycle count, so the writer must be stalled then
      if (offset <= 0) begin
        if (t_valid && t_now == anchor - 1 && t_count == TICK_CYCLES - 1 + offset)
          fire_strobe();
        else if (t_valid && t_now >= anchor)
          missed_strobe();
        return;
      end
      if (!t_valid || t_now < anchor)
        return;
      due = t_boundary_cycle + longint'(offset) - 1;
      if (t_now == anchor && cycle == due)
        fire_strobe();
      else if (t_now > anchor || cycle > due)
        missed_strobe();
    end else begin
      fail($sformatf("strobe %0d has unknown kind %0d", strobe_next, kind));
      strobe_next++;
    end
  endtask

  bit strobe_this_cycle = 1'b0;

  task automatic missed_strobe();
    fail($sformatf("strobe %0d (%016h) could not be placed", strobe_next, strobe_mem[strobe_next]));
    strobe_next++;
  endtask

  task automatic drive_ready();
    logic [63:0] entry;
    if (ready_count == 0)
      return;
    if (!ready_loaded) begin
      entry = ready_mem[ready_index];
      ready_left = longint'(entry[31:0]);
      ready_loaded = 1'b1;
    end
    entry = ready_mem[ready_index];
    out_ready = entry[32];
    if (ready_index == ready_count - 1)
      return;
    if (entry[63:62] == 2'd0) begin
      if (ready_left > 1) begin
        ready_left--;
        return;
      end
    end else if (sb_index < int'(entry[31:0])) begin
      return;
    end
    ready_index++;
    ready_loaded = 1'b0;
  endtask

  task automatic drive_stim();
    logic [159:0] entry;
    if (stim_override || !stim_enable)
      return;
    if (stim_index >= stim_count) begin
      stim_in_valid = 1'b0;
      return;
    end
    entry = stim_mem[stim_index];
    if (stim_left == 0)
      stim_left = int'(entry[159:144]);
    stim_in_valid = entry[128];
    stim_in_data = entry[127:0];
    stim_cycle++;
    stim_left--;
    if (stim_left <= 0) begin
      stim_index++;
      stim_left = 0;
    end
  endtask

  // rising edge of clk_core: trackers, scoreboard and port rules
  bit s1_valid, s2_valid, s3_valid;
  bit s1_known = 1'b0, s2_known = 1'b0, s3_known = 1'b0;
  bit s1_data_known = 1'b0, s2_data_known = 1'b0, s3_data_known = 1'b0;
  logic [127:0] s1_data, s2_data, s3_data;
  int stim_checks = 0;

  always @(posedge clk_core) begin
    cycle++;
    check_stim_bus();

    // the first edge of the first reset is not judged, as the reset may only act on that edge
    if (!rst_core_n) begin
      core_release_edges = 0;
      if (armed && out_valid !== 1'b0)
        fail("out_valid is not low during a core reset");
      if (armed && rd_ready !== 1'b0)
        fail("rd_ready is not low during a core reset");
      if (armed && out_data !== 64'd0)
        fail($sformatf("out_data is %016h during a core reset", out_data));
      armed = 1'b1;
      reset_core_trackers();
      rd_accepted = 1'b0;
      saturated_flag = 1'b0;
      saturated_known = 1'b1;
    end else if (armed) begin
      if (core_release_edges < SYNC_EDGES) begin
        core_release_edges++;
        if (rd_ready !== 1'b0)
          fail($sformatf("rd_ready is high %0d cycles after the core reset", core_release_edges));
        if (out_valid !== 1'b0)
          fail("out_valid is high before the core reset synchronizer releases");
      end
      rd_accepted = rd_valid && rd_ready === 1'b1;
      track_core();
      track_saturated();
      check_output();
    end
    window_saturated_low |= !saturated_flag;
    window_saturated_high |= saturated_flag;
  end

  task automatic track_saturated();
    bit taken;
    taken = out_valid === 1'b1 && out_ready && out_data[63] === 1'b1;
    if (taken)
      saturated_beats++;
    if (cycle == saturated_clear_cycle)
      saturated_flag = taken;
    else
      saturated_flag |= taken;
  endtask

  task automatic check_stim_bus();
    if (s3_known && stim_out_valid !== s3_valid)
      fail($sformatf("stim_out_valid is %b, stim_in_valid three cycles earlier was %b", stim_out_valid, s3_valid));
    if (s3_data_known && stim_out_data !== s3_data)
      fail($sformatf("stim_out_data is %032h, expected %032h", stim_out_data, s3_data));
    if (s3_known && s3_data_known)
      stim_checks++;
    s3_known = s2_known;
    s3_valid = s2_valid;
    if (s2_valid && s2_known) begin
      s3_data = s2_data;
      s3_data_known = s2_data_known;
    end
    s2_known = s1_known;
    s2_valid = s1_valid;
    if (s1_valid && s1_known) begin
      s2_data = s1_data;
      s2_data_known = s1_data_known;
    end
    s1_known = 1'b1;
    s1_valid = stim_in_valid;
    if (stim_in_valid) begin
      s1_data = stim_in_data;
      s1_data_known = 1'b1;
    end
  endtask

  task automatic track_core();
    bit tick_started;
    bit boundary;
    logic [15:0] mask;
    logic [63:0] event_word;
    int first_expected;

    // ring writer
    tick_started = 1'b0;
    if (rd_accepted) begin
      if (!w_synced || w_dropping) begin
        tick_started = rd_first;
      end else if (w_group == 64) begin
        if (rd_first)
          tick_started = 1'b1;
        else begin
          w_errors++;
          w_dropping = 1'b1;
        end
      end else if (rd_first) begin
        w_errors++;
        w_framing_mask |= 16'hFFFF << (w_group / 4);
        tick_started = 1'b1;
      end else begin
        w_group++;
      end
    end
    if (tick_started) begin
      if (w_tick >= 0)
        check_tick_mask(w_tick, w_queue_mask | w_framing_mask);
      w_tick++;
      w_group = 1;
      w_synced = 1'b1;
      w_dropping = 1'b0;
      w_framing_mask = '0;
      w_start_cycle = cycle;
    end

    // real-time tick
    boundary = 1'b0;
    if (tick_started && (!t_valid || w_tick > t_now)) begin
      t_now = w_tick;
      t_count = 0;
      t_valid = 1'b1;
      boundary = 1'b1;
    end else if (t_valid) begin
      t_count++;
      if (t_count == TICK_CYCLES) begin
        t_now++;
        t_count = 0;
        boundary = 1'b1;
      end
    end
    if (verbose && tick_started)
      $display("[%0d] tick %0d starts, T %0d", cycle, w_tick, t_now);
    if (boundary) begin
      t_boundary_cycle = cycle;
      if (verbose)
        $display("[%0d] boundary T %0d, writer at tick %0d", cycle, t_now, w_tick);
      if (t_now % 16 == 0) begin
        core_blank_en = reg_blank_en;
        for (int r = 0; r < 16; r++)
          core_length[r] = reg_length[r];
      end
      mask = '0;
      for (int r = 0; r < 16; r++)
        if (blank_counter[r] > 0) begin
          mask[r] = 1'b1;
          blank_counter[r]--;
        end
      mask_queue[t_now % 16] = mask;
    end

    // strobe
    if (stim_strobe) begin
      if (strobe_fired < 0 || strobe_fired >= strobe_count) begin
        fail("strobe sampled with no strobe event");
      end else begin
        event_word = strobe_mem[strobe_fired];
        first_expected = int'(event_word[15:0]);
        if (!t_valid)
          fail($sformatf("strobe %0d sampled before the first tick", strobe_fired));
        else if (t_now + 1 != first_expected)
          fail($sformatf("strobe %0d placed at T = %0d, vectors assume first blanked tick %0d",
                         strobe_fired, t_now, first_expected));
        if (event_word[56] == core_blank_en)
          fail($sformatf("strobe %0d: blanking enable in force is %0b, vectors assume %0b",
                         strobe_fired, core_blank_en, !event_word[56]));
        if (core_blank_en && blank_counter[stim_region] < int'(core_length[stim_region]))
          blank_counter[stim_region] = int'(core_length[stim_region]);
      end
      strobe_fired = -1;
    end

    if (tick_started)
      w_queue_mask = mask_queue[w_tick % 16];

    // lag
    if (t_valid && w_tick >= 0) begin
      lag_now = t_now - w_tick;
      if (lag_now > lag_max)
        lag_max = lag_now;
      if (lag_now >= 2) begin
        lagging_event = 1'b1;
        window_lagging = 1'b1;
      end
      if (lag_now >= 16) begin
        mask_lost_event = 1'b1;
        window_mask_lost = 1'b1;
      end
    end
    note_window();
  endtask

  task automatic check_tick_mask(int tick, logic [15:0] mask);
    if (tick >= tick_count) begin
      fail($sformatf("writer started tick %0d beyond the %0d ticks of the vectors", tick + 1, tick_count));
      return;
    end
    if (mask !== mask_mem[tick])
      fail($sformatf("tick %0d takes mask %04h by the port events, vectors assume %04h", tick, mask, mask_mem[tick]));
    masks_checked++;
  endtask

  function automatic int saturate31(int value);
    return value > 31 ? 31 : (value < 0 ? 0 : value);
  endfunction

  task automatic note_window();
    int lag;
    int tick;
    lag = saturate31(lag_now);
    tick = w_tick < 0 ? 0 : w_tick;
    if (lag < window_lag_lo)
      window_lag_lo = lag;
    if (lag > window_lag_hi)
      window_lag_hi = lag;
    if (saturate31(lag_max) < window_max_lo)
      window_max_lo = saturate31(lag_max);
    if (saturate31(lag_max) > window_max_hi)
      window_max_hi = saturate31(lag_max);
    if (tick < window_tick_lo)
      window_tick_lo = tick;
    if (tick > window_tick_hi)
      window_tick_hi = tick;
  endtask

  task automatic open_window();
    window_lag_lo = 1 << 30;
    window_lag_hi = -1;
    window_max_lo = 1 << 30;
    window_max_hi = -1;
    window_tick_lo = 1 << 30;
    window_tick_hi = -1;
    window_lagging = 1'b0;
    window_mask_lost = 1'b0;
    note_window();
  endtask

  task automatic check_output();
    if (out_valid === 1'b0 && out_data !== last_sent)
      fail($sformatf("out_data is %016h while idle, last beat sent was %016h", out_data, last_sent));
    if (out_valid === 1'b1 && out_ready) begin
      take_beat(out_data);
      last_sent = out_data;
    end
  endtask

  task automatic take_beat(logic [63:0] beat);
    int channel;
    int tick;
    channel = int'(beat[39:32]);
    tick = int'(beat[55:40]);
    if (tick != next_tick[channel])
      fail($sformatf("channel %0d sent tick %0d, expected tick %0d next", channel, tick, next_tick[channel]));
    next_tick[channel] = (tick + 1) % 65536;

    if (measure_bursts)
      measure_burst(channel);

    if (sb_index >= expected_count) begin
      fail($sformatf("unexpected beat %0d in phase %0d: %s", sb_index, phase, beat_text(beat)));
      sb_index++;
      return;
    end
    while (sb_frame + 1 < frame_count && sb_index >= int'(frame_mem[sb_frame + 1]))
      sb_frame++;
    if (bypass_mode)
      compare_bypass(beat);
    else if (beat !== expected_mem[sb_index])
      fail($sformatf("phase %0d beat %0d (frame %0d): expected %s, seen %s", phase, sb_index, sb_frame,
                     beat_text(expected_mem[sb_index]), beat_text(beat)));
    sb_index++;
  endtask

  task automatic measure_burst(int channel);
    if (channel == burst_channel) begin
      if (cycle != burst_last + 1)
        fail($sformatf("out_valid dropped inside the burst of channel %0d (%0d idle cycles)", channel,
                       cycle - burst_last - 1));
      burst_beats++;
      burst_last = cycle;
      return;
    end
    close_burst();
    burst_channel = channel;
    burst_beats = 1;
    burst_first = cycle;
    burst_last = cycle;
  endtask

  task automatic close_burst();
    real ratio;
    if (burst_channel < 0)
      return;
    ratio = real'(burst_beats) / real'(burst_last - burst_first + 1);
    if (ratio < figure_min)
      figure_min = ratio;
    figure_bursts++;
    burst_channel = -1;
  endtask

  // fitted under the loaded table, then unfitted, then fitted under the default table from a frame start
  task automatic compare_bypass(logic [63:0] beat);
    logic [63:0] custom;
    logic [63:0] standard;
    logic [63:0] plain;
    bit frame_start;
    bit released;
    custom = expected_mem[sb_index];
    standard = alt_mem[sb_index];
    plain = unfitted_form(custom);
    frame_start = sb_index == int'(frame_mem[sb_frame]);
    released = fabric_release_cycle >= 0;
    if (bypass_state == 0) begin
      if (beat === custom) begin
        if (!custom[61])
          last_custom_cycle = cycle;
        return;
      end
      if (fabric_assert_cycle >= 0 && beat === plain) begin
        bypass_state = 1;
        unfitted_beats++;
        return;
      end
    end else if (bypass_state == 1) begin
      if (frame_start && released && beat === standard && beat !== plain) begin
        bypass_state = 2;
        switch_frame = sb_frame;
        return;
      end
      if (frame_start && released && cycle > fabric_release_cycle + longint'(param(P_SWITCH_MARGIN)))
        fail($sformatf("frame %0d starts %0d cycles after the fabric reset released and is still unfitted",
                       sb_frame, cycle - fabric_release_cycle));
      if (beat === plain) begin
        unfitted_beats++;
        return;
      end
    end else if (beat === standard) begin
      return;
    end
    fail($sformatf("beat %0d (frame %0d, bypass state %0d): seen %s, loaded table %s, default table %s",
                   sb_index, sb_frame, bypass_state, beat_text(beat), beat_text(custom), beat_text(standard)));
  endtask

  // AXI rules at the rising edge of clk_fabric
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit fabric_armed = 1'b0;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_release_edges = 0;
      saturated_clear_open = 1'b0;
      if (fabric_armed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail("an AXI ready is high during the fabric reset");
      if (fabric_armed && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("an AXI response is valid during the fabric reset");
      fabric_armed = 1'b1;
      write_open = 1'b0;
      read_open = 1'b0;
    end else if (fabric_armed) begin
      check_axi();
    end
  end

  task automatic check_axi();
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    if (fabric_release_edges < SYNC_EDGES) begin
      fabric_release_edges++;
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("an AXI ready is high %0d cycles after the fabric reset", fabric_release_edges));
    end
    if (s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    if (aw_taken != w_taken)
      fail("write address and write data were not accepted together");
    if (s_axi_bvalid === 1'b1 && !write_open)
      fail("write response with no write outstanding");
    if (s_axi_rvalid === 1'b1 && !read_open)
      fail("read response with no read outstanding");
    if (s_axi_bvalid === 1'b1 && s_axi_bready)
      write_open = 1'b0;
    if (s_axi_rvalid === 1'b1 && s_axi_rready)
      read_open = 1'b0;
    if (aw_taken) begin
      if (write_open)
        fail("second write accepted while a write response is outstanding");
      write_open = 1'b1;
      saturated_clear_open = s_axi_awaddr[11:2] == ADDR_STATUS[11:2] && s_axi_wdata[STATUS_SATURATED]
                             && s_axi_wstrb[1];
    end
    if (ar_taken) begin
      if (read_open)
        fail("second read accepted while a read response is outstanding");
      read_open = 1'b1;
    end
  endtask

  a_out_hold: assert property (@(posedge clk_core) disable iff (!rst_core_n || !armed)
                               out_valid && !out_ready |=> out_valid && $stable(out_data))
    else fail("out_valid or out_data changed while the beat was stalled");
  a_b_hold: assert property (@(posedge clk_fabric) disable iff (!rst_fabric_n || !fabric_armed)
                             s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("write response dropped before it was taken");
  a_r_hold: assert property (@(posedge clk_fabric) disable iff (!rst_fabric_n || !fabric_armed)
                             s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable({s_axi_rresp, s_axi_rdata}))
    else fail("read response dropped before it was taken");

  // AXI master, driving at the clk_core falling edge after a clk_fabric rising edge
  task automatic fabric_slot();
    @(posedge clk_fabric);
    @(negedge clk_core);
  endtask

  task automatic fabric_edge();
    @(posedge clk_fabric);
  endtask

  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    return result;
  endfunction

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int bready_delay, output logic [1:0] resp);
    int waited;
    fabric_slot();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to %03h not accepted", addr));
        break;
      end
    end while (s_axi_awready !== 1'b1);
    @(negedge clk_core);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (bready_delay) fabric_slot();
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("no write response from %03h", addr));
        break;
      end
    end while (s_axi_bvalid !== 1'b1);
    resp = s_axi_bresp;
    @(negedge clk_core);
    s_axi_bready = 1'b0;
    if (resp == OKAY)
      shadow_write(addr, data, strb);
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, input int rready_delay,
                              output logic [31:0] data, output logic [1:0] resp);
    int waited;
    fabric_slot();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of %03h not accepted", addr));
        break;
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    repeat (rready_delay) fabric_slot();
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
      if (waited > 200) begin
        fail($sformatf("no read response from %03h", addr));
        break;
      end
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge clk_core);
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY,
                           logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write_raw(addr, data, strb, 0, resp);
    if (resp !== expect_resp)
      fail($sformatf("write %08h (strobes %h) to %03h answered %b, expected %b", data, strb, addr, resp, expect_resp));
  endtask

  task automatic axi_read(logic [11:0] addr, logic [31:0] expect_data, logic [31:0] mask = 32'hFFFF_FFFF,
                          logic [1:0] expect_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read_raw(addr, 0, data, resp);
    if (resp !== expect_resp)
      fail($sformatf("read of %03h answered %b, expected %b", addr, resp, expect_resp));
    else if ((data & mask) !== (expect_data & mask))
      fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", addr, data, expect_data, mask));
  endtask

  // present a read at once, for the first cycle after a reset ends
  task automatic axi_read_now(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 50);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 50);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(negedge clk_core);
    s_axi_rready = 1'b0;
    if (waited >= 50)
      fail($sformatf("no answer to the read of %03h after the reset", addr));
  endtask

  task automatic axi_read_value(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_raw(addr, 0, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read of %03h answered %b", addr, resp));
  endtask

  function automatic logic [11:0] length_addr(int region);
    return 12'h040 + 12'(4 * region);
  endfunction

  // complementary patterns, each 16 or more so that every write is accepted
  function automatic logic [31:0] length_pattern(int pattern, int region);
    return 32'((pattern == 0 ? 6'h2A : 6'h15) ^ 6'(region));
  endfunction

  function automatic logic [11:0] weight_addr(int row, int column);
    return 12'h100 + 12'(16 * row + 4 * column);
  endfunction

  function automatic logic [31:0] weight_read_value(logic [17:0] weight);
    return {{14{weight[17]}}, weight};
  endfunction

  task automatic shadow_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged;
    if (addr[11:2] == ADDR_CTRL[11:2]) begin
      merged = merge_strobes({30'd0, reg_blank_en, 1'b0}, data, strb);
      reg_blank_en = merged[1];
    end else if (addr[11:2] >= 10'h010 && addr[11:2] < 10'h020) begin
      merged = merge_strobes({26'd0, reg_length[addr[5:2]]}, data, strb);
      reg_length[addr[5:2]] = merged[5:0];
    end
  endtask

  // status reads checked against the trackers over the read's own window
  task automatic read_status(output logic [31:0] value);
    open_saturated_window();
    axi_read_value(ADDR_STATUS, value);
    if (saturated_known && !(value[STATUS_SATURATED] === 1'b1 && window_saturated_high)
        && !(value[STATUS_SATURATED] === 1'b0 && window_saturated_low))
      fail($sformatf("STATUS %08h, SATURATED is %0b by the beats taken (%0d saturated)", value, saturated_flag,
                     saturated_beats));
  endtask

  task automatic open_saturated_window();
    window_saturated_low = !saturated_flag;
    window_saturated_high = saturated_flag;
  endtask

  task automatic expect_saturated(bit level, string when);
    logic [31:0] value;
    open_saturated_window();
    axi_read_value(ADDR_STATUS, value);
    if (!saturated_known || (level ? window_saturated_low : window_saturated_high))
      fail($sformatf("SATURATED %s cannot be checked, the beats taken do not give %0b", when, level));
    else if (value[STATUS_SATURATED] !== level)
      fail($sformatf("SATURATED reads %b %s, expected %0b (STATUS %08h)", value[STATUS_SATURATED], when, level,
                     value));
  endtask

  task automatic check_lag_register();
    logic [31:0] value;
    open_window();
    axi_read_value(ADDR_LAG, value);
    if (int'(value[4:0]) < window_lag_lo || int'(value[4:0]) > window_lag_hi)
      fail($sformatf("LAG current %0d, tracker gives %0d to %0d", value[4:0], window_lag_lo, window_lag_hi));
    if (int'(value[12:8]) < window_max_lo || int'(value[12:8]) > window_max_hi)
      fail($sformatf("LAG largest %0d, tracker gives %0d to %0d", value[12:8], window_max_lo, window_max_hi));
    if (value[31:13] !== '0 || value[7:5] !== '0)
      fail($sformatf("LAG reads %08h with unused bits set", value));
  endtask

  task automatic check_tick_register();
    logic [31:0] value;
    open_window();
    axi_read_value(ADDR_TICK, value);
    if (int'(value[15:0]) < window_tick_lo || int'(value[15:0]) > window_tick_hi || value[31:16] !== '0)
      fail($sformatf("TICK reads %08h, tracker gives %0d to %0d", value, window_tick_lo, window_tick_hi));
  endtask

  task automatic clear_status_bit(int bit_index);
    logic [31:0] value;
    open_window();
    axi_write(ADDR_STATUS, 32'd1 << bit_index);
    read_status(value);
    if (value[bit_index] && !(bit_index == STATUS_LAGGING && window_lagging)
        && !(bit_index == STATUS_MASK_LOST && window_mask_lost)
        && !(bit_index == STATUS_SATURATED && window_saturated_high))
      fail($sformatf("STATUS bit %0d still set after writing 1 to clear it (%08h)", bit_index, value));
  endtask

  task automatic poll_status(int bit_index, bit level, int limit_cycles);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      read_status(value);
      if (value[bit_index] == level)
        return;
      if (cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("STATUS bit %0d did not become %0b within %0d cycles (%08h)", bit_index, level,
                       limit_cycles, value));
        return;
      end
      repeat (20) @(posedge clk_core);
    end
  endtask

  // resets
  // assert after time 0 and before the first clock edge, because a reset low from time 0 gives no edge
  task automatic reset_both_at_start();
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    reset_fabric_shadow();
    repeat (4) @(posedge clk_fabric);
  endtask

  task automatic core_reset(int length, int next_phase);
    @(posedge clk_core);
    rd_restart_on_release = next_phase >= 0;
    core_reset_request = length;
    @(negedge rst_core_n);
    if (next_phase >= 0)
      load_phase(next_phase);
    @(posedge rst_core_n);
  endtask

  task automatic fabric_reset_assert();
    fabric_slot();
    rst_fabric_n = 1'b0;
    fabric_assert_cycle = cycle;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    reset_fabric_shadow();
  endtask

  task automatic fabric_reset_release();
    @(negedge clk_core);
    rst_fabric_n = 1'b1;
    fabric_release_cycle = cycle;
  endtask

  // readout control
  task automatic start_readout();
    @(posedge clk_core);
    rd_enable = 1'b1;
  endtask

  task automatic wait_hold_and_drain(int frame);
    while (!(rd_at_hold))
      @(posedge clk_core);
    while (!(sb_index >= int'(frame_mem[frame])))
      @(posedge clk_core);
    repeat (50) @(posedge clk_core);
    if (sb_index != int'(frame_mem[frame]))
      fail($sformatf("%0d beats out before frame %0d, expected %0d", sb_index, frame, frame_mem[frame]));
  endtask

  task automatic release_hold();
    @(posedge clk_core);
    rd_releases++;
  endtask

  task automatic wait_drained();
    while (!(sb_index >= expected_count && rd_pointer >= readout_count))
      @(posedge clk_core);
    repeat (300) @(posedge clk_core);
  endtask

  task automatic write_config();
    if (config_mem[CFG_CTRL] != 32'd3)
      axi_write(ADDR_CTRL, config_mem[CFG_CTRL]);
    for (int r = 0; r < 16; r++)
      if (config_mem[CFG_LENGTH + r] != 32'd16)
        axi_write(length_addr(r), config_mem[CFG_LENGTH + r]);
  endtask

  task automatic start_common();
    reset_both_at_start();
    write_config();
    load_phase(0);
    stim_enable = 1'b1;
  endtask

  task automatic load_table();
    for (int d = 0; d < 16; d++)
      for (int k = 0; k < 4; k++)
        axi_write(weight_addr(d, k), weight_read_value(table_mem[4 * d + k]));
  endtask

  task automatic check_table(bit custom);
    logic [17:0] weight;
    for (int d = 0; d < 16; d++)
      for (int k = 0; k < 4; k++) begin
        weight = custom ? table_mem[4 * d + k] : default_mem[4 * d + k];
        axi_read(weight_addr(d, k), weight_read_value(weight));
      end
  endtask

  // end of run
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d cycles, phase %0d, %0d of %0d beats, %0d strobes, %0d tick masks, %0d stimulus bus cycles checked",
             test_name, cycle, phase, sb_index, expected_count, strobe_next, masks_checked, stim_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic final_checks();
    if (strobe_next != strobe_count)
      fail($sformatf("%0d of %0d strobes placed", strobe_next, strobe_count));
    if (w_tick >= 0 && w_tick < tick_count && rd_pointer >= readout_count)
      check_tick_mask(w_tick, w_queue_mask | w_framing_mask);
    if (tick_count > 0 && masks_checked != tick_count)
      fail($sformatf("%0d of %0d tick masks checked", masks_checked, tick_count));
    if (sb_index != expected_count)
      fail($sformatf("%0d of %0d beats received", sb_index, expected_count));
  endtask

  initial begin
    int limit;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    load_case();
    limit = int'(config_mem[CFG_WATCHDOG]);
    fork
      begin
        repeat (limit) @(posedge clk_core);
        fail($sformatf("watchdog after %0d cycles: phase %0d, beat %0d of %0d, readout %0d of %0d, tick %0d",
                       limit, phase, sb_index, expected_count, rd_pointer, readout_count, w_tick));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "blanking", "close_strobes", "boundaries": run_stream();
      "framing": run_framing();
      "backpressure": run_backpressure();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "stim_bus": run_stim_bus();
      "fit_disable": run_fit_disable();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // runs
  task automatic run_workload();
    start_common();
    measure_bursts = 1'b1;
    start_readout();
    wait_drained();
    close_burst();
    final_checks();
    if (figure_bursts == 0)
      fail("no burst measured");
    $display("FIGURE burst_samples_per_cycle %0.4f", figure_min);
    $display("workload: %0d bursts, %0d beats, %0d cycles", figure_bursts, sb_index, cycle);
  endtask

  task automatic run_stream();
    start_common();
    start_readout();
    wait_drained();
    final_checks();
  endtask

  task automatic run_framing();
    logic [31:0] value;
    start_common();
    start_readout();
    wait_drained();
    final_checks();
    if (w_errors != param(P_FRAMING_COUNT))
      fail($sformatf("port events give %0d framing errors, vectors %0d", w_errors, param(P_FRAMING_COUNT)));
    axi_read(ADDR_FRAMING, param(P_FRAMING_COUNT));
    read_status(value);
    if (value[STATUS_FRAMING] !== 1'b1 || value[STATUS_SYNCED] !== 1'b1)
      fail($sformatf("STATUS %08h after framing errors", value));
    clear_status_bit(STATUS_FRAMING);
    axi_read(ADDR_FRAMING, param(P_FRAMING_COUNT));
    check_tick_register();
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    start_common();
    start_readout();

    // stall A over and the writer caught up
    while (!(ready_index >= 2))
      @(posedge clk_core);
    while (!(ready_index >= 3 && lag_now < 2 && t_count > 100 && t_count < 2000))
      @(posedge clk_core);
    if (!lagging_event)
      fail("the first stall did not make the writer lag by 2 ticks");
    read_status(value);
    if (value[STATUS_LAGGING] !== 1'b1 || value[STATUS_MASK_LOST] !== 1'b0)
      fail($sformatf("STATUS %08h after the first stall", value));
    clear_status_bit(STATUS_LAGGING);
    check_lag_register();

    // deep in stall B
    while (!(ready_index == param(P_STALL_SEGMENT)))
      @(posedge clk_core);
    repeat (param(P_STALL_WAIT)) @(posedge clk_core);
    if (!mask_lost_event)
      fail("the second stall did not make the writer lag by 16 ticks");
    check_lag_register();
    read_status(value);
    if (value[STATUS_LAGGING] !== 1'b1 || value[STATUS_MASK_LOST] !== 1'b1)
      fail($sformatf("STATUS %08h deep in the second stall", value));
    check_tick_register();

    while (!(ready_index > param(P_STALL_SEGMENT) && lag_now < 2))
      @(posedge clk_core);
    clear_status_bit(STATUS_MASK_LOST);
    wait_drained();
    final_checks();
    check_lag_register();
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [1:0] resp;
    logic [31:0] merged;
    reset_both_at_start();
    load_phase(0);
    stim_enable = 1'b1;

    // reset values
    axi_read(ADDR_ID, ID_VALUE);
    axi_read(ADDR_CTRL, 32'h3);
    axi_read(ADDR_STATUS, 32'h0);
    axi_read(ADDR_FRAMING, 32'h0);
    axi_read(ADDR_LAG, 32'h0);
    axi_read(ADDR_TICK, 32'h0);
    for (int r = 0; r < 16; r++)
      axi_read(length_addr(r), 32'd16);
    check_table(1'b0);

    // decode
    foreach (HOLES[i]) begin
      axi_read(HOLES[i], 32'h0, 32'hFFFF_FFFF, DECERR);
      axi_write(HOLES[i], 32'hFFFF_FFFF, DECERR);
    end
    axi_read(12'h003, ID_VALUE);
    axi_read(12'h047, 32'd16);

    // CTRL and byte strobes
    axi_write(ADDR_CTRL, 32'hFFFF_FFFC);
    axi_read(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'h0000_0003, OKAY, 4'b0010);
    axi_read(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'hFFFF_FF03, OKAY, 4'b0001);
    axi_read(ADDR_CTRL, 32'h3);

    // BLANK_LEN rules
    axi_write(length_addr(5), 32'd5);
    axi_read(length_addr(5), 32'd5);
    axi_write(length_addr(5), 32'hFFFF_FF07);
    axi_read(length_addr(5), 32'd7);
    axi_write(length_addr(5), 32'd1, SLVERR);
    axi_write(length_addr(5), 32'd0, SLVERR);
    axi_write(length_addr(5), 32'h40, SLVERR);
    axi_read(length_addr(5), 32'd7);
    axi_write(length_addr(5), 32'd1, OKAY, 4'b0000);
    axi_write(length_addr(5), 32'h0000_0A00, OKAY, 4'b0010);
    axi_read(length_addr(5), 32'd7);
    axi_write(length_addr(5), 32'd63);
    axi_read(length_addr(5), 32'd63);
    axi_write(length_addr(5), 32'd2);
    axi_read(length_addr(5), 32'd2);
    axi_write(length_addr(5), 32'd16);

    // every bit of every BLANK_LEN both ways, with a distinct value per region
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int r = 0; r < 16; r++)
        axi_write(length_addr(r), length_pattern(pattern, r));
      for (int r = 0; r < 16; r++)
        axi_read(length_addr(r), length_pattern(pattern, r));
    end
    for (int r = 0; r < 16; r++)
      axi_write(length_addr(r), 32'd16);

    // read-only registers
    axi_write(ADDR_ID, 32'h0, SLVERR);
    axi_write(ADDR_FRAMING, 32'hFFFF, SLVERR);
    axi_write(ADDR_LAG, 32'h1F1F, SLVERR);
    axi_write(ADDR_TICK, 32'h1234, SLVERR);
    axi_read(ADDR_ID, ID_VALUE);
    axi_read(ADDR_FRAMING, 32'h0);
    axi_read(ADDR_LAG, 32'h0);
    axi_read(ADDR_TICK, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_read(ADDR_STATUS, 32'h0);

    // table closed while fitting is enabled
    axi_write(weight_addr(3, 1), 32'h1, SLVERR);
    axi_read(weight_addr(3, 1), weight_read_value(default_mem[13]));

    // read and write in the same cycle
    fork
      axi_write(length_addr(9), 32'd11);
      axi_read(length_addr(9), 32'd11);
    join
    axi_write(length_addr(9), 32'd16);

    // one write outstanding at a time
    axi_outstanding_write();

    // stream with register changes against the real-time tick
    write_config();
    start_readout();
    while (!(t_valid && t_now >= param(P_ENABLE_TICK)))
      @(posedge clk_core);
    axi_write(ADDR_CTRL, 32'h3);
    while (!(t_now >= param(P_LENGTH_TICK)))
      @(posedge clk_core);
    axi_write(length_addr(param(P_LENGTH_REGION)), param(P_LENGTH_VALUE));

    // fitting off at a frame boundary, table still closed
    wait_hold_and_drain(param(P_DISABLE_FRAME));
    axi_write(ADDR_CTRL, 32'h2);
    axi_write(weight_addr(3, 1), 32'h1, SLVERR);
    read_status(value);
    if (value[STATUS_TABLE_OPEN] !== 1'b0)
      fail($sformatf("TABLE_OPEN set before the core copied FIT_EN = 0 (STATUS %08h)", value));
    release_hold();
    poll_status(STATUS_TABLE_OPEN, 1'b1, 20000);
    read_status(value);
    if (value[STATUS_BYPASS] !== 1'b1)
      fail($sformatf("BYPASS clear while fitting is disabled (STATUS %08h)", value));

    // custom table, then fitting on from the next frame
    wait_hold_and_drain(param(P_TABLE_FRAME));
    load_table();
    merged = merge_strobes(weight_read_value(table_mem[4 * 5 + 2]), param(P_TEST_WEIGHT), 4'b0101);
    axi_write(weight_addr(5, 2), param(P_TEST_WEIGHT), OKAY, 4'b0101);
    axi_read(weight_addr(5, 2), weight_read_value(merged[17:0]));
    axi_write(weight_addr(5, 2), weight_read_value(table_mem[4 * 5 + 2]));
    check_table(1'b1);
    axi_write(ADDR_CTRL, 32'h3);
    read_status(value);
    if (value[STATUS_TABLE_OPEN] !== 1'b0)
      fail($sformatf("TABLE_OPEN still set with FIT_EN = 1 (STATUS %08h)", value));
    axi_write(weight_addr(0, 0), 32'h0, SLVERR);
    release_hold();

    // SATURATED cleared against a saturated beat
    clear_against_beat(1'b1);
    clear_against_beat(1'b0);

    wait_drained();
    final_checks();
    axi_read(ADDR_FRAMING, param(P_FRAMING_COUNT));
    read_status(value);
    if (value[STATUS_FRAMING] !== 1'b1 || value[STATUS_SYNCED] !== 1'b1)
      fail($sformatf("STATUS %08h at the end of the stream", value));
    expect_saturated(1'b1, "after the stream");
    clear_status_bit(STATUS_FRAMING);
    expect_saturated(1'b1, "after FRAMING was cleared");
    clear_status_bit(STATUS_SATURATED);
    axi_read(ADDR_FRAMING, param(P_FRAMING_COUNT));
    check_tick_register();
    check_lag_register();
  endtask

  task automatic axi_outstanding_write();
    logic [1:0] resp;
    int waited;
    fabric_slot();
    s_axi_awaddr = length_addr(10);
    s_axi_wdata = 32'd12;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do fabric_edge(); while (s_axi_awready !== 1'b1);
    @(negedge clk_core);
    s_axi_awaddr = length_addr(11);
    s_axi_wdata = 32'd13;
    repeat (6) begin
      fabric_edge();
      if (s_axi_awready === 1'b1)
        fail("second write accepted while the first response is held");
    end
    @(negedge clk_core);
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 50);
    @(negedge clk_core);
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < 50) begin
      fabric_edge();
      waited++;
    end
    @(negedge clk_core);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    do begin
      fabric_edge();
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 50);
    @(negedge clk_core);
    s_axi_bready = 1'b0;
    axi_read(length_addr(10), 32'd12);
    axi_read(length_addr(11), 32'd13);
    axi_write(length_addr(10), 32'd16);
    axi_write(length_addr(11), 32'd16);
  endtask

  // hold a saturated beat and hand it over at the edge where the W1C acts, or one edge earlier,
  // which is placed by the response latency that the first call measures
  task automatic clear_against_beat(bit at_clear_edge);
    longint accepted;
    longint response;
    longint taken;
    int beats_before;
    accepted = -1;
    response = -1;
    taken = -1;
    hold_saturated = 1'b1;
    while (!ready_override)
      @(posedge clk_core);
    beats_before = saturated_beats;

    fabric_slot();
    s_axi_awaddr = ADDR_STATUS;
    s_axi_wdata = 32'd1 << STATUS_SATURATED;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int waited = 0; waited < 400 && (taken < 0 || response < 0 || cycle <= taken); waited++) begin
      @(negedge clk_core);
      if (cycle == taken)
        out_ready = 1'b0;
      if (accepted >= 0 && cycle >= accepted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (accepted < 0 && s_axi_awvalid && clk_fabric === 1'b0 && s_axi_awready === 1'b1)
        accepted = cycle + 1;
      if (response < 0 && s_axi_bvalid === 1'b1) begin
        response = cycle;
        if (s_axi_bresp !== OKAY)
          fail($sformatf("W1C of SATURATED answered %b", s_axi_bresp));
      end
      if (taken < 0 && at_clear_edge && response >= 0) begin
        out_ready = 1'b1;
        taken = cycle + 1;
      end
      if (taken < 0 && !at_clear_edge && accepted >= 0 && cycle + 1 == accepted + response_latency) begin
        out_ready = 1'b1;
        taken = cycle + 1;
      end
    end
    @(negedge clk_core);
    s_axi_bready = 1'b0;
    if (taken < 0 || response < 0)
      fail("W1C of SATURATED not answered");
    if (verbose)
      $display("[%0d] W1C of SATURATED accepted at %0d, response at %0d, saturated beat taken at %0d", cycle,
               accepted, response, taken);

    if (at_clear_edge)
      response_latency = response - accepted;
    else if (response != taken)
      fail($sformatf("write response %0d cycles after the write, %0d in the earlier write", response - accepted,
                     response_latency));
    if (saturated_beats != beats_before + 1)
      fail($sformatf("%0d saturated beats taken at the W1C, expected one", saturated_beats - beats_before));
    expect_saturated(at_clear_edge, at_clear_edge ? "after a W1C whose clear met a saturated beat"
                                                  : "after a W1C one edge after a saturated beat");
    ready_override = 1'b0;
  endtask

  bit background_run = 1'b0;
  bit background_busy = 1'b0;

  task automatic axi_background();
    int turn;
    turn = 0;
    while (background_run) begin
      background_busy = 1'b1;
      case (turn % 4)
        0: axi_read(ADDR_ID, ID_VALUE);
        1: axi_read(length_addr(3), param(P_KEPT_LENGTH));
        2: axi_write(length_addr(4), 32'(20 + turn % 3));
        default: axi_read(length_addr(4), 32'(20 + (turn - 1) % 3));
      endcase
      turn++;
      background_busy = 1'b0;
      repeat (3) @(posedge clk_fabric);
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    start_common();
    background_run = 1'b1;
    fork
      axi_background();
    join_none
    start_readout();

    // minimum core reset in mid-burst with the output fifo full, and a pattern in the stimulus pipeline
    while (!(sb_index >= param(P_RESET_BEAT)))
      @(posedge clk_core);
    if (sb_index > param(P_RESET_BEAT) + 4)
      fail($sformatf("reset trigger late, beat %0d", sb_index));
    repeat (param(P_RESET_WAIT)) @(posedge clk_core);
    if (out_ready !== 1'b0 || out_valid !== 1'b1)
      fail($sformatf("no beat held at the core reset (out_valid %b, out_ready %b)", out_valid, out_ready));
    if (!saturated_flag)
      fail("no saturated beat taken before the core reset");
    @(negedge clk_core);
    stim_override = 1'b1;
    stim_in_valid = 1'b1;
    stim_in_data = {4{32'hC0DE_0001}};
    core_reset(CORE_RESET_MIN, 1);
    @(negedge clk_core);
    stim_in_valid = 1'b0;
    stim_override = 1'b0;

    wait_drained();
    final_checks();
    background_run = 1'b0;
    while (!(!background_busy))
      @(posedge clk_core);
    read_status(value);
    if (value[STATUS_SYNCED] !== 1'b1)
      fail($sformatf("STATUS %08h after the stream", value));
    expect_saturated(1'b0, "after a core reset in mid-burst");
    check_tick_register();

    // long core reset: core fields read as reset values, registers kept
    @(posedge clk_core);
    core_reset_request = param(P_LONG_RESET);
    @(negedge rst_core_n);
    axi_read(ADDR_STATUS, 32'h0);
    axi_read(ADDR_FRAMING, 32'h0);
    axi_read(ADDR_LAG, 32'h0);
    axi_read(ADDR_TICK, 32'h0);
    axi_read(ADDR_CTRL, 32'h3);
    axi_read(length_addr(3), param(P_KEPT_LENGTH));
    if (rst_core_n !== 1'b0)
      fail("core reset ended before the reads finished");
    @(posedge rst_core_n);
    load_phase(2);
    start_readout();
    wait_drained();
    final_checks();
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    logic [1:0] resp;
    start_common();
    if (!have_alt)
      fail("no default-table vectors for the fabric reset run");
    bypass_mode = 1'b1;
    start_readout();

    // load the table while frame 0 runs unfitted
    while (!(rd_at_hold))
      @(posedge clk_core);
    poll_status(STATUS_TABLE_OPEN, 1'b1, 20000);
    load_table();
    axi_write(ADDR_CTRL, 32'h3);
    release_hold();

    // minimum fabric reset in mid-burst
    while (!(sb_index >= param(P_RESET_BEAT)))
      @(posedge clk_core);
    fabric_reset_assert();
    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
    fabric_reset_release();
    axi_read_now(ADDR_STATUS, data, resp);
    if (resp !== OKAY || data[STATUS_BYPASS] !== 1'b1 || data[STATUS_TABLE_OPEN] !== 1'b0)
      fail($sformatf("first read after the fabric reset: STATUS %08h, response %b", data, resp));
    axi_read(ADDR_CTRL, 32'h3);
    axi_read(length_addr(0), 32'd16);
    check_table(1'b0);

    wait_drained();
    final_checks();
    if (unfitted_beats == 0)
      fail("no unfitted beat after the fabric reset");
    if (bypass_state != 2)
      fail("the default table never took over after the fabric reset");
    if (last_custom_cycle > fabric_assert_cycle + 64'd100)
      fail($sformatf("a beat fitted with the loaded table left %0d cycles after the fabric reset",
                     last_custom_cycle - fabric_assert_cycle));
    read_status(data);
    if (data[STATUS_BYPASS] !== 1'b0)
      fail($sformatf("BYPASS still set at the end (STATUS %08h)", data));
    $display("fabric_reset: %0d unfitted beats, default table from frame %0d", unfitted_beats, switch_frame);
  endtask

  // reset both domains, or the fabric alone, in a chosen cycle of a transfer
  task automatic reset_in_transfer(bit write, int position, bit both);
    logic [31:0] data;
    logic [1:0] resp;
    fabric_slot();
    if (write) begin
      s_axi_awaddr = length_addr(1);
      s_axi_wdata = 32'd7;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = length_addr(1);
      s_axi_arvalid = 1'b1;
    end
    for (int c = 0; c < position; c++) begin
      fabric_edge();
      @(negedge clk_core);
      if (write && s_axi_awvalid && s_axi_awready === 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (!write && s_axi_arvalid && s_axi_arready === 1'b1)
        s_axi_arvalid = 1'b0;
      s_axi_bready = c >= 3;
      s_axi_rready = c >= 3;
    end
    rst_fabric_n = 1'b0;
    if (both)
      rst_core_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    reset_fabric_shadow();
    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    axi_read_now(length_addr(1), data, resp);
    if (resp !== OKAY || data !== 32'd16)
      fail($sformatf("first read after the reset in transfer cycle %0d: %08h, response %b", position, data, resp));
    axi_write(length_addr(1), 32'd9);
    axi_read(length_addr(1), 32'd9);
    axi_write(length_addr(1), 32'd16);
  endtask

  task automatic run_both_resets();
    logic [31:0] value;
    logic [1:0] resp;

    // no reset yet: the design starts from whatever state it powers up in
    stim_enable = 1'b1;
    repeat (40) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    reset_fabric_shadow();
    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    axi_read(ADDR_ID, ID_VALUE);
    axi_read(ADDR_CTRL, 32'h3);
    axi_read(ADDR_STATUS, 32'h0);
    axi_read(length_addr(0), 32'd16);
    axi_read(weight_addr(0, 0), weight_read_value(default_mem[0]));

    for (int both = 1; both >= 0; both--)
      for (int write = 1; write >= 0; write--)
        for (int position = 0; position < 6; position++)
          reset_in_transfer(write[0], position, both[0]);

    load_phase(0);
    start_readout();
    wait_drained();
    final_checks();

    // SATURATED kept by a fabric reset alone, then cleared by a core reset
    expect_saturated(1'b1, "after the stream");
    fabric_reset_assert();
    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
    fabric_reset_release();
    axi_read_now(ADDR_STATUS, value, resp);
    if (resp !== OKAY || value[STATUS_SATURATED] !== 1'b1)
      fail($sformatf("first read after a fabric reset alone: STATUS %08h, response %b", value, resp));
    @(posedge clk_core);
    core_reset_request = 40;
    @(negedge rst_core_n);
    @(negedge clk_core);
    expect_saturated(1'b0, "during a core reset");
    if (rst_core_n !== 1'b0)
      fail("core reset ended before the read finished");
    @(posedge rst_core_n);
    expect_saturated(1'b0, "after a core reset");
  endtask

  task automatic run_stim_bus();
    reset_both_at_start();
    stim_enable = 1'b1;
    while (!(stim_cycle >= longint'(param(P_CORE_RESET_CYCLE))))
      @(posedge clk_core);
    core_reset(CORE_RESET_MIN, -1);
    while (!(stim_cycle >= longint'(param(P_FABRIC_RESET_CYCLE))))
      @(posedge clk_core);
    fabric_reset_assert();
    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
    fabric_reset_release();
    while (!(stim_index >= stim_count))
      @(posedge clk_core);
    repeat (10) @(posedge clk_core);
    if (stim_checks < stim_count)
      fail($sformatf("only %0d stimulus cycles checked", stim_checks));
    if (out_valid !== 1'b0)
      fail("out_valid with no readout");
  endtask

  task automatic run_fit_disable();
    logic [31:0] value;
    start_common();
    start_readout();

    wait_hold_and_drain(param(P_DISABLE_FRAME));
    axi_write(ADDR_CTRL, 32'h2);
    read_status(value);
    if (value[STATUS_TABLE_OPEN] !== 1'b0)
      fail($sformatf("TABLE_OPEN set before the core copied FIT_EN = 0 (STATUS %08h)", value));
    release_hold();
    poll_status(STATUS_TABLE_OPEN, 1'b1, 20000);
    read_status(value);
    if (value[STATUS_BYPASS] !== 1'b1)
      fail($sformatf("BYPASS clear while fitting is disabled (STATUS %08h)", value));

    // enabled again in mid-frame: the frame in flight stays unfitted
    while (!(sb_index >= int'(frame_mem[param(P_ENABLE_FRAME)]) + param(P_ENABLE_BEAT)))
      @(posedge clk_core);
    axi_write(ADDR_CTRL, 32'h3);
    while (!(sb_index >= int'(frame_mem[param(P_ENABLE_FRAME) + 1]) + 100))
      @(posedge clk_core);
    read_status(value);
    if (value[STATUS_BYPASS] !== 1'b0 || value[STATUS_TABLE_OPEN] !== 1'b0)
      fail($sformatf("STATUS %08h after fitting resumed", value));

    wait_drained();
    final_checks();
  endtask

endmodule
