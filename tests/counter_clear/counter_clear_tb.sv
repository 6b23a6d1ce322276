// Counter clears of release 1.1 at any clk period: register port and register file
// alone, cfg_clk at 10 ns, random events on every counter input
`timescale 1ns / 1fs
module counter_clear_tb;
  import binner_pkg::*;

  real period_ns;
  real cfg_phase_ns;
  int requests;
  int seed;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_reset = 1'b1;
  logic port_reset = 1'b1;

  // cfg port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // crossing
  logic        request_level;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_level;
  logic [31:0] read_data;

  // event inputs, driven a quarter period after each clk edge
  logic       prim_event = 1'b0;
  logic [2:0] append_count = '0;
  logic [2:0] drop_count = '0;
  logic       frame_done = 1'b0;

  register_port u_port (
    .clk(cfg_clk), .reset(port_reset), .scan_en(1'b0),
    .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .request_level(request_level), .request_we(request_we), .request_addr(request_addr),
    .request_wdata(request_wdata), .ack_level(ack_level), .read_data(read_data)
  );

  register_file u_file (
    .clk(clk), .reset(core_reset), .scan_en(1'b0),
    .request_level(request_level), .request_we(request_we), .request_addr(request_addr),
    .request_wdata(request_wdata), .ack_level(ack_level), .read_data(read_data),
    .bins_ready(1'b1), .status_busy(1'b0), .prim_event(prim_event), .prim_limit_event(1'b0),
    .append_count(append_count), .drop_count(drop_count), .frame_done(frame_done),
    .start_request(), .init_copy(1'b0),
    .work_list_base(), .work_header_base(), .work_cap(), .work_screen_width(),
    .work_screen_height(), .work_prim_base()
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) cfg_phase_ns = 0.37;
    if (!$value$plusargs("requests=%d", requests)) requests = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(cfg_phase_ns);
    forever begin
      #5.0;
      cfg_clk = ~cfg_clk;
    end
  end

  int cycle = 0;
  real clk_rise [0:1];
  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise[0] = clk_rise[1];
    clk_rise[1] = $realtime;
  end

  // events: each counter's own input, random every cycle
  int rng_state;
  initial rng_state = 1;
  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (!core_reset) begin
      append_count <= 3'($urandom_range(0, 4));
      drop_count   <= ($urandom_range(0, 3) == 0) ? 3'($urandom_range(1, 4)) : 3'd0;
      prim_event   <= $urandom_range(0, 2) == 0;
      frame_done   <= $urandom_range(0, 5) == 0;
    end
  end

  // reference: the events seen at the inputs, one register stage ahead of the adder
  logic [3:0][2:0]  reference_stage = '0;
  logic [3:0][31:0] reference_count = '0;
  logic [3:0][2:0]  inputs;
  assign inputs = {{2'b0, prim_event}, drop_count, append_count, {2'b0, frame_done}};

  int clears [0:3][0:7];
  int clear_total = 0;
  int read_total = 0;
  int errors = 0;
  int strobe_cycle;

  // latency histogram: clk edges from the cfg_clk edge that raised cfg_req to the write strobe
  int raise_cycle;
  int latency [0:63];

  // reads through the port return the count at the edge of the access
  logic [31:0] read_expected;

  always @(posedge clk) begin
    logic [3:0] strobe;
    logic [3:0][31:0] prior;
    strobe = u_file.counter_clear;
    prior = u_file.counter_value;
    if (u_file.access && !u_file.request_we && !core_reset) begin
      read_expected = reference_count[(u_file.request_addr - 8'h20) >> 2];
    end
    if (core_reset) begin
      reference_stage = '0;
      reference_count = '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (strobe[c]) begin
          clears[c][reference_stage[c]]++;
          clear_total++;
          latency[cycle - raise_cycle]++;
          $display("clear %02x at clk cycle %0d (%0d after raise): count before %0d, events in cycle %0d",
                   8'h20 + 8'(4 * c), cycle, cycle - raise_cycle, prior[c], reference_stage[c]);
          reference_count[c] = {29'b0, reference_stage[c]};
        end else begin
          reference_count[c] = reference_count[c] + {29'b0, reference_stage[c]};
        end
      end
      reference_stage = inputs;
    end
  end

  // compare after every edge
  always @(negedge clk) begin
    if (!core_reset) begin
      for (int c = 0; c < 4; c++) begin
        if (u_file.counter_value[c] !== reference_count[c]) begin
          errors++;
          if (errors < 20)
            $display("ERROR cycle %0d counter %02x: %0d, reference %0d", cycle, 8'h20 + 8'(4 * c),
                     u_file.counter_value[c], reference_count[c]);
        end
      end
    end
  end


  // cfg master, four-phase
  task automatic request(input logic we, input logic [7:0] address);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= we;
    cfg_addr <= address;
    cfg_wdata <= $urandom;
    #0.001;
    raise_cycle = cycle;
    do @(posedge cfg_clk); while (!cfg_ack);
    if (!we) begin
      read_total++;
      if (cfg_rdata !== read_expected) begin
        errors++;
        $display("ERROR read of %02x: %0d, reference at its access %0d", address, cfg_rdata, read_expected);
      end
    end
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
  endtask

  initial begin
    for (int i = 0; i < 64; i++) latency[i] = 0;
    for (int c = 0; c < 4; c++) for (int e = 0; e < 8; e++) clears[c][e] = 0;
    repeat (4) @(posedge cfg_clk);
    port_reset = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    core_reset = 1'b0;
    repeat (3) @(posedge cfg_clk);

    for (int n = 0; n < requests; n++) begin
      logic [7:0] address;
      address = 8'h20 + 8'(4 * $urandom_range(0, 3));
      request($urandom_range(0, 2) != 0, address);
      repeat ($urandom_range(0, 3)) @(posedge cfg_clk);
    end
    repeat (4) @(posedge cfg_clk);

    $display("simulated clk period %0.6f ns", clk_rise[1] - clk_rise[0]);
    $display("period %0.4f ns, cfg_clk phase %0.3f ns: %0d clearing writes, %0d reads, %0d errors",
             period_ns, cfg_phase_ns, clear_total, read_total, errors);
    for (int c = 0; c < 4; c++)
      $display("clears of %02x by events in their cycle: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d", 8'h20 + 8'(4 * c),
               clears[c][0], clears[c][1], clears[c][2], clears[c][3], clears[c][4]);
    for (int i = 0; i < 64; i++)
      if (latency[i] > 0) $display("write strobe %0d clk edges after the raising cfg_clk edge: %0d writes", i, latency[i]);
    if (errors == 0) $display("DIRECTED PASS");
    else $display("DIRECTED FAIL");
    $finish;
  end
endmodule
