// Body of a subsystem stand-in with only the host bridge, behind the subsystem's own port list.
  // OTHER PORTS
  assign tx_data_bits            = '0;
  assign tx_clock_bits           = '0;
  assign tx_frame_bits           = '0;
  assign tx_gearbox_reset        = 1'b1;
  assign obs_delay_load          = 1'b0;
  assign obs_delay_move          = '0;
  assign obs_delay_direction     = 1'b0;
  assign amplifier_enable        = '0;
  assign transmit_receive_switch = 1'b0;
  assign observation_path_select = '0;
  assign sensor_scl_low          = 1'b0;
  assign sensor_sda_low          = 1'b0;
  assign sdram_cke               = 1'b0;
  assign sdram_command           = '1;
  assign sdram_bank              = '0;
  assign sdram_address           = '0;
  assign sdram_mask              = '1;
  assign sdram_dq_out            = '0;
  assign sdram_dq_drive          = 1'b0;
  assign source_read             = 1'b0;
  assign source_index            = '0;
  assign aux_select              = 1'b0;
  assign aux_write               = 1'b0;
  assign aux_address             = '0;
  assign aux_write_data          = '0;

  // HOST BRIDGE
  // A register file in the host clock answers every access one cycle after
  // its request, so the whole bridge stays in the netlist.
  logic        host_reset_n;
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        response_valid;
  logic [31:0] response_read_data;
  logic [31:0] words [4];
  logic        reset_request;
  logic        core_request;

  synchronizer host_reset_sync (
    .clock    (host_clock),
    .reset_n  (external_reset_n),
    .data_in  (1'b1),
    .data_out (host_reset_n)
  );

  always_ff @(posedge host_clock) begin
    response_valid <= request_valid && !response_valid;
    if (request_valid && request_write)
      words[request_address[1:0]] <= request_write_data;
    response_read_data <= words[request_address[1:0]];
  end

  /* verilator lint_off PINCONNECTEMPTY */
  host_bridge bridge (
    .clock              (host_clock),
    .reset_n            (host_reset_n),
    .host_data_in       (host_data_in),
    .host_data_out      (host_data_out),
    .host_data_drive    (host_data_drive),
    .host_rxf_n         (host_rxf_n),
    .host_txe_n         (host_txe_n),
    .host_rd_n          (host_rd_n),
    .host_wr_n          (host_wr_n),
    .host_oe_n          (host_oe_n),
    .target_ready       (1'b1),
    .target_reset_n     (1'b1),
    .request_valid      (request_valid),
    .request_ready      (1'b1),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_status    (3'd0),
    .response_read_data (response_read_data),
    .readback_valid     (1'b1),
    .readback_ready     (),
    .readback_data      (words[0]),
    .host_reset_request (reset_request),
    .core_reset_request (core_request)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
