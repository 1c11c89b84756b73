`timescale 1ns/1ps

module ptu_lanes_tb #(
  parameter int LANES = 2
);

  `include "bench_core.svh"
  `include "bench_ring.svh"
  `include "bench_report.svh"
  `include "bench_stream.svh"
  `include "bench_tests.svh"

  ptu #(.LANES(LANES)) dut (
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

  // two passes, each overtaken by a stream, timed against frames of 16/LANES cycles
  initial begin
    test_name = "lanes";
    random_state = 32'h1234_5678;
    power_on();
    frame_cycles = (16 + LANES - 1) / LANES;
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    set_watchdog(12 * pass_cycles());
    commit_timing = 1'b1;
    load_case("chain");
    run_program(0);
    scoreboard_start(0);
    ready_mode = READY_HIGH;
    send_reports(0, 4, 0);
    strobe_at(set_edge + 300);
    wait_pass_done(pass_wait());
    send_reports(0, 4, 0);
    strobe_at(set_edge + 400);
    wait_pass_done(pass_wait());
    settled_symbol();
    fit_passes();
    $display("LANES %0d: worst commit interval %0d cycles, fill %0d cycles, frame of %0d cycles", LANES,
             figure_anchor_update, figure_pass_fill, frame_cycles);
    if (passes_timed != 2) fail($sformatf("%0d passes timed, expected 2", passes_timed));
    if (passes_fitted != 2) fail($sformatf("%0d passes timed by their commits, expected 2", passes_fitted));
    ring_final_check();
    finish_bench();
  end

endmodule
