// One Golomb-Rice coder lane with the contexts and packers of its subbands.
module coder_lane #(
  parameter int                     NUM_BANDS    = 8,
  parameter int                     SLOT_BITS    = 3,
  parameter logic [4*NUM_BANDS-1:0] TAGS         = '0,                  // subband tag of each slot
  parameter logic [2*NUM_BANDS-1:0] LEVELS       = {NUM_BANDS{2'd1}},   // wavelet level of each slot
  parameter int                     NUM_SEGMENTS = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame_start,
  input  logic               escape,
  input  logic [9:0]         last_column,   // last column of a level 1 line

  input  logic               in_valid,
  input  logic [3:0]         in_band,
  input  logic signed [17:0] in_coef,

  input  logic               flush_valid,
  input  logic [3:0]         flush_tag,
  input  logic               eof,

  output logic               word_valid,
  output logic [63:0]        word_data
);

  // SLOT OF A TAG
  function automatic logic [SLOT_BITS:0] find_slot(input logic [3:0] tag);
    logic [SLOT_BITS:0] result;
    result = '0;
    for (int s = 0; s < NUM_BANDS; s++) begin
      if (tag == TAGS[4*s+:4]) begin
        result = {1'b1, SLOT_BITS'(s)};
      end
    end
    find_slot = result;
  endfunction

  // INPUT REGISTER
  logic [SLOT_BITS:0]   in_match;
  logic                 clear;
  logic                 coef_valid;
  logic [SLOT_BITS-1:0] coef_slot;
  logic signed [17:0]   coef;

  assign in_match = find_slot(in_band);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear      <= 1'b0;
      coef_valid <= 1'b0;
      coef_slot  <= '0;
      coef       <= '0;
    end else begin
      clear      <= frame_start;
      coef_valid <= in_valid && in_match[SLOT_BITS];
      coef_slot  <= in_match[SLOT_BITS-1:0];
      coef       <= in_coef;
    end
  end

  // CONTEXT STAGE
  logic [15:0] magnitude;
  logic [15:0] band_left     [NUM_BANDS];
  logic [15:0] band_above    [NUM_BANDS];
  logic [2:0]  band_run      [NUM_BANDS];
  logic        band_run_mode [NUM_BANDS];
  logic        band_line_end [NUM_BANDS];

  assign magnitude = 16'(coef[17] ? -coef : coef);

  for (genvar s = 0; s < NUM_BANDS; s++) begin : g_band
    localparam int LEVEL = int'(LEVELS[2*s+:2]);

    coder_context #(
      .LEVEL       (LEVEL),
      .NUM_SEGMENTS(NUM_SEGMENTS)
    ) u_context (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .clear      (clear),
      .escape     (escape),
      .last_column(last_column[9:LEVEL-1]),
      .hit        (coef_valid && coef_slot == SLOT_BITS'(s)),
      .magnitude  (magnitude[12+LEVEL:0]),
      .left       (band_left[s]),
      .above      (band_above[s]),
      .run        (band_run[s]),
      .run_mode   (band_run_mode[s]),
      .line_end   (band_line_end[s])
    );
  end

  logic                 context_valid;
  logic [SLOT_BITS-1:0] context_slot;
  logic                 context_sign;
  logic [15:0]          context_magnitude;
  logic [15:0]          context_left;
  logic [15:0]          context_above;
  logic [2:0]           context_run;
  logic                 context_run_mode;
  logic                 context_line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid     <= 1'b0;
      context_slot      <= '0;
      context_sign      <= 1'b0;
      context_magnitude <= '0;
      context_left      <= '0;
      context_above     <= '0;
      context_run       <= '0;
      context_run_mode  <= 1'b0;
      context_line_end  <= 1'b0;
    end else begin
      context_valid     <= coef_valid;
      context_slot      <= coef_slot;
      context_sign      <= coef[17];
      context_magnitude <= magnitude;
      context_left      <= band_left[coef_slot];
      context_above     <= band_above[coef_slot];
      context_run       <= band_run[coef_slot];
      context_run_mode  <= band_run_mode[coef_slot];
      context_line_end  <= band_line_end[coef_slot];
    end
  end

  // CODE GENERATION
  logic [SLOT_BITS:0]   flush_match;
  logic                 command_valid;
  logic [NUM_BANDS-1:0] command_select;
  logic [21:0]          command_code;
  logic [4:0]           command_length;
  logic                 command_flush;
  logic                 command_eof;

  assign flush_match = find_slot(flush_tag);

  coder_code #(
    .NUM_BANDS(NUM_BANDS),
    .SLOT_BITS(SLOT_BITS),
    .LEVELS   (LEVELS)
  ) u_code (
    .clk         (clk),
    .rst_n       (rst_n),
    .escape      (escape),
    .in_valid    (context_valid),
    .in_slot     (context_slot),
    .in_sign     (context_sign),
    .in_magnitude(context_magnitude),
    .in_left     (context_left),
    .in_above    (context_above),
    .in_run      (context_run),
    .in_run_mode (context_run_mode),
    .in_line_end (context_line_end),
    .flush_valid (flush_valid && flush_match[SLOT_BITS]),
    .flush_slot  (flush_match[SLOT_BITS-1:0]),
    .eof         (eof),
    .out_valid   (command_valid),
    .out_select  (command_select),
    .out_code    (command_code),
    .out_length  (command_length),
    .out_flush   (command_flush),
    .out_eof     (command_eof)
  );

  // PACKING
  packer #(
    .NUM_BANDS(NUM_BANDS),
    .TAGS     (TAGS)
  ) u_packer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (command_valid),
    .in_select (command_select),
    .in_code   (command_code),
    .in_length (command_length),
    .in_flush  (command_flush),
    .in_eof    (command_eof),
    .word_valid(word_valid),
    .word_data (word_data)
  );

endmodule
