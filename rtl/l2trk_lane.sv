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

  // Pipeline and timing contract. A proc in cycle t reads its context in
  // cycle t (stage 0). Its NCO, window and generator fields are written back
  // at the end of t+1, and its sums at the end of t+3, so the context shows
  // the proc from t+2 on and the dump (dump_valid in t+3) is read straight
  // from the old sums. The dump stays in t+3 because the loop unit places its
  // read entry in the dump cycle of slot 0. A ctx_write or rate_write lands at
  // the end of its own cycle and masks the write-back of the fields it wrote
  // for a proc of that slot still in flight, so it stands and is seen by the
  // next proc.

  localparam int CHIP_W = 24;
  localparam int IQ_W = 6;

  // P-code generator constants
  localparam logic [11:0] X1A_INIT = 12'h248;
  localparam logic [11:0] X1B_INIT = 12'h554;
  localparam logic [11:0] X2A_INIT = 12'h925;
  localparam logic [11:0] X2B_INIT = 12'h554;
  localparam logic [11:0] X1A_FINAL = 12'h124;
  localparam logic [11:0] X1B_FINAL = 12'h2AA;
  localparam logic [11:0] X2A_FINAL = 12'hC92;
  localparam logic [11:0] X2B_FINAL = 12'h2AA;
  localparam logic [CHIP_W-1:0] X1_LAST = 24'd15344999;
  localparam logic [CHIP_W-1:0] X2_LAST = 24'd15345036;
  localparam logic [CHIP_W-1:0] X1B_HOLD = 24'd15344656;
  localparam logic [CHIP_W-1:0] X2A_HOLD = 24'd15344999;
  localparam logic [CHIP_W-1:0] X2B_HOLD = 24'd15344656;

  // context reset values
  localparam logic [RATE_W-1:0] CODE_RATE_RESET = 32'h68C154CA;
  localparam logic [WINDOW_W-1:0] WINDOW_RESET = 6'd20;

  // write groups, each with its own clock gate per slot
  localparam int G_CAR_RATE = 0;
  localparam int G_CODE_RATE = 1;
  localparam int G_CAR_PHASE = 2;
  localparam int G_CAR_CYCLES = 3;
  localparam int G_CODE_PHASE = 4;
  localparam int G_CONTROL = 5;
  localparam int G_X1 = 6;
  localparam int G_X2 = 7;
  localparam int G_X1_CHIP = 8;
  localparam int G_X2_CHIP = 9;
  localparam int G_SUMS = 10;
  localparam int GROUPS = 11;

  // fields that a context write takes over from a proc in flight
  localparam int M_CAR_PHASE = 0;
  localparam int M_CAR_CYCLES = 1;
  localparam int M_CODE_PHASE = 2;
  localparam int M_CHIPS = 3;
  localparam int M_WIN_LEFT = 4;
  localparam int M_X1 = 5;
  localparam int M_X2 = 6;
  localparam int M_X1_CHIP = 7;
  localparam int M_X2_CHIP = 8;
  localparam int MASKS = 9;

  function automatic logic [11:0] shift_x1a(input logic [11:0] r);
    return {r[10:0], r[5] ^ r[7] ^ r[10] ^ r[11]};
  endfunction

  function automatic logic [11:0] shift_x1b(input logic [11:0] r);
    return {r[10:0], r[0] ^ r[1] ^ r[4] ^ r[7] ^ r[8] ^ r[9] ^ r[10] ^ r[11]};
  endfunction

  function automatic logic [11:0] shift_x2a(input logic [11:0] r);
    return {r[10:0], r[0] ^ r[2] ^ r[3] ^ r[4] ^ r[6] ^ r[7] ^ r[8] ^ r[9] ^ r[10] ^ r[11]};
  endfunction

  function automatic logic [11:0] shift_x2b(input logic [11:0] r);
    return {r[10:0], r[1] ^ r[2] ^ r[3] ^ r[7] ^ r[8] ^ r[11]};
  endfunction

  // replica value times 1 or 2, by carrier phase octant
  function automatic logic signed [2:0] cosine(input logic [2:0] k);
    case (k)
      3'd0, 3'd7: return 3'sd2;
      3'd1, 3'd6: return 3'sd1;
      3'd2, 3'd5: return -3'sd1;
      default:    return -3'sd2;
    endcase
  endfunction

  function automatic logic signed [2:0] sine(input logic [2:0] k);
    case (k)
      3'd1, 3'd2: return 3'sd2;
      3'd0, 3'd3: return 3'sd1;
      3'd4, 3'd7: return -3'sd1;
      default:    return -3'sd2;
    endcase
  endfunction

  // Channel contexts

  logic                 enable     [SLOTS];
  logic [RATE_W-1:0]    car_rate   [SLOTS];
  logic [PHASE_W-1:0]   car_phase  [SLOTS];
  logic [CYCLE_W-1:0]   car_cycles [SLOTS];
  logic [RATE_W-1:0]    code_rate  [SLOTS];
  logic [PHASE_W-1:0]   code_phase [SLOTS];
  logic                 half       [SLOTS];
  logic [2:0]           chips      [SLOTS];
  logic [WINDOW_W-1:0]  win_len    [SLOTS];
  logic [WINDOW_W-1:0]  win_left   [SLOTS];
  logic [11:0]          x1a        [SLOTS];
  logic [11:0]          x1b        [SLOTS];
  logic [11:0]          x2a        [SLOTS];
  logic [11:0]          x2b        [SLOTS];
  logic [CHIP_W-1:0]    x1_chip    [SLOTS];
  logic [CHIP_W-1:0]    x2_chip    [SLOTS];
  logic [6*SUM_W-1:0]   sums       [SLOTS];

  // Context writes

  logic [MASKS-1:0] write_mask;
  logic             window_left_given;

  assign window_left_given = (ctx_wdata[5:0] != '0);

  // map the written word onto the fields it takes over
  always_comb begin
    write_mask = '0;
    if (ctx_write) begin
      case (ctx_word)
        4'd1:  write_mask[M_CAR_PHASE] = 1'b1;
        4'd2:  write_mask[M_CAR_CYCLES] = 1'b1;
        4'd4:  write_mask[M_CODE_PHASE] = 1'b1;
        4'd5:  write_mask[M_CHIPS] = 1'b1;
        4'd6:  write_mask[M_X1] = 1'b1;
        4'd7:  write_mask[M_X2] = 1'b1;
        4'd8:  write_mask[M_X1_CHIP] = 1'b1;
        4'd9:  write_mask[M_X2_CHIP] = 1'b1;
        default: write_mask = '0;
      endcase
      if (ctx_word == 4'd5 || (ctx_word == 4'd13 && window_left_given)) begin
        write_mask[M_WIN_LEFT] = 1'b1;
      end
    end
  end

  // Stage 0: read the context and step the NCOs

  logic                 go_0;
  logic [RATE_W-1:0]    car_rate_0;
  logic [PHASE_W-1:0]   car_phase_0;
  logic [RATE_W-1:0]    code_rate_0;
  logic [PHASE_W-1:0]   code_phase_0;
  logic                 half_0;
  logic [2:0]           chips_0;
  logic [WINDOW_W-1:0]  win_len_0;
  logic [WINDOW_W-1:0]  win_left_0;
  logic [11:0]          x1a_0;
  logic [11:0]          x1b_0;
  logic [11:0]          x2a_0;
  logic [11:0]          x2b_0;
  logic [CHIP_W-1:0]    x1_chip_0;
  logic [CHIP_W-1:0]    x2_chip_0;

  assign go_0 = proc_valid && enable[proc_slot];
  assign car_rate_0 = car_rate[proc_slot];
  assign car_phase_0 = car_phase[proc_slot];
  assign code_rate_0 = code_rate[proc_slot];
  assign code_phase_0 = code_phase[proc_slot];
  assign half_0 = half[proc_slot];
  assign chips_0 = chips[proc_slot];
  assign win_len_0 = win_len[proc_slot];
  assign win_left_0 = win_left[proc_slot];
  assign x1a_0 = x1a[proc_slot];
  assign x1b_0 = x1b[proc_slot];
  assign x2a_0 = x2a[proc_slot];
  assign x2b_0 = x2b[proc_slot];
  assign x1_chip_0 = x1_chip[proc_slot];
  assign x2_chip_0 = x2_chip[proc_slot];

  logic [PHASE_W:0]     car_sum_0;
  logic [PHASE_W:0]     code_sum_0;
  logic                 carry_0;
  logic                 step_0;
  logic                 new_chip_0;

  // add the rates
  assign car_sum_0 = {1'b0, car_phase_0} + {1'b0, car_rate_0};
  assign code_sum_0 = {1'b0, code_phase_0} + {1'b0, code_rate_0};
  assign carry_0 = code_sum_0[PHASE_W];
  assign step_0 = carry_0 && half_0;
  assign new_chip_0 = carry_0 && !half_0;

  logic x1_end_0;
  logic x2_end_0;
  logic x1b_hold_0;
  logic x2a_hold_0;
  logic x2b_hold_0;

  // decode the epoch counters
  assign x1_end_0 = (x1_chip_0 == X1_LAST);
  assign x2_end_0 = (x2_chip_0 == X2_LAST);
  assign x1b_hold_0 = (x1_chip_0 >= X1B_HOLD);
  assign x2a_hold_0 = (x2_chip_0 >= X2A_HOLD);
  assign x2b_hold_0 = (x2_chip_0 >= X2B_HOLD);

  logic x1a_out_next;
  logic x1b_out_next;
  logic x2a_out_next;
  logic x2b_out_next;
  logic chip_now;
  logic chip_next;

  // find the generator output after one step
  always_comb begin
    if (x1_end_0 || x1a_0 == X1A_FINAL) begin
      x1a_out_next = X1A_INIT[11];
    end else begin
      x1a_out_next = x1a_0[10];
    end

    if (x1_end_0) begin
      x1b_out_next = X1B_INIT[11];
    end else if (x1b_hold_0) begin
      x1b_out_next = x1b_0[11];
    end else if (x1b_0 == X1B_FINAL) begin
      x1b_out_next = X1B_INIT[11];
    end else begin
      x1b_out_next = x1b_0[10];
    end

    if (x2_end_0) begin
      x2a_out_next = X2A_INIT[11];
    end else if (x2a_hold_0) begin
      x2a_out_next = x2a_0[11];
    end else if (x2a_0 == X2A_FINAL) begin
      x2a_out_next = X2A_INIT[11];
    end else begin
      x2a_out_next = x2a_0[10];
    end

    if (x2_end_0) begin
      x2b_out_next = X2B_INIT[11];
    end else if (x2b_hold_0) begin
      x2b_out_next = x2b_0[11];
    end else if (x2b_0 == X2B_FINAL) begin
      x2b_out_next = X2B_INIT[11];
    end else begin
      x2b_out_next = x2b_0[10];
    end
  end

  assign chip_now = x1a_0[11] ^ x1b_0[11] ^ x2a_0[11] ^ x2b_0[11];
  assign chip_next = x1a_out_next ^ x1b_out_next ^ x2a_out_next ^ x2b_out_next;

  logic [3:0]           chips_new_0;
  logic [WINDOW_W-1:0]  win_left_new_0;
  logic                 close_0;

  // shift the replica and count the window
  assign chips_new_0 = carry_0 ? {chips_0[1:0], step_0 ? chip_next : chip_now, !half_0} : {chips_0, half_0};
  assign close_0 = go_0 && new_chip_0 && (win_left_0 == WINDOW_W'(1));
  assign win_left_new_0 = (win_left_0 == WINDOW_W'(1)) ? win_len_0 : win_left_0 - WINDOW_W'(1);

  // Stage 1: carry the results to the write-back

  typedef struct packed {
    logic [1:0]           slot;
    logic                 period;
    logic [3:0]           i;
    logic [3:0]           q;
    logic [2:0]           octant;
    logic [PHASE_W-1:0]   car_phase;
    logic                 car_carry;
    logic                 car_sign;
    logic [PHASE_W-1:0]   code_phase;
    logic                 carry;
    logic                 new_chip;
    logic                 step;
    logic                 close;
    logic [3:0]           chips;
    logic [WINDOW_W-1:0]  win_left;
    logic                 x1_end;
    logic                 x2_end;
    logic                 x1b_hold;
    logic                 x2a_hold;
    logic                 x2b_hold;
  } flight_t;

  flight_t              stage_0;
  flight_t              stage_1;
  logic                 valid_1;
  logic [MASKS-1:0]     mask_1;

  always_comb begin
    stage_0.slot = proc_slot;
    stage_0.period = proc_period;
    stage_0.i = proc_i;
    stage_0.q = proc_q;
    stage_0.octant = car_phase_0[31:29];
    stage_0.car_phase = car_sum_0[PHASE_W-1:0];
    stage_0.car_carry = car_sum_0[PHASE_W];
    stage_0.car_sign = car_rate_0[RATE_W-1];
    stage_0.code_phase = code_sum_0[PHASE_W-1:0];
    stage_0.carry = carry_0;
    stage_0.new_chip = new_chip_0;
    stage_0.step = step_0;
    stage_0.close = close_0;
    stage_0.chips = chips_new_0;
    stage_0.win_left = win_left_new_0;
    stage_0.x1_end = x1_end_0;
    stage_0.x2_end = x2_end_0;
    stage_0.x1b_hold = x1b_hold_0;
    stage_0.x2a_hold = x2a_hold_0;
    stage_0.x2b_hold = x2b_hold_0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      mask_1 <= '0;
    end else begin
      valid_1 <= go_0;
      mask_1 <= (ctx_slot == proc_slot) ? write_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    stage_1 <= stage_0;
  end

  // Stage 1: finish the fields and write them back

  logic [CYCLE_W-1:0]   car_cycles_next;
  logic [11:0]          x1a_next;
  logic [11:0]          x1b_next;
  logic [11:0]          x2a_next;
  logic [11:0]          x2b_next;
  logic [CHIP_W-1:0]    x1_chip_next;
  logic [CHIP_W-1:0]    x2_chip_next;
  logic [1:0]           slot_1;

  assign slot_1 = stage_1.slot;

  // carry into the whole cycles
  assign car_cycles_next = car_cycles[slot_1] + {CYCLE_W{stage_1.car_sign}} + CYCLE_W'(stage_1.car_carry);

  // step the generator registers
  always_comb begin
    if (stage_1.x1_end) begin
      x1a_next = X1A_INIT;
      x1b_next = X1B_INIT;
      x1_chip_next = '0;
    end else begin
      x1a_next = (x1a[slot_1] == X1A_FINAL) ? X1A_INIT : shift_x1a(x1a[slot_1]);
      if (stage_1.x1b_hold) begin
        x1b_next = x1b[slot_1];
      end else begin
        x1b_next = (x1b[slot_1] == X1B_FINAL) ? X1B_INIT : shift_x1b(x1b[slot_1]);
      end
      x1_chip_next = x1_chip[slot_1] + CHIP_W'(1);
    end

    if (stage_1.x2_end) begin
      x2a_next = X2A_INIT;
      x2b_next = X2B_INIT;
      x2_chip_next = '0;
    end else begin
      if (stage_1.x2a_hold) begin
        x2a_next = x2a[slot_1];
      end else begin
        x2a_next = (x2a[slot_1] == X2A_FINAL) ? X2A_INIT : shift_x2a(x2a[slot_1]);
      end
      if (stage_1.x2b_hold) begin
        x2b_next = x2b[slot_1];
      end else begin
        x2b_next = (x2b[slot_1] == X2B_FINAL) ? X2B_INIT : shift_x2b(x2b[slot_1]);
      end
      x2_chip_next = x2_chip[slot_1] + CHIP_W'(1);
    end
  end

  logic signed [IQ_W-1:0] wiped_i_1;
  logic signed [IQ_W-1:0] wiped_q_1;

  logic signed [3:0] sample_i_1;
  logic signed [3:0] sample_q_1;

  assign sample_i_1 = stage_1.i;
  assign sample_q_1 = stage_1.q;

  // wipe off the carrier
  always_comb begin
    logic signed [IQ_W-1:0] i;
    logic signed [IQ_W-1:0] q;
    logic signed [IQ_W-1:0] c;
    logic signed [IQ_W-1:0] s;
    i = IQ_W'(sample_i_1);
    q = IQ_W'(sample_q_1);
    c = IQ_W'(cosine(stage_1.octant));
    s = IQ_W'(sine(stage_1.octant));
    wiped_i_1 = i * c + q * s;
    wiped_q_1 = q * c - i * s;
  end

  // Stages 2 and 3: delay the wiped sample to the sums

  logic                   valid_3;
  logic                   close_3;
  logic [1:0]             slot_3;
  logic                   period_3;
  logic [2:0]             chips_3;
  logic signed [IQ_W-1:0] wiped_i_3;
  logic signed [IQ_W-1:0] wiped_q_3;
  logic                   valid_2;
  logic                   close_2;
  logic [1:0]             slot_2;
  logic                   period_2;
  logic [2:0]             chips_2;
  logic signed [IQ_W-1:0] wiped_i_2;
  logic signed [IQ_W-1:0] wiped_q_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      close_2 <= 1'b0;
      valid_3 <= 1'b0;
      close_3 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      close_2 <= valid_1 && stage_1.close;
      valid_3 <= valid_2;
      close_3 <= close_2;
    end
  end

  always_ff @(posedge clk) begin
    slot_2 <= stage_1.slot;
    period_2 <= stage_1.period;
    chips_2 <= stage_1.chips[3:1];
    wiped_i_2 <= wiped_i_1;
    wiped_q_2 <= wiped_q_1;
    slot_3 <= slot_2;
    period_3 <= period_2;
    chips_3 <= chips_2;
    wiped_i_3 <= wiped_i_2;
    wiped_q_3 <= wiped_q_2;
  end

  // Stage 3: products, sums and the dump

  logic [6*SUM_W-1:0] sums_3;
  logic [6*SUM_W-1:0] sums_next;
  logic [6*SUM_W-1:0] products_3;

  assign sums_3 = sums[slot_3];

  // form the six products and accumulate, order E I, E Q, P I, P Q, L I, L Q
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      logic [SUM_W-1:0] product_i;
      logic [SUM_W-1:0] product_q;
      product_i = SUM_W'(wiped_i_3);
      product_q = SUM_W'(wiped_q_3);
      if (chips_3[n]) begin
        product_i = -product_i;
        product_q = -product_q;
      end
      products_3[(5-2*n)*SUM_W +: SUM_W] = product_i;
      products_3[(4-2*n)*SUM_W +: SUM_W] = product_q;
    end
    for (int n = 0; n < 6; n++) begin
      if (close_3) begin
        sums_next[n*SUM_W +: SUM_W] = products_3[n*SUM_W +: SUM_W];
      end else begin
        sums_next[n*SUM_W +: SUM_W] = sums_3[n*SUM_W +: SUM_W] + products_3[n*SUM_W +: SUM_W];
      end
    end
  end

  assign dump_valid = close_3;
  assign dump_slot = slot_3;
  assign dump_period = period_3;
  assign dump_ei = sums_3[5*SUM_W +: SUM_W];
  assign dump_eq = sums_3[4*SUM_W +: SUM_W];
  assign dump_pi = sums_3[3*SUM_W +: SUM_W];
  assign dump_pq = sums_3[2*SUM_W +: SUM_W];
  assign dump_li = sums_3[1*SUM_W +: SUM_W];
  assign dump_lq = sums_3[0*SUM_W +: SUM_W];

  // Context registers, one clock gate per slot and write group

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    logic                enable_q;
    logic [RATE_W-1:0]   car_rate_q;
    logic [PHASE_W-1:0]  car_phase_q;
    logic [CYCLE_W-1:0]  car_cycles_q;
    logic [RATE_W-1:0]   code_rate_q;
    logic [PHASE_W-1:0]  code_phase_q;
    logic                half_q;
    logic [2:0]          chips_q;
    logic [WINDOW_W-1:0] win_len_q;
    logic [WINDOW_W-1:0] win_left_q;
    logic [11:0]         x1a_q;
    logic [11:0]         x1b_q;
    logic [11:0]         x2a_q;
    logic [11:0]         x2b_q;
    logic [CHIP_W-1:0]   x1_chip_q;
    logic [CHIP_W-1:0]   x2_chip_q;
    logic [6*SUM_W-1:0]  sums_q;

    // show the context to the shared datapath
    assign enable[slot] = enable_q;
    assign car_rate[slot] = car_rate_q;
    assign car_phase[slot] = car_phase_q;
    assign car_cycles[slot] = car_cycles_q;
    assign code_rate[slot] = code_rate_q;
    assign code_phase[slot] = code_phase_q;
    assign half[slot] = half_q;
    assign chips[slot] = chips_q;
    assign win_len[slot] = win_len_q;
    assign win_left[slot] = win_left_q;
    assign x1a[slot] = x1a_q;
    assign x1b[slot] = x1b_q;
    assign x2a[slot] = x2a_q;
    assign x2b[slot] = x2b_q;
    assign x1_chip[slot] = x1_chip_q;
    assign x2_chip[slot] = x2_chip_q;
    assign sums[slot] = sums_q;

    logic              ctx_here;
    logic              rate_here;
    logic              back_here;
    logic [9:0]        word_here;
    logic              window_here;
    logic              load_enable;
    logic              load_window;
    logic              load_left;
    logic              load_chips;
    logic [GROUPS-1:0] load;
    logic [GROUPS-1:0] gclk;

    // decode the writers of this slot
    assign ctx_here = ctx_write && (ctx_slot == slot);
    assign rate_here = rate_write && (rate_slot == slot);
    assign back_here = valid_1 && (slot_1 == slot);
    assign word_here = ctx_here ? 10'(10'd1 << ctx_word) : '0;
    assign window_here = ctx_here && (ctx_word == 4'd13);

    assign load_enable = word_here[5];
    assign load_window = word_here[5] || window_here;
    assign load_left = word_here[5] || (window_here && window_left_given)
                    || (back_here && stage_1.new_chip && !mask_1[M_WIN_LEFT]);
    assign load_chips = word_here[5] || (back_here && stage_1.carry && !mask_1[M_CHIPS]);

    assign load[G_CAR_RATE] = word_here[0] || rate_here;
    assign load[G_CODE_RATE] = word_here[3] || rate_here;
    assign load[G_CAR_PHASE] = word_here[1] || (back_here && !mask_1[M_CAR_PHASE]);
    assign load[G_CAR_CYCLES] = word_here[2] || (back_here && !mask_1[M_CAR_CYCLES]);
    assign load[G_CODE_PHASE] = word_here[4] || (back_here && !mask_1[M_CODE_PHASE]);
    assign load[G_CONTROL] = load_window || load_left || load_chips;
    assign load[G_X1] = word_here[6] || (back_here && stage_1.step && !mask_1[M_X1]);
    assign load[G_X2] = word_here[7] || (back_here && stage_1.step && !mask_1[M_X2]);
    assign load[G_X1_CHIP] = word_here[8] || (back_here && stage_1.step && !mask_1[M_X1_CHIP]);
    assign load[G_X2_CHIP] = word_here[9] || (back_here && stage_1.step && !mask_1[M_X2_CHIP]);
    assign load[G_SUMS] = valid_3 && (slot_3 == slot);

    // Open the gates during reset. A simulator that starts with the reset
    // already low sees no reset edge, and only a clock edge applies it then.
    for (genvar group = 0; group < GROUPS; group++) begin : g_gate
      l2trk_clkgate u_gate (
        .clk     (clk),
        .enable  (load[group] || !rst_n),
        .scan_en (scan_en),
        .gclk    (gclk[group])
      );
    end

    always_ff @(posedge gclk[G_CAR_RATE] or negedge rst_n) begin
      if (!rst_n) begin
        car_rate_q <= '0;
      end else begin
        car_rate_q <= word_here[0] ? ctx_wdata : rate_car;
      end
    end

    always_ff @(posedge gclk[G_CODE_RATE] or negedge rst_n) begin
      if (!rst_n) begin
        code_rate_q <= CODE_RATE_RESET;
      end else begin
        code_rate_q <= word_here[3] ? ctx_wdata : rate_code;
      end
    end

    always_ff @(posedge gclk[G_CAR_PHASE] or negedge rst_n) begin
      if (!rst_n) begin
        car_phase_q <= '0;
      end else begin
        car_phase_q <= word_here[1] ? ctx_wdata : stage_1.car_phase;
      end
    end

    always_ff @(posedge gclk[G_CAR_CYCLES] or negedge rst_n) begin
      if (!rst_n) begin
        car_cycles_q <= '0;
      end else begin
        car_cycles_q <= word_here[2] ? ctx_wdata[CYCLE_W-1:0] : car_cycles_next;
      end
    end

    always_ff @(posedge gclk[G_CODE_PHASE] or negedge rst_n) begin
      if (!rst_n) begin
        code_phase_q <= '0;
      end else begin
        code_phase_q <= word_here[4] ? ctx_wdata : stage_1.code_phase;
      end
    end

    always_ff @(posedge gclk[G_CONTROL] or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b1;
        win_len_q <= WINDOW_RESET;
        win_left_q <= WINDOW_RESET;
        half_q <= 1'b0;
        chips_q <= '0;
      end else begin
        if (load_enable) begin
          enable_q <= ctx_wdata[31];
        end
        if (load_window) begin
          win_len_q <= word_here[5] ? ctx_wdata[17:12] : ctx_wdata[13:8];
        end
        if (load_left) begin
          if (word_here[5]) begin
            win_left_q <= ctx_wdata[11:6];
          end else if (window_here && window_left_given) begin
            win_left_q <= ctx_wdata[5:0];
          end else begin
            win_left_q <= stage_1.win_left;
          end
        end
        if (load_chips) begin
          half_q <= word_here[5] ? ctx_wdata[0] : stage_1.chips[0];
          chips_q <= word_here[5] ? ctx_wdata[3:1] : stage_1.chips[3:1];
        end
      end
    end

    always_ff @(posedge gclk[G_X1] or negedge rst_n) begin
      if (!rst_n) begin
        x1a_q <= X1A_INIT;
        x1b_q <= X1B_INIT;
      end else begin
        x1a_q <= word_here[6] ? ctx_wdata[11:0] : x1a_next;
        x1b_q <= word_here[6] ? ctx_wdata[23:12] : x1b_next;
      end
    end

    always_ff @(posedge gclk[G_X2] or negedge rst_n) begin
      if (!rst_n) begin
        x2a_q <= X2A_INIT;
        x2b_q <= X2B_INIT;
      end else begin
        x2a_q <= word_here[7] ? ctx_wdata[11:0] : x2a_next;
        x2b_q <= word_here[7] ? ctx_wdata[23:12] : x2b_next;
      end
    end

    always_ff @(posedge gclk[G_X1_CHIP] or negedge rst_n) begin
      if (!rst_n) begin
        x1_chip_q <= '0;
      end else begin
        x1_chip_q <= word_here[8] ? ctx_wdata[CHIP_W-1:0] : x1_chip_next;
      end
    end

    always_ff @(posedge gclk[G_X2_CHIP] or negedge rst_n) begin
      if (!rst_n) begin
        x2_chip_q <= '0;
      end else begin
        x2_chip_q <= word_here[9] ? ctx_wdata[CHIP_W-1:0] : x2_chip_next;
      end
    end

    always_ff @(posedge gclk[G_SUMS] or negedge rst_n) begin
      if (!rst_n) begin
        sums_q <= '0;
      end else begin
        sums_q <= sums_next;
      end
    end

  end

  // Context read

  always_comb begin
    rd_data = '0;
    case (rd_word)
      4'd0: rd_data = car_rate[rd_slot];
      4'd1: rd_data = car_phase[rd_slot];
      4'd2: rd_data[CYCLE_W-1:0] = car_cycles[rd_slot];
      4'd3: rd_data = code_rate[rd_slot];
      4'd4: rd_data = code_phase[rd_slot];
      4'd5: begin
        rd_data[31] = enable[rd_slot];
        rd_data[17:12] = win_len[rd_slot];
        rd_data[11:6] = win_left[rd_slot];
        rd_data[3:1] = chips[rd_slot];
        rd_data[0] = half[rd_slot];
      end
      4'd6: rd_data[23:0] = {x1b[rd_slot], x1a[rd_slot]};
      4'd7: rd_data[23:0] = {x2b[rd_slot], x2a[rd_slot]};
      4'd8: rd_data[CHIP_W-1:0] = x1_chip[rd_slot];
      4'd9: rd_data[CHIP_W-1:0] = x2_chip[rd_slot];
      default: rd_data = '0;
    endcase
  end

endmodule
