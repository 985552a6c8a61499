// Reset synchronizer: asynchronous assertion, synchronous release, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan drives the flops' resets straight from the pin.
  assign rst_n_out = test_mode ? rst_n : held;

endmodule
