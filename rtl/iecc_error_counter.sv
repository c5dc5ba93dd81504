module iecc_error_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        event_valid,
  input  logic [22:0] event_row,
  output logic        event_ready,
  output logic        sweep_done,

  input  logic [9:0]  threshold,
  input  logic        auto_retire,
  output logic        offer_valid,
  output logic [22:0] offer_row,
  input  logic        offer_accept,
  input  logic        offer_full,
  output logic        queue_full_event
);

  // an entry is {valid, tag, count}; way 0 lives in one macro and way 1 in
  // the other, and every event rewrites both ways of its set
  localparam int VALID = 27;

  logic [6:0]  sweep_count;
  logic        write_slot;
  logic        held_valid;
  logic        held_clk;
  logic [22:0] held_row;
  logic        read_issue;
  logic        lookup_valid;
  logic        lookup_clk;
  logic [22:0] lookup_row;
  logic [5:0]  newest_set;
  logic        compare_valid;
  logic        compare_clk;
  logic [22:0] compare_row;
  logic        use_newest;
  logic        use_older;
  logic [27:0] read_way0;
  logic [27:0] read_way1;
  logic [27:0] stored_way0;
  logic [27:0] stored_way1;
  logic [27:0] way0;
  logic [27:0] way1;
  logic        hit0;
  logic        hit1;
  logic        victim;
  logic        chosen;
  logic [9:0]  count0;
  logic [9:0]  count1;
  logic [9:0]  threshold_below;
  logic        threshold_low;
  logic        over0;
  logic        over1;
  logic        over_new;
  logic        over;
  logic [26:0] updated;
  logic        update_valid;
  logic        update_clk;
  logic [22:0] update_row;
  logic        update_way;
  logic [26:0] update_entry;
  logic [27:0] update_way0;
  logic [27:0] update_way1;
  logic [27:0] kept;
  logic        final_valid;
  logic        final_clk;
  logic [5:0]  final_set;
  logic [27:0] final_way0;
  logic [27:0] final_way1;
  logic        taken;
  logic        write_valid;
  logic        write_clk;
  logic [5:0]  write_set;
  logic [27:0] write_way0;
  logic [27:0] write_way1;
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;

  // sweep to invalid after reset
  assign sweep_done = sweep_count[6];

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_count <= 7'd0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 7'd1;
    end
  end

  // reads go in even cycles and writes in odd ones; the write comes five
  // cycles after its read, so the two never meet on a macro
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
    end
  end

  // event register
  assign event_ready = sweep_done && (!held_valid || !write_slot);
  assign read_issue = held_valid && !write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (event_valid && event_ready) begin
      held_valid <= 1'b1;
    end else if (read_issue) begin
      held_valid <= 1'b0;
    end
  end

  iecc_clock_gate held_gate (
    .clk         (clk),
    .enable      (event_valid && event_ready),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= event_row;
  end

  // macro read cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_issue;
    end
  end

  iecc_clock_gate lookup_gate (
    .clk         (clk),
    .enable      (read_issue),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_row <= held_row;
  end

  // two writes can still be missing from the words just read, the newest
  // event (in the update stage now, in the final stage at the compare) and
  // the one before it (in the write stage), so the set matches are
  // registered here to keep the compare stage short
  assign newest_set = update_valid ? update_row[5:0] : final_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  iecc_clock_gate compare_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_row <= lookup_row;
    stored_way0 <= read_way0;
    stored_way1 <= read_way1;
    use_newest <= newest_set == lookup_row[5:0];
    use_older <= write_set == lookup_row[5:0];
  end

  // compare stage, with the two pending writes bypassed
  always_comb begin
    if (use_newest) begin
      way0 = final_way0;
      way1 = final_way1;
    end else if (use_older) begin
      way0 = write_way0;
      way1 = write_way1;
    end else begin
      way0 = stored_way0;
      way1 = stored_way1;
    end
  end

  assign hit0 = way0[VALID] && way0[26:10] == compare_row[22:6];
  assign hit1 = way1[VALID] && way1[26:10] == compare_row[22:6];
  assign victim = way0[VALID] && (!way1[VALID] || way1[9:0] < way0[9:0]);
  assign chosen = hit1 || (!hit0 && victim);

  assign count0 = way0[9:0] == 10'd1023 ? 10'd1023 : way0[9:0] + 10'd1;
  assign count1 = way1[9:0] == 10'd1023 ? 10'd1023 : way1[9:0] + 10'd1;

  // the offer test compares the old count with threshold - 1 to keep the
  // incrementer off the offer path, so a new threshold applies a cycle late
  always_ff @(posedge clk) begin
    threshold_below <= threshold - 10'd1;
    threshold_low <= threshold <= 10'd1;
  end

  assign over0 = threshold_low || way0[9:0] >= threshold_below;
  assign over1 = threshold_low || way1[9:0] >= threshold_below;
  assign over_new = threshold_low;

  always_comb begin
    if (hit0) begin
      updated = {compare_row[22:6], count0};
      over = over0;
    end else if (hit1) begin
      updated = {compare_row[22:6], count1};
      over = over1;
    end else begin
      updated = {compare_row[22:6], 10'd1};
      over = over_new;
    end
  end

  // update stage, which offers the row
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      offer_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
      offer_valid <= compare_valid && auto_retire && over;
    end
  end

  iecc_clock_gate update_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  // the updated entry goes into its way one stage later, off the compare path
  always_ff @(posedge update_clk) begin
    update_row <= compare_row;
    update_way <= chosen;
    update_entry <= updated;
    update_way0 <= way0;
    update_way1 <= way1;
  end

  assign offer_row = update_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_full_event <= 1'b0;
    end else begin
      queue_full_event <= offer_valid && offer_full;
    end
  end

  // final stage, with an accepted row invalidated
  assign taken = offer_valid && offer_accept;
  assign kept = {!taken, update_entry};

  always_ff @(posedge clk) begin
    if (reset) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= update_valid;
    end
  end

  iecc_clock_gate final_gate (
    .clk         (clk),
    .enable      (update_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (final_clk)
  );

  // this stage and the write stage are reset because the bypass reads them
  // before the first event, when they must hold invalid entries like the
  // swept macro words
  always_ff @(posedge final_clk) begin
    if (reset) begin
      final_set <= 6'd0;
      final_way0 <= 28'd0;
      final_way1 <= 28'd0;
    end else begin
      final_set <= update_row[5:0];
      final_way0 <= update_way ? update_way0 : kept;
      final_way1 <= update_way ? kept : update_way1;
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= final_valid;
    end
  end

  iecc_clock_gate write_gate (
    .clk         (clk),
    .enable      (final_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_set <= 6'd0;
      write_way0 <= 28'd0;
      write_way1 <= 28'd0;
    end else begin
      write_set <= final_set;
      write_way0 <= final_way0;
      write_way1 <= final_way1;
    end
  end

  // macros, written with the zeros of the write stage during the sweep
  assign macro_enable = !sweep_done || read_issue || write_valid;
  assign macro_write = !sweep_done || write_valid;

  always_comb begin
    if (!sweep_done) begin
      macro_address = sweep_count[5:0];
    end else if (write_valid) begin
      macro_address = write_set;
    end else begin
      macro_address = held_row[5:0];
    end
  end

  iecc_sram_64x28 way0_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_way0),
    .read_data  (read_way0)
  );

  iecc_sram_64x28 way1_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_way1),
    .read_data  (read_way1)
  );

endmodule
