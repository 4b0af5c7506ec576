// Order and timing of one domain reset against its write block and its condition.
`timescale 1ps / 1ps
module reset_checker #(
  parameter     NAME           = "domain",
  parameter int MEMORY_PERIOD  = 10050,  // longest memory period under drift
  parameter int MEMORY_SHORT   = 9950,   // shortest memory period under drift
  parameter int DOMAIN_PERIOD  = 10050,  // longest domain period under drift
  parameter bit EVERY_BLOCK    = 1,      // every block pulse asserts this reset
  parameter bit CLOCK_STOPS    = 1,
  parameter int HEARTBEAT_BIT  = 0,
  parameter bit KEPT_AT_LOSS   = 0       // released through a memory PLL loss, follows the board pin
) (
  input logic memory_clock,
  input logic domain_clock,
  input logic domain_running,            // the domain clock is toggling
  input logic memory_locked,
  input logic board,                     // board reset pin asserted
  input logic heartbeat,                 // the sequence's heartbeat bit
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
  localparam int RELEASE_UNLOCKED    = 4;
  localparam int BLOCK_THEN_RESET    = 5;
  localparam int BLOCK_TO_CLEAR      = 6;
  localparam int ASSERT_RUNNING      = 7;
  localparam int ASSERT_STOPPED      = 8;
  localparam int RELEASE_IN_TIME     = 9;
  localparam int RELEASE_CONDITION   = 10;
  localparam int MEMORY_LOSS         = 11;
  localparam int FOLLOWS_BOARD       = 12;
  localparam int RULES               = 13;

  // Delays of the reset sequence table. A delay of N to M cycles ends on the
  // Nth to Mth edge after its cause, so it lies between N - 1 shortest and M
  // longest periods.
  localparam time ASSERT_LIMIT   = 7 * MEMORY_PERIOD + 3 * DOMAIN_PERIOD;
  localparam time BLOCK_LIMIT    = 4 * MEMORY_PERIOD;
  localparam time BLOCK_MINIMUM  = 2 * MEMORY_SHORT;
  localparam time STOPPED_LIMIT  = 23 * MEMORY_PERIOD;   // after the last heartbeat edge
  localparam time STOPPED_MINIMUM = 19 * MEMORY_SHORT;
  localparam time SAMPLED_LIMIT  = 5 * MEMORY_PERIOD;    // after the condition is sampled
  localparam time SAMPLING       = 3 * MEMORY_PERIOD;
  localparam time GONE_SAMPLING  = 4 * MEMORY_PERIOD;
  localparam time RELEASE_LIMIT  = 3 * DOMAIN_PERIOD;
  localparam time RACE           = 3 * MEMORY_PERIOD + 3 * DOMAIN_PERIOD;
  localparam time ASSERTING      = 4 * MEMORY_PERIOD;    // request held after a clear
  localparam time STALL          = 15 * MEMORY_SHORT;   // 16 cycles without a heartbeat edge

  // A new request waits 8 memory cycles after a release. The reset rises one
  // to two domain cycles after the release, and the assertion limit already
  // holds three cycles of sampling, so the wait ends within 6 cycles of the
  // rise as counted here.
  localparam time SETTLED        = 6 * MEMORY_PERIOD;

  // The sequences leave their own reset two to three memory cycles after the
  // memory PLL locks, and a new request then waits the same 8 cycles as
  // after a release.
  localparam time RELOCK_HANDOVER = 3 * MEMORY_PERIOD;
  localparam time RELOCK_SETTLED  = RELOCK_HANDOVER + 9 * MEMORY_PERIOD;

  // The request is internal, so the release waits for the 15 quiet cycles
  // and the registered release from what the bench sees of it
  localparam time QUIET          = 16 * MEMORY_PERIOD;  // after the block falls
  localparam time CLEARED_QUIET  = 20 * MEMORY_PERIOD;  // after a clear, four cycles asserting
  localparam time REQUEST_QUIET  = 25 * MEMORY_PERIOD;  // after a new condition on a stopped clock
  localparam time RELOCK_QUIET   = 23 * MEMORY_PERIOD;  // after the memory PLL locks

  // A restarted clock counts as stopped for one heartbeat level and four
  // memory cycles, and a condition arriving by then may clear without a block.
  localparam time RESTARTING     = (HEARTBEAT_BIT + 1) * DOMAIN_PERIOD + 4 * MEMORY_PERIOD;

  int passed [RULES];
  int failed [RULES];
  int onsets = 0;
  int blocked_clears = 0;
  int stopped_clears = 0;
  int memory_clears = 0;
  int releases = 0;
  int window_clears = 0;
  int stopped_releases = 0;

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
      RELEASE_UNLOCKED:   return "release_unblocked_while_unlocked";
      BLOCK_THEN_RESET:   return "block_then_reset";
      BLOCK_TO_CLEAR:     return "block_to_clear_time";
      ASSERT_RUNNING:     return "assert_time_running";
      ASSERT_STOPPED:     return "assert_time_stopped";
      RELEASE_IN_TIME:    return "release_time";
      RELEASE_CONDITION:  return "no_release_in_condition";
      MEMORY_LOSS:        return "memory_loss_clears";
      default:            return "follows_board_while_unlocked";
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
  time last_heartbeat = 0;
  time stop_heartbeat = 0;         // last heartbeat edge before the clock stopped
  time restart_heartbeat = 0;      // first heartbeat edge after the restart
  time restart = 0;
  time stop = 0;
  time relock = 0;
  time loss = 0;
  time board_gone = 0;
  time onset = 0;
  time gone = 0;
  time block_rise = 0;
  time block_fall = 0;
  time clear = 0;
  time release_time = 0;
  time domain_clear = 0;
  time domain_release = 0;
  time domain_onset = 0;
  logic [2:0] domain_resets_last = '0;
  logic [2:0] domain_conditions_last = '0;
  int  block_edges = 0;            // domain edges that sampled the block high
  int  edges_after_clear = 2;
  int  release_rule = RELEASE_UNBLOCKED;
  logic clear_in_pulse = 0;        // a blocked clear while this block is high
  logic reset_in_pulse = 0;
  logic loss_in_pulse = 0;
  logic block_pending = 0;         // block up with the reset released
  logic release_pending = 0;
  logic assert_judged = 1;
  logic release_judged = 1;
  logic follow_judged = 1;
  logic was_released = 0;

  always @(posedge domain_running) restart = $time;

  // The heartbeat moves only on domain edges. It is read just after each
  // edge, since a hierarchical net does not wake a process in Verilator.
  logic heartbeat_last = 0;

  always @(posedge domain_clock) begin
    #1;
    if (heartbeat !== heartbeat_last) begin
      if (last_heartbeat < restart)
        restart_heartbeat = $time - 1;
      last_heartbeat = $time - 1;
      heartbeat_last = heartbeat;
    end
  end

  always @(negedge domain_running) begin
    stop = $time;
    stop_heartbeat = last_heartbeat;
  end

  always @(domain_resets_n) begin
    if ((domain_resets_last & ~domain_resets_n) != '0)
      domain_clear = $time;
    if ((~domain_resets_last & domain_resets_n) != '0)
      domain_release = $time;
    domain_resets_last = domain_resets_n;
  end

  // A new condition of any reset behind the block starts a sequence, and its
  // request is down again nine memory cycles later on a stopped clock.
  always @(domain_conditions) begin
    if ((~domain_conditions_last & domain_conditions) != '0)
      domain_onset = $time;
    domain_conditions_last = domain_conditions;
  end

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

  // The sequences are in reset from the loss until shortly after the relock.
  function automatic logic sequences_held();
    return !memory_locked || $time <= relock + RELOCK_HANDOVER;
  endfunction

  // The sequence counts the heartbeat from its own reset as from an edge.
  function automatic time heartbeat_time();
    return later(last_heartbeat, relock + RELOCK_HANDOVER);
  endfunction

  // A clock whose heartbeat paused for 16 memory cycles counts as stopped
  // until its first heartbeat edge after the restart has been seen.
  function automatic logic counted_stopped();
    if (last_heartbeat < restart)
      return $time - stop_heartbeat >= STALL;
    return restart_heartbeat - stop_heartbeat >= STALL && $time <= restart_heartbeat + 4 * MEMORY_PERIOD;
  endfunction

  // DOMAIN EDGES
  // A process woken by the edge reads the values from before it.
  always @(posedge domain_clock) begin
    last_edge = $time;
    if (block)
      block_edges++;
    if (edges_after_clear < 2) begin
      edges_after_clear++;
      judge(BLOCK_AFTER_CLEAR, block, $sformatf("block low at domain edge %0d after the clear", edges_after_clear));
    end

    // A clock that stopped after the release has no first cycle to judge.
    if (release_pending) begin
      release_pending = 0;
      if (stop > release_time)
        stopped_releases++;
      else
        judge(release_rule, !block, "first domain edge out of reset is blocked");
    end
  end

  // BLOCK
  always @(posedge block) begin
    block_rise = $time;
    block_edges = 0;
    clear_in_pulse = 0;
    reset_in_pulse = !reset_n;
    loss_in_pulse = !memory_locked;
    block_pending = EVERY_BLOCK && reset_n && memory_locked;
  end

  // A memory PLL loss resets the sequence, so a block across it may end
  // without a reset.
  always @(negedge block) begin
    block_fall = $time;
    block_edges = 0;
    if (EVERY_BLOCK && !loss_in_pulse)
      judge(BLOCK_THEN_RESET, reset_in_pulse || !reset_n, "block pulse without a reset");
    if (clear_in_pulse && !loss_in_pulse)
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
      if (memory_locked && !counted_stopped())
        judge(BLOCK_TO_CLEAR, $time - block_rise <= BLOCK_LIMIT && $time - block_rise >= BLOCK_MINIMUM,
              $sformatf("clear %0t after the block", $time - block_rise));
    end

    if (sequences_held()) begin
      memory_clears++;
      if (KEPT_AT_LOSS && !memory_locked)
        judge(FOLLOWS_BOARD, board, "cleared while the memory PLL is unlocked and the board pin is high");
    end else if (domain_running) begin
      blocked_clears++;
      if (block && block_edges >= 1) begin
        judge(BLOCK_BEFORE_CLEAR, 1, "");
        edges_after_clear = 0;
        clear_in_pulse = 1;
      end else if (counted_stopped() && domain_onset <= restart + RESTARTING) begin
        window_clears++;
      end else begin
        judge(BLOCK_BEFORE_CLEAR, 0,
              $sformatf("clear with the block %0s on %0d domain edges, %0t after the clock restarted",
                        block ? "high" : "low", block_edges, $time - restart));
        edges_after_clear = 0;
      end
    end else begin
      stopped_clears++;
      if (!block)
        judge(ASSERT_STOPPED, $time - heartbeat_time() >= STOPPED_MINIMUM,
              $sformatf("stopped-clock clear %0t after the last heartbeat edge", $time - heartbeat_time()));
    end

    if (!assert_judged && condition)
      judge(domain_running ? ASSERT_RUNNING : ASSERT_STOPPED, 1, "");
    assert_judged = 1;
    release_judged = condition;
  end

  // RELEASE
  // The release decision may be taken just before a new condition is
  // sampled, or before a stopped clock restarts, so a condition younger than
  // the race is allowed.
  always @(posedge reset_n) begin
    releases++;
    release_time = $time;
    judge(RELEASE_CONDITION, !condition || !memory_locked || $time - later(onset, restart) <= RACE,
          $sformatf("released %0t into a condition", $time - onset));
    if (!release_judged) begin
      release_judged = 1;
      judge(RELEASE_IN_TIME, 1, "");
    end
    assert_judged = !condition;
    if (!memory_locked) begin
      if (KEPT_AT_LOSS) begin
        judge(FOLLOWS_BOARD, !board, "released while the memory PLL is unlocked and the board pin is low");
        follow_judged = 1;
      end else begin
        judge(MEMORY_LOSS, 0, "released while the memory PLL is unlocked");
      end
    end
    release_rule = sequences_held() || $time <= relock + RELOCK_HANDOVER + 2 * DOMAIN_PERIOD
                   ? RELEASE_UNLOCKED : RELEASE_UNBLOCKED;
    #1;
    judge(release_rule, !block, $sformatf("released while the block is high, %0t after the relock, %0t after the restart",
                                          $time - relock, $time - restart));
    release_pending = 1;
  end

  // MEMORY PLL
  always @(posedge memory_locked) relock = $time;

  always @(negedge memory_locked) begin
    loss = $time;
    was_released = reset_n;
    block_pending = 0;
    loss_in_pulse = 1;
    #1;
    if (!KEPT_AT_LOSS)
      judge(MEMORY_LOSS, !reset_n, "still released after the memory PLL dropped");
    else if (board)
      judge(FOLLOWS_BOARD, !reset_n, "released with the board pin low at the memory PLL loss");
    else if (was_released)
      judge(FOLLOWS_BOARD, reset_n, "cleared by the memory PLL loss");
    follow_judged = reset_n || board;
  end

  always @(posedge board) if (KEPT_AT_LOSS && !memory_locked) begin
    #1;
    judge(FOLLOWS_BOARD, !reset_n, "board pin did not assert the reset while the memory PLL is unlocked");
  end

  always @(negedge board) begin
    board_gone = $time;
    if (!memory_locked)
      follow_judged = reset_n;
  end

  // DEADLINES
  time start;

  always @(posedge memory_clock) begin
    if (block_pending && reset_n && $time > block_rise + BLOCK_LIMIT) begin
      block_pending = 0;
      judge(BLOCK_TO_CLEAR, 0, "no clear within four memory cycles of the block");
    end

    if (!assert_judged && condition && reset_n && memory_locked) begin
      if (domain_running && !block) begin
        start = later(later(onset, block_fall), later(restart, relock + RELOCK_SETTLED));
        start = later(start, domain_release + SETTLED);
        if ($time > start + ASSERT_LIMIT) begin
          assert_judged = 1;
          judge(ASSERT_RUNNING, 0, $sformatf("no clear %0t after the condition", $time - onset));
        end
      end else if (!domain_running) begin
        start = later(later(onset + SAMPLING, domain_clear + ASSERTING) + SAMPLED_LIMIT,
                      heartbeat_time() + STOPPED_LIMIT);
        if ($time > start) begin
          assert_judged = 1;
          judge(ASSERT_STOPPED, 0, $sformatf("no clear %0t after the last heartbeat edge", $time - heartbeat_time()));
        end
      end
    end

    if (!release_judged && !condition && !reset_n && memory_locked && domain_running && !block) begin
      start = later(later(gone + GONE_SAMPLING, block_fall + QUIET), later(domain_clear + CLEARED_QUIET, restart));
      start = later(start, later(relock + RELOCK_QUIET, domain_onset + REQUEST_QUIET));
      if ($time > start + RELEASE_LIMIT) begin
        release_judged = 1;
        judge(RELEASE_IN_TIME, 0, $sformatf("still in reset %0t after the condition went", $time - gone));
      end
    end

    // While the memory PLL is unlocked the reset follows the board pin.
    if (KEPT_AT_LOSS && !follow_judged && !memory_locked && !board && !reset_n && domain_running
        && $time > later(later(loss, board_gone), restart) + RELEASE_LIMIT) begin
      follow_judged = 1;
      judge(FOLLOWS_BOARD, 0, $sformatf("still in reset %0t after the board pin rose with the memory PLL unlocked",
                                        $time - later(loss, board_gone)));
    end
  end

  // RESULTS
  // A rule that can apply to this reset and was never exercised fails.
  function automatic logic applies(input int rule);
    case (rule)
      BLOCK_THEN_RESET, BLOCK_TO_CLEAR:  return EVERY_BLOCK;
      ASSERT_STOPPED:                    return CLOCK_STOPS;
      MEMORY_LOSS:                       return !KEPT_AT_LOSS;
      RELEASE_UNLOCKED, FOLLOWS_BOARD:   return KEPT_AT_LOSS;
      default:                           return 1;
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
    $display("%s: %0d condition onsets, %0d clears with the clock running, %0d of them in a restart window, %0d with the clock stopped, %0d at a memory PLL loss, %0d releases, %0d stopped after the release",
             NAME, onsets, blocked_clears, window_clears, stopped_clears, memory_clears, releases, stopped_releases);
  endtask

endmodule
