module arf_ring (
  input  logic            clk,
  input  logic            clk_free,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_open,

  input  logic [2:0]      read_enable,
  input  logic [2:0][2:0] read_bank,
  input  logic [2:0][2:0] read_row,
  input  logic [5:0]      read_group,
  input  logic [1:0]      read_lane,

  input  logic            write_valid,
  input  logic [2:0]      write_bank,
  input  logic [8:0]      write_address,
  input  logic [63:0]     write_data,

  output logic [15:0]     sample_enter,
  output logic [15:0]     sample_center,
  output logic [15:0]     sample_leave,
  output logic            busy
);

  logic [5:0]       bank_request;
  logic [5:0]       bank_write;
  logic [8:0]       bank_address [6];
  logic [63:0]      bank_read_data [6];
  logic [15:0]      bank_sample [6];

  logic [2:0][2:0]  select_bank_0_q;
  logic [2:0][2:0]  select_bank_1_q;
  logic [2:0][2:0]  select_bank_2_q;
  logic [1:0]       select_lane_0_q;
  logic [1:0]       select_lane_1_q;
  logic [1:0]       select_lane_2_q;
  logic [15:0]      sample_q [3];
  logic [5:0]       bank_busy;
  logic [2:0]       read_pending_q;
  logic [2:0]       select_clk;
  logic             sample_clk;

  // bank ports
  for (genvar bank = 0; bank < 6; bank++) begin : g_port
    logic       write_hit;
    logic [2:0] read_hit;

    assign write_hit = write_valid & (write_bank == bank);

    for (genvar stream = 0; stream < 3; stream++) begin : g_stream
      assign read_hit[stream] = read_enable[stream] & (read_bank[stream] == bank);
    end

    assign bank_request[bank] = write_hit | (|read_hit);
    assign bank_write[bank] = write_hit;

    always_comb begin
      if (write_hit) begin
        bank_address[bank] = write_address;
      end else if (read_hit[0]) begin
        bank_address[bank] = {read_row[0], read_group};
      end else if (read_hit[1]) begin
        bank_address[bank] = {read_row[1], read_group};
      end else begin
        bank_address[bank] = {read_row[2], read_group};
      end
    end
  end

  arf_sram_512x64 u_bank_0 (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(bank_request[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(bank_read_data[0]),
    .busy(bank_busy[0])
  );

  arf_sram_512x64 u_bank_1 (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(bank_request[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(bank_read_data[1]),
    .busy(bank_busy[1])
  );

  arf_sram_512x64 u_bank_2 (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(bank_request[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data),
    .read_data(bank_read_data[2]),
    .busy(bank_busy[2])
  );

  arf_sram_512x64 u_bank_3 (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(bank_request[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data),
    .read_data(bank_read_data[3]),
    .busy(bank_busy[3])
  );

  arf_sram_512x64 u_bank_4 (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(bank_request[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(write_data),
    .read_data(bank_read_data[4]),
    .busy(bank_busy[4])
  );

  arf_sram_512x64 u_bank_5 (
    .clk(clk),
    .clk_free(clk_free),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_open(test_open),
    .request(bank_request[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(write_data),
    .read_data(bank_read_data[5]),
    .busy(bank_busy[5])
  );

  // reads in flight, one bit for each cycle from the request to the sample registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= 3'd0;
    end else begin
      read_pending_q <= {read_pending_q[1:0], |read_enable};
    end
  end

  assign busy = (|read_pending_q) | (|bank_busy);

  // stream selects follow the request to the cycle after the capture
  // each stage loads only behind a read, and a sample of a stream that was not read is never used
  arf_clock_gate u_select_gate (
    .clk(clk),
    .enable(|read_enable),
    .test_enable(test_open),
    .gated_clk(select_clk[0])
  );

  always_ff @(posedge select_clk[0]) begin
    select_bank_0_q <= read_bank;
    select_lane_0_q <= read_lane;
  end

  arf_clock_gate u_select_1_gate (
    .clk(clk),
    .enable(read_pending_q[0]),
    .test_enable(test_open),
    .gated_clk(select_clk[1])
  );

  always_ff @(posedge select_clk[1]) begin
    select_bank_1_q <= select_bank_0_q;
    select_lane_1_q <= select_lane_0_q;
  end

  arf_clock_gate u_select_2_gate (
    .clk(clk),
    .enable(read_pending_q[1]),
    .test_enable(test_open),
    .gated_clk(select_clk[2])
  );

  always_ff @(posedge select_clk[2]) begin
    select_bank_2_q <= select_bank_1_q;
    select_lane_2_q <= select_lane_1_q;
  end

  // lane, then stream selection
  for (genvar bank = 0; bank < 6; bank++) begin : g_lane
    assign bank_sample[bank] = bank_read_data[bank][16*select_lane_2_q +: 16];
  end

  arf_clock_gate u_sample_gate (
    .clk(clk),
    .enable(read_pending_q[2]),
    .test_enable(test_open),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int stream = 0; stream < 3; stream++) begin
      sample_q[stream] <= bank_sample[select_bank_2_q[stream]];
    end
  end

  assign sample_enter = sample_q[0];
  assign sample_center = sample_q[1];
  assign sample_leave = sample_q[2];

endmodule
