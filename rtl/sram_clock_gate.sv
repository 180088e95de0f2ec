// Clock gate for one SRAM clock pin
// The ASAP7 ICG at four times the unit drive and the lowest threshold, sized for the macro's 25 fF
// clock pin so that it drives the pin directly, with no buffer after it. Driving 25 fF from a 40 ps
// input slew, the kit's Liberty gives it 26.7 ps at the fast corner and 47.9 ps at the slow one,
// against 26.2 and 43.9 ps for the BUFx12 that stood at each SRAM clock pin in the released
// partition. clock_gate keeps the unit-drive ICG for the registers' gates.
module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx4_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
