// Level 1 vertical lifting, low and high columns side by side in two row buffers.
module lift_vertical_level1 #(
  parameter int X_WIDTH    = 14,
  parameter int COEF_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // LINE
  input  logic                          line_zero,
  input  logic                          line_one,
  input  logic                          line_two,
  input  logic                          line_odd,
  input  logic                          line_last,

  // COLUMN EVENTS
  input  logic                          event_valid,
  input  logic                          event_last,
  input  logic [9:0]                    event_column,
  input  logic                          flush_valid,
  input  logic                          flush_last,
  input  logic [9:0]                    flush_column,

  // HORIZONTAL RESULT, TWO CYCLES AFTER THE EVENT
  input  logic                          sample_valid,
  input  logic signed [X_WIDTH-1:0]     sample_low,
  input  logic signed [X_WIDTH-1:0]     sample_high,

  // ROW BUFFERS
  output logic                          rowbuf_read,
  output logic [9:0]                    rowbuf_read_addr,
  input  logic [31:0]                   low_dout,
  input  logic [31:0]                   high_dout,
  output logic [31:0]                   low_q,
  output logic [31:0]                   high_q,
  output logic                          low_write,
  output logic [9:0]                    low_write_addr,
  output logic [31:0]                   low_data,
  output logic                          high_write,
  output logic [9:0]                    high_write_addr,
  output logic [31:0]                   high_data,

  // RESULT
  output logic                          lh_valid,
  output logic signed [COEF_WIDTH-1:0]  lh,
  output logic                          ll_valid,
  output logic signed [COEF_WIDTH-1:0]  ll,
  output logic                          ll_first,
  output logic                          ll_last,
  output logic                          hh_valid,
  output logic signed [COEF_WIDTH-1:0]  hh,
  output logic                          hl_valid,
  output logic signed [COEF_WIDTH-1:0]  hl,

  output logic                          busy
);

  localparam int TAG_WIDTH = 12;

  logic                          event_any;

  logic                          read_flush;
  logic [4:0]                    read_line;
  logic                          read_last;

  logic                          access_valid;
  logic                          access_flush;
  logic [4:0]                    access_line;
  logic                          access_last;
  logic [9:0]                    access_column;

  logic                          operand_valid;
  logic                          operand_flush;
  logic [4:0]                    operand_line;
  logic [TAG_WIDTH-1:0]          operand_tag;
  logic signed [X_WIDTH-1:0]     x_low;
  logic signed [X_WIDTH-1:0]     x_high;

  logic [TAG_WIDTH-1:0]          low_tag;
  logic signed [15:0]            low_a;
  logic signed [15:0]            low_b;
  logic                          low_busy;
  logic [9:0]                    high_tag;
  logic signed [15:0]            high_a;
  logic signed [15:0]            high_b;
  logic                          high_busy;

  assign event_any = event_valid || flush_valid;

  // READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rowbuf_read      <= 1'b0;
      rowbuf_read_addr <= '0;
      read_flush       <= 1'b0;
      read_line        <= '0;
      read_last        <= 1'b0;
    end else begin
      rowbuf_read <= event_any;
      if (event_any) begin
        rowbuf_read_addr <= flush_valid ? flush_column : event_column;
        read_flush       <= flush_valid;
        read_line        <= {line_zero, line_one, line_two, line_odd, line_last};
        read_last        <= flush_valid ? flush_last : event_last;
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_flush  <= 1'b0;
      access_line   <= '0;
      access_last   <= 1'b0;
      access_column <= '0;
    end else begin
      access_valid <= rowbuf_read;
      if (rowbuf_read) begin
        access_flush  <= read_flush;
        access_line   <= read_line;
        access_last   <= read_last;
        access_column <= rowbuf_read_addr;
      end
    end
  end

  // OPERAND
  // Every DOUT goes straight into its register, so the read path ends at the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q         <= '0;
      high_q        <= '0;
      operand_valid <= 1'b0;
      operand_flush <= 1'b0;
      operand_line  <= '0;
      operand_tag   <= '0;
      x_low         <= '0;
      x_high        <= '0;
    end else begin
      low_q         <= low_dout;
      high_q        <= high_dout;
      operand_valid <= access_valid;
      if (access_valid) begin
        operand_flush <= access_flush;
        operand_line  <= access_line;
        operand_tag   <= {access_column == '0, access_last, access_column};
        x_low         <= sample_low;
        x_high        <= sample_high;
      end
    end
  end

  // LOW COLUMN
  lift_column #(
    .X_WIDTH   (X_WIDTH),
    .COEF_WIDTH(COEF_WIDTH),
    .B_WIDTH   (16),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_low (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (operand_valid),
    .in_high        (1'b0),
    .in_flush       (operand_flush),
    .in_line_zero   (operand_line[4]),
    .in_line_one    (operand_line[3]),
    .in_line_two    (operand_line[2]),
    .in_line_odd    (operand_line[1]),
    .in_line_last   (operand_line[0]),
    .in_lines_two   (1'b0),
    .in_tag         (operand_tag),
    .in_a           (low_q[15:0]),
    .in_b           (low_q[31:16]),
    .in_x           (x_low),
    .out_write      (low_write),
    .out_tag        (low_tag),
    .out_a          (low_a),
    .out_b          (low_b),
    .out_coef0_valid(lh_valid),
    .out_coef0      (lh),
    .out_coef1_valid(ll_valid),
    .out_coef1      (ll),
    .busy           (low_busy)
  );

  // HIGH COLUMN
  lift_column #(
    .X_WIDTH   (X_WIDTH),
    .COEF_WIDTH(COEF_WIDTH),
    .B_WIDTH   (16),
    .TAG_WIDTH (10)
  ) u_high (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (operand_valid),
    .in_high        (1'b1),
    .in_flush       (operand_flush),
    .in_line_zero   (operand_line[4]),
    .in_line_one    (operand_line[3]),
    .in_line_two    (operand_line[2]),
    .in_line_odd    (operand_line[1]),
    .in_line_last   (operand_line[0]),
    .in_lines_two   (1'b0),
    .in_tag         (operand_tag[9:0]),
    .in_a           (high_q[15:0]),
    .in_b           (high_q[31:16]),
    .in_x           (x_high),
    .out_write      (high_write),
    .out_tag        (high_tag),
    .out_a          (high_a),
    .out_b          (high_b),
    .out_coef0_valid(hh_valid),
    .out_coef0      (hh),
    .out_coef1_valid(hl_valid),
    .out_coef1      (hl),
    .busy           (high_busy)
  );

  // WRITE BACK
  assign low_write_addr  = low_tag[9:0];
  assign low_data        = {low_b, low_a};
  assign high_write_addr = high_tag;
  assign high_data       = {high_b, high_a};
  assign ll_first        = low_tag[11];
  assign ll_last         = low_tag[10];

  assign busy = rowbuf_read || access_valid || operand_valid || low_busy || high_busy;

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  // EVENT SOURCES AND SAMPLE ALIGNMENT
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(event_valid && flush_valid));
      assert (!(access_valid && !access_flush && !sample_valid));
    end
  end

endmodule
