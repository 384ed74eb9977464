// ============================================================================
// mutant_109_boxes.v : ports of the clock gate and SRAM macros
// ============================================================================

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule

module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                        input [127:0] wd_in, output [127:0] rd_out);
endmodule

module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                       input [63:0] wd_in, output [63:0] rd_out);
endmodule

module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input [6:0] raddr_in,
                           output [63:0] rdata_out, input wen_in, input [6:0] waddr_in,
                           input [63:0] wmask_in, input [63:0] wdata_in);
endmodule
