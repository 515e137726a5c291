// CRC-32 term of the header length field, added when the packet closes.
module crc32_length (
  input  logic [5:0]  length,
  output logic [31:0] term
);

  // The header enters the CRC with its length field at zero, since the length
  // is known only at the end. The CRC is linear, so the field's own term is
  // that field run from a zero state through itself and then through one
  // zero word for each payload word. The table holds it for every length.
  function automatic logic [31:0] crc_step(input logic [31:0] state_in, input logic [63:0] word);
    logic [31:0] value;
    value = state_in;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      value = (value >> 1) ^ ((value[0] ^ word[bit_index]) ? 32'hEDB88320 : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [64*32-1:0] build_table();
    logic [64*32-1:0] result;
    logic [31:0]       value;
    for (int count = 0; count < 64; count++) begin
      value = crc_step(32'h0, {56'h0, 8'(count)});
      for (int word_index = 0; word_index < count; word_index++) begin
        value = crc_step(value, 64'h0);
      end
      result[32*count +: 32] = value;
    end
    return result;
  endfunction

  localparam logic [64*32-1:0] LENGTH_TERM = build_table();

  assign term = LENGTH_TERM[32*length +: 32];

endmodule
