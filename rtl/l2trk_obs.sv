// Observable collection

module l2trk_obs
  import l2trk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // observable words from the banks
  input  logic [BANKS-1:0][63:0] obs_data,
  input  logic [BANKS-1:0]       obs_valid,

  // every bank has returned the epoch's words
  output logic                   complete,

  // snapshot read port
  input  logic                   snap_req,
  input  logic [5:0]             snap_addr,
  output logic                   snap_grant,
  output logic [63:0]            snap_carrier,
  output logic [63:0]            snap_code,
  output logic                   snap_rvalid,

  // memory BIST, and a pause of tracking
  input  logic                   pause,
  input  logic                   bist_en,
  input  logic [1:0]             bist_op,
  input  logic [7:0]             bist_addr,
  input  logic [1:0]             bist_pattern,
  input  logic                   bist_clear,
  output logic                   carrier_fail,
  output logic                   code_fail,

  input  logic                   scan_en
);

  localparam int WORDS_PER_BANK = 2 * BANK_CHANNELS;

  // one waiting word per bank
  logic [BANKS-1:0][63:0] held_data;
  logic [BANKS-1:0]       held_full;
  logic [BANKS-1:0]       held_code;
  logic [BANKS-1:0]       held_last;
  logic [BANKS-1:0][5:0]  held_addr;
  logic [BANKS-1:0][4:0]  word_count;
  logic [BANKS-1:0]       held_clk;
  logic [BANKS-1:0]       bank_done;

  // writes into the snapshots
  logic [BANKS-1:0]       carrier_pick;
  logic [BANKS-1:0]       code_pick;
  logic [BANKS-1:0]       written;
  logic                   carrier_write;
  logic                   code_write;
  logic [5:0]             carrier_addr;
  logic [5:0]             code_addr;
  logic [63:0]            carrier_wdata;
  logic [63:0]            code_wdata;
  logic [BANKS-1:0]       done_next;
  logic                   code_rvalid;

  // collar window
  logic                   bist_sel;
  logic                   bist_sel_last;
  logic                   blocked;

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

  // take each bank's word beside its own clock gate
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    l2trk_clkgate u_gate (
      .clk     (clk),
      .enable  (obs_valid[bank]),
      .scan_en (scan_en),
      .gclk    (held_clk[bank])
    );

    logic [63:0] data;
    logic        code;
    logic        last;
    logic [5:0]  addr;

    always_ff @(posedge held_clk[bank]) begin
      data <= obs_data[bank];
      code <= word_count[bank][0];
      last <= (word_count[bank] == 5'(WORDS_PER_BANK - 1));
      addr <= 6'(bank * BANK_CHANNELS) + 6'(word_count[bank][4:1]);
    end

    assign held_data[bank] = data;
    assign held_code[bank] = code;
    assign held_last[bank] = last;
    assign held_addr[bank] = addr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_full[bank] <= 1'b0;
        word_count[bank] <= '0;
      end else begin
        if (obs_valid[bank]) begin
          held_full[bank] <= 1'b1;
        end else if (written[bank]) begin
          held_full[bank] <= 1'b0;
        end
        if (obs_valid[bank]) begin
          word_count[bank] <= (word_count[bank] == 5'(WORDS_PER_BANK - 1)) ? 5'd0 : word_count[bank] + 5'd1;
        end
      end
    end

    // check that a word is written before the bank's next one
    always_ff @(posedge clk) begin
      if (checks_on && obs_valid[bank] && held_full[bank]) begin
        assert (written[bank]) else $error("observable word overwritten before it was written");
      end
    end
  end

  // follow the collars' window, in which they block the functional port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_sel_last <= 1'b0;
    end else begin
      bist_sel <= bist_en;
      bist_sel_last <= bist_sel;
    end
  end

  // Hold the words in a pause while the collars block the snapshots, so that
  // a word still on its way from a stopped bank is written afterwards. The
  // march destroys the snapshots, so it needs no such hold.
  assign blocked = pause & (bist_en | bist_sel | bist_sel_last);

  // write one carrier word and one code word a cycle, lowest bank first
  always_comb begin
    carrier_pick = '0;
    code_pick = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (held_full[bank] && !held_code[bank]) begin
        carrier_pick = '0;
        carrier_pick[bank] = 1'b1;
      end
      if (held_full[bank] && held_code[bank]) begin
        code_pick = '0;
        code_pick[bank] = 1'b1;
      end
    end
    if (blocked) begin
      carrier_pick = '0;
      code_pick = '0;
    end
  end

  always_comb begin
    carrier_addr = '0;
    code_addr = '0;
    carrier_wdata = '0;
    code_wdata = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      carrier_addr = carrier_addr | (held_addr[bank] & {6{carrier_pick[bank]}});
      code_addr = code_addr | (held_addr[bank] & {6{code_pick[bank]}});
      carrier_wdata = carrier_wdata | (held_data[bank] & {64{carrier_pick[bank]}});
      code_wdata = code_wdata | (held_data[bank] & {64{code_pick[bank]}});
    end
  end

  assign carrier_write = |carrier_pick;
  assign code_write = |code_pick;
  assign written = carrier_pick | code_pick;

  // read for the formatter when neither snapshot is written
  assign snap_grant = snap_req & ~carrier_write & ~code_write;

  l2trk_sram #(
    .WORDS (64),
    .WIDTH (64)
  ) u_carrier (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (carrier_write | snap_grant),
    .write        (carrier_write),
    .addr         (carrier_write ? carrier_addr : snap_addr),
    .wdata        (carrier_wdata),
    .wmask        ({64{1'b1}}),
    .rdata        (snap_carrier),
    .rvalid       (snap_rvalid),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (carrier_fail)
  );

  l2trk_sram #(
    .WORDS (64),
    .WIDTH (64)
  ) u_code (
    .clk          (clk),
    .rst_n        (rst_n),
    .req          (code_write | snap_grant),
    .write        (code_write),
    .addr         (code_write ? code_addr : snap_addr),
    .wdata        (code_wdata),
    .wmask        ({64{1'b1}}),
    .rdata        (snap_code),
    .rvalid       (code_rvalid),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (code_fail)
  );

  // mark each bank complete once its last word is written
  assign done_next = bank_done | (written & held_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_done <= '0;
      complete <= 1'b0;
    end else begin
      complete <= &done_next;
      bank_done <= (&done_next) ? '0 : done_next;
    end
  end

  // check that both snapshots answer together, and that a pause loses no access
  always_ff @(posedge clk) begin
    if (checks_on && snap_rvalid) begin
      assert (code_rvalid) else $error("snapshot reads out of step");
    end
    if (checks_on && blocked) begin
      assert (!(carrier_write || code_write || snap_req)) else $error("snapshot access while its collar blocks it");
    end
  end

endmodule
