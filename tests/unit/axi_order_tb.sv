module axi_order_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_BLANK_LEN_0 = 12'h040;
  localparam int BLANK_REGIONS = 3;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int WAIT_LIMIT = 200;
  localparam int RANDOM_TRANSFERS = 3000;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic rd_ready;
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
  logic [7:0] scan_out;

  arf dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .rd_valid(1'b0),
    .rd_ready(rd_ready),
    .rd_first(1'b0),
    .rd_data(64'd0),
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

  real period_ns = 8.138;
  string case_name = "reset";
  int errors = 0;
  int edge_count = 0;
  int holds_seen = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int fresh_reads = 0;
  int same_edge = 0;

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

  task automatic fail(string message);
    errors++;
    $display("[fabric edge %0d] BENCH FAIL %s: %s", edge_count, case_name, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    $display("%0d reads and %0d writes checked, %0d writes held ahead of a read, %0d of each accepted at one edge",
             reads_checked, writes_checked, holds_seen, same_edge);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // register model
  logic [1:0] model_ctrl = 2'b11;
  logic [5:0] model_blank [BLANK_REGIONS] = '{default: 6'd16};

  function automatic bit is_blank(logic [11:0] address, output int region);
    region = int'(address[5:2]);
    return address[11:6] == 6'h01 && region < BLANK_REGIONS;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    int region;
    if (address == ADDR_CTRL)
      return {30'd0, model_ctrl};
    if (is_blank(address, region))
      return {26'd0, model_blank[region]};
    return 32'hxxxx_xxxx;
  endfunction

  // bits 31:6 of BLANK_LEN are not specified on read
  function automatic logic [31:0] read_mask(logic [11:0] address);
    return address == ADDR_CTRL ? 32'hFFFF_FFFF : 32'h0000_003F;
  endfunction

  function automatic logic [1:0] model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    int region;
    logic [5:0] length;
    if (address == ADDR_CTRL) begin
      if (strobes[0])
        model_ctrl = data[1:0];
      return OKAY;
    end
    if (is_blank(address, region)) begin
      length = strobes[0] ? data[5:0] : model_blank[region];
      if (length < 6'd2)
        return SLVERR;
      model_blank[region] = length;
      return OKAY;
    end
    return 2'bxx;
  endfunction

  // port monitor at the clk_fabric rising edge, which reads every signal as it was before the edge
  bit aw_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;
  bit bvalid_before = 1'b0;
  bit write_before = 1'b0;
  bit read_valid_before = 1'b0;
  logic [31:0] r_data;

  bit write_owed = 1'b0;
  logic [1:0] response_expected [$];
  logic [11:0] read_address_taken;
  logic [31:0] read_before;
  logic [31:0] read_after;
  bit read_outstanding = 1'b0;
  int last_write_edge [logic [11:0]];

  always @(posedge clk_fabric) begin
    edge_count++;
    aw_taken = s_axi_awvalid && s_axi_awready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    b_taken = s_axi_bvalid && s_axi_bready;
    r_taken = s_axi_rvalid && s_axi_rready;
    bvalid_before = s_axi_bvalid;
    write_before = s_axi_awvalid && s_axi_wvalid;
    read_valid_before = s_axi_arvalid;
    if (rst_fabric_n)
      check_edge();
  end

  task automatic check_edge();
    if (s_axi_awready !== s_axi_wready)
      fail($sformatf("s_axi_awready %b and s_axi_wready %b differ", s_axi_awready, s_axi_wready));
    if (s_axi_awready && s_axi_awvalid && !s_axi_wvalid)
      fail("write address taken without its data");

    // ordering rule, a write pending beside a held-off read is owed before any read
    if (ar_taken && write_owed && !aw_taken)
      fail($sformatf("read of %03h accepted ahead of the write to %03h that was pending beside it", s_axi_araddr,
                     s_axi_awaddr));
    if (aw_taken)
      write_owed = 1'b0;
    if (write_before && !aw_taken && s_axi_arvalid && !s_axi_arready && !write_owed) begin
      write_owed = 1'b1;
      holds_seen++;
    end

    // one outstanding transfer of each kind
    if (aw_taken && s_axi_bvalid && !s_axi_bready)
      fail("write accepted while the previous response waits");
    if (ar_taken && s_axi_rvalid && !s_axi_rready)
      fail("read accepted while the previous read data waits");

    // responses, in order of acceptance
    if (b_taken) begin
      if (response_expected.size() == 0) begin
        fail("write response without a write");
      end else begin
        if (s_axi_bresp !== response_expected[0])
          fail($sformatf("write response %b, expected %b", s_axi_bresp, response_expected[0]));
        void'(response_expected.pop_front());
        writes_checked++;
      end
    end
    if (r_taken) begin
      r_data = s_axi_rdata;
      if (!read_outstanding) begin
        fail("read data without a read");
      end else begin
        check_read(s_axi_rdata, s_axi_rresp);
        read_outstanding = 1'b0;
      end
    end

    // a read accepted at the edge of a write may see either value, one accepted later sees the write
    if (ar_taken) begin
      read_address_taken = s_axi_araddr;
      read_before = model_read(s_axi_araddr);
    end
    if (aw_taken) begin
      last_write_edge[s_axi_awaddr] = edge_count;
      response_expected.push_back(model_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb));
    end
    if (ar_taken) begin
      read_after = model_read(s_axi_araddr);
      read_outstanding = 1'b1;
      if (aw_taken)
        same_edge++;
      if (last_write_edge.exists(s_axi_araddr) && edge_count - last_write_edge[s_axi_araddr] <= 8)
        fresh_reads++;
    end
  endtask

  task automatic check_read(logic [31:0] data, logic [1:0] response);
    logic [31:0] mask;
    mask = read_mask(read_address_taken);
    reads_checked++;
    if (response !== OKAY)
      fail($sformatf("read of %03h answered %b", read_address_taken, response));
    else if ((data & mask) !== (read_after & mask) && (data & mask) !== (read_before & mask))
      fail($sformatf("read of %03h gave %08h, the register holds %08h", read_address_taken, data, read_after));
  endtask

  // master, driving at the clk_core falling edge after a clk_fabric rising edge
  task automatic fabric_slot();
    do @(negedge clk_core); while (clk_fabric !== 1'b1);
  endtask

  task automatic present_write(logic [11:0] address, logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic present_read(logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  task automatic write_accepted(string what);
    int waited = 0;
    do begin
      fabric_slot();
      waited++;
    end while (!aw_taken && waited < WAIT_LIMIT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!aw_taken)
      fail($sformatf("%s was never accepted", what));
  endtask

  // the second write, its response and the read, followed one fabric slot at a time
  int write_edge;
  int read_edge;
  int response_1_edge;
  int response_2_edge;
  bit data_seen;
  logic [31:0] read_data;

  task automatic directed_start(logic [11:0] address, logic [31:0] data);
    write_edge = -1;
    read_edge = -1;
    response_1_edge = -1;
    response_2_edge = -1;
    data_seen = 1'b0;
    read_data = 'x;
    present_write(address, data);
  endtask

  task automatic directed_step();
    fabric_slot();
    if (b_taken) begin
      if (response_1_edge < 0) begin
        response_1_edge = edge_count;
      end else if (write_edge >= 0 && response_2_edge < 0) begin
        response_2_edge = edge_count;
        s_axi_bready = 1'b0;
      end
    end
    if (aw_taken && write_edge < 0) begin
      write_edge = edge_count;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (ar_taken && read_edge < 0) begin
      read_edge = edge_count;
      s_axi_arvalid = 1'b0;
    end
    if (r_taken && read_edge >= 0 && !data_seen) begin
      read_data = r_data;
      data_seen = 1'b1;
      s_axi_rready = 1'b0;
    end
  endtask

  task automatic directed_finish();
    int waited = 0;
    while (!(write_edge >= 0 && read_edge >= 0 && data_seen && response_2_edge >= 0) && waited < WAIT_LIMIT) begin
      directed_step();
      waited++;
    end
    if (!(write_edge >= 0 && read_edge >= 0 && data_seen && response_2_edge >= 0))
      fail("write 2, its response or the read did not complete");
  endtask

  task automatic response_seen();
    int waited = 0;
    while (!s_axi_bvalid && waited < WAIT_LIMIT) begin
      directed_step();
      waited++;
    end
    if (!s_axi_bvalid)
      fail("write 1 got no response");
  endtask

  task automatic settle();
    repeat (6) fabric_slot();
    if (s_axi_bvalid || s_axi_rvalid || response_expected.size() != 0 || read_outstanding)
      fail("transfers left open at the end of the case");
  endtask

  // response 1 is taken at edge k, as the read appears beside the waiting write 2
  task automatic run_response_edge();
    int edge_k;
    case_name = "response edge";

    fabric_slot();
    s_axi_bready = 1'b0;
    present_write(ADDR_CTRL, 32'h2);
    write_accepted("write 1");
    directed_start(ADDR_CTRL, 32'h3);
    response_seen();
    repeat (4) directed_step();
    if (write_edge >= 0)
      fail("write 2 was accepted while response 1 was pending");

    s_axi_bready = 1'b1;
    present_read(ADDR_CTRL);
    directed_step();
    edge_k = edge_count;
    if (response_1_edge != edge_k)
      fail("response 1 was not taken at edge k");
    if (write_edge >= 0)
      fail("write 2 was accepted by edge k, so the case does not arise");
    if (read_edge >= 0)
      fail("the read was accepted at edge k, ahead of write 2");

    directed_step();
    if (bvalid_before)
      fail("a write response was pending in the cycle after edge k");
    if (!write_before || !read_valid_before)
      fail("write 2 and the read were not both pending in the cycle after edge k");
    directed_finish();

    $display("%s: response 1 at edge k, write 2 at k+%0d, read at k+%0d, read data %08h", case_name,
             write_edge - edge_k, read_edge - edge_k, read_data);
    if (write_edge < 0 || read_edge <= write_edge)
      fail($sformatf("the read was accepted at edge k+%0d, write 2 at edge k+%0d", read_edge - edge_k,
                     write_edge - edge_k));
    if (read_data !== 32'h3)
      fail($sformatf("the read of CTRL returned %08h, expected 00000003", read_data));
    settle();
  endtask

  // the read waits beside write 2 while response 1 is held
  task automatic run_response_held();
    int read_start;
    case_name = "response held";

    fabric_slot();
    s_axi_bready = 1'b0;
    present_write(ADDR_CTRL, 32'h1);
    write_accepted("write 1");
    directed_start(ADDR_CTRL, 32'h2);
    response_seen();
    directed_step();
    present_read(ADDR_CTRL);
    read_start = edge_count;
    repeat (8) directed_step();
    if (write_edge >= 0)
      fail("write 2 was accepted while response 1 was pending");
    if (read_edge >= 0)
      fail($sformatf("the read was accepted %0d edges after it was presented, ahead of write 2",
                     read_edge - read_start));

    s_axi_bready = 1'b1;
    directed_finish();
    $display("%s: write 2 at edge +%0d, read at edge +%0d after the read was presented, read data %08h", case_name,
             write_edge - read_start, read_edge - read_start, read_data);
    if (write_edge < 0 || read_edge <= write_edge)
      fail("the read was not accepted after write 2");
    if (read_data !== 32'h2)
      fail($sformatf("the read of CTRL returned %08h, expected 00000002", read_data));
    settle();
  endtask

  // random master, whose next request may wait beside an unaccepted response
  bit random_on = 1'b0;
  bit random_requests = 1'b0;
  bit write_presented = 1'b0;
  bit read_presented = 1'b0;
  int write_wait = 0;
  int read_wait = 0;
  int address_delay = 0;
  int data_delay = 0;
  int bready_left = 0;
  int rready_left = 0;
  int writes_done = 0;
  int reads_done = 0;

  always @(negedge clk_core) begin
    if (random_on && clk_fabric === 1'b1)
      random_step();
  end

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(0, 2 + BLANK_REGIONS);
    if (pick < 3)
      return ADDR_CTRL;
    return ADDR_BLANK_LEN_0 + 12'(4 * (pick - 3));
  endfunction

  task automatic choose_write();
    s_axi_awaddr = random_address();
    s_axi_wdata = $urandom;
    s_axi_wstrb = $urandom_range(0, 7) == 0 ? 4'($urandom) : 4'hf;
    if (s_axi_awaddr != ADDR_CTRL && $urandom_range(0, 7) == 0)
      s_axi_wdata[5:1] = 5'd0;
  endtask

  function automatic int random_wait();
    return $urandom_range(0, 2) == 0 ? 0 : $urandom_range(1, 6);
  endfunction

  task automatic random_step();
    if (b_taken)
      writes_done++;
    if (r_taken)
      reads_done++;

    // write address and data, with either valid sometimes late
    if (write_presented && aw_taken) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      write_presented = 1'b0;
      write_wait = random_wait();
    end
    if (write_presented) begin
      address_delay--;
      data_delay--;
      if (address_delay <= 0)
        s_axi_awvalid = 1'b1;
      if (data_delay <= 0)
        s_axi_wvalid = 1'b1;
    end else if (write_wait > 0) begin
      write_wait--;
    end else if (random_requests) begin
      choose_write();
      address_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
      data_delay = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
      s_axi_awvalid = address_delay == 0;
      s_axi_wvalid = data_delay == 0;
      write_presented = 1'b1;
    end

    // read address
    if (read_presented && ar_taken) begin
      s_axi_arvalid = 1'b0;
      read_presented = 1'b0;
      read_wait = random_wait();
    end
    if (!read_presented) begin
      if (read_wait > 0) begin
        read_wait--;
      end else if (random_requests) begin
        s_axi_araddr = random_address();
        s_axi_arvalid = 1'b1;
        read_presented = 1'b1;
      end
    end

    // response readies in random stretches
    if (bready_left > 0) begin
      bready_left--;
    end else begin
      s_axi_bready = ~s_axi_bready;
      bready_left = s_axi_bready ? $urandom_range(0, 4) : $urandom_range(0, 8);
    end
    if (rready_left > 0) begin
      rready_left--;
    end else begin
      s_axi_rready = ~s_axi_rready;
      rready_left = s_axi_rready ? $urandom_range(0, 4) : $urandom_range(0, 6);
    end
  endtask

  task automatic run_random();
    int holds_before;
    int fresh_before;
    int waited = 0;
    case_name = "random";
    holds_before = holds_seen;
    fresh_before = fresh_reads;
    fabric_slot();
    random_on = 1'b1;
    random_requests = 1'b1;
    while (writes_done + reads_done < RANDOM_TRANSFERS && waited < 40 * RANDOM_TRANSFERS) begin
      fabric_slot();
      waited++;
    end

    // let the presented requests finish, then drain the responses
    random_requests = 1'b0;
    while ((write_presented || read_presented) && waited < 41 * RANDOM_TRANSFERS) begin
      fabric_slot();
      waited++;
    end
    random_on = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (8) fabric_slot();
    $display("random: %0d writes, %0d reads, %0d writes held ahead of a read, %0d reads within 8 edges of a write",
             writes_done, reads_done, holds_seen - holds_before, fresh_reads - fresh_before);
    if (writes_done + reads_done < RANDOM_TRANSFERS)
      fail("the random run did not complete its transfers");
    if (holds_seen - holds_before < 20)
      fail("too few writes pending beside a held-off read to judge the ordering");
    if (fresh_reads - fresh_before < 20)
      fail("too few reads close behind a write to their register to judge the read data");
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    settle();
  endtask

  initial begin
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (16) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (8) @(posedge clk_fabric);

    run_response_edge();
    run_response_held();
    run_random();
    finish_run();
  end

  initial begin
    #5ms;
    fail("watchdog");
    finish_run();
  end

endmodule
