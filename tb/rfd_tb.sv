// ============================================================================
// rfd_tb.sv  Self-checking top-level testbench of recifo_rfd
// ============================================================================

module rfd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rfd_model_pkg::*;
  import rfd_tb_support::*;

  // Checks on the first address of a request. A request may not be released
  // before the broadcasts allowed it 4 cycles earlier. In the gate test a
  // satisfied request at the head must be released within 8 cycles, which
  // puts its first address at most 12 cycles after the broadcast.
  localparam int unsigned RELEASE_PATH    = 4;
  localparam int unsigned RELEASE_BOUND   = 12;
  localparam int unsigned PROGRESS_LIMIT  = 20000;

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

  // 100 MHz with an odd phase, so that the two clocks never line up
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

  longint        cycle = 0;
  int unsigned   high_count = 0;
  bit            reset_seen = 0;

  // Watermarks as seen on the pins since the block left reset
  wm_entry_t     table_seen [4][16];

  // Every commit that reached the node, in order, and the range that a new
  // request may use
  cfg_t          configs [$];
  int            config_floor    = 0;
  int            config_known    = -1;
  int            config_resolved = -1;
  bit            ready_low       = 0;
  bit            ready_reported  = 0;

  rfd_tb_request reading [$];
  rfd_tb_request windows [$];
  rfd_tb_tile    by_id [int];

  bit            check_release_latency = 0;
  longint        last_progress   = 0;
  int unsigned   accepted_count  = 0;
  int unsigned   window_count    = 0;
  int unsigned   beat_count      = 0;
  int unsigned   error_windows   = 0;
  int unsigned   flagged_windows = 0;
  int unsigned   format_tiles    = 0;
  int unsigned   read_errors     = 0;
  int unsigned   held_requests   = 0;
  int unsigned   core_resets     = 0;

  function automatic void clear_table();
    for (int core = 0; core < 4; core++)
      for (int slot = 0; slot < 16; slot++)
        table_seen[core][slot] = '0;
  endfunction

  initial
    clear_table();

  // A core reset drops every request and read. The block then needs a new
  // commit, unless one was still in progress.
  function automatic void flush_core();
    reading.delete();
    windows.delete();
    by_id.delete();
    clear_table();
    if (config_known + 1 > config_floor)
      config_floor = config_known + 1;
    if (config_resolved + 1 > config_floor)
      config_floor = config_resolved + 1;
    if (reset_seen)
      core_resets++;
  endfunction

  function automatic bit entry_allows(input rfd_tb_request request, input int config_number);
    wm_entry_t entry;
    entry = table_seen[request.core][request.pic];
    return release_ok(entry.valid, entry.gen, entry.row, request.gen, request.plane, request.y, request.h,
                      configs[config_number].delay);
  endfunction

  function automatic logic [39:0] request_address(input rfd_tb_request request, input int config_number,
                                                  input int unsigned index);
    return tile_address(configs[config_number], request.core, request.pic, request.plane,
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
    request.ready_low_before = ready_low;
    ready_low = 0;

    request.first_config = config_floor;
    request.last_config  = configs.size() - 1;
    if (request.last_config < request.first_config) begin
      fail($sformatf("request %0d accepted without a committed configuration", request.number));
      request.first_config = request.last_config;
    end
    if (request.first_config < 0)
      request.first_config = 0;
    request.satisfied = new[request.last_config - request.first_config + 1];
    foreach (request.satisfied[i])
      request.satisfied[i] = -1;

    if (reading.size() == 0)
      request.head_since = cycle;
    reading.push_back(request);
    windows.push_back(request);
    accepted_count++;
  endfunction

  function automatic void evaluate_release();
    foreach (reading[i])
      if (reading[i].first_address < 0 && reading[i].last_config >= 0)
        for (int c = reading[i].first_config; c <= reading[i].last_config; c++)
          if (reading[i].satisfied[c - reading[i].first_config] < 0 && entry_allows(reading[i], c))
            reading[i].satisfied[c - reading[i].first_config] = cycle;
  endfunction

  // The first address shows which configuration the request took
  function automatic void resolve_request(input rfd_tb_request request);
    longint satisfied;
    request.first_address = cycle;
    for (int c = request.first_config; c <= request.last_config && request.chosen < 0; c++)
      if (request_address(request, c, 0) == axi_araddr)
        request.chosen = c;
    if (request.chosen < 0) begin
      fail($sformatf("request %0d first address %010h matches no committed configuration (expected %010h)",
                     request.number, axi_araddr, request_address(request, request.last_config, 0)));
      request.chosen = request.last_config;
    end
    if (request.chosen < config_resolved)
      fail($sformatf("request %0d uses configuration %0d after an earlier request used %0d", request.number,
                     request.chosen, config_resolved));
    if (config_resolved >= 0 && request.chosen > config_resolved && !request.ready_low_before)
      fail($sformatf("request %0d takes a new configuration with no req_ready gap", request.number));
    config_resolved = request.chosen;
    if (request.chosen > config_floor)
      config_floor = request.chosen;

    satisfied = request.satisfied[request.chosen - request.first_config];
    if (satisfied < 0 || cycle < satisfied + RELEASE_PATH)
      fail($sformatf("request %0d (core %0d slot %0d gen %0d plane %0d y %0d h %0d) released early: address in cycle %0d, watermark allowed it in cycle %0d",
                     request.number, request.core, request.pic, request.gen, request.plane, request.y, request.h,
                     cycle, satisfied));
    if (request.first_address - request.accepted > 16)
      held_requests++;
  endfunction

  function automatic void address_handshake();
    rfd_tb_request request;
    rfd_tb_tile    tile;
    logic [39:0]   expected;
    request  = reading[0];
    expected = request_address(request, request.chosen, request.issued);
    if (axi_araddr !== expected)
      fail($sformatf("request %0d tile %0d read at %010h, expected %010h", request.number, request.issued,
                     axi_araddr, expected));
    tile         = new();
    tile.address = expected;
    tile.id      = axi_arid;
    request.tiles[request.issued] = tile;
    by_id[int'(axi_arid)] = tile;
    request.issued++;
    if (request.issued == request.tile_count) begin
      void'(reading.pop_front());
      if (reading.size() > 0)
        reading[0].head_since = cycle;
    end
  endfunction

  function automatic void data_return();
    rfd_tb_tile tile;
    bit         format_error;
    if (!by_id.exists(int'(axi_rid)))
      return;
    tile = by_id[int'(axi_rid)];
    by_id.delete(int'(axi_rid));
    tile.returned     = 1;
    tile.read_error   = axi_rresp[1];
    tile.pixels       = rfd_tb_codec::decode(axi_rdata, format_error);
    tile.format_error = format_error;
    beat_count++;
    if (tile.read_error)
      read_errors++;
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

      // Samples after a read error are not specified
      if (!read_error) begin
        expected = rfd_tb_codec::window(left.pixels, right.pixels, offset);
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

    if (win_err === 1'b1)
      flagged_windows++;
    window_count++;
    request.windows_done++;
    if (request.windows_done == request.window_count())
      void'(windows.pop_front());
  endfunction

  function automatic string describe_head();
    rfd_tb_request request;
    wm_entry_t     entry;
    if (reading.size() == 0)
      return $sformatf(", all addresses issued, %0d reads outstanding", by_id.size());
    request = reading[0];
    entry   = table_seen[request.core][request.pic];
    return $sformatf(", head request %0d (core %0d slot %0d gen %0d plane %0d y %0d h %0d, %0d of %0d addresses) sees entry valid %0d gen %0d row %0d",
                     request.number, request.core, request.pic, request.gen, request.plane, request.y, request.h,
                     request.issued, request.tile_count, entry.valid, entry.gen, entry.row);
  endfunction

  function automatic void check_latency(input rfd_tb_request request);
    longint satisfied;
    longint start;
    if (request.first_address >= 0 || request.last_config < 0)
      return;
    satisfied = request.satisfied[request.last_config - request.first_config];
    start     = (request.head_since > satisfied) ? request.head_since : satisfied;
    if (satisfied >= 0 && cycle > start + RELEASE_BOUND)
      fail($sformatf("request %0d satisfied in cycle %0d at the head since %0d, no address by %0d",
                     request.number, satisfied, request.head_since, cycle));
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
      if (!reset_seen || high_count > 0)
        flush_core();
      reset_seen = 1;
      high_count = 0;
    end else begin
      if (high_count < 1000)
        high_count++;

      // Broadcasts count from the edge that the block leaves reset, a cycle
      // early, which can only make the early-release check more lenient
      if (reset_seen && high_count >= 3)
        for (int core = 0; core < 4; core++)
          if (wm_valid[core])
            table_seen[core][wm_pic[4*core +: 4]] = '{valid: 1'b1, gen: wm_gen[core],
                                                       row: wm_row[13*core +: 13]};

      if (active) begin
        if (!req_ready)
          ready_low = 1;

        // After a core reset only a commit that reached the node can open
        // the request port
        if (req_ready && int'(configs.size()) - 1 < config_floor) begin
          if (!ready_reported)
            fail($sformatf("req_ready is 1 with no commit since the core reset (%0d commits reached the node, the block may use number %0d on)",
                           configs.size(), config_floor));
          ready_reported = 1;
        end else
          ready_reported = 0;
        if (req_valid && req_ready) begin
          accept_request();
          last_progress = cycle;
        end
        evaluate_release();

        if (axi_arvalid) begin
          if (reading.size() == 0)
            fail($sformatf("read address %010h with no request waiting", axi_araddr));
          else begin
            if (reading[0].issued == 0 && reading[0].first_address < 0)
              resolve_request(reading[0]);
            if (axi_arready) begin
              address_handshake();
              last_progress = cycle;
            end
          end
        end

        if (axi_rvalid && axi_rready) begin
          data_return();
          last_progress = cycle;
        end

        if (win_valid && win_ready) begin
          window_handshake();
          last_progress = cycle;
        end

        // Satisfied head request must reach the pins in time
        if (check_release_latency && reading.size() > 0)
          check_latency(reading[0]);

        if ((reading.size() > 0 || windows.size() > 0) && cycle - last_progress > PROGRESS_LIMIT) begin
          fail($sformatf("no progress for %0d cycles with %0d requests open%s", PROGRESS_LIMIT, windows.size(),
                         describe_head()));
          last_progress = cycle;
        end
      end else
        last_progress = cycle;
    end
  end

  // ==========================================================================
  // Test tasks
  // ==========================================================================

  rfd_tb_random random;

  // The seed goes through a variable because a call in the argument of new
  // reached the constructor as 0 in the simulator
  initial begin
    int unsigned seed;
    seed   = seed_from_plusargs(1);
    random = new(seed);
  end

  string       test_name = "basic";
  int unsigned request_total;
  int unsigned next_tag = 0;
  bit          traffic_on = 0;
  bit          watermarks_on = 0;
  logic [3:0]  slots [4][3];

  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  // The reset pin changes in its own block, after the edge that the block
  // samples, so that tasks never race the design
  int unsigned reset_cycles = 0;
  bit          hold_reset   = 1;

  always @(posedge core_clk)
    if (reset_cycles > 0) begin
      reset_cycles--;
      core_rst_n <= 0;
    end else
      core_rst_n <= !hold_reset;

  task automatic core_reset(input int unsigned low_cycles);
    $display("core_rst_n low for %0d cycles from cycle %0d, %0d reads outstanding", low_cycles, cycle + 1,
             ports.outstanding_count);
    reset_cycles = low_cycles;
    while (reset_cycles > 0)
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  task automatic start_up();
    wait_cycles(8);
    ring.release_reset();
    hold_reset = 0;
    wait_cycles(8);
  endtask

  function automatic cfg_t random_config(input int unsigned delay_max);
    cfg_t cfg;
    for (int k = 0; k < 4; k++)
      cfg.base[k] = 28'(random.next());
    cfg.pitch         = 24'(random.next());
    cfg.cb_offset     = 24'(random.next());
    cfg.cr_offset     = 24'(random.next());
    cfg.luma_stride   = 12'(random.range(1, 4095));
    cfg.chroma_stride = 12'(random.range(1, 4095));
    cfg.delay         = 8'(random.range(0, delay_max));
    return cfg;
  endfunction

  task automatic wait_status_idle();
    logic [1:0]  status;
    int unsigned tries;
    tries = 0;
    do begin
      ring.read_status(status);
      tries++;
    end while (status != 2'b00 && tries < 200);
    if (status != 2'b00)
      fail($sformatf("STATUS stays %b after a commit", status));
    config_known = configs.size() - 1;
    if (config_known > config_floor)
      config_floor = config_known;
  endtask

  task automatic commit_config(input cfg_t cfg);
    ring.write_config(cfg);
    ring.commit();
    wait_status_idle();
  endtask

  task automatic expect_status(input logic [1:0] expected, input string when);
    logic [1:0] status;
    ring.read_status(status);
    if (status !== expected)
      fail($sformatf("STATUS reads %b %s, expected %b", status, when, expected));
  endtask

  // A request waits on the pins the whole time, and must not be taken
  task automatic expect_ready_low(input int unsigned count, input string when);
    int unsigned offered;
    int unsigned opened;
    offered = 0;
    opened  = 0;
    repeat (count) begin
      @(posedge core_clk);
      if (req_valid)
        offered++;
      if (req_ready !== 1'b0)
        opened++;
    end
    if (opened > 0)
      fail($sformatf("req_ready is 1 in %0d of %0d cycles %s", opened, count, when));
    if (offered == 0)
      fail($sformatf("no request was offered %s", when));
  endtask

  function automatic int unsigned current_delay();
    return configs.size() > 0 ? int'(configs[configs.size() - 1].delay) : 0;
  endfunction

  task automatic push_request(input int unsigned core, input int unsigned pic, input bit gen,
                              input int unsigned plane, input int unsigned x, input int unsigned y,
                              input int unsigned w, input int unsigned h);
    mc.push('{pic: 4'(pic), gen: gen, core: 2'(core), plane: 2'(plane), x: 11'(x), y: 11'(y), w: 3'(w),
              h: 4'(h), tag: 8'(next_tag)});
    next_tag++;
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic start_watermarks(input int unsigned complete_percent);
    for (int core = 0; core < 4; core++) begin
      int unsigned first;
      first = random.below(16);
      for (int i = 0; i < 3; i++) begin
        slots[core][i] = 4'(first + 5 * i);
        wm.update(core, slots[core][i], random.chance(50),
                  random.chance(complete_percent) ? 8191 : random.range(0, 4000));
      end
    end
    watermarks_on = 1;
    fork
      while (watermarks_on) begin
        @(posedge core_clk);
        if (random.chance(30)) begin
          int unsigned core;
          int unsigned slot;
          int unsigned row;
          core = random.below(4);
          slot = slots[core][random.below(3)];
          row  = wm.row_of(core, slot);
          if (row != 8191) begin
            row = row + random.range(4, 64);
            if (row > 8190 || (row > 6000 && random.chance(5)))
              row = 8191;
            wm.update(core, slot, wm.gen_of(core, slot), row);
          end
        end
      end
    join_none
  endtask

  function automatic void random_request(input bit aligned_only, input int unsigned future_percent);
    int unsigned core;
    int unsigned slot;
    int unsigned plane;
    int unsigned x;
    int unsigned y;
    int unsigned w;
    int unsigned h;
    int unsigned row;
    int unsigned unit;
    int          top;

    core  = random.below(4);
    slot  = slots[core][random.below(3)];
    plane = random.below(100);
    plane = (plane < 50) ? 0 : (plane < 72) ? 1 : (plane < 96) ? 2 : 3;
    w     = random.below(8);
    h     = random.chance(50) ? random.below(4) : random.below(16);
    x     = random.below(2048);
    if (aligned_only || random.chance(40))
      x = x & ~32'd3;

    // Rows below the watermark mostly, and a few that must wait
    row  = wm.row_of(core, slot);
    unit = (plane == 0) ? 4 : 8;
    top  = (int'(row) - int'(current_delay())) / int'(unit) - int'(h) - 1;
    if (row == 8191)
      y = random.below(2048 - h);
    else if (top >= 0 && !random.chance(future_percent))
      y = random.below(top + 1);
    else
      y = ((top < 0) ? 0 : top) + random.range(1, 3);
    if (y + h > 2047)
      y = 2047 - h;

    mc.push('{pic: slot[3:0], gen: wm.gen_of(core, slot), core: 2'(core), plane: 2'(plane), x: 11'(x),
              y: 11'(y), w: 3'(w), h: 4'(h), tag: 8'(next_tag)});
    next_tag++;
  endfunction

  task automatic run_traffic(input int unsigned count, input bit aligned_only, input int unsigned future_percent);
    traffic_on = 1;
    for (int unsigned i = 0; i < count; i++) begin
      while (mc.queue.size() >= 4)
        @(posedge core_clk);
      random_request(aligned_only, future_percent);
    end
    traffic_on = 0;
  endtask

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

  task automatic wait_outstanding(input int unsigned count, input int unsigned limit);
    int unsigned waited;
    waited = 0;
    while (ports.outstanding_count < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_basic();
    commit_config(random_config(24));
    ring.check_registers();
    start_watermarks(25);
    memory.arready_percent = 70;
    memory.latency_min     = 2;
    memory.latency_max     = 60;
    mc.ready_percent       = 80;
    mc.gap_percent         = 20;
    run_traffic(request_total, 0, 15);
    drain(100000);
    issue_at_landing();
  endtask

  // ==========================================================================
  // Read issued as the head tile lands
  // ==========================================================================

  // A one-tile request is followed by a second request after a gap that
  // grows by one cycle per pair, so that at some gap the second request's
  // first read is issued in the cycle in which the first tile lands.
  // Dispatch then reads the first tile while the record of the second one
  // is still being written into its slot, and the second request's window
  // must leave with its own tag, offset and last flag. At the pins that
  // cycle shows as the second address rising two cycles after the first
  // tile's data was accepted.
  localparam int unsigned LANDING_GAPS = 24;

  int unsigned return_age     = 0;
  bit          arvalid_before = 0;
  int unsigned landing_issues = 0;

  always @(posedge core_clk) begin
    if (axi_rvalid && axi_rready)
      return_age = 0;
    else if (return_age < 1000)
      return_age++;
    if (axi_arvalid && !arvalid_before && return_age == 2)
      landing_issues++;
    arvalid_before = axi_arvalid;
  end

  task automatic issue_at_landing();
    int unsigned latencies [2];
    int unsigned core;
    int unsigned slot;
    int unsigned start_issues;
    int unsigned start_windows;
    bit          gen;

    watermarks_on = 0;
    core = random.below(4);
    slot = slots[core][0];
    gen  = wm.gen_of(core, slot);
    wm.update(core, slot, gen, 8191);
    memory.arready_percent = 100;
    memory.slow_percent    = 0;
    memory.rvalid_percent  = 100;
    memory.in_order        = 1;
    mc.ready_percent       = 100;
    mc.gap_percent         = 0;
    wait_cycles(30);

    // Fixed latencies, so that each gap gives one offset between the first
    // tile's return and the second read
    latencies     = '{2, 11};
    start_issues  = landing_issues;
    start_windows = window_count;
    foreach (latencies[i]) begin
      memory.latency_min = latencies[i];
      memory.latency_max = latencies[i];
      for (int unsigned gap = 0; gap < LANDING_GAPS; gap++) begin
        push_request(core, slot, gen, random.below(3), random.below(512) * 4, random.below(2000), 0, 0);
        wait_cycles(gap);
        push_request(core, slot, gen, random.below(3), random.below(2048), random.below(2000), 0, 0);
        drain(2000);
      end
    end

    $display("read issued as the head landed: %0d of %0d pairs, %0d windows", landing_issues - start_issues,
             2 * LANDING_GAPS, window_count - start_windows);
    if (landing_issues == start_issues)
      fail("no read was issued in the cycle in which the head tile landed");
  endtask

  task automatic test_stalls();
    commit_config(random_config(24));
    start_watermarks(50);
    memory.arready_percent = 50;
    memory.latency_min     = 1;
    memory.latency_max     = 30;
    memory.slow_percent    = 3;
    memory.rvalid_percent  = 70;
    mc.ready_percent       = 60;
    mc.stall_percent       = 1;
    mc.stall_min           = 60;
    mc.stall_max           = 500;
    run_traffic(request_total, 0, 10);
    mc.stall_percent = 0;
    drain(100000);
    fill_window_buffer();
  endtask

  // Fast reads and released requests with win_ready held at 0 until the
  // reads stop, so that every window the block can hold is decoded before
  // the first one is taken. The first three requests are aligned, so each
  // of the first 64 windows takes one tile, and the reads stop only when
  // the 64-window output buffer and the 128-tile buffer are both full.
  localparam int unsigned WINDOW_BUFFER = 64;
  localparam int unsigned TILE_BUFFER   = 128;

  task automatic fill_window_buffer();
    int unsigned core;
    int unsigned start_beats;
    int unsigned last_beats;
    int unsigned quiet;
    int unsigned waited;

    watermarks_on = 0;
    for (core = 0; core < 4; core++)
      wm.update(core, slots[core][0], wm.gen_of(core, slots[core][0]), 8191);
    memory.arready_percent = 100;
    memory.latency_min     = 1;
    memory.latency_max     = 6;
    memory.slow_percent    = 0;
    memory.rvalid_percent  = 100;
    mc.hold_windows        = 1;
    wait_cycles(30);

    for (int i = 0; i < 12; i++) begin
      core = random.below(4);
      push_request(core, slots[core][0], wm.gen_of(core, slots[core][0]), random.below(3),
                   random.below(512) * 4 + ((i % 4 == 3) ? random.range(1, 3) : 0), random.below(1900), 7, 3);
    end

    start_beats = beat_count;
    last_beats  = beat_count;
    quiet       = 0;
    waited      = 0;
    while (quiet < 300 && waited < 10000) begin
      @(posedge core_clk);
      waited++;
      quiet      = (beat_count == last_beats) ? quiet + 1 : 0;
      last_beats = beat_count;
    end
    $display("window buffer: %0d reads returned in %0d cycles with win_ready held at 0",
             beat_count - start_beats, waited);
    if (beat_count - start_beats < WINDOW_BUFFER + TILE_BUFFER)
      fail($sformatf("%0d reads returned with win_ready held at 0, where full window and tile buffers take %0d",
                     beat_count - start_beats, WINDOW_BUFFER + TILE_BUFFER));

    mc.hold_windows  = 0;
    mc.ready_percent = 100;
    drain(100000);
  endtask

  task automatic test_errors();
    commit_config(random_config(24));
    start_watermarks(50);
    memory.arready_percent   = 80;
    memory.latency_min       = 1;
    memory.latency_max       = 80;
    memory.error_percent     = 8;
    memory.malformed_percent = 25;
    mc.ready_percent         = 90;
    run_traffic(request_total, 0, 10);
    drain(100000);
    if (error_windows == 0 || read_errors == 0 || format_tiles == 0)
      fail($sformatf("error run produced %0d error windows, %0d read errors, %0d format errors", error_windows,
                     read_errors, format_tiles));
    lone_short_lengths();
  endtask

  // One request of six aligned windows for each nibble that can start a
  // sub-block with the only short LEN of its tile. Every window must be
  // flagged.
  task automatic lone_short_lengths();
    int unsigned slot;
    bit          gen;
    int unsigned count;
    int unsigned start_errors;
    int unsigned start_windows;

    memory.error_percent     = 0;
    memory.malformed_percent = 0;
    memory.forget();
    slot = slots[0][0];
    gen  = wm.gen_of(0, slot);
    wm.update(0, slot, gen, 8191);
    wait_cycles(20);

    count         = 0;
    start_errors  = flagged_windows;
    start_windows = window_count;
    for (int unsigned start = 1; start < 64; start++)
      if (start == 1 || start >= 11) begin
        while (mc.queue.size() >= 4)
          @(posedge core_clk);
        repeat (6)
          memory.short_starts.push_back(start);
        push_request(0, slot, gen, 0, 24 * count, 1500, 5, 0);
        count++;
      end
    drain(100000);

    if (memory.short_starts.size() != 0 || window_count - start_windows != 6 * count
        || flagged_windows - start_errors != 6 * count)
      fail($sformatf("lone short LEN: %0d of %0d windows flagged, %0d tiles not read", flagged_windows - start_errors,
                     window_count - start_windows, memory.short_starts.size()));
  endtask

  // Steps one entry through the given rows, holding each for a few cycles
  task automatic step_rows(input int unsigned core, input int unsigned slot, input bit gen,
                           input int unsigned first, input int unsigned last, input int unsigned hold);
    for (int unsigned row = first; row <= last; row++) begin
      wm.update(core, slot, gen, row);
      wait_cycles(hold);
    end
  endtask

  task automatic set_row(input int unsigned core, input int unsigned slot, input bit gen, input int unsigned row,
                         input int unsigned hold);
    wm.update(core, slot, gen, row);
    wait_cycles(hold);
  endtask

  task automatic test_gate();
    cfg_t cfg;
    int unsigned need;

    cfg       = random_config(0);
    cfg.delay = 8;
    commit_config(cfg);
    memory.arready_percent = 100;
    memory.latency_min     = 2;
    memory.latency_max     = 10;
    mc.ready_percent       = 100;
    check_release_latency  = 1;

    // Watermark below and up to the delay, luma then chroma
    set_row(1, 3, 0, 0, 20);
    push_request(1, 3, 0, 0, 0, 0, 0, 0);
    step_rows(1, 3, 0, 0, 4 + 8, 6);
    drain(2000);
    set_row(1, 4, 1, 0, 20);
    push_request(1, 4, 1, 1, 6, 0, 2, 1);
    step_rows(1, 4, 1, 0, 16 + 8, 6);
    drain(2000);

    // No delay, then the largest one
    cfg.delay = 0;
    commit_config(cfg);
    set_row(0, 0, 0, 0, 20);
    push_request(0, 0, 0, 0, 3, 0, 0, 0);
    step_rows(0, 0, 0, 0, 4, 6);
    drain(2000);
    cfg.delay = 255;
    commit_config(cfg);
    set_row(0, 1, 1, 0, 20);
    push_request(0, 1, 1, 2, 40, 0, 7, 0);
    step_rows(0, 1, 1, 250, 8 + 255, 6);
    drain(2000);

    // A sum past 8191 must wait for 8191, not wrap
    push_request(0, 2, 0, 0, 0, 2000, 1, 15);
    set_row(0, 2, 0, 8100, 20);
    step_rows(0, 2, 0, 8185, 8190, 6);
    set_row(0, 2, 0, 8191, 4);
    drain(2000);

    // Last rows of a band ending at row 4320, and of the 13-bit range
    cfg.delay = 8;
    commit_config(cfg);
    push_request(3, 6, 1, 0, 12, 1076, 3, 3);
    push_request(3, 6, 1, 1, 12, 536, 0, 3);
    set_row(3, 6, 1, 4320, 60);
    set_row(3, 6, 1, 4328, 4);
    drain(2000);
    push_request(3, 7, 0, 0, 100, 2047, 0, 0);
    push_request(3, 7, 0, 2, 101, 2032, 4, 15);
    set_row(3, 7, 0, 8190, 60);
    set_row(3, 7, 0, 8191, 4);
    drain(2000);

    // Reused slot: the old generation's 8191 stands until the new one starts
    set_row(2, 5, 0, 8191, 40);
    push_request(2, 5, 1, 0, 8, 0, 1, 0);
    wait_cycles(60);
    set_row(2, 5, 1, 0, 30);
    need = 4 + 8;
    step_rows(2, 5, 1, need - 3, need, 6);
    drain(2000);
    push_request(2, 5, 0, 0, 8, 0, 1, 0);
    wait_cycles(60);
    set_row(2, 5, 0, 8191, 4);
    drain(2000);

    // A row that goes down is taken as received
    set_row(0, 7, 0, 8191, 20);
    set_row(0, 7, 0, 100, 20);
    push_request(0, 7, 0, 0, 0, 30, 0, 0);
    wait_cycles(40);
    step_rows(0, 7, 0, 4 * 31 + 8 - 2, 4 * 31 + 8, 6);
    drain(2000);

    // Never written entry, and a held head holding a ready request behind it
    push_request(3, 14, 0, 0, 0, 0, 0, 0);
    set_row(1, 9, 0, 8191, 4);
    push_request(1, 9, 0, 0, 7, 0, 3, 2);
    wait_cycles(80);
    set_row(3, 14, 0, 8191, 4);
    drain(2000);

    // Each value from 0 to the delay with the next request waiting behind
    for (int unsigned delay = 0; delay <= 8; delay += 4) begin
      cfg.delay = 8'(delay);
      commit_config(cfg);
      set_row(1, 10, 0, 0, 10);
      push_request(1, 10, 0, 1, 5, 1, 1, 0);
      push_request(1, 10, 0, 0, 5, 3, 1, 0);
      step_rows(1, 10, 0, 0, 16 + delay, 5);
      drain(2000);
    end

    // Each slot held below its need while the other 15 slots of its core go
    // round carrying 8191, then raised to exactly its need
    cfg.delay = 8;
    commit_config(cfg);
    for (int unsigned core = 0; core < 4; core++) begin
      bit gen;
      gen = random.chance(50);
      for (int unsigned slot = 0; slot < 16; slot++)
        wm.update(core, slot, gen, 8191);
      wait_cycles(40);
      for (int unsigned slot = 0; slot < 16; slot++) begin
        int unsigned y;
        y    = random.below(200);
        need = 4 * y + 3 + 1 + 8;
        set_row(core, slot, gen, need - 1 - random.below(4), 4);
        push_request(core, slot, gen, 0, random.below(512) * 4, y, random.below(8), 0);
        wait_cycles(40);
        if (reading.size() != 1 || reading[0].first_address >= 0)
          fail($sformatf("core %0d slot %0d request released while its slot is below the need", core, slot));
        set_row(core, slot, gen, need, 4);
        drain(2000);
        wm.update(core, slot, gen, 8191);
      end
    end
    check_release_latency = 0;
  endtask

  task automatic test_core_reset();
    cfg_t        first;
    cfg_t        second;
    int unsigned commits_before;
    bit          commit_done;

    commit_config(random_config(16));
    start_watermarks(40);
    memory.arready_percent = 90;
    memory.latency_min     = 20;
    memory.latency_max     = 120;
    mc.ready_percent       = 85;
    fork
      run_traffic(request_total, 0, 10);
    join_none

    // Mid-traffic reset with reads outstanding. The next request is on the
    // pins in the first cycle out of reset, and must wait for a commit.
    wait_outstanding(16, 20000);
    if (ports.outstanding_count < 16)
      fail("core reset test found too few reads outstanding");
    core_reset(random.range(1, 12));
    expect_ready_low(500, "after a core reset with no commit in progress");
    commit_config(random_config(16));

    // Commit while the core is in reset, then other values written before
    // the core leaves it: the committed set must be loaded
    wait_outstanding(8, 20000);
    hold_reset = 1;
    first  = random_config(16);
    second = random_config(16);
    ring.write_config(first);
    ring.commit();
    expect_status(2'b01, "while the core is in reset");
    ring.write_config(second);
    expect_status(2'b01, "while the core is in reset");
    hold_reset = 0;
    wait_status_idle();
    ring.check_registers();
    wait_cycles(500);

    // Reset a few cycles after a commit reaches the node
    commits_before = configs.size();
    commit_done    = 0;
    fork
      begin
        ring.commit();
        commit_done = 1;
      end
    join_none
    while (configs.size() == commits_before)
      @(posedge core_clk);
    wait_cycles(random.range(0, 6));
    core_reset(random.range(1, 4));
    while (!commit_done)
      @(posedge core_clk);
    wait_cycles(600);
    commit_config(random_config(16));

    while (traffic_on)
      @(posedge core_clk);
    drain(100000);

    // One-edge pulse into an idle block long after the last commit ended
    wait_cycles(50);
    core_reset(1);
    random_request(0, 0);
    expect_ready_low(600, "after a one-edge core reset of an idle block");
    commit_config(random_config(16));
    drain(100000);

    resets_around_commit();
  endtask

  // ==========================================================================
  // Core resets around a commit
  // ==========================================================================

  // The release of a reset that holds a commit is swept one core cycle at a
  // time over four ring cycles from the commit's last byte, so that the
  // request is first sampled at each of the core's first edges out of reset.
  localparam int unsigned RELEASE_SWEEP = 60;

  // One small request on a complete slot, on the pins from the first cycle
  // out of reset
  task automatic push_complete_request();
    int unsigned core;
    core = random.below(4);
    push_request(core, slots[core][0], wm.gen_of(core, slots[core][0]), random.below(3),
                 random.below(2048), random.below(2000), random.below(2), 0);
  endtask

  // New BASE values, so that each commit moves every address
  task automatic write_bases();
    for (int k = 0; k < 4; k++)
      ring.write(8'(k), random.next());
  endtask

  task automatic resets_around_commit();
    bit          commit_done;
    int unsigned ready_min;
    int unsigned ready_max;

    watermarks_on = 0;
    for (int core = 0; core < 4; core++)
      wm.update(core, slots[core][0], wm.gen_of(core, slots[core][0]), 8191);
    memory.latency_min = 2;
    memory.latency_max = 20;
    wait_cycles(40);

    // No handshake in progress, at times right after one completed. The
    // block loads nothing and stays closed until a later commit.
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        wait_cycles(random.range(0, 30));
      core_reset(random.range(1, 8));
      push_complete_request();
      expect_ready_low(400, "after a core reset with no commit in progress");
      expect_status(2'b00, "after a core reset with no commit in progress");
      write_bases();
      ring.commit();
      wait_status_idle();
      if (i % 2 == 0)
        drain(20000);
    end
    drain(20000);

    // Commit held across the reset. The block must load it with no other
    // commit, and every request after it must use it.
    ready_min = 1000;
    ready_max = 0;
    for (int unsigned offset = 0; offset < RELEASE_SWEEP; offset++) begin
      hold_reset = 1;
      wait_cycles(4);
      write_bases();
      commit_done = 0;
      fork
        begin
          ring.commit();
          commit_done = 1;
        end
      join_none
      wait_cycles(1);
      while (ring.schedule.size() > 0)
        @(posedge core_clk);
      wait_cycles(offset);
      push_complete_request();
      hold_reset = 0;
      while (!commit_done)
        @(posedge core_clk);
      wait_status_idle();
      drain(20000);
      if (ports.ready_edge < ready_min)
        ready_min = ports.ready_edge;
      if (ports.ready_edge > ready_max)
        ready_max = ports.ready_edge;
    end
    $display("commit held across a core reset: req_ready first 1 at edge %0d to %0d after the release",
             ready_min, ready_max);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;

    commit_config(random_config(16));
    start_watermarks(40);
    memory.arready_percent = 90;
    memory.latency_min     = 2;
    memory.latency_max     = 60;
    mc.ready_percent       = 85;
    fork
      run_traffic(request_total, 0, 10);
    join_none

    // Traffic and addresses must not change. The first byte that the node
    // can take opens a read of BASE0, which the reset cleared.
    wait_cycles(600);
    ring.pulse_reset(random.range(1, 4));
    ring.read(8'h00, value);
    if (value !== 32'h0)
      fail($sformatf("BASE0 reads %08h after a ring reset", value));
    ring.check_registers();
    expect_status(2'b00, "after a ring reset");
    wait_cycles(800);
    commit_config(random_config(16));

    // Ring reset during a commit. Only the committed set or the old one may
    // be used, never the values written after the reset.
    wait_cycles(400);
    ring.write_config(random_config(16));
    ring.commit();
    wait_cycles(random.range(0, 20));
    ring.pulse_reset(random.range(1, 3));
    ring.write_config(random_config(16));
    wait_cycles(1000);
    commit_config(random_config(16));

    while (traffic_on)
      @(posedge core_clk);
    drain(100000);
  endtask

  task automatic test_config();
    cfg_t        third;
    cfg_t        fourth;
    logic [31:0] value;
    logic [7:0]  reply [6];
    logic [7:0]  unused [6];

    unused = '{8'h0A, 8'h0E, 8'h10, 8'h19, 8'h8F, 8'hFF};

    commit_config(random_config(16));

    // Register file, widths and unused addresses
    for (int address = 0; address < 10; address++)
      ring.write(8'(address), random.next());
    ring.check_registers();
    foreach (unused[i]) begin
      logic [7:0] address;
      address = unused[i];
      ring.write(address, random.next());
      ring.read(address, value);
      if (value !== 32'h0)
        fail($sformatf("unused address %02h reads %08h", address, value));
    end
    ring.write(8'h0F, 32'hFFFF_FFFF);
    expect_status(2'b00, "after a write to STATUS");
    ring.check_registers();

    // Packets for other nodes and responses pass with no effect
    for (int i = 0; i < 6; i++) begin
      ring.transfer(2'(i % 4), 6'(random.range(1, 63)), 8'(random.below(10)), random.next(), reply);
      ring.transfer(2'd3, 6'(random.below(64)), 8'(random.below(16)), random.next(), reply);
    end
    ring.check_registers();
    expect_status(2'b00, "after packets for other nodes");

    // Commits during traffic
    start_watermarks(40);
    memory.arready_percent = 85;
    memory.latency_min     = 2;
    memory.latency_max     = 50;
    mc.ready_percent       = 85;
    fork
      run_traffic(request_total, 0, 8);
    join_none
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random.range(100, 600));
      commit_config(random_config(24));
    end
    while (traffic_on)
      @(posedge core_clk);
    drain(100000);
    watermarks_on = 0;

    // A commit held by a gated request, one pending behind it and one more
    // that merges with the pending one. The pending commit copies the
    // registers as they are when the first handshake ends.
    set_row(0, 9, 0, 0, 20);
    push_request(0, 9, 0, 0, 4, 20, 1, 0);
    wait_cycles(60);
    third  = random_config(16);
    fourth = random_config(16);
    ring.write_config(third);
    ring.commit();
    expect_status(2'b01, "with a commit held by a gated request");
    ring.defer_snapshot = 1;
    ring.commit();
    expect_status(2'b11, "with a second commit pending");
    ring.write_config(fourth);
    ring.commit();
    expect_status(2'b11, "after a third commit");
    ring.defer_snapshot = 0;
    configs.push_back(fourth);
    for (int i = 0; i < 6; i++)
      push_request(0, 9, 0, i % 3, random.below(2048), random.below(20), random.below(8), random.below(4));
    wait_cycles(100);
    set_row(0, 9, 0, 8191, 10);
    wait_status_idle();
    drain(20000);
    for (int i = 0; i < 6; i++)
      push_request(0, 9, 0, i % 3, random.below(2048), random.below(2000), random.below(8), random.below(16));
    drain(20000);
  endtask

  task automatic test_mixed();
    int unsigned third;
    commit_config(random_config(24));
    start_watermarks(30);
    memory.arready_percent   = 80;
    memory.latency_min       = 1;
    memory.latency_max       = 100;
    memory.slow_percent      = 2;
    memory.error_percent     = 3;
    memory.malformed_percent = 6;
    memory.rvalid_percent    = 90;
    mc.ready_percent         = 85;
    mc.stall_percent         = 0;
    mc.gap_percent           = 10;
    third = request_total / 3;
    fork
      run_traffic(request_total, 0, 12);
    join_none
    while (mc.sent < third)
      @(posedge core_clk);
    commit_config(random_config(24));
    mc.stall_percent = 1;
    while (mc.sent < 2 * third)
      @(posedge core_clk);
    mc.stall_percent = 0;
    if (random.chance(50)) begin
      core_reset(random.range(1, 10));
      wait_cycles(100);
      commit_config(random_config(24));
    end else begin
      ring.pulse_reset(random.range(1, 4));
      ring.check_registers();
      commit_config(random_config(24));
    end
    while (traffic_on)
      @(posedge core_clk);
    drain(100000);
  endtask

  // Aligned requests with nothing stalling. Every window of an aligned
  // request is one decoded tile, so windows are counted.
  task automatic test_workload();
    cfg_t        cfg;
    int unsigned warm_up;
    int unsigned span;
    int unsigned first;
    int unsigned start_windows;
    int unsigned start_beats;
    longint      start_cycle;
    int unsigned tiles;
    int unsigned beats;

    warm_up = 500;
    span    = 3000;
    void'($value$plusargs("span=%d", span));
    cfg       = random_config(0);
    cfg.delay = 8;
    commit_config(cfg);
    for (int core = 0; core < 4; core++)
      for (int i = 0; i < 3; i++) begin
        slots[core][i] = 4'(4 * i + core);
        wm.update(core, slots[core][i], 0, 8191);
      end
    wait_cycles(20);
    memory.arready_percent = 100;
    memory.latency_min     = 8;
    memory.latency_max     = 8;
    memory.in_order        = 1;
    mc.ready_percent       = 100;
    mc.gap_percent         = 0;

    traffic_on = 1;
    fork
      while (traffic_on) begin
        while (mc.queue.size() >= 4)
          @(posedge core_clk);
        if (traffic_on) begin
          first = random.below(4);
          mc.push('{pic: slots[first][random.below(3)], gen: 1'b0, core: 2'(first), plane: 2'(random.below(3)),
                    x: 11'(random.below(512) * 4), y: 11'(random.below(2000)), w: 3'd7, h: 4'd3,
                    tag: 8'(next_tag)});
          next_tag++;
        end
      end
    join_none

    while (window_count == 0)
      @(posedge core_clk);
    wait_cycles(warm_up);
    start_cycle   = cycle;
    start_windows = window_count;
    start_beats   = beat_count;
    wait_cycles(span);
    tiles = window_count - start_windows;
    beats = beat_count - start_beats;
    $display("workload: %0d windows and %0d read beats in %0d cycles", tiles, beats, cycle - start_cycle);
    $display("FIGURE tiles_per_kcycle %0d", (tiles * 1000) / int'(cycle - start_cycle));
    $display("FIGURE lanes %0d", rfd_pkg::LANES);
    traffic_on = 0;
    drain(20000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_test();
    watermarks_on = 0;
    $display("test %s: %0d requests, %0d windows (%0d with err), %0d reads (%0d read errors, %0d format errors), peak %0d outstanding, %0d held requests, %0d core resets, %0d cycles",
             test_name, accepted_count, window_count, error_windows, beat_count, read_errors, format_tiles,
             ports.peak_outstanding, held_requests, core_resets, cycle);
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
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait_cycles(max_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
    finish_test();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": request_total = 0;
      "gate":     request_total = 0;
      default:    request_total = 250;
    endcase
    void'($value$plusargs("requests=%d", request_total));

    start_up();
    case (test_name)
      "basic":      test_basic();
      "stalls":     test_stalls();
      "errors":     test_errors();
      "gate":       test_gate();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "config":     test_config();
      "mixed":      test_mixed();
      "workload":   test_workload();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
