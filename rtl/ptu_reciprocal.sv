module ptu_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic        overflow,
  output logic [23:0] quotient
);

  // Restoring division of 2^44 by the divisor, one quotient bit a cycle.
  // Above 2^20 the quotient is below 2^24, so the upper quotient bits are
  // zero and the remainder starts at 2^44 / 2^24.
  localparam logic [31:0] OVERFLOW_LIMIT = 32'h0010_0000;

  logic [4:0]  count;
  logic [31:0] divisor_held;
  logic [31:0] remainder;
  logic [32:0] trial;

  assign trial = {remainder, 1'b0} - {1'b0, divisor_held};

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd23;
    end else if (busy) begin
      busy <= count != 0;
      count <= count - 5'd1;
    end
  end

  // An overflowing divisor forces every quotient bit to one, which gives the
  // saturated value 2^24 - 1 without a separate select.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      overflow <= divisor <= OVERFLOW_LIMIT;
      remainder <= OVERFLOW_LIMIT;
    end else if (busy) begin
      quotient <= {quotient[22:0], overflow | ~trial[32]};
      if (!trial[32]) begin
        remainder <= trial[31:0];
      end else begin
        remainder <= {remainder[30:0], 1'b0};
      end
    end
  end

endmodule
