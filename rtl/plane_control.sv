// Frame sequencing of a plane: pair and line count, flush passes and frame end.
module plane_control (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic [10:0] cfg_cols,
  input  logic [11:0] cfg_lines,

  // PIXEL PAIRS
  input  logic        px_valid,
  input  logic        px_sof,
  input  logic        px_sol,
  input  logic        px_eof,
  output logic        pair_valid,
  output logic        pair_first,
  output logic        pair_last,

  // LEVEL 1 LINE
  input  logic        line_done,      // tail event of a level 1 line
  output logic        line_zero,
  output logic        line_one,
  output logic        line_two,
  output logic        line_odd,
  output logic        line_last,

  // FLUSH PASSES
  output logic        flush1_valid,
  output logic        flush2_valid,
  output logic        flush3_valid,
  output logic        flush_last,
  output logic [9:0]  flush_column,

  // DATAPATH
  input  logic        datapath_busy,

  // CODER
  output logic        frame_start,
  output logic        frame_end,
  input  logic        frame_done
);

  typedef enum logic [3:0] {
    IDLE,
    LINES,
    DRAIN1,
    FLUSH1,
    DRAIN2,
    FLUSH2,
    DRAIN3,
    FLUSH3,
    DRAIN_END,
    WAIT_DONE
  } state_t;

  state_t      state;
  logic [10:0] column;
  logic [10:0] pair_column;
  logic [11:0] line;
  logic [1:0]  pace;
  logic        flush_any;
  logic [9:0]  flush_end;
  logic        eof_seen;

  // PAIRS
  // px_sol restarts the column count, and pair cfg_cols - 1 ends the line.
  assign pair_valid  = px_valid && ((state == LINES) || ((state == IDLE) && px_sof));
  assign pair_column = (px_sol || (state == IDLE)) ? '0 : column;
  assign pair_first  = (pair_column == '0);
  assign pair_last   = (pair_column == cfg_cols - 1'b1);

  // LEVEL 1 LINE FLAGS
  assign line_zero = (line == 12'd0);
  assign line_one  = (line == 12'd1);
  assign line_two  = (line == 12'd2);
  assign line_odd  = line[0];
  assign line_last = (line == cfg_lines - 1'b1);

  // FLUSH PACE
  // Level 1 reads one column every three cycles, levels 2 and 3 one low and
  // high column pair every four. All four planes flush together after the
  // frame's last row, so this pace also keeps the link within its rate.
  assign flush_any    = (pace == 2'd0) && ((state == FLUSH1) || (state == FLUSH2) || (state == FLUSH3));
  assign flush1_valid = flush_any && (state == FLUSH1);
  assign flush2_valid = flush_any && (state == FLUSH2);
  assign flush3_valid = flush_any && (state == FLUSH3);

  assign flush_end = (state == FLUSH1) ? cfg_cols[9:0] - 1'b1
                   : (state == FLUSH2) ? cfg_cols[10:1] - 1'b1
                   : {1'b0, cfg_cols[10:2]} - 1'b1;

  assign flush_last = (flush_column == flush_end);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      column       <= '0;
      line         <= '0;
      pace         <= '0;
      flush_column <= '0;
      frame_start  <= 1'b0;
      frame_end    <= 1'b0;
      eof_seen     <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_end   <= 1'b0;

      // The end of the frame can arrive before the last line's tail event.
      if (state == IDLE) begin
        eof_seen <= 1'b0;
      end else if (px_eof) begin
        eof_seen <= 1'b1;
      end

      if (pair_valid) begin
        column <= pair_last ? '0 : pair_column + 1'b1;
      end

      case (state)
        IDLE: begin
          if (pair_valid) begin
            state       <= LINES;
            line        <= '0;
            frame_start <= 1'b1;
          end
        end

        LINES: begin
          if (line_done) begin
            line <= line + 1'b1;
            if (line_last) begin
              state <= DRAIN1;
            end
          end
        end

        DRAIN1: begin
          pace         <= '0;
          flush_column <= '0;
          if (!datapath_busy && eof_seen) begin
            state <= FLUSH1;
          end
        end

        DRAIN2, DRAIN3: begin
          pace         <= '0;
          flush_column <= '0;
          if (!datapath_busy) begin
            state <= state_t'(state + 1'b1);
          end
        end

        FLUSH1, FLUSH2, FLUSH3: begin
          pace <= ((state == FLUSH1) && (pace == 2'd2)) ? 2'd0 : pace + 1'b1;
          if (flush_any) begin
            flush_column <= flush_column + 1'b1;
            if (flush_last) begin
              state <= state_t'(state + 1'b1);
            end
          end
        end

        DRAIN_END: begin
          if (!datapath_busy) begin
            state     <= WAIT_DONE;
            frame_end <= 1'b1;
          end
        end

        default: begin  // WAIT_DONE
          if (frame_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  // LINE START
  // The line count moves with the tail event, one cycle after the last pair,
  // so the next line must not start in that cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(pair_valid && line_done));
    end
  end

endmodule
