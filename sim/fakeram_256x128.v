// SRAM 256x128 simulation model

// A write replaces the addressed word, because the kit's model ORs new data into the old word and the design assumes a macro that overwrites it.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // Read the old word in every enabled cycle, as the kit's model does
  always @(posedge clk) begin
    if (ce_in) begin
      // Corrupt every word on an unknown enable or address, as the kit's model does
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
