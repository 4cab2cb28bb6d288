// ==========================================================================
// tce_tb_pkg.sv -- testbench model, scoreboard state and functions
// ==========================================================================

package tce_tb_pkg;

  // ------------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------------

  typedef struct {
    bit [511:0] data;
    bit         last;
    bit [5:0]   bytes;
    bit [15:0]  tag;
  } flit_t;

  typedef struct {
    bit [15:0] tag;
    bit [1:0]  status;
    longint    flit_end;
    longint    serial;
  } cpl_t;

  typedef struct {
    bit [56:0] window;
    bit [15:0] tag;
    longint    serial;
  } read_t;

  typedef struct {
    bit [1023:0] data;
    bit [1:0]    resp;
    longint      due;
    longint      taken;
  } beat_t;

  localparam bit [63:0] HASH_MULTIPLIER = 64'h9E37_79B9_7F4A_7C15;
  localparam bit [31:0] ID_VALUE        = 32'h5443_4501;

  // ------------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------------

  longint cycle         = 0;
  bit     failed        = 0;
  int     misses        = 0;
  bit     verbose       = 0;
  bit     core_in_reset = 1;

  // ------------------------------------------------------------------------
  // Failure report
  // ------------------------------------------------------------------------

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: cycle %0d (%0.2f ns): %s", cycle, $realtime, message);
    end
    failed = 1;
    $finish;
  endfunction

  // A rate under its claim fails the run at its end, not at once, so that
  // the figures and checks after it still run and every miss is printed.
  function automatic void miss(string message);
    $display("BENCH FAIL: cycle %0d (%0.2f ns): %s", cycle, $realtime, message);
    misses++;
  endfunction

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  // The bench keeps its own generator so that a seed gives the same run in
  // every simulator.
  bit [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(int seed);
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * HASH_MULTIPLIER);
    if (rng_state == 0) begin
      rng_state = 1;
    end
  endfunction

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // ------------------------------------------------------------------------
  // Test memory
  // ------------------------------------------------------------------------

  bit [6:0] mem_salt = 0;
  bit [7:0] mem_overlay [bit [56:0]];
  bit [1:0] window_error [bit [56:0]];

  function automatic bit [7:0] mem_byte(bit [56:0] address);
    bit [63:0] product;
    if (mem_overlay.exists(address)) begin
      return mem_overlay[address];
    end
    product = {mem_salt, address} * HASH_MULTIPLIER;
    return product[63:56];
  endfunction

  function automatic bit [1023:0] mem_window(bit [56:0] window);
    bit [1023:0] data;
    for (int k = 0; k < 128; k++) begin
      data[8*k +: 8] = mem_byte(window + 57'(k));
    end
    return data;
  endfunction

  function automatic bit [1:0] window_resp(bit [56:0] window);
    if (window_error.exists(window)) begin
      return window_error[window];
    end
    return 2'd0;
  endfunction

  // ------------------------------------------------------------------------
  // Component settings
  // ------------------------------------------------------------------------

  int axi_latency_min [4] = '{20, 20, 20, 20};
  int axi_latency_max [4] = '{20, 20, 20, 20};
  int axi_arready_pct [4] = '{100, 100, 100, 100};
  int axi_rvalid_pct  [4] = '{100, 100, 100, 100};
  bit axi_exact       [4] = '{0, 0, 0, 0};
  bit axi_hold_ar     [4] = '{0, 0, 0, 0};
  bit axi_hold_r      [4] = '{0, 0, 0, 0};
  int axi_backlog     [4] = '{0, 0, 0, 0};
  int flit_ready_pct  [4] = '{100, 100, 100, 100};
  bit flit_hold       [4] = '{0, 0, 0, 0};
  int cpl_ready_pct       = 100;
  bit cpl_hold            = 0;
  int desc_gap_pct        = 0;
  int desc_forced_port    = -1;
  int desc_pause_beat     = -1;
  bit desc_hold_start     = 0;
  bit desc_busy           = 0;

  bit [1023:0] desc_pending [4][$];

  function automatic int desc_queued();
    return desc_pending[0].size() + desc_pending[1].size()
           + desc_pending[2].size() + desc_pending[3].size();
  endfunction

  function automatic void set_ready(int flit_pct, int cpl_pct);
    for (int p = 0; p < 4; p++) begin
      flit_ready_pct[p] = flit_pct;
    end
    cpl_ready_pct = cpl_pct;
  endfunction

  function automatic void set_noc(int latency_min, int latency_max, int arready_pct,
                                  int rvalid_pct);
    for (int p = 0; p < 4; p++) begin
      axi_latency_min[p] = latency_min;
      axi_latency_max[p] = latency_max;
      axi_arready_pct[p] = arready_pct;
      axi_rvalid_pct[p]  = rvalid_pct;
      axi_exact[p]       = 0;
    end
  endfunction

  // Every beat accepted exactly latency cycles after its address, which
  // the slave checks at each beat.
  function automatic void set_exact_latency(int latency);
    set_noc(latency, latency, 100, 100);
    for (int p = 0; p < 4; p++) begin
      axi_exact[p] = 1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard state
  // ------------------------------------------------------------------------

  flit_t     expected_flits   [4][$];
  read_t     expected_reads   [4][$];
  cpl_t      expected_cpl     [4][$];
  bit        expected_invalid [4][bit [15:0]];
  longint    flits_expected   [4];
  longint    desc_serial      [4];
  longint    flits_seen       [4];
  longint    bytes_seen       [4];
  int        started          [4];
  int        done_count       [4];
  int        error_count;
  bit [15:0] next_tag         = 16'h0001;

  // Run totals, kept over resets
  longint    total_reads      = 0;
  longint    total_flits      = 0;
  longint    total_cpl        = 0;

  // Cycles in which a port's output held no flit inside a packet while
  // flitN_ready was 1, counted over the whole run
  longint    packet_gaps      [4] = '{0, 0, 0, 0};
  longint    first_gap        [4] = '{-1, -1, -1, -1};

  // ------------------------------------------------------------------------
  // Probes in the cells
  // ------------------------------------------------------------------------

  // Kept by checkers bound to the kit's clock gate cells and to the staging
  // macros, which keep their instance names in the RTL, in the netlists and
  // in sign-off's mutant builds. Partitions 0 to 3 are the slices and 4 is
  // the clip.
  bit        root_gate_found  [5];
  longint    root_gate_edges  [5];
  string     root_gate_path   [5];
  longint    staging_read     [4][2][256];
  int        staging_banks    [4];
  int        readout_max      = 0;
  int        readout_waits_max = 0;

  function automatic void scoreboard_clear();
    for (int p = 0; p < 4; p++) begin
      expected_flits[p].delete();
      expected_reads[p].delete();
      expected_cpl[p].delete();
      expected_invalid[p].delete();
      flits_expected[p] = 0;
      desc_serial[p]    = 0;
      flits_seen[p]     = 0;
      started[p]        = 0;
      done_count[p]     = 0;
    end
    error_count = 0;
    foreach (staging_read[p, b, w]) begin
      staging_read[p][b][w] = -1;
    end
  endfunction

  // Place of word in text, or -1
  function automatic int find_text(string text, string word);
    for (int k = 0; k + word.len() <= text.len(); k++) begin
      if (text.substr(k, k + word.len() - 1) == word) return k;
    end
    return -1;
  endfunction

  // The digit after word in text, or -1
  function automatic int digit_after(string text, string word);
    int at = find_text(text, word);
    if (at < 0 || at + word.len() >= text.len()) return -1;
    if (text[at + word.len()] < "0" || text[at + word.len()] > "9") return -1;
    return int'(text[at + word.len()] - "0");
  endfunction

  function automatic int pending_work(int port);
    return expected_flits[port].size() + expected_reads[port].size()
           + expected_cpl[port].size() + expected_invalid[port].num();
  endfunction

  function automatic int pending_all();
    int total = 0;
    for (int p = 0; p < 4; p++) begin
      total += pending_work(p);
    end
    return total;
  endfunction

  // ------------------------------------------------------------------------
  // Clip link probe
  // ------------------------------------------------------------------------

  // Kept by the probe bound to the clip's row and completion link ports
  int        link_probe_found  = 0;
  longint    link_words_judged = 0;

  // ------------------------------------------------------------------------
  // Descriptor
  // ------------------------------------------------------------------------

  class tce_desc;
    bit [56:0] base;
    bit [1:0]  size_code;
    bit [2:0]  dims_code;
    bit [2:0]  estride_code;
    bit [5:0]  limit_code;
    bit [15:0] tag;
    bit [31:0] fill;
    bit [6:0]  reserved_low;
    bit [1:0]  reserved_mid;
    bit [255:0] reserved_high;
    longint    start    [5];
    longint    extent   [5];
    longint    bound    [5];
    longint    stride   [5];
    bit [7:0]  dim_reserved [5];

    function new();
      base          = 0;
      size_code     = 0;
      dims_code     = 0;
      estride_code  = 0;
      limit_code    = 63;
      tag           = 0;
      fill          = 0;
      reserved_low  = 0;
      reserved_mid  = 0;
      reserved_high = 0;
      for (int d = 0; d < 5; d++) begin
        start[d]        = 0;
        extent[d]       = 1;
        bound[d]        = 1;
        stride[d]       = 0;
        dim_reserved[d] = 0;
      end
    endfunction

    function void set_dim(int d, longint dim_start, longint dim_extent,
                          longint dim_bound, longint dim_stride);
      start[d]  = dim_start;
      extent[d] = dim_extent;
      bound[d]  = dim_bound;
      stride[d] = dim_stride;
      if (d > int'(dims_code)) begin
        dims_code = 3'(d);
      end
    endfunction

    function bit [1023:0] pack();
      bit [1023:0] bits;
      bits = 0;
      bits[56:0]     = base;
      bits[63:57]    = reserved_low;
      bits[65:64]    = size_code;
      bits[68:66]    = dims_code;
      bits[71:69]    = estride_code;
      bits[77:72]    = limit_code;
      bits[79:78]    = reserved_mid;
      bits[95:80]    = tag;
      bits[127:96]   = fill;
      bits[1023:768] = reserved_high;
      for (int d = 0; d < 5; d++) begin
        bits[128*(d+1) +: 32]      = start[d][31:0];
        bits[128*(d+1) + 32 +: 16] = extent[d][15:0];
        bits[128*(d+1) + 48 +: 32] = bound[d][31:0];
        bits[128*(d+1) + 80 +: 40] = stride[d][39:0];
        bits[128*(d+1) + 120 +: 8] = dim_reserved[d];
      end
      return bits;
    endfunction

    function void unpack(bit [1023:0] bits);
      base          = bits[56:0];
      reserved_low  = bits[63:57];
      size_code     = bits[65:64];
      dims_code     = bits[68:66];
      estride_code  = bits[71:69];
      limit_code    = bits[77:72];
      reserved_mid  = bits[79:78];
      tag           = bits[95:80];
      fill          = bits[127:96];
      reserved_high = bits[1023:768];
      for (int d = 0; d < 5; d++) begin
        start[d]        = longint'($signed(bits[128*(d+1) +: 32]));
        extent[d]       = longint'(bits[128*(d+1) + 32 +: 16]);
        bound[d]        = longint'(bits[128*(d+1) + 48 +: 32]);
        stride[d]       = longint'($signed(bits[128*(d+1) + 80 +: 40]));
        dim_reserved[d] = bits[128*(d+1) + 120 +: 8];
      end
    endfunction

    function int size();
      return 1 << size_code;
    endfunction

    function bit invalid();
      if (reserved_low != 0 || reserved_mid != 0 || reserved_high != 0) return 1;
      if (size_code == 3) return 1;
      if (dims_code > 4) return 1;
      for (int d = 0; d <= int'(dims_code); d++) begin
        if (dim_reserved[d] != 0 || extent[d] == 0) return 1;
      end
      if (stride[0] <= 0) return 1;
      if ((base & 57'(size() - 1)) != 0) return 1;
      return 0;
    endfunction

    function longint output_length();
      longint length = longint'(size());
      for (int d = 0; d <= int'(dims_code); d++) begin
        length *= extent[d];
      end
      return length;
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Model of one descriptor
  // ------------------------------------------------------------------------

  // Gives the reads, flits and status that the specification asks of one
  // descriptor, from the memory and error windows in force.
  function automatic void model_descriptor(bit [1023:0] bits, ref flit_t flits[$],
                                           ref bit [56:0] reads[$], output bit invalid,
                                           output bit [1:0] status, output bit [15:0] tag);
    tce_desc     desc = new();
    longint      use_start  [5];
    longint      use_extent [5];
    longint      use_bound  [5];
    longint      use_stride [5];
    longint      index      [5];
    bit [63:0]   outer_offset;
    bit          outer_ok;
    bit          in_bounds;
    longint      x;
    longint      estride;
    bit [56:0]   address;
    bit [56:0]   window;
    bit [56:0]   last_window;
    bit          have_window;
    bit          separated;
    longint      lead_bytes;
    longint      trail_bytes;
    longint      row_count;
    bit [1:0]    resp;
    int          size;
    longint      packet_bytes;
    longint      total;
    longint      emitted;
    longint      packet_fill;
    int          lane;
    bit [511:0]  buffer;
    flit_t       flit;

    desc.unpack(bits);
    tag     = desc.tag;
    status  = 2'd0;
    invalid = desc.invalid();
    if (invalid) begin
      status = 2'd1;
      return;
    end

    for (int d = 0; d < 5; d++) begin
      if (d <= int'(desc.dims_code)) begin
        use_start[d]  = desc.start[d];
        use_extent[d] = desc.extent[d];
        use_bound[d]  = desc.bound[d];
        use_stride[d] = desc.stride[d];
      end else begin
        use_start[d]  = 0;
        use_extent[d] = 1;
        use_bound[d]  = 1;
        use_stride[d] = 0;
      end
      index[d] = 0;
    end

    size         = desc.size();
    estride      = longint'(desc.estride_code) + 1;
    packet_bytes = 64 * (longint'(desc.limit_code) + 1);
    total        = desc.output_length();
    emitted      = 0;
    packet_fill  = 0;
    lane         = 0;
    buffer       = 0;
    have_window  = 0;
    separated    = 0;
    last_window  = 0;
    address      = 0;

    // Dimension-0 clip, the same for every row
    lead_bytes  = 0;
    trail_bytes = 0;
    row_count   = 0;
    for (longint i0 = 0; i0 < use_extent[0]; i0++) begin
      x = use_start[0] + i0 * estride;
      if (x < 0) lead_bytes += longint'(size);
      else if (x >= use_bound[0]) trail_bytes += longint'(size);
      else row_count++;
    end

    while (emitted < total) begin
      outer_ok     = 1;
      outer_offset = 0;
      for (int d = 1; d < 5; d++) begin
        x = use_start[d] + index[d];
        if (x < 0 || x >= use_bound[d]) outer_ok = 0;
        outer_offset += 64'(x * use_stride[d]);
      end

      // Fill that makes the next read of a window a new read
      if (!outer_ok || row_count == 0 || lead_bytes > 128) begin
        separated = 1;
      end

      for (longint i0 = 0; i0 < use_extent[0]; i0++) begin
        x = use_start[0] + i0 * estride;
        in_bounds = outer_ok && x >= 0 && x < use_bound[0];
        if (in_bounds) begin
          address = desc.base + 57'(64'(size) * (outer_offset + 64'(x * use_stride[0])));
          window  = address & ~57'd127;
          if (!have_window || window != last_window || separated) begin
            reads.push_back(window);
            resp = window_resp(window);
            if (resp == 2'd3) status = 2'd3;
            else if (resp == 2'd2 && status != 2'd3) status = 2'd2;
            last_window = window;
            have_window = 1;
            separated   = 0;
          end
        end

        for (int k = 0; k < size; k++) begin
          buffer[8*lane +: 8] = in_bounds ? mem_byte(address + 57'(k)) : desc.fill[8*k +: 8];
          lane++;
          emitted++;
          packet_fill++;
          if (lane == 64 || packet_fill == packet_bytes || emitted == total) begin
            flit.data  = buffer;
            flit.last  = (packet_fill == packet_bytes) || (emitted == total);
            flit.bytes = 6'(lane);
            flit.tag   = desc.tag;
            flits.push_back(flit);
            buffer = 0;
            lane   = 0;
            if (flit.last) packet_fill = 0;
          end
        end
      end
      if (trail_bytes > 128) begin
        separated = 1;
      end

      for (int d = 1; d < 5; d++) begin
        index[d]++;
        if (index[d] < use_extent[d]) break;
        index[d] = 0;
      end
    end
  endfunction

  // Row conditions of the line-rate claim: dense, sector-aligned rows of 64
  // bytes or more without fill, which either continue each other in memory
  // or each touch no more 128-byte windows than they have 64-byte units.
  function automatic bit meets_row_conditions(bit [1023:0] bits);
    tce_desc   desc = new();
    longint    use_start  [5];
    longint    use_extent [5];
    longint    use_bound  [5];
    longint    use_stride [5];
    longint    index      [5];
    longint    size;
    longint    estride;
    longint    row_bytes;
    longint    rows;
    longint    windows;
    bit [63:0] outer_offset;
    bit [56:0] step;
    bit [56:0] first;
    bit [56:0] last;
    bit [56:0] previous_last;
    bit [56:0] address;
    bit [56:0] window;
    bit        continues;
    bit        fits;

    desc.unpack(bits);
    if (desc.invalid()) return 0;
    size    = longint'(desc.size());
    estride = longint'(desc.estride_code) + 1;
    rows    = 1;
    for (int d = 0; d < 5; d++) begin
      use_start[d]  = (d <= int'(desc.dims_code)) ? desc.start[d]  : 0;
      use_extent[d] = (d <= int'(desc.dims_code)) ? desc.extent[d] : 1;
      use_bound[d]  = (d <= int'(desc.dims_code)) ? desc.bound[d]  : 1;
      use_stride[d] = (d <= int'(desc.dims_code)) ? desc.stride[d] : 0;
      index[d]      = 0;
      if (d > 0) rows *= use_extent[d];
    end

    // Dense rows, whose bytes fill every sector between the row's ends
    if (estride * use_stride[0] != 1) return 0;

    // No fill anywhere
    if (use_start[0] < 0 || use_start[0] + (use_extent[0] - 1) * estride >= use_bound[0]) return 0;
    for (int d = 1; d < 5; d++) begin
      if (use_start[d] < 0 || use_start[d] + use_extent[d] - 1 >= use_bound[d]) return 0;
    end
    row_bytes = size * use_extent[0];
    if (row_bytes < 64) return 0;

    step          = 57'(size * estride * use_stride[0]);
    continues     = 1;
    fits          = 1;
    previous_last = 0;
    for (longint row = 0; row < rows; row++) begin
      outer_offset = 64'(use_start[0] * use_stride[0]);
      for (int d = 1; d < 5; d++) begin
        outer_offset += 64'((use_start[d] + index[d]) * use_stride[d]);
      end
      first = desc.base + 57'(64'(size) * outer_offset);
      last  = first + 57'(use_extent[0] - 1) * step;

      // Sector alignment of the row's first and end byte
      if (first[4:0] != 0 || 5'(last + 57'(size)) != 0) return 0;

      windows = 0;
      for (longint i0 = 0; i0 < use_extent[0]; i0++) begin
        address = first + 57'(i0) * step;
        if (i0 == 0 || (address & ~57'd127) != window) windows++;
        window = address & ~57'd127;
      end
      if (windows * 64 > row_bytes) fits = 0;
      if (row > 0 && first != previous_last + step) continues = 0;
      previous_last = last;

      for (int d = 1; d < 5; d++) begin
        index[d]++;
        if (index[d] < use_extent[d]) break;
        index[d] = 0;
      end
    end
    return continues || fits;
  endfunction

  // Appends one posted descriptor to its port's expectations. Memory must
  // not change while the descriptor is in flight.
  function automatic void expect_descriptor(int port, bit [1023:0] bits);
    flit_t     flits [$];
    bit [56:0] reads [$];
    bit        invalid;
    bit [1:0]  status;
    bit [15:0] tag;
    cpl_t      record;
    read_t     read;

    model_descriptor(bits, flits, reads, invalid, status, tag);
    if (invalid) begin
      expected_invalid[port][tag] = 1;
      return;
    end
    desc_serial[port]++;
    foreach (flits[k]) begin
      expected_flits[port].push_back(flits[k]);
    end
    foreach (reads[k]) begin
      read.window = reads[k];
      read.tag    = tag;
      read.serial = desc_serial[port];
      expected_reads[port].push_back(read);
    end
    flits_expected[port] += longint'(flits.size());
    record.tag      = tag;
    record.status   = status;
    record.flit_end = flits_expected[port];
    record.serial   = desc_serial[port];
    expected_cpl[port].push_back(record);
  endfunction

  // ------------------------------------------------------------------------
  // Descriptor builders
  // ------------------------------------------------------------------------

  function automatic bit [15:0] take_tag();
    bit [15:0] tag = next_tag;
    next_tag++;
    if (next_tag == 0) next_tag = 1;
    return tag;
  endfunction

  // Contiguous rows: row_elements per row, rows at row_stride elements.
  function automatic tce_desc rows_desc(bit [56:0] base, int size_code, int row_elements,
                                        int rows, longint row_stride, int limit_units);
    tce_desc desc = new();
    desc.base       = base;
    desc.size_code  = 2'(size_code);
    desc.limit_code = 6'(limit_units - 1);
    desc.tag        = take_tag();
    desc.fill       = rand32();
    desc.set_dim(0, 0, longint'(row_elements), longint'(row_elements), 1);
    if (rows > 1) begin
      desc.set_dim(1, 0, longint'(rows), longint'(rows), row_stride);
    end
    return desc;
  endfunction

  // Rows over one window: lead fill, count elements and trail fill per row,
  // every row at the same address, and with fill_rows an all-fill row after
  // each row.
  function automatic tce_desc shared_window_desc(bit [56:0] base, int size_code, int lead,
                                                 int count, int trail, int rows,
                                                 bit fill_rows);
    tce_desc desc = new();
    desc.base       = base;
    desc.size_code  = 2'(size_code);
    desc.limit_code = 6'(urange(0, 63));
    desc.tag        = take_tag();
    desc.fill       = rand32();
    desc.set_dim(0, -longint'(lead), longint'(lead) + longint'(count) + longint'(trail),
                 longint'(count), 1);
    if (fill_rows) begin
      desc.set_dim(1, 0, 2, 1, 0);
      desc.set_dim(2, 0, longint'(rows), longint'(rows), 0);
    end else begin
      desc.set_dim(1, 0, longint'(rows), longint'(rows), 0);
    end
    return desc;
  endfunction

endpackage
