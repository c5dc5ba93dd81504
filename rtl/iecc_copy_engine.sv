module iecc_copy_engine #(
  parameter int CHECK_LINES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [14:0] spare_base,
  input  logic        table_ready,
  input  logic        flush_busy_next,

  // offers to the retirement queue
  input  logic        counter_offer_valid,
  input  logic [22:0] counter_offer_row,
  output logic        counter_offer_accept,
  output logic        counter_offer_full,
  input  logic        register_offer_valid,
  input  logic [22:0] register_offer_row,
  output logic        register_offer_accept,
  output logic        register_offer_full,
  output logic        queue_full,
  output logic [2:0]  queue_count,

  // next spare pointer
  input  logic        next_spare_write,
  input  logic [8:0]  next_spare_data,
  output logic [8:0]  next_spare,

  // indirection table
  output logic        allocate_valid,
  output logic [22:0] allocate_row,
  output logic [7:0]  allocate_spare,
  input  logic        allocate_done,
  input  logic        allocate_duplicate,
  input  logic        allocate_full,
  input  logic [1:0]  allocate_way,
  output logic        retire_valid,
  output logic [1:0]  retire_way,
  input  logic        retire_done,

  // copy write entries, copy reads and copy writes
  output logic        copy_entry_valid,
  output logic [27:0] copy_entry_addr,
  output logic [CHECK_LINES/2-1:0] copy_entry_select,
  input  logic        copy_entry_fire,
  input  logic [2:0]  copy_entry_index,
  output logic [2:0]  copy_check_entry,
  output logic        copy_request_valid,
  output logic [27:0] copy_request_addr,
  input  logic        copy_request_held,
  input  logic        copy_request_fired,
  output logic        copy_write_valid,
  output logic [27:0] copy_write_addr,
  input  logic        copy_write_transferred,
  input  logic        copy_full,

  // state seen by the request pipeline
  output logic        copy_active,
  output logic [22:0] copy_row,
  output logic [5:0]  copy_pointer,
  output logic        copy_read_fired,
  output logic        copy_epoch,

  output logic        copy_busy,
  output logic        event_refused,
  output logic [22:0] refused_row,
  output logic [1:0]  refused_reason,
  output logic        event_copy_done
);

  localparam int QUEUE = 4;
  localparam int SETS = CHECK_LINES / 2;
  localparam int SET_BITS = $clog2(SETS);

  // retirement queue, oldest first, no duplicates
  logic [22:0] queue_row [QUEUE];
  logic [2:0]  count;
  logic        register_duplicate;
  logic        counter_duplicate;
  logic        register_push;
  logic        counter_push;
  logic        queue_pop;

  always_comb begin
    register_duplicate = 1'b0;
    counter_duplicate = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      if (3'(i) < count && queue_row[i] == register_offer_row) begin
        register_duplicate = 1'b1;
      end
      if (3'(i) < count && queue_row[i] == counter_offer_row) begin
        counter_duplicate = 1'b1;
      end
    end
    if (register_offer_valid && counter_offer_row == register_offer_row) begin
      counter_duplicate = 1'b1;
    end
  end

  // an offer of a row already held is taken without a new entry
  assign register_push = register_offer_valid & !register_duplicate & (count != 3'(QUEUE));
  assign counter_push = counter_offer_valid & !counter_duplicate
                        & ((count + 3'(register_push)) != 3'(QUEUE));
  assign register_offer_accept = register_offer_valid & (register_duplicate | register_push);
  assign register_offer_full = register_offer_valid & !register_offer_accept;
  assign counter_offer_accept = counter_offer_valid & (counter_duplicate | counter_push);
  assign counter_offer_full = counter_offer_valid & !counter_offer_accept;
  assign queue_full = count == 3'(QUEUE);
  assign queue_count = count;

  logic [2:0] base;

  assign base = queue_pop ? count - 3'd1 : count;

  // rows are payload behind count and have no reset
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        queue_row[i] <= queue_row[i + 1];
      end
    end
    if (register_push) begin
      queue_row[base[1:0]] <= register_offer_row;
    end
    if (counter_push) begin
      queue_row[2'(base + 3'(register_push))] <= counter_offer_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
    end else begin
      count <= base + 3'(register_push) + 3'(counter_push);
    end
  end

  // copy state machine
  typedef enum logic [2:0] {
    COPY_IDLE,
    COPY_ALLOCATE,
    COPY_ENTRY,
    COPY_READ,
    COPY_WAIT,
    COPY_WRITE,
    COPY_RETIRE,
    COPY_DRAIN
  } copy_state_t;

  copy_state_t state;
  logic [7:0]  spare;
  logic [1:0]  way;
  logic [1:0]  drain;
  logic        exhausted;
  logic        is_spare_row;

  assign exhausted = next_spare[8];
  assign is_spare_row = queue_row[0][22:8] == spare_base;
  assign queue_pop = (state == COPY_IDLE) & (count != 3'd0) & table_ready;

  assign allocate_valid = state == COPY_ALLOCATE;
  assign allocate_row = copy_row;
  assign allocate_spare = spare;
  assign retire_valid = state == COPY_RETIRE;
  assign retire_way = way;

  // the spare burst's update entry is taken before its copy read, ahead of any write that waits for it
  // copy_entry_valid has its own flop, because it selects the lookup address
  logic entry_turn;
  logic entry_turn_next;

  assign entry_turn = state == COPY_ENTRY;

  always_comb begin
    entry_turn_next = entry_turn;
    case (state)
      COPY_ALLOCATE: begin
        if (allocate_done && !allocate_duplicate && !allocate_full) begin
          entry_turn_next = 1'b1;
        end
      end
      COPY_ENTRY: begin
        if (copy_entry_fire) begin
          entry_turn_next = 1'b0;
        end
      end
      COPY_WAIT: begin
        if (copy_write_transferred) begin
          entry_turn_next = copy_pointer != 6'd31;
        end
      end
      default: begin
        entry_turn_next = entry_turn;
      end
    endcase
  end

  assign copy_entry_addr = {spare_base, spare, copy_pointer[4:0]};
  // cycle 1 holds a taken copy read until it fires and the state moves on
  assign copy_request_valid = (state == COPY_READ) & !copy_request_held;
  assign copy_request_addr = {copy_row, copy_pointer[4:0]};
  assign copy_write_valid = (state == COPY_WAIT) & copy_full;
  assign copy_write_addr = {spare_base, spare, copy_pointer[4:0]};
  assign copy_busy = state != COPY_IDLE;
  assign copy_read_fired = state == COPY_WAIT;

  function automatic logic [SETS-1:0] set_select(input logic [27:0] addr);
    return SETS'(1) << addr[3 +: SET_BITS];
  endfunction

  // copy_row is loaded when a row leaves the queue and counts only with the state
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      copy_row <= queue_row[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COPY_IDLE;
      copy_entry_valid <= 1'b0;
      copy_entry_select <= '0;
      copy_pointer <= 6'd0;
      copy_active <= 1'b0;
      copy_epoch <= 1'b0;
      spare <= 8'd0;
      way <= 2'd0;
      copy_check_entry <= 3'd0;
      drain <= 2'd0;
      next_spare <= 9'd0;
      event_refused <= 1'b0;
      refused_row <= 23'd0;
      refused_reason <= 2'd0;
      event_copy_done <= 1'b0;
    end else begin
      event_refused <= 1'b0;
      event_copy_done <= 1'b0;
      copy_entry_valid <= entry_turn_next & !flush_busy_next;
      if (next_spare_write) begin
        next_spare <= next_spare_data;
      end
      case (state)
        COPY_IDLE: begin
          if (queue_pop) begin
            spare <= next_spare[7:0];
            if (exhausted) begin
              event_refused <= 1'b1;
              refused_row <= queue_row[0];
              refused_reason <= 2'd0;
            end else if (is_spare_row) begin
              event_refused <= 1'b1;
              refused_row <= queue_row[0];
              refused_reason <= 2'd2;
            end else begin
              state <= COPY_ALLOCATE;
            end
          end
        end
        COPY_ALLOCATE: begin
          if (allocate_done) begin
            if (allocate_duplicate || allocate_full) begin
              event_refused <= 1'b1;
              refused_row <= copy_row;
              refused_reason <= allocate_duplicate ? 2'd1 : 2'd3;
              state <= COPY_IDLE;
            end else begin
              way <= allocate_way;
              next_spare <= next_spare + 9'd1;
              copy_active <= 1'b1;
              copy_epoch <= ~copy_epoch;
              copy_pointer <= 6'd0;
              copy_entry_select <= set_select({spare_base, spare, 5'd0});
              state <= COPY_ENTRY;
            end
          end
        end
        COPY_ENTRY: begin
          // the index loads every cycle and is kept once the lookup fires
          copy_check_entry <= copy_entry_index;
          if (copy_entry_fire) begin
            state <= COPY_READ;
          end
        end
        COPY_READ: begin
          if (copy_request_fired) begin
            state <= COPY_WAIT;
          end
        end
        COPY_WAIT: begin
          if (copy_write_transferred) begin
            copy_pointer <= copy_pointer + 6'd1;
            copy_entry_select <= set_select({spare_base, spare, copy_pointer[4:0] + 5'd1});
            state <= (copy_pointer == 6'd31) ? COPY_RETIRE : COPY_ENTRY;
          end
        end
        COPY_RETIRE: begin
          if (retire_done) begin
            drain <= 2'd1;
            event_copy_done <= 1'b1;
            state <= COPY_DRAIN;
          end
        end
        default: begin
          // a request that saw the copying state in cycle 2 has its match registered by now
          drain <= drain - 2'd1;
          if (drain == 2'd0) begin
            copy_active <= 1'b0;
            state <= COPY_IDLE;
          end
        end
      endcase
    end
  end

endmodule
