// the kit's cell models are RVT only, and the LVT gate has the same function
module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    ICGx1_ASAP7_75t_R u_cell (
        .GCLK(GCLK),
        .ENA(ENA),
        .SE(SE),
        .CLK(CLK)
    );

endmodule
