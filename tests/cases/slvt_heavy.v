module slvt_heavy(a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  NAND2xp5_ASAP7_75t_SL u_nand (
    .A(a),
    .B(b),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_invert (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_R u_buffer (
    .A(n2),
    .Y(n3)
  );
  BUFx2_ASAP7_75t_L u_drive (
    .A(n3),
    .Y(y)
  );
endmodule
