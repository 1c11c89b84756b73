`timescale 1ns/1ps

module ptu_reset_commit_tb;

  `include "bench_core.svh"
  `include "bench_ring.svh"

  localparam logic [7:0]  FAR_ANCHOR = 8'h96;
  localparam logic [31:0] OLD_WORD = 32'h0A0A_0000;
  localparam logic [31:0] NEW_WORD = 32'h0B0B_0000;
  localparam logic [31:0] ERROR_WORD = 32'h0100_0100;
  localparam logic [1:0]  KIND_TERM = 2'd0;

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

  function automatic void core_reset_started();
    core_resets = core_resets + 1;
    ring_mark_core_reset();
  endfunction

  // commit bursts started by the bank ports after the fall
  bit         watching;
  int         late_grants;
  logic [7:0] late_anchor;
  logic [1:0] late_slot;

  initial begin
    watching = 1'b0;
    late_grants = 0;
  end

  always @(posedge clk_core) begin
    if (watching && dut.bank[0].u_bank_port.commit_start) begin
      late_grants = late_grants + 1;
      late_anchor = dut.bc_cm_anchor;
      late_slot = dut.bc_cm_slot;
    end
  end

  // corrections applied to the buffers after the fall
  bit         applying;
  logic [1:0] held_slot;
  logic [1:0] held_kind;
  logic [3:0] held_index;
  logic [3:0] held_probe;
  int         held_applied;
  int         wrong_applied;

  initial begin
    applying = 1'b0;
    held_applied = 0;
    wrong_applied = 0;
  end

  for (genvar b = 0; b < 8; b++) begin : column_watch
    always @(posedge clk_core) begin
      if (applying) begin
        for (int word = 0; word < 2; word++) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (dut.bank[b].u_bank_port.apply_select[word][slot] === 1'b1) begin
              if (2'(slot) == held_slot) begin
                held_applied = held_applied + 1;
              end else begin
                wrong_applied = wrong_applied + 1;
                fail($sformatf("bank %0d applies a correction of slot %0d to word %0d of slot %0d after the fall",
                               b, held_slot, word, slot));
              end
            end
          end
        end
      end
    end
  end

  // ring access to the staging registers and the banks
  logic [31:0] readback [ENTRIES];

  task automatic stage_anchor(input logic [31:0] base);
    for (int n = 0; n < ENTRIES; n++) ring_write(A_STAGE + 16'(n), base | 32'(n));
  endtask

  task automatic commit_range(input logic [7:0] first, input logic [7:0] offset);
    ring_write(A_COMMIT, {16'h0, offset, first});
  endtask

  task automatic read_anchor(input logic [7:0] anchor);
    logic [31:0] data;
    ring_write(A_READ, {24'h0, anchor});
    for (int n = 0; n < ENTRIES; n++) begin
      ring_read(A_STAGE + 16'(n), data);
      readback[n] = data;
    end
  endtask

  task automatic check_unchanged(input logic [7:0] anchor);
    logic [7:0] banks;
    int changed;
    int first;
    read_anchor(anchor);
    banks = 8'h00;
    changed = 0;
    first = -1;
    for (int n = 0; n < ENTRIES; n++) begin
      if (readback[n] !== (OLD_WORD | 32'(n))) begin
        changed = changed + 1;
        banks[n / 2] = 1'b1;
        if (first < 0) first = n;
      end
    end
    if (changed != 0)
      fail($sformatf("anchor %02h written: %0d of 16 entries changed in banks %08b, entry %0d reads %08h, expected %08h",
                     anchor, changed, banks, first, readback[first], OLD_WORD | 32'(first)));
  endtask

  // every bank holds the old pair of the anchor, or every bank the new pair
  task automatic check_whole(input logic [7:0] anchor, output bit is_new);
    int old_count;
    int new_count;
    read_anchor(anchor);
    old_count = 0;
    new_count = 0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (readback[n] === (OLD_WORD | 32'(n))) old_count = old_count + 1;
      if (readback[n] === (NEW_WORD | 32'(n))) new_count = new_count + 1;
    end
    is_new = new_count == ENTRIES;
    if (old_count != ENTRIES && new_count != ENTRIES)
      fail($sformatf("anchor %02h mixed: %0d entries old, %0d new, %0d other", anchor, old_count, new_count,
                     ENTRIES - old_count - new_count));
  endtask

  // the reset falls 1 ns before the next edge
  task automatic reset_before_next_edge();
    #(core_ns - 2.0);
    rst_core_n = 1'b0;
    core_reset_started();
  endtask

  // released after its minimum length, then the ring's RESET answers end
  task automatic release_reset();
    #(RESET_MIN_NS);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
    wait_cycles(16);
    wait_ring_cycles(4);
  endtask

  // with hold, the reset reaches the commit queue's anchor and slot before
  // edge A and its valid bit after A, as the hazard unit samples them
  task automatic commit_case(input bit hold);
    logic [7:0]  tag;
    logic [3:0]  status;
    logic [31:0] data;
    logic [7:0]  request_anchor;
    logic [1:0]  request_slot;
    bit          found;
    bit          is_new;
    string       case_name;

    stage_anchor(OLD_WORD);
    commit_range(8'h00, 8'h00);
    commit_range(FAR_ANCHOR, 8'h00);
    stage_anchor(NEW_WORD);
    ring_issue(OP_WRITE, A_COMMIT, {24'h0, FAR_ANCHOR}, 4, -1, tag);

    // the cycle before edge A, which enters the commit cycle
    found = 1'b0;
    for (int waited = 0; waited < 2000 && !found; waited++) begin
      @(posedge clk_core);
      #1;
      found = dut.cm_req_valid === 1'b1 && dut.cm_req_anchor === FAR_ANCHOR
           && dut.u_hazard.frame_cycle === 4'(frame_cycles / 2 - 1);
    end
    if (!found) begin
      fail("the commit of anchor 96 was never requested");
      return;
    end
    request_anchor = dut.cm_req_anchor;
    request_slot = dut.cm_req_slot;

    late_grants = 0;
    watching = 1'b1;
    if (hold) force dut.u_hazard.cm_req_valid = 1'b1;
    reset_before_next_edge();
    @(posedge clk_core);
    #1;
    if (hold) release dut.u_hazard.cm_req_valid;
    release_reset();
    watching = 1'b0;

    ring_collect(tag, RESPONSE_WAIT, status, data);
    if (status != ST_RESET && status != ST_OK)
      fail($sformatf("COMMIT cut by the core reset answered %s", status_name(status)));

    if (late_grants != 0) begin
      note($sformatf("commit granted after the fall: anchor %02h from slot %0d", late_anchor, late_slot));
      if (late_anchor != request_anchor || late_slot != request_slot)
        fail($sformatf("commit granted after the fall writes anchor %02h from slot %0d, its request was anchor %02h from slot %0d",
                       late_anchor, late_slot, request_anchor, request_slot));
    end
    if (hold && late_grants == 0) fail("case not reached: the held request was not granted after the fall");
    if (!hold && late_grants != 0) fail("the engine's request was granted after the fall without a hold");

    check_unchanged(8'h00);
    check_whole(FAR_ANCHOR, is_new);
    case_name = hold ? "late valid bit" : "no hold";
    note($sformatf("%s: anchor 96 %s, COMMIT answered %s", case_name, is_new ? "new" : "old", status_name(status)));
    if (status == ST_OK && !is_new) fail("COMMIT answered OK, but anchor 96 is old");
  endtask

  // one report of a line with count 0, every error ERROR_WORD
  task automatic send_report(input logic [1:0] line);
    @(posedge clk_core);
    #1;
    for (int beat = 0; beat <= 128; beat++) begin
      bc_err_valid = 1'b1;
      bc_err_last = beat == 128;
      bc_err_data = beat == 0 ? {48'h0, 6'h00, line, 8'hE5} : {ERROR_WORD, ERROR_WORD};
      @(posedge clk_core);
      while (!bc_err_ready) @(posedge clk_core);
      #1;
    end
    bc_err_valid = 1'b0;
    bc_err_last = 1'b0;
    bc_err_data = 64'h0;
  endtask

  // the reset reaches column 0's correction valid bit after edge X; with
  // hold_fields, also kind, index and probe, so that the slot is the only
  // field that the reset may have cleared
  task automatic correction_case(input bit hold_fields);
    bit    found;
    string case_name;

    stage_anchor(OLD_WORD);
    commit_range(8'h00, 8'h03);
    for (int line = 0; line < 4; line++) ring_write(A_PROBE + 16'(8 * line), 32'h0000_0001);
    for (int line = 0; line < 4; line++) send_report(2'(line));

    // a row 0 correction of one slot while another slot's commit waits
    found = 1'b0;
    for (int waited = 0; waited < 4000 && !found; waited++) begin
      @(posedge clk_core);
      #1;
      found = dut.cr_valid === 1'b1 && dut.cr_kind === KIND_TERM && dut.cr_index === 4'd0
           && dut.cm_req_valid === 1'b1 && dut.cr_slot !== dut.cm_req_slot;
    end
    if (!found) begin
      fail("no correction was sent while another slot's commit waited");
      return;
    end
    held_slot = dut.cr_slot;
    held_kind = dut.cr_kind;
    held_index = dut.cr_index;
    held_probe = dut.cr_probe[3:0];
    held_applied = 0;
    wrong_applied = 0;
    case_name = hold_fields ? "late valid bit and fields" : "late valid bit";
    note($sformatf("%s: row 0 correction of slot %0d on the bus, commit of anchor %02h from slot %0d waiting",
                   case_name, held_slot, dut.cm_req_anchor, dut.cm_req_slot));

    // column 0 takes the held bits at edge X, its bank port applies them at X+1
    reset_before_next_edge();
    @(posedge clk_core);
    #0.5;
    force dut.bank[0].column_cr_valid = 1'b1;
    if (hold_fields) begin
      force dut.bank[0].column_cr_kind = held_kind;
      force dut.bank[0].column_cr_index = held_index;
      force dut.bank[0].column_cr_probe = held_probe;
    end
    #(core_ns - 1.0);
    release dut.bank[0].column_cr_valid;
    if (hold_fields) begin
      release dut.bank[0].column_cr_kind;
      release dut.bank[0].column_cr_index;
      release dut.bank[0].column_cr_probe;
    end
    @(posedge clk_core);
    #0.5;
    applying = 1'b1;
    wait_cycles(4);
    applying = 1'b0;
    release_reset();

    note($sformatf("%s: %0d words of slot %0d corrected after the fall, %0d of other slots", case_name, held_applied,
                   held_slot, wrong_applied));
    if (hold_fields && held_applied == 0 && wrong_applied == 0)
      fail("case not reached: column 0 applied no correction after the fall");

    // the pass's first commit would have come after the fall
    for (int anchor = 0; anchor < 4; anchor++) check_unchanged(8'(anchor));
  endtask

  initial begin
    test_name = "reset_commit";
    power_on();
    set_watchdog(60000);

    commit_case(1'b1);
    commit_case(1'b0);
    correction_case(1'b0);
    correction_case(1'b1);

    wait_cycles(16);
    ring_final_check();
    finish_bench();
  end

endmodule
