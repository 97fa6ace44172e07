// Walk-corrects each peak, writes the return records and steps the walk offsets.
module walk_stage #(
  parameter int CHANNELS = 5
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   frame_valid,
  input  logic [2:0]             frame_channel,
  input  logic [63:0]            peak_counts,
  input  logic [63:0]            peak_positions,
  input  logic [9:0]             mean_tot3,
  output logic                   frame_done,

  input  logic [CHANNELS*4-1:0]  bin_shift,
  input  logic [7:0]             walk_step,

  input  logic                   offset_write,
  input  logic [2:0]             offset_channel,
  input  logic [1:0]             offset_class,
  input  logic [15:0]            offset_write_data,
  output logic [CHANNELS*48-1:0] walk_offsets,

  input  logic                   table_request,
  input  logic                   table_write,
  input  logic                   table_locked,
  input  logic [6:0]             table_index,
  input  logic [27:0]            table_write_data,
  output logic                   table_grant,
  output logic                   table_read_valid,
  output logic [27:0]            table_read_data,

  output logic                   queue_write,
  output logic [45:0]            queue_record,
  input  logic                   queue_full
);

  typedef enum logic [3:0] {
    IDLE        = 4'd0,
    TIME        = 4'd1,
    FETCH       = 4'd2,
    DIFFERENCE  = 4'd3,
    SCALE       = 4'd4,
    ACCUMULATE  = 4'd5,
    INTERPOLATE = 4'd6,
    CORRECT     = 4'd7,
    LIMIT       = 4'd8,
    WRITE       = 4'd9,
    COMPARE     = 4'd10,
    STEP        = 4'd11,
    UPDATE      = 4'd12,
    DONE        = 4'd13
  } state_t;

  state_t state;

  logic [1:0]                  class_index;
  logic [3:0][15:0]            counts;
  logic [3:0]                  nonempty;
  logic [1:0]                  first_class;
  logic [1:0]                  next_class;
  logic                        more;

  assign counts = peak_counts;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      nonempty[c] = counts[c] != '0;
    end
  end

  always_comb begin
    first_class = 2'd0;
    next_class  = 2'd0;
    more        = 1'b0;
    for (int c = 3; c >= 0; c--) begin
      if (nonempty[c]) begin
        first_class = 2'(c);
      end
      if (nonempty[c] && c > 32'(class_index)) begin
        next_class = 2'(c);
        more       = 1'b1;
      end
    end
  end

  // STRONGEST CLASS
  // Empty classes have count 0 and never win against a non-empty one, and
  // when classes 0 to 2 are all empty no offset is enabled for a step.
  logic       pick_one;
  logic       pick_two;
  logic [1:0] strongest;

  assign pick_one = counts[1] > counts[0];
  assign pick_two = counts[2] > (pick_one ? counts[1] : counts[0]);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      strongest <= pick_two ? 2'd2 : {1'b0, pick_one};
    end
  end

  // CHANNEL SELECTION
  logic [3:0]       channel_shift;
  logic [2:0][15:0] channel_offsets;

  logic [2:0][15:0] offsets [CHANNELS];

  always_comb begin
    channel_shift   = '0;
    channel_offsets = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (frame_channel == 3'(n)) begin
        channel_shift   = bin_shift[4*n +: 4];
        channel_offsets = offsets[n];
      end
    end
  end

  // PEAK TIME
  // The position scaled to 1/16 TDC units exceeds 23 bits only for a bin
  // shift above 11, and is then limited.
  logic [15:0] position;
  logic [30:0] shifted_position;
  logic [22:0] peak_time;
  logic [15:0] class_offset;

  assign position         = peak_positions[16*class_index +: 16];
  assign shifted_position = {15'd0, position} << channel_shift;
  assign peak_time        = (shifted_position[30:27] != '0) ? 23'h7fffff : shifted_position[26:4];

  always_comb begin
    class_offset = '0;
    for (int c = 0; c < 3; c++) begin
      if (class_index == 2'(c)) begin
        class_offset = channel_offsets[c];
      end
    end
  end

  // WALK TABLE
  // Entries i and i+1 sit in different banks, so both are read in one
  // cycle. The lookup has priority over the bus access.
  logic [6:0]  entry_index;
  logic [2:0]  fraction;
  logic        lookup;
  logic [5:0]  bank0_address;
  logic [5:0]  bank1_address;
  logic [27:0] bank0_data;
  logic [27:0] bank1_data;
  logic        table_read_pending;
  logic        table_read_bank;
  logic        table_write_granted;

  assign entry_index = mean_tot3[9:3];
  assign fraction    = mean_tot3[2:0];
  assign lookup      = state == TIME && class_index == 2'd3;
  assign table_grant = table_request && !lookup;

  // A write granted while the table is locked is refused and leaves it unchanged.
  assign table_write_granted = table_grant && table_write && !table_locked;

  assign bank0_address = lookup ? entry_index[6:1] + 6'(entry_index[0]) : table_index[6:1];
  assign bank1_address = lookup ? entry_index[6:1] : table_index[6:1];

  walk_table_ram table_bank0 (
    .clk          (clk),
    .enable       (lookup || (table_request && !table_index[0])),
    .write_enable (table_write_granted && !table_index[0]),
    .address      (bank0_address),
    .write_data   (table_write_data),
    .read_data    (bank0_data)
  );

  walk_table_ram table_bank1 (
    .clk          (clk),
    .enable       (lookup || (table_request && table_index[0])),
    .write_enable (table_write_granted && table_index[0]),
    .address      (bank1_address),
    .write_data   (table_write_data),
    .read_data    (bank1_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read_pending <= 1'b0;
      table_read_valid   <= 1'b0;
    end else begin
      table_read_pending <= table_grant && !table_write;
      table_read_valid   <= table_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    table_read_bank <= table_index[0];
    if (table_read_pending) begin
      table_read_data <= table_read_bank ? bank1_data : bank0_data;
    end
  end

  // CORRECTION DATAPATH
  logic [22:0]        time_value;
  logic [27:0]        entry_low;
  logic [27:0]        entry_high;
  logic signed [28:0] difference;
  logic signed [31:0] scaled;
  logic signed [28:0] subtrahend;
  logic signed [31:0] walk;
  logic signed [29:0] correction;
  logic [22:0]        corrected_time;
  logic signed [29:0] correction_value;
  logic [3:0][22:0]   corrected;

  assign walk       = signed'(32'(entry_low)) + (scaled >>> 3);
  assign correction = 30'(time_value) - 30'(subtrahend);

  always_comb begin
    if (correction_value[29]) begin
      corrected_time = '0;
    end else if (correction_value[28:23] != '0) begin
      corrected_time = 23'h7fffff;
    end else begin
      corrected_time = correction_value[22:0];
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      TIME: begin
        time_value <= peak_time;
        subtrahend <= 29'(signed'(class_offset));
      end
      FETCH: begin
        entry_low  <= entry_index[0] ? bank1_data : bank0_data;
        entry_high <= entry_index[0] ? bank0_data : bank1_data;
      end
      DIFFERENCE: begin
        difference <= signed'({1'b0, entry_high}) - signed'({1'b0, entry_low});
      end
      SCALE: begin
        scaled <= (32'(difference) & {32{fraction[0]}}) + ((32'(difference) <<< 1) & {32{fraction[1]}});
      end
      ACCUMULATE: begin
        scaled <= scaled + ((32'(difference) <<< 2) & {32{fraction[2]}});
      end
      INTERPOLATE: begin
        subtrahend <= walk[28:0];
      end
      CORRECT: begin
        correction_value <= correction;
      end
      LIMIT: begin
        corrected[class_index] <= corrected_time;
      end
    endcase
  end

  // RETURN RECORD
  logic no_return;

  assign no_return    = nonempty == '0;
  assign queue_write  = state == WRITE && !queue_full;
  assign queue_record = no_return ? {2'b11, frame_channel, 41'd0}
                                  : {!more, 1'b0, frame_channel, class_index, counts[class_index], corrected[class_index]};

  // OFFSET STEP
  logic [2:0] raise;
  logic [2:0] lower;

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      for (int c = 0; c < 3; c++) begin
        raise[c] <= nonempty[c] && corrected[c] > corrected[strongest];
        lower[c] <= nonempty[c] && corrected[c] < corrected[strongest];
      end
    end
  end

  logic [16:0]      step_sum [3];
  logic [2:0][15:0] stepped;
  logic [2:0][15:0] stepped_held;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      step_sum[c] = 17'(signed'(channel_offsets[c]));
      if (raise[c]) begin
        step_sum[c] = step_sum[c] + 17'(walk_step);
      end else if (lower[c]) begin
        step_sum[c] = step_sum[c] - 17'(walk_step);
      end
      if (step_sum[c][16] != step_sum[c][15]) begin
        stepped[c] = step_sum[c][16] ? 16'h8000 : 16'h7fff;
      end else begin
        stepped[c] = step_sum[c][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STEP) begin
      stepped_held <= stepped;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < CHANNELS; n++) begin
      for (int c = 0; c < 3; c++) begin
        if (reset) begin
          offsets[n][c] <= '0;
        end else if (state == UPDATE && frame_channel == 3'(n)) begin
          offsets[n][c] <= stepped_held[c];
        end else if (offset_write && offset_channel == 3'(n) && offset_class == 2'(c)) begin
          offsets[n][c] <= offset_write_data;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      walk_offsets[48*n +: 48] = offsets[n];
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (frame_valid && no_return) begin
            state <= WRITE;
          end else if (frame_valid) begin
            state <= TIME;
          end
        end
        TIME: begin
          if (class_index == 2'd3) begin
            state <= FETCH;
          end else begin
            state <= CORRECT;
          end
        end
        FETCH:       state <= DIFFERENCE;
        DIFFERENCE:  state <= SCALE;
        SCALE:       state <= ACCUMULATE;
        ACCUMULATE:  state <= INTERPOLATE;
        INTERPOLATE: state <= CORRECT;
        CORRECT:     state <= LIMIT;
        LIMIT:       state <= WRITE;
        WRITE: begin
          if (!queue_full && more) begin
            state <= TIME;
          end else if (!queue_full) begin
            state <= COMPARE;
          end
        end
        COMPARE:     state <= STEP;
        STEP:        state <= UPDATE;
        UPDATE:      state <= DONE;
        default:     state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      class_index <= first_class;
    end else if (state == WRITE && !queue_full && more) begin
      class_index <= next_class;
    end
  end

  assign frame_done = state == DONE;

endmodule
