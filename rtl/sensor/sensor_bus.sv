// Two-wire sensor bus master that polls the amplifier temperature sensor.
module sensor_bus #(
  parameter int QUARTER_PERIOD = 36,       // core cycles, 373 kHz bus clock at 53.76 MHz
  parameter int CLOCK_TIMEOUT  = 1344512   // core cycles of clock held low, 25.01 ms
) (
  input  logic        core_clock,
  input  logic        board_reset_n,       // board reset only, for the bus lines
  input  logic        core_reset_n,
  input  logic        configuration_reset_n,
  input  logic        write_block,         // core write block

  // REGISTER BUS
  input  logic        bus_select,
  input  logic        bus_write,
  input  logic [7:0]  bus_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_write_data,      // bits 31:16 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] bus_read_data,
  output logic        bus_ready,

  // TEMPERATURE
  output logic [6:0]  temperature_axis,    // 0 to 96 in 1/32 of a grid step
  output logic        temperature_valid,

  // BUS LINES
  output logic        scl_low,
  output logic        sda_low,
  input  logic        scl,
  input  logic        sda
);

  // SETTINGS
  logic        poll_enable;
  logic [6:0]  device_address;
  logic [15:0] poll_interval;              // in units of 1,024 core cycles
  logic [15:0] code_base;                  // signed sensor code at axis 0
  logic [15:0] code_scale;                 // axis steps per code, unsigned, 8 fraction bits
  logic [15:0] last_code;
  logic [15:0] error_count;
  logic [15:0] read_count;
  logic [15:0] recovery_count;
  logic [15:0] stuck_count;
  logic        bus_stuck;
  logic [15:0] timeout_count;
  logic        temperature_stale;

  // LINE SYNCHRONIZERS
  logic scl_seen;
  logic sda_seen;

  synchronizer scl_sync (
    .clock    (core_clock),
    .reset_n  (board_reset_n),
    .data_in  (scl),
    .data_out (scl_seen)
  );

  synchronizer sda_sync (
    .clock    (core_clock),
    .reset_n  (board_reset_n),
    .data_in  (sda),
    .data_out (sda_seen)
  );

  // CORE RESET
  // The bus engine takes the core reset through a synchronizer and keeps its
  // own asynchronous reset for the board reset. A core reset then acts on a
  // clock edge and winds the lines down at quarter ends, because releasing
  // them at once would cut the phase in progress short.
  logic core_running;

  synchronizer core_reset_sync (
    .clock    (core_clock),
    .reset_n  (board_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  // POLL TIMER
  logic [25:0] poll_count;
  logic        poll_due;

  // BIT ENGINE
  // A read is a start, the address with read, two data bytes with ACK and
  // NACK, and a stop. A recovery is nine bits with the data released and a
  // stop. Each bit takes four quarter periods, and a quarter in which the
  // clock is released waits while a slave stretches it.
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_RECOVER,
    PHASE_START,
    PHASE_BITS,
    PHASE_STOP,
    PHASE_DONE,
    PHASE_RELEASE
  } phase_t;

  phase_t      phase;
  logic [7:0]  quarter_count;
  logic [1:0]  quarter;
  logic [4:0]  bit_index;                  // 0 to 26 over address and two bytes
  logic [26:0] transmit_bits;              // 1 releases the data line
  logic [15:0] receive_bits;
  logic        nack_seen;
  logic        recovering;
  logic        clock_low_long;             // clock held low across a quarter end
  logic        stop_ending;                // data released by a stop, quarter 3 running
  logic        read_owed;                  // read due after a recovery
  logic        quarter_end;
  logic        recovery_started;
  logic        recovery_ended;
  logic        clock_waiting;
  logic        clock_held;
  logic        clock_timeout;

  assign quarter_end      = quarter_count == 8'(QUARTER_PERIOD - 1);
  assign recovery_started = phase == PHASE_RECOVER && quarter_end;
  assign recovery_ended   = phase == PHASE_STOP && recovering && quarter == 2'd3 && quarter_end;

  // CLOCK-LOW TIMEOUT
  // The poll count is idle outside PHASE_IDLE, so it times an unbroken clock
  // low there instead. It rises by one from zero, so testing the set bits of
  // the limit alone is exact and costs a single compare.
  assign clock_waiting = phase == PHASE_RECOVER || phase == PHASE_START || phase == PHASE_BITS
                         || phase == PHASE_STOP || (phase == PHASE_RELEASE && (sda_low || stop_ending));
  assign clock_held    = clock_waiting && !scl_low && !scl_seen;
  assign clock_timeout = phase != PHASE_IDLE
                         && (poll_count & 26'(CLOCK_TIMEOUT)) == 26'(CLOCK_TIMEOUT);

  // Bit 8 of each nine-bit group is the acknowledge: the slave drives it for
  // the address, the master for the first byte, and the last byte ends with
  // a released line (NACK).
  function automatic logic receive_slot(input logic [4:0] index);
    return index >= 5'd9 && index != 5'd17 && index != 5'd26;
  endfunction

  always_ff @(posedge core_clock or negedge board_reset_n) begin
    if (!board_reset_n) begin
      phase          <= PHASE_IDLE;
      quarter_count  <= '0;
      quarter        <= '0;
      bit_index      <= '0;
      transmit_bits  <= '1;
      receive_bits   <= '0;
      nack_seen      <= 1'b0;
      recovering     <= 1'b0;
      clock_low_long <= 1'b0;
      stop_ending    <= 1'b0;
      read_owed      <= 1'b0;
      scl_low        <= 1'b0;
      sda_low        <= 1'b0;
      poll_count     <= '0;
      poll_due       <= 1'b0;
    end else begin
      if (poll_enable && phase == PHASE_IDLE && !write_block) begin
        if (poll_count[25:10] >= poll_interval) begin
          poll_count <= '0;
          poll_due   <= 1'b1;
        end else begin
          poll_count <= poll_count + 26'd1;
        end
      end else if (phase != PHASE_IDLE && !write_block) begin
        poll_count <= clock_held ? poll_count + 26'd1 : '0;
      end

      if (read_owed && phase == PHASE_IDLE && !write_block) begin
        read_owed <= 1'b0;
        poll_due  <= 1'b1;
      end

      if (phase == PHASE_IDLE)
        quarter_count <= '0;
      else if (scl_low || scl_seen)
        quarter_count <= quarter_end ? 8'd0 : quarter_count + 8'd1;

      if (!scl_low)
        clock_low_long <= 1'b0;
      else if (quarter_end)
        clock_low_long <= 1'b1;

      if (quarter_end)
        stop_ending <= phase == PHASE_STOP && quarter == 2'd2;

      case (phase)
        PHASE_IDLE: if (poll_due && !write_block) begin
          poll_due      <= 1'b0;
          phase         <= phase_t'(sda_seen ? PHASE_START : PHASE_RECOVER);
          recovering    <= !sda_seen;
          quarter       <= '0;
          bit_index     <= '0;
          nack_seen     <= 1'b0;
          transmit_bits <= {device_address, 1'b1, 1'b1, 8'hff, 1'b0, 8'hff, 1'b1};
        end

        PHASE_RECOVER: if (quarter_end) begin
          scl_low <= 1'b1;
          phase   <= PHASE_BITS;
        end

        PHASE_START: if (quarter_end) begin
          quarter <= quarter + 2'd1;
          case (quarter)
            2'd0: sda_low <= 1'b1;
            2'd1: scl_low <= 1'b1;
            default: begin
              phase     <= PHASE_BITS;
              quarter   <= '0;
              bit_index <= '0;
            end
          endcase
        end

        PHASE_BITS: if (quarter_end) begin
          quarter <= quarter + 2'd1;
          case (quarter)
            2'd0: sda_low <= !recovering && !receive_slot(bit_index) && !transmit_bits[26 - bit_index];
            2'd1: scl_low <= 1'b0;
            2'd2: begin
              if (bit_index == 5'd8 && sda_seen && !recovering)
                nack_seen <= 1'b1;
              if (receive_slot(bit_index))
                receive_bits <= {receive_bits[14:0], sda_seen};
            end
            default: begin
              scl_low <= 1'b1;
              if (bit_index == (recovering ? 5'd8 : 5'd26)) begin
                phase   <= PHASE_STOP;
                quarter <= '0;
              end else begin
                bit_index <= bit_index + 5'd1;
              end
            end
          endcase
        end

        // A recovery that frees the data line goes on to the read's start,
        // and one that does not ends the poll. The read is owed as a poll, so
        // its start keeps the bus free time of a start after a read's stop.
        PHASE_STOP: if (quarter_end) begin
          quarter <= quarter + 2'd1;
          case (quarter)
            2'd0: sda_low <= 1'b1;
            2'd1: scl_low <= 1'b0;
            2'd2: sda_low <= 1'b0;
            default: begin
              phase     <= PHASE_DONE;
              read_owed <= recovering && sda_seen;
            end
          endcase
        end

        // Finish the cut bit with the data released, one line per quarter end.
        // After a stop, stop quarter 3 runs to its end first, because it is
        // the bus free time ahead of the next start.
        PHASE_RELEASE: begin
          if (quarter_end) begin
            if (scl_low && sda_low)
              sda_low <= 1'b0;
            else if (scl_low && clock_low_long)
              scl_low <= 1'b0;
            else if (!scl_low && sda_low)
              scl_low <= 1'b1;
          end
          if (!scl_low && !sda_low && !stop_ending)
            phase <= PHASE_IDLE;
        end

        default: phase <= PHASE_IDLE;
      endcase

      if (clock_timeout) begin
        phase       <= PHASE_IDLE;
        recovering  <= 1'b0;
        stop_ending <= 1'b0;
        read_owed   <= 1'b0;
        scl_low     <= 1'b0;
        sda_low     <= 1'b0;
        if (!write_block)
          poll_count <= '0;
      end

      if (!core_running) begin
        phase      <= PHASE_RELEASE;
        recovering <= 1'b0;
        read_owed  <= 1'b0;
        if (!write_block) begin
          poll_count <= '0;
          poll_due   <= 1'b0;
        end
      end
    end
  end

  // AXIS CONVERSION
  logic signed [16:0] code_offset;
  logic signed [33:0] axis_product;
  logic signed [33:0] axis_scaled;

  assign code_offset  = $signed({last_code[15], last_code}) - $signed({code_base[15], code_base});
  assign axis_product = code_offset * $signed({1'b0, code_scale});
  assign axis_scaled  = axis_product >>> 8;

  function automatic logic [15:0] count_up(input logic [15:0] count);
    return count == 16'hffff ? count : count + 16'd1;
  endfunction

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      last_code         <= '0;
      temperature_valid <= 1'b0;
      temperature_axis  <= '0;
      error_count       <= '0;
      read_count        <= '0;
      recovery_count    <= '0;
      stuck_count       <= '0;
      bus_stuck         <= 1'b0;
      timeout_count     <= '0;
      temperature_stale <= 1'b0;
    end else begin
      if (phase == PHASE_DONE && !recovering) begin
        temperature_stale <= nack_seen;
        if (nack_seen) begin
          error_count <= count_up(error_count);
        end else begin
          last_code         <= receive_bits;
          temperature_valid <= 1'b1;
          read_count        <= count_up(read_count);
        end
      end

      // RECOVERY STATUS
      if (recovery_started)
        recovery_count <= count_up(recovery_count);
      if (recovery_ended && !sda_seen) begin
        stuck_count       <= count_up(stuck_count);
        bus_stuck         <= 1'b1;
        temperature_stale <= 1'b1;
      end
      if (clock_timeout) begin
        timeout_count     <= count_up(timeout_count);
        temperature_stale <= 1'b1;
      end
      if (phase == PHASE_START)
        bus_stuck <= 1'b0;

      if (axis_scaled < 0)
        temperature_axis <= 7'd0;
      else if (axis_scaled > 34'sd96)
        temperature_axis <= 7'd96;
      else
        temperature_axis <= axis_scaled[6:0];
      if (!poll_enable)
        temperature_valid <= 1'b0;
      if (bus_select && bus_write && bus_address == 8'h04)
        error_count <= '0;
    end
  end

  // REGISTERS
  // The settings belong to the host-programmed configuration, so a datapath
  // reset after a clock loss keeps them and polling resumes by itself.
  always_ff @(posedge core_clock or negedge configuration_reset_n) begin
    if (!configuration_reset_n) begin
      poll_enable    <= 1'b0;
      device_address <= 7'h48;
      poll_interval  <= 16'd5250;          // about 100 ms
      code_base      <= '0;
      code_scale     <= 16'd256;
    end else if (!write_block && bus_select && !bus_ready && bus_write) begin
      case (bus_address)
        8'h00: begin
          poll_enable    <= bus_write_data[0];
          device_address <= bus_write_data[14:8];
        end
        8'h01: poll_interval <= bus_write_data[15:0];
        8'h02: code_base     <= bus_write_data[15:0];
        8'h03: code_scale    <= bus_write_data[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bus_ready     <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_ready <= bus_select && !bus_ready;
      if (bus_select && !bus_ready && !bus_write) begin
        case (bus_address)
          8'h00: bus_read_data <= {17'd0, device_address, 7'd0, poll_enable};
          8'h01: bus_read_data <= {16'd0, poll_interval};
          8'h02: bus_read_data <= {16'd0, code_base};
          8'h03: bus_read_data <= {16'd0, code_scale};
          8'h04: bus_read_data <= {16'd0, error_count};
          8'h05: bus_read_data <= {read_count, last_code};
          8'h06: bus_read_data <= {23'd0, bus_stuck, temperature_valid, temperature_axis};
          8'h07: bus_read_data <= {stuck_count, recovery_count};
          8'h08: bus_read_data <= {15'd0, temperature_stale, timeout_count};
          default: bus_read_data <= '0;
        endcase
      end
    end
  end

endmodule
