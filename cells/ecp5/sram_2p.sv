// Two-port SRAM mapped onto block RAM with cross-port bypass and write priority.
module sram_2p #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clock,
  input  logic                    enable_0,
  input  logic                    write_0,
  input  logic [ADDRESS_BITS-1:0] address_0,
  input  logic [WIDTH-1:0]        write_data_0,
  output logic [WIDTH-1:0]        read_data_0,
  input  logic                    enable_1,
  input  logic                    write_1,
  input  logic [ADDRESS_BITS-1:0] address_1,
  input  logic [WIDTH-1:0]        write_data_1,
  output logic [WIDTH-1:0]        read_data_1,
  output logic                    collision
);

  // The attribute lets synthesis map the array to block RAM although the
  // reads are no longer gated on a same-address write. The bypass covers
  // those reads.
  (* no_rw_check *)
  logic [WIDTH-1:0]        memory [DEPTH];
  logic [WIDTH-1:0]        memory_data_0;
  logic [WIDTH-1:0]        memory_data_1;
  logic [WIDTH-1:0]        bypass_data_0;
  logic [WIDTH-1:0]        bypass_data_1;
  logic                    bypass_0;
  logic                    bypass_1;
  logic [ADDRESS_BITS-1:0] address_0_last;
  logic [ADDRESS_BITS-1:0] address_1_last;
  logic [ADDRESS_BITS-1:0] address_0_at_read_1;
  logic [ADDRESS_BITS-1:0] address_1_at_read_0;
  logic                    write_0_at_read_1;
  logic                    write_1_at_read_0;
  logic                    same_address;
  logic                    write_0_active;
  logic                    write_1_active;

  assign same_address   = address_0 == address_1;
  assign write_0_active = enable_0 && write_0;
  assign write_1_active = enable_1 && write_1 && !(write_0_active && same_address);
  assign collision      = enable_0 && enable_1 && same_address && (write_0 || write_1);

  // STORAGE
  // Two writes to one address are undefined in the block RAM, so port 1's
  // write is suppressed and port 0's data is stored. The writes sit in
  // separate processes so that synthesis sees no priority it must emulate.
  always_ff @(posedge clock) begin
    if (write_0_active)
      memory[address_0] <= write_data_0;
  end

  always_ff @(posedge clock) begin
    if (write_1_active)
      memory[address_1] <= write_data_1;
  end

  // A read on one port of the address that the other port writes gives
  // undefined data in the block RAM. The read is still issued, and the bypass
  // compare is made one cycle later on registered addresses, so that no
  // compare lies on the paths into the block RAM's enables.
  always_ff @(posedge clock) begin
    if (enable_0 && !write_0)
      memory_data_0 <= memory[address_0];
  end

  always_ff @(posedge clock) begin
    if (enable_1 && !write_1)
      memory_data_1 <= memory[address_1];
  end

  // CROSS-PORT BYPASS
  always_ff @(posedge clock) begin
    if (enable_0 && !write_0) begin
      address_0_last      <= address_0;
      address_1_at_read_0 <= address_1;
      write_1_at_read_0   <= enable_1 && write_1;
      bypass_data_0       <= write_data_1;
    end
    if (enable_1 && !write_1) begin
      address_1_last      <= address_1;
      address_0_at_read_1 <= address_0;
      write_0_at_read_1   <= write_0_active;
      bypass_data_1       <= write_data_0;
    end
  end

  assign bypass_0    = write_1_at_read_0 && address_0_last == address_1_at_read_0;
  assign bypass_1    = write_0_at_read_1 && address_1_last == address_0_at_read_1;
  assign read_data_0 = bypass_0 ? bypass_data_0 : memory_data_0;
  assign read_data_1 = bypass_1 ? bypass_data_1 : memory_data_1;

endmodule
