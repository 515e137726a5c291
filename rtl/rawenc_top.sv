// Top level of the four-plane raw image encoder.
module rawenc_top (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0] scan_in,           // 18:16 are taken by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0] scan_out,

  input  logic [47:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_type,
  input  logic        pix_sof,
  input  logic        pix_sol,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready
);

  // RESETS
  logic core_reset_n;
  logic link_reset_n;

  reset_sync #(
    .STAGES(2)
  ) u_core_reset (
    .clk      (core_clk),
    .pin_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_reset_n)
  );

  reset_sync #(
    .STAGES(1)
  ) u_link_reset (
    .clk      (link_clk),
    .pin_rst_n(link_rst_n),
    .test_mode(test_mode),
    .rst_n    (link_reset_n)
  );

  // PIXEL BUS PIN REGISTER
  logic [47:0] pin_data;
  logic        pin_valid;
  logic        pin_type;
  logic        pin_sof;
  logic        pin_sol;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pin_data  <= '0;
      pin_valid <= 1'b0;
      pin_type  <= 1'b0;
      pin_sof   <= 1'b0;
      pin_sol   <= 1'b0;
    end else begin
      pin_data  <= pix_data;
      pin_valid <= pix_valid;
      pin_type  <= pix_type;
      pin_sof   <= pix_sof;
      pin_sol   <= pix_sol;
    end
  end

  // CONFIGURATION AND STATUS
  logic        frame_busy;
  logic        frame_start;
  logic        frame_drop;
  logic        format_error;
  logic        summary_request;
  logic [31:0] frame_count;

  logic [10:0] cfg_cols;
  logic [11:0] cfg_lines;
  logic        cfg_escape;
  logic        cfg_summary;
  logic [7:0]  status;

  logic        read_request;
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic        queue_drop;

  logic        mbist_request;
  logic        mbist_busy;
  logic        status_hold;
  logic        mbist_timeout;
  logic        result_request;
  logic [31:0] mbist_result;

  logic [3:0]  region_overflow;
  logic [3:0]  plane_frame_end;

  cfg_registers u_cfg (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .word_valid     (pin_valid && pin_type),
    .opcode         (pin_data[47:44]),
    .address        (pin_data[39:32]),
    .data           (pin_data[31:0]),
    .frame_busy     (frame_busy),
    .mbist_busy     (mbist_busy),
    .frame_count    (frame_count),
    .mbist_result   (mbist_result),
    .region_overflow(region_overflow),
    .frame_drop     (frame_drop),
    .format_error   (format_error),
    .queue_drop     (queue_drop),
    .mbist_timeout  (mbist_timeout),
    .cfg_cols       (cfg_cols),
    .cfg_lines      (cfg_lines),
    .cfg_escape     (cfg_escape),
    .cfg_summary    (cfg_summary),
    .status         (status),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_value     (read_value),
    .mbist_request  (mbist_request)
  );

  top_frame_control u_frame (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .frame_start    (frame_start),
    .plane_frame_end(plane_frame_end),
    .cfg_summary    (cfg_summary),
    .frame_busy     (frame_busy),
    .summary_request(summary_request),
    .frame_count    (frame_count)
  );

  // BAYER SPLITTER
  logic [3:0][23:0] px_data;
  logic [3:0]       px_valid;
  logic [3:0]       px_sof;
  logic [3:0]       px_sol;
  logic             px_eof;

  bayer_splitter u_splitter (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .pixel_valid (pin_valid && !pin_type),
    .pixel_data  (pin_data),
    .pixel_sof   (pin_sof),
    .pixel_sol   (pin_sol),
    .cfg_cols    (cfg_cols),
    .cfg_lines   (cfg_lines),
    .frame_busy  (frame_busy),
    .mbist_busy  (mbist_busy),
    .frame_start (frame_start),
    .frame_drop  (frame_drop),
    .format_error(format_error),
    .px_data     (px_data),
    .px_valid    (px_valid),
    .px_sof      (px_sof),
    .px_sol      (px_sol),
    .px_eof      (px_eof)
  );

  // MBIST
  logic            bist_start;
  logic [3:0]      bist_done;
  logic [3:0][3:0] bist_fail;
  logic            obuf_start;
  logic            obuf_done;
  logic [3:0]      obuf_fail;
  logic            buffer_drained;

  mbist_sequencer u_mbist (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .mbist_request (mbist_request),
    .frame_busy    (frame_busy),
    .buffer_drained(buffer_drained),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .obuf_start    (obuf_start),
    .obuf_done     (obuf_done),
    .obuf_fail     (obuf_fail),
    .mbist_busy    (mbist_busy),
    .status_hold   (status_hold),
    .mbist_timeout (mbist_timeout),
    .result_request(result_request),
    .mbist_result  (mbist_result)
  );

  // STATUS PACKETS
  logic        status_valid;
  logic [63:0] status_word0;
  logic [63:0] status_word1;
  logic [15:0] status_frame;
  logic        status_ready;

  status_builder u_status (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_value     (read_value),
    .summary_request(summary_request),
    .result_request (result_request),
    .status         (status),
    .frame_count    (frame_count),
    .mbist_result   (mbist_result),
    .hold           (status_hold),
    .queue_drop     (queue_drop),
    .status_valid   (status_valid),
    .status_word0   (status_word0),
    .status_word1   (status_word1),
    .status_frame   (status_frame),
    .status_ready   (status_ready)
  );

  // PARTITIONS
  logic [3:0][63:0] st_data;
  logic [3:0]       st_valid;
  logic [3:0]       st_ready;

  rawenc_plane u_plane0 (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .px_data   (px_data[0]),
    .px_valid  (px_valid[0]),
    .px_sof    (px_sof[0]),
    .px_sol    (px_sol[0]),
    .px_eof    (px_eof),
    .cfg_cols  (cfg_cols),
    .cfg_lines (cfg_lines),
    .cfg_escape(cfg_escape),
    .st_data   (st_data[0]),
    .st_valid  (st_valid[0]),
    .st_ready  (st_ready[0]),
    .bist_start(bist_start),
    .bist_done (bist_done[0]),
    .bist_fail (bist_fail[0])
  );

  rawenc_plane u_plane1 (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .px_data   (px_data[1]),
    .px_valid  (px_valid[1]),
    .px_sof    (px_sof[1]),
    .px_sol    (px_sol[1]),
    .px_eof    (px_eof),
    .cfg_cols  (cfg_cols),
    .cfg_lines (cfg_lines),
    .cfg_escape(cfg_escape),
    .st_data   (st_data[1]),
    .st_valid  (st_valid[1]),
    .st_ready  (st_ready[1]),
    .bist_start(bist_start),
    .bist_done (bist_done[1]),
    .bist_fail (bist_fail[1])
  );

  rawenc_plane u_plane2 (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .px_data   (px_data[2]),
    .px_valid  (px_valid[2]),
    .px_sof    (px_sof[2]),
    .px_sol    (px_sol[2]),
    .px_eof    (px_eof),
    .cfg_cols  (cfg_cols),
    .cfg_lines (cfg_lines),
    .cfg_escape(cfg_escape),
    .st_data   (st_data[2]),
    .st_valid  (st_valid[2]),
    .st_ready  (st_ready[2]),
    .bist_start(bist_start),
    .bist_done (bist_done[2]),
    .bist_fail (bist_fail[2])
  );

  rawenc_plane u_plane3 (
    .core_clk  (core_clk),
    .core_rst_n(core_reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .px_data   (px_data[3]),
    .px_valid  (px_valid[3]),
    .px_sof    (px_sof[3]),
    .px_sol    (px_sol[3]),
    .px_eof    (px_eof),
    .cfg_cols  (cfg_cols),
    .cfg_lines (cfg_lines),
    .cfg_escape(cfg_escape),
    .st_data   (st_data[3]),
    .st_valid  (st_valid[3]),
    .st_ready  (st_ready[3]),
    .bist_start(bist_start),
    .bist_done (bist_done[3]),
    .bist_fail (bist_fail[3])
  );

  // TOP SCAN CHAINS
  // Chains 16 to 18 are stitched by the scan insertion step, which takes
  // scan_in[18:16] and drives scan_out[18:16] itself.
  assign scan_out[18:16] = '0;

  // PACKET BUFFER
  packet_buffer u_pbuf (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n),
    .st_data        (st_data),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .status_valid   (status_valid),
    .status_word0   (status_word0),
    .status_word1   (status_word1),
    .status_frame   (status_frame),
    .status_ready   (status_ready),
    .plane_frame_end(plane_frame_end),
    .region_overflow(region_overflow),
    .buffer_drained (buffer_drained),
    .mbist_start    (obuf_start),
    .mbist_done     (obuf_done),
    .mbist_fail     (obuf_fail),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (out_ready)
  );

endmodule
