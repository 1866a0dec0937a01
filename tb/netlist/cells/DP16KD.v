// DP16KD model for netlist simulation

`timescale 1ns / 1ps

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter integer WID = 0;

    // Pin inverters, refused below for the control pins and by the netlist check for the rest
    parameter DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2", DIA3MUX = "DIA3", DIA4MUX = "DIA4";
    parameter DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7", DIA8MUX = "DIA8", DIA9MUX = "DIA9";
    parameter DIA10MUX = "DIA10", DIA11MUX = "DIA11", DIA12MUX = "DIA12", DIA13MUX = "DIA13";
    parameter DIA14MUX = "DIA14", DIA15MUX = "DIA15", DIA16MUX = "DIA16", DIA17MUX = "DIA17";
    parameter ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4";
    parameter ADA5MUX = "ADA5", ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9";
    parameter ADA10MUX = "ADA10", ADA11MUX = "ADA11", ADA12MUX = "ADA12", ADA13MUX = "ADA13";
    parameter DOA0MUX = "DOA0", DOA1MUX = "DOA1", DOA2MUX = "DOA2", DOA3MUX = "DOA3", DOA4MUX = "DOA4";
    parameter DOA5MUX = "DOA5", DOA6MUX = "DOA6", DOA7MUX = "DOA7", DOA8MUX = "DOA8", DOA9MUX = "DOA9";
    parameter DOA10MUX = "DOA10", DOA11MUX = "DOA11", DOA12MUX = "DOA12", DOA13MUX = "DOA13";
    parameter DOA14MUX = "DOA14", DOA15MUX = "DOA15", DOA16MUX = "DOA16", DOA17MUX = "DOA17", CEAMUX = "CEA";
    parameter OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA", CSA0MUX = "CSA0", CSA1MUX = "CSA1";
    parameter CSA2MUX = "CSA2", DIB0MUX = "DIB0", DIB1MUX = "DIB1", DIB2MUX = "DIB2", DIB3MUX = "DIB3";
    parameter DIB4MUX = "DIB4", DIB5MUX = "DIB5", DIB6MUX = "DIB6", DIB7MUX = "DIB7", DIB8MUX = "DIB8";
    parameter DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11", DIB12MUX = "DIB12";
    parameter DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15", DIB16MUX = "DIB16";
    parameter DIB17MUX = "DIB17", ADB0MUX = "ADB0", ADB1MUX = "ADB1", ADB2MUX = "ADB2", ADB3MUX = "ADB3";
    parameter ADB4MUX = "ADB4", ADB5MUX = "ADB5", ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8";
    parameter ADB9MUX = "ADB9", ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12";
    parameter ADB13MUX = "ADB13", DOB0MUX = "DOB0", DOB1MUX = "DOB1", DOB2MUX = "DOB2", DOB3MUX = "DOB3";
    parameter DOB4MUX = "DOB4", DOB5MUX = "DOB5", DOB6MUX = "DOB6", DOB7MUX = "DOB7", DOB8MUX = "DOB8";
    parameter DOB9MUX = "DOB9", DOB10MUX = "DOB10", DOB11MUX = "DOB11", DOB12MUX = "DOB12";
    parameter DOB13MUX = "DOB13", DOB14MUX = "DOB14", DOB15MUX = "DOB15", DOB16MUX = "DOB16";
    parameter DOB17MUX = "DOB17", CEBMUX = "CEB", OCEBMUX = "OCEB", WEBMUX = "WEB", RSTBMUX = "RSTB";
    parameter CSB0MUX = "CSB0", CSB1MUX = "CSB1", CSB2MUX = "CSB2";

    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam [64 * 320 - 1:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // Refuse what the model leaves out, so that a new use of the block cannot pass unseen
    localparam WIDE = DATA_WIDTH_A == 36;

    initial begin
        if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)))
            $fatal(1, "DP16KD model: only equal port widths of 9, 18 or 36, got %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: only CSDECODE 0b000");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || CEAMUX != "CEA" || CEBMUX != "CEB" ||
            OCEAMUX != "OCEA" || OCEBMUX != "OCEB" || WEAMUX != "WEA" || WEBMUX != "WEB" ||
            RSTAMUX != "RSTA" || RSTBMUX != "RSTB")
            $fatal(1, "DP16KD model: no inverted or tied control pins");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model: RESETMODE SYNC or ASYNC only");
        if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "READBEFOREWRITE" && WRITEMODE_A != "WRITETHROUGH") ||
            (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "READBEFOREWRITE" && WRITEMODE_B != "WRITETHROUGH"))
            $fatal(1, "DP16KD model: unknown WRITEMODE");
        if (WIDE && (REGMODE_A != "NOREG" || REGMODE_B != "NOREG"))
            $fatal(1, "DP16KD model: no output register in 36-bit mode");
    end

    // 1,024 rows of 18 bits, INITVAL_xx holding rows 16xx to 16xx + 15 in 20-bit slots
    reg [17:0] memory [0:1023];

    integer row;
    initial
        for (row = 0; row < 1024; row = row + 1)
            memory[row] = INIT[row * 20 +: 18];

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

    // Apply an asynchronous output reset only in ASYNC mode
    wire async_a = RESETMODE == "ASYNC" && RSTA;
    wire async_b = RESETMODE == "ASYNC" && RSTB;
    wire sync_a  = RESETMODE == "SYNC" && RSTA;
    wire sync_b  = RESETMODE == "SYNC" && RSTB;

    reg [17:0] latch_a = 18'h0, latch_b = 18'h0;
    reg [17:0] output_a = 18'h0, output_b = 18'h0;

    // Read one row, or the addressed 9-bit half of it with the upper bits cleared
    function [17:0] fetch(input [13:0] address, input integer width);
        reg [17:0] whole;
        begin
            whole = memory[address[13:4]];
            if (width == 9)
                fetch = address[3] ? {9'h0, whole[17:9]} : {9'h0, whole[8:0]};
            else
                fetch = whole;
        end
    endfunction

    // Port A, or the write port in 36-bit mode
    // In 18-bit mode AD[1:0] enable the two 9-bit bytes of a write. In 36-bit mode AD[3:0]
    // enable the four bytes of rows 2w and 2w + 1 (w = AD[13:5]), DIA carrying the lower row.
    always @(posedge CLKA or posedge async_a) begin
        if (async_a) begin
            latch_a <= 18'h0;
        end else begin
            if (CEA && select_a) begin
                if (WIDE) begin
                    if (WEA) begin
                        if (address_a[0]) memory[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
                        if (address_a[1]) memory[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
                        if (address_a[2]) memory[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
                        if (address_a[3]) memory[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
                    end
                end else if (WEA) begin
                    if (DATA_WIDTH_A == 9) begin
                        if (address_a[3]) memory[address_a[13:4]][17:9] <= data_a[8:0];
                        else              memory[address_a[13:4]][8:0]  <= data_a[8:0];
                    end else begin
                        if (address_a[0]) memory[address_a[13:4]][8:0]  <= data_a[8:0];
                        if (address_a[1]) memory[address_a[13:4]][17:9] <= data_a[17:9];
                    end
                    if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= fetch(address_a, DATA_WIDTH_A);
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= DATA_WIDTH_A == 9 ? {9'h0, data_a[8:0]} : data_a;
                end else begin
                    latch_a <= fetch(address_a, DATA_WIDTH_A);
                end
            end
            if (sync_a) latch_a <= 18'h0;
        end
    end

    // Port B, or the read port in 36-bit mode
    reg [17:0] wide_low = 18'h0;

    always @(posedge CLKB or posedge async_b) begin
        if (async_b) begin
            latch_b  <= 18'h0;
            wide_low <= 18'h0;
        end else begin
            if (CEB && select_b) begin
                if (WIDE) begin
                    wide_low <= memory[{address_b[13:5], 1'b0}];
                    latch_b  <= memory[{address_b[13:5], 1'b1}];
                end else if (WEB) begin
                    if (DATA_WIDTH_B == 9) begin
                        if (address_b[3]) memory[address_b[13:4]][17:9] <= data_b[8:0];
                        else              memory[address_b[13:4]][8:0]  <= data_b[8:0];
                    end else begin
                        if (address_b[0]) memory[address_b[13:4]][8:0]  <= data_b[8:0];
                        if (address_b[1]) memory[address_b[13:4]][17:9] <= data_b[17:9];
                    end
                    if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= fetch(address_b, DATA_WIDTH_B);
                    else if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= DATA_WIDTH_B == 9 ? {9'h0, data_b[8:0]} : data_b;
                end else begin
                    latch_b <= fetch(address_b, DATA_WIDTH_B);
                end
            end
            if (sync_b) begin
                latch_b  <= 18'h0;
                wide_low <= 18'h0;
            end
        end
    end

    // Optional output register
    always @(posedge CLKA)
        if (RSTA) output_a <= 18'h0;
        else if (OCEA) output_a <= latch_a;

    always @(posedge CLKB)
        if (RSTB) output_b <= 18'h0;
        else if (OCEB) output_b <= latch_b;

    wire [17:0] read_a = WIDE ? wide_low : REGMODE_A == "OUTREG" ? output_a : latch_a;
    wire [17:0] read_b = REGMODE_B == "OUTREG" ? output_b : latch_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

endmodule
