// Register bus arbiter

module register_arbiter (
    input  logic        clk,
    input  logic        reset,

    // Host port master, served first. It holds we, addr and wdata from its req to its ack.
    input  logic        host_req,
    input  logic        host_we,
    input  logic [19:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_ack,
    output logic [31:0] host_rdata,

    // JTAG bridge master, which also holds we, addr and wdata from its req to its ack
    input  logic        jtag_req,
    input  logic        jtag_we,
    input  logic [19:0] jtag_addr,
    input  logic [31:0] jtag_wdata,
    output logic        jtag_ack,
    output logic [31:0] jtag_rdata,

    // Bus to the register block
    output logic        bus_req,
    output logic        bus_we,
    output logic [19:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_ack,
    input  logic [31:0] bus_rdata
);

    // Note a request that arrives while the bus is taken
    logic        host_waiting, jtag_waiting;

    logic        host_pending, jtag_pending;
    logic        busy, owner_jtag;

    assign host_pending = host_req || host_waiting;
    assign jtag_pending = jtag_req || jtag_waiting;

    // Keep the flags as plain terms under the reset, so that they share its clear
    always_ff @(posedge clk) begin
        if (reset) begin
            host_waiting <= 1'b0;
            jtag_waiting <= 1'b0;
            busy         <= 1'b0;
            bus_req      <= 1'b0;
        end else begin
            host_waiting <= host_pending && busy;
            jtag_waiting <= jtag_pending && (busy || host_pending);
            busy         <= busy ? !bus_ack : host_pending || jtag_pending;
            bus_req      <= !busy && (host_pending || jtag_pending);
        end
    end

    // Grant the next request, host port first
    always_ff @(posedge clk) begin
        if (!busy) begin
            owner_jtag <= !host_pending;
            if (host_pending) begin
                bus_we    <= host_we;
                bus_addr  <= host_addr;
                bus_wdata <= host_wdata;
            end else if (jtag_pending) begin
                bus_we    <= jtag_we;
                bus_addr  <= jtag_addr;
                bus_wdata <= jtag_wdata;
            end
        end
    end

    // Return the ack to the owner
    assign host_ack   = busy && bus_ack && !owner_jtag;
    assign jtag_ack   = busy && bus_ack && owner_jtag;
    assign host_rdata = bus_rdata;
    assign jtag_rdata = bus_rdata;

endmodule
