module pacing_stage_ready (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  next_frame_slot,
  input  logic [3:0]  next_tick,
  input  logic [5:0]  next_group,
  input  logic [15:0] mask_vector,
  input  logic        store_busy,
  input  logic [4:0]  stored_refill,
  input  logic        ctrl_fit_en,
  input  logic        fabric_reset,
  input  logic        credit_available
);

  logic [1:0]       write_frame_slot;
  logic [3:0]       write_tick;
  logic [5:0]       write_group;
  logic [1:0]       loop_frame_slot;
  logic [5:0]       loop_group;
  logic [1:0]       mask_frame_slot;
  logic [3:0]       mask_region;
  logic             prefetch_request;
  logic [7:0]       prefetch_channel;
  logic             burst_load;
  logic             fit_enabled;
  logic             bypass;
  logic             issue_valid;
  logic             issue_update;
  logic             issue_use_leaving;
  logic             issue_select_regs;
  logic             issue_select_load;
  logic             issue_emit;
  logic             issue_fitted;
  logic             issue_blanked;
  logic             issue_from_load;
  logic [4:0]       issue_offset;
  logic             issue_writeback;
  logic [4:0]       issue_refill;
  logic [7:0]       issue_channel;
  logic [15:0]      issue_tick;
  logic [2:0]       issue_read_enable;
  logic [2:0][2:0]  issue_read_bank;
  logic [2:0][2:0]  issue_read_row;
  logic [5:0]       issue_read_busy;

  arf_burst_seq u_sequencer (
    .clk(clk),
    .clk_free(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_open(1'b0),
    .write_frame_slot(write_frame_slot),
    .write_tick(write_tick),
    .write_group(write_group),
    .loop_frame_slot(loop_frame_slot),
    .loop_group(loop_group),
    .mask_frame_slot(mask_frame_slot),
    .mask_region(mask_region),
    .mask_vector(mask_vector),
    .prefetch_request(prefetch_request),
    .prefetch_channel(prefetch_channel),
    .store_busy(store_busy),
    .stored_refill(stored_refill),
    .burst_load(burst_load),
    .ctrl_fit_en(ctrl_fit_en),
    .fabric_reset(fabric_reset),
    .credit_available(credit_available),
    .fit_enabled(fit_enabled),
    .bypass(bypass),
    .issue_valid(issue_valid),
    .issue_update(issue_update),
    .issue_use_leaving(issue_use_leaving),
    .issue_select_regs(issue_select_regs),
    .issue_select_load(issue_select_load),
    .issue_emit(issue_emit),
    .issue_fitted(issue_fitted),
    .issue_blanked(issue_blanked),
    .issue_from_load(issue_from_load),
    .issue_offset(issue_offset),
    .issue_writeback(issue_writeback),
    .issue_refill(issue_refill),
    .issue_channel(issue_channel),
    .issue_tick(issue_tick),
    .issue_read_enable(issue_read_enable),
    .issue_read_bank(issue_read_bank),
    .issue_read_row(issue_read_row),
    .issue_read_busy(issue_read_busy),
    .wake(),
    .busy()
  );

  // writer position, cleared by the core reset with the loop (Clocks, resets and modes, Resets)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame_slot <= 2'd0;
      write_tick <= 4'd0;
      write_group <= 6'd0;
    end else begin
      write_frame_slot <= next_frame_slot;
      write_tick <= next_tick;
      write_group <= next_group;
    end
  end

  // next group in writing order
  logic [1:0] step_frame_slot;
  logic [3:0] step_tick;
  logic [5:0] step_group;
  logic       held;
  logic       stepped;

  assign step_group = write_group + 6'd1;
  assign step_tick = (write_group == 6'd63) ? write_tick + 4'd1 : write_tick;
  assign step_frame_slot = (write_group != 6'd63 || write_tick != 4'd15) ? write_frame_slot
                         : (write_frame_slot == 2'd2) ? 2'd0 : write_frame_slot + 2'd1;
  assign held = next_frame_slot == write_frame_slot && next_tick == write_tick && next_group == write_group;
  assign stepped = next_frame_slot == step_frame_slot && next_tick == step_tick && next_group == step_group;

  // frames the writer leads the loop's unfinished group by, modulo 3
  logic [1:0] writer_lead;
  logic       group_finished;
  logic       old_slot_free;

  assign writer_lead = 2'((3'd3 + {1'b0, write_frame_slot} - {1'b0, loop_frame_slot}) % 3'd3);
  assign group_finished = loop_group > write_group;

  // tick k of frame f + 1 waits for group g of frame f (k = 1 to 15) or of frame f - 1 (k = 0)
  assign old_slot_free = (writer_lead == 2'd0)
                       | ((writer_lead == 2'd1) & ((write_tick == 4'd0) | group_finished))
                       | ((writer_lead == 2'd2) & (write_tick == 4'd0) & group_finished);

  // every run starts in reset, except in the reachable copy, which starts anywhere because the
  // last burst of a frame lies over 4,096 cycles after reset
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
`ifndef REACHABLE
    if (first_step) begin
      assume (!rst_n);
    end
`endif

    // beats are written in slot order, one group at a time (Sample processing, Ring writer)
    assume (held || stepped);
`ifndef REACHABLE
    // no unread sample is overwritten (Sample processing, Ring writer)
    assume (held || old_slot_free);
`endif
  end

  // the full readiness rule, with the next frame's flag in both terms
  logic ready_rule;

  assign ready_rule = (u_sequencer.write_ahead > {1'b0, u_sequencer.stage_next_frame})
                    | ((u_sequencer.write_ahead == {1'b0, u_sequencer.stage_next_frame})
                       & (write_tick == 4'd15)
                       & (write_group > {u_sequencer.stage_group_q[5:2], 2'b11}));

  always_comb begin
    assert (u_sequencer.stage_ready == ready_rule);
  end

`ifndef REACHABLE
  // a burst of the next frame is never ready while the last burst of a frame runs
  always_comb begin
    if (u_sequencer.stage_next_frame) begin
      assert (!u_sequencer.stage_ready);
    end
  end

  // invariants that make the proof inductive
  function automatic logic [1:0] lead(input logic [1:0] ahead, input logic [1:0] behind);
    return 2'((3'd3 + {1'b0, ahead} - {1'b0, behind}) % 3'd3);
  endfunction

  function automatic logic [1:0] following_frame_slot(input logic [1:0] frame_slot);
    return (frame_slot == 2'd2) ? 2'd0 : frame_slot + 2'd1;
  endfunction

  function automatic logic [7:0] following_group(input logic [1:0] frame_slot, input logic [5:0] group);
    return (group != 6'd63) ? {frame_slot, group + 6'd1} : {following_frame_slot(frame_slot), 6'd0};
  endfunction

  // the writer has written tick 15 of the frame for the whole region of the group
  function automatic logic written(input logic [1:0] frame_slot, input logic [5:0] group);
    return (lead(write_frame_slot, frame_slot) == 2'd1)
         | ((lead(write_frame_slot, frame_slot) == 2'd0) & (write_tick == 4'd15) & (write_group > {group[5:2], 2'b11}));
  endfunction

  logic [1:0] active_frame_slot;
  logic [5:0] active_group;
  logic [1:0] active_lane;
  logic [1:0] stage_frame_slot;
  logic [5:0] stage_group;
  logic [1:0] stage_lane;
  logic [1:0] position_frame_slot;
  logic [5:0] position_group;

  assign active_frame_slot = u_sequencer.frame_slot_q;
  assign active_group = u_sequencer.group_q;
  assign active_lane = u_sequencer.lane_q;
  assign stage_frame_slot = u_sequencer.stage_frame_slot_q;
  assign stage_group = u_sequencer.stage_group_q;
  assign stage_lane = u_sequencer.stage_lane_q;
  assign position_frame_slot = u_sequencer.position_frame_slot;
  assign position_group = u_sequencer.position_group;

  always_comb begin
    assert (write_frame_slot != 2'd3 && loop_frame_slot != 2'd3 && stage_frame_slot != 2'd3);

    // positions move one group at a time
    assert ({position_frame_slot, position_group} == {loop_frame_slot, loop_group}
            || {position_frame_slot, position_group} == following_group(loop_frame_slot, loop_group));

    // the writer is at most one frame ahead, and then still in tick 0 or in tick 1 below the loop
    assert (lead(write_frame_slot, loop_frame_slot) != 2'd2);
    assert (lead(write_frame_slot, position_frame_slot) != 2'd2);
    if (lead(write_frame_slot, loop_frame_slot) == 2'd1) begin
      assert (write_tick == 4'd0 || (write_tick == 4'd1 && write_group <= loop_group));
    end

    // the staged burst follows the running one, and both were ready when taken
    if (u_sequencer.active_q) begin
      assert (active_frame_slot != 2'd3);
      assert ({stage_group, stage_lane} == {active_group, active_lane} + 8'd1);
      assert (stage_frame_slot == (({active_group, active_lane} == 8'hff) ? following_frame_slot(active_frame_slot)
                                                                         : active_frame_slot));
      assert (written(active_frame_slot, active_group));
    end
    if (u_sequencer.stage_vector_valid_q) begin
      assert (written(stage_frame_slot, stage_group));
    end
  end
`endif

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
