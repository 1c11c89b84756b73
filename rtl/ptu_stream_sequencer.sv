module ptu_stream_sequencer (
  input  logic       clk,
  input  logic       sreset,
  input  logic       bc_start,
  output logic       sram_csb1,
  output logic [8:0] sram_addr1,
  output logic       slice_enable,
  output logic       capture,
  output logic       next_load,
  output logic       advance,
  output logic       step_load,
  output logic       step_zero,
  output logic       tone_load,
  output logic       tone_step
);

  localparam logic [10:0] LAST_EDGE = 11'd1031;

  logic [10:0] stream_edge;
  logic        running;
  logic        active;
  logic [10:0] target;
  logic        read_due;
  logic        capture_word;

  // edges counted from the strobe register, the start is edge 1
  assign running = stream_edge != '0;

  always_ff @(posedge clk) begin
    if (sreset)
      stream_edge <= '0;
    else if (bc_start)
      stream_edge <= 11'd1;
    else if (stream_edge == LAST_EDGE)
      stream_edge <= '0;
    else if (running)
      stream_edge <= stream_edge + 1'b1;
  end

  // every control is registered one edge before it acts, so the decode
  // looks two edges ahead
  assign active = (bc_start || running) && !sreset;
  assign target = stream_edge + 11'd2;
  assign read_due = target[10:1] == 10'd1 || target >= 11'd4 && target <= 11'd1021 && !target[1];

  // port-1 reads: anchor 0 at edges 2 and 3, anchor a at 4a and 4a+1
  always_ff @(posedge clk) begin
    sram_csb1 <= !(active && read_due);
    sram_addr1 <= {target[10:2] == 9'd0 ? 8'd0 : target[9:2], target[0]};
  end

  // slice controls
  always_ff @(posedge clk) begin
    capture <= !sram_csb1;
    capture_word <= sram_addr1[0];
    next_load <= capture && !capture_word;
  end

  always_ff @(posedge clk) begin
    slice_enable <= active && stream_edge != LAST_EDGE;
    advance <= active && (target == 11'd5 || target >= 11'd8 && target <= 11'd1024 && target[1:0] == 2'd0);
    step_load <= active && target >= 11'd7 && target <= 11'd1027 && target[1:0] == 2'd3;
    step_zero <= target == 11'd1027;
    tone_load <= active && target >= 11'd8 && target <= 11'd1028 && target[1:0] == 2'd0;
    tone_step <= active && target >= 11'd9 && target <= 11'd1031 && target[1:0] != 2'd0;
  end

endmodule
