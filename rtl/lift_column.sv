// Vertical 5/3 lifting of one column against its packed state word.
module lift_column #(
  parameter int X_WIDTH    = 16,
  parameter int COEF_WIDTH = 16,
  parameter int B_WIDTH    = 16,   // 17 for the level 3 high columns
  parameter int TAG_WIDTH  = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // OPERAND
  input  logic                          in_valid,
  input  logic                          in_high,        // high column, one line out of phase
  input  logic                          in_flush,
  input  logic                          in_line_zero,
  input  logic                          in_line_one,
  input  logic                          in_line_two,
  input  logic                          in_line_odd,
  input  logic                          in_line_last,
  input  logic                          in_lines_two,   // the level has two lines
  input  logic [TAG_WIDTH-1:0]          in_tag,
  input  logic signed [15:0]            in_a,
  input  logic signed [B_WIDTH-1:0]     in_b,
  input  logic signed [X_WIDTH-1:0]     in_x,

  // RESULT
  output logic                          out_write,
  output logic [TAG_WIDTH-1:0]          out_tag,
  output logic signed [15:0]            out_a,
  output logic signed [B_WIDTH-1:0]     out_b,
  output logic                          out_coef0_valid,
  output logic signed [COEF_WIDTH-1:0]  out_coef0,
  output logic                          out_coef1_valid,
  output logic signed [COEF_WIDTH-1:0]  out_coef1,

  output logic                          busy
);

  localparam int SUM_WIDTH = 20;
  localparam logic signed [SUM_WIDTH-1:0] ZERO = '0;

  logic                          low;
  logic                          op_pair;
  logic                          op_first_high;
  logic                          op_mix;
  logic                          op_last;
  logic                          op_flush_low;
  logic                          op_flush_high;
  logic signed [SUM_WIDTH-1:0]   a;
  logic signed [SUM_WIDTH-1:0]   b;
  logic signed [SUM_WIDTH-1:0]   x;
  logic signed [SUM_WIDTH-1:0]   difference;
  logic signed [COEF_WIDTH-1:0]  coef0;
  logic signed [15:0]            next_a;

  logic                          stage_valid;
  logic                          stage_write;
  logic                          stage_keep_b;
  logic                          stage_add_coef0;
  logic                          stage_double;
  logic                          stage_coef0_valid;
  logic                          stage_coef1_valid;
  logic [TAG_WIDTH-1:0]          stage_tag;
  logic signed [COEF_WIDTH-1:0]  stage_coef0;
  logic signed [B_WIDTH-1:0]     stage_b;
  logic signed [X_WIDTH-1:0]     stage_x;
  logic signed [SUM_WIDTH-1:0]   coef0_wide;
  logic signed [SUM_WIDTH-1:0]   b_wide;
  logic signed [SUM_WIDTH-1:0]   x_wide;
  logic signed [15:0]            stage_a;
  logic signed [COEF_WIDTH-1:0]  coef1;
  logic signed [B_WIDTH-1:0]     next_b;
  logic                          result_valid;

  // OPERATION
  // A low column pairs lines on even lines (d and s), a high column on odd lines.
  // op_mix stores t = 2 x - a and leaves b alone.
  assign low           = !in_high;
  assign op_pair       = !in_flush && !in_line_zero && (in_high ? (in_line_odd && !in_line_one) : !in_line_odd);
  assign op_first_high = !in_flush && in_high && in_line_one;
  assign op_mix        = !in_flush && !in_line_zero && (in_high ? !in_line_odd : (in_line_odd && !in_line_last));
  assign op_last       = !in_flush && low && in_line_last;
  assign op_flush_low  = in_flush && low;
  assign op_flush_high = in_flush && in_high;

  // STAGE A
  assign a          = SUM_WIDTH'(in_a);
  assign b          = SUM_WIDTH'(in_b);
  assign x          = SUM_WIDTH'(in_x);
  assign difference = a - x;

  // In the flush a high column recovers its last d from b = 4 x + d + 2.
  always_comb begin
    if (op_pair) begin
      coef0 = COEF_WIDTH'((difference + SUM_WIDTH'(1)) >>> 1);
    end else if (op_first_high) begin
      coef0 = COEF_WIDTH'(difference);
    end else if (op_flush_high) begin
      coef0 = COEF_WIDTH'(b - (a <<< 2) - SUM_WIDTH'(2));
    end else begin
      coef0 = COEF_WIDTH'(a);
    end
  end

  always_comb begin
    if (op_mix) begin
      next_a = 16'((x <<< 1) - a);
    end else if (op_last) begin
      next_a = 16'(x - a);
    end else begin
      next_a = 16'(x);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid       <= 1'b0;
      stage_write       <= 1'b0;
      stage_keep_b      <= 1'b0;
      stage_add_coef0   <= 1'b0;
      stage_double      <= 1'b0;
      stage_coef0_valid <= 1'b0;
      stage_coef1_valid <= 1'b0;
      stage_tag         <= '0;
      stage_coef0       <= '0;
      stage_b           <= '0;
      stage_x           <= '0;
      stage_a           <= '0;
    end else begin
      stage_valid       <= in_valid;
      stage_write       <= in_valid && !in_flush;
      stage_coef0_valid <= in_valid && (op_pair || op_first_high || op_flush_low);
      stage_coef1_valid <= in_valid && (op_pair || in_flush);
      if (in_valid) begin
        stage_keep_b    <= op_mix || op_last;
        stage_add_coef0 <= op_pair || op_first_high;
        stage_double    <= low && ((op_pair && in_line_two) || (in_flush && in_lines_two));
        stage_tag       <= in_tag;
        stage_coef0     <= coef0;
        stage_b         <= in_b;
        stage_x         <= in_x;
        stage_a         <= next_a;
      end
    end
  end

  // STAGE B
  // Line 2 of a low column adds d[0] twice to stand in for d[-1], and so does
  // the flush of a two-line level.
  assign coef0_wide = SUM_WIDTH'(stage_coef0);
  assign b_wide     = SUM_WIDTH'(stage_b);
  assign x_wide     = SUM_WIDTH'(stage_x);
  assign coef1      = COEF_WIDTH'((b_wide + coef0_wide + (stage_double ? coef0_wide : ZERO)) >>> 2);
  assign next_b     = stage_keep_b ? stage_b
                    : B_WIDTH'((x_wide <<< 2) + SUM_WIDTH'(2) + (stage_add_coef0 ? coef0_wide : ZERO));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      out_write       <= 1'b0;
      out_tag         <= '0;
      out_a           <= '0;
      out_b           <= '0;
      out_coef0_valid <= 1'b0;
      out_coef0       <= '0;
      out_coef1_valid <= 1'b0;
      out_coef1       <= '0;
    end else begin
      result_valid    <= stage_valid;
      out_write       <= stage_write;
      out_coef0_valid <= stage_coef0_valid;
      out_coef1_valid <= stage_coef1_valid;
      if (stage_valid) begin
        out_tag   <= stage_tag;
        out_a     <= stage_a;
        out_b     <= next_b;
        out_coef0 <= stage_coef0;
        out_coef1 <= coef1;
      end
    end
  end

  assign busy = stage_valid || result_valid;

endmodule
