// Small coefficient FIFO that takes up to two entries a cycle and gives one.
module plane_coefficient_fifo #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 4   // a power of two
) (
  input  logic             clk,
  input  logic             rst_n,

  // PUSH
  input  logic             push0,
  input  logic [WIDTH-1:0] data0,
  input  logic             push1,
  input  logic [WIDTH-1:0] data1,

  // POP
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH+1:0] next_count;

  assign next_count = {1'b0, count} + push0 + push1 - pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push0 || push1) begin
        entry[write_pointer] <= push0 ? data0 : data1;
      end
      if (push0 && push1) begin
        entry[write_pointer + 1'b1] <= data1;
      end
      write_pointer <= write_pointer + push0 + push1;
      read_pointer  <= read_pointer + pop;
      count         <= next_count[POINTER_WIDTH:0];
    end
  end

  assign head  = entry[read_pointer];
  assign empty = (count == '0);

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  // OVERFLOW
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (next_count <= (POINTER_WIDTH+2)'(DEPTH));
      assert (!(pop && empty));
    end
  end

endmodule
