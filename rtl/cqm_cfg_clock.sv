module cqm_cfg_clock (
  input  logic core_clk,
  input  logic cfg_phase,
  input  logic scan_en,
  output logic cfg_clk
);

  ICGx3_ASAP7_75t_R u_icg (
    .CLK  (core_clk),
    .ENA  (cfg_phase),
    .SE   (scan_en),
    .GCLK (cfg_clk)
  );

endmodule
