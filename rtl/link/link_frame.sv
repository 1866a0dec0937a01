// Link frame builder

module link_frame (
  input  logic        clk,
  input  logic        rst,
  output logic [1:0]  word_select,
  input  logic [15:0] pair_word [8],
  input  logic        table_write,
  input  logic [4:0]  table_index,
  input  logic [15:0] table_value,
  input  logic        safe_request,
  output logic [7:0]  bit_even,
  output logic [7:0]  bit_odd,
  output logic        frame_even,
  output logic        frame_odd,
  output logic        safe_active
);

  localparam logic [5:0] LAST = 6'd39;

  function automatic logic [7:0] crc_bit(input logic [7:0] crc, input logic data);
    return {crc[6:0], 1'b0} ^ ((crc[7] ^ data) ? 8'h07 : 8'h00);
  endfunction

  logic        safe_sync;
  logic [5:0]  position;
  logic [3:0]  frame_count;
  logic        safe_frame;

  // Synchronize safe request
  link_sync safe_cell (.clk(clk), .level_in(safe_request), .level_out(safe_sync));

  // Frame schedule
  logic       frame_end, word_load, status_load, crc_load, next_safe;
  logic [1:0] word_next, read_index;

  assign frame_end   = position == LAST;
  assign word_load   = frame_end || position == 6'd7 || position == 6'd15 || position == 6'd23;
  assign status_load = position == 6'd31;
  assign crc_load    = position == 6'd35;
  assign word_next   = frame_end ? 2'd0 : position[4:3] + 2'd1;
  assign next_safe   = frame_end ? safe_sync : safe_frame;
  assign read_index  = status_load ? frame_count[3:2] : word_next;
  assign word_select = word_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      position    <= LAST;
      frame_count <= 4'hf;
      safe_frame  <= 1'b0;
    end else begin
      position <= frame_end ? 6'd0 : position + 6'd1;
      if (frame_end) begin
        frame_count <= frame_count + 4'd1;
        safe_frame  <= safe_sync;
      end
    end
  end

  assign frame_even  = position == 6'd0;
  assign frame_odd   = position == 6'd0 && frame_count == 4'd0;
  assign safe_active = safe_frame;

  // Per-pair table, shifter and CRC
  for (genvar pair = 0; pair < 8; pair++) begin : lane

    // The table has no reset and sits only on mem_clk, so a loss of PLL A leaves it intact.
    logic [15:0] safe_table [4];
    logic [15:0] table_read, sample;
    logic [3:0]  nibble;
    logic [15:0] shift;
    logic [7:0]  crc, crc_next;

    initial for (int i = 0; i < 4; i++) safe_table[i] = '0;

    always_ff @(posedge clk)
      if (table_write && table_index[4:2] == 3'(pair))
        safe_table[table_index[1:0]] <= table_value;

    assign table_read = safe_table[read_index];
    assign sample     = next_safe ? table_read : pair_word[pair];

    // Take nibble f mod 4, most significant first
    assign nibble = 4'(table_read >> {~frame_count[1:0], 2'b00});

    assign crc_next = crc_bit(crc_bit(crc, shift[15]), shift[14]);

    // Clear the low byte through the register reset, because the status and CRC loads
    // leave it zero
    always_ff @(posedge clk) begin
      if (rst || status_load || crc_load)
        shift[7:0] <= '0;
      else if (word_load)
        shift[7:0] <= sample[7:0];
      else
        shift[7:0] <= {shift[5:0], 2'b00};

      if (rst)
        shift[15:8] <= '0;
      else if (word_load)
        shift[15:8] <= sample[15:8];
      else if (status_load)
        shift[15:8] <= {safe_frame, frame_count[2:0], nibble};
      else if (crc_load)
        shift[15:8] <= crc_next;
      else
        shift[15:8] <= shift[13:6];
    end

    always_ff @(posedge clk) begin
      if (rst)
        crc <= '0;
      else if (word_load && frame_end)
        crc <= '0;
      else if (!crc_load)
        crc <= crc_next;
    end

    assign bit_even[pair] = shift[15];
    assign bit_odd[pair]  = shift[14];
  end

endmodule
