// Correlator lane

module l2trk_lane
  import l2trk_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // sample for one slot
  input  logic                proc_valid,
  input  logic [1:0]          proc_slot,
  input  logic [3:0]          proc_i,
  input  logic [3:0]          proc_q,
  input  logic                proc_period,

  // context write: words 0 to 9, and 13 for an aiding window message
  input  logic                ctx_write,
  input  logic [1:0]          ctx_slot,
  input  logic [3:0]          ctx_word,
  input  logic [31:0]         ctx_wdata,

  // rate write from the loop unit
  input  logic                rate_write,
  input  logic [1:0]          rate_slot,
  input  logic [RATE_W-1:0]   rate_car,
  input  logic [RATE_W-1:0]   rate_code,

  // context read
  input  logic [1:0]          rd_slot,
  input  logic [3:0]          rd_word,
  output logic [31:0]         rd_data,

  // window dump
  output logic                dump_valid,
  output logic [1:0]          dump_slot,
  output logic                dump_period,
  output logic [SUM_W-1:0]    dump_ei,
  output logic [SUM_W-1:0]    dump_eq,
  output logic [SUM_W-1:0]    dump_pi,
  output logic [SUM_W-1:0]    dump_pq,
  output logic [SUM_W-1:0]    dump_li,
  output logic [SUM_W-1:0]    dump_lq
);

endmodule
