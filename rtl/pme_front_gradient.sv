// ============================================================================
// pme_front_gradient.sv : potential intake, row buffers and force differences
// ============================================================================
module pme_front_gradient
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   mode,
  input  logic         start,
  input  logic [4:0]   ctl_shift,

  input  logic         potential_valid,
  output logic         potential_ready,
  input  logic [63:0]  potential_data,

  output logic         fw_valid,
  output logic [3:0]   fw_x,
  output logic [3:0]   fw_y,
  output logic [3:0]   fw_zp,
  output logic [125:0] fw_data,

  output logic         grad_done,
  output logic         work
);

  localparam int BUFFERS     = 3;
  localparam int CELL_BITS   = 32;
  localparam int DIFF_BITS   = CELL_BITS + 1;
  localparam int LAST_PLANE  = TILE_X - 1;
  localparam int LAST_ROW    = TILE_Y - 1;
  localparam int LAST_WORD   = TILE_Z / 2 - 1;

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================
  logic        ready_q;
  logic        ready_last_q;
  logic        valid_q;
  logic [4:0]  shift_q;
  logic        taken;
  logic        ready_next;
  logic        beats_full;

  // Step counters, one step per beat plus a trailing pass over plane 15
  logic [4:0]  plane_q;
  logic [3:0]  row_q;
  logic [3:0]  word_q;
  logic [1:0]  buffer_q;
  logic        slot_q;
  logic        step_go;

  assign taken      = valid_q & ready_last_q;
  assign beats_full = ({plane_q, row_q, word_q} + 13'(taken | slot_q)) >= 13'(TILE_X * TILE_Y * TILE_Z / 2);

  assign ready_next = (mode == MODE_POTENTIAL) & !ready_q & !start & !beats_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      ready_last_q <= 1'b0;
      valid_q      <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      ready_last_q <= ready_q;
      valid_q      <= potential_valid;
    end
  end

  assign potential_ready = ready_q;

  logic        input_clk;
  logic [63:0] beat_q;

  pme_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ready_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // The shift shares the beat clock, as ctl_shift holds through the phase
  always_ff @(posedge input_clk) begin
    beat_q  <= potential_data;
    shift_q <= ctl_shift;
  end

  // ==========================================================================
  // Step sequence
  // ==========================================================================
  // A step owns two cycles (slot 0 when it starts, slot 1 after). The
  // plane counter runs one ahead of the output plane x.
  assign step_go = !slot_q & (taken | (plane_q == 5'(TILE_X)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_q  <= 5'd0;
      row_q    <= 4'd0;
      word_q   <= 4'd0;
      buffer_q <= 2'd0;
      slot_q   <= 1'b0;
    end else if (start) begin
      plane_q  <= 5'd0;
      row_q    <= 4'd0;
      word_q   <= 4'd0;
      buffer_q <= 2'd0;
      slot_q   <= 1'b0;
    end else begin
      slot_q <= step_go;
      if (slot_q) begin
        word_q <= word_q + 4'd1;
        if (word_q == 4'(LAST_WORD)) begin
          row_q    <= row_q + 4'd1;
          buffer_q <= (buffer_q == 2'd2) ? 2'd0 : buffer_q + 2'd1;
          if (row_q == 4'(LAST_ROW)) begin
            plane_q <= plane_q + 5'd1;
          end
        end
      end
    end
  end

  logic step_output;
  logic step_has_minus_x;
  logic step_has_plus_x;
  logic step_has_minus_y;
  logic step_has_plus_y;
  logic step_first;
  logic step_last;

  assign step_output      = (plane_q != 5'd0);
  assign step_has_minus_x = (plane_q >= 5'd2);
  assign step_has_plus_x  = (plane_q <= 5'(LAST_PLANE));
  assign step_has_minus_y = (row_q != 4'd0);
  assign step_has_plus_y  = (row_q != 4'(LAST_ROW));
  assign step_first       = (word_q == 4'd0);
  assign step_last        = (word_q == 4'(LAST_WORD));

  // ==========================================================================
  // Row buffers
  // ==========================================================================
  // Plane row (x, y) sits in buffer (x + y) mod 3, so for the step that
  // outputs row (x, y) the buffers take these roles, counted from
  // buffer_q = (x + 1 + y) mod 3:
  //   role 0: slot 0 reads row (x, y+1), slot 1 writes the beat as row (x+1, y)
  //   role 1: slot 0 reads row (x-1, y), slot 1 reads row (x, y-1)
  //   role 2: reads the z window of row (x, y), words 0 and 1 when zw = 0
  // The write replaces row (x-2, y), whose last read was one plane earlier.
  logic [7:0]  role_address [BUFFERS];
  logic        role_enable  [BUFFERS];
  logic        role_write;
  logic [63:0] read_data    [BUFFERS];

  always_comb begin
    if (slot_q) begin
      role_address[0] = {row_q, word_q};
      role_enable[0]  = step_has_plus_x;
      role_write      = 1'b1;
      role_address[1] = {row_q - 4'd1, word_q};
      role_enable[1]  = step_output & step_has_minus_y;
      role_address[2] = {row_q, 4'd1};
      role_enable[2]  = step_output & step_first;
    end else begin
      role_address[0] = {row_q + 4'd1, word_q};
      role_enable[0]  = step_go & step_output & step_has_plus_y;
      role_write      = 1'b0;
      role_address[1] = {row_q, word_q};
      role_enable[1]  = step_go & step_has_minus_x;
      role_address[2] = {row_q, step_first ? 4'd0 : word_q + 4'd1};
      role_enable[2]  = step_go & step_output & !step_last;
    end
  end

  // Buffer that holds a role, and role of a buffer
  function automatic logic [1:0] rotate(input logic [1:0] base, input logic [1:0] offset);
    logic [2:0] sum;
    sum = 3'(base) + 3'(offset);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [63:0] pick(input logic [63:0] data [BUFFERS], input logic [1:0] index);
    case (index)
      2'd0:    return data[0];
      2'd1:    return data[1];
      default: return data[2];
    endcase
  endfunction

  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    logic [1:0] role;
    logic       enable;
    logic [7:0] address;

    assign role = rotate(2'(k), (buffer_q == 2'd0) ? 2'd0 : 2'd3 - buffer_q);

    always_comb begin
      case (role)
        2'd0: begin
          enable  = role_enable[0];
          address = role_address[0];
        end
        2'd1: begin
          enable  = role_enable[1];
          address = role_address[1];
        end
        default: begin
          enable  = role_enable[2];
          address = role_address[2];
        end
      endcase
    end

    pme_sram_256x64 u_row_buffer (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (role_write & (role == 2'd0)),
      .address    (address),
      .write_data (beat_q),
      .read_data  (read_data[k])
    );
  end

  // ==========================================================================
  // Neighbour capture
  // ==========================================================================
  // Slot 0 data is on the macro outputs in slot 1, slot 1 data one cycle
  // later. Every word is taken in that cycle, so nothing relies on a macro
  // holding its output. Faces are resolved here, so that the next stage only
  // subtracts.
  logic        near_clk;
  logic        near_enable;
  logic [63:0] window_word;
  logic [63:0] centre_word;
  logic [63:0] minus_x_q;
  logic [63:0] plus_x_q;
  logic [63:0] plus_y_q;
  logic [31:0] below_q;
  logic [63:0] centre_q;
  logic [63:0] above_q;

  logic        s2_valid_q;
  logic [1:0]  s2_buffer_q;
  logic        s2_first_q;
  logic        s2_has_minus_y_q;
  logic        s2_final_q;
  logic [3:0]  s2_x_q;
  logic [3:0]  s2_y_q;
  logic [3:0]  s2_zp_q;

  assign near_enable = slot_q & step_output;
  assign window_word = pick(read_data, rotate(buffer_q, 2'd2));
  assign centre_word = step_first ? window_word : above_q;

  pme_clock_gate u_near_gate (
    .clk       (clk),
    .enable    (near_enable),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (near_clk)
  );

  always_ff @(posedge near_clk) begin
    minus_x_q <= step_has_minus_x ? pick(read_data, rotate(buffer_q, 2'd1)) : centre_word;
    plus_x_q  <= step_has_plus_x  ? beat_q                                  : centre_word;
    plus_y_q  <= step_has_plus_y  ? pick(read_data, buffer_q)               : centre_word;
    below_q   <= step_first       ? window_word[31:0]                       : centre_q[63:32];
    centre_q  <= centre_word;

    s2_buffer_q      <= buffer_q;
    s2_first_q       <= step_first;
    s2_has_minus_y_q <= step_has_minus_y;
    s2_final_q       <= !step_has_plus_x & !step_has_plus_y & step_last;
    s2_x_q           <= 4'(plane_q - 5'd1);
    s2_y_q           <= row_q;
    s2_zp_q          <= word_q;
  end

  // Leading word of the z window. At zw = 15 its low half takes the cell
  // itself, which stands in for the missing z + 1 neighbour.
  logic above_clk;
  logic above_enable;

  assign above_enable = (near_enable & !step_first) | (s2_valid_q & s2_first_q);

  pme_clock_gate u_above_gate (
    .clk       (clk),
    .enable    (above_enable),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (above_clk)
  );

  always_ff @(posedge above_clk) begin
    if (s2_valid_q & s2_first_q) begin
      above_q <= pick(read_data, rotate(s2_buffer_q, 2'd2));
    end else if (step_last) begin
      above_q[31:0] <= above_q[63:32];
    end else begin
      above_q <= window_word;
    end
  end

  // Row y-1, read in slot 1
  logic        far_clk;
  logic [63:0] minus_y_q;
  logic        s3_final_q;
  logic [3:0]  s3_x_q;
  logic [3:0]  s3_y_q;
  logic [3:0]  s3_zp_q;
  logic        s3_valid_q;

  pme_clock_gate u_far_gate (
    .clk       (clk),
    .enable    (s2_valid_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (far_clk)
  );

  always_ff @(posedge far_clk) begin
    minus_y_q  <= s2_has_minus_y_q ? pick(read_data, rotate(s2_buffer_q, 2'd1)) : centre_q;
    s3_final_q <= s2_final_q;
    s3_x_q     <= s2_x_q;
    s3_y_q     <= s2_y_q;
    s3_zp_q    <= s2_zp_q;
  end

  // ==========================================================================
  // Differences
  // ==========================================================================
  logic [CELL_BITS-1:0] minus [2][3];
  logic [CELL_BITS-1:0] plus  [2][3];
  logic [DIFF_BITS-1:0] delta [2][3];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      minus[c][0] = minus_x_q[CELL_BITS*c +: CELL_BITS];
      plus[c][0]  = plus_x_q[CELL_BITS*c +: CELL_BITS];
      minus[c][1] = minus_y_q[CELL_BITS*c +: CELL_BITS];
      plus[c][1]  = plus_y_q[CELL_BITS*c +: CELL_BITS];
    end

    minus[0][2] = below_q;
    plus[0][2]  = centre_q[63:32];
    minus[1][2] = centre_q[31:0];
    plus[1][2]  = above_q[31:0];

    for (int c = 0; c < 2; c++) begin
      for (int a = 0; a < 3; a++) begin
        delta[c][a] = {minus[c][a][CELL_BITS-1], minus[c][a]} - {plus[c][a][CELL_BITS-1], plus[c][a]};
      end
    end
  end

  logic                 diff_clk;
  logic [DIFF_BITS-1:0] delta_q [2][3];
  logic                 s4_valid_q;
  logic                 s4_final_q;
  logic [3:0]           s4_x_q;
  logic [3:0]           s4_y_q;
  logic [3:0]           s4_zp_q;

  pme_clock_gate u_diff_gate (
    .clk       (clk),
    .enable    (s3_valid_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    delta_q    <= delta;
    s4_final_q <= s3_final_q;
    s4_x_q     <= s3_x_q;
    s4_y_q     <= s3_y_q;
    s4_zp_q    <= s3_zp_q;
  end

  // ==========================================================================
  // Shift, saturation and output register
  // ==========================================================================
  function automatic logic [FORCE_BITS-1:0] scale(input logic [DIFF_BITS-1:0] value,
                                                  input logic [4:0]           shift);
    logic signed [DIFF_BITS-1:0] shifted;
    logic                        fits;
    shifted = $signed(value) >>> shift;
    fits    = (&shifted[DIFF_BITS-1:FORCE_BITS-1]) | !(|shifted[DIFF_BITS-1:FORCE_BITS-1]);
    if (fits) begin
      return shifted[FORCE_BITS-1:0];
    end
    return {shifted[DIFF_BITS-1], {(FORCE_BITS-1){!shifted[DIFF_BITS-1]}}};
  endfunction

  logic [125:0] force_word;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int a = 0; a < 3; a++) begin
        force_word[FORCE_CELL_BITS*c + FORCE_BITS*a +: FORCE_BITS] = scale(delta_q[c][a], shift_q);
      end
    end
  end

  logic         out_clk;
  logic         fw_valid_q;
  logic         fw_final_q;
  logic [3:0]   fw_x_q;
  logic [3:0]   fw_y_q;
  logic [3:0]   fw_zp_q;
  logic [125:0] fw_data_q;
  logic         grad_done_q;

  pme_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (s4_valid_q),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    fw_data_q  <= force_word;
    fw_final_q <= s4_final_q;
    fw_x_q     <= s4_x_q;
    fw_y_q     <= s4_y_q;
    fw_zp_q    <= s4_zp_q;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q  <= 1'b0;
      s3_valid_q  <= 1'b0;
      s4_valid_q  <= 1'b0;
      fw_valid_q  <= 1'b0;
      grad_done_q <= 1'b0;
    end else begin
      s2_valid_q  <= near_enable;
      s3_valid_q  <= s2_valid_q;
      s4_valid_q  <= s3_valid_q;
      fw_valid_q  <= s4_valid_q;
      grad_done_q <= fw_valid_q & fw_final_q;
    end
  end

  assign fw_valid  = fw_valid_q;
  assign fw_x      = fw_x_q;
  assign fw_y      = fw_y_q;
  assign fw_zp     = fw_zp_q;
  assign fw_data   = fw_data_q;
  assign grad_done = grad_done_q;

  // ==========================================================================
  // Activity
  // ==========================================================================
  assign work = ready_q | taken | slot_q | (plane_q == 5'(TILE_X)) |
                s2_valid_q | s3_valid_q | s4_valid_q;

endmodule
