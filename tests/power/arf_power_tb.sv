`timescale 1ns/1ps

module arf_power_tb;

  import "DPI-C" function void arf_power_mark(input string name, input int open);
  import "DPI-C" function void arf_power_finish(input int passed);

  localparam int TICK_CYCLES = 3840;
  localparam int FRAME_TICKS = 16;
  localparam int GROUPS = 64;
  localparam int CHANNELS = 256;
  localparam int FULL_WINDOW = 31;
  localparam int SPREAD_CYCLES = 60;
  localparam int TICK_MEMORY = 64;

  // the first full windows come at tick 30 and frame 1 is the first to read the moment
  // store, so frame 2 is already in steady state and frame 3 leaves a frame of margin.
  localparam int FIRST_MEASURED = 3;

  // a strobe in the middle of tick 7 blanks ticks 8 to 15, so every refill starts on a
  // frame boundary and a measured frame's deferred samples leave within the next frame
  localparam int STROBE_TICK = 7;
  localparam int STROBE_CYCLE = 1920;
  localparam int BLANK_LENGTH = 8;

  localparam int STATUS_TICK = 4;
  localparam int STATUS_CYCLE = 2000;
  localparam int DRAIN_CYCLES = 2 * TICK_CYCLES;
  localparam int IDLE_CYCLES = 2 * TICK_CYCLES;

  // 256 bursts of at most 60 cycles
  localparam int SERIES_LIMIT = 4 * TICK_CYCLES;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLANK_LEN = 12'h040;
  localparam logic [31:0] ID_REVISION_2 = 32'h41524632;

  localparam int TABLE_OPEN = 0;
  localparam int BYPASS = 1;
  localparam int SYNCED = 2;
  localparam int FRAMING = 8;
  localparam int LAGGING = 9;
  localparam int MASK_LOST = 10;
  localparam int SATURATED = 11;

  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_ID = 1;
  localparam int REQUEST_STATUS = 2;
  localparam int REQUEST_FINAL_STATUS = 3;

  localparam int STATE_RUN = 0;
  localparam int STATE_DRAIN = 1;
  localparam int STATE_IDLE = 2;
  localparam int STATE_FINAL = 3;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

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

  // clocks
  real period_ns = 8.138;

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

  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // run settings
  bit burst = 1'b1;
  int seed = 1;
  int measured_frames = 2;
  int total_frames;
  int total_ticks;
  int cycle_limit = 32'h7fffffff;

  function automatic bit measured(int frame);
    return frame >= FIRST_MEASURED && frame < FIRST_MEASURED + measured_frames;
  endfunction

  // verdict
  bit finished = 1'b0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      arf_power_finish(0);
      $display("BENCH FAIL %s (at %.3f ns, cycle %0d)", reason, $realtime, cycle);
      $finish;
    end
  endfunction

  // windows
  string window_open_names[$];
  real window_opened_ns[string];
  int window_opened_cycle[string];
  int window_cycles[string];
  string window_lines[$];

  function automatic void mark(string name, bit open);
    if (open) begin
      if (window_opened_ns.exists(name)) fail($sformatf("window %s opened twice", name));
      arf_power_mark(name, 1);
      window_opened_ns[name] = $realtime;
      window_opened_cycle[name] = cycle;
      if (!window_cycles.exists(name)) begin
        window_cycles[name] = 0;
        window_open_names.push_back(name);
      end
    end else begin
      if (!window_opened_ns.exists(name)) fail($sformatf("window %s closed while not open", name));
      arf_power_mark(name, 0);
      window_lines.push_back($sformatf("WINDOW %s %.3f %.3f", name, window_opened_ns[name], $realtime));
      window_cycles[name] += cycle - window_opened_cycle[name];
      window_opened_ns.delete(name);
      window_opened_cycle.delete(name);
    end
  endfunction

  // inputs change a quarter period after the rising edge and outputs are sampled at the
  // falling edge. gated clocks and zero-delay netlists settle within the edge's time step,
  // so driving or sampling at the edge itself races with them.
  logic seen_rd_ready = 1'b0;
  logic seen_out_valid = 1'b0;
  logic [63:0] seen_out_data = '0;
  logic seen_awready = 1'b0;
  logic seen_wready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_arready = 1'b0;
  logic seen_rvalid = 1'b0;
  logic [1:0] seen_rresp = '0;
  logic [31:0] seen_rdata = '0;
  bit core_checks = 1'b0;
  bit fabric_checks = 1'b0;

  logic stim_valid_history [3] = '{default: 1'b0};
  logic [127:0] stim_data_history [3] = '{default: '0};
  int stim_samples = 0;

  always @(negedge clk_core) begin
    seen_rd_ready = rd_ready;
    seen_out_valid = out_valid;
    seen_out_data = out_data;
    if (core_checks) begin
      if ($isunknown(rd_ready)) fail("rd_ready is unknown");
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_valid && $isunknown(out_data)) fail($sformatf("out_data %h is unknown while out_valid is high", out_data));
    end

    // stimulus bus, three cycles
    if (stim_samples >= 8) begin
      if (stim_out_valid !== stim_valid_history[2]) fail($sformatf("stim_out_valid %b, stim_in_valid three cycles earlier %b", stim_out_valid, stim_valid_history[2]));
      if (stim_valid_history[2] && stim_out_data !== stim_data_history[2]) fail("stim_out_data differs from the pattern sent three cycles earlier");
    end
    stim_valid_history[2] = stim_valid_history[1];
    stim_valid_history[1] = stim_valid_history[0];
    stim_valid_history[0] = stim_in_valid;
    stim_data_history[2] = stim_data_history[1];
    stim_data_history[1] = stim_data_history[0];
    stim_data_history[0] = stim_in_data;
    stim_samples++;

    // fabric outputs, in the half fabric cycle before its rising edge
    if (!clk_fabric) begin
      seen_awready = s_axi_awready;
      seen_wready = s_axi_wready;
      seen_bvalid = s_axi_bvalid;
      seen_bresp = s_axi_bresp;
      seen_arready = s_axi_arready;
      seen_rvalid = s_axi_rvalid;
      seen_rresp = s_axi_rresp;
      seen_rdata = s_axi_rdata;
      if (fabric_checks) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          fail("an AXI handshake output is unknown");
        if (s_axi_bvalid && $isunknown(s_axi_bresp)) fail("s_axi_bresp is unknown while s_axi_bvalid is high");
        if (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata})) fail("s_axi_rdata or s_axi_rresp is unknown while s_axi_rvalid is high");
      end
    end
  end

  always @(posedge clk_core) begin
    if (scan_en !== 1'b0 || test_mode !== 1'b0) fail("scan_en or test_mode is not 0");
    if (cycle > cycle_limit) fail($sformatf("watchdog, the run passed %0d cycles", cycle_limit));
  end

  // AXI4-Lite master
  typedef struct {
    int kind;
    logic [11:0] address;
    logic [31:0] value;
    int frame;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_issued = 0;
  int axi_completed = 0;
  int first_saturated_cycle = -1;

  function automatic void request_write(logic [11:0] address, logic [31:0] value);
    axi_requests.push_back('{REQUEST_WRITE, address, value, 0});
    axi_issued++;
  endfunction

  function automatic void request_read(int kind, logic [11:0] address, int frame);
    axi_requests.push_back('{kind, address, 32'h0, frame});
    axi_issued++;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response);
    #(period_ns / 4.0);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do @(posedge clk_fabric); while (!(seen_awready && seen_wready));
    #(period_ns / 4.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge clk_fabric); while (!seen_bvalid);
    response = seen_bresp;
    #(period_ns / 4.0);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response, output int address_cycle);
    #(period_ns / 4.0);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge clk_fabric); while (!seen_arready);
    address_cycle = cycle;
    #(period_ns / 4.0);
    s_axi_arvalid = 1'b0;
    do @(posedge clk_fabric); while (!seen_rvalid);
    value = seen_rdata;
    response = seen_rresp;
    #(period_ns / 4.0);
    s_axi_rready = 1'b0;
  endtask

  function automatic void check_status(logic [31:0] status, int frame, bit final_read, int address_cycle);
    string where = final_read ? "final STATUS read" : $sformatf("STATUS read of frame %0d", frame);
    // the readout stops for over two ticks before the final read, so the lag has reached 2
    logic lagging_expected = final_read;
    if (status[BYPASS] !== 1'b0) fail($sformatf("%s: BYPASS is set (%h)", where, status));
    if (status[FRAMING] !== 1'b0) fail($sformatf("%s: FRAMING is set (%h)", where, status));
    if (status[LAGGING] !== lagging_expected) fail($sformatf("%s: LAGGING is %b, expected %b (%h)", where, status[LAGGING], lagging_expected, status));
    if (status[MASK_LOST] !== 1'b0) fail($sformatf("%s: MASK_LOST is set (%h)", where, status));
    if (status[SYNCED] !== 1'b1) fail($sformatf("%s: SYNCED is clear (%h)", where, status));
    if (status[TABLE_OPEN] !== 1'b0) fail($sformatf("%s: TABLE_OPEN is set while fitting is on (%h)", where, status));
    if (first_saturated_cycle < 0 && status[SATURATED] !== 1'b0)
      fail($sformatf("%s: SATURATED is set but no saturated beat was handed over (%h)", where, status));
    if (first_saturated_cycle >= 0 && first_saturated_cycle + 16 < address_cycle && status[SATURATED] !== 1'b1)
      fail($sformatf("%s: SATURATED is clear after a saturated beat at cycle %0d (%h)", where, first_saturated_cycle, status));
  endfunction

  initial begin : axi_master
    axi_request_t request;
    logic [1:0] response;
    logic [31:0] value;
    int address_cycle;
    forever begin
      @(posedge clk_fabric);
      if (axi_requests.size() != 0) begin
        request = axi_requests.pop_front();
        if (request.kind == REQUEST_WRITE) begin
          axi_write(request.address, request.value, response);
          if (response !== 2'b00) fail($sformatf("write of %h to 0x%03h answered %b", request.value, request.address, response));
        end else begin
          axi_read(request.address, value, response, address_cycle);
          if (response !== 2'b00) fail($sformatf("read of 0x%03h answered %b", request.address, response));
          if (request.kind == REQUEST_ID && value !== ID_REVISION_2) fail($sformatf("ID reads %h, expected %h", value, ID_REVISION_2));
          if (request.kind == REQUEST_STATUS) check_status(value, request.frame, 1'b0, address_cycle);
          if (request.kind == REQUEST_FINAL_STATUS) check_status(value, request.frame, 1'b1, address_cycle);
        end
        axi_completed++;
      end
    end
  end

  // samples
  logic [15:0] sample_memory [TICK_MEMORY][CHANNELS];
  int drift [CHANNELS];

  // each sample is a slow random walk within +-1024 plus noise within +-1024, so a sample
  // minus its fit stays far from the 16-bit limits.
  function automatic void make_tick(int tick);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int step = int'($urandom_range(32)) - 16;
      int noise = int'($urandom_range(2047)) - 1024;
      drift[channel] = drift[channel] + step;
      if (drift[channel] > 1024) drift[channel] = 1024;
      if (drift[channel] < -1024) drift[channel] = -1024;
      sample_memory[tick % TICK_MEMORY][channel] = 16'(drift[channel] + noise);
    end
  endfunction

  function automatic logic [63:0] beat_data(int tick, int group);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[16 * lane +: 16] = sample_memory[tick % TICK_MEMORY][4 * group + lane];
    return data;
  endfunction

  // expected cleaned stream
  typedef struct {
    int channel;
    int tick;
    int offset;
    bit blanked;
    int series;
  } emit_t;

  emit_t expected[$];
  int refill [CHANNELS];
  int series_beats[];
  int series_remaining[];
  bit series_started[];
  int series_start_cycle[];

  function automatic bit tick_blanked(int tick, int region);
    for (int frame = tick / FRAME_TICKS - 1; frame <= tick / FRAME_TICKS; frame++) begin
      int strobe_tick = FRAME_TICKS * frame + STROBE_TICK;
      if (frame >= 0 && frame % 16 == region && tick > strobe_tick && tick <= strobe_tick + BLANK_LENGTH)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void expect_emit(int channel, int tick, int offset, bit blanked, int series);
    expected.push_back('{channel, tick, offset, blanked, series});
    series_beats[series]++;
  endfunction

  // window state table, one burst of 16 entering samples per channel in channel order
  function automatic void expect_series(int frame);
    series_beats[frame] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int entry = FRAME_TICKS * frame; entry < FRAME_TICKS * (frame + 1); entry++) begin
        int count = refill[channel];
        if (!tick_blanked(entry, channel / 16)) begin
          if (count == FULL_WINDOW) begin
            expect_emit(channel, entry - 15, 0, 1'b0, frame);
          end else begin
            count++;
            if (count == FULL_WINDOW)
              for (int offset = -15; offset <= 0; offset++)
                expect_emit(channel, entry - 15 + offset, offset, 1'b0, frame);
          end
        end else begin
          if (count == FULL_WINDOW) begin
            for (int offset = 1; offset <= 15; offset++)
              expect_emit(channel, entry - 16 + offset, offset, 1'b0, frame);
          end else begin
            for (int sample = entry - count; sample < entry; sample++)
              expect_emit(channel, sample, 0, 1'b1, frame);
          end
          expect_emit(channel, entry, 0, 1'b1, frame);
          count = 0;
        end
        refill[channel] = count;
      end
    end
    series_remaining[frame] = series_beats[frame];
  endfunction

  // scoreboard
  int next_sample [CHANNELS];
  int frame_beats[];
  bit covered[];

  // run state
  int state = STATE_RUN;
  bit running = 1'b0;
  int ticks_started = 0;
  int current_tick = -1;
  int current_frame = -1;
  int next_tick_cycle = 0;
  int tick_start_cycle = 0;
  int beat_group = 0;
  int stim_offset = 0;
  bit writer_busy = 1'b0;
  bit loop_busy = 1'b0;
  int busy_series = -1;
  int last_beat_cycle = 0;
  int edge_cycle = 0;
  int idle_end_cycle = 0;
  string phase_name = "";

  // peak<f> spans frame f's whole series, which ends after the next frame boundary
  function automatic void start_series(int frame);
    series_started[frame] = 1'b1;
    series_start_cycle[frame] = cycle;
    if (series_beats[frame] == 0) return;
    if (loop_busy) fail($sformatf("the bursts of frame %0d can start while those of frame %0d are still out", frame, busy_series));
    loop_busy = 1'b1;
    busy_series = frame;
    if (measured(frame)) mark($sformatf("peak%0d", frame), 1'b1);
  endfunction

  function automatic void end_series(int frame);
    if (!loop_busy || busy_series != frame) fail($sformatf("last beat of frame %0d's bursts out of turn", frame));
    loop_busy = 1'b0;
    last_beat_cycle = cycle;
    if (measured(frame)) mark($sformatf("peak%0d", frame), 1'b0);
  endfunction

  function automatic void take_beat(logic [63:0] data);
    int channel = int'(data[39:32]);
    int tick = int'(data[55:40]);
    int offset = int'($signed(data[60:56]));
    bit blanked = data[61];
    bit off_center = data[62];
    bit saturated = data[63];
    emit_t emit;
    string beat = $sformatf("beat %h (channel %0d, tick %0d, d %0d)", data, channel, tick, offset);

    if (data[60:56] == 5'b10000) fail($sformatf("%s is unfitted (d = -16)", beat));
    if (tick >= ticks_started) fail($sformatf("%s carries a tick not sent yet", beat));
    if (tick != next_sample[channel])
      fail($sformatf("%s: channel %0d expected tick %0d next, every sample once and in tick order", beat, channel, next_sample[channel]));
    next_sample[channel]++;
    if (data[31:16] !== sample_memory[tick % TICK_MEMORY][channel])
      fail($sformatf("%s: raw field differs from the sample sent (%h)", beat, sample_memory[tick % TICK_MEMORY][channel]));

    if (expected.size() == 0) begin
      fail($sformatf("%s after the last expected beat", beat));
      return;
    end
    emit = expected.pop_front();
    if (channel != emit.channel || tick != emit.tick)
      fail($sformatf("%s, expected channel %0d tick %0d", beat, emit.channel, emit.tick));
    if (offset != emit.offset || blanked != emit.blanked)
      fail($sformatf("%s blanked %b, expected d %0d blanked %b", beat, blanked, emit.offset, emit.blanked));
    if (blanked && (data[15:0] != 16'h0 || off_center || saturated)) fail($sformatf("%s is blanked with a value or flags", beat));
    if (!blanked && off_center != (offset != 0)) fail($sformatf("%s has off_center %b", beat, off_center));
    if (!series_started[emit.series])
      fail($sformatf("%s of frame %0d's bursts came before region 0 of tick %0d was taken", beat, emit.series, FRAME_TICKS * emit.series + 15));

    frame_beats[tick / FRAME_TICKS]++;
    if (measured(tick / FRAME_TICKS)) begin
      int slot = ((tick / FRAME_TICKS - FIRST_MEASURED) * CHANNELS + channel) * FRAME_TICKS + tick % FRAME_TICKS;
      if (covered[slot]) fail($sformatf("%s was already handed over", beat));
      covered[slot] = 1'b1;
    end
    if (saturated && first_saturated_cycle < 0) first_saturated_cycle = cycle;

    series_remaining[emit.series]--;
    if (series_remaining[emit.series] == 0) end_series(emit.series);
  endfunction

  // the first burst of frame f may run once region 0 of tick 16f + 15 is written, so the
  // processing phase opens at the edge that takes group 3 of that tick.
  function automatic void take_readout();
    if (beat_group == 3 && current_tick % FRAME_TICKS == FRAME_TICKS - 1) start_series(current_tick / FRAME_TICKS);
    if (beat_group == GROUPS - 1) writer_busy = 1'b0;
    beat_group++;
  endfunction

  function automatic void tick_boundary();
    int frame = ticks_started / FRAME_TICKS;
    if (writer_busy) fail($sformatf("tick %0d still has beats waiting when the next tick is due", current_tick));

    if (ticks_started % FRAME_TICKS == 0) begin
      if (measured(frame - 1)) mark($sformatf("frame%0d", frame - 1), 1'b0);
      if (frame == FIRST_MEASURED + measured_frames) mark("rate", 1'b0);
      if (frame == FIRST_MEASURED) mark("rate", 1'b1);
      if (measured(frame)) mark($sformatf("frame%0d", frame), 1'b1);
    end
    current_frame = frame;

    if (ticks_started == total_ticks) begin
      running = 1'b0;
      state = STATE_DRAIN;
      return;
    end

    current_tick = ticks_started;
    ticks_started++;
    tick_start_cycle = cycle;
    next_tick_cycle = cycle + TICK_CYCLES;
    beat_group = 0;
    writer_busy = 1'b1;
    stim_offset = int'($urandom_range(TICK_CYCLES - 1));
    make_tick(current_tick);
    if (current_tick % FRAME_TICKS == 0) expect_series(frame);
  endfunction

  // inside a measured frame exactly one phase is open. the processing phase covers every
  // cycle in which a burst series is under way, which at the frame's start is the tail of
  // the previous frame's series.
  function automatic void update_phase();
    string name = "";
    string phase = "idle";
    if (writer_busy) phase = "writer";
    if (loop_busy) phase = "processing";
    if (measured(current_frame)) name = $sformatf("%s%0d", phase, current_frame);
    if (name != phase_name) begin
      if (phase_name != "") mark(phase_name, 1'b0);
      if (name != "") mark(name, 1'b1);
      phase_name = name;
    end
  endfunction

  function automatic void drive_inputs();
    bit offer = writer_busy && (burst || edge_cycle >= tick_start_cycle + SPREAD_CYCLES * beat_group);
    bit pattern = running && edge_cycle == tick_start_cycle + stim_offset;
    bit strobe = running && current_tick % FRAME_TICKS == STROBE_TICK && edge_cycle == tick_start_cycle + STROBE_CYCLE;

    rd_valid = offer;
    rd_first = offer && beat_group == 0;
    if (offer) rd_data = beat_data(current_tick, beat_group);

    stim_in_valid = pattern;
    if (pattern) stim_in_data = {$urandom, $urandom, $urandom, $urandom};
    stim_strobe = strobe;
    if (strobe) stim_region = 4'(current_frame % 16);
  endfunction

  function automatic void edge_step();
    bit accepted = rd_valid && seen_rd_ready;
    bit handed = seen_out_valid && out_ready;

    if (finished) return;
    edge_cycle = cycle;

    if (handed) take_beat(seen_out_data);
    if (accepted) take_readout();
    if (loop_busy && cycle - series_start_cycle[busy_series] > SERIES_LIMIT)
      fail($sformatf("the bursts of frame %0d did not finish within %0d cycles", busy_series, SERIES_LIMIT));

    case (state)
      STATE_RUN: begin
        if (cycle == next_tick_cycle) tick_boundary();
        if (running && current_tick % FRAME_TICKS == STATUS_TICK && cycle == tick_start_cycle + STATUS_CYCLE)
          request_read(REQUEST_STATUS, ADDR_STATUS, current_frame);
      end
      STATE_DRAIN: begin
        if (expected.size() == 0 && !loop_busy && axi_completed == axi_issued && cycle >= last_beat_cycle + DRAIN_CYCLES) begin
          mark("idle", 1'b1);
          idle_end_cycle = cycle + IDLE_CYCLES;
          state = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (cycle == idle_end_cycle) begin
          mark("idle", 1'b0);
          request_read(REQUEST_FINAL_STATUS, ADDR_STATUS, current_frame);
          state = STATE_FINAL;
        end
      end
      default: begin
        if (axi_completed == axi_issued) finish_run();
      end
    endcase

    update_phase();
  endfunction

  function automatic void finish_run();
    for (int frame = 0; frame < FIRST_MEASURED + measured_frames; frame++)
      if (frame_beats[frame] != FRAME_TICKS * CHANNELS)
        fail($sformatf("frame %0d gave %0d output beats, expected %0d", frame, frame_beats[frame], FRAME_TICKS * CHANNELS));
    for (int index = 0; index < measured_frames; index++)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int tick = 0; tick < FRAME_TICKS; tick++)
          if (!covered[(index * CHANNELS + channel) * FRAME_TICKS + tick])
            fail($sformatf("channel %0d tick %0d never came out", channel, FRAME_TICKS * (FIRST_MEASURED + index) + tick));
    if (window_opened_ns.size() != 0) fail("a window is still open at the end");
    if (finished) return;

    foreach (window_lines[index]) $display("%s", window_lines[index]);
    foreach (window_open_names[index])
      $display("FIGURE %s_cycles %0d", window_open_names[index], window_cycles[window_open_names[index]]);
    for (int frame = FIRST_MEASURED; frame < FIRST_MEASURED + measured_frames; frame++) begin
      $display("FIGURE beats_frame%0d %0d", frame, frame_beats[frame]);
      $display("FIGURE series_beats%0d %0d", frame, series_beats[frame]);
    end
    $display("FIGURE run_cycles %0d", cycle);
    finished = 1'b1;
    arf_power_finish(1);
    $display("BENCH PASS");
    $finish;
  endfunction

  // reset, set-up and the run
  initial begin : stimulus
    string cadence = "burst";

    void'($value$plusargs("cadence=%s", cadence));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", measured_frames));
    if (cadence == "burst") burst = 1'b1;
    else if (cadence == "spread") burst = 1'b0;
    else fail($sformatf("cadence %s is neither burst nor spread", cadence));
    if (measured_frames < 1) fail($sformatf("+frames=%0d, at least one frame must be measured", measured_frames));
    if (period_ns <= 0.0) fail($sformatf("+period_ns=%f is not a period", period_ns));
    void'($urandom(seed));

    // one more frame than measured, so that the last measured frame's samples are out
    total_frames = FIRST_MEASURED + measured_frames + 1;
    total_ticks = FRAME_TICKS * total_frames;
    cycle_limit = (total_ticks + 6) * TICK_CYCLES + 4000;
    series_beats = new[total_frames];
    series_remaining = new[total_frames];
    series_started = new[total_frames];
    series_start_cycle = new[total_frames];
    frame_beats = new[total_frames + 2];
    covered = new[measured_frames * CHANNELS * FRAME_TICKS];
    foreach (refill[channel]) refill[channel] = 0;
    foreach (next_sample[channel]) next_sample[channel] = 0;
    foreach (drift[channel]) drift[channel] = 0;
    $display("arf_power_tb: cadence %s, seed %0d, %0d measured frames, clk_core %.3f ns", cadence, seed, measured_frames, period_ns);

    repeat (20) @(posedge clk_fabric);
    #(period_ns / 4.0);
    rst_fabric_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    fabric_checks = 1'b1;

    // default weight table kept, blank length 8 in every region, fitting and blanking on
    request_read(REQUEST_ID, ADDR_ID, 0);
    for (int region = 0; region < 16; region++) request_write(ADDR_BLANK_LEN + 12'(4 * region), BLANK_LENGTH);
    request_write(ADDR_CTRL, 32'h3);
    while (axi_completed != axi_issued) @(posedge clk_core);

    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    core_checks = 1'b1;
    repeat (4) @(posedge clk_core);

    running = 1'b1;
    next_tick_cycle = cycle + 1;
    forever begin
      @(posedge clk_core);
      edge_step();
      #(period_ns / 4.0);
      drive_inputs();
    end
  end

endmodule
