// Two-way select kept as a cell of its own for the device. The full
// synthesis reads this module apart from the design and keeps its hierarchy
// through logic mapping, so it becomes one LUT and the logic ahead of it
// cannot be merged behind the select (Makefile, SYNTHESIS).
(* keep_hierarchy *)
module kept_select (
  input  logic select,
  input  logic when_low,
  input  logic when_high,
  output logic selected
);

  assign selected = select ? when_high : when_low;

endmodule
