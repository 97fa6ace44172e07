`timescale 1ns/1ps

module quadrille_hist_tb;

  localparam int CHANNELS = 5;
  localparam int CHANNEL_SLOTS = 8;              // range of the record's channel field
  localparam int CASE_WORDS = 1 << 16;
  localparam logic [63:0] CASE_MAGIC = 64'h5148_4341_5345_3031;

  // GLOBAL REGISTERS
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] WALK_STEP_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TABLE_ADDRESS = 12'h800;
  localparam logic [31:0] ID_VALUE = {16'h5148, 8'(CHANNELS), 8'h02};

  // CHANNEL REGISTERS
  localparam logic [11:0] CONTROL = 12'h00;
  localparam logic [11:0] STATE = 12'h04;
  localparam logic [11:0] RANGE_START = 12'h08;
  localparam logic [11:0] BIN_SHIFT = 12'h0C;
  localparam logic [11:0] WEIGHTS = 12'h10;
  localparam logic [11:0] BOUNDARY01 = 12'h14;
  localparam logic [11:0] BOUNDARY2 = 12'h18;
  localparam logic [11:0] EVENT_COUNT = 12'h1C;
  localparam logic [11:0] OUT_OF_RANGE = 12'h20;
  localparam logic [11:0] SAT_TOT3 = 12'h24;
  localparam logic [11:0] DROPPED = 12'h28;
  localparam logic [11:0] WALK_OFFSET0 = 12'h2C;

  // CHANNEL STATES
  localparam logic [2:0] CLEARING = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] ARMED = 3'd2;
  localparam logic [2:0] DRAINING = 3'd3;
  localparam logic [2:0] READOUT = 3'd4;
  localparam logic [2:0] ABORTING = 3'd5;

  // BUS RESPONSES AND TRANSFERS
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int BUS_TIMEOUT_CYCLES = 2000;

  // FRAME FLAGS
  localparam int WRITE_OFFSETS = 1;
  localparam int OVERFLOW = 8;

  // RESET SELECTION
  localparam int RESET_CORE = 1;
  localparam int RESET_FE = 2;
  localparam int RESET_AHB = 4;

  // STREAM READY MODES
  localparam int READY_RANDOM = 0;
  localparam int READY_FULL = 1;
  localparam int READY_LOW = 2;

  // CLOCKS
  real core_period = 1.0;
  real fe_period = 2.0;
  real bus_period = 4.0;
  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    real value;
    int picoseconds;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("fe_period_ps=%d", picoseconds)) fe_period = picoseconds / 1000.0;
    if ($value$plusargs("bus_period_ps=%d", picoseconds)) bus_period = picoseconds / 1000.0;
  end

  // The phase offsets keep edges of different clocks apart.
  initial begin
    #0.137;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.411;
    forever #(fe_period / 2.0) clk_fe = ~clk_fe;
  end

  // A stretch lengthens the next low phase of hclk once, which moves the later hclk edges against
  // clk_core and clk_fe.
  real bus_stretch = 0.0;

  initial begin
    #1.283;
    forever begin
      #(bus_period / 2.0) hclk = ~hclk;
      if (!hclk && bus_stretch > 0.0) begin
        #(bus_stretch);
        bus_stretch = 0.0;
      end
    end
  end

  // scan_clk runs only in the test-mode part of a run
  real scan_period = 10.0;
  bit scan_running = '0;

  initial begin
    #3.7;
    forever begin
      #(scan_period / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // RESETS AND TEST PINS
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_ahb_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  // EVENT BUSES
  logic [CHANNELS-1:0] fe_valid;
  logic [48*CHANNELS-1:0] fe_event;
  logic valid_drive [CHANNELS] = '{default: '0};
  logic [47:0] event_drive [CHANNELS] = '{default: '0};

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fe_valid[channel] = valid_drive[channel];
      fe_event[48*channel +: 48] = event_drive[channel];
    end
  end

  // STREAM
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;

  // BUS
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h000;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  quadrille_hist dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .rst_ahb_n     (rst_ahb_n),
    .fe_valid      (fe_valid),
    .fe_event      (fe_event),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "traffic";
  int seed = 1;
  bit keep_going = '0;
  bit trace_bus = '0;
  bit trace_records = '0;
  int error_count = '0;
  bit cancel = '0;                              // stops every traffic process at a reset from a random start
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    if (!keep_going) $fatal(1, "%s", message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition && !cancel) fail(message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // CASE FILE
  logic [63:0] case_memory [CASE_WORDS];
  int frame_total = '0;
  int frame_base = '0;
  int variant_base = '0;
  int event_base = '0;
  int record_base = '0;
  int table_base = '0;
  logic [7:0] walk_step = '0;
  logic [127:0] table_mask = '0;

  function automatic logic [63:0] header_parameter(int index);
    return case_memory[11 + index];
  endfunction

  function automatic logic [63:0] frame_word(int frame, int index);
    return case_memory[frame_base + 16 * frame + index];
  endfunction

  function automatic int frame_channel(int frame);
    return int'(frame_word(frame, 1));
  endfunction

  function automatic int frame_flags(int frame);
    return int'(frame_word(frame, 8));
  endfunction

  function automatic int frame_event_count(int frame);
    return int'(frame_word(frame, 10));
  endfunction

  function automatic int frame_repeats(int frame);
    return frame_word(frame, 15) == 0 ? 1 : int'(frame_word(frame, 15));
  endfunction

  function automatic int frame_total_events(int frame);
    return frame_event_count(frame) * frame_repeats(frame);
  endfunction

  function automatic logic [15:0] frame_offset(int frame, int index, bit after, int variant);
    logic [63:0] packed_offsets = after ? case_memory[variant_base + 8 * variant + 6] : frame_word(frame, 7);
    return packed_offsets[16*index +: 16];
  endfunction

  function automatic string phase_name(int frame);
    logic [31:0] code = frame_word(frame, 0)[31:0];
    return $sformatf("%s", code);
  endfunction

  function automatic string frame_label(int frame);
    return $sformatf("frame %0d (%s, channel %0d)", frame, phase_name(frame), frame_channel(frame));
  endfunction

  function automatic logic [31:0] table_entry(int index);
    return case_memory[table_base + index][31:0];
  endfunction

  // A run reads the case of its own test unless +case names another.
  task automatic load_case();
    string name = test_name;
    string path;
    void'($value$plusargs("case=%s", name));
    path = $sformatf("tests/cases/%s_%0d.hex", name, seed);
    for (int index = 0; index < CASE_WORDS; index++) case_memory[index] = '0;
    $readmemh(path, case_memory);
    if (case_memory[0] !== CASE_MAGIC) begin
      fail($sformatf("case file %s missing or not generated by model/generate.py", path));
      $finish;
    end
    frame_total = int'(case_memory[1]);
    frame_base = int'(case_memory[2]);
    variant_base = int'(case_memory[3]);
    event_base = int'(case_memory[4]);
    record_base = int'(case_memory[5]);
    table_base = int'(case_memory[6]);
    walk_step = case_memory[7][7:0];
    table_mask = {case_memory[10], case_memory[9]};
    $display("case %s: %0d frames", path, frame_total);
  endtask

  function automatic void expect_phase(int frame, string phase);
    if (frame >= frame_total || phase_name(frame) != phase)
      fail($sformatf("case file out of step: frame %0d is not %s", frame, phase));
  endfunction

  // RECORDS

  function automatic string describe(logic [63:0] record);
    return $sformatf("{time %0d count %0d class %0d channel %0d no_return %0d last %0d reserved %0h}",
                     record[22:0], record[38:23], record[40:39], record[43:41], record[44], record[45],
                     record[63:46]);
  endfunction

  // The per-channel queues have 8 slots, because a push_back into an element of a queue array whose
  // size is not a power of two is lost in Verilator 5.046 (the method acts on a bounds-checked copy).
  logic [63:0] expected_records [CHANNEL_SLOTS][$];
  int expected_sizes [CHANNEL_SLOTS][$];
  int expected_frames [CHANNEL_SLOTS][$];
  logic [63:0] received_records [CHANNEL_SLOTS][$];
  int frame_order [$];
  int frame_order_expected [$];
  int records_taken = '0;
  int records_compared = '0;
  int frames_compared = '0;
  bit in_frame = '0;
  int frame_channel_now = '0;

  // Compares a channel's next frame once its records are in: as many as expected, or fewer ended by
  // a record with the last bit.
  function automatic void compare_channel(int channel);
    while (expected_sizes[channel].size() > 0) begin
      int size = expected_sizes[channel][0];
      int frame = expected_frames[channel][0];
      string label = frame >= 0 ? frame_label(frame) : "command frame";
      int sent = 0;
      while (sent < received_records[channel].size() && sent < size && !received_records[channel][sent][45]) sent++;
      if (sent == received_records[channel].size()) break;
      if (sent < size) sent++;
      void'(expected_sizes[channel].pop_front());
      void'(expected_frames[channel].pop_front());
      frames_compared++;
      records_compared += size;
      if (sent != size) fail($sformatf("%s: %0d records sent, %0d expected", label, sent, size));
      for (int index = 0; index < size; index++) begin
        logic [63:0] expected = expected_records[channel].pop_front();
        logic [63:0] received = index < sent ? received_records[channel].pop_front() : '0;
        if (index < sent && received !== expected)
          fail($sformatf("%s record %0d of %0d: expected %s, got %s", label, index, size, describe(expected),
                         describe(received)));
      end
    end
  endfunction

  function automatic void expect_frame(int frame, int channel, int first, int count);
    for (int index = 0; index < count; index++)
      expected_records[channel].push_back(case_memory[record_base + first + index]);
    expected_sizes[channel].push_back(count);
    expected_frames[channel].push_back(frame);
    compare_channel(channel);
  endfunction

  function automatic void expect_no_return(int channel);
    expected_records[channel].push_back({18'h0, 1'b1, 1'b1, 3'(channel), 41'h0});
    expected_sizes[channel].push_back(1);
    expected_frames[channel].push_back(-1);
    compare_channel(channel);
  endfunction

  function automatic void take_record(logic [63:0] record, logic last);
    int channel = int'(record[43:41]);
    records_taken++;
    if (trace_records) $display("%0.3f record %s", $realtime, describe(record));
    if (record[45] !== last) fail($sformatf("record bit 45 differs from m_axis_tlast: %s", describe(record)));
    if (record[63:46] != 0) fail($sformatf("reserved record bits set: %s", describe(record)));
    if (channel >= CHANNELS) begin
      fail($sformatf("record of channel %0d: %s", channel, describe(record)));
      return;
    end
    if (in_frame && channel != frame_channel_now)
      fail($sformatf("frames of channels %0d and %0d interleave", frame_channel_now, channel));
    in_frame = !last;
    frame_channel_now = channel;
    received_records[channel].push_back(record);
    if (last) frame_order.push_back(channel);
    compare_channel(channel);
  endfunction

  function automatic void flush_records();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expected_records[channel].delete();
      expected_sizes[channel].delete();
      expected_frames[channel].delete();
      received_records[channel].delete();
    end
    frame_order.delete();
    in_frame = 0;
  endfunction

  // STREAM SINK
  // The reset checks start after the first release, because a netlist may start from any state.
  int ready_mode = READY_RANDOM;
  bit ready_pulse = '0;                         // one cycle of m_axis_tready in READY_LOW mode
  bit first_release_done = '0;
  logic held_valid = '0;
  logic [63:0] held_data = '0;
  logic held_last = '0;
  int core_reset_edges = '0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      in_frame = 0;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 3 && first_release_done && m_axis_tvalid === 1'b1)
      fail("m_axis_tvalid high while rst_core_n is low");
    if (held_valid && core_reset_edges == 0) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before m_axis_tready");
      else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last)
        fail($sformatf("record changed while waiting for m_axis_tready: %s became %s", describe(held_data),
                       describe(m_axis_tdata)));
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready && core_reset_edges == 0) take_record(m_axis_tdata, m_axis_tlast);
    held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready && rst_core_n;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    case (ready_mode)
      READY_FULL: m_axis_tready <= 1'b1;
      READY_LOW: begin
        m_axis_tready <= ready_pulse;
        ready_pulse = 0;
      end
      default: m_axis_tready <= random_below(4) != 0;
    endcase
  end

  // BUS PROTOCOL WHILE IN RESET
  int bus_reset_edges = '0;

  always @(posedge hclk) begin
    bus_reset_edges = rst_ahb_n ? 0 : bus_reset_edges + 1;
    if (bus_reset_edges >= 3 && first_release_done && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b at the hclk edge %0d into rst_ahb_n", ahb_hreadyout, ahb_hresp,
                     bus_reset_edges));
    if (trace_bus)
      $display("%0.3f bus rst %b core %b sel %b trans %0d addr %03h write %b ready %b resp %b rdata %08h", $realtime,
               rst_ahb_n, rst_core_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hreadyout, ahb_hresp, ahb_hrdata);
  end

  // The outputs are also looked at just after each edge, which sees the value set at the second edge.
  initial forever begin
    @(posedge hclk);
    #0.05;
    if (!rst_ahb_n && bus_reset_edges >= 2 && first_release_done && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b after the hclk edge %0d into rst_ahb_n", ahb_hreadyout, ahb_hresp,
                     bus_reset_edges));
  end

  // TESTBENCH DRIVE TIMING
  // Every input that the testbench drives from a process changes HOLD_NS after the clock edge.
  // In a Verilator build, a nonblocking assignment made by a resumed process reaches flops clocked
  // at the same edge, so a drive at the edge itself would be sampled one cycle early.
  localparam real HOLD_NS = 0.1;

  // BUS MASTER
  // One server process runs every transfer and its checks, so that the protocol code exists once.
  // Callers take the bus with bus_acquire, which also lets one caller keep it for a sequence of transfers.
  localparam int ANY_RESPONSE = -1;

  bit bus_busy = '0;
  bit request_pending = '0;
  logic [11:0] request_address = '0;
  logic request_write = '0;
  logic [31:0] request_data = '0;
  logic [2:0] request_size = '0;
  logic [1:0] request_trans = '0;
  int request_response = '0;                    // expected response, or ANY_RESPONSE
  logic [31:0] request_expected = '0;
  logic [31:0] request_mask = '0;               // read data bits to compare
  string request_what;
  logic [31:0] result_data = '0;
  int result_response = '0;
  real result_address_time = 0.0;
  real result_response_time = 0.0;
  int result_waits = '0;
  event address_driven;
  event request_done;

  function automatic string response_name(int response);
    return response == OKAY ? "OKAY" : response == ERROR ? "ERROR" : "no response";
  endfunction

  initial begin : bus_server
    bit error_seen;
    int cycles;
    forever begin
      @(posedge hclk);
      if (!request_pending) continue;
      result_data = '0;
      result_waits = 0;
      result_address_time = 0.0;
      result_response_time = 0.0;
      result_response = ABANDONED;
      if (cancel) begin
        request_pending = 0;
        -> request_done;
        continue;
      end
      -> address_driven;
      #(HOLD_NS);
      ahb_hsel = 1'b1;
      ahb_haddr = request_address;
      ahb_htrans = request_trans;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      cycles = 0;
      do begin
        @(posedge hclk);
        cycles++;
      end while (rst_ahb_n && ahb_hreadyout !== 1'b1 && cycles <= BUS_TIMEOUT_CYCLES);
      result_address_time = $realtime;
      #(HOLD_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwdata = request_write ? request_data : random_word();
      if (cycles > BUS_TIMEOUT_CYCLES)
        fail($sformatf("address phase of 0x%03h never accepted (ahb_hreadyout low)", request_address));
      if (rst_ahb_n && cycles <= BUS_TIMEOUT_CYCLES) begin
        error_seen = 0;
        forever begin
          @(posedge hclk);
          if (!rst_ahb_n || ahb_hreadyout === 1'b1) break;
          if (error_seen) fail($sformatf("ERROR response to 0x%03h did not end after its first cycle", request_address));
          if (ahb_hresp === 1'b1) error_seen = 1;
          result_waits++;
          if (result_waits > BUS_TIMEOUT_CYCLES) begin
            fail($sformatf("%s of 0x%03h hangs: ahb_hreadyout low for %0d cycles", request_write ? "write" : "read",
                           request_address, result_waits));
            break;
          end
        end
        if (rst_ahb_n && ahb_hreadyout === 1'b1) begin
          result_response_time = $realtime;
          result_response = ahb_hresp === 1'b1 ? ERROR : OKAY;
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail($sformatf("ahb_hresp unknown for 0x%03h", request_address));
          if (result_response == ERROR && !error_seen)
            fail($sformatf("ERROR response to 0x%03h without its first cycle", request_address));
          result_data = ahb_hrdata;
        end
      end
      if (request_response != ANY_RESPONSE)
        check(result_response == request_response,
              $sformatf("%s: %s of 0x%03h got %s, expected %s", request_what, request_write ? "write" : "read",
                        request_address, response_name(result_response), response_name(request_response)));
      if (result_response == OKAY && request_mask != 0)
        check((result_data & request_mask) === request_expected,
              $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", request_what, request_address, result_data,
                        request_expected));
      request_pending = 0;
      -> request_done;
    end
  end

  task automatic bus_acquire();
    while (bus_busy) @(posedge hclk);
    bus_busy = 1;
  endtask

  task automatic bus_release();
    bus_busy = 0;
  endtask

  // The server drives the address phase at the first hclk edge after the request. Results stay in
  // result_* until the next transfer ends.
  task automatic bus_call(input logic [11:0] address, input logic write, input logic [31:0] data,
                          input logic [2:0] size, input logic [1:0] trans, input int response,
                          input logic [31:0] expected, input logic [31:0] mask, input string what, input bit held);
    if (!held) bus_acquire();
    request_address = address;
    request_write = write;
    request_data = data;
    request_size = size;
    request_trans = trans;
    request_response = response;
    request_expected = expected;
    request_mask = mask;
    request_what = what;
    request_pending = 1;
    @(request_done);
    if (!held) bus_release();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bus_call(address, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, OKAY, 32'h0, 32'h0, "register read", 0);
    data = result_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bus_call(address, 1'b1, data, 3'd2, TRANS_NONSEQ, OKAY, 32'h0, 32'h0, "register write", 0);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input int expected,
                              input string what);
    bus_call(address, 1'b1, data, 3'd2, TRANS_NONSEQ, expected, 32'h0, 32'h0, what, 0);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    bus_call(address, 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, OKAY, expected, 32'hFFFF_FFFF, what, 0);
  endtask

  function automatic logic [11:0] channel_register(int channel, logic [11:0] offset);
    return 12'h100 + 12'(channel) * 12'h040 + offset;
  endfunction

  task automatic read_state(input int channel, output logic [2:0] state);
    logic [31:0] data;
    read_register(channel_register(channel, STATE), data);
    state = data[2:0];
  endtask

  // The core end answers with ERROR until the bus side has seen rst_core_n released, so a poll soon
  // after that reset takes ERROR as not yet.
  real core_release_time = 0.0;

  task automatic wait_state(input int channel, input logic [2:0] state, input real timeout_ns, input string what);
    logic [2:0] now;
    real limit = $realtime + timeout_ns;
    forever begin
      if (cancel) return;
      if ($realtime < core_release_time + 200.0) begin
        bus_call(channel_register(channel, STATE), 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 0);
        now = result_response == OKAY ? result_data[2:0] : 3'd7;
      end else begin
        read_state(channel, now);
      end
      if (now == state) return;
      if ($realtime > limit) begin
        check(0, $sformatf("%s: channel %0d stays in state %0d, expected %0d", what, channel, now, state));
        return;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  task automatic wait_all_idle(input real timeout_ns, input string what);
    for (int channel = 0; channel < CHANNELS; channel++) wait_state(channel, IDLE, timeout_ns, what);
  endtask

  task automatic wait_status(input int bit_number, input real timeout_ns, input string what);
    logic [31:0] status;
    real limit = $realtime + timeout_ns;
    forever begin
      if (cancel) return;
      read_register(STATUS_ADDRESS, status);
      if (status[bit_number]) return;
      if ($realtime > limit) begin
        check(0, $sformatf("%s: STATUS bit %0d never set", what, bit_number));
        return;
      end
      repeat (8) @(posedge hclk);
    end
  endtask

  // RESETS

  task automatic set_resets(input int which, input logic level);
    if ((which & RESET_CORE) != 0) rst_core_n = level;
    if ((which & RESET_CORE) != 0 && level) core_release_time = $realtime;
    if ((which & RESET_FE) != 0) rst_fe_n = level;
    if ((which & RESET_AHB) != 0) rst_ahb_n = level;
  endtask

  task automatic pulse_reset(input int which, input real length_ns);
    set_resets(which, 1'b0);
    #(length_ns);
    set_resets(which, 1'b1);
  endtask

  // Pulses the chosen resets for their minimum length with the bus held, and places the address phase of
  // one access at the first or second hclk edge after the release. The server takes the request at the
  // next edge and the address phase is sampled one edge later.
  int first_access_response = '0;

  task automatic pulse_with_access(input int which, input int edge_number, input logic [11:0] address, input logic write,
                                   input logic [31:0] data, input string what);
    real release_time = $realtime + 16.0;
    fork
      pulse_reset(which, 16.0);
      begin
        @(posedge hclk);
        while ($realtime + real'(3 - edge_number) * bus_period < release_time) @(posedge hclk);
        #0.1;
        bus_call(address, write, data, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
      end
    join
    check(result_address_time > release_time + real'(edge_number - 1) * bus_period &&
          result_address_time < release_time + real'(edge_number) * bus_period,
          $sformatf("%s: address phase %0.3f ns after the release, not at hclk edge %0d", what,
                    result_address_time - release_time, edge_number));
  endtask

  task automatic pulse_with_first_access(input int which, input int index, input logic [31:0] value, input string what);
    pulse_with_access(which, 1, TABLE_ADDRESS + 12'(4 * index), 1'b1, value, what);
    first_access_response = result_response;
    check(first_access_response != ABANDONED, $sformatf("%s: first access after the reset got no response", what));
    $display("%s: write in the first cycle after the reset got %s", what, response_name(first_access_response));
  endtask

  // The write must have taken effect with OKAY, or changed nothing with ERROR.
  task automatic check_first_access(input int index, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [31:0] expected = first_access_response == OKAY ? value & 32'h0FFF_FFFF : table_entry(index);
    read_register(TABLE_ADDRESS + 12'(4 * index), data);
    check(data == expected, $sformatf("%s: first access got %s but WALK_TABLE[%0d] reads 0x%08h", what,
                                      response_name(first_access_response), index, data));
    write_register(TABLE_ADDRESS + 12'(4 * index), table_entry(index));
  endtask

  // FRONT END
  int sampled_count [CHANNELS] = '{default: '0};
  real sample_times [CHANNEL_SLOTS][$];
  bit stop_driving [CHANNELS] = '{default: '0};
  bit driving [CHANNELS] = '{default: '0};

  function automatic logic [47:0] junk_event();
    return {random_word()[15:0], random_word()};
  endfunction

  task automatic drive_events(input int channel, input int first, input int count, input int repeats);
    sampled_count[channel] = 0;
    sample_times[channel].delete();
    driving[channel] = 1;
    @(posedge clk_fe);
    for (int index = 0; index < count * repeats; index++) begin
      logic [63:0] word = case_memory[event_base + first + index % count];
      if (cancel || stop_driving[channel]) break;
      for (int gap = 0; gap < int'(word[55:48]); gap++) begin
        #(HOLD_NS);
        valid_drive[channel] = 1'b0;
        event_drive[channel] = junk_event();
        @(posedge clk_fe);
      end
      #(HOLD_NS);
      valid_drive[channel] = 1'b1;
      event_drive[channel] = word[47:0];
      @(posedge clk_fe);
      sampled_count[channel]++;
      if (repeats == 1) sample_times[channel].push_back($realtime);
    end
    #(HOLD_NS);
    valid_drive[channel] = 1'b0;
    event_drive[channel] = junk_event();
    driving[channel] = 0;
  endtask

  // FRAME STEPS
  real stop_address_time [CHANNELS] = '{default: 0.0};
  real stop_response_time [CHANNELS] = '{default: 0.0};

  task automatic configure_frame(input int frame);
    int channel = frame_channel(frame);
    logic [11:0] base = channel_register(channel, 12'h0);
    if (cancel) return;
    write_register(base + RANGE_START, frame_word(frame, 2)[31:0]);
    write_register(base + BIN_SHIFT, frame_word(frame, 3)[31:0]);
    write_register(base + WEIGHTS, frame_word(frame, 4)[31:0]);
    write_register(base + BOUNDARY01, frame_word(frame, 5)[31:0]);
    write_register(base + BOUNDARY2, frame_word(frame, 6)[31:0]);
    if ((frame_flags(frame) & WRITE_OFFSETS) != 0)
      for (int index = 0; index < 3; index++)
        write_register(base + WALK_OFFSET0 + 12'(4 * index), {16'h0, frame_offset(frame, index, 0, 0)});
  endtask

  task automatic command(input int channel, input logic [31:0] code, input string name);
    if (cancel) return;
    bus_call(channel_register(channel, CONTROL), 1'b1, code, 3'd2, TRANS_NONSEQ, OKAY, 32'h0, 32'h0, name, 0);
    if (code == 32'h2) begin
      stop_address_time[channel] = result_address_time;
      stop_response_time[channel] = result_response_time;
    end
  endtask

  // Events are driven from 16 core cycles after the ARM response.
  task automatic arm_channel(input int channel);
    command(channel, 32'h1, "ARM");
    repeat (16) @(posedge clk_core);
  endtask

  task automatic stop_channel(input int channel);
    command(channel, 32'h2, "STOP");
  endtask

  // Waits for FRAME_DONE, clears it and checks the channel's registers against the variant that matches
  // EVENT_COUNT, which must lie within [lower, upper].
  task automatic finish_frame(input int frame, input int lower, input int upper);
    int channel = frame_channel(frame);
    int kmin = int'(frame_word(frame, 13));
    int variant_count = int'(frame_word(frame, 12));
    int variant;
    logic [31:0] taken;
    logic [31:0] dropped;
    string label = frame_label(frame);
    wait_status(channel, 20000.0, label);
    if (cancel) return;
    write_register(STATUS_ADDRESS, 32'h1 << channel);
    wait_state(channel, IDLE, 200.0, label);
    read_register(channel_register(channel, EVENT_COUNT), taken);
    if (cancel) return;
    if (int'(taken) < lower || int'(taken) > upper) begin
      fail($sformatf("%s: EVENT_COUNT %0d outside %0d to %0d", label, taken, lower, upper));
      return;
    end
    if (int'(taken) < kmin || int'(taken) >= kmin + variant_count) begin
      fail($sformatf("%s: EVENT_COUNT %0d has no expected result", label, taken));
      return;
    end
    variant = int'(frame_word(frame, 11)) + int'(taken) - kmin;
    dropped = case_memory[variant_base + 8 * variant + 5][31:0];
    if ((frame_flags(frame) & OVERFLOW) != 0) begin
      dropped = 32'(frame_total_events(frame) - int'(taken));
      $display("%s: %0d events taken, %0d dropped", label, taken, dropped);
    end
    read_expect(channel_register(channel, OUT_OF_RANGE), case_memory[variant_base + 8 * variant + 3][31:0],
                {label, " OUT_OF_RANGE"});
    read_expect(channel_register(channel, SAT_TOT3), case_memory[variant_base + 8 * variant + 4][31:0],
                {label, " SAT_TOT3"});
    read_expect(channel_register(channel, DROPPED), dropped, {label, " DROPPED"});
    for (int index = 0; index < 3; index++)
      read_expect(channel_register(channel, WALK_OFFSET0 + 12'(4 * index)), {16'h0, frame_offset(frame, index, 1, variant)},
                  $sformatf("%s WALK_OFFSET%0d after the update", label, index));
    if (cancel) return;
    expect_frame(frame, channel, int'(case_memory[variant_base + 8 * variant + 1]),
                 int'(case_memory[variant_base + 8 * variant + 2]));
  endtask

  // Writes a configuration register of an armed channel, which must be refused and change nothing.
  task automatic refused_configuration(input int frame, input int choice);
    int channel = frame_channel(frame);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    if (cancel) return;
    if (choice < 5) begin
      address = channel_register(channel, RANGE_START + 12'(4 * choice));
      value = frame_word(frame, 2 + choice)[31:0];
      mask = choice == 0 ? 32'h00FF_FFFF : choice == 1 ? 32'h0000_000F : choice == 4 ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    end else begin
      address = channel_register(channel, WALK_OFFSET0 + 12'(4 * (choice - 5)));
      value = {16'h0, frame_offset(frame, choice - 5, 0, 0)};
      mask = 32'h0000_FFFF;
    end
    write_expect(address, ~value, ERROR, $sformatf("configuration write to armed %s", frame_label(frame)));
    read_expect(address, value & mask, $sformatf("register after the refused write, %s", frame_label(frame)));
  endtask

  task automatic run_frame(input int frame, input bit refuse_write);
    int channel = frame_channel(frame);
    int count = frame_total_events(frame);
    configure_frame(frame);
    arm_channel(channel);
    if (refuse_write) refused_configuration(frame, frame % 8);
    drive_events(channel, int'(frame_word(frame, 9)), frame_event_count(frame), frame_repeats(frame));
    stop_channel(channel);
    finish_frame(frame, count, count);
  endtask

  // Keeps driving through the STOP. Every event sampled before the STOP's address phase must count,
  // and none sampled later than 16 core cycles after its response.
  task automatic run_frame_stopped(input int frame);
    int channel = frame_channel(frame);
    int stop_after = int'(frame_word(frame, 14));
    real closing;
    int lower = 0;
    int upper = 0;
    configure_frame(frame);
    arm_channel(channel);
    stop_driving[channel] = 0;
    fork
      drive_events(channel, int'(frame_word(frame, 9)), frame_event_count(frame), 1);
      begin
        while (sampled_count[channel] < stop_after && !cancel) @(posedge clk_fe);
        stop_channel(channel);
        closing = stop_response_time[channel] + 16.0 * core_period;
        while ($realtime < closing + 8.0 * fe_period && driving[channel]) @(posedge clk_fe);
        check(driving[channel], $sformatf("%s: event list ran out before the STOP took effect", frame_label(frame)));
        stop_driving[channel] = 1;
      end
    join
    stop_driving[channel] = 0;
    foreach (sample_times[channel][index]) begin
      if (sample_times[channel][index] < stop_address_time[channel]) lower++;
      if (sample_times[channel][index] <= closing) upper++;
    end
    finish_frame(frame, lower, upper);
  endtask

  task automatic run_frame_aborted(input int frame);
    int channel = frame_channel(frame);
    configure_frame(frame);
    arm_channel(channel);
    drive_events(channel, int'(frame_word(frame, 9)), frame_event_count(frame), 1);
    wait_state(channel, IDLE, 5000.0, frame_label(frame));
    write_expect(channel_register(channel, CONTROL), 32'h2, ERROR, {"STOP after the abort of ", frame_label(frame)});
  endtask

  // CHANNEL AGENTS
  // Each channel has its own process for frame steps, and the test sequence hands them out and waits.
  localparam int DO_RUN = 0;
  localparam int DO_RUN_REFUSED = 1;
  localparam int DO_STOPPED = 2;
  localparam int DO_ABORTED = 3;
  localparam int DO_CONFIGURE = 4;
  localparam int DO_ARM = 5;
  localparam int DO_DRIVE = 6;
  localparam int DO_STOP = 7;
  localparam int DO_FINISH = 8;
  localparam int DO_ARM_DRIVE = 9;

  bit agent_busy [CHANNELS] = '{default: '0};
  int agent_frame [CHANNELS] = '{default: '0};
  int agent_action [CHANNELS] = '{default: '0};

  task automatic frame_action(input int frame, input int action);
    int channel = frame_channel(frame);
    int count = frame_total_events(frame);
    case (action)
      DO_RUN: run_frame(frame, 0);
      DO_RUN_REFUSED: run_frame(frame, 1);
      DO_STOPPED: run_frame_stopped(frame);
      DO_ABORTED: run_frame_aborted(frame);
      DO_CONFIGURE: configure_frame(frame);
      DO_ARM: arm_channel(channel);
      DO_DRIVE: drive_events(channel, int'(frame_word(frame, 9)), frame_event_count(frame), frame_repeats(frame));
      DO_STOP: stop_channel(channel);
      DO_FINISH: finish_frame(frame, count, count);
      default: begin
        configure_frame(frame);
        arm_channel(channel);
        drive_events(channel, int'(frame_word(frame, 9)), frame_event_count(frame), frame_repeats(frame));
      end
    endcase
  endtask

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : agents
    initial forever begin
      wait (agent_busy[channel]);
      frame_action(agent_frame[channel], agent_action[channel]);
      agent_busy[channel] = 0;
    end
  end

  task automatic start_action(input int frame, input int action);
    int channel = frame_channel(frame);
    while (agent_busy[channel]) @(posedge clk_core);
    agent_frame[channel] = frame;
    agent_action[channel] = action;
    agent_busy[channel] = 1;
  endtask

  task automatic wait_agents();
    bit busy = 1;
    while (busy) begin
      busy = 0;
      for (int channel = 0; channel < CHANNELS; channel++) busy |= agent_busy[channel];
      if (busy) @(posedge clk_core);
    end
  endtask

  task automatic on_agent(input int frame, input int action);
    start_action(frame, action);
    wait_agents();
  endtask

  task automatic start_parallel(input int first, input int count, input int action);
    for (int index = 0; index < count; index++) start_action(first + index, action);
  endtask

  task automatic in_parallel(input int first, input int count, input int action);
    start_parallel(first, count, action);
    wait_agents();
  endtask

  task automatic run_round(input int first, input int count, input string phase);
    for (int index = first; index < first + count; index++) expect_phase(index, phase);
    in_parallel(first, count, DO_RUN);
  endtask

  // Frames of one phase follow the channels in order, one round for each pass over the channels.
  task automatic run_rounds(input int first, input int count, input string phase);
    for (int start = first; start < first + count; start += CHANNELS)
      run_round(start, first + count - start < CHANNELS ? first + count - start : CHANNELS, phase);
  endtask

  function automatic int phase_length(int first, string phase);
    int count = 0;
    while (first + count < frame_total && phase_name(first + count) == phase) count++;
    return count;
  endfunction

  // RECORD CHECKS

  task automatic settle_records(input real timeout_ns, input string what);
    real limit = $realtime + timeout_ns;
    bit pending = 1;
    while (pending && $realtime < limit) begin
      pending = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (expected_sizes[channel].size() > 0) pending = 1;
      if (pending) #10;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (expected_sizes[channel].size() > 0)
        fail($sformatf("%s: channel %0d sent %0d of the %0d records of %s", what, channel,
                       received_records[channel].size(), expected_sizes[channel][0],
                       expected_frames[channel][0] >= 0 ? frame_label(expected_frames[channel][0]) : "a command frame"));
      else if (received_records[channel].size() > 0)
        fail($sformatf("%s: channel %0d sent a record that no frame explains: %s", what, channel,
                       describe(received_records[channel][0])));
      expected_records[channel].delete();
      expected_sizes[channel].delete();
      expected_frames[channel].delete();
      received_records[channel].delete();
    end
    if (in_frame) fail($sformatf("%s: a frame of channel %0d has no tlast", what, frame_channel_now));
  endtask

  task automatic expect_quiet(input real length_ns, input string what);
    int taken_earlier = records_taken;
    #(length_ns);
    check(records_taken == taken_earlier, $sformatf("%s: %0d records appeared", what, records_taken - taken_earlier));
    settle_records(0.0, what);
  endtask

  // REGISTER CHECKS

  task automatic write_table();
    for (int index = 0; index < 128; index++)
      if (table_mask[index]) write_register(TABLE_ADDRESS + 12'(4 * index), table_entry(index));
  endtask

  task automatic check_table(input string what);
    for (int index = 0; index < 128; index++)
      if (table_mask[index])
        read_expect(TABLE_ADDRESS + 12'(4 * index), table_entry(index), $sformatf("%s WALK_TABLE[%0d]", what, index));
  endtask

  task automatic check_channel_reset(input int channel, input bit offsets, input string what);
    for (int index = 0; index < (offsets ? 8 : 5); index++)
      read_expect(channel_register(channel, RANGE_START + 12'(4 * (index < 5 ? index : index + 4))), 32'h0,
                  $sformatf("%s channel %0d register 0x%02h", what, channel, RANGE_START + 12'(4 * (index < 5 ? index : index + 4))));
  endtask

  task automatic check_core_reset(input string what);
    read_expect(STATUS_ADDRESS, 32'h0, {what, " STATUS"});
    read_expect(WALK_STEP_ADDRESS, 32'h0, {what, " WALK_STEP"});
    for (int channel = 0; channel < CHANNELS; channel++) check_channel_reset(channel, 1, what);
    check_table({what, " kept"});
  endtask

  task automatic restore_walk_step();
    write_register(WALK_STEP_ADDRESS, {24'h0, walk_step});
  endtask

  // test_mode rises and falls only while every reset is held, so the block
  // enters and leaves test mode from reset.
  task automatic enter_test_mode();
    bus_acquire();
    set_resets(RESET_CORE | RESET_FE | RESET_AHB, 1'b0);
    #20;
    test_mode = 1'b1;
    scan_running = 1;
    #(8.0 * scan_period);
    set_resets(RESET_CORE | RESET_FE | RESET_AHB, 1'b1);
  endtask

  task automatic leave_test_mode(input string what);
    set_resets(RESET_CORE | RESET_FE | RESET_AHB, 1'b0);
    #(4.0 * scan_period);
    test_mode = 1'b0;
    scan_running = 0;
    #20;
    set_resets(RESET_CORE | RESET_FE | RESET_AHB, 1'b1);
    bus_release();
    wait_all_idle(2000.0, what);
    check_core_reset(what);
    restore_walk_step();
  endtask

  // TEST: ORDINARY TRAFFIC, HITS AND FORWARD PATH

  // A background reader of the walk table meets the walk lookups of the channels in READOUT.
  bit table_reader_on = '0;

  task automatic table_reader();
    int index;
    while (table_reader_on) begin
      index = random_below(128);
      if (table_mask[index])
        read_expect(TABLE_ADDRESS + 12'(4 * index), table_entry(index), $sformatf("WALK_TABLE[%0d] during readout", index));
      repeat (random_below(4)) @(posedge hclk);
    end
  endtask

  task automatic test_traffic();
    table_reader_on = 1;
    fork
      table_reader();
      begin
        for (int first = 0; first < frame_total; first += CHANNELS) begin
          for (int index = first; index < first + CHANNELS; index++) expect_phase(index, "TRAF");
          in_parallel(first, CHANNELS, DO_RUN_REFUSED);
        end
        table_reader_on = 0;
      end
    join
  endtask

  task automatic test_hits(input string phase);
    int count = phase_length(0, phase);
    int saturation = phase_length(count, "HSAT");
    run_rounds(0, count, phase);
    run_rounds(count, saturation, "HSAT");
    run_rounds(count + saturation, frame_total - count - saturation, "HRMP");
  endtask

  // With clk_fe faster than clk_core, every core cycle holds at least one clk_fe edge, so during a burst
  // the synchronized write pointer advances by one or more entries in every core cycle. The channel pops
  // one event per core cycle and the FIFO cannot run empty inside a burst: consecutive events leave it in
  // consecutive core cycles. Six events per burst and 24 idle clk_fe cycles between bursts keep the FIFO
  // below its 8 entries whatever the pointer latencies are.
  task automatic test_forward();
    check(fe_period < core_period, "the forward-path run needs clk_fe faster than clk_core");
    run_rounds(0, 8, "FWRD");

    // A burst longer than the FIFO on every channel: EVENT_COUNT and DROPPED must add up to the events driven.
    for (int frame = 8; frame < 8 + CHANNELS; frame++) expect_phase(frame, "FOVF");
    in_parallel(8, CHANNELS, DO_CONFIGURE);
    in_parallel(8, CHANNELS, DO_ARM);
    in_parallel(8, CHANNELS, DO_DRIVE);
    in_parallel(8, CHANNELS, DO_STOP);
    for (int frame = 8; frame < 8 + CHANNELS; frame++)
      finish_frame(frame, int'(frame_word(frame, 13)), frame_total_events(frame) - 1);

    // Walk-table reads back to back through the readout of a saturated frame, with its walk lookup. The
    // clk_fe period moves each lookup against the hclk edges.
    for (int frame = 8 + CHANNELS; frame < frame_total; frame++) begin
      expect_phase(frame, "FTAB");
      on_agent(frame, DO_ARM_DRIVE);
      on_agent(frame, DO_STOP);
      while ($realtime < stop_response_time[frame_channel(frame)] + 400.0) begin
        int index = random_below(128);
        if (table_mask[index])
          read_expect(TABLE_ADDRESS + 12'(4 * index), table_entry(index), $sformatf("WALK_TABLE[%0d] against a lookup", index));
      end
      on_agent(frame, DO_FINISH);
    end
  endtask

  // TEST: REVIEW CASES
  task automatic test_review();
    real limit;
    int taken_earlier;
    int single = CHANNELS;
    int first_bin = single + 1;
    int second_bin = first_bin + CHANNELS;
    int stopped = second_bin + CHANNELS;
    int rearmed = stopped + CHANNELS;
    int zero_bin = rearmed + CHANNELS;

    // walk table and offsets, all channels idle
    check_table("read back");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_phase(channel, "DR6 ");
      for (int index = 0; index < 3; index++)
        write_register(channel_register(channel, WALK_OFFSET0 + 12'(4 * index)), {16'h0, frame_offset(channel, index, 0, 0)});
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < 3; index++)
        read_expect(channel_register(channel, WALK_OFFSET0 + 12'(4 * index)), {16'h0, frame_offset(channel, index, 0, 0)},
                    $sformatf("WALK_OFFSET%0d of channel %0d read back", index, channel));

    // empty and single-class frames
    run_round(0, CHANNELS, "DR6 ");
    settle_records(2000.0, "empty and single-class frames");

    // one return, stream always ready
    expect_phase(single, "DR2A");
    ready_mode = READY_FULL;
    on_agent(single, DO_CONFIGURE);
    on_agent(single, DO_ARM);
    on_agent(single, DO_DRIVE);
    taken_earlier = records_taken;
    on_agent(single, DO_STOP);
    limit = stop_response_time[0] + 1000.0 * core_period;
    while (m_axis_tvalid !== 1'b1 && records_taken == taken_earlier && $realtime < limit) @(posedge clk_core);
    check(m_axis_tvalid === 1'b1 || records_taken > taken_earlier,
          "one-return frame: no m_axis_tvalid within 1000 core cycles of the STOP");
    $display("one-return frame: m_axis_tvalid %0.1f ns after the STOP response", $realtime - stop_response_time[0]);
    on_agent(single, DO_FINISH);
    settle_records(1000.0, "one-return frame");
    ready_mode = READY_RANDOM;

    // bin 255 in the first frame only
    run_round(first_bin, CHANNELS, "DR2B");
    run_round(second_bin, CHANNELS, "DR2C");
    settle_records(2000.0, "bin 255 frames");

    // stopped under full traffic, then re-armed
    for (int index = stopped; index < stopped + CHANNELS; index++) expect_phase(index, "DR5S");
    in_parallel(stopped, CHANNELS, DO_STOPPED);
    run_round(rearmed, CHANNELS, "DR5R");

    // stopped under traffic into bin 0, one channel at a time
    for (int frame = zero_bin; frame < zero_bin + CHANNELS; frame++) begin
      expect_phase(frame, "DR5Z");
      on_agent(frame, DO_STOPPED);
    end
  endtask

  // TEST: BUS INTERFACE
  task automatic bus_expect(input logic [11:0] address, input logic write, input logic [2:0] size,
                            input logic [1:0] trans, input int expected, input string what);
    bus_call(address, write, 32'h0123_4567, size, trans, expected, ID_VALUE,
             address == ID_ADDRESS && trans == TRANS_NONSEQ && expected == OKAY ? 32'hFFFF_FFFF : 32'h0, what, 0);
    if (trans != TRANS_NONSEQ || address == ID_ADDRESS && expected == OKAY)
      check(result_waits == 0, $sformatf("%s: %0d wait states", what, result_waits));
  endtask

  // Checks a frame whose FRAME_DONE the caller has already cleared.
  task automatic finish_frame_registers(input int frame);
    int channel = frame_channel(frame);
    int variant = int'(frame_word(frame, 11));
    read_expect(channel_register(channel, EVENT_COUNT), frame_total_events(frame), {frame_label(frame), " EVENT_COUNT"});
    for (int index = 0; index < 2; index++)
      read_expect(channel_register(channel, OUT_OF_RANGE + 12'(4 * index)), case_memory[variant_base + 8 * variant + 3 + index][31:0],
                  {frame_label(frame), " counter"});
    for (int index = 0; index < 3; index++)
      read_expect(channel_register(channel, WALK_OFFSET0 + 12'(4 * index)), {16'h0, frame_offset(frame, index, 1, variant)},
                  $sformatf("%s WALK_OFFSET%0d", frame_label(frame), index));
    expect_frame(frame, channel, int'(case_memory[variant_base + 8 * variant + 1]), int'(case_memory[variant_base + 8 * variant + 2]));
  endtask

  task automatic test_bus();
    logic [11:0] unmapped [9] = '{12'h00C, 12'h010, 12'h0FC, 12'h138, 12'h13C, 12'h100 + 12'(CHANNELS) * 12'h040,
                                  12'h7FC, 12'hA00, 12'hFFC};
    logic [31:0] masks [8] = '{32'h00FF_FFFF, 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF,
                               32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF};
    logic [11:0] read_only [6] = '{ID_ADDRESS, channel_register(1, STATE), channel_register(1, EVENT_COUNT),
                                   channel_register(1, OUT_OF_RANGE), channel_register(1, SAT_TOT3),
                                   channel_register(1, DROPPED)};
    logic [11:0] address;
    logic [31:0] value;
    int taken_before;

    // ID without wait states, IDLE and BUSY transfers
    bus_expect(ID_ADDRESS, 1'b0, 3'd2, TRANS_NONSEQ, OKAY, "ID");
    bus_expect(STATUS_ADDRESS, 1'b0, 3'd2, TRANS_IDLE, OKAY, "IDLE transfer");
    bus_expect(STATUS_ADDRESS, 1'b1, 3'd2, TRANS_BUSY, OKAY, "BUSY transfer");

    // reset values
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_channel_reset(channel, 1, "after reset");
      for (int index = 0; index < 4; index++)
        read_expect(channel_register(channel, EVENT_COUNT + 12'(4 * index)), 32'h0, $sformatf("channel %0d counter after reset", channel));
      read_expect(channel_register(channel, CONTROL), 32'h0, "CONTROL");
      read_expect(channel_register(channel, STATE), 32'(IDLE), "STATE after clearing");
    end

    // reserved bits
    for (int index = 0; index < 8; index++) begin
      address = channel_register(1, RANGE_START + 12'(4 * (index < 5 ? index : index + 4)));
      write_register(address, 32'hFFFF_FFFF);
      read_expect(address, masks[index], "reserved bits");
      write_register(address, 32'h0);
    end
    write_register(WALK_STEP_ADDRESS, 32'hFFFF_FFFF);
    read_expect(WALK_STEP_ADDRESS, 32'h0000_00FF, "WALK_STEP reserved bits");
    restore_walk_step();
    write_register(TABLE_ADDRESS + 12'h00C, 32'hFFFF_FFFF);
    read_expect(TABLE_ADDRESS + 12'h00C, 32'h0FFF_FFFF, "WALK_TABLE reserved bits");
    write_register(TABLE_ADDRESS + 12'h00C, table_entry(3));

    // A configuration write loads its own register only. Every register is written, and then one more
    // write of the opposite value comes before they are all read back.
    for (int pass = 0; pass < 2; pass++) begin
      value = pass == 0 ? 32'h0 : 32'hFFFF_FFFF;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 8; index++)
          write_register(channel_register(channel, RANGE_START + 12'(4 * (index < 5 ? index : index + 4))), value);
      write_register(channel_register(CHANNELS - 1, BOUNDARY2), ~value);
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int index = 0; index < 8; index++)
          if (channel != CHANNELS - 1 || index != 4)
            read_expect(channel_register(channel, RANGE_START + 12'(4 * (index < 5 ? index : index + 4))),
                        value & masks[index], $sformatf("channel %0d configuration after writes to the others", channel));
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < 8; index++)
        write_register(channel_register(channel, RANGE_START + 12'(4 * (index < 5 ? index : index + 4))), 32'h0);

    // sizes, alignment and unmapped addresses
    expect_phase(0, "BUS ");
    on_agent(0, DO_CONFIGURE);
    write_register(TABLE_ADDRESS, table_entry(0));
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_expect(channel_register(0, RANGE_START), 1'b1, 3'(size), TRANS_NONSEQ, ERROR, "wrong size");
      bus_expect(channel_register(0, RANGE_START), 1'b0, 3'(size), TRANS_NONSEQ, ERROR, "wrong size");
      bus_expect(ID_ADDRESS, 1'b0, 3'(size), TRANS_NONSEQ, ERROR, "wrong size");
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_expect(channel_register(0, RANGE_START) + 12'(offset), 1'b1, 3'd2, TRANS_NONSEQ, ERROR, "unaligned");
      bus_expect(channel_register(0, RANGE_START) + 12'(offset), 1'b0, 3'd2, TRANS_NONSEQ, ERROR, "unaligned");
      bus_expect(TABLE_ADDRESS + 12'(offset), 1'b1, 3'd2, TRANS_NONSEQ, ERROR, "unaligned");
    end
    for (int index = 0; index < 9; index++) begin
      bus_expect(unmapped[index], 1'b1, 3'd2, TRANS_NONSEQ, ERROR, "unmapped");
      bus_expect(unmapped[index], 1'b0, 3'd2, TRANS_NONSEQ, ERROR, "unmapped");
    end
    read_expect(channel_register(0, RANGE_START), frame_word(0, 2)[31:0], "RANGE_START after refused writes");
    read_expect(TABLE_ADDRESS, table_entry(0), "WALK_TABLE[0] after refused writes");
    read_expect(WALK_STEP_ADDRESS, {24'h0, walk_step}, "WALK_STEP after refused writes");

    // commands
    write_expect(channel_register(0, CONTROL), 32'h0, ERROR, "CONTROL without a command");
    write_expect(channel_register(0, CONTROL), 32'h3, ERROR, "CONTROL with ARM and STOP");
    write_expect(channel_register(0, CONTROL), 32'h2, ERROR, "STOP of an idle channel");
    read_expect(channel_register(0, STATE), 32'(IDLE), "STATE after refused commands");
    on_agent(0, DO_ARM);
    read_expect(channel_register(0, STATE), 32'(ARMED), "STATE after ARM");
    write_expect(channel_register(0, STATE), 32'(IDLE), OKAY, "write to STATE of an armed channel");
    read_expect(channel_register(0, STATE), 32'(ARMED), "STATE after a write to it");
    for (int index = 0; index < 4; index++)
      write_expect(channel_register(0, EVENT_COUNT + 12'(4 * index)), 32'hFFFF_FFFF, OKAY, "write to a counter of an armed channel");
    write_expect(channel_register(0, CONTROL), 32'h1, ERROR, "ARM of an armed channel");
    for (int index = 0; index < 8; index++) refused_configuration(0, index);
    for (int index = 0; index < 4; index++)
      read_expect(channel_register(0, EVENT_COUNT + 12'(4 * index)), 32'h0, "counter after ARM");
    on_agent(0, DO_DRIVE);
    on_agent(0, DO_STOP);
    write_expect(channel_register(0, CONTROL), 32'h2, ERROR, "second STOP");
    on_agent(0, DO_FINISH);
    settle_records(2000.0, "first bus frame");

    // ARM clears the counters, then an empty frame whose FRAME_DONE comes after a STATUS write
    on_agent(0, DO_ARM);
    taken_before = records_taken;
    for (int index = 0; index < 4; index++)
      read_expect(channel_register(0, EVENT_COUNT + 12'(4 * index)), 32'h0, "counter cleared by ARM");
    on_agent(0, DO_STOP);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    check(records_taken == taken_before, "empty frame: record sent before the STATUS write completed");
    #1000;
    read_expect(STATUS_ADDRESS, 32'h1, "FRAME_DONE set after a STATUS write of ones");
    write_register(STATUS_ADDRESS, 32'h1);
    expect_no_return(0);
    for (int index = 0; index < 3; index++)
      read_expect(channel_register(0, WALK_OFFSET0 + 12'(4 * index)), {16'h0, frame_offset(0, index, 1, int'(frame_word(0, 11)))},
                  "offset after an empty frame");

    // STATUS write-one-to-clear
    expect_phase(1, "BUS ");
    on_agent(1, DO_ARM_DRIVE);
    on_agent(1, DO_STOP);
    wait_status(1, 20000.0, "STATUS frame");
    write_register(STATUS_ADDRESS, 32'h0);
    write_register(STATUS_ADDRESS, ~32'h0000_0202);
    read_expect(STATUS_ADDRESS, 32'h2, "STATUS after writes of zero to FRAME_DONE 1");
    write_register(STATUS_ADDRESS, 32'h2);
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after clearing FRAME_DONE 1");
    finish_frame_registers(1);

    // read-only registers
    foreach (read_only[index]) begin
      read_register(read_only[index], value);
      write_expect(read_only[index], ~value, OKAY, "write to a read-only register");
      write_expect(read_only[index], 32'h0, OKAY, "write to a read-only register");
      read_expect(read_only[index], value, "read-only register after writes");
    end

    // the other channels together
    for (int index = 2; index < CHANNELS; index++) expect_phase(index, "BUS ");
    in_parallel(2, CHANNELS - 2, DO_RUN_REFUSED);
    settle_records(3000.0, "bus frames");

    // rst_ahb_n across a waited read, an ERROR response and a waited access that ends in ERROR
    for (int kind = 0; kind < 3; kind++)
      for (real delay = 0.3; delay < 20.0; delay += 1.0) begin
        address = kind == 0 ? channel_register(2, STATE) : kind == 1 ? unmapped[0] : channel_register(2, CONTROL);
        bus_acquire();
        fork
          bus_call(address, kind == 2, 32'h0, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, "access across rst_ahb_n", 1);
          begin
            @(address_driven);
            #(bus_period + delay);
            pulse_reset(RESET_AHB, 6.0 * bus_period);
          end
        join
        bus_release();
        repeat (4) @(posedge hclk);
        read_expect(ID_ADDRESS, ID_VALUE, "ID after rst_ahb_n");
      end
    read_expect(channel_register(2, STATE), 32'(IDLE), "STATE after accesses across rst_ahb_n");

    // accesses in the two hclk cycles after rst_ahb_n, with FRAME_DONE 0 set
    on_agent(0, DO_ARM);
    on_agent(0, DO_STOP);
    wait_status(0, 5000.0, "empty frame before the accesses after rst_ahb_n");
    expect_no_return(0);
    read_register(channel_register(2, WALK_OFFSET0), value);
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      refused_after_ahb_reset(edge_number, TABLE_ADDRESS, 1'b1, ~table_entry(0), "WALK_TABLE[0] write");
      read_expect(TABLE_ADDRESS, table_entry(0), "WALK_TABLE[0] after the refused write");
      refused_after_ahb_reset(edge_number, WALK_STEP_ADDRESS, 1'b1, ~32'(walk_step), "WALK_STEP write");
      read_expect(WALK_STEP_ADDRESS, {24'h0, walk_step}, "WALK_STEP after the refused write");
      refused_after_ahb_reset(edge_number, channel_register(2, RANGE_START), 1'b1, 32'h12_3456, "RANGE_START write");
      read_expect(channel_register(2, RANGE_START), 32'h0, "RANGE_START after the refused write");
      refused_after_ahb_reset(edge_number, channel_register(2, WALK_OFFSET0), 1'b1, ~value, "WALK_OFFSET0 write");
      read_expect(channel_register(2, WALK_OFFSET0), value, "WALK_OFFSET0 after the refused write");
      refused_after_ahb_reset(edge_number, STATUS_ADDRESS, 1'b1, 32'h1, "STATUS write");
      read_expect(STATUS_ADDRESS, 32'h1, "STATUS after the refused write");
      refused_after_ahb_reset(edge_number, channel_register(3, CONTROL), 1'b1, 32'h1, "ARM");
      read_expect(channel_register(3, STATE), 32'(IDLE), "STATE after the refused ARM");
      refused_after_ahb_reset(edge_number, channel_register(3, STATE), 1'b0, 32'h0, "STATE read");
      refused_after_ahb_reset(edge_number, ID_ADDRESS, 1'b0, 32'h0, "ID read");
    end
    write_register(STATUS_ADDRESS, 32'h1);
  endtask

  task automatic refused_after_ahb_reset(input int edge_number, input logic [11:0] address, input logic write,
                                         input logic [31:0] data, input string what);
    int response;
    bus_acquire();
    #1.3;                                       // keeps the release off the hclk edges
    pulse_with_access(RESET_AHB, edge_number, address, write, data, what);
    response = result_response;
    bus_release();
    check(response == ERROR, $sformatf("%s at hclk edge %0d after the release of rst_ahb_n got %s", what, edge_number,
                                       response_name(response)));
  endtask

  // TEST: BACK-PRESSURE
  task automatic stop_in_order(input int order [$]);
    logic [2:0] state;
    foreach (order[index]) begin
      int channel = order[index];
      stop_channel(channel);
      do read_state(channel, state); while (state == ARMED || state == DRAINING);
      frame_order_expected.push_back(channel);
    end
  endtask

  // WALK LOOKUPS AGAINST TABLE ACCESSES
  // With the return queue full, the walk stage waits at each record, and one cycle of m_axis_tready lets
  // exactly one record out. The next class's TIME state, and for class 3 the lookup, then follows the
  // pulse by a fixed number of core cycles, which moves it one core cycle at a time against a table access.
  int idle_table_waits = '0;

  // Starts a table access and asks for one cycle of m_axis_tready the given number of core cycles after
  // a point four core cycles before its address phase.
  task automatic access_with_pulse(input int offset, input logic [11:0] address, input logic write,
                                   input logic [31:0] data, input int response, input string what);
    bus_acquire();
    fork
      bus_call(address, write, data, 3'd2, TRANS_NONSEQ, response, 32'h0, 32'h0, what, 1);
      begin
        @(address_driven);
        #(bus_period - 4.0 * core_period);
        repeat (offset) @(posedge clk_core);
        #(HOLD_NS);
        ready_pulse = 1;
      end
    join
    bus_release();
  endtask

  task automatic release_record();
    @(posedge clk_core);
    #(HOLD_NS);
    ready_pulse = 1;
    #300;
  endtask

  // The first frame only fills the two places of the output buffer, and its last record waits.
  task automatic table_lookup_sweep(input int first, input int count);
    int waits [2];
    expect_phase(first, "BPTB");
    on_agent(first, DO_ARM_DRIVE);
    on_agent(first, DO_STOP);
    frame_order_expected.push_back(frame_channel(first));
    wait_state(frame_channel(first), READOUT, 2000.0, frame_label(first));
    #1000;
    release_record();
    finish_frame(first, frame_total_events(first), frame_total_events(first));

    for (int index = 1; index < count; index++) begin
      int frame = first + index;
      int channel = frame_channel(frame);
      int offset = (index - 1) / 2;
      string kind = index % 2 == 1 ? "reads" : "read and write";
      logic [11:0] read_address = TABLE_ADDRESS + 12'(4 * (2 * index + 1));
      logic [11:0] write_address = TABLE_ADDRESS + 12'(4 * (64 + index));
      logic [31:0] written = table_entry(64 + index) ^ 32'h00A5_A5A5;
      string label = frame_label(frame);
      expect_phase(frame, "BPTB");
      on_agent(frame, DO_ARM_DRIVE);
      on_agent(frame, DO_STOP);
      frame_order_expected.push_back(channel);
      wait_state(channel, READOUT, 2000.0, label);
      #1000;

      // class 1 after the first pulse: no lookup, so the access must not wait for the walk stage
      access_with_pulse(offset, read_address, 1'b0, 32'h0, OKAY, {label, ": table read against class 1"});
      waits[0] = result_waits;
      check(result_data == table_entry(2 * index + 1),
            $sformatf("%s: WALK_TABLE[%0d] reads 0x%08h against class 1", label, 2 * index + 1, result_data));
      check(result_waits == idle_table_waits,
            $sformatf("%s: table read against class 1 waited %0d cycles, %0d on an idle block", label,
                      result_waits, idle_table_waits));
      #300;

      // class 3 after the second pulse, with its lookup
      if (index % 2 == 1) begin
        access_with_pulse(offset, read_address, 1'b0, 32'h0, OKAY, {label, ": table read against the lookup"});
        check(result_data == table_entry(2 * index + 1),
              $sformatf("%s: WALK_TABLE[%0d] reads 0x%08h against the lookup", label, 2 * index + 1, result_data));
      end else begin
        // A write reaches the core one hclk period later than a read. The channel is in READOUT, so the
        // write is refused once the lookup has let it through.
        access_with_pulse(offset + 4, write_address, 1'b1, written, ERROR, {label, ": table write against the lookup"});
      end
      waits[1] = result_waits;
      $display("%s: pulse %0d core cycles after the start, table %s waited %0d and %0d cycles", label,
               offset, kind, waits[0], waits[1]);
      #300;
      release_record();
      finish_frame(frame, frame_total_events(frame), frame_total_events(frame));
      if (index % 2 == 0)
        read_expect(write_address, table_entry(64 + index), {label, ": entry after the refused write against the lookup"});
    end
    check_table("after the lookups against table accesses");
  endtask

  task automatic test_backpressure();
    int orders [4][$] = '{'{0, 1, 2, 3, 4}, '{4, 3, 2, 1, 0}, '{1, 3, 0, 4, 2}, '{0}};
    int waiting [$] = '{2, 0, 3, 1};
    int filling = phase_length(0, "BPRS");
    int sweep = phase_length(filling, "BPTB");
    int held = filling + sweep;
    int last = CHANNELS - 1;
    int round_number = 0;

    // table reads on an idle block give the wait that nothing but a lookup may lengthen
    read_expect(TABLE_ADDRESS + 12'h004, table_entry(1), "WALK_TABLE[1] on an idle block");
    idle_table_waits = result_waits;

    // 64 records fill the return queue, each frame completing with m_axis_tready low
    ready_mode = READY_LOW;
    table_reader_on = 1;
    fork
      table_reader();
    join_none
    for (int first = 0; first < filling; first += CHANNELS) begin
      int count = filling - first < CHANNELS ? filling - first : CHANNELS;
      check(orders[round_number].size() == count, "back-pressure: STOP order does not match the case file");
      for (int index = first; index < first + count; index++) expect_phase(index, "BPRS");
      in_parallel(first, count, DO_ARM_DRIVE);
      stop_in_order(orders[round_number]);
      in_parallel(first, count, DO_FINISH);
      round_number++;
    end
    table_reader_on = 0;
    check(records_taken == 0, "records taken while m_axis_tready is low");

    // walk lookups moved against table accesses, the queue staying full
    table_lookup_sweep(filling, sweep);

    // readouts wait behind the full queue, in the order of their STOPs
    for (int index = held; index < held + last; index++) expect_phase(index, "BPST");
    in_parallel(held, last, DO_ARM_DRIVE);
    stop_in_order(waiting);
    #2000;
    for (int channel = 0; channel < last; channel++)
      read_expect(channel_register(channel, STATE), 32'(READOUT), "readout behind a full queue");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS while the queue is full");

    // events are still taken
    expect_phase(held + last, "BPEV");
    on_agent(held + last, DO_ARM_DRIVE);
    on_agent(held + last, DO_STOP);
    wait_state(last, READOUT, 2000.0, "last channel behind a full queue");
    frame_order_expected.push_back(last);
    read_expect(channel_register(last, EVENT_COUNT), frame_total_events(held + last), "events taken while the queue is full");
    read_expect(channel_register(last, DROPPED), 32'h0, "events dropped while the queue is full");

    // rst_fe_n while every channel is in READOUT
    bus_acquire();
    pulse_reset(RESET_FE, 16.0);
    bus_release();
    #500;
    for (int channel = 0; channel < CHANNELS; channel++)
      read_expect(channel_register(channel, STATE), 32'(READOUT), "READOUT across rst_fe_n");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after rst_fe_n in READOUT");

    ready_mode = READY_RANDOM;
    in_parallel(held, CHANNELS, DO_FINISH);
    settle_records(10000.0, "back-pressure");
    check(frame_order.size() == frame_order_expected.size(),
          $sformatf("back-pressure: %0d frames sent, %0d expected", frame_order.size(), frame_order_expected.size()));
    foreach (frame_order_expected[index])
      if (index < frame_order.size() && frame_order[index] != frame_order_expected[index]) begin
        fail($sformatf("readout order: frame %0d of the stream is channel %0d, expected channel %0d", index,
                       frame_order[index], frame_order_expected[index]));
        break;
      end

    ready_mode = READY_FULL;
    run_round(held + CHANNELS, CHANNELS, "BPFL");
  endtask

  // TEST: EACH RESET ALONE
  task automatic wait_driving(input int count, input int channel, input int events);
    bit all_driving = 0;
    while (!all_driving) begin
      @(posedge clk_fe);
      all_driving = 1;
      for (int index = 0; index < count; index++) if (!driving[index]) all_driving = 0;
    end
    while (sampled_count[channel] < events) @(posedge clk_fe);
  endtask

  task automatic reset_under_traffic(input int which, input int channels, input int events, input int index,
                                     input logic [31:0] value, input string what);
    wait_driving(channels, 0, events);
    bus_acquire();
    pulse_with_first_access(which, index, value, what);
    bus_release();
  endtask

  task automatic test_reset_alone();
    int index = int'(header_parameter(0));
    logic [31:0] value = header_parameter(1)[31:0];
    bit seen_clearing = 0;
    int last = CHANNELS - 1;
    int fe_round = 3;
    int core_aborted = fe_round + CHANNELS;
    int core_round = core_aborted + CHANNELS;
    int ahb_traffic = core_round + CHANNELS;
    int completed = ahb_traffic + CHANNELS;
    int closing = completed + 3 * CHANNELS;

    // rst_fe_n under traffic on channels 0 to 2
    for (int frame = 0; frame < 3; frame++) expect_phase(frame, "RA_F");
    start_parallel(0, 3, DO_ABORTED);
    reset_under_traffic(RESET_FE, 3, 120, index, value, "rst_fe_n under traffic");
    wait_agents();
    read_expect(STATUS_ADDRESS, 32'h0000_0700, "STATUS after rst_fe_n under traffic");
    write_register(STATUS_ADDRESS, 32'h0000_0700);
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after clearing ABORTED");
    check_first_access(index, value, "rst_fe_n");
    expect_quiet(500.0, "after rst_fe_n under traffic");
    run_round(fe_round, CHANNELS, "RA_G");
    settle_records(2000.0, "after rst_fe_n");

    // rst_core_n under traffic, the drivers going on through CLEARING
    for (int frame = core_aborted; frame < core_aborted + CHANNELS; frame++) expect_phase(frame, "RA_C");
    start_parallel(core_aborted, CHANNELS, DO_ABORTED);
    reset_under_traffic(RESET_CORE, CHANNELS, 150, index, value, "rst_core_n under traffic");
    wait_agents();
    check_core_reset("after rst_core_n under traffic");
    check_first_access(index, value, "rst_core_n");
    restore_walk_step();
    expect_quiet(500.0, "after rst_core_n under traffic");
    run_round(core_round, CHANNELS, "RA_H");
    settle_records(2000.0, "after rst_core_n");

    // rst_ahb_n under traffic: the frames go on with their captured configuration
    for (int frame = ahb_traffic; frame < ahb_traffic + CHANNELS; frame++) expect_phase(frame, "RA_A");
    start_parallel(ahb_traffic, CHANNELS, DO_RUN);
    reset_under_traffic(RESET_AHB, CHANNELS, 60, index, value, "rst_ahb_n under traffic");
    check(first_access_response == ERROR, "rst_ahb_n under traffic: the write in the first hclk cycle after the release got OKAY");
    for (int channel = 0; channel < CHANNELS; channel++) check_channel_reset(channel, 0, "after rst_ahb_n");
    wait_agents();
    check_first_access(index, value, "rst_ahb_n");
    settle_records(2000.0, "after rst_ahb_n");

    // each reset after completed frames
    for (int turn = 0; turn < 3; turn++) begin
      int which = turn == 0 ? RESET_FE : turn == 1 ? RESET_CORE : RESET_AHB;
      string name = turn == 0 ? "rst_fe_n" : turn == 1 ? "rst_core_n" : "rst_ahb_n";
      run_round(completed + CHANNELS * turn, CHANNELS, "RA_D");
      settle_records(2000.0, {"before ", name, " after completed frames"});
      bus_acquire();
      pulse_reset(which, 16.0);
      bus_release();
      expect_quiet(1500.0, {name, " after completed frames"});
      wait_all_idle(2000.0, name);
      read_expect(STATUS_ADDRESS, 32'h0, {"STATUS after ", name, " with every channel idle"});
      if (which == RESET_CORE) restore_walk_step();
    end

    // commands during rst_fe_n, the last channel armed
    arm_channel(last);
    fork
      pulse_reset(RESET_FE, 200.0);
      begin
        #40;
        write_expect(channel_register(0, CONTROL), 32'h1, ERROR, "ARM during rst_fe_n");
        write_expect(channel_register(last, CONTROL), 32'h2, ERROR, "STOP during rst_fe_n");
        read_expect(channel_register(1, STATE), 32'(IDLE), "STATE during rst_fe_n");
      end
    join
    wait_all_idle(2000.0, "after rst_fe_n with commands");
    read_expect(STATUS_ADDRESS, 32'h100 << last, "STATUS after rst_fe_n with the last channel armed");
    write_register(STATUS_ADDRESS, 32'h100 << last);

    // ABORTED set after a STATUS write of ones, with no access in between
    for (int channel = 0; channel < CHANNELS; channel++) arm_channel(channel);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    bus_acquire();
    pulse_reset(RESET_FE, 16.0);
    bus_release();
    #1000;
    wait_all_idle(2000.0, "after rst_fe_n with every channel armed");
    read_expect(STATUS_ADDRESS, ((32'h1 << CHANNELS) - 1) << 8, "ABORTED set after a STATUS write of ones");
    write_register(STATUS_ADDRESS, ((32'h1 << CHANNELS) - 1) << 8);

    // commands during rst_core_n, channel 2 armed
    arm_channel(2);
    fork
      pulse_reset(RESET_CORE, 200.0);
      begin
        #40;
        write_expect(channel_register(0, CONTROL), 32'h1, ERROR, "ARM during rst_core_n");
        write_expect(channel_register(2, CONTROL), 32'h2, ERROR, "STOP during rst_core_n");
        write_expect(channel_register(1, RANGE_START), 32'h5, ERROR, "configuration write during rst_core_n");
        bus_expect(channel_register(1, STATE), 1'b0, 3'd2, TRANS_NONSEQ, ERROR, "STATE read during rst_core_n");
        bus_expect(ID_ADDRESS, 1'b0, 3'd2, TRANS_NONSEQ, OKAY, "ID during rst_core_n");
      end
    join
    for (int attempt = 0; attempt < 20 && !seen_clearing; attempt++) begin
      bus_call(channel_register(1, STATE), 1'b0, 32'h0, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, "STATE", 0);
      if (result_response == OKAY) begin
        check(result_data == 32'(CLEARING) || result_data == 32'(IDLE),
              $sformatf("STATE reads %0d after rst_core_n", result_data));
        if (result_data != 32'(CLEARING)) break;
        seen_clearing = 1;
        write_expect(channel_register(1, RANGE_START), 32'h5, ERROR, "configuration write during CLEARING");
        write_expect(channel_register(1, CONTROL), 32'h1, ERROR, "ARM during CLEARING");
      end
    end
    check(seen_clearing, "STATE never read CLEARING after rst_core_n");
    wait_all_idle(2000.0, "after rst_core_n with commands");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after rst_core_n with channel 2 armed");
    restore_walk_step();
    expect_quiet(300.0, "commands during resets");

    test_mode_clearing();
    run_round(closing, CHANNELS, "RA_E");
  endtask

  // TEST MODE
  // With test_mode at 1 every clock root takes scan_clk, so the bus runs on scan_clk and CLEARING lasts
  // 128 scan_clk cycles while clk_core keeps running. The switch is made with all resets low.
  task automatic scan_read(input logic [11:0] address, output int response, output logic [31:0] data);
    int cycles = 0;
    @(posedge scan_clk);
    #(HOLD_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = TRANS_NONSEQ;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do @(posedge scan_clk); while (ahb_hreadyout !== 1'b1);
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    do begin
      @(posedge scan_clk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < BUS_TIMEOUT_CYCLES);
    response = cycles >= BUS_TIMEOUT_CYCLES ? ABANDONED : ahb_hresp === 1'b1 ? ERROR : OKAY;
    data = ahb_hrdata;
  endtask

  task automatic test_mode_clearing();
    int response;
    logic [31:0] data;
    real release_time;
    bit seen_idle = 0;
    enter_test_mode();
    release_time = $realtime;
    repeat (4) @(posedge scan_clk);
    scan_read(ID_ADDRESS, response, data);
    check(response == OKAY && data == ID_VALUE, $sformatf("test mode: ID read got %s with 0x%08h", response_name(response), data));
    while (!seen_idle && $realtime < release_time + 300.0 * scan_period) begin
      scan_read(channel_register(0, STATE), response, data);
      check(response != ABANDONED, "test mode: STATE read got no response");
      if (response == OKAY) begin
        check(data == 32'(CLEARING) || data == 32'(IDLE), $sformatf("test mode: STATE reads %0d after rst_core_n", data));
        check(data != 32'(IDLE) || $realtime >= release_time + 128.0 * scan_period,
              $sformatf("test mode: CLEARING over %0.0f scan_clk cycles after rst_core_n", ($realtime - release_time) / scan_period));
        seen_idle = data == 32'(IDLE);
      end
    end
    check(seen_idle, "test mode: channel 0 never reached IDLE");
    $display("test mode: channel 0 IDLE %0.0f scan_clk cycles after rst_core_n", ($realtime - release_time) / scan_period);

    leave_test_mode("after test mode");
  endtask

  // TEST: RESETS TOGETHER FROM A RANDOM START
  task automatic test_reset_together();
    int iterations = int'(header_parameter(0));
    for (int iteration = 0; iteration < iterations; iteration++) begin
      int first = 2 * CHANNELS * iteration;
      real delay = 50.0 + random_below(2500);
      for (int frame = first; frame < first + CHANNELS; frame++) expect_phase(frame, "RT_R");
      ready_mode = iteration == 1 ? READY_FULL : READY_RANDOM;
      start_parallel(first, CHANNELS, DO_RUN);
      #(delay);
      cancel = 1;
      pulse_reset(RESET_CORE | RESET_FE | RESET_AHB, 16.0);
      wait_agents();
      $display("resets together %0.1f ns into the round", delay);
      for (int channel = 0; channel < CHANNELS; channel++) valid_drive[channel] = 1'b0;
      #20;
      cancel = 0;
      flush_records();
      wait_all_idle(2000.0, "after resets together");
      check_core_reset("after resets together");
      restore_walk_step();
      expect_quiet(500.0, "after resets together");
      run_round(first + CHANNELS, CHANNELS, "RT_C");
      settle_records(3000.0, "after resets together");
    end
  endtask

  // TEST: RESETS ACROSS THE ARM HANDSHAKE
  int sweep_step_ps = 500;

  task automatic sweep_once(input int which, input int frame, input real delay);
    int channel = frame_channel(frame);
    logic [31:0] taken_earlier;
    logic [31:0] status;
    logic [2:0] state;
    int response;
    string what = $sformatf("%s at %0.1f ns into the ARM of channel %0d",
                            which == RESET_FE ? "rst_fe_n" : which == RESET_CORE ? "rst_core_n" : "rst_ahb_n", delay, channel);

    on_agent(frame, DO_CONFIGURE);
    read_register(channel_register(channel, EVENT_COUNT), taken_earlier);
    bus_acquire();
    fork
      bus_call(channel_register(channel, CONTROL), 1'b1, 32'h1, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
      begin
        @(address_driven);
        #(bus_period + delay);
        pulse_reset(which, 16.0);
      end
    join
    response = result_response;
    bus_release();
    check(which == RESET_AHB || response != ABANDONED, {what, ": ARM got no response"});
    #100;

    if (which == RESET_CORE) begin
      $display("%s: ARM got %s", what, response_name(response));
      wait_all_idle(2000.0, what);
      read_expect(STATUS_ADDRESS, 32'h0, {what, ": STATUS"});
      check_channel_reset(channel, 1, what);
      restore_walk_step();
      settle_records(0.0, what);
      return;
    end

    read_state(channel, state);
    while (state == ABORTING) read_state(channel, state);
    read_register(STATUS_ADDRESS, status);
    check(status[channel] == 0, {what, ": FRAME_DONE set"});
    if (which == RESET_FE && state == IDLE) begin
      check(status[8 + channel] == (response == OKAY),
            $sformatf("%s: ARM got %s and ABORTED is %0d", what, response_name(response), status[8 + channel]));
      if (status[8 + channel]) write_register(STATUS_ADDRESS, 32'h1 << (8 + channel));
    end
    check(state == ARMED || state == IDLE, $sformatf("%s: state %0d", what, state));
    check(!(state == ARMED && status[8 + channel]), {what, ": ABORTED set but the channel is armed"});
    check(!(state == ARMED && response == ERROR), {what, ": ARM got ERROR but the channel is armed"});
    check(!(state == IDLE && response == OKAY && which == RESET_AHB), {what, ": ARM got OKAY but the channel is idle"});
    $display("%s: ARM got %s, state %0d afterwards", what, response_name(response), state);
    if (state != ARMED) begin
      if (response != OKAY)
        read_expect(channel_register(channel, EVENT_COUNT), taken_earlier, {what, ": EVENT_COUNT after the refused ARM"});
      settle_records(0.0, what);
      return;
    end
    if (which == RESET_AHB) check_channel_reset(channel, 0, what);

    // armed: the frame must run on the configuration written before the ARM
    on_agent(frame, DO_DRIVE);
    on_agent(frame, DO_STOP);
    on_agent(frame, DO_FINISH);
    settle_records(3000.0, what);
  endtask

  task automatic test_reset_handshake();
    real span;
    int iteration = 0;
    int which;
    for (int frame = 0; frame < CHANNELS; frame++) expect_phase(frame, "RH_S");
    void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));

    // handshake length from an undisturbed ARM
    on_agent(0, DO_CONFIGURE);
    bus_call(channel_register(0, CONTROL), 1'b1, 32'h1, 3'd2, TRANS_NONSEQ, OKAY, 32'h0, 32'h0, "undisturbed ARM", 0);
    span = result_response_time - result_address_time;
    $display("ARM handshake: %0.1f ns from address phase to response", span);
    repeat (16) @(posedge clk_core);
    on_agent(0, DO_DRIVE);
    on_agent(0, DO_STOP);
    on_agent(0, DO_FINISH);
    settle_records(3000.0, "undisturbed frame");

    for (int kind = 0; kind < 3; kind++) begin
      which = kind == 0 ? RESET_FE : kind == 1 ? RESET_CORE : RESET_AHB;
      for (real delay = -bus_period; delay <= span + 2.0 * bus_period; delay += sweep_step_ps / 1000.0) begin
        sweep_once(which, iteration % CHANNELS, delay);
        iteration++;
      end
      run_round(0, CHANNELS, "RH_S");
      settle_records(3000.0, "after the sweep");
    end
    $display("%0d resets across the ARM handshake", iteration);

    // rst_fe_n across the STOP of an empty frame
    iteration = 0;
    drained = 0;
    for (real delay = -bus_period; delay <= span + 4.0 * bus_period; delay += sweep_step_ps / 1000.0) begin
      stop_sweep_once(iteration % CHANNELS, delay);
      iteration++;
    end
    check(drained > 0, "no rst_fe_n across the STOP reached a channel in DRAINING");
    $display("%0d resets across the STOP handshake, %0d of them in DRAINING", iteration, drained);
    run_round(0, CHANNELS, "RH_S");

    // rst_fe_n released across the ARM, with an event on every clk_fe edge from the release
    earliest_edge = RELEASE_EDGES + 1;
    iteration = 0;
    for (real lead = -2.0; lead <= 10.0; lead += sweep_step_ps / 1000.0) begin
      release_sweep_once(CHANNELS + iteration % CHANNELS, lead);
      iteration++;
    end
    check(earliest_edge == FIRST_EVENT_EDGE,
          $sformatf("no ARM after the release of rst_fe_n took an event at clk_fe edge %0d (earliest %0d)",
                    FIRST_EVENT_EDGE, earliest_edge));
    $display("%0d releases of rst_fe_n across the ARM, first event taken at clk_fe edge %0d at the earliest",
             iteration, earliest_edge);
  endtask

  // The clk_fe side leaves rst_fe_n on the second clk_fe edge after the release, the armed level takes two
  // more edges and the capture register one, so the first event that can be taken is sampled at the fifth.
  localparam int FIRST_EVENT_EDGE = 5;
  localparam int RELEASE_EDGES = 24;

  int earliest_edge = '0;

  task automatic drive_from_release(input int channel, input logic [47:0] word);
    @(posedge rst_fe_n);
    valid_drive[channel] = 1'b1;
    event_drive[channel] = word;
    repeat (RELEASE_EDGES) @(posedge clk_fe);
    #(HOLD_NS);
    valid_drive[channel] = 1'b0;
    event_drive[channel] = junk_event();
  endtask

  // The ARM's address phase is at the sixth hclk edge after the start, and rst_fe_n rises lead ns after it.
  task automatic release_sweep_once(input int frame, input real lead);
    int channel = frame_channel(frame);
    logic [31:0] taken;
    logic [2:0] state;
    int response;
    int first;
    string what = $sformatf("rst_fe_n released %0.1f ns after the address phase of the ARM of channel %0d", lead,
                            channel);
    expect_phase(frame, "RH_F");
    on_agent(frame, DO_CONFIGURE);
    bus_acquire();
    @(posedge hclk);
    fork
      begin
        #(6.0 * bus_period + lead - 16.0);
        pulse_reset(RESET_FE, 16.0);
      end
      drive_from_release(channel, case_memory[event_base + int'(frame_word(frame, 9))][47:0]);
      begin
        #(4.0 * bus_period + HOLD_NS);
        bus_call(channel_register(channel, CONTROL), 1'b1, 32'h1, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
      end
    join
    response = result_response;
    bus_release();
    read_state(channel, state);
    check((state == ARMED) == (response == OKAY),
          $sformatf("%s: ARM got %s, state %0d", what, response_name(response), state));
    if (state != ARMED) return;
    stop_channel(channel);
    finish_frame(frame, 1, RELEASE_EDGES);
    read_register(channel_register(channel, EVENT_COUNT), taken);
    first = RELEASE_EDGES + 1 - int'(taken);
    check(first >= FIRST_EVENT_EDGE, $sformatf("%s: an event at clk_fe edge %0d after the release was taken", what, first));
    if (first < earliest_edge) earliest_edge = first;
    $display("%s: first event taken at clk_fe edge %0d", what, first);
  endtask

  // Exactly one of FRAME_DONE and ABORTED must be set afterwards. An OKAY for the STOP together with
  // ABORTED means that the reset met the channel in DRAINING.
  int drained = '0;

  task automatic stop_sweep_once(input int channel, input real delay);
    logic [31:0] status;
    int response;
    string what = $sformatf("rst_fe_n at %0.1f ns into the STOP of channel %0d", delay, channel);
    arm_channel(channel);
    bus_acquire();
    fork
      bus_call(channel_register(channel, CONTROL), 1'b1, 32'h2, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
      begin
        @(address_driven);
        #(bus_period + delay);
        pulse_reset(RESET_FE, 16.0);
      end
    join
    response = result_response;
    bus_release();
    check(response != ABANDONED, {what, ": STOP got no response"});
    wait_state(channel, IDLE, 2000.0, what);
    read_register(STATUS_ADDRESS, status);
    check(status[channel] != status[8 + channel],
          $sformatf("%s: FRAME_DONE %0d and ABORTED %0d", what, status[channel], status[8 + channel]));
    check(!(response == ERROR && status[channel]), {what, ": STOP got ERROR but the frame completed"});
    if (response == OKAY && status[8 + channel]) drained++;
    if (status[channel]) expect_no_return(channel);
    write_register(STATUS_ADDRESS, status & (32'h101 << channel));
    settle_records(1000.0, what);
  endtask

  // TEST: CLOCK GATES
  // The monitors of tb/quadrille_hist_gates.sv, bound to every ICG cell, read these flags and count what
  // they see. Only the extra bench of the sign-off configuration compiles them in.
  localparam int GATE_CLOSE_CYCLES = 16;
  localparam real QUIET_NS = 300.0;

  int gate_monitors [3] = '{default: '0};       // regional clk_core gates, clk_fe gates, FIFO entry gates
  int gate_faults = '0;
  bit gates_closed_core = '0;
  bit gates_closed_fe = '0;
  bit gates_closed_entries = '0;
  bit gates_fe_running = '0;
  bit gates_forced = '0;

  // The block is idle when the call comes: no bus access in progress, no event offered, the stream empty
  // and every channel IDLE, or ARMED if armed is set. The bus stays held through the window.
  task automatic expect_gates_closed(input bit armed, input string what);
    int faults = gate_faults;
    bus_acquire();
    fork
      begin
        repeat (GATE_CLOSE_CYCLES) @(posedge clk_core);
        #(HOLD_NS);
        gates_closed_core = 1;
      end
      begin
        repeat (GATE_CLOSE_CYCLES) @(posedge clk_fe);
        #(HOLD_NS);
        if (armed) begin
          gates_closed_entries = 1;
          gates_fe_running = 1;
        end else begin
          gates_closed_fe = 1;
        end
      end
    join
    #(QUIET_NS);
    gates_closed_core = 0;
    gates_closed_fe = 0;
    gates_closed_entries = 0;
    gates_fe_running = 0;
    #(HOLD_NS);
    bus_release();
    check(gate_faults == faults, $sformatf("%s: the gating rule was broken %0d times", what, gate_faults - faults));
  endtask

  // Shift-mode style: test_mode and scan_en high, every gate must pass every scan_clk edge. The block is
  // first brought out of reset on scan_clk, where every gate must be closed with scan_en low.
  task automatic shift_mode_gates();
    int faults = gate_faults;
    enter_test_mode();
    repeat (200) @(posedge scan_clk);
    #(HOLD_NS);
    gates_closed_core = 1;
    gates_closed_fe = 1;
    repeat (20) @(posedge scan_clk);
    #(HOLD_NS);
    gates_closed_core = 0;
    gates_closed_fe = 0;
    check(gate_faults == faults, "test mode: a gate passed scan_clk with the block idle and scan_en low");
    scan_en = 1'b1;
    gates_forced = 1;
    repeat (20) @(posedge scan_clk);
    #(HOLD_NS);
    gates_forced = 0;
    scan_en = 1'b0;
    #(HOLD_NS);
    check(gate_faults == faults, "shift mode: a gate did not pass every scan_clk edge");

    leave_test_mode("after shift mode");
  endtask

  task automatic test_gating();
    int armed_round = phase_length(0, "GATE");
    check(gate_monitors[0] == CHANNELS + 2 && gate_monitors[1] == CHANNELS && gate_monitors[2] == 8 * CHANNELS,
          $sformatf("gate monitors bound: %0d clk_core, %0d clk_fe, %0d FIFO entry", gate_monitors[0], gate_monitors[1],
                    gate_monitors[2]));
    expect_gates_closed(0, "idle after the first reset");

    run_round(0, armed_round, "GATE");
    settle_records(3000.0, "gating frames");
    expect_gates_closed(0, "idle after a round of frames");

    // armed and idle: only the front-end gates run
    for (int frame = armed_round; frame < frame_total; frame++) expect_phase(frame, "GATA");
    in_parallel(armed_round, CHANNELS, DO_CONFIGURE);
    in_parallel(armed_round, CHANNELS, DO_ARM);
    expect_gates_closed(1, "every channel armed and idle");
    in_parallel(armed_round, CHANNELS, DO_DRIVE);
    in_parallel(armed_round, CHANNELS, DO_STOP);
    in_parallel(armed_round, CHANNELS, DO_FINISH);
    settle_records(3000.0, "armed frames");
    expect_gates_closed(0, "idle after the armed frames");

    // after each reset
    bus_acquire();
    pulse_reset(RESET_FE, 16.0);
    bus_release();
    wait_all_idle(2000.0, "after rst_fe_n");
    expect_gates_closed(0, "idle after rst_fe_n");
    bus_acquire();
    pulse_reset(RESET_AHB, 16.0);
    bus_release();
    repeat (4) @(posedge hclk);
    expect_gates_closed(0, "idle after rst_ahb_n");
    bus_acquire();
    pulse_reset(RESET_CORE, 16.0);
    bus_release();
    wait_all_idle(2000.0, "after rst_core_n");
    expect_gates_closed(0, "idle after rst_core_n");
    restore_walk_step();

    shift_mode_gates();
    expect_gates_closed(0, "idle after shift mode");
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int cycles = int'(header_parameter(0));
    real idle_start;
    real idle_end;
    real load_start;
    real load_end;
    longint taken = 0;
    logic [31:0] data;
    for (int frame = 0; frame < CHANNELS; frame++) begin
      expect_phase(frame, "WORK");
      check(frame_event_count(frame) == cycles, "workload frame length");
    end
    in_parallel(0, CHANNELS, DO_CONFIGURE);
    for (int frame = 0; frame < CHANNELS; frame++) on_agent(frame, DO_ARM);

    // armed and idle
    @(posedge clk_fe);
    idle_start = $realtime;
    repeat (cycles) @(posedge clk_fe);
    idle_end = $realtime;

    // an event on every channel in every clk_fe cycle
    load_start = $realtime;
    in_parallel(0, CHANNELS, DO_DRIVE);
    load_end = $realtime;
    for (int channel = 0; channel < CHANNELS; channel++)
      check(sampled_count[channel] == cycles, $sformatf("workload: %0d cycles driven on channel %0d", sampled_count[channel], channel));

    for (int channel = 0; channel < CHANNELS; channel++) stop_channel(channel);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      wait_status(channel, 20000.0, "workload frame");
      read_register(channel_register(channel, EVENT_COUNT), data);
      taken += longint'(data);
    end
    $display("FIGURE channel_events_per_fe_cycle %0.6f", real'(taken) / real'(CHANNELS * cycles));
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);
    in_parallel(0, CHANNELS, DO_FINISH);
  endtask

  // TEST: WALK_STEP AND WALK TABLE LOCKED IN READOUT
  // The core refuses a write to WALK_STEP or the walk table in the cycle that grants it, which no port
  // shows. A trial stops an empty frame and sends one access after the STOP's response, delayed by whole
  // hclk cycles and by a stretch of one hclk low phase. Delays a quarter of a core cycle apart move the
  // access through every core cycle around the channel's entry into READOUT or its exit. A STATE read
  // that starts one hclk cycle later than a write crosses into the core on the same edge, so it reads the
  // state of the cycle that decodes the write.
  // With the specified 2 ns clk_fe an empty frame is already in READOUT when its STOP completes on the
  // bus. The run therefore takes an 8 ns clk_fe, which puts the entry into READOUT about eight core
  // cycles after the decode of the earliest write.
  localparam int LOCK_PROBE = 0;
  localparam int LOCK_STEP = 1;
  localparam int LOCK_TABLE = 2;
  localparam real LOCK_RESOLUTION_NS = 0.25;
  localparam int LOCK_SEARCH_CYCLES = 128;     // longest delay searched, in hclk cycles

  string lock_kinds [3] = '{"STATE read", "WALK_STEP write", "WALK_TABLE write"};

  function automatic bit whole_multiple(real value, real unit);
    real ratio = value / unit;
    return ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6;
  endfunction

  function automatic string state_name(logic [2:0] state);
    case (state)
      CLEARING: return "CLEARING";
      IDLE: return "IDLE";
      ARMED: return "ARMED";
      DRAINING: return "DRAINING";
      READOUT: return "READOUT";
      ABORTING: return "ABORTING";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  function automatic int frame_stage(logic [2:0] state);
    return state == DRAINING ? 0 : state == READOUT ? 1 : state == IDLE ? 2 : -1;
  endfunction

  // Returns the response, and the state that a STATE read finds or the register read back after a write.
  // A write inverts the register, and afterwards it must hold the new value with OKAY and the old one with
  // ERROR.
  task automatic lock_trial(input int kind, input int channel, input real delay, input int index,
                            output int response, output logic [31:0] data);
    int whole = int'($floor(delay / bus_period + 1.0e-6));
    real fraction = delay - real'(whole) * bus_period;
    logic [11:0] address = kind == LOCK_STEP ? WALK_STEP_ADDRESS
                         : kind == LOCK_TABLE ? TABLE_ADDRESS + 12'(4 * index) : channel_register(channel, STATE);
    logic [31:0] mask = kind == LOCK_STEP ? 32'h0000_00FF : 32'h0FFF_FFFF;
    logic [31:0] previous = '0;
    logic [31:0] readback;
    string what = $sformatf("%s %0.2f ns after the STOP of channel %0d", lock_kinds[kind], delay, channel);

    if (kind != LOCK_PROBE) read_register(address, previous);
    arm_channel(channel);

    // the STOP starts at the same phase of every clock in every trial
    bus_acquire();
    @(posedge clk_fe);
    @(posedge hclk);
    #(HOLD_NS);
    bus_call(channel_register(channel, CONTROL), 1'b1, 32'h2, 3'd2, TRANS_NONSEQ, OKAY, 32'h0, 32'h0, what, 1);
    #(HOLD_NS);
    if (fraction > 0.0) bus_stretch = fraction;
    repeat (whole + (kind == LOCK_PROBE ? 1 : 0)) @(posedge hclk);
    #(HOLD_NS);
    bus_call(address, kind != LOCK_PROBE, ~previous & mask, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
    response = result_response;
    data = result_data;

    // a whole hclk period of stretch in all keeps the hclk edges where they were
    if (fraction > 0.0) begin
      bus_stretch = bus_period - fraction;
      wait (bus_stretch == 0.0);
    end
    bus_release();

    wait_status(channel, 5000.0, what);
    write_register(STATUS_ADDRESS, 32'h1 << channel);
    wait_state(channel, IDLE, 200.0, what);
    expect_no_return(channel);
    if (kind == LOCK_PROBE) begin
      check(response == OKAY, $sformatf("%s got %s", what, response_name(response)));
      return;
    end
    check(response == OKAY || response == ERROR, $sformatf("%s got no response", what));
    read_register(address, readback);
    check(response == OKAY ? readback == (~previous & mask) : readback == previous,
          $sformatf("%s got %s, but 0x%03h reads 0x%08h (0x%08h before)", what, response_name(response), address,
                    readback, previous));
    data = readback;
    if (readback != previous) write_register(address, previous);
  endtask

  // Finds the first whole hclk cycle of delay at which a STATE read finds the channel in final_state
  // (READOUT for the entry, IDLE for the exit), and sweeps the three hclk cycles around it. Each kind of
  // access must switch once from its first outcome to the final one. A WALK_STEP write must be refused
  // exactly when the STATE read at its decode finds READOUT. A WALK_TABLE write is granted at least one
  // core cycle after its decode, so it must switch at a shorter delay than that read.
  task automatic lock_sweep(input logic [2:0] first_state, input logic [2:0] final_state, input string phase);
    int low = 0;
    int high = LOCK_SEARCH_CYCLES;
    int slots = int'(3.0 * bus_period / LOCK_RESOLUTION_NS);
    int switched [3] = '{-1, -1, -1};
    int response;
    int responses [3];
    logic [31:0] data;
    logic [2:0] state;
    real start;
    bit reached [3];
    string outcome = final_state == READOUT ? "refused" : "written";

    // whole hclk cycles, the stopped channel going from DRAINING through READOUT to IDLE
    lock_trial(LOCK_PROBE, 0, 0.0, 0, response, data);
    check(frame_stage(data[2:0]) < frame_stage(final_state),
          $sformatf("locked, %s: STATE read at the earliest delay finds %s", phase, state_name(data[2:0])));
    lock_trial(LOCK_PROBE, 0, real'(high) * bus_period, 0, response, data);
    check(data[2:0] == IDLE, $sformatf("locked, %s: STATE read %0d hclk cycles after the STOP finds %s", phase, high,
                                       state_name(data[2:0])));
    while (high - low > 1) begin
      int middle = (low + high) / 2;
      lock_trial(LOCK_PROBE, 0, real'(middle) * bus_period, 0, response, data);
      if (frame_stage(data[2:0]) >= frame_stage(final_state)) high = middle;
      else low = middle;
    end
    start = real'(high > 2 ? high - 2 : 0) * bus_period;

    for (int slot = 0; slot < slots; slot++) begin
      real delay = start + real'(slot) * LOCK_RESOLUTION_NS;
      int channel = slot % CHANNELS;
      lock_trial(LOCK_PROBE, channel, delay, 0, responses[LOCK_PROBE], data);
      state = data[2:0];
      lock_trial(LOCK_STEP, channel, delay, 0, responses[LOCK_STEP], data);
      lock_trial(LOCK_TABLE, channel, delay, slot, responses[LOCK_TABLE], data);
      $display("locked, %s at %0.2f ns: STATE read %s, WALK_STEP write %s, WALK_TABLE[%0d] write %s", phase, delay,
               state_name(state), response_name(responses[LOCK_STEP]), slot, response_name(responses[LOCK_TABLE]));

      reached[LOCK_PROBE] = state == final_state;
      for (int kind = LOCK_STEP; kind <= LOCK_TABLE; kind++)
        reached[kind] = (responses[kind] == ERROR) == (final_state == READOUT);
      check(state == first_state || state == final_state,
            $sformatf("locked, %s at %0.2f ns: STATE read finds %s", phase, delay, state_name(state)));
      check(reached[LOCK_STEP] == reached[LOCK_PROBE],
            $sformatf("locked, %s at %0.2f ns: WALK_STEP write got %s, but the STATE read at its decode finds %s", phase,
                      delay, response_name(responses[LOCK_STEP]), state_name(state)));
      check(reached[LOCK_TABLE] || !reached[LOCK_PROBE],
            $sformatf("locked, %s at %0.2f ns: WALK_TABLE write got %s, but the STATE read at its decode finds %s", phase,
                      delay, response_name(responses[LOCK_TABLE]), state_name(state)));
      for (int kind = 0; kind < 3; kind++) begin
        if (reached[kind] && switched[kind] < 0) switched[kind] = slot;
        check(reached[kind] || switched[kind] < 0,
              $sformatf("locked, %s at %0.2f ns: %s outcome switched back", phase, delay, lock_kinds[kind]));
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      check(switched[kind] != 0, $sformatf("locked, %s: %s outcome at %0.2f ns, the start of the sweep, is already the final one",
                                           phase, lock_kinds[kind], start));
      check(switched[kind] >= 0, $sformatf("locked, %s: %s outcome never switched in the sweep", phase, lock_kinds[kind]));
    end
    check(switched[LOCK_TABLE] < switched[LOCK_PROBE],
          $sformatf("locked, %s: WALK_TABLE write switched no earlier than the STATE read at its decode", phase));
    $display("locked, %s: writes %s from %0.2f ns (WALK_TABLE) and %0.2f ns (WALK_STEP), STATE read at decode %s from %0.2f ns",
             phase, outcome, start + real'(switched[LOCK_TABLE]) * LOCK_RESOLUTION_NS,
             start + real'(switched[LOCK_STEP]) * LOCK_RESOLUTION_NS, state_name(final_state),
             start + real'(switched[LOCK_PROBE]) * LOCK_RESOLUTION_NS);
  endtask

  // Two frames of the case read out one after the other, with accesses in the middle of their readout
  // and after each channel has left READOUT. The frames' offset updates use the step of the case.
  task automatic lock_frames();
    int index = 0;
    logic [31:0] entry;
    logic [31:0] step = {24'h0, walk_step};
    string label = frame_label(1);
    while (index < 127 && !table_mask[index]) index++;
    entry = table_entry(index);
    for (int frame = 0; frame < 2; frame++) expect_phase(frame, "BUS ");
    in_parallel(0, 2, DO_ARM_DRIVE);
    stop_channel(0);
    stop_channel(1);
    wait_state(1, READOUT, 2000.0, label);

    // in the middle of READOUT
    read_expect(WALK_STEP_ADDRESS, step, "WALK_STEP read in READOUT");
    read_expect(TABLE_ADDRESS + 12'(4 * index), entry, $sformatf("WALK_TABLE[%0d] read in READOUT", index));
    write_expect(WALK_STEP_ADDRESS, ~step, ERROR, "WALK_STEP write in READOUT");
    write_expect(TABLE_ADDRESS + 12'(4 * index), ~entry, ERROR, $sformatf("WALK_TABLE[%0d] write in READOUT", index));
    read_expect(channel_register(1, STATE), 32'(READOUT), "channel 1 after the writes in READOUT");
    read_expect(WALK_STEP_ADDRESS, step, "WALK_STEP after the refused write");
    read_expect(TABLE_ADDRESS + 12'(4 * index), entry, $sformatf("WALK_TABLE[%0d] after the refused write", index));

    // channel 0 has left READOUT, channel 1 has not
    wait_state(0, IDLE, 2000.0, frame_label(0));
    write_expect(WALK_STEP_ADDRESS, ~step, ERROR, "WALK_STEP write with channel 1 still in READOUT");
    write_expect(TABLE_ADDRESS + 12'(4 * index), ~entry, ERROR,
                 $sformatf("WALK_TABLE[%0d] write with channel 1 still in READOUT", index));
    read_expect(channel_register(1, STATE), 32'(READOUT), "channel 1 after the writes behind channel 0");
    read_expect(WALK_STEP_ADDRESS, step, "WALK_STEP after the refused write");
    read_expect(TABLE_ADDRESS + 12'(4 * index), entry, $sformatf("WALK_TABLE[%0d] after the refused write", index));

    // both have left READOUT
    wait_state(1, IDLE, 2000.0, label);
    write_expect(WALK_STEP_ADDRESS, step ^ 32'h5A, OKAY, "WALK_STEP write after the last channel left READOUT");
    write_expect(TABLE_ADDRESS + 12'(4 * index), entry ^ 32'h0A5A_5A5A, OKAY,
                 $sformatf("WALK_TABLE[%0d] write after the last channel left READOUT", index));
    read_expect(WALK_STEP_ADDRESS, step ^ 32'h5A, "WALK_STEP written after READOUT");
    read_expect(TABLE_ADDRESS + 12'(4 * index), entry ^ 32'h0A5A_5A5A, $sformatf("WALK_TABLE[%0d] written after READOUT", index));
    write_register(WALK_STEP_ADDRESS, step);
    write_register(TABLE_ADDRESS + 12'(4 * index), entry);

    for (int frame = 0; frame < 2; frame++) finish_frame(frame, frame_total_events(frame), frame_total_events(frame));
  endtask

  // rst_core_n across a table write. A write that waits in the core is written on the first reset edge
  // while the bus gets ERROR, and the table keeps the entry, so a retry writes it again.
  task automatic lock_core_reset();
    real length = 4.0 * (fe_period > bus_period ? fe_period : bus_period);
    real span;
    int outcomes [3] = '{default: 0};          // ERROR and unchanged, ERROR and written, OKAY and written
    int iteration = 0;
    int response;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] data;

    // handshake length of an undisturbed write
    read_register(TABLE_ADDRESS + 12'h1FC, previous);
    write_register(TABLE_ADDRESS + 12'h1FC, previous);
    span = result_response_time - result_address_time;

    for (real delay = -bus_period; delay <= span + bus_period; delay += 1.0) begin
      int index = 96 + iteration % 32;
      logic [11:0] address = TABLE_ADDRESS + 12'(4 * index);
      string what = $sformatf("rst_core_n %0.1f ns into the write of WALK_TABLE[%0d]", delay, index);
      iteration++;
      read_register(address, previous);
      written = ~previous & 32'h0FFF_FFFF;
      bus_acquire();
      fork
        bus_call(address, 1'b1, written, 3'd2, TRANS_NONSEQ, ANY_RESPONSE, 32'h0, 32'h0, what, 1);
        begin
          @(address_driven);
          #(bus_period + delay);
          pulse_reset(RESET_CORE, length);
        end
      join
      response = result_response;
      bus_release();
      wait_all_idle(2000.0, what);
      restore_walk_step();
      read_register(address, data);
      check(response == OKAY || response == ERROR, {what, ": no response"});
      check(data == previous || data == written, $sformatf("%s: the entry reads 0x%08h", what, data));
      check(response == ERROR || data == written, $sformatf("%s: OKAY, but the entry was not written", what));
      outcomes[response == OKAY ? 2 : data == written ? 1 : 0]++;
      write_expect(address, written, OKAY, {what, ": retry"});
      read_expect(address, written, {what, ": entry after the retry"});
      write_register(address, previous);
    end
    check(outcomes[1] > 0, "no table write met rst_core_n while it waited in the core");
    $display("locked, rst_core_n across %0d table writes: %0d ERROR and unchanged, %0d ERROR and written, %0d OKAY",
             iteration, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  task automatic test_locked();
    if (!whole_multiple(bus_period, core_period) || !whole_multiple(fe_period, core_period)) begin
      fail("locked run: the hclk and clk_fe periods must be whole multiples of the clk_core period");
      return;
    end
    lock_frames();
    settle_records(2000.0, "frames of the locked run");
    lock_sweep(DRAINING, READOUT, "entry");
    lock_sweep(READOUT, IDLE, "exit");
    lock_core_reset();
  endtask

  // WATCHDOG
  real limit_us = 600.0;

  initial begin
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", limit_us));
    $finish;
  end

  // TEST PROCESSES
  // Each test runs in its own process, which keeps every generated C++ function small.
  bit setup_done = '0;
  bit test_done = '0;

  initial begin
    wait (setup_done);
    if (!(test_name inside {"traffic", "hits", "forward", "review", "bus", "backpressure", "reset_alone",
                            "reset_together", "reset_handshake", "workload", "gating", "locked"})) begin
      fail({"unknown test ", test_name});
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "traffic") begin
      test_traffic();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "hits") begin
      test_hits("HITS");
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "forward") begin
      test_forward();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "review") begin
      test_review();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "bus") begin
      test_bus();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_together") begin
      test_reset_together();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_handshake") begin
      test_reset_handshake();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "gating") begin
      test_gating();
      test_done = 1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "locked") begin
      test_locked();
      test_done = 1;
    end
  end

  // MAIN
  initial begin : main
    logic [31:0] identity;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    trace_bus = $test$plusargs("trace_bus");
    trace_records = $test$plusargs("trace_records");
    if ($test$plusargs("ready=full")) ready_mode = READY_FULL;
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    load_case();
    $display("test %s seed %0d: clk_core %0.3f ns, clk_fe %0.3f ns, hclk %0.3f ns", test_name, seed, core_period,
             fe_period, bus_period);

    #40.3;
    set_resets(RESET_CORE, 1'b1);
    #0.9;
    rst_fe_n = 1'b1;
    #1.7;
    rst_ahb_n = 1'b1;
    first_release_done = 1;
    wait_all_idle(2000.0, "after the first reset");
    read_register(ID_ADDRESS, identity);
    check(identity[31:8] == ID_VALUE[31:8],
          $sformatf("ID reads 0x%08h: the testbench and its cases are built for CHANNELS = %0d", identity, CHANNELS));
    check(identity[7:0] == ID_VALUE[7:0], $sformatf("ID reads revision 0x%02h, expected 0x%02h", identity[7:0], ID_VALUE[7:0]));
    write_table();
    restore_walk_step();

    setup_done = 1;
    wait (test_done);

    settle_records(20000.0, "end of test");
    #100;
    check(m_axis_tvalid === 1'b0, "m_axis_tvalid high at the end of the test");
    $display("%0d frames with %0d records compared, %0.1f us simulated", frames_compared, records_compared,
             $realtime / 1000.0);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d checks failed", error_count);
      $fatal(1, "%0d checks failed", error_count);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
