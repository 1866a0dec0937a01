// SDRAM controller constants and SECDED code

package sdram_pkg;

    // Device timing in mem_clk cycles at 100 MHz
    localparam int CAS_LATENCY = 2;
    localparam int T_RCD = 2;
    localparam int T_RP = 2;
    localparam int T_RAS = 4;
    localparam int T_RC = 6;
    localparam int T_RRD = 2;
    localparam int T_WR = 2;
    localparam int T_RFC = 7;
    localparam int T_MRD = 2;

    // A write may start CL + 2 cycles after a read, once the devices have released the bus
    localparam int READ_TO_WRITE = CAS_LATENCY + 2;

    // Refresh in bursts of eight every 62.5 us
    localparam int REFRESH_PERIOD = 6250;
    localparam int REFRESH_BURST = 8;

    // 100 us of clock with CKE high before the first command
    localparam int INIT_WAIT = 10000;

    // Burst length 1, sequential, CAS latency 2, burst writes
    localparam logic [12:0] MODE_WORD = 13'h0020;

    // Issue cycle of a READ to the cycle its word leaves the decoder: two output registers,
    // three clocks to the IDDRX1F, its output register, then the sample, syndrome and decoder registers
    localparam int READ_RETURN = 9;

    // Hsiao (40,32) check columns of data bits 0 to 31, every row of weight 12
    localparam logic [7:0] CHECK_COLUMN [32] = '{
        8'h07, 8'h0b, 8'h13, 8'h83, 8'h0d, 8'h15, 8'h25, 8'h45,
        8'h89, 8'h51, 8'ha1, 8'hc1, 8'h0e, 8'h16, 8'h26, 8'h2a,
        8'h4a, 8'h32, 8'ha2, 8'hc2, 8'h1c, 8'h34, 8'h64, 8'hc4,
        8'h38, 8'h58, 8'h98, 8'h68, 8'hc8, 8'hb0, 8'hd0, 8'he0
    };

    function automatic logic [7:0] check_bits(input logic [31:0] data);
        logic [7:0] check;
        check = '0;
        for (int i = 0; i < 32; i++)
            if (data[i]) check ^= CHECK_COLUMN[i];
        return check;
    endfunction

    typedef enum logic [3:0] {
        CMD_NOP       = 4'b0111,
        CMD_ACTIVE    = 4'b0011,
        CMD_READ      = 4'b0101,
        CMD_WRITE     = 4'b0100,
        CMD_PRECHARGE = 4'b0010,
        CMD_REFRESH   = 4'b0001,
        CMD_MODE      = 4'b0000,
        CMD_DESELECT  = 4'b1111
    } command_t;

endpackage
