// SDRAM pins

module sdram_pins (
    input  logic        mem_clk,

    input  logic        cke,
    input  logic [3:0]  command,
    input  logic        dqm,
    input  logic [1:0]  bank,
    input  logic [12:0] address,
    input  logic [39:0] dq_out,
    input  logic        dq_oe,
    output logic [39:0] dq_sample,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic        sdram_dqm,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    inout  wire  [39:0] sdram_dq
);

    logic [20:0] control_in;
    logic [20:0] control_pin;
    logic [39:0] dq_pin;
    logic [39:0] dq_enable;

    // Clock, high in the second half of mem_clk
    ODDRX1F clock_driver (.SCLK(mem_clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

    // Register every control output in its I/O cell
    assign control_in = {cke, command, dqm, bank, address};

    for (genvar pin = 0; pin < 21; pin++) begin : control
        ODDRX1F driver (.SCLK(mem_clk), .RST(1'b0), .D0(control_in[pin]), .D1(control_in[pin]), .Q(control_pin[pin]));
    end

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, sdram_ba, sdram_a} = control_pin;

    // Data out through the I/O cells, one enable flop per pin.
    // The IDDRX1F samples on mem_clk because it shares the I/O logic and its one clock with the ODDRX1F.
    for (genvar pin = 0; pin < 40; pin++) begin : data
        ODDRX1F driver (.SCLK(mem_clk), .RST(1'b0), .D0(dq_out[pin]), .D1(dq_out[pin]), .Q(dq_pin[pin]));

        (* keep *) always_ff @(posedge mem_clk) dq_enable[pin] <= dq_oe;

        assign sdram_dq[pin] = dq_enable[pin] ? dq_pin[pin] : 1'bz;

        IDDRX1F sampler (.D(sdram_dq[pin]), .SCLK(mem_clk), .RST(1'b0), .Q0(dq_sample[pin]), .Q1());
    end

endmodule
