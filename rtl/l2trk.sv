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

  // synchronized resets
  logic                   core_rst_n;
  logic                   smp_rst_n;
  logic                   ring_rst_n;

  // sample path
  logic                   fifo_empty;
  logic [15:0]            fifo_entry;
  logic                   fifo_pop;
  logic [7:0]             bus_smp_data;
  logic                   bus_smp_valid;
  logic                   bus_smp_epoch;
  logic                   epoch_strobe;
  logic [31:0]            epoch_index;
  logic [7:0]             epoch_drops;
  logic [15:0]            epoch_count;
  logic [15:0]            smp_drops;

  // aiding
  logic [95:0]            aid_bank_data;
  logic [BANKS-1:0]       aid_bank_valid;
  logic                   aid_reject;
  logic [15:0]            aid_rejects;

  // observables and record
  logic                   complete;
  logic                   snap_req;
  logic [5:0]             snap_addr;
  logic                   snap_grant;
  logic [63:0]            snap_carrier;
  logic [63:0]            snap_code;
  logic                   snap_rvalid;
  logic [15:0]            rec_drops;

  // register bus
  logic [11:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [BANKS-1:0]       cfg_write;
  logic [BANKS-1:0]       cfg_read;
  logic                   out_enable;
  logic                   bist_start;
  logic                   pause_write;
  logic [PAUSE_W-1:0]     pause_cycles;

  // BIST
  logic                   bist_stop;
  logic                   bist_running;
  logic                   bist_pause;
  logic                   hold;
  logic                   hold_next;
  logic [PAUSE_W-1:0]     pause_left;
  logic                   bist_top_en;
  logic [BANKS-1:0]       bist_bank_en;
  logic [1:0]             bist_op;
  logic [7:0]             bist_addr;
  logic [1:0]             bist_pattern;
  logic                   bist_clear;
  logic [2:0]             bist_top_fail;
  logic [16:0]            bist_status;

  // bank taps
  logic [BANKS-1:0][7:0]  tap_smp_data;
  logic [BANKS-1:0]       tap_smp_valid;
  logic [BANKS-1:0]       tap_smp_epoch;
  logic [BANKS-1:0][95:0] tap_aid_data;
  logic [BANKS-1:0]       tap_aid_valid;
  logic [BANKS-1:0][11:0] tap_cfg_addr;
  logic [BANKS-1:0][31:0] tap_cfg_wdata;
  logic [BANKS-1:0]       tap_cfg_write;
  logic [BANKS-1:0]       tap_cfg_read;
  logic [BANKS-1:0]       tap_bist_en;
  logic [BANKS-1:0][1:0]  tap_bist_op;
  logic [BANKS-1:0][7:0]  tap_bist_addr;
  logic [BANKS-1:0][1:0]  tap_bist_pattern;
  logic [BANKS-1:0]       tap_bist_clear;

  // bank returns
  logic [BANKS-1:0][31:0] bank_cfg_rdata;
  logic [BANKS-1:0]       bank_cfg_rvalid;
  logic [BANKS-1:0][63:0] bank_obs_data;
  logic [BANKS-1:0]       bank_obs_valid;
  logic [BANKS-1:0][2:0]  bank_bist_fail;

  // synchronize each domain's reset
  l2trk_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  l2trk_rst_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  l2trk_rst_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // hold tracking for the march and for a pause
  assign hold = bist_stop | bist_pause;

  // sample FIFO and fan-out
  l2trk_smp_fifo u_smp_fifo (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_rst_n),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_valid  (smp_valid),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .pop        (fifo_pop),
    .empty      (fifo_empty),
    .entry      (fifo_entry),
    .scan_en    (scan_en)
  );

  l2trk_fanout u_fanout (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .epoch        (epoch),
    .bist_stop    (hold),
    .fifo_empty   (fifo_empty),
    .fifo_entry   (fifo_entry),
    .fifo_pop     (fifo_pop),
    .smp_data     (bus_smp_data),
    .smp_valid    (bus_smp_valid),
    .smp_epoch    (bus_smp_epoch),
    .epoch_strobe (epoch_strobe),
    .epoch_index  (epoch_index),
    .epoch_drops  (epoch_drops),
    .epoch_count  (epoch_count),
    .drop_total   (smp_drops)
  );

  // aiding input
  l2trk_aid u_aid (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .aid_data     (aid_data),
    .aid_valid    (aid_valid),
    .aid_ready    (aid_ready),
    .bank_data    (aid_bank_data),
    .bank_valid   (aid_bank_valid),
    .reject       (aid_reject),
    .reject_count (aid_rejects),
    .hold         (hold),
    .hold_next    (hold_next),
    .scan_en      (scan_en)
  );

  // observables and measurement record
  l2trk_obs u_obs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .obs_data     (bank_obs_data),
    .obs_valid    (bank_obs_valid),
    .complete     (complete),
    .snap_req     (snap_req),
    .snap_addr    (snap_addr),
    .snap_grant   (snap_grant),
    .snap_carrier (snap_carrier),
    .snap_code    (snap_code),
    .snap_rvalid  (snap_rvalid),
    .pause        (bist_pause),
    .bist_en      (bist_top_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .carrier_fail (bist_top_fail[0]),
    .code_fail    (bist_top_fail[1]),
    .scan_en      (scan_en)
  );

  l2trk_meas u_meas (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .epoch_strobe (epoch_strobe),
    .epoch_index  (epoch_index),
    .epoch_drops  (epoch_drops),
    .epoch_count  (epoch_count),
    .aid_reject   (aid_reject),
    .complete     (complete),
    .snap_req     (snap_req),
    .snap_addr    (snap_addr),
    .snap_grant   (snap_grant),
    .snap_carrier (snap_carrier),
    .snap_code    (snap_code),
    .snap_rvalid  (snap_rvalid),
    .out_enable   (out_enable),
    .bist_stop    (bist_stop),
    .pause        (bist_pause),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_ready   (meas_ready),
    .rec_drops    (rec_drops),
    .bist_en      (bist_top_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_top_fail[2]),
    .scan_en      (scan_en)
  );

  // register ring node
  l2trk_ring u_ring (
    .clk_ring     (clk_ring),
    .rst_ring_n   (ring_rst_n),
    .ring_rx_data (ring_rx_data),
    .ring_rx_sof  (ring_rx_sof),
    .ring_tx_data (ring_tx_data),
    .ring_tx_sof  (ring_tx_sof),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_write    (cfg_write),
    .cfg_read     (cfg_read),
    .cfg_rdata    (bank_cfg_rdata),
    .cfg_rvalid   (bank_cfg_rvalid),
    .out_enable   (out_enable),
    .bist_start   (bist_start),
    .bist_status  (bist_status),
    .pause_write  (pause_write),
    .pause_cycles (pause_cycles),
    .pause_left   (pause_left),
    .smp_drops    (smp_drops),
    .rec_drops    (rec_drops),
    .aid_rejects  (aid_rejects),
    .epoch_count  (epoch_count),
    .scan_en      (scan_en)
  );

  // memory BIST
  l2trk_bist u_bist (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .start        (bist_start),
    .pause_write  (pause_write),
    .pause_cycles (pause_cycles),
    .pause_left   (pause_left),
    .stop         (bist_stop),
    .running      (bist_running),
    .pause        (bist_pause),
    .hold_next    (hold_next),
    .top_en       (bist_top_en),
    .bank_en      (bist_bank_en),
    .op           (bist_op),
    .addr         (bist_addr),
    .pattern      (bist_pattern),
    .clear        (bist_clear),
    .top_fail     (bist_top_fail),
    .bank_fail    (bank_bist_fail),
    .status       (bist_status)
  );

  // start the checks one cycle after the first reset
  // The start values keep the assertions quiet while a simulation runs from a
  // random or unknown state. Only the assertions read these flags, so
  // synthesis drops them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      checks_on <= reset_seen;
    end
  end

  // register every broadcast at each bank's tap
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tap
    logic        aid_clk;
    logic        cfg_clk;
    logic        bist_clk;
    logic [95:0] aid_word;
    logic [11:0] cfg_addr_word;
    logic [31:0] cfg_wdata_word;
    logic [7:0]  smp_word;

    // samples
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tap_smp_valid[bank] <= 1'b0;
        tap_smp_epoch[bank] <= 1'b0;
      end else begin
        tap_smp_valid[bank] <= bus_smp_valid;
        tap_smp_epoch[bank] <= bus_smp_epoch;
      end
    end

    always_ff @(posedge clk_core) begin
      smp_word <= bus_smp_data;
    end

    assign tap_smp_data[bank] = smp_word;

    // aiding, gated while no message comes for this bank
    l2trk_clkgate u_aid_gate (
      .clk     (clk_core),
      .enable  (aid_bank_valid[bank]),
      .scan_en (scan_en),
      .gclk    (aid_clk)
    );

    always_ff @(posedge aid_clk) begin
      aid_word <= aid_bank_data;
    end

    assign tap_aid_data[bank] = aid_word;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tap_aid_valid[bank] <= 1'b0;
      end else begin
        tap_aid_valid[bank] <= aid_bank_valid[bank];
      end
    end

    // register requests, gated while none comes for this bank
    l2trk_clkgate u_cfg_gate (
      .clk     (clk_core),
      .enable  (cfg_write[bank] | cfg_read[bank]),
      .scan_en (scan_en),
      .gclk    (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      cfg_addr_word <= cfg_addr;
      cfg_wdata_word <= cfg_wdata;
    end

    assign tap_cfg_addr[bank] = cfg_addr_word;
    assign tap_cfg_wdata[bank] = cfg_wdata_word;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tap_cfg_write[bank] <= 1'b0;
        tap_cfg_read[bank] <= 1'b0;
      end else begin
        tap_cfg_write[bank] <= cfg_write[bank];
        tap_cfg_read[bank] <= cfg_read[bank];
      end
    end

    // BIST broadcast, gated outside a march or pause and open during reset,
    // so that a reset that is low from the start still clears the taps
    l2trk_clkgate u_bist_gate (
      .clk     (clk_core),
      .enable  (bist_running || bist_pause || !core_rst_n),
      .scan_en (scan_en),
      .gclk    (bist_clk)
    );

    always_ff @(posedge bist_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tap_bist_en[bank] <= 1'b0;
        tap_bist_op[bank] <= '0;
        tap_bist_addr[bank] <= '0;
        tap_bist_pattern[bank] <= '0;
        tap_bist_clear[bank] <= 1'b0;
      end else begin
        tap_bist_en[bank] <= bist_bank_en[bank];
        tap_bist_op[bank] <= bist_op;
        tap_bist_addr[bank] <= bist_addr;
        tap_bist_pattern[bank] <= bist_pattern;
        tap_bist_clear[bank] <= bist_clear;
      end
    end

    // check that no sample or aiding message reaches a bank under BIST
    always_ff @(posedge clk_core) begin
      if (checks_on && tap_bist_en[bank]) begin
        assert (!tap_smp_valid[bank] && !tap_aid_valid[bank]) else $error("sample or aiding message to a bank with bist_en high");
      end
    end
  end

  // banks
  l2trk_bank u_bank0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .smp_data     (tap_smp_data[0]),
    .smp_valid    (tap_smp_valid[0]),
    .smp_epoch    (tap_smp_epoch[0]),
    .aid_data     (tap_aid_data[0]),
    .aid_valid    (tap_aid_valid[0]),
    .cfg_addr     (tap_cfg_addr[0]),
    .cfg_wdata    (tap_cfg_wdata[0]),
    .cfg_write    (tap_cfg_write[0]),
    .cfg_read     (tap_cfg_read[0]),
    .cfg_rdata    (bank_cfg_rdata[0]),
    .cfg_rvalid   (bank_cfg_rvalid[0]),
    .obs_data     (bank_obs_data[0]),
    .obs_valid    (bank_obs_valid[0]),
    .bist_en      (tap_bist_en[0]),
    .bist_op      (tap_bist_op[0]),
    .bist_addr    (tap_bist_addr[0]),
    .bist_pattern (tap_bist_pattern[0]),
    .bist_clear   (tap_bist_clear[0]),
    .bist_fail    (bank_bist_fail[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  l2trk_bank u_bank1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .smp_data     (tap_smp_data[1]),
    .smp_valid    (tap_smp_valid[1]),
    .smp_epoch    (tap_smp_epoch[1]),
    .aid_data     (tap_aid_data[1]),
    .aid_valid    (tap_aid_valid[1]),
    .cfg_addr     (tap_cfg_addr[1]),
    .cfg_wdata    (tap_cfg_wdata[1]),
    .cfg_write    (tap_cfg_write[1]),
    .cfg_read     (tap_cfg_read[1]),
    .cfg_rdata    (bank_cfg_rdata[1]),
    .cfg_rvalid   (bank_cfg_rvalid[1]),
    .obs_data     (bank_obs_data[1]),
    .obs_valid    (bank_obs_valid[1]),
    .bist_en      (tap_bist_en[1]),
    .bist_op      (tap_bist_op[1]),
    .bist_addr    (tap_bist_addr[1]),
    .bist_pattern (tap_bist_pattern[1]),
    .bist_clear   (tap_bist_clear[1]),
    .bist_fail    (bank_bist_fail[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  l2trk_bank u_bank2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .smp_data     (tap_smp_data[2]),
    .smp_valid    (tap_smp_valid[2]),
    .smp_epoch    (tap_smp_epoch[2]),
    .aid_data     (tap_aid_data[2]),
    .aid_valid    (tap_aid_valid[2]),
    .cfg_addr     (tap_cfg_addr[2]),
    .cfg_wdata    (tap_cfg_wdata[2]),
    .cfg_write    (tap_cfg_write[2]),
    .cfg_read     (tap_cfg_read[2]),
    .cfg_rdata    (bank_cfg_rdata[2]),
    .cfg_rvalid   (bank_cfg_rvalid[2]),
    .obs_data     (bank_obs_data[2]),
    .obs_valid    (bank_obs_valid[2]),
    .bist_en      (tap_bist_en[2]),
    .bist_op      (tap_bist_op[2]),
    .bist_addr    (tap_bist_addr[2]),
    .bist_pattern (tap_bist_pattern[2]),
    .bist_clear   (tap_bist_clear[2]),
    .bist_fail    (bank_bist_fail[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  l2trk_bank u_bank3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .smp_data     (tap_smp_data[3]),
    .smp_valid    (tap_smp_valid[3]),
    .smp_epoch    (tap_smp_epoch[3]),
    .aid_data     (tap_aid_data[3]),
    .aid_valid    (tap_aid_valid[3]),
    .cfg_addr     (tap_cfg_addr[3]),
    .cfg_wdata    (tap_cfg_wdata[3]),
    .cfg_write    (tap_cfg_write[3]),
    .cfg_read     (tap_cfg_read[3]),
    .cfg_rdata    (bank_cfg_rdata[3]),
    .cfg_rvalid   (bank_cfg_rvalid[3]),
    .obs_data     (bank_obs_data[3]),
    .obs_valid    (bank_obs_valid[3]),
    .bist_en      (tap_bist_en[3]),
    .bist_op      (tap_bist_op[3]),
    .bist_addr    (tap_bist_addr[3]),
    .bist_pattern (tap_bist_pattern[3]),
    .bist_clear   (tap_bist_clear[3]),
    .bist_fail    (bank_bist_fail[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  // top chains are stitched after placement
  assign scan_out[7:0] = 8'd0;

endmodule
