// Storage cells of the transmit bridge, left as blackboxes in its equivalence proof.
// Each instance is cut out of both forms, so its inputs are compared and its
// outputs are one shared free input of the two forms.

(* blackbox *)
module sram_1r1w #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clock,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    collision
);
endmodule

(* blackbox *)
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter bit SHARED_EXCHANGE = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic [2:0]       write_exchange,
  input  logic             write_block,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic [2:0]       read_exchange,
  input  logic             read_block,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);
endmodule
