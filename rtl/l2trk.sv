// Tracking engine top level

module l2trk
  import l2trk_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_smp,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,
  input  logic         rst_ring_n,

  // L2 samples
  input  logic [3:0]   smp_i,
  input  logic [3:0]   smp_q,
  input  logic         smp_valid,

  // L1 aiding
  input  logic [95:0]  aid_data,
  input  logic         aid_valid,
  output logic         aid_ready,

  // epoch
  input  logic         epoch,

  // measurements
  output logic [63:0]  meas_data,
  output logic         meas_valid,
  input  logic         meas_ready,

  // register ring
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_sof,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_sof,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

endmodule
