// Lint case with a latch

module lint_bad (
    input  logic       enable,
    input  logic [3:0] value,
    output logic [3:0] held
);

    always_comb begin
        if (enable) held = value;
    end

endmodule
