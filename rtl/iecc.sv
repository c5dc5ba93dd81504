module iecc #(
  parameter int CHECK_LINES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         sch_req_valid,
  output logic         sch_req_ready,
  input  logic         sch_req_write,
  input  logic [27:0]  sch_req_addr,
  input  logic         sch_wdata_valid,
  output logic         sch_wdata_ready,
  input  logic [255:0] sch_wdata_data,
  input  logic [3:0]   sch_wdata_mask,
  output logic         sch_rdata_valid,
  input  logic         sch_rdata_ready,
  output logic [255:0] sch_rdata_data,
  output logic [3:0]   sch_rdata_error,

  output logic         phy_cmd_valid,
  input  logic         phy_cmd_ready,
  output logic         phy_cmd_write,
  output logic [27:0]  phy_cmd_addr,
  output logic         phy_wdata_valid,
  input  logic         phy_wdata_ready,
  output logic [255:0] phy_wdata_data,
  output logic [31:0]  phy_wdata_mask,
  input  logic         phy_rdata_valid,
  output logic         phy_rdata_ready,
  input  logic [255:0] phy_rdata_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic reset;
  logic reset_n;

  iecc_clock_reset clock_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset   (reset),
    .reset_n (reset_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // registers
  logic        enable;
  logic        auto_retire;
  logic        flush_start;
  logic [27:0] check_base;
  logic [14:0] spare_base;
  logic [9:0]  threshold;
  logic        next_spare_write;
  logic [8:0]  next_spare_data;
  logic        register_offer_valid;
  logic [22:0] register_offer_row;
  logic        table_request_valid;
  logic        table_request_write;
  logic [7:0]  table_index;
  logic [27:0] table_write_data;
  logic        log_pop;
  logic        sweep_done;
  logic        flush_busy;
  logic        flush_busy_next;
  logic        flush_done;
  logic        copy_busy;
  logic        queue_full;
  logic [2:0]  queue_count;
  logic [8:0]  next_spare;
  logic        register_offer_accept;
  logic        register_offer_full;
  logic        table_request_done;
  logic [27:0] table_read_data;
  logic [4:0]  log_count;
  logic [7:0]  log_lost;
  logic [27:0] log_head_addr;
  logic        log_head_beat;
  logic [7:0]  log_head_outcome;
  logic [31:0] log_head_syndrome;
  logic        log_head_uncounted;
  logic        event_corrected;
  logic        event_uncorrectable;
  logic        event_log_overflow;
  logic        counter_queue_full;
  logic        event_refused;
  logic [22:0] refused_row;
  logic [1:0]  refused_reason;
  logic        event_copy_done;
  logic        table_sweep_done;
  logic        counter_sweep_done;

  assign sweep_done = table_sweep_done & counter_sweep_done;

  iecc_regs regs (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .core_reset_n_raw    (rst_n),
    .reg_clk             (reg_clk),
    .reg_reset_n_raw     (reg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .reg_irq             (reg_irq),
    .enable              (enable),
    .auto_retire         (auto_retire),
    .flush_start         (flush_start),
    .check_base          (check_base),
    .spare_base          (spare_base),
    .threshold           (threshold),
    .next_spare_write    (next_spare_write),
    .next_spare_data     (next_spare_data),
    .retire_offer_valid  (register_offer_valid),
    .retire_offer_row    (register_offer_row),
    .table_request_valid (table_request_valid),
    .table_request_write (table_request_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .log_pop             (log_pop),
    .sweep_done          (sweep_done),
    .flush_busy          (flush_busy),
    .copy_busy           (copy_busy),
    .queue_full          (queue_full),
    .queue_count         (queue_count),
    .next_spare          (next_spare),
    .retire_offer_accept (register_offer_accept),
    .retire_offer_full   (register_offer_full),
    .table_request_done  (table_request_done),
    .table_read_data     (table_read_data),
    .log_count           (log_count),
    .log_lost            (log_lost),
    .log_head_addr       (log_head_addr),
    .log_head_beat       (log_head_beat),
    .log_head_outcome    (log_head_outcome),
    .log_head_syndrome   (log_head_syndrome),
    .log_head_uncounted  (log_head_uncounted),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_log_overflow  (event_log_overflow),
    .event_queue_full    (counter_queue_full | register_offer_full),
    .event_refused       (event_refused),
    .refused_row         (refused_row),
    .refused_reason      (refused_reason),
    .event_copy_done     (event_copy_done),
    .event_flush_done    (flush_done)
  );

  // copy engine and retirement queue
  logic        counter_offer_valid;
  logic [22:0] counter_offer_row;
  logic        counter_offer_accept;
  logic        counter_offer_full;
  logic        allocate_valid;
  logic [22:0] allocate_row;
  logic [7:0]  allocate_spare;
  logic        allocate_done;
  logic        allocate_duplicate;
  logic        allocate_full;
  logic [1:0]  allocate_way;
  logic        retire_valid;
  logic [1:0]  retire_way;
  logic        retire_done;
  logic        copy_request_valid;
  logic [27:0] copy_request_addr;
  logic        copy_request_held;
  logic        copy_request_fired;
  logic        copy_write_valid;
  logic [27:0] copy_write_addr;
  logic        copy_write_transferred;
  logic        copy_full;
  logic        copy_free;
  logic        copy_active;
  logic [22:0] copy_row;
  logic [5:0]  copy_pointer;
  logic        copy_read_fired;
  logic        copy_epoch;
  logic        copy_entry_valid;
  logic [27:0] copy_entry_addr;
  logic [CHECK_LINES/2-1:0] copy_entry_select;
  logic        copy_entry_fire;
  logic [2:0]  copy_check_entry;
  logic        copy_check_valid;
  logic [63:0] copy_check_word;
  logic        cache_lookup_write;
  logic [27:0] cache_lookup_addr;
  logic [CHECK_LINES/2-1:0] cache_lookup_select;
  logic        cache_lookup_late;
  logic [2:0]  cache_lookup_late_mode;
  logic [27:0] cache_lookup_late_addr;
  logic [CHECK_LINES/2-1:0] cache_lookup_late_select;
  logic [8:0]  cache_lookup_old_word_id;
  logic [2:0]  cache_lookup_old_entry;
  logic        cache_lookup_fire;
  logic        cache_lookup_ready;
  logic        cache_lookup_late_ready;
  logic        cache_lookup_copy_ready;
  logic [8:0]  cache_lookup_word_id;
  logic [8:0]  cache_lookup_late_word_id;
  logic [2:0]  cache_lookup_entry;
  logic        cache_lookup_busy;
  logic        cache_hold_valid;
  logic [2:0]  cache_hold_entry;

  iecc_copy_engine #(
    .CHECK_LINES (CHECK_LINES)
  ) copy_engine (
    .clk                   (clk),
    .reset                 (reset),
    .spare_base            (spare_base),
    .table_ready           (table_sweep_done),
    .flush_busy_next       (flush_busy_next),
    .counter_offer_valid   (counter_offer_valid),
    .counter_offer_row     (counter_offer_row),
    .counter_offer_accept  (counter_offer_accept),
    .counter_offer_full    (counter_offer_full),
    .register_offer_valid  (register_offer_valid),
    .register_offer_row    (register_offer_row),
    .register_offer_accept (register_offer_accept),
    .register_offer_full   (register_offer_full),
    .queue_full            (queue_full),
    .queue_count           (queue_count),
    .next_spare_write      (next_spare_write),
    .next_spare_data       (next_spare_data),
    .next_spare            (next_spare),
    .allocate_valid        (allocate_valid),
    .allocate_row          (allocate_row),
    .allocate_spare        (allocate_spare),
    .allocate_done         (allocate_done),
    .allocate_duplicate    (allocate_duplicate),
    .allocate_full         (allocate_full),
    .allocate_way          (allocate_way),
    .retire_valid          (retire_valid),
    .retire_way            (retire_way),
    .retire_done           (retire_done),
    .copy_entry_valid      (copy_entry_valid),
    .copy_entry_addr       (copy_entry_addr),
    .copy_entry_select     (copy_entry_select),
    .copy_entry_fire       (copy_entry_fire),
    .copy_entry_index      (cache_lookup_entry),
    .copy_check_entry      (copy_check_entry),
    .copy_request_valid    (copy_request_valid),
    .copy_request_addr     (copy_request_addr),
    .copy_request_held     (copy_request_held),
    .copy_request_fired    (copy_request_fired),
    .copy_write_valid      (copy_write_valid),
    .copy_write_addr       (copy_write_addr),
    .copy_write_transferred(copy_write_transferred),
    .copy_full             (copy_full),
    .copy_active           (copy_active),
    .copy_row              (copy_row),
    .copy_pointer          (copy_pointer),
    .copy_read_fired       (copy_read_fired),
    .copy_epoch            (copy_epoch),
    .copy_busy             (copy_busy),
    .event_refused         (event_refused),
    .refused_row           (refused_row),
    .refused_reason        (refused_reason),
    .event_copy_done       (event_copy_done)
  );

  // indirection table
  logic        table_steal;
  logic        table_lookup_valid;
  logic [5:0]  table_lookup_set;
  logic [16:0] table_compare_tag;
  logic        table_hit;
  logic [1:0]  table_state;
  logic [7:0]  table_spare;

  iecc_indirection_table indirection_table (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .lookup_valid        (table_lookup_valid),
    .lookup_set          (table_lookup_set),
    .compare_tag         (table_compare_tag),
    .compare_hit         (table_hit),
    .compare_state       (table_state),
    .compare_spare       (table_spare),
    .steal               (table_steal),
    .register_valid      (table_request_valid),
    .register_write      (table_request_write),
    .register_index      (table_index),
    .register_write_data (table_write_data),
    .register_done       (table_request_done),
    .register_read_data  (table_read_data),
    .allocate_valid      (allocate_valid),
    .allocate_row        (allocate_row),
    .allocate_spare      (allocate_spare),
    .allocate_done       (allocate_done),
    .allocate_duplicate  (allocate_duplicate),
    .allocate_full       (allocate_full),
    .allocate_way        (allocate_way),
    .retire_valid        (retire_valid),
    .retire_way          (retire_way),
    .retire_done         (retire_done),
    .sweep_done          (table_sweep_done)
  );

  // request pipeline
  logic [8:0]  cache_query_word_id;
  logic [7:0]  cache_query_seq;
  logic [7:0]  cache_lookup_seq;
  logic        cache_query_busy;
  logic        request_valid;
  logic        request_accept;
  logic        request_write;
  logic        request_copy;
  logic        request_both;
  logic [27:0] request_addr;
  logic [27:0] request_second_addr;
  logic [8:0]  request_word_id;
  logic        request_uncounted;
  logic        arbiter_empty;
  logic        pipeline_empty;

  iecc_request_pipeline #(
    .CHECK_LINES (CHECK_LINES)
  ) request_pipeline (
    .clk                  (clk),
    .reset                (reset),
    .reset_n              (reset_n),
    .enable               (enable),
    .flush_start          (flush_start),
    .flush_busy           (flush_busy),
    .spare_base           (spare_base),
    .sch_req_valid        (sch_req_valid),
    .sch_req_ready        (sch_req_ready),
    .sch_req_write        (sch_req_write),
    .sch_req_addr         (sch_req_addr),
    .copy_request_valid   (copy_request_valid),
    .copy_request_addr    (copy_request_addr),
    .copy_request_held    (copy_request_held),
    .copy_request_fired   (copy_request_fired),
    .copy_read_fired      (copy_read_fired),
    .copy_active          (copy_active),
    .copy_row             (copy_row),
    .copy_pointer         (copy_pointer),
    .copy_epoch           (copy_epoch),
    .table_steal          (table_steal),
    .table_lookup_valid   (table_lookup_valid),
    .table_lookup_set     (table_lookup_set),
    .table_compare_tag    (table_compare_tag),
    .table_hit            (table_hit),
    .table_state          (table_state),
    .table_spare          (table_spare),
    .copy_entry_valid     (copy_entry_valid),
    .copy_entry_fire      (copy_entry_fire),
    .cache_lookup_write   (cache_lookup_write),
    .cache_lookup_addr    (cache_lookup_addr),
    .cache_lookup_select  (cache_lookup_select),
    .cache_lookup_late    (cache_lookup_late),
    .cache_lookup_late_mode (cache_lookup_late_mode),
    .cache_lookup_late_addr (cache_lookup_late_addr),
    .cache_lookup_late_select (cache_lookup_late_select),
    .cache_lookup_old_word_id (cache_lookup_old_word_id),
    .cache_lookup_old_entry   (cache_lookup_old_entry),
    .cache_lookup_fire    (cache_lookup_fire),
    .cache_lookup_ready   (cache_lookup_ready),
    .cache_lookup_late_ready (cache_lookup_late_ready),
    .cache_lookup_copy_ready (cache_lookup_copy_ready),
    .cache_lookup_word_id (cache_lookup_word_id),
    .cache_lookup_late_word_id (cache_lookup_late_word_id),
    .cache_lookup_entry   (cache_lookup_entry),
    .cache_lookup_busy    (cache_lookup_busy),
    .cache_hold_valid     (cache_hold_valid),
    .cache_hold_entry     (cache_hold_entry),
    .cache_query_word_id  (cache_query_word_id),
    .cache_query_seq      (cache_query_seq),
    .cache_lookup_seq     (cache_lookup_seq),
    .cache_query_busy     (cache_query_busy),
    .request_valid        (request_valid),
    .request_accept       (request_accept),
    .request_write        (request_write),
    .request_copy         (request_copy),
    .request_both         (request_both),
    .request_addr         (request_addr),
    .request_second_addr  (request_second_addr),
    .request_word_id      (request_word_id),
    .request_uncounted    (request_uncounted),
    .arbiter_empty        (arbiter_empty),
    .pipeline_empty       (pipeline_empty)
  );

  // check-byte cache
  logic         check_valid;
  logic [63:0]  check_word;
  logic [7:0]   check_enable;
  logic         check_ready;
  logic         capture_valid;
  logic [8:0]   capture_word_id;
  logic [5:0]   capture_tag;
  logic         capture_grant;
  logic         capture_done;
  logic [5:0]   capture_done_tag;
  logic [63:0]  capture_data;
  logic         fill_command_valid;
  logic [27:0]  fill_command_addr;
  logic         fill_issue;
  logic         writeback_command_valid;
  logic [27:0]  writeback_command_addr;
  logic         writeback_issue;
  logic         writeback_transferred;
  logic [511:0] writeback_data;
  logic         writeback_sent;
  logic         fill_beat_valid;
  logic [255:0] fill_beat_data;

  iecc_check_cache #(
    .CHECK_LINES (CHECK_LINES)
  ) check_cache (
    .clk                     (clk),
    .reset                   (reset),
    .test_enable             (scan_en),
    .check_base              (check_base),
    .lookup_near_write       (cache_lookup_write),
    .lookup_near_addr        (cache_lookup_addr),
    .lookup_near_select      (cache_lookup_select),
    .lookup_late             (cache_lookup_late),
    .lookup_late_mode        (cache_lookup_late_mode),
    .lookup_late_addr        (cache_lookup_late_addr),
    .lookup_late_select      (cache_lookup_late_select),
    .lookup_copy             (copy_entry_valid),
    .lookup_copy_addr        (copy_entry_addr),
    .lookup_copy_select      (copy_entry_select),
    .lookup_old_word_id      (cache_lookup_old_word_id),
    .lookup_old_entry        (cache_lookup_old_entry),
    .lookup_fire             (cache_lookup_fire),
    .lookup_near_ready       (cache_lookup_ready),
    .lookup_late_ready       (cache_lookup_late_ready),
    .lookup_copy_ready       (cache_lookup_copy_ready),
    .lookup_near_word_id     (cache_lookup_word_id),
    .lookup_late_word_id     (cache_lookup_late_word_id),
    .lookup_entry            (cache_lookup_entry),
    .lookup_busy             (cache_lookup_busy),
    .hold_valid              (cache_hold_valid),
    .hold_entry              (cache_hold_entry),
    .copy_check_valid        (copy_check_valid),
    .copy_check_entry        (copy_check_entry),
    .copy_check_word         (copy_check_word),
    .query_word_id           (cache_query_word_id),
    .query_seq               (cache_query_seq),
    .lookup_seq              (cache_lookup_seq),
    .query_busy              (cache_query_busy),
    .check_valid             (check_valid),
    .check_word              (check_word),
    .check_enable            (check_enable),
    .check_ready             (check_ready),
    .capture_valid           (capture_valid),
    .capture_word_id         (capture_word_id),
    .capture_tag             (capture_tag),
    .capture_grant           (capture_grant),
    .capture_done            (capture_done),
    .capture_done_tag        (capture_done_tag),
    .capture_data            (capture_data),
    .fill_command_valid      (fill_command_valid),
    .fill_command_addr       (fill_command_addr),
    .fill_command_issue      (fill_issue),
    .writeback_command_valid (writeback_command_valid),
    .writeback_command_addr  (writeback_command_addr),
    .writeback_command_issue (writeback_issue),
    .writeback_command_transferred (writeback_transferred),
    .writeback_data          (writeback_data),
    .writeback_sent          (writeback_sent),
    .fill_beat_valid         (fill_beat_valid),
    .fill_beat_data          (fill_beat_data),
    .flush_start             (flush_start),
    .pipeline_empty          (pipeline_empty),
    .flush_busy              (flush_busy),
    .flush_busy_next         (flush_busy_next),
    .flush_done              (flush_done)
  );

  // command arbiter
  logic        read_credit;
  logic        write_burst_ready;
  logic        write_order_space;
  logic        read_issue;
  logic        read_copy;
  logic [27:0] read_addr;
  logic [8:0]  read_word_id;
  logic        read_uncounted;
  logic        write_issue;
  logic [1:0]  write_source;
  logic        write_keep;
  logic        write_transferred;

  iecc_command_arbiter command_arbiter (
    .clk                 (clk),
    .reset               (reset),
    .reset_n             (reset_n),
    .request_valid       (request_valid),
    .request_accept      (request_accept),
    .request_write       (request_write),
    .request_copy        (request_copy),
    .request_both        (request_both),
    .request_addr        (request_addr),
    .request_second_addr (request_second_addr),
    .request_word_id     (request_word_id),
    .request_uncounted   (request_uncounted),
    .empty               (arbiter_empty),
    .fill_valid          (fill_command_valid),
    .fill_addr           (fill_command_addr),
    .fill_issue          (fill_issue),
    .writeback_valid     (writeback_command_valid),
    .writeback_addr      (writeback_command_addr),
    .writeback_issue     (writeback_issue),
    .copy_write_valid    (copy_write_valid),
    .copy_write_addr     (copy_write_addr),
    .read_credit         (read_credit),
    .write_burst_ready   (write_burst_ready),
    .write_order_space   (write_order_space),
    .read_issue          (read_issue),
    .read_copy           (read_copy),
    .read_addr           (read_addr),
    .read_word_id        (read_word_id),
    .read_uncounted      (read_uncounted),
    .write_issue         (write_issue),
    .write_source        (write_source),
    .write_keep          (write_keep),
    .write_transferred   (write_transferred),
    .writeback_transferred (writeback_transferred),
    .copy_write_transferred (copy_write_transferred),
    .phy_cmd_valid       (phy_cmd_valid),
    .phy_cmd_ready       (phy_cmd_ready),
    .phy_cmd_write       (phy_cmd_write),
    .phy_cmd_addr        (phy_cmd_addr)
  );

  // lanes
  logic         lane_write_valid;
  logic [3:0]   lane_write_out_valid;
  logic [255:0] lane_write_out_data;
  logic [31:0]  lane_write_out_check;
  logic [3:0]   lane_write_out_enable;
  logic         hold_out_valid;
  logic         hold_out_beat;
  logic [255:0] hold_out_data;
  logic [31:0]  lane_read_check;
  logic [3:0]   lane_read_out_valid;
  logic [255:0] lane_read_out_data;
  logic [31:0]  lane_read_out_syndrome;
  logic [3:0]   lane_read_out_corrected;
  logic [3:0]   lane_read_out_uncorrectable;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    iecc_lane lane (
      .clk                    (clk),
      .reset                  (reset),
      .test_enable            (scan_en),
      .write_ready            (sch_wdata_ready),
      .write_valid            (lane_write_valid),
      .write_data             (sch_wdata_data[64 * n +: 64]),
      .write_enable           (sch_wdata_mask[n]),
      .write_out_valid        (lane_write_out_valid[n]),
      .write_out_data         (lane_write_out_data[64 * n +: 64]),
      .write_out_check        (lane_write_out_check[8 * n +: 8]),
      .write_out_enable       (lane_write_out_enable[n]),
      .read_valid             (hold_out_valid),
      .read_data              (hold_out_data[64 * n +: 64]),
      .read_check             (lane_read_check[8 * n +: 8]),
      .read_out_valid         (lane_read_out_valid[n]),
      .read_out_data          (lane_read_out_data[64 * n +: 64]),
      .read_out_syndrome      (lane_read_out_syndrome[8 * n +: 8]),
      .read_out_corrected     (lane_read_out_corrected[n]),
      .read_out_uncorrectable (lane_read_out_uncorrectable[n])
    );
  end

  // write data buffer
  logic         copy_beat_valid;
  logic         copy_beat;
  logic [255:0] copy_beat_data;

  iecc_write_buffer write_buffer (
    .clk             (clk),
    .reset           (reset),
    .reset_n         (reset_n),
    .test_enable     (scan_en),
    .enable          (enable),
    .sch_wdata_valid (sch_wdata_valid),
    .sch_wdata_ready (sch_wdata_ready),
    .lane_write_valid(lane_write_valid),
    .lane_valid      (lane_write_out_valid[0]),
    .lane_data       (lane_write_out_data),
    .lane_check      (lane_write_out_check),
    .lane_enable     (lane_write_out_enable),
    .check_valid     (check_valid),
    .check_word      (check_word),
    .check_enable    (check_enable),
    .check_ready     (check_ready),
    .burst_ready     (write_burst_ready),
    .order_space     (write_order_space),
    .write_issue     (write_issue),
    .write_source    (write_source),
    .write_keep      (write_keep),
    .write_transferred (write_transferred),
    .copy_beat_valid (copy_beat_valid),
    .copy_beat       (copy_beat),
    .copy_beat_data  (copy_beat_data),
    .copy_full       (copy_full),
    .copy_free       (copy_free),
    .writeback_data  (writeback_data),
    .writeback_sent  (writeback_sent),
    .phy_wdata_valid (phy_wdata_valid),
    .phy_wdata_ready (phy_wdata_ready),
    .phy_wdata_data  (phy_wdata_data),
    .phy_wdata_mask  (phy_wdata_mask)
  );

  // read tracker and hold buffer
  logic         hold_in_valid;
  logic [255:0] hold_in_data;
  logic         hold_line_ready;
  logic         hold_pop;
  logic         hold_released;
  logic         log_push;
  logic [27:0]  log_addr;
  logic         log_beat;
  logic [7:0]   log_outcome;
  logic [31:0]  log_syndrome;
  logic         log_uncounted;
  logic         count_event;
  logic [22:0]  count_row;
  logic         count_event_ready;

  iecc_read_tracker read_tracker (
    .clk                    (clk),
    .reset                  (reset),
    .reset_n                (reset_n),
    .test_enable            (scan_en),
    .read_issue             (read_issue),
    .read_copy              (read_copy),
    .read_addr              (read_addr),
    .read_word_id           (read_word_id),
    .read_uncounted         (read_uncounted),
    .fill_issue             (fill_issue),
    .read_credit            (read_credit),
    .phy_rdata_valid        (phy_rdata_valid),
    .phy_rdata_ready        (phy_rdata_ready),
    .phy_rdata_data         (phy_rdata_data),
    .fill_beat_valid        (fill_beat_valid),
    .fill_beat_data         (fill_beat_data),
    .hold_in_valid          (hold_in_valid),
    .hold_in_data           (hold_in_data),
    .hold_line_ready        (hold_line_ready),
    .hold_pop               (hold_pop),
    .hold_out_valid         (hold_out_valid),
    .hold_out_beat          (hold_out_beat),
    .hold_released          (hold_released),
    .capture_valid          (capture_valid),
    .capture_word_id        (capture_word_id),
    .capture_tag            (capture_tag),
    .capture_grant          (capture_grant),
    .capture_done           (capture_done),
    .capture_done_tag       (capture_done_tag),
    .capture_data           (capture_data),
    .lane_read_check        (lane_read_check),
    .lane_out_valid         (lane_read_out_valid[0]),
    .lane_out_data          (lane_read_out_data),
    .lane_out_syndrome      (lane_read_out_syndrome),
    .lane_out_corrected     (lane_read_out_corrected),
    .lane_out_uncorrectable (lane_read_out_uncorrectable),
    .sch_rdata_valid        (sch_rdata_valid),
    .sch_rdata_ready        (sch_rdata_ready),
    .sch_rdata_data         (sch_rdata_data),
    .sch_rdata_error        (sch_rdata_error),
    .copy_beat_valid        (copy_beat_valid),
    .copy_beat              (copy_beat),
    .copy_beat_data         (copy_beat_data),
    .copy_free              (copy_free),
    .copy_check_valid       (copy_check_valid),
    .copy_check_word        (copy_check_word),
    .log_push               (log_push),
    .log_addr               (log_addr),
    .log_beat               (log_beat),
    .log_outcome            (log_outcome),
    .log_syndrome           (log_syndrome),
    .log_uncounted          (log_uncounted),
    .count_event            (count_event),
    .count_row              (count_row),
    .event_corrected        (event_corrected),
    .event_uncorrectable    (event_uncorrectable)
  );

  iecc_hold_buffer hold_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .in_valid    (hold_in_valid),
    .in_data     (hold_in_data),
    .line_ready  (hold_line_ready),
    .pop         (hold_pop),
    .out_valid   (hold_out_valid),
    .out_beat    (hold_out_beat),
    .out_data    (hold_out_data),
    .released    (hold_released)
  );

  // error counting and log
  iecc_error_counter error_counter (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .event_valid      (count_event),
    .event_row        (count_row),
    .event_ready      (count_event_ready),
    .sweep_done       (counter_sweep_done),
    .threshold        (threshold),
    .auto_retire      (auto_retire),
    .offer_valid      (counter_offer_valid),
    .offer_row        (counter_offer_row),
    .offer_accept     (counter_offer_accept),
    .offer_full       (counter_offer_full),
    .queue_full_event (counter_queue_full)
  );

  iecc_error_log error_log (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .push_valid     (log_push),
    .push_addr      (log_addr),
    .push_beat      (log_beat),
    .push_outcome   (log_outcome),
    .push_syndrome  (log_syndrome),
    .push_uncounted (log_uncounted),
    .pop            (log_pop),
    .count          (log_count),
    .lost           (log_lost),
    .head_addr      (log_head_addr),
    .head_beat      (log_head_beat),
    .head_outcome   (log_head_outcome),
    .head_syndrome  (log_head_syndrome),
    .head_uncounted (log_head_uncounted),
    .overflow_event (event_log_overflow)
  );

endmodule
