// Four-word link queue behind the output registers at the pins.
module link_output (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE READER
  input  logic        word_valid,
  input  logic        word_last,
  input  logic [63:0] word_data,
  output logic [2:0]  fill,

  // PINS
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready
);

  logic [3:0][64:0] entry;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [64:0]      next_word;
  logic             queued;

  assign queued    = fill != 3'd0;
  assign next_word = queued ? entry[head] : {word_last, word_data};

  // NEXT STATE WITH AND WITHOUT READY
  // The pin's ready arrives late, so both outcomes are prepared from
  // registers and the ready only selects between them, at the output
  // registers and the queue pointers.
  logic        take_idle;     // the output register is empty and takes a word anyway
  logic [64:0] word_ready;
  logic [64:0] word_idle;
  logic        valid_idle;
  logic        valid_ready;
  logic [1:0]  head_idle;
  logic [1:0]  head_ready;
  logic [1:0]  tail_idle;
  logic [1:0]  tail_ready;
  logic [2:0]  fill_idle;
  logic [2:0]  fill_ready;

  assign take_idle   = !out_valid;
  assign valid_ready = queued || word_valid;
  assign valid_idle  = take_idle ? valid_ready : 1'b1;
  assign word_ready  = valid_ready ? next_word : {out_last, out_data};
  assign word_idle   = (take_idle && valid_ready) ? next_word : {out_last, out_data};

  // A word is written at the tail in every valid cycle. The tail moves only
  // when the word did not go straight to the pins.
  assign head_ready = head + 2'(queued);
  assign head_idle  = head + 2'(take_idle && queued);
  assign tail_ready = tail + 2'(word_valid && queued);
  assign tail_idle  = tail + 2'(word_valid && !(take_idle && !queued));
  assign fill_ready = fill + 3'(word_valid && queued) - 3'(queued);
  assign fill_idle  = fill + 3'(word_valid && !(take_idle && !queued)) - 3'(take_idle && queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry     <= '0;
      head      <= '0;
      tail      <= '0;
      fill      <= '0;
      out_data  <= '0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (word_valid) begin
        entry[tail] <= {word_last, word_data};
      end
      {out_last, out_data} <= out_ready ? word_ready : word_idle;
      out_valid            <= out_ready ? valid_ready : valid_idle;
      head                 <= out_ready ? head_ready : head_idle;
      tail                 <= out_ready ? tail_ready : tail_idle;
      fill                 <= out_ready ? fill_ready : fill_idle;
    end
  end

endmodule
