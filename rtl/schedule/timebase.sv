// Fabric-domain timestamp and unit tick that every slot boundary is timed from.
module timebase (
  input  logic        clock,
  input  logic        reset_n,
  output logic [31:0] timestamp,
  output logic [31:0] next_timestamp,     // loads the transmit units' copies of bit 0
  output logic        unit_tick,
  output logic        unit_toggle
);

  logic [31:1] count;
  logic        odd;

  assign timestamp      = {count, odd};
  assign next_timestamp = timestamp + 32'd1;
  assign unit_tick      = timestamp[3:0] == 4'd0;

  // Bit 0 has the same input as every copy of it, so it is a kept register
  // too, or synthesis would merge it into one of the copies in a bridge.
  register_copy parity (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (next_timestamp[0]),
    .data_out (odd)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count       <= '0;
      unit_toggle <= 1'b0;
    end else begin
      count <= next_timestamp[31:1];
      if (unit_tick)
        unit_toggle <= !unit_toggle;
    end
  end

endmodule
