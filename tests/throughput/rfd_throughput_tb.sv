// ============================================================================
// rfd_throughput_tb.sv  Read throughput under bi-predicted unaligned requests
// ============================================================================

module rfd_throughput_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rfd_model_pkg::*;
  import rfd_tb_support::*;

  // A request's first address may not come before the broadcasts allowed it
  // 4 cycles earlier, as in the main testbench.
  localparam int unsigned RELEASE_PATH   = 4;
  localparam int unsigned PROGRESS_LIMIT = 20000;
  localparam int unsigned QUEUE_TARGET   = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 0.678;
  logic core_clk  = 0;
  logic ring_clk  = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n = 0;
  logic         ring_rst_n;
  logic         ring_in_vld;
  logic [7:0]   ring_in;
  logic         ring_out_vld;
  logic [7:0]   ring_out;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic         req_valid;
  logic         req_ready;
  logic [3:0]   req_pic;
  logic         req_gen;
  logic [1:0]   req_core;
  logic [1:0]   req_plane;
  logic [10:0]  req_x;
  logic [10:0]  req_y;
  logic [2:0]   req_w;
  logic [3:0]   req_h;
  logic [7:0]   req_tag;

  logic         win_valid;
  logic         win_ready;
  logic [639:0] win_data;
  logic [7:0]   win_tag;
  logic         win_last;
  logic         win_err;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [5:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic [3:0]   wm_valid;
  logic [3:0]   wm_gen;
  logic [15:0]  wm_pic;
  logic [51:0]  wm_row;

  recifo_rfd dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in_vld  (ring_in_vld),
    .ring_in      (ring_in),
    .ring_out_vld (ring_out_vld),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_pic      (req_pic),
    .req_gen      (req_gen),
    .req_core     (req_core),
    .req_plane    (req_plane),
    .req_x        (req_x),
    .req_y        (req_y),
    .req_w        (req_w),
    .req_h        (req_h),
    .req_tag      (req_tag),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_data     (win_data),
    .win_tag      (win_tag),
    .win_last     (win_last),
    .win_err      (win_err),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .wm_valid     (wm_valid),
    .wm_gen       (wm_gen),
    .wm_pic       (wm_pic),
    .wm_row       (wm_row)
  );

  // ==========================================================================
  // Testbench components
  // ==========================================================================

  rfd_tb_mc mc (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_pic    (req_pic),
    .req_gen    (req_gen),
    .req_core   (req_core),
    .req_plane  (req_plane),
    .req_x      (req_x),
    .req_y      (req_y),
    .req_w      (req_w),
    .req_h      (req_h),
    .req_tag    (req_tag),
    .win_ready  (win_ready)
  );

  rfd_tb_axi_memory memory (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  rfd_tb_watermark_driver wm (
    .core_clk (core_clk),
    .wm_valid (wm_valid),
    .wm_gen   (wm_gen),
    .wm_pic   (wm_pic),
    .wm_row   (wm_row)
  );

  rfd_tb_ring_driver ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in_vld  (ring_in_vld),
    .ring_in      (ring_in),
    .ring_out_vld (ring_out_vld),
    .ring_out     (ring_out)
  );

  rfd_tb_port_checker ports (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_ready   (req_ready),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_data    (win_data),
    .win_tag     (win_tag),
    .win_last    (win_last),
    .win_err     (win_err),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid)
  );

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        gen;
    logic [12:0] row;
  } wm_entry_t;

  longint        cycle      = 0;
  int unsigned   high_count = 0;
  bit            reset_seen = 0;

  wm_entry_t     table_seen [4][16];

  // The run commits one configuration, so every request must use it
  cfg_t          configs [$];

  rfd_tb_request reading [$];
  rfd_tb_request windows [$];
  rfd_tb_tile    by_id [int];

  longint        last_progress  = 0;
  int unsigned   accepted_count = 0;
  int unsigned   window_count   = 0;
  int unsigned   beat_count     = 0;
  int unsigned   error_windows  = 0;
  int unsigned   format_tiles   = 0;

  // Fault injection for the negative runs, off at 0
  int unsigned   corrupt_window = 0;
  int unsigned   drop_beat      = 0;

  initial begin
    for (int core = 0; core < 4; core++)
      for (int slot = 0; slot < 16; slot++)
        table_seen[core][slot] = '0;
    void'($value$plusargs("corrupt_window=%d", corrupt_window));
    void'($value$plusargs("drop_beat=%d", drop_beat));
  end

  function automatic logic [39:0] request_address(input rfd_tb_request request, input int unsigned index);
    return tile_address(configs[request.chosen], request.core, request.pic, request.plane,
                        int'(request.y) + index / request.row_tiles,
                        int'(request.x) / 4 + index % request.row_tiles);
  endfunction

  // ==========================================================================
  // Scoreboard steps
  // ==========================================================================

  function automatic void accept_request();
    rfd_tb_request request;
    request = new();
    request.number     = accepted_count;
    request.pic        = req_pic;
    request.gen        = req_gen;
    request.core       = req_core;
    request.plane      = req_plane;
    request.x          = req_x;
    request.y          = req_y;
    request.w          = req_w;
    request.h          = req_h;
    request.tag        = req_tag;
    request.accepted   = cycle;
    request.row_tiles  = tiles_per_row(req_x, req_w);
    request.tile_count = request.row_tiles * (int'(req_h) + 1);
    request.tiles      = new[request.tile_count];
    request.satisfied  = new[1];
    request.satisfied[0] = -1;
    if (configs.size() != 1)
      fail($sformatf("request %0d accepted with %0d committed configurations", request.number, configs.size()));
    request.chosen = 0;
    reading.push_back(request);
    windows.push_back(request);
    accepted_count++;
  endfunction

  function automatic void evaluate_release();
    wm_entry_t entry;
    foreach (reading[i])
      if (reading[i].first_address < 0 && reading[i].satisfied[0] < 0) begin
        entry = table_seen[reading[i].core][reading[i].pic];
        if (release_ok(entry.valid, entry.gen, entry.row, reading[i].gen, reading[i].plane, reading[i].y,
                       reading[i].h, configs[0].delay))
          reading[i].satisfied[0] = cycle;
      end
  endfunction

  function automatic void address_handshake();
    rfd_tb_request request;
    rfd_tb_tile    tile;
    logic [39:0]   expected;

    request = reading[0];
    if (request.issued == 0) begin
      request.first_address = cycle;
      if (request.satisfied[0] < 0 || cycle < request.satisfied[0] + RELEASE_PATH)
        fail($sformatf("request %0d released early: address in cycle %0d, watermark allowed it in cycle %0d",
                       request.number, cycle, request.satisfied[0]));
    end

    expected = request_address(request, request.issued);
    if (axi_araddr !== expected)
      fail($sformatf("request %0d tile %0d read at %010h, expected %010h", request.number, request.issued,
                     axi_araddr, expected));
    tile         = new();
    tile.address = expected;
    tile.id      = axi_arid;
    request.tiles[request.issued] = tile;
    by_id[int'(axi_arid)] = tile;
    request.issued++;
    if (request.issued == request.tile_count)
      void'(reading.pop_front());
  endfunction

  function automatic void data_return();
    rfd_tb_tile tile;
    bit         format_error;
    if (!by_id.exists(int'(axi_rid)))
      return;
    beat_count++;

    // The negative run loses this beat, so its window must be caught
    // leaving before its tiles returned
    if (beat_count == drop_beat) begin
      $display("[%0t] beat %0d (ID %0d) dropped from the scoreboard", $time, beat_count, axi_rid);
      return;
    end

    tile = by_id[int'(axi_rid)];
    by_id.delete(int'(axi_rid));
    tile.returned     = 1;
    tile.read_error   = axi_rresp[1];
    tile.pixels       = rfd_tb_codec::decode(axi_rdata, format_error);
    tile.format_error = format_error;
    if (format_error)
      format_tiles++;
  endfunction

  function automatic void window_handshake();
    rfd_tb_request request;
    rfd_tb_tile    left;
    rfd_tb_tile    right;
    int unsigned   row;
    int unsigned   column;
    int unsigned   offset;
    int unsigned   index;
    bit            expect_err;
    bit            read_error;
    bit            expect_last;
    pixels_t       expected;

    if (windows.size() == 0) begin
      fail($sformatf("window (tag %02h) with no request", win_tag));
      return;
    end
    request = windows[0];
    row     = request.windows_done / (int'(request.w) + 1);
    column  = request.windows_done % (int'(request.w) + 1);
    offset  = int'(request.x) % 4;
    index   = row * request.row_tiles + column;
    left    = request.tiles[index];
    right   = (offset != 0) ? request.tiles[index + 1] : left;

    if (left == null || right == null)
      fail($sformatf("request %0d window (%0d, %0d) leaves before its tiles were read", request.number, row,
                     column));
    else if (!left.returned || !right.returned)
      fail($sformatf("request %0d window (%0d, %0d) leaves before its tiles returned", request.number, row,
                     column));
    else begin
      read_error  = left.read_error || right.read_error;
      expect_err  = read_error || left.format_error || right.format_error;
      expect_last = row == int'(request.h) && column == int'(request.w);
      if (win_tag !== request.tag || win_last !== expect_last || win_err !== expect_err)
        fail($sformatf("request %0d window (%0d, %0d): tag %02h last %b err %b, expected %02h %b %b",
                       request.number, row, column, win_tag, win_last, win_err, request.tag, expect_last,
                       expect_err));

      if (!read_error) begin
        expected = rfd_tb_codec::window(left.pixels, right.pixels, offset);
        if (window_count + 1 == corrupt_window) begin
          $display("[%0t] expected samples of window %0d corrupted", $time, window_count + 1);
          expected[9:0] = ~expected[9:0];
        end
        if (win_data !== expected) begin
          int unsigned sample;
          sample = 0;
          while (win_data[10*sample +: 10] === expected[10*sample +: 10])
            sample++;
          fail($sformatf("request %0d window (%0d, %0d) sample (%0d, %0d) is %0d, expected %0d (offset %0d, tiles %010h %010h)",
                         request.number, row, column, sample / 16, sample % 16, win_data[10*sample +: 10],
                         expected[10*sample +: 10], offset, left.address, right.address));
        end
      end
      if (expect_err)
        error_windows++;
    end

    window_count++;
    request.windows_done++;
    if (request.windows_done == request.window_count())
      void'(windows.pop_front());
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  always @(posedge core_clk) begin
    bit active;
    cycle++;

    while (ring.commits.size() > 0)
      configs.push_back(ring.commits.pop_front());

    active = reset_seen && high_count > 3;
    if (!core_rst_n) begin
      reset_seen = 1;
      high_count = 0;
    end else begin
      if (high_count < 1000)
        high_count++;

      if (reset_seen && high_count >= 3)
        for (int core = 0; core < 4; core++)
          if (wm_valid[core])
            table_seen[core][wm_pic[4*core +: 4]] = '{valid: 1'b1, gen: wm_gen[core],
                                                       row: wm_row[13*core +: 13]};

      if (active) begin
        if (req_valid && req_ready) begin
          accept_request();
          last_progress = cycle;
        end
        evaluate_release();

        if (axi_arvalid && axi_arready) begin
          if (reading.size() == 0)
            fail($sformatf("read address %010h with no request waiting", axi_araddr));
          else
            address_handshake();
          last_progress = cycle;
        end

        if (axi_rvalid && axi_rready) begin
          data_return();
          last_progress = cycle;
        end

        if (win_valid && win_ready) begin
          window_handshake();
          last_progress = cycle;
        end

        if ((reading.size() > 0 || windows.size() > 0) && cycle - last_progress > PROGRESS_LIMIT) begin
          fail($sformatf("no progress for %0d cycles with %0d requests open", PROGRESS_LIMIT, windows.size()));
          last_progress = cycle;
        end
      end else
        last_progress = cycle;
    end
  end

  // ==========================================================================
  // Set-up
  // ==========================================================================

  rfd_tb_random random;

  initial begin
    int unsigned seed;
    seed   = seed_from_plusargs(41);
    random = new(seed);
  end

  int unsigned next_tag = 0;
  bit          traffic_on = 0;
  logic [3:0]  slots [4][4];

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  bit hold_reset = 1;

  always @(posedge core_clk)
    core_rst_n <= !hold_reset;

  task automatic start_up();
    wait_cycles(8);
    ring.release_reset();
    hold_reset = 0;
    wait_cycles(8);
  endtask

  task automatic commit_config();
    cfg_t        cfg;
    logic [1:0]  status;
    int unsigned tries;

    for (int k = 0; k < 4; k++)
      cfg.base[k] = 28'(random.next());
    cfg.pitch         = 24'(random.next());
    cfg.cb_offset     = 24'(random.next());
    cfg.cr_offset     = 24'(random.next());
    cfg.luma_stride   = 12'(random.range(1, 4095));
    cfg.chroma_stride = 12'(random.range(1, 4095));
    cfg.delay         = 8'd8;
    ring.write_config(cfg);
    ring.commit();

    tries = 0;
    do begin
      ring.read_status(status);
      tries++;
    end while (status != 2'b00 && tries < 200);
    if (status != 2'b00)
      fail($sformatf("STATUS stays %b after the commit", status));
  endtask

  // Every reference slot of every core is complete, so the gate never holds
  // a request
  task automatic complete_slots();
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 4; i++) begin
        slots[core][i] = 4'(4 * i + core);
        wm.update(core, slots[core][i], 0, 8191);
      end
  endtask

  // ==========================================================================
  // Bi-predicted requests
  // ==========================================================================

  // One 16x4 window per request, at a left edge that is never a multiple of
  // 4 samples, so each window takes two tiles. The two references of a
  // block are two slots of the same core, near the same position.
  function automatic int unsigned unaligned_x(input int center);
    int x;
    x = center + int'(random.range(0, 16)) - 8;
    if (x < 1)
      x = 1;
    if (x > 2047)
      x = 2047;
    if (x % 4 == 0)
      x = x + 1 + int'(random.below(3));
    return x;
  endfunction

  function automatic void push_pair();
    int unsigned core;
    int unsigned plane;
    int unsigned first;
    int unsigned second;
    int          x;
    int          y;

    core   = random.below(4);
    plane  = random.below(3);
    first  = random.below(4);
    second = (first + random.range(1, 3)) % 4;
    x      = int'(random.range(8, 2040));
    y      = int'(random.range(4, 2040));
    for (int reference = 0; reference < 2; reference++) begin
      mc.push('{pic: slots[core][reference == 0 ? first : second], gen: 1'b0, core: 2'(core),
                plane: 2'(plane), x: 11'(unaligned_x(x)), y: 11'(y + int'(random.range(0, 4)) - 2), w: 3'd0,
                h: 4'd0, tag: 8'(next_tag)});
      next_tag++;
    end
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // Idle cycles inside the span
  bit          measuring     = 0;
  int unsigned ar_idle       = 0;
  int unsigned r_idle        = 0;
  int unsigned window_idle   = 0;

  always @(posedge core_clk)
    if (measuring) begin
      if (!(axi_arvalid && axi_arready))
        ar_idle++;
      if (!(axi_rvalid && axi_rready))
        r_idle++;
      if (!(win_valid && win_ready))
        window_idle++;
    end

  task automatic drain(input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (!(mc.idle() && reading.size() == 0 && windows.size() == 0 && by_id.size() == 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d requests at the MC, %0d waiting for reads, %0d for windows",
                     mc.queue.size(), reading.size(), windows.size()));
    wait_cycles(40);
  endtask

  task automatic measure();
    int unsigned warm_up;
    int unsigned span;
    int unsigned min_beats;
    int unsigned below_beats;
    int unsigned start_beats;
    int unsigned start_windows;
    longint      start_cycle;
    longint      cycles;
    int unsigned beats;
    int unsigned windows_left;
    int unsigned figure;

    warm_up     = 500;
    span        = 20000;
    min_beats   = 950;
    below_beats = 0;
    void'($value$plusargs("warm_up=%d", warm_up));
    void'($value$plusargs("span=%d", span));
    void'($value$plusargs("min_beats=%d", min_beats));
    void'($value$plusargs("below_beats=%d", below_beats));

    memory.arready_percent   = 100;
    memory.rvalid_percent    = 100;
    memory.latency_min       = 2;
    memory.latency_max       = 40;
    void'($value$plusargs("latency_min=%d", memory.latency_min));
    void'($value$plusargs("latency_max=%d", memory.latency_max));
    memory.in_order          = 0;
    memory.slow_percent      = 0;
    memory.error_percent     = 0;
    memory.malformed_percent = 0;
    mc.ready_percent         = 100;
    mc.gap_percent           = 0;
    mc.stall_percent         = 0;

    traffic_on = 1;
    fork
      while (traffic_on) begin
        while (mc.queue.size() >= QUEUE_TARGET)
          @(posedge core_clk);
        if (traffic_on)
          push_pair();
      end
    join_none

    // Steady state from the end of the warm-up to the end of the span. The
    // feed keeps running through the span, so the drain falls outside it.
    while (window_count == 0)
      @(posedge core_clk);
    wait_cycles(warm_up);
    start_cycle   = cycle;
    start_beats   = beat_count;
    start_windows = window_count;
    measuring     = 1;
    wait_cycles(span);
    measuring    = 0;
    cycles       = cycle - start_cycle;
    beats        = beat_count - start_beats;
    windows_left = window_count - start_windows;
    traffic_on   = 0;

    $display("throughput: %0d read beats and %0d windows in %0d cycles (cycles %0d to %0d)", beats, windows_left,
             cycles, start_cycle, cycle);
    $display("idle cycles: %0d without a read address, %0d without a read beat, %0d without a window, peak %0d reads outstanding",
             ar_idle, r_idle, window_idle, ports.peak_outstanding);
    if (beats == 0 || cycles == 0) begin
      fail("no read beat in the measured span");
      figure = 0;
    end else
      figure = int'((longint'(beats) * 1000) / cycles);
    $display("FIGURE worst_beats_per_kcycle %0d", figure);
    $display("FIGURE lanes %0d", rfd_pkg::LANES);

    if (below_beats > 0) begin
      if (figure >= below_beats)
        fail($sformatf("%0d read beats per 1000 cycles, expected fewer than %0d", figure, below_beats));
      else
        $display("THROUGHPUT PASS %0d below %0d", figure, below_beats);
    end else begin
      if (figure < min_beats)
        fail($sformatf("%0d read beats per 1000 cycles, expected at least %0d", figure, min_beats));
      else
        $display("THROUGHPUT PASS %0d at least %0d", figure, min_beats);
    end

    drain(20000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_test();
    $display("throughput run: %0d requests, %0d windows (%0d with err), %0d reads (%0d format errors), %0d cycles",
             accepted_count, window_count, error_windows, beat_count, format_tiles, cycle);
    if (accepted_count == 0)
      fail("no request was accepted");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int unsigned max_cycles;
    max_cycles = 100000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait_cycles(max_cycles);
    fail($sformatf("watchdog: still running after %0d cycles", max_cycles));
    finish_test();
  end

  initial begin
    start_up();
    commit_config();
    complete_slots();
    wait_cycles(40);
    measure();
    finish_test();
  end

endmodule
