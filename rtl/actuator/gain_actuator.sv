// Four-tap gain-table predistorter for one transmit path.
module gain_actuator
  import dpd_pkg::*;
(
  input  logic                    core_clock,
  input  logic                    core_reset_n,
  input  logic                    write_block,        // core write block

  input  logic                    slot_boundary,
  input  logic                    path_enable,        // this path's bit of slot_path_enable
  input  logic                    symbol_valid,
  input  logic                    symbol_first,
  input  sample_t                 input_sample,

  input  logic [TAPS-1:0]         table_write,
  input  logic [TAPS*8-1:0]       table_index,
  input  logic [TAPS*36-1:0]      table_entry,
  input  logic                    tables_ready,

  output sample_t                 actuator_sample,
  output logic                    actuator_valid,
  output logic                    actuator_first,
  output logic                    late_expansion,
  output logic [TAPS-1:0]         table_collision
);

  // HALF SELECTION
  // The shadow half changes at the boundary, but samples of the new symbol
  // only read the new half from its first sample on. The expander starts
  // writing 16 cycles after the boundary, when the old symbol has left the
  // table read stage.
  logic read_half;
  logic write_half;
  logic swap_pending;
  logic symbol_enabled;
  logic slot_enabled;

  logic       stage1_valid, stage1_first;
  sample_t    stage1_sample;
  logic       stage2_valid, stage2_first;
  sample_t    stage2_sample;
  logic [31:0] stage2_square_i, stage2_square_q;
  logic       stage3_valid, stage3_first;
  sample_t    stage3_sample;
  logic [7:0] stage3_index;

  logic start_swap;
  assign start_swap = stage3_valid && stage3_first && swap_pending;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_half      <= 1'b0;
      write_half     <= 1'b1;
      swap_pending   <= 1'b0;
      slot_enabled   <= 1'b0;
      symbol_enabled <= 1'b0;
      late_expansion <= 1'b0;
    end else begin
      late_expansion <= stage3_valid && stage3_first && !swap_pending;

      if (slot_boundary) begin
        slot_enabled <= path_enable;
        // A slot without a symbol still completes the swap it was given.
        if (swap_pending)
          read_half <= !read_half;
        if (tables_ready)
          write_half <= !write_half;
        swap_pending <= tables_ready;
      end else if (start_swap) begin
        read_half    <= !read_half;
        swap_pending <= 1'b0;
      end

      if (stage3_valid && stage3_first)
        symbol_enabled <= slot_enabled;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage1_valid  <= 1'b0;
      stage1_first  <= 1'b0;
      stage1_sample <= '0;
    end else begin
      stage1_valid  <= symbol_valid;
      stage1_first  <= symbol_valid && symbol_first;
      stage1_sample <= input_sample;
    end
  end

  // SQUARED MAGNITUDE
  logic signed [15:0] stage1_i, stage1_q;
  assign stage1_i = stage1_sample[31:16];
  assign stage1_q = stage1_sample[15:0];

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage2_valid    <= 1'b0;
      stage2_first    <= 1'b0;
      stage2_sample   <= '0;
      stage2_square_i <= '0;
      stage2_square_q <= '0;
    end else begin
      stage2_valid    <= stage1_valid;
      stage2_first    <= stage1_first;
      stage2_sample   <= stage1_sample;
      stage2_square_i <= square16(stage1_i);
      stage2_square_q <= square16(stage1_q);
    end
  end

  // TABLE INDEX
  logic [9:0] stage2_magnitude_top;
  assign stage2_magnitude_top = 10'(({1'b0, stage2_square_i} + {1'b0, stage2_square_q}) >> 23);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage3_valid  <= 1'b0;
      stage3_first  <= 1'b0;
      stage3_sample <= '0;
      stage3_index  <= '0;
    end else begin
      stage3_valid  <= stage2_valid;
      stage3_first  <= stage2_first;
      stage3_sample <= stage2_sample;
      stage3_index  <= (stage2_magnitude_top[9:8] != 2'b00) ? 8'hff : stage2_magnitude_top[7:0];
    end
  end

  // TAP DELAY LINE
  // Taps 1 to 3 are cleared at the first sample, because the amplifier sees
  // the gap before the burst and not the previous symbol's tail.
  sample_t [TAPS-1:0] tap_sample;
  logic [TAPS-1:0][7:0] tap_index;
  logic stage4_valid, stage4_first, stage4_enabled, stage4_half;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tap_sample     <= '0;
      tap_index      <= '0;
      stage4_valid   <= 1'b0;
      stage4_first   <= 1'b0;
      stage4_enabled <= 1'b0;
      stage4_half    <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_first <= stage3_first;
      if (stage3_valid) begin
        stage4_half    <= start_swap ? !read_half : read_half;
        stage4_enabled <= stage3_first ? slot_enabled : symbol_enabled;
        tap_sample[0]  <= stage3_sample;
        tap_index[0]   <= stage3_index;
        for (int k = 1; k < TAPS; k++) begin
          tap_sample[k] <= stage3_first ? '0 : tap_sample[k-1];
          tap_index[k]  <= stage3_first ? '0 : tap_index[k-1];
        end
      end
    end
  end

  // TABLE WRITE REGISTER
  logic [TAPS-1:0]      write_valid;
  logic [TAPS*8-1:0]    write_index;
  logic [TAPS*36-1:0]   write_entry;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_valid <= '0;
      write_index <= '0;
      write_entry <= '0;
    end else begin
      write_valid <= table_write;
      write_index <= table_index;
      write_entry <= table_entry;
    end
  end

  // GAIN TABLES
  logic [TAPS-1:0][35:0] table_data;

  for (genvar k = 0; k < TAPS; k++) begin : gen_table
    sram_1r1w #(.WIDTH(36), .DEPTH(2 * TABLE_ENTRIES)) table_ram (
      .clock         (core_clock),
      .read_enable   (stage4_valid && !write_block),
      .read_address  ({stage4_half, tap_index[k]}),
      .read_data     (table_data[k]),
      .write_enable  (write_valid[k] && !write_block),
      .write_address ({write_half, write_index[k*8 +: 8]}),
      .write_data    (write_entry[k*36 +: 36]),
      .collision     (table_collision[k])
    );
  end

  // COMPLEX PRODUCTS
  sample_t [TAPS-1:0] stage5_sample;
  logic stage5_valid, stage5_first, stage5_enabled;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage5_sample  <= '0;
      stage5_valid   <= 1'b0;
      stage5_first   <= 1'b0;
      stage5_enabled <= 1'b0;
    end else begin
      stage5_sample  <= tap_sample;
      stage5_valid   <= stage4_valid;
      stage5_first   <= stage4_first;
      stage5_enabled <= stage4_enabled;
    end
  end

  logic [TAPS-1:0][15:0] tap_i, tap_q;
  logic [TAPS-1:0][17:0] entry_i, entry_q;

  for (genvar k = 0; k < TAPS; k++) begin : gen_parts
    assign tap_i[k]   = stage5_sample[k][31:16];
    assign tap_q[k]   = stage5_sample[k][15:0];
    assign entry_i[k] = table_data[k][35:18];
    assign entry_q[k] = table_data[k][17:0];
  end

  logic signed [TAPS-1:0][33:0] product_ii, product_qq, product_iq, product_qi;
  logic stage6_valid, stage6_first, stage6_enabled;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      product_ii     <= '0;
      product_qq     <= '0;
      product_iq     <= '0;
      product_qi     <= '0;
      stage6_valid   <= 1'b0;
      stage6_first   <= 1'b0;
      stage6_enabled <= 1'b0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product_ii[k] <= multiply_16x18(tap_i[k], entry_i[k]);
        product_qq[k] <= multiply_16x18(tap_q[k], entry_q[k]);
        product_iq[k] <= multiply_16x18(tap_i[k], entry_q[k]);
        product_qi[k] <= multiply_16x18(tap_q[k], entry_i[k]);
      end
      stage6_valid   <= stage5_valid;
      stage6_first   <= stage5_first;
      stage6_enabled <= stage5_enabled;
    end
  end

  // TAP SUMS
  logic signed [TAPS-1:0][34:0] tap_real, tap_imaginary;
  logic stage7_valid, stage7_first, stage7_enabled;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tap_real       <= '0;
      tap_imaginary  <= '0;
      stage7_valid   <= 1'b0;
      stage7_first   <= 1'b0;
      stage7_enabled <= 1'b0;
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        tap_real[k]      <= 35'($signed(product_ii[k])) - 35'($signed(product_qq[k]));
        tap_imaginary[k] <= 35'($signed(product_iq[k])) + 35'($signed(product_qi[k]));
      end
      stage7_valid   <= stage6_valid;
      stage7_first   <= stage6_first;
      stage7_enabled <= stage6_enabled;
    end
  end

  // OUTPUT ROUNDING
  logic signed [36:0] sum_real, sum_imaginary;

  always_comb begin
    sum_real      = 37'sd32768;
    sum_imaginary = 37'sd32768;
    for (int k = 0; k < TAPS; k++) begin
      sum_real      = sum_real + 37'($signed(tap_real[k]));
      sum_imaginary = sum_imaginary + 37'($signed(tap_imaginary[k]));
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      actuator_sample <= '0;
      actuator_valid  <= 1'b0;
      actuator_first  <= 1'b0;
    end else begin
      actuator_sample <= {saturate16(sum_real[36:16]), saturate16(sum_imaginary[36:16])};
      actuator_valid  <= stage7_valid && stage7_enabled;
      actuator_first  <= stage7_valid && stage7_enabled && stage7_first;
    end
  end

  function automatic logic [31:0] square16(input logic signed [15:0] part);
    logic signed [31:0] product;
    product  = part * part;
    square16 = product;
  endfunction

  function automatic logic signed [33:0] multiply_16x18(input logic signed [15:0] sample,
                                                        input logic signed [17:0] entry);
    multiply_16x18 = sample * entry;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767)
      saturate16 = 16'h7fff;
    else if (value < -21'sd32768)
      saturate16 = 16'h8000;
    else
      saturate16 = value[15:0];
  endfunction

endmodule
