// ============================================================================
// rfd_model_pkg.sv  Reference model: tile codec, gate rule, addressing
// ============================================================================

package rfd_model_pkg;

  typedef logic [639:0] pixels_t;

  typedef struct packed {
    logic [3:0][27:0] base;
    logic [23:0]      pitch;
    logic [23:0]      cb_offset;
    logic [23:0]      cr_offset;
    logic [11:0]      luma_stride;
    logic [11:0]      chroma_stride;
    logic [7:0]       delay;
  } cfg_t;

  // ==========================================================================
  // Codec constants
  // ==========================================================================

  localparam int TILE_BITS    = 256;
  localparam int TILE_NIBBLES = 64;
  localparam int HEADER_NIBBLES = 10;
  localparam int MAX_QP       = 15;
  localparam int MAX_LEN      = 63;

  localparam int SCALE [6] = '{10, 11, 13, 14, 16, 18};

  // Scan position to (row, column) inside a 4x4 sub-block
  localparam int SCAN_ROW [16] = '{0, 0, 1, 2, 1, 0, 0, 1, 2, 3, 3, 2, 1, 2, 3, 3};
  localparam int SCAN_COL [16] = '{0, 1, 0, 0, 1, 2, 3, 2, 1, 0, 1, 2, 3, 3, 2, 3};

  // Squared norms of the inverse basis vectors, as n_i * n_k below
  localparam int BASIS_GAIN [4] = '{4, 5, 4, 5};

  // Forward core transform, rows are basis vectors
  localparam int FORWARD [4][4] = '{'{1,  1,  1,  1},
                                    '{2,  1, -1, -2},
                                    '{1, -1, -1,  1},
                                    '{1, -2,  2, -1}};

  // ==========================================================================
  // Sample access
  // ==========================================================================

  function automatic int unsigned get_sample(input pixels_t pixels, input int unsigned row, input int unsigned col);
    return int'(pixels[10*(16*row+col) +: 10]);
  endfunction

  function automatic pixels_t flat_pixels(input int unsigned value);
    pixels_t pixels;
    for (int row = 0; row < 4; row++)
      for (int col = 0; col < 16; col++)
        pixels[10*(16*row+col) +: 10] = 10'(value);
    return pixels;
  endfunction

  // Deterministic smooth content: a plane with a gentle bend
  function automatic pixels_t smooth_pixels(input int unsigned seed);
    pixels_t     pixels;
    int unsigned state;
    int          level;
    int          slope_x;
    int          slope_y;
    int          bend;
    int          value;

    state   = seed * 32'd2654435761 + 32'd1013904223;
    state   = state * 32'd1664525 + 32'd1013904223;
    level   = int'(state >> 22);
    state   = state * 32'd1664525 + 32'd1013904223;
    slope_x = int'(state >> 29) - 4;
    state   = state * 32'd1664525 + 32'd1013904223;
    slope_y = int'(state >> 29) - 4;
    state   = state * 32'd1664525 + 32'd1013904223;
    bend    = int'(state >> 30) - 2;

    for (int row = 0; row < 4; row++)
      for (int col = 0; col < 16; col++) begin
        value = level + slope_x * col + slope_y * row + (bend * (col - 8) * (col - 8)) / 16;
        if (value < 0)
          value = 0;
        if (value > 1023)
          value = 1023;
        pixels[10*(16*row+col) +: 10] = 10'(value);
      end
    return pixels;
  endfunction

  // ==========================================================================
  // Bit fields, zero beyond bit 255
  // ==========================================================================

  function automatic int unsigned tile_field(input logic [255:0] tile, input int unsigned position,
                                             input int unsigned width);
    int unsigned value;
    value = 0;
    for (int unsigned i = 0; i < width; i++)
      if (position + i < TILE_BITS && tile[position+i])
        value = value | (32'd1 << i);
    return value;
  endfunction

  function automatic logic [255:0] with_field(input logic [255:0] tile, input int unsigned position,
                                              input int unsigned width, input int unsigned value);
    logic [255:0] result;
    result = tile;
    for (int unsigned i = 0; i < width; i++)
      if (position + i < TILE_BITS)
        result[position+i] = value[i];
    return result;
  endfunction

  function automatic int sign_extend(input int unsigned value, input int unsigned width);
    if (width == 0)
      return 0;
    if (value[width-1])
      return int'(value) - (1 << width);
    return int'(value);
  endfunction

  function automatic int unsigned signed_width(input int value);
    int unsigned width;
    width = 1;
    while (value < -(1 <<< (width - 1)) || value >= (1 <<< (width - 1)))
      width++;
    return width;
  endfunction

  function automatic int next_qp(input int qp, input int unsigned length);
    if (length > 16)
      return (qp < MAX_QP) ? qp + 1 : MAX_QP;
    if (length >= 14)
      return qp;
    return (qp > 0) ? qp - 1 : 0;
  endfunction

  function automatic int quant_step(input int qp);
    return SCALE[qp % 6] << (qp / 6);
  endfunction

  // ==========================================================================
  // Inverse transform
  // ==========================================================================

  typedef int quad_t [4];

  function automatic quad_t inverse_1d(input quad_t d);
    int    e0;
    int    e1;
    int    e2;
    int    e3;
    quad_t f;
    e0   = d[0] + d[2];
    e1   = d[0] - d[2];
    e2   = (d[1] >>> 1) - d[3];
    e3   = d[1] + (d[3] >>> 1);
    f[0] = e0 + e3;
    f[1] = e1 + e2;
    f[2] = e1 - e2;
    f[3] = e0 - e3;
    return f;
  endfunction

  // Coefficients in [row][column], samples returned in the same layout
  function automatic void inverse_transform(input int coef [4][4], output int sample [4][4]);
    /*verilator no_inline_task*/
    int block [4][4];
    quad_t line;
    int value;
    block = coef;

    for (int row = 0; row < 4; row++) begin
      for (int k = 0; k < 4; k++)
        line[k] = block[row][k];
      line = inverse_1d(line);
      for (int k = 0; k < 4; k++)
        block[row][k] = line[k];
    end

    for (int col = 0; col < 4; col++) begin
      for (int k = 0; k < 4; k++)
        line[k] = block[k][col];
      line = inverse_1d(line);
      for (int k = 0; k < 4; k++)
        block[k][col] = line[k];
    end

    for (int row = 0; row < 4; row++)
      for (int col = 0; col < 4; col++) begin
        value = (block[row][col] + 32) >>> 6;
        if (value < 0)
          value = 0;
        if (value > 1023)
          value = 1023;
        sample[row][col] = value;
      end
  endfunction

  // ==========================================================================
  // Decoder
  // ==========================================================================

  // Also returns the quantizer and LEN that each sub-block was parsed with
  function automatic pixels_t decode_tile_detail(input logic [255:0] tile, output bit format_err,
                                                 output int sub_qp [4], output int unsigned sub_len [4]);
    /*verilator no_inline_task*/
    pixels_t     pixels;
    int unsigned pointer;
    int unsigned position;
    int unsigned length;
    int unsigned width [4];
    int          level [16];
    int          coef  [4][4];
    int          sample [4][4];
    int          qp;
    int          scan;

    format_err = 0;
    pixels     = '0;
    qp         = int'(tile[3:0]);
    pointer    = 1;

    for (int j = 0; j < 4; j++) begin
      position = 4 * pointer;
      length   = tile_field(tile, position, 6);
      for (int g = 0; g < 4; g++)
        width[g] = tile_field(tile, position + 6 + 4 * g, 4);
      level[0] = sign_extend(tile_field(tile, position + 24, 16), 16);

      if (length < HEADER_NIBBLES || pointer + length > TILE_NIBBLES)
        format_err = 1;

      // Levels
      position = position + 40;
      scan     = 1;
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < ((g == 0) ? 3 : 4); i++) begin
          level[scan] = sign_extend(tile_field(tile, position, width[g]), width[g]);
          position    = position + width[g];
          scan++;
        end

      // Dequantize
      for (int p = 0; p < 16; p++)
        coef[SCAN_ROW[p]][SCAN_COL[p]] = (level[p] * SCALE[qp % 6]) <<< (qp / 6);

      inverse_transform(coef, sample);
      for (int row = 0; row < 4; row++)
        for (int col = 0; col < 4; col++)
          pixels[10*(16*row+4*j+col) +: 10] = sample[row][col][9:0];

      sub_qp[j]  = qp;
      sub_len[j] = length;
      qp         = next_qp(qp, length);
      pointer    = pointer + length;
    end
    return pixels;
  endfunction

  function automatic pixels_t decode_tile(input logic [255:0] tile, output bit format_err);
    int          sub_qp  [4];
    int unsigned sub_len [4];
    return decode_tile_detail(tile, format_err, sub_qp, sub_len);
  endfunction

  // ==========================================================================
  // Encoder
  // ==========================================================================

  // Level for one coefficient, rounded to nearest. The real coefficient is
  // 64 * T / (n_i * n_k) with T = F * P * F', so the division is done once.
  function automatic int quantize(input int transformed, input int row, input int col, input int qp);
    /*verilator no_inline_task*/
    longint numerator;
    longint denominator;
    longint magnitude;
    numerator   = 64 * longint'(transformed);
    denominator = longint'(BASIS_GAIN[row] * BASIS_GAIN[col] * quant_step(qp));
    magnitude   = (numerator < 0) ? -numerator : numerator;
    magnitude   = (2 * magnitude + denominator) / (2 * denominator);
    return int'((numerator < 0) ? -magnitude : magnitude);
  endfunction

  function automatic void forward_transform(input pixels_t pixels, input int sub_block, output int transformed [4][4]);
    /*verilator no_inline_task*/
    int partial [4][4];
    for (int i = 0; i < 4; i++)
      for (int col = 0; col < 4; col++) begin
        partial[i][col] = 0;
        for (int row = 0; row < 4; row++)
          partial[i][col] += FORWARD[i][row] * int'(get_sample(pixels, row, 4 * sub_block + col));
      end
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 4; k++) begin
        transformed[i][k] = 0;
        for (int col = 0; col < 4; col++)
          transformed[i][k] += partial[i][col] * FORWARD[k][col];
      end
  endfunction

  // One encoding pass at a fixed qp0. Scan positions at or above keep are
  // coded as 0. Returns 1 when the tile fits in 256 bits.
  function automatic bit encode_pass(input pixels_t pixels, input int qp0, input int keep,
                                     output logic [255:0] tile);
    /*verilator no_inline_task*/
    int          transformed [4][4];
    int          level [16];
    int unsigned width [4];
    int unsigned level_bits;
    int unsigned length;
    int unsigned pointer;
    int unsigned position;
    int          qp;
    int          scan;

    tile    = '0;
    qp      = qp0;
    pointer = 1;
    tile = with_field(tile, 0, 4, qp0);

    for (int j = 0; j < 4; j++) begin
      forward_transform(pixels, j, transformed);
      for (int p = 0; p < 16; p++)
        level[p] = (p < keep || p == 0) ? quantize(transformed[SCAN_ROW[p]][SCAN_COL[p]], SCAN_ROW[p], SCAN_COL[p], qp) : 0;

      // Group widths. Levels reach 9428 at qp 0, so 15 bits always hold them.
      scan = 1;
      level_bits = 0;
      for (int g = 0; g < 4; g++) begin
        width[g] = 0;
        for (int i = 0; i < ((g == 0) ? 3 : 4); i++)
          if (level[scan + i] != 0 && signed_width(level[scan + i]) > width[g])
            width[g] = signed_width(level[scan + i]);
        scan       = scan + ((g == 0) ? 3 : 4);
        level_bits = level_bits + width[g] * ((g == 0) ? 3 : 4);
      end

      length = HEADER_NIBBLES + (level_bits + 3) / 4;
      if (length > MAX_LEN || pointer + length > TILE_NIBBLES)
        return 0;

      // Header, DC and levels
      position = 4 * pointer;
      tile = with_field(tile, position, 6, length);
      for (int g = 0; g < 4; g++)
        tile = with_field(tile, position + 6 + 4 * g, 4, width[g]);
      tile = with_field(tile, position + 24, 16, level[0]);
      position = position + 40;
      scan     = 1;
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < ((g == 0) ? 3 : 4); i++) begin
          tile = with_field(tile, position, width[g], level[scan]);
          position = position + width[g];
          scan++;
        end

      qp      = next_qp(qp, length);
      pointer = pointer + length;
    end
    return 1;
  endfunction

  // Raises qp0 until the tile fits. A tile that does not fit at qp0 = 15
  // drops scan positions from the end until it does (kept < 16). DC alone
  // always fits, at 41 nibbles.
  function automatic logic [255:0] encode_tile_kept(input pixels_t pixels, input int unsigned qp0,
                                                    output int unsigned qp_used, output int unsigned kept);
    /*verilator no_inline_task*/
    logic [255:0] tile;
    for (int qp = (qp0 > MAX_QP) ? MAX_QP : int'(qp0); qp <= MAX_QP; qp++)
      if (encode_pass(pixels, qp, 16, tile)) begin
        qp_used = qp;
        kept    = 16;
        return tile;
      end
    qp_used = MAX_QP;
    for (int keep = 15; keep >= 2; keep--)
      if (encode_pass(pixels, MAX_QP, keep, tile)) begin
        kept = keep;
        return tile;
      end
    void'(encode_pass(pixels, MAX_QP, 1, tile));
    kept = 1;
    return tile;
  endfunction

  function automatic logic [255:0] encode_tile(input pixels_t pixels, input int unsigned qp0,
                                               output int unsigned qp_used);
    int unsigned kept;
    return encode_tile_kept(pixels, qp0, qp_used, kept);
  endfunction

  // Rewrites the LEN field of one sub-block of a coded tile. A value below 10
  // or one that runs past nibble 64 gives a tile with a format error.
  function automatic logic [255:0] set_sub_block_len(input logic [255:0] tile, input int unsigned sub_block,
                                                     input int unsigned length);
    logic [255:0] result;
    int unsigned  pointer;
    result  = tile;
    pointer = 1;
    for (int unsigned j = 0; j < sub_block; j++)
      pointer = pointer + tile_field(result, 4 * pointer, 6);
    result = with_field(result, 4 * pointer, 6, length);
    return result;
  endfunction

  // ==========================================================================
  // Addressing and geometry
  // ==========================================================================

  function automatic logic [39:0] tile_address(input cfg_t cfg, input int unsigned core, input int unsigned pic,
                                               input int unsigned plane, input int unsigned row,
                                               input int unsigned col);
    logic [63:0] index;
    logic [63:0] offset;
    logic [63:0] stride;
    logic [63:0] address;

    offset = (plane == 0) ? 64'd0 : (plane == 1) ? 64'(cfg.cb_offset) : 64'(cfg.cr_offset);
    stride = (plane == 0) ? 64'(cfg.luma_stride) : 64'(cfg.chroma_stride);

    index   = 64'(pic) * 64'(cfg.pitch) + offset + 64'(row) * stride + 64'(col);
    index   = index & ((64'd1 << 35) - 1);
    address = (64'(cfg.base[core[1:0]]) << 12) + (index << 5);
    return address[39:0];
  endfunction

  function automatic int unsigned tiles_per_row(input logic [10:0] x, input logic [2:0] w);
    int unsigned windows;
    windows = int'(w) + 1;
    return (int'(x) + 4 * windows - 1) / 4 - int'(x) / 4 + 1;
  endfunction

  function automatic pixels_t window_from_tiles(input pixels_t left, input pixels_t right, input int unsigned offset);
    pixels_t     window;
    int unsigned split;
    split = 16 - 4 * (offset % 4);
    for (int row = 0; row < 4; row++)
      for (int col = 0; col < 16; col++)
        if (col < split)
          window[10*(16*row+col) +: 10] = left[10*(16*row+col+16-split) +: 10];
        else
          window[10*(16*row+col) +: 10] = right[10*(16*row+col-split) +: 10];
    return window;
  endfunction

  // ==========================================================================
  // Watermark gate
  // ==========================================================================

  // Last luma row of the request, plus one, plus the delay. Needs 15 bits.
  function automatic int unsigned release_row(input logic [1:0] plane, input logic [10:0] y, input logic [3:0] h,
                                              input logic [7:0] delay);
    int unsigned last_row;
    last_row = (plane == 0) ? 4 * (int'(y) + int'(h)) + 3 : 8 * (int'(y) + int'(h)) + 7;
    return last_row + 1 + int'(delay);
  endfunction

  function automatic bit release_ok(input bit entry_valid, input bit entry_gen, input logic [12:0] entry_row,
                                    input bit req_gen, input logic [1:0] plane, input logic [10:0] y,
                                    input logic [3:0] h, input logic [7:0] delay);
    if (!entry_valid || entry_gen != req_gen)
      return 0;
    if (entry_row == 13'd8191)
      return 1;
    return int'(entry_row) >= release_row(plane, y, h, delay);
  endfunction

endpackage
