module ptu_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] bc_err_data,
  input  logic        bc_err_valid,
  input  logic        bc_err_last,
  output logic        bc_err_ready,
  input  logic [3:0]  active_mask,
  output logic        set_valid,
  output logic [15:0] set_count,
  output logic [3:0]  set_mask,
  input  logic        set_take,
  input  logic        errors_done,
  output logic        ebuf_csb0,
  output logic [8:0]  ebuf_addr0,
  output logic [31:0] ebuf0_din0,
  output logic [31:0] ebuf1_din0,
  output logic        report_dropped,
  output logic [3:0]  complete_flags
);

  localparam logic [7:0] REPORT_TYPE = 8'hE5;
  localparam logic [6:0] LAST_BEAT = 7'd127;

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    DISCARD
  } report_state_t;

  report_state_t state;
  report_state_t state_next;
  logic [1:0]    report_line;
  logic [15:0]   report_count;
  logic          report_right;
  logic [2:0]    report_amount;
  logic [6:0]    beat;
  logic          take;
  logic [1:0]    header_line;
  logic          header_valid;
  logic          header_accept;
  logic          data_live;
  logic          beat_write;
  logic          beat_final;
  logic          beat_complete;
  logic          drop;
  logic [3:0]    complete;
  logic [3:0]    complete_next;
  logic [15:0]   line_count [4];
  logic [15:0]   first_count;
  logic [3:0]    line_match;
  logic          latch;
  logic          waiting;
  logic          waiting_next;
  logic          stage_write;
  logic          stage_right;
  logic [8:0]    stage_address;
  logic [63:0]   aligned;

  // beat decode
  assign take = bc_err_valid & bc_err_ready;
  assign header_line = bc_err_data[9:8];
  assign header_valid = (bc_err_data[7:0] == REPORT_TYPE)
                      & (bc_err_data[11:10] == 2'b00)
                      & (bc_err_data[63:32] == 32'd0)
                      & active_mask[header_line]
                      & ~bc_err_last;
  assign header_accept = take & (state == HEADER) & header_valid;
  // a report whose line is inactive at any cycle of its data state leaves
  // it: the rest of the report is discarded, writes nothing and counts no drop
  assign data_live = (state == DATA) & active_mask[report_line];
  assign beat_write = take & data_live;
  assign beat_final = (beat == LAST_BEAT);
  assign beat_complete = beat_write & bc_err_last & beat_final;
  assign drop = take & (((state == HEADER) & ~header_valid) | (data_live & (bc_err_last ^ beat_final)));

  // report state
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (take) begin
          if (header_valid) begin
            state_next = DATA;
          end else if (!bc_err_last) begin
            state_next = DISCARD;
          end
        end
      end
      DATA: begin
        if (take && bc_err_last) begin
          state_next = HEADER;
        end else if ((take && beat_final) || !active_mask[report_line]) begin
          state_next = DISCARD;
        end
      end
      default: begin
        if (take && bc_err_last) begin
          state_next = HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  // header fields and beat counter
  always_ff @(posedge clk) begin
    if (header_accept) begin
      report_line <= header_line;
      report_count <= bc_err_data[31:16];
      report_right <= bc_err_data[15];
      report_amount <= bc_err_data[15] ? ~bc_err_data[14:12] : bc_err_data[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      beat <= '0;
    end else if (beat_write) begin
      beat <= beat + 7'd1;
    end
  end

  // complete flags
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      complete_next[line] = active_mask[line]
                          & ~latch
                          & ((beat_complete & (report_line == 2'(line)))
                             | (complete[line] & ~(header_accept & (header_line == 2'(line)))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      complete <= complete_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_complete) begin
      line_count[report_line] <= report_count;
    end
  end

  assign complete_flags = complete;

  // set latch
  always_comb begin
    first_count = line_count[3];
    for (int line = 2; line >= 0; line--) begin
      if (active_mask[line]) begin
        first_count = line_count[line];
      end
    end
  end

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      line_match[line] = ~active_mask[line] | (complete[line] & (line_count[line] == first_count));
    end
  end

  assign latch = (|active_mask) & (&line_match);
  assign waiting_next = latch | (waiting & ~errors_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      bc_err_ready <= 1'b0;
      set_valid <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      waiting <= waiting_next;
      bc_err_ready <= ~waiting_next;
      set_valid <= latch | (set_valid & ~set_take);
      report_dropped <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (latch) begin
      set_count <= first_count;
      set_mask <= active_mask;
    end
  end

  // scale alignment
  for (genvar part = 0; part < 4; part++) begin : align
    logic signed [15:0] raw;
    logic [6:0]         sign_change;
    logic               overflow;
    logic [15:0]        left;
    logic [15:0]        right;
    logic [15:0]        shifted;

    assign raw = bc_err_data[16*part +: 16];
    assign sign_change = raw[14:8] ^ {7{raw[15]}};
    assign overflow = |(sign_change & ~(7'h7F >> report_amount));
    assign left = overflow ? {raw[15], {15{~raw[15]}}} : raw << report_amount;
    assign right = raw >>> report_amount;

    always_ff @(posedge clk) begin
      shifted <= report_right ? right : left;
    end

    // the shift above stops one place short, so the dropped half bit is still there to round with
    assign aligned[16*part +: 16] = stage_right ? {shifted[15], shifted[15:1]} + {15'd0, shifted[0]} : shifted;
  end

  // error buffer port 0
  always_ff @(posedge clk) begin
    stage_right <= report_right;
    stage_address <= {report_line, beat};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      ebuf_csb0 <= 1'b1;
    end else begin
      stage_write <= beat_write;
      ebuf_csb0 <= ~stage_write;
    end
  end

  always_ff @(posedge clk) begin
    ebuf_addr0 <= stage_address;
    ebuf0_din0 <= aligned[31:0];
    ebuf1_din0 <= aligned[63:32];
  end

endmodule
