module ptu_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic [1:0]  acc_status,
  output logic [3:0]  mu_shift,
  output logic [3:0]  active_mask,
  output logic [7:0]  probe_column,
  output logic        probe_ready,
  output logic        leave_valid,
  output logic [1:0]  leave_line,
  input  logic        leave_start,
  output logic        load_valid,
  output logic [7:0]  load_first,
  output logic [7:0]  load_count,
  input  logic        load_done,
  output logic        read_valid,
  output logic [7:0]  read_anchor,
  input  logic        read_done,
  input  logic [3:0]  stage_index,
  output logic [31:0] stage_rdata,
  input  logic        stage_we,
  input  logic [3:0]  stage_windex,
  input  logic [31:0] stage_wdata,
  input  logic        busy_update,
  input  logic        busy_sm,
  input  logic        stream_running,
  input  logic        set_valid,
  input  logic [3:0]  complete_flags,
  input  logic [15:0] set_count,
  input  logic        strobe_ignored,
  input  logic        report_dropped,
  input  logic        recip_overflow,
  input  logic        pass_done
);

  localparam logic [31:0] BLOCK_ID = 32'h5054_0100;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  logic        is_id;
  logic        is_control;
  logic        is_lines;
  logic        is_leave;
  logic        is_status;
  logic        is_last_count;
  logic        is_probe_length;
  logic        is_counter;
  logic        is_stage;
  logic        is_commit;
  logic        is_read;
  logic        is_probe;
  logic        read_allowed;
  logic        write_allowed;
  logic        leave_refused;
  logic [8:0]  commit_last;
  logic        commit_refused;
  logic        refused;
  logic        accept_write;
  logic        write_control;
  logic        write_probe_length;
  logic        write_lines;
  logic        write_leave;
  logic        write_counter;
  logic        write_stage;
  logic        write_probe;
  logic        start_commit;
  logic        start_read;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [3:0]  leave_clear;
  logic [15:0] last_count;
  logic        set_valid_seen;
  logic [3:0]  counter_event;
  logic [15:0] counter [4];
  logic [31:0] stage [16];
  logic [31:0] probe_word [32];
  logic        test_enable;
  logic [7:0]  column;
  logic [7:0]  probe_length;
  logic [7:0]  length_used;
  logic        remainder_start;
  logic [4:0]  steps;
  logic [15:0] dividend;
  logic [7:0]  divisor;
  logic [6:0]  remainder;
  logic [7:0]  trial;
  logic        remainder_formed;

  // address decode
  assign is_id = (acc_addr == 16'h0000);
  assign is_control = (acc_addr == 16'h0001);
  assign is_lines = (acc_addr == 16'h0002);
  assign is_leave = (acc_addr == 16'h0003);
  assign is_status = (acc_addr == 16'h0004);
  assign is_last_count = (acc_addr == 16'h0005);
  assign is_probe_length = (acc_addr == 16'h0006);
  assign is_counter = (acc_addr[15:2] == 14'h0002);
  assign is_stage = (acc_addr[15:4] == 12'h010);
  assign is_commit = (acc_addr == 16'h0110);
  assign is_read = (acc_addr == 16'h0111);
  assign is_probe = (acc_addr[15:5] == 11'h010);

  assign read_allowed = is_id | is_control | is_lines | is_status | is_last_count | is_probe_length | is_counter | is_stage | is_probe;
  assign write_allowed = is_control | is_lines | is_leave | is_probe_length | is_counter | is_stage | is_commit | is_read | is_probe;
  assign leave_refused = is_leave & (leave_valid | ~active_mask[acc_wdata[1:0]]);
  assign commit_last = {1'b0, acc_wdata[7:0]} + {1'b0, acc_wdata[15:8]};
  assign commit_refused = is_commit & ((commit_last > 9'd255) | (acc_wdata[31:16] != 16'd0));
  assign refused = acc_write ? (~write_allowed | leave_refused | commit_refused) : ~read_allowed;
  assign accept_write = acc_valid & acc_write & ~refused;

  assign write_control = accept_write & is_control;
  assign write_probe_length = accept_write & is_probe_length;
  assign write_lines = accept_write & is_lines;
  assign write_leave = accept_write & is_leave;
  assign write_counter = accept_write & is_counter;
  assign write_stage = accept_write & is_stage;
  assign write_probe = accept_write & is_probe;
  assign start_commit = accept_write & is_commit;
  assign start_read = accept_write & is_read;

  // read data
  assign status_value = {20'd0, active_mask, complete_flags, set_valid, stream_running, busy_sm | leave_valid, busy_update};

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = BLOCK_ID;
    end
    if (is_control) begin
      read_value = {28'd0, mu_shift};
    end
    if (is_lines) begin
      read_value = {28'd0, active_mask};
    end
    if (is_status) begin
      read_value = status_value;
    end
    if (is_last_count) begin
      read_value = {16'd0, last_count};
    end
    if (is_probe_length) begin
      read_value = {24'd0, probe_length};
    end
    if (is_counter) begin
      read_value = {16'd0, counter[acc_addr[1:0]]};
    end
    if (is_stage) begin
      read_value = stage[acc_addr[3:0]];
    end
    if (is_probe) begin
      read_value = probe_word[acc_addr[4:0]];
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= (acc_valid & ~start_commit & ~start_read) | load_done | read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_rdata <= read_value;
      acc_status <= refused ? STATUS_ERROR : STATUS_OK;
    end
  end

  // control and line mask
  assign leave_clear = leave_start ? (4'b0001 << leave_line) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_shift <= 4'h0;
      probe_length <= 8'h80;
      active_mask <= 4'hF;
      leave_valid <= 1'b0;
      load_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (write_control) begin
        mu_shift <= acc_wdata[3:0];
      end
      if (write_probe_length) begin
        probe_length <= acc_wdata[7:0];
      end
      active_mask <= (write_lines ? acc_wdata[3:0] : active_mask) & ~leave_clear;
      leave_valid <= write_leave | (leave_valid & ~leave_start);
      load_valid <= start_commit | (load_valid & ~load_done);
      read_valid <= start_read | (read_valid & ~read_done);
    end
  end

  always_ff @(posedge clk) begin
    if (write_leave) begin
      leave_line <= acc_wdata[1:0];
    end
    if (start_commit) begin
      load_first <= acc_wdata[7:0];
      load_count <= acc_wdata[15:8];
    end
    if (start_read) begin
      read_anchor <= acc_wdata[7:0];
    end
  end

  // count of the pass that took the set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid_seen <= 1'b0;
      last_count <= '0;
    end else begin
      set_valid_seen <= set_valid;
      if (set_valid_seen && !set_valid) begin
        last_count <= set_count;
      end
    end
  end

  // event counters
  assign counter_event = {pass_done, recip_overflow, report_dropped, strobe_ignored};

  for (genvar index = 0; index < 4; index++) begin : count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (write_counter && acc_addr[1:0] == 2'(index)) begin
        counter[index] <= '0;
      end else if (counter_event[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // bank staging
  for (genvar entry = 0; entry < 16; entry++) begin : staging
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[entry] <= '0;
      end else if (stage_we && stage_windex == 4'(entry)) begin
        stage[entry] <= stage_wdata;
      end else if (write_stage && acc_addr[3:0] == 4'(entry)) begin
        stage[entry] <= acc_wdata;
      end
    end
  end

  assign stage_rdata = stage[stage_index];

  // probe store, one clock gate a word
  assign test_enable = scan_en | test_mode;

  for (genvar word = 0; word < 32; word++) begin : probe
    logic        gclk;
    logic [31:0] value;

    ptu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_probe && acc_addr[4:0] == 5'(word)),
      .test_enable (test_enable),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= acc_wdata;
      end
    end

    assign probe_word[word] = value;
  end

  // probe element N mod L, restoring division one bit of N a cycle
  assign length_used = (probe_length == 8'd0 || probe_length > 8'd128) ? 8'd128 : probe_length;
  assign remainder_start = set_valid & ~set_valid_seen;
  assign trial = {remainder, dividend[15]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
      remainder <= '0;
    end else if (remainder_start) begin
      steps <= 5'd16;
      remainder <= '0;
    end else if (steps != 5'd0) begin
      steps <= steps - 5'd1;
      remainder <= (trial >= divisor) ? 7'(trial - divisor) : trial[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (remainder_start) begin
      dividend <= set_count;
      divisor <= length_used;
    end else if (steps != 5'd0) begin
      dividend <= {dividend[14:0], 1'b0};
    end
  end

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      column[2*line +: 2] = probe_word[8*line + int'(remainder[6:4])][2*remainder[3:0] +: 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_column <= '0;
      remainder_formed <= 1'b0;
    end else begin
      probe_column <= column;
      remainder_formed <= set_valid & set_valid_seen & (steps == 5'd0);
    end
  end

  // probe_column follows the remainder one edge later, so ready waits for it
  assign probe_ready = remainder_formed & set_valid;

endmodule
