// Bank reset release testbench

module bank_reset_tb;
  import l2trk_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N = BANK_CHANNELS;
  localparam int LANE_CHANNEL = 4;
  localparam logic [31:0] CODE_RATE_RESET = 32'h68C154CA;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic [7:0]  smp_data;
  logic        smp_valid;
  logic        smp_epoch;
  logic [95:0] aid_data;
  logic        aid_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_write;
  logic        cfg_read;
  logic [31:0] cfg_rdata;
  logic        cfg_rvalid;
  logic [63:0] obs_data;
  logic        obs_valid;
  logic        bist_en;
  logic [2:0]  bist_fail;
  logic [7:0]  scan_out;

  int errors;
  int checks;

  l2trk_bank dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_epoch    (smp_epoch),
    .aid_data     (aid_data),
    .aid_valid    (aid_valid),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_write    (cfg_write),
    .cfg_read     (cfg_read),
    .cfg_rdata    (cfg_rdata),
    .cfg_rvalid   (cfg_rvalid),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .bist_en      (bist_en),
    .bist_op      (2'd0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .bist_clear   (1'b0),
    .bist_fail    (bist_fail),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // core clock at the period that the sign-off gives
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.45;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  function automatic logic [11:0] ctx_addr(input int chan, input int word);
    return 12'((chan << 4) | word);
  endfunction

  function automatic logic [11:0] state_addr(input int chan, input int word, input int half);
    return 12'h200 | 12'(((4 * chan + word) << 1) | half);
  endfunction

  function automatic logic [95:0] rates_message(input int chan, input logic [31:0] car, input logic [31:0] code);
    return {6'(chan), 2'd0, 24'd0, car, code};
  endfunction

  // count the answers, so that a lost or stray one shows
  int answers;
  always @(posedge clk) begin
    if (cfg_rvalid) answers <= answers + 1;
  end

  // outputs stay low while the reset is asserted
  always @(negedge clk) begin
    if (!rst_n && (cfg_rvalid !== 1'b0 || obs_valid !== 1'b0 || bist_fail !== 3'd0)) begin
      fail("bank output active during reset");
    end
  end

  task automatic idle_ports();
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    smp_data = 8'd0;
    aid_valid = 1'b0;
    aid_data = '0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bist_en = 1'b0;
  endtask

  // Assert the reset between edges and release it after a falling edge. The
  // top releases its synchronized reset just after a rising edge, so the
  // first rising edge after the release is the top's first cycle out of
  // reset, and the bank's first cycle is the one after it.
  task automatic reset_bank();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // drive one strobe for the edge ahead, starting at a falling edge
  task automatic drive_request(input bit write, input logic [11:0] addr, input logic [31:0] data);
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_write = write;
    cfg_read = !write;
  endtask

  task automatic end_strobes();
    @(negedge clk);
    smp_valid = 1'b0;
    aid_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_read = 1'b0;
  endtask

  // wait for an answer counted from the request's edge
  task automatic await_answer(input int earlier, input string what, output logic [31:0] data);
    int waited;
    waited = 0;
    while (answers == earlier && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (answers == earlier) fail($sformatf("%s not answered", what));
    else if (answers != earlier + 1) fail($sformatf("%s answered %0d times", what, answers - earlier));
    else if (waited > 24) fail($sformatf("%s answered after %0d cycles", what, waited));
    data = cfg_rdata;
  endtask

  // register access after the bank is out of reset, one at a time
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] result);
    int earlier;
    @(negedge clk);
    earlier = answers;
    drive_request(write, addr, data);
    end_strobes();
    await_answer(earlier, $sformatf("register %03h", addr), result);
  endtask

  task automatic cfg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] result;
    cfg_access(1'b1, addr, data, result);
    if (result !== 32'd0) fail($sformatf("write to %03h answered with %08h", addr, result));
  endtask

  task automatic cfg_rd(input logic [11:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_value(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_rd(addr, value);
    checks++;
    if (value !== expected) fail($sformatf("%s: register %03h is %08h, expected %08h", what, addr, value, expected));
  endtask

  // register request in the bank's first cycle out of reset
  task automatic first_cycle_request(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                     output logic [31:0] result);
    int earlier;
    string kind;
    kind = write ? "write" : "read";
    reset_bank();
    earlier = answers;
    @(posedge clk);
    @(negedge clk);
    drive_request(write, addr, data);
    end_strobes();
    await_answer(earlier, $sformatf("first-cycle %s of %03h", kind, addr), result);
  endtask

  // a few samples and register accesses at once, cut by a reset
  bit sampling;
  int samples_sent;

  initial begin
    sampling = 1'b0;
    samples_sent = 0;
    forever begin
      @(negedge clk);
      if (sampling) begin
        smp_valid = 1'b1;
        smp_data = 8'($urandom);
        samples_sent++;
        @(negedge clk);
        smp_valid = 1'b0;
        repeat (1 + $urandom % 3) @(negedge clk);
      end
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] old_aid;
    int earlier;
    errors = 0;
    checks = 0;
    answers = 0;
    test_mode = 1'b0;
    idle_ports();
    // start high so that the reset has a falling edge in every simulator
    rst_n = 1'b1;
    reset_bank();
    repeat (4) @(negedge clk);

    // register write and read of a bank register and a lane context word
    $display("bank_reset_tb: register write in the first cycle");
    first_cycle_request(1'b1, 12'h600, 32'h0000_3250, value);
    checks++;
    if (value !== 32'd0) fail($sformatf("first-cycle write answered with %08h", value));
    expect_value(12'h600, 32'h0000_3250, "LOOP_CTRL after a first-cycle write");
    first_cycle_request(1'b1, ctx_addr(LANE_CHANNEL, 3), 32'h6A00_0001, value);
    expect_value(ctx_addr(LANE_CHANNEL, 3), 32'h6A00_0001, "code_rate after a first-cycle write");

    $display("bank_reset_tb: register read in the first cycle");
    cfg_wr(12'h600, 32'h0000_0000);
    first_cycle_request(1'b0, 12'h600, 32'd0, value);
    checks++;
    if (value !== 32'h1) fail($sformatf("first-cycle read of LOOP_CTRL %08h, expected the reset value 1", value));
    cfg_wr(ctx_addr(LANE_CHANNEL, 3), 32'h6B00_0002);
    first_cycle_request(1'b0, ctx_addr(LANE_CHANNEL, 3), 32'd0, value);
    checks++;
    if (value !== CODE_RATE_RESET) fail($sformatf("first-cycle read of code_rate %08h", value));

    // a sample and an aiding message in the first cycle
    $display("bank_reset_tb: sample and aiding in the first cycle");
    cfg_wr(state_addr(2, 0, 0), 32'h0BAD_0000);
    reset_bank();
    @(posedge clk);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data = 8'h35;
    aid_valid = 1'b1;
    aid_data = rates_message(2, 32'h1357_9BDF, 32'h68C1_0002);
    end_strobes();
    repeat (12) @(negedge clk);
    expect_value(12'h604, 32'd1, "samples received after a first-cycle sample");
    expect_value(state_addr(2, 0, 0), 32'h1357_9BDF, "AID_CAR after first-cycle aiding");
    expect_value(state_addr(2, 1, 0), 32'h68C1_0002, "AID_CODE after first-cycle aiding");

    // The strobes below break the rule that the bank's port assertion
    // checks, on purpose, so the assertions are off for that one edge.
    $display("bank_reset_tb: strobes in the top's first cycle, while the bank is held");
    old_aid = 32'h2468_ACE0;
    cfg_wr(12'h600, 32'h0000_0000);
    cfg_wr(state_addr(5, 0, 0), old_aid);
    reset_bank();
    earlier = answers;
    $assertoff;
    smp_valid = 1'b1;
    smp_data = 8'h53;
    aid_valid = 1'b1;
    aid_data = rates_message(5, ~old_aid, 32'h68C1_0005);
    drive_request(1'b1, 12'h600, 32'h0000_4560);
    end_strobes();
    $asserton;
    repeat (30) @(negedge clk);
    checks++;
    if (answers != earlier) fail("write while the bank was held in reset was answered");
    expect_value(12'h600, 32'h1, "LOOP_CTRL after a write while held in reset");
    expect_value(12'h604, 32'd0, "samples received after a sample while held in reset");
    expect_value(state_addr(5, 0, 0), old_aid, "AID_CAR after aiding while held in reset");

    // With test mode high the stage is bypassed, so the top's first cycle is the bank's too.
    $display("bank_reset_tb: test mode takes the reset as it arrives");
    test_mode = 1'b1;
    reset_bank();
    earlier = answers;
    drive_request(1'b1, 12'h600, 32'h0000_7890);
    end_strobes();
    await_answer(earlier, "write in the top's first cycle in test mode", value);
    test_mode = 1'b0;
    expect_value(12'h600, 32'h0000_7890, "LOOP_CTRL after a test mode write");

    // reset in the middle of samples and a register read
    $display("bank_reset_tb: reset in the middle of traffic");
    cfg_wr(12'h600, 32'h0000_0000);
    sampling = 1'b1;
    repeat (40) @(negedge clk);
    drive_request(1'b0, 12'h604, 32'd0);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    earlier = answers;
    end_strobes();
    repeat (5) @(negedge clk);
    sampling = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    smp_valid = 1'b1;
    drive_request(1'b0, 12'h600, 32'd0);
    end_strobes();
    await_answer(earlier, "first-cycle read after a reset in traffic", value);
    checks++;
    if (value !== 32'h1) fail($sformatf("LOOP_CTRL %08h after a reset in traffic", value));
    repeat (12) @(negedge clk);
    expect_value(12'h604, 32'd1, "samples received after a reset in traffic");

    $display("bank_reset_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $error("bank_reset_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("bank_reset_tb: watchdog");
    $finish;
  end

endmodule
