// tests, included in iecc_tb

// the number of check-cache lines, found at the ports: n consecutive lines read twice refill nothing on the
// second pass exactly when n is at most the cache's size
task automatic measure_check_lines(output int lines);
  int fills;
  lines = 0;
  keep_history = 1;
  for (int size = 32; size <= 128; size *= 2) begin
    int first = 'h3000 + 2 * size;
    for (int i = 0; i < size; i++) read_burst(line_address(first + i, 0));
    wait_quiet();
    command_history.delete();
    for (int i = 0; i < size; i++) read_burst(line_address(first + i, 0));
    wait_quiet();
    fills = 0;
    foreach (command_history[i])
      if (!command_history[i].write && in_carve_out(command_history[i].address)) fills++;
    $display("%0t %0d lines read twice: %0d fills on the second pass", $time, size, fills);
    if (fills != 0) break;
    lines = size;
  end
  command_history.delete();
  keep_history = 0;
  if (lines != 32 && lines != 64)
    fail($sformatf("the check cache holds %0d lines; 32 or 64 are accepted", lines));
endtask

// sustained hits, one beat per cycle each way
task automatic test_workload();
  addr_t read_base = 28'h001_0000;
  addr_t write_base;
  int lines;
  int stream;
  int read_start;
  int write_start;
  int window = 2000;
  real read_gbps;
  real write_gbps;

  configure_core();
  enable_core();
  phy_latency = 6;

  measure_check_lines(lines);
  $display("%0t check cache of %0d lines", $time, lines);
  if (lines == 0) return;

  // the read stream takes one way of every set and the write stream the other
  stream = 4 * lines;
  write_base = read_base + addr_t'(stream);
  for (int i = 0; i < stream; i++) preload_burst(read_base + addr_t'(i), random_burst());
  for (int i = 0; i < stream; i++) begin
    read_burst(read_base + addr_t'(i));
    write_burst(write_base + addr_t'(i), random_burst());
  end
  wait_quiet();

  for (int k = 0; k < 1600; k++) begin
    int i = k % stream;
    logic [7:0] lanes = (k % 4 == 1) ? 8'h3C : (k % 4 == 2) ? 8'hA5 : 8'hFF;
    read_burst(read_base + addr_t'(i));
    write_burst(write_base + addr_t'(i), random_burst(), lanes);
  end
  repeat (400) @(posedge clk);
  read_start = read_beats_seen;
  write_start = write_beats_sent;
  repeat (window) @(posedge clk);
  read_gbps = real'(read_beats_seen - read_start) * 32.0 / (real'(window) * period_ns);
  write_gbps = real'(write_beats_sent - write_start) * 32.0 / (real'(window) * period_ns);
  $display("%0t steady window of %0d cycles: %0d read beats, %0d write beats", $time, window,
           read_beats_seen - read_start, write_beats_sent - write_start);
  $display("FIGURE read_gbps %0.3f", read_gbps);
  $display("FIGURE write_gbps %0.3f", write_gbps);
  if (read_beats_seen - read_start < window || write_beats_sent - write_start < window)
    fail("sequential hits with partial writes do not run at one beat per cycle each way");
  wait_quiet();

  flush_cache();
  compare_dram();
  check_log(1);
  check_registers();
endtask

// request to command on a hit
task automatic test_latency();
  row_t remapped_row = 23'h00_0123;
  row_t spare = spare_row(SPARE_BASE_ROW, 8'd5);
  addr_t base = 28'h000_4000;
  int worst = 0;
  string names [4] = '{"read hit", "full write hit", "partial write hit", "read hit on a retired row"};

  configure_core();
  write_register(REG_TABLE_INDEX, {24'd0, 2'd0, set_of_row(remapped_row)});
  write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(remapped_row), 8'd5, STATE_RETIRED});
  enable_core();
  keep_history = 1;

  for (int i = 0; i < 8; i++) preload_burst(base + addr_t'(i), random_burst());
  read_burst(base);
  read_burst(row_address(remapped_row, 5'd0));
  wait_quiet();

  for (int kind = 0; kind < 4; kind++) begin
    request item;
    addr_t expected_address;
    int cycles = -1;
    wait_quiet();
    command_history.delete();
    case (kind)
      0: item = make_request(0, base + 28'd1, '0, '0, 0);
      1: item = make_request(1, base + 28'd2, random_burst(), 8'hFF, -1);
      2: item = make_request(1, base + 28'd3, random_burst(), 8'h96, -1);
      default: item = make_request(0, row_address(remapped_row, 5'd1), '0, '0, 0);
    endcase
    // write beats go ahead so that both are buffered
    if (item.write) item.hold_cycles = 8;
    queue_request(item);
    expected_address = (kind == 3) ? row_address(spare, 5'd1) : item.address;
    wait_quiet();
    foreach (command_history[i])
      if (cycles < 0 && command_history[i].address == expected_address && command_history[i].write == item.write)
        cycles = $rtoi((command_history[i].issued_at - item.accepted_at) / period_ns + 0.5);
    if (cycles < 0) begin
      fail($sformatf("%s: no command to %h", names[kind], expected_address));
    end else begin
      $display("%0t %s: %0d cycles from request to command", $time, names[kind], cycles);
      if (cycles > worst) worst = cycles;
      if (cycles > 5) fail($sformatf("%s takes %0d cycles from request to command, the limit is 5", names[kind], cycles));
    end
  end
  $display("FIGURE remap_latency_cycles %0d", worst);

  flush_cache();
  compare_dram();
  check_registers();
endtask

// misses, write-backs, set conflicts and capacity
task automatic test_misses();
  int fills [int];
  addr_t cold_base = 28'h000_2000;

  configure_core();
  enable_core();
  phy_gap_percent = 15;
  phy_latency = 9;
  keep_history = 1;

  // cold sequential streams allocate each line once
  for (int i = 0; i < 64; i++) preload_burst(cold_base + addr_t'(i), random_burst());
  for (int i = 0; i < 64; i++) read_burst(cold_base + addr_t'(i));
  for (int i = 0; i < 64; i++) write_burst(cold_base + 28'h40 + addr_t'(i), random_burst(), (i % 3 == 0) ? 8'h0F : 8'hFF);
  wait_quiet();
  foreach (command_history[i]) begin
    int number = int'(command_history[i].address - CHECK_BASE_VALUE);
    if (command_history[i].write || !in_carve_out(command_history[i].address)) continue;
    if (fills.exists(number)) fills[number] = fills[number] + 1;
    else fills[number] = 1;
  end
  for (int line = 0; line < 16; line++) begin
    int number = int'(line_of(cold_base)) + line;
    int count = 0;
    if (fills.exists(number)) count = fills[number];
    if (count != 1) fail($sformatf("cold stream: check line %h filled %0d times", number, count));
  end
  for (int i = 0; i < 64; i++) read_burst(cold_base + 28'h40 + addr_t'(i));
  wait_quiet();

  // a dirty line evicted and read back at once; in the last four sets the writes settle first, so that the
  // dirty line is the only victim the two conflicting reads can take
  for (int set = 0; set < 8; set++) begin
    int x = 'h500 + set;
    command_history.delete();
    write_burst(line_address(x, 1), random_burst(), (set % 2 == 1) ? 8'h5A : 8'hFF);
    if (set % 4 >= 2) write_burst(line_address(x, 6), random_burst());
    if (set >= 4) wait_quiet();
    read_burst(line_address(x + 32, 0));
    read_burst(line_address(x + 64, 0));
    read_burst(line_address(x, 1));
    if (set % 4 >= 2) read_burst(line_address(x, 6));
    wait_quiet();
    begin
      addr_t check_line = check_address(CHECK_BASE_VALUE, 25'(x));
      int write_back = -1;
      int fill_count = 0;
      foreach (command_history[i]) begin
        if (command_history[i].address != check_line) continue;
        if (command_history[i].write && write_back < 0) write_back = i;
        if (!command_history[i].write) begin
          fill_count++;
          if (fill_count == 2 && (write_back < 0 || i < write_back))
            fail($sformatf("check line %h filled again before its write-back", x));
        end
      end
      // without the settling wait the line can still be pinned by its updates when the second read looks up,
      // and then the other line is evicted and this one stays cached
      if (set < 4 && write_back < 0 && fill_count == 1)
        $display("%0t check line %h stayed cached through the conflicting reads", $time, x);
      else if (write_back < 0 || fill_count != 2)
        fail($sformatf("check line %h: %0d fills and %s write-back, expected fill, write-back, fill", x, fill_count,
                       write_back < 0 ? "no" : "a"));
    end
  end

  // both ways pinned by misses, then a third line and updates to the pinned ones
  for (int set = 0; set < 4; set++) begin
    int p = 'h600 + 8 + set;
    int q = p + 32;
    int t = p + 64;
    read_burst(line_address(p, 0));
    read_burst(line_address(q, 0));
    write_burst(line_address(t, 0), random_burst());
    write_burst(line_address(p, 1), random_burst(), 8'h0F);
    write_burst(line_address(q, 2), random_burst());
    read_burst(line_address(p, 1));
    read_burst(line_address(t, 0));
    write_burst(line_address(t, 3), random_burst(), 8'hC3);
    read_burst(line_address(q, 2));
    read_burst(line_address(t, 3));
  end
  wait_quiet();

  // sixteen reads of one line wait behind a slow fill of the other way of its set, and a third line of the set
  // misses meanwhile: the line with reads still to capture must stay cached; a second round pins the other way
  begin
    int first = 'h583;
    int other = 'h584;
    int clean = first + 5120;
    int lines [5] = '{first, first + 1024, first + 2048, first + 3072, first + 4096};
    foreach (lines[i])
      for (int k = 0; k < 8; k++) preload_burst(line_address(lines[i], k), random_burst());
    for (int k = 0; k < 8; k++) begin
      preload_burst(line_address(other, k), random_burst());
      preload_burst(line_address(clean, k), random_burst());
    end
    // both ways clean, so that no write-back breaks up the reads below
    read_burst(line_address(clean, 0));
    wait_quiet();
    read_burst(line_address(lines[0], 0));
    read_burst(line_address(other, 0));
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      int pinned = lines[2 * round];
      int slow = lines[2 * round + 1];
      int third = lines[2 * round + 2];
      addr_t pinned_line = check_address(CHECK_BASE_VALUE, 25'(pinned));
      int mark;
      read_burst(line_address(pinned, 7));
      wait_quiet();
      mark = command_history.size();
      slow_read_address = check_address(CHECK_BASE_VALUE, 25'(slow));
      slow_read_cycles = 200;
      read_burst(line_address(slow, 0));
      for (int k = 0; k < 16; k++) read_burst(line_address(pinned, k % 8));
      read_burst(line_address(other, 1));
      read_burst(line_address(third, 0));
      for (int k = 0; k < 4; k++) read_burst(line_address(pinned, 2 * k));
      wait_quiet();
      if (count_commands(0, pinned_line, mark) != 0)
        fail($sformatf("check line %h was evicted while sixteen of its reads waited to capture", pinned));
      if (count_commands(0, check_address(CHECK_BASE_VALUE, 25'(third)), mark) != 1)
        fail($sformatf("check line %h was not filled once after its miss", third));
    end
  end

  // three times the cache
  for (int k = 0; k < 700; k++) begin
    addr_t address = line_address('h1000 + random_below(192), random_below(8));
    if (chance(50)) read_burst(address);
    else write_burst(address, random_burst(), chance(33) ? 8'(random32() | 1) : 8'hFF);
  end
  wait_quiet();
  keep_history = 0;

  flush_cache();
  compare_dram();
  check_log(1);
  check_registers();

  // flushes in mid-traffic
  flush_behind_waiting_miss();
  flush_behind_late_lookup();
  flush_with_commands_held();
  flush_cache();
  compare_dram();
  check_registers();
endtask

// a same-parity stream in its steady state moves two thirds of a beat per cycle each way
task automatic check_same_parity_rate(string stream);
  int window = 600;
  int read_start;
  int write_start;
  real read_rate;
  real write_rate;

  repeat (300) @(posedge clk);
  read_start = read_beats_seen;
  write_start = write_beats_sent;
  repeat (window) @(posedge clk);
  read_rate = real'(read_beats_seen - read_start) / real'(window);
  write_rate = real'(write_beats_sent - write_start) / real'(window);
  $display("%0t %s: %0.3f read and %0.3f write beats per cycle", $time, stream, read_rate, write_rate);
  if (read_rate < 0.62 || write_rate < 0.62)
    fail($sformatf("%s run below two thirds of full rate", stream));
endtask

// requests that meet on one burst, beat timing, and same-parity partial writes
task automatic test_hazards();
  addr_t base = line_address('h300, 0);

  configure_core();
  enable_core();
  phy_latency = 7;

  for (int i = 0; i < 128; i++) preload_burst(base + addr_t'(i), random_burst());
  for (int i = 0; i < 128; i++) read_burst(base + addr_t'(i));
  wait_quiet();

  // write then read of one burst, with the write data late
  for (int k = 0; k < 12; k++) begin
    addr_t address = base + addr_t'(5 * k);
    write_burst(address, random_burst(), (k % 3 == 0) ? 8'h3C : 8'hFF, 10 + k % 4);
    read_burst(address);
  end
  wait_quiet();
  for (int k = 0; k < 6; k++) begin
    addr_t address = base + addr_t'(64 + 3 * k);
    write_burst(address, random_burst(), 8'hFF, 20);
    read_burst(address);
    write_burst(address, random_burst(), 8'h81, 2);
    read_burst(address);
  end
  wait_quiet();

  // writes with late data hold every update entry, and a read of each burst waits for its own write
  for (int pass = 0; pass < 2; pass++) begin
    for (int k = 0; k < 8; k++) write_burst(base + addr_t'(8 * k + 1 + pass), random_burst(), 8'hFF, 40);
    for (int k = 0; k < 8; k++) read_burst(base + addr_t'(8 * (pass == 0 ? k : 7 - k) + 1 + pass));
    wait_quiet();
  end

  // read then write of one burst
  for (int k = 0; k < 12; k++) begin
    addr_t address = base + addr_t'(2 + 7 * k);
    read_burst(address);
    write_burst(address, random_burst(), (k % 2 == 0) ? 8'hF0 : 8'hFF);
  end
  wait_quiet();

  // write beats well ahead of their requests, then after them
  for (int k = 0; k < 8; k++) begin
    request item = make_request(1, base + addr_t'(90 + k), random_burst(), 8'hFF, -1);
    item.hold_cycles = 12;
    queue_request(item);
  end
  for (int k = 0; k < 8; k++) write_burst(base + addr_t'(100 + k), random_burst(), 8'h6F, k % 4);
  for (int k = 0; k < 8; k++) begin
    read_burst(base + addr_t'(90 + k));
    read_burst(base + addr_t'(100 + k));
  end
  wait_quiet();

  // read, then write of the same burst in the next cycle, with phy_cmd stalled around them: the read returns the
  // old data, a read after them the new; a hit and a miss, write data early and late, short and long stalls, and
  // with three reads ahead that fill the command path, so that the read waits before its capture
  keep_history = 1;
  for (int variant = 0; variant < 16; variant++) begin
    bit cold = variant % 8 >= 4;
    bit late = variant % 2 == 1;
    int stall = (variant / 2) % 2 == 1 ? 40 : 6;
    addr_t address = cold ? line_address('h380 + variant, variant % 8) : base + addr_t'(110 + variant);
    addr_t check_line = check_address(CHECK_BASE_VALUE, line_of(address));
    request first;
    request second;
    int waited = 0;
    int fills = 0;
    if (!cold) read_burst(address);
    wait_quiet();
    command_history.delete();
    phy_cmd_hold = 1;
    if (variant >= 8)
      for (int k = 0; k < 3; k++) read_burst(base + addr_t'(40 + 8 * k));
    first = make_request(0, address, '0, '0, 0);
    second = make_request(1, address, random_burst(), (variant % 3 == 0) ? 8'h96 : 8'hFF, late ? 12 : -1);
    queue_request(first);
    queue_request(second);
    while (!second.accepted && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    repeat (stall) @(posedge clk);
    phy_cmd_hold = 0;
    read_burst(address);
    wait_quiet();
    if (!second.accepted || second.accepted_cycle != first.accepted_cycle + 1)
      fail($sformatf("read and write of %h were not accepted in consecutive cycles (%0d and %0d)", address,
                     first.accepted_cycle, second.accepted_cycle));
    foreach (command_history[i])
      if (!command_history[i].write && command_history[i].address == check_line) fills++;
    if (fills != (cold ? 1 : 0))
      fail($sformatf("read, then write of %h: %0d fills of its check line, expected a %s", address, fills,
                     cold ? "miss" : "hit"));
  end
  keep_history = 0;

  // partial writes and reads that all share address bit 0
  for (int k = 0; k < 700; k++) begin
    read_burst(base + addr_t'(2 * (k % 32)));
    write_burst(base + addr_t'(64 + 2 * (k % 32)), random_burst(), 8'h3C);
  end
  check_same_parity_rate("same-parity partial writes");
  wait_quiet();

  // the same stream reading back its own writes three and five writes behind, far enough that no read waits for
  // the check bytes of its burst's write, so the rate must stay at two thirds
  for (int behind = 3; behind <= 5; behind += 2) begin
    for (int k = 0; k < 700; k++) begin
      write_burst(base + addr_t'(2 * (k % 32)), random_burst(), 8'h3C);
      read_burst(base + addr_t'(2 * ((k + 32 - behind) % 32)));
    end
    check_same_parity_rate($sformatf("same-parity partial writes read back %0d writes later", behind));
    wait_quiet();
  end

  write_beats_with_commands_held();

  flush_cache();
  compare_dram();
  check_log(1);
  check_registers();
endtask

// single and double bit errors, the log and the interrupt
task automatic test_errors();
  addr_t base = line_address('h700, 0);
  logic [31:0] status;

  configure_core(10'd1023, 7'h07);
  enable_core();
  phy_gap_percent = 10;

  for (int n = 0; n < 48; n++) preload_burst(base + addr_t'(n), random_burst());

  // one corrected lane per burst: every lane, both beats, both column weights, check bits
  for (int n = 0; n < 16; n++) flip_data_bit(base + addr_t'(n), n % 2, (n / 2) % 4, (n * 11) % 56);
  for (int n = 16; n < 24; n++) flip_data_bit(base + addr_t'(n), n % 2, (n / 2) % 4, 56 + n - 16);
  for (int n = 24; n < 32; n++) flip_check_bit(base + addr_t'(n), (n - 24) % 2, ((n - 24) / 2) % 4, n - 24);

  // uncorrectable lanes, and beats with several lanes in error
  flip_data_bit(base + 28'd32, 0, 1, 3);
  flip_data_bit(base + 28'd32, 0, 1, 40);
  flip_data_bit(base + 28'd33, 1, 2, 10);
  flip_check_bit(base + 28'd33, 1, 2, 5);
  flip_check_bit(base + 28'd34, 0, 3, 0);
  flip_check_bit(base + 28'd34, 0, 3, 7);
  flip_data_bit(base + 28'd35, 1, 0, 60);
  flip_data_bit(base + 28'd35, 1, 0, 2);
  flip_data_bit(base + 28'd35, 1, 3, 33);
  flip_data_bit(base + 28'd35, 0, 1, 63);
  for (int lane = 0; lane < 4; lane++) begin
    flip_data_bit(base + 28'd36, lane % 2, lane, lane);
    flip_data_bit(base + 28'd36, lane % 2, lane, 57 + lane);
  end

  // sixteen corrected beats fill the log exactly
  for (int n = 0; n < 16; n++) read_burst(base + addr_t'(n));
  wait_quiet();
  check_irq();
  check_log(1);
  read_register(REG_IRQ_STATUS, status);
  if (status[0] !== 1'b1 || status[1] !== 1'b0) fail($sformatf("IRQ_STATUS %h after corrected errors only", status));
  if (reg_irq !== 1'b1) fail("reg_irq low with CORRECTED enabled and set");
  clear_irq(7'h7F);
  check_irq();

  // the rest overflow it
  for (int n = 16; n < 37; n++) read_burst(base + addr_t'(n));
  wait_quiet();
  check_irq();
  check_log(1);
  read_register(REG_IRQ_STATUS, status);
  if (status[2:0] !== 3'b111) fail($sformatf("IRQ_STATUS %h after overflowing the log", status));
  clear_irq(7'h07);
  check_irq();

  // a stuck bit shows only where the written value differs
  begin
    addr_t stuck = base + 28'd40;
    burst_t data = random_burst();
    stick_data_bit(stuck, 0, 2, 20, 1'b1);
    data[data_bit_position(0, 2, 20)] = 1'b0;
    write_burst(stuck, data);
    read_burst(stuck);
    data[data_bit_position(0, 2, 20)] = 1'b1;
    write_burst(stuck, data);
    read_burst(stuck);
    write_burst(stuck, random_burst(), 8'h0B);
    read_burst(stuck);
    read_burst(stuck);
  end

  // partial writes leave the other lanes' errors in place
  write_burst(base + 28'd5, random_burst(), 8'h01);
  read_burst(base + 28'd5);
  write_burst(base + 28'd32, random_burst(), 8'h02);
  read_burst(base + 28'd32);
  write_burst(base + 28'd33, random_burst(), 8'hFF);
  read_burst(base + 28'd33);
  read_burst(base + 28'd24);
  wait_quiet();
  check_log(1);
  check_irq();

  // every data and check position, in every lane of both beats
  begin
    addr_t sweep_base = line_address('h708, 0);
    for (int n = 0; n < 72; n++) begin
      preload_burst(sweep_base + addr_t'(n), random_burst());
      for (int beat = 0; beat < 2; beat++)
        for (int lane = 0; lane < 4; lane++)
          if (n < 64) flip_data_bit(sweep_base + addr_t'(n), beat, lane, n);
          else flip_check_bit(sweep_base + addr_t'(n), beat, lane, n - 64);
    end
    // eight bursts fill the log, so each group is checked before the next
    for (int n = 0; n < 72; n++) begin
      read_burst(sweep_base + addr_t'(n));
      if (n % 8 == 7) begin
        wait_quiet();
        check_log(1);
      end
    end
    check_irq();
    clear_irq(7'h07);
  end

  flush_cache();
  compare_dram();
  check_registers();
endtask

// retirement, copies with traffic, queue limits and refusals
task automatic test_retire();
  row_t worn = 23'h00_0201;
  row_t broken = 23'h00_0242;
  row_t busy = 23'h00_0454;
  row_t rows [5] = '{23'h00_048A, 23'h00_04CB, 23'h00_050C, 23'h00_054D, 23'h00_058E};
  addr_t filler = line_address('h1200, 0);
  logic [31:0] value;
  int retired;

  configure_core(10'd3);
  enable_core(1);
  phy_gap_percent = 10;

  // a worn row with a stuck bit in its last burst
  for (int k = 0; k < 32; k++) preload_burst(row_address(worn, 5'(k)), random_burst());
  begin
    burst_t data = dram.read(row_address(worn, 5'd31));
    stick_data_bit(row_address(worn, 5'd31), 0, 1, 9, ~data[data_bit_position(0, 1, 9)]);
  end
  for (int i = 0; i < 3; i++) read_burst(row_address(worn, 5'd31));
  wait_reads();

  // reads and writes of the row while it is copied; the stuck burst must not count again
  model.irq_may[IRQ_REFUSED] = 1;
  for (int k = 0; k < 240; k++) begin
    if (k % 30 == 0) read_burst(row_address(worn, 5'd31));
    else if (k % 4 == 1) read_burst(row_address(worn, 5'(random_below(31))));
    else if (k % 4 == 2) write_burst(row_address(worn, 5'(random_below(31))), random_burst(), chance(30) ? 8'h3C : 8'hFF);
    else write_burst(row_address(worn, 5'((k / 4) % 31)), random_burst());
  end
  wait_quiet(200);
  for (int k = 0; k < 32; k++) read_burst(row_address(worn, 5'(k)));
  wait_quiet();
  check_table_set(set_of_row(worn));
  read_register(REG_REFUSED_ROW, value);
  if (value != 0 && value != {6'd0, REFUSED_DUPLICATE, 1'b0, worn})
    fail($sformatf("REFUSED_ROW %h after the worn row's copy", value));
  model.refused_row = value[25:0];
  check_register(REG_NEXT_SPARE);
  check_log(0, 1);
  check_irq();
  clear_irq(7'h7F);

  // an uncorrectable burst is copied raw
  for (int k = 0; k < 32; k++) preload_burst(row_address(broken, 5'(k)), random_burst());
  flip_data_bit(row_address(broken, 5'd5), 0, 2, 3);
  flip_data_bit(row_address(broken, 5'd5), 0, 2, 44);
  flip_data_bit(row_address(broken, 5'd9), 1, 0, 7);
  write_register(REG_RETIRE_ROW, {9'd0, broken});
  wait_quiet(200);
  read_burst(row_address(broken, 5'd5));
  read_burst(row_address(broken, 5'd9));
  read_burst(row_address(broken, 5'd10));
  wait_quiet();
  check_table_set(set_of_row(broken));
  check_log(0, 1);
  check_irq();
  clear_irq(7'h7F);

  // five rows cross the threshold while a copy is running and the queue holds four
  write_register(REG_THRESHOLD, 32'd1);
  for (int r = 0; r < 5; r++) begin
    for (int k = 0; k < 32; k++) preload_burst(row_address(rows[r], 5'(k)), random_burst());
    flip_data_bit(row_address(rows[r], 5'd3), r % 2, r % 4, 17 + r);
  end
  for (int i = 0; i < 64; i++) read_burst(filler + addr_t'(i));
  wait_quiet();
  write_register(REG_RETIRE_ROW, {9'd0, busy});
  for (int k = 0; k < 500; k++) begin
    if (k % 6 == 5 && k < 30) read_burst(row_address(rows[k / 6], 5'd3));
    else read_burst(filler + addr_t'(k % 64));
  end
  wait_reads();
  read_register(REG_IRQ_STATUS, value);
  if (!value[IRQ_QUEUE_FULL]) fail("five rows over threshold during a copy never found the queue full");
  model.irq_may[IRQ_QUEUE_FULL] = 1;
  wait_quiet(300);
  // rows turned away are offered again at their next error
  for (int pass = 0; pass < 2; pass++) begin
    for (int r = 0; r < 5; r++) read_burst(row_address(rows[r], 5'd3));
    wait_quiet(300);
  end
  retired = 0;
  for (int r = 0; r < 5; r++) begin
    for (int way = 0; way < TABLE_WAYS; way++) begin
      read_table_entry(set_of_row(rows[r]), way, value);
      if (value[27] && value[26:10] == tag_of_row(rows[r]) && value[1:0] == STATE_RETIRED) retired++;
    end
    check_table_set(set_of_row(rows[r]));
  end
  if (retired != 5) fail($sformatf("%0d of the five rows over threshold were retired", retired));
  check_table_set(set_of_row(busy));
  check_register(REG_NEXT_SPARE);
  check_log(0, 1);
  check_irq();
  clear_irq(7'h7F);
  model.irq_may = '0;

  // a row retired through TABLE_DATA while its own check line is dirty in the cache: its bursts and their check
  // bytes live in the spare from then on, and its old line is written back unchanged
  begin
    row_t moved = 23'h00_06D7;
    logic [7:0] index = 8'hA0;
    row_t spare = spare_row(SPARE_BASE_ROW, index);
    int fills;
    int mark;
    for (int k = 0; k < 32; k++) begin
      preload_burst(row_address(moved, 5'(k)), random_burst());
      preload_burst(row_address(spare, 5'(k)), random_burst());
    end
    write_burst(row_address(moved, 5'd0), random_burst(), 8'h3C);
    write_burst(row_address(moved, 5'd1), random_burst());
    read_burst(row_address(moved, 5'd2));
    wait_quiet();
    keep_history = 1;
    command_history.delete();
    write_register(REG_TABLE_INDEX, {24'd0, 2'd1, set_of_row(moved)});
    write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(moved), index, STATE_RETIRED});
    write_burst(row_address(moved, 5'd0), random_burst());
    write_burst(row_address(moved, 5'd5), random_burst(), 8'h0F);
    read_burst(row_address(moved, 5'd0));
    read_burst(row_address(moved, 5'd1));
    read_burst(row_address(moved, 5'd5));
    wait_quiet();
    evict_line(line_of(row_address(moved, 5'd0)));
    evict_line(line_of(row_address(spare, 5'd0)));
    mark = command_history.size();
    for (int k = 0; k < 8; k++) read_burst(row_address(moved, 5'(k)));
    read_burst(row_address(moved, 5'd13));
    read_burst(row_address(moved, 5'd31));
    wait_quiet();
    fills = count_commands(0, check_address(CHECK_BASE_VALUE, line_of(row_address(spare, 5'd0))), mark);
    if (fills != 1) fail($sformatf("spare line of a loaded row filled %0d times after its eviction", fills));
    if (commands_to_row(moved) != 0) fail("a command reached a row retired through TABLE_DATA");
    keep_history = 0;
    flush_cache();
    compare_dram();
    check_log(1);

    // the spare's line misses behind two dirty lines of its set, so its fill waits for a write-back while
    // partial writes and reads of one burst queue on it
    for (int pass = 0; pass < 2; pass++) begin
      int line = int'(line_of(row_address(spare, 5'(8 * pass))));
      write_burst(line_address(line + 1024, 1), random_burst());
      write_burst(line_address(line + 2048, 2), random_burst());
      wait_quiet();
      write_burst(row_address(moved, 5'(8 * pass)), random_burst());
      read_burst(row_address(moved, 5'(8 * pass + 1)));
      read_burst(row_address(moved, 5'(8 * pass)));
      write_burst(row_address(moved, 5'(8 * pass + 5)), random_burst(), 8'h3C);
      read_burst(row_address(moved, 5'(8 * pass + 6)));
      read_burst(row_address(moved, 5'(8 * pass + 5)));
      wait_quiet();
    end
    flush_cache();
    compare_dram();
    check_log(1);
  end

  // the same through a copy, with the row's line dirty before and written during the copy
  begin
    row_t copied = 23'h00_0718;
    addr_t physical [$];
    bit hit;
    int fills;
    int mark;
    int waited = 0;
    for (int k = 0; k < 32; k++) preload_burst(row_address(copied, 5'(k)), random_burst());
    write_burst(row_address(copied, 5'd0), random_burst(), 8'hC3);
    write_burst(row_address(copied, 5'd6), random_burst());
    wait_quiet();
    write_register(REG_RETIRE_ROW, {9'd0, copied});
    write_burst(row_address(copied, 5'd0), random_burst());
    write_burst(row_address(copied, 5'd3), random_burst(), 8'h5A);
    while (model.copy_active.size() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet(200);
    model.places(row_address(copied, 5'd0), physical, hit);
    keep_history = 1;
    command_history.delete();
    write_burst(row_address(copied, 5'd0), random_burst(), 8'h0F);
    write_burst(row_address(copied, 5'd7), random_burst());
    read_burst(row_address(copied, 5'd0));
    wait_quiet();
    evict_line(line_of(row_address(copied, 5'd0)));
    evict_line(line_of(physical[0]));
    mark = command_history.size();
    for (int k = 0; k < 8; k++) read_burst(row_address(copied, 5'(k)));
    read_burst(row_address(copied, 5'd20));
    read_burst(row_address(copied, 5'd31));
    wait_quiet();
    fills = count_commands(0, check_address(CHECK_BASE_VALUE, line_of(physical[0])), mark);
    if (physical.size() != 1 || row_of(physical[0]) == copied)
      fail($sformatf("model has no spare for row %h after its copy", copied));
    else if (fills != 1) fail($sformatf("spare line of a copied row filled %0d times after its eviction", fills));
    if (commands_to_row(copied) != 0) fail("a command reached a row after its copy");
    keep_history = 0;
    check_table_set(set_of_row(copied));
    flush_cache();
    compare_dram();
    check_log(1);
    check_irq();
    clear_irq(7'h7F);
  end

  // a scheduler write of the burst under copy, with three more writes behind it that fill the write data
  // buffer while the copy read's data is held back in the PHY
  begin
    row_t held = 23'h00_0759;
    addr_t target = row_address(held, 5'd9);
    addr_t spare_target;
    row_t spare;
    burst_t data = random_burst();
    int beats_before;
    int waited = 0;
    int copy_read;
    int copy_write;
    int own_write;
    int second_write;
    for (int k = 0; k < 32; k++) preload_burst(row_address(held, 5'(k)), random_burst());
    keep_history = 1;
    command_history.delete();
    slow_read_address = target;
    slow_read_cycles = 150;
    write_register(REG_RETIRE_ROW, {9'd0, held});
    if (!model.active_spare(spare)) fail("model started no copy of the held row");
    spare_target = row_address(spare, 5'd9);
    while (count_commands(0, target) == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    beats_before = write_beats_sent;
    write_burst(target, data);
    write_burst(row_address(held, 5'd12), random_burst(), 8'h3C);
    write_burst(filler + 28'd200, random_burst());
    write_burst(filler + 28'd201, random_burst(), 8'hF0);
    waited = 0;
    while (write_beats_sent - beats_before < 8 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (count_commands(0, target) != 1 || write_beats_sent - beats_before != 8 || count_commands(1, spare_target) != 0)
      fail($sformatf("write to the burst under copy: %0d copy reads, %0d beats taken, %0d writes of the spare burst before the copy data returned",
                     count_commands(0, target), write_beats_sent - beats_before, count_commands(1, spare_target)));
    waited = 0;
    while (model.copy_active.size() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_quiet(200);
    copy_read = first_command(0, target);
    copy_write = first_command(1, spare_target);
    own_write = first_command(1, target);
    second_write = first_command(1, spare_target, copy_write);
    if (!(copy_read >= 0 && copy_read < copy_write && copy_write < own_write && own_write < second_write))
      fail($sformatf("burst under copy: copy read at %0d, copy write at %0d, write of the row at %0d and of the spare at %0d",
                     copy_read, copy_write, own_write, second_write));
    keep_history = 0;
    read_burst(target);
    read_burst(row_address(held, 5'd12));
    wait_quiet();
    flush_cache();
    compare_dram();
    if (dram.read(target) !== data || dram.read(spare_target) !== data)
      fail($sformatf("burst under copy: the row holds %s and the spare %s the scheduler's data",
                     dram.read(target) === data ? "" : "not", dram.read(spare_target) === data ? "" : "not"));
    check_table_set(set_of_row(held));
    check_log(1);
    check_irq();
    clear_irq(7'h7F);
  end

  // A write of a retired row, then at once a read of another line in the set that the row's and the spare's
  // check lines share. The write's late lookup of the spare's line finds the row's line held by the write's own
  // update entry and the other way pinned by the read behind it.
  begin
    row_t loaded = 23'h00_0765;
    logic [7:0] index = 8'hA5;
    row_t spare = spare_row(SPARE_BASE_ROW, index);
    int other = int'(line_of(row_address(loaded, 5'd0))) + 1024;
    for (int k = 0; k < 8; k++) begin
      preload_burst(row_address(loaded, 5'(k)), random_burst());
      preload_burst(row_address(spare, 5'(k)), random_burst());
      preload_burst(line_address(other, k), random_burst());
    end
    keep_history = 1;
    command_history.delete();
    write_register(REG_TABLE_INDEX, {24'd0, 2'd0, set_of_row(loaded)});
    write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(loaded), index, STATE_RETIRED});

    // the spare's line least recently used, the row's line evicted by the other line
    read_burst(row_address(loaded, 5'd1));
    wait_quiet();
    read_burst(line_address(other, 2));
    wait_quiet();

    write_burst(row_address(loaded, 5'd3), random_burst());
    read_burst(line_address(other, 4));
    wait_quiet();
    read_burst(row_address(loaded, 5'd3));
    wait_quiet();
    if (commands_to_row(loaded) != 0) fail("a command reached a row retired through TABLE_DATA");
    keep_history = 0;
    flush_cache();
    compare_dram();
    check_table_set(set_of_row(loaded));
  end

  // The same for a write of a row under copy, to a group of bursts that the copy has not reached: the write keeps
  // the entry on the row's line until its twin has one in the spare's line, which is not cached yet.
  begin
    row_t copied = 23'h00_0779;
    logic [7:0] index = 8'hA9;
    int other = int'(line_of(row_address(copied, 5'd24))) + 1024;
    for (int k = 0; k < 32; k++) preload_burst(row_address(copied, 5'(k)), random_burst());
    for (int k = 0; k < 8; k++) preload_burst(line_address(other, k), random_burst());
    read_burst(row_address(copied, 5'd24));
    read_burst(line_address(other, 1));
    wait_quiet();

    write_register(REG_NEXT_SPARE, {24'd0, index});
    phy_latency = 40;
    write_register(REG_RETIRE_ROW, {9'd0, copied});
    write_burst(row_address(copied, 5'd25), random_burst());
    read_burst(line_address(other, 2));
    wait_quiet(200);
    phy_latency = 6;
    for (int k = 24; k < 32; k++) read_burst(row_address(copied, 5'(k)));
    wait_quiet();
    flush_cache();
    compare_dram();
    check_table_set(set_of_row(copied));
    check_register(REG_NEXT_SPARE);
    check_log(1);
    check_irq();
    clear_irq(7'h7F);
  end

  // a copy that starts while the scheduler writes the burst being copied in every other request
  begin
    row_t hammered = 23'h00_0725;
    logic [7:0] index = 8'hB1;
    int other = int'(line_of(row_address(hammered, 5'd0))) + 2048;
    for (int k = 0; k < 32; k++) preload_burst(row_address(hammered, 5'(k)), random_burst());
    for (int k = 0; k < 8; k++) preload_burst(line_address(other, k), random_burst());
    read_burst(row_address(hammered, 5'd0));
    wait_quiet();
    write_register(REG_NEXT_SPARE, {24'd0, index});
    fork
      write_register(REG_RETIRE_ROW, {9'd0, hammered});
      for (int i = 0; i < 60; i++) begin
        write_burst(row_address(hammered, 5'd0), random_burst());
        read_burst(line_address(other, i % 8));
      end
    join
    wait_quiet(200);
    flush_cache();
    compare_dram();
    check_table_set(set_of_row(hammered));
    check_register(REG_NEXT_SPARE);
    check_log(1);
    check_irq();
    clear_irq(7'h7F);
  end

  // refusals: duplicate, spare row, full set, exhausted pool
  begin
    row_t crowded = 23'h00_01DE;
    row_t last = 23'h00_0628;
    row_t refused = 23'h00_0669;
    write_register(REG_THRESHOLD, 32'd1023);
    write_register(REG_RETIRE_ROW, {9'd0, worn});
    repeat (60) @(posedge clk);
    check_register(REG_REFUSED_ROW);
    check_irq();
    clear_irq(7'h7F);
    write_register(REG_RETIRE_ROW, {9'd0, spare_row(SPARE_BASE_ROW, 8'd77)});
    repeat (60) @(posedge clk);
    check_register(REG_REFUSED_ROW);
    check_irq();
    clear_irq(7'h7F);
    for (int way = 0; way < TABLE_WAYS; way++) begin
      write_register(REG_TABLE_INDEX, {24'd0, 2'(way), set_of_row(crowded)});
      write_register(REG_TABLE_DATA, {4'd0, 1'b1, 17'(100 + way), 8'(way), 2'd1});
    end
    write_register(REG_RETIRE_ROW, {9'd0, crowded});
    repeat (60) @(posedge clk);
    check_register(REG_REFUSED_ROW);
    check_irq();
    clear_irq(7'h7F);
    write_register(REG_NEXT_SPARE, 32'hFF);
    write_register(REG_RETIRE_ROW, {9'd0, last});
    wait_quiet(200);
    check_status_idle();
    write_register(REG_RETIRE_ROW, {9'd0, refused});
    repeat (60) @(posedge clk);
    check_register(REG_REFUSED_ROW);
    check_register(REG_NEXT_SPARE);
    check_table_set(set_of_row(last));
    check_table_set(set_of_row(refused));
    check_irq();
  end

  flushes_during_copies();
  copy_done_with_commands_held();

  flush_cache();
  compare_dram();
  check_registers();
endtask

// core reset in mid-traffic, during a register read, and reload of retired rows
task automatic test_core_reset();
  addr_t base = line_address('h800, 0);
  row_t kept = 23'h00_0333;
  logic [31:0] entry;
  logic [31:0] spare_pointer;
  int kept_way = -1;

  row_t counted = 23'h00_0355;
  row_t counted_twin = 23'h00_0356;
  addr_t counted_burst = row_address(counted, 5'd2);
  addr_t twin_burst = row_address(counted_twin, 5'd2);

  configure_core(10'd5);
  enable_core(1);
  phy_gap_percent = 20;
  phy_latency = 10;

  // a count one below the threshold is the last counter update before the reset
  preload_burst(counted_burst, random_burst());
  preload_burst(twin_burst, random_burst());
  flip_data_bit(counted_burst, 1, 2, 29);
  flip_data_bit(twin_burst, 0, 1, 50);
  for (int i = 0; i < 4; i++) read_burst(counted_burst);
  wait_quiet();

  // fills in flight when the reset arrives
  for (int k = 0; k < 160; k++) begin
    addr_t address = base + addr_t'(random_below(1024));
    if (chance(50)) read_burst(address);
    else write_burst(address, random_burst(), chance(30) ? 8'h5A : 8'hFF, random_below(4) - 1);
  end
  repeat (120) @(posedge clk);
  core_reset(31.0);
  // a request waiting in the first cycle after release
  read_burst(base + 28'd3);
  write_burst(base + 28'd4, random_burst());
  configure_core(10'd5);
  enable_core(1);

  // counts start from zero after the sweep, in the row's own set and in every other
  read_burst(counted_burst);
  read_burst(twin_burst);
  wait_quiet(100);
  if (model.queue.size() != 0 || model.copy_active.size() != 0) fail("model offered a row below the threshold");
  check_table_set(set_of_row(counted));
  check_table_set(set_of_row(counted_twin));
  check_register(REG_NEXT_SPARE);
  check_status_idle();
  write_register(REG_CTRL, 32'd1);

  for (int k = 0; k < 200; k++) begin
    addr_t address = base + addr_t'(random_below(1024));
    if (chance(50)) read_burst(address);
    else write_burst(address, random_burst(), chance(30) ? 8'hA5 : 8'hFF);
  end
  wait_quiet();
  flush_cache();
  compare_dram();

  // a second reset with reads owed by the PHY
  for (int k = 0; k < 40; k++) read_burst(base + addr_t'(k * 9));
  repeat (12) @(posedge clk);
  core_reset(20.0);
  read_burst(base + 28'd100);
  configure_core();
  enable_core();
  for (int k = 0; k < 40; k++) read_burst(base + addr_t'(k * 9));
  wait_quiet();

  // register reads across a core reset: old data if already answered, reset value only after release
  for (int step = 0; step < 14; step++) begin
    logic [31:0] data;
    bit error;
    bit done;
    realtime ack_at;
    realtime released_at;
    write_register(REG_THRESHOLD, 32'h155);
    fork
      reg_access(0, REG_THRESHOLD, '0, data, error, done);
      begin
        @(posedge reg_req);
        #(1.5 * step + 0.3);
        core_reset(40.0);
        released_at = $realtime;
      end
    join
    ack_at = last_ack_at;
    if (!done) fail("register read across a core reset did not complete");
    else if (data == 32'h155) $display("%0t read %0d answered before the reset", $time, step);
    else if (data == 32'h0 && ack_at > released_at) $display("%0t read %0d answered after the reset", $time, step);
    else fail($sformatf("register read across a core reset returned %h with reg_ack at %0.3f ns and release at %0.3f ns",
                        data, ack_at, released_at));
    wait_sweep();
  end

  // a request made while rst_n is low waits for the release
  begin
    logic [31:0] data;
    bit error;
    bit done;
    write_register(REG_THRESHOLD, 32'h2AA);
    fork
      core_reset(60.0);
      begin
        #(5.0);
        reg_access(0, REG_THRESHOLD, '0, data, error, done);
      end
    join
    if (!done || data != 32'h0) fail($sformatf("read made during a core reset returned %h", data));
  end

  // retired rows survive a reset only through software's reload
  configure_core();
  enable_core();
  for (int k = 0; k < 32; k++) preload_burst(row_address(kept, 5'(k)), random_burst());
  write_register(REG_RETIRE_ROW, {9'd0, kept});
  wait_quiet(200);
  for (int k = 0; k < 32; k += 3) write_burst(row_address(kept, 5'(k)), random_burst(), (k % 2) ? 8'hFF : 8'h0F);
  flush_cache();
  for (int way = 0; way < TABLE_WAYS; way++) begin
    read_table_entry(set_of_row(kept), way, entry);
    if (entry[27] && entry[26:10] == tag_of_row(kept)) begin
      kept_way = way;
      break;
    end
  end
  if (kept_way < 0) begin
    fail("retired row has no table entry");
    return;
  end
  read_register(REG_NEXT_SPARE, spare_pointer);
  check_register(REG_NEXT_SPARE);
  core_reset(25.0);
  read_burst(row_address(kept, 5'd0));
  configure_core();
  for (int set = 0; set < 4; set++) check_table_set(6'(set * 17));
  check_table_set(set_of_row(kept));
  write_register(REG_TABLE_INDEX, {24'd0, 2'(kept_way), set_of_row(kept)});
  write_register(REG_TABLE_DATA, entry);
  write_register(REG_NEXT_SPARE, spare_pointer);
  enable_core();
  for (int k = 0; k < 32; k++) read_burst(row_address(kept, 5'(k)));
  wait_quiet();
  check_table_set(set_of_row(kept));

  flush_cache();
  compare_dram();
  check_log(0, 1);
  check_registers();

  // entries in every set before the reset, so the sweep must reach all 64 sets
  for (int set = 0; set < 64; set++) begin
    write_register(REG_TABLE_INDEX, {24'd0, 2'd3, 6'(set)});
    write_register(REG_TABLE_DATA, {4'd0, 1'b1, 17'(set + 300), 8'(set), 2'd1});
  end

  // every line is clean after a reset, so reads and a flush write nothing back
  core_reset(25.0);
  configure_core();
  for (int set = 0; set < 64; set++) begin
    read_table_entry(6'(set), 3, entry);
    if (entry[27]) fail($sformatf("table set %0d way 3 holds %h after the sweep", set, entry));
  end
  enable_core();
  keep_history = 1;
  command_history.delete();
  for (int k = 0; k < 128; k++) read_burst(line_address('h800 + k, k % 8));
  wait_quiet();
  flush_cache();
  foreach (command_history[i])
    if (command_history[i].write) begin
      fail($sformatf("write command to %h after a reset with only reads since", command_history[i].address));
      break;
    end
  keep_history = 0;
  check_registers();

  // register loads made while rst_n is low wait for the release and are not lost to the sweep
  begin
    row_t late_row = 23'h00_0A7E;
    row_t last_row = 23'h00_0ABF;
    row_t first_row = 23'h00_0B40;
    row_t copy_row = 23'h00_0B81;
    row_t pool_row = 23'h00_00C5;
    row_t retired [$];
    row_t single [$];
    logic [7:0] indices [3] = '{8'h31, 8'h32, 8'h33};
    realtime released_at;
    realtime raised_at;
    logic [31:0] value;

    retired = {late_row, last_row, first_row};
    foreach (retired[r])
      for (int k = 0; k < 32; k++) begin
        preload_burst(row_address(retired[r], 5'(k)), random_burst());
        preload_burst(row_address(spare_row(SPARE_BASE_ROW, indices[r]), 5'(k)), random_burst());
      end
    for (int k = 0; k < 32; k++) preload_burst(row_address(copy_row, 5'(k)), random_burst());

    // TABLE_INDEX of set 62 made in the reset, TABLE_DATA raised while the sweep runs
    fork
      begin
        core_reset(40.0);
        released_at = $realtime;
      end
      begin
        #(5.0);
        write_register(REG_TABLE_INDEX, {24'd0, 2'd2, set_of_row(late_row)});
        raised_at = $realtime;
        write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(late_row), indices[0], STATE_RETIRED});
      end
    join
    $display("%0t TABLE_DATA for set %0d raised %0.1f ns after the release", $time, set_of_row(late_row),
             raised_at - released_at);
    if (raised_at - released_at > 50.0) fail("TABLE_DATA was raised too late to meet the sweep");
    configure_core();
    enable_core();
    check_table_set(set_of_row(late_row));
    single = {late_row};
    exercise_retired(single);

    // TABLE_DATA made in the reset loads set 0, way 0, the reset value of TABLE_INDEX
    fork
      core_reset(40.0);
      begin
        #(5.0);
        write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(first_row), indices[2], STATE_RETIRED});
        write_register(REG_TABLE_INDEX, {24'd0, 2'd3, set_of_row(last_row)});
        write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(last_row), indices[1], STATE_RETIRED});
      end
    join
    configure_core();
    write_register(REG_TABLE_INDEX, {24'd0, 2'd2, set_of_row(late_row)});
    write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(late_row), indices[0], STATE_RETIRED});
    enable_core();
    foreach (retired[r]) check_table_set(set_of_row(retired[r]));
    exercise_retired(retired);
    flush_cache();
    compare_dram();

    // NEXT_SPARE made in the reset, then a copy that takes its index
    fork
      core_reset(40.0);
      begin
        #(5.0);
        write_register(REG_NEXT_SPARE, 32'h0000_00C4);
      end
    join
    configure_core();
    check_register(REG_NEXT_SPARE);
    enable_core();
    write_register(REG_RETIRE_ROW, {9'd0, copy_row});
    wait_quiet(200);
    check_table_set(set_of_row(copy_row));
    check_register(REG_NEXT_SPARE);
    single = {copy_row};
    exercise_retired(single);
    flush_cache();
    compare_dram();
    check_irq();

    // RETIRE_ROW made in the reset is offered after the release, against the reset value of SPARE_BASE
    fork
      core_reset(40.0);
      begin
        #(5.0);
        write_register(REG_RETIRE_ROW, {9'd0, pool_row});
      end
    join
    wait_sweep();
    repeat (20) @(posedge clk);
    check_register(REG_REFUSED_ROW);
    check_register(REG_RETIRE_ROW);
    read_register(REG_IRQ_STATUS, value);
    if (value[6:0] != 7'(1 << IRQ_REFUSED)) fail($sformatf("IRQ_STATUS %h after a refusal made over a reset", value));
    configure_core();
    check_registers();
  end
endtask

// reads and writes of rows that the table retires reach only their spares
task automatic exercise_retired(row_t rows [$]);
  keep_history = 1;
  command_history.delete();
  foreach (rows[r])
    for (int k = 0; k < 32; k += 5) begin
      write_burst(row_address(rows[r], 5'(k)), random_burst(), (k % 2 == 1) ? 8'h3C : 8'hFF);
      read_burst(row_address(rows[r], 5'(k + 1)));
      read_burst(row_address(rows[r], 5'(k)));
      // late write data keeps the spare's word waiting, so the read behind it must wait too
      write_burst(row_address(rows[r], 5'((k + 2) % 32)), random_burst(), 8'hC3, 20);
      read_burst(row_address(rows[r], 5'((k + 2) % 32)));
    end
  wait_quiet();
  foreach (rows[r])
    if (commands_to_row(rows[r]) != 0) fail($sformatf("%0d commands reached retired row %h", commands_to_row(rows[r]), rows[r]));
  keep_history = 0;
endtask

// every register, unmapped words, flush, and the register-port reset
task automatic test_reg_port();
  addr_t base = line_address('h900, 0);
  logic [7:0] unmapped [10] = '{8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h15, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
  logic [7:0] read_only [6] = '{REG_STATUS, REG_REFUSED_ROW, REG_LOG_STATUS, REG_LOG_ADDR, REG_LOG_INFO, REG_LOG_SYNDROME};

  wait_sweep();
  check_registers();

  // read/write fields with all ones, then back
  write_register(REG_CHECK_BASE, 32'hFFFF_FFFF);
  write_register(REG_SPARE_BASE, 32'hFFFF_FFFF);
  write_register(REG_THRESHOLD, 32'hFFFF_FFFF);
  write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
  write_register(REG_TABLE_INDEX, 32'hFFFF_FFFF);
  write_register(REG_TABLE_DATA, 32'hFFFF_FFFE);
  check_registers();
  check_register(REG_TABLE_DATA);
  write_register(REG_TABLE_DATA, 32'h0);
  write_register(REG_TABLE_INDEX, 32'h0000_0045);
  write_register(REG_TABLE_DATA, 32'h0ABC_DE59);
  check_register(REG_TABLE_DATA);
  write_register(REG_TABLE_DATA, 32'h0);
  write_register(REG_NEXT_SPARE, 32'h0000_00A5);
  check_register(REG_NEXT_SPARE);
  write_register(REG_NEXT_SPARE, 32'h0);
  write_register(REG_CTRL, 32'hFFFF_FFF8);
  check_register(REG_CTRL);
  check_register(REG_LOG_POP);

  // read-only words ignore writes, unmapped words answer with an error
  foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
  foreach (unmapped[i]) begin
    write_register(unmapped[i], 32'hFFFF_FFFF);
    check_register(unmapped[i]);
  end
  check_registers();
  register_returns();

  configure_core(10'd1023, 7'h40);
  write_register(REG_RETIRE_ROW, {9'd0, spare_row(SPARE_BASE_ROW, 8'd3)});
  repeat (40) @(posedge clk);
  check_registers();
  clear_irq(7'h7F);
  enable_core();

  // flush of dirty lines, with its interrupt
  for (int k = 0; k < 96; k++) write_burst(base + addr_t'(k * 3), random_burst(), (k % 4 == 0) ? 8'h77 : 8'hFF);
  for (int k = 0; k < 48; k++) read_burst(base + addr_t'(k * 5));
  wait_quiet();
  check_irq();
  flush_cache();
  check_irq();
  compare_dram();
  clear_irq(7'h7F);
  check_irq();

  // register-port reset in the middle of accesses, with traffic running
  for (int k = 0; k < 400; k++) begin
    addr_t address = base + addr_t'(random_below(256));
    if (chance(50)) read_burst(address);
    else write_burst(address, random_burst(), 8'hFF);
  end
  for (int step = 0; step < 8; step++) begin
    logic [31:0] data;
    logic [31:0] old_value = {22'd0, model.threshold};
    logic [31:0] new_value = 32'(100 + 37 * step);
    bit error;
    bit done;
    fork
      reg_access(step % 2 == 0, REG_THRESHOLD, new_value, data, error, done);
      begin
        @(posedge reg_req);
        #(2.9 * step + 0.7);
        reg_rst_n = 1'b0;
        #(12.3);
        reg_rst_n = 1'b1;
      end
    join
    // an access in the first cycle after the reset ends
    read_register(REG_THRESHOLD, data);
    if (done && step % 2 == 0) old_value = new_value;
    if (data != old_value && !(step % 2 == 0 && data == new_value))
      fail($sformatf("THRESHOLD reads %h after a register-port reset, expected %h or %h", data, old_value, new_value));
    model.threshold = data[9:0];
  end
  wait_quiet();
  check_registers();
  flush_cache();
  compare_dram();
  check_log(1);
  check_registers();
endtask

// mixed traffic with back-pressure and gaps
task automatic test_random();
  addr_t base = line_address('h1400, 0);
  int requests = 1400;

  configure_core();
  enable_core();
  phy_gap_percent = 5 + random_below(25);
  phy_latency = 4 + random_below(8);
  phy_cmd_ready_percent = 70 + random_below(30);
  phy_wdata_ready_percent = 100;
  rdata_ready_percent = 60 + random_below(40);
  request_gap_percent = random_below(30);
  $display("gaps %0d%%, latency %0d, command ready %0d%%, read ready %0d%%, request gaps %0d%%", phy_gap_percent,
           phy_latency, phy_cmd_ready_percent, rdata_ready_percent, request_gap_percent);

  for (int k = 0; k < requests; k++) begin
    // a few hot lines in shared sets, and a wider range
    int line = chance(40) ? 'h1400 + 32 * random_below(4) + random_below(3) : 'h1400 + random_below(160);
    addr_t address = line_address(line, random_below(8));
    if (chance(50)) begin
      read_burst(address);
    end else begin
      logic [7:0] lanes = chance(40) ? 8'(random32()) : 8'hFF;
      write_burst(address, random_burst(), lanes, random_below(14) - 4);
    end
    if (k == requests / 2) begin
      wait_quiet();
      flush_cache();
      compare_dram();
    end
  end
  wait_quiet();
  flush_cache();
  compare_dram();
  check_log(1);
  check_registers();
endtask

// exact error counts through the threshold, both counter ways, and STATUS during copies, then counts_one_at_a_time
task automatic test_error_counts();
  row_t first = 23'h00_0A05;
  row_t second = 23'h00_0B45;
  row_t neighbour = 23'h00_0A0D;
  row_t rows [3] = '{first, second, neighbour};
  row_t spare = spare_row(SPARE_BASE_ROW, 8'd0);
  addr_t first_a = row_address(first, 5'd0);
  addr_t first_b = row_address(first, 5'd1);
  addr_t second_a = row_address(second, 5'd8);
  addr_t second_b = row_address(second, 5'd9);
  addr_t neighbour_a = row_address(neighbour, 5'd16);
  addr_t neighbour_b = row_address(neighbour, 5'd17);
  int checked_reads = 0;
  int waited = 0;

  configure_core(10'd5);
  enable_core(1);
  phy_latency = 12;
  keep_history = 1;

  // two bursts with one corrected lane in each row; first and second share counter set 5, neighbour is set 13,
  // and each row's pair sits in its own check-cache set
  for (int r = 0; r < 3; r++) begin
    for (int k = 0; k < 32; k++) preload_burst(row_address(rows[r], 5'(k)), random_burst());
    flip_data_bit(row_address(rows[r], 5'(8 * r)), 0, r, 11 + 5 * r);
    flip_data_bit(row_address(rows[r], 5'(8 * r + 1)), 1, (r + 1) % 4, 60 - 9 * r);
  end

  // clean bursts bring the check lines in, so the counted reads below are hits that return back to back
  for (int r = 0; r < 3; r++) read_burst(row_address(rows[r], 5'(8 * r + 7)));
  wait_quiet();

  // alternating sets that differ in one bit, then the second row in way 1 of set 5
  read_burst(first_a);
  read_burst(neighbour_a);
  read_burst(first_b);
  read_burst(neighbour_b);
  read_burst(second_a);
  read_burst(second_b);
  read_burst(second_a);
  wait_quiet();
  check_table_set(set_of_row(first));
  check_table_set(set_of_row(neighbour));
  check_register(REG_NEXT_SPARE);

  // one below the threshold everywhere; the second row's event waits until the others have been written, so that
  // its count in way 1 comes back from the counter macro and not from a pending update of its set
  read_burst(first_a);
  read_burst(neighbour_a);
  read_burst(first_b);
  read_burst(neighbour_b);
  wait_quiet();
  read_burst(second_b);
  wait_quiet();
  check_table_set(set_of_row(first));
  check_table_set(set_of_row(neighbour));
  check_register(REG_NEXT_SPARE);
  if (model.queue.size() != 0 || model.copy_active.size() != 0) fail("a row was offered below the threshold");
  check_status_idle();
  check_log(1);

  // the fifth error of each row offers it; one copy runs and two rows wait
  command_history.delete();
  read_burst(first_a);
  read_burst(neighbour_a);
  read_burst(second_a);
  wait_reads();
  if (model.copy_active.size() != 1 || model.queue.size() != 2)
    fail($sformatf("%0d copies and %0d queued rows after three rows reached the threshold",
                   model.copy_active.size(), model.queue.size()));
  while (spare_writes(spare) == 0 && waited < 4000) begin
    @(posedge clk);
    waited++;
  end
  for (int n = 0; n < 40 && spare_writes(spare) < 28; n++) begin
    bit checked;
    check_status_copying(spare, checked);
    if (checked) checked_reads++;
  end
  $display("%0t STATUS checked %0d times during the first copy", $time, checked_reads);
  if (checked_reads == 0) fail("the first copy ended before STATUS could be read during it");

  waited = 0;
  while ((model.copy_active.size() != 0 || model.queue.size() != 0) && waited < 40000) begin
    @(posedge clk);
    waited++;
  end
  wait_quiet(200);
  keep_history = 0;
  check_table_set(set_of_row(first));
  check_table_set(set_of_row(neighbour));
  check_register(REG_NEXT_SPARE);
  check_status_idle();

  // retired rows read from their spares and count nothing
  for (int r = 0; r < 3; r++)
    for (int k = 0; k < 24; k++) read_burst(row_address(rows[r], 5'(k)));
  wait_quiet();

  flush_cache();
  compare_dram();
  check_log(0, 1);
  check_irq();
  check_registers();

  counts_one_at_a_time();
endtask

// error counts kept apart by counter set: each error waits until the one before it has been written, so every count
// comes back from the counter macros' words of its own set and none from a pending update; five rows in four sets,
// two of them sharing set 20 and two sharing the tag 31h in sets 20 and 41, each reach the threshold on their third
// error and not before; runs with the block enabled and retiring automatically, after test_error_counts
task automatic counts_one_at_a_time();
  row_t rows [5] = '{23'h00_0C54, 23'h00_0C95, 23'h00_0CE8, 23'h00_0D14, 23'h00_0C69};
  int waited = 0;

  write_register(REG_THRESHOLD, 32'd3);

  foreach (rows[r]) begin
    for (int k = 0; k < 32; k++) preload_burst(row_address(rows[r], 5'(k)), random_burst());
    flip_data_bit(row_address(rows[r], 5'd2), r % 2, r % 4, 7 + 9 * r);
  end

  // two errors in every row, one at a time, in the same order each round
  for (int round = 0; round < 2; round++) begin
    foreach (rows[r]) begin
      read_burst(row_address(rows[r], 5'd2));
      wait_quiet();
    end
    foreach (rows[r]) check_table_set(set_of_row(rows[r]));
    check_register(REG_NEXT_SPARE);
    check_status_idle();
  end
  if (model.queue.size() != 0 || model.copy_active.size() != 0)
    fail("the reference model offered a row below the threshold");
  check_log(1);

  // the third error of each row offers it; each row's copy is checked before the next row's error
  foreach (rows[r]) begin
    read_burst(row_address(rows[r], 5'd2));
    waited = 0;
    while (model.copy_active.size() == 0 && model.queue.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 2000) fail($sformatf("the reference model did not offer row %h at its third error", rows[r]));
    waited = 0;
    while ((model.copy_active.size() != 0 || model.queue.size() != 0) && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 40000) begin
      fail($sformatf("the copy of row %h does not end", rows[r]));
      finish_run();
    end
    wait_quiet(200);
    check_table_set(set_of_row(rows[r]));
    check_register(REG_NEXT_SPARE);
    check_status_idle();
  end

  // retired rows read from their spares and count nothing
  foreach (rows[r])
    for (int k = 0; k < 32; k++) read_burst(row_address(rows[r], 5'(k)));
  wait_quiet();
  foreach (rows[r]) check_table_set(set_of_row(rows[r]));
  check_register(REG_NEXT_SPARE);

  flush_cache();
  compare_dram();
  check_log(0, 1);
  check_irq();
  check_registers();
endtask

// a row copy whose row and spare lines miss in sets with both ways dirty, behind a slow PHY
task automatic test_copy_writebacks();
  configure_core();
  enable_core();
  phy_gap_percent = 10;

  // lines of the writes that hold the write path, cached first so that those writes hit
  read_burst(line_address('h3801, 0));
  read_burst(line_address('h3802, 0));
  wait_quiet();

  // row and spare share their sets, and the PHY takes no write data while the copy starts
  copy_behind_dirty_sets(23'h00_0A31, 8'h19, 1, 150, 40, 100, 40);

  // row and spare in sets of their own, with random back-pressure on write data and commands
  copy_behind_dirty_sets(23'h00_0B46, 8'h2B, 0, 0, 25, 85, 60);

  late_reads_on_own_pin();
  retired_reads_during_copy();
  flush_cache();
  compare_dram();

  check_registers();
endtask

task automatic copy_behind_dirty_sets(row_t row, logic [7:0] index, bit shared, int hold_cycles, int ready_percent,
                                      int command_percent, int latency);
  row_t spare = spare_row(SPARE_BASE_ROW, index);
  row_t started;
  int fillers [$];
  int filler_group [$];
  int copy_end;
  int waited = 0;
  int rounds = 0;
  int mismatches = 0;
  int late_commands = 0;
  logic [31:0] value;

  // the row, with a corrected lane in burst 5 and an uncorrectable one in burst 20
  for (int k = 0; k < 32; k++) preload_burst(row_address(row, 5'(k)), random_burst());
  flip_data_bit(row_address(row, 5'd5), 1, 3, 27);
  flip_data_bit(row_address(row, 5'd20), 0, 2, 8);
  flip_data_bit(row_address(row, 5'd20), 0, 2, 61);

  // two other lines in every set that a check line of the row or of the spare maps to, with 32 or 64 lines alike
  for (int g = 0; g < 4; g++)
    for (int n = 1; n <= 2; n++) begin
      fillers.push_back(int'(line_of(row_address(row, 5'(8 * g)))) + 1024 * n);
      filler_group.push_back(g);
      if (!shared) begin
        fillers.push_back(int'(line_of(row_address(spare, 5'(8 * g)))) + 1024 * n);
        filler_group.push_back(g);
      end
    end
  foreach (fillers[f])
    for (int w = 0; w < 8; w++) preload_burst(line_address(fillers[f], w), random_burst());

  // both ways of each of those sets dirty, one full and one partial write in each line
  foreach (fillers[f]) begin
    write_burst(line_address(fillers[f], 1), random_burst());
    write_burst(line_address(fillers[f], 6), random_burst(), 8'h5A);
  end
  wait_quiet();

  write_register(REG_NEXT_SPARE, {24'd0, index});
  phy_latency = latency;
  phy_cmd_ready_percent = command_percent;
  keep_history = 1;
  command_history.delete();

  // two writes whose beats fill the PHY's write path, so the first victim's write-back cannot leave its buffer
  if (hold_cycles > 0) begin
    phy_wdata_hold = 1;
    write_burst(line_address('h3801, 2), random_burst());
    write_burst(line_address('h3802, 3), random_burst(), 8'h0F);
    while (count_commands(1, line_address('h3802, 3)) == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
  end
  phy_wdata_ready_percent = ready_percent;

  write_register(REG_RETIRE_ROW, {9'd0, row});
  if (!model.active_spare(started) || started != spare) begin
    fail($sformatf("model started no copy of row %h to spare %h", row, spare));
    phy_wdata_hold = 0;
    return;
  end

  fork
    begin
      repeat (hold_cycles) @(posedge clk);
      phy_wdata_hold = 0;
    end
    // reads and writes of the row from its first copy read until the copy ends
    begin
      int ahead = 0;
      while (count_commands(0, row_address(row, 5'd0)) == 0 && ahead < 4000) begin
        @(posedge clk);
        ahead++;
      end
      // writes stay below burst 28 and stop once the copy has written the spare's burst 28, because the model cannot
      // tell on which side of the copy's end a write accepted in its last cycles falls, and the PHY model ends the
      // copy at the first write of the spare's last burst
      while (model.copy_active.size() != 0 && rounds < 400) begin
        int burst = random_below(32);
        bit writing = count_commands(1, row_address(spare, 5'd28)) == 0 && pending_requests.size() == 0;
        addr_t address;
        addr_t written;
        if (burst == 5 || burst == 20) burst++;
        address = row_address(row, 5'(burst));
        written = row_address(row, 5'(burst % 28));
        case (rounds % 5)
          0: if (writing) write_burst(written, random_burst());
             else read_burst(address);
          1: read_burst(address);
          2: begin
            if (writing) write_burst(written, random_burst(), 8'h3C);
            read_burst(written);
          end
          3: read_burst(line_address(fillers[random_below(fillers.size())], 6));
          default: begin
            read_burst(written);
            if (writing) write_burst(written, random_burst(), 8'hC3, 8);
          end
        endcase
        if (rounds == 7) read_burst(row_address(row, 5'd5));
        if (rounds == 11) read_burst(row_address(row, 5'd20));
        if (rounds == 13) read_burst(row_address(row, 5'd31));
        repeat (30) @(posedge clk);
        rounds++;
      end
    end
  join

  waited = 0;
  while (model.copy_active.size() != 0 && waited < 40000) begin
    @(posedge clk);
    waited++;
  end
  if (model.copy_active.size() != 0) begin
    fail($sformatf("copy of row %h still running %0d cycles after its traffic", row, waited));
    finish_run();
  end
  wait_quiet(200);
  phy_wdata_ready_percent = 100;
  phy_cmd_ready_percent = 100;
  copy_end = command_history.size();
  $display("%0t copy of row %h to %h done with %0d rounds of traffic, %0d commands", $time, row, spare, rounds,
           copy_end);

  report_copy_lines(row, spare, fillers, filler_group);

  // written-back lines read back through their fills, and the row from its spare
  foreach (fillers[f]) begin
    read_burst(line_address(fillers[f], 1));
    read_burst(line_address(fillers[f], 6));
  end
  for (int k = 0; k < 32; k++) read_burst(row_address(row, 5'(k)));
  wait_quiet();

  flush_cache();
  for (int i = copy_end; i < command_history.size(); i++)
    if (row_of(command_history[i].address) == row) late_commands++;
  if (late_commands != 0) fail($sformatf("%0d commands reached row %h after its copy", late_commands, row));

  // every dirty line was written back once, and never filled again ahead of its write-back
  foreach (fillers[f]) begin
    addr_t line = check_address(CHECK_BASE_VALUE, 25'(fillers[f]));
    int write_back = first_command(1, line);
    int fill = first_command(0, line);
    if (count_commands(1, line) != 1)
      fail($sformatf("dirty check line %h written back %0d times", fillers[f], count_commands(1, line)));
    if (fill >= 0 && (write_back < 0 || fill < write_back))
      fail($sformatf("dirty check line %h filled at command %0d, before its write-back at %0d", fillers[f], fill,
                     write_back));
  end
  keep_history = 0;

  // the spare row and its check lines
  for (int k = 0; k < 32; k++) begin
    addr_t address = row_address(spare, 5'(k));
    if (dram.read(address) !== model.image.read(address)) begin
      mismatches++;
      fail($sformatf("spare burst %h:%s", address, burst_difference(dram.read(address), model.image.read(address))));
    end
  end
  for (int g = 0; g < 4; g++) begin
    logic [24:0] line = line_of(row_address(spare, 5'(8 * g)));
    if (dram.read(check_address(CHECK_BASE_VALUE, line)) !== model.carve_out_line(line)) begin
      mismatches++;
      fail($sformatf("spare check line %h:%s", line, burst_difference(dram.read(check_address(CHECK_BASE_VALUE, line)),
                                                                       model.carve_out_line(line))));
    end
  end
  $display("%0t spare row %h: 32 bursts and 4 check lines compared, %0d mismatches", $time, spare, mismatches);
  compare_dram();

  check_table_set(set_of_row(row));
  check_register(REG_NEXT_SPARE);
  read_register(REG_REFUSED_ROW, value);
  model.refused_row = value[25:0];
  check_log(0, 1);
  check_irq();
  clear_irq(7'h7F);
  model.irq_may = '0;
endtask

// fills and write-backs of the check lines of each group of eight bursts, as the PHY saw them
task automatic report_copy_lines(row_t row, row_t spare, int fillers [$], int filler_group [$]);
  for (int g = 0; g < 4; g++) begin
    addr_t row_line = check_address(CHECK_BASE_VALUE, line_of(row_address(row, 5'(8 * g))));
    addr_t spare_line = check_address(CHECK_BASE_VALUE, line_of(row_address(spare, 5'(8 * g))));
    int copy_read = first_command(0, row_address(row, 5'(8 * g)));
    int row_fill = first_command(0, row_line);
    int spare_fill = first_command(0, spare_line);
    int last_fill = (row_fill > spare_fill) ? row_fill : spare_fill;
    int write_backs [$];
    string text = "";
    if (copy_read < 0 || row_fill < 0 || spare_fill < 0) begin
      fail($sformatf("group %0d of row %h: copy read %0d, row line fill %0d, spare line fill %0d", g, row, copy_read,
                     row_fill, spare_fill));
      continue;
    end
    foreach (command_history[i]) begin
      if (i >= last_fill || !command_history[i].write) continue;
      foreach (fillers[f])
        if (filler_group[f] == g && command_history[i].address == check_address(CHECK_BASE_VALUE, 25'(fillers[f])))
          write_backs.push_back(i);
    end
    foreach (write_backs[w]) begin
      command item = command_history[write_backs[w]];
      text = {text, $sformatf(" write-back at %0d (data taken %0d cycles later),", cycles_from(copy_read, item.issued_at),
                              $rtoi((item.data_at - item.issued_at) / period_ns + 0.5))};
    end
    $display("%0t group %0d of row %h, cycles from its copy read:%s spare line filled at %0d, row line at %0d",
             $time, g, row, text, cycles_from(copy_read, command_history[spare_fill].issued_at),
             cycles_from(copy_read, command_history[row_fill].issued_at));
    // the copy's first burst looks both lines up before any scheduler request does
    if (g == 0 && write_backs.size() < 2)
      fail($sformatf("the first copy burst of row %h missed behind %0d dirty lines, expected two", row,
                     write_backs.size()));
  end
endtask

function automatic int cycles_from(int reference, realtime moment);
  return $rtoi((moment - command_history[reference].issued_at) / period_ns + 0.5);
endfunction

// wait_reads misses a read that the scheduler model holds at the port, so short runs of reads are counted out
task automatic wait_reads_done(int total, int limit = 20000);
  int waited = 0;
  while (reads_completed < total && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  if (reads_completed < total) fail($sformatf("%0d reads completed after %0d cycles, expected %0d", reads_completed,
                                              waited, total));
endtask

// A read of the row under copy, below the copy pointer, hits the row's line in the set that it shares with the
// spare's line, and a read accepted in the next cycle pins the other way. The late lookup of the spare's line can
// then only take the row's line, which the late read's own pin holds.
task automatic late_reads_on_own_pin();
  row_t row = 23'h00_0C50;
  logic [7:0] index = 8'h24;
  row_t spare = spare_row(SPARE_BASE_ROW, index);
  row_t started;
  int others [2];
  int waited = 0;

  for (int k = 0; k < 32; k++) preload_burst(row_address(row, 5'(k)), random_burst());
  for (int g = 0; g < 2; g++) begin
    others[g] = int'(line_of(row_address(row, 5'(8 * g)))) + 1024;
    for (int w = 0; w < 8; w++) preload_burst(line_address(others[g], w), random_burst());
  end

  // The row's groups 0 and 1 map to sets 0 and 1, which nothing earlier in the run uses except line 3801 in way 0
  // of set 1 (this read places it there otherwise). The copy fills the spare's line ahead of the row's, so the row's
  // line goes to way 1 of set 0 and to way 0 of set 1. Other traffic in these sets before the copy would move it.
  read_burst(line_address('h3801, 0));
  wait_quiet();

  write_register(REG_NEXT_SPARE, {24'd0, index});
  phy_latency = 40;
  keep_history = 1;
  command_history.delete();
  write_register(REG_RETIRE_ROW, {9'd0, row});
  if (!model.active_spare(started) || started != spare) begin
    fail($sformatf("model started no copy of row %h to spare %h", row, spare));
    return;
  end

  for (int g = 0; g < 2; g++) begin
    addr_t row_line = check_address(CHECK_BASE_VALUE, line_of(row_address(row, 5'(8 * g))));
    addr_t spare_line = check_address(CHECK_BASE_VALUE, line_of(row_address(spare, 5'(8 * g))));
    addr_t other_line = check_address(CHECK_BASE_VALUE, 25'(others[g]));
    addr_t late_address = row_address(row, 5'(8 * g + 3));
    int next_burst = 0;
    int mark;
    int late_read;
    int younger_read;
    int spare_fill;

    // group copied, spare's line filled first
    waited = 0;
    while (count_commands(1, row_address(spare, 5'(8 * g + 8))) == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (first_command(0, spare_line) < 0 || first_command(0, row_line) < first_command(0, spare_line))
      fail($sformatf("group %0d of row %h: spare line filled at command %0d and row line at %0d, spare expected first",
                     g, row, first_command(0, spare_line), first_command(0, row_line)));

    // the other line of the set evicts the dirty spare line
    mark = command_history.size();
    read_burst(line_address(others[g], 0));
    wait_reads_done(reads_completed + 1);
    if (count_commands(1, spare_line, mark) != 1)
      fail($sformatf("the spare's line %h was written back %0d times by the read of line %h, expected once", spare_line,
                     count_commands(1, spare_line, mark), others[g]));

    // Start right after a copy read has gone out. The engine then waits for its data, so no copy entry or copy read
    // takes cycle 1 between the two reads below.
    while (next_burst < 32 && count_commands(0, row_address(row, 5'(next_burst))) != 0) next_burst++;
    waited = 0;
    while (next_burst < 32 && count_commands(0, row_address(row, 5'(next_burst))) == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (next_burst == 32 || waited == 4000)
      fail($sformatf("no copy read of row %h went out after burst %0d before the late read", row, next_burst - 1));

    mark = command_history.size();
    read_burst(late_address);
    read_burst(line_address(others[g], 5));
    wait_reads_done(reads_completed + 2);

    // the late lookup missed the spare's line and evicted the row's line, while the read behind it kept its way
    late_read = first_command(0, row_address(spare, 5'(8 * g + 3)), mark - 1);
    younger_read = first_command(0, line_address(others[g], 5), mark - 1);
    spare_fill = first_command(0, spare_line, mark - 1);
    $display("%0t late read of %h at copy burst %0d: commands %0d (spare line fill %0d, read behind it %0d)", $time,
             late_address, next_burst, late_read - mark, spare_fill - mark, younger_read - mark);
    if (late_read < 0 || younger_read < late_read)
      fail($sformatf("late read of %h issued at command %0d and the read behind it at %0d", late_address,
                     late_read - mark, younger_read - mark));
    if (count_commands(0, spare_line, mark) != 1 || count_commands(0, row_line, mark) != 0
        || count_commands(0, other_line, mark) != 0)
      fail($sformatf("fills after the late read of %h: spare line %0d, row line %0d, other line %0d, expected 1, 0, 0",
                     late_address, count_commands(0, spare_line, mark), count_commands(0, row_line, mark),
                     count_commands(0, other_line, mark)));
  end

  waited = 0;
  while (model.copy_active.size() != 0 && waited < 40000) begin
    @(posedge clk);
    waited++;
  end
  if (model.copy_active.size() != 0) begin
    fail($sformatf("copy of row %h still running %0d cycles after the late reads", row, waited));
    finish_run();
  end
  wait_quiet(200);
  keep_history = 0;
  phy_latency = 6;

  for (int k = 0; k < 32; k++) read_burst(row_address(row, 5'(k)));
  foreach (others[g]) read_burst(line_address(others[g], 5));
  wait_quiet();
  flush_cache();
  compare_dram();
  check_table_set(set_of_row(row));
  check_register(REG_NEXT_SPARE);
  check_log(1);
  check_irq();
  clear_irq(7'h7F);
endtask

// FLUSH written while the third of three misses to one set waits at its lookup behind the pending fills of the other
// two. The lines are 32 apart, so they share a set at 32 and at 64 lines. The fills run one after another at about 30
// cycles each and no line is dirty, so reads and flush are done in about 120 cycles; the bound is 1000.
task automatic flush_behind_waiting_miss();
  addr_t reads [3] = '{28'h070_0080, 28'h070_0180, 28'h070_0280};
  bit ended;
  bit drained;

  case_name = "FLUSH behind a miss waiting for its way";
  phy_latency = 20;
  foreach (reads[i]) begin
    preload_burst(reads[i], random_burst());
    read_burst(reads[i]);
  end
  flush_within(1000, ended);
  drain_within(1000, drained);
  if (!ended || !drained) recover_from_hang($sformatf("FLUSH_BUSY %s and %0d of 3 reads returned 1000 cycles after the FLUSH write",
                                                      ended ? "clear" : "still set", 3 - expected_reads.size()));
  case_name = "";
endtask

// FLUSH written while a read of a retired row waits with its late lookup of the spare's line, behind four misses
// and phy_cmd_ready low. Six fills in series take about 200 cycles after the release; the bound is 1500.
task automatic flush_behind_late_lookup();
  row_t retired = 23'h01_2345;
  logic [7:0] index = 8'h21;
  addr_t reads [5] = '{28'h071_0000, 28'h071_0008, 28'h071_0010, 28'h071_0018, 28'h246_8A9};
  bit ended;
  bit drained;
  int waited = 0;

  case_name = "FLUSH behind the late lookup of a retired row";
  phy_latency = 20;
  for (int i = 0; i < 4; i++) preload_burst(reads[i], random_burst());
  preload_burst(row_address(spare_row(SPARE_BASE_ROW, index), 5'd9), random_burst());
  write_register(REG_TABLE_INDEX, {24'd0, 2'd0, set_of_row(retired)});
  write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(retired), index, STATE_RETIRED});

  phy_cmd_hold = 1;
  foreach (reads[i]) read_burst(reads[i]);
  repeat (30) @(posedge clk);
  fork
    flush_within(1500, ended);
    begin
      while (!reg_ack && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      repeat (20) @(posedge clk);
      phy_cmd_hold = 0;
    end
  join
  drain_within(1500, drained);
  if (!ended || !drained) recover_from_hang($sformatf("FLUSH_BUSY %s and %0d of 5 reads returned 1500 cycles after the FLUSH write",
                                                      ended ? "clear" : "still set", 5 - expected_reads.size()));
  case_name = "";
endtask

// A dirty line's write-back is held on phy_cmd through a flush: FLUSH_BUSY, FLUSH_DONE and a request made after the
// FLUSH write must all wait for its transfer.
task automatic flush_with_commands_held();
  addr_t written = 28'h079_0000;
  addr_t line = check_address(CHECK_BASE_VALUE, 25'h0F_2000);
  request reader;
  logic [31:0] status;
  logic [31:0] interrupts;
  bit ended;
  bit drained;
  int waited = 0;

  case_name = "FLUSH_DONE against the write-back transfer";
  phy_latency = 20;
  write_burst(written, random_burst());
  wait_quiet();
  clear_irq(7'h40);
  keep_history = 1;
  command_history.delete();

  phy_cmd_hold = 1;
  write_register(REG_CTRL, {29'd0, 1'b1, model.auto_retire, model.enable});
  reader = make_request(0, written, '0, '0, 0);
  queue_request(reader);
  while (!(phy_cmd_valid && phy_cmd_write && phy_cmd_addr == line) && waited < 200) begin
    @(posedge clk);
    waited++;
  end
  if (waited == 200) fail($sformatf("case %s: no write-back of %h offered 200 cycles after the FLUSH write", case_name,
                                    line));
  read_register(REG_STATUS, status);
  read_register(REG_IRQ_STATUS, interrupts);
  if (count_commands(1, line) == 0 && (!status[1] || interrupts[IRQ_FLUSH_DONE] || reader.accepted))
    fail($sformatf("case %s: FLUSH_BUSY %b, FLUSH_DONE %b and the request after the flush %s while the write-back to %h waits on phy_cmd",
                   case_name, status[1], interrupts[IRQ_FLUSH_DONE], reader.accepted ? "accepted" : "waiting", line));
  phy_cmd_hold = 0;

  // the release ends the flush at once
  waited = 0;
  status = 32'h2;
  while (status[1] && waited < 20) begin
    read_register(REG_STATUS, status);
    waited++;
  end
  drain_within(500, drained);
  if (status[1] || !drained) recover_from_hang("the flush or the request behind it did not end once phy_cmd was released");
  model.irq_status[IRQ_FLUSH_DONE] = 1;
  if (count_commands(1, line) != 1) fail($sformatf("case %s: check line %h written back %0d times", case_name, line,
                                                   count_commands(1, line)));
  keep_history = 0;
  check_irq();
  case_name = "";
endtask

// Scheduler beats sent ahead of their requests while phy_cmd_ready is low: none may reach phy_wdata before its command
// transfers, and the block takes at most 8 of them.
task automatic write_beats_with_commands_held();
  addr_t base = 28'h010_0000;
  request first;
  int beats_before;
  int waited = 0;
  bit drained;

  case_name = "write beats against the command transfer";
  phy_latency = 20;
  for (int k = 0; k < 8; k++) preload_burst(base + addr_t'(k), random_burst());
  for (int k = 0; k < 8; k++) read_burst(base + addr_t'(k));
  wait_quiet();

  phy_cmd_hold = 1;
  beats_before = write_beats_sent;
  first = make_request(1, base + 28'd1, random_burst(), 8'hFF, -1);
  first.hold_cycles = 8;
  queue_request(first);
  for (int k = 2; k < 6; k++) write_burst(base + addr_t'(k), random_burst(), (k % 2 == 0) ? 8'hFF : 8'h3C);
  while (!first.accepted && waited < 200) begin
    @(posedge clk);
    waited++;
  end
  repeat (40) @(posedge clk);
  if (write_beats_sent - beats_before > 8)
    fail($sformatf("case %s: %0d beats taken with no write command transferred", case_name,
                   write_beats_sent - beats_before));
  phy_cmd_hold = 0;

  for (int k = 1; k < 6; k++) read_burst(base + addr_t'(k));
  drain_within(1000, drained);
  if (!drained) recover_from_hang("writes and reads did not complete after phy_cmd was released");
  case_name = "";
endtask

// FLUSH written at each offset from 0 to 23 cycles after a copy write, each flush waited for before the next. A flush
// waits for the copy burst in flight (a read at latency 10 and its write) and at most two write-backs, about 60
// cycles; the bound is 600.
task automatic flushes_during_copies();
  row_t rows [5] = '{23'h03_0019, 23'h03_005A, 23'h03_009B, 23'h03_00DC, 23'h03_011D};
  int flushes = 0;
  int written;
  int waited;
  bit ended;
  bit drained;

  case_name = "FLUSH during a row copy";
  phy_latency = 10;
  keep_history = 1;
  write_register(REG_NEXT_SPARE, 32'h50);
  foreach (rows[r]) begin
    row_t spare;
    for (int k = 0; k < 32; k++) preload_burst(row_address(rows[r], 5'(k)), random_burst());
    command_history.delete();
    write_register(REG_RETIRE_ROW, {9'd0, rows[r]});
    if (!model.active_spare(spare)) begin
      fail($sformatf("case %s: model started no copy of row %h", case_name, rows[r]));
      break;
    end
    while (flushes < 48) begin
      written = spare_writes(spare);
      waited = 0;
      while (spare_writes(spare) == written && model.copy_active.size() != 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (model.copy_active.size() == 0) break;
      repeat (flushes % 24) @(posedge clk);
      flush_within(600, ended);
      flushes++;
      if (!ended) begin
        recover_from_hang($sformatf("FLUSH_BUSY still set 600 cycles after flush %0d, written %0d cycles after a copy write, with %0d bursts of row %h read and %0d written",
                                    flushes, (flushes - 1) % 24, commands_to_row(rows[r]), rows[r], spare_writes(spare)));
        keep_history = 0;
        case_name = "";
        return;
      end
    end
    drain_within(4000, drained);
    if (!drained) begin
      recover_from_hang($sformatf("copy of row %h not done after %0d flushes", rows[r], flushes));
      break;
    end
    if (flushes >= 48) break;
  end
  keep_history = 0;
  $display("%0t %0d flushes during copies", $time, flushes);

  foreach (rows[r])
    for (int k = 0; k < 32; k += 3) read_burst(row_address(rows[r], 5'(k)));
  drain_within(2000, drained);
  if (!drained) recover_from_hang("reads of the copied rows did not complete");
  case_name = "";
endtask

// The last copy write held on phy_cmd: COPY_DONE must stay clear until it transfers. The hold starts at the last copy
// read's command and lasts through its data and one IRQ_STATUS read, about 110 cycles.
task automatic copy_done_with_commands_held();
  row_t row = 23'h03_1234;
  row_t spare;
  addr_t last_write;
  logic [31:0] interrupts;
  int waited = 0;
  bit drained;

  case_name = "COPY_DONE against the last copy write";
  phy_latency = 20;
  write_register(REG_IRQ_ENABLE, 32'd0);
  clear_irq(7'h7F);
  for (int k = 0; k < 32; k++) preload_burst(row_address(row, 5'(k)), random_burst());
  keep_history = 1;
  command_history.delete();
  write_register(REG_RETIRE_ROW, {9'd0, row});
  if (!model.active_spare(spare)) begin
    fail($sformatf("case %s: model started no copy of row %h", case_name, row));
    return;
  end
  last_write = row_address(spare, 5'd31);

  while (count_commands(0, row_address(row, 5'd31)) == 0 && waited < 6000) begin
    @(posedge clk);
    waited++;
  end
  if (waited == 6000) fail($sformatf("case %s: no copy read of burst 31 of row %h within 6000 cycles", case_name, row));
  phy_cmd_hold = 1;
  repeat (phy_latency + 40) @(posedge clk);
  read_register(REG_IRQ_STATUS, interrupts);
  if (interrupts[IRQ_COPY_DONE] && count_commands(1, last_write) == 0)
    fail($sformatf("case %s: IRQ_STATUS.COPY_DONE reads 1 while the last copy write to %h has not transferred", case_name,
                   last_write));
  phy_cmd_hold = 0;

  drain_within(1000, drained);
  if (!drained) recover_from_hang($sformatf("copy of row %h did not end once phy_cmd was released", row));
  keep_history = 0;
  wait_quiet();
  check_irq();
  check_table_set(set_of_row(row));
  clear_irq(7'h7F);
  write_register(REG_IRQ_ENABLE, 32'h7F);
  case_name = "";
endtask

// Reads of a retired row stream during another row's copy, and the retired row's spare lines share their sets with
// both lines of each copy burst. Every read or copy burst needs at most a fill and a write-back of about 60 cycles at
// latency 26, so a stretch of 500 cycles without a transfer is a hang. The copy takes about 3,000 cycles under this
// traffic; the bound is 30,000.
task automatic retired_reads_during_copy();
  row_t loaded = 23'h01_2828;
  row_t copied = 23'h02_A802;
  logic [7:0] index = 8'h42;
  int way = -1;
  int scanned = 0;
  int copy_reads = 0;
  int waited = 0;
  bit drained;

  case_name = "reads of a retired row in a copy's sets";
  for (int k = 0; k < 32; k++) begin
    preload_burst(row_address(spare_row(SPARE_BASE_ROW, index), 5'(k)), random_burst());
    preload_burst(row_address(copied, 5'(k)), random_burst());
  end
  for (int w = TABLE_WAYS - 1; w >= 0; w--) if (!model.table_valid[set_of_row(loaded)][w]) way = w;
  write_register(REG_TABLE_INDEX, {24'd0, 2'(way), set_of_row(loaded)});
  write_register(REG_TABLE_DATA, {4'd0, 1'b1, tag_of_row(loaded), index, STATE_RETIRED});
  write_register(REG_NEXT_SPARE, 32'd2);
  phy_latency = 26;
  keep_history = 1;
  command_history.delete();

  // the reads follow the copy's group of bursts, so that they meet it in the set that both use
  write_register(REG_RETIRE_ROW, {9'd0, copied});
  while (model.copy_active.size() != 0 && stalled_cycles < 500 && waited < 30000) begin
    while (scanned < command_history.size()) begin
      if (!command_history[scanned].write && row_of(command_history[scanned].address) == copied) copy_reads++;
      scanned++;
    end
    if (pending_requests.size() < 2)
      read_burst(row_address(loaded, 5'(8 * ((copy_reads > 31 ? 31 : copy_reads) / 8) + random_below(8))));
    @(posedge clk);
    waited++;
  end
  drain_within(30000, drained);
  if (!drained) recover_from_hang($sformatf("copy of row %h with %0d reads of row %h outstanding", copied,
                                            expected_reads.size() + pending_requests.size(), loaded));
  keep_history = 0;
  phy_latency = 6;
  for (int k = 0; k < 32; k += 3) read_burst(row_address(copied, 5'(k)));
  drain_within(2000, drained);
  if (!drained) recover_from_hang("reads of the copied row did not complete");
  check_table_set(set_of_row(copied));
  case_name = "";
endtask

// register writes return the old word; reg_rdata holds through a register-port reset with no access open
task automatic register_returns();
  logic [31:0] answer;
  bit changed = 0;

  case_name = "old values returned by register writes";
  write_register(REG_NEXT_SPARE, 32'h100);
  write_register(REG_RETIRE_ROW, 32'h01_2345);
  write_register(REG_RETIRE_ROW, 32'h05_4321);
  repeat (40) @(posedge clk);
  write_register(REG_TABLE_INDEX, 32'h11);
  write_register(REG_TABLE_DATA, 32'h012_3456);
  write_register(REG_TABLE_INDEX, 32'h22);
  write_register(REG_TABLE_DATA, 32'h065_4321);
  write_register(REG_TABLE_INDEX, 32'h11);
  write_register(REG_TABLE_DATA, 32'h011_1111);
  write_register(REG_TABLE_INDEX, 32'h22);
  write_register(REG_TABLE_DATA, 32'h0);
  write_register(REG_TABLE_INDEX, 32'h11);
  write_register(REG_TABLE_DATA, 32'h0);
  write_register(REG_NEXT_SPARE, 32'h0);
  check_registers();
  clear_irq(7'h7F);

  case_name = "reg_rdata through a register-port reset";
  write_register(REG_THRESHOLD, 32'h121);
  write_register(REG_THRESHOLD, 32'h142);
  answer = reg_rdata;
  repeat (4) @(posedge reg_clk);
  #(1.1);
  reg_rst_n = 1'b0;
  for (int edge_count = 1; edge_count <= 10; edge_count++) begin
    @(posedge reg_clk);
    if (edge_count == 4) begin
      #(1.3);
      reg_rst_n = 1'b1;
    end
    #(0.5);
    if (reg_rdata !== answer && !changed) begin
      fail($sformatf("case %s: reg_rdata reads %h with reg_ack low, %0d reg_clk edges after the reset began; the last acknowledge gave %h",
                     case_name, reg_rdata, edge_count, answer));
      changed = 1;
    end
  end
  check_register(REG_THRESHOLD);
  case_name = "";
endtask
