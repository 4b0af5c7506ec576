// Lag search, basis terms and block sums of one captured symbol.
module tracker_block
  import dpd_pkg::*;
(
  input  logic                core_clock,
  input  logic                phase,
  input  logic                divided_clock,
  input  logic                divided_enable,
  input  logic                write_block,
  input  logic                reset_n,

  input  logic                start,
  output logic                busy,
  output logic                done,                // one cycle, the block sums are complete
  output logic [4:0]          lag,

  output logic                capture_read,
  output logic [6:0]          observed_address,
  output logic [5:0]          actuator_address,
  input  sample_t             observed_data,
  input  sample_t             actuator_data,

  output logic                multiplier_request,
  output logic [63:0]         multiplier_a,
  output logic [63:0]         multiplier_b,
  input  logic signed [63:0]  multiplier_real,
  input  logic signed [63:0]  multiplier_imaginary,

  output logic                block_write,
  output logic [7:0]          block_address,
  output logic [85:0]         block_data           // {real[42:0], imaginary[42:0]}
);

  localparam int LAG_ALIGNMENT = 3;                   // y[i + l + 3] pairs with z[i]
  localparam int OPERAND_STAGE = 2;                   // memory data at the multiplier inputs
  localparam int RESULT_STAGE  = OPERAND_STAGE + 5;   // product out of the multiplier
  localparam int DRAIN         = RESULT_STAGE + 9;

  typedef enum logic [2:0] {
    IDLE, CORRELATE, MEASURE, BASIS, ACCUMULATE
  } step_t;

  // SEQUENCE
  // Every step is a loop of passes over samples. Passes of the lag search
  // and the block sums stream back to back. The basis passes read what the
  // pass before wrote, so each waits for the pipeline to drain.
  step_t     step;
  logic       issuing;
  logic [7:0] outer;            // lag, basis pass or history address
  logic [6:0] inner;            // sample
  logic [3:0] row, column;      // Gram entry, column 16 for the cross_term terms
  logic       cross_term;
  logic [4:0] drain;
  logic [6:0] inner_last;
  logic [7:0] outer_last;

  always_comb
    case (step)
      CORRELATE: begin
        inner_last = 7'(BLOCK_SAMPLES - 1);
        outer_last = 8'(DELAY_LAGS - 1);
      end
      MEASURE: begin
        inner_last = 7'(DELAY_LAGS - 1);
        outer_last = 8'd0;
      end
      BASIS: begin
        inner_last = 7'(BLOCK_SAMPLES + TAPS - 2);
        outer_last = 8'd6;
      end
      default: begin
        inner_last = 7'(BLOCK_SAMPLES - 1);
        outer_last = 8'(HISTORY_ENTRIES - 1);
      end
    endcase

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n) begin
      step   <= IDLE;
      issuing <= 1'b0;
      outer   <= '0;
      inner   <= '0;
      row     <= '0;
      column  <= '0;
      cross_term   <= 1'b0;
      drain   <= '0;
    end else if (divided_enable) begin
      if (issuing) begin
        inner <= inner + 7'd1;
        if (inner == inner_last) begin
          inner <= '0;
          outer <= outer + 8'd1;
          if (step == ACCUMULATE) begin
            if (!cross_term && column == 4'd15) begin
              cross_term <= row == 4'd15;
              row        <= row == 4'd15 ? 4'd0 : row + 4'd1;
              column     <= row + 4'd1;
            end else if (!cross_term)
              column <= column + 4'd1;
            else
              row <= row + 4'd1;
          end
          if (outer == outer_last || step == BASIS) begin
            issuing <= 1'b0;
            drain   <= 5'(DRAIN);
          end
        end
      end else if (drain != '0) begin
        drain <= drain - 5'd1;
        if (drain == 5'd1) begin
          issuing <= 1'b1;
          if (outer == outer_last + 8'd1) begin
            outer <= '0;
            case (step)
              CORRELATE: step <= MEASURE;
              MEASURE:   step <= BASIS;
              BASIS:     step <= ACCUMULATE;
              default: begin
                step   <= IDLE;
                issuing <= 1'b0;
              end
            endcase
          end
        end
      end else if (start) begin
        step   <= CORRELATE;
        issuing <= 1'b1;
        outer   <= '0;
        inner   <= '0;
        row     <= '0;
        column  <= '0;
        cross_term   <= 1'b0;
      end
    end

  assign busy = step != IDLE;
  assign done = step == ACCUMULATE && drain == 5'd1;

  // ADDRESSES
  // The basis memory holds slot q of basis sample s at {q, s}, where sample
  // i of tap k is s = i - k + 3. The lag search keeps its correlations in
  // slot 0, and the first basis passes keep p, p^2 and p^3 = (2u + 1)^q in
  // slots 1 to 3 until the terms of that order replace them.
  logic [2:0] pass;
  logic [1:0] slot_a, slot_b;
  logic [6:0] sample_a, sample_b;
  logic [8:0] basis_address_a, basis_address_b;

  assign pass = outer[2:0];

  always_comb begin
    sample_a = inner - 7'(row[3:2]) + 7'(LAG_ALIGNMENT);
    sample_b = inner - 7'(column[3:2]) + 7'(LAG_ALIGNMENT);
    slot_a   = row[1:0];
    slot_b   = column[1:0];
    case (step)
      MEASURE: begin
        sample_a = inner;
        sample_b = inner;
        slot_a   = 2'd0;
        slot_b   = 2'd0;
      end
      BASIS: begin
        sample_a = inner;
        sample_b = inner;
        slot_a   = pass == 3'd2 ? 2'd2 : 2'd1;
        case (pass)
          3'd3:    slot_b = 2'd3;
          3'd4:    slot_b = 2'd2;
          default: slot_b = 2'd1;
        endcase
      end
      default: ;
    endcase
  end

  assign basis_address_a = {slot_a, sample_a};
  assign basis_address_b = {slot_b, sample_b};

  assign capture_read     = issuing && step != MEASURE;
  assign observed_address = step == CORRELATE ? inner + 7'(outer) + 7'(LAG_ALIGNMENT) : inner + 7'(lag);
  assign actuator_address = inner[5:0];

  // PIPELINE TAGS
  typedef struct packed {
    step_t     step;
    logic [2:0] pass;
    logic       first;
    logic       last;
    logic       cross_term;
    logic [7:0] outer;
    logic [6:0] inner;
  } tag_t;

  tag_t [RESULT_STAGE:1] tag;
  logic [RESULT_STAGE:1] tag_valid;
  tag_t                  issue_tag;

  always_comb begin
    issue_tag.step = step;
    issue_tag.pass  = pass;
    issue_tag.first = inner == '0;
    issue_tag.last  = inner == inner_last;
    issue_tag.cross_term = cross_term;
    issue_tag.outer = outer;
    issue_tag.inner = inner;
  end

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      tag_valid <= '0;
    else if (divided_enable)
      tag_valid <= {tag_valid[RESULT_STAGE-1:1], issuing};

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      tag[1] <= issue_tag;
      for (int s = 2; s <= RESULT_STAGE; s++)
        tag[s] <= tag[s-1];
    end

  // OPERANDS
  // Capture data is valid only until the next tracker cycle's first core
  // cycle. It is registered at once and held one more cycle to line up with
  // the basis memory, which takes two.
  sample_t     observed_early, actuator_early;
  sample_t     observed_held, actuator_held;
  hfp_t        basis_a, basis_b;

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      observed_early <= observed_data;
      actuator_early <= actuator_data;
      observed_held  <= observed_early;
      actuator_held  <= actuator_early;
    end

  // -32768 keeps its magnitude 32768 through the 16-bit negation.
  function automatic logic [63:0] sample_operand(input sample_t sample, input logic conjugate);
    logic [15:0] real_part, imaginary_part;
    real_part      = sample[31:16];
    imaginary_part = sample[15:0];
    sample_operand = {real_part[15], 15'd0, real_part[15] ? 16'(-real_part) : real_part,
                      imaginary_part[15] ^ (conjugate && imaginary_part != '0), 15'd0,
                      imaginary_part[15] ? 16'(-imaginary_part) : imaginary_part};
  endfunction

  function automatic logic [63:0] conjugate(input logic [63:0] value);
    conjugate = {value[63:32], value[31] ^ (value[30:0] != '0), value[30:0]};
  endfunction

  // p^3 is below 2^27, so four times any power still fits 31 bits.
  function automatic logic [63:0] times_four(input logic [28:0] magnitude);
    times_four = {1'b0, magnitude, 2'b00, 32'd0};
  endfunction

  always_comb begin
    multiplier_a = sample_operand(observed_held, 1'b0);
    multiplier_b = basis_b[63:0];
    case (tag[OPERAND_STAGE].step)
      CORRELATE: begin
        multiplier_a = sample_operand(actuator_held, 1'b1);
        multiplier_b = sample_operand(observed_held, 1'b0);
      end
      MEASURE: begin
        multiplier_a = basis_a[63:0];
        multiplier_b = conjugate(basis_b[63:0]);
      end
      BASIS:
        case (tag[OPERAND_STAGE].pass)
          3'd0:       multiplier_b = sample_operand(observed_held, 1'b1);
          3'd1, 3'd2: multiplier_a = basis_a[63:0];
          3'd6:       multiplier_b = {1'b0, 31'd4, 32'd0};
          default:    multiplier_b = times_four(basis_b[60:32]);
        endcase
      default: begin
        multiplier_a = conjugate(basis_a[63:0]);
        multiplier_b = tag[OPERAND_STAGE].cross_term ? sample_operand(actuator_held, 1'b0) : basis_b[63:0];
      end
    endcase
  end

  assign multiplier_request = tag_valid[OPERAND_STAGE];

  logic [8:0] measure_exponent [OPERAND_STAGE+1:RESULT_STAGE];

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      measure_exponent[OPERAND_STAGE+1] <= 9'(basis_a[71:64]) + 9'(basis_b[71:64]);
      for (int s = OPERAND_STAGE + 2; s <= RESULT_STAGE; s++)
        measure_exponent[s] <= measure_exponent[s-1];
    end

  // BASIS TERMS
  // Orders 1 to 3 round half up with an arithmetic shift by 9q. The powers
  // of 2u + 1 and the terms go back as sign and magnitude.
  logic        basis_write;
  logic [8:0]  basis_write_address;
  hfp_t        basis_write_data;

  function automatic logic [31:0] sign_magnitude(input logic signed [63:0] value);
    logic [30:0] magnitude;
    magnitude      = 31'(value[63] ? -value : value);
    sign_magnitude = {value[63] && magnitude != '0, magnitude};
  endfunction

  function automatic logic signed [63:0] rounded(input logic signed [63:0] value, input int shift);
    rounded = (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  logic signed [63:0] term_real, term_imaginary;
  logic [1:0]         write_slot;
  logic [63:0]        power_index;

  assign power_index = 64'(multiplier_real) >> 23;

  always_comb begin
    term_real      = multiplier_real;
    term_imaginary = multiplier_imaginary;
    write_slot     = 2'd0;
    case (tag[RESULT_STAGE].pass)
      3'd0: begin
        term_real      = power_index > 64'd255 ? 64'sd511 : $signed({55'd0, power_index[7:0], 1'b1});
        term_imaginary = '0;
        write_slot     = 2'd1;
      end
      3'd1: write_slot = 2'd2;
      3'd2: write_slot = 2'd3;
      3'd3: begin
        term_real      = rounded(multiplier_real, 27);
        term_imaginary = rounded(multiplier_imaginary, 27);
        write_slot     = 2'd3;
      end
      3'd4: begin
        term_real      = rounded(multiplier_real, 18);
        term_imaginary = rounded(multiplier_imaginary, 18);
        write_slot     = 2'd2;
      end
      3'd5: begin
        term_real      = rounded(multiplier_real, 9);
        term_imaginary = rounded(multiplier_imaginary, 9);
        write_slot     = 2'd1;
      end
      default: ;
    endcase
  end

  // CORRELATION VALUES
  logic        value_valid;
  hfp_t        value;
  logic [7:0]  value_lag [4];
  step_t      value_step;

  // The rounded term is registered before it turns into sign and magnitude,
  // which keeps two carry chains out of one cycle.
  logic               term_valid;
  logic [8:0]         term_address;
  logic signed [63:0] term_real_held, term_imaginary_held;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      term_valid <= 1'b0;
    else if (divided_enable)
      term_valid <= tag_valid[RESULT_STAGE] && tag[RESULT_STAGE].step == BASIS;

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      term_address        <= {write_slot, tag[RESULT_STAGE].inner};
      term_real_held      <= term_real;
      term_imaginary_held <= term_imaginary;
    end

  always_comb begin
    basis_write         = term_valid;
    basis_write_address = term_address;
    basis_write_data    = {8'd0, sign_magnitude(term_real_held), sign_magnitude(term_imaginary_held)};
    if (value_valid && value_step == CORRELATE) begin
      basis_write         = 1'b1;
      basis_write_address = {2'd0, 7'(value_lag[3])};
      basis_write_data    = value;
    end
  end

  tracker_memory #(.WIDTH(72), .DEPTH(512)) basis_copy_a (
    .core_clock     (core_clock),
    .phase          (phase),
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .write_block    (write_block),
    .read_enable    (issuing && step != CORRELATE),
    .read_address   (basis_address_a),
    .read_data      (basis_a),
    .write_enable   (basis_write),
    .write_address  (basis_write_address),
    .write_data     (basis_write_data)
  );

  tracker_memory #(.WIDTH(72), .DEPTH(512)) basis_copy_b (
    .core_clock     (core_clock),
    .phase          (phase),
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .write_block    (write_block),
    .read_enable    (issuing && step != CORRELATE),
    .read_address   (basis_address_b),
    .read_data      (basis_b),
    .write_enable   (basis_write),
    .write_address  (basis_write_address),
    .write_data     (basis_write_data)
  );

  // SUMS
  // 44 bits hold the lag sums (below 2^37) and the block sums (below 2^42).
  logic signed [43:0] sum_real, sum_imaginary;
  logic               sum_ready;
  logic [7:0]         sum_outer;
  step_t             sum_step;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      sum_ready <= 1'b0;
    else if (divided_enable)
      sum_ready <= tag_valid[RESULT_STAGE] && tag[RESULT_STAGE].last
                   && (tag[RESULT_STAGE].step == CORRELATE || tag[RESULT_STAGE].step == ACCUMULATE);

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      if (tag_valid[RESULT_STAGE]) begin
        sum_real      <= (tag[RESULT_STAGE].first ? 44'sd0 : sum_real) + 44'(multiplier_real);
        sum_imaginary <= (tag[RESULT_STAGE].first ? 44'sd0 : sum_imaginary) + 44'(multiplier_imaginary);
      end
      sum_outer <= tag[RESULT_STAGE].outer;
      sum_step <= tag[RESULT_STAGE].step;
    end

  assign block_write   = sum_ready && sum_step == ACCUMULATE;
  assign block_address = sum_outer;
  assign block_data    = {sum_real[42:0], sum_imaginary[42:0]};

  // LAG MEASURE
  // One renormalization serves from_integer of each lag sum and the measure
  // mul(c, conj(c)). A later lag wins only with a strictly larger measure.
  logic               measure_in;
  logic signed [63:0] normalize_real, normalize_imaginary;
  logic signed [11:0] normalize_exponent;
  logic               value_overflow, value_underflow;
  step_t             step_delay [4];
  logic [38:0]        best;             // e and mr of the largest measure

  assign measure_in = tag_valid[RESULT_STAGE] && tag[RESULT_STAGE].step == MEASURE;

  always_comb begin
    if (measure_in) begin
      normalize_real      = multiplier_real;
      normalize_imaginary = multiplier_imaginary;
      normalize_exponent  = $signed({3'd0, measure_exponent[RESULT_STAGE]}) - 12'sd158;
    end else begin
      normalize_real      = 64'(sum_real);
      normalize_imaginary = 64'(sum_imaginary);
      normalize_exponent  = 12'sd158;
    end
  end

  hfp_normalize #(.WIDTH(64)) value_normalize (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .in_valid       (measure_in || (sum_ready && sum_step == CORRELATE)),
    .in_real        (normalize_real),
    .in_imaginary   (normalize_imaginary),
    .in_exponent    (normalize_exponent),
    .out_valid      (value_valid),
    .out_value      (value),
    .out_overflow   (value_overflow),
    .out_underflow  (value_underflow)
  );

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      value_lag[0]   <= measure_in ? 8'(tag[RESULT_STAGE].inner) : sum_outer;
      if (measure_in)
        step_delay[0] <= MEASURE;
      else
        step_delay[0] <= CORRELATE;
      for (int s = 1; s < 4; s++) begin
        value_lag[s]   <= value_lag[s-1];
        step_delay[s] <= step_delay[s-1];
      end
    end

  assign value_step = step_delay[3];

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n) begin
      lag  <= '0;
      best <= '0;
    end else if (divided_enable && value_valid && value_step == MEASURE) begin
      if (value_lag[3] == '0 || value[71:64] > best[38:31]
          || (value[71:64] == best[38:31] && value[62:32] > best[30:0])) begin
        lag  <= value_lag[3][4:0];
        best <= {value[71:64], value[62:32]};
      end
    end

  // The lag measure stays between e = 98 and 174, so it never saturates.
  logic unused;
  assign unused = value_overflow || value_underflow;

endmodule
