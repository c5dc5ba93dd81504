module iecc_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        core_reset_n_raw,
  input  logic        reg_clk,
  input  logic        reg_reset_n_raw,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        reg_irq,

  output logic        enable,
  output logic        auto_retire,
  output logic        flush_start,
  output logic [27:0] check_base,
  output logic [14:0] spare_base,
  output logic [9:0]  threshold,
  output logic        next_spare_write,
  output logic [8:0]  next_spare_data,
  output logic        retire_offer_valid,
  output logic [22:0] retire_offer_row,
  output logic        table_request_valid,
  output logic        table_request_write,
  output logic [7:0]  table_index,
  output logic [27:0] table_write_data,
  output logic        log_pop,

  input  logic        sweep_done,
  input  logic        flush_busy,
  input  logic        copy_busy,
  input  logic        queue_full,
  input  logic [2:0]  queue_count,
  input  logic [8:0]  next_spare,
  input  logic        retire_offer_accept,
  input  logic        retire_offer_full,
  input  logic        table_request_done,
  input  logic [27:0] table_read_data,

  input  logic [4:0]  log_count,
  input  logic [7:0]  log_lost,
  input  logic [27:0] log_head_addr,
  input  logic        log_head_beat,
  input  logic [7:0]  log_head_outcome,
  input  logic [31:0] log_head_syndrome,
  input  logic        log_head_uncounted,

  input  logic        event_corrected,
  input  logic        event_uncorrectable,
  input  logic        event_log_overflow,
  input  logic        event_queue_full,
  input  logic        event_refused,
  input  logic [22:0] refused_row,
  input  logic [1:0]  refused_reason,
  input  logic        event_copy_done,
  input  logic        event_flush_done
);

  localparam logic [7:0] WORD_CTRL = 8'h00;
  localparam logic [7:0] WORD_STATUS = 8'h01;
  localparam logic [7:0] WORD_CHECK_BASE = 8'h02;
  localparam logic [7:0] WORD_SPARE_BASE = 8'h03;
  localparam logic [7:0] WORD_THRESHOLD = 8'h04;
  localparam logic [7:0] WORD_IRQ_STATUS = 8'h05;
  localparam logic [7:0] WORD_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] WORD_NEXT_SPARE = 8'h07;
  localparam logic [7:0] WORD_RETIRE_ROW = 8'h08;
  localparam logic [7:0] WORD_REFUSED_ROW = 8'h09;
  localparam logic [7:0] WORD_TABLE_INDEX = 8'h0a;
  localparam logic [7:0] WORD_TABLE_DATA = 8'h0b;
  localparam logic [7:0] WORD_LOG_STATUS = 8'h10;
  localparam logic [7:0] WORD_LOG_ADDR = 8'h11;
  localparam logic [7:0] WORD_LOG_INFO = 8'h12;
  localparam logic [7:0] WORD_LOG_SYNDROME = 8'h13;
  localparam logic [7:0] WORD_LOG_POP = 8'h14;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] TABLE = 2'd2;
  localparam logic [1:0] OFFER = 2'd3;

  logic        port_reset_n;
  logic        port_reset;
  logic        request;
  logic        request_clk;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [27:0] request_wdata;
  logic        ack_seen;
  logic        ack;
  logic        answer;
  logic        answer_clk;
  logic        irq_seen;

  logic        bridge_reset_n;
  logic        bridge_reset;
  logic        core_running;
  logic        request_seen;
  logic [1:0]  state;
  logic        start;
  logic        abandoned;
  logic        access_clk;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [27:0] access_wdata;
  logic        decode_write;
  logic        table_access;
  logic        offer_access;
  logic        offer_answered;
  logic        finish;
  logic        result;
  logic        mapped;
  logic [31:0] read_value;
  logic        core_ack;
  logic        result_clk;
  logic [31:0] core_rdata;
  logic        core_error;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_events;
  logic [6:0]  irq_clear;
  logic        core_irq;
  logic [22:0] refused_row_held;
  logic [1:0]  refused_reason_held;

  // register-port reset
  iecc_reset_sync port_reset_sync (
    .clk           (reg_clk),
    .async_reset_n (reg_reset_n_raw),
    .reset_n       (port_reset_n)
  );

  assign port_reset = !port_reset_n;

  // request, held on reg_clk from the edge that first sees reg_req
  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  iecc_clock_gate request_gate (
    .clk         (reg_clk),
    .enable      (!request),
    .reset       (port_reset),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata[27:0];
  end

  // answer on reg_clk
  iecc_sync ack_sync (
    .clk      (reg_clk),
    .reset    (port_reset),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      ack <= 1'b0;
    end else begin
      ack <= ack_seen;
    end
  end

  // the synchronizer output drops reg_ack as soon as reg_rst_n falls
  assign reg_ack = ack && port_reset_n;

  // read data loads only at the edge that raises reg_ack, never under reset,
  // so that reg_rdata holds while reg_ack is low
  assign answer = ack_seen && !ack && port_reset_n;

  iecc_clock_gate answer_gate (
    .clk         (reg_clk),
    .enable      (answer),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    reg_rdata <= core_rdata;
  end

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      reg_error <= 1'b0;
    end else if (answer) begin
      reg_error <= core_error;
    end
  end

  iecc_sync irq_sync (
    .clk      (reg_clk),
    .reset    (port_reset),
    .async_in (core_irq),
    .sync_out (irq_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_seen;
    end
  end

  // resets seen on clk
  iecc_sync bridge_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (port_reset_n),
    .sync_out (bridge_reset_n)
  );

  assign bridge_reset = !bridge_reset_n;

  // rst_n has its own synchronizer here, so that no access starts or is
  // answered from the first edge after rst_n falls, whatever delay the
  // core's reset distribution adds
  iecc_reset_sync core_reset_sync (
    .clk           (clk),
    .async_reset_n (core_reset_n_raw),
    .reset_n       (core_running)
  );

  iecc_sync request_sync (
    .clk      (clk),
    .reset    (bridge_reset),
    .async_in (request),
    .sync_out (request_seen)
  );

  // access sequence
  assign start = state == IDLE && request_seen && !core_ack && core_running;
  assign decode_write = state == DECODE && access_write;
  assign table_access = access_addr == WORD_TABLE_DATA;
  assign offer_access = access_write && access_addr == WORD_RETIRE_ROW;
  assign offer_answered = retire_offer_accept || retire_offer_full;

  always_comb begin
    case (state)
      DECODE: finish = !table_access && !offer_access;
      TABLE: finish = table_request_done;
      OFFER: finish = offer_answered;
      default: finish = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else if (start) begin
      state <= DECODE;
    end else if (state == DECODE && table_access) begin
      state <= TABLE;
    end else if (state == DECODE && offer_access) begin
      state <= OFFER;
    end else if (finish) begin
      state <= IDLE;
    end
  end

  // a request withdrawn by a register-port reset still runs to its end in
  // the core, and a new request must not take its answer
  always_ff @(posedge clk) begin
    if (reset) begin
      abandoned <= 1'b0;
    end else if (state == IDLE) begin
      abandoned <= 1'b0;
    end else if (!request_seen) begin
      abandoned <= 1'b1;
    end
  end

  iecc_clock_gate access_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // read data
  always_comb begin
    mapped = 1'b1;
    read_value = 32'd0;
    case (access_addr)
      WORD_CTRL: read_value = {30'd0, auto_retire, enable};
      WORD_STATUS: read_value = {24'd0, next_spare[8], queue_count, queue_full, copy_busy, flush_busy, sweep_done};
      WORD_CHECK_BASE: read_value = {4'd0, check_base};
      WORD_SPARE_BASE: read_value = {9'd0, spare_base, 8'd0};
      WORD_THRESHOLD: read_value = {22'd0, threshold};
      WORD_IRQ_STATUS: read_value = {25'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {25'd0, irq_enable};
      WORD_NEXT_SPARE: read_value = {23'd0, next_spare};
      WORD_RETIRE_ROW: read_value = {9'd0, retire_offer_row};
      WORD_REFUSED_ROW: read_value = {6'd0, refused_reason_held, 1'b0, refused_row_held};
      WORD_TABLE_INDEX: read_value = {24'd0, table_index};
      WORD_TABLE_DATA: read_value = {4'd0, table_read_data};
      WORD_LOG_STATUS: read_value = {16'd0, log_lost, 3'd0, log_count};
      WORD_LOG_ADDR: read_value = {4'd0, log_head_addr};
      WORD_LOG_INFO: read_value = {22'd0, log_head_uncounted, log_head_beat, log_head_outcome};
      WORD_LOG_SYNDROME: read_value = log_head_syndrome;
      WORD_LOG_POP: read_value = 32'd0;
      default: mapped = 1'b0;
    endcase
  end

  // the old value of a word is taken in the cycle in which a write to it
  // takes effect, and a table entry when the table has read it
  always_comb begin
    case (state)
      DECODE: result = !table_access;
      TABLE: result = table_request_done;
      default: result = 1'b0;
    endcase
  end

  // answer on clk, reset by the register-port reset alone
  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      core_ack <= 1'b0;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end else if (finish && !abandoned && core_running) begin
      core_ack <= 1'b1;
    end
  end

  iecc_clock_gate result_gate (
    .clk         (clk),
    .enable      (result),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_rdata <= read_value;
    core_error <= !mapped;
  end

  // control fields
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      auto_retire <= 1'b0;
    end else if (decode_write && access_addr == WORD_CTRL) begin
      enable <= access_wdata[0];
      auto_retire <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_base <= 28'd0;
    end else if (decode_write && access_addr == WORD_CHECK_BASE) begin
      check_base <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_base <= 15'd0;
    end else if (decode_write && access_addr == WORD_SPARE_BASE) begin
      spare_base <= access_wdata[22:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= 10'd0;
    end else if (decode_write && access_addr == WORD_THRESHOLD) begin
      threshold <= access_wdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= 7'd0;
    end else if (decode_write && access_addr == WORD_IRQ_ENABLE) begin
      irq_enable <= access_wdata[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_index <= 8'd0;
    end else if (decode_write && access_addr == WORD_TABLE_INDEX) begin
      table_index <= access_wdata[7:0];
    end
  end

  // pulses to the core
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_start <= 1'b0;
      next_spare_write <= 1'b0;
      log_pop <= 1'b0;
    end else begin
      flush_start <= decode_write && access_addr == WORD_CTRL && access_wdata[2];
      next_spare_write <= decode_write && access_addr == WORD_NEXT_SPARE;
      log_pop <= decode_write && access_addr == WORD_LOG_POP;
    end
  end

  assign next_spare_data = access_wdata[8:0];

  // retirement offer, held until the queue answers
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_offer_row <= 23'd0;
    end else if (decode_write && access_addr == WORD_RETIRE_ROW) begin
      retire_offer_row <= access_wdata[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_offer_valid <= 1'b0;
    end else if (state == DECODE && offer_access) begin
      retire_offer_valid <= 1'b1;
    end else if (offer_answered) begin
      retire_offer_valid <= 1'b0;
    end
  end

  // indirection entry access, held until the table answers
  always_ff @(posedge clk) begin
    if (reset) begin
      table_request_valid <= 1'b0;
    end else if (table_request_done) begin
      table_request_valid <= 1'b0;
    end else if (state == TABLE) begin
      table_request_valid <= sweep_done;
    end
  end

  assign table_request_write = access_write;
  assign table_write_data = access_wdata;

  // refusals
  always_ff @(posedge clk) begin
    if (reset) begin
      refused_row_held <= 23'd0;
      refused_reason_held <= 2'd0;
    end else if (event_refused) begin
      refused_row_held <= refused_row;
      refused_reason_held <= refused_reason;
    end
  end

  // interrupts
  assign irq_events = {
    event_flush_done,
    event_copy_done,
    event_refused,
    event_queue_full,
    event_log_overflow,
    event_uncorrectable,
    event_corrected
  };

  assign irq_clear = decode_write && access_addr == WORD_IRQ_STATUS ? access_wdata[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 7'd0;
      core_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      core_irq <= (irq_status & irq_enable) != 7'd0;
    end
  end

endmodule
