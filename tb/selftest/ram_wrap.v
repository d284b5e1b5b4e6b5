module ram_wrap (input wr_clk, input wr_en, input [8:0] wr_addr, input [95:0] wr_data, input rd_clk, input rd_en, input [8:0] rd_addr, output [95:0] rd_data);
    ram_sdp #(.WIDTH(96), .ADDR_BITS(9)) ram (.wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data));
endmodule
module ram_wrap9 (input wr_clk, input wr_en, input [10:0] wr_addr, input [8:0] wr_data, input rd_clk, input rd_en, input [10:0] rd_addr, output [8:0] rd_data);
    ram_sdp #(.WIDTH(9), .ADDR_BITS(11)) ram (.wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data));
endmodule
