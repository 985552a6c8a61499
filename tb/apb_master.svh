  // APB MASTER
  // Inputs change 1 ns after a rising pclk edge; pready, prdata and pslverr
  // are sampled at the falling edge, half a cycle after the slave's flops.
  localparam int APB_WAIT_LIMIT = 10;           // interface section APB transfers
  localparam int APB_HANG_LIMIT = 400;

  realtime apb_idle_since = -1.0;               // end of the last transfer, for back-to-back starts
  realtime apb_launch_time = 0.0;               // pclk edge that took the last setup phase
  realtime reset_edge_time = -1.0e9;            // last assertion or release of either reset
  int      apb_reads = 0;
  realtime apb_read_time = 0.0;
  int      apb_waits_max = 0;
  int      apb_transfers = 0;
  int      apb_back_to_back = 0;

  // ATTEN writes are announced to the gain monitor for their own strobe.
  bit         atten_write_open [BANDS];
  logic [5:0] atten_write_value [BANDS];
  int         atten_write_strobes [BANDS];

  // One process drives the bus, so that the transfer code exists once; every
  // caller hands its transfer over and waits for the result.
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int          requests_posted = 0;
  int          requests_served = 0;
  logic [31:0] result_data;
  bit          result_error;
  bit          result_aborted;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    request_write = write;
    request_address = address;
    request_data = data;
    requests_posted++;
    wait (requests_served == requests_posted);
    read_data = result_data;
    error = result_error;
    aborted = result_aborted;
  endtask

  task automatic apb_server();
    forever begin
      wait (requests_served != requests_posted);
      apb_serve(request_write, request_address, request_data, result_data, result_error, result_aborted);
      requests_served++;
    end
  endtask

  task automatic apb_serve(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int      waits;
    int      atten_band;
    realtime started;

    waits = 0;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    atten_band = -1;
    if (write && {address[11:4], 4'h0} == ADDR_ATTEN0)
      atten_band = int'(address[3:2]);

    apb_transfers++;
    if ($realtime != apb_idle_since) begin
      @(posedge pclk);
      #1;
    end else
      apb_back_to_back++;
    started = $realtime;
    if (!presetn) begin
      aborted = 1'b1;
      apb_idle_since = -1.0;
      return;
    end
    if (atten_band >= 0) begin
      atten_write_open[atten_band] = 1'b1;
      atten_write_value[atten_band] = data[5:0];
      atten_write_strobes[atten_band] = 0;
    end

    // setup and access phases
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'hDEAD_0000 | 32'(address);
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      apb_launch_time = $realtime;
      #1;
      penable = 1'b1;
      forever begin
        @(negedge pclk or negedge presetn);
        if (!presetn || pready)
          break;
        waits++;
        if (waits > APB_HANG_LIMIT) begin
          report_error($sformatf("APB %s %s: no pready after %0d cycles", pick(write, "write", "read"),
                                 register_name(address), waits));
          break;
        end
      end
    end

    if (!presetn || waits > APB_HANG_LIMIT) begin
      // The master is reset together with the slave and drops the transfer.
      aborted = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
      apb_idle_since = -1.0;
      if (atten_band >= 0)
        atten_write_open[atten_band] = 1'b0;
      return;
    end

    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    apb_idle_since = $realtime;

    if (waits > apb_waits_max && started - reset_edge_time > 40 * PCLK_PERIOD)
      apb_waits_max = waits;
    if (waits > APB_WAIT_LIMIT && started - reset_edge_time > 40 * PCLK_PERIOD)
      report_error($sformatf("APB %s %s: pready after %0d wait cycles, limit %0d", pick(write, "write", "read"),
                             register_name(address), waits, APB_WAIT_LIMIT));
    if (!write) begin
      apb_reads++;
      apb_read_time += $realtime - started;
    end

    // An ATTEN write that is accepted gives exactly one strobe before its pready.
    if (atten_band >= 0) begin
      if (rst_n && $realtime - reset_edge_time > 40 * PCLK_PERIOD) begin
        if (!error && atten_write_strobes[atten_band] != 1)
          report_error($sformatf("ATTEN%0d write of %0d: %0d strobes before pready, expected 1",
                                 atten_band, data[5:0], atten_write_strobes[atten_band]));
        if (error && atten_write_strobes[atten_band] != 0)
          report_error($sformatf("ATTEN%0d write with pslverr gave %0d strobes", atten_band,
                                 atten_write_strobes[atten_band]));
      end
      atten_write_open[atten_band] = 1'b0;
    end
  endtask

  // REGISTER ACCESS
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, value, error, aborted);
    if (aborted)
      error = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    bit          aborted;
    apb_transfer(1'b1, address, value, unused, error, aborted);
    if (aborted)
      error = 1'b1;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error)
      report_error($sformatf("read of %s completed with pslverr", register_name(address)));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    bit error;
    apb_write(address, value, error);
    if (error)
      report_error($sformatf("write of 0x%08h to %s completed with pslverr", value, register_name(address)));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string where);
    logic [31:0] value;
    bit          error;
    apb_read(address, value, error);
    if (error)
      report_error($sformatf("%s: read of %s completed with pslverr", where, register_name(address)));
    else if (value !== expected)
      report_error($sformatf("%s: %s is 0x%08h, expected 0x%08h", where, register_name(address), value, expected));
  endtask

  task automatic expect_pslverr(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input string where);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    apb_transfer(write, address, data, value, error, aborted);
    if (!error || aborted)
      report_error($sformatf("%s: %s of %s completed without pslverr", where, pick(write, "write", "read"),
                             register_name(address)));
  endtask

  // BUS CHECKER
  bit apb_reset_seen = 1'b0;
  int pclk_edges_in_reset = 0;

  always @(negedge pclk) begin
    if (!presetn && pclk_edges_in_reset < 3)
      pclk_edges_in_reset++;
    if (!presetn && pclk_edges_in_reset >= 3) begin
      apb_reset_seen = 1'b1;
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0)
        report_error($sformatf("presetn low: pready %b pslverr %b prdata 0x%08h, all must be 0",
                               pready, pslverr, prdata));
    end else if (apb_reset_seen) begin
      if ($isunknown(pready) || $isunknown(pslverr))
        report_error("pready or pslverr unknown after reset");
      if (pslverr && !pready)
        report_error("pslverr without pready");
      if (prdata !== '0 && !(pready && !pwrite))
        report_error($sformatf("prdata 0x%08h outside a read's ready cycle", prdata));
    end
  end

  always @(negedge rst_n or posedge rst_n or negedge presetn or posedge presetn)
    reset_edge_time = $realtime;
