// AHB-Lite register slave with a request and acknowledge handshake into the core clock.
module ahb_regs #(
  parameter int CHANNELS = 5
) (
  // bus side, hclk
  input  logic                       hclk,                 // hclk_root
  input  logic                       ahb_reset,
  input  logic                       core_reset_ahb,       // rst_core_n seen in hclk
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 ahb_htrans,           // NONSEQ and SEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata,

  // core side
  input  logic                       clk_core_root,
  input  logic                       clk_core_readout,
  input  logic                       core_reset,
  input  logic                       ahb_reset_core,
  input  logic                       fe_reset_core,
  output logic                       request_pending,      // gate enable term of clk_core_readout

  // channel control
  input  logic [CHANNELS-1:0][2:0]   channel_state,
  input  logic [CHANNELS-1:0]        frame_done,
  input  logic [CHANNELS-1:0]        aborted,
  output logic [CHANNELS-1:0]        arm,
  output logic [CHANNELS-1:0]        stop,
  output logic [CHANNELS-1:0]        clear_frame_done,
  output logic [CHANNELS-1:0]        clear_aborted,

  // configuration
  output logic [CHANNELS-1:0][107:0] config_out,           // {b2, b1, b0, w3..w0, bin_shift, range_start}
  output logic [7:0]                 walk_step,

  // channel status
  input  logic [CHANNELS-1:0][31:0]  event_count,
  input  logic [CHANNELS-1:0][15:0]  out_of_range_count,
  input  logic [CHANNELS-1:0][15:0]  saturated_sum,
  input  logic [CHANNELS-1:0][11:0]  saturated_count,
  input  logic [CHANNELS-1:0][15:0]  dropped_count,

  // walk offsets and walk table
  output logic                       offset_write,
  output logic [2:0]                 offset_channel,
  output logic [1:0]                 offset_class,
  output logic [15:0]                offset_write_data,
  input  logic [CHANNELS*48-1:0]     walk_offsets,
  output logic                       table_request,
  output logic                       table_write,
  output logic [6:0]                 table_index,
  output logic [27:0]                table_write_data,
  input  logic                       table_grant,
  output logic                       table_locked,         // a channel is in READOUT
  input  logic                       table_read_valid,
  input  logic [27:0]                table_read_data
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  localparam logic [31:0] ID_VALUE = {16'h5148, 8'(CHANNELS), 8'h02};

  localparam logic [2:0] STATE_IDLE    = 3'd1;
  localparam logic [2:0] STATE_ARMED   = 3'd2;
  localparam logic [2:0] STATE_READOUT = 3'd4;

  // channel register offsets, in words
  localparam logic [3:0] REG_CONTROL      = 4'd0;
  localparam logic [3:0] REG_STATE        = 4'd1;
  localparam logic [3:0] REG_RANGE_START  = 4'd2;
  localparam logic [3:0] REG_BIN_SHIFT    = 4'd3;
  localparam logic [3:0] REG_WEIGHTS      = 4'd4;
  localparam logic [3:0] REG_BOUNDARY01   = 4'd5;
  localparam logic [3:0] REG_BOUNDARY2    = 4'd6;
  localparam logic [3:0] REG_EVENT_COUNT  = 4'd7;
  localparam logic [3:0] REG_OUT_OF_RANGE = 4'd8;
  localparam logic [3:0] REG_SAT_TOT3     = 4'd9;
  localparam logic [3:0] REG_DROPPED      = 4'd10;
  localparam logic [3:0] REG_WALK_OFFSET0 = 4'd11;
  localparam logic [3:0] REG_WALK_OFFSET1 = 4'd12;
  localparam logic [3:0] REG_WALK_OFFSET2 = 4'd13;

  // BUS SIDE

  typedef enum logic [2:0] {
    BUS_READY,
    BUS_WRITE_DATA,
    BUS_WAIT,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  bus_state_t  bus_state;
  logic        request_toggle;
  logic [9:0]  request_address;    // word address, held for the core
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge_toggle;
  logic        acknowledge_ahb;
  logic        response_error;
  logic [31:0] response_data;

  // address phase decode
  logic transfer;
  logic id_access;
  logic global_mapped;
  logic channel_mapped;
  logic table_mapped;
  logic legal;

  assign transfer       = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign id_access      = ahb_haddr[11:2] == '0;
  assign global_mapped  = ahb_haddr[11:4] == '0 && ahb_haddr[3:2] != 2'b11;
  assign channel_mapped = ahb_haddr[11:6] >= 6'd4
                       && ahb_haddr[11:6] < 6'(4 + CHANNELS)
                       && ahb_haddr[5:2] <= REG_WALK_OFFSET2;
  assign table_mapped   = ahb_haddr[11:9] == 3'b100;
  assign legal          = ahb_hsize == 3'b010
                       && ahb_haddr[1:0] == 2'b00
                       && (global_mapped || channel_mapped || table_mapped);

  synchronizer u_acknowledge_sync (
    .clk   (hclk),
    .reset (ahb_reset || core_reset_ahb),
    .d     (acknowledge_toggle),
    .q     (acknowledge_ahb)
  );

  // BUS STATE MACHINE
  logic reset_held;                // ahb_reset was already high at the previous edge

  always_ff @(posedge hclk) begin
    reset_held <= ahb_reset;
  end

  // The first hclk edge in reset drops any transfer, including one whose address phase
  // meets that edge, and leaves the bus ready with OKAY. A transfer at a later edge of the
  // reset gets a complete two-cycle ERROR rather than a silent OKAY. Masters drive IDLE
  // while they are held in reset, so such a transfer falls in the two cycles after
  // rst_ahb_n rises.
  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      ahb_hrdata <= '0;
      if (reset_held && transfer) begin
        bus_state     <= BUS_ERROR_FIRST;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (reset_held && bus_state == BUS_ERROR_FIRST) begin
        bus_state     <= BUS_ERROR_SECOND;
        ahb_hreadyout <= 1'b1;
      end else begin
        bus_state     <= BUS_READY;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end else begin
      case (bus_state)
        // A core reset met here is still asserted in BUS_WAIT.
        BUS_WRITE_DATA: begin
          bus_state <= BUS_WAIT;
        end

        BUS_WAIT: begin
          if (core_reset_ahb || (acknowledge_ahb == request_toggle && response_error)) begin
            bus_state <= BUS_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_ahb == request_toggle) begin
            bus_state     <= BUS_READY;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= response_data;
          end
        end

        BUS_ERROR_FIRST: begin
          bus_state     <= BUS_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          bus_state <= BUS_READY;
          if (transfer) begin
            if (!legal || (!id_access && core_reset_ahb)) begin
              bus_state     <= BUS_ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (id_access) begin
              if (!ahb_hwrite) ahb_hrdata <= ID_VALUE;
            end else if (ahb_hwrite) begin
              bus_state     <= BUS_WRITE_DATA;
              ahb_hreadyout <= 1'b0;
            end else begin
              bus_state     <= BUS_WAIT;
              ahb_hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // REQUEST PAYLOAD
  // Both ends of the handshake restart from zero when either end is reset.
  logic accepting;                 // address phase taken at this edge

  assign accepting = transfer && ahb_hreadyout;

  always_ff @(posedge hclk) begin
    if (ahb_reset || core_reset_ahb) begin
      request_toggle <= 1'b0;
    end else if (bus_state == BUS_WRITE_DATA || (accepting && legal && !id_access && !ahb_hwrite)) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (accepting) begin
      request_address <= ahb_haddr[11:2];
      request_write   <= ahb_hwrite;
    end
    if (bus_state == BUS_WRITE_DATA) begin
      request_write_data <= ahb_hwdata;
    end
  end

  // CORE SIDE

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_TABLE,
    CORE_TABLE_READ
  } core_state_t;

  logic        handshake_reset;
  logic        request_core;
  core_state_t core_state;
  logic [9:0]  address;
  logic        write;
  logic [31:0] write_data;

  assign handshake_reset = core_reset || ahb_reset_core;

  synchronizer u_request_sync (
    .clk   (clk_core_root),
    .reset (handshake_reset),
    .d     (request_toggle),
    .q     (request_core)
  );

  assign request_pending = request_core != acknowledge_toggle;

  // configuration registers
  logic [CHANNELS-1:0][23:0] range_start;
  logic [CHANNELS-1:0][3:0]  bin_shift;
  logic [CHANNELS-1:0][31:0] weights;
  logic [CHANNELS-1:0][15:0] boundary0;
  logic [CHANNELS-1:0][15:0] boundary1;
  logic [CHANNELS-1:0][15:0] boundary2;

  for (genvar n = 0; n < CHANNELS; n++) begin : channel_config
    assign config_out[n] = {boundary2[n], boundary1[n], boundary0[n], weights[n], bin_shift[n], range_start[n]};
  end

  // command decode
  logic                    table_access;
  logic                    global_access;
  logic                    status_access;
  logic [CHANNEL_BITS-1:0] channel;
  logic [3:0]              register;
  logic [2:0]              selected_state;
  logic                    selected_idle;
  logic [47:0]             selected_offsets;

  assign table_access     = address[9];
  assign global_access    = address[9:6] == '0;
  assign status_access    = address[1];
  assign channel          = CHANNEL_BITS'(address[9:4] - 6'd4);
  assign register         = address[3:0];
  assign selected_state   = channel_state[channel];
  assign selected_idle    = selected_state == STATE_IDLE;
  assign selected_offsets = walk_offsets[48*channel +: 48];

  // WALK_STEP and the walk table are locked while a frame is read out
  logic any_readout;

  always_comb begin
    any_readout = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      if (channel_state[n] == STATE_READOUT) any_readout = 1'b1;
    end
  end

  logic        execute_error;
  logic [31:0] execute_data;
  logic        config_write;
  logic        arm_command;
  logic        stop_command;

  always_comb begin
    execute_error = 1'b0;
    execute_data  = '0;
    config_write  = 1'b0;
    arm_command   = 1'b0;
    stop_command  = 1'b0;

    if (global_access) begin
      if (status_access) begin
        execute_data[CHANNELS-1:0]   = frame_done;
        execute_data[8+:CHANNELS]    = aborted;
      end else begin
        execute_data[7:0] = walk_step;
      end
    end else begin
      case (register)
        REG_CONTROL: begin
          if (write) begin
            arm_command   = write_data[1:0] == 2'b01 && selected_idle && !fe_reset_core && !ahb_reset_core;
            stop_command  = write_data[1:0] == 2'b10 && selected_state == STATE_ARMED;
            execute_error = !arm_command && !stop_command;
          end
        end
        REG_STATE:        execute_data[2:0]   = selected_state;
        REG_RANGE_START:  execute_data[23:0]  = range_start[channel];
        REG_BIN_SHIFT:    execute_data[3:0]   = bin_shift[channel];
        REG_WEIGHTS:      execute_data        = weights[channel];
        REG_BOUNDARY01:   execute_data        = {boundary1[channel], boundary0[channel]};
        REG_BOUNDARY2:    execute_data[15:0]  = boundary2[channel];
        REG_EVENT_COUNT:  execute_data        = event_count[channel];
        REG_OUT_OF_RANGE: execute_data[15:0]  = out_of_range_count[channel];
        REG_SAT_TOT3:     execute_data[27:0]  = {saturated_count[channel], saturated_sum[channel]};
        REG_DROPPED:      execute_data[15:0]  = dropped_count[channel];
        REG_WALK_OFFSET0: execute_data[15:0]  = selected_offsets[15:0];
        REG_WALK_OFFSET1: execute_data[15:0]  = selected_offsets[31:16];
        default:          execute_data[15:0]  = selected_offsets[47:32];
      endcase

      // configuration and offsets change only while the channel is IDLE
      if (write && register >= REG_RANGE_START && register <= REG_BOUNDARY2) begin
        config_write  = selected_idle;
        execute_error = !selected_idle;
      end
      if (write && register >= REG_WALK_OFFSET0) begin
        execute_error = !selected_idle;
      end
    end
  end

  // core command pulses
  logic executing;

  assign executing = core_state == CORE_EXECUTE && !table_access;

  for (genvar n = 0; n < CHANNELS; n++) begin : channel_command
    logic selected;

    assign selected            = executing && !global_access && channel == CHANNEL_BITS'(n);
    assign arm[n]              = selected && arm_command;
    assign stop[n]             = selected && stop_command;
    assign clear_frame_done[n] = executing && global_access && status_access && write && write_data[n];
    assign clear_aborted[n]    = executing && global_access && status_access && write && write_data[8+n];
  end

  assign offset_write      = executing && !global_access && write && register >= REG_WALK_OFFSET0 && selected_idle;
  assign offset_channel    = 3'(channel);
  assign offset_class      = 2'(register - REG_WALK_OFFSET0);
  assign offset_write_data = write_data[15:0];

  assign table_request    = core_state == CORE_TABLE;
  assign table_write      = write;
  assign table_index      = address[6:0];
  assign table_write_data = write_data[27:0];
  assign table_locked     = any_readout;

  // handshake and response
  // The response keeps its value through a reset. The bus side acts on rst_core_n from the second
  // hclk edge after the fall, and an acknowledge that reaches it at the first was sent before the
  // fall, so that access ends with its own result.
  always_ff @(posedge clk_core_readout) begin
    if (handshake_reset) begin
      core_state         <= CORE_IDLE;
      acknowledge_toggle <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_pending) core_state <= CORE_EXECUTE;
        end

        CORE_EXECUTE: begin
          if (table_access) begin
            core_state <= CORE_TABLE;
          end else begin
            core_state         <= CORE_IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
            response_error     <= execute_error;
            response_data      <= execute_data;
          end
        end

        CORE_TABLE: begin
          response_error <= 1'b0;
          if (table_grant && write) begin
            core_state         <= CORE_IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
          end else if (table_grant) begin
            core_state <= CORE_TABLE_READ;
          end
        end

        default: begin
          if (table_read_valid) begin
            core_state         <= CORE_IDLE;
            acknowledge_toggle <= !acknowledge_toggle;
            response_data      <= {4'd0, table_read_data};
          end
        end
      endcase

      // WALK_STEP and table writes are refused in the cycle that grants them
      if (write && any_readout && ((executing && global_access && !status_access) || table_grant)) begin
        response_error <= 1'b1;
      end
    end
  end

  // The payload is stable from the request toggle until the acknowledge, so
  // it is taken once the synchronized request has been seen.
  always_ff @(posedge clk_core_readout) begin
    if (core_state == CORE_IDLE && request_pending) begin
      address    <= request_address;
      write      <= request_write;
      write_data <= request_write_data;
    end
  end

  // CONFIGURATION REGISTERS
  // rst_ahb_n clears these through ahb_reset_core, the flop that also refuses ARM. An ARM accepted on
  // core edge E0 saw ahb_reset_core low before E0, so the registers keep their values through E0, and
  // no write can meet them there because the handshake is busy with the ARM. The channel copies them
  // on E1 (config_load), which is the earliest edge on which a reset seen after E0 can clear them,
  // so the copy holds only old values. A reset seen before E0 refuses the ARM. The direct
  // rst_core_n is safe here because it also resets the channel and its copy on E1.
  always_ff @(posedge clk_core_readout) begin
    if (core_reset || ahb_reset_core) begin
      range_start <= '0;
      bin_shift   <= '0;
      weights     <= '0;
      boundary0   <= '0;
      boundary1   <= '0;
      boundary2   <= '0;
    end else if (executing && config_write) begin
      case (register)
        REG_RANGE_START: range_start[channel] <= write_data[23:0];
        REG_BIN_SHIFT:   bin_shift[channel]   <= write_data[3:0];
        REG_WEIGHTS:     weights[channel]     <= write_data;
        REG_BOUNDARY01:  {boundary1[channel], boundary0[channel]} <= write_data;
        default:         boundary2[channel]   <= write_data[15:0];
      endcase
    end
  end

  // WALK_STEP survives rst_ahb_n
  always_ff @(posedge clk_core_readout) begin
    if (core_reset) begin
      walk_step <= '0;
    end else if (executing && global_access && !status_access && write && !any_readout) begin
      walk_step <= write_data[7:0];
    end
  end

endmodule
