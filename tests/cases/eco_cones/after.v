// ECO netlist of the cone check's case
module venosa_hdr(clk, a, b, d, o);
  input clk;
  input a;
  input b;
  input [15:0] d;
  output o;
  wire na;
  wire nb;
  wire n0;
  wire q0;
  wire n1;
  wire q1;
  wire n2;
  wire q2;
  wire n3;
  wire q3;
  wire pair0;
  wire pair1;
  wire pair2;
  wire pair3;
  wire pair4;
  wire pair5;
  wire pair6;
  wire pair7;
  wire quad0;
  wire quad1;
  wire quad2;
  wire quad3;
  wire half0;
  wire half1;
  wire wide;
  wire q4;
  INVx1_ASAP7_75t_L v0 (
    .Y(na),
    .A(a)
  );
  INVx1_ASAP7_75t_L v1 (
    .Y(nb),
    .A(b)
  );
  NOR2x1_ASAP7_75t_L v2 (
    .Y(n0),
    .A(na),
    .B(nb)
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
  AND2x2_ASAP7_75t_L u2 (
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
  XOR2x1_ASAP7_75t_L v3 (
    .Y(n3),
    .A(a),
    .B(q0)
  );
  DFFHQNx1_ASAP7_75t_L r3 (
    .QN(q3),
    .CLK(clk),
    .D(n3)
  );
  AND2x2_ASAP7_75t_L p0 (
    .Y(pair0),
    .A(d[0]),
    .B(d[1])
  );
  AND2x2_ASAP7_75t_L p1 (
    .Y(pair1),
    .A(d[2]),
    .B(d[3])
  );
  AND2x2_ASAP7_75t_L p2 (
    .Y(pair2),
    .A(d[4]),
    .B(d[5])
  );
  AND2x2_ASAP7_75t_L p3 (
    .Y(pair3),
    .A(d[6]),
    .B(d[7])
  );
  AND2x2_ASAP7_75t_L p4 (
    .Y(pair4),
    .A(d[8]),
    .B(d[9])
  );
  AND2x2_ASAP7_75t_L p5 (
    .Y(pair5),
    .A(d[10]),
    .B(d[11])
  );
  AND2x2_ASAP7_75t_L p6 (
    .Y(pair6),
    .A(d[12]),
    .B(d[13])
  );
  AND2x2_ASAP7_75t_L p7 (
    .Y(pair7),
    .A(d[14]),
    .B(d[15])
  );
  AND2x2_ASAP7_75t_L s0 (
    .Y(quad0),
    .A(pair0),
    .B(pair1)
  );
  AND2x2_ASAP7_75t_L s1 (
    .Y(quad1),
    .A(pair2),
    .B(pair3)
  );
  AND2x2_ASAP7_75t_L s2 (
    .Y(quad2),
    .A(pair4),
    .B(pair5)
  );
  AND2x2_ASAP7_75t_L s3 (
    .Y(quad3),
    .A(pair6),
    .B(pair7)
  );
  AND2x2_ASAP7_75t_L t0 (
    .Y(half0),
    .A(quad0),
    .B(quad1)
  );
  AND2x2_ASAP7_75t_L t1 (
    .Y(half1),
    .A(quad2),
    .B(quad3)
  );
  AND2x2_ASAP7_75t_L t2 (
    .Y(wide),
    .A(half0),
    .B(half1)
  );
  DFFHQNx1_ASAP7_75t_L r4 (
    .QN(q4),
    .CLK(clk),
    .D(wide)
  );
endmodule
