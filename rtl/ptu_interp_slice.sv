module ptu_interp_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [31:0]  sram_dout1,
  input  logic         slice_enable,
  input  logic         capture,
  input  logic         next_load,
  input  logic         advance,
  input  logic         step_load,
  input  logic         step_zero,
  input  logic         tone_load,
  input  logic         tone_step,
  output logic [127:0] coef
);

  logic        test_enable;
  logic        capture_clock;
  logic        next_clock;
  logic        advance_clock;
  logic        step_clock;
  logic        tone_clock;
  logic [31:0] read_word;
  logic [31:0] next_word;
  logic [31:0] following_word [2];

  assign test_enable = scan_en || test_mode;

  ptu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (capture_clock)
  );

  ptu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (test_enable),
    .gclk        (next_clock)
  );

  ptu_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gclk        (advance_clock)
  );

  ptu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (test_enable),
    .gclk        (step_clock)
  );

  ptu_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (test_enable),
    .gclk        (tone_clock)
  );

  // read data beside the macro
  always_ff @(posedge capture_clock) begin
    read_word <= sram_dout1;
  end

  // word 1 of the following anchor stays in the capture register until it is
  // used, so only word 0 needs its own register
  always_ff @(posedge next_clock) begin
    next_word <= read_word;
  end

  assign following_word[0] = next_word;
  assign following_word[1] = read_word;

  // one entry a word, I and Q alike
  for (genvar word = 0; word < 2; word++) begin : entries
    for (genvar part = 0; part < 2; part++) begin : parts
      logic [15:0] anchor_value;
      logic [16:0] step;
      logic [18:0] step_double;
      logic [18:0] start_value;
      logic [18:0] even;
      logic [18:0] odd;
      logic [18:0] odd_base;
      logic [18:0] odd_increment;

      always_ff @(posedge advance_clock) begin
        anchor_value <= following_word[word][16 * part +: 16];
      end

      always_ff @(posedge step_clock) begin
        if (step_zero)
          step <= '0;
        else
          step <= {following_word[word][16 * part + 15], following_word[word][16 * part +: 16]} - {anchor_value[15], anchor_value};
      end

      // accumulators with three fraction bits, rounding offset in the start value
      assign step_double = {step[16], step, 1'b0};
      assign start_value = {anchor_value, 3'b100};
      assign odd_base = tone_load ? start_value : odd;
      assign odd_increment = tone_load ? {{2{step[16]}}, step} : step_double;

      always_ff @(posedge tone_clock or negedge rst_n) begin
        if (!rst_n) begin
          even <= '0;
          odd <= '0;
        end else if (tone_load) begin
          even <= start_value;
          odd <= odd_base + odd_increment;
        end else if (tone_step) begin
          even <= even + step_double;
          odd <= odd_base + odd_increment;
        end else begin
          even <= '0;
          odd <= '0;
        end
      end

      assign coef[32 * word + 16 * part +: 16] = even[18:3];
      assign coef[64 + 32 * word + 16 * part +: 16] = odd[18:3];
    end
  end

endmodule
