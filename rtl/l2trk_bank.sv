// Correlator bank

module l2trk_bank
  import l2trk_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  // samples
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic        smp_epoch,

  // aiding
  input  logic [95:0] aid_data,
  input  logic        aid_valid,

  // register bus
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  input  logic        cfg_read,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,

  // observables
  output logic [63:0] obs_data,
  output logic        obs_valid,

  // memory BIST
  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
