module shift_entry_tb;

  localparam int GROUPS = 64;
  localparam int CHANNELS = 256;
  localparam int FRAME_TICKS = 16;
  localparam int BUSY_CYCLES = 3000;
  localparam int SHIFT_CYCLES = 300;
  localparam int FABRIC_RESET_MIN = 16;
  localparam int CHECK_TICKS = 3 * FRAME_TICKS;
  localparam int DRAIN_QUIET = 600;
  localparam real SHIFT_PERIOD_NS = 40.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMING_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_TICK = 12'h014;
  localparam logic [11:0] ADDR_BLANK_LEN_0 = 12'h040;
  localparam logic [1:0] OKAY = 2'b00;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic rd_valid = 1'b0;
  logic rd_ready;
  logic rd_first = 1'b0;
  logic [63:0] rd_data = '0;
  logic out_valid;
  logic [63:0] out_data;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hf;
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
    .out_ready(1'b1),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 8.138;
  string case_name = "busy";
  longint cycle = 0;
  int errors = 0;
  int beats_checked = 0;
  string stream_path;
  int stream = 0;

  task automatic fail(string message);
    errors++;
    $display("[cycle %0d] BENCH FAIL %s: %s", cycle, case_name, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (stream != 0)
      $fclose(stream);
    $display("%s: %0d cycles, %0d beats checked, %0d errors", case_name, cycle, beats_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // clocks, functional (fabric at half rate, rising edges aligned) or shift (both at 40 ns, in phase)
  // a stop waits for a falling edge of clk_core with clk_fabric low, so both clocks stop low
  bit clocks_on = 1'b1;
  bit clocks_stopped = 1'b0;
  bit shift_clocks = 1'b0;

  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      if (!clocks_on && !clk_fabric) begin
        clocks_stopped = 1'b1;
        wait (clocks_on);
        clocks_stopped = 1'b0;
      end
      half = shift_clocks ? SHIFT_PERIOD_NS / 2.0 : period_ns / 2.0;
      #(half);
      clk_core = 1'b1;
      clk_fabric = shift_clocks ? 1'b1 : ~clk_fabric;
      #(half);
      clk_core = 1'b0;
      if (shift_clocks)
        clk_fabric = 1'b0;
    end
  end

  task automatic stop_clocks();
    clocks_on = 1'b0;
    wait (clocks_stopped);
  endtask

  task automatic start_clocks(bit shift);
    shift_clocks = shift;
    clocks_on = 1'b1;
    wait (!clocks_stopped);
  endtask

  // readout data, a quadratic in the tick for every channel, so that the cubic fit reproduces it
  int base [CHANNELS];
  int slope [CHANNELS];
  int curve [CHANNELS];

  function automatic logic [15:0] sample(int channel, int tick);
    return 16'(base[channel] + slope[channel] * tick + curve[channel] * (tick - 24) * (tick - 24));
  endfunction

  function automatic logic [63:0] beat_word(int tick, int group);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[16*lane +: 16] = sample(4 * group + lane, tick);
    return word;
  endfunction

  // port monitor at the rising edge of clk_core, which reads every signal as it was before the edge
  bit rd_taken = 1'b0;
  bit recording = 1'b0;
  bit checking = 1'b0;
  bit reset_written = 1'b0;
  int beats_accepted = 0;
  longint last_out_cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
    rd_taken = rd_valid && rd_ready;
    if (!rst_core_n) begin
      if (stream != 0 && !reset_written)
        $fwrite(stream, "reset\n");
      reset_written = 1'b1;
    end else if (rd_taken) begin
      reset_written = 1'b0;
      beats_accepted++;
      if (stream != 0 && recording)
        $fwrite(stream, "beat %0d %016h\n", rd_first, rd_data);
    end
    if (recording && out_valid) begin
      last_out_cycle = cycle;
      if (stream != 0)
        $fwrite(stream, "out %016h\n", out_data);
      if (checking)
        check_beat(out_data);
    end
  end

  // readout source, back to back at the falling edge of clk_core, until tick_limit is reached
  int tick = 0;
  int group = 0;
  int tick_limit = 0;

  always @(negedge clk_core) begin
    if (rd_taken) begin
      group++;
      if (group == GROUPS) begin
        group = 0;
        tick++;
      end
    end
    rd_valid = tick < tick_limit;
    rd_first = rd_valid && group == 0;
    rd_data = rd_valid ? beat_word(tick, group) : 64'd0;
  end

  always @(negedge clk_core) begin
    if (shift_clocks)
      scan_in = 8'($urandom);
  end

  // expected emits after a reset without blanking: frame 1 gives samples 0 to 15 at d = -15 to 0 from the first
  // full window and sample 16 at d = 0, and frame 2 gives samples 17 to 32 at d = 0
  int expected_channel [$];
  int expected_tick [$];
  int expected_offset [$];

  task automatic expect_frames();
    expected_channel.delete();
    expected_tick.delete();
    expected_offset.delete();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int sample_tick = 0; sample_tick <= 16; sample_tick++) begin
        expected_channel.push_back(channel);
        expected_tick.push_back(sample_tick);
        expected_offset.push_back(sample_tick < 15 ? sample_tick - 15 : 0);
      end
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int sample_tick = 17; sample_tick <= 32; sample_tick++) begin
        expected_channel.push_back(channel);
        expected_tick.push_back(sample_tick);
        expected_offset.push_back(0);
      end
  endtask

  task automatic check_beat(logic [63:0] beat);
    int channel;
    int sample_tick;
    int offset;
    int clean;
    if (beats_checked >= expected_channel.size()) begin
      fail($sformatf("beat %016h after the %0d expected beats", beat, expected_channel.size()));
      beats_checked++;
      return;
    end
    channel = expected_channel[beats_checked];
    sample_tick = expected_tick[beats_checked];
    offset = expected_offset[beats_checked];
    clean = int'($signed(beat[15:0]));
    beats_checked++;
    if (int'(beat[39:32]) != channel || int'(beat[55:40]) != sample_tick)
      fail($sformatf("beat %0d is channel %0d tick %0d, expected channel %0d tick %0d", beats_checked - 1,
                     beat[39:32], beat[55:40], channel, sample_tick));
    else if (int'($signed(beat[60:56])) != offset)
      fail($sformatf("channel %0d tick %0d has d %0d, expected %0d", channel, sample_tick, $signed(beat[60:56]),
                     offset));
    else if (beat[31:16] !== sample(channel, sample_tick))
      fail($sformatf("channel %0d tick %0d has raw %04h, sent %04h", channel, sample_tick, beat[31:16],
                     sample(channel, sample_tick)));
    else if (beat[61] || beat[63] || beat[62] != (offset != 0))
      fail($sformatf("channel %0d tick %0d has flags blanked %b off_center %b saturated %b", channel, sample_tick,
                     beat[61], beat[62], beat[63]));
    // the weights are rounded to 18 bits, which can move the fit of a quadratic by one
    else if (clean < -1 || clean > 1)
      fail($sformatf("channel %0d tick %0d cleaned to %0d, the fit of a quadratic should leave at most 1",
                     channel, sample_tick, clean));
  endtask

  // AXI master, driving after the clk_core falling edge
  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(posedge clk_fabric);
    @(negedge clk_core);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!s_axi_arready && waited < 100);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!s_axi_rvalid && waited < 200);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk_core);
    s_axi_rready = 1'b0;
    if (waited >= 200)
      fail($sformatf("read of %03h got no data", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: read of %03h answered %b", what, address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", what, address, data, expected,
                     mask));
  endtask

  // both resets at the minimum fabric length and more, released at a falling edge of clk_core
  task automatic both_resets();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #5;
    if (!clocks_on)
      start_clocks(1'b0);
    repeat (FABRIC_RESET_MIN + 4) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
  endtask

  task automatic shift_entry();
    stop_clocks();
    if (rd_valid)
      fail("rd_valid is high as the clocks stop");
    test_mode = 1'b1;
    #5;
    scan_en = 1'b1;
    $display("%s: shift clocks start at %0.3f ns, first rising edge %0.1f ns later", case_name, $realtime,
             SHIFT_PERIOD_NS / 2.0);
    start_clocks(1'b1);
    repeat (SHIFT_CYCLES) @(negedge clk_core);
    $display("%s: %0d shift cycles at %0.1f ns with scan_en and test_mode high", case_name, SHIFT_CYCLES,
             SHIFT_PERIOD_NS);

    stop_clocks();
    scan_en = 1'b0;
    #5;
    test_mode = 1'b0;
    #5;
  endtask

  task automatic run_case();
    longint start;

    // traffic before shift
    if (case_name == "busy") begin
      tick_limit = 1 << 16;
      start = cycle;
      while (cycle < start + longint'(BUSY_CYCLES))
        @(negedge clk_core);
      tick_limit = 0;
      @(negedge clk_core);
      @(negedge clk_core);
      $display("busy: %0d beats accepted in %0d cycles before shift", beats_accepted, BUSY_CYCLES);
      if (beats_accepted < GROUPS * FRAME_TICKS + GROUPS)
        fail($sformatf("only %0d beats accepted, so no frame is being processed", beats_accepted));
    end else if (case_name == "idle") begin
      repeat (200) @(negedge clk_core);
    end else begin
      fail($sformatf("unknown case %s", case_name));
      finish_run();
    end

    shift_entry();

    // function after both resets
    tick = 0;
    group = 0;
    recording = 1'b1;
    both_resets();
    read_expect(ADDR_ID, 32'h4152_4632, 32'hFFFF_FFFF, "ID after shift");
    read_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after shift");
    read_expect(ADDR_BLANK_LEN_0, 32'd16, 32'h3F, "BLANK_LEN[0] after shift");

    expect_frames();
    checking = 1'b1;
    tick_limit = CHECK_TICKS;
    start = cycle;
    while ((tick < CHECK_TICKS || beats_checked < expected_channel.size()
            || cycle < last_out_cycle + longint'(DRAIN_QUIET)) && cycle < start + 40000)
      @(negedge clk_core);
    checking = 1'b0;
    if (beats_checked != expected_channel.size())
      fail($sformatf("%0d beats after both resets, expected %0d", beats_checked, expected_channel.size()));

    read_expect(ADDR_TICK, 32'(CHECK_TICKS - 1), 32'h0000_FFFF, "TICK after the stream");
    read_expect(ADDR_FRAMING_COUNT, 32'h0, 32'h0000_FFFF, "FRAMING_COUNT after the stream");
    read_expect(ADDR_STATUS, 32'h004, 32'h104, "STATUS.SYNCED and FRAMING after the stream");
    $display("%s: %0d ticks after both resets, %0d beats checked", case_name, CHECK_TICKS, beats_checked);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("stream=%s", stream_path)) begin
      stream = $fopen(stream_path, "w");
      if (stream == 0)
        fail($sformatf("can't write %s", stream_path));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      base[channel] = $urandom_range(0, 16000) - 8000;
      slope[channel] = $urandom_range(0, 80) - 40;
      curve[channel] = $urandom_range(0, 8) - 4;
    end

    #(period_ns / 4.0);
    both_resets();
    run_case();
    finish_run();
  end

  initial begin
    #2ms;
    fail("watchdog");
    finish_run();
  end

endmodule
