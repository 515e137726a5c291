`ifndef OBUF_CHECK_PKG
`define OBUF_CHECK_PKG

// Committed words of the output buffer's four regions, shared by the models of u_obuf0 to u_obuf3.
package obuf_check_pkg;

  // REGION STATE
  bit           armed = 1'b0;            // set by the first end of a link reset, so a random start is not judged
  bit           release_pending = 1'b0;  // a core reset ended, and the writers have not written since
  logic [127:0] committed [4] = '{default: '0};   // committed words that the link has not read
  logic [127:0] arriving [4] = '{default: '0};    // packets whose header was written at the last port A edge
  logic [127:0] leaving [4] = '{default: '0};     // words read at the last port B edge
  int           last_write [4] = '{default: 0};   // word of the region's last port A write other than a header
  int           writes = 0;
  int           reads = 0;

  // RESETS
  // The core side drops every packet at a link reset. Its words stay readable until the reset ends, because the
  // link goes on reading for the 3 cycles before the reset takes effect.
  function automatic void link_reset_ended();
    for (int region = 0; region < 4; region++) begin
      committed[region] = '0;
      arriving[region] = '0;
      leaving[region] = '0;
    end
    release_pending = 1'b0;
    armed = 1'b1;
  endfunction

  // After a core reset the link finishes only the packets whose reads it has started, and the writers start again
  // once the link is idle. The discarded packets are therefore released at the first write after the reset. That
  // waits for the reset's end, since the writers go on writing in the cycles before the reset takes effect.
  function automatic void core_reset_ended();
    release_pending = 1'b1;
  endfunction

  // ADDRESSES
  // Macro k serves half k >> 1, and address bit 7 chooses the plane of that half.
  function automatic int region_of(input int macro, input logic [7:0] address);
    return (macro >> 1) + 2 * int'(address[7]);
  endfunction

  // PORT A
  // Returns 0 for a write into a committed word that the link has not read. The high-word macro of a half also
  // follows the packets, since its header write closes the packet from the header's word up to the region's last
  // write.
  function automatic bit write_allowed(input int macro, input logic [7:0] address, input logic [31:0] data,
                                       output int length);
    int region;
    int word;
    if (release_pending) begin
      for (int index = 0; index < 4; index++)
        committed[index] = '0;
      release_pending = 1'b0;
    end
    writes++;
    region = region_of(macro, address);
    word = int'(address[6:0]);
    length = 0;
    if (macro % 2 == 1) begin
      if (data[31:16] == 16'hA5C3) begin
        length = (last_write[region] - word + 128) % 128 + 1;
        for (int offset = 0; offset < length; offset++)
          arriving[region][(word + offset) % 128] = 1'b1;
      end else begin
        last_write[region] = word;
      end
    end
    return !committed[region][word];
  endfunction

  // Commits wait for the falling edge, so that the low-word macro's check of the same header write sees the
  // packet still open.
  function automatic void commit_arrivals();
    for (int region = 0; region < 4; region++) begin
      committed[region] |= arriving[region];
      arriving[region] = '0;
    end
  endfunction

  // PORT B
  // A read word leaves at the falling edge too, after both macros of the half have checked it.
  function automatic bit read_allowed(input int macro, input logic [7:0] address);
    int region;
    reads++;
    region = region_of(macro, address);
    if (macro % 2 == 1)
      leaving[region][address[6:0]] = 1'b1;
    return committed[region][address[6:0]];
  endfunction

  function automatic void release_reads();
    for (int region = 0; region < 4; region++) begin
      committed[region] &= ~leaving[region];
      leaving[region] = '0;
    end
  endfunction

endpackage

`endif
