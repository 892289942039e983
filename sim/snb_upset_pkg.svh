// ============================================================================
// snb_upset_pkg.svh
// Row upsets armed for the data buffer models
// ============================================================================

`ifndef SNB_UPSET_PKG_SVH
`define SNB_UPSET_PKG_SVH

package snb_upset_pkg;

  // Flip masks by buffer, macro and row, and the macros that take them
  // Buffer 0 is the write buffer and 1 the read buffer.
  logic [63:0] armed[int];
  bit          macros[int];

  function automatic int key(int buffer, int macro, int row);
    return 1024 * buffer + 128 * macro + row;
  endfunction

  function automatic logic [63:0] take(int buffer, int macro, int row);
    logic [63:0] flips;
    flips = '0;
    if (armed.exists(key(buffer, macro, row))) begin
      flips = armed[key(buffer, macro, row)];
      armed.delete(key(buffer, macro, row));
    end
    return flips;
  endfunction

endpackage

`endif
