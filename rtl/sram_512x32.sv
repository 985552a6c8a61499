// Snapshot memory: one OpenRAM 512x32 macro with a read register per port.
module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,      // in cycle c + 2 for en0/en1 in cycle c
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1       // in cycle c + 2 for en0/en1 in cycle c
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_q;
  logic        read1_q;

  // Test mode holds both ports deselected so that scan never disturbs the array.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0 | test_mode),
    .web0   (~we0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~en1 | test_mode),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    read0_q <= en0 & ~we0;
    read1_q <= en1;
  end

  always_ff @(posedge clk) begin
    if (read0_q)
      rdata0 <= dout0;
    if (read1_q)
      rdata1 <= dout1;
  end

endmodule
