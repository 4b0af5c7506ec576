// Pointer and counter cleared by the same reset of either domain.
module top (
  input  logic       a_clock,
  input  logic       b_clock,
  input  logic       external_reset_n,
  input  logic       a_reset_request,
  output logic [3:0] count
);

  logic a_reset_n;
  logic b_reset_n;
  logic both_reset_n;
  logic b_side_reset_n;
  logic [3:0] pointer;

  synchronizer a_sync (.clock(a_clock), .reset_n(external_reset_n && !a_reset_request), .data_in(1'b1), .data_out(a_reset_n));
  synchronizer b_sync (.clock(b_clock), .reset_n(external_reset_n), .data_in(1'b1), .data_out(b_reset_n));

  assign both_reset_n = a_reset_n && b_reset_n;

  synchronizer b_side_sync (.clock(b_clock), .reset_n(both_reset_n), .data_in(1'b1), .data_out(b_side_reset_n));

  always_ff @(posedge b_clock or negedge b_side_reset_n)
    if (!b_side_reset_n)
      pointer <= '0;
    else
      pointer <= pointer + 4'd1;

  always_ff @(posedge b_clock or negedge b_side_reset_n)
    if (!b_side_reset_n)
      count <= '0;
    else if (pointer[0])
      count <= count + 4'd1;

endmodule
