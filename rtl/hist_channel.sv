// Channel slice from the event bus to the histogram banks and status counters.
module hist_channel (
  input  logic         clk_fe_channel,
  input  logic         clk_core_channel,
  input  logic         test_enable,
  input  logic         fe_reset,
  input  logic         core_reset,
  input  logic         fe_reset_core,

  // front end, clk_fe
  input  logic         fe_valid,
  input  logic [47:0]  fe_event,
  input  logic         armed_fe,
  output logic         capture_busy,

  // FIFO pointers
  output logic [3:0]   write_pointer_gray,
  input  logic [3:0]   read_pointer_gray_fe,
  output logic [3:0]   read_pointer_gray,
  input  logic [3:0]   write_pointer_gray_core,
  output logic         pipeline_busy,

  // control
  input  logic         config_load,
  input  logic [107:0] config_in,
  input  logic         clear_request,
  output logic         clear_done,
  output logic         frame_end,

  // readout
  input  logic         readout_select,
  input  logic         readout_read_enable,
  input  logic [6:0]   readout_read_address,
  input  logic         readout_clear_enable,
  input  logic [6:0]   readout_clear_address,
  output logic [63:0]  bank0_read_data,
  output logic [63:0]  bank1_read_data,

  // status
  output logic [31:0]  event_count,
  output logic [15:0]  out_of_range_count,
  output logic [15:0]  saturated_sum,
  output logic [11:0]  saturated_count,
  output logic [15:0]  dropped_count,
  output logic [3:0]   bin_shift
);

  logic        fifo_write;
  logic [48:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_valid;
  logic [48:0] fifo_data;

  logic [23:0] range_start;
  logic [31:0] weights;
  logic [47:0] boundaries;

  logic        pipeline_reset;
  logic        stage1_in_range;
  logic        stage1_out_of_range;
  logic        stage1_marker;
  logic [7:0]  stage1_bin;
  logic        stage2_in_range;
  logic        stage2_marker;
  logic [7:0]  stage2_bin;
  logic [3:0]  stage2_class;
  logic [5:0]  stage2_tot3;

  logic [1:0]  update_read_enable;
  logic [6:0]  update_read_address;
  logic [1:0]  update_write_enable;
  logic [6:0]  update_write_address;
  logic [63:0] update_write_data;
  logic [63:0] update_write_mask;

  logic [6:0]  clear_address;
  logic        clear_write;
  logic        zero_write;
  logic [1:0]  read_enable;
  logic [6:0]  read_address;
  logic [1:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic        saturated_update;
  logic [16:0] saturated_sum_next;
  logic        saturated_stop;
  logic        saturated_stopped;

  // FRONT END
  event_capture u_event_capture (
    .clk             (clk_fe_channel),
    .reset           (fe_reset),
    .fe_valid        (fe_valid),
    .fe_event        (fe_event),
    .armed_fe        (armed_fe),
    .fifo_full       (fifo_full),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .capture_busy    (capture_busy)
  );

  event_fifo u_event_fifo (
    .write_clk               (clk_fe_channel),
    .write_reset             (fe_reset),
    .test_enable             (test_enable),
    .write_enable            (fifo_write),
    .write_data              (fifo_write_data),
    .full                    (fifo_full),
    .write_pointer_gray      (write_pointer_gray),
    .read_pointer_gray_sync  (read_pointer_gray_fe),
    .read_clk                (clk_core_channel),
    .read_reset              (core_reset || fe_reset_core),
    .write_pointer_gray_sync (write_pointer_gray_core),
    .read_pointer_gray       (read_pointer_gray),
    .read_valid              (fifo_valid),
    .read_data               (fifo_data)
  );

  // CAPTURED CONFIGURATION
  always_ff @(posedge clk_core_channel) begin
    if (core_reset) begin
      range_start <= 24'd0;
      bin_shift   <= 4'd0;
      weights     <= 32'd0;
      boundaries  <= 48'd0;
    end else if (config_load) begin
      range_start <= config_in[23:0];
      bin_shift   <= config_in[27:24];
      weights     <= config_in[59:28];
      boundaries  <= config_in[107:60];
    end
  end

  // PIPELINE
  // A clear drops every event in flight, so no late update can land behind
  // the clear of its address.
  assign pipeline_reset = core_reset || clear_request;

  estimator u_estimator (
    .clk                 (clk_core_channel),
    .reset               (pipeline_reset),
    .event_valid         (fifo_valid),
    .event_word          (fifo_data),
    .range_start         (range_start),
    .bin_shift           (bin_shift),
    .weights             (weights),
    .boundaries          (boundaries),
    .stage1_in_range     (stage1_in_range),
    .stage1_out_of_range (stage1_out_of_range),
    .stage1_marker       (stage1_marker),
    .stage1_bin          (stage1_bin),
    .stage2_in_range     (stage2_in_range),
    .stage2_marker       (stage2_marker),
    .stage2_bin          (stage2_bin),
    .stage2_class        (stage2_class),
    .stage2_tot3         (stage2_tot3)
  );

  accumulator u_accumulator (
    .clk             (clk_core_channel),
    .read_valid      (stage1_in_range),
    .read_bin        (stage1_bin),
    .update_valid    (stage2_in_range),
    .update_bin      (stage2_bin),
    .update_class    (stage2_class),
    .read_enable     (update_read_enable),
    .read_address    (update_read_address),
    .bank0_read_data (bank0_read_data),
    .bank1_read_data (bank1_read_data),
    .write_enable    (update_write_enable),
    .write_address   (update_write_address),
    .write_data      (update_write_data),
    .write_mask      (update_write_mask)
  );

  always_ff @(posedge clk_core_channel) begin
    if (pipeline_reset) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= stage2_marker;
    end
  end

  assign pipeline_busy = fifo_valid
                      || stage1_in_range || stage1_out_of_range || stage1_marker
                      || stage2_in_range || stage2_marker
                      || frame_end || clear_done;

  // CLEAR SEQUENCER
  // clear_done holds until clear_request falls and is part of pipeline_busy,
  // so the gate cannot close with it set and skip the next clear.
  always_ff @(posedge clk_core_channel) begin
    if (core_reset || !clear_request) begin
      clear_address <= 7'd0;
      clear_done    <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 7'd1;
      clear_done    <= &clear_address;
    end
  end

  assign clear_write = clear_request && !clear_done;

  // BANK PORTS
  assign zero_write = clear_write || (readout_select && readout_clear_enable);

  assign read_enable  = readout_select ? {2{readout_read_enable}} : update_read_enable;
  assign read_address = readout_select ? readout_read_address : update_read_address;

  assign write_enable  = {2{zero_write}} | update_write_enable;
  assign write_address = clear_write    ? clear_address
                       : readout_select ? readout_clear_address
                       : update_write_address;
  assign write_data    = update_write_data & {64{!zero_write}};
  assign write_mask    = update_write_mask | {64{zero_write}};

  histogram_ram u_bank0 (
    .clk           (clk_core_channel),
    .test_enable   (test_enable),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (bank0_read_data),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  histogram_ram u_bank1 (
    .clk           (clk_core_channel),
    .test_enable   (test_enable),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (bank1_read_data),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // STATUS COUNTERS
  always_ff @(posedge clk_core_channel) begin
    if (core_reset || config_load) begin
      event_count        <= 32'd0;
      out_of_range_count <= 16'd0;
      dropped_count      <= 16'd0;
    end else begin
      event_count        <= event_count + {31'd0, fifo_valid && !fifo_data[48]};
      out_of_range_count <= out_of_range_count
                          + {15'd0, stage1_out_of_range && !(&out_of_range_count)};
      if (fifo_valid && fifo_data[48]) begin
        dropped_count <= fifo_data[15:0];
      end
    end
  end

  // The saturated sum and count stop together for the rest of the frame as
  // soon as either one would overflow.
  assign saturated_update   = stage2_in_range && stage2_class[3] && !saturated_stopped;
  assign saturated_sum_next = {1'b0, saturated_sum} + {11'd0, stage2_tot3};
  assign saturated_stop     = saturated_sum_next[16] || &saturated_count;

  always_ff @(posedge clk_core_channel) begin
    if (core_reset || config_load) begin
      saturated_sum     <= 16'd0;
      saturated_count   <= 12'd0;
      saturated_stopped <= 1'b0;
    end else if (saturated_update) begin
      if (saturated_stop) begin
        saturated_stopped <= 1'b1;
      end else begin
        saturated_sum   <= saturated_sum_next[15:0];
        saturated_count <= saturated_count + 12'd1;
      end
    end
  end

endmodule
