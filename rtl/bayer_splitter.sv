// Pixel word counter and Bayer row splitter feeding the four planes.
module bayer_splitter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pixel_valid,       // pixel word from the pin register
  input  logic [47:0]      pixel_data,
  input  logic             pixel_sof,
  input  logic             pixel_sol,

  input  logic [10:0]      cfg_cols,
  input  logic [11:0]      cfg_lines,
  input  logic             frame_busy,
  input  logic             mbist_busy,

  output logic             frame_start,
  output logic             frame_drop,
  output logic             format_error,

  output logic [3:0][23:0] px_data,
  output logic [3:0]       px_valid,
  output logic [3:0]       px_sof,
  output logic [3:0]       px_sol,
  output logic             px_eof
);

  // FRAME ACCEPT
  // A pix_sof inside a frame's count is taken as a word of that frame, since
  // the count decides. Its frame is refused and dropped after the count ends.
  logic        counting;
  logic        dropping;
  logic [10:0] word_index;
  logic [12:0] row_index;

  logic sof_accepted;
  logic sof_refused;
  logic take;

  assign sof_accepted = pixel_valid && pixel_sof && !counting && !frame_busy && !mbist_busy;
  assign sof_refused  = pixel_valid && pixel_sof && !sof_accepted;
  assign take         = pixel_valid && (counting || sof_accepted);

  assign frame_start  = sof_accepted;
  assign frame_drop   = sof_refused;

  // WORD AND ROW COUNT
  // The counters rest at zero between frames, so the accepted pix_sof word is
  // word 0 of row 0.
  logic [10:0] word_next;
  logic [12:0] row_next;
  logic        row_end;
  logic        last_row;

  assign word_next = word_index + 11'd1;
  assign row_next  = row_index + 13'd1;
  assign row_end   = word_next == cfg_cols;
  assign last_row = row_next == {cfg_lines, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting   <= 1'b0;
      word_index <= '0;
      row_index  <= '0;
    end else if (take) begin
      if (!row_end) begin
        counting   <= 1'b1;
        word_index <= word_next;
      end else if (!last_row) begin
        counting   <= 1'b1;
        word_index <= '0;
        row_index  <= row_next;
      end else begin
        counting   <= 1'b0;
        word_index <= '0;
        row_index  <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (sof_accepted) begin
      dropping <= 1'b0;
    end else if (sof_refused) begin
      dropping <= 1'b1;
    end
  end

  // FORMAT CHECKS
  logic row_start;

  assign row_start    = word_index == '0;
  assign format_error = (take && pixel_sol != row_start) ||
                        (pixel_valid && !take && !pixel_sof && !dropping);

  // PLANE REGISTERS
  // Even rows feed planes 0 and 1, odd rows planes 2 and 3. Each word carries
  // two samples of each of its planes, the earlier one in bits 11:0.
  logic       odd_row;
  logic       row_one;
  logic [3:0] plane_take;

  assign odd_row    = row_index[0];
  assign row_one    = row_index == 13'd1;
  assign plane_take = {{2{take && odd_row}}, {2{take && !odd_row}}};

  logic [23:0] even_column_pair;
  logic [23:0] odd_column_pair;

  assign even_column_pair = {pixel_data[35:24], pixel_data[11:0]};
  assign odd_column_pair  = {pixel_data[47:36], pixel_data[23:12]};

  // FRAME END
  // px_eof follows the last word of planes 2 and 3 by one cycle, and all four
  // planes start their flush passes on it.
  logic last_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid    <= '0;
      px_sof      <= '0;
      px_sol      <= '0;
      last_word_q <= 1'b0;
      px_eof      <= 1'b0;
    end else begin
      px_valid    <= plane_take;
      px_sof      <= {{2{take && row_one && row_start}}, {2{sof_accepted}}};
      px_sol      <= plane_take & {4{row_start}};
      last_word_q <= take && row_end && last_row;
      px_eof      <= last_word_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_data <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (plane_take[p]) begin
          px_data[p] <= p[0] ? odd_column_pair : even_column_pair;
        end
      end
    end
  end

endmodule
