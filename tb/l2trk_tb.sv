// Tracking engine testbench

`timescale 1ns / 1ps

module l2trk_tb;

  import l2trk_pkg::*;
  import l2trk_model::*;

  localparam int RING_LATENCY = 2;
  localparam int FRAME_BYTES = 24;
  localparam int EPOCH_SPACING = 2100;
  localparam real RING_PERIOD = 50.0;

  // ports
  logic         clk_core;
  logic         clk_smp;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_smp_n;
  logic         rst_ring_n;
  logic [3:0]   smp_i;
  logic [3:0]   smp_q;
  logic         smp_valid;
  logic [95:0]  aid_data;
  logic         aid_valid;
  logic         aid_ready;
  logic         epoch;
  logic [63:0]  meas_data;
  logic         meas_valid;
  logic         meas_ready;
  logic [7:0]   ring_rx_data;
  logic         ring_rx_sof;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_sof;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  l2trk dut (.*);

  // run control
  string test_name;
  int errors = 0;
  int checked_words = 0;
  int unknown_words = 0;
  int records_checked = 0;
  real core_period = 6.45;
  Engine model;
  bit drivers_on = 1;
  bit monitors_on = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns %s", $realtime, msg);
  endfunction

  // clocks with independent phases
  initial begin
    int unsigned phase;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.45;
    phase = $urandom % 1000;
    clk_core = 0;
    #(phase * 0.001 * core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  real smp_half_period = 10.0;

  initial begin
    int unsigned phase = $urandom % 1000;
    clk_smp = 0;
    #(phase * 0.02);
    forever #(smp_half_period) clk_smp = ~clk_smp;
  end

  initial begin
    int unsigned phase = $urandom % 1000;
    clk_ring = 0;
    #(phase * 0.05);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Samples -------------------------------------------------------------

  bit smp_run = 0;
  bit smp_from_model = 1;
  int smp_sent = 0;
  int smp_stop_at = 32'h7FFF_FFFF;
  int smp_gap_percent = 0;
  int smp_total = 0;
  int smp_during_reset = 0;
  realtime smp_first_time = 0;
  realtime smp_last_time = 0;

  always @(negedge clk_smp) if (drivers_on) begin
    bit drive;
    drive = 0;
    if (smp_run && !(smp_gap_percent > 0 && ($urandom % 100) < smp_gap_percent)) begin
      if (!smp_from_model) drive = 1;
      else if (smp_sent < smp_stop_at && smp_sent < model.samples.size()) drive = 1;
    end
    if (drive) begin
      if (smp_from_model) {smp_i, smp_q} <= model.samples[smp_sent];
      else {smp_i, smp_q} <= 8'($urandom);
      smp_valid <= 1;
      smp_sent++;
      if (smp_total == 0) smp_first_time = $realtime;
      smp_total++;
      smp_last_time = $realtime;
      if (rst_smp_n !== 1'b1 || rst_core_n !== 1'b1) smp_during_reset++;
    end else begin
      smp_valid <= 0;
      {smp_i, smp_q} <= 8'($urandom);
    end
  end

  function automatic void add_random_samples(int count);
    for (int n = 0; n < count; n++) model.add_sample(4'($urandom), 4'($urandom));
  endfunction

  function automatic void add_zero_samples(int count);
    for (int n = 0; n < count; n++) model.add_sample(0, 0);
  endfunction

  // Synthetic satellites: each is a channel context whose prompt chip and
  // carrier phase shape the samples; noise keeps the quantizer busy.
  Channel satellite [$];
  int satellite_amplitude [$];

  function automatic void add_signal_samples(int count, int noise);
    for (int n = 0; n < count; n++) begin
      real si = 0.0, sq = 0.0, angle;
      int qi, qq;
      bit [5:0][14:0] dump;
      for (int s = 0; s < satellite.size(); s++) begin
        angle = 2.0 * 3.14159265358979 * real'(satellite[s].car_phase) / 4294967296.0;
        si += (satellite[s].prompt ? -1.0 : 1.0) * satellite_amplitude[s] * $cos(angle);
        sq += (satellite[s].prompt ? -1.0 : 1.0) * satellite_amplitude[s] * $sin(angle);
        void'(satellite[s].step(0, 0, dump));
      end
      qi = $rtoi(si + (si >= 0 ? 0.5 : -0.5)) + int'($urandom % (2 * noise + 1)) - noise;
      qq = $rtoi(sq + (sq >= 0 ? 0.5 : -0.5)) + int'($urandom % (2 * noise + 1)) - noise;
      if (qi > 7) qi = 7;
      if (qi < -8) qi = -8;
      if (qq > 7) qq = 7;
      if (qq < -8) qq = -8;
      model.add_sample(4'(qi), 4'(qq));
    end
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_samples_sent(int position);
    while (smp_sent < position) @(negedge clk_smp);
  endtask

  // Stop before a position and let the FIFO drain.
  task automatic pause_at(int position);
    smp_stop_at = position;
    wait_samples_sent(position);
    wait_core(24);
  endtask

  task automatic resume();
    smp_stop_at = 32'h7FFF_FFFF;
  endtask

  // Epoch --------------------------------------------------------------

  task automatic pulse_epoch();
    @(negedge clk_core);
    epoch <= 1;
    @(negedge clk_core);
    epoch <= 0;
  endtask

  // Epoch on a known sample: the FIFO is empty when the pulse comes.
  task automatic epoch_at(int position);
    pause_at(position);
    model.mark_epoch(position);
    pulse_epoch();
    wait_core(2);
    resume();
  endtask

  // Register ring ----------------------------------------------------------

  class Frame;
    bit [7:0] bytes [FRAME_BYTES];
    bit [7:0] back [FRAME_BYTES];
    logic [7:0] raw [FRAME_BYTES];
    bit done;
    bit lost;
    int idle_before;
    int exec_position;
    realtime exec_time;
  endclass

  Frame ring_pending [$];
  Frame ring_flight [$];
  bit [8:0] ring_history [$];
  int ring_tx_pos = -1;
  Frame ring_tx_frame;
  int ring_since_sof = 100;
  int ring_rx_pos = -1;
  Frame ring_rx_frame;
  int ring_hold = 0;
  int ring_frames = 0;
  bit ring_send_hold = 0;

  always @(negedge clk_ring) if (drivers_on) begin
    bit [8:0] sent;

    // received side, compared with what was sent two cycles earlier
    if (!monitors_on) begin
      ring_rx_pos = -1;
    end else if (rst_ring_n !== 1'b1) begin
      if (ring_tx_sof !== 1'b0 || ring_tx_data !== 8'h00)
        fail($sformatf("ring output %b/%h during ring reset", ring_tx_sof, ring_tx_data));
      ring_hold = 8;
      ring_rx_pos = -1;
      foreach (ring_flight[k]) ring_flight[k].lost = 1;
      ring_flight.delete();
      if (ring_tx_frame != null) ring_tx_frame.lost = 1;
    end else if (ring_hold > 0) begin
      ring_hold--;
      if (ring_hold == 0) begin
        foreach (ring_flight[k]) ring_flight[k].lost = 1;
        ring_flight.delete();
        ring_rx_pos = -2;
      end
    end else if (ring_history.size() >= RING_LATENCY) begin
      sent = ring_history[ring_history.size() - RING_LATENCY];
      if (ring_rx_pos == -2) begin
        // after a reset, wait for the first frame that was sent whole
        if (ring_tx_sof === 1'b1 && sent[8] && ring_flight.size() > 0) begin
          ring_rx_frame = ring_flight.pop_front();
          ring_rx_pos = 0;
        end
      end else if (ring_rx_pos < 0) begin
        if (ring_tx_sof !== sent[8]) fail($sformatf("ring sof %b, sent %b two cycles earlier", ring_tx_sof, sent[8]));
        else if (!sent[8] && ring_tx_data !== sent[7:0])
          fail($sformatf("idle byte %h forwarded as %h", sent[7:0], ring_tx_data));
        if (ring_tx_sof === 1'b1) begin
          if (ring_flight.size() == 0) fail("ring frame returned that was never sent");
          else begin
            ring_rx_frame = ring_flight.pop_front();
            ring_rx_pos = 0;
          end
        end
      end else begin
        if (ring_tx_sof !== 1'b0) fail($sformatf("ring sof inside a frame at byte %0d", ring_rx_pos));
      end
      if (ring_rx_pos >= 0 && ring_rx_frame != null) begin
        bit [7:0] expected;
        bit replaced;
        expected = sent[7:0];
        replaced = ring_rx_frame.bytes[0] == 0 && ring_rx_pos >= 19;
        if (ring_rx_pos == 0) expected = sent[7:0] - 8'd1;
        ring_rx_frame.back[ring_rx_pos] = ring_tx_data;
        ring_rx_frame.raw[ring_rx_pos] = ring_tx_data;
        if ($isunknown(ring_tx_data))
          $display("ring frame %h byte %0d returned as %b", {ring_rx_frame.bytes[2], ring_rx_frame.bytes[3]}, ring_rx_pos, ring_tx_data);
        if (!replaced && ring_tx_data !== expected)
          fail($sformatf("ring frame byte %0d is %h, expected %h", ring_rx_pos, ring_tx_data, expected));
        ring_rx_pos++;
        if (ring_rx_pos == FRAME_BYTES) begin
          ring_rx_frame.done = 1;
          ring_rx_pos = -1;
          ring_rx_frame = null;
        end
      end
    end

    // sending side
    ring_since_sof++;
    if (ring_tx_pos < 0 && ring_pending.size() > 0 && ring_since_sof >= FRAME_BYTES + ring_pending[0].idle_before
        && !ring_send_hold) begin
      ring_tx_frame = ring_pending.pop_front();
      ring_tx_pos = 0;
      ring_since_sof = 0;
    end
    if (ring_tx_pos >= 0) begin
      sent = {ring_tx_pos == 0, ring_tx_frame.bytes[ring_tx_pos]};
      if (ring_tx_pos == 0) begin
        if (!ring_tx_frame.lost) ring_flight.push_back(ring_tx_frame);
        ring_frames++;
      end
      if (ring_tx_pos == 8) begin
        ring_tx_frame.exec_position = smp_sent;
        ring_tx_frame.exec_time = $realtime;
      end
      ring_tx_pos++;
      if (ring_tx_pos == FRAME_BYTES) begin
        ring_tx_pos = -1;
        ring_tx_frame = null;
      end
    end else begin
      sent = {1'b0, 8'($urandom)};
    end
    ring_rx_sof <= sent[8];
    ring_rx_data <= sent[7:0];
    ring_history.push_back(sent);
    if (ring_history.size() > 8) void'(ring_history.pop_front());
  end

  function automatic Frame make_frame(bit write, bit [15:0] addr, bit [31:0] data, bit [7:0] hop);
    Frame f = new();
    foreach (f.bytes[k]) f.bytes[k] = 8'($urandom);
    f.bytes[0] = hop;
    f.bytes[1] = {f.bytes[1][7:1], write};
    f.bytes[2] = addr[15:8];
    f.bytes[3] = addr[7:0];
    {f.bytes[4], f.bytes[5], f.bytes[6], f.bytes[7]} = data;
    f.bytes[19] = 8'h00;
    return f;
  endfunction

  task automatic ring_send(Frame f);
    int waited = 0;
    ring_pending.push_back(f);
    while (!f.done && !f.lost && waited < 400) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!f.done && !f.lost) begin
      fail("ring frame never returned");
      f.lost = 1;
    end
  endtask

  function automatic bit [7:0] frame_status(Frame f);
    return f.lost ? 8'hFF : f.back[19];
  endfunction

  function automatic bit [31:0] frame_data(Frame f);
    return {f.back[20], f.back[21], f.back[22], f.back[23]};
  endfunction

  task automatic ring_access(bit write, bit [15:0] addr, bit [31:0] wdata,
                             output bit [7:0] status, output bit [31:0] rdata);
    Frame f = make_frame(write, addr, wdata, 0);
    ring_send(f);
    status = frame_status(f);
    rdata = frame_data(f);
  endtask

  // Write through the ring and give the write to the model at a sample position.
  task automatic ring_write(bit [15:0] addr, bit [31:0] data, int position = -1);
    bit [7:0] status;
    bit [31:0] rdata;
    ring_access(1, addr, data, status, rdata);
    if (status != 1) fail($sformatf("ring write %h status %0d", addr, status));
    if (rdata != 0) fail($sformatf("ring write %h returned data %h", addr, rdata));
    if (position == -1) position = smp_sent;
    if (position >= 0) model.cfg_write(addr, data, position);
  endtask

  task automatic ring_read(bit [15:0] addr, output bit [31:0] data);
    bit [7:0] status;
    ring_access(0, addr, 0, status, data);
    if (status != 1) fail($sformatf("ring read %h status %0d", addr, status));
  endtask

  // Read a register as it came back, unknown bits included.
  task automatic ring_read_raw(bit [15:0] addr, output logic [31:0] data);
    Frame f = make_frame(0, addr, 0, 0);
    ring_send(f);
    if (f.raw[19] !== 8'd1) fail($sformatf("ring read %h status %b", addr, f.raw[19]));
    data = {f.raw[20], f.raw[21], f.raw[22], f.raw[23]};
  endtask

  task automatic ring_expect(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    ring_read(addr, data);
    if (data !== expected) fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  // Read a bank register and compare it with the model once the model is at the same sample.
  task automatic ring_expect_model(bit [15:0] addr, string what);
    bit [31:0] data, expected;
    bit known;
    ring_read(addr, data);
    model.run_to(smp_sent);
    expected = model.bank[addr[15:12] - 1].cfg_read(addr[11:0], known);
    if (known && data !== expected) fail($sformatf("%s (%h) reads %h, model %h", what, addr, data, expected));
  endtask

  function automatic bit [15:0] bank_addr(int b, int cfg);
    return 16'((b + 1) << 12 | cfg);
  endfunction

  function automatic bit [15:0] context_addr(int c, int word);
    return bank_addr(c / BANK_CHANNELS, ((c % BANK_CHANNELS) << 4) | word);
  endfunction

  function automatic bit [15:0] loop_addr(int c, int word, int half);
    return bank_addr(c / BANK_CHANNELS, 'h200 | (((4 * (c % BANK_CHANNELS) + word) << 1) | half));
  endfunction

  // Aiding -----------------------------------------------------------------

  bit [95:0] aid_queue [$];
  bit [95:0] aid_taken [$];
  int aid_gap_percent = 0;
  bit aid_to_model = 1;

  bit aid_moving = 0;
  realtime core_reset_time = 0;

  always @(negedge rst_core_n) core_reset_time = $realtime;

  // A message moves at the rising edge after a falling edge that sees both
  // valid and the registered ready high.
  always @(negedge clk_core) if (drivers_on) begin
    bit offer;
    if (monitors_on && rst_core_n !== 1'b1 && aid_ready === 1'b1)
      fail($sformatf("aid_ready high %0.2f ns into a core reset", $realtime - core_reset_time));
    if (aid_moving && rst_core_n === 1'b1) begin
      aid_taken.push_back(aid_data);
      if (aid_to_model) model.aid(aid_data, smp_sent);
      void'(aid_queue.pop_front());
    end
    if (aid_moving || aid_valid !== 1'b1) begin
      offer = aid_queue.size() > 0 && !(aid_gap_percent > 0 && ($urandom % 100) < aid_gap_percent);
      if (aid_moving && rst_core_n !== 1'b1) offer = 1;
      aid_valid <= offer;
      if (offer) aid_data <= aid_queue[0];
      aid_moving = offer && aid_ready === 1'b1 && rst_core_n === 1'b1;
    end else begin
      aid_moving = aid_ready === 1'b1 && rst_core_n === 1'b1;
    end
  end

  function automatic bit [95:0] aid_rates(int c, bit [31:0] l1_rate, bit [31:0] code_rate);
    return {6'(c), 2'd0, 24'd0, l1_rate, code_rate};
  endfunction

  function automatic bit [95:0] aid_window(int c, int length, int left);
    return {6'(c), 2'd1, 24'd0, 32'd0, 18'd0, 6'(length), 2'd0, 6'(left)};
  endfunction

  task automatic aid_send_all();
    int waited = 0;
    while ((aid_queue.size() > 0 || aid_valid === 1'b1) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 20000) fail("aiding messages were not taken");
    wait_core(16);
  endtask

  // Measurement output ------------------------------------------------------

  bit [63:0] meas_current [$];
  bit [63:0] meas_records [$][$];
  int meas_ready_percent = 100;
  bit meas_moved_last = 1;
  bit meas_valid_last = 0;
  logic [63:0] meas_data_last;
  int meas_words = 0;
  int meas_partial = 0;
  realtime meas_hold_until = 0;

  // Start of the first core cycle in which the march stops the output, 0
  // while no march has started since the last core reset.
  realtime march_time = 0;
  bit march_seen = 0;
  bit march_word_valid = 0;
  bit [63:0] march_word;
  int march_moves = 0;
  realtime march_move_time = 0;
  realtime core_rise = 0;

  always @(posedge clk_core) core_rise = $realtime;

  always @(negedge clk_core) if (drivers_on) begin
    bit ready;
    if (!monitors_on) begin
      meas_valid_last = 0;
    end else if (rst_core_n !== 1'b1) begin
      if (meas_valid === 1'b1) fail($sformatf("meas_valid high %0.2f ns into a core reset", $realtime - core_reset_time));
      if (meas_current.size() > 0) meas_partial = meas_current.size();
      meas_current.delete();
      meas_valid_last = 0;
    end else begin
      if (meas_valid_last && !meas_moved_last) begin
        if (meas_valid !== 1'b1) fail("meas_valid fell before the word moved");
        else if (meas_data !== meas_data_last)
          fail($sformatf("meas_data changed from %h to %h before the word moved", meas_data_last, meas_data));
      end
    end

    // forget the march at a core reset, else take the word it found on meas_data
    if (rst_core_n !== 1'b1) begin
      march_time = 0;
      march_seen = 0;
      march_moves = 0;
    end else if (march_time > 0 && !march_seen && $realtime > march_time) begin
      march_seen = 1;
      march_word_valid = monitors_on && meas_valid === 1'b1;
      march_word = meas_data;
    end

    // the word moves at the next rising edge when ready is driven high now
    ready = ($urandom % 100) < meas_ready_percent && $realtime >= meas_hold_until;
    meas_ready <= ready;
    meas_moved_last = monitors_on && rst_core_n === 1'b1 && meas_valid === 1'b1 && ready;
    meas_valid_last = monitors_on && rst_core_n === 1'b1 && meas_valid === 1'b1;
    meas_data_last = meas_data;
    if (meas_moved_last) begin
      // after the march starts only the word that it found may leave, once
      if (march_seen) begin
        if (!march_word_valid || march_moves > 0 || meas_data !== march_word)
          fail($sformatf("measurement word %h left %0d cycles after the memory test started", meas_data,
                         int'(($realtime - march_time) / core_period)));
        march_moves++;
        march_move_time = $realtime;
      end
      meas_current.push_back(meas_data);
      meas_words++;
      if (meas_current.size() == RECORD_WORDS) begin
        meas_records.push_back(meas_current);
        meas_current.delete();
      end
    end
  end

  // Record checks --------------------------------------------------------

  int last_epoch_count = -1;
  int dropped_records = 0;
  bit phase_mode = 0;
  bit check_drop_field = 1;
  bit [63:0] phase_base [];
  int phase_base_index;
  int phase_drops = 0;
  bit [31:0] phase_car_rate [CHANNELS];
  bit [31:0] phase_code_rate [CHANNELS];

  function automatic void check_header(bit [63:0] h, bit [63:0] expected, bit first);
    int count = h[63:48];
    if (!first && last_epoch_count >= 0) begin
      int gap = (count - last_epoch_count - 1) & 16'hFFFF;
      int field = gap > 15 ? 15 : gap;
      if (h[7:4] != field) fail($sformatf("records dropped field %0d, epoch count moved by %0d", h[7:4], gap + 1));
      dropped_records += gap;
    end
    last_epoch_count = count;
    if (h[2:0] != 0) fail($sformatf("header low bits %b", h[2:0]));
    if (!phase_mode) begin
      if (count != ((expected[63:48] + dropped_records) & 16'hFFFF))
        fail($sformatf("epoch count %0d, expected %0d", count, (expected[63:48] + dropped_records) & 16'hFFFF));
      if (check_drop_field && h[15:8] != 0) fail($sformatf("samples dropped field %0d", h[15:8]));
      if (h[3] != expected[3]) fail($sformatf("aiding reject bit %0d, expected %0d", h[3], expected[3]));
    end
  endfunction

  function automatic void check_record(bit [63:0] words [$]);
    int index = words[0][47:16];
    record_t r;
    if (phase_mode) begin
      check_phases(words);
      return;
    end
    if (!model.epoch_marks.exists(index)) begin
      if (index < model.position) begin
        fail($sformatf("record at sample %0d: the model has already passed it", index));
        return;
      end
      model.mark_epoch(index);
    end
    if (index >= model.samples.size()) begin
      fail($sformatf("record at sample %0d, only %0d samples were sent", index, model.samples.size()));
      return;
    end
    model.run_to(index + 1);
    r = model.records[index];
    check_header(words[0], r.header, 0);
    for (int k = 1; k < RECORD_WORDS; k++) begin
      int c = (k - 1) / 2;
      bit [63:0] mask = '1;
      if (!r.known[k]) begin
        unknown_words++;
        continue;
      end
      if (k % 2 == 1 && !r.cn0_known[c]) mask[63:56] = 0;
      if (((words[k] ^ r.words[k]) & mask) != 0)
        fail($sformatf("record %0d channel %0d %s word %h, model %h", index, c,
                       k % 2 ? "carrier" : "code", words[k], r.words[k]));
      checked_words++;
    end
    records_checked++;
  endfunction

  // After a reset that drops an unknown number of samples, every channel must
  // still have advanced by one common number of samples at its constant rates.
  function automatic void check_phases(bit [63:0] words [$]);
    int index = words[0][47:16];
    longint unsigned code0, code1, steps;
    bit [47:0] carrier;
    longint unsigned code;
    int counted;

    check_header(words[0], 0, 0);
    code0 = phase_base[2][56:0];
    code1 = words[2][56:0];
    steps = ((code1 + CODE_MODULUS - code0) % CODE_MODULUS) / phase_code_rate[0];
    if ((steps * phase_code_rate[0]) % CODE_MODULUS != (code1 + CODE_MODULUS - code0) % CODE_MODULUS)
      fail($sformatf("record %0d: channel 0 code phase is not a whole number of samples", index));
    for (int c = 0; c < CHANNELS; c++) begin
      carrier = phase_base[1 + 2 * c][47:0] + 48'(steps) * {{16{phase_car_rate[c][31]}}, phase_car_rate[c]};
      code = (phase_base[2 + 2 * c][56:0] + steps * phase_code_rate[c]) % CODE_MODULUS;
      if (words[1 + 2 * c][55:0] != {1'b1, 7'b0, carrier})
        fail($sformatf("record %0d channel %0d carrier %h, expected %h after %0d samples", index, c,
                       words[1 + 2 * c][55:0], carrier, steps));
      if (words[2 + 2 * c] != {7'b0, code[56:0]})
        fail($sformatf("record %0d channel %0d code %h, expected %h after %0d samples", index, c,
                       words[2 + 2 * c], code, steps));
      checked_words += 2;
    end
    counted = index - phase_base_index - int'(steps);
    if (counted < 0) fail($sformatf("record %0d: %0d samples processed but the index moved by %0d", index, steps,
                                    index - phase_base_index));
    if (words[0][15:8] != (counted > 255 ? 255 : counted))
      fail($sformatf("record %0d: samples dropped field %0d, index and phases give %0d", index, words[0][15:8], counted));
    phase_drops += counted;
    $display("  record %0d: %0d samples since the last, %0d dropped and counted", index, steps, counted);
    phase_base = new[RECORD_WORDS];
    foreach (words[k]) phase_base[k] = words[k];
    phase_base_index = index;
    records_checked++;
  endfunction

  // Start phase checks from a record, or from the reset state (index -1).
  function automatic void phase_start(bit [63:0] words [$]);
    phase_base = new[RECORD_WORDS];
    if (words.size() == 0) begin
      phase_base[0] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        phase_base[1 + 2 * c] = 0;
        phase_base[2 + 2 * c] = 0;
        phase_car_rate[c] = 0;
        phase_code_rate[c] = CODE_RATE_RESET;
      end
      phase_base_index = -1;
    end else begin
      foreach (words[k]) phase_base[k] = words[k];
      phase_base_index = words[0][47:16];
      for (int c = 0; c < CHANNELS; c++) begin
        phase_car_rate[c] = model.bank[c / BANK_CHANNELS].ctx[c % BANK_CHANNELS].car_rate;
        phase_code_rate[c] = model.bank[c / BANK_CHANNELS].ctx[c % BANK_CHANNELS].code_rate;
      end
    end
    phase_mode = 1;
  endfunction

  bit [63:0] last_record [$];
  bit [63:0] no_record [$];

  always @(negedge clk_core) begin
    if (meas_records.size() > 0) begin
      last_record = meas_records.pop_front();
      check_record(last_record);
    end
  end

  task automatic wait_records(int count, int limit_us = 200);
    realtime start = $realtime;
    while (records_checked < count && $realtime - start < limit_us * 1000.0) wait_core(16);
    if (records_checked < count) fail($sformatf("only %0d of %0d records arrived", records_checked, count));
  endtask

  // Resets ---------------------------------------------------------------

  task automatic reset_all_domains(int length_ns);
    // keep the assertion off the clock edges at which the monitors sample
    if ($realtime > 0) #1;
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_ring_n = 0;
    #(length_ns * 1.0);
    rst_ring_n = 1;
    #($urandom % 50);
    rst_smp_n = 1;
    #($urandom % 20);
    rst_core_n = 1;
    wait_core(40);
    repeat (6) @(negedge clk_ring);
  endtask

  task automatic drive_idle();
    smp_valid = 0;
    smp_i = 0;
    smp_q = 0;
    aid_valid = 0;
    aid_data = 0;
    epoch = 0;
    meas_ready = 1;
    ring_rx_sof = 0;
    ring_rx_data = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
  endtask

  // Common set-up ------------------------------------------------------

  task automatic check_identity();
    ring_expect(16'h0000, {16'h4C32, 8'h00, 8'(LANES)}, "ID");
  endtask

  task automatic check_reset_values();
    int c = $urandom % CHANNELS;
    ring_expect(context_addr(c, 3), CODE_RATE_RESET, "code_rate after reset");
    ring_expect(context_addr(c, 5), 32'h8001_4500, "context word 5 after reset");
    ring_expect(bank_addr(c / BANK_CHANNELS, 'h600), 1, "LOOP_CTRL after reset");
  endtask

  // Memory test start ------------------------------------------------------

  // a held word that no cycle of the march releases
  localparam int NO_RELEASE = -32768;

  // The ring node raises its request at the clk_ring edge after the bench
  // drives byte 8 of the frame. Cycle 0 of the march, the first in which the
  // output is stopped, starts at the fifth clk_core edge after that request:
  // two synchronizer stages, the bus decode, the CTRL write and the
  // controller's stop flop. A core edge at the same instant as the request
  // does not take it, as with any flop.
  task automatic march_timing(Frame f, int release_cycles);
    realtime request, first_edge;
    while (f.exec_time == 0 && !f.lost) @(negedge clk_core);
    if (f.lost) return;
    request = f.exec_time + RING_PERIOD / 2.0;
    while ($realtime < request) @(negedge clk_core);
    first_edge = core_rise > request + 0.0005 ? core_rise : core_rise + core_period;
    march_time = first_edge + 4 * core_period;
    if (release_cycles != NO_RELEASE) meas_hold_until = march_time + release_cycles * core_period;
  endtask

  // Write CTRL.BIST_START, and let the output take words again from a given
  // cycle of the march when the caller holds it.
  task automatic march_start(int release_cycles = NO_RELEASE);
    Frame f = make_frame(1, 16'h0001, 32'h3, 0);
    fork
      march_timing(f, release_cycles);
    join_none
    ring_send(f);
    if (f.lost || f.back[19] != 1) fail($sformatf("BIST_START write status %0d", f.lost ? 8'hFF : f.back[19]));
  endtask

  // Stop taking words, and give back the word that then waits on meas_data.
  task automatic hold_output(output bit [63:0] word);
    meas_hold_until = 1.0e15;
    wait_core(2);
    while (meas_valid !== 1'b1) wait_core(1);
    word = meas_data;
  endtask

  // aid_ready falls with the stop, which shows cycle 0 at the ports while no
  // aiding message is on offer.
  task automatic watch_aid_stop();
    logic ready_before, ready_at;
    while (march_time == 0 || $realtime < march_time - core_period) @(negedge clk_core);
    ready_before = aid_ready;
    @(negedge clk_core);
    ready_at = aid_ready;
    if (ready_before !== 1'b1 || ready_at !== 1'b0)
      fail($sformatf("aid_ready %b in cycle -1 and %b in cycle 0 of the march, expected 1 and 0", ready_before, ready_at));
  endtask

  // The held word leaves alone and unchanged, in the cycle in which ready rises.
  function automatic void check_march_word(bit [63:0] held, string what);
    int cycle = int'((march_move_time - march_time) / core_period - 0.5);
    int release_cycle = $rtoi((meas_hold_until - march_time) / core_period + 0.5);
    if (march_moves != 1)
      fail($sformatf("%s: %0d words moved after the march started, expected the held word alone", what, march_moves));
    else if (march_word !== held)
      fail($sformatf("%s: word %h was on meas_data at the start of the march, held %h", what, march_word, held));
    else if (cycle != release_cycle)
      fail($sformatf("%s: the held word moved in cycle %0d of the march, ready rose in cycle %0d", what, cycle,
                     release_cycle));
    else
      $display("  %s: the held word %h moved in cycle %0d of the march", what, held, cycle);
  endfunction

  // With ready high from cycle -1 the held word leaves before the stop, and
  // the next word of the record, loaded by the same edge that stops the
  // output, leaves alone in cycle 0.
  function automatic void check_march_next(bit [63:0] held, string what);
    int cycle = int'((march_move_time - march_time) / core_period - 0.5);
    if (march_moves != 1 || !march_word_valid)
      fail($sformatf("%s: %0d words moved after the march started, expected the next word alone", what, march_moves));
    else if (march_word === held)
      fail($sformatf("%s: the held word %h was still on meas_data in cycle 0", what, held));
    else if (cycle != 0)
      fail($sformatf("%s: the next word moved in cycle %0d of the march, expected 0", what, cycle));
    else
      $display("  %s: the held word left in cycle -1 and the next word %h in cycle 0", what, march_word);
  endfunction

  // Reset the core in the middle of a march, or with a word held, and start
  // again with memories unknown to the model.
  task automatic reset_core_held();
    smp_run = 0;
    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    model.core_reset();
    model.forget_memories();
    smp_sent = 0;
    smp_total = 0;
    last_epoch_count = -1;
    meas_hold_until = 0;
  endtask

  // Send samples and an epoch, and hold the output once a record is leaving.
  task automatic hold_record_word(output bit [63:0] held);
    int words = meas_words;
    meas_ready_percent = 100;
    add_random_samples(EPOCH_SPACING);
    smp_run = 1;
    epoch_at(smp_sent + 10);
    while (meas_words < words + 10) wait_core(1);
    hold_output(held);
  endtask

  // Take words at random for a while once the held word has left, so that a
  // word that follows it during the march would be seen.
  task automatic ready_at_random();
    while (march_moves == 0 && $realtime < meas_hold_until + 100 * core_period) wait_core(1);
    meas_ready_percent = 50;
    wait_core(600);
    meas_ready_percent = 100;
  endtask

  // After a core reset that withdrew a held word, no word leaves until the
  // next record, which then arrives whole.
  task automatic check_after_held_reset(string what);
    int words = meas_words, records = records_checked;
    meas_ready_percent = 50;
    wait_core(400);
    if (meas_words != words) fail($sformatf("%s: %0d words left after the core reset", what, meas_words - words));
    add_random_samples(EPOCH_SPACING);
    smp_run = 1;
    epoch_at(smp_sent + 10);
    wait_records(records + 1);
    meas_ready_percent = 100;
    $display("  %s: no word until the next record, which arrived whole", what);
  endtask

  // Run the memory test and reset the core, so that every SRAM word reads
  // zero. A test whose loops run from power-up needs this, because moment
  // words and weight-table entries that were never written read unknown in
  // the four-state simulator, and the ring writes to load them all would
  // take over a millisecond.
  task automatic clear_memories();
    logic [31:0] status;
    realtime start = $realtime;
    march_start();
    do begin
      repeat (40) @(negedge clk_ring);
      ring_read_raw(16'h0002, status);
    end while (status[0] !== 1'b1 && $realtime - start < 200000.0);
    if (status[0] !== 1'b1 || status[16:2] !== '0) fail($sformatf("memory test before the traffic: status %b", status));
    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    model.core_reset();
    model.bist_clear();
    $display("memories cleared by the memory test in %0.1f us", ($realtime - start) / 1000.0);
  endtask

  task automatic loop_setup(int b, bit enable, int kp, int ki, int kc, bit [31:0] car_if);
    ring_write(bank_addr(b, 'h600), {16'b0, 4'(kc), 4'(ki), 4'(kp), 3'b0, enable});
    if (enable) ring_write(bank_addr(b, 'h601), car_if);
  endtask

  // Give every channel of a bank a known loop state.
  task automatic loop_state_setup(int b);
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int c = b * BANK_CHANNELS + j;
      ring_write(loop_addr(c, 0, 1), 32'($urandom) >>> 12);
      aid_queue.push_back(aid_rates(c, 32'($signed($urandom % 4000) - 2000) * 32'd4096,
                                    CODE_RATE_RESET + 32'($urandom % 20000) - 32'd10000));
    end
  endtask

  // Window-ring reads, checked against the model at the end of the run.
  typedef struct {
    int bank;
    int write_pointer;
    int position;
    int entry;
    bit [63:0] data;
  } ring_read_t;
  ring_read_t window_reads [$];

  task automatic read_window_entry(int b, int back);
    bit [31:0] pointers, low, high;
    Frame f;
    ring_read_t r;
    f = make_frame(0, bank_addr(b, 'h602), 0, 0);
    ring_send(f);
    if (f.lost || f.back[19] != 1) begin
      fail("ring pointer read failed");
      return;
    end
    pointers = {f.back[20], f.back[21], f.back[22], f.back[23]};
    r.bank = b;
    r.write_pointer = pointers[7:0];
    r.position = f.exec_position;
    r.entry = (pointers[7:0] - back) & 255;
    ring_read(bank_addr(b, 'h400 | (r.entry << 1)), low);
    ring_read(bank_addr(b, 'h400 | (r.entry << 1) | 1), high);
    r.data = {high, low};
    window_reads.push_back(r);
  endtask

  function automatic void check_window_reads(int back);
    int checked = 0;
    foreach (window_reads[k]) begin
      ring_read_t r = window_reads[k];
      Bank bk = model.bank[r.bank];
      int approx, total, best = -1;
      if (r.position > bk.ring_count_at.size()) begin
        fail("window-ring read beyond the samples that the model processed");
        continue;
      end
      approx = bk.ring_count_at[r.position > 0 ? r.position - 1 : 0];
      if (approx < back + 16) continue;
      for (total = approx - 200; total <= approx + 200; total++)
        if (total >= back && (total & 255) == r.write_pointer && (best < 0 || (total > approx ? total - approx : approx - total) < (best > approx ? best - approx : approx - best)))
          best = total;
      if (best < 0) begin
        fail($sformatf("bank %0d write pointer %0d does not fit %0d entries written", r.bank, r.write_pointer, approx));
        continue;
      end
      if (!bk.ring_known[best - back]) continue;
      if (r.data !== bk.ring[best - back])
        fail($sformatf("bank %0d window-ring entry %0d reads %h, model %h", r.bank, r.entry, r.data, bk.ring[best - back]));
      checked++;
    end
    $display("  %0d window-ring entries read and checked", checked);
  endfunction

  // Tests ----------------------------------------------------------------

  task automatic start_run();
    drive_idle();

    // Pulse the resets twice: Verilator starts every flop at zero, so a reset
    // synchronizer that starts asserted gives the flops behind it no falling
    // edge on the first pulse, and flops on a gated clock then keep zeros.
    reset_all_domains(200);
    reset_all_domains(400);
    monitors_on = 1;
    check_identity();
    check_reset_values();
  endtask

  // Position at which the loop pass of an epoch has finished in every bank.
  function automatic int pass_end(int epoch_position);
    return epoch_position + 128 + 64 * BANK_CHANNELS + 64;
  endfunction

  // Prompt-chip starts of a copy of a channel, from a position on.
  function automatic void chip_starts(Channel source, int from, int count, ref int list [$]);
    Channel c = source.copy();
    bit [5:0][14:0] dump;
    list.delete();
    for (int p = from; p < from + count; p++) begin
      void'(c.step(0, 0, dump));
      if (c.chip_start) list.push_back(p);
    end
  endfunction

  function automatic int find_in(ref int list [$], input int value);
    foreach (list[k]) if (list[k] == value) return k;
    return -1;
  endfunction

  // Read both halves of a window-ring entry and compare them with the model.
  task automatic expect_ring_entry(int b, int index, string what);
    bit [31:0] low, high;
    ring_read(bank_addr(b, 'h400 | ((index & 255) << 1)), low);
    ring_read(bank_addr(b, 'h400 | ((index & 255) << 1) | 1), high);
    if ({high, low} !== model.bank[b].ring[index])
      fail($sformatf("%s: bank %0d ring entry %0d reads %h, model %h", what, b, index, {high, low},
                     model.bank[b].ring[index]));
    else
      $display("  %s: bank %0d entry %0d = %h", what, b, index, {high, low});
  endtask

  task automatic expect_ring_pointer(int b);
    bit [31:0] pointers;
    ring_read(bank_addr(b, 'h602), pointers);
    model.run_to(smp_sent);
    if (pointers[7:0] != (model.bank[b].ring.size() & 255) || pointers[15:8] != pointers[7:0])
      fail($sformatf("bank %0d ring pointers %h with %0d entries written and drained", b, pointers[15:0],
                     model.bank[b].ring.size()));
  endtask

  task automatic read_samples_received(output int count);
    bit [31:0] value;
    count = 32'h7FFF_FFFF;
    for (int b = 0; b < BANKS; b++) begin
      ring_read(bank_addr(b, 'h604), value);
      if (int'(value) < count) count = value;
    end
  endtask

  // workload: every channel on, full-scale noise, ring and output busy
  task automatic test_workload();
    int total, received, first, epochs = 4;
    bit [31:0] drops;
    bit ring_busy = 1;
    longint span_ps;
    real msps;
    start_run();
    clear_memories();
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, 3 + b, 1, 2 + b % 3, 32'h0100_0000 * b);
    for (int b = 0; b < BANKS; b++) loop_state_setup(b);
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, 8 + (c * 7) % 56, 1 + c % 8));
    aid_send_all();
    $display("set-up done after %0d ring frames", ring_frames);

    first = EPOCH_SPACING;
    total = first + (epochs - 1) * EPOCH_SPACING + 64 * BANK_CHANNELS + 400;
    add_random_samples(total);
    smp_run = 1;
    $display("FIGURE busy_start_ns %0d", int'($realtime));
    fork
      begin
        int b = 0;
        while (ring_busy) begin
          read_window_entry(b, 64);
          b = (b + 1) % BANKS;
        end
      end
      begin
        for (int k = 0; k < epochs; k++) begin
          wait_samples_sent(first + k * EPOCH_SPACING);
          pulse_epoch();
          $display("epoch %0d near sample %0d", k + 1, smp_sent);
        end
        wait_samples_sent(total);
        ring_busy = 0;
      end
    join
    $display("FIGURE busy_end_ns %0d", int'($realtime));
    wait_core(40);
    wait_records(epochs);

    // throughput after the FIFO has drained
    // Compare in whole picoseconds, because a steady 50 MSa/s meets the bar
    // exactly and the quotient in floating point can land just below it.
    read_samples_received(received);
    span_ps = longint'((smp_last_time - smp_first_time) * 1000.0) + 20_000;
    msps = real'(received) * 1.0e6 / real'(span_ps);
    $display("FIGURE channel_msps %0.2f", msps);
    if (received != smp_total) fail($sformatf("banks received %0d of %0d samples", received, smp_total));
    if (longint'(received) * 20_000 < span_ps)
      fail($sformatf("throughput %0.2f MSa/s per channel, %0d samples in %0d ps", msps, received, span_ps));
    ring_read(16'h0003, drops);
    $display("FIGURE samples_dropped %0d", drops);
    if (drops != 0) fail($sformatf("%0d samples dropped", drops));
    model.run_to(smp_sent);
    check_window_reads(64);
  endtask

  // pcode: correlate against loaded PRN states and decode the chips
  task automatic test_pcode();
    int fd, prn, published [int], prns [$], channels [$], first, position;
    string line;
    bit [31:0] code_rate = 32'h1000_0000;
    start_run();

    fd = $fopen("tests/cases/pcode_first_chips.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/pcode_first_chips.txt not found");
      return;
    end
    while ($fgets(line, fd)) begin
      int value, p;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %o", p, value) == 2) begin
        published[p] = value;
        prns.push_back(p);
      end
    end
    $fclose(fd);

    // model generator against the published chips
    foreach (prns[k]) begin
      pcode_t g = pcode_prn(prns[k]);
      int value = 0;
      for (int t = 0; t < 12; t++) begin
        value = (value << 1) | pcode_chip(g);
        g = pcode_step(g);
      end
      $display("  PRN %0d first chips by the specification's generator %04o, published %04o", prns[k], value,
               published[prns[k]]);
    end

    // load PRN states into channels 0 to 2 of banks 0 and 1
    for (int k = 0; k < 6 && k < prns.size(); k++) begin
      int c = (k / 3) * BANK_CHANNELS + k % 3;
      pcode_t g = pcode_prn(prns[k]);
      bit chip0 = pcode_chip(g);
      channels.push_back(c);
      ring_write(context_addr(c, 3), code_rate, 0);
      ring_write(context_addr(c, 7), {8'b0, g.x2b, g.x2a}, 0);
      ring_write(context_addr(c, 9), {8'b0, g.x2_chip}, 0);
      ring_write(context_addr(c, 5), {1'b1, 13'b0, 6'd8, 6'd8, 2'b0, 1'b0, chip0, chip0, 1'b1}, 0);
      ring_expect_model(context_addr(c, 5), "context word 5");
      ring_expect_model(context_addr(c, 7), "context word 7");
    end

    // chip t spans samples 32t-1 to 32t+30; its middle carries a weight of 2^(t mod 8)
    for (int s = 0; s < 600; s++) begin
      int t = (s + 1) / 32, offset = (s + 1) % 32, weight = 1 << (t % 8), i = 0;
      if (offset >= 5 && offset < 29 && t < 16) begin
        int used = (offset - 5) * 7;
        if (used < weight) i = (weight - used) > 7 ? 7 : weight - used;
      end
      model.add_sample(4'(i), 4'(0));
    end
    smp_run = 1;
    pause_at(600);
    model.run_to(600);
    for (int b = 0; b < 2; b++) expect_ring_pointer(b);

    foreach (channels[k]) begin
      int c = channels[k], b = c / BANK_CHANNELS, j = c % BANK_CHANNELS, windows = 0, chips = 0;
      for (int e = 0; e < model.bank[b].ring.size() && windows < 2; e++) begin
        bit [63:0] entry = model.bank[b].ring[e];
        bit [31:0] low, high;
        int x;
        if (entry[63] || entry[62:59] != j) continue;
        ring_read(bank_addr(b, 'h400 | (e << 1)), low);
        ring_read(bank_addr(b, 'h400 | (e << 1) | 1), high);
        if ({high, low} !== entry) fail($sformatf("PRN %0d window %0d: ring entry %h, model %h", prns[k], windows, {high, low}, entry));
        x = int'(signed'(low[29:15])) / 2;
        if (int'(signed'(low[14:0])) != -x) fail($sformatf("PRN %0d window %0d: PQ %0d against PI %0d", prns[k], windows, int'(signed'(low[14:0])), 2 * x));
        chips |= (((255 - x) / 2) & 255) << (8 * windows);
        windows++;
      end
      if (windows < 2) fail($sformatf("PRN %0d: %0d windows found", prns[k], windows));
      begin
        int first12 = 0;
        for (int t = 0; t < 12; t++) first12 = (first12 << 1) | ((chips >> t) & 1);
        $display("  channel %0d PRN %0d: design correlates %04o, published %04o", c, prns[k], first12, published[prns[k]]);
        if (first12 != published[prns[k]])
          fail($sformatf("PRN %0d first 12 chips %04o, published %04o", prns[k], first12, published[prns[k]]));
      end
    end

    // one epoch, to see the loaded generators in the record; the loop state was never written
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    add_random_samples(200);
    resume();
    epoch_at(650);
    wait_samples_sent(800);
    wait_records(1);

    // bank 0 generators a few chips before the epoch ends, the hold points, the short cycle ends and a carry into bit 20
    wait_core(24);
    model.run_to(smp_sent);
    first = model.bank[0].ring.size();
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int lane = j / 3, slot = j % 3, x1, x2;
      pcode_t g;
      case (slot)
        0: x1 = (lane % 2 == 0 ? X1_EPOCH : X1B_HOLD) - 3 - 2 * j;
        1: x1 = 4093 * (3 + lane) - 3 - j;
        default: x1 = (lane % 2 == 0 ? X1_EPOCH - 2 * j : 4092 * (2 + lane) - j) - 3;
      endcase
      case (slot)
        0: x2 = (lane % 2 == 0 ? X2_EPOCH : X2B_HOLD) - 4 - j;
        1: x2 = (lane % 2 == 0 ? X2A_HOLD : 4093 * (5 + lane)) - 5 - j;
        default: x2 = 32'h10_0000 - 3 - j;
      endcase
      g = pcode_at(x1, x2);
      ring_write(context_addr(j, 3), 32'h8000_0000);
      ring_write(context_addr(j, 6), {8'b0, g.x1b, g.x1a});
      ring_write(context_addr(j, 7), {8'b0, g.x2b, g.x2a});
      ring_write(context_addr(j, 8), {8'b0, g.x1_chip});
      ring_write(context_addr(j, 9), {8'b0, g.x2_chip});
      ring_write(context_addr(j, 5), {1'b1, 13'b0, 6'd8, 6'(1 + j % 8), 6'b0});
    end
    position = smp_sent;
    add_random_samples(650 + EPOCH_SPACING + 200 - model.samples.size());
    resume();

    // check every window of bank 0 and the generator words across the ends
    pause_at(position + 200);
    model.run_to(smp_sent);
    $display("  %0d window-ring entries of bank 0 across the generator ends", model.bank[0].ring.size() - first);
    for (int e = first; e < model.bank[0].ring.size(); e++) expect_ring_entry(0, e, "generator ends");
    for (int j = 0; j < BANK_CHANNELS; j++)
      for (int w = 6; w < 10; w++) ring_expect_model(context_addr(j, w), $sformatf("channel %0d generator word %0d", j, w));
    resume();
    epoch_at(650 + EPOCH_SPACING);
    wait_samples_sent(650 + EPOCH_SPACING + 200);
    wait_records(2);
  endtask

  // tracking: aided loops over several epochs with the loop registers set through the ring
  task automatic test_tracking();
    int spacing = 2060, epochs = 5, first = 200, pass_pause;
    int epoch_position [$];
    int follow [$] = '{0, BANK_CHANNELS, 1, BANK_CHANNELS + 1, 3 * BANK_CHANNELS, 3 * BANK_CHANNELS + 1,
                       3 * BANK_CHANNELS + 2};
    int follow_satellite [$] = '{0, 0, 1, 1, 0, 1, 0};
    start_run();

    // two satellites and the channels that follow them
    for (int s = 0; s < 2; s++) begin
      Channel sat = new();
      pcode_t g = pcode_prn(3 + 4 * s);
      sat.car_rate = 32'h0040_0000 + 32'h0011_0000 * s;
      sat.code_rate = CODE_RATE_RESET + 32'd900 * s;
      {sat.gen.x2b, sat.gen.x2a, sat.gen.x2_chip} = {g.x2b, g.x2a, g.x2_chip};
      satellite.push_back(sat);
      satellite_amplitude.push_back(3);
    end
    for (int b = 0; b < BANKS; b++) begin
      loop_setup(b, 0, 0, 0, 0, 32'h0);
      if (b != 2) loop_state_setup(b);
    end
    aid_send_all();
    for (int k = 0; k < follow.size(); k++) begin
      int c = follow[k], s = follow_satellite[k];
      pcode_t g = pcode_prn(3 + 4 * s);
      ring_write(context_addr(c, 0), satellite[s].car_rate + 32'h0000_2000 * (k + 1), 0);
      ring_write(context_addr(c, 7), {8'b0, g.x2b, g.x2a}, 0);
      ring_write(context_addr(c, 9), {8'b0, g.x2_chip}, 0);
      ring_write(loop_addr(c, 0, 1), 32'h0, 0);
      aid_queue.push_back(aid_rates(c, (satellite[s].car_rate + 32'h100) * 77 / 60, satellite[s].code_rate + 32'd300));
      if (c >= 3 * BANK_CHANNELS) aid_queue.push_back(aid_window(c, 63, 0));
    end
    aid_send_all();

    for (int k = 0; k < epochs; k++) epoch_position.push_back(first + spacing * k);
    add_signal_samples(first + 300, 2);
    smp_run = 1;
    epoch_at(epoch_position[0]);

    for (int k = 1; k < epochs; k++) begin
      int target = epoch_position[k];
      pass_pause = pass_end(epoch_position[k - 1]);
      add_signal_samples(pass_pause + 100 - model.samples.size(), 2);
      pause_at(pass_pause);

      // loop set-up changes, all at one known sample
      if (k == 1) begin
        loop_setup(0, 1, 6, 2, 5, 32'h0000_0000);
        loop_setup(1, 1, 5, 3, 6, 32'h0001_0000);
        loop_setup(3, 1, 6, 2, 5, 32'h0000_0000);
      end
      if (k == 2) begin
        ring_write(bank_addr(0, 'h600), {16'b0, 4'd4, 4'd1, 4'd7, 3'b0, 1'b1});
        ring_write(bank_addr(1, 'h601), 32'h0002_0000);
        aid_queue.push_back(aid_rates(0, (satellite[0].car_rate + 32'h180) * 77 / 60, satellite[0].code_rate + 32'd100));
        aid_queue.push_back(aid_window(1, 24, 3));
        aid_queue.push_back(aid_window(BANK_CHANNELS, 40, 0));
        aid_send_all();
      end
      if (k == 3) begin
        ring_write(bank_addr(1, 'h600), {16'b0, 4'd2, 4'd0, 4'd3, 3'b0, 1'b1});
        aid_queue.push_back(aid_rates(BANK_CHANNELS + 1, (satellite[1].car_rate - 32'h80) * 77 / 60, satellite[1].code_rate));
        aid_send_all();
      end
      ring_expect_model(bank_addr(0, 'h600), "LOOP_CTRL");
      ring_expect_model(loop_addr(0, 0, 1), "loop state F");
      ring_expect_model(loop_addr(BANK_CHANNELS + 1, 1, 0), "loop state AID_CODE");
      resume();

      // run the model over the next pass and load the weight-table entries it will read
      add_signal_samples(pass_end(target) + 200 - model.samples.size(), 2);
      model.mark_epoch(target);
      model.run_to(pass_end(target));
      pause_at(target);
      $display("epoch %0d at sample %0d", k + 1, target);
      load_pass_entries(target);
      epoch_at(target);
    end
    wait_samples_sent(pass_end(epoch_position[epochs - 1]));
    wait_records(epochs);
  endtask

  // windows: closes on the epoch sample and the next, bursts, the channel in service, short windows
  task automatic test_windows();
    int starts_bank0 [$], starts_shift [$], candidates [$];
    int s1 = -1, s2 = -1, s3, shift_index = -1, left, p;
    Channel shifted = new();
    start_run();
    for (int b = 0; b < BANKS; b++) loop_setup(b, b % 2 == 0, 4, 1, 3, 32'h0000_8000);
    loop_state_setup(0);
    loop_state_setup(2);

    // bank 2 staggered, bank 1 short windows
    for (int j = 0; j < BANK_CHANNELS; j++) aid_queue.push_back(aid_window(2 * BANK_CHANNELS + j, 20, 20 - j));
    aid_queue.push_back(aid_window(BANK_CHANNELS, 7, 3));
    aid_queue.push_back(aid_window(BANK_CHANNELS + 1, 8, 3));
    aid_send_all();

    // bank 3 channel 0 runs one sample behind the rest
    shifted.code_phase = -CODE_RATE_RESET;
    shifted.half = 1;
    chip_starts(model.bank[0].ctx[0], 0, 6000, starts_bank0);
    chip_starts(shifted, 0, 6000, starts_shift);
    foreach (starts_bank0[k]) begin
      if ((k + 1) % 20 != 0 || starts_bank0[k] < 2000) continue;
      if (s1 < 0 && find_in(starts_shift, starts_bank0[k] + 1) >= 0) begin
        s1 = starts_bank0[k];
        shift_index = find_in(starts_shift, s1 + 1);
      end else if (s1 >= 0 && s2 < 0 && starts_bank0[k] >= s1 + EPOCH_SPACING) begin
        s2 = starts_bank0[k] - 1;
      end
    end
    if (s1 < 0 || s2 < 0) begin
      fail("no burst sample found for the window cases");
      return;
    end
    s3 = s2 + EPOCH_SPACING;
    left = shift_index % 20 + 1;
    ring_write(context_addr(3 * BANK_CHANNELS, 4), -CODE_RATE_RESET, 0);
    ring_write(context_addr(3 * BANK_CHANNELS, 5), {1'b1, 13'b0, 6'd20, 6'(left), 6'b000001}, 0);
    $display("bursts on samples %0d and %0d, epochs at %0d, %0d and %0d", s1, s2 + 1, s1, s2, s3);

    add_random_samples(s1 + 60);
    smp_run = 1;
    epoch_at(s1);
    pause_at(s1 + 40);
    model.run_to(s1 + 40);
    begin
      int burst = 0, lone = 0, next = 0;
      for (int b = 0; b < BANKS; b += 2) begin
        for (int e = model.bank[b].ring_count_at[s1 - 1]; e < model.bank[b].ring_count_at[s1]; e++) begin
          if (model.bank[b].ring[e][63]) continue;
          if (b == 0) begin
            if (burst == 0 || e == model.bank[b].ring_count_at[s1] - 1) expect_ring_entry(b, e, "burst on the epoch sample");
            burst++;
          end else begin
            expect_ring_entry(b, e, "lone window on the epoch sample");
            lone++;
          end
        end
      end
      for (int e = model.bank[3].ring_count_at[s1]; e < model.bank[3].ring_count_at[s1 + 1]; e++) begin
        expect_ring_entry(3, e, "lone window on the next sample");
        next++;
      end
      if (burst != BANK_CHANNELS || lone != 1 || next != 1)
        fail($sformatf("window cases at the first epoch: burst %0d, lone %0d, next %0d", burst, lone, next));
    end
    add_random_samples(s2 + 900 - model.samples.size());
    resume();

    // channels of bank 2 closing on and just before their own read entries
    model.run_to(s1 + 50);
    pause_at(pass_end(s1));
    model.run_to(smp_sent);
    chip_starts(model.bank[2].ctx[0], smp_sent, s2 + 1000 - smp_sent, starts_bank0);
    for (int j = 2; j < 4; j++) begin
      int read = s2 + 64 + 64 * j, target = -1;
      foreach (starts_bank0[k]) begin
        if (j == 2 && target < 0 && starts_bank0[k] >= read) target = starts_bank0[k];
        if (j == 3 && starts_bank0[k] < read) target = starts_bank0[k];
      end
      candidates.push_back(j);
      candidates.push_back(target);
    end
    resume();
    epoch_at(s2);
    for (int k = 0; k + 1 < candidates.size(); k += 2) begin
      int j = candidates[k], target = candidates[k + 1], from = target - 150, chips;
      pause_at(from);
      model.run_to(from);
      chip_starts(model.bank[2].ctx[j], from, 200, starts_bank0);
      chips = find_in(starts_bank0, target) + 1;
      aid_queue.push_back(aid_window(2 * BANK_CHANNELS + j, 30, chips));
      aid_send_all();
      resume();
      $display("bank 2 channel %0d closes on sample %0d, its read entry comes before sample %0d", j, target,
               s2 + 64 + 64 * j);
    end
    pause_at(s2 + 40);
    model.run_to(s2 + 40);
    for (int e = model.bank[0].ring_count_at[s2]; e < model.bank[0].ring_count_at[s2 + 1]; e++)
      if (e == model.bank[0].ring_count_at[s2] || e == model.bank[0].ring_count_at[s2 + 1] - 1)
        expect_ring_entry(0, e, "burst on the next sample");
    resume();

    // read entries in the window stream and the moments left behind
    add_random_samples(s3 + 300 - model.samples.size());
    pause_at(pass_end(s2) + 20);
    model.run_to(smp_sent);
    for (int k = 0; k + 1 < candidates.size(); k += 2) begin
      int j = candidates[k];
      for (int e = 0; e < model.bank[2].ring.size(); e++) begin
        bit [63:0] entry = model.bank[2].ring[e];
        if (entry[63] && entry[62:59] == j && model.bank[2].ring.size() - e < 200) begin
          expect_ring_entry(2, e - 1, "before the read entry");
          expect_ring_entry(2, e, "read entry");
          expect_ring_entry(2, e + 1, "after the read entry");
        end
      end
      for (int h = 0; h < 4; h++) ring_expect_model(loop_addr(2 * BANK_CHANNELS + j, 2 + h / 2, h % 2), "moments");
    end
    ring_expect_model(bank_addr(1, 'h603), "AID_WINDOW_REJECTS");
    ring_expect_model(context_addr(BANK_CHANNELS, 5), "rejected window");
    ring_expect_model(context_addr(BANK_CHANNELS + 1, 5), "eight-chip window");
    resume();
    epoch_at(s3);
    wait_samples_sent(s3 + 200);
    wait_records(3);
  endtask

  // irregular: samples with empty cycles between them
  task automatic test_irregular();
    int total = 3 * EPOCH_SPACING + 600;
    start_run();
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);

    // cn0 values for bank 1's records, which the empty cycles return at
    // every phase of the observable engine against the samples
    for (int j = 0; j < BANK_CHANNELS; j++) ring_write(loop_addr(BANK_CHANNELS + j, 1, 1), {8'(8'h31 + 13 * j), 24'd0}, 0);

    for (int k = 0; k < 6; k++) ring_write(context_addr(k * 9 % CHANNELS, 0), 32'h0123_4567 * (k + 1), 0);
    for (int k = 0; k < 3; k++) ring_write(context_addr(k * 17 % CHANNELS, 3), CODE_RATE_RESET + 32'h0010_0000 * (k + 1), 0);
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, 8 + (c * 13) % 56, 1 + c % 5));
    aid_send_all();
    add_random_samples(total);
    smp_gap_percent = 35;
    smp_run = 1;
    fork
      begin
        for (int k = 0; k < 3; k++) begin
          wait_samples_sent(500 + k * EPOCH_SPACING);
          if (k == 1) begin
            // two pulses before the next read count as one epoch
            pause_at(smp_sent);
            model.mark_epoch(smp_sent);
            pulse_epoch();
            wait_core(3);
            pulse_epoch();
            resume();
          end else begin
            pulse_epoch();
          end
        end
      end
      begin
        int b = 0;
        while (smp_sent < total - 100) begin
          read_window_entry(b, 48);
          b = (b + 1) % BANKS;
        end
      end
    join
    wait_samples_sent(total);
    wait_core(40);
    wait_records(3);
    model.run_to(smp_sent);
    check_window_reads(48);
    ring_expect_model(bank_addr(3, 'h604), "samples received");
  endtask

  // backpressure: random meas_ready and aiding, one record dropped on purpose
  task automatic test_backpressure();
    int top_rejects = 0, window_rejects [BANKS], held = 0, fit = 128 / RECORD_WORDS, epochs = fit + 4;
    bit [95:0] last_rates [int];
    bit [31:0] value;
    start_run();
    for (int b = 0; b < BANKS; b++) begin
      loop_setup(b, 0, 0, 0, 0, 0);
      window_rejects[b] = 0;
    end
    for (int k = 0; k < 400; k++) begin
      int kind = $urandom % 6, c = $urandom % CHANNELS;
      bit [95:0] m;
      case (kind)
        0, 1: begin
          m = aid_rates(c, $urandom, $urandom);
          last_rates[c] = m;
        end
        2: begin
          m = aid_window(c, $urandom % 8, $urandom % 64);
          window_rejects[c / BANK_CHANNELS]++;
        end
        3: m = aid_window(c, 8 + $urandom % 56, 0);
        4: begin
          m = aid_rates(c, $urandom, $urandom);
          m[89:88] = 2 + $urandom % 2;
          top_rejects++;
        end
        default: begin
          m = aid_rates(c, $urandom, $urandom);
          m[95:90] = 6'(CHANNELS + $urandom % (64 - CHANNELS));
          top_rejects++;
        end
      endcase
      aid_queue.push_back(m);
    end
    aid_gap_percent = 60;
    meas_ready_percent = 35;
    add_random_samples(epochs * EPOCH_SPACING + 600);
    smp_run = 1;
    for (int k = 0; k < epochs; k++) begin
      // hold the output long enough for exactly one record to find no room
      wait_samples_sent(300 + k * EPOCH_SPACING - EPOCH_SPACING / 2);
      if (k == 1) meas_ready_percent = 0;
      if (k == 2 + fit) meas_ready_percent = 35;
      wait_samples_sent(300 + k * EPOCH_SPACING);
      pulse_epoch();
    end
    wait_samples_sent(epochs * EPOCH_SPACING + 600);
    aid_send_all();
    meas_ready_percent = 50;
    wait_records(epochs - 1);
    if (dropped_records != 1) fail($sformatf("%0d records dropped, expected 1", dropped_records));
    ring_expect(16'h0004, 1, "REC_DROPS");
    ring_expect(16'h0005, top_rejects, "AID_REJECTS");
    for (int b = 0; b < BANKS; b++) ring_expect(bank_addr(b, 'h603), window_rejects[b], "AID_WINDOW_REJECTS");
    foreach (last_rates[c]) begin
      ring_expect(loop_addr(c, 0, 0), last_rates[c][63:32], "AID_CAR");
      ring_expect(loop_addr(c, 1, 0), last_rates[c][31:0], "AID_CODE");
    end
    $display("  %0d aiding messages taken, %0d rejected by the top", aid_taken.size(), top_rejects);
    if (aid_taken.size() != 400) fail($sformatf("%0d of 400 aiding messages taken", aid_taken.size()));
  endtask

  // Review tests of the bank ----------------------------------------------

  // Load the weight-table entries that the pass of an epoch reads, from the
  // model run over that pass, and read them back. Each pass needs its own,
  // because an entry that was never written reads unknown in the four-state
  // simulator and makes the rates unknown.
  task automatic load_pass_entries(int epoch_position);
    int loaded [$];
    model.run_to(pass_end(epoch_position));
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_CHANNELS; j++) begin
        int e = model.bank[b].cn0[j];
        if (!model.bank[b].cn0_known[j] || model.bank[b].table_position[e] != -1) continue;
        ring_write(bank_addr(b, 'h100 | e), table_value(e), -2);
        model.bank[b].table_position[e] = epoch_position;
        loaded.push_back(b << 8 | e);
      end
    end
    foreach (loaded[n]) ring_expect(bank_addr(loaded[n] >> 8, 'h100 | (loaded[n] & 255)), table_value(loaded[n] & 255), "weight table entry");
    $display("  epoch at sample %0d, %0d weight-table entries loaded", epoch_position, loaded.size());
  endtask

  // early_epoch: an epoch 300 samples after the previous one abandons the
  // channels that the loop unit has not reached, and their closed sums must
  // not reach the period after next
  task automatic test_early_epoch();
    int epochs [4] = '{700, 1000, 1000 + EPOCH_SPACING, 1000 + 2 * EPOCH_SPACING};
    int first_record, unread, loaded = 0;
    restart_run();
    first_record = records_checked;
    unread = (epochs[1] - epochs[0] - 1) / 64;
    $display("epochs at %0d and %0d: channels %0d to %0d of each bank are not read", epochs[0], epochs[1], unread,
             BANK_CHANNELS - 1);

    // Entries that an earlier test loaded are in the table from this test's
    // first sample. Their positions count the earlier test's samples, so the
    // model would take them as loaded only later.
    for (int b = 0; b < BANKS; b++)
      for (int e = 0; e < 256; e++)
        if (model.bank[b].table_position[e] > 0) model.bank[b].table_position[e] = 0;

    // loops on, known loop state and moments for the channels of the first pass
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, 3 + b, 1, 2 + b % 3, 32'h0080_0000 * b);
    for (int b = 0; b < BANKS; b++) begin
      loop_state_setup(b);
      for (int j = 0; j < unread; j++)
        for (int h = 0; h < 4; h++) ring_write(loop_addr(b * BANK_CHANNELS + j, 2 + h / 2, h % 2), 0);
    end
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, 8 + (c * 5) % 24, 1 + c % 7));
    aid_send_all();

    // load the weight-table entries that the first pass picks
    add_random_samples(epochs[3] + 300);
    foreach (epochs[k]) model.mark_epoch(epochs[k]);
    model.run_to(epochs[1] + 1);
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_CHANNELS; j++) begin
        for (int p = 0; p < 2; p++) begin
          weight_t w = model.bank[b].weight[p][j];
          if (!w.from_table || model.bank[b].table_position[w.entry] != -1) continue;
          ring_write(bank_addr(b, 'h100 | w.entry), table_value(w.entry), -2);
          model.bank[b].table_position[w.entry] = 0;
          loaded++;
        end
      end
    end
    $display("  %0d weight-table entries loaded", loaded);

    // the early epoch, then a normal period
    smp_run = 1;
    for (int k = 0; k < 3; k++) begin
      pause_at(epochs[k]);
      if (k > 0) load_pass_entries(epochs[k]);
      pulse_epoch();
      wait_core(2);
      resume();
    end

    // rates from the period after next, then its observables
    pause_at(pass_end(epochs[2]));
    for (int j = unread - 1; j < BANK_CHANNELS; j++) begin
      ring_expect_model(context_addr(j, 0), $sformatf("channel %0d carrier rate after the period after next", j));
      ring_expect_model(context_addr(j, 3), $sformatf("channel %0d code rate after the period after next", j));
    end
    resume();
    pause_at(epochs[3]);
    load_pass_entries(epochs[3]);
    pulse_epoch();
    wait_core(2);
    resume();
    wait_samples_sent(epochs[3] + 300);
    wait_records(first_record + 4);
  endtask

  // state_load: register reads of the loop state, back to back through the
  // ring, and aiding at the highest rate that the top allows, while every
  // channel of each bank closes its windows on one sample
  task automatic test_state_load();
    int epoch_load = 400, epoch_loop = 400 + EPOCH_SPACING, reads = 32;
    int first_record, load_start, load_end, taken, bursts = 0, unknown = 0;
    realtime load_time;
    bit aiding = 1;
    bit [15:0] addresses [BANKS][$];
    Frame frames [$];
    restart_run();
    first_record = records_checked;

    // Loops off keep every context equal to the others, so each window closes
    // on the same sample in every channel.
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 4, 1, 3, 0);
    for (int b = 0; b < BANKS; b++) begin
      loop_state_setup(b);
      for (int j = 0; j < BANK_CHANNELS; j++)
        ring_write(loop_addr(b * BANK_CHANNELS + j, 1, 1), {8'(16 * j + b), 23'b0, 1'b1});
    end
    for (int c = 0; c < CHANNELS; c++) aid_queue.push_back(aid_window(c, MIN_WINDOW_CHIPS, MIN_WINDOW_CHIPS));
    aid_send_all();

    // Aiding goes to the even channels, so the words read are those that
    // nothing writes during the load: all of words 0 and 1 of the odd
    // channels, F and the cn0 half of the even ones.
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_CHANNELS; j++) begin
        int c = b * BANK_CHANNELS + j;
        addresses[b].push_back(loop_addr(c, 0, 1));
        addresses[b].push_back(loop_addr(c, 1, 1));
        if (j % 2 == 1) begin
          addresses[b].push_back(loop_addr(c, 0, 0));
          addresses[b].push_back(loop_addr(c, 1, 0));
        end
      end
    end

    add_random_samples(pass_end(epoch_loop) + 100);
    smp_run = 1;
    wait_samples_sent(50);
    load_start = smp_sent;
    load_time = $realtime;
    taken = aid_taken.size();
    fork
      begin
        int n = 0;
        while (aiding) begin
          if (aid_queue.size() < 2) begin
            int b = n % BANKS, j = 2 * ((n / BANKS) % ((BANK_CHANNELS + 1) / 2));
            aid_queue.push_back(aid_rates(b * BANK_CHANNELS + j, $urandom, CODE_RATE_RESET + 32'($urandom % 65536)));
            n++;
          end
          @(negedge clk_core);
        end
      end
      begin
        wait_samples_sent(epoch_load);
        pulse_epoch();
      end
      begin
        int waited = 0;
        for (int k = 0; k < reads; k++) begin
          int b = k % BANKS;
          Frame f = make_frame(0, addresses[b][(k / BANKS * 3 + b) % addresses[b].size()], 0, 0);
          frames.push_back(f);
          ring_pending.push_back(f);
        end
        foreach (frames[k]) begin
          while (!frames[k].done && !frames[k].lost && waited < 30 * (reads + 4)) begin
            @(negedge clk_ring);
            waited++;
          end
        end
        aiding = 0;
      end
    join
    load_end = smp_sent;
    load_time = $realtime - load_time;
    aid_send_all();

    // every read answered in time and right
    model.run_to(smp_sent);
    foreach (frames[k]) begin
      bit [15:0] addr = {frames[k].bytes[2], frames[k].bytes[3]};
      bit [31:0] data = {frames[k].back[20], frames[k].back[21], frames[k].back[22], frames[k].back[23]}, expected;
      bit known;
      if (!frames[k].done || frames[k].lost) begin
        fail($sformatf("loop state read %h under load never returned", addr));
        continue;
      end
      if (frames[k].back[19] != 1) fail($sformatf("loop state read %h under load ended with status %0d", addr, frames[k].back[19]));
      expected = model.bank[addr[15:12] - 1].cfg_read(addr[11:0], known);
      if (!known) unknown++;
      else if (data !== expected) fail($sformatf("loop state read %h under load returned %h, model %h", addr, data, expected));
    end
    for (int p = load_start; p < load_end; p++)
      if (model.bank[0].ring_count_at[p] - model.bank[0].ring_count_at[p - 1] >= BANK_CHANNELS) bursts++;
    $display("  %0d loop state reads from sample %0d to %0d (%0d not predictable), %0d full-bank bursts, %0d aiding messages, one a bank every %0.1f cycles",
             reads, load_start, load_end, unknown, bursts, aid_taken.size() - taken,
             BANKS * load_time / core_period / (aid_taken.size() - taken));
    if (bursts == 0) fail("no full-bank burst during the load");

    // the last aiding of each channel and the moments, with the samples stopped
    pause_at(smp_sent);
    wait_core(100);
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANK_CHANNELS; j += 2) begin
        ring_expect_model(loop_addr(b * BANK_CHANNELS + j, 0, 0), "AID_CAR after the load");
        ring_expect_model(loop_addr(b * BANK_CHANNELS + j, 1, 0), "AID_CODE after the load");
      end
    end
    for (int j = 0; j < BANK_CHANNELS; j++)
      for (int h = 0; h < 4; h++) ring_expect_model(loop_addr(j, 2 + h / 2, h % 2), "moments after the load");

    // the next loop update takes the last aiding
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, 4, 1, 3, 32'h0040_0000);
    resume();
    epoch_at(epoch_loop);
    pause_at(pass_end(epoch_loop));
    for (int b = 0; b < BANKS; b += BANKS - 1) begin
      for (int j = 0; j < BANK_CHANNELS; j += 2) begin
        ring_expect_model(context_addr(b * BANK_CHANNELS + j, 0), "carrier rate from the aiding");
        ring_expect_model(context_addr(b * BANK_CHANNELS + j, 3), "code rate from the aiding");
      end
    end
    resume();
    wait_samples_sent(pass_end(epoch_loop) + 100);
    wait_records(first_record + 2);
  endtask

  // window_rate: every channel at the highest code rate that the
  // specification allows at this LANES, with the shortest window, for longer
  // than the window ring would last at one window in 16 samples
  task automatic test_window_rate();
    bit [31:0] rate = LANES >= 4 ? 32'h8000_0000 : 32'hFFFF_FFFF;
    int epochs [2] = '{500, 500 + EPOCH_SPACING}, first_record, total;
    bit ring_busy = 1;
    restart_run();
    void'($value$plusargs("window_code_rate=%h", rate));
    first_record = records_checked;
    total = pass_end(epochs[1]) + 100;
    $display("every channel at code rate %h with %0d-chip windows for %0d samples", rate, MIN_WINDOW_CHIPS, total);
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      ring_write(context_addr(c, 3), rate, 0);
      aid_queue.push_back(aid_window(c, MIN_WINDOW_CHIPS, MIN_WINDOW_CHIPS));
    end
    aid_send_all();

    add_random_samples(total);
    smp_run = 1;
    fork
      begin
        int b = 0;
        while (ring_busy) begin
          read_window_entry(b, 64);
          b = (b + 1) % BANKS;
        end
      end
      begin
        foreach (epochs[k]) begin
          wait_samples_sent(epochs[k]);
          pulse_epoch();
        end
        wait_samples_sent(total);
        ring_busy = 0;
      end
    join
    wait_core(200);
    wait_records(first_record + 2);

    // ring drained, entries and moments as the model has them
    model.run_to(smp_sent);
    $display("  %0d window-ring entries in bank 0", model.bank[0].ring.size());
    check_window_reads(64);
    for (int b = 0; b < BANKS; b++) begin
      expect_ring_pointer(b);
      for (int h = 0; h < 4; h++)
        ring_expect_model(loop_addr(b * BANK_CHANNELS + BANK_CHANNELS - 1, 2 + h / 2, h % 2), "moments at the highest window rate");
    end
  endtask

  // Send register writes back to back and give them to the model at one sample.
  task automatic ring_write_all(bit [15:0] addr [$], bit [31:0] data [$], int position);
    Frame frames [$];
    foreach (addr[k]) frames.push_back(queue_frame(1, addr[k], data[k]));
    frames_wait(frames);
    foreach (frames[k]) begin
      if (frame_status(frames[k]) != 1) fail($sformatf("ring write %h status %0d", addr[k], frame_status(frames[k])));
      if (frame_data(frames[k]) != 0) fail($sformatf("ring write %h returned data %h", addr[k], frame_data(frames[k])));
      model.cfg_write(addr[k], data[k], position);
    end
  endtask

  // Read bank registers back to back and compare them with the model at the
  // sample reached when the last one returns.
  task automatic ring_expect_model_all(bit [15:0] addr [$], string what, output bit [31:0] data [$]);
    Frame frames [$];
    foreach (addr[k]) frames.push_back(queue_frame(0, addr[k], 0));
    frames_wait(frames);
    model.run_to(smp_sent);
    data.delete();
    foreach (frames[k]) begin
      bit [31:0] expected;
      bit known;
      data.push_back(frame_data(frames[k]));
      expected = model.bank[addr[k][15:12] - 1].cfg_read(addr[k][11:0], known);
      if (frame_status(frames[k]) != 1) fail($sformatf("ring read %h status %0d", addr[k], frame_status(frames[k])));
      else if (!known) fail($sformatf("%s (%h) not predictable", what, addr[k]));
      else if (data[k] !== expected) fail($sformatf("%s (%h) reads %h, model %h", what, addr[k], data[k], expected));
    end
  endtask

  // Read the carrier and code rates of channels and compare them with the model.
  task automatic expect_rates(int channels [$], bit [31:0] top_rate, string what);
    bit [15:0] addr [$];
    bit [31:0] data [$];
    foreach (channels[k]) begin
      addr.push_back(context_addr(channels[k], 0));
      addr.push_back(context_addr(channels[k], 3));
    end
    ring_expect_model_all(addr, what, data);
    foreach (channels[k])
      if (data[2 * k + 1] > top_rate)
        fail($sformatf("%s: channel %0d code rate %h above %h", what, channels[k], data[2 * k + 1], top_rate));
  endtask

  // window_loops: the loops on while every channel of a bank closes its
  // shortest window on one sample at the highest code rate, with the rates of
  // each update read back through the ring
  task automatic test_window_loops();
    bit [31:0] rate = LANES >= 4 ? 32'h8000_0000 : 32'hFFFF_FFFF;
    int kp [BANKS] = '{0, 1, 2, 2};
    int ki [BANKS] = '{2, 0, 1, 2};
    int epochs [3], first_record, first_unknown, total, next = 0, from_table = 0, from_zero = 0;
    int order [$], last [BANKS] = '{default: -1};
    bit needed [BANKS][256];
    bit [15:0] addr [$];
    bit [31:0] data [$];
    Engine preview;
    restart_run();
    clear_memories();
    first_record = records_checked;
    first_unknown = unknown_words;
    foreach (epochs[k]) epochs[k] = 200 + k * EPOCH_SPACING;
    total = pass_end(epochs[2]) + 100;
    $display("loops on, every channel at code rate %h with %0d-chip windows, epochs at %0d, %0d and %0d", rate,
             MIN_WINDOW_CHIPS, epochs[0], epochs[1], epochs[2]);

    // loops on with KC = 0
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, kp[b], ki[b], 0, 32'h0010_0000 * b);

    // Every channel of a bank starts from one context. With KC = 0 the code
    // rate stays within 2^17 under the top rate, so the code phase falls by
    // less than 2^17 a sample against the carry boundary. From near the top
    // of its range no phase gets close to the boundary in the run, no channel
    // misses a carry that the others take, and each bank closes all its
    // windows on one sample to the end.
    for (int c = 0; c < CHANNELS; c++) begin
      addr.push_back(loop_addr(c, 1, 0));
      data.push_back(rate - 32'h1_0000);
      addr.push_back(loop_addr(c, 1, 1));
      data.push_back({8'(17 * c), 23'b0, 1'b1});
      addr.push_back(context_addr(c, 3));
      data.push_back(rate);
      addr.push_back(context_addr(c, 4));
      data.push_back(32'hFFFF_FF00 - 32'h0100_0000 * (c / BANK_CHANNELS));
      addr.push_back(context_addr(c, 5));
      data.push_back(32'h8000_8200);
    end
    ring_write_all(addr, data, 0);

    // The samples run without a pause, so the bench's model cannot run ahead
    // of them to find the weight-table entries that each pass reads. A second
    // model with every entry loaded runs the whole traffic first.
    add_random_samples(total);
    preview = new();
    preview.bist_clear();
    preview.samples = model.samples;
    preview.events = model.events;
    foreach (epochs[k]) preview.mark_epoch(epochs[k]);
    for (int b = 0; b < BANKS; b++)
      for (int e = 0; e < 256; e++) preview.bank[b].table_position[e] = 0;
    foreach (epochs[k]) begin
      for (int j = 0; j < BANK_CHANNELS; j++) begin
        preview.run_to(epochs[k] + 129 + 64 * j);
        for (int b = 0; b < BANKS; b++) needed[b][preview.bank[b].cn0[j]] = 1;
      end
    end
    addr.delete();
    data.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < 256; e++) begin
        if (!needed[b][e]) continue;
        addr.push_back(bank_addr(b, 'h100 | e));
        data.push_back(table_value(e));
      end
    end
    ring_write_all(addr, data, 0);
    $display("  %0d weight-table entries loaded for the three passes", addr.size());

    // read the banks in turn, lowest channels first
    for (int k = 0; k < CHANNELS; k++) order.push_back((k % BANKS) * BANK_CHANNELS + k / BANKS);

    smp_run = 1;
    foreach (epochs[k]) begin
      int from, count = 0;
      // At the full rate the fan-out reads a sample about two samples after the
      // bench drives it, so the pulse follows the planned epoch sample by two.
      wait_samples_sent(epochs[k] + 2);
      pulse_epoch();
      wait_records(first_record + k + 1);
      $display("epoch %0d at sample %0d", k + 1, last_record[0][47:16]);
      if (last_record[0][47:16] != epochs[k])
        $display("  epoch %0d came %0d samples off the plan, so some weights may come from cleared entries", k + 1,
                 int'(last_record[0][47:16]) - epochs[k]);
      if (k + 1 == $size(epochs)) break;

      // rates of this pass, from its last update up to the next epoch
      wait_samples_sent(epochs[k] + 144 + 64 * (BANK_CHANNELS - 1));
      from = smp_sent;
      while (smp_sent + 150 < epochs[k + 1]) begin
        int channel [$];
        channel.push_back(order[next % CHANNELS]);
        expect_rates(channel, rate, $sformatf("pass %0d rates", k + 1));
        next++;
        count++;
      end
      $display("  pass %0d: rates of %0d channels read from sample %0d to %0d", k + 1, count, from, smp_sent);
    end
    wait_samples_sent(total);
    wait_core(200);
    model.run_to(smp_sent);

    // every window in a full-bank burst
    for (int b = 0; b < BANKS; b++) begin
      Bank bk = model.bank[b];
      int bursts = 0, stray = 0;
      for (int p = 0; p < smp_sent; p++) begin
        int windows = 0;
        for (int e = p > 0 ? bk.ring_count_at[p - 1] : 0; e < bk.ring_count_at[p]; e++)
          if (!bk.ring[e][63]) windows++;
        if (windows == BANK_CHANNELS) begin
          bursts++;
          last[b] = p;
        end else if (windows > 0) begin
          stray++;
        end
      end
      $display("  bank %0d: %0d full-bank bursts, the last on sample %0d", b, bursts, last[b]);
      if (stray > 0 || bursts < total / (LANES >= 4 ? 32 : 16) - 1)
        fail($sformatf("bank %0d: %0d full-bank bursts and %0d samples with fewer windows", b, bursts, stray));
      expect_ring_pointer(b);
    end

    // The upper halves of the last burst's entries give the channels in close
    // order in every bank. The sums are read in bank 0, and the moments of
    // each bank's last channel.
    addr.delete();
    for (int b = 0; b < BANKS; b++) begin
      if (last[b] < 1) continue;
      for (int e = model.bank[b].ring_count_at[last[b] - 1]; e < model.bank[b].ring_count_at[last[b]]; e++) begin
        if (b == 0) addr.push_back(bank_addr(b, 'h400 | ((e & 255) << 1)));
        addr.push_back(bank_addr(b, 'h400 | ((e & 255) << 1) | 1));
      end
      for (int h = 0; h < 4; h++) addr.push_back(loop_addr(b * BANK_CHANNELS + BANK_CHANNELS - 1, 2 + h / 2, h % 2));
    end
    ring_expect_model_all(addr, "last burst and moments", data);

    // rates of the last pass, every channel
    expect_rates(order, rate, "pass 3 rates");
    $display("  pass 3: rates of all %0d channels read", CHANNELS);

    // weights of the last two passes
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < BANK_CHANNELS; j++) begin
          weight_t w = model.bank[b].weight[p][j];
          if (w.from_table && model.bank[b].table_position[w.entry] >= 0) from_table++;
          else from_zero++;
        end
      end
    end
    $display("  %0d weights of the last two passes from loaded entries, %0d from cleared ones", from_table, from_zero);
    if (unknown_words != first_unknown) fail($sformatf("%0d record words not predictable", unknown_words - first_unknown));
  endtask

  // Common traffic for the reset runs: loops off, some rates changed, records checked.
  task automatic reset_traffic_setup();
    start_run();
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int k = 0; k < 4; k++) ring_write(context_addr(k * 13 % CHANNELS, 0), 32'h0765_4321 * (k + 1), 0);
    ring_write(context_addr(5, 3), CODE_RATE_RESET + 32'h0003_0000, 0);
    add_random_samples(6 * EPOCH_SPACING);
    smp_run = 1;
  endtask

  task automatic epochs_from(int first, int count);
    for (int k = 0; k < count; k++) begin
      wait_samples_sent(first + k * EPOCH_SPACING);
      pulse_epoch();
    end
  endtask

  // Assert a reset just after the ring node has taken byte 7 of a bank read.
  task automatic ring_read_then_reset(int which, int delay_core, output Frame f);
    f = make_frame(0, bank_addr(1, 'h604), 0, 0);
    ring_pending.push_back(f);
    while (!(ring_tx_frame == f && ring_tx_pos == 8)) @(negedge clk_ring);
    @(posedge clk_ring);
    #1;
    repeat (delay_core) @(posedge clk_core);
    smp_during_reset = 0;
    case (which)
      0: rst_core_n = 0;
      1: rst_smp_n = 0;
      2: rst_ring_n = 0;
      default: {rst_core_n, rst_smp_n, rst_ring_n} = 0;
    endcase
  endtask

  task automatic test_reset_core();
    Frame f;
    bit [31:0] drops;
    int driven;
    reset_traffic_setup();
    for (int k = 0; k < 30; k++) aid_queue.push_back(aid_window(k % CHANNELS, 8 + k, 0));
    aid_to_model = 0;
    epochs_from(EPOCH_SPACING, 1);
    wait_records(1);
    meas_ready_percent = 10;
    epochs_from(2 * EPOCH_SPACING, 1);
    wait (meas_words >= RECORD_WORDS + 8);
    ring_read_then_reset(0, 0, f);
    #200;
    rst_core_n = 1;
    driven = smp_during_reset;
    $display("core reset of 200 ns with %0d words of the record out, %0d samples sent during it", meas_words - RECORD_WORDS, driven);
    meas_ready_percent = 100;
    phase_start(no_record);
    last_epoch_count = 0;
    aid_queue.push_back(aid_window(0, 30, 0));
    while (!(f.done || f.lost)) @(negedge clk_ring);
    if (f.back[19] != 2) fail($sformatf("ring request during the core reset ended with status %0d, expected 2 (timeout)", f.back[19]));
    for (int b = 0; b < BANKS; b++) ring_write(bank_addr(b, 'h600), 0, -2);
    epochs_from(smp_sent + 600, 2);
    wait_samples_sent(smp_sent + 300);
    wait_records(3);
    ring_read(16'h0003, drops);
    if (drops != phase_drops) fail($sformatf("SMP_DROPS %0d, the records count %0d", drops, phase_drops));
    if (phase_drops < driven - 4 || phase_drops > driven + 8)
      fail($sformatf("%0d samples dropped and counted, %0d were sent during the reset", phase_drops, driven));
    if (meas_partial == 0) fail("the core reset did not meet a record on the output");
    reset_loop_state();
  endtask

  // Loop state across a core reset: every word reads back as it was, then
  // software rewrites the words, and the next update takes AID_CODE only
  // where the code rate received flag is set
  task automatic reset_loop_state();
    int b = 2, first_record, position = 300;
    $display("loop state across a core reset, bank %0d", b);
    restart_run();
    first_record = records_checked;
    for (int k = 0; k < BANKS; k++) loop_setup(k, 0, 0, 0, 0, 0);
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int c = b * BANK_CHANNELS + j;
      ring_write(loop_addr(c, 0, 1), $urandom);
      ring_write(loop_addr(c, 1, 1), {8'($urandom), 24'b0});
      aid_queue.push_back(aid_rates(c, $urandom, $urandom));
    end
    ring_write(bank_addr(b, 'h100 | 99), table_value(99));
    aid_send_all();

    // one pass clears the moments, which then count windows until the samples stop
    add_random_samples(pass_end(position) + 200);
    smp_run = 1;
    epoch_at(position);
    pause_at(pass_end(position) + 200);
    wait_records(first_record + 1);
    wait_core(100);
    model.run_to(smp_sent);

    // core reset with the bank idle
    smp_run = 0;
    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    model.core_reset(1);
    resume();
    smp_sent = 0;
    smp_total = 0;
    last_epoch_count = -1;
    for (int k = 0; k < BANKS; k++) if (k != b) loop_setup(k, 0, 0, 0, 0, 0);
    for (int j = 0; j < BANK_CHANNELS; j++)
      for (int h = 0; h < ((j == 0 || j == BANK_CHANNELS - 1) ? 8 : 4); h++)
        ring_expect_model(loop_addr(b * BANK_CHANNELS + j, h / 2, h % 2), $sformatf("channel %0d loop state word %0d.%0d after the core reset", j, h / 2, h % 2));
    ring_expect_model(bank_addr(b, 'h100 | 99), "weight table after the core reset");
    for (int h = 0; h < 4; h++) ring_expect_model(bank_addr(b, 'h400 | h), "window ring after the core reset");

    // rewrite every word; odd channels keep the flag
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      int c = b * BANK_CHANNELS + j;
      ring_write(loop_addr(c, 0, 0), 32'($signed($urandom % 4000) - 2000) * 32'd4096);
      ring_write(loop_addr(c, 0, 1), 32'($urandom) >>> 12);
      ring_write(loop_addr(c, 1, 0), CODE_RATE_RESET + 32'h0004_0000 + 32'(j));
      ring_write(loop_addr(c, 1, 1), {31'b0, 1'(j % 2)});
      for (int h = 0; h < 4; h++) ring_write(loop_addr(c, 2 + h / 2, h % 2), 0);
    end
    loop_setup(b, 1, 4, 1, 3, 32'h0010_0000);

    // the first update after the rewrite, read back and in the next record
    add_random_samples(position + EPOCH_SPACING + 300);
    smp_run = 1;
    epoch_at(position);
    pause_at(pass_end(position));
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      ring_expect_model(context_addr(b * BANK_CHANNELS + j, 3), $sformatf("channel %0d code rate, flag %0d", j, j % 2));
      ring_expect_model(context_addr(b * BANK_CHANNELS + j, 0), $sformatf("channel %0d carrier rate", j));
    end
    resume();
    epoch_at(position + EPOCH_SPACING);
    wait_samples_sent(position + EPOCH_SPACING + 300);
    wait_records(first_record + 3);
  endtask

  task automatic test_reset_smp();
    Frame f;
    bit [31:0] drops;
    int driven, processed, position, lost;
    reset_traffic_setup();
    epochs_from(EPOCH_SPACING, 2);
    wait_records(2);
    phase_start(last_record);
    wait_samples_sent(smp_sent + 300);
    smp_during_reset = 0;
    rst_smp_n = 0;
    #200;
    rst_smp_n = 1;
    driven = smp_during_reset;
    $display("sample reset of 200 ns, %0d samples sent during it", driven);
    epochs_from(smp_sent + 1200, 2);
    wait_samples_sent(smp_sent + 300);
    wait_records(4);
    processed = phase_base_index + 1 - phase_drops;
    if (processed > smp_total - driven) fail($sformatf("%0d samples processed, only %0d could be taken", processed, smp_total - driven));
    if (phase_drops > driven + 8) fail($sformatf("%0d samples counted as dropped, %0d sent during the reset", phase_drops, driven));
    ring_read(16'h0003, drops);
    if (drops != phase_drops) fail($sformatf("SMP_DROPS %0d, the records count %0d", drops, phase_drops));

    // Samples sent during the sample reset are lost, and so are the two
    // captured while its synchronizer releases and the few left in the FIFO.
    position = smp_sent + 200;
    epoch_at(position);
    wait_samples_sent(position + 300);
    wait_records(5);
    lost = position - phase_base_index;
    $display("  epoch sample %0d has index %0d: %0d samples lost, %0d sent during the reset", position,
             phase_base_index, lost, driven);
    if (lost < driven - 1 || lost > driven + 6)
      fail($sformatf("%0d samples lost without a count, %0d were sent during the sample reset", lost, driven));
  endtask

  task automatic test_reset_ring();
    Frame f, first;
    bit [31:0] value;
    reset_traffic_setup();
    epochs_from(EPOCH_SPACING, 1);
    fork
      begin
        epochs_from(2 * EPOCH_SPACING, 2);
      end
      begin
        wait_samples_sent(EPOCH_SPACING + 500);
        f = make_frame(1, bank_addr(3, 'h601), 32'h1357_9BDF, 0);
        ring_pending.push_back(f);
        while (!(ring_tx_frame == f && ring_tx_pos == 10)) @(negedge clk_ring);
        @(posedge clk_ring);
        #1;
        rst_ring_n = 0;
        ring_send_hold = 1;
        ring_tx_pos = -1;
        ring_tx_frame = null;
        ring_since_sof = 100;
        first = make_frame(0, 16'h0000, 0, 0);
        ring_pending.push_front(first);
        #200;
        rst_ring_n = 1;
        ring_send_hold = 0;
        model.cfg_write(bank_addr(3, 'h601), 32'h1357_9BDF, smp_sent);
        repeat (40) @(negedge clk_ring);
        check_identity();
        ring_expect(bank_addr(3, 'h601), 32'h1357_9BDF, "CAR_IF written by the request cut by the ring reset");
        ring_expect(bank_addr(0, 'h600), 0, "LOOP_CTRL");
      end
    join
    wait_samples_sent(3 * EPOCH_SPACING + 300);
    wait_records(3);
  endtask

  task automatic test_reset_all();
    Frame f;
    // every input starts without a value; judge nothing until the resets act
    monitors_on = 0;
    #300;
    drive_idle();
    drivers_on = 1;
    reset_all_domains(200);
    monitors_on = 1;
    check_identity();
    smp_from_model = 0;
    smp_run = 1;
    for (int k = 0; k < 24; k++) begin
      ring_read_then_reset(3, k, f);
      #200;
      {rst_ring_n, rst_smp_n, rst_core_n} = '1;
      repeat (6) @(negedge clk_ring);
      check_identity();
      ring_expect(bank_addr(k % BANKS, 'h600), 1, "LOOP_CTRL after the resets");
    end
    smp_run = 0;
    wait_core(40);
    reset_all_domains(200);
    model.core_reset();
    smp_from_model = 1;
    smp_sent = 0;
    smp_total = 0;
    last_epoch_count = -1;
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    add_random_samples(2 * EPOCH_SPACING + 400);
    smp_run = 1;
    epoch_at(100);
    epoch_at(100 + EPOCH_SPACING);
    wait_samples_sent(2 * EPOCH_SPACING + 400);
    wait_records(2);
    ring_expect(16'h0003, 0, "SMP_DROPS");
  endtask

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // Fail bit of the SRAM that +sram_fault_at names when the simulation takes
  // faulty SRAM models, none without a fault, unknown for a place that names
  // no SRAM.
  function automatic logic [14:0] expected_bist_fails();
    string place;
    int base = 0;
    if (!$test$plusargs("sram_fault=")) return '0;
    if (!$value$plusargs("sram_fault_at=%s", place)) return 'x;
    for (int b = 0; b < BANKS; b++) begin
      if (contains(place, $sformatf("u_bank%0d", b))) base = 3 + 3 * b;
    end
    if (base == 0) begin
      if (contains(place, "u_carrier")) return 15'(1);
      if (contains(place, "u_code")) return 15'(2);
      if (contains(place, "u_fifo")) return 15'(4);
    end else begin
      if (contains(place, "u_ring")) return 15'(1) << base;
      if (contains(place, "u_table")) return 15'(2) << base;
      if (contains(place, "u_state")) return 15'(4) << base;
    end
    return 'x;
  endfunction

  // A bank's SRAM-backed registers read 0 while its own bist_en is high, and
  // reach the SRAM before its march begins. The bench cannot see bist_en, so
  // it times the levels from the start, which lies 30 to 140 cycles before
  // the start's ring write returns. A level takes 40 + 10*256 + 4 cycles.
  task automatic bist_bank_access(realtime start);
    localparam int LEVEL_CYCLES = 40 + 10 * 256 + 4;
    localparam int ENTRY = 'h5A;
    for (int level = 0; level <= BANKS; level++) begin
      realtime low = start + (level * LEVEL_CYCLES + 40) * core_period;
      realtime high = start + ((level + 1) * LEVEL_CYCLES - 160) * core_period;
      while ($realtime < low) @(negedge clk_core);
      if (level > 0) begin
        int b = level - 1;
        bist_timed_access(0, bank_addr(b, 'h100 | ENTRY), 0, 0, low, high, $sformatf("bank %0d weight table in its march", b));
        bist_timed_access(0, loop_addr(b * BANK_CHANNELS, 1, 1), 0, 0, low, high, $sformatf("bank %0d loop state in its march", b));
        bist_timed_access(0, bank_addr(b, 'h401), 0, 0, low, high, $sformatf("bank %0d window ring in its march", b));
      end
      if (level < BANKS) begin
        bist_timed_access(1, bank_addr(level, 'h100 | ENTRY), 16'h0ACE + level, 0, low, high,
                          $sformatf("bank %0d weight table write before its march", level));
        bist_timed_access(0, bank_addr(level, 'h100 | ENTRY), 0, 16'h0ACE + level, low, high,
                          $sformatf("bank %0d weight table before its march", level));
      end
    end
  endtask

  task automatic bist_timed_access(bit write, bit [15:0] addr, bit [31:0] data, bit [31:0] expected,
                                   realtime low, realtime high, string what);
    bit [7:0] status;
    bit [31:0] rdata;
    realtime sent = $realtime;
    ring_access(write, addr, data, status, rdata);
    if (sent < low || $realtime > high)
      fail($sformatf("%s from %0.0f to %0.0f ns falls outside its level, %0.0f to %0.0f ns", what, sent, $realtime, low, high));
    else if (status != 1 || rdata !== expected)
      fail($sformatf("%s (%h): status %0d, data %h, expected %h", what, addr, status, rdata, expected));
    else
      $display("  %s (%h): %h", what, addr, rdata);
  endtask

  task automatic test_bist();
    localparam int HOLD_CYCLES = 4000;
    logic [31:0] status;
    logic [14:0] expected;
    bit [31:0] drops;
    bit [63:0] held;
    realtime start;
    int sent_before, cycles, words;
    Frame pause_frame;
    expected = expected_bist_fails();
    if ($isunknown(expected)) fail("+sram_fault_at names no SRAM");
    start_run();

    // With a faulty SRAM the march starts from idle, since the traffic
    // before it would already read the fault.
    if (expected == 0) begin
      for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
      add_random_samples(EPOCH_SPACING + 1000);
      smp_run = 1;
      epochs_from(300, 1);
      wait (meas_words >= 10);
    end else begin
      $display("bist: faulty SRAM model, expecting fail bits %b", expected);
    end

    // Start the march in mid-record when no fault is injected. A word then
    // waits on meas_data with meas_ready low from before the start until
    // well after the march of the output FIFO.
    if (expected == 0) begin
      hold_output(held);
      wait_core(300);
      fork
        watch_aid_stop();
      join_none
    end
    march_start(expected == 0 ? HOLD_CYCLES : NO_RELEASE);
    start = $realtime;
    fork
      bist_bank_access(start);
    join_none
    sent_before = smp_total;
    do begin
      repeat (40) @(negedge clk_ring);
      ring_read_raw(16'h0002, status);
    end while (status[0] !== 1'b1 && $realtime - start < 200000.0);
    cycles = int'(($realtime - start) / core_period);
    $display("FIGURE bist_cycles %0d", cycles);
    $display("bist status: done %b, running %b, fail bits %b", status[0], status[1], status[16:2]);
    if (status[0] !== 1'b1) fail("memory test not done");
    if (status[1] !== 1'b0) fail("memory test still running when done");
    if (status[16:2] !== expected) fail($sformatf("memory test fail bits %b, expected %b", status[16:2], expected));
    if ($isunknown(status)) fail($sformatf("BIST_STATUS has unknown bits: %b", status));
    if (cycles < 5 * 10 * 256) fail($sformatf("march over five levels one at a time took only %0d cycles", cycles));
    ring_read(16'h0003, drops);
    if (drops != 0)
      fail($sformatf("SMP_DROPS %0d while the fan-out was stopped (%0d samples sent)", drops, smp_total - sent_before));
    if (expected != 0) return;
    check_march_word(held, "word held across the start of the march");

    // core reset, then tracking from cleared memories
    smp_run = 0;
    wait_core(40);
    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    model.core_reset();
    model.bist_clear();
    smp_sent = 0;
    smp_total = 0;
    last_epoch_count = -1;
    ring_expect_model(bank_addr(2, 'h140), "weight table after the memory test");
    ring_expect_model(loop_addr(5, 1, 1), "loop state after the memory test");
    for (int c = 0; c < CHANNELS; c += 7) aid_queue.push_back(aid_rates(c, 32'h0003_0000 * c, CODE_RATE_RESET + c));
    aid_send_all();
    add_random_samples(3 * EPOCH_SPACING + 1000);
    smp_run = 1;
    for (int k = 0; k < 3; k++) epoch_at(200 + k * EPOCH_SPACING);
    wait_samples_sent(pass_end(200 + 2 * EPOCH_SPACING));
    wait_records(3);

    // Start a second march while a fourth record leaves, with meas_ready
    // rising in cycle 0, and reset the core during the march of the top's
    // SRAMs. The loop pass that the stop cut leaves the banks' memories
    // unknown to the model.
    epoch_at(smp_sent + 10);
    words = meas_words;
    wait (meas_words >= words + 10);
    hold_output(held);
    fork
      watch_aid_stop();
    join_none
    march_start(0);
    wait_core(400);
    check_march_word(held, "word released in cycle 0 of the march");
    reset_core_held();

    // meas_ready rises one cycle before the stop, then one cycle after it,
    // and takes words at random once the held word has left
    hold_record_word(held);
    march_start(-1);
    ready_at_random();
    check_march_next(held, "ready from cycle -1 of the march");
    reset_core_held();
    hold_record_word(held);
    march_start(1);
    ready_at_random();
    check_march_word(held, "word released in cycle 1 of the march");
    reset_core_held();

    // a core reset with the word still held, before any march and during one
    hold_record_word(held);
    wait_core(200);
    reset_core_held();
    check_after_held_reset("core reset with a word held");
    hold_record_word(held);
    march_start();
    wait_core(600);
    reset_core_held();
    check_after_held_reset("core reset in the march with a word held");

    // a pause with the word held, and BIST_START written while it runs
    hold_record_word(held);
    pause_frame = pause_request(2400);
    pause_cuts.push_back(pause_written.size() - 1);
    smp_run = 0;
    ring_pending.push_back(pause_frame);
    frame_wait(pause_frame, "pause with a word held");
    wait_core(100);
    if (meas_valid !== 1'b1 || meas_data !== held) fail("the held word left meas_data during the pause");
    march_start(200);
    ready_at_random();
    check_march_word(held, "word held through a pause and BIST_START");
    reset_core_held();
  endtask

  // Send a context write that reaches the bank between the epoch sample and
  // the channel's observables, so that the bank holds it
  task automatic held_write(int c, int word, bit [31:0] value);
    Frame f = make_frame(1, context_addr(c, word), value, 0);
    ring_pending.push_back(f);

    // pulse the epoch as the frame passes byte 6, and stop the samples after the next one
    while (!(ring_tx_frame == f && ring_tx_pos == 6)) @(negedge clk_ring);
    @(negedge clk_core);
    epoch <= 1;
    smp_stop_at = smp_sent + 1;
    @(negedge clk_core);
    epoch <= 0;
    wait_samples_sent(smp_stop_at);
    while (!(f.done || f.lost)) @(negedge clk_ring);
    if (f.back[19] != 1) fail($sformatf("held write to channel %0d ended with status %0d", c, f.back[19]));
    model.cfg_write(context_addr(c, word), value, smp_sent);
  endtask

  task automatic test_ring();
    Frame f;
    bit [31:0] value, word5;
    int c0 = BANK_CHANNELS - 1, c1 = 2 * BANK_CHANNELS - 1, position;
    start_run();
    clear_memories();

    // map, read-only and unmapped addresses, frames for other nodes
    ring_expect(16'h0001, 1, "CTRL");
    ring_write(16'h0000, 32'hFFFF_FFFF, -2);
    check_identity();
    ring_write(16'h0008, 32'h1234_5678, -2);
    ring_expect(16'h0008, 0, "unmapped top address");
    ring_write(bank_addr(0, 'h700), 32'h1234_5678, -2);
    ring_expect(bank_addr(0, 'h700), 0, "unmapped bank address");
    ring_expect(bank_addr(0, 'h0FA), 0, "context word 10");
    for (int b = 0; b < BANKS; b++) begin
      for (int j = BANK_CHANNELS; j < 16; j += BANK_CHANNELS < 15 ? 15 - BANK_CHANNELS : 1) begin
        ring_expect(bank_addr(b, (j << 4) | 3), 0, "code_rate of a channel beyond the bank's");
        if (b == 0) ring_expect(bank_addr(b, (j << 4) | 5), 0, "word 5 of a channel beyond the bank's");
      end
    end
    ring_expect(16'h5000, 0, "unmapped target");
    f = make_frame(1, bank_addr(2, 'h601), 32'hDEAD_BEEF, 3);
    ring_send(f);
    if (f.back[0] != 2) fail($sformatf("hop count 3 returned as %0d", f.back[0]));
    ring_expect(bank_addr(2, 'h601), 0, "CAR_IF after a frame for another node");
    for (int b = 0; b < 3; b++) loop_setup(b, 0, 0, 0, 0, 0);
    loop_setup(3, 1, 3, 1, 2, 32'h0000_4000);
    loop_state_setup(3);
    aid_send_all();
    for (int e = 0; e < 4; e++) ring_write(bank_addr(3, 'h100 | e), table_value(e), 0);
    for (int e = 250; e < 256; e++) ring_write(bank_addr(3, 'h100 | e), table_value(e), 0);

    add_random_samples(4 * EPOCH_SPACING);
    smp_run = 1;

    // NCO writes between the epoch sample and the observables are held
    for (int k = 0; k < 2; k++) begin
      int c = k == 0 ? c0 : c1, word = k == 0 ? 1 : 4;
      wait_samples_sent(300 + k * EPOCH_SPACING);
      held_write(c, word, 32'h8000_0000 + 32'h0100_0000 * k);
      wait_records(k + 1);
      resume();
    end

    // window word: aiding and register write in arrival order
    pause_at(smp_sent + 400);
    model.run_to(smp_sent);
    word5 = model.bank[0].ctx[3].read_word(5);
    aid_queue.push_back(aid_window(3, 30, 5));
    aid_send_all();
    ring_write(context_addr(3, 5), {word5[31:18], 6'd25, 6'd9, word5[5:0]});
    ring_expect_model(context_addr(3, 5), "window word after aiding then register write");
    ring_write(context_addr(4, 5), {word5[31:18], 6'd25, 6'd9, word5[5:0]});
    aid_queue.push_back(aid_window(4, 33, 0));
    aid_send_all();
    ring_expect_model(context_addr(4, 5), "window word after register write then aiding");

    // loop state: halves written by aiding and by the ring
    aid_queue.push_back(aid_rates(3 * BANK_CHANNELS + 2, 32'h0000_1111, CODE_RATE_RESET + 32'd77));
    aid_send_all();
    ring_write(loop_addr(3 * BANK_CHANNELS + 2, 0, 0), 32'h0000_2222);
    ring_expect_model(loop_addr(3 * BANK_CHANNELS + 2, 0, 0), "AID_CAR written by the ring after aiding");
    ring_expect_model(loop_addr(3 * BANK_CHANNELS + 2, 1, 0), "AID_CODE from aiding");
    ring_write(loop_addr(3 * BANK_CHANNELS + 3, 0, 1), 32'h0000_0010);
    aid_queue.push_back(aid_rates(3 * BANK_CHANNELS + 3, 32'h0000_3333, CODE_RATE_RESET));
    aid_send_all();
    ring_expect_model(loop_addr(3 * BANK_CHANNELS + 3, 0, 1), "F kept after aiding");

    // a rejected message shows once in the next header
    aid_queue.push_back(aid_window(CHANNELS + 1, 20, 0));
    aid_send_all();
    ring_expect(16'h0005, 1, "AID_REJECTS");
    resume();

    // moment count held at its ceiling while windows close, with m2 and m4 wrapping
    position = pass_end(300 + EPOCH_SPACING);
    pause_at(position > smp_sent ? position : smp_sent);
    for (int b = 0; b < BANKS; b++) begin
      int c = b * BANK_CHANNELS + 1;
      ring_write(loop_addr(c, 2, 0), 32'hFFFF_F000);
      ring_write(loop_addr(c, 2, 1), {16'd65533, 16'hFFFF});
      ring_write(loop_addr(c, 3, 0), 32'hFFF0_0000);
      ring_write(loop_addr(c, 3, 1), 32'hFFFF_FFFF);
    end
    position = smp_sent + 500;
    resume();
    pause_at(position);
    for (int b = 0; b < BANKS; b++)
      for (int h = 0; h < 4; h++)
        ring_expect_model(loop_addr(b * BANK_CHANNELS + 1, 2 + h / 2, h % 2), "moments at the count ceiling");
    resume();

    // the weight table and the window ring read while the loop unit of bank 3 runs
    epochs_from(300 + 2 * EPOCH_SPACING, 1);
    for (int k = 0; k < 8; k++) begin
      ring_expect(bank_addr(3, 'h100 | (k % 4)), table_value(k % 4), "weight table during the loop pass");
      if (k % 2 == 0) read_window_entry(3, 40);
    end
    epochs_from(300 + 3 * EPOCH_SPACING, 1);
    wait_samples_sent(4 * EPOCH_SPACING - 100);
    wait_records(4);
    model.run_to(smp_sent);
    check_window_reads(40);
  endtask

  // Start again from reset, for a test that follows another in the same run.
  task automatic restart_run();
    smp_run = 0;
    resume();
    while (ring_pending.size() > 0 || ring_tx_frame != null || aid_queue.size() > 0) wait_core(16);
    wait_core(100);
    start_run();

    // The SRAMs keep what the last test left in them, which the model knows
    // only if it followed every sample and message of that test.
    if (phase_mode || !aid_to_model || !smp_from_model) model.forget_memories();
    else model.run_to(smp_sent);
    model.core_reset(1);
    smp_sent = 0;
    smp_total = 0;
    smp_from_model = 1;
    smp_gap_percent = 0;
    smp_half_period = 10.0;
    aid_to_model = 1;
    aid_gap_percent = 0;
    meas_ready_percent = 100;
    meas_hold_until = 0;
    phase_mode = 0;
    phase_drops = 0;
    check_drop_field = 1;
    last_epoch_count = -1;
    dropped_records = 0;
  endtask

  // holds: a context write to the last channel of each bank that arrives between
  // the epoch sample and the channel's observables is held, then applied
  task automatic test_holds();
    int first_record, words [BANKS] = '{0, 3, 1, 4};
    bit [31:0] values [BANKS] = '{32'h0123_4567, CODE_RATE_RESET + 32'h0040_0000, 32'h9000_0000, 32'hC000_0000};
    restart_run();
    first_record = records_checked;
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    add_random_samples((BANKS + 1) * EPOCH_SPACING + 400);
    smp_run = 1;

    for (int b = 0; b < BANKS; b++) begin
      int c = b * BANK_CHANNELS + BANK_CHANNELS - 1;
      wait_samples_sent(300 + b * EPOCH_SPACING);
      $display("held write to channel %0d word %0d", c, words[b]);
      held_write(c, words[b], values[b]);
      wait_records(first_record + b + 1);
      resume();
    end

    // the written words, in the next record and read back
    epochs_from(300 + BANKS * EPOCH_SPACING, 1);
    wait_samples_sent((BANKS + 1) * EPOCH_SPACING + 400);
    wait_records(first_record + BANKS + 1);
    for (int b = 0; b < BANKS; b++)
      ring_expect_model(context_addr(b * BANK_CHANNELS + BANK_CHANNELS - 1, words[b]), "word after a held write");
  endtask

  // First sample from a position on that closes a window of a channel.
  function automatic int closing_sample(int c, int from);
    Channel copy;
    bit [5:0][14:0] dump;
    model.run_to(smp_sent);
    copy = model.bank[c / BANK_CHANNELS].ctx[c % BANK_CHANNELS].copy();
    for (int p = smp_sent; p < smp_sent + 4 * EPOCH_SPACING; p++)
      if (copy.step(0, 0, dump) && p >= from) return p;
    return -1;
  endfunction

  function automatic bit [15:0] closed_addr(int b, int j, int k, int half);
    return bank_addr(b, 'h200 | ((24 + 2 * j + k) << 1) | half);
  endfunction

  // closed_set: every channel keeps its reset code, so all close on one
  // sample, and three epochs fall on such bursts. The last products of the
  // ending period are still on their way while the copies start, and the
  // three epochs cover both values of the period bit. Bank 0's closed words
  // are read back after each epoch.
  task automatic test_closed_set();
    int first_record, position;
    restart_run();
    first_record = records_checked;
    if (LANES != 2) begin
      $display("closed_set: no closed set words at %0d lanes", LANES);
      return;
    end
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int j = 0; j < BANK_CHANNELS; j++) ring_write(context_addr(j, 0), 32'h0131_7A00 * (j + 1), 0);
    add_random_samples(3 * EPOCH_SPACING + 400);
    smp_run = 1;

    for (int e = 0; e < 3; e++) begin
      position = closing_sample(BANK_CHANNELS - 1, 300 + e * EPOCH_SPACING);
      for (int j = 0; j < BANK_CHANNELS; j++)
        if (closing_sample(j, position) != position) fail($sformatf("closed_set: channel %0d does not close on sample %0d", j, position));
      $display("closed_set: epoch %0d on sample %0d, where every channel closes a window", e, position);
      epoch_at(position);
      pause_at(position + 40);
      model.run_to(smp_sent);
      for (int j = 0; j < BANK_CHANNELS; j++) begin
        if (!(model.bank[0].closed_known[j][0] && model.bank[0].closed_known[j][1])) fail($sformatf("closed_set: the model lost channel %0d's sums", j));
        for (int h = 0; h < 4; h++)
          ring_expect_model(closed_addr(0, j, h / 2, h % 2), $sformatf("closed set of channel %0d after epoch %0d", j, e));
      end
      resume();
    end
    wait_samples_sent(3 * EPOCH_SPACING + 400);
    wait_records(first_record + 3);
  endtask

  // moments: C/N0 and moment reads in their narrow cases. In bank 0 the read
  // entry of channel 0 goes in while a burst still drains and just before the
  // channel's own window. Bank 1 returns written cn0 values with its loop off
  // and its moment unit mostly idle. In bank 2 channel 0 closes one strong
  // window a period, so that m2 needs the normalization with s = 1.
  task automatic test_moments();
    // 0.06 half-chip a sample: one 63-chip window in 2,100 samples
    bit [31:0] slow_rate = 32'd257_698_038;
    int first_record, s1 = 300, s2 = -1, s3, from, read_entry = -1, burst = 0;
    int starts [$];
    int slow_channel = 2 * BANK_CHANNELS;
    Channel replica;
    bit [5:0][14:0] dump;
    restart_run();
    first_record = records_checked;

    // loops off except in bank 2
    for (int b = 0; b < BANKS; b++) loop_setup(b, b == 2, 0, 0, 0, 0);

    // bank 1: distinct cn0 values and long windows
    for (int j = 0; j < BANK_CHANNELS; j++) begin
      ring_write(loop_addr(BANK_CHANNELS + j, 1, 1), {8'(8'h31 + 13 * j), 24'd0}, 0);
      aid_queue.push_back(aid_window(BANK_CHANNELS + j, 63, 63));
    end

    $display("moments: bank 1 cn0 written as %0d to %0d with its loop off", 8'h31, 8'h31 + 13 * (BANK_CHANNELS - 1));

    // bank 2 channel 0: slow code, first close one chip in, F and aiding at zero
    ring_write(context_addr(slow_channel, 3), slow_rate, 0);
    ring_write(loop_addr(slow_channel, 0, 1), 0, 0);
    aid_queue.push_back(aid_rates(slow_channel, 0, slow_rate));
    aid_queue.push_back(aid_window(slow_channel, 63, 1));

    // bank 0: channels 1 to 5 run one sample ahead of channel 0
    for (int j = 1; j < 6; j++) ring_write(context_addr(j, 4), CODE_RATE_RESET, 0);
    aid_send_all();

    // second epoch 64 samples before a prompt-chip start of bank 0 channel 0
    chip_starts(model.bank[0].ctx[0], 0, 3 * EPOCH_SPACING, starts);
    foreach (starts[k]) if (s2 < 0 && starts[k] >= s1 + EPOCH_SPACING + 64) s2 = starts[k] - 64;
    s3 = s2 + EPOCH_SPACING;
    $display("moments: epochs at %0d, %0d and %0d", s1, s2, s3);

    // Samples follow channel 0 of bank 2 at the replica's phase (I = 5, Q = 0) on
    // 6 samples in 13 and are zero between, so that a full window sums to a
    // prompt I of about 4,400.
    replica = model.bank[2].ctx[0].copy();
    replica.code_rate = slow_rate;
    for (int n = 0; n < s3 + 300; n++) begin
      int sign = replica.prompt ? -1 : 1;
      if (n % 13 < 6) model.add_sample(4'(2 * sign), 4'(sign));
      else model.add_sample(0, 0);
      void'(replica.step(0, 0, dump));
    end
    // A sample every fourth core cycle keeps the observable engine at a phase
    // where its carrier phase read waits one cycle for the lanes, so that the
    // cn0 answer comes back while the carrier word is still being formed.
    // Bank 0's burst needs the full rate instead.
    smp_half_period = 2.0 * core_period;
    smp_run = 1;
    epoch_at(s1);

    // bank 0 channels 1 to 5 close on sample s2 + 63, channel 0 on s2 + 64
    from = s2 - 150;
    pause_at(from);
    smp_half_period = 10.0;
    model.run_to(from);
    for (int j = 0; j < 6; j++) begin
      int chips;
      chip_starts(model.bank[0].ctx[j], from, 300, starts);
      chips = find_in(starts, j == 0 ? s2 + 64 : s2 + 63) + 1;
      if (chips < 1 || chips > 63) fail($sformatf("moments: bank 0 channel %0d cannot close on its sample", j));
      aid_queue.push_back(aid_window(j, 63, chips));
    end
    aid_send_all();
    resume();
    epoch_at(s2);

    // ring order around channel 0's read entry, then its moments
    pause_at(s2 + 100);
    model.run_to(smp_sent);
    for (int e = model.bank[0].ring_count_at[s2 + 62]; e < model.bank[0].ring_count_at[s2 + 64]; e++) begin
      bit [63:0] entry = model.bank[0].ring[e];
      if (entry[63] && entry[62:59] == 0) read_entry = e;
      else if (read_entry < 0) burst++;
      expect_ring_entry(0, e, read_entry == e ? "read entry" : "window around the read entry");
    end
    if (read_entry < 0 || burst < 5 || model.bank[0].ring[read_entry + 1][62:59] != 0)
      fail($sformatf("moments: read entry of bank 0 channel 0 at %0d after %0d windows", read_entry, burst));
    for (int h = 0; h < 4; h++) ring_expect_model(loop_addr(0, 2 + h / 2, h % 2), "channel 0 moments after its read entry");
    $display("  bank 0 channel 0: read entry behind %0d windows, %0d window counted since", burst, model.bank[0].m_count[0]);

    // the strong window's moments need s = 1, with bit 32 of m4 set
    begin
      Bank bk = model.bank[2];
      int s = moment_scale(bk.pass_m2[0]);
      $display("  bank 2 channel 0 pass: count %0d, m2 %0d, m4 %0d, s %0d, m4[32] %0d, cn0 %0d", bk.pass_count[0],
               bk.pass_m2[0], bk.pass_m4[0], s, bk.pass_m4[0][32],
               cn0_of(bk.pass_count[0], bk.pass_m2[0], bk.pass_m4[0]));
      if (!(bk.pass_count[0] == 1 && s == 1 && bk.pass_m4[0][32] && bk.pass_m4[0] < 64'h4_0000_0000))
        fail("moments: bank 2 channel 0 does not reach the normalization with s = 1 and m4[32] set");
    end
    smp_half_period = 2.0 * core_period;
    resume();

    // the cn0 values return in the records of all three epochs
    epoch_at(s3);
    wait_samples_sent(s3 + 300);
    wait_records(first_record + 3);
  endtask

  // overflow: the front end runs faster than the fan-out reads, so the FIFO
  // fills and drops samples; every sample sent is received or counted
  task automatic test_overflow();
    bit [31:0] drops;
    int first_record, received, position;
    restart_run();
    first_record = records_checked;
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    for (int k = 0; k < 4; k++) ring_write(context_addr(k * 11 % CHANNELS, 0), 32'h0531_0975 * (k + 1), 0);
    add_random_samples(5 * EPOCH_SPACING);
    smp_run = 1;
    epoch_at(200);
    wait_records(first_record + 1);
    phase_start(last_record);

    for (int k = 0; k < 2; k++) begin
      // bursts at 100 and 250 MSa/s
      smp_half_period = k == 0 ? 5.0 : 2.0;
      wait_samples_sent(smp_sent + 1500);
      smp_half_period = 10.0;

      // an epoch on a known sample once the full FIFO has drained
      pause_at(smp_sent);
      wait_core(60);
      position = smp_sent;
      epoch_at(position);
      wait_records(first_record + 2 + k);
      if (phase_base_index != position)
        fail($sformatf("epoch sample %0d has index %0d after the FIFO overflowed", position, phase_base_index));
    end

    pause_at(smp_sent + 50);
    read_samples_received(received);
    ring_read(16'h0003, drops);
    $display("  %0d samples sent, %0d received, %0d dropped", smp_total, received, drops);
    if (drops < 1000) fail($sformatf("only %0d samples dropped by the bursts", drops));
    if (received + drops != smp_total)
      fail($sformatf("%0d samples received and %0d dropped, %0d sent", received, drops, smp_total));
    if (drops != phase_drops) fail($sformatf("SMP_DROPS %0d, the records count %0d", drops, phase_drops));
  endtask

  // Pause and resume ------------------------------------------------------

  localparam bit [15:0] PAUSE_ADDR = 16'h0007;
  localparam int PAUSE_TABLE_ENTRY = 'hA5;
  localparam int PAUSE_FULL_RATE = 20;

  // Pauses that the sample FIFO absorbs, and the offsets of the epoch pulse
  // from byte 4 of the first of three pause frames sent back to back.
  int pause_lengths [$] = '{1, 2, 3, 5, 8, 13, 31, 32, 33, 34, 21, 36, 40, 34, 33, 24, 64};
  int pause_leads [$] = '{56, 36, 20};
  int pause_epoch_lengths [$] = '{33, 13, 34, 8, 32, 40, 34, 31, 3};
  int pause_written [$];
  int pause_cuts [$];
  int pause_count = 0;
  int pause_idle_checks = 0;
  int pause_aid_waits = 0;

  function automatic Frame pause_request(int cycles);
    pause_written.push_back(cycles);
    return make_frame(1, PAUSE_ADDR, 32'(cycles), 0);
  endfunction

  // At 50 MSa/s the FIFO absorbs a pause of about 30 cycles, because the
  // write side learns of reads three sample clocks late, and it takes about
  // 31 cycles a sample to catch up. For a longer pause the front end leaves a
  // gap, so that samples still wait in the FIFO and none is lost.
  task automatic pause_gap(Frame f, int cycles, int full_rate);
    if (cycles <= full_rate) return;
    while (!(ring_tx_frame == f && ring_tx_pos >= 8) && !f.done) @(posedge clk_ring);
    smp_run = 0;
    wait_core(cycles + 6 - full_rate);
    smp_run = 1;
  endtask

  task automatic frame_wait(Frame f, string what);
    int waited = 0;
    while (!f.done && !f.lost && waited < 2000) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!f.done || f.lost || f.back[19] != 1)
      fail($sformatf("%s (%h): ring status %0d", what, {f.bytes[2], f.bytes[3]}, f.done ? f.back[19] : 8'hFF));
  endtask

  // Read BIST_PAUSE and compare it with the cycles left of the pause that
  // frame started. Both requests cross to the core on the same path, so their
  // times at byte 8 differ by the cycles that have passed. The count starts
  // with bist_en, a few cycles after the write, hence the uneven margin.
  task automatic pause_expect_left(Frame started, int cycles, string what);
    Frame f = make_frame(0, PAUSE_ADDR, 0, 0);
    int passed, left;
    ring_pending.push_back(f);
    frame_wait(f, what);
    passed = int'((f.exec_time - started.exec_time) / core_period + 0.5);
    left = {f.back[22], f.back[23]};
    if ({f.back[20], f.back[21]} != 0 || left < cycles - passed - 2 || left > cycles - passed + 7)
      fail($sformatf("%s: BIST_PAUSE reads %0d, %0d cycles into a pause of %0d", what,
                     {f.back[20], f.back[21], f.back[22], f.back[23]}, passed, cycles));
    else
      $display("  %s: %0d cycles left, %0d cycles into a pause of %0d", what, left, passed, cycles);
  endtask

  // Count the longest stretch of aid_ready low around a pause request, and
  // whether messages were offered meanwhile.
  task automatic pause_watch_ready(Frame f, int cycles, output int longest, output bit idle);
    int stretch = 0;
    longest = 0;
    idle = 1;
    while (!(ring_tx_frame == f && ring_tx_pos >= 6) && !f.done && !f.lost) @(posedge clk_ring);
    repeat (cycles + 80) begin
      @(negedge clk_core);
      if (aid_queue.size() > 0 || aid_valid === 1'b1) idle = 0;
      if (aid_ready === 1'b0) stretch++;
      else stretch = 0;
      if (stretch > longest) longest = stretch;
    end
  endtask

  // One short pause. With no aiding on offer, aid_ready must stay low for the
  // pause's cycles and no longer; with messages on offer they wait.
  task automatic pause_short(int cycles, int messages);
    Frame f = pause_request(cycles);
    int longest;
    bit idle;
    ring_pending.push_back(f);
    fork
      pause_watch_ready(f, cycles, longest, idle);
      pause_gap(f, cycles, PAUSE_FULL_RATE);
      begin
        while (!(ring_tx_frame == f && ring_tx_pos >= 6) && !f.done) @(posedge clk_ring);
        for (int k = 0; k < messages; k++) begin
          int c = $urandom % CHANNELS;
          bit [95:0] m = aid_rates(c, 32'($signed($urandom % 4000) - 2000) * 32'd4096,
                                   CODE_RATE_RESET + 32'($urandom % 20000) - 32'd10000);
          if (k == 2) m[95:90] = 6'(CHANNELS + $urandom % (64 - CHANNELS));
          aid_queue.push_back(m);
        end
        frame_wait(f, $sformatf("pause of %0d cycles", cycles));
      end
    join
    pause_count++;
    if (messages > 0) pause_aid_waits++;
    if (idle) begin
      pause_idle_checks++;
      if (longest < cycles + 4 || longest > cycles + 8)
        fail($sformatf("pause of %0d cycles held aid_ready low for %0d cycles", cycles, longest));
    end
  endtask

  // Short pauses at free phases between other ring traffic, until a sample.
  task automatic pause_traffic(int limit, int aid_from, int aid_to, ref int step);
    while (smp_sent < limit) begin
      int cycles = pause_lengths[step % pause_lengths.size()];
      bit aiding = smp_sent >= aid_from && smp_sent < aid_to && step % 3 != 2;
      repeat ($urandom % 20) @(negedge clk_ring);
      pause_short(cycles, aiding ? 4 : 0);

      // let the FIFO catch up, one sample in about 31 cycles, before the next pause
      wait_core(12 * (cycles + 6) > 120 ? 12 * (cycles + 6) - 120 : 0);
      case (step % 4)
        0: ring_expect(PAUSE_ADDR, 0, "BIST_PAUSE after a short pause");
        1: ring_expect(16'h0003, 0, "SMP_DROPS after a short pause");
        default: read_window_entry(step % BANKS, 64);
      endcase
      step++;
    end
  endtask

  // Three pauses sent back to back, the epoch pulse placed against the first,
  // so that they meet the epoch sample, the closed set copies, the
  // observable return and the record leaving.
  task automatic pause_epoch(int position, int k);
    Frame f [3];
    realtime pulse;
    wait_samples_sent(position);
    wait_core(400);
    for (int n = 0; n < 3; n++) begin
      automatic int cycles = pause_epoch_lengths[(3 * k + n) % pause_epoch_lengths.size()];
      automatic Frame request = pause_request(cycles);
      f[n] = request;
      ring_pending.push_back(request);
      fork
        pause_gap(request, cycles, 6);
      join_none
    end
    while (!(ring_tx_frame == f[0] && ring_tx_pos >= 4)) @(posedge clk_ring);
    wait_core(pause_leads[k % pause_leads.size()] + $urandom % 6);
    pulse_epoch();
    pulse = $realtime - core_period;
    for (int n = 0; n < 3; n++) frame_wait(f[n], "pause at the epoch");
    pause_count += 3;
    wait_core(600);
    $display("epoch %0d near sample %0d, pauses of %0d, %0d and %0d cycles sent %0.0f, %0.0f and %0.0f cycles after the pulse",
             k + 1, smp_sent, {f[0].bytes[6], f[0].bytes[7]}, {f[1].bytes[6], f[1].bytes[7]}, {f[2].bytes[6], f[2].bytes[7]},
             (f[0].exec_time - pulse) / core_period, (f[1].exec_time - pulse) / core_period,
             (f[2].exec_time - pulse) / core_period);
  endtask

  // A pause that the memory test ends: the SRAM-backed registers read 0,
  // writes of 0 are ignored, and BIST_START ends the pause. The march also
  // leaves every SRAM word at zero for the traffic that follows.
  task automatic pause_march();
    localparam int CYCLES = 2400;
    Frame f = pause_request(CYCLES);
    logic [31:0] status;
    realtime start;
    int cycles;
    pause_cuts.push_back(pause_written.size() - 1);
    ring_pending.push_back(f);
    frame_wait(f, "pause before the memory test");
    pause_expect_left(f, CYCLES, "pause before the memory test");
    ring_expect(16'h0002, 0, "BIST_STATUS during a pause");
    ring_expect(bank_addr(0, 'h100 | PAUSE_TABLE_ENTRY), 0, "bank 0 weight table during a pause");
    ring_expect(loop_addr(BANK_CHANNELS + 1, 1, 1), 0, "bank 1 loop state during a pause");
    ring_expect(bank_addr(2, 'h401), 0, "bank 2 window ring during a pause");
    ring_expect(loop_addr(3 * BANK_CHANNELS + 2, 2, 0), 0, "bank 3 moments during a pause");
    ring_write(PAUSE_ADDR, 0, -2);
    pause_expect_left(f, CYCLES, "after a write of 0");

    march_start();
    start = $realtime;
    ring_expect(PAUSE_ADDR, 0, "BIST_PAUSE once BIST_START has ended the pause");
    ring_read_raw(16'h0002, status);
    if (status[1:0] !== 2'b10) fail($sformatf("BIST_STATUS %b after BIST_START during a pause", status));
    ring_write(PAUSE_ADDR, 100, -2);
    ring_expect(PAUSE_ADDR, 0, "BIST_PAUSE written while the march runs");
    do begin
      repeat (40) @(negedge clk_ring);
      ring_read_raw(16'h0002, status);
    end while (status[0] !== 1'b1 && $realtime - start < 200000.0);
    cycles = int'(($realtime - start) / core_period);
    if (status !== 32'h1) fail($sformatf("memory test started during a pause: status %b after %0d cycles", status, cycles));
    if (cycles < 5 * 10 * 256) fail($sformatf("march started during a pause took only %0d cycles", cycles));
    ring_write(PAUSE_ADDR, 100, -2);
    ring_expect(PAUSE_ADDR, 0, "BIST_PAUSE written after the march");
    $display("  march started during a pause, done within %0d cycles", cycles);

    #1;
    rst_core_n = 0;
    #200;
    rst_core_n = 1;
    wait_core(40);
    model.core_reset();
    model.bist_clear();
    ring_expect(PAUSE_ADDR, 0, "BIST_PAUSE after the core reset");
  endtask

  // A pause far longer than the FIFO lasts, while a record leaves: samples
  // are dropped and counted, aiding and the output wait, ring requests go on
  // and the SRAM-backed registers read 0 and ignore writes.
  task automatic pause_long(int cycles, int b);
    Frame f = pause_request(cycles);
    bit [31:0] table_before, state_before, table_after, state_after, received [2], drops;
    int moved = 0, taken = 0, ready_high = 0, watched = 0;
    realtime last;
    ring_read(bank_addr(b, 'h100 | PAUSE_TABLE_ENTRY), table_before);
    ring_read(loop_addr(b * BANK_CHANNELS, 0, 1), state_before);

    // aiding on offer as the pause starts
    ring_pending.push_back(f);
    while (!(ring_tx_frame == f && ring_tx_pos >= 7) && !f.done) @(posedge clk_ring);
    for (int k = 0; k < 8; k++) aid_queue.push_back(aid_rates(b * BANK_CHANNELS + k % BANK_CHANNELS, 32'h0004_0000 * k, CODE_RATE_RESET));
    aid_queue.push_back(aid_window(CHANNELS + 2, 20, 0));
    frame_wait(f, "long pause");
    last = f.exec_time + (cycles - 40) * core_period;
    fork
      begin
        int words = meas_words, aids = aid_taken.size();
        while ($realtime < last) begin
          @(negedge clk_core);
          watched++;
          if (aid_ready !== 1'b0) ready_high++;
        end
        moved = meas_words - words;
        taken = aid_taken.size() - aids;
      end
      begin
        pause_expect_left(f, cycles, "long pause");
        ring_read(bank_addr(b, 'h604), received[0]);
        ring_expect(16'h0002, 0, "BIST_STATUS during a long pause");
        ring_expect(bank_addr(b, 'h100 | PAUSE_TABLE_ENTRY), 0, "weight table during a long pause");
        ring_expect(loop_addr(b * BANK_CHANNELS, 0, 1), 0, "loop state during a long pause");
        ring_expect(bank_addr(b, 'h401), 0, "window ring during a long pause");
        ring_write(bank_addr(b, 'h100 | PAUSE_TABLE_ENTRY), ~table_before, -2);
        ring_write(loop_addr(b * BANK_CHANNELS, 0, 1), ~state_before, -2);
        ring_write(PAUSE_ADDR, 0, -2);
        ring_read(bank_addr(b, 'h604), received[1]);
        pause_expect_left(f, cycles, "long pause after a write of 0");
        if ($realtime > last) fail("the long pause ended before its ring requests");
        if (received[1] != received[0]) fail($sformatf("bank %0d received %0d samples during a pause", b, received[1] - received[0]));
      end
    join
    $display("  long pause of %0d cycles: %0d words moved, %0d aiding messages taken, aid_ready high in %0d of %0d cycles",
             cycles, moved, taken, ready_high, watched);
    if (moved > 1) fail($sformatf("%0d measurement words left during a pause", moved));
    if (taken > 0 || ready_high > 0)
      fail($sformatf("%0d aiding messages taken during a pause, aid_ready high in %0d cycles", taken, ready_high));
    wait_core(60);
    ring_expect(PAUSE_ADDR, 0, "BIST_PAUSE after the long pause");
    ring_read(bank_addr(b, 'h100 | PAUSE_TABLE_ENTRY), table_after);
    ring_read(loop_addr(b * BANK_CHANNELS, 0, 1), state_after);
    if (table_after != table_before || state_after != state_before)
      fail($sformatf("writes during a pause reached the SRAMs: table %h to %h, loop state %h to %h", table_before,
                     table_after, state_before, state_after));
    ring_read(16'h0003, drops);
    $display("  %0d samples dropped by the long pause", drops);
    // The FIFO entry's gap saturates at 255, so one overflow longer than that counts 255.
    if (drops != 255) fail($sformatf("a pause of %0d cycles, %0d samples sent during it, counted %0d dropped", cycles,
                                     int'(cycles * core_period / 20.0), drops));
    aid_send_all();
  endtask

  // pause: BIST_PAUSE under full traffic, from one cycle up, with nothing
  // lost while the FIFO has room, then one pause that overflows it
  task automatic test_pause();
    int epochs [5], first_record, step = 0, received, rejects = 0, aid_first;
    bit [31:0] value;
    restart_run();
    first_record = records_checked;
    epochs[0] = 300;
    epochs[1] = epochs[0] + 2150;
    epochs[2] = epochs[1] + 2150;
    epochs[3] = epochs[2] + 1200;
    epochs[4] = epochs[3] + 600;
    pause_march();
    aid_first = aid_taken.size();

    // loops on in every bank, rates and windows for every channel
    for (int b = 0; b < BANKS; b++) loop_setup(b, 1, 3 + b, 1, 2 + b % 3, 32'h0100_0000 * b);
    for (int c = 0; c < CHANNELS; c++) begin
      aid_queue.push_back(aid_rates(c, 32'($signed($urandom % 4000) - 2000) * 32'd4096,
                                    CODE_RATE_RESET + 32'($urandom % 20000) - 32'd10000));
      aid_queue.push_back(aid_window(c, 8 + (c * 11) % 56, 1 + c % 8));
    end
    aid_send_all();
    ring_write(bank_addr(1, 'h100 | PAUSE_TABLE_ENTRY), table_value(PAUSE_TABLE_ENTRY), -2);
    model.bank[1].table_position[PAUSE_TABLE_ENTRY] = 0;

    // short pauses at the epochs and between them, aiding away from the loop passes
    add_random_samples(epochs[4] + 400);
    meas_ready_percent = 60;
    smp_run = 1;
    pause_traffic(epochs[0] - 80, 0, 0, step);
    pause_epoch(epochs[0] - 40, 0);
    pause_traffic(epochs[1] - 80, pass_end(epochs[0] + 60) + 40, epochs[1] - 300, step);
    pause_epoch(epochs[1] - 40, 1);
    pause_traffic(pass_end(epochs[1] + 60) + 20, 0, 0, step);
    wait_records(first_record + 2);

    // nothing lost or counted twice
    pause_at(smp_sent);
    wait_core(100);
    $display("  %0d pauses so far, %0d with aiding waiting, aid_ready timed at %0d", pause_count, pause_aid_waits,
             pause_idle_checks);
    read_samples_received(received);
    if (received != smp_total) fail($sformatf("banks received %0d of %0d samples across the pauses", received, smp_total));
    ring_expect(16'h0003, 0, "SMP_DROPS after the short pauses");
    ring_expect(16'h0004, 0, "REC_DROPS after the short pauses");
    for (int b = 0; b < BANKS; b++) begin
      int c = b * BANK_CHANNELS + (2 * b + 1) % BANK_CHANNELS;
      expect_ring_pointer(b);
      for (int h = 0; h < 4; h++) ring_expect_model(loop_addr(c, 2 + h / 2, h % 2), "moments after the pauses");
      ring_expect_model(loop_addr(c, 0, 1), "F after the pauses");
      ring_expect_model(loop_addr(c, 1, 1), "cn0 after the pauses");
      ring_expect_model(context_addr(c, 0), "carrier rate after the pauses");
    end
    model.run_to(smp_sent);
    check_window_reads(64);
    window_reads.delete();

    // loops off, so that the phases can be followed across the dropped samples
    for (int b = 0; b < BANKS; b++) ring_write(bank_addr(b, 'h600), 0);
    resume();
    pause_traffic(epochs[2] - 80, smp_sent, epochs[2] - 300, step);
    pause_epoch(epochs[2] - 40, 2);
    while (meas_words < (first_record + 2) * RECORD_WORDS + 12) @(negedge clk_core);
    pause_long(2600, 1);
    wait_records(first_record + 3);
    phase_start(last_record);

    // tracking goes on, and the records count what the pause dropped
    // Keep the epochs apart however long the pause and its checks took.
    if (epochs[3] < smp_sent + 300) epochs[3] = smp_sent + 300;
    epochs[4] = epochs[3] + 600;
    if (model.samples.size() < epochs[4] + 400) add_random_samples(epochs[4] + 400 - model.samples.size());
    for (int k = 3; k < 5; k++) begin
      wait_samples_sent(epochs[k]);
      pulse_epoch();
    end
    wait_samples_sent(epochs[4] + 300);
    wait_records(first_record + 5);
    ring_read(16'h0003, value);
    if (value != phase_drops) fail($sformatf("SMP_DROPS %0d, the records count %0d", value, phase_drops));
    ring_expect(16'h0004, 0, "REC_DROPS after the long pause");
    ring_expect(16'h0006, 5, "EPOCH_COUNT after the pauses");
    for (int k = aid_first; k < aid_taken.size(); k++) if (aid_taken[k][95:90] >= CHANNELS) rejects++;
    ring_expect(16'h0005, rejects, "AID_REJECTS after the pauses");
    $display("  %0d pauses, %0d samples dropped by the long one and counted, %0d aiding messages rejected", pause_count,
             phase_drops, rejects);
  endtask

  // Held writes and rates pairs --------------------------------------------

  localparam bit [31:0] HELD_CAR_IF = 32'h1357_2468;
  localparam int HELD_PAUSE = 1500;

  // The hold has an entry for every held write that can reach a bank in one
  // observable window. At two lanes the window is shorter than a ring frame
  // (186 cycles), so there is one entry, and at three to five lanes it lasts
  // up to 300 cycles, with two entries.
  localparam int HOLD_ENTRIES = LANES == 2 ? 1 : 2;
  localparam int HOLD_WINDOW = LANES == 2 ? 186 : 300;
  // Allow for the ring crossings, the banks' restart after a stop and the late answer itself.
  localparam int LATE_SLACK = 64;

  // Queue a frame behind the others, after a number of idle bytes.
  function automatic Frame queue_frame(bit write, bit [15:0] addr, bit [31:0] data, int idle = 0);
    Frame f = make_frame(write, addr, data, 0);
    f.idle_before = idle;
    ring_pending.push_back(f);
    return f;
  endfunction

  task automatic frames_wait(Frame frames [$]);
    foreach (frames[k]) begin
      int waited = 0;
      while (!frames[k].done && !frames[k].lost && waited < 4000) begin
        @(negedge clk_ring);
        waited++;
      end
      if (!frames[k].done || frames[k].lost) begin
        fail($sformatf("ring frame %h never returned", {frames[k].bytes[2], frames[k].bytes[3]}));
        frames[k].lost = 1;
      end
    end
  endtask

  // Pulse the epoch a number of core cycles after a frame passes byte 4.
  // The frame's request reaches the banks about 40 cycles after that byte,
  // so a delay up to about 30 cycles puts it after the epoch sample. With
  // the samples stopped and the FIFO empty the epoch sample is the next
  // one, and it goes through alone. Otherwise the record names it.
  task automatic epoch_against(Frame f, int delay, bit alone, output realtime pulse);
    while (!(ring_tx_frame == f && ring_tx_pos >= 4)) @(negedge clk_ring);
    wait_core(delay + 1);
    if (alone) begin
      model.mark_epoch(smp_sent);
      smp_stop_at = smp_sent + 1;
    end
    epoch <= 1;
    pulse = $realtime;
    @(negedge clk_core);
    epoch <= 0;
    if (alone) wait_samples_sent(smp_stop_at);
  endtask

  function automatic int cycles_after(Frame f, realtime pulse);
    return int'((f.exec_time - pulse) / core_period);
  endfunction

  // Read every context word of a bank, frame after frame, and compare it with the model.
  task automatic check_context(int b, string what);
    Frame frames [$];
    int checked = 0;
    for (int j = 0; j < BANK_CHANNELS; j++)
      for (int w = 0; w < 10; w++) frames.push_back(queue_frame(0, bank_addr(b, (j << 4) | w), $urandom));
    frames_wait(frames);
    model.run_to(smp_sent);
    foreach (frames[k]) begin
      bit [11:0] addr = {frames[k].bytes[2][3:0], frames[k].bytes[3]};
      bit known;
      bit [31:0] expected = model.bank[b].cfg_read(addr, known);
      if (frame_status(frames[k]) != 1) fail($sformatf("%s: context read %h status %0d", what, addr, frame_status(frames[k])));
      else if (known && frame_data(frames[k]) !== expected)
        fail($sformatf("%s: bank %0d channel %0d word %0d reads %h, model %h", what, b, addr[7:4], addr[3:0],
                       frame_data(frames[k]), expected));
      else if (known) checked++;
    end
    $display("  %s: %0d context words of bank %0d checked", what, checked, b);
  endtask

  // Check frames sent behind a late bank 0 write, in the order they were
  // sent. A bank 0 frame gets status 0 with data 0 until the late answer and
  // status 1 with its data after it, and the answer can come only once the
  // pause has ended and within one observable window of that. Frames to the
  // other banks and the top must be served while bank 0 is late.
  task automatic check_late_time(Frame pause, Frame frames [$], bit [31:0] expected [$], string what,
                                 output int unexecuted, output int served);
    unexecuted = 0;
    served = 0;
    foreach (frames[k]) begin
      bit [7:0] status = frame_status(frames[k]);
      bit [31:0] data = frame_data(frames[k]);
      bit [15:0] addr = {frames[k].bytes[2], frames[k].bytes[3]};
      int since = int'((frames[k].exec_time - pause.exec_time) / core_period);
      if (addr[15:12] != 1) begin
        if (status != 1 || data !== expected[k])
          fail($sformatf("%s: frame %0d to %h while bank 0 is late: status %0d data %h, expected %h", what, k + 1,
                         addr, status, data, expected[k]));
        if (unexecuted == 0 || served != 0)
          fail($sformatf("%s: frame %0d to %h not inside the late time, after %0d unexecuted and %0d served", what,
                         k + 1, addr, unexecuted, served));
      end else if (status == 0 && served == 0) begin
        unexecuted++;
        if (data != 0) fail($sformatf("%s: frame %0d to %h status 0 with data %h", what, k + 1, addr, data));
        if (since >= HELD_PAUSE + HOLD_WINDOW + LATE_SLACK)
          fail($sformatf("%s: frame %0d to %h still unexecuted %0d cycles after the pause", what, k + 1, addr, since));
      end else if (status == 1) begin
        served++;
        if (data !== expected[k])
          fail($sformatf("%s: frame %0d to %h reads %h, expected %h", what, k + 1, addr, data, expected[k]));
        if (since < HELD_PAUSE)
          fail($sformatf("%s: frame %0d to %h served %0d cycles after the pause, before it ended", what, k + 1, addr,
                         since));
      end else begin
        fail($sformatf("%s: frame %0d to %h status %0d data %h, after %0d unexecuted and %0d served", what, k + 1,
                       addr, status, data, unexecuted, served));
      end
    end
    if (unexecuted < 2 || served < 2)
      fail($sformatf("%s: %0d bank frames unexecuted and %0d served", what, unexecuted, served));
  endtask

  function automatic bit [31:0] frame_wdata(Frame f);
    return {f.bytes[4], f.bytes[5], f.bytes[6], f.bytes[7]};
  endfunction

  // A pause, two held writes to one channel of bank 0 and twelve CAR_IF
  // reads back to back, the first after a number of idle bytes. With one
  // entry the second write finds the hold taken and is answered late.
  task automatic held_pair(int c, int idle, bit [31:0] car_rate, bit [31:0] code_rate);
    Frame pause, writes [$], reads [$];
    bit [31:0] expected [$];
    int unexecuted, served;
    realtime pulse;
    pause_at(smp_sent);
    pause = queue_frame(1, PAUSE_ADDR, HELD_PAUSE);
    writes.push_back(queue_frame(1, context_addr(c, 0), car_rate));
    writes.push_back(queue_frame(1, context_addr(c, 3), code_rate));
    for (int k = 0; k < 12; k++) begin
      reads.push_back(queue_frame(0, bank_addr(0, 'h601), $urandom, k == 0 ? idle : 0));
      expected.push_back(HELD_CAR_IF);
    end
    epoch_against(pause, 0, 1, pulse);
    frames_wait(reads);

    // writes up to the entry count accepted at once, the next one late
    if (frame_status(pause) != 1 || frame_data(pause) != 0)
      fail($sformatf("BIST_PAUSE write status %0d data %h", frame_status(pause), frame_data(pause)));
    foreach (writes[k]) begin
      bit [7:0] status = frame_status(writes[k]);
      bit [7:0] wanted = k < HOLD_ENTRIES ? 1 : 2;
      if (status != wanted || frame_data(writes[k]) != 0)
        fail($sformatf("held write %0d to channel %0d, %0d idle bytes: status %0d data %h, expected status %0d", k + 1,
                       c, idle, status, frame_data(writes[k]), wanted));
      if (status == 1 || status == 2)
        model.cfg_write({writes[k].bytes[2], writes[k].bytes[3]}, frame_wdata(writes[k]), smp_sent);
    end

    // every read served, or held back until the late answer
    if (HOLD_ENTRIES > 1) begin
      foreach (reads[k])
        if (frame_status(reads[k]) != 1 || frame_data(reads[k]) !== HELD_CAR_IF)
          fail($sformatf("CAR_IF read %0d behind two held writes, %0d idle bytes: status %0d data %h", k + 1, idle,
                         frame_status(reads[k]), frame_data(reads[k])));
      unexecuted = 0;
      served = reads.size();
    end else begin
      check_late_time(pause, reads, expected, $sformatf("CAR_IF reads behind a late held write, %0d idle bytes", idle),
                      unexecuted, served);
    end
    $display("  pause and held writes to channel %0d at cycles %0d, %0d, %0d (status %0d, %0d), reads from %0d: %0d unexecuted, %0d served",
             c, cycles_after(pause, pulse), cycles_after(writes[0], pulse), cycles_after(writes[1], pulse),
             frame_status(writes[0]), frame_status(writes[1]), cycles_after(reads[0], pulse), unexecuted, served);
    ring_expect_model(context_addr(c, 0), "car_rate after two held writes");
    ring_expect_model(context_addr(c, 3), "code_rate after two held writes");
  endtask

  // Held writes in a long pause, one more than the hold has entries, and
  // another behind them. The first past the entries times out and is
  // carried out late. Bank 0 frames behind it go unexecuted until its answer
  // comes, while bank 1 and the top's own registers are served.
  task automatic held_third(int c);
    Frame pause, writes [$], behind [$], top, other;
    bit [31:0] values [4] = '{32'h0246_8ACE, 32'h2C3E_5A70, 32'h0FED_CBA9, 32'h3A5C_7E91};
    // At one entry the second write is the late one. It goes to word 0 like
    // the first, so that the order in which the two are applied shows.
    int words [4] = '{0, HOLD_ENTRIES == 1 ? 0 : 3, 0, 3};
    bit [31:0] expected [$];
    bit [31:0] other_value, car_rate, code_rate;
    int unexecuted, served;
    realtime pulse;
    ring_read(bank_addr(1, 'h601), other_value);
    ring_read(context_addr(c, 0), car_rate);
    ring_read(context_addr(c, 3), code_rate);
    pause_at(smp_sent);
    pause = queue_frame(1, PAUSE_ADDR, HELD_PAUSE);
    foreach (values[k]) writes.push_back(queue_frame(1, context_addr(c, words[k]), values[k]));
    for (int k = HOLD_ENTRIES + 1; k < writes.size(); k++) begin
      behind.push_back(writes[k]);
      expected.push_back(0);
    end
    behind.push_back(queue_frame(0, bank_addr(0, 'h601), $urandom));
    expected.push_back(HELD_CAR_IF);
    other = queue_frame(1, bank_addr(1, 'h601), ~other_value);
    behind.push_back(other);
    expected.push_back(0);
    top = queue_frame(0, 16'h0000, $urandom);
    behind.push_back(top);
    expected.push_back({16'h4C32, 8'h00, 8'(LANES)});
    for (int k = 0; k < 10; k++) begin
      behind.push_back(queue_frame(0, bank_addr(0, 'h601), $urandom));
      expected.push_back(HELD_CAR_IF);
    end
    epoch_against(pause, 0, 1, pulse);
    frames_wait(behind);

    // writes into the hold, the late one, and the refused ones
    if (frame_status(pause) != 1 || frame_data(pause) != 0)
      fail($sformatf("BIST_PAUSE write status %0d data %h", frame_status(pause), frame_data(pause)));
    foreach (writes[k]) begin
      bit [7:0] status = frame_status(writes[k]);
      bit [7:0] wanted = k < HOLD_ENTRIES ? 1 : (k == HOLD_ENTRIES ? 2 : 0);
      if (status != wanted || frame_data(writes[k]) != 0)
        fail($sformatf("held write %0d of %0d in a pause, %0d hold entries: status %0d data %h, expected status %0d",
                       k + 1, writes.size(), HOLD_ENTRIES, status, frame_data(writes[k]), wanted));
      if (status == 1 || status == 2) model.cfg_write({writes[k].bytes[2], writes[k].bytes[3]}, values[k], smp_sent);
      if (wanted != 0 && words[k] == 0) car_rate = values[k];
      if (wanted != 0 && words[k] == 3) code_rate = values[k];
    end

    check_late_time(pause, behind, expected, "frames behind the late held write", unexecuted, served);
    $display("  %0d writes in a pause at cycles %0d to %0d of the epoch: status %0d %0d %0d %0d, then %0d bank frames unexecuted, %0d served",
             writes.size(), cycles_after(writes[0], pulse), cycles_after(writes[writes.size() - 1], pulse),
             frame_status(writes[0]), frame_status(writes[1]), frame_status(writes[2]), frame_status(writes[3]),
             unexecuted, served);

    // carried out writes applied in order, refused ones not at all
    if (frame_status(other) == 1) model.cfg_write(bank_addr(1, 'h601), ~other_value, smp_sent);
    ring_expect(context_addr(c, 0), car_rate, "car_rate after the late held write");
    ring_expect(context_addr(c, 3), code_rate, "code_rate after the late held write");
    ring_expect_model(context_addr(c, 0), "car_rate after the late held write");
    ring_expect_model(context_addr(c, 3), "code_rate after the late held write");
    ring_expect(bank_addr(1, 'h601), ~other_value, "bank 1 CAR_IF after a write while bank 0 is late");
  endtask

  // Two held writes without a pause, the second a frame behind the first,
  // with the samples running. Only at 4 and 5 lanes does the observable
  // window last long enough for the second to be held too.
  task automatic held_pair_no_pause(int c, int delay);
    Frame writes [$], reads [$];
    bit [31:0] values [2] = '{32'h0314_1593, 32'h2718_2818};
    bit [31:0] control;
    bit known;
    int records;
    realtime pulse;

    // Switch the channel off, so that its context stands still and the
    // writes may land at any sample.
    pause_at(smp_sent);
    model.run_to(smp_sent);
    control = model.bank[0].cfg_read(12'((c << 4) | 5), known);
    ring_write(context_addr(c, 5), control & 32'h7FFF_FFFF);
    resume();
    wait_samples_sent(smp_sent + 20);

    records = records_checked;
    writes.push_back(queue_frame(1, context_addr(c, 0), values[0] + delay));
    writes.push_back(queue_frame(1, context_addr(c, 3), values[1] + delay));
    for (int k = 0; k < 3; k++) reads.push_back(queue_frame(0, bank_addr(0, 'h601), $urandom));
    epoch_against(writes[0], delay, 0, pulse);
    frames_wait(reads);
    foreach (writes[k]) begin
      if (frame_status(writes[k]) != 1)
        fail($sformatf("write %0d to channel %0d after the epoch, no pause: status %0d", k + 1, c, frame_status(writes[k])));
      else model.cfg_write({writes[k].bytes[2], writes[k].bytes[3]}, values[k] + delay, smp_sent);
    end
    foreach (reads[k])
      if (frame_status(reads[k]) != 1 || frame_data(reads[k]) !== HELD_CAR_IF)
        fail($sformatf("CAR_IF read %0d behind two writes: status %0d data %h", k + 1, frame_status(reads[k]),
                       frame_data(reads[k])));
    $display("  two writes to channel %0d without a pause at cycles %0d and %0d of the epoch", c,
             cycles_after(writes[0], pulse), cycles_after(writes[1], pulse));

    // The record names the epoch sample, so it must be in before the model runs on.
    wait_records(records + 1);
    ring_expect_model(context_addr(c, 0), "car_rate after two writes without a pause");
    ring_expect_model(context_addr(c, 3), "code_rate after two writes without a pause");
  endtask

  // held_writes: context writes held in the observable window, two to one
  // channel while CAR_IF is read frame after frame, one more than the hold's
  // entries so that it times out, and every context word of bank 0 checked
  // at the end
  task automatic test_held_writes();
    int first_record, epochs = 0;
    int idles [6] = '{2, 0, 1, 3, 4, 6};
    int delays [3] = '{18, 24, 30};
    restart_run();
    first_record = records_checked;
    for (int b = 0; b < BANKS; b++) loop_setup(b, 0, 0, 0, 0, 0);
    ring_write(bank_addr(0, 'h601), HELD_CAR_IF);
    add_random_samples(1500);
    smp_run = 1;
    wait_samples_sent(40);

    // sweep the first read against the hold
    foreach (idles[k]) begin
      int c = BANK_CHANNELS - 1 - k % 3;
      held_pair(c, idles[k], 32'h0123_4569 + 32'h0101_0101 * k, 32'h4000_0002 + 32'h0011_0000 * k);
      epochs++;
      resume();
      wait_samples_sent(smp_sent + 30);
    end

    held_third(BANK_CHANNELS - 1);
    epochs++;
    resume();
    wait_samples_sent(smp_sent + 30);

    // the second write close to the end of the window
    foreach (delays[k]) begin
      held_pair_no_pause(BANK_CHANNELS - 1, delays[k]);
      epochs++;
    end
    wait_records(first_record + epochs);

    pause_at(smp_sent);
    check_context(0, "after the held writes");
    resume();
  endtask

  // Time of a message for channel j: the sample after S + 64*j, and core cycles after it.
  function automatic string step_name(int step);
    return $sformatf("+%0d.%0d", 100 + step / 3, step % 3);
  endfunction

  // rates_pair: one rates message a channel, taken from sample S + 100 to
  // S + 127 of the channel's update window, on zero samples with the gains
  // at 0, so that car_rate = CAR_IF + F + e + A(AID_CAR) and code_rate =
  // AID_CODE. The first epoch sweeps the whole span, the second steps one
  // core cycle at a time across the point where the updates turn from the
  // new message to the previous one. Each pair read back must come from one
  // message. A third epoch would need the memory test first, because the
  // four-state simulator then feeds the unwritten moments through cn0 and
  // the weight table into the integrators.
  task automatic test_rates_pair();
    localparam int PERIODS = 2;
    localparam int USED = BANK_CHANNELS * ((24 + BANK_CHANNELS - 1) / BANK_CHANNELS);
    localparam int SPAN = 84;
    bit [31:0] code_rate = LANES == 2 ? 32'h9000_0000 : 32'h8000_0000;
    bit [95:0] previous [USED], latest [USED];
    bit [31:0] freq [USED], car_if [BANKS];
    int steps [USED];
    int first_record, e, epoch_position = 300, fresh = 0, stale = 0, turn = SPAN / 2;
    Frame frames [$];
    restart_run();
    first_record = records_checked;
    e = cordic_phase(0, 0) >>> 1;

    // Loops on with zero gains in whole banks, F and a first message for
    // every channel of them. The other banks keep their loops off, since
    // their unwritten loop state would turn the rates unknown in the
    // four-state simulator.
    for (int b = 0; b < BANKS; b++) begin
      car_if[b] = 32'h0100_0000 * (b + 1);
      loop_setup(b, b < USED / BANK_CHANNELS, 0, 0, 0, car_if[b]);
    end
    for (int j = 0; j < BANK_CHANNELS; j++) ring_write(context_addr(j, 3), code_rate);
    for (int u = 0; u < USED; u++) begin
      freq[u] = $urandom;
      ring_write(loop_addr(u, 0, 1), freq[u]);
      previous[u] = aid_rates(u, $urandom, 32'h2000_0000 + ($urandom & 32'h5FFF_FFFF));
      aid_queue.push_back(previous[u]);
    end
    aid_send_all();
    aid_to_model = 0;
    smp_run = 1;

    for (int p = 0; p < PERIODS; p++) begin
      int used_new [$], used_old [$];
      if (model.samples.size() < epoch_position + 4000) add_zero_samples(epoch_position + 4000 - model.samples.size());
      epoch_at(epoch_position);

      // Steps are core cycles from sample S + 64*j + 100, three to a sample.
      for (int u = 0; u < USED; u++) begin
        steps[u] = p == 0 ? (u * SPAN) / USED : turn - USED / 2 + u;
        if (steps[u] < 0) steps[u] = 0;
        if (steps[u] >= SPAN) steps[u] = SPAN - 1;
      end
      $display("rates_pair: epoch S on sample %0d, messages from S%s+64j to S%s+64j", epoch_position,
               step_name(steps[0]), step_name(steps[USED - 1]));

      // one message a channel, in time with the samples
      for (int u = 0; u < USED; u++) begin
        automatic int sample = epoch_position + 64 * (u % BANK_CHANNELS) + 100 + steps[u] / 3;
        automatic int cycles = steps[u] % 3;
        automatic bit [95:0] message;
        do message = aid_rates(u, $urandom, 32'h2000_0000 + ($urandom & 32'h5FFF_FFFF));
        while (aid_term(message[63:32]) == aid_term(previous[u][63:32]) || message[31:0] == previous[u][31:0]);
        latest[u] = message;
        fork
          begin
            wait_samples_sent(sample + 1);
            wait_core(cycles);
            aid_queue.push_back(message);
          end
        join_none
      end

      // read both rates of every channel once the pass is over
      wait_samples_sent(pass_end(epoch_position));
      frames.delete();
      for (int u = 0; u < USED; u++) begin
        frames.push_back(queue_frame(0, context_addr(u, 0), $urandom));
        frames.push_back(queue_frame(0, context_addr(u, 3), $urandom));
      end
      frames_wait(frames);

      // new pair, previous pair or a mix, and the model told which
      for (int u = 0; u < USED; u++) begin
        int b = u / BANK_CHANNELS, j = u % BANK_CHANNELS;
        bit [31:0] car = frame_data(frames[2 * u]), code = frame_data(frames[2 * u + 1]);
        bit [31:0] base;
        freq[u] += 32'(e);
        base = car_if[b] + freq[u] + 32'(e);
        if (frame_status(frames[2 * u]) != 1 || frame_status(frames[2 * u + 1]) != 1) begin
          fail($sformatf("rates of channel %0d: status %0d and %0d", u, frame_status(frames[2 * u]),
                         frame_status(frames[2 * u + 1])));
        end else if (car == base + aid_term(latest[u][63:32]) && code == latest[u][31:0]) begin
          used_new.push_back(steps[u]);
          model.aid(latest[u], epoch_position + 65 + 64 * j);
        end else if (car == base + aid_term(previous[u][63:32]) && code == previous[u][31:0]) begin
          used_old.push_back(steps[u]);
          model.aid(latest[u], epoch_position + 129 + 64 * j);
        end else begin
          fail($sformatf("channel %0d, message at S%s+64j: car_rate %h, code_rate %h; new message gives %h, %h, previous %h, %h",
                         u, step_name(steps[u]), car, code, base + aid_term(latest[u][63:32]), latest[u][31:0],
                         base + aid_term(previous[u][63:32]), previous[u][31:0]));
          used_old.push_back(steps[u]);
          model.aid(latest[u], epoch_position + 65 + 64 * j);
        end
        previous[u] = latest[u];
      end
      used_new.sort();
      used_old.sort();
      if (used_new.size() > 0 && used_old.size() > 0)
        $display("  %0d updates from the new message, the last at S%s, %0d from the previous, the first at S%s (+64j)",
                 used_new.size(), step_name(used_new[$]), used_old.size(), step_name(used_old[0]));
      else
        $display("  %0d updates from the new message, %0d from the previous", used_new.size(), used_old.size());
      if (p == 0 && used_new.size() > 0 && used_old.size() > 0) turn = (used_new[$] + used_old[0] + 1) / 2;
      fresh += used_new.size();
      stale += used_old.size();
      epoch_position += EPOCH_SPACING;
      if (epoch_position < smp_sent + 10) epoch_position = smp_sent + 10;
    end
    wait_records(first_record + PERIODS);
    aid_to_model = 1;
    $display("  rates_pair: %0d updates took the new message, %0d the previous", fresh, stale);
  endtask

  // One process per test keeps each test in its own compiled unit. A run can
  // name several tests joined by '+', which then run one after the other
  // until one fails.
  typedef enum {
    NO_TEST, TEST_WORKLOAD, TEST_TRACKING, TEST_PCODE, TEST_WINDOWS, TEST_IRREGULAR, TEST_BACKPRESSURE,
    TEST_EARLY_EPOCH, TEST_STATE_LOAD, TEST_WINDOW_RATE, TEST_WINDOW_LOOPS,
    TEST_RESET_CORE, TEST_RESET_SMP, TEST_RESET_RING, TEST_RESET_ALL, TEST_BIST, TEST_RING, TEST_HOLDS,
    TEST_OVERFLOW, TEST_CLOSED_SET, TEST_PAUSE, TEST_MOMENTS, TEST_HELD_WRITES, TEST_RATES_PAIR
  } test_t;
  test_t test_plan [$];
  string plan_names [$];
  test_t test_now = NO_TEST;
  int tests_done = 0;

  function automatic test_t test_of(string name);
    case (name)
      "workload": return TEST_WORKLOAD;
      "tracking": return TEST_TRACKING;
      "pcode": return TEST_PCODE;
      "windows": return TEST_WINDOWS;
      "irregular": return TEST_IRREGULAR;
      "backpressure": return TEST_BACKPRESSURE;
      "early_epoch": return TEST_EARLY_EPOCH;
      "state_load": return TEST_STATE_LOAD;
      "window_rate": return TEST_WINDOW_RATE;
      "window_loops": return TEST_WINDOW_LOOPS;
      "reset_core": return TEST_RESET_CORE;
      "reset_smp": return TEST_RESET_SMP;
      "reset_ring": return TEST_RESET_RING;
      "reset_all": return TEST_RESET_ALL;
      "bist": return TEST_BIST;
      "ring": return TEST_RING;
      "holds": return TEST_HOLDS;
      "overflow": return TEST_OVERFLOW;
      "closed_set": return TEST_CLOSED_SET;
      "pause": return TEST_PAUSE;
      "moments": return TEST_MOMENTS;
      "held_writes": return TEST_HELD_WRITES;
      "rates_pair": return TEST_RATES_PAIR;
      default: return NO_TEST;
    endcase
  endfunction

  initial begin
    wait (test_now == TEST_WORKLOAD);
    if (errors == 0) test_workload();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_TRACKING);
    if (errors == 0) test_tracking();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_PCODE);
    if (errors == 0) test_pcode();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_WINDOWS);
    if (errors == 0) test_windows();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_IRREGULAR);
    if (errors == 0) test_irregular();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_BACKPRESSURE);
    if (errors == 0) test_backpressure();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_EARLY_EPOCH);
    if (errors == 0) test_early_epoch();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_STATE_LOAD);
    if (errors == 0) test_state_load();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_WINDOW_RATE);
    if (errors == 0) test_window_rate();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_WINDOW_LOOPS);
    if (errors == 0) test_window_loops();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_CORE);
    if (errors == 0) test_reset_core();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_SMP);
    if (errors == 0) test_reset_smp();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_RING);
    if (errors == 0) test_reset_ring();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RESET_ALL);
    if (errors == 0) test_reset_all();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_BIST);
    if (errors == 0) test_bist();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RING);
    if (errors == 0) test_ring();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_HOLDS);
    if (errors == 0) test_holds();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_OVERFLOW);
    if (errors == 0) test_overflow();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_CLOSED_SET);
    if (errors == 0) test_closed_set();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_PAUSE);
    if (errors == 0) test_pause();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_MOMENTS);
    if (errors == 0) test_moments();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_HELD_WRITES);
    if (errors == 0) test_held_writes();
    tests_done++;
  end

  initial begin
    wait (test_now == TEST_RATES_PAIR);
    if (errors == 0) test_rates_pair();
    tests_done++;
  end


  // Watchdog and verdict ------------------------------------------------

  int watchdog_us = 2000;

  initial begin
    string name = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        if (test_of(name) == NO_TEST) fail($sformatf("unknown test %s", name));
        test_plan.push_back(test_of(name));
        plan_names.push_back(name);
        name = "";
      end else begin
        name = {name, test_name[k]};
      end
    end
    drivers_on = test_name != "reset_all";
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    model = new();
    $display("test %s, %0d lanes, core period %0.3f ns", test_name, LANES, core_period);
    if (errors == 0) begin
      foreach (test_plan[k]) begin
        if (k > 0) $display("test %s", plan_names[k]);
        test_now = test_plan[k];
        wait (tests_done == k + 1);
      end
    end
    wait_core(200);
    $display("checked %0d record words in %0d records (%0d words not predictable), %0d ring frames",
             checked_words, records_checked, unknown_words, ring_frames);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("watchdog after %0d us in test %s", watchdog_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
