// Link transmit side

module link_tx (
  input  logic        clk,
  input  logic        rst,
  output logic [1:0]  word_select,
  input  logic [15:0] pair_word [8],
  input  logic        table_write,
  input  logic [4:0]  table_index,
  input  logic [15:0] table_value,
  input  logic        safe_request,
  output logic [7:0]  data_d0,
  output logic [7:0]  data_d1,
  output logic        frame_d0,
  output logic        frame_d1,
  output logic        clock_d0,
  output logic        clock_d1,
  output logic        safe_active
);

  logic [7:0] bit_even, bit_odd;
  logic       frame_even, frame_odd;

  link_frame builder (
    .clk, .rst, .word_select, .pair_word, .table_write, .table_index, .table_value, .safe_request,
    .bit_even, .bit_odd, .frame_even, .frame_odd, .safe_active
  );

  link_serializer serializer (
    .clk, .rst, .bit_even, .bit_odd, .frame_even, .frame_odd,
    .data_d0, .data_d1, .frame_d0, .frame_d1, .clock_d0, .clock_d1
  );

endmodule
