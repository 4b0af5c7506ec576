// Gray-coded register FIFO between two clock domains.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter bit SHARED_EXCHANGE = 1'b0,     // both sides take their exchange from outside
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic             write_clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             write_reset_n,
  input  logic [2:0]       write_exchange = '0,   // side of a shared reset exchange
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             write_block,     // write block of the write domain
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             read_reset_n,
  input  logic [2:0]       read_exchange = '0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             read_block,      // write block of the read domain
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // RESET EXCHANGE
  // Each side is reset only by its own domain and learns of the other side's
  // reset through synchronizers, so no register of one clock is cleared
  // asynchronously from the other. A side in reset keeps its pointer until
  // the other side has stopped and acknowledged, then clears it. Either side
  // therefore sees the other's pointer jump only while it is stopped itself.
  // A side's write block freezes its pointer and drops its ready or valid,
  // because that side's reset follows the block.
  logic write_side_reset_n;
  logic write_clear;
  logic write_running;
  logic read_side_reset_n;
  logic read_clear;
  logic read_running;

  if (SHARED_EXCHANGE) begin : shared
    assign {write_side_reset_n, write_clear, write_running} = write_exchange;
    assign {read_side_reset_n, read_clear, read_running}    = read_exchange;
  end else begin : own
    reset_exchange exchange (
      .first_clock    (write_clock),
      .first_reset_n  (write_reset_n),
      .first_block    (write_block),
      .first_side     ({write_side_reset_n, write_clear, write_running}),
      .second_clock   (read_clock),
      .second_reset_n (read_reset_n),
      .second_block   (read_block),
      .second_side    ({read_side_reset_n, read_clear, read_running})
    );
  end

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // WRITE SIDE
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic                    full;
  logic                    write_accept;

  assign write_ready       = write_running && !write_block && !full;
  assign write_accept      = write_valid && write_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(1);
  assign write_gray_next   = write_accept ? write_binary_next ^ (write_binary_next >> 1) : write_gray;

  // The pointer has no asynchronous reset, because the read side may still
  // be looking at it when the write domain is reset.
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_gray <= write_gray_next;
      if (write_accept)
        write_binary <= write_binary_next;
    end
  end

  // The full flag is registered, so that the storage enables follow a
  // register. It is taken against the read pointer of the cycle before, which
  // can hold it one write cycle longer than needed and never too short.
  always_ff @(posedge write_clock or negedge write_side_reset_n) begin
    if (!write_side_reset_n)
      full <= 1'b0;
    else
      full <= write_gray_next == {~read_gray_at_write[POINTER_BITS-1 -: 2],
                                  read_gray_at_write[POINTER_BITS-3:0]};
  end

  always_ff @(posedge write_clock) begin
    if (write_accept)
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
  end

  // READ SIDE
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_at_read;

  assign read_valid       = read_running && !read_block && read_gray != write_gray_at_read;
  assign read_data        = storage[read_binary[ADDRESS_BITS-1:0]];
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_valid && read_ready) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER CROSSINGS
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    synchronizer write_to_read (
      .clock    (read_clock),
      .reset_n  (read_side_reset_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_at_read[i])
    );

    synchronizer read_to_write (
      .clock    (write_clock),
      .reset_n  (write_side_reset_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_at_write[i])
    );
  end

endmodule
