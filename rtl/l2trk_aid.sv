// Aiding input and dispatch

module l2trk_aid
  import l2trk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // aiding port
  input  logic [95:0]      aid_data,
  input  logic             aid_valid,
  output logic             aid_ready,

  // dispatch to the bank taps, local channel in [95:90]
  output logic [95:0]      bank_data,
  output logic [BANKS-1:0] bank_valid,

  // rejected messages
  output logic             reject,
  output logic [15:0]      reject_count,

  // tracking held for BIST, now and in the next cycle
  input  logic             hold,
  input  logic             hold_next,

  input  logic             scan_en
);

  localparam int BANK_SPACING = 8;

  // input stage
  logic [95:0]            in_data;
  logic                   in_valid;
  logic                   ready_last;
  logic                   in_held;
  logic                   in_full;
  logic                   in_clk;

  // decode of the input stage
  logic [5:0]             in_channel;
  logic                   in_reject;
  logic [1:0]             in_bank;
  logic [5:0]             in_local;

  // head stage
  logic [95:0]            head_data;
  logic                   head_full;
  logic                   head_reject;
  logic [1:0]             head_bank;
  logic                   head_leave;
  logic                   head_clk;
  logic                   move;

  // next state of the head, for the registered ready
  logic                   head_full_next;
  logic                   head_reject_next;
  logic [1:0]             head_bank_next;
  logic                   head_leave_next;

  logic [BANKS-1:0][2:0]  spacing;
  logic [BANKS-1:0][2:0]  spacing_next;

  // take the port into the input stage while ready
  l2trk_clkgate u_in_gate (
    .clk     (clk),
    .enable  (aid_ready),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= aid_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      in_valid <= aid_valid;
      ready_last <= aid_ready;
    end
  end

  assign in_full = in_held | (in_valid & ready_last);

  // find bank and local channel
  assign in_channel = in_data[95:90];
  assign in_reject = (in_channel >= 6'(CHANNELS)) | in_data[89];

  always_comb begin
    in_bank = 2'd0;
    in_local = in_channel;
    for (int bank = BANKS - 1; bank > 0; bank--) begin
      if (in_bank == 2'd0 && in_channel >= 6'(bank * BANK_CHANNELS)) begin
        in_bank = 2'(bank);
        in_local = in_channel - 6'(bank * BANK_CHANNELS);
      end
    end
  end

  // dispatch the head, or drop it when rejected, while tracking is not held
  assign head_leave = head_full & (head_reject | (spacing[head_bank] == 3'd0)) & ~hold;
  assign move = in_full & (~head_full | head_leave);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_valid[bank] = head_leave & ~head_reject & (head_bank == 2'(bank));
    end
  end

  assign bank_data = head_data;
  assign reject = head_leave & head_reject;

  // space the messages to one bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_valid[bank]) begin
        spacing_next[bank] = 3'(BANK_SPACING - 1);
      end else if (spacing[bank] != 3'd0) begin
        spacing_next[bank] = spacing[bank] - 3'd1;
      end else begin
        spacing_next[bank] = 3'd0;
      end
    end
  end

  // load the head behind its own clock gate
  l2trk_clkgate u_head_gate (
    .clk     (clk),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= {in_local, in_data[89:0]};
    head_reject <= in_reject;
    head_bank <= in_bank;
  end

  // raise ready only when the input stage can empty in the next cycle
  assign head_full_next = move | (head_full & ~head_leave);
  assign head_reject_next = move ? in_reject : head_reject;
  assign head_bank_next = move ? in_bank : head_bank;
  assign head_leave_next = head_full_next & (head_reject_next | (spacing_next[head_bank_next] == 3'd0)) & ~hold_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      in_held <= 1'b0;
      aid_ready <= 1'b0;
      spacing <= '0;
    end else begin
      head_full <= head_full_next;
      in_held <= in_full & ~move;
      aid_ready <= (~head_full_next | head_leave_next) & ~hold_next;
      spacing <= spacing_next;
    end
  end

  // count rejected messages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_count <= '0;
    end else if (reject && reject_count != 16'hFFFF) begin
      reject_count <= reject_count + 16'd1;
    end
  end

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

  // check that no message is overwritten or sent to two banks
  always_ff @(posedge clk) begin
    if (checks_on && in_full && aid_ready) begin
      assert (move) else $error("aiding input stage overwritten");
    end
    if (checks_on && |bank_valid) begin
      assert ($onehot(bank_valid)) else $error("aiding dispatched to more than one bank");
    end
    if (checks_on && hold) begin
      assert (!aid_ready && bank_valid == '0) else $error("aiding taken or dispatched while tracking is held");
    end
  end

endmodule
