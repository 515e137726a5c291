// MBIST sequencer for the partition engines and the output buffer engines.
module mbist_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mbist_request,
  input  logic            frame_busy,
  input  logic            buffer_drained,

  output logic            bist_start,        // to all four planes
  input  logic [3:0]      bist_done,
  input  logic [3:0][3:0] bist_fail,

  output logic            obuf_start,
  input  logic            obuf_done,
  input  logic [3:0]      obuf_fail,

  output logic            mbist_busy,
  output logic            status_hold,
  output logic            mbist_timeout,
  output logic            result_request,
  output logic [31:0]     mbist_result
);

  localparam logic [31:0] TIMEOUT_RESULT = 32'h800F_FFFF;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_FRAME,
    WAIT_DRAIN,
    TEST_PLANES,
    TEST_BUFFER,
    RELEASE
  } state_t;

  state_t state;

  // PARTITION RESULT REGISTERS
  logic [3:0]      bist_done_q;
  logic [3:0][3:0] bist_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_q <= '0;
      bist_fail_q <= '0;
    end else begin
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
    end
  end

  // SEQUENCE
  // The drain flag is ignored in the first cycle of the wait, because a status
  // packet handed over in the cycle before may not show in it yet. Frames stay
  // refused until every engine has dropped its done flag, so that no plane
  // sees px_sof while it still leaves MBIST.
  logic [15:0] wait_count;
  logic [15:0] plane_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      status_hold    <= 1'b0;
      wait_count     <= '0;
      plane_fail     <= '0;
      bist_start     <= 1'b0;
      obuf_start     <= 1'b0;
      mbist_timeout  <= 1'b0;
      result_request <= 1'b0;
      mbist_result   <= '0;
    end else begin
      mbist_timeout  <= 1'b0;
      result_request <= 1'b0;

      case (state)
        IDLE: begin
          if (mbist_request) begin
            state <= WAIT_FRAME;
          end
        end

        WAIT_FRAME: begin
          wait_count <= '0;
          if (!frame_busy) begin
            state       <= WAIT_DRAIN;
            status_hold <= 1'b1;
          end
        end

        WAIT_DRAIN: begin
          wait_count <= wait_count + 16'd1;
          if (wait_count != '0 && buffer_drained) begin
            state      <= TEST_PLANES;
            bist_start <= 1'b1;
          end else if (wait_count == 16'hFFFF) begin
            state          <= IDLE;
            status_hold    <= 1'b0;
            mbist_timeout  <= 1'b1;
            result_request <= 1'b1;
            mbist_result   <= TIMEOUT_RESULT;
          end
        end

        TEST_PLANES: begin
          if (bist_done_q == 4'b1111) begin
            state      <= TEST_BUFFER;
            plane_fail <= bist_fail_q;
            obuf_start <= 1'b1;
          end
        end

        TEST_BUFFER: begin
          if (obuf_done) begin
            state          <= RELEASE;
            bist_start     <= 1'b0;
            obuf_start     <= 1'b0;
            result_request <= 1'b1;
            mbist_result   <= {1'b1, 11'd0, obuf_fail, plane_fail};
          end
        end

        RELEASE: begin
          if (bist_done_q == '0 && !obuf_done) begin
            state       <= IDLE;
            status_hold <= 1'b0;
          end
        end

        default: begin
          state       <= IDLE;
          status_hold <= 1'b0;
        end
      endcase
    end
  end

  assign mbist_busy = state != IDLE;

endmodule
