`timescale 1ns/1ps

module ptu_fourstate_tb;

  logic          clk_core;
  logic          clk_ring;
  logic          rst_core_n;
  logic          rst_ring_n;
  wire  [1023:0] pd_coef_data;
  wire           pd_coef_valid;
  logic          pd_sym_strobe;
  logic [63:0]   bc_err_data;
  logic          bc_err_valid;
  logic          bc_err_last;
  wire           bc_err_ready;
  logic [15:0]   ring_in_data;
  logic          ring_in_valid;
  logic          ring_in_sop;
  wire  [15:0]   ring_out_data;
  wire           ring_out_valid;
  wire           ring_out_sop;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;
  integer        unknown;
  integer        edges;
  reg            checking;

  ptu dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .pd_coef_data  (pd_coef_data),
    .pd_coef_valid (pd_coef_valid),
    .pd_sym_strobe (pd_sym_strobe),
    .bc_err_data   (bc_err_data),
    .bc_err_valid  (bc_err_valid),
    .bc_err_last   (bc_err_last),
    .bc_err_ready  (bc_err_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #6.0 clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #7.3;
    forever #20.0 clk_ring = ~clk_ring;
  end

  // every control output is 0 or 1 at every edge once the resets have been released; a reduction
  // is used because Icarus 13 reports a concatenation of nets as unknown in $isunknown
  always @(posedge clk_core) begin
    if (checking) begin
      edges = edges + 1;
      if ((^{pd_coef_valid, bc_err_ready}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 8) $display("ERROR at %0t: pd_coef_valid %b bc_err_ready %b", $time, pd_coef_valid, bc_err_ready);
      end
    end
  end

  always @(posedge clk_ring) begin
    if (checking && (^{ring_out_valid, ring_out_sop}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 8) $display("ERROR at %0t: ring_out_valid %b ring_out_sop %b", $time, ring_out_valid, ring_out_sop);
    end
  end

  task ring_word(input [15:0] data, input sop);
    begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1'b1;
      ring_in_sop = sop;
      ring_in_data = data;
    end
  endtask

  initial begin
    unknown = 0;
    edges = 0;
    checking = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    pd_sym_strobe = 1'b0;
    bc_err_valid = 1'b0;
    bc_err_last = 1'b0;
    bc_err_data = 64'h0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 16'h0;

    // a bad input for the check itself: no reset, or an unknown strobe
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
    end
    #400.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    checking = 1'b1;

    // a strobe, a ring read and a report header, then idle
    @(posedge clk_core);
    #1;
    pd_sym_strobe = $test$plusargs("x_strobe") ? 1'bx : 1'b1;
    @(posedge clk_core);
    #1;
    pd_sym_strobe = 1'b0;
    ring_word(16'h1201, 1'b1);
    ring_word(16'h0000, 1'b0);
    ring_word(16'h0000, 1'b0);
    ring_word(16'h0000, 1'b0);
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    repeat (64) if (bc_err_ready !== 1'b1) @(posedge clk_core);
    #1;
    bc_err_valid = 1'b1;
    bc_err_data = 64'h0000_0001_0000_01E5;
    @(posedge clk_core);
    #1;
    bc_err_valid = 1'b0;
    repeat (1200) @(posedge clk_core);

    $display("%0d core edges checked, %0d unknown control outputs", edges, unknown);
    if (unknown == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
