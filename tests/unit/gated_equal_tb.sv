`timescale 1ns/1ps

package gate_census;

  bit active = 1'b0;
  int since_boundary = 1000;

  int unsigned clock_edges [string];
  int unsigned passed [string];
  int unsigned passed_low [string];
  int latest_offset [string];

  function automatic void enrol(string name);
    clock_edges[name] = 0;
    passed[name] = 0;
    passed_low[name] = 0;
    latest_offset[name] = -1;
  endfunction

  function automatic void clear();
    foreach (clock_edges[name]) begin
      clock_edges[name] = 0;
      passed[name] = 0;
      passed_low[name] = 0;
      latest_offset[name] = -1;
    end
  endfunction

  function automatic void count_clock(string name);
    clock_edges[name]++;
  endfunction

  function automatic void count_pass(string name, bit enable);
    passed[name]++;
    if (!enable)
      passed_low[name]++;
    if (since_boundary > latest_offset[name])
      latest_offset[name] = since_boundary;
  endfunction

endpackage

// one probe on every clock gate of the design under test, which the reference's renamed gates don't get
module gate_probe (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  string name;

  initial begin
    name = $sformatf("%m");
    gate_census::enrol(name);
  end

  always @(posedge clk) begin
    if (gate_census::active)
      gate_census::count_clock(name);
  end

  // the enable read at a rising edge is the value before it, the one that the gate latched
  always @(posedge gated_clk) begin
    if (gate_census::active)
      gate_census::count_pass(name, enable);
  end

endmodule

bind arf_clock_gate gate_probe u_probe (
  .clk(clk),
  .enable(enable),
  .gated_clk(gated_clk)
);

`define ARF_PORTS(side) \
    .clk_core(clk_core), \
    .clk_fabric(clk_fabric), \
    .rst_core_n(rst_core_n), \
    .rst_fabric_n(rst_fabric_n), \
    .rd_valid(rd_valid), \
    .rd_ready(side``_rd_ready), \
    .rd_first(rd_first), \
    .rd_data(rd_data), \
    .out_valid(side``_out_valid), \
    .out_ready(out_ready), \
    .out_data(side``_out_data), \
    .s_axi_awaddr(s_axi_awaddr), \
    .s_axi_awvalid(s_axi_awvalid), \
    .s_axi_awready(side``_awready), \
    .s_axi_wdata(s_axi_wdata), \
    .s_axi_wstrb(s_axi_wstrb), \
    .s_axi_wvalid(s_axi_wvalid), \
    .s_axi_wready(side``_wready), \
    .s_axi_bresp(side``_bresp), \
    .s_axi_bvalid(side``_bvalid), \
    .s_axi_bready(s_axi_bready), \
    .s_axi_araddr(s_axi_araddr), \
    .s_axi_arvalid(s_axi_arvalid), \
    .s_axi_arready(side``_arready), \
    .s_axi_rdata(side``_rdata), \
    .s_axi_rresp(side``_rresp), \
    .s_axi_rvalid(side``_rvalid), \
    .s_axi_rready(s_axi_rready), \
    .stim_in_valid(stim_in_valid), \
    .stim_in_data(stim_in_data), \
    .stim_strobe(stim_strobe), \
    .stim_region(stim_region), \
    .stim_out_valid(side``_stim_out_valid), \
    .stim_out_data(side``_stim_out_data), \
    .scan_en(scan_en), \
    .test_mode(test_mode), \
    .scan_in(scan_in), \
    .scan_out(side``_scan_out)

`define ARF_OUTPUTS(side) \
  logic         side``_rd_ready; \
  logic         side``_out_valid; \
  logic [63:0]  side``_out_data; \
  logic         side``_awready; \
  logic         side``_wready; \
  logic [1:0]   side``_bresp; \
  logic         side``_bvalid; \
  logic         side``_arready; \
  logic [31:0]  side``_rdata; \
  logic [1:0]   side``_rresp; \
  logic         side``_rvalid; \
  logic         side``_stim_out_valid; \
  logic [127:0] side``_stim_out_data; \
  logic [7:0]   side``_scan_out;

module gated_equal_tb;

  `include "arf_weight_defaults.svh"

  localparam int TICK_CYCLES = 3840;
  localparam int GROUPS = 64;
  localparam int FRAME_TICKS = 16;
  localparam int REGIONS = 16;
  localparam int CORE_RESET_MIN = 3;
  localparam int FABRIC_RESET_MIN = 16;
  localparam int SYNC_EDGES = 2;
  localparam int DRAIN_QUIET = 600;
  localparam int CENSUS_TEST_EDGES = 64;
  localparam logic [4:0] UNFITTED_CODE = 5'b10000;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_BLANKING = 1;
  localparam int CHECK_FIRST_BEAT = 2;
  localparam int CHECK_FITTED = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMING_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_LAG = 12'h010;
  localparam logic [11:0] ADDR_TICK = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4152_4632;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [11:0] HOLES [4] = '{12'h018, 12'h03C, 12'h080, 12'hFFC};

  localparam int STATUS_BYPASS = 1;
  localparam int STATUS_FRAMING = 8;
  localparam int STATUS_SATURATED = 11;
  localparam logic [31:0] STATUS_CORE_FIELDS = 32'h0000_0F06;

  // shared inputs
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         rd_valid = 1'b0;
  logic         rd_first = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         out_ready = 1'b1;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b0;
  logic         stim_in_valid = 1'b0;
  logic [127:0] stim_in_data = '0;
  logic         stim_strobe = 1'b0;
  logic [3:0]   stim_region = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  `ARF_OUTPUTS(gated)
  `ARF_OUTPUTS(reference)

  arf dut (
    `ARF_PORTS(gated)
  );

  ref_arf reference (
    `ARF_PORTS(reference)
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

  // run state
  string case_name = "random";
  int seed = 1;
  longint cycle = 0;
  int errors = 0;
  int mismatches = 0;
  bit compare_on = 1'b0;
  string stream_path;
  int stream = 0;
  bit stream_reset_seen = 1'b0;

  task automatic fail(string message);
    errors++;
    $display("[cycle %0d] ERROR %s: %s", cycle, case_name, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    print_summary();
    if (stream != 0)
      $fclose(stream);
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors, %0d mismatches", case_name, errors, mismatches);
    end
    $finish;
  endtask

  function automatic string beat_text(logic [63:0] beat);
    return $sformatf("%016h (ch %0d tick %0d d %0d clean %0d raw %0d blank %0d off %0d sat %0d)",
                     beat, beat[39:32], beat[55:40], $signed(beat[60:56]), $signed(beat[15:0]),
                     $signed(beat[31:16]), beat[61], beat[62], beat[63]);
  endfunction

  // xorshift streams, one for each driver, so that a change in one driver leaves the others' draws alone
  longint unsigned readout_random;
  longint unsigned drive_random;
  longint unsigned axi_random;
  longint unsigned reset_random;

  function automatic int unsigned draw(inout longint unsigned state, input int unsigned range);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return int'((state >> 11) % longint'(range));
  endfunction

  function automatic logic [63:0] random_word(inout longint unsigned state);
    return {16'(draw(state, 65536)), 16'(draw(state, 65536)), 16'(draw(state, 65536)), 16'(draw(state, 65536))};
  endfunction

  function automatic longint unsigned seed_stream(int index);
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + index + 1);
    return state == 0 ? 64'h1 : state;
  endfunction

  // comparison of every output at the falling edge of clk_core, where no output changes
  task automatic compare_port(string port, logic [127:0] gated_value, logic [127:0] reference_value);
    if (gated_value !== reference_value) begin
      mismatches++;
      $display("[%0.3f ns, cycle %0d] BENCH FAIL %s: %s differs, gated %0h, reference %0h",
               $realtime, cycle, case_name, port, gated_value, reference_value);
    end
  endtask

  task automatic compare_outputs();
    compare_port("rd_ready", 128'(gated_rd_ready), 128'(reference_rd_ready));
    compare_port("out_valid", 128'(gated_out_valid), 128'(reference_out_valid));
    compare_port("out_data", 128'(gated_out_data), 128'(reference_out_data));
    compare_port("s_axi_awready", 128'(gated_awready), 128'(reference_awready));
    compare_port("s_axi_wready", 128'(gated_wready), 128'(reference_wready));
    compare_port("s_axi_bresp", 128'(gated_bresp), 128'(reference_bresp));
    compare_port("s_axi_bvalid", 128'(gated_bvalid), 128'(reference_bvalid));
    compare_port("s_axi_arready", 128'(gated_arready), 128'(reference_arready));
    compare_port("s_axi_rdata", 128'(gated_rdata), 128'(reference_rdata));
    compare_port("s_axi_rresp", 128'(gated_rresp), 128'(reference_rresp));
    compare_port("s_axi_rvalid", 128'(gated_rvalid), 128'(reference_rvalid));
    compare_port("stim_out_valid", 128'(gated_stim_out_valid), 128'(reference_stim_out_valid));
    compare_port("stim_out_data", gated_stim_out_data, reference_stim_out_data);
    compare_port("scan_out", 128'(gated_scan_out), 128'(reference_scan_out));
    if (mismatches > 0)
      finish_run();
  endtask

  always @(negedge clk_core) begin
    if (compare_on)
      compare_outputs();
    gate_census::since_boundary = dut.u_blank_seq.boundary ? 0 : gate_census::since_boundary + 1;
  end

  // port monitor at the rising edge of clk_core, which reads every signal as it was before the edge
  bit rd_taken = 1'b0;
  bit out_taken = 1'b0;
  bit fabric_edge = 1'b0;
  bit aw_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;
  logic [1:0] b_response;
  logic [1:0] r_response;
  logic [31:0] r_data;
  int port_tick = -1;
  longint last_start_cycle = 0;
  longint last_accept_cycle = 0;
  longint out_quiet = 0;
  int beats_taken = 0;
  bit core_units_idle = 1'b0;
  longint idle_run = 0;
  int core_resets = 0;
  int fabric_resets = 0;

  int core_release_edges = SYNC_EDGES;
  int fabric_release_edges = SYNC_EDGES;

  logic [127:0] stim_history_data [3];
  bit stim_history_valid [3];
  int stim_known = 0;
  bit check_stim_bus = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    rd_taken = rd_valid && gated_rd_ready;
    out_taken = gated_out_valid && out_ready;
    fabric_edge = clk_fabric == 1'b1;
    aw_taken = fabric_edge && s_axi_awvalid && gated_awready;
    ar_taken = fabric_edge && s_axi_arvalid && gated_arready;
    b_taken = fabric_edge && gated_bvalid && s_axi_bready;
    r_taken = fabric_edge && gated_rvalid && s_axi_rready;
    if (b_taken)
      b_response = gated_bresp;
    if (r_taken) begin
      r_response = gated_rresp;
      r_data = gated_rdata;
    end

    check_reset_ports();
    if (!rst_core_n) begin
      port_tick = -1;
      if (stream != 0 && !stream_reset_seen)
        $fwrite(stream, "reset\n");
      stream_reset_seen = 1'b1;
    end else if (rd_taken) begin
      stream_reset_seen = 1'b0;
      last_accept_cycle = cycle;
      if (stream != 0)
        $fwrite(stream, "beat %0d %016h\n", rd_first, rd_data);
      if (rd_first) begin
        port_tick++;
        last_start_cycle = cycle;
      end
    end
    out_quiet = gated_out_valid ? 0 : out_quiet + 1;
    if (out_taken) begin
      beats_taken++;
      if (stream != 0)
        $fwrite(stream, "out %016h\n", gated_out_data);
      take_beat(gated_out_data);
    end

    core_units_idle = !(dut.u_writer_gate.enable || dut.u_ring_gate.enable || dut.u_loop_gate.enable
                        || dut.u_stim_gate.enable);
    idle_run = core_units_idle ? idle_run + 1 : 0;

    if (check_stim_bus)
      check_stimulus();
  end

  // no port takes a transfer while its domain is in reset or before its synchronizer releases
  task automatic check_reset_ports();
    if (!rst_core_n) begin
      core_release_edges = 0;
      if (gated_rd_ready !== 1'b0 || gated_out_valid !== 1'b0 || gated_out_data !== 64'd0)
        fail($sformatf("rd_ready %b, out_valid %b, out_data %016h during the core reset", gated_rd_ready,
                       gated_out_valid, gated_out_data));
    end else if (core_release_edges < SYNC_EDGES) begin
      core_release_edges++;
      if (gated_rd_ready !== 1'b0 || gated_out_valid !== 1'b0)
        fail($sformatf("rd_ready %b, out_valid %b at edge %0d after the core reset", gated_rd_ready,
                       gated_out_valid, core_release_edges));
    end
    if (!fabric_edge)
      return;
    if (!rst_fabric_n) begin
      fabric_release_edges = 0;
      if (gated_awready || gated_wready || gated_arready || gated_bvalid || gated_rvalid)
        fail("an AXI ready or response valid is high during the fabric reset");
    end else if (fabric_release_edges < SYNC_EDGES) begin
      fabric_release_edges++;
      if (gated_awready || gated_wready || gated_arready)
        fail($sformatf("an AXI ready is high at fabric edge %0d after the fabric reset", fabric_release_edges));
    end
  endtask

  // the stimulus bus, three cycles from port to port whatever either reset does
  task automatic check_stimulus();
    if (stim_known >= 3) begin
      if (gated_stim_out_valid !== stim_history_valid[2])
        fail($sformatf("stim_out_valid is %b, expected %b", gated_stim_out_valid, stim_history_valid[2]));
      if (gated_stim_out_data !== stim_history_data[2])
        fail($sformatf("stim_out_data is %h, expected %h", gated_stim_out_data, stim_history_data[2]));
    end
    stim_history_data[2] = stim_history_valid[1] ? stim_history_data[1] : stim_history_data[2];
    stim_history_data[1] = stim_history_valid[0] ? stim_history_data[0] : stim_history_data[1];
    stim_history_data[0] = stim_in_valid ? stim_in_data : stim_history_data[0];
    stim_history_valid[2] = stim_history_valid[1];
    stim_history_valid[1] = stim_history_valid[0];
    stim_history_valid[0] = stim_in_valid;
    stim_known++;
  endtask

  // core-side drivers, at the falling edge of clk_core
  int strobe_per_million = 0;
  bit strobe_request = 1'b0;
  logic [3:0] strobe_request_region = '0;
  int strobe_tick = -1;
  int strobes_sent = 0;
  bit ready_random = 1'b0;
  int ready_left = 0;
  bit stim_random = 1'b0;
  int stim_left = 0;
  bit rd_garbage = 1'b0;

  always @(negedge clk_core) begin
    drive_strobe();
    drive_ready();
    drive_stimulus();
    if (rd_garbage && !rd_valid) begin
      rd_first = draw(drive_random, 2) == 0;
      rd_data = random_word(drive_random);
    end
  end

  task automatic drive_strobe();
    stim_strobe = 1'b0;
    stim_region = 4'(draw(drive_random, REGIONS));
    if (strobe_request) begin
      strobe_request = 1'b0;
      stim_strobe = 1'b1;
      stim_region = strobe_request_region;
    end else if (strobe_per_million > 0 && draw(drive_random, 1000000) < strobe_per_million) begin
      stim_strobe = 1'b1;
    end
    if (stim_strobe) begin
      strobe_tick = port_tick;
      strobes_sent++;
    end
  endtask

  task automatic drive_ready();
    if (!ready_random) begin
      out_ready = 1'b1;
      return;
    end
    if (ready_left > 0) begin
      ready_left--;
      return;
    end
    out_ready = ~out_ready;
    ready_left = out_ready ? draw(drive_random, 400) : draw(drive_random, 40);
  endtask

  task automatic drive_stimulus();
    stim_in_data = {random_word(drive_random), random_word(drive_random)};
    if (!stim_random) begin
      stim_in_valid = 1'b0;
      return;
    end
    if (stim_left > 0) begin
      stim_left--;
      return;
    end
    stim_in_valid = ~stim_in_valid;
    stim_left = stim_in_valid ? draw(drive_random, 12) : draw(drive_random, 300);
  endtask

  // readout source, called at a falling edge and returning at the falling edge after the beat is taken
  int loud_percent = 8;
  bit tick_loud = 1'b0;
  int tick_offset = 0;
  int ticks_sent = 0;
  int framing_errors_sent = 0;

  function automatic logic [63:0] beat_data();
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      if (tick_loud)
        word[16*lane +: 16] = 16'(draw(readout_random, 65536));
      else
        word[16*lane +: 16] = 16'(tick_offset + int'(draw(readout_random, 2048)) - 1024);
    end
    return word;
  endfunction

  task automatic present(bit first, logic [63:0] data);
    longint start;
    start = cycle;
    rd_valid = 1'b1;
    rd_first = first;
    rd_data = data;
    do begin
      @(negedge clk_core);
      if (cycle - start == 200000)
        fail("a readout beat has waited 200000 cycles");
    end while (!rd_taken);
  endtask

  task automatic rest(int cycles);
    rd_valid = 1'b0;
    repeat (cycles) @(negedge clk_core);
  endtask

  // gap_percent is the chance of an idle cycle before each beat. A break_group cuts the tick short there, so
  // that the next tick's first beat is misplaced.
  task automatic send_tick(int gap_percent, int break_group = 0, bit extra_beat = 1'b0);
    tick_loud = draw(readout_random, 100) < loud_percent;
    tick_offset = int'(draw(readout_random, 16384)) - 8192;
    for (int group = 0; group < GROUPS; group++) begin
      if (break_group != 0 && group == break_group) begin
        framing_errors_sent++;
        break;
      end
      while (gap_percent > 0 && draw(readout_random, 100) < gap_percent)
        rest(1);
      present(group == 0, beat_data());
    end
    if (extra_beat) begin
      framing_errors_sent++;
      present(1'b0, beat_data());
    end
    rd_valid = 1'b0;
    ticks_sent++;
  endtask

  task automatic send_frames(int frames, int gap_percent = 0);
    repeat (frames * FRAME_TICKS)
      send_tick(gap_percent);
  endtask

  // ticks at the operating rate, each started period cycles after the last
  task automatic send_paced_ticks(int ticks, int period, int gap_percent = 0);
    longint start;
    repeat (ticks) begin
      start = cycle;
      send_tick(gap_percent);
      while (cycle < start + period)
        @(negedge clk_core);
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    longint start;
    start = cycle;
    while (out_quiet < DRAIN_QUIET || cycle - last_accept_cycle < DRAIN_QUIET) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail("the output did not drain");
        return;
      end
    end
  endtask

  // resets, driven at falling edges so that both designs see them on the same clock edges
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_resets++;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_slot();
    do @(negedge clk_core); while (clk_fabric !== 1'b1);
  endtask

  task automatic fabric_reset(int fabric_cycles);
    fabric_slot();
    rst_fabric_n = 1'b0;
    fabric_resets++;
    repeat (2 * fabric_cycles) @(negedge clk_core);
    rst_fabric_n = 1'b1;
  endtask

  // AXI master for the directed cases, driving at the clk_core falling edge after a clk_fabric rising edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobes = 4'hF);
    int waited = 0;
    fabric_slot();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      fabric_slot();
      waited++;
    end while (!aw_taken && waited < 200);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!b_taken && waited < 400) begin
      fabric_slot();
      waited++;
    end
    s_axi_bready = 1'b0;
    response = b_response;
    if (!b_taken)
      fail($sformatf("write of %08h to %03h got no response", data, address));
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

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected)
      fail($sformatf("write of %08h to %03h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: read of %03h answered %b", what, address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(ADDR_STATUS, status, response);
    if (response !== OKAY)
      fail($sformatf("read of STATUS answered %b", response));
  endtask

  function automatic logic [11:0] blank_len_address(int region);
    return 12'h040 + 12'(4 * region);
  endfunction

  function automatic logic [11:0] weight_address(int offset, int column);
    return 12'h100 + 12'(16 * offset + 4 * column);
  endfunction

  function automatic logic [31:0] default_weight(int offset, int column);
    logic [17:0] weight;
    weight = WEIGHT_DEFAULTS[18 * (4 * offset + column) +: 18];
    return {{14{weight[17]}}, weight};
  endfunction

  // AXI master for the random runs, one write and one read in flight at most
  bit axi_random_on = 1'b0;
  bit axi_pause = 1'b0;
  int write_phase = 0;
  int read_phase = 0;
  int write_wait = 0;
  int read_wait = 0;
  int data_delay = 0;
  int address_delay = 0;
  int bready_delay = 0;
  int rready_delay = 0;
  int writes_done = 0;
  int reads_done = 0;
  int weight_writes_okay = 0;
  int weight_writes_refused = 0;
  int status_clears = 0;
  int writes_abandoned = 0;
  logic [11:0] write_address_sent;

  always @(negedge clk_core) begin
    if (axi_random_on && clk_fabric === 1'b1)
      axi_random_step();
  end

  function automatic bit axi_quiet();
    return write_phase == 0 && read_phase == 0;
  endfunction

  task automatic axi_random_step();
    if (!rst_fabric_n) begin
      if (write_phase != 0 || read_phase != 0)
        writes_abandoned++;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      write_phase = 0;
      read_phase = 0;
      write_wait = draw(axi_random, 3);
      read_wait = draw(axi_random, 3);
      return;
    end

    case (write_phase)
      0: begin
        if (!axi_pause) begin
          if (write_wait > 0) begin
            write_wait--;
          end else begin
            choose_write();
            address_delay = draw(axi_random, 4) == 0 ? draw(axi_random, 3) : 0;
            data_delay = draw(axi_random, 4) == 0 ? draw(axi_random, 3) : 0;
            s_axi_awvalid = address_delay == 0;
            s_axi_wvalid = data_delay == 0;
            write_phase = 1;
          end
        end
      end
      1: begin
        if (aw_taken) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          bready_delay = draw(axi_random, 3) == 0 ? draw(axi_random, 6) : 0;
          s_axi_bready = bready_delay == 0;
          write_phase = 2;
        end else begin
          address_delay--;
          data_delay--;
          if (address_delay <= 0)
            s_axi_awvalid = 1'b1;
          if (data_delay <= 0)
            s_axi_wvalid = 1'b1;
        end
      end
      default: begin
        if (b_taken) begin
          s_axi_bready = 1'b0;
          writes_done++;
          if (write_address_sent[11:8] == 4'h1) begin
            if (b_response == OKAY)
              weight_writes_okay++;
            else
              weight_writes_refused++;
          end
          write_phase = 0;
          write_wait = draw(axi_random, 4) == 0 ? 0 : draw(axi_random, 400);
        end else begin
          bready_delay--;
          if (bready_delay <= 0)
            s_axi_bready = 1'b1;
        end
      end
    endcase

    case (read_phase)
      0: begin
        if (!axi_pause) begin
          if (read_wait > 0) begin
            read_wait--;
          end else begin
            choose_read();
            s_axi_arvalid = 1'b1;
            read_phase = 1;
          end
        end
      end
      1: begin
        if (ar_taken) begin
          s_axi_arvalid = 1'b0;
          rready_delay = draw(axi_random, 3) == 0 ? draw(axi_random, 6) : 0;
          s_axi_rready = rready_delay == 0;
          read_phase = 2;
        end
      end
      default: begin
        if (r_taken) begin
          s_axi_rready = 1'b0;
          reads_done++;
          read_phase = 0;
          read_wait = draw(axi_random, 4) == 0 ? 0 : draw(axi_random, 200);
        end else begin
          rready_delay--;
          if (rready_delay <= 0)
            s_axi_rready = 1'b1;
        end
      end
    endcase
  endtask

  task automatic choose_write();
    int kind;
    int offset;
    int column;
    logic [17:0] weight;
    kind = draw(axi_random, 100);
    s_axi_wstrb = draw(axi_random, 8) == 0 ? 4'(draw(axi_random, 16)) : 4'hF;
    s_axi_wdata = 32'(random_word(axi_random));
    if (kind < 4) begin
      s_axi_awaddr = ADDR_CTRL;
      s_axi_wdata[0] = draw(axi_random, 2) == 0;
      s_axi_wdata[1] = draw(axi_random, 100) < 80;
    end else if (kind < 30) begin
      s_axi_awaddr = ADDR_STATUS;
      case (draw(axi_random, 6))
        0: s_axi_wdata = 32'h100;
        1: s_axi_wdata = 32'h200;
        2: s_axi_wdata = 32'h400;
        3: s_axi_wdata = 32'h800;
        4: s_axi_wdata = 32'hF00;
        default: ;
      endcase
      status_clears++;
    end else if (kind < 52) begin
      s_axi_awaddr = blank_len_address(draw(axi_random, REGIONS));
      s_axi_wdata[5:0] = draw(axi_random, 8) == 0 ? 6'(draw(axi_random, 2)) : 6'(draw(axi_random, 64));
    end else if (kind < 80) begin
      offset = draw(axi_random, 16);
      column = draw(axi_random, 4);
      s_axi_awaddr = weight_address(offset, column);
      weight = 18'(default_weight(offset, column)) + 18'(int'(draw(axi_random, 512)) - 256);
      s_axi_wdata = draw(axi_random, 10) == 0 ? s_axi_wdata : {{14{weight[17]}}, weight};
    end else if (kind < 86) begin
      s_axi_awaddr = 12'(4 * (draw(axi_random, 2) == 0 ? 0 : 3 + draw(axi_random, 3)));
    end else if (kind < 92) begin
      s_axi_awaddr = HOLES[draw(axi_random, 4)];
    end else begin
      s_axi_awaddr = 12'(draw(axi_random, 4096));
    end
    write_address_sent = s_axi_awaddr;
  endtask

  task automatic choose_read();
    int kind;
    kind = draw(axi_random, 100);
    if (kind < 30)
      s_axi_araddr = ADDR_STATUS;
    else if (kind < 50)
      s_axi_araddr = 12'(4 * draw(axi_random, 6));
    else if (kind < 65)
      s_axi_araddr = blank_len_address(draw(axi_random, REGIONS));
    else if (kind < 85)
      s_axi_araddr = weight_address(draw(axi_random, 16), draw(axi_random, 4));
    else if (kind < 92)
      s_axi_araddr = HOLES[draw(axi_random, 4)];
    else
      s_axi_araddr = 12'(draw(axi_random, 4096));
  endtask

  // clock gate census
  string gated_prefix = "gated_equal_tb.dut.";

  function automatic string probe_name(string gate);
    return {gated_prefix, gate, ".u_probe"};
  endfunction

  function automatic string gate_name(string probe);
    return probe.substr(gated_prefix.len(), probe.len() - 9);
  endfunction

  // opened after a clk_fabric rising edge and closed after the given number of clk_core rising edges
  task automatic census_window(int edges);
    fabric_slot();
    gate_census::clear();
    gate_census::active = 1'b1;
    repeat (edges) @(negedge clk_core);
    gate_census::active = 1'b0;
  endtask

  function automatic bit census_has(string gate);
    return gate_census::clock_edges.exists(probe_name(gate));
  endfunction

  // the five unit gates, and every leaf gate whose test enable is test_open (scan_en or test_mode)
  string unit_gates [$] = '{"u_writer_gate", "u_ring_gate", "u_loop_gate", "u_stim_gate", "u_fabric_gate"};
  string macro_gates [$];
  string test_open_gates [$];

  initial begin
    for (int bank = 0; bank < 6; bank++)
      macro_gates.push_back($sformatf("u_ring.u_bank_%0d.u_macro_gate", bank));
    macro_gates.push_back("u_moment_loop.u_store_even.u_macro_gate");
    macro_gates.push_back("u_moment_loop.u_store_odd.u_macro_gate");

    test_open_gates = unit_gates;
    foreach (macro_gates[index])
      test_open_gates.push_back(macro_gates[index]);
    test_open_gates.push_back("u_blank_seq.u_strobe_gate");
    test_open_gates.push_back("u_blank_seq.u_tick_gate");
    for (int region = 0; region < REGIONS; region++)
      test_open_gates.push_back($sformatf("u_blank_seq.g_region[%0d].u_counter_gate", region));
    test_open_gates.push_back("u_blank_seq.u_lag_gate");
    test_open_gates.push_back("u_ring_writer.u_framing_gate");
    test_open_gates.push_back("u_ring.u_select_gate");
    test_open_gates.push_back("u_ring.u_select_1_gate");
    test_open_gates.push_back("u_ring.u_select_2_gate");
    test_open_gates.push_back("u_ring.u_sample_gate");
    test_open_gates.push_back("u_moment_loop.u_sequencer.u_bypass_gate");
    test_open_gates.push_back("u_moment_loop.u_status_gate");
    test_open_gates.push_back("u_out_fmt.u_saturated_gate");
  end

  function automatic bit listed(string gate, string list [$]);
    foreach (list[index])
      if (list[index] == gate)
        return 1'b1;
    return 1'b0;
  endfunction

  // beat checks of the directed cases
  int beat_check = CHECK_NONE;

  int blank_start [REGIONS];
  int blank_end [REGIONS];
  int blanked_seen [REGIONS];
  int edges_checked = 0;
  bit first_beat_due = 1'b0;
  int first_beats_checked = 0;
  int fitted_checked = 0;

  task automatic take_beat(logic [63:0] beat);
    int channel;
    int tick;
    int region;
    int offset;
    int expected_offset;
    bit expect_blanked;
    channel = int'(beat[39:32]);
    tick = int'(beat[55:40]);
    region = channel / 16;
    offset = int'($signed(beat[60:56]));

    case (beat_check)
      CHECK_BLANKING: begin
        expect_blanked = blank_start[region] >= 0 && tick >= blank_start[region] && tick <= blank_end[region];
        if (beat[61] !== expect_blanked)
          fail($sformatf("beat %s should %0sbe blanked", beat_text(beat), expect_blanked ? "" : "not "));
        if (expect_blanked) begin
          blanked_seen[region]++;
          if (beat[15:0] !== 16'd0 || beat[60:56] !== 5'd0 || beat[62])
            fail($sformatf("blanked beat %s is not in the blanked form", beat_text(beat)));
        end else if (blank_start[region] >= 0) begin
          expected_offset = 1000;
          if (tick >= blank_start[region] - 15 && tick < blank_start[region])
            expected_offset = tick - (blank_start[region] - 16);
          else if (tick > blank_end[region] && tick <= blank_end[region] + 15)
            expected_offset = tick - (blank_end[region] + 16);
          else if (tick == blank_end[region] + 16)
            expected_offset = 0;
          if (expected_offset != 1000) begin
            edges_checked++;
            if (offset != expected_offset)
              fail($sformatf("beat %s beside the blanking of region %0d should be fitted at d %0d",
                             beat_text(beat), region, expected_offset));
          end
        end
      end
      CHECK_FIRST_BEAT: begin
        if (first_beat_due) begin
          first_beat_due = 1'b0;
          first_beats_checked++;
          if (channel != 0 || tick != 0 || offset != -15 || beat[61])
            fail($sformatf("first beat after the core reset is %s, expected channel 0, tick 0 at d -15",
                           beat_text(beat)));
        end
      end
      CHECK_FITTED: begin
        fitted_checked++;
        if (beat[60:56] == UNFITTED_CODE)
          fail($sformatf("beat %s is unfitted after the bypass ended", beat_text(beat)));
      end
      default: ;
    endcase
  endtask

  // random run
  longint cycle_budget = 500000;
  int segments = 0;
  int paced_segments = 0;
  int gap_segments = 0;
  bit readout_done = 1'b0;
  bit readout_resting = 1'b0;

  task automatic random_readout();
    int kind;
    int count;
    int period;
    int gap_percent;
    while (cycle < cycle_budget) begin
      segments++;
      kind = draw(readout_random, 10);
      gap_percent = draw(readout_random, 3) == 0 ? 0 : draw(readout_random, 25);
      if (kind < 5) begin
        count = 1 + draw(readout_random, 3);
        repeat (count * FRAME_TICKS) random_tick(gap_percent);
      end else if (kind < 8) begin
        paced_segments++;
        count = 4 + draw(readout_random, 20);
        period = 3700 + draw(readout_random, 200);
        repeat (count) begin
          longint start;
          start = cycle;
          random_tick(gap_percent);
          readout_resting = 1'b1;
          while (cycle < start + period)
            @(negedge clk_core);
          readout_resting = 1'b0;
        end
      end else begin
        gap_segments++;
        readout_resting = 1'b1;
        rest(TICK_CYCLES * (1 + draw(readout_random, 3)));
        readout_resting = 1'b0;
      end
    end
    readout_done = 1'b1;
  endtask

  task automatic random_tick(int gap_percent);
    int error;
    error = draw(readout_random, 100);
    if (error < 2)
      send_tick(gap_percent, 1 + draw(readout_random, 63));
    else if (error < 3)
      send_tick(gap_percent, 0, 1'b1);
    else
      send_tick(gap_percent);
  endtask

  // kinds 0 to 3 are the core reset at its minimum, a longer one, the fabric reset at its minimum and a
  // longer one. Each is taken in idle and in mid-burst, in an order that starts at a random place.
  int reset_counts [8];

  task automatic random_resets();
    int kind;
    int length;
    int choice;
    bit mid_burst;
    choice = draw(reset_random, 8);
    while (!readout_done) begin
      repeat (15000 + draw(reset_random, 60000)) begin
        @(negedge clk_core);
        if (readout_done)
          return;
      end
      choice = (choice + 1) % 8;
      kind = choice / 2;
      mid_burst = choice % 2 == 1;
      if (mid_burst) begin
        while (!out_taken && !readout_done)
          @(negedge clk_core);
        repeat (draw(reset_random, 200)) @(negedge clk_core);
      end else begin
        while (!(readout_resting && out_quiet > 300) && !readout_done)
          @(negedge clk_core);
      end
      if (readout_done)
        return;
      reset_counts[choice]++;
      case (kind)
        0: core_reset(CORE_RESET_MIN);
        1: core_reset(CORE_RESET_MIN + 1 + draw(reset_random, 60));
        default: begin
          if (!mid_burst) begin
            axi_pause = 1'b1;
            while (!axi_quiet())
              @(negedge clk_core);
            repeat (20) @(negedge clk_core);
          end
          length = kind == 2 ? FABRIC_RESET_MIN : FABRIC_RESET_MIN + 1 + draw(reset_random, 40);
          fabric_reset(length);
          axi_pause = 1'b0;
        end
      endcase
    end
  endtask

  task automatic run_random();
    void'($value$plusargs("cycles=%d", cycle_budget));
    axi_random_on = 1'b1;
    ready_random = 1'b1;
    stim_random = 1'b1;
    rd_garbage = 1'b1;
    strobe_per_million = 60;
    fork
      random_readout();
      random_resets();
    join
    strobe_per_million = 0;
    axi_pause = 1'b1;
    wait_drained(40000);
    repeat (2000) @(negedge clk_core);
  endtask

  // fabric reset with the block idle, once with fitting enabled before it and once with the table open
  int bypass_early = 0;
  int bypass_late = 0;

  task automatic run_fabric_reset_idle();
    fabric_reset_round(32'h1, 32'h00123, 40);
    fabric_reset_round(32'h2, 32'h1F00D, 3);
    if (bypass_early < 20 || bypass_late < 10 || fitted_checked < 2000)
      fail($sformatf("too few checks: %0d early and %0d late STATUS reads, %0d fitted beats",
                     bypass_early, bypass_late, fitted_checked));
    $display("fabric_reset_idle: %0d STATUS reads with BYPASS before the frame, %0d after, %0d fitted beats after",
             bypass_early, bypass_late, fitted_checked);
  endtask

  task automatic fabric_reset_round(logic [31:0] ctrl, logic [31:0] weight, int length);
    logic [31:0] status;
    int beats_before;
    bit frame_ready;

    write_expect(ADDR_CTRL, 32'h0);
    send_frames(2);
    wait_drained();
    read_expect(ADDR_STATUS, 32'h1, 32'h1, "table open after a frame with FIT_EN 0");
    write_expect(weight_address(0, 0), weight);
    write_expect(weight_address(7, 2), 32'h3FFFF);
    write_expect(weight_address(15, 3), weight ^ 32'h00FF0);
    write_expect(blank_len_address(5), 32'(length));
    write_expect(blank_len_address(12), 32'd63);
    write_expect(ADDR_CTRL, ctrl);
    send_frames(2);
    wait_drained();

    read_expect(ADDR_CTRL, ctrl, 32'hFFFF_FFFF, "CTRL before the fabric reset");
    read_expect(blank_len_address(5), 32'(length), 32'hFFFF_FFFF, "BLANK_LEN[5] before the fabric reset");
    read_expect(weight_address(7, 2), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "WEIGHT[7][2] before the fabric reset");
    read_expect(ADDR_STATUS, ctrl[0] ? 32'h0 : 32'h3, 32'h3, "STATUS before the fabric reset");
    repeat (200) @(negedge clk_core);
    if (idle_run < 150)
      fail("the core units are not idle before the fabric reset");

    fabric_reset(FABRIC_RESET_MIN);
    read_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after the fabric reset");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the fabric reset");
    read_expect(blank_len_address(5), 32'd16, 32'hFFFF_FFFF, "BLANK_LEN[5] after the fabric reset");
    read_expect(blank_len_address(12), 32'd16, 32'hFFFF_FFFF, "BLANK_LEN[12] after the fabric reset");
    read_expect(weight_address(0, 0), default_weight(0, 0), 32'hFFFF_FFFF, "WEIGHT[0][0] after the fabric reset");
    read_expect(weight_address(7, 2), default_weight(7, 2), 32'hFFFF_FFFF, "WEIGHT[7][2] after the fabric reset");
    read_expect(weight_address(15, 3), default_weight(15, 3), 32'hFFFF_FFFF, "WEIGHT[15][3] after the fabric reset");
    for (int poll = 0; poll < 40; poll++) begin
      read_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS with the readout stopped after the fabric reset");
      repeat (100) @(negedge clk_core);
    end

    // bypass holds until the loop takes the first burst of the next frame, which needs tick 15 of it
    beats_before = beats_taken;
    frame_ready = 1'b0;
    fork
      send_frames(2);
      begin
        while (beats_taken == beats_before) begin
          read_status(status);
          if (port_tick >= 0 && port_tick % FRAME_TICKS == FRAME_TICKS - 1)
            frame_ready = 1'b1;
          if (!frame_ready) begin
            bypass_early++;
            if (!status[STATUS_BYPASS])
              fail("BYPASS left before the next frame of the moment loop");
          end
        end
        beat_check = CHECK_FITTED;
        repeat (5) begin
          read_status(status);
          bypass_late++;
          if (status[STATUS_BYPASS])
            fail("BYPASS still set after the first frame boundary of the moment loop");
        end
      end
    join
    wait_drained();
    beat_check = CHECK_NONE;
  endtask

  // W1C of every STATUS flag with the block idle
  task automatic check_idle(string what);
    if (!core_units_idle || idle_run < 100)
      fail($sformatf("the core units are not idle at %s", what));
  endtask

  task automatic run_w1c_idle();
    logic [31:0] status;
    longint deadline;

    // a tick cut short at group 20 gives FRAMING and a loud frame SATURATED, and the two quiet frames after
    // it emit every sample whose window holds a loud one
    send_frames(1);
    repeat (5) send_tick(0);
    send_tick(0, 20);
    repeat (10) send_tick(0);
    loud_percent = 100;
    send_frames(1);
    loud_percent = 0;
    send_frames(2);
    wait_drained();
    read_status(status);
    if (!status[STATUS_FRAMING] || !status[STATUS_SATURATED])
      fail($sformatf("STATUS %08h lacks FRAMING or SATURATED before the clears", status));

    check_idle("the FRAMING clear");
    write_expect(ADDR_STATUS, 32'h100);
    read_expect(ADDR_STATUS, 32'h800, 32'h900, "FRAMING after its W1C in idle");
    check_idle("the SATURATED clear");
    write_expect(ADDR_STATUS, 32'h800);
    read_expect(ADDR_STATUS, 32'h0, 32'h900, "SATURATED after its W1C in idle");

    // with the readout stopped the lag grows by one every tick and sets LAGGING and MASK_LOST again, so a
    // clear while the lag is at or above the threshold leaves the flag set
    while (cycle < last_start_cycle + 2 * TICK_CYCLES + 10)
      @(negedge clk_core);
    read_expect(ADDR_STATUS, 32'h200, 32'h200, "LAGGING after two ticks without readout");
    check_idle("the LAGGING clear with the lag at 2");
    write_expect(ADDR_STATUS, 32'h200);
    read_expect(ADDR_STATUS, 32'h200, 32'h200, "LAGGING after its W1C with the lag at 2 or more");
    while (cycle < last_start_cycle + 16 * TICK_CYCLES + 10)
      @(negedge clk_core);
    read_expect(ADDR_STATUS, 32'h600, 32'h600, "MASK_LOST after 16 ticks without readout");
    check_idle("the MASK_LOST clear with the lag at 16");
    write_expect(ADDR_STATUS, 32'h400);
    read_expect(ADDR_STATUS, 32'h600, 32'h600, "MASK_LOST after its W1C with the lag at 16 or more");

    // the writer catches up, the lag falls to 0, and both flags are cleared in idle before it reaches 2
    send_frames(3);
    wait_drained();
    deadline = last_start_cycle + 2 * TICK_CYCLES;
    check_idle("the LAGGING and MASK_LOST clear");
    read_expect(ADDR_STATUS, 32'h600, 32'h600, "LAGGING and MASK_LOST before their W1C");
    write_expect(ADDR_STATUS, 32'h600);
    read_expect(ADDR_STATUS, 32'h0, 32'hF00, "STATUS after the W1C of LAGGING and MASK_LOST in idle");
    if (cycle >= deadline - 100)
      fail("the clears came too late, with the lag already at 2");
    read_expect(ADDR_LAG, 32'h1, 32'h1F, "LAG after the drain");
    while (cycle < last_start_cycle + 2 * TICK_CYCLES + 10)
      @(negedge clk_core);
    read_expect(ADDR_STATUS, 32'h200, 32'hF00, "LAGGING set again once the lag reaches 2");
  endtask

  // a mid-tick strobe on every region, one at a time, while the loop is idle between frames
  task automatic run_strobe_idle();
    int lengths [REGIONS];
    int strobe_ticks [REGIONS];
    int region;
    longint start;
    int expected;

    for (int index = 0; index < REGIONS; index++) begin
      lengths[index] = 2 + (7 * index) % 20;
      blank_start[index] = -1;
      blank_end[index] = -1;
      blanked_seen[index] = 0;
      write_expect(blank_len_address(index), 32'(lengths[index]));
    end
    if (stream != 0) begin
      $fwrite(stream, "lengths");
      foreach (lengths[index])
        $fwrite(stream, " %0d", lengths[index]);
      $fwrite(stream, "\n");
    end
    for (int index = 0; index < 13; index++)
      strobe_ticks[index] = 34 + index;
    for (int index = 13; index < REGIONS; index++)
      strobe_ticks[index] = 50 + index - 13;

    beat_check = CHECK_BLANKING;
    send_frames(2);
    region = 0;
    for (int tick = 32; tick < 53; tick++) begin
      start = cycle;
      send_tick(10);
      if (region < REGIONS && strobe_ticks[region] == tick) begin
        while (cycle < start + 1800 + (13 * region) % 200)
          @(negedge clk_core);
        if (!core_units_idle || dut.u_loop_gate.enable)
          fail($sformatf("the moment loop is not idle at the strobe of region %0d", region));
        if (port_tick != tick)
          fail($sformatf("the writer is at tick %0d, not %0d, at the strobe", port_tick, tick));
        strobe_request_region = 4'(region);
        strobe_request = 1'b1;
        @(negedge clk_core);
        @(negedge clk_core);
        blank_start[region] = strobe_tick + 1;
        blank_end[region] = strobe_tick + lengths[region];
        if (stream != 0)
          $fwrite(stream, "strobe %0d %0d\n", strobe_tick, region);
        region++;
      end
      while (cycle < start + 3800)
        @(negedge clk_core);
    end
    repeat (112 - 53) send_tick(0);
    wait_drained();
    beat_check = CHECK_NONE;

    for (int index = 0; index < REGIONS; index++) begin
      expected = 16 * lengths[index];
      if (blanked_seen[index] != expected)
        fail($sformatf("region %0d: %0d blanked beats, expected %0d", index, blanked_seen[index], expected));
    end
    if (edges_checked != REGIONS * 16 * 31)
      fail($sformatf("%0d beats checked beside the blanking, expected %0d", edges_checked, REGIONS * 16 * 31));
    $display("strobe_idle: 16 strobes, %0d beats checked beside the blanking", edges_checked);
  endtask

  // core resets in mid-burst, with the unit gates open
  task automatic reset_mid_burst(int length);
    int beats_before;
    beats_before = beats_taken;
    while (beats_taken < beats_before + 700)
      @(negedge clk_core);
    if (!dut.u_loop_gate.enable || !dut.u_ring_gate.enable)
      fail("the loop and ring gates are not open at the core reset");
    core_reset(length);
  endtask

  task automatic run_core_reset_burst();
    int long_reset;
    long_reset = 150;
    check_stim_bus = 1'b1;
    stim_random = 1'b1;
    write_expect(ADDR_CTRL, 32'h1);
    write_expect(blank_len_address(2), 32'd50);

    // FRAMING and SATURATED are set before the first reset, so that the reset is seen to clear them
    send_tick(0);
    send_tick(0, 30);
    loud_percent = 100;
    repeat (2 * FRAME_TICKS) send_tick(0);
    loud_percent = 0;
    wait_drained();
    read_expect(ADDR_STATUS, 32'h904, 32'h904, "STATUS before the core reset");

    fork
      repeat (4 * FRAME_TICKS) send_tick(0);
      begin
        reset_mid_burst(CORE_RESET_MIN);
        first_beat_due = 1'b1;
        beat_check = CHECK_FIRST_BEAT;
      end
    join
    // the refill frame after a core reset takes two cycles a sample, so a back-to-back source can lag by two
    // ticks and set LAGGING
    wait_drained();
    read_expect(ADDR_STATUS, 32'h004, 32'hD06, "STATUS after the minimum core reset");
    read_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL kept by the core reset");
    read_expect(blank_len_address(2), 32'd50, 32'h3F, "BLANK_LEN[2] kept by the core reset");

    fork
      repeat (4 * FRAME_TICKS) send_tick(0);
      begin
        reset_mid_burst(long_reset);
        first_beat_due = 1'b1;
      end
      begin
        while (rst_core_n)
          @(negedge clk_core);
        repeat (20) @(negedge clk_core);
        read_expect(ADDR_STATUS, 32'h0, STATUS_CORE_FIELDS, "STATUS during the core reset");
        read_expect(ADDR_FRAMING_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAMING_COUNT during the core reset");
        read_expect(ADDR_LAG, 32'h0, 32'hFFFF_FFFF, "LAG during the core reset");
        read_expect(ADDR_TICK, 32'h0, 32'hFFFF_FFFF, "TICK during the core reset");
        read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL during the core reset");
        if (rst_core_n)
          fail("the reads ended after the core reset");
      end
    join
    wait_drained();
    beat_check = CHECK_NONE;
    if (first_beats_checked != 2)
      fail($sformatf("%0d first beats checked after the resets, expected 2", first_beats_checked));
    $display("core_reset_burst: resets of %0d and %0d cycles in mid-burst, %0d stimulus bus cycles checked",
             CORE_RESET_MIN, long_reset, stim_known);
  endtask

  // test enables, with the block idle
  task automatic run_gates_open_in_test();
    string probe;
    string gate;
    int listed_open;

    send_frames(2);
    wait_drained();
    repeat (200) @(negedge clk_core);

    // scan shift opens every gate of the design
    scan_en = 1'b1;
    census_window(CENSUS_TEST_EDGES);
    @(negedge clk_core);
    scan_en = 1'b0;
    foreach (gate_census::clock_edges[name]) begin
      gate = gate_name(name);
      if (gate_census::clock_edges[name] < CENSUS_TEST_EDGES / 2
          || gate_census::passed[name] != gate_census::clock_edges[name])
        fail($sformatf("scan_en: %s passed %0d of %0d clock edges", gate, gate_census::passed[name],
                       gate_census::clock_edges[name]));
    end
    check_enables_low("scan_en");
    foreach (test_open_gates[index])
      check_open_low("scan_en", test_open_gates[index]);

    repeat (20) @(negedge clk_core);
    test_mode = 1'b1;
    census_window(CENSUS_TEST_EDGES);
    @(negedge clk_core);
    test_mode = 1'b0;
    listed_open = 0;
    foreach (test_open_gates[index]) begin
      probe = probe_name(test_open_gates[index]);
      if (!census_has(test_open_gates[index])) begin
        fail($sformatf("no clock gate %s in the design", test_open_gates[index]));
      end else if (gate_census::clock_edges[probe] < CENSUS_TEST_EDGES / 2
                   || gate_census::passed[probe] != gate_census::clock_edges[probe]) begin
        fail($sformatf("test_mode: %s passed %0d of %0d clock edges", test_open_gates[index],
                       gate_census::passed[probe], gate_census::clock_edges[probe]));
      end else begin
        check_open_low("test_mode", test_open_gates[index]);
        listed_open++;
      end
    end
    foreach (gate_census::passed_low[name]) begin
      gate = gate_name(name);
      if (gate_census::passed_low[name] > 0 && !listed(gate, test_open_gates))
        fail($sformatf("test_mode: %s opens with its enable low but is not a listed test_open gate", gate));
    end
    check_enables_low("test_mode");

    repeat (20) @(negedge clk_core);
    census_window(TICK_CYCLES);
    foreach (unit_gates[index])
      quiet_gate(unit_gates[index]);
    foreach (macro_gates[index])
      quiet_gate(macro_gates[index]);

    // function goes on after test mode
    send_frames(2);
    wait_drained();
    $display("gates_open_in_test: %0d gates in the design, %0d test_open gates passed every edge in test_mode",
             gate_census::clock_edges.size(), listed_open);
  endtask

  task automatic check_enables_low(string mode);
    string probe;
    foreach (unit_gates[index]) begin
      probe = probe_name(unit_gates[index]);
      if (gate_census::passed_low[probe] != gate_census::clock_edges[probe])
        fail($sformatf("%s: the enable of %s was not low in every cycle, so the block was not idle", mode,
                       unit_gates[index]));
    end
    foreach (macro_gates[index]) begin
      probe = probe_name(macro_gates[index]);
      if (gate_census::passed_low[probe] != gate_census::clock_edges[probe])
        fail($sformatf("%s: the enable of %s was not low in every cycle", mode, macro_gates[index]));
    end
  endtask

  // most of a gate's edges in the window must have passed with its own enable low
  task automatic check_open_low(string mode, string gate);
    string probe;
    probe = probe_name(gate);
    if (census_has(gate) && gate_census::passed_low[probe] < gate_census::clock_edges[probe] / 2)
      fail($sformatf("%s: %s passed only %0d of %0d edges with its enable low", mode, gate,
                     gate_census::passed_low[probe], gate_census::clock_edges[probe]));
  endtask

  task automatic quiet_gate(string gate);
    string probe;
    probe = probe_name(gate);
    if (!census_has(gate))
      fail($sformatf("no clock gate %s in the design", gate));
    else if (gate_census::passed[probe] != 0)
      fail($sformatf("idle: %s passed %0d clock edges in a tick", gate, gate_census::passed[probe]));
  endtask

  // in idle only the real-time tick, the register copy, the mask queue and the lag status may be clocked, at a
  // tick boundary, and the lag status once more on the next edge for the largest lag
  function automatic int boundary_allowance(string gate);
    if (gate == "u_blank_seq.u_tick_gate" || gate == "u_blank_seq.u_copy_gate")
      return 0;
    if (gate.substr(0, 19) == "u_blank_seq.g_queue[")
      return 0;
    if (gate == "u_blank_seq.u_lag_gate")
      return 1;
    return -1;
  endfunction

  task automatic run_idle_quiet();
    string gate;
    int allowance;
    int running = 0;

    // strobes end 64 ticks before the count, so that every blank counter is back at zero and must not run
    axi_random_on = 1'b1;
    stim_random = 1'b1;
    ready_random = 1'b1;
    strobe_per_million = 2000;
    send_frames(2, 5);
    strobe_per_million = 0;
    send_paced_ticks(FRAME_TICKS, 3800, 5);
    send_frames(3);
    stim_random = 1'b0;
    ready_random = 1'b0;
    axi_pause = 1'b1;
    while (!axi_quiet())
      @(negedge clk_core);
    wait_drained();
    repeat (200) @(negedge clk_core);

    census_window(TICK_CYCLES);
    foreach (gate_census::passed[name]) begin
      if (gate_census::passed[name] == 0)
        continue;
      gate = gate_name(name);
      allowance = boundary_allowance(gate);
      running++;
      if (allowance < 0)
        fail($sformatf("idle: %s passed %0d clock edges in a tick", gate, gate_census::passed[name]));
      else if (gate_census::latest_offset[name] > allowance)
        fail($sformatf("idle: %s passed a clock edge %0d cycles after a tick boundary", gate,
                       gate_census::latest_offset[name]));
      else
        $display("idle: %s passed %0d clock edges, each at a tick boundary", gate, gate_census::passed[name]);
    end
    foreach (unit_gates[index])
      quiet_gate(unit_gates[index]);
    foreach (macro_gates[index])
      quiet_gate(macro_gates[index]);
    $display("idle_quiet: %0d of %0d clock gates passed an edge in one idle tick", running,
             gate_census::clock_edges.size());
  endtask

  task automatic print_summary();
    $display("%s: %0d cycles, %0d ticks sent, %0d beats taken, %0d framing errors sent, %0d strobes",
             case_name, cycle, ticks_sent, beats_taken, framing_errors_sent, strobes_sent);
    $display("%s: %0d core and %0d fabric resets", case_name, core_resets, fabric_resets);
    if (case_name == "random") begin
      $display("seed %0d: %0d segments (%0d paced, %0d gaps), %0d AXI reads", seed, segments, paced_segments,
               gap_segments, reads_done);
      $display("seed %0d: %0d AXI writes (%0d abandoned, weights %0d taken and %0d refused, %0d STATUS clears)",
               seed, writes_done, writes_abandoned, weight_writes_okay, weight_writes_refused, status_clears);
      $display("resets in idle and mid-burst: core minimum %0d %0d, core longer %0d %0d", reset_counts[0],
               reset_counts[1], reset_counts[2], reset_counts[3]);
      $display("resets in idle and mid-burst: fabric minimum %0d %0d, fabric longer %0d %0d", reset_counts[4],
               reset_counts[5], reset_counts[6], reset_counts[7]);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("stream=%s", stream_path)) begin
      stream = $fopen(stream_path, "w");
      if (stream == 0)
        fail($sformatf("can't write %s", stream_path));
    end
    readout_random = seed_stream(0);
    drive_random = seed_stream(1);
    axi_random = seed_stream(2);
    reset_random = seed_stream(3);

    // both designs are reset together and compared from then on
    compare_on = 1'b1;
    repeat (2 * FABRIC_RESET_MIN + 2) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (20) @(negedge clk_core);

    case (case_name)
      "random": run_random();
      "fabric_reset_idle": run_fabric_reset_idle();
      "w1c_idle": run_w1c_idle();
      "strobe_idle": run_strobe_idle();
      "core_reset_burst": run_core_reset_burst();
      "gates_open_in_test": run_gates_open_in_test();
      "idle_quiet": run_idle_quiet();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    finish_run();
  end

  initial begin
    #12ms;
    fail("watchdog");
    finish_run();
  end

endmodule
