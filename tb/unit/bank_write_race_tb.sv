// Bank testbench for context writes that meet a proc

module bank_write_race_tb;
  import l2trk_pkg::*;

  localparam int N = BANK_CHANNELS;

  logic        clk;
  logic        rst_n;
  logic [7:0]  smp_data;
  logic        smp_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_read;
  logic [31:0] cfg_rdata;
  logic        cfg_rvalid;
  logic [63:0] obs_data;
  logic        obs_valid;
  logic [2:0]  bist_fail;
  logic [7:0]  scan_out;

  int errors;
  int checks;

  l2trk_bank dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_epoch    (1'b0),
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
    .bist_en      (1'b0),
    .bist_op      (2'd0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int cycle;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // A sample every third cycle keeps a proc in every cycle, so each write
  // phase below meets a proc of one fixed slot.
  bit sampling = 1'b0;

  always @(negedge clk) begin
    smp_valid <= sampling && (cycle % 3 == 0);
    smp_data <= 8'($urandom);
  end

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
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
    @(negedge clk);
  endtask

  task automatic cfg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge clk);
    cfg_access(1'b1, addr, data, unused);
  endtask

  function automatic logic [11:0] ctx_addr(input int chan, input int word);
    return 12'((chan << 4) | word);
  endfunction

  // write in a chosen cycle phase of the sample stream, then read back
  task automatic race(input int chan, input int word, input int phase);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] want;
    logic [31:0] unused;
    data = $urandom;
    want = (word == 2) ? {16'd0, data[15:0]} : data;
    @(negedge clk);
    while (cycle % 3 != phase) @(negedge clk);
    cfg_access(1'b1, ctx_addr(chan, word), data, unused);
    repeat (6) @(negedge clk);
    cfg_access(1'b0, ctx_addr(chan, word), 32'd0, value);
    checks++;
    if (value !== want) begin
      fail($sformatf("channel %0d word %0d written %08h in phase %0d, read %08h", chan, word, want, phase, value));
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    sampling = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    // start high so that the reset has a falling edge in every simulator
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    // pulse the reset once more, because a two-state simulation starts the
    // bank's reset stage at 0, so that the first pulse makes no edge at the units
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Stop the loop and the NCOs, so a proc writes back the values it read
    // and only a lost register write changes a field.
    $display("bank_write_race_tb: loop off, zero rates in %0d channels", N);
    cfg_wr(12'h600, 32'h0);
    for (int j = 0; j < N; j++) begin
      cfg_wr(ctx_addr(j, 0), 32'd0);
      cfg_wr(ctx_addr(j, 3), 32'd0);
    end

    $display("bank_write_race_tb: phase, cycles and code phase written in every phase of the samples");
    sampling = 1'b1;
    repeat (12) @(negedge clk);
    for (int j = 0; j < N; j++) begin
      for (int phase = 0; phase < 3; phase++) begin
        race(j, 1, phase);
        race(j, 2, phase);
        race(j, 4, phase);
      end
    end
    sampling = 1'b0;

    $display("bank_write_race_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $error("bank_write_race_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $error("bank_write_race_tb: watchdog");
    $finish;
  end

endmodule
