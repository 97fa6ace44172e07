// Histogram engine slice of the lidar receiver: channels, readout, stream output and bus.
module quadrille_hist #(
  parameter int CHANNELS = 5
) (
  // clocks and resets
  input  logic                     clk_core,
  input  logic                     clk_fe,
  input  logic                     hclk,
  input  logic                     scan_clk,
  input  logic                     rst_core_n,
  input  logic                     rst_fe_n,
  input  logic                     rst_ahb_n,

  // event buses
  input  logic [CHANNELS-1:0]      fe_valid,
  input  logic [48*CHANNELS-1:0]   fe_event,

  // return records
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic [63:0]              m_axis_tdata,
  output logic                     m_axis_tlast,

  // configuration bus
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]               ahb_hburst,     // ignored
  input  logic [3:0]               ahb_hprot,      // ignored
  input  logic                     ahb_hmastlock,  // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_in,        // stitched at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  // CLOCKS AND RESETS
  logic                      clk_core_root;
  logic                      hclk_root;
  logic [CHANNELS-1:0]       clk_core_channel;
  logic [CHANNELS-1:0]       clk_fe_channel;
  logic                      clk_core_readout;
  logic                      clk_core_output;

  logic                      core_reset;
  logic                      fe_reset_core;
  logic                      ahb_reset_core;
  logic                      fe_reset;
  logic                      ahb_reset;
  logic                      core_reset_ahb;

  // channel signals
  logic [CHANNELS-1:0][3:0]  write_pointer_gray;
  logic [CHANNELS-1:0][3:0]  write_pointer_gray_core;
  logic [CHANNELS-1:0][3:0]  read_pointer_gray;
  logic [CHANNELS-1:0][3:0]  read_pointer_gray_fe;
  logic [CHANNELS-1:0]       armed;
  logic [CHANNELS-1:0]       armed_fe;
  logic [CHANNELS-1:0]       capture_busy;
  logic [CHANNELS-1:0]       pipeline_busy;
  logic [CHANNELS-1:0]       config_load;
  logic [CHANNELS-1:0]       clear_request;
  logic [CHANNELS-1:0]       clear_done;
  logic [CHANNELS-1:0]       frame_end;
  logic [CHANNELS-1:0]       readout_request;
  logic [CHANNELS-1:0]       readout_select;
  logic [CHANNELS-1:0]       readout_done;
  logic [CHANNELS-1:0][2:0]  channel_state;
  logic [CHANNELS-1:0]       frame_done;
  logic [CHANNELS-1:0]       aborted;
  logic [CHANNELS-1:0]       arm;
  logic [CHANNELS-1:0]       stop;
  logic [CHANNELS-1:0]       clear_frame_done;
  logic [CHANNELS-1:0]       clear_aborted;
  logic [CHANNELS-1:0][107:0] config_words;

  logic [CHANNELS-1:0][31:0] event_count;
  logic [CHANNELS-1:0][15:0] out_of_range_count;
  logic [CHANNELS-1:0][15:0] saturated_sum;
  logic [CHANNELS-1:0][11:0] saturated_count;
  logic [CHANNELS-1:0][15:0] dropped_count;
  logic [CHANNELS-1:0][3:0]  bin_shift;
  logic [CHANNELS-1:0][63:0] bank0_read_data;
  logic [CHANNELS-1:0][63:0] bank1_read_data;

  // readout signals
  logic                      readout_read_enable;
  logic [6:0]                readout_read_address;
  logic                      readout_clear_enable;
  logic [6:0]                readout_clear_address;
  logic                      readout_busy;
  logic                      request_pending;
  logic                      output_busy;

  clock_reset_ctrl #(.CHANNELS(CHANNELS)) u_clock_reset_ctrl (
    .clk_core                (clk_core),
    .clk_fe                  (clk_fe),
    .hclk                    (hclk),
    .scan_clk                (scan_clk),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .rst_core_n              (rst_core_n),
    .rst_fe_n                (rst_fe_n),
    .rst_ahb_n               (rst_ahb_n),
    .clk_core_root           (clk_core_root),
    .hclk_root               (hclk_root),
    .clk_core_channel        (clk_core_channel),
    .clk_fe_channel          (clk_fe_channel),
    .clk_core_readout        (clk_core_readout),
    .clk_core_output         (clk_core_output),
    .core_reset              (core_reset),
    .fe_reset_core           (fe_reset_core),
    .ahb_reset_core          (ahb_reset_core),
    .fe_reset                (fe_reset),
    .ahb_reset               (ahb_reset),
    .core_reset_ahb          (core_reset_ahb),
    .write_pointer_gray      (write_pointer_gray),
    .write_pointer_gray_core (write_pointer_gray_core),
    .read_pointer_gray       (read_pointer_gray),
    .read_pointer_gray_fe    (read_pointer_gray_fe),
    .armed                   (armed),
    .armed_fe                (armed_fe),
    .pipeline_busy           (pipeline_busy),
    .clear_request           (clear_request),
    .config_load             (config_load),
    .readout_request         (readout_request),
    .capture_busy            (capture_busy),
    .readout_busy            (readout_busy),
    .request_pending         (request_pending),
    .output_busy             (output_busy)
  );

  // CHANNELS
  for (genvar n = 0; n < CHANNELS; n++) begin : channel

    channel_ctrl u_control (
      .clk              (clk_core_root),
      .core_reset       (core_reset),
      .fe_reset_core    (fe_reset_core),
      .arm              (arm[n]),
      .stop             (stop[n]),
      .clear_frame_done (clear_frame_done[n]),
      .clear_aborted    (clear_aborted[n]),
      .frame_end        (frame_end[n]),
      .clear_done       (clear_done[n]),
      .readout_done     (readout_done[n]),
      .state            (channel_state[n]),
      .armed            (armed[n]),
      .config_load      (config_load[n]),
      .clear_request    (clear_request[n]),
      .readout_request  (readout_request[n]),
      .frame_done       (frame_done[n]),
      .aborted          (aborted[n])
    );

    hist_channel u_channel (
      .clk_fe_channel          (clk_fe_channel[n]),
      .clk_core_channel        (clk_core_channel[n]),
      .test_enable             (scan_en),
      .fe_reset                (fe_reset),
      .core_reset              (core_reset),
      .fe_reset_core           (fe_reset_core),
      .fe_valid                (fe_valid[n]),
      .fe_event                (fe_event[48*n +: 48]),
      .armed_fe                (armed_fe[n]),
      .capture_busy            (capture_busy[n]),
      .write_pointer_gray      (write_pointer_gray[n]),
      .read_pointer_gray_fe    (read_pointer_gray_fe[n]),
      .read_pointer_gray       (read_pointer_gray[n]),
      .write_pointer_gray_core (write_pointer_gray_core[n]),
      .pipeline_busy           (pipeline_busy[n]),
      .config_load             (config_load[n]),
      .config_in               (config_words[n]),
      .clear_request           (clear_request[n]),
      .clear_done              (clear_done[n]),
      .frame_end               (frame_end[n]),
      .readout_select          (readout_select[n]),
      .readout_read_enable     (readout_read_enable),
      .readout_read_address    (readout_read_address),
      .readout_clear_enable    (readout_clear_enable),
      .readout_clear_address   (readout_clear_address),
      .bank0_read_data         (bank0_read_data[n]),
      .bank1_read_data         (bank1_read_data[n]),
      .event_count             (event_count[n]),
      .out_of_range_count      (out_of_range_count[n]),
      .saturated_sum           (saturated_sum[n]),
      .saturated_count         (saturated_count[n]),
      .dropped_count           (dropped_count[n]),
      .bin_shift               (bin_shift[n])
    );

  end

  // READOUT
  logic        divide_start;
  logic [23:0] divide_dividend;
  logic        divide_negative;
  logic [17:0] divide_divisor;
  logic        divide_done;
  logic [10:0] divide_quotient;

  logic        summary_valid;
  logic [2:0]  summary_channel;
  logic [63:0] peak_counts;
  logic [63:0] peak_positions;
  logic [9:0]  mean_tot3;
  logic        summary_done;

  peak_finder #(.CHANNELS(CHANNELS)) u_peak_finder (
    .clk                   (clk_core_readout),
    .reset                 (core_reset),
    .readout_request       (readout_request),
    .readout_select        (readout_select),
    .readout_done          (readout_done),
    .readout_read_enable   (readout_read_enable),
    .readout_read_address  (readout_read_address),
    .readout_clear_enable  (readout_clear_enable),
    .readout_clear_address (readout_clear_address),
    .bank0_read_data       (bank0_read_data),
    .bank1_read_data       (bank1_read_data),
    .saturated_sum         (saturated_sum),
    .saturated_count       (saturated_count),
    .divide_start          (divide_start),
    .divide_dividend       (divide_dividend),
    .divide_negative       (divide_negative),
    .divide_divisor        (divide_divisor),
    .divide_done           (divide_done),
    .divide_quotient       (divide_quotient),
    .frame_valid           (summary_valid),
    .frame_channel         (summary_channel),
    .peak_counts           (peak_counts),
    .peak_positions        (peak_positions),
    .mean_tot3             (mean_tot3),
    .frame_done            (summary_done),
    .busy                  (readout_busy)
  );

  divider u_divider (
    .clk      (clk_core_readout),
    .reset    (core_reset),
    .start    (divide_start),
    .dividend (divide_dividend),
    .negative (divide_negative),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  logic                      offset_write;
  logic [2:0]                offset_channel;
  logic [1:0]                offset_class;
  logic [15:0]               offset_write_data;
  logic [CHANNELS*48-1:0]    walk_offsets;
  logic                      table_request;
  logic                      table_write;
  logic                      table_locked;
  logic [6:0]                table_index;
  logic [27:0]               table_write_data;
  logic                      table_grant;
  logic                      table_read_valid;
  logic [27:0]               table_read_data;
  logic [7:0]                walk_step;

  logic                      queue_write;
  logic [45:0]               queue_record;
  logic                      queue_full;

  walk_stage #(.CHANNELS(CHANNELS)) u_walk_stage (
    .clk               (clk_core_readout),
    .reset             (core_reset),
    .frame_valid       (summary_valid),
    .frame_channel     (summary_channel),
    .peak_counts       (peak_counts),
    .peak_positions    (peak_positions),
    .mean_tot3         (mean_tot3),
    .frame_done        (summary_done),
    .bin_shift         (bin_shift),
    .walk_step         (walk_step),
    .offset_write      (offset_write),
    .offset_channel    (offset_channel),
    .offset_class      (offset_class),
    .offset_write_data (offset_write_data),
    .walk_offsets      (walk_offsets),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_locked      (table_locked),
    .table_index       (table_index),
    .table_write_data  (table_write_data),
    .table_grant       (table_grant),
    .table_read_valid  (table_read_valid),
    .table_read_data   (table_read_data),
    .queue_write       (queue_write),
    .queue_record      (queue_record),
    .queue_full        (queue_full)
  );

  // OUTPUT
  logic        record_valid;
  logic [45:0] record;
  logic        ready_for_read;
  logic        buffer_busy;

  return_queue u_return_queue (
    .clk_write      (clk_core_readout),
    .clk_read       (clk_core_output),
    .reset          (core_reset),
    .write_enable   (queue_write),
    .write_data     (queue_record),
    .full           (queue_full),
    .read_valid     (record_valid),
    .read_data      (record),
    .ready_for_read (ready_for_read),
    .buffer_busy    (buffer_busy),
    .output_busy    (output_busy)
  );

  axis_output u_axis_output (
    .clk            (clk_core_output),
    .reset          (core_reset),
    .read_valid     (record_valid),
    .read_data      (record),
    .ready_for_read (ready_for_read),
    .buffer_busy    (buffer_busy),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast)
  );

  // BUS
  ahb_regs #(.CHANNELS(CHANNELS)) u_ahb_regs (
    .hclk               (hclk_root),
    .ahb_reset          (ahb_reset),
    .core_reset_ahb     (core_reset_ahb),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .clk_core_root      (clk_core_root),
    .clk_core_readout   (clk_core_readout),
    .core_reset         (core_reset),
    .ahb_reset_core     (ahb_reset_core),
    .fe_reset_core      (fe_reset_core),
    .request_pending    (request_pending),
    .channel_state      (channel_state),
    .frame_done         (frame_done),
    .aborted            (aborted),
    .arm                (arm),
    .stop               (stop),
    .clear_frame_done   (clear_frame_done),
    .clear_aborted      (clear_aborted),
    .config_out         (config_words),
    .walk_step          (walk_step),
    .event_count        (event_count),
    .out_of_range_count (out_of_range_count),
    .saturated_sum      (saturated_sum),
    .saturated_count    (saturated_count),
    .dropped_count      (dropped_count),
    .offset_write       (offset_write),
    .offset_channel     (offset_channel),
    .offset_class       (offset_class),
    .offset_write_data  (offset_write_data),
    .walk_offsets       (walk_offsets),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_grant        (table_grant),
    .table_locked       (table_locked),
    .table_read_valid   (table_read_valid),
    .table_read_data    (table_read_data)
  );

  // SCAN
  // Tied low until scan insertion connects the chain ends.
  assign scan_out = '0;

endmodule
