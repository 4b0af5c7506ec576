// Order and timing of one domain reset against its write block and its condition.
`timescale 1ps / 1ps
module reset_checker #(
  parameter     NAME          = "domain",
  parameter int MEMORY_PERIOD = 10050,  // longest memory period under drift
  parameter int MEMORY_SHORT  = 9950,   // shortest memory period under drift
  parameter int DOMAIN_PERIOD = 10050,  // longest domain period under drift
  parameter int DOMAIN_SHORT  = 9950,   // shortest domain period under drift
  parameter bit EVERY_BLOCK   = 1,      // every block pulse asserts this reset
  parameter bit KEPT_AT_LOSS  = 0       // left released by a memory PLL loss
) (
  input logic memory_clock,
  input logic memory_running,            // the memory clock is toggling
  input logic domain_clock,
  input logic domain_running,            // the domain clock is toggling
  input logic memory_locked,
  input logic heartbeat,                 // the sequence's heartbeat bit
  input logic request,                   // the sequence's block request
  input logic reset_n,
  input logic [2:0] domain_resets_n,     // every reset behind the same block
  input logic block,
  input logic condition,                 // high while a condition of this reset holds
  input logic [2:0] domain_conditions    // the conditions of every reset behind the same block
);

  // RULES
  localparam int BLOCK_BEFORE_CLEAR = 0;
  localparam int BLOCK_AFTER_CLEAR  = 1;
  localparam int BLOCK_HELD         = 2;
  localparam int RELEASE_UNBLOCKED  = 3;
  localparam int BLOCK_THEN_RESET   = 4;
  localparam int BLOCK_TO_CLEAR     = 5;
  localparam int ASSERT_RUNNING     = 6;
  localparam int ASSERT_RESTART     = 7;
  localparam int RELEASE_IN_TIME    = 8;
  localparam int RELEASE_CONDITION  = 9;
  localparam int LOSS_ASSERTS       = 10;
  localparam int LOSS_KEEPS         = 11;
  localparam int MEMORY_STOP        = 12;
  localparam int POWER_ON           = 13;
  localparam int CLEAR_BLOCKED      = 14;
  localparam int RULES              = 15;

  // Delays of the reset sequence table. A delay of N to M cycles ends on the
  // Nth to Mth edge after its cause, so it lies between N - 1 shortest and M
  // longest periods.
  localparam time ASSERT_LIMIT     = 7 * MEMORY_PERIOD + 4 * DOMAIN_PERIOD;
  localparam time BLOCK_LIMIT      = DOMAIN_PERIOD + 4 * MEMORY_PERIOD;   // through the late copy
  localparam time BLOCK_MINIMUM    = 2 * MEMORY_SHORT;
  localparam time SAMPLING         = 3 * MEMORY_PERIOD;
  localparam time RELEASE_SAMPLING = 4 * MEMORY_PERIOD;
  localparam time RELEASE_LIMIT    = 3 * DOMAIN_PERIOD;
  localparam time RELEASE_MINIMUM  = 2 * MEMORY_SHORT + DOMAIN_SHORT;
  localparam time RACE             = 3 * MEMORY_PERIOD + 3 * DOMAIN_PERIOD;
  localparam time POWER_ON_MINIMUM = 3 * MEMORY_SHORT;    // lock to the sequences' release

  // A heartbeat edge is counted within three memory cycles, and the new
  // request follows on the fourth. The assertion limit already holds three
  // cycles of sampling.
  localparam time SETTLE_REQUEST   = MEMORY_PERIOD;

  int passed [RULES];
  int failed [RULES];
  int onsets = 0;
  int clears = 0;
  int stopped_clears = 0;
  int unlocked_clears = 0;
  int releases = 0;
  int stopped_releases = 0;
  int missed_losses = 0;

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
      BLOCK_THEN_RESET:   return "block_then_reset";
      BLOCK_TO_CLEAR:     return "block_to_clear_time";
      ASSERT_RUNNING:     return "assert_time_running";
      ASSERT_RESTART:     return "assert_after_restart";
      RELEASE_IN_TIME:    return "release_time";
      RELEASE_CONDITION:  return "no_release_in_condition";
      LOSS_ASSERTS:       return "memory_loss_asserts";
      LOSS_KEEPS:         return "memory_loss_keeps";
      MEMORY_STOP:        return "memory_stop_still";
      POWER_ON:           return "power_on_held";
      default:            return "clear_blocked";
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
  time last_heartbeat = 0;
  time restart = 0;
  time stop = 0;
  time memory_stop = 0;
  time memory_restart = 0;
  time first_lock = 0;
  time relock = 0;
  time loss = 0;
  time onset = 0;
  time gone = 0;
  time block_rise = 0;
  time block_fall = 0;
  time copy_fall = 0;              // the sequence's copy of the block falls
  logic copy_pending = 0;
  time clear = 0;
  time release_time = 0;
  time domain_clear = 0;
  time domain_release = 0;
  logic [2:0] domain_resets_last = '0;
  int  block_edges = 0;            // domain edges that sampled the block high
  int  edges_after_clear = 2;
  logic clear_in_pulse = 0;        // a blocked clear while this block is high
  logic reset_in_pulse = 0;
  logic block_pending = 0;         // block up with the reset released
  logic release_pending = 0;
  logic assert_judged = 1;
  logic release_judged = 0;        // the first release is judged too
  logic released_once = 0;
  logic requested_early = 0;       // a request before the first release
  logic onset_stopped = 0;         // a condition arrived on a stopped clock
  time  stopped_onset = 0;
  logic loss_pending = 0;
  logic keep_pending = 0;
  logic fell_in_stop = 0;
  logic request_at_stop = 0;
  int   restart_edges = 3;         // domain edges since the restart, up to three

  // Heartbeat edges since the request dropped, and since the last release
  logic quiet_open = 0;
  time  quiet_from = 0;
  time  quiet_time = 0;
  int   quiet_edges = 0;
  logic quiet_open_before = 0;     // the same, just before the request rose
  time  quiet_time_before = 0;
  int   quiet_edges_before = 0;
  time  settle_time = 0;
  int   settle_edges = 2;

  always @(posedge domain_running) begin
    restart = $time;
    restart_edges = 0;
  end

  always @(negedge domain_running) stop = $time;

  // The heartbeat moves only on domain edges. It is read just after each
  // edge, since a hierarchical net does not wake a process in Verilator.
  logic heartbeat_last = 0;

  always @(posedge domain_clock) begin
    #1;
    if (heartbeat !== heartbeat_last) begin
      last_heartbeat = $time - 1;
      heartbeat_last = heartbeat;
      count_heartbeat(last_heartbeat);
    end
  end

  task automatic count_heartbeat(input time edge_time);
    if (quiet_open && edge_time >= quiet_from && quiet_edges < 3) begin
      quiet_edges++;
      if (quiet_edges == 3)
        quiet_time = edge_time;
    end
    if (edge_time >= domain_release && settle_edges < 2) begin
      settle_edges++;
      if (settle_edges == 2)
        settle_time = edge_time;
    end
  endtask

  // REQUEST
  // Read just after each memory edge, for the same reason as the heartbeat
  logic request_last = 0;

  always @(posedge memory_clock) begin
    #1;
    if (request === 1'b1 && !released_once)
      requested_early = 1;
    if (request === 1'b1 && !request_last) begin
      quiet_open_before = quiet_open;
      quiet_time_before = quiet_time;
      quiet_edges_before = quiet_edges;
      quiet_open = 0;
      quiet_edges = 0;
    end else if (request === 1'b0 && request_last) begin
      quiet_open = 1;
      // The sequence counts edges as its synchronizer shows them, so the
      // first can have been made up to three memory cycles before the drop
      quiet_from = $time - 1 - SAMPLING;
      quiet_edges = 0;
      if (last_heartbeat >= quiet_from)
        count_heartbeat(last_heartbeat);
    end
    request_last = request === 1'b1;
  end

  always @(domain_resets_n) begin
    if ((domain_resets_last & ~domain_resets_n) != '0)
      domain_clear = $time;
    if ((~domain_resets_last & domain_resets_n) != '0) begin
      domain_release = $time;
      settle_edges = 0;
    end
    domain_resets_last = domain_resets_n;
  end

  always @(posedge condition) begin
    onset = $time;
    onsets++;
    assert_judged = !reset_n;
    release_judged = 1;
    // A block already taken or requested answers an earlier condition, whose
    // clear may still land on the stopped clock.
    if (reset_n && !domain_running && !onset_stopped && request !== 1'b1 && block !== 1'b1) begin
      onset_stopped = 1;
      stopped_onset = $time;
    end
    keep_pending = 0;
  end

  // A condition shorter than two memory cycles can be missed, and a gap
  // between two conditions can be taken, so a release is bounded only by the
  // first end of its condition after the clear.
  time  first_gone = 0;
  logic gone_pending = 0;

  always @(negedge condition) begin
    gone = $time;
    if (gone_pending) begin
      first_gone = gone;
      gone_pending = 0;
    end
    release_judged = reset_n;
  end

  // DOMAIN EDGES
  // A process woken by the edge reads the values from before it.
  always @(posedge domain_clock) begin
    if (block)
      block_edges++;
    if (copy_pending) begin
      copy_pending = 0;
      copy_fall = $time;
    end
    if (restart_edges < 3)
      restart_edges++;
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
        judge(RELEASE_UNBLOCKED, block === 1'b0, "first domain edge out of reset has the block high");
    end
  end

  // BLOCK
  always @(posedge block) begin
    block_rise = $time;
    block_edges = 0;
    clear_in_pulse = 0;
    reset_in_pulse = !reset_n;
    block_pending = EVERY_BLOCK && reset_n;
  end

  always @(negedge block) begin
    block_fall = $time;
    copy_pending = 1;
    block_edges = 0;
    if (EVERY_BLOCK)
      judge(BLOCK_THEN_RESET, reset_in_pulse || !reset_n, "block pulse without a reset");
    if (clear_in_pulse)
      judge(BLOCK_HELD, $time - clear >= 4 * MEMORY_SHORT,
            $sformatf("block fell %0t after the clear", $time - clear));
  end

  // CLEAR
  // Before the first release every reset is asserted from power-up, so only
  // later clears are judged. A clock stopped between the block and its copy,
  // or a stopped memory clock, delays the clear to its restart.
  time from;

  always @(negedge reset_n) if (released_once) begin
    clear = $time;
    clears++;
    first_gone = gone;
    gone_pending = condition;
    reset_in_pulse = 1;
    edges_after_clear = 0;
    if (!domain_running)
      stopped_clears++;
    if (!memory_locked)
      unlocked_clears++;

    if (block_pending) begin
      block_pending = 0;
      from = later(block_rise, later(restart, memory_restart));
      judge(BLOCK_TO_CLEAR, $time - from <= BLOCK_LIMIT && $time - block_rise >= BLOCK_MINIMUM,
            $sformatf("clear %0t after the block, %0t after the clock restarted", $time - block_rise, $time - restart));
    end

    judge(BLOCK_BEFORE_CLEAR, block && block_edges >= 1,
          $sformatf("clear with the block %0s on %0d domain edges, %0t after the clock restarted",
                    block ? "high" : "low", block_edges, $time - restart));
    clear_in_pulse = block;

    if (onset_stopped)
      judge(ASSERT_RESTART, restart > stopped_onset && block && block_edges >= 1,
            $sformatf("condition on a stopped clock cleared %0s, %0t after the condition",
                      restart > stopped_onset ? "with the block low" : "before the restart", $time - stopped_onset));
    onset_stopped = 0;

    if (loss_pending)
      judge(LOSS_ASSERTS, block && block_edges >= 1,
            $sformatf("cleared %0t after the memory PLL loss without the block", $time - loss));
    loss_pending = 0;

    if (keep_pending)
      judge(LOSS_KEEPS, 0, $sformatf("cleared %0t after the memory PLL loss with no condition", $time - loss));
    keep_pending = 0;

    if (!memory_running) begin
      fell_in_stop = 1;
      judge(MEMORY_STOP, 0, $sformatf("cleared %0t into a memory clock stop", $time - memory_stop));
    end

    if (!assert_judged && condition)
      judge(ASSERT_RUNNING, 1, "");
    assert_judged = 1;
    release_judged = condition;
  end

  // RELEASE
  // The release decision may be taken just before a new condition is
  // sampled, or before a stopped clock restarts, so a condition younger than
  // the race is allowed.
  logic release_open;
  time  release_quiet;
  int   release_edges;

  always @(posedge reset_n) begin
    releases++;
    release_time = $time;
    if (!released_once)
      judge(POWER_ON, !requested_early && first_lock > 0 && $time >= first_lock + POWER_ON_MINIMUM,
            $sformatf("first release %0t after the memory PLL first locked, %0s request before it",
                      $time - first_lock, requested_early ? "with a" : "no"));
    released_once = 1;
    onset_stopped = 0;
    judge(RELEASE_CONDITION, !condition || $time - later(onset, restart) <= RACE,
          $sformatf("released %0t into a condition", $time - onset));
    if (!release_judged) begin
      release_judged = 1;
      judge(RELEASE_IN_TIME, 1, "");
    end
    assert_judged = !condition;

    // A release by the sequence follows three heartbeat edges after the
    // dropped request, or after power-on, the condition's end and the block's
    // fall. A request raised since the release was decided is up or gone
    // again, so the counts from before it are used. A clock that has just
    // restarted may have held a release in its synchronizer for any time.
    if (quiet_open) begin
      release_open = 1;
      release_edges = quiet_edges;
      release_quiet = quiet_time;
    end else begin
      release_open = quiet_open_before;
      release_edges = quiet_edges_before;
      release_quiet = quiet_time_before;
    end
    // The release waits for the block copy to be seen low, so the lower bound
    // runs from the condition's end and the block's fall, which the sequence
    // samples the same way.
    if (restart_edges > 2)
      judge(RELEASE_IN_TIME, $time >= later(first_gone, block_fall) + RELEASE_MINIMUM,
            $sformatf("released %0t after the condition first went, %0t after the block fell",
                      $time - first_gone, $time - block_fall));

    #1;
    judge(RELEASE_UNBLOCKED, block === 1'b0, $sformatf("released while the block is high, %0t after the restart",
                                                       $time - restart));
    release_pending = 1;
  end

  // MEMORY PLL
  // The sequences leave power-on when the lock is first seen, and their
  // heartbeats start counting then. A later loss is a condition of the
  // memory reset, and through the clock monitor of the core, fabric and
  // observation resets, and leaves the others released.
  always @(posedge memory_locked) begin
    relock = $time;
    if (first_lock == 0) begin
      first_lock = $time;
      quiet_open = 1;
      quiet_from = first_lock;
      quiet_edges = 0;
    end
  end

  always @(negedge memory_locked) if (released_once) begin
    loss = $time;
    loss_pending = !KEPT_AT_LOSS && reset_n;
    keep_pending = KEPT_AT_LOSS && reset_n && !condition && !request_last && !block
                   && $time > gone + ASSERT_LIMIT;
  end

  // MEMORY CLOCK
  // While it is stopped the sequences stand still, so no reset asserts and
  // no request moves.
  always @(negedge memory_running) begin
    memory_stop = $time;
    request_at_stop = request_last;
    fell_in_stop = 0;
  end

  always @(posedge memory_running) begin
    memory_restart = $time;
    #1;
    if (!fell_in_stop)
      judge(MEMORY_STOP, (request === 1'b1) == request_at_stop,
            $sformatf("request moved in a memory clock stop of %0t", $time - memory_stop));
  end

  // DEADLINES
  time start;

  always @(posedge memory_clock) begin
    if (block_pending && reset_n && domain_running
        && $time > later(block_rise, later(restart, memory_restart)) + BLOCK_LIMIT) begin
      block_pending = 0;
      judge(BLOCK_TO_CLEAR, 0, "no clear within four memory cycles of the block");
    end

    if (!assert_judged && condition && reset_n && domain_running && !block) begin
      start = later(later(onset, block_fall), later(restart, memory_restart));
      start = later(start, settle_time + SETTLE_REQUEST);
      if (settle_edges == 2 && $time > start + ASSERT_LIMIT) begin
        assert_judged = 1;
        judge(ASSERT_RUNNING, 0, $sformatf("no clear %0t after the condition", $time - onset));
        if (loss_pending)
          judge(LOSS_ASSERTS, 0, $sformatf("no clear %0t after the memory PLL loss", $time - loss));
        loss_pending = 0;
      end
    end

    // A lock glitch shorter than two memory cycles can be missed.
    if (loss_pending && reset_n && !condition) begin
      loss_pending = 0;
      missed_losses++;
    end

    if (keep_pending && memory_locked && $time > relock + ASSERT_LIMIT) begin
      keep_pending = 0;
      judge(LOSS_KEEPS, 1, "");
    end

    // A clock that stopped before its copy of the block fell holds the
    // release until it runs again.
    if (!release_judged && !condition && !reset_n && domain_running && !block && !copy_pending && quiet_open
        && quiet_edges == 3) begin
      start = later(later(gone, copy_fall), later(quiet_time, memory_restart)) + RELEASE_SAMPLING;
      start = later(start, restart);
      if ($time > start + RELEASE_LIMIT) begin
        release_judged = 1;
        judge(RELEASE_IN_TIME, 0, $sformatf("still in reset %0t after the condition went", $time - gone));
      end
    end
  end

  // CLEAR UNDER THE BLOCK
  // Every fall after the first release must find the block high as the
  // domain's last rising edge left it, so the next edge holds the kept state.
  // Nothing is excused, not a memory PLL loss, a stopped or restarted clock,
  // nor the board pin while the memory PLL is unlocked.
  localparam int CAUSE_LOSS    = 0;
  localparam int CAUSE_STOPPED = 1;
  localparam int CAUSE_RESTART = 2;
  localparam int CAUSE_OTHER   = 3;
  localparam int CAUSES        = 4;
  localparam time RESTART_NEAR = 200000;

  logic block_after_edge = 0;      // block as the latest domain edge left it
  logic block_after_earlier = 0;   // the same for the edge before
  time  block_edge_time = 0;
  int   unblocked [CAUSES] = '{0, 0, 0, 0};
  int   glitch_unblocked = 0;      // of them at a lock glitch of 10 ns or less
  logic loss_unblocked = 0;

  function automatic string cause_name(input int cause);
    case (cause)
      CAUSE_LOSS:    return "memory PLL loss";
      CAUSE_STOPPED: return "stopped clock";
      CAUSE_RESTART: return "restarted clock";
      default:       return "other";
    endcase
  endfunction

  always @(posedge domain_clock) begin
    #1;
    block_after_earlier = block_after_edge;
    block_after_edge = block === 1'b1;
    block_edge_time = $time - 1;
  end

  always @(posedge memory_locked) begin
    if (loss_unblocked && $time - loss <= 10000)
      glitch_unblocked++;
    loss_unblocked = 0;
  end

  time  fall_time;
  logic fall_locked, fall_running;
  logic fall_blocked;
  int   fall_cause;

  always @(negedge reset_n) if (released_once) begin
    fall_time = $time;
    #1;
    fall_locked = memory_locked;
    fall_running = domain_running;
    #1;
    fall_blocked = (block_edge_time <= fall_time ? block_after_edge : block_after_earlier) && block === 1'b1;
    if (!fall_locked)
      fall_cause = CAUSE_LOSS;
    else if (!fall_running)
      fall_cause = CAUSE_STOPPED;
    else if (fall_time - restart <= RESTART_NEAR)
      fall_cause = CAUSE_RESTART;
    else
      fall_cause = CAUSE_OTHER;

    // First three of each cause shown
    if (fall_blocked) begin
      passed[CLEAR_BLOCKED]++;
    end else begin
      failed[CLEAR_BLOCKED]++;
      unblocked[fall_cause]++;
      loss_unblocked = fall_cause == CAUSE_LOSS;
      if (unblocked[fall_cause] <= 3)
        $display("%t: %s clear_blocked: %s, the block low after the last domain edge %0t before, %0t after the memory PLL loss, %0t after the relock, %0t after the clock restarted",
                 fall_time, NAME, cause_name(fall_cause), fall_time - block_edge_time, fall_time - loss, fall_time - relock,
                 fall_time - restart);
    end
  end

  // RESULTS
  // A rule that can apply to this reset and was never exercised fails.
  function automatic logic applies(input int rule);
    case (rule)
      BLOCK_THEN_RESET, BLOCK_TO_CLEAR: return EVERY_BLOCK;
      LOSS_ASSERTS:                     return !KEPT_AT_LOSS;
      LOSS_KEEPS:                       return KEPT_AT_LOSS;
      default:                          return 1;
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
    $display("%s: unblocked clears, %0d at a %s (%0d at a glitch), %0d on a %s, %0d on a %s, %0d %s", NAME,
             unblocked[CAUSE_LOSS], cause_name(CAUSE_LOSS), glitch_unblocked,
             unblocked[CAUSE_STOPPED], cause_name(CAUSE_STOPPED), unblocked[CAUSE_RESTART], cause_name(CAUSE_RESTART),
             unblocked[CAUSE_OTHER], cause_name(CAUSE_OTHER));
    $display("%s: %0d condition onsets, %0d clears, %0d of them with the clock stopped and %0d with the memory PLL unlocked, %0d short memory PLL losses missed, %0d releases, %0d stopped after the release",
             NAME, onsets, clears, stopped_clears, unlocked_clears, missed_losses, releases, stopped_releases);
  endtask

endmodule
