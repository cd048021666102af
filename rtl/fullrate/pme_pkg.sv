// ============================================================================
// pme_pkg.sv : shared sizes, phase codes and field layouts, full-rate derivative
// ============================================================================
// The derivative takes one weighting lane per bank, so gather takes one
// particle per 3 cycles. Every other constant equals the release package.
package pme_pkg;

  // Sizing
  parameter int WEIGHTING_LANES   = 4;
  parameter int FORCE_FIFO_DEPTH  = 10;

  // Mesh tile
  parameter int TILE_X            = 16;
  parameter int TILE_Y            = 16;
  parameter int TILE_Z            = 32;

  // Field widths
  parameter int WEIGHT_BITS       = 16;
  parameter int FORCE_BITS        = 21;
  parameter int FORCE_CELL_BITS   = 3 * FORCE_BITS;
  parameter int FORCE_WORD_BITS   = 2 * FORCE_CELL_BITS;
  parameter int GATHER_BITS       = 32;

  // Phase codes, as written to CONTROL and read from STATUS
  parameter logic [2:0] PHASE_IDLE         = 3'd0;
  parameter logic [2:0] PHASE_CLEAR        = 3'd1;
  parameter logic [2:0] PHASE_DEPOSIT      = 3'd2;
  parameter logic [2:0] PHASE_DENSITY_OUT  = 3'd3;
  parameter logic [2:0] PHASE_POTENTIAL_IN = 3'd4;
  parameter logic [2:0] PHASE_GATHER       = 3'd5;

  // Front end mode, driven by the top
  parameter logic [1:0] MODE_NONE          = 2'd0;
  parameter logic [1:0] MODE_DEPOSIT       = 2'd1;
  parameter logic [1:0] MODE_GATHER        = 2'd2;
  parameter logic [1:0] MODE_POTENTIAL     = 2'd3;

  // Register addresses
  parameter logic [7:0] REG_CONTROL        = 8'h00;
  parameter logic [7:0] REG_STATUS         = 8'h01;
  parameter logic [7:0] REG_SHIFT          = 8'h02;
  parameter logic [7:0] REG_PARTICLES      = 8'h03;
  parameter logic [7:0] REG_CLIPPED        = 8'h04;
  parameter logic [7:0] REG_OUTSIDE        = 8'h05;

  // Cycles between particles
  parameter int DEPOSIT_INTERVAL  = 4;
  parameter int GATHER_INTERVAL   = (WEIGHTING_LANES == 4) ? 3 : 6;

endpackage
