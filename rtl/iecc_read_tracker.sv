module iecc_read_tracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n,
  input  logic         test_enable,

  // issued reads
  input  logic         read_issue,
  input  logic         read_copy,
  input  logic [27:0]  read_addr,
  input  logic [8:0]   read_word_id,
  input  logic         read_uncounted,
  input  logic         fill_issue,
  output logic         read_credit,

  // PHY read beats
  input  logic         phy_rdata_valid,
  output logic         phy_rdata_ready,
  input  logic [255:0] phy_rdata_data,
  output logic         fill_beat_valid,
  output logic [255:0] fill_beat_data,

  // hold buffer
  output logic         hold_in_valid,
  output logic [255:0] hold_in_data,
  input  logic         hold_line_ready,
  output logic         hold_pop,
  input  logic         hold_out_valid,
  input  logic         hold_out_beat,
  input  logic         hold_released,

  // check word capture
  output logic         capture_valid,
  output logic [8:0]   capture_word_id,
  output logic [5:0]   capture_tag,
  input  logic         capture_grant,
  input  logic         capture_done,
  input  logic [5:0]   capture_done_tag,
  input  logic [63:0]  capture_data,

  // lanes
  output logic [31:0]  lane_read_check,
  input  logic         lane_out_valid,
  input  logic [255:0] lane_out_data,
  input  logic [31:0]  lane_out_syndrome,
  input  logic [3:0]   lane_out_corrected,
  input  logic [3:0]   lane_out_uncorrectable,

  // scheduler read beats
  output logic         sch_rdata_valid,
  input  logic         sch_rdata_ready,
  output logic [255:0] sch_rdata_data,
  output logic [3:0]   sch_rdata_error,

  // copy beats
  output logic         copy_beat_valid,
  output logic         copy_beat,
  output logic [255:0] copy_beat_data,
  input  logic         copy_free,
  output logic         copy_check_valid,
  output logic [63:0]  copy_check_word,

  // errors
  output logic         log_push,
  output logic [27:0]  log_addr,
  output logic         log_beat,
  output logic [7:0]   log_outcome,
  output logic [31:0]  log_syndrome,
  output logic         log_uncounted,
  output logic         count_event,
  output logic [22:0]  count_row,
  output logic         event_corrected,
  output logic         event_uncorrectable
);

  localparam int SLOTS = 64;
  localparam int LINES = 4;
  localparam int OUT_DEPTH = 9;

  // PHY input register
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_clock;
  logic         in_ready;
  logic         beat_expected;

  // the gate opens while a read is owed, wider than the valid beats, because
  // a clock gate cannot meet the input budget of phy_rdata_valid
  iecc_clock_gate in_gate (
    .clk         (clk),
    .enable      (beat_expected),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= phy_rdata_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= phy_rdata_valid & phy_rdata_ready;
      in_ready <= 1'b1;
    end
  end

  assign phy_rdata_ready = in_ready & reset_n;

  // returned beats: a fill comes back after the data reads issued before it
  logic       return_beat;
  logic [6:0] outstanding;
  logic       fill_waiting;
  logic [6:0] fill_before;
  logic       is_fill;
  logic       data_burst_back;

  assign beat_expected = (outstanding != 7'd0) | fill_waiting;
  assign is_fill = fill_waiting & (fill_before == 7'd0);
  assign data_burst_back = in_valid & return_beat & !is_fill;
  assign fill_beat_valid = in_valid & is_fill;
  assign fill_beat_data = in_data;
  assign hold_in_valid = in_valid & !is_fill;
  assign hold_in_data = in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_beat <= 1'b0;
      outstanding <= 7'd0;
      fill_waiting <= 1'b0;
      fill_before <= 7'd0;
    end else begin
      if (in_valid) begin
        return_beat <= ~return_beat;
      end
      outstanding <= outstanding + 7'(read_issue) - 7'(data_burst_back);
      if (fill_issue) begin
        fill_waiting <= 1'b1;
        fill_before <= outstanding - 7'(data_burst_back);
      end else begin
        if (data_burst_back && fill_waiting && fill_before != 7'd0) begin
          fill_before <= fill_before - 7'd1;
        end
        if (in_valid && return_beat && is_fill) begin
          fill_waiting <= 1'b0;
        end
      end
    end
  end

  // slots in issue order, the same order as the hold buffer
  logic [6:0]  issue_ptr;
  logic [6:0]  capture_ptr;
  logic [6:0]  pop_ptr;
  logic [SLOTS-1:0] pop_select;
  logic [6:0]  reserved;
  logic [8:0]  slot_word_id [SLOTS];
  logic [27:0] slot_addr [SLOTS];
  logic        slot_copy [SLOTS];
  logic        slot_uncounted [SLOTS];
  logic [63:0] slot_check [SLOTS];
  logic [SLOTS-1:0] slot_captured;
  logic [SLOTS-1:0] captured_now;

  assign captured_now = {SLOTS{capture_done}} & (SLOTS'(1) << capture_done_tag);

  assign read_credit = reserved < 7'(SLOTS);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 7'd0;
    end else begin
      reserved <= reserved + 7'(read_issue) - 7'(hold_released);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic info_clock;
    logic check_clock;
    logic [8:0]  word_id_q;
    logic [27:0] addr_q;
    logic        copy_q;
    logic        uncounted_q;
    logic [63:0] check_q;

    iecc_clock_gate info_gate (
      .clk         (clk),
      .enable      (read_issue && issue_ptr[5:0] == i),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (info_clock)
    );

    always_ff @(posedge info_clock) begin
      word_id_q <= read_word_id;
      addr_q <= read_addr;
      copy_q <= read_copy;
      uncounted_q <= read_uncounted;
    end

    assign slot_word_id[i] = word_id_q;
    assign slot_addr[i] = addr_q;
    assign slot_copy[i] = copy_q;
    assign slot_uncounted[i] = uncounted_q;

    iecc_clock_gate check_gate (
      .clk         (clk),
      .enable      (capture_done && capture_done_tag == i),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (check_clock)
    );

    always_ff @(posedge check_clock) begin
      check_q <= capture_data;
    end

    assign slot_check[i] = check_q;
  end

  // captures in issue order
  // The head of the capture queue is kept in flops, because the check cache
  // decides its grant from it in the same cycle as its own lookup.
  // Both outcomes of the grant are prepared from flops, and the grant only
  // selects between them.
  logic [6:0] capture_follow_ptr;
  logic [6:0] issue_follow_ptr;
  logic [8:0] capture_follow_id;
  logic       capture_head_valid;
  logic [8:0] capture_head_id;
  logic       head_at_issue;
  logic       follow_at_issue;
  logic       head_valid_kept;
  logic       head_valid_granted;

  assign capture_follow_ptr = capture_ptr + 7'd1;
  assign issue_follow_ptr = issue_ptr + 7'd1;
  assign capture_follow_id = slot_word_id[capture_follow_ptr[5:0]];
  assign head_at_issue = capture_ptr == issue_ptr;
  assign follow_at_issue = capture_follow_ptr == issue_ptr;
  assign head_valid_kept = read_issue ? (capture_ptr != issue_follow_ptr) : !head_at_issue;
  assign head_valid_granted = read_issue ? (capture_follow_ptr != issue_follow_ptr) : !follow_at_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_head_valid <= 1'b0;
      capture_head_id <= 9'd0;
    end else begin
      capture_head_valid <= capture_grant ? head_valid_granted : head_valid_kept;
      if (capture_grant) begin
        capture_head_id <= (read_issue && follow_at_issue) ? read_word_id : capture_follow_id;
      end else if (read_issue && head_at_issue) begin
        capture_head_id <= read_word_id;
      end
    end
  end

  assign capture_valid = capture_head_valid;
  assign capture_word_id = capture_head_id;
  assign capture_tag = capture_ptr[5:0];

  // popped lines, read twice: check bytes at the hold buffer output, details at the lane output
  logic [63:0] line_check [LINES];
  logic [27:0] line_addr [LINES];
  logic        line_copy [LINES];
  logic        line_uncounted [LINES];
  logic [1:0]  line_tail;
  logic [1:0]  check_head;
  logic [1:0]  detail_head;
  logic [2:0]  line_count;
  logic        out_beat;
  logic        detail_done;

  // scheduler output stage
  logic         out_valid;
  logic [255:0] out_data;
  logic [3:0]   out_error;
  logic [255:0] fifo_data [OUT_DEPTH - 1];
  logic [3:0]   fifo_error [OUT_DEPTH - 1];
  logic [3:0]   fifo_head;
  logic [3:0]   fifo_tail;
  logic [3:0]   fifo_count;
  logic [4:0]   in_flight;
  logic         copy_in_flight;
  logic         pop_recent;
  logic         head_copy;
  logic         head_captured;
  logic [63:0]  head_check;
  logic [27:0]  head_addr;
  logic         head_uncounted;
  logic         room;

  // The head slot is read through and-or trees on a one-hot copy of the
  // pop pointer, which avoids a 64-way decoder on the pop path.
  always_comb begin
    head_copy = 1'b0;
    head_captured = 1'b0;
    head_check = 64'd0;
    head_addr = 28'd0;
    head_uncounted = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      head_copy = head_copy | (pop_select[i] & slot_copy[i]);
      head_captured = head_captured | (pop_select[i] & slot_captured[i]);
      head_check = head_check | ({64{pop_select[i]}} & slot_check[i]);
      head_addr = head_addr | ({28{pop_select[i]}} & slot_addr[i]);
      head_uncounted = head_uncounted | (pop_select[i] & slot_uncounted[i]);
    end
  end

  assign room = head_copy ? (copy_free & !copy_in_flight)
                          : ((5'(fifo_count) + 5'(out_valid) + in_flight + 5'd2) <= 5'(OUT_DEPTH));
  assign hold_pop = hold_line_ready & (pop_ptr != capture_ptr) & head_captured & room
                    & !pop_recent & (line_count != 3'(LINES));

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_ptr <= 7'd0;
      capture_ptr <= 7'd0;
      slot_captured <= '0;
      pop_recent <= 1'b0;
    end else begin
      if (read_issue) begin
        issue_ptr <= issue_ptr + 7'd1;
      end
      if (capture_grant) begin
        capture_ptr <= capture_ptr + 7'd1;
      end
      slot_captured <= (slot_captured | captured_now) & ~(pop_select & {SLOTS{hold_pop}});
      pop_recent <= hold_pop;
    end
  end

  logic pop_clock;

  iecc_clock_gate pop_gate (
    .clk         (clk),
    .enable      (hold_pop),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (pop_clock)
  );

  always_ff @(posedge pop_clock) begin
    if (reset) begin
      pop_ptr <= 7'd0;
      pop_select <= SLOTS'(1);
    end else begin
      pop_ptr <= pop_ptr + 7'd1;
      pop_select <= {pop_select[SLOTS-2:0], pop_select[SLOTS-1]};
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_line
    logic line_clock;
    logic [63:0] check_q;
    logic [27:0] addr_q;
    logic        copy_q;
    logic        uncounted_q;

    iecc_clock_gate line_gate (
      .clk         (clk),
      .enable      (hold_pop && line_tail == i),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      check_q <= head_check;
      addr_q <= head_addr;
      copy_q <= head_copy;
      uncounted_q <= head_uncounted;
    end

    assign line_check[i] = check_q;
    assign line_addr[i] = addr_q;
    assign line_copy[i] = copy_q;
    assign line_uncounted[i] = uncounted_q;
  end

  assign lane_read_check = line_check[check_head][32 * hold_out_beat +: 32];
  assign detail_done = lane_out_valid & out_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_tail <= 2'd0;
      check_head <= 2'd0;
      detail_head <= 2'd0;
      line_count <= 3'd0;
      out_beat <= 1'b0;
    end else begin
      if (hold_pop) begin
        line_tail <= line_tail + 2'd1;
      end
      if (hold_out_valid && hold_out_beat) begin
        check_head <= check_head + 2'd1;
      end
      if (lane_out_valid) begin
        out_beat <= ~out_beat;
      end
      if (detail_done) begin
        detail_head <= detail_head + 2'd1;
      end
      line_count <= line_count + 3'(hold_pop) - 3'(detail_done);
    end
  end

  // lane results
  logic detail_copy;
  logic data_beat;
  logic beat_error;
  logic first_beat_error;

  assign detail_copy = line_copy[detail_head];
  assign data_beat = lane_out_valid & !detail_copy;
  assign beat_error = |(lane_out_corrected | lane_out_uncorrectable);

  assign copy_beat_valid = lane_out_valid & detail_copy;
  assign copy_beat = out_beat;
  assign copy_beat_data = lane_out_data;

  // A copied lane keeps its check byte as read, except that a wrong check bit
  // is corrected. That equals encoding the corrected data, and an
  // uncorrectable lane keeps its raw byte.
  logic [31:0] copy_check_beat;
  logic [31:0] copy_check_first;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [7:0] syndrome;
      logic [7:0] raw;
      logic check_bit;
      syndrome = lane_out_syndrome[8 * l +: 8];
      raw = line_check[detail_head][32 * out_beat + 8 * l +: 8];
      check_bit = lane_out_corrected[l] & !lane_out_uncorrectable[l] & (syndrome != 8'd0)
                  & ((syndrome & (syndrome - 8'd1)) == 8'd0);
      copy_check_beat[8 * l +: 8] = check_bit ? raw ^ syndrome : raw;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_check_first <= 32'd0;
      copy_check_valid <= 1'b0;
      copy_check_word <= 64'd0;
    end else begin
      copy_check_valid <= copy_beat_valid & out_beat;
      if (copy_beat_valid && !out_beat) begin
        copy_check_first <= copy_check_beat;
      end
      if (copy_beat_valid && out_beat) begin
        copy_check_word <= {copy_check_beat, copy_check_first};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 5'd0;
      copy_in_flight <= 1'b0;
      first_beat_error <= 1'b0;
      log_push <= 1'b0;
      log_addr <= 28'd0;
      log_beat <= 1'b0;
      log_outcome <= 8'd0;
      log_syndrome <= 32'd0;
      log_uncounted <= 1'b0;
      count_event <= 1'b0;
      count_row <= 23'd0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      in_flight <= in_flight + ((hold_pop && !head_copy) ? 5'd2 : 5'd0) - 5'(data_beat);
      if (hold_pop && head_copy) begin
        copy_in_flight <= 1'b1;
      end else if (copy_beat_valid && copy_beat) begin
        copy_in_flight <= 1'b0;
      end
      if (lane_out_valid && !out_beat) begin
        first_beat_error <= beat_error;
      end
      log_push <= lane_out_valid & beat_error;
      log_addr <= line_addr[detail_head];
      log_beat <= out_beat;
      for (int l = 0; l < 4; l++) begin
        log_outcome[2 * l +: 2] <= {lane_out_uncorrectable[l], lane_out_corrected[l] & !lane_out_uncorrectable[l]};
      end
      log_syndrome <= lane_out_syndrome;
      log_uncounted <= line_uncounted[detail_head] | detail_copy;
      count_event <= data_beat & out_beat & (first_beat_error | beat_error) & !line_uncounted[detail_head];
      count_row <= line_addr[detail_head][27:5];
      event_corrected <= lane_out_valid & (|lane_out_corrected);
      event_uncorrectable <= lane_out_valid & (|lane_out_uncorrectable);
    end
  end

  // scheduler output register with a FIFO behind it
  logic out_take;
  logic fifo_pop;
  logic fifo_push;

  assign out_take = !out_valid | sch_rdata_ready;
  assign fifo_pop = out_take & (fifo_count != 4'd0);
  assign fifo_push = data_beat & !(out_take & (fifo_count == 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      fifo_head <= 4'd0;
      fifo_tail <= 4'd0;
      fifo_count <= 4'd0;
    end else begin
      if (out_take) begin
        out_valid <= (fifo_count != 4'd0) | data_beat;
      end
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 4'(OUT_DEPTH - 2)) ? 4'd0 : fifo_head + 4'd1;
      end
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == 4'(OUT_DEPTH - 2)) ? 4'd0 : fifo_tail + 4'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  logic out_clock;
  logic out_open;

  // while empty the register follows the lanes, so the gate opens for a held
  // beat and whenever the lane outputs may have changed (a lane beat, error
  // bits left to clear, the cycle after reset), wider than the load, because a
  // clock gate cannot meet the input budget of sch_rdata_ready
  assign out_open = out_valid | lane_out_valid | (out_error != 4'd0) | !in_ready;

  iecc_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_open),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  // reset loads the register, as the reset input of its gate does for every gated register
  always_ff @(posedge out_clock) begin
    if (out_take || reset) begin
      if (fifo_count != 4'd0) begin
        out_data <= fifo_data[fifo_head[2:0]];
        out_error <= fifo_error[fifo_head[2:0]];
      end else begin
        out_data <= lane_out_data;
        out_error <= lane_out_uncorrectable;
      end
    end
  end

  for (genvar i = 0; i < OUT_DEPTH - 1; i++) begin : g_fifo
    logic fifo_clock;
    logic [255:0] data_q;
    logic [3:0]   error_q;

    // every data beat writes the free slot at the tail, so the gate needs no
    // ready, and only a push moves the tail
    iecc_clock_gate fifo_gate (
      .clk         (clk),
      .enable      (data_beat && fifo_tail == i),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (fifo_clock)
    );

    always_ff @(posedge fifo_clock) begin
      data_q <= lane_out_data;
      error_q <= lane_out_uncorrectable;
    end

    assign fifo_data[i] = data_q;
    assign fifo_error[i] = error_q;
  end

  assign sch_rdata_valid = out_valid & reset_n;
  assign sch_rdata_data = out_data;
  assign sch_rdata_error = out_error;

endmodule
