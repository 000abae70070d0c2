// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam real PERIOD_NS = 50.0;

  logic clk = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  int length [CHAINS];
  int longest;
  int phase;
  int cycles;
  int errors [CHAINS];
  int first_error [CHAINS];
  int one_seen [CHAINS];
  int zero_seen [CHAINS];
  int failed;
  logic [1:0] history [CHAINS];

  l2trk dut (
    .clk_core(clk), .clk_smp(clk), .clk_ring(clk),
    .rst_core_n(1'b1), .rst_smp_n(1'b1), .rst_ring_n(1'b1),
    .smp_i(4'd0), .smp_q(4'd0), .smp_valid(1'b0),
    .aid_data(96'd0), .aid_valid(1'b0), .aid_ready(),
    .epoch(1'b0),
    .meas_data(), .meas_valid(), .meas_ready(1'b0),
    .ring_rx_data(8'd0), .ring_rx_sof(1'b0), .ring_tx_data(), .ring_tx_sof(),
    .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // The stream has three phases of equal length: alternating bits, a walking
  // one and a walking zero. The single bit of a chain comes four cycles after
  // that of the chain before, so that crossed chains are told apart.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < phase) return logic'((cycle + chain) % 2);
    if (cycle < 2 * phase) return cycle == phase + 8 + 4 * chain;
    return cycle != 2 * phase + 8 + 4 * chain;
  endfunction

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    string file;
    int handle;
    int chain;
    int value;

    // read the expected lengths
    if (!$value$plusargs("lengths=%s", file)) $fatal(1, "scan_shift: no +lengths=FILE");
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "scan_shift: cannot open %s", file);
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if ($fscanf(handle, "%d %d", chain, value) != 2 || chain != n)
        $fatal(1, "scan_shift: %s has no length for chain %0d", file, n);
      length[n] = value;
      if (value > longest) longest = value;
    end
    $fclose(handle);

    phase = longest + 16 + 4 * CHAINS;
    cycles = 3 * phase + longest + 8;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles at %0.0f ns", CHAINS, longest, cycles, PERIOD_NS);
    foreach (errors[n]) begin
      errors[n] = 0;
      first_error[n] = -1;
      one_seen[n] = -1;
      zero_seen[n] = -1;
      history[n] = 2'bxx;
    end

    // shift, with inputs changed and outputs sampled late in the low phase
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS * 0.75);
      for (int n = 0; n < CHAINS; n++) begin
        automatic int sent = cycle - length[n];
        if (sent >= 0 && sent < 3 * phase) begin
          if (scan_out[n] !== pattern(n, sent)) begin
            if (errors[n] == 0) first_error[n] = cycle;
            errors[n]++;
          end
        end
        // time the single bits for the report, after a run of two other bits
        if (cycle >= phase && one_seen[n] < 0 && scan_out[n] === 1'b1 && history[n] == 2'b00) one_seen[n] = cycle;
        if (cycle >= 2 * phase && zero_seen[n] < 0 && scan_out[n] === 1'b0 && history[n] == 2'b11) zero_seen[n] = cycle;
        history[n] = {history[n][0], scan_out[n]};
        scan_in[n] = pattern(n, cycle);
      end
      if (cycle % 500 == 0) begin
        automatic int unknown = 0;
        for (int n = 0; n < CHAINS; n++) unknown += $isunknown(scan_out[n]);
        $display("scan_shift: cycle %0d of %0d, %0.1f us, %0d scan outputs unknown", cycle, cycles, $realtime / 1000.0, unknown);
      end
      @(posedge clk);
    end

    // report every chain
    failed = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (errors[n] != 0) begin
        failed++;
        $display("scan_shift: chain %0d FAIL, %0d mismatches from cycle %0d, expected %0d flops, walking one seen after %0d cycles, walking zero after %0d",
                 n, errors[n], first_error[n], length[n],
                 one_seen[n] < 0 ? -1 : one_seen[n] - (phase + 8 + 4 * n),
                 zero_seen[n] < 0 ? -1 : zero_seen[n] - (2 * phase + 8 + 4 * n));
      end else begin
        $display("scan_shift: chain %0d ok, %0d flops", n, length[n]);
      end
    end
    if (failed != 0) $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan_shift: all %0d chains shift with their lengths", CHAINS);
    $finish;
  end

endmodule
