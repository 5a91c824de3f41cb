// ============================================================================
// decode_vectors.svh  Hand-computed tile decode vectors
// ============================================================================

// The tiles were laid out bit by bit from the Interface Specification,
// sections 4.1 and 4.2, and the samples were worked out by hand from
// sections 4.3 to 4.6. Tiles are written most significant nibble first, so
// qp0 is the last hex digit. Samples are decimal, one line per tile row.
//
// dc_only
//   qp0 = 6. Four sub-blocks with LEN 10, all widths 0, DC 100, 100, -5 and
//   32767. LEN 10 lowers qp by one each time, so the qps are 6, 5, 4, 3 and
//   the steps 20, 18, 16, 14. A DC-only block gives h = DC x step everywhere:
//   (2000 + 32) >> 6 = 31, (1800 + 32) >> 6 = 28, (-80 + 32) >>> 6 = -1,
//   clipped to 0, and 32767 x 14 = 458738 gives 7168, clipped to 1023.
//
// widths_15
//   qp0 = 0. Sub-blocks 0 to 2 have LEN 10 and DC 640, so qp stays at 0 and
//   (6400 + 32) >> 6 = 100. Sub-block 3 starts at nibble 31 with LEN 33 (ends
//   exactly at nibble 64), all widths 15 and DC 1600. Its levels start at bit
//   164: position 1 is 0x7ffe (-2), positions 2 to 5 are 0, position 6 is 5.
//   Position 7 has only bits 254 and 255 in the tile, both 1, and reads 3
//   because bits from 256 on read as 0. Positions 8 to 15 are 0.
//   Coefficients: c[0][0] = 16000, c[0][1] = -20, c[0][3] = 50, c[1][2] = 30.
//   Rows: row 0 gives 16005, 15940, 16060, 15995 and row 1 gives 30, -30,
//   -30, 30. Columns then give f = (d0 + d1, d0 + (d1 >>> 1),
//   d0 - (d1 >>> 1), d0 - d1), for example column 1 is 15910, 15925, 15955,
//   15970, which round to 249, 249, 249, 250.
//
// len_zero
//   qp0 = 9. The header at nibble 1 has LEN 0 and DC 100. The pointer never
//   moves, so every sub-block parses the same header, with qps 9, 8, 7, 6
//   (steps 28, 26, 22, 20): 44, 41, 34, 31. LEN < 10 is a format error.
//
// overrun
//   qp0 = 0. Sub-block 0 has LEN 55 and DC 640, giving 100. LEN > 16 raises
//   qp to 1 (step 11). Sub-block 1 starts at nibble 56 with LEN 20 and W0 4,
//   and its DC has only its low byte (0xff) in the tile, so it reads 255 and
//   gives (2805 + 32) >> 6 = 44. 56 + 20 > 64 is a format error. Sub-blocks
//   2 and 3 start at nibble 76, read all zeros and give 0.

localparam int DECODE_CASES = 4;

localparam string DECODE_NAME [DECODE_CASES] = '{"dc_only", "widths_15", "len_zero", "overrun"};

localparam logic [255:0] DECODE_TILE [DECODE_CASES] = '{
  256'h00000000000000000000000_7fff00000a_fffb00000a_006400000a_006400000a_6,
  256'hc0028000000000000007ffe_06403fffe1_028000000a_028000000a_028000000a_0,
  256'h00000000000000000000000000000000000000000000000000000_0064000000_9,
  256'hff000114_000000000000000000000000000000000000000000000_0280000037_0
};

localparam bit DECODE_ERR [DECODE_CASES] = '{1'b0, 1'b0, 1'b1, 1'b1};

localparam int DECODE_SAMPLE [DECODE_CASES][4][16] = '{
  '{'{ 31,  31,  31,  31,  28,  28,  28,  28,   0,   0,   0,   0, 1023, 1023, 1023, 1023},
    '{ 31,  31,  31,  31,  28,  28,  28,  28,   0,   0,   0,   0, 1023, 1023, 1023, 1023},
    '{ 31,  31,  31,  31,  28,  28,  28,  28,   0,   0,   0,   0, 1023, 1023, 1023, 1023},
    '{ 31,  31,  31,  31,  28,  28,  28,  28,   0,   0,   0,   0, 1023, 1023, 1023, 1023}},
  '{'{100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100,  251,  249,  250,  250},
    '{100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100,  250,  249,  251,  250},
    '{100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100,  250,  249,  251,  250},
    '{100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100,  250,  250,  251,  249}},
  '{'{ 44,  44,  44,  44,  41,  41,  41,  41,  34,  34,  34,  34,   31,   31,   31,   31},
    '{ 44,  44,  44,  44,  41,  41,  41,  41,  34,  34,  34,  34,   31,   31,   31,   31},
    '{ 44,  44,  44,  44,  41,  41,  41,  41,  34,  34,  34,  34,   31,   31,   31,   31},
    '{ 44,  44,  44,  44,  41,  41,  41,  41,  34,  34,  34,  34,   31,   31,   31,   31}},
  '{'{100, 100, 100, 100,  44,  44,  44,  44,   0,   0,   0,   0,    0,    0,    0,    0},
    '{100, 100, 100, 100,  44,  44,  44,  44,   0,   0,   0,   0,    0,    0,    0,    0},
    '{100, 100, 100, 100,  44,  44,  44,  44,   0,   0,   0,   0,    0,    0,    0,    0},
    '{100, 100, 100, 100,  44,  44,  44,  44,   0,   0,   0,   0,    0,    0,    0,    0}}
};
