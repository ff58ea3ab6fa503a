// Record of the work owed to the core, kept through an L2 reset.
module l2if_owed_record
  import l2if_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset_late, // core reset, L2 clock, one flop later
  input  logic               l2_reset_late,

  // FIFO READ
  input  logic               read,
  input  logic               head_load,
  input  logic               head_stcx,
  input  logic               head_sync,
  input  logic [4:0]         head_tag,
  input  logic [1:0]         head_thread,

  // L2 DOMAIN EVENTS
  input  logic               stcx_fail,       // an entering stcx fails its check
  input  logic [1:0]         stage_thread,
  input  logic [THREADS-1:0] stcx_done,
  input  logic [THREADS-1:0] stcx_result,
  input  logic [THREADS-1:0] sync_ack,
  input  logic [TAGS-1:0]    completing,

  // CORE PORT REGISTERS
  input  logic               port_valid,
  input  logic [1:0]         port_kind,
  input  logic [4:0]         port_tag,
  input  logic [1:0]         port_beat,
  input  logic [1:0]         port_thread,

  // STATE
  output logic [TAGS-1:0]    live,
  output logic [1:0]         owner_thread [TAGS],
  output logic [TAGS-1:0]    orphan,
  output logic [TAGS-1:0]    lost,
  output logic [BEATS-1:0]   sent,
  output logic [THREADS-1:0] stcx_outstanding,
  output logic [THREADS-1:0] stcx_ready,
  output logic [THREADS-1:0] stcx_pass,
  output logic [THREADS-1:0] sync_outstanding,
  output logic [THREADS-1:0] sync_ready
);

  logic               both;
  logic [TAGS-1:0]    live_q;
  logic [TAGS-1:0]    orphan_q;
  logic [TAGS-1:0]    lost_q;
  logic [TAGS-1:0]    complete_q;
  logic [3:0]         sent_q [TAGS];
  logic [1:0]         thread_q [TAGS];
  logic [THREADS-1:0] stcx_out_q;
  logic [THREADS-1:0] stcx_result_q;
  logic [THREADS-1:0] stcx_pass_q;
  logic [THREADS-1:0] stcx_orphan_q;
  logic [THREADS-1:0] sync_out_q;
  logic [THREADS-1:0] sync_done_q;
  logic [THREADS-1:0] sync_orphan_q;

  // A transfer counts as delivered in the cycle after the core port register holds it, so the
  // count follows that register at whichever edge an L2 reset reaches it. Both resets take the
  // record one flop late, so their assertion is synchronous, and both at once clear it.
  assign both = core_reset_late && l2_reset_late;

  // TAGS
  for (genvar tag = 0; tag < TAGS; tag++) begin : g_tag
    logic       read_tag;
    logic       sent_port;
    logic [3:0] sent_next;
    logic       live_read;
    logic       orphan_next;
    logic       lost_next;
    logic       complete_next;
    logic       free;

    assign read_tag      = read && head_load && head_tag == 5'(tag);
    assign sent_port     = port_valid && port_kind == RET_BEAT && port_tag == 5'(tag);
    assign sent_next     = read_tag ? 4'b0000 : (sent_q[tag] | ({4{sent_port}} & (4'b0001 << port_beat)));
    assign live_read     = read_tag || live_q[tag];
    assign orphan_next   = (!read_tag && orphan_q[tag]) || (core_reset_late && live_read);
    assign lost_next     = (!read_tag && lost_q[tag]) || (l2_reset_late && live_read);
    assign complete_next = !read_tag && (complete_q[tag] || completing[tag]);

    // An orphan is freed once its whole line has arrived, or at once when its beats are lost too.
    assign free = &sent_next || (orphan_next && (lost_next || complete_next));

    always_ff @(posedge clk) begin
      if (both) begin
        live_q[tag]     <= 1'b0;
        orphan_q[tag]   <= 1'b0;
        lost_q[tag]     <= 1'b0;
        complete_q[tag] <= 1'b0;
        sent_q[tag]     <= '0;
      end else begin
        live_q[tag]     <= live_read && !free;
        orphan_q[tag]   <= orphan_next;
        lost_q[tag]     <= lost_next;
        complete_q[tag] <= complete_next;
        sent_q[tag]     <= sent_next;
      end
    end

    always_ff @(posedge clk) begin
      if (read_tag) begin
        thread_q[tag] <= head_thread;
      end
    end

    assign sent[4*tag +: 4] = sent_q[tag];
    assign owner_thread[tag] = thread_q[tag];
  end

  // THREADS
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic read_stcx;
    logic fail;
    logic done;
    logic stcx_deliver;
    logic stcx_out_read;
    logic stcx_result_next;
    logic stcx_orphan_next;
    logic stcx_out_next;
    logic read_sync;
    logic ack;
    logic sync_deliver;
    logic sync_out_read;
    logic sync_done_next;
    logic sync_orphan_next;
    logic sync_out_next;

    // Stcx result
    assign read_stcx        = read && head_stcx && head_thread == 2'(thread);
    assign fail             = stcx_fail && stage_thread == 2'(thread);
    assign done             = stcx_done[thread] && stcx_out_q[thread] && !stcx_result_q[thread];
    assign stcx_deliver     = port_valid && port_kind == RET_STCX && port_thread == 2'(thread);
    assign stcx_out_read    = read_stcx || stcx_out_q[thread];
    assign stcx_result_next = !read_stcx
                           && (stcx_result_q[thread] || fail || done || (l2_reset_late && stcx_out_q[thread]));
    assign stcx_orphan_next = (!read_stcx && stcx_orphan_q[thread]) || (core_reset_late && stcx_out_read);
    assign stcx_out_next    = stcx_out_read && !stcx_deliver && !(stcx_orphan_next && stcx_result_next);

    always_ff @(posedge clk) begin
      if (both) begin
        stcx_out_q[thread]    <= 1'b0;
        stcx_result_q[thread] <= 1'b0;
        stcx_pass_q[thread]   <= 1'b0;
        stcx_orphan_q[thread] <= 1'b0;
      end else begin
        stcx_out_q[thread]    <= stcx_out_next;
        stcx_result_q[thread] <= stcx_result_next && stcx_out_next;
        stcx_orphan_q[thread] <= stcx_orphan_next;
        if (read_stcx) begin
          stcx_pass_q[thread] <= 1'b0;
        end else if (done) begin
          stcx_pass_q[thread] <= stcx_result[thread];
        end
      end
    end

    // Sync done
    assign read_sync        = read && head_sync && head_thread == 2'(thread);
    assign ack              = sync_ack[thread] && sync_out_q[thread];
    assign sync_deliver     = port_valid && port_kind == RET_SYNC && port_thread == 2'(thread);
    assign sync_out_read    = read_sync || sync_out_q[thread];
    assign sync_done_next   = !read_sync && (sync_done_q[thread] || ack || (l2_reset_late && sync_out_q[thread]));
    assign sync_orphan_next = (!read_sync && sync_orphan_q[thread]) || (core_reset_late && sync_out_read);
    assign sync_out_next    = sync_out_read && !sync_deliver && !(sync_orphan_next && sync_done_next);

    always_ff @(posedge clk) begin
      if (both) begin
        sync_out_q[thread]    <= 1'b0;
        sync_done_q[thread]   <= 1'b0;
        sync_orphan_q[thread] <= 1'b0;
      end else begin
        sync_out_q[thread]    <= sync_out_next;
        sync_done_q[thread]   <= sync_done_next && sync_out_next;
        sync_orphan_q[thread] <= sync_orphan_next;
      end
    end
  end

  // OUTPUTS
  assign live             = live_q;
  assign orphan           = orphan_q;
  assign lost             = lost_q;
  assign stcx_outstanding = stcx_out_q;
  assign stcx_ready       = stcx_out_q & stcx_result_q & ~stcx_orphan_q;
  assign stcx_pass        = stcx_pass_q;
  assign sync_outstanding = sync_out_q;
  assign sync_ready       = sync_out_q & sync_done_q & ~sync_orphan_q;

endmodule
