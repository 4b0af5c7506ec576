// A reset asserted by a register of the sequencing clock alone.
module top (
  input  logic       a_clock,
  input  logic       b_clock,
  input  logic       external_reset_n,
  input  logic       b_reset_request,
  output logic       a_flag,
  output logic [3:0] count
);

  logic a_reset_n;
  logic b_reset_n;
  logic b_request_seen;
  logic b_release;

  synchronizer a_sync (.clock(a_clock), .reset_n(external_reset_n), .data_in(1'b1), .data_out(a_reset_n));
  synchronizer request_sync (.clock(a_clock), .reset_n(1'b1), .data_in(b_reset_request), .data_out(b_request_seen));

  always_ff @(posedge a_clock)
    b_release <= !b_request_seen;

  synchronizer b_sync (.clock(b_clock), .reset_n(b_release), .data_in(1'b1), .data_out(b_reset_n));

  always_ff @(posedge a_clock or negedge a_reset_n)
    if (!a_reset_n)
      a_flag <= 1'b0;
    else
      a_flag <= 1'b1;

  always_ff @(posedge b_clock or negedge b_reset_n)
    if (!b_reset_n)
      count <= '0;
    else
      count <= count + 4'd1;

endmodule
