// Host FIFO bridge that frames register accesses and reset commands.
module host_bridge #(
  parameter int RESET_PULSE_CYCLES = 16,
  parameter int STALL_LIMIT        = 65535,  // host cycles without a trace word
  parameter int ANSWER_LIMIT       = 1024    // host cycles from issue to answer
) (
  input  logic        clock,               // host clock
  input  logic        reset_n,

  // USB FIFO
  input  logic [7:0]  host_data_in,
  output logic [7:0]  host_data_out,
  output logic        host_data_drive,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        host_oe_n,

  // TARGET STATE
  input  logic        target_ready,        // core out of reset and no reset pending
  input  logic        target_reset_n,      // core reset seen in the host clock

  // REGISTER ACCESS
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_valid,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_read_data,

  // TRACE READBACK
  input  logic        readback_valid,
  output logic        readback_ready,
  input  logic [31:0] readback_data,

  // RESET COMMANDS
  output logic        host_reset_request,
  output logic        core_reset_request
);

  localparam logic [7:0] OPCODE_WRITE      = 8'h01;
  localparam logic [7:0] OPCODE_READ       = 8'h02;
  localparam logic [7:0] OPCODE_TRACE      = 8'h03;
  localparam logic [7:0] OPCODE_RESET      = 8'h04;
  localparam logic [7:0] OPCODE_CORE_RESET = 8'h05;

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_OPCODE      = 3'd1;
  localparam logic [2:0] STATUS_IN_RESET    = 3'd2;
  localparam logic [2:0] STATUS_ABORTED     = 3'd3;
  localparam logic [2:0] STATUS_NO_ANSWER   = 3'd4;
  localparam logic [2:0] STATUS_TIMED_OUT   = 3'd6;

  localparam int ANSWER_BITS = $clog2(ANSWER_LIMIT);

  function automatic logic [2:0] parameter_bytes(input logic [7:0] opcode);
    case (opcode)
      OPCODE_WRITE: return 3'd6;
      OPCODE_READ:  return 3'd2;
      OPCODE_TRACE: return 3'd3;
      default:      return 3'd0;
    endcase
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    EXECUTE,
    ISSUE,
    WAIT,
    TURNAROUND,
    SEND,
    STREAM
  } state_t;

  state_t      state;
  logic [7:0]  opcode;
  logic        have_opcode;
  logic [2:0]  remaining;
  logic [47:0] parameters;
  logic [39:0] response;
  logic [2:0]  response_bytes;
  logic [$clog2(RESET_PULSE_CYCLES)-1:0] pulse_count;
  logic [23:0] trace_words;
  logic [$clog2(STALL_LIMIT+1)-1:0] trace_stall;
  logic [2:0]  trace_status;
  logic        trace_closing;
  logic [ANSWER_BITS-1:0] answer_wait;
  logic        answer_late;          // an access gave up before its answer came
  logic        answer_expired;

  // TARGET STATE SAMPLES
  // Both inputs fall asynchronously with a core reset condition, so the
  // framing reads them only through synchronizer cells. Either cell can see a
  // core reset first, so an access starts only while both are high, and none
  // starts once the reset has dropped a late answer.
  logic target_ready_sampled;
  logic target_reset_n_sampled;
  logic target_accepts;

  synchronizer target_ready_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (target_ready),
    .data_out (target_ready_sampled)
  );

  synchronizer target_reset_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (target_reset_n),
    .data_out (target_reset_n_sampled)
  );

  assign target_accepts = target_ready_sampled && target_reset_n_sampled;

  // PIN HISTORY
  // Every FIFO pin has one register in each direction outside the bridge, so
  // the flags seen now belong to the FIFO edge that sampled the strobes of
  // PIN_LATENCY cycles ago. Strobes younger than that are still in flight.
  localparam int PIN_LATENCY = 2;

  logic [PIN_LATENCY:0] read_history;     // host_rd_n now and in the cycles before
  logic [PIN_LATENCY:0] write_history;

  assign read_history[0]  = host_rd_n;
  assign write_history[0] = host_wr_n;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_history[PIN_LATENCY:1]  <= '1;
      write_history[PIN_LATENCY:1] <= '1;
    end else begin
      read_history[PIN_LATENCY:1]  <= read_history[PIN_LATENCY-1:0];
      write_history[PIN_LATENCY:1] <= write_history[PIN_LATENCY-1:0];
    end
  end

  logic       taken;
  logic       sent;
  logic [2:0] wanted;              // request bytes still to take, counting this edge's
  logic [2:0] reads_in_flight;
  logic       writes_in_flight;
  logic       frame_complete;
  logic       last_sent;
  logic       word_due;            // a trace word can be taken this cycle
  logic       word_arrived;
  logic       word_taken;

  assign taken = !read_history[PIN_LATENCY] && !host_rxf_n;
  assign sent  = !write_history[PIN_LATENCY] && !host_txe_n;

  always_comb begin
    if (!have_opcode)
      wanted = taken ? parameter_bytes(host_data_in) : 3'd1;
    else
      wanted = taken ? remaining - 3'd1 : remaining;
    reads_in_flight = '0;
    for (int age = 0; age < PIN_LATENCY; age++)
      reads_in_flight = reads_in_flight + 3'(!read_history[age]);
  end

  assign writes_in_flight = !(&write_history[PIN_LATENCY-1:0]);
  assign frame_complete   = taken && wanted == 3'd0;

  // The next trace word is taken in the cycle in which the last byte of the
  // previous one is known to be sent, so its first strobe follows at once.
  assign word_due     = state == STREAM || (state == SEND && sent && response_bytes == 3'd1 && trace_words != '0);
  assign word_arrived = readback_valid && readback_ready;
  assign word_taken   = word_arrived || (word_due && trace_status != STATUS_OK)
                        || (state == STREAM && trace_stall == STALL_LIMIT[$bits(trace_stall)-1:0]);
  assign last_sent    = sent && response_bytes == 3'd1 && !word_taken && (trace_words != '0 || !trace_closing);

  assign answer_expired     = answer_wait == ANSWER_BITS'(ANSWER_LIMIT - 1);

  // A late answer still travels towards the host, so no access is issued
  // before it has been dropped or a core reset has cleared the crossings.
  assign request_valid      = state == ISSUE && !answer_late && target_accepts;
  assign request_write      = opcode == OPCODE_WRITE;
  assign request_address    = request_write ? parameters[47:32] : parameters[15:0];
  assign request_write_data = parameters[31:0];

  assign readback_ready = word_due && trace_status == STATUS_OK;

  assign host_data_out = response[39:32];

  // FRAMING
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= IDLE;
      opcode         <= '0;
      have_opcode    <= 1'b0;
      remaining      <= '0;
      parameters     <= '0;
      response       <= '0;
      response_bytes <= '0;
      trace_words    <= '0;
      trace_stall    <= '0;
      trace_status   <= STATUS_OK;
      trace_closing  <= 1'b0;
      answer_wait    <= '0;
      answer_late    <= 1'b0;
    end else begin
      if (!target_reset_n_sampled || (response_valid && state != WAIT))
        answer_late <= 1'b0;
      answer_wait <= state == ISSUE || state == WAIT ? answer_wait + 1'b1 : '0;

      case (state)
        IDLE: begin
          have_opcode <= 1'b0;
          if (!host_rxf_n)
            state <= RECEIVE;
        end

        RECEIVE: if (taken) begin
          if (!have_opcode) begin
            opcode      <= host_data_in;
            have_opcode <= 1'b1;
            remaining   <= parameter_bytes(host_data_in);
          end else begin
            parameters <= {parameters[39:0], host_data_in};
            remaining  <= remaining - 3'd1;
          end
          if (frame_complete)
            state <= EXECUTE;
        end

        EXECUTE: begin
          response       <= {5'd0, STATUS_OK, 32'd0};
          response_bytes <= opcode == OPCODE_READ ? 3'd5 : 3'd1;
          state          <= TURNAROUND;
          case (opcode)
            OPCODE_WRITE, OPCODE_READ:
              if (target_accepts)
                state <= ISSUE;
              else
                response[34:32] <= STATUS_IN_RESET;
            OPCODE_TRACE: begin
              trace_words   <= parameters[23:0];
              trace_status  <= STATUS_OK;
              trace_closing <= 1'b1;
            end
            OPCODE_RESET, OPCODE_CORE_RESET: ;
            default:                        response[34:32] <= STATUS_OPCODE;
          endcase
        end

        ISSUE: begin
          if (request_valid && request_ready)
            state <= WAIT;
          else if (!target_accepts) begin
            response[34:32] <= STATUS_IN_RESET;
            state           <= TURNAROUND;
          end else if (answer_expired) begin
            response[34:32] <= STATUS_TIMED_OUT;
            state           <= TURNAROUND;
          end
        end

        // The access is outstanding from the request toggle until its
        // answer, a core reset or the answer limit. A core clock that stops
        // gives no reset until it runs again, so only the limit ends the
        // wait, and the answer may still come later.
        WAIT: begin
          if (response_valid) begin
            response <= {5'd0, response_status, response_read_data};
            state    <= SEND;
          end else if (!target_reset_n_sampled) begin
            response[34:32] <= STATUS_ABORTED;
            state           <= SEND;
          end else if (answer_expired) begin
            response[34:32] <= STATUS_TIMED_OUT;
            answer_late     <= 1'b1;
            state           <= SEND;
          end
        end

        TURNAROUND: state <= SEND;

        SEND: if (sent) begin
          response       <= {response[31:0], 8'd0};
          response_bytes <= response_bytes - 3'd1;
          if (response_bytes == 3'd1) begin
            if (trace_words != '0) begin
              if (!word_taken)
                state <= STREAM;
            end else if (trace_closing) begin
              response       <= {5'd0, trace_status, 32'd0};
              response_bytes <= 3'd1;
              trace_closing  <= 1'b0;
            end else
              state <= IDLE;
          end
        end

        // A trace word that does not come within the stall limit is sent as
        // zero, and so is every later word of the frame, so the host always
        // receives the length it asked for and the closing status says why.
        STREAM: begin
          trace_stall <= trace_stall + 1'b1;
          if (word_taken)
            state <= SEND;
        end

        default: state <= IDLE;
      endcase

      // TRACE WORDS
      if (word_taken) begin
        response       <= {word_arrived ? readback_data : 32'd0, 8'd0};
        response_bytes <= 3'd4;
        trace_words    <= trace_words - 24'd1;
        trace_stall    <= '0;
        if (!word_arrived)
          trace_status <= STATUS_NO_ANSWER;
      end
    end
  end

  // FIFO STROBES
  // The FIFO drives the bus one cycle before the first read strobe, and the
  // bus is left undriven for at least one cycle at each change of direction.
  // Read strobes run back to back while fewer are in flight than bytes are
  // wanted, because a strobe that meets a high host_rxf_n moves nothing.
  // A write strobe waits until the previous one is known to be taken or
  // refused. Two in flight could move out of order if host_txe_n rose for a
  // single cycle, so the bridge writes at most one byte per three cycles.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      host_oe_n       <= 1'b1;
      host_rd_n       <= 1'b1;
      host_wr_n       <= 1'b1;
      host_data_drive <= 1'b0;
    end else begin
      host_oe_n       <= !((state == IDLE && !host_rxf_n && !host_data_drive) || (state == RECEIVE && !frame_complete));
      host_rd_n       <= !(state == RECEIVE && !host_oe_n && !host_rxf_n && reads_in_flight < wanted);
      host_wr_n       <= !(state == SEND && host_data_drive && !writes_in_flight && !last_sent);
      host_data_drive <= state == SEND || state == STREAM;
    end
  end

  // RESET COMMANDS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      host_reset_request <= 1'b0;
      core_reset_request <= 1'b0;
      pulse_count        <= '0;
    end else if (state == EXECUTE && (opcode == OPCODE_RESET || opcode == OPCODE_CORE_RESET)) begin
      host_reset_request <= opcode == OPCODE_RESET;
      core_reset_request <= opcode == OPCODE_CORE_RESET;
      pulse_count        <= '1;
    end else if (pulse_count != '0) begin
      pulse_count <= pulse_count - 1'b1;
    end else begin
      host_reset_request <= 1'b0;
      core_reset_request <= 1'b0;
    end
  end

endmodule
