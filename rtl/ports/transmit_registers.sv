// Registers of the transmit bridges: fabric statistics brought into the core clock.
module transmit_registers (
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         core_write_block,
  input  logic         bus_select,
  input  logic         bus_write,
  input  logic [7:0]   bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bus_write_data,    // bit 0 used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  bus_read_data,
  output logic         bus_ready,
  input  logic [3:0]   core_dropped,
  output logic         status_current,    // the copy was sent after the last reset of either side

  input  logic         clock,
  input  logic         reset_n,
  input  logic         write_block,
  input  logic         transmit_reset_n,   // the transmit side's one synchronized release
  output logic         clear_statistics,
  input  logic [39:0]  occupancy,          // [path*10 +: 10]
  input  logic [39:0]  peak_occupancy,
  input  logic [63:0]  underrun_count,     // [path*16 +: 16]
  input  logic [63:0]  overflow_count,
  input  logic [3:0]   buffer_collision,
  input  logic [3:0]   arrival_phase,
  input  logic         descriptor_overrun
);

  // CROSSING RESET
  // Both crossings' fabric ends are reset from this unit's own copy of the
  // transmit side's release, so that their reset synchronizers are not merged
  // with those of the bridges and the burst control.
  logic side_reset_n;

  register_copy side_reset_copy (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (transmit_reset_n),
    .data_out (side_reset_n)
  );

  // FABRIC COUNTERS
  logic [7:0] overruns;
  logic [7:0] collisions;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overruns   <= '0;
      collisions <= '0;
    end else if (clear_statistics) begin
      overruns   <= '0;
      collisions <= '0;
    end else begin
      if (descriptor_overrun && overruns != 8'hff)
        overruns <= overruns + 8'd1;
      if (buffer_collision != 4'd0 && collisions != 8'hff)
        collisions <= collisions + 8'd1;
    end
  end

  // STATUS SNAPSHOT
  logic [227:0] snapshot;
  logic [227:0] status;
  logic [227:0] snapshot_at_core;
  logic         snapshot_arrival;
  logic         status_running;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         snapshot_ready;      // the snapshot is resent whenever the crossing is free
  /* verilator lint_on UNUSEDSIGNAL */

  assign snapshot = {collisions, overruns, arrival_phase,
                     overflow_count, underrun_count, peak_occupancy, occupancy};

  toggle_handshake #(
    .WIDTH (228)
  ) status_crossing (
    .source_clock        (clock),
    .source_reset_n      (side_reset_n),
    .source_block        (write_block),
    .source_valid        (1'b1),
    .source_ready        (snapshot_ready),
    .source_data         (snapshot),
    .destination_clock   (core_clock),
    .destination_reset_n (core_reset_n),
    .destination_block   (core_write_block),
    .destination_valid   (snapshot_arrival),
    .destination_data    (snapshot_at_core),
    .destination_running (status_running)
  );

  // CLEAR CROSSING
  // A clear is answered at once and waits here until the crossing takes it,
  // so a stopped fabric clock never stalls the bus.
  logic clear_write;
  logic clear_valid;
  logic clear_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic clear_data;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(
    .WIDTH (1)
  ) clear_crossing (
    .source_clock        (core_clock),
    .source_reset_n      (core_reset_n),
    .source_block        (core_write_block),
    .source_valid        (clear_valid),
    .source_ready        (clear_ready),
    .source_data         (1'b1),
    .destination_clock   (clock),
    .destination_reset_n (side_reset_n),
    .destination_block   (write_block),
    .destination_valid   (clear_statistics),
    .destination_data    (clear_data),
    .destination_running ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CORE COUNTERS
  logic [31:0] drops;                 // [path*8 +: 8]

  // REGISTERS
  logic [1:0] path;

  assign path        = bus_address[1:0];
  assign clear_write = bus_select && !bus_ready && bus_write && bus_address == 8'h08
                    && bus_write_data[0];

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status         <= '0;
      status_current <= 1'b0;
      drops          <= '0;
      bus_ready      <= 1'b0;
      bus_read_data  <= '0;
      clear_valid    <= 1'b0;
    end else begin
      bus_ready <= 1'b0;
      // The copy reads the restarted port's values, all zero, while the
      // crossing restarts. After a core reset the window waits for a copy.
      if (!status_running)
        status <= '0;
      else if (snapshot_arrival)
        status <= snapshot_at_core;
      if (snapshot_arrival)
        status_current <= 1'b1;
      if (clear_write)
        clear_valid <= 1'b1;
      else if (clear_ready)
        clear_valid <= 1'b0;

      for (int p = 0; p < 4; p++)
        if (core_dropped[p] && drops[p*8 +: 8] != 8'hff)
          drops[p*8 +: 8] <= drops[p*8 +: 8] + 8'd1;

      if (bus_select && !bus_ready) begin
        bus_ready <= 1'b1;
        if (clear_write)
          drops <= '0;
        casez (bus_address)
          8'b0000_00??: bus_read_data <= {6'd0, status[40 + path*10 +: 10], 6'd0, status[path*10 +: 10]};
          8'b0000_01??: bus_read_data <= {status[144 + path*16 +: 16], status[80 + path*16 +: 16]};
          8'h09:        bus_read_data <= {8'd0, status[227:220], status[219:212], 4'd0, status[211:208]};
          8'h0a:        bus_read_data <= drops;
          default:      bus_read_data <= '0;
        endcase
      end
    end
  end

endmodule
