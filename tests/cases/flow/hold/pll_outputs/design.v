// Two flip-flops on two outputs of one PLL, which nextpnr treats as unrelated clocks.
module hold_probe (
    input  clock,
    input  data_in,
    output data_out
);
  wire launch_clock, capture_clock, lock;
  reg launch, capture;

  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100" *)
  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(1),
      .CLKOP_DIV(6),
      .CLKOS_DIV(6),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOS_ENABLE("ENABLED"),
      .FEEDBK_PATH("CLKOP")
  ) pll (
      .CLKI(clock), .CLKFB(launch_clock), .CLKOP(launch_clock), .CLKOS(capture_clock), .LOCK(lock),
      .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  always @(posedge launch_clock) launch <= launch ^ data_in;
  always @(posedge capture_clock) capture <= launch;
  assign data_out = capture;
endmodule
