// Packet writer of one output buffer half, with an open packet for each of its planes.
module pbuf_writer #(
  parameter int HALF = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  // PLANE WORDS, SLOT 0 PLANE HALF, SLOT 1 PLANE HALF+2
  input  logic [1:0]       word_valid,
  input  logic [1:0][63:0] word_data,
  output logic [1:0]       word_pop,
  input  logic [1:0]       queue_empty,  // plane queue seen empty

  // STATUS PACKET WORDS, CRC ONLY
  input  logic             crc_word_valid,
  input  logic [63:0]      crc_word_data,
  input  logic             crc_word_first,
  output logic             crc_word_taken,
  output logic [31:0]      status_crc,

  // LINK STATE
  input  logic             run,          // link up and both sides at the same pointers
  input  logic             link_down,    // link reset flag
  input  logic             hold,         // port A under test
  input  logic [1:0][6:0]  read_pair,    // link read position in word pairs

  // BUFFER PORT A
  output logic             mem_write,
  output logic [7:0]       mem_addr,
  output logic [63:0]      mem_data,

  // COUNTS AND EVENTS
  output logic [1:0][5:0]  count_gray,
  output logic [1:0]       frame_end,
  output logic [1:0]       overflow,
  output logic             drained
);

  localparam logic [1:0] SLOT_IDLE   = 2'd0;
  localparam logic [1:0] SLOT_OPEN   = 2'd1;
  localparam logic [1:0] SLOT_CRC    = 2'd2;
  localparam logic [1:0] SLOT_HEADER = 2'd3;

  localparam logic [5:0] MAX_PAYLOAD = 6'd62;

  // SLOT STATE
  logic [1:0][1:0]  slot_state;
  logic [1:0][5:0]  length;           // payload words written
  logic [1:0][31:0] crc;
  logic [1:0][15:0] header_frame;

  // REGION STATE
  logic [1:0][6:0]  commit;           // end of the committed packets, word pairs
  logic [1:0][5:0]  count;
  logic [1:0]       commit_pending;
  logic [1:0][7:0]  sequence_number;
  logic [1:0][15:0] frame_count;
  logic [1:0]       between_frames;
  logic [1:0]       dropping;
  logic [1:0][3:0]  blocked_cycles;   // cycles refused for room since the plane queue was last empty
  logic [1:0]       room;             // next word of the slot fits, CRC word included
  logic [1:0]       commit_skip;      // room not tested in the cycle after a commit

  logic             last_slot;
  logic             link_down_q;

  function automatic logic [63:0] header_word(input logic [1:0] plane, input logic [7:0] sequence_value,
                                              input logic [15:0] frame, input logic [5:0] payload);
    return {16'hA5C3, 4'd0, plane, 2'b00, sequence_value, frame, 8'h00, 2'b00, payload};
  endfunction

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // REQUESTS
  logic [1:0]       head_eof;
  logic [1:0]       takes_word;
  logic [1:0]       want_open;
  logic [1:0]       want_payload;
  logic [1:0]       want;
  logic [1:0]       blocked;
  logic [1:0]       refused;
  logic [1:0]       expire;

  for (genvar slot = 0; slot < 2; slot++) begin : g_request
    assign head_eof[slot]          = word_data[slot][63:60] == 4'hF;
    assign takes_word[slot]        = slot_state[slot] == SLOT_IDLE || slot_state[slot] == SLOT_OPEN;
    assign want_open[slot]         = slot_state[slot] == SLOT_IDLE && word_valid[slot]
                                     && !dropping[slot] && room[slot];
    assign want_payload[slot]      = slot_state[slot] == SLOT_OPEN && word_valid[slot]
                                     && !dropping[slot] && room[slot];
    assign blocked[slot]           = word_valid[slot] && !dropping[slot] && !room[slot] && takes_word[slot];
    assign refused[slot]           = blocked[slot] && !commit_skip[slot];
    assign expire[slot]            = refused[slot] && blocked_cycles[slot] == 4'd15;
    assign want[slot]              = !hold && (want_open[slot] || want_payload[slot]
                                               || slot_state[slot] == SLOT_CRC
                                               || slot_state[slot] == SLOT_HEADER);
  end

  // REGION FILL
  // Committed words not yet read and the open packet, header not counted.
  logic [1:0][7:0] region_used;

  for (genvar slot = 0; slot < 2; slot++) begin : g_used
    assign region_used[slot] = {(7'(commit[slot] - read_pair[slot])), 1'b0}
                               + ((slot_state[slot] == SLOT_OPEN) ? {2'b00, length[slot]} : 8'd0);
  end

  // GRANT
  // Both slots asking alternate, so neither plane waits more than one cycle.
  logic grant;       // slot served this cycle
  logic granted;

  assign granted = want[0] || want[1];
  assign grant   = (want[0] && want[1]) ? !last_slot : want[1];

  // A status word uses only the CRC network, in a cycle that no slot takes.
  assign crc_word_taken = crc_word_valid && !granted && !hold;

  logic [1:0] grant_state;
  logic [5:0] grant_length;
  logic       act_open;
  logic       act_payload;
  logic       act_crc;
  logic       act_header;

  assign grant_state  = slot_state[grant];
  assign grant_length = length[grant];
  assign act_open     = granted && grant_state == SLOT_IDLE;
  assign act_payload  = granted && grant_state == SLOT_OPEN;
  assign act_crc      = granted && grant_state == SLOT_CRC;
  assign act_header   = granted && grant_state == SLOT_HEADER;

  // WORDS
  logic [1:0]  grant_plane;
  logic [63:0] open_header;
  logic [63:0] close_header;
  logic        payload_last;

  assign grant_plane  = 2'(HALF) + {grant, 1'b0};
  assign open_header  = header_word(grant_plane, sequence_number[grant], frame_count[grant], 6'd0);
  assign close_header = header_word(grant_plane, sequence_number[grant], header_frame[grant], grant_length);
  assign payload_last = head_eof[grant] || grant_length == MAX_PAYLOAD - 6'd1;

  // CRC NETWORK
  // The network takes its word from the write register, a cycle after the
  // word was chosen, which keeps the grant and the XOR trees in separate
  // cycles. A CRC word written right behind the last payload word takes the
  // network's output directly.
  logic        crc_pending;        // word in the write register still to enter the CRC
  logic        crc_pending_slot;
  logic        crc_pending_status;
  logic        crc_pending_open;   // header word, the CRC starts from all ones
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] crc_final;
  logic [31:0] length_term;
  logic [63:0] crc_word;

  assign crc_state = crc_pending_open ? 32'hFFFFFFFF
                     : crc_pending_status ? status_crc : crc[crc_pending_slot];

  crc32_d64 u_crc (
    .state(crc_state),
    .data (mem_data),
    .next (crc_next)
  );

  crc32_length u_length_term (
    .length(grant_length),
    .term  (length_term)
  );

  assign crc_final = (crc_pending && !crc_pending_status && crc_pending_slot == grant) ? crc_next : crc[grant];
  assign crc_word  = {32'h0, ~(crc_final ^ length_term)};

  // WORD ADDRESS
  logic [6:0] header_offset;
  logic [6:0] next_offset;

  assign header_offset = 7'({commit[grant], 1'b0});
  assign next_offset   = header_offset + 7'd1 + 7'(grant_length);

  // POPS
  for (genvar slot = 0; slot < 2; slot++) begin : g_pop
    assign word_pop[slot] = (act_payload && grant == 1'(slot)) || (dropping[slot] && word_valid[slot]);
  end

  // SLOTS AND REGIONS
  logic link_lost;

  assign link_lost = link_down && !link_down_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state      <= '0;
      length          <= '0;
      crc             <= '0;
      status_crc      <= '0;
      header_frame    <= '0;
      commit          <= '0;
      count           <= '0;
      count_gray      <= '0;
      commit_pending  <= '0;
      sequence_number <= '0;
      frame_count     <= '0;
      between_frames  <= '1;
      dropping        <= '0;
      blocked_cycles  <= '0;
      room            <= '0;
      commit_skip     <= '0;
      frame_end       <= '0;
      overflow        <= '0;
      last_slot       <= 1'b0;
      link_down_q     <= 1'b1;
    end else begin
      link_down_q <= link_down;
      frame_end   <= '0;
      overflow    <= '0;

      if (granted) begin
        last_slot <= grant;
      end

      // GRANTED ACTION
      if (act_open) begin
        slot_state[grant]   <= SLOT_OPEN;
        length[grant]       <= '0;
        header_frame[grant] <= frame_count[grant];
      end

      if (crc_pending && !crc_pending_status) begin
        crc[crc_pending_slot] <= crc_next;
      end

      if (crc_pending_status) begin
        status_crc <= crc_next;
      end

      if (act_payload) begin
        length[grant]         <= grant_length + 6'd1;
        between_frames[grant] <= head_eof[grant];
        if (payload_last) begin
          slot_state[grant] <= SLOT_CRC;
        end
        if (head_eof[grant]) begin
          frame_count[grant]     <= frame_count[grant] + 16'd1;
          frame_end[grant]       <= 1'b1;
        end
      end

      if (act_crc) begin
        slot_state[grant] <= SLOT_HEADER;
      end

      if (act_header) begin
        slot_state[grant]     <= SLOT_IDLE;
        commit[grant]         <= commit[grant] + ((7'(grant_length) + 7'd3) >> 1);
        commit_pending[grant] <= 1'b1;
      end

      // PER SLOT
      for (int slot = 0; slot < 2; slot++) begin
        sequence_number[slot] <= sequence_number[slot]
                                 + 8'(act_header && grant == 1'(slot))
                                 + 8'(expire[slot]);

        if (commit_pending[slot]) begin
          commit_pending[slot] <= 1'b0;
          count[slot]          <= count[slot] + 6'd1;
          count_gray[slot]     <= binary_to_gray(count[slot] + 6'd1);
        end

        // Words dropped after an overflow or a link reset never reach the buffer.
        if (dropping[slot] && word_valid[slot]) begin
          between_frames[slot] <= head_eof[slot];
          if (head_eof[slot]) begin
            dropping[slot]    <= 1'b0;
            frame_count[slot] <= frame_count[slot] + 16'd1;
            frame_end[slot]   <= 1'b1;
          end
        end

        // The refusals add up until the plane queue has been seen empty, so
        // a link that frees room in short steps cannot hold a plane for
        // longer than its queue allows.
        if (expire[slot] || queue_empty[slot]) begin
          blocked_cycles[slot] <= '0;
        end else if (refused[slot]) begin
          blocked_cycles[slot] <= blocked_cycles[slot] + 4'd1;
        end

        // A dropped packet still takes its sequence number, so the receiver
        // sees the gap.
        if (expire[slot]) begin
          overflow[slot]        <= 1'b1;
          dropping[slot]        <= 1'b1;
          if (slot_state[slot] == SLOT_OPEN) begin
            slot_state[slot] <= SLOT_IDLE;
          end
        end

        // Room for the next payload word and the CRC word behind it, from
        // the length after this cycle's write. Both bounds come from
        // registers, and the grant only chooses between them. The cycle of a
        // commit is skipped because the pointer moves then.
        commit_skip[slot] <= act_header && grant == 1'(slot);
        room[slot]        <= run && !link_down && !(act_header && grant == 1'(slot))
                             && ((act_payload && grant == 1'(slot)) ? region_used[slot] <= 8'd124
                                                                    : region_used[slot] <= 8'd125);
      end

      // LINK RESET
      if (link_down) begin
        slot_state     <= '0;
        commit         <= '0;
        count          <= '0;
        count_gray     <= '0;
        commit_pending <= '0;
      end
      if (link_lost) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (!between_frames[slot]) begin
            dropping[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // BUFFER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write        <= 1'b0;
      mem_addr         <= '0;
      mem_data         <= '0;
      crc_pending        <= 1'b0;
      crc_pending_slot   <= 1'b0;
      crc_pending_status <= 1'b0;
      crc_pending_open   <= 1'b0;
    end else begin
      mem_write          <= act_payload || act_crc || act_header;
      mem_addr           <= {grant, act_header ? header_offset : next_offset};
      crc_pending        <= act_open || act_payload || crc_word_taken;
      crc_pending_slot   <= grant;
      crc_pending_status <= crc_word_taken;
      crc_pending_open   <= act_open || (crc_word_taken && crc_word_first);
      if (act_open) begin
        mem_data <= open_header;
      end else if (act_crc) begin
        mem_data <= crc_word;
      end else if (act_header) begin
        mem_data <= close_header;
      end else if (crc_word_taken) begin
        mem_data <= crc_word_data;
      end else begin
        mem_data <= word_data[grant];
      end
    end
  end

  // DRAINED
  logic [1:0] holds_words;
  logic [1:0] read_at_commit;

  for (genvar slot = 0; slot < 2; slot++) begin : g_drained
    assign holds_words[slot]    = slot_state[slot] == SLOT_CRC || slot_state[slot] == SLOT_HEADER
                                  || (slot_state[slot] == SLOT_OPEN && length[slot] != 6'd0)
                                  || commit_pending[slot];
    assign read_at_commit[slot] = read_pair[slot] == commit[slot];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= run && !link_down && holds_words == 2'b00 && read_at_commit == 2'b11;
    end
  end

endmodule
