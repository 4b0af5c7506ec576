// History merge pipeline with its operation queue, scoreboard and clear scanner.
module tracker_merge
  import dpd_pkg::*;
(
  input  logic                       core_clock,
  input  logic                       phase,
  input  logic                       divided_clock,
  input  logic                       divided_enable,
  input  logic                       write_block,
  input  logic                       reset_n,

  // Operations from the sequencer
  input  logic                       operation_push,
  input  logic                       operation_copy,      // solve copy, else merge
  input  logic [6:0]                 operation_set,       // path * 32 + set
  output logic                       operation_accepted,
  output logic                       block_released,      // the last block entry has been read
  input  logic                       workspace_busy,
  output logic                       copy_in_flight,
  output logic                       copy_finished,       // the last copied entry is written
  output logic                       recovery_active,

  // Clear and dirty flags, held in the core clock
  input  logic [PATHS*SETS-1:0]      clear_request,
  input  logic [PATHS*SETS-1:0]      history_dirty,
  output logic                       clear_taken,
  output logic [6:0]                 clear_taken_set,
  output logic                       dirty_mark,
  output logic [6:0]                 dirty_mark_set,
  output logic                       dirty_release,
  output logic [6:0]                 dirty_release_set,

  // Settings
  input  logic [16:0]                forgetting,
  input  logic [5:0]                 regularization,

  // Block accumulator write port
  input  logic                       block_write,
  input  logic [7:0]                 block_address,
  input  logic [85:0]                block_data,          // {real[42:0], imaginary[42:0]}

  // Shared multiplier
  output logic                       multiplier_request,
  output logic [63:0]                multiplier_a,
  output logic [63:0]                multiplier_b,
  input  logic signed [63:0]         multiplier_real,
  input  logic signed [63:0]         multiplier_imaginary,

  // Workspace write port
  output logic                       workspace_write,
  output logic [7:0]                 workspace_address,
  output hfp_t                       workspace_data,

  // Debug read of one history entry
  input  logic                       debug_request,
  input  logic [14:0]                debug_address,
  output logic                       debug_accepted,
  output logic                       debug_done,
  output hfp_t                       debug_data,

  output logic [1:0]                 overflow,            // saturating renormalizations this cycle
  output logic [1:0]                 underflow,
  output logic                       copy_overflow,
  output logic                       merge_finished,      // the last merged entry is written
  output logic                       history_recovered
);

  localparam logic [1:0] OPERATION_MERGE = 2'd0;
  localparam logic [1:0] OPERATION_CLEAR = 2'd1;
  localparam logic [1:0] OPERATION_COPY  = 2'd2;

  localparam int QUEUE_DEPTH = 4;
  localparam int SLOTS       = 2;

  // Pipeline cycles counted from the issue register
  localparam int READ_STAGE    = 3;   // history and block entries out of their memories
  localparam int PRODUCT_STAGE = 8;   // multiplier result
  localparam int SCALED_STAGE  = 12;  // scaled history renormalized
  localparam int BLOCK_STAGE   = 7;   // block renormalized
  localparam int WRITE_STAGE   = 19;  // sum renormalized and written

  // CLEAR SCANNER
  // After a datapath reset the scanner walks the dirty flags once in set order
  // and nothing else is queued until it has finished. Afterwards it walks the
  // clear requests. Every set takes two cycles, one to read its flag and one
  // to queue the clear.
  logic       scan_read;
  logic [6:0] scan_set;
  logic       scan_flag;
  logic       scan_push;
  logic       queue_full;

  assign scan_push = !scan_read && scan_flag;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n) begin
      recovery_active <= 1'b1;
      scan_read       <= 1'b1;
      scan_set        <= '0;
      scan_flag       <= 1'b0;
    end else if (divided_enable) begin
      if (scan_read) begin
        scan_flag <= recovery_active ? history_dirty[scan_set] : clear_request[scan_set];
        scan_read <= 1'b0;
      end else if (!scan_flag || !queue_full) begin
        scan_flag <= 1'b0;
        scan_read <= 1'b1;
        scan_set  <= scan_set + 7'd1;
        if (scan_set == 7'd127)
          recovery_active <= 1'b0;
      end
    end

  assign clear_taken       = scan_push && !queue_full;
  assign clear_taken_set   = scan_set;
  assign history_recovered = clear_taken && recovery_active;

  // QUEUE
  logic [1:0] queue_type [QUEUE_DEPTH];
  logic [6:0] queue_set  [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic       push, pop;
  logic [1:0] push_type;
  logic [6:0] push_set;

  assign queue_full         = queue_count == 3'(QUEUE_DEPTH);
  assign operation_accepted = operation_push && !scan_push && !recovery_active && !queue_full;
  assign push               = clear_taken || operation_accepted;
  assign push_type          = clear_taken ? OPERATION_CLEAR : operation_copy ? OPERATION_COPY : OPERATION_MERGE;
  assign push_set           = clear_taken ? scan_set : operation_set;
  assign dirty_mark         = operation_accepted && !operation_copy;
  assign dirty_mark_set     = operation_set;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      queue_count <= '0;
    else if (divided_enable)
      queue_count <= queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        logic [2:0] target;
        target = 3'(q) + 3'(pop);
        if (push && 3'(q) == queue_count - 3'(pop)) begin
          queue_type[q] <= push_type;
          queue_set[q]  <= push_set;
        end else if (pop && target < 3'(QUEUE_DEPTH)) begin
          queue_type[q] <= queue_type[target[1:0]];
          queue_set[q]  <= queue_set[target[1:0]];
        end
      end
    end

  // SCOREBOARD
  logic [SLOTS-1:0] slot_busy;
  logic [6:0]       slot_set [SLOTS];
  logic             head_in_flight;
  logic             free_slot;
  logic             release_slot_valid;
  logic             release_slot;

  always_comb begin
    head_in_flight = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_busy[s] && slot_set[s] == queue_set[0])
        head_in_flight = 1'b1;
  end

  assign free_slot = slot_busy[0];

  // ISSUE
  logic       issuing;
  logic [1:0] issue_type;
  logic [7:0] issue_entry;
  logic       issue_slot;
  logic [14:0] issue_address;
  logic       start;

  assign start = queue_count != '0 && !issuing && !head_in_flight && slot_busy != '1
                 && !(queue_type[0] == OPERATION_COPY && (workspace_busy || copy_in_flight));
  assign pop   = start;

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n) begin
      issuing   <= 1'b0;
      slot_busy <= '0;
    end else if (divided_enable) begin
      if (start)
        issuing <= 1'b1;
      else if (issue_entry == 8'(HISTORY_ENTRIES - 1))
        issuing <= 1'b0;

      for (int s = 0; s < SLOTS; s++) begin
        if (release_slot_valid && release_slot == 1'(s))
          slot_busy[s] <= 1'b0;
        if (start && free_slot == 1'(s))
          slot_busy[s] <= 1'b1;
      end
    end

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      if (start) begin
        issue_type    <= queue_type[0];
        issue_entry   <= '0;
        issue_slot    <= free_slot;
        issue_address <= {queue_set[0], 7'd0} + {4'd0, queue_set[0], 4'd0} + {5'd0, queue_set[0], 3'd0};
        slot_set[free_slot] <= queue_set[0];
      end else if (issuing) begin
        issue_entry   <= issue_entry + 8'd1;
        issue_address <= issue_address + 15'd1;
      end
    end

  assign block_released = issuing && issue_type == OPERATION_MERGE && issue_entry == 8'(HISTORY_ENTRIES - 1);

  // PIPELINE METADATA
  typedef struct packed {
    logic [1:0]  kind;
    logic        last;
    logic        slot;
    logic        diagonal;
    logic [7:0]  entry;
    logic [14:0] address;
    logic [6:0]  set;
  } stage_t;

  stage_t [WRITE_STAGE:1]  stage;
  stage_t                  issue_stage;
  logic [WRITE_STAGE:1]    stage_valid;

  function automatic logic is_diagonal(input logic [7:0] entry);
    is_diagonal = 1'b0;
    for (int i = 0; i < COEFFICIENTS; i++)
      if (entry == 8'(i * COEFFICIENTS - i * (i - 1) / 2))
        is_diagonal = 1'b1;
  endfunction

  always_comb begin
    issue_stage.kind     = issue_type;
    issue_stage.last     = issue_entry == 8'(HISTORY_ENTRIES - 1);
    issue_stage.slot     = issue_slot;
    issue_stage.diagonal = is_diagonal(issue_entry);
    issue_stage.entry    = issue_entry;
    issue_stage.address  = issue_address;
    issue_stage.set      = slot_set[issue_slot];
  end

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n) begin
      stage_valid <= '0;
    end else if (divided_enable) begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:1], issuing};
    end

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      stage[1] <= issue_stage;
      for (int s = 2; s <= WRITE_STAGE; s++)
        stage[s] <= stage[s-1];
    end

  // MEMORIES
  hfp_t        sum;
  logic        sum_overflow, sum_underflow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        sum_valid;    // equal to the write stage's valid bit
  /* verilator lint_on UNUSEDSIGNAL */
  logic        debug_read;
  logic [3:0]  debug_pending;
  hfp_t        history_entry;
  logic [85:0] block_entry;

  assign debug_read = debug_request && !issuing;

  tracker_memory #(.WIDTH(72), .DEPTH(PATHS * SETS * HISTORY_ENTRIES), .ADDRESS_REGISTER(1'b1)) history (
    .core_clock     (core_clock),
    .phase          (phase),
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .write_block    (write_block),
    .read_enable    (issuing || debug_read),
    .read_address   (issuing ? issue_address : debug_address),
    .read_data      (history_entry),
    .write_enable   (stage_valid[WRITE_STAGE] && stage[WRITE_STAGE].kind != OPERATION_COPY),
    .write_address  (stage[WRITE_STAGE].address),
    .write_data     (sum)
  );

  tracker_memory #(.WIDTH(86), .DEPTH(512), .ADDRESS_REGISTER(1'b1)) block (
    .core_clock     (core_clock),
    .phase          (phase),
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .write_block    (write_block),
    .read_enable    (issuing),
    .read_address   (9'(issue_entry)),
    .read_data      (block_entry),
    .write_enable   (block_write),
    .write_address  (9'(block_address)),
    .write_data     (block_data)
  );

  always_ff @(posedge divided_clock or negedge reset_n)
    if (!reset_n)
      debug_pending <= '0;
    else if (divided_enable)
      debug_pending <= {debug_pending[2:0], debug_read};

  always_ff @(posedge divided_clock)
    if (divided_enable && debug_pending[READ_STAGE - 1])
      debug_data <= history_entry;

  assign debug_accepted = debug_read;
  assign debug_done     = debug_pending[READ_STAGE];

  // SCALE
  // A copy scales by exactly one (L = 2^16). A clear takes no multiplier
  // cycle, so it can run beside accumulation and solve, and its product is
  // forced to zero instead.
  logic [16:0] factor;

  assign factor = stage[READ_STAGE].kind == OPERATION_COPY ? 17'h10000 : forgetting;

  assign multiplier_request = stage_valid[READ_STAGE] && stage[READ_STAGE].kind != OPERATION_CLEAR;
  assign multiplier_a       = history_entry[63:0];
  assign multiplier_b       = {1'b0, 14'd0, factor, 32'd0};

  logic [7:0]  history_exponent [PRODUCT_STAGE - READ_STAGE];
  logic        scaled_valid;
  hfp_t        scaled;
  logic        scaled_overflow, scaled_underflow;
  logic        product_clear;

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      history_exponent[0] <= history_entry[71:64];
      for (int s = 1; s < PRODUCT_STAGE - READ_STAGE; s++)
        history_exponent[s] <= history_exponent[s-1];
    end

  assign product_clear = stage[PRODUCT_STAGE].kind == OPERATION_CLEAR;

  hfp_normalize #(.WIDTH(64)) scale_normalize (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .in_valid       (stage_valid[PRODUCT_STAGE]),
    .in_real        (product_clear ? 64'sd0 : multiplier_real),
    .in_imaginary   (product_clear ? 64'sd0 : multiplier_imaginary),
    .in_exponent    ($signed({4'd0, history_exponent[PRODUCT_STAGE - READ_STAGE - 1]}) - 12'sd16),
    .out_valid      (scaled_valid),
    .out_value      (scaled),
    .out_overflow   (scaled_overflow),
    .out_underflow  (scaled_underflow)
  );

  // BLOCK
  // A merge adds the block sum as an integer. A copy adds the regularization
  // 2^R to the diagonal, and a clear adds zero.
  logic signed [42:0] addend_real, addend_imaginary;
  logic signed [11:0] addend_exponent;
  logic               addend_valid;
  hfp_t               addend;
  logic               addend_overflow, addend_underflow;
  hfp_t               addend_delay [SCALED_STAGE - BLOCK_STAGE];

  always_comb begin
    addend_real      = '0;
    addend_imaginary = '0;
    addend_exponent  = 12'sd158;
    case (stage[READ_STAGE].kind)
      OPERATION_MERGE: begin
        addend_real      = block_entry[85:43];
        addend_imaginary = block_entry[42:0];
      end
      OPERATION_COPY:
        if (stage[READ_STAGE].diagonal) begin
          addend_real     = 43'sd1;
          addend_exponent = 12'sd158 + 12'(regularization);
        end
      default: ;
    endcase
  end

  hfp_normalize #(.WIDTH(43)) block_normalize (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .in_valid       (stage_valid[READ_STAGE]),
    .in_real        (addend_real),
    .in_imaginary   (addend_imaginary),
    .in_exponent    (addend_exponent),
    .out_valid      (addend_valid),
    .out_value      (addend),
    .out_overflow   (addend_overflow),
    .out_underflow  (addend_underflow)
  );

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      addend_delay[0] <= addend;
      for (int s = 1; s < SCALED_STAGE - BLOCK_STAGE; s++)
        addend_delay[s] <= addend_delay[s-1];
    end

  // SUM

  hfp_add add (
    .divided_clock  (divided_clock),
    .divided_enable (divided_enable),
    .reset_n        (reset_n),
    .in_valid       (scaled_valid),
    .in_a           (scaled),
    .in_b           (addend_delay[SCALED_STAGE - BLOCK_STAGE - 1]),
    .in_subtract    (1'b0),
    .out_valid      (sum_valid),
    .out_value      (sum),
    .out_overflow   (sum_overflow),
    .out_underflow  (sum_underflow)
  );

  assign overflow  = 2'(scaled_overflow) + 2'(addend_overflow && addend_valid) + 2'(sum_overflow);
  assign underflow = 2'(scaled_underflow) + 2'(addend_underflow) + 2'(sum_underflow);

  // A copy belongs to the solve, whose write-back any saturation cancels.
  assign copy_overflow = addend_overflow && stage[BLOCK_STAGE].kind == OPERATION_COPY
                         || sum_overflow && stage[WRITE_STAGE].kind == OPERATION_COPY;

  // WRITE
  assign workspace_write   = stage_valid[WRITE_STAGE] && stage[WRITE_STAGE].kind == OPERATION_COPY;
  assign workspace_address = stage[WRITE_STAGE].entry;
  assign workspace_data    = sum;

  assign release_slot_valid = stage_valid[WRITE_STAGE] && stage[WRITE_STAGE].last;
  assign copy_finished      = release_slot_valid && stage[WRITE_STAGE].kind == OPERATION_COPY;
  assign merge_finished     = release_slot_valid && stage[WRITE_STAGE].kind == OPERATION_MERGE;
  assign release_slot       = stage[WRITE_STAGE].slot;

  always_comb begin
    copy_in_flight = issuing && issue_type == OPERATION_COPY;
    for (int s = 1; s <= WRITE_STAGE; s++)
      if (stage_valid[s] && stage[s].kind == OPERATION_COPY)
        copy_in_flight = 1'b1;
  end

  // DIRTY RELEASE
  // The flag of a set stays up while another merge or clear of it is queued.
  logic queued_again;

  always_comb begin
    queued_again = 1'b0;
    for (int q = 0; q < QUEUE_DEPTH; q++)
      if (3'(q) < queue_count && queue_type[q] != OPERATION_COPY && queue_set[q] == stage[WRITE_STAGE].set)
        queued_again = 1'b1;
  end

  assign dirty_release     = release_slot_valid && stage[WRITE_STAGE].kind != OPERATION_COPY && !queued_again;
  assign dirty_release_set = stage[WRITE_STAGE].set;

endmodule
