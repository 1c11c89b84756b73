module ptu_bank_port #(
  parameter int BANK = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        sreset,
  input  logic        bc_rd_valid,
  input  logic [1:0]  bc_rd_slot,
  input  logic [7:0]  bc_rd_anchor,
  input  logic        bc_cm_valid,
  input  logic [1:0]  bc_cm_slot,
  input  logic [7:0]  bc_cm_anchor,
  input  logic        cr_valid,
  input  logic [1:0]  cr_kind,
  input  logic [3:0]  cr_index,
  input  logic [1:0]  cr_slot,
  input  logic [3:0]  cr_probe,
  input  logic [31:0] cr_data,
  output logic [31:0] op_data,
  output logic        sram_csb0,
  output logic        sram_web0,
  output logic [3:0]  sram_wmask0,
  output logic [8:0]  sram_addr0,
  output logic [31:0] sram_din0,
  input  logic [31:0] sram_dout0
);

  localparam int FRAME = (16 + LANES - 1) / LANES;
  localparam logic [3:0] OPERAND_DELAY = 4'((2 * BANK) % FRAME + 1);
  localparam logic [1:0] ROW = 2'(BANK / 2);
  localparam logic [2:0] PAIR = 3'(BANK);
  localparam logic [1:0] TERM = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] ZERO = 2'd2;

  logic        test_enable;
  logic        read_start;
  logic        commit_start;
  logic        burst_second;
  logic        burst_write;
  logic [1:0]  burst_slot;
  logic        capture_first;
  logic        capture_second;
  logic [1:0]  capture_slot;
  logic [3:0]  operand_delay;
  logic        operand_first;
  logic        operand_second;
  logic [1:0]  operand_slot;
  logic [31:0] buffer [4][2];
  logic        term_hit;
  logic        entry_hit;
  logic [1:0]  word_enable;
  logic [1:0]  word_add;
  logic [3:0]  apply_select [2];
  logic [1:0]  apply_add;
  logic        apply_direct;
  logic [31:0] apply_data;
  logic [31:0] apply_result [2];

  assign test_enable = scan_en || test_mode;

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15])
      saturate = {value[16], {15{!value[16]}}};
    else
      saturate = value[15:0];
  endfunction

  // port-0 burst
  assign read_start = bc_rd_valid && !sreset;
  assign commit_start = bc_cm_valid && !sreset;

  // word 1 follows word 0 whatever the reset does, so a started burst is
  // never split
  always_ff @(posedge clk) begin
    burst_second <= read_start || commit_start;
  end

  always_ff @(posedge clk) begin
    if (read_start || commit_start) begin
      burst_write <= commit_start;
      burst_slot <= commit_start ? bc_cm_slot : bc_rd_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_second) begin
      sram_csb0 <= 1'b0;
      sram_addr0[0] <= 1'b1;
    end else if (read_start || commit_start) begin
      sram_csb0 <= 1'b0;
      sram_web0 <= !commit_start;
      sram_addr0 <= {commit_start ? bc_cm_anchor : bc_rd_anchor, 1'b0};
    end else begin
      sram_csb0 <= 1'b1;
      sram_web0 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_second && burst_write)
      sram_din0 <= buffer[burst_slot][1];
    else if (commit_start)
      sram_din0 <= buffer[bc_cm_slot][0];
  end

  assign sram_wmask0 = 4'b1111;

  // read data capture
  always_ff @(posedge clk) begin
    capture_first <= burst_second && !burst_write;
    capture_second <= capture_first;
  end

  always_ff @(posedge clk) begin
    if (burst_second)
      capture_slot <= burst_slot;
  end

  // operand output at the bank's own cycle of the frame
  always_ff @(posedge clk) begin
    if (capture_second)
      operand_slot <= capture_slot;
  end

  always_ff @(posedge clk) begin
    if (sreset)
      operand_delay <= '0;
    else if (capture_second)
      operand_delay <= OPERAND_DELAY;
    else if (operand_delay != '0)
      operand_delay <= operand_delay - 1'b1;
  end

  assign operand_first = operand_delay == 4'd1;

  always_ff @(posedge clk) begin
    if (sreset)
      operand_second <= 1'b0;
    else
      operand_second <= operand_first;
  end

  always_ff @(posedge clk) begin
    if (operand_first)
      op_data <= buffer[operand_slot][0];
    else if (operand_second)
      op_data <= buffer[operand_slot][1];
    else
      op_data <= '0;
  end

  // correction decode and input register
  assign term_hit = cr_kind == TERM && cr_index[1:0] == ROW;
  assign entry_hit = (cr_kind == LOAD || cr_kind == ZERO) && cr_index[3:1] == PAIR;

  // a probe element of zero leaves the word as it is
  assign word_enable[0] = cr_valid && (term_hit && cr_probe[0] || entry_hit && !cr_index[0]);
  assign word_enable[1] = cr_valid && (term_hit && cr_probe[2] || entry_hit && cr_index[0]);
  assign word_add[0] = term_hit && cr_probe[1];
  assign word_add[1] = term_hit && cr_probe[3];

  // one-hot slot for each word, so that the buffer read needs no decode
  always_ff @(posedge clk) begin
    if (sreset) begin
      apply_select[0] <= '0;
      apply_select[1] <= '0;
    end else begin
      apply_select[0] <= word_enable[0] ? 4'b0001 << cr_slot : 4'b0000;
      apply_select[1] <= word_enable[1] ? 4'b0001 << cr_slot : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    apply_add <= word_add;
    apply_direct <= cr_kind != TERM;
    apply_data <= cr_kind == ZERO ? '0 : cr_data;
  end

  // term applied with saturation
  for (genvar word = 0; word < 2; word++) begin : apply
    logic [31:0] current;
    logic [16:0] current_i;
    logic [16:0] current_q;
    logic [16:0] data_i;
    logic [16:0] data_q;
    logic [16:0] sum_i;
    logic [16:0] sum_q;

    assign current = ({32{apply_select[word][0]}} & buffer[0][word])
                   | ({32{apply_select[word][1]}} & buffer[1][word])
                   | ({32{apply_select[word][2]}} & buffer[2][word])
                   | ({32{apply_select[word][3]}} & buffer[3][word]);
    assign current_i = {current[31], current[31:16]};
    assign current_q = {current[15], current[15:0]};
    assign data_i = {apply_data[31], apply_data[31:16]};
    assign data_q = {apply_data[15], apply_data[15:0]};
    assign sum_i = apply_add[word] ? current_i + data_i : current_i - data_i;
    assign sum_q = apply_add[word] ? current_q + data_q : current_q - data_q;
    assign apply_result[word] = apply_direct ? apply_data : {saturate(sum_i), saturate(sum_q)};
  end

  // four-anchor buffer, one clock gate a word
  for (genvar slot = 0; slot < 4; slot++) begin : slots
    for (genvar word = 0; word < 2; word++) begin : words
      logic        capture_here;
      logic        apply_here;
      logic        word_clock;
      logic [31:0] value;

      assign capture_here = (word == 0 ? capture_first : capture_second) && capture_slot == 2'(slot);
      assign apply_here = apply_select[word][slot];

      ptu_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture_here || apply_here),
        .test_enable (test_enable),
        .gclk        (word_clock)
      );

      always_ff @(posedge word_clock) begin
        value <= capture_here ? sram_dout0 : apply_result[word];
      end

      assign buffer[slot][word] = value;
    end
  end

endmodule
