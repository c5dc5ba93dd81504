package iecc_tb_pkg;

  import iecc_model_pkg::*;

  iecc_model  model;
  iecc_memory dram;

  // traffic shape
  int phy_latency = 6;
  int phy_gap_percent = 0;
  int phy_cmd_ready_percent = 100;
  int phy_wdata_ready_percent = 100;
  int rdata_ready_percent = 100;
  int request_gap_percent = 0;

  // phy_cmd_ready or phy_wdata_ready held low while set, and one read returned late
  bit    phy_cmd_hold = 0;
  bit    phy_wdata_hold = 0;
  addr_t slow_read_address = '0;
  int    slow_read_cycles = 0;

  // how many edges a write command may lead its first beat
  int write_data_slack = 4;

  bit trace = 0;

  // the directed case under way, named by the watchdogs
  string case_name = "";

  // a FLUSH write from its request to its acknowledge, and an acknowledged one
  bit flush_write_open = 0;
  bit flush_acknowledged = 0;

  int failures = 0;
  int failure_limit = 20;
  bit finish_requested = 0;

  function automatic void fail(string text);
    failures++;
    $display("%0t BENCH FAIL %s", $time, text);
    if (failures >= failure_limit) finish_requested = 1;
  endfunction

  // xorshift, so that runs repeat under any simulator seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic burst_t random_burst();
    burst_t value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = random32();
    return value;
  endfunction

  class request;
    bit     write;
    addr_t  address;
    burst_t data;
    logic [7:0] lanes;         // beat 1 in [7:4]
    int     beat_delay;        // negative: beats go out as soon as they can
    int     hold_cycles;       // idle cycles before the request is presented
    bit     accepted;
    realtime accepted_at;
    int     accepted_cycle;
    int     id;
  endclass

  class write_beat;
    request owner;
    int     beat;
  endclass

  // scheduler driver state
  request     pending_requests [$];
  write_beat  pending_beats [$];
  read_expect expected_reads [$];
  int         requests_made = 0;
  int         requests_accepted = 0;
  int         reads_completed = 0;
  int         read_beats_seen = 0;
  int         write_beats_sent = 0;
  realtime    last_accept_at = 0;
  bit         enable_requested = 0;

  // PHY side state
  class command;
    bit      write;
    addr_t   address;
    realtime issued_at;
    realtime data_at;
  endclass

  command     command_history [$];
  bit         keep_history = 0;
  int         commands_outstanding = 0;
  int         read_beats_owed = 0;
  int         write_beats_owed = 0;
  realtime    last_command_at = 0;

  function automatic request make_request(bit write, addr_t address, burst_t data, logic [7:0] lanes,
                                          int beat_delay);
    request item = new();
    item.write = write;
    item.address = address;
    item.data = data;
    item.lanes = lanes;
    item.beat_delay = beat_delay;
    item.hold_cycles = 0;
    item.accepted = 0;
    item.accepted_at = 0;
    item.accepted_cycle = 0;
    item.id = requests_made++;
    return item;
  endfunction

  function automatic void queue_request(request item);
    pending_requests.push_back(item);
    if (item.write) begin
      for (int beat = 0; beat < 2; beat++) begin
        write_beat piece = new();
        piece.owner = item;
        piece.beat = beat;
        pending_beats.push_back(piece);
      end
    end
  endfunction

  function automatic void read_burst(addr_t address);
    queue_request(make_request(0, address, '0, '0, 0));
  endfunction

  function automatic void write_burst(addr_t address, burst_t data, logic [7:0] lanes = 8'hFF,
                                      int beat_delay = -1);
    queue_request(make_request(1, address, data, lanes, beat_delay));
  endfunction

  function automatic bit scheduler_idle();
    return pending_requests.size() == 0 && pending_beats.size() == 0 && expected_reads.size() == 0;
  endfunction

  function automatic bit phy_idle();
    return commands_outstanding == 0 && read_beats_owed == 0 && write_beats_owed == 0;
  endfunction

  // both sides dropped by a core reset
  function automatic void reset_scheduler();
    pending_requests.delete();
    pending_beats.delete();
    expected_reads.delete();
  endfunction

  function automatic string lanes_text(logic [7:0] lanes);
    return $sformatf("%0d%0d%0d%0d", lanes[7:6], lanes[5:4], lanes[3:2], lanes[1:0]);
  endfunction

endpackage
