`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int    SPAN    = 256;                  // pattern bits seen at every scan output
  localparam int    CYCLES  = MAX_LENGTH + SPAN;
  localparam int    WINDOW  = 32;                   // last cycles in which every stage is checked
  localparam real   PERIOD  = 10.0;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bit pattern  [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];
  int errors = 0;

  // DESIGN IN SHIFT
  // Both clock domains shift on one clock, and every other input is held at 0.
  elder_l2if dut (
    .l2_clk            (clk),
    .l2_rst_n          (1'b1),
    .core_clk          (clk),
    .core_rst_n        (1'b1),
    .core_req_valid    (1'b0),
    .core_req_ready    (),
    .core_req_ttype    ('0),
    .core_req_thread   ('0),
    .core_req_tag      ('0),
    .core_req_len      ('0),
    .core_req_ra       ('0),
    .core_req_wimg     ('0),
    .core_req_user     ('0),
    .core_req_endian   (1'b0),
    .core_req_hwsync   (1'b0),
    .core_req_data     ('0),
    .core_req_be       ('0),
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
    .l2_req_valid      (),
    .l2_req_ttype      (),
    .l2_req_thread     (),
    .l2_req_tag        (),
    .l2_req_len        (),
    .l2_req_ra         (),
    .l2_req_wimg       (),
    .l2_req_user       (),
    .l2_req_endian     (),
    .l2_req_hwsync     (),
    .l2_req_beat       (),
    .l2_req_data       (),
    .l2_req_be         (),
    .l2_ret_valid      (1'b0),
    .l2_ret_cfg        (1'b0),
    .l2_ret_tag        ('0),
    .l2_ret_beat       ('0),
    .l2_ret_crit       (1'b0),
    .l2_ret_data       ('0),
    .l2_ret_check      ('0),
    .l2_stat_ld_pop    (1'b0),
    .l2_stat_st_pop    (1'b0),
    .l2_stat_stcx_done ('0),
    .l2_stat_stcx_pass ('0),
    .l2_stat_sync_ack  ('0),
    .l2_stat_inv_valid (1'b0),
    .l2_stat_inv_addr  ('0),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Stage outputs, in chain order
  scan_chain_map map ();

  // PATTERNS
  // A 32-bit LFSR per chain, each from its own seed.
  function automatic void make_patterns();
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][cycle] = lfsr[0];
      end
    end
  endfunction

  // After edge 'cycle' stage s (from 1) holds the bit applied s-1 edges earlier,
  // inverted once for every stage it has passed.
  function automatic bit expected(int chain, int cycle, int stage);
    return pattern[chain][cycle - stage + 1] ^ bit'(stage % 2);
  endfunction

  function automatic bit stream_matches(int chain, int length);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== expected(chain, cycle, length)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_stages(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int stage = 1; stage <= LENGTH[chain]; stage++) begin
        if (map.stage_qn[chain][stage-1] !== expected(chain, cycle, stage)) begin
          if (errors < 20) begin
            $display("SCAN chain %0d stage %0d holds %b after edge %0d, expected %b", chain, stage,
                     map.stage_qn[chain][stage-1], cycle, expected(chain, cycle, stage));
          end
          errors++;
        end
      end
    end
  endtask

  // SHIFT
  initial begin
    int measured;
    make_patterns();
    #(PERIOD / 2.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      if (cycle >= CYCLES - WINDOW) begin
        check_stages(cycle);
      end
    end

    // CHAIN LENGTHS FROM THE SCAN OUTPUTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      for (int length = 1; length <= CYCLES - SPAN / 2; length++) begin
        if (stream_matches(chain, length)) begin
          measured = length;
          break;
        end
      end
      if (measured == LENGTH[chain]) begin
        $display("SCAN chain %0d length %0d", chain, measured);
      end else begin
        $display("SCAN chain %0d length %0d at scan_out, chain file gives %0d", chain, measured, LENGTH[chain]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d stages checked in the last %0d edges", CHAINS, LENGTH.sum(), WINDOW);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * (CYCLES + 100));
    $display("SCAN FAIL time-out");
    $fatal(1, "scan shift time-out");
  end

endmodule
