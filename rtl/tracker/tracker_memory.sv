// Tracker memory built from single-port SRAM cells, read and written in alternate core cycles. A memory
// of one cell depth uses 512 x 36 cells; a deeper one uses 1,024 x 18 cells, which hold the same bits
// with half the data and address connections per cell and half the banks in the output select.
module tracker_memory #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter bit ADDRESS_REGISTER = 1'b0,          // one more cycle of read latency
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    core_clock,
  input  logic                    phase,          // high in the core cycle that ends a tracker cycle
  input  logic                    divided_clock,
  input  logic                    divided_enable,
  input  logic                    write_block,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data,      // two tracker cycles after the address, three with
                                                  // the address register

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data
);

  localparam int CELL_WIDTH  = DEPTH > 512 ? 18 : 36;
  localparam int CELL_DEPTH  = DEPTH > 512 ? 1024 : 512;
  localparam int OFFSET_BITS = $clog2(CELL_DEPTH);
  localparam int COLUMNS     = (WIDTH + CELL_WIDTH - 1) / CELL_WIDTH;
  localparam int BANKS       = (DEPTH + CELL_DEPTH - 1) / CELL_DEPTH;
  localparam int BANK_BITS   = BANKS > 1 ? $clog2(BANKS) : 1;
  localparam int GROUPS      = (BANKS + 7) / 8;
  localparam int PADDED      = COLUMNS * CELL_WIDTH;

  logic [BANK_BITS-1:0]   read_bank, write_bank;
  logic [OFFSET_BITS-1:0] read_offset, write_offset;
  logic [PADDED-1:0]      padded_write;
  logic [BANKS-1:0]       read_hit, bank_hit;
  logic [OFFSET_BITS-1:0] cell_offset;

  if (BANKS > 1) begin : banked
    assign read_bank  = BANK_BITS'(read_address >> OFFSET_BITS);
    assign write_bank = BANK_BITS'(write_address >> OFFSET_BITS);
  end else begin : single
    assign read_bank  = '0;
    assign write_bank = '0;
  end

  assign read_offset  = OFFSET_BITS'(read_address);
  assign write_offset = OFFSET_BITS'(write_address);
  assign padded_write = PADDED'(write_data);

  always_comb
    for (int b = 0; b < BANKS; b++)
      read_hit[b] = read_enable && read_bank == BANK_BITS'(b);

  // The registered address gives every bank a select register of its own,
  // which drives only that bank's data bits.
  if (ADDRESS_REGISTER) begin : registered
    always_ff @(posedge divided_clock)
      if (divided_enable) begin
        bank_hit    <= read_hit;
        cell_offset <= read_offset;
      end
  end else begin : direct
    assign bank_hit    = read_hit;
    assign cell_offset = read_offset;
  end

  // CELLS
  // Every cell reads in the first core cycle of a tracker cycle and writes
  // in the second, so a read never meets a write and the read data is held
  // until the tracker cycle ends.
  logic [PADDED-1:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic read_here, write_here;

    assign read_here  = !phase && bank_hit[b];
    assign write_here = phase && write_enable && write_bank == BANK_BITS'(b);

    for (genvar c = 0; c < COLUMNS; c++) begin : column
      sram_1p #(.WIDTH(CELL_WIDTH), .DEPTH(CELL_DEPTH)) memory_cell (
        .clock      (core_clock),
        .enable     ((read_here || write_here) && !write_block),
        .write      (phase),
        .address    (phase ? write_offset : cell_offset),
        .write_data (padded_write[c*CELL_WIDTH +: CELL_WIDTH]),
        .read_data  (bank_data[b][c*CELL_WIDTH +: CELL_WIDTH])
      );
    end
  end

  // OUTPUT SELECT
  // Groups of eight banks are selected in the read's own tracker cycle and
  // the group in the next one. Without a read both give zero.
  logic [PADDED-1:0] group_data [GROUPS];
  logic [GROUPS-1:0] group_hit;

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [PADDED-1:0] selected;
        selected = '0;
        for (int b = 0; b < 8; b++)
          if (g * 8 + b < BANKS && bank_hit[(g * 8 + b) % BANKS])
            selected = selected | bank_data[(g * 8 + b) % BANKS];
        group_data[g] <= selected;
        group_hit[g]  <= 1'b0;
        for (int b = 0; b < 8; b++)
          if (g * 8 + b < BANKS && bank_hit[(g * 8 + b) % BANKS])
            group_hit[g] <= 1'b1;
      end
    end

  always_ff @(posedge divided_clock)
    if (divided_enable) begin
      logic [PADDED-1:0] selected;
      selected = '0;
      for (int g = 0; g < GROUPS; g++)
        if (group_hit[g])
          selected = selected | group_data[g];
      read_data <= WIDTH'(selected);
    end

endmodule
