// Four-word receive queue on one partition stream, with st_ready driven from a flop.
module pbuf_stream_rx (
  input  logic        clk,
  input  logic        rst_n,

  // PARTITION STREAM
  input  logic [63:0] st_data,
  input  logic        st_valid,
  output logic        st_ready,

  // TO THE WRITER
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop,
  output logic        source_empty   // the partition's queue was empty two cycles ago
);

  // The partition registers st_ready at its pin and st_valid at its own, so
  // two more words can arrive after st_ready falls. Every marked word is
  // taken, and st_ready falls while two entries are still free.
  logic [3:0][63:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [1:0]       ready_history;   // st_ready one and two cycles ago

  assign count_next = count + 3'(st_valid) - 3'(head_pop);
  assign head_valid = count != 3'd0;
  assign head_data  = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      st_ready      <= 1'b0;
      ready_history <= '0;
      source_empty  <= 1'b0;
    end else begin
      if (st_valid) begin
        entry[write_pointer] <= st_data;
        write_pointer        <= write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count    <= count_next;
      st_ready <= count_next <= 3'd1;

      // The partition pops its queue in every cycle after one with st_ready
      // high, unless the queue is empty, so a missing word two cycles after
      // st_ready was high shows the queue empty.
      ready_history <= {ready_history[0], st_ready};
      source_empty  <= ready_history[1] && !st_valid;
    end
  end

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  // QUEUE BOUNDS
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(st_valid && !head_pop && count == 3'd4));
      assert (!(head_pop && count == 3'd0));
    end
  end

endmodule
