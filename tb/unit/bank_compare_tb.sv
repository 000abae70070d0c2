// Bank memory test compare

module bank_compare_tb;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam int WORDS = 8;

  logic        clk;
  logic        rst_n;
  logic        bist_en;
  logic [1:0]  bist_op;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_pattern;
  logic        bist_clear;
  logic [2:0]  bist_fail;
  logic [31:0] cfg_rdata;
  logic        cfg_rvalid;
  logic [63:0] obs_data;
  logic        obs_valid;
  logic [7:0]  scan_out;

  real period_ns = 6.45;
  int  errors = 0;
  int  checks = 0;

  l2trk_bank dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .smp_data     (8'd0),
    .smp_valid    (1'b0),
    .smp_epoch    (1'b0),
    .aid_data     (96'd0),
    .aid_valid    (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_write    (1'b0),
    .cfg_read     (1'b0),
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

  // one memory test operation on every word
  task automatic sweep(input logic [1:0] op, input logic [1:0] pattern);
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      bist_op = op;
      bist_addr = 8'(word);
      bist_pattern = pattern;
    end
    @(negedge clk);
    bist_op = OP_NONE;
    repeat (8) @(negedge clk);
  endtask

  task automatic expect_fail(input logic [2:0] expected, input string step);
    checks++;
    if (bist_fail !== expected) begin
      $display("FAIL %s: fail bits %b, expected %b", step, bist_fail, expected);
      errors++;
    end
  endtask

  task automatic clear_fail();
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (4) @(negedge clk);
    expect_fail(3'b000, "clear");
  endtask

  initial begin
    // start high so that the reset has a falling edge in every simulator
    rst_n = 1'b1;
    bist_en = 1'b0;
    bist_op = OP_NONE;
    bist_addr = 8'd0;
    bist_pattern = 2'd0;
    bist_clear = 1'b0;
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

    // take the memories once the units have drained and the collars are ready
    $display("bank_compare_tb: memory test on %0d words of each SRAM", WORDS);
    bist_en = 1'b1;
    repeat (40) @(negedge clk);
    expect_fail(3'b000, "start");

    // Each background is read back as written, which must pass, and then as
    // its complement, which every collar must flag.
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [1:0] complement;
      complement = 2'(pattern ^ 1);
      $display("bank_compare_tb: background %0d against %0d", pattern, complement);
      sweep(OP_WRITE, 2'(pattern));
      sweep(OP_READ, 2'(pattern));
      expect_fail(3'b000, $sformatf("background %0d read as written", pattern));
      sweep(OP_READ, complement);
      expect_fail(3'b111, $sformatf("background %0d read as %0d", pattern, complement));
      clear_fail();
    end

    // a write alone compares nothing
    sweep(OP_WRITE, 2'd1);
    expect_fail(3'b000, "writes without reads");
    bist_en = 1'b0;
    repeat (4) @(negedge clk);

    $display("bank_compare_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $error("bank_compare_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("bank_compare_tb: watchdog");
    $finish;
  end

endmodule
