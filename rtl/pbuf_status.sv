// Status packet store of the output buffer, read by the link while no plane packet waits.
module pbuf_status (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE STATUS BUILDER
  input  logic        status_valid,
  input  logic [63:0] status_word0,
  input  logic [63:0] status_word1,
  input  logic [15:0] status_frame,
  output logic        status_ready,

  // CRC ON WRITER 0'S NETWORK
  output logic        crc_word_valid,
  output logic [63:0] crc_word_data,
  output logic        crc_word_first,   // header, the CRC starts from all ones
  input  logic        crc_word_taken,
  input  logic [31:0] crc_value,

  // LINK STATE
  input  logic        run,              // link up and both sides at the same pointers
  input  logic        link_down,        // link reset flag
  input  logic        taken,            // packets read by the link, modulo 2, synchronized

  // STORED PACKET, READ ON LINK_CLK
  output logic        posted,           // packets handed to the link, modulo 2
  output logic [7:0]  packet_sequence,
  output logic [15:0] packet_frame,
  output logic [41:0] packet_entry,     // kind, address and register value
  output logic [7:0]  packet_status,
  output logic [31:0] packet_crc,
  output logic        empty
);

  // CRC OF THE QUEUE HEAD
  // Writer 0 takes the head's three words into its CRC network in cycles
  // that it gives to no plane, also while the store is still busy. The head
  // stays put until it is loaded, and the CRC of its last word is in
  // crc_value one cycle after that word was taken.
  logic [2:0]  crc_index;          // words taken, 4 once the CRC is complete
  logic [7:0]  sequence_number;    // number of the next status packet
  logic [63:0] next_header;
  logic        crc_done;
  logic        full;
  logic        load;

  assign next_header = {16'hA5C3, 4'd1, 4'd0, sequence_number, status_frame, 8'h00, 8'd2};

  always_comb begin
    case (crc_index[1:0])
      2'd0:    crc_word_data = next_header;
      2'd1:    crc_word_data = status_word0;
      default: crc_word_data = status_word1;
    endcase
  end

  assign crc_word_valid = status_valid && crc_index < 3'd3;
  assign crc_word_first = crc_index == 3'd0;
  assign crc_done       = crc_index == 3'd4;

  assign full         = posted != taken;
  assign load         = status_valid && crc_done && !full && run && !link_down;
  assign status_ready = load;
  assign empty        = !full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_index       <= '0;
      posted          <= 1'b0;
      sequence_number <= '0;
    end else begin
      if (load) begin
        crc_index       <= '0;
        posted          <= !posted;
        sequence_number <= sequence_number + 8'd1;
      end else if (crc_word_taken || crc_index == 3'd3) begin
        crc_index <= crc_index + 3'd1;
      end

      // A link reset drops the posted packet, whose number stays used.
      if (link_down) begin
        posted <= 1'b0;
      end
    end
  end

  // STORE
  // No reset here, because the link finishes a packet that it has started
  // when a core reset comes, and may still be reading these words.
  always_ff @(posedge clk) begin
    if (load) begin
      packet_sequence <= sequence_number;
      packet_frame    <= status_frame;
      packet_entry    <= {status_word0[57:56], status_word0[39:0]};
      packet_status   <= status_word1[7:0];
      packet_crc      <= ~crc_value;
    end
  end

endmodule
