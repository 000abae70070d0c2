// Window ring and C/N0 moments

module l2trk_wring
  import l2trk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stop,

  // prompt sums of the lanes' dumps
  input  logic [LANES-1:0]             dump_valid,
  input  logic [LANES-1:0][1:0]        dump_slot,
  input  logic [LANES-1:0]             dump_period,
  input  logic [LANES-1:0][SUM_W-1:0]  dump_pi,
  input  logic [LANES-1:0][SUM_W-1:0]  dump_pq,

  // read entry from the loop unit
  input  logic                         entry_insert,
  input  logic [3:0]                   entry_chan,

  // moment words in the loop state
  input  logic [63:0]                  state_rdata,
  input  logic                         moment_take,
  input  logic                         moment_hold,
  output logic                         moment_req,
  output logic                         moment_write,
  output logic [5:0]                   moment_addr,
  output logic [63:0]                  moment_wdata,
  output logic                         moment_count_valid,
  output logic                         moment_m4_valid,
  output logic [3:0]                   moment_chan,

  // register reads of ring entries
  input  logic                         ring_req,
  input  logic [7:0]                   ring_addr,
  output logic                         ring_gnt,
  output logic [63:0]                  ring_rdata,
  output logic [7:0]                   ring_wptr,
  output logic [7:0]                   ring_rptr,

  // memory BIST
  input  logic                         bist_en,
  input  logic [1:0]                   bist_op,
  input  logic [7:0]                   bist_addr,
  input  logic [1:0]                   bist_pattern,
  input  logic                         bist_clear,
  output logic                         bist_fail
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic [3:0]       group;
    logic [1:0]       slot;
    logic             period;
    logic [SUM_W-1:0] pi;
    logic [SUM_W-1:0] pq;
  } stage_entry_t;

  typedef enum logic [2:0] {
    M_IDLE,
    M_PH0,
    M_PH1,
    M_PH2,
    M_PH3,
    M_PH4
  } moment_state_t;

  // staging queue: one short FIFO per lane, drained in close order
  stage_entry_t             stage_head [LANES];
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         lane_match;
  logic                     read_pending;
  logic [3:0]               read_chan;
  logic [3:0]               read_group;
  logic                     read_match;
  logic [3:0]               group_in;
  logic [3:0]               group_out;
  logic                     any_input;
  logic                     any_pending;
  logic [LANES:0]           match_set;
  logic                     last_of_group;
  logic                     stage_write;
  logic                     stage_take_read;
  logic [2:0]               stage_lane;
  logic [63:0]              stage_word;

  // ring and moment unit
  logic [7:0]               wptr;
  logic [7:0]               rptr;
  logic                     fetch;
  logic                     fetch_ready;
  logic                     stage_go;
  logic [1:0]               fetch_pipe;
  logic                     mem_req;
  logic                     mem_write;
  logic [7:0]               mem_addr;
  logic [63:0]              mem_rdata;
  logic                     mem_rvalid;
  moment_state_t            mstate;
  logic                     entry_valid;
  logic                     entry_kind;
  logic [3:0]               entry_chan_q;
  logic [21:0]              entry_power;
  logic                     work_kind;
  logic [3:0]               work_chan;
  logic [43:0]              power_square;
  logic                     moment_start;

  assign any_input = (|dump_valid) | entry_insert;

  // write each lane's dump into its own FIFO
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    stage_entry_t [DEPTH-1:0] fifo;
    logic [1:0]               wr;
    logic [1:0]               rd;
    logic [1:0]               count;
    logic                     pop;

    assign pop = stage_write && !stage_take_read && (stage_lane == 3'(lane));

    // clock each entry only when the lane writes it
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic clk_entry;

      l2trk_clkgate u_entry_gate (
        .clk     (clk),
        .enable  (dump_valid[lane] & (wr == 2'(entry))),
        .scan_en (scan_en),
        .gclk    (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        fifo[entry] <= '{
          group:  group_in,
          slot:   dump_slot[lane],
          period: dump_period[lane],
          pi:     dump_pi[lane],
          pq:     dump_pq[lane]
        };
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr <= 2'd0;
        rd <= 2'd0;
        count <= 2'd0;
      end else begin
        if (dump_valid[lane]) begin
          wr <= (wr == 2'(DEPTH - 1)) ? 2'd0 : wr + 2'd1;
        end
        if (pop) begin
          rd <= (rd == 2'(DEPTH - 1)) ? 2'd0 : rd + 2'd1;
        end
        count <= count + {1'b0, dump_valid[lane]} - {1'b0, pop};
      end
    end

    assign stage_head[lane] = fifo[rd];
    assign lane_busy[lane] = (count != 2'd0);
    assign lane_match[lane] = lane_busy[lane] && (fifo[rd].group == group_out);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      dump_valid[lane] |-> (count != 2'(DEPTH)))
      else $error("wring: staging FIFO of lane %0d overflows", lane);
  end

  // hold the read entry until every earlier dump has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_chan <= 4'd0;
      read_group <= 4'd0;
      group_in <= 4'd0;
      group_out <= 4'd0;
    end else begin
      if (any_input) begin
        group_in <= group_in + 4'd1;
      end
      if (entry_insert) begin
        read_pending <= 1'b1;
        read_chan <= entry_chan;
        read_group <= group_in;
      end else if (stage_write && stage_take_read) begin
        read_pending <= 1'b0;
      end
      if ((stage_write && last_of_group) || (!stage_write && any_pending && stage_go)) begin
        group_out <= group_out + 4'd1;
      end
    end
  end

  assign read_match = read_pending && (read_group == group_out);

  // pick the read entry first, then the lowest lane of the oldest group
  always_comb begin
    stage_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_match[lane]) begin
        stage_lane = 3'(lane);
      end
    end
  end

  assign any_pending = read_pending || (|lane_busy);
  assign stage_write = (read_match || (|lane_match)) && stage_go;
  assign stage_take_read = read_match;
  assign match_set = {read_match, lane_match};
  assign last_of_group = ((match_set & (match_set - 1'b1)) == '0);

  logic [32:0] stage_pick;

  always_comb begin
    stage_pick = stage_head[0][32:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (stage_lane == 3'(lane)) begin
        stage_pick = stage_head[lane][32:0];
      end
    end
  end

  always_comb begin
    if (stage_take_read) begin
      stage_word = {1'b1, read_chan, 59'd0};
    end else begin
      stage_word = {1'b0,
                    4'(3 * stage_lane) + {2'd0, stage_pick[32:31]},
                    stage_pick[30],
                    28'd0,
                    stage_pick[29:0]};
    end
  end

  // ring pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr <= 8'd0;
      rptr <= 8'd0;
    end else begin
      if (stage_write) begin
        wptr <= wptr + 8'd1;
      end
      if (fetch) begin
        rptr <= rptr + 8'd1;
      end
    end
  end

  assign ring_wptr = wptr;
  assign ring_rptr = rptr;

  // ring port: staging queue and moment unit, then register reads
  // At LANES = 2 the staging queue goes first. At 3 lanes and more a
  // full-bank burst keeps the moment unit busy for nearly the whole spacing
  // of the bursts, and a run of 3*LANES staging writes would hold its next
  // fetch back by up to that many cycles. There the fetch goes first, at
  // most one cycle in five, and the staging queue writes in the next cycle.
  assign fetch_ready = !stop && (rptr != wptr) && (fetch_pipe == 2'b00) && !entry_valid;

  if (LANES >= 3) begin : g_fetch_first
    assign fetch = fetch_ready;
    assign stage_go = !stop && !fetch_ready;
  end else begin : g_stage_first
    assign fetch = fetch_ready && !stage_write;
    assign stage_go = !stop;
  end

  assign ring_gnt = ring_req && !stage_write && !fetch && !stop;
  assign mem_req = stage_write || fetch || ring_gnt;
  assign mem_write = stage_write;
  assign mem_addr = stage_write ? wptr : (fetch ? rptr : ring_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe <= 2'b00;
    end else begin
      fetch_pipe <= {fetch_pipe[0], fetch};
    end
  end

  assign ring_rdata = mem_rdata;

  l2trk_sram #(
    .WORDS (256),
    .WIDTH (64)
  ) u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (mem_req),
    .write        (mem_write),
    .addr         (mem_addr),
    .wdata        (stage_word),
    .wmask        ({64{1'b1}}),
    .rdata        (mem_rdata),
    .rvalid       (mem_rvalid),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // One 11 by 11 multiplier serves the whole entry. The power register first
  // holds the magnitudes {|a|, |b|}, then m. Every product takes one half of
  // it for each operand: m*m as m[10:0]^2, m[21:11]^2 and m[10:0]*m[21:11] in
  // M_PH0 to M_PH2, then a*a and b*b of the next entry.
  logic               entry_load;
  logic               entry_square_a;
  logic               entry_square_b;
  logic               clk_fetched;
  logic [10:0]        magnitude_a;
  logic [10:0]        magnitude_b;
  logic [10:0]        power_low;
  logic [10:0]        power_high;
  logic [10:0]        mult_x;
  logic [10:0]        mult_y;
  logic [21:0]        product;
  logic [31:0]        addend;
  logic [31:0]        product_sum;

  assign entry_load = fetch_pipe[1];

  // magnitudes of the sums shifted right by 4
  assign magnitude_a = mem_rdata[29] ? 11'(-mem_rdata[29:19]) : mem_rdata[29:19];
  assign magnitude_b = mem_rdata[14] ? 11'(-mem_rdata[14:4]) : mem_rdata[14:4];

  l2trk_clkgate u_fetch_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (scan_en),
    .gclk    (clk_fetched)
  );

  always_ff @(posedge clk_fetched or negedge rst_n) begin
    if (!rst_n) begin
      entry_kind <= 1'b0;
      entry_chan_q <= 4'd0;
    end else begin
      entry_kind <= mem_rdata[63];
      entry_chan_q <= mem_rdata[62:59];
    end
  end

  // operands by step, products added at their weight
  assign power_low = entry_power[10:0];
  assign power_high = entry_power[21:11];
  assign mult_x = ((mstate == M_PH1) || entry_square_a) ? power_high : power_low;
  assign mult_y = ((mstate == M_PH0) || entry_square_b) ? power_low : power_high;
  assign product = 22'(mult_x * mult_y);
  assign addend = (mstate == M_PH2) ? power_square[43:12] : {10'd0, power_square[21:0]};
  assign product_sum = addend + {10'd0, product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_square_a <= 1'b0;
      entry_square_b <= 1'b0;
      entry_power <= 22'd0;
    end else begin
      entry_square_a <= entry_load;
      entry_square_b <= entry_square_a;
      if (entry_load) begin
        entry_valid <= 1'b1;
        entry_power <= {magnitude_a, magnitude_b};
      end else if (moment_start) begin
        entry_valid <= 1'b0;
      end
      if (entry_square_b) begin
        entry_power <= product_sum[21:0];
      end
    end
  end

  // A read entry waits until the loop unit can take the moments it returns,
  // and no entry starts while the loop unit holds the loop state port.
  assign moment_start = entry_valid && !entry_square_a && (!entry_kind || moment_take) && !moment_hold && !stop
                        && ((mstate == M_IDLE) || (mstate == M_PH4));

  // read, update and write back the moment words, one free cycle in five
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mstate <= M_IDLE;
      work_kind <= 1'b0;
      work_chan <= 4'd0;
    end else begin
      case (mstate)
        M_PH0:   mstate <= M_PH1;
        M_PH1:   mstate <= M_PH2;
        M_PH2:   mstate <= M_PH3;
        M_PH3:   mstate <= M_PH4;
        default: mstate <= M_IDLE;
      endcase
      if (moment_start) begin
        mstate <= M_PH0;
        work_kind <= entry_kind;
        work_chan <= entry_chan_q;
      end
    end
  end

  // m*m = m[10:0]^2 + (m[21:11]^2 << 22) + (m[10:0]*m[21:11] << 12)
  always_ff @(posedge clk) begin
    if ((mstate == M_PH0) || entry_square_a) begin
      power_square[21:0] <= product;
    end else if (mstate == M_PH1) begin
      power_square[43:22] <= product;
    end else if (mstate == M_PH2) begin
      power_square[43:12] <= product_sum;
    end
  end

  // one adder for the m2 word in M_PH2 and the m4 word in M_PH3
  logic [47:0] moment_addend;
  logic [48:0] moment_low;
  logic [16:0] count_step;
  logic [15:0] count_next;
  logic [15:0] m4_high;

  assign moment_addend = (mstate == M_PH2) ? {26'd0, entry_power} : {4'd0, power_square};
  assign moment_low = {1'b0, state_rdata[47:0]} + {1'b0, moment_addend};
  assign count_step = {1'b0, state_rdata[63:48]} + 17'd1;
  assign count_next = count_step[16] ? 16'hFFFF : count_step[15:0];
  assign m4_high = moment_low[48] ? count_step[15:0] : state_rdata[63:48];

  always_comb begin
    moment_req = 1'b0;
    moment_write = 1'b0;
    moment_addr = {work_chan, 2'd2};
    moment_wdata = 64'd0;
    case (mstate)
      M_PH0: begin
        moment_req = 1'b1;
      end
      M_PH1: begin
        moment_req = 1'b1;
        moment_addr = {work_chan, 2'd3};
      end
      M_PH2: begin
        moment_req = 1'b1;
        moment_write = 1'b1;
        if (!work_kind) begin
          moment_wdata = {count_next, moment_low[47:0]};
        end
      end
      M_PH3: begin
        moment_req = 1'b1;
        moment_write = 1'b1;
        moment_addr = {work_chan, 2'd3};
        if (!work_kind) begin
          moment_wdata = {m4_high, moment_low[47:0]};
        end
      end
      default: begin
      end
    endcase
  end

  assign moment_count_valid = (mstate == M_PH2) && work_kind;
  assign moment_m4_valid = (mstate == M_PH3) && work_kind;
  assign moment_chan = work_chan;

  // ring invariants
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    entry_insert |-> !read_pending)
    else $error("wring: read entry inserted before the previous one drained");

  assert property (@(posedge clk) disable iff (!rst_n || stop || !checks_on)
    stage_write |-> (8'(wptr + 8'd1) != rptr))
    else $error("wring: window ring overflows");

  // The stop is part of the property, since disable iff reads its value after the edge.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(any_pending && !stage_write && stage_go))
    else $error("wring: staging queue stalled with entries pending");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    fetch_pipe[1] |-> mem_rvalid)
    else $error("wring: ring read data missing");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (mstate == M_PH0 || mstate == M_PH1 || mstate == M_PH2) |-> !entry_square_a && !entry_square_b)
    else $error("wring: moment multiplier taken by two steps");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (mstate == M_PH0 || mstate == M_PH1) |-> !entry_load)
    else $error("wring: entry fetched while its power register is in use");

endmodule
