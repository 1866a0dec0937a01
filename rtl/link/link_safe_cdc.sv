// Safe-value crossing

module link_safe_cdc (
  input  logic        solve_clk,
  input  logic        solve_rst,
  input  logic        value_write,
  input  logic        value_read,
  input  logic [4:0]  value_index,
  input  logic [15:0] value_wdata,
  output logic        value_rvalid,
  output logic [15:0] value_rdata,
  input  logic        mem_clk,
  input  logic        mem_rst,
  output logic        table_write,
  output logic [4:0]  table_index,
  output logic [15:0] table_value
);

  logic [15:0] shadow [32];
  logic [4:0]  copy_index;
  logic [15:0] shadow_read;
  logic        request, acknowledge;
  logic        request_sync, acknowledge_sync;
  logic [4:0]  send_index;
  logic [15:0] send_value;

  initial begin
    for (int i = 0; i < 32; i++) shadow[i] = '0;
    request     = 1'b0;
    acknowledge = 1'b0;
    send_index  = '0;
    send_value  = '0;
  end

  link_sync acknowledge_cell (.clk(solve_clk), .level_in(acknowledge), .level_out(acknowledge_sync));
  link_sync request_cell (.clk(mem_clk), .level_in(request), .level_out(request_sync));

  // Shadow table for register access
  always_ff @(posedge solve_clk)
    if (value_write) shadow[value_index] <= value_wdata;

  assign shadow_read = shadow[value_read ? value_index : copy_index];

  always_ff @(posedge solve_clk) begin
    value_rvalid <= value_read && !solve_rst;
    value_rdata  <= value_read && !solve_rst ? shadow_read : '0;
  end

  // Copy every entry in turn, yielding the read port to the register bus
  always_ff @(posedge solve_clk) begin
    if (solve_rst) begin
      copy_index <= '0;
    end else if (!value_read && request == acknowledge_sync) begin
      send_index <= copy_index;
      send_value <= shadow_read;
      request    <= ~request;
      copy_index <= copy_index + 5'd1;
    end
  end

  // Write the mem_clk table
  always_ff @(posedge mem_clk) begin
    table_write <= 1'b0;
    if (!mem_rst && request_sync != acknowledge) begin
      table_write <= 1'b1;
      table_index <= send_index;
      table_value <= send_value;
      acknowledge <= request_sync;
    end
  end

endmodule
