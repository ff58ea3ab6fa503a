`timescale 1ns/1ps

module xprop_tb;

  localparam real L2_PERIOD   = 1.111;
  localparam real CORE_PERIOD = 1.0;
  localparam int  TRAFFIC     = 600;     // L2 cycles with requests offered
  localparam int  SETTLE      = 6;       // L2 edges after the release before the checks start

  // Transaction types
  localparam logic [5:0] TT_LOAD   = 6'b001000;
  localparam logic [5:0] TT_STORE  = 6'b100000;
  localparam logic [5:0] TT_LWSYNC = 6'b101010;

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
  logic [1:0]   core_req_thread = '0;
  logic [4:0]   core_req_tag = '0;
  logic [41:0]  core_req_ra = '0;
  logic [3:0]   core_req_wimg = '0;
  logic         core_req_hwsync = 1'b0;
  logic [127:0] core_req_data = '0;
  logic [15:0]  core_req_be = '0;

  logic         core_ret_valid;
  logic [1:0]   core_ret_kind;
  logic [4:0]   core_ret_tag;
  logic [1:0]   core_ret_thread;
  logic [1:0]   core_ret_beat;
  logic         core_ret_stall = 1'b0;

  logic         l2_req_valid;
  logic [5:0]   l2_req_ttype;
  logic [1:0]   l2_req_thread;
  logic [4:0]   l2_req_tag;
  logic         l2_req_beat;
  logic         l2_req_hwsync;

  logic         l2_ret_valid = 1'b0;
  logic [4:0]   l2_ret_tag = '0;
  logic [1:0]   l2_ret_beat = '0;
  logic         l2_stat_ld_pop = 1'b0;
  logic         l2_stat_st_pop = 1'b0;
  logic [3:0]   l2_stat_sync_ack = '0;

  elder_l2if dut (
    .l2_clk            (l2_clk),
    .l2_rst_n          (l2_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_req_valid    (core_req_valid),
    .core_req_ready    (core_req_ready),
    .core_req_ttype    (core_req_ttype),
    .core_req_thread   (core_req_thread),
    .core_req_tag      (core_req_tag),
    .core_req_len      (3'd0),
    .core_req_ra       (core_req_ra),
    .core_req_wimg     (core_req_wimg),
    .core_req_user     (4'd0),
    .core_req_endian   (1'b0),
    .core_req_hwsync   (core_req_hwsync),
    .core_req_data     (core_req_data),
    .core_req_be       (core_req_be),
    .core_ret_valid    (core_ret_valid),
    .core_ret_kind     (core_ret_kind),
    .core_ret_tag      (core_ret_tag),
    .core_ret_thread   (core_ret_thread),
    .core_ret_beat     (core_ret_beat),
    .core_ret_crit     (),
    .core_ret_data     (),
    .core_ret_ce       (),
    .core_ret_ue       (),
    .core_ret_pass     (),
    .core_ret_stall    (core_ret_stall),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ttype      (l2_req_ttype),
    .l2_req_thread     (l2_req_thread),
    .l2_req_tag        (l2_req_tag),
    .l2_req_len        (),
    .l2_req_ra         (),
    .l2_req_wimg       (),
    .l2_req_user       (),
    .l2_req_endian     (),
    .l2_req_hwsync     (l2_req_hwsync),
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
    .l2_stat_sync_ack  (l2_stat_sync_ack),
    .l2_stat_inv_valid (1'b0),
    .l2_stat_inv_addr  (36'd0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          ()
  );

  // CHECKS
  int  errors = 0;
  bit  l2_checking = 1'b0;
  bit  core_checking = 1'b0;
  int  l2_requests = 0;
  int  core_returns = 0;
  int  taken = 0;
  int  l2_cycle = 0;

  function automatic void unknown(string name, int cycle);
    if (errors < 20) begin
      $display("XPROP %s unknown in cycle %0d", name, cycle);
    end
    errors++;
  endfunction

  always @(negedge l2_clk) begin
    l2_cycle++;
    if (l2_checking) begin
      if ($isunknown(core_ret_valid)) unknown("core_ret_valid", l2_cycle);
      if ($isunknown(l2_req_valid)) unknown("l2_req_valid", l2_cycle);
      if (core_ret_valid === 1'b1) begin
        core_returns++;
        if ($isunknown(core_ret_kind)) unknown("core_ret_kind", l2_cycle);
        if ($isunknown(core_ret_beat)) unknown("core_ret_beat", l2_cycle);
        if ($isunknown(core_ret_tag)) unknown("core_ret_tag", l2_cycle);
        if ($isunknown(core_ret_thread)) unknown("core_ret_thread", l2_cycle);
      end
      if (l2_req_valid === 1'b1) begin
        l2_requests++;
        if ($isunknown(l2_req_beat)) unknown("l2_req_beat", l2_cycle);
        if ($isunknown(l2_req_hwsync)) unknown("l2_req_hwsync", l2_cycle);
        if ($isunknown(l2_req_ttype)) unknown("l2_req_ttype", l2_cycle);
        if ($isunknown(l2_req_tag)) unknown("l2_req_tag", l2_cycle);
        if ($isunknown(l2_req_thread)) unknown("l2_req_thread", l2_cycle);
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_checking && $isunknown(core_req_ready)) begin
      unknown("core_req_ready", l2_cycle);
    end
  end

  // CORE REQUESTS
  // One request every few core cycles: loads with tags in turn, stores and an occasional sync.
  int next_tag = 0;
  int request_number = 0;

  task automatic offer_next();
    int kind;
    kind = request_number % 5;
    core_req_valid  = 1'b1;
    core_req_thread = 2'(request_number);
    core_req_ra     = {30'h2A5, 6'(request_number), 6'(request_number * 4)};
    core_req_hwsync = 1'b0;
    core_req_wimg   = '0;
    if (kind == 0 || kind == 2) begin
      core_req_ttype = TT_LOAD;
      core_req_tag   = 5'(next_tag);
      core_req_be    = '0;
      next_tag = (next_tag + 1) % 32;
    end else if (kind == 4 && request_number % 3 == 0) begin
      core_req_ttype = TT_LWSYNC;
      core_req_be    = '0;
    end else begin
      core_req_ttype = TT_STORE;
      core_req_be    = 16'h00FF << (request_number % 9);
      core_req_data  = {4{32'(request_number) * 32'h0101_0101}};
      core_req_wimg  = kind == 3 ? 4'b0100 : 4'b0000;
    end
    request_number++;
  endtask

  always @(posedge core_clk) begin
    if (core_req_valid && core_req_ready === 1'b1) begin
      taken++;
      core_req_valid <= 1'b0;
    end
  end

  initial begin
    wait (core_checking);
    repeat (TRAFFIC) begin
      @(negedge l2_clk);
      if (!core_req_valid && l2_cycle % 7 == 0) begin
        @(negedge core_clk);
        offer_next();
      end
    end
  end

  // L2 RESPONDER
  // Loads get their four beats a few cycles after the request, every entry its pop,
  // and a sync its acknowledge.
  typedef struct {
    int         due;
    int         kind;          // 0 beat, 1 load pop, 2 store pop, 3 sync acknowledge
    logic [4:0] tag;
    logic [1:0] beat;
    logic [1:0] thread;
  } l2_event_t;

  l2_event_t pending [$];

  function automatic void schedule(int due, int kind, logic [4:0] tag, logic [1:0] beat, logic [1:0] thread);
    l2_event_t item;
    item.due = due;
    item.kind = kind;
    item.tag = tag;
    item.beat = beat;
    item.thread = thread;
    pending.push_back(item);
  endfunction

  always @(negedge l2_clk) begin
    bit beat_sent;
    l2_ret_valid     = 1'b0;
    l2_stat_ld_pop   = 1'b0;
    l2_stat_st_pop   = 1'b0;
    l2_stat_sync_ack = '0;
    if (l2_req_valid === 1'b1 && l2_req_beat === 1'b0) begin
      if (l2_req_ttype[5] == 1'b0) begin
        for (int beat = 0; beat < 4; beat++) begin
          schedule(l2_cycle + 3 + beat, 0, l2_req_tag, 2'(beat), l2_req_thread);
        end
        schedule(l2_cycle + 4, 1, '0, '0, '0);
      end else if (l2_req_ttype == TT_LWSYNC) begin
        schedule(l2_cycle + 5, 2, '0, '0, '0);
        schedule(l2_cycle + 6, 3, '0, '0, l2_req_thread);
      end else begin
        schedule(l2_cycle + 5, 2, '0, '0, '0);
      end
    end
    beat_sent = 1'b0;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due > l2_cycle) begin
        continue;
      end
      case (pending[i].kind)
        0: begin
          if (beat_sent) continue;
          beat_sent    = 1'b1;
          l2_ret_valid = 1'b1;
          l2_ret_tag   = pending[i].tag;
          l2_ret_beat  = pending[i].beat;
        end
        1: begin
          if (l2_stat_ld_pop) continue;
          l2_stat_ld_pop = 1'b1;
        end
        2: begin
          if (l2_stat_st_pop) continue;
          l2_stat_st_pop = 1'b1;
        end
        default: l2_stat_sync_ack[pending[i].thread] = 1'b1;
      endcase
      pending.delete(i);
      i--;
    end
  end

  // SEQUENCE
  // Both resets are low from time 0 and rise together, away from either clock's edges.
  initial begin
    // A two-state start would pass every check below, so it fails the run.
    #(L2_PERIOD / 4.0);
    if (!$isunknown(dut.u_arbiter.load_credit_q)) begin
      $display("XPROP registers start known, so nothing is checked from an unknown state");
      errors++;
    end
    repeat (20) @(posedge l2_clk);
    #0.25;
    l2_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE) @(posedge l2_clk);
    l2_checking   = 1'b1;
    core_checking = 1'b1;
    repeat (TRAFFIC + 200) @(posedge l2_clk);

    if (l2_requests < 50 || core_returns < 50 || taken < 40) begin
      $display("XPROP too little traffic: %0d requests taken, %0d L2 request beats, %0d core returns",
               taken, l2_requests, core_returns);
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS %0d requests taken, %0d L2 request beats, %0d core returns, %0d cycles checked",
               taken, l2_requests, core_returns, TRAFFIC + 200);
    end else begin
      $display("XPROP FAIL %0d errors", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
