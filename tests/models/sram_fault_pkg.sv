`ifndef SRAM_FAULT_PKG
`define SRAM_FAULT_PKG

// Stuck-at faults that a testbench sets in the SRAM models to exercise MBIST.
package sram_fault_pkg;

  // One bit for each macro, in MBIST_RESULT order: 4p + i for SRAM i of plane p, 16 + k for u_obuf<k>
  logic [19:0] stuck = '0;
  int          models = 0;       // instances of these models, so that a bench can tell them from the kit's

  // MBIST_RESULT bit of the macro at this instance path, -1 for a macro outside the list. Netlists keep the
  // instance names inside their flattened names, so the same search serves RTL and netlists.
  function automatic int result_bit(input string path);
    string names [4];
    int    plane;
    int    memory;
    names[0] = "l1_rowbuf0";
    names[1] = "l1_rowbuf1";
    names[2] = "l2_rowbuf";
    names[3] = "l3_rowbuf";
    plane = -1;
    memory = -1;
    for (int start = 0; start + 7 < path.len(); start++) begin
      if (path.substr(start, start + 6) == "u_plane" && path[start + 7] >= "0" && path[start + 7] <= "3")
        plane = path[start + 7] - "0";
      if (path.substr(start, start + 5) == "u_obuf" && path[start + 6] >= "0" && path[start + 6] <= "3")
        return 16 + path[start + 6] - "0";
      for (int index = 0; index < 4; index++)
        if (start + names[index].len() <= path.len() && path.substr(start, start + names[index].len() - 1) == names[index])
          memory = index;
    end
    if (plane < 0 || memory < 0)
      return -1;
    return 4 * plane + memory;
  endfunction

endpackage

`endif
