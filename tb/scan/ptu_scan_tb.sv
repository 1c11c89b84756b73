`timescale 1ns/1ps

module ptu_scan_tb;

  localparam int CHAINS = 8;
  localparam int MACROS = 10;
  localparam int MAX_CYCLES = 65536;
  localparam int REPORTED = 4;
  localparam time PERIOD = 50ns;

  logic       shift_clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // both domains shift on one clock, since no chain crosses between them
  ptu dut (
    .clk_core       (shift_clock),
    .rst_core_n     (1'b1),
    .clk_ring       (shift_clock),
    .rst_ring_n     (1'b1),
    .pd_coef_data   (),
    .pd_coef_valid  (),
    .pd_sym_strobe  (1'b0),
    .bc_err_data    (64'b0),
    .bc_err_valid   (1'b0),
    .bc_err_last    (1'b0),
    .bc_err_ready   (),
    .ring_in_data   (16'b0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_sop   (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chip selects and write enable of every macro, csb0 in bit 0
  string macro_names [MACROS] = '{
    "bank[0].u_bank_sram/u_macro", "bank[1].u_bank_sram/u_macro", "bank[2].u_bank_sram/u_macro",
    "bank[3].u_bank_sram/u_macro", "bank[4].u_bank_sram/u_macro", "bank[5].u_bank_sram/u_macro",
    "bank[6].u_bank_sram/u_macro", "bank[7].u_bank_sram/u_macro", "ebuf[0].u_error_sram/u_macro",
    "ebuf[1].u_error_sram/u_macro"
  };
  string pin_names [3] = '{"csb0", "csb1", "web0"};
  wire [2:0] macro_pins [MACROS];

  assign macro_pins[0] = {dut.\bank[0].u_bank_sram/u_macro .web0, dut.\bank[0].u_bank_sram/u_macro .csb1,
                          dut.\bank[0].u_bank_sram/u_macro .csb0};
  assign macro_pins[1] = {dut.\bank[1].u_bank_sram/u_macro .web0, dut.\bank[1].u_bank_sram/u_macro .csb1,
                          dut.\bank[1].u_bank_sram/u_macro .csb0};
  assign macro_pins[2] = {dut.\bank[2].u_bank_sram/u_macro .web0, dut.\bank[2].u_bank_sram/u_macro .csb1,
                          dut.\bank[2].u_bank_sram/u_macro .csb0};
  assign macro_pins[3] = {dut.\bank[3].u_bank_sram/u_macro .web0, dut.\bank[3].u_bank_sram/u_macro .csb1,
                          dut.\bank[3].u_bank_sram/u_macro .csb0};
  assign macro_pins[4] = {dut.\bank[4].u_bank_sram/u_macro .web0, dut.\bank[4].u_bank_sram/u_macro .csb1,
                          dut.\bank[4].u_bank_sram/u_macro .csb0};
  assign macro_pins[5] = {dut.\bank[5].u_bank_sram/u_macro .web0, dut.\bank[5].u_bank_sram/u_macro .csb1,
                          dut.\bank[5].u_bank_sram/u_macro .csb0};
  assign macro_pins[6] = {dut.\bank[6].u_bank_sram/u_macro .web0, dut.\bank[6].u_bank_sram/u_macro .csb1,
                          dut.\bank[6].u_bank_sram/u_macro .csb0};
  assign macro_pins[7] = {dut.\bank[7].u_bank_sram/u_macro .web0, dut.\bank[7].u_bank_sram/u_macro .csb1,
                          dut.\bank[7].u_bank_sram/u_macro .csb0};
  assign macro_pins[8] = {dut.\ebuf[0].u_error_sram/u_macro .web0, dut.\ebuf[0].u_error_sram/u_macro .csb1,
                          dut.\ebuf[0].u_error_sram/u_macro .csb0};
  assign macro_pins[9] = {dut.\ebuf[1].u_error_sram/u_macro .web0, dut.\ebuf[1].u_error_sram/u_macro .csb1,
                          dut.\ebuf[1].u_error_sram/u_macro .csb0};

  int length [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [30:0] prbs [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // every macro idle at every shift edge. The pins are read at the edge, before
  // the unit-delay flops move, so the value seen is the one the macro registers.
  int edges;
  int not_high [MACROS][3];

  always @(posedge shift_clock) begin
    edges++;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int pin = 0; pin < 3; pin++) begin
        if (macro_pins[macro][pin] !== 1'b1) begin
          not_high[macro][pin]++;
          if (not_high[macro][pin] <= REPORTED)
            $display("macro %s edge %0d: %s %b, high expected", macro_names[macro], edges,
                     pin_names[pin], macro_pins[macro][pin]);
        end
      end
    end
  end

  // chain lengths from the stitching stage's listing
  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int position;
    string flop;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open chain listing %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %s", chain, position, flop) != 3) continue;
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $display("SCAN FAIL: listing line out of order: %s", line);
        $finish;
      end
      length[chain]++;
    end
    $fclose(file);
  endtask

  task automatic compare(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < length[chain]) continue;
      checked[chain]++;
      if (scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORTED)
          $display("chain %0d cycle %0d: scan_out %b, %b expected", chain, cycle,
                   scan_out[chain], sent[cycle - length[chain]][chain]);
      end
    end
  endtask

  initial begin
    string path;
    int longest;
    int alternating;
    int cycles;
    int failed;
    string active;
    string pins;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=<listing>");
      $finish;
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL: chain %0d is not in the listing", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      prbs[chain] = 31'h2545_f491 ^ (31'(chain) << 7);
    end

    // alternating bits fill the longest chain, then PRBS31 passes through it twice
    alternating = longest;
    cycles = 3 * longest;
    if (cycles + 1 > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // the bit driven before rising edge c reaches scan_out after edge c + length - 1
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      compare(cycle);
      if (cycle % 1024 == 0) begin
        $display("shift cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < alternating) begin
          sent[cycle][chain] = 1'((cycle + chain) % 2);
        end else begin
          sent[cycle][chain] = prbs[chain][30];
          prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
        end
      end
      scan_in = sent[cycle];
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] == 0) failed++;
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches, %s", chain, length[chain],
               checked[chain], mismatches[chain],
               (mismatches[chain] == 0 && checked[chain] > 0) ? "PASS" : "FAIL");
    end

    active = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("macro %s: %0d edges, not high at csb0 %0d, csb1 %0d, web0 %0d, %s", macro_names[macro],
               edges, not_high[macro][0], not_high[macro][1], not_high[macro][2],
               (not_high[macro][0] + not_high[macro][1] + not_high[macro][2] == 0 && edges > 0) ? "PASS" : "FAIL");
      for (int pin = 0; pin < 3; pin++) begin
        if (not_high[macro][pin] != 0) active = {active, " ", macro_names[macro], " ", pin_names[pin]};
      end
    end
    if (edges == 0) active = " no edge checked";
    if (active == "") pins = " none";
    else pins = active;

    if (failed == 0 && active == "")
      $display("SCAN PASS: %0d chains, %0d macros idle, %0d shift cycles", CHAINS, MACROS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains, macro pins not held high:%s", failed, CHAINS, pins);
    $finish;
  end

endmodule
