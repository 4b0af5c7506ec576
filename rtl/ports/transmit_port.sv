// Transmit converter port: lane serialization of the four paths, clock and frame.
module transmit_port (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         load_high_next,      // timestamp bit 0 of the next cycle
  input  logic [127:0] transmit_sample,     // [path*32 +: 32]
  input  logic         frame_sample,

  output logic [63:0]  tx_data_bits,        // [path*16 + lane*4 +: 4]
  output logic [3:0]   tx_clock_bits,
  output logic [3:0]   tx_frame_bits
);

  // The port's copy of timestamp bit 0 is loaded from the next timestamp, so
  // it equals the timestamp in every cycle and the nibble order is kept.
  logic load_high;                          // high on odd timestamps

  register_copy load_high_copy (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (load_high_next),
    .data_out (load_high)
  );

  // Lane k of a path carries byte 3-k of {I, Q}. The high nibble goes out in
  // the even cycle, and bit 3 of each nibble leaves first.
  logic [63:0] next_bits;

  always_comb begin
    for (int path = 0; path < 4; path++)
      for (int lane = 0; lane < 4; lane++)
        next_bits[path*16 + lane*4 +: 4] = load_high
          ? transmit_sample[path*32 + (3-lane)*8 + 4 +: 4]
          : transmit_sample[path*32 + (3-lane)*8 +: 4];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tx_data_bits  <= '0;
      tx_clock_bits <= '0;
      tx_frame_bits <= '0;
    end else begin
      tx_data_bits  <= next_bits;
      tx_clock_bits <= 4'b1010;
      tx_frame_bits <= (frame_sample && load_high) ? 4'b1111 : 4'b0000;
    end
  end

endmodule
