// Reset controller under random conditions, drifting clocks and clock stops.
`timescale 1ps / 1ps
module reset_tb;

  // CLOCKS
  localparam int MEMORY_HALF      = 5000;  // 100 MHz
  localparam int CORE_HALF        = 9301;  // 53.76 MHz
  localparam int FABRIC_HALF      = 4069;  // 122.88 MHz
  localparam int OBSERVATION_HALF = 4069;  // 122.88 MHz
  localparam int HOST_HALF        = 8333;  // 60 MHz

  // Drift of 0.5 percent on the memory clock and 2 percent on the others
  localparam int MEMORY_PERIOD      = 2 * (MEMORY_HALF + MEMORY_HALF / 200);
  localparam int MEMORY_SHORT       = 2 * (MEMORY_HALF - MEMORY_HALF / 200);
  localparam int CORE_PERIOD        = 2 * (CORE_HALF + CORE_HALF / 50);
  localparam int FABRIC_PERIOD      = 2 * (FABRIC_HALF + FABRIC_HALF / 50);
  localparam int OBSERVATION_PERIOD = 2 * (OBSERVATION_HALF + OBSERVATION_HALF / 50);
  localparam int HOST_PERIOD        = 2 * (HOST_HALF + HOST_HALF / 50);
  localparam int CORE_SHORT         = 2 * (CORE_HALF - CORE_HALF / 50);
  localparam int FABRIC_SHORT       = 2 * (FABRIC_HALF - FABRIC_HALF / 50);
  localparam int OBSERVATION_SHORT  = 2 * (OBSERVATION_HALF - OBSERVATION_HALF / 50);
  localparam int HOST_SHORT         = 2 * (HOST_HALF - HOST_HALF / 50);

  localparam int CORE        = 0;
  localparam int FABRIC      = 1;
  localparam int OBSERVATION = 2;
  localparam int SDRAM       = 3;
  localparam int HOST        = 4;

  logic memory_clock = 0, core_clock = 0, fabric_clock = 0, observation_clock = 0, host_clock = 0;
  int   memory_half = MEMORY_HALF, core_half = CORE_HALF, fabric_half = FABRIC_HALF;
  int   observation_half = OBSERVATION_HALF, host_half = HOST_HALF;
  logic [4:0] running = '1;
  logic       memory_running = 1;

  always begin
    #(memory_half);
    if (memory_running) memory_clock = !memory_clock;
  end
  always begin
    #(core_half);
    if (running[CORE]) core_clock = !core_clock;
  end
  always begin
    #(fabric_half);
    if (running[FABRIC]) fabric_clock = !fabric_clock;
  end
  always begin
    #(observation_half);
    if (running[OBSERVATION]) observation_clock = !observation_clock;
  end
  always begin
    #(host_half);
    if (running[HOST]) host_clock = !host_clock;
  end

  function automatic int drifted(input int half, input int parts);
    return half - half / parts + $urandom_range(2 * (half / parts));
  endfunction

  always begin
    #($urandom_range(2000000, 500000));
    memory_half      = drifted(MEMORY_HALF, 200);
    core_half        = drifted(CORE_HALF, 50);
    fabric_half      = drifted(FABRIC_HALF, 50);
    observation_half = drifted(OBSERVATION_HALF, 50);
    host_half        = drifted(HOST_HALF, 50);
  end

  // CONDITION SOURCES
  localparam int BOARD               = 0;
  localparam int HOST_REQUEST        = 1;
  localparam int CORE_REQUEST        = 2;
  localparam int FABRIC_REQUEST      = 3;
  localparam int OBSERVATION_REQUEST = 4;
  localparam int SDRAM_REQUEST       = 5;
  localparam int CONVERTER_LOCK      = 6;
  localparam int CORE_LOCK           = 7;
  localparam int OBSERVATION_CLOCK   = 8;
  localparam int PORT_RELEASE        = 9;
  localparam int DATAPATH_RELEASE    = 10;
  localparam int MEMORY_LOCK         = 11;
  localparam int SOURCES             = 12;

  logic [SOURCES-1:0] active = '0;
  int                 changes [SOURCES];

  // CLOCK MONITOR
  // The monitor's reset clears its port and datapath releases, which return
  // 1 us and 2 us after it ends.
  logic       monitor_reset_n;
  logic [7:0] monitor_count = '0;
  logic       monitor_ports, monitor_datapath;

  always @(posedge memory_clock or negedge monitor_reset_n)
    if (!monitor_reset_n)
      monitor_count <= '0;
    else if (monitor_count != '1)
      monitor_count <= monitor_count + 1'b1;

  assign monitor_ports    = monitor_count >= 100;
  assign monitor_datapath = monitor_count >= 200;

  // RESETS UNDER TEST
  // Bits 0 to 6: board-level, configuration and core resets of the core
  // clock, then fabric, observation, sdram and host.
  logic core_board_reset_n, core_configuration_reset_n, core_reset_n;
  logic fabric_reset_n, observation_reset_n, sdram_reset_n, host_reset_n;
  logic core_block, fabric_block, observation_block, sdram_block, host_block;
  logic [6:0] resets_n;
  logic [4:0] blocks;

  assign resets_n = {host_reset_n, sdram_reset_n, observation_reset_n, fabric_reset_n, core_reset_n,
                     core_configuration_reset_n, core_board_reset_n};
  assign blocks = {host_block, sdram_block, observation_block, fabric_block, core_block};

  reset_control resets (
    .core_clock, .fabric_clock, .observation_clock, .sdram_clock (memory_clock), .host_clock,
    .external_reset_n          (!active[BOARD]),
    .converter_pll_locked      (!active[CONVERTER_LOCK]),
    .core_pll_locked           (!active[CORE_LOCK]),
    .sdram_pll_locked          (!active[MEMORY_LOCK]),
    .observation_clock_ok      (!active[OBSERVATION_CLOCK]),
    .host_reset_request        (active[HOST_REQUEST]),
    .core_reset_request        (active[CORE_REQUEST]),
    .fabric_reset_request      (active[FABRIC_REQUEST]),
    .observation_reset_request (active[OBSERVATION_REQUEST]),
    .sdram_reset_request       (active[SDRAM_REQUEST]),
    .port_release              (!active[PORT_RELEASE] && monitor_ports),
    .datapath_release          (!active[DATAPATH_RELEASE] && monitor_datapath),
    .observation_locked        (1'b0),
    .monitor_reset_n, .core_board_reset_n, .core_configuration_reset_n, .core_reset_n,
    .fabric_reset_n, .observation_reset_n, .sdram_reset_n, .host_reset_n,
    .core_block, .fabric_block, .observation_block, .sdram_block, .host_block,
    .host_target_ready (), .core_reset_n_at_host (), .fabric_reset_n_at_core (),
    .observation_reset_n_at_core (), .sdram_reset_n_at_core (), .observation_locked_at_core ());

  // Conditions of each reset, from the reset table of the host chapter
  logic configuration_bad, core_bad, fabric_bad, observation_bad, sdram_bad;

  assign configuration_bad = active[BOARD] || active[HOST_REQUEST];
  assign core_bad          = configuration_bad || active[CORE_REQUEST] || active[CONVERTER_LOCK]
                             || active[CORE_LOCK] || active[DATAPATH_RELEASE] || !monitor_datapath;
  assign fabric_bad        = configuration_bad || active[FABRIC_REQUEST] || active[CONVERTER_LOCK]
                             || active[PORT_RELEASE] || !monitor_ports;
  assign observation_bad   = configuration_bad || active[OBSERVATION_REQUEST] || active[OBSERVATION_CLOCK]
                             || active[PORT_RELEASE] || !monitor_ports;
  assign sdram_bad         = configuration_bad || active[SDRAM_REQUEST] || active[MEMORY_LOCK];

  // CHECKERS
  logic       memory_locked;
  logic [2:0] core_resets_n;
  logic [2:0] core_conditions;

  assign memory_locked = !active[MEMORY_LOCK];

  // Heartbeat bits and block requests of the sequences
  logic core_heartbeat, fabric_heartbeat, observation_heartbeat, sdram_heartbeat, host_heartbeat;
  logic core_request, fabric_request, observation_request, sdram_request, host_request;

  assign core_heartbeat        = resets.core_sequence.heartbeat_count[0];
  assign fabric_heartbeat      = resets.fabric_sequence.heartbeat_count[1];
  assign observation_heartbeat = resets.observation_sequence.heartbeat_count[1];
  assign sdram_heartbeat       = resets.sdram_sequence.heartbeat_count[1];
  assign host_heartbeat        = resets.host_sequence.heartbeat_count[0];
  assign core_request          = resets.core_sequence.request;
  assign fabric_request        = resets.fabric_sequence.request;
  assign observation_request   = resets.observation_sequence.request;
  assign sdram_request         = resets.sdram_sequence.request;
  assign host_request          = resets.host_sequence.request;
  assign core_resets_n = resets_n[2:0];
  assign core_conditions = {core_bad, configuration_bad, active[BOARD]};

  reset_checker #(.NAME("core_board"), .MEMORY_PERIOD(MEMORY_PERIOD), .MEMORY_SHORT(MEMORY_SHORT),
                  .DOMAIN_PERIOD(CORE_PERIOD), .DOMAIN_SHORT(CORE_SHORT), .EVERY_BLOCK(0), .KEPT_AT_LOSS(1)) core_board_check (
    .memory_clock, .memory_running, .domain_clock (core_clock), .domain_running (running[CORE]), .memory_locked,
    .heartbeat (core_heartbeat), .request (core_request),
    .reset_n (core_board_reset_n), .domain_resets_n (core_resets_n),
    .block (core_block), .condition (active[BOARD]),
    .domain_conditions (core_conditions));

  reset_checker #(.NAME("core_configuration"), .MEMORY_PERIOD(MEMORY_PERIOD), .MEMORY_SHORT(MEMORY_SHORT),
                  .DOMAIN_PERIOD(CORE_PERIOD), .DOMAIN_SHORT(CORE_SHORT), .EVERY_BLOCK(0), .KEPT_AT_LOSS(1)) core_configuration_check (
    .memory_clock, .memory_running, .domain_clock (core_clock), .domain_running (running[CORE]), .memory_locked,
    .heartbeat (core_heartbeat), .request (core_request),
    .reset_n (core_configuration_reset_n), .domain_resets_n (core_resets_n),
    .block (core_block), .condition (configuration_bad),
    .domain_conditions (core_conditions));

  reset_checker #(.NAME("core"), .MEMORY_PERIOD(MEMORY_PERIOD), .MEMORY_SHORT(MEMORY_SHORT),
                  .DOMAIN_PERIOD(CORE_PERIOD), .DOMAIN_SHORT(CORE_SHORT)) core_check (
    .memory_clock, .memory_running, .domain_clock (core_clock), .domain_running (running[CORE]), .memory_locked,
    .heartbeat (core_heartbeat), .request (core_request),
    .reset_n (core_reset_n), .domain_resets_n (core_resets_n),
    .block (core_block), .condition (core_bad), .domain_conditions (core_conditions));

  reset_checker #(.NAME("fabric"), .MEMORY_PERIOD(MEMORY_PERIOD), .MEMORY_SHORT(MEMORY_SHORT),
                  .DOMAIN_PERIOD(FABRIC_PERIOD), .DOMAIN_SHORT(FABRIC_SHORT)) fabric_check (
    .memory_clock, .memory_running, .domain_clock (fabric_clock), .domain_running (running[FABRIC]), .memory_locked,
    .heartbeat (fabric_heartbeat), .request (fabric_request),
    .reset_n (fabric_reset_n), .domain_resets_n ({3{fabric_reset_n}}),
    .block (fabric_block), .condition (fabric_bad), .domain_conditions ({3{fabric_bad}}));

  reset_checker #(.NAME("observation"), .MEMORY_PERIOD(MEMORY_PERIOD), .MEMORY_SHORT(MEMORY_SHORT),
                  .DOMAIN_PERIOD(OBSERVATION_PERIOD), .DOMAIN_SHORT(OBSERVATION_SHORT)) observation_check (
    .memory_clock, .memory_running, .domain_clock (observation_clock), .domain_running (running[OBSERVATION]), .memory_locked,
    .heartbeat (observation_heartbeat), .request (observation_request),
    .reset_n (observation_reset_n), .domain_resets_n ({3{observation_reset_n}}),
    .block (observation_block), .condition (observation_bad), .domain_conditions ({3{observation_bad}}));

  reset_checker #(.NAME("sdram"), .MEMORY_PERIOD(MEMORY_PERIOD), .MEMORY_SHORT(MEMORY_SHORT),
                  .DOMAIN_PERIOD(MEMORY_PERIOD), .DOMAIN_SHORT(MEMORY_SHORT)) sdram_check (
    .memory_clock, .memory_running, .domain_clock (memory_clock), .domain_running (memory_running), .memory_locked,
    .heartbeat (sdram_heartbeat), .request (sdram_request),
    .reset_n (sdram_reset_n), .domain_resets_n ({3{sdram_reset_n}}),
    .block (sdram_block), .condition (sdram_bad), .domain_conditions ({3{sdram_bad}}));

  reset_checker #(.NAME("host"), .MEMORY_PERIOD(MEMORY_PERIOD), .MEMORY_SHORT(MEMORY_SHORT),
                  .DOMAIN_PERIOD(HOST_PERIOD), .DOMAIN_SHORT(HOST_SHORT), .KEPT_AT_LOSS(1)) host_check (
    .memory_clock, .memory_running, .domain_clock (host_clock), .domain_running (running[HOST]), .memory_locked,
    .heartbeat (host_heartbeat), .request (host_request),
    .reset_n (host_reset_n), .domain_resets_n ({3{host_reset_n}}),
    .block (host_block), .condition (active[BOARD]),
    .domain_conditions ({3{active[BOARD]}}));

  // MONITOR RESET
  // It follows the board reset and the memory PLL at once.
  int monitor_passed = 0, monitor_failed = 0;

  always @(active[BOARD] or active[MEMORY_LOCK]) begin
    #1;
    if (active[BOARD] || active[MEMORY_LOCK]) begin
      if (monitor_reset_n === 1'b0) begin
        monitor_passed++;
      end else begin
        monitor_failed++;
        $display("%t: monitor reset not asserted at once", $time);
      end
    end
  end

  // NESTED CORE LEVELS
  // The core reset is never released while the configuration reset is
  // asserted, nor the configuration reset while the board-level reset is.
  int nested_passed = 0, nested_failed = 0;

  always @(core_resets_n) begin
    #1;
    if ((core_reset_n <= core_configuration_reset_n) && (core_configuration_reset_n <= core_board_reset_n)) begin
      nested_passed++;
    end else begin
      nested_failed++;
      if (nested_failed <= 5)
        $display("%t: core levels not nested, core %b configuration %b board-level %b", $time,
                 core_reset_n, core_configuration_reset_n, core_board_reset_n);
    end
  end

  // STIMULUS
  // Each source runs on its own: held until every reset that it touches
  // has asserted, ended while its block is being taken, or a short pulse.
  logic stimulus = 0;

  function automatic logic [6:0] touched(input int source);
    case (source)
      BOARD:                           return 7'b1111111;
      MEMORY_LOCK:                     return 7'b0111100;
      HOST_REQUEST:                    return 7'b0111110;
      CORE_REQUEST, CORE_LOCK,
      DATAPATH_RELEASE:                return 7'b0000100;
      FABRIC_REQUEST:                  return 7'b0001000;
      OBSERVATION_REQUEST,
      OBSERVATION_CLOCK:               return 7'b0010000;
      SDRAM_REQUEST:                   return 7'b0100000;
      CONVERTER_LOCK:                  return 7'b0001100;
      default:                         return 7'b0011000;
    endcase
  endfunction

  function automatic int own_domain(input int source);
    case (source)
      CORE_REQUEST, CORE_LOCK, DATAPATH_RELEASE: return CORE;
      FABRIC_REQUEST:                            return FABRIC;
      OBSERVATION_REQUEST, OBSERVATION_CLOCK:    return OBSERVATION;
      SDRAM_REQUEST:                             return SDRAM;
      default:                                   return -1;
    endcase
  endfunction

  function automatic logic domain_bad(input int domain);
    case (domain)
      CORE:        return core_bad;
      FABRIC:      return fabric_bad;
      OBSERVATION: return observation_bad;
      SDRAM:       return sdram_bad;
      default:     return active[BOARD];
    endcase
  endfunction

  // The source's block can be taken only from an idle, running domain.
  function automatic logic can_take(input int source);
    int domain = own_domain(source);
    if (domain < 0)
      return 0;
    return !blocks[domain] && !domain_bad(domain) && (domain == SDRAM || running[domain])
           && (resets_n & touched(source)) == touched(source);
  endfunction

  task automatic hold_until_asserted(input int source);
    time limit = $time + 20us;
    while ((resets_n & touched(source)) != 0 && $time < limit)
      @(posedge memory_clock);
  endtask

  int taken = 0;

  task automatic drive(input int source);
    int domain;
    time limit;
    while (1) begin
      if (source == MEMORY_LOCK)
        #($urandom_range(60000000, 20000000));
      else if ($urandom_range(9) < 4)
        #($urandom_range(150000));
      else if (source == BOARD)
        #($urandom_range(4000000, 500000));
      else
        #($urandom_range(3000000, 200000));
      if (!stimulus)
        wait (stimulus);

      if (source == MEMORY_LOCK) begin
        active[source] = 1;
        #($urandom_range(1000000, 50000));
      end else if (source == BOARD) begin
        active[source] = 1;
        #($urandom_range(2000000, 1000000));
        hold_until_asserted(source);
      end else if ($urandom_range(9) < 4 && can_take(source)) begin
        domain = own_domain(source);
        active[source] = 1;
        limit = $time + 20us;
        while (!blocks[domain] && (resets_n & touched(source)) != 0 && $time < limit)
          @(blocks or resets_n);
        #($urandom_range(3 * MEMORY_HALF));
        taken++;
      end else if ($urandom_range(9) < 7) begin
        active[source] = 1;
        hold_until_asserted(source);
        #($urandom_range(400000));
      end else begin
        active[source] = 1;
        #($urandom_range(300000, 5000));
      end
      active[source] = 0;
      changes[source]++;
    end
  endtask

  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
    initial begin
      changes[source] = 0;
      drive(source);
    end
  end

  // CLOCK STOPS
  // Short stops pass unseen, long ones are taken as a stopped clock.
  int stops [5];

  task automatic stop_clocks(input int domain);
    stops[domain] = 0;
    while (1) begin
      #($urandom_range(30000000, 3000000));
      if (!stimulus)
        wait (stimulus);
      running[domain] = 0;
      stops[domain]++;
      if ($urandom_range(9) < 3)
        #($urandom_range(300000, 20000));
      else
        #($urandom_range(3000000, 400000));
      running[domain] = 1;
    end
  endtask

  for (genvar domain = 0; domain < 5; domain++) begin : gen_stops
    if (domain != SDRAM)
      initial stop_clocks(domain);
  end

  // RESTART
  // A request raised up to 150 ns after a stopped clock restarts, close to
  // the restart (from 25 ns before it to 15 ns after, so the sequence samples
  // it from about the restart on), or well inside a 3 us stop.
  localparam int AFTER_RESTART = 0;
  localparam int AT_RESTART    = 1;
  localparam int WHILE_STOPPED = 2;

  task automatic restart(input int domain, input int source, input int variant);
    int stopped, raised;
    while (blocks[domain] || domain_bad(domain))
      @(posedge memory_clock);
    #2us;
    stopped = variant == WHILE_STOPPED ? 3000000 : 1000000;
    case (variant)
      AFTER_RESTART: raised = 1000000 + $urandom_range(150000);
      AT_RESTART:    raised = 975000 + $urandom_range(40000);
      default:       raised = $urandom_range(2000000, 500000);
    endcase
    running[domain] = 0;
    fork
      begin
        #(stopped);
        running[domain] = 1;
      end
      begin
        #(raised);
        active[source] = 1;
      end
    join
    hold_until_asserted(source);
    #($urandom_range(1000000, 100000));
    active[source] = 0;
    #3us;
  endtask

  task automatic wait_released();
    while (blocks != '0 || resets_n != '1)
      @(posedge memory_clock);
  endtask

  // MEMORY PLL LOSS
  // A board pulse inside the loss, a board reset held across the relock, and
  // a host reset request inside the loss and across the relock.
  int losses = 0;

  task automatic memory_loss(input int variant);
    wait_released();
    #2us;
    active[MEMORY_LOCK] = 1;
    #($urandom_range(1500000, 500000));
    case (variant)
      0: begin
        active[BOARD] = 1;
        #($urandom_range(1500000, 1000000));
        active[BOARD] = 0;
        #2us;
        active[MEMORY_LOCK] = 0;
      end
      1: begin
        active[BOARD] = 1;
        #($urandom_range(1000000, 200000));
        active[MEMORY_LOCK] = 0;
        #($urandom_range(2000000, 1000000));
        active[BOARD] = 0;
      end
      2: begin
        active[HOST_REQUEST] = 1;
        #1us;
        active[HOST_REQUEST] = 0;
        #2us;
        active[MEMORY_LOCK] = 0;
      end
      default: begin
        active[HOST_REQUEST] = 1;
        #($urandom_range(1000000, 200000));
        active[MEMORY_LOCK] = 0;
        hold_until_asserted(HOST_REQUEST);
        #($urandom_range(500000));
        active[HOST_REQUEST] = 0;
      end
    endcase
    losses++;
    #5us;
  endtask

  // MEMORY PLL GLITCH
  // The lock drops for a few nanoseconds while every domain runs released.
  int glitches = 0;

  task automatic memory_glitch();
    wait_released();
    #($urandom_range(2000000, 1000000));
    active[MEMORY_LOCK] = 1;
    #($urandom_range(5000, 1000));
    active[MEMORY_LOCK] = 0;
    glitches++;
    #5us;
  endtask

  // BOARD RESET WHILE UNLOCKED
  // Two board reset pulses while the memory PLL is unlocked and the host
  // clock runs.
  int unlocked_pulses = 0;

  task automatic unlocked_board();
    wait_released();
    #2us;
    active[MEMORY_LOCK] = 1;
    #($urandom_range(1000000, 200000));
    repeat (2) begin
      active[BOARD] = 1;
      #($urandom_range(1500000, 1000000));
      active[BOARD] = 0;
      unlocked_pulses++;
      #($urandom_range(1000000, 300000));
    end
    active[MEMORY_LOCK] = 0;
    #5us;
  endtask

  // MEMORY CLOCK STOP
  // The memory clock stops, after its PLL has dropped the lock or with the
  // lock still shown. A board reset, a host reset request, a fabric reset
  // request or the loss of the lock arrives in the stop and is held past the
  // restart.
  int memory_stops = 0;

  task automatic memory_stop(input int variant, input logic unlocked);
    int source;
    wait_released();
    #2us;
    active[MEMORY_LOCK] = unlocked;
    #($urandom_range(200000, 20000));
    memory_running = 0;
    #($urandom_range(1000000, 200000));
    case (variant)
      0:       source = BOARD;
      1:       source = HOST_REQUEST;
      2:       source = FABRIC_REQUEST;
      default: source = MEMORY_LOCK;
    endcase
    active[source] = 1;
    #($urandom_range(1500000, 500000));
    memory_running = 1;
    #($urandom_range(500000, 100000));
    active[MEMORY_LOCK] = 0;
    if (source != MEMORY_LOCK) begin
      hold_until_asserted(source);
      #($urandom_range(500000));
      active[source] = 0;
    end
    memory_stops++;
    #5us;
  endtask

  // SEQUENCE
  int target = 2000;
  int restarts = 0;
  int core_counts, fabric_counts, observation_counts, sdram_counts, host_counts;

  initial begin
    if ($value$plusargs("changes=%d", target))
      $display("%0d condition onsets per domain", target);
    // The board reset ends before the memory PLL first locks.
    active[MEMORY_LOCK] = 1;
    active[BOARD] = 1;
    #300ns active[BOARD] = 0;
    #700ns active[MEMORY_LOCK] = 0;
    #10us stimulus = 1;

    while ((core_check.onsets < target || fabric_check.onsets < target || observation_check.onsets < target
            || sdram_check.onsets < target || host_check.onsets < target) && $time < 100ms)
      #10us;
    stimulus = 0;
    #20us;

    for (int trial = 0; trial < 130; trial++) begin
      restart(CORE, CORE_REQUEST, trial / 50);
      restart(FABRIC, FABRIC_REQUEST, trial / 50);
      restart(OBSERVATION, OBSERVATION_REQUEST, trial / 50);
      restart(HOST, BOARD, trial / 50);
      restarts += 4;
    end
    for (int trial = 0; trial < 40; trial++)
      memory_loss(trial % 4);
    for (int trial = 0; trial < 40; trial++) begin
      memory_glitch();
      unlocked_board();
      memory_stop(trial % 4, trial % 8 < 4);
    end
    #20us;
    report();
  end

  task automatic report();
    int total_passed = 0, total_failed = 0;
    core_board_check.report(total_passed, total_failed);
    core_configuration_check.report(total_passed, total_failed);
    core_check.report(total_passed, total_failed);
    fabric_check.report(total_passed, total_failed);
    observation_check.report(total_passed, total_failed);
    sdram_check.report(total_passed, total_failed);
    host_check.report(total_passed, total_failed);

    if (monitor_failed == 0 && monitor_passed > 0) begin
      total_passed++;
      $display("PASS monitor.asserted_at_once  %0d checks", monitor_passed);
    end else begin
      total_failed++;
      $display("FAIL monitor.asserted_at_once  %0d of %0d checks", monitor_failed, monitor_passed + monitor_failed);
    end
    if (nested_failed == 0 && nested_passed > 0) begin
      total_passed++;
      $display("PASS core.nested_levels  %0d checks", nested_passed);
    end else begin
      total_failed++;
      $display("FAIL core.nested_levels  %0d of %0d checks", nested_failed, nested_passed + nested_failed);
    end
    if (host_check.onsets >= target && core_check.onsets >= target && fabric_check.onsets >= target
        && observation_check.onsets >= target && sdram_check.onsets >= target) begin
      total_passed++;
      $display("PASS stimulus.onsets  at least %0d per domain", target);
    end else begin
      total_failed++;
      $display("FAIL stimulus.onsets  fewer than %0d in a domain", target);
    end

    $display("%0d conditions ended while their block was taken, clock stops %0d core %0d fabric %0d observation %0d host, %0d restarts, %0d directed memory PLL losses",
             taken, stops[CORE], stops[FABRIC], stops[OBSERVATION], stops[HOST], restarts, losses);
    $display("%0d memory PLL glitches, %0d board pulses with the memory PLL unlocked, %0d memory clock stops",
             glitches, unlocked_pulses, memory_stops);
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed == 0) begin
      $display("reset_tb passed");
      $finish;
    end else begin
      $display("reset_tb failed");
      $fatal(1, "reset_tb failed");
    end
  endtask

endmodule
