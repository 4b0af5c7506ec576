// Order and timing of one domain reset against its write block and its condition.
`timescale 1ps / 1ps
module reset_checker #(
  parameter     NAME           = "domain",
  parameter int MEMORY_PERIOD  = 10050,  // longest memory period under drift
  parameter int MEMORY_SHORT   = 9950,   // shortest memory period under drift
  parameter int DOMAIN_PERIOD  = 10050,  // longest domain period under drift
  parameter bit EVERY_BLOCK    = 1,      // every block pulse asserts this reset
  parameter bit CLOCK_STOPS    = 1
) (
  input logic memory_clock,
  input logic domain_clock,
  input logic domain_running,            // the domain clock is toggling
  input logic memory_locked,
  input logic reset_n,
  input logic [2:0] domain_resets_n,     // every reset behind the same block
  input logic block,
  input logic condition,                 // high while a condition of this reset holds
  input logic [2:0] domain_conditions    // the conditions of every reset behind the same block
);

  // RULES
  localparam int BLOCK_BEFORE_CLEAR  = 0;
  localparam int BLOCK_AFTER_CLEAR   = 1;
  localparam int BLOCK_HELD          = 2;
  localparam int RELEASE_UNBLOCKED   = 3;
  localparam int RELEASE_IN_RACE     = 4;
  localparam int BLOCK_THEN_RESET    = 5;
  localparam int BLOCK_TO_CLEAR      = 6;
  localparam int ASSERT_RUNNING      = 7;
  localparam int ASSERT_STOPPED      = 8;
  localparam int RELEASE_IN_TIME     = 9;
  localparam int RELEASE_CONDITION   = 10;
  localparam int MEMORY_LOSS         = 11;
  localparam int CLEAR_AFTER_RESTART = 12;
  localparam int RULES               = 13;

  // Delays of the reset sequence table, in the longest periods
  localparam time ASSERT_LIMIT   = 6 * MEMORY_PERIOD + 3 * DOMAIN_PERIOD;
  localparam time BLOCK_LIMIT    = 3 * MEMORY_PERIOD;
  localparam time STOPPED_LIMIT  = 35 * MEMORY_PERIOD;
  localparam time SAMPLING       = 3 * MEMORY_PERIOD;
  localparam time RELEASE_LIMIT  = 3 * DOMAIN_PERIOD;
  localparam time RACE           = 3 * MEMORY_PERIOD + 3 * DOMAIN_PERIOD;

  // The request is internal, so the release waits for the 15 quiet cycles
  // and the registered release from what the bench sees of it
  localparam time QUIET          = 16 * MEMORY_PERIOD;  // after the block falls
  localparam time CLEARED_QUIET  = 20 * MEMORY_PERIOD;  // after a clear, four cycles asserting
  localparam time REQUEST_QUIET  = 25 * MEMORY_PERIOD;  // after a new condition on a stopped clock
  localparam time RELOCK_QUIET   = 23 * MEMORY_PERIOD;  // after the memory PLL locks

  // A restarted clock is taken as stopped until its heartbeat is seen
  localparam time RESTARTING     = 4 * MEMORY_PERIOD + 7 * DOMAIN_PERIOD;

  int passed [RULES];
  int failed [RULES];
  int onsets = 0;
  int blocked_clears = 0;
  int stopped_clears = 0;
  int memory_clears = 0;
  int releases = 0;

  initial
    for (int rule = 0; rule < RULES; rule++) begin
      passed[rule] = 0;
      failed[rule] = 0;
    end

  function automatic string rule_name(input int rule);
    case (rule)
      BLOCK_BEFORE_CLEAR: return "block_before_clear";
      BLOCK_AFTER_CLEAR:  return "block_after_clear";
      BLOCK_HELD:         return "block_held_four_cycles";
      RELEASE_UNBLOCKED:  return "release_unblocked";
      RELEASE_IN_RACE:    return "release_unblocked_in_race";
      BLOCK_THEN_RESET:   return "block_then_reset";
      BLOCK_TO_CLEAR:     return "block_to_clear_time";
      ASSERT_RUNNING:     return "assert_time_running";
      ASSERT_STOPPED:     return "assert_time_stopped";
      RELEASE_IN_TIME:    return "release_time";
      RELEASE_CONDITION:  return "no_release_in_condition";
      CLEAR_AFTER_RESTART: return "block_around_clear_after_restart";
      default:            return "memory_loss_clears";
    endcase
  endfunction

  task automatic judge(input int rule, input logic good, input string message);
    if (good) begin
      passed[rule]++;
    end else begin
      failed[rule]++;
      if (failed[rule] <= 5)
        $display("%t: %s %s: %s", $time, NAME, rule_name(rule), message);
    end
  endtask

  function automatic time later(input time first, input time second);
    return first > second ? first : second;
  endfunction

  // EVENT TIMES
  time last_edge = 0;
  time restart = 0;
  time relock = 0;
  time onset = 0;
  time gone = 0;
  time block_rise = 0;
  time block_fall = 0;
  time clear = 0;
  time domain_clear = 0;
  time domain_onset = 0;
  logic [2:0] domain_resets_last = '0;
  logic [2:0] domain_conditions_last = '0;
  int  block_edges = 0;            // domain edges that sampled the block high
  int  edges_after_clear = 2;
  int  clear_rule = BLOCK_AFTER_CLEAR;
  int  release_rule = RELEASE_UNBLOCKED;
  logic clear_in_pulse = 0;        // a blocked clear while this block is high
  logic reset_in_pulse = 0;
  logic block_pending = 0;         // block up with the reset released
  logic release_pending = 0;
  logic assert_judged = 1;
  logic release_judged = 1;

  time stop = 0;

  always @(posedge domain_running) restart = $time;
  always @(negedge domain_running) stop = $time;

  always @(domain_resets_n) begin
    if ((domain_resets_last & ~domain_resets_n) != '0)
      domain_clear = $time;
    domain_resets_last = domain_resets_n;
  end

  // A new condition of any reset behind the block starts a sequence, and its
  // request is down again nine memory cycles later on a stopped clock.
  always @(domain_conditions) begin
    if ((~domain_conditions_last & domain_conditions) != '0)
      domain_onset = $time;
    domain_conditions_last = domain_conditions;
  end
  always @(posedge memory_locked) relock = $time;

  always @(posedge condition) begin
    onset = $time;
    onsets++;
    assert_judged = !reset_n;
    release_judged = 1;
  end

  always @(negedge condition) begin
    gone = $time;
    release_judged = reset_n;
  end

  // DOMAIN EDGES
  // A process woken by the edge reads the values from before it.
  always @(posedge domain_clock) begin
    last_edge = $time;
    if (block)
      block_edges++;
    if (edges_after_clear < 2) begin
      edges_after_clear++;
      judge(clear_rule, block, $sformatf("block low at domain edge %0d after the clear", edges_after_clear));
    end
    if (release_pending) begin
      release_pending = 0;
      judge(release_rule, !block, "first domain edge out of reset is blocked");
    end
  end

  // BLOCK
  always @(posedge block) begin
    block_rise = $time;
    block_edges = 0;
    clear_in_pulse = 0;
    reset_in_pulse = !reset_n;
    block_pending = EVERY_BLOCK && reset_n && memory_locked;
  end

  always @(negedge block) begin
    block_fall = $time;
    block_edges = 0;
    if (EVERY_BLOCK)
      judge(BLOCK_THEN_RESET, reset_in_pulse || !reset_n, "block pulse without a reset");
    if (clear_in_pulse)
      judge(BLOCK_HELD, $time - clear >= 4 * MEMORY_SHORT,
            $sformatf("block fell %0t after the clear", $time - clear));
  end

  // CLEAR
  always @(negedge reset_n) begin
    clear = $time;
    reset_in_pulse = 1;
    edges_after_clear = 2;
    if (block_pending) begin
      block_pending = 0;
      judge(BLOCK_TO_CLEAR, $time - block_rise <= BLOCK_LIMIT,
            $sformatf("clear %0t after the block", $time - block_rise));
    end
    if (!memory_locked) begin
      memory_clears++;
    end else if (domain_running) begin
      blocked_clears++;
      clear_rule = $time - restart > RESTARTING ? BLOCK_AFTER_CLEAR : CLEAR_AFTER_RESTART;
      judge(clear_rule == BLOCK_AFTER_CLEAR ? BLOCK_BEFORE_CLEAR : CLEAR_AFTER_RESTART, block && block_edges >= 1,
            $sformatf("clear with the block %0s on %0d domain edges, %0t after the clock restarted",
                      block ? "high" : "low", block_edges, $time - restart));
      edges_after_clear = 0;
      clear_in_pulse = block;
    end else begin
      stopped_clears++;
    end
    if (!assert_judged && condition)
      judge(domain_running ? ASSERT_RUNNING : ASSERT_STOPPED, 1, "");
    assert_judged = 1;
    release_judged = condition;
  end

  // RELEASE
  // The release decision may be taken just before a new condition is
  // sampled, or before a stopped clock restarts, so a condition younger than
  // the race is allowed and its block is judged apart.
  always @(posedge reset_n) begin
    releases++;
    judge(RELEASE_CONDITION, !condition || !memory_locked || $time - later(onset, restart) <= RACE,
          $sformatf("released %0t into a condition", $time - onset));
    if (!release_judged) begin
      release_judged = 1;
      judge(RELEASE_IN_TIME, 1, "");
    end
    assert_judged = !condition;
    release_rule = domain_conditions != '0 || domain_onset + RACE >= ($time - restart <= RACE ? stop : $time)
                   ? RELEASE_IN_RACE : RELEASE_UNBLOCKED;
    #1;
    judge(release_rule, !block, "released while the block is high");
    release_pending = 1;
  end

  always @(negedge memory_locked) begin
    #1;
    judge(MEMORY_LOSS, !reset_n, "still released after the memory PLL dropped");
  end

  // DEADLINES
  time start;

  always @(posedge memory_clock) begin
    if (block_pending && reset_n && $time > block_rise + BLOCK_LIMIT) begin
      block_pending = 0;
      judge(BLOCK_TO_CLEAR, 0, "no clear within three memory cycles of the block");
    end

    if (!assert_judged && condition && reset_n && memory_locked) begin
      if (domain_running && !block) begin
        start = later(later(onset, block_fall), restart);
        if ($time > start + ASSERT_LIMIT) begin
          assert_judged = 1;
          judge(ASSERT_RUNNING, 0, $sformatf("no clear %0t after the condition", $time - onset));
        end
      end else if (!domain_running) begin
        start = later(onset + SAMPLING, last_edge);
        if ($time > start + STOPPED_LIMIT) begin
          assert_judged = 1;
          judge(ASSERT_STOPPED, 0, $sformatf("no clear %0t after the last domain edge", $time - last_edge));
        end
      end
    end

    if (!release_judged && !condition && !reset_n && memory_locked && domain_running && !block) begin
      start = later(later(gone + SAMPLING, block_fall + QUIET), later(domain_clear + CLEARED_QUIET, restart));
      start = later(start, later(relock + RELOCK_QUIET, domain_onset + REQUEST_QUIET));
      if ($time > start + RELEASE_LIMIT) begin
        release_judged = 1;
        judge(RELEASE_IN_TIME, 0, $sformatf("still in reset %0t after the condition went", $time - gone));
      end
    end
  end

  // RESULTS
  // A rule that can apply to this reset and was never exercised fails.
  function automatic logic applies(input int rule);
    case (rule)
      BLOCK_THEN_RESET, BLOCK_TO_CLEAR:    return EVERY_BLOCK;
      ASSERT_STOPPED, CLEAR_AFTER_RESTART: return CLOCK_STOPS;
      default:                             return 1;
    endcase
  endfunction

  task automatic report(inout int rules_passed, inout int rules_failed);
    for (int rule = 0; rule < RULES; rule++) begin
      if (!applies(rule))
        continue;
      if (failed[rule] == 0 && passed[rule] > 0) begin
        rules_passed++;
        $display("PASS %s.%s  %0d checks", NAME, rule_name(rule), passed[rule]);
      end else begin
        rules_failed++;
        $display("FAIL %s.%s  %0d of %0d checks", NAME, rule_name(rule), failed[rule], passed[rule] + failed[rule]);
      end
    end
    $display("%s: %0d condition onsets, %0d blocked clears, %0d with the clock stopped, %0d at a memory PLL loss, %0d releases",
             NAME, onsets, blocked_clears, stopped_clears, memory_clears, releases);
  endtask

endmodule
