`timescale 1ns/1ps

module arf_flags_tb;

  localparam int TICK_CYCLES = 3840;
  localparam int GROUPS = 64;
  localparam int FRAME_TICKS = 16;
  localparam int CORE_RESET_MIN = 3;
  localparam int FABRIC_RESET_MIN = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam int LAG_CEILING = 31;
  localparam int LAG_LIMIT = 33;
  localparam int PARTIAL_LAG = 9;
  localparam int LAGGING_LAG = 2;
  localparam int MASK_LOST_LAG = 16;
  localparam int SWEEP_DELAYS = 24;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAMING_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_LAG = 12'h010;
  localparam logic [11:0] ADDR_TICK = 12'h014;
  localparam logic [1:0] OKAY = 2'b00;

  localparam logic [31:0] STATUS_SYNCED = 32'h004;
  localparam logic [31:0] STATUS_FRAMING = 32'h100;
  localparam logic [31:0] STATUS_LAGGING = 32'h200;
  localparam logic [31:0] STATUS_MASK_LOST = 32'h400;
  localparam logic [31:0] STATUS_CORE_FIELDS = 32'hF07;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic         rd_first = 1'b0;
  logic [63:0]  rd_data = '0;
  logic         out_valid;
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

  string case_name = "lag";
  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s", case_name, message);
    if (errors >= 10)
      finish_run();
  endtask

  task automatic finish_run();
    $display("%s: %0d checks, %0d errors", case_name, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", case_name, errors);
    $finish;
  endtask

  // port monitor at the rising edge of clk_core, reading every signal as it was before the edge
  longint cycle = 0;
  bit rd_taken = 1'b0;
  bit aw_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;
  logic [1:0] b_response = '0;
  logic [1:0] r_response = '0;
  logic [31:0] r_data = '0;
  bit bvalid_seen = 1'b0;
  longint bvalid_rise_cycle = 0;
  longint last_fabric_cycle = 0;
  longint last_accept_cycle = 0;

  // real-time tick and lag as the blanking rules define them, from the tick starts seen at the port
  bit real_defined = 1'b0;
  logic [15:0] real_tick = '0;
  int real_count = 0;
  bit writer_started = 1'b0;
  logic [15:0] writer_tick = '0;
  int lag = 0;
  int lag_max = 0;
  longint lag_changed_cycle = 0;
  int lag_changes = 0;

  function automatic void advance_real_tick();
    real_count++;
    if (real_count == TICK_CYCLES) begin
      real_tick++;
      real_count = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    logic [15:0] gap;
    int lag_next;
    cycle++;
    rd_taken = rd_valid && rd_ready;
    aw_taken = clk_fabric && s_axi_awvalid && s_axi_awready;
    ar_taken = clk_fabric && s_axi_arvalid && s_axi_arready;
    b_taken = clk_fabric && s_axi_bvalid && s_axi_bready;
    r_taken = clk_fabric && s_axi_rvalid && s_axi_rready;
    if (b_taken)
      b_response = s_axi_bresp;
    if (r_taken) begin
      r_response = s_axi_rresp;
      r_data = s_axi_rdata;
    end

    // bvalid rose at the last clk_fabric edge before this one
    if (s_axi_bvalid && !bvalid_seen)
      bvalid_rise_cycle = last_fabric_cycle;
    bvalid_seen = s_axi_bvalid;
    if (clk_fabric)
      last_fabric_cycle = cycle;

    if (!rst_core_n) begin
      real_defined = 1'b0;
      writer_started = 1'b0;
      if (lag != 0) begin
        lag_changed_cycle = cycle;
        lag_changes++;
      end
      lag = 0;
      lag_max = 0;
    end else begin
      if (rd_taken)
        last_accept_cycle = cycle;
      if (rd_taken && rd_first) begin
        writer_tick = writer_started ? writer_tick + 16'd1 : 16'd0;
        writer_started = 1'b1;
        gap = writer_tick - real_tick;
        if (!real_defined || (gap != 16'd0 && !gap[15])) begin
          real_tick = writer_tick;
          real_count = 0;
          real_defined = 1'b1;
        end else begin
          advance_real_tick();
        end
      end else if (real_defined) begin
        advance_real_tick();
      end
      lag_next = real_defined ? int'(16'(real_tick - writer_tick)) : 0;
      if (lag_next != lag) begin
        lag_changed_cycle = cycle;
        lag_changes++;
      end
      lag = lag_next;
      if (lag > lag_max)
        lag_max = lag;
    end
  end

  function automatic int ceiling(int value);
    return value > LAG_CEILING ? LAG_CEILING : value;
  endfunction

  // readout, driven at the falling edge of clk_core
  int ticks_sent = 0;
  int framing_errors_sent = 0;

  function automatic logic [63:0] beat_data(int group);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[16*lane +: 16] = 16'((ticks_sent * 7 + group * 3 + lane * 11) % 200 - 100);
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
      if (cycle - start > 20000) begin
        fail("a readout beat has waited 20000 cycles");
        break;
      end
    end while (!rd_taken);
    rd_valid = 1'b0;
  endtask

  // a break_group other than 0 ends the tick there, so that the next first beat is misplaced
  task automatic send_tick(int break_group = 0);
    for (int group = 0; group < GROUPS; group++) begin
      if (break_group != 0 && group == break_group) begin
        framing_errors_sent++;
        break;
      end
      present(group == 0, beat_data(group));
    end
    ticks_sent++;
  endtask

  // a run of beats without rd_first after group 63 is one framing error
  task automatic send_stray_beats(int beats);
    framing_errors_sent++;
    repeat (beats)
      present(1'b0, beat_data(0));
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // AXI master, driving at the clk_core falling edge after a clk_fabric rising edge
  task automatic fabric_slot();
    do @(negedge clk_core); while (clk_fabric !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    fabric_slot();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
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

  // a check is judged only on a lag that has stood for SETTLE_CYCLES before it and holds until its end
  function automatic bit lag_steady();
    return cycle - lag_changed_cycle >= longint'(SETTLE_CYCLES);
  endfunction

  function automatic bit lag_dependent(logic [11:0] address, logic [31:0] bits);
    return address == ADDR_LAG || (address == ADDR_STATUS && (bits & (STATUS_LAGGING | STATUS_MASK_LOST)) != 0);
  endfunction

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic [1:0] response;
    int changes;
    bit steady;
    steady = lag_steady();
    changes = lag_changes;
    axi_read(address, data, response);
    checks++;
    if (lag_dependent(address, mask) && (!steady || changes != lag_changes))
      fail($sformatf("%s: the lag moved during the read, so the check was not judged", what));
    else if (response !== OKAY)
      fail($sformatf("%s: read of %03h answered %b", what, address, response));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h (lag %0d)",
                     what, address, data & mask, expected & mask, mask, lag));
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, string what);
    logic [1:0] response;
    int changes;
    bit steady;
    steady = lag_steady();
    changes = lag_changes;
    axi_write(address, data, response);
    if (lag_dependent(address, data) && (!steady || changes != lag_changes))
      fail($sformatf("%s: the lag moved during the write, so the check was not judged", what));
    else if (response !== OKAY)
      fail($sformatf("%s: write of %08h to %03h answered %b", what, data, address, response));
  endtask

  function automatic logic [31:0] lag_word(int now, int largest);
    return {19'd0, 5'(ceiling(largest)), 3'd0, 5'(ceiling(now))};
  endfunction

  function automatic logic [31:0] lag_flags(bit lagging, bit mask_lost);
    return (lagging ? STATUS_LAGGING : 32'h0) | (mask_lost ? STATUS_MASK_LOST : 32'h0);
  endfunction

  // waits for the stopped readout to let the lag reach target, then for it to settle
  task automatic wait_lag(int target);
    longint deadline;
    deadline = cycle + longint'(target - lag + 2) * longint'(TICK_CYCLES);
    while (lag != target || !lag_steady()) begin
      @(negedge clk_core);
      if (cycle > deadline) begin
        fail($sformatf("the lag did not reach %0d, it is %0d", target, lag));
        return;
      end
    end
  endtask

  task automatic wait_steady();
    while (!lag_steady())
      @(negedge clk_core);
  endtask

  task automatic check_lag_state(bit lagging, bit mask_lost, string what);
    read_expect(ADDR_STATUS, STATUS_SYNCED | lag_flags(lagging, mask_lost), STATUS_CORE_FIELDS, what);
    read_expect(ADDR_LAG, lag_word(lag, lag_max), 32'hFFFF_FFFF, what);
  endtask

  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_cycles(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    wait_cycles(8);
  endtask

  // both resets, the fabric reset released first so that the core never enters bypass
  task automatic power_up();
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (FABRIC_RESET_MIN + 2) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_fabric);
  endtask

  task automatic run_lag();
    bit lagging;
    bit mask_lost;

    read_expect(ADDR_STATUS, 32'h0, STATUS_CORE_FIELDS, "STATUS after reset");
    read_expect(ADDR_LAG, 32'h0, 32'hFFFF_FFFF, "LAG after reset");

    // back-to-back readout keeps T on the writer
    repeat (2 * FRAME_TICKS)
      send_tick();
    if (lag_max >= LAGGING_LAG)
      fail($sformatf("the lag reached %0d under a back-to-back readout", lag_max));
    wait_steady();
    check_lag_state(1'b0, 1'b0, "after two frames back to back");
    read_expect(ADDR_TICK, 32'(writer_tick), 32'hFFFF_FFFF, "TICK after two frames");

    // readout stopped, a W1C of both flags at every lag, on to where both LAG fields saturate
    for (int target = 1; target <= LAG_LIMIT; target++) begin
      wait_lag(target);
      lagging = target >= LAGGING_LAG;
      mask_lost = target >= MASK_LOST_LAG;
      check_lag_state(lagging, mask_lost, $sformatf("readout stopped at lag %0d", target));
      write_expect(ADDR_STATUS, STATUS_LAGGING | STATUS_MASK_LOST, $sformatf("W1C at lag %0d", target));
      check_lag_state(lagging, mask_lost, $sformatf("after the W1C at lag %0d", target));
    end

    // partial catch-up leaves the lag between the thresholds, and MASK_LOST held only by its own state
    do
      send_tick();
    while (lag > PARTIAL_LAG);
    wait_steady();
    $display("partial catch-up: lag %0d, largest %0d", lag, lag_max);
    if (lag < LAGGING_LAG || lag >= MASK_LOST_LAG - 1)
      fail($sformatf("the partial catch-up left the lag at %0d", lag));
    check_lag_state(1'b1, 1'b1, "after the partial catch-up");
    write_expect(ADDR_STATUS, STATUS_MASK_LOST, "W1C of MASK_LOST below its threshold");
    check_lag_state(1'b1, 1'b0, "after the W1C of MASK_LOST below its threshold");
    write_expect(ADDR_STATUS, STATUS_LAGGING, "W1C of LAGGING above its threshold");
    check_lag_state(1'b1, 1'b0, "after the W1C of LAGGING above its threshold");
    for (int target = lag + 1; target <= MASK_LOST_LAG; target++) begin
      wait_lag(target);
      check_lag_state(1'b1, target >= MASK_LOST_LAG, $sformatf("lag %0d after the partial catch-up", target));
    end

    // full catch-up to the end of a frame, then both flags are cleared
    do
      send_tick();
    while ((lag != 0 || int'(writer_tick) % FRAME_TICKS != FRAME_TICKS - 1) && ticks_sent < 12 * FRAME_TICKS);
    wait_steady();
    $display("full catch-up: lag %0d at writer tick %0d, %0d ticks sent", lag, writer_tick, ticks_sent);
    if (lag != 0)
      fail($sformatf("the readout did not catch up, the lag is %0d", lag));
    check_lag_state(1'b1, 1'b1, "after the catch-up, before the W1C");
    write_expect(ADDR_STATUS, STATUS_LAGGING | STATUS_MASK_LOST, "W1C after the catch-up");
    check_lag_state(1'b0, 1'b0, "after the W1C of both flags at lag 0");
    read_expect(ADDR_TICK, 32'(writer_tick), 32'hFFFF_FFFF, "TICK after the catch-up");

    // the flags stay clear until the lag reaches each threshold again
    wait_lag(1);
    check_lag_state(1'b0, 1'b0, "lag 1 after the clear");
    wait_lag(LAGGING_LAG);
    check_lag_state(1'b1, 1'b0, "lag 2 after the clear");
    write_expect(ADDR_STATUS, STATUS_LAGGING, "W1C of LAGGING at lag 2 after the clear");
    check_lag_state(1'b1, 1'b0, "after the W1C of LAGGING at lag 2");

    // a core reset clears the lag fields and both flags
    core_reset();
    wait_steady();
    read_expect(ADDR_STATUS, 32'h0, STATUS_CORE_FIELDS, "STATUS after a core reset");
    read_expect(ADDR_LAG, 32'h0, 32'hFFFF_FFFF, "LAG after a core reset");
  endtask

  task automatic expect_framing(bit framing, string what);
    read_expect(ADDR_STATUS, framing ? STATUS_FRAMING : 32'h0, STATUS_FRAMING, what);
    read_expect(ADDR_FRAMING_COUNT, 32'(framing_errors_sent), 32'hFFFF_FFFF, what);
  endtask

  // the error beat is presented delay cycles after the W1C is. One accepted at the edge at which bvalid
  // rises meets the write in its cycle, so the event wins, and one accepted later must also leave FRAMING set
  int sweep_before = 0;
  int sweep_same = 0;
  int sweep_after = 0;

  task automatic framing_against_clear(int delay);
    longint error_cycle;
    logic [31:0] data;
    logic [1:0] response;
    send_stray_beats(1);
    send_tick();
    wait_cycles(200);
    expect_framing(1'b1, $sformatf("FRAMING before the sweep step at delay %0d", delay));

    fabric_slot();
    fork
      axi_write(ADDR_STATUS, STATUS_FRAMING, response);
      begin
        wait_cycles(delay);
        send_stray_beats(1);
        error_cycle = last_accept_cycle;
      end
    join
    if (response !== OKAY)
      fail($sformatf("W1C of FRAMING at delay %0d answered %b", delay, response));
    send_tick();
    wait_cycles(200);

    axi_read(ADDR_STATUS, data, response);
    checks++;
    if (error_cycle < bvalid_rise_cycle) begin
      sweep_before++;
    end else begin
      if (error_cycle == bvalid_rise_cycle)
        sweep_same++;
      else
        sweep_after++;
      if (!data[8])
        fail($sformatf("an error accepted %0d cycles after bvalid rose was lost to the W1C",
                       error_cycle - bvalid_rise_cycle));
    end
    read_expect(ADDR_FRAMING_COUNT, 32'(framing_errors_sent), 32'hFFFF_FFFF,
                $sformatf("FRAMING_COUNT in the sweep at delay %0d", delay));
  endtask

  task automatic run_framing();
    // beats before the first rd_first are dropped without a framing error
    present(1'b0, beat_data(0));
    present(1'b0, beat_data(1));
    wait_cycles(20);
    expect_framing(1'b0, "after beats before the first tick");
    send_tick();
    expect_framing(1'b0, "after the first tick");

    send_stray_beats(3);
    send_tick();
    wait_cycles(200);
    expect_framing(1'b1, "after a run of stray beats");
    write_expect(ADDR_STATUS, STATUS_LAGGING | STATUS_MASK_LOST, "W1C of the lag flags");
    expect_framing(1'b1, "after a W1C of the other flags");
    write_expect(ADDR_STATUS, STATUS_FRAMING, "W1C of FRAMING");
    expect_framing(1'b0, "after the W1C of FRAMING");

    send_tick(20);
    send_tick();
    wait_cycles(200);
    expect_framing(1'b1, "after a first beat at group 20");
    write_expect(ADDR_STATUS, STATUS_FRAMING, "second W1C of FRAMING");
    expect_framing(1'b0, "after the second W1C of FRAMING");

    for (int delay = 0; delay < SWEEP_DELAYS; delay++)
      framing_against_clear(delay);
    $display("framing sweep: %0d errors before the clear edge, %0d at it, %0d after it",
             sweep_before, sweep_same, sweep_after);
    if (sweep_before < 2 || sweep_same < 1 || sweep_after < 4)
      fail("the sweep did not place errors before, at and after the clear edge");

    core_reset();
    framing_errors_sent = 0;
    expect_framing(1'b0, "after a core reset");
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    power_up();
    case (case_name)
      "lag": run_lag();
      "framing": run_framing();
      default: fail("unknown case");
    endcase
    finish_run();
  end

  initial begin
    #20ms;
    fail("watchdog");
    finish_run();
  end

endmodule
