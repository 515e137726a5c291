// One CRC-32 step over a 64-bit word, bits 7:0 first (IEEE 802.3, reflected).
module crc32_d64 (
  input  logic [31:0] state,
  input  logic [63:0] data,
  output logic [31:0] next
);

  function automatic logic [31:0] crc_step(input logic [31:0] state_in, input logic [63:0] word);
    logic [31:0] value;
    value = state_in;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      value = (value >> 1) ^ ((value[0] ^ word[bit_index]) ? 32'hEDB88320 : 32'h0);
    end
    return value;
  endfunction

  // The step is linear, so each result bit is the XOR of the input bits in
  // its mask. Taking the masks from the bit-serial step at elaboration gives
  // one balanced XOR tree per bit instead of a chain of 64 steps.
  function automatic logic [32*96-1:0] build_masks();
    logic [32*96-1:0]  masks;
    logic [95:0]       unit;
    logic [31:0]       column;
    masks = '0;
    for (int input_index = 0; input_index < 96; input_index++) begin
      unit   = 96'b1 << input_index;
      column = crc_step(unit[31:0], unit[95:32]);
      for (int output_index = 0; output_index < 32; output_index++) begin
        masks[96*output_index + input_index] = column[output_index];
      end
    end
    return masks;
  endfunction

  localparam logic [32*96-1:0] MASK = build_masks();

  for (genvar output_index = 0; output_index < 32; output_index++) begin : g_bit
    assign next[output_index] = ^(MASK[96*output_index +: 96] & {data, state});
  end

endmodule
