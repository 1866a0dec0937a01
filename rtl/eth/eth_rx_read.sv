// Datagram reader from the receive FIFO

module eth_rx_read (
    input  logic        clk,
    input  logic        rst,

    input  logic        fifo_valid,
    input  logic [35:0] fifo_data,
    output logic        fifo_take,

    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [31:0] rx_data,
    output logic        rx_first,
    output logic        rx_last,
    output logic [1:0]  rx_bytes,
    output logic [47:0] rx_src_mac,
    output logic [31:0] rx_src_ip,
    output logic [15:0] rx_src_port,
    output logic [15:0] rx_length
);

    logic [2:0] meta;

    // Four metadata words precede every datagram's payload: the MAC address, the IP address, then the
    // source port with the UDP length
    assign rx_valid  = fifo_valid && meta == 3'd4;
    assign rx_data   = fifo_data[31:0];
    assign rx_last   = fifo_data[35];
    assign rx_bytes  = fifo_data[33:32];
    assign fifo_take = fifo_valid && (meta != 3'd4 || rx_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            meta     <= '0;
            rx_first <= 1'b0;
        end else if (fifo_take) begin
            case (meta)
                3'd0: rx_src_mac[47:16] <= fifo_data[31:0];
                3'd1: rx_src_mac[15:0] <= fifo_data[31:16];
                3'd2: rx_src_ip <= fifo_data[31:0];
                3'd3: {rx_src_port, rx_length} <= {fifo_data[31:16], fifo_data[15:0] - 16'd8};
                default: ;
            endcase
            if (meta != 3'd4)  meta <= meta + 3'd1;
            else if (rx_last) meta <= '0;
            rx_first <= meta == 3'd3;
        end
    end

endmodule
