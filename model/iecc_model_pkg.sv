package iecc_model_pkg;

  typedef logic [27:0]  addr_t;
  typedef logic [22:0]  row_t;
  typedef logic [255:0] beat_t;
  typedef logic [511:0] burst_t;

  localparam int LOG_DEPTH = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int TABLE_SETS = 64;
  localparam int TABLE_WAYS = 4;
  localparam int COUNTER_SETS = 64;
  localparam int COUNTER_WAYS = 2;
  localparam int CARVE_OUT_LINES = 1 << 25;

  // lane outcomes, coded as in LOG_INFO
  localparam logic [1:0] LANE_CLEAN = 2'd0;
  localparam logic [1:0] LANE_CORRECTED = 2'd1;
  localparam logic [1:0] LANE_UNCORRECTABLE = 2'd2;

  // table entry states
  localparam logic [1:0] STATE_COPYING = 2'd2;
  localparam logic [1:0] STATE_RETIRED = 2'd3;

  // register words
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CHECK_BASE = 8'h02;
  localparam logic [7:0] REG_SPARE_BASE = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h05;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] REG_NEXT_SPARE = 8'h07;
  localparam logic [7:0] REG_RETIRE_ROW = 8'h08;
  localparam logic [7:0] REG_REFUSED_ROW = 8'h09;
  localparam logic [7:0] REG_TABLE_INDEX = 8'h0A;
  localparam logic [7:0] REG_TABLE_DATA = 8'h0B;
  localparam logic [7:0] REG_LOG_STATUS = 8'h10;
  localparam logic [7:0] REG_LOG_ADDR = 8'h11;
  localparam logic [7:0] REG_LOG_INFO = 8'h12;
  localparam logic [7:0] REG_LOG_SYNDROME = 8'h13;
  localparam logic [7:0] REG_LOG_POP = 8'h14;

  // interrupt bits
  localparam int IRQ_CORRECTED = 0;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_LOG_OVERFLOW = 2;
  localparam int IRQ_QUEUE_FULL = 3;
  localparam int IRQ_REFUSED = 4;
  localparam int IRQ_COPY_DONE = 5;
  localparam int IRQ_FLUSH_DONE = 6;

  // refusal reasons
  localparam logic [1:0] REFUSED_POOL = 2'd0;
  localparam logic [1:0] REFUSED_DUPLICATE = 2'd1;
  localparam logic [1:0] REFUSED_SPARE = 2'd2;
  localparam logic [1:0] REFUSED_SET_FULL = 2'd3;

  function automatic bit is_mapped(logic [7:0] word);
    return word <= 8'h0B || (word >= 8'h10 && word <= 8'h14);
  endfunction

  // check code

  function automatic logic [7:0] column(int index);
    int found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found == index) return 8'(value);
        found++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5) begin
        if (found == index) return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  // data bits that feed each check bit
  function automatic logic [63:0] check_bit_mask(int check_bit);
    logic [63:0] mask = '0;
    for (int i = 0; i < 64; i++) begin
      logic [7:0] h = column(i);
      mask[i] = h[check_bit];
    end
    return mask;
  endfunction

  class code_tables;
    static logic [7:0] columns [64];
    static logic [63:0] masks [8];
    static bit ready = 0;

    static function void build();
      if (ready) return;
      for (int i = 0; i < 64; i++) columns[i] = column(i);
      for (int j = 0; j < 8; j++) masks[j] = check_bit_mask(j);
      ready = 1;
    endfunction
  endclass

  function automatic logic [7:0] encode_lane(logic [63:0] data);
    logic [7:0] check;
    code_tables::build();
    for (int j = 0; j < 8; j++) check[j] = ^(data & code_tables::masks[j]);
    return check;
  endfunction

  function automatic void decode_lane(input logic [63:0] data, input logic [7:0] check,
                                      output logic [63:0] corrected, output logic [1:0] outcome,
                                      output logic [7:0] syndrome);
    code_tables::build();
    syndrome = encode_lane(data) ^ check;
    corrected = data;
    outcome = LANE_CLEAN;
    if (syndrome == 8'h00) return;
    if ($countones(syndrome) == 1) begin
      outcome = LANE_CORRECTED;
      return;
    end
    for (int i = 0; i < 64; i++) begin
      if (code_tables::columns[i] == syndrome) begin
        corrected[i] = ~data[i];
        outcome = LANE_CORRECTED;
        return;
      end
    end
    outcome = LANE_UNCORRECTABLE;
  endfunction

  // byte 4 * beat + lane of the check word
  function automatic logic [63:0] check_word(burst_t data);
    logic [63:0] word;
    for (int beat = 0; beat < 2; beat++)
      for (int lane = 0; lane < 4; lane++)
        word[8 * (4 * beat + lane) +: 8] = encode_lane(data[256 * beat + 64 * lane +: 64]);
    return word;
  endfunction

  function automatic int check_bit_position(int beat, int lane, int check_bit);
    return 8 * (4 * beat + lane) + check_bit;
  endfunction

  function automatic int data_bit_position(int beat, int lane, int data_bit);
    return 256 * beat + 64 * lane + data_bit;
  endfunction

  // address fields

  function automatic row_t row_of(addr_t address);
    return address[27:5];
  endfunction

  function automatic logic [4:0] burst_in_row(addr_t address);
    return address[4:0];
  endfunction

  function automatic logic [24:0] line_of(addr_t address);
    return address[27:3];
  endfunction

  function automatic logic [2:0] word_in_line(addr_t address);
    return address[2:0];
  endfunction

  function automatic logic [5:0] set_of_row(row_t row);
    return row[5:0];
  endfunction

  function automatic logic [16:0] tag_of_row(row_t row);
    return row[22:6];
  endfunction

  function automatic addr_t row_address(row_t row, logic [4:0] burst);
    return {row, burst};
  endfunction

  function automatic addr_t check_address(addr_t check_base, logic [24:0] line);
    return check_base + addr_t'(line);
  endfunction

  function automatic row_t spare_row(row_t spare_base, logic [7:0] index);
    return {spare_base[22:8], index};
  endfunction

  // lane enables of both beats to the byte enables of a burst
  function automatic logic [63:0] byte_enables(logic [7:0] lane_enables);
    logic [63:0] enables;
    for (int lane = 0; lane < 8; lane++) enables[8 * lane +: 8] = {8{lane_enables[lane]}};
    return enables;
  endfunction

  // DRAM contents, with stuck bits applied on read
  class iecc_memory;
    burst_t contents [addr_t];
    burst_t stuck_mask [addr_t];
    burst_t stuck_value [addr_t];

    function burst_t read(addr_t address);
      burst_t value = '0;
      if (contents.exists(address)) value = contents[address];
      if (stuck_mask.exists(address))
        value = (value & ~stuck_mask[address]) | (stuck_value[address] & stuck_mask[address]);
      return value;
    endfunction

    function void write(addr_t address, burst_t data, logic [63:0] enables);
      burst_t value = '0;
      if (contents.exists(address)) value = contents[address];
      for (int b = 0; b < 64; b++)
        if (enables[b]) value[8 * b +: 8] = data[8 * b +: 8];
      contents[address] = value;
    endfunction

    function void flip(addr_t address, burst_t bits);
      burst_t value = '0;
      if (contents.exists(address)) value = contents[address];
      contents[address] = value ^ bits;
    endfunction

    function void stick(addr_t address, int position, bit value);
      burst_t mask = '0;
      burst_t level = '0;
      if (stuck_mask.exists(address)) mask = stuck_mask[address];
      if (stuck_value.exists(address)) level = stuck_value[address];
      mask[position] = 1'b1;
      level[position] = value;
      stuck_mask[address] = mask;
      stuck_value[address] = level;
    endfunction

    function void erase();
      contents.delete();
      stuck_mask.delete();
      stuck_value.delete();
    endfunction
  endclass

  typedef struct packed {
    logic [27:0] address;
    logic        beat;
    logic [7:0]  lanes;
    logic [31:0] syndrome;
    logic        not_counted;
    logic        optional;
  } log_entry_t;

  // decoded burst at one physical place
  class burst_outcome;
    addr_t      physical;
    burst_t     data;
    logic [7:0] error;          // beat 1 in [7:4]
    logic [15:0] lanes;         // beat 1 in [15:8]
    logic [63:0] syndrome;
    bit         any_error;
    burst_t     raw;
    logic [63:0] raw_check;
  endclass

  class read_expect;
    addr_t        logical;
    bit           table_hit;
    burst_outcome candidates [$];
    int           serial;
  endclass

  class iecc_model;

    // registers
    bit          enable;
    bit          auto_retire;
    addr_t       check_base;
    row_t        spare_base;
    logic [9:0]  threshold;
    logic [6:0]  irq_status;
    logic [6:0]  irq_may;
    logic [6:0]  irq_enable;
    logic [7:0]  next_spare;
    bit          exhausted;
    row_t        retire_row;
    logic [25:0] refused_row;
    logic [25:0] refused_may [$];
    logic [7:0]  table_index;
    bit          sweep_done;

    // indirection table
    bit          table_valid [TABLE_SETS][TABLE_WAYS];
    logic [16:0] table_tag [TABLE_SETS][TABLE_WAYS];
    logic [7:0]  table_spare [TABLE_SETS][TABLE_WAYS];
    logic [1:0]  table_state [TABLE_SETS][TABLE_WAYS];

    // copies the model has started and not yet seen finish
    row_t        copy_active [$];
    row_t        copy_spare [$];

    // error counter cache
    bit          counter_valid [COUNTER_SETS][COUNTER_WAYS];
    logic [16:0] counter_tag [COUNTER_SETS][COUNTER_WAYS];
    int          counter_count [COUNTER_SETS][COUNTER_WAYS];

    row_t        queue [$];

    log_entry_t  log_entries [$];
    int          log_lost;
    bit          log_uncertain;

    // expected DRAM image of the data region, and the check word of every burst
    iecc_memory  image;
    logic [63:0] check [addr_t];

    // rows whose original place is no longer kept up to date
    bit          retired_original [row_t];

    int          read_serial;
    int          errors;

    function new();
      image = new();
      reset_core();
    endfunction

    function void note(string text);
      $display("%0t MODEL %s", $time, text);
    endfunction

    // core reset clears everything but DRAM
    function void reset_core();
      enable = 0;
      auto_retire = 0;
      check_base = '0;
      spare_base = '0;
      threshold = '0;
      irq_status = '0;
      irq_may = '0;
      irq_enable = '0;
      next_spare = '0;
      exhausted = 0;
      retire_row = '0;
      refused_row = '0;
      refused_may.delete();
      table_index = '0;
      sweep_done = 0;
      for (int s = 0; s < TABLE_SETS; s++)
        for (int w = 0; w < TABLE_WAYS; w++) begin
          table_valid[s][w] = 0;
          table_tag[s][w] = '0;
          table_spare[s][w] = '0;
          table_state[s][w] = '0;
        end
      for (int s = 0; s < COUNTER_SETS; s++)
        for (int w = 0; w < COUNTER_WAYS; w++) begin
          counter_valid[s][w] = 0;
          counter_tag[s][w] = '0;
          counter_count[s][w] = 0;
        end
      copy_active.delete();
      copy_spare.delete();
      queue.delete();
      log_entries.delete();
      log_lost = 0;
      log_uncertain = 0;
      read_serial = 0;
    endfunction

    // DRAM image

    function logic [63:0] check_of(addr_t physical);
      if (check.exists(physical)) return check[physical];
      return '0;
    endfunction

    function void preload(addr_t physical, burst_t data);
      image.write(physical, data, '1);
      check[physical] = check_word(data);
    endfunction

    function burst_t carve_out_line(logic [24:0] line);
      burst_t value;
      for (int w = 0; w < 8; w++) value[64 * w +: 64] = check_of({line, 3'(w)});
      return value;
    endfunction

    function void write_physical(addr_t physical, burst_t data, logic [7:0] lane_enables);
      logic [63:0] word = check_of(physical);
      logic [63:0] fresh = check_word(data);
      image.write(physical, data, byte_enables(lane_enables));
      for (int b = 0; b < 8; b++)
        if (lane_enables[b]) word[8 * b +: 8] = fresh[8 * b +: 8];
      check[physical] = word;
    endfunction

    function burst_outcome decode_physical(addr_t physical);
      burst_outcome outcome = new();
      burst_t raw = image.read(physical);
      logic [63:0] stored = check_of(physical);
      outcome.physical = physical;
      outcome.raw = raw;
      outcome.raw_check = stored;
      outcome.error = '0;
      outcome.lanes = '0;
      outcome.syndrome = '0;
      outcome.any_error = 0;
      for (int beat = 0; beat < 2; beat++)
        for (int lane = 0; lane < 4; lane++) begin
          logic [63:0] fixed;
          logic [1:0] result;
          logic [7:0] syndrome;
          decode_lane(raw[256 * beat + 64 * lane +: 64], stored[8 * (4 * beat + lane) +: 8],
                      fixed, result, syndrome);
          outcome.data[256 * beat + 64 * lane +: 64] = fixed;
          outcome.lanes[8 * beat + 2 * lane +: 2] = result;
          outcome.syndrome[8 * (4 * beat + lane) +: 8] = syndrome;
          outcome.error[4 * beat + lane] = (result == LANE_UNCORRECTABLE);
          if (result != LANE_CLEAN) outcome.any_error = 1;
        end
      return outcome;
    endfunction

    // indirection

    function int table_way(row_t row);
      for (int w = 0; w < TABLE_WAYS; w++)
        if (table_valid[set_of_row(row)][w] && table_tag[set_of_row(row)][w] == tag_of_row(row)) return w;
      return -1;
    endfunction

    function bit copying(row_t row);
      foreach (copy_active[i]) if (copy_active[i] == row) return 1;
      return 0;
    endfunction

    // physical places of a burst: one, or two while its row is being copied
    function void places(addr_t logical, output addr_t physical [$], output bit hit);
      row_t row = row_of(logical);
      int way = table_way(row);
      physical.delete();
      hit = (way >= 0);
      if (way >= 0 && table_state[set_of_row(row)][way] == STATE_RETIRED) begin
        physical.push_back(row_address(spare_row(spare_base, table_spare[set_of_row(row)][way]), burst_in_row(logical)));
      end else if (way >= 0 && copying(row)) begin
        physical.push_back(logical);
        physical.push_back(row_address(spare_row(spare_base, table_spare[set_of_row(row)][way]), burst_in_row(logical)));
      end else begin
        physical.push_back(logical);
      end
    endfunction

    // scheduler requests, in acceptance order

    function read_expect accept_read(addr_t logical);
      read_expect expect_read = new();
      addr_t physical [$];
      bit hit;
      places(logical, physical, hit);
      expect_read.logical = logical;
      expect_read.table_hit = hit;
      expect_read.serial = read_serial++;
      foreach (physical[i]) expect_read.candidates.push_back(decode_physical(physical[i]));
      return expect_read;
    endfunction

    function void accept_write(addr_t logical, burst_t data, logic [7:0] lane_enables);
      addr_t physical [$];
      bit hit;
      places(logical, physical, hit);
      foreach (physical[i]) write_physical(physical[i], data, lane_enables);
    endfunction

    // log, interrupts and counting once the read data has been seen
    function void add_log(burst_outcome outcome, bit not_counted, bit optional);
      for (int beat = 0; beat < 2; beat++) begin
        log_entry_t entry;
        if (outcome.lanes[8 * beat +: 8] == '0) continue;
        entry.address = outcome.physical;
        entry.beat = beat[0];
        entry.lanes = outcome.lanes[8 * beat +: 8];
        entry.syndrome = outcome.syndrome[32 * beat +: 32];
        entry.not_counted = not_counted;
        entry.optional = optional;
        for (int lane = 0; lane < 4; lane++) begin
          if (entry.lanes[2 * lane +: 2] == LANE_CORRECTED) begin
            if (optional) irq_may[IRQ_CORRECTED] = 1; else irq_status[IRQ_CORRECTED] = 1;
          end
          if (entry.lanes[2 * lane +: 2] == LANE_UNCORRECTABLE) begin
            if (optional) irq_may[IRQ_UNCORRECTABLE] = 1; else irq_status[IRQ_UNCORRECTABLE] = 1;
          end
        end
        if (optional) begin
          log_uncertain = 1;
          log_entries.push_back(entry);
        end else if (held_mandatory() >= LOG_DEPTH) begin
          if (log_lost < 255) log_lost++;
          irq_status[IRQ_LOG_OVERFLOW] = 1;
        end else begin
          log_entries.push_back(entry);
        end
      end
    endfunction

    function int held_mandatory();
      int count = 0;
      foreach (log_entries[i]) if (!log_entries[i].optional) count++;
      return count;
    endfunction

    function void complete_read(read_expect expect_read, int chosen);
      burst_outcome outcome;
      if (expect_read.candidates.size() > 1) begin
        // the two places can differ in their logs while returning the same data
        foreach (expect_read.candidates[i]) add_log(expect_read.candidates[i], expect_read.table_hit, 1);
        return;
      end
      outcome = expect_read.candidates[0];
      add_log(outcome, expect_read.table_hit, 0);
      if (outcome.any_error && !expect_read.table_hit) count_error(row_of(expect_read.logical));
    endfunction

    function void count_error(row_t row);
      logic [5:0] set = set_of_row(row);
      int way = -1;
      for (int w = 0; w < COUNTER_WAYS; w++)
        if (counter_valid[set][w] && counter_tag[set][w] == tag_of_row(row)) way = w;
      if (way < 0) begin
        if (!counter_valid[set][0]) way = 0;
        else if (!counter_valid[set][1]) way = 1;
        else way = (counter_count[set][1] < counter_count[set][0]) ? 1 : 0;
        counter_valid[set][way] = 1;
        counter_tag[set][way] = tag_of_row(row);
        counter_count[set][way] = 1;
      end else if (counter_count[set][way] < 1023) begin
        counter_count[set][way]++;
      end
      if (auto_retire && counter_count[set][way] >= int'(threshold)) begin
        if (offer(row)) counter_valid[set][way] = 0;
      end
    endfunction

    // retirement queue and copy engine

    function bit offer(row_t row);
      foreach (queue[i]) if (queue[i] == row) return 0;
      if (queue.size() >= QUEUE_DEPTH) begin
        note($sformatf("row %h offered to a full queue", row));
        irq_status[IRQ_QUEUE_FULL] = 1;
        return 0;
      end
      queue.push_back(row);
      run_engine();
      return 1;
    endfunction

    function void refuse(row_t row, logic [1:0] reason);
      irq_status[IRQ_REFUSED] = 1;
      refused_row = {reason, 1'b0, row};
      note($sformatf("row %h refused, reason %0d", row, reason));
    endfunction

    function void run_engine();
      while (copy_active.size() == 0 && queue.size() > 0) begin
        row_t row = queue.pop_front();
        logic [5:0] set = set_of_row(row);
        int free_way = -1;
        if (exhausted) begin
          refuse(row, REFUSED_POOL);
          continue;
        end
        if (table_way(row) >= 0) begin
          refuse(row, REFUSED_DUPLICATE);
          continue;
        end
        if (row[22:8] == spare_base[22:8]) begin
          refuse(row, REFUSED_SPARE);
          continue;
        end
        for (int w = TABLE_WAYS - 1; w >= 0; w--) if (!table_valid[set][w]) free_way = w;
        if (free_way < 0) begin
          refuse(row, REFUSED_SET_FULL);
          continue;
        end
        start_copy(row, set, free_way);
      end
    endfunction

    function void start_copy(row_t row, logic [5:0] set, int way);
      row_t spare = spare_row(spare_base, next_spare);
      note($sformatf("copy of row %h to spare %0d (row %h)", row, next_spare, spare));
      table_valid[set][way] = 1;
      table_tag[set][way] = tag_of_row(row);
      table_spare[set][way] = next_spare;
      table_state[set][way] = STATE_COPYING;
      copy_active.push_back(row);
      copy_spare.push_back(spare);
      if (next_spare == 8'hFF) exhausted = 1;
      next_spare = next_spare + 1;
      // the copy reads every burst, corrects it, and writes it whole to the spare
      for (int k = 0; k < 32; k++) begin
        burst_outcome outcome = decode_physical(row_address(row, 5'(k)));
        burst_t data = outcome.data;
        logic [63:0] word = check_word(outcome.data);
        for (int b = 0; b < 8; b++)
          if (outcome.error[b]) word[8 * b +: 8] = outcome.raw_check[8 * b +: 8];
        image.write(row_address(spare, 5'(k)), data, '1);
        check[row_address(spare, 5'(k))] = word;
        add_log(outcome, 1, 0);
      end
    endfunction

    // called when the last copy write of the active copy is seen on the PHY side
    function void finish_copy();
      row_t row;
      int way;
      if (copy_active.size() == 0) return;
      row = copy_active.pop_front();
      void'(copy_spare.pop_front());
      way = table_way(row);
      if (way >= 0) table_state[set_of_row(row)][way] = STATE_RETIRED;
      retired_original[row] = 1;
      irq_status[IRQ_COPY_DONE] = 1;
      note($sformatf("copy of row %h done", row));
      run_engine();
    endfunction

    function bit active_spare(output row_t spare);
      if (copy_spare.size() == 0) return 0;
      spare = copy_spare[0];
      return 1;
    endfunction

    // registers

    function void write_register(logic [7:0] word, logic [31:0] value);
      case (word)
        REG_CTRL: begin
          enable = value[0];
          auto_retire = value[1];
        end
        REG_CHECK_BASE: check_base = value[27:0];
        REG_SPARE_BASE: spare_base = {value[22:8], 8'h00};
        REG_THRESHOLD: threshold = value[9:0];
        REG_IRQ_STATUS: begin
          irq_status = irq_status & ~value[6:0];
          irq_may = irq_may & ~value[6:0];
        end
        REG_IRQ_ENABLE: irq_enable = value[6:0];
        REG_NEXT_SPARE: begin
          next_spare = value[7:0];
          exhausted = value[8];
        end
        REG_RETIRE_ROW: begin
          retire_row = value[22:0];
          void'(offer(value[22:0]));
        end
        REG_TABLE_INDEX: table_index = value[7:0];
        REG_TABLE_DATA: begin
          logic [5:0] set = table_index[5:0];
          int way = table_index[7:6];
          table_valid[set][way] = value[27];
          table_tag[set][way] = value[26:10];
          table_spare[set][way] = value[9:2];
          table_state[set][way] = value[1:0];
        end
        REG_LOG_POP: pop_log();
        default: ;
      endcase
    endfunction

    function void pop_log();
      if (log_entries.size() > 0) void'(log_entries.pop_front());
      if (log_entries.size() == 0) log_lost = 0;
    endfunction

    // expected read value; bits set in uncertain may take either value
    function void read_register(logic [7:0] word, output logic [31:0] value, output logic [31:0] uncertain,
                                output bit error);
      value = '0;
      uncertain = '0;
      error = !is_mapped(word);
      case (word)
        REG_CTRL: value = {29'd0, 1'b0, auto_retire, enable};
        REG_STATUS: begin
          value[0] = sweep_done;
          value[7] = exhausted;
          uncertain[6:1] = '1;
        end
        REG_CHECK_BASE: value = {4'd0, check_base};
        REG_SPARE_BASE: value = {9'd0, spare_base[22:8], 8'd0};
        REG_THRESHOLD: value = {22'd0, threshold};
        REG_IRQ_STATUS: begin
          value = {25'd0, irq_status};
          uncertain = {25'd0, irq_may & ~irq_status};
        end
        REG_IRQ_ENABLE: value = {25'd0, irq_enable};
        REG_NEXT_SPARE: begin
          value = {23'd0, exhausted, next_spare};
          if (exhausted) uncertain[7:0] = '1;
        end
        REG_RETIRE_ROW: value = {9'd0, retire_row};
        REG_REFUSED_ROW: value = {6'd0, refused_row};
        REG_TABLE_INDEX: value = {24'd0, table_index};
        REG_TABLE_DATA: begin
          logic [5:0] set = table_index[5:0];
          int way = table_index[7:6];
          value = {4'd0, table_valid[set][way], table_tag[set][way], table_spare[set][way], table_state[set][way]};
        end
        REG_LOG_STATUS: value = {16'd0, 8'(log_lost), 3'd0, 5'(log_entries.size())};
        default: ;
      endcase
    endfunction

    function bit irq_level();
      return |(irq_status & irq_enable);
    endfunction

  endclass

endpackage
