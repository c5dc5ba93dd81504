module iecc_check_cache #(
  parameter int CHECK_LINES = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [27:0]  check_base,

  // one lookup a cycle: a request in cycle 1, a remapped request in cycle 3, or a copy write
  input  logic         lookup_valid,
  input  logic [2:0]   lookup_mode,
  input  logic [27:0]  lookup_near_addr,
  input  logic         lookup_late,
  input  logic [27:0]  lookup_late_addr,
  input  logic [8:0]   lookup_old_word_id,
  input  logic [2:0]   lookup_old_entry,
  input  logic         lookup_fire,
  output logic         lookup_ready,
  output logic [8:0]   lookup_word_id,
  output logic [2:0]   lookup_entry,
  output logic         lookup_busy,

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
  output logic [511:0] writeback_data,
  input  logic         writeback_sent,

  input  logic         fill_beat_valid,
  input  logic [255:0] fill_beat_data,

  input  logic         flush_start,
  input  logic         pipeline_empty,
  output logic         flush_busy,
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
  logic                pin_up_valid;
  logic                pin_up_way;
  logic [SET_BITS-1:0] pin_up_set;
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
  logic [2:0]          update_turn;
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
  logic [27:0]         lookup_addr;
  logic [SET_BITS-1:0] lookup_set;
  logic [TAG_BITS-1:0] lookup_tag;
  logic                hit;
  logic                hit_way;
  logic                victim_way;
  logic                victim_free;
  logic                victim_dirty;
  logic [TAG_BITS-1:0] victim_tag;
  logic                chosen_way;
  logic                pins_full;
  logic                entry_free_any;
  logic [2:0]          entry_free_index;
  logic                miss_fire;
  logic                job_push_flush;
  logic                job_push;
  logic                job_pop;

  // Both candidates are looked up in parallel, so the late select from the
  // request pipeline only picks a finished result.
  logic [27:0]         side_addr [2];
  logic [SET_BITS-1:0] side_set [2];
  logic [1:0]          side_valid [2];
  logic                side_hit [2];
  logic                side_hit_way [2];
  logic                side_victim_way [2];
  logic                side_victim_free [2];
  logic                side_victim_dirty [2];
  logic [TAG_BITS-1:0] side_victim_tag [2];
  logic                side_pins_full [2];

  assign side_addr[0] = lookup_near_addr;
  assign side_addr[1] = lookup_late_addr;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [TAG_BITS-1:0] tag;
      logic [1:0] way_hit;
      logic [1:0] way_pinned;
      logic [1:0] pins_left;
      logic preferred_way;

      side_set[c] = side_addr[c][3 +: SET_BITS];
      tag = side_addr[c][3 + SET_BITS +: TAG_BITS];
      for (int w = 0; w < 2; w++) begin
        logic entry_pin;
        logic pin_waiting;
        entry_pin = 1'b0;
        pin_waiting = pin_up_valid & (pin_up_way == w[0]) & (pin_up_set == side_set[c]);
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_valid[e] && entry_id[e][8] == w[0] && entry_id[e][3 +: SET_BITS] == side_set[c]) begin
            entry_pin = 1'b1;
          end
        end
        side_valid[c][w] = line_valid[w][side_set[c]];
        way_hit[w] = side_valid[c][w] & (line_tag[w][side_set[c]] == tag);
        way_pinned[w] = line_pending[w][side_set[c]] | (read_pins[w][side_set[c]] != 4'd0) | entry_pin | pin_waiting;
        pins_left[w] = (read_pins[w][side_set[c]] == 4'd15) | ((read_pins[w][side_set[c]] == 4'd14) & pin_waiting);
      end
      side_hit[c] = |way_hit;
      side_hit_way[c] = way_hit[1];
      side_pins_full[c] = pins_left[way_hit[1]];

      // victim: an invalid way first, else the least recently used one, never a pinned line
      if (!side_valid[c][0]) begin
        preferred_way = 1'b0;
      end else if (!side_valid[c][1]) begin
        preferred_way = 1'b1;
      end else begin
        preferred_way = line_lru[side_set[c]];
      end
      side_victim_way[c] = way_pinned[preferred_way] ? ~preferred_way : preferred_way;
      side_victim_free[c] = !way_pinned[side_victim_way[c]];
      side_victim_dirty[c] = side_valid[c][side_victim_way[c]] & line_dirty[side_victim_way[c]][side_set[c]];
      side_victim_tag[c] = line_tag[side_victim_way[c]][side_set[c]];
    end
  end

  assign lookup_addr = lookup_late ? lookup_late_addr : lookup_near_addr;
  assign lookup_set = lookup_addr[3 +: SET_BITS];
  assign lookup_tag = lookup_addr[3 + SET_BITS +: TAG_BITS];
  assign hit = side_hit[lookup_late];
  assign hit_way = side_hit_way[lookup_late];
  assign victim_way = side_victim_way[lookup_late];
  assign victim_free = side_victim_free[lookup_late];
  assign victim_dirty = side_victim_dirty[lookup_late];
  assign victim_tag = side_victim_tag[lookup_late];
  assign pins_full = side_pins_full[lookup_late];
  assign chosen_way = hit ? hit_way : victim_way;

  always_comb begin
    entry_free_any = 1'b0;
    entry_free_index = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_free_any = 1'b1;
        entry_free_index = e[2:0];
      end
    end
  end

  logic lookup_is_read;
  logic lookup_allocates;

  assign lookup_is_read = (lookup_mode == MODE_READ) | (lookup_mode == MODE_LATE_READ);
  assign lookup_allocates = (lookup_mode == MODE_WRITE) | (lookup_mode == MODE_TWIN) | (lookup_mode == MODE_COPY);

  always_comb begin
    lookup_ready = 1'b1;
    if (hit) begin
      if (lookup_is_read && pins_full) begin
        lookup_ready = 1'b0;
      end
    end else begin
      if (!victim_free || job_count == 3'(JOBS) || flush_busy) begin
        lookup_ready = 1'b0;
      end
    end
    if (lookup_allocates && !entry_free_any) begin
      lookup_ready = 1'b0;
    end
    if (!lookup_valid) begin
      lookup_ready = 1'b0;
    end
  end

  assign lookup_word_id = {chosen_way, 5'(lookup_set), lookup_addr[2:0]};
  assign lookup_entry = entry_free_index;
  assign miss_fire = lookup_fire & !hit;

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
  logic         update_go;
  logic [2:0]   update_index;
  logic         update_macro;
  logic [ENTRIES-1:0] entry_free_now;
  logic [ENTRIES-1:0] entry_start_now;
  logic         merge_set_dirty [2];
  logic         update_full;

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

  // Order between lines is free, and the turn rotates so that no entry starves.
  // A waiting capture keeps updates off its macro even before its grant, which
  // takes the grant out of the update choice. The capture only waits for a fill.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [SET_BITS-1:0] set_e;
      logic seq_ok;
      logic macro_ok;
      set_e = entry_id[e][3 +: SET_BITS];
      seq_ok = reads_captured[e];
      macro_ok = !macro_busy[entry_id[e][0]] & !(capture_valid & (capture_macro == entry_id[e][0]));
      entry_eligible[e] = entry_valid[e] & entry_ready[e] & !entry_busy[e] & !entry_hold[e] & (entry_older[e] == '0)
                          & !line_pending[entry_id[e][8]][set_e] & seq_ok & macro_ok;
    end
    update_go = 1'b0;
    update_index = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      logic [2:0] e;
      e = update_turn + 3'(i);
      if (entry_eligible[e]) begin
        update_go = 1'b1;
        update_index = e;
      end
    end
  end

  assign update_macro = entry_id[update_index][0];
  assign update_full = entry_enable[update_index] == 8'hFF;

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
      end else if (update_go && update_macro == m[0]) begin
        next_enable[m] = 1'b1;
        next_write[m] = update_full;
        next_address[m] = word_address(entry_id[update_index][8], entry_id[update_index][3 +: SET_BITS], entry_id[update_index][2:1]);
        next_write_data[m] = entry_word[update_index];
        next_issued[m] = !update_full;
        next_purpose[m] = PURPOSE_MERGE;
        next_info[m] = {3'd0, update_index};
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
    if (update_go) begin
      if (update_full) begin
        entry_free_now[update_index] = 1'b1;
      end else begin
        entry_start_now[update_index] = 1'b1;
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
      if (reset) begin
        address_q <= 8'd0;
        write_data_q <= 64'd0;
      end else begin
        address_q <= next_address[m];
        write_data_q <= next_write_data[m];
      end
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
      if (reset) begin
        out_q <= 64'd0;
      end else begin
        out_q <= macro_read_data[m];
      end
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

      assign tag_load = miss_fire & (victim_way == w) & (lookup_set == s);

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
          tag_q <= lookup_tag;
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
      if (lookup_fire) begin
        line_lru[lookup_set] <= ~chosen_way;
      end
      if (miss_fire) begin
        line_valid[victim_way][lookup_set] <= 1'b1;
        line_pending[victim_way][lookup_set] <= 1'b1;
        line_dirty[victim_way][lookup_set] <= 1'b0;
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
      if (update_go && update_full) begin
        line_dirty[entry_id[update_index][8]][entry_id[update_index][3 +: SET_BITS]] <= 1'b1;
      end
    end
  end

  // read pins: requests past cycle 1 that have not captured
  logic lookup_read_fire;
  logic cancel_fire;
  logic [SET_BITS-1:0] cancel_set;
  logic cancel_way;

  assign lookup_read_fire = lookup_fire & lookup_is_read;
  assign cancel_fire = lookup_fire & (lookup_mode == MODE_LATE_READ);
  assign cancel_set = lookup_old_word_id[3 +: SET_BITS];
  assign cancel_way = lookup_old_word_id[8];

  // A lookup's pin and cancel reach the counters one cycle late, so the late
  // fire does not reach the counters. The next lookup sees the waiting pin in
  // the compare, and a waiting cancel only keeps a line pinned one cycle longer.
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_up_valid <= 1'b0;
      pin_up_way <= 1'b0;
      pin_up_set <= '0;
      pin_cancel_valid <= 1'b0;
      pin_cancel_way <= 1'b0;
      pin_cancel_set <= '0;
      for (int w = 0; w < 2; w++) begin
        for (int s = 0; s < SETS; s++) begin
          read_pins[w][s] <= 4'd0;
        end
      end
    end else begin
      pin_up_valid <= lookup_read_fire;
      pin_up_way <= chosen_way;
      pin_up_set <= lookup_set;
      pin_cancel_valid <= cancel_fire;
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
      if (lookup_fire && lookup_mode == MODE_READ) begin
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

  assign entry_alloc = lookup_fire & lookup_allocates;
  assign entry_retarget = lookup_fire & (lookup_mode == MODE_RETARGET);
  assign twin_alloc = lookup_fire & (lookup_mode == MODE_TWIN);
  assign check_ready = order_head != order_tail;
  assign order_pop = check_valid & check_ready;
  assign order_entry = order_index[order_head[2:0]];

  // the way bit is compared last, because the way is known last
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      same_word[e] = entry_valid[e] & !entry_free_now[e] & (entry_id[e][7:0] == lookup_word_id[7:0])
                     & (entry_id[e][8] == chosen_way)
                     & !(lookup_mode == MODE_RETARGET && lookup_old_entry == e[2:0]);
    end
  end

  // only entries of writes older than the read count; a younger one waits for the read
  logic [7:0] query_distance [ENTRIES];
  logic [1:0] late_busy;
  logic       late_way;

  // lookup_busy only counts for a late read, so it is taken from the late side alone
  assign late_way = side_hit[1] ? side_hit_way[1] : side_victim_way[1];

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
        if (counts && entry_id[e] == {w[0], side_set[1], lookup_late_addr[2:0]}) begin
          late_busy[w] = 1'b1;
        end
      end
    end
  end

  assign lookup_busy = late_busy[late_way];

  assign lookup_seq = read_seq;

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
      if (lookup_mode == MODE_TWIN && entry_free_index == e[2:0]) begin
        if (order_pop && order_entry == lookup_old_entry) begin
          word_load[e] = word_load[e] | twin_alloc;
        end else if (entry_ready[lookup_old_entry]) begin
          word_load[e] = word_load[e] | twin_alloc;
          word_data[e] = entry_word[lookup_old_entry];
          enable_data[e] = entry_enable[lookup_old_entry];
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
      update_turn <= 3'd0;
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
      if (update_go) begin
        update_turn <= update_index + 3'd1;
      end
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
      if (hold_valid) begin
        entry_hold[hold_entry] <= 1'b1;
      end
      if (entry_alloc) begin
        entry_valid[entry_free_index] <= 1'b1;
        entry_ready[entry_free_index] <= word_load[entry_free_index];
        entry_busy[entry_free_index] <= 1'b0;
        entry_hold[entry_free_index] <= 1'b0;
        entry_reads_done[entry_free_index] <= 1'b0;
        entry_twin_valid[entry_free_index] <= 1'b0;
        entry_id[entry_free_index] <= lookup_word_id;
        entry_seq[entry_free_index] <= (lookup_mode == MODE_TWIN) ? entry_seq[lookup_old_entry] : read_seq;
        entry_older[entry_free_index] <= same_word;
      end
      if (lookup_fire && lookup_mode == MODE_WRITE) begin
        order_index[order_tail[2:0]] <= entry_free_index;
        order_tail <= order_tail + 4'd1;
      end
      if (twin_alloc) begin
        entry_hold[lookup_old_entry] <= 1'b0;
        if (!(order_pop && order_entry == lookup_old_entry) && !entry_ready[lookup_old_entry]) begin
          entry_twin_valid[lookup_old_entry] <= 1'b1;
          entry_twin[lookup_old_entry] <= entry_free_index;
        end
      end
      if (entry_retarget) begin
        entry_hold[lookup_old_entry] <= 1'b0;
        entry_id[lookup_old_entry] <= lookup_word_id;
        entry_older[lookup_old_entry] <= same_word;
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
      if (reset) begin
        word_q <= 64'd0;
      end else begin
        word_q <= word_data[e];
      end
    end

    assign entry_word[e] = word_q;
  end

  // line jobs
  logic [24:0] victim_line;

  assign victim_line = {victim_tag, lookup_set};
  assign job_push = miss_fire | job_push_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_count <= 3'd0;
      job_head <= 2'd0;
      job_tail <= 2'd0;
      for (int j = 0; j < JOBS; j++) begin
        job_set[j] <= '0;
        job_way[j] <= 1'b0;
        job_line[j] <= 25'd0;
        job_victim[j] <= 25'd0;
        job_fill[j] <= 1'b0;
        job_writeback[j] <= 1'b0;
      end
    end else begin
      // The free tail slot takes the lookup every cycle and counts only once
      // pushed, so the late miss_fire only moves the tail.
      if (job_count != 3'(JOBS) && !job_push_flush) begin
        job_set[job_tail] <= lookup_set;
        job_way[job_tail] <= victim_way;
        job_line[job_tail] <= lookup_addr[27:3];
        job_victim[job_tail] <= victim_line;
        job_fill[job_tail] <= 1'b1;
        job_writeback[job_tail] <= victim_dirty;
      end else if (job_push_flush) begin
        job_set[job_tail] <= flush_index[SET_BITS-1:0];
        job_way[job_tail] <= flush_index[SET_BITS];
        job_line[job_tail] <= 25'd0;
        job_victim[job_tail] <= {line_tag[flush_index[SET_BITS]][flush_index[SET_BITS-1:0]], flush_index[SET_BITS-1:0]};
        job_fill[job_tail] <= 1'b0;
        job_writeback[job_tail] <= 1'b1;
      end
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
        if (writeback_command_issue && !job_fill[job_head]) begin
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
    if (reset) begin
      engine_state <= ENGINE_IDLE;
      fill_command_addr <= 28'd0;
      writeback_command_addr <= 28'd0;
      writeback_reading <= 1'b0;
      writeback_step <= 2'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (job_count != 3'd0) begin
            fill_command_addr <= check_base + 28'(job_line[job_head]);
            writeback_command_addr <= check_base + 28'(job_victim[job_head]);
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
        ENGINE_WRITEBACK: begin
          if (writeback_command_issue) begin
            engine_state <= job_fill[job_head] ? ENGINE_FILL : ENGINE_IDLE;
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
      if (reset) begin
        word_q <= 64'd0;
      end else begin
        word_q <= macro_out[k % 2];
      end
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
      if (reset) begin
        beat_q <= 256'd0;
      end else begin
        beat_q <= fill_beat_data;
      end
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

  assign work_idle = pipeline_empty & (entry_valid == '0) & (job_count == 3'd0) & (engine_state == ENGINE_IDLE)
                     & !fill_outstanding;
  assign flush_scanning = flush_state == FLUSH_SCAN;
  assign flush_dirty = line_valid[flush_index[SET_BITS]][flush_index[SET_BITS-1:0]]
                       & line_dirty[flush_index[SET_BITS]][flush_index[SET_BITS-1:0]];
  // a miss never fires during a flush, because the lookup is not ready for one
  assign job_push_flush = flush_scanning & flush_dirty & (job_count != 3'(JOBS));

  // flush_busy has its own flop, because it gates the lookup and the copy engine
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
          if (job_count == 3'd0 && engine_state == ENGINE_IDLE && !job_push_flush) begin
            flush_state <= FLUSH_IDLE;
            flush_busy <= 1'b0;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
