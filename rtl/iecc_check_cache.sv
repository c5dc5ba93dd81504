module iecc_check_cache #(
  parameter int CHECK_LINES = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [27:0]  check_base,

  // one lookup a cycle: a request in cycle 1, a remapped request in cycle 3, or a copy write
  input  logic                     lookup_near_write,
  input  logic [27:0]              lookup_near_addr,
  input  logic [CHECK_LINES/2-1:0] lookup_near_select,
  input  logic                     lookup_late,
  input  logic [2:0]               lookup_late_mode,
  input  logic [27:0]              lookup_late_addr,
  input  logic [CHECK_LINES/2-1:0] lookup_late_select,
  input  logic                     lookup_copy,
  input  logic [27:0]              lookup_copy_addr,
  input  logic [CHECK_LINES/2-1:0] lookup_copy_select,
  input  logic [8:0]               lookup_old_word_id,
  input  logic [2:0]               lookup_old_entry,
  input  logic                     lookup_fire,
  output logic                     lookup_near_ready,
  output logic                     lookup_late_ready,
  output logic                     lookup_copy_ready,
  output logic [8:0]               lookup_near_word_id,
  output logic [8:0]               lookup_late_word_id,
  output logic [2:0]               lookup_entry,
  output logic                     lookup_busy,

  // a write that may be remapped keeps its entry until cycle 3
  input  logic         hold_valid,
  input  logic [2:0]   hold_entry,

  // check word of a copy write
  input  logic         copy_check_valid,
  input  logic [2:0]   copy_check_entry,
  input  logic [63:0]  copy_check_word,

  input  logic [8:0]   query_word_id,
  input  logic [7:0]   query_seq,
  output logic         query_busy,
  output logic [7:0]   lookup_seq,

  input  logic         check_valid,
  input  logic [63:0]  check_word,
  input  logic [7:0]   check_enable,
  output logic         check_ready,

  input  logic         capture_valid,
  input  logic [8:0]   capture_word_id,
  input  logic [5:0]   capture_tag,
  output logic         capture_grant,
  output logic         capture_done,
  output logic [5:0]   capture_done_tag,
  output logic [63:0]  capture_data,

  output logic         fill_command_valid,
  output logic [27:0]  fill_command_addr,
  input  logic         fill_command_issue,
  output logic         writeback_command_valid,
  output logic [27:0]  writeback_command_addr,
  input  logic         writeback_command_issue,
  input  logic         writeback_command_transferred,
  output logic [511:0] writeback_data,
  input  logic         writeback_sent,

  input  logic         fill_beat_valid,
  input  logic [255:0] fill_beat_data,

  input  logic         flush_start,
  input  logic         pipeline_empty,
  output logic         flush_busy,
  output logic         flush_busy_next,
  output logic         flush_done
);

  localparam int SETS = CHECK_LINES / 2;
  localparam int SET_BITS = $clog2(SETS);
  localparam int TAG_BITS = 25 - SET_BITS;
  localparam int ENTRIES = 8;
  localparam int JOBS = 4;

  localparam logic [2:0] MODE_READ = 3'd0;
  localparam logic [2:0] MODE_WRITE = 3'd1;
  localparam logic [2:0] MODE_LATE_READ = 3'd2;
  localparam logic [2:0] MODE_RETARGET = 3'd3;
  localparam logic [2:0] MODE_TWIN = 3'd4;
  localparam logic [2:0] MODE_COPY = 3'd5;

  // line state in flops
  logic [TAG_BITS-1:0] line_tag [2][SETS];
  logic [SETS-1:0]     line_valid [2];
  logic [SETS-1:0]     line_dirty [2];
  logic [SETS-1:0]     line_pending [2];
  logic [SETS-1:0]     line_lru;
  logic [3:0]          read_pins [2][SETS];
  logic                pin_cancel_valid;
  logic                pin_cancel_way;
  logic [SET_BITS-1:0] pin_cancel_set;

  // update queue
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  entry_ready;
  logic [ENTRIES-1:0]  entry_busy;
  logic [8:0]          entry_id [ENTRIES];
  logic [63:0]         entry_word [ENTRIES];
  logic [7:0]          entry_enable [ENTRIES];
  logic [7:0]          entry_seq [ENTRIES];
  logic [ENTRIES-1:0]  entry_older [ENTRIES];
  logic [ENTRIES-1:0]  entry_hold;
  logic [ENTRIES-1:0]  entry_reads_done;
  logic [2:0]          update_turn [2];
  logic [ENTRIES-1:0]  entry_twin_valid;
  logic [2:0]          entry_twin [ENTRIES];
  logic [2:0]          order_index [ENTRIES];
  logic [3:0]          order_head;
  logic [3:0]          order_tail;
  logic [7:0]          read_seq;
  logic [7:0]          capture_seq;

  // line jobs: fills and write-backs in order
  logic [SET_BITS-1:0] job_set [JOBS];
  logic                job_way [JOBS];
  logic [24:0]         job_line [JOBS];
  logic [24:0]         job_victim [JOBS];
  logic                job_fill [JOBS];
  logic                job_writeback [JOBS];
  logic [2:0]          job_count;
  logic [1:0]          job_head;
  logic [1:0]          job_tail;

  // lookup of the request in cycle 1
  logic [2:0]          lookup_mode;
  logic [27:0]         lookup_addr;
  logic [SET_BITS-1:0] lookup_set;
  logic [TAG_BITS-1:0] lookup_tag;
  logic [8:0]          lookup_word_id;
  logic                hit;
  logic                chosen_way;
  logic                jobs_full;
  logic                entry_free_any;
  logic [2:0]          entry_free_index;
  logic                job_push_flush;
  logic                job_push;
  logic                job_pop;
  logic                flush_holding;

  // The outcome of a lookup is registered and applied in the next cycle.
  // Meanwhile the next lookup sees the applied line through a bypass.
  logic                apply_valid;
  logic [2:0]          apply_mode;
  logic [SET_BITS-1:0] apply_set;
  logic                apply_way;
  logic                apply_miss;
  logic [TAG_BITS-1:0] apply_tag;
  logic [8:0]          apply_word_id;
  logic [2:0]          apply_entry;
  logic [2:0]          apply_old_entry;
  logic                apply_push;
  logic                apply_read;
  logic                apply_allocates;
  logic                apply_victim_dirty;
  logic [TAG_BITS-1:0] apply_victim_tag;
  logic                pin_up_valid;
  logic                pin_up_way;
  logic [SET_BITS-1:0] pin_up_set;

  // The cycle-1 request, the late request and the copy entry are looked up
  // side by side, and each side has its own ready. Every side brings its
  // set as a registered one-hot select, so the line state is read through
  // and-or trees without a set decoder in front of the tag compare.
  localparam int SIDES = 3;

  logic [27:0]         side_addr [SIDES];
  logic [SETS-1:0]     side_select [SIDES];
  logic [SET_BITS-1:0] side_set [SIDES];
  logic                side_read [SIDES];
  logic                side_allocates [SIDES];
  logic                side_hit [SIDES];
  logic                side_chosen_way [SIDES];
  logic                side_ready [SIDES];
  logic [1:0]          side;

  assign side_addr[0] = lookup_near_addr;
  assign side_addr[1] = lookup_late_addr;
  assign side_addr[2] = lookup_copy_addr;
  assign side_select[0] = lookup_near_select;
  assign side_select[1] = lookup_late_select;
  assign side_select[2] = lookup_copy_select;
  assign side_read[0] = !lookup_near_write;
  assign side_read[1] = lookup_late_mode == MODE_LATE_READ;
  assign side_read[2] = 1'b0;
  assign side_allocates[0] = lookup_near_write;
  assign side_allocates[1] = lookup_late_mode == MODE_TWIN;
  assign side_allocates[2] = 1'b1;
  assign side = lookup_late ? 2'd1 : (lookup_copy ? 2'd2 : 2'd0);

  always_comb begin
    lookup_mode = lookup_near_write ? MODE_WRITE : MODE_READ;
    if (lookup_late) begin
      lookup_mode = lookup_late_mode;
    end else if (lookup_copy) begin
      lookup_mode = MODE_COPY;
    end
  end

  // line state that does not depend on the side
  logic [SETS-1:0] line_held [2];
  logic [SETS-1:0] line_pins_top [2];
  logic [SETS-1:0] line_pins_below_top [2];
  logic [SETS-1:0] line_pin_alone [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SETS; s++) begin
        line_held[w][s] = line_pending[w][s] | (read_pins[w][s] != 4'd0);
        line_pins_top[w][s] = read_pins[w][s] == 4'd15;
        line_pins_below_top[w][s] = read_pins[w][s] == 4'd14;
        line_pin_alone[w][s] = !line_pending[w][s] & (read_pins[w][s] == 4'd1);
      end
    end
  end

  always_comb begin
    entry_free_any = 1'b0;
    entry_free_index = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e] && !(apply_allocates && apply_entry == e[2:0])) begin
        entry_free_any = 1'b1;
        entry_free_index = e[2:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < SIDES; c++) begin
      logic [TAG_BITS-1:0] tag;
      logic [1:0] way_hit;
      logic [1:0] way_valid;
      logic [1:0] way_pinned;
      logic [1:0] pins_full;
      logic preferred_way;
      logic victim_way;
      logic hit_way;

      side_set[c] = side_addr[c][3 +: SET_BITS];
      tag = side_addr[c][3 + SET_BITS +: TAG_BITS];
      for (int w = 0; w < 2; w++) begin
        logic [TAG_BITS-1:0] line_tag_seen;
        logic entry_pin;
        logic applied;
        logic allocated;
        line_tag_seen = '0;
        for (int s = 0; s < SETS; s++) begin
          line_tag_seen = line_tag_seen | ({TAG_BITS{side_select[c][s]}} & line_tag[w][s]);
        end
        // A retargeted write's own entry moves to the spare's line with the
        // lookup, so it does not hold the row's line against that lookup.
        entry_pin = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_valid[e] && entry_id[e][8] == w[0] && entry_id[e][3 +: SET_BITS] == side_set[c]
              && !(c == 1 && lookup_late_mode == MODE_RETARGET && lookup_old_entry == e[2:0])) begin
            entry_pin = 1'b1;
          end
        end
        applied = apply_valid & (apply_way == w[0]) & (apply_set == side_set[c]);
        allocated = applied & apply_miss;
        way_valid[w] = |(side_select[c] & line_valid[w]) | allocated;
        way_hit[w] = allocated ? (apply_tag == tag) : (|(side_select[c] & line_valid[w]) & (line_tag_seen == tag));
        way_pinned[w] = |(side_select[c] & line_held[w]) | entry_pin | applied;

        // A late read still holds the pin of its first line, and a younger
        // queued read may pin the other way of the spare line's set. Waiting
        // for either would deadlock the queue, so the late read may evict a
        // line that only its own pin holds. The pin moves to the new line.
        // A retargeted write does the same through its entry, above.
        if (c == 1 && side_read[c] && w[0] == lookup_old_word_id[8]
            && side_set[c] == lookup_old_word_id[3 +: SET_BITS]
            && |(side_select[c] & line_pin_alone[w]) && !entry_pin && !applied) begin
          way_pinned[w] = 1'b0;
        end
        pins_full[w] = |(side_select[c] & line_pins_top[w])
                       | (|(side_select[c] & line_pins_below_top[w]) & applied & apply_read);
      end
      side_hit[c] = |way_hit;
      hit_way = way_hit[1];

      // victim: an invalid way first, else the least recently used one, never a pinned line
      if (!way_valid[0]) begin
        preferred_way = 1'b0;
      end else if (!way_valid[1]) begin
        preferred_way = 1'b1;
      end else begin
        preferred_way = |(side_select[c] & line_lru);
      end
      victim_way = way_pinned[preferred_way] ? ~preferred_way : preferred_way;
      side_chosen_way[c] = side_hit[c] ? hit_way : victim_way;

      if (side_hit[c]) begin
        side_ready[c] = !(side_read[c] & pins_full[hit_way]) & !(side_allocates[c] & !entry_free_any);
      end else begin
        side_ready[c] = !way_pinned[victim_way] & !jobs_full & !flush_holding & !(side_allocates[c] & !entry_free_any);
      end
    end
  end

  assign lookup_near_ready = side_ready[0];
  assign lookup_late_ready = side_ready[1];
  assign lookup_copy_ready = side_ready[2];
  assign lookup_near_word_id = {side_chosen_way[0], 5'(side_set[0]), lookup_near_addr[2:0]};
  assign lookup_late_word_id = {side_chosen_way[1], 5'(side_set[1]), lookup_late_addr[2:0]};

  assign lookup_addr = side_addr[side];
  assign lookup_set = lookup_addr[3 +: SET_BITS];
  assign lookup_tag = lookup_addr[3 + SET_BITS +: TAG_BITS];
  assign hit = side_hit[side];
  assign chosen_way = side_chosen_way[side];
  assign lookup_word_id = {chosen_way, 5'(lookup_set), lookup_addr[2:0]};
  assign lookup_entry = entry_free_index;

  // applied lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= lookup_fire;
    end
  end

  // the fields load every cycle and count only with apply_valid
  always_ff @(posedge clk) begin
    apply_mode <= lookup_mode;
    apply_set <= lookup_set;
    apply_way <= chosen_way;
    apply_miss <= !hit;
    apply_tag <= lookup_tag;
    apply_word_id <= lookup_word_id;
    apply_entry <= entry_free_index;
    apply_old_entry <= lookup_old_entry;
  end

  assign apply_push = apply_valid & apply_miss;
  assign apply_read = (apply_mode == MODE_READ) | (apply_mode == MODE_LATE_READ);
  assign apply_allocates = apply_valid & ((apply_mode == MODE_WRITE) | (apply_mode == MODE_TWIN) | (apply_mode == MODE_COPY));
  assign jobs_full = (job_count == 3'(JOBS)) | (apply_push & (job_count == 3'(JOBS - 1)));

  // An unpinned victim cannot change between its lookup and the applied
  // cycle, so its tag and dirty bit are read here.
  assign apply_victim_dirty = line_valid[apply_way][apply_set] & line_dirty[apply_way][apply_set];
  assign apply_victim_tag = line_tag[apply_way][apply_set];

  assign pin_up_valid = apply_valid & apply_read;
  assign pin_up_way = apply_way;
  assign pin_up_set = apply_set;

  // macro ports
  logic        macro_enable [2];
  logic        macro_write [2];
  logic [7:0]  macro_address [2];
  logic [63:0] macro_write_data [2];
  logic [63:0] macro_read_data [2];
  logic [63:0] macro_out [2];

  // read purpose follows each read through the macro
  localparam logic [1:0] PURPOSE_CAPTURE = 2'd0;
  localparam logic [1:0] PURPOSE_WRITEBACK = 2'd1;
  localparam logic [1:0] PURPOSE_MERGE = 2'd2;

  logic        issued_valid [2];
  logic [1:0]  issued_purpose [2];
  logic [5:0]  issued_info [2];
  logic        sampled_valid [2];
  logic [1:0]  sampled_purpose [2];
  logic [5:0]  sampled_info [2];
  logic        out_valid [2];
  logic [1:0]  out_purpose [2];
  logic [5:0]  out_info [2];

  // fill, write-back and update state
  logic         fill_outstanding;
  logic         fill_writing;
  logic [1:0]   fill_step;
  logic         fill_beat;
  logic [SET_BITS-1:0] fill_set;
  logic         fill_way;
  logic [255:0] fill_buffer [2];
  logic         writeback_reading;
  logic [1:0]   writeback_step;
  logic         writeback_full;
  logic         writeback_commanded;
  logic [63:0]  writeback_buffer [8];

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_WAIT_DATA,
    ENGINE_WRITEBACK,
    ENGINE_FILL
  } engine_state_t;

  engine_state_t engine_state;

  logic [1:0]   merge_now;
  logic         line_free;
  logic         fill_go;
  logic         writeback_go;
  logic [1:0]   macro_busy;
  logic         capture_macro;
  logic [SET_BITS-1:0] capture_set;
  logic         capture_way;
  logic [ENTRIES-1:0] entry_eligible;
  logic [ENTRIES-1:0] entry_issuing;
  logic         update_go [2];
  logic         pick_valid [2];
  logic [2:0]   pick_index [2];
  logic         pick_valid_next [2];
  logic [2:0]   pick_index_next [2];
  logic [ENTRIES-1:0] entry_free_now;
  logic [ENTRIES-1:0] entry_start_now;
  logic         merge_set_dirty [2];
  logic         update_full [2];

  assign capture_set = capture_word_id[3 +: SET_BITS];
  assign capture_way = capture_word_id[8];
  assign capture_macro = capture_word_id[0];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      merge_now[m] = out_valid[m] & (out_purpose[m] == PURPOSE_MERGE);
    end
  end

  assign line_free = !merge_now[0] & !merge_now[1];
  assign fill_go = fill_writing & line_free;
  assign writeback_go = writeback_reading & line_free & !fill_writing;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_busy[m] = merge_now[m] | fill_go | writeback_go;
    end
  end

  assign capture_grant = capture_valid & !line_pending[capture_way][capture_set] & !macro_busy[capture_macro];

  // An update waits until every read ahead of it has captured. The result is
  // kept in a flag, so the sequence compare never has to span a wrap.
  logic [7:0] seq_distance [ENTRIES];
  logic [ENTRIES-1:0] reads_captured;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      seq_distance[e] = capture_seq - entry_seq[e];
      reads_captured[e] = entry_reads_done[e] | !seq_distance[e][7];
    end
  end

  // Each macro picks one eligible entry a cycle ahead and issues it when its
  // port is free. Eligibility only grows until an entry issues, so a pick is
  // still good a cycle later. Order between lines is free, and the turn
  // rotates so that no entry starves. A waiting capture keeps updates off its
  // macro even before its grant, and the capture only waits for a fill.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      update_go[m] = pick_valid[m] & !macro_busy[m] & !(capture_valid & (capture_macro == m[0]));
      update_full[m] = entry_enable[pick_index[m]] == 8'hFF;
    end
    entry_issuing = '0;
    for (int m = 0; m < 2; m++) begin
      if (update_go[m]) begin
        entry_issuing[pick_index[m]] = 1'b1;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      logic [SET_BITS-1:0] set_e;
      set_e = entry_id[e][3 +: SET_BITS];
      entry_eligible[e] = entry_valid[e] & entry_ready[e] & !entry_busy[e] & !entry_hold[e] & (entry_older[e] == '0)
                          & !line_pending[entry_id[e][8]][set_e] & reads_captured[e] & !entry_issuing[e];
    end
    for (int m = 0; m < 2; m++) begin
      pick_valid_next[m] = 1'b0;
      pick_index_next[m] = 3'd0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        logic [2:0] e;
        e = update_turn[m] + 3'(i);
        if (entry_eligible[e] && entry_id[e][0] == m[0]) begin
          pick_valid_next[m] = 1'b1;
          pick_index_next[m] = e;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int m = 0; m < 2; m++) begin
        pick_valid[m] <= 1'b0;
        pick_index[m] <= 3'd0;
        update_turn[m] <= 3'd0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        pick_valid[m] <= pick_valid_next[m];
        pick_index[m] <= pick_index_next[m];
        if (update_go[m]) begin
          update_turn[m] <= pick_index[m] + 3'd1;
        end
      end
    end
  end

  // macro input registers
  logic        next_enable [2];
  logic        next_write [2];
  logic [7:0]  next_address [2];
  logic [63:0] next_write_data [2];
  logic        next_issued [2];
  logic [1:0]  next_purpose [2];
  logic [5:0]  next_info [2];

  function automatic logic [63:0] byte_mask(input logic [7:0] enables);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++) begin
      mask[8 * b +: 8] = {8{enables[b]}};
    end
    return mask;
  endfunction

  function automatic logic [7:0] word_address(input logic way, input logic [SET_BITS-1:0] set, input logic [1:0] pair);
    return 8'({way, set, pair});
  endfunction

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [2:0] merge_entry;
      logic [63:0] merge_mask;
      merge_entry = out_info[m][2:0];
      merge_mask = byte_mask(entry_enable[merge_entry]);
      next_enable[m] = 1'b0;
      next_write[m] = 1'b0;
      next_address[m] = 8'd0;
      next_write_data[m] = 64'd0;
      next_issued[m] = 1'b0;
      next_purpose[m] = PURPOSE_CAPTURE;
      next_info[m] = 6'd0;
      merge_set_dirty[m] = 1'b0;
      if (merge_now[m]) begin
        next_enable[m] = 1'b1;
        next_write[m] = 1'b1;
        next_address[m] = word_address(entry_id[merge_entry][8], entry_id[merge_entry][3 +: SET_BITS], entry_id[merge_entry][2:1]);
        next_write_data[m] = (macro_out[m] & ~merge_mask) | (entry_word[merge_entry] & merge_mask);
        merge_set_dirty[m] = 1'b1;
      end else if (fill_go) begin
        next_enable[m] = 1'b1;
        next_write[m] = 1'b1;
        next_address[m] = word_address(fill_way, fill_set, fill_step);
        next_write_data[m] = fill_buffer[fill_step[1]][64 * (2 * fill_step[0] + m) +: 64];
      end else if (writeback_go) begin
        next_enable[m] = 1'b1;
        next_address[m] = word_address(job_way[job_head], job_set[job_head], writeback_step);
        next_issued[m] = 1'b1;
        next_purpose[m] = PURPOSE_WRITEBACK;
        next_info[m] = {4'd0, writeback_step};
      end else if (capture_grant && capture_macro == m[0]) begin
        next_enable[m] = 1'b1;
        next_address[m] = word_address(capture_way, capture_set, capture_word_id[2:1]);
        next_issued[m] = 1'b1;
        next_purpose[m] = PURPOSE_CAPTURE;
        next_info[m] = capture_tag;
      end else if (update_go[m]) begin
        next_enable[m] = 1'b1;
        next_write[m] = update_full[m];
        next_address[m] = word_address(entry_id[pick_index[m]][8], entry_id[pick_index[m]][3 +: SET_BITS], entry_id[pick_index[m]][2:1]);
        next_write_data[m] = entry_word[pick_index[m]];
        next_issued[m] = !update_full[m];
        next_purpose[m] = PURPOSE_MERGE;
        next_info[m] = {3'd0, pick_index[m]};
      end
    end
  end

  always_comb begin
    entry_free_now = '0;
    entry_start_now = '0;
    for (int m = 0; m < 2; m++) begin
      if (merge_now[m]) begin
        entry_free_now[out_info[m][2:0]] = 1'b1;
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (update_go[m]) begin
        if (update_full[m]) begin
          entry_free_now[pick_index[m]] = 1'b1;
        end else begin
          entry_start_now[pick_index[m]] = 1'b1;
        end
      end
    end
  end

  logic macro_clock [2];
  logic out_clock [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    iecc_clock_gate input_gate (
      .clk         (clk),
      .enable      (next_enable[m]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (macro_clock[m])
    );

    logic [7:0]  address_q;
    logic [63:0] write_data_q;
    logic [63:0] out_q;

    always_ff @(posedge macro_clock[m]) begin
      address_q <= next_address[m];
      write_data_q <= next_write_data[m];
    end

    assign macro_address[m] = address_q;
    assign macro_write_data[m] = write_data_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
        issued_valid[m] <= 1'b0;
        issued_purpose[m] <= PURPOSE_CAPTURE;
        issued_info[m] <= 6'd0;
        sampled_valid[m] <= 1'b0;
        sampled_purpose[m] <= PURPOSE_CAPTURE;
        sampled_info[m] <= 6'd0;
        out_valid[m] <= 1'b0;
        out_purpose[m] <= PURPOSE_CAPTURE;
        out_info[m] <= 6'd0;
      end else begin
        macro_enable[m] <= next_enable[m];
        macro_write[m] <= next_write[m];
        issued_valid[m] <= next_issued[m];
        issued_purpose[m] <= next_purpose[m];
        issued_info[m] <= next_info[m];
        sampled_valid[m] <= issued_valid[m];
        sampled_purpose[m] <= issued_purpose[m];
        sampled_info[m] <= issued_info[m];
        out_valid[m] <= sampled_valid[m];
        out_purpose[m] <= sampled_purpose[m];
        out_info[m] <= sampled_info[m];
      end
    end

    iecc_sram_256x64 words (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_write_data[m]),
      .read_data  (macro_read_data[m])
    );

    iecc_clock_gate out_gate (
      .clk         (clk),
      .enable      (sampled_valid[m]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (out_clock[m])
    );

    always_ff @(posedge out_clock[m]) begin
      out_q <= macro_read_data[m];
    end

    assign macro_out[m] = out_q;
  end

  // captured words leave from the output registers
  always_comb begin
    capture_done = 1'b0;
    capture_done_tag = 6'd0;
    capture_data = 64'd0;
    for (int m = 0; m < 2; m++) begin
      if (out_valid[m] && out_purpose[m] == PURPOSE_CAPTURE) begin
        capture_done = 1'b1;
        capture_done_tag = out_info[m];
        capture_data = macro_out[m];
      end
    end
  end

  // tags, one clock gate per line
  for (genvar w = 0; w < 2; w++) begin : g_way
    for (genvar s = 0; s < SETS; s++) begin : g_set
      logic tag_clock;
      logic tag_load;
      logic [TAG_BITS-1:0] tag_q;

      assign tag_load = apply_push & (apply_way == w) & (apply_set == s);

      iecc_clock_gate tag_gate (
        .clk         (clk),
        .enable      (tag_load),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (tag_clock)
      );

      always_ff @(posedge tag_clock) begin
        if (reset) begin
          tag_q <= '0;
        end else begin
          tag_q <= apply_tag;
        end
      end

      assign line_tag[w][s] = tag_q;
    end
  end

  // line state bits
  logic flush_scanning;
  logic [SET_BITS:0] flush_index;
  logic flush_dirty;
  logic engine_clear_dirty;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int w = 0; w < 2; w++) begin
        line_valid[w] <= '0;
        line_dirty[w] <= '0;
        line_pending[w] <= '0;
      end
      line_lru <= '0;
    end else begin
      if (apply_valid) begin
        line_lru[apply_set] <= ~apply_way;
      end
      if (apply_push) begin
        line_valid[apply_way][apply_set] <= 1'b1;
        line_pending[apply_way][apply_set] <= 1'b1;
        line_dirty[apply_way][apply_set] <= 1'b0;
      end
      if (fill_go && fill_step == 2'd3) begin
        line_pending[fill_way][fill_set] <= 1'b0;
      end
      if (engine_clear_dirty) begin
        line_dirty[job_way[job_head]][job_set[job_head]] <= 1'b0;
      end
      for (int m = 0; m < 2; m++) begin
        if (merge_set_dirty[m]) begin
          line_dirty[entry_id[out_info[m][2:0]][8]][entry_id[out_info[m][2:0]][3 +: SET_BITS]] <= 1'b1;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (update_go[m] && update_full[m]) begin
          line_dirty[entry_id[pick_index[m]][8]][entry_id[pick_index[m]][3 +: SET_BITS]] <= 1'b1;
        end
      end
    end
  end

  // read pins: requests past cycle 1 that have not captured
  logic [SET_BITS-1:0] cancel_set;
  logic cancel_way;

  assign cancel_set = lookup_old_word_id[3 +: SET_BITS];
  assign cancel_way = lookup_old_word_id[8];
  assign pin_cancel_valid = apply_valid & (apply_mode == MODE_LATE_READ);

  // A lookup's pin and cancel reach the counters one cycle late, so the late
  // fire does not reach the counters. The next lookup sees the waiting pin in
  // the compare, and a waiting cancel only keeps a line pinned one cycle longer.
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_cancel_way <= 1'b0;
      pin_cancel_set <= '0;
      for (int w = 0; w < 2; w++) begin
        for (int s = 0; s < SETS; s++) begin
          read_pins[w][s] <= 4'd0;
        end
      end
    end else begin
      pin_cancel_way <= cancel_way;
      pin_cancel_set <= cancel_set;
      for (int w = 0; w < 2; w++) begin
        for (int s = 0; s < SETS; s++) begin
          logic up;
          logic down;
          logic cancel;
          up = pin_up_valid && pin_up_way == w[0] && pin_up_set == s[SET_BITS-1:0];
          down = capture_grant && capture_way == w[0] && capture_set == s[SET_BITS-1:0];
          cancel = pin_cancel_valid && pin_cancel_way == w[0] && pin_cancel_set == s[SET_BITS-1:0];
          case ({up, down, cancel})
            3'b100: read_pins[w][s] <= read_pins[w][s] + 4'd1;
            3'b001, 3'b010, 3'b111: read_pins[w][s] <= read_pins[w][s] - 4'd1;
            3'b011: read_pins[w][s] <= read_pins[w][s] - 4'd2;
            default: read_pins[w][s] <= read_pins[w][s];
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_seq <= 8'd0;
      capture_seq <= 8'd0;
    end else begin
      if (apply_valid && apply_mode == MODE_READ) begin
        read_seq <= read_seq + 8'd1;
      end
      if (capture_grant) begin
        capture_seq <= capture_seq + 8'd1;
      end
    end
  end

  // update queue entries
  logic               entry_alloc;
  logic               entry_retarget;
  logic               twin_alloc;
  logic [ENTRIES-1:0] same_word;
  logic               order_pop;
  logic [2:0]         order_entry;
  logic [ENTRIES-1:0] word_load;
  logic [63:0]        word_data [ENTRIES];
  logic [7:0]         enable_data [ENTRIES];

  assign entry_alloc = apply_allocates;
  assign entry_retarget = apply_valid & (apply_mode == MODE_RETARGET);
  assign twin_alloc = apply_valid & (apply_mode == MODE_TWIN);
  assign check_ready = order_head != order_tail;
  assign order_pop = check_valid & check_ready;
  assign order_entry = order_index[order_head[2:0]];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_word[e] = entry_valid[e] & !entry_free_now[e] & (entry_id[e] == apply_word_id)
                     & !(apply_mode == MODE_RETARGET && apply_old_entry == e[2:0]);
    end
  end

  // only entries of writes older than the read count; a younger one waits for the read
  logic [7:0] query_distance [ENTRIES];
  logic [1:0] late_busy;
  logic       late_way;

  // lookup_busy only counts for a late read, so it is taken from the late side alone
  assign late_way = side_chosen_way[1];

  // the entry of the applied lookup is not written yet and counts as well
  logic       applied_write;
  logic [7:0] applied_seq;
  logic [7:0] applied_distance;
  logic       applied_counts;

  assign applied_write = apply_allocates | (apply_valid & (apply_mode == MODE_RETARGET));
  assign applied_seq = (apply_mode == MODE_TWIN || apply_mode == MODE_RETARGET) ? entry_seq[apply_old_entry] : read_seq;
  assign applied_distance = query_seq - applied_seq;
  assign applied_counts = applied_write & !applied_distance[7];

  always_comb begin
    query_busy = 1'b0;
    late_busy = 2'b00;
    for (int e = 0; e < ENTRIES; e++) begin
      logic counts;
      query_distance[e] = query_seq - entry_seq[e];
      counts = entry_valid[e] & (entry_reads_done[e] | !query_distance[e][7]);
      if (counts && entry_id[e] == query_word_id) begin
        query_busy = 1'b1;
      end
      for (int w = 0; w < 2; w++) begin
        if (counts && entry_id[e] == {w[0], 5'(side_set[1]), lookup_late_addr[2:0]}) begin
          late_busy[w] = 1'b1;
        end
      end
    end
    if (applied_counts && apply_word_id == query_word_id) begin
      query_busy = 1'b1;
    end
    for (int w = 0; w < 2; w++) begin
      if (applied_counts && apply_word_id == {w[0], 5'(side_set[1]), lookup_late_addr[2:0]}) begin
        late_busy[w] = 1'b1;
      end
    end
  end

  assign lookup_busy = late_busy[late_way];

  assign lookup_seq = read_seq + 8'(apply_valid && apply_mode == MODE_READ);

  // check words reach an entry from the write data buffer, from its twin, or from the copy path
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      word_load[e] = 1'b0;
      word_data[e] = check_word;
      enable_data[e] = check_enable;
      if (order_pop && (order_entry == e[2:0]
                        || (entry_twin_valid[order_entry] && entry_twin[order_entry] == e[2:0]))) begin
        word_load[e] = 1'b1;
      end
      // the twin's data is chosen by mode, so the late fire only enables the load
      if (apply_mode == MODE_TWIN && apply_entry == e[2:0]) begin
        if (order_pop && order_entry == apply_old_entry) begin
          word_load[e] = word_load[e] | twin_alloc;
        end else if (entry_ready[apply_old_entry]) begin
          word_load[e] = word_load[e] | twin_alloc;
          word_data[e] = entry_word[apply_old_entry];
          enable_data[e] = entry_enable[apply_old_entry];
        end
      end
      if (copy_check_valid && copy_check_entry == e[2:0]) begin
        word_load[e] = 1'b1;
        word_data[e] = copy_check_word;
        enable_data[e] = 8'hFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_ready <= '0;
      entry_busy <= '0;
      entry_hold <= '0;
      entry_reads_done <= '0;
      entry_twin_valid <= '0;
      order_head <= 4'd0;
      order_tail <= 4'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_id[e] <= 9'd0;
        entry_enable[e] <= 8'd0;
        entry_seq[e] <= 8'd0;
        entry_older[e] <= '0;
        entry_twin[e] <= 3'd0;
        order_index[e] <= 3'd0;
      end
    end else begin
      entry_reads_done <= entry_valid & reads_captured;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_older[e] <= entry_older[e] & ~entry_free_now;
        if (entry_free_now[e]) begin
          entry_valid[e] <= 1'b0;
          entry_ready[e] <= 1'b0;
          entry_busy[e] <= 1'b0;
          entry_twin_valid[e] <= 1'b0;
        end
        if (entry_start_now[e]) begin
          entry_busy[e] <= 1'b1;
        end
        if (word_load[e]) begin
          entry_ready[e] <= 1'b1;
          entry_enable[e] <= enable_data[e];
        end
      end
      if (entry_alloc) begin
        entry_valid[apply_entry] <= 1'b1;
        entry_ready[apply_entry] <= word_load[apply_entry];
        entry_busy[apply_entry] <= 1'b0;
        entry_hold[apply_entry] <= 1'b0;
        entry_reads_done[apply_entry] <= 1'b0;
        entry_twin_valid[apply_entry] <= 1'b0;
        entry_id[apply_entry] <= apply_word_id;
        entry_seq[apply_entry] <= (apply_mode == MODE_TWIN) ? entry_seq[apply_old_entry] : read_seq;
        entry_older[apply_entry] <= same_word;
      end
      // cycle 2 of a write holds the entry that its lookup allocates in the same cycle
      if (hold_valid) begin
        entry_hold[hold_entry] <= 1'b1;
      end
      if (apply_valid && apply_mode == MODE_WRITE) begin
        order_index[order_tail[2:0]] <= apply_entry;
        order_tail <= order_tail + 4'd1;
      end
      if (twin_alloc) begin
        entry_hold[apply_old_entry] <= 1'b0;
        if (!(order_pop && order_entry == apply_old_entry) && !entry_ready[apply_old_entry]) begin
          entry_twin_valid[apply_old_entry] <= 1'b1;
          entry_twin[apply_old_entry] <= apply_entry;
        end
      end
      if (entry_retarget) begin
        entry_hold[apply_old_entry] <= 1'b0;
        entry_id[apply_old_entry] <= apply_word_id;
        entry_older[apply_old_entry] <= same_word;
      end
      if (order_pop) begin
        order_head <= order_head + 4'd1;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic word_clock;
    logic [63:0] word_q;

    iecc_clock_gate word_gate (
      .clk         (clk),
      .enable      (word_load[e]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_q <= word_data[e];
    end

    assign entry_word[e] = word_q;
  end

  // line jobs
  assign job_push = apply_push | job_push_flush;

  // job fields are payload behind job_count and have no reset
  always_ff @(posedge clk) begin
    if (job_count != 3'(JOBS) && !job_push_flush) begin
      job_set[job_tail] <= apply_set;
      job_way[job_tail] <= apply_way;
      job_line[job_tail] <= {apply_tag, apply_set};
      job_victim[job_tail] <= {apply_victim_tag, apply_set};
      job_fill[job_tail] <= 1'b1;
      job_writeback[job_tail] <= apply_victim_dirty;
    end else if (job_push_flush) begin
      job_set[job_tail] <= flush_index[SET_BITS-1:0];
      job_way[job_tail] <= flush_index[SET_BITS];
      job_line[job_tail] <= 25'd0;
      job_victim[job_tail] <= {line_tag[flush_index[SET_BITS]][flush_index[SET_BITS-1:0]], flush_index[SET_BITS-1:0]};
      job_fill[job_tail] <= 1'b0;
      job_writeback[job_tail] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_count <= 3'd0;
      job_head <= 2'd0;
      job_tail <= 2'd0;
    end else begin
      if (job_push) begin
        job_tail <= job_tail + 2'd1;
      end
      if (job_pop) begin
        job_head <= job_head + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  // line engine: victim read, write-back command, then fill command
  logic engine_start_read;

  always_comb begin
    job_pop = 1'b0;
    engine_start_read = 1'b0;
    engine_clear_dirty = 1'b0;
    case (engine_state)
      ENGINE_READ: begin
        if (!writeback_reading) begin
          engine_start_read = 1'b0;
        end
      end
      ENGINE_WRITEBACK: begin
        if (writeback_command_transferred && !job_fill[job_head]) begin
          job_pop = 1'b1;
        end
      end
      ENGINE_FILL: begin
        if (fill_command_issue) begin
          job_pop = 1'b1;
        end
      end
      default: begin
        if (job_count != 3'd0 && job_writeback[job_head] && !writeback_full) begin
          engine_start_read = 1'b1;
          engine_clear_dirty = !job_fill[job_head];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_IDLE && job_count != 3'd0) begin
      fill_command_addr <= check_base + 28'(job_line[job_head]);
      writeback_command_addr <= check_base + 28'(job_victim[job_head]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state <= ENGINE_IDLE;
      writeback_reading <= 1'b0;
      writeback_step <= 2'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (job_count != 3'd0) begin
            if (engine_start_read) begin
              engine_state <= ENGINE_READ;
              writeback_reading <= 1'b1;
              writeback_step <= 2'd0;
            end else if (!job_writeback[job_head]) begin
              engine_state <= ENGINE_FILL;
            end
          end
        end
        ENGINE_READ: begin
          if (writeback_go) begin
            writeback_step <= writeback_step + 2'd1;
            if (writeback_step == 2'd3) begin
              writeback_reading <= 1'b0;
              engine_state <= ENGINE_WAIT_DATA;
            end
          end
        end
        ENGINE_WAIT_DATA: begin
          if (writeback_full) begin
            engine_state <= ENGINE_WRITEBACK;
          end
        end
        // A fill only has to follow its write-back on phy_cmd, but a flush's
        // write-back is its job's last step and must have transferred before
        // the flush can end.
        ENGINE_WRITEBACK: begin
          if (job_fill[job_head] && writeback_command_issue) begin
            engine_state <= ENGINE_FILL;
          end else if (!job_fill[job_head] && writeback_command_transferred) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        ENGINE_FILL: begin
          if (fill_command_issue) begin
            engine_state <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign fill_command_valid = (engine_state == ENGINE_FILL) & !fill_outstanding;
  assign writeback_command_valid = (engine_state == ENGINE_WRITEBACK) & !writeback_commanded;

  // write-back buffer
  logic writeback_last_word;

  assign writeback_last_word = out_valid[1] & (out_purpose[1] == PURPOSE_WRITEBACK) & (out_info[1][1:0] == 2'd3);

  for (genvar k = 0; k < 8; k++) begin : g_writeback_word
    logic word_clock;
    logic buffer_load;
    logic [63:0] word_q;

    assign buffer_load = out_valid[k % 2] & (out_purpose[k % 2] == PURPOSE_WRITEBACK) & (out_info[k % 2][1:0] == 2'(k / 2));

    iecc_clock_gate word_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_q <= macro_out[k % 2];
    end

    assign writeback_buffer[k] = word_q;

    assign writeback_data[64 * k +: 64] = writeback_buffer[k];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_full <= 1'b0;
      writeback_commanded <= 1'b0;
    end else begin
      if (writeback_last_word) begin
        writeback_full <= 1'b1;
      end else if (writeback_sent) begin
        writeback_full <= 1'b0;
      end
      if (writeback_command_issue) begin
        writeback_commanded <= 1'b1;
      end else if (writeback_sent) begin
        writeback_commanded <= 1'b0;
      end
    end
  end

  // fill data: one fill in flight, written into its way over four cycles
  for (genvar b = 0; b < 2; b++) begin : g_fill_beat
    logic beat_clock;
    logic [255:0] beat_q;

    iecc_clock_gate beat_gate (
      .clk         (clk),
      .enable      (fill_beat_valid && fill_beat == b),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_q <= fill_beat_data;
    end

    assign fill_buffer[b] = beat_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_outstanding <= 1'b0;
      fill_writing <= 1'b0;
      fill_step <= 2'd0;
      fill_beat <= 1'b0;
      fill_set <= '0;
      fill_way <= 1'b0;
    end else begin
      if (fill_command_issue) begin
        fill_outstanding <= 1'b1;
        fill_set <= job_set[job_head];
        fill_way <= job_way[job_head];
      end
      if (fill_beat_valid) begin
        fill_beat <= ~fill_beat;
        if (fill_beat) begin
          fill_writing <= 1'b1;
          fill_step <= 2'd0;
        end
      end
      if (fill_go) begin
        fill_step <= fill_step + 2'd1;
        if (fill_step == 2'd3) begin
          fill_writing <= 1'b0;
          fill_outstanding <= 1'b0;
        end
      end
    end
  end

  // flush: wait for accepted work, then write back every dirty line
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_SCAN,
    FLUSH_DRAIN
  } flush_state_t;

  flush_state_t flush_state;
  logic work_idle;

  assign work_idle = pipeline_empty & !apply_valid & (entry_valid == '0) & (job_count == 3'd0) & (engine_state == ENGINE_IDLE)
                     & !fill_outstanding;
  assign flush_scanning = flush_state == FLUSH_SCAN;
  assign flush_dirty = line_valid[flush_index[SET_BITS]][flush_index[SET_BITS-1:0]]
                       & line_dirty[flush_index[SET_BITS]][flush_index[SET_BITS-1:0]];

  // Misses are held only after the wait, since the work that the flush waits
  // for may still miss.
  assign flush_holding = (flush_state == FLUSH_SCAN) | (flush_state == FLUSH_DRAIN);

  // a miss never fires while dirty lines are queued, because the lookup is not ready for one
  assign job_push_flush = flush_scanning & flush_dirty & (job_count != 3'(JOBS));

  // flush_busy has its own flop, because it gates the request pipeline and the copy engine
  logic flush_ending;

  assign flush_ending = (flush_state == FLUSH_DRAIN) & (job_count == 3'd0) & (engine_state == ENGINE_IDLE) & !job_push_flush;
  assign flush_busy_next = flush_busy ? !flush_ending : flush_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
      flush_busy <= 1'b0;
      flush_index <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_WAIT;
            flush_busy <= 1'b1;
          end
        end
        FLUSH_WAIT: begin
          if (work_idle) begin
            flush_state <= FLUSH_SCAN;
            flush_index <= '0;
          end
        end
        FLUSH_SCAN: begin
          if (!flush_dirty || job_push_flush) begin
            flush_index <= flush_index + 1'b1;
            if (flush_index == (SET_BITS + 1)'(CHECK_LINES - 1)) begin
              flush_state <= FLUSH_DRAIN;
            end
          end
        end
        default: begin
          if (flush_ending) begin
            flush_state <= FLUSH_IDLE;
            flush_busy <= 1'b0;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
