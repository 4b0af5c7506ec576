// Gray-coded register FIFO between two clock domains.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // BOTH-SIDE RESETS
  // Either reset clears both ends. Each side leaves reset two of its own
  // cycles after the later of the two releases.
  logic both_reset_n;
  logic write_side_reset_n;
  logic read_side_reset_n;

  assign both_reset_n = write_reset_n && read_reset_n;

  synchronizer write_reset_sync (
    .clock    (write_clock),
    .reset_n  (both_reset_n),
    .data_in  (1'b1),
    .data_out (write_side_reset_n)
  );

  synchronizer read_reset_sync (
    .clock    (read_clock),
    .reset_n  (both_reset_n),
    .data_in  (1'b1),
    .data_out (read_side_reset_n)
  );

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // WRITE SIDE
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic                    write_active;
  logic                    full;
  logic                    write_accept;

  assign write_ready       = write_active && !full;
  assign write_accept      = write_valid && write_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(1);
  assign write_gray_next   = write_accept ? write_binary_next ^ (write_binary_next >> 1) : write_gray;

  // The full flag is registered, so that the storage enables follow a
  // register. It is taken against the read pointer of the cycle before, which
  // can hold it one write cycle longer than needed and never too short.
  always_ff @(posedge write_clock or negedge write_side_reset_n) begin
    if (!write_side_reset_n) begin
      write_active <= 1'b0;
      write_binary <= '0;
      write_gray   <= '0;
      full         <= 1'b0;
    end else begin
      write_active <= 1'b1;
      write_gray   <= write_gray_next;
      full         <= write_gray_next == {~read_gray_at_write[POINTER_BITS-1 -: 2],
                                          read_gray_at_write[POINTER_BITS-3:0]};
      if (write_accept)
        write_binary <= write_binary_next;
    end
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
  logic                    read_active;

  assign read_valid       = read_active && read_gray != write_gray_at_read;
  assign read_data        = storage[read_binary[ADDRESS_BITS-1:0]];
  assign read_binary_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge read_clock or negedge read_side_reset_n) begin
    if (!read_side_reset_n) begin
      read_active <= 1'b0;
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_active <= 1'b1;
      if (read_valid && read_ready) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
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
