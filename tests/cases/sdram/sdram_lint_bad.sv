// Lint case that must be refused: a truncated check word and an unused input

module sdram_lint_bad
    import sdram_pkg::*;
(
    input  logic [31:0] data,
    input  logic        spare,
    output logic [3:0]  check
);

    assign check = check_bits(data);

endmodule
