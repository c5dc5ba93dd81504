module iecc_write_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         enable,

  input  logic         sch_wdata_valid,
  output logic         sch_wdata_ready,
  output logic         lane_write_valid,

  input  logic         lane_valid,
  input  logic [255:0] lane_data,
  input  logic [31:0]  lane_check,
  input  logic [3:0]   lane_enable,

  output logic         check_valid,
  output logic [63:0]  check_word,
  output logic [7:0]   check_enable,
  input  logic         check_ready,

  output logic         burst_ready,
  output logic         order_space,
  input  logic         write_issue,
  input  logic [1:0]   write_source,
  input  logic         write_keep,
  input  logic         write_transferred,

  input  logic         copy_beat_valid,
  input  logic         copy_beat,
  input  logic [255:0] copy_beat_data,
  output logic         copy_full,
  output logic         copy_free,

  input  logic [511:0] writeback_data,
  output logic         writeback_sent,

  output logic         phy_wdata_valid,
  input  logic         phy_wdata_ready,
  output logic [255:0] phy_wdata_data,
  output logic [31:0]  phy_wdata_mask
);

  localparam logic [1:0] SOURCE_SCHEDULER = 2'd0;
  localparam logic [1:0] SOURCE_COPY = 2'd1;
  localparam int BEATS = 8;
  localparam int ORDERS = 8;

  // scheduler beats, two per burst, in stream order
  logic [255:0] beat_data [BEATS];
  logic [3:0]   beat_enable [BEATS];
  logic [31:0]  beat_check [BEATS];
  logic         arrived;
  logic [3:0]   arrive_ptr;
  logic [2:0]   fill_slot;
  logic [2:0]   command_ptr;
  logic [2:0]   transfer_ptr;
  logic [2:0]   send_ptr;
  logic [3:0]   credit_used;
  logic         ready;
  logic         accept;
  logic         beat_free;
  logic         burst_free;

  assign sch_wdata_ready = ready & reset_n;
  assign accept = sch_wdata_valid & sch_wdata_ready;
  assign lane_write_valid = accept;

  logic [3:0] used_next;

  assign used_next = credit_used + 4'(accept) - 4'(beat_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      credit_used <= 4'd0;
    end else begin
      credit_used <= used_next;
      ready <= enable & (used_next < 4'(BEATS));
    end
  end

  // a beat is written in the cycle the lanes present it and counts as
  // arrived one cycle later
  assign fill_slot = arrive_ptr[2:0] + 3'(arrived);

  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    logic beat_clock;
    logic [255:0] data_q;
    logic [3:0]   enable_q;
    logic [31:0]  check_q;

    iecc_clock_gate beat_gate (
      .clk         (clk),
      .enable      (lane_valid && fill_slot == i),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      data_q <= lane_data;
      enable_q <= lane_enable;
      check_q <= lane_check;
    end

    assign beat_data[i] = data_q;
    assign beat_enable[i] = enable_q;
    assign beat_check[i] = check_q;
  end

  // burst pointers count bursts modulo 8 over a buffer of four
  logic [2:0] arrived_bursts;

  assign arrived_bursts = arrive_ptr[3:1];

  // check bytes go to the update-queue entry of the write, byte 4 * beat + lane
  logic [1:0] transfer_slot;

  assign transfer_slot = transfer_ptr[1:0];
  assign check_valid = (transfer_ptr != arrived_bursts) & check_ready;
  assign check_word = {beat_check[2 * transfer_slot + 1][31:0], beat_check[2 * transfer_slot][31:0]};
  assign check_enable = {beat_enable[2 * transfer_slot + 1], beat_enable[2 * transfer_slot]};

  assign burst_ready = (command_ptr != transfer_ptr);

  // Write commands join the order when the arbiter loads them, and their
  // beats leave once the transfer on phy_cmd is reported, in that cycle at the
  // earliest. A scheduler beat returns its credit as it leaves, so that eight
  // credits still cover the loop from sch_wdata to phy_wdata at one beat a cycle.
  logic [1:0] order_source [ORDERS];
  logic       order_keep [ORDERS];
  logic [3:0] order_head;
  logic [3:0] order_transferred;
  logic [3:0] order_tail;
  logic       order_valid;
  logic       send_beat;
  logic       send;
  logic       send_last;

  assign order_space = (order_tail - order_head) < 4'(ORDERS);
  assign order_valid = (order_head != order_transferred) | write_transferred;

  // copy burst
  logic [255:0] copy_data [2];
  logic         copy_count_full;
  logic         copy_commanded;

  assign copy_full = copy_count_full & !copy_commanded;

  for (genvar b = 0; b < 2; b++) begin : g_copy
    logic copy_clock;
    logic [255:0] copy_q;

    iecc_clock_gate copy_gate (
      .clk         (clk),
      .enable      (copy_beat_valid && copy_beat == b),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      copy_q <= copy_beat_data;
    end

    assign copy_data[b] = copy_q;
  end

  // output register and skid on phy_wdata
  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_mask;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_mask;
  logic [255:0] send_data;
  logic [31:0]  send_mask;
  logic [1:0]   send_slot;
  logic         head_source_scheduler;

  assign send = order_valid & !skid_valid;
  assign send_last = send & send_beat;
  assign send_slot = send_ptr[1:0];
  assign head_source_scheduler = order_source[order_head[2:0]] == SOURCE_SCHEDULER;

  always_comb begin
    send_mask = 32'hFFFF_FFFF;
    case (order_source[order_head[2:0]])
      SOURCE_SCHEDULER: begin
        send_data = beat_data[{send_slot, send_beat}];
        for (int l = 0; l < 4; l++) begin
          send_mask[8 * l +: 8] = {8{beat_enable[{send_slot, send_beat}][l]}};
        end
      end
      SOURCE_COPY: begin
        send_data = copy_data[send_beat];
      end
      default: begin
        send_data = writeback_data[256 * send_beat +: 256];
      end
    endcase
  end

  assign beat_free = send & head_source_scheduler & !order_keep[order_head[2:0]];
  assign burst_free = beat_free & send_beat;
  assign writeback_sent = send_last & (order_source[order_head[2:0]] == 2'd2);
  assign copy_free = !copy_count_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
      arrive_ptr <= 4'd0;
      command_ptr <= 3'd0;
      transfer_ptr <= 3'd0;
      send_ptr <= 3'd0;
      order_head <= 4'd0;
      order_transferred <= 4'd0;
      order_tail <= 4'd0;
      send_beat <= 1'b0;
      copy_count_full <= 1'b0;
      copy_commanded <= 1'b0;
      for (int i = 0; i < ORDERS; i++) begin
        order_source[i] <= SOURCE_SCHEDULER;
        order_keep[i] <= 1'b0;
      end
    end else begin
      arrived <= lane_valid;
      if (arrived) begin
        arrive_ptr <= arrive_ptr + 4'd1;
      end
      if (check_valid) begin
        transfer_ptr <= transfer_ptr + 3'd1;
      end
      if (write_issue) begin
        order_source[order_tail[2:0]] <= write_source;
        order_keep[order_tail[2:0]] <= write_keep;
        order_tail <= order_tail + 4'd1;
        if (write_source == SOURCE_SCHEDULER && !write_keep) begin
          command_ptr <= command_ptr + 3'd1;
        end
      end
      if (write_transferred) begin
        order_transferred <= order_transferred + 4'd1;
      end
      if (send) begin
        send_beat <= ~send_beat;
      end
      if (send_last) begin
        order_head <= order_head + 4'd1;
        if (burst_free) begin
          send_ptr <= send_ptr + 3'd1;
        end
      end
      if (copy_beat_valid && copy_beat) begin
        copy_count_full <= 1'b1;
      end else if (send_last && order_source[order_head[2:0]] == SOURCE_COPY) begin
        copy_count_full <= 1'b0;
      end
      if (write_issue && write_source == SOURCE_COPY) begin
        copy_commanded <= 1'b1;
      end else if (send_last && order_source[order_head[2:0]] == SOURCE_COPY) begin
        copy_commanded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || phy_wdata_ready) begin
        out_valid <= skid_valid | send;
        skid_valid <= 1'b0;
      end else if (send) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic out_clock;
  logic skid_clock;
  logic out_load;
  logic out_open;
  logic skid_open;

  // the beat and copy registers have no reset, so the output register loads
  // only a beat that is sent and otherwise holds a known value for the port
  assign out_load = (!out_valid | phy_wdata_ready) & (skid_valid | send);

  // both gates open whenever a beat may move, wider than the load, because a
  // clock gate cannot meet the input budget of phy_wdata_ready, so the ready
  // holds the output register at D, and the skid, which is empty whenever a
  // beat is sent, is written even when it does not store
  assign out_open = skid_valid | send;
  assign skid_open = out_valid & send;

  iecc_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_open),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  iecc_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  // reset loads the register, as the reset input of its gate does for every gated register
  always_ff @(posedge out_clock) begin
    if (out_load || reset) begin
      out_data <= skid_valid ? skid_data : send_data;
      out_mask <= skid_valid ? skid_mask : send_mask;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= send_data;
    skid_mask <= send_mask;
  end

  assign phy_wdata_valid = out_valid & reset_n;
  assign phy_wdata_data = out_data;
  assign phy_wdata_mask = out_mask;

endmodule
