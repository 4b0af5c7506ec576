// Slot scheduler: schedule table, slot boundaries, symbol reads and burst descriptors.
module slot_scheduler (
  input  logic        clock,
  input  logic        reset_n,                // datapath reset
  input  logic        configuration_reset_n,  // power-on and host reset
  input  logic        fabric_reset_n,
  input  logic        write_block,            // core write block

  // UNIT START FROM THE TIMEBASE
  input  logic        unit_toggle,

  // REGISTER PORT
  input  logic        bus_select,
  input  logic        bus_write,
  input  logic [7:0]  bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_write_data,   // bits 31:28 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_read_data,
  output logic        bus_ready,

  // SLOT
  output logic        slot_boundary,
  output logic [11:0] slot_symbol_length,
  output logic [3:0]  slot_path_enable,
  output logic        slot_observe,
  output logic [1:0]  slot_observe_path,

  // EXPANSION
  input  logic [6:0]  temperature,
  output logic        expand_request,
  output logic [7:0]  expand_power,
  output logic [6:0]  expand_temperature,

  // SYMBOL
  output logic        source_read,
  output logic [10:0] source_index,
  output logic        symbol_valid,
  output logic        symbol_first,
  output logic [10:0] symbol_index,

  // BURST DESCRIPTOR
  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output logic [52:0] descriptor
);

  localparam logic [11:0] MIN_SLOT = 12'(dpd_pkg::MIN_SLOT_UNITS);
  localparam logic [7:0]  MAX_POWER = 8'd224;         // top of the power grid
  localparam logic [6:0]  MAX_TEMPERATURE = 7'd96;    // top of the temperature grid

  // A restart's first descriptor pushes the last slot's descriptor out of
  // burst_control, which holds two. That slot's last event can come
  // TX_OFFSET + 511 cycles after its boundary, 415 cycles after the stop
  // boundary for the shortest slot, so the restart waits as many units,
  // rounded up (26).
  localparam int          LAST_EVENT_AFTER_STOP = dpd_pkg::TX_OFFSET + 511
                                                - dpd_pkg::MIN_SLOT_UNITS * dpd_pkg::UNIT_FABRIC_CYCLES;
  localparam logic [11:0] RESTART_HOLD = 12'((LAST_EVENT_AFTER_STOP + dpd_pkg::UNIT_FABRIC_CYCLES - 1)
                                             / dpd_pkg::UNIT_FABRIC_CYCLES);

  // DATAPATH RESET
  // The unit phase is lost with the fabric timebase, so a fabric reset also
  // restarts the scheduler. The fabric reset is caught at once by the
  // asynchronous reset of one synchronizer cell, so no short pulse is missed,
  // enters the core clock through a second one and clears the scheduler
  // synchronously.
  logic fabric_caught;
  logic run_reset_n;

  synchronizer fabric_catch_sync (
    .clock    (clock),
    .reset_n  (fabric_reset_n),
    .data_in  (1'b1),
    .data_out (fabric_caught)
  );

  synchronizer run_reset_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (fabric_caught),
    .data_out (run_reset_n)
  );

  // UNIT START
  logic       toggle_synchronized;
  logic       toggle_previous;
  logic [1:0] settle_count;
  logic       unit_start;

  synchronizer unit_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (unit_toggle),
    .data_out (toggle_synchronized)
  );

  // Edges are ignored until the synchronizer has settled after reset, so a
  // toggle that was already high never fakes a unit start at the wrong phase.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      toggle_previous <= 1'b0;
      settle_count    <= '0;
    end else if (!run_reset_n) begin
      toggle_previous <= 1'b0;
      settle_count    <= '0;
    end else begin
      toggle_previous <= toggle_synchronized;
      if (settle_count != 2'd3)
        settle_count <= settle_count + 2'd1;
    end
  end

  assign unit_start = settle_count == 2'd3 && toggle_synchronized != toggle_previous;

  // CONFIGURATION REGISTERS
  logic        run;
  logic [6:0]  schedule_length;
  logic [9:0]  amplifier_delta;
  logic [9:0]  switch_delta;
  logic [9:0]  select_delta;
  logic        entry_error;
  logic        descriptor_dropped;
  logic [31:0] slot_count;
  logic        running;
  logic        transmitting;
  logic [5:0]  index_current;

  logic        table_access;
  logic        table_read_pending;
  logic [27:0] table_read_data;
  logic        set_entry_error;
  logic        set_descriptor_dropped;
  logic        table_collision;
  logic        collision_seen;

  assign table_access = bus_select && bus_address[7] && !bus_ready && !table_read_pending;

  always_ff @(posedge clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      run                <= 1'b0;
      schedule_length    <= 7'd1;
      amplifier_delta    <= '0;
      switch_delta       <= '0;
      select_delta       <= '0;
      entry_error        <= 1'b0;
      descriptor_dropped <= 1'b0;
      collision_seen     <= 1'b0;
      bus_ready          <= 1'b0;
      bus_read_data      <= '0;
      table_read_pending <= 1'b0;
    end else if (!write_block) begin
      bus_ready          <= 1'b0;
      table_read_pending <= 1'b0;

      if (set_entry_error)
        entry_error <= 1'b1;
      if (set_descriptor_dropped)
        descriptor_dropped <= 1'b1;
      if (table_collision)
        collision_seen <= 1'b1;

      if (table_read_pending) begin
        bus_ready     <= 1'b1;
        bus_read_data <= {4'd0, table_read_data};
      end else if (bus_select && !bus_ready && bus_address[7]) begin
        bus_ready <= bus_write;
        table_read_pending <= !bus_write;
      end else if (bus_select && !bus_ready) begin
        bus_ready <= 1'b1;
        if (bus_write) begin
          case (bus_address)
            8'h00: run <= bus_write_data[0];
            8'h01: begin
              entry_error        <= 1'b0;
              descriptor_dropped <= 1'b0;
              collision_seen     <= 1'b0;
            end
            8'h02: schedule_length <= bus_write_data[6:0];
            8'h03: amplifier_delta <= bus_write_data[9:0];
            8'h04: switch_delta    <= bus_write_data[9:0];
            8'h05: select_delta    <= bus_write_data[9:0];
            default: ;
          endcase
        end
        case (bus_address)
          8'h00:   bus_read_data <= {31'd0, run};
          8'h01:   bus_read_data <= {13'd0, collision_seen, descriptor_dropped, entry_error,
                                     2'd0, index_current, 6'd0, transmitting, running};
          8'h02:   bus_read_data <= {25'd0, schedule_length};
          8'h03:   bus_read_data <= {{22{amplifier_delta[9]}}, amplifier_delta};
          8'h04:   bus_read_data <= {{22{switch_delta[9]}}, switch_delta};
          8'h05:   bus_read_data <= {{22{select_delta[9]}}, select_delta};
          8'h06:   bus_read_data <= slot_count;
          default: bus_read_data <= '0;
        endcase
      end
    end
  end

  // SCHEDULE TABLE
  // Two words per entry: {N[27:16], L[11:0]} and {transmit[16],
  // observe path[14:13], observe[12], path enable[11:8], power[7:0]}.
  logic        fetch_read;
  logic [6:0]  fetch_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] fetch_data;             // bit 15 unused
  /* verilator lint_on UNUSEDSIGNAL */

  sram_2p #(
    .WIDTH (28),
    .DEPTH (128)
  ) schedule_table (
    .clock        (clock),
    .enable_0     (fetch_read && !write_block),
    .write_0      (1'b0),
    .address_0    (fetch_address),
    .write_data_0 ('0),
    .read_data_0  (fetch_data),
    .enable_1     (table_access && !write_block),
    .write_1      (bus_write),
    .address_1    (bus_address[6:0]),
    .write_data_1 (bus_write_data[27:0]),
    .read_data_1  (table_read_data),
    .collision    (table_collision)
  );

  // ENTRY FETCH
  typedef struct packed {
    logic [11:0] slot_length;
    logic [11:0] symbol_length;
    logic [7:0]  power;
    logic [3:0]  path_enable;
    logic        observe;
    logic [1:0]  observe_path;
    logic        transmit;
  } entry_t;

  entry_t      entry_next;        // starts at the next boundary
  entry_t      entry_after;       // the slot after that
  entry_t      fetched_entry;
  logic [5:0]  index_next;
  logic [5:0]  index_after;
  logic        fetch_start;
  logic        fetch_to_next;
  logic [5:0]  fetch_start_index;
  logic        fetch_busy;
  logic        fetch_target_next;
  logic [1:0]  fetch_step;
  logic [5:0]  fetch_index;
  logic [11:0] fetched_slot_length;
  logic [11:0] fetched_symbol_length;
  logic        fetched_valid;
  logic        slot_start;

  assign fetch_read    = fetch_busy && fetch_step != 2'd2;
  assign fetch_address = {fetch_index, fetch_step[0]};

  // An entry with a slot below the expansion time or a symbol that does not
  // fit its slot runs as an idle slot of at least the minimum length.
  assign fetched_valid = fetched_slot_length >= MIN_SLOT
                      && fetched_symbol_length != 12'd0
                      && fetched_symbol_length <= 12'd2048
                      && 15'(fetched_symbol_length) <= {fetched_slot_length, 3'd0} - 15'(fetched_slot_length);

  assign fetched_entry.slot_length   = fetched_slot_length < MIN_SLOT ? MIN_SLOT : fetched_slot_length;
  assign fetched_entry.symbol_length = fetched_valid ? fetched_symbol_length : 12'd1;
  assign fetched_entry.power         = fetch_data[7:0] > MAX_POWER ? MAX_POWER : fetch_data[7:0];
  assign fetched_entry.path_enable   = fetched_valid ? fetch_data[11:8] : 4'd0;
  assign fetched_entry.observe       = fetched_valid && fetch_data[12];
  assign fetched_entry.observe_path  = fetch_data[14:13];
  assign fetched_entry.transmit      = fetched_valid && fetch_data[16];

  function automatic logic [5:0] following(input logic [5:0] index, input logic [6:0] length);
    following = (7'(index) + 7'd1 >= length || index == 6'd63) ? 6'd0 : index + 6'd1;
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_busy            <= 1'b0;
      fetch_target_next     <= 1'b0;
      fetch_step            <= '0;
      fetch_index           <= '0;
      fetched_slot_length   <= '0;
      fetched_symbol_length <= '0;
      entry_next            <= '0;
      entry_after           <= '0;
      index_next            <= '0;
      index_after           <= '0;
      set_entry_error       <= 1'b0;
    end else if (!run_reset_n) begin
      fetch_busy            <= 1'b0;
      fetch_target_next     <= 1'b0;
      fetch_step            <= '0;
      fetch_index           <= '0;
      fetched_slot_length   <= '0;
      fetched_symbol_length <= '0;
      entry_next            <= '0;
      entry_after           <= '0;
      index_next            <= '0;
      index_after           <= '0;
      set_entry_error       <= 1'b0;
    end else begin
      set_entry_error <= 1'b0;

      if (slot_start) begin
        entry_next <= entry_after;
        index_next <= index_after;
      end

      if (fetch_start) begin
        fetch_busy        <= 1'b1;
        fetch_target_next <= fetch_to_next;
        fetch_step        <= 2'd0;
        fetch_index       <= fetch_start_index;
      end else if (fetch_busy) begin
        fetch_step <= fetch_step + 2'd1;
        if (fetch_step == 2'd1) begin
          fetched_slot_length   <= fetch_data[11:0];
          fetched_symbol_length <= fetch_data[27:16];
        end
        if (fetch_step == 2'd2) begin
          fetch_busy      <= 1'b0;
          set_entry_error <= !fetched_valid;
          if (fetch_target_next) begin
            entry_next <= fetched_entry;
            index_next <= fetch_index;
          end else begin
            entry_after <= fetched_entry;
            index_after <= fetch_index;
          end
        end
      end
    end
  end

  // SLOT SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    FETCH_NEXT,
    FETCH_AFTER,
    WAIT_START,
    RUN
  } state_t;

  state_t      state;
  logic [11:0] units_left;
  logic        boundary;
  logic        first_start;
  logic        stopping;
  logic        preparing;

  assign first_start = state == WAIT_START && run && unit_start && units_left <= 12'd1;
  assign boundary    = state == RUN && unit_start && units_left == 12'd1;
  assign stopping    = boundary && !run;
  assign slot_start  = boundary && run;

  always_comb begin
    fetch_start       = 1'b0;
    fetch_to_next     = 1'b0;
    fetch_start_index = following(index_after, schedule_length);
    case (state)
      IDLE: begin
        fetch_start       = run && !fetch_busy;
        fetch_to_next     = 1'b1;
        fetch_start_index = '0;
      end
      FETCH_NEXT: begin
        fetch_start       = !fetch_busy;
        fetch_start_index = following(6'd0, schedule_length);
      end
      RUN:     fetch_start = slot_start;
      default: ;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state         <= IDLE;
      units_left    <= '0;
      preparing     <= 1'b0;
      running       <= 1'b0;
      transmitting  <= 1'b0;
      index_current <= '0;
      slot_count    <= '0;
    end else if (!run_reset_n) begin
      state         <= IDLE;
      units_left    <= '0;
      preparing     <= 1'b0;
      running       <= 1'b0;
      transmitting  <= 1'b0;
      index_current <= '0;
      slot_count    <= '0;
    end else begin
      // Restart hold, counted down to 1 like a slot
      if (state != RUN && unit_start && units_left > 12'd1)
        units_left <= units_left - 12'd1;

      case (state)
        IDLE:        if (fetch_start) state <= FETCH_NEXT;
        FETCH_NEXT:  if (fetch_start) state <= FETCH_AFTER;
        FETCH_AFTER: if (!fetch_busy) state <= WAIT_START;
        WAIT_START: begin
          if (!run)
            state <= IDLE;
          else if (first_start) begin
            state      <= RUN;
            units_left <= MIN_SLOT;
            preparing  <= 1'b1;
          end
        end
        RUN: begin
          if (stopping) begin
            state      <= IDLE;
            units_left <= RESTART_HOLD;
            preparing  <= 1'b0;
          end else if (slot_start) begin
            units_left    <= entry_next.slot_length;
            preparing     <= 1'b0;
            index_current <= index_next;
            slot_count    <= slot_count + 32'd1;
          end else if (unit_start)
            units_left <= units_left - 12'd1;
        end
        default: state <= IDLE;
      endcase
      running      <= state == RUN;
      transmitting <= state == RUN && !preparing;
    end
  end

  // SLOT OUTPUTS
  logic [3:0] next_enable;

  assign next_enable = entry_next.path_enable & {4{entry_next.transmit}};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_boundary      <= 1'b0;
      slot_symbol_length <= '0;
      slot_path_enable   <= '0;
      slot_observe       <= 1'b0;
      slot_observe_path  <= '0;
      expand_request     <= 1'b0;
      expand_power       <= '0;
      expand_temperature <= '0;
    end else if (!run_reset_n) begin
      slot_boundary      <= 1'b0;
      slot_symbol_length <= '0;
      slot_path_enable   <= '0;
      slot_observe       <= 1'b0;
      slot_observe_path  <= '0;
      expand_request     <= 1'b0;
      expand_power       <= '0;
      expand_temperature <= '0;
    end else begin
      slot_boundary  <= first_start || slot_start;
      expand_request <= slot_boundary;
      // Operating points past the grid would give negative blend weights.
      if (slot_boundary)
        expand_temperature <= temperature > MAX_TEMPERATURE ? MAX_TEMPERATURE : temperature;

      // The first slot after a start only expands the tables of entry 0.
      if (first_start) begin
        slot_symbol_length <= 12'd1;
        slot_path_enable   <= '0;
        slot_observe       <= 1'b0;
        slot_observe_path  <= '0;
        expand_power       <= entry_next.power;
      end else if (slot_start) begin
        slot_symbol_length <= entry_next.symbol_length;
        slot_path_enable   <= next_enable;
        slot_observe       <= entry_next.observe;
        slot_observe_path  <= entry_next.observe_path;
        expand_power       <= entry_after.power;
      end
    end
  end

  // SYMBOL READS
  logic [11:0] reads_left;
  logic        read_delay;
  logic [10:0] index_delay;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      source_read  <= 1'b0;
      source_index <= '0;
      reads_left   <= '0;
      read_delay   <= '0;
      index_delay  <= '0;
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_index <= '0;
    end else if (!run_reset_n) begin
      source_read  <= 1'b0;
      source_index <= '0;
      reads_left   <= '0;
      read_delay   <= '0;
      index_delay  <= '0;
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
      symbol_index <= '0;
    end else begin
      if (slot_start && next_enable != 4'd0) begin
        source_read  <= 1'b1;
        source_index <= '0;
        reads_left   <= entry_next.symbol_length - 12'd1;
      end else if (reads_left != 12'd0) begin
        source_index <= source_index + 11'd1;
        reads_left   <= reads_left - 12'd1;
      end else
        source_read <= 1'b0;

      // Two cycles after the read, together with source_sample
      read_delay   <= source_read;
      index_delay  <= source_index;
      symbol_valid <= read_delay;
      symbol_first <= read_delay && index_delay == 11'd0;
      symbol_index <= index_delay;
    end
  end

  // BURST DESCRIPTOR
  // {deltas (select, switch, amplifier), select state, switch state,
  // amplifier states, burst paths, symbol length}
  logic send;

  assign send = first_start || boundary;
  assign set_descriptor_dropped = send && !descriptor_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor_valid <= 1'b0;
      descriptor       <= '0;
    end else if (!run_reset_n) begin
      descriptor_valid <= 1'b0;
      descriptor       <= '0;
    end else begin
      if (descriptor_ready)
        descriptor_valid <= 1'b0;
      if (send && descriptor_ready) begin
        descriptor_valid <= 1'b1;
        if (slot_start)
          descriptor <= {select_delta, switch_delta, amplifier_delta,
                         entry_next.observe_path, entry_next.transmit,
                         next_enable, next_enable, entry_next.symbol_length};
        else
          descriptor <= {select_delta, switch_delta, amplifier_delta, 11'd0, 12'd1};
      end
    end
  end

endmodule
