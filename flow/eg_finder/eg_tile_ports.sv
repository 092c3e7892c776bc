// Ports of the tile for the top synthesis, which treats it as a black box. The full
// module carries a localparam that the frontend would write into the netlist as an
// instance parameter, which the netlist reader of the flow rejects. A port that differs
// from the tile fails the link against the tile abstract at the floorplan.
module eg_tile
  import eg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,
  input  logic [TILE_ROW_BITS-1:0]  row_data,
  input  logic                      row_valid,
  input  logic                      row_first,
  input  logic                      row_early,
  input  logic [THRESHOLD_BITS-1:0] cfg_threshold,
  input  logic [FRACTION_BITS-1:0]  cfg_fraction,
  input  logic [1:0]                cfg_tile_id,
  output logic [XCHG_BITS-1:0]      xchg_west_out,
  input  logic [XCHG_BITS-1:0]      xchg_west_in,
  output logic [XCHG_BITS-1:0]      xchg_east_out,
  input  logic [XCHG_BITS-1:0]      xchg_east_in,
  output logic [31:0]               list_data,
  output logic                      list_valid,
  output logic                      list_start
);
endmodule
