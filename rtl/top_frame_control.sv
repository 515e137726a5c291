// Frame in progress, frame end and the frame counter.
module top_frame_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic [3:0]  plane_frame_end,   // pulse per plane from the packet buffer
  input  logic        cfg_summary,

  output logic        frame_busy,
  output logic        summary_request,
  output logic [31:0] frame_count
);

  // PLANE ENDS
  logic [3:0] ends_seen;
  logic [3:0] ends_now;
  logic       frame_done;

  assign ends_now   = ends_seen | plane_frame_end;
  assign frame_done = frame_busy && ends_now == 4'b1111;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      ends_seen  <= '0;
    end else if (frame_start) begin
      frame_busy <= 1'b1;
      ends_seen  <= '0;
    end else if (frame_done) begin
      frame_busy <= 1'b0;
      ends_seen  <= '0;
    end else if (frame_busy) begin
      ends_seen  <= ends_now;
    end
  end

  // FRAME COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  assign summary_request = frame_done && cfg_summary;

endmodule
