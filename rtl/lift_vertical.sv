// Level 2 or 3 vertical lifting, low and high columns in one row buffer.
module lift_vertical #(
  parameter int COLUMN_WIDTH = 9,     // low columns at 0, high columns at 2**COLUMN_WIDTH
  parameter bit WIDE_HIGH_B  = 1'b0,  // b of a high column has a 17th bit, kept in flops
  parameter bit ROW_EDGES    = 1'b1,  // out_first and out_last are used
  parameter int X_WIDTH      = 16,
  parameter int COEF_WIDTH   = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // FRAME
  input  logic                          frame_start,
  input  logic [11:0]                   lines,

  // COLUMN EVENTS, AT LEAST TWO CYCLES APART
  input  logic                          event_valid,
  input  logic                          event_last,
  input  logic [COLUMN_WIDTH-1:0]       event_column,
  input  logic                          flush_valid,
  input  logic                          flush_last,
  input  logic [COLUMN_WIDTH-1:0]       flush_column,

  // HORIZONTAL RESULT, TWO CYCLES AFTER THE EVENT
  input  logic                          sample_valid,
  input  logic signed [X_WIDTH-1:0]     sample_low,
  input  logic signed [X_WIDTH-1:0]     sample_high,

  // ROW BUFFER
  output logic                          rowbuf_read,
  output logic [COLUMN_WIDTH:0]         rowbuf_read_addr,
  input  logic [31:0]                   rowbuf_dout,
  output logic [31:0]                   rowbuf_q,
  output logic                          rowbuf_write,
  output logic [COLUMN_WIDTH:0]         rowbuf_write_addr,
  output logic [31:0]                   rowbuf_data,

  // RESULT
  output logic                          out_high,
  output logic                          out_first,
  output logic                          out_last,
  output logic                          coef0_valid,
  output logic signed [COEF_WIDTH-1:0]  coef0,
  output logic                          coef1_valid,
  output logic signed [COEF_WIDTH-1:0]  coef1,

  output logic                          busy
);

  localparam int TAG_WIDTH = ROW_EDGES ? COLUMN_WIDTH + 3 : COLUMN_WIDTH + 1;
  localparam int B_WIDTH   = WIDE_HIGH_B ? 17 : 16;

  logic [11:0]                   line;
  logic                          event_any;
  logic                          high_pending;

  logic                          read_high;
  logic                          read_flush;
  logic [5:0]                    read_line;

  logic                          access_valid;
  logic                          access_high;
  logic                          access_flush;
  logic [5:0]                    access_line;
  logic [COLUMN_WIDTH-1:0]       access_column;
  logic [TAG_WIDTH-1:0]          access_tag;

  logic                          operand_valid;
  logic                          operand_high;
  logic                          operand_flush;
  logic [5:0]                    operand_line;
  logic [TAG_WIDTH-1:0]          operand_tag;
  logic signed [X_WIDTH-1:0]     operand_x;
  logic signed [B_WIDTH-1:0]     operand_b;

  logic                          result_write;
  logic [TAG_WIDTH-1:0]          result_tag;
  logic signed [15:0]            result_a;
  logic signed [B_WIDTH-1:0]     result_b;
  logic                          column_busy;

  // LINE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (frame_start) begin
      line <= '0;
    end else if (event_valid && event_last) begin
      line <= line + 1'b1;
    end
  end

  // READ
  // An event reads its low column and, one cycle later, its high column.
  assign event_any = event_valid || flush_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending     <= 1'b0;
      rowbuf_read      <= 1'b0;
      rowbuf_read_addr <= '0;
      read_high        <= 1'b0;
      read_flush       <= 1'b0;
      read_line        <= '0;
    end else begin
      high_pending <= event_any;
      rowbuf_read  <= event_any || high_pending;
      read_high    <= high_pending;
      if (event_any) begin
        rowbuf_read_addr <= {1'b0, flush_valid ? flush_column : event_column};
        read_flush       <= flush_valid;
        read_line        <= {line == 12'd0, line == 12'd1, line == 12'd2, line[0],
                             line == lines - 1'b1, lines == 12'd2};
      end else if (high_pending) begin
        rowbuf_read_addr <= {1'b1, rowbuf_read_addr[COLUMN_WIDTH-1:0]};
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_high   <= 1'b0;
      access_flush  <= 1'b0;
      access_line   <= '0;
      access_column <= '0;
    end else begin
      access_valid <= rowbuf_read;
      if (rowbuf_read) begin
        access_high   <= read_high;
        access_flush  <= read_flush;
        access_line   <= read_line;
        access_column <= rowbuf_read_addr[COLUMN_WIDTH-1:0];
      end
    end
  end

  // ROW EDGE FLAGS
  if (ROW_EDGES) begin : g_edges
    logic read_last;
    logic access_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_last   <= 1'b0;
        access_last <= 1'b0;
      end else begin
        if (event_any) begin
          read_last <= flush_valid ? flush_last : event_last;
        end
        if (rowbuf_read) begin
          access_last <= read_last;
        end
      end
    end

    assign access_tag = {access_high, access_column == '0, access_last, access_column};
    assign out_first  = result_tag[TAG_WIDTH-2];
    assign out_last   = result_tag[TAG_WIDTH-3];
  end else begin : g_no_edges
    assign access_tag = {access_high, access_column};
    assign out_first  = 1'b0;
    assign out_last   = 1'b0;
  end

  // OPERAND
  // DOUT goes straight into its register, so the read path ends at the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rowbuf_q      <= '0;
      operand_valid <= 1'b0;
      operand_high  <= 1'b0;
      operand_flush <= 1'b0;
      operand_line  <= '0;
      operand_tag   <= '0;
      operand_x     <= '0;
    end else begin
      rowbuf_q      <= rowbuf_dout;
      operand_valid <= access_valid;
      if (access_valid) begin
        operand_high  <= access_high;
        operand_flush <= access_flush;
        operand_line  <= access_line;
        operand_tag   <= access_tag;
        operand_x     <= access_high ? sample_high : sample_low;
      end
    end
  end

  // HIGH COLUMN b, BIT 16
  if (WIDE_HIGH_B) begin : g_wide
    logic [2**COLUMN_WIDTH-1:0] high_b_msb;
    logic                       operand_b_msb;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_b_msb    <= '0;
        operand_b_msb <= 1'b0;
      end else begin
        operand_b_msb <= high_b_msb[access_column];
        if (result_write && result_tag[TAG_WIDTH-1]) begin
          high_b_msb[result_tag[COLUMN_WIDTH-1:0]] <= result_b[B_WIDTH-1];
        end
      end
    end

    assign operand_b = operand_high ? {operand_b_msb, rowbuf_q[31:16]} : {rowbuf_q[31], rowbuf_q[31:16]};
  end else begin : g_narrow
    assign operand_b = rowbuf_q[31:16];
  end

  // COLUMN STEP
  lift_column #(
    .X_WIDTH   (X_WIDTH),
    .COEF_WIDTH(COEF_WIDTH),
    .B_WIDTH   (B_WIDTH),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_column (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (operand_valid),
    .in_high        (operand_high),
    .in_flush       (operand_flush),
    .in_line_zero   (operand_line[5]),
    .in_line_one    (operand_line[4]),
    .in_line_two    (operand_line[3]),
    .in_line_odd    (operand_line[2]),
    .in_line_last   (operand_line[1]),
    .in_lines_two   (operand_line[0]),
    .in_tag         (operand_tag),
    .in_a           (rowbuf_q[15:0]),
    .in_b           (operand_b),
    .in_x           (operand_x),
    .out_write      (result_write),
    .out_tag        (result_tag),
    .out_a          (result_a),
    .out_b          (result_b),
    .out_coef0_valid(coef0_valid),
    .out_coef0      (coef0),
    .out_coef1_valid(coef1_valid),
    .out_coef1      (coef1),
    .busy           (column_busy)
  );

  // WRITE BACK
  assign rowbuf_write      = result_write;
  assign rowbuf_write_addr = {result_tag[TAG_WIDTH-1], result_tag[COLUMN_WIDTH-1:0]};
  assign rowbuf_data       = {result_b[15:0], result_a};
  assign out_high          = result_tag[TAG_WIDTH-1];

  assign busy = high_pending || rowbuf_read || access_valid || operand_valid || column_busy;

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  // EVENT SPACING AND SAMPLE ALIGNMENT
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(event_any && high_pending));
      assert (!(event_valid && flush_valid));
      assert (!(access_valid && !access_flush && !access_high && !sample_valid));
    end
  end

endmodule
