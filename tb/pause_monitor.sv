// Pause cycles monitor

`timescale 1ns / 1ps

module pause_monitor
  import l2trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic aid_valid,
  input  logic aid_ready,
  input  logic meas_valid,
  input  logic meas_ready
);

  // A pause is a pulse of bist_en at all four bank ports at once. Its cycle
  // 0 lies three cycles before the pulse begins at the ports, and its last
  // stopped cycle three cycles after the pulse ends. The names below reach
  // into the top that this module is bound into, and the pause lengths come
  // from the bench's ring writes.

  logic [BANKS-1:0] bank_en;
  logic [BANKS-1:0] bank_op;
  logic             fifo_read;

  assign bank_en = {u_bank3.bist_en, u_bank2.bist_en, u_bank1.bist_en, u_bank0.bist_en};
  assign bank_op = {|u_bank3.bist_op, |u_bank2.bist_op, |u_bank1.bist_op, |u_bank0.bist_op};
  assign fifo_read = u_fanout.fifo_pop;

  int cycle = 0;
  int pauses = 0;
  int cut = 0;
  int faults = 0;
  bit march = 0;
  bit in_pause = 0;
  int rise = -1;
  int stop_until = -1;
  int last_read = -100;
  int last_move = -100;
  int last_load = -100;
  bit valid_q = 0;
  bit moved_q = 0;
  bit stopped_q = 0;
  int length;
  int index;
  string lengths = "";

  function automatic void fault(string msg);
    faults++;
    $error("pause_monitor: cycle %0d: %s", cycle, msg);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march = 0;
      in_pause = 0;
      valid_q = 0;
      moved_q = 0;
      stopped_q = 0;
    end else begin
      cycle++;

      // reads, aiding moves and output loads seen in this cycle
      if (fifo_read === 1'b1) last_read = cycle;
      if (aid_valid === 1'b1 && aid_ready === 1'b1) last_move = cycle;
      if (meas_valid === 1'b1 && (!valid_q || moved_q)) begin
        last_load = cycle - 1;
        if (stopped_q) fault("output word loaded during a pause");
      end
      moved_q = meas_valid === 1'b1 && meas_ready === 1'b1;
      valid_q = meas_valid === 1'b1;

      // a march raises one level at a time and sends operations
      if (|bank_op || (|bank_en && !(&bank_en))) march = 1;

      if (!march && !in_pause && &bank_en) begin
        in_pause = 1;
        rise = cycle;
        if (last_read >= rise - 3) fault($sformatf("sample read %0d cycles before bist_en rose at the banks", rise - last_read));
        if (last_move >= rise - 3) fault($sformatf("aiding message taken %0d cycles before bist_en rose at the banks", rise - last_move));
        if (last_load >= rise - 3) fault($sformatf("output word loaded %0d cycles before bist_en rose at the banks", rise - last_load));
      end else if (in_pause && !(|bank_en)) begin
        length = cycle - rise;
        index = pauses;
        in_pause = 0;
        stop_until = cycle + 2;
        pauses++;
        lengths = {lengths, $sformatf(" %0d", length)};
        if (index >= l2trk_tb.pause_written.size()) begin
          fault($sformatf("pause of %0d cycles at the banks without a BIST_PAUSE write", length));
        end else if (index inside {l2trk_tb.pause_cuts}) begin
          cut++;
          if (length > l2trk_tb.pause_written[index])
            fault($sformatf("pause ended by BIST_START lasted %0d cycles, %0d written", length, l2trk_tb.pause_written[index]));
        end else if (length != l2trk_tb.pause_written[index]) begin
          fault($sformatf("bist_en high for %0d cycles at the banks, BIST_PAUSE written with %0d", length,
                          l2trk_tb.pause_written[index]));
        end
      end else if (in_pause && !(&bank_en) && !march) begin
        fault($sformatf("bist_en %b at the banks during a pause", bank_en));
      end

      // nothing read, taken or loaded from cycle 0 to N + 5
      stopped_q = in_pause || cycle <= stop_until;
      if (stopped_q) begin
        if (fifo_read === 1'b1) fault("sample read from the FIFO during a pause");
        if (aid_valid === 1'b1 && aid_ready === 1'b1) fault("aiding message taken during a pause");
      end
    end
  end

  final begin
    $display("pause_monitor: %0d pauses (%0d ended by BIST_START), %0d faults, bist_en cycles at the banks%s", pauses, cut,
             faults, lengths);
  end

endmodule

bind l2trk pause_monitor u_pause_monitor (
  .clk        (clk_core),
  .rst_n      (rst_core_n),
  .aid_valid  (aid_valid),
  .aid_ready  (aid_ready),
  .meas_valid (meas_valid),
  .meas_ready (meas_ready)
);
