module ptu_product_sum #(
  parameter int WIDTH = 16,
  parameter int RESULT_WIDTH = WIDTH + 17,
  // With FIXED_NEGATE set, each product's sign comes from NEGATE_FIRST and
  // NEGATE_SECOND and the negate ports are not read. Synthesis keeps this
  // module whole, so a constant on a port stays a net inside it: in the MAC
  // lanes it was a tie behind a buffer chain with eleven loads a net, over
  // the slew limit on the routed layout. A parameter reaches each copy.
  parameter bit FIXED_NEGATE = 1'b0,
  parameter bit NEGATE_FIRST = 1'b0,
  parameter bit NEGATE_SECOND = 1'b0
) (
  input  logic                      clk,
  input  logic signed [15:0]        first_multiplier,
  input  logic signed [WIDTH-1:0]   first_multiplicand,
  input  logic                      negate_first,
  input  logic signed [15:0]        second_multiplier,
  input  logic signed [WIDTH-1:0]   second_multiplicand,
  input  logic                      negate_second,
  input  logic [RESULT_WIDTH-1:0]   addend_sum,
  input  logic [RESULT_WIDTH-1:0]   addend_carry,
  output logic [RESULT_WIDTH-1:0]   result_sum,
  output logic [RESULT_WIDTH-1:0]   result_carry
);

  // Each product is split into eight radix-4 Booth rows. A row holds the
  // selected multiple with its sign bit inverted, and the negation carry of
  // the row below it. One constant row balances the inverted sign bits.
  localparam logic [RESULT_WIDTH-1:0] SIGN_OFFSET = sign_offset();

  function automatic logic [RESULT_WIDTH-1:0] sign_offset();
    logic [RESULT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < 8; digit++) begin
      total = total - (RESULT_WIDTH'(1) << (WIDTH + 1 + 2 * digit));
    end
    return total;
  endfunction

  function automatic logic [RESULT_WIDTH-1:0] csa_sum(
    input logic [RESULT_WIDTH-1:0] a,
    input logic [RESULT_WIDTH-1:0] b,
    input logic [RESULT_WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [RESULT_WIDTH-1:0] csa_carry(
    input logic [RESULT_WIDTH-1:0] a,
    input logic [RESULT_WIDTH-1:0] b,
    input logic [RESULT_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // booth rows
  logic [16:0]              multiplier_bits [2];
  logic [WIDTH-1:0]         multiplicand [2];
  logic                     negate_product [2];
  logic [WIDTH:0]           multiple;
  logic                     one;
  logic                     two;
  logic                     negate [2][8];
  logic [WIDTH:0]           selected;
  logic [RESULT_WIDTH-1:0]  row [17];

  always_comb begin
    multiplier_bits[0] = {first_multiplier, 1'b0};
    multiplier_bits[1] = {second_multiplier, 1'b0};
    multiplicand[0] = first_multiplicand;
    multiplicand[1] = second_multiplicand;
    negate_product[0] = FIXED_NEGATE ? NEGATE_FIRST : negate_first;
    negate_product[1] = FIXED_NEGATE ? NEGATE_SECOND : negate_second;
    for (int product = 0; product < 2; product++) begin
      for (int digit = 0; digit < 8; digit++) begin
        one = multiplier_bits[product][2 * digit + 1] ^ multiplier_bits[product][2 * digit];
        two = (multiplier_bits[product][2 * digit + 2] & ~multiplier_bits[product][2 * digit + 1] & ~multiplier_bits[product][2 * digit])
            | (~multiplier_bits[product][2 * digit + 2] & multiplier_bits[product][2 * digit + 1] & multiplier_bits[product][2 * digit]);
        negate[product][digit] = multiplier_bits[product][2 * digit + 2] ^ negate_product[product];
        multiple = one ? {multiplicand[product][WIDTH-1], multiplicand[product]} : {multiplicand[product], 1'b0};
        selected = (one | two) ? multiple : '0;
        selected = selected ^ {(WIDTH + 1){negate[product][digit]}};
        row[8 * product + digit] = RESULT_WIDTH'({~selected[WIDTH], selected[WIDTH-1:0]}) << (2 * digit);
        if (digit > 0) begin
          row[8 * product + digit][2 * digit - 2] = negate[product][digit - 1];
        end
      end
    end
    row[16] = SIGN_OFFSET;
    row[16][14] = negate[0][7] ^ negate[1][7];
    row[16][15] = negate[0][7] & negate[1][7];
  end

  // four carry-save levels, 17 rows to 4
  logic [RESULT_WIDTH-1:0] level1 [12];
  logic [RESULT_WIDTH-1:0] level2 [8];
  logic [RESULT_WIDTH-1:0] level3 [6];
  logic [RESULT_WIDTH-1:0] level4 [4];

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      level1[2 * group] = csa_sum(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
      level1[2 * group + 1] = csa_carry(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    level1[10] = row[15];
    level1[11] = row[16];
    for (int group = 0; group < 4; group++) begin
      level2[2 * group] = csa_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = csa_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      level3[2 * group] = csa_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = csa_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      level4[2 * group] = csa_sum(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
      level4[2 * group + 1] = csa_carry(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
  end

  logic [RESULT_WIDTH-1:0] partial [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      partial[index] <= level4[index];
    end
  end

  // addend rows join the second stage, six rows to 2
  logic [RESULT_WIDTH-1:0] level5 [4];
  logic [RESULT_WIDTH-1:0] level6 [3];
  logic [RESULT_WIDTH-1:0] level7 [2];

  always_comb begin
    level5[0] = csa_sum(partial[0], partial[1], partial[2]);
    level5[1] = csa_carry(partial[0], partial[1], partial[2]);
    level5[2] = csa_sum(partial[3], addend_sum, addend_carry);
    level5[3] = csa_carry(partial[3], addend_sum, addend_carry);
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    level7[0] = csa_sum(level6[0], level6[1], level6[2]);
    level7[1] = csa_carry(level6[0], level6[1], level6[2]);
  end

  always_ff @(posedge clk) begin
    result_sum <= level7[0];
    result_carry <= level7[1];
  end

endmodule
