// Input registers of the L2 status channel.
module l2if_status_input
  import l2if_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_late,

  // PORTS
  input  logic               l2_stat_ld_pop,
  input  logic               l2_stat_st_pop,
  input  logic [THREADS-1:0] l2_stat_stcx_done,
  input  logic [THREADS-1:0] l2_stat_stcx_pass,
  input  logic [THREADS-1:0] l2_stat_sync_ack,
  input  logic               l2_stat_inv_valid,
  input  logic [LINE_W-1:0]  l2_stat_inv_addr,

  // APPLIED
  output logic               load_pop,
  output logic               store_pop,
  output logic [THREADS-1:0] stcx_done,
  output logic [THREADS-1:0] stcx_pass,
  output logic [THREADS-1:0] sync_ack,
  output logic               inv_valid,
  output logic [LINE_W-1:0]  inv_addr
);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pop  <= 1'b0;
      store_pop <= 1'b0;
      inv_valid <= 1'b0;
    end else begin
      load_pop  <= l2_stat_ld_pop;
      store_pop <= l2_stat_st_pop;
      inv_valid <= l2_stat_inv_valid;
    end
  end

  // Results and acknowledges take the reset's assertion at the late edge, with the owed record,
  // so that one given before the reset always reaches the record. Release follows the reset.
  always_ff @(posedge clk) begin
    if (reset && reset_late) begin
      stcx_done <= '0;
      sync_ack  <= '0;
    end else begin
      stcx_done <= l2_stat_stcx_done;
      sync_ack  <= l2_stat_sync_ack;
    end
  end

  // Data fields count only with their valid bits.
  always_ff @(posedge clk) begin
    stcx_pass <= l2_stat_stcx_pass;
    inv_addr  <= l2_stat_inv_addr;
  end

endmodule
