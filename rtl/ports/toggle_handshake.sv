// Toggle handshake that carries one word at a time between two clock domains.
module toggle_handshake #(
  parameter int WIDTH = 1,
  parameter bit SHARED_EXCHANGE = 1'b0     // both sides take their exchange from outside
) (
  input  logic             source_clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             source_reset_n,
  input  logic [2:0]       source_exchange = '0,   // side of a shared reset exchange
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             source_block,         // write block of the source domain
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             destination_reset_n,
  input  logic [2:0]       destination_exchange = '0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             destination_block,    // write block of the destination domain
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_running   // no reset exchange under way
);

  // RESET EXCHANGE
  // Each side is reset only by its own domain. A side in reset keeps its
  // toggle until the other side has stopped and acknowledged, then clears
  // it, so a one-sided reset never shows the far side a spurious change.
  // A side's write block freezes its toggle and held word and drops its
  // ready or arrival, because that side's reset follows the block.
  logic source_side_reset_n;
  logic source_clear;
  logic source_running;
  logic destination_side_reset_n;
  logic destination_clear;

  if (SHARED_EXCHANGE) begin : shared
    assign {source_side_reset_n, source_clear, source_running}                = source_exchange;
    assign {destination_side_reset_n, destination_clear, destination_running} = destination_exchange;
  end else begin : own
    reset_exchange exchange (
      .first_clock    (source_clock),
      .first_reset_n  (source_reset_n),
      .first_block    (source_block),
      .first_side     ({source_side_reset_n, source_clear, source_running}),
      .second_clock   (destination_clock),
      .second_reset_n (destination_reset_n),
      .second_block   (destination_block),
      .second_side    ({destination_side_reset_n, destination_clear, destination_running})
    );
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
