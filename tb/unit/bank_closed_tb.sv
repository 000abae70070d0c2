// Bank closed set and ring stop

module bank_closed_tb;
  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;
  localparam logic [1:0] OP_NONE = 2'd0;

  logic        clk;
  logic        rst_n;
  logic [7:0]  smp_data;
  logic        smp_valid;
  logic        smp_epoch;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_read;
  logic [31:0] cfg_rdata;
  logic        cfg_rvalid;
  logic [63:0] obs_data;
  logic        obs_valid;
  logic        bist_en;
  logic [1:0]  bist_op;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic [2:0]  bist_fail;
  logic [7:0]  scan_out;

  real period_ns = 6.45;
  int  errors;
  int  checks;

  l2trk_bank dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_epoch    (smp_epoch),
    .aid_data     (96'd0),
    .aid_valid    (1'b0),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_write    (cfg_write),
    .cfg_read     (cfg_read),
    .cfg_rdata    (cfg_rdata),
    .cfg_rvalid   (cfg_rvalid),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  task automatic expect_equal(input string what, input longint seen, input longint expected);
    checks++;
    if (seen != expected) fail($sformatf("%s is %0d, expected %0d", what, seen, expected));
  endtask

  // Reset and port access

  task automatic reset_bank();
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_data = 8'd0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    bist_en = 1'b0;
    bist_op = OP_NONE;
    bist_addr = 8'd0;
    bist_pattern = 2'd0;
    bist_clear = 1'b0;
    repeat (40) @(negedge clk);
    // pulse the reset once more, because a two-state simulation starts the
    // bank's reset stage at 0, so that the first pulse makes no edge at the units
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(negedge clk);
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_write = write;
    cfg_read = !write;
    @(negedge clk);
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    waited = 1;
    while (!cfg_rvalid && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (!cfg_rvalid) fail($sformatf("register %03h not answered", addr));
    else if (waited > 24) fail($sformatf("register %03h answered after %0d cycles", addr, waited));
    result = cfg_rdata;
  endtask

  task automatic cfg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] answer;
    cfg_access(1'b1, addr, data, answer);
    if (answer !== 32'd0) fail($sformatf("write to %03h answered with %08h", addr, answer));
  endtask

  task automatic cfg_rd(input logic [11:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
  endtask

  function automatic logic [11:0] ctx_addr(input int chan, input int word);
    return 12'((chan << 4) | word);
  endfunction

  function automatic logic [11:0] state_addr(input int chan, input int word, input int half);
    return 12'h200 | 12'(((4 * chan + word) << 1) | half);
  endfunction

  // Reference model of the channels, from the specification

  localparam logic [11:0] X1A_START = 12'h248;
  localparam logic [11:0] X1B_START = 12'h554;
  localparam logic [11:0] X2A_START = 12'h925;
  localparam logic [11:0] X2B_START = 12'h554;
  localparam logic [11:0] X1A_TAPS = 12'b1100_1010_0000;
  localparam logic [11:0] X1B_TAPS = 12'b1111_1001_0011;
  localparam logic [11:0] X2A_TAPS = 12'b1111_1101_1101;
  localparam logic [11:0] X2B_TAPS = 12'b1001_1000_1110;

  logic [11:0] x1a_final, x1b_final, x2a_final, x2b_final;

  function automatic logic [11:0] shift_register(input logic [11:0] state, input logic [11:0] taps);
    return {state[10:0], ^(state & taps)};
  endfunction

  function automatic logic [11:0] run_register(input logic [11:0] state, input logic [11:0] taps, input int steps);
    for (int step = 0; step < steps; step++) state = shift_register(state, taps);
    return state;
  endfunction

  logic [31:0] m_car_rate [N];
  logic [47:0] m_carrier [N];
  logic [31:0] m_code_rate [N];
  logic [31:0] m_code_phase [N];
  bit          m_enable [N];
  bit          m_half [N];
  bit          m_early [N];
  bit          m_prompt [N];
  bit          m_late [N];
  int          m_win_len [N];
  int          m_win_left [N];
  logic [11:0] m_x1a [N], m_x1b [N], m_x2a [N], m_x2b [N];
  int          m_x1_chip [N], m_x2_chip [N];
  logic [14:0] m_sum [N][6];
  bit          m_close [N];
  int          m_k [N];

  // one chip of the generator; the holds lie far beyond the chips reached here
  task automatic step_generator(input int j);
    m_x1a[j] = (m_x1a[j] == x1a_final) ? X1A_START : shift_register(m_x1a[j], X1A_TAPS);
    m_x1b[j] = (m_x1b[j] == x1b_final) ? X1B_START : shift_register(m_x1b[j], X1B_TAPS);
    m_x2a[j] = (m_x2a[j] == x2a_final) ? X2A_START : shift_register(m_x2a[j], X2A_TAPS);
    m_x2b[j] = (m_x2b[j] == x2b_final) ? X2B_START : shift_register(m_x2b[j], X2B_TAPS);
    m_x1_chip[j]++;
    m_x2_chip[j]++;
  endtask

  function automatic bit generator_chip(input int j);
    return m_x1a[j][11] ^ m_x1b[j][11] ^ m_x2a[j][11] ^ m_x2b[j][11];
  endfunction

  task automatic model_reset_channel(input int j);
    m_car_rate[j] = 32'd0;
    m_carrier[j] = 48'd0;
    m_code_rate[j] = 32'h68C154CA;
    m_code_phase[j] = 32'd0;
    m_enable[j] = 1'b1;
    m_half[j] = 1'b0;
    m_early[j] = 1'b0;
    m_prompt[j] = 1'b0;
    m_late[j] = 1'b0;
    m_win_len[j] = 20;
    m_win_left[j] = 20;
    m_x1a[j] = X1A_START;
    m_x1b[j] = X1B_START;
    m_x2a[j] = X2A_START;
    m_x2b[j] = X2B_START;
    m_x1_chip[j] = 0;
    m_x2_chip[j] = 0;
    for (int s = 0; s < 6; s++) m_sum[j][s] = 15'd0;
  endtask

  // steps 2 and 3 of a sample, keeping the rotation of step 1
  task automatic model_advance(input int j);
    logic [32:0] code_sum;
    bit          half_before;
    m_k[j] = int'(m_carrier[j][31:29]);
    m_close[j] = 1'b0;
    if (!m_enable[j]) return;
    m_carrier[j] = m_carrier[j] + 48'(signed'(m_car_rate[j]));
    code_sum = {1'b0, m_code_phase[j]} + {1'b0, m_code_rate[j]};
    m_code_phase[j] = code_sum[31:0];
    if (code_sum[32]) begin
      half_before = m_half[j];
      if (m_half[j]) begin
        step_generator(j);
        m_half[j] = 1'b0;
      end else begin
        m_half[j] = 1'b1;
      end
      m_late[j] = m_prompt[j];
      m_prompt[j] = m_early[j];
      m_early[j] = generator_chip(j);
      if (!half_before) begin
        if (m_win_left[j] == 1) begin
          m_close[j] = 1'b1;
          m_win_left[j] = m_win_len[j];
        end else begin
          m_win_left[j]--;
        end
      end
    end
  endtask

  localparam int COS [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SIN [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  // sums dumped by the last sample, in close order
  typedef struct {
    int          chan;
    int          sample;
    logic [14:0] sums [6];
  } dump_t;
  dump_t dumps [$];

  // steps 1, 4 and 5
  task automatic model_accumulate(input int j, input int i, input int q, input int sample);
    int in_phase;
    int quadrature;
    int product [6];
    bit chip [3];
    if (!m_enable[j]) return;
    in_phase = i * COS[m_k[j]] + q * SIN[m_k[j]];
    quadrature = q * COS[m_k[j]] - i * SIN[m_k[j]];
    chip = '{m_early[j], m_prompt[j], m_late[j]};
    for (int r = 0; r < 3; r++) begin
      product[2 * r] = chip[r] ? -in_phase : in_phase;
      product[2 * r + 1] = chip[r] ? -quadrature : quadrature;
    end
    if (m_close[j]) begin
      dump_t dump;
      dump.chan = j;
      dump.sample = sample;
      dump.sums = m_sum[j];
      dumps.push_back(dump);
      for (int s = 0; s < 6; s++) m_sum[j][s] = 15'(product[s]);
    end else begin
      for (int s = 0; s < 6; s++) m_sum[j][s] = m_sum[j][s] + 15'(product[s]);
    end
  endtask

  // Sample port

  int samples_sent;

  task automatic send_sample(input int i, input int q, input bit epoch);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data = {4'(i), 4'(q)};
    smp_epoch = epoch;
    samples_sent++;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    @(negedge clk);
  endtask

  // one sample through the model and the bank, in the close order of the lanes
  task automatic send_modelled(input int i, input int q, input bit epoch);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) model_accumulate(3 * lane + slot, i, q, samples_sent);
    end
    send_sample(i, q, epoch);
  endtask


  // Context and loop state writes

  task automatic write_context(input int j);
    cfg_wr(ctx_addr(j, 0), m_car_rate[j]);
    cfg_wr(ctx_addr(j, 1), m_carrier[j][31:0]);
    cfg_wr(ctx_addr(j, 2), {16'd0, m_carrier[j][47:32]});
    cfg_wr(ctx_addr(j, 3), m_code_rate[j]);
    cfg_wr(ctx_addr(j, 4), m_code_phase[j]);
    cfg_wr(ctx_addr(j, 5), {m_enable[j], 13'd0, 6'(m_win_len[j]), 6'(m_win_left[j]), 2'd0,
                            m_late[j], m_prompt[j], m_early[j], m_half[j]});
    cfg_wr(ctx_addr(j, 6), {8'd0, m_x1b[j], m_x1a[j]});
    cfg_wr(ctx_addr(j, 7), {8'd0, m_x2b[j], m_x2a[j]});
    cfg_wr(ctx_addr(j, 8), 32'(m_x1_chip[j]));
    cfg_wr(ctx_addr(j, 9), 32'(m_x2_chip[j]));
  endtask

  task automatic clear_loop_state(input int j, input bit code_flag);
    for (int w = 0; w < 4; w++) begin
      cfg_wr(state_addr(j, w, 0), 32'd0);
      cfg_wr(state_addr(j, w, 1), (w == 1) ? 32'(code_flag) : 32'd0);
    end
  endtask

  // closed set word 24 + 2*j + k of the loop state
  function automatic logic [11:0] closed_addr(input int chan, input int k, input int half);
    return 12'h200 | 12'(((24 + 2 * chan + k) << 1) | half);
  endfunction

  // Integrators and moments of the model

  localparam int SHIFT = 4;
  localparam int LEVEL = 127;
  localparam longint MOST = 64'sd8388607;
  localparam longint LEAST = -64'sd8388608;

  longint open_acc [N][4];
  longint closed_acc [N][4];
  int     windows [N];
  int     m_count [N];
  logic [47:0] m_m2 [N];
  logic [63:0] m_m4 [N];

  function automatic int scale(input logic [14:0] sum);
    int value;
    value = int'(signed'(sum)) >>> SHIFT;
    if (value > LEVEL) return LEVEL;
    if (value < -LEVEL) return -LEVEL;
    return value;
  endfunction

  // add the four loop products of a dump, sums in the order EI EQ PI PQ LI LQ
  task automatic integrate(input dump_t dump);
    int y [6];
    longint product [4];
    int j;
    j = dump.chan;
    windows[j]++;
    for (int s = 0; s < 6; s++) y[s] = scale(dump.sums[s]);
    product[0] = y[2] * y[2] - y[3] * y[3];
    product[1] = 2 * y[2] * y[3];
    product[2] = y[0] * y[0] + y[1] * y[1] - y[4] * y[4] - y[5] * y[5];
    product[3] = y[2] * y[2] + y[3] * y[3];
    for (int p = 0; p < 4; p++) begin
      longint total;
      total = open_acc[j][p] + (product[p] >>> 2);
      if (total > MOST) total = MOST;
      if (total < LEAST) total = LEAST;
      open_acc[j][p] = total;
    end
  endtask

  // update the moment words with the prompt sums of a window entry
  task automatic add_moment(input dump_t dump);
    longint a;
    longint b;
    longint m;
    int j;
    j = dump.chan;
    a = longint'(signed'(dump.sums[2])) >>> 4;
    b = longint'(signed'(dump.sums[3])) >>> 4;
    m = a * a + b * b;
    if (m_count[j] < 65535) m_count[j]++;
    m_m2[j] = m_m2[j] + 48'(m);
    m_m4[j] = m_m4[j] + 64'(m * m);
  endtask

  // Set-up shared by the tests

  // Every channel runs the same code from the same state, so all six close
  // on one sample (a full-bank burst) about every 17 samples. With stagger
  // the windows are 12 chips long and two chips apart, so each channel
  // closes alone. The carrier phases differ, so the channels' sums differ.
  task automatic start_channels(input bit stagger);
    reset_bank();
    for (int e = 0; e < 256; e++) cfg_wr(12'h100 | 12'(e), {21'd0, 4'(SHIFT), 7'(LEVEL)});
    cfg_wr(12'h600, 32'h0);
    for (int j = 0; j < N; j++) begin
      model_reset_channel(j);
      m_carrier[j] = 48'(j % 8) << 29;
      m_code_rate[j] = 32'hF000_0000;
      m_win_len[j] = stagger ? 12 : 8;
      m_win_left[j] = stagger ? 12 - 2 * j : 8;
      write_context(j);
      clear_loop_state(j, 1'b0);
      windows[j] = 0;
      m_count[j] = 0;
      m_m2[j] = '0;
      m_m4[j] = '0;
      for (int p = 0; p < 4; p++) open_acc[j][p] = 0;
    end
    samples_sent = 0;
    dumps.delete();
  endtask

  // one sample near the prompt chip of channel 0, returning whether it closes windows
  task automatic send_prompt(input bit epoch, output bit closed);
    int i;
    int q;
    i = 5 + $urandom_range(2);
    q = $urandom_range(4) - 2;
    if (m_prompt[0]) i = -i;
    send_modelled(i, q, epoch);
    closed = (dumps.size() > 0);
    while (dumps.size() > 0) begin
      dump_t dump;
      dump = dumps.pop_front();
      integrate(dump);
      add_moment(dump);
    end
  endtask

  // Closed set: the epoch sample closes a window of every channel, so each
  // channel's last product of the ending period is still on its way while
  // the copies start. Three epochs cover both values of the period bit. The
  // closed words of each channel must hold exactly the windows that closed
  // up to and including the epoch sample.
  task automatic check_closed(input int epoch);
    logic [31:0] low;
    logic [31:0] high;
    for (int j = 0; j < N; j++) begin
      for (int k = 0; k < 2; k++) begin
        logic [63:0] expected;
        logic [63:0] seen;
        expected = {16'd0, 24'(closed_acc[j][2 * k]), 24'(closed_acc[j][2 * k + 1])};
        cfg_rd(closed_addr(j, k, 0), low);
        cfg_rd(closed_addr(j, k, 1), high);
        seen = {high, low};
        checks++;
        if (seen !== expected) begin
          fail($sformatf("closed: epoch %0d channel %0d word %0d is %016h, expected %016h", epoch, j, 24 + 2 * j + k,
                         seen, expected));
        end
      end
    end
  endtask

  task automatic test_closed();
    int next_epoch;
    bit closed;
    start_channels(1'b0);
    $display("bank_closed: closed set, three epochs on full-bank bursts");
    next_epoch = 60;
    for (int epoch = 0; epoch < 3; epoch++) begin
      int epoch_sample;
      int burst_windows;

      // run up to the first burst after the earliest epoch sample
      while (1) begin
        bit tag;
        int closing;
        for (int j = 0; j < N; j++) model_advance(j);
        closing = 0;
        for (int j = 0; j < N; j++) closing += m_close[j];
        tag = (closing == N) && (samples_sent >= next_epoch);
        if (closing != 0 && closing != N) fail($sformatf("closed: %0d channels close on sample %0d", closing,
                                                         samples_sent));
        epoch_sample = samples_sent;
        send_prompt(tag, closed);
        if (tag) break;
      end
      for (int j = 0; j < N; j++) begin
        for (int p = 0; p < 4; p++) begin
          closed_acc[j][p] = open_acc[j][p];
          open_acc[j][p] = 0;
        end
      end
      burst_windows = windows[0];

      // the next windows open the new period, then read the copies
      while (samples_sent < epoch_sample + 40) begin
        for (int j = 0; j < N; j++) model_advance(j);
        send_prompt(1'b0, closed);
      end
      $display("bank_closed: epoch %0d at sample %0d after %0d windows, channel 3 IC %0d IS %0d IE %0d IP %0d", epoch,
               epoch_sample, burst_windows, closed_acc[3][0], closed_acc[3][1], closed_acc[3][2], closed_acc[3][3]);
      check_closed(epoch);
      next_epoch = epoch_sample + 2048;
    end
  endtask

  // Ring stop: bist_en is raised without a memory test operation while the
  // moment unit works on a window entry, then lowered. The ring and the
  // moment unit must go on from where they stopped, so the moment words of
  // every channel count every window. The channels close on different
  // samples, so each entry is alone in the ring, and each pause starts a
  // cycle later than the one before.
  task automatic test_stop();
    bit closed;
    int pauses;
    logic [31:0] value [4];
    start_channels(1'b1);
    $display("bank_closed: ring stop, bist_en raised for 1 to 3 cycles, 4 to 16 cycles after a closing sample");
    pauses = 0;
    while (pauses < 39) begin
      for (int j = 0; j < N; j++) model_advance(j);
      send_prompt(1'b0, closed);
      if (closed && samples_sent > 30) begin
        repeat (4 + pauses % 13) @(negedge clk);
        bist_en = 1'b1;
        repeat (1 + pauses % 3) @(negedge clk);
        bist_en = 1'b0;
        repeat (3) @(negedge clk);
        pauses++;
      end
    end
    repeat (100) @(negedge clk);
    for (int j = 0; j < N; j++) begin
      for (int h = 0; h < 4; h++) cfg_rd(state_addr(j, 2 + h / 2, h % 2), value[h]);
      expect_equal($sformatf("stop: channel %0d count", j), value[1][31:16], m_count[j]);
      expect_equal($sformatf("stop: channel %0d m2", j), {value[1][15:0], value[0]}, m_m2[j]);
      checks++;
      if ({value[3], value[2]} !== m_m4[j]) begin
        fail($sformatf("stop: channel %0d m4 is %016h, expected %016h", j, {value[3], value[2]}, m_m4[j]));
      end
    end
    $display("bank_closed: %0d pauses, %0d windows of channel 0, its count %0d and m2 %0d", pauses, windows[0],
             m_count[0], m_m2[0]);
  endtask

  initial begin
    string test;
    errors = 0;
    checks = 0;
    x1a_final = run_register(X1A_START, X1A_TAPS, 4091);
    x1b_final = run_register(X1B_START, X1B_TAPS, 4092);
    x2a_final = run_register(X2A_START, X2A_TAPS, 4091);
    x2b_final = run_register(X2B_START, X2B_TAPS, 4092);
    rst_n = 1'b1;
    #1;
    // Without +test only the closed set runs.
    if (!$value$plusargs("test=%s", test)) test = "closed";
    if (test == "closed") test_closed();
    if (test == "stop") test_stop();
    if (!(test inside {"closed", "stop"})) fail($sformatf("no test %s", test));
    $display("bank_closed: %s, %0d checks, %0d errors", test, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $error("bank_closed_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("bank_closed: watchdog");
    $display("BENCH FAIL");
    $error("bank_closed_tb: watchdog");
    $finish;
  end

endmodule
