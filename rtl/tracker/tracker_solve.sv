// LDL^H solve of the regularized normal equations in the solve workspace.
module tracker_solve
  import dpd_pkg::*;
(
  input  logic                       core_clock,
  input  logic                       phase,
  input  logic                       divided_clock,
  input  logic                       divided_enable,
  input  logic                       write_block,
  input  logic                       reset_n,

  input  logic                       start,
  output logic                       busy,
  output logic                       failed,             // with the deltas: a pivot was not positive or a value saturated

  // Workspace fill from the merge pipeline's copy
  input  logic                       fill_write,
  input  logic [7:0]                 fill_address,
  input  hfp_t                       fill_data,

  input  logic [COEFFICIENTS*36-1:0] blend,

  output logic                       multiplier_request,
  output logic [63:0]                multiplier_a,
  output logic [63:0]                multiplier_b,
  input  logic signed [63:0]         multiplier_real,
  input  logic signed [63:0]         multiplier_imaginary,

  output logic                       delta_valid,
  output logic [3:0]                 delta_index,
  output logic [39:0]                delta,              // {dI[19:0], dQ[19:0]}
  input  logic                       delta_taken,

  output logic [2:0]                 overflow,           // saturating renormalizations this cycle
  output logic [2:0]                 underflow,
  output logic                       solve_error
);

  // Workspace map: A(r, c) of the upper triangle at 0 to 135, g(r) at 136 + r,
  // the pivots d(k) at 152 + k and the row factors t(k) at 168 + k.
  localparam logic [7:0] CROSS  = 8'd136;
  localparam logic [7:0] PIVOT  = 8'd152;
  localparam logic [7:0] FACTOR = 8'd168;

  localparam int OPERAND_STAGE = 2;
  localparam int PRODUCT_STAGE = OPERAND_STAGE + 5;
  localparam int SCALED_STAGE  = PRODUCT_STAGE + 4;
  localparam int WRITE_STAGE   = SCALED_STAGE + 7;
  localparam int READ_WAIT     = 3;                           // single read, request to data
  localparam int CONVERT_LATENCY = 5;
  localparam int CHAIN_GAP     = WRITE_STAGE - SCALED_STAGE + OPERAND_STAGE + 1;  // running sum, issue to issue
  localparam int RESULT_GAP    = WRITE_STAGE + 1;             // result read as R by the next issue

  function automatic logic [7:0] row_base(input logic [3:0] row);
    logic [7:0] base;
    base = '0;
    for (int r = 0; r < 16; r++)
      if (4'(r) < row)
        base = base + 8'(16 - r);
    row_base = base;
  endfunction

  function automatic logic [7:0] entry(input logic [3:0] row, input logic [3:0] column);
    entry = row_base(row) + 8'(column) - 8'(row);
  endfunction

  // STEPS
  // Each step is a sequence of rounds of product steps. A round waits for
  // the running sums or results that it reads, and a step ends with a drain.
  typedef enum logic [3:0] {
    IDLE, FACTORS, UPDATE, PIVOT_READ, PIVOT_WAIT, SCALE_ROW, FORWARD, BACKWARD,
    CONVERT, CONVERT_WAIT, DRAIN
  } step_t;

  step_t       step, after_drain;
  logic [3:0]  row;                  // j of the factorization
  logic [4:0]  round;
  logic [4:0]  operation;
  logic [4:0]  round_operations;
  logic [4:0]  rounds;
  logic [4:0]  timer;
  logic [4:0]  round_length;
  logic [4:0]  spacing;
  logic [4:0]  since_issue;          // cycles after the last issue, saturating
  logic [4:0]  wait_count;
  logic [3:0]  convert_index;
  logic        issue_now;

  always_comb begin
    rounds           = 5'd1;
    round_operations = 5'd0;
    round_length     = 5'd0;
    spacing          = 5'd1;
    case (step)
      FACTORS:   round_operations = 5'(row);
      UPDATE: begin
        rounds           = 5'(row);
        round_operations = 5'd16 - 5'(row);
        round_length     = 5'(CHAIN_GAP);
      end
      SCALE_ROW: round_operations = 5'd15 - 5'(row);
      FORWARD: begin
        rounds           = 5'd15;
        round_operations = 5'd15 - round;
        round_length     = 5'(RESULT_GAP);
      end
      BACKWARD: begin
        rounds           = 5'd16;
        round_operations = round + 5'd1;
        spacing          = 5'(CHAIN_GAP);
      end
      default: ;
    endcase
  end

  // Fields of one product step: result = P - Q R, or Q R without P
  logic [3:0] k_index, m_index, r_index;
  logic [7:0] issue_q, issue_r, issue_p, issue_destination;
  logic       issue_conjugate, issue_subtract;

  always_comb begin
    k_index           = round[3:0];
    m_index           = 4'(5'(row) + operation);
    r_index           = 4'(round + operation + 5'd1);
    issue_q           = '0;
    issue_r           = '0;
    issue_p           = '0;
    issue_destination = '0;
    issue_conjugate   = 1'b0;
    issue_subtract    = 1'b0;
    case (step)
      // t(k) = d(k) conj(A(k, j))
      FACTORS: begin
        issue_q           = entry(operation[3:0], row);
        issue_r           = PIVOT + 8'(operation);
        issue_destination = FACTOR + 8'(operation);
        issue_conjugate   = 1'b1;
      end
      // w(m) = w(m) - t(k) A(k, m), with w(m) kept in A(j, m)
      UPDATE: begin
        issue_q           = entry(k_index, m_index);
        issue_r           = FACTOR + 8'(k_index);
        issue_p           = entry(row, m_index);
        issue_destination = entry(row, m_index);
        issue_subtract    = 1'b1;
      end
      // A(j, m) = w(m) / d(j)
      SCALE_ROW: begin
        issue_q           = entry(row, m_index + 4'd1);
        issue_r           = entry(row, row);
        issue_destination = entry(row, m_index + 4'd1);
      end
      // g(r) = g(r) - conj(A(k, r)) g(k)
      FORWARD: begin
        issue_q           = entry(k_index, r_index);
        issue_r           = CROSS + 8'(k_index);
        issue_p           = CROSS + 8'(r_index);
        issue_destination = CROSS + 8'(r_index);
        issue_conjugate   = 1'b1;
        issue_subtract    = 1'b1;
      end
      // g(r) = g(r) / d(r), then g(r) = g(r) - A(r, m) g(m) for ascending m
      BACKWARD: begin
        issue_destination = CROSS + 8'(4'd15 - k_index);
        if (operation == '0) begin
          issue_q = CROSS + 8'(4'd15 - k_index);
          issue_r = entry(4'd15 - k_index, 4'd15 - k_index);
        end else begin
          issue_q        = entry(4'd15 - k_index, 4'(5'd15 - round + operation));
          issue_r        = CROSS + 8'(4'(5'd15 - round + operation));
          issue_p        = CROSS + 8'(4'd15 - k_index);
          issue_subtract = 1'b1;
        end
      end
      default: ;
    endcase
  end

  assign issue_now = (step == FACTORS || step == UPDATE || step == SCALE_ROW || step == FORWARD || step == BACKWARD)
                     && operation < round_operations && (operation == '0 || since_issue >= spacing - 5'd1);

  // Pivot and reciprocal
  logic  pivot_valid;
  hfp_t  pivot;
  logic  reciprocal_done;
  hfp_t  reciprocal_result;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n) begin
      step          <= IDLE;
      after_drain   <= IDLE;
      row           <= '0;
      round         <= '0;
      operation     <= '0;
      timer         <= '0;
      since_issue   <= '1;
      wait_count    <= '0;
      convert_index <= '0;
    end else if (divided_enable) begin
      if (timer != '1)
        timer <= timer + 5'd1;

      if (issue_now)
        since_issue <= '0;
      else if (since_issue != '1)
        since_issue <= since_issue + 5'd1;

      if (issue_now)
        operation <= operation + 5'd1;

      case (step)
        IDLE:
          if (start) begin
            row       <= '0;
            round     <= '0;
            operation <= '0;
            timer     <= '0;
            step      <= PIVOT_READ;
            wait_count <= '0;
          end

        FACTORS, UPDATE, SCALE_ROW, FORWARD, BACKWARD:
          if (operation == round_operations && timer >= round_length && since_issue >= spacing - 5'd1) begin
            operation <= '0;
            timer     <= '0;
            if (round + 5'd1 < rounds)
              round <= round + 5'd1;
            else begin
              round      <= '0;
              step       <= DRAIN;
              wait_count <= 5'(WRITE_STAGE);
              case (step)
                FACTORS:   after_drain <= UPDATE;
                UPDATE:    after_drain <= PIVOT_READ;
                SCALE_ROW:
                  if (row == 4'd15)
                    after_drain <= FORWARD;
                  else
                    after_drain <= FACTORS;
                FORWARD:   after_drain <= BACKWARD;
                default:   after_drain <= CONVERT;
              endcase
              if (step == SCALE_ROW && row != 4'd15)
                row <= row + 4'd1;
            end
          end

        // d(j) = Re w(j) renormalized, and A(j, j) = recip(d(j))
        PIVOT_READ: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(READ_WAIT))
            step <= PIVOT_WAIT;
        end

        PIVOT_WAIT:
          if (reciprocal_done) begin
            step      <= SCALE_ROW;
            operation <= '0;
            timer     <= '0;
          end

        CONVERT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(READ_WAIT + CONVERT_LATENCY))
            step <= CONVERT_WAIT;
        end

        CONVERT_WAIT:
          if (delta_taken) begin
            wait_count    <= '0;
            convert_index <= convert_index + 4'd1;
            if (convert_index == 4'd15)
              step <= IDLE;
            else
              step <= CONVERT;
          end

        DRAIN: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            step       <= after_drain;
            wait_count <= '0;
            operation  <= '0;
            timer      <= '0;
          end
        end

        default: step <= IDLE;
      endcase

      // A step without product steps falls through at once.
      if ((step == FACTORS || step == UPDATE) && row == '0) begin
        if (step == FACTORS)
          step <= UPDATE;
        else
          step <= PIVOT_READ;
        wait_count <= '0;
      end
    end

  assign busy = step != IDLE;

  // ISSUE REGISTER
  logic       issued;
  logic [7:0] q_address, r_address;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      issued <= 1'b0;
    else if (divided_enable)
      issued <= issue_now;

  typedef struct packed {
    logic       conjugate;
    logic       subtract;
    logic [7:0] p_address;
    logic [7:0] destination;
  } tag_t;

  tag_t                 issue_tag;
  tag_t                 issue_held;     // fields of the issue register, so the tags follow it
  tag_t [WRITE_STAGE:1] tag;
  logic [WRITE_STAGE:1] tag_valid;

  assign issue_tag = '{issue_conjugate, issue_subtract, issue_p, issue_destination};

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      tag_valid <= '0;
    else if (divided_enable)
      tag_valid <= {tag_valid[WRITE_STAGE-1:1], issued};

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      q_address <= step == PIVOT_READ ? entry(row, row) : step == CONVERT ? CROSS + 8'(convert_index) : issue_q;
      r_address <= issue_r;
      tag[1]    <= issue_held;
      for (int s = 2; s <= WRITE_STAGE; s++)
        tag[s] <= tag[s-1];
    end

  always_ff @(posedge divided_clock)
    if (divided_enable)
      issue_held <= issue_tag;

  // WORKSPACE
  // Three copies give Q, R and P a read port each. P is read late, so that it
  // arrives with the renormalized product.
  hfp_t       data_q, data_r, data_p;
  logic       write;
  logic [7:0] write_address;
  hfp_t       write_data;
  hfp_t       result;
  logic       read_p;
  logic [7:0] p_read_address;

  assign read_p         = tag_valid[SCALED_STAGE - OPERAND_STAGE] && tag[SCALED_STAGE - OPERAND_STAGE].subtract;
  assign p_read_address = tag[SCALED_STAGE - OPERAND_STAGE].p_address;

  always_comb begin
    write         = fill_write;
    write_address = fill_address;
    write_data    = fill_data;
    if (tag_valid[WRITE_STAGE]) begin
      write         = 1'b1;
      write_address = tag[WRITE_STAGE].destination;
      write_data    = result;
    end else if (pivot_valid) begin
      write         = 1'b1;
      write_address = PIVOT + 8'(row);
      write_data    = pivot;
    end else if (reciprocal_done) begin
      write         = 1'b1;
      write_address = entry(row, row);
      write_data    = reciprocal_result;
    end
  end

  logic [7:0]  copy_read_address [3];
  logic [2:0]  copy_read_enable;
  hfp_t        copy_data [3];

  assign copy_read_address[0] = q_address;
  assign copy_read_address[1] = r_address;
  assign copy_read_address[2] = p_read_address;
  assign copy_read_enable     = {read_p, issued,
                                 issued || step == PIVOT_READ || step == CONVERT || step == CONVERT_WAIT};
  assign data_q               = copy_data[0];
  assign data_r               = copy_data[1];
  assign data_p               = copy_data[2];

  for (genvar c = 0; c < 3; c++) begin : workspace
    tracker_memory #(.WIDTH(72), .DEPTH(512)) copy (
      .core_clock     (core_clock),
      .phase          (phase),
      .divided_clock  (divided_clock),
      .divided_enable (divided_enable),
      .write_block    (write_block),
      .read_enable    (copy_read_enable[c]),
      .read_address   ({1'b0, copy_read_address[c]}),
      .read_data      (copy_data[c]),
      .write_enable   (write),
      .write_address  ({1'b0, write_address}),
      .write_data     (write_data)
    );
  end

  // PRODUCT
  hfp_t operand_q;

  assign operand_q = tag[OPERAND_STAGE].conjugate
                     ? {data_q[71:32], data_q[31] ^ (data_q[30:0] != '0), data_q[30:0]} : data_q;

  assign multiplier_request = tag_valid[OPERAND_STAGE];
  assign multiplier_a       = operand_q[63:0];
  assign multiplier_b       = data_r[63:0];

  logic signed [11:0] product_exponent [OPERAND_STAGE+1:PRODUCT_STAGE];

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      product_exponent[OPERAND_STAGE+1] <= $signed({4'd0, operand_q[71:64]}) + $signed({4'd0, data_r[71:64]}) - 12'sd158;
      for (int s = OPERAND_STAGE + 2; s <= PRODUCT_STAGE; s++)
        product_exponent[s] <= product_exponent[s-1];
    end

  hfp_t product;
  logic product_valid, product_overflow, product_underflow;

  hfp_normalize #(.WIDTH(64)) product_normalize (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .in_valid       (tag_valid[PRODUCT_STAGE]),
    .in_real        (multiplier_real),
    .in_imaginary   (multiplier_imaginary),
    .in_exponent    (product_exponent[PRODUCT_STAGE]),
    .out_valid      (product_valid),
    .out_value      (product),
    .out_overflow   (product_overflow),
    .out_underflow  (product_underflow)
  );

  // SUM
  logic result_overflow, result_underflow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic result_valid;    // equal to the write stage's valid bit
  /* verilator lint_on UNUSEDSIGNAL */

  hfp_add add (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .in_valid       (product_valid),
    .in_a           (tag[SCALED_STAGE].subtract ? data_p : 72'd0),
    .in_b           (product),
    .in_subtract    (tag[SCALED_STAGE].subtract),
    .out_valid      (result_valid),
    .out_value      (result),
    .out_overflow   (result_overflow),
    .out_underflow  (result_underflow)
  );

  // PIVOT
  logic pivot_overflow, pivot_underflow;
  logic pivot_start;

  assign pivot_start = step == PIVOT_READ && wait_count == 5'(READ_WAIT);

  hfp_normalize #(.WIDTH(33)) pivot_normalize (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .in_valid       (pivot_start),
    .in_real        (data_q[63] ? -$signed({2'b00, data_q[62:32]}) : $signed({2'b00, data_q[62:32]})),
    .in_imaginary   (33'sd0),
    .in_exponent    ($signed({4'd0, data_q[71:64]})),
    .out_valid      (pivot_valid),
    .out_value      (pivot),
    .out_overflow   (pivot_overflow),
    .out_underflow  (pivot_underflow)
  );

  logic reciprocal_overflow, reciprocal_underflow, reciprocal_error;

  hfp_reciprocal reciprocal (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .start          (pivot_valid),
    .divisor        (pivot[71:32]),
    .done           (reciprocal_done),
    .result         (reciprocal_result),
    .solve_error    (reciprocal_error),
    .overflow       (reciprocal_overflow),
    .underflow      (reciprocal_underflow)
  );

  assign overflow    = 3'(product_overflow) + 3'(result_overflow) + 3'(pivot_overflow) + 3'(reciprocal_overflow);
  assign underflow   = 3'(product_underflow) + 3'(result_underflow) + 3'(pivot_underflow) + 3'(reciprocal_underflow);
  assign solve_error = reciprocal_error;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      failed <= 1'b0;
    else if (divided_enable) begin
      if (start)
        failed <= 1'b0;
      else if (overflow != '0 || reciprocal_error)
        failed <= 1'b1;
    end

  // CONVERSION
  logic [35:0]        prior;

  always_comb begin
    prior = '0;
    for (int r = 0; r < COEFFICIENTS; r++)
      if (convert_index == 4'(r))
        prior = blend[r*36 +: 36];
  end

  logic signed [17:0] converted_real, converted_imaginary;

  hfp_coefficient convert_real (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .exponent    (data_q[71:64]),
    .sign        (data_q[63]),
    .magnitude   (data_q[62:32]),
    .order       (convert_index[1:0]),
    .coefficient (converted_real)
  );

  hfp_coefficient convert_imaginary (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .exponent    (data_q[71:64]),
    .sign        (data_q[31]),
    .magnitude   (data_q[30:0]),
    .order       (convert_index[1:0]),
    .coefficient (converted_imaginary)
  );

  always_ff @(posedge divided_clock)
    if (divided_enable && step == CONVERT && wait_count == 5'(READ_WAIT + CONVERT_LATENCY))
      delta <= {20'(converted_real) - 20'($signed(prior[35:18])),
                20'(converted_imaginary) - 20'($signed(prior[17:0]))};

  assign delta_valid = step == CONVERT_WAIT;
  assign delta_index = convert_index;

endmodule
