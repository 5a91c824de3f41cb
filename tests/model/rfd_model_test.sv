// ============================================================================
// rfd_model_test.sv  Self-check of the reference model
// ============================================================================

module rfd_model_test;

  import rfd_model_pkg::*;

  `include "decode_vectors.svh"

  int passed;
  int failed;

  int unsigned random_state;

  // Worst error and its bound per qp_used, tiles that kept every level
  int worst_error [16];
  int worst_bound [16];
  int tile_count  [16];
  int dropped_count;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic int unsigned next_random(input int unsigned range);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return (random_state >> 8) % range;
  endfunction

  // ==========================================================================
  // Round trip
  // ==========================================================================

  // Error bound of one sub-block. Each level is off by at most half a step,
  // and every 1-D inverse has absolute row sums of 3.5, so the quantizer adds
  // at most 12.25 * step / 128. The two shifts add at most 2.25 / 64 and the
  // final rounding 0.5. A coefficient that was dropped adds |T| / (n_i n_k).
  function automatic int error_bound(input pixels_t source, input int qp, input int unsigned kept,
                                     input int sub_block);
    real bound;
    int  transformed [4][4];
    int  row;
    int  col;
    bound = 12.25 * real'(quant_step(qp)) / 128.0 + 2.25 / 64.0 + 0.5;
    if (kept < 16) begin
      forward_transform(source, sub_block, transformed);
      for (int p = int'(kept); p < 16; p++) begin
        row   = SCAN_ROW[p];
        col   = SCAN_COL[p];
        bound = bound + real'((transformed[row][col] < 0) ? -transformed[row][col] : transformed[row][col])
                        / real'(BASIS_GAIN[row] * BASIS_GAIN[col]);
      end
    end
    return int'($floor(bound));
  endfunction

  function automatic void round_trip(input pixels_t source, input int unsigned qp0, input string name);
    logic [255:0] tile;
    pixels_t      decoded;
    int unsigned  qp_used;
    int unsigned  kept;
    bit           format_err;
    int           sub_qp  [4];
    int unsigned  sub_len [4];
    int unsigned  used_nibbles;
    int           error;
    int           bound;
    bit           in_bound;
    bit           padding_clear;
    bit           lengths_legal;

    tile    = encode_tile_kept(source, qp0, qp_used, kept);
    decoded = decode_tile_detail(tile, format_err, sub_qp, sub_len);

    check(!format_err, {name, ": no format error"});
    check(int'(tile[3:0]) == qp_used && qp_used >= ((qp0 > 15) ? 15 : qp0), {name, ": qp_used in nibble 0"});

    used_nibbles  = 1;
    lengths_legal = 1;
    for (int j = 0; j < 4; j++) begin
      used_nibbles = used_nibbles + sub_len[j];
      if (sub_len[j] < 10)
        lengths_legal = 0;
    end
    check(lengths_legal && used_nibbles <= 64, {name, ": lengths"});

    padding_clear = 1;
    for (int b = 4 * int'(used_nibbles); b < 256; b++)
      if (tile[b])
        padding_clear = 0;
    check(padding_clear, {name, ": unused bits are 0"});

    in_bound = 1;
    for (int j = 0; j < 4; j++) begin
      bound = error_bound(source, sub_qp[j], kept, j);
      for (int row = 0; row < 4; row++)
        for (int col = 4 * j; col < 4 * j + 4; col++) begin
          error = int'(get_sample(decoded, row, col)) - int'(get_sample(source, row, col));
          error = (error < 0) ? -error : error;
          if (error > bound) begin
            in_bound = 0;
            $display("  %s: sample (%0d, %0d) error %0d, bound %0d at qp %0d, kept %0d",
                     name, row, col, error, bound, sub_qp[j], kept);
          end
          if (kept == 16 && error > worst_error[qp_used])
            worst_error[qp_used] = error;
          if (kept == 16 && bound > worst_bound[qp_used])
            worst_bound[qp_used] = bound;
        end
    end
    check(in_bound, {name, ": reconstruction error within bound"});

    if (kept == 16)
      tile_count[qp_used]++;
    else
      dropped_count++;
  endfunction

  function automatic pixels_t ramp_pixels(input int start, input int step_x, input int step_y);
    pixels_t pixels;
    int      value;
    for (int row = 0; row < 4; row++)
      for (int col = 0; col < 16; col++) begin
        value = start + step_x * col + step_y * row;
        value = (value < 0) ? 0 : (value > 1023) ? 1023 : value;
        pixels[10*(16*row+col) +: 10] = 10'(value);
      end
    return pixels;
  endfunction

  function automatic pixels_t noise_pixels();
    pixels_t pixels;
    for (int i = 0; i < 64; i++)
      pixels[10*i +: 10] = 10'(next_random(1024));
    return pixels;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_decode_vectors();
    pixels_t decoded;
    bit      format_err;
    bit      match;
    for (int i = 0; i < DECODE_CASES; i++) begin
      decoded = decode_tile(DECODE_TILE[i], format_err);
      match   = 1;
      for (int row = 0; row < 4; row++)
        for (int col = 0; col < 16; col++)
          if (int'(get_sample(decoded, row, col)) != DECODE_SAMPLE[i][row][col]) begin
            match = 0;
            $display("  %s: sample (%0d, %0d) is %0d, expected %0d", DECODE_NAME[i], row, col,
                     get_sample(decoded, row, col), DECODE_SAMPLE[i][row][col]);
          end
      check(match, {"decode vector ", DECODE_NAME[i], ": samples"});
      check(format_err == DECODE_ERR[i], {"decode vector ", DECODE_NAME[i], ": format error"});
    end
  endtask

  task automatic test_flat();
    int          levels [3] = '{0, 512, 1023};
    logic [255:0] tile;
    pixels_t      decoded;
    int unsigned  qp_used;
    bit           format_err;
    bit           close;
    int           error;
    for (int i = 0; i < 3; i++)
      for (int qp0 = 0; qp0 < 16; qp0++) begin
        tile    = encode_tile(flat_pixels(levels[i]), qp0, qp_used);
        decoded = decode_tile(tile, format_err);
        close   = 1;
        for (int p = 0; p < 64; p++) begin
          error = int'(decoded[10*p +: 10]) - levels[i];
          if (error > 1 || error < -1)
            close = 0;
        end
        check(close && !format_err && qp_used == qp0,
              $sformatf("flat %0d at qp0 %0d: within 1, no raise", levels[i], qp0));
        round_trip(flat_pixels(levels[i]), qp0, $sformatf("flat %0d qp0 %0d", levels[i], qp0));
      end

    // 1023 at qp0 0 needs DC 6547, beyond 12 bits
    tile = encode_tile(flat_pixels(1023), 0, qp_used);
    check(tile[43:28] == 16'd6547, "flat 1023 at qp0 0: DC field 6547");
  endtask

  task automatic test_smooth();
    for (int seed = 0; seed < 300; seed++)
      round_trip(smooth_pixels(seed), next_random(16), $sformatf("smooth seed %0d", seed));
  endtask

  task automatic test_gradients();
    for (int step = 1; step <= 64; step = step * 2) begin
      round_trip(ramp_pixels(0, step, 0), next_random(16), $sformatf("ramp x +%0d", step));
      round_trip(ramp_pixels(1023, -step, 0), next_random(16), $sformatf("ramp x -%0d", step));
      round_trip(ramp_pixels(0, 0, 4 * step), next_random(16), $sformatf("ramp y +%0d", 4 * step));
      round_trip(ramp_pixels(300, step, step), next_random(16), $sformatf("ramp xy %0d", step));
    end
  endtask

  task automatic test_noise();
    for (int i = 0; i < 100; i++)
      round_trip(noise_pixels(), next_random(16), $sformatf("noise %0d", i));
  endtask

  task automatic test_malformed();
    logic [255:0] tile;
    int unsigned  qp_used;
    bit           format_err;
    tile = encode_tile(smooth_pixels(7), 4, qp_used);
    void'(decode_tile(set_sub_block_len(tile, 2, 9), format_err));
    check(format_err, "LEN 9 in sub-block 2 is a format error");
    void'(decode_tile(set_sub_block_len(tile, 0, 63), format_err));
    check(format_err, "LEN 63 in sub-block 0 overruns");
    void'(decode_tile(set_sub_block_len(tile, 3, 10), format_err));
    check(!format_err, "LEN 10 in sub-block 3 is legal");
  endtask

  task automatic test_release();
    bit all_held;
    bit all_released;

    // Design review DR-2: watermark below the delay, luma tile row 0, last row 3
    for (int delay = 0; delay < 256; delay += 17) begin
      all_held = 1;
      for (int row = 0; row <= delay; row++)
        if (release_ok(1, 0, 13'(row), 0, 2'd0, 11'd0, 4'd0, 8'(delay)))
          all_held = 0;
      check(all_held, $sformatf("DR-2: delay %0d, watermark 0 to delay held", delay));
      check(!release_ok(1, 0, 13'(delay + 3), 0, 2'd0, 11'd0, 4'd0, 8'(delay)),
            $sformatf("DR-2: delay %0d, watermark last row + delay held", delay));
      check(release_ok(1, 0, 13'(delay + 4), 0, 2'd0, 11'd0, 4'd0, 8'(delay)),
            $sformatf("DR-2: delay %0d, watermark last row + 1 + delay released", delay));
    end

    // Chroma tile row r ends on luma row 8r + 7
    check(!release_ok(1, 1, 13'd70, 1, 2'd1, 11'd5, 4'd2, 8'd8), "chroma: rows 0 to 63 need 72");
    check(release_ok(1, 1, 13'd72, 1, 2'd2, 11'd5, 4'd2, 8'd8), "chroma: 72 releases");
    check(!release_ok(1, 1, 13'd71, 1, 2'd3, 11'd5, 4'd2, 8'd8), "plane 3 is chroma");

    // Design review DR-3: band end, rows 4316 to 4319 with delay 8
    check(!release_ok(1, 0, 13'd4320, 0, 2'd0, 11'd1079, 4'd0, 8'd8), "DR-3: 4320 holds the last band rows");
    check(release_ok(1, 0, 13'd8191, 0, 2'd0, 11'd1079, 4'd0, 8'd8), "DR-3: 8191 releases them");
    check(!release_ok(1, 0, 13'd8190, 0, 2'd0, 11'd2047, 4'd15, 8'd255), "DR-3: 8190 below a 15-bit limit");
    check(release_ok(1, 0, 13'd8191, 0, 2'd0, 11'd2047, 4'd15, 8'd255), "DR-3: 8191 above a 15-bit limit");
    check(release_row(2'd2, 11'd2047, 4'd15, 8'd255) == 16759, "largest limit is 16759, 15 bits");
    check(!release_ok(1, 0, 13'd8190, 0, 2'd1, 11'd2047, 4'd15, 8'd255), "chroma limit 16759 not wrapped");

    // Design review DR-4: generation and valid bit
    check(!release_ok(1, 1, 13'd8191, 0, 2'd0, 11'd0, 4'd0, 8'd0), "DR-4: stale generation holds");
    check(!release_ok(1, 0, 13'd8191, 1, 2'd0, 11'd0, 4'd0, 8'd0), "DR-4: stale generation holds, other value");
    check(!release_ok(0, 1, 13'd8191, 1, 2'd0, 11'd0, 4'd0, 8'd0), "invalid entry holds");
    all_released = release_ok(1, 1, 13'd8191, 1, 2'd0, 11'd0, 4'd0, 8'd0)
                 & release_ok(1, 0, 13'd4, 0, 2'd0, 11'd0, 4'd0, 8'd0);
    check(all_released, "DR-4: matching generation releases");
  endtask

  task automatic test_address();
    cfg_t cfg;
    cfg               = '0;
    cfg.base[2]       = 28'h0123456;
    cfg.base[3]       = 28'hfffffff;
    cfg.pitch         = 24'h010000;
    cfg.cb_offset     = 24'h200000;
    cfg.cr_offset     = 24'h300000;
    cfg.luma_stride   = 12'h0f0;
    cfg.chroma_stride = 12'h078;

    // 0x0123456 * 4096 + 32 * (5 * 0x10000 + 0x200000 + 10 * 0x78 + 7)
    check(tile_address(cfg, 2, 5, 1, 10, 7) == 40'h127e5f6e0, "address: core 2, slot 5, Cb, row 10, column 7");
    check(tile_address(cfg, 2, 5, 3, 10, 7) == tile_address(cfg, 2, 5, 2, 10, 7), "address: plane 3 is Cr");
    check(tile_address(cfg, 2, 0, 0, 1, 0) == 40'h123456000 + 40'd32 * 40'h0f0, "address: luma stride");
    check(tile_address(cfg, 3, 0, 0, 0, 127) == 40'hffffffffe0, "address: top of the space");
    check(tile_address(cfg, 3, 0, 0, 0, 128) == 40'h0, "address: wraps modulo 2^40");
  endtask

  task automatic test_geometry();
    pixels_t left;
    pixels_t right;
    pixels_t window;
    bit      match;

    check(tiles_per_row(11'd8, 3'd0) == 1, "tiles: aligned, one window");
    check(tiles_per_row(11'd8, 3'd7) == 8, "tiles: aligned, eight windows");
    check(tiles_per_row(11'd9, 3'd0) == 2, "tiles: offset 1, one window");
    check(tiles_per_row(11'd11, 3'd7) == 9, "tiles: offset 3, eight windows");
    check(tiles_per_row(11'd2047, 3'd7) == 9, "tiles: right edge of x");

    for (int i = 0; i < 64; i++) begin
      left[10*i +: 10]  = 10'(i);
      right[10*i +: 10] = 10'(100 + i);
    end
    check(window_from_tiles(left, right, 0) == left, "window: offset 0 is the left tile");
    for (int offset = 1; offset < 4; offset++) begin
      window = window_from_tiles(left, right, offset);
      match  = 1;
      for (int row = 0; row < 4; row++)
        for (int col = 0; col < 16; col++)
          if (col < 16 - 4 * offset) begin
            if (get_sample(window, row, col) != get_sample(left, row, col + 4 * offset))
              match = 0;
          end else begin
            if (get_sample(window, row, col) != get_sample(right, row, col - 16 + 4 * offset))
              match = 0;
          end
      check(match, $sformatf("window: offset %0d", offset));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    passed       = 0;
    failed       = 0;
    random_state = 32'd20261220;
    for (int qp = 0; qp < 16; qp++) begin
      worst_error[qp] = 0;
      worst_bound[qp] = 0;
      tile_count[qp]  = 0;
    end
    dropped_count = 0;

    test_decode_vectors();
    test_flat();
    test_smooth();
    test_gradients();
    test_noise();
    test_malformed();
    test_release();
    test_address();
    test_geometry();

    $display("qp_used  tiles  worst error  bound");
    for (int qp = 0; qp < 16; qp++)
      if (tile_count[qp] != 0)
        $display("%7d  %5d  %11d  %5d", qp, tile_count[qp], worst_error[qp], worst_bound[qp]);
    $display("%0d tiles fitted only by dropping levels at qp 15", dropped_count);

    if (failed != 0)
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
