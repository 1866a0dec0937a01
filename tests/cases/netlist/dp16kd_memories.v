// Memories that map to the three DP16KD settings of the netlist
module dp16kd_memories (
    input clk,
    input we9, input [10:0] a9, input [10:0] b9, input [8:0] d9, output reg [8:0] q9, output reg [8:0] r9,
    input we18, input [9:0] a18, input [17:0] d18, output reg [17:0] q18,
    input we36, input [8:0] wa36, input [8:0] ra36, input [35:0] d36, output reg [35:0] q36
);
    reg [8:0]  m9  [0:2047];
    reg [17:0] m18 [0:1023];
    reg [35:0] m36 [0:511];
    integer i;
    initial begin
        for (i = 0; i < 2048; i = i + 1) m9[i] = (i * 37 + 5) & 9'h1ff;
        for (i = 0; i < 1024; i = i + 1) m18[i] = (i * 1237 + 11) & 18'h3ffff;
        for (i = 0; i < 512; i = i + 1) m36[i] = {i[8:0] * 9'd77, i[8:0] * 9'd3, i[8:0] + 9'd100, i[8:0] * 9'd5 + 9'd1};
    end
    always @(posedge clk) begin
        if (we9) m9[a9] <= d9;
        q9 <= m9[a9];
    end
    always @(posedge clk) r9 <= m9[b9];
    always @(posedge clk) begin
        if (we18) m18[a18] <= d18;
        q18 <= m18[a18];
    end
    always @(posedge clk) begin
        if (we36) m36[wa36] <= d36;
        q36 <= m36[ra36];
    end
endmodule
