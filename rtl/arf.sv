module arf #(
  parameter int FIT_MULTIPLIERS = 4
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic         rd_first,
  input  logic [63:0]  rd_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         stim_in_valid,
  input  logic [127:0] stim_in_data,
  input  logic         stim_strobe,
  input  logic [3:0]   stim_region,
  output logic         stim_out_valid,
  output logic [127:0] stim_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // one fifo entry for every cycle from the issue register to the fifo write, one for the output register and
  // one for the registered credit return, since anything less leaves a bubble in every burst
  localparam int ISSUE_TO_FIFO = (FIT_MULTIPLIERS == 4) ? 12 : 13;
  localparam int FIFO_DEPTH = ISSUE_TO_FIFO + 2;

  logic            core_rst_n;
  logic            fabric_rst_n;
  logic            fabric_pin_core;
  logic            fabric_reset;

  logic            test_open;
  logic            writer_clk;
  logic            ring_clk;
  logic            loop_clk;
  logic            stim_clk;
  logic            fabric_clk;
  logic            writer_busy;
  logic            ring_busy;
  logic            loop_wake;
  logic            loop_busy;
  logic            fit_busy_clock;
  logic            out_busy;
  logic            stim_busy;
  logic            regs_busy;

  logic            ctrl_fit_en;
  logic            ctrl_blank_en;
  logic [95:0]     blank_len;
  logic [1151:0]   weights;
  logic            clear_framing;
  logic            clear_lagging;
  logic            clear_mask_lost;
  logic            clear_saturated;
  logic            core_fit_idle;
  logic            core_bypass_ack;
  logic            status_bypass;
  logic            status_synced;
  logic            status_framing;
  logic            status_lagging;
  logic            status_mask_lost;
  logic            status_saturated;
  logic [15:0]     framing_count;
  logic [4:0]      lag_now;
  logic [4:0]      lag_max;
  logic [15:0]     tick;

  logic            write_valid;
  logic [2:0]      write_bank;
  logic [8:0]      write_address;
  logic [63:0]     write_data;
  logic [1:0]      write_frame_slot;
  logic [3:0]      write_tick;
  logic [5:0]      write_group;
  logic [1:0]      loop_frame_slot;
  logic [5:0]      loop_group;
  logic            tick_start;
  logic [5:0]      start_slot;
  logic            fill_start;
  logic [5:0]      fill_slot;
  logic [3:0]      fill_region;
  logic [1:0]      mask_frame_slot;
  logic [3:0]      mask_region;
  logic [15:0]     mask_vector;

  logic [2:0]      read_enable;
  logic [2:0][2:0] read_bank;
  logic [2:0][2:0] read_row;
  logic [5:0]      read_group;
  logic [1:0]      read_lane;
  logic [5:0]      read_busy;
  logic [15:0]     sample_enter;
  logic [15:0]     sample_center;
  logic [15:0]     sample_leave;

  logic            credit_available;
  logic            credit_take;
  logic            select_valid;
  logic [4:0]      select_offset;
  logic            emit_valid;
  logic            emit_fitted;
  logic            emit_blanked;
  logic [4:0]      emit_offset;
  logic [15:0]     emit_raw;
  logic [7:0]      emit_channel;
  logic [15:0]     emit_tick;
  logic [20:0]     moment_0;
  logic [23:0]     moment_1;
  logic [27:0]     moment_2;
  logic [30:0]     moment_3;
  logic            fit_busy;
  logic            weights_pending;

  logic            beat_valid;
  logic [15:0]     beat_clean;
  logic [15:0]     beat_raw;
  logic [7:0]      beat_channel;
  logic [15:0]     beat_tick;
  logic [4:0]      beat_code;
  logic            beat_blanked;
  logic            beat_off_center;
  logic            beat_saturated;

  // resets
  arf_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  arf_reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_n_in(rst_fabric_n),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  arf_sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_fabric_reset_seen (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(rst_fabric_n),
    .q(fabric_pin_core)
  );

  assign fabric_reset = ~fabric_pin_core;

  // unit clocks
  // each unit's subtree is gated at its top, on the requests that reach it and on its own work in
  // flight; the leaf gates stay below. Scan shift and test_mode open every unit gate. Every gate
  // above registers with a reset also opens during the reset, so that a simulation whose reset
  // acts only on an edge still clears them.
  assign test_open = scan_en | test_mode;

  arf_clock_gate u_writer_gate (
    .clk(clk_core),
    .enable(rd_valid | writer_busy | ~core_rst_n),
    .test_enable(test_open),
    .gated_clk(writer_clk)
  );

  arf_clock_gate u_ring_gate (
    .clk(clk_core),
    .enable((|read_enable) | write_valid | ring_busy | ~core_rst_n),
    .test_enable(test_open),
    .gated_clk(ring_clk)
  );

  // the moment loop, fit unit and output formatter share one gate, opened by the staged burst of a
  // frame becoming ready and held until the last beat has left and its credit has returned
  arf_clock_gate u_loop_gate (
    .clk(clk_core),
    .enable(loop_wake | loop_busy | fit_busy_clock | out_busy | ~core_rst_n),
    .test_enable(test_open),
    .gated_clk(loop_clk)
  );

  // the stimulus pipe has no reset, and its gate stays open during a core reset to flush it
  arf_clock_gate u_stim_gate (
    .clk(clk_core),
    .enable(stim_in_valid | stim_busy | ~core_rst_n),
    .test_enable(test_open),
    .gated_clk(stim_clk)
  );

  arf_clock_gate u_fabric_gate (
    .clk(clk_fabric),
    .enable(s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | regs_busy | ~fabric_rst_n),
    .test_enable(test_open),
    .gated_clk(fabric_clk)
  );

  // core
  arf_ring_writer u_ring_writer (
    .clk(writer_clk),
    .clk_free(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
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
    .start_tick(tick),
    .start_slot(start_slot),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_region(fill_region),
    .clear_framing(clear_framing),
    .status_framing(status_framing),
    .framing_count(framing_count),
    .status_synced(status_synced),
    .busy(writer_busy)
  );

  arf_blank_seq u_blank_seq (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .stim_strobe(stim_strobe),
    .stim_region(stim_region),
    .ctrl_blank_en(ctrl_blank_en),
    .blank_len(blank_len),
    .tick_start(tick_start),
    .start_tick(tick),
    .start_slot(start_slot),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_region(fill_region),
    .query_frame_slot(mask_frame_slot),
    .query_region(mask_region),
    .query_vector(mask_vector),
    .clear_lagging(clear_lagging),
    .clear_mask_lost(clear_mask_lost),
    .status_lagging(status_lagging),
    .status_mask_lost(status_mask_lost),
    .lag_now(lag_now),
    .lag_max(lag_max)
  );

  arf_ring u_ring (
    .clk(ring_clk),
    .clk_free(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_group(read_group),
    .read_lane(read_lane),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .sample_enter(sample_enter),
    .sample_center(sample_center),
    .sample_leave(sample_leave),
    .busy(ring_busy)
  );

  arf_moment_loop #(
    .FIT_MULTIPLIERS(FIT_MULTIPLIERS)
  ) u_moment_loop (
    .clk(loop_clk),
    .clk_free(clk_core),
    .rst_n(core_rst_n),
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
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_group(read_group),
    .read_lane(read_lane),
    .read_busy(read_busy),
    .sample_enter(sample_enter),
    .sample_center(sample_center),
    .sample_leave(sample_leave),
    .ctrl_fit_en(ctrl_fit_en),
    .fabric_reset(fabric_reset),
    .credit_available(credit_available),
    .credit_take(credit_take),
    .select_valid(select_valid),
    .select_offset(select_offset),
    .emit_valid(emit_valid),
    .emit_fitted(emit_fitted),
    .emit_blanked(emit_blanked),
    .emit_offset(emit_offset),
    .emit_raw(emit_raw),
    .emit_channel(emit_channel),
    .emit_tick(emit_tick),
    .moment_0(moment_0),
    .moment_1(moment_1),
    .moment_2(moment_2),
    .moment_3(moment_3),
    .fit_busy(fit_busy),
    .weights_pending(weights_pending),
    .core_fit_idle(core_fit_idle),
    .core_bypass_ack(core_bypass_ack),
    .status_bypass(status_bypass),
    .wake(loop_wake),
    .busy(loop_busy)
  );

  arf_fit #(
    .FIT_MULTIPLIERS(FIT_MULTIPLIERS)
  ) u_fit (
    .clk(loop_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .weights(weights),
    .select_valid(select_valid),
    .select_offset(select_offset),
    .in_valid(emit_valid),
    .in_fitted(emit_fitted),
    .in_blanked(emit_blanked),
    .in_offset(emit_offset),
    .in_raw(emit_raw),
    .in_channel(emit_channel),
    .in_tick(emit_tick),
    .moment_0(moment_0),
    .moment_1(moment_1),
    .moment_2(moment_2),
    .moment_3(moment_3),
    .out_valid(beat_valid),
    .out_clean(beat_clean),
    .out_raw(beat_raw),
    .out_channel(beat_channel),
    .out_tick(beat_tick),
    .out_code(beat_code),
    .out_blanked(beat_blanked),
    .out_off_center(beat_off_center),
    .out_saturated(beat_saturated),
    .fit_busy(fit_busy),
    .weights_pending(weights_pending),
    .busy(fit_busy_clock)
  );

  arf_out_fmt #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_out_fmt (
    .clk(loop_clk),
    .clk_free(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .in_valid(beat_valid),
    .in_clean(beat_clean),
    .in_raw(beat_raw),
    .in_channel(beat_channel),
    .in_tick(beat_tick),
    .in_code(beat_code),
    .in_blanked(beat_blanked),
    .in_off_center(beat_off_center),
    .in_saturated(beat_saturated),
    .credit_take(credit_take),
    .credit_available(credit_available),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .clear_saturated(clear_saturated),
    .status_saturated(status_saturated),
    .busy(out_busy)
  );

  // stimulus bus
  arf_stim_pipe u_stim_pipe (
    .clk(stim_clk),
    .clk_free(clk_core),
    .scan_en(scan_en),
    .in_valid(stim_in_valid),
    .in_data(stim_in_data),
    .out_valid(stim_out_valid),
    .out_data(stim_out_data),
    .busy(stim_busy)
  );

  // register file
  arf_axil_regs u_axil_regs (
    .clk_fabric(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .rst_fabric_pin_n(rst_fabric_n),
    .scan_en(scan_en),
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
    .ctrl_fit_en(ctrl_fit_en),
    .ctrl_blank_en(ctrl_blank_en),
    .blank_len(blank_len),
    .weights(weights),
    .clear_framing(clear_framing),
    .clear_lagging(clear_lagging),
    .clear_mask_lost(clear_mask_lost),
    .clear_saturated(clear_saturated),
    .core_fit_idle(core_fit_idle),
    .core_bypass_ack(core_bypass_ack),
    .status_bypass(status_bypass),
    .status_synced(status_synced),
    .status_framing(status_framing),
    .status_lagging(status_lagging),
    .status_mask_lost(status_mask_lost),
    .status_saturated(status_saturated),
    .framing_count(framing_count),
    .lag_now(lag_now),
    .lag_max(lag_max),
    .tick(tick),
    .busy(regs_busy)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
