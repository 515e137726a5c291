// Scan shift flush through every chain of a partition or top netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 4;
`endif
  localparam int RESET_CYCLES = 20;          // at least 16 of each clock
  localparam int FUNCTIONAL_CYCLES = 100;
  localparam int PATTERN_MARGIN = 64;

  // PORTS
  logic              core_clk = 1'b0;
  logic              link_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              link_rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef LEVEL_TOP
  logic [47:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_type = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        out_ready = 1'b1;
  wire  [63:0] out_data;
  wire         out_valid;
  wire         out_last;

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
`else
  logic [23:0] px_data = '0;
  logic        px_valid = 1'b0;
  logic        px_sof = 1'b0;
  logic        px_sol = 1'b0;
  logic        px_eof = 1'b0;
  logic [10:0] cfg_cols = 11'd64;
  logic [11:0] cfg_lines = 12'd8;
  logic        cfg_escape = 1'b0;
  logic        st_ready = 1'b1;
  logic        bist_start = 1'b0;
  wire  [63:0] st_data;
  wire         st_valid;
  wire         bist_done;
  wire  [3:0]  bist_fail;

  rawenc_plane dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .px_data   (px_data),
    .px_valid  (px_valid),
    .px_sof    (px_sof),
    .px_sol    (px_sol),
    .px_eof    (px_eof),
    .cfg_cols  (cfg_cols),
    .cfg_lines (cfg_lines),
    .cfg_escape(cfg_escape),
    .st_data   (st_data),
    .st_valid  (st_valid),
    .st_ready  (st_ready),
    .bist_start(bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );
`endif

  // FUNCTIONAL CLOCKS
  bit functional = 1'b1;

  always begin
    wait (functional);
    #5;
    core_clk = 1'b1;
    #5;
    core_clk = 1'b0;
  end

  always begin
    wait (functional);
    #3.75;
    link_clk = 1'b1;
    #3.75;
    link_clk = 1'b0;
  end

  // RECORD
  // Every shift edge is recorded, so that each bit that enters a chain can be
  // looked for at its output once the chain's length is known.
  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] seen[$];
  int unsigned random_state[CHAINS];

  function automatic bit random_bit(int chain);
    int unsigned value;
    value = random_state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[chain] = value;
    return value[0];
  endfunction

  // Both clocks rise together at 25 MHz. scan_in changes and scan_out is read
  // while the clocks are low.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #20;
    core_clk = 1'b1;
    link_clk = 1'b1;
    #20;
    core_clk = 1'b0;
    link_clk = 1'b0;
    sent.push_back(bits);
    seen.push_back(scan_out);
  endtask

  task automatic shift_random(int edges);
    logic [CHAINS-1:0] bits;
    repeat (edges) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = random_bit(chain);
      end
      shift(bits);
    end
  endtask

  task automatic shift_constant(int edges, logic value);
    repeat (edges) begin
      shift({CHAINS{value}});
    end
  endtask

  // FUNCTIONAL OPERATION
  task automatic run_functional(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
`ifdef LEVEL_TOP
      pix_data = {$urandom, $urandom};
      pix_valid = 1'b1;
      pix_sof = cycle == 0;
      pix_sol = cycle % 64 == 0;
`else
      px_data = $urandom;
      px_valid = 1'b1;
      px_sof = cycle == 0;
      px_sol = cycle % 32 == 0;
`endif
    end
    @(negedge core_clk);
`ifdef LEVEL_TOP
    pix_valid = 1'b0;
`else
    px_valid = 1'b0;
`endif
  endtask

  // MODE CHANGES
  // The clocks stop low, test_mode and scan_en rise, and the first shift
  // edge follows without idle cycles. Resets stay inactive.
  task automatic enter_shift();
    functional = 1'b0;
    #20;
    test_mode = 1'b1;
    #10;
    scan_en = 1'b1;
    #10;
  endtask

  task automatic leave_shift();
    #10;
    scan_en = 1'b0;
    #10;
    test_mode = 1'b0;
    #10;
    functional = 1'b1;
  endtask

  // MAIN
  // Each session enters shift from functional operation. The first carries
  // the marker and the long pattern. The first bit shifted in alternates
  // between sessions, so that a capture on the first edge is seen even where
  // the first flop's D is constant.
  localparam int SESSIONS = 8;

  string lengths_file;
  int expected[CHAINS];
  int measured[CHAINS];
  int session_first[SESSIONS + 1];
  int longest;
  int window;
  int marker_edge;
  int failures;

  initial begin
    // NETLIST COUNTS
    // One line a chain, 0 where the netlist's chain is broken.
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "no +lengths file");
    end
    $readmemh(lengths_file, expected);
    longest = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] <= 0) begin
        $display("FAIL chain %0d: broken in the netlist", chain);
        failures++;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      random_state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    window = 2 * longest + PATTERN_MARGIN;

    // RESET
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // SESSIONS
    for (int session = 0; session < SESSIONS; session++) begin
      run_functional(FUNCTIONAL_CYCLES);
      enter_shift();
      session_first[session] = sent.size();
      shift_constant(1, session % 2);
      shift_random(longest + PATTERN_MARGIN);
      shift_constant(window, 1'b0);
      if (session == 0) begin
        marker_edge = sent.size();
        shift_constant(1, 1'b1);
        shift_constant(window - 1, 1'b0);
        shift_random(longest + PATTERN_MARGIN);
        shift_constant(window, 1'b0);
      end
      leave_shift();
    end
    session_first[SESSIONS] = sent.size();

    // LENGTHS
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = 0;
      for (int edge_index = marker_edge; edge_index < marker_edge + window; edge_index++) begin
        if (seen[edge_index][chain]) begin
          measured[chain] = edge_index - marker_edge + 1;
          break;
        end
      end
    end

    // COMPARE
    // Each bit sent at edge e of a session must come out after edge
    // e + length - 1, from the first edge in shift mode to the last.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int lost;
      int first_lost;
      int first_session;
      int compared;
      length = measured[chain];
      lost = 0;
      first_lost = -1;
      first_session = -1;
      compared = 0;
      if (length == 0) begin
        $display("FAIL chain %0d: the marker did not come out within %0d edges (netlist: %0d flops)",
                 chain, window, expected[chain]);
        failures++;
        continue;
      end
      for (int session = 0; session < SESSIONS; session++) begin
        for (int edge_index = session_first[session] + length - 1; edge_index < session_first[session + 1]; edge_index++) begin
          compared++;
          if (seen[edge_index][chain] != sent[edge_index - length + 1][chain]) begin
            if (first_lost < 0) begin
              first_lost = edge_index - length + 1 - session_first[session];
              first_session = session;
            end
            lost++;
          end
        end
      end
      if (length != expected[chain]) begin
        $display("FAIL chain %0d: marker after %0d edges, netlist: %0d flops", chain, length, expected[chain]);
        failures++;
      end
      if (lost != 0) begin
        $display("FAIL chain %0d: %0d of %0d bits wrong at scan_out, first sent at edge %0d of session %0d",
                 chain, lost, compared, first_lost + 1, first_session);
        failures++;
      end
      if (length == expected[chain] && lost == 0) begin
        $display("chain %0d: %0d flops, %0d bits through intact", chain, length, compared);
      end
    end

    $display("%0d shift edges in %0d sessions from functional operation, %0d chains",
             sent.size(), SESSIONS, CHAINS);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
