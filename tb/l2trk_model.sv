// Tracking engine reference model

package l2trk_model;

  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;
  localparam int RECORD_WORDS = 1 + 2 * CHANNELS;

  localparam int X1_EPOCH = 15345000;
  localparam int X2_EPOCH = 15345037;
  localparam int X1B_HOLD = 15344657;
  localparam int X2A_HOLD = 15345000;
  localparam int X2B_HOLD = 15344657;

  localparam bit [31:0] CODE_RATE_RESET = 32'h68C154CA;
  localparam longint unsigned CODE_MODULUS = 64'd2 * 64'd15345000 * 64'h1_0000_0000;

  // P-code generator
  localparam bit [11:0] X1A_INIT = 12'h248;
  localparam bit [11:0] X1B_INIT = 12'h554;
  localparam bit [11:0] X2A_INIT = 12'h925;
  localparam bit [11:0] X2B_INIT = 12'h554;

  typedef struct packed {
    bit [23:0] x2_chip;
    bit [23:0] x1_chip;
    bit [11:0] x2b;
    bit [11:0] x2a;
    bit [11:0] x1b;
    bit [11:0] x1a;
  } pcode_t;

  function automatic bit [11:0] shift_x1a(bit [11:0] x);
    return {x[10:0], x[5] ^ x[7] ^ x[10] ^ x[11]};
  endfunction

  function automatic bit [11:0] shift_x1b(bit [11:0] x);
    return {x[10:0], x[0] ^ x[1] ^ x[4] ^ x[7] ^ x[8] ^ x[9] ^ x[10] ^ x[11]};
  endfunction

  function automatic bit [11:0] shift_x2a(bit [11:0] x);
    return {x[10:0], x[0] ^ x[2] ^ x[3] ^ x[4] ^ x[6] ^ x[7] ^ x[8] ^ x[9] ^ x[10] ^ x[11]};
  endfunction

  function automatic bit [11:0] shift_x2b(bit [11:0] x);
    return {x[10:0], x[1] ^ x[2] ^ x[3] ^ x[7] ^ x[8] ^ x[11]};
  endfunction

  // Return the state of a register after a number of plain shifts from its initial state.
  function automatic bit [11:0] advance_register(int which, int steps);
    bit [11:0] x;
    case (which)
      0: x = X1A_INIT;
      1: x = X1B_INIT;
      2: x = X2A_INIT;
      default: x = X2B_INIT;
    endcase
    for (int n = 0; n < steps; n++) begin
      case (which)
        0: x = shift_x1a(x);
        1: x = shift_x1b(x);
        2: x = shift_x2a(x);
        default: x = shift_x2b(x);
      endcase
    end
    return x;
  endfunction

  bit [11:0] final_state [4];
  bit finals_ready = 0;

  function automatic void prepare_finals();
    if (finals_ready) return;
    final_state[0] = advance_register(0, 4091);
    final_state[1] = advance_register(1, 4092);
    final_state[2] = advance_register(2, 4091);
    final_state[3] = advance_register(3, 4092);
    finals_ready = 1;
  endfunction

  function automatic pcode_t pcode_reset();
    pcode_t g;
    g.x1a = X1A_INIT;
    g.x1b = X1B_INIT;
    g.x2a = X2A_INIT;
    g.x2b = X2B_INIT;
    g.x1_chip = 0;
    g.x2_chip = 0;
    return g;
  endfunction

  function automatic bit pcode_chip(pcode_t g);
    return g.x1a[11] ^ g.x1b[11] ^ g.x2a[11] ^ g.x2b[11];
  endfunction

  function automatic pcode_t pcode_step(pcode_t g);
    pcode_t n = g;
    prepare_finals();

    // X1 pair
    if (int'(g.x1_chip) >= X1_EPOCH - 1) begin
      n.x1a = X1A_INIT;
      n.x1b = X1B_INIT;
      n.x1_chip = 0;
    end else begin
      n.x1a = (g.x1a == final_state[0]) ? X1A_INIT : shift_x1a(g.x1a);
      if (int'(g.x1_chip) + 1 < X1B_HOLD)
        n.x1b = (g.x1b == final_state[1]) ? X1B_INIT : shift_x1b(g.x1b);
      n.x1_chip = g.x1_chip + 1;
    end

    // X2 pair
    if (int'(g.x2_chip) >= X2_EPOCH - 1) begin
      n.x2a = X2A_INIT;
      n.x2b = X2B_INIT;
      n.x2_chip = 0;
    end else begin
      if (int'(g.x2_chip) + 1 < X2A_HOLD)
        n.x2a = (g.x2a == final_state[2]) ? X2A_INIT : shift_x2a(g.x2a);
      if (int'(g.x2_chip) + 1 < X2B_HOLD)
        n.x2b = (g.x2b == final_state[3]) ? X2B_INIT : shift_x2b(g.x2b);
      n.x2_chip = g.x2_chip + 1;
    end
    return n;
  endfunction

  // Generator state at the start of the X1 epoch for PRN prn (X2 part prn chips earlier).
  function automatic pcode_t pcode_prn(int prn);
    pcode_t g = pcode_reset();
    int c;
    prepare_finals();
    if (prn == 0) return g;
    c = X2_EPOCH - prn;
    g.x2_chip = c;
    g.x2a = (c >= X2A_HOLD - 1) ? final_state[2] : advance_register(2, c % 4092);
    g.x2b = (c >= X2B_HOLD - 1) ? final_state[3] : advance_register(3, c % 4093);
    return g;
  endfunction

  // Generator state at any pair of epoch counters
  function automatic pcode_t pcode_at(int x1_chip, int x2_chip);
    pcode_t g;
    prepare_finals();
    g.x1_chip = x1_chip;
    g.x2_chip = x2_chip;
    g.x1a = advance_register(0, x1_chip % 4092);
    g.x1b = advance_register(1, (x1_chip < X1B_HOLD - 1 ? x1_chip : X1B_HOLD - 1) % 4093);
    g.x2a = advance_register(2, (x2_chip < X2A_HOLD - 1 ? x2_chip : X2A_HOLD - 1) % 4092);
    g.x2b = advance_register(3, (x2_chip < X2B_HOLD - 1 ? x2_chip : X2B_HOLD - 1) % 4093);
    return g;
  endfunction

  // Carrier replica
  function automatic int cos_table(int k);
    int t [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return t[k];
  endfunction

  function automatic int sin_table(int k);
    int t [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return t[k];
  endfunction

  function automatic longint sext15(bit [14:0] v);
    return longint'(signed'(v));
  endfunction

  function automatic longint sat24(longint v);
    if (v > 64'sd8388607) return 64'sd8388607;
    if (v < -64'sd8388608) return -64'sd8388608;
    return v;
  endfunction

  function automatic longint wrap26(longint v);
    return (v <<< 38) >>> 38;
  endfunction

  // CORDIC arctangent in units of 2^-16 cycle
  function automatic int cordic_phase(longint ic, longint is_);
    int t [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    longint x, y, xo, yo;
    int z;
    if (ic < 0) begin
      x = wrap26(-ic);
      y = wrap26(-is_);
      z = 32768;
    end else begin
      x = wrap26(ic);
      y = wrap26(is_);
      z = 0;
    end
    for (int n = 0; n < 14; n++) begin
      xo = x;
      yo = y;
      if (yo >= 0) begin
        x = wrap26(xo + (yo >>> n));
        y = wrap26(yo - (xo >>> n));
        z = (z + t[n]) & 16'hFFFF;
      end else begin
        x = wrap26(xo - (yo >>> n));
        y = wrap26(yo + (xo >>> n));
        z = (z - t[n]) & 16'hFFFF;
      end
    end
    return int'(shortint'(z[15:0]));
  endfunction

  function automatic int bit_length(longint unsigned v);
    int n = 0;
    while (v != 0) begin
      n++;
      v = v >> 1;
    end
    return n;
  endfunction

  // normalization shift of the moments
  function automatic int moment_scale(longint unsigned m2);
    int s = bit_length(m2) - 16;
    return s < 0 ? 0 : s;
  endfunction

  function automatic bit [7:0] cn0_of(int count, longint unsigned m2, longint unsigned m4);
    int s;
    longint unsigned a, b, q;
    longint v;
    s = moment_scale(m2);
    a = m2 >> s;
    b = (2 * s >= 64) ? 0 : (m4 >> (2 * s));
    if (b > 64'hFFFF_FFFF) b = 64'hFFFF_FFFF;
    if (count == 0 || a == 0) return 0;
    q = (longint'(count) * b * 256) / (a * a);
    if (q > 1024) return 0;
    v = 512 - longint'(q);
    if (v < 0) v = 0;
    if (v > 255) v = 255;
    return v[7:0];
  endfunction

  // carrier aiding term, the L1 rate scaled by 60/77
  function automatic bit [31:0] aid_term(bit [31:0] aid_car);
    longint a = (longint'(signed'(aid_car)) * 64'sd13073155) >>> 24;
    return 32'(a);
  endfunction

  function automatic bit [31:0] code_discriminator(longint ie, longint ip, bit [3:0] kc, bit [31:0] aid_code);
    longint d;
    if (ip <= 0) d = 0;
    else d = (ie * 4096) / ip;
    if (d > 32767) d = 32767;
    if (d < -32768) d = -32768;
    return aid_code + (32'(d) << kc);
  endfunction

  // Weight table contents that the testbench writes, one fixed value per entry
  function automatic bit [15:0] table_value(int entry);
    bit [3:0] shift = 4'(1 + entry % 5);
    bit [6:0] level = 7'(64 + entry * 37);
    return {5'b0, shift, level};
  endfunction

  // One channel context
  class Channel;
    bit enable;
    bit [31:0] car_rate;
    bit [31:0] car_phase;
    bit [15:0] car_cycles;
    bit [31:0] code_rate;
    bit [31:0] code_phase;
    bit half, early, prompt, late;
    bit [5:0] win_len;
    bit [5:0] win_left;
    pcode_t gen;
    bit [5:0][14:0] sums;
    bit known;
    bit chip_start;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 1;
      car_rate = 0;
      car_phase = 0;
      car_cycles = 0;
      code_rate = CODE_RATE_RESET;
      code_phase = 0;
      {half, early, prompt, late} = 0;
      win_len = 20;
      win_left = 20;
      gen = pcode_reset();
      sums = '0;
      known = 1;
    endfunction

    function Channel copy();
      Channel c = new();
      c.enable = enable;
      c.car_rate = car_rate;
      c.car_phase = car_phase;
      c.car_cycles = car_cycles;
      c.code_rate = code_rate;
      c.code_phase = code_phase;
      {c.half, c.early, c.prompt, c.late} = {half, early, prompt, late};
      c.win_len = win_len;
      c.win_left = win_left;
      c.gen = gen;
      c.sums = sums;
      c.known = known;
      return c;
    endfunction

    // Process one sample; returns 1 when a window closes, with the old sums in dump.
    function bit step(int si, int sq, output bit [5:0][14:0] dump);
      int k, ci, cq;
      bit [47:0] carrier;
      bit [32:0] code_sum;
      bit close, old_half;
      int p [6];

      dump = '0;
      chip_start = 0;
      if (!enable) return 0;

      // wipe off
      k = car_phase[31:29];
      ci = si * cos_table(k) + sq * sin_table(k);
      cq = sq * cos_table(k) - si * sin_table(k);

      // carrier NCO
      carrier = {car_cycles, car_phase} + {{16{car_rate[31]}}, car_rate};
      {car_cycles, car_phase} = carrier;

      // code NCO and replica
      close = 0;
      code_sum = {1'b0, code_phase} + {1'b0, code_rate};
      code_phase = code_sum[31:0];
      if (code_sum[32]) begin
        old_half = half;
        if (half) begin
          gen = pcode_step(gen);
          half = 0;
        end else begin
          half = 1;
        end
        late = prompt;
        prompt = early;
        early = pcode_chip(gen);
        if (!old_half) begin
          chip_start = 1;
          if (win_left == 1) begin
            close = 1;
            win_left = win_len;
          end else begin
            win_left = win_left - 1;
          end
        end
      end

      // products
      p[0] = early ? -ci : ci;
      p[1] = early ? -cq : cq;
      p[2] = prompt ? -ci : ci;
      p[3] = prompt ? -cq : cq;
      p[4] = late ? -ci : ci;
      p[5] = late ? -cq : cq;

      // accumulate
      if (close) dump = sums;
      for (int n = 0; n < 6; n++)
        sums[n] = close ? 15'(p[n]) : 15'(sums[n] + 15'(p[n]));
      return close;
    endfunction

    function bit [56:0] code_word();
      longint unsigned w;
      w = ((2 * longint'(gen.x1_chip) + longint'(half)) << 32) + longint'(code_phase);
      return w[56:0];
    endfunction

    function bit [31:0] read_word(int w);
      case (w)
        0: return car_rate;
        1: return car_phase;
        2: return {16'b0, car_cycles};
        3: return code_rate;
        4: return code_phase;
        5: return {enable, 13'b0, win_len, win_left, 2'b0, late, prompt, early, half};
        6: return {8'b0, gen.x1b, gen.x1a};
        7: return {8'b0, gen.x2b, gen.x2a};
        8: return {8'b0, gen.x1_chip};
        9: return {8'b0, gen.x2_chip};
        default: return 0;
      endcase
    endfunction

    function void write_word(int w, bit [31:0] d);
      case (w)
        0: car_rate = d;
        1: car_phase = d;
        2: car_cycles = d[15:0];
        3: code_rate = d;
        4: code_phase = d;
        5: begin
          enable = d[31];
          win_len = d[17:12];
          win_left = d[11:6];
          late = d[3];
          prompt = d[2];
          early = d[1];
          half = d[0];
        end
        6: {gen.x1b, gen.x1a} = d[23:0];
        7: {gen.x2b, gen.x2a} = d[23:0];
        8: gen.x1_chip = d[23:0];
        9: gen.x2_chip = d[23:0];
        default: ;
      endcase
    endfunction
  endclass

  typedef struct {
    bit from_table;
    int entry;
    int pass_position;
    bit [10:0] value;
    bit known;
  } weight_t;

  // One bank
  class Bank;
    int index;
    Channel ctx [N];

    // squarer and integrators
    bit period;
    weight_t weight [2][N];
    longint integ [2][N][4];
    bit integ_known [2][N];

    // moments
    int m_count [N];
    longint unsigned m2 [N];
    longint unsigned m4 [N];
    bit [3:0] m_known [N];

    // loop state
    bit [31:0] freq [N];
    bit [31:0] aid_car [N];
    bit [31:0] aid_code [N];
    bit code_received [N];
    bit [7:0] cn0 [N];
    bit freq_known [N], aid_car_known [N], aid_code_known [N], received_known [N], cn0_known [N];

    // weight table, written once per entry at a sample position
    int table_position [256];

    // registers
    bit loop_enable;
    bit [3:0] kp, ki, kc;
    bit [31:0] car_if;
    int window_rejects;
    int received;

    // window ring stream since reset, and the SRAM's words, which a reset keeps
    bit [63:0] ring [$];
    bit ring_known [$];
    int ring_count_at [$];
    bit [63:0] ring_image [256];
    bit ring_image_known [256];

    // loop pass in progress
    bit pass_active;
    int pass_start;
    bit pass_bit;
    int pass_position;
    bit pass_done [N];
    int pass_count [N];
    longint unsigned pass_m2 [N], pass_m4 [N];
    bit pass_m_known [N];
    longint pass_integ [N][4];
    bit pass_integ_known [N];

    // observables of the last epoch sample
    bit [63:0] obs_carrier [N];
    bit [63:0] obs_code [N];
    bit obs_phase_known [N];
    bit obs_cn0_known [N];

    // closed set in loop state words 24 to 35 at LANES = 2, copied at each epoch sample
    bit [63:0] closed [N][2];
    bit closed_known [N][2];

    function new(int b);
      index = b;
      for (int j = 0; j < N; j++) ctx[j] = new();
      for (int e = 0; e < 256; e++) begin
        table_position[e] = -1;
        ring_image_known[e] = 0;
      end
      for (int j = 0; j < N; j++) begin
        freq_known[j] = 0;
        aid_car_known[j] = 0;
        aid_code_known[j] = 0;
        received_known[j] = 0;
        cn0_known[j] = 0;
        m_known[j] = 0;
        closed_known[j] = '{0, 0};
      end
      core_reset();
    endfunction

    // Return every flop to its reset state; SRAM contents stay. A moment
    // update may be cut in half unless the bench let the bank go idle first.
    function void core_reset(bit idle = 0);
      for (int j = 0; j < N; j++) begin
        if (!idle) m_known[j] = 0;
        ctx[j].reset();
        for (int b = 0; b < 2; b++) begin
          weight[b][j] = '{from_table: 0, entry: 0, pass_position: 0, value: {4'd4, 7'd127}, known: 1};
          for (int k = 0; k < 4; k++) integ[b][j][k] = 0;
          integ_known[b][j] = 1;
        end
        pass_done[j] = 1;
      end
      period = 0;
      loop_enable = 1;
      kp = 0;
      ki = 0;
      kc = 0;
      car_if = 0;
      window_rejects = 0;
      received = 0;
      ring.delete();
      ring_known.delete();
      ring_count_at.delete();
      pass_active = 0;
    endfunction

    // Destroyed by the memory test: every SRAM word reads zero afterwards.
    function void bist_clear();
      for (int j = 0; j < N; j++) begin
        freq[j] = 0;
        aid_car[j] = 0;
        aid_code[j] = 0;
        code_received[j] = 0;
        cn0[j] = 0;
        m_count[j] = 0;
        m2[j] = 0;
        m4[j] = 0;
        {freq_known[j], aid_car_known[j], aid_code_known[j], received_known[j], cn0_known[j]} = '1;
        m_known[j] = 4'hF;
        closed[j] = '{0, 0};
        closed_known[j] = '{1, 1};
      end
      for (int e = 0; e < 256; e++) begin
        table_position[e] = -2;
        ring_image[e] = 0;
        ring_image_known[e] = 1;
      end
    endfunction

    function void ring_push(bit [63:0] entry, bit known);
      // A channel with unknown rates closes its windows on unknown samples,
      // so from then on no entry has a known place in the ring.
      foreach (ctx[j]) known &= ctx[j].known;
      ring_image[ring.size() & 255] = entry;
      ring_image_known[ring.size() & 255] = known;
      ring.push_back(entry);
      ring_known.push_back(known);
    endfunction

    // The bench lost step with the bank: every SRAM word is unknown.
    function void forget_memories();
      for (int j = 0; j < N; j++) begin
        {freq_known[j], aid_car_known[j], aid_code_known[j], received_known[j], cn0_known[j]} = '0;
        m_known[j] = 0;
        closed_known[j] = '{0, 0};
      end
      for (int e = 0; e < 256; e++) begin
        table_position[e] = -1;
        ring_image_known[e] = 0;
      end
    endfunction

    function bit [15:0] table_entry(int e);
      return (table_position[e] == -2) ? 16'h0 : table_value(e);
    endfunction

    function bit table_known(int e, int position);
      return table_position[e] == -2 || (table_position[e] >= 0 && table_position[e] <= position);
    endfunction

    function void resolve_weight(bit b, int j, output bit [10:0] value, output bit known);
      weight_t w = weight[b][j];
      if (!w.from_table) begin
        value = w.value;
        known = w.known;
      end else begin
        value = table_entry(w.entry);
        known = w.known && table_known(w.entry, w.pass_position);
      end
    endfunction

    function void take_dump(int j, bit [5:0][14:0] s, bit b, bit known);
      bit [10:0] w;
      bit w_known;
      longint y [6];
      longint cd, sd, el, pp, a, bq, m;
      int shift, level;

      // squarer
      resolve_weight(b, j, w, w_known);
      shift = w[10:7];
      level = w[6:0];
      for (int n = 0; n < 6; n++) begin
        y[n] = sext15(s[n]) >>> shift;
        if (y[n] > level) y[n] = level;
        if (y[n] < -level) y[n] = -level;
      end
      cd = y[2] * y[2] - y[3] * y[3];
      sd = 2 * y[2] * y[3];
      el = y[0] * y[0] + y[1] * y[1] - y[4] * y[4] - y[5] * y[5];
      pp = y[2] * y[2] + y[3] * y[3];

      // integrators
      integ[b][j][0] = sat24(integ[b][j][0] + (cd >>> 2));
      integ[b][j][1] = sat24(integ[b][j][1] + (sd >>> 2));
      integ[b][j][2] = sat24(integ[b][j][2] + (el >>> 2));
      integ[b][j][3] = sat24(integ[b][j][3] + (pp >>> 2));
      integ_known[b][j] &= known & w_known;

      // window ring and moments
      ring_push({1'b0, 4'(j), b, 28'b0, s[2], s[3]}, known);
      a = sext15(s[2]) >>> 4;
      bq = sext15(s[3]) >>> 4;
      m = a * a + bq * bq;
      if (m_count[j] < 65535) m_count[j]++;
      m2[j] = (m2[j] + longint'(m)) & 64'hFFFF_FFFF_FFFF;
      m4[j] = m4[j] + longint'(m * m);
      if (!known) m_known[j] = 0;
    endfunction

    function void read_entry(int j);
      ring_push({1'b1, 4'(j), 59'b0}, 1);
      pass_count[j] = m_count[j];
      pass_m2[j] = m2[j];
      pass_m4[j] = m4[j];
      pass_m_known[j] = (m_known[j] == 4'hF);
      m_count[j] = 0;
      m2[j] = 0;
      m4[j] = 0;
      m_known[j] = 4'hF;
      for (int k = 0; k < 4; k++) begin
        pass_integ[j][k] = integ[pass_bit][j][k];
        integ[pass_bit][j][k] = 0;
      end
      pass_integ_known[j] = integ_known[pass_bit][j];
      integ_known[pass_bit][j] = 1;
    endfunction

    function void loop_update(int j);
      int phi, e;
      bit [31:0] code_base;
      bit rate_known, new_cn0_known;
      bit [7:0] new_cn0;

      pass_done[j] = 1;
      if (!(loop_enable && ctx[j].enable)) return;

      // carrier loop
      phi = cordic_phase(pass_integ[j][0], pass_integ[j][1]);
      e = phi >>> 1;
      freq[j] = freq[j] + (32'(e) << ki);
      ctx[j].car_rate = car_if + freq[j] + (32'(e) << kp) + aid_term(aid_car[j]);

      // code loop
      code_base = code_received[j] ? aid_code[j] : CODE_RATE_RESET;
      ctx[j].code_rate = code_discriminator(pass_integ[j][2], pass_integ[j][3], kc, code_base);

      rate_known = pass_integ_known[j] && freq_known[j] && aid_car_known[j] && received_known[j] &&
                   (!code_received[j] || aid_code_known[j]);
      if (!rate_known) ctx[j].known = 0;

      // C/N0 and weight
      new_cn0 = cn0_of(pass_count[j], pass_m2[j], pass_m4[j]);
      new_cn0_known = pass_m_known[j];
      cn0[j] = new_cn0;
      cn0_known[j] = new_cn0_known;
      weight[pass_bit][j] = '{from_table: 1, entry: new_cn0, pass_position: pass_position,
                              value: 0, known: new_cn0_known};
    endfunction

    // Process one sample as it reaches the bank.
    function void process(int si, int sq, bit epoch_sample, int position);
      int n = received;
      bit [5:0][14:0] s;

      // loop schedule
      if (pass_active) begin
        for (int j = 0; j < N; j++) begin
          if (!pass_done[j] && n == pass_start + 64 + 64 * j) read_entry(j);
          if (!pass_done[j] && n == pass_start + 128 + 64 * j) loop_update(j);
        end
      end

      // lanes in close order
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int j = 3 * lane + slot;
          if (ctx[j].step(si, sq, s)) take_dump(j, s, period, ctx[j].known);
        end
      end

      if (epoch_sample) begin
        for (int j = 0; j < N; j++) begin
          obs_carrier[j] = {cn0[j], ctx[j].enable, 7'b0, ctx[j].car_cycles, ctx[j].car_phase};
          obs_code[j] = {7'b0, ctx[j].code_word()};
          obs_phase_known[j] = ctx[j].known;
          obs_cn0_known[j] = cn0_known[j];
        end

        // A pass still running is abandoned and its channels keep their
        // rates. The set that opens starts from zero, since the loop unit
        // has not cleared the abandoned channels in it.
        pass_bit = period;
        if (LANES == 2) begin
          for (int j = 0; j < N; j++) begin
            closed[j][0] = {16'b0, 24'(integ[period][j][0]), 24'(integ[period][j][1])};
            closed[j][1] = {16'b0, 24'(integ[period][j][2]), 24'(integ[period][j][3])};
            closed_known[j] = '{integ_known[period][j], integ_known[period][j]};
          end
        end
        period = ~period;
        for (int j = 0; j < N; j++) begin
          for (int k = 0; k < 4; k++) integ[period][j][k] = 0;
          integ_known[period][j] = 1;
        end
        pass_active = 1;
        pass_start = n;
        pass_position = position;
        for (int j = 0; j < N; j++) pass_done[j] = 0;
      end
      received = n + 1;
      ring_count_at.push_back(ring.size());
    endfunction

    // Register writes
    function void cfg_write(bit [11:0] addr, bit [31:0] d, int position);
      if (addr < 12'h0F0) begin
        if (addr[7:4] < N) ctx[addr[7:4]].write_word(addr[3:0], d);
      end else if (addr >= 12'h100 && addr < 12'h200) begin
        if (table_position[addr[7:0]] == -1 || table_position[addr[7:0]] == -2)
          table_position[addr[7:0]] = position;
      end else if (addr >= 12'h200 && addr < 12'h280) begin
        int word = addr[6:1];
        int j = word / 4;
        int w = word % 4;
        if (LANES == 2 && word >= 24 && word < 24 + 2 * N) begin
          // The next copy overwrites the word, and the loop unit may read it first.
          closed_known[(word - 24) / 2][word % 2] = 0;
        end else if (j < N) begin
          case ({w[1:0], addr[0]})
            3'b000: begin aid_car[j] = d; aid_car_known[j] = 1; end
            3'b001: begin freq[j] = d; freq_known[j] = 1; end
            3'b010: begin aid_code[j] = d; aid_code_known[j] = 1; end
            3'b011: begin
              cn0[j] = d[31:24];
              code_received[j] = d[0];
              cn0_known[j] = 1;
              received_known[j] = 1;
            end
            3'b100: begin m2[j][31:0] = d; m_known[j][0] = 1; end
            3'b101: begin m_count[j] = d[31:16]; m2[j][47:32] = d[15:0]; m_known[j][1] = 1; end
            3'b110: begin m4[j][31:0] = d; m_known[j][2] = 1; end
            default: begin m4[j][63:32] = d; m_known[j][3] = 1; end
          endcase
        end
      end else if (addr == 12'h600) begin
        loop_enable = d[0];
        kp = d[7:4];
        ki = d[11:8];
        kc = d[15:12];
      end else if (addr == 12'h601) begin
        car_if = d;
      end
    endfunction

    // Expected read data; known is 0 where the model cannot tell.
    function bit [31:0] cfg_read(bit [11:0] addr, output bit known);
      known = 1;
      if (addr < 12'h0F0) begin
        if (addr[7:4] >= N) return 0;
        known = ctx[addr[7:4]].known || addr[3:0] >= 5;
        return ctx[addr[7:4]].read_word(addr[3:0]);
      end
      if (addr >= 12'h100 && addr < 12'h200) begin
        known = table_position[addr[7:0]] != -1;
        return table_entry(addr[7:0]);
      end
      if (addr >= 12'h200 && addr < 12'h280) begin
        int word = addr[6:1];
        int j = word / 4;
        int w = word % 4;
        if (LANES == 2 && word >= 24 && word < 24 + 2 * N) begin
          known = closed_known[(word - 24) / 2][word % 2];
          return addr[0] ? closed[(word - 24) / 2][word % 2][63:32] : closed[(word - 24) / 2][word % 2][31:0];
        end
        if (j >= N) return 0;
        case ({w[1:0], addr[0]})
          3'b000: begin known = aid_car_known[j]; return aid_car[j]; end
          3'b001: begin known = freq_known[j]; return freq[j]; end
          3'b010: begin known = aid_code_known[j]; return aid_code[j]; end
          3'b011: begin known = cn0_known[j] && received_known[j]; return {cn0[j], 23'b0, code_received[j]}; end
          3'b100: begin known = m_known[j] == 4'hF; return m2[j][31:0]; end
          3'b101: begin known = m_known[j] == 4'hF; return {16'(m_count[j]), m2[j][47:32]}; end
          3'b110: begin known = m_known[j] == 4'hF; return m4[j][31:0]; end
          default: begin known = m_known[j] == 4'hF; return m4[j][63:32]; end
        endcase
      end
      if (addr >= 12'h400 && addr < 12'h600) begin
        known = ring_image_known[addr[8:1]];
        return addr[0] ? ring_image[addr[8:1]][63:32] : ring_image[addr[8:1]][31:0];
      end
      if (addr == 12'h600) return {16'b0, kc, ki, kp, 3'b0, loop_enable};
      if (addr == 12'h601) return car_if;
      if (addr == 12'h603) return window_rejects > 65535 ? 65535 : window_rejects;
      if (addr == 12'h604) return received;
      known = 0;
      return 0;
    endfunction

    function void aid_message(bit [95:0] m);
      int j = m[95:90] % N;
      if (m[89:88] == 0) begin
        aid_car[j] = m[63:32];
        aid_code[j] = m[31:0];
        code_received[j] = 1;
        {aid_car_known[j], aid_code_known[j], received_known[j]} = '1;
      end else if (m[13:8] < MIN_WINDOW_CHIPS) begin
        window_rejects++;
      end else begin
        ctx[j].win_len = m[13:8];
        if (m[5:0] != 0) ctx[j].win_left = m[5:0];
      end
    endfunction
  endclass

  typedef struct {
    int position;
    int target;
    bit [11:0] addr;
    bit [31:0] data;
    bit is_aid;
    bit [95:0] aid;
  } event_t;

  typedef struct {
    int index;
    bit [63:0] header;
    bit [63:0] words [];
    bit known [];
    bit cn0_known [];
  } record_t;

  // The whole engine, driven by sample index
  class Engine;
    Bank bank [BANKS];
    bit [7:0] samples [$];
    bit epoch_marks [int];
    event_t events [$];
    int position;
    int epoch_count;
    int aid_rejects;
    bit aid_rejected;
    record_t records [int];

    function new();
      for (int b = 0; b < BANKS; b++) bank[b] = new(b);
      core_reset();
    endfunction

    function void core_reset(bit idle = 0);
      for (int b = 0; b < BANKS; b++) bank[b].core_reset(idle);
      samples.delete();
      epoch_marks.delete();
      events.delete();
      records.delete();
      position = 0;
      epoch_count = 0;
      aid_rejects = 0;
      aid_rejected = 0;
    endfunction

    function void bist_clear();
      for (int b = 0; b < BANKS; b++) bank[b].bist_clear();
    endfunction

    function void forget_memories();
      for (int b = 0; b < BANKS; b++) bank[b].forget_memories();
    endfunction

    function void add_sample(bit [3:0] i, bit [3:0] q);
      samples.push_back({i, q});
    endfunction

    function void mark_epoch(int index);
      if (index < position) $display("MODEL epoch %0d marked after it was processed", index);
      epoch_marks[index] = 1;
    endfunction

    function void add_event(event_t e);
      if (e.position < position) $display("MODEL event at %0d given after it was processed", e.position);
      events.push_back(e);
    endfunction

    function void cfg_write(bit [15:0] addr, bit [31:0] d, int at);
      event_t e;
      e.position = at;
      e.target = addr[15:12];
      e.addr = addr[11:0];
      e.data = d;
      e.is_aid = 0;
      add_event(e);
    endfunction

    function void aid(bit [95:0] m, int at);
      event_t e;
      e.position = at;
      e.target = 0;
      e.is_aid = 1;
      e.aid = m;
      add_event(e);
    endfunction

    function void apply(event_t e);
      if (e.is_aid) begin
        int c = e.aid[95:90];
        if (c >= CHANNELS || e.aid[89:88] >= 2) begin
          aid_rejects++;
          aid_rejected = 1;
        end else begin
          bank[c / N].aid_message(e.aid);
        end
      end else if (e.target >= 1 && e.target <= BANKS) begin
        bank[e.target - 1].cfg_write(e.addr, e.data, e.position);
      end
    endfunction

    // Process every sample with an index below limit.
    function void run_to(int limit);
      while (position < limit && position < samples.size()) begin
        bit [7:0] s = samples[position];
        bit is_epoch = epoch_marks.exists(position);
        int keep [$];

        for (int k = 0; k < events.size(); k++)
          if (events[k].position <= position) apply(events[k]);
        events = events.find with (item.position > position);

        for (int b = 0; b < BANKS; b++)
          bank[b].process(int'(signed'(s[7:4])), int'(signed'(s[3:0])), is_epoch, position);
        if (is_epoch) take_record(position);
        position++;
      end

      // events due before the next sample are visible to register reads
      if (position == limit) begin
        for (int k = 0; k < events.size(); k++)
          if (events[k].position <= position) apply(events[k]);
        events = events.find with (item.position > position);
      end
    endfunction

    function void take_record(int index);
      record_t r;
      epoch_count++;
      r.index = index;
      r.header = {16'(epoch_count), 32'(index), 8'h0, 4'h0, aid_rejected, 3'b0};
      aid_rejected = 0;
      r.words = new[RECORD_WORDS];
      r.known = new[RECORD_WORDS];
      r.cn0_known = new[CHANNELS];
      r.words[0] = r.header;
      r.known[0] = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        Bank bk = bank[c / N];
        int j = c % N;
        r.words[1 + 2 * c] = bk.obs_carrier[j];
        r.known[1 + 2 * c] = bk.obs_phase_known[j];
        r.words[2 + 2 * c] = bk.obs_code[j];
        r.known[2 + 2 * c] = bk.obs_phase_known[j];
        r.cn0_known[c] = bk.obs_cn0_known[j];
      end
      records[index] = r;
    endfunction
  endclass

endpackage
