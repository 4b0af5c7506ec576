// Toggle handshake whose acknowledgement returns a response word to the source.
module request_handshake #(
  parameter int WIDTH          = 1,
  parameter int RESPONSE_WIDTH = 1,
  parameter bit SHARED_EXCHANGE = 1'b0          // both sides take their exchange from outside
) (
  input  logic                      source_clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      source_reset_n,
  input  logic [2:0]                source_exchange = '0,   // side of a shared reset exchange
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      source_block,          // write block of the source domain
  input  logic                      source_valid,
  output logic                      source_ready,
  input  logic [WIDTH-1:0]          source_data,
  output logic                      source_response_valid,
  output logic [RESPONSE_WIDTH-1:0] source_response,

  input  logic                      destination_clock,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      destination_reset_n,
  input  logic [2:0]                destination_exchange = '0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      destination_block,     // write block of the destination domain
  output logic                      destination_valid,
  output logic [WIDTH-1:0]          destination_data,
  input  logic [RESPONSE_WIDTH-1:0] destination_response   // taken while destination_valid is high
);

  // RESET EXCHANGE
  // Each side is reset only by its own domain. A side in reset keeps its
  // toggles until the other side has stopped and acknowledged, then clears
  // them, so a one-sided reset never shows the far side a spurious change.
  // A side's write block freezes its toggles and held words and drops its
  // ready and arrivals, because that side's reset follows the block.
  logic source_side_reset_n;
  logic source_clear;
  logic source_running;
  logic destination_side_reset_n;
  logic destination_clear;
  logic destination_running;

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
  // The source turns ready in the same cycle as the response, so a ready
  // without a response tells the user that a reset took the request. The
  // toggles and the words held behind them have no asynchronous reset,
  // because the far side may still be looking at them.
  logic                      request_toggle;
  logic                      acknowledge_at_source;
  logic                      acknowledge_seen;
  logic [WIDTH-1:0]          held_data;
  logic [RESPONSE_WIDTH-1:0] held_response;   // destination clock
  logic                      response_arrival;
  logic                      source_active;

  assign source_active    = source_running && !source_block;
  assign source_ready     = source_active && request_toggle == acknowledge_seen;
  assign response_arrival = source_active && acknowledge_at_source != acknowledge_seen;

  always_ff @(posedge source_clock) begin
    if (source_clear) begin
      request_toggle   <= 1'b0;
      held_data        <= '0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (source_active)
        acknowledge_seen <= acknowledge_at_source;
      if (source_valid && source_ready) begin
        request_toggle <= !request_toggle;
        held_data      <= source_data;
      end
    end
  end

  always_ff @(posedge source_clock or negedge source_side_reset_n) begin
    if (!source_side_reset_n) begin
      source_response_valid <= 1'b0;
      source_response       <= '0;
    end else begin
      source_response_valid <= response_arrival;
      if (response_arrival)
        source_response <= held_response;
    end
  end

  // DESTINATION SIDE
  // The acknowledgement toggles one cycle after the arrival, together with
  // the response register, so the response is held before the source sees it.
  logic request_at_destination;
  logic request_seen;
  logic acknowledge_toggle;
  logic arrival;

  assign arrival = destination_running && !destination_block && request_at_destination != request_seen;

  always_ff @(posedge destination_clock) begin
    if (destination_clear) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      held_response      <= '0;
    end else begin
      if (arrival)
        request_seen <= request_at_destination;
      if (destination_valid && !destination_block) begin
        acknowledge_toggle <= request_seen;
        held_response      <= destination_response;
      end
    end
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
