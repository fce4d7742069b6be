// Flow table of both lanes
module cie_slice_table (
  input  wire        clk,

  // zero fill after reset
  input  wire        clearing,
  input  wire [7:0]  clear_set,

  // buffer write in an update slot, into both replicas
  input  wire        write,
  input  wire [7:0]  write_set,
  input  wire        write_way,
  input  wire [58:0] write_entry,

  // lookups
  input  wire [1:0]  lookup,
  input  wire [7:0]  lookup_set0,
  input  wire [7:0]  lookup_set1,
  output wire [58:0] word_lane0_way0,
  output wire [58:0] word_lane0_way1,
  output wire [58:0] word_lane1_way0,
  output wire [58:0] word_lane1_way1
);

  wire [1:0]  way_write;
  wire        store;
  wire [7:0]  store_set;
  wire [63:0] store_word;
  wire [63:0] rdata_lane0_way0;
  wire [63:0] rdata_lane0_way1;
  wire [63:0] rdata_lane1_way0;
  wire [63:0] rdata_lane1_way1;

  assign way_write[0] = clearing | (write & ~write_way);
  assign way_write[1] = clearing | (write & write_way);
  assign store = clearing | write;
  assign store_set = clearing ? clear_set : write_set;
  assign store_word = clearing ? 64'd0 : {write_entry, 5'd0};

  cie_sram_256x64 lane0_way0 (
    .clk   (clk),
    .ce    (way_write[0] | lookup[0]),
    .we    (way_write[0]),
    .addr  (store ? store_set : lookup_set0),
    .wdata (store_word),
    .rdata (rdata_lane0_way0)
  );

  cie_sram_256x64 lane0_way1 (
    .clk   (clk),
    .ce    (way_write[1] | lookup[0]),
    .we    (way_write[1]),
    .addr  (store ? store_set : lookup_set0),
    .wdata (store_word),
    .rdata (rdata_lane0_way1)
  );

  cie_sram_256x64 lane1_way0 (
    .clk   (clk),
    .ce    (way_write[0] | lookup[1]),
    .we    (way_write[0]),
    .addr  (store ? store_set : lookup_set1),
    .wdata (store_word),
    .rdata (rdata_lane1_way0)
  );

  cie_sram_256x64 lane1_way1 (
    .clk   (clk),
    .ce    (way_write[1] | lookup[1]),
    .we    (way_write[1]),
    .addr  (store ? store_set : lookup_set1),
    .wdata (store_word),
    .rdata (rdata_lane1_way1)
  );

  assign word_lane0_way0 = rdata_lane0_way0[63:5];
  assign word_lane0_way1 = rdata_lane0_way1[63:5];
  assign word_lane1_way0 = rdata_lane1_way0[63:5];
  assign word_lane1_way1 = rdata_lane1_way1[63:5];

endmodule
