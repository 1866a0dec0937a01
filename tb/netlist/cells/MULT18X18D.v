// MULT18X18D model for netlist simulation

`timescale 1ns / 1ps

module MULT18X18D (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";

    // Every register runs on CLK0, CE0 and RST0 or is bypassed, and SOURCEA and SOURCEB are
    // taken as 0. Refuse any other setting.
    initial begin
        if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
            (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
            (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0") ||
            (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0"))
            $fatal(1, "MULT18X18D model: registers on CLK0 only");
        if (REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_PIPELINE_CE != "CE0" || REG_OUTPUT_CE != "CE0" ||
            REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_PIPELINE_RST != "RST0" ||
            REG_OUTPUT_RST != "RST0")
            $fatal(1, "MULT18X18D model: CE0 and RST0 only");
        if (RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED")
            $fatal(1, "MULT18X18D model: synchronous reset and no bypass only");
    end

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // Input registers
    reg [17:0] a_reg = 18'h0, b_reg = 18'h0;
    reg        signed_a_reg = 1'b0, signed_b_reg = 1'b0;

    always @(posedge CLK0)
        if (RST0) begin
            a_reg <= 18'h0;
            b_reg <= 18'h0;
            signed_a_reg <= 1'b0;
            signed_b_reg <= 1'b0;
        end else if (CE0) begin
            a_reg <= a;
            b_reg <= b;
            signed_a_reg <= SIGNEDA;
            signed_b_reg <= SIGNEDB;
        end

    wire [17:0] a_used = REG_INPUTA_CLK == "NONE" ? a : a_reg;
    wire [17:0] b_used = REG_INPUTB_CLK == "NONE" ? b : b_reg;
    wire        a_signed = REG_INPUTA_CLK == "NONE" ? SIGNEDA : signed_a_reg;
    wire        b_signed = REG_INPUTB_CLK == "NONE" ? SIGNEDB : signed_b_reg;

    // Ignore the sign flags when NETLIST_UNSIGNED_MULTIPLIERS=1, the planted fault of netlist-smoke-bad
    // It is a run-time switch so that the planted run needs no second build of the netlist.
    import "DPI-C" function int netlist_unsigned_multipliers();

    reg ignore_sign = 1'b0;

    initial ignore_sign = netlist_unsigned_multipliers() != 0;

    // Extend each operand by its sign flag and multiply
    wire [35:0] a_wide = {{18{a_signed & !ignore_sign & a_used[17]}}, a_used};
    wire [35:0] b_wide = {{18{b_signed & !ignore_sign & b_used[17]}}, b_used};
    wire [35:0] product = a_wide * b_wide;
    wire        product_signed = a_signed | b_signed;

    // Pipeline and output registers
    reg [35:0] pipeline_reg = 36'h0, output_reg = 36'h0;
    reg        pipeline_signed = 1'b0, output_signed = 1'b0;

    always @(posedge CLK0)
        if (RST0) begin
            pipeline_reg <= 36'h0;
            pipeline_signed <= 1'b0;
        end else if (CE0) begin
            pipeline_reg <= product;
            pipeline_signed <= product_signed;
        end

    wire [35:0] staged = REG_PIPELINE_CLK == "NONE" ? product : pipeline_reg;
    wire        staged_signed = REG_PIPELINE_CLK == "NONE" ? product_signed : pipeline_signed;

    always @(posedge CLK0)
        if (RST0) begin
            output_reg <= 36'h0;
            output_signed <= 1'b0;
        end else if (CE0) begin
            output_reg <= staged;
            output_signed <= staged_signed;
        end

    wire [35:0] result = REG_OUTPUT_CLK == "NONE" ? staged : output_reg;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
    assign SIGNEDP = REG_OUTPUT_CLK == "NONE" ? staged_signed : output_signed;

    // The cascade and raw register outputs are not used by the design
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_used;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_used;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_used;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_used;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'h0;

endmodule
