`timescale 1ns / 1ps

// Self-checking top-level testbench, playing tests/cases/NAME for +test=NAME
module binner_tb;

  localparam int STIMULUS_WORDS = 65536;
  localparam int EXPECTED_WORDS = 262144;
  localparam int HEADER_WORDS = 131072;
  localparam int BINS = 4096;
  localparam int STAMPS = 16;
  localparam int REQUESTS = 64;
  localparam int WAIT_LIMIT = 400000;
  localparam int REQUEST_LIMIT = 400;
  localparam int CROSSING_QUIET = 30;

  // stimulus opcodes, as tests/gen_cases.py writes them
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_VERTEX = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_WAIT_VERTICES = 8'h05;
  localparam logic [7:0] OP_WAIT_OUTPUT = 8'h06;
  localparam logic [7:0] OP_WAIT_REGISTERS = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_LW_MODE = 8'h09;
  localparam logic [7:0] OP_VERTEX_MODE = 8'h0A;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_CFG_RESET = 8'h0C;
  localparam logic [7:0] OP_QUIET_END = 8'h0D;
  localparam logic [7:0] OP_REPORT = 8'h0E;
  localparam logic [7:0] OP_WAIT_REQUEST = 8'h0F;
  localparam logic [7:0] OP_TIMED_RESET = 8'h10;
  localparam logic [7:0] OP_VERTEX_REPEAT = 8'h11;

  localparam real CFG_PERIOD = 10.0;

  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_DUMP = 8'h02;
  localparam logic [7:0] KIND_RESYNC = 8'h03;
  localparam logic [7:0] KIND_END = 8'hFF;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_PULSE = 3;

  // case data
  logic [255:0] stimulus [0:STIMULUS_WORDS-1];
  logic [127:0] expected [0:EXPECTED_WORDS-1];
  logic [31:0] headers [0:HEADER_WORDS-1];

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic vtx_tvalid = 1'b0;
  logic vtx_tready;
  logic [127:0] vtx_tdata = '0;
  logic vtx_tlast = 1'b0;
  logic lw_valid;
  logic lw_ready = 1'b0;
  logic [255:0] lw_data;
  logic [3:0] lw_keep;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // scan_out is not defined in functional use and is left unchecked
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  binner dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .vtx_tvalid (vtx_tvalid),
    .vtx_tready (vtx_tready),
    .vtx_tdata  (vtx_tdata),
    .vtx_tlast  (vtx_tlast),
    .lw_valid   (lw_valid),
    .lw_ready   (lw_ready),
    .lw_data    (lw_data),
    .lw_keep    (lw_keep),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // testbench state
  int cycle = 0;
  string test_name = "";
  logic checking = 1'b0;
  logic quiet_hold = 1'b0;
  int vertex_queue [0:STIMULUS_WORDS-1];
  int vertex_tail = 0;
  int vertex_head = 0;
  int vertex_current = 0;
  int vertex_gap = 0;
  int vertices_sent = 0;
  int flush_request = 0;
  int flush_done = 0;
  int vertex_mode_request = 0;
  int vertex_mode_done = 0;
  logic [31:0] vertex_mode_word [0:2];
  logic vertex_gaps = 1'b0;
  logic [31:0] vertex_random = 32'h1;
  logic [31:0] vertex_gap_word = '0;
  longint vertex_stamp [0:STAMPS-1];
  longint output_stamp [0:STAMPS-1];
  int lw_mode_request = 0;
  int lw_mode_done = 0;
  logic [31:0] lw_mode_word [0:2];
  int lw_pulse_request = 0;
  int lw_pulse_done = 0;
  int lw_pulse_cycles = 0;
  int lw_mode = READY_LOW;
  int lw_stall = 0;
  int lw_pulse = 0;
  logic [31:0] lw_random = 32'h1;
  logic [31:0] lw_stall_word = '0;
  int stall_cycles = 0;
  int expect_index = 0;
  logic header_active = 1'b0;
  logic header_base_known = 1'b0;
  logic [31:0] header_base = '0;
  logic [31:0] header_alternative = '0;
  int header_dump = 0;
  int header_count = 0;
  logic header_seen [0:BINS-1];
  bit frame_addresses [logic [31:0]];
  int resync_request = 0;
  int resync_done = 0;
  logic hold_pending = 1'b0;
  logic [255:0] hold_data = '0;
  logic [3:0] hold_keep = '0;
  int beats_seen = 0;
  int writes_seen = 0;
  int headers_seen = 0;
  int reset_edges = 0;
  logic [255:0] request_queue [0:REQUESTS-1];
  int request_tail = 0;
  int request_head = 0;
  int requests_done = 0;
  int requests_abandoned = 0;
  int request_state = 0;
  int request_cycles = 0;
  logic [255:0] active_request = '0;
  logic [31:0] last_rdata = '0;
  logic [31:0] held_rdata = '0;
  int cfg_reset_edges = 0;
  logic cfg_quiet = 1'b0;
  int request_hold = 0;
  logic crossing_pending = 1'b0;
  logic [255:0] release_word = '0;
  logic release_armed = 1'b0;
  logic release_watch = 1'b0;
  real cfg_rise_time = 0.0;
  int cfg_edge_count = 0;
  int requests_raised = 0;
  int raise_edge = 0;
  real raise_time = 0.0;
  int calibrated_latency = 0;
  logic sweep_later = 1'b0;
  int reset_offset = 0;
  logic sampled_req = 1'b0;
  logic sampled_ack = 1'b0;
  int linger = 0;
  logic [31:0] rdata_hold = '0;
  logic rdata_known = 1'b0;
  logic rdata_ack = 1'b0;
  logic rdata_port_up = 1'b1;
  int rdata_reset_edges = 0;

  logic failed = 1'b0;

  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, %0.3f ns, clk cycle %0d)", message, test_name, $realtime, cycle);
    $finish;
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // clk from +period_ns, cfg_clk at 10 ns with its own phase
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(5.0);
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_rise_time = $realtime;
  end

  initial begin
    for (int slot = 0; slot < STAMPS; slot++) begin
      vertex_stamp[slot] = -1;
      output_stamp[slot] = -1;
    end
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 3000.0;
    end
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

  // vertex stream driver
  always @(posedge clk) begin
    logic fired;
    logic [255:0] word;
    fired = vtx_tvalid && vtx_tready;
    if (fired) begin
      vertices_sent <= vertices_sent + 1;
      if (stimulus[vertex_current][239]) begin
        vertex_stamp[stimulus[vertex_current][235:232]] <= longint'(cycle);
      end
    end

    if (vertex_mode_request != vertex_mode_done) begin
      vertex_mode_done <= vertex_mode_request;
      vertex_gaps <= vertex_mode_word[0][0];
      vertex_random <= vertex_mode_word[1];
      vertex_gap_word <= vertex_mode_word[2];
    end

    if (flush_request != flush_done) begin
      flush_done <= flush_request;
      vertex_head <= vertex_tail;
      vtx_tvalid <= 1'b0;
      vertex_gap <= 0;
    end else if (!vtx_tvalid || fired) begin
      if (vertex_gap > 0) begin
        vtx_tvalid <= 1'b0;
        vertex_gap <= vertex_gap - 1;
      end else if (vertex_head != vertex_tail) begin
        word = stimulus[vertex_queue[vertex_head]];
        vertex_current <= vertex_queue[vertex_head];
        vtx_tdata <= word[127:0];
        vtx_tlast <= word[240];
        vtx_tvalid <= 1'b1;
        vertex_head <= vertex_head + 1;
        if (vertex_gaps) begin
          logic [31:0] draw;
          draw = xorshift(vertex_random);
          vertex_random <= draw;
          if (draw[7:0] < vertex_gap_word[7:0]) begin
            vertex_gap <= 1 + int'({16'd0, draw[23:8]} % {24'd0, (vertex_gap_word[15:8] == 0) ? 8'd1 : vertex_gap_word[15:8]});
          end
        end
      end else begin
        vtx_tvalid <= 1'b0;
      end
    end
  end

  // lw_ready driver
  always @(posedge clk) begin
    logic [31:0] draw;
    int mode;
    int stall;
    int pulse;
    mode = lw_mode;
    stall = lw_stall;
    pulse = lw_pulse;
    draw = lw_random;
    if (lw_mode_request != lw_mode_done) begin
      lw_mode_done <= lw_mode_request;
      mode = int'(lw_mode_word[0]);
      draw = lw_mode_word[1];
      lw_stall_word <= lw_mode_word[2];
      stall = 0;
    end
    if (lw_pulse_request != lw_pulse_done) begin
      lw_pulse_done <= lw_pulse_request;
      pulse = lw_pulse_cycles;
    end

    if (pulse > 0) begin
      lw_ready <= 1'b0;
      pulse = pulse - 1;
    end else if (mode == READY_HIGH) begin
      lw_ready <= 1'b1;
    end else if (mode == READY_LOW) begin
      lw_ready <= 1'b0;
    end else if (stall > 0) begin
      lw_ready <= 1'b0;
      stall = stall - 1;
    end else begin
      draw = xorshift(draw);
      if (draw[7:0] < lw_stall_word[7:0]) begin
        lw_ready <= 1'b0;
        stall = int'({16'd0, draw[23:8]} % {24'd0, (lw_stall_word[15:8] == 0) ? 8'd1 : lw_stall_word[15:8]});
      end else begin
        lw_ready <= 1'b1;
      end
    end
    lw_mode <= mode;
    lw_stall <= stall;
    lw_pulse <= pulse;
    lw_random <= draw;
    if (lw_valid && !lw_ready) begin
      stall_cycles <= stall_cycles + 1;
    end
  end

  // port rules around the core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= 4 && vtx_tready) begin
        fail($sformatf("vtx_tready high at rising edge %0d after rst_n fell", reset_edges));
      end
      if (reset_edges >= 4 && lw_valid) begin
        fail($sformatf("lw_valid high at rising edge %0d after rst_n fell", reset_edges));
      end
    end else begin
      reset_edges = 0;
      if (quiet_hold && vtx_tready) begin
        fail("vtx_tready high after the core reset before START");
      end
      if (quiet_hold && lw_valid) begin
        fail("lw_valid high after the core reset before any list write exists");
      end
    end
  end

  // the request armed for a core reset's release must be up before the first clk edge after it
  always @(posedge clk) begin
    if (release_watch) begin
      release_watch = 1'b0;
      if (!(cfg_req && request_state == 1 && active_request[243])) begin
        fail("the request armed for the release of rst_n was not raised before the next clk edge");
      end
    end
  end

  // Bin word check: the append behind each list entry must have written the entry's primitive index
  // and stipple phase into the bin word's last and stipple fields (the bin state table of the
  // specification). The bank macro models record every append they are written, under the entry's
  // list slot; a slot's records are taken in order, so a slot that a later frame fills again keeps
  // its place. The entry's own slot comes with its expected record.
  task automatic check_bin_word(input int slot, input logic [31:0] data);
    logic [28:0] word;
    if (!bank_word_monitor::appends.exists(slot) || bank_word_monitor::appends[slot].size() == 0) begin
      fail($sformatf("list write %0d: no append to list slot %0d was written to a bank macro",
                     writes_seen, slot));
      return;
    end
    word = bank_word_monitor::appends[slot].pop_front();
    if (bank_word_monitor::appends[slot].size() == 0) bank_word_monitor::appends.delete(slot);
    if (word != data[28:0]) begin
      fail($sformatf("list write %0d: the bin word of slot %0d holds primitive %05x and stipple phase %03x, the entry %05x and %03x",
                     writes_seen, slot, word[16:0], word[28:17], data[16:0], data[28:17]));
    end
  endtask

  // list-write checker
  task automatic check_slot(input logic [31:0] address, input logic [31:0] data);
    logic [127:0] record;
    logic [31:0] offset;
    int bin;
    if (!header_active) begin
      record = expected[expect_index];
      if (record[127:120] == KIND_WRITE) begin
        if (address != record[63:32] || data != record[31:0]) begin
          fail($sformatf("list write %0d: address %08x data %08x, expected address %08x data %08x",
                         writes_seen, address, data, record[63:32], record[31:0]));
        end
        if (frame_addresses.exists(address)) begin
          fail($sformatf("list address %08x written twice in one frame", address));
        end
        frame_addresses[address] = 1'b1;
        check_bin_word(int'(record[85:64]), data);
        if (record[119]) begin
          output_stamp[record[115:112]] = longint'(cycle);
        end
        expect_index = expect_index + 1;
        writes_seen = writes_seen + 1;
        return;
      end
      if (record[127:120] != KIND_DUMP) begin
        fail($sformatf("list write address %08x data %08x after the last expected one (record %0d)",
                       address, data, expect_index));
      end
      header_active = 1'b1;
      header_base = record[63:32];
      header_alternative = record[95:64];
      header_base_known = !record[104];
      header_dump = int'(record[31:0]);
      header_count = 0;
      for (int index = 0; index < BINS; index++) begin
        header_seen[index] = 1'b0;
      end
    end

    // one header word of the current dump, in any order
    offset = address - header_base;
    if (!header_base_known) begin
      if (offset[1:0] != 2'b00 || offset >= 4 * BINS) begin
        header_base = header_alternative;
        offset = address - header_base;
      end
      header_base_known = 1'b1;
    end
    if (offset[1:0] != 2'b00 || offset >= 4 * BINS) begin
      fail($sformatf("address %08x data %08x is no header of dump %0d (base %08x) after %0d of its headers",
                     address, data, header_dump, header_base, header_count));
    end
    bin = int'(offset >> 2);
    if (header_seen[bin]) begin
      fail($sformatf("header of bin %0d written twice in dump %0d", bin, header_dump));
    end
    header_seen[bin] = 1'b1;
    if (data != headers[header_dump * BINS + bin]) begin
      fail($sformatf("header of bin %0d in dump %0d: %08x, expected %08x",
                     bin, header_dump, data, headers[header_dump * BINS + bin]));
    end
    header_count = header_count + 1;
    headers_seen = headers_seen + 1;
    if (header_count == BINS) begin
      header_active = 1'b0;
      expect_index = expect_index + 1;
      frame_addresses.delete();
    end
  endtask

  always @(posedge clk) begin
    if (resync_request != resync_done) begin
      while (expected[expect_index][127:120] != KIND_RESYNC) begin
        if (expected[expect_index][127:120] == KIND_END) begin
          fail("no resynchronization point after the core reset");
        end
        expect_index = expect_index + 1;
      end
      expect_index = expect_index + 1;
      header_active = 1'b0;
      frame_addresses.delete();
      // appends that the core reset cut off before their list writes
      bank_word_monitor::appends.delete();
      resync_done = resync_request;
    end

    if (checking) begin
      if (hold_pending && rst_n) begin
        if (!lw_valid) begin
          fail("lw_valid fell before its beat was transferred");
        end
        if (lw_data != hold_data || lw_keep != hold_keep) begin
          fail("lw_data or lw_keep changed while lw_ready was low");
        end
      end
      hold_pending = lw_valid && !lw_ready && rst_n;
      hold_data = lw_data;
      hold_keep = lw_keep;

      if (lw_valid && lw_ready) begin
        beats_seen = beats_seen + 1;
        if (lw_keep != 4'b0001 && lw_keep != 4'b0011 && lw_keep != 4'b0111 && lw_keep != 4'b1111) begin
          fail($sformatf("lw_keep %04b", lw_keep));
        end
        for (int slot = 0; slot < 4; slot++) begin
          if (lw_keep[slot]) begin
            check_slot(lw_data[64 * slot +: 32], lw_data[64 * slot + 32 +: 32]);
          end
        end
      end
    end else begin
      hold_pending = 1'b0;
    end
  end

  // register port master
  task automatic raise_request();
    active_request = request_queue[request_head % REQUESTS];
    cfg_req <= 1'b1;
    cfg_we <= active_request[255:248] == OP_WRITE;
    cfg_addr <= active_request[199:192];
    cfg_wdata <= active_request[191:160];
    cfg_quiet = 1'b0;
    request_cycles = 0;
    request_state = 1;
    raise_edge = cfg_edge_count;
    raise_time = $realtime;
    requests_raised = requests_raised + 1;
  endtask

  // A sweep moves a reset later through one request, so once the later outcome (the alternative) is
  // seen, the earlier one must not come back.
  task automatic sweep_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] earlier,
                            input logic [31:0] later, input logic [31:0] mask, input logic first);
    logic is_later;
    if (first) begin
      sweep_later = 1'b0;
    end
    is_later = (value & mask) == (later & mask);
    if (!is_later && (value & mask) != (earlier & mask)) begin
      fail($sformatf("read of %02x: %08x, expected %08x or %08x under mask %08x (reset at offset %0d)",
                     address, value, earlier, later, mask, reset_offset));
    end
    if (is_later && !sweep_later) begin
      $display("sweep of %02x: %08x from reset offset %0d on", address, value, reset_offset);
      sweep_later = 1'b1;
    end else if (!is_later && sweep_later) begin
      fail($sformatf("read of %02x: %08x at reset offset %0d, after %08x at an earlier reset",
                     address, value, reset_offset, later));
    end
  endtask

  always @(posedge cfg_clk) begin
    logic [31:0] arguments [0:2];
    logic [31:0] value;
    logic [31:0] mask;
    arguments[0] = active_request[223:192];
    arguments[1] = active_request[191:160];
    arguments[2] = active_request[159:128];
    mask = arguments[2];
    cfg_edge_count = cfg_edge_count + 1;

    // four-phase rule: cfg_ack stays high until the master has lowered cfg_req
    if (cfg_rst_n && cfg_reset_edges == 0 && checking && sampled_req && cfg_req && sampled_ack && !cfg_ack) begin
      fail("cfg_ack fell while cfg_req was high");
    end
    sampled_req = cfg_req;
    sampled_ack = cfg_ack;

    if (!cfg_rst_n) begin
      cfg_reset_edges = cfg_reset_edges + 1;
      if (cfg_reset_edges >= 4) begin
        cfg_quiet = 1'b1;
        if (cfg_ack) begin
          fail($sformatf("cfg_ack high at rising edge %0d after cfg_rst_n fell", cfg_reset_edges));
        end
      end
      cfg_req <= 1'b0;
      if (request_state != 0) begin
        request_state = 0;
        request_head = request_head + 1;
        requests_done = requests_done + 1;
        requests_abandoned = requests_abandoned + 1;
      end
    end else begin
      cfg_reset_edges = 0;
      if (cfg_quiet && cfg_ack) begin
        fail("cfg_ack high after the register port reset before a new request");
      end
      case (request_state)
        0: begin
          if (cfg_ack && checking) begin
            fail("cfg_ack high with no request");
          end
          if (request_hold > 0) begin
            request_hold = request_hold - 1;
          end else if (request_head != request_tail) begin
            raise_request();
          end
        end
        1: begin
          request_cycles = request_cycles + 1;
          if (request_cycles > REQUEST_LIMIT) begin
            fail($sformatf("no cfg_ack for the request to %02x", arguments[0][7:0]));
          end
          if (cfg_ack) begin
            value = cfg_rdata;
            if (active_request[246]) begin
              calibrated_latency = cfg_edge_count - raise_edge;
              $display("calibration: cfg_ack seen %0d cfg_clk edges after the request to %02x was raised",
                       calibrated_latency, arguments[0][7:0]);
            end
            if (active_request[255:248] == OP_READ && active_request[244]) begin
              sweep_read(arguments[0][7:0], value, arguments[1], active_request[31:0], mask, active_request[245]);
            end else if (active_request[255:248] == OP_READ) begin
              if ((value & mask) != (arguments[1] & mask)
                  && !(active_request[241] && (value & mask) == (active_request[31:0] & mask))) begin
                if (active_request[241]) begin
                  fail($sformatf("read of %02x: %08x, expected %08x or %08x under mask %08x",
                                 arguments[0][7:0], value, arguments[1], active_request[31:0], mask));
                end else begin
                  fail($sformatf("read of %02x: %08x, expected %08x under mask %08x",
                                 arguments[0][7:0], value, arguments[1], mask));
                end
              end
              if (active_request[241] && !active_request[244]) begin
                $display("read of %02x: %08x, where %08x or %08x is allowed (%0.3f ns)",
                         arguments[0][7:0], value, arguments[1], active_request[31:0], $realtime);
              end
            end
            last_rdata = value;
            held_rdata = value;

            // The master keeps cfg_req up for 0 to 2 more cycles, and cfg_ack must stay up meanwhile.
            linger = requests_raised % 3;
            if (linger == 0) begin
              cfg_req <= 1'b0;
              request_state = 2;
            end else begin
              request_state = 3;
            end
          end
        end
        3: begin
          if (!cfg_ack) begin
            fail($sformatf("cfg_ack fell while cfg_req was high after the request to %02x", arguments[0][7:0]));
          end
          if (!cfg_we && cfg_rdata != held_rdata) begin
            fail("cfg_rdata changed while cfg_ack was high");
          end
          linger = linger - 1;
          if (linger == 0) begin
            cfg_req <= 1'b0;
            request_state = 2;
          end
        end
        default: begin
          request_cycles = request_cycles + 1;
          if (request_cycles > REQUEST_LIMIT) begin
            fail($sformatf("cfg_ack stays high after the request to %02x", arguments[0][7:0]));
          end
          if (!cfg_ack) begin
            request_state = 0;
            request_head = request_head + 1;
            requests_done = requests_done + 1;

            // A request that crossed a core reset must see no second acknowledge, so the port stays idle for a while.
            if (active_request[242]) begin
              request_hold = CROSSING_QUIET;
            end else if (request_head != request_tail && request_hold == 0) begin
              raise_request();
            end
          end else if (!cfg_we && cfg_rdata != held_rdata) begin
            fail("cfg_rdata changed while cfg_ack was high");
          end
        end
      endcase
    end
  end

  // cfg_rdata changes only at the edge where cfg_ack rises, and a port reset leaves it 0 from the fourth
  // edge after cfg_rst_n falls. The value seen at an edge is the one set at the edge before.
  always @(posedge cfg_clk) begin
    if (rdata_reset_edges == 4) begin
      if (cfg_rdata != 32'h0) begin
        fail($sformatf("cfg_rdata %08x after the fourth cfg_clk edge of a port reset", cfg_rdata));
      end
      rdata_hold = '0;
      rdata_known = 1'b1;
    end else if (rdata_reset_edges > 0) begin
      rdata_hold = cfg_rdata;
    end else if (cfg_ack && !rdata_ack) begin
      rdata_hold = cfg_rdata;
      rdata_known = 1'b1;
    end else if (rdata_known && cfg_rdata != rdata_hold) begin
      fail($sformatf("cfg_rdata changed from %08x to %08x with cfg_ack at %b and not rising",
                     rdata_hold, cfg_rdata, cfg_ack));
    end
    rdata_ack = cfg_ack;

    if (!cfg_rst_n && rdata_port_up) begin
      rdata_reset_edges = 1;
    end else if (rdata_reset_edges > 0 && rdata_reset_edges < 4) begin
      rdata_reset_edges = rdata_reset_edges + 1;
    end else begin
      rdata_reset_edges = 0;
    end
    rdata_port_up = cfg_rst_n;
  end

  // sequencer tasks
  task automatic wait_vertices();
    int waited;
    waited = 0;
    while (vertex_head != vertex_tail || vtx_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("vertex stream stalled with %0d beats left", vertex_tail - vertex_head));
      end
    end
  endtask

  task automatic wait_output(input int index, input int count);
    int waited;
    waited = 0;
    while (!(expect_index > index || (expect_index == index && (count == 0 || (header_active && header_count >= count))))) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("output stalled at expected record %0d (headers %0d of dump %0d), waiting for record %0d",
                       expect_index, header_count, header_dump, index));
      end
    end
  endtask

  task automatic wait_requests();
    while (requests_done != request_tail) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic push_request(input logic [255:0] word);
    if (request_tail - request_head >= REQUESTS) begin
      fail("register request queue overflow");
    end
    request_queue[request_tail % REQUESTS] = word;
    request_tail = request_tail + 1;
  endtask

  task automatic poll(input logic [255:0] word);
    logic [255:0] read_word;
    int tries;
    read_word = word;
    read_word[255:248] = OP_POLL;
    tries = 0;
    forever begin
      push_request(read_word);
      wait_requests();
      if ((last_rdata & word[159:128]) == (word[191:160] & word[159:128])) begin
        break;
      end
      tries++;
      if (tries >= int'(word[31:0])) begin
        fail($sformatf("register %02x reads %08x after %0d polls, waiting for %08x under mask %08x",
                       word[199:192], last_rdata, tries, word[191:160], word[159:128]));
      end
    end
  endtask

  task automatic set_lw_mode(input int mode, input logic [31:0] seed, input logic [31:0] stall_word);
    lw_mode_word[0] = mode;
    lw_mode_word[1] = seed;
    lw_mode_word[2] = stall_word;
    lw_mode_request = lw_mode_request + 1;
  endtask

  task automatic core_reset(input logic [255:0] word);
    real fall_ns;
    real rise_ns;
    real lead_ns;
    int waited;
    fall_ns = real'(word[223:192]) / 1000.0;
    rise_ns = real'(word[159:128]) / 1000.0;
    waited = 0;
    forever begin
      @(posedge clk);
      #(fall_ns);
      if (!word[240] || (vtx_tvalid && vtx_tready)) begin
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("no vertex handshake to place the core reset on");
      end
    end
    if (crossing_pending && !(request_state == 1 && active_request[242])) begin
      fail("the request meant to cross the core reset was not in flight when rst_n fell");
    end
    crossing_pending = 1'b0;
    rst_n = 1'b0;
    if (word[241]) begin
      set_lw_mode(READY_HIGH, 32'h1, 32'h0);
    end
    repeat (int'(word[191:160])) @(posedge clk);
    quiet_hold = 1'b1;

    // With word[242] the release falls in the clk cycle that holds the next cfg_clk rising edge, so that
    // a request armed for it is raised in the first clk cycle after rst_n rises.
    if (word[242]) begin
      forever begin
        @(posedge clk);
        lead_ns = cfg_rise_time + 10.0 - $realtime;
        if (lead_ns > 0.0 && lead_ns < period_ns) begin
          break;
        end
      end
      #(lead_ns / 2.0);
    end else begin
      @(posedge clk);
      #(rise_ns);
    end
    rst_n = 1'b1;
    if (release_armed) begin
      push_request(release_word);
      release_armed = 1'b0;
      release_watch = 1'b1;
    end
    flush_request = flush_request + 1;
    resync_request = resync_request + 1;
    while (flush_done != flush_request || resync_done != resync_request) begin
      @(posedge clk);
    end
  endtask

  task automatic cfg_reset(input logic [255:0] word);
    if (word[223:192] != 0) begin
      @(posedge cfg_clk);
      #(real'(word[223:192]) / 1000.0);
    end
    cfg_rst_n = 1'b0;
    repeat (int'(word[191:160])) @(posedge cfg_clk);
    #(real'(word[159:128]) / 1000.0);
    cfg_rst_n = 1'b1;
  endtask

  // Resets placed on the clk and cfg_clk edges of the request just pushed: anchor 0 is the cfg_clk
  // edge that raised it, anchor 1 the edge at which cfg_ack rose for the last calibration request.
  task automatic timed_reset(input logic [255:0] word);
    int anchor;
    int first;
    int edges;
    int cfg_at;
    int cfg_edges;
    int waited;
    real anchor_time;
    real edge_time;
    real times [0:3];
    int actions [0:3];
    int count;
    anchor = int'(word[223:192]);
    first = int'(signed'(word[175:160]));
    edges = int'(word[183:176]);
    cfg_at = int'(word[135:128]);
    cfg_edges = int'(word[143:136]);
    waited = 0;
    while (requests_raised != request_tail) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fail("the request for a timed reset was never raised");
    end
    if (anchor == 1 && calibrated_latency == 0) begin
      fail("timed reset on the acknowledge edge with no calibration request before it");
    end
    anchor_time = raise_time + CFG_PERIOD * real'((anchor == 1) ? calibrated_latency - 1 : 0);
    edge_time = period_ns * ($floor(anchor_time / period_ns - 0.5) + 1.5) + real'(first) * period_ns;
    reset_offset = first;
    count = 0;
    if (edges > 0) begin
      times[count] = edge_time - 0.25 * period_ns;
      actions[count] = 0;
      times[count + 1] = edge_time + (real'(edges) - 0.5) * period_ns;
      actions[count + 1] = 1;
      count += 2;
    end
    if (cfg_edges > 0) begin
      times[count] = anchor_time + CFG_PERIOD * real'(cfg_at) - 0.25;
      actions[count] = 2;
      times[count + 1] = anchor_time + CFG_PERIOD * real'(cfg_at + cfg_edges - 1) + 2.0;
      actions[count + 1] = 3;
      count += 2;
    end

    // in time order
    for (int i = 0; i < count; i++) begin
      for (int j = i + 1; j < count; j++) begin
        if (times[j] < times[i]) begin
          real time_swap;
          int action_swap;
          time_swap = times[i];
          times[i] = times[j];
          times[j] = time_swap;
          action_swap = actions[i];
          actions[i] = actions[j];
          actions[j] = action_swap;
        end
      end
    end
    for (int i = 0; i < count; i++) begin
      if (times[i] < $realtime) begin
        fail($sformatf("timed reset step %0d falls at %0.3f ns, before the present", actions[i], times[i]));
      end
      #(times[i] - $realtime);
      case (actions[i])
        0: begin
          crossing_pending = 1'b0;
          rst_n = 1'b0;
        end
        1: begin
          rst_n = 1'b1;
          quiet_hold = 1'b1;
        end
        2: cfg_rst_n = 1'b0;
        default: cfg_rst_n = 1'b1;
      endcase
    end
    if (edges > 0) begin
      flush_request = flush_request + 1;
      resync_request = resync_request + 1;
      while (flush_done != flush_request || resync_done != resync_request) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic report(input logic [255:0] word);
    int kind;
    int vertex_slot;
    int output_slot;
    longint cycles;
    longint value;
    longint bound;
    int waited;
    kind = int'(word[223:192]);
    vertex_slot = int'(word[175:168]);
    output_slot = int'(word[167:160]);
    value = longint'(word[159:128]);
    bound = longint'(word[31:0]);
    waited = 0;
    while (vertex_stamp[vertex_slot] < 0 || output_stamp[output_slot] < 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("report %0d: the stamped vertex or list write never arrived", kind));
      end
    end
    cycles = output_stamp[output_slot] - vertex_stamp[vertex_slot];
    if (cycles <= 0) begin
      fail($sformatf("report %0d: list write %0d cycles before its vertex", kind, -cycles));
    end
    case (kind)
      1: begin
        $display("FIGURE latency_cycles %0d", cycles);
        if (cycles > bound) fail($sformatf("latency %0d cycles, limit %0d", cycles, bound));
      end
      2: begin
        $display("latency_idle_cycles %0d", cycles);
        if (cycles > bound) fail($sformatf("latency with the idle cycle %0d cycles, limit %0d", cycles, bound));
      end
      3: begin
        $display("window: %0d groups in %0d cycles", value, cycles);
        $display("FIGURE groups_per_kcycle %0d", value * 1000 / cycles);
      end
      4: begin
        $display("stalled window: %0d groups in %0d cycles, %0d stall cycles in the run", value, cycles, stall_cycles);
        $display("stalled_groups_per_kcycle %0d", value * 1000 / cycles);
      end
      5: begin
        $display("polyline_cycles %0d (%0d walker cycles in the model, limit %0d)", cycles, value, bound);
        if (cycles > bound) fail($sformatf("single-bin polylines took %0d cycles, limit %0d", cycles, bound));
      end
      6: begin
        $display("full_cover_cycles %0d (%0d walker cycles in the model, limit %0d)", cycles, value, bound);
        if (cycles > bound) fail($sformatf("fully covered lines took %0d cycles, limit %0d", cycles, bound));
      end
      7: begin
        $display("segment_latency_cycles %0d", cycles);
        if (cycles > bound) fail($sformatf("segment latency %0d cycles, limit %0d", cycles, bound));
      end
      default: fail($sformatf("unknown report kind %0d", kind));
    endcase
  endtask

  // sequencer
  initial begin
    logic [255:0] word;
    int program_counter;
    int waited;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME");
    end
    $readmemh({"tests/cases/", test_name, "/stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected);
    for (int index = 0; index < HEADER_WORDS; index++) begin
      headers[index] = '0;
    end
    $readmemh({"tests/cases/", test_name, "/headers.hex"}, headers);
    set_lw_mode(READY_LOW, 32'h1, 32'h0);

    // both resets from time 0, with the clocks running
    // The design's assertions wait for the fourth clk edge as well: until the reset synchronizer has
    // filled, its output and the state that it guards may hold any power-on value.
    $assertoff;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $asserton;
    repeat (6) @(posedge cfg_clk);
    #(2.0);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(0.3);
    // Until the reset synchronizer has filled, a bank may write its power-on pending word. None can
    // while rst_n is still low, so what the macros recorded up to here is dropped.
    bank_word_monitor::appends.delete();
    rst_n = 1'b1;
    set_lw_mode(READY_HIGH, 32'h1, 32'h0);

    program_counter = 0;
    forever begin
      word = stimulus[program_counter];
      case (word[255:248])
        OP_END: break;
        OP_VERTEX: begin
          vertex_queue[vertex_tail] = program_counter;
          vertex_tail = vertex_tail + 1;
        end
        OP_VERTEX_REPEAT: begin
          if (vertex_tail + int'(word[223:192]) > STIMULUS_WORDS) begin
            fail("vertex queue overflow");
          end
          repeat (int'(word[223:192])) begin
            vertex_queue[vertex_tail] = program_counter;
            vertex_tail = vertex_tail + 1;
          end
        end
        OP_WRITE, OP_READ: begin
          if (word[243]) begin
            release_word = word;
            release_armed = 1'b1;
          end else begin
            push_request(word);
            if (word[242]) crossing_pending = 1'b1;
            if (!word[240]) wait_requests();
          end
        end
        OP_WAIT: repeat (int'(word[223:192])) @(posedge clk);
        OP_WAIT_VERTICES: wait_vertices();
        OP_WAIT_OUTPUT: wait_output(int'(word[223:192]), int'(word[191:160]));
        OP_WAIT_REGISTERS: wait_requests();
        OP_POLL: poll(word);
        OP_LW_MODE: begin
          if (word[223:192] == READY_PULSE) begin
            lw_pulse_cycles = int'(word[159:128]);
            lw_pulse_request = lw_pulse_request + 1;
          end else begin
            set_lw_mode(int'(word[223:192]), word[191:160], word[159:128]);
          end
        end
        OP_VERTEX_MODE: begin
          vertex_mode_word[0] = word[223:192];
          vertex_mode_word[1] = word[191:160];
          vertex_mode_word[2] = word[159:128];
          vertex_mode_request = vertex_mode_request + 1;
        end
        OP_CORE_RESET: core_reset(word);
        OP_CFG_RESET: cfg_reset(word);
        OP_QUIET_END: quiet_hold = 1'b0;
        OP_REPORT: report(word);
        OP_TIMED_RESET: timed_reset(word);
        OP_WAIT_REQUEST: begin
          waited = 0;
          while (!cfg_req) begin
            @(posedge clk);
            waited++;
            if (waited > WAIT_LIMIT) fail("the register request was never raised");
          end
          repeat (int'(word[223:192])) @(posedge clk);
        end
        default: fail($sformatf("unknown stimulus opcode %02x at line %0d", word[255:248], program_counter));
      endcase
      program_counter = program_counter + 1;
    end

    // drain, then nothing more may leave
    set_lw_mode(READY_HIGH, 32'h1, 32'h0);
    wait_vertices();
    waited = 0;
    while (header_active || expected[expect_index][127:120] != KIND_END) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("output stalled at expected record %0d (headers %0d of dump %0d)",
                       expect_index, header_count, header_dump));
      end
    end
    wait_requests();
    repeat (200) @(posedge clk);
    if (lw_valid) fail("a list-write beat is left over");
    if (bank_word_monitor::appends.size() != 0) begin
      fail($sformatf("%0d list slots had an append written to a bank macro and no list write",
                     bank_word_monitor::appends.size()));
    end
    $display("%0d vertex beats, %0d list writes, %0d header words in %0d beats, %0d stall cycles, %0d register requests (%0d abandoned), %0d clk cycles",
             vertices_sent, writes_seen, headers_seen, beats_seen, stall_cycles, requests_done, requests_abandoned, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
