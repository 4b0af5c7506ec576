// Coefficient bank with its ordering rules, host staging buffer and register window.
module coefficient_bank
  import dpd_pkg::*;
(
  input  logic                         core_clock,
  input  logic                         core_reset_n,
  input  logic                         configuration_reset_n,  // power-on and host resets only
  input  logic                         write_block,            // core write block

  input  logic                         bus_select,
  input  logic                         bus_write,
  input  logic [7:0]                   bus_address,
  input  logic [31:0]                  bus_write_data,
  output logic [31:0]                  bus_read_data,
  output logic                         bus_ready,

  input  logic                         slot_boundary,
  input  logic                         expand_request,
  input  logic [7:0]                   expand_power,
  input  logic [6:0]                   expand_temperature,

  output logic [PATHS*TAPS-1:0]        table_write,           // [path*4 + tap]
  output logic [PATHS*TAPS*8-1:0]      table_index,
  output logic [PATHS*TAPS*36-1:0]     table_entry,
  output logic [PATHS-1:0]             tables_ready,
  input  logic [PATHS-1:0]             late_expansion,

  output logic                         blend_valid,
  output logic [1:0]                   blend_path,
  output logic [3:0]                   blend_index,
  output coefficient_t                 blend_coefficient,
  output logic [4:0]                   blend_nearest_set,
  output logic [7:0]                   blend_generation,

  output logic                         history_clear,
  output logic [1:0]                   history_clear_path,
  output logic [4:0]                   history_clear_set,
  output logic [7:0]                   history_clear_generation,
  input  logic                         writeback_valid,
  input  logic [1:0]                   writeback_path,
  input  logic [4:0]                   writeback_set,
  input  logic [3:0]                   writeback_index,
  input  logic [39:0]                  writeback_delta,
  input  logic [7:0]                   writeback_generation,
  output logic                         writeback_ready,

  output logic [3:0]                   bank_collision,
  output logic [5:0]                   bank_events            // counter events 0 to 5, to the trace trigger
);

  localparam int STATES = PATHS * SETS;

  localparam logic [1:0] OWNER_NONE    = 2'd0;
  localparam logic [1:0] OWNER_HOST    = 2'd1;
  localparam logic [1:0] OWNER_TRACKER = 2'd2;

  // SET STATE
  // A commit only flips current, clears pending and marks the set committed.
  // The committed mark stands for owner none, nothing written and the
  // generation one up, and the next claim folds it into the stored fields.
  // Writers only ever write words in index order, so written is held as a
  // count of words and read back as a mask.
  logic [STATES-1:0]       current;
  logic [STATES-1:0]       pending;
  logic [STATES-1:0]       committed;
  logic [STATES-1:0]       clear_owed;
  logic [STATES-1:0][1:0]  owner;
  logic [STATES-1:0][4:0]  written_count;
  logic [STATES-1:0][7:0]  generation;

  // Writer events, at most one per cycle from the burst or the write-back port
  logic       writer_claim;
  logic       writer_mark;
  logic [6:0] writer_state;
  logic [3:0] writer_word;
  logic [1:0] writer_owner;

  logic       clear_sent;
  logic [6:0] clear_state;

  // State port, read one cycle ahead of its use (see STATE PORT)
  logic [6:0] port_state_index;
  logic [1:0] state_owner;
  logic [4:0] state_written;
  logic [7:0] state_generation;
  logic       state_pending;
  logic       state_current;
  logic       state_clear_owed;
  logic       state_committed;
  logic [7:0] state_stored_generation;

  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      current       <= '0;
      pending       <= '0;
      committed     <= '0;
      clear_owed    <= '0;
      owner         <= '0;
      written_count <= '0;
      generation    <= '0;
    end else if (!write_block) begin
      for (int s = 0; s < STATES; s++) begin
        if (clear_sent && clear_state == 7'(s))
          clear_owed[s] <= 1'b0;

        if (expand_request && pending[s]) begin
          current[s]   <= !current[s];
          pending[s]   <= 1'b0;
          committed[s] <= 1'b1;
          if (owner[s] == OWNER_HOST)
            clear_owed[s] <= 1'b1;
        end else if (writer_claim && writer_state == 7'(s)) begin
          committed[s]     <= 1'b0;
          pending[s]       <= 1'b0;
          owner[s]         <= writer_owner;
          written_count[s] <= 5'd1;
          generation[s]    <= state_generation;   // folds a commit not yet seen by a claim
        end else if (writer_mark && writer_state == 7'(s)) begin
          written_count[s] <= 5'(writer_word) + 5'd1;
          pending[s]       <= writer_word == 4'hf;
        end
      end
    end
  end

  // REGISTER ACCESS
  logic       bus_access;
  logic       staging_write;
  logic       load_write;
  logic       bus_hold;
  logic       load_pending;
  logic       port_free_for_bus;

  logic [13:0] unused_write_data;
  assign unused_write_data = bus_write_data[31:18];

  logic        state_answer;    // a set state read was taken from the port last cycle
  logic        bus_state_read;

  assign bus_access     = bus_select && !bus_ready && !state_answer;
  assign staging_write  = bus_access && bus_write && bus_address[7:5] == 3'b000;
  assign load_write     = bus_access && bus_write && bus_address == 8'h20;
  assign bus_state_read = bus_access && !bus_write && bus_address[7];

  // A staging or load write waits for the running burst, at most 19 cycles.
  // A set state read waits for the state port and is answered a cycle after
  // it has it.
  assign bus_hold = ((staging_write || load_write) && load_pending) || bus_state_read;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bus_ready    <= 1'b0;
      state_answer <= 1'b0;
    end else begin
      bus_ready    <= (bus_access && !bus_hold) || state_answer;
      state_answer <= bus_state_read && port_free_for_bus;
    end
  end

  // STAGING BUFFER AND TEMPERATURE
  logic [15:0][17:0] staging_i, staging_q;
  logic [6:0]        temperature_value;
  logic              temperature_from_register;

  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      staging_i                 <= '0;
      staging_q                 <= '0;
      temperature_value         <= '0;
      temperature_from_register <= 1'b1;
    end else if (!write_block && bus_access && bus_write && !bus_hold) begin
      if (bus_address[7:4] == 4'h0)
        staging_i[bus_address[3:0]] <= bus_write_data[17:0];
      if (bus_address[7:4] == 4'h1)
        staging_q[bus_address[3:0]] <= bus_write_data[17:0];
      if (bus_address == 8'h22) begin
        temperature_value         <= bus_write_data[6:0];
        temperature_from_register <= bus_write_data[8];
      end
    end
  end

  // HOST LOAD BURST
  // The burst runs on the configuration reset, so a datapath reset never
  // leaves a host copy half written.
  logic       burst_active;
  logic [3:0] burst_word;
  logic [1:0] load_path;
  logic [4:0] load_set;
  logic       burst_start;
  logic       writeback_stage_valid;
  logic       ready_register;

  logic load_state_read;    // the state port read the load's set last cycle
  logic write_stage_valid;
  assign burst_start = load_pending && !burst_active && !writeback_stage_valid && !write_stage_valid
                       && !ready_register && !expand_request && load_state_read;

  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      load_pending <= 1'b0;
      burst_active <= 1'b0;
      burst_word   <= '0;
      load_path    <= '0;
      load_set     <= '0;
    end else if (!write_block) begin
      if (load_write && !bus_hold) begin
        load_pending <= 1'b1;
        load_path    <= bus_write_data[9:8];
        load_set     <= bus_write_data[4:0];
      end
      if (burst_start) begin
        burst_active <= 1'b1;
        burst_word   <= 4'd1;
      end else if (burst_active) begin
        burst_word <= burst_word + 4'd1;
        if (burst_word == 4'hf) begin
          burst_active <= 1'b0;
          load_pending <= 1'b0;
        end
      end
    end
  end

  logic [6:0] load_state;
  logic [3:0] load_word;

  // WRITE-BACK PORT
  // A word is taken in stage A, where the current copy is read, decided in
  // stage B and written in stage C. The ready register cannot see the
  // boundary coming, so slot_boundary and expand_request also gate
  // writeback_ready directly and no stage B update meets a commit. A waiting
  // set state read drops the ready register for a cycle, so a write-back
  // stream without gaps cannot hold the state port past the bus answer limit.
  logic       writeback_accept;
  logic       blend_busy;

  assign writeback_ready  = ready_register && !slot_boundary && !expand_request && !write_block;
  assign writeback_accept = writeback_valid && writeback_ready;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      ready_register <= 1'b0;
    else
      ready_register <= !(load_write || load_pending || blend_busy || expand_request || bus_state_read);
  end

  logic [6:0]  stage_state;
  logic [3:0]  stage_word;
  logic [39:0] stage_delta;
  logic [7:0]  stage_generation;
  logic [7:0]  stage_generation_before;   // one below, for a set whose commit is not yet folded in
  logic        stage_copy;
  logic [6:0]  accept_state;

  assign accept_state = {writeback_path, writeback_set};

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      writeback_stage_valid <= 1'b0;
      stage_state           <= '0;
      stage_word            <= '0;
      stage_delta           <= '0;
      stage_generation      <= '0;
      stage_generation_before <= '0;
      stage_copy            <= 1'b0;
    end else begin
      writeback_stage_valid <= writeback_accept;
      if (writeback_accept) begin
        stage_state      <= accept_state;
        stage_word       <= writeback_index;
        stage_delta      <= writeback_delta;
        stage_generation <= writeback_generation;
        stage_generation_before <= writeback_generation - 8'd1;
        stage_copy       <= current[accept_state];
      end
    end
  end

  // STATE PORT
  // The port registers the state that the selected set will hold after this
  // cycle's updates, so its user sees in the next cycle exactly what the set
  // holds then. Users in priority order: the blend reads the generation of
  // its nearest set on every path in the four cycles after expand_request,
  // then a write-back word being taken, the load waiting to burst, a host
  // read and the history clear.
  logic       blend_capture;
  logic [1:0] capture_path;
  logic       port_free_for_load;
  logic       port_free_for_clear;

  always_comb begin
    port_free_for_load  = 1'b0;
    port_free_for_bus   = 1'b0;
    port_free_for_clear = 1'b0;
    if (blend_capture)
      port_state_index = {capture_path, blend_nearest_set};
    else if (writeback_accept)
      port_state_index = accept_state;
    else if (load_pending && !burst_active) begin
      port_state_index   = load_state;
      port_free_for_load = 1'b1;
    end else if (bus_state_read) begin
      port_state_index  = bus_address[6:0];
      port_free_for_bus = 1'b1;
    end else begin
      port_state_index    = clear_state;
      port_free_for_clear = 1'b1;
    end
  end

  logic port_commit, port_claim, port_mark, port_cleared;

  assign port_commit  = expand_request && pending[port_state_index];
  assign port_claim   = writer_claim && writer_state == port_state_index;
  assign port_mark    = writer_mark && writer_state == port_state_index;
  assign port_cleared = clear_sent && clear_state == port_state_index;

  logic [1:0] read_owner;
  logic [4:0] read_written;
  logic [7:0] read_generation;
  logic       read_committed, read_pending, read_current, read_clear_owed;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_owner      <= '0;
      read_written    <= '0;
      read_generation <= '0;
      read_committed  <= 1'b0;
      read_pending    <= 1'b0;
      read_current    <= 1'b0;
      read_clear_owed <= 1'b0;
      load_state_read <= 1'b0;
    end else begin
      read_owner      <= port_claim ? writer_owner : owner[port_state_index];
      read_written    <= port_claim ? 5'd1 : port_mark ? 5'(writer_word) + 5'd1
                                           : written_count[port_state_index];
      read_generation <= port_claim ? state_generation : generation[port_state_index];
      read_committed  <= port_commit || (!port_claim && committed[port_state_index]);
      read_pending    <= !port_commit && !port_claim
                         && (port_mark ? writer_word == 4'hf : pending[port_state_index]);
      read_current    <= current[port_state_index] ^ port_commit;
      read_clear_owed <= (port_commit && owner[port_state_index] == OWNER_HOST)
                         || (!port_cleared && clear_owed[port_state_index]);
      load_state_read <= port_free_for_load;
    end
  end

  always_comb begin
    state_pending           = read_pending;
    state_current           = read_current;
    state_clear_owed        = read_clear_owed;
    state_committed         = read_committed;
    state_stored_generation = read_generation;
    if (read_committed) begin
      state_owner      = OWNER_NONE;
      state_written    = '0;
      state_generation = read_generation + 8'd1;
    end else begin
      state_owner      = read_owner;
      state_written    = read_written;
      state_generation = read_generation;
    end
  end

  logic [PATHS-1:0][7:0] nearest_generation;
  logic                  capture_valid;
  logic [1:0]            captured_path;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      blend_capture      <= 1'b0;
      capture_path       <= '0;
      capture_valid      <= 1'b0;
      captured_path      <= '0;
      nearest_generation <= '0;
    end else begin
      if (expand_request) begin
        blend_capture <= 1'b1;
        capture_path  <= '0;
      end else if (blend_capture) begin
        capture_path  <= capture_path + 2'd1;
        blend_capture <= capture_path != 2'd3;
      end
      capture_valid <= blend_capture;
      captured_path <= capture_path;
      if (capture_valid)
        nearest_generation[captured_path] <= state_generation;
    end
  end

  assign load_state = {load_path, load_set};
  assign load_word  = burst_start ? 4'd0 : burst_word;

  // Write-back sequence: idle expects word 0, open expects the next word,
  // broken discards until the next word 0.
  logic [1:0] port_state;
  logic [3:0] port_word;
  logic [6:0] port_set;
  logic       port_taking;

  localparam logic [1:0] PORT_IDLE   = 2'd0;
  localparam logic [1:0] PORT_OPEN   = 2'd1;
  localparam logic [1:0] PORT_BROKEN = 2'd2;

  // A word 0 starts a write-back unless one is open. A word 0 while one is
  // open and every other word out of index order break the write-back, which
  // is then discarded up to the next word 0.
  logic       stage_first;
  logic       stage_in_order;
  logic       stage_out_of_order;
  logic       stage_stale;
  logic       stage_host_owned;
  logic       stage_withdraw;
  logic       stage_write;

  assign stage_first        = writeback_stage_valid && stage_word == 4'd0 && port_state != PORT_OPEN;
  assign stage_in_order     = writeback_stage_valid && port_state == PORT_OPEN && stage_word == port_word;
  assign stage_out_of_order = writeback_stage_valid && !stage_first && !stage_in_order
                              && port_state != PORT_BROKEN;
  assign stage_stale        = stage_first && (state_committed ? stage_generation_before != state_stored_generation
                                                                : stage_generation != state_stored_generation);
  assign stage_host_owned   = stage_first && !stage_stale && state_owner == OWNER_HOST;
  assign stage_withdraw     = stage_first && !stage_stale && state_owner == OWNER_TRACKER
                              && state_pending;
  assign stage_write        = (stage_first && !stage_stale && !stage_host_owned)
                              || (stage_in_order && port_taking);

  logic load_takes_port_set;
  assign load_takes_port_set = burst_start && port_state == PORT_OPEN && port_set == load_state;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      port_state  <= PORT_IDLE;
      port_word   <= '0;
      port_set    <= '0;
      port_taking <= 1'b0;
    end else if (load_takes_port_set) begin
      port_taking <= 1'b0;
    end else if (stage_first) begin
      port_state  <= PORT_OPEN;
      port_word   <= 4'd1;
      port_set    <= stage_state;
      port_taking <= !stage_stale && !stage_host_owned;
    end else if (stage_in_order) begin
      port_state <= (stage_word == 4'hf) ? PORT_IDLE : PORT_OPEN;
      port_word  <= stage_word + 4'd1;
    end else if (stage_out_of_order) begin
      port_state  <= PORT_BROKEN;
      port_taking <= 1'b0;
    end
  end

  // WRITER EVENTS
  always_comb begin
    writer_claim = 1'b0;
    writer_mark  = 1'b0;
    writer_state = stage_state;
    writer_word  = stage_word;
    writer_owner = OWNER_TRACKER;
    if (burst_start || burst_active) begin
      writer_claim = burst_start;
      writer_mark  = burst_active;
      writer_state = load_state;
      writer_word  = load_word;
      writer_owner = OWNER_HOST;
    end else if (stage_write) begin
      writer_claim = stage_first;
      writer_mark  = !stage_first;
    end
  end

  // SATURATED SUM
  logic [3:0][35:0] ram_read_data;
  logic [35:0]      current_word;
  logic [1:0]       stage_ram;
  logic [35:0]      writeback_word;

  assign stage_ram      = {stage_state[2], stage_state[0]};
  assign current_word   = ram_read_data[stage_ram];
  assign writeback_word = {add_delta(current_word[35:18], stage_delta[39:20]),
                           add_delta(current_word[17:0],  stage_delta[19:0])};

  // Stage C writes the spare copy a cycle after the decision. The last word
  // taken before a boundary still lands by the end of expand_request. The
  // decision has already marked the word written, so stage C is kept through
  // a datapath reset and stands still under the block.
  logic [1:0]  write_stage_ram;
  logic [9:0]  write_stage_address;
  logic [35:0] write_stage_data;

  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      write_stage_valid   <= 1'b0;
      write_stage_ram     <= '0;
      write_stage_address <= '0;
      write_stage_data    <= '0;
    end else if (!write_block) begin
      write_stage_valid   <= stage_write;
      write_stage_ram     <= stage_ram;
      write_stage_address <= {stage_state[6:5], stage_state[4:3], stage_state[1], !stage_copy, stage_word};
      write_stage_data    <= writeback_word;
    end
  end

  // BANK RAMS
  // RAM {p[0], t[0]} holds set 4p + t at {path, p[2:1], t[1], copy, word}.
  logic        interpolator_read;
  logic [39:0] interpolator_address;
  logic [1:0]  accept_ram;
  logic [1:0]  load_ram;

  assign accept_ram = {writeback_set[2], writeback_set[0]};
  assign load_ram   = {load_set[2], load_set[0]};

  for (genvar r = 0; r < 4; r++) begin : gen_ram
    logic       read_enable, write_enable;
    logic [9:0] read_address, write_address;
    logic [35:0] write_data;

    always_comb begin
      if (interpolator_read) begin
        read_enable  = 1'b1;
        read_address = interpolator_address[r*10 +: 10];
      end else begin
        read_enable  = writeback_accept && accept_ram == 2'(r);
        read_address = {writeback_path, writeback_set[4:3], writeback_set[1],
                        current[accept_state], writeback_index};
      end

      if (burst_start || burst_active) begin
        write_enable  = load_ram == 2'(r);
        write_address = {load_path, load_set[4:3], load_set[1], !current[load_state], load_word};
        write_data    = {staging_i[load_word], staging_q[load_word]};
      end else begin
        write_enable  = write_stage_valid && write_stage_ram == 2'(r);
        write_address = write_stage_address;
        write_data    = write_stage_data;
      end
    end

    sram_1r1w #(.WIDTH(36), .DEPTH(1024)) bank_ram (
      .clock         (core_clock),
      .read_enable   (read_enable && !write_block),
      .read_address  (read_address),
      .read_data     (ram_read_data[r]),
      .write_enable  (write_enable && !write_block),
      .write_address (write_address),
      .write_data    (write_data),
      .collision     (bank_collision[r])
    );
  end

  // INTERPOLATOR AND EXPANDER
  logic [6:0]                temperature;
  logic                      expansion_active;

  assign temperature     = temperature_from_register ? temperature_value : expand_temperature;

  set_interpolator interpolator (
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .expand_request     (expand_request),
    .expand_power       (expand_power),
    .expand_temperature (temperature),
    .current_copy       (current),
    .nearest_generation (nearest_generation),
    .read_enable        (interpolator_read),
    .read_address       (interpolator_address),
    .read_data          (ram_read_data),
    .blend_busy         (blend_busy),
    .blend_valid        (blend_valid),
    .blend_path         (blend_path),
    .blend_index        (blend_index),
    .blend_coefficient  (blend_coefficient),
    .blend_nearest_set  (blend_nearest_set),
    .blend_generation   (blend_generation)
  );

  table_expander expander (
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .expand_request    (expand_request),
    .blend_valid       (blend_valid),
    .blend_path        (blend_path),
    .blend_index       (blend_index),
    .blend_coefficient (blend_coefficient),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_entry       (table_entry),
    .tables_ready      (tables_ready),
    .expansion_active  (expansion_active)
  );

  // HISTORY CLEAR
  // The next owed set is chosen a cycle ahead by a balanced encoder, leaving
  // out the set being sent now.
  logic clear_found;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_found <= 1'b0;
      clear_state <= '0;
    end else
      {clear_found, clear_state} <= first_owed(clear_owed & ~(STATES'(clear_sent) << clear_state));
  end

  assign clear_sent = clear_found && port_free_for_clear;

  // A sent clear is no longer owed, so until the tracker takes it the clear
  // stays in registers that only the configuration reset clears and that
  // stand still under the block. The generation is taken from the state
  // port's own read of the set, because the port registers are lost to a
  // datapath reset that lands before the second stage.
  logic       clear_sending;
  logic [6:0] clear_sent_state;
  logic [7:0] clear_sent_generation;
  logic       clear_sent_committed;

  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      clear_sending         <= 1'b0;
      clear_sent_state      <= '0;
      clear_sent_generation <= '0;
      clear_sent_committed  <= 1'b0;
    end else if (!write_block) begin
      clear_sending <= clear_sent;
      if (clear_sent) begin
        clear_sent_state      <= clear_state;
        clear_sent_generation <= port_claim ? state_generation : generation[port_state_index];
        clear_sent_committed  <= port_commit || (!port_claim && committed[port_state_index]);
      end
    end
  end

  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      history_clear            <= 1'b0;
      history_clear_path       <= '0;
      history_clear_set        <= '0;
      history_clear_generation <= '0;
    end else if (!write_block) begin
      history_clear <= clear_sending;
      if (clear_sending) begin
        history_clear_path       <= clear_sent_state[6:5];
        history_clear_set        <= clear_sent_state[4:0];
        history_clear_generation <= clear_sent_generation + 8'(clear_sent_committed);
      end
    end
  end

  // COUNTERS
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0][2:0]  counter_increment;
  logic [COUNTERS-1:0][15:0] counter;
  logic                      load_claim_tracker;
  logic                      load_claim_pending;
  logic                      expansion_busy;

  logic                      filled;

  // A copy completed in the cycle of expand_request misses that commit too.
  assign expansion_busy = expansion_active || expand_request;
  assign filled         = writer_mark && writer_word == 4'hf;

  assign load_claim_tracker = burst_start && state_owner == OWNER_TRACKER;
  assign load_claim_pending = burst_start && state_owner == OWNER_HOST && state_pending;

  always_comb begin
    counter_increment[0] = 3'(load_claim_tracker);                               // counter_host_preempt
    counter_increment[1] = 3'(load_claim_pending) + 3'(stage_withdraw);          // counter_pending_withdrawn
    counter_increment[2] = 3'(stage_host_owned);                                 // counter_writeback_dropped
    counter_increment[3] = 3'(stage_stale) + 3'(stage_out_of_order);             // counter_generation_mismatch
    counter_increment[4] = 3'(expansion_busy && !burst_active && filled);         // counter_writeback_deferred
    counter_increment[5] = 3'(expansion_busy && burst_active && filled);          // counter_load_deferred
    counter_increment[6] = 3'(late_expansion[0]) + 3'(late_expansion[1])
                           + 3'(late_expansion[2]) + 3'(late_expansion[3]);     // counter_late_expansion
  end

  // The events are counted one cycle late, so that the arbitration behind
  // them ends at a register and not in the counters' carry chains.
  logic [COUNTERS-1:0][2:0] counter_event;

  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n)
      counter_event <= '0;
    else if (!write_block)
      counter_event <= counter_increment;
  end

  for (genvar c = 0; c < 6; c++) begin : gen_event
    assign bank_events[c] = |counter_event[c];
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic [16:0] sum;
    assign sum = {1'b0, counter[c]} + 17'(counter_event[c]);

    // A clearing write keeps the events of its own cycle and of the cycle
    // before it.
    always_ff @(posedge core_clock or negedge configuration_reset_n) begin
      if (!configuration_reset_n)
        counter[c] <= '0;
      else if (!write_block) begin
        if (bus_access && bus_write && bus_address == 8'(8'h30 + c))
          counter[c] <= 16'(counter_event[c]);
        else
          counter[c] <= sum[16] ? 16'hffff : sum[15:0];
      end
    end
  end

  // READ DATA
  logic [15:0] written_mask;

  always_comb
    for (int word = 0; word < 16; word++)
      written_mask[word] = 5'(word) < state_written;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      bus_read_data <= '0;
    else if (state_answer)
      bus_read_data <= {state_generation, state_current, state_pending, state_owner, state_clear_owed,
                        3'd0, written_mask};
    else if (bus_access) begin
      bus_read_data <= '0;
      if (bus_address[7:4] == 4'h0)
        bus_read_data[17:0] <= staging_i[bus_address[3:0]];
      else if (bus_address[7:4] == 4'h1)
        bus_read_data[17:0] <= staging_q[bus_address[3:0]];
      else if (bus_address == 8'h20)
        bus_read_data <= {load_pending, 21'd0, load_path, 3'd0, load_set};
      else if (bus_address == 8'h21)
        bus_read_data <= {23'd0, port_state == PORT_OPEN, tables_ready, 2'd0, expansion_active, load_pending};
      else if (bus_address == 8'h22)
        bus_read_data <= {23'd0, temperature_from_register, 1'b0, temperature_value};
      else if (bus_address[7:4] == 4'h3 && bus_address[3:0] < 4'(COUNTERS))
        bus_read_data[15:0] <= counter[bus_address[2:0]];
    end
  end

  function automatic logic [7:0] first_owed(input logic [STATES-1:0] owed);
    logic [STATES-1:0]      found;
    logic [STATES-1:0][6:0] index;
    found = owed;
    index = '0;
    for (int level = 0; level < 7; level++)
      for (int i = 0; i < (STATES >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 7'(1 << level));
        found[i] = found[2*i] || found[2*i+1];
      end
    return {found[0], index[0]};
  endfunction

  function automatic logic [17:0] add_delta(input logic signed [17:0] word,
                                            input logic signed [19:0] delta);
    logic signed [20:0] sum;
    sum = 21'(word) + 21'(delta);
    if (sum > 21'sd131071)
      return 18'h1ffff;
    else if (sum < -21'sd131072)
      return 18'h20000;
    else
      return sum[17:0];
  endfunction

endmodule
