// Register copy of a write block that synthesis keeps apart from its twins.
module block_copy (
  input  logic clock,
  input  logic block_in,
  (* keep *)
  output logic block_out
);

  // Yosys merges flip-flops with the same inputs even when their wires carry
  // keep, so the attribute is placed on the process, which it gives the cell.
  (* keep *)
  always_ff @(posedge clock)
    block_out <= block_in;

endmodule
