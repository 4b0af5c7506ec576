// Two-way select kept as a cell of its own, behavioral model of the generic
// cell. A chip flow places it as a fixed multiplexer cell that logic
// optimization does not restructure.
module kept_select (
  input  logic select,
  input  logic when_low,
  input  logic when_high,
  output logic selected
);

  assign selected = select ? when_high : when_low;

endmodule
