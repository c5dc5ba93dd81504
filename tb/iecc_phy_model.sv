module iecc_phy_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phy_cmd_valid,
  output logic         phy_cmd_ready,
  input  logic         phy_cmd_write,
  input  logic [27:0]  phy_cmd_addr,
  input  logic         phy_wdata_valid,
  output logic         phy_wdata_ready,
  input  logic [255:0] phy_wdata_data,
  input  logic [31:0]  phy_wdata_mask,
  output logic         phy_rdata_valid,
  input  logic         phy_rdata_ready,
  output logic [255:0] phy_rdata_data
);

  import iecc_model_pkg::*;
  import iecc_tb_pkg::*;

  typedef struct {
    beat_t      data;
    logic [31:0] enables;
  } stored_beat_t;

  typedef struct {
    beat_t data;
    int    due;
  } return_beat_t;

  typedef struct {
    int     issued;
    int     paid;
    addr_t  address;
    command item;
  } owed_write_t;

  command       commands [$];
  stored_beat_t beats [$];
  return_beat_t returns [$];
  owed_write_t  owed [$];
  int           cycle = 0;
  int           prepaid = 0;
  int           last_paid = 0;
  int           reported_wait = -1;
  bit           ready_failed = 0;
  bit           early_failed = 0;

  function automatic bit in_carve_out(addr_t address);
    addr_t offset = address - model.check_base;
    return offset < addr_t'(CARVE_OUT_LINES);
  endfunction

  function automatic void execute();
    while (commands.size() > 0) begin
      command head = commands[0];
      if (head.write) begin
        burst_t data;
        logic [63:0] enables;
        if (beats.size() < 2) break;
        data[255:0] = beats[0].data;
        enables[31:0] = beats[0].enables;
        data[511:256] = beats[1].data;
        enables[63:32] = beats[1].enables;
        void'(beats.pop_front());
        void'(beats.pop_front());
        if (in_carve_out(head.address) && enables != '1)
          fail($sformatf("write to the check carve-out at %h with byte enables %h", head.address, enables));
        if (trace) $display("%0t PHY stores %h enables %h: %h", $time, head.address, enables, data);
        dram.write(head.address, data, enables);
      end else begin
        burst_t data = dram.read(head.address);
        int due = cycle + phy_latency;
        if (slow_read_cycles > 0 && head.address == slow_read_address) begin
          due += slow_read_cycles;
          slow_read_cycles = 0;
        end
        if (returns.size() > 0 && returns[returns.size() - 1].due >= due) due = returns[returns.size() - 1].due + 1;
        returns.push_back('{data: data[255:0], due: due});
        returns.push_back('{data: data[511:256], due: due + 1});
        read_beats_owed += 2;
      end
      void'(commands.pop_front());
      commands_outstanding--;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_cmd_ready <= 1'b0;
      phy_wdata_ready <= 1'b0;
      phy_rdata_valid <= 1'b0;
      phy_rdata_data <= '0;
      commands.delete();
      beats.delete();
      returns.delete();
      owed.delete();
      prepaid = 0;
      reported_wait = -1;
      ready_failed = 0;
      early_failed = 0;
      commands_outstanding = 0;
      read_beats_owed = 0;
      write_beats_owed = 0;
    end else begin
      cycle++;

      // commands, executed in issue order
      if (phy_cmd_valid && phy_cmd_ready) begin
        automatic command item = new();
        row_t spare;
        item.write = phy_cmd_write;
        item.address = phy_cmd_addr;
        item.issued_at = $realtime;
        commands.push_back(item);
        if (trace) $display("%0t PHY %s %h", $time, phy_cmd_write ? "write" : "read", phy_cmd_addr);
        if (keep_history) command_history.push_back(item);
        commands_outstanding++;
        last_command_at = $realtime;
        if (phy_cmd_write) begin
          automatic int paid = (prepaid >= 2) ? 2 : prepaid;
          prepaid -= paid;
          if (paid < 2) begin
            owed.push_back('{issued: cycle, paid: paid, address: phy_cmd_addr, item: item});
            write_beats_owed += 2 - paid;
          end else begin
            item.data_at = $realtime;
          end
          // the last copy write of a row ends its copy
          if (model.active_spare(spare) && phy_cmd_addr == {spare, 5'd31}) model.finish_copy();
        end
      end

      // write beats, paired with write commands in order
      if (phy_wdata_valid && phy_wdata_ready) begin
        beats.push_back('{data: phy_wdata_data, enables: phy_wdata_mask});
        last_paid = cycle;
        if (owed.size() > 0) begin
          owed[0].paid++;
          write_beats_owed--;
          if (owed[0].paid == 2) begin
            owed[0].item.data_at = $realtime;
            void'(owed.pop_front());
          end
        end else begin
          // paired with the next write command all the same, so that the run goes on
          if (!early_failed)
            fail($sformatf("write beat %h taken on phy_wdata before its write command transferred on phy_cmd",
                           phy_wdata_data[63:0]));
          early_failed = 1;
          prepaid++;
        end
      end else if (phy_wdata_ready && owed.size() > 0) begin
        automatic int due = (owed[0].paid == 0) ? owed[0].issued + write_data_slack : last_paid + 1;
        if (owed[0].paid == 0 && last_paid + 1 > due) due = last_paid + 1;
        if (cycle >= due && reported_wait != owed[0].issued) begin
          fail($sformatf("PHY waits for write data of the write command to %h issued %0d cycles ago",
                         owed[0].address, cycle - owed[0].issued));
          reported_wait = owed[0].issued;
        end
      end

      execute();

      // read beats back in command order
      if (phy_rdata_valid && phy_rdata_ready) begin
        void'(returns.pop_front());
        read_beats_owed--;
      end else if (phy_rdata_valid && !ready_failed) begin
        fail("phy_rdata_ready is low with a read beat owed");
        ready_failed = 1;
      end
      if (phy_rdata_valid && !phy_rdata_ready) begin
        phy_rdata_valid <= 1'b1;
      end else if (returns.size() > 0 && cycle + 1 >= returns[0].due && !chance(phy_gap_percent)) begin
        phy_rdata_valid <= 1'b1;
        phy_rdata_data <= returns[0].data;
      end else begin
        phy_rdata_valid <= 1'b0;
        if (returns.size() > 0 && cycle + 1 >= returns[0].due) returns[0].due++;
      end

      phy_cmd_ready <= !phy_cmd_hold && chance(phy_cmd_ready_percent);
      phy_wdata_ready <= !phy_wdata_hold && chance(phy_wdata_ready_percent);
    end
  end

endmodule
