// Window close to integrator monitor

`timescale 1ns / 1ps

module window_close_monitor
  import l2trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n
);

  // A window is timed from the cycle in which its lane's stage 0 closes it
  // (close_0, in the slot of the closing sample) to the cycle in which the
  // integrator group of its channel and period adds the products
  // (u_integ.add, the group register loads on the edge that ends that cycle).
  // The names below reach into the bank that this module is bound into.

  logic                  proc_valid;
  logic [LANES-1:0]      close;
  logic [LANES-1:0][1:0] slot;
  logic [LANES-1:0]      period;
  logic [2*BANK_CHANNELS-1:0] add;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign close[lane] = g_lane[lane].u_lane.close_0;
    assign slot[lane] = g_lane[lane].u_lane.proc_slot;
    assign period[lane] = g_lane[lane].u_lane.proc_period;
  end

  assign proc_valid = g_lane[0].u_lane.proc_valid;
  assign add = u_integ.add;

  int cycle = 0;
  int windows = 0;
  int worst = -1;
  int worst_chan = -1;
  int worst_cycle = -1;
  int strays = 0;
  int crossed = 0;
  int flushed = 0;
  int bursts = 0;
  int sample_closes = 0;
  int histogram [int];
  int close_cycle [BANK_CHANNELS][$];
  bit close_period [BANK_CHANNELS][$];

  // time every window, and drop those that a reset takes out of the pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int chan = 0; chan < BANK_CHANNELS; chan++) begin
        flushed += close_cycle[chan].size();
        close_cycle[chan].delete();
        close_period[chan].delete();
      end
    end else begin
      cycle++;

      // note every close with its channel and period
      for (int lane = 0; lane < LANES; lane++) begin
        if (close[lane]) begin
          close_cycle[SLOTS * lane + int'(slot[lane])].push_back(cycle);
          close_period[SLOTS * lane + int'(slot[lane])].push_back(period[lane]);
        end
      end

      // count the samples on which every channel of the bank closes
      if (proc_valid) begin
        if (slot[0] == 2'd0) sample_closes = 0;
        sample_closes += $countones(close);
        if (slot[0] == 2'(SLOTS - 1) && sample_closes == BANK_CHANNELS) bursts++;
      end

      // match every add with the oldest close of its channel
      for (int group = 0; group < 2 * BANK_CHANNELS; group++) begin
        if (add[group]) begin
          int chan;
          int latency;
          chan = group / 2;
          if (close_cycle[chan].size() == 0) begin
            strays++;
          end else begin
            latency = cycle - close_cycle[chan].pop_front();
            if (close_period[chan].pop_front() != bit'(group % 2)) crossed++;
            windows++;
            if (histogram.exists(latency)) histogram[latency]++;
            else histogram[latency] = 1;
            if (latency > worst) begin
              worst = latency;
              worst_chan = chan;
              worst_cycle = cycle;
            end
          end
        end
      end
    end
  end

  // report the bank's figures, with the windows still in flight at the end
  final begin
    string spread;
    int pending;
    int oldest;
    spread = "";
    pending = 0;
    oldest = -1;
    foreach (close_cycle[chan]) begin
      foreach (close_cycle[chan][k]) begin
        pending++;
        if (cycle - close_cycle[chan][k] > oldest) oldest = cycle - close_cycle[chan][k];
      end
    end
    foreach (histogram[latency]) spread = {spread, $sformatf(" %0d:%0d", latency, histogram[latency])};
    $display("window_close: bank %m windows %0d worst %0d channel %0d cycle %0d bursts %0d strays %0d crossed %0d pending %0d oldest %0d flushed %0d latencies%s",
             windows, worst, worst_chan, worst_cycle, bursts, strays, crossed, pending, oldest, flushed, spread);
  end

endmodule

bind l2trk_bank window_close_monitor u_window_close (
  .clk   (clk_core),
  .rst_n (rst_core_n)
);
