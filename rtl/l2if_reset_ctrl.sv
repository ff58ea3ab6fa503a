// Reset synchronizers of both domains and the FIFO read enable.
module l2if_reset_ctrl (
  input  logic l2_clk,
  input  logic core_clk,
  input  logic l2_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic l2_reset,         // L2 domain, L2 clock
  output logic l2_reset_late,    // one flop later
  output logic core_reset_core,  // core reset, core clock
  output logic core_reset_l2_late,  // core reset, L2 clock, one flop later
  output logic read_enable       // FIFO reads allowed
);

  logic core_reset_l2;
  logic core_up;

  // SYNCHRONIZERS
  l2if_reset_sync u_l2_reset (
    .clk          (l2_clk),
    .reset_n      (l2_rst_n),
    .test_mode    (test_mode),
    .reset_active (l2_reset)
  );

  l2if_reset_sync u_core_reset_core (
    .clk          (core_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_active (core_reset_core)
  );

  l2if_reset_sync u_core_reset_l2 (
    .clk          (l2_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_active (core_reset_l2)
  );

  // LATE RESETS
  // The raw states assert between edges, so two registers can see them at different edges. Logic
  // that survives a reset, and logic whose state must agree with it, takes a late reset, whose
  // assertion every register sees at the same edge.
  always_ff @(posedge l2_clk) begin
    l2_reset_late      <= l2_reset;
    core_reset_l2_late <= core_reset_l2;
  end

  // CORE SIDE UP
  l2if_sync #(
    .WIDTH (1)
  ) u_core_up (
    .clk      (l2_clk),
    .reset    (1'b0),
    .async_in (!core_reset_core),
    .sync_out (core_up)
  );

  assign read_enable = !l2_reset_late && !core_reset_l2_late && core_up;

endmodule
