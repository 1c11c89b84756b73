module ptu_mac_lane (
  input  logic        clk,
  input  logic [31:0] coefficient,
  input  logic [31:0] error,
  input  logic        restart,
  input  logic [1:0][34:0] init_sum,
  input  logic [1:0][34:0] init_carry,
  output logic [1:0][34:0] total_sum,
  output logic [1:0][34:0] total_carry
);

  // Index 1 is the in-phase part and index 0 the quadrature part. The sum
  // stays in carry-save form, so no carry chain closes the accumulation loop.
  logic [1:0][34:0] addend_sum;
  logic [1:0][34:0] addend_carry;

  assign addend_sum = restart ? init_sum : total_sum;
  assign addend_carry = restart ? init_carry : total_carry;

  // a c - b d
  ptu_product_sum #(
    .WIDTH(16),
    .RESULT_WIDTH(35),
    .FIXED_NEGATE(1'b1),
    .NEGATE_FIRST(1'b0),
    .NEGATE_SECOND(1'b1)
  ) u_in_phase (
    .clk                 (clk),
    .first_multiplier    (coefficient[31:16]),
    .first_multiplicand  (error[31:16]),
    .negate_first        (1'b0),
    .second_multiplier   (coefficient[15:0]),
    .second_multiplicand (error[15:0]),
    .negate_second       (1'b1),
    .addend_sum          (addend_sum[1]),
    .addend_carry        (addend_carry[1]),
    .result_sum          (total_sum[1]),
    .result_carry        (total_carry[1])
  );

  // a d + b c
  ptu_product_sum #(
    .WIDTH(16),
    .RESULT_WIDTH(35),
    .FIXED_NEGATE(1'b1),
    .NEGATE_FIRST(1'b0),
    .NEGATE_SECOND(1'b0)
  ) u_quadrature (
    .clk                 (clk),
    .first_multiplier    (coefficient[31:16]),
    .first_multiplicand  (error[15:0]),
    .negate_first        (1'b0),
    .second_multiplier   (coefficient[15:0]),
    .second_multiplicand (error[31:16]),
    .negate_second       (1'b0),
    .addend_sum          (addend_sum[0]),
    .addend_carry        (addend_carry[0]),
    .result_sum          (total_sum[0]),
    .result_carry        (total_carry[0])
  );

endmodule
