// Carrier and code loops

module l2trk_loop
  import l2trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // samples as they reach the bank port register
  input  logic                      sample_valid,
  input  logic                      sample_epoch,
  input  logic                      sample_period,
  input  logic                      stop,

  // bank registers
  input  logic                      loop_enable,
  input  logic [3:0]                gain_kp,
  input  logic [3:0]                gain_ki,
  input  logic [3:0]                gain_kc,
  input  logic [31:0]               car_if,
  input  logic [BANK_CHANNELS-1:0]  chan_enable,

  // integrators
  output logic                      integ_read,
  output logic [3:0]                integ_read_chan,
  input  logic                      integ_ready,
  output logic                      integ_clear,
  output logic [3:0]                integ_clear_chan,
  output logic                      integ_period,
  input  logic [INTEG_W-1:0]        integ_ic,
  input  logic [INTEG_W-1:0]        integ_is,
  input  logic [INTEG_W-1:0]        integ_ie,
  input  logic [INTEG_W-1:0]        integ_ip,

  // closed set copies into the loop state, ahead of every other request
  input  logic                      copy_req,
  input  logic [5:0]                copy_addr,
  input  logic [63:0]               copy_wdata,
  input  logic                      copy_hold,
  output logic                      copy_yield,

  // squarer weights
  output logic                      weight_write,
  output logic [3:0]                weight_chan,
  output logic                      weight_period,
  output logic [10:0]               weight_value,

  // lane rate writes
  output logic [LANES-1:0]          rate_write,
  output logic [1:0]                rate_slot,
  output logic [RATE_W-1:0]         rate_car,
  output logic [RATE_W-1:0]         rate_code,

  // read entries into the window stream
  output logic                      entry_insert,
  output logic [3:0]                entry_chan,

  // moment unit, always granted
  output logic                      moment_take,
  output logic                      moment_hold,
  input  logic                      moment_req,
  input  logic                      moment_write,
  input  logic [5:0]                moment_addr,
  input  logic [63:0]               moment_wdata,
  input  logic                      moment_count_valid,
  input  logic                      moment_m4_valid,
  input  logic [3:0]                moment_chan,

  // observable return reads cn0 ahead of the loop unit
  input  logic                      obs_req,
  input  logic [5:0]                obs_addr,
  output logic                      obs_gnt,

  // controller access to the loop state
  input  logic                      ctl_req,
  input  logic                      ctl_write,
  input  logic [5:0]                ctl_addr,
  input  logic [63:0]               ctl_wdata,
  input  logic [63:0]               ctl_wmask,
  output logic                      ctl_gnt,
  output logic [63:0]               state_rdata,

  // A rates message is written as two halves, word 0 then word 1. The
  // controller names the message at the head of its queue and whether its
  // first half is written; the loop unit holds the message back while it
  // reads that channel's two words.
  input  logic [3:0]                aid_head_chan,
  input  logic                      aid_head_split,
  input  logic [31:0]               aid_head_code,
  output logic                      aid_wait,

  // controller access to the weight table
  input  logic                      table_req,
  input  logic                      table_write,
  input  logic [7:0]                table_addr,
  input  logic [15:0]               table_wdata,
  output logic                      table_gnt,
  output logic [15:0]               table_rdata,

  // memory BIST
  input  logic                      bist_en,
  input  logic [1:0]                bist_op,
  input  logic [7:0]                bist_addr,
  input  logic [1:0]                bist_pattern,
  input  logic                      bist_clear,
  output logic                      bist_fail_state,
  output logic                      bist_fail_table
);

  localparam int N = BANK_CHANNELS;
  localparam logic [31:0] CODE_RATE_RESET = 32'h68C154CA;
  localparam logic [31:0] AID_SCALE = 32'd13073155;
  localparam logic [3:0] CORDIC_STEPS = 4'd14;

  // Read the aiding and the frequency state 15 samples before the rate sample. That is
  // as late as the 24-cycle multiply allows at one sample every 3 cycles, with room for
  // the moment unit and the observable return to take the port first.
  localparam logic [5:0] LATE_OFFSET = 6'd48;

  // At LANES = 2 the closed set is read from loop state words 24 + 2*chan
  // (cd and sd sums) and 25 + 2*chan (el and pp sums).
  localparam bit CLOSED_IN_STATE = (LANES == 2);
  localparam logic [5:0] CLOSED_BASE = 6'd24;

  typedef enum logic [5:0] {
    S_IDLE,
    S_READ,
    S_CLOSED_B,
    S_CLOSED_SUMS,
    S_CLOSED_DATA,
    S_INTEG,
    S_CODE_CHECK,
    S_CODE_DIV,
    S_CODE_KEEP,
    S_MOMENT,
    S_MOMENT_M4,
    S_CN_MUL_B,
    S_CN_SAVE,
    S_CN_MUL_A,
    S_CN_SETUP,
    S_CN_CHECK,
    S_CN_DIV,
    S_TABLE_REQ,
    S_TABLE_WAIT,
    S_TABLE_DATA,
    S_LATE,
    S_CODE_REQ,
    S_CODE_WAIT,
    S_CODE_DATA,
    S_CAR_REQ,
    S_CAR_WAIT,
    S_CAR_DATA,
    S_AID_MUL,
    S_SUM_AID,
    S_SUM_IF,
    S_SUM_KP,
    S_READY,
    S_RATE,
    S_WRITE_F,
    S_WRITE_CN
  } loop_state_t;

  // map a local channel to its lane and slot
  function automatic logic [2:0] chan_lane(input logic [3:0] chan);
    return 3'(chan / 4'd3);
  endfunction

  function automatic logic [1:0] chan_slot(input logic [3:0] chan);
    return 2'(chan % 4'd3);
  endfunction

  // arctangent table in 2^-16 cycle
  function automatic logic [15:0] atan_step(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // shift that brings the second moment into 16 bits
  function automatic logic [5:0] moment_shift(input logic [47:0] m2);
    logic [5:0] shift;
    shift = 6'd0;
    for (int bit_index = 16; bit_index < 48; bit_index++) begin
      if (m2[bit_index]) begin
        shift = 6'(bit_index - 15);
      end
    end
    return shift;
  endfunction

  loop_state_t       state;
  logic [10:0]       sample_index;
  logic [10:0]       index_now;
  logic              index_step;
  logic              start_event;
  logic              late_event;
  logic              commit_event;
  logic [3:0]        event_chan;
  logic [2:0]        insert_pipe;
  logic              start_pending;
  logic [3:0]        start_chan;
  logic              late_seen;
  logic              commit_seen;
  logic              closed_period;
  logic [3:0]        cur_chan;
  logic [2:0]        cur_lane;
  logic [1:0]        cur_slot;
  logic [4:0]        count;
  logic [1:0]        rate_delay;
  logic [3:0]        cordic_step;
  logic              cordic_busy;
  logic              commit_states;
  logic              update_enabled;

  // arithmetic registers
  logic              clk_arith;
  logic              arith_enable;
  logic signed [25:0] cordic_x;
  logic signed [25:0] cordic_y;
  logic [15:0]       cordic_z;
  logic [32:0]       hi;
  logic [31:0]       lo;
  logic [31:0]       op;
  logic              mul_signed;
  logic              quotient_over;
  logic              error_negative;
  logic              power_invalid;
  logic              cn0_zero;
  logic [31:0]       car_rate;
  logic [31:0]       code_rate;

  // loop state and weight table ports
  logic              fsm_state_req;
  logic              rates_split;
  logic              fsm_state_write;
  logic [5:0]        fsm_state_addr;
  logic [63:0]       fsm_state_wdata;
  logic [63:0]       fsm_state_wmask;
  logic              fsm_gnt;
  logic              state_mem_req;
  logic              state_mem_write;
  logic [5:0]        state_mem_addr;
  logic [63:0]       state_mem_wdata;
  logic [63:0]       state_mem_wmask;
  logic              state_mem_rvalid;
  logic              fsm_table_req;
  logic              table_mem_req;
  logic              table_mem_write;
  logic [7:0]        table_mem_addr;
  logic [15:0]       table_mem_wdata;
  logic              table_mem_rvalid;

  assign cur_lane = chan_lane(cur_chan);
  assign cur_slot = chan_slot(cur_chan);

  // count samples from the epoch sample, which has index 0
  assign index_step = (sample_index == 11'h7FF) ? 1'b0 : 1'b1;
  assign index_now = sample_epoch ? 11'd0 : sample_index + {10'd0, index_step};
  assign event_chan = 4'(index_now[10:6] - 5'd1);
  assign start_event = sample_valid && !sample_epoch && (index_now[5:0] == 6'd0)
                       && (index_now[10:6] >= 5'd1) && (index_now[10:6] <= 5'(N));
  assign late_event = sample_valid && !sample_epoch && (index_now[5:0] == LATE_OFFSET)
                      && (index_now[10:6] == {1'b0, cur_chan} + 5'd1);
  assign commit_event = sample_valid && !sample_epoch && (index_now[5:0] == 6'd63)
                        && (index_now[10:6] == {1'b0, cur_chan} + 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 11'h7FF;
      closed_period <= 1'b0;
    end else if (sample_valid) begin
      sample_index <= index_now;
      if (sample_epoch) begin
        closed_period <= sample_period;
      end
    end
  end

  // The read entry goes in three cycles after the sample's port register, together
  // with the sample's first dumps, so that every dump of the previous sample is ahead of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_pipe <= 3'b000;
      entry_chan <= 4'd0;
    end else begin
      insert_pipe <= {insert_pipe[1:0], start_event};
      if (start_event) begin
        entry_chan <= event_chan;
      end
    end
  end

  assign entry_insert = insert_pipe[2];

  assign commit_states = (state == S_RATE) || (state == S_WRITE_F) || (state == S_WRITE_CN);
  logic [15:0] enable_wide;
  assign enable_wide = 16'(chan_enable);
  assign update_enabled = loop_enable && enable_wide[cur_chan];
  assign cordic_busy = (cordic_step != CORDIC_STEPS);

  // sequence one channel at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      start_pending <= 1'b0;
      start_chan <= 4'd0;
      late_seen <= 1'b0;
      commit_seen <= 1'b0;
      cur_chan <= 4'd0;
      count <= 5'd0;
      rate_delay <= 2'd0;
      cordic_step <= CORDIC_STEPS;
    end else begin
      if (cordic_busy) begin
        cordic_step <= cordic_step + 4'd1;
      end

      if (insert_pipe[2]) begin
        start_pending <= 1'b1;
        start_chan <= entry_chan;
      end

      if (late_event && (state != S_IDLE)) begin
        late_seen <= 1'b1;
      end

      if (commit_event && (state != S_IDLE)) begin
        commit_seen <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (start_pending) begin
            start_pending <= 1'b0;
            late_seen <= 1'b0;
            commit_seen <= 1'b0;
            cur_chan <= start_chan;
            state <= S_READ;
          end
        end

        S_READ: begin
          if (CLOSED_IN_STATE ? fsm_gnt : integ_ready) begin
            state <= CLOSED_IN_STATE ? S_CLOSED_B : S_INTEG;
          end
        end

        S_CLOSED_B: begin
          state <= S_CLOSED_SUMS;
        end

        S_CLOSED_SUMS: begin
          state <= S_CLOSED_DATA;
        end

        S_CLOSED_DATA: begin
          state <= S_INTEG;
        end

        S_INTEG: begin
          cordic_step <= 4'd0;
          state <= S_CODE_CHECK;
        end

        S_CODE_CHECK: begin
          count <= 5'd15;
          state <= S_CODE_DIV;
        end

        S_CODE_DIV: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_CODE_KEEP;
          end
        end

        S_CODE_KEEP: begin
          state <= S_MOMENT;
        end

        S_MOMENT: begin
          if (moment_count_valid && (moment_chan == cur_chan)) begin
            state <= S_MOMENT_M4;
          end
        end

        S_MOMENT_M4: begin
          count <= 5'd15;
          state <= S_CN_MUL_B;
        end

        S_CN_MUL_B: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_CN_SAVE;
          end
        end

        S_CN_SAVE: begin
          count <= 5'd15;
          state <= S_CN_MUL_A;
        end

        S_CN_MUL_A: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_CN_SETUP;
          end
        end

        S_CN_SETUP: begin
          state <= S_CN_CHECK;
        end

        S_CN_CHECK: begin
          count <= 5'd15;
          state <= S_CN_DIV;
        end

        S_CN_DIV: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_TABLE_REQ;
          end
        end

        S_TABLE_REQ: begin
          if (!stop) begin
            state <= S_TABLE_WAIT;
          end
        end

        S_TABLE_WAIT: begin
          state <= S_TABLE_DATA;
        end

        S_TABLE_DATA: begin
          state <= S_LATE;
        end

        S_LATE: begin
          if (late_event || late_seen) begin
            state <= S_CODE_REQ;
          end
        end

        S_CODE_REQ: begin
          if (fsm_gnt) begin
            state <= S_CODE_WAIT;
          end
        end

        S_CODE_WAIT: begin
          state <= S_CODE_DATA;
        end

        S_CODE_DATA: begin
          state <= S_CAR_REQ;
        end

        S_CAR_REQ: begin
          if (fsm_gnt) begin
            state <= S_CAR_WAIT;
          end
        end

        S_CAR_WAIT: begin
          state <= S_CAR_DATA;
        end

        S_CAR_DATA: begin
          count <= 5'd23;
          state <= S_AID_MUL;
        end

        S_AID_MUL: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= S_SUM_AID;
          end
        end

        S_SUM_AID: begin
          state <= S_SUM_IF;
        end

        S_SUM_IF: begin
          state <= S_SUM_KP;
        end

        S_SUM_KP: begin
          state <= S_READY;
        end

        S_READY: begin
          if (commit_event || commit_seen) begin
            rate_delay <= commit_event ? cur_slot : 2'd0;
            state <= update_enabled ? S_RATE : S_IDLE;
          end
        end

        S_RATE: begin
          rate_delay <= rate_delay - 2'd1;
          if (rate_delay == 2'd0) begin
            state <= S_WRITE_F;
          end
        end

        S_WRITE_F: begin
          if (fsm_gnt) begin
            state <= S_WRITE_CN;
          end
        end

        S_WRITE_CN: begin
          if (fsm_gnt) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // An early epoch abandons the channels not yet updated. A commit in progress completes.
      if (sample_valid && sample_epoch) begin
        start_pending <= 1'b0;
        if (!commit_states) begin
          state <= S_IDLE;
        end
      end
    end
  end

  // integrator read at the start, which waits for a cycle without products, and clear once read
  assign integ_read = (state == S_READ) && !CLOSED_IN_STATE;
  assign integ_read_chan = cur_chan;
  assign integ_clear = (state == S_INTEG) && !CLOSED_IN_STATE;
  assign integ_clear_chan = cur_chan;
  assign integ_period = closed_period;

  // commit to the lane and the squarer
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rate_write[lane] = (state == S_RATE) && (rate_delay == 2'd0) && (cur_lane == 3'(lane));
    end
  end

  assign rate_slot = cur_slot;
  assign rate_car = car_rate;
  assign rate_code = code_rate;
  assign weight_write = (state == S_RATE) && (rate_delay == 2'd0);
  assign weight_chan = cur_chan;
  assign weight_period = closed_period;
  assign weight_value = cordic_x[18:8];

  // Moments that nobody waits for are dropped, but never those of a channel about to start.
  assign moment_take = ((state == S_IDLE) && !start_pending) || (state == S_MOMENT);

  // phase error, half the CORDIC angle
  logic [31:0] error_word;
  assign error_word = {{17{cordic_z[15]}}, cordic_z[15:1]};

  // code discriminator, clamped to 16 bits
  logic [15:0] quotient;
  logic [15:0] code_error;
  assign quotient = lo[15:0];

  always_comb begin
    if (power_invalid) begin
      code_error = 16'd0;
    end else if (!error_negative) begin
      code_error = (quotient_over || quotient[15]) ? 16'h7FFF : quotient;
    end else if (quotient_over || (quotient > 16'h8000)) begin
      code_error = 16'h8000;
    end else begin
      code_error = 16'd0 - quotient;
    end
  end

  // C/N0 from the moment ratio
  logic [7:0] cn0;

  always_comb begin
    if (cn0_zero || quotient_over || (quotient >= 16'd512)) begin
      cn0 = 8'd0;
    end else if (quotient <= 16'd257) begin
      cn0 = 8'd255;
    end else begin
      cn0 = 8'(16'd512 - quotient);
    end
  end

  // count times b, kept in the CORDIC x and y registers while a*a is
  // formed, and m2 before that
  logic [47:0] ratio_num;
  assign ratio_num = {cordic_y[21:0], cordic_x};

  // Shared shifter
  // One right shifter serves the CORDIC's y >>> n, the moment normalization
  // and the three gain shifts, each in its own states, with every amount
  // taken from a register. A gain shift e << k is the low word of
  // {e, 15'd0} >> (15 - k), and 15 - k is ~k.
  logic [5:0]  norm_shift;
  logic [63:0] shift_in;
  logic [6:0]  shift_amount;
  logic [31:0] shift_out;
  assign norm_shift = moment_shift(state_rdata[47:0]);

  always_comb begin
    shift_in = {{38{cordic_y[25]}}, cordic_y};
    shift_amount = {3'd0, cordic_step};
    case (state)
      S_MOMENT_M4: begin
        shift_in = state_rdata;
        shift_amount = {car_rate[21:16], 1'b0};
      end
      S_CN_MUL_B: begin
        shift_in = {16'd0, ratio_num};
        shift_amount = {1'b0, car_rate[21:16]};
      end
      S_CODE_DATA: begin
        shift_in = {17'd0, {16{code_rate[15]}}, code_rate[15:0], 15'd0};
        shift_amount = {3'd0, ~gain_kc};
      end
      S_CAR_DATA: begin
        shift_in = {17'd0, error_word, 15'd0};
        shift_amount = {3'd0, ~gain_ki};
      end
      S_SUM_KP: begin
        shift_in = {17'd0, error_word, 15'd0};
        shift_amount = {3'd0, ~gain_kp};
      end
      default: begin
      end
    endcase
  end

  assign shift_out = 32'(shift_in >> shift_amount);

  // Normalize m4 as it arrives and m2 while count times b is formed. b
  // saturates when m4 has a bit at 32 + 2s or above, which the shifter's
  // low word does not show.
  logic [31:0] norm_m4;
  logic [63:0] m4_high;
  logic        m4_over;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      m4_high[bit_index] = (8'(bit_index) >= {1'b0, car_rate[21:16], 1'b0} + 8'd32) && state_rdata[bit_index];
    end
  end

  assign m4_over = (m4_high != 64'd0);
  assign norm_m4 = m4_over ? 32'hFFFFFFFF : shift_out;

  // Shared rate adder
  // It takes the CORDIC's x step, the sign change of the closed IC, and the
  // rate sums AID_CODE + (d << KC), F + (e << KI), + A, + CAR_IF and
  // + (e << KP), each in its own state. car_rate starts from the new F,
  // which is kept in op once the aiding multiply has freed it.
  logic [31:0] rate_left;
  logic [31:0] rate_right;
  logic        rate_subtract;
  logic [31:0] rate_result;
  logic [31:0] code_base;
  assign code_base = rates_split ? aid_head_code : (state_rdata[32] ? state_rdata[31:0] : CODE_RATE_RESET);

  always_comb begin
    rate_left = {{6{cordic_x[25]}}, cordic_x};
    rate_right = shift_out;
    rate_subtract = cordic_y[25];
    case (state)
      S_INTEG: begin
        rate_left = 32'd0;
        rate_right = {{6{cordic_x[25]}}, cordic_x};
        rate_subtract = cordic_x[25];
      end
      S_CODE_DATA: begin
        rate_left = code_base;
        rate_subtract = 1'b0;
      end
      S_CAR_DATA: begin
        rate_left = state_rdata[63:32];
        rate_subtract = 1'b0;
      end
      S_SUM_AID: begin
        rate_left = car_rate;
        rate_right = hi[31:0];
        rate_subtract = 1'b0;
      end
      S_SUM_IF: begin
        rate_left = car_rate;
        rate_right = car_if;
        rate_subtract = 1'b0;
      end
      S_SUM_KP: begin
        rate_left = car_rate;
        rate_subtract = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign rate_result = rate_subtract ? rate_left - rate_right : rate_left + rate_right;

  // CORDIC y adder and its x >>> n, also the sign change of the closed IS.
  // The difference is written as an inverted operand and a carry, because
  // a choice between a sum and a difference was built as two adders.
  logic [25:0] cross_left;
  logic [25:0] cross_right;
  logic        cross_subtract;
  logic [25:0] cross_result;
  logic [15:0] cordic_angle;

  always_comb begin
    if (state == S_INTEG) begin
      cross_left = 26'd0;
      cross_right = cordic_y;
      cross_subtract = cordic_x[25];
    end else begin
      cross_left = cordic_y;
      cross_right = cordic_x >>> cordic_step;
      cross_subtract = !cordic_y[25];
    end
  end

  assign cross_result = cross_left + (cross_right ^ {26{cross_subtract}}) + {25'd0, cross_subtract};
  assign cordic_angle = atan_step(cordic_step);

  // Shared step adder
  // Shift-and-add multiply and restoring divide, one bit a cycle, the
  // divider's overflow check, and the magnitude of the closed IE.
  logic        mul_extend;
  logic [32:0] div_shift;
  logic [33:0] step_left;
  logic [33:0] step_right;
  logic        step_subtract;
  logic [33:0] step_result;
  logic        check_over;
  assign mul_extend = mul_signed & op[31];
  assign div_shift = {hi[31:0], lo[31]};

  always_comb begin
    step_left = {hi[32], hi};
    step_right = lo[0] ? {{2{mul_extend}}, op} : 34'd0;
    step_subtract = 1'b0;
    case (state)
      S_INTEG: begin
        step_left = 34'd0;
        step_right = {10'd0, hi[23:0]};
        step_subtract = hi[23];
      end
      S_CODE_CHECK, S_CN_CHECK: begin
        step_left = {1'b0, hi};
        step_right = {2'b0, op};
        step_subtract = 1'b1;
      end
      S_CODE_DIV, S_CN_DIV: begin
        step_left = {1'b0, div_shift};
        step_right = {2'b0, op};
        step_subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign step_result = step_subtract ? step_left - step_right : step_left + step_right;
  assign check_over = !step_result[33];

  // Arithmetic registers
  // Each wide register has a clock gate of its own that opens only in the
  // cycles in which it loads, so its next value needs no hold path.
  logic reading;
  logic taking;
  logic take_sums;
  logic take_power;
  logic [INTEG_W-1:0] closed_ic;
  logic [INTEG_W-1:0] closed_is;
  logic [INTEG_W-1:0] closed_ie;
  logic [INTEG_W-1:0] closed_ip;
  assign reading = (state == S_READ) && integ_ready;

  // closed sums from the loop state, a word a cycle, or from the integrators at once
  if (CLOSED_IN_STATE) begin : g_closed_state
    assign take_sums = (state == S_CLOSED_SUMS);
    assign take_power = (state == S_CLOSED_DATA);
    assign closed_ic = state_rdata[2*INTEG_W-1:INTEG_W];
    assign closed_is = state_rdata[INTEG_W-1:0];
    assign closed_ie = state_rdata[2*INTEG_W-1:INTEG_W];
    assign closed_ip = state_rdata[INTEG_W-1:0];
  end else begin : g_closed_integ
    assign take_sums = reading;
    assign take_power = reading;
    assign closed_ic = integ_ic;
    assign closed_is = integ_is;
    assign closed_ie = integ_ie;
    assign closed_ip = integ_ip;
  end
  assign taking = (state == S_MOMENT) && moment_count_valid && (moment_chan == cur_chan);

  // select the next values
  logic [25:0] x_next;
  logic [25:0] y_next;
  logic [15:0] z_next;
  logic [32:0] hi_next;
  logic [31:0] lo_next;
  logic [31:0] op_next;
  logic [31:0] car_next;
  logic [31:0] code_next;

  always_comb begin
    x_next = rate_result[25:0];
    y_next = cross_result;
    z_next = cordic_y[25] ? cordic_z - cordic_angle : cordic_z + cordic_angle;
    hi_next = step_result[33:1];
    lo_next = {step_result[0], lo[31:1]};
    op_next = car_rate;
    car_next = rate_result;
    code_next = rate_result;
    // take the closed integrators as they are
    if (take_sums) begin
      x_next = {{2{closed_ic[23]}}, closed_ic};
      y_next = {{2{closed_is[23]}}, closed_is};
    end
    if (take_power) begin
      hi_next = {9'd0, closed_ie};
      op_next = {8'd0, closed_ip};
    end

    case (state)
      // turn a negative IC by half a cycle, and take the magnitude of IE for the divider
      S_INTEG: begin
        z_next = {cordic_x[25], 15'd0};
        hi_next = {13'd0, step_result[23:4]};
        lo_next = {step_result[3:0], 28'd0};
      end

      S_CODE_DIV, S_CN_DIV: begin
        hi_next = step_result[33] ? div_shift : step_result[32:0];
        lo_next = {lo[30:0], ~step_result[33]};
      end

      // keep the code error until the late half of the update
      S_CODE_KEEP: begin
        code_next = {16'd0, code_error};
      end

      // count and m2 arrive first, then m4
      S_MOMENT: begin
        x_next = state_rdata[25:0];
        y_next = {4'd0, state_rdata[47:26]};
        hi_next = 33'd0;
        lo_next = {16'd0, state_rdata[63:48]};
        car_next = {10'd0, norm_shift, 16'd0};
      end

      S_MOMENT_M4: begin
        op_next = norm_m4;
      end

      S_CN_MUL_B: begin
        car_next = {car_rate[31:16], shift_out[15:0]};
      end

      S_CN_SAVE: begin
        x_next = {hi[9:0], lo[31:16]};
        y_next = {4'd0, hi[31:10]};
        hi_next = 33'd0;
        lo_next = {16'd0, car_rate[15:0]};
        op_next = {16'd0, car_rate[15:0]};
      end

      S_CN_SETUP: begin
        hi_next = {1'b0, ratio_num[39:8]};
        lo_next = {ratio_num[7:0], 24'd0};
        op_next = {hi[15:0], lo[31:16]};
      end

      // keep the weight and cn0 until the commit
      S_TABLE_DATA: begin
        x_next = {7'd0, table_rdata[10:0], cn0};
      end

      S_CAR_DATA: begin
        hi_next = 33'd0;
        lo_next = AID_SCALE;
        op_next = state_rdata[31:0];
      end

      default: begin
      end
    endcase
  end

  // open each register's gate in the states that load it
  logic [7:0] load;
  logic [7:0] gclk_load;
  assign load[0] = cordic_busy || take_sums || (state == S_INTEG) || taking || (state == S_CN_SAVE)
                   || (state == S_TABLE_DATA);
  assign load[1] = cordic_busy || take_sums || (state == S_INTEG) || taking || (state == S_CN_SAVE);
  assign load[2] = cordic_busy || (state == S_INTEG);
  assign load[3] = take_power || (state == S_INTEG) || (state == S_CODE_DIV) || (state == S_CN_DIV) || taking
                   || (state == S_AID_MUL) || (state == S_CN_MUL_B) || (state == S_CN_MUL_A) || (state == S_CN_SAVE)
                   || (state == S_CN_SETUP) || (state == S_CAR_DATA);
  assign load[4] = (state == S_INTEG) || (state == S_CODE_DIV) || (state == S_CN_DIV) || taking
                   || (state == S_AID_MUL) || (state == S_CN_MUL_B) || (state == S_CN_MUL_A) || (state == S_CN_SAVE)
                   || (state == S_CN_SETUP) || (state == S_CAR_DATA);
  assign load[5] = take_power || (state == S_MOMENT_M4) || (state == S_CN_SAVE) || (state == S_CN_SETUP)
                   || (state == S_CAR_DATA) || (state == S_SUM_AID);
  assign load[6] = taking || (state == S_CN_MUL_B) || (state == S_CAR_DATA) || (state == S_SUM_AID)
                   || (state == S_SUM_IF) || (state == S_SUM_KP);
  assign load[7] = (state == S_CODE_KEEP) || (state == S_CODE_DATA);

  for (genvar index = 0; index < 8; index++) begin : g_load
    l2trk_clkgate u_gate (
      .clk     (clk),
      .enable  (load[index]),
      .scan_en (scan_en),
      .gclk    (gclk_load[index])
    );
  end

  always_ff @(posedge gclk_load[0]) begin
    cordic_x <= x_next;
  end

  always_ff @(posedge gclk_load[1]) begin
    cordic_y <= y_next;
  end

  always_ff @(posedge gclk_load[2]) begin
    cordic_z <= z_next;
  end

  always_ff @(posedge gclk_load[3]) begin
    hi <= hi_next;
  end

  always_ff @(posedge gclk_load[4]) begin
    lo <= lo_next;
  end

  always_ff @(posedge gclk_load[5]) begin
    op <= op_next;
  end

  always_ff @(posedge gclk_load[6]) begin
    car_rate <= car_next;
  end

  always_ff @(posedge gclk_load[7]) begin
    code_rate <= code_next;
  end

  // Clock the flags only while a channel is in work.
  assign arith_enable = ((state != S_IDLE) && (state != S_LATE) && (state != S_READY)
                         && (state != S_MOMENT) && !commit_states)
                        || taking;

  l2trk_clkgate u_arith_gate (
    .clk     (clk),
    .enable  (arith_enable),
    .scan_en (scan_en),
    .gclk    (clk_arith)
  );

  always_ff @(posedge clk_arith) begin
    if (take_power) begin
      quotient_over <= 1'b0;
      cn0_zero <= 1'b0;
    end

    case (state)
      S_INTEG: begin
        error_negative <= hi[23];
        power_invalid <= op[23] || (op[23:0] == 24'd0);
      end

      S_CODE_CHECK, S_CN_CHECK: begin
        if (check_over) begin
          quotient_over <= 1'b1;
        end
      end

      S_MOMENT: begin
        cn0_zero <= (state_rdata[63:48] == 16'd0) || (state_rdata[47:0] == 48'd0);
      end

      S_MOMENT_M4: begin
        mul_signed <= 1'b0;
      end

      S_CN_SETUP: begin
        quotient_over <= (ratio_num[47:40] != 8'd0);
      end

      S_CAR_DATA: begin
        mul_signed <= 1'b1;
      end

      default: begin
      end
    endcase
  end

  // loop state requests of the sequencer
  always_comb begin
    fsm_state_req = 1'b0;
    fsm_state_write = 1'b0;
    fsm_state_addr = {cur_chan, 2'd0};
    fsm_state_wdata = {op, 32'd0};
    fsm_state_wmask = {32'hFFFFFFFF, 32'd0};
    case (state)
      S_READ: begin
        fsm_state_req = CLOSED_IN_STATE;
        fsm_state_addr = CLOSED_BASE + {1'b0, cur_chan, 1'b0};
      end
      S_CLOSED_B: begin
        fsm_state_req = 1'b1;
        fsm_state_addr = CLOSED_BASE + {1'b0, cur_chan, 1'b1};
      end
      S_CODE_REQ: begin
        fsm_state_req = 1'b1;
        fsm_state_addr = {cur_chan, 2'd1};
      end
      S_CAR_REQ: begin
        fsm_state_req = 1'b1;
      end
      S_WRITE_F: begin
        fsm_state_req = 1'b1;
        fsm_state_write = 1'b1;
      end
      S_WRITE_CN: begin
        fsm_state_req = 1'b1;
        fsm_state_write = 1'b1;
        fsm_state_addr = {cur_chan, 2'd1};
        fsm_state_wdata = {cordic_x[7:0], 56'd0};
        fsm_state_wmask = {8'hFF, 56'd0};
      end
      default: begin
      end
    endcase
  end

  // An update takes both rates of exactly one message. It reads word 1 and
  // then word 0, and no half of a message for its channel is written in
  // between. When a message for the channel has only its first half (word 0)
  // written, the code rate comes from that message in the queue rather than
  // from word 1, so that the loop does not wait for the second half.
  assign rates_split = aid_head_split && (aid_head_chan == cur_chan);
  assign aid_wait = ((state == S_CODE_WAIT) || (state == S_CODE_DATA) || (state == S_CAR_REQ))
                    && (aid_head_chan == cur_chan);

  // The two reads of a channel's closed set go in consecutive cycles, so
  // that a copy after an early epoch cannot fall between them. The moment
  // unit starts no entry meanwhile, and the reads rank above the observable
  // return.
  logic closed_read;
  assign closed_read = CLOSED_IN_STATE && ((state == S_READ) || (state == S_CLOSED_B));
  assign moment_hold = copy_hold || closed_read;

  // loop state port: copies, moment unit, closed set reads, observable return, sequencer, controller
  assign obs_gnt = obs_req && !copy_req && !moment_req && !closed_read && !stop;
  assign fsm_gnt = fsm_state_req && !copy_req && !moment_req && (closed_read || !obs_req) && !stop;
  assign ctl_gnt = ctl_req && !copy_req && !moment_req && !obs_req && !fsm_state_req && !stop;
  assign copy_yield = ctl_req && !ctl_gnt && !stop;

  always_comb begin
    state_mem_req = 1'b0;
    state_mem_write = 1'b0;
    state_mem_addr = ctl_addr;
    state_mem_wdata = ctl_wdata;
    state_mem_wmask = ctl_wmask;
    if (copy_req) begin
      state_mem_req = 1'b1;
      state_mem_write = 1'b1;
      state_mem_addr = copy_addr;
      state_mem_wdata = copy_wdata;
      state_mem_wmask = {64{1'b1}};
    end else if (moment_req) begin
      state_mem_req = 1'b1;
      state_mem_write = moment_write;
      state_mem_addr = moment_addr;
      state_mem_wdata = moment_wdata;
      state_mem_wmask = {64{1'b1}};
    end else if (obs_req && !closed_read && !stop) begin
      state_mem_req = 1'b1;
      state_mem_addr = obs_addr;
    end else if (fsm_state_req && (!stop || (state == S_CLOSED_B))) begin
      state_mem_req = 1'b1;
      state_mem_write = fsm_state_write;
      state_mem_addr = fsm_state_addr;
      state_mem_wdata = fsm_state_wdata;
      state_mem_wmask = fsm_state_wmask;
    end else if (ctl_req && !stop) begin
      state_mem_req = 1'b1;
      state_mem_write = ctl_write;
    end
  end

  l2trk_sram #(
    .WORDS (64),
    .WIDTH (64)
  ) u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (state_mem_req),
    .write        (state_mem_write),
    .addr         (state_mem_addr),
    .wdata        (state_mem_wdata),
    .wmask        (state_mem_wmask),
    .rdata        (state_rdata),
    .rvalid       (state_mem_rvalid),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_state)
  );

  // weight table port: sequencer first, then the controller
  assign fsm_table_req = (state == S_TABLE_REQ);
  assign table_gnt = table_req && !fsm_table_req && !stop;
  assign table_mem_req = (fsm_table_req || table_req) && !stop;
  assign table_mem_write = !fsm_table_req && table_write;
  assign table_mem_addr = fsm_table_req ? cn0 : table_addr;
  assign table_mem_wdata = table_wdata;

  l2trk_sram #(
    .WORDS (256),
    .WIDTH (16)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (table_mem_req),
    .write        (table_mem_write),
    .addr         (table_mem_addr),
    .wdata        (table_mem_wdata),
    .wmask        (16'hFFFF),
    .rdata        (table_rdata),
    .rvalid       (table_mem_rvalid),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_table)
  );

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

  // sequencer invariants
  assert property (@(posedge clk) disable iff (!rst_n || stop || !checks_on)
    (state == S_MOMENT) |-> !cordic_busy)
    else $error("loop: CORDIC still running when its registers are reused");

  assert property (@(posedge clk) disable iff (!rst_n || stop || !checks_on)
    (state == S_MOMENT_M4) |-> moment_m4_valid)
    else $error("loop: m4 did not follow the count word");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (state == S_CODE_WAIT || state == S_CAR_WAIT || state == S_CLOSED_B || state == S_CLOSED_SUMS)
    |=> state_mem_rvalid)
    else $error("loop: loop state read data missing");

  assert property (@(posedge clk) disable iff (!rst_n || stop || !checks_on)
    (state == S_CLOSED_B) |-> fsm_gnt)
    else $error("loop: second closed set read of channel %0d not granted", cur_chan);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(copy_req && moment_req))
    else $error("loop: closed set copy met a moment unit access");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (state == S_TABLE_WAIT) |=> table_mem_rvalid)
    else $error("loop: weight table read data missing");

  assert property (@(posedge clk) disable iff (!rst_n || stop || !checks_on)
    !(commit_event && (state != S_IDLE) && (state != S_READY)))
    else $error("loop: channel %0d not ready at its rate sample", cur_chan);

  assert property (@(posedge clk) disable iff (!rst_n || stop || !checks_on)
    !(insert_pipe[2] && start_pending))
    else $error("loop: channel %0d started before the previous one", entry_chan);

endmodule
