// Correlator lane unit test

module lane_tb;
  import l2trk_pkg::*;

  localparam int RANDOM_CYCLES = 60000;
  localparam int DIRECTED_SAMPLES = 2200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  logic              proc_valid;
  logic [1:0]        proc_slot;
  logic [3:0]        proc_i;
  logic [3:0]        proc_q;
  logic              proc_period;
  logic              ctx_write;
  logic [1:0]        ctx_slot;
  logic [3:0]        ctx_word;
  logic [31:0]       ctx_wdata;
  logic              rate_write;
  logic [1:0]        rate_slot;
  logic [31:0]       rate_car;
  logic [31:0]       rate_code;
  logic [1:0]        rd_slot;
  logic [3:0]        rd_word;
  logic [31:0]       rd_data;
  logic              dump_valid;
  logic [1:0]        dump_slot;
  logic              dump_period;
  logic [SUM_W-1:0]  dump_ei;
  logic [SUM_W-1:0]  dump_eq;
  logic [SUM_W-1:0]  dump_pi;
  logic [SUM_W-1:0]  dump_pq;
  logic [SUM_W-1:0]  dump_li;
  logic [SUM_W-1:0]  dump_lq;

  l2trk_lane dut (.*);

  always #5 clk = ~clk;

  // Reference model written from the specification

  localparam logic [11:0] X1A_INIT = 12'b001001001000;
  localparam logic [11:0] X1B_INIT = 12'b010101010100;
  localparam logic [11:0] X2A_INIT = 12'b100100100101;
  localparam logic [11:0] X2B_INIT = 12'b010101010100;

  typedef struct {
    logic        enable;
    logic [31:0] car_rate;
    logic [31:0] car_phase;
    logic [15:0] car_cycles;
    logic [31:0] code_rate;
    logic [31:0] code_phase;
    logic        half;
    logic        early;
    logic        prompt;
    logic        late;
    logic [5:0]  win_len;
    logic [5:0]  win_left;
    logic [11:0] x1a;
    logic [11:0] x1b;
    logic [11:0] x2a;
    logic [11:0] x2b;
    logic [23:0] x1_chip;
    logic [23:0] x2_chip;
    logic [14:0] sum [6];
  } context_t;

  typedef struct {
    logic [1:0]  slot;
    logic        period;
    logic [14:0] sum [6];
  } dump_t;

  context_t model [3];
  dump_t    expected [int];
  int       last_proc [3];
  int       errors = 0;
  int       dumps_seen = 0;
  int       reads_checked = 0;
  int       generator_checks = 0;

  // register sequences over one short cycle, for the generator cross-check
  logic [11:0] seq_x1a [4092];
  logic [11:0] seq_x1b [4093];
  logic [11:0] seq_x2a [4092];
  logic [11:0] seq_x2b [4093];

  function automatic logic [11:0] shift(input logic [11:0] r, input logic [11:0] taps);
    return {r[10:0], ^(r & taps)};
  endfunction

  // taps as stage masks, bit n-1 for stage n
  localparam logic [11:0] TAPS_X1A = 12'b110010100000;
  localparam logic [11:0] TAPS_X1B = 12'b111110010011;
  localparam logic [11:0] TAPS_X2A = 12'b111111011101;
  localparam logic [11:0] TAPS_X2B = 12'b100110001110;

  function automatic void build_sequences();
    seq_x1a[0] = X1A_INIT;
    seq_x2a[0] = X2A_INIT;
    for (int n = 1; n < 4092; n++) begin
      seq_x1a[n] = shift(seq_x1a[n-1], TAPS_X1A);
      seq_x2a[n] = shift(seq_x2a[n-1], TAPS_X2A);
    end
    seq_x1b[0] = X1B_INIT;
    seq_x2b[0] = X2B_INIT;
    for (int n = 1; n < 4093; n++) begin
      seq_x1b[n] = shift(seq_x1b[n-1], TAPS_X1B);
      seq_x2b[n] = shift(seq_x2b[n-1], TAPS_X2B);
    end
  endfunction

  // state of the X1 and X2 registers at a chip index, by counting cycles
  function automatic void x1_at(input int n, output logic [11:0] a, output logic [11:0] b);
    a = seq_x1a[n % 4092];
    b = (n >= 3749 * 4093) ? seq_x1b[4092] : seq_x1b[n % 4093];
  endfunction

  function automatic void x2_at(input int n, output logic [11:0] a, output logic [11:0] b);
    a = (n >= 3750 * 4092) ? seq_x2a[4091] : seq_x2a[n % 4092];
    b = (n >= 3749 * 4093) ? seq_x2b[4092] : seq_x2b[n % 4093];
  endfunction

  function automatic void step_generator(inout context_t c);
    if (c.x1_chip == 24'd15344999) begin
      c.x1_chip = '0;
      c.x1a = X1A_INIT;
      c.x1b = X1B_INIT;
    end else begin
      c.x1a = (c.x1a == seq_x1a[4091]) ? X1A_INIT : shift(c.x1a, TAPS_X1A);
      if (c.x1_chip + 1 < 24'd15344657) begin
        c.x1b = (c.x1b == seq_x1b[4092]) ? X1B_INIT : shift(c.x1b, TAPS_X1B);
      end
      c.x1_chip = c.x1_chip + 1;
    end
    if (c.x2_chip == 24'd15345036) begin
      c.x2_chip = '0;
      c.x2a = X2A_INIT;
      c.x2b = X2B_INIT;
    end else begin
      if (c.x2_chip + 1 < 24'd15345000) begin
        c.x2a = (c.x2a == seq_x2a[4091]) ? X2A_INIT : shift(c.x2a, TAPS_X2A);
      end
      if (c.x2_chip + 1 < 24'd15344657) begin
        c.x2b = (c.x2b == seq_x2b[4092]) ? X2B_INIT : shift(c.x2b, TAPS_X2B);
      end
      c.x2_chip = c.x2_chip + 1;
    end
  endfunction

  function automatic int cos_of(input int k);
    int table_cos [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return table_cos[k];
  endfunction

  function automatic int sin_of(input int k);
    int table_sin [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return table_sin[k];
  endfunction

  // one sample of one channel, in the order of the specification
  function automatic void model_proc(input int s, input logic [3:0] i, input logic [3:0] q,
                                     input logic period, input int cycle);
    context_t c;
    int k;
    int wiped_i;
    int wiped_q;
    int si;
    int sq;
    logic [47:0] car;
    logic [32:0] code;
    logic close;
    logic was_half;
    int product [6];
    dump_t d;

    c = model[s];
    if (!c.enable) return;

    si = int'($signed(i));
    sq = int'($signed(q));
    k = int'(c.car_phase[31:29]);
    wiped_i = si * cos_of(k) + sq * sin_of(k);
    wiped_q = sq * cos_of(k) - si * sin_of(k);

    car = {c.car_cycles, c.car_phase} + {{16{c.car_rate[31]}}, c.car_rate};
    {c.car_cycles, c.car_phase} = car;

    code = {1'b0, c.code_phase} + {1'b0, c.code_rate};
    c.code_phase = code[31:0];
    close = 1'b0;
    if (code[32]) begin
      was_half = c.half;
      if (c.half) begin
        step_generator(c);
        c.half = 1'b0;
      end else begin
        c.half = 1'b1;
      end
      c.late = c.prompt;
      c.prompt = c.early;
      c.early = c.x1a[11] ^ c.x1b[11] ^ c.x2a[11] ^ c.x2b[11];
      if (!was_half) begin
        if (c.win_left == 6'd1) begin
          close = 1'b1;
          c.win_left = c.win_len;
        end else begin
          c.win_left = c.win_left - 1;
        end
      end
    end

    product[0] = c.early ? -wiped_i : wiped_i;
    product[1] = c.early ? -wiped_q : wiped_q;
    product[2] = c.prompt ? -wiped_i : wiped_i;
    product[3] = c.prompt ? -wiped_q : wiped_q;
    product[4] = c.late ? -wiped_i : wiped_i;
    product[5] = c.late ? -wiped_q : wiped_q;

    if (close) begin
      d.slot = 2'(s);
      d.period = period;
      d.sum = c.sum;
      expected[cycle + 3] = d;
    end
    for (int n = 0; n < 6; n++) begin
      c.sum[n] = close ? 15'(product[n]) : c.sum[n] + 15'(product[n]);
    end
    model[s] = c;
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < 3; s++) begin
      model[s].enable = 1'b1;
      model[s].car_rate = '0;
      model[s].car_phase = '0;
      model[s].car_cycles = '0;
      model[s].code_rate = 32'h68C154CA;
      model[s].code_phase = '0;
      model[s].half = 1'b0;
      model[s].early = 1'b0;
      model[s].prompt = 1'b0;
      model[s].late = 1'b0;
      model[s].win_len = 6'd20;
      model[s].win_left = 6'd20;
      model[s].x1a = X1A_INIT;
      model[s].x1b = X1B_INIT;
      model[s].x2a = X2A_INIT;
      model[s].x2b = X2B_INIT;
      model[s].x1_chip = '0;
      model[s].x2_chip = '0;
      for (int n = 0; n < 6; n++) model[s].sum[n] = '0;
      last_proc[s] = -100;
    end
  endfunction

  function automatic void model_write(input int s, input int word, input logic [31:0] d);
    case (word)
      0: model[s].car_rate = d;
      1: model[s].car_phase = d;
      2: model[s].car_cycles = d[15:0];
      3: model[s].code_rate = d;
      4: model[s].code_phase = d;
      5: begin
        model[s].enable = d[31];
        model[s].win_len = d[17:12];
        model[s].win_left = d[11:6];
        model[s].late = d[3];
        model[s].prompt = d[2];
        model[s].early = d[1];
        model[s].half = d[0];
      end
      6: {model[s].x1b, model[s].x1a} = d[23:0];
      7: {model[s].x2b, model[s].x2a} = d[23:0];
      8: model[s].x1_chip = d[23:0];
      9: model[s].x2_chip = d[23:0];
      13: begin
        model[s].win_len = d[13:8];
        if (d[5:0] != 0) model[s].win_left = d[5:0];
      end
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input int s, input int word);
    context_t c;
    c = model[s];
    case (word)
      0: return c.car_rate;
      1: return c.car_phase;
      2: return {16'd0, c.car_cycles};
      3: return c.code_rate;
      4: return c.code_phase;
      5: return {c.enable, 13'd0, c.win_len, c.win_left, 2'd0, c.late, c.prompt, c.early, c.half};
      6: return {8'd0, c.x1b, c.x1a};
      7: return {8'd0, c.x2b, c.x2a};
      8: return {8'd0, c.x1_chip};
      9: return {8'd0, c.x2_chip};
      default: return '0;
    endcase
  endfunction

  // Checks at the end of each cycle

  int cycle = 0;

  task automatic check_cycle();
    if (expected.exists(cycle)) begin
      dump_t d;
      d = expected[cycle];
      expected.delete(cycle);
      dumps_seen++;
      if (!dump_valid || dump_slot != d.slot || dump_period != d.period
          || dump_ei != d.sum[0] || dump_eq != d.sum[1] || dump_pi != d.sum[2]
          || dump_pq != d.sum[3] || dump_li != d.sum[4] || dump_lq != d.sum[5]) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR cycle %0d: dump slot %0d expected %0d %0d %0d %0d %0d %0d, got valid %0d slot %0d %0d %0d %0d %0d %0d %0d",
                   cycle, d.slot, d.sum[0], d.sum[1], d.sum[2], d.sum[3], d.sum[4], d.sum[5],
                   dump_valid, dump_slot, dump_ei, dump_eq, dump_pi, dump_pq, dump_li, dump_lq);
        end
      end
    end else if (dump_valid) begin
      errors++;
      if (errors < 10) $display("ERROR cycle %0d: unexpected dump of slot %0d", cycle, dump_slot);
    end

    // read the context only when no proc of that slot is in flight
    if (cycle - last_proc[rd_slot] > 2) begin
      logic [31:0] want;
      want = model_read(int'(rd_slot), int'(rd_word));
      reads_checked++;
      if (rd_data !== want) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR cycle %0d: slot %0d word %0d read %08h, expected %08h",
                   cycle, rd_slot, rd_word, rd_data, want);
        end
      end
    end
  endtask

  // compare the generator registers with the counters' cycle positions
  task automatic check_generator(input int s);
    logic [11:0] a;
    logic [11:0] b;
    x1_at(int'(model[s].x1_chip), a, b);
    if (a != model[s].x1a || b != model[s].x1b) begin
      errors++;
      if (errors < 10) $display("ERROR slot %0d: X1 at chip %0d is %03h %03h, expected %03h %03h",
                                s, model[s].x1_chip, model[s].x1a, model[s].x1b, a, b);
    end
    x2_at(int'(model[s].x2_chip), a, b);
    if (a != model[s].x2a || b != model[s].x2b) begin
      errors++;
      if (errors < 10) $display("ERROR slot %0d: X2 at chip %0d is %03h %03h, expected %03h %03h",
                                s, model[s].x2_chip, model[s].x2a, model[s].x2b, a, b);
    end
    generator_checks++;
  endtask

  // Stimulus

  task automatic idle_inputs();
    proc_valid = 1'b0;
    proc_slot = '0;
    proc_i = '0;
    proc_q = '0;
    proc_period = 1'b0;
    ctx_write = 1'b0;
    ctx_slot = '0;
    ctx_word = '0;
    ctx_wdata = '0;
    rate_write = 1'b0;
    rate_slot = '0;
    rate_car = '0;
    rate_code = '0;
    rd_slot = 2'($urandom_range(0, 2));
    rd_word = 4'($urandom_range(0, 15));
  endtask

  // advance one cycle: apply the model's events of this cycle after the checks
  task automatic next_cycle();
    @(negedge clk);
    check_cycle();
    if (proc_valid) begin
      model_proc(int'(proc_slot), proc_i, proc_q, proc_period, cycle);
      last_proc[proc_slot] = cycle;
    end
    if (rate_write) begin
      model[rate_slot].car_rate = rate_car;
      model[rate_slot].code_rate = rate_code;
    end
    if (ctx_write) model_write(int'(ctx_slot), int'(ctx_word), ctx_wdata);
    @(posedge clk);
    #1;
    cycle++;
    idle_inputs();
  endtask

  task automatic write_now(input int s, input int word, input logic [31:0] d);
    ctx_write = 1'b1;
    ctx_slot = 2'(s);
    ctx_word = 4'(word);
    ctx_wdata = d;
    next_cycle();
  endtask

  // load a consistent generator state: X1 at chip n1, X2 at chip n2
  task automatic load_generator(input int s, input int n1, input int n2);
    logic [11:0] a;
    logic [11:0] b;
    x1_at(n1, a, b);
    write_now(s, 6, {8'd0, b, a});
    x2_at(n2, a, b);
    write_now(s, 7, {8'd0, b, a});
    write_now(s, 8, 32'(n1));
    write_now(s, 9, 32'(n2));
  endtask

  int slot_next;
  int sample_count;

  initial begin
    build_sequences();
    idle_inputs();
    model_reset();
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Directed: step the generator across both epoch ends
    $display("lane_tb: generator across the epoch ends");
    load_generator(0, 15344990, 15345030);
    load_generator(1, 15344640, 15344990);
    load_generator(2, 15344995, 15345020);
    for (int s = 0; s < 3; s++) begin
      write_now(s, 3, 32'hF0000000);
      check_generator(s);
    end
    for (sample_count = 0; sample_count < DIRECTED_SAMPLES; sample_count++) begin
      for (int s = 0; s < 3; s++) begin
        proc_valid = 1'b1;
        proc_slot = 2'(s);
        proc_i = 4'($urandom);
        proc_q = 4'($urandom);
        proc_period = sample_count[6];
        next_cycle();
        check_generator(s);
      end
    end

    // Random: samples, context writes and rate writes in any cycle
    $display("lane_tb: random traffic, %0d cycles", RANDOM_CYCLES);
    slot_next = 0;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      if (slot_next != 0 || $urandom_range(0, 3) != 0) begin
        if (cycle - last_proc[slot_next] >= 3 && $urandom_range(0, 9) != 0) begin
          proc_valid = 1'b1;
          proc_slot = 2'(slot_next);
          proc_i = 4'($urandom);
          proc_q = 4'($urandom);
          proc_period = (n / 700) % 2 == 1;
          slot_next = (slot_next + 1) % 3;
        end
      end
      if ($urandom_range(0, 5) == 0) begin
        int word;
        logic [31:0] data;
        word = $urandom_range(0, 15);
        data = $urandom;
        if (word == 3) data[31:30] = 2'b11;
        if (word == 5) begin
          data[31] = ($urandom_range(0, 7) != 0);
          data[17:12] = 6'($urandom_range(8, 63));
          data[11:6] = 6'($urandom_range(1, 63));
        end
        if (word == 8) data[23:0] = 24'(15344600 + $urandom_range(0, 400));
        if (word == 9) data[23:0] = 24'(15344600 + $urandom_range(0, 437));
        if (word == 13) begin
          data[13:8] = 6'($urandom_range(8, 63));
          if ($urandom_range(0, 1) == 0) data[5:0] = '0;
        end
        ctx_write = 1'b1;
        ctx_slot = 2'($urandom_range(0, 2));
        ctx_word = 4'(word);
        ctx_wdata = data;
      end
      if ($urandom_range(0, 19) == 0) begin
        rate_write = 1'b1;
        rate_slot = 2'($urandom_range(0, 2));
        rate_car = $urandom;
        rate_code = {2'b11, 30'($urandom)};
      end
      next_cycle();
    end
    repeat (5) next_cycle();

    $display("lane_tb: %0d dumps, %0d reads, %0d generator checks", dumps_seen, reads_checked, generator_checks);
    if (errors == 0 && dumps_seen > 100) begin
      $display("lane_tb: PASS");
    end else begin
      $error("lane_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
