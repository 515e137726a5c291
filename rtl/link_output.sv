// Four-word link queue and a two-word pin stage in front of the output pins.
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

  // LINK QUEUE
  logic [3:0][64:0] entry;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic             queued;

  // PIN STAGE
  // out_ready arrives late in the cycle, so it only moves the read pointer
  // and clears the full flag of the word that left. Every other decision
  // is taken from registers.
  logic [1:0][64:0] pin_word;
  logic [64:0]      pin_shown;
  logic [1:0]       pin_full;
  logic             pin_read;
  logic             pin_write;
  logic             taken;
  logic             space;
  logic             load;
  logic             push;
  logic             pop;
  logic [64:0]      load_word;

  assign pin_shown = pin_word[pin_read];
  assign out_data  = pin_shown[63:0];
  assign out_last  = pin_shown[64];
  assign out_valid = pin_full[pin_read];
  assign taken     = out_valid && out_ready;

  // A word goes straight to the pin stage when the queue is empty and the
  // stage has room, and to the queue otherwise.
  assign queued    = fill != 3'd0;
  assign space     = !pin_full[pin_write];
  assign load      = space && (queued || word_valid);
  assign load_word = queued ? entry[head] : {word_last, word_data};
  assign pop       = space && queued;
  assign push      = word_valid && !(space && !queued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry     <= '0;
      head      <= '0;
      tail      <= '0;
      fill      <= '0;
      pin_word  <= '0;
      pin_full  <= '0;
      pin_read  <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      if (push) begin
        entry[tail] <= {word_last, word_data};
      end
      tail <= tail + 2'(push);
      head <= head + 2'(pop);
      fill <= fill + 3'(push) - 3'(pop);

      if (load) begin
        pin_word[pin_write] <= load_word;
      end
      pin_write <= pin_write ^ load;
      pin_read  <= pin_read ^ taken;
      for (int index = 0; index < 2; index++) begin
        pin_full[index] <= (pin_full[index] && !(taken && pin_read == 1'(index)))
                           || (load && pin_write == 1'(index));
      end
    end
  end

endmodule
