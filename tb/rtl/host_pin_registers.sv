// Host FIFO pin registers of the board, one per pin and direction, for the testbenches.
module host_pin_registers (
  input  logic       clock,
  input  logic       reset_n,

  // PINS
  input  logic [7:0] pin_data_in,
  output logic [7:0] pin_data_out,
  output logic       pin_data_drive,
  input  logic       pin_rxf_n,
  input  logic       pin_txe_n,
  output logic       pin_rd_n,
  output logic       pin_wr_n,
  output logic       pin_oe_n,

  // BRIDGE
  output logic [7:0] data_in,
  input  logic [7:0] data_out,
  input  logic       data_drive,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n
);

  // The board samples the inputs on the falling edge and retimes them on the
  // next rising edge, which delivers them in the same cycle as this one
  // rising-edge register.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_in        <= '0;
      rxf_n          <= 1'b1;
      txe_n          <= 1'b1;
      pin_data_out   <= '0;
      pin_data_drive <= 1'b0;
      pin_rd_n       <= 1'b1;
      pin_wr_n       <= 1'b1;
      pin_oe_n       <= 1'b1;
    end else begin
      data_in        <= pin_data_in;
      rxf_n          <= pin_rxf_n;
      txe_n          <= pin_txe_n;
      pin_data_out   <= data_out;
      pin_data_drive <= data_drive;
      pin_rd_n       <= rd_n;
      pin_wr_n       <= wr_n;
      pin_oe_n       <= oe_n;
    end
  end

endmodule
