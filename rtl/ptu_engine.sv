module ptu_engine #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  set_valid,
  input  logic [3:0]            set_mask,
  output logic                  set_take,
  output logic                  errors_done,
  output logic                  ebuf0_csb1,
  output logic [8:0]            ebuf0_addr1,
  input  logic [31:0]           ebuf0_dout1,
  output logic                  ebuf1_csb1,
  output logic [8:0]            ebuf1_addr1,
  input  logic [31:0]           ebuf1_dout1,
  input  logic [3:0]            mu_shift,
  input  logic [3:0]            active_mask,
  input  logic [7:0]            probe_column,
  input  logic                  leave_valid,
  input  logic [1:0]            leave_line,
  output logic                  leave_start,
  input  logic                  load_valid,
  input  logic [7:0]            load_first,
  input  logic [7:0]            load_count,
  output logic                  load_done,
  input  logic                  read_valid,
  input  logic [7:0]            read_anchor,
  output logic                  read_done,
  output logic [3:0]            stage_index,
  input  logic [31:0]           stage_rdata,
  output logic                  stage_we,
  output logic [3:0]            stage_windex,
  output logic [31:0]           stage_wdata,
  output logic                  rd_req_valid,
  output logic [7:0]            rd_req_anchor,
  output logic                  rd_req_noread,
  input  logic                  rd_req_ready,
  input  logic [1:0]            rd_req_slot,
  output logic                  cm_req_valid,
  output logic [1:0]            cm_req_slot,
  output logic [7:0]            cm_req_anchor,
  input  logic                  cm_req_ready,
  output logic                  release_valid,
  output logic [1:0]            release_slot,
  input  logic                  slots_idle,
  input  logic [32*LANES-1:0]   op_data,
  output logic                  cr_valid,
  output logic [1:0]            cr_kind,
  output logic [3:0]            cr_index,
  output logic [1:0]            cr_slot,
  output logic [7:0]            cr_probe,
  output logic [31:0]           cr_data,
  output logic                  busy_update,
  output logic                  busy_sm,
  output logic                  recip_overflow,
  output logic                  pass_done
);

  localparam int FRAME = (16 + LANES - 1) / LANES;

  localparam logic [1:0] KIND_TERM = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_ZERO = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    UPDATE_RUN,
    SM_REQUEST,
    SM_FETCH,
    SM_RECIPROCAL,
    SM_WEIGHT,
    SM_VECTOR,
    SM_CORRECT,
    SM_DRAIN,
    LOAD_REQUEST,
    LOAD_SEND,
    LOAD_DRAIN,
    READ_REQUEST,
    READ_FETCH,
    READ_WRITE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    OP_DIVISOR,
    OP_WEIGHT_I,
    OP_WEIGHT_Q,
    OP_VECTOR_I,
    OP_VECTOR_Q,
    OP_CORRECT_I,
    OP_CORRECT_Q
  } operation_t;

  state_t state;

  logic grant;
  logic final_commit;
  logic commit_writing;
  logic job_end;
  logic fetch_done;
  logic phase_done;
  logic load_last_send;
  logic read_last_write;

  // clock gate
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = state != IDLE || leave_valid || set_valid || load_valid || read_valid;

  ptu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en | test_mode),
    .gclk        (gated_clk)
  );

  // job control, on the free clock to see an idle engine's requests
  logic [3:0] pass_mask;
  logic [3:0] pass_shift;
  logic [7:0] probe_code;
  logic [1:0] leave_k;
  logic [7:0] last_anchor;

  assign grant = rd_req_valid && rd_req_ready;
  assign final_commit = cm_req_valid && cm_req_ready && cm_req_anchor == last_anchor;

  // A job ends when its last burst has written word 1 and the hazard unit has
  // freed every slot, so that a ring read after it sees the job's values.
  assign job_end = slots_idle && !commit_writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy_update <= 1'b0;
      busy_sm <= 1'b0;
      commit_writing <= 1'b0;
      pass_mask <= '0;
      pass_shift <= '0;
      probe_code <= '0;
      leave_k <= '0;
      last_anchor <= '0;
      rd_req_valid <= 1'b0;
      set_take <= 1'b0;
      leave_start <= 1'b0;
      load_done <= 1'b0;
      read_done <= 1'b0;
      release_valid <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      set_take <= 1'b0;
      leave_start <= 1'b0;
      load_done <= 1'b0;
      read_done <= 1'b0;
      release_valid <= 1'b0;
      pass_done <= 1'b0;
      commit_writing <= cm_req_valid && cm_req_ready;
      case (state)
        IDLE: begin
          last_anchor <= 8'd255;
          if (slots_idle) begin
            if (leave_valid) begin
              state <= SM_REQUEST;
              busy_sm <= 1'b1;
              leave_k <= leave_line;
              leave_start <= 1'b1;
              rd_req_valid <= 1'b1;
            end else if (set_valid) begin
              state <= UPDATE_RUN;
              busy_update <= 1'b1;
              pass_mask <= set_mask & active_mask;
              pass_shift <= mu_shift;
              for (int line = 0; line < 4; line++) begin
                probe_code[2 * line +: 2] <= set_mask[line] && active_mask[line] ? probe_column[2 * line +: 2] : 2'b00;
              end
              set_take <= 1'b1;
              rd_req_valid <= 1'b1;
            end else if (load_valid) begin
              state <= LOAD_REQUEST;
              last_anchor <= load_first + load_count;
              rd_req_valid <= 1'b1;
            end else if (read_valid) begin
              state <= READ_REQUEST;
              rd_req_valid <= 1'b1;
            end
          end
        end
        UPDATE_RUN: begin
          if (grant) begin
            rd_req_valid <= rd_req_anchor != 8'd255;
          end
          if (final_commit) begin
            state <= FINISH;
            pass_done <= 1'b1;
          end
        end
        SM_REQUEST: begin
          if (grant) begin
            state <= SM_FETCH;
            rd_req_valid <= 1'b0;
          end
        end
        SM_FETCH: begin
          if (fetch_done) begin
            state <= SM_RECIPROCAL;
          end
        end
        SM_RECIPROCAL: begin
          if (phase_done) begin
            state <= SM_WEIGHT;
          end
        end
        SM_WEIGHT: begin
          if (phase_done) begin
            state <= SM_VECTOR;
          end
        end
        SM_VECTOR: begin
          if (phase_done) begin
            state <= SM_CORRECT;
          end
        end
        SM_CORRECT: begin
          if (phase_done) begin
            if (rd_req_anchor == 8'd255) begin
              state <= SM_DRAIN;
            end else begin
              state <= SM_REQUEST;
              rd_req_valid <= 1'b1;
            end
          end
        end
        LOAD_REQUEST: begin
          if (grant) begin
            state <= LOAD_SEND;
            rd_req_valid <= 1'b0;
          end
        end
        LOAD_SEND: begin
          if (load_last_send) begin
            if (rd_req_anchor == last_anchor) begin
              state <= LOAD_DRAIN;
            end else begin
              state <= LOAD_REQUEST;
              rd_req_valid <= 1'b1;
            end
          end
        end
        SM_DRAIN, LOAD_DRAIN: begin
          if (final_commit) begin
            state <= FINISH;
            load_done <= state == LOAD_DRAIN;
          end
        end
        READ_REQUEST: begin
          if (grant) begin
            state <= READ_FETCH;
            rd_req_valid <= 1'b0;
          end
        end
        READ_FETCH: begin
          if (fetch_done) begin
            state <= READ_WRITE;
          end
        end
        READ_WRITE: begin
          if (read_last_write) begin
            state <= FINISH;
            read_done <= 1'b1;
            release_valid <= 1'b1;
          end
        end
        FINISH: begin
          if (job_end) begin
            state <= IDLE;
            busy_update <= 1'b0;
            busy_sm <= 1'b0;
          end
        end
      endcase
    end
  end

  // The fields of the read request, kept out of the asynchronous reset with
  // the other fields that the hazard unit and the columns sample, so that
  // they change only with the job and no edge takes some of them cleared and
  // others not; in reset the job state is IDLE, which clears them.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        rd_req_anchor <= '0;
        rd_req_noread <= 1'b0;
        if (slots_idle && !leave_valid && !set_valid) begin
          if (load_valid) begin
            rd_req_anchor <= load_first;
            rd_req_noread <= 1'b1;
          end else if (read_valid) begin
            rd_req_anchor <= read_anchor;
          end
        end
      end
      UPDATE_RUN: begin
        if (grant) begin
          rd_req_anchor <= rd_req_anchor + 8'd1;
        end
      end
      SM_CORRECT: begin
        if (phase_done && rd_req_anchor != 8'd255) begin
          rd_req_anchor <= rd_req_anchor + 8'd1;
        end
      end
      LOAD_SEND: begin
        if (load_last_send && rd_req_anchor != last_anchor) begin
          rd_req_anchor <= rd_req_anchor + 8'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // slot of the anchor in fetch, and the anchor of every slot
  logic [1:0] fetch_slot;
  logic [7:0] fetch_anchor;
  logic       fetch_update;
  logic [7:0] slot_anchor [4];
  logic [5:0] grant_delay;

  assign release_slot = fetch_slot;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay <= '0;
      fetch_update <= 1'b0;
    end else begin
      grant_delay <= {grant_delay[4:0], grant && !rd_req_noread};
      if (grant) begin
        fetch_update <= state == UPDATE_RUN;
      end
    end
  end

  // the fetch slot is the slot of a release and of the corrections: without
  // the asynchronous reset, like the request fields
  always_ff @(posedge gated_clk) begin
    if (grant) begin
      fetch_slot <= rd_req_slot;
      fetch_anchor <= rd_req_anchor;
      slot_anchor[rd_req_slot] <= rd_req_anchor;
    end
  end

  // error reads, line l addressed at edge g + l and captured at g + l + 2
  logic       error_read;
  logic [1:0] error_line;
  logic       error_parity;
  logic [31:0] error_word;
  logic [31:0] error_stage [4];
  logic [31:0] error_value [4];

  // The request anchor moves on at the grant, so lines 1 to 3 take their
  // address from the fetch copy.
  logic [7:0] error_anchor;

  assign error_anchor = grant ? rd_req_anchor : fetch_anchor;

  always_comb begin
    error_read = 1'b0;
    error_line = '0;
    error_parity = error_anchor[0];
    if (grant && state == UPDATE_RUN) begin
      error_read = 1'b1;
    end else if (fetch_update && grant_delay[0]) begin
      error_read = 1'b1;
      error_line = 2'd1;
    end else if (fetch_update && grant_delay[1]) begin
      error_read = 1'b1;
      error_line = 2'd2;
    end else if (fetch_update && grant_delay[2]) begin
      error_read = 1'b1;
      error_line = 2'd3;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ebuf0_csb1 <= 1'b1;
      ebuf1_csb1 <= 1'b1;
      ebuf0_addr1 <= '0;
      ebuf1_addr1 <= '0;
    end else begin
      ebuf0_csb1 <= !(error_read && pass_mask[error_line] && !error_parity);
      ebuf1_csb1 <= !(error_read && pass_mask[error_line] && error_parity);
      if (error_read && !error_parity) begin
        ebuf0_addr1 <= {error_line, error_anchor[7:1]};
      end
      if (error_read && error_parity) begin
        ebuf1_addr1 <= {error_line, error_anchor[7:1]};
      end
    end
  end

  assign error_word = fetch_anchor[0] ? ebuf1_dout1 : ebuf0_dout1;

  always_ff @(posedge gated_clk) begin
    for (int line = 0; line < 4; line++) begin
      if (grant_delay[line + 1]) begin
        error_stage[line] <= pass_mask[line] ? error_word : '0;
      end
    end
    if (grant_delay[5] && fetch_update) begin
      for (int line = 0; line < 4; line++) begin
        error_value[line] <= error_stage[line];
      end
    end
  end

  // errors_done follows the capture of the last error of anchor 255
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_done <= 1'b0;
    end else begin
      errors_done <= grant_delay[4] && fetch_update && fetch_anchor == 8'd255;
    end
  end

  // operand input register and the frame-cycle token
  logic [31:0] operand [LANES];
  logic        input_valid;
  logic        input_update;
  logic [3:0]  input_cycle;
  logic [1:0]  input_slot;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] <= op_data[32 * lane +: 32];
    end
  end

  logic       token_valid;
  logic       token_update;
  logic [3:0] token_cycle;

  always_comb begin
    token_valid = input_valid && input_cycle != 4'(FRAME - 1);
    token_update = input_update;
    token_cycle = input_cycle + 4'd1;
    if (grant_delay[5]) begin
      token_valid = 1'b1;
      token_update = fetch_update;
      token_cycle = '0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_update <= 1'b0;
      input_cycle <= '0;
      input_slot <= '0;
    end else begin
      input_valid <= token_valid;
      input_update <= token_update;
      input_cycle <= token_cycle;
      if (grant_delay[5]) begin
        input_slot <= fetch_slot;
      end
    end
  end

  // Anchor register file for the Sherman-Morrison pass and ring reads. Entry
  // n always comes from lane n / F, and its write enable is decoded a cycle
  // ahead to keep the decode off the wide enable fan-out.
  logic [31:0] entry [16];
  logic [15:0] fetch_write;

  assign fetch_done = input_valid && !input_update && input_cycle == 4'(FRAME - 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_write <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        fetch_write[index] <= token_valid && !token_update && token_cycle == 4'(index % FRAME);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (fetch_write[index]) begin
        entry[index] <= operand[index / FRAME];
      end
    end
  end

  // lane control at the input, first and second product stages
  logic       first_valid;
  logic [3:0] first_cycle;
  logic [1:0] first_slot;
  logic       second_valid;
  logic [3:0] second_cycle;
  logic [1:0] second_slot;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_cycle <= '0;
      first_slot <= '0;
      second_valid <= 1'b0;
      second_cycle <= '0;
      second_slot <= '0;
    end else begin
      first_valid <= input_valid && input_update;
      first_cycle <= input_cycle;
      first_slot <= input_slot;
      second_valid <= first_valid;
      second_cycle <= first_cycle;
      second_slot <= first_slot;
    end
  end

  // Lane l takes entries l F to l F + F - 1. A row that starts near the end
  // of lane 0 (three lanes) has its last two entries in lane 1, which sees
  // them first, so lane 1 parks that partial sum and lane 0 starts its part
  // of the row from it.
  logic [4:0]        lane_entry [LANES];
  logic [31:0]       lane_error [LANES];
  logic [4:0]        first_entry [LANES];
  logic              lane_restart [LANES];
  logic [4:0]        second_entry [LANES];
  logic              segment_end [LANES];
  logic [1:0][34:0]  lane_sum [LANES];
  logic [1:0][34:0]  lane_carry [LANES];
  logic [1:0][34:0]  lane_init_sum [LANES];
  logic [1:0][34:0]  lane_init_carry [LANES];
  logic [1:0][34:0]  hold_sum [LANES];
  logic [1:0][34:0]  hold_carry [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry[lane] = 5'(lane * FRAME) + {1'b0, input_cycle};
      lane_error[lane] = error_value[lane_entry[lane][1:0]];
      first_entry[lane] = 5'(lane * FRAME) + {1'b0, first_cycle};
      lane_restart[lane] = first_cycle == 0 || first_entry[lane][1:0] == 2'd0;
      second_entry[lane] = 5'(lane * FRAME) + {1'b0, second_cycle};
      segment_end[lane] = second_valid && !second_entry[lane][4] && (second_entry[lane][1:0] == 2'd3 || second_cycle == 4'(FRAME - 1));
    end
  end

  // Every row starts from the rounding offset 2^(14 + m), so the term
  // stage needs no extra adder level for it.
  logic [34:0] round_bit;

  assign round_bit = 35'd1 << (5'd14 + {1'b0, pass_shift});

  for (genvar lane = 0; lane < LANES; lane++) begin : mac
    if (lane + 1 < LANES) begin : resume
      logic lane_resume;

      assign lane_resume = first_entry[lane][1:0] == 2'd0 && first_entry[lane] + 5'd3 >= 5'((lane + 1) * FRAME);
      assign lane_init_sum[lane] = lane_resume ? hold_sum[lane + 1] : {round_bit, round_bit};
      assign lane_init_carry[lane] = lane_resume ? hold_carry[lane + 1] : '0;
    end else begin : fresh
      assign lane_init_sum[lane] = {round_bit, round_bit};
      assign lane_init_carry[lane] = '0;
    end

    ptu_mac_lane u_lane (
      .clk         (gated_clk),
      .coefficient (operand[lane]),
      .error       (lane_error[lane]),
      .restart     (lane_restart[lane]),
      .init_sum    (lane_init_sum[lane]),
      .init_carry  (lane_init_carry[lane]),
      .total_sum   (lane_sum[lane]),
      .total_carry (lane_carry[lane])
    );
  end

  // Row sums of lane 0 go straight to the term stage. Those of the other
  // lanes finish in the same cycle as a lane 0 row, so they wait one cycle
  // in a hold register.
  logic       hold_send [LANES];
  logic       hold_last [LANES];
  logic [1:0] hold_row [LANES];
  logic [1:0] hold_slot [LANES];

  assign hold_sum[0] = '0;
  assign hold_carry[0] = '0;
  assign hold_send[0] = 1'b0;
  assign hold_last[0] = 1'b0;
  assign hold_row[0] = '0;
  assign hold_slot[0] = '0;

  for (genvar lane = 1; lane < LANES; lane++) begin : hold
    logic             segment_partial;
    logic [1:0][34:0] sum;
    logic [1:0][34:0] carry;
    logic [1:0]       row;
    logic [1:0]       slot;
    logic             last;
    logic             send;

    assign segment_partial = (lane * FRAME) % 4 != 0 && second_entry[lane][4:2] == 3'((lane * FRAME) / 4);

    always_ff @(posedge gated_clk) begin
      if (segment_end[lane]) begin
        sum <= lane_sum[lane];
        carry <= lane_carry[lane];
        row <= second_entry[lane][3:2];
        slot <= second_slot;
        last <= lane == 1 && second_cycle == 4'(FRAME - 1);
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        send <= 1'b0;
      end else begin
        send <= segment_end[lane] && !segment_partial;
      end
    end

    assign hold_sum[lane] = sum;
    assign hold_carry[lane] = carry;
    assign hold_row[lane] = row;
    assign hold_slot[lane] = slot;
    assign hold_last[lane] = last;
    assign hold_send[lane] = send;
  end

  // term stage one: select a row and resolve the carries
  logic             term_select;
  logic [1:0][34:0] term_in_sum;
  logic [1:0][34:0] term_in_carry;
  logic [1:0]       term_in_row;
  logic [1:0]       term_in_slot;
  logic             term_in_last;
  logic             term_valid;
  logic [1:0]       term_row;
  logic [1:0]       term_slot;
  logic             term_last;
  logic [19:0]      term_value [2];

  always_comb begin
    term_select = segment_end[0];
    term_in_sum = lane_sum[0];
    term_in_carry = lane_carry[0];
    term_in_row = second_entry[0][3:2];
    term_in_slot = second_slot;
    term_in_last = LANES == 1 && second_cycle == 4'(FRAME - 1);
    for (int lane = 1; lane < LANES; lane++) begin
      if (hold_send[lane]) begin
        term_select = 1'b1;
        term_in_sum = hold_sum[lane];
        term_in_carry = hold_carry[lane];
        term_in_row = hold_row[lane];
        term_in_slot = hold_slot[lane];
        term_in_last = hold_last[lane];
      end
    end
  end

  logic [34:0] rounded_total [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      rounded_total[part] = term_in_sum[part] + term_in_carry[part];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_row <= '0;
      term_slot <= '0;
      term_last <= 1'b0;
    end else begin
      term_valid <= term_select;
      term_row <= term_in_row;
      term_slot <= term_in_slot;
      term_last <= term_select && term_in_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (term_select) begin
      for (int part = 0; part < 2; part++) begin
        term_value[part] <= rounded_total[part][34:15];
      end
    end
  end

  // term stage two: step-size shift and saturation, into the output register
  logic signed [19:0] shifted [2];
  logic [15:0]        term_word [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      shifted[part] = $signed(term_value[part]) >>> pass_shift;
      if (shifted[part][19:15] == 5'b00000 || shifted[part][19:15] == 5'b11111) begin
        term_word[part] = shifted[part][15:0];
      end else begin
        term_word[part] = shifted[part][19] ? 16'h8000 : 16'h7FFF;
      end
    end
  end

  // Sherman-Morrison operation issue
  logic [5:0]  step;
  logic [5:0]  phase_length;
  logic        computing;
  logic        issue;
  operation_t  issue_operation;
  logic [3:0]  issue_entry;
  logic [3:0]  source_entry;
  logic [1:0]  vector_index;
  logic [1:0]  row_index;
  logic [19:0] weight_i;
  logic [19:0] weight_q;
  logic [20:0] vector_i [4];
  logic [20:0] vector_q [4];
  logic        pipe_busy;
  logic        recip_busy;
  logic        recip_flag;
  logic [23:0] recip_value;

  always_comb begin
    case (state)
      SM_RECIPROCAL: phase_length = 6'd1;
      SM_WEIGHT:     phase_length = 6'd2;
      SM_VECTOR:     phase_length = 6'd8;
      default:       phase_length = 6'd32;
    endcase
  end

  assign computing = state == SM_RECIPROCAL || state == SM_WEIGHT || state == SM_VECTOR || state == SM_CORRECT;
  assign issue = computing && step != phase_length;
  assign phase_done = computing && step == phase_length && !pipe_busy && !recip_busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (phase_done) begin
      step <= '0;
    end else if (issue) begin
      step <= step + 6'd1;
    end
  end

  always_comb begin
    vector_index = step[2:1];
    row_index = step[4:3];
    issue_entry = step[4:1];
    case (state)
      SM_RECIPROCAL: begin
        issue_operation = OP_DIVISOR;
        source_entry = {leave_k, leave_k};
      end
      SM_WEIGHT: begin
        if (step[0])
          issue_operation = OP_WEIGHT_Q;
        else
          issue_operation = OP_WEIGHT_I;
        source_entry = {leave_k, leave_k};
      end
      SM_VECTOR: begin
        if (step[0])
          issue_operation = OP_VECTOR_Q;
        else
          issue_operation = OP_VECTOR_I;
        source_entry = {leave_k, vector_index};
      end
      default: begin
        if (step[0])
          issue_operation = OP_CORRECT_Q;
        else
          issue_operation = OP_CORRECT_I;
        source_entry = {row_index, leave_k};
      end
    endcase
  end

  // The decoded entry numbers are registered before they select from the
  // register file, to keep the decode off the wide select. A ring read
  // counts its staging writes in the same entry register.
  logic       decode_valid;
  operation_t decode_op;
  logic [3:0] decode_source;
  logic [3:0] decode_entry;
  logic       decode_zero;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      decode_op <= issue_operation;
      decode_source <= source_entry;
      decode_entry <= issue_operation == OP_VECTOR_I || issue_operation == OP_VECTOR_Q ? {2'b00, vector_index} : issue_entry;
      decode_zero <= issue_entry[3:2] == leave_k || issue_entry[1:0] == leave_k;
    end else if (state == READ_WRITE) begin
      decode_entry <= decode_entry + 4'd1;
    end else if (state == READ_FETCH) begin
      decode_entry <= '0;
    end
  end

  logic [31:0] source;
  logic [31:0] target;

  assign source = entry[decode_source];
  assign target = entry[decode_entry];

  // issue register
  logic               issue_valid;
  operation_t         issue_op;
  logic [3:0]         issue_index;
  logic               issue_zero;
  logic signed [15:0] issue_first_multiplier;
  logic signed [15:0] issue_second_multiplier;
  logic signed [24:0] issue_first_multiplicand;
  logic signed [24:0] issue_second_multiplicand;
  logic               issue_negate_first;
  logic               issue_negate_second;
  logic [15:0]        issue_target;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= decode_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decode_valid) begin
      issue_op <= decode_op;
      issue_index <= decode_entry;
      issue_zero <= decode_zero;
      issue_first_multiplier <= source[31:16];
      issue_second_multiplier <= source[15:0];
      issue_negate_first <= decode_op == OP_CORRECT_I || decode_op == OP_CORRECT_Q;
      issue_negate_second <= decode_op == OP_WEIGHT_Q || decode_op == OP_VECTOR_I || decode_op == OP_CORRECT_Q;
      issue_target <= decode_op == OP_CORRECT_I ? target[31:16] : target[15:0];
      case (decode_op)
        OP_DIVISOR: begin
          issue_first_multiplicand <= 25'($signed(source[31:16]));
          issue_second_multiplicand <= 25'($signed(source[15:0]));
        end
        OP_WEIGHT_I: begin
          issue_first_multiplicand <= {1'b0, recip_value};
          issue_second_multiplicand <= '0;
        end
        OP_WEIGHT_Q: begin
          issue_first_multiplicand <= '0;
          issue_second_multiplicand <= {1'b0, recip_value};
        end
        OP_VECTOR_I: begin
          issue_first_multiplicand <= 25'($signed(weight_i));
          issue_second_multiplicand <= 25'($signed(weight_q));
        end
        OP_VECTOR_Q: begin
          issue_first_multiplicand <= 25'($signed(weight_q));
          issue_second_multiplicand <= 25'($signed(weight_i));
        end
        OP_CORRECT_I: begin
          issue_first_multiplicand <= 25'($signed(vector_i[decode_entry[1:0]]));
          issue_second_multiplicand <= 25'($signed(vector_q[decode_entry[1:0]]));
        end
        default: begin
          issue_first_multiplicand <= 25'($signed(vector_q[decode_entry[1:0]]));
          issue_second_multiplicand <= 25'($signed(vector_i[decode_entry[1:0]]));
        end
      endcase
    end
  end

  // The rounding offset rides in the addend row. A correction also carries
  // the old entry, so the tree forms P 2^14 - r + 2^13 - 1 and the shift by
  // 14 gives P - round(r / 2^14) directly.
  logic [41:0] sm_addend;
  logic [41:0] sm_sum;
  logic [41:0] sm_carry;

  always_ff @(posedge gated_clk) begin
    case (issue_op)
      OP_DIVISOR: sm_addend <= '0;
      OP_WEIGHT_I, OP_WEIGHT_Q: sm_addend <= 42'd1 << 15;
      OP_VECTOR_I, OP_VECTOR_Q: sm_addend <= 42'd1 << 13;
      default: sm_addend <= {{12{issue_target[15]}}, issue_target, 14'h1FFF};
    endcase
  end

  ptu_product_sum #(
    .WIDTH(25),
    .RESULT_WIDTH(42)
  ) u_sm_product (
    .clk                 (gated_clk),
    .first_multiplier    (issue_first_multiplier),
    .first_multiplicand  (issue_first_multiplicand),
    .negate_first        (issue_negate_first),
    .second_multiplier   (issue_second_multiplier),
    .second_multiplicand (issue_second_multiplicand),
    .negate_second       (issue_negate_second),
    .addend_sum          (sm_addend),
    .addend_carry        ('0),
    .result_sum          (sm_sum),
    .result_carry        (sm_carry)
  );

  // operation tags through the product stages and the carry resolve
  logic       product_valid [3];
  operation_t product_op [3];
  logic [3:0] product_index [3];
  logic       product_zero [3];
  logic [41:0] sm_total;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        product_valid[stage] <= 1'b0;
      end
    end else begin
      product_valid[0] <= issue_valid;
      product_valid[1] <= product_valid[0];
      product_valid[2] <= product_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    product_op[0] <= issue_op;
    product_index[0] <= issue_index;
    product_zero[0] <= issue_zero;
    for (int stage = 1; stage < 3; stage++) begin
      product_op[stage] <= product_op[stage - 1];
      product_index[stage] <= product_index[stage - 1];
      product_zero[stage] <= product_zero[stage - 1];
    end
    sm_total <= sm_sum + sm_carry;
  end

  assign pipe_busy = decode_valid || issue_valid || product_valid[0] || product_valid[1] || product_valid[2];

  // results: divisor, weight, vector and corrected entries. The parts of w
  // fit in 20 bits and those of v in 21, so they are taken without a clamp.
  logic [27:0] fraction_shifted;
  logic [15:0] entry_saturated;
  logic        result_valid;
  logic        recip_start;

  assign fraction_shifted = sm_total[41:14];
  assign result_valid = product_valid[2];
  assign recip_start = result_valid && product_op[2] == OP_DIVISOR;

  always_comb begin
    if (fraction_shifted[27:15] == 13'h0000 || fraction_shifted[27:15] == 13'h1FFF) begin
      entry_saturated = fraction_shifted[15:0];
    end else begin
      entry_saturated = fraction_shifted[27] ? 16'h8000 : 16'h7FFF;
    end
  end

  logic [15:0] corrected_i;

  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      case (product_op[2])
        OP_WEIGHT_I: weight_i <= sm_total[35:16];
        OP_WEIGHT_Q: weight_q <= sm_total[35:16];
        OP_VECTOR_I: vector_i[product_index[2][1:0]] <= sm_total[34:14];
        OP_VECTOR_Q: vector_q[product_index[2][1:0]] <= sm_total[34:14];
        OP_CORRECT_I: corrected_i <= entry_saturated;
        default: begin
        end
      endcase
    end
  end

  ptu_reciprocal u_reciprocal (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .divisor  (sm_total[31:0]),
    .busy     (recip_busy),
    .overflow (recip_flag),
    .quotient (recip_value)
  );

  logic recip_started;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_started <= 1'b0;
      recip_overflow <= 1'b0;
    end else begin
      recip_started <= recip_start;
      recip_overflow <= recip_started && recip_flag;
    end
  end

  // ring load and read sequencing
  logic [3:0] load_entry;

  assign stage_index = load_entry;
  assign load_last_send = state == LOAD_SEND && load_entry == 4'd15;
  assign read_last_write = state == READ_WRITE && decode_entry == 4'd15;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_entry <= '0;
      stage_we <= 1'b0;
      stage_windex <= '0;
    end else begin
      if (state == LOAD_SEND) begin
        load_entry <= load_entry + 4'd1;
      end
      stage_we <= state == READ_WRITE;
      if (state == READ_WRITE) begin
        stage_windex <= decode_entry;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == READ_WRITE) begin
      stage_wdata <= target;
    end
  end

  // correction output register
  logic correct_send;
  logic correct_last;

  assign correct_send = result_valid && product_op[2] == OP_CORRECT_Q;
  assign correct_last = correct_send && product_index[2] == 4'd15;

  // Only the valid bit has the asynchronous reset: the columns sample the
  // fields with it, and fields cleared at another edge than the valid bit
  // would send a correction to another slot or entry.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
    end else begin
      cr_valid <= term_valid || correct_send || state == LOAD_SEND;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      cr_kind <= KIND_TERM;
      cr_index <= {2'b00, term_row};
      cr_slot <= term_slot;
      cr_probe <= probe_code;
      cr_data <= {term_word[1], term_word[0]};
    end else if (correct_send) begin
      cr_kind <= product_zero[2] ? KIND_ZERO : KIND_LOAD;
      cr_index <= product_index[2];
      cr_slot <= fetch_slot;
      cr_probe <= '0;
      cr_data <= product_zero[2] ? '0 : {corrected_i, entry_saturated};
    end else if (state == LOAD_SEND) begin
      cr_kind <= KIND_LOAD;
      cr_index <= load_entry;
      cr_slot <= fetch_slot;
      cr_probe <= '0;
      cr_data <= stage_rdata;
    end
  end

  // Commit requests wait three cycles after the last correction of an
  // anchor, until it has passed the column and bank port registers into the
  // buffer, and queue in anchor order.
  logic       last_sent [3];
  logic [1:0] last_slot [3];
  logic       queue_valid [4];
  logic [1:0] queue_slot [4];
  logic [7:0] queue_anchor [4];
  logic       queue_pop;
  logic       next_valid [4];
  logic [1:0] next_slot [4];
  logic [7:0] next_anchor [4];
  logic       pushed;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        last_sent[stage] <= 1'b0;
        last_slot[stage] <= '0;
      end
    end else begin
      last_sent[0] <= term_last || correct_last || load_last_send;
      last_slot[0] <= term_valid ? term_slot : fetch_slot;
      for (int stage = 1; stage < 3; stage++) begin
        last_sent[stage] <= last_sent[stage - 1];
        last_slot[stage] <= last_slot[stage - 1];
      end
    end
  end

  assign queue_pop = cm_req_valid && cm_req_ready;

  always_comb begin
    pushed = !last_sent[2];
    for (int position = 0; position < 4; position++) begin
      if (queue_pop) begin
        next_valid[position] = position < 3 ? queue_valid[position + 1] : 1'b0;
        next_slot[position] = position < 3 ? queue_slot[position + 1] : '0;
        next_anchor[position] = position < 3 ? queue_anchor[position + 1] : '0;
      end else begin
        next_valid[position] = queue_valid[position];
        next_slot[position] = queue_slot[position];
        next_anchor[position] = queue_anchor[position];
      end
    end
    for (int position = 0; position < 4; position++) begin
      if (!pushed && !next_valid[position]) begin
        pushed = 1'b1;
        next_valid[position] = 1'b1;
        next_slot[position] = last_slot[2];
        next_anchor[position] = slot_anchor[last_slot[2]];
      end
    end
  end

  // Only the valid bits have the asynchronous reset. The hazard unit samples
  // a request's valid bit, slot and anchor at one edge, so the slot and
  // anchor change only when the queue moves, and a request granted after the
  // fall of the reset carries its own slot and anchor.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 4; position++) begin
        queue_valid[position] <= 1'b0;
      end
    end else begin
      for (int position = 0; position < 4; position++) begin
        queue_valid[position] <= next_valid[position];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int position = 0; position < 4; position++) begin
      queue_slot[position] <= next_slot[position];
      queue_anchor[position] <= next_anchor[position];
    end
  end

  assign cm_req_valid = queue_valid[0];
  assign cm_req_slot = queue_slot[0];
  assign cm_req_anchor = queue_anchor[0];

endmodule
