// Toggle handshake that carries one word at a time between two clock domains.
module toggle_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             source_clock,
  input  logic             source_reset_n,
  input  logic             source_block,         // write block of the source domain
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clock,
  input  logic             destination_reset_n,
  input  logic             destination_block,    // write block of the destination domain
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_running   // no reset exchange under way
);

  // RESET EXCHANGE
  // Each side is reset only by its own domain. A side in reset raises its
  // hold flag and keeps its toggle until the other side has stopped and
  // acknowledged, then clears it, so a one-sided reset never shows the far
  // side a spurious change. Each side restarts one cycle after the other's
  // flags have dropped, once the cleared toggles have crossed.
  // A side's write block freezes its flags, toggle and held word and drops
  // its ready or arrival, because that side's reset follows the block and
  // the exchange must restart from the state that the reset finds.
  logic source_side_reset_n;
  logic source_hold;
  logic source_seen;                  // destination's hold taken
  logic source_cleared;
  logic source_clear;
  logic source_running;
  logic destination_hold_at_source;
  logic destination_seen_at_source;

  logic destination_side_reset_n;
  logic destination_hold;
  logic destination_seen;             // source's hold taken
  logic destination_cleared;
  logic destination_clear;
  logic source_hold_at_destination;
  logic source_seen_at_destination;

  synchronizer source_reset_sync (
    .clock    (source_clock),
    .reset_n  (source_reset_n),
    .data_in  (1'b1),
    .data_out (source_side_reset_n)
  );

  synchronizer destination_hold_sync (
    .clock    (source_clock),
    .reset_n  (source_side_reset_n),
    .data_in  (destination_hold),
    .data_out (destination_hold_at_source)
  );

  synchronizer destination_seen_sync (
    .clock    (source_clock),
    .reset_n  (source_side_reset_n),
    .data_in  (destination_seen),
    .data_out (destination_seen_at_source)
  );

  assign source_clear = !source_block
                        && (destination_hold_at_source || (source_hold && destination_seen_at_source));

  always_ff @(posedge source_clock or negedge source_side_reset_n) begin
    if (!source_side_reset_n) begin
      source_hold    <= 1'b1;
      source_seen    <= 1'b0;
      source_cleared <= 1'b0;
      source_running <= 1'b0;
    end else if (!source_block) begin
      source_seen    <= destination_hold_at_source;
      source_cleared <= source_hold && destination_seen_at_source;
      if (source_cleared && destination_seen_at_source)
        source_hold <= 1'b0;
      source_running <= !source_hold && !destination_hold_at_source && !destination_seen_at_source;
    end
  end

  synchronizer destination_reset_sync (
    .clock    (destination_clock),
    .reset_n  (destination_reset_n),
    .data_in  (1'b1),
    .data_out (destination_side_reset_n)
  );

  synchronizer source_hold_sync (
    .clock    (destination_clock),
    .reset_n  (destination_side_reset_n),
    .data_in  (source_hold),
    .data_out (source_hold_at_destination)
  );

  synchronizer source_seen_sync (
    .clock    (destination_clock),
    .reset_n  (destination_side_reset_n),
    .data_in  (source_seen),
    .data_out (source_seen_at_destination)
  );

  assign destination_clear = !destination_block
                             && (source_hold_at_destination || (destination_hold && source_seen_at_destination));

  always_ff @(posedge destination_clock or negedge destination_side_reset_n) begin
    if (!destination_side_reset_n) begin
      destination_hold    <= 1'b1;
      destination_seen    <= 1'b0;
      destination_cleared <= 1'b0;
      destination_running <= 1'b0;
    end else if (!destination_block) begin
      destination_seen    <= source_hold_at_destination;
      destination_cleared <= destination_hold && source_seen_at_destination;
      if (destination_cleared && source_seen_at_destination)
        destination_hold <= 1'b0;
      destination_running <= !destination_hold && !source_hold_at_destination
                             && !source_seen_at_destination;
    end
  end

  // SOURCE SIDE
  // The toggle and the word held behind it have no asynchronous reset,
  // because the destination may still be looking at them.
  logic             request_toggle;
  logic             acknowledge_at_source;
  logic [WIDTH-1:0] held_data;

  assign source_ready = source_running && !source_block && request_toggle == acknowledge_at_source;

  always_ff @(posedge source_clock) begin
    if (source_clear) begin
      request_toggle <= 1'b0;
      held_data      <= '0;
    end else if (source_valid && source_ready) begin
      request_toggle <= !request_toggle;
      held_data      <= source_data;
    end
  end

  // DESTINATION SIDE
  logic request_at_destination;
  logic acknowledge_toggle;
  logic arrival;

  assign arrival = destination_running && !destination_block && request_at_destination != acknowledge_toggle;

  always_ff @(posedge destination_clock) begin
    if (destination_clear)
      acknowledge_toggle <= 1'b0;
    else if (arrival)
      acknowledge_toggle <= request_at_destination;
  end

  always_ff @(posedge destination_clock or negedge destination_side_reset_n) begin
    if (!destination_side_reset_n) begin
      destination_valid <= 1'b0;
      destination_data  <= '0;
    end else begin
      destination_valid <= arrival;
      if (arrival)
        destination_data <= held_data;
    end
  end

  // TOGGLE CROSSINGS
  synchronizer request_sync (
    .clock    (destination_clock),
    .reset_n  (destination_side_reset_n),
    .data_in  (request_toggle),
    .data_out (request_at_destination)
  );

  synchronizer acknowledge_sync (
    .clock    (source_clock),
    .reset_n  (source_side_reset_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_at_source)
  );

endmodule
