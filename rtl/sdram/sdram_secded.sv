// SECDED decoder

module sdram_secded
    import sdram_pkg::*;
(
    input  logic [31:0] stored,
    input  logic [7:0]  syndrome,
    output logic [31:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    logic [31:0] flip;
    logic        odd_weight;

    assign odd_weight = ^syndrome;

    // Match the syndrome against every data column
    always_comb begin
        for (int i = 0; i < 32; i++)
            flip[i] = (syndrome == CHECK_COLUMN[i]);
    end

    assign data = stored ^ flip;

    // A check bit error has a syndrome of weight one and leaves the data as it is
    assign corrected     = odd_weight && ((|flip) || ($countones(syndrome) == 1));
    assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
