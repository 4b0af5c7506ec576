// Recursive least-squares tracker with shared-exponent Gram histories, on the divided core clock.
module tracker
  import dpd_pkg::*;
(
  input  logic                       core_clock,
  input  logic                       core_reset_n,
  input  logic                       configuration_reset_n,   // power-on and host reset only
  input  logic                       write_block,             // core write block, holds every kept register

  // Register bus slave, window 0x0300
  input  logic                       bus_select,
  input  logic                       bus_write,
  input  logic [7:0]                 bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                bus_write_data,          // no writable field above bit 16
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                bus_read_data,
  output logic                       bus_ready,

  // Scheduler
  input  logic                       slot_boundary,
  input  logic [11:0]                slot_symbol_length,
  input  logic [PATHS-1:0]           slot_path_enable,
  input  logic                       slot_observe,
  input  logic [1:0]                 slot_observe_path,
  input  logic                       tables_ready,
  input  logic                       observation_locked = 1'b1,  // high when left open by a parent that gates slot_observe

  // Actuators
  input  logic [PATHS*32-1:0]        actuator_sample,
  input  logic [PATHS-1:0]           actuator_valid,
  input  logic [PATHS-1:0]           actuator_first,

  // Interpolator
  input  logic                       blend_valid,
  input  logic [1:0]                 blend_path,
  input  logic [3:0]                 blend_index,
  input  coefficient_t               blend_coefficient,
  input  logic [4:0]                 blend_nearest_set,
  input  logic [7:0]                 blend_generation,

  // Bank
  input  logic                       history_clear,
  input  logic [1:0]                 history_clear_path,
  input  logic [4:0]                 history_clear_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 history_clear_generation,  // blocks are dropped by set, not by generation
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       writeback_valid,
  output logic [1:0]                 writeback_path,
  output logic [4:0]                 writeback_set,
  output logic [3:0]                 writeback_index,
  output logic [39:0]                writeback_delta,
  output logic [7:0]                 writeback_generation,
  input  logic                       writeback_ready,

  // Observation bridge
  output logic                       capture_start,
  output logic [11:0]                capture_delay,
  input  logic                       capture_ready,
  input  logic [1:0]                 capture_number,
  input  logic                       capture_outcome_valid,
  input  logic                       capture_opened,
  input  logic [1:0]                 capture_outcome_number,
  input  sample_t                    observed_sample,
  input  logic                       observed_valid,
  input  logic                       observed_first,
  input  logic [1:0]                 observed_number,

  // Trace trigger
  output logic [7:0]                 tracker_events          // counters 0x12 to 0x19, one pulse per event
);

  // CLOCK
  logic divided_clock, divider_enable, divided_enable, phase;

  clock_divider divider (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .divided_clock  (divided_clock),
    .divided_enable (divider_enable),
    .phase          (phase)
  );

  // The block is taken into the one enable that every tracker-cycle register
  // shares, so no stage of the read-modify-write or the solve gets a gate.
  assign divided_enable = divider_enable && !write_block;

  // SETTINGS
  logic        enable;
  logic [16:0] forgetting;
  logic [5:0]  regularization;
  logic [11:0] capture_offset;
  logic [3:0]  solve_interval;

  assign capture_delay = capture_offset;

  // CORE-CLOCK SIDE
  logic                  arm, started, capture_done, aborted, discarded;
  logic [1:0]            captured_path;
  logic [4:0]            captured_set;
  logic [7:0]            captured_generation;
  logic [7:0]            boundaries;
  logic                  capture_read;
  logic [6:0]            observed_address;
  logic [5:0]            actuator_address;
  sample_t               observed_data, actuator_data;
  logic                  blend_read;
  logic [3:0]            blend_read_index;
  coefficient_t          blend_data;
  logic [PATHS*SETS-1:0] clear_request, history_dirty;
  logic                  clear_taken, dirty_mark, dirty_release;
  logic [6:0]            clear_taken_set, dirty_mark_set, dirty_release_set;
  logic                  capture_collision;

  tracker_capture capture (
    .core_clock            (core_clock),
    .core_reset_n          (core_reset_n),
    .configuration_reset_n (configuration_reset_n),
    .write_block           (write_block),
    .phase                 (phase),
    .slot_boundary         (slot_boundary),
    .slot_symbol_length    (slot_symbol_length),
    .slot_path_enable      (slot_path_enable),
    .slot_observe          (slot_observe),
    .slot_observe_path     (slot_observe_path),
    .tables_ready          (tables_ready),
    .observation_locked    (observation_locked),
    .actuator_sample       (actuator_sample),
    .actuator_valid        (actuator_valid),
    .actuator_first        (actuator_first),
    .blend_valid           (blend_valid),
    .blend_path            (blend_path),
    .blend_index           (blend_index),
    .blend_coefficient     (blend_coefficient),
    .blend_nearest_set     (blend_nearest_set),
    .blend_generation      (blend_generation),
    .history_clear         (history_clear),
    .history_clear_path    (history_clear_path),
    .history_clear_set     (history_clear_set),
    .capture_start          (capture_start),
    .capture_ready          (capture_ready),
    .capture_number         (capture_number),
    .capture_outcome_valid  (capture_outcome_valid),
    .capture_opened         (capture_opened),
    .capture_outcome_number (capture_outcome_number),
    .observed_valid         (observed_valid),
    .observed_first         (observed_first),
    .observed_number        (observed_number),
    .observed_sample        (observed_sample),
    .arm                   (arm),
    .started               (started),
    .done                  (capture_done),
    .aborted               (aborted),
    .discarded             (discarded),
    .captured_path         (captured_path),
    .captured_set          (captured_set),
    .captured_generation   (captured_generation),
    .boundaries            (boundaries),
    .capture_read          (capture_read),
    .observed_address      (observed_address),
    .actuator_address      (actuator_address),
    .observed_data         (observed_data),
    .actuator_data         (actuator_data),
    .blend_read            (blend_read),
    .blend_read_index      (blend_read_index),
    .blend_data            (blend_data),
    .clear_request         (clear_request),
    .history_dirty         (history_dirty),
    .clear_taken           (clear_taken),
    .clear_taken_set       (clear_taken_set),
    .dirty_mark            (dirty_mark),
    .dirty_mark_set        (dirty_mark_set),
    .dirty_release         (dirty_release),
    .dirty_release_set     (dirty_release_set),
    .collision             (capture_collision)
  );

  // SHARED MULTIPLIER
  // Lag search, block sums, merge and solve never overlap on it. A clear
  // runs beside them without a product.
  logic               merge_request, block_request, solve_request;
  logic [63:0]        merge_a, merge_b, block_a, block_b, solve_a, solve_b;
  logic signed [63:0] product_real, product_imaginary;

  tracker_multiplier multiplier (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .in_a           ((merge_request ? merge_a : '0) | (block_request ? block_a : '0) | (solve_request ? solve_a : '0)),
    .in_b           ((merge_request ? merge_b : '0) | (block_request ? block_b : '0) | (solve_request ? solve_b : '0)),
    .out_real       (product_real),
    .out_imaginary  (product_imaginary)
  );

  // BLOCK ENGINE
  logic        block_start, block_busy, block_done;
  logic [4:0]  lag;
  logic        block_write;
  logic [7:0]  block_address;
  logic [85:0] block_data;

  tracker_block block (
    .core_clock           (core_clock),
    .phase                (phase),
    .divided_clock        (divided_clock),
    .divided_enable       (divided_enable),
    .write_block          (write_block),
    .reset_n              (core_reset_n),
    .start                (block_start),
    .busy                 (block_busy),
    .done                 (block_done),
    .lag                  (lag),
    .capture_read         (capture_read),
    .observed_address     (observed_address),
    .actuator_address     (actuator_address),
    .observed_data        (observed_data),
    .actuator_data        (actuator_data),
    .multiplier_request   (block_request),
    .multiplier_a         (block_a),
    .multiplier_b         (block_b),
    .multiplier_real      (product_real),
    .multiplier_imaginary (product_imaginary),
    .block_write          (block_write),
    .block_address        (block_address),
    .block_data           (block_data)
  );

  // BLEND OF THE BLOCK
  // Core-side read data is valid only until the next tracker cycle's first
  // core cycle, so each word is registered at once.
  logic [COEFFICIENTS*36-1:0] blend;

  always_ff @(posedge divided_clock)
    if (divided_enable && blend_read)
      for (int r = 0; r < COEFFICIENTS; r++)
        if (blend_read_index == 4'(r))
          blend[r*36 +: 36] <= blend_data;

  // MERGE PIPELINE
  logic        operation_push, operation_copy, operation_accepted;
  logic [6:0]  operation_set;
  logic        block_released, copy_in_flight, copy_finished, recovery_active;
  logic        workspace_copy_write;
  logic [7:0]  workspace_copy_address;
  hfp_t        workspace_copy_data;
  logic        debug_request, debug_accepted, debug_done;
  logic [14:0] debug_address;
  hfp_t        debug_data;
  logic [1:0]  merge_overflow, merge_underflow;
  logic        copy_overflow, history_recovered;
  logic        merge_finished;
  logic        solve_busy;

  tracker_merge merge (
    .core_clock           (core_clock),
    .phase                (phase),
    .divided_clock        (divided_clock),
    .divided_enable       (divided_enable),
    .write_block          (write_block),
    .reset_n              (core_reset_n),
    .operation_push       (operation_push),
    .operation_copy       (operation_copy),
    .operation_set        (operation_set),
    .operation_accepted   (operation_accepted),
    .block_released       (block_released),
    .workspace_busy       (solve_busy),
    .copy_in_flight       (copy_in_flight),
    .copy_finished        (copy_finished),
    .recovery_active      (recovery_active),
    .clear_request        (clear_request),
    .history_dirty        (history_dirty),
    .clear_taken          (clear_taken),
    .clear_taken_set      (clear_taken_set),
    .dirty_mark           (dirty_mark),
    .dirty_mark_set       (dirty_mark_set),
    .dirty_release        (dirty_release),
    .dirty_release_set    (dirty_release_set),
    .forgetting           (forgetting),
    .regularization       (regularization),
    .block_write          (block_write),
    .block_address        (block_address),
    .block_data           (block_data),
    .multiplier_request   (merge_request),
    .multiplier_a         (merge_a),
    .multiplier_b         (merge_b),
    .multiplier_real      (product_real),
    .multiplier_imaginary (product_imaginary),
    .workspace_write      (workspace_copy_write),
    .workspace_address    (workspace_copy_address),
    .workspace_data       (workspace_copy_data),
    .debug_request        (debug_request),
    .debug_address        (debug_address),
    .debug_accepted       (debug_accepted),
    .debug_done           (debug_done),
    .debug_data           (debug_data),
    .overflow             (merge_overflow),
    .underflow            (merge_underflow),
    .copy_overflow        (copy_overflow),
    .merge_finished       (merge_finished),
    .history_recovered    (history_recovered)
  );

  // SOLVE
  logic        solve_start, solve_failed;
  logic        delta_valid, delta_taken;
  logic [3:0]  delta_index;
  logic [39:0] delta;
  logic [2:0]  solve_overflow, solve_underflow;
  logic        solve_error;

  tracker_solve solver (
    .core_clock           (core_clock),
    .phase                (phase),
    .divided_clock        (divided_clock),
    .divided_enable       (divided_enable),
    .write_block          (write_block),
    .reset_n              (core_reset_n),
    .start                (solve_start),
    .busy                 (solve_busy),
    .failed               (solve_failed),
    .fill_write           (workspace_copy_write),
    .fill_address         (workspace_copy_address),
    .fill_data            (workspace_copy_data),
    .blend                (blend),
    .multiplier_request   (solve_request),
    .multiplier_a         (solve_a),
    .multiplier_b         (solve_b),
    .multiplier_real      (product_real),
    .multiplier_imaginary (product_imaginary),
    .delta_valid          (delta_valid),
    .delta_index          (delta_index),
    .delta                (delta),
    .delta_taken          (delta_taken),
    .overflow             (solve_overflow),
    .underflow            (solve_underflow),
    .solve_error          (solve_error)
  );

  // SEQUENCER
  typedef enum logic [3:0] {
    IDLE, WAIT_START, COPY_BLEND, WAIT_CAPTURE, ACCUMULATE, QUEUE_MERGE, WAIT_RELEASE,
    QUEUE_COPY, WAIT_COPY, SOLVE, WRITE_BACK
  } state_t;

  state_t     state;
  logic [4:0] blend_count;
  logic [6:0] block_set;
  logic [7:0] block_generation;
  logic [3:0] since_solve [PATHS*SETS];
  logic [3:0] block_since_solve;
  logic       solve_due;
  logic       dropping;
  logic       copy_saturated;
  logic       block_queued, block_discarded, capture_aborted;
  logic       writeback_stale, writeback_sent, solve_dropped;

  assign operation_set    = block_set;
  assign operation_push   = state == QUEUE_MERGE && !discarded || state == QUEUE_COPY;
  assign operation_copy   = state == QUEUE_COPY;
  assign block_start      = state == WAIT_CAPTURE && capture_done && !aborted && !discarded;
  assign solve_start      = state == WAIT_COPY && copy_finished;
  assign blend_read       = state == COPY_BLEND && blend_count < 5'd16;
  assign blend_read_index = blend_count[3:0];

  assign block_queued    = state == QUEUE_MERGE && operation_accepted;
  assign block_discarded = (state == WAIT_CAPTURE || state == ACCUMULATE && block_done || state == QUEUE_MERGE)
                           && discarded;
  assign capture_aborted = state == WAIT_CAPTURE && capture_done && aborted && !discarded;

  always_ff @(posedge divided_clock or negedge core_reset_n)
    if (!core_reset_n) begin
      state            <= IDLE;
      arm              <= 1'b0;
      blend_count      <= '0;
      block_set        <= '0;
      block_generation <= '0;
      solve_due        <= 1'b0;
      dropping         <= 1'b0;
      copy_saturated   <= 1'b0;
      for (int s = 0; s < PATHS * SETS; s++)
        since_solve[s] <= '0;
    end else if (divided_enable) begin
      if (clear_taken)
        since_solve[clear_taken_set] <= '0;

      if (state == QUEUE_COPY)
        copy_saturated <= 1'b0;
      else if (copy_overflow)
        copy_saturated <= 1'b1;

      case (state)
        IDLE:
          if (enable && !recovery_active) begin
            arm   <= 1'b1;
            state <= WAIT_START;
          end

        WAIT_START:
          if (started) begin
            state            <= COPY_BLEND;
            blend_count      <= '0;
            block_set        <= {captured_path, captured_set};
            block_generation <= captured_generation;
          end

        // The blend of the captured slot is overwritten from the next boundary
        // on, so it is copied at once. A slot lasts at least 168 tracker cycles.
        COPY_BLEND: begin
          blend_count <= blend_count + 5'd1;
          if (blend_count == 5'd16)
            state <= WAIT_CAPTURE;
        end

        WAIT_CAPTURE:
          if (discarded || (capture_done && aborted)) begin
            arm   <= 1'b0;
            state <= IDLE;
          end else if (capture_done)
            state <= ACCUMULATE;

        ACCUMULATE:
          if (block_done) begin
            if (discarded) begin
              arm   <= 1'b0;
              state <= IDLE;
            end else
              state <= QUEUE_MERGE;
          end

        QUEUE_MERGE:
          if (discarded) begin
            arm   <= 1'b0;
            state <= IDLE;
          end else if (operation_accepted) begin
            arm <= 1'b0;
            if (block_since_solve + 4'd1 >= solve_interval) begin
              since_solve[block_set] <= '0;
              solve_due <= 1'b1;
            end else begin
              since_solve[block_set] <= block_since_solve + 4'd1;
              solve_due <= 1'b0;
            end
            state <= WAIT_RELEASE;
          end

        WAIT_RELEASE:
          if (block_released && solve_due)
            state <= QUEUE_COPY;
          else if (block_released)
            state <= IDLE;

        QUEUE_COPY:
          if (operation_accepted)
            state <= WAIT_COPY;

        WAIT_COPY:
          if (copy_finished)
            state <= SOLVE;

        // A failed solve sends nothing. A blend 254 boundaries old may reach the
        // bank after 256 commits and alias the set's generation, so its
        // write-back is dropped as well.
        SOLVE:
          if (delta_valid) begin
            dropping <= solve_failed || copy_saturated || boundaries >= 8'd254;
            state    <= WRITE_BACK;
          end

        WRITE_BACK:
          if (delta_taken && delta_index == 4'd15)
            state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // The set's count is read out of the 128-entry array a cycle ahead, and a
  // clear taken in that cycle is applied to the copy as well.
  always_ff @(posedge divided_clock or negedge core_reset_n)
    if (!core_reset_n)
      block_since_solve <= '0;
    else if (divided_enable)
      block_since_solve <= clear_taken && clear_taken_set == block_set ? 4'd0 : since_solve[block_set];

  // WRITE-BACK PORT
  // A word is shown to the bank only in the core cycle that ends a tracker
  // cycle, so the bank takes it at most once.
  assign writeback_valid      = state == WRITE_BACK && delta_valid && !dropping && phase && !write_block;
  assign writeback_path       = block_set[6:5];
  assign writeback_set        = block_set[4:0];
  assign writeback_index      = delta_index;
  assign writeback_delta      = delta;
  assign writeback_generation = block_generation;
  assign delta_taken          = state == WRITE_BACK && delta_valid && (dropping || writeback_ready);

  logic solve_ending;

  assign solve_ending    = state == WRITE_BACK && delta_taken && delta_index == 4'd15;
  assign writeback_sent  = solve_ending && !dropping;
  assign solve_dropped   = solve_ending && dropping && (solve_failed || copy_saturated);
  assign writeback_stale = solve_ending && dropping && !(solve_failed || copy_saturated);

  // REGISTER WINDOW
  localparam logic [7:0] REGISTER_CONTROL         = 8'h00;
  localparam logic [7:0] REGISTER_FORGETTING      = 8'h01;
  localparam logic [7:0] REGISTER_REGULARIZATION  = 8'h02;
  localparam logic [7:0] REGISTER_SOLVE_INTERVAL  = 8'h03;
  localparam logic [7:0] REGISTER_CAPTURE_DELAY   = 8'h04;
  localparam logic [7:0] REGISTER_STATUS          = 8'h05;
  localparam logic [7:0] REGISTER_LAST_BLOCK      = 8'h06;
  localparam logic [7:0] REGISTER_COUNTERS        = 8'h10;
  localparam logic [7:0] REGISTER_HISTORY_ADDRESS = 8'h20;
  localparam logic [7:0] REGISTER_HISTORY_LOW     = 8'h21;
  localparam logic [7:0] REGISTER_HISTORY_MIDDLE  = 8'h22;
  localparam logic [7:0] REGISTER_HISTORY_HIGH    = 8'h23;

  localparam int COUNTERS = 12;

  logic        access, answered;
  logic [2:0]  counter_events [COUNTERS];
  logic [15:0] counter [COUNTERS];
  logic [14:0] history_address;
  logic        history_valid;
  hfp_t        history_data;
  logic [19:0] queued_block, last_block;

  assign access = bus_select && !answered;

  always_comb begin
    counter_events[0]  = 3'(merge_finished);
    counter_events[1]  = 3'(solve_start);
    counter_events[2]  = 3'(writeback_sent);
    counter_events[3]  = 3'(solve_dropped);
    counter_events[4]  = 3'(solve_error);
    counter_events[5]  = 3'(merge_overflow) + solve_overflow;
    counter_events[6]  = 3'(merge_underflow) + solve_underflow;
    counter_events[7]  = 3'(writeback_stale);
    counter_events[8]  = 3'(block_discarded);
    counter_events[9]  = 3'(history_recovered);
    counter_events[10] = 3'(capture_aborted);
    counter_events[11] = 3'(capture_collision);
  end

  always_ff @(posedge divided_clock or negedge configuration_reset_n)
    if (!configuration_reset_n) begin
      enable         <= 1'b0;
      forgetting     <= 17'd63488;
      regularization <= 6'd20;
      solve_interval <= 4'd4;
      capture_offset <= '0;
    end else if (divided_enable && access && bus_write)
      case (bus_address)
        REGISTER_CONTROL:        enable         <= bus_write_data[0];
        REGISTER_FORGETTING:     forgetting     <= bus_write_data[16:0] > 17'h10000 ? 17'h10000 : bus_write_data[16:0];
        REGISTER_REGULARIZATION: regularization <= bus_write_data[5:0];
        REGISTER_SOLVE_INTERVAL: solve_interval <= bus_write_data[3:0];
        REGISTER_CAPTURE_DELAY:  capture_offset <= bus_write_data[11:0];
        default: ;
      endcase

  always_ff @(posedge divided_clock or negedge core_reset_n)
    if (!core_reset_n) begin
      answered        <= 1'b0;
      bus_read_data   <= '0;
      debug_request   <= 1'b0;
      debug_address   <= '0;
      history_address <= '0;
      history_valid   <= 1'b0;
      history_data    <= '0;
      queued_block    <= '0;
      last_block      <= '0;
      for (int c = 0; c < COUNTERS; c++)
        counter[c] <= '0;
    end else if (divided_enable) begin
      answered <= access;

      for (int c = 0; c < COUNTERS; c++)
        if (access && bus_write && bus_address == REGISTER_COUNTERS + 8'(c))
          counter[c] <= '0;
        else if (counter[c] > 16'hffff - 16'(counter_events[c]))
          counter[c] <= 16'hffff;
        else
          counter[c] <= counter[c] + 16'(counter_events[c]);

      // A block counts as merged once its last entry is written, so a merge
      // that a datapath reset cuts is neither counted nor shown.
      if (block_queued)
        queued_block <= {lag, block_generation, block_set};
      if (merge_finished)
        last_block <= queued_block;

      if (debug_accepted)
        debug_request <= 1'b0;
      if (debug_done) begin
        history_valid <= 1'b1;
        history_data  <= debug_data;
      end
      if (access && bus_write && bus_address == REGISTER_HISTORY_ADDRESS) begin
        history_address <= bus_write_data[14:0];
        debug_address   <= {bus_write_data[14:8], 7'd0} + {4'd0, bus_write_data[14:8], 4'd0}
                           + {5'd0, bus_write_data[14:8], 3'd0} + 15'(bus_write_data[7:0]);
        debug_request   <= 1'b1;
        history_valid   <= 1'b0;
      end

      if (access && !bus_write) begin
        bus_read_data <= '0;
        case (bus_address)
          REGISTER_CONTROL:         bus_read_data <= {31'd0, enable};
          REGISTER_FORGETTING:      bus_read_data <= {15'd0, forgetting};
          REGISTER_REGULARIZATION:  bus_read_data <= {26'd0, regularization};
          REGISTER_SOLVE_INTERVAL:  bus_read_data <= {28'd0, solve_interval};
          REGISTER_CAPTURE_DELAY:   bus_read_data <= {20'd0, capture_offset};
          REGISTER_STATUS:          bus_read_data <= {23'd0, history_valid, recovery_active, solve_busy,
                                                      block_busy, arm, state};
          REGISTER_LAST_BLOCK:      bus_read_data <= {12'd0, last_block};
          REGISTER_HISTORY_ADDRESS: bus_read_data <= {17'd0, history_address};
          REGISTER_HISTORY_LOW:     bus_read_data <= history_data[31:0];
          REGISTER_HISTORY_MIDDLE:  bus_read_data <= history_data[63:32];
          REGISTER_HISTORY_HIGH:    bus_read_data <= {history_valid, 23'd0, history_data[71:64]};
          default:
            for (int c = 0; c < COUNTERS; c++)
              if (bus_address == REGISTER_COUNTERS + 8'(c))
                bus_read_data <= {16'd0, counter[c]};
        endcase
      end
    end

  assign bus_ready = answered && phase && !write_block;

  // TRIGGER EVENTS
  // The counters take their terms at the tracker edge that ends a core cycle
  // with phase high, so the terms are sampled in that cycle alone. The
  // register has no reset, so that the low phase clears it synchronously.
  // The phase is held high in a core reset, which passes the terms' reset
  // values through on the first core edge.
  always_ff @(posedge core_clock)
    if (!phase)
      tracker_events <= '0;
    else
      tracker_events <= {history_recovered, block_discarded, writeback_stale,
                         |{merge_underflow, solve_underflow}, |{merge_overflow, solve_overflow},
                         solve_error, solve_dropped, writeback_sent};

  logic unused;
  assign unused = copy_in_flight;

endmodule
