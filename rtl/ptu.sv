module ptu #(
  parameter int LANES = 1,
  parameter logic [3:0] RING_ID = 4'd1
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_ring,
  input  logic          rst_ring_n,
  output logic [1023:0] pd_coef_data,
  output logic          pd_coef_valid,
  input  logic          pd_sym_strobe,
  input  logic [63:0]   bc_err_data,
  input  logic          bc_err_valid,
  input  logic          bc_err_last,
  output logic          bc_err_ready,
  input  logic [15:0]   ring_in_data,
  input  logic          ring_in_valid,
  input  logic          ring_in_sop,
  output logic [15:0]   ring_out_data,
  output logic          ring_out_valid,
  output logic          ring_out_sop,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int FRAME = (16 + LANES - 1) / LANES;

  // resets
  logic core_rst_n;
  logic ring_rst_n;
  logic core_sreset_sync;
  logic sreset_raw;

  // hazard unit and broadcast
  logic       rd_req_valid;
  logic [7:0] rd_req_anchor;
  logic       rd_req_noread;
  logic       rd_req_ready;
  logic [1:0] rd_req_slot;
  logic       cm_req_valid;
  logic [1:0] cm_req_slot;
  logic [7:0] cm_req_anchor;
  logic       cm_req_ready;
  logic       release_valid;
  logic [1:0] release_slot;
  logic       bc_start;
  logic       bc_rd_valid;
  logic [1:0] bc_rd_slot;
  logic [7:0] bc_rd_anchor;
  logic       bc_cm_valid;
  logic [1:0] bc_cm_slot;
  logic [7:0] bc_cm_anchor;
  logic       bc_sreset;
  logic       stream_running;
  logic       strobe_ignored;
  logic       slots_idle;

  // operand and correction buses
  logic [31:0]         operand_data [8];
  logic [32*LANES-1:0] lane_data;
  logic                cr_valid;
  logic [1:0]          cr_kind;
  logic [3:0]          cr_index;
  logic [1:0]          cr_slot;
  logic [7:0]          cr_probe;
  logic [31:0]         cr_data;

  // error buffers
  logic        ebuf_csb0;
  logic [8:0]  ebuf_addr0;
  logic [31:0] ebuf0_din0;
  logic [31:0] ebuf1_din0;
  logic        ebuf0_csb1;
  logic [8:0]  ebuf0_addr1;
  logic [31:0] ebuf0_dout1;
  logic        ebuf1_csb1;
  logic [8:0]  ebuf1_addr1;
  logic [31:0] ebuf1_dout1;
  logic [31:0] ebuf_din0 [2];
  logic [1:0]  ebuf_csb1;
  logic [8:0]  ebuf_addr1 [2];
  logic [31:0] ebuf_dout1 [2];

  // ingress, engine and registers
  logic        set_valid;
  logic [15:0] set_count;
  logic [3:0]  set_mask;
  logic        set_take;
  logic        errors_done;
  logic        report_dropped;
  logic [3:0]  complete_flags;
  logic [3:0]  mu_shift;
  logic [3:0]  active_mask;
  logic [7:0]  probe_column;
  logic        probe_ready;
  logic        engine_set_valid;
  logic        leave_valid;
  logic [1:0]  leave_line;
  logic        leave_start;
  logic        load_valid;
  logic [7:0]  load_first;
  logic [7:0]  load_count;
  logic        load_done;
  logic        read_valid;
  logic [7:0]  read_anchor;
  logic        read_done;
  logic [3:0]  stage_index;
  logic [31:0] stage_rdata;
  logic        stage_we;
  logic [3:0]  stage_windex;
  logic [31:0] stage_wdata;
  logic        busy_update;
  logic        busy_sm;
  logic        recip_overflow;
  logic        pass_done;

  // ring and bridge
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_busy;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic [1:0]  rsp_status;
  logic        core_in_reset;
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic [1:0]  acc_status;

  // reset synchronizers
  ptu_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ptu_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // the burst path takes the core reset synchronously, so that a started
  // burst can finish, and is released after the rest of the core
  ptu_sync #(
    .WIDTH (1)
  ) u_core_sreset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (!core_rst_n),
    .q     (core_sreset_sync)
  );

  assign sreset_raw = test_mode ? !rst_core_n : core_sreset_sync;

  ptu_hazard #(
    .LANES (LANES)
  ) u_hazard (
    .clk            (clk_core),
    .sreset_raw     (sreset_raw),
    .pd_sym_strobe  (pd_sym_strobe),
    .core_rst_n     (core_rst_n),
    .rd_req_valid   (rd_req_valid),
    .rd_req_anchor  (rd_req_anchor),
    .rd_req_noread  (rd_req_noread),
    .rd_req_ready   (rd_req_ready),
    .rd_req_slot    (rd_req_slot),
    .cm_req_valid   (cm_req_valid),
    .cm_req_slot    (cm_req_slot),
    .cm_req_anchor  (cm_req_anchor),
    .cm_req_ready   (cm_req_ready),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .bc_start       (bc_start),
    .bc_rd_valid    (bc_rd_valid),
    .bc_rd_slot     (bc_rd_slot),
    .bc_rd_anchor   (bc_rd_anchor),
    .bc_cm_valid    (bc_cm_valid),
    .bc_cm_slot     (bc_cm_slot),
    .bc_cm_anchor   (bc_cm_anchor),
    .bc_sreset      (bc_sreset),
    .stream_running (stream_running),
    .strobe_ignored (strobe_ignored),
    .slots_idle     (slots_idle)
  );

  // bank columns
  for (genvar b = 0; b < 8; b++) begin : bank
    logic        column_sreset;
    logic        column_cr_valid;
    logic [1:0]  column_cr_kind;
    logic [3:0]  column_cr_index;
    logic [1:0]  column_cr_slot;
    logic [3:0]  column_cr_probe;
    logic [31:0] column_cr_data;
    logic [31:0] op_data;
    logic [31:0] column_op_data;
    logic        sram_csb0;
    logic        sram_web0;
    logic [3:0]  sram_wmask0;
    logic [8:0]  sram_addr0;
    logic [31:0] sram_din0;
    logic [31:0] sram_dout0;
    logic        sram_csb1;
    logic [8:0]  sram_addr1;
    logic [31:0] sram_dout1;
    logic        slice_enable;
    logic        capture;
    logic        next_load;
    logic        advance;
    logic        step_load;
    logic        step_zero;
    logic        tone_load;
    logic        tone_step;
    logic [127:0] coef;

    // The column applies the burst-path reset from its own copy, one edge
    // after the hazard unit, which starts and grants nothing in that edge.
    always_ff @(posedge clk_core) begin
      column_sreset <= bc_sreset;
    end

    // correction bus column register
    always_ff @(posedge clk_core) begin
      if (column_sreset)
        column_cr_valid <= 1'b0;
      else
        column_cr_valid <= cr_valid;
    end

    always_ff @(posedge clk_core) begin
      column_cr_kind <= cr_kind;
      column_cr_index <= cr_index;
      column_cr_slot <= cr_slot;
      column_cr_probe <= cr_probe[4 * (b % 2) +: 4];
      column_cr_data <= cr_data;
    end

    ptu_bank_port #(
      .BANK  (b),
      .LANES (LANES)
    ) u_bank_port (
      .clk          (clk_core),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .sreset       (column_sreset),
      .bc_rd_valid  (bc_rd_valid),
      .bc_rd_slot   (bc_rd_slot),
      .bc_rd_anchor (bc_rd_anchor),
      .bc_cm_valid  (bc_cm_valid),
      .bc_cm_slot   (bc_cm_slot),
      .bc_cm_anchor (bc_cm_anchor),
      .cr_valid     (column_cr_valid),
      .cr_kind      (column_cr_kind),
      .cr_index     (column_cr_index),
      .cr_slot      (column_cr_slot),
      .cr_probe     (column_cr_probe),
      .cr_data      (column_cr_data),
      .op_data      (op_data),
      .sram_csb0    (sram_csb0),
      .sram_web0    (sram_web0),
      .sram_wmask0  (sram_wmask0),
      .sram_addr0   (sram_addr0),
      .sram_din0    (sram_din0),
      .sram_dout0   (sram_dout0)
    );

    // operand bus column register
    always_ff @(posedge clk_core) begin
      column_op_data <= op_data;
    end

    assign operand_data[b] = column_op_data;

    ptu_sram u_bank_sram (
      .clk     (clk_core),
      .scan_en (scan_en),
      .csb0    (sram_csb0),
      .web0    (sram_web0),
      .wmask0  (sram_wmask0),
      .addr0   (sram_addr0),
      .din0    (sram_din0),
      .dout0   (sram_dout0),
      .csb1    (sram_csb1),
      .addr1   (sram_addr1),
      .dout1   (sram_dout1)
    );

    ptu_stream_sequencer u_sequencer (
      .clk          (clk_core),
      .sreset       (column_sreset),
      .bc_start     (bc_start),
      .sram_csb1    (sram_csb1),
      .sram_addr1   (sram_addr1),
      .slice_enable (slice_enable),
      .capture      (capture),
      .next_load    (next_load),
      .advance      (advance),
      .step_load    (step_load),
      .step_zero    (step_zero),
      .tone_load    (tone_load),
      .tone_step    (tone_step)
    );

    ptu_interp_slice u_slice (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .sram_dout1   (sram_dout1),
      .slice_enable (slice_enable),
      .capture      (capture),
      .next_load    (next_load),
      .advance      (advance),
      .step_load    (step_load),
      .step_zero    (step_zero),
      .tone_load    (tone_load),
      .tone_step    (tone_step),
      .coef         (coef)
    );

    assign pd_coef_data[64 * b +: 64] = coef[63:0];
    assign pd_coef_data[512 + 64 * b +: 64] = coef[127:64];
  end

  // stream valid from the controls of column 0, cleared at once by a core
  // reset like the output registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      pd_coef_valid <= 1'b0;
    else
      pd_coef_valid <= bank[0].tone_load || bank[0].tone_step;
  end

  // operand lanes, each the OR of its banks after the column registers
  always_comb begin
    lane_data = '0;
    for (int b = 0; b < 8; b++) begin
      lane_data[32 * ((2 * b) / FRAME) +: 32] = lane_data[32 * ((2 * b) / FRAME) +: 32] | operand_data[b];
    end
  end

  // error buffers: port 0 written by the ingress, port 1 read by the engine
  assign ebuf_din0[0] = ebuf0_din0;
  assign ebuf_din0[1] = ebuf1_din0;
  assign ebuf_csb1 = {ebuf1_csb1, ebuf0_csb1};
  assign ebuf_addr1[0] = ebuf0_addr1;
  assign ebuf_addr1[1] = ebuf1_addr1;
  assign ebuf0_dout1 = ebuf_dout1[0];
  assign ebuf1_dout1 = ebuf_dout1[1];

  for (genvar e = 0; e < 2; e++) begin : ebuf
    ptu_sram u_error_sram (
      .clk     (clk_core),
      .scan_en (scan_en),
      .csb0    (ebuf_csb0),
      .web0    (1'b0),
      .wmask0  (4'b1111),
      .addr0   (ebuf_addr0),
      .din0    (ebuf_din0[e]),
      .dout0   (),
      .csb1    (ebuf_csb1[e]),
      .addr1   (ebuf_addr1[e]),
      .dout1   (ebuf_dout1[e])
    );
  end

  ptu_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bc_err_data    (bc_err_data),
    .bc_err_valid   (bc_err_valid),
    .bc_err_last    (bc_err_last),
    .bc_err_ready   (bc_err_ready),
    .active_mask    (active_mask),
    .set_valid      (set_valid),
    .set_count      (set_count),
    .set_mask       (set_mask),
    .set_take       (set_take),
    .errors_done    (errors_done),
    .ebuf_csb0      (ebuf_csb0),
    .ebuf_addr0     (ebuf_addr0),
    .ebuf0_din0     (ebuf0_din0),
    .ebuf1_din0     (ebuf1_din0),
    .report_dropped (report_dropped),
    .complete_flags (complete_flags)
  );

  // the probe remainder holds a new set back from the engine
  assign engine_set_valid = set_valid & probe_ready;

  ptu_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .set_valid      (engine_set_valid),
    .set_mask       (set_mask),
    .set_take       (set_take),
    .errors_done    (errors_done),
    .ebuf0_csb1     (ebuf0_csb1),
    .ebuf0_addr1    (ebuf0_addr1),
    .ebuf0_dout1    (ebuf0_dout1),
    .ebuf1_csb1     (ebuf1_csb1),
    .ebuf1_addr1    (ebuf1_addr1),
    .ebuf1_dout1    (ebuf1_dout1),
    .mu_shift       (mu_shift),
    .active_mask    (active_mask),
    .probe_column   (probe_column),
    .leave_valid    (leave_valid),
    .leave_line     (leave_line),
    .leave_start    (leave_start),
    .load_valid     (load_valid),
    .load_first     (load_first),
    .load_count     (load_count),
    .load_done      (load_done),
    .read_valid     (read_valid),
    .read_anchor    (read_anchor),
    .read_done      (read_done),
    .stage_index    (stage_index),
    .stage_rdata    (stage_rdata),
    .stage_we       (stage_we),
    .stage_windex   (stage_windex),
    .stage_wdata    (stage_wdata),
    .rd_req_valid   (rd_req_valid),
    .rd_req_anchor  (rd_req_anchor),
    .rd_req_noread  (rd_req_noread),
    .rd_req_ready   (rd_req_ready),
    .rd_req_slot    (rd_req_slot),
    .cm_req_valid   (cm_req_valid),
    .cm_req_slot    (cm_req_slot),
    .cm_req_anchor  (cm_req_anchor),
    .cm_req_ready   (cm_req_ready),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .slots_idle     (slots_idle),
    .op_data        (lane_data),
    .cr_valid       (cr_valid),
    .cr_kind        (cr_kind),
    .cr_index       (cr_index),
    .cr_slot        (cr_slot),
    .cr_probe       (cr_probe),
    .cr_data        (cr_data),
    .busy_update    (busy_update),
    .busy_sm        (busy_sm),
    .recip_overflow (recip_overflow),
    .pass_done      (pass_done)
  );

  ptu_registers u_registers (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_status     (acc_status),
    .mu_shift       (mu_shift),
    .active_mask    (active_mask),
    .probe_ready    (probe_ready),
    .probe_column   (probe_column),
    .leave_valid    (leave_valid),
    .leave_line     (leave_line),
    .leave_start    (leave_start),
    .load_valid     (load_valid),
    .load_first     (load_first),
    .load_count     (load_count),
    .load_done      (load_done),
    .read_valid     (read_valid),
    .read_anchor    (read_anchor),
    .read_done      (read_done),
    .stage_index    (stage_index),
    .stage_rdata    (stage_rdata),
    .stage_we       (stage_we),
    .stage_windex   (stage_windex),
    .stage_wdata    (stage_wdata),
    .busy_update    (busy_update),
    .busy_sm        (busy_sm),
    .stream_running (stream_running),
    .set_valid      (set_valid),
    .complete_flags (complete_flags),
    .set_count      (set_count),
    .strobe_ignored (strobe_ignored),
    .report_dropped (report_dropped),
    .recip_overflow (recip_overflow),
    .pass_done      (pass_done)
  );

  ptu_ring_bridge u_ring_bridge (
    .clk_ring      (clk_ring),
    .ring_rst_n    (ring_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_busy      (req_busy),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .rsp_status    (rsp_status),
    .core_in_reset (core_in_reset),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_status    (acc_status)
  );

  ptu_ring_node #(
    .RING_ID (RING_ID)
  ) u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_busy       (req_busy),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .rsp_status     (rsp_status),
    .core_in_reset  (core_in_reset)
  );

  // scan chains are stitched by scan insertion
  assign scan_out = 8'b0;

endmodule
