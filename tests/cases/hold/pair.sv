// Register pair for the routed hold check

module pair (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic first;

    always_ff @(posedge clk) begin
        first <= d;
        q     <= first;
    end

endmodule
