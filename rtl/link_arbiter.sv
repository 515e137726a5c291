// Link region choice by most committed packets waiting, ties in turn after the last served region.
module link_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][5:0] count,      // committed packets
  input  logic [3:0][5:0] started,    // packets whose read has begun
  input  logic [1:0]      last,       // region served last
  output logic            grant_valid,
  output logic [1:0]      grant
);

  logic [3:0][5:0] waiting;
  logic [3:0]      wins;

  // The counts are registered first and the choice a cycle later. A header
  // read needs at least three cycles for its packet, so the choice has caught
  // up with it by the time the next header is read.
  always_comb begin
    for (int region = 0; region < 4; region++) begin
      logic beats_all;
      beats_all = waiting[region] != 6'd0;
      for (int other = 0; other < 4; other++) begin
        logic [1:0] rank;
        logic [1:0] other_rank;
        rank       = 2'(region) - last - 2'd1;
        other_rank = 2'(other) - last - 2'd1;
        if (other != region) begin
          beats_all = beats_all && (waiting[region] > waiting[other]
                                    || (waiting[region] == waiting[other] && rank < other_rank));
        end
      end
      wins[region] = beats_all;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= '0;
      grant_valid <= 1'b0;
      grant       <= '0;
    end else begin
      for (int region = 0; region < 4; region++) begin
        waiting[region] <= count[region] - started[region];
      end
      grant_valid <= wins != 4'b0000;
      grant       <= {wins[3] || wins[2], wins[3] || wins[1]};
    end
  end

endmodule
