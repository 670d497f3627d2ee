module arf_moment_loop #(
  parameter int FIT_MULTIPLIERS = 4
) (
  input  logic            clk,
  input  logic            clk_free,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_open,

  input  logic [1:0]      write_frame_slot,
  input  logic [3:0]      write_tick,
  input  logic [5:0]      write_group,
  output logic [1:0]      loop_frame_slot,
  output logic [5:0]      loop_group,

  output logic [1:0]      mask_frame_slot,
  output logic [3:0]      mask_region,
  input  logic [15:0]     mask_vector,

  output logic [2:0]      read_enable,
  output logic [2:0][2:0] read_bank,
  output logic [2:0][2:0] read_row,
  output logic [5:0]      read_group,
  output logic [1:0]      read_lane,
  output logic [5:0]      read_busy,
  input  logic [15:0]     sample_enter,
  input  logic [15:0]     sample_center,
  input  logic [15:0]     sample_leave,

  input  logic            ctrl_fit_en,
  input  logic            fabric_reset,
  input  logic            credit_available,
  output logic            credit_take,

  output logic            select_valid,
  output logic [4:0]      select_offset,
  output logic            emit_valid,
  output logic            emit_fitted,
  output logic            emit_blanked,
  output logic [4:0]      emit_offset,
  output logic [15:0]     emit_raw,
  output logic [7:0]      emit_channel,
  output logic [15:0]     emit_tick,
  output logic [20:0]     moment_0,
  output logic [23:0]     moment_1,
  output logic [27:0]     moment_2,
  output logic [30:0]     moment_3,
  input  logic            fit_busy,
  input  logic            weights_pending,

  output logic            core_fit_idle,
  output logic            core_bypass_ack,
  output logic            status_bypass,

  output logic            wake,
  output logic            busy
);

  // op fields by the cycle in which they are used, counted from the issue register (cycle 1)
  logic [7:2]      valid_q;
  logic [7:1]      stage_valid;
  logic [6:2]      update_q;
  logic [8:2]      emit_q;
  logic [8:2]      writeback_q;
  logic            stage_use_leaving [1:5];
  logic            stage_select_regs [1:6];
  logic            stage_select_load [1:6];
  logic            stage_from_load [1:7];
  logic            stage_fitted [1:8];
  logic            stage_blanked [1:8];
  logic [4:0]      stage_offset [1:8];
  logic [7:0]      stage_channel [1:8];
  logic [15:0]     stage_tick [1:8];
  logic [4:0]      stage_refill [1:8];
  logic [15:0]     stage_raw [5:8];

  logic            issue_valid;
  logic            issue_update;
  logic            issue_use_leaving;
  logic            issue_select_regs;
  logic            issue_select_load;
  logic            issue_emit;
  logic            issue_fitted;
  logic            issue_blanked;
  logic            issue_from_load;
  logic [4:0]      issue_offset;
  logic            issue_writeback;
  logic [4:0]      issue_refill;
  logic [7:0]      issue_channel;
  logic [15:0]     issue_tick;

  logic            prefetch_request;
  logic [7:0]      prefetch_channel;
  logic            burst_load;
  logic            fit_enabled;
  logic            bypass;

  logic            store_request;
  logic            store_write;
  logic [7:0]      store_address;
  logic [63:0]     even_write_data;
  logic [63:0]     odd_write_data;
  logic [63:0]     even_read_data;
  logic [63:0]     odd_read_data;

  logic            load_clk;
  logic [20:0]     load_0_q;
  logic [23:0]     load_1_q;
  logic [27:0]     load_2_q;
  logic [30:0]     load_3_q;
  logic [30:0]     load_value [4];

  logic [15:0]     leave_sample;
  logic [16:0]     term_0;
  logic [21:0]     term_1;
  logic [24:0]     term_2;
  logic [28:0]     term_3;
  logic            term_clk;
  logic [16:0]     term_0_q;
  logic [21:0]     term_1_q;
  logic [24:0]     term_2_q;
  logic [28:0]     term_3_q;
  logic [30:0]     term [4];

  logic [30:0]     source_sum [4];
  logic [30:0]     source_carry [4];
  logic [30:0]     next_sum [4];
  logic [30:0]     next_carry [4];
  logic            loop_clk;
  logic [30:0]     moment_sum_q [4];
  // a carry row's lowest bit is always zero, so only bits 30:1 are held
  logic [30:1]     moment_carry_q [4];

  logic [30:0]     resolved [4];
  logic            resolve_clk;
  logic [20:0]     moment_0_q;
  logic [23:0]     moment_1_q;
  logic [27:0]     moment_2_q;
  logic [30:0]     moment_3_q;

  logic            fitted_early;
  logic            fitted_any;
  logic            fit_idle_q;
  logic            bypass_ack_q;
  logic            status_bypass_q;
  logic            fit_idle_next;
  logic            bypass_ack_next;
  logic            status_bypass_next;
  logic            status_clk;

  logic            sequencer_busy;
  logic            store_even_busy;
  logic            store_odd_busy;

  arf_burst_seq #(
    .FIT_MULTIPLIERS(FIT_MULTIPLIERS)
  ) u_sequencer (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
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
    .store_busy(writeback_q[8]),
    .stored_refill(odd_read_data[59:55]),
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
    .issue_read_enable(read_enable),
    .issue_read_bank(read_bank),
    .issue_read_row(read_row),
    .issue_read_busy(read_busy),
    .wake(wake),
    .busy(sequencer_busy)
  );

  assign read_group = issue_channel[7:2];
  assign read_lane = issue_channel[1:0];
  assign credit_take = issue_emit;

  // op pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      update_q <= '0;
      emit_q <= '0;
      writeback_q <= '0;
    end else begin
      valid_q <= stage_valid[6:1];
      update_q <= {update_q[5:2], issue_update};
      emit_q <= {emit_q[7:2], issue_emit};
      writeback_q <= {writeback_q[7:2], issue_writeback};
    end
  end

  assign stage_valid = {valid_q, issue_valid};
  assign stage_use_leaving[1] = issue_use_leaving;
  assign stage_select_regs[1] = issue_select_regs;
  assign stage_select_load[1] = issue_select_load;
  assign stage_from_load[1] = issue_from_load;
  assign stage_fitted[1] = issue_fitted;
  assign stage_blanked[1] = issue_blanked;
  assign stage_offset[1] = issue_offset;
  assign stage_channel[1] = issue_channel;
  assign stage_tick[1] = issue_tick;
  assign stage_refill[1] = issue_refill;
  assign stage_raw[5] = sample_center;

  for (genvar cycle = 2; cycle <= 8; cycle++) begin : g_stage
    logic        stage_clk;
    logic        fitted_q;
    logic        blanked_q;
    logic [4:0]  offset_q;
    logic [7:0]  channel_q;
    logic [15:0] tick_q;
    logic [4:0]  refill_q;

    arf_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_valid[cycle-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      fitted_q <= stage_fitted[cycle-1];
      blanked_q <= stage_blanked[cycle-1];
      offset_q <= stage_offset[cycle-1];
      channel_q <= stage_channel[cycle-1];
      tick_q <= stage_tick[cycle-1];
      refill_q <= stage_refill[cycle-1];
    end

    assign stage_fitted[cycle] = fitted_q;
    assign stage_blanked[cycle] = blanked_q;
    assign stage_offset[cycle] = offset_q;
    assign stage_channel[cycle] = channel_q;
    assign stage_tick[cycle] = tick_q;
    assign stage_refill[cycle] = refill_q;

    if (cycle <= 5) begin : g_leaving
      logic use_leaving_q;

      always_ff @(posedge stage_clk) begin
        use_leaving_q <= stage_use_leaving[cycle-1];
      end

      assign stage_use_leaving[cycle] = use_leaving_q;
    end

    if (cycle <= 6) begin : g_select
      logic select_regs_q;
      logic select_load_q;

      always_ff @(posedge stage_clk) begin
        select_regs_q <= stage_select_regs[cycle-1];
        select_load_q <= stage_select_load[cycle-1];
      end

      assign stage_select_regs[cycle] = select_regs_q;
      assign stage_select_load[cycle] = select_load_q;
    end

    if (cycle <= 7) begin : g_from_load
      logic from_load_q;

      always_ff @(posedge stage_clk) begin
        from_load_q <= stage_from_load[cycle-1];
      end

      assign stage_from_load[cycle] = from_load_q;
    end

    if (cycle >= 6) begin : g_raw
      logic [15:0] raw_q;

      always_ff @(posedge stage_clk) begin
        raw_q <= stage_raw[cycle-1];
      end

      assign stage_raw[cycle] = raw_q;
    end
  end

  // moment store
  // a write-back takes the port, and the prefetch of the next channel waits a cycle
  assign store_write = writeback_q[8];
  assign store_request = store_write | prefetch_request;
  assign store_address = store_write ? stage_channel[8] : prefetch_channel;
  assign even_write_data = {15'd0, moment_2_q, moment_0_q};
  assign odd_write_data = {4'd0, stage_refill[8], moment_3_q, moment_1_q};

  arf_sram_256x64 u_store_even (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(store_request),
    .write(store_write),
    .address(store_address),
    .write_data(even_write_data),
    .read_data(even_read_data),
    .busy(store_even_busy)
  );

  arf_sram_256x64 u_store_odd (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(store_request),
    .write(store_write),
    .address(store_address),
    .write_data(odd_write_data),
    .read_data(odd_read_data),
    .busy(store_odd_busy)
  );

  // burst-start load
  // taken when the sequencer loads the burst, at least six cycles before its first update reaches the loop
  arf_clock_gate u_load_gate (
    .clk(clk),
    .enable(burst_load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_0_q <= even_read_data[20:0];
    load_1_q <= odd_read_data[23:0];
    load_2_q <= even_read_data[48:21];
    load_3_q <= odd_read_data[54:24];
  end

  assign load_value[0] = {{10{load_0_q[20]}}, load_0_q};
  assign load_value[1] = {{7{load_1_q[23]}}, load_1_q};
  assign load_value[2] = {{3{load_2_q[27]}}, load_2_q};
  assign load_value[3] = load_3_q;

  // sample terms
  // the added 2, 2 and 6 are the +1s of the operands that the trees of M1, M2 and M3 invert
  assign leave_sample = stage_use_leaving[5] ? sample_leave : 16'd0;
  assign term_0 = {sample_enter[15], sample_enter} - {leave_sample[15], leave_sample};
  assign term_1 = 22'd15 * {{6{sample_enter[15]}}, sample_enter} + {{2{leave_sample[15]}}, leave_sample, 4'd0} + 22'd2;
  assign term_2 = 25'd225 * {{9{sample_enter[15]}}, sample_enter} - {{1{leave_sample[15]}}, leave_sample, 8'd0} + 25'd2;
  assign term_3 = 29'd3375 * {{13{sample_enter[15]}}, sample_enter} + {{1{leave_sample[15]}}, leave_sample, 12'd0} + 29'd6;

  arf_clock_gate u_term_gate (
    .clk(clk),
    .enable(update_q[5]),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_0_q <= term_0;
    term_1_q <= term_1;
    term_2_q <= term_2;
    term_3_q <= term_3;
  end

  assign term[0] = {{14{term_0_q[16]}}, term_0_q};
  assign term[1] = {{9{term_1_q[21]}}, term_1_q};
  assign term[2] = {{6{term_2_q[24]}}, term_2_q};
  assign term[3] = {{2{term_3_q[28]}}, term_3_q};

  // moment loop
  // select, then one carry-save tree per moment, all modulo 2^31
  for (genvar order = 0; order < 4; order++) begin : g_source
    assign source_sum[order] = (moment_sum_q[order] & {31{stage_select_regs[6]}})
                             | (load_value[order] & {31{stage_select_load[6]}});
    assign source_carry[order] = {moment_carry_q[order], 1'b0} & {31{stage_select_regs[6]}};
  end

  arf_csa_tree #(
    .OPERANDS(3),
    .WIDTH(31)
  ) u_tree_0 (
    .operand({source_sum[0], source_carry[0], term[0]}),
    .sum(next_sum[0]),
    .carry(next_carry[0])
  );

  arf_csa_tree #(
    .OPERANDS(5),
    .WIDTH(31)
  ) u_tree_1 (
    .operand({source_sum[1], source_carry[1], ~source_sum[0], ~source_carry[0], term[1]}),
    .sum(next_sum[1]),
    .carry(next_carry[1])
  );

  arf_csa_tree #(
    .OPERANDS(7),
    .WIDTH(31)
  ) u_tree_2 (
    .operand({source_sum[2], source_carry[2],
              ~{source_sum[1][29:0], 1'b0}, ~{source_carry[1][29:0], 1'b0},
              source_sum[0], source_carry[0], term[2]}),
    .sum(next_sum[2]),
    .carry(next_carry[2])
  );

  arf_csa_tree #(
    .OPERANDS(13),
    .WIDTH(31)
  ) u_tree_3 (
    .operand({source_sum[3], source_carry[3],
              ~source_sum[2], ~source_carry[2], ~{source_sum[2][29:0], 1'b0}, ~{source_carry[2][29:0], 1'b0},
              source_sum[1], source_carry[1], {source_sum[1][29:0], 1'b0}, {source_carry[1][29:0], 1'b0},
              ~source_sum[0], ~source_carry[0], term[3]}),
    .sum(next_sum[3]),
    .carry(next_carry[3])
  );

  arf_clock_gate u_loop_gate (
    .clk(clk),
    .enable(update_q[6]),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    for (int order = 0; order < 4; order++) begin
      moment_sum_q[order] <= next_sum[order];
      moment_carry_q[order] <= next_carry[order][30:1];
    end
  end

  // resolve
  for (genvar order = 0; order < 4; order++) begin : g_resolve
    assign resolved[order] = stage_from_load[7] ? load_value[order] : moment_sum_q[order] + {moment_carry_q[order], 1'b0};
  end

  arf_clock_gate u_resolve_gate (
    .clk(clk),
    .enable(valid_q[7]),
    .test_enable(scan_en),
    .gated_clk(resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    moment_0_q <= resolved[0][20:0];
    moment_1_q <= resolved[1][23:0];
    moment_2_q <= resolved[2][27:0];
    moment_3_q <= resolved[3];
  end

  // to the fit unit
  assign select_valid = emit_q[7] & stage_fitted[7];
  assign select_offset = stage_offset[7];
  assign emit_valid = emit_q[8];
  assign emit_fitted = stage_fitted[8];
  assign emit_blanked = stage_blanked[8];
  assign emit_offset = stage_offset[8];
  assign emit_raw = stage_raw[8];
  assign emit_channel = stage_channel[8];
  assign emit_tick = stage_tick[8];
  assign moment_0 = moment_0_q;
  assign moment_1 = moment_1_q;
  assign moment_2 = moment_2_q;
  assign moment_3 = moment_3_q;

  // status for the register file
  always_comb begin
    fitted_early = (issue_emit & issue_fitted) | weights_pending;
    for (int cycle = 2; cycle <= 7; cycle++) begin
      fitted_early = fitted_early | (emit_q[cycle] & stage_fitted[cycle]);
    end
  end

  assign fitted_any = fitted_early | (emit_q[8] & stage_fitted[8]) | fit_busy;

  // the register file reads these while the unit clock may be stopped, and a fabric reset changes
  // them at any time, so they run on the free clock in the cycles in which one of them changes
  assign fit_idle_next = ~fit_enabled & ~fitted_any;
  assign bypass_ack_next = (bypass | fabric_reset) & ~fitted_early;
  assign status_bypass_next = bypass | fabric_reset | ~fit_enabled;

  arf_clock_gate u_status_gate (
    .clk(clk_free),
    .enable((fit_idle_next ^ fit_idle_q) | (bypass_ack_next ^ bypass_ack_q) | (status_bypass_next ^ status_bypass_q) | ~rst_n),
    .test_enable(test_open),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_idle_q <= 1'b1;
      bypass_ack_q <= 1'b1;
      status_bypass_q <= 1'b0;
    end else begin
      fit_idle_q <= fit_idle_next;
      bypass_ack_q <= bypass_ack_next;
      status_bypass_q <= status_bypass_next;
    end
  end

  assign core_fit_idle = fit_idle_q;
  assign core_bypass_ack = bypass_ack_q;
  assign status_bypass = status_bypass_q;

  // the op pipeline drains to the moment store's write-back
  assign busy = sequencer_busy | (|valid_q) | (|emit_q) | (|writeback_q) | store_even_busy | store_odd_busy;

endmodule
