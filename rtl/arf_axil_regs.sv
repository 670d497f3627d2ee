module arf_axil_regs (
  input  logic          clk_fabric,
  input  logic          fabric_rst_n,
  input  logic          rst_fabric_pin_n,
  input  logic          scan_en,

  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  output logic          ctrl_fit_en,
  output logic          ctrl_blank_en,
  output logic [95:0]   blank_len,
  output logic [1151:0] weights,
  output logic          clear_framing,
  output logic          clear_lagging,
  output logic          clear_mask_lost,
  output logic          clear_saturated,

  input  logic          core_fit_idle,
  input  logic          core_bypass_ack,
  input  logic          status_bypass,
  input  logic          status_synced,
  input  logic          status_framing,
  input  logic          status_lagging,
  input  logic          status_mask_lost,
  input  logic          status_saturated,
  input  logic [15:0]   framing_count,
  input  logic [4:0]    lag_now,
  input  logic [4:0]    lag_max,
  input  logic [15:0]   tick,

  output logic          busy
);

  `include "arf_weight_defaults.svh"

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4152_4632;
  localparam logic [1:0]  CTRL_DEFAULT = 2'b11;
  localparam logic [5:0]  BLANK_LEN_DEFAULT = 6'd16;

  // word addresses (byte address bits 11:2)
  localparam logic [9:0]  WORD_ID = 10'h000;
  localparam logic [9:0]  WORD_CTRL = 10'h001;
  localparam logic [9:0]  WORD_STATUS = 10'h002;
  localparam logic [9:0]  WORD_FRAMING_COUNT = 10'h003;
  localparam logic [9:0]  WORD_LAG = 10'h004;
  localparam logic [9:0]  WORD_TICK = 10'h005;
  localparam logic [5:0]  WORD_BLANK_LEN = 6'h01;
  localparam logic [3:0]  WORD_WEIGHT = 4'h1;

  logic        table_open;
  logic        clear_request_n;
  logic        load_defaults;

  logic        write_pending;
  logic        write_accept;
  logic        write_ready_q;
  logic        write_commit_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        write_capture_clk;
  logic [9:0]  write_address_q;
  logic [17:0] write_data_q;
  logic [2:0]  write_strobe_q;

  logic        write_is_ctrl;
  logic        write_is_status;
  logic        write_is_read_only;
  logic        write_is_blank;
  logic        write_is_weight;
  logic        blank_refused;
  logic [1:0]  write_response;
  logic        ctrl_load;
  logic        ctrl_clk;
  logic        status_clear;
  logic        blank_write;
  logic        weight_write;
  logic [15:0] blank_load;
  logic [63:0] weight_load;

  logic        read_accept;
  logic        read_ready_q;
  logic        read_fetch_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic        read_address_clk;
  logic [9:0]  read_address_q;
  logic        read_data_clk;
  logic [31:0] read_data_q;
  logic        read_is_weight;
  logic        read_is_blank;
  logic [17:0] read_weight;
  logic [31:0] read_weight_word;
  logic [5:0]  read_blank_len;
  logic [31:0] read_word;
  logic [1:0]  read_response;

  assign table_open = ~ctrl_fit_en & core_fit_idle;

  // fabric reset clear request
  // built from the raw pin to release on the same edge as fabric_rst_n, and never load defaults
  // once the slave can take a write
  arf_sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_clear_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_pin_n),
    .d(1'b1),
    .q(clear_request_n)
  );

  assign load_defaults = ~clear_request_n & core_bypass_ack;

  // write handshake
  // ready is raised for one cycle after both valids are seen, which keeps AW and W together
  assign write_pending = s_axi_awvalid & s_axi_wvalid;
  assign write_accept = write_ready_q & write_pending;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      write_ready_q <= 1'b0;
      write_commit_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      write_ready_q <= write_pending & ~write_ready_q & ~write_commit_q & ~bvalid_q;
      write_commit_q <= write_accept;
      if (write_commit_q) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_response;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;

  // write capture
  arf_clock_gate u_write_capture_gate (
    .clk(clk_fabric),
    .enable(write_ready_q),
    .test_enable(scan_en),
    .gated_clk(write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_address_q <= s_axi_awaddr[11:2];
    write_data_q <= s_axi_wdata[17:0];
    write_strobe_q <= s_axi_wstrb[2:0];
  end

  // write decode and response
  assign write_is_ctrl = write_address_q == WORD_CTRL;
  assign write_is_status = write_address_q == WORD_STATUS;
  assign write_is_read_only = write_address_q == WORD_ID
                            | write_address_q == WORD_FRAMING_COUNT
                            | write_address_q == WORD_LAG
                            | write_address_q == WORD_TICK;
  assign write_is_blank = write_address_q[9:4] == WORD_BLANK_LEN;
  assign write_is_weight = write_address_q[9:6] == WORD_WEIGHT;

  // a write without byte 0 keeps the stored length, which is always 2 or more
  assign blank_refused = write_strobe_q[0] & (write_data_q[5:1] == 5'd0);

  always_comb begin
    if (write_is_weight) begin
      write_response = table_open ? RESP_OKAY : RESP_SLVERR;
    end else if (write_is_blank) begin
      write_response = blank_refused ? RESP_SLVERR : RESP_OKAY;
    end else if (write_is_ctrl | write_is_status) begin
      write_response = RESP_OKAY;
    end else if (write_is_read_only) begin
      write_response = RESP_SLVERR;
    end else begin
      write_response = RESP_DECERR;
    end
  end

  assign ctrl_load = write_commit_q & write_is_ctrl & write_strobe_q[0];
  assign status_clear = write_commit_q & write_is_status & write_strobe_q[1];

  assign blank_write = write_commit_q & write_is_blank & write_strobe_q[0] & ~blank_refused;
  assign weight_write = write_commit_q & write_is_weight & table_open;
  assign blank_load = blank_write ? 16'd1 << write_address_q[3:0] : 16'd0;
  assign weight_load = weight_write ? 64'd1 << write_address_q[5:0] : 64'd0;

  // status clear pulses
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      clear_framing <= 1'b0;
      clear_lagging <= 1'b0;
      clear_mask_lost <= 1'b0;
      clear_saturated <= 1'b0;
    end else begin
      clear_framing <= status_clear & write_data_q[8];
      clear_lagging <= status_clear & write_data_q[9];
      clear_mask_lost <= status_clear & write_data_q[10];
      clear_saturated <= status_clear & write_data_q[11];
    end
  end

  // control register
  arf_clock_gate u_ctrl_gate (
    .clk(clk_fabric),
    .enable(ctrl_load | load_defaults),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (load_defaults) begin
      {ctrl_blank_en, ctrl_fit_en} <= CTRL_DEFAULT;
    end else begin
      {ctrl_blank_en, ctrl_fit_en} <= write_data_q[1:0];
    end
  end

  // blank lengths
  for (genvar region = 0; region < 16; region++) begin : g_blank_len
    logic       blank_clk;
    logic [5:0] length_q;

    arf_clock_gate u_gate (
      .clk(clk_fabric),
      .enable(blank_load[region] | load_defaults),
      .test_enable(scan_en),
      .gated_clk(blank_clk)
    );

    always_ff @(posedge blank_clk) begin
      if (load_defaults) begin
        length_q <= BLANK_LEN_DEFAULT;
      end else begin
        length_q <= write_data_q[5:0];
      end
    end

    assign blank_len[6*region +: 6] = length_q;
  end

  // weight table
  // one gate per byte lane, so that strobes need no merge mux in front of the flops
  for (genvar index = 0; index < 64; index++) begin : g_weight
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      localparam int LOW = 8 * lane;
      localparam int WIDTH = (lane == 2) ? 2 : 8;
      localparam int BASE = 18 * index + LOW;

      logic             lane_clk;
      logic [WIDTH-1:0] lane_q;

      arf_clock_gate u_gate (
        .clk(clk_fabric),
        .enable((weight_load[index] & write_strobe_q[lane]) | load_defaults),
        .test_enable(scan_en),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (load_defaults) begin
          lane_q <= WEIGHT_DEFAULTS[BASE +: WIDTH];
        end else begin
          lane_q <= write_data_q[LOW +: WIDTH];
        end
      end

      assign weights[BASE +: WIDTH] = lane_q;
    end
  end

  // read handshake
  // a read waits while a write is pending, also one that waits for the previous write's response, and
  // while a write is in progress, and so returns the register after the write
  assign read_accept = read_ready_q & s_axi_arvalid;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      read_ready_q <= 1'b0;
      read_fetch_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      read_ready_q <= s_axi_arvalid
                    & ~read_ready_q
                    & ~read_fetch_q
                    & ~rvalid_q
                    & ~write_ready_q
                    & ~write_commit_q
                    & ~write_pending;
      read_fetch_q <= read_accept;
      if (read_fetch_q) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_response;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;

  // read address
  arf_clock_gate u_read_address_gate (
    .clk(clk_fabric),
    .enable(read_ready_q),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address_q <= s_axi_araddr[11:2];
  end

  // read mux
  assign read_is_weight = read_address_q[9:6] == WORD_WEIGHT;
  assign read_is_blank = read_address_q[9:4] == WORD_BLANK_LEN;
  assign read_weight = weights[18*read_address_q[5:0] +: 18];
  assign read_weight_word = {{14{read_weight[17]}}, read_weight};
  assign read_blank_len = blank_len[6*read_address_q[3:0] +: 6];

  always_comb begin
    read_word = 32'd0;
    read_response = RESP_OKAY;
    if (read_is_weight) begin
      read_word = read_weight_word;
    end else if (read_is_blank) begin
      read_word = {26'd0, read_blank_len};
    end else begin
      case (read_address_q)
        WORD_ID: read_word = ID_VALUE;
        WORD_CTRL: read_word = {30'd0, ctrl_blank_en, ctrl_fit_en};
        WORD_STATUS: read_word = {20'd0, status_saturated, status_mask_lost, status_lagging, status_framing, 5'd0, status_synced, status_bypass, table_open};
        WORD_FRAMING_COUNT: read_word = {16'd0, framing_count};
        WORD_LAG: read_word = {19'd0, lag_max, 3'd0, lag_now};
        WORD_TICK: read_word = {16'd0, tick};
        default: read_response = RESP_DECERR;
      endcase
    end
  end

  // read data register
  arf_clock_gate u_read_data_gate (
    .clk(clk_fabric),
    .enable(read_fetch_q),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= read_word;
  end

  assign s_axi_rdata = read_data_q;

  // the fabric clock runs for an open transaction, a clear pulse to the core, and from a fabric reset
  // until its clear request has released; the port valids open it from outside
  assign busy = write_ready_q | write_commit_q | bvalid_q
              | read_ready_q | read_fetch_q | rvalid_q
              | clear_framing | clear_lagging | clear_mask_lost | clear_saturated
              | ~clear_request_n;

endmodule
