// Reset exchange between the two sides of a clock crossing.
module reset_exchange (
  input  logic       first_clock,
  input  logic       first_reset_n,
  input  logic       first_block,     // write block of the first domain
  output logic [2:0] first_side,      // side reset, clear and running

  input  logic       second_clock,
  input  logic       second_reset_n,
  input  logic       second_block,    // write block of the second domain
  output logic [2:0] second_side
);

  // Each side is reset only by its own domain. A side in reset raises its
  // hold flag and keeps its pointers or toggles until the other side has
  // stopped and acknowledged, then clears them, so a one-sided reset never
  // shows the far side a spurious change. Each side restarts one cycle after
  // the other's flags have dropped, once the cleared values have crossed.
  // A side's write block freezes its flags and drops its clear, because that
  // side's reset follows the block and the exchange must restart from the
  // state that the reset finds.
  logic first_side_reset_n;
  logic first_hold;
  logic first_seen;                   // second side's hold taken
  logic first_cleared;
  logic first_clear;
  logic first_running;
  logic second_hold_at_first;
  logic second_seen_at_first;

  logic second_side_reset_n;
  logic second_hold;
  logic second_seen;                  // first side's hold taken
  logic second_cleared;
  logic second_clear;
  logic second_running;
  logic first_hold_at_second;
  logic first_seen_at_second;

  assign first_side  = {first_side_reset_n, first_clear, first_running};
  assign second_side = {second_side_reset_n, second_clear, second_running};

  // FIRST SIDE
  synchronizer first_reset_sync (
    .clock    (first_clock),
    .reset_n  (first_reset_n),
    .data_in  (1'b1),
    .data_out (first_side_reset_n)
  );

  synchronizer second_hold_sync (
    .clock    (first_clock),
    .reset_n  (first_side_reset_n),
    .data_in  (second_hold),
    .data_out (second_hold_at_first)
  );

  synchronizer second_seen_sync (
    .clock    (first_clock),
    .reset_n  (first_side_reset_n),
    .data_in  (second_seen),
    .data_out (second_seen_at_first)
  );

  assign first_clear = !first_block && (second_hold_at_first || (first_hold && second_seen_at_first));

  always_ff @(posedge first_clock or negedge first_side_reset_n) begin
    if (!first_side_reset_n) begin
      first_hold    <= 1'b1;
      first_seen    <= 1'b0;
      first_cleared <= 1'b0;
      first_running <= 1'b0;
    end else if (!first_block) begin
      first_seen    <= second_hold_at_first;
      first_cleared <= first_hold && second_seen_at_first;
      if (first_cleared && second_seen_at_first)
        first_hold <= 1'b0;
      first_running <= !first_hold && !second_hold_at_first && !second_seen_at_first;
    end
  end

  // SECOND SIDE
  synchronizer second_reset_sync (
    .clock    (second_clock),
    .reset_n  (second_reset_n),
    .data_in  (1'b1),
    .data_out (second_side_reset_n)
  );

  synchronizer first_hold_sync (
    .clock    (second_clock),
    .reset_n  (second_side_reset_n),
    .data_in  (first_hold),
    .data_out (first_hold_at_second)
  );

  synchronizer first_seen_sync (
    .clock    (second_clock),
    .reset_n  (second_side_reset_n),
    .data_in  (first_seen),
    .data_out (first_seen_at_second)
  );

  assign second_clear = !second_block && (first_hold_at_second || (second_hold && first_seen_at_second));

  always_ff @(posedge second_clock or negedge second_side_reset_n) begin
    if (!second_side_reset_n) begin
      second_hold    <= 1'b1;
      second_seen    <= 1'b0;
      second_cleared <= 1'b0;
      second_running <= 1'b0;
    end else if (!second_block) begin
      second_seen    <= first_hold_at_second;
      second_cleared <= second_hold && first_seen_at_second;
      if (second_cleared && first_seen_at_second)
        second_hold <= 1'b0;
      second_running <= !second_hold && !first_hold_at_second && !first_seen_at_second;
    end
  end

endmodule
