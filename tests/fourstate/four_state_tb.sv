// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime RESET_TIME = 160ns;     // 16 cycles of each clock
  localparam int CORE_RESET_EDGES = 4;         // edges until a core reset acts
  localparam int LINK_RESET_EDGES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int READ_CYCLES = 400;
  localparam logic [47:0] READ_ID = {4'd2, 4'd0, 8'h00, 32'd0};

  // PORTS
  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire  [18:0] scan_out;
  logic [47:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_type = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  wire  [63:0] out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready = 1'b1;

  always #5 core_clk = ~core_clk;
  always #3.75 link_clk = ~link_clk;

  rawenc_top dut (
    .core_clk  (core_clk),
    .link_clk  (link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .pix_data  (pix_data),
    .pix_valid (pix_valid),
    .pix_type  (pix_type),
    .pix_sof   (pix_sof),
    .pix_sol   (pix_sol),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

  // CHECK
  int core_edges;
  int link_edges;
  string unknown_names[$];
  int unknown_samples[$];
  int checked_samples;

  always @(posedge core_clk) core_edges++;
  always @(posedge link_clk) link_edges++;

  function automatic void check(string name, logic [63:0] value);
    int index;
    checked_samples++;
    if ($isunknown(value)) begin
      index = 0;
      while (index < unknown_names.size() && unknown_names[index] != name) begin
        index++;
      end
      if (index == unknown_names.size()) begin
        $display("FAIL %s first unknown at %0d ns", name, $time);
        unknown_names.push_back(name);
        unknown_samples.push_back(0);
      end
      unknown_samples[index]++;
    end
  endfunction

  `define CHECK(signal) check(`"signal`", signal)

  `define CHECK_PLANE(plane) \
    `CHECK(dut.plane.st_valid); \
    `CHECK(dut.plane.bist_done); \
    `CHECK(dut.plane.bist_fail); \
    `CHECK(dut.plane.scan_out); \
    `CHECK(dut.plane.core_rst_n); \
    `CHECK(dut.plane.px_valid); \
    `CHECK(dut.plane.px_sof); \
    `CHECK(dut.plane.px_sol); \
    `CHECK(dut.plane.px_eof); \
    `CHECK(dut.plane.st_ready); \
    `CHECK(dut.plane.bist_start); \
    `CHECK(dut.plane.cfg_escape); \
    `CHECK(dut.plane.cfg_cols); \
    `CHECK(dut.plane.cfg_lines)

  // Each domain is sampled mid-cycle, from the cycle after its reset acted.
  always @(negedge core_clk) begin
    if (core_edges > CORE_RESET_EDGES) begin
      `CHECK(scan_out);
      `CHECK_PLANE(u_plane0);
      `CHECK_PLANE(u_plane1);
      `CHECK_PLANE(u_plane2);
      `CHECK_PLANE(u_plane3);
    end
  end

  always @(negedge link_clk) begin
    if (link_edges > LINK_RESET_EDGES) begin
      `CHECK(out_valid);
      `CHECK(out_last);
      if (out_valid === 1'b1) begin
        `CHECK(out_data);
      end
    end
  end

  // STATUS PACKET
  int words;
  int packets;

  always @(posedge link_clk) begin
    if (out_valid === 1'b1 && out_ready) begin
      words++;
      if (out_last === 1'b1) begin
        packets++;
      end
    end
  end

  // SEQUENCE
  int failures;

  initial begin
    #RESET_TIME;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // READ ID
    pix_data = READ_ID;
    pix_type = 1'b1;
    pix_valid = 1'b1;
    @(negedge core_clk);
    pix_data = '0;
    pix_type = 1'b0;
    pix_valid = 1'b0;
    repeat (READ_CYCLES) @(negedge core_clk);

    foreach (unknown_names[index]) begin
      $display("FAIL %s unknown in %0d samples", unknown_names[index], unknown_samples[index]);
      failures++;
    end
    if (packets != 1) begin
      $display("FAIL %0d packets after one READ, one expected", packets);
      failures++;
    end
    $display("%0d samples over %0d core and %0d link cycles, %0d words in %0d packets",
             checked_samples, core_edges, link_edges, words, packets);
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
