// Host bridge, register bus, global window and reset control against a FIFO model.
`timescale 1ps / 1ps
module host_tb;

  // CLOCKS
  logic host_clock = 0, core_clock = 0, fabric_clock = 0, observation_clock = 0;
  logic sdram_clock = 0, reference_clock = 0;
  logic core_running = 1, reference_running = 1;

  always #8333 host_clock = !host_clock;
  always #9300 if (core_running) core_clock = !core_clock; else core_clock = 0;
  always #4069 fabric_clock = !fabric_clock;
  always #4069 observation_clock = !observation_clock;
  always #5000 sdram_clock = !sdram_clock;
  always #4069 if (reference_running) reference_clock = !reference_clock;

  logic external_reset_n = 0;
  logic converter_pll_locked = 1, core_pll_locked = 1, sdram_pll_locked = 0;

  // DESIGN
  logic [7:0]  host_data_in, host_data_out;
  logic        host_data_drive, host_rxf_n, host_txe_n, host_rd_n, host_wr_n, host_oe_n;
  logic        target_ready, core_reset_n_at_host;
  logic        request_valid, request_ready, request_write, response_valid;
  logic [15:0] request_address;
  logic [31:0] request_write_data, response_read_data;
  logic [2:0]  response_status;
  logic        host_reset_request, core_reset_request;
  logic        host_reset_n, core_reset_n, core_configuration_reset_n, monitor_reset_n;
  logic        host_block, core_block;
  logic        fabric_reset_n, observation_reset_n, sdram_reset_n;
  logic        fabric_reset_n_at_core, observation_reset_n_at_core, sdram_reset_n_at_core;
  logic        fabric_reset_request, observation_reset_request, sdram_reset_request;
  logic        tripped, port_release, datapath_release, amplifier_allow, tx_gearbox_reset;
  logic [7:0]  unit_select, unit_ready, unit_in_reset;
  logic        bus_write;
  logic [7:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [255:0] unit_read_data;
  logic        aux_select, aux_write, aux_ready;
  logic [14:0] aux_address;
  logic [31:0] aux_write_data, aux_read_data;

  // TRACE READBACK STREAM
  logic        readback_valid, readback_ready;
  logic [31:0] readback_data;
  logic [31:0] readback_words[$];

  logic [7:0]  bridge_data_in, bridge_data_out;
  logic        bridge_data_drive, bridge_rxf_n, bridge_txe_n, bridge_rd_n, bridge_wr_n, bridge_oe_n;

  host_pin_registers pins (
    .clock (host_clock), .reset_n (external_reset_n),
    .pin_data_in (host_data_in), .pin_data_out (host_data_out), .pin_data_drive (host_data_drive),
    .pin_rxf_n (host_rxf_n), .pin_txe_n (host_txe_n), .pin_rd_n (host_rd_n), .pin_wr_n (host_wr_n),
    .pin_oe_n (host_oe_n),
    .data_in (bridge_data_in), .data_out (bridge_data_out), .data_drive (bridge_data_drive),
    .rxf_n (bridge_rxf_n), .txe_n (bridge_txe_n), .rd_n (bridge_rd_n), .wr_n (bridge_wr_n),
    .oe_n (bridge_oe_n));

  host_bridge #(.STALL_LIMIT(200)) bridge (
    .clock (host_clock), .reset_n (host_reset_n),
    .host_data_in (bridge_data_in), .host_data_out (bridge_data_out), .host_data_drive (bridge_data_drive),
    .host_rxf_n (bridge_rxf_n), .host_txe_n (bridge_txe_n),
    .host_rd_n (bridge_rd_n), .host_wr_n (bridge_wr_n), .host_oe_n (bridge_oe_n),
    .target_ready, .target_reset_n (core_reset_n_at_host),
    .request_valid, .request_ready, .request_write, .request_address, .request_write_data,
    .response_valid, .response_status, .response_read_data,
    .readback_valid, .readback_ready, .readback_data,
    .host_reset_request, .core_reset_request);

  // The stream outputs are driven from the queue 1 ns after each edge, like
  // the FIFO below.
  logic readback_taken;

  initial readback_valid = 0;

  always @(posedge host_clock) begin
    readback_taken = readback_valid && readback_ready;
    #1000;
    if (readback_taken) void'(readback_words.pop_front());
    readback_valid = readback_words.size() != 0;
    readback_data  = readback_valid ? readback_words[0] : 32'h0;
  end

  register_bus #(.UNITS_PRESENT(8'b0111_0011)) bus (
    .host_clock, .host_reset_n, .host_write_block (host_block),
    .request_valid, .request_ready, .request_write, .request_address, .request_write_data,
    .response_valid, .response_status, .response_read_data,
    .core_clock, .core_reset_n, .core_write_block (core_block), .unit_in_reset, .unit_select,
    .bus_write, .bus_address, .bus_write_data, .unit_read_data, .unit_ready,
    .aux_select, .aux_write, .aux_address, .aux_write_data, .aux_read_data, .aux_ready);

  assign unit_in_reset = {1'b0, !sdram_reset_n_at_core, !observation_reset_n_at_core,
                          !fabric_reset_n_at_core, 4'b0000};

  global_registers #(.COLLISION_GROUPS(1), .EVENTS(1)) global_window (
    .clock (core_clock), .reset_n (core_reset_n), .configuration_reset_n (core_configuration_reset_n),
    .write_block (core_block), .bus_select (unit_select[0]), .bus_write, .bus_address, .bus_write_data,
    .bus_read_data (unit_read_data[0 +: 32]), .bus_ready (unit_ready[0]),
    .converter_pll_locked, .core_pll_locked, .sdram_pll_locked, .observation_clock_ok (1'b0),
    .monitor_tripped (tripped), .monitor_port_release (port_release),
    .fabric_reset_n (fabric_reset_n_at_core), .observation_reset_n (observation_reset_n_at_core),
    .sdram_reset_n (sdram_reset_n_at_core),
    .collision (8'd0), .ordering_event (1'b0), .memory_collisions (16'd0),
    .fabric_reset_request, .observation_reset_request, .sdram_reset_request);

  logic unit_silent = 0;
  int   unit_latency = 3;
  logic [31:0] configuration_word, datapath_word, fabric_word;

  test_unit unit_1 (
    .clock (core_clock), .reset_n (core_reset_n), .configuration_reset_n (core_configuration_reset_n),
    .silent (unit_silent), .latency (unit_latency),
    .bus_select (unit_select[1]), .bus_write, .bus_address, .bus_write_data,
    .bus_read_data (unit_read_data[32 +: 32]), .bus_ready (unit_ready[1]),
    .configuration_word, .datapath_word);

  test_unit unit_4 (
    .clock (core_clock), .reset_n (core_reset_n), .configuration_reset_n (core_configuration_reset_n),
    .silent (1'b0), .latency (1),
    .bus_select (unit_select[4]), .bus_write, .bus_address, .bus_write_data,
    .bus_read_data (unit_read_data[128 +: 32]), .bus_ready (unit_ready[4]),
    .configuration_word (fabric_word), .datapath_word ());

  for (genvar window = 5; window < 7; window++) begin : other_domain
    test_unit unit (
      .clock (core_clock), .reset_n (core_reset_n), .configuration_reset_n (core_configuration_reset_n),
      .silent (1'b0), .latency (1),
      .bus_select (unit_select[window]), .bus_write, .bus_address, .bus_write_data,
      .bus_read_data (unit_read_data[window*32 +: 32]), .bus_ready (unit_ready[window]),
      .configuration_word (), .datapath_word ());
  end

  assign unit_ready[3:2] = '0;
  assign unit_ready[7]   = '0;
  assign unit_read_data[64 +: 64]   = '0;
  assign unit_read_data[224 +: 32]  = '0;

  // The auxiliary port answers at once with its address.
  always_ff @(posedge core_clock) aux_ready <= aux_select && !aux_ready;
  assign aux_read_data = {17'd0, aux_address};

  reset_control resets (
    .core_clock, .fabric_clock, .observation_clock, .sdram_clock, .host_clock,
    .external_reset_n, .converter_pll_locked, .core_pll_locked, .sdram_pll_locked,
    .observation_clock_ok (1'b1),
    .host_reset_request, .core_reset_request, .fabric_reset_request, .observation_reset_request,
    .sdram_reset_request, .port_release, .datapath_release, .observation_locked (1'b0),
    .monitor_reset_n, .core_board_reset_n (), .core_configuration_reset_n, .core_reset_n, .fabric_reset_n,
    .observation_reset_n, .sdram_reset_n, .host_reset_n, .core_block, .host_block,
    .host_target_ready (target_ready), .core_reset_n_at_host,
    .fabric_reset_n_at_core, .observation_reset_n_at_core, .sdram_reset_n_at_core,
    .observation_locked_at_core ());

  clock_monitor monitor (
    .clock (sdram_clock), .reset_n (monitor_reset_n), .reference_clock, .fabric_clock,
    .converter_pll_locked, .core_pll_locked,
    .tripped, .port_release, .datapath_release, .amplifier_allow, .tx_gearbox_reset);

  // USB FIFO MODEL
  byte unsigned to_bridge[$];
  byte unsigned from_bridge[$];
  logic         stall_random = 0;
  time          answer_latency;
  int           errors = 0;

  // The strobes are sampled at the edge and the queues move 1 ns later, so
  // the bridge always samples the byte that was on the bus before the edge.
  logic         read_taken, write_taken;
  byte unsigned written;

  always @(posedge host_clock) begin
    read_taken  = !host_rd_n && !host_rxf_n;
    write_taken = !host_wr_n && !host_txe_n;
    written     = host_data_out;
    if (read_taken && host_oe_n) begin
      $display("%t: read strobe without output enable", $time);
      errors++;
    end
    if (host_data_drive && !host_oe_n) begin
      $display("%t: both sides drive the FIFO bus", $time);
      errors++;
    end
    #1000;
    if (read_taken) void'(to_bridge.pop_front());
    if (write_taken) from_bridge.push_back(written);
    host_rxf_n <= to_bridge.size() == 0 || (stall_random && $urandom_range(2) == 0);
    host_data_in <= to_bridge.size() != 0 ? to_bridge[0] : 8'hxx;
    host_txe_n <= stall_random ? ($urandom_range(3) == 0) : 1'b0;
  end

  initial begin
    host_rxf_n = 1;
    host_txe_n = 1;
  end

  // UNKNOWN CONTROL OUTPUTS
  // Four-state simulators see any control output left unknown by a reset.
  // The reduction is used because Icarus misreads $isunknown of a
  // concatenation.
  always @(negedge host_clock) begin
    if ($time > 50000 && ^{host_rd_n, host_wr_n, host_oe_n, host_data_drive, target_ready,
                           request_valid, host_reset_request, core_reset_request} === 1'bx) begin
      $display("%t: unknown host-side control output", $time);
      errors++;
    end
  end

  always @(negedge core_clock) begin
    if ($time > 50000 && ^{unit_select, aux_select, core_reset_n, core_configuration_reset_n,
                           fabric_reset_n, observation_reset_n, sdram_reset_n,
                           tx_gearbox_reset, amplifier_allow, port_release, datapath_release,
                           fabric_reset_request, observation_reset_request, sdram_reset_request} === 1'bx) begin
      $display("%t: unknown core-side control output", $time);
      errors++;
    end
  end

  // ACCESSES
  // Frames are passed left-aligned in a packed word and the answer is left in
  // the module's queue, since Icarus takes no unpacked array as a task port.
  byte unsigned answer[$];

  task automatic queue_frame(input logic [55:0] frame, input int frame_bytes);
    for (int index = 0; index < frame_bytes; index++) to_bridge.push_back(frame[55 - 8*index -: 8]);
  endtask

  task automatic transact_bytes(input logic [55:0] frame, input int frame_bytes, input int answer_bytes);
    int waited;
    time sent_time;
    queue_frame(frame, frame_bytes);
    waited = 0;
    while (to_bridge.size() != 0 && waited < 20000) begin
      @(posedge host_clock);
      waited++;
    end
    sent_time = $time;
    while (from_bridge.size() == 0 && waited < 20000) begin
      @(posedge host_clock);
      waited++;
    end
    answer_latency = $time - sent_time;
    while (from_bridge.size() < answer_bytes && waited < 20000) begin
      @(posedge host_clock);
      waited++;
    end
    answer = {};
    if (from_bridge.size() < answer_bytes) begin
      $display("%t: no answer to opcode %02h", $time, frame[55:48]);
      errors++;
      from_bridge.delete();
      return;
    end
    repeat (answer_bytes) answer.push_back(from_bridge.pop_front());
    repeat (20) @(posedge host_clock);
    if (from_bridge.size() != 0) begin
      $display("%t: %0d bytes beyond the answer to opcode %02h", $time, from_bridge.size(), frame[55:48]);
      errors++;
      from_bridge.delete();
    end
  endtask

  task automatic transact(input logic [55:0] frame, input int frame_bytes, input int answer_bytes,
                          output byte unsigned status, output logic [31:0] data);
    transact_bytes(frame, frame_bytes, answer_bytes);
    status = answer.size() != 0 ? answer[0] : 8'hff;
    data = '0;
    for (int index = 1; index < answer.size(); index++)
      data = {data[23:0], answer[index]};
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value, output byte unsigned status);
    logic [31:0] unused;
    transact({8'h01, address, value}, 7, 1, status, unused);
  endtask

  task automatic read_word(input logic [15:0] address, output byte unsigned status, output logic [31:0] value);
    transact({8'h02, address, 32'd0}, 3, 5, status, value);
  endtask

  task automatic expect_status(input string name, input byte unsigned status, input byte unsigned expected);
    if (status !== expected) begin
      $display("%t: %s status %0d, expected %0d", $time, name, status, expected);
      errors++;
    end else
      $display("%t: %s status %0d", $time, name, status);
  endtask

  task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      $display("%t: %s read %h, expected %h", $time, name, value, expected);
      errors++;
    end
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!target_ready && waited < 100000) begin
      @(posedge host_clock);
      waited++;
    end
    if (!target_ready) begin
      $display("%t: core never left reset", $time);
      errors++;
    end
  endtask

  // A domain held in reset refuses its window, shows in the status word and
  // answers again from the first access after the release.
  task automatic domain_reset(input string name, input int control_bit, input logic [15:0] window);
    byte unsigned status;
    logic [31:0]  value;
    int           tries;
    write_word(16'h0002, 32'(1) << control_bit, status);
    expect_status({name, " reset request"}, status, 0);
    #200ns read_word(window, status, value);
    expect_status({name, " window in reset"}, status, 2);
    read_word(16'h0003, status, value);
    expect_value({name, " reset in the status word"}, value & 32'h0000_0700, 32'h0000_0080 << control_bit);
    write_word(16'h0002, 32'h0, status);
    tries = 0;
    do begin
      read_word(window, status, value);
      tries++;
      if (status != 0 && status != 2) begin
        $display("%t: %s window after the release got status %0d", $time, name, status);
        errors++;
      end
    end while (status != 0 && tries < 5);
    expect_status({name, " window after the release"}, status, 0);
  endtask

  // SEQUENCE
  byte unsigned status;
  logic [31:0]  value;
  int           resets_before;
  int           outcomes[8];

  // The memory PLL locks after power-up, which resets the reset sequences
  initial begin
    #40ns sdram_pll_locked = 1;
    #60ns external_reset_n = 1;
    wait_ready();

    // Normal accesses
    read_word(16'h0000, status, value);
    expect_status("identification", status, 0);
    expect_value("identification", value, 32'h4450_4434);
    $display("%t: last request byte to first answer byte %0t ps", $time, answer_latency);
    write_word(16'h0105, 32'hcafe_0001, status);
    expect_status("unit write", status, 0);
    read_word(16'h0105, status, value);
    expect_status("unit read", status, 0);
    expect_value("unit read", value, 32'hcafe_0001);
    read_word(16'h8123, status, value);
    expect_status("auxiliary read", status, 0);
    expect_value("auxiliary read", value, 32'h0000_0123);
    stall_random = 1;
    read_word(16'h0001, status, value);
    expect_status("version with FIFO stalls", status, 0);
    expect_value("version", value, 32'h0001_0000);
    write_word(16'h0105, 32'h5a5a_0ff0, status);
    expect_status("unit write with FIFO stalls", status, 0);
    read_word(16'h0105, status, value);
    expect_value("unit read with FIFO stalls", value, 32'h5a5a_0ff0);
    write_word(16'h0105, 32'hcafe_0001, status);

    // Frames queued back to back, so that a read strobe past the end of a
    // frame would take the next frame's first byte
    for (int index = 0; index < 20; index++) begin
      queue_frame({8'h01, 16'h0106, 32'h1357_0000 + 32'(index)}, 7);
      transact_bytes({8'h02, 16'h0106, 32'd0}, 3, 6);
      value = answer.size() == 6 ? {answer[2], answer[3], answer[4], answer[5]} : 32'hxxxx_xxxx;
      if (answer.size() != 6 || answer[0] != 0 || answer[1] != 0 || value !== 32'h1357_0000 + 32'(index)) begin
        $display("%t: write and read queued together answered %0d bytes, statuses %0d and %0d, value %h",
                 $time, answer.size(), answer.size() > 0 ? answer[0] : 8'hff, answer.size() > 1 ? answer[1] : 8'hff,
                 value);
        errors++;
      end
    end
    $display("%t: 20 writes queued each with a read behind it", $time);
    stall_random = 0;

    // Error answers
    read_word(16'h0300, status, value);
    expect_status("window without a unit", status, 5);
    read_word(16'h0900, status, value);
    expect_status("address outside every window", status, 5);
    transact({8'h77, 48'd0}, 1, 1, status, value);
    expect_status("unknown opcode", status, 1);
    readback_words = '{32'h0102_0304, 32'h0506_0708, 32'h090a_0b0c};
    transact_bytes({8'h03, 24'd3, 24'd0}, 4, 14);
    expect_status("trace readback", answer[0], 0);
    expect_status("trace readback closing", answer[13], 0);
    for (int index = 1; index < 13; index++)
      if (answer[index] != index) begin
        $display("%t: trace byte %0d is %02h", $time, index, answer[index]);
        errors++;
      end
    transact_bytes({8'h03, 24'd2, 24'd0}, 4, 10);
    expect_status("trace readback without words", answer[9], 4);
    unit_silent = 1;
    read_word(16'h0100, status, value);
    expect_status("unit that never answers", status, 4);
    unit_silent = 0;

    // Core clock stopped with its PLL still locked. The access times out, the
    // next one waits for the late answer, and the first access after the
    // clock returns must get its own answer and not the late one.
    write_word(16'h0106, 32'h0bad_f00d, status);
    unit_latency = 40;
    fork
      read_word(16'h0105, status, value);
      begin
        @(posedge bus.unit_select[1]);
        repeat (5) @(posedge core_clock);
        core_running = 0;
      end
    join
    expect_status("read while the core clock stands with its lock high", status, 6);
    $display("%t: timed out %0t ps after the last request byte", $time, answer_latency);
    if (answer_latency < 1024 * 16666 || answer_latency > 1040 * 16666) begin
      $display("%t: timeout answer after %0t ps, expected 1,024 host cycles", $time, answer_latency);
      errors++;
    end
    read_word(16'h0106, status, value);
    expect_status("read behind the late answer", status, 6);
    fork
      read_word(16'h0106, status, value);
      #5us core_running = 1;
    join
    expect_status("read across the late answer", status, 0);
    expect_value("read across the late answer", value, 32'h0bad_f00d);
    read_word(16'h0105, status, value);
    expect_status("read after the late answer", status, 0);
    expect_value("read after the late answer", value, 32'hcafe_0001);

    // Write in flight when the core PLL loses its lock with the clock running:
    // the core reset asserts after its block and cuts the access.
    unit_latency = 40;
    fork
      write_word(16'h0106, 32'h1234_5678, status);
      begin
        @(posedge bus.unit_select[1]);
        repeat (5) @(posedge core_clock);
        core_pll_locked = 0;
      end
    join
    expect_status("write cut by a core reset", status, 3);
    read_word(16'h0105, status, value);
    expect_status("access while the core is in reset", status, 2);
    #1us core_pll_locked = 1;
    wait_ready();

    // Write in flight when the core loses its clock as well: the core reset
    // waits for the restarted clock to take its block, so only the answer
    // limit ends the wait.
    fork
      write_word(16'h0106, 32'h1234_5678, status);
      begin
        @(posedge bus.unit_select[1]);
        repeat (5) @(posedge core_clock);
        core_pll_locked = 0;
        #30ns core_running = 0;
      end
    join
    expect_status("write in flight when the core clock stops with its lock low", status, 6);
    read_word(16'h0105, status, value);
    expect_status("access while the core is in reset", status, 2);
    #2us core_running = 1;
    #200ns core_pll_locked = 1;
    unit_latency = 3;

    // Accesses from the first cycle after the release, all answered
    for (int index = 0; index < 8; index++) outcomes[index] = 0;
    for (int index = 0; index < 40; index++) begin
      read_word(16'h0105, status, value);
      if (status < 8) outcomes[status]++;
      if (status == 0) expect_value("configuration kept over a relock", value, 32'hcafe_0001);
      if (status != 0 && status != 2) begin
        $display("%t: access around the release got status %0d", $time, status);
        errors++;
      end
    end
    $display("%t: around the release %0d refused, %0d completed", $time, outcomes[2], outcomes[0]);
    if (outcomes[0] == 0) begin
      $display("%t: the core never answered after the relock", $time);
      errors++;
    end

    // Fabric, observation and memory resets alone through the control register
    domain_reset("fabric", 1, 16'h0400);
    domain_reset("observation", 2, 16'h0500);
    domain_reset("memory", 3, 16'h0600);

    // Core datapath reset command keeps the configuration
    read_word(16'h0005, status, value);
    resets_before = value;
    transact({8'h05, 48'd0}, 1, 1, status, value);
    expect_status("core reset command", status, 0);
    wait_ready();
    read_word(16'h0005, status, value);
    expect_status("core reset count", status, 0);
    expect_value("core reset count", value, resets_before + 1);
    read_word(16'h0105, status, value);
    expect_value("configuration after a core reset", value, 32'hcafe_0001);
    read_word(16'h0106, status, value);
    expect_value("datapath register after a core reset", value, 32'h0);

    // Clock loss count, one for each of the two core PLL losses above
    read_word(16'h0004, status, value);
    expect_value("clock losses", value, 32'd2);

    // Host reset command clears the configuration
    transact({8'h04, 48'd0}, 1, 1, status, value);
    expect_status("host reset command", status, 0);
    wait_ready();
    read_word(16'h0105, status, value);
    expect_status("read after a host reset", status, 0);
    expect_value("configuration after a host reset", value, 32'h0);

    if (errors == 0) $display("host_tb passed");
    else $display("host_tb failed with %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms $display("host_tb timed out");
    $finish;
  end

endmodule

// Register window with one configuration word (0x05) and one datapath word (0x06).
module test_unit (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        configuration_reset_n,
  input  logic        silent,
  input  int          latency,
  input  logic        bus_select,
  input  logic        bus_write,
  input  logic [7:0]  bus_address,
  input  logic [31:0] bus_write_data,
  output logic [31:0] bus_read_data,
  output logic        bus_ready,
  output logic [31:0] configuration_word,
  output logic [31:0] datapath_word
);

  int count;

  always_ff @(posedge clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n)
      configuration_word <= '0;
    else if (bus_ready && bus_write && bus_address == 8'h05)
      configuration_word <= bus_write_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count         <= 0;
      bus_ready     <= 1'b0;
      bus_read_data <= '0;
      datapath_word <= '0;
    end else begin
      bus_ready <= 1'b0;
      if (!bus_select || bus_ready)
        count <= 0;
      else if (!silent)
        count <= count + 1;
      if (bus_select && !bus_ready && count + 1 >= latency && !silent) begin
        bus_ready     <= 1'b1;
        bus_read_data <= bus_address == 8'h05 ? configuration_word :
                         bus_address == 8'h06 ? datapath_word : 32'h0;
        if (bus_write && bus_address == 8'h06)
          datapath_word <= bus_write_data;
      end
    end
  end

endmodule
