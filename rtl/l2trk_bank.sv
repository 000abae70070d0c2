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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int N = BANK_CHANNELS;

  // reset stage, one flop a unit
  localparam int CTL_UNIT = LANES;
  localparam int SQUARE_UNIT = LANES + 1;
  localparam int INTEG_UNIT = LANES + 2;
  localparam int WRING_UNIT = LANES + 3;
  localparam int LOOP_UNIT = LANES + 4;
  localparam int UNITS = LANES + 5;

  logic [UNITS-1:0]                      stage_rst_n;
  logic [UNITS-1:0]                      unit_rst_n;

  // BIST broadcast after the port register
  logic                                  mem_bist_en;
  logic [1:0]                            mem_bist_op;
  logic [7:0]                            mem_bist_addr;
  logic [1:0]                            mem_bist_pattern;
  logic                                  mem_bist_clear;

  // lane side
  logic                                  proc_valid;
  logic [1:0]                            proc_slot;
  logic [3:0]                            proc_i;
  logic [3:0]                            proc_q;
  logic                                  proc_period;
  logic [LANES-1:0]                      ctx_write;
  logic [1:0]                            ctx_slot;
  logic [3:0]                            ctx_word;
  logic [31:0]                           ctx_wdata;
  logic [LANES-1:0]                      rate_write;
  logic [1:0]                            rate_slot;
  logic [RATE_W-1:0]                     rate_car;
  logic [RATE_W-1:0]                     rate_code;
  logic [1:0]                            rd_slot;
  logic [3:0]                            rd_word;
  logic [LANES-1:0][31:0]                rd_data;
  logic [LANES-1:0]                      dump_valid;
  logic [LANES-1:0][1:0]                 dump_slot;
  logic [LANES-1:0]                      dump_period;
  logic [LANES-1:0][SUM_W-1:0]           dump_ei;
  logic [LANES-1:0][SUM_W-1:0]           dump_eq;
  logic [LANES-1:0][SUM_W-1:0]           dump_pi;
  logic [LANES-1:0][SUM_W-1:0]           dump_pq;
  logic [LANES-1:0][SUM_W-1:0]           dump_li;
  logic [LANES-1:0][SUM_W-1:0]           dump_lq;

  // squarer and integrators
  logic                                  weight_write;
  logic [3:0]                            weight_chan;
  logic                                  weight_period;
  logic [10:0]                           weight_value;
  logic [SQUARE_PORTS-1:0]               prod_valid;
  logic [SQUARE_PORTS-1:0][3:0]          prod_chan;
  logic [SQUARE_PORTS-1:0]               prod_period;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0] prod_cd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0] prod_sd;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0] prod_el;
  logic [SQUARE_PORTS-1:0][PRODUCT_W-1:0] prod_pp;
  logic                                  integ_read;
  logic [3:0]                            integ_read_chan;
  logic                                  integ_ready;
  logic                                  integ_clear;
  logic [3:0]                            integ_clear_chan;
  logic                                  integ_period;
  logic [INTEG_W-1:0]                    integ_ic;
  logic [INTEG_W-1:0]                    integ_is;
  logic [INTEG_W-1:0]                    integ_ie;
  logic [INTEG_W-1:0]                    integ_ip;
  logic [2*N-1:0]                        prod_hold;
  logic                                  copy_req;
  logic [5:0]                            copy_addr;
  logic [63:0]                           copy_wdata;
  logic                                  copy_hold;
  logic                                  copy_yield;
  logic                                  moment_hold;

  // loop unit side
  logic                                  sample_valid;
  logic                                  sample_epoch;
  logic                                  sample_period;
  logic                                  loop_enable;
  logic [3:0]                            gain_kp;
  logic [3:0]                            gain_ki;
  logic [3:0]                            gain_kc;
  logic [31:0]                           car_if;
  logic [N-1:0]                          chan_enable;
  logic                                  entry_insert;
  logic [3:0]                            entry_chan;
  logic                                  moment_take;
  logic                                  moment_req;
  logic                                  moment_write;
  logic [5:0]                            moment_addr;
  logic [63:0]                           moment_wdata;
  logic                                  moment_count_valid;
  logic                                  moment_m4_valid;
  logic [3:0]                            moment_chan;
  logic                                  obs_req;
  logic [5:0]                            obs_addr;
  logic                                  obs_gnt;
  logic                                  state_req;
  logic                                  state_write;
  logic [5:0]                            state_addr;
  logic [63:0]                           state_wdata;
  logic [63:0]                           state_wmask;
  logic                                  state_gnt;
  logic [63:0]                           state_rdata;
  logic [3:0]                            aid_head_chan;
  logic                                  aid_head_split;
  logic [31:0]                           aid_head_code;
  logic                                  aid_wait;
  logic                                  table_req;
  logic                                  table_write;
  logic [7:0]                            table_addr;
  logic [15:0]                           table_wdata;
  logic                                  table_gnt;
  logic [15:0]                           table_rdata;

  // window ring side
  logic                                  ring_req;
  logic [7:0]                            ring_addr;
  logic                                  ring_gnt;
  logic [63:0]                           ring_rdata;
  logic [7:0]                            ring_wptr;
  logic [7:0]                            ring_rptr;

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 8'd0;

  // release every unit one cycle after the top
  // Each unit has a flop of its own so that its reset net stays within the
  // unit's region. The flops are equal, and synthesis keeps them apart only
  // because the flow keeps every register, so check the netlist after a
  // change to the synthesis settings. The flops hold the units' reset active
  // low, so that synthesis builds each as a reset flop of its register's
  // polarity, which the equivalence checker can pair with the register.
  // A two-state simulation starts the stage at 0 with the units held, so their
  // reset first falls at the second reset pulse, and flops behind clock gates
  // take their reset values only then. Pulse the reset twice in such a bench.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_rst_n <= '0;
    end else begin
      stage_rst_n <= '1;
    end
  end

  // Scan must control every flop, so test mode takes the bank's reset as it arrives.
  assign unit_rst_n = test_mode ? {UNITS{rst_core_n}} : stage_rst_n;

  logic march_seen;

  l2trk_bank_ctl u_ctl (
    .clk              (clk_core),
    .rst_n            (unit_rst_n[CTL_UNIT]),
    .scan_en          (scan_en),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_epoch        (smp_epoch),
    .aid_data         (aid_data),
    .aid_valid        (aid_valid),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_rdata        (cfg_rdata),
    .cfg_rvalid       (cfg_rvalid),
    .obs_data         (obs_data),
    .obs_valid        (obs_valid),
    .bist_en          (bist_en),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_clear       (bist_clear),
    .mem_bist_en      (mem_bist_en),
    .mem_bist_op      (mem_bist_op),
    .mem_bist_addr    (mem_bist_addr),
    .mem_bist_pattern (mem_bist_pattern),
    .mem_bist_clear   (mem_bist_clear),
    .march_seen       (march_seen),
    .proc_valid       (proc_valid),
    .proc_slot        (proc_slot),
    .proc_i           (proc_i),
    .proc_q           (proc_q),
    .proc_period      (proc_period),
    .ctx_write        (ctx_write),
    .ctx_slot         (ctx_slot),
    .ctx_word         (ctx_word),
    .ctx_wdata        (ctx_wdata),
    .rd_slot          (rd_slot),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .sample_valid     (sample_valid),
    .sample_epoch     (sample_epoch),
    .sample_period    (sample_period),
    .loop_enable      (loop_enable),
    .gain_kp          (gain_kp),
    .gain_ki          (gain_ki),
    .gain_kc          (gain_kc),
    .car_if           (car_if),
    .chan_enable      (chan_enable),
    .obs_req          (obs_req),
    .obs_addr         (obs_addr),
    .obs_gnt          (obs_gnt),
    .state_req        (state_req),
    .state_write      (state_write),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .state_wmask      (state_wmask),
    .state_gnt        (state_gnt),
    .state_rdata      (state_rdata),
    .aid_head_chan    (aid_head_chan),
    .aid_head_split   (aid_head_split),
    .aid_head_code    (aid_head_code),
    .aid_wait         (aid_wait),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_gnt        (table_gnt),
    .table_rdata      (table_rdata),
    .ring_req         (ring_req),
    .ring_addr        (ring_addr),
    .ring_gnt         (ring_gnt),
    .ring_rdata       (ring_rdata),
    .ring_wptr        (ring_wptr),
    .ring_rptr        (ring_rptr)
  );

  // correlator lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    l2trk_lane u_lane (
      .clk         (clk_core),
      .rst_n       (unit_rst_n[lane]),
      .scan_en     (scan_en),
      .proc_valid  (proc_valid),
      .proc_slot   (proc_slot),
      .proc_i      (proc_i),
      .proc_q      (proc_q),
      .proc_period (proc_period),
      .ctx_write   (ctx_write[lane]),
      .ctx_slot    (ctx_slot),
      .ctx_word    (ctx_word),
      .ctx_wdata   (ctx_wdata),
      .rate_write  (rate_write[lane]),
      .rate_slot   (rate_slot),
      .rate_car    (rate_car),
      .rate_code   (rate_code),
      .rd_slot     (rd_slot),
      .rd_word     (rd_word),
      .rd_data     (rd_data[lane]),
      .dump_valid  (dump_valid[lane]),
      .dump_slot   (dump_slot[lane]),
      .dump_period (dump_period[lane]),
      .dump_ei     (dump_ei[lane]),
      .dump_eq     (dump_eq[lane]),
      .dump_pi     (dump_pi[lane]),
      .dump_pq     (dump_pq[lane]),
      .dump_li     (dump_li[lane]),
      .dump_lq     (dump_lq[lane])
    );
  end

  l2trk_square u_square (
    .clk           (clk_core),
    .rst_n         (unit_rst_n[SQUARE_UNIT]),
    .scan_en       (scan_en),
    .dump_valid    (dump_valid),
    .dump_slot     (dump_slot),
    .dump_period   (dump_period),
    .dump_ei       (dump_ei),
    .dump_eq       (dump_eq),
    .dump_pi       (dump_pi),
    .dump_pq       (dump_pq),
    .dump_li       (dump_li),
    .dump_lq       (dump_lq),
    .weight_write  (weight_write),
    .weight_chan   (weight_chan),
    .weight_period (weight_period),
    .weight_value  (weight_value),
    .prod_hold     (prod_hold),
    .prod_valid    (prod_valid),
    .prod_chan     (prod_chan),
    .prod_period   (prod_period),
    .prod_cd       (prod_cd),
    .prod_sd       (prod_sd),
    .prod_el       (prod_el),
    .prod_pp       (prod_pp)
  );

  l2trk_integ u_integ (
    .clk           (clk_core),
    .rst_n         (unit_rst_n[INTEG_UNIT]),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_epoch  (sample_epoch),
    .sample_period (sample_period),
    .dump_valid    (dump_valid),
    .dump_slot     (dump_slot),
    .dump_period   (dump_period),
    .prod_valid    (prod_valid),
    .prod_chan     (prod_chan),
    .prod_period   (prod_period),
    .prod_cd       (prod_cd),
    .prod_sd       (prod_sd),
    .prod_el       (prod_el),
    .prod_pp       (prod_pp),
    .prod_hold     (prod_hold),
    .read_valid    (integ_read),
    .read_chan     (integ_read_chan),
    .read_period   (integ_period),
    .read_ready    (integ_ready),
    .read_ic       (integ_ic),
    .read_is       (integ_is),
    .read_ie       (integ_ie),
    .read_ip       (integ_ip),
    .clear         (integ_clear),
    .clear_chan    (integ_clear_chan),
    .clear_period  (integ_period),
    .period        (proc_period),
    .copy_req      (copy_req),
    .copy_addr     (copy_addr),
    .copy_wdata    (copy_wdata),
    .copy_hold     (copy_hold),
    .copy_yield    (copy_yield)
  );

  // hold the ring and the loop unit from the march's first operation to the next core reset
  logic units_stop;

  always_ff @(posedge clk_core or negedge unit_rst_n[CTL_UNIT]) begin
    if (!unit_rst_n[CTL_UNIT]) begin
      march_seen <= 1'b0;
    end else if (mem_bist_en && (mem_bist_op != 2'd0)) begin
      march_seen <= 1'b1;
    end
  end

  // hand the SRAMs to the collars only after the units have drained
  // A stopped unit starts no SRAM access but completes what it has started,
  // and the longest such sequence, a closed set copy, ends 28 cycles into the
  // stop. After bist_en falls the units wait until the collars' functional
  // ports are open again.
  localparam int DRAIN_CYCLES = 32;

  logic [5:0] drain_count;
  logic       collar_en;
  logic [1:0] collar_release;

  always_ff @(posedge clk_core or negedge unit_rst_n[CTL_UNIT]) begin
    if (!unit_rst_n[CTL_UNIT]) begin
      drain_count <= 6'd0;
      collar_release <= 2'b00;
    end else begin
      if (!mem_bist_en) begin
        drain_count <= 6'd0;
      end else if (drain_count != 6'(DRAIN_CYCLES)) begin
        drain_count <= drain_count + 6'd1;
      end
      collar_release <= {collar_release[0], collar_en};
    end
  end

  assign collar_en = mem_bist_en && (drain_count == 6'(DRAIN_CYCLES));
  assign units_stop = mem_bist_en || (|collar_release) || march_seen;

  l2trk_wring u_wring (
    .clk                (clk_core),
    .rst_n              (unit_rst_n[WRING_UNIT]),
    .scan_en            (scan_en),
    .stop               (units_stop),
    .dump_valid         (dump_valid),
    .dump_slot          (dump_slot),
    .dump_period        (dump_period),
    .dump_pi            (dump_pi),
    .dump_pq            (dump_pq),
    .entry_insert       (entry_insert),
    .entry_chan         (entry_chan),
    .state_rdata        (state_rdata),
    .moment_take        (moment_take),
    .moment_hold        (moment_hold),
    .moment_req         (moment_req),
    .moment_write       (moment_write),
    .moment_addr        (moment_addr),
    .moment_wdata       (moment_wdata),
    .moment_count_valid (moment_count_valid),
    .moment_m4_valid    (moment_m4_valid),
    .moment_chan        (moment_chan),
    .ring_req           (ring_req),
    .ring_addr          (ring_addr),
    .ring_gnt           (ring_gnt),
    .ring_rdata         (ring_rdata),
    .ring_wptr          (ring_wptr),
    .ring_rptr          (ring_rptr),
    .bist_en            (collar_en),
    .bist_op            (mem_bist_op),
    .bist_addr          (mem_bist_addr),
    .bist_pattern       (mem_bist_pattern),
    .bist_clear         (mem_bist_clear),
    .bist_fail          (bist_fail[0])
  );

  l2trk_loop u_loop (
    .clk                (clk_core),
    .rst_n              (unit_rst_n[LOOP_UNIT]),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid),
    .sample_epoch       (sample_epoch),
    .sample_period      (sample_period),
    .stop               (units_stop),
    .loop_enable        (loop_enable),
    .gain_kp            (gain_kp),
    .gain_ki            (gain_ki),
    .gain_kc            (gain_kc),
    .car_if             (car_if),
    .chan_enable        (chan_enable),
    .integ_read         (integ_read),
    .integ_read_chan    (integ_read_chan),
    .integ_ready        (integ_ready),
    .integ_clear        (integ_clear),
    .integ_clear_chan   (integ_clear_chan),
    .integ_period       (integ_period),
    .integ_ic           (integ_ic),
    .integ_is           (integ_is),
    .integ_ie           (integ_ie),
    .integ_ip           (integ_ip),
    .copy_req           (copy_req),
    .copy_addr          (copy_addr),
    .copy_wdata         (copy_wdata),
    .copy_hold          (copy_hold),
    .copy_yield         (copy_yield),
    .weight_write       (weight_write),
    .weight_chan        (weight_chan),
    .weight_period      (weight_period),
    .weight_value       (weight_value),
    .rate_write         (rate_write),
    .rate_slot          (rate_slot),
    .rate_car           (rate_car),
    .rate_code          (rate_code),
    .entry_insert       (entry_insert),
    .entry_chan         (entry_chan),
    .moment_take        (moment_take),
    .moment_hold        (moment_hold),
    .moment_req         (moment_req),
    .moment_write       (moment_write),
    .moment_addr        (moment_addr),
    .moment_wdata       (moment_wdata),
    .moment_count_valid (moment_count_valid),
    .moment_m4_valid    (moment_m4_valid),
    .moment_chan        (moment_chan),
    .obs_req            (obs_req),
    .obs_addr           (obs_addr),
    .obs_gnt            (obs_gnt),
    .ctl_req            (state_req),
    .ctl_write          (state_write),
    .ctl_addr           (state_addr),
    .ctl_wdata          (state_wdata),
    .ctl_wmask          (state_wmask),
    .ctl_gnt            (state_gnt),
    .state_rdata        (state_rdata),
    .aid_head_chan      (aid_head_chan),
    .aid_head_split     (aid_head_split),
    .aid_head_code      (aid_head_code),
    .aid_wait           (aid_wait),
    .table_req          (table_req),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_gnt          (table_gnt),
    .table_rdata        (table_rdata),
    .bist_en            (collar_en),
    .bist_op            (mem_bist_op),
    .bist_addr          (mem_bist_addr),
    .bist_pattern       (mem_bist_pattern),
    .bist_clear         (mem_bist_clear),
    .bist_fail_state    (bist_fail[2]),
    .bist_fail_table    (bist_fail[1])
  );

  // start the check once the reset has held for two clock edges
  // The start value keeps the assertion quiet while a simulation runs from a
  // random or unknown state. A reset pulse that a random start of the top's
  // synchronizer shows for less than two edges clears no pipeline, so it
  // does not count.
  // Only the assertion reads these flops, so synthesis drops them.
  logic [1:0] reset_edges = 2'd0;
  logic reset_seen;
  logic bist_en_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end
  assign reset_seen = reset_edges == 2'd2;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    !(&unit_rst_n) |-> !(smp_valid || aid_valid || cfg_write || cfg_read || (bist_en && !bist_en_q)))
    else $error("bank: strobe at a port while the reset stage holds the bank");

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    bist_en |-> !(smp_valid || aid_valid))
    else $error("bank: sample or aiding message while bist_en is high");

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !reset_seen)
    (mem_bist_en && (mem_bist_op != 2'd0)) |-> (collar_en && (collar_release == 2'b11)))
    else $error("bank: BIST operation before the collars are ready");

endmodule
