// Prints each MBIST result on the output stream with the SRAMs that it marks as failed.
module mbist_result_monitor (
  input logic        link_clk,
  input logic        link_rst_n,
  input logic [63:0] out_data,
  input logic        out_valid,
  input logic        out_last,
  input logic        out_ready
);

  int   word_index = 0;       // word of the packet on the pins, 0 for the header
  logic status_packet = 1'b0;
  int   results = 0;

  function automatic string sram_name(input int result_bit);
    string memories [4];
    memories[0] = "u_l1_rowbuf0";
    memories[1] = "u_l1_rowbuf1";
    memories[2] = "u_l2_rowbuf";
    memories[3] = "u_l3_rowbuf";
    if (result_bit >= 16)
      return $sformatf("u_obuf%0d", result_bit - 16);
    return $sformatf("u_plane%0d %s", result_bit / 4, memories[result_bit % 4]);
  endfunction

  function automatic void report(input logic [31:0] result);
    string failed;
    failed = "";
    for (int result_bit = 0; result_bit < 20; result_bit++)
      if (result[result_bit] === 1'b1)
        failed = {failed, failed == "" ? "" : ", ", sram_name(result_bit)};
    results++;
    if (failed == "")
      failed = "none";
    $display("MBIST result %0d %08h at %0.1f ns, failed: %s", results, result, $realtime, failed);
  endfunction

  // A word moves at a rising edge with out_valid and out_ready high.
  always @(posedge link_clk) begin
    if (link_rst_n !== 1'b1) begin
      word_index = 0;
    end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (word_index == 0)
        status_packet = out_data[63:48] == 16'hA5C3 && out_data[47:44] == 4'd1;
      if (word_index == 1 && status_packet && out_data[63:56] == 8'h03)
        report(out_data[31:0]);
      word_index = out_last === 1'b1 ? 0 : word_index + 1;
    end
  end

endmodule

bind rawenc_tb mbist_result_monitor u_mbist_result_monitor (.*);
