// Limit of a signed value to a narrower signed range.
module saturate #(
  parameter int IN_BITS = 12,
  parameter int OUT_BITS = 8
) (
  input  logic [IN_BITS-1:0]  value,
  output logic [OUT_BITS-1:0] limited
);

  logic sign;
  logic fits;

  assign sign = value[IN_BITS-1];
  assign fits = value[IN_BITS-1:OUT_BITS-1] == {(IN_BITS - OUT_BITS + 1){sign}};
  assign limited = fits ? value[OUT_BITS-1:0] : {sign, {(OUT_BITS - 1){~sign}}};

endmodule
