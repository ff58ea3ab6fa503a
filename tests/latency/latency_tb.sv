`timescale 1ns/1ps

module latency_tb;

  // Clock periods in ns, set from make (LATENCY_L2_PERIOD, LATENCY_CORE_PERIOD) for another grade.
  parameter  real L2_PERIOD   = 1.111;
  parameter  real CORE_PERIOD = 1.0;
  localparam int  ROUNDS      = 3;

  localparam logic [5:0] TT_LOAD  = 6'b001000;
  localparam logic [5:0] TT_STORE = 6'b100000;

  // CLOCKS AND RESETS
  logic l2_clk     = 1'b0;
  logic core_clk   = 1'b0;
  logic l2_rst_n   = 1'b0;
  logic core_rst_n = 1'b0;

  always #(L2_PERIOD / 2.0) l2_clk = !l2_clk;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  // PORTS
  logic         core_req_valid = 1'b0;
  logic         core_req_ready;
  logic [5:0]   core_req_ttype = '0;
  logic [4:0]   core_req_tag = '0;
  logic [41:0]  core_req_ra = '0;
  logic [15:0]  core_req_be = '0;
  logic         l2_req_valid;
  logic         l2_req_beat;
  logic         l2_ret_valid = 1'b0;
  logic [4:0]   l2_ret_tag = '0;
  logic [1:0]   l2_ret_beat = '0;
  logic         l2_stat_ld_pop = 1'b0;
  logic         l2_stat_st_pop = 1'b0;

  elder_l2if dut (
    .l2_clk            (l2_clk),
    .l2_rst_n          (l2_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_req_valid    (core_req_valid),
    .core_req_ready    (core_req_ready),
    .core_req_ttype    (core_req_ttype),
    .core_req_thread   (2'd1),
    .core_req_tag      (core_req_tag),
    .core_req_len      (3'd0),
    .core_req_ra       (core_req_ra),
    .core_req_wimg     (4'd0),
    .core_req_user     (4'd0),
    .core_req_endian   (1'b0),
    .core_req_hwsync   (1'b0),
    .core_req_data     ({4{32'hC0DE_0001}}),
    .core_req_be       (core_req_be),
    .core_ret_valid    (),
    .core_ret_kind     (),
    .core_ret_tag      (),
    .core_ret_thread   (),
    .core_ret_beat     (),
    .core_ret_crit     (),
    .core_ret_data     (),
    .core_ret_ce       (),
    .core_ret_ue       (),
    .core_ret_pass     (),
    .core_ret_stall    (1'b0),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ttype      (),
    .l2_req_thread     (),
    .l2_req_tag        (),
    .l2_req_len        (),
    .l2_req_ra         (),
    .l2_req_wimg       (),
    .l2_req_user       (),
    .l2_req_endian     (),
    .l2_req_hwsync     (),
    .l2_req_beat       (l2_req_beat),
    .l2_req_data       (),
    .l2_req_be         (),
    .l2_ret_valid      (l2_ret_valid),
    .l2_ret_cfg        (1'b0),
    .l2_ret_tag        (l2_ret_tag),
    .l2_ret_beat       (l2_ret_beat),
    .l2_ret_crit       (1'b0),
    .l2_ret_data       (128'd0),
    .l2_ret_check      (16'd0),
    .l2_stat_ld_pop    (l2_stat_ld_pop),
    .l2_stat_st_pop    (l2_stat_st_pop),
    .l2_stat_stcx_done (4'd0),
    .l2_stat_stcx_pass (4'd0),
    .l2_stat_sync_ack  (4'd0),
    .l2_stat_inv_valid (1'b0),
    .l2_stat_inv_addr  (36'd0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          ()
  );

  // PROBES
  // Cycle n runs from L2 edge n to edge n+1. The read pointer shows a read of cycle n
  // from edge n+1 on, and the port register a request of cycle n in cycle n.
  int       cycle = 0;
  logic [3:0] read_pointer_seen = '0;
  int       read_cycle = -1;
  int       port_cycle = -1;

  always @(posedge l2_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge l2_clk) begin
    if (dut.u_request_fifo.read_bin_q !== read_pointer_seen) begin
      read_cycle = cycle - 1;
      read_pointer_seen = dut.u_request_fifo.read_bin_q;
    end
    if (l2_req_valid === 1'b1 && l2_req_beat === 1'b0 && port_cycle < 0) begin
      port_cycle = cycle;
    end
  end

  // CORE REQUEST
  task automatic offer(logic [5:0] ttype, int round);
    @(negedge core_clk);
    core_req_valid = 1'b1;
    core_req_ttype = ttype;
    core_req_tag   = 5'(round);
    core_req_ra    = {36'h3_1F00 + 36'(round), 6'h10};
    core_req_be    = ttype == TT_STORE ? 16'h0FF0 : 16'h0000;
    do begin
      @(posedge core_clk);
    end while (core_req_ready !== 1'b1);
    @(negedge core_clk);
    core_req_valid = 1'b0;
  endtask

  // L2 ANSWER
  // A load gets its four beats and its pop, a store its pop, so that the next request
  // finds the unit idle.
  task automatic answer(bit is_load, logic [4:0] tag);
    repeat (3) @(negedge l2_clk);
    if (is_load) begin
      for (int beat = 0; beat < 4; beat++) begin
        l2_ret_valid = 1'b1;
        l2_ret_tag   = tag;
        l2_ret_beat  = 2'(beat);
        l2_stat_ld_pop = beat == 0;
        @(negedge l2_clk);
      end
      l2_ret_valid = 1'b0;
      l2_stat_ld_pop = 1'b0;
    end else begin
      l2_stat_st_pop = 1'b1;
      @(negedge l2_clk);
      l2_stat_st_pop = 1'b0;
    end
    repeat (40) @(negedge l2_clk);
  endtask

  int limit = 0;
  int worst = 0;
  int errors = 0;

  task automatic measure(string name, logic [5:0] ttype, int round);
    int waited;
    read_cycle = -1;
    port_cycle = -1;
    offer(ttype, round);
    waited = 0;
    while (port_cycle < 0 && waited < 200) begin
      @(negedge l2_clk);
      waited++;
    end
    if (port_cycle < 0 || read_cycle < 0) begin
      $display("LATENCY %s %0d: no FIFO read or no request at the L2 port", name, round);
      errors++;
      return;
    end
    $display("LATENCY %s %0d: read from the FIFO in cycle %0d, at the L2 port in cycle %0d, %0d cycles", name, round,
             read_cycle, port_cycle, port_cycle - read_cycle);
    if (port_cycle - read_cycle > worst) begin
      worst = port_cycle - read_cycle;
    end
    answer(ttype == TT_LOAD, 5'(round));
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      $display("LATENCY FAIL no +limit given");
      $error("latency bench without a limit");
      $finish;
    end
    repeat (10) @(posedge l2_clk);
    #0.25;
    l2_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge l2_clk);

    for (int round = 0; round < ROUNDS; round++) begin
      measure("load", TT_LOAD, round);
      measure("store", TT_STORE, round);
    end

    $display("FIGURE fifo_to_l2_cycles %0d", worst);
    if (errors == 0 && worst <= limit) begin
      $display("LATENCY PASS at most %0d cycles, limit %0d, l2_clk %0.3f ns, core_clk %0.3f ns", worst, limit,
               L2_PERIOD, CORE_PERIOD);
    end else begin
      $display("LATENCY FAIL %0d cycles against a limit of %0d, %0d requests unmeasured, l2_clk %0.3f ns, core_clk %0.3f ns",
               worst, limit, errors, L2_PERIOD, CORE_PERIOD);
      $error("FIFO read to L2 port latency");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("LATENCY FAIL time-out");
    $error("latency bench time-out");
    $finish;
  end

endmodule
