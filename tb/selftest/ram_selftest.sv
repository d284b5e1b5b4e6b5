module ram_selftest;
    reg wr_clk = 0, rd_clk = 0;
    always #5 wr_clk = ~wr_clk;
    always #3.7 rd_clk = ~rd_clk;
    reg wr_en = 0, rd_en = 0;
    reg [8:0] wr_addr = 0, rd_addr = 0;
    reg [95:0] wr_data = 0;
    reg [10:0] wa9 = 0, ra9 = 0;
    reg [8:0] wd9 = 0;
    wire [95:0] ref_data, net_data;
    wire [8:0] ref9, net9;
    ram_wrap ref_ram (wr_clk, wr_en, wr_addr, wr_data, rd_clk, rd_en, rd_addr, ref_data);
    ram_net net_ram (.wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(net_data));
    ram_wrap9 ref_ram9 (wr_clk, wr_en, wa9, wd9, rd_clk, rd_en, ra9, ref9);
    ram_net9 net_ram9 (.wr_clk(wr_clk), .wr_en(wr_en), .wr_addr(wa9), .wr_data(wd9), .rd_clk(rd_clk), .rd_en(rd_en), .rd_addr(ra9), .rd_data(net9));
    integer errors = 0, checks = 0;
    reg primed = 0;
    always @(negedge wr_clk) begin wr_en <= $urandom % 2; wr_addr <= $urandom % 16; wr_data <= {$urandom, $urandom, $urandom}; wa9 <= $urandom % 16; wd9 <= $urandom; end
    always @(negedge rd_clk) begin rd_en <= $urandom % 2; rd_addr <= $urandom % 16; ra9 <= $urandom % 16; end
    always @(posedge rd_clk) #1 if (primed) begin checks++; if (ref_data !== net_data || ref9 !== net9) begin errors++; if (errors < 5) $display("mismatch %t: %h %h / %h %h", $time, ref_data, net_data, ref9, net9); end end
    initial begin #2000 primed = 1; #100000; $display("ram selftest: %0d checks, %0d errors", checks, errors); $finish; end
endmodule
