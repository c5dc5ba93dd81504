module iecc_error_log (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        push_valid,
  input  logic [27:0] push_addr,
  input  logic        push_beat,
  input  logic [7:0]  push_outcome,
  input  logic [31:0] push_syndrome,
  input  logic        push_uncounted,
  input  logic        pop,

  output logic [4:0]  count,
  output logic [7:0]  lost,
  output logic [27:0] head_addr,
  output logic        head_beat,
  output logic [7:0]  head_outcome,
  output logic [31:0] head_syndrome,
  output logic        head_uncounted,
  output logic        overflow_event
);

  logic [69:0]       push_word;
  logic [16:0][69:0] entry;
  logic [4:0]        insert_index;
  logic              full;
  logic              removed;
  logic              stored;
  logic              dropped;

  // a pop in the same cycle frees the slot that a push into a full log needs
  assign full = count == 5'd16;
  assign removed = pop && count != 5'd0;
  assign stored = push_valid && (!full || pop);
  assign dropped = push_valid && !stored;

  // the oldest entry is always in slot 0, so the head reaches the register
  // read mux straight from flops, and a pop shifts every slot down by one
  assign push_word = {push_uncounted, push_beat, push_outcome, push_syndrome, push_addr};
  assign insert_index = count - {4'd0, removed};
  assign entry[16] = push_word;

  for (genvar i = 0; i < 16; i++) begin : slot
    logic        load;
    logic        slot_clk;
    logic [69:0] contents;

    assign load = stored && insert_index == i;

    iecc_clock_gate gate (
      .clk         (clk),
      .enable      (removed || load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      contents <= load ? push_word : entry[i + 1];
    end

    assign entry[i] = contents;
  end

  assign head_addr = entry[0][27:0];
  assign head_syndrome = entry[0][59:28];
  assign head_outcome = entry[0][67:60];
  assign head_beat = entry[0][68];
  assign head_uncounted = entry[0][69];

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 5'd0;
    end else begin
      count <= count + {4'd0, stored} - {4'd0, removed};
    end
  end

  // lost entries
  always_ff @(posedge clk) begin
    if (reset) begin
      lost <= 8'd0;
    end else if (dropped && lost != 8'd255) begin
      lost <= lost + 8'd1;
    end else if (removed && count == 5'd1 && !stored) begin
      lost <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= dropped;
    end
  end

endmodule
