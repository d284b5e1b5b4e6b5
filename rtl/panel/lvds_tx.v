module lvds_tx (
    input  wire         link_eclk,
    input  wire         pnl_clk,
    input  wire         link_rst,
    input  wire [111:0] data_words,
    input  wire         clock_enable,
    input  wire         delay_load_n,
    input  wire         data_delay_move,
    input  wire         clock_delay_move,
    output wire [15:0]  lvds_data,
    output wire [3:0]   lvds_clk
);

    // ODDR71B is taken to send D0 first, which the receiver model must match.
    // A link word {b6..b0} leaves in the slot order b1 b0 b6 b5 b4 b3 b2, and
    // the clock pair sends 1100011.
    function [6:0] slot_order(input [6:0] word);
        slot_order = {word[2], word[3], word[4], word[5], word[6], word[0], word[1]};
    endfunction

    localparam [6:0] CLOCK_SLOTS = 7'b1100011;

    genvar pair;

    // Every pair passes an output delay cell, so the cells' fixed insertion
    // delay cancels and only the difference of the data and clock taps trims
    // the skew. The link start sequence loads the taps from 0 while the
    // serializers are held in reset.

    // data pairs, true lvds on a pads
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : data_pair
            wire [6:0] slots = slot_order(data_words[7*pair +: 7]);
            wire serial;
            wire unused_flag;

            ODDR71B serializer (
                .D0(slots[0]), .D1(slots[1]), .D2(slots[2]), .D3(slots[3]),
                .D4(slots[4]), .D5(slots[5]), .D6(slots[6]),
                .SCLK(pnl_clk),
                .ECLK(link_eclk),
                .RST(link_rst),
                .Q(serial)
            );

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) skew_trim (
                .A(serial),
                .LOADN(delay_load_n),
                .MOVE(data_delay_move),
                .DIRECTION(1'b0),
                .Z(lvds_data[pair]),
                .CFLAG(unused_flag)
            );
        end
    endgenerate

    // clock pairs, emulated lvds on c pads
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : clock_pair
            wire [6:0] slots = clock_enable ? CLOCK_SLOTS : 7'b0000000;
            wire serial;
            wire unused_flag;

            ODDR71B serializer (
                .D0(slots[0]), .D1(slots[1]), .D2(slots[2]), .D3(slots[3]),
                .D4(slots[4]), .D5(slots[5]), .D6(slots[6]),
                .SCLK(pnl_clk),
                .ECLK(link_eclk),
                .RST(link_rst),
                .Q(serial)
            );

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) skew_trim (
                .A(serial),
                .LOADN(delay_load_n),
                .MOVE(clock_delay_move),
                .DIRECTION(1'b0),
                .Z(lvds_clk[pair]),
                .CFLAG(unused_flag)
            );
        end
    endgenerate

endmodule
