--- a/rtl/arf.sv
+++ b/rtl/arf.sv
@@ -63,6 +63,7 @@
   logic            clear_framing;
   logic            clear_lagging;
   logic            clear_mask_lost;
+  logic            clear_saturated;
   logic            core_fit_idle;
   logic            core_bypass_ack;
   logic            status_bypass;
@@ -70,6 +71,7 @@
   logic            status_framing;
   logic            status_lagging;
   logic            status_mask_lost;
+  logic            status_saturated;
   logic [15:0]     framing_count;
   logic [4:0]      lag_now;
   logic [4:0]      lag_max;
@@ -329,7 +331,9 @@
     .credit_available(credit_available),
     .out_valid(out_valid),
     .out_ready(out_ready),
-    .out_data(out_data)
+    .out_data(out_data),
+    .clear_saturated(clear_saturated),
+    .status_saturated(status_saturated)
   );
 
   // stimulus bus
@@ -372,6 +376,7 @@
     .clear_framing(clear_framing),
     .clear_lagging(clear_lagging),
     .clear_mask_lost(clear_mask_lost),
+    .clear_saturated(clear_saturated),
     .core_fit_idle(core_fit_idle),
     .core_bypass_ack(core_bypass_ack),
     .status_bypass(status_bypass),
@@ -379,6 +384,7 @@
     .status_framing(status_framing),
     .status_lagging(status_lagging),
     .status_mask_lost(status_mask_lost),
+    .status_saturated(status_saturated),
     .framing_count(framing_count),
     .lag_now(lag_now),
     .lag_max(lag_max),
--- a/rtl/arf_axil_regs.sv
+++ b/rtl/arf_axil_regs.sv
@@ -29,6 +29,7 @@
   output logic          clear_framing,
   output logic          clear_lagging,
   output logic          clear_mask_lost,
+  output logic          clear_saturated,
 
   input  logic          core_fit_idle,
   input  logic          core_bypass_ack,
@@ -37,6 +38,7 @@
   input  logic          status_framing,
   input  logic          status_lagging,
   input  logic          status_mask_lost,
+  input  logic          status_saturated,
   input  logic [15:0]   framing_count,
   input  logic [4:0]    lag_now,
   input  logic [4:0]    lag_max,
@@ -48,7 +50,7 @@
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
   localparam logic [1:0]  RESP_DECERR = 2'b11;
-  localparam logic [31:0] ID_VALUE = 32'h4152_4631;
+  localparam logic [31:0] ID_VALUE = 32'h4152_4632;
   localparam logic [1:0]  CTRL_DEFAULT = 2'b11;
   localparam logic [5:0]  BLANK_LEN_DEFAULT = 6'd16;
 
@@ -208,10 +210,12 @@
       clear_framing <= 1'b0;
       clear_lagging <= 1'b0;
       clear_mask_lost <= 1'b0;
+      clear_saturated <= 1'b0;
     end else begin
       clear_framing <= status_clear & write_data_q[8];
       clear_lagging <= status_clear & write_data_q[9];
       clear_mask_lost <= status_clear & write_data_q[10];
+      clear_saturated <= status_clear & write_data_q[11];
     end
   end
 
@@ -346,7 +350,7 @@
       case (read_address_q)
         WORD_ID: read_word = ID_VALUE;
         WORD_CTRL: read_word = {30'd0, ctrl_blank_en, ctrl_fit_en};
-        WORD_STATUS: read_word = {21'd0, status_mask_lost, status_lagging, status_framing, 5'd0, status_synced, status_bypass, table_open};
+        WORD_STATUS: read_word = {20'd0, status_saturated, status_mask_lost, status_lagging, status_framing, 5'd0, status_synced, status_bypass, table_open};
         WORD_FRAMING_COUNT: read_word = {16'd0, framing_count};
         WORD_LAG: read_word = {19'd0, lag_max, 3'd0, lag_now};
         WORD_TICK: read_word = {16'd0, tick};
--- a/rtl/arf_out_fmt.sv
+++ b/rtl/arf_out_fmt.sv
@@ -20,7 +20,10 @@
 
   output logic        out_valid,
   input  logic        out_ready,
-  output logic [63:0] out_data
+  output logic [63:0] out_data,
+
+  input  logic        clear_saturated,
+  output logic        status_saturated
 );
 
   // pointers and counts are four bits, which holds a depth of up to 15
@@ -40,6 +43,8 @@
   logic                    return_q;
   logic [COUNT_BITS-1:0]   owed_q;
   logic [COUNT_BITS-1:0]   owed_next;
+  logic                    saturated_q;
+  logic                    clear_saturated_seen_q;
 
   // beat tagging
   assign beat = {in_saturated, in_off_center, in_blanked, in_code, in_tick, in_channel, in_raw, in_clean};
@@ -126,6 +131,20 @@
     end
   end
 
+  // saturated beat status
+  // the clear request is a one-cycle pulse on clk_fabric, so it is taken on its first core cycle only
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_q <= 1'b0;
+      clear_saturated_seen_q <= 1'b0;
+    end else begin
+      clear_saturated_seen_q <= clear_saturated;
+      saturated_q <= (out_valid_q & out_ready & out_data_q[63]) | (saturated_q & ~(clear_saturated & ~clear_saturated_seen_q));
+    end
+  end
+
+  assign status_saturated = saturated_q;
+
 `ifndef SYNTHESIS
   // assertions judge nothing before the first reset, because the power-up state is arbitrary
   logic reset_seen = 1'b0;
--- a/tb/arf_tb.sv
+++ b/tb/arf_tb.sv
@@ -64,7 +64,7 @@
   localparam logic [11:0] ADDR_FRAMING = 12'h00C;
   localparam logic [11:0] ADDR_LAG = 12'h010;
   localparam logic [11:0] ADDR_TICK = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4152_4631;
+  localparam logic [31:0] ID_VALUE = 32'h4152_4632;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
@@ -76,6 +76,7 @@
   localparam int STATUS_FRAMING = 8;
   localparam int STATUS_LAGGING = 9;
   localparam int STATUS_MASK_LOST = 10;
+  localparam int STATUS_SATURATED = 11;
 
   // ports
   logic clk_core = 1'b0;
@@ -352,6 +353,19 @@
   bit window_lagging = 1'b0;
   bit window_mask_lost = 1'b0;
 
+  // saturated flag, from the beats taken and the W1C responses
+  bit saturated_known = 1'b0;
+  bit saturated_flag = 1'b0;
+  int saturated_beats = 0;
+  bit saturated_clear_open = 1'b0;
+  longint saturated_clear_cycle = -1;
+  bit bvalid_seen = 1'b0;
+  bit window_saturated_low = 1'b0;
+  bit window_saturated_high = 1'b0;
+  bit hold_saturated = 1'b0;
+  bit ready_override = 1'b0;
+  longint response_latency = -1;
+
   // scoreboard
   int sb_index = 0;
   int sb_frame = 0;
@@ -458,8 +472,22 @@
       drive_readout();
 
     drive_strobe();
-    drive_ready();
+    if (!ready_override) begin
+      drive_ready();
+      if (hold_saturated && out_valid === 1'b1 && out_data[63] === 1'b1) begin
+        out_ready = 1'b0;
+        ready_override = 1'b1;
+        hold_saturated = 1'b0;
+      end
+    end
     drive_stim();
+
+    // a W1C of SATURATED acts one clk_core period after the edge at which bvalid rises
+    if (s_axi_bvalid === 1'b1 && !bvalid_seen && saturated_clear_open) begin
+      saturated_clear_cycle = cycle + 1;
+      saturated_clear_open = 1'b0;
+    end
+    bvalid_seen = s_axi_bvalid === 1'b1;
   end
 
   function automatic int next_writer_tick();
@@ -659,6 +687,8 @@
       armed = 1'b1;
       reset_core_trackers();
       rd_accepted = 1'b0;
+      saturated_flag = 1'b0;
+      saturated_known = 1'b1;
     end else if (armed) begin
       if (core_release_edges < SYNC_EDGES) begin
         core_release_edges++;
@@ -669,10 +699,24 @@
       end
       rd_accepted = rd_valid && rd_ready === 1'b1;
       track_core();
+      track_saturated();
       check_output();
     end
+    window_saturated_low |= !saturated_flag;
+    window_saturated_high |= saturated_flag;
   end
 
+  task automatic track_saturated();
+    bit taken;
+    taken = out_valid === 1'b1 && out_ready && out_data[63] === 1'b1;
+    if (taken)
+      saturated_beats++;
+    if (cycle == saturated_clear_cycle)
+      saturated_flag = taken;
+    else
+      saturated_flag |= taken;
+  endtask
+
   task automatic check_stim_bus();
     if (s3_known && stim_out_valid !== s3_valid)
       fail($sformatf("stim_out_valid is %b, stim_in_valid three cycles earlier was %b", stim_out_valid, s3_valid));
@@ -973,6 +1017,7 @@
   always @(posedge clk_fabric) begin
     if (!rst_fabric_n) begin
       fabric_release_edges = 0;
+      saturated_clear_open = 1'b0;
       if (fabric_armed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
         fail("an AXI ready is high during the fabric reset");
       if (fabric_armed && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
@@ -1013,6 +1058,8 @@
       if (write_open)
         fail("second write accepted while a write response is outstanding");
       write_open = 1'b1;
+      saturated_clear_open = s_axi_awaddr[11:2] == ADDR_STATUS[11:2] && s_axi_wdata[STATUS_SATURATED]
+                             && s_axi_wstrb[1];
     end
     if (ar_taken) begin
       if (read_open)
@@ -1203,7 +1250,28 @@
 
   // status reads checked against the trackers over the read's own window
   task automatic read_status(output logic [31:0] value);
+    open_saturated_window();
+    axi_read_value(ADDR_STATUS, value);
+    if (saturated_known && !(value[STATUS_SATURATED] === 1'b1 && window_saturated_high)
+        && !(value[STATUS_SATURATED] === 1'b0 && window_saturated_low))
+      fail($sformatf("STATUS %08h, SATURATED is %0b by the beats taken (%0d saturated)", value, saturated_flag,
+                     saturated_beats));
+  endtask
+
+  task automatic open_saturated_window();
+    window_saturated_low = !saturated_flag;
+    window_saturated_high = saturated_flag;
+  endtask
+
+  task automatic expect_saturated(bit level, string when);
+    logic [31:0] value;
+    open_saturated_window();
     axi_read_value(ADDR_STATUS, value);
+    if (!saturated_known || (level ? window_saturated_low : window_saturated_high))
+      fail($sformatf("SATURATED %s cannot be checked, the beats taken do not give %0b", when, level));
+    else if (value[STATUS_SATURATED] !== level)
+      fail($sformatf("SATURATED reads %b %s, expected %0b (STATUS %08h)", value[STATUS_SATURATED], when, level,
+                     value));
   endtask
 
   task automatic check_lag_register();
@@ -1232,7 +1300,8 @@
     axi_write(ADDR_STATUS, 32'd1 << bit_index);
     read_status(value);
     if (value[bit_index] && !(bit_index == STATUS_LAGGING && window_lagging)
-        && !(bit_index == STATUS_MASK_LOST && window_mask_lost))
+        && !(bit_index == STATUS_MASK_LOST && window_mask_lost)
+        && !(bit_index == STATUS_SATURATED && window_saturated_high))
       fail($sformatf("STATUS bit %0d still set after writing 1 to clear it (%08h)", bit_index, value));
   endtask
 
@@ -1612,13 +1681,20 @@
     axi_write(weight_addr(0, 0), 32'h0, SLVERR);
     release_hold();
 
+    // SATURATED cleared against a saturated beat
+    clear_against_beat(1'b1);
+    clear_against_beat(1'b0);
+
     wait_drained();
     final_checks();
     axi_read(ADDR_FRAMING, param(P_FRAMING_COUNT));
     read_status(value);
     if (value[STATUS_FRAMING] !== 1'b1 || value[STATUS_SYNCED] !== 1'b1)
       fail($sformatf("STATUS %08h at the end of the stream", value));
+    expect_saturated(1'b1, "after the stream");
     clear_status_bit(STATUS_FRAMING);
+    expect_saturated(1'b1, "after FRAMING was cleared");
+    clear_status_bit(STATUS_SATURATED);
     axi_read(ADDR_FRAMING, param(P_FRAMING_COUNT));
     check_tick_register();
     check_lag_register();
@@ -1671,6 +1747,72 @@
     axi_write(length_addr(11), 32'd16);
   endtask
 
+  // hold a saturated beat and hand it over at the edge where the W1C acts, or one edge earlier,
+  // which is placed by the response latency that the first call measures
+  task automatic clear_against_beat(bit at_clear_edge);
+    longint accepted;
+    longint response;
+    longint taken;
+    int beats_before;
+    accepted = -1;
+    response = -1;
+    taken = -1;
+    hold_saturated = 1'b1;
+    while (!ready_override)
+      @(posedge clk_core);
+    beats_before = saturated_beats;
+
+    fabric_slot();
+    s_axi_awaddr = ADDR_STATUS;
+    s_axi_wdata = 32'd1 << STATUS_SATURATED;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    for (int waited = 0; waited < 400 && (taken < 0 || response < 0 || cycle <= taken); waited++) begin
+      @(negedge clk_core);
+      if (cycle == taken)
+        out_ready = 1'b0;
+      if (accepted >= 0 && cycle >= accepted) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+      if (accepted < 0 && s_axi_awvalid && clk_fabric === 1'b0 && s_axi_awready === 1'b1)
+        accepted = cycle + 1;
+      if (response < 0 && s_axi_bvalid === 1'b1) begin
+        response = cycle;
+        if (s_axi_bresp !== OKAY)
+          fail($sformatf("W1C of SATURATED answered %b", s_axi_bresp));
+      end
+      if (taken < 0 && at_clear_edge && response >= 0) begin
+        out_ready = 1'b1;
+        taken = cycle + 1;
+      end
+      if (taken < 0 && !at_clear_edge && accepted >= 0 && cycle + 1 == accepted + response_latency) begin
+        out_ready = 1'b1;
+        taken = cycle + 1;
+      end
+    end
+    @(negedge clk_core);
+    s_axi_bready = 1'b0;
+    if (taken < 0 || response < 0)
+      fail("W1C of SATURATED not answered");
+    if (verbose)
+      $display("[%0d] W1C of SATURATED accepted at %0d, response at %0d, saturated beat taken at %0d", cycle,
+               accepted, response, taken);
+
+    if (at_clear_edge)
+      response_latency = response - accepted;
+    else if (response != taken)
+      fail($sformatf("write response %0d cycles after the write, %0d in the earlier write", response - accepted,
+                     response_latency));
+    if (saturated_beats != beats_before + 1)
+      fail($sformatf("%0d saturated beats taken at the W1C, expected one", saturated_beats - beats_before));
+    expect_saturated(at_clear_edge, at_clear_edge ? "after a W1C whose clear met a saturated beat"
+                                                  : "after a W1C one edge after a saturated beat");
+    ready_override = 1'b0;
+  endtask
+
   bit background_run = 1'b0;
   bit background_busy = 1'b0;
 
@@ -1708,6 +1850,8 @@
     repeat (param(P_RESET_WAIT)) @(posedge clk_core);
     if (out_ready !== 1'b0 || out_valid !== 1'b1)
       fail($sformatf("no beat held at the core reset (out_valid %b, out_ready %b)", out_valid, out_ready));
+    if (!saturated_flag)
+      fail("no saturated beat taken before the core reset");
     @(negedge clk_core);
     stim_override = 1'b1;
     stim_in_valid = 1'b1;
@@ -1725,6 +1869,7 @@
     read_status(value);
     if (value[STATUS_SYNCED] !== 1'b1)
       fail($sformatf("STATUS %08h after the stream", value));
+    expect_saturated(1'b0, "after a core reset in mid-burst");
     check_tick_register();
 
     // long core reset: core fields read as reset values, registers kept
@@ -1840,6 +1985,9 @@
   endtask
 
   task automatic run_both_resets();
+    logic [31:0] value;
+    logic [1:0] resp;
+
     // no reset yet: the design starts from whatever state it powers up in
     stim_enable = 1'b1;
     repeat (40) @(posedge clk_core);
@@ -1867,6 +2015,24 @@
     start_readout();
     wait_drained();
     final_checks();
+
+    // SATURATED kept by a fabric reset alone, then cleared by a core reset
+    expect_saturated(1'b1, "after the stream");
+    fabric_reset_assert();
+    repeat (FABRIC_RESET_MIN) @(posedge clk_fabric);
+    fabric_reset_release();
+    axi_read_now(ADDR_STATUS, value, resp);
+    if (resp !== OKAY || value[STATUS_SATURATED] !== 1'b1)
+      fail($sformatf("first read after a fabric reset alone: STATUS %08h, response %b", value, resp));
+    @(posedge clk_core);
+    core_reset_request = 40;
+    @(negedge rst_core_n);
+    @(negedge clk_core);
+    expect_saturated(1'b0, "during a core reset");
+    if (rst_core_n !== 1'b0)
+      fail("core reset ended before the read finished");
+    @(posedge rst_core_n);
+    expect_saturated(1'b0, "after a core reset");
   endtask
 
   task automatic run_stim_bus();
