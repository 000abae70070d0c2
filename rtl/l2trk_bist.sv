// Memory BIST controller

module l2trk_bist
  import l2trk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // start from CTRL.BIST_START
  input  logic                  start,

  // BIST_PAUSE write and read
  input  logic                  pause_write,
  input  logic [PAUSE_W-1:0]    pause_cycles,
  output logic [PAUSE_W-1:0]    pause_left,

  // tracking stays stopped until the next reset
  output logic                  stop,
  output logic                  running,

  // tracking held for a pause, and either hold in the next cycle
  output logic                  pause,
  output logic                  hold_next,

  // broadcast to the collars
  output logic                  top_en,
  output logic [BANKS-1:0]      bank_en,
  output logic [1:0]            op,
  output logic [7:0]            addr,
  output logic [1:0]            pattern,
  output logic                  clear,

  // sticky fail bits of the collars
  input  logic [2:0]            top_fail,
  input  logic [BANKS-1:0][2:0] bank_fail,

  // BIST_STATUS
  output logic [16:0]           status
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam int LEVELS = 1 + BANKS;
  localparam int LAST_ELEMENT = 5;
  localparam int SETTLE_CYCLES = BIST_SETTLE_CYCLES;
  localparam int HOLD_CYCLES = 4;
  localparam int DRAIN_CYCLES = 8;
  localparam int TOP_STEP = 2 + BIST_DRAIN_CYCLES;
  localparam int TAIL_CYCLES = 4;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_CLEAR,
    BIST_SETTLE,
    BIST_MARCH,
    BIST_HOLD,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t  state;
  logic [2:0]   level;
  logic [2:0]   element;
  logic         second;
  logic [7:0]   step;
  logic [5:0]   wait_count;
  logic         done;
  logic         element_double;
  logic         element_down;
  logic         last_op_of_address;
  logic [1:0]   next_op;
  logic [1:0]   next_pattern;
  logic [LEVELS-1:0] level_en;
  logic [3*BANKS+2:0] fail_bits;

  // pause
  logic         march_start;
  logic         stop_next;
  logic         pause_request;
  logic         pause_last;
  logic         pause_tail_phase;
  logic         pause_next;
  logic         pause_en;
  logic         pause_top;
  logic [5:0]   pause_step;
  logic [1:0]   pause_tail;

  // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign element_double = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign last_op_of_address = ~element_double | second;

  always_comb begin
    if (element == 3'd0) begin
      next_op = OP_WRITE;
      next_pattern = 2'd0;
    end else if (element == 3'(LAST_ELEMENT)) begin
      next_op = OP_READ;
      next_pattern = 2'd0;
    end else begin
      next_op = second ? OP_WRITE : OP_READ;
      next_pattern = {1'b0, ~element[0] ^ second};
    end
  end

  // sequence the levels, one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      stop <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
      level <= '0;
      level_en <= '0;
      element <= '0;
      second <= 1'b0;
      step <= '0;
      wait_count <= '0;
      op <= OP_NONE;
      addr <= '0;
      pattern <= '0;
    end else begin
      clear <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            stop <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            clear <= 1'b1;
            level <= '0;
            state <= BIST_CLEAR;
          end
        end
        BIST_CLEAR: begin
          level_en <= LEVELS'(1) << level;
          wait_count <= 6'(SETTLE_CYCLES - 2);
          element <= '0;
          second <= 1'b0;
          step <= '0;
          state <= BIST_SETTLE;
        end
        BIST_SETTLE: begin
          wait_count <= wait_count - 6'd1;
          if (wait_count == 6'd0) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          op <= next_op;
          pattern <= next_pattern;
          addr <= element_down ? ~step : step;
          second <= element_double & ~second;
          if (last_op_of_address) begin
            step <= step + 8'd1;
            if (step == 8'hFF) begin
              element <= element + 3'd1;
              if (element == 3'(LAST_ELEMENT)) begin
                wait_count <= 6'(HOLD_CYCLES);
                state <= BIST_HOLD;
              end
            end
          end
        end
        BIST_HOLD: begin
          op <= OP_NONE;
          addr <= '0;
          pattern <= '0;
          wait_count <= wait_count - 6'd1;
          if (wait_count == 6'd0) begin
            if (level == 3'(LEVELS - 1)) begin
              level_en <= '0;
              wait_count <= 6'(DRAIN_CYCLES);
              state <= BIST_DRAIN;
            end else begin
              level <= level + 3'd1;
              level_en <= LEVELS'(1) << (level + 3'd1);
              wait_count <= 6'(SETTLE_CYCLES - 2);
              element <= '0;
              second <= 1'b0;
              step <= '0;
              state <= BIST_SETTLE;
            end
          end
        end
        default: begin
          wait_count <= wait_count - 6'd1;
          if (wait_count == 6'd0) begin
            running <= 1'b0;
            done <= 1'b1;
            state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // pause every level with no operation
  // The banks' enable is high in cycles 2 to N + 1 of the pause. The top's
  // comes 32 cycles later, in cycles 34 to N + 1, so that the observable words
  // that the banks still send are written into the snapshots first. The units
  // stay held four cycles after the enable falls, until every collar's
  // functional port is open again.
  assign march_start = (state == BIST_IDLE) & start;
  assign stop_next = stop | march_start;
  assign pause_request = pause_write & (pause_cycles != '0) & (state == BIST_IDLE) & ~done & ~pause;
  assign pause_last = pause_en & (pause_left == PAUSE_W'(1));
  assign pause_tail_phase = pause & ~pause_en & (pause_step > 6'd1);

  always_comb begin
    if (march_start) begin
      pause_next = 1'b0;
    end else if (pause_request) begin
      pause_next = 1'b1;
    end else if (pause_tail_phase && pause_tail == 2'(TAIL_CYCLES - 1)) begin
      pause_next = 1'b0;
    end else begin
      pause_next = pause;
    end
  end

  assign hold_next = stop_next | pause_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= 1'b0;
      pause_en <= 1'b0;
      pause_top <= 1'b0;
      pause_step <= '0;
      pause_tail <= '0;
      pause_left <= '0;
    end else begin
      pause <= pause_next;
      if (march_start) begin
        pause_en <= 1'b0;
        pause_top <= 1'b0;
        pause_left <= '0;
      end else if (pause_request) begin
        pause_step <= '0;
        pause_tail <= '0;
        pause_left <= pause_cycles;
      end else if (pause) begin
        if (pause_step != 6'(TOP_STEP)) begin
          pause_step <= pause_step + 6'd1;
        end
        if (pause_tail_phase) begin
          pause_tail <= pause_tail + 2'd1;
        end
        if (pause_en) begin
          pause_left <= pause_left - PAUSE_W'(1);
        end
        if (pause_last) begin
          pause_en <= 1'b0;
          pause_top <= 1'b0;
        end else begin
          if (pause_step == 6'd1) begin
            pause_en <= 1'b1;
          end
          if (pause_en && pause_step == 6'(TOP_STEP - 1)) begin
            pause_top <= 1'b1;
          end
        end
      end
    end
  end

  assign top_en = level_en[0] | pause_top;
  assign bank_en = level_en[LEVELS-1:1] | {BANKS{pause_en}};

  // copy the fail bits, top first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_bits <= '0;
    end else begin
      fail_bits <= {bank_fail, top_fail};
    end
  end

  assign status = {fail_bits, running, done};

  // start the checks one cycle after the first reset
  // The start values keep the assertions quiet while a simulation runs from a
  // random or unknown state. Only the assertions read these flags, so
  // synthesis drops them.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      checks_on <= reset_seen;
    end
  end

  // check one level at a time, and no operation in a pause
  always_ff @(posedge clk) begin
    if (checks_on && |level_en) begin
      assert ($onehot(level_en)) else $error("more than one BIST level enabled");
    end
    if (checks_on && pause) begin
      assert (!running && op == OP_NONE && level_en == '0) else $error("BIST operation during a pause");
    end
    if (checks_on && (pause_en || pause_top)) begin
      assert (pause) else $error("pause enable outside a pause");
    end
  end

endmodule
