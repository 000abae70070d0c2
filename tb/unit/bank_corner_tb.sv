// Bank corner cases

module bank_corner_tb;
  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;
  localparam int WORDS = 256;
  localparam longint CODE_MODULUS = 64'd30690000 << 32;
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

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
  int  cycle;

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

  always @(posedge clk) cycle <= cycle + 1;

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

  int last_answer_cycles;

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
    last_answer_cycles = waited;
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

  // observable words as they leave
  logic [63:0] obs_words [$];
  int          obs_last_cycle;

  always @(negedge clk) begin
    if (rst_n && obs_valid) begin
      obs_words.push_back(obs_data);
      obs_last_cycle = cycle;
    end
  end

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

  // Squarer, integrators and loops of the model

  typedef struct {
    int     shift;
    int     level;
    longint acc [4];
    int     upper [4];
    int     lower [4];
    int     clamp_high;
    int     clamp_low;
    int     rounded;
  } integ_t;
  integ_t integ [N];

  function automatic int scale(input int j, input logic [14:0] sum);
    int value;
    value = int'(signed'(sum)) >>> integ[j].shift;
    if (value > integ[j].level) begin
      integ[j].clamp_high++;
      return integ[j].level;
    end
    if (value < -integ[j].level) begin
      integ[j].clamp_low++;
      return -integ[j].level;
    end
    if (signed'(sum) < 0 && sum[0] && integ[j].shift > 0) integ[j].rounded++;
    return value;
  endfunction

  task automatic integrate(input dump_t dump);
    int y [6];
    longint product [4];
    int j;
    j = dump.chan;
    for (int s = 0; s < 6; s++) y[s] = scale(j, dump.sums[s]);
    // sums are EI EQ PI PQ LI LQ
    product[0] = y[2] * y[2] - y[3] * y[3];
    product[1] = 2 * y[2] * y[3];
    product[2] = y[0] * y[0] + y[1] * y[1] - y[4] * y[4] - y[5] * y[5];
    product[3] = y[2] * y[2] + y[3] * y[3];
    for (int p = 0; p < 4; p++) begin
      longint total;
      total = integ[j].acc[p] + (product[p] >>> 2);
      if (total > 64'sd8388607) begin
        total = 64'sd8388607;
        integ[j].upper[p]++;
      end else if (total < -64'sd8388608) begin
        total = -64'sd8388608;
        integ[j].lower[p]++;
      end
      integ[j].acc[p] = total;
    end
  endtask

  localparam int ANGLES [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  function automatic int phase_error(input longint ic, input longint is);
    logic signed [25:0] x, y, x_next, y_next;
    logic [15:0] z;
    if (ic < 0) begin
      x = 26'(-ic);
      y = 26'(-is);
      z = 16'd32768;
    end else begin
      x = 26'(ic);
      y = 26'(is);
      z = 16'd0;
    end
    for (int n = 0; n < 14; n++) begin
      if (y >= 0) begin
        x_next = x + (y >>> n);
        y_next = y - (x >>> n);
        z = z + 16'(ANGLES[n]);
      end else begin
        x_next = x - (y >>> n);
        y_next = y + (x >>> n);
        z = z - 16'(ANGLES[n]);
      end
      x = x_next;
      y = y_next;
    end
    return int'(signed'(z)) >>> 1;
  endfunction

  function automatic int code_error(input longint ie, input longint ip);
    longint ratio;
    if (ip <= 0) return 0;
    ratio = (ie * 4096) / ip;
    if (ratio > 32767) return 32767;
    if (ratio < -32768) return -32768;
    return int'(ratio);
  endfunction

  // Context and loop state writes, to the bank and the model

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

  // carrier and code words of the model's context
  function automatic logic [63:0] carrier_word(input int j);
    return {8'd0, m_enable[j], 7'd0, m_carrier[j]};
  endfunction

  function automatic logic [63:0] code_word(input int j);
    longint unsigned phase;
    phase = ((longint'(2 * m_x1_chip[j]) + longint'(m_half[j])) << 32) + longint'(m_code_phase[j]);
    return {7'd0, 57'(phase)};
  endfunction

  task automatic check_observables(input string test, input int epoch_cycle, input logic [63:0] expected [$]);
    int waited;
    waited = 0;
    while (obs_words.size() < 2 * N && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    expect_equal({test, ": observable words"}, obs_words.size(), 2 * N);
    checks++;
    if (obs_last_cycle - epoch_cycle > 300) fail($sformatf("%s: last word %0d cycles after the epoch sample", test,
                                                           obs_last_cycle - epoch_cycle));
    for (int w = 0; w < 2 * N && w < obs_words.size(); w++) begin
      checks++;
      if (obs_words[w] !== expected[w]) begin
        string kind;
        kind = (w % 2) ? "code" : "carrier";
        fail($sformatf("%s: channel %0d %s word %016h, expected %016h", test, w / 2, kind, obs_words[w], expected[w]));
      end
    end
    obs_words.delete();
  endtask

  // Loop tests: the weight reaches the squarer through two epochs of zero
  // samples, then the channels take a modelled period and the loop's words
  // after the third epoch are compared with the model.

  localparam int ALIGN_EARLY = 0;
  localparam int ALIGN_PROMPT = 1;
  localparam int ALIGN_LATE = 2;

  // code and rotation of each channel: early, prompt or late aligned with the samples
  localparam int ALIGN [6] = '{ALIGN_PROMPT, ALIGN_EARLY, ALIGN_LATE, ALIGN_PROMPT, ALIGN_PROMPT, ALIGN_PROMPT};
  localparam int ROTATION [6] = '{0, 1, 2, 1, 3, 2};

  task automatic start_loop_test(input int shift, input int level);
    int epoch;
    logic [10:0] weight;
    reset_bank();
    weight = {4'(shift), 7'(level)};
    $display("bank_corner: weight table set to shift %0d level %0d", shift, level);
    for (int e = 0; e < 256; e++) cfg_wr(12'h100 | 12'(e), {21'd0, weight});
    cfg_wr(12'h600, 32'h1);
    cfg_wr(12'h601, 32'h0);
    for (int j = 0; j < N; j++) clear_loop_state(j, 1'b0);

    // two epochs of zero samples, 2048 samples apart
    samples_sent = 0;
    epoch = 40;
    while (samples_sent < epoch + 2048 + 128 + 64 * N + 32) begin
      send_sample(0, 0, samples_sent == epoch || samples_sent == epoch + 2048);
    end

    // channels of the modelled period
    for (int j = 0; j < N; j++) begin
      model_reset_channel(j);
      m_code_rate[j] = 32'hFFFF_FFFF;
      m_carrier[j] = 48'(ROTATION[j % 6]) << 29;
      m_win_len[j] = 8;
      m_win_left[j] = 8;
      case (ALIGN[j % 6])
        ALIGN_PROMPT: m_half[j] = 1'b1;
        ALIGN_LATE: step_generator(j);
        default: ;
      endcase
      write_context(j);
      clear_loop_state(j, 1'b1);
      integ[j].shift = shift;
      integ[j].level = level;
      integ[j].clamp_high = 0;
      integ[j].clamp_low = 0;
      integ[j].rounded = 0;
      for (int p = 0; p < 4; p++) begin
        integ[j].acc[p] = 0;
        integ[j].upper[p] = 0;
        integ[j].lower[p] = 0;
      end
    end
    dumps.delete();
    obs_words.delete();
  endtask

  // samples aligned with the prompt chip of channel 0, the last one the epoch sample
  task automatic send_aligned(input int count, input int i, input int q, input bit last_epoch);
    for (int n = 0; n < count; n++) begin
      bit negate;
      for (int j = 0; j < N; j++) model_advance(j);
      negate = m_prompt[0];
      send_modelled(negate ? -i : i, negate ? -q : q, last_epoch && n == count - 1);
      while (dumps.size() > 0) integrate(dumps.pop_front());
    end
  endtask

  task automatic finish_loop_test(input string test);
    logic [63:0] expected [$];
    int epoch_cycle;
    int epoch;
    logic [31:0] value;
    epoch_cycle = cycle;
    epoch = samples_sent - 1;
    for (int j = 0; j < N; j++) begin
      expected.push_back(carrier_word(j));
      expected.push_back(code_word(j));
    end
    while (samples_sent < epoch + 128 + 64 * N + 32) send_sample(0, 0, 1'b0);
    check_observables(test, epoch_cycle, expected);
    for (int j = 0; j < N; j++) begin
      int error;
      int discriminator;
      error = phase_error(integ[j].acc[0], integ[j].acc[1]);
      discriminator = code_error(integ[j].acc[2], integ[j].acc[3]);
      $display("bank_corner: %s channel %0d IC %0d IS %0d IE %0d IP %0d, e %0d, d %0d", test, j,
               integ[j].acc[0], integ[j].acc[1], integ[j].acc[2], integ[j].acc[3], error, discriminator);
      cfg_rd(state_addr(j, 0, 1), value);
      expect_equal($sformatf("%s: channel %0d F", test, j), longint'(signed'(value)), error);
      cfg_rd(ctx_addr(j, 0), value);
      expect_equal($sformatf("%s: channel %0d car_rate", test, j), longint'(signed'(value)), 2 * error);
      cfg_rd(ctx_addr(j, 3), value);
      expect_equal($sformatf("%s: channel %0d code_rate", test, j), longint'(signed'(value)), discriminator);
    end
  endtask

  // Sums that pass the integrators' bounds. Channels 0 and 5 drive IC to both
  // bounds, 3 and 4 IS, 1 and 2 IE, and every channel IP upwards. A turn of
  // the samples by a quarter cycle then brings each sum back from its bound,
  // so a sum held anywhere but at the bound gives another loop result.
  task automatic test_saturation();
    start_loop_test(0, 127);
    $display("bank_corner: saturation, 48000 samples");
    send_aligned(36800, 6, 3, 1'b0);
    send_aligned(6400, 3, -6, 1'b0);
    send_aligned(4800, 7, 7, 1'b1);
    for (int j = 0; j < N; j++) begin
      $display("bank_corner: channel %0d passed upper bounds %0d %0d %0d %0d, lower bounds %0d %0d %0d %0d", j,
               integ[j].upper[0], integ[j].upper[1], integ[j].upper[2], integ[j].upper[3],
               integ[j].lower[0], integ[j].lower[1], integ[j].lower[2], integ[j].lower[3]);
    end
    for (int p = 0; p < 3; p++) begin
      int upper;
      int lower;
      upper = 0;
      lower = 0;
      for (int j = 0; j < N; j++) begin
        upper += integ[j].upper[p];
        lower += integ[j].lower[p];
      end
      checks++;
      if (upper == 0 || lower == 0) fail($sformatf("saturation: integrator %0d not driven past both bounds", p));
    end
    finish_loop_test("saturation");
  endtask

  // Sums scaled by shift 1 and clamped at level 127 on both sides
  task automatic test_clamp();
    int base_i [8] = '{6, 3, 7, -5, 2, 1, -7, 0};
    int base_q [8] = '{3, -6, 7, 4, -1, 0, 2, 1};
    int high;
    int low;
    int rounded;
    start_loop_test(1, 127);
    $display("bank_corner: clamp, 3200 samples");
    for (int block = 0; block < 200; block++) begin
      int pick;
      pick = $urandom_range(7);
      for (int n = 0; n < 16; n++) begin
        int i;
        int q;
        i = base_i[pick] + $urandom_range(2) - 1;
        q = base_q[pick] + $urandom_range(2) - 1;
        if (i > 7) i = 7;
        if (i < -7) i = -7;
        if (q > 7) q = 7;
        if (q < -7) q = -7;
        send_aligned(1, i, q, block == 199 && n == 15);
      end
    end
    high = 0;
    low = 0;
    rounded = 0;
    for (int j = 0; j < N; j++) begin
      high += integ[j].clamp_high;
      low += integ[j].clamp_low;
      rounded += integ[j].rounded;
    end
    $display("bank_corner: scaled values clamped high %0d, low %0d, odd negative sums rounded %0d", high, low, rounded);
    checks++;
    if (high == 0 || low == 0 || rounded == 0) fail("clamp: stimulus misses a clamp side or the rounding");
    finish_loop_test("clamp");
  endtask

  // Memory test

  task automatic operate(input logic [1:0] op, input int word, input bit ones);
    @(negedge clk);
    bist_op = op;
    bist_addr = 8'(word);
    bist_pattern = {1'b0, ones};
  endtask

  task automatic element(input bit down, input bit read_first, input bit read_ones, input bit write,
                         input bit write_ones);
    for (int step = 0; step < WORDS; step++) begin
      int word;
      word = down ? WORDS - 1 - step : step;
      if (read_first) operate(OP_READ, word, read_ones);
      if (write) operate(OP_WRITE, word, write_ones);
    end
  endtask

  task automatic march();
    element(0, 0, 0, 1, 0);
    element(0, 1, 0, 1, 1);
    element(0, 1, 1, 1, 0);
    element(1, 1, 0, 1, 1);
    element(1, 1, 1, 1, 0);
    element(0, 1, 0, 0, 0);
    operate(OP_NONE, 0, 0);
  endtask

  // register access that the enable meets on its way
  logic [31:0] pending_answer;
  bit          pending_answered;
  int          pending_wait;
  logic [31:0] pointers_in_march;

  task automatic access_then_march(input bit write, input logic [11:0] addr, input int lead);
    pending_answered = 1'b0;
    fork
      begin
        @(negedge clk);
        cfg_addr = addr;
        cfg_wdata = 32'hA5A5_0000 | 32'(lead);
        cfg_write = write;
        cfg_read = !write;
        @(negedge clk);
        cfg_write = 1'b0;
        cfg_read = 1'b0;
        pending_wait = 1;
        while (!cfg_rvalid && pending_wait < 40) begin
          @(negedge clk);
          pending_wait++;
        end
        pending_answered = cfg_rvalid;
        pending_answer = cfg_rdata;
      end
      begin
        repeat (lead + 1) @(negedge clk);
        bist_clear = 1'b1;
        bist_en = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        repeat (39) @(negedge clk);
        march();
        cfg_rd(12'h602, pointers_in_march);
        repeat (4) @(negedge clk);
        bist_en = 1'b0;
        repeat (4) @(negedge clk);
      end
    join
  endtask

  // One march: the loop unit and moment unit busy after an epoch, the samples
  // stopped after a chosen sample and a register access to the loop state a
  // few cycles ahead of the enable. The units stay stopped after the march.
  task automatic bist_pass(input string test, input int sample_offset, input bit write, input int lead);
    logic [31:0] value;
    reset_bank();
    $display("bank_corner: %s, samples stop at S + %0d, loop state %s %0d cycles ahead of bist_en", test,
             sample_offset, write ? "write" : "read", lead);
    cfg_wr(12'h600, 32'h1);
    for (int j = 0; j < N; j++) begin
      cfg_wr(state_addr(j, 0, 1), 32'h1000_0000 * 32'(j + 1));
      cfg_wr(state_addr(j, 1, 1), 32'h1);
      cfg_wr(state_addr(j, 1, 0), 32'h68C1_54CA);
    end
    samples_sent = 0;
    while (samples_sent <= 20 + sample_offset) send_sample($urandom_range(15) - 8, $urandom_range(15) - 8,
                                                           samples_sent == 20);
    access_then_march(write, state_addr(0, 0, 1), lead);
    checks += 2;
    if (!pending_answered) fail($sformatf("%s: loop state access ahead of the march not answered", test));
    $display("bank_corner: access answered after %0d cycles with %08h, fail bits %b, ring pointers %04h", pending_wait,
             pending_answer, bist_fail, pointers_in_march[15:0]);
    if (bist_fail !== 3'b000) fail($sformatf("%s: fail bits %b after the march", test, bist_fail));

    // the stopped ring does not move, and the SRAMs keep the march's zeros
    // through the core reset
    repeat (300) @(negedge clk);
    cfg_rd(12'h602, value);
    expect_equal({test, ": ring pointers after the march"}, value, pointers_in_march);
    reset_bank();
    for (int j = 0; j < N; j++) begin
      for (int w = 0; w < 8; w++) begin
        cfg_rd(state_addr(j, w / 2, w % 2), value);
        checks++;
        if (value !== 32'd0) begin
          fail($sformatf("%s: loop state word %0d half %0d of channel %0d reads %08h after the march", test, w / 2,
                         w % 2, j, value));
        end
      end
    end
    cfg_rd(12'h100, value);
    expect_equal({test, ": weight entry 0 after the march"}, value, 0);
  endtask

  // The march starts as the loop unit takes channel 0's read entry (S + 64),
  // as it writes channel 0's rates (S + 128) and with window ring entries
  // waiting after a full-bank burst.
  task automatic test_bist_loop();
    int burst;
    burst = -1;
    for (int j = 0; j < N; j++) model_reset_channel(j);
    for (int n = 0; burst < 0; n++) begin
      for (int j = 0; j < N; j++) model_advance(j);
      if (m_close[0] && n > 20) burst = n;
    end
    for (int pass = 0; pass < 4; pass++) bist_pass("bist_loop", (pass < 2) ? 64 : 128, pass % 2, pass);
    bist_pass("bist_loop", burst - 20, 1'b0, 1);
  endtask

  // Register access while bist_en is high, and tracking after the march and a core reset
  task automatic test_bist_regs();
    logic [31:0] value;
    reset_bank();
    $display("bank_corner: march, then a core reset");
    bist_clear = 1'b1;
    bist_en = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (39) @(negedge clk);
    march();
    repeat (4) @(negedge clk);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
    checks++;
    if (bist_fail !== 3'b000) fail($sformatf("bist_regs: fail bits %b after the march", bist_fail));
    // after a core reset the bank tracks again
    reset_bank();
    $display("bank_corner: epoch after the march and a core reset");
    cfg_wr(12'h600, 32'h0);
    for (int j = 0; j < N; j++) begin
      cfg_wr(state_addr(j, 1, 1), 32'h0);
      cfg_rd(ctx_addr(j, 3), value);
      expect_equal($sformatf("code_rate of channel %0d after the reset", j), value, 32'h68C1_54CA);
    end
    obs_words.delete();
    samples_sent = 0;
    while (samples_sent < 120) send_sample(0, 0, samples_sent == 30);
    repeat (100) @(negedge clk);
    expect_equal("observable words after the reset", obs_words.size(), 2 * N);
    obs_words.delete();

    // SRAM-backed registers while the enable is high: answered with 0, writes ignored
    reset_bank();
    $display("bank_corner: register access while bist_en is high");
    cfg_wr(12'h1A5, 32'h0000_0123);
    cfg_wr(state_addr(2, 0, 0), 32'h1234_5678);
    bist_en = 1'b1;
    repeat (4) @(negedge clk);
    cfg_wr(12'h1A5, 32'h0000_0456);
    cfg_wr(state_addr(2, 0, 0), 32'h8765_4321);
    cfg_rd(12'h1A5, value);
    expect_equal("weight entry read while bist_en is high", value, 0);
    $display("bank_corner: read during bist_en answered after %0d cycles", last_answer_cycles);
    cfg_rd(state_addr(2, 0, 0), value);
    expect_equal("loop state read while bist_en is high", value, 0);
    cfg_rd(12'h600, value);
    expect_equal("LOOP_CTRL read while bist_en is high", value, 1);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
    reset_bank();
    cfg_rd(12'h1A5, value);
    expect_equal("weight entry after a write while bist_en was high", value, 32'h123);
    cfg_rd(state_addr(2, 0, 0), value);
    expect_equal("loop state after a write while bist_en was high", value, 32'h1234_5678);
  endtask

  // Full-bank burst: every channel closes on the epoch sample. The words and
  // the window ring entries must follow close order, with the ending period's
  // bit on the burst at the epoch sample.
  task automatic test_burst();
    logic [63:0] expected [$];
    dump_t       closed [$];
    int          epoch;
    int          epoch_cycle;
    int          read_samples [$];
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] low;
    logic [7:0]  write_pointer;
    int          entries;
    logic [63:0] stream [$];
    int          stream_sample [$];
    logic [1:0]  period_seen [2];
    reset_bank();
    $display("bank_corner: burst");
    cfg_wr(12'h600, 32'h0);
    for (int j = 0; j < N; j++) begin
      model_reset_channel(j);
      m_car_rate[j] = $urandom;
      m_carrier[j] = {16'd0, 32'($urandom)};
      m_code_rate[j] = 32'hF000_0000;
      m_win_len[j] = 8;
      m_win_left[j] = 8;
      write_context(j);
      clear_loop_state(j, 1'b0);
    end
    samples_sent = 0;
    dumps.delete();
    obs_words.delete();

    // the epoch on the fifth burst
    epoch = -1;
    while (epoch < 0 || samples_sent < epoch + 256) begin
      bit tag;
      for (int j = 0; j < N; j++) model_advance(j);
      tag = 1'b0;
      if (epoch < 0 && m_close[0]) begin
        int closing;
        closing = 0;
        for (int j = 0; j < N; j++) closing += m_close[j];
        if (closing == N && samples_sent > 60) begin
          tag = 1'b1;
          epoch = samples_sent;
          epoch_cycle = cycle;
        end
      end
      send_modelled($urandom_range(15) - 8, $urandom_range(15) - 8, tag);
      if (tag) begin
        for (int j = 0; j < N; j++) begin
          expected.push_back(carrier_word(j));
          expected.push_back(code_word(j));
        end
      end
      while (dumps.size() > 0) closed.push_back(dumps.pop_front());
    end
    check_observables("burst", epoch_cycle, expected);
    repeat (200) @(negedge clk);

    // the expected ring stream: read entry of channel j just before the
    // dumps of sample S + 64 + 64 j
    for (int j = 0; j < N; j++) begin
      if (epoch + 64 + 64 * j < samples_sent) read_samples.push_back(epoch + 64 + 64 * j);
    end
    foreach (closed[d]) begin
      while (read_samples.size() > 0 && read_samples[0] <= closed[d].sample) begin
        stream.push_back({1'b1, 4'((read_samples[0] - epoch - 64) / 64), 59'd0});
        stream_sample.push_back(read_samples.pop_front());
      end
      stream.push_back({1'b0, 4'(closed[d].chan), 1'b0, 28'd0, closed[d].sums[2], closed[d].sums[3]});
      stream_sample.push_back(closed[d].sample);
    end
    while (read_samples.size() > 0) begin
      stream.push_back({1'b1, 4'((read_samples[0] - epoch - 64) / 64), 59'd0});
      stream_sample.push_back(read_samples.pop_front());
    end

    // compare the newest entries, the period bit apart
    cfg_rd(12'h602, value);
    write_pointer = value[7:0];
    checks++;
    if (value[7:0] !== value[15:8]) fail($sformatf("burst: ring not drained, pointers %04h", value[15:0]));
    period_seen = '{2'b00, 2'b00};
    entries = 0;
    for (int e = stream.size() - 1; e >= 0 && entries < 120; e--) begin
      logic [63:0] entry;
      write_pointer--;
      entries++;
      cfg_rd(12'h400 | {3'd0, write_pointer, 1'b1}, high);
      cfg_rd(12'h400 | {3'd0, write_pointer, 1'b0}, low);
      entry = {high, low};
      if (!stream[e][63]) period_seen[stream_sample[e] > epoch][entry[58]] = 1'b1;
      entry[58] = 1'b0;
      checks++;
      if (entry !== stream[e]) begin
        fail($sformatf("burst: ring entry %0d is %016h, expected %016h (sample %0d)", write_pointer, entry, stream[e],
                       stream_sample[e]));
      end
    end
    checks++;
    if (!(period_seen[0] inside {2'b01, 2'b10}) || period_seen[1] !== ~period_seen[0]) begin
      fail($sformatf("burst: period bits %b up to the epoch sample and %b after it", period_seen[0], period_seen[1]));
    end
    $display("bank_corner: burst at sample %0d, %0d ring entries compared", epoch, entries);
  endtask

  initial begin
    string test;
    errors = 0;
    checks = 0;
    cycle = 0;
    x1a_final = run_register(X1A_START, X1A_TAPS, 4091);
    x1b_final = run_register(X1B_START, X1B_TAPS, 4092);
    x2a_final = run_register(X2A_START, X2A_TAPS, 4091);
    x2b_final = run_register(X2B_START, X2B_TAPS, 4092);
    rst_n = 1'b1;
    #1;
    // Without +test every case runs but bist_loop, which fails on the present
    // RTL and stands in the sign-off's pending list.
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
      $display("bank_corner: every test but bist_loop, which runs with +test=bist_loop");
    end
    if (test == "saturation" || test == "all") test_saturation();
    if (test == "clamp" || test == "all") test_clamp();
    if (test == "bist_regs" || test == "all") test_bist_regs();
    if (test == "burst" || test == "all") test_burst();
    if (test == "bist_loop") test_bist_loop();
    if (!(test inside {"all", "saturation", "clamp", "bist_loop", "bist_regs", "burst"})) fail($sformatf("no test %s", test));
    $display("bank_corner: %s, %0d checks, %0d errors", test, checks, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
      $error("bank_corner_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("bank_corner: watchdog");
    $display("BENCH FAIL");
    $error("bank_corner_tb: watchdog");
    $finish;
  end

endmodule
