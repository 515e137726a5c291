`include "tests/models/sram_fault_pkg.sv"
`include "tests/models/obuf_check_pkg.sv"

// Two-port 256 x 32 SRAM: the kit's behavioural core, with a stuck-at-1 cell for MBIST tests and the output
// buffer's same-address check.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_DLY(B_DLY),
    .B_DOUT(B_DOUT),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  // STUCK-AT FAULT
  // The last word's bit (result bit mod 32) reads 1 while the fault is on. It is set again at every falling
  // edge, between a write on one rising edge and a read on the next.
  int result_bit;
  int buffer_macro;    // k of u_obuf<k>, -1 for another macro

  initial begin
    result_bit = sram_fault_pkg::result_bit($sformatf("%m"));
    buffer_macro = result_bit >= 16 ? result_bit - 16 : -1;
    sram_fault_pkg::models++;
  end

  always @(negedge A_CLK or negedge B_CLK) begin
    if (result_bit >= 0 && sram_fault_pkg::stuck[result_bit])
      i_SRAM_2P_behavioral_bm_bist.mem_arr[255][result_bit % 32] = 1'b1;
  end

  // SAME-ADDRESS CHECK
  // The kit's core models no collision of the two ports, so every functional access of the buffer is held to the
  // region's committed words here. Accesses with BIST_EN high belong to MBIST and are not checked.
  int packet_length;

  always @(posedge A_CLK) begin
    if (buffer_macro >= 0 && obuf_check_pkg::armed && A_BIST_EN !== 1'b1 && A_MEN === 1'b1 && A_WEN === 1'b1) begin
      if (!obuf_check_pkg::write_allowed(buffer_macro, A_ADDR, A_DIN, packet_length))
        $error("u_obuf%0d port A (core_clk) writes address %0d, a committed word of region %0d that the link has not read",
               buffer_macro, A_ADDR, obuf_check_pkg::region_of(buffer_macro, A_ADDR));
      if (packet_length != 0 && (packet_length < 3 || packet_length > 64))
        $error("u_obuf%0d port A (core_clk) writes a header at address %0d that closes a packet of %0d words",
               buffer_macro, A_ADDR, packet_length);
    end
  end

  always @(posedge B_CLK) begin
    if (buffer_macro >= 0 && obuf_check_pkg::armed && B_BIST_EN !== 1'b1 && B_MEN === 1'b1 && B_REN === 1'b1
        && B_WEN !== 1'b1) begin
      if (!obuf_check_pkg::read_allowed(buffer_macro, B_ADDR))
        $error("u_obuf%0d port B (link_clk) reads address %0d, which is not a committed word of region %0d",
               buffer_macro, B_ADDR, obuf_check_pkg::region_of(buffer_macro, B_ADDR));
    end
  end

  always @(negedge A_CLK) begin
    if (buffer_macro % 2 == 1)
      obuf_check_pkg::commit_arrivals();
  end

  always @(negedge B_CLK) begin
    if (buffer_macro % 2 == 1)
      obuf_check_pkg::release_reads();
  end

endmodule
