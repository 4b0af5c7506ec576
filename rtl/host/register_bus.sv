// Register bus from the host clock into the core clock, with the window decoder.
module register_bus #(
  parameter logic [7:0] UNITS_PRESENT = 8'hff,   // windows 0x0000 to 0x0700 with a unit
  parameter int         ANSWER_LIMIT  = 128      // core cycles before an access gives up
) (
  // HOST SIDE
  input  logic         host_clock,
  input  logic         host_reset_n,
  input  logic         host_write_block,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_write_data,
  output logic         response_valid,
  output logic [2:0]   response_status,
  output logic [31:0]  response_read_data,

  // CORE SIDE
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         core_write_block,
  input  logic [7:0]   unit_in_reset,            // window's logic held in reset
  output logic [7:0]   unit_select,
  output logic         bus_write,
  output logic [7:0]   bus_address,
  output logic [31:0]  bus_write_data,
  input  logic [255:0] unit_read_data,           // [window*32 +: 32]
  input  logic [7:0]   unit_ready,

  // AUXILIARY PORT
  output logic         aux_select,
  output logic         aux_write,
  output logic [14:0]  aux_address,
  output logic [31:0]  aux_write_data,
  input  logic [31:0]  aux_read_data,
  input  logic         aux_ready
);

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_IN_RESET  = 3'd2;
  localparam logic [2:0] STATUS_NO_ANSWER = 3'd4;
  localparam logic [2:0] STATUS_UNMAPPED  = 3'd5;

  // CROSSINGS
  // The request word is held at the host side from its toggle until the
  // core acknowledges it, so it is stable when the core samples it.
  logic        core_request_valid;
  logic [48:0] core_request;
  logic        core_response_valid;
  logic        core_response_ready;
  logic [2:0]  core_status;
  logic [31:0] core_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(.WIDTH(49)) request_crossing (
    .source_clock        (host_clock),
    .source_reset_n      (host_reset_n),
    .source_block        (host_write_block),
    .source_valid        (request_valid),
    .source_ready        (request_ready),
    .source_data         ({request_write, request_address, request_write_data}),
    .destination_clock   (core_clock),
    .destination_reset_n (core_reset_n),
    .destination_block   (core_write_block),
    .destination_valid   (core_request_valid),
    .destination_data    (core_request),
    .destination_running ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  /* verilator lint_off PINCONNECTEMPTY */
  toggle_handshake #(.WIDTH(35)) response_crossing (
    .source_clock        (core_clock),
    .source_reset_n      (core_reset_n),
    .source_block        (core_write_block),
    .source_valid        (core_response_valid),
    .source_ready        (core_response_ready),
    .source_data         ({core_status, core_read_data}),
    .destination_clock   (host_clock),
    .destination_reset_n (host_reset_n),
    .destination_block   (host_write_block),
    .destination_valid   (response_valid),
    .destination_data    ({response_status, response_read_data}),
    .destination_running ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // DECODE
  logic        request_write_bit;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [2:0]  window;
  logic        window_mapped;

  assign {request_write_bit, address, write_data} = core_request;
  assign window        = address[10:8];
  assign window_mapped = address[14:11] == 4'd0 && UNITS_PRESENT[window];

  // ACCESS
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RESPOND
  } state_t;

  state_t     state;
  logic [$clog2(ANSWER_LIMIT)-1:0] answer_timer;
  logic       selected_ready;
  logic [31:0] selected_data;

  always_comb begin
    selected_ready = aux_select && aux_ready;
    selected_data  = aux_select ? aux_read_data : '0;
    for (int unit = 0; unit < 8; unit++) begin
      if (unit_select[unit]) begin
        selected_ready = selected_ready || unit_ready[unit];
        selected_data  = selected_data | unit_read_data[unit*32 +: 32];
      end
    end
  end

  assign core_response_valid = state == RESPOND;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state          <= IDLE;
      answer_timer   <= '0;
      unit_select    <= '0;
      aux_select     <= 1'b0;
      bus_write      <= 1'b0;
      bus_address    <= '0;
      bus_write_data <= '0;
      core_status    <= STATUS_OK;
      core_read_data <= '0;
    end else begin
      case (state)
        IDLE: if (core_request_valid) begin
          bus_write      <= request_write_bit;
          bus_address    <= address[7:0];
          bus_write_data <= write_data;
          answer_timer   <= '0;
          core_read_data <= '0;
          if (address[15]) begin
            aux_select <= 1'b1;
            state      <= ACCESS;
          end else if (!window_mapped) begin
            core_status <= STATUS_UNMAPPED;
            state       <= RESPOND;
          end else if (unit_in_reset[window]) begin
            core_status <= STATUS_IN_RESET;
            state       <= RESPOND;
          end else begin
            unit_select[window] <= 1'b1;
            state               <= ACCESS;
          end
        end

        ACCESS: begin
          answer_timer <= answer_timer + 1'b1;
          if (selected_ready || answer_timer == '1) begin
            unit_select    <= '0;
            aux_select     <= 1'b0;
            core_status    <= selected_ready ? STATUS_OK : STATUS_NO_ANSWER;
            core_read_data <= selected_ready && !bus_write ? selected_data : '0;
            state          <= RESPOND;
          end
        end

        RESPOND: if (core_response_ready) begin
          core_status <= STATUS_OK;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The auxiliary port shares the write data and takes the low 15 address bits.
  assign aux_write      = bus_write;
  assign aux_write_data = bus_write_data;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n)
      aux_address <= '0;
    else if (state == IDLE && core_request_valid)
      aux_address <= address[14:0];
  end

endmodule
