// Power-on reset for the device.
module power_on (
  input  logic clock,
  input  logic ready,        // asynchronous, the clock is usable
  output logic power_on_n    // low from power-up until ready is first seen, then high for good
);

  // The device loads each flip-flop's initial value when its configuration
  // completes, and nothing resets these flip-flops after that.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] ready_seen = 2'b00;
  logic       started    = 1'b0;
  logic       released   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    ready_seen <= {ready_seen[0], ready};
    started    <= started | ready_seen[1];
    released   <= started;
  end

  // The output register is not read back, so the reset it drives has a
  // register of its own.
  assign power_on_n = released;

endmodule
