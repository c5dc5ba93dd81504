`timescale 1ns / 1ps

module iecc_tb;

  import iecc_model_pkg::*;
  import iecc_tb_pkg::*;

  localparam addr_t CHECK_BASE_VALUE = 28'hC80_0135;
  localparam row_t  SPARE_BASE_ROW = 23'h60_0000;

  realtime period_ns = 0.909;
  realtime reg_period_ns = 5.0;
  string   test_name = "workload";
  int      seed = 1;

  // clocks and resets

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // odd phase against clk
  initial begin
    #(1.237);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // device under test

  logic         sch_req_valid;
  logic         sch_req_ready;
  logic         sch_req_write;
  logic [27:0]  sch_req_addr;
  logic         sch_wdata_valid;
  logic         sch_wdata_ready;
  logic [255:0] sch_wdata_data;
  logic [3:0]   sch_wdata_mask;
  logic         sch_rdata_valid;
  logic         sch_rdata_ready;
  logic [255:0] sch_rdata_data;
  logic [3:0]   sch_rdata_error;
  logic         phy_cmd_valid;
  logic         phy_cmd_ready;
  logic         phy_cmd_write;
  logic [27:0]  phy_cmd_addr;
  logic         phy_wdata_valid;
  logic         phy_wdata_ready;
  logic [255:0] phy_wdata_data;
  logic [31:0]  phy_wdata_mask;
  logic         phy_rdata_valid;
  logic         phy_rdata_ready;
  logic [255:0] phy_rdata_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         reg_irq;
  logic [7:0]   scan_out;

  iecc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .sch_req_valid   (sch_req_valid),
    .sch_req_ready   (sch_req_ready),
    .sch_req_write   (sch_req_write),
    .sch_req_addr    (sch_req_addr),
    .sch_wdata_valid (sch_wdata_valid),
    .sch_wdata_ready (sch_wdata_ready),
    .sch_wdata_data  (sch_wdata_data),
    .sch_wdata_mask  (sch_wdata_mask),
    .sch_rdata_valid (sch_rdata_valid),
    .sch_rdata_ready (sch_rdata_ready),
    .sch_rdata_data  (sch_rdata_data),
    .sch_rdata_error (sch_rdata_error),
    .phy_cmd_valid   (phy_cmd_valid),
    .phy_cmd_ready   (phy_cmd_ready),
    .phy_cmd_write   (phy_cmd_write),
    .phy_cmd_addr    (phy_cmd_addr),
    .phy_wdata_valid (phy_wdata_valid),
    .phy_wdata_ready (phy_wdata_ready),
    .phy_wdata_data  (phy_wdata_data),
    .phy_wdata_mask  (phy_wdata_mask),
    .phy_rdata_valid (phy_rdata_valid),
    .phy_rdata_ready (phy_rdata_ready),
    .phy_rdata_data  (phy_rdata_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .reg_irq         (reg_irq),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  iecc_scheduler_model scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .sch_req_valid   (sch_req_valid),
    .sch_req_ready   (sch_req_ready),
    .sch_req_write   (sch_req_write),
    .sch_req_addr    (sch_req_addr),
    .sch_wdata_valid (sch_wdata_valid),
    .sch_wdata_ready (sch_wdata_ready),
    .sch_wdata_data  (sch_wdata_data),
    .sch_wdata_mask  (sch_wdata_mask),
    .sch_rdata_valid (sch_rdata_valid),
    .sch_rdata_ready (sch_rdata_ready),
    .sch_rdata_data  (sch_rdata_data),
    .sch_rdata_error (sch_rdata_error)
  );

  iecc_phy_model phy (
    .clk             (clk),
    .rst_n           (rst_n),
    .phy_cmd_valid   (phy_cmd_valid),
    .phy_cmd_ready   (phy_cmd_ready),
    .phy_cmd_write   (phy_cmd_write),
    .phy_cmd_addr    (phy_cmd_addr),
    .phy_wdata_valid (phy_wdata_valid),
    .phy_wdata_ready (phy_wdata_ready),
    .phy_wdata_data  (phy_wdata_data),
    .phy_wdata_mask  (phy_wdata_mask),
    .phy_rdata_valid (phy_rdata_valid),
    .phy_rdata_ready (phy_rdata_ready),
    .phy_rdata_data  (phy_rdata_data)
  );

  iecc_port_checks checks (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .sch_req_valid    (sch_req_valid),
    .sch_req_ready    (sch_req_ready),
    .sch_req_write    (sch_req_write),
    .sch_req_addr     (sch_req_addr),
    .sch_wdata_valid  (sch_wdata_valid),
    .sch_wdata_ready  (sch_wdata_ready),
    .sch_wdata_data   (sch_wdata_data),
    .sch_wdata_mask   (sch_wdata_mask),
    .sch_rdata_valid  (sch_rdata_valid),
    .sch_rdata_ready  (sch_rdata_ready),
    .sch_rdata_data   (sch_rdata_data),
    .sch_rdata_error  (sch_rdata_error),
    .phy_cmd_valid    (phy_cmd_valid),
    .phy_cmd_ready    (phy_cmd_ready),
    .phy_cmd_write    (phy_cmd_write),
    .phy_cmd_addr     (phy_cmd_addr),
    .phy_wdata_valid  (phy_wdata_valid),
    .phy_wdata_ready  (phy_wdata_ready),
    .phy_wdata_data   (phy_wdata_data),
    .phy_wdata_mask   (phy_wdata_mask),
    .phy_rdata_valid  (phy_rdata_valid),
    .phy_rdata_ready  (phy_rdata_ready),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  // run end

  task automatic finish_run();
    if (failures == 0) begin
      $display("%0t tests of %s done", $time, test_name);
      $display("BENCH PASS");
    end else begin
      $error("%0d failures in %s", failures, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (finish_requested);
    $display("%0t too many failures, stopping", $time);
    finish_run();
  end

  function automatic string case_text();
    return case_name == "" ? "" : $sformatf(" in case %s", case_name);
  endfunction

  // watchdogs: a bound on the whole run and on any stretch without progress
  realtime run_limit_ns = 150000.0;
  int      stalled_cycles = 0;

  initial begin
    void'($value$plusargs("limit_ns=%f", run_limit_ns));
    #(run_limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns%s", run_limit_ns, case_text()));
    finish_run();
  end

  always @(posedge clk) begin
    automatic bit moved = (sch_req_valid && sch_req_ready) || (sch_wdata_valid && sch_wdata_ready)
             || (sch_rdata_valid && sch_rdata_ready) || (phy_cmd_valid && phy_cmd_ready)
             || (phy_wdata_valid && phy_wdata_ready) || (phy_rdata_valid && phy_rdata_ready);
    if (!rst_n || moved || (scheduler_idle() && phy_idle())) stalled_cycles = 0;
    else stalled_cycles++;
    if (stalled_cycles == 3000) begin
      fail($sformatf("watchdog: no transfer for 3000 cycles with %0d requests, %0d beats and %0d reads outstanding%s",
                     pending_requests.size(), pending_beats.size(), expected_reads.size(), case_text()));
      $display("  scheduler: req_valid %b req_ready %b wdata_valid %b wdata_ready %b rdata_valid %b rdata_ready %b",
               sch_req_valid, sch_req_ready, sch_wdata_valid, sch_wdata_ready, sch_rdata_valid, sch_rdata_ready);
      $display("  PHY: cmd_valid %b cmd_ready %b wdata_valid %b wdata_ready %b rdata_valid %b rdata_ready %b",
               phy_cmd_valid, phy_cmd_ready, phy_wdata_valid, phy_wdata_ready, phy_rdata_valid, phy_rdata_ready);
      $display("  PHY model: %0d commands waiting, %0d read beats and %0d write beats owed", commands_outstanding,
               read_beats_owed, write_beats_owed);
      finish_run();
    end
  end

  // two-flop release: outputs stay low at the first edge after rst_n rises
  always @(posedge rst_n) begin
    @(posedge clk);
    @(negedge clk);
    if (rst_n && (sch_req_ready || sch_wdata_ready || sch_rdata_valid || phy_cmd_valid || phy_wdata_valid
                  || phy_rdata_ready))
      fail($sformatf("outputs active one edge after rst_n rose: req_ready %b wdata_ready %b rdata_valid %b cmd_valid %b PHY wdata_valid %b PHY rdata_ready %b",
                     sch_req_ready, sch_wdata_ready, sch_rdata_valid, phy_cmd_valid, phy_wdata_valid,
                     phy_rdata_ready));
  end

  // register port

  task automatic reg_access(input bit write, input logic [7:0] word, input logic [31:0] value,
                            output logic [31:0] data, output bit error, output bit done);
    int waited = 0;
    done = 0;
    data = '0;
    error = 0;
    @(posedge reg_clk);
    while (!reg_rst_n) @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= word;
    reg_wdata <= value;
    reg_req <= 1'b1;
    if (write && word == REG_CTRL && value[0]) enable_requested = 1;
    if (write && word == REG_CTRL && value[2]) flush_write_open = 1;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        flush_write_open = 0;
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited == 4000) begin
        fail($sformatf("no reg_ack for word %h", word));
        reg_req <= 1'b0;
        return;
      end
    end
    data = reg_rdata;
    error = reg_error;
    reg_req <= 1'b0;
    if (flush_write_open) begin
      flush_write_open = 0;
      flush_acknowledged = 1;
    end
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack) break;
      waited++;
      if (waited == 4000) begin
        fail($sformatf("reg_ack stays high for word %h", word));
        break;
      end
    end
    done = 1;
  endtask

  // the value that a write of the word returns; free bits may take either value
  function automatic void old_value(logic [7:0] word, output logic [31:0] value, output logic [31:0] free);
    bit error;
    model.read_register(word, value, free, error);
    case (word)
      REG_LOG_STATUS: if (model.log_uncertain) free = '1;
      REG_LOG_ADDR, REG_LOG_INFO, REG_LOG_SYNDROME: free = '1;
      REG_NEXT_SPARE: if (model.queue.size() > 0) free[8:0] = '1;
      REG_TABLE_DATA: if (placed_by_copy(model.table_index[5:0])) free = '1;
      default: ;
    endcase
  endfunction

  // a copy places its entry in a way of the block's choosing
  function automatic bit placed_by_copy(logic [5:0] set);
    for (int way = 0; way < TABLE_WAYS; way++) begin
      row_t row = {model.table_tag[set][way], set};
      if (model.table_valid[set][way] && (model.copying(row) || model.retired_original.exists(row))) return 1;
    end
    return 0;
  endfunction

  // one report of a wrong old value for each word
  bit return_failed [logic [7:0]];

  task automatic write_register(logic [7:0] word, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] free;
    logic [31:0] expected_later;
    logic [31:0] free_later;
    bit error;
    bit done;
    old_value(word, expected, free);
    reg_access(1, word, value, data, error, done);
    if (!done) begin
      fail($sformatf("write of word %h did not complete", word));
      return;
    end
    if (error != !is_mapped(word)) fail($sformatf("write of word %h: reg_error %b", word, error));
    // what the model learned during the access may or may not have been seen by the write
    old_value(word, expected_later, free_later);
    free |= free_later | (expected ^ expected_later);
    if (((data ^ expected) & ~free) != '0 && !return_failed.exists(word)) begin
      return_failed[word] = 1;
      fail($sformatf("write of %h to word %h returned %h, expected the old value %h (bits %h free)", value, word, data,
                     expected, free));
    end
    model.write_register(word, value);
    if (word == REG_CTRL && !value[0]) enable_requested = 0;
  endtask

  task automatic read_register(logic [7:0] word, output logic [31:0] data);
    bit error;
    bit done;
    reg_access(0, word, '0, data, error, done);
    if (!done) fail($sformatf("read of word %h did not complete", word));
    if (error != !is_mapped(word)) fail($sformatf("read of word %h: reg_error %b", word, error));
  endtask

  task automatic check_register(logic [7:0] word, input logic [31:0] extra_uncertain = '0);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] uncertain;
    bit error;
    bit expected_error;
    bit done;
    reg_access(0, word, '0, data, error, done);
    if (!done) begin
      fail($sformatf("read of word %h did not complete", word));
      return;
    end
    model.read_register(word, expected, uncertain, expected_error);
    uncertain |= extra_uncertain;
    if (error !== expected_error || ((data ^ expected) & ~uncertain) != '0)
      fail($sformatf("register %h reads %h error %b, expected %h error %b (bits %h free)", word, data, error,
                     expected, expected_error, uncertain));
  endtask

  // STATUS with nothing in flight
  task automatic check_status_idle();
    logic [31:0] data;
    logic [31:0] expected;
    read_register(REG_STATUS, data);
    expected = {24'd0, model.exhausted, 6'd0, model.sweep_done};
    if (data !== expected) fail($sformatf("STATUS reads %h with nothing in flight, expected %h", data, expected));
  endtask

  // STATUS while a copy runs, with the queue behind it known
  task automatic check_status_copying(row_t spare, output bit checked);
    logic [31:0] data;
    logic [31:0] expected;
    int queued = model.queue.size();
    checked = 0;
    read_register(REG_STATUS, data);
    // the copy must still have several bursts to write after the read
    if (spare_writes(spare) >= 28 || model.queue.size() != queued) return;
    checked = 1;
    expected = {24'd0, model.exhausted, 3'(queued), queued == QUEUE_DEPTH, 1'b1, 1'b0, model.sweep_done};
    if (data !== expected) fail($sformatf("STATUS reads %h during a copy with %0d rows queued, expected %h", data, queued,
                                          expected));
  endtask

  function automatic int spare_writes(row_t spare);
    int count = 0;
    foreach (command_history[i])
      if (command_history[i].write && row_of(command_history[i].address) == spare) count++;
    return count;
  endfunction

  task automatic check_registers();
    check_register(REG_CTRL);
    check_status_idle();
    check_register(REG_CHECK_BASE);
    check_register(REG_SPARE_BASE);
    check_register(REG_THRESHOLD);
    check_register(REG_IRQ_STATUS);
    check_register(REG_IRQ_ENABLE);
    check_register(REG_NEXT_SPARE);
    check_register(REG_RETIRE_ROW);
    check_register(REG_REFUSED_ROW);
    check_register(REG_TABLE_INDEX);
    if (!model.log_uncertain) check_register(REG_LOG_STATUS);
  endtask

  // reg_irq follows IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq();
    logic [31:0] status;
    logic [31:0] enables;
    check_register(REG_IRQ_STATUS);
    read_register(REG_IRQ_STATUS, status);
    read_register(REG_IRQ_ENABLE, enables);
    repeat (4) @(posedge reg_clk);
    if (reg_irq !== |(status[6:0] & enables[6:0]))
      fail($sformatf("reg_irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", reg_irq, status, enables));
  endtask

  task automatic clear_irq(logic [6:0] bits);
    write_register(REG_IRQ_STATUS, {25'd0, bits});
  endtask

  // core bring-up

  task automatic wait_sweep();
    logic [31:0] status = '0;
    int polls = 0;
    while (!status[0]) begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls == 200) begin
        fail("STATUS.SWEEP_DONE never set");
        finish_run();
      end
    end
    model.sweep_done = 1;
  endtask

  task automatic configure_core(logic [9:0] threshold = 10'd1023, logic [6:0] irq_enables = 7'h7F);
    wait_sweep();
    write_register(REG_CHECK_BASE, {4'd0, CHECK_BASE_VALUE});
    write_register(REG_SPARE_BASE, {9'd0, SPARE_BASE_ROW});
    write_register(REG_THRESHOLD, {22'd0, threshold});
    write_register(REG_IRQ_ENABLE, {25'd0, irq_enables});
  endtask

  task automatic enable_core(bit auto_retire = 0);
    write_register(REG_CTRL, {30'd0, auto_retire, 1'b1});
  endtask

  // backdoor DRAM set-up, only for lines that the block has not cached since its reset
  function automatic void preload_burst(addr_t address, burst_t data);
    addr_t line_address = check_address(CHECK_BASE_VALUE, line_of(address));
    burst_t line = dram.read(line_address);
    if (trace) $display("%0t preload %h check line at %h: %h", $time, address, line_address, data);
    model.preload(address, data);
    dram.write(address, data, '1);
    line[64 * word_in_line(address) +: 64] = check_word(data);
    dram.write(line_address, line, '1);
  endfunction

  function automatic void flip_data_bit(addr_t address, int beat, int lane, int bit_index);
    burst_t bits = '0;
    bits[data_bit_position(beat, lane, bit_index)] = 1'b1;
    model.image.flip(address, bits);
    dram.flip(address, bits);
  endfunction

  function automatic void flip_check_bit(addr_t address, int beat, int lane, int bit_index);
    addr_t line_address = check_address(CHECK_BASE_VALUE, line_of(address));
    burst_t bits = '0;
    logic [63:0] word = model.check_of(address);
    int position = check_bit_position(beat, lane, bit_index);
    word[position] = ~word[position];
    model.check[address] = word;
    bits[64 * word_in_line(address) + position] = 1'b1;
    dram.flip(line_address, bits);
  endfunction

  function automatic void stick_data_bit(addr_t address, int beat, int lane, int bit_index, bit value);
    model.image.stick(address, data_bit_position(beat, lane, bit_index), value);
    dram.stick(address, data_bit_position(beat, lane, bit_index), value);
  endfunction

  // the DRAM after a core reset that lost dirty check lines: software rewrites it
  function automatic void restore_dram(addr_t check_base);
    bit [24:0] lines [bit [24:0]];
    foreach (model.image.contents[address]) dram.contents[address] = model.image.contents[address];
    foreach (model.check[address]) lines[line_of(address)] = 1;
    foreach (lines[line]) dram.write(check_address(check_base, line), model.carve_out_line(line), '1);
  endfunction

  task automatic core_reset(realtime hold_ns);
    #(0.137);
    rst_n = 1'b0;
    enable_requested = 0;
    #(0.01);
    model.reset_core();
    restore_dram(CHECK_BASE_VALUE);
    #(hold_ns);
    rst_n = 1'b1;
  endtask

  // traffic helpers

  task automatic wait_quiet(int idle_cycles = 40, int limit = 40000);
    int quiet = 0;
    int waited = 0;
    while (quiet < idle_cycles) begin
      @(posedge clk);
      if (scheduler_idle() && phy_idle() && $realtime - last_command_at > 2 * period_ns) quiet++;
      else quiet = 0;
      waited++;
      if (waited == limit) begin
        fail($sformatf("traffic does not drain: %0d requests, %0d beats, %0d reads, %0d commands left",
                       pending_requests.size(), pending_beats.size(), expected_reads.size(), commands_outstanding));
        finish_run();
      end
    end
  endtask

  task automatic wait_reads(int limit = 40000);
    int waited = 0;
    while (pending_requests.size() > 0 || expected_reads.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail("reads do not complete");
        finish_run();
      end
    end
  endtask

  task automatic flush_cache();
    logic [31:0] status = 32'h2;
    int polls = 0;
    wait_quiet();
    write_register(REG_CTRL, {29'd0, 1'b1, model.auto_retire, model.enable});
    while (status[1]) begin
      read_register(REG_STATUS, status);
      polls++;
      if (polls == 400) begin
        fail("STATUS.FLUSH_BUSY never clears");
        finish_run();
      end
    end
    // nothing else runs, so a write-back still offered belongs to the flush
    if (phy_cmd_valid && phy_cmd_write && in_carve_out(phy_cmd_addr))
      fail($sformatf("STATUS.FLUSH_BUSY reads 0 while the write-back to %h has not transferred", phy_cmd_addr));
    model.irq_status[IRQ_FLUSH_DONE] = 1;
    wait_quiet();
  endtask

  function automatic int cycles_since(realtime moment);
    return $rtoi(($realtime - moment) / period_ns);
  endfunction

  // FLUSH written in mid-traffic, with a bound in cycles from the write to FLUSH_BUSY reading 0
  task automatic flush_within(int bound, output bit ended);
    logic [31:0] status = 32'h2;
    realtime written_at = $realtime;
    write_register(REG_CTRL, {29'd0, 1'b1, model.auto_retire, model.enable});
    while (status[1] && cycles_since(written_at) < bound) read_register(REG_STATUS, status);
    ended = !status[1];
    if (ended) model.irq_status[IRQ_FLUSH_DONE] = 1;
  endtask

  // Accepted work done within a bound. No transfer for 500 cycles with work outstanding is taken as a hang, because
  // the longest wait of a lone request is a fill round trip of about 40 cycles.
  task automatic drain_within(int bound, output bit drained);
    int waited = 0;
    drained = 0;
    while (waited < bound && stalled_cycles < 500) begin
      if (scheduler_idle() && phy_idle() && model.copy_active.size() == 0) begin
        drained = 1;
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  // a hung case fails by name, and a core reset brings the block back for the rest of the run
  task automatic recover_from_hang(string text);
    logic [9:0] threshold = model.threshold;
    logic [6:0] enables = model.irq_enable;
    bit auto_retire = model.auto_retire;
    fail($sformatf("case %s: %s", case_name, text));
    $display("  %0d requests waiting, %0d accepted reads outstanding, %0d commands and %0d read beats owed by the PHY",
             pending_requests.size(), expected_reads.size(), commands_outstanding, read_beats_owed);
    $display("  req_valid %b req_ready %b cmd_valid %b cmd_ready %b, %0d cycles since the last transfer", sch_req_valid,
             sch_req_ready, phy_cmd_valid, phy_cmd_ready, stalled_cycles);
    phy_cmd_hold = 0;
    phy_wdata_hold = 0;
    core_reset(31.0);
    configure_core(threshold, enables);
    enable_core(auto_retire);
  endtask

  function automatic bit in_carve_out(addr_t address);
    return addr_t'(address - CHECK_BASE_VALUE) < addr_t'(CARVE_OUT_LINES);
  endfunction

  function automatic string burst_difference(burst_t seen, burst_t expected);
    string text = "";
    for (int lane = 0; lane < 8; lane++)
      if (seen[64 * lane +: 64] !== expected[64 * lane +: 64])
        text = {text, $sformatf(" beat %0d lane %0d holds %h, expected %h;", lane / 4, lane % 4,
                                seen[64 * lane +: 64], expected[64 * lane +: 64])};
    return text;
  endfunction

  // data region and carve-out against the model, after a flush
  task automatic compare_dram();
    bit [24:0] lines [bit [24:0]];
    int mismatches = 0;
    int compared = 0;
    foreach (model.image.contents[address]) begin
      if (model.retired_original.exists(row_of(address))) continue;
      compared++;
      if (dram.read(address) !== model.image.read(address)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("DRAM burst %h:%s", address, burst_difference(dram.read(address), model.image.read(address))));
      end
    end
    foreach (dram.contents[address]) begin
      if (in_carve_out(address)) begin
        lines[25'(address - CHECK_BASE_VALUE)] = 1;
      end else if (!model.image.contents.exists(address) && !model.retired_original.exists(row_of(address))) begin
        if (dram.read(address) !== '0) begin
          mismatches++;
          if (mismatches <= 8) fail($sformatf("DRAM burst %h written, but no request wrote it", address));
        end
      end
    end
    foreach (model.check[address]) lines[line_of(address)] = 1;
    foreach (lines[line]) begin
      addr_t line_address = check_address(CHECK_BASE_VALUE, line);
      compared++;
      if (dram.read(line_address) !== model.carve_out_line(line)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("check line %h at %h:%s", line, line_address,
                         burst_difference(dram.read(line_address), model.carve_out_line(line))));
      end
    end
    if (mismatches > 8) fail($sformatf("%0d DRAM mismatches in all", mismatches));
    $display("%0t DRAM compared: %0d bursts and check lines, %0d mismatches", $time, compared, mismatches);
  endtask

  // error log against the model; lenient matching ignores the not-counted bit
  task automatic check_log(bit ordered, bit lenient = 0);
    logic [31:0] status;
    int held;
    int lost;
    int mandatory = model.held_mandatory();
    read_register(REG_LOG_STATUS, status);
    held = status[4:0];
    lost = status[15:8];
    if (!model.log_uncertain) begin
      if (held != model.log_entries.size() || lost != model.log_lost)
        fail($sformatf("LOG_STATUS holds %0d entries and %0d lost, expected %0d and %0d", held, lost,
                       model.log_entries.size(), model.log_lost));
    end else if (held < mandatory || held > model.log_entries.size()) begin
      fail($sformatf("LOG_STATUS holds %0d entries, expected %0d to %0d", held, mandatory, model.log_entries.size()));
    end
    for (int i = 0; i < held; i++) begin
      logic [31:0] address;
      logic [31:0] info;
      logic [31:0] syndrome;
      logic [31:0] dummy;
      bit error;
      bit done;
      int found = -1;
      read_register(REG_LOG_ADDR, address);
      read_register(REG_LOG_INFO, info);
      read_register(REG_LOG_SYNDROME, syndrome);
      reg_access(1, REG_LOG_POP, '0, dummy, error, done);
      // out of order, an entry that must be logged is matched ahead of an optional one with the same fields
      for (int pass = ordered ? 1 : 0; pass < 2 && found < 0; pass++)
        foreach (model.log_entries[j]) begin
          log_entry_t entry = model.log_entries[j];
          if (found >= 0) break;
          if (pass == 0 && entry.optional) continue;
          if (entry.address == address[27:0] && entry.lanes == info[7:0] && entry.beat == info[8]
              && entry.syndrome == syndrome && (lenient || entry.not_counted == info[9]))
            found = j;
          if (ordered && found < 0) break;
        end
      if (found < 0) begin
        string expected = "none";
        if (model.log_entries.size() > 0)
          expected = $sformatf("%h beat %0d lanes %s syndrome %h not counted %0d", model.log_entries[0].address,
                               model.log_entries[0].beat, lanes_text(model.log_entries[0].lanes),
                               model.log_entries[0].syndrome, model.log_entries[0].not_counted);
        fail($sformatf("log entry %h beat %0d lanes %s syndrome %h not counted %0d, expected %s", address[27:0],
                       info[8], lanes_text(info[7:0]), syndrome, info[9], expected));
      end else begin
        model.log_entries.delete(found);
      end
    end
    foreach (model.log_entries[j])
      if (!model.log_entries[j].optional)
        fail($sformatf("log entry for %h beat %0d lanes %s missing", model.log_entries[j].address,
                       model.log_entries[j].beat, lanes_text(model.log_entries[j].lanes)));
    model.log_entries.delete();
    model.log_lost = 0;
    model.log_uncertain = 0;
    read_register(REG_LOG_STATUS, status);
    if (status[15:0] != 0) fail($sformatf("LOG_STATUS reads %h after every entry was popped", status));
  endtask

  // indirection entries as read through the table registers
  task automatic read_table_entry(logic [5:0] set, int way, output logic [31:0] data);
    write_register(REG_TABLE_INDEX, {24'd0, 2'(way), set});
    read_register(REG_TABLE_DATA, data);
  endtask

  // the engine's choice of way is free, so a set is compared as a collection
  task automatic check_table_set(logic [5:0] set);
    logic [31:0] seen [TABLE_WAYS];
    bit taken [TABLE_WAYS];
    for (int way = 0; way < TABLE_WAYS; way++) begin
      read_table_entry(set, way, seen[way]);
      taken[way] = 0;
    end
    for (int way = 0; way < TABLE_WAYS; way++) begin
      int match = -1;
      if (!seen[way][27]) continue;
      for (int other = 0; other < TABLE_WAYS; other++)
        if (match < 0 && !taken[other] && model.table_valid[set][other]
            && seen[way][26:0] == {model.table_tag[set][other], model.table_spare[set][other], model.table_state[set][other]})
          match = other;
      if (match < 0) fail($sformatf("table set %0d way %0d holds %h, which the model does not have", set, way, seen[way]));
      else taken[match] = 1;
    end
    for (int other = 0; other < TABLE_WAYS; other++)
      if (model.table_valid[set][other] && !taken[other])
        fail($sformatf("table set %0d lacks tag %h spare %0d state %0d", set, model.table_tag[set][other],
                       model.table_spare[set][other], model.table_state[set][other]));
    // follow the block's placement from here on
    for (int way = 0; way < TABLE_WAYS; way++) begin
      model.table_valid[set][way] = seen[way][27];
      model.table_tag[set][way] = seen[way][26:10];
      model.table_spare[set][way] = seen[way][9:2];
      model.table_state[set][way] = seen[way][1:0];
    end
  endtask

  function automatic addr_t line_address(int line, int word);
    return {25'(line), 3'(word)};
  endfunction

  // two other lines of the same set push a line out, with 32 or 64 lines alike
  task automatic evict_line(logic [24:0] line);
    read_burst(line_address(int'(line) + 1024, 0));
    read_burst(line_address(int'(line) + 2048, 0));
    wait_quiet();
  endtask

  function automatic int count_commands(bit write, addr_t address, int from = 0);
    int count = 0;
    foreach (command_history[i])
      if (i >= from && command_history[i].write == write && command_history[i].address == address) count++;
    return count;
  endfunction

  function automatic int first_command(bit write, addr_t address, int after = -1);
    foreach (command_history[i])
      if (i > after && command_history[i].write == write && command_history[i].address == address) return i;
    return -1;
  endfunction

  function automatic int commands_to_row(row_t row);
    int count = 0;
    foreach (command_history[i]) if (row_of(command_history[i].address) == row) count++;
    return count;
  endfunction

  realtime last_ack_at = 0;

  always @(posedge reg_ack) last_ack_at = $realtime;

  `include "iecc_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    model = new();
    dram = new();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // both resets fall before the first clock edge, so that their synchronizers clear at once
    #(0.05);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(17.3);
    reg_rst_n = 1'b1;
    #(13.9);
    rst_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "misses": test_misses();
      "hazards": test_hazards();
      "errors": test_errors();
      "retire": test_retire();
      "core_reset": test_core_reset();
      "reg_port": test_reg_port();
      "random": test_random();
      "error_counts": test_error_counts();
      "copy_writebacks": test_copy_writebacks();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
