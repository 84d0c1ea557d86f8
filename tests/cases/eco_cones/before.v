// Release netlist of the cone check's case
module venosa_hdr(clk, a, b, d, o);
  input clk;
  input a;
  input b;
  input [15:0] d;
  output o;
  wire n0;
  wire q0;
  wire n1;
  wire q1;
  wire n2;
  wire q2;
  wire wide0;
  wire wide1;
  wire wide2;
  wire wide3;
  wire wide;
  wire q4;
  AND2x2_ASAP7_75t_L u0 (
    .Y(n0),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_L r0 (
    .QN(q0),
    .CLK(clk),
    .D(n0)
  );
  INVx1_ASAP7_75t_L u1 (
    .Y(n1),
    .A(q0)
  );
  DFFHQNx1_ASAP7_75t_L r1 (
    .QN(q1),
    .CLK(clk),
    .D(n1)
  );
  OR2x2_ASAP7_75t_L u2 (
    .Y(n2),
    .A(q1),
    .B(a)
  );
  DFFHQNx1_ASAP7_75t_L r2 (
    .QN(q2),
    .CLK(clk),
    .D(n2)
  );
  BUFx2_ASAP7_75t_L u3 (
    .Y(o),
    .A(q2)
  );
  AND4x1_ASAP7_75t_L w0 (
    .Y(wide0),
    .A(d[0]),
    .B(d[1]),
    .C(d[2]),
    .D(d[3])
  );
  AND4x1_ASAP7_75t_L w1 (
    .Y(wide1),
    .A(d[4]),
    .B(d[5]),
    .C(d[6]),
    .D(d[7])
  );
  AND4x1_ASAP7_75t_L w2 (
    .Y(wide2),
    .A(d[8]),
    .B(d[9]),
    .C(d[10]),
    .D(d[11])
  );
  AND4x1_ASAP7_75t_L w3 (
    .Y(wide3),
    .A(d[12]),
    .B(d[13]),
    .C(d[14]),
    .D(d[15])
  );
  AND4x1_ASAP7_75t_L w4 (
    .Y(wide),
    .A(wide0),
    .B(wide1),
    .C(wide2),
    .D(wide3)
  );
  DFFHQNx1_ASAP7_75t_L r4 (
    .QN(q4),
    .CLK(clk),
    .D(wide)
  );
endmodule
