// Second AHB-Lite slave

`timescale 1ns/1ps

module cie_tb_ahb_memory (
  input  logic        hclk,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp
);
  logic [31:0] words[16];
  bit          pending;
  bit          pending_write;
  logic [3:0]  pending_index;
  int          waits_left;
  int          next_waits;
  longint      transfers;

  initial begin
    for (int k = 0; k < 16; k++) words[k] = 32'h5A00_0000 | k;
    pending = 0;
    pending_write = 0;
    pending_index = 0;
    waits_left = 0;
    next_waits = 0;
    transfers = 0;
    hreadyout = 1;
    hrdata = 0;
    hresp = 0;
  end

  // Wait states of the next transfer, set by the test
  function void set_waits(int n);
    next_waits = n;
  endfunction

  always @(posedge hclk) begin
    if (pending && waits_left == 0) begin
      if (pending_write) words[pending_index] <= hwdata;
      pending <= 0;
      transfers <= transfers + 1;
    end else if (pending) begin
      waits_left <= waits_left - 1;
    end

    // Capture an address phase
    if (hready && hsel && htrans[1]) begin
      pending <= 1;
      pending_write <= hwrite;
      pending_index <= haddr[5:2];
      waits_left <= next_waits;
      if (!hwrite && next_waits == 0) hrdata <= words[haddr[5:2]];
    end
  end

  // Drive ready and read data for the data phase
  always @(posedge hclk) begin
    if (hready && hsel && htrans[1]) begin
      hreadyout <= (next_waits == 0);
    end else if (pending && waits_left > 1) begin
      hreadyout <= 0;
    end else if (pending && waits_left == 1) begin
      hreadyout <= 1;
      if (!pending_write) hrdata <= words[pending_index];
    end else if (!pending || waits_left == 0) begin
      hreadyout <= 1;
    end
  end

endmodule
