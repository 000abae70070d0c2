// Bank memory test

module bank_bist_tb;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam int WORDS = 256;
  localparam int HOLD_CYCLES = 4;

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
  int  cycles = 0;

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

  always @(posedge clk) cycles <= cycles + 1;

  task automatic fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // fail bit of the SRAM that the fault names, none without a fault, X for no SRAM
  function automatic logic [2:0] expected_fails();
    string place;
    if (!$test$plusargs("sram_fault=")) return 3'b000;
    if (!$value$plusargs("sram_fault_at=%s", place)) place = "";
    if (contains(place, "u_ring")) return 3'b001;
    if (contains(place, "u_table")) return 3'b010;
    if (contains(place, "u_state")) return 3'b100;
    return 3'bxxx;
  endfunction

  // one operation a cycle on the broadcast, as the top's controller sends it
  task automatic operate(input logic [1:0] op, input int word, input bit ones);
    @(negedge clk);
    bist_op = op;
    bist_addr = 8'(word);
    bist_pattern = {1'b0, ones};
  endtask

  // one March C- element over every word
  task automatic element(input bit down, input bit read_first, input bit read_ones, input bit write,
                         input bit write_ones);
    for (int step = 0; step < WORDS; step++) begin
      int word = down ? WORDS - 1 - step : step;
      if (read_first) operate(OP_READ, word, read_ones);
      if (write) operate(OP_WRITE, word, write_ones);
    end
  endtask

  initial begin
    logic [2:0] expected;
    int start;
    rst_n = 1'b1;
    bist_en = 1'b0;
    bist_op = OP_NONE;
    bist_addr = 8'd0;
    bist_pattern = 2'd0;
    bist_clear = 1'b0;
    expected = expected_fails();
    if ($isunknown(expected)) fail("+sram_fault_at names no SRAM of the bank");
    #1;
    rst_n = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (bist_fail !== 3'b000) fail($sformatf("fail bits %b after reset", bist_fail));

    // clear, then raise the enable 40 cycles ahead of the first operation, as the controller does
    $display("bank_bist: March C- over %0d words, expecting fail bits %b", WORDS, expected);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_en = 1'b1;
    start = cycles;
    repeat (40) @(negedge clk);

    // w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up
    element(0, 0, 0, 1, 0);
    element(0, 1, 0, 1, 1);
    element(0, 1, 1, 1, 0);
    element(1, 1, 0, 1, 1);
    element(1, 1, 1, 1, 0);
    element(0, 1, 0, 0, 0);
    operate(OP_NONE, 0, 0);
    repeat (HOLD_CYCLES) @(negedge clk);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);
    $display("bank_bist: %0d cycles, fail bits %b", cycles - start, bist_fail);
    if (bist_fail !== expected) fail($sformatf("fail bits %b, expected %b", bist_fail, expected));

    // the bits are sticky until cleared
    repeat (20) @(negedge clk);
    if (bist_fail !== expected) fail($sformatf("fail bits %b after 20 idle cycles", bist_fail));
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail !== 3'b000) fail($sformatf("fail bits %b after the clear", bist_fail));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #1ms;
    $display("watchdog after 1 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
