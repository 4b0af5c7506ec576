module trace_unit_check;

  wire core_reset_n;
  wire sdram_reset_n;
  wire host_reset_n;
  wire fabric_reset_n;
  wire trigger;

  miter forms (
    .in_core_reset_n   (core_reset_n),
    .in_sdram_reset_n  (sdram_reset_n),
    .in_host_reset_n   (host_reset_n),
    .in_fabric_reset_n (fabric_reset_n),
    .trigger           (trigger)
  );

  // Every reset is asserted at the start only and free afterwards.
  always @* begin
    if ($initstate)
      assume (!core_reset_n && !sdram_reset_n && !host_reset_n && !fabric_reset_n);
    assert (!trigger);
  end

endmodule
