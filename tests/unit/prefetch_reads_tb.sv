`timescale 1ns/1ps

module prefetch_reads_tb;

  // the design's own setting, which the bench does not override
  localparam int MULTIPLIERS = 4;

  // config.hex words, as model/gen_vectors.py writes them
  localparam int CFG_PHASES = 0;
  localparam int CFG_WATCHDOG = 1;
  localparam int CFG_CTRL = 2;
  localparam int CFG_READY_COUNT = 3;
  localparam int CFG_TABLE = 5;
  localparam int CFG_ALT = 6;
  localparam int CFG_MARKER = 7;
  localparam int CFG_LENGTH = 8;
  localparam int CFG_PHASE = 24;
  localparam int CFG_WORDS = 80;
  localparam logic [31:0] MARKER = 32'h4152_4631;
  localparam int PHASE_READOUT = 0;
  localparam int PHASE_EXPECTED = 1;
  localparam int PHASE_STROBES = 2;
  localparam int STROBE_AT_BOUNDARY = 2;

  localparam int MAX_READOUT = 16384;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_STROBES = 256;
  localparam int GROUPS = 64;
  localparam int TICK_CYCLES = 3840;
  localparam int FABRIC_RESET_CYCLES = 20;
  localparam int DRAIN_CYCLES = 2000;
  localparam logic [11:0] ADDR_BLANK_LEN = 12'h040;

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
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic stim_strobe = 1'b0;
  logic [3:0] stim_region = '0;
  logic stim_out_valid;
  logic [127:0] stim_out_data;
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
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .stim_in_valid(1'b0),
    .stim_in_data(128'd0),
    .stim_strobe(stim_strobe),
    .stim_region(stim_region),
    .stim_out_valid(stim_out_valid),
    .stim_out_data(stim_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks, the fabric clock at half rate with aligned rising edges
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

  string case_name = "workload";
  string case_folder = "tests/cases";
  longint cycle = 0;
  int errors = 0;

  logic [31:0] config_mem [0:CFG_WORDS-1];
  logic [79:0] readout_mem [0:MAX_READOUT-1];
  logic [63:0] expected_mem [0:MAX_EXPECTED-1];
  logic [63:0] strobe_mem [0:MAX_STROBES-1];
  int readout_count = 0;
  int expected_count = 0;
  int strobe_count = 0;

  task automatic fail(string message);
    errors++;
    $display("[cycle %0d] ERROR %s: %s", cycle, case_name, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", case_name, errors);
      $error("%s failed", case_name);
    end
    $finish;
  endtask

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("%016h (ch %0d tick %0d d %0d clean %0d raw %0d blank %0d off %0d sat %0d)",
                     beat, beat[39:32], beat[55:40], $signed(beat[60:56]), $signed(beat[15:0]),
                     $signed(beat[31:16]), beat[61], beat[62], beat[63]);
  endfunction

  // case files
  task automatic load_case();
    string base;
    base = {case_folder, "/", case_name, "/"};
    config_mem[CFG_MARKER] = '0;
    $readmemh({base, "config.hex"}, config_mem);
    if (config_mem[CFG_MARKER] !== MARKER) begin
      fail($sformatf("no vectors in %s, run python3 model/gen_vectors.py", base));
      finish_run();
    end

    // this bench drives one clean stream with default registers and out_ready held high
    if (config_mem[CFG_PHASES] != 1 || config_mem[CFG_CTRL] != 3 || config_mem[CFG_TABLE] != 0
        || config_mem[CFG_READY_COUNT] != 1 || config_mem[CFG_ALT] != 0) begin
      fail("the case needs more than one phase, register traffic or output backpressure");
      finish_run();
    end

    readout_count = int'(config_mem[CFG_PHASE + PHASE_READOUT]);
    expected_count = int'(config_mem[CFG_PHASE + PHASE_EXPECTED]);
    strobe_count = int'(config_mem[CFG_PHASE + PHASE_STROBES]);
    if (readout_count > MAX_READOUT || expected_count > MAX_EXPECTED || strobe_count > MAX_STROBES) begin
      fail("the case is larger than the bench's memories");
      finish_run();
    end
    $readmemh({base, "readout_0.hex"}, readout_mem, 0, readout_count - 1);
    $readmemh({base, "expected_0.hex"}, expected_mem, 0, expected_count - 1);
    if (strobe_count > 0)
      $readmemh({base, "strobes_0.hex"}, strobe_mem, 0, strobe_count - 1);

    for (int index = 0; index < readout_count; index++) begin
      if (readout_mem[index][66] || readout_mem[index][64] != (index % GROUPS == 0)) begin
        fail($sformatf("readout beat %0d holds the stream or breaks the framing", index));
        finish_run();
      end
    end

    // only strobes placed two or more cycles after a real-time tick boundary are supported
    for (int index = 0; index < strobe_count; index++) begin
      if (int'(strobe_mem[index][63:60]) != STROBE_AT_BOUNDARY || strobe_mem[index][56]
          || $signed(strobe_mem[index][47:40]) < 2) begin
        fail($sformatf("strobe %0d (%016h) is not placed after a boundary", index, strobe_mem[index]));
        finish_run();
      end
    end
  endtask

  // register writes on the fabric clock
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge clk_fabric);
    @(negedge clk_core);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 100);
    @(negedge clk_core);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    if (waited >= 100) begin
      fail($sformatf("write to %03h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (s_axi_bvalid !== 1'b1 && waited < 100);
    if (waited >= 100)
      fail($sformatf("no write response from %03h", address));
    else if (s_axi_bresp !== 2'b00)
      fail($sformatf("write %08h to %03h answered %b", data, address, s_axi_bresp));
    @(negedge clk_core);
    s_axi_bready = 1'b0;
  endtask

  // readout and strobes, driven on the falling edge
  bit stream_on = 1'b0;
  int rd_pointer = 0;
  int rd_gap_left = 0;
  bit rd_gap_loaded = 1'b0;
  bit rd_accepted = 1'b0;
  int strobe_next = 0;
  int strobe_fired = -1;

  // writer and real-time tick as seen at the ports
  int w_tick = -1;
  bit t_valid = 1'b0;
  int t_now = 0;
  int t_count = 0;
  longint t_boundary_cycle = 0;

  always @(negedge clk_core) begin
    logic [79:0] beat;
    logic [63:0] event_word;
    int anchor;
    longint due;

    stim_strobe = 1'b0;
    if (stream_on) begin
      if (rd_accepted) begin
        rd_pointer++;
        rd_gap_loaded = 1'b0;
        rd_accepted = 1'b0;
      end
      rd_valid = 1'b0;
      if (rd_pointer < readout_count) begin
        beat = readout_mem[rd_pointer];
        if (!rd_gap_loaded) begin
          rd_gap_left = int'(beat[79:68]);
          rd_gap_loaded = 1'b1;
        end
        if (rd_gap_left > 0) begin
          rd_gap_left--;
        end else begin
          rd_valid = 1'b1;
          rd_first = beat[64];
          rd_data = beat[63:0];
        end
      end

      if (strobe_next < strobe_count && t_valid) begin
        event_word = strobe_mem[strobe_next];
        anchor = int'(event_word[31:16]);
        due = t_boundary_cycle + longint'($signed(event_word[47:40])) - 1;
        if (t_now == anchor && cycle == due) begin
          stim_strobe = 1'b1;
          stim_region = event_word[51:48];
          strobe_fired = strobe_next;
          strobe_next++;
        end else if (t_now > anchor || (t_now == anchor && cycle > due)) begin
          fail($sformatf("strobe %0d (%016h) could not be placed", strobe_next, event_word));
          strobe_next++;
        end
      end
    end
  end

  // scoreboard
  int sb_index = 0;

  task automatic take_beat(logic [63:0] beat);
    if (sb_index >= expected_count)
      fail($sformatf("beat %0d beyond the %0d expected: %s", sb_index, expected_count, beat_text(beat)));
    else if (beat !== expected_mem[sb_index])
      fail($sformatf("beat %0d: expected %s, seen %s", sb_index, beat_text(expected_mem[sb_index]),
                     beat_text(beat)));
    sb_index++;
  endtask

  always @(posedge clk_core) begin
    logic [63:0] event_word;
    bit boundary;

    cycle++;
    if (rst_core_n && stream_on) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1)
        fail("out_valid is unknown");

      // tick starts at the port and the real-time tick
      rd_accepted = rd_valid && rd_ready === 1'b1;
      boundary = 1'b0;
      if (rd_accepted && rd_first) begin
        w_tick++;
        if (!t_valid || w_tick > t_now) begin
          t_now = w_tick;
          t_count = 0;
          t_valid = 1'b1;
          boundary = 1'b1;
        end
      end
      if (!boundary && t_valid) begin
        t_count++;
        if (t_count == TICK_CYCLES) begin
          t_now++;
          t_count = 0;
          boundary = 1'b1;
        end
      end
      if (boundary)
        t_boundary_cycle = cycle;

      if (stim_strobe) begin
        event_word = strobe_mem[strobe_fired];
        if (t_now + 1 != int'(event_word[15:0]))
          fail($sformatf("strobe %0d sampled at T = %0d, the vectors blank from tick %0d", strobe_fired, t_now,
                         event_word[15:0]));
      end

      if (out_valid === 1'b1 && out_ready)
        take_beat(out_data);
    end
  end

  // moment store reads at the macro pins, against the sequencer's burst loads
  // both stores share request and address, so the odd store stands for the pair
  int reads = 0;
  int read_address = -1;
  int bursts = 0;
  int burst_channel;
  int deferred = 0;
  bit sequencer_running = 1'b0;

  always @(posedge clk_core) begin
    // the request is decoded from flops that are cleared in reset, so channel 0 is read in every cycle
    // of the core reset and its synchronizer, and those reads are left out
    if (sequencer_running) begin
      if (dut.u_moment_loop.u_store_odd.read_enable_q === 1'b1) begin
        reads++;
        read_address = int'(dut.u_moment_loop.u_store_odd.address_q);
      end

      if (dut.u_moment_loop.u_sequencer.burst_load === 1'b1) begin
        burst_channel = int'({dut.u_moment_loop.u_sequencer.stage_group_q,
                              dut.u_moment_loop.u_sequencer.stage_lane_q});
        if (reads != 1)
          fail($sformatf("burst %0d of channel %0d loaded after %0d moment store reads, expected 1", bursts,
                         burst_channel, reads));
        else if (read_address != burst_channel)
          fail($sformatf("burst %0d of channel %0d loaded from a read of channel %0d", bursts, burst_channel,
                         read_address));
        bursts++;
        reads = 0;
        read_address = -1;
      end

      if (dut.u_moment_loop.u_sequencer.prefetch_request === 1'b1
          && dut.u_moment_loop.u_sequencer.store_busy === 1'b1)
        deferred++;
    end
    sequencer_running = dut.u_moment_loop.u_sequencer.rst_n === 1'b1;
  end

  initial begin
    longint limit;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    load_case();

    // the vectors' watchdog is set for four multipliers
    limit = longint'(config_mem[CFG_WATCHDOG]) * 8 / longint'(MULTIPLIERS);
    fork
      begin
        wait (cycle > limit);
        fail($sformatf("watchdog after %0d cycles, beat %0d of %0d, readout %0d of %0d, %0d bursts", cycle,
                       sb_index, expected_count, rd_pointer, readout_count, bursts));
        finish_run();
      end
    join_none

    // both resets at the fabric reset's minimum length
    repeat (2 * FABRIC_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // blank lengths are copied into the core until the first tick starts
    for (int region = 0; region < 16; region++)
      axi_write(ADDR_BLANK_LEN + 12'(4 * region), config_mem[CFG_LENGTH + region]);

    @(negedge clk_core);
    stream_on = 1'b1;
    wait (sb_index >= expected_count && rd_pointer >= readout_count);
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    if (strobe_next != strobe_count)
      fail($sformatf("%0d of %0d strobes placed", strobe_next, strobe_count));
    if (sb_index != expected_count)
      fail($sformatf("%0d of %0d beats received", sb_index, expected_count));

    // every emitted channel-sample comes from a loaded burst of 16
    if (bursts * 16 < expected_count)
      fail($sformatf("%0d bursts loaded for %0d beats", bursts, expected_count));

    // the prefetch of the next staged burst may be outstanding at the end
    if (reads > 1)
      fail($sformatf("%0d moment store reads after the last burst load, at most 1 expected", reads));
    $display("%s: %0d beats, %0d bursts, %0d prefetch cycles deferred by a write-back, %0d strobes", case_name,
             sb_index, bursts, deferred, strobe_next);
    finish_run();
  end

endmodule
