// Asynchronous request FIFO from the core clock to the L2 clock.
module l2if_request_fifo
  import l2if_pkg::*;
(
  // CORE SIDE
  input  logic     core_clk,
  input  logic     core_reset,
  input  logic     core_req_valid,
  output logic     core_req_ready,
  input  request_t core_req,

  // L2 SIDE
  input  logic     l2_clk,
  input  logic     core_reset_l2_late,
  input  logic     read,
  output logic     not_empty,
  output request_t head,

  input  logic     scan_en
);

  localparam int ENTRIES = 8;

  logic                 take;
  logic                 input_valid_q;
  request_t             input_q;
  logic                 ready_allowed_q;
  logic [3:0]           write_bin_q;
  logic [3:0]           write_bin_next;
  logic [3:0]           write_gray_q;
  logic [3:0]           write_gray_l2;
  logic [3:0]           read_bin_q;
  logic [3:0]           read_bin_next;
  logic [3:0]           read_gray_q;
  logic [3:0]           read_gray_core;
  logic [3:0]           fill_next;
  logic [3:0]           fill_gray_q;
  logic [ENTRIES-1:0]   entry_clk;
  logic [FIFO_W-1:0]    storage [ENTRIES];

  // INPUT REGISTER
  // The request fields load at every edge. Only a request taken at the edge is written
  // into the FIFO at the next one, and it is still in the register then.
  assign take = core_req_valid && core_req_ready;

  always_ff @(posedge core_clk) begin
    input_q <= core_req;
  end

  // WRITE POINTER
  assign write_bin_next = write_bin_q + 4'd1;

  // Entries written, plus the one in the input register, as they are after the edge.
  assign fill_next = write_bin_q + 4'(input_valid_q) + 4'(take);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      input_valid_q   <= 1'b0;
      ready_allowed_q <= 1'b0;
      write_bin_q     <= '0;
      write_gray_q    <= '0;
      fill_gray_q     <= '0;
    end else begin
      input_valid_q   <= take;
      ready_allowed_q <= 1'b1;
      fill_gray_q     <= fill_next ^ (fill_next >> 1);
      if (input_valid_q) begin
        write_bin_q  <= write_bin_next;
        write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    l2if_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (input_valid_q && write_bin_q[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [FIFO_W-1:0] word_q;

    always_ff @(posedge entry_clk[entry]) begin
      word_q <= input_q;
    end

    assign storage[entry] = word_q;
  end

  // READY
  // Ready is W - R + V < 8 on the registers after the edge. A register of that value would
  // read the first synchronizer stage, so it is formed from the registers themselves. The
  // fill never exceeds R + 8, and R + 8 in Gray code differs from R in the two top bits.
  l2if_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .async_in (read_gray_q),
    .sync_out (read_gray_core)
  );

  assign core_req_ready = ready_allowed_q && !core_reset && fill_gray_q != (read_gray_core ^ 4'b1100);

  // READ POINTER
  // The read pointer, the write-pointer synchronizer and the read enable take the core reset at
  // the same edge, so a read never sees a reset pointer against a stale synchronized one.
  l2if_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk      (l2_clk),
    .reset    (core_reset_l2_late),
    .async_in (write_gray_q),
    .sync_out (write_gray_l2)
  );

  assign read_bin_next = read_bin_q + 4'd1;

  always_ff @(posedge l2_clk) begin
    if (core_reset_l2_late) begin
      read_bin_q  <= '0;
      read_gray_q <= '0;
    end else if (read) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign not_empty = read_gray_q != write_gray_l2;
  assign head = request_t'(storage[read_bin_q[2:0]]);

endmodule
