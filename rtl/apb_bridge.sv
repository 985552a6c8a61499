// APB3 slave in pclk with a four-phase request and acknowledge into the core.
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        req_valid,        // core: one-cycle pulse per request
  output logic        req_write,        // pclk registers without reset, stable while requested
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,       // core: one-cycle pulse, answers req_valid
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  // APB RESET
  logic apb_rst_n;

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // CORE STATE IN PCLK
  logic request;            // level to the core
  logic acknowledge;        // level from the core
  logic core_alive;
  logic acknowledge_apb;
  logic core_alive_apb;

  // Both read 1 until the core levels have passed through them after presetn,
  // so that no transfer starts or fails on a value older than the reset.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_alive_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_alive),
    .q     (core_alive_apb)
  );

  // TRANSFER CONTROL
  logic open;               // a transfer is on the bus and not yet answered
  logic launch;
  logic finish;
  logic refuse;

  assign open = psel & ~pready;
  assign launch = open & ~request & ~acknowledge_apb & core_alive_apb;
  assign finish = request & acknowledge_apb;
  assign refuse = open & penable & ~core_alive_apb & ~finish;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (finish || refuse)
      request <= 1'b0;
  end

  // REQUEST PAYLOAD
  // No reset, so that a request cut by presetn stays stable while the core can still see it.
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_write <= pwrite;
      req_addr <= paddr;
      req_wdata <= pwdata;
    end
  end

  // APB OUTPUTS
  logic [31:0] response_data;
  logic        response_error;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= finish | refuse;
      pslverr <= finish ? response_error : refuse;
      prdata <= (finish && !req_write) ? response_data : '0;
    end
  end

  // REQUEST IN THE CORE
  logic request_core;
  logic core_ready;         // request seen low since the core reset
  logic busy;

  // Reads 1 until it has sampled the request after core_rst_n, so that
  // core_ready waits for a real low level.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign req_valid = request_core & core_ready & ~busy & ~acknowledge;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      core_ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      if (!request_core)
        core_ready <= 1'b1;
      if (req_valid)
        busy <= 1'b1;
      else if (resp_valid)
        busy <= 1'b0;
      if (resp_valid)
        acknowledge <= 1'b1;
      else if (!request_core)
        acknowledge <= 1'b0;
    end
  end

  // RESPONSE REGISTERS
  // No reset, so that an acknowledge raised before rst_n still returns its read data.
  always_ff @(posedge clk_core) begin
    if (resp_valid) begin
      response_data <= resp_rdata;
      response_error <= resp_error;
    end
  end

  // ASSERTIONS
  // Each check samples only the clock of its own registers, so that coinciding
  // pclk and clk_core edges can't race it.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge pclk) disable iff (!apb_rst_n)
    $past(request) |-> $stable({req_write, req_addr, req_wdata}))
    else $error("request payload changed while the request was raised (address %h)", req_addr);

  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    $past(acknowledge) |-> $stable({response_data, response_error}))
    else $error("response changed while the acknowledge was raised");
  // verilator lint_on SYNCASYNCNET

endmodule
