`timescale 1ns/1ps

module quadrille_hist_reset_split;

  localparam int CHANNELS = 5;

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] WALK_STEP = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CONTROL = 12'h100;
  localparam logic [11:0] STATE = 12'h104;
  localparam logic [11:0] RANGE_START = 12'h108;
  localparam logic [11:0] BIN_SHIFT = 12'h10C;
  localparam logic [11:0] EVENT_COUNT = 12'h11C;
  localparam logic [11:0] CHANNEL_STRIDE = 12'h040;

  localparam logic [31:0] ID_VALUE = {16'h5148, 8'(CHANNELS), 8'h02};
  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] STOP = 32'h2;

  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] ARMED = 3'd2;
  localparam logic [2:0] DRAINING = 3'd3;
  localparam logic [2:0] READOUT = 3'd4;
  localparam logic [2:0] ABORTING = 3'd5;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int MALFORMED = 2;
  localparam int HUNG = 3;

  // CLOCKS
  // The phases keep every edge of one clock at least 100 ps from the edges of the others, so a
  // sweep of +-41 ps around one edge never crosses another clock.
  localparam real CORE_PERIOD = 1.0;
  localparam real FE_PERIOD = 2.0;
  localparam real BUS_PERIOD = 4.0;
  localparam real SAMPLE_NS = 0.2;              // outputs are read this long after each edge
  localparam real RESET_NS = 24.0;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.137;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.411;
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    #1.283;
    forever #(BUS_PERIOD / 2.0) hclk = ~hclk;
  end

  // DEVICE
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic [CHANNELS-1:0] fe_valid = '0;
  logic [48*CHANNELS-1:0] fe_event = '0;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;

  quadrille_hist dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .hclk          (hclk),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .rst_ahb_n     (rst_ahb_n),
    .fe_valid      (fe_valid),
    .fe_event      (fe_event),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // STREAM SINK
  // m_axis_tready is tied high, so every cycle with m_axis_tvalid high is one record.
  int records = 0;
  logic [63:0] record_data;        // the last record taken

  initial forever begin
    @(posedge clk_core);
    #(SAMPLE_NS);
    if (m_axis_tvalid === 1'b1) begin
      records++;
      record_data = m_axis_tdata;
    end
  end

  // EVENT SOURCE
  // Channel 0 only, one event at each of COUNT clk_fe edges.
  task automatic send_events(input int count, input logic [47:0] word);
    @(posedge clk_fe);
    #(SAMPLE_NS);
    fe_event[47:0] = word;
    fe_valid[0] = 1'b1;
    repeat (count) @(posedge clk_fe);
    #(SAMPLE_NS);
    fe_valid[0] = 1'b0;
  endtask

  // BUS MASTER
  // The master drives SAMPLE_NS after an edge and reads what it will see at the next edge.
  event address_taken;

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      MALFORMED: return "malformed";
      default: return "no response";
    endcase
  endfunction

  // A data phase is any number of waits with ahb_hresp low, then either OKAY, or one cycle with
  // ahb_hreadyout low and ahb_hresp high followed by one with both high. present drives the address
  // at once, away from an edge, and transfer drives it SAMPLE_NS after the next hclk edge.
  task automatic present(input logic [11:0] address, input logic write, input logic [31:0] data,
                         output int response, output logic [31:0] read_data, output string trace);
    logic ready;
    logic error;
    logic error_first;
    int waits;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
      #(SAMPLE_NS);
    end
    @(posedge hclk);
    -> address_taken;
    #(SAMPLE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;

    response = OKAY;
    error_first = 1'b0;
    trace = "";
    for (waits = 0; waits < 200; waits++) begin
      ready = ahb_hreadyout;
      error = ahb_hresp;
      if (waits < 12) trace = {trace, $sformatf(" %b%b", ready, error)};
      else if (waits == 12) trace = {trace, " ..."};
      if (ready === 1'b1) break;
      if (error_first || error !== 1'b0 && error !== 1'b1 || ready !== 1'b0) response = MALFORMED;
      error_first = error === 1'b1;
      @(posedge hclk);
      #(SAMPLE_NS);
    end
    read_data = ahb_hrdata;
    if (waits == 200) response = HUNG;
    else if (response == OKAY && error === 1'b1) response = error_first ? ERROR : MALFORMED;
    else if (response == OKAY && error !== 1'b0) response = MALFORMED;
    else if (response == OKAY && error_first) response = MALFORMED;
  endtask

  task automatic transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                          output int response, output logic [31:0] read_data, output string trace);
    @(posedge hclk);
    #(SAMPLE_NS);
    present(address, write, data, response, read_data, trace);
  endtask

  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                        output int response, output logic [31:0] read_data);
    string trace;
    transfer(address, write, data, response, read_data, trace);
  endtask

  // STEPS
  int failures = 0;
  string problems;

  string reported [$];

  function automatic void problem(string text);
    foreach (reported[index]) if (reported[index] == text) return;
    reported.push_back(text);
    if (problems == "") problems = text;
    else problems = {problems, "; ", text};
  endfunction

  task automatic expect_okay(input logic [11:0] address, input logic write, input logic [31:0] data,
                             output logic [31:0] read_data);
    int response;
    access(address, write, data, response, read_data);
    if (response != OKAY)
      problem($sformatf("%s of 0x%03h got %s", write ? "write" : "read", address, response_name(response)));
  endtask

  // Every step starts from all three resets, held longer than the minimum.
  task automatic restart(output bit ready);
    int response;
    logic [31:0] data;
    real limit;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_ahb_n = 1'b1;
    repeat (4) @(posedge hclk);
    limit = $realtime + 2000.0;
    ready = 1'b0;
    while (!ready && $realtime < limit) begin
      access(STATE, 1'b0, 32'h0, response, data);
      ready = response == OKAY && data[2:0] == IDLE;
    end
    if (!ready) problem("channel 0 never reached IDLE after the full reset");
  endtask

  task automatic report(input int number, input int offset_ps, input string detail);
    if (problems == "") begin
      $display("case %0d step %4d ps: pass, %s", number, offset_ps, detail);
    end else begin
      failures++;
      $display("case %0d step %4d ps: FAIL %s (%s)", number, offset_ps, problems, detail);
    end
  endtask

  // Channel 0 goes through ABORTING to IDLE with ABORTED set and no record, and takes a new ARM
  // once rst_fe_n has risen.
  task automatic abort_outcome(output string states, output logic [31:0] status);
    logic [31:0] data;
    int response;
    real limit;

    states = "";
    limit = $realtime + 1500.0;
    data = '0;
    while (data[2:0] != IDLE && $realtime < limit) begin
      expect_okay(STATE, 1'b0, 32'h0, data);
      states = {states, $sformatf("%0d", data[2:0])};
      if (data[2:0] != ABORTING && data[2:0] != IDLE)
        problem($sformatf("STATE reads %0d after the reset", data[2:0]));
      if (states.len() == 1 && data[2:0] != ABORTING) problem("first STATE read after the reset is not ABORTING");
    end
    if (data[2:0] != IDLE) problem($sformatf("channel 0 never returned to IDLE, STATE reads %0d", data[2:0]));

    expect_okay(STATUS_ADDRESS, 1'b0, 32'h0, status);
    if (!status[8]) problem("ABORTED not set");
    if (status[0]) problem("FRAME_DONE set");
    if (records != 0) problem($sformatf("%0d records on the stream", records));

    wait (rst_fe_n === 1'b1);
    repeat (2) @(posedge hclk);
    access(CONTROL, 1'b1, ARM, response, data);
    if (response != OKAY) problem($sformatf("ARM after the reset got %s", response_name(response)));
    expect_okay(STATE, 1'b0, 32'h0, data);
    if (response == OKAY && data[2:0] != ARMED) problem($sformatf("STATE reads %0d after the new ARM", data[2:0]));
  endtask

  // A fresh start with channel 0 configured and ARMED, as cases 1 and 3 begin
  task automatic start_armed(input int number, input int offset_ps, output bit ok);
    bit ready;
    logic [31:0] data;

    problems = "";
    reported.delete();
    restart(ready);
    if (ready) begin
      expect_okay(RANGE_START, 1'b1, 32'h0000_0100, data);
      expect_okay(BIN_SHIFT, 1'b1, 32'h2, data);
      expect_okay(CONTROL, 1'b1, ARM, data);
      expect_okay(STATE, 1'b0, 32'h0, data);
      if (problems == "" && data[2:0] != ARMED) problem($sformatf("STATE reads %0d after ARM", data[2:0]));
    end
    ok = problems == "";
    if (!ok) report(number, offset_ps, "setup");
  endtask

  // CASE 1
  // rst_fe_n falls OFFSET ps from a clk_core edge while channel 0 is ARMED. The channel must abort
  // through ABORTING to IDLE with ABORTED set and no record, and then take a new ARM.
  task automatic front_end_reset(input int offset_ps);
    bit ok;
    logic [31:0] status;
    string states;
    real fall_time;

    start_armed(1, offset_ps, ok);
    if (!ok) return;

    records = 0;
    @(posedge clk_core);
    fall_time = $realtime + 4.0 * CORE_PERIOD + offset_ps / 1000.0;
    fork
      begin
        #(fall_time - $realtime);
        rst_fe_n = 1'b0;
        #(RESET_NS);
        rst_fe_n = 1'b1;
      end
    join_none
    #(fall_time - $realtime + SAMPLE_NS);

    abort_outcome(states, status);
    report(1, offset_ps, $sformatf("STATE %s, STATUS 0x%03h, %0d records", states, status[15:0], records));
  endtask

  // CASE 2
  // rst_core_n falls OFFSET ps from the first or the second hclk edge after the address phase of a
  // RANGE_START read. With these clock phases the acknowledge reaches the bus state machine at the
  // third edge. The read must end in the two-cycle ERROR, or, where the core had answered before
  // the fall, in OKAY with the value written before it.
  localparam logic [31:0] RANGE_VALUE = 32'h00AB_CDEF;

  task automatic core_reset(input int fall_edge, input int offset_ps);
    bit ready;
    logic [31:0] data;
    int response;
    string trace;
    string outcome;

    problems = "";
    reported.delete();
    restart(ready);
    if (ready) expect_okay(RANGE_START, 1'b1, RANGE_VALUE, data);
    if (problems != "") begin
      report(2, offset_ps, $sformatf("setup, edge %0d", fall_edge));
      return;
    end

    records = 0;
    fork
      begin
        @(address_taken);
        #(fall_edge * BUS_PERIOD + offset_ps / 1000.0);
        rst_core_n = 1'b0;
      end
      transfer(RANGE_START, 1'b0, 32'h0, response, data, trace);
    join
    outcome = response_name(response);
    if (response == OKAY) begin
      outcome = $sformatf("OKAY 0x%08h", data);
      if (data !== RANGE_VALUE) problem($sformatf("RANGE_START read got OKAY with 0x%08h", data));
    end else if (response != ERROR) begin
      problem($sformatf("RANGE_START read got %s", outcome));
    end
    if (records != 0) problem($sformatf("%0d records on the stream", records));
    #(RESET_NS);
    rst_core_n = 1'b1;

    report(2, offset_ps, $sformatf("edge %0d, %s, hreadyout and hresp at each edge:%s", fall_edge, outcome, trace));
  endtask

  // CASE 3
  // rst_fe_n falls OFFSET ps from a clk_core edge while channel 0 is DRAINING an empty frame, with
  // the outcome of case 1. DRAINING cannot be read back before the fall. With these clock phases
  // the channel enters it at the 8th clk_core edge after the STOP's address phase and leaves it at
  // the 21st, and the STOP's response is seen just before the 17th, so any later STATE read runs
  // in READOUT. Events would not lengthen DRAINING, because the core empties the event FIFO twice
  // as fast as it can be filled. The fall is therefore placed at the 17th edge, after the
  // response, when the channel can no longer be ARMED, and the reset reaches the channel two or
  // three edges before it would enter READOUT.
  localparam int DRAIN_EDGES = 16;      // from the first clk_core edge after the address phase

  task automatic front_end_drain(input int offset_ps);
    bit ok;
    logic [31:0] data;
    logic [31:0] status;
    int response;
    string trace;
    string states;
    real fall_time;

    start_armed(3, offset_ps, ok);
    if (!ok) return;

    records = 0;
    fork
      begin
        @(address_taken);
        @(posedge clk_core);
        fall_time = $realtime + DRAIN_EDGES * CORE_PERIOD + offset_ps / 1000.0;
        #(fall_time - $realtime);
        rst_fe_n = 1'b0;
        #(RESET_NS);
        rst_fe_n = 1'b1;
      end
    join_none
    transfer(CONTROL, 1'b1, STOP, response, data, trace);
    if (response != OKAY) problem($sformatf("STOP got %s", response_name(response)));
    if ($realtime >= fall_time) problem("STOP response after the fall");

    abort_outcome(states, status);
    report(3, offset_ps, $sformatf("STOP %s, STATE %s, STATUS 0x%03h, %0d records",
                                   response_name(response), states, status[15:0], records));
  endtask

  // CASE 4
  // rst_ahb_n falls OFFSET ps from a clk_core edge, 1.35 ns after an hclk edge, while the handshake
  // is idle and channel 0 is ARMED. It is held for the minimum 16 ns, so the release keeps the
  // same distance from hclk. Before the fall, channel 1 has finished an empty frame and WALK_STEP
  // and the configuration of channel 0 are set. After the release the first access must get
  // ERROR, at the first hclk edge in even steps and at the second in odd steps, and an ID read
  // presented right after its response must get OKAY. STATUS, WALK_STEP and the frame of channel
  // 0 must survive, and the configuration registers must read 0. The frame takes events while
  // rst_ahb_n is low and must send them in one record, mapped with the configuration captured at
  // ARM.
  localparam real BUS_RESET_NS = 16.0;
  localparam logic [31:0] STEP_VALUE = 32'h5A;
  localparam logic [31:0] WINDOW_STEP_VALUE = 32'hA5;    // written in the ERROR window
  localparam int EVENTS = 4;

  // The configuration registers from RANGE_START to BOUNDARY2. EVENT_WORD falls in bin 10 and
  // class 1 (512 photons, between b0 and b1) and gives RECORD_VALUE. A cleared RANGE_START or
  // BIN_SHIFT would put it out of range, and cleared weights or boundaries would move it to class
  // 0 or class 3.
  function automatic logic [31:0] config_value(input int index);
    case (index)
      0: return 32'h0000_1000;     // RANGE_START
      1: return 32'h2;             // BIN_SHIFT
      2: return 32'h0000_0010;     // WEIGHTS, w0 = 16
      3: return 32'h0300_0100;     // BOUNDARY01
      default: return 32'h0500;    // BOUNDARY2
    endcase
  endfunction

  localparam logic [47:0] EVENT_WORD = {18'd0, 6'h20, 24'h00_1029};
  localparam logic [63:0] RECORD_VALUE = (64'(EVENTS) << 23) | (64'd1 << 39) | (64'd1 << 45) | 64'd640;

  task automatic bus_reset(input int window_edge, input int offset_ps);
    bit ready;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] walk_step;
    int window_response;
    int response;
    string trace;
    string states;
    real fall_time;
    real limit;

    problems = "";
    reported.delete();
    restart(ready);
    if (ready) begin
      // empty frame on channel 1
      expect_okay(CONTROL + CHANNEL_STRIDE, 1'b1, ARM, data);
      expect_okay(CONTROL + CHANNEL_STRIDE, 1'b1, STOP, data);

      // configure and arm channel 0
      for (int index = 0; index < 5; index++)
        expect_okay(RANGE_START + 12'(4 * index), 1'b1, config_value(index), data);
      expect_okay(CONTROL, 1'b1, ARM, data);

      // WALK_STEP is refused while channel 1 is in READOUT
      limit = $realtime + 2000.0;
      status = '0;
      while (problems == "" && !status[1] && $realtime < limit)
        expect_okay(STATUS_ADDRESS, 1'b0, 32'h0, status);
      if (problems == "" && !status[1]) problem("channel 1 never set FRAME_DONE");
      expect_okay(WALK_STEP, 1'b1, STEP_VALUE, data);

      expect_okay(STATE, 1'b0, 32'h0, data);
      if (problems == "" && data[2:0] != ARMED) problem($sformatf("STATE reads %0d after ARM", data[2:0]));

      // This clears FRAME_DONE of channel 0, which is already clear, so a repeat of the write by
      // the handshake at the reset cannot be told from the single write. A repeated access is
      // idempotent at the ports in most sequences, and this case does not look for one.
      expect_okay(STATUS_ADDRESS, 1'b1, 32'h1, data);
    end
    if (problems != "") begin
      report(4, offset_ps, $sformatf("setup, edge %0d", window_edge));
      return;
    end

    // RESET
    records = 0;
    @(posedge hclk);
    @(posedge clk_core);
    fall_time = $realtime + CORE_PERIOD + offset_ps / 1000.0;
    fork
      begin
        #(fall_time - $realtime);
        rst_ahb_n = 1'b0;
        #(BUS_RESET_NS);
        rst_ahb_n = 1'b1;
      end
      begin
        #(fall_time - $realtime);
        send_events(EVENTS, EVENT_WORD);
      end
      begin
        #(fall_time - $realtime);
        @(posedge hclk);
        repeat (3) begin
          @(posedge hclk);
          #(SAMPLE_NS);
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            problem($sformatf("hreadyout and hresp %b%b in the reset", ahb_hreadyout, ahb_hresp));
        end
      end
    join

    // ERROR WINDOW
    if (window_edge == 1) present(WALK_STEP, 1'b1, WINDOW_STEP_VALUE, window_response, data, trace);
    else transfer(WALK_STEP, 1'b1, WINDOW_STEP_VALUE, window_response, data, trace);
    if (window_response != ERROR)
      problem($sformatf("write at edge %0d after the release got %s", window_edge,
                        response_name(window_response)));
    present(ID, 1'b0, 32'h0, response, data, trace);
    if (response != OKAY || data !== ID_VALUE)
      problem($sformatf("ID read after the window got %s 0x%08h", response_name(response), data));

    // SURVIVORS
    expect_okay(STATUS_ADDRESS, 1'b0, 32'h0, status);
    if (status[15:0] != 16'h0002) problem($sformatf("STATUS reads 0x%03h after the reset", status[15:0]));
    expect_okay(WALK_STEP, 1'b0, 32'h0, walk_step);
    if (walk_step != STEP_VALUE) problem($sformatf("WALK_STEP reads 0x%02h after the reset", walk_step[7:0]));
    for (int index = 0; index < 5; index++) begin
      expect_okay(RANGE_START + 12'(4 * index), 1'b0, 32'h0, data);
      if (data != 0)
        problem($sformatf("register 0x%03h reads 0x%08h after the reset", RANGE_START + 12'(4 * index), data));
    end

    // FRAME OF CHANNEL 0
    states = "";
    expect_okay(STATE, 1'b0, 32'h0, data);
    states = $sformatf("%0d", data[2:0]);
    if (data[2:0] != ARMED) problem($sformatf("STATE reads %0d after the reset", data[2:0]));
    expect_okay(CONTROL, 1'b1, STOP, data);
    limit = $realtime + 2000.0;
    data = '0;
    while (data[2:0] != IDLE && $realtime < limit) begin
      expect_okay(STATE, 1'b0, 32'h0, data);
      states = {states, $sformatf("%0d", data[2:0])};
      if (data[2:0] != DRAINING && data[2:0] != READOUT && data[2:0] != IDLE)
        problem($sformatf("STATE reads %0d after the STOP", data[2:0]));
    end
    if (data[2:0] != IDLE) problem($sformatf("channel 0 never returned to IDLE, STATE reads %0d", data[2:0]));
    expect_okay(STATUS_ADDRESS, 1'b0, 32'h0, status);
    if (status[15:0] != 16'h0003) problem($sformatf("STATUS reads 0x%03h after the frame", status[15:0]));
    if (records != 1) problem($sformatf("%0d records on the stream", records));
    else if (record_data !== RECORD_VALUE)
      problem($sformatf("record 0x%016h, not 0x%016h", record_data, RECORD_VALUE));

    report(4, offset_ps, $sformatf("%s at edge %0d, WALK_STEP 0x%02h, STATE %s, STATUS 0x%03h, %0d records",
                                   response_name(window_response), window_edge, walk_step[7:0], states,
                                   status[15:0], records));
  endtask

  // SWEEP
  // The offsets run in 4 ps steps and miss both 0 and -30 ps, where an edge and a reset or its
  // delayed copy would meet in one time step.
  localparam int FIRST_PS = -41;
  localparam int LAST_PS = 39;
  localparam int STEP_PS = 4;

  initial begin
    int which;
    if (!$value$plusargs("case=%d", which)) which = 0;
    #(RESET_NS);
    if (which == 0 || which == 1)
      for (int offset = FIRST_PS; offset <= LAST_PS; offset += STEP_PS) front_end_reset(offset);
    if (which == 0 || which == 2)
      for (int fall_edge = 1; fall_edge <= 2; fall_edge++)
        for (int offset = FIRST_PS; offset <= LAST_PS; offset += STEP_PS) core_reset(fall_edge, offset);
    if (which == 0 || which == 3)
      for (int offset = FIRST_PS; offset <= LAST_PS; offset += STEP_PS) front_end_drain(offset);
    if (which == 0 || which == 4)
      for (int offset = FIRST_PS; offset <= LAST_PS; offset += STEP_PS)
        bus_reset(1 + (offset - FIRST_PS) / STEP_PS % 2, offset);
    if (failures == 0) $display("RESET SPLIT PASS");
    else $display("RESET SPLIT FAIL %0d steps", failures);
    $finish;
  end

endmodule
