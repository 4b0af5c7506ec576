// Four flip-flops near the four sides of the device, all on one global clock.
module hold_probe (
    input            clock,
    input      [3:0] data_in,
    output reg [3:0] data_out
);
  wire global_clock;

  DCCA buffer (.CLKI(clock), .CE(1'b1), .CLKO(global_clock));

  always @(posedge global_clock) data_out <= data_out ^ data_in;
endmodule
