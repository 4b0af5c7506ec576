// Core-clock side of the tracker: blend buffer, symbol capture and history clear flags.
module tracker_capture
  import dpd_pkg::*;
(
  input  logic                       core_clock,
  input  logic                       core_reset_n,
  input  logic                       configuration_reset_n,
  input  logic                       write_block,
  input  logic                       phase,               // high in the core cycle that ends a tracker cycle

  input  logic                       slot_boundary,
  input  logic [11:0]                slot_symbol_length,
  input  logic [PATHS-1:0]           slot_path_enable,
  input  logic                       slot_observe,
  input  logic [1:0]                 slot_observe_path,
  input  logic                       tables_ready,
  input  logic                       observation_locked,  // core-clock level, observation port aligned

  input  logic [PATHS*32-1:0]        actuator_sample,
  input  logic [PATHS-1:0]           actuator_valid,
  input  logic [PATHS-1:0]           actuator_first,

  input  logic                       blend_valid,
  input  logic [1:0]                 blend_path,
  input  logic [3:0]                 blend_index,
  input  coefficient_t               blend_coefficient,
  input  logic [4:0]                 blend_nearest_set,
  input  logic [7:0]                 blend_generation,

  input  logic                       history_clear,
  input  logic [1:0]                 history_clear_path,
  input  logic [4:0]                 history_clear_set,

  output logic                       capture_start,
  input  logic                       capture_ready,
  input  logic [1:0]                 capture_number,
  input  logic                       capture_outcome_valid,
  input  logic                       capture_opened,
  input  logic [1:0]                 capture_outcome_number,
  input  logic                       observed_valid,
  input  logic                       observed_first,
  input  logic [1:0]                 observed_number,
  input  sample_t                    observed_sample,

  // Tracker side, in tracker cycles
  input  logic                       arm,
  output logic                       started,
  output logic                       done,
  output logic                       aborted,
  output logic                       discarded,
  output logic [1:0]                 captured_path,
  output logic [4:0]                 captured_set,
  output logic [7:0]                 captured_generation,
  output logic [7:0]                 boundaries,          // since the capture, saturating

  input  logic                       capture_read,
  input  logic [6:0]                 observed_address,
  input  logic [5:0]                 actuator_address,
  output sample_t                    observed_data,
  output sample_t                    actuator_data,

  input  logic                       blend_read,
  input  logic [3:0]                 blend_read_index,
  output coefficient_t               blend_data,

  output logic [PATHS*SETS-1:0]      clear_request,
  output logic [PATHS*SETS-1:0]      history_dirty,
  input  logic                       clear_taken,
  input  logic [6:0]                 clear_taken_set,
  input  logic                       dirty_mark,
  input  logic [6:0]                 dirty_mark_set,
  input  logic                       dirty_release,
  input  logic [6:0]                 dirty_release_set,

  output logic                       collision
);

  // Requests from the tracker take effect in the first core cycle of a
  // tracker cycle, so each acts once and its result is ready at the next
  // tracker edge.
  logic first_cycle;

  assign first_cycle = !phase;

  // BLEND BUFFER
  // The blend of the next slot goes to one half while the running slot's
  // blend stays in the other. The halves swap at every boundary.
  logic       blend_half;
  logic [4:0] nearest    [2][PATHS];
  logic [7:0] generation [2][PATHS];
  logic       captured_half;
  logic       blend_collision;
  logic [35:0] blend_word;

  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n)
      blend_half <= 1'b0;
    else if (slot_boundary)
      blend_half <= !blend_half;

  always_ff @(posedge core_clock)
    if (blend_valid && !write_block) begin
      nearest[blend_half][blend_path]    <= blend_nearest_set;
      generation[blend_half][blend_path] <= blend_generation;
    end

  sram_1r1w #(.WIDTH(36), .DEPTH(512)) blend_memory (
    .clock         (core_clock),
    .read_enable   (blend_read && first_cycle && !write_block),
    .read_address  ({2'b00, captured_half, captured_path, blend_read_index}),
    .read_data     (blend_word),
    .write_enable  (blend_valid && !write_block),
    .write_address ({2'b00, blend_half, blend_path, blend_index}),
    .write_data    (blend_coefficient),
    .collision     (blend_collision)
  );

  assign blend_data = blend_word;

  // CAPTURE CONTROL
  typedef enum logic [2:0] {
    IDLE, WAIT_BOUNDARY, WAIT_FIRST, CAPTURE, FINISHED
  } state_t;

  state_t      state;
  logic [6:0]  symbol_sample;
  logic [7:0]  observed_count;
  logic [14:0] timeout;
  logic        accept;
  logic        first_sample;
  logic        actuator_take;
  logic        observed_take;
  sample_t     path_sample;

  logic        start_pending;     // acknowledgement of the last start not yet back
  logic        start_resolved;
  logic        start_refused;
  logic [1:0]  window_number;
  logic        window_begun;      // own first-sample flag seen
  logic        own_first;
  logic        stray_first;
  logic        window_lost;

  // Symbol samples 16 to 79 are taken, so every tap of them lies inside the
  // symbol and a shorter symbol is never captured.
  localparam int FIRST_TAKEN = 16;
  localparam int LAST_TAKEN  = FIRST_TAKEN + BLOCK_SAMPLES - 1;

  assign accept        = state == WAIT_BOUNDARY && slot_boundary && slot_observe && tables_ready && observation_locked
                         && slot_path_enable[slot_observe_path] && slot_symbol_length > 12'(LAST_TAKEN);
  assign path_sample   = actuator_sample[captured_path*32 +: 32];
  assign first_sample  = state == WAIT_FIRST && actuator_valid[captured_path] && actuator_first[captured_path];
  assign actuator_take = state == CAPTURE && actuator_valid[captured_path] && !actuator_first[captured_path]
                         && symbol_sample >= 7'(FIRST_TAKEN) && symbol_sample <= 7'(LAST_TAKEN);

  // WINDOW IDENTITY
  // The window is taken from the first-sample flag of its own start's number.
  // Any other flag before its last sample means a window of another start, a
  // sample lost to a full FIFO or a damaged tail, so the capture gives up.
  // A start resolved without the outcome of an opened window was ignored,
  // or a reset of the crossing took it.
  assign start_resolved = start_pending && capture_ready;
  assign start_refused  = start_resolved && !(capture_outcome_valid && capture_opened
                                              && capture_outcome_number == window_number);
  assign own_first      = state == CAPTURE && !capture_start && observed_valid && observed_first
                          && observed_number == window_number && !window_begun;
  assign stray_first    = state == CAPTURE && observed_valid && observed_first && !own_first
                          && observed_count < 8'(CAPTURE_SAMPLES);
  assign window_lost    = (capture_start && !capture_ready) || start_refused || stray_first;
  assign observed_take  = observed_valid && observed_count < 8'(CAPTURE_SAMPLES)
                          && (window_begun ? state == CAPTURE && !observed_first : own_first);

  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n) begin
      start_pending <= 1'b0;
      window_number <= '0;
    end else if (capture_start && capture_ready) begin
      start_pending <= 1'b1;
      window_number <= capture_number;
    end else if (start_resolved)
      start_pending <= 1'b0;

  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n) begin
      state               <= IDLE;
      capture_start       <= 1'b0;
      symbol_sample       <= '0;
      observed_count      <= '0;
      timeout             <= '0;
      window_begun        <= 1'b0;
      aborted             <= 1'b0;
      discarded           <= 1'b0;
      captured_half       <= 1'b0;
      captured_path       <= '0;
      captured_set        <= '0;
      captured_generation <= '0;
      boundaries          <= '0;
    end else begin
      capture_start <= first_sample && !start_pending;

      if (accept)
        boundaries <= '0;
      else if (slot_boundary && boundaries != 8'd255)
        boundaries <= boundaries + 8'd1;

      if (state != IDLE && state != WAIT_BOUNDARY && history_clear
          && history_clear_path == captured_path && history_clear_set == captured_set)
        discarded <= 1'b1;

      if (state == WAIT_FIRST || state == CAPTURE)
        timeout <= timeout + 15'd1;

      if (first_sample)
        symbol_sample <= 7'd1;
      else if (state == CAPTURE && actuator_valid[captured_path] && symbol_sample <= 7'(LAST_TAKEN))
        symbol_sample <= symbol_sample + 7'd1;
      if (observed_take)
        observed_count <= observed_count + 8'd1;
      if (own_first)
        window_begun <= 1'b1;

      case (state)
        IDLE:
          if (arm) begin
            state     <= WAIT_BOUNDARY;
            aborted   <= 1'b0;
            discarded <= 1'b0;
          end

        WAIT_BOUNDARY:
          if (!arm)
            state <= IDLE;
          else if (accept) begin
            state               <= WAIT_FIRST;
            captured_half       <= blend_half;
            captured_path       <= slot_observe_path;
            captured_set        <= nearest[blend_half][slot_observe_path];
            captured_generation <= generation[blend_half][slot_observe_path];
            observed_count      <= '0;
            timeout             <= '0;
            window_begun        <= 1'b0;
          end

        // A boundary before the observed path's first sample means that the
        // symbol never left the actuator, so the capture gives up. So does a
        // first sample that comes while the last start is still unanswered,
        // because no start goes out before its acknowledgement.
        WAIT_FIRST:
          if (!arm)
            state <= IDLE;
          else if (!observation_locked || first_sample && start_pending) begin
            state   <= FINISHED;
            aborted <= 1'b1;
          end else if (first_sample)
            state <= CAPTURE;
          else if (slot_boundary) begin
            state   <= FINISHED;
            aborted <= 1'b1;
          end

        // A window that loses the observation lock holds samples from before
        // and after the port realigned, so the capture gives up.
        CAPTURE:
          if (!arm)
            state <= IDLE;
          else if (symbol_sample > 7'(LAST_TAKEN) && observed_count == 8'(CAPTURE_SAMPLES))
            state <= FINISHED;
          else if (timeout == '1 || !observation_locked || window_lost) begin
            state   <= FINISHED;
            aborted <= 1'b1;
          end

        FINISHED:
          if (!arm)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  assign started = state == WAIT_FIRST || state == CAPTURE || state == FINISHED;
  assign done    = state == FINISHED;

  // CAPTURE MEMORIES
  logic        observed_collision, actuator_collision;

  sram_1r1w #(.WIDTH(32), .DEPTH(512)) observed_memory (
    .clock         (core_clock),
    .read_enable   (capture_read && first_cycle && !write_block),
    .read_address  ({2'b00, observed_address}),
    .read_data     (observed_data),
    .write_enable  (observed_take && !write_block),
    .write_address ({1'b0, observed_count}),
    .write_data    (observed_sample),
    .collision     (observed_collision)
  );

  sram_1r1w #(.WIDTH(32), .DEPTH(512)) actuator_memory (
    .clock         (core_clock),
    .read_enable   (capture_read && first_cycle && !write_block),
    .read_address  ({3'b000, actuator_address}),
    .read_data     (actuator_data),
    .write_enable  (actuator_take && !write_block),
    .write_address ({3'b000, 6'(symbol_sample - 7'(FIRST_TAKEN))}),
    .write_data    (path_sample),
    .collision     (actuator_collision)
  );

  assign collision     = blend_collision || observed_collision || actuator_collision;

  // CLEAR AND DIRTY FLAGS
  // These survive a datapath reset, so a history left half merged by a reset
  // is still cleared afterwards. A new history_clear wins over a release in
  // the same cycle. The release is taken in the second core cycle, on the
  // edge that writes the last entry, so a block between the two cycles
  // cannot let the flag go with the entry unwritten. A set whose clear is
  // requested or being queued keeps its flag for that clear.
  logic [6:0] clear_set;
  logic [PATHS*SETS-1:0] release_held;

  assign clear_set = {history_clear_path, history_clear_set};

  always_comb
    for (int s = 0; s < PATHS * SETS; s++)
      release_held[s] = clear_request[s] || (clear_taken && clear_taken_set == 7'(s))
                        || (dirty_mark && dirty_mark_set == 7'(s));

  always_ff @(posedge core_clock or negedge configuration_reset_n)
    if (!configuration_reset_n) begin
      clear_request <= '0;
      history_dirty <= '0;
    end else if (!write_block) begin
      for (int s = 0; s < PATHS * SETS; s++) begin
        if (history_clear && clear_set == 7'(s)) begin
          clear_request[s] <= 1'b1;
          history_dirty[s] <= 1'b1;
        end else begin
          if (first_cycle && clear_taken && clear_taken_set == 7'(s))
            clear_request[s] <= 1'b0;
          if (first_cycle && dirty_mark && dirty_mark_set == 7'(s))
            history_dirty[s] <= 1'b1;
          else if (!first_cycle && dirty_release && dirty_release_set == 7'(s) && !release_held[s])
            history_dirty[s] <= 1'b0;
        end
      end
    end

endmodule
