module ptu_hazard #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       sreset_raw,
  input  logic       pd_sym_strobe,
  input  logic       core_rst_n,
  input  logic       rd_req_valid,
  input  logic [7:0] rd_req_anchor,
  input  logic       rd_req_noread,
  output logic       rd_req_ready,
  output logic [1:0] rd_req_slot,
  input  logic       cm_req_valid,
  input  logic [1:0] cm_req_slot,
  input  logic [7:0] cm_req_anchor,
  output logic       cm_req_ready,
  input  logic       release_valid,
  input  logic [1:0] release_slot,
  output logic       bc_start,
  output logic       bc_rd_valid,
  output logic [1:0] bc_rd_slot,
  output logic [7:0] bc_rd_anchor,
  output logic       bc_cm_valid,
  output logic [1:0] bc_cm_slot,
  output logic [7:0] bc_cm_anchor,
  output logic       bc_sreset,
  output logic       stream_running,
  output logic       strobe_ignored,
  output logic       slots_idle
);

  localparam int FRAME = (16 + LANES - 1) / LANES;
  localparam logic [3:0] LAST_CYCLE = 4'(FRAME - 1);
  localparam logic [3:0] COMMIT_CYCLE = 4'(FRAME / 2);
  localparam logic [10:0] LAST_EDGE = 11'd1031;

  logic        sreset;
  logic        strobe;
  logic [3:0]  frame_cycle;
  logic [3:0]  slot_busy;
  logic [1:0]  free_slot;
  logic        read_pending;
  logic [7:0]  read_anchor;
  logic        read_noread;
  logic        commit_pending;
  logic [1:0]  commit_slot;
  logic [7:0]  commit_anchor;
  logic [10:0] stream_edge;
  logic        stream_active;
  logic        start;
  logic        read_cycle;
  logic        commit_cycle;
  logic        read_meets;
  logic        commit_hold;
  logic        read_grant;
  logic        commit_grant;
  logic [3:0]  read_taken;
  logic [3:0]  commit_freed;
  logic [3:0]  release_freed;

  // sync reset and strobe register
  always_ff @(posedge clk) begin
    sreset <= sreset_raw;
  end

  always_ff @(posedge clk) begin
    if (sreset)
      strobe <= 1'b0;
    else
      strobe <= pd_sym_strobe;
  end

  assign bc_sreset = sreset;

  always_ff @(posedge clk) begin
    if (sreset || frame_cycle == LAST_CYCLE)
      frame_cycle <= '0;
    else
      frame_cycle <= frame_cycle + 1'b1;
  end

  // grant cycles decoded one cycle early
  always_ff @(posedge clk) begin
    read_cycle <= sreset || frame_cycle == LAST_CYCLE;
    commit_cycle <= !sreset && frame_cycle == COMMIT_CYCLE - 1'b1;
  end

  // Engine requests are sampled first, so that no grant depends on a
  // register with an asynchronous reset and a core reset cannot split a grant
  // between columns. These and the strobe register are still clear at the
  // edge that releases sreset, so the first start or grant after a reset
  // comes one edge later, when the column copies of sreset are released too.
  always_ff @(posedge clk) begin
    if (sreset) begin
      read_pending <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      read_pending <= rd_req_valid;
      commit_pending <= cm_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_anchor <= rd_req_anchor;
    read_noread <= rd_req_noread;
    commit_slot <= cm_req_slot;
    commit_anchor <= cm_req_anchor;
  end

  // stream edge counter
  assign stream_active = stream_edge != '0;
  assign start = strobe && !stream_active && !sreset;

  always_ff @(posedge clk) begin
    if (sreset)
      stream_edge <= '0;
    else if (start)
      stream_edge <= 11'd1;
    else if (stream_edge == LAST_EDGE)
      stream_edge <= '0;
    else if (stream_active)
      stream_edge <= stream_edge + 1'b1;
  end

  // a burst captured at the edge before the stream reads its anchor (edge 4a,
  // or edge 2 for anchor 0) is held for a frame. The compare for anchor 1 on
  // is made a cycle early to keep the broadcast path short.
  always_ff @(posedge clk) begin
    read_meets <= stream_edge + 11'd3 == {1'b0, cm_req_anchor, 2'b00};
  end

  assign commit_hold = start ? commit_anchor == 8'd0 : read_meets;

  // grants
  always_comb begin
    free_slot = 2'd3;
    if (!slot_busy[2])
      free_slot = 2'd2;
    if (!slot_busy[1])
      free_slot = 2'd1;
    if (!slot_busy[0])
      free_slot = 2'd0;
  end

  assign read_grant = read_pending && read_cycle && !(&slot_busy) && !sreset;
  assign commit_grant = commit_pending && commit_cycle && !commit_hold && !sreset;

  // slot table
  assign read_taken = read_grant ? 4'b0001 << free_slot : 4'b0000;
  assign commit_freed = commit_grant ? 4'b0001 << commit_slot : 4'b0000;
  assign release_freed = release_valid ? 4'b0001 << release_slot : 4'b0000;

  always_ff @(posedge clk) begin
    if (sreset)
      slot_busy <= '0;
    else
      slot_busy <= (slot_busy | read_taken) & ~commit_freed & ~release_freed;
  end

  assign slots_idle = slot_busy == '0;

  // handshakes and broadcast
  assign rd_req_ready = read_grant;
  assign rd_req_slot = free_slot;
  assign cm_req_ready = commit_grant;

  assign bc_start = start;
  assign bc_rd_valid = read_grant && !read_noread;
  assign bc_rd_slot = free_slot;
  assign bc_rd_anchor = read_anchor;
  assign bc_cm_valid = commit_grant;
  assign bc_cm_slot = commit_slot;
  assign bc_cm_anchor = commit_anchor;

  // status
  assign stream_running = start || stream_active;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      strobe_ignored <= 1'b0;
    else
      strobe_ignored <= strobe && stream_active && !sreset;
  end

endmodule
