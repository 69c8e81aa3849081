/* two flops, an inverter and a tied scan output */
module small(clk, scan_en, scan_in, d, q, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  output scan_out;
  wire n1;
  wire n2;
  wire tie;
  DFFHQNx1_ASAP7_75t_R \first_reg$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(n1)
  );
  INVx1_ASAP7_75t_R _1_ (
    .A(n1),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \second_reg$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(q)
  );
  TIELOx1_ASAP7_75t_R _2_ (
    .L(tie)
  );
  BUFx2_ASAP7_75t_R _3_ (
    .Y(scan_out),
    .A(tie)
  );
endmodule
