// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_NS = 6.45;
  localparam real SMP_NS = 20.0;
  localparam real RING_NS = 50.0;
  localparam int CYCLES = 400;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b1;
  logic released = 1'b0;

  logic aid_ready;
  logic meas_valid;
  logic [63:0] meas_data;
  logic [7:0] ring_tx_data;
  logic ring_tx_sof;
  logic [39:0] scan_out;

  real reset_ns;
  int unknown;
  int samples;

  l2trk dut (
    .clk_core(clk_core), .clk_smp(clk_smp), .clk_ring(clk_ring),
    .rst_core_n(rst_n), .rst_smp_n(rst_n), .rst_ring_n(rst_n),
    .smp_i(4'd0), .smp_q(4'd0), .smp_valid(1'b0),
    .aid_data(96'd0), .aid_valid(1'b0), .aid_ready(aid_ready),
    .epoch(1'b0),
    .meas_data(meas_data), .meas_valid(meas_valid), .meas_ready(1'b1),
    .ring_rx_data(8'd0), .ring_rx_sof(1'b0), .ring_tx_data(ring_tx_data), .ring_tx_sof(ring_tx_sof),
    .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(40'd0), .scan_out(scan_out)
  );

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always #(SMP_NS / 2) clk_smp = ~clk_smp;
  always #(RING_NS / 2) clk_ring = ~clk_ring;

  // check the control outputs on both clock edges once the resets are released
  task automatic check(string clock);
    if (!released) return;
    samples++;
    if ($isunknown({aid_ready, meas_valid, ring_tx_sof, ring_tx_data, scan_out})) begin
      unknown++;
      if (unknown <= 10)
        $display("reset_x: unknown output at %0.2f ns (%s): aid_ready %b meas_valid %b ring_tx_sof %b ring_tx_data %b scan_out %b",
                 $realtime, clock, aid_ready, meas_valid, ring_tx_sof, ring_tx_data, scan_out);
    end
  endtask

  always @(clk_core) check("clk_core");
  always @(clk_ring) check("clk_ring");

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 200.0;
    unknown = 0;
    samples = 0;

    // assert all resets together from an unknown state
    #(2 * RING_NS);
    $display("reset_x: before reset, aid_ready %b meas_valid %b ring_tx_sof %b ring_tx_data %b",
             aid_ready, meas_valid, ring_tx_sof, ring_tx_data);
    $display("reset_x: resets low for %0.1f ns at %0.2f ns", reset_ns, $realtime);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    released = 1'b1;
    $display("reset_x: resets released at %0.2f ns", $realtime);

    // idle for a few hundred core cycles
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 100 == 0) $display("reset_x: %0d core cycles after release, %0d unknown samples", cycle, unknown);
    end

    if (unknown != 0) $error("reset_x: %0d of %0d samples with an unknown control output", unknown, samples);
    else $display("reset_x: %0d samples, every control output known", samples);
    $finish;
  end

endmodule
