module iecc_request_pipeline #(
  parameter int CHECK_LINES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_n,

  input  logic        enable,
  input  logic        flush_start,
  input  logic        flush_busy,
  input  logic [14:0] spare_base,

  input  logic        sch_req_valid,
  output logic        sch_req_ready,
  input  logic        sch_req_write,
  input  logic [27:0] sch_req_addr,

  // copy reads take free request slots
  input  logic        copy_request_valid,
  input  logic [27:0] copy_request_addr,
  output logic        copy_request_held,
  output logic        copy_request_fired,
  input  logic        copy_read_fired,
  input  logic        copy_active,
  input  logic [22:0] copy_row,
  input  logic [5:0]  copy_pointer,
  input  logic        copy_epoch,

  // indirection table
  input  logic        table_steal,
  output logic        table_lookup_valid,
  output logic [5:0]  table_lookup_set,
  output logic [16:0] table_compare_tag,
  input  logic        table_hit,
  input  logic [1:0]  table_state,
  input  logic [7:0]  table_spare,

  // copy write entries
  input  logic        copy_entry_valid,
  output logic        copy_entry_fire,

  // check cache
  output logic        cache_lookup_write,
  output logic [27:0] cache_lookup_addr,
  output logic [CHECK_LINES/2-1:0] cache_lookup_select,
  output logic        cache_lookup_late,
  output logic [2:0]  cache_lookup_late_mode,
  output logic [27:0] cache_lookup_late_addr,
  output logic [CHECK_LINES/2-1:0] cache_lookup_late_select,
  output logic [8:0]  cache_lookup_old_word_id,
  output logic [2:0]  cache_lookup_old_entry,
  output logic        cache_lookup_fire,
  input  logic        cache_lookup_ready,
  input  logic        cache_lookup_late_ready,
  input  logic        cache_lookup_copy_ready,
  input  logic [8:0]  cache_lookup_word_id,
  input  logic [8:0]  cache_lookup_late_word_id,
  input  logic [2:0]  cache_lookup_entry,
  input  logic        cache_lookup_busy,
  output logic        cache_hold_valid,
  output logic [2:0]  cache_hold_entry,
  output logic [8:0]  cache_query_word_id,
  output logic [7:0]  cache_query_seq,
  input  logic        cache_query_busy,
  input  logic [7:0]  cache_lookup_seq,

  // cycle-3 request to the arbiter
  output logic        request_valid,
  input  logic        request_accept,
  output logic        request_write,
  output logic        request_copy,
  output logic        request_both,
  output logic [27:0] request_addr,
  output logic [27:0] request_second_addr,
  output logic [8:0]  request_word_id,
  output logic        request_uncounted,

  input  logic        arbiter_empty,
  output logic        pipeline_empty
);

  localparam int QUEUE = 3;
  localparam int SETS = CHECK_LINES / 2;
  localparam int SET_BITS = $clog2(SETS);

  localparam logic [2:0] MODE_LATE_READ = 3'd2;
  localparam logic [2:0] MODE_RETARGET = 3'd3;
  localparam logic [2:0] MODE_TWIN = 3'd4;

  // input skid
  logic        ready;
  logic        accept;
  logic        skid_valid;
  logic        skid_write;
  logic [27:0] skid_addr;
  logic        skid_held;
  logic        skid_accepted;
  logic        skid_drained;

  // cycle 1
  logic        s1_valid;
  logic        s1_write;
  logic        s1_copy;
  logic [27:0] s1_addr;
  logic [SETS-1:0] s1_select;
  logic        s1_fire;
  logic        s1_free;
  logic        s1_load;
  logic        s1_open;
  logic        copy_waiting;
  logic        copy_first;
  logic        take_skid;
  logic        take_port;

  // cycle 2
  logic        s2_valid;
  logic        s2_write;
  logic        s2_copy;
  logic [27:0] s2_addr;
  logic [8:0]  s2_word_id;
  logic [2:0]  s2_entry;
  logic [7:0]  s2_seq;
  logic        s2_hazard;

  // cycle 3 queue
  logic        q_write [QUEUE];
  logic        q_copy [QUEUE];
  logic [27:0] q_addr [QUEUE];
  logic [8:0]  q_word_id [QUEUE];
  logic [2:0]  q_entry [QUEUE];
  logic [7:0]  q_seq [QUEUE];
  logic        q_hazard [QUEUE];
  logic        q_hit [QUEUE];
  logic        q_retired [QUEUE];
  logic        q_copy_match [QUEUE];
  logic        q_epoch [QUEUE];
  logic [7:0]  q_spare [QUEUE];
  logic [1:0]  q_head;
  logic [1:0]  q_tail;
  logic [1:0]  q_count;
  logic        q_push;
  logic        q_pop;
  logic [1:0]  head_after;
  logic [7:0]  head_spare;
  logic [4:0]  head_burst;
  logic [SETS-1:0] head_select;
  logic        space;

  assign sch_req_ready = ready & reset_n;
  assign accept = sch_req_valid & sch_req_ready;

  // The skid is older than the port. A waiting copy read takes the next
  // slot ahead of both. The twin entries of writes to the burst that pass
  // cycle 1 between the copy entry and the copy read wait for the copy
  // entry, and enough of them fill the update queue while the copy read
  // waits behind them. A flush does not hold the copy read either, because
  // its copy entry is already taken and the flush waits for that entry.
  assign s1_free = !s1_valid | s1_fire;
  assign copy_waiting = copy_request_valid;
  assign copy_first = copy_waiting;
  assign take_skid = s1_free & skid_valid & !copy_first;
  assign take_port = s1_free & !skid_valid & accept & !copy_first;
  assign s1_load = s1_free & (copy_waiting | skid_valid | accept);
  assign s1_open = s1_free & (copy_waiting | skid_valid | ready);
  assign copy_request_held = s1_valid & s1_copy;
  assign copy_request_fired = s1_fire & s1_copy;

  // The skid's valid is rebuilt from its state, the accept and the free slot
  // of the last cycle, so the fire loads one flop here instead of the skid.
  // A free slot takes the skid, or the port when the skid is empty.
  assign skid_valid = skid_drained ? (skid_held & skid_accepted) : (skid_held | skid_accepted);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      skid_held <= 1'b0;
      skid_accepted <= 1'b0;
      skid_drained <= 1'b0;
    end else begin
      if (s1_free && !copy_first) begin
        ready <= !(skid_valid & accept) & enable & !flush_busy & !flush_start;
      end else begin
        ready <= !(skid_valid | accept) & enable & !flush_busy & !flush_start;
      end
      skid_held <= skid_valid;
      skid_accepted <= accept;
      skid_drained <= s1_free & !copy_first;
    end
  end

  // Every accepted request passes the skid fields, which hold it only when
  // cycle 1 is busy, so their load does not wait for the cycle-1 fire.
  always_ff @(posedge clk) begin
    if (accept) begin
      skid_write <= sch_req_write;
      skid_addr <= sch_req_addr;
    end
  end

  // The cycle-1 fields are chosen without the fire, which only opens their
  // clock, and the port's accept comes last in the choice.
  logic        s1_write_next;
  logic        s1_copy_next;
  logic [27:0] s1_addr_next;
  logic [SETS-1:0] s1_select_next;

  function automatic logic [SETS-1:0] set_select(input logic [27:0] addr);
    return SETS'(1) << addr[3 +: SET_BITS];
  endfunction

  always_comb begin
    s1_write_next = 1'b0;
    s1_copy_next = 1'b1;
    s1_addr_next = copy_request_addr;
    s1_select_next = set_select(copy_request_addr);
    if (!copy_first && skid_valid) begin
      s1_write_next = skid_write;
      s1_copy_next = 1'b0;
      s1_addr_next = skid_addr;
      s1_select_next = set_select(skid_addr);
    end else if (!copy_first && accept) begin
      s1_write_next = sch_req_write;
      s1_copy_next = 1'b0;
      s1_addr_next = sch_req_addr;
      s1_select_next = set_select(sch_req_addr);
    end
  end

  // The cycle-1 fields are payload behind s1_valid and have no reset. They
  // are clocked with the pipeline and load while the slot is open, with the
  // free slot as the last select: a clock gate opened by s1_free missed its
  // enable's setup by 68.4 ps in the final timing of run route-7, since the
  // free slot comes from the cycle-1 tag compare and a gate is clocked well
  // ahead of its flops. A free slot written without a load stays invalid.
  always_ff @(posedge clk) begin
    if (s1_open) begin
      s1_write <= s1_write_next;
      s1_copy <= s1_copy_next;
      s1_addr <= s1_addr_next;
      s1_select <= s1_select_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & !s1_fire);
    end
  end

  // cycle 1: table set index, cache lookup
  logic        late_pending;
  logic        head_late;
  logic        s1_lookup;
  logic        copy_lookup;
  logic [2:0]  head_mode;
  logic [27:0] head_physical;
  logic [8:0]  head_word_id_in;
  logic [2:0]  head_entry_in;
  logic        late_fire;
  logic        twin_pending;
  logic        copy_read_wait;

  // the cache has one lookup port; remapped requests in cycle 3 and copy entries take it first
  assign space = (2'(s2_valid) + q_count) <= 2'(QUEUE - 1);
  assign table_lookup_valid = s1_valid;
  assign table_lookup_set = s1_addr[10:5];
  assign copy_lookup = !head_late & copy_entry_valid & !late_pending;
  assign s1_lookup = !head_late & !copy_entry_valid & !late_pending & !twin_pending & !copy_read_wait;
  assign s1_fire = s1_valid & s1_lookup & !table_steal & space & cache_lookup_ready;

  // A write of the row under copy keeps the entry of its first line until its
  // twin has one in the spare's line, so a younger read must not pin the
  // other way of that set first. Cycle 1 stays idle behind every write at
  // cycle 2 while a copy runs, since the match is known only after the compare.
  assign twin_pending = s2_valid & s2_write & copy_active;

  // A late lookup can find one way of its set held by work behind it: the
  // request that passed cycle 1 while it was at cycle 2, or a copy entry
  // whose update waits for its copy read or for the late read. If both met,
  // no way would come free. The remap is known only after the compare, so a
  // copy read waits behind any request at cycle 2, and a copy entry waits
  // while a remapped request is queued.
  assign copy_read_wait = s1_copy & s2_valid;
  assign copy_entry_fire = copy_lookup & cache_lookup_copy_ready;

  // the cache looks up all three addresses and takes the late one first, then the copy entry
  assign cache_lookup_write = s1_write;
  assign cache_lookup_addr = s1_addr;
  assign cache_lookup_select = s1_select;
  assign cache_lookup_late = head_late;
  assign cache_lookup_late_mode = head_mode;
  assign cache_lookup_late_addr = head_physical;
  assign cache_lookup_late_select = head_select;
  assign cache_lookup_old_word_id = head_word_id_in;
  assign cache_lookup_old_entry = head_entry_in;

  assign cache_lookup_fire = s1_fire | late_fire | copy_entry_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
      s2_copy <= 1'b0;
      s2_addr <= 28'd0;
      s2_word_id <= 9'd0;
      s2_entry <= 3'd0;
      s2_seq <= 8'd0;
      s2_hazard <= 1'b0;
    end else begin
      // the fields load every cycle and count only with s2_valid
      s2_valid <= s1_fire;
      s2_write <= s1_write;
      s2_copy <= s1_copy;
      s2_addr <= s1_addr;
      s2_word_id <= cache_lookup_word_id;
      s2_entry <= cache_lookup_entry;
      s2_seq <= cache_lookup_seq;
      s2_hazard <= s1_write & copy_read_fired & (s1_addr[4:0] == copy_pointer[4:0]);
    end
  end

  // cycle 2: table compare, remapped row registered
  logic s2_copy_match;

  assign table_compare_tag = s2_addr[27:11];
  assign s2_copy_match = table_hit & (table_state == 2'd2) & copy_active & (s2_addr[27:5] == copy_row);
  assign q_push = s2_valid;
  assign head_after = (q_head == 2'(QUEUE - 1)) ? 2'd0 : q_head + 2'd1;

  // a write that may go to the spare keeps its update entry from applying until cycle 3
  assign cache_hold_valid = s2_valid & s2_write & table_hit & ((table_state == 2'd3) | s2_copy_match);
  assign cache_hold_entry = s2_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      q_head <= 2'd0;
      q_tail <= 2'd0;
      q_count <= 2'd0;
      for (int i = 0; i < QUEUE; i++) begin
        q_write[i] <= 1'b0;
        q_copy[i] <= 1'b0;
        q_addr[i] <= 28'd0;
        q_word_id[i] <= 9'd0;
        q_entry[i] <= 3'd0;
        q_seq[i] <= 8'd0;
        q_hazard[i] <= 1'b0;
        q_hit[i] <= 1'b0;
        q_retired[i] <= 1'b0;
        q_copy_match[i] <= 1'b0;
        q_epoch[i] <= 1'b0;
        q_spare[i] <= 8'd0;
      end
    end else begin
      if (q_push) begin
        q_write[q_tail] <= s2_write;
        q_copy[q_tail] <= s2_copy;
        q_addr[q_tail] <= s2_addr;
        q_word_id[q_tail] <= s2_word_id;
        q_entry[q_tail] <= s2_entry;
        q_seq[q_tail] <= s2_seq;
        q_hazard[q_tail] <= s2_hazard;
        q_hit[q_tail] <= table_hit & !s2_copy;
        q_retired[q_tail] <= table_hit & (table_state == 2'd3) & !s2_copy;
        q_copy_match[q_tail] <= s2_copy_match & !s2_copy;
        q_epoch[q_tail] <= copy_epoch;
        q_spare[q_tail] <= table_spare;
        q_tail <= (q_tail == 2'(QUEUE - 1)) ? 2'd0 : q_tail + 2'd1;
      end
      if (q_pop) begin
        q_head <= head_after;
      end
      // the pop, which comes from the late lookup, selects last
      q_count <= q_pop ? q_count + 2'(q_push) - 2'd1 : q_count + 2'(q_push);
    end
  end

  // The spare index, burst and set select of the queue head are kept in
  // flops, because they address the late lookup in the check cache. They
  // come from cycle 2 when the queue is empty or its second entry is only
  // now arriving, and otherwise from the second entry. The choice does not
  // wait for the pop, which is the load's last select. They are clocked with
  // the pipeline: behind a clock gate opened by the pop they launched the
  // late lookup about 80 ps after the queue's own registers, and the gate's
  // enable missed setup by 62.2 ps in the final timing of run route-7.
  logic        head_load;
  logic        head_from_cycle2;
  logic [7:0]  head_spare_next;
  logic [4:0]  head_burst_next;

  assign head_load = q_pop | (q_push & (q_count == 2'd0));
  assign head_from_cycle2 = (q_count == 2'd0) | (q_tail == head_after);
  assign head_spare_next = head_from_cycle2 ? table_spare : q_spare[head_after];
  assign head_burst_next = head_from_cycle2 ? s2_addr[4:0] : q_addr[head_after][4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_spare <= 8'd0;
      head_burst <= 5'd0;
      head_select <= '0;
    end else if (head_load) begin
      head_spare <= head_spare_next;
      head_burst <= head_burst_next;
      head_select <= set_select({spare_base, head_spare_next, head_burst_next});
    end
  end

  // cycle 3: copy pointer, hazards
  logic        head_valid;
  logic        head_write;
  logic [27:0] head_addr;
  logic [22:0] spare_row;
  logic        below_pointer;
  logic        to_spare;
  logic        wait_update;
  logic        wait_copy;
  logic        copy_live;
  logic        copy_over;

  assign head_valid = q_count != 2'd0;
  assign head_write = q_write[q_head];
  assign head_addr = q_addr[q_head];
  assign spare_row = {spare_base, head_spare};
  assign below_pointer = {1'b0, head_addr[4:0]} < copy_pointer;
  // a match from a copy that has ended since cycle 2 counts as retired
  assign copy_live = q_copy_match[q_head] & copy_active & (q_epoch[q_head] == copy_epoch);
  assign copy_over = q_copy_match[q_head] & !copy_live;
  assign to_spare = q_retired[q_head] | copy_over | (copy_live & !head_write & below_pointer);
  assign cache_query_word_id = q_word_id[q_head];
  assign cache_query_seq = q_seq[q_head];

  // a request that reaches the spare row looks its check line up again, by the spare's address
  assign head_late = head_valid & (to_spare | (head_write & copy_live));
  assign head_physical = {spare_row, head_burst};
  assign head_word_id_in = q_word_id[q_head];
  assign head_entry_in = q_entry[q_head];

  always_comb begin
    if (!head_write) begin
      head_mode = MODE_LATE_READ;
    end else if (copy_live) begin
      head_mode = MODE_TWIN;
    end else begin
      head_mode = MODE_RETARGET;
    end
  end

  // cycle 1 stays idle while a request that may need the spare's line is queued
  always_comb begin
    late_pending = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      logic [1:0] place;
      place = (2'(i) >= q_head) ? 2'(i) - q_head : 2'(i + QUEUE) - q_head;
      if (place < q_count && (q_retired[i] || q_copy_match[i])) begin
        late_pending = 1'b1;
      end
    end
  end

  // a read waits for older updates of its word; a write to the burst being copied waits for the copy write
  assign wait_update = !head_write & (head_late ? cache_lookup_busy : cache_query_busy);
  assign wait_copy = head_write & copy_live & q_hazard[q_head] & (copy_pointer == {1'b0, head_addr[4:0]});

  assign request_valid = head_valid & !wait_update & !wait_copy & (!head_late | cache_lookup_late_ready);
  assign q_pop = request_valid & request_accept;
  assign late_fire = q_pop & head_late;
  assign request_write = head_write;
  assign request_copy = q_copy[q_head];
  assign request_both = head_write & copy_live;
  assign request_addr = to_spare ? {spare_row, head_addr[4:0]} : head_addr;
  assign request_second_addr = {spare_row, head_addr[4:0]};
  assign request_word_id = head_late ? cache_lookup_late_word_id : q_word_id[q_head];
  assign request_uncounted = q_hit[q_head] | q_copy[q_head];

  assign pipeline_empty = !skid_valid & !s1_valid & !s2_valid & (q_count == 2'd0) & arbiter_empty;

endmodule
