`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// vpf_tb.sv : self-checking testbench of vpf_top
// ---------------------------------------------------------------------------
module vpf_tb;

  import vpf_pkg::*;

  // =========================================================================
  // Settings
  // =========================================================================
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam real RING_PHASE_NS     = 0.37;
  localparam int  RING_TIMEOUT      = 64;
  localparam int  RING_BROADCAST_TIMEOUT = 128;
  localparam int  NODE_BROADCAST    = 15;
  localparam int  RING_LOST_WAIT    = 120;
  localparam int  STALL_LIMIT       = 80000;
  localparam int  MAX_VOLUMES       = 16;
  localparam int  ERROR_PRINTS      = 40;
  localparam int  SLAB_LATENCY      = 512;

  localparam int  REG_GEOM_NX       = 8'h00;
  localparam int  REG_GEOM_NY       = 8'h01;
  localparam int  REG_GEOM_NS       = 8'h02;
  localparam int  REG_COMMIT        = 8'h03;
  localparam int  REG_STATE         = 8'h04;
  localparam int  REG_THRESH        = 8'h40;
  localparam int  REG_STATUS        = 8'hFF;

  // Beat as stored from the case files: {tuser, tlast, tdata}
  typedef logic [257:0] beat_t;
  typedef beat_t        beat_queue_t[$];

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  real  period_ns      = 1.0;
  real  ring_period_ns = 10.013;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring period is slightly off a whole number of clk periods so that its
  // edges sweep every phase of clk. The main sequence sets it at time zero.
  initial begin
    #(RING_PHASE_NS);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // =========================================================================
  // Design under test
  // =========================================================================
  logic [255:0] vol_tdata      = '0;
  logic         vol_tvalid     = 1'b0;
  logic         vol_tlast      = 1'b0;
  logic         vol_tuser      = 1'b0;
  logic         vol_tready;
  logic [255:0] fill_tdata     = '0;
  logic         fill_tvalid    = 1'b0;
  logic         fill_tlast     = 1'b0;
  logic         fill_tuser     = 1'b0;
  logic         fill_tready;
  logic [255:0] filt_tdata;
  logic         filt_tvalid;
  logic         filt_tlast;
  logic         filt_tuser;
  logic         filt_tready    = 1'b0;
  logic [255:0] spill_tdata;
  logic         spill_tvalid;
  logic         spill_tlast;
  logic         spill_tuser;
  logic         spill_tready   = 1'b0;
  logic [15:0]  ring_din       = '0;
  logic         ring_din_valid = 1'b0;
  logic [15:0]  ring_dout;
  logic         ring_dout_valid;
  logic         scan_en        = 1'b0;
  logic [32:0]  scan_in        = '0;
  logic [32:0]  scan_out;

  vpf_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .vol_tdata       (vol_tdata),
    .vol_tvalid      (vol_tvalid),
    .vol_tlast       (vol_tlast),
    .vol_tuser       (vol_tuser),
    .vol_tready      (vol_tready),
    .fill_tdata      (fill_tdata),
    .fill_tvalid     (fill_tvalid),
    .fill_tlast      (fill_tlast),
    .fill_tuser      (fill_tuser),
    .fill_tready     (fill_tready),
    .filt_tdata      (filt_tdata),
    .filt_tvalid     (filt_tvalid),
    .filt_tlast      (filt_tlast),
    .filt_tuser      (filt_tuser),
    .filt_tready     (filt_tready),
    .spill_tdata     (spill_tdata),
    .spill_tvalid    (spill_tvalid),
    .spill_tlast     (spill_tlast),
    .spill_tuser     (spill_tuser),
    .spill_tready    (spill_tready),
    .ring_din        (ring_din),
    .ring_din_valid  (ring_din_valid),
    .ring_dout       (ring_dout),
    .ring_dout_valid (ring_dout_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================
  string   test_name;
  string   case_name;
  string   case_dir;
  string   dma_mode;
  int      seed;
  int      errors              = 0;
  longint  cycle               = 0;
  longint  last_progress       = 0;
  longint  max_cycles          = 1000000;
  bit      core_armed          = 1'b0;
  bit      core_x_armed        = 1'b0;
  bit      ring_armed          = 1'b0;
  bit      traffic_on          = 1'b0;
  bit      geom_hold           = 1'b0;
  bit      run_done            = 1'b0;
  int      core_resets         = 0;
  int      ring_resets         = 0;
  int      core_reset_edges    = 0;
  int      ring_reset_edges    = 0;
  int      shortest_core_reset = 0;
  int      shortest_ring_reset = 0;
  realtime core_reset_fall     = 0.0;
  bit      core_in_reset;
  string   checks_run[$];

  // Case contents
  beat_queue_t vol_beats;
  beat_queue_t fill_beats;
  beat_queue_t filt_beats;
  beat_queue_t spill_beats;
  int  vol_volume[$];
  int  fill_volume[$];
  int  vol_vstart[$];
  int  fill_vstart[$];
  int  filt_vstart[$];
  int  spill_vstart[$];
  int  volumes = 0;
  int  meta_nx[MAX_VOLUMES];
  int  meta_ny[MAX_VOLUMES];
  int  meta_ns[MAX_VOLUMES];

  int  line_volume[$];
  byte line_stream[$];
  int  line_node[$];
  int  line_addr[$];
  int  line_data[$];
  bit  line_done[$];
  int  lines_left_f[MAX_VOLUMES];
  int  lines_left_v[MAX_VOLUMES];

  // Register values last written, for idempotent accesses
  int  geom_value[3];
  int  thresh_value[LANES];
  int  shadow_value[LANES][64];
  bit  takeup_outstanding = 1'b1;

  // Stream positions
  int      vol_pos           = 0;
  int      fill_pos          = 0;
  int      filt_exp          = 0;
  int      spill_exp         = 0;
  int      vol_junk          = 0;
  int      fill_junk         = 0;
  int      vol_junk_pos      = 0;
  int      fill_junk_pos     = 0;
  bit      vol_offer_junk    = 1'b0;
  bit      fill_offer_junk   = 1'b0;
  bit      vol_withdraw      = 1'b0;
  bit      fill_withdraw     = 1'b0;
  int      vol_last_started  = -1;
  int      fill_last_started = -1;
  int      vol_stop_before   = 1 << 30;
  int      fill_stop_before  = 1 << 30;
  longint  vol_taken         = 0;
  longint  fill_taken        = 0;
  longint  junk_taken        = 0;
  longint  filt_checked      = 0;
  longint  spill_checked     = 0;
  realtime fill_offer_time[MAX_VOLUMES];
  realtime brick_time[$];
  realtime first_fill_time = 0.0;
  realtime last_filt_time  = 0.0;
  int      vol_wake_edges  = -1;
  int      fill_wake_edges = -1;
  longint  fill_ring_hold  = 0;

  // Geometry written after the latch (geometry run). The geometry lines of
  // volume v+1 start once volume v has latched its own, and the rest of v's
  // fill and its first vol_ beat wait for them. Volume v is then filled,
  // filtered and spilled while the registers already hold the next geometry.
  bit      geom_late         = 1'b0;
  int      geom_late_volumes = 0;
  longint  geom_late_hold    = 0;

  // Random stalls in percent
  int vol_gap_pct     = 0;
  int fill_gap_pct    = 0;
  int filt_stall_pct  = 0;
  int spill_stall_pct = 0;

  // A long gap on vol_ after the third beat of bricks 8 to 15 of volume 1,
  // one brick for each lane. The lane's other work drains meanwhile, so a
  // brick that is started before its fourth plane arrives shows.
  int brick_gap_cycles = 0;
  int vol_hold         = 0;
  int brick_gaps       = 0;

  // Ring host
  bit          ring_busy         = 1'b0;
  bit          ring_outstanding  = 1'b0;
  int          ring_epoch        = 0;
  int          ring_rsp_count    = 0;
  logic [15:0] ring_rsp_header   = '0;
  logic [15:0] ring_rsp_data     = '0;
  bit          ring_rsp_in_frame = 1'b0;
  logic [15:0] ring_frame_header = '0;
  longint      ring_accesses     = 0;
  longint      ring_refused_seen = 0;
  longint      ring_lost_seen    = 0;
  longint      ring_words_out    = 0;

  initial begin
    geom_value         = '{0, 64, 1};
    for (int volume = 0; volume < MAX_VOLUMES; volume++) fill_offer_time[volume] = 1.0e30;
    for (int lane = 0; lane < LANES; lane++) thresh_value[lane] = 0;
  end

  // =========================================================================
  // Reporting
  // =========================================================================
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_PRINTS) $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  function automatic void note_check(input string name);
    foreach (checks_run[index]) if (checks_run[index] == name) return;
    checks_run.push_back(name);
  endfunction

  function automatic string beat_text(input beat_t beat);
    return $sformatf("user %0d last %0d data %064h", beat[257], beat[256], beat[255:0]);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================
  function automatic bit comment_line(input string line);
    if (line.len() == 0) return 1'b1;
    if (line[0] == "#" || line[0] == "\n" || line[0] == "\r") return 1'b1;
    return 1'b0;
  endfunction

  function automatic beat_queue_t read_beats(input string name);
    beat_queue_t  beats;
    int           handle;
    int           code;
    string        line;
    logic [7:0]   flags;
    logic [255:0] data;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/%s", case_dir, name));
      return beats;
    end
    while (!$feof(handle)) begin
      line = "";
      code = $fgets(line, handle);
      if (code == 0) break;
      if (comment_line(line)) continue;
      code = $sscanf(line, "%h %h", flags, data);
      if (code != 2) begin
        fail($sformatf("%s: unparsed line '%s'", name, line));
        continue;
      end
      beats.push_back({flags[1], flags[0], data});
    end
    $fclose(handle);
    if (beats.size() == 0) fail($sformatf("%s holds no beats", name));
    return beats;
  endfunction

  task automatic index_volumes(input beat_queue_t beats, input string name, output int starts[$], output int owner[$]);
    int volume;
    volume = -1;
    starts = {};
    owner  = {};
    for (int index = 0; index < beats.size(); index++) begin
      if (beats[index][257]) begin
        volume = volume + 1;
        starts.push_back(index);
      end
      if (volume < 0) fail($sformatf("%s: beat %0d comes before the first volume start", name, index));
      owner.push_back(volume);
    end
  endtask

  task automatic read_ring_lines();
    int    handle;
    int    code;
    string line;
    string stream;
    int    volume;
    int    node;
    int    address;
    int    data;
    lines_left_f = '{default: 0};
    lines_left_v = '{default: 0};
    handle = $fopen({case_dir, "/ring.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/ring.txt", case_dir));
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      code = $fgets(line, handle);
      if (code == 0) break;
      if (comment_line(line)) continue;
      code = $sscanf(line, "%d %s %h %h %h", volume, stream, node, address, data);
      if (code != 5 || (stream != "f" && stream != "v") || volume < 0 || volume >= MAX_VOLUMES) begin
        fail($sformatf("ring.txt: unparsed line '%s'", line));
        continue;
      end
      line_volume.push_back(volume);
      line_stream.push_back(stream[0]);
      line_node.push_back(node);
      line_addr.push_back(address);
      line_data.push_back(data);
      line_done.push_back(1'b0);
      if (stream == "f") lines_left_f[volume] += 1;
      else lines_left_v[volume] += 1;
    end
    $fclose(handle);
  endtask

  task automatic read_meta();
    int    handle;
    int    code;
    string line;
    string key;
    string word;
    int    values[MAX_VOLUMES];
    handle = $fopen({case_dir, "/meta.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s/meta.txt", case_dir));
      return;
    end
    dma_mode = "";
    while (!$feof(handle)) begin
      line = "";
      code = $fgets(line, handle);
      if (code == 0) break;
      if (comment_line(line)) continue;
      code = $sscanf(line, "%s", key);
      if (key == "volumes") begin
        code = $sscanf(line, "%s %d", key, volumes);
      end else if (key == "dma") begin
        code = $sscanf(line, "%s %s", key, word);
        dma_mode = word;
      end else if (key == "nx" || key == "ny" || key == "ns") begin
        values = '{default: 0};
        code = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", key,
                       values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                       values[8], values[9], values[10], values[11], values[12], values[13], values[14], values[15]);
        for (int volume = 0; volume < MAX_VOLUMES; volume++) begin
          if (key == "nx") meta_nx[volume] = values[volume];
          if (key == "ny") meta_ny[volume] = values[volume];
          if (key == "ns") meta_ns[volume] = values[volume];
        end
      end
    end
    $fclose(handle);
    if (volumes < 1 || volumes > MAX_VOLUMES) fail($sformatf("meta.txt: volumes %0d", volumes));
    if (dma_mode != "file" && dma_mode != "loop" && dma_mode != "constant")
      fail($sformatf("meta.txt: dma mode '%s'", dma_mode));
  endtask

  task automatic load_case();
    int owner[$];
    int bricks;
    case_dir    = {"tests/cases/", case_name};
    read_meta();
    vol_beats   = read_beats("vol.txt");
    fill_beats  = read_beats("fill.txt");
    filt_beats  = read_beats("filt.txt");
    spill_beats = read_beats("spill.txt");
    read_ring_lines();
    index_volumes(vol_beats, "vol.txt", vol_vstart, vol_volume);
    index_volumes(fill_beats, "fill.txt", fill_vstart, fill_volume);
    index_volumes(filt_beats, "filt.txt", filt_vstart, owner);
    index_volumes(spill_beats, "spill.txt", spill_vstart, owner);
    if (vol_vstart.size() != volumes || fill_vstart.size() != volumes ||
        filt_vstart.size() != volumes || spill_vstart.size() != volumes)
      fail($sformatf("case %s: volume starts %0d %0d %0d %0d against %0d volumes", case_name,
                     vol_vstart.size(), fill_vstart.size(), filt_vstart.size(), spill_vstart.size(), volumes));
    if (filt_beats.size() != vol_beats.size() || spill_beats.size() != vol_beats.size())
      fail("case: vol, filt and spill beat counts differ");
    bricks = 0;
    for (int volume = 0; volume < volumes; volume++) bricks += meta_nx[volume] * meta_ny[volume] * meta_ns[volume];
    if (4 * bricks != vol_beats.size()) fail("case: meta.txt geometry does not match vol.txt");
    $display("case %s: %0d volumes, %0d vol beats, %0d fill beats, %0d ring lines, dma %s",
             case_name, volumes, vol_beats.size(), fill_beats.size(), line_volume.size(), dma_mode);
  endtask

  // =========================================================================
  // Watchdog
  // =========================================================================
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!run_done && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer or ring response for %0d cycles (vol %0d/%0d fill %0d/%0d filt %0d/%0d spill %0d/%0d)",
                     STALL_LIMIT, vol_pos, vol_beats.size(), fill_pos, fill_beats.size(),
                     filt_exp, filt_beats.size(), spill_exp, spill_beats.size()));
      finish_run();
    end
    if (!run_done && cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
  end

  // =========================================================================
  // Reset and unknown-output checks
  // =========================================================================
  // Handshake outputs are judged from the third edge of the first core reset,
  // the other control outputs from its release, since the state before is free.
  // The reset is judged at an edge only when rst_n fell before it
  always @(posedge clk) begin
    core_in_reset = !rst_n && core_reset_fall < $realtime;
    if (core_in_reset) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 3) core_armed = 1'b1;
      if (core_armed && (vol_tready !== 1'b0 || fill_tready !== 1'b0 || filt_tvalid !== 1'b0 || spill_tvalid !== 1'b0))
        fail($sformatf("handshake output not low in core reset (vol_tready %b fill_tready %b filt_tvalid %b spill_tvalid %b)",
                       vol_tready, fill_tready, filt_tvalid, spill_tvalid));
    end else if (rst_n) begin
      core_reset_edges = 0;
      if (core_armed) core_x_armed = 1'b1;
    end
    // scan_out is left out: in the netlist each chain ends on a datapath
    // flop without a reset, so it carries data, not control, in this mode.
    if (core_x_armed && $isunknown({vol_tready, fill_tready, filt_tvalid, filt_tlast, filt_tuser,
                                    spill_tvalid, spill_tlast, spill_tuser}))
      fail($sformatf("control output unknown: vol_tready %b fill_tready %b filt %b%b%b spill %b%b%b",
                     vol_tready, fill_tready, filt_tvalid, filt_tlast, filt_tuser,
                     spill_tvalid, spill_tlast, spill_tuser));
  end

  // From a core reset to the first fill_tuser beat, which latches the
  // geometry, vol_ takes at most one beat every two cycles.
  bit vol_before_latch = 1'b0;
  bit vol_taken_before = 1'b0;

  always @(posedge clk) begin : discard_rate
    bit taken;
    taken = rst_n && vol_tvalid && vol_tready === 1'b1;
    if (!rst_n) vol_before_latch = 1'b1;
    if (vol_before_latch && taken) begin
      note_check("vol_ beats before the geometry latch at most one every two cycles");
      if (vol_taken_before) fail("vol_ beats taken in consecutive cycles before the geometry latch");
    end
    vol_taken_before = taken;
    if (rst_n && fill_tvalid && fill_tuser && fill_tready === 1'b1) vol_before_latch = 1'b0;
  end

  // The four handshake outputs fall with rst_n, without a clock edge
  always @(negedge rst_n) core_reset_fall = $realtime;

  always @(negedge rst_n) begin
    #0.05;
    if (core_armed && !rst_n) begin
      note_check("handshake outputs low 50 ps after rst_n falls");
      if (vol_tready !== 1'b0 || fill_tready !== 1'b0 || filt_tvalid !== 1'b0 || spill_tvalid !== 1'b0)
        fail("handshake output still high 50 ps after rst_n fell");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges = ring_reset_edges + 1;
      if (ring_armed && ring_reset_edges >= 4 && ring_dout_valid !== 1'b0) fail("ring_dout_valid high in ring reset");
    end else begin
      if (ring_reset_edges > 0) begin
        ring_armed = 1'b1;
        if (shortest_ring_reset == 0 || ring_reset_edges < shortest_ring_reset) shortest_ring_reset = ring_reset_edges;
      end
      ring_reset_edges = 0;
    end
    if (ring_armed && $isunknown({ring_dout_valid, ring_dout}))
      fail($sformatf("ring output unknown: valid %b data %h", ring_dout_valid, ring_dout));
  end

  // =========================================================================
  // First cycles after a core reset
  // =========================================================================
  // The synchronizer, the distribution stage and the port flops hold the
  // block in reset for four clk edges after rst_n rises, so no handshake
  // output may be high at those edges. A fill_ beat offered in the first
  // cycle transfers on the fifth edge. The vol_ beat offered then is only
  // timed, since its edge is not specified.
  int  core_low_edges      = 0;
  int  release_edge        = 0;
  bit  vol_first_offered   = 1'b0;
  bit  fill_first_offered  = 1'b0;
  bit  vol_first_user      = 1'b0;
  bit  vol_edge1           = 1'b0;
  bit  fill_edge1          = 1'b0;
  int  vol_first_edge      = 0;
  int  fill_first_edge     = 0;
  int  first_cycle_resets  = 0;
  int  vol_first_count     = 0;
  int  vol_first_earliest  = 0;
  int  vol_first_latest    = 0;
  int  fill_first_count    = 0;

  always @(posedge clk) begin : core_release
    if (!rst_n) begin
      if (core_reset_fall < $realtime) core_low_edges = core_low_edges + 1;
      release_edge = 0;
    end else if (core_low_edges > 0) begin
      if (shortest_core_reset == 0 || core_low_edges < shortest_core_reset) shortest_core_reset = core_low_edges;
      core_low_edges     = 0;
      release_edge       = 1;
      vol_first_offered  = vol_tvalid;
      vol_first_user     = vol_tuser;
      fill_first_offered = fill_tvalid;
      vol_edge1          = vol_tvalid;
      fill_edge1         = fill_tvalid;
      vol_first_edge     = 0;
      fill_first_edge    = 0;
      if (traffic_on) first_cycle_resets = first_cycle_resets + 1;
    end else if (release_edge > 0 && release_edge < 1000) begin
      release_edge = release_edge + 1;
    end

    if (core_armed && release_edge >= 1 && release_edge <= 4) begin
      note_check("handshake outputs low at the first four clk edges after rst_n rises");
      if (vol_tready !== 1'b0 || fill_tready !== 1'b0 || filt_tvalid !== 1'b0 || spill_tvalid !== 1'b0)
        fail($sformatf("handshake output high at clk edge %0d after rst_n rose (vol_tready %b fill_tready %b filt_tvalid %b spill_tvalid %b)",
                       release_edge, vol_tready, fill_tready, filt_tvalid, spill_tvalid));
    end

    if (release_edge >= 1 && vol_first_offered && vol_first_edge == 0) begin
      if (vol_tvalid !== 1'b1) vol_first_offered = 1'b0;
      else if (vol_tready === 1'b1) vol_first_edge = release_edge;
      if (vol_first_edge > 0 && !vol_first_user && core_armed) begin
        vol_first_count = vol_first_count + 1;
        if (vol_first_earliest == 0 || vol_first_edge < vol_first_earliest) vol_first_earliest = vol_first_edge;
        if (vol_first_edge > vol_first_latest) vol_first_latest = vol_first_edge;
      end
    end
    if (release_edge >= 1 && fill_first_offered && fill_first_edge == 0) begin
      if (fill_tvalid !== 1'b1) fill_first_offered = 1'b0;
      else if (fill_tready === 1'b1) fill_first_edge = release_edge;
    end
    if (core_armed && fill_first_offered && release_edge == 5) begin
      note_check("fill_ beat offered in the first cycle after a core reset taken on the fifth edge");
      fill_first_count = fill_first_count + 1;
      if (fill_first_edge != 5)
        fail($sformatf("fill_ beat offered in the first cycle after rst_n rose not taken on the fifth clk edge (taken on %0d)",
                       fill_first_edge));
    end
  end

  // =========================================================================
  // Output rule checkers
  // =========================================================================
  int     filt_rule_errors;
  int     spill_rule_errors;
  longint filt_rule_checked;
  longint spill_rule_checked;

  vpf_tb_stream_check #(.WIDTH(258), .NAME("filt")) u_filt_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (core_x_armed),
    .tvalid  (filt_tvalid),
    .tready  (filt_tready),
    .payload ({filt_tuser, filt_tlast, filt_tdata}),
    .errors  (filt_rule_errors),
    .checked (filt_rule_checked)
  );

  vpf_tb_stream_check #(.WIDTH(258), .NAME("spill")) u_spill_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .armed   (core_x_armed),
    .tvalid  (spill_tvalid),
    .tready  (spill_tready),
    .payload ({spill_tuser, spill_tlast, spill_tdata}),
    .errors  (spill_rule_errors),
    .checked (spill_rule_checked)
  );

  // No input beat may be taken while the block is in reset
  always @(posedge clk) begin
    if (core_armed && !rst_n && core_reset_fall < $realtime && vol_tvalid && vol_tready === 1'b1)
      fail("vol_ beat taken in reset");
    if (core_armed && !rst_n && core_reset_fall < $realtime && fill_tvalid && fill_tready === 1'b1)
      fail("fill_ beat taken in reset");
  end

  // =========================================================================
  // Ring host
  // =========================================================================
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rsp_in_frame = 1'b0;
    end else if (ring_armed) begin
      if (ring_dout_valid === 1'b1) begin
        ring_words_out = ring_words_out + 1;
        progress();
        if (!ring_rsp_in_frame) begin
          ring_frame_header = ring_dout;
          ring_rsp_in_frame = 1'b1;
        end else begin
          ring_rsp_in_frame = 1'b0;
          if (!ring_outstanding) begin
            fail($sformatf("ring frame %04h %04h with no request outstanding", ring_frame_header, ring_dout));
          end else begin
            ring_rsp_header  = ring_frame_header;
            ring_rsp_data    = ring_dout;
            ring_outstanding = 1'b0;
            ring_rsp_count   = ring_rsp_count + 1;
          end
        end
      end else if (ring_rsp_in_frame) begin
        fail($sformatf("ring frame %04h has no data word", ring_frame_header));
        ring_rsp_in_frame = 1'b0;
      end
    end
  end

  always @(negedge ring_rst_n) begin
    ring_epoch       = ring_epoch + 1;
    ring_outstanding = 1'b0;
  end

  // One access with one request outstanding. lost is set when a ring reset
  // cut it, or when an early frame (sent at the release of a ring reset) got
  // no response. Frame words change 1 ns after the edge, or at once when early.
  task automatic ring_access(input int node, input int address, input bit write, input logic [15:0] wdata,
                             input bit early, output bit refused, output logic [15:0] rdata, output bit lost);
    int          epoch;
    int          count;
    int          waited;
    int          limit;
    logic [15:0] header;
    logic [15:0] payload;
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
    refused   = 1'b0;
    rdata     = '0;
    lost      = 1'b0;
    header    = {(write ? 2'b01 : 2'b10), node[3:0], 1'b0, 1'b0, address[7:0]};
    payload   = write ? wdata : 16'h0000;
    while (!ring_rst_n) @(posedge ring_clk);
    epoch = ring_epoch;
    count = ring_rsp_count;
    if (!early) begin
      @(posedge ring_clk);
      #1.0;
    end
    ring_outstanding = 1'b1;
    ring_din         = header;
    ring_din_valid   = 1'b1;
    @(posedge ring_clk);
    #1.0;
    ring_din         = payload;
    @(posedge ring_clk);
    #1.0;
    ring_din         = '0;
    ring_din_valid   = 1'b0;
    waited = 0;
    limit  = early ? RING_LOST_WAIT : (node == NODE_BROADCAST ? RING_BROADCAST_TIMEOUT : RING_TIMEOUT);
    while (ring_rsp_count == count && ring_epoch == epoch && waited < limit) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    ring_accesses = ring_accesses + 1;
    if (ring_epoch != epoch) begin
      lost = 1'b1;
      ring_lost_seen = ring_lost_seen + 1;
    end else if (ring_rsp_count == count) begin
      if (!early)
        fail($sformatf("ring %s of node %0d address %02h: no response in %0d ring cycles",
                       write ? "write" : "read", node, address, limit));
      ring_outstanding = 1'b0;
      lost = 1'b1;
      ring_lost_seen = ring_lost_seen + 1;
    end else if (node > LANES && node != NODE_BROADCAST) begin
      note_check("ring frame to an unused node comes back unchanged");
      if (ring_rsp_header !== header || ring_rsp_data !== payload)
        fail($sformatf("ring frame to node %0d came back as %04h %04h, sent %04h %04h",
                       node, ring_rsp_header, ring_rsp_data, header, payload));
    end else begin
      refused = ring_rsp_header[9];
      rdata   = ring_rsp_data;
      if (refused) ring_refused_seen = ring_refused_seen + 1;
      if (ring_rsp_header[15:14] != 2'b11 || ring_rsp_header[13:10] != node[3:0] ||
          ring_rsp_header[8] != 1'b0 || ring_rsp_header[7:0] != address[7:0])
        fail($sformatf("ring %s of node %0d address %02h: response header %04h",
                       write ? "write" : "read", node, address, ring_rsp_header));
      if (write && ring_rsp_data !== wdata)
        fail($sformatf("ring write of node %0d address %02h: response data %04h, written %04h",
                       node, address, ring_rsp_data, wdata));
      if (!write && refused && ring_rsp_data !== 16'h0000)
        fail($sformatf("refused ring read of node %0d address %02h returned %04h", node, address, ring_rsp_data));
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input int node, input int address, input int data);
    bit          refused;
    bit          lost;
    logic [15:0] rdata;
    ring_access(node, address, 1'b1, data[15:0], 1'b0, refused, rdata, lost);
    if (lost) fail($sformatf("ring write of node %0d address %02h lost", node, address));
    if (refused) fail($sformatf("ring write of node %0d address %02h refused", node, address));
    if (node == 0 && address <= REG_GEOM_NS) geom_value[address] = data;
    if (node >= 1 && node <= LANES && address == REG_THRESH) thresh_value[node - 1] = data;
    if (node == NODE_BROADCAST && address == REG_THRESH)
      for (int lane = 0; lane < LANES; lane++) thresh_value[lane] = data;
    if (node >= 1 && node <= LANES && address < 64) shadow_value[node - 1][address] = data;
    if (node == NODE_BROADCAST && address < 64)
      for (int lane = 0; lane < LANES; lane++) shadow_value[lane][address] = data;
    if (node == 0 && address == REG_COMMIT && data[0]) takeup_outstanding = 1'b1;
  endtask

  task automatic ring_read(input int node, input int address, output logic [15:0] data);
    bit refused;
    bit lost;
    ring_access(node, address, 1'b0, 16'h0000, 1'b0, refused, data, lost);
    if (lost) fail($sformatf("ring read of node %0d address %02h lost", node, address));
    if (refused) fail($sformatf("ring read of node %0d address %02h refused", node, address));
  endtask

  task automatic ring_expect(input int node, input int address, input logic [15:0] mask, input logic [15:0] value,
                             input string what);
    logic [15:0] data;
    ring_read(node, address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: node %0d address %02h reads %04h, expected %04h under mask %04h",
                     what, node, address, data, value, mask));
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Poll a ring-domain STATUS until its core-in-reset bit has the wanted value
  task automatic wait_core_status(input int node, input bit in_reset);
    logic [15:0] data;
    int          polls;
    polls = 0;
    do begin
      ring_read(node, REG_STATUS, data);
      polls = polls + 1;
    end while (data[1] !== in_reset && polls < 200);
    if (data[1] !== in_reset) fail($sformatf("STATUS of node %0d: core-in-reset bit never read %0d", node, in_reset));
  endtask

  // Shadow writes are defined only once the last take-up has finished
  task automatic wait_takeup();
    logic [15:0] data;
    int          polls;
    if (!takeup_outstanding) return;
    polls = 0;
    do begin
      ring_read(0, REG_COMMIT, data);
      polls = polls + 1;
      if (data[0]) wait_ring_cycles(20);
    end while (data[0] && polls < 500);
    if (data[0]) fail("COMMIT stayed pending");
    takeup_outstanding = 1'b0;
  endtask

  bit idle_seen;

  task automatic wait_idle(input string what);
    logic [15:0] data;
    int          polls;
    polls = 0;
    do begin
      ring_read(0, REG_STATE, data);
      polls = polls + 1;
    end while (!data[0] && polls < 100);
    idle_seen = data[0];
    if (!data[0]) fail($sformatf("STATE never showed the partition clocks stopped (%s)", what));
    else $display("%0t ns: partition clocks stopped (%s), %0d STATE reads", $realtime, what, polls);
  endtask

  // =========================================================================
  // Ring lines of the case
  // =========================================================================
  function automatic bit lines_ready(input byte stream, input int volume);
    for (int index = 0; index <= volume && index < MAX_VOLUMES; index++)
      if ((stream == "f" ? lines_left_f[index] : lines_left_v[index]) > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void mark_line(input int index);
    if (line_done[index]) return;
    line_done[index] = 1'b1;
    if (line_stream[index] == "f") lines_left_f[line_volume[index]] -= 1;
    else lines_left_v[line_volume[index]] -= 1;
  endfunction

  task automatic do_line(input int index);
    ring_write(line_node[index], line_addr[index], line_data[index]);
    mark_line(index);
  endtask

  // Geometry lines of volume v start once volume v-1 has latched its geometry
  // (its first fill beat has transferred). Table lines of volume v start once
  // volume v-1 has started on vol_ and COMMIT reads 0.
  task automatic run_lines(input byte stream);
    int volume;
    for (int index = 0; index < line_volume.size(); index++) begin
      if (line_stream[index] != stream || line_done[index]) continue;
      volume = line_volume[index];
      if (stream == "f") begin
        while (fill_last_started < volume - 1) @(posedge clk);
      end else begin
        while (vol_last_started < volume - 1) @(posedge clk);
        if (line_node[index] != 0 || line_addr[index] != REG_COMMIT) wait_takeup();
      end
      do_line(index);
      if (geom_late && stream == "f" && volume >= 1 && lines_left_f[volume] == 0 &&
          fill_pos > fill_vstart[volume - 1] && fill_pos < fill_vstart[volume] && vol_pos <= vol_vstart[volume - 1]) begin
        geom_late_volumes = geom_late_volumes + 1;
        note_check("geometry of volume v+1 written after volume v latched, before v's input and the rest of its fill");
        $display("%0t ns: geometry of volume %0d written after volume %0d latched, at its fill beat %0d of %0d",
                 $realtime, volume, volume - 1, fill_pos - fill_vstart[volume - 1],
                 fill_vstart[volume] - fill_vstart[volume - 1]);
      end
    end
  endtask

  function automatic bit late_geometry_pending(input int volume);
    return geom_late && volume + 1 < volumes && !lines_ready("f", volume + 1);
  endfunction

  task automatic run_setup_lines();
    for (int index = 0; index < line_volume.size(); index++)
      if (line_volume[index] == 0) do_line(index);
  endtask

  // =========================================================================
  // Volume source (beamformer)
  // =========================================================================
  function automatic int next_plain(input bit fill, input int position);
    int index;
    int size;
    size  = fill ? fill_beats.size() : vol_beats.size();
    index = position;
    for (int step = 0; step < size; step++) begin
      if (index >= size) index = 0;
      if (!(fill ? fill_beats[index][257] : vol_beats[index][257])) return index;
      index = index + 1;
    end
    return 0;
  endfunction

  function automatic bit vol_may_offer();
    int volume;
    if (!traffic_on || vol_pos >= vol_beats.size()) return 1'b0;
    if (vol_beats[vol_pos][257]) begin
      volume = vol_volume[vol_pos];
      if (volume >= vol_stop_before || !lines_ready("v", volume) || late_geometry_pending(volume)) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin : vol_source
    bit taken;
    int volume;
    taken = vol_tvalid && vol_tready === 1'b1;
    if (vol_tvalid && vol_wake_edges >= 0) begin
      vol_wake_edges = vol_wake_edges + 1;
      if (vol_wake_edges <= 2 && vol_tready !== 1'b0) fail("vol_tready high within 2 cycles of a wake from idle");
      if (vol_wake_edges >= 2) vol_wake_edges = -1;
    end
    if (taken) begin
      progress();
      if (vol_offer_junk) begin
        junk_taken   = junk_taken + 1;
        vol_junk     = vol_junk - 1;
        vol_junk_pos = next_plain(1'b0, vol_junk_pos + 1);
      end else begin
        volume = vol_volume[vol_pos];
        if (vol_beats[vol_pos][257]) begin
          vol_last_started = volume;
          note_check("first vol_ beat of a volume taken only after its fill was offered");
          if (fill_offer_time[volume] >= $realtime)
            fail($sformatf("first vol_ beat of volume %0d taken before its fill was offered", volume));
        end
        if ((vol_pos - vol_vstart[volume]) % 4 == 0) brick_time.push_back($realtime);
        if (brick_gap_cycles > 0 && volume == 1 && (vol_pos - vol_vstart[1]) % 4 == 2 &&
            (vol_pos - vol_vstart[1]) / 4 >= 8 && (vol_pos - vol_vstart[1]) / 4 < 16) begin
          vol_hold   = brick_gap_cycles;
          brick_gaps = brick_gaps + 1;
          note_check("long vol_ gap inside one brick of every lane");
        end
        vol_pos   = vol_pos + 1;
        vol_taken = vol_taken + 1;
      end
    end
    if (vol_withdraw) begin
      vol_withdraw = 1'b0;
      vol_tvalid  <= 1'b0;
    end else if (!vol_tvalid || taken) begin
      if (vol_hold > 0) begin
        vol_hold = vol_hold - 1;
        vol_tvalid <= 1'b0;
      end else if (vol_gap_pct > 0 && $urandom_range(99) < vol_gap_pct) begin
        vol_tvalid <= 1'b0;
      end else if (vol_junk > 0) begin
        vol_offer_junk = 1'b1;
        {vol_tuser, vol_tlast, vol_tdata} <= vol_beats[vol_junk_pos];
        vol_tvalid <= 1'b1;
      end else if (vol_may_offer()) begin
        vol_offer_junk = 1'b0;
        {vol_tuser, vol_tlast, vol_tdata} <= vol_beats[vol_pos];
        vol_tvalid <= 1'b1;
      end else begin
        vol_tvalid <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Fill source (DMA)
  // =========================================================================
  // In loop mode fill brick j of volume v+1 waits for spill brick j of volume v.
  function automatic bit fill_may_offer();
    int volume;
    int brick;
    int needed;
    if (!traffic_on || fill_pos >= fill_beats.size()) return 1'b0;
    volume = fill_volume[fill_pos];
    if (fill_beats[fill_pos][257]) begin
      if (geom_hold || volume >= fill_stop_before || !lines_ready("f", volume)) return 1'b0;
    end else if (late_geometry_pending(volume)) begin
      return 1'b0;
    end
    if (dma_mode == "loop" && volume > 0) begin
      brick  = (fill_pos - fill_vstart[volume]) / 4;
      needed = spill_vstart[volume - 1] + 4 * (brick + 1);
      if (needed > spill_vstart[volume]) needed = spill_vstart[volume];
      if (spill_exp < needed) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin : fill_source
    bit taken;
    taken = fill_tvalid && fill_tready === 1'b1;
    if (fill_tvalid && fill_wake_edges >= 0) begin
      fill_wake_edges = fill_wake_edges + 1;
      if (fill_wake_edges <= 2 && fill_tready !== 1'b0) fail("fill_tready high within 2 cycles of a wake from idle");
      if (fill_wake_edges >= 2) fill_wake_edges = -1;
    end
    if (taken) begin
      progress();
      if (fill_offer_junk) begin
        junk_taken    = junk_taken + 1;
        fill_junk     = fill_junk - 1;
        fill_junk_pos = next_plain(1'b1, fill_junk_pos + 1);
      end else begin
        if (fill_taken == 0) first_fill_time = $realtime;
        if (fill_beats[fill_pos][257]) fill_last_started = fill_volume[fill_pos];
        fill_pos   = fill_pos + 1;
        fill_taken = fill_taken + 1;
      end
    end
    if (fill_withdraw) begin
      fill_withdraw = 1'b0;
      fill_tvalid  <= 1'b0;
    end else if (!fill_tvalid || taken) begin
      if (fill_gap_pct > 0 && $urandom_range(99) < fill_gap_pct) begin
        fill_tvalid <= 1'b0;
      end else if (fill_junk > 0) begin
        fill_offer_junk = 1'b1;
        {fill_tuser, fill_tlast, fill_tdata} <= fill_beats[fill_junk_pos];
        fill_tvalid <= 1'b1;
      end else if (fill_may_offer()) begin
        fill_offer_junk = 1'b0;
        if (fill_beats[fill_pos][257] && fill_offer_time[fill_volume[fill_pos]] > $realtime)
          fill_offer_time[fill_volume[fill_pos]] = $realtime;
        {fill_tuser, fill_tlast, fill_tdata} <= fill_beats[fill_pos];
        fill_tvalid <= 1'b1;
      end else begin
        fill_tvalid <= 1'b0;
        if (traffic_on && fill_taken > 0 && fill_pos < fill_beats.size() && fill_beats[fill_pos][257] &&
            !lines_ready("f", fill_volume[fill_pos]))
          fill_ring_hold = fill_ring_hold + 1;
      end
    end
  end

  // Cycles in which either stream waits for the next volume's geometry
  always @(posedge clk) begin : late_geometry_hold
    bit fill_held;
    bit vol_held;
    fill_held = fill_pos < fill_beats.size() && !fill_beats[fill_pos][257] &&
                late_geometry_pending(fill_volume[fill_pos]);
    vol_held  = vol_pos < vol_beats.size() && vol_beats[vol_pos][257] && late_geometry_pending(vol_volume[vol_pos]);
    if (traffic_on && (fill_held || vol_held)) geom_late_hold = geom_late_hold + 1;
  end

  // =========================================================================
  // Filtered and spill sinks (renderer and DMA)
  // =========================================================================
  function automatic void check_beat(input bit spill, input beat_t got, input int position);
    beat_t expected;
    int    volume;
    int    start;
    int    size;
    size = spill ? spill_beats.size() : filt_beats.size();
    if (position >= size) begin
      fail($sformatf("%s: beat beyond the %0d expected: %s", spill ? "spill" : "filt", size, beat_text(got)));
      return;
    end
    expected = spill ? spill_beats[position] : filt_beats[position];
    if (got !== expected) begin
      volume = 0;
      for (int index = 0; index < volumes; index++)
        if ((spill ? spill_vstart[index] : filt_vstart[index]) <= position) volume = index;
      start = spill ? spill_vstart[volume] : filt_vstart[volume];
      fail($sformatf("%s beat %0d (volume %0d, brick %0d, plane %0d) mismatch\n    got      %s\n    expected %s",
                     spill ? "spill" : "filt", position, volume, (position - start) / 4, (position - start) % 4,
                     beat_text(got), beat_text(expected)));
    end
  endfunction

  always @(posedge clk) begin : filt_sink
    if (core_x_armed && rst_n && filt_tvalid === 1'b1 && filt_tready) begin
      progress();
      check_beat(1'b0, {filt_tuser, filt_tlast, filt_tdata}, filt_exp);
      filt_exp       = filt_exp + 1;
      filt_checked   = filt_checked + 1;
      last_filt_time = $realtime;
    end
    filt_tready <= !traffic_on ? 1'b0 : (filt_stall_pct > 0) ? ($urandom_range(99) >= filt_stall_pct) : 1'b1;
  end

  always @(posedge clk) begin : spill_sink
    if (core_x_armed && rst_n && spill_tvalid === 1'b1 && spill_tready) begin
      progress();
      check_beat(1'b1, {spill_tuser, spill_tlast, spill_tdata}, spill_exp);
      spill_exp     = spill_exp + 1;
      spill_checked = spill_checked + 1;
    end
    spill_tready <= !traffic_on ? 1'b0 : (spill_stall_pct > 0) ? ($urandom_range(99) >= spill_stall_pct) : 1'b1;
  end

  // =========================================================================
  // Resets
  // =========================================================================
  int core_resume;

  // After a core reset each source offers junk beats from inside a volume,
  // which the block must discard, and then restarts at volume core_resume.
  // A held beat from inside a volume stays offered as the first junk beat. A
  // held first beat of a volume is withdrawn while the block is in reset.
  task automatic plan_resume(input int vol_junk_beats, input int fill_junk_beats);
    int resume;
    if (vol_pos < vol_beats.size() && vol_beats[vol_pos][257]) resume = vol_volume[vol_pos];
    else if (vol_pos < vol_beats.size()) resume = vol_volume[vol_pos] + 1;
    else resume = volumes;
    if (resume >= volumes) resume = 0;
    core_resume = resume;

    if (vol_tvalid && !vol_offer_junk && !vol_tuser) begin
      vol_junk_pos   = vol_pos;
      vol_offer_junk = 1'b1;
      if (vol_junk_beats < 1) vol_junk_beats = 1;
    end else if (!vol_offer_junk) begin
      vol_junk_pos = next_plain(1'b0, vol_pos);
    end
    if (vol_tvalid && vol_tuser) vol_withdraw = 1'b1;
    vol_junk = vol_junk_beats;
    vol_pos  = vol_vstart[resume];

    if (fill_tvalid && !fill_offer_junk && !fill_tuser) begin
      fill_junk_pos   = fill_pos;
      fill_offer_junk = 1'b1;
      if (fill_junk_beats < 1) fill_junk_beats = 1;
    end else if (!fill_offer_junk) begin
      fill_junk_pos = next_plain(1'b1, fill_pos);
    end
    if (fill_tvalid && fill_tuser) fill_withdraw = 1'b1;
    fill_junk = fill_junk_beats;
    fill_pos  = fill_vstart[resume];

    filt_exp          = filt_vstart[resume];
    spill_exp         = spill_vstart[resume];
    vol_last_started  = resume - 1;
    fill_last_started = resume - 1;
    for (int volume = 0; volume < MAX_VOLUMES; volume++) fill_offer_time[volume] = 1.0e30;
  endtask

  // The reset never falls on a clk edge, where the order of events decides
  // whether the beat of that edge transfers.
  task automatic core_reset_assert(input int vol_junk_beats);
    real phase;
    phase = $realtime / (period_ns / 2.0);
    phase = phase - $floor(phase);
    if (phase < 0.1 || phase > 0.9) #(period_ns * 0.2);
    rst_n       = 1'b0;
    geom_hold   = 1'b1;
    core_resets = core_resets + 1;
    plan_resume(vol_junk_beats, 1 + $urandom_range(2));
    geom_value         = '{0, 64, 1};
    takeup_outstanding = 1'b1;
    $display("%0t ns: core reset %0d asserted, resuming at volume %0d", $realtime, core_resets, core_resume);
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles, input int vol_junk_beats);
    core_reset_assert(vol_junk_beats);
    wait_cycles(cycles);
    #(period_ns * 0.3);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    ring_rst_n  = 1'b0;
    ring_resets = ring_resets + 1;
    wait_ring_cycles(cycles);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
  endtask

  // Read after a core reset: refused while the node still sees the reset,
  // else served. A lane's threshold keeps its value across the reset. When
  // no ring_clk edge has passed since rst_n rose, the header is sent at once,
  // so that it is taken on the first ring_clk edge after the reset.
  realtime core_release_time = 0.0;
  realtime ring_edge_time    = 0.0;
  bit      ring_first_cycle  = 1'b0;

  always @(posedge rst_n) core_release_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  task automatic read_after_core_reset(input int node, input string what);
    logic [15:0] data;
    logic [15:0] expected;
    bit          refused;
    bit          lost;
    int          address;
    string       when;
    string       outcome;
    address  = (node == 0) ? REG_GEOM_NX : REG_THRESH;
    expected = (node == 0) ? 16'h0000 : thresh_value[node - 1];
    #0.01;
    ring_first_cycle = rst_n && !ring_busy && ring_edge_time < core_release_time;
    if (ring_first_cycle) note_check("ring access in the first cycle after a core reset refused or served");
    ring_access(node, address, 1'b0, 16'h0000, ring_first_cycle, refused, data, lost);
    if (lost) fail($sformatf("%s: read of node %0d after a core reset lost", what, node));
    if (refused) begin
      ring_expect(node, REG_STATUS, 16'h0001, 16'h0001, "STATUS after a refused access");
      ring_write(node, REG_STATUS, 16'h0001);
      wait_core_status(node, 1'b0);
      ring_read(node, address, data);
    end
    if (data !== expected)
      fail($sformatf("%s: node %0d address %02h reads %04h after a core reset, expected %04h",
                     what, node, address, data, expected));
    when    = "later";
    outcome = "served";
    if (ring_first_cycle) when = "in the first ring cycle after it";
    if (refused) outcome = "refused";
    $display("%0t ns: %s, read of node %0d %s, %s", $realtime, what, node, when, outcome);
  endtask

  // Access right after a core reset, then the reset values and the geometry
  // of the case. With full set, every setup line is written again, as after
  // power-up.
  task automatic core_resume_traffic(input bit full, input int first_node = 0);
    note_check("core registers at reset values after a core reset");
    read_after_core_reset(first_node, $sformatf("core reset %0d", core_resets));
    if (first_node != 0) ring_expect(0, REG_GEOM_NX, 16'hFFFF, 16'h0000, "GEOM_NX after a core reset");
    ring_expect(0, REG_GEOM_NY, 16'h007F, 16'd64, "GEOM_NY after a core reset");
    ring_expect(0, REG_GEOM_NS, 16'hFFFF, 16'd1, "GEOM_NS after a core reset");
    ring_expect(0, REG_COMMIT, 16'h0001, 16'h0001, "COMMIT after a core reset");
    ring_expect(0, REG_STATE, 16'h0002, 16'h0000, "STATE prefill bit after a core reset");
    for (int index = 0; index < line_volume.size(); index++) begin
      if (full ? line_volume[index] == 0 : (line_stream[index] == "f" && line_volume[index] <= core_resume))
        ring_write(line_node[index], line_addr[index], line_data[index]);
      if (line_volume[index] <= core_resume) mark_line(index);
    end

    // The fill of the first volume is offered only now, so every vol_ beat
    // without vol_tuser must already have been taken.
    note_check("vol_ beats without vol_tuser taken before the geometry latch after a core reset");
    if (vol_junk > 0)
      fail($sformatf("%0d vol_ beats without vol_tuser not taken before the first fill after a core reset", vol_junk));
    geom_hold = 1'b0;
  endtask

  // Away from both edges of clk
  task automatic mid_cycle();
    @(posedge clk);
    #(period_ns * 0.4);
  endtask

  task automatic wait_vol_beats(input longint count);
    while (vol_taken < count) @(posedge clk);
  endtask

  // Wait until every output beat of the volumes before the given one is in
  task automatic wait_outputs(input int volume);
    int filt_end;
    int spill_end;
    filt_end  = (volume < volumes) ? filt_vstart[volume] : filt_beats.size();
    spill_end = (volume < volumes) ? spill_vstart[volume] : spill_beats.size();
    while (filt_exp < filt_end || spill_exp < spill_end) @(posedge clk);
  endtask

  task automatic wait_all_done();
    while (vol_pos < vol_beats.size() || filt_exp < filt_beats.size() || spill_exp < spill_beats.size() ||
           fill_pos < fill_beats.size() || vol_junk > 0 || fill_junk > 0)
      @(posedge clk);
  endtask

  // Wait for a cycle in which a beat will transfer on the given stream
  task automatic wait_handshake(input int stream);
    bit pending;
    do begin
      @(posedge clk);
      #(period_ns * 0.1);
      case (stream)
        0:       pending = vol_tvalid && vol_tready === 1'b1 && !vol_tuser;
        1:       pending = fill_tvalid && fill_tready === 1'b1 && !fill_tuser;
        2:       pending = filt_tvalid === 1'b1 && filt_tready;
        default: pending = spill_tvalid === 1'b1 && spill_tready;
      endcase
    end while (!pending);
    #(period_ns * 0.4);
  endtask

  // =========================================================================
  // Throughput
  // =========================================================================
  function automatic int brick_interval();
    if (DIFF_COLUMNS == 16) return 48;
    if (DIFF_COLUMNS == 8) return 80;
    fail($sformatf("no brick interval is specified for %0d columns", DIFF_COLUMNS));
    return 0;
  endfunction

  // Mean cycles per brick per lane on the vol_ side, from the first beat of
  // the second slab (the prefill and the filling of the input buffers lie
  // before it) to the first beat of the last brick (the drain follows the
  // last input beat, so it lies after it).
  task automatic report_rate(input bit figure);
    int  first;
    int  last;
    real rate;
    first = meta_nx[0] * meta_ny[0];
    last  = brick_time.size() - 1;
    if (last <= first) begin
      fail("throughput: too few bricks to measure");
      return;
    end
    rate = (brick_time[last] - brick_time[first]) / period_ns * LANES / (last - first);
    note_check("steady-state brick interval against the specification's bound");
    if (figure) begin
      $display("FIGURE brick_cycles %0.2f", rate);
      $display("FIGURE diff_columns %0d", DIFF_COLUMNS);
    end
    $display("%s: %0.2f cycles per brick per lane over bricks %0d to %0d (bound %0d)", test_name, rate,
             first, last, brick_interval());
    for (int slab = 0; (slab + 1) * first <= brick_time.size(); slab++)
      $display("  slab %0d: %0.2f cycles per brick per lane", slab,
               (brick_time[(slab + 1) * first - 1] - brick_time[slab * first]) / period_ns * LANES / (first - 1));
    if (rate > brick_interval())
      fail($sformatf("%0.2f cycles per brick per lane exceeds the bound of %0d", rate, brick_interval()));
  endtask

  // Small-slab bound: a run lasts at most 4 N(0) + L + the sum of P(g), from
  // its first fill beat to its last filt_ beat.
  task automatic report_slab_bound();
    int     sizes[$];
    longint bound;
    longint measured;
    int     earlier;
    int     later;
    int     interval;
    interval = brick_interval();
    for (int volume = 0; volume < volumes; volume++)
      for (int slab = 0; slab < meta_ns[volume]; slab++) sizes.push_back(meta_nx[volume] * meta_ny[volume]);
    bound = 4 * sizes[0] + SLAB_LATENCY;
    for (int slab = 0; slab < sizes.size(); slab++) begin
      earlier = (slab > 0) ? sizes[slab - 1] : 0;
      later   = (slab + 1 < sizes.size()) ? sizes[slab + 1] : 0;
      if (dma_mode == "loop") begin
        bound += interval * sizes[slab] / 8 + 4 * ((sizes[slab] > later) ? sizes[slab] : later) + SLAB_LATENCY;
      end else begin
        bound += (interval * sizes[slab] / 8 > 4 * ((earlier > later) ? earlier : later) + SLAB_LATENCY) ?
                 interval * sizes[slab] / 8 : 4 * ((earlier > later) ? earlier : later) + SLAB_LATENCY;
      end
    end
    // The cycles in which the DMA held a volume's first fill beat for the ring
    // writes of its geometry are not the block's, so they are taken out, and
    // so are those in which the bench held a stream for the next geometry.
    measured = longint'((last_filt_time - first_fill_time) / period_ns) - fill_ring_hold - geom_late_hold;
    note_check("small-slab run time against the specification's bound");
    $display("%s: %0d cycles from the first fill beat to the last filt_ beat, less %0d cycles of fill held for geometry writes and %0d held for the next volume's (bound %0d)",
             test_name, measured, fill_ring_hold, geom_late_hold, bound);
    if (measured > bound) fail($sformatf("run took %0d cycles, above the bound of %0d", measured, bound));
  endtask

  // =========================================================================
  // Register access rules
  // =========================================================================
  task automatic check_register_rules();
    logic [15:0] data;
    bit          refused;
    bit          lost;
    note_check("illegal geometry refused, unused addresses, frames to unused nodes");
    ring_access(0, REG_GEOM_NX, 1'b1, 16'h0003, 1'b0, refused, data, lost);
    if (!refused) fail("GEOM_NX write of code 3 was not refused");
    ring_expect(0, REG_STATUS, 16'h0003, 16'h0001, "STATUS after an illegal geometry write");
    ring_access(0, REG_GEOM_NY, 1'b1, 16'd0, 1'b0, refused, data, lost);
    if (!refused) fail("GEOM_NY write of 0 was not refused");
    ring_access(0, REG_GEOM_NY, 1'b1, 16'd65, 1'b0, refused, data, lost);
    if (!refused) fail("GEOM_NY write of 65 was not refused");
    ring_access(0, REG_GEOM_NS, 1'b1, 16'd0, 1'b0, refused, data, lost);
    if (!refused) fail("GEOM_NS write of 0 was not refused");
    ring_expect(0, REG_GEOM_NX, 16'h0003, geom_value[0], "GEOM_NX after refused writes");
    ring_expect(0, REG_GEOM_NY, 16'hFFFF, geom_value[1], "GEOM_NY after refused writes");
    ring_expect(0, REG_GEOM_NS, 16'hFFFF, geom_value[2], "GEOM_NS after refused writes");
    ring_write(0, REG_STATUS, 16'h0001);
    ring_expect(0, REG_STATUS, 16'h0003, 16'h0000, "STATUS after clearing");
    ring_expect(0, 8'h05, 16'hFFFF, 16'h0000, "unused top address");
    ring_expect(3, 8'h41, 16'hFFFF, 16'h0000, "unused lane address");
    ring_write(0, REG_STATE, 16'h0003);
    ring_expect(0, REG_STATE, 16'hFFFC, 16'h0000, "STATE unused bits");
    ring_expect(0, REG_STATUS, 16'h0001, 16'h0000, "STATUS after a write to a read-only register");
    ring_access(9, 8'h12, 1'b1, 16'hA5C3, 1'b0, refused, data, lost);
    ring_access(14, 8'hFF, 1'b0, 16'h0000, 1'b0, refused, data, lost);
    note_check("broadcast read refused with data 0");
    ring_access(NODE_BROADCAST, REG_THRESH, 1'b0, 16'h0000, 1'b0, refused, data, lost);
    if (lost || !refused || data !== 16'h0000)
      fail($sformatf("broadcast read: lost %0b refused %0b data %04h", lost, refused, data));
    for (int lane = 0; lane < LANES; lane++)
      ring_expect(1 + lane, REG_THRESH, 16'hFFFF, thresh_value[lane], "THRESH_SHADOW read back");
  endtask

  // =========================================================================
  // Delayed reset pulses
  // =========================================================================
  // A sequence starts a pulse here and goes on with a ring access, so that
  // the reset lands in the middle of it. Each pulse runs in its own process.
  real core_pulse_delay = 0.0;
  int  core_pulse_junk  = 1;
  bit  core_pulse_busy  = 1'b0;
  real ring_pulse_delay = 0.0;
  bit  ring_pulse_busy  = 1'b0;

  always begin
    wait (core_pulse_busy);
    #(core_pulse_delay);
    core_reset_pulse(CORE_RESET_CYCLES, core_pulse_junk);
    core_pulse_busy = 1'b0;
  end

  always begin
    wait (ring_pulse_busy);
    #(ring_pulse_delay);
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_pulse_busy = 1'b0;
  end

  task automatic start_core_pulse(input real delay, input int junk);
    core_pulse_delay = delay;
    core_pulse_junk  = junk;
    core_pulse_busy  = 1'b1;
  endtask

  task automatic start_ring_pulse(input real delay);
    ring_pulse_delay = delay;
    ring_pulse_busy  = 1'b1;
  endtask

  // =========================================================================
  // Reset sweeps across a ring-to-core transfer
  // =========================================================================
  // A core reset at a swept offset from the start of a ring access: the
  // access is answered either way, refused exactly when STATUS bit 0 was set.
  // On a lane node every other access is a read, which returns the register
  // when served and 0 when refused; the shadow registers keep their values
  // across a core reset. On the top node a refused write leaves the register
  // at its reset value.
  int sweep_served;
  int sweep_refused;
  int sweep_reads;

  task automatic core_sweep_pass(input int node, input int address, input int value, input real first, input real last,
                                 input real step, inout real last_refusal);
    logic [15:0] data;
    logic [15:0] status;
    bit          refused;
    bit          lost;
    bit          write;
    int          index;
    index = 0;
    for (real offset = first; offset < last; offset += step) begin
      write = (node == 0) || (index % 2 == 0);
      index = index + 1;
      start_core_pulse(offset, 1);
      ring_access(node, address, write, write ? value[15:0] : 16'h0000, 1'b0, refused, data, lost);
      wait (!core_pulse_busy);
      if (lost) fail($sformatf("ring access to node %0d lost across a core reset at %0.2f ns", node, offset));
      if (!write && !refused && data !== value[15:0])
        fail($sformatf("core reset at %0.2f ns: served read of node %0d returned %04h, expected %04h",
                       offset, node, data, value[15:0]));
      if (!write) sweep_reads = sweep_reads + 1;
      ring_read(node, REG_STATUS, status);
      if (status[0] !== refused)
        fail($sformatf("core reset at %0.2f ns: access refused %0d but STATUS bit 0 is %0d", offset, refused, status[0]));
      if (status[0]) ring_write(node, REG_STATUS, 16'h0001);
      if (node == 0 && refused) begin
        if (status[1]) wait_core_status(0, 1'b0);
        ring_read(0, address, data);
        if (data !== reset_value(address))
          fail($sformatf("core reset at %0.2f ns: refused write of %04h to top address %02h took effect, reads %04h, reset value %04h",
                         offset, value[15:0], address, data, reset_value(address)));
      end
      if (refused) begin
        sweep_refused = sweep_refused + 1;
        last_refusal  = offset;
      end else begin
        sweep_served = sweep_served + 1;
      end
    end
  endtask

  function automatic logic [15:0] reset_value(input int address);
    case (address)
      REG_GEOM_NX: return 16'd0;
      REG_GEOM_NY: return 16'd64;
      REG_GEOM_NS: return 16'd1;
      default:     return 16'd1;
    endcase
  endfunction

  // Coarse over the whole access, then in finer steps around the last refused
  // offset, where the core side acknowledges. Each of the four phases of the
  // transfer takes at most 3 cycles of the clock that receives it, so the
  // fine window runs from 3 clk and 3 ring_clk cycles before that offset to
  // 6 of each after it, with a margin. On the top node the value written
  // differs from the reset value, so that a refused write that still took
  // effect shows.
  task automatic sweep_core_reset(input int node, input int address, input real step);
    real start;
    real span;
    real last_refusal;
    real fine_first;
    real fine_last;
    int  value;
    value = (node == 0) ? reset_value(address) + 2 : thresh_value[node - 1];
    start = $realtime;
    ring_write(node, address, value);
    span  = $realtime - start + 4.0 * ring_period_ns;
    sweep_served  = 0;
    sweep_refused = 0;
    sweep_reads   = 0;
    last_refusal  = 0.0;
    core_sweep_pass(node, address, value, 0.0, span, span / 24.0 * 1.013, last_refusal);
    fine_first = last_refusal - 3.0 * (period_ns + ring_period_ns) - 1.5;
    fine_last  = last_refusal + 6.0 * (period_ns + ring_period_ns) + 3.0;
    if (fine_first < 0.0) fine_first = 0.0;
    core_sweep_pass(node, address, value, fine_first, fine_last, step, last_refusal);
    $display("core reset sweep on node %0d at a %0.3f ns ring clock: %0d accesses served, %0d refused, %0d of them reads, last refusal at %0.2f ns of %0.1f, %0.2f ns steps from %0.2f to %0.2f ns",
             node, ring_period_ns, sweep_served, sweep_refused, sweep_reads, last_refusal, span, step, fine_first,
             fine_last);
    if (sweep_served == 0 || sweep_refused == 0) fail($sformatf("core reset sweep on node %0d did not cross the transfer", node));
  endtask

  // A ring reset at a swept offset from the start of a ring read, in steps of a
  // third of a ring cycle: the read is lost or answered correctly, and a read
  // in the fourth cycle after the reset is served. That read goes to another
  // register with another value, so that a late response or acknowledge of
  // the cut access shows.
  task automatic sweep_ring_reset(input int node, input int address, input int other_address);
    logic [15:0] data;
    logic [15:0] expected;
    logic [15:0] other;
    bit          refused;
    bit          lost;
    int          answered;
    int          dropped;
    real         start;
    real         span;
    answered = 0;
    dropped  = 0;
    expected = (node == 0) ? geom_value[address] : thresh_value[node - 1];
    other    = (node == 0) ? geom_value[other_address] : shadow_value[node - 1][other_address];
    if (other === expected) fail($sformatf("ring reset sweep on node %0d: both registers hold %04h", node, other));
    start    = $realtime;
    ring_read(node, address, data);
    span     = $realtime - start + 2.0 * ring_period_ns;
    for (real offset = 0.0; offset < span; offset += ring_period_ns / 3.0 * 1.013) begin
      start_ring_pulse(offset);
      ring_access(node, address, 1'b0, 16'h0000, 1'b0, refused, data, lost);
      wait (!ring_pulse_busy);
      if (lost) begin
        dropped = dropped + 1;
      end else begin
        answered = answered + 1;
        if (refused || data !== expected)
          fail($sformatf("ring read across a ring reset at %0.2f ns returned %04h refused %0d", offset, data, refused));
      end
      wait_ring_cycles(2);
      ring_expect(node, other_address, 16'hFFFF, other, "read in the fourth cycle after a ring reset");
    end
    $display("ring reset sweep on node %0d: %0d reads lost, %0d answered", node, dropped, answered);
    if (dropped == 0 || answered == 0) fail($sformatf("ring reset sweep on node %0d did not cross the access", node));
    note_check("ring reset in each cycle of a ring-to-core transfer");
  endtask

  // =========================================================================
  // Test sequences
  // =========================================================================
  // Both streams must have a beat waiting in the first cycle after the reset,
  // on vol_ the first beat of a volume when user is set
  task automatic check_first_cycle_offers(input string what, input bit user);
    note_check("vol_ and fill_ beats offered in the first cycle after a core reset");
    if (!vol_edge1 || !fill_edge1 || vol_first_user != user || !ring_first_cycle)
      fail($sformatf("%s: access in the first cycle after the core reset on vol_ %0d (tuser %0d) fill_ %0d ring %0d",
                     what, vol_edge1, vol_first_user, fill_edge1, ring_first_cycle));
    $display("%0t ns: %s, vol_ (tuser %0d), fill_ and ring accesses in the first cycle after it",
             $realtime, what, vol_first_user);
  endtask

  task automatic test_reset_core();
    logic [15:0] data;
    bit          refused;
    bit          lost;

    // Long core reset in volume 1, with refused ring accesses inside it. The
    // refused write carries a new threshold, which must not be taken.
    wait_vol_beats(vol_vstart[1] + 150);
    mid_cycle();
    core_reset_assert(1 + $urandom_range(2));
    wait_core_status(4, 1'b1);
    ring_access(4, REG_THRESH, 1'b1, 16'((thresh_value[3] + 3) % 8), 1'b0, refused, data, lost);
    if (lost || !refused) fail("ring write to lane 3 in core reset was not refused");
    ring_access(0, REG_GEOM_NY, 1'b0, 16'h0000, 1'b0, refused, data, lost);
    if (lost || !refused) fail("ring read of GEOM_NY in core reset was not refused");
    ring_access(6, REG_THRESH, 1'b0, 16'h0000, 1'b0, refused, data, lost);
    if (lost || !refused) fail("ring read of lane 5 in core reset was not refused");
    ring_expect(4, REG_STATUS, 16'h0003, 16'h0003, "lane 3 STATUS after a refused write");
    ring_expect(6, REG_STATUS, 16'h0003, 16'h0003, "lane 5 STATUS after a refused read");
    ring_expect(0, REG_STATUS, 16'h0003, 16'h0003, "top STATUS after a refused read");
    ring_expect(1, REG_STATUS, 16'h0003, 16'h0002, "lane 0 STATUS in core reset");
    ring_write(4, REG_STATUS, 16'h0001);
    ring_write(6, REG_STATUS, 16'h0001);
    ring_write(0, REG_STATUS, 16'h0001);
    ring_expect(4, REG_STATUS, 16'h0001, 16'h0000, "lane 3 STATUS after clearing");
    ring_expect(6, REG_STATUS, 16'h0001, 16'h0000, "lane 5 STATUS after clearing");
    ring_expect(0, REG_STATUS, 16'h0001, 16'h0000, "top STATUS after clearing");
    note_check("ring accesses refused in core reset, STATUS bit 0 set and cleared");
    #(period_ns * 0.3);
    core_reset_release();
    core_resume_traffic(1'b0, 4);
    check_first_cycle_offers("long core reset", 1'b0);

    // Core reset at its minimum length in the next volume. The volume after
    // it is then held back by its fill, so that vol_ waits with its first beat.
    wait_vol_beats(vol_taken + 300);
    mid_cycle();
    core_reset_pulse(CORE_RESET_CYCLES, 0);
    fill_stop_before = core_resume;
    core_resume_traffic(1'b0);
    check_first_cycle_offers("core reset at its minimum length", 1'b0);

    // The same with that first beat waiting. It is offered again in the first
    // cycle after the reset and must wait for the fill of its volume.
    while (!(vol_tvalid && vol_tuser)) @(posedge clk);
    wait_cycles(20);
    mid_cycle();
    core_reset_pulse(CORE_RESET_CYCLES, 0);
    fill_stop_before = 1 << 30;
    core_resume_traffic(1'b0);
    check_first_cycle_offers("core reset with the first beat of a volume waiting on vol_", 1'b1);
    note_check("core reset in traffic, access on vol_, fill_ and the ring in the first cycle after it");
    wait_all_done();
  endtask

  task automatic test_reset_ring();
    logic [15:0] data;
    bit          refused;
    bit          lost;

    check_register_rules();

    // Ring resets with a lane read in flight, and a frame at the release
    wait_vol_beats(vol_vstart[1] + 100);
    for (int delay = 0; delay < 36; delay = delay + 5) begin
      @(posedge ring_clk);
      start_ring_pulse((1.3 + delay) * ring_period_ns);
      ring_access(1 + delay % LANES, REG_THRESH, 1'b0, 16'h0000, 1'b0, refused, data, lost);
      wait (!ring_pulse_busy);
      if (delay % 2 == 1) begin
        ring_access(1 + delay % LANES, REG_THRESH, 1'b0, 16'h0000, 1'b1, refused, data, lost);
        if (!lost && (refused || data !== thresh_value[delay % LANES]))
          fail($sformatf("ring read in the first cycle after a ring reset returned %04h", data));
      end else begin
        wait_ring_cycles(2);
      end
      ring_expect(0, REG_GEOM_NX, 16'h0003, geom_value[0], "GEOM_NX after a ring reset");
      ring_expect(1 + (delay + 3) % LANES, REG_THRESH, 16'h0007, thresh_value[(delay + 3) % LANES],
                  "THRESH_SHADOW after a ring reset");
    end

    // STATUS bit 0 returns to 0 with a ring reset
    ring_access(0, REG_GEOM_NY, 1'b1, 16'd0, 1'b0, refused, data, lost);
    ring_expect(0, REG_STATUS, 16'h0001, 16'h0001, "STATUS after a refused write");
    ring_reset_pulse(RING_RESET_CYCLES);
    wait_ring_cycles(2);
    ring_expect(0, REG_STATUS, 16'h0003, 16'h0000, "STATUS after a ring reset");

    // A top register read in the first cycle after a ring reset
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_access(0, REG_GEOM_NS, 1'b0, 16'h0000, 1'b1, refused, data, lost);
    if (!lost && (refused || data !== geom_value[2][15:0]))
      fail($sformatf("top read in the first cycle after a ring reset returned %04h refused %0d", data, refused));

    frames_in_ring_reset();
    frames_at_ring_release();
    note_check("ring reset in traffic, frames lost, access in the first and fourth cycle after it");
    wait_all_done();
  endtask

  // Frames sent while the ring domain is in reset must leave no trace: no
  // word on ring_dout and no register written. The frames fill the reset
  // from its third edge, once the reset has reached every node, to its last.
  task automatic frames_in_ring_reset();
    int          words_before;
    logic [15:0] frames[3][2];
    frames[0] = '{{2'b01, 4'd4, 2'b00, REG_THRESH[7:0]}, 16'((thresh_value[3] + 5) % 8)};
    frames[1] = '{{2'b10, 4'd0, 2'b00, REG_GEOM_NX[7:0]}, 16'h0000};
    frames[2] = '{{2'b01, 4'd0, 2'b00, REG_GEOM_NS[7:0]}, 16'(geom_value[2] + 1)};
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
    @(posedge ring_clk);
    #1.0;
    ring_rst_n  = 1'b0;
    ring_resets = ring_resets + 1;
    wait_ring_cycles(2);
    #1.0;
    for (int frame = 0; frame < 3; frame++) begin
      for (int word = 0; word < 2; word++) begin
        ring_din       = frames[frame][word];
        ring_din_valid = 1'b1;
        @(posedge ring_clk);
        #1.0;
      end
    end
    ring_din       = '0;
    ring_din_valid = 1'b0;
    #(ring_period_ns * 0.4 - 1.0);
    ring_rst_n   = 1'b1;
    words_before = ring_words_out;
    wait_ring_cycles(RING_TIMEOUT);
    ring_busy = 1'b0;
    $display("%0t ns: three frames sent in a ring reset, %0d words on ring_dout after it", $realtime,
             ring_words_out - words_before);
    note_check("frames sent in a ring reset ignored");
    if (ring_words_out != words_before)
      fail($sformatf("%0d words on ring_dout after frames sent in a ring reset", ring_words_out - words_before));
    ring_expect(4, REG_THRESH, 16'hFFFF, thresh_value[3], "THRESH_SHADOW after a write sent in a ring reset");
    ring_expect(0, REG_GEOM_NS, 16'hFFFF, geom_value[2], "GEOM_NS after a write sent in a ring reset");
  endtask

  // Frames at the release of a ring reset, one reset of the minimum length
  // for each case. A frame whose header is sampled at one of the first three
  // ring_clk edges after ring_rst_n rises may be lost, but only whole, and
  // from the fourth edge on it is served. Every data word reads as a request
  // to an unused node, so one taken for a header leaves ring_dout on its own.
  bit          release_watch = 1'b0;
  int          release_edges = 0;
  logic [15:0] release_words[$];
  int          release_word_edges[$];

  always @(posedge ring_clk) begin : release_capture
    if (release_watch) begin
      release_edges = release_edges + 1;
      if (ring_dout_valid === 1'b1) begin
        release_words.push_back(ring_dout);
        release_word_edges.push_back(release_edges);
      end
    end
  end

  task automatic ring_release_case(input int header_edge, input string kind);
    logic [15:0] header;
    logic [15:0] payload;
    logic [15:0] response_header;
    logic [15:0] response_data;
    logic [15:0] data;
    bit          refused;
    bit          lost;
    bit          served;
    string       words;
    string       outcome;

    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;

    // Lane STATUS, top GEOM_NY, or a frame that comes back unchanged
    case (kind)
      "lane": begin
        header          = {2'b10, 4'd5, 2'b00, REG_STATUS[7:0]};
        payload         = {2'b10, 4'd14, 2'b00, 8'h88};
        response_header = {2'b11, 4'd5, 2'b00, REG_STATUS[7:0]};
        response_data   = 16'h0000;
      end
      "top": begin
        header          = {2'b10, 4'd0, 2'b00, REG_GEOM_NY[7:0]};
        payload         = {2'b10, 4'd13, 2'b00, 8'h11};
        response_header = {2'b11, 4'd0, 2'b00, REG_GEOM_NY[7:0]};
        response_data   = 16'(geom_value[1]);
      end
      default: begin
        header          = {2'b10, 4'd12, 2'b00, 8'h21};
        payload         = {2'b10, 4'd12, 2'b00, 8'h22};
        response_header = header;
        response_data   = payload;
      end
    endcase

    // Ring reset at its minimum length
    @(posedge ring_clk);
    #1.0;
    ring_reset_pulse(RING_RESET_CYCLES);
    release_words.delete();
    release_word_edges.delete();
    release_edges = 0;
    release_watch = 1'b1;
    if (!ring_armed) fail("ring host monitor not armed at the release of a ring reset");

    // Header sampled at the chosen edge, data word at the next
    if (header_edge > 1) begin
      wait_ring_cycles(header_edge - 1);
      #1.0;
    end
    if (release_edges != header_edge - 1)
      fail($sformatf("ring release case: header driven after edge %0d, wanted after edge %0d",
                     release_edges, header_edge - 1));
    ring_outstanding = 1'b1;
    ring_din         = header;
    ring_din_valid   = 1'b1;
    @(posedge ring_clk);
    #1.0;
    ring_din         = payload;
    @(posedge ring_clk);
    #1.0;
    ring_din         = '0;
    ring_din_valid   = 1'b0;

    // Every word on ring_dout until well past the response bound
    while (release_edges < header_edge + RING_LOST_WAIT) begin
      @(posedge ring_clk);
      #1.0;
    end
    release_watch = 1'b0;
    ring_accesses = ring_accesses + 1;

    words = "";
    foreach (release_words[index])
      words = {words, $sformatf(" %04h at edge %0d", release_words[index], release_word_edges[index])};
    served = release_words.size() == 2 && release_words[0] === response_header &&
             release_words[1] === response_data && release_word_edges[1] == release_word_edges[0] + 1 &&
             release_word_edges[0] - header_edge <= RING_TIMEOUT;
    if (release_words.size() == 0) begin
      outcome          = "lost";
      ring_outstanding = 1'b0;
      ring_lost_seen   = ring_lost_seen + 1;
      if (header_edge >= 4)
        fail($sformatf("%s frame %04h %04h with its header at ring_clk edge %0d after a ring reset was lost",
                       kind, header, payload, header_edge));
    end else if (served) begin
      outcome = "served";
    end else begin
      outcome          = "broken";
      ring_outstanding = 1'b0;
      fail($sformatf("%s frame %04h %04h with its header at ring_clk edge %0d after a ring reset: ring_dout gave%s, expected nothing or %04h %04h within %0d cycles",
                     kind, header, payload, header_edge, words, response_header, response_data, RING_TIMEOUT));
    end
    $display("%0t ns: frame at ring reset release, header at edge %0d, %s node %0d, %s", $realtime, header_edge,
             kind, header[13:10], outcome);

    // Next access to the same kind of node, to another address, so that a
    // late or shifted response of the case shows in its header
    ring_busy = 1'b0;
    case (kind)
      "lane": ring_expect(5, REG_THRESH, 16'hFFFF, thresh_value[4], "THRESH_SHADOW after a frame at a ring reset release");
      "top":  ring_expect(0, REG_GEOM_NS, 16'hFFFF, geom_value[2], "GEOM_NS after a frame at a ring reset release");
      default: begin
        ring_access(12, 8'h23, 1'b1, 16'hA5C3, 1'b0, refused, data, lost);
        if (lost) fail("frame to node 12 after a frame at a ring reset release lost");
      end
    endcase
  endtask

  task automatic frames_at_ring_release();
    for (int header_edge = 1; header_edge <= 4; header_edge++) begin
      ring_release_case(header_edge, "lane");
      ring_release_case(header_edge, "top");
      ring_release_case(header_edge, "unused");
    end
    note_check("frames at the first four ring_clk edges after a ring reset lost whole or served");
  endtask

  task automatic test_reset_handshake();
    string names[4] = '{"vol", "fill", "filt", "spill"};
    int    stop;
    real   run_ring_period;

    // Core reset in a handshake cycle of every stream
    wait_vol_beats(vol_vstart[1] + 40);
    for (int stream = 0; stream < 4; stream++) begin
      wait_handshake(stream);
      $display("%0t ns: core reset in a %s_ handshake", $realtime, names[stream]);
      core_reset_pulse(CORE_RESET_CYCLES, $urandom_range(2));
      core_resume_traffic(1'b0);
      wait_vol_beats(vol_taken + 200);
    end
    note_check("core reset in a handshake cycle of every stream");

    // Ring reset in a handshake cycle of every stream, core traffic unaffected
    for (int stream = 0; stream < 4; stream++) begin
      wait_handshake(stream);
      ring_reset_pulse(RING_RESET_CYCLES);
      wait_ring_cycles(2);
      ring_expect(0, REG_GEOM_NY, 16'h007F, geom_value[1], "GEOM_NY after a ring reset");
    end
    note_check("ring reset in a handshake cycle of every stream");

    // Finish the volume in progress, then sweep both resets over ring accesses
    if (vol_pos >= vol_beats.size()) stop = volumes;
    else if (vol_beats[vol_pos][257] && !(vol_tvalid && vol_tuser)) stop = vol_volume[vol_pos];
    else stop = vol_volume[vol_pos] + 1;
    vol_stop_before  = stop;
    fill_stop_before = stop;
    wait_outputs(stop);
    sweep_core_reset(0, REG_GEOM_NS, 0.77);
    sweep_core_reset(8, REG_THRESH, 0.77);
    note_check("core reset in each clk cycle of a ring-to-core transfer");

    // The top node again at the ring clock of the specification, where a
    // core reset at its minimum length spans less than two ring cycles
    run_ring_period = ring_period_ns;
    ring_period_ns  = 10.013;
    sweep_core_reset(0, REG_GEOM_NS, ring_period_ns / 3.0 * 1.013);
    ring_period_ns  = run_ring_period;
    note_check("core reset in each third of a ring cycle of a transfer at the specified ring clock");
    mid_cycle();
    core_reset_pulse(CORE_RESET_CYCLES, 1);
    sweep_ring_reset(0, REG_GEOM_NS, REG_GEOM_NY);
    sweep_ring_reset(8, REG_THRESH, 0);

    // Then the last volumes again
    vol_stop_before  = 1 << 30;
    fill_stop_before = 1 << 30;
    core_resume_traffic(1'b0);
    wait_all_done();
  endtask

  task automatic test_reset_both();
    logic [15:0] data;
    bit          refused;
    bit          lost;

    wait_vol_beats(vol_vstart[1] + 120);
    mid_cycle();
    start_ring_pulse(5.0 * ring_period_ns);
    start_core_pulse(5.0 * ring_period_ns, 1 + $urandom_range(2));
    ring_access(6, REG_THRESH, 1'b0, 16'h0000, 1'b0, refused, data, lost);
    wait (!ring_pulse_busy && !core_pulse_busy);
    if (!lost) fail("ring read in flight across both resets was answered");
    wait_ring_cycles(3);
    core_resume_traffic(1'b1);
    note_check("both resets together in traffic at their minimum lengths, then a full setup");
    wait_all_done();
  endtask

  task automatic test_idle();
    logic [15:0] data;

    // Stop after volume 1 and wait for the partition clocks to stop
    vol_stop_before  = 2;
    fill_stop_before = 2;
    wait_outputs(2);
    wait_idle("after volume 1");
    ring_expect(0, REG_STATE, 16'h0002, 16'h0002, "STATE prefill bit after two volumes");

    // Lane ring accesses wake the partition, complete, and the clocks stop again
    ring_expect(6, REG_THRESH, 16'hFFFF, thresh_value[5], "THRESH_SHADOW read while gated");
    ring_write(6, REG_THRESH, thresh_value[5]);
    wait_idle("after lane ring accesses");

    // Frames to the unused nodes, STATUS accesses and top registers neither
    // wake the partitions nor leave anything pending
    for (int node = LANES + 1; node < NODE_BROADCAST; node++) begin
      bit refused;
      bit lost;
      ring_access(node, 8'h12, 1'b1, 16'h5A00 | node[7:0], 1'b0, refused, data, lost);
      if (idle_seen) ring_expect(0, REG_STATE, 16'h0001, 16'h0001, $sformatf("STATE after a frame to node %0d", node));
    end
    ring_expect(3, REG_STATUS, 16'h0003, 16'h0000, "lane 2 STATUS read while gated");
    ring_write(NODE_BROADCAST, REG_STATUS, 16'h0001);
    ring_expect(0, REG_GEOM_NS, 16'hFFFF, geom_value[2], "GEOM_NS read while gated");
    if (idle_seen) begin
      note_check("no wake by frames to unused nodes, STATUS or top registers");
      ring_expect(0, REG_STATE, 16'h0001, 16'h0001, "STATE after STATUS and top register accesses");
    end
    wait_idle("after frames to the unused nodes");

    // A vol_ beat wakes the partitions and is held until the fill is offered
    if (idle_seen) vol_wake_edges = 0;
    vol_stop_before  = 3;
    wait_cycles(40);
    ring_expect(0, REG_STATE, 16'h0001, 16'h0000, "STATE with a vol_ beat offered");
    if (vol_taken != vol_vstart[2]) fail("vol_ beat of volume 2 taken earlier its fill");
    fill_stop_before = 3;
    wait_outputs(3);
    wait_idle("after volume 2");

    // Core reset while the clocks are stopped
    mid_cycle();
    core_reset_pulse(CORE_RESET_CYCLES, 1);
    core_resume_traffic(1'b0);
    wait_idle("after a core reset");

    // A fill beat wakes the partitions, then the last volume
    if (idle_seen) fill_wake_edges = 0;
    fill_stop_before = 1 << 30;
    wait_cycles(40);
    ring_expect(0, REG_STATE, 16'h0001, 16'h0000, "STATE with fill_ offered");
    vol_stop_before  = 1 << 30;
    note_check("idle gating seen in STATE, wake by vol_, fill_, lane access and reset");
    wait_all_done();
  endtask

  // =========================================================================
  // Summary
  // =========================================================================
  // Other benches that hold this one report on run_done, so the verdict
  // follows two cycles later.
  task automatic finish_run();
    int total;
    if (run_done) return;
    run_done = 1'b1;
    #(2.0 * period_ns);
    total = errors + filt_rule_errors + spill_rule_errors;
    $display("checks: filt beats %0d and spill beats %0d against the case, vol beats %0d, fill beats %0d, discarded %0d",
             filt_checked, spill_checked, vol_taken, fill_taken, junk_taken);
    $display("checks: stream rules on filt and spill in %0d cycles, ring accesses %0d (refused %0d, lost %0d)",
             filt_rule_checked, ring_accesses, ring_refused_seen, ring_lost_seen);
    $display("checks: core resets %0d, ring resets %0d, reset and unknown-output rules in every cycle",
             core_resets, ring_resets);
    $display("checks: shortest core reset %0d clk edges, shortest ring reset %0d ring_clk edges",
             shortest_core_reset, shortest_ring_reset);
    if (vol_first_count > 0 || fill_first_count > 0)
      $display("checks: beats offered in the first cycle after a core reset, vol_ %0d taken on edges %0d to %0d, fill_ %0d taken on edge 5",
               vol_first_count, vol_first_earliest, vol_first_latest, fill_first_count);
    foreach (checks_run[index]) $display("checks: %s", checks_run[index]);
    if (total == 0 && filt_checked > 0 && spill_checked > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // =========================================================================
  // Processes of the main sequence
  // =========================================================================
  // The run starts with both resets together from time zero, or with one
  // reset alone once the other domain has left its own. With the ring first,
  // the core domain runs on from its start state until its reset comes, and
  // with the core first the ring domain does.
  localparam int START_TOGETHER   = 0;
  localparam int START_RING_FIRST = 1;
  localparam int START_CORE_FIRST = 2;

  int start_order      = START_TOGETHER;
  bit initial_reset_go = 1'b0;
  bit core_start_done  = 1'b0;
  bit ring_start_done  = 1'b0;
  bit lines_go         = 1'b0;

  initial begin
    wait (initial_reset_go);
    if (start_order == START_RING_FIRST) begin
      rst_n = 1'b1;
      wait (ring_start_done);
      wait_ring_cycles(3);
      mid_cycle();
      rst_n = 1'b0;
    end
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_start_done = 1'b1;
  end

  initial begin
    wait (initial_reset_go);
    if (start_order == START_CORE_FIRST) begin
      ring_rst_n = 1'b1;
      wait (core_start_done);
      wait_cycles(5);
      mid_cycle();
      ring_rst_n = 1'b0;
    end
    wait_ring_cycles(RING_RESET_CYCLES);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
    ring_start_done = 1'b1;
  end

  // The data output flops have no reset, so a random start state shows at
  // the ports before the first clock edge.
  bit start_state_zero = 1'b1;

  initial begin
    #0.2;
    start_state_zero = ({filt_tdata, spill_tdata, ring_dout} === '0);
  end

  initial begin
    wait (lines_go);
    run_lines("f");
  end

  initial begin
    wait (lines_go);
    run_lines("v");
  end

  // =========================================================================
  // Main sequence
  // =========================================================================
  initial begin : main
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    case (test_name)
      "workload", "rate8", "rate16", "stalls", "geometry", "oneslab", "weights": case_name = test_name;
      "reset_core", "reset_ring", "reset_handshake", "reset_both", "idle": case_name = "resets";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        case_name = "workload";
      end
    endcase
    void'($value$plusargs("case=%s", case_name));

    // Ring clock: the specified 10 ns in the workload run, which gives the
    // activity for power, and in the ring reset run. The other runs use 2.5 ns,
    // still asynchronous and slower than clk, because the 520 setup writes of
    // a case at 10 ns take 180 us of simulated time in every run.
    ring_period_ns = (test_name == "workload" || test_name == "reset_ring") ? 10.013 : 2.513;
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    $display("test %s, case %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns, DIFF_COLUMNS %0d",
             test_name, case_name, seed, period_ns, ring_period_ns, DIFF_COLUMNS);
    load_case();
    max_cycles = 600000 + 64 * longint'(vol_beats.size()) + 400 * longint'(line_volume.size());
    if (errors > 0) finish_run();

    if (test_name == "stalls") begin
      vol_gap_pct      = 30;
      fill_gap_pct     = 30;
      filt_stall_pct   = 35;
      spill_stall_pct  = 35;
      brick_gap_cycles = 400;
    end
    geom_late = (test_name == "geometry");

    // Resets at their minimum lengths, each alone in the core and ring reset
    // runs. Those runs and reset_both must start from a random state.
    if (test_name == "reset_core") start_order = START_RING_FIRST;
    if (test_name == "reset_ring") start_order = START_CORE_FIRST;
    initial_reset_go = 1'b1;
    #0.3;
    if (test_name == "reset_core" || test_name == "reset_ring" || test_name == "reset_both") begin
      note_check("resets at their minimum lengths from a random start state");
      if (start_state_zero) fail("start state is all zero at the ports, so the resets were not applied to a random state");
    end
    begin
      string order;
      string state;
      order = "both resets together";
      if (start_order == START_RING_FIRST) order = "ring reset, then core reset alone";
      if (start_order == START_CORE_FIRST) order = "core reset, then ring reset alone";
      state = start_state_zero ? "all zero" : "not all zero";
      $display("start: %s, output flops %s before the first clock edge", order, state);
    end
    wait (core_start_done && ring_start_done);
    wait_ring_cycles(2);
    wait_core_status(0, 1'b0);
    ring_expect(0, REG_COMMIT, 16'h0001, 16'h0001, "COMMIT pending after reset");
    ring_expect(0, REG_STATE, 16'h0002, 16'h0000, "STATE prefill bit after reset");
    run_setup_lines();
    $display("%0t ns: setup lines written, traffic starts", $realtime);
    lines_go   = 1'b1;
    traffic_on = 1'b1;

    case (test_name)
      "reset_core":      test_reset_core();
      "reset_ring":      test_reset_ring();
      "reset_handshake": test_reset_handshake();
      "reset_both":      test_reset_both();
      "idle":            test_idle();
      default:           wait_all_done();
    endcase

    // Nothing more may come out, and the registers hold the case's values
    wait_cycles(400);
    if (filt_tvalid === 1'b1 || spill_tvalid === 1'b1) fail("output still valid after the last expected beat");
    ring_expect(0, REG_GEOM_NX, 16'h0003, geom_value[0], "GEOM_NX at the end");
    ring_expect(0, REG_GEOM_NY, 16'h007F, geom_value[1], "GEOM_NY at the end");
    ring_expect(0, REG_GEOM_NS, 16'hFFFF, geom_value[2], "GEOM_NS at the end");
    for (int node = 0; node <= LANES; node++) ring_expect(node, REG_STATUS, 16'h0003, 16'h0000, "STATUS at the end");

    // Every shadow word reads back as last written, so that a write that
    // also lands on another word shows even where that word is used rarely.
    if (test_name == "weights") begin
      note_check("every shadow table word of every lane read back");
      for (int lane = 0; lane < LANES; lane++)
        for (int word = 0; word < 64; word++)
          ring_expect(1 + lane, word, 16'hFFFF, shadow_value[lane][word][15:0], "shadow table word at the end");
    end
    if (brick_gap_cycles > 0 && brick_gaps != LANES)
      fail($sformatf("%0d long gaps inside a brick, expected one for each of the %0d lanes", brick_gaps, LANES));
    if (geom_late) begin
      int written;
      written = 0;
      for (int volume = 1; volume < volumes; volume++) begin
        bit found;
        found = 1'b0;
        foreach (line_volume[index]) if (line_volume[index] == volume && line_stream[index] == "f") found = 1'b1;
        if (found) written = written + 1;
      end
      if (geom_late_volumes != written)
        fail($sformatf("geometry written after the latch of the volume before in %0d volumes, expected %0d",
                       geom_late_volumes, written));
    end
    // Every run starts with resets at their minimum lengths, and no reset of
    // the runs is shorter
    note_check("shortest reset of each domain exactly at its minimum length");
    if (shortest_core_reset != CORE_RESET_CYCLES || shortest_ring_reset != RING_RESET_CYCLES)
      fail($sformatf("shortest resets %0d clk and %0d ring_clk edges, the minimum lengths are %0d and %0d",
                     shortest_core_reset, shortest_ring_reset, CORE_RESET_CYCLES, RING_RESET_CYCLES));
    note_check("every filt_ and spill_ beat and flag in order against the case");
    note_check("stream rules on filt_ and spill_, no transfer in reset, no unknown control output");

    case (test_name)
      "workload":            report_rate(1'b1);
      "rate8", "rate16":     report_rate(1'b0);
      "geometry", "oneslab": report_slab_bound();
      default: ;
    endcase
    finish_run();
  end

endmodule
