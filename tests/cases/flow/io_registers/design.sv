// Small memory-style pin group whose registers the I/O register check reads.
module io_registers (
  input  logic       clock,
  input  logic [3:0] step,
  inout  wire  [1:0] data,
  output logic [1:0] address,
  output logic       strobe,
  output logic       memory_clock,
  output logic       parity
);

  logic [7:0] state;
  logic [1:0] data_out;
  logic [1:0] data_release;
  logic [1:0] data_pin;
  logic [1:0] data_in;
  logic [1:0] captured;

  always_ff @(posedge clock) begin
    state    <= state + {4'd0, step};
    captured <= data_in;
  end

  assign parity = ^captured;

  for (genvar index = 0; index < 2; index++) begin : g_data
    OFS1P3DX pin_register_data_out (
      .SCLK (clock), .SP (1'b1), .CD (1'b0), .D (state[index]), .Q (data_out[index]));
    OFS1P3BX pin_register_data_release (
      .SCLK (clock), .SP (1'b1), .PD (1'b0), .D (!state[7]), .Q (data_release[index]));
    IFS1P3DX pin_register_data_in (
      .SCLK (clock), .SP (1'b1), .CD (1'b0), .D (data_pin[index]), .Q (data_in[index]));
    BB data_buffer (.I (data_out[index]), .T (data_release[index]), .O (data_pin[index]), .B (data[index]));
  end

  for (genvar index = 0; index < 2; index++) begin : g_address
    OFS1P3DX pin_register_address (
      .SCLK (clock), .SP (1'b1), .CD (1'b0), .D (state[index + 2]), .Q (address[index]));
  end

  // A fabric flop under the register prefix, as if an I/O register had been
  // written as an ordinary one.
`ifdef FABRIC_REGISTER
  FD1P3DX pin_register_strobe (.CK (clock), .SP (1'b1), .CD (1'b0), .D (state[4]), .Q (strobe));
`else
  OFS1P3DX pin_register_strobe (.SCLK (clock), .SP (1'b1), .CD (1'b0), .D (state[4]), .Q (strobe));
`endif

  ODDRX1F memory_clock_register (.D0 (1'b0), .D1 (1'b1), .SCLK (clock), .RST (1'b0), .Q (memory_clock));

endmodule
