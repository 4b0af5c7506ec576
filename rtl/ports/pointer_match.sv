// Compare of a bridge's write pointer with one read candidate, kept for synthesis.
(* keep_hierarchy *)
module pointer_match (
  input  logic [9:0] write_pointer,
  input  logic [9:0] read_pointer,
  output logic       same,                // empty
  output logic       wrapped              // one buffer ahead, full
);

  logic low_same;

  assign low_same = write_pointer[8:0] == read_pointer[8:0];
  assign same     = low_same && write_pointer[9] == read_pointer[9];
  assign wrapped  = low_same && write_pointer[9] != read_pointer[9];

endmodule
