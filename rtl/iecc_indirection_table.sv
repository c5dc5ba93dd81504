module iecc_indirection_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // request lookup: set in cycle 1, compare in cycle 2
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_set,
  input  logic [16:0] compare_tag,
  output logic        compare_hit,
  output logic [1:0]  compare_state,
  output logic [7:0]  compare_spare,
  output logic        steal,

  // register load and read-back
  input  logic        register_valid,
  input  logic        register_write,
  input  logic [7:0]  register_index,
  input  logic [27:0] register_write_data,
  output logic        register_done,
  output logic [27:0] register_read_data,

  // copy engine
  input  logic        allocate_valid,
  input  logic [22:0] allocate_row,
  input  logic [7:0]  allocate_spare,
  output logic        allocate_done,
  output logic        allocate_duplicate,
  output logic        allocate_full,
  output logic [1:0]  allocate_way,
  input  logic        retire_valid,
  input  logic [1:0]  retire_way,
  output logic        retire_done,

  output logic        sweep_done
);

  // entry: valid, tag, spare index, state
  localparam logic [1:0] STATE_COPYING = 2'd2;
  localparam logic [1:0] STATE_RETIRED = 2'd3;

  typedef enum logic [2:0] {
    TABLE_SWEEP,
    TABLE_IDLE,
    TABLE_REGISTER,
    TABLE_ALLOCATE_READ,
    TABLE_ALLOCATE_WAIT,
    TABLE_ALLOCATE_WRITE,
    TABLE_RETIRE,
    TABLE_FINISH
  } table_state_t;

  table_state_t state;
  logic [5:0]   sweep_count;
  logic         register_pending;
  logic         register_taken;
  logic         register_read_wait;
  logic [1:0]   register_way;

  // stolen-cycle access, registered one cycle ahead
  logic         own_enable;
  logic [3:0]   own_write;
  logic [5:0]   own_address;
  logic [27:0]  own_write_data;

  logic [27:0]  entry [4];
  logic         macro_enable [4];
  logic         macro_write [4];
  logic [5:0]   macro_address;
  logic [27:0]  macro_write_data;

  assign steal = own_enable;
  assign macro_address = own_enable ? own_address : lookup_set;
  assign macro_write_data = own_write_data;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign macro_enable[w] = own_enable | lookup_valid;
    assign macro_write[w] = own_enable & own_write[w];

    iecc_sram_64x28 entries (
      .clk        (clk),
      .enable     (macro_enable[w]),
      .write      (macro_write[w]),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (entry[w])
    );
  end

  // cycle-2 compare: at most one way holds a row
  always_comb begin
    compare_hit = 1'b0;
    compare_state = 2'd0;
    compare_spare = 8'd0;
    for (int w = 3; w >= 0; w--) begin
      if (entry[w][27] && entry[w][26:10] == compare_tag) begin
        compare_hit = 1'b1;
        compare_state = entry[w][1:0];
        compare_spare = entry[w][9:2];
      end
    end
  end

  // allocation check on the entries read in the stolen cycle
  logic       allocate_match;
  logic       allocate_free;
  logic [1:0] allocate_free_way;

  always_comb begin
    allocate_match = 1'b0;
    allocate_free = 1'b0;
    allocate_free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (entry[w][27] && entry[w][26:10] == allocate_row[22:6]) begin
        allocate_match = 1'b1;
      end
      if (!entry[w][27]) begin
        allocate_free = 1'b1;
        allocate_free_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= TABLE_SWEEP;
      sweep_count <= 6'd0;
      sweep_done <= 1'b0;
      register_pending <= 1'b0;
      register_taken <= 1'b0;
      register_read_wait <= 1'b0;
      register_way <= 2'd0;
      register_done <= 1'b0;
      register_read_data <= 28'd0;
      allocate_done <= 1'b0;
      allocate_duplicate <= 1'b0;
      allocate_full <= 1'b0;
      allocate_way <= 2'd0;
      retire_done <= 1'b0;
      own_enable <= 1'b1;
      own_write <= 4'hF;
      own_address <= 6'd0;
      own_write_data <= 28'd0;
    end else begin
      register_done <= 1'b0;
      allocate_done <= 1'b0;
      retire_done <= 1'b0;
      own_enable <= 1'b0;
      own_write <= 4'd0;
      // the request is held until it is answered, so it is taken once
      if (register_valid && !register_taken) begin
        register_pending <= 1'b1;
        register_taken <= 1'b1;
      end
      if (!register_valid) begin
        register_taken <= 1'b0;
      end
      if (register_read_wait) begin
        register_read_wait <= 1'b0;
        register_done <= 1'b1;
        register_read_data <= entry[register_way];
      end
      case (state)
        TABLE_SWEEP: begin
          sweep_count <= sweep_count + 6'd1;
          if (sweep_count == 6'd63) begin
            state <= TABLE_IDLE;
            sweep_done <= 1'b1;
          end else begin
            own_enable <= 1'b1;
            own_write <= 4'hF;
            own_address <= sweep_count + 6'd1;
            own_write_data <= 28'd0;
          end
        end
        TABLE_IDLE: begin
          if (allocate_valid) begin
            own_enable <= 1'b1;
            own_address <= allocate_row[5:0];
            state <= TABLE_ALLOCATE_READ;
          end else if (retire_valid) begin
            own_enable <= 1'b1;
            own_write[retire_way] <= 1'b1;
            own_address <= allocate_row[5:0];
            own_write_data <= {1'b1, allocate_row[22:6], allocate_spare, STATE_RETIRED};
            state <= TABLE_RETIRE;
          end else if (register_pending) begin
            register_pending <= 1'b0;
            register_way <= register_index[7:6];
            own_enable <= 1'b1;
            own_address <= register_index[5:0];
            own_write_data <= register_write_data;
            state <= TABLE_REGISTER;
          end
        end
        TABLE_REGISTER: begin
          // a write first reads its entry and writes it in the next stolen
          // cycle, because the macro's read data is undefined in a write cycle
          own_enable <= register_write;
          own_write[register_way] <= register_write;
          register_read_wait <= 1'b1;
          state <= TABLE_FINISH;
        end
        TABLE_ALLOCATE_READ: begin
          state <= TABLE_ALLOCATE_WAIT;
        end
        TABLE_ALLOCATE_WAIT: begin
          allocate_way <= allocate_free_way;
          if (allocate_match || !allocate_free) begin
            allocate_done <= 1'b1;
            allocate_duplicate <= allocate_match;
            allocate_full <= !allocate_match;
            state <= TABLE_FINISH;
          end else begin
            own_enable <= 1'b1;
            own_write[allocate_free_way] <= 1'b1;
            own_address <= allocate_row[5:0];
            own_write_data <= {1'b1, allocate_row[22:6], allocate_spare, STATE_COPYING};
            state <= TABLE_ALLOCATE_WRITE;
          end
        end
        TABLE_ALLOCATE_WRITE: begin
          allocate_done <= 1'b1;
          allocate_duplicate <= 1'b0;
          allocate_full <= 1'b0;
          state <= TABLE_FINISH;
        end
        TABLE_RETIRE: begin
          retire_done <= 1'b1;
          state <= TABLE_FINISH;
        end
        default: begin
          state <= TABLE_IDLE;
        end
      endcase
    end
  end

endmodule
