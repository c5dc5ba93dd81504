module iecc_port_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         sch_req_valid,
  input logic         sch_req_ready,
  input logic         sch_req_write,
  input logic [27:0]  sch_req_addr,
  input logic         sch_wdata_valid,
  input logic         sch_wdata_ready,
  input logic [255:0] sch_wdata_data,
  input logic [3:0]   sch_wdata_mask,
  input logic         sch_rdata_valid,
  input logic         sch_rdata_ready,
  input logic [255:0] sch_rdata_data,
  input logic [3:0]   sch_rdata_error,
  input logic         phy_cmd_valid,
  input logic         phy_cmd_ready,
  input logic         phy_cmd_write,
  input logic [27:0]  phy_cmd_addr,
  input logic         phy_wdata_valid,
  input logic         phy_wdata_ready,
  input logic [255:0] phy_wdata_data,
  input logic [31:0]  phy_wdata_mask,
  input logic         phy_rdata_valid,
  input logic         phy_rdata_ready,
  input logic         reg_req,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         reg_error
);

  import iecc_model_pkg::*;
  import iecc_tb_pkg::*;

  // block outputs hold valid and payload until the transfer

  property held(logic valid, logic ready);
    @(posedge clk) disable iff (!rst_n) valid && !ready |=> valid;
  endproperty

  assert property (held(sch_rdata_valid, sch_rdata_ready))
    else fail("sch_rdata_valid dropped before its transfer");
  assert property (@(posedge clk) disable iff (!rst_n)
                   sch_rdata_valid && !sch_rdata_ready |=> $stable(sch_rdata_data) && $stable(sch_rdata_error))
    else fail("sch_rdata payload changed while waiting");
  assert property (held(phy_cmd_valid, phy_cmd_ready))
    else fail("phy_cmd_valid dropped before its transfer");
  assert property (@(posedge clk) disable iff (!rst_n)
                   phy_cmd_valid && !phy_cmd_ready |=> $stable(phy_cmd_write) && $stable(phy_cmd_addr))
    else fail("phy_cmd payload changed while waiting");
  assert property (held(phy_wdata_valid, phy_wdata_ready))
    else fail("phy_wdata_valid dropped before its transfer");
  assert property (@(posedge clk) disable iff (!rst_n)
                   phy_wdata_valid && !phy_wdata_ready |=> $stable(phy_wdata_data) && $stable(phy_wdata_mask))
    else fail("phy_wdata payload changed while waiting");

  // the bench's own drivers keep the same rule

  assert property (held(sch_req_valid, sch_req_ready))
    else fail("bench dropped sch_req_valid");
  assert property (@(posedge clk) disable iff (!rst_n)
                   sch_req_valid && !sch_req_ready |=> $stable(sch_req_write) && $stable(sch_req_addr))
    else fail("bench changed a waiting request");
  assert property (held(sch_wdata_valid, sch_wdata_ready))
    else fail("bench dropped sch_wdata_valid");
  assert property (@(posedge clk) disable iff (!rst_n)
                   sch_wdata_valid && !sch_wdata_ready |=> $stable(sch_wdata_data) && $stable(sch_wdata_mask))
    else fail("bench changed a waiting write beat");

  // outputs are known outside reset

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!$isunknown({sch_req_ready, sch_wdata_ready, sch_rdata_valid, phy_cmd_valid, phy_wdata_valid,
                           phy_rdata_ready}))
        else fail("a valid or ready output of the core is unknown");
      if (sch_rdata_valid)
        assert (!$isunknown({sch_rdata_data, sch_rdata_error})) else fail("sch_rdata payload is unknown");
      if (phy_cmd_valid)
        assert (!$isunknown({phy_cmd_write, phy_cmd_addr})) else fail("phy_cmd payload is unknown");
      if (phy_wdata_valid)
        assert (!$isunknown({phy_wdata_data, phy_wdata_mask})) else fail("phy_wdata payload is unknown");
    end
  end

  // nothing is accepted or presented while rst_n is low, from the moment it falls

  function automatic bit core_ports_quiet();
    return !sch_req_ready && !sch_wdata_ready && !sch_rdata_valid && !phy_cmd_valid && !phy_wdata_valid
        && !phy_rdata_ready;
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      assert (core_ports_quiet())
        else fail($sformatf("core port active in reset: req_ready %b wdata_ready %b rdata_valid %b cmd_valid %b wdata_valid %b phy_rdata_ready %b",
                            sch_req_ready, sch_wdata_ready, sch_rdata_valid, phy_cmd_valid, phy_wdata_valid,
                            phy_rdata_ready));
  end

  always @(negedge rst_n) begin
    #(0.02);
    assert (core_ports_quiet()) else fail("core port still active just after rst_n fell");
  end

  // no scheduler transfer before ENABLE is set

  always @(posedge clk) begin
    if (rst_n && !enable_requested)
      assert (!sch_req_ready && !sch_wdata_ready)
        else fail("scheduler port ready while ENABLE is clear");
  end

  // write beats held against their commands

  function automatic bit in_carve_out(addr_t address);
    return addr_t'(address - model.check_base) < addr_t'(CARVE_OUT_LINES);
  endfunction

  // A scheduler write command goes to the request's own burst or to the same burst of a spare row. The active copy's
  // spare takes copy writes too, so it counts only for a request of the row whose entry points there.
  function automatic bit command_of(addr_t request, addr_t address);
    row_t spare;
    int way;
    if (address == request) return 1;
    if (burst_in_row(address) != burst_in_row(request) || address[27:13] != model.spare_base[22:8]) return 0;
    if (!model.active_spare(spare) || row_of(address) != spare) return 1;
    way = model.table_way(row_of(request));
    return way >= 0 && spare_row(model.spare_base, model.table_spare[set_of_row(row_of(request))][way]) == spare;
  endfunction

  addr_t accepted_writes [$];
  addr_t twin_writes [$];
  int    beats_taken = 0;
  int    writes_issued = 0;
  bit    held_failed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      accepted_writes.delete();
      twin_writes.delete();
      beats_taken = 0;
      writes_issued = 0;
    end else begin
      if (sch_wdata_valid && sch_wdata_ready) beats_taken++;
      if (sch_req_valid && sch_req_ready && sch_req_write) accepted_writes.push_back(sch_req_addr);
      if (phy_cmd_valid && phy_cmd_ready && phy_cmd_write && !in_carve_out(phy_cmd_addr)) begin
        automatic int twin = -1;
        foreach (twin_writes[i]) if (twin < 0 && twin_writes[i] == phy_cmd_addr) twin = i;
        if (twin >= 0) begin
          twin_writes.delete(twin);
        end else if (accepted_writes.size() > 0 && command_of(accepted_writes[0], phy_cmd_addr)) begin
          automatic addr_t request = accepted_writes.pop_front();
          automatic row_t spare;
          writes_issued++;
          // a write of the row under copy goes to the spare as well
          if (phy_cmd_addr == request && model.copying(row_of(request)) && model.table_way(row_of(request)) >= 0) begin
            spare = spare_row(model.spare_base,
                              model.table_spare[set_of_row(row_of(request))][model.table_way(row_of(request))]);
            twin_writes.push_back(row_address(spare, burst_in_row(request)));
          end
        end
      end
      if (beats_taken - 2 * writes_issued > 8 && !held_failed) begin
        fail($sformatf("%0d scheduler write beats held whose commands have not transferred, the buffer holds 8",
                       beats_taken - 2 * writes_issued));
        held_failed = 1;
      end
    end
  end

  // A request that waited through a flush is accepted only after every write-back of the flush has transferred.
  // Copies and requests taken while the FLUSH write was open make the order unknown, so those flushes are skipped.
  bit flush_watch = 0;
  bit flush_unsure = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_watch = 0;
      flush_unsure = 0;
    end else begin
      if (flush_acknowledged) begin
        flush_watch = !flush_unsure && model.copy_active.size() == 0;
        flush_unsure = 0;
        flush_acknowledged = 0;
      end
      if (sch_req_valid && sch_req_ready) begin
        if (flush_write_open) flush_unsure = 1;
        if (flush_watch && phy_cmd_valid && !phy_cmd_ready && phy_cmd_write && in_carve_out(phy_cmd_addr))
          fail($sformatf("request to %h accepted after a flush while its write-back to %h has not transferred",
                         sch_req_addr, phy_cmd_addr));
        flush_watch = 0;
      end
    end
  end

  // four-phase register handshake

  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_ack && !reg_ack_seen)
      assert (reg_req_seen) else fail("reg_ack rose with no request");
    if (!reg_ack && reg_ack_seen && reg_rst_n)
      assert (!reg_req_seen) else fail("reg_ack fell while reg_req was still high");
    if (!reg_rst_n)
      assert (!reg_ack) else fail("reg_ack high while reg_rst_n is low");
    if (reg_ack && reg_rst_n)
      assert (!$isunknown({reg_rdata, reg_error})) else fail("register read data unknown while reg_ack is high");
    reg_ack_seen <= reg_ack;
    reg_req_seen <= reg_req;
  end

  always @(negedge reg_rst_n) begin
    #(0.02);
    assert (!reg_ack) else fail("reg_ack still high just after reg_rst_n fell");
  end

  // Both signals are sampled mid-cycle as well, because the bench lowers reg_req at the same edge at which a
  // faulty block could lower reg_ack. The block sees reg_req low only through its synchronizers, so reg_ack
  // must never fall within the cycle in which reg_req falls.
  logic reg_ack_middle = 1'b0;
  logic reg_req_middle = 1'b0;
  bit   reg_reset_since = 1'b0;

  always @(negedge reg_rst_n) reg_reset_since = 1'b1;

  // reg_rdata and reg_error hold while reg_ack is low, from the first acknowledge after power-up on
  logic [32:0] reg_answer = '0;
  bit          reg_answered = 0;
  bit          answer_failed = 0;

  always @(negedge reg_clk) begin
    if (reg_answered && !reg_ack && {reg_error, reg_rdata} !== reg_answer && !answer_failed) begin
      fail($sformatf("reg_rdata changed from %h to %h (reg_error %b to %b) while reg_ack was low, reg_rst_n %b",
                     reg_answer[31:0], reg_rdata, reg_answer[32], reg_error, reg_rst_n));
      answer_failed = 1;
    end
    reg_answer = {reg_error, reg_rdata};
    if (reg_ack) reg_answered = 1;
  end

  always @(negedge reg_clk) begin
    if (reg_ack_middle && !reg_ack && reg_rst_n && !reg_reset_since)
      assert (!reg_req_middle) else fail("reg_ack fell before the block could have seen reg_req fall");
    reg_ack_middle = reg_ack;
    reg_req_middle = reg_req;
    reg_reset_since = !reg_rst_n;
  end

endmodule
