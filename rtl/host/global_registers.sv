// Global register window: identification, control, clock and reset status, counters.
module global_registers #(
  parameter int COLLISION_GROUPS = 6,    // eight collision flags per group
  parameter int EVENTS           = 4
) (
  input  logic                          clock,                  // core clock
  input  logic                          reset_n,                // core datapath reset
  input  logic                          configuration_reset_n,  // power-on and host reset
  input  logic                          write_block,            // core write block

  // REGISTER PORT
  input  logic                          bus_select,
  input  logic                          bus_write,
  input  logic [7:0]                    bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   bus_write_data,   // bits 3:0 used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   bus_read_data,
  output logic                          bus_ready,

  // STATUS, ANY CLOCK
  input  logic                          converter_pll_locked,
  input  logic                          core_pll_locked,
  input  logic                          sdram_pll_locked,
  input  logic                          observation_clock_ok,
  input  logic                          monitor_tripped,        // memory clock
  input  logic                          monitor_port_release,   // memory clock
  input  logic                          fabric_reset_n,         // far resets in the core clock
  input  logic                          observation_reset_n,
  input  logic                          sdram_reset_n,

  // COUNTED EVENTS, CORE CLOCK
  input  logic [COLLISION_GROUPS*8-1:0] collision,
  input  logic [EVENTS-1:0]             ordering_event,
  input  logic [15:0]                   memory_collisions,      // memory-clock count, already crossed

  // CONTROL
  output logic                          fabric_reset_request,
  output logic                          observation_reset_request,
  output logic                          sdram_reset_request
);

  localparam logic [31:0] IDENTIFICATION = 32'h4450_4434;   // "DPD4"
  localparam logic [31:0] VERSION        = 32'h0001_0000;

  localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h00;
  localparam logic [7:0] ADDRESS_VERSION        = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL        = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h03;
  localparam logic [7:0] ADDRESS_CLOCK_LOSSES   = 8'h04;
  localparam logic [7:0] ADDRESS_CORE_RESETS    = 8'h05;
  localparam logic [7:0] ADDRESS_MEMORY_COLLISIONS = 8'h06;
  localparam logic [3:0] PAGE_COLLISIONS        = 4'h1;   // 0x10 to 0x1f
  localparam logic [2:0] PAGE_EVENTS            = 3'h1;   // 0x20 to 0x3f

  // STATUS SYNCHRONIZERS
  logic [5:0] status_in;
  logic [5:0] status_seen;

  assign status_in = {monitor_port_release, monitor_tripped, observation_clock_ok,
                      sdram_pll_locked, core_pll_locked, converter_pll_locked};

  // These sit on the configuration reset, so a clock loss that also resets
  // the core datapath is still counted once the core clock returns.
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : status_sync
    synchronizer #(.RESET_VALUE(bit_index == 4)) sync (
      .clock    (clock),
      .reset_n  (configuration_reset_n),
      .data_in  (status_in[bit_index]),
      .data_out (status_seen[bit_index])
    );
  end

  // CONTROL
  logic clear_counters;

  always_ff @(posedge clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      clear_counters            <= 1'b0;
      fabric_reset_request      <= 1'b0;
      observation_reset_request <= 1'b0;
      sdram_reset_request       <= 1'b0;
    end else if (!write_block) begin
      clear_counters <= 1'b0;
      if (bus_select && bus_write && !bus_ready && bus_address == ADDRESS_CONTROL) begin
        clear_counters            <= bus_write_data[0];
        fabric_reset_request      <= bus_write_data[1];
        observation_reset_request <= bus_write_data[2];
        sdram_reset_request       <= bus_write_data[3];
      end
    end
  end

  // CLOCK LOSS AND CORE RESET COUNTS
  // The monitor starts tripped, so its synchronizer and previous state reset
  // high to leave the power-on trip uncounted.
  logic        tripped_previous;
  logic        core_started;
  logic        core_counted;
  logic [15:0] clock_losses;
  logic [15:0] core_resets;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      core_started <= 1'b0;
    else
      core_started <= 1'b1;
  end

  always_ff @(posedge clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      tripped_previous <= 1'b1;
      core_counted     <= 1'b0;
      clock_losses     <= '0;
      core_resets      <= '0;
    end else if (!write_block) begin
      tripped_previous <= status_seen[4];
      core_counted     <= core_started;
      if (clear_counters)
        clock_losses <= '0;
      else if (status_seen[4] && !tripped_previous && clock_losses != '1)
        clock_losses <= clock_losses + 16'd1;
      if (clear_counters)
        core_resets <= '0;
      else if (core_started && !core_counted && core_resets != '1)
        core_resets <= core_resets + 16'd1;
    end
  end

  // COLLISION AND EVENT COUNTERS
  logic [COLLISION_GROUPS*16-1:0] collision_counts;
  logic [EVENTS*16-1:0]           event_counts;

  for (genvar group = 0; group < COLLISION_GROUPS; group++) begin : collision_counter
    logic [3:0]  flags;
    logic [16:0] sum;

    always_comb begin
      flags = '0;
      for (int flag = 0; flag < 8; flag++)
        flags = flags + 4'(collision[group*8 + flag]);
    end

    assign sum = {1'b0, collision_counts[group*16 +: 16]} + 17'(flags);

    always_ff @(posedge clock or negedge configuration_reset_n) begin
      if (!configuration_reset_n)
        collision_counts[group*16 +: 16] <= '0;
      else if (!write_block) begin
        if (clear_counters)
          collision_counts[group*16 +: 16] <= '0;
        else
          collision_counts[group*16 +: 16] <= sum[16] ? 16'hffff : sum[15:0];
      end
    end
  end

  for (genvar index = 0; index < EVENTS; index++) begin : event_counter
    always_ff @(posedge clock or negedge configuration_reset_n) begin
      if (!configuration_reset_n)
        event_counts[index*16 +: 16] <= '0;
      else if (!write_block) begin
        if (clear_counters)
          event_counts[index*16 +: 16] <= '0;
        else if (ordering_event[index] && event_counts[index*16 +: 16] != '1)
          event_counts[index*16 +: 16] <= event_counts[index*16 +: 16] + 16'd1;
      end
    end
  end

  // READ
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [15:0] collision_value;
  logic [15:0] event_value;
  logic        collision_address;
  logic        event_address;

  assign status_word = {21'd0, !sdram_reset_n, !observation_reset_n, !fabric_reset_n,
                        2'd0, status_seen};

  assign collision_address = bus_address[7:4] == PAGE_COLLISIONS && 32'(bus_address[3:0]) < COLLISION_GROUPS;
  assign event_address     = bus_address[7:5] == PAGE_EVENTS && 32'(bus_address[4:0]) < EVENTS;
  assign collision_value   = collision_address ? collision_counts[bus_address[3:0]*16 +: 16] : '0;
  assign event_value       = event_address ? event_counts[bus_address[4:0]*16 +: 16] : '0;

  always_comb begin
    case (bus_address)
      ADDRESS_IDENTIFICATION: read_value = IDENTIFICATION;
      ADDRESS_VERSION:        read_value = VERSION;
      ADDRESS_CONTROL:        read_value = {28'd0, sdram_reset_request, observation_reset_request,
                                            fabric_reset_request, 1'b0};
      ADDRESS_STATUS:         read_value = status_word;
      ADDRESS_CLOCK_LOSSES:   read_value = {16'd0, clock_losses};
      ADDRESS_CORE_RESETS:    read_value = {16'd0, core_resets};
      ADDRESS_MEMORY_COLLISIONS: read_value = {16'd0, memory_collisions};
      default:                read_value = {16'd0, collision_value | event_value};
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bus_ready     <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_ready     <= bus_select && !bus_ready;
      bus_read_data <= read_value;
    end
  end

endmodule
