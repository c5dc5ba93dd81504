module iecc_hold_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         in_valid,
  input  logic [255:0] in_data,

  output logic         line_ready,
  input  logic         pop,
  output logic         out_valid,
  output logic         out_beat,
  output logic [255:0] out_data,
  output logic         released
);

  logic         read_slot;
  logic         second_beat;
  logic         first_clk;
  logic [255:0] first_beat;
  logic         line_clk;
  logic [511:0] line;
  logic         line_pending;
  logic         line_write;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic         read_issued;
  logic         read_returned;
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [255:0] low_write_data;
  logic [255:0] high_write_data;
  logic [255:0] low_read_data;
  logic [255:0] high_read_data;
  logic         second_clk;
  logic [255:0] second_out;
  logic         beat_one_due;
  logic         out_clk;

  // both macros write in even cycles and read in odd ones, and a line is
  // popped only in an even cycle, so its read always finds the odd slot free
  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // input staging
  always_ff @(posedge clk) begin
    if (reset) begin
      second_beat <= 1'b0;
    end else if (in_valid) begin
      second_beat <= !second_beat;
    end
  end

  iecc_clock_gate first_gate (
    .clk         (clk),
    .enable      (in_valid && !second_beat),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= in_data;
  end

  // the next line's beat 0 may overwrite first_beat while this line waits a
  // cycle for its write slot, so the whole line is copied here
  iecc_clock_gate line_gate (
    .clk         (clk),
    .enable      (in_valid && second_beat),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= {in_data, first_beat};
  end

  assign line_write = line_pending && !read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_pending <= 1'b0;
    end else if (in_valid && second_beat) begin
      line_pending <= 1'b1;
    end else if (line_write) begin
      line_pending <= 1'b0;
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
    end else if (line_write) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 6'd0;
    end else if (read_issued) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= 7'd0;
    end else if (!read_slot) begin
      stored <= stored + {6'd0, line_write} - {6'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= read_slot && stored != 7'd0;
    end
  end

  // macros
  assign macro_enable = read_slot ? read_issued : line_pending;
  assign macro_address = read_slot ? read_pointer : write_pointer;
  assign low_write_data = {line[383:256], line[127:0]};
  assign high_write_data = {line[511:384], line[255:128]};

  iecc_sram_64x256 low_lanes (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (!read_slot),
    .address    (macro_address),
    .write_data (low_write_data),
    .read_data  (low_read_data)
  );

  iecc_sram_64x256 high_lanes (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (!read_slot),
    .address    (macro_address),
    .write_data (high_write_data),
    .read_data  (high_read_data)
  );

  // read side
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= pop;
      read_returned <= read_issued;
    end
  end

  assign released = read_issued;

  // output staging
  iecc_clock_gate second_gate (
    .clk         (clk),
    .enable      (read_returned),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_out <= {high_read_data[255:128], low_read_data[255:128]};
  end

  assign beat_one_due = out_valid && !out_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_beat <= 1'b0;
    end else begin
      out_valid <= read_returned || beat_one_due;
      out_beat <= beat_one_due;
    end
  end

  iecc_clock_gate out_gate (
    .clk         (clk),
    .enable      (read_returned || beat_one_due),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (read_returned) begin
      out_data <= {high_read_data[127:0], low_read_data[127:0]};
    end else begin
      out_data <= second_out;
    end
  end

  // the control side pops only a ready line and keeps the buffer within 64 lines
  // sampled on the falling edge, since reset itself is unknown until the first rising edge
  always @(negedge clk) begin
    if (!reset) begin
      pop_when_ready: assert (!pop || line_ready);
      no_overflow: assert (stored <= 7'd64);
    end
  end

endmodule
