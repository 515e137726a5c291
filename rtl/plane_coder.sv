// Two-lane Golomb-Rice coder with the subband packers and output stream of one plane.
module plane_coder #(
  parameter int NUM_SEGMENTS = 16   // segments of a level 1 line, 16 to 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [10:0]        cfg_cols,
  input  logic               cfg_escape,
  input  logic               frame_start,
  input  logic               lane0_valid,
  input  logic [3:0]         lane0_band,
  input  logic signed [17:0] lane0_coef,
  input  logic               lane1_valid,
  input  logic [3:0]         lane1_band,
  input  logic signed [17:0] lane1_coef,
  input  logic               frame_end,
  output logic [63:0]        st_data,
  output logic               st_valid,
  input  logic               st_ready,
  output logic               frame_done
);

  localparam int QUEUE_DEPTH  = 32;
  localparam int DRAIN_CYCLES = 7;   // covers the lane pipeline up to the packers

  // CONFIGURATION
  logic [9:0] last_column;
  logic       escape;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
      escape      <= 1'b0;
    end else begin
      last_column <= 10'(cfg_cols - 11'd1);
      escape      <= cfg_escape;
    end
  end

  // FRAME END SEQUENCE
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_FLUSH,
    STATE_FINISH
  } state_t;

  state_t     state;
  logic [2:0] drain_count;
  logic [3:0] flush_tag;
  logic [5:0] queue_count;
  logic       queue_room;
  logic       flush_step;
  logic       eof_step;

  // Up to two flush words are on their way to the queue when its count is seen.
  assign queue_room = queue_count <= 6'(QUEUE_DEPTH - 4);
  assign flush_step = state == STATE_FLUSH && queue_room;
  assign eof_step   = state == STATE_FINISH && queue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      drain_count <= '0;
      flush_tag   <= '0;
    end else if (frame_start) begin
      state       <= STATE_IDLE;
      drain_count <= '0;
      flush_tag   <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (frame_end) begin
            state       <= STATE_DRAIN;
            drain_count <= 3'(DRAIN_CYCLES);
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            state     <= STATE_FLUSH;
            flush_tag <= 4'd0;
          end
        end
        STATE_FLUSH: begin
          if (queue_room) begin
            flush_tag <= flush_tag + 4'd1;
            if (flush_tag == 4'd9) begin
              state <= STATE_FINISH;
            end
          end
        end
        default: begin
          if (queue_room) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // CODER LANES
  logic        word0_valid;
  logic [63:0] word0_data;
  logic        word1_valid;
  logic [63:0] word1_data;

  coder_lane #(
    .NUM_BANDS   (2),
    .SLOT_BITS   (1),
    .TAGS        ({4'd2, 4'd0}),
    .LEVELS      ({2'd1, 2'd1}),
    .NUM_SEGMENTS(NUM_SEGMENTS)
  ) u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .frame_start(frame_start),
    .escape     (escape),
    .last_column(last_column),
    .in_valid   (lane0_valid),
    .in_band    (lane0_band),
    .in_coef    (lane0_coef),
    .flush_valid(flush_step),
    .flush_tag  (flush_tag),
    .eof        (eof_step),
    .word_valid (word0_valid),
    .word_data  (word0_data)
  );

  coder_lane #(
    .NUM_BANDS   (8),
    .SLOT_BITS   (3),
    .TAGS        ({4'd9, 4'd8, 4'd7, 4'd6, 4'd5, 4'd4, 4'd3, 4'd1}),
    .LEVELS      ({2'd3, 2'd3, 2'd3, 2'd3, 2'd2, 2'd2, 2'd2, 2'd1}),
    .NUM_SEGMENTS(NUM_SEGMENTS)
  ) u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .frame_start(frame_start),
    .escape     (escape),
    .last_column(last_column),
    .in_valid   (lane1_valid),
    .in_band    (lane1_band),
    .in_coef    (lane1_coef),
    .flush_valid(flush_step),
    .flush_tag  (flush_tag),
    .eof        (1'b0),
    .word_valid (word1_valid),
    .word_data  (word1_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= word0_valid && word0_data[63:60] == 4'hF;
    end
  end

  // OUTPUT QUEUE
  logic        queue_pop;
  logic [63:0] queue_head;
  logic        queue_empty;
  logic        ready;         // st_ready port register

  word_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .push0  (word0_valid),
    .data0  (word0_data),
    .push1  (word1_valid),
    .data1  (word1_data),
    .pop    (queue_pop),
    .head   (queue_head),
    .empty  (queue_empty),
    .count  (queue_count)
  );

  // STREAM PORT
  // st_ready arrives through its port register, so st_valid rises only two cycles after st_ready was high.
  // Every cycle with st_valid high hands over a word, and the receiver must take the two in flight.
  logic stream_clk;

  assign queue_pop = ready && !queue_empty;

  clock_gate u_stream_gate (
    .clk    (clk),
    .enable (queue_pop),
    .scan_en(scan_en),
    .gclk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      st_data <= '0;
    end else begin
      st_data <= queue_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready    <= 1'b0;
      st_valid <= 1'b0;
    end else begin
      ready    <= st_ready;
      st_valid <= queue_pop;
    end
  end

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lane0_valid || lane0_band == 4'd0 || lane0_band == 4'd2)
    else $error("lane 0 band %0d", lane0_band);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !lane1_valid || lane1_band == 4'd1 || (lane1_band >= 4'd3 && lane1_band <= 4'd9))
    else $error("lane 1 band %0d", lane1_band);

endmodule
