// Link side reads of whole packets from the output buffer and the status store, with the read pointers sent back.
module link_reader (
  input  logic             clk,
  input  logic             rst_n,

  // CORE SIDE
  input  logic             core_down,   // core reset flag
  input  logic [3:0][5:0]  count,       // committed packets per region
  output logic [3:0][6:0]  read_gray,   // read position per region in word pairs, Gray
  output logic             link_ack,    // pointers zeroed after the last core reset

  // STATUS STORE
  input  logic             status_posted,     // packets posted, modulo 2, synchronized
  output logic             status_taken,      // packets read, modulo 2
  input  logic [7:0]       status_sequence,
  input  logic [15:0]      status_frame,
  input  logic [41:0]      status_entry,
  input  logic [7:0]       status_flags,
  input  logic [31:0]      status_crc,

  // BUFFER PORT B
  input  logic             hold,        // port B under test
  output logic [7:0]       mem_addr,
  output logic [1:0]       mem_read,    // per half
  input  logic [3:0][31:0] mem_dout,
  output logic [3:0][31:0] dout_q,

  // OUTPUT STAGE
  input  logic [2:0]       fill,
  output logic             word_valid,
  output logic             word_last,
  output logic [63:0]      word_data
);

  // REGION POINTERS
  logic [3:0][7:0] word_pointer;   // next word to read
  logic [3:0][6:0] read_pair;      // pair pointer that crosses, at most one step per two cycles
  logic [3:0]      pair_wait;
  logic [3:0][5:0] started;

  // PACKET IN PROGRESS
  logic            reading;
  logic            status;          // from the status store
  logic [1:0]      region;
  logic [5:0]      issued;          // words read after the header
  logic            length_known;
  logic [5:0]      length_q;        // payload words of the packet at the header stage
  logic [5:0]      received;

  // READ PIPELINE
  logic            valid0;
  logic            valid1;
  logic            valid2;
  logic            header0;
  logic            header1;
  logic            header2;
  logic            half0;
  logic            half1;
  logic            half2;
  logic            status0;
  logic            status1;
  logic            status2;
  logic            header_valid2;   // valid2 and header2
  logic            header_status2;  // status2 and header2
  logic            header_half2;    // half2 and header2

  // ARBITER
  logic            grant_valid;
  logic [1:0]      grant;
  logic [1:0]      last_region;

  link_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .count      (count),
    .started    (started),
    .last       (last_region),
    .grant_valid(grant_valid),
    .grant      (grant)
  );

  // STATUS WORDS
  // The store holds its packet until the link has read the CRC word, so its
  // words are taken straight from the core side registers. Each word is
  // chosen as it enters the DOUT stage and held there beside the buffer's
  // words, since a choice by the word count in the DOUT stage left too
  // little of the cycle for the path to the output pins.
  logic [5:0]  received_next;
  logic [63:0] status_next;
  logic [63:0] status_word;

  assign received_next = header_valid2 ? 6'd0 : valid2 ? received + 6'd1 : received;

  always_comb begin
    if (header1) begin
      status_next = {16'hA5C3, 4'd1, 4'd0, status_sequence, status_frame, 8'h00, 8'd2};
    end else if (received_next == 6'd0) begin
      status_next = {6'd0, status_entry[41:40], 16'd0, status_entry[39:0]};
    end else if (received_next == 6'd1) begin
      status_next = {56'd0, status_flags};
    end else begin
      status_next = {32'd0, status_crc};
    end
  end

  // HEADER AT THE DOUT REGISTER
  logic        header_here;
  logic [5:0]  header_length;
  logic [5:0]  length_now;
  logic        known_now;

  assign word_data   = status2 ? status_word
                       : half2 ? {dout_q[3], dout_q[2]} : {dout_q[1], dout_q[0]};
  assign word_valid  = valid2;
  assign word_last   = valid2 && !header2 && received == length_q;

  // The length field comes from the DOUT registers through selects of its
  // own, since the selects of word_data fan out to 64 bits and the issue
  // logic needs the length in the same cycle. A status header's length
  // field is always 2.
  assign header_here   = header_valid2;
  assign header_length = header_status2 ? 6'd2 : header_half2 ? dout_q[2][5:0] : dout_q[0][5:0];
  assign length_now    = header_here ? header_length : length_q;
  assign known_now     = header_here || length_known;

  // ISSUE
  // The two words after a header are read before its length arrives, since
  // every packet has at least a payload word and the CRC word.
  logic       credit;
  logic       may_start;
  logic       start;
  logic       status_waiting;
  logic       status_start;
  logic       more;
  logic       next_word;
  logic       finish;
  logic       pad;
  logic [1:0] issue_region;
  logic       issue;
  logic       plane_issue;
  logic       status_issue;
  logic [1:0] settle;            // cycles since the pointers were zeroed

  // A status packet starts only when no plane packet waits, and not while the
  // words of the last one are still in the pipeline, since status_taken
  // moves only with its CRC word.
  assign credit         = 3'(fill) + 3'(valid0) + 3'(valid1) + 3'(valid2) <= 3'd3;
  assign may_start      = !reading && !core_down && link_ack && settle == 2'b00 && !hold && credit;
  assign start          = may_start && grant_valid;
  assign status_waiting = status_posted != status_taken && !status0 && !status1 && !status2;
  assign status_start   = may_start && !grant_valid && status_waiting;
  assign more           = issued < 6'd2 || (known_now && issued < length_now + 6'd1);
  assign next_word      = reading && !hold && credit && more;
  assign finish         = reading && known_now
                          && (issued == length_now + 6'd1 || (next_word && issued + 6'd1 == length_now + 6'd1));
  assign issue          = start || status_start || next_word;
  assign plane_issue    = start || (next_word && !status);
  assign status_issue   = status_start || (next_word && status);

  // Packets start on even words, so an odd packet leaves one word unused behind it.
  logic [6:0] issue_offset;

  assign pad           = length_now[0];
  assign issue_region  = start ? grant : region;
  assign issue_offset  = 7'(word_pointer[issue_region]);

  // ZEROING AFTER A CORE RESET
  // The packet in progress is whole in the buffer and is sent to its end.
  // Only then do the pointers return to zero and the link reports it.
  // The arbiter sees the zeroed counts two cycles later, so no packet starts
  // before then. A status packet's taken count steps when its CRC word
  // reaches the last read stage, so the read stages must be empty too, or
  // the count steps after the zeroing and the store is sent again.
  logic zero;

  assign zero = (core_down || !link_ack) && !reading && !valid0 && !valid1 && !valid2;

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pointer <= '0;
      read_pair    <= '0;
      read_gray    <= '0;
      pair_wait    <= '0;
      started      <= '0;
      reading      <= 1'b0;
      status       <= 1'b0;
      status_taken <= 1'b0;
      region       <= '0;
      issued       <= '0;
      length_known <= 1'b0;
      last_region  <= 2'd3;
      link_ack     <= 1'b1;
      settle       <= '0;
    end else begin
      settle <= {settle[0], zero};

      if (start) begin
        reading               <= 1'b1;
        status                <= 1'b0;
        region                <= grant;
        last_region           <= grant;
        issued                <= '0;
        length_known          <= 1'b0;
        started[grant]        <= started[grant] + 6'd1;
      end else if (status_start) begin
        reading               <= 1'b1;
        status                <= 1'b1;
        issued                <= '0;
        length_known          <= 1'b0;
      end else begin
        if (next_word) begin
          issued <= issued + 6'd1;
        end
        if (header_here) begin
          length_known <= 1'b1;
        end
        if (finish) begin
          reading <= 1'b0;
        end
      end

      // The core samples these pointers more slowly than the link reads, so
      // they cross in word pairs and step at most every other cycle. Each
      // synchronized value then moves by at most one Gray step.
      for (int index = 0; index < 4; index++) begin
        logic [7:0] pointer_now;
        logic [7:0] pointer_next;
        logic [6:0] pair_next;
        pointer_now  = word_pointer[index];
        pointer_next = pointer_now
                       + 8'(plane_issue && issue_region == 2'(index))
                       + 8'(finish && pad && !status && region == 2'(index));
        pair_next    = read_pair[index];
        if (read_pair[index] != pointer_now[7:1] && !pair_wait[index]) begin
          pair_next = read_pair[index] + 7'd1;
        end
        pair_wait[index]    <= pair_next != read_pair[index];
        word_pointer[index] <= pointer_next;
        read_pair[index]    <= pair_next;
        read_gray[index]    <= binary_to_gray(pair_next);
      end

      // The status store frees its packet once the CRC word has left the pipeline.
      if (valid2 && status2 && word_last) begin
        status_taken <= !status_taken;
      end

      if (zero) begin
        word_pointer <= '0;
        read_pair    <= '0;
        read_gray    <= '0;
        pair_wait    <= '0;
        started      <= '0;
        status_taken <= 1'b0;
        link_ack     <= 1'b1;
      end else if (core_down && reading) begin
        link_ack <= 1'b0;
      end
    end
  end

  // BUFFER READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr       <= '0;
      mem_read       <= '0;
      valid0         <= 1'b0;
      valid1         <= 1'b0;
      valid2         <= 1'b0;
      header0        <= 1'b0;
      header1        <= 1'b0;
      header2        <= 1'b0;
      half0          <= 1'b0;
      half1          <= 1'b0;
      half2          <= 1'b0;
      status0        <= 1'b0;
      status1        <= 1'b0;
      status2        <= 1'b0;
      header_valid2  <= 1'b0;
      header_status2 <= 1'b0;
      header_half2   <= 1'b0;
      dout_q         <= '0;
      status_word    <= '0;
      length_q       <= '0;
      received       <= '0;
    end else begin
      mem_addr       <= {issue_region[1], issue_offset};
      mem_read       <= {plane_issue && issue_region[0], plane_issue && !issue_region[0]};
      valid0         <= issue;
      header0        <= start || status_start;
      half0          <= issue_region[0];
      status0        <= status_issue;
      valid1         <= valid0;
      header1        <= header0;
      half1          <= half0;
      status1        <= status0;
      valid2         <= valid1;
      header2        <= header1;
      half2          <= half1;
      status2        <= status1;
      header_valid2  <= valid1 && header1;
      header_status2 <= status1 && header1;
      header_half2   <= half1 && header1;
      dout_q         <= mem_dout;

      if (status1) begin
        status_word <= status_next;
      end

      if (header_here) begin
        length_q <= header_length;
      end
      received <= received_next;
    end
  end

endmodule
