// ============================================================================
// fakeregfile_64x64.v
// Simulation model of the 64x64 two-port register file
// ============================================================================

`ifdef SNB_UPSET
`include "sim/snb_upset_pkg.svh"
`endif

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Testbench upsets
`ifdef SNB_UPSET
  // The testbench arms a flip mask for one row of a data buffer macro, and it
  // lands on the next write to that row. Netlists keep the instance path as
  // an escaped name, so the macro is found the same way in RTL and gates.
  integer upset_macro = -1;

  initial begin : g_upset_name
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 15 < path.len(); i++) begin
      if (path.substr(i, i + 14) == "u_wbuf.g_macro[" && path[i + 15] >= "0" && path[i + 15] <= "9") begin
        upset_macro = path[i + 15] - "0";
      end
    end
    if (upset_macro >= 0) begin
      snb_upset_pkg::macros[snb_upset_pkg::key(0, upset_macro, 0)] = 1'b1;
    end
  end

  function [63:0] upset_flips(input [5:0] row);
    upset_flips = (upset_macro >= 0) ? snb_upset_pkg::take(0, upset_macro, row) : 64'd0;
  endfunction
`else
  function [63:0] upset_flips(input [5:0] row);
    upset_flips = 64'd0;
  endfunction
`endif

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) ^ upset_flips(waddr_in);
    end
  end

  // Registered read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
