// Register copy of a fabric signal that synthesis keeps apart from its twins.
module register_copy (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  (* keep *)
  output logic data_out                 // kept so the copy's name survives synthesis
);

  // Yosys merges flip-flops with the same inputs even when their wires carry
  // keep, so the attribute is placed on the process, which it gives the cell.
  (* keep *)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      data_out <= 1'b0;
    else
      data_out <= data_in;
  end

endmodule
