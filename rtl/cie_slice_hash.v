// Flow hash
module cie_slice_hash (
  input  wire [103:0] tuple,
  output wire [7:0]   set,
  output wire [39:0]  sig
);

  wire [47:0] part_a;
  wire [47:0] rotated_b;
  wire [47:0] rotated_c;
  wire [47:0] hash;

  assign part_a = tuple[47:0];

  // Rotate the upper word left by 19 and the protocol left by 11
  assign rotated_b = {tuple[76:48], tuple[95:77]};
  assign rotated_c = {29'd0, tuple[103:96], 11'd0};

  assign hash = part_a ^ rotated_b ^ rotated_c;
  assign set = hash[7:0];
  assign sig = hash[47:8];

endmodule
