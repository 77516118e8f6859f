// Test-control root buffer
module hce_tbuf (
  input  logic a,
  output logic y
);

  BUFx4_ASAP7_75t_R u_buf (
    .A(a),
    .Y(y)
  );

endmodule
