// Two-port SRAM wrapper: port A writes, port B reads, BIST pins brought out.
module sram_2p #(
  parameter int DEPTH = 1024,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  // PORT A, WRITE
  input  logic                  a_clk,
  input  logic                  a_rst_n,    // assertions only
  input  logic                  a_write,
  input  logic [ADDR_WIDTH-1:0] a_addr,
  input  logic [31:0]           a_data,
  output logic [31:0]           a_dout,     // BIST read-back only

  // PORT B, READ
  input  logic                  b_clk,
  input  logic                  b_rst_n,    // assertions only
  input  logic                  b_read,
  input  logic [ADDR_WIDTH-1:0] b_addr,
  output logic [31:0]           b_dout,

  // BIST, PORT A
  input  logic                  a_bist_en,
  input  logic                  a_bist_men,
  input  logic                  a_bist_wen,
  input  logic                  a_bist_ren,
  input  logic [ADDR_WIDTH-1:0] a_bist_addr,
  input  logic [31:0]           a_bist_din,

  // BIST, PORT B
  input  logic                  b_bist_en,
  input  logic                  b_bist_men,
  input  logic                  b_bist_wen,
  input  logic                  b_bist_ren,
  input  logic [ADDR_WIDTH-1:0] b_bist_addr,
  input  logic [31:0]           b_bist_din
);

  // The BIST clock pins share the functional clock net, since the Liberty
  // times DOUT from the functional clock pin only.
  if (DEPTH == 1024) begin : g_1024
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
      .A_CLK(a_clk), .A_MEN(a_write), .A_WEN(a_write), .A_REN(1'b0),
      .A_ADDR(a_addr), .A_DIN(a_data), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM({32{1'b1}}),
      .A_BIST_CLK(a_clk), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men),
      .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr),
      .A_BIST_DIN(a_bist_din), .A_BIST_BM({32{1'b1}}),
      .B_CLK(b_clk), .B_MEN(b_read), .B_WEN(1'b0), .B_REN(b_read),
      .B_ADDR(b_addr), .B_DIN({32{1'b0}}), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM({32{1'b1}}),
      .B_BIST_CLK(b_clk), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men),
      .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr),
      .B_BIST_DIN(b_bist_din), .B_BIST_BM({32{1'b1}})
    );
  end else if (DEPTH == 512) begin : g_512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(a_clk), .A_MEN(a_write), .A_WEN(a_write), .A_REN(1'b0),
      .A_ADDR(a_addr), .A_DIN(a_data), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM({32{1'b1}}),
      .A_BIST_CLK(a_clk), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men),
      .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr),
      .A_BIST_DIN(a_bist_din), .A_BIST_BM({32{1'b1}}),
      .B_CLK(b_clk), .B_MEN(b_read), .B_WEN(1'b0), .B_REN(b_read),
      .B_ADDR(b_addr), .B_DIN({32{1'b0}}), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM({32{1'b1}}),
      .B_BIST_CLK(b_clk), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men),
      .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr),
      .B_BIST_DIN(b_bist_din), .B_BIST_BM({32{1'b1}})
    );
  end else begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(a_clk), .A_MEN(a_write), .A_WEN(a_write), .A_REN(1'b0),
      .A_ADDR(a_addr), .A_DIN(a_data), .A_DLY(1'b1), .A_DOUT(a_dout), .A_BM({32{1'b1}}),
      .A_BIST_CLK(a_clk), .A_BIST_EN(a_bist_en), .A_BIST_MEN(a_bist_men),
      .A_BIST_WEN(a_bist_wen), .A_BIST_REN(a_bist_ren), .A_BIST_ADDR(a_bist_addr),
      .A_BIST_DIN(a_bist_din), .A_BIST_BM({32{1'b1}}),
      .B_CLK(b_clk), .B_MEN(b_read), .B_WEN(1'b0), .B_REN(b_read),
      .B_ADDR(b_addr), .B_DIN({32{1'b0}}), .B_DLY(1'b1), .B_DOUT(b_dout), .B_BM({32{1'b1}}),
      .B_BIST_CLK(b_clk), .B_BIST_EN(b_bist_en), .B_BIST_MEN(b_bist_men),
      .B_BIST_WEN(b_bist_wen), .B_BIST_REN(b_bist_ren), .B_BIST_ADDR(b_bist_addr),
      .B_BIST_DIN(b_bist_din), .B_BIST_BM({32{1'b1}})
    );
  end

  // BIST_EN RULE
  // The datasheet allows no access in the cycle before and after a change of
  // BIST_EN. These registers exist for the assertions only.
  logic a_bist_en_q;
  logic a_busy_q;
  logic b_bist_en_q;
  logic b_busy_q;

  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_bist_en_q <= 1'b0;
      a_busy_q    <= 1'b0;
    end else begin
      a_bist_en_q <= a_bist_en;
      a_busy_q    <= a_write || a_bist_men;
    end
  end

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_bist_en_q <= 1'b0;
      b_busy_q    <= 1'b0;
    end else begin
      b_bist_en_q <= b_bist_en;
      b_busy_q    <= b_read || b_bist_men;
    end
  end

  // The port resets come from synchronizers that assert on a clock edge, so
  // from a random power-up state they can read released before the reset has
  // reached them. The checks therefore start only after a reset has been seen.
  logic a_reset_seen = 1'b0;
  logic b_reset_seen = 1'b0;

  always @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_reset_seen <= 1'b1;
    end else if (a_reset_seen) begin
      assert (!((a_bist_en != a_bist_en_q) && (a_write || a_bist_men || a_busy_q)));
      assert (!((a_bist_en_q != $past(a_bist_en_q)) && (a_write || a_bist_men)));
    end
  end

  always @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_reset_seen <= 1'b1;
    end else if (b_reset_seen) begin
      assert (!((b_bist_en != b_bist_en_q) && (b_read || b_bist_men || b_busy_q)));
      assert (!((b_bist_en_q != $past(b_bist_en_q)) && (b_read || b_bist_men)));
    end
  end

endmodule
