// Clock wrappers as kit cells, for synthesis

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx4_ASAP7_75t_R gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule

module clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk_out
);

  wire select_func;

  INVx2_ASAP7_75t_L select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_L mux (
    .A1(clk_func),
    .A2(select_func),
    .B1(clk_test),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
