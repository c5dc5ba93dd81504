module iecc_command_arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_n,

  // request from cycle 3
  input  logic        request_valid,
  output logic        request_accept,
  input  logic        request_write,
  input  logic        request_copy,
  input  logic        request_both,
  input  logic [27:0] request_addr,
  input  logic [27:0] request_second_addr,
  input  logic [8:0]  request_word_id,
  input  logic        request_uncounted,
  output logic        empty,

  // other sources
  input  logic        fill_valid,
  input  logic [27:0] fill_addr,
  output logic        fill_issue,
  input  logic        writeback_valid,
  input  logic [27:0] writeback_addr,
  output logic        writeback_issue,
  input  logic        copy_write_valid,
  input  logic [27:0] copy_write_addr,

  // conditions for issue
  input  logic        read_credit,
  input  logic        write_burst_ready,
  input  logic        write_order_space,

  // issued commands
  output logic        read_issue,
  output logic        read_copy,
  output logic [27:0] read_addr,
  output logic [8:0]  read_word_id,
  output logic        read_uncounted,
  output logic        write_issue,
  output logic [1:0]  write_source,
  output logic        write_keep,

  // write commands taken on phy_cmd, one cycle after the transfer
  output logic        write_transferred,
  output logic        writeback_transferred,
  output logic        copy_write_transferred,

  output logic        phy_cmd_valid,
  input  logic        phy_cmd_ready,
  output logic        phy_cmd_write,
  output logic [27:0] phy_cmd_addr
);

  localparam logic [1:0] SOURCE_SCHEDULER = 2'd0;
  localparam logic [1:0] SOURCE_COPY = 2'd1;
  localparam logic [1:0] SOURCE_WRITEBACK = 2'd2;

  // cycle 4 request register
  logic        s4_valid;
  logic        s4_write;
  logic        s4_copy;
  logic        s4_both;
  logic        s4_second;
  logic [27:0] s4_addr;
  logic [27:0] s4_second_addr;
  logic [8:0]  s4_word_id;
  logic        s4_uncounted;
  logic        s4_ready;
  logic        s4_issue;
  logic        s4_done;

  // command output register and skid
  logic        out_valid;
  logic        out_write;
  logic [1:0]  out_source;
  logic [27:0] out_addr;
  logic        skid_valid;
  logic        skid_write;
  logic [1:0]  skid_source;
  logic [27:0] skid_addr;
  logic        slot_free;

  logic        copy_write_issue;
  logic        issue;
  logic        issue_write;
  logic [27:0] issue_addr;

  assign slot_free = !skid_valid;
  assign empty = !s4_valid;

  assign s4_ready = s4_valid & (s4_write ? (write_burst_ready & write_order_space) : read_credit);

  // write-backs ahead of fills, copy writes ahead of requests
  assign writeback_issue = slot_free & writeback_valid & write_order_space;
  assign fill_issue = slot_free & !writeback_issue & fill_valid;
  assign copy_write_issue = slot_free & !writeback_issue & !fill_issue & copy_write_valid & write_order_space;
  assign s4_issue = slot_free & !writeback_issue & !fill_issue & !copy_write_issue & s4_ready;
  assign s4_done = s4_issue & (!s4_both | s4_second);
  assign request_accept = !s4_valid | s4_done;

  always_comb begin
    issue = 1'b1;
    issue_write = 1'b0;
    issue_addr = s4_second ? s4_second_addr : s4_addr;
    if (writeback_issue) begin
      issue_write = 1'b1;
      issue_addr = writeback_addr;
    end else if (fill_issue) begin
      issue_addr = fill_addr;
    end else if (copy_write_issue) begin
      issue_write = 1'b1;
      issue_addr = copy_write_addr;
    end else if (s4_issue) begin
      issue_write = s4_write;
    end else begin
      issue = 1'b0;
    end
  end

  assign read_issue = s4_issue & !s4_write;
  assign read_copy = s4_copy;
  assign read_addr = s4_addr;
  assign read_word_id = s4_word_id;
  assign read_uncounted = s4_uncounted;
  assign write_issue = writeback_issue | copy_write_issue | (s4_issue & s4_write);
  assign write_source = writeback_issue ? SOURCE_WRITEBACK : (copy_write_issue ? SOURCE_COPY : SOURCE_SCHEDULER);
  assign write_keep = s4_both & !s4_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
      s4_copy <= 1'b0;
      s4_both <= 1'b0;
      s4_second <= 1'b0;
      s4_uncounted <= 1'b0;
    end else begin
      // the fields load on every accept, so the late request_valid only sets s4_valid
      if (request_accept) begin
        s4_valid <= request_valid;
        s4_second <= 1'b0;
        s4_write <= request_write;
        s4_copy <= request_copy;
        s4_both <= request_both;
        s4_uncounted <= request_uncounted;
      end else if (s4_issue) begin
        s4_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      s4_addr <= request_addr;
      s4_second_addr <= request_second_addr;
      s4_word_id <= request_word_id;
    end
  end

  // the port sees only registers; phy_cmd_ready selects between them
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      out_source <= SOURCE_SCHEDULER;
      out_addr <= 28'd0;
      skid_valid <= 1'b0;
      skid_write <= 1'b0;
      skid_source <= SOURCE_SCHEDULER;
      skid_addr <= 28'd0;
    end else begin
      if (!out_valid || phy_cmd_ready) begin
        if (skid_valid) begin
          out_valid <= 1'b1;
          out_write <= skid_write;
          out_source <= skid_source;
          out_addr <= skid_addr;
          skid_valid <= issue;
          skid_write <= issue_write;
          skid_source <= write_source;
          skid_addr <= issue_addr;
        end else begin
          out_valid <= issue;
          out_write <= issue_write;
          out_source <= write_source;
          out_addr <= issue_addr;
        end
      end else if (issue) begin
        skid_valid <= 1'b1;
        skid_write <= issue_write;
        skid_source <= write_source;
        skid_addr <= issue_addr;
      end
    end
  end

  // The transfer is registered before anything acts on it, so phy_cmd_ready
  // reaches one more flop and no further logic.
  logic       transferred;
  logic       transferred_write;
  logic [1:0] transferred_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      transferred <= 1'b0;
      transferred_write <= 1'b0;
      transferred_source <= SOURCE_SCHEDULER;
    end else begin
      transferred <= out_valid & phy_cmd_ready;
      transferred_write <= out_write;
      transferred_source <= out_source;
    end
  end

  assign write_transferred = transferred & transferred_write;
  assign writeback_transferred = write_transferred & (transferred_source == SOURCE_WRITEBACK);
  assign copy_write_transferred = write_transferred & (transferred_source == SOURCE_COPY);

  assign phy_cmd_valid = out_valid & reset_n;
  assign phy_cmd_write = out_write;
  assign phy_cmd_addr = out_addr;

endmodule
