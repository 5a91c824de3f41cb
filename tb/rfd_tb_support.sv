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

  // Sub-blocks that break a format rule, walked as the decoder walks them
  function automatic int unsigned format_faults(input logic [255:0] tile);
    int unsigned pointer;
    int unsigned length;
    int unsigned faults;
    pointer = 1;
    faults  = 0;
    for (int unsigned j = 0; j < 4; j++) begin
      length = nibble_field(tile, pointer, 6);
      if (length < 10 || pointer + length > 64)
        faults++;
      pointer = pointer + length;
    end
    return faults;
  endfunction

  // Header, DC and levels of one sub-block, with zeros up to its end. Levels
  // of a short sub-block run on into the next one, which is written later.
  function automatic logic [255:0] put_sub_block(input logic [255:0] tile, input rfd_tb_random random,
                                                 input int unsigned pointer, input int unsigned length);
    logic [255:0] result;
    int unsigned  width [4];
    int unsigned  bits;
    int unsigned  position;

    result = tile;
    for (int g = 0; g < 4; g++)
      width[g] = random.below(16);
    bits = 3 * width[0] + 4 * (width[1] + width[2] + width[3]);
    while (length >= 10 && 10 + (bits + 3) / 4 > length) begin
      for (int g = 0; g < 4; g++)
        if (width[g] > 0)
          width[g]--;
      bits = 3 * width[0] + 4 * (width[1] + width[2] + width[3]);
    end

    position = 4 * pointer;
    for (int unsigned i = 0; i < 4 * ((length < 10) ? 10 : length); i++)
      if (position + i < 256)
        result[position+i] = 1'b0;
    result = put_bits(result, position, 6, length);
    for (int g = 0; g < 4; g++)
      result = put_bits(result, position + 6 + 4 * g, 4, width[g]);
    result = put_bits(result, position + 24, 16, random.below(65536));
    position = position + 40;
    for (int g = 0; g < 4; g++)
      for (int i = 0; i < ((g == 0) ? 3 : 4); i++) begin
        result   = put_bits(result, position, width[g], random.next());
        position = position + width[g];
      end
    return result;
  endfunction

  // Adds the spare nibbles to sub-blocks first up to last - 1, which hold
  // 10 nibbles each to start with
  function automatic void spread(input rfd_tb_random random, inout int unsigned lengths [4],
                                 input int unsigned first, input int unsigned last, input int unsigned spare);
    int unsigned part;
    for (int unsigned j = first; j < last; j++) begin
      part       = (j == last - 1) ? spare : random.below(spare + 1);
      lengths[j] = lengths[j] + part;
      spare      = spare - part;
    end
  endfunction

  // Exactly one format error, a LEN below 10 in the sub-block that starts at
  // the given nibble. The other sub-blocks are legal and the last one ends by
  // nibble 64, so a sub-block with such a LEN can start at nibble 1 or at 11
  // to 63 alone. A short sub-block that is not the last one is kept at 6
  // nibbles or more, so that the next header leaves its LEN intact.
  function automatic logic [255:0] short_length_tile(input rfd_tb_random random, input int unsigned start);
    logic [255:0] tile;
    int unsigned  lengths [4];
    int unsigned  choices [$];
    int unsigned  short_block;
    int unsigned  short_most;
    int unsigned  room;
    int unsigned  pointer;

    if (start >= 11 && start <= 38)
      choices.push_back(1);
    if (start >= 21 && start <= 48)
      choices.push_back(2);
    if (start >= 31 && start <= 63)
      choices.push_back(3);
    if (start == 1)
      short_block = 0;
    else if (choices.size() > 0)
      short_block = choices[random.below(choices.size())];
    else begin
      fail($sformatf("no tile has a lone short LEN at nibble %0d", start));
      return '0;
    end

    for (int j = 0; j < 4; j++)
      lengths[j] = 10;
    spread(random, lengths, 0, short_block, start - 1 - 10 * short_block);
    if (short_block < 3) begin
      short_most = 64 - start - 10 * (3 - short_block);
      lengths[short_block] = random.range(6, (short_most < 9) ? short_most : 9);
    end else begin
      short_most = 64 - start;
      lengths[short_block] = random.below(((short_most < 9) ? short_most : 9) + 1);
    end
    room = 64 - start - lengths[short_block] - 10 * (3 - short_block);
    spread(random, lengths, short_block + 1, 4, random.below(room + 1));

    tile    = random.chance(20) ? random.bits256() : '0;
    tile    = put_bits(tile, 0, 4, random.below(16));
    pointer = 1;
    for (int unsigned j = 0; j < 4; j++) begin
      tile    = put_sub_block(tile, random, pointer, lengths[j]);
      pointer = pointer + lengths[j];
    end
    if (pointer < 64 && !random.chance(20))
      for (int unsigned i = 4 * pointer; i < 256; i++)
        tile[i] = 1'b0;

    // The tile must hold the one fault that it was made for
    if (format_faults(tile) != 1 || sub_block_start(tile, short_block) != start
        || nibble_field(tile, start, 6) >= 10)
      fail($sformatf("tile for a lone short LEN at nibble %0d has %0d faults", start, format_faults(tile)));
    return tile;
  endfunction

  function automatic int unsigned short_length_start(input rfd_tb_random random);
    int unsigned pick;
    pick = random.below(54);
    return (pick == 0) ? 1 : 10 + pick;
  endfunction

  // Kinds: short LEN, LEN that runs past nibble 64, wide groups, raw noise,
  // and a lone short LEN
  function automatic logic [255:0] malformed_tile(input rfd_tb_random random);
    logic [255:0] tile;
    int unsigned  sub_block;
    int unsigned  start;
    int unsigned  position;

    tile      = coded_tile(random);
    sub_block = random.below(4);
    case (random.below(5))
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
      3: tile = random.bits256();
      default: tile = short_length_tile(random, short_length_start(random));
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
