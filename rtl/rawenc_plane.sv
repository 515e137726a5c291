// Plane partition: three-level 5/3 wavelet, two-lane coder and row buffer MBIST.
module rawenc_plane #(
  parameter int NUM_SEGMENTS = 16
) (
  // CLOCK, RESET, TEST
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  // PIXEL PAIRS
  input  logic [23:0] px_data,
  input  logic        px_valid,
  input  logic        px_sof,
  input  logic        px_sol,
  input  logic        px_eof,

  // CONFIGURATION
  input  logic [10:0] cfg_cols,
  input  logic [11:0] cfg_lines,
  input  logic        cfg_escape,

  // STREAM
  output logic [63:0] st_data,
  output logic        st_valid,
  input  logic        st_ready,

  // MBIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // PORT REGISTERS
  logic [23:0] px_data_q;
  logic        px_valid_q;
  logic        px_sof_q;
  logic        px_sol_q;
  logic        px_eof_q;
  logic [10:0] cfg_cols_q;
  logic [11:0] cfg_lines_q;
  logic        cfg_escape_q;
  logic        bist_start_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      px_data_q    <= '0;
      px_valid_q   <= 1'b0;
      px_sof_q     <= 1'b0;
      px_sol_q     <= 1'b0;
      px_eof_q     <= 1'b0;
      cfg_cols_q   <= '0;
      cfg_lines_q  <= '0;
      cfg_escape_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      px_data_q    <= px_data;
      px_valid_q   <= px_valid;
      px_sof_q     <= px_sof;
      px_sol_q     <= px_sol;
      px_eof_q     <= px_eof;
      cfg_cols_q   <= cfg_cols;
      cfg_lines_q  <= cfg_lines;
      cfg_escape_q <= cfg_escape;
      bist_start_q <= bist_start;
    end
  end

  // The flow stitches the scan chains between scan_in and scan_out. test_mode
  // has no function inside the partition.
  assign scan_out = '0;

  // FRAME CONTROL
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        line_zero;
  logic        line_one;
  logic        line_two;
  logic        line_odd;
  logic        line_last;
  logic        flush1_valid;
  logic        flush2_valid;
  logic        flush3_valid;
  logic        flush_last;
  logic [9:0]  flush_column;
  logic        datapath_busy;
  logic        frame_start;
  logic        frame_end;
  logic        frame_done;

  logic        level1_event_valid;
  logic        level1_event_last;
  logic [9:0]  level1_event_column;

  plane_control u_control (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cfg_cols     (cfg_cols_q),
    .cfg_lines    (cfg_lines_q),
    .px_valid     (px_valid_q),
    .px_sof       (px_sof_q),
    .px_sol       (px_sol_q),
    .px_eof       (px_eof_q),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .line_done    (level1_event_valid && level1_event_last),
    .line_zero    (line_zero),
    .line_one     (line_one),
    .line_two     (line_two),
    .line_odd     (line_odd),
    .line_last    (line_last),
    .flush1_valid (flush1_valid),
    .flush2_valid (flush2_valid),
    .flush3_valid (flush3_valid),
    .flush_last   (flush_last),
    .flush_column (flush_column),
    .datapath_busy(datapath_busy),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_done   (frame_done)
  );

  // LEVEL 1 HORIZONTAL
  logic               level1_sample_valid;
  logic signed [13:0] level1_low;
  logic signed [13:0] level1_high;
  logic               level1_horizontal_busy;

  lift_horizontal #(
    .PAIRED      (1'b1),
    .IN_WIDTH    (13),
    .WIDTH       (14),
    .COLUMN_WIDTH(10)
  ) u_level1_horizontal (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_valid    (pair_valid),
    .in_first    (pair_first),
    .in_last     (pair_last),
    .in_sample   ({1'b0, px_data_q[11:0]}),
    .in_pair_odd ({1'b0, px_data_q[23:12]}),
    .event_valid (level1_event_valid),
    .event_last  (level1_event_last),
    .event_column(level1_event_column),
    .out_valid   (level1_sample_valid),
    .out_low     (level1_low),
    .out_high    (level1_high),
    .busy        (level1_horizontal_busy)
  );

  // LEVEL 1 VERTICAL
  logic               l1_read;
  logic [9:0]         l1_read_addr;
  logic [31:0]        l1_low_dout;
  logic [31:0]        l1_high_dout;
  logic [31:0]        l1_low_q;
  logic [31:0]        l1_high_q;
  logic               l1_low_write;
  logic [9:0]         l1_low_write_addr;
  logic [31:0]        l1_low_data;
  logic               l1_high_write;
  logic [9:0]         l1_high_write_addr;
  logic [31:0]        l1_high_data;
  logic               lh1_valid;
  logic signed [15:0] lh1;
  logic               ll1_valid;
  logic signed [15:0] ll1;
  logic               ll1_first;
  logic               ll1_last;
  logic               hh1_valid;
  logic signed [15:0] hh1;
  logic               hl1_valid;
  logic signed [15:0] hl1;
  logic               level1_vertical_busy;

  lift_vertical_level1 #(
    .X_WIDTH   (14),
    .COEF_WIDTH(16)
  ) u_level1_vertical (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .line_zero        (line_zero),
    .line_one         (line_one),
    .line_two         (line_two),
    .line_odd         (line_odd),
    .line_last        (line_last),
    .event_valid      (level1_event_valid),
    .event_last       (level1_event_last),
    .event_column     (level1_event_column),
    .flush_valid      (flush1_valid),
    .flush_last       (flush_last),
    .flush_column     (flush_column),
    .sample_valid     (level1_sample_valid),
    .sample_low       (level1_low),
    .sample_high      (level1_high),
    .rowbuf_read      (l1_read),
    .rowbuf_read_addr (l1_read_addr),
    .low_dout         (l1_low_dout),
    .high_dout        (l1_high_dout),
    .low_q            (l1_low_q),
    .high_q           (l1_high_q),
    .low_write        (l1_low_write),
    .low_write_addr   (l1_low_write_addr),
    .low_data         (l1_low_data),
    .high_write       (l1_high_write),
    .high_write_addr  (l1_high_write_addr),
    .high_data        (l1_high_data),
    .lh_valid         (lh1_valid),
    .lh               (lh1),
    .ll_valid         (ll1_valid),
    .ll               (ll1),
    .ll_first         (ll1_first),
    .ll_last          (ll1_last),
    .hh_valid         (hh1_valid),
    .hh               (hh1),
    .hl_valid         (hl1_valid),
    .hl               (hl1),
    .busy             (level1_vertical_busy)
  );

  // LEVEL 2 HORIZONTAL
  logic               level2_event_valid;
  logic               level2_event_last;
  logic [8:0]         level2_event_column;
  logic               level2_sample_valid;
  logic signed [15:0] level2_low;
  logic signed [15:0] level2_high;
  logic               level2_horizontal_busy;

  lift_horizontal #(
    .PAIRED      (1'b0),
    .IN_WIDTH    (16),
    .WIDTH       (16),
    .COLUMN_WIDTH(9)
  ) u_level2_horizontal (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_valid    (ll1_valid),
    .in_first    (ll1_first),
    .in_last     (ll1_last),
    .in_sample   (ll1),
    .in_pair_odd ('0),
    .event_valid (level2_event_valid),
    .event_last  (level2_event_last),
    .event_column(level2_event_column),
    .out_valid   (level2_sample_valid),
    .out_low     (level2_low),
    .out_high    (level2_high),
    .busy        (level2_horizontal_busy)
  );

  // LEVEL 2 VERTICAL
  logic               l2_read;
  logic [9:0]         l2_read_addr;
  logic [31:0]        l2_dout;
  logic [31:0]        l2_q;
  logic               l2_write;
  logic [9:0]         l2_write_addr;
  logic [31:0]        l2_data;
  logic               level2_out_high;
  logic               level2_out_first;
  logic               level2_out_last;
  logic               level2_coef0_valid;
  logic signed [15:0] level2_coef0;
  logic               level2_coef1_valid;
  logic signed [15:0] level2_coef1;
  logic               level2_vertical_busy;

  lift_vertical #(
    .COLUMN_WIDTH(9),
    .WIDE_HIGH_B (1'b0),
    .ROW_EDGES   (1'b1),
    .X_WIDTH     (16),
    .COEF_WIDTH  (16)
  ) u_level2_vertical (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .lines            ({1'b0, cfg_lines_q[11:1]}),
    .event_valid      (level2_event_valid),
    .event_last       (level2_event_last),
    .event_column     (level2_event_column),
    .flush_valid      (flush2_valid),
    .flush_last       (flush_last),
    .flush_column     (flush_column[8:0]),
    .sample_valid     (level2_sample_valid),
    .sample_low       (level2_low),
    .sample_high      (level2_high),
    .rowbuf_read      (l2_read),
    .rowbuf_read_addr (l2_read_addr),
    .rowbuf_dout      (l2_dout),
    .rowbuf_q         (l2_q),
    .rowbuf_write     (l2_write),
    .rowbuf_write_addr(l2_write_addr),
    .rowbuf_data      (l2_data),
    .out_high         (level2_out_high),
    .out_first        (level2_out_first),
    .out_last         (level2_out_last),
    .coef0_valid      (level2_coef0_valid),
    .coef0            (level2_coef0),
    .coef1_valid      (level2_coef1_valid),
    .coef1            (level2_coef1),
    .busy             (level2_vertical_busy)
  );

  // LEVEL 3 HORIZONTAL
  logic               level3_event_valid;
  logic               level3_event_last;
  logic [7:0]         level3_event_column;
  logic               level3_sample_valid;
  logic signed [15:0] level3_low;
  logic signed [15:0] level3_high;
  logic               level3_horizontal_busy;

  lift_horizontal #(
    .PAIRED      (1'b0),
    .IN_WIDTH    (16),
    .WIDTH       (16),
    .COLUMN_WIDTH(8)
  ) u_level3_horizontal (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_valid    (level2_coef1_valid && !level2_out_high),
    .in_first    (level2_out_first),
    .in_last     (level2_out_last),
    .in_sample   (level2_coef1),
    .in_pair_odd ('0),
    .event_valid (level3_event_valid),
    .event_last  (level3_event_last),
    .event_column(level3_event_column),
    .out_valid   (level3_sample_valid),
    .out_low     (level3_low),
    .out_high    (level3_high),
    .busy        (level3_horizontal_busy)
  );

  // LEVEL 3 VERTICAL
  logic               l3_read;
  logic [8:0]         l3_read_addr;
  logic [31:0]        l3_dout;
  logic [31:0]        l3_q;
  logic               l3_write;
  logic [8:0]         l3_write_addr;
  logic [31:0]        l3_data;
  logic               level3_out_high;
  // verilator lint_off UNUSEDSIGNAL
  logic               level3_out_first;
  logic               level3_out_last;
  // verilator lint_on UNUSEDSIGNAL
  logic               level3_coef0_valid;
  logic signed [16:0] level3_coef0;
  logic               level3_coef1_valid;
  logic signed [16:0] level3_coef1;
  logic               level3_vertical_busy;

  lift_vertical #(
    .COLUMN_WIDTH(8),
    .WIDE_HIGH_B (1'b1),
    .ROW_EDGES   (1'b0),
    .X_WIDTH     (16),
    .COEF_WIDTH  (17)
  ) u_level3_vertical (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .lines            ({2'b00, cfg_lines_q[11:2]}),
    .event_valid      (level3_event_valid),
    .event_last       (level3_event_last),
    .event_column     (level3_event_column),
    .flush_valid      (flush3_valid),
    .flush_last       (flush_last),
    .flush_column     (flush_column[7:0]),
    .sample_valid     (level3_sample_valid),
    .sample_low       (level3_low),
    .sample_high      (level3_high),
    .rowbuf_read      (l3_read),
    .rowbuf_read_addr (l3_read_addr),
    .rowbuf_dout      (l3_dout),
    .rowbuf_q         (l3_q),
    .rowbuf_write     (l3_write),
    .rowbuf_write_addr(l3_write_addr),
    .rowbuf_data      (l3_data),
    .out_high         (level3_out_high),
    .out_first        (level3_out_first),
    .out_last         (level3_out_last),
    .coef0_valid      (level3_coef0_valid),
    .coef0            (level3_coef0),
    .coef1_valid      (level3_coef1_valid),
    .coef1            (level3_coef1),
    .busy             (level3_vertical_busy)
  );

  // COEFFICIENT SCHEDULER
  logic               lane0_valid;
  logic [3:0]         lane0_band;
  logic signed [17:0] lane0_coef;
  logic               lane1_valid;
  logic [3:0]         lane1_band;
  logic signed [17:0] lane1_coef;
  logic               scheduler_busy;

  plane_scheduler #(
    .FIFO_DEPTH(4)
  ) u_scheduler (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .lh1_valid         (lh1_valid),
    .lh1               (lh1),
    .hh1_valid         (hh1_valid),
    .hh1               (hh1),
    .hl1_valid         (hl1_valid),
    .hl1               (hl1),
    .level2_high       (level2_out_high),
    .level2_coef0_valid(level2_coef0_valid),
    .level2_coef0      (level2_coef0),
    .level2_coef1_valid(level2_coef1_valid),
    .level2_coef1      (level2_coef1),
    .level3_high       (level3_out_high),
    .level3_coef0_valid(level3_coef0_valid),
    .level3_coef0      (level3_coef0),
    .level3_coef1_valid(level3_coef1_valid),
    .level3_coef1      (level3_coef1),
    .lane0_valid       (lane0_valid),
    .lane0_band        (lane0_band),
    .lane0_coef        (lane0_coef),
    .lane1_valid       (lane1_valid),
    .lane1_band        (lane1_band),
    .lane1_coef        (lane1_coef),
    .busy              (scheduler_busy)
  );

  assign datapath_busy = level1_horizontal_busy || level1_vertical_busy
                      || level2_horizontal_busy || level2_vertical_busy
                      || level3_horizontal_busy || level3_vertical_busy
                      || scheduler_busy;

  // CODER
  plane_coder #(
    .NUM_SEGMENTS(NUM_SEGMENTS)
  ) u_coder (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cfg_cols   (cfg_cols_q),
    .cfg_escape (cfg_escape_q),
    .frame_start(frame_start),
    .lane0_valid(lane0_valid),
    .lane0_band (lane0_band),
    .lane0_coef (lane0_coef),
    .lane1_valid(lane1_valid),
    .lane1_band (lane1_band),
    .lane1_coef (lane1_coef),
    .frame_end  (frame_end),
    .st_data    (st_data),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .frame_done (frame_done)
  );

  // MBIST
  logic              bist_active;
  logic              a_bist_en;
  logic [3:0]        a_bist_men;
  logic              b_bist_en;
  logic [3:0]        b_bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [9:0]        bist_addr;
  logic              bist_data;
  logic [31:0]       bist_din;
  logic [3:0][31:0]  a_dout;

  mbist_engine u_mbist (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .start     (bist_start_q),
    .done      (bist_done),
    .fail      (bist_fail),
    .active    (bist_active),
    .a_bist_en (a_bist_en),
    .a_bist_men(a_bist_men),
    .b_bist_en (b_bist_en),
    .b_bist_men(b_bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .a_dout    (a_dout),
    .b_q       ({l3_q, l2_q, l1_high_q, l1_low_q})
  );

  assign bist_din = {32{bist_data}};

  // ROW BUFFERS
  // Port A writes and port B reads. The functional enables are held low
  // while MBIST owns the macros.
  logic l1_low_write_enable;
  logic l1_high_write_enable;
  logic l1_read_enable;
  logic l2_write_enable;
  logic l2_read_enable;
  logic l3_write_enable;
  logic l3_read_enable;

  assign l1_low_write_enable  = l1_low_write && !bist_active;
  assign l1_high_write_enable = l1_high_write && !bist_active;
  assign l1_read_enable  = l1_read && !bist_active;
  assign l2_write_enable = l2_write && !bist_active;
  assign l2_read_enable  = l2_read && !bist_active;
  assign l3_write_enable = l3_write && !bist_active;
  assign l3_read_enable  = l3_read && !bist_active;

  sram_2p #(
    .DEPTH(1024)
  ) u_l1_rowbuf0 (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (l1_low_write_enable),
    .a_addr     (l1_low_write_addr),
    .a_data     (l1_low_data),
    .a_dout     (a_dout[0]),
    .b_clk      (core_clk),
    .b_rst_n    (core_rst_n),
    .b_read     (l1_read_enable),
    .b_addr     (l1_read_addr),
    .b_dout     (l1_low_dout),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men[0]),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men[0]),
    .b_bist_wen (bist_wen),
    .b_bist_ren (bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din (bist_din)
  );

  sram_2p #(
    .DEPTH(1024)
  ) u_l1_rowbuf1 (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (l1_high_write_enable),
    .a_addr     (l1_high_write_addr),
    .a_data     (l1_high_data),
    .a_dout     (a_dout[1]),
    .b_clk      (core_clk),
    .b_rst_n    (core_rst_n),
    .b_read     (l1_read_enable),
    .b_addr     (l1_read_addr),
    .b_dout     (l1_high_dout),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men[1]),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men[1]),
    .b_bist_wen (bist_wen),
    .b_bist_ren (bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din (bist_din)
  );

  sram_2p #(
    .DEPTH(1024)
  ) u_l2_rowbuf (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (l2_write_enable),
    .a_addr     (l2_write_addr),
    .a_data     (l2_data),
    .a_dout     (a_dout[2]),
    .b_clk      (core_clk),
    .b_rst_n    (core_rst_n),
    .b_read     (l2_read_enable),
    .b_addr     (l2_read_addr),
    .b_dout     (l2_dout),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men[2]),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din (bist_din),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men[2]),
    .b_bist_wen (bist_wen),
    .b_bist_ren (bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din (bist_din)
  );

  sram_2p #(
    .DEPTH(512)
  ) u_l3_rowbuf (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (l3_write_enable),
    .a_addr     (l3_write_addr),
    .a_data     (l3_data),
    .a_dout     (a_dout[3]),
    .b_clk      (core_clk),
    .b_rst_n    (core_rst_n),
    .b_read     (l3_read_enable),
    .b_addr     (l3_read_addr),
    .b_dout     (l3_dout),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men[3]),
    .a_bist_wen (bist_wen),
    .a_bist_ren (bist_ren),
    .a_bist_addr(bist_addr[8:0]),
    .a_bist_din (bist_din),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men[3]),
    .b_bist_wen (bist_wen),
    .b_bist_ren (bist_ren),
    .b_bist_addr(bist_addr[8:0]),
    .b_bist_din (bist_din)
  );

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  // SAME-ADDRESS ACCESS
  // The macros have no conflict handling. A column is written back four cycles
  // after its read, and the next line reads it a whole line later.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
    assert (!(l1_low_write_enable && l1_read_enable && (l1_low_write_addr == l1_read_addr)));
    assert (!(l1_high_write_enable && l1_read_enable && (l1_high_write_addr == l1_read_addr)));
    assert (!(l2_write_enable && l2_read_enable && (l2_write_addr == l2_read_addr)));
    assert (!(l3_write_enable && l3_read_enable && (l3_write_addr == l3_read_addr)));
    end
  end

endmodule
