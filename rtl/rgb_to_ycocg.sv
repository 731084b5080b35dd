// RGB888 to YCoCg-R for one pixel
module rgb_to_ycocg (
  input  logic [23:0] rgb,
  output logic [7:0]  y,
  output logic [8:0]  co,
  output logic [8:0]  cg
);

  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;
  logic [8:0] base;

  assign red = rgb[7:0];
  assign green = rgb[15:8];
  assign blue = rgb[23:16];

  assign co = {1'b0, red} - {1'b0, blue};
  assign base = {1'b0, blue} + {co[8], co[8:1]};
  assign cg = {1'b0, green} - base;
  assign y = base[7:0] + cg[8:1];

endmodule
