// Gray-coded register FIFO between two clock domains.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_block,     // write block of the write domain
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_block,      // write block of the read domain
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // RESET EXCHANGE
  // Each side is reset only by its own domain and learns of the other side's
  // reset through synchronizers, so no register of one clock is cleared
  // asynchronously from the other. A side in reset raises its hold flag and
  // keeps its pointer until the other side has stopped and acknowledged,
  // then clears the pointer. Either side therefore sees the other's pointer
  // jump only while it is stopped itself, and each side restarts one cycle
  // after the other's flags have dropped, once the new pointers have crossed.
  // A side's write block freezes its flags and pointer and drops its ready
  // or valid, because that side's reset follows the block and the exchange
  // must restart from the state that the reset finds.
  logic write_side_reset_n;
  logic write_hold;
  logic write_seen;                   // read side's hold taken
  logic write_cleared;
  logic write_clear;
  logic write_running;
  logic read_hold_at_write;
  logic read_seen_at_write;

  logic read_side_reset_n;
  logic read_hold;
  logic read_seen;                    // write side's hold taken
  logic read_cleared;
  logic read_clear;
  logic read_running;
  logic write_hold_at_read;
  logic write_seen_at_read;

  synchronizer write_reset_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (1'b1),
    .data_out (write_side_reset_n)
  );

  synchronizer read_hold_sync (
    .clock    (write_clock),
    .reset_n  (write_side_reset_n),
    .data_in  (read_hold),
    .data_out (read_hold_at_write)
  );

  synchronizer read_seen_sync (
    .clock    (write_clock),
    .reset_n  (write_side_reset_n),
    .data_in  (read_seen),
    .data_out (read_seen_at_write)
  );

  assign write_clear = !write_block && (read_hold_at_write || (write_hold && read_seen_at_write));

  always_ff @(posedge write_clock or negedge write_side_reset_n) begin
    if (!write_side_reset_n) begin
      write_hold    <= 1'b1;
      write_seen    <= 1'b0;
      write_cleared <= 1'b0;
      write_running <= 1'b0;
    end else if (!write_block) begin
      write_seen    <= read_hold_at_write;
      write_cleared <= write_hold && read_seen_at_write;
      if (write_cleared && read_seen_at_write)
        write_hold <= 1'b0;
      write_running <= !write_hold && !read_hold_at_write && !read_seen_at_write;
    end
  end

  synchronizer read_reset_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (1'b1),
    .data_out (read_side_reset_n)
  );

  synchronizer write_hold_sync (
    .clock    (read_clock),
    .reset_n  (read_side_reset_n),
    .data_in  (write_hold),
    .data_out (write_hold_at_read)
  );

  synchronizer write_seen_sync (
    .clock    (read_clock),
    .reset_n  (read_side_reset_n),
    .data_in  (write_seen),
    .data_out (write_seen_at_read)
  );

  assign read_clear = !read_block && (write_hold_at_read || (read_hold && write_seen_at_read));

  always_ff @(posedge read_clock or negedge read_side_reset_n) begin
    if (!read_side_reset_n) begin
      read_hold    <= 1'b1;
      read_seen    <= 1'b0;
      read_cleared <= 1'b0;
      read_running <= 1'b0;
    end else if (!read_block) begin
      read_seen    <= write_hold_at_read;
      read_cleared <= read_hold && write_seen_at_read;
      if (read_cleared && write_seen_at_read)
        read_hold <= 1'b0;
      read_running <= !read_hold && !write_hold_at_read && !write_seen_at_read;
    end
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
