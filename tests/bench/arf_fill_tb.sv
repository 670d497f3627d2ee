`timescale 1ns/1ps

module arf_fill_tb;

  localparam int GROUPS = 64;
  localparam int CHANNELS = 256;
  localparam int REGIONS = 16;
  localparam int FRAME_TICKS = 16;
  localparam int FRAMES = 13;
  localparam int TICKS = FRAMES * FRAME_TICKS;
  localparam int SLOTS = 48;
  localparam int FULL_WINDOW = 31;
  localparam int FABRIC_RESET_MIN = 16;
  localparam int DRAIN_LIMIT = 40000;
  localparam int QUIET_CYCLES = 2000;
  localparam int REGION_CYCLES = 256;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMING_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_TICK = 12'h014;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [31:0] STATUS_SYNCED = 32'h004;
  localparam logic [31:0] STATUS_FRAMING = 32'h100;
  localparam logic [31:0] STATUS_CHECKED = 32'h107;

  // misplaced first beats, each at least 32 ticks after the last so that every refill completes
  localparam int ERRORS = 5;
  localparam int ERROR_TICK [ERRORS] = '{47, 80, 113, 154, 192};
  localparam int ERROR_GROUP [ERRORS] = '{61, 9, 22, 44, 5};

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic         rd_first = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         stim_out_valid;
  logic [127:0] stim_out_data;
  logic [7:0]   scan_out;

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
    .stim_in_valid(1'b0),
    .stim_in_data(128'd0),
    .stim_strobe(1'b0),
    .stim_region(4'd0),
    .stim_out_valid(stim_out_valid),
    .stim_out_data(stim_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks, clk_fabric at half rate with aligned rising edges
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

  string case_name = "steady";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s", case_name, message);
    if (errors >= 10)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("%s: %0d of %0d beats checked, %0d errors", case_name, beats_checked, expected.size(), errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", case_name, errors);
    $finish;
  endfunction

  // stimulus
  function automatic int error_index(int tick);
    for (int index = 0; index < ERRORS; index++)
      if (ERROR_TICK[index] == tick)
        return index;
    return -1;
  endfunction

  function automatic bit zero_filled(int tick, int channel);
    int index;
    index = error_index(tick);
    return index >= 0 && channel / 4 >= ERROR_GROUP[index];
  endfunction

  function automatic bit blanked(int tick, int channel);
    int index;
    index = error_index(tick);
    return index >= 0 && channel / 16 >= ERROR_GROUP[index] / 4;
  endfunction

  // odd values, so that no sent sample reads as a zero fill
  function automatic logic [15:0] sample(int tick, int channel);
    logic [31:0] mix;
    mix = 32'(tick) * 32'h9E37_79B1 + 32'(channel) * 32'h85EB_CA6B + 32'h2545_F491;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return {{3{mix[12]}}, mix[12:1], 1'b1};
  endfunction

  function automatic logic [15:0] received(int tick, int channel);
    return zero_filled(tick, channel) ? 16'd0 : sample(tick, channel);
  endfunction

  // expected stream, from the window state table
  typedef struct {
    int frame;
    int channel;
    int tick;
    int offset;
    bit blank;
  } emit_t;

  emit_t expected [$];
  int broken_refills = 0;

  function automatic void push(int frame, int channel, int tick, int offset, bit blank);
    emit_t entry;
    entry.frame = frame;
    entry.channel = channel;
    entry.tick = tick;
    entry.offset = offset;
    entry.blank = blank;
    expected.push_back(entry);
  endfunction

  function automatic void build_expected();
    int refill [CHANNELS];
    int channel;
    int tick;
    foreach (refill[index])
      refill[index] = 0;
    for (int frame = 0; frame < FRAMES; frame++)
      for (int group = 0; group < GROUPS; group++)
        for (int lane = 0; lane < 4; lane++) begin
          channel = 4 * group + lane;
          for (int step = 0; step < FRAME_TICKS; step++) begin
            tick = FRAME_TICKS * frame + step;
            if (blanked(tick, channel)) begin
              if (refill[channel] == FULL_WINDOW) begin
                for (int offset = 1; offset < 16; offset++)
                  push(frame, channel, tick - 16 + offset, offset, 1'b0);
              end else begin
                if (tick >= FULL_WINDOW)
                  broken_refills++;
                for (int back = refill[channel]; back > 0; back--)
                  push(frame, channel, tick - back, 0, 1'b1);
              end
              push(frame, channel, tick, 0, 1'b1);
              refill[channel] = 0;
            end else if (refill[channel] == FULL_WINDOW) begin
              push(frame, channel, tick - 15, 0, 1'b0);
            end else begin
              refill[channel]++;
              if (refill[channel] == FULL_WINDOW) begin
                for (int offset = -15; offset < 0; offset++)
                  push(frame, channel, tick - 15 + offset, offset, 1'b0);
                push(frame, channel, tick - 15, 0, 1'b0);
              end
            end
          end
        end
  endfunction

  // port monitor at the rising edge of clk_core, reading every signal as it was before the edge
  longint cycle = 0;
  bit rd_taken = 1'b0;
  bit out_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit r_taken = 1'b0;
  logic [1:0] r_response = '0;
  logic [31:0] r_data = '0;
  int ticks_started = 0;
  longint start_cycle [TICKS + 1];
  int beats_checked = 0;
  longint last_beat_cycle = 0;
  longint group_first_beat [FRAMES][GROUPS];
  longint group_last_beat [FRAMES][GROUPS];
  bit monitor_on = 1'b0;
  bit held = 1'b0;
  logic [63:0] held_data = '0;

  always @(posedge clk_core) begin
    cycle++;
    rd_taken = rd_valid && rd_ready;
    out_taken = out_valid && out_ready;
    ar_taken = clk_fabric && s_axi_arvalid && s_axi_arready;
    r_taken = clk_fabric && s_axi_rvalid && s_axi_rready;
    if (r_taken) begin
      r_response = s_axi_rresp;
      r_data = s_axi_rdata;
    end
    if (rd_taken && rd_first) begin
      if (ticks_started <= TICKS)
        start_cycle[ticks_started] = cycle;
      ticks_started++;
    end
    if (monitor_on) begin
      if (held && (!out_valid || out_data !== held_data))
        fail($sformatf("out_data changed from %016h to %016h (out_valid %b) while out_ready was low", held_data,
                       out_data, out_valid));
      held = out_valid && !out_ready;
      held_data = out_data;
      if (out_taken)
        check_beat(out_data);
    end
  end

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("%016h (channel %0d tick %0d d %0d clean %0d raw %0d blanked %0d off_center %0d)",
                     beat, beat[39:32], beat[55:40], $signed(beat[60:56]), $signed(beat[15:0]),
                     $signed(beat[31:16]), beat[61], beat[62]);
  endfunction

  function automatic void check_beat(logic [63:0] beat);
    emit_t entry;
    logic [15:0] raw;
    logic signed [4:0] offset;
    string where;
    if (beats_checked >= expected.size()) begin
      fail($sformatf("beat %0d is beyond the %0d expected: %s", beats_checked, expected.size(), beat_text(beat)));
      return;
    end
    entry = expected[beats_checked];
    raw = received(entry.tick, entry.channel);
    offset = 5'(entry.offset);
    where = $sformatf("beat %0d, expected channel %0d tick %0d", beats_checked, entry.channel, entry.tick);
    if (int'(beat[39:32]) != entry.channel || int'(beat[55:40]) != entry.tick)
      fail($sformatf("%s, got %s", where, beat_text(beat)));
    else if (beat[61] != entry.blank)
      fail($sformatf("%s, blanked should be %0d: %s", where, entry.blank, beat_text(beat)));
    else if (beat[31:16] !== raw)
      fail($sformatf("%s, raw should be %0d: %s", where, $signed(raw), beat_text(beat)));
    else if (entry.blank && (beat[15:0] != 16'd0 || beat[60:56] != 5'd0 || beat[63:62] != 2'b00))
      fail($sformatf("%s, a blanked beat carries clean 0, d 0 and no other flag: %s", where, beat_text(beat)));
    else if (!entry.blank && (beat[60:56] != offset || beat[62] != (offset != 5'd0)))
      fail($sformatf("%s, d should be %0d: %s", where, entry.offset, beat_text(beat)));

    if (group_first_beat[entry.frame][entry.channel / 4] == 0)
      group_first_beat[entry.frame][entry.channel / 4] = cycle;
    group_last_beat[entry.frame][entry.channel / 4] = cycle;
    last_beat_cycle = cycle;
    beats_checked++;
  endfunction

  // output backpressure and readout gaps for the stalls case, driven at the falling edge of clk_core
  bit stalls = 1'b0;
  int ready_left = 0;
  logic [31:0] random_state = 32'h1234_5679;

  function automatic int draw(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  always @(negedge clk_core) begin
    if (stalls) begin
      if (ready_left > 0) begin
        ready_left--;
      end else begin
        out_ready = ~out_ready;
        ready_left = out_ready ? draw(300) : draw(60);
      end
    end else begin
      out_ready = 1'b1;
    end
  end

  // readout, called at a falling edge and returning at the falling edge after the beat is taken
  task automatic present(bit first, logic [63:0] data);
    longint start;
    start = cycle;
    while (stalls && draw(100) < 15)
      @(negedge clk_core);
    rd_valid = 1'b1;
    rd_first = first;
    rd_data = data;
    do begin
      @(negedge clk_core);
      if (cycle - start > 20000) begin
        fail("a readout beat has waited 20000 cycles");
        break;
      end
    end while (!rd_taken);
    rd_valid = 1'b0;
  endtask

  task automatic send_tick(int tick);
    int index;
    int groups;
    logic [63:0] word;
    index = error_index(tick);
    groups = index >= 0 ? ERROR_GROUP[index] : GROUPS;
    for (int group = 0; group < groups; group++) begin
      for (int lane = 0; lane < 4; lane++)
        word[16*lane +: 16] = sample(tick, 4 * group + lane);
      present(group == 0, word);
    end
  endtask

  // AXI master, driving at the clk_core falling edge after a clk_fabric rising edge
  task automatic fabric_slot();
    do @(negedge clk_core); while (clk_fabric !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    fabric_slot();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      fabric_slot();
      waited++;
    end while (!ar_taken && waited < 200);
    s_axi_arvalid = 1'b0;
    while (!r_taken && waited < 400) begin
      fabric_slot();
      waited++;
    end
    s_axi_rready = 1'b0;
    data = r_data;
    response = r_response;
    if (!r_taken)
      fail($sformatf("read of %03h got no response", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected_value, logic [31:0] mask, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: read of %03h answered %b", what, address, response));
    else if ((data & mask) !== (expected_value & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", what, address, data,
                     expected_value, mask));
  endtask

  // both resets, the fabric reset released first so that the core never enters bypass
  task automatic power_up();
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    @(negedge clk_core);
    monitor_on = 1'b1;
    repeat (FABRIC_RESET_MIN + 2) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
  endtask

  // output leaves in processing order, so a beat of a later group shows that the loop had finished an
  // earlier one, and the last beat of an earlier group that it had not yet reached this one. A refilling
  // region of a frame may emit nothing at all.
  function automatic longint beat_after(int frame, int group);
    for (int unit = frame * GROUPS + group; unit < FRAMES * GROUPS; unit++)
      if (group_first_beat[unit / GROUPS][unit % GROUPS] != 0)
        return group_first_beat[unit / GROUPS][unit % GROUPS];
    return -1;
  endfunction

  function automatic longint beat_before(int frame, int group);
    for (int unit = frame * GROUPS + group - 1; unit >= 0; unit--)
      if (group_last_beat[unit / GROUPS][unit % GROUPS] != 0)
        return group_last_beat[unit / GROUPS][unit % GROUPS];
    return 0;
  endfunction

  // the misplaced first beat reaches the skid head, and starts the fill, once the beat before it is written,
  // and that beat waits for the loop to finish its group in the frame that the pacing rule names
  function automatic longint fill_bound(int index);
    int tick;
    int paced_frame;
    longint bound;
    longint finished;
    tick = ERROR_TICK[index];
    bound = start_cycle[tick + 1];
    paced_frame = tick / FRAME_TICKS - (tick % FRAME_TICKS == 0 ? 2 : 1);
    if (paced_frame >= 0) begin
      finished = beat_after(paced_frame, ERROR_GROUP[index]);
      if (finished < 0)
        return -1;
      if (finished > bound)
        bound = finished;
    end
    return bound;
  endfunction

  // every slot must hold a tick whose emission starts at least a region after some other tick's fill
  task automatic check_slot_coverage();
    bit covered [SLOTS];
    int count = 0;
    int slot;
    int frame;
    longint bound;
    foreach (covered[index])
      covered[index] = 1'b0;
    for (int index = 0; index < ERRORS; index++) begin
      bound = fill_bound(index);
      if (bound < 0)
        continue;
      for (int tick = 0; tick < ERROR_TICK[index]; tick++) begin
        frame = tick / FRAME_TICKS;
        slot = FRAME_TICKS * (frame % 3) + tick % FRAME_TICKS;
        for (int region = ERROR_GROUP[index] / 4; region < REGIONS; region++)
          if (!blanked(tick, 16 * region) && beat_before(frame, 4 * region) > bound + longint'(REGION_CYCLES))
            covered[slot] = 1'b1;
      end
    end
    foreach (covered[index]) begin
      if (covered[index])
        count++;
      else
        fail($sformatf("slot %0d never held a pending tick during another tick's zero fill", index));
    end
    $display("%s: %0d of %0d slots held a pending tick during another tick's zero fill", case_name, count, SLOTS);
  endtask

  task automatic run_stream();
    longint start;

    read_expect(ADDR_STATUS, 32'h0, STATUS_CHECKED, "STATUS after reset");
    read_expect(ADDR_FRAMING_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAMING_COUNT after reset");

    for (int tick = 0; tick < TICKS; tick++)
      send_tick(tick);
    if (ticks_started != TICKS)
      fail($sformatf("%0d ticks started at the port, %0d sent", ticks_started, TICKS));

    start = cycle;
    while (beats_checked < expected.size() && cycle - start < longint'(DRAIN_LIMIT))
      @(negedge clk_core);
    if (beats_checked < expected.size())
      fail($sformatf("%0d of %0d beats came out", beats_checked, expected.size()));
    repeat (QUIET_CYCLES) @(negedge clk_core);
    stalls = 1'b0;

    read_expect(ADDR_FRAMING_COUNT, 32'(ERRORS), 32'hFFFF_FFFF, "FRAMING_COUNT after the stream");
    read_expect(ADDR_STATUS, STATUS_SYNCED | STATUS_FRAMING, STATUS_CHECKED, "STATUS after the stream");
    read_expect(ADDR_TICK, 32'(TICKS - 1), 32'hFFFF_FFFF, "TICK after the stream");
    check_slot_coverage();
    $display("%s: %0d ticks, %0d framing errors, %0d beats, last beat at cycle %0d", case_name, TICKS, ERRORS,
             expected.size(), last_beat_cycle);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    build_expected();
    if (broken_refills != 0)
      fail($sformatf("the error schedule breaks %0d refills after the first full window", broken_refills));
    foreach (start_cycle[tick])
      start_cycle[tick] = 0;
    foreach (group_first_beat[frame, group]) begin
      group_first_beat[frame][group] = 0;
      group_last_beat[frame][group] = 0;
    end
    case (case_name)
      "steady": stalls = 1'b0;
      "stalls": stalls = 1'b1;
      default: fail("unknown case");
    endcase
    power_up();
    run_stream();
    finish_run();
  end

  initial begin
    #4ms;
    fail("watchdog");
    finish_run();
  end

endmodule
