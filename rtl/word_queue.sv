// Output word queue that takes up to two words a cycle and gives one.
module word_queue #(
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     push0,
  input  logic [63:0]              data0,
  input  logic                     push1,   // written after data0 when both push
  input  logic [63:0]              data1,

  input  logic                     pop,
  output logic [63:0]              head,
  output logic                     empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = PTR_BITS + 1;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [63:0]         entry [DEPTH];

  // WRITE ORDER
  logic                first_valid;
  logic [63:0]         first_data;
  logic                second_valid;
  logic [PTR_BITS-1:0] second_ptr;
  logic [63:0]         even_data;
  logic [63:0]         odd_data;

  assign first_valid  = push0 || push1;
  assign first_data   = push0 ? data0 : data1;
  assign second_valid = push0 && push1;
  assign second_ptr   = write_ptr + 1'b1;

  // Consecutive entries alternate between even and odd, so each half needs one data mux only.
  assign even_data = write_ptr[0] ? data1 : first_data;
  assign odd_data  = write_ptr[0] ? first_data : data1;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_value;

    clock_gate u_entry_gate (
      .clk    (clk),
      .enable ((first_valid && write_ptr == PTR_BITS'(e)) || (second_valid && second_ptr == PTR_BITS'(e))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= (e % 2 == 0) ? even_data : odd_data;
      end
    end

    assign entry[e] = entry_value;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(first_valid) + PTR_BITS'(second_valid);
      read_ptr  <= read_ptr + PTR_BITS'(pop);
      count     <= count + COUNT_BITS'(first_valid) + COUNT_BITS'(second_valid) - COUNT_BITS'(pop);
    end
  end

  assign head  = entry[read_ptr];
  assign empty = count == '0;

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 32'(count) + 32'(push0) + 32'(push1) <= DEPTH)
    else $error("word queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && empty))
    else $error("word queue read while empty");

endmodule
