module arf_fit_multiplier #(
  parameter int MOMENT_BITS = 31,
  parameter int PRODUCT_BITS = 52
) (
  input  logic [26:0]             digit,
  input  logic [MOMENT_BITS-1:0]  moment,
  output logic [PRODUCT_BITS-1:0] sum,
  output logic [PRODUCT_BITS-1:0] carry
);

  // a partial product is at most twice the moment, one bit wider
  localparam int ROW_BITS = MOMENT_BITS + 1;

  // each row carries its sign bit inverted in place of a sign extension, and the constant below
  // takes back the 2^(ROW_BITS - 1) that every inverted sign adds
  function automatic logic [PRODUCT_BITS-1:0] sign_correction();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int index = 0; index < 9; index++) begin
      total = total - (PRODUCT_BITS'(1) << (ROW_BITS - 1 + 2 * index));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION = sign_correction();

  logic [ROW_BITS-1:0]           extended;
  logic [ROW_BITS-1:0]           doubled;
  logic [9:0][PRODUCT_BITS-1:0]  row;
  logic [PRODUCT_BITS-1:0]       negation;

  assign extended = {moment[MOMENT_BITS-1], moment};
  assign doubled = {moment, 1'b0};

  // radix-4 booth partial products, digit i as {negate, two, one}
  // a negated row is inverted here and its +1 goes into the last row
  for (genvar index = 0; index < 9; index++) begin : g_row
    logic                one;
    logic                two;
    logic                negate;
    logic [ROW_BITS-1:0] magnitude;
    logic [ROW_BITS-1:0] value;

    assign one = digit[3*index];
    assign two = digit[3*index+1];
    assign negate = digit[3*index+2];
    assign magnitude = ({ROW_BITS{one}} & extended) | ({ROW_BITS{two}} & doubled);
    assign value = magnitude ^ {ROW_BITS{negate}};
    assign row[index] = PRODUCT_BITS'({~value[ROW_BITS-1], value[ROW_BITS-2:0]}) << (2 * index);
    assign negation[2*index] = negate;
    assign negation[2*index+1] = 1'b0;
  end

  assign negation[PRODUCT_BITS-1:18] = '0;
  assign row[9] = negation | SIGN_CORRECTION;

  arf_csa_tree #(
    .OPERANDS(10),
    .WIDTH(PRODUCT_BITS)
  ) u_tree (
    .operand(row),
    .sum(sum),
    .carry(carry)
  );

endmodule
