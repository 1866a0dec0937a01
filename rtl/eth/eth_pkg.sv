// Ethernet constants and CRC

package eth_pkg;

    localparam logic [15:0] UDP_PORT      = 16'd17750;
    localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB20E3;
    localparam int          MAX_PAYLOAD   = 1472;

    // Advance the reflected CRC-32 register by one byte, least significant bit first
    function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 8; i++)
            value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        return value;
    endfunction

    // Value below a constant bound, from the bits alone so that no carry chain is built
    function automatic logic below(input logic [15:0] value, input logic [15:0] bound);
        logic result, equal;
        result = 1'b0;
        equal  = 1'b1;
        for (int i = 15; i >= 0; i--) begin
            result = result | (equal & !value[i] & bound[i]);
            equal  = equal & (value[i] == bound[i]);
        end
        return result;
    endfunction

    // Position at or beyond lo, below 64
    function automatic logic from_position(input logic [10:0] position, input int lo);
        logic [63:0] mask;
        mask = ~((64'd1 << lo) - 64'd1);
        return position[10:6] != 5'd0 || mask[position[5:0]];
    endfunction

endpackage
