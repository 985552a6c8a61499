// Snapshot store: capture writers and the four snapshot memories with their read paths.
module snapshot_store
  import fc_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [3:0]          pair_valid,
  input  logic [4*PAIR_W-1:0] pair,
  output logic [3:0]          pop,
  input  logic                capture_start,        // update start: arm every band
  input  logic                capture_timeout_hit,  // elapsed reached CAPTURE_TIMEOUT
  output logic [3:0]          captured,             // level until the next start
  output logic [3:0]          skipped,              // level until the next start
  output logic [3:0]          skip_event,           // pulse when a band becomes skipped
  output logic [3:0]          align_event,          // pulse for a pair with unequal frame bits
  input  logic [1:0]          corr_band,
  input  logic                x_read,
  input  logic [7:0]          x_index,              // word x_index
  input  logic                y_read,
  input  logic [7:0]          y_index,              // word 256 + y_index
  output logic [31:0]         x_word,               // in cycle c + 3 for a read in cycle c
  output logic [31:0]         y_word,               // in cycle c + 3 for a read in cycle c
  input  logic [1:0]          fft_band,
  input  logic                fft_read,
  input  logic [7:0]          fft_index,            // word 256 + fft_index
  output logic [31:0]         fft_word              // in cycle c + 3 for a read in cycle c
);

  // CAPTURE WRITERS
  logic [3:0]  write;
  logic [8:0]  write_addr [BANDS];
  logic [23:0] write_data [BANDS];

  for (genvar band = 0; band < BANDS; band++) begin : g_writer
    capture_writer u_capture_writer (
      .clk_core            (clk_core),
      .rst_n               (rst_n),
      .capture_start       (capture_start),
      .capture_timeout_hit (capture_timeout_hit),
      .pair_valid          (pair_valid[band]),
      .pair                (pair[PAIR_W*band +: PAIR_W]),
      .pop                 (pop[band]),
      .write               (write[band]),
      .write_addr          (write_addr[band]),
      .write_data          (write_data[band]),
      .captured            (captured[band]),
      .skipped             (skipped[band]),
      .skip_event          (skip_event[band]),
      .align_event         (align_event[band])
    );
  end

  // PORT SELECTION
  // Port 0 carries the capture writes, which end before the correlator reads x.
  // Port 1 is shared by the correlator's y reads and the FFT, which the schedule
  // keeps on different bands.
  logic [3:0]  port0_enable;
  logic [8:0]  port0_addr [BANDS];
  logic [31:0] port0_wdata [BANDS];
  logic [3:0]  port1_enable;
  logic [8:0]  port1_addr [BANDS];
  logic [31:0] port0_rdata [BANDS];
  logic [31:0] port1_rdata [BANDS];

  always_comb begin
    for (int band = 0; band < BANDS; band++) begin
      port0_enable[band] = write[band] | (x_read & (corr_band == 2'(band)));
      port0_addr[band] = write[band] ? write_addr[band] : {1'b0, x_index};
      port0_wdata[band] = {8'b0, write_data[band]};

      port1_enable[band] = (y_read & (corr_band == 2'(band))) | (fft_read & (fft_band == 2'(band)));
      port1_addr[band] = (fft_read & (fft_band == 2'(band))) ? {1'b1, fft_index} : {1'b1, y_index};
    end
  end

  // SNAPSHOT MEMORIES
  sram_512x32 u_snapshot0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .en0       (port0_enable[0]),
    .we0       (write[0]),
    .addr0     (port0_addr[0]),
    .wdata0    (port0_wdata[0]),
    .rdata0    (port0_rdata[0]),
    .en1       (port1_enable[0]),
    .addr1     (port1_addr[0]),
    .rdata1    (port1_rdata[0])
  );

  sram_512x32 u_snapshot1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .en0       (port0_enable[1]),
    .we0       (write[1]),
    .addr0     (port0_addr[1]),
    .wdata0    (port0_wdata[1]),
    .rdata0    (port0_rdata[1]),
    .en1       (port1_enable[1]),
    .addr1     (port1_addr[1]),
    .rdata1    (port1_rdata[1])
  );

  sram_512x32 u_snapshot2 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .en0       (port0_enable[2]),
    .we0       (write[2]),
    .addr0     (port0_addr[2]),
    .wdata0    (port0_wdata[2]),
    .rdata0    (port0_rdata[2]),
    .en1       (port1_enable[2]),
    .addr1     (port1_addr[2]),
    .rdata1    (port1_rdata[2])
  );

  sram_512x32 u_snapshot3 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .en0       (port0_enable[3]),
    .we0       (write[3]),
    .addr0     (port0_addr[3]),
    .wdata0    (port0_wdata[3]),
    .rdata0    (port0_rdata[3]),
    .en1       (port1_enable[3]),
    .addr1     (port1_addr[3]),
    .rdata1    (port1_rdata[3])
  );

  // BAND MUX REGISTERS
  always_ff @(posedge clk_core) begin
    x_word <= port0_rdata[corr_band];
    y_word <= port1_rdata[corr_band];
    fft_word <= port1_rdata[fft_band];
  end

  // ASSERTIONS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (!rst_n) !(y_read && fft_read && (corr_band == fft_band)))
    else $error("snapshot %0d: correlator and FFT read port 1 in the same cycle", corr_band);
  // verilator lint_on SYNCASYNCNET

endmodule
