// Same-address collision flag of a one-read one-write SRAM, registered twice.
module collision_flag #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  output logic                    collision      // two cycles after the collision
);

  // The compare is made on registered addresses and enables, so that it adds
  // no logic to the SRAM's own control paths. It matches the cell's flag.
  logic                    read_enable_last;
  logic                    write_enable_last;
  logic [ADDRESS_BITS-1:0] read_address_last;
  logic [ADDRESS_BITS-1:0] write_address_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_enable_last   <= 1'b0;
      write_enable_last  <= 1'b0;
      read_address_last  <= '0;
      write_address_last <= '0;
      collision          <= 1'b0;
    end else begin
      read_enable_last   <= read_enable;
      write_enable_last  <= write_enable;
      read_address_last  <= read_address;
      write_address_last <= write_address;
      collision          <= read_enable_last && write_enable_last
                            && read_address_last == write_address_last;
    end
  end

endmodule
