// Dual-clock FIFO with Gray pointers and storage flops in the write domain.
module async_fifo #(
  parameter int WIDTH = 50,
  parameter int ADDR_W = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,            // ignored while full
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,             // ignored while empty
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data         // head entry while read_valid
);

  localparam int DEPTH = 2 ** ADDR_W;

  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE POINTER
  logic [ADDR_W:0] write_binary;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_binary_next;
  logic [ADDR_W:0] read_gray_sync;
  logic            full;
  logic            push;

  assign full = write_gray == {~read_gray_sync[ADDR_W -: 2], read_gray_sync[ADDR_W-2:0]};
  assign push = write & ~full;
  assign write_binary_next = write_binary + (ADDR_W+1)'(push);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // STORAGE
  always_ff @(posedge write_clk) begin
    if (push)
      storage[write_binary[ADDR_W-1:0]] <= write_data;
  end

  // READ POINTER
  logic [ADDR_W:0] read_binary;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_binary_next;
  logic [ADDR_W:0] write_gray_sync;
  logic            pop;

  assign read_valid = read_gray != write_gray_sync;
  assign pop = read & read_valid;
  assign read_binary_next = read_binary + (ADDR_W+1)'(pop);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // The head entry is stable here because the read pointer only moves onto
  // entries that the synchronized write pointer has already passed.
  assign read_data = storage[read_binary[ADDR_W-1:0]];

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_sync
    sync_bit u_write_gray_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );

    sync_bit u_read_gray_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // ASSERTIONS
  function automatic logic [ADDR_W:0] gray_to_binary(input logic [ADDR_W:0] gray);
    for (int i = ADDR_W - 1; i >= 0; i--)
      gray[i] ^= gray[i + 1];
    return gray;
  endfunction

  function automatic logic gray_step(input logic [ADDR_W:0] previous, input logic [ADDR_W:0] current);
    logic [ADDR_W:0] step;
    step = gray_to_binary(current) - gray_to_binary(previous);
    return $onehot0(previous ^ current) && step <= 1;
  endfunction

  // Each check samples only its own clock, so that coinciding edges can't race it.
  // The other side's pointer is taken from the second synchronizer flops, which
  // hold what the first flop took one cycle earlier.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge write_clk) disable iff (!write_rst_n)
    gray_step($past(write_gray), write_gray))
    else $error("write pointer went from %h to %h, not one Gray step", $past(write_gray), write_gray);

  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    gray_step($past(read_gray), read_gray))
    else $error("read pointer went from %h to %h, not one Gray step", $past(read_gray), read_gray);

  assert property (@(posedge write_clk) disable iff (!write_rst_n)
    push |-> (ADDR_W+1)'(write_binary - gray_to_binary(read_gray_sync)) < DEPTH)
    else $error("write into entry %0d, which the reader has not taken", write_binary[ADDR_W-1:0]);

  assert property (@(posedge read_clk) disable iff (!read_rst_n)
    pop |-> (ADDR_W+1)'(gray_to_binary(write_gray_sync) - read_binary) inside {[1:DEPTH]})
    else $error("entry %0d read before its write pointer passed both synchronizer flops", read_binary[ADDR_W-1:0]);
  // verilator lint_on SYNCASYNCNET

endmodule
