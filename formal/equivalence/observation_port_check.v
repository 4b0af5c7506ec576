module observation_port_check (
  input clock
);

  wire reset_n;
  wire trigger;

  miter forms (
    .in_clock   (clock),
    .in_reset_n (reset_n),
    .trigger    (trigger)
  );

  always @* begin
    if ($initstate)
      assume (!reset_n);
    assert (!trigger);
  end

endmodule
