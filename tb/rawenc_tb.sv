`timescale 1ns/1ps

`include "tests/models/sram_fault_pkg.sv"
`include "tests/models/obuf_check_pkg.sv"

// Top-level testbench of rawenc_top, matched word for word against the reference model's streams.
module rawenc_tb;

  // SIZES AND CONSTANTS
  localparam int PIXEL_DEPTH  = 65536;
  localparam int EXPECT_DEPTH = 262144;
  localparam int SLOTS        = 32;
  localparam int QUEUE_DEPTH  = 512;
  localparam int INSERTS      = 512;
  localparam int LINE_BLANK   = 32;
  localparam int FRAME_BLANK  = 8192;
  localparam int CONFIG_GAP   = 16;
  localparam int SHOWN_ERRORS = 20;
  localparam int MAX_ERRORS   = 200;
  localparam int SENT_DEPTH   = 16;

  localparam real HELD_MARGIN_NS = 2000.0;   // how long before the MBIST result a held READ answer may leave
  localparam int  BURST_DELAY_A  = 140;      // READ bursts after the last word of a frame, see test_small
  localparam int  BURST_DELAY_B  = 150;
  localparam int  READ_WINDOW    = 1024;     // at most four READs in any this many core cycles of a frame
  localparam int  ANSWER_LIMIT   = 1024;     // core cycles from a READ to its answer's header on out_data
  localparam int  REQUEST_DEPTH  = 1024;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_MBIST = 4'd3;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_WIDTH        = 8'h01;
  localparam logic [7:0] REG_HEIGHT       = 8'h02;
  localparam logic [7:0] REG_CONTROL      = 8'h03;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_FRAME_COUNT  = 8'h05;
  localparam logic [7:0] REG_MBIST_RESULT = 8'h06;

  localparam logic [31:0] ID_VALUE         = 32'h5241_5701;
  localparam logic [31:0] ST_OVERFLOW      = 32'h0000_000F;
  localparam logic [31:0] ST_FRAME_DROP    = 32'h0000_0010;
  localparam logic [31:0] ST_FORMAT_ERROR  = 32'h0000_0020;
  localparam logic [31:0] ST_CMD_ERROR     = 32'h0000_0040;
  localparam logic [31:0] MBIST_PASS       = 32'h8000_0000;
  localparam logic [31:0] MBIST_FAULTS     = 32'h0004_8040;   // u_plane1 u_l2_rowbuf, u_plane3 u_l3_rowbuf, u_obuf2
  localparam logic [31:0] CONTROL_SUMMARY  = 32'h0000_0002;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_PATTERN = 4;

  localparam int TOGGLE_STRETCH     = 1024;   // link cycles between two phase changes of a toggling out_ready
  localparam int TOGGLE_PHASE_WORDS = 300;    // words that each phase must carry
  localparam int STALL_LINK_CYCLES  = 4000;
  localparam int FULL_PACKET        = 62;
  localparam int LINK_HELD_WORDS    = 6;      // pin stage, and the link queue with the reads in flight

  // CLOCKS
  real  core_period;
  real  link_period;
  real  link_phase;
  real  link_stretch = 0.0;
  real  reset_length;
  logic core_clk;
  logic link_clk;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 10.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The link clock starts at a fractional offset. A value in link_stretch lengthens one low phase, which moves
  // the offset to a new value in the middle of a run.
  initial begin
    link_clk = 1'b0;
    link_period = 7.5;
    if (!$value$plusargs("link_phase_ns=%f", link_phase))
      link_phase = 1.37;
    #(link_phase);
    forever begin
      link_clk = 1'b1;
      #(link_period / 2.0);
      link_clk = 1'b0;
      #(link_period / 2.0 + link_stretch);
      link_stretch = 0.0;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle++;

  // DESIGN
  logic        core_rst_n;
  logic        link_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;
  logic [47:0] pix_data;
  logic        pix_valid;
  logic        pix_type;
  logic        pix_sof;
  logic        pix_sol;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready;

  rawenc_top dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_type   (pix_type),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

  // RUN CONTROL
  string test_name;
  int    error_count = 0;
  bit    verbose = 1'b1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic real random_ns(input int low_ps, input int high_ps);
    int picoseconds;
    picoseconds = $urandom_range(high_ps - low_ps);
    picoseconds += low_ps;
    return picoseconds / 1000.0;
  endfunction

  function automatic void note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // Every run has a limit in simulated time, so a hang ends with a verdict.
  initial begin
    string name;
    real   limit_us;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (name == "mbist")
      limit_us = 2500.0;
    else if (name == "workload" || name == "noise" || name == "worst" || name == "backpressure")
      limit_us = 2000.0;
    else
      limit_us = 1000.0;
    #(limit_us * 1000.0);
    $display("ERROR at %0.1f ns: watchdog, run %s did not finish within %0.0f us", $realtime, name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // CRC-32
  // Reflected IEEE 802.3 polynomial, eight bytes a word with bits 7:0 first, so the word is taken from bit 0 up.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if ((state[0] ^ word[bit_index]) == 1'b1)
        state = (state >> 1) ^ 32'hEDB8_8320;
      else
        state = state >> 1;
    end
    return state;
  endfunction

  // REGISTER MODEL
  logic [31:0] model_width;
  logic [31:0] model_height;
  logic [31:0] model_control;
  logic [31:0] model_status;
  logic [31:0] model_frame_count;
  logic [31:0] model_mbist;
  logic [31:0] status_unknown;           // STATUS bits that the bench cannot predict at the moment
  int          frames_since_reset;

  function automatic void reset_register_model();
    model_width = 32'd4096;
    model_height = 32'd3072;
    model_control = 32'd0;
    model_status = 32'd0;
    model_frame_count = 32'd0;
    model_mbist = 32'd0;
    status_unknown = 32'd0;
    frames_since_reset = 0;
  endfunction

  // STATUS PACKET EXPECTATIONS
  // One queue for each kind. An optional entry stands for an answer that a reset may have lost.
  int          expect_head [1:3];
  int          expect_tail [1:3];
  logic [7:0]  expect_address [0:3*QUEUE_DEPTH-1];
  logic [31:0] expect_value [0:3*QUEUE_DEPTH-1];
  logic [31:0] expect_value_mask [0:3*QUEUE_DEPTH-1];
  logic [31:0] expect_status [0:3*QUEUE_DEPTH-1];
  logic [31:0] expect_status_mask [0:3*QUEUE_DEPTH-1];
  bit          expect_optional [0:3*QUEUE_DEPTH-1];
  int          status_packets;
  int          mbist_after_slot = -1;    // a frame whose packets must all leave ahead of the MBIST result
  int          mbist_results = 0;
  realtime     mbist_result_time = 0.0;
  bit          held_reads = 1'b0;        // READs went out while MBIST ran, and their answers are awaited
  int          held_answers = 0;
  int          held_results = 0;         // MBIST results counted when the held READs began
  realtime     held_first_answer = 0.0;
  logic [31:0] last_read_value;
  logic [31:0] last_status_word;

  function automatic int queue_position(input int kind, input int count);
    return (kind - 1) * QUEUE_DEPTH + count % QUEUE_DEPTH;
  endfunction

  function automatic void expect_status_packet(input int kind, input logic [7:0] address, input logic [31:0] value,
                                               input logic [31:0] value_mask, input logic [31:0] status,
                                               input logic [31:0] status_mask, input bit optional);
    int position;
    if (expect_tail[kind] - expect_head[kind] >= QUEUE_DEPTH) begin
      fail("bench status expectation queue is full");
      return;
    end
    position = queue_position(kind, expect_tail[kind]);
    expect_address[position] = address;
    expect_value[position] = value;
    expect_value_mask[position] = value_mask;
    expect_status[position] = status;
    expect_status_mask[position] = status_mask;
    expect_optional[position] = optional;
    expect_tail[kind]++;
  endfunction

  function automatic int status_waiting();
    int count;
    count = 0;
    for (int kind = 1; kind <= 3; kind++)
      for (int entry = expect_head[kind]; entry < expect_tail[kind]; entry++)
        if (!expect_optional[queue_position(kind, entry)])
          count++;
    return count;
  endfunction

  function automatic void make_expectations_optional();
    for (int kind = 1; kind <= 3; kind++)
      for (int entry = expect_head[kind]; entry < expect_tail[kind]; entry++)
        expect_optional[queue_position(kind, entry)] = 1'b1;
  endfunction

  function automatic void drop_optional_expectations();
    for (int kind = 1; kind <= 3; kind++)
      while (expect_head[kind] != expect_tail[kind] && expect_optional[queue_position(kind, expect_head[kind])])
        expect_head[kind]++;
  endfunction

  // EXPECTED STREAMS
  // A slot is one accepted frame: its case, its frame number and, per plane and tag, where its words lie in
  // expect_mem and how many of them have been matched.
  logic [67:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [47:0] pixel_mem [0:PIXEL_DEPTH-1];
  logic [31:0] case_config [0:2];
  logic [31:0] case_counts [0:63];
  string       case_name;
  string       case_folder;               // tests/cases unless +case_dir names another
  int          case_width;
  int          case_height;
  logic [31:0] case_control;
  int          case_base;
  int          case_total;
  int          expect_fill;

  int          slot_total;
  string       slot_name [0:SLOTS-1];
  int          slot_frame [0:SLOTS-1];
  int          slot_offset [0:SLOTS*64-1];
  int          slot_length [0:SLOTS*64-1];
  int          slot_index [0:SLOTS*64-1];
  bit          slot_done [0:SLOTS*4-1];
  bit          slot_lossy [0:SLOTS*4-1];
  bit          open_lossy;                 // the next slot may lose words (planned overflow)
  int          plane_slot [0:3];
  bit          plane_resync [0:3];
  bit          resync_needed;
  realtime     resync_time;
  int          resync_target;

  function automatic void load_case(input string name);
    string folder;
    int    handle;
    int    total;
    int    position;
    logic [67:0] entry;

    folder = {case_folder, "/", name, "/"};
    handle = $fopen({folder, "expect.hex"}, "r");
    if (handle == 0) begin
      fatal($sformatf("case %s is missing from %s", name, case_folder));
      return;
    end
    $fclose(handle);

    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "counts.hex"}, case_counts);
    case_name = name;
    case_width = case_config[0];
    case_height = case_config[1];
    case_control = case_config[2];
    if (case_width < 64 || case_width > 4096 || case_width % 64 != 0 || case_height < 16 || case_height > 4096
        || case_height % 16 != 0 || case_width / 4 * case_height > PIXEL_DEPTH) begin
      fatal($sformatf("case %s has a frame of %0d by %0d that the bench cannot drive", name, case_width, case_height));
      return;
    end
    $readmemh({folder, "pixels.hex"}, pixel_mem, 0, case_width / 4 * case_height - 1);

    total = 0;
    for (int index = 0; index < 64; index++)
      total += case_counts[index];
    if (expect_fill + total > EXPECT_DEPTH) begin
      fatal($sformatf("case %s does not fit the bench's expected-word memory", name));
      return;
    end
    $readmemh({folder, "expect.hex"}, expect_mem, expect_fill, expect_fill + total - 1);
    case_base = expect_fill;
    case_total = total;

    // Check the file layout against the counts, so that a bad case is reported as such.
    position = case_base;
    for (int plane = 0; plane < 4; plane++) begin
      if (case_counts[plane * 16 + 15] != 1)
        fail($sformatf("case %s: plane %0d has %0d end-of-frame words", name, plane, case_counts[plane * 16 + 15]));
      for (int tag = 0; tag < 16; tag++)
        for (int word = 0; word < case_counts[plane * 16 + tag]; word++) begin
          entry = expect_mem[position];
          if (entry[67:64] != plane[3:0] || entry[63:60] != tag[3:0] || (tag == 15 && entry[59:0] != 0) || (tag > 9 && tag < 15))
            fail($sformatf("case %s: expect.hex line %0d (%h) does not fit counts.hex", name, position - case_base + 1, entry));
          position++;
        end
    end
  endfunction

  function automatic void peek_case(input string name);
    $readmemh({case_folder, "/", name, "/config.hex"}, case_config);
  endfunction

  function automatic int open_slot();
    int slot;
    int offset;
    slot = slot_total;
    if (slot >= SLOTS) begin
      fail("bench slot table is full");
      return SLOTS - 1;
    end
    slot_name[slot] = case_name;
    slot_frame[slot] = frames_since_reset % 65536;
    offset = case_base;
    for (int index = 0; index < 64; index++) begin
      slot_offset[slot * 64 + index] = offset;
      slot_length[slot * 64 + index] = case_counts[index];
      slot_index[slot * 64 + index] = 0;
      offset += case_counts[index];
    end
    for (int plane = 0; plane < 4; plane++) begin
      slot_done[slot * 4 + plane] = 1'b0;
      slot_lossy[slot * 4 + plane] = open_lossy;
    end
    open_lossy = 1'b0;
    expect_fill = case_base + case_total;
    slot_total++;
    frames_since_reset++;

    // After a reset, packets whose header comes after this point belong to this frame and to no earlier one.
    if (resync_needed) begin
      for (int plane = 0; plane < 4; plane++)
        plane_resync[plane] = 1'b1;
      resync_time = $realtime;
      resync_target = slot;
      resync_needed = 1'b0;
    end
    return slot;
  endfunction

  function automatic void mark_all_lossy();
    for (int slot = 0; slot < slot_total; slot++)
      for (int plane = 0; plane < 4; plane++)
        slot_lossy[slot * 4 + plane] = 1'b1;
  endfunction

  function automatic bit slot_complete(input int slot);
    for (int plane = 0; plane < 4; plane++)
      if (!slot_done[slot * 4 + plane])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit frames_finished();
    for (int slot = 0; slot < slot_total; slot++)
      for (int plane = 0; plane < 4; plane++)
        if (!slot_done[slot * 4 + plane] && !slot_lossy[slot * 4 + plane])
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_incomplete();
    int key;
    int shown;
    shown = 0;
    for (int slot = 0; slot < slot_total; slot++)
      for (int plane = 0; plane < 4; plane++)
        if (!slot_done[slot * 4 + plane] && !slot_lossy[slot * 4 + plane] && shown < 4) begin
          shown++;
          for (int tag = 0; tag < 16; tag++) begin
            key = slot * 64 + plane * 16 + tag;
            if (slot_index[key] != slot_length[key] && tag != 15)
              fail($sformatf("case %s plane %0d tag %0d: %0d of %0d words received, no end-of-frame word",
                             slot_name[slot], plane, tag, slot_index[key], slot_length[key]));
          end
          fail($sformatf("case %s plane %0d: end-of-frame word missing", slot_name[slot], plane));
        end
    for (int kind = 1; kind <= 3; kind++)
      for (int entry = expect_head[kind]; entry < expect_tail[kind]; entry++)
        if (!expect_optional[queue_position(kind, entry)])
          fail($sformatf("status packet kind %0d (address %02h, value %08h) never came", kind,
                         expect_address[queue_position(kind, entry)], expect_value[queue_position(kind, entry)]));
  endfunction

  // OUTPUT STREAM MONITOR
  int          ready_mode = READY_HIGH;
  int          ready_percent = 100;
  int          ready_max_run = 1;
  int          ready_run = 0;
  logic        ready_level = 1'b1;
  bit          monitor_armed = 1'b0;
  int          link_low_edges = 0;
  int          link_high_edges = 0;
  bit          link_hold = 1'b0;
  int          parse_state = 0;          // 0 header, 1 payload, 2 CRC word
  int          parse_count = 0;
  int          parse_length = 0;
  logic [31:0] parse_crc;
  realtime     parse_header_time;
  logic [63:0] packet_words [0:63];
  bit          bubble_reported = 1'b0;
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic        previous_last = 1'b0;
  logic [63:0] previous_data = 64'd0;
  int          link_idle_cycles = 0;
  int          packets_completed = 0;
  int          packets_aborted = 0;
  int          data_words = 0;
  // Sequence numbers of regions 0 to 3, and at index 4 those of the status packets.
  int          region_sequence [0:4];
  bit          region_known [0:4];          // region_sequence holds the region's last number
  bit          region_restart [0:4];        // a core reset came, the region starts again at 0
  int          region_gaps [0:4];
  bit          region_gap_allowed [0:4];    // a gap is counted, and judged at the end of the run
  logic [3:0]  overflow_seen = 4'd0;        // overflow bits in any STATUS word of the run
  bit          header_offered = 1'b0;
  realtime     header_offer_time = 0.0;
  realtime     core_reset_time = -1.0e9;
  int          sequence_restarts = 0;
  int          late_packets = 0;
  int          words_moved = 0;
  bit          limit_pending = 1'b0;        // the last core reset has not yet reached the link for sure
  int          words_at_limit = -1;         // words moved by then, -1 before any core reset
  logic [63:0] sent_header [0:SENT_DEPTH-1];  // the last status packets sent
  logic [63:0] sent_first [0:SENT_DEPTH-1];
  logic [63:0] sent_second [0:SENT_DEPTH-1];
  int          sent_total = 0;
  bit          region_dropped [0:3];        // a gap since the region's last data packet
  int          region_data_frame [0:3];     // frame number of the region's last data packet, -1 for none
  logic [63:0] completed_header = 64'd0;
  realtime     completed_header_time = -1.0;
  int          toggle_count = 0;
  bit          toggle_phase = 1'b0;
  int          toggle_words [0:1];          // words moved in each phase of a toggling out_ready
  int          pattern_high = 0;            // out_ready high in the first pattern_high of every pattern_period cycles
  int          pattern_period = 1;
  int          pattern_count = 0;
  int          region_packets [0:3];        // data packets received whole, per region

  function automatic void accept_status_packet();
    logic [63:0] first;
    logic [63:0] second;
    int          kind;
    logic [7:0]  address;
    logic [31:0] value;
    logic [31:0] status;
    int          position;
    bit          matched;
    bit          settled;

    first = packet_words[1];
    second = packet_words[2];
    kind = first[63:56];
    status = second[31:0];
    address = 8'h00;
    value = first[31:0];
    if (second[63:32] != 32'd0)
      fail($sformatf("status packet word 1 %016h has bits 63:32 set", second));
    if (kind == 1) begin
      address = first[39:32];
      if (first[55:40] != 16'd0)
        fail($sformatf("status packet word 0 %016h has bits 55:40 set", first));
    end else if (kind == 2 || kind == 3) begin
      if (first[55:32] != 24'd0)
        fail($sformatf("status packet word 0 %016h has bits 55:32 set", first));
    end else begin
      fail($sformatf("status packet of unknown kind %0d (%016h)", kind, first));
      return;
    end
    status_packets++;
    if (kind == 3 && mbist_after_slot >= 0 && !slot_complete(mbist_after_slot))
      fail("MBIST result sent before the packets that were waiting in the buffer");
    if (kind == 3) begin
      mbist_results++;
      mbist_result_time = $realtime;
      if (held_reads && held_answers > 0 && held_first_answer < $realtime - HELD_MARGIN_NS)
        fail($sformatf("a READ answer left at %0.1f ns while MBIST ran, %0.1f ns before the MBIST result",
                       held_first_answer, $realtime - held_first_answer));
    end
    if (kind == 1 && held_reads) begin
      if (held_answers == 0)
        held_first_answer = $realtime;
      held_answers++;
    end
    last_status_word = status;
    last_read_value = value;
    overflow_seen |= status[3:0];

    matched = 1'b0;
    settled = 1'b0;
    while (!settled && expect_head[kind] != expect_tail[kind]) begin
      position = queue_position(kind, expect_head[kind]);
      matched = address == expect_address[position] && ((value ^ expect_value[position]) & expect_value_mask[position]) == 0
                && ((status ^ expect_status[position]) & expect_status_mask[position]) == 0;
      if (matched || !expect_optional[position]) begin
        if (!matched)
          fail($sformatf("status packet kind %0d: address %02h value %08h STATUS %08h, expected address %02h value %08h STATUS %08h (checked bits %08h, %08h)",
                         kind, address, value, status, expect_address[position], expect_value[position],
                         expect_status[position], expect_value_mask[position], expect_status_mask[position]));
        settled = 1'b1;
      end
      expect_head[kind]++;
    end
    if (!settled)
      fail($sformatf("unexpected status packet kind %0d: address %02h value %08h STATUS %08h", kind, address, value, status));
  endfunction

  function automatic void check_plane_complete(input int slot, input int plane);
    int key;
    for (int tag = 0; tag < 15; tag++) begin
      key = slot * 64 + plane * 16 + tag;
      if (slot_index[key] != slot_length[key])
        fail($sformatf("case %s plane %0d tag %0d: end-of-frame word after %0d of %0d words", slot_name[slot], plane, tag,
                       slot_index[key], slot_length[key]));
    end
  endfunction

  function automatic void accept_data_packet(input int plane, input int frame, input int length, input realtime header_time);
    int          slot;
    int          key;
    int          tag;
    int          skip;
    bit          ended;
    logic [63:0] word;
    logic [67:0] expected;

    if (plane_resync[plane] && header_time >= resync_time) begin
      plane_slot[plane] = resync_target;
      plane_resync[plane] = 1'b0;
    end
    slot = plane_slot[plane];
    while (slot < slot_total && slot_frame[slot] != frame && slot_lossy[slot * 4 + plane])
      slot++;
    plane_slot[plane] = slot;
    if (slot >= slot_total) begin
      fail($sformatf("plane %0d: data packet of frame %0d while no frame is expected", plane, frame));
      return;
    end
    if (slot_frame[slot] != frame) begin
      fail($sformatf("plane %0d: data packet of frame %0d, expected frame %0d (case %s)", plane, frame, slot_frame[slot],
                     slot_name[slot]));
      return;
    end

    ended = 1'b0;
    for (int index = 1; index <= length && !ended; index++) begin
      word = packet_words[index];
      tag = word[63:60];
      data_words++;
      if (tag == 15) begin
        if (word[59:0] != 60'd0)
          fail($sformatf("case %s plane %0d: end-of-frame word %016h is not {4'hF, 60'h0}", slot_name[slot], plane, word));
        if (index != length)
          fail($sformatf("case %s plane %0d: end-of-frame word is word %0d of a packet of %0d", slot_name[slot], plane,
                         index, length));
        check_plane_complete(slot, plane);
        slot_done[slot * 4 + plane] = 1'b1;
        plane_slot[plane] = slot + 1;
        ended = 1'b1;
      end else if (tag > 9) begin
        fail($sformatf("case %s plane %0d: word %016h has unused tag %0d", slot_name[slot], plane, word, tag));
      end else begin
        key = slot * 64 + plane * 16 + tag;
        if (slot_index[key] >= slot_length[key]) begin
          fail($sformatf("case %s plane %0d tag %0d: extra word %016h beyond the expected %0d", slot_name[slot], plane, tag,
                         word, slot_length[key]));
        end else begin
          expected = expect_mem[slot_offset[key] + slot_index[key]];
          if (expected[63:0] === word) begin
            slot_index[key]++;
          end else begin
            // Look a few words ahead, so that a lost word is reported once and the stream is followed after it.
            skip = 0;
            for (int ahead = 1; ahead <= 8; ahead++)
              if (skip == 0 && slot_index[key] + ahead < slot_length[key]
                  && expect_mem[slot_offset[key] + slot_index[key] + ahead][63:0] === word)
                skip = ahead;
            if (skip > 0)
              fail($sformatf("case %s plane %0d tag %0d: words %0d to %0d missing (first %016h), packet %0d of region %0d, word %0d",
                             slot_name[slot], plane, tag, slot_index[key], slot_index[key] + skip - 1, expected[63:0],
                             packet_words[0][39:32], plane, index));
            else
              fail($sformatf("case %s plane %0d tag %0d word %0d: expected %016h, got %016h, packet %0d of region %0d, word %0d",
                             slot_name[slot], plane, tag, slot_index[key], expected[63:0], word, packet_words[0][39:32],
                             plane, index));
            slot_index[key] += skip + 1;
          end
        end
      end
    end

    // A plane packet is closed early only by its end-of-frame word.
    if (length < FULL_PACKET && !ended)
      fail($sformatf("case %s plane %0d: packet %0d closed after %0d words without an end-of-frame word",
                     slot_name[slot], plane, packet_words[0][39:32], length));
  endfunction

  function automatic realtime late_limit();
    return core_reset_time + 4.0 * core_period + 6.0 * link_period;
  endfunction

  // After a core reset a region starts again at 0. Only a packet that the link had started before the reset
  // reached it may still come with the next old number: its header was offered by then, or it was held behind
  // out_ready in the pin stage and the link queue and is among the first words to move after that. A gap is an
  // error unless the run allows gaps in the region.
  function automatic void check_sequence(input int region, input int sequence_number);
    bit follows;
    bit offered_early;
    bit held_early;
    follows = region_known[region] && sequence_number == (region_sequence[region] + 1) % 256;
    offered_early = header_offered && header_offer_time <= late_limit();
    held_early = words_at_limit >= 0 && words_moved - words_at_limit < LINK_HELD_WORDS;
    if (region_restart[region] && sequence_number == 0) begin
      region_restart[region] = 1'b0;
      sequence_restarts++;
    end else if (region_restart[region]) begin
      late_packets++;
      if (!(offered_early || held_early) || (region_known[region] && !follows))
        fail($sformatf("region %0d: sequence number %0d after the core reset at %0.1f ns, expected 0 (header offered at %0.1f ns)",
                       region, sequence_number, core_reset_time, header_offer_time));
    end else if (region_known[region] && !follows) begin
      if (region_gap_allowed[region]) begin
        region_gaps[region]++;
        region_dropped[region] = 1'b1;
      end else
        fail($sformatf("region %0d: sequence number %0d follows %0d", region, sequence_number, region_sequence[region]));
    end
    region_sequence[region] = sequence_number;
    region_known[region] = 1'b1;
    header_offered = 1'b0;
  endfunction

  // An overflow drops the plane's open packet and its words up to its next end-of-frame word, so the region's next
  // data packet after the gap belongs to a later frame.
  function automatic void check_after_drop(input int plane, input int frame);
    if (region_dropped[plane] && frame == region_data_frame[plane])
      fail($sformatf("plane %0d: a packet of frame %0d follows the packet that its overflow dropped", plane, frame));
    region_dropped[plane] = 1'b0;
    region_data_frame[plane] = frame;
  endfunction

  function automatic void check_gaps();
    for (int region = 0; region < 4; region++) begin
      if (region_gaps[region] > 0 && !overflow_seen[region])
        fail($sformatf("region %0d: %0d sequence gaps, but its overflow bit was never set", region, region_gaps[region]));
      if (overflow_seen[region] && region_gaps[region] == 0)
        fail($sformatf("region %0d overflowed, but its sequence numbers show no gap", region));
    end
  endfunction

  function automatic void accept_word(input logic [63:0] word, input logic last);
    int region;
    int sequence_number;
    case (parse_state)
      0: begin
        if (word[63:48] != 16'hA5C3) begin
          fail($sformatf("header %016h does not start with A5C3", word));
        end else if (word[47:44] > 4'd1 || word[41:40] != 2'd0 || word[15:8] != 8'd0 || word[7:0] == 8'd0
                     || word[7:0] > 8'd62 || (word[47:44] == 4'd1 && (word[43:42] != 2'd0 || word[7:0] != 8'd2))) begin
          fail($sformatf("header %016h has a bad field", word));
        end else begin
          if (last)
            fail("out_last is high on a header");
          region = word[47:44] == 4'd1 ? 4 : int'(word[43:42]);
          sequence_number = word[39:32];
          check_sequence(region, sequence_number);
          if (word[47:44] == 4'd0)
            check_after_drop(region, word[31:16]);
          packet_words[0] = word;
          parse_crc = crc_step(32'hFFFF_FFFF, word);
          parse_length = word[7:0];
          parse_count = 0;
          parse_header_time = $realtime;
          bubble_reported = 1'b0;
          parse_state = 1;
        end
      end
      1: begin
        if (last)
          fail($sformatf("out_last is high on payload word %0d of %0d", parse_count + 1, parse_length));
        parse_count++;
        packet_words[parse_count] = word;
        parse_crc = crc_step(parse_crc, word);
        if (parse_count == parse_length)
          parse_state = 2;
      end
      default: begin
        parse_state = 0;
        packets_completed++;
        completed_header = packet_words[0];
        completed_header_time = parse_header_time;
        if (!last)
          fail("out_last is low on the CRC word");
        if (word[63:32] != 32'd0 || word[31:0] != ~parse_crc)
          fail($sformatf("CRC word %016h, expected %08h, header %016h", word, ~parse_crc, packet_words[0]));
        else if (packet_words[0][47:44] == 4'd1) begin
          sent_header[sent_total % SENT_DEPTH] = packet_words[0];
          sent_first[sent_total % SENT_DEPTH] = packet_words[1];
          sent_second[sent_total % SENT_DEPTH] = packet_words[2];
          sent_total++;
          accept_status_packet();
        end
        else begin
          region_packets[packet_words[0][43:42]]++;
          accept_data_packet(packet_words[0][43:42], packet_words[0][31:16], parse_length, parse_header_time);
        end
      end
    endcase
  endfunction

  // Called half a link cycle after each rising edge. The sampled word is the one that moves at the next edge if
  // out_ready, set here for that edge, is high.
  function automatic void monitor_cycle();
    bit in_reset;
    if (!link_rst_n && link_low_edges >= 3)
      link_hold = 1'b1;
    if (link_rst_n && link_high_edges >= 4)
      link_hold = 1'b0;
    in_reset = !link_rst_n || link_hold;

    if (link_hold && out_valid !== 1'b0)
      fail($sformatf("out_valid is not low while the link is in reset, %0d link edges after link_rst_n fell",
                     link_low_edges));

    if (!in_reset) begin
      if ($isunknown(out_valid) || $isunknown(out_last) || (out_valid === 1'b1 && $isunknown(out_data)))
        fail($sformatf("unknown value on the output: valid %b last %b data %h", out_valid, out_last, out_data));
      if (previous_valid && !previous_ready && (out_valid !== 1'b1 || out_data !== previous_data || out_last !== previous_last))
        fail($sformatf("word %016h changed or withdrawn before it moved", previous_data));
      if (parse_state != 0 && out_valid !== 1'b1 && !bubble_reported) begin
        fail($sformatf("out_valid low inside a packet, after word %0d of %0d", parse_count, parse_length + 1));
        bubble_reported = 1'b1;
      end
    end

    if (in_reset)
      header_offered = 1'b0;
    else if (parse_state == 0 && out_valid === 1'b1 && !header_offered) begin
      header_offered = 1'b1;
      header_offer_time = $realtime;
      if (answer_timing && out_data[63:48] == 16'hA5C3 && out_data[47:44] == 4'd1)
        note_answer_header();
    end

    if (limit_pending && $realtime >= late_limit()) begin
      words_at_limit = words_moved;
      limit_pending = 1'b0;
    end

    if (in_reset) begin
      if (parse_state != 0)
        packets_aborted++;
      parse_state = 0;
    end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
      accept_word(out_data, out_last);
      words_moved++;
      if (ready_mode == READY_TOGGLE)
        toggle_words[toggle_phase]++;
    end

    if (out_valid === 1'b1)
      link_idle_cycles = 0;
    else
      link_idle_cycles++;
  endfunction

  // Link edges since link_rst_n last fell, and since it last rose.
  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_low_edges++;
      link_high_edges = 0;
    end else begin
      link_low_edges = 0;
      if (link_high_edges < 1000000)
        link_high_edges++;
    end
  end

  always @(negedge link_clk) begin
    case (ready_mode)
      READY_HIGH:
        ready_level = 1'b1;
      READY_LOW:
        ready_level = 1'b0;
      READY_PATTERN: begin
        ready_level = pattern_count < pattern_high;
        pattern_count = (pattern_count + 1) % pattern_period;
      end
      READY_TOGGLE: begin
        // Repeating one level moves the high cycles to the other parity.
        toggle_count++;
        if (toggle_count >= TOGGLE_STRETCH) begin
          toggle_count = 0;
          toggle_phase = !toggle_phase;
        end else begin
          ready_level = !ready_level;
        end
      end
      default: begin
        if (ready_run <= 0) begin
          ready_level = $urandom_range(99) < ready_percent;
          ready_run = $urandom_range(ready_max_run, 1);
        end
        ready_run--;
      end
    endcase
    out_ready = ready_level;

    if (monitor_armed)
      monitor_cycle();

    previous_valid = out_valid === 1'b1;
    previous_ready = out_ready;
    previous_last = out_last;
    previous_data = out_data;
  end

  function automatic void set_ready_toggle();
    toggle_count = 0;
    toggle_phase = 1'b0;
    ready_mode = READY_TOGGLE;
  endfunction

  function automatic void set_ready_pattern(input int high, input int period);
    pattern_high = high;
    pattern_period = period;
    pattern_count = 0;
    ready_mode = READY_PATTERN;
  endfunction

  function automatic void set_ready_random(input int percent, input int max_run);
    ready_percent = percent;
    ready_max_run = max_run;
    ready_run = 0;
    ready_mode = READY_RANDOM;
  endfunction

  // READ ANSWER TIMES
  // Every READ taken at the pins waits here for the header of its answer. The runs that arm this ask for no other
  // status packet, so the answers come in the order of the READs.
  bit          answer_timing = 1'b0;
  realtime     request_time [0:REQUEST_DEPTH-1];
  int          request_total = 0;
  int          request_answered = 0;
  int          request_late = 0;            // requests up to here have been reported late
  real         answer_longest = 0.0;        // core cycles
  real         answer_delay [0:REQUEST_DEPTH-1];
  int          window_most = 0;             // most READs taken in any READ_WINDOW cycles

  function automatic realtime request_at(input int index);
    return request_time[index % REQUEST_DEPTH];
  endfunction

  // The header went onto out_data at the link edge half a cycle before the monitor samples it.
  function automatic void note_answer_header();
    real delay;
    if (request_answered == request_total) begin
      fail("status packet with no READ waiting for an answer");
      return;
    end
    delay = ($realtime - link_period / 2.0 - request_at(request_answered)) / core_period;
    answer_delay[request_answered % REQUEST_DEPTH] = delay;
    if (delay > answer_longest)
      answer_longest = delay;
    if (delay > ANSWER_LIMIT && request_answered >= request_late)
      fail($sformatf("answer to the READ at %0.1f ns came after %0.1f core cycles", request_at(request_answered), delay));
    request_answered++;
  endfunction

  always @(posedge core_clk) begin
    int in_window;
    if (answer_timing && pix_valid === 1'b1 && pix_type === 1'b1 && pix_data[47:44] == OP_READ) begin
      if (request_total - request_answered >= REQUEST_DEPTH)
        fail("bench READ request table is full");
      request_time[request_total % REQUEST_DEPTH] = $realtime;
      request_total++;
      in_window = 1;
      while (in_window < request_total && in_window < REQUEST_DEPTH
             && $realtime - request_at(request_total - 1 - in_window) < READ_WINDOW * core_period - 1.0)
        in_window++;
      if (in_window > window_most)
        window_most = in_window;
    end

    // One link cycle of grace covers the monitor's sampling of the header.
    if (answer_timing && request_answered < request_total && request_answered >= request_late
        && $realtime - request_at(request_answered) > ANSWER_LIMIT * core_period + link_period) begin
      fail($sformatf("READ at %0.1f ns not answered within %0d core cycles", request_at(request_answered), ANSWER_LIMIT));
      request_late = request_answered + 1;
    end
  end

  // PIXEL BUS
  int          rows_driven;
  int          core_resets = 0;
  int          frame_mark = 0;              // core_resets when the current frame was started
  bit          configuration_lost = 1'b0;   // a core reset came, so the next frame writes all its registers
  bit          driving = 1'b0;
  longint      last_word_cycle;
  int          row_cycles_max;
  int          insert_total;
  int          insert_row [0:INSERTS-1];
  int          insert_word [0:INSERTS-1];
  logic [47:0] insert_data [0:INSERTS-1];
  int          missing_sol_row;
  int          extra_sol_row;
  int          extra_sol_word;
  int          gap_percent = 0;             // chance of a gap in a row ahead of each word after the first
  int          gap_longest = 4;

  function automatic logic [47:0] config_word(input logic [3:0] opcode, input logic [7:0] address, input logic [31:0] data);
    return {opcode, 4'h0, address, data};
  endfunction

  task automatic drive(input logic valid, input logic configuration, input logic sof, input logic sol, input logic [47:0] data);
    @(negedge core_clk);
    pix_valid = valid;
    pix_type = configuration;
    pix_sof = sof;
    pix_sol = sol;
    pix_data = data;
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles)
      drive(1'b0, 1'b0, 1'b0, 1'b0, 48'd0);
  endtask

  // A gap inside a row: pix_valid low for a few cycles, rarely for many, with random data on the bus.
  task automatic row_gap();
    int length;
    length = $urandom_range(gap_longest, 1);
    if ($urandom_range(49) == 0)
      length = $urandom_range(48, 8);
    repeat (length)
      drive(1'b0, 1'b0, 1'b0, 1'b0, {$urandom, $urandom});
  endtask

  function automatic void bus_idle_now();
    pix_valid = 1'b0;
    pix_type = 1'b0;
    pix_sof = 1'b0;
    pix_sol = 1'b0;
    pix_data = 48'd0;
  endfunction


  function automatic bit frame_aborted();
    return core_resets != frame_mark;
  endfunction

  function automatic void add_insert(input int row, input int word, input logic [47:0] data);
    if (insert_total >= INSERTS) begin
      fail("bench insert table is full");
      return;
    end
    insert_row[insert_total] = row;
    insert_word[insert_total] = word;
    insert_data[insert_total] = data;
    insert_total++;
  endfunction

  // Rows of W/4 words, back to back unless gap_percent puts gaps into them, 32 idle cycles between rows.
  // Configuration words set up with add_insert take a cycle of their own ahead of the given pixel word.
  task automatic drive_frame();
    int     words_per_row;
    longint row_start;
    logic   sol;

    words_per_row = case_width / 4;
    rows_driven = 0;
    driving = 1'b1;
    for (int row = 0; row < case_height && !frame_aborted(); row++) begin
      for (int blank = 0; blank < LINE_BLANK && row > 0 && !frame_aborted(); blank++)
        drive(1'b0, 1'b0, 1'b0, 1'b0, 48'd0);
      for (int word = 0; word < words_per_row && !frame_aborted(); word++) begin
        for (int insert = 0; insert < insert_total; insert++)
          if (insert_row[insert] == row && insert_word[insert] == word && !frame_aborted())
            drive(1'b1, 1'b1, 1'b0, 1'b0, insert_data[insert]);
        if (word > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent && !frame_aborted())
          row_gap();
        sol = word == 0;
        if (row == missing_sol_row && word == 0)
          sol = 1'b0;
        if (row == extra_sol_row && word == extra_sol_word)
          sol = 1'b1;
        if (!frame_aborted()) begin
          drive(1'b1, 1'b0, row == 0 && word == 0, sol, pixel_mem[row * words_per_row + word]);
          if (word == 0)
            row_start = core_cycle;
          if (word == words_per_row - 1 && core_cycle - row_start + 1 > row_cycles_max)
            row_cycles_max = core_cycle - row_start + 1;
        end
      end
      if (!frame_aborted())
        rows_driven = row + 1;
    end
    if (frame_aborted()) begin
      bus_idle_now();
    end else begin
      drive(1'b0, 1'b0, 1'b0, 1'b0, 48'd0);
      last_word_cycle = core_cycle;
    end
    insert_total = 0;
    missing_sol_row = -1;
    extra_sol_row = -1;
    gap_percent = 0;
    driving = 1'b0;
  endtask

  // REGISTER ACCESS
  function automatic bit width_legal(input logic [31:0] value);
    return value >= 64 && value <= 4096 && value % 64 == 0;
  endfunction

  function automatic bit height_legal(input logic [31:0] value);
    return value >= 16 && value <= 4096 && value % 16 == 0;
  endfunction

  // The model moves before the word is sent, so that a reset during the send leaves it at the reset values.
  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_WIDTH:
        if (width_legal(data))
          model_width = data;
        else
          model_status |= ST_CMD_ERROR;
      REG_HEIGHT:
        if (height_legal(data))
          model_height = data;
        else
          model_status |= ST_CMD_ERROR;
      REG_CONTROL:
        model_control = data;
      REG_STATUS:
        model_status &= ~data;
      default:
        model_status |= ST_CMD_ERROR;
    endcase
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] address);
    case (address)
      REG_ID:           return ID_VALUE;
      REG_WIDTH:        return model_width;
      REG_HEIGHT:       return model_height;
      REG_CONTROL:      return model_control;
      REG_STATUS:       return model_status;
      REG_FRAME_COUNT:  return model_frame_count;
      REG_MBIST_RESULT: return model_mbist;
      default:          return 32'd0;
    endcase
  endfunction

  // The answer's own STATUS word may or may not show the CMD_ERROR that a read of an unknown address sets.
  function automatic void expect_read(input logic [7:0] address, input bit optional);
    logic [31:0] value_mask;
    logic [31:0] status_mask;
    value_mask = address == REG_STATUS ? ~status_unknown : 32'hFFFF_FFFF;
    status_mask = ~status_unknown;
    if (address > REG_MBIST_RESULT)
      status_mask &= ~ST_CMD_ERROR;
    expect_status_packet(1, address, register_value(address), value_mask, model_status, status_mask, optional);
  endfunction

  // PIXEL BUS SERVER
  // Every word on the pixel bus is driven by this one process. Verilator inlines a task at each of its calls,
  // so the tests hand requests over rather than calling the driving tasks themselves.
  localparam int BUS_CONFIG  = 1;
  localparam int BUS_WORD    = 2;
  localparam int BUS_IDLE    = 3;
  localparam int BUS_FRAME   = 4;
  localparam int BUS_DROPPED = 5;

  int          bus_command = 0;
  logic [47:0] bus_word;
  logic        bus_type;
  logic        bus_sof;
  logic        bus_sol;
  int          bus_cycles;
  string       bus_case;
  logic [31:0] bus_control;
  bit          bus_blanking;

  task automatic server_write(input logic [7:0] address, input logic [31:0] data);
    model_write(address, data);
    drive(1'b1, 1'b1, 1'b0, 1'b0, config_word(OP_WRITE, address, data));
    core_idle(CONFIG_GAP);
  endtask

  task automatic wait_frame_blanking();
    while (core_cycle - last_word_cycle < FRAME_BLANK + 1 && !frame_aborted())
      core_idle(1);
  endtask

  // An accepted frame: the registers are set for the case, the frame blanking is kept and the frame opens a
  // slot. A dropped frame, whose pix_sof comes too early or while MBIST runs, opens none.
  task automatic serve_frame(input bit accepted);
    logic [31:0] control;
    int          slot;
    frame_mark = core_resets;
    load_case(bus_case);
    control = case_control | bus_control;
    if (accepted) begin
      if ((configuration_lost || model_width != case_width) && !frame_aborted())
        server_write(REG_WIDTH, case_width);
      if ((configuration_lost || model_height != case_height) && !frame_aborted())
        server_write(REG_HEIGHT, case_height);
      if ((configuration_lost || model_control != control) && !frame_aborted())
        server_write(REG_CONTROL, control);
      if (!frame_aborted())
        configuration_lost = 1'b0;
    end
    if (accepted || bus_blanking)
      wait_frame_blanking();
    else
      core_idle(LINE_BLANK);
    if (!frame_aborted()) begin
      if (verbose)
        note($sformatf("%s frame %s", accepted ? "start of" : "dropped", bus_case));
      if (accepted) begin
        slot = open_slot();
        model_frame_count++;
        if ((model_control & CONTROL_SUMMARY) != 0)
          expect_status_packet(2, 8'h00, model_frame_count, 32'hFFFF_FFFF, model_status, ~status_unknown, 1'b0);
      end
      drive_frame();
      if (!accepted)
        model_status |= ST_FRAME_DROP;
    end
  endtask

  initial begin
    forever begin
      wait (bus_command != 0);
      case (bus_command)
        BUS_CONFIG: begin
          drive(1'b1, 1'b1, 1'b0, 1'b0, bus_word);
          core_idle(CONFIG_GAP);
        end
        BUS_WORD:
          drive(1'b1, bus_type, bus_sof, bus_sol, bus_word);
        BUS_IDLE:
          core_idle(bus_cycles);
        default:
          serve_frame(bus_command == BUS_FRAME);
      endcase
      bus_command = 0;
    end
  end

  task automatic bus_request(input int command);
    bus_command = command;
    wait (bus_command == 0);
  endtask

  task automatic send_config(input logic [3:0] opcode, input logic [7:0] address, input logic [31:0] data);
    bus_word = config_word(opcode, address, data);
    bus_request(BUS_CONFIG);
  endtask

  // One word, which stays on the bus until the next request.
  task automatic send_word(input logic configuration, input logic sof, input logic sol, input logic [47:0] data);
    bus_word = data;
    bus_type = configuration;
    bus_sof = sof;
    bus_sol = sol;
    bus_request(BUS_WORD);
  endtask

  task automatic bus_idle(input int cycles);
    bus_cycles = cycles;
    bus_request(BUS_IDLE);
  endtask

  task automatic run_frame(input string name, input logic [31:0] control_extra);
    bus_case = name;
    bus_control = control_extra;
    bus_request(BUS_FRAME);
  endtask

  task automatic run_dropped_frame(input string name, input bit keep_blanking);
    bus_case = name;
    bus_control = 32'd0;
    bus_blanking = keep_blanking;
    bus_request(BUS_DROPPED);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    model_write(address, data);
    send_config(OP_WRITE, address, data);
  endtask

  task automatic read_register(input logic [7:0] address);
    expect_read(address, 1'b0);
    if (address > REG_MBIST_RESULT)
      model_status |= ST_CMD_ERROR;
    send_config(OP_READ, address, 32'd0);
  endtask

  function automatic logic [7:0] burst_address(input int index);
    case (index)
      0:       return REG_ID;
      1:       return REG_WIDTH;
      2:       return REG_HEIGHT;
      default: return REG_CONTROL;
    endcase
  endfunction

  // Four READs on consecutive cycles, which may all wait, some cycles after the last word of a frame, so that
  // their packets meet the planes' end-of-frame words in plane 0's region.
  task automatic read_burst(input int delay);
    bus_idle(delay);
    for (int index = 0; index < 4; index++) begin
      expect_read(burst_address(index), 1'b0);
      send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, burst_address(index), 32'd0));
    end
    bus_idle(CONFIG_GAP);
  endtask

  // The same four READs inside a row of the next frame, ahead of the given pixel word. The frame's registers
  // must already hold its size, since the answers are expected with the values of the moment.
  function automatic void add_read_burst(input int row, input int word);
    for (int index = 0; index < 4; index++) begin
      expect_read(burst_address(index), 1'b0);
      add_insert(row, word, config_word(OP_READ, burst_address(index), 32'd0));
    end
  endfunction

  task automatic check_status_cleared(input logic [31:0] bits);
    read_register(REG_STATUS);
    write_register(REG_STATUS, bits);
    read_register(REG_STATUS);
  endtask

  // REPORTER
  // Lists what is missing, in a process of its own for the same reason as the bus server.
  int report_requests = 0;

  initial begin
    forever begin
      @(report_requests);
      report_incomplete();
    end
  end

  task automatic request_report();
    report_requests++;
    #0.001;
  endtask

  // WAITING
  int quiet_idle = 100;

  function automatic bit quiet();
    return frames_finished() && status_waiting() == 0 && link_idle_cycles >= quiet_idle && parse_state == 0;
  endfunction

  task automatic wait_quiet(input int timeout_cycles);
    int waited;
    waited = 0;
    while (!quiet() && waited < timeout_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("output not complete after %0d core cycles", timeout_cycles));
      request_report();
    end
    drop_optional_expectations();
  endtask

  task automatic wait_link_idle(input int idle_cycles, input int timeout_cycles);
    int waited;
    waited = 0;
    while ((link_idle_cycles < idle_cycles || parse_state != 0) && waited < timeout_cycles) begin
      @(negedge link_clk);
      waited++;
    end
    if (waited >= timeout_cycles)
      fail($sformatf("output stream not idle after %0d link cycles", timeout_cycles));
  endtask

  // Waits until a packet is being sent with at least `remaining` words still to come.
  task automatic wait_mid_packet(input int remaining, input int timeout_cycles, output bit found);
    int waited;
    waited = 0;
    found = 1'b0;
    while (!found && waited < timeout_cycles) begin
      @(negedge link_clk);
      waited++;
      found = parse_state == 1 && parse_count >= 1 && parse_length - parse_count >= remaining;
    end
    if (!found)
      fail($sformatf("no packet in flight within %0d link cycles", timeout_cycles));
  endtask

  // Waits that run beside the bus server, which must not be handed a request while it drives a frame.
  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic wait_rows(input int rows);
    wait (driving);
    while (rows_driven < rows && driving)
      @(negedge core_clk);
  endtask

  // out_ready low from the end of a given row of the frame being driven, counted from its last row, until some
  // cycles after its last word, so that the frame's tail, its flush and its end-of-frame words wait in the
  // buffer. The hold must stay short of a region overflow.
  task automatic hold_link_over_frame_end(input int rows_before_end, input int delay, input int cycles_after);
    int     saved_mode;
    longint release_cycle;
    wait (driving);
    wait_rows(case_height - rows_before_end);
    core_wait(delay);
    saved_mode = ready_mode;
    ready_mode = READY_LOW;
    while (driving)
      @(negedge core_clk);
    release_cycle = last_word_cycle + cycles_after;
    while (core_cycle < release_cycle)
      @(negedge core_clk);
    ready_mode = saved_mode;
    ready_run = 0;
  endtask

  // RESETS
  // The output buffer's SRAM models check every access against the committed words, and learn of the resets here.
  always @(posedge core_rst_n)
    obuf_check_pkg::core_reset_ended();

  always @(posedge link_rst_n)
    obuf_check_pkg::link_reset_ended();

  function automatic void note_core_reset();
    core_resets++;
    configuration_lost = 1'b1;
    core_reset_time = $realtime;
    limit_pending = 1'b1;
    words_at_limit = -1;
    for (int region = 0; region < 4; region++) begin
      region_restart[region] = 1'b1;
      region_dropped[region] = 1'b0;
      region_data_frame[region] = -1;
    end
    region_restart[4] = 1'b1;
    mark_all_lossy();
    make_expectations_optional();
    reset_register_model();
    resync_needed = 1'b1;
    last_word_cycle = -1000000;
  endfunction

  function automatic void note_link_reset();
    for (int region = 0; region < 4; region++) begin
      region_known[region] = 1'b0;
      region_restart[region] = 1'b0;
      region_dropped[region] = 1'b0;
      region_data_frame[region] = -1;
    end
    region_known[4] = 1'b0;
    region_restart[4] = 1'b0;
    mark_all_lossy();
    make_expectations_optional();
    resync_needed = 1'b1;
  endfunction

  // A core reset of the minimum length. The pixel bus drops every word before the fifth rising edge after the
  // release. With probe 1 a pixel word that starts a frame is placed at edge 4, with probe 2 a READ; either
  // must be dropped, and a READ at edge 5 must be answered. Without a probe it returns after edge 4, so that the
  // next word lands on edge 5 or later.
  task automatic pulse_core_reset(input int probe);
    if (verbose)
      note("core reset");
    core_rst_n = 1'b0;
    note_core_reset();
    bus_idle_now();
    #(reset_length);
    core_rst_n = 1'b1;
    repeat (3)
      @(posedge core_clk);
    if (probe == 0)
      @(posedge core_clk);
    if (probe != 0) begin
      @(negedge core_clk);
      if (probe == 1)
        pix_data = {12'hFFF, 12'h000, 12'hFFF, 12'h000};
      else
        pix_data = config_word(OP_READ, REG_HEIGHT, 32'd0);
      pix_valid = 1'b1;
      pix_type = probe == 2;
      pix_sof = probe == 1;
      pix_sol = probe == 1;
      @(negedge core_clk);
      expect_read(REG_ID, 1'b0);
      pix_data = config_word(OP_READ, REG_ID, 32'd0);
      pix_type = 1'b1;
      pix_sof = 1'b0;
      pix_sol = 1'b0;
      @(negedge core_clk);
      bus_idle_now();
    end
  endtask

  // A link reset of the minimum length, with out_ready high from the first link cycle after it.
  task automatic pulse_link_reset();
    int saved_mode;
    if (verbose)
      note("link reset");
    link_rst_n = 1'b0;
    note_link_reset();
    #(reset_length);
    saved_mode = ready_mode;
    ready_mode = READY_HIGH;
    link_rst_n = 1'b1;
    repeat (8)
      @(posedge link_clk);
    ready_mode = saved_mode;
  endtask

  task automatic pulse_both_resets(input real link_delay);
    if (link_delay >= 0.0)
      fork
        pulse_core_reset(0);
        begin
          #(link_delay);
          pulse_link_reset();
        end
      join
    else
      fork
        begin
          #(-link_delay);
          pulse_core_reset(0);
        end
        pulse_link_reset();
      join
  endtask

  // Resets with out_ready low while they are asserted and high from the first link cycle after they end.
  function automatic void raise_ready();
    if (ready_mode == READY_LOW)
      ready_mode = READY_HIGH;
  endfunction

  task automatic link_reset_ready_after();
    if (verbose)
      note("link reset, out_ready high from the first link cycle after it");
    ready_mode = READY_LOW;
    link_rst_n = 1'b0;
    note_link_reset();
    #(reset_length);
    link_rst_n = 1'b1;
    repeat (3)
      @(posedge link_clk);
    raise_ready();
  endtask

  task automatic core_reset_ready_after();
    if (verbose)
      note("core reset, out_ready high from the first link cycle after it");
    ready_mode = READY_LOW;
    core_rst_n = 1'b0;
    note_core_reset();
    bus_idle_now();
    #(reset_length);
    core_rst_n = 1'b1;
    repeat (3)
      @(posedge core_clk);
    // Raised one core cycle before the reset ends at the fourth edge, since the link negedge that applies it may
    // fall in that cycle.
    raise_ready();
    @(posedge core_clk);
  endtask

  // The two resets overlap, so out_ready rises once, after the first of them ends.
  task automatic both_resets_ready_after(input real link_delay);
    if (link_delay >= 0.0)
      fork
        core_reset_ready_after();
        begin
          #(link_delay);
          link_reset_ready_after();
        end
      join
    else
      fork
        begin
          #(-link_delay);
          core_reset_ready_after();
        end
        link_reset_ready_after();
      join
  endtask

  task automatic start_up();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 19'd0;
    bus_idle_now();
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #1;
    reset_length = 16.0 * (core_period > link_period ? core_period : link_period);
    #(2.0 * reset_length);
    core_rst_n = 1'b1;
    #(3.3);
    link_rst_n = 1'b1;
    repeat (8)
      @(posedge core_clk);
    monitor_armed = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    ready_mode = READY_HIGH;
    run_frame("peak", 32'd0);
    wait_quiet(60000);
    read_register(REG_STATUS);
    read_register(REG_FRAME_COUNT);
    wait_quiet(2000);
    if (error_count == 0 && slot_complete(0) && last_status_word == 32'd0)
      $display("FIGURE row_cycles %0d", row_cycles_max);
  endtask

  task automatic test_config();
    logic [31:0] bad_widths [0:4];
    logic [31:0] bad_heights [0:3];
    logic [7:0]  read_only [0:4];
    logic [3:0]  bad_opcodes [0:2];
    int          answered;

    set_ready_random(70, 12);

    // reset values
    for (int address = 0; address <= 6; address++)
      read_register(address[7:0]);
    read_register(8'h07);
    check_status_cleared(ST_CMD_ERROR);

    // writes, read back
    write_register(REG_WIDTH, 32'd512);
    read_register(REG_WIDTH);
    write_register(REG_HEIGHT, 32'd32);
    read_register(REG_HEIGHT);
    write_register(REG_CONTROL, CONTROL_SUMMARY);
    read_register(REG_CONTROL);

    // illegal sizes are not written and set CMD_ERROR
    bad_widths[0] = 0;
    bad_widths[1] = 32;
    bad_widths[2] = 100;
    bad_widths[3] = 4160;
    bad_widths[4] = 8192;
    bad_heights[0] = 0;
    bad_heights[1] = 8;
    bad_heights[2] = 24;
    bad_heights[3] = 4112;
    for (int index = 0; index < 5; index++) begin
      write_register(REG_WIDTH, bad_widths[index]);
      read_register(REG_WIDTH);
      check_status_cleared(ST_CMD_ERROR);
    end
    for (int index = 0; index < 4; index++) begin
      write_register(REG_HEIGHT, bad_heights[index]);
      read_register(REG_HEIGHT);
      check_status_cleared(ST_CMD_ERROR);
    end

    // read-only and unknown addresses
    read_only[0] = REG_ID;
    read_only[1] = REG_FRAME_COUNT;
    read_only[2] = REG_MBIST_RESULT;
    read_only[3] = 8'h07;
    read_only[4] = 8'hFF;
    for (int index = 0; index < 5; index++) begin
      write_register(read_only[index], 32'h0000_1234);
      check_status_cleared(ST_CMD_ERROR);
    end
    read_register(REG_ID);
    read_register(REG_FRAME_COUNT);

    // unknown opcodes
    bad_opcodes[0] = 4'd0;
    bad_opcodes[1] = 4'd4;
    bad_opcodes[2] = 4'd15;
    for (int index = 0; index < 3; index++) begin
      send_config(bad_opcodes[index], REG_WIDTH, 32'd64);
      model_status |= ST_CMD_ERROR;
      read_register(REG_WIDTH);
      check_status_cleared(ST_CMD_ERROR);
    end

    // a pixel word outside a frame, and STATUS bits cleared one at a time
    send_word(1'b0, 1'b0, 1'b0, 48'h123_456_789_ABC);
    bus_idle(CONFIG_GAP);
    model_status |= ST_FORMAT_ERROR;
    send_config(4'd9, REG_ID, 32'd0);
    model_status |= ST_CMD_ERROR;
    read_register(REG_STATUS);
    write_register(REG_STATUS, ST_FORMAT_ERROR);
    read_register(REG_STATUS);
    write_register(REG_STATUS, 32'd0);
    read_register(REG_STATUS);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    read_register(REG_STATUS);
    wait_quiet(5000);

    // Seven READs on consecutive cycles. Up to five answers can wait, so some may be dropped, and CMD_ERROR
    // must then be set.
    answered = status_packets;
    status_unknown = ST_CMD_ERROR;
    for (int address = 0; address <= 6; address++) begin
      expect_read(address[7:0], 1'b1);
      send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, address[7:0], 32'd0));
    end
    bus_idle(CONFIG_GAP);
    wait_quiet(5000);
    answered = status_packets - answered;
    read_register(REG_STATUS);
    wait_quiet(5000);
    note($sformatf("%0d of 7 back-to-back READs answered, STATUS %08h", answered, last_status_word));
    if ((answered < 7) != ((last_status_word & ST_CMD_ERROR) != 0))
      fail($sformatf("%0d of 7 back-to-back READs answered, but STATUS is %08h", answered, last_status_word));
    status_unknown = 32'd0;
    model_status = last_status_word & ST_CMD_ERROR;
    check_status_cleared(ST_CMD_ERROR);

    // A frame with configuration words inside its rows. The writes stay pending and the next frame, 64 by 16,
    // is coded with them although the bench writes nothing more. A pix_sof 32 cycles after the first frame,
    // while it is still coded, is refused.
    peek_case("natural");
    if (case_config[0] != model_width || case_config[1] != model_height)
      fatal("case natural is not 512 by 32");
    expect_status_packet(1, REG_WIDTH, model_width, 32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF, 1'b0);
    expect_status_packet(1, REG_WIDTH, 32'd64, 32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF, 1'b0);
    expect_status_packet(1, REG_HEIGHT, 32'd16, 32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF, 1'b0);
    add_insert(3, 40, config_word(OP_READ, REG_WIDTH, 32'd0));
    add_insert(10, 5, config_word(OP_WRITE, REG_WIDTH, 32'd64));
    add_insert(12, 7, config_word(OP_WRITE, REG_HEIGHT, 32'd16));
    add_insert(20, 100, config_word(OP_READ, REG_WIDTH, 32'd0));
    add_insert(25, 1, config_word(OP_READ, REG_HEIGHT, 32'd0));
    status_unknown = ST_FRAME_DROP | ST_FORMAT_ERROR;
    run_frame("natural", CONTROL_SUMMARY);
    model_width = 64;
    model_height = 16;
    run_dropped_frame("small_b", 1'b0);

    peek_case("small_a");
    if (case_config[0] != 64 || case_config[1] != 16)
      fatal("case small_a is not 64 by 16");
    run_frame("small_a", CONTROL_SUMMARY);
    wait_quiet(40000);
    status_unknown = ST_FORMAT_ERROR;
    read_register(REG_FRAME_COUNT);
    check_status_cleared(ST_FRAME_DROP | ST_FORMAT_ERROR);
    status_unknown = 32'd0;
    read_register(REG_STATUS);
    wait_quiet(5000);
  endtask

  // READs while MBIST runs, from its drain wait on. They wait until it ends and then come out whole, and none may
  // leave while it runs.
  function automatic void start_held_reads();
    held_reads = 1'b1;
    held_answers = 0;
    held_results = mbist_results;
  endfunction

  task automatic reads_during_mbist(input int count);
    for (int index = 0; index < count; index++) begin
      bus_idle(index == 0 ? 200 : 3000);
      read_register(burst_address(index));
    end
    if (mbist_results != held_results)
      fail("MBIST result before the READs that were sent while MBIST ran");
  endtask

  task automatic check_held_reads(input int count);
    if (held_answers != count)
      fail($sformatf("%0d of %0d READs sent while MBIST ran were answered", held_answers, count));
    else
      note($sformatf("READs held by MBIST answered %0.1f ns before to %0.1f ns after the MBIST result",
                     mbist_result_time - held_first_answer, $realtime - mbist_result_time));
    held_reads = 1'b0;
  endtask

  // MBIST asked for inside a frame whose packets cannot leave, since out_ready is low. It waits for the
  // frame's end and then for the buffer to drain, and a frame sent meanwhile is refused. out_ready is
  // released long before the 65,536-cycle time-out. READs sent in the drain wait and in the test are answered
  // after it. The first test runs with a stuck cell in three macros, which its result must name. A second
  // MBIST between frames, with the faults gone, passes, a MBIST word while one waits or runs is dropped with
  // CMD_ERROR, and a frame after each test is coded exactly.
  task automatic test_mbist();
    realtime started;
    if (sram_fault_pkg::models != 20)
      fatal($sformatf("the bench needs the SRAM models of tests/models on all 20 macros, %0d found", sram_fault_pkg::models));
    ready_mode = READY_LOW;
    mbist_after_slot = 0;
    add_insert(8, 3, config_word(OP_MBIST, 8'h00, 32'd0));
    expect_status_packet(3, 8'h00, MBIST_PASS | MBIST_FAULTS, 32'hFFFF_FFFF, ST_FRAME_DROP | ST_CMD_ERROR, ~ST_FORMAT_ERROR,
                         1'b0);
    run_frame("small_b", 32'd0);
    run_dropped_frame("small_c", 1'b1);
    status_unknown = ST_FORMAT_ERROR;
    start_held_reads();
    read_register(REG_FRAME_COUNT);
    send_config(OP_MBIST, 8'h00, 32'd0);
    model_status |= ST_CMD_ERROR;
    bus_idle(1000);
    model_mbist = MBIST_PASS | MBIST_FAULTS;
    ready_mode = READY_HIGH;
    wait_link_idle(100, 20000);

    // The faults go in once the buffer has drained, so that no packet meets them. Each sits in the last word of its
    // macro, which March C- reaches long after this point.
    sram_fault_pkg::stuck = MBIST_FAULTS[19:0];
    started = $realtime;
    reads_during_mbist(2);
    wait_quiet(300000);
    sram_fault_pkg::stuck = '0;
    note($sformatf("first MBIST result %0.1f ns after the buffer drained", mbist_result_time - started));
    check_held_reads(3);
    read_register(REG_MBIST_RESULT);
    check_status_cleared(ST_FRAME_DROP | ST_FORMAT_ERROR | ST_CMD_ERROR);
    status_unknown = 32'd0;
    wait_quiet(5000);

    // a frame after the test
    run_frame("small_c", 32'd0);
    wait_quiet(20000);
    read_register(REG_STATUS);
    wait_quiet(5000);

    // a second MBIST between frames, with READs and a further MBIST word while it runs
    set_ready_random(70, 8);
    mbist_after_slot = slot_total - 1;
    expect_status_packet(3, 8'h00, MBIST_PASS, 32'hFFFF_FFFF, model_status | ST_CMD_ERROR, 32'hFFFF_FFFF, 1'b0);
    started = $realtime;
    send_config(OP_MBIST, 8'h00, 32'd0);
    start_held_reads();
    reads_during_mbist(3);
    bus_idle(200);
    send_config(OP_MBIST, 8'h00, 32'd0);
    model_status |= ST_CMD_ERROR;
    wait_quiet(300000);
    model_mbist = MBIST_PASS;
    note($sformatf("second MBIST result %0.1f ns after the MBIST word", mbist_result_time - started));
    check_held_reads(3);
    read_register(REG_MBIST_RESULT);
    check_status_cleared(ST_CMD_ERROR);
    wait_quiet(5000);

    // a frame after the second test
    run_frame("small_c", 32'd0);
    wait_quiet(20000);
    read_register(REG_STATUS);
    read_register(REG_FRAME_COUNT);
    wait_quiet(5000);
  endtask

  task automatic reset_in_flight(input bit core, input int probe, input int rows);
    bit found;
    int completed;
    wait_rows(rows);
    wait_mid_packet(10, 40000, found);
    #(random_ns(0, 7000));
    completed = packets_completed;
    if (core) begin
      pulse_core_reset(probe);
      // The link must finish the packet that it had started.
      wait_link_idle(20, 2000);
      if (found && packets_completed == completed)
        fail("the packet in flight at the core reset was not finished");
    end else begin
      pulse_link_reset();
    end
  endtask

  // Three READs on consecutive cycles with out_ready low, so that the first answer fills the pin stage and the
  // link queue and the second is read in part. Some words are then let out, which moves the stop to a later
  // packet, and out_ready stays low for STALL_NS. The core reset starts `lead` ns before out_ready rises again, or
  // as the words are let out if that comes first. The link must finish the packet that it had started and send no
  // packet twice, and the READ at the fifth edge after the reset must be answered as number 0. The READs after the
  // reset name other registers than those before it, so that no two answers of a step are alike.
  localparam real STALL_NS    = 400.0;
  localparam real STALL_SETUP = 300.0;   // from the first answer on the pins until the next one is read in part

  task automatic stalled_status_reset(input int released, input real lead);
    realtime released_at;
    real     reset_delay;
    bit      in_packet;
    int      completed;
    int      first_sent;
    int      errors;

    errors = error_count;
    first_sent = sent_total;
    ready_mode = READY_LOW;
    wait_link_idle(4, 100);
    expect_read(REG_WIDTH, 1'b0);
    send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, REG_WIDTH, 32'd0));
    expect_read(REG_HEIGHT, 1'b0);
    send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, REG_HEIGHT, 32'd0));
    expect_read(REG_CONTROL, 1'b0);
    send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, REG_CONTROL, 32'd0));
    bus_idle(1);
    for (int waited = 0; waited < 2000 && out_valid !== 1'b1; waited++)
      @(negedge link_clk);
    if (out_valid !== 1'b1)
      fail("no answer on the pins with out_ready low");
    #(STALL_SETUP);

    // The words let out and the stall run beside the reset.
    @(posedge link_clk);
    released_at = $realtime;
    reset_delay = released * link_period + STALL_NS - lead;
    if (reset_delay < 0.0)
      reset_delay = 0.0;
    fork
      begin
        if (released > 0) begin
          ready_mode = READY_HIGH;
          repeat (released)
            @(posedge link_clk);
          ready_mode = READY_LOW;
        end
        #(released_at + released * link_period + STALL_NS - $realtime);
        ready_mode = READY_HIGH;
      end
      begin
        #(reset_delay);
        in_packet = parse_state != 0 || header_offered;
        completed = packets_completed;
        pulse_core_reset(2);
      end
    join

    wait_link_idle(20, 4000);
    read_register(REG_FRAME_COUNT);
    wait_quiet(4000);
    if (in_packet && packets_completed == completed)
      fail("the packet on the pins at the core reset was not finished");
    for (int later = first_sent + 1; later < sent_total; later++)
      for (int earlier = first_sent; earlier < later; earlier++)
        if (later - earlier < SENT_DEPTH && sent_header[later % SENT_DEPTH] == sent_header[earlier % SENT_DEPTH]
            && sent_first[later % SENT_DEPTH] == sent_first[earlier % SENT_DEPTH]
            && sent_second[later % SENT_DEPTH] == sent_second[earlier % SENT_DEPTH])
          fail($sformatf("status packet %016h sent twice", sent_header[later % SENT_DEPTH]));
    if (error_count != errors)
      note($sformatf("stalled status reset failed with %0d words let out and the reset %0.1f ns before out_ready rose",
                     released, lead));
    link_stretch = 0.9;
  endtask

  // The reset moves from the words let out through the stall, and the link clock's phase moves between steps. The
  // steps are fine where the reset, seen at the link, ends around the link's read of the last word of the stopped
  // packet, and a few resets start after out_ready has risen. The words let out before the stall leave the first or
  // the second answer stopped, with or without its header moved.
  task automatic stalled_status_sweep();
    int  released [0:3];
    real leads [0:31];
    int  total;

    released[0] = 4;
    released[1] = 5;
    released[2] = 0;
    released[3] = 1;
    total = 0;
    for (real lead = STALL_NS + 20.0; lead > 205.0; lead -= 50.0) begin
      leads[total] = lead;
      total++;
    end
    for (real lead = 200.0; lead > 125.0; lead -= 5.3) begin
      leads[total] = lead;
      total++;
    end
    leads[total] = 80.0;
    leads[total + 1] = 20.0;
    leads[total + 2] = -30.0;
    total += 3;

    quiet_idle = 20;
    verbose = 1'b0;
    for (int step = 0; step < total; step++)
      stalled_status_reset(released[step % 4], leads[step]);
    quiet_idle = 100;
    verbose = 1'b1;
    note($sformatf("stalled status resets: %0d steps", total));
  endtask

  task automatic test_reset_core();
    set_ready_random(60, 8);
    fork
      run_frame("natural", 32'd0);
      reset_in_flight(1'b1, 1, 12);
    join
    wait_link_idle(100, 4000);
    run_frame("small_b", 32'd0);
    wait_quiet(20000);

    fork
      run_frame("small_c", 32'd0);
      reset_in_flight(1'b1, 2, 16);
    join
    wait_link_idle(100, 4000);
    stalled_status_sweep();
    set_ready_random(60, 8);
    run_frame("small_a", 32'd0);
    wait_quiet(20000);
    read_register(REG_STATUS);
    read_register(REG_FRAME_COUNT);
    wait_quiet(5000);
  endtask

  // A link reset in the middle of a frame, on the pixel bus and the output, then one while the packets of a
  // finished frame leave, and one between frames.
  task automatic test_reset_link();
    set_ready_random(60, 8);
    fork
      run_frame("natural", 32'd0);
      reset_in_flight(1'b0, 0, 12);
    join
    fork
      run_frame("small_c", 32'd0);
      reset_in_flight(1'b0, 0, 16);
    join
    wait_link_idle(100, 20000);
    bus_idle(100);
    pulse_link_reset();
    run_frame("small_a", 32'd0);
    wait_quiet(20000);
    read_register(REG_STATUS);
    read_register(REG_FRAME_COUNT);
    wait_quiet(5000);
  endtask

  // Resets placed around the commit of one status packet: the reference READ gives the time from the READ to
  // out_valid, and the reset pin then moves through that window in steps that are not a fraction of either
  // period. Each packet must come out whole or not at all, and a READ after each reset must be answered.
  task automatic sweep_resets(input int kind, input real from_ns, input real to_ns, input real step_ns);
    realtime sampled;
    real     latency;
    real     offset;
    real     delay;
    int      steps;
    int      errors;

    ready_mode = READY_HIGH;
    quiet_idle = 20;
    verbose = 1'b0;
    wait_link_idle(20, 4000);
    send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, REG_ID, 32'd0));
    sampled = $realtime + core_period / 2.0;
    expect_read(REG_ID, 1'b0);
    bus_idle(1);
    for (int waited = 0; waited < 2000 && out_valid !== 1'b1; waited++)
      @(negedge link_clk);
    latency = $realtime - sampled;
    wait_quiet(2000);

    steps = 0;
    for (offset = latency + from_ns; offset <= latency + to_ns; offset += step_ns) begin
      errors = error_count;
      send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, REG_WIDTH, 32'd0));
      sampled = $realtime + core_period / 2.0;
      expect_read(REG_WIDTH, 1'b1);
      bus_idle(1);
      delay = sampled + offset - $realtime;
      if (delay > 0.0)
        #(delay);
      if (kind == 0)
        pulse_core_reset(0);
      else if (kind == 1)
        pulse_link_reset();
      else
        pulse_both_resets(random_ns(-20000, 20000));
      wait_link_idle(20, 4000);
      read_register(REG_ID);
      wait_quiet(4000);
      if (error_count != errors)
        note($sformatf("reset sweep %0d failed with the reset %0.1f ns after the READ", kind, offset));
      link_stretch = 0.9;
      steps++;
    end
    quiet_idle = 100;
    verbose = 1'b1;
    note($sformatf("reset sweep %0d: %0d steps, READ to out_valid %0.1f ns", kind, steps, latency));
  endtask

  task automatic test_reset_both();
    // link alone, core alone, then both, at random times in random traffic
    set_ready_random(60, 10);
    fork
      run_frame("small_c", 32'd0);
      begin
        core_wait($urandom_range(1200));
        #(random_ns(0, 9000));
        pulse_link_reset();
      end
    join
    wait_link_idle(100, 20000);
    fork
      run_frame("small_c", 32'd0);
      begin
        wait_rows(4);
        core_wait($urandom_range(1200));
        #(random_ns(0, 9000));
        pulse_core_reset(0);
      end
    join
    wait_link_idle(100, 20000);
    link_stretch = 2.3;
    fork
      run_frame("small_b", 32'd0);
      begin
        wait_rows(2);
        core_wait($urandom_range(1000));
        #(random_ns(0, 9000));
        pulse_both_resets(random_ns(-30000, 30000));
      end
    join
    wait_link_idle(100, 20000);
    run_frame("small_c", 32'd0);
    wait_quiet(20000);

    // each cycle of a transfer between the clocks
    sweep_resets(0, -120.0, 40.0, 3.7);
    sweep_resets(1, -100.0, 40.0, 4.9);
    sweep_resets(2, -110.0, 40.0, 9.7);

    set_ready_random(60, 10);
    write_register(REG_STATUS, 32'hFF);
    run_frame("small_a", 32'd0);
    wait_quiet(20000);
    read_register(REG_STATUS);
    wait_quiet(5000);
  endtask

  // An overflowed plane loses the rest of its frame, end-of-frame word included, and every other plane sends all of it.
  function automatic void check_overflow_planes(input int slot, input logic [31:0] status);
    for (int plane = 0; plane < 4; plane++) begin
      if (status[plane] && slot_done[slot * 4 + plane])
        fail($sformatf("region %0d overflowed but plane %0d's end-of-frame word was sent", plane, plane));
      if (!status[plane] && !slot_done[slot * 4 + plane])
        fail($sformatf("plane %0d lost words without its overflow bit", plane));
    end
    if ((status & ST_OVERFLOW) == 0)
      fail($sformatf("no region overflow after the long stall, STATUS %08h", status));
    note($sformatf("overflow STATUS %08h", status));
  endfunction

  // The link stops from row 4 of a frame until 3,000 cycles after it, far longer than the regions hold. A dropped
  // packet keeps its sequence number, so each overflowed region shows a gap by the end of the run, at the latest
  // in the next frame, and check_gaps judges them.
  task automatic test_backpressure();
    for (int region = 0; region < 4; region++)
      region_gap_allowed[region] = 1'b1;
    set_ready_random(50, 16);
    open_lossy = 1'b1;
    fork
      run_frame("natural", 32'd0);
      begin
        wait_rows(4);
        ready_mode = READY_LOW;
        wait_rows(1 << 30);
        core_wait(3000);
        set_ready_random(50, 16);
      end
    join
    status_unknown = ST_OVERFLOW;
    wait_link_idle(200, 40000);
    read_register(REG_STATUS);
    wait_quiet(20000);

    check_overflow_planes(0, last_read_value);
    status_unknown = 32'd0;
    model_status = last_read_value & ST_OVERFLOW;
    check_status_cleared(ST_OVERFLOW);

    run_frame("small_c", 32'd0);
    wait_quiet(40000);
    read_register(REG_STATUS);
    wait_quiet(5000);
    note($sformatf("sequence gaps %0d %0d %0d %0d", region_gaps[0], region_gaps[1], region_gaps[2], region_gaps[3]));
  endtask

  // SLOW AND HELD LINK
  function automatic int plane_words(input int slot, input int plane);
    int total;
    total = 0;
    for (int tag = 0; tag < 15; tag++)
      total += slot_index[slot * 64 + plane * 16 + tag];
    return total;
  endfunction

  task automatic wait_frame_coded();
    while (core_cycle < last_word_cycle + FRAME_BLANK)
      @(negedge core_clk);
  endtask

  // out_ready is low from before the frame until 8,192 cycles after its last word. Each plane's 160 words make
  // three packets and a region holds two full ones, so every plane must deliver sequence numbers 0 and 1 whole and
  // drop only the third. The same frame with out_ready high then shows a gap of exactly that one packet.
  task automatic test_held_link();
    int slot;
    int packets [0:3];
    int gaps [0:3];

    for (int region = 0; region < 4; region++)
      region_gap_allowed[region] = 1'b1;
    pulse_both_resets(0.0);
    ready_mode = READY_LOW;
    open_lossy = 1'b1;
    status_unknown = ST_OVERFLOW;
    for (int region = 0; region < 4; region++)
      packets[region] = region_packets[region];
    slot = slot_total;
    run_frame("held", 32'd0);
    wait_frame_coded();
    ready_mode = READY_HIGH;
    wait_link_idle(200, 20000);
    read_register(REG_STATUS);
    wait_quiet(20000);

    if (last_read_value[3:0] != 4'hF)
      fail($sformatf("held link: STATUS %08h, every region should have dropped its third packet", last_read_value));
    check_overflow_planes(slot, last_read_value);
    for (int region = 0; region < 4; region++)
      if (region_packets[region] - packets[region] != 2 || region_sequence[region] != 1
          || plane_words(slot, region) != 2 * FULL_PACKET)
        fail($sformatf("held link: region %0d delivered %0d packets with %0d words, the last numbered %0d, expected packets 0 and 1 whole",
                       region, region_packets[region] - packets[region], plane_words(slot, region), region_sequence[region]));
    model_status = last_read_value & ST_OVERFLOW;
    status_unknown = 32'd0;
    check_status_cleared(ST_OVERFLOW);

    for (int region = 0; region < 4; region++) begin
      packets[region] = region_packets[region];
      gaps[region] = region_gaps[region];
    end
    run_frame("held", 32'd0);
    wait_quiet(20000);
    for (int region = 0; region < 4; region++)
      if (region_gaps[region] - gaps[region] != 1 || region_sequence[region] != 2 + region_packets[region] - packets[region])
        fail($sformatf("held link: region %0d ends the next frame at sequence number %0d after %0d packets and %0d gaps, expected one packet dropped",
                       region, region_sequence[region], region_packets[region] - packets[region], region_gaps[region] - gaps[region]));
  endtask

  // out_ready high in the first 2 of every 10 link cycles from before an ESCAPE frame, so the link takes far fewer
  // words than the planes code and the planes never stall. Every word that leaves must be right, and words may be
  // lost only as whole packets, with the plane's overflow bit and a gap in its region's sequence numbers, which the
  // next frame shows.
  task automatic test_slow_link();
    int         slot;
    int         gaps [0:3];
    logic [3:0] overflowed;

    for (int region = 0; region < 4; region++)
      region_gap_allowed[region] = 1'b1;
    pulse_both_resets(0.0);
    set_ready_pattern(2, 10);
    open_lossy = 1'b1;
    status_unknown = ST_OVERFLOW;
    slot = slot_total;
    run_frame("slow", 32'd0);
    wait_frame_coded();
    wait_link_idle(200, 40000);
    read_register(REG_STATUS);
    wait_quiet(20000);

    check_overflow_planes(slot, last_read_value);
    overflowed = last_read_value[3:0];
    model_status = last_read_value & ST_OVERFLOW;
    status_unknown = 32'd0;
    check_status_cleared(ST_OVERFLOW);

    for (int region = 0; region < 4; region++)
      gaps[region] = region_gaps[region];
    ready_mode = READY_HIGH;
    run_frame("held", 32'd0);
    wait_quiet(20000);
    for (int region = 0; region < 4; region++)
      if (region_gaps[region] - gaps[region] != int'(overflowed[region]))
        fail($sformatf("slow link: region %0d shows %0d sequence gaps in the next frame, its overflow bit is %0d",
                       region, region_gaps[region] - gaps[region], overflowed[region]));
    note($sformatf("slow link: overflow bits %04b, %0d %0d %0d %0d words of the planes delivered", overflowed,
                   plane_words(slot, 0), plane_words(slot, 1), plane_words(slot, 2), plane_words(slot, 3)));
  endtask

  // A data packet leaving with at least ten words to go, from the given row of the frame being driven on.
  task automatic wait_in_packet(input int rows);
    bit found;
    wait_rows(rows);
    wait_mid_packet(10, 40000, found);
    #(random_ns(0, 40000));
  endtask

  // Waits for the first packet whose header moved after the given time. The monitor checks it like every other.
  task automatic wait_first_packet(input realtime since, input string event_name);
    int waited;
    int errors;
    errors = error_count;
    waited = 0;
    while (completed_header_time < since && waited < 20000) begin
      @(negedge link_clk);
      waited++;
    end
    if (completed_header_time < since)
      fail($sformatf("no whole packet within %0d link cycles after the %s", waited, event_name));
    else if (error_count == errors)
      note($sformatf("first packet after the %s whole, header %016h", event_name, completed_header));
  endtask

  // out_ready is high in the first link cycle after a core reset, both resets and a link reset, each placed in the
  // middle of a frame and of a packet. The link also stops for 4,000 cycles in the middle of the peak frame. Each
  // overflowed region then loses whole packets, shows a gap in its sequence numbers and keeps its STATUS bit until
  // it is cleared. The next frame runs with out_ready toggling every cycle and changing phase every 1,024 cycles.
  task automatic test_ready();
    int          completed;
    int          peak_slot;
    int          stall_words;
    realtime     reset_end;

    // core reset alone
    set_ready_random(60, 8);
    fork
      run_frame("natural", 32'd0);
      begin
        wait_in_packet(8);
        completed = packets_completed;
        core_reset_ready_after();
        reset_end = $realtime;
        wait_link_idle(20, 2000);
        if (packets_completed == completed)
          fail("the packet in flight at the core reset was not finished");
      end
    join
    read_register(REG_ID);
    wait_first_packet(reset_end, "core reset");
    wait_quiet(5000);

    // both resets
    set_ready_random(60, 8);
    fork
      run_frame("natural", 32'd0);
      begin
        wait_in_packet(8);
        both_resets_ready_after(random_ns(-100000, 100000));
        reset_end = $realtime;
      end
    join
    read_register(REG_ID);
    wait_first_packet(reset_end, "core and link resets");
    wait_quiet(5000);

    // link stopped at the peak load
    for (int region = 0; region < 4; region++)
      region_gap_allowed[region] = 1'b1;
    ready_mode = READY_HIGH;
    open_lossy = 1'b1;
    status_unknown = ST_OVERFLOW;
    peak_slot = slot_total;
    fork
      run_frame("peak", 32'd0);
      begin
        wait_rows(8);
        note($sformatf("out_ready low for %0d link cycles, %0d data words sent so far", STALL_LINK_CYCLES, data_words));
        ready_mode = READY_LOW;
        repeat (STALL_LINK_CYCLES)
          @(negedge link_clk);
        ready_mode = READY_HIGH;
        stall_words = data_words;
      end
    join
    wait_link_idle(200, 40000);
    note($sformatf("%0d data words sent after out_ready rose", data_words - stall_words));
    read_register(REG_STATUS);
    wait_quiet(20000);
    check_overflow_planes(peak_slot, last_read_value);
    model_status |= last_read_value & ST_OVERFLOW;
    status_unknown = 32'd0;
    bus_idle(2000);
    read_register(REG_STATUS);

    // toggling out_ready, both phases
    peek_case("natural");
    write_register(REG_WIDTH, case_config[0]);
    write_register(REG_HEIGHT, case_config[1]);
    write_register(REG_CONTROL, case_config[2]);
    add_read_burst(4, 20);
    add_read_burst(12, 90);
    expect_read(REG_STATUS, 1'b0);
    add_insert(16, 50, config_word(OP_READ, REG_STATUS, 32'd0));
    add_read_burst(20, 110);
    set_ready_toggle();
    fork
      run_frame("natural", 32'd0);
      begin
        wait_in_packet(26);
        note($sformatf("toggling out_ready moved %0d words in one phase and %0d in the other", toggle_words[0],
                       toggle_words[1]));
        for (int phase = 0; phase < 2; phase++)
          if (toggle_words[phase] < TOGGLE_PHASE_WORDS)
            fail($sformatf("toggling out_ready moved only %0d words in phase %0d", toggle_words[phase], phase));

        // link reset alone
        link_reset_ready_after();
        reset_end = $realtime;
      end
    join
    read_register(REG_ID);
    wait_first_packet(reset_end, "link reset");
    set_ready_toggle();
    wait_quiet(20000);
    check_status_cleared(ST_OVERFLOW);
    wait_quiet(5000);
  endtask

  // Gaps inside the rows, and the link stopped from 150 to 650 cycles after the last word, across the
  // end-of-frame words.
  task automatic test_flat();
    set_ready_random(50, 20);
    gap_percent = 25;
    fork
      run_frame("flat", 32'd0);
      hold_link_over_frame_end(0, 150, 650);
    join
    wait_quiet(40000);
    read_register(REG_STATUS);
    wait_quiet(5000);
  endtask

  // Three frames back to back, the second with gaps inside its rows.
  task automatic test_worst();
    ready_mode = READY_HIGH;
    run_frame("worst_l1", 32'd0);
    gap_percent = 20;
    run_frame("worst_l2", 32'd0);
    run_frame("worst_l3", 32'd0);
    wait_quiet(60000);
    read_register(REG_STATUS);
    wait_quiet(5000);
  endtask

  // Three frames at the minimum frame blanking, the last with pix_sol missing on row 5 and an extra one in
  // row 9, which the word count overrules. The rows have gaps, and READ bursts meet the first two frames' ends.
  task automatic test_small();
    set_ready_random(80, 6);
    gap_percent = 30;
    run_frame("small_a", 32'd0);
    read_burst(BURST_DELAY_A);
    gap_percent = 30;
    run_frame("small_b", 32'd0);
    read_burst(BURST_DELAY_B);
    gap_percent = 30;
    missing_sol_row = 5;
    extra_sol_row = 9;
    extra_sol_word = 3;
    fork
      run_frame("small_c", 32'd0);
      hold_link_over_frame_end(2, 0, 400);
    join
    model_status |= ST_FORMAT_ERROR;
    wait_quiet(20000);
    check_status_cleared(ST_FORMAT_ERROR);
    read_register(REG_FRAME_COUNT);
    wait_quiet(5000);
  endtask

  // READ bursts inside rows of planes 0 and 1 hold plane 0's stream while their packets are written.
  task automatic test_noise();
    ready_mode = READY_HIGH;
    write_register(REG_HEIGHT, 32'd16);
    add_read_burst(2, 300);
    add_read_burst(6, 700);
    add_read_burst(10, 1000);
    add_read_burst(14, 20);
    run_frame("noise", 32'd0);
    wait_quiet(60000);
    read_register(REG_STATUS);
    wait_quiet(5000);
  endtask

  // READS AT THE BOUND
  // Planned READs of the next frame, in cycles from its first word. place_reads puts each one ahead of the first
  // pixel word at or after its cycle, but never sooner than read_window cycles after the READ four places before it.
  localparam int PLAN_DEPTH = 512;
  int     read_window = READ_WINDOW;
  longint read_plan [0:PLAN_DEPTH-1];
  int     read_plan_total = 0;

  function automatic logic [7:0] read_address(input int index);
    return 8'(index % 5);
  endfunction

  // Groups of four READs, a group every read_window cycles, the READs of a group spacing cycles apart.
  function automatic void plan_reads(input longint first, input longint span, input int spacing);
    for (longint start = first; start < first + span; start += read_window)
      for (int index = 0; index < 4; index++) begin
        if (read_plan_total >= PLAN_DEPTH) begin
          fail("bench READ plan is full");
          return;
        end
        read_plan[read_plan_total] = start + index * spacing;
        read_plan_total++;
      end
  endfunction

  // Follows the frame's bus cycles as drive_frame will drive them, with each insert taking a cycle of its own.
  function automatic void place_reads(input int width, input int height);
    longint cycle;
    longint placed [0:PLAN_DEPTH-1];
    longint earliest;
    int     next;
    bit     due;
    cycle = 0;
    next = 0;
    for (int row = 0; row < height; row++) begin
      if (row > 0)
        cycle += LINE_BLANK;
      for (int word = 0; word < width / 4; word++) begin
        due = 1'b1;
        while (due && next < read_plan_total) begin
          earliest = read_plan[next];
          if (next >= 4 && placed[next - 4] + read_window > earliest)
            earliest = placed[next - 4] + read_window;
          due = earliest <= cycle;
          if (due) begin
            expect_read(read_address(next), 1'b0);
            add_insert(row, word, config_word(OP_READ, read_address(next), 32'd0));
            placed[next] = cycle;
            cycle++;
            next++;
          end
        end
        cycle++;
      end
    end
    if (next != read_plan_total)
      fail($sformatf("bench READ plan: %0d of %0d READs fit in the frame", next, read_plan_total));
  endfunction

  // Bursts of four back to back after the frame's last word, each as early as the bound allows, until every plane's
  // end-of-frame word has left. A word handed to the bus server is taken at the pins one and a half cycles later.
  task automatic flush_read_bursts(input int slot, input int least);
    realtime earliest;
    realtime allowed;
    int      delay;
    int      bursts;
    int      base;
    bursts = 0;
    while (bursts < 16 && (bursts < least || !slot_complete(slot))) begin
      earliest = $realtime;
      for (int index = 0; index < 4; index++)
        if (request_total + index >= 4) begin
          allowed = request_at(request_total + index - 4) + (read_window - index) * core_period;
          if (allowed > earliest)
            earliest = allowed;
        end
      delay = 0;
      while ($realtime + (delay + 1.5) * core_period < earliest - 1.0)
        delay++;
      if (delay > 0)
        bus_idle(delay);
      base = request_total;
      for (int index = 0; index < 4; index++) begin
        expect_read(read_address(base + index), 1'b0);
        send_word(1'b1, 1'b0, 1'b0, config_word(OP_READ, read_address(base + index), 32'd0));
      end
      bus_idle(1);
      bursts++;
    end
    bus_idle(CONFIG_GAP);
  endtask

  function automatic real longest_answer(input int first, input int last);
    real longest;
    longest = 0.0;
    for (int index = first; index < last && index < request_answered; index++)
      if (answer_delay[index % REQUEST_DEPTH] > longest)
        longest = answer_delay[index % REQUEST_DEPTH];
    return longest;
  endfunction

  // The peak frame with READs at the bound: bursts of four back to back from row 0 and from row 4 at another
  // offset, four spread evenly over each window from row 8, and bursts through the flush. Plane 0's packets must
  // stay whole, since status packets take no buffer room.
  task automatic test_status_peak();
    int row_cycles;
    int slot;
    int first_read;
    int phase_end [0:3];

    if (!$value$plusargs("read_window=%d", read_window))
      read_window = READ_WINDOW;
    if (read_window < 16)
      fatal($sformatf("+read_window=%0d is below 16 cycles", read_window));
    peek_case("peak");
    row_cycles = case_config[0] / 4 + LINE_BLANK;
    write_register(REG_WIDTH, case_config[0]);
    write_register(REG_HEIGHT, case_config[1]);
    write_register(REG_CONTROL, case_config[2]);
    bus_idle(100);
    ready_mode = READY_HIGH;
    first_read = request_total;

    // phases of the frame
    read_plan_total = 0;
    plan_reads(100, 4 * READ_WINDOW, 1);
    phase_end[0] = first_read + read_plan_total;
    plan_reads(4 * row_cycles + 700, 4 * READ_WINDOW, 1);
    phase_end[1] = first_read + read_plan_total;
    plan_reads(8 * row_cycles + 900, 7 * READ_WINDOW, read_window / 4);
    phase_end[2] = first_read + read_plan_total;
    place_reads(case_config[0], case_config[1]);
    slot = slot_total;
    run_frame("peak", 32'd0);
    if (request_total != phase_end[2])
      fail($sformatf("%0d READs taken in the frame, %0d placed", request_total - first_read, phase_end[2] - first_read));

    flush_read_bursts(slot, 4);
    phase_end[3] = request_total;
    wait_quiet(60000);
    note($sformatf("READs of the peak frame: %0d, at most %0d in any %0d cycles, %0d answered", phase_end[3] - first_read,
                   window_most, READ_WINDOW, request_answered - first_read));
    note($sformatf("longest answer in core cycles: %0.1f back to back from row 0, %0.1f from row 4, %0.1f spread, %0.1f in the flush",
                   longest_answer(first_read, phase_end[0]), longest_answer(phase_end[0], phase_end[1]),
                   longest_answer(phase_end[1], phase_end[2]), longest_answer(phase_end[2], phase_end[3])));
    if (read_window >= READ_WINDOW && window_most > 4)
      fail($sformatf("the bench sent %0d READs in %0d cycles", window_most, READ_WINDOW));
    read_register(REG_STATUS);
    wait_quiet(5000);
  endtask

  // A frame 1,984 columns wide ends the lines of every level in a partial context segment, and its level 3 has two
  // lines, so the second takes its context from the segment means of the first.
  task automatic test_wide();
    set_ready_random(90, 4);
    run_frame("wide", 32'd0);
    wait_quiet(40000);
    read_register(REG_STATUS);
    read_register(REG_FRAME_COUNT);
    wait_quiet(5000);
  endtask

  // END OF RUN
  task automatic finish_run();
    if (!frames_finished() || status_waiting() != 0)
      request_report();
    check_gaps();
    if (data_words > 0 && (obuf_check_pkg::writes == 0 || obuf_check_pkg::reads == 0))
      fail($sformatf("the output buffer's models checked %0d writes and %0d reads of %0d data words",
                     obuf_check_pkg::writes, obuf_check_pkg::reads, data_words));
    note($sformatf("run %s: %0d packets, %0d data words, %0d status packets, %0d cut by link resets, %0d restarts at 0, %0d finished after a core reset, %0d errors",
                   test_name, packets_completed, data_words, status_packets, packets_aborted, sequence_restarts, late_packets,
                   error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    out_ready = 1'b0;
    bus_idle_now();
    reset_register_model();
    for (int kind = 1; kind <= 3; kind++) begin
      expect_head[kind] = 0;
      expect_tail[kind] = 0;
    end
    for (int region = 0; region < 4; region++) begin
      region_sequence[region] = 0;
      region_known[region] = 1'b0;
      region_restart[region] = 1'b1;
      region_gaps[region] = 0;
      region_packets[region] = 0;
      region_gap_allowed[region] = 1'b0;
      region_dropped[region] = 1'b0;
      region_data_frame[region] = -1;
      plane_slot[region] = 0;
      plane_resync[region] = 1'b0;
    end
    region_sequence[4] = 0;
    region_known[4] = 1'b0;
    region_restart[4] = 1'b1;
    region_gaps[4] = 0;
    region_gap_allowed[4] = 1'b0;
    status_packets = 0;
    toggle_words[0] = 0;
    toggle_words[1] = 0;
    last_read_value = 32'd0;
    last_status_word = 32'd0;
    expect_fill = 0;
    slot_total = 0;
    open_lossy = 1'b0;
    resync_needed = 1'b0;
    resync_time = 0.0;
    resync_target = 0;
    rows_driven = 0;
    last_word_cycle = -1000000;
    row_cycles_max = 0;
    insert_total = 0;
    missing_sol_row = -1;
    extra_sol_row = -1;
    extra_sol_word = -1;
    parse_crc = 32'd0;
    parse_header_time = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_folder))
      case_folder = "tests/cases";

    start_up();
    note($sformatf("run %s, core_clk %0.3f ns, link_clk %0.3f ns, reset %0.1f ns", test_name, core_period, link_period,
                   reset_length));
    if (test_name == "workload")
      test_workload();
    else if (test_name == "config")
      test_config();
    else if (test_name == "mbist")
      test_mbist();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_link")
      test_reset_link();
    else if (test_name == "reset_both")
      test_reset_both();
    else if (test_name == "backpressure") begin
      test_ready();
      test_backpressure();
      test_held_link();
      test_slow_link();
    end
    else if (test_name == "flat")
      test_flat();
    else if (test_name == "worst")
      test_worst();
    else if (test_name == "small")
      test_small();
    else if (test_name == "noise")
      test_noise();
    else if (test_name == "status_peak") begin
      answer_timing = 1'b1;
      test_noise();
      test_status_peak();
    end
    else if (test_name == "wide")
      test_wide();
    else
      fail($sformatf("unknown run %s", test_name));
    finish_run();
  end

endmodule
