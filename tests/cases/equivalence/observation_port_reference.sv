// Form of observation_port at commit 24aadf7, the reference of the equivalence proof.
module observation_port_reference (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] obs_data_bits,        // [lane*4 +: 4], bit 3 first
  input  logic [3:0]  obs_frame_bits,
  input  logic        realign,

  output logic        obs_delay_load,
  output logic [4:0]  obs_delay_move,
  output logic        obs_delay_direction,

  output logic [31:0] sample,
  output logic        sample_valid,

  output logic        locked,
  output logic        bit_aligned,
  output logic [1:0]  word_offset,
  output logic [6:0]  delay_tap,
  output logic [6:0]  eye_width,
  output logic        frame_error,          // one per word cycle with a wrong frame while locked
  output logic        lock_lost
);

  localparam logic [7:0] FRAME = 8'b1111_0000;
  localparam int SETTLE_CYCLES  = 16;
  localparam int WINDOW_CYCLES  = 256;
  localparam int MIN_EYE        = 8;
  localparam int LOCK_WORDS     = 64;
  localparam int LOSS_ERRORS    = 4;

  // LANE HISTORY
  logic [11:0] frame_history;
  logic [47:0] data_history;           // [lane*12 +: 12]

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_history <= '0;
      data_history  <= '0;
    end else begin
      frame_history <= {frame_history[7:0], obs_frame_bits};
      for (int lane = 0; lane < 4; lane++)
        data_history[lane*12 +: 12] <= {data_history[lane*12 +: 8], obs_data_bits[lane*4 +: 4]};
    end
  end

  // FRAME CHECKS
  // Any eight consecutive frame bits must be a rotation of 1111 0000 when
  // every bit is sampled inside its eye.
  logic [7:0] frame_window;
  logic       window_valid;
  logic [3:0] word_match;

  assign frame_window = frame_history[7:0];

  always_comb begin
    window_valid = 1'b0;
    for (int rotation = 0; rotation < 8; rotation++)
      if (frame_window == ((FRAME >> rotation) | (FRAME << (8 - rotation))))
        window_valid = 1'b1;
    for (int offset = 0; offset < 4; offset++)
      word_match[offset] = frame_history[11-offset -: 8] == FRAME;
  end

  // ALIGNMENT SEQUENCE
  typedef enum logic [2:0] {
    LOAD,
    SETTLE,
    MEASURE,
    STEP,
    RETURN,
    FIND_WORD,
    CONFIRM,
    LOCKED
  } state_t;

  state_t      state;
  logic [8:0]  count;
  logic        tap_good;
  logic        seen_bad;
  logic [6:0]  run_length;
  logic [6:0]  return_steps;
  logic        between_words;      // low in the cycle that completes a word
  logic [6:0]  confirmed;
  logic [2:0]  errors;

  assign bit_aligned = state == FIND_WORD || state == CONFIRM || state == LOCKED;
  assign locked      = state == LOCKED;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state               <= LOAD;
      count               <= '0;
      tap_good            <= 1'b0;
      seen_bad            <= 1'b0;
      run_length          <= '0;
      return_steps        <= '0;
      delay_tap           <= '0;
      eye_width           <= '0;
      word_offset         <= '0;
      between_words          <= 1'b0;
      confirmed           <= '0;
      errors              <= '0;
      obs_delay_load      <= 1'b1;
      obs_delay_move      <= '0;
      obs_delay_direction <= 1'b0;
      frame_error         <= 1'b0;
      lock_lost           <= 1'b0;
    end else begin
      obs_delay_load <= 1'b0;
      obs_delay_move <= '0;
      frame_error    <= 1'b0;
      lock_lost      <= 1'b0;
      between_words     <= !between_words;
      count          <= count + 9'd1;

      if (realign) begin
        state          <= LOAD;
        obs_delay_load <= 1'b1;
      end else begin
        case (state)
          LOAD: begin
            delay_tap  <= '0;
            seen_bad   <= 1'b0;
            run_length <= '0;
            count      <= '0;
            state      <= SETTLE;
          end

          SETTLE: if (count == 9'(SETTLE_CYCLES)) begin
            count    <= '0;
            tap_good <= 1'b1;
            state    <= MEASURE;
          end

          MEASURE: begin
            if (!window_valid)
              tap_good <= 1'b0;
            if (count == 9'(WINDOW_CYCLES))
              state <= STEP;
          end

          // Scan upward for a bad tap, then the run of good taps after it.
          // The eye ends at the next bad tap or at the last tap.
          STEP: begin
            count <= '0;
            if (!tap_good && seen_bad && run_length >= 7'(MIN_EYE)) begin
              eye_width    <= run_length;
              return_steps <= 7'd1 + (run_length - 7'd1) / 7'd2;
              state        <= RETURN;
            end else if (delay_tap == 7'd127) begin
              if (seen_bad && tap_good && run_length >= 7'(MIN_EYE - 1)) begin
                eye_width    <= run_length + 7'd1;
                return_steps <= run_length / 7'd2;
                state        <= RETURN;
              end else begin
                obs_delay_load <= 1'b1;
                state          <= LOAD;
              end
            end else begin
              if (!tap_good) begin
                seen_bad   <= 1'b1;
                run_length <= '0;
              end else if (seen_bad)
                run_length <= run_length + 7'd1;
              obs_delay_move      <= 5'b11111;
              obs_delay_direction <= 1'b0;
              delay_tap           <= delay_tap + 7'd1;
              state               <= SETTLE;
            end
          end

          RETURN: begin
            if (return_steps == 7'd0) begin
              state <= FIND_WORD;
            end else if (count[3:0] == 4'd15) begin
              obs_delay_move      <= 5'b11111;
              obs_delay_direction <= 1'b1;
              delay_tap           <= delay_tap - 7'd1;
              return_steps        <= return_steps - 7'd1;
            end
          end

          FIND_WORD: begin
            for (int offset = 0; offset < 4; offset++)
              if (word_match[offset]) begin
                word_offset   <= 2'(offset);
                between_words <= 1'b1;
                confirmed   <= '0;
                state       <= CONFIRM;
              end
          end

          CONFIRM: if (!between_words) begin
            if (!word_match[word_offset])
              state <= FIND_WORD;
            else if (confirmed == 7'(LOCK_WORDS - 1)) begin
              errors <= '0;
              state  <= LOCKED;
            end else
              confirmed <= confirmed + 7'd1;
          end

          LOCKED: if (!between_words) begin
            if (word_match[word_offset])
              errors <= '0;
            else begin
              frame_error <= 1'b1;
              errors      <= errors + 3'd1;
              if (errors == 3'(LOSS_ERRORS - 1)) begin
                lock_lost      <= 1'b1;
                obs_delay_load <= 1'b1;
                state          <= LOAD;
              end
            end
          end

          default: state <= LOAD;
        endcase
      end
    end
  end

  // SAMPLE OUTPUT
  // A word cycle is the cycle in which the whole frame byte sits in the
  // history at the found offset, so every lane's byte sits at that offset too.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= locked && !between_words;
      if (!between_words)
        for (int lane = 0; lane < 4; lane++)
          sample[(3-lane)*8 +: 8] <= data_history[lane*12 + 4 - 32'(word_offset) +: 8];
    end
  end

endmodule
