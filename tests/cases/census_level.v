/* census case: the synthesized netlist of a small level */
module census_level(clk, scan_in, scan_out, d_in, q_out);
  input clk;
  input scan_in;
  output scan_out;
  input d_in;
  output q_out;
  wire _03_;
  wire _04_;
  wire _05_;
  INVx1_ASAP7_75t_R _01_ (
    .A(_03_),
    .Y(_04_)
  );
  BUFx2_ASAP7_75t_R _02_ (
    .A(_04_),
    .Y(_05_)
  );
  TIELOx1_ASAP7_75t_R _06_ (
    .L(q_out)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.q$_DFF_P_  (
    .CLK(clk),
    .D(d_in),
    .QN(_03_)
  );
  DFFHQNx1_ASAP7_75t_R \u_b.q$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .QN(scan_out)
  );
  fakeram_16x8 \u_bank.u_ram  (
    .clk(clk),
    .addr_in(_05_)
  );
endmodule
