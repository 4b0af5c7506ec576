// Toggle handshake whose acknowledgement returns a response word to the source.
module request_handshake #(
  parameter int WIDTH          = 1,
  parameter int RESPONSE_WIDTH = 1
) (
  input  logic                      source_clock,
  input  logic                      source_reset_n,
  input  logic                      source_valid,
  output logic                      source_ready,
  input  logic [WIDTH-1:0]          source_data,
  output logic                      source_response_valid,
  output logic [RESPONSE_WIDTH-1:0] source_response,

  input  logic                      destination_clock,
  input  logic                      destination_reset_n,
  output logic                      destination_valid,
  output logic [WIDTH-1:0]          destination_data,
  input  logic [RESPONSE_WIDTH-1:0] destination_response   // taken while destination_valid is high
);

  // BOTH-SIDE RESETS
  logic both_reset_n;
  logic source_side_reset_n;
  logic destination_side_reset_n;

  assign both_reset_n = source_reset_n && destination_reset_n;

  synchronizer source_reset_sync (
    .clock    (source_clock),
    .reset_n  (both_reset_n),
    .data_in  (1'b1),
    .data_out (source_side_reset_n)
  );

  synchronizer destination_reset_sync (
    .clock    (destination_clock),
    .reset_n  (both_reset_n),
    .data_in  (1'b1),
    .data_out (destination_side_reset_n)
  );

  // SOURCE SIDE
  // The source turns ready in the same cycle as the response, so a ready
  // without a response tells the user that a reset took the request.
  logic                      request_toggle;
  logic                      acknowledge_at_source;
  logic                      acknowledge_seen;
  logic                      source_active;
  logic [WIDTH-1:0]          held_data;
  logic [RESPONSE_WIDTH-1:0] held_response;   // destination clock

  assign source_ready = source_active && request_toggle == acknowledge_seen;

  always_ff @(posedge source_clock or negedge source_side_reset_n) begin
    if (!source_side_reset_n) begin
      source_active         <= 1'b0;
      request_toggle        <= 1'b0;
      held_data             <= '0;
      acknowledge_seen      <= 1'b0;
      source_response_valid <= 1'b0;
      source_response       <= '0;
    end else begin
      source_active         <= 1'b1;
      acknowledge_seen      <= acknowledge_at_source;
      source_response_valid <= acknowledge_at_source != acknowledge_seen;
      if (acknowledge_at_source != acknowledge_seen)
        source_response <= held_response;
      if (source_valid && source_ready) begin
        request_toggle <= !request_toggle;
        held_data      <= source_data;
      end
    end
  end

  // DESTINATION SIDE
  // The acknowledgement toggles one cycle after the arrival, together with
  // the response register, so the response is held before the source sees it.
  logic                      request_at_destination;
  logic                      request_seen;
  logic                      acknowledge_toggle;

  always_ff @(posedge destination_clock or negedge destination_side_reset_n) begin
    if (!destination_side_reset_n) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      destination_valid  <= 1'b0;
      destination_data   <= '0;
      held_response      <= '0;
    end else begin
      destination_valid <= request_at_destination != request_seen;
      if (request_at_destination != request_seen) begin
        request_seen     <= request_at_destination;
        destination_data <= held_data;
      end
      if (destination_valid) begin
        acknowledge_toggle <= request_seen;
        held_response      <= destination_response;
      end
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
