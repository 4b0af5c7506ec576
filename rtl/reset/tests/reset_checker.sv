// Order and timing of one domain reset against its write block and its condition.
`timescale 1ps / 1ps
module reset_checker #(
  parameter     NAME           = "domain",
  parameter int MEMORY_PERIOD  = 10050,  // longest memory period under drift
  parameter int MEMORY_SHORT   = 9950,   // shortest memory period under drift
  parameter int DOMAIN_PERIOD  = 10050,  // longest domain period under drift
  parameter int DOMAIN_SHORT   = 9950,   // shortest domain period under drift
  parameter bit EVERY_BLOCK    = 1,      // every block pulse asserts this reset
  parameter bit CLOCK_STOPS    = 1,
  parameter int HEARTBEAT_BIT  = 0,
  parameter bit KEPT_AT_LOSS   = 0,      // released through a memory PLL loss, follows the board pin
  parameter bit BLOCKED_AT_LOSS = 0      // its block stays high while the memory PLL is unlocked
) (
  input logic memory_clock,
  input logic domain_clock,
  input logic domain_running,            // the domain clock is toggling
  input logic memory_locked,
  input logic board,                     // board reset pin asserted
  input logic heartbeat,                 // the sequence's heartbeat bit
  input logic request,                   // the sequence's block request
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
  localparam int CLEAR_BLOCKED       = 13;
  localparam int RULES               = 14;

  // Delays of the reset sequence table. A delay of N to M cycles ends on the
  // Nth to Mth edge after its cause, so it lies between N - 1 shortest and M
  // longest periods.
  localparam time ASSERT_LIMIT     = 7 * MEMORY_PERIOD + 4 * DOMAIN_PERIOD;
  localparam time BLOCK_LIMIT      = DOMAIN_PERIOD + 4 * MEMORY_PERIOD;   // through the late copy
  localparam time BLOCK_MINIMUM    = 2 * MEMORY_SHORT;
  localparam time STOPPED_LIMIT    = 23 * MEMORY_PERIOD;   // after the last heartbeat edge
  localparam time SAMPLED_LIMIT    = 5 * MEMORY_PERIOD;    // after the condition is sampled
  localparam time SAMPLING         = 3 * MEMORY_PERIOD;
  localparam time RELEASE_SAMPLING = 4 * MEMORY_PERIOD;
  localparam time RELEASE_LIMIT    = 3 * DOMAIN_PERIOD;
  localparam time RELEASE_MINIMUM  = 2 * MEMORY_SHORT + DOMAIN_SHORT;
  localparam time RACE             = 3 * MEMORY_PERIOD + 3 * DOMAIN_PERIOD;
  localparam time ASSERTING        = 4 * MEMORY_PERIOD;    // request held after a clear
  localparam time STALL            = 15 * MEMORY_SHORT;    // 16 cycles without a heartbeat edge

  // A clock is stopped after 16 memory cycles without a heartbeat edge seen,
  // and an edge is seen within three cycles. A clear without the block
  // therefore needs a heartbeat gap that covers the 16 cycles ending three
  // cycles before it.
  localparam time STALL_SEEN       = 3 * MEMORY_PERIOD;
  localparam time STALL_WINDOW     = 19 * MEMORY_SHORT;

  // A heartbeat edge is counted within three memory cycles, and the new
  // request follows on the fourth. The assertion limit already holds three
  // cycles of sampling.
  localparam time SETTLE_REQUEST   = MEMORY_PERIOD;

  // The sequences leave their own reset two to three memory cycles after the
  // memory PLL locks and then adopt the kept levels for four cycles, while
  // the board pin still acts on them.
  localparam time RELOCK_HANDOVER  = 3 * MEMORY_PERIOD;
  localparam time RELOCK_ADOPTED   = RELOCK_HANDOVER + 4 * MEMORY_PERIOD;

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
      CLEAR_BLOCKED:      return "clear_blocked";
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
  int   loss_edges = 2;            // domain edges since the memory PLL loss
  int   restart_edges = 3;         // domain edges since the restart, up to three
  logic release_judge_first = 0;   // judge the block at the first domain edge
  logic release_block = 0;         // block expected at the release

  // Heartbeat edges since the request dropped, and since the last release
  time  heartbeats [4] = '{0, 0, 0, 0};  // latest heartbeat edges, newest first
  logic quiet_open = 0;
  logic quiet_from_relock = 0;
  time  quiet_from = 0;
  time  quiet_time = 0;
  int   quiet_edges = 0;
  logic quiet_open_before = 0;     // the same, just before the request rose
  logic quiet_from_relock_before = 0;
  time  quiet_time_before = 0;
  int   quiet_edges_before = 0;
  time  settle_time = 0;
  int   settle_edges = 2;

  always @(posedge domain_running) begin
    restart = $time;
    restart_edges = 0;
  end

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
      heartbeats = '{last_heartbeat, heartbeats[0], heartbeats[1], heartbeats[2]};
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
    if (request === 1'b1 && !request_last) begin
      quiet_open_before = quiet_open;
      quiet_from_relock_before = quiet_from_relock;
      quiet_time_before = quiet_time;
      quiet_edges_before = quiet_edges;
      quiet_open = 0;
      quiet_edges = 0;
    end else if (request === 1'b0 && request_last) begin
      quiet_open = 1;
      quiet_from_relock = 0;
      // The sequence counts edges as its synchronizer shows them, so the
      // first can have been made up to three memory cycles before the drop
      quiet_from = $time - 1 - SAMPLING;
      quiet_edges = 0;
      if (heartbeats[0] == quiet_from)
        count_heartbeat(heartbeats[0]);
    end
    request_last = request === 1'b1;
  end

  always @(negedge domain_running) begin
    stop = $time;
    stop_heartbeat = last_heartbeat;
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

  // A new condition of any reset behind the block starts a sequence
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

  // The sequences are in reset from the loss until shortly after the relock,
  // and then adopt the kept levels.
  function automatic logic sequences_held();
    return !memory_locked || $time <= relock + RELOCK_ADOPTED;
  endfunction

  // The board pin acts on the kept levels until they have adopted their
  // conditions after the relock. A release that it makes while the memory
  // PLL is unlocked reaches the domain two domain edges later.
  function automatic logic pin_acts();
    return !memory_locked || (KEPT_AT_LOSS && $time <= relock + RELOCK_ADOPTED + 2 * DOMAIN_PERIOD);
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

  // The latest heartbeat edge no later than the given time. The sequence
  // counts its own reset as an edge seen, which is as if made two memory
  // cycles before the relock.
  function automatic time heartbeat_before(input time limit);
    time found = 0;
    for (int index = 3; index >= 0; index--)
      if (heartbeats[index] <= limit)
        found = heartbeats[index];
    if (relock > 2 * MEMORY_PERIOD)
      found = later(found, relock - 2 * MEMORY_PERIOD);
    return found;
  endfunction

  // DOMAIN EDGES
  // A process woken by the edge reads the values from before it.
  always @(posedge domain_clock) begin
    last_edge = $time;
    if (block)
      block_edges++;
    if (loss_edges < 2)
      loss_edges++;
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
      else if (release_judge_first)
        judge(release_rule, block === release_block,
              $sformatf("first domain edge out of reset has the block %0s", block ? "high" : "low"));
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
    first_gone = gone;
    gone_pending = condition;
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
        judge(ASSERT_STOPPED, $time - heartbeat_before($time - STALL_SEEN) >= STALL_WINDOW,
              $sformatf("stopped-clock clear %0t after a heartbeat edge", $time - heartbeat_before($time - STALL_SEEN)));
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
  logic release_open;
  logic release_from_relock;
  time  release_quiet;
  int   release_edges;

  always @(posedge reset_n) begin
    releases++;
    release_time = $time;
    judge(RELEASE_CONDITION, !condition || pin_acts() || $time - later(onset, restart) <= RACE,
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

    // A release by the sequence follows three heartbeat edges after the
    // dropped request, the condition's end and the block's fall. A request
    // raised since the release was decided is up or gone again, so the
    // counts from before it are used. A clock that has just restarted may
    // have held a release in its synchronizer for any time.
    if (quiet_open) begin
      release_open = 1;
      release_from_relock = quiet_from_relock;
      release_edges = quiet_edges;
      release_quiet = quiet_time;
    end else begin
      release_open = quiet_open_before;
      release_from_relock = quiet_from_relock_before;
      release_edges = quiet_edges_before;
      release_quiet = quiet_time_before;
    end
    if (memory_locked && $time > relock + RELOCK_ADOPTED + 2 * DOMAIN_PERIOD && !release_from_relock
        && restart_edges > 2) begin
      if (!release_open || release_edges < 3)
        judge(RELEASE_IN_TIME, 0, $sformatf("released after %0d heartbeat edges since the request dropped",
                                            release_open ? release_edges : 0));
      else
        // The sequence counts the edges as its synchronizer shows them, which
        // the bench does not see, so the lower bound runs from the
        // condition's end and the block's fall, which it samples the same way.
        judge(RELEASE_IN_TIME, $time >= later(first_gone, block_fall) + RELEASE_MINIMUM,
              $sformatf("released %0t after the third heartbeat edge since the request dropped, %0t after the condition first went, %0t after the block fell",
                        $time - release_quiet, $time - first_gone, $time - block_fall));
    end

    // While the memory PLL is unlocked, and while the kept levels adopt their
    // conditions after the lock, the board pin releases them. The core block
    // is high then from the second domain edge after the loss.
    release_rule = !memory_locked || $time <= relock + RELOCK_ADOPTED + 2 * DOMAIN_PERIOD
                   ? RELEASE_UNLOCKED : RELEASE_UNBLOCKED;
    release_block = release_rule == RELEASE_UNLOCKED && BLOCKED_AT_LOSS;
    release_judge_first = release_rule == RELEASE_UNBLOCKED || loss_edges >= 2;
    #1;
    if (release_judge_first)
      judge(release_rule, block === release_block,
            $sformatf("released while the block is %0s, %0t after the relock, %0t after the restart",
                      block ? "high" : "low", $time - relock, $time - restart));
    release_pending = 1;
  end

  // MEMORY PLL
  always @(posedge memory_locked) begin
    relock = $time;
    if (!request_last) begin
      quiet_open = 1;
      quiet_from_relock = 1;
      quiet_from = relock + RELOCK_ADOPTED;
      quiet_edges = 0;
    end
  end

  always @(negedge memory_locked) begin
    loss = $time;
    was_released = reset_n;
    block_pending = 0;
    loss_in_pulse = 1;
    loss_edges = 0;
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
        start = later(later(onset, block_fall), later(restart, relock + RELOCK_ADOPTED));
        start = later(start, settle_time + SETTLE_REQUEST);
        if (settle_edges == 2 && $time > start + ASSERT_LIMIT) begin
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

    if (!release_judged && !condition && !reset_n && memory_locked && domain_running && !block && quiet_open
        && quiet_edges == 3) begin
      start = later(later(gone, block_fall), later(quiet_time, relock + RELOCK_ADOPTED)) + RELEASE_SAMPLING;
      start = later(start, restart);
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

  // CLEAR UNDER THE BLOCK
  // Every fall after the first release must find the block high as the
  // domain's last rising edge left it, so the next edge holds the kept state.
  // Nothing is excused, not a memory PLL loss, a stopped or restarted clock,
  // nor the board pin while the memory PLL is unlocked.
  localparam int CAUSE_LOSS    = 0;
  localparam int CAUSE_PIN     = 1;
  localparam int CAUSE_STOPPED = 2;
  localparam int CAUSE_RESTART = 3;
  localparam int CAUSE_OTHER   = 4;
  localparam int CAUSES        = 5;
  localparam time RESTART_NEAR = 200000;

  logic block_after_edge = 0;      // block as the latest domain edge left it
  logic block_after_earlier = 0;   // the same for the edge before
  time  block_edge_time = 0;
  logic released_once = 0;
  int   unblocked [CAUSES] = '{0, 0, 0, 0, 0};
  int   glitch_unblocked = 0;        // of them at a lock glitch of 10 ns or less
  logic loss_unblocked = 0;

  function automatic string cause_name(input int cause);
    case (cause)
      CAUSE_LOSS:    return "memory PLL loss";
      CAUSE_PIN:     return "board pin acting directly";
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

  always @(posedge reset_n) released_once = 1;

  always @(posedge memory_locked) begin
    if (loss_unblocked && $time - loss <= 10000)
      glitch_unblocked++;
    loss_unblocked = 0;
  end

  time  fall_time;
  logic fall_locked, fall_pin, fall_running;
  logic fall_blocked;
  int   fall_cause;

  always @(negedge reset_n) if (released_once) begin
    fall_time = $time;
    #1;
    fall_locked = memory_locked;
    fall_pin = KEPT_AT_LOSS && board && pin_acts();
    fall_running = domain_running;
    #1;
    fall_blocked = (block_edge_time <= fall_time ? block_after_edge : block_after_earlier) && block === 1'b1;
    if (fall_pin)
      fall_cause = CAUSE_PIN;
    else if (!fall_locked)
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
    $display("%s: unblocked clears, %0d at a %s (%0d at a glitch), %0d by the %s, %0d on a %s, %0d on a %s, %0d %s", NAME,
             unblocked[CAUSE_LOSS], cause_name(CAUSE_LOSS), glitch_unblocked, unblocked[CAUSE_PIN], cause_name(CAUSE_PIN),
             unblocked[CAUSE_STOPPED], cause_name(CAUSE_STOPPED), unblocked[CAUSE_RESTART], cause_name(CAUSE_RESTART),
             unblocked[CAUSE_OTHER], cause_name(CAUSE_OTHER));
    $display("%s: %0d condition onsets, %0d clears with the clock running, %0d of them in a restart window, %0d with the clock stopped, %0d at a memory PLL loss, %0d releases, %0d stopped after the release",
             NAME, onsets, blocked_clears, window_clears, stopped_clears, memory_clears, releases, stopped_releases);
  endtask

endmodule
