module arf_fit #(
  parameter int FIT_MULTIPLIERS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [1151:0] weights,

  input  logic          select_valid,
  input  logic [4:0]    select_offset,

  input  logic          in_valid,
  input  logic          in_fitted,
  input  logic          in_blanked,
  input  logic [4:0]    in_offset,
  input  logic [15:0]   in_raw,
  input  logic [7:0]    in_channel,
  input  logic [15:0]   in_tick,
  input  logic [20:0]   moment_0,
  input  logic [23:0]   moment_1,
  input  logic [27:0]   moment_2,
  input  logic [30:0]   moment_3,

  output logic          out_valid,
  output logic [15:0]   out_clean,
  output logic [15:0]   out_raw,
  output logic [7:0]    out_channel,
  output logic [15:0]   out_tick,
  output logic [4:0]    out_code,
  output logic          out_blanked,
  output logic          out_off_center,
  output logic          out_saturated,

  output logic          fit_busy,
  output logic          weights_pending,
  output logic          busy
);

  // the multiplier pass adds a cycle when two multipliers share the four columns
  localparam int PASSES = 4 / FIT_MULTIPLIERS;
  localparam int STAGES = 2 + PASSES;
  localparam int SUM_BITS = 52;
  localparam int TOTAL_SUM_BITS = (FIT_MULTIPLIERS == 4) ? SUM_BITS - 1 : SUM_BITS;
  localparam logic [SUM_BITS-1:0] TOTAL_SUM_ONES = (FIT_MULTIPLIERS == 4) ? SUM_BITS'(1) << (SUM_BITS - 1) : '0;
  localparam logic [4:0] UNFITTED_CODE = 5'b10000;

  function automatic int alignment(int order);
    case (order)
      0: return 9;
      1: return 6;
      2: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int moment_bits(int order);
    case (order)
      0: return 21;
      1: return 24;
      2: return 28;
      default: return 31;
    endcase
  endfunction

  // a column's partial products add up to less than 2^(moment_bits + 18), so from that bit up the
  // product sum holds only the ones of the booth sign correction and the carry above it only zeros.
  // these bits are not registered. carry bits 0, 2, 4 and 6 are always zero as well, since the tree
  // has too few rows at its lowest bits to carry into them
  function automatic int held_bits(int order);
    return moment_bits(order) + 18;
  endfunction

  function automatic logic [26:0] booth(input logic [17:0] weight, input logic flip);
    logic [26:0] digit;
    logic        low;
    for (int index = 0; index < 9; index++) begin
      low = (index == 0) ? 1'b0 : weight[2*index-1];
      digit[3*index] = weight[2*index] ^ low;
      digit[3*index+1] = (weight[2*index+1] & ~weight[2*index] & ~low) | (~weight[2*index+1] & weight[2*index] & low);
      digit[3*index+2] = weight[2*index+1] ^ flip;
    end
    return digit;
  endfunction

  logic [STAGES:1]       valid_q;
  logic [STAGES-1:0]     stage_valid;
  logic                  stage_fitted [0:STAGES];
  logic                  stage_blanked [0:STAGES];
  logic [4:0]            stage_offset [0:STAGES];
  logic [15:0]           stage_raw [0:STAGES];
  logic [7:0]            stage_channel [0:STAGES];
  logic [15:0]           stage_tick [0:STAGES];

  logic [SUM_BITS-1:0]   column_sum [4];
  logic [SUM_BITS-1:0]   column_carry [4];

  logic [SUM_BITS-1:0]   rounding;
  logic [SUM_BITS-1:0]   total_sum;
  logic [SUM_BITS-1:0]   total_carry;
  logic                  total_clk;
  logic [TOTAL_SUM_BITS-1:0] total_sum_q;
  logic [SUM_BITS-1:5]   total_carry_q;
  logic [SUM_BITS-1:0]   total;
  logic                  quotient_clk;
  logic [22:0]           quotient_q;
  logic                  tie_q;

  logic                  correction;
  logic [23:0]           difference;
  logic                  clip_high;
  logic                  clip_low;
  logic [15:0]           fitted_clean;
  logic                  output_clk;
  logic                  out_valid_q;
  logic [15:0]           out_clean_q;
  logic [15:0]           out_raw_q;
  logic [7:0]            out_channel_q;
  logic [15:0]           out_tick_q;
  logic [4:0]            out_code_q;
  logic                  out_blanked_q;
  logic                  out_off_center_q;
  logic                  out_saturated_q;

  // emit descriptor, stage 1 is the multiplier stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid;
    end
  end

  assign stage_valid = {valid_q[STAGES-1:1], in_valid};
  assign stage_fitted[0] = in_fitted;
  assign stage_blanked[0] = in_blanked;
  assign stage_offset[0] = in_offset;
  assign stage_raw[0] = in_raw;
  assign stage_channel[0] = in_channel;
  assign stage_tick[0] = in_tick;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic        stage_clk;
    logic        fitted_q;
    logic        blanked_q;
    logic [4:0]  offset_q;
    logic [15:0] raw_q;
    logic [7:0]  channel_q;
    logic [15:0] tick_q;

    arf_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_valid[stage-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      fitted_q <= stage_fitted[stage-1];
      blanked_q <= stage_blanked[stage-1];
      offset_q <= stage_offset[stage-1];
      raw_q <= stage_raw[stage-1];
      channel_q <= stage_channel[stage-1];
      tick_q <= stage_tick[stage-1];
    end

    assign stage_fitted[stage] = fitted_q;
    assign stage_blanked[stage] = blanked_q;
    assign stage_offset[stage] = offset_q;
    assign stage_raw[stage] = raw_q;
    assign stage_channel[stage] = channel_q;
    assign stage_tick[stage] = tick_q;
  end

  // weight selection beside each multiplier
  if (FIT_MULTIPLIERS == 4) begin : g_four
    logic [3:0] row;

    assign row = select_offset[4] ? 4'(5'd0 - select_offset) : select_offset[3:0];
    assign weights_pending = 1'b0;

    for (genvar order = 0; order < 4; order++) begin : g_column
      localparam int HELD_BITS = held_bits(order);

      logic                                  digit_clk;
      logic [26:0]                           digit_q;
      logic [SUM_BITS-alignment(order)-1:0]  product_sum;
      logic [SUM_BITS-alignment(order)-1:0]  product_carry;
      logic                                  product_clk;
      logic [HELD_BITS-1:0]                  product_sum_q;
      logic [HELD_BITS:7]                    product_carry_q;
      logic [2:0]                            product_carry_low_q;
      logic [moment_bits(order)-1:0]         moment;

      arf_clock_gate u_digit_gate (
        .clk(clk),
        .enable(select_valid),
        .test_enable(scan_en),
        .gated_clk(digit_clk)
      );

      always_ff @(posedge digit_clk) begin
        digit_q <= booth(weights[18*(4*row+order) +: 18], (order % 2 == 1) & select_offset[4]);
      end

      case (order)
        0: begin : g_moment_0
          assign moment = moment_0;
        end
        1: begin : g_moment_1
          assign moment = moment_1;
        end
        2: begin : g_moment_2
          assign moment = moment_2;
        end
        default: begin : g_moment_3
          assign moment = moment_3;
        end
      endcase

      arf_fit_multiplier #(
        .MOMENT_BITS(moment_bits(order)),
        .PRODUCT_BITS(SUM_BITS - alignment(order))
      ) u_multiplier (
        .digit(digit_q),
        .moment(moment),
        .sum(product_sum),
        .carry(product_carry)
      );

      arf_clock_gate u_product_gate (
        .clk(clk),
        .enable(in_valid & in_fitted),
        .test_enable(scan_en),
        .gated_clk(product_clk)
      );

      always_ff @(posedge product_clk) begin
        product_sum_q <= product_sum[HELD_BITS-1:0];
        product_carry_q <= product_carry[HELD_BITS:7];
        product_carry_low_q <= {product_carry[5], product_carry[3], product_carry[1]};
      end

      assign column_sum[order] = SUM_BITS'({{(SUM_BITS - alignment(order) - HELD_BITS){1'b1}}, product_sum_q}) << alignment(order);
      assign column_carry[order] = SUM_BITS'({product_carry_q, 1'b0, product_carry_low_q[2], 1'b0, product_carry_low_q[1], 1'b0, product_carry_low_q[0], 1'b0}) << alignment(order);
    end
  end else begin : g_two
    // pass 0 takes columns 0 and 1, pass 1 columns 2 and 3 in the next cycle
    logic       second_q;
    logic       first_select;
    logic [4:0] pass_offset;
    logic [3:0] row;

    assign first_select = in_valid & in_fitted;
    assign weights_pending = first_select;
    assign pass_offset = first_select ? in_offset : select_offset;
    assign row = pass_offset[4] ? 4'(5'd0 - pass_offset) : pass_offset[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_q <= 1'b0;
      end else begin
        second_q <= first_select;
      end
    end

    for (genvar index = 0; index < 2; index++) begin : g_multiplier
      localparam int HELD_BITS = held_bits(index + 2);

      logic                                  digit_clk;
      logic [26:0]                           digit_q;
      logic [4:0]                            column;
      logic [SUM_BITS-alignment(index+2)-1:0] product_sum;
      logic [SUM_BITS-alignment(index+2)-1:0] product_carry;
      logic                                  first_clk;
      logic                                  second_clk;
      logic [HELD_BITS-1:0]                  first_sum_q;
      logic [HELD_BITS:7]                    first_carry_q;
      logic [2:0]                            first_carry_low_q;
      logic [HELD_BITS-1:0]                  second_sum_q;
      logic [HELD_BITS:7]                    second_carry_q;
      logic [2:0]                            second_carry_low_q;
      logic [moment_bits(index+2)-1:0]       moment;

      assign column = first_select ? 5'(index + 2) : 5'(index);

      arf_clock_gate u_digit_gate (
        .clk(clk),
        .enable(select_valid | first_select),
        .test_enable(scan_en),
        .gated_clk(digit_clk)
      );

      always_ff @(posedge digit_clk) begin
        digit_q <= booth(weights[18*(4*row+column) +: 18], (index == 1) & pass_offset[4]);
      end

      if (index == 0) begin : g_even
        assign moment = second_q ? moment_2 : {{7{moment_0[20]}}, moment_0};
      end else begin : g_odd
        assign moment = second_q ? moment_3 : {{7{moment_1[23]}}, moment_1};
      end

      arf_fit_multiplier #(
        .MOMENT_BITS(moment_bits(index+2)),
        .PRODUCT_BITS(SUM_BITS - alignment(index+2))
      ) u_multiplier (
        .digit(digit_q),
        .moment(moment),
        .sum(product_sum),
        .carry(product_carry)
      );

      arf_clock_gate u_first_gate (
        .clk(clk),
        .enable(first_select),
        .test_enable(scan_en),
        .gated_clk(first_clk)
      );

      always_ff @(posedge first_clk) begin
        first_sum_q <= product_sum[HELD_BITS-1:0];
        first_carry_q <= product_carry[HELD_BITS:7];
        first_carry_low_q <= {product_carry[5], product_carry[3], product_carry[1]};
      end

      arf_clock_gate u_second_gate (
        .clk(clk),
        .enable(second_q),
        .test_enable(scan_en),
        .gated_clk(second_clk)
      );

      always_ff @(posedge second_clk) begin
        second_sum_q <= product_sum[HELD_BITS-1:0];
        second_carry_q <= product_carry[HELD_BITS:7];
        second_carry_low_q <= {product_carry[5], product_carry[3], product_carry[1]};
      end

      assign column_sum[index] = SUM_BITS'({{(SUM_BITS - alignment(index+2) - HELD_BITS){1'b1}}, first_sum_q}) << alignment(index);
      assign column_carry[index] = SUM_BITS'({first_carry_q, 1'b0, first_carry_low_q[2], 1'b0, first_carry_low_q[1], 1'b0, first_carry_low_q[0], 1'b0}) << alignment(index);
      assign column_sum[index+2] = SUM_BITS'({{(SUM_BITS - alignment(index+2) - HELD_BITS){1'b1}}, second_sum_q}) << alignment(index+2);
      assign column_carry[index+2] = SUM_BITS'({second_carry_q, 1'b0, second_carry_low_q[2], 1'b0, second_carry_low_q[1], 1'b0, second_carry_low_q[0], 1'b0}) << alignment(index+2);
    end
  end

  // aligned sum with the rounding half, kept in carry-save form
  assign rounding = SUM_BITS'(1) << 28;

  arf_csa_tree #(
    .OPERANDS(9),
    .WIDTH(SUM_BITS)
  ) u_sum_tree (
    .operand({column_sum[0], column_carry[0], column_sum[1], column_carry[1],
              column_sum[2], column_carry[2], column_sum[3], column_carry[3], rounding}),
    .sum(total_sum),
    .carry(total_carry)
  );

  arf_clock_gate u_total_gate (
    .clk(clk),
    .enable(valid_q[PASSES] & stage_fitted[PASSES]),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  // bits 4:0 of the total carry are always zero, as few operands reach the lowest bits of the tree.
  // with four multipliers the top bit of the total sum is always one, set by the constant ones of the
  // column sums alone, while two multipliers shift the first pass's ones out. neither is registered
  always_ff @(posedge total_clk) begin
    total_sum_q <= total_sum[TOTAL_SUM_BITS-1:0];
    total_carry_q <= total_carry[SUM_BITS-1:5];
  end

  // carry-propagate add, quotient by 2^29 and exact-half test
  assign total = (SUM_BITS'(total_sum_q) | TOTAL_SUM_ONES) + {total_carry_q, 5'd0};

  arf_clock_gate u_quotient_gate (
    .clk(clk),
    .enable(valid_q[PASSES+1] & stage_fitted[PASSES+1]),
    .test_enable(scan_en),
    .gated_clk(quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient_q <= total[51:29];
    tie_q <= total[28:0] == 29'd0;
  end

  // a negative exact half rounds away from zero, one below the quotient
  assign correction = tie_q & (quotient_q[22] | (quotient_q == 23'd0));
  assign difference = {{8{stage_raw[STAGES][15]}}, stage_raw[STAGES]} - {quotient_q[22], quotient_q} + {23'd0, correction};
  assign clip_high = ~difference[23] & (difference[22:15] != 8'h00);
  assign clip_low = difference[23] & (difference[22:15] != 8'hff);

  always_comb begin
    if (clip_high) begin
      fitted_clean = 16'h7fff;
    end else if (clip_low) begin
      fitted_clean = 16'h8000;
    end else begin
      fitted_clean = difference[15:0];
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= valid_q[STAGES];
    end
  end

  arf_clock_gate u_output_gate (
    .clk(clk),
    .enable(valid_q[STAGES]),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_raw_q <= stage_raw[STAGES];
    out_channel_q <= stage_channel[STAGES];
    out_tick_q <= stage_tick[STAGES];
    out_blanked_q <= stage_blanked[STAGES];
    out_off_center_q <= stage_fitted[STAGES] & (stage_offset[STAGES] != 5'd0);
    out_saturated_q <= stage_fitted[STAGES] & (clip_high | clip_low);
    if (stage_fitted[STAGES]) begin
      out_clean_q <= fitted_clean;
      out_code_q <= stage_offset[STAGES];
    end else if (stage_blanked[STAGES]) begin
      out_clean_q <= 16'd0;
      out_code_q <= 5'd0;
    end else begin
      out_clean_q <= stage_raw[STAGES];
      out_code_q <= UNFITTED_CODE;
    end
  end

  assign out_valid = out_valid_q;
  assign out_clean = out_clean_q;
  assign out_raw = out_raw_q;
  assign out_channel = out_channel_q;
  assign out_tick = out_tick_q;
  assign out_code = out_code_q;
  assign out_blanked = out_blanked_q;
  assign out_off_center = out_off_center_q;
  assign out_saturated = out_saturated_q;

  // any sample in the unit, fitted or not, needs the unit clock
  assign busy = in_valid | (|valid_q) | out_valid_q;

  always_comb begin
    fit_busy = out_valid_q & ~out_blanked_q & (out_code_q != UNFITTED_CODE);
    for (int stage = 1; stage <= STAGES; stage++) begin
      fit_busy = fit_busy | (valid_q[stage] & stage_fitted[stage]);
    end
  end

endmodule
