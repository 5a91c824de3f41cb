// ============================================================================
// rfd_tb_support.sv  Testbench random source, tile stimulus, error count
// ============================================================================

package rfd_tb_support;

  import rfd_model_pkg::*;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int unsigned error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("[%0t] FAIL %s", $time, message);
    $error("%s", message);
  endfunction

  function automatic int unsigned seed_from_plusargs(input int unsigned stream);
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed * 32'd1000003 + stream * 32'd7919;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator, so stimulus does not depend on how a simulator seeds $urandom
  class rfd_tb_random;
    local logic [63:0] state;

    function new(input int unsigned seed);
      state = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'hD1B54A32D192ED03;
      if (state == 0)
        state = 64'd1;
    endfunction

    function int unsigned next();
      logic [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(input int unsigned low, input int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] bits256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Coded tiles
  // ==========================================================================

  function automatic logic [255:0] put_bits(input logic [255:0] tile, input int unsigned position,
                                            input int unsigned width, input int unsigned value);
    logic [255:0] result;
    result = tile;
    for (int unsigned i = 0; i < width; i++)
      if (position + i < 256)
        result[position+i] = value[i];
    return result;
  endfunction

  // Legal tiles written field by field: every group width, level and DC
  // value, lengths around the quantizer steps at 14 and 16 nibbles, padded
  // sub-blocks, and reserved or trailing bits that the decoder must ignore
  function automatic logic [255:0] coded_tile(input rfd_tb_random random);
    logic [255:0] tile;
    int unsigned  pointer;
    int unsigned  room;
    int unsigned  width [4];
    int unsigned  widest;
    int unsigned  bits;
    int unsigned  length;
    int unsigned  position;
    int unsigned  style;

    tile    = random.chance(20) ? random.bits256() : '0;
    tile    = put_bits(tile, 0, 4, random.below(16));
    pointer = 1;
    for (int unsigned j = 0; j < 4; j++) begin
      room  = 64 - pointer - 10 * (3 - j);
      style = random.below(4);
      widest = (style == 0) ? 2 : (style == 1) ? 5 : (style == 2) ? 9 : 15;
      for (int g = 0; g < 4; g++)
        width[g] = random.chance(25) ? 0 : random.below(widest + 1);
      bits = 3 * width[0] + 4 * (width[1] + width[2] + width[3]);
      while (10 + (bits + 3) / 4 > room) begin
        for (int g = 0; g < 4; g++)
          if (width[g] > 0)
            width[g]--;
        bits = 3 * width[0] + 4 * (width[1] + width[2] + width[3]);
      end
      length = 10 + (bits + 3) / 4;
      if (random.chance(30))
        length = length + random.below(4);
      if (length > room)
        length = room;

      // Header, DC and levels, with zeros up to the next sub-block
      position = 4 * pointer;
      for (int unsigned i = 0; i < 4 * length; i++)
        if (position + i < 256)
          tile[position+i] = 1'b0;
      tile = put_bits(tile, position, 6, length);
      for (int g = 0; g < 4; g++)
        tile = put_bits(tile, position + 6 + 4 * g, 4, width[g]);
      tile = put_bits(tile, position + 22, 2, random.below(4));
      tile = put_bits(tile, position + 24, 16, random.chance(10) ? random.below(65536) : random.below(3000));
      position = position + 40;
      for (int g = 0; g < 4; g++)
        for (int i = 0; i < ((g == 0) ? 3 : 4); i++) begin
          tile     = put_bits(tile, position, width[g], random.next());
          position = position + width[g];
        end
      pointer = pointer + length;
    end
    return tile;
  endfunction

  // Flat tiles at one sample value, each sub-block a DC level alone. A
  // 10-nibble sub-block lowers the quantizer by one, so each DC level is
  // chosen for its own sub-block's step. Every step is below 64, so the
  // source value is always reached exactly.
  function automatic logic [255:0] flat_tile(input int unsigned sample, input int unsigned qp0);
    logic [255:0] tile;
    int unsigned  scale [6] = '{10, 11, 13, 14, 16, 18};
    int unsigned  qp;
    int unsigned  step;
    int           level;

    tile = put_bits('0, 0, 4, qp0);
    qp   = qp0;
    for (int unsigned j = 0; j < 4; j++) begin
      step  = scale[qp % 6] << (qp / 6);
      level = (64 * sample + step / 2) / step;
      while (level > 0 && (level * step + 32) / 64 > sample)
        level--;
      while ((level * step + 32) / 64 < sample)
        level++;
      tile = put_bits(tile, 4 + 40 * j, 6, 10);
      tile = put_bits(tile, 4 + 40 * j + 24, 16, level);
      qp   = (qp == 0) ? 0 : qp - 1;
    end
    return tile;
  endfunction

  // ==========================================================================
  // Malformed tiles
  // ==========================================================================

  function automatic int unsigned nibble_field(input logic [255:0] tile, input int unsigned nibble,
                                               input int unsigned width);
    int unsigned value;
    value = 0;
    for (int unsigned i = 0; i < width; i++)
      if (4 * nibble + i < 256 && tile[4*nibble+i])
        value = value | (32'd1 << i);
    return value;
  endfunction

  function automatic logic [255:0] put_length(input logic [255:0] tile, input int unsigned sub_block,
                                              input int unsigned length);
    logic [255:0] result;
    int unsigned  pointer;
    result  = tile;
    pointer = 1;
    for (int unsigned j = 0; j < sub_block; j++)
      pointer = pointer + nibble_field(result, pointer, 6);
    for (int unsigned i = 0; i < 6; i++)
      if (4 * pointer + i < 256)
        result[4*pointer+i] = length[i];
    return result;
  endfunction

  function automatic int unsigned sub_block_start(input logic [255:0] tile, input int unsigned sub_block);
    int unsigned pointer;
    pointer = 1;
    for (int unsigned j = 0; j < sub_block; j++)
      pointer = pointer + nibble_field(tile, pointer, 6);
    return pointer;
  endfunction

  // Kinds: short LEN, LEN that runs past nibble 64, wide groups, raw noise
  function automatic logic [255:0] malformed_tile(input rfd_tb_random random);
    logic [255:0] tile;
    int unsigned  sub_block;
    int unsigned  start;
    int unsigned  position;

    tile      = coded_tile(random);
    sub_block = random.below(4);
    case (random.below(4))
      0: tile = put_length(tile, sub_block, random.below(10));
      1: begin
        if (sub_block == 0)
          sub_block = 3;
        start = sub_block_start(tile, sub_block);
        if (start < 64)
          tile = put_length(tile, sub_block, random.range(65 - start, 63));
        else
          tile = put_length(tile, sub_block, random.range(10, 63));
      end
      2: begin
        start = sub_block_start(tile, sub_block);
        for (int unsigned i = 6; i < 22; i++) begin
          position = 4 * start + i;
          if (position < 256)
            tile[position] = 1'b1;
        end
      end
      default: tile = random.bits256();
    endcase
    return tile;
  endfunction

  // ==========================================================================
  // Model calls
  // ==========================================================================

  // The model's codec is reached through these methods alone, so that the
  // simulator builds one copy of it
  class rfd_tb_codec;
    static function pixels_t decode(input logic [255:0] tile, output bit format_error);
      return decode_tile(tile, format_error);
    endfunction

    static function pixels_t window(input pixels_t left, input pixels_t right, input int unsigned offset);
      return window_from_tiles(left, right, offset);
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  class rfd_tb_tile;
    logic [39:0] address;
    logic [5:0]  id;
    bit          returned     = 0;
    bit          read_error   = 0;
    bit          format_error = 0;
    pixels_t     pixels;
  endclass

  class rfd_tb_request;
    int unsigned number;
    logic [3:0]  pic;
    logic        gen;
    logic [1:0]  core;
    logic [1:0]  plane;
    logic [10:0] x;
    logic [10:0] y;
    logic [2:0]  w;
    logic [3:0]  h;
    logic [7:0]  tag;

    longint      accepted;
    bit          ready_low_before;

    // Candidate configurations, by commit number, until the first address
    // shows which one the block took
    int          first_config;
    int          last_config;
    int          chosen        = -1;
    longint      satisfied [];

    longint      first_address = -1;
    longint      head_since    = -1;
    int unsigned row_tiles;
    int unsigned tile_count;
    int unsigned issued        = 0;
    int unsigned windows_done  = 0;
    rfd_tb_tile  tiles [];

    function int unsigned window_count();
      return (int'(w) + 1) * (int'(h) + 1);
    endfunction
  endclass

endpackage
