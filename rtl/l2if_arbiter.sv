// Request arbiter with credits, and the L2 request port registers.
module l2if_arbiter
  import l2if_pkg::*;
#(
  parameter int SQ_DEPTH = 64,
  localparam int COUNT_W = $clog2(SQ_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // LOAD QUEUE
  input  logic               load_ready,
  input  logic [4:0]         load_tag,
  output logic               load_grant,
  output logic [4:0]         send_tag,
  input  header_t            send_header,
  input  logic [41:0]        send_ra,
  input  logic [1:0]         owner_thread [TAGS],

  // STORE QUEUE
  input  logic               store_ready,
  input  logic [COUNT_W-1:0] unsent,
  input  logic [6:0]         watermark,
  output logic               store_grant,
  input  logic [GRAN_W-1:0]  drain_granule,
  input  logic               drain_sync,
  input  logic [255:0]       drain_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  store_row_t         drain_row,   // two spare bits
  /* verilator lint_on UNUSEDSIGNAL */

  // CREDITS
  input  logic               load_pop,
  input  logic               store_pop,

  // L2 REQUEST PORT
  output logic               l2_req_valid,
  output logic [5:0]         l2_req_ttype,
  output logic [1:0]         l2_req_thread,
  output logic [4:0]         l2_req_tag,
  output logic [2:0]         l2_req_len,
  output logic [41:0]        l2_req_ra,
  output logic [3:0]         l2_req_wimg,
  output logic [3:0]         l2_req_user,
  output logic               l2_req_endian,
  output logic               l2_req_hwsync,
  output logic               l2_req_beat,
  output logic [127:0]       l2_req_data,
  output logic [15:0]        l2_req_be
);

  logic [4:0]        load_credit_q;
  logic [4:0]        store_credit_q;
  logic [4:0]        load_credit_popped;
  logic [4:0]        store_credit_popped;
  logic [9:0]        load_wait_q;
  logic              last_store_q;
  logic              load_candidate;
  logic              store_candidate;
  logic              store_priority;

  // SEND PIPELINE
  logic              load_send_q;
  logic              store_send_q;
  logic              second_beat_q;
  logic              send_sync_q;
  logic [GRAN_W-1:0] send_granule_q;

  // PORT NEXT STATE
  logic              port_valid;
  header_t           port_header;
  logic [1:0]        port_thread;
  logic [41:0]       port_ra;
  logic              port_hwsync;
  logic              port_data_clk;

  // GRANT
  // No grant follows a store-queue grant, because a store entry holds the port for two cycles.
  assign load_candidate  = load_ready && load_credit_q != 5'd0;
  assign store_candidate = store_ready && store_credit_q != 5'd0;
  assign store_priority  = 8'(unsent) >= 8'(watermark);

  always_comb begin
    load_grant  = 1'b0;
    store_grant = 1'b0;
    if (!store_send_q) begin
      if (load_candidate && load_wait_q[9]) begin
        load_grant = 1'b1;
      end else if (store_candidate && store_priority) begin
        store_grant = 1'b1;
      end else if (load_candidate && store_candidate) begin
        load_grant  = last_store_q;
        store_grant = !last_store_q;
      end else begin
        load_grant  = load_candidate;
        store_grant = store_candidate;
      end
    end
  end

  // CREDITS AND WAIT COUNT
  // The pop is added ahead of the late grant term.
  assign load_credit_popped  = load_credit_q + 5'(load_pop);
  assign store_credit_popped = store_credit_q + 5'(store_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_credit_q  <= 5'd16;
      store_credit_q <= 5'd16;
      load_wait_q    <= '0;
      last_store_q   <= 1'b1;
    end else begin
      load_credit_q  <= load_grant ? load_credit_popped - 5'd1 : load_credit_popped;
      store_credit_q <= store_grant ? store_credit_popped - 5'd1 : store_credit_popped;
      if (load_grant) begin
        load_wait_q <= '0;
      end else if (load_candidate && !load_wait_q[9]) begin
        load_wait_q <= load_wait_q + 10'd1;
      end
      if (load_grant || store_grant) begin
        last_store_q <= store_grant;
      end
    end
  end

  // SEND
  always_ff @(posedge clk) begin
    if (reset) begin
      load_send_q   <= 1'b0;
      store_send_q  <= 1'b0;
      second_beat_q <= 1'b0;
    end else begin
      load_send_q   <= load_grant;
      store_send_q  <= store_grant;
      second_beat_q <= store_send_q && !send_sync_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_grant) begin
      send_tag <= load_tag;
    end
    if (store_grant) begin
      send_granule_q <= drain_granule;
      send_sync_q    <= drain_sync;
    end
  end

  // PORT REGISTERS
  // The store SRAMs hold their output after the read, so the second beat takes the same row.
  assign port_valid = load_send_q || store_send_q || second_beat_q;

  always_comb begin
    port_header = '0;
    port_thread = '0;
    port_ra     = '0;
    port_hwsync = 1'b0;
    if (load_send_q) begin
      port_header = send_header;
      port_thread = owner_thread[send_tag];
      port_ra     = send_ra;
    end else if (store_send_q || second_beat_q) begin
      port_header = drain_row.header;
      port_thread = drain_row.thread;
      port_ra     = {send_granule_q, drain_row.offset};
      port_hwsync = store_send_q && send_sync_q && drain_row.header.ttype == TT_STCX;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_req_valid  <= 1'b0;
      l2_req_ttype  <= '0;
      l2_req_thread <= '0;
      l2_req_tag    <= '0;
      l2_req_len    <= '0;
      l2_req_ra     <= '0;
      l2_req_wimg   <= '0;
      l2_req_user   <= '0;
      l2_req_endian <= 1'b0;
      l2_req_hwsync <= 1'b0;
      l2_req_beat   <= 1'b0;
    end else begin
      l2_req_valid  <= port_valid;
      l2_req_ttype  <= port_header.ttype;
      l2_req_thread <= port_thread;
      l2_req_tag    <= port_header.tag;
      l2_req_len    <= port_header.len;
      l2_req_ra     <= port_ra;
      l2_req_wimg   <= port_header.wimg;
      l2_req_user   <= port_header.user;
      l2_req_endian <= port_header.endian;
      l2_req_hwsync <= port_hwsync;
      l2_req_beat   <= second_beat_q;
    end
  end

  l2if_clock_gate u_port_data_gate (
    .clk         (clk),
    .enable      (reset || store_send_q || second_beat_q || l2_req_valid),
    .test_enable (scan_en),
    .gated_clk   (port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    if (reset || !(store_send_q || second_beat_q)) begin
      l2_req_data <= '0;
      l2_req_be   <= '0;
    end else if (store_send_q) begin
      l2_req_data <= drain_data[127:0];
      l2_req_be   <= drain_row.be[15:0];
    end else begin
      l2_req_data <= drain_data[255:128];
      l2_req_be   <= drain_row.be[31:16];
    end
  end

  // ASSERTIONS
  property credits_bounded;
    @(posedge clk) disable iff (reset) load_credit_q <= 5'd16 && store_credit_q <= 5'd16;
  endproperty
  assert property (credits_bounded);

  property one_grant;
    @(posedge clk) disable iff (reset) !(load_grant && store_grant);
  endproperty
  assert property (one_grant);

endmodule
