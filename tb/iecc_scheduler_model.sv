module iecc_scheduler_model (
  input  logic         clk,
  input  logic         rst_n,
  output logic         sch_req_valid,
  input  logic         sch_req_ready,
  output logic         sch_req_write,
  output logic [27:0]  sch_req_addr,
  output logic         sch_wdata_valid,
  input  logic         sch_wdata_ready,
  output logic [255:0] sch_wdata_data,
  output logic [3:0]   sch_wdata_mask,
  input  logic         sch_rdata_valid,
  output logic         sch_rdata_ready,
  input  logic [255:0] sch_rdata_data,
  input  logic [3:0]   sch_rdata_error
);

  import iecc_model_pkg::*;
  import iecc_tb_pkg::*;

  request    current = null;
  write_beat beat_now = null;
  int        cycle = 0;
  int        read_beat = 0;
  bit        candidate_match [2] = '{1, 1};
  bit        beat_failed = 0;

  function automatic string beat_difference(burst_outcome outcome, int beat);
    string text = "";
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] expected = outcome.data[256 * beat + 64 * lane +: 64];
      logic [63:0] seen = sch_rdata_data[64 * lane +: 64];
      if (expected !== seen || outcome.error[4 * beat + lane] !== sch_rdata_error[lane])
        text = {text, $sformatf(" lane %0d expected %h error %b, got %h error %b;", lane, expected,
                                outcome.error[4 * beat + lane], seen, sch_rdata_error[lane])};
    end
    return text;
  endfunction

  function automatic void score_beat();
    read_expect head;
    bit any = 0;
    if (expected_reads.size() == 0) begin
      fail($sformatf("read beat %h with no read outstanding", sch_rdata_data[63:0]));
      return;
    end
    head = expected_reads[0];
    foreach (head.candidates[i]) begin
      burst_outcome outcome = head.candidates[i];
      if (!candidate_match[i]) continue;
      if (outcome.data[256 * read_beat +: 256] !== sch_rdata_data
          || outcome.error[4 * read_beat +: 4] !== sch_rdata_error)
        candidate_match[i] = 0;
      else
        any = 1;
    end
    if (!any) begin
      fail($sformatf("read %0d of %h (physical %h) beat %0d:%s", head.serial, head.logical,
                     head.candidates[0].physical, read_beat, beat_difference(head.candidates[0], read_beat)));
      beat_failed = 1;
    end
    if (read_beat == 1) begin
      int chosen = 0;
      if (head.candidates.size() > 1 && !beat_failed) begin
        // keep only the places that the data agrees with
        read_expect narrowed = new();
        narrowed.logical = head.logical;
        narrowed.table_hit = head.table_hit;
        narrowed.serial = head.serial;
        foreach (head.candidates[i]) if (candidate_match[i]) narrowed.candidates.push_back(head.candidates[i]);
        head = narrowed;
      end
      if (!beat_failed) model.complete_read(head, chosen);
      void'(expected_reads.pop_front());
      reads_completed++;
      read_beat = 0;
      candidate_match = '{1, 1};
      beat_failed = 0;
    end else begin
      read_beat = 1;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sch_req_valid <= 1'b0;
      sch_req_write <= 1'b0;
      sch_req_addr <= '0;
      sch_wdata_valid <= 1'b0;
      sch_wdata_data <= '0;
      sch_wdata_mask <= '0;
      sch_rdata_ready <= 1'b0;
      current = null;
      beat_now = null;
      read_beat = 0;
      candidate_match = '{1, 1};
      beat_failed = 0;
      reset_scheduler();
    end else begin
      cycle++;

      // requests
      if (sch_req_valid && sch_req_ready) begin
        current.accepted = 1;
        current.accepted_at = $realtime;
        current.accepted_cycle = cycle;
        last_accept_at = $realtime;
        requests_accepted++;
        if (current.write) model.accept_write(current.address, current.data, current.lanes);
        else expected_reads.push_back(model.accept_read(current.address));
        current = null;
      end
      if (current == null && pending_requests.size() > 0) begin
        if (pending_requests[0].hold_cycles > 0) pending_requests[0].hold_cycles--;
        else if (!chance(request_gap_percent)) current = pending_requests.pop_front();
      end
      sch_req_valid <= (current != null);
      if (current != null) begin
        sch_req_write <= current.write;
        sch_req_addr <= current.address;
      end

      // write beats, in request order, released before or after their request
      if (sch_wdata_valid && sch_wdata_ready) begin
        write_beats_sent++;
        beat_now = null;
      end
      if (beat_now == null && pending_beats.size() > 0) begin
        automatic request owner = pending_beats[0].owner;
        if (owner.beat_delay < 0 || (owner.accepted && cycle - owner.accepted_cycle >= owner.beat_delay))
          beat_now = pending_beats.pop_front();
      end
      sch_wdata_valid <= (beat_now != null);
      if (beat_now != null) begin
        sch_wdata_data <= beat_now.owner.data[256 * beat_now.beat +: 256];
        sch_wdata_mask <= beat_now.owner.lanes[4 * beat_now.beat +: 4];
      end

      // read beats
      if (sch_rdata_valid && sch_rdata_ready) begin
        read_beats_seen++;
        score_beat();
      end
      sch_rdata_ready <= chance(rdata_ready_percent);
    end
  end

endmodule
