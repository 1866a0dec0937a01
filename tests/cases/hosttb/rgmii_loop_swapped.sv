// RGMII loop with the two samples of each pin swapped, which the loop test must refuse

module rgmii_loop (
    input  logic       rxc,
    input  logic [3:0] rxd,
    input  logic       rx_ctl,
    input  logic       txc_clk,
    output logic       txc,
    output logic [3:0] txd,
    output logic       tx_ctl
);

    logic [4:0] pins, rise, fall;

    assign pins = {rx_ctl, rxd};

    // Sample both edges, send the pair back on the same clock
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : lane
        IDDRX1F sampler (.D(pins[bit_index]), .SCLK(rxc), .RST(1'b0), .Q0(fall[bit_index]), .Q1(rise[bit_index]));
        if (bit_index < 4) begin : data
            ODDRX1F driver (.SCLK(rxc), .RST(1'b0), .D0(rise[bit_index]), .D1(fall[bit_index]), .Q(txd[bit_index]));
        end else begin : control
            ODDRX1F driver (.SCLK(rxc), .RST(1'b0), .D0(rise[bit_index]), .D1(fall[bit_index]), .Q(tx_ctl));
        end
    end

    ODDRX1F clock_driver (.SCLK(txc_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

endmodule
