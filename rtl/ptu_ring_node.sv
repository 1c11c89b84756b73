module ptu_ring_node #(
  parameter logic [3:0] RING_ID = 4'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_busy,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic [1:0]  rsp_status,
  input  logic        core_in_reset
);

  localparam logic [3:0]  MASTER = 4'hF;
  localparam logic [3:0]  OP_WRITE = 4'd1;
  localparam logic [3:0]  OP_READ = 4'd2;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_BUSY = 2'd1;
  localparam logic [1:0]  STATUS_RESET = 2'd2;
  localparam logic [1:0]  STATUS_ERROR = 2'd3;
  localparam logic [15:0] REFUSED_ADDR = 16'hFF00;
  localparam logic [15:0] NODE_STATUS_ADDR = 16'hFF01;

  typedef enum logic [1:0] {
    FREE,
    WAIT,
    READY
  } pending_state_t;

  logic        packet_start;
  logic        own_start;
  logic        owned;
  logic        consume;
  logic        pass;
  logic        rx_word;
  logic        rx_open;
  logic [1:0]  rx_words;
  logic [3:0]  rx_op;
  logic [7:0]  rx_tag;
  logic [15:0] rx_addr;
  logic [15:0] rx_wdata_high;
  logic        cut;
  logic        complete;
  logic        is_write;
  logic        op_known;
  logic        node_address;
  logic        node_access;
  logic        error_outcome;
  logic        node_outcome;
  logic        core_target;
  logic        pending;
  logic        reset_outcome;
  logic        busy_outcome;
  logic        accept;
  logic        answer_now;
  logic [1:0]  answer_status;
  logic [15:0] node_value;

  pending_state_t pending_state;
  logic [7:0]  pending_tag;
  logic [15:0] pending_addr;
  logic        pending_read;
  logic [1:0]  pending_status;
  logic [31:0] pending_data;

  logic        cut_valid;
  logic        cut_store;
  logic [7:0]  cut_tag;
  logic [15:0] cut_addr;

  logic [15:0] refused;
  logic [16:0] refused_sum;
  logic        refused_clear;
  logic        refuse_now;
  logic        response_reset;

  logic [1:0]  passing_left;
  logic        opening;
  logic        insert_pending;
  logic        insert_cut;
  logic        start;
  logic [15:0] start_word;
  logic [47:0] start_rest;
  logic [1:0]  emit_left;
  logic [47:0] emit_words;

  logic [15:0] buffer_data [3];
  logic        buffer_sop [3];
  logic [1:0]  buffer_count;
  logic [1:0]  write_index;
  logic        buffer_empty;
  logic        push;
  logic        pop;

  // input parse
  assign packet_start = ring_in_valid & ring_in_sop;
  assign own_start = packet_start & (ring_in_data[15:12] == RING_ID);
  assign consume = own_start | (ring_in_valid & ~ring_in_sop & owned);
  assign pass = ring_in_valid & ~consume;
  assign rx_word = consume & ~ring_in_sop;

  // words after a request's gap or fourth word belong to it, so they are dropped with it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
    end else if (packet_start) begin
      owned <= own_start;
    end
  end

  // request receive
  assign cut = rx_open & (~ring_in_valid | packet_start);
  assign complete = rx_open & rx_word & (rx_words == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_open <= 1'b0;
    end else if (own_start) begin
      rx_open <= 1'b1;
    end else if (cut || complete) begin
      rx_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (own_start) begin
      rx_words <= 2'd1;
      rx_op <= ring_in_data[11:8];
      rx_tag <= ring_in_data[7:0];
      rx_addr <= '0;
    end else if (rx_word) begin
      rx_words <= rx_words + 2'd1;
      if (rx_words == 2'd1) begin
        rx_addr <= ring_in_data;
      end
      if (rx_words == 2'd2) begin
        rx_wdata_high <= ring_in_data;
      end
    end
  end

  // decision at the fourth word
  assign is_write = (rx_op == OP_WRITE);
  assign op_known = is_write | (rx_op == OP_READ);
  assign node_address = (rx_addr[15:8] == 8'hFF);
  assign node_access = (rx_addr == REFUSED_ADDR) | ((rx_addr == NODE_STATUS_ADDR) & ~is_write);

  // the acknowledge may still be falling after the answer has left, and the bridge takes nothing until it has
  assign pending = (pending_state != FREE) | req_busy;

  assign error_outcome = ~op_known | (node_address & ~node_access);
  assign node_outcome = ~error_outcome & node_address;
  assign core_target = ~error_outcome & ~node_address;
  assign reset_outcome = core_target & core_in_reset;
  assign busy_outcome = core_target & ~core_in_reset & pending;
  assign accept = complete & core_target & ~core_in_reset & ~pending;
  assign answer_now = complete & ~accept;

  always_comb begin
    answer_status = STATUS_OK;
    if (busy_outcome) begin
      answer_status = STATUS_BUSY;
    end
    if (reset_outcome) begin
      answer_status = STATUS_RESET;
    end
    if (error_outcome) begin
      answer_status = STATUS_ERROR;
    end
  end

  always_comb begin
    node_value = '0;
    if (node_outcome && !is_write) begin
      node_value = (rx_addr == REFUSED_ADDR) ? refused : {14'd0, pending, core_in_reset};
    end
  end

  // core access
  assign req_valid = accept;
  assign req_write = is_write;
  assign req_addr = rx_addr;
  assign req_wdata = {rx_wdata_high, ring_in_data};

  // pending request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_state <= FREE;
    end else if (accept) begin
      pending_state <= WAIT;
    end else if (rsp_valid && pending_state == WAIT) begin
      pending_state <= READY;
    end else if (insert_pending) begin
      pending_state <= FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_tag <= rx_tag;
      pending_addr <= rx_addr;
      pending_read <= ~is_write;
    end
    if (rsp_valid && pending_state == WAIT) begin
      pending_status <= rsp_status;
      pending_data <= (pending_read && rsp_status == STATUS_OK) ? rsp_rdata : 32'd0;
    end
  end

  // request with a gap or a missing word
  assign cut_store = cut & (~cut_valid | insert_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= cut_store | (cut_valid & ~insert_cut);
    end
  end

  always_ff @(posedge clk) begin
    if (cut_store) begin
      cut_tag <= rx_tag;
      cut_addr <= rx_addr;
    end
  end

  // refusal counter
  assign refuse_now = complete & (busy_outcome | reset_outcome);
  assign response_reset = rsp_valid & (pending_state == WAIT) & (rsp_status == STATUS_RESET);
  assign refused_clear = complete & node_outcome & is_write;
  assign refused_sum = {1'b0, refused} + 17'(refuse_now) + 17'(response_reset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= '0;
    end else if (refused_clear) begin
      refused <= '0;
    end else begin
      refused <= refused_sum[16] ? 16'hFFFF : refused_sum[15:0];
    end
  end

  // packet boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passing_left <= '0;
    end else if (pass && ring_in_sop) begin
      passing_left <= 2'd3;
    end else if (pass && passing_left != 2'd0) begin
      passing_left <= passing_left - 2'd1;
    end else if (own_start) begin
      passing_left <= 2'd0;
    end
  end

  // response output
  assign opening = ~ring_in_valid
                 & (passing_left == 2'd0)
                 & buffer_empty
                 & (emit_left == 2'd0)
                 & ((pending_state == READY) | cut_valid);
  assign insert_pending = opening & (pending_state == READY);
  assign insert_cut = opening & ~insert_pending;

  // an answer in place never waits, because at most three words are queued and the request's first three words drain them
  assign start = answer_now | opening;

  always_comb begin
    if (answer_now) begin
      start_word = {MASTER, 2'b00, answer_status, rx_tag};
      start_rest = {rx_addr, 16'd0, node_value};
    end else if (insert_pending) begin
      start_word = {MASTER, 2'b00, pending_status, pending_tag};
      start_rest = {pending_addr, pending_data};
    end else begin
      start_word = {MASTER, 2'b00, STATUS_ERROR, cut_tag};
      start_rest = {cut_addr, 32'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_left <= '0;
    end else if (start) begin
      emit_left <= 2'd3;
    end else if (emit_left != 2'd0) begin
      emit_left <= emit_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      emit_words <= start_rest;
    end else if (emit_left != 2'd0) begin
      emit_words <= {emit_words[31:0], 16'd0};
    end
  end

  // delay buffer for words that arrive while a response goes out
  assign buffer_empty = (buffer_count == 2'd0);
  assign push = pass & ((emit_left != 2'd0) | ~buffer_empty);
  assign pop = ~start & (emit_left == 2'd0) & ~buffer_empty;
  assign write_index = buffer_count - 2'(pop);

  for (genvar index = 0; index < 3; index++) begin : entry
    if (index < 2) begin : shift
      always_ff @(posedge clk) begin
        if (push && write_index == 2'(index)) begin
          buffer_data[index] <= ring_in_data;
          buffer_sop[index] <= ring_in_sop;
        end else if (pop) begin
          buffer_data[index] <= buffer_data[index + 1];
          buffer_sop[index] <= buffer_sop[index + 1];
        end
      end
    end else begin : top
      always_ff @(posedge clk) begin
        if (push && write_index == 2'(index)) begin
          buffer_data[index] <= ring_in_data;
          buffer_sop[index] <= ring_in_sop;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
    end
  end

  // ring out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= '0;
    end else if (emit_left != 2'd0) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b0;
      ring_out_data <= emit_words[47:32];
    end else if (start) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b1;
      ring_out_data <= start_word;
    end else if (!buffer_empty) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= buffer_sop[0];
      ring_out_data <= buffer_data[0];
    end else begin
      ring_out_valid <= pass;
      ring_out_sop <= pass & ring_in_sop;
      ring_out_data <= pass ? ring_in_data : 16'd0;
    end
  end

endmodule
