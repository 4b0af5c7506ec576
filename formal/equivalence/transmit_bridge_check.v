module transmit_bridge_check;

  wire reset_n;
  wire core_reset_n;
  wire trigger;

  miter forms (
    .in_reset_n      (reset_n),
    .in_core_reset_n (core_reset_n),
    .trigger         (trigger)
  );

  // Both resets are asserted together at the start only. Later each one is
  // free, so a reset of either side alone in mid-traffic is covered.
  always @* begin
    if ($initstate)
      assume (!reset_n && !core_reset_n);
    assert (!trigger);
  end

endmodule
