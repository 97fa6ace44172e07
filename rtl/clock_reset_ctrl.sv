// Clock roots, regional clock gates, reset synchronizers and pointer synchronizers.
module clock_reset_ctrl #(
  parameter int CHANNELS = 5
) (
  input  logic                     clk_core,
  input  logic                     clk_fe,
  input  logic                     hclk,
  input  logic                     scan_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     rst_core_n,
  input  logic                     rst_fe_n,
  input  logic                     rst_ahb_n,

  // clocks
  output logic                     clk_core_root,
  output logic                     hclk_root,
  output logic [CHANNELS-1:0]      clk_core_channel,
  output logic [CHANNELS-1:0]      clk_fe_channel,
  output logic                     clk_core_readout,
  output logic                     clk_core_output,

  // synchronized resets, active high
  output logic                     core_reset,
  output logic                     fe_reset_core,
  output logic                     ahb_reset_core,
  output logic                     fe_reset,       // rst_fe_n or rst_core_n, in clk_fe
  output logic                     ahb_reset,
  output logic                     core_reset_ahb,

  // event FIFO pointers
  input  logic [CHANNELS-1:0][3:0] write_pointer_gray,
  output logic [CHANNELS-1:0][3:0] write_pointer_gray_core,
  input  logic [CHANNELS-1:0][3:0] read_pointer_gray,
  output logic [CHANNELS-1:0][3:0] read_pointer_gray_fe,

  // armed levels
  input  logic [CHANNELS-1:0]      armed,
  output logic [CHANNELS-1:0]      armed_fe,

  // gate enable terms
  input  logic [CHANNELS-1:0]      pipeline_busy,
  input  logic [CHANNELS-1:0]      clear_request,
  input  logic [CHANNELS-1:0]      config_load,
  input  logic [CHANNELS-1:0]      readout_request,
  input  logic [CHANNELS-1:0]      capture_busy,
  input  logic                     readout_busy,
  input  logic                     request_pending,
  input  logic                     output_busy
);

  // CLOCK ROOTS
  logic clk_fe_root;

  clock_mux u_core_mux (
    .clk_functional (clk_core),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_core_root)
  );

  clock_mux u_fe_mux (
    .clk_functional (clk_fe),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (clk_fe_root)
  );

  clock_mux u_ahb_mux (
    .clk_functional (hclk),
    .clk_test       (scan_clk),
    .select_test    (test_mode),
    .clk_out        (hclk_root)
  );

  // RESET SYNCHRONIZERS
  // A synchronizer output rises through the asynchronous set of its flops, at any point in the
  // cycle. In clk_core and for rst_core_n in hclk, each one is read by a single flop, and the block
  // reads only that flop, so every flop that decides on a reset takes it at the same edge. ahb_reset
  // and fe_reset stay raw and keep their edges at the ports. They only reset the flops they reach
  // and hold open the clk_fe gates, and reset_held alone takes ahb_reset as data.
  logic core_reset_sync;
  logic fe_reset_core_sync;
  logic ahb_reset_core_sync;
  logic fe_reset_fe_sync;
  logic core_reset_fe_sync;
  logic core_reset_ahb_sync;

  reset_sync u_core_reset (
    .clk           (clk_core_root),
    .reset_n_async (rst_core_n),
    .reset         (core_reset_sync)
  );

  reset_sync u_fe_reset_core (
    .clk           (clk_core_root),
    .reset_n_async (rst_fe_n),
    .reset         (fe_reset_core_sync)
  );

  reset_sync u_ahb_reset_core (
    .clk           (clk_core_root),
    .reset_n_async (rst_ahb_n),
    .reset         (ahb_reset_core_sync)
  );

  reset_sync u_fe_reset_fe (
    .clk           (clk_fe_root),
    .reset_n_async (rst_fe_n),
    .reset         (fe_reset_fe_sync)
  );

  reset_sync u_core_reset_fe (
    .clk           (clk_fe_root),
    .reset_n_async (rst_core_n),
    .reset         (core_reset_fe_sync)
  );

  reset_sync u_ahb_reset (
    .clk           (hclk_root),
    .reset_n_async (rst_ahb_n),
    .reset         (ahb_reset)
  );

  reset_sync u_core_reset_ahb (
    .clk           (hclk_root),
    .reset_n_async (rst_core_n),
    .reset         (core_reset_ahb_sync)
  );

  always_ff @(posedge clk_core_root) begin
    core_reset     <= core_reset_sync;
    fe_reset_core  <= fe_reset_core_sync;
    ahb_reset_core <= ahb_reset_core_sync;
  end

  always_ff @(posedge hclk_root) begin
    core_reset_ahb <= core_reset_ahb_sync;
  end

  assign fe_reset = fe_reset_fe_sync | core_reset_fe_sync;

  logic fifo_reset_core;

  assign fifo_reset_core = core_reset | fe_reset_core;

  // PER CHANNEL
  logic [CHANNELS-1:0] channel_core_enable;
  logic [CHANNELS-1:0] channel_fe_enable;

  for (genvar n = 0; n < CHANNELS; n++) begin : channel

    synchronizer #(.WIDTH(4)) u_write_pointer_sync (
      .clk   (clk_core_root),
      .reset (fifo_reset_core),
      .d     (write_pointer_gray[n]),
      .q     (write_pointer_gray_core[n])
    );

    synchronizer #(.WIDTH(4)) u_read_pointer_sync (
      .clk   (clk_fe_root),
      .reset (fe_reset),
      .d     (read_pointer_gray[n]),
      .q     (read_pointer_gray_fe[n])
    );

    synchronizer u_armed_sync (
      .clk   (clk_fe_root),
      .reset (fe_reset),
      .d     (armed[n]),
      .q     (armed_fe[n])
    );

    // gate enables, each from flops
    assign channel_core_enable[n] = write_pointer_gray_core[n] != read_pointer_gray[n]
                                  | pipeline_busy[n]
                                  | clear_request[n]
                                  | readout_request[n]
                                  | config_load[n]
                                  | fifo_reset_core;

    assign channel_fe_enable[n] = armed_fe[n]
                                | capture_busy[n]
                                | fe_reset;

    clock_gate u_core_gate (
      .clk         (clk_core_root),
      .enable      (channel_core_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (clk_core_channel[n])
    );

    clock_gate u_fe_gate (
      .clk         (clk_fe_root),
      .enable      (channel_fe_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (clk_fe_channel[n])
    );

  end

  // SHARED REGIONS
  logic readout_enable;
  logic output_enable;

  assign readout_enable = |readout_request
                        | readout_busy
                        | request_pending
                        | core_reset
                        | ahb_reset_core;

  assign output_enable = output_busy
                       | core_reset;

  clock_gate u_readout_gate (
    .clk         (clk_core_root),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_core_readout)
  );

  clock_gate u_output_gate (
    .clk         (clk_core_root),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_core_output)
  );

endmodule
