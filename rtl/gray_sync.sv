// Gray count from the other clock domain, synchronized bit by bit and decoded two stages later.
module gray_sync #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,
  input  logic             check,    // both sides running, no reset jump in flight
  output logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] synced;
  logic [WIDTH-1:0] gray_q;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sync_2ff u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (gray_in[bit_index]),
      .q    (synced[bit_index])
    );
  end

  function automatic logic [WIDTH-1:0] gray_to_binary(input logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] binary;
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_q <= '0;
      value  <= '0;
    end else begin
      gray_q <= synced;
      value  <= gray_to_binary(gray_q);
    end
  end

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ONE GRAY STEP PER CYCLE
  assert property (@(posedge clk) disable iff (!check || !reset_seen) $countones(synced ^ $past(synced)) <= 1)
    else $error("gray_sync: synchronized value moved more than one step");

endmodule
