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
endmodule
