// Coding context of one subband: column, left magnitude, run count and segment means.
module coder_context #(
  parameter int LEVEL        = 1,
  parameter int NUM_SEGMENTS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              escape,
  input  logic [10-LEVEL:0] last_column,   // band line length minus one
  input  logic              hit,           // a coefficient of this band is in the context stage
  input  logic [12+LEVEL:0] magnitude,
  output logic [15:0]       left,
  output logic [15:0]       above,
  output logic [2:0]        run,
  output logic              run_mode,
  output logic              line_end
);

  localparam int MAG_BITS  = 13 + LEVEL;
  localparam int SEG_SHIFT = 10 - $clog2(NUM_SEGMENTS);
  localparam int SEGMENTS  = NUM_SEGMENTS >> (LEVEL - 1);
  localparam int SEG_BITS  = $clog2(SEGMENTS);
  localparam int COL_BITS  = SEG_SHIFT + SEG_BITS;
  localparam int SUM_BITS  = MAG_BITS + SEG_SHIFT;

  // STATE
  logic [COL_BITS-1:0] column;
  logic [MAG_BITS-1:0] left_mag;
  logic [2:0]          run_count;
  logic [SUM_BITS-1:0] sum;
  logic [MAG_BITS-1:0] above_mean;
  logic                first_line;                // means of the previous frame are stale
  logic [MAG_BITS-1:0] mean [SEGMENTS];

  // POSITION
  logic [SEG_BITS-1:0] segment;
  logic [SEG_BITS-1:0] next_segment;
  logic                segment_end;

  assign line_end     = column == last_column;
  assign segment      = column[COL_BITS-1:SEG_SHIFT];
  assign next_segment = segment + 1'b1;
  assign segment_end  = line_end || (&column[SEG_SHIFT-1:0]);

  // RUN COUNT
  logic run_step;

  assign run_mode = !escape && ((run_count != 3'd0) || (left_mag == '0 && above_mean == '0));
  assign run_step = run_mode && magnitude == '0 && !line_end && run_count != 3'd7;

  // SEGMENT SUM AND MEAN
  logic [SUM_BITS-1:0] sum_total;
  logic [MAG_BITS-1:0] mean_new;
  logic [MAG_BITS-1:0] above_next;

  assign sum_total = sum + SUM_BITS'(magnitude);
  assign mean_new  = sum_total[SUM_BITS-1:SEG_SHIFT];

  // A line of one segment writes mean[0] in the same cycle that reads it for the next line.
  always_comb begin
    if (first_line && !line_end) begin
      above_next = '0;
    end else if (line_end) begin
      above_next = (segment == '0) ? mean_new : mean[0];
    end else begin
      above_next = mean[next_segment];
    end
  end

  // CONTEXT REGISTERS
  logic state_clk;

  clock_gate u_state_gate (
    .clk    (clk),
    .enable (hit || clear),
    .scan_en(scan_en),
    .gclk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      column     <= '0;
      left_mag   <= '0;
      run_count  <= '0;
      sum        <= '0;
      above_mean <= '0;
      first_line <= 1'b1;
    end else if (clear) begin
      column     <= '0;
      left_mag   <= '0;
      run_count  <= '0;
      sum        <= '0;
      above_mean <= '0;
      first_line <= 1'b1;
    end else begin
      column     <= line_end ? '0 : column + 1'b1;
      left_mag   <= line_end ? '0 : magnitude;
      run_count  <= run_step ? run_count + 1'b1 : 3'd0;
      sum        <= segment_end ? '0 : sum_total;
      if (segment_end) begin
        above_mean <= above_next;
      end
      if (line_end) begin
        first_line <= 1'b0;
      end
    end
  end

  // SEGMENT MEANS
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_mean
    logic                mean_clk;
    logic [MAG_BITS-1:0] mean_value;

    clock_gate u_mean_gate (
      .clk    (clk),
      .enable (hit && segment_end && segment == SEG_BITS'(s)),
      .scan_en(scan_en),
      .gclk   (mean_clk)
    );

    always_ff @(posedge mean_clk or negedge rst_n) begin
      if (!rst_n) begin
        mean_value <= '0;
      end else begin
        mean_value <= mean_new;
      end
    end

    assign mean[s] = mean_value;
  end

  // OUTPUTS
  assign left  = 16'(left_mag);
  assign above = 16'(above_mean);
  assign run   = run_count;

endmodule
