module ptu_ring_bridge (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        req_busy,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic [1:0]  rsp_status,
  output logic        core_in_reset,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [1:0]  acc_status
);

  localparam logic [1:0] STATUS_RESET = 2'd2;

  logic        ring_up;
  logic        request;
  logic        ack_seen;
  logic        core_running;
  logic        answer;
  logic        answer_reset;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_up;
  logic        ack;
  logic        request_seen;
  logic        ring_running;
  logic        take;
  logic        busy;
  logic        orphan;
  logic [31:0] held_rdata;
  logic [1:0]  held_status;

  // ring half
  ptu_sync u_ack_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  ptu_sync u_core_reset_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;
  assign req_busy = request | ack_seen;

  // an acknowledge that got through wins over the reset, because the core has then finished the access
  assign answer = request & (ack_seen | core_in_reset);

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
      request <= 1'b0;
      rsp_valid <= 1'b0;
      answer_reset <= 1'b0;
    end else begin
      ring_up <= 1'b1;
      request <= req_valid | (request & ~answer);
      rsp_valid <= answer;
      answer_reset <= answer & ~ack_seen;
    end
  end

  // the node requests only while req_busy is low, so the held command changes only with both flags low
  always_ff @(posedge clk_ring) begin
    if (req_valid) begin
      held_write <= req_write;
      held_addr <= req_addr;
      held_wdata <= req_wdata;
    end
  end

  assign rsp_rdata = held_rdata;
  assign rsp_status = answer_reset ? STATUS_RESET : held_status;

  // core half
  ptu_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  ptu_sync u_ring_reset_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ring_up),
    .q     (ring_running)
  );

  assign take = request_seen & ~ack & ~busy;

  // an access whose ring side was reset still completes, but raises no acknowledge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      acc_valid <= 1'b0;
      busy <= 1'b0;
      orphan <= 1'b0;
      ack <= 1'b0;
    end else begin
      core_up <= 1'b1;
      acc_valid <= take;
      busy <= take | (busy & ~acc_done);
      orphan <= busy & ~acc_done & (orphan | ~ring_running);
      ack <= (acc_done & ~orphan) | (ack & request_seen);
    end
  end

  always_ff @(posedge clk_core) begin
    if (acc_done) begin
      held_rdata <= acc_rdata;
      held_status <= acc_status;
    end
  end

  assign acc_write = held_write;
  assign acc_addr = held_addr;
  assign acc_wdata = held_wdata;

endmodule
