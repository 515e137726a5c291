// Golomb-Rice code generation of one lane, from context to left-aligned code bits.
module coder_code #(
  parameter int                     NUM_BANDS = 8,
  parameter int                     SLOT_BITS = 3,
  parameter logic [2*NUM_BANDS-1:0] LEVELS    = {NUM_BANDS{2'd1}}   // wavelet level of each slot
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 escape,

  // coefficient with its context
  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_sign,
  input  logic [15:0]          in_magnitude,
  input  logic [15:0]          in_left,
  input  logic [15:0]          in_above,
  input  logic [2:0]           in_run,
  input  logic                 in_run_mode,
  input  logic                 in_line_end,

  // frame end commands
  input  logic                 flush_valid,
  input  logic [SLOT_BITS-1:0] flush_slot,
  input  logic                 eof,

  // packer command
  output logic                 out_valid,
  output logic [NUM_BANDS-1:0] out_select,   // one-hot, which keeps the select fanout of the packer loop low
  output logic [21:0]          out_code,     // first bit in bit 21
  output logic [4:0]           out_length,
  output logic                 out_flush,
  output logic                 out_eof
);

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_CODE,
    KIND_ONE,
    KIND_RUN
  } kind_t;

  // PARAMETER AND MODE
  logic        zero;
  logic        run_break;
  logic [16:0] value;
  logic [16:0] context_sum;
  logic [3:0]  k;
  kind_t       kind;

  assign zero        = in_magnitude == 16'd0;
  assign run_break   = in_run_mode && !zero;
  assign value       = {in_magnitude, 1'b0} - 17'(in_sign) - 17'(run_break);
  assign context_sum = 17'(in_left) + 17'(in_above) + 17'd1;

  // k is the bit length of context_sum >> 1, capped at 14
  function automatic logic [3:0] code_parameter(input logic [16:0] sum);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (sum[i]) begin
        result = 4'(i);
      end
    end
    if (sum[16:15] != 2'b00) begin
      result = 4'd14;
    end
    code_parameter = result;
  endfunction

  assign k = code_parameter(context_sum);

  always_comb begin
    if (!in_run_mode || run_break) begin
      kind = KIND_CODE;
    end else if (in_run == 3'd7) begin
      kind = KIND_ONE;
    end else if (in_line_end) begin
      kind = KIND_RUN;
    end else begin
      kind = KIND_NONE;
    end
  end

  logic                 mode_valid;
  logic [SLOT_BITS-1:0] mode_slot;
  logic [1:0]           mode_level;
  logic [16:0]          mode_value;
  logic [3:0]           mode_k;
  kind_t                mode_kind;
  logic                 mode_prefix;
  logic [2:0]           mode_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_valid  <= 1'b0;
      mode_slot   <= '0;
      mode_level  <= '0;
      mode_value  <= '0;
      mode_k      <= '0;
      mode_kind   <= KIND_NONE;
      mode_prefix <= 1'b0;
      mode_run    <= '0;
    end else begin
      mode_valid  <= in_valid;
      mode_slot   <= in_slot;
      mode_level  <= LEVELS[2*in_slot+:2];
      mode_value  <= value;
      mode_k      <= k;
      mode_kind   <= kind;
      mode_prefix <= run_break;
      mode_run    <= run_break ? in_run : in_run + 3'd1;
    end
  end

  // CODE VALUE AND LENGTH
  logic [16:0] quotient;
  logic [2:0]  quotient_max;
  logic        use_escape;
  logic [16:0] unary_mask;
  logic [16:0] escape_mask;
  logic [4:0]  unary_length;
  logic [16:0] code_value;
  logic [4:0]  code_length;

  assign quotient     = mode_value >> mode_k;
  assign quotient_max = 3'd4 - 3'(mode_level);
  assign use_escape   = escape || quotient >= 17'(quotient_max);
  assign unary_mask   = (17'd1 << mode_k) - 17'd1;
  assign escape_mask  = (17'd1 << (5'd14 + 5'(mode_level))) - 17'd1;
  assign unary_length = 5'(quotient[1:0]) + 5'd1 + 5'(mode_k);

  always_comb begin
    code_value  = '0;
    code_length = '0;
    case (mode_kind)
      KIND_CODE: begin
        if (use_escape) begin
          code_value  = mode_value & escape_mask;
          code_length = 5'd18;
        end else begin
          code_value  = (mode_value & unary_mask) | (17'd1 << mode_k);
          code_length = unary_length;
        end
      end
      KIND_ONE: begin
        code_value  = 17'd1;
        code_length = 5'd1;
      end
      KIND_RUN: begin
        code_value  = 17'(mode_run);
        code_length = 5'd4;
      end
      default: begin
        code_value  = '0;
        code_length = '0;
      end
    endcase
  end

  logic                 value_valid;
  logic [SLOT_BITS-1:0] value_slot;
  logic [16:0]          value_bits;
  logic [4:0]           value_length;
  logic                 value_prefix;
  logic [2:0]           value_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid  <= 1'b0;
      value_slot   <= '0;
      value_bits   <= '0;
      value_length <= '0;
      value_prefix <= 1'b0;
      value_run    <= '0;
    end else begin
      value_valid  <= mode_valid;
      value_slot   <= mode_slot;
      value_bits   <= code_value;
      value_length <= code_length;
      value_prefix <= mode_prefix;
      value_run    <= mode_run;
    end
  end

  // LEFT ALIGNMENT
  logic [21:0] aligned;
  logic [21:0] code;
  logic [4:0]  length;

  // A run break puts its zero and three count bits ahead of the code, so the code moves down four.
  assign aligned = 22'(value_bits) << (5'd22 - value_length);
  assign code    = value_prefix ? {1'b0, value_run, aligned[21:4]} : aligned;
  assign length  = value_length + (value_prefix ? 5'd4 : 5'd0);

  // PACKER COMMAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_select <= '0;
      out_code   <= '0;
      out_length <= '0;
      out_flush  <= 1'b0;
      out_eof    <= 1'b0;
    end else if (flush_valid || eof) begin
      out_valid  <= 1'b1;
      out_select <= flush_valid ? NUM_BANDS'(1) << flush_slot : '0;
      out_code   <= '0;
      out_length <= '0;
      out_flush  <= flush_valid;
      out_eof    <= eof;
    end else begin
      out_valid  <= value_valid;
      out_select <= value_valid ? NUM_BANDS'(1) << value_slot : '0;
      out_code   <= code;
      out_length <= length;
      out_flush  <= 1'b0;
      out_eof    <= 1'b0;
    end
  end

endmodule
