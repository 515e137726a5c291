// Bit accumulators of the subbands of one lane, packing their codes into 60-bit payloads.
module packer #(
  parameter int                     NUM_BANDS = 8,
  parameter logic [4*NUM_BANDS-1:0] TAGS      = '0   // subband tag of each slot
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,

  input  logic                 in_valid,
  input  logic [NUM_BANDS-1:0] in_select,   // one bit per slot
  input  logic [21:0]          in_code,     // first bit in bit 21
  input  logic [4:0]           in_length,
  input  logic                 in_flush,    // emit leftover bits of the slot, zero padded
  input  logic                 in_eof,      // emit the end-of-frame word

  output logic                 word_valid,
  output logic [63:0]          word_data
);

  // ACCUMULATORS
  logic [59:0] acc  [NUM_BANDS];   // filled from bit 59 down, zero below the fill
  logic [5:0]  fill [NUM_BANDS];

  // READ, SHIFT AND MERGE
  logic [69:0] slot_read [NUM_BANDS];
  logic [69:0] read;
  logic [3:0]  tag;
  logic [59:0] acc_read;
  logic [5:0]  fill_read;
  logic [81:0] merged;
  logic [6:0]  total;
  logic        full;

  for (genvar s = 0; s < NUM_BANDS; s++) begin : g_read
    assign slot_read[s] = in_select[s] ? {TAGS[4*s+:4], fill[s], acc[s]} : '0;
  end

  always_comb begin
    read = '0;
    for (int s = 0; s < NUM_BANDS; s++) begin
      read = read | slot_read[s];
    end
  end

  assign tag       = read[69:66];
  assign fill_read = read[65:60];
  assign acc_read  = read[59:0];
  assign merged    = {acc_read, 22'd0} | ({in_code, 60'd0} >> fill_read);
  assign total     = 7'(fill_read) + 7'(in_length);
  assign full      = in_flush ? (fill_read != 6'd0) : (total >= 7'd60);

  logic [59:0] acc_next;
  logic [5:0]  fill_next;

  assign acc_next  = (clear || in_flush) ? '0 : (full ? {merged[21:0], 38'd0} : merged[81:22]);
  assign fill_next = (clear || in_flush) ? '0 : (full ? 6'(total - 7'd60) : total[5:0]);

  // WRITE
  for (genvar s = 0; s < NUM_BANDS; s++) begin : g_slot
    logic        slot_clk;
    logic [59:0] acc_value;
    logic [5:0]  fill_value;

    clock_gate u_slot_gate (
      .clk    (clk),
      .enable (clear || (in_select[s] && (in_length != 5'd0 || in_flush))),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_value  <= '0;
        fill_value <= '0;
      end else begin
        acc_value  <= acc_next;
        fill_value <= fill_next;
      end
    end

    assign acc[s]  = acc_value;
    assign fill[s] = fill_value;
  end

  // WORD REGISTER
  logic word_load;
  logic word_clk;

  assign word_load = in_valid && (full || in_eof);

  clock_gate u_word_gate (
    .clk    (clk),
    .enable (word_load),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else if (in_eof) begin
      word_data <= {4'hF, 60'd0};
    end else begin
      word_data <= {tag, merged[81:22]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

endmodule
