// Store queue: compare, gather or allocate, drain order, retire, and the store SRAMs.
module l2if_store_queue
  import l2if_pkg::*;
#(
  parameter int SQ_DEPTH = 64,
  localparam int INDEX_W = $clog2(SQ_DEPTH),
  localparam int COUNT_W = $clog2(SQ_DEPTH + 1),
  localparam int GROUP   = 16,
  localparam int COPIES  = (SQ_DEPTH + GROUP - 1) / GROUP
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // STAGE R
  input  logic               enter_load,
  input  logic               enter_store,
  input  logic               enter_stcx,
  input  logic               enter_sync,
  input  logic               stcx_pass,
  input  logic               stage_gatherable,
  input  logic [1:0]         stage_thread,
  input  logic [41:0]        stage_ra,
  input  header_t            stage_header,
  input  logic [127:0]       stage_data,
  input  logic [31:0]        stage_be,
  input  logic [GRAN_W-1:0]  compare_granule [COPIES],
  input  logic [1:0]         compare_thread [COPIES],
  output logic               free,

  // CONFIGURATION
  input  logic [THREADS-1:0] gather_ok,
  input  logic [THREADS-1:0] close_thread,

  // LOAD QUEUE
  input  logic [TAGS-1:0]    load_mask_new,
  input  logic [TAGS-1:0]    load_mask_clear,
  output logic               dependency_valid,
  output logic [INDEX_W-1:0] dependency_index,
  output logic               retire,
  output logic [INDEX_W-1:0] retire_index,

  // DRAIN
  input  logic [THREADS-1:0] store_block,
  input  logic               store_pop,
  input  logic               grant,
  output logic               ready,
  output logic [COUNT_W-1:0] unsent,
  output logic [GRAN_W-1:0]  drain_granule,
  output logic               drain_sync,
  output logic [1:0]         drain_thread,
  output logic [255:0]       drain_data,
  output store_row_t         drain_row
);

  localparam int N = SQ_DEPTH;

  // ENTRY STATE
  logic [N-1:0]        valid_q;
  logic [N-1:0]        open_q;
  logic [N-1:0]        pending_q;   // SRAM write not yet done
  logic [N-1:0]        sync_q;
  logic [1:0]          thread_q  [N];
  logic [GRAN_W-1:0]   granule_q [N];
  logic [31:0]         be_q      [N];
  logic [TAGS-1:0]     mask_q    [N];
  logic [N-1:0]        entry_clk;

  // POINTERS AND COUNTS
  logic [INDEX_W-1:0]  tail_q;
  logic [N-1:0]        drain_q;     // one-hot
  logic [INDEX_W-1:0]  drain_index_q;
  logic [INDEX_W-1:0]  retire_q;
  logic [COUNT_W-1:0]  count_q;
  logic [COUNT_W-1:0]  count_popped;
  logic [COUNT_W-1:0]  count_next;
  logic [COUNT_W-1:0]  unsent_q;
  logic [COUNT_W-1:0]  unsent_next;
  logic                free_q;

  // COMPARE
  logic [N-1:0]        line_equal;
  logic [N-1:0]        granule_equal;
  logic [N-1:0]        thread_equal;
  (* keep *) logic [N-1:0] gather_select;  // ECO hook: revision B gates each bit
  logic [N-1:0]        merge;
  logic [N-1:0]        full;
  logic [N-1:0]        close;
  logic [N-1:0]        tail_select;  // tail entry, loaded whether or not it allocates
  logic [N-1:0]        retire_select;
  logic [N-1:0]        overlap;
  logic [N-1:0]        below_tail;
  logic [N-1:0]        candidate;
  logic [N-1:0]        be_any;
  logic                gather_try;
  logic                enter_queue;
  logic                gather;
  logic                store_like;
  logic                thread_close;
  logic                allocate;
  logic                allocate_open;
  logic [INDEX_W-1:0]  merge_index;
  logic                dependency_below;
  logic [INDEX_W-1:0]  dependency_below_index;
  logic [INDEX_W-1:0]  dependency_any_index;

  // SRAM WRITE REGISTERS
  logic                write_valid_q;
  logic                write_allocate_q;
  logic [INDEX_W-1:0]  write_index_q;
  logic                write_clk;
  logic [127:0]        write_data_q;
  logic [31:0]         write_be_q;
  header_t             write_header_q;
  logic [4:0]          write_offset_q;
  logic [1:0]          write_thread_q;
  store_row_t          write_row;
  store_row_t          write_row_mask;
  logic [255:0]        write_bit_mask;

  logic [GRAN_W-1:0]   stage_granule;
  assign stage_granule = stage_ra[41:5];

  // REQUEST TERMS
  assign enter_queue   = enter_store || enter_stcx || enter_sync;
  assign gather_try    = enter_store && stage_gatherable && gather_ok[stage_thread];
  assign store_like    = enter_store || (enter_stcx && stcx_pass);
  assign thread_close  = enter_stcx || enter_sync;
  assign gather        = |merge;
  assign allocate      = (enter_store && !gather) || (enter_stcx && stcx_pass) || enter_sync;
  assign allocate_open = gather_try && !close_thread[stage_thread];

  // ENTRIES
  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    assign line_equal[entry]    = granule_q[entry][GRAN_W-1:1] == compare_granule[entry/GROUP][GRAN_W-1:1];
    assign granule_equal[entry] = line_equal[entry] && granule_q[entry][0] == compare_granule[entry/GROUP][0];
    assign thread_equal[entry]  = thread_q[entry] == compare_thread[entry/GROUP];
    assign gather_select[entry] = valid_q[entry] && open_q[entry] && granule_equal[entry] && thread_equal[entry];
    assign merge[entry]         = gather_try && gather_select[entry];
    assign full[entry]          = merge[entry] && &(be_q[entry] | stage_be);

    assign tail_select[entry]   = enter_queue && tail_q == INDEX_W'(entry);
    assign retire_select[entry]   = store_pop && retire_q == INDEX_W'(entry);

    // Close rules
    assign close[entry] = (enter_load && line_equal[entry])
                       || (store_like && granule_equal[entry] && !merge[entry])
                       || (thread_close && thread_equal[entry])
                       || close_thread[thread_q[entry]]
                       || (grant && drain_q[entry])
                       || full[entry];

    // Only valid needs the allocate decision. The other fields of the tail entry load as soon
    // as a request enters, because an entry that stays invalid is never read.
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[entry]   <= 1'b0;
        open_q[entry]    <= 1'b0;
        pending_q[entry] <= 1'b0;
        mask_q[entry]    <= '0;
      end else begin
        valid_q[entry]   <= (allocate && tail_q == INDEX_W'(entry)) || (valid_q[entry] && !retire_select[entry]);
        open_q[entry]    <= tail_select[entry] ? allocate_open : (open_q[entry] && !close[entry]);
        pending_q[entry] <= tail_select[entry] || merge[entry];
        if (tail_select[entry]) begin
          mask_q[entry] <= load_mask_new & ~load_mask_clear;
        end else begin
          mask_q[entry] <= (mask_q[entry] | ({TAGS{merge[entry]}} & load_mask_new)) & ~load_mask_clear;
        end
      end
    end

    // Static fields load with the byte enables. A merge reloads the same granule, thread and class.
    l2if_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tail_select[entry] || merge[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [GRAN_W-1:0] entry_granule_q;
    logic [1:0]        entry_thread_q;
    logic              entry_sync_q;
    logic [31:0]       entry_be_q;

    always_ff @(posedge entry_clk[entry]) begin
      entry_granule_q <= stage_granule;
      entry_thread_q  <= stage_thread;
      entry_sync_q    <= enter_sync;
      entry_be_q      <= tail_select[entry] ? stage_be : (entry_be_q | stage_be);
    end

    assign granule_q[entry] = entry_granule_q;
    assign thread_q[entry]  = entry_thread_q;
    assign sync_q[entry]    = entry_sync_q;
    assign be_q[entry]      = entry_be_q;

    // Drain and dependency terms
    assign be_any[entry]     = |be_q[entry];
    assign overlap[entry]    = valid_q[entry] && line_equal[entry] && be_any[entry] && !retire_select[entry];
    if (entry == N - 1) begin : g_last
      assign below_tail[entry] = 1'b0;
    end else begin : g_other
      assign below_tail[entry] = INDEX_W'(entry) < tail_q;
    end
    assign candidate[entry]  = !pending_q[entry] && mask_q[entry] == '0 && !store_block[thread_q[entry]];
  end

  // MERGE INDEX
  always_comb begin
    merge_index = '0;
    for (int entry = 0; entry < N; entry++) begin
      if (merge[entry]) begin
        merge_index = merge_index | INDEX_W'(entry);
      end
    end
  end

  // YOUNGEST OVERLAPPING STORE
  // The youngest lies below the tail if any does, else at the highest index above it.
  l2if_find_first #(
    .WIDTH (N),
    .LAST  (1'b1)
  ) u_youngest_below (
    .vector (overlap & below_tail),
    .found  (dependency_below),
    .index  (dependency_below_index)
  );

  l2if_find_first #(
    .WIDTH (N),
    .LAST  (1'b1)
  ) u_youngest_any (
    .vector (overlap),
    .found  (dependency_valid),
    .index  (dependency_any_index)
  );

  assign dependency_index = dependency_below ? dependency_below_index : dependency_any_index;

  // DRAIN
  assign ready = unsent_q != '0 && |(drain_q & candidate) && !(|(drain_q & merge));
  assign unsent = unsent_q;

  always_comb begin
    drain_granule = '0;
    drain_sync    = 1'b0;
    drain_thread  = '0;
    for (int entry = 0; entry < N; entry++) begin
      drain_granule = drain_granule | ({GRAN_W{drain_q[entry]}} & granule_q[entry]);
      drain_sync    = drain_sync || (drain_q[entry] && sync_q[entry]);
      drain_thread  = drain_thread | ({2{drain_q[entry]}} & thread_q[entry]);
    end
  end

  // POINTERS
  // Counts are formed both ways ahead of the late allocate and grant terms.
  assign count_popped = count_q - COUNT_W'(store_pop);
  assign count_next   = allocate ? count_popped + 1'b1 : count_popped;

  always_comb begin
    unsent_next = unsent_q;
    if (allocate && !grant) begin
      unsent_next = unsent_q + 1'b1;
    end else if (grant && !allocate) begin
      unsent_next = unsent_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q        <= '0;
      drain_q       <= N'(1);
      drain_index_q <= '0;
      retire_q      <= '0;
      count_q       <= '0;
      unsent_q      <= '0;
      free_q        <= 1'b1;
    end else begin
      if (allocate) begin
        tail_q <= (tail_q == INDEX_W'(N - 1)) ? '0 : tail_q + 1'b1;
      end
      if (grant) begin
        drain_q       <= {drain_q[N-2:0], drain_q[N-1]};
        drain_index_q <= (drain_index_q == INDEX_W'(N - 1)) ? '0 : drain_index_q + 1'b1;
      end
      if (store_pop) begin
        retire_q <= (retire_q == INDEX_W'(N - 1)) ? '0 : retire_q + 1'b1;
      end
      count_q  <= count_next;
      unsent_q <= unsent_next;
      free_q   <= allocate ? (count_popped != COUNT_W'(N - 1)) : (count_popped != COUNT_W'(N));
    end
  end

  assign free         = free_q;
  assign retire       = store_pop;
  assign retire_index = retire_q;

  // SRAM WRITE
  // Written one cycle after the entry update. An allocation writes the whole row, so bytes
  // that are not enabled read back as zero, and a merge writes only its own bytes.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= store_like || enter_sync;
    end
  end

  l2if_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store_like || enter_sync),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_allocate_q <= allocate;
    write_index_q    <= allocate ? tail_q : merge_index;
    write_data_q     <= stage_data;
    write_be_q       <= stage_be;
    write_header_q   <= stage_header;
    write_offset_q   <= stage_ra[4:0];
    write_thread_q   <= stage_thread;
  end

  assign write_row = '{spare: 2'b00, be: write_be_q, thread: write_thread_q, offset: write_offset_q,
                       header: write_header_q};
  assign write_row_mask = write_allocate_q ? '{spare: 2'b00, be: '1, thread: '1, offset: '1, header: '1}
                                           : '{spare: 2'b00, be: write_be_q, thread: '0, offset: '0, header: '0};

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte_mask
    assign write_bit_mask[8*byte_index +: 8] = {8{write_be_q[byte_index]}};
  end

  // STORE SRAMS
  // SRAM k holds granule bytes 8k to 8k+7, which come from the low or high half of the request data.
  for (genvar bank = 0; bank < 4; bank++) begin : g_data
    l2if_sram_64x64 u_data (
      .write_clk    (clk),
      .write_enable (write_valid_q),
      .write_addr   (6'(write_index_q)),
      .write_data   (write_data_q[64*(bank%2) +: 64] & write_bit_mask[64*bank +: 64]),
      .write_mask   (write_allocate_q ? 64'hffff_ffff_ffff_ffff : write_bit_mask[64*bank +: 64]),
      .read_clk     (clk),
      .read_enable  (grant),
      .read_addr    (6'(drain_index_q)),
      .read_data    (drain_data[64*bank +: 64])
    );
  end

  l2if_sram_64x64 u_attributes (
    .write_clk    (clk),
    .write_enable (write_valid_q),
    .write_addr   (6'(write_index_q)),
    .write_data   (write_row),
    .write_mask   (write_row_mask),
    .read_clk     (clk),
    .read_enable  (grant),
    .read_addr    (6'(drain_index_q)),
    .read_data    (drain_row)
  );

  // ASSERTIONS
  property one_open_entry_per_granule;
    @(posedge clk) disable iff (reset) $onehot0(valid_q & open_q & granule_equal);
  endproperty
  assert property (one_open_entry_per_granule);

  property drain_one_hot;
    @(posedge clk) disable iff (reset) $onehot(drain_q);
  endproperty
  assert property (drain_one_hot);

  property count_in_range;
    @(posedge clk) disable iff (reset) count_q <= COUNT_W'(N) && unsent_q <= count_q;
  endproperty
  assert property (count_in_range);

endmodule
