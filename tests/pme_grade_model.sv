// ============================================================================
// pme_grade_model.sv : reference arithmetic of the grade bench
// ============================================================================
package pme_grade_model;

  // ==========================================================================
  // Tile
  // ==========================================================================
  localparam int TILE_X = 16;
  localparam int TILE_Y = 16;
  localparam int TILE_Z = 32;
  localparam int CELLS  = TILE_X * TILE_Y * TILE_Z;
  localparam int BEATS  = CELLS / 2;

  localparam longint FORCE_MAX = (64'sd1 <<< 20) - 1;
  localparam longint FORCE_MIN = -(64'sd1 <<< 20);

  function automatic int cell_index(input int x, input int y, input int z);
    return ((x % TILE_X) * TILE_Y + (y % TILE_Y)) * TILE_Z + (z % TILE_Z);
  endfunction

  // Beat n holds x = n[11:8], y = n[7:4] and the z pair of word n[3:0]
  function automatic int beat_cell(input int beat, input int half);
    return cell_index(beat >> 8, (beat >> 4) & 15, 2 * (beat & 15) + half);
  endfunction

  // ==========================================================================
  // Particle weights
  // ==========================================================================
  typedef struct {
    int          base   [3];
    longint      weight [3][3];
    bit          outside;
    bit          clipped;
    logic [31:0] mass;
    logic [15:0] tag;
  } stencil_t;

  function automatic stencil_t stencil(input logic [127:0] record);
    stencil_t    result;
    int          limit [3];
    longint      fraction;
    longint      far;

    limit = '{TILE_X, TILE_Y, TILE_Z};
    result.outside = 1'b0;
    result.clipped = 1'b0;
    result.mass    = record[127:96];
    result.tag     = record[111:96];

    for (int a = 0; a < 3; a++) begin
      result.base[a] = int'(record[32*a+24 +: 8]);
      fraction       = longint'(record[32*a+8 +: 16]);
      far            = 65536 - fraction;
      result.weight[a][2] = (fraction * fraction) >> 17;
      result.weight[a][0] = (far * far) >> 17;
      result.weight[a][1] = 65536 - result.weight[a][0] - result.weight[a][2];
      if (result.base[a] >= limit[a])
        result.outside = 1'b1;
    end

    // Rule 1 before rule 2
    for (int a = 0; a < 3; a++) begin
      if (result.outside) begin
        result.weight[a] = '{0, 0, 0};
      end else begin
        if (result.base[a] == 0) begin
          result.weight[a][0] = 0;
          result.clipped      = 1'b1;
        end
        if (result.base[a] == limit[a] - 1) begin
          result.weight[a][2] = 0;
          result.clipped      = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Deposit and gather terms
  // ==========================================================================
  function automatic int stencil_cell(input stencil_t particle, input int a, input int b, input int c);
    return cell_index(particle.base[0] + TILE_X - 1 + a, particle.base[1] + TILE_Y - 1 + b,
                      particle.base[2] + TILE_Z - 1 + c);
  endfunction

  function automatic longint deposit_term(input stencil_t particle, input int a, input int b, input int c);
    longint wxy;
    longint mxy;
    wxy = (particle.weight[0][a] * particle.weight[1][b]) >> 16;
    mxy = (longint'(particle.mass) * wxy) >> 16;
    return (mxy * particle.weight[2][c]) >> 16;
  endfunction

  function automatic longint cell_weight(input stencil_t particle, input int a, input int b, input int c);
    longint wxy;
    wxy = (particle.weight[0][a] * particle.weight[1][b]) >> 16;
    return (wxy * particle.weight[2][c]) >> 16;
  endfunction

  // ==========================================================================
  // Gradient
  // ==========================================================================
  function automatic int difference(input logic [31:0] lower, input logic [31:0] upper, input int shift);
    longint value;
    value = (longint'($signed(lower)) - longint'($signed(upper))) >>> shift;
    if (value > FORCE_MAX)
      return int'(FORCE_MAX);
    if (value < FORCE_MIN)
      return int'(FORCE_MIN);
    return int'(value);
  endfunction

endpackage
