// Coefficient scheduler: level 1 bands straight to the lanes, levels 2 and 3 through FIFOs to lane 1.
module plane_scheduler #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // LEVEL 1
  input  logic               lh1_valid,
  input  logic signed [15:0] lh1,
  input  logic               hh1_valid,
  input  logic signed [15:0] hh1,
  input  logic               hl1_valid,
  input  logic signed [15:0] hl1,

  // LEVEL 2
  input  logic               level2_high,
  input  logic               level2_coef0_valid,
  input  logic signed [15:0] level2_coef0,
  input  logic               level2_coef1_valid,
  input  logic signed [15:0] level2_coef1,

  // LEVEL 3
  input  logic               level3_high,
  input  logic               level3_coef0_valid,
  input  logic signed [16:0] level3_coef0,
  input  logic               level3_coef1_valid,
  input  logic signed [16:0] level3_coef1,

  // LANES
  output logic               lane0_valid,
  output logic [3:0]         lane0_band,
  output logic signed [17:0] lane0_coef,
  output logic               lane1_valid,
  output logic [3:0]         lane1_band,
  output logic signed [17:0] lane1_coef,

  output logic               busy
);

  localparam logic [3:0] BAND_LH1 = 4'd0;
  localparam logic [3:0] BAND_HL1 = 4'd1;
  localparam logic [3:0] BAND_HH1 = 4'd2;
  localparam logic [3:0] BAND_LH2 = 4'd3;  // level 2 bands follow as LH2, HL2, HH2
  localparam logic [3:0] BAND_LH3 = 4'd6;  // level 3 bands follow as LH3, HL3, HH3, LL3

  logic        level2_push0;
  logic        level2_push1;
  logic [17:0] level2_entry0;
  logic [17:0] level2_entry1;
  logic [17:0] level2_head;
  logic        level2_empty;
  logic        level2_pop;

  logic        level3_push0;
  logic        level3_push1;
  logic [18:0] level3_entry0;
  logic [18:0] level3_entry1;
  logic [18:0] level3_head;
  logic        level3_empty;
  logic        level3_pop;

  // LEVEL 2 FIFO
  // Entries hold the band's offset from LH2 and the coefficient. LL2 goes on
  // to level 3 and is not coded.
  assign level2_push0  = level2_coef0_valid;
  assign level2_push1  = level2_coef1_valid && level2_high;
  assign level2_entry0 = {level2_high ? 2'd2 : 2'd0, level2_coef0};
  assign level2_entry1 = {2'd1, level2_coef1};

  plane_coefficient_fifo #(
    .WIDTH(18),
    .DEPTH(FIFO_DEPTH)
  ) u_level2_fifo (
    .clk  (clk),
    .rst_n(rst_n),
    .push0(level2_push0),
    .data0(level2_entry0),
    .push1(level2_push1),
    .data1(level2_entry1),
    .pop  (level2_pop),
    .head (level2_head),
    .empty(level2_empty)
  );

  // LEVEL 3 FIFO
  assign level3_push0  = level3_coef0_valid;
  assign level3_push1  = level3_coef1_valid;
  assign level3_entry0 = {level3_high ? 2'd2 : 2'd0, level3_coef0};
  assign level3_entry1 = {level3_high ? 2'd1 : 2'd3, level3_coef1};

  plane_coefficient_fifo #(
    .WIDTH(19),
    .DEPTH(FIFO_DEPTH)
  ) u_level3_fifo (
    .clk  (clk),
    .rst_n(rst_n),
    .push0(level3_push0),
    .data0(level3_entry0),
    .push1(level3_push1),
    .data1(level3_entry1),
    .pop  (level3_pop),
    .head (level3_head),
    .empty(level3_empty)
  );

  // LANE 1 ARBITER
  // HL1 has no FIFO and always wins; level 2 goes before level 3.
  assign level2_pop = !hl1_valid && !level2_empty;
  assign level3_pop = !hl1_valid && level2_empty && !level3_empty;

  // LANE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane0_band  <= '0;
      lane0_coef  <= '0;
      lane1_valid <= 1'b0;
      lane1_band  <= '0;
      lane1_coef  <= '0;
    end else begin
      lane0_valid <= lh1_valid || hh1_valid;
      if (lh1_valid) begin
        lane0_band <= BAND_LH1;
        lane0_coef <= 18'(lh1);
      end else if (hh1_valid) begin
        lane0_band <= BAND_HH1;
        lane0_coef <= 18'(hh1);
      end

      lane1_valid <= hl1_valid || level2_pop || level3_pop;
      if (hl1_valid) begin
        lane1_band <= BAND_HL1;
        lane1_coef <= 18'(hl1);
      end else if (level2_pop) begin
        lane1_band <= BAND_LH2 + {2'b00, level2_head[17:16]};
        lane1_coef <= 18'($signed(level2_head[15:0]));
      end else if (level3_pop) begin
        lane1_band <= BAND_LH3 + {2'b00, level3_head[18:17]};
        lane1_coef <= 18'($signed(level3_head[16:0]));
      end
    end
  end

  assign busy = !level2_empty || !level3_empty || lane0_valid || lane1_valid;

  logic reset_seen = 1'b0;   // the synchronized reset can read released at power-up

  // LANE 0 SOURCES
  // LH1 comes on even lines and HH1 on odd lines, never together.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(lh1_valid && hh1_valid));
    end
  end

endmodule
