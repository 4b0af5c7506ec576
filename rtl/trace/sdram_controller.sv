// Single-rank SDR memory controller with eight-word bursts and open-row writes.
module sdram_controller #(
  parameter int INIT_CYCLES       = 20000,  // 200 us at 100 MHz
  parameter int REFRESH_INTERVAL  = 750,    // below 7.8 us
  parameter int REFRESH_LEAD      = 24,     // a running burst and the precharge come first
  parameter int READ_LATENCY      = 4,      // READ register to data register, CAS latency 3
  parameter int ROW_PRECHARGE     = 2,      // tRP
  parameter int ROW_TO_COLUMN     = 2,      // tRCD
  parameter int REFRESH_CYCLE     = 7,      // tRFC
  parameter int WRITE_RECOVERY    = 2,      // tWR
  parameter int MODE_TO_COMMAND   = 2       // tMRD
) (
  input  logic        clock,
  input  logic        reset_n,

  // BURST REQUESTS
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [20:0] request_burst,        // word address divided by 8
  output logic        request_ready,
  output logic        initialized,

  output logic        write_data_pull,      // write_data is taken in this cycle
  input  logic [31:0] write_data,
  input  logic        write_mask,           // masks every byte of write_data

  output logic        read_data_valid,
  output logic [31:0] read_data,

  // MEMORY PINS
  output logic        sdram_cke,
  output logic [3:0]  sdram_command,        // {cs_n, ras_n, cas_n, we_n}
  output logic [1:0]  sdram_bank,
  output logic [12:0] sdram_address,
  output logic [3:0]  sdram_mask,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_drive,
  input  logic [31:0] sdram_dq_in
);

  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // Burst length 8, sequential, CAS latency 3, burst write.
  localparam logic [12:0] MODE_VALUE = 13'b000_0_00_011_0_011;

  typedef enum logic [3:0] {
    STATE_POWER_UP,
    STATE_PRECHARGE_ALL,
    STATE_INIT_REFRESH,
    STATE_MODE,
    STATE_IDLE,
    STATE_ACTIVATE,
    STATE_WRITE_BURST,
    STATE_READ_BURST,
    STATE_PRECHARGE,
    STATE_REFRESH,
    STATE_WAIT
  } state_t;

  state_t      state;
  state_t      state_after_wait;
  logic [14:0] wait_count;
  logic [2:0]  burst_count;
  logic        init_refresh_second;

  // ADDRESS FIELDS
  logic [1:0]  request_bank;
  logic [12:0] request_row;
  logic [8:0]  request_column;

  assign request_column = {request_burst[5:0], 3'b000};
  assign request_bank   = request_burst[7:6];
  assign request_row    = request_burst[20:8];

  // OPEN ROWS
  logic [3:0]       row_open;
  logic [3:0][12:0] open_row;
  logic             row_hit;
  logic             row_conflict;
  logic             bank_hit;               // request in the bank of the running burst
  logic [1:0]       burst_bank;

  // The compares are registered. The request address only moves when a burst
  // is accepted, and the sequencer spends at least two cycles in the burst or
  // a wait state before it looks at the compares again. The burst bank is
  // only loaded in the idle state, which is as far from a burst end.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_hit      <= 1'b0;
      row_conflict <= 1'b0;
      bank_hit     <= 1'b0;
    end else begin
      row_hit      <= row_open[request_bank] && open_row[request_bank] == request_row;
      row_conflict <= row_open[request_bank] && open_row[request_bank] != request_row;
      bank_hit     <= request_bank == burst_bank;
    end
  end

  // REFRESH TIMER
  logic [9:0] refresh_count;
  logic       refresh_due;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else if (state == STATE_REFRESH) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else if (refresh_count == 10'(REFRESH_INTERVAL - REFRESH_LEAD)) begin
      refresh_due <= 1'b1;
    end else begin
      refresh_count <= refresh_count + 10'd1;
    end
  end

  // COMMAND SEQUENCER
  logic [8:0]  burst_column;
  logic [12:0] activate_row;             // row of the accepted burst
  logic        burst_write;

  logic burst_continues;

  // A write to the next columns of the open row follows the running burst
  // without a gap, which is what keeps the write efficiency near 95%.
  assign burst_continues = state == STATE_WRITE_BURST && burst_count == 3'd7 && !refresh_due
                           && request_valid && request_write && burst_write
                           && bank_hit && row_hit;
  assign request_ready   = (state == STATE_IDLE && !refresh_due && initialized) || burst_continues;
  assign write_data_pull = state == STATE_WRITE_BURST;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state               <= STATE_POWER_UP;
      state_after_wait    <= STATE_POWER_UP;
      wait_count          <= 15'(INIT_CYCLES);
      burst_count         <= '0;
      init_refresh_second <= 1'b0;
      initialized         <= 1'b0;
      row_open            <= '0;
      open_row            <= '0;
      burst_bank          <= '0;
      burst_column        <= '0;
      activate_row        <= '0;
      burst_write         <= 1'b0;
      sdram_cke           <= 1'b0;
      sdram_mask          <= 4'b0000;
      sdram_command       <= COMMAND_NOP;
      sdram_bank          <= '0;
      sdram_address       <= '0;
      sdram_dq_out        <= '0;
      sdram_dq_drive      <= 1'b0;
    end else begin
      sdram_command  <= COMMAND_NOP;
      sdram_dq_drive <= 1'b0;
      sdram_mask     <= 4'b0000;

      case (state)
        STATE_POWER_UP: begin
          sdram_cke <= 1'b1;
          if (wait_count == 0)
            state <= STATE_PRECHARGE_ALL;
          else
            wait_count <= wait_count - 15'd1;
        end

        STATE_PRECHARGE_ALL: begin
          sdram_command     <= COMMAND_PRECHARGE;
          sdram_address[10] <= 1'b1;
          wait_count        <= 15'(ROW_PRECHARGE - 1);
          state_after_wait  <= STATE_INIT_REFRESH;
          state             <= STATE_WAIT;
        end

        STATE_INIT_REFRESH: begin
          sdram_command       <= COMMAND_REFRESH;
          init_refresh_second <= 1'b1;
          wait_count          <= 15'(REFRESH_CYCLE - 1);
          state_after_wait    <= state_t'(init_refresh_second ? STATE_MODE : STATE_INIT_REFRESH);
          state               <= STATE_WAIT;
        end

        STATE_MODE: begin
          sdram_command    <= COMMAND_MODE;
          sdram_bank       <= 2'b00;
          sdram_address    <= MODE_VALUE;
          wait_count       <= 15'(MODE_TO_COMMAND - 1);
          state_after_wait <= STATE_IDLE;
          state            <= STATE_WAIT;
        end

        STATE_IDLE: begin
          initialized <= 1'b1;
          if (refresh_due && initialized) begin
            sdram_command     <= COMMAND_PRECHARGE;
            sdram_address[10] <= 1'b1;
            row_open          <= '0;
            wait_count        <= 15'(ROW_PRECHARGE - 1);
            state_after_wait  <= STATE_REFRESH;
            state             <= STATE_WAIT;
          end else if (request_valid && initialized && !refresh_due) begin
            // In this state the request is ready exactly then, so the
            // continued burst's compares stay off these enables.
            burst_bank   <= request_bank;
            burst_column <= request_column;
            burst_write  <= request_write;
            activate_row <= request_row;
            if (row_hit) begin
              state <= state_t'(request_write ? STATE_WRITE_BURST : STATE_READ_BURST);
            end else if (row_conflict) begin
              sdram_command     <= COMMAND_PRECHARGE;
              sdram_bank        <= request_bank;
              sdram_address[10] <= 1'b0;
              row_open[request_bank] <= 1'b0;
              wait_count        <= 15'(ROW_PRECHARGE - 1);
              state_after_wait  <= STATE_ACTIVATE;
              state             <= STATE_WAIT;
            end else begin
              state <= STATE_ACTIVATE;
            end
            open_row[request_bank] <= request_row;
          end
        end

        STATE_ACTIVATE: begin
          sdram_command          <= COMMAND_ACTIVE;
          sdram_bank             <= burst_bank;
          // Taken from the row copy made at the accept, which holds the
          // same row as the open-row entry of the burst's bank.
          sdram_address          <= activate_row;
          row_open[burst_bank]   <= 1'b1;
          wait_count             <= 15'(ROW_TO_COLUMN - 1);
          state_after_wait       <= state_t'(burst_write ? STATE_WRITE_BURST : STATE_READ_BURST);
          state                  <= STATE_WAIT;
        end

        STATE_WRITE_BURST: begin
          if (burst_count == 0) begin
            sdram_command <= COMMAND_WRITE;
            sdram_bank    <= burst_bank;
            sdram_address <= {4'b0000, burst_column};
          end
          sdram_dq_out   <= write_data;
          sdram_dq_drive <= 1'b1;
          sdram_mask     <= {4{write_mask}};
          burst_count    <= burst_count + 3'd1;
          if (burst_continues) begin
            burst_column <= request_column;
          end else if (burst_count == 3'd7) begin
            wait_count       <= 15'(WRITE_RECOVERY);
            state_after_wait <= STATE_IDLE;
            state            <= STATE_WAIT;
          end
        end

        STATE_READ_BURST: begin
          sdram_command    <= COMMAND_READ;
          sdram_bank       <= burst_bank;
          sdram_address    <= {4'b0000, burst_column};
          wait_count       <= 15'(READ_LATENCY + 7);
          state_after_wait <= STATE_IDLE;
          state            <= STATE_WAIT;
        end

        STATE_REFRESH: begin
          sdram_command    <= COMMAND_REFRESH;
          wait_count       <= 15'(REFRESH_CYCLE - 1);
          state_after_wait <= STATE_IDLE;
          state            <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (wait_count == 0)
            state <= state_after_wait;
          else
            wait_count <= wait_count - 15'd1;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // READ DATA CAPTURE
  // READ_LATENCY counts from the edge that registers READ in sdram_command to
  // the edge that registers the first word in dq_in_registered. With both
  // registers at the pins and the memory clock forwarded inverted, CAS latency
  // 3 gives 4. A register stage added on the way out or in adds one each.
  logic [READ_LATENCY+7:0] read_pipe;
  logic [31:0]             dq_in_registered;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pipe        <= '0;
      dq_in_registered <= '0;
      read_data_valid  <= 1'b0;
      read_data        <= '0;
    end else begin
      read_pipe        <= {read_pipe[READ_LATENCY+6:0], state == STATE_READ_BURST};
      dq_in_registered <= sdram_dq_in;
      read_data_valid  <= |read_pipe[READ_LATENCY+7:READ_LATENCY];
      read_data        <= dq_in_registered;
    end
  end

endmodule
