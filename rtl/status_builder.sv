// Status packet builder with a queue of four packets for the packet buffer.
module status_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic [31:0] read_value,
  input  logic        summary_request,
  input  logic        result_request,

  input  logic [7:0]  status,
  input  logic [31:0] frame_count,
  input  logic [31:0] mbist_result,
  input  logic        hold,               // no hand-over while MBIST owns the buffer

  output logic        queue_drop,

  output logic        status_valid,
  output logic [63:0] status_word0,
  output logic [63:0] status_word1,
  output logic [15:0] status_frame,
  input  logic        status_ready
);

  localparam int DEPTH = 5;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  address;
    logic [31:0] value;
    logic [7:0]  status;
    logic [15:0] frame;
  } entry_t;

  // REQUEST REGISTER
  // Requests enter the queue one cycle late, so that STATUS, FRAME_COUNT and
  // MBIST_RESULT already hold the request's own update when they are copied.
  logic        read_pending;
  logic [7:0]  read_address_q;
  logic [31:0] read_value_q;
  logic        summary_pending;
  logic        result_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_address_q  <= '0;
      read_value_q    <= '0;
      summary_pending <= 1'b0;
      result_pending  <= 1'b0;
    end else begin
      read_pending    <= read_request;
      summary_pending <= summary_request;
      result_pending  <= result_request;
      if (read_request) begin
        read_address_q <= read_address;
        read_value_q   <= read_value;
      end
    end
  end

  // NEW ENTRIES
  // A frame summary and a MBIST result never meet, but either can meet a READ.
  // The summary or result is queued first.
  entry_t read_entry;
  entry_t event_entry;

  assign read_entry  = {2'd1, read_address_q, read_value_q, status, frame_count[15:0]};
  assign event_entry = {summary_pending ? 2'd2 : 2'd3, 8'd0,
                        summary_pending ? frame_count : mbist_result,
                        status, frame_count[15:0]};

  logic   event_pending;
  logic   first_push;
  logic   second_push;
  entry_t first_entry;

  assign event_pending = summary_pending || result_pending;
  assign first_push    = event_pending || read_pending;
  assign second_push   = event_pending && read_pending;
  assign first_entry   = event_pending ? event_entry : read_entry;

  // QUEUE
  // Entry 0 is the head, so the outputs come straight from flops. Occupancy is
  // kept as one bit an entry (a thermometer code), which keeps the slot choice
  // two gates deep.
  entry_t           entries [DEPTH];
  logic [DEPTH-1:0] occupied;
  logic             pop;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] first_slot;
  logic [DEPTH-1:0] second_slot;

  assign status_valid = occupied[0] && !hold;
  assign pop          = status_valid && status_ready;
  assign remaining    = pop ? occupied >> 1 : occupied;

  assign first_slot  = ~remaining & {remaining[DEPTH-2:0], 1'b1};
  assign second_slot = first_slot << 1;
  assign queue_drop  = (first_push && remaining[DEPTH-1]) ||
                       (second_push && remaining[DEPTH-2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else begin
      occupied <= remaining | (first_push ? first_slot : '0) | (second_push ? second_slot : '0);
      for (int i = 0; i < DEPTH; i++) begin
        if (first_push && first_slot[i]) begin
          entries[i] <= first_entry;
        end else if (second_push && second_slot[i]) begin
          entries[i] <= read_entry;
        end else if (pop && i < DEPTH - 1) begin
          entries[i] <= entries[i+1];
        end
      end
    end
  end

  // PACKET WORDS
  entry_t head;

  assign head         = entries[0];
  assign status_word0 = {6'd0, head.kind, 16'd0, head.address, head.value};
  assign status_word1 = {56'd0, head.status};
  assign status_frame = head.frame;

endmodule
