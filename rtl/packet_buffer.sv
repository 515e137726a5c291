// Plane streams packed into the output buffer and read out on link_clk.
module packet_buffer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,

  // PLANE STREAMS
  input  logic [255:0] st_data,
  input  logic [3:0]   st_valid,
  output logic [3:0]   st_ready,

  // STATUS PACKETS
  input  logic         status_valid,
  input  logic [63:0]  status_word0,
  input  logic [63:0]  status_word1,
  input  logic [15:0]  status_frame,
  output logic         status_ready,

  // EVENTS AND MBIST, CORE
  output logic [3:0]   plane_frame_end,
  output logic [3:0]   region_overflow,
  output logic         buffer_drained,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [3:0]   mbist_fail,      // u_obuf0 to u_obuf3

  // OUTPUT STREAM, LINK
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready
);

  // SIGNALS BETWEEN THE CLOCKS
  logic            link_ack;
  logic [3:0][6:0] read_gray;
  logic [3:0][5:0] count_gray;
  logic            port_b_start;
  logic            port_b_done;
  logic [3:0]      port_b_fail;
  logic            status_posted;
  logic            status_taken;
  logic [7:0]      status_sequence;
  logic [15:0]     status_stored_frame;
  logic [41:0]     status_entry;
  logic [7:0]      status_flags;
  logic [31:0]     status_crc;

  // CORE SIDE

  // STREAM RECEIVERS
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       head_pop;
  logic [3:0]       source_empty;

  for (genvar plane = 0; plane < 4; plane++) begin : g_rx
    pbuf_stream_rx u_rx (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .st_data     (st_data[64*plane +: 64]),
      .st_valid    (st_valid[plane]),
      .st_ready    (st_ready[plane]),
      .head_valid  (head_valid[plane]),
      .head_data   (head_data[plane]),
      .head_pop    (head_pop[plane]),
      .source_empty(source_empty[plane])
    );
  end

  // LINK STATE SEEN FROM THE CORE
  logic            link_up_sync;
  logic            link_ack_sync;
  logic            link_down;
  logic            run;
  logic [3:0][6:0] read_pair;

  sync_2ff u_sync_link_rst (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (link_rst_n),
    .q    (link_up_sync)
  );

  sync_2ff u_sync_link_ack (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (link_ack),
    .q    (link_ack_sync)
  );

  assign link_down = !link_up_sync;

  for (genvar region = 0; region < 4; region++) begin : g_read_sync
    gray_sync #(
      .WIDTH(7)
    ) u_read_sync (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .gray_in(read_gray[region]),
      .check  (run && !link_down),
      .value  (read_pair[region])
    );
  end

  // The writers start once the link has left reset, has answered the last
  // core reset, and its pointers have reached zero on this side.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run <= 1'b0;
    end else begin
      run <= !link_down && (run || (link_ack_sync && read_pair == '0));
    end
  end

  // PACKET WRITERS
  logic [1:0]       mem_write;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][63:0] mem_data;
  logic [1:0]       drained;
  logic             port_a_hold;
  logic             crc_word_valid;
  logic [63:0]      crc_word_data;
  logic             crc_word_first;
  logic             crc_word_taken;
  logic [31:0]      crc_value;
  logic             crc_taken_unused;
  logic [31:0]      crc_value_unused;

  pbuf_writer #(
    .HALF(0)
  ) u_writer0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .word_valid    ({head_valid[2], head_valid[0]}),
    .word_data     ({head_data[2], head_data[0]}),
    .word_pop      ({head_pop[2], head_pop[0]}),
    .queue_empty   ({source_empty[2], source_empty[0]}),
    .crc_word_valid(crc_word_valid),
    .crc_word_data (crc_word_data),
    .crc_word_first(crc_word_first),
    .crc_word_taken(crc_word_taken),
    .status_crc    (crc_value),
    .run           (run),
    .link_down     (link_down),
    .hold          (port_a_hold),
    .read_pair     ({read_pair[2], read_pair[0]}),
    .mem_write     (mem_write[0]),
    .mem_addr      (mem_addr[0]),
    .mem_data      (mem_data[0]),
    .count_gray    ({count_gray[2], count_gray[0]}),
    .frame_end     ({plane_frame_end[2], plane_frame_end[0]}),
    .overflow      ({region_overflow[2], region_overflow[0]}),
    .drained       (drained[0])
  );

  pbuf_writer #(
    .HALF(1)
  ) u_writer1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .word_valid    ({head_valid[3], head_valid[1]}),
    .word_data     ({head_data[3], head_data[1]}),
    .word_pop      ({head_pop[3], head_pop[1]}),
    .queue_empty   ({source_empty[3], source_empty[1]}),
    .crc_word_valid(1'b0),
    .crc_word_data (64'h0),
    .crc_word_first(1'b0),
    .crc_word_taken(crc_taken_unused),
    .status_crc    (crc_value_unused),
    .run           (run),
    .link_down     (link_down),
    .hold          (port_a_hold),
    .read_pair     ({read_pair[3], read_pair[1]}),
    .mem_write     (mem_write[1]),
    .mem_addr      (mem_addr[1]),
    .mem_data      (mem_data[1]),
    .count_gray    ({count_gray[3], count_gray[1]}),
    .frame_end     ({plane_frame_end[3], plane_frame_end[1]}),
    .overflow      ({region_overflow[3], region_overflow[1]}),
    .drained       (drained[1])
  );

  // STATUS STORE
  // The link reads the stored packet straight from u_status. Only the two
  // one-bit packet counts pass synchronizers, and the store is loaded again
  // only after the link's count has come back.
  logic status_taken_sync;
  logic status_empty;

  gray_sync #(
    .WIDTH(1)
  ) u_taken_sync (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .gray_in(status_taken),
    .check  (run && !link_down),
    .value  (status_taken_sync)
  );

  pbuf_status u_status (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .status_valid   (status_valid),
    .status_word0   (status_word0),
    .status_word1   (status_word1),
    .status_frame   (status_frame),
    .status_ready   (status_ready),
    .crc_word_valid (crc_word_valid),
    .crc_word_data  (crc_word_data),
    .crc_word_first (crc_word_first),
    .crc_word_taken (crc_word_taken),
    .crc_value      (crc_value),
    .run            (run),
    .link_down      (link_down),
    .taken          (status_taken_sync),
    .posted         (status_posted),
    .packet_sequence(status_sequence),
    .packet_frame   (status_stored_frame),
    .packet_entry   (status_entry),
    .packet_status  (status_flags),
    .packet_crc     (status_crc),
    .empty          (status_empty)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_drained <= 1'b0;
    end else begin
      buffer_drained <= drained == 2'b11 && status_empty;
    end
  end

  // MBIST, CORE
  logic             port_a_start;
  logic             port_a_done;
  logic [3:0]       port_a_fail;
  logic             port_b_done_sync;
  logic [3:0]       port_b_fail_sync;
  logic [3:0][31:0] a_dout;
  logic [3:0][31:0] a_dout_q;
  logic             a_bist_en;
  logic             a_bist_men;
  logic             a_bist_wen;
  logic             a_bist_ren;
  logic [7:0]       a_bist_addr;
  logic             a_bist_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_dout_q <= '0;
    end else begin
      a_dout_q <= a_dout;
    end
  end

  obuf_march u_march_a (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .start    (port_a_start),
    .dout_q   (a_dout_q),
    .hold     (port_a_hold),
    .done     (port_a_done),
    .fail     (port_a_fail),
    .bist_en  (a_bist_en),
    .bist_men (a_bist_men),
    .bist_wen (a_bist_wen),
    .bist_ren (a_bist_ren),
    .bist_addr(a_bist_addr),
    .bist_data(a_bist_data)
  );

  sync_2ff u_sync_bist_done (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (port_b_done),
    .q    (port_b_done_sync)
  );

  for (genvar index = 0; index < 4; index++) begin : g_bist_fail_sync
    sync_2ff u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (port_b_fail[index]),
      .q    (port_b_fail_sync[index])
    );
  end

  obuf_bist_ctrl u_bist_ctrl (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .a_start    (port_a_start),
    .a_done     (port_a_done),
    .a_fail     (port_a_fail),
    .b_start    (port_b_start),
    .b_done     (port_b_done_sync),
    .b_fail     (port_b_fail_sync)
  );

  // OUTPUT BUFFER

  // Half h is u_obuf(2h) for bits 31:0 and u_obuf(2h+1) for bits 63:32.
  logic [7:0]       b_addr;
  logic [1:0]       b_read;
  logic [3:0][31:0] b_dout;
  logic             b_bist_en;
  logic             b_bist_men;
  logic             b_bist_wen;
  logic             b_bist_ren;
  logic [7:0]       b_bist_addr;
  logic             b_bist_data;

  sram_2p #(
    .DEPTH(256)
  ) u_obuf0 (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (mem_write[0]),
    .a_addr     (mem_addr[0]),
    .a_data     (mem_data[0][31:0]),
    .a_dout     (a_dout[0]),
    .b_clk      (link_clk),
    .b_rst_n    (link_rst_n),
    .b_read     (b_read[0]),
    .b_addr     (b_addr),
    .b_dout     (b_dout[0]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din ({32{a_bist_data}}),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din ({32{b_bist_data}})
  );

  sram_2p #(
    .DEPTH(256)
  ) u_obuf1 (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (mem_write[0]),
    .a_addr     (mem_addr[0]),
    .a_data     (mem_data[0][63:32]),
    .a_dout     (a_dout[1]),
    .b_clk      (link_clk),
    .b_rst_n    (link_rst_n),
    .b_read     (b_read[0]),
    .b_addr     (b_addr),
    .b_dout     (b_dout[1]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din ({32{a_bist_data}}),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din ({32{b_bist_data}})
  );

  sram_2p #(
    .DEPTH(256)
  ) u_obuf2 (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (mem_write[1]),
    .a_addr     (mem_addr[1]),
    .a_data     (mem_data[1][31:0]),
    .a_dout     (a_dout[2]),
    .b_clk      (link_clk),
    .b_rst_n    (link_rst_n),
    .b_read     (b_read[1]),
    .b_addr     (b_addr),
    .b_dout     (b_dout[2]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din ({32{a_bist_data}}),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din ({32{b_bist_data}})
  );

  sram_2p #(
    .DEPTH(256)
  ) u_obuf3 (
    .a_clk      (core_clk),
    .a_rst_n    (core_rst_n),
    .a_write    (mem_write[1]),
    .a_addr     (mem_addr[1]),
    .a_data     (mem_data[1][63:32]),
    .a_dout     (a_dout[3]),
    .b_clk      (link_clk),
    .b_rst_n    (link_rst_n),
    .b_read     (b_read[1]),
    .b_addr     (b_addr),
    .b_dout     (b_dout[3]),
    .a_bist_en  (a_bist_en),
    .a_bist_men (a_bist_men),
    .a_bist_wen (a_bist_wen),
    .a_bist_ren (a_bist_ren),
    .a_bist_addr(a_bist_addr),
    .a_bist_din ({32{a_bist_data}}),
    .b_bist_en  (b_bist_en),
    .b_bist_men (b_bist_men),
    .b_bist_wen (b_bist_wen),
    .b_bist_ren (b_bist_ren),
    .b_bist_addr(b_bist_addr),
    .b_bist_din ({32{b_bist_data}})
  );

  // LINK SIDE

  // CORE STATE SEEN FROM THE LINK
  logic            core_up_sync;
  logic            core_down;
  logic [3:0][5:0] count;
  logic            status_posted_sync;

  sync_2ff u_sync_core_rst (
    .clk  (link_clk),
    .rst_n(link_rst_n),
    .d    (core_rst_n),
    .q    (core_up_sync)
  );

  assign core_down = !core_up_sync;

  for (genvar region = 0; region < 4; region++) begin : g_count_sync
    gray_sync #(
      .WIDTH(6)
    ) u_count_sync (
      .clk    (link_clk),
      .rst_n  (link_rst_n),
      .gray_in(count_gray[region]),
      .check  (!core_down && link_ack),
      .value  (count[region])
    );
  end

  gray_sync #(
    .WIDTH(1)
  ) u_posted_sync (
    .clk    (link_clk),
    .rst_n  (link_rst_n),
    .gray_in(status_posted),
    .check  (!core_down && link_ack),
    .value  (status_posted_sync)
  );

  // READER AND OUTPUT STAGE
  logic             port_b_hold;
  logic [3:0][31:0] b_dout_q;
  logic [2:0]       fill;
  logic             word_valid;
  logic             word_last;
  logic [63:0]      word_data;

  link_reader u_reader (
    .clk            (link_clk),
    .rst_n          (link_rst_n),
    .core_down      (core_down),
    .count          (count),
    .read_gray      (read_gray),
    .link_ack       (link_ack),
    .status_posted  (status_posted_sync),
    .status_taken   (status_taken),
    .status_sequence(status_sequence),
    .status_frame   (status_stored_frame),
    .status_entry   (status_entry),
    .status_flags   (status_flags),
    .status_crc     (status_crc),
    .hold           (port_b_hold),
    .mem_addr       (b_addr),
    .mem_read       (b_read),
    .mem_dout       (b_dout),
    .dout_q         (b_dout_q),
    .fill           (fill),
    .word_valid     (word_valid),
    .word_last      (word_last),
    .word_data      (word_data)
  );

  link_output u_output (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .word_valid(word_valid),
    .word_last (word_last),
    .word_data (word_data),
    .fill      (fill),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

  // MBIST, LINK
  logic port_b_start_sync;

  sync_2ff u_sync_bist_start (
    .clk  (link_clk),
    .rst_n(link_rst_n),
    .d    (port_b_start),
    .q    (port_b_start_sync)
  );

  obuf_march u_march_b (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .start    (port_b_start_sync),
    .dout_q   (b_dout_q),
    .hold     (port_b_hold),
    .done     (port_b_done),
    .fail     (port_b_fail),
    .bist_en  (b_bist_en),
    .bist_men (b_bist_men),
    .bist_wen (b_bist_wen),
    .bist_ren (b_bist_ren),
    .bist_addr(b_bist_addr),
    .bist_data(b_bist_data)
  );

endmodule
