// Block named in the domain table but absent from the design.
module top (
  input  logic       a_clock,
  input  logic       b_clock,
  input  logic       external_reset_n,
  input  logic       a_reset_request,
  input  logic       b_block_request,
  input  logic       b_data,
  output logic       a_flag,
  output logic [3:0] count
);

  logic a_reset_n;
  logic b_reset_n;

  synchronizer a_sync (.clock(a_clock), .reset_n(external_reset_n && !a_reset_request), .data_in(1'b1), .data_out(a_reset_n));
  synchronizer b_sync (.clock(b_clock), .reset_n(external_reset_n), .data_in(1'b1), .data_out(b_reset_n));

  always_ff @(posedge a_clock or negedge a_reset_n)
    if (!a_reset_n)
      a_flag <= 1'b0;
    else
      a_flag <= 1'b1;

  logic [3:0] pointer;

  always_ff @(posedge b_clock or negedge b_reset_n)
    if (!b_reset_n)
      pointer <= '0;
    else
      pointer <= pointer + 4'd1;

  logic b_block;

  always_ff @(posedge b_clock)
    b_block <= b_block_request;

  always_ff @(posedge b_clock)
    if (pointer[0] && !b_block)
      count <= count + 4'd1;

endmodule
