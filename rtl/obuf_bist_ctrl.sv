// Output buffer MBIST order, port A in core_clk and then port B in link_clk.
module obuf_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_start,
  output logic       mbist_done,
  output logic [3:0] mbist_fail,

  // PORT A ENGINE
  output logic       a_start,
  input  logic       a_done,
  input  logic [3:0] a_fail,

  // PORT B ENGINE, LEVELS SYNCHRONIZED BOTH WAYS
  output logic       b_start,
  input  logic       b_done,
  input  logic [3:0] b_fail
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_PORT_A  = 3'd1;
  localparam logic [2:0] STATE_PORT_B  = 3'd2;
  localparam logic [2:0] STATE_RESULT  = 3'd3;
  localparam logic [2:0] STATE_DONE    = 3'd4;
  localparam logic [2:0] STATE_RELEASE = 3'd5;

  logic [2:0] state;
  logic       start_taken;   // this high level of mbist_start has had its run
  logic [3:0] port_a_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      start_taken <= 1'b1;
      port_a_fail <= '0;
      a_start     <= 1'b0;
      b_start     <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= '0;
    end else begin
      // A start level present at reset waits for its next rise.
      if (!mbist_start) begin
        start_taken <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (mbist_start && !start_taken && !b_done) begin
            state       <= STATE_PORT_A;
            start_taken <= 1'b1;
            a_start     <= 1'b1;
            mbist_fail  <= '0;
          end
        end
        STATE_PORT_A: begin
          if (a_done) begin
            state       <= STATE_PORT_B;
            port_a_fail <= a_fail;
            a_start     <= 1'b0;
            b_start     <= 1'b1;
          end
        end
        STATE_PORT_B: begin
          // The fail levels settle a link cycle before done, so they are taken a cycle after it.
          if (b_done) begin
            state <= STATE_RESULT;
          end
        end
        STATE_RESULT: begin
          state      <= STATE_DONE;
          mbist_fail <= port_a_fail | b_fail;
          mbist_done <= 1'b1;
        end
        STATE_DONE: begin
          if (!mbist_start) begin
            state      <= STATE_RELEASE;
            mbist_done <= 1'b0;
            b_start    <= 1'b0;
          end
        end
        default: begin
          if (!b_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
