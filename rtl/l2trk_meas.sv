// Measurement formatter and output

module l2trk_meas
  import l2trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // epoch sample from the fan-out
  input  logic        epoch_strobe,
  input  logic [31:0] epoch_index,
  input  logic [7:0]  epoch_drops,
  input  logic [15:0] epoch_count,

  // header flag and record trigger
  input  logic        aid_reject,
  input  logic        complete,

  // snapshot read port
  output logic        snap_req,
  output logic [5:0]  snap_addr,
  input  logic        snap_grant,
  input  logic [63:0] snap_carrier,
  input  logic [63:0] snap_code,
  input  logic        snap_rvalid,

  // control
  input  logic        out_enable,
  input  logic        bist_stop,
  input  logic        pause,

  // measurement port
  output logic [63:0] meas_data,
  output logic        meas_valid,
  input  logic        meas_ready,

  output logic [15:0] rec_drops,

  // memory BIST
  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail,

  input  logic        scan_en
);

  localparam int RECORD_ENTRIES = 2 * (1 + 2 * CHANNELS);
  localparam int FIFO_ENTRIES = 256;
  localparam int PREFETCH_HALVES = 5;

  typedef enum logic [2:0] {
    FORMAT_IDLE,
    FORMAT_HEADER_LOW,
    FORMAT_HEADER_HIGH,
    FORMAT_READ,
    FORMAT_WAIT,
    FORMAT_WRITE
  } format_state_t;

  // epoch information
  logic [31:0]   record_index;
  logic [15:0]   record_count;
  logic          epoch_clk;
  logic [7:0]    drops_pending;
  logic [8:0]    drops_sum;
  logic [3:0]    records_pending;
  logic          reject_seen;
  logic          reject_pending;
  logic          complete_pending;

  // formatter
  format_state_t format_state;
  logic [5:0]    channel;
  logic [1:0]    half;
  logic          record_fits;
  logic          record_start;
  logic          record_drop;
  logic          header_write;
  logic          fifo_write;
  logic [31:0]   fifo_wdata;

  // output FIFO
  logic [8:0]    write_pointer;
  logic [8:0]    read_pointer;
  logic [8:0]    fifo_count;
  logic          fifo_read;
  logic [31:0]   fifo_rdata;
  logic          fifo_rvalid;

  // prefetch
  logic [1:0]    in_flight;
  logic          low_valid;
  logic [31:0]   low_half;
  logic          low_clk;
  logic [1:0]    queue_count;
  logic          queue_write;
  logic          queue_read;
  logic [1:0]    queue_clk;
  logic [63:0]   queue_data [2];
  logic [2:0]    committed;
  logic          push;
  logic          pop;
  logic          load;
  logic          available;

  // collar window for the checks
  logic          fifo_bist_sel;
  logic          fifo_bist_sel_last;

  // keep the epoch sample's index and count until its record
  l2trk_clkgate u_epoch_gate (
    .clk     (clk),
    .enable  (epoch_strobe),
    .scan_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    record_index <= epoch_index;
    record_count <= epoch_count;
  end

  // collect the header flags since the last header
  // A rejected message counts for the record of the next epoch sample, so
  // the flag is moved over at the epoch strobe. The flags clear only when the
  // header word is written, since a pause can hold the formatter before it.
  assign header_write = (format_state == FORMAT_HEADER_LOW) & ~pause;
  assign drops_sum = {1'b0, drops_pending} + {1'b0, epoch_drops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_pending <= '0;
      records_pending <= '0;
      reject_seen <= 1'b0;
      reject_pending <= 1'b0;
      rec_drops <= '0;
    end else begin
      if (header_write) begin
        drops_pending <= epoch_strobe ? epoch_drops : 8'd0;
      end else if (epoch_strobe) begin
        drops_pending <= drops_sum[8] ? 8'hFF : drops_sum[7:0];
      end

      if (epoch_strobe) begin
        reject_seen <= aid_reject;
      end else if (aid_reject) begin
        reject_seen <= 1'b1;
      end

      if (epoch_strobe) begin
        reject_pending <= reject_pending | reject_seen;
      end else if (header_write) begin
        reject_pending <= 1'b0;
      end

      if (header_write) begin
        records_pending <= '0;
      end else if (record_drop && records_pending != 4'hF) begin
        records_pending <= records_pending + 4'd1;
      end

      if (record_drop && rec_drops != 16'hFFFF) begin
        rec_drops <= rec_drops + 16'd1;
      end
    end
  end

  // start a record when every bank is complete, or drop it when it cannot fit
  // The room is judged on the count of the cycle before, which only the
  // prefetch lowers in the meantime, to keep the drop counters off the
  // pointer subtraction path.
  assign fifo_count = write_pointer - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_fits <= 1'b1;
    end else begin
      record_fits <= (fifo_count <= 9'(FIFO_ENTRIES - RECORD_ENTRIES));
    end
  end

  assign record_start = (format_state == FORMAT_IDLE) & complete_pending & ~bist_stop & ~pause;
  assign record_drop = record_start & ~record_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_pending <= 1'b0;
    end else if (complete) begin
      complete_pending <= 1'b1;
    end else if (record_start) begin
      complete_pending <= 1'b0;
    end
  end

  // walk the header, then carrier and code word of every channel
  // A pause holds the walk in any state that reads or writes, and lets a
  // granted read return its data, so the record goes on where it stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_state <= FORMAT_IDLE;
      channel <= '0;
      half <= '0;
    end else if (bist_stop) begin
      format_state <= FORMAT_IDLE;
    end else if (!pause || format_state == FORMAT_WAIT) begin
      case (format_state)
        FORMAT_IDLE: begin
          channel <= '0;
          if (record_start && record_fits) begin
            format_state <= FORMAT_HEADER_LOW;
          end
        end
        FORMAT_HEADER_LOW: begin
          format_state <= FORMAT_HEADER_HIGH;
        end
        FORMAT_HEADER_HIGH: begin
          format_state <= FORMAT_READ;
        end
        FORMAT_READ: begin
          if (snap_grant) begin
            format_state <= FORMAT_WAIT;
          end
        end
        FORMAT_WAIT: begin
          half <= '0;
          if (snap_rvalid) begin
            format_state <= FORMAT_WRITE;
          end
        end
        default: begin
          half <= half + 2'd1;
          if (half == 2'd3) begin
            channel <= channel + 6'd1;
            format_state <= (channel == 6'(CHANNELS - 1)) ? FORMAT_IDLE : FORMAT_READ;
          end
        end
      endcase
    end
  end

  assign snap_req = (format_state == FORMAT_READ) & ~bist_stop & ~pause;
  assign snap_addr = channel;

  always_comb begin
    case (format_state)
      FORMAT_HEADER_LOW: fifo_wdata = {record_index[15:0], drops_pending, records_pending, reject_pending, 3'b000};
      FORMAT_HEADER_HIGH: fifo_wdata = {record_count, record_index[31:16]};
      default: begin
        case (half)
          2'd0: fifo_wdata = snap_carrier[31:0];
          2'd1: fifo_wdata = snap_carrier[63:32];
          2'd2: fifo_wdata = snap_code[31:0];
          default: fifo_wdata = snap_code[63:32];
        endcase
      end
    endcase
  end

  assign fifo_write = ~bist_stop & ~pause & ((format_state == FORMAT_HEADER_LOW) | (format_state == FORMAT_HEADER_HIGH)
                                    | (format_state == FORMAT_WRITE));

  // prefetch into the output queue while the formatter does not write
  assign committed = 3'(in_flight) + 3'(low_valid) + {queue_count, 1'b0};
  assign fifo_read = ~fifo_write & ~bist_stop & ~pause & (fifo_count != 9'd0) & (committed < 3'(PREFETCH_HALVES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      in_flight <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      in_flight <= in_flight + 2'(fifo_read) - 2'(fifo_rvalid);
    end
  end

  l2trk_sram #(
    .WORDS (256),
    .WIDTH (32)
  ) u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req          (fifo_write | fifo_read),
    .write        (fifo_write),
    .addr         (fifo_write ? write_pointer[7:0] : read_pointer[7:0]),
    .wdata        (fifo_wdata),
    .wmask        ({32{1'b1}}),
    .rdata        (fifo_rdata),
    .rvalid       (fifo_rvalid),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // pair the halves, low half first
  assign push = fifo_rvalid & low_valid;

  l2trk_clkgate u_low_gate (
    .clk     (clk),
    .enable  (fifo_rvalid & ~low_valid),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= fifo_rdata;
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    l2trk_clkgate u_gate (
      .clk     (clk),
      .enable  (push && queue_write == 1'(entry)),
      .scan_en (scan_en),
      .gclk    (queue_clk[entry])
    );

    logic [63:0] word;

    always_ff @(posedge queue_clk[entry]) begin
      word <= {fifo_rdata, low_half};
    end

    assign queue_data[entry] = word;
  end

  // load the output whenever the port takes a word or holds none
  assign load = meas_ready | ~meas_valid;
  assign available = (queue_count != 2'd0) & out_enable;
  assign pop = load & available & ~bist_stop & ~pause;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
      meas_valid <= 1'b0;
    end else begin
      if (fifo_rvalid) begin
        low_valid <= ~low_valid;
      end
      if (push) begin
        queue_write <= ~queue_write;
      end
      if (pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
      // keep a word that has not moved until the port takes it, and load
      // none after it, until the core reset
      if (bist_stop) begin
        meas_valid <= meas_valid & ~meas_ready;
      end else if (load) begin
        meas_valid <= available & ~pause;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      meas_data <= queue_data[queue_read];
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

  // follow the collar's window, in which it blocks the functional port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_bist_sel <= 1'b0;
      fifo_bist_sel_last <= 1'b0;
    end else begin
      fifo_bist_sel <= bist_en;
      fifo_bist_sel_last <= fifo_bist_sel;
    end
  end

  // check that the queue never overflows, and that a pause loses no access
  always_ff @(posedge clk) begin
    if (checks_on && push) begin
      assert (queue_count != 2'd2 || pop) else $error("output queue overflow");
    end
    if (checks_on && !bist_stop && (bist_en || fifo_bist_sel || fifo_bist_sel_last)) begin
      assert (!fifo_write && !fifo_read) else $error("output FIFO access while its collar blocks it");
    end
    if (checks_on && pause && !bist_stop) begin
      assert (!pop && !snap_req && !fifo_write && !fifo_read) else $error("formatter or output active during a pause");
    end
  end

endmodule
