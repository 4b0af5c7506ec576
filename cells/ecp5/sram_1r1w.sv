// One-read one-write SRAM mapped onto block RAM with a write-to-read bypass.
module sram_1r1w #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clock,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    collision
);

  // The attribute lets synthesis map the array to block RAM although the
  // reads are no longer gated on a same-address write. The bypass covers
  // those reads.
  (* no_rw_check *)
  logic [WIDTH-1:0]        memory [DEPTH];
  logic [WIDTH-1:0]        memory_data;
  logic [WIDTH-1:0]        bypass_data;
  logic [ADDRESS_BITS-1:0] read_address_last;
  logic [ADDRESS_BITS-1:0] write_address_last;
  logic                    write_enable_last;
  logic                    bypass;

  assign collision = read_enable && write_enable && read_address == write_address;

  // STORAGE
  always_ff @(posedge clock) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  // COLLISION BYPASS
  // The block RAM gives undefined data on a read of the address being written
  // through the other port. The read is still issued, and the bypass compare
  // is made one cycle later on registered addresses, so that no compare lies
  // on the paths into the block RAM's enables or into this register.
  always_ff @(posedge clock) begin
    if (read_enable) begin
      memory_data        <= memory[read_address];
      bypass_data        <= write_data;
      read_address_last  <= read_address;
      write_address_last <= write_address;
      write_enable_last  <= write_enable;
    end
  end

  assign bypass    = write_enable_last && read_address_last == write_address_last;
  assign read_data = bypass ? bypass_data : memory_data;

endmodule
