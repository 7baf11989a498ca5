module recursion_max4 #(
  parameter int WIDTH = 13
) (
  input  logic signed [WIDTH-1:0] value0,
  input  logic signed [WIDTH-1:0] value1,
  input  logic signed [WIDTH-1:0] value2,
  input  logic signed [WIDTH-1:0] value3,
  output logic signed [WIDTH-1:0] maximum
);

  logic signed [WIDTH-1:0] low_pair;
  logic signed [WIDTH-1:0] high_pair;

  assign low_pair  = (value1 > value0) ? value1 : value0;
  assign high_pair = (value3 > value2) ? value3 : value2;
  assign maximum   = (high_pair > low_pair) ? high_pair : low_pair;

endmodule
