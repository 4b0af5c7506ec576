// Blocks a domain's kept state before its reset is asserted, and releases the reset after the block.
module reset_sequence #(
  parameter int LEVELS        = 1,
  parameter int HEARTBEAT_BIT = 0,   // its level must outlast a control cycle
  parameter int SETTLE_EDGES  = 4    // heartbeat edges from a release to a new request
) (
  input  logic              control_clock,    // memory clock
  input  logic              control_reset_n,  // power-on only
  input  logic              domain_clock,

  input  logic [LEVELS-1:0] condition_good,   // asynchronous, one per reset of the domain
  output logic [LEVELS-1:0] released,         // control clock, into the domain's reset synchronizers
  output logic              block             // domain clock, no reset
);

  // DOMAIN SIDE
  // The block comes from a synchronizer without a reset, so no asynchronous
  // event can reach the write enables that it gates.
  logic                   request;
  logic [HEARTBEAT_BIT:0] heartbeat_count;

  synchronizer request_sync (
    .clock    (domain_clock),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (block)
  );

  always_ff @(posedge domain_clock or negedge control_reset_n) begin
    if (!control_reset_n)
      heartbeat_count <= '0;
    else
      heartbeat_count <= heartbeat_count + 1'b1;
  end

  // CONTROL SIDE
  logic [LEVELS-1:0] good_seen;
  logic              block_seen;
  logic              heartbeat_seen;
  logic              heartbeat_last;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_condition
    synchronizer condition_sync (
      .clock    (control_clock),
      .reset_n  (control_reset_n),
      .data_in  (condition_good[level]),
      .data_out (good_seen[level])
    );
  end

  // A unit far from this sequence takes the block through one register copy,
  // so the sequence waits for a copy of its own made the same way.
  logic block_late;

  block_copy late_copy (
    .clock     (domain_clock),
    .block_in  (block),
    .block_out (block_late)
  );

  synchronizer block_sync (
    .clock    (control_clock),
    .reset_n  (control_reset_n),
    .data_in  (block_late),
    .data_out (block_seen)
  );

  synchronizer heartbeat_sync (
    .clock    (control_clock),
    .reset_n  (control_reset_n),
    .data_in  (heartbeat_count[HEARTBEAT_BIT]),
    .data_out (heartbeat_seen)
  );

  logic heartbeat_edge;

  assign heartbeat_edge = heartbeat_seen != heartbeat_last;

  always_ff @(posedge control_clock or negedge control_reset_n) begin
    if (!control_reset_n)
      heartbeat_last <= 1'b0;
    else
      heartbeat_last <= heartbeat_seen;
  end

  // SEQUENCE
  // Every reset asserts only after its block has been seen, on a running or
  // a stopped clock alike. A condition on a stopped clock therefore waits
  // with the request up, and its reset asserts once the restarted clock has
  // taken the block. A new block request waits for the previous block to be
  // seen gone, so every block taken as seen answers the request that is up. A
  // condition that ends while its block is taken still asserts its reset
  // once, so a block is always followed by a reset. The request stays up four
  // cycles after the reset asserts, so the clear has settled before the block
  // drops. A release waits for the block copy to be seen gone after the
  // request drops, which takes three domain edges and shows the request
  // synchronizer empty, so the first cycle out of reset is never blocked. A
  // new request waits for SETTLE_EDGES heartbeat edges after a release. The
  // heartbeat synchronizer can still show two edges made before the release,
  // so at least two domain edges follow it, and the domain has taken the
  // release before the block. At power-on every level is asserted with no
  // block, and a level is first released once its condition is good. Its
  // reset synchronizer then leaves reset on its own clock's edges.
  typedef enum logic [1:0] {
    IDLE,
    BLOCKING,
    ASSERTING
  } state_t;

  state_t                             state;
  logic [1:0]                         asserting_count;
  logic [$clog2(SETTLE_EDGES+1)-1:0]  settle_count;
  logic                               settled;
  logic [LEVELS-1:0]                  falling;
  logic [LEVELS-1:0]                  rising;
  logic [LEVELS-1:0]                  dropping;

  assign settled = settle_count == SETTLE_EDGES[$bits(settle_count)-1:0];
  assign falling = released & ~good_seen;
  assign rising  = ~released & good_seen;

  always_ff @(posedge control_clock or negedge control_reset_n) begin
    if (!control_reset_n) begin
      state           <= IDLE;
      request         <= 1'b0;
      released        <= '0;
      asserting_count <= '0;
      dropping        <= '0;
      settle_count    <= SETTLE_EDGES[$bits(settle_count)-1:0];
    end else begin
      if (state == IDLE && falling == '0 && rising != '0 && !block_seen)
        settle_count <= '0;
      else if (!settled && heartbeat_edge)
        settle_count <= settle_count + 1'b1;

      case (state)
        IDLE: begin
          if (falling != '0) begin
            if (!block_seen && settled) begin
              state    <= BLOCKING;
              request  <= 1'b1;
              dropping <= falling;
            end
          end else if (!block_seen) begin
            released <= released | rising;
          end
        end
        BLOCKING: if (block_seen) begin
          state           <= ASSERTING;
          released        <= released & good_seen & ~dropping;
          asserting_count <= '0;
        end
        ASSERTING: begin
          asserting_count <= asserting_count + 1'b1;
          if (asserting_count == '1) begin
            state   <= IDLE;
            request <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
