`timescale 1ns/1ps

module ring_writer_wrap_tb;

  localparam longint GROUPS = 64;
  localparam longint FRAME_TICKS = 16;
  localparam longint TICK_WRAP = 65536;
  localparam longint TICKS = TICK_WRAP + 3 * FRAME_TICKS + 5;
  localparam longint BEATS = TICKS * GROUPS;
  localparam int LEADING_BEATS = 5;
  localparam longint STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 3 * BEATS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rd_valid = 1'b0;
  logic        rd_ready;
  logic        rd_first = 1'b0;
  logic [63:0] rd_data = '0;
  logic [1:0]  loop_frame_slot = '0;
  logic [5:0]  loop_group = '0;
  logic [5:0]  read_busy = '0;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  write_frame_slot;
  logic [3:0]  write_tick;
  logic [5:0]  write_group;
  logic        tick_start;
  logic [15:0] start_tick;
  logic [5:0]  start_slot;
  logic        fill_start;
  logic [5:0]  fill_slot;
  logic [3:0]  fill_region;
  logic        status_framing;
  logic [15:0] framing_count;
  logic        status_synced;

  arf_ring_writer dut (
    .clk(clk),
    .clk_free(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_open(1'b0),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_first(rd_first),
    .rd_data(rd_data),
    .loop_frame_slot(loop_frame_slot),
    .loop_group(loop_group),
    .read_busy(read_busy),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .write_frame_slot(write_frame_slot),
    .write_tick(write_tick),
    .write_group(write_group),
    .tick_start(tick_start),
    .start_tick(start_tick),
    .start_slot(start_slot),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_region(fill_region),
    .clear_framing(1'b0),
    .status_framing(status_framing),
    .framing_count(framing_count),
    .status_synced(status_synced),
    .busy()
  );

  always #4 clk = ~clk;

  longint cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("[cycle %0d] ERROR %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("ring writer wrap failed");
    end
    $finish;
  endtask

  function automatic logic [63:0] beat_data(longint index);
    logic [63:0] value;
    value = 64'(index) * 64'h9E37_79B9_7F4A_7C15;
    return value ^ (value >> 29);
  endfunction

  function automatic longint expected_slot(longint tick);
    return FRAME_TICKS * ((tick / FRAME_TICKS) % 3) + tick % FRAME_TICKS;
  endfunction

  // tick k of frame f + 1 needs group g of frame f finished, tick 0 only that of frame f - 1
  function automatic longint paced_frame(longint index);
    longint tick;
    tick = index / GROUPS;
    return (tick % FRAME_TICKS == 0) ? tick / FRAME_TICKS - 2 : tick / FRAME_TICKS - 1;
  endfunction

  // readout source
  longint sent = 0;
  int leading_left = LEADING_BEATS;
  longint leading_seed = 0;

  // loop side, groups before (loop_frame, loop_position) are finished
  longint loop_frame = 0;
  longint loop_position = 0;
  int loop_wait = 0;

  // monitor
  bit rd_accepted = 1'b0;
  longint written = 0;
  longint starts = 0;
  bit first_accepted = 1'b0;
  longint last_write_cycle = 0;
  longint pacing_stalls = 0;
  longint busy_stalls = 0;
  bit wrap_seen = 1'b0;

  function automatic bit slow_frame(longint frame);
    return (frame % 16 == 7) || (frame >= 4094 && frame <= 4097);
  endfunction

  function automatic bit group_written(longint frame, longint group);
    longint needed;
    needed = (frame * FRAME_TICKS + FRAME_TICKS - 1) * GROUPS + 4 * (group / 4) + 4;
    return written >= needed;
  endfunction

  function automatic bit loop_finished(longint frame, longint group);
    return frame < 0 || loop_frame > frame || (loop_frame == frame && loop_position > group);
  endfunction

  // inputs change on the falling edge
  always @(negedge clk) begin
    int pattern;
    int bank;

    if (loop_wait > 0) begin
      loop_wait--;
    end else if (group_written(loop_frame, loop_position)) begin
      if (loop_position == GROUPS - 1) begin
        loop_position = 0;
        loop_frame++;
      end else begin
        loop_position++;
      end
      loop_wait = slow_frame(loop_frame) ? $urandom_range(80, 1) : 0;
    end
    loop_frame_slot = 2'(loop_frame % 3);
    loop_group = 6'(loop_position);

    pattern = $urandom_range(7, 0);
    bank = $urandom_range(5, 0);
    if (pattern == 0)
      read_busy = 6'(1 << bank);
    else if (pattern == 1)
      read_busy = 6'((1 << bank) | (1 << ((bank + 3) % 6)) | (1 << ((bank + 5) % 6)));
    else
      read_busy = '0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      rd_valid = 1'b0;
    end else if (!rd_valid || rd_accepted) begin
      if (leading_left > 0 || sent < BEATS) begin
        if ($urandom_range(15, 0) == 0) begin
          rd_valid = 1'b0;
        end else if (leading_left > 0) begin
          rd_valid = 1'b1;
          rd_first = 1'b0;
          rd_data = ~beat_data(leading_seed);
          leading_seed++;
        end else begin
          rd_valid = 1'b1;
          rd_first = sent % GROUPS == 0;
          rd_data = beat_data(sent);
        end
      end else begin
        rd_valid = 1'b0;
      end
    end
  end

  // checks on the rising edge
  always @(posedge clk) begin
    longint tick;
    longint frame;
    longint group;
    longint slot;

    cycle++;
    if (rst_n) begin
      if (status_synced !== (starts > 0 || first_accepted))
        fail($sformatf("status_synced is %b after %0d tick starts", status_synced, starts));
      if (status_framing !== 1'b0 || framing_count !== 16'd0)
        fail($sformatf("framing error reported on a clean stream (count %0d)", framing_count));
      if (fill_start !== 1'b0)
        fail("zero fill started on a clean stream");

      if (tick_start !== first_accepted)
        fail($sformatf("tick_start is %b, a first beat was%s accepted the cycle before", tick_start,
                       first_accepted ? "" : " not"));
      if (tick_start === 1'b1) begin
        slot = expected_slot(starts);
        if (start_tick !== 16'(starts))
          fail($sformatf("tick %0d starts with index %0d, expected %0d", starts, start_tick, 16'(starts)));
        if (start_slot !== 6'(slot))
          fail($sformatf("tick %0d (index %0d, frame %0d) starts in slot %0d, expected %0d", starts, start_tick,
                         starts / FRAME_TICKS, start_slot, slot));
        starts++;
      end

      if (write_valid === 1'b1) begin
        tick = written / GROUPS;
        frame = tick / FRAME_TICKS;
        group = written % GROUPS;
        slot = expected_slot(tick);
        if (written >= sent)
          fail($sformatf("write %0d before its beat was accepted", written));
        if (write_bank !== 3'(slot % 6) || write_address !== 9'(64 * (slot / 6) + group))
          fail($sformatf("tick %0d group %0d (frame %0d, slot %0d) written to bank %0d address %0d, expected bank %0d address %0d",
                         tick, group, frame, slot, write_bank, write_address, slot % 6, 64 * (slot / 6) + group));
        if (write_data !== beat_data(written))
          fail($sformatf("tick %0d group %0d written with %016h, expected %016h", tick, group, write_data,
                         beat_data(written)));
        if (write_frame_slot !== 2'(frame % 3) || write_tick !== 4'(tick % FRAME_TICKS) || write_group !== 6'(group))
          fail($sformatf("tick %0d group %0d shown as frame slot %0d tick %0d group %0d", tick, group,
                         write_frame_slot, write_tick, write_group));
        if (read_busy[write_bank] === 1'b1)
          fail($sformatf("write to bank %0d while it is read", write_bank));
        if (!loop_finished(paced_frame(written), group))
          fail($sformatf("tick %0d group %0d written while the loop is at frame %0d group %0d", tick, group,
                         loop_frame, loop_position));

        if (tick == TICK_WRAP && group == 0) begin
          wrap_seen = 1'b1;
          $display("tick %0d (index %0d, frame %0d) written to slot %0d, bank %0d address %0d", tick,
                   16'(tick), frame, slot, write_bank, write_address);
        end
        written++;
        last_write_cycle = cycle;
      end else if (written < sent) begin
        if (!loop_finished(paced_frame(written), written % GROUPS))
          pacing_stalls++;
        else
          busy_stalls++;
      end

      rd_accepted = rd_valid && rd_ready === 1'b1;
      if (rd_accepted) begin
        if (leading_left > 0)
          leading_left--;
        else
          sent++;
      end
      first_accepted = rd_accepted && rd_first;

      if (cycle - last_write_cycle > STALL_LIMIT)
        fail($sformatf("no write for %0d cycles, %0d of %0d beats written", STALL_LIMIT, written, BEATS));
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        wait (written == BEATS);
        repeat (50) @(posedge clk);
      end
      begin
        wait (cycle > CYCLE_LIMIT);
        fail($sformatf("watchdog after %0d cycles, %0d of %0d beats written", cycle, written, BEATS));
      end
    join_any

    if (written != BEATS)
      fail($sformatf("%0d of %0d beats written", written, BEATS));
    if (starts != TICKS)
      fail($sformatf("%0d of %0d tick starts seen", starts, TICKS));
    if (!wrap_seen)
      fail("the run never wrote tick 65536");
    if (pacing_stalls == 0)
      fail("the writer never waited for the loop");
    $display("%0d ticks, %0d beats in %0d cycles, %0d cycles waiting for the loop, %0d for a busy bank",
             starts, written, cycle, pacing_stalls, busy_stalls);
    finish_run();
  end

endmodule
