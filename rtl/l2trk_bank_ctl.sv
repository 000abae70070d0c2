// Bank controller

module l2trk_bank_ctl
  import l2trk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // bank pins
  input  logic [7:0]                  smp_data,
  input  logic                        smp_valid,
  input  logic                        smp_epoch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]                 aid_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        aid_valid,
  input  logic [11:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  input  logic                        cfg_write,
  input  logic                        cfg_read,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_rvalid,
  output logic [63:0]                 obs_data,
  output logic                        obs_valid,
  input  logic                        bist_en,
  input  logic [1:0]                  bist_op,
  input  logic [7:0]                  bist_addr,
  input  logic [1:0]                  bist_pattern,
  input  logic                        bist_clear,
  input  logic                        march_seen,

  // BIST broadcast to the SRAM collars
  output logic                        mem_bist_en,
  output logic [1:0]                  mem_bist_op,
  output logic [7:0]                  mem_bist_addr,
  output logic [1:0]                  mem_bist_pattern,
  output logic                        mem_bist_clear,

  // lanes
  output logic                        proc_valid,
  output logic [1:0]                  proc_slot,
  output logic [3:0]                  proc_i,
  output logic [3:0]                  proc_q,
  output logic                        proc_period,
  output logic [LANES-1:0]            ctx_write,
  output logic [1:0]                  ctx_slot,
  output logic [3:0]                  ctx_word,
  output logic [31:0]                 ctx_wdata,
  output logic [1:0]                  rd_slot,
  output logic [3:0]                  rd_word,
  input  logic [LANES-1:0][31:0]      rd_data,

  // loop unit
  output logic                        sample_valid,
  output logic                        sample_epoch,
  output logic                        sample_period,
  output logic                        loop_enable,
  output logic [3:0]                  gain_kp,
  output logic [3:0]                  gain_ki,
  output logic [3:0]                  gain_kc,
  output logic [31:0]                 car_if,
  output logic [BANK_CHANNELS-1:0]    chan_enable,
  output logic                        obs_req,
  output logic [5:0]                  obs_addr,
  input  logic                        obs_gnt,
  output logic                        state_req,
  output logic                        state_write,
  output logic [5:0]                  state_addr,
  output logic [63:0]                 state_wdata,
  output logic [63:0]                 state_wmask,
  input  logic                        state_gnt,
  input  logic [63:0]                 state_rdata,
  output logic [3:0]                  aid_head_chan,
  output logic                        aid_head_split,
  output logic [31:0]                 aid_head_code,
  input  logic                        aid_wait,
  output logic                        table_req,
  output logic                        table_write,
  output logic [7:0]                  table_addr,
  output logic [15:0]                 table_wdata,
  input  logic                        table_gnt,
  input  logic [15:0]                 table_rdata,

  // window ring
  output logic                        ring_req,
  output logic [7:0]                  ring_addr,
  input  logic                        ring_gnt,
  input  logic [63:0]                 ring_rdata,
  input  logic [7:0]                  ring_wptr,
  input  logic [7:0]                  ring_rptr
);

  localparam int N = BANK_CHANNELS;
  // At four lanes and more the moment unit leaves the loop state free too
  // rarely during a full-bank burst for aiding at its highest rate.
  localparam int AID_DEPTH = (LANES >= 4) ? 6 : 3;
  localparam int AID_PTR_W = $clog2(AID_DEPTH);
  localparam int AID_COUNT_W = $clog2(AID_DEPTH + 1);
  localparam logic [25:0] CODE_PERIOD = 26'd30690000;
  // At two lanes the observables are sent in less than one ring frame, so
  // only one held write can reach the bank in the window without a stop.
  localparam int HOLD_ENTRIES = (LANES == 2) ? 1 : 2;
  localparam int WINDOW_FRAME = 186;

  typedef enum logic [3:0] {
    C_IDLE,
    C_CTX_READ,
    C_CTX_WRITE,
    C_HOLD,
    C_STATE,
    C_TABLE,
    C_RING,
    C_WAIT,
    C_DATA
  } cfg_state_t;

  typedef enum logic [1:0] {
    D_STATE,
    D_TABLE,
    D_RING
  } cfg_source_t;

  typedef enum logic [3:0] {
    O_IDLE,
    O_START,
    O_CAR_RATE,
    O_CAR_PHASE,
    O_CAR_CYCLES,
    O_CAR_SUB_LOW,
    O_CAR_SUB_HIGH,
    O_CAR_OUT,
    O_CODE_RATE,
    O_CODE_PHASE,
    O_CODE_HALF,
    O_CODE_CHIP,
    O_CODE_SUB_LOW,
    O_CODE_SUB_HIGH,
    O_CODE_WRAP,
    O_CODE_OUT
  } obs_state_t;

  // map a local channel to its lane and slot
  function automatic logic [2:0] chan_lane(input logic [3:0] chan);
    return 3'(chan / 4'd3);
  endfunction

  function automatic logic [1:0] chan_slot(input logic [3:0] chan);
    return 2'(chan % 4'd3);
  endfunction

  // port registers
  logic                 smp_valid_q;
  logic                 smp_epoch_q;
  logic [7:0]           smp_data_q;
  logic                 aid_valid_q;
  logic [5:0]           aid_chan_q;
  logic [1:0]           aid_type_q;
  logic [63:0]          aid_word_q;
  logic                 cfg_write_q;
  logic                 cfg_read_q;
  logic                 cfg_is_write;
  logic [11:0]          cfg_addr_q;
  logic [31:0]          cfg_wdata_q;

  logic                 clk_sample;
  logic                 clk_aid;
  logic                 clk_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      aid_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_read_q <= 1'b0;
      mem_bist_en <= 1'b0;
      mem_bist_op <= 2'd0;
      mem_bist_addr <= 8'd0;
      mem_bist_pattern <= 2'd0;
      mem_bist_clear <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      aid_valid_q <= aid_valid;
      cfg_write_q <= cfg_write;
      cfg_read_q <= cfg_read;
      mem_bist_en <= bist_en;
      mem_bist_op <= bist_op;
      mem_bist_addr <= bist_addr;
      mem_bist_pattern <= bist_pattern;
      mem_bist_clear <= bist_clear;
    end
  end

  // load the sample, aiding and request words on their strobes
  l2trk_clkgate u_sample_gate (
    .clk     (clk),
    .enable  (smp_valid),
    .scan_en (scan_en),
    .gclk    (clk_sample)
  );

  l2trk_clkgate u_aid_gate (
    .clk     (clk),
    .enable  (aid_valid),
    .scan_en (scan_en),
    .gclk    (clk_aid)
  );

  l2trk_clkgate u_request_gate (
    .clk     (clk),
    .enable  (cfg_write | cfg_read),
    .scan_en (scan_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      smp_epoch_q <= 1'b0;
      smp_data_q <= 8'd0;
    end else begin
      smp_epoch_q <= smp_epoch;
      smp_data_q <= smp_data;
    end
  end

  always_ff @(posedge clk_aid or negedge rst_n) begin
    if (!rst_n) begin
      aid_chan_q <= 6'd0;
      aid_type_q <= 2'd0;
      aid_word_q <= 64'd0;
    end else begin
      aid_chan_q <= aid_data[95:90];
      aid_type_q <= aid_data[89:88];
      aid_word_q <= aid_data[63:0];
    end
  end

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      cfg_is_write <= 1'b0;
      cfg_addr_q <= 12'd0;
      cfg_wdata_q <= 32'd0;
    end else begin
      cfg_is_write <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // present each sample to slots 0, 1 and 2 in three cycles
  logic slot1_q;
  logic slot2_q;
  logic period_q;
  logic epoch_now;
  logic stop;

  assign epoch_now = smp_valid_q & smp_epoch_q;
  assign stop = mem_bist_en || march_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_q <= 1'b0;
      slot2_q <= 1'b0;
      period_q <= 1'b0;
    end else begin
      slot1_q <= smp_valid_q;
      slot2_q <= slot1_q;
      if (slot2_q && smp_epoch_q) begin
        period_q <= ~period_q;
      end
    end
  end

  assign proc_valid = smp_valid_q | slot1_q | slot2_q;
  assign proc_slot = {slot2_q, slot1_q};
  assign proc_i = smp_data_q[7:4];
  assign proc_q = smp_data_q[3:0];
  assign proc_period = period_q;
  assign sample_valid = smp_valid_q;
  assign sample_epoch = smp_epoch_q;
  assign sample_period = period_q;

  // bank registers
  logic [31:0]  samples_received;
  logic [15:0]  window_rejects;
  logic [31:0]  car_if_q;
  logic [3:0]   kp_q;
  logic [3:0]   ki_q;
  logic [3:0]   kc_q;
  logic         loop_enable_q;
  logic [N-1:0] enable_mirror;

  assign loop_enable = loop_enable_q;
  assign gain_kp = kp_q;
  assign gain_ki = ki_q;
  assign gain_kc = kc_q;
  assign car_if = car_if_q;
  assign chan_enable = enable_mirror;

  // aiding: window messages go to the lane at once, rates wait for the loop state
  logic             aid_window;
  logic             aid_window_ok;
  logic             aid_window_reject;
  logic             aid_rates;
  logic             aid_held;
  // The entries are packed so that each stays a register behind its own
  // gate, where an unpacked array with several write clocks reads as a memory.
  logic [AID_DEPTH-1:0][3:0]  aid_fifo_chan;
  logic [AID_DEPTH-1:0][63:0] aid_fifo_word;
  logic [AID_PTR_W-1:0]   aid_fifo_head;
  logic [AID_PTR_W-1:0]   aid_fifo_tail;
  logic [AID_COUNT_W-1:0] aid_fifo_count;
  logic             aid_fifo_push;
  logic             aid_half;
  logic             aid_req;

  assign aid_window = aid_valid_q && (aid_type_q == 2'd1) && (aid_chan_q < 6'(N));
  assign aid_window_ok = aid_window && (aid_word_q[13:8] >= 6'(MIN_WINDOW_CHIPS));
  assign aid_window_reject = aid_window && !aid_window_ok;
  assign aid_rates = aid_valid_q && (aid_type_q == 2'd0) && (aid_chan_q < 6'(N));

  // The port register keeps a rates message until the FIFO has room, so four can wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_held <= 1'b0;
    end else if (aid_rates) begin
      aid_held <= 1'b1;
    end else if (aid_fifo_push) begin
      aid_held <= 1'b0;
    end
  end

  assign aid_fifo_push = aid_held && (aid_fifo_count != AID_COUNT_W'(AID_DEPTH));
  assign aid_req = (aid_fifo_count != '0);
  // The loop unit holds a message back while it reads the message's channel.
  logic aid_send;
  logic aid_grant;
  assign aid_send = aid_req && !aid_wait;
  assign aid_grant = state_gnt && aid_send && (cstate != C_STATE);
  assign aid_head_chan = aid_fifo_chan[aid_fifo_head];
  assign aid_head_split = aid_half;
  assign aid_head_code = aid_fifo_word[aid_fifo_head][31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aid_fifo_head <= '0;
      aid_fifo_tail <= '0;
      aid_fifo_count <= '0;
      aid_half <= 1'b0;
    end else begin
      if (aid_fifo_push) begin
        aid_fifo_tail <= (aid_fifo_tail == AID_PTR_W'(AID_DEPTH - 1)) ? '0 : aid_fifo_tail + 1'b1;
      end
      if (aid_grant) begin
        aid_half <= ~aid_half;
        if (aid_half) begin
          aid_fifo_head <= (aid_fifo_head == AID_PTR_W'(AID_DEPTH - 1)) ? '0 : aid_fifo_head + 1'b1;
        end
      end
      aid_fifo_count <= aid_fifo_count + AID_COUNT_W'(aid_fifo_push) - AID_COUNT_W'(aid_grant && aid_half);
    end
  end

  // clock each FIFO entry only when it is written
  for (genvar entry = 0; entry < AID_DEPTH; entry++) begin : g_aid_entry
    logic clk_entry;

    l2trk_clkgate u_entry_gate (
      .clk     (clk),
      .enable  (aid_fifo_push & (aid_fifo_tail == AID_PTR_W'(entry))),
      .scan_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      aid_fifo_chan[entry] <= aid_chan_q[3:0];
      aid_fifo_word[entry] <= aid_word_q;
    end
  end

  // observable engine state, used by the hold and the read port
  obs_state_t   ostate;
  logic         obs_active;
  logic [3:0]   obs_chan;
  logic         obs_window;
  logic         obs_rd_use;
  logic [3:0]   obs_rd_word;

  assign obs_window = obs_active | epoch_now;

  // register request sequencing
  cfg_state_t   cstate;
  cfg_source_t  csource;
  logic         cfg_request;
  logic [3:0]   cfg_chan;
  logic [3:0]   cfg_word;
  logic         cfg_ctx;
  logic         cfg_held;
  logic         cfg_sram;
  logic         ctx_cfg_sel;
  logic         ctx_hold_sel;
  logic         ctx_aid_sel;
  logic [HOLD_ENTRIES-1:0]        hold_valid;
  logic [HOLD_ENTRIES-1:0][3:0]   hold_chan;
  logic [HOLD_ENTRIES-1:0][3:0]   hold_word;
  logic [HOLD_ENTRIES-1:0][31:0]  hold_data;
  logic [HOLD_ENTRIES-1:0]        hold_ready;
  logic              hold_old;
  logic              hold_pick;
  logic              hold_slot;
  logic              hold_full;
  logic              hold_release;
  logic [4:0]   cfg_age;
  logic         cfg_busy;

  assign cfg_request = cfg_write_q | cfg_read_q;
  assign cfg_chan = cfg_addr_q[7:4];
  assign cfg_word = cfg_addr_q[3:0];
  assign cfg_ctx = (cfg_addr_q[11:8] == 4'h0) && (cfg_chan < 4'(N)) && (cfg_word < 4'd10);
  assign cfg_held = obs_window && (cfg_chan >= obs_chan);
  assign cfg_sram = (cfg_addr_q[11:8] == 4'h1) || (cfg_addr_q[11:7] == 5'b00100)
                    || (cfg_addr_q[11:9] == 3'b010);

  // Writes to a channel's context wait from the epoch sample until its words
  // are sent. The hold has an entry for every held write that can reach the
  // bank while its observables are sent, so each is accepted at once. An
  // entry is applied once its channel's words are sent, the older first when
  // both are ready; two writes to one channel are therefore applied in their
  // order, and a later write to a channel that is no longer held finds no
  // entry for it.
  for (genvar entry = 0; entry < HOLD_ENTRIES; entry++) begin : g_hold_ready
    assign hold_ready[entry] = hold_valid[entry] && !(obs_window && (hold_chan[entry] >= obs_chan));
  end
  assign hold_release = |hold_ready;
  assign hold_full = &hold_valid;

  if (HOLD_ENTRIES == 1) begin : g_hold_one
    assign hold_pick = 1'b0;
    assign hold_slot = 1'b0;
  end else begin : g_hold_two
    assign hold_pick = hold_ready[hold_old] ? hold_old : !hold_old;
    // a free entry, or the one applied in this cycle
    assign hold_slot = !hold_valid[0] ? 1'b0 : (!hold_valid[1] ? 1'b1 : hold_pick);
  end

  // context write port: aiding first, then a released hold, then the register write
  assign ctx_aid_sel = aid_window_ok;
  assign ctx_hold_sel = !ctx_aid_sel && hold_release;
  assign ctx_cfg_sel = !ctx_aid_sel && !ctx_hold_sel && (cstate == C_CTX_WRITE);

  logic [3:0] ctx_chan;

  always_comb begin
    if (ctx_aid_sel) begin
      ctx_chan = aid_chan_q[3:0];
      ctx_word = 4'd13;
      ctx_wdata = aid_word_q[31:0];
    end else if (ctx_hold_sel) begin
      ctx_chan = hold_chan[hold_pick];
      ctx_word = hold_word[hold_pick];
      ctx_wdata = hold_data[hold_pick];
    end else begin
      ctx_chan = cfg_chan;
      ctx_word = cfg_word;
      ctx_wdata = cfg_wdata_q;
    end
  end

  assign ctx_slot = chan_slot(ctx_chan);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ctx_write[lane] = (ctx_aid_sel || ctx_hold_sel || ctx_cfg_sel) && (chan_lane(ctx_chan) == 3'(lane));
    end
  end

  // context read port: the observable engine first
  logic [3:0]  rd_chan;
  logic [31:0] rd_value;

  assign rd_chan = obs_rd_use ? obs_chan : cfg_chan;
  assign rd_slot = chan_slot(rd_chan);
  assign rd_word = obs_rd_use ? obs_rd_word : cfg_word;

  always_comb begin
    rd_value = rd_data[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (chan_lane(rd_chan) == 3'(lane)) begin
        rd_value = rd_data[lane];
      end
    end
  end

  // loop state: register access before aiding
  // A register request waits for the loop state at most once per ring frame,
  // while aiding queues its messages, so the request goes first to keep its
  // answer within 24 cycles during a full-bank burst.
  assign state_req = aid_send || (cstate == C_STATE);
  assign state_write = (cstate == C_STATE) ? cfg_is_write : aid_req;

  always_comb begin
    if (aid_send && (cstate != C_STATE)) begin
      state_addr = {aid_fifo_chan[aid_fifo_head], 1'b0, aid_half};
      state_wdata = aid_half ? {31'd0, 1'b1, aid_fifo_word[aid_fifo_head][31:0]}
                             : {32'd0, aid_fifo_word[aid_fifo_head][63:32]};
      state_wmask = aid_half ? {31'd0, 33'h1FFFFFFFF} : {32'd0, 32'hFFFFFFFF};
    end else begin
      state_addr = cfg_addr_q[6:1];
      state_wdata = {cfg_wdata_q, cfg_wdata_q};
      state_wmask = cfg_addr_q[0] ? {32'hFFFFFFFF, 32'd0} : {32'd0, 32'hFFFFFFFF};
    end
  end

  assign table_req = (cstate == C_TABLE);
  assign table_write = cfg_is_write;
  assign table_addr = cfg_addr_q[7:0];
  assign table_wdata = cfg_wdata_q[15:0];
  assign ring_req = (cstate == C_RING);
  assign ring_addr = cfg_addr_q[8:1];

  // read data of the bank registers
  logic [31:0] reg_value;

  always_comb begin
    case (cfg_addr_q)
      12'h600: reg_value = {16'd0, kc_q, ki_q, kp_q, 3'd0, loop_enable_q};
      12'h601: reg_value = car_if_q;
      12'h602: reg_value = {16'd0, ring_rptr, ring_wptr};
      12'h603: reg_value = {16'd0, window_rejects};
      12'h604: reg_value = samples_received;
      default: reg_value = 32'd0;
    endcase
  end

  logic       state_granted;
  logic       table_granted;
  logic       ring_granted;
  logic [63:0] sram_word;

  assign state_granted = (cstate == C_STATE) && state_gnt;
  assign table_granted = (cstate == C_TABLE) && table_gnt;
  assign ring_granted = (cstate == C_RING) && ring_gnt;

  always_comb begin
    case (csource)
      D_TABLE: sram_word = {48'd0, table_rdata};
      D_RING:  sram_word = ring_rdata;
      default: sram_word = state_rdata;
    endcase
  end

  // register writes and read data, each group behind its own clock gate
  logic        hold_take;
  logic        loop_ctrl_write;
  logic        car_if_write;
  logic        rdata_load;
  logic [HOLD_ENTRIES-1:0] clk_hold;
  logic        clk_loop_ctrl;
  logic        clk_car_if;
  logic        clk_rdata;

  assign hold_take = (cstate == C_HOLD) && (!hold_full || ctx_hold_sel);
  assign loop_ctrl_write = (cstate == C_IDLE) && cfg_write_q && !cfg_read_q && (cfg_addr_q == 12'h600);
  assign car_if_write = (cstate == C_IDLE) && cfg_write_q && !cfg_read_q && (cfg_addr_q == 12'h601);
  assign rdata_load = ((cstate == C_IDLE) && cfg_request) || ((cstate == C_CTX_READ) && !obs_rd_use)
                      || (cstate == C_DATA);

  for (genvar entry = 0; entry < HOLD_ENTRIES; entry++) begin : g_hold_gate
    l2trk_clkgate u_hold_gate (
      .clk     (clk),
      .enable  (hold_take & (hold_slot == 1'(entry))),
      .scan_en (scan_en),
      .gclk    (clk_hold[entry])
    );
  end

  l2trk_clkgate u_loop_ctrl_gate (
    .clk     (clk),
    .enable  (loop_ctrl_write),
    .scan_en (scan_en),
    .gclk    (clk_loop_ctrl)
  );

  l2trk_clkgate u_car_if_gate (
    .clk     (clk),
    .enable  (car_if_write),
    .scan_en (scan_en),
    .gclk    (clk_car_if)
  );

  l2trk_clkgate u_rdata_gate (
    .clk     (clk),
    .enable  (rdata_load),
    .scan_en (scan_en),
    .gclk    (clk_rdata)
  );

  for (genvar entry = 0; entry < HOLD_ENTRIES; entry++) begin : g_hold_entry
    always_ff @(posedge clk_hold[entry] or negedge rst_n) begin
      if (!rst_n) begin
        hold_chan[entry] <= 4'd0;
        hold_word[entry] <= 4'd0;
        hold_data[entry] <= 32'd0;
      end else begin
        hold_chan[entry] <= cfg_chan;
        hold_word[entry] <= cfg_word;
        hold_data[entry] <= cfg_wdata_q;
      end
    end
  end

  always_ff @(posedge clk_loop_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable_q <= 1'b1;
      kp_q <= 4'd0;
      ki_q <= 4'd0;
      kc_q <= 4'd0;
    end else begin
      loop_enable_q <= cfg_wdata_q[0];
      kp_q <= cfg_wdata_q[7:4];
      ki_q <= cfg_wdata_q[11:8];
      kc_q <= cfg_wdata_q[15:12];
    end
  end

  always_ff @(posedge clk_car_if or negedge rst_n) begin
    if (!rst_n) begin
      car_if_q <= 32'd0;
    end else begin
      car_if_q <= cfg_wdata_q;
    end
  end

  // A request clears the read data, and a register read loads its value
  // directly, since reg_value is 0 at every address outside 0x600 to 0x604.
  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (cstate == C_CTX_READ) begin
      cfg_rdata <= rd_value;
    end else if (cstate == C_DATA) begin
      if (csource == D_TABLE) begin
        cfg_rdata <= {16'd0, sram_word[15:0]};
      end else if (cfg_addr_q[0]) begin
        cfg_rdata <= sram_word[63:32];
      end else begin
        cfg_rdata <= sram_word[31:0];
      end
    end else if (cfg_read_q) begin
      cfg_rdata <= reg_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate <= C_IDLE;
      csource <= D_STATE;
      cfg_rvalid <= 1'b0;
      hold_valid <= '0;
      hold_old <= 1'b0;
    end else begin
      cfg_rvalid <= 1'b0;
      if (ctx_hold_sel) begin
        hold_valid[hold_pick] <= 1'b0;
      end

      case (cstate)
        C_IDLE: begin
          if (cfg_request) begin
            if (cfg_ctx) begin
              if (cfg_read_q) begin
                cstate <= C_CTX_READ;
              end else if (cfg_held) begin
                cstate <= C_HOLD;
              end else begin
                cstate <= C_CTX_WRITE;
              end
            end else if (cfg_sram && stop) begin
              cfg_rvalid <= 1'b1;
            end else if (cfg_addr_q[11:8] == 4'h1) begin
              cstate <= C_TABLE;
            end else if (cfg_addr_q[11:7] == 5'b00100) begin
              cstate <= C_STATE;
            end else if ((cfg_addr_q[11:9] == 3'b010) && cfg_read_q) begin
              cstate <= C_RING;
            end else begin
              cfg_rvalid <= 1'b1;
            end
          end
        end

        C_CTX_READ: begin
          if (!obs_rd_use) begin
            cfg_rvalid <= 1'b1;
            cstate <= C_IDLE;
          end
        end

        C_CTX_WRITE: begin
          if (ctx_cfg_sel) begin
            cfg_rvalid <= 1'b1;
            cstate <= C_IDLE;
          end
        end

        // take the write into a free entry of the hold; the other entry, if
        // it is valid, is then the older
        C_HOLD: begin
          if (hold_take) begin
            hold_valid[hold_slot] <= 1'b1;
            hold_old <= !hold_slot;
            cfg_rvalid <= 1'b1;
            cstate <= C_IDLE;
          end
        end

        C_STATE: begin
          csource <= D_STATE;
          if (stop) begin
            cfg_rvalid <= 1'b1;
            cstate <= C_IDLE;
          end else if (state_granted) begin
            if (cfg_is_write) begin
              cfg_rvalid <= 1'b1;
              cstate <= C_IDLE;
            end else begin
              cstate <= C_WAIT;
            end
          end
        end

        C_TABLE: begin
          csource <= D_TABLE;
          if (stop) begin
            cfg_rvalid <= 1'b1;
            cstate <= C_IDLE;
          end else if (table_granted) begin
            if (cfg_is_write) begin
              cfg_rvalid <= 1'b1;
              cstate <= C_IDLE;
            end else begin
              cstate <= C_WAIT;
            end
          end
        end

        C_RING: begin
          csource <= D_RING;
          if (stop) begin
            cfg_rvalid <= 1'b1;
            cstate <= C_IDLE;
          end else if (ring_granted) begin
            cstate <= C_WAIT;
          end
        end

        C_WAIT: begin
          cstate <= C_DATA;
        end

        C_DATA: begin
          cfg_rvalid <= 1'b1;
          cstate <= C_IDLE;
        end

        default: begin
          cstate <= C_IDLE;
        end
      endcase
    end
  end

  // enable mirror for the loop unit and the carrier word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_mirror <= '1;
    end else begin
      for (int chan = 0; chan < N; chan++) begin
        if ((|ctx_write) && (ctx_word == 4'd5) && (ctx_chan == 4'(chan))) begin
          enable_mirror[chan] <= ctx_wdata[31];
        end
      end
    end
  end

  // counters, clocked only when they count
  logic clk_samples;
  logic clk_rejects;

  l2trk_clkgate u_samples_gate (
    .clk     (clk),
    .enable  (smp_valid_q),
    .scan_en (scan_en),
    .gclk    (clk_samples)
  );

  l2trk_clkgate u_rejects_gate (
    .clk     (clk),
    .enable  (aid_window_reject & (window_rejects != 16'hFFFF)),
    .scan_en (scan_en),
    .gclk    (clk_rejects)
  );

  always_ff @(posedge clk_samples or negedge rst_n) begin
    if (!rst_n) begin
      samples_received <= 32'd0;
    end else begin
      samples_received <= samples_received + 32'd1;
    end
  end

  always_ff @(posedge clk_rejects or negedge rst_n) begin
    if (!rst_n) begin
      window_rejects <= 16'd0;
    end else begin
      window_rejects <= window_rejects + 16'd1;
    end
  end

  // samples processed since the epoch sample, per slot
  logic [3:1] valid_history;
  logic [3:1] epoch_history;
  logic [6:0] processed;
  logic       after3;
  logic       after4;
  logic [6:0] count_slot;
  logic [1:0] obs_slot;
  logic       burst2_safe;
  logic       burst3_safe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= '0;
      epoch_history <= '0;
      processed <= 7'd0;
    end else begin
      valid_history <= {valid_history[2:1], smp_valid_q};
      epoch_history <= {epoch_history[2:1], epoch_now};
      if (valid_history[2] && epoch_history[2]) begin
        processed <= 7'd0;
      end else if (valid_history[2] && (processed != 7'd127)) begin
        processed <= processed + 7'd1;
      end
    end
  end

  // A slot's context shows a sample two cycles after its proc, at port cycle + 2 + slot.
  assign after3 = valid_history[2] & ~epoch_history[2];
  assign after4 = valid_history[3] & ~epoch_history[3];
  assign obs_slot = chan_slot(obs_chan);

  always_comb begin
    case (obs_slot)
      2'd0:    count_slot = processed + {6'd0, after3};
      2'd1:    count_slot = processed;
      default: count_slot = processed - {6'd0, after4};
    endcase
  end

  // no context update of the slot in the next one or two cycles
  always_comb begin
    case (obs_slot)
      2'd0: begin
        burst2_safe = !valid_history[1];
        burst3_safe = !valid_history[1] && !smp_valid_q;
      end
      2'd1: begin
        burst2_safe = !valid_history[2];
        burst3_safe = !valid_history[2] && !valid_history[1];
      end
      default: begin
        burst2_safe = !valid_history[3];
        burst3_safe = !valid_history[3] && !valid_history[2];
      end
    endcase
  end

  // observable engine: rebuild each channel's words from the context
  logic [31:0] obs_rate;
  logic [6:0]  obs_count;
  logic        cn0_pending;
  logic [1:0]  cn0_pipe;
  logic        cn0_ready;
  logic        cn0_done;
  logic [1:0]  obs_gap;
  logic        obs_enabled;
  logic [57:0] obs_minuend;
  logic [57:0] obs_difference;
  logic [3:0]  obs_digit;
  logic [35:0] obs_product;
  logic [57:0] obs_sign_fix;
  logic [57:0] obs_step;
  logic        obs_low_step;
  logic        obs_code_step;

  logic [15:0] enable_wide;
  assign enable_wide = 16'(enable_mirror);
  assign obs_enabled = enable_wide[obs_chan];
  assign obs_minuend = obs_code_step ? obs_data[57:0] : {10'd0, obs_data[47:0]};
  assign obs_low_step = (ostate == O_CAR_SUB_LOW) || (ostate == O_CODE_SUB_LOW);
  assign obs_code_step = (ostate == O_CODE_SUB_LOW) || (ostate == O_CODE_SUB_HIGH);

  // Subtract n*rate one digit a step, n[3:0] and then n[6:4], since n < 128.
  assign obs_digit = obs_low_step ? obs_count[3:0] : {1'b0, obs_count[6:4]};
  assign obs_product = 36'(obs_rate * obs_digit);

  // The carrier rate is signed: n*sext48(rate) = n*rate - n*2^32 for a negative rate.
  assign obs_sign_fix = (obs_rate[31] && !obs_code_step) ? {22'd0, obs_digit, 32'd0} : 58'd0;
  assign obs_step = {22'd0, obs_product} - obs_sign_fix;
  assign obs_difference = obs_minuend - (obs_low_step ? obs_step : {obs_step[53:0], 4'd0});

  always_comb begin
    obs_rd_use = 1'b0;
    obs_rd_word = 4'd0;
    case (ostate)
      O_CAR_RATE: begin
        obs_rd_use = 1'b1;
      end
      O_CAR_PHASE: begin
        obs_rd_use = burst2_safe;
        obs_rd_word = 4'd1;
      end
      O_CAR_CYCLES: begin
        obs_rd_use = 1'b1;
        obs_rd_word = 4'd2;
      end
      O_CODE_RATE: begin
        obs_rd_use = 1'b1;
        obs_rd_word = 4'd3;
      end
      O_CODE_PHASE: begin
        obs_rd_use = burst3_safe;
        obs_rd_word = 4'd4;
      end
      O_CODE_HALF: begin
        obs_rd_use = 1'b1;
        obs_rd_word = 4'd5;
      end
      O_CODE_CHIP: begin
        obs_rd_use = 1'b1;
        obs_rd_word = 4'd8;
      end
      default: begin
      end
    endcase
  end

  assign obs_req = cn0_pending;
  assign obs_addr = {obs_chan, 2'd1};
  assign cn0_ready = cn0_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ostate <= O_IDLE;
      obs_active <= 1'b0;
      obs_chan <= 4'd0;
      obs_valid <= 1'b0;
      obs_gap <= 2'd0;
      cn0_pending <= 1'b0;
      cn0_pipe <= 2'b00;
      cn0_done <= 1'b0;
    end else begin
      obs_valid <= 1'b0;
      if (obs_gap != 2'd0) begin
        obs_gap <= obs_gap - 2'd1;
      end
      cn0_pipe <= {cn0_pipe[0], cn0_pending && obs_gnt};
      if (obs_gnt) begin
        cn0_pending <= 1'b0;
      end
      if (cn0_ready) begin
        cn0_done <= 1'b1;
      end

      case (ostate)
        O_IDLE: begin
        end

        O_START: begin
          if (epoch_history[3]) begin
            ostate <= O_CAR_RATE;
          end
        end

        O_CAR_RATE: begin
          cn0_pending <= 1'b1;
          cn0_done <= 1'b0;
          ostate <= O_CAR_PHASE;
        end

        O_CAR_PHASE: begin
          if (burst2_safe) begin
            ostate <= O_CAR_CYCLES;
          end
        end

        O_CAR_CYCLES: begin
          ostate <= O_CAR_SUB_LOW;
        end

        O_CAR_SUB_LOW: begin
          ostate <= O_CAR_SUB_HIGH;
        end

        O_CAR_SUB_HIGH: begin
          ostate <= O_CAR_OUT;
        end

        O_CAR_OUT: begin
          if ((cn0_ready || cn0_done) && (obs_gap == 2'd0)) begin
            obs_valid <= 1'b1;
            obs_gap <= 2'd3;
            ostate <= O_CODE_RATE;
          end
        end

        O_CODE_RATE: begin
          ostate <= O_CODE_PHASE;
        end

        O_CODE_PHASE: begin
          if (burst3_safe) begin
            ostate <= O_CODE_HALF;
          end
        end

        O_CODE_HALF: begin
          ostate <= O_CODE_CHIP;
        end

        O_CODE_CHIP: begin
          ostate <= O_CODE_SUB_LOW;
        end

        O_CODE_SUB_LOW: begin
          ostate <= O_CODE_SUB_HIGH;
        end

        O_CODE_SUB_HIGH: begin
          ostate <= O_CODE_WRAP;
        end

        O_CODE_WRAP: begin
          ostate <= O_CODE_OUT;
        end

        O_CODE_OUT: begin
          if (obs_gap == 2'd0) begin
            obs_valid <= 1'b1;
            obs_gap <= 2'd3;
            obs_chan <= obs_chan + 4'd1;
            if (obs_chan == 4'(N - 1)) begin
              obs_active <= 1'b0;
              ostate <= O_IDLE;
            end else begin
              ostate <= O_CAR_RATE;
            end
          end
        end

        default: begin
          ostate <= O_IDLE;
        end
      endcase

      if (epoch_now) begin
        obs_active <= 1'b1;
        obs_chan <= 4'd0;
        cn0_pending <= 1'b0;
        ostate <= O_START;
      end
    end
  end

  // cn0 stays in the carrier word while the rest of it is formed
  logic cn0_hold;
  assign cn0_hold = (ostate == O_CAR_PHASE) || (ostate == O_CAR_CYCLES) || (ostate == O_CAR_SUB_LOW)
                    || (ostate == O_CAR_SUB_HIGH) || (ostate == O_CAR_OUT) || (ostate == O_CAR_RATE);

  // load the rate and the sample count behind their own clock gates
  logic rate_load;
  logic count_load;
  logic clk_rate;
  logic clk_count;

  assign rate_load = (ostate == O_CAR_RATE) || (ostate == O_CODE_RATE);
  assign count_load = ((ostate == O_CAR_PHASE) && burst2_safe) || ((ostate == O_CODE_PHASE) && burst3_safe);

  l2trk_clkgate u_rate_gate (
    .clk     (clk),
    .enable  (rate_load),
    .scan_en (scan_en),
    .gclk    (clk_rate)
  );

  l2trk_clkgate u_count_gate (
    .clk     (clk),
    .enable  (count_load),
    .scan_en (scan_en),
    .gclk    (clk_count)
  );

  always_ff @(posedge clk_rate) begin
    obs_rate <= rd_value;
  end

  always_ff @(posedge clk_count) begin
    obs_count <= obs_enabled ? count_slot : 7'd0;
  end

  always_ff @(posedge clk) begin
    if (cn0_ready && cn0_hold) begin
      obs_data[63:56] <= state_rdata[63:56];
    end
    case (ostate)
      O_CAR_PHASE: begin
        if (burst2_safe) begin
          obs_data[31:0] <= rd_value;
        end
      end
      O_CAR_CYCLES: begin
        obs_data[55:32] <= {obs_enabled, 7'd0, rd_value[15:0]};
      end
      O_CAR_SUB_LOW, O_CAR_SUB_HIGH: begin
        obs_data[47:0] <= obs_difference[47:0];
      end
      O_CODE_PHASE: begin
        if (burst3_safe) begin
          obs_data <= {32'd0, rd_value};
        end
      end
      O_CODE_HALF: begin
        obs_data[32] <= rd_value[0];
      end
      O_CODE_CHIP: begin
        obs_data[56:33] <= rd_value[23:0];
      end
      O_CODE_SUB_LOW, O_CODE_SUB_HIGH: begin
        obs_data[57:0] <= obs_difference;
      end
      // a code phase before the X1 epoch wraps to the end of the previous one
      O_CODE_WRAP: begin
        if (obs_data[57]) begin
          obs_data[57:32] <= obs_data[57:32] + CODE_PERIOD;
        end
      end
      default: begin
      end
    endcase
  end

  // request bounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
      cfg_age <= 5'd0;
    end else if (cfg_request) begin
      cfg_busy <= 1'b1;
      cfg_age <= 5'd1;
    end else if (cfg_rvalid) begin
      cfg_busy <= 1'b0;
    end else if (cfg_busy && (cfg_age != 5'd31)) begin
      cfg_age <= cfg_age + 5'd1;
    end
  end

  // start the checks one cycle after the first reset
  // The start values keep the assertions quiet while a simulation runs from a
  // random or unknown state. Only the assertions read these flags, so
  // synthesis drops them.
  logic reset_seen = 1'b0;
  logic reset_held = 1'b0;
  logic checks_on = 1'b0;

  // A reset counts once it has held over a clock edge. The bank's reset stage
  // can start a single unit in reset for one edge at power-up, before the
  // bank's own reset, and the units around it are not reset then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= reset_seen | reset_held;
      reset_held <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      reset_held <= 1'b0;
      checks_on <= reset_seen;
    end
  end

  // A held write that finds every entry of the hold taken waits for room,
  // which the stated ring and observable timing allow only when a stop has
  // lengthened the observable window. Only the assertions read this flag.
  logic window_stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stopped <= 1'b0;
    end else if (epoch_now) begin
      window_stopped <= 1'b0;
    end else if (stop && obs_window) begin
      window_stopped <= 1'b1;
    end
  end

  // Count the window's cycles without a stop. A one-entry hold needs them to
  // stay under one ring frame, so that no second held write can arrive.
  logic [8:0] window_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= '0;
    end else if (epoch_now) begin
      window_cycles <= 9'd1;
    end else if (obs_active && !stop && (window_cycles != '1)) begin
      window_cycles <= window_cycles + 9'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (HOLD_ENTRIES > 1) || (window_cycles < 9'(WINDOW_FRAME)))
    else $error("bank_ctl: observable window as long as a ring frame with a one-entry hold");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(cfg_busy && !cfg_rvalid && (cfg_age >= 5'd23) && !((cstate == C_HOLD) && hold_full)))
    else $error("bank_ctl: register request not answered within 24 cycles");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    ((cstate == C_HOLD) && hold_full && (cfg_age >= 5'd23)) |-> window_stopped)
    else $error("bank_ctl: held write waits for room in the hold without a stop");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    cfg_request |-> (cstate == C_IDLE))
    else $error("bank_ctl: register request while one is in progress");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    smp_valid_q |-> !slot1_q && !slot2_q)
    else $error("bank_ctl: samples closer than three cycles");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    aid_rates |-> !aid_held || aid_fifo_push)
    else $error("bank_ctl: aiding queue overflows");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    epoch_now |-> (ostate == O_IDLE))
    else $error("bank_ctl: epoch sample before the last observables were sent");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (ostate == O_CAR_SUB_LOW || ostate == O_CODE_SUB_LOW) |-> !obs_valid)
    else $error("bank_ctl: observable word changed while valid");

endmodule
