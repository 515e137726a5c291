// Horizontal 5/3 lifting step of one wavelet level.
module lift_horizontal #(
  parameter bit PAIRED       = 1'b0,  // a whole sample pair arrives in one cycle
  parameter int IN_WIDTH     = 16,
  parameter int WIDTH        = 16,
  parameter int COLUMN_WIDTH = 10
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // SAMPLES
  input  logic                          in_valid,
  input  logic                          in_first,      // first sample or pair of a line
  input  logic                          in_last,       // last sample or pair of a line
  input  logic signed [IN_WIDTH-1:0]    in_sample,     // the sample, or the even one of a pair
  input  logic signed [IN_WIDTH-1:0]    in_pair_odd,   // odd sample of a pair

  // COLUMN EVENT
  output logic                          event_valid,
  output logic                          event_last,
  output logic [COLUMN_WIDTH-1:0]       event_column,

  // COLUMN RESULT, TWO CYCLES AFTER ITS EVENT
  output logic                          out_valid,
  output logic signed [WIDTH-1:0]       out_low,
  output logic signed [WIDTH-1:0]       out_high,

  output logic                          busy
);

  localparam int SUM_WIDTH = WIDTH + 2;

  logic                          even_arrival;
  logic                          odd_arrival;
  logic                          tail_pending;
  logic signed [IN_WIDTH-1:0]    even_hold;
  logic signed [IN_WIDTH-1:0]    odd_hold;
  logic signed [SUM_WIDTH-1:0]   next_even;
  logic signed [WIDTH-1:0]       high;

  logic                          stage1_valid;
  logic                          stage1_first;
  logic signed [WIDTH-1:0]       stage1_high;
  logic signed [WIDTH-1:0]       stage1_even;
  logic signed [WIDTH-1:0]       high_left;
  logic signed [WIDTH-1:0]       high_before;
  logic signed [SUM_WIDTH-1:0]   update;

  // SAMPLE PHASE
  if (PAIRED) begin : g_paired
    assign even_arrival = in_valid;
    assign odd_arrival  = in_valid;
  end else begin : g_single
    logic odd_phase;

    assign even_arrival = in_valid && !odd_phase;
    assign odd_arrival  = in_valid && odd_phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_phase <= 1'b0;
      end else if (in_valid) begin
        odd_phase <= !odd_phase;
      end
    end
  end

  // PREDICT
  // Column n-1 is complete once the even sample of pair n is in. The line end
  // mirrors x[2M] = x[2M-2] one cycle after the last pair.
  assign event_valid = (even_arrival && !in_first) || tail_pending;
  assign event_last  = tail_pending;
  assign next_even   = tail_pending ? SUM_WIDTH'(even_hold) : SUM_WIDTH'(in_sample);
  assign high        = WIDTH'(SUM_WIDTH'(odd_hold) - ((SUM_WIDTH'(even_hold) + next_even) >>> 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_hold    <= '0;
      odd_hold     <= '0;
      tail_pending <= 1'b0;
      event_column <= '0;
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_high  <= '0;
      stage1_even  <= '0;
    end else begin
      if (even_arrival) begin
        even_hold <= in_sample;
      end
      if (odd_arrival) begin
        odd_hold <= PAIRED ? in_pair_odd : in_sample;
      end
      tail_pending <= odd_arrival && in_last;

      if (event_valid) begin
        event_column <= event_last ? '0 : event_column + 1'b1;
      end

      stage1_valid <= event_valid;
      if (event_valid) begin
        stage1_first <= (event_column == '0);
        stage1_high  <= high;
        stage1_even  <= WIDTH'(even_hold);
      end
    end
  end

  // UPDATE
  // H[-1] = H[0] at the line start.
  assign high_before = stage1_first ? stage1_high : high_left;
  assign update      = (SUM_WIDTH'(high_before) + SUM_WIDTH'(stage1_high) + SUM_WIDTH'(2)) >>> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_left <= '0;
      out_valid <= 1'b0;
      out_low   <= '0;
      out_high  <= '0;
    end else begin
      out_valid <= stage1_valid;
      if (stage1_valid) begin
        high_left <= stage1_high;
        out_low   <= WIDTH'(SUM_WIDTH'(stage1_even) + update);
        out_high  <= stage1_high;
      end
    end
  end

  assign busy = tail_pending || stage1_valid || out_valid;

endmodule
