// Transfer registers on the wider reset that run on under the block.
module top (
  input  logic       b_clock,
  input  logic       external_reset_n,
  input  logic       b_reset_request,
  input  logic       b_block_request,
  input  logic       b_send,
  input  logic [3:0] b_data,
  output logic       b_busy,
  output logic [3:0] received
);

  logic b_reset_n;
  logic b_configuration_reset_n;

  synchronizer b_sync (.clock(b_clock), .reset_n(external_reset_n && !b_reset_request), .data_in(1'b1), .data_out(b_reset_n));
  synchronizer b_configuration_sync (.clock(b_clock), .reset_n(external_reset_n), .data_in(1'b1), .data_out(b_configuration_reset_n));

  logic b_block;

  always_ff @(posedge b_clock)
    b_block <= b_block_request;

  always_ff @(posedge b_clock or negedge b_reset_n)
    if (!b_reset_n)
      b_busy <= 1'b0;
    else
      b_busy <= b_send;

  logic       carrying;
  logic [3:0] carried;

  always_ff @(posedge b_clock or negedge b_configuration_reset_n)
    if (!b_configuration_reset_n) begin
      carrying <= 1'b0;
      carried  <= '0;
    end else begin
      carrying <= b_send;
      carried  <= b_data;
    end

  always_ff @(posedge b_clock or negedge b_configuration_reset_n)
    if (!b_configuration_reset_n)
      received <= '0;
    else if (!b_block && carrying)
      received <= carried;

endmodule
