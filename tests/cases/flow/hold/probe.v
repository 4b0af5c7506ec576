// Two flip-flops whose clocks reach them over different routes, to probe the router's hold analysis.
module hold_probe #(
    parameter STAGES          = 1,  // lookup tables on the delayed clock
    parameter FAR_FIRST_STAGE = 0,  // lock the first table at the right edge
    parameter LAUNCH_DELAYED  = 0,
    parameter CAPTURE_DELAYED = 1
) (
    input  clock,
    input  data_in,
    output data_out
);
  wire [STAGES:0] stage;
  wire delayed_clock;
  reg launch, capture;

  // DELAYED CLOCK
  assign stage[0] = clock;
  assign delayed_clock = stage[STAGES];

  genvar index;
  generate
    for (index = 0; index < STAGES; index = index + 1) begin : delay
      if (FAR_FIRST_STAGE && index == 0) begin : far
        (* keep, BEL = "X120/Y44/SLICEA.K0" *)
        LUT4 #(.INIT(16'hAAAA)) buffer (.A(stage[index]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(stage[index + 1]));
      end else begin : near
        (* keep *)
        LUT4 #(.INIT(16'hAAAA)) buffer (.A(stage[index]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(stage[index + 1]));
      end
    end
  endgenerate

  // LAUNCH AND CAPTURE
  generate
    if (LAUNCH_DELAYED) begin : late_launch
      always @(posedge delayed_clock) launch <= launch ^ data_in;
    end else begin : early_launch
      always @(posedge clock) launch <= launch ^ data_in;
    end

    if (CAPTURE_DELAYED) begin : late_capture
      always @(posedge delayed_clock) capture <= launch;
    end else begin : early_capture
      always @(posedge clock) capture <= launch;
    end
  endgenerate

  assign data_out = capture;
endmodule
