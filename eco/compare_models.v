// Cell models for the register comparison

// Clock gate as a plain AND, since only its output's name and inputs are compared
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

// Macros as registers of their inputs, the same in both designs
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output reg [63:0] rd_out);
  always @(posedge clk) rd_out <= wd_in ^ {56'd0, addr_in} ^ {62'd0, ce_in, we_in};
endmodule

module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output reg [127:0] rd_out);
  always @(posedge clk) rd_out <= wd_in ^ {120'd0, addr_in} ^ {126'd0, ce_in, we_in};
endmodule

module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output reg [31:0] rd_out);
  always @(posedge clk) rd_out <= wd_in ^ {24'd0, addr_in} ^ {30'd0, ce_in, we_in};
endmodule
