// Slice comparison testbench

`timescale 1ns/1ps

module ems_slice_compare_tb;

  localparam real PI = 3.14159265358979;
  localparam int DRAIN_CYCLES = 80;
  localparam int LOAD_GAP = 60;

  // run settings
  longint unsigned seed = 1;
  longint          cycles = 250000;
  longint          progress_every = 50000;
  bit              every_cycle = 1'b0;
  bit              split_banks = 1'b0;

  // clock
  logic clk = 1'b0;

  initial forever #0.4445 clk = ~clk;

  // shared inputs
  logic         rst_n = 1'b0;
  logic         ray_valid = 1'b0;
  logic [55:0]  ray_data = '0;
  logic         cfg_load = 1'b0;
  logic         fill_valid = 1'b0;
  logic [269:0] fill_data = '0;
  logic [11:0]  map_width = '0;
  logic [9:0]   map_height = '0;
  logic [11:0]  footprint_scale = '0;

  // outputs of each slice
  logic         new_ray_ready;
  logic         new_pix_valid;
  logic [38:0]  new_pix_data;
  logic [3:0]   new_scan_out;
  logic         reference_ray_ready;
  logic         reference_pix_valid;
  logic [38:0]  reference_pix_data;
  logic [3:0]   reference_scan_out;

  ems_slice u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .ray_valid       (ray_valid),
    .ray_data        (ray_data),
    .ray_ready       (new_ray_ready),
    .cfg_load        (cfg_load),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .map_width       (map_width),
    .map_height      (map_height),
    .footprint_scale (footprint_scale),
    .pix_valid       (new_pix_valid),
    .pix_data        (new_pix_data),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (new_scan_out)
  );

  reference_ems_slice u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .ray_valid       (ray_valid),
    .ray_data        (ray_data),
    .ray_ready       (reference_ray_ready),
    .cfg_load        (cfg_load),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .map_width       (map_width),
    .map_height      (map_height),
    .footprint_scale (footprint_scale),
    .pix_valid       (reference_pix_valid),
    .pix_data        (reference_pix_data),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (reference_scan_out)
  );

  // Random numbers
  // The bench draws from its own generator, so that a seed gives the same run in every simulator.
  longint unsigned random_state;

  function automatic longint unsigned draw();
    longint unsigned mixed;
    random_state += 64'h9E3779B97F4A7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(draw() >> 11) / 9007199254740992.0;
  endfunction

  function automatic bit chance(real probability);
    return uniform(0.0, 1.0) < probability;
  endfunction

  function automatic int wrap(int value, int limit);
    return ((value % limit) + limit) % limit;
  endfunction

  function automatic int floor_int(real value);
    int whole;
    whole = $rtoi(value);
    if (real'(whole) > value)
      whole--;
    return whole;
  endfunction

  // Configuration
  int width;
  int height;
  int scale;

  task automatic choose_config();
    if (chance(0.5))
      width = 128 * (1 + below(16));
    else
      width = 8 * (1 + below(16));
    height = chance(0.3) ? 2 + below(62) : 2 + below(1021);
    scale = chance(0.5) ? 256 : below(4096);
  endtask

  // Ray words
  function automatic logic [15:0] component(real value);
    int scaled;
    scaled = int'(value * 16384.0);
    if (scaled > 32767)
      scaled = 32767;
    if (scaled < -32768)
      scaled = -32768;
    return 16'(scaled);
  endfunction

  // Point a ray at texel u, v
  function automatic logic [55:0] ray_word(real u, real v, real magnitude, bit line_last, bit tile_last,
                                           logic [5:0] tile_id);
    real         longitude;
    real         latitude;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    longitude = (u / real'(width) - 0.5) * 2.0 * PI;
    latitude = (0.5 - v / real'(height)) * PI;
    x = component(magnitude * $cos(latitude) * $sin(longitude));
    y = component(magnitude * $sin(latitude));
    z = component(magnitude * $cos(latitude) * $cos(longitude));
    if (x == '0 && y == '0 && z == '0)
      y = 16'd16384;
    return {tile_id, tile_last, line_last, z, y, x};
  endfunction

  // Beat words
  // Find the map column of a ring column
  function automatic int window_column(int ring_column, int start);
    if (width <= 128)
      return ring_column;
    return wrap(start + wrap(ring_column - start, 128), width);
  endfunction

  // Place a window around u
  function automatic int window_start(int p, real u);
    int start;
    start = wrap(floor_int(u) - 60, width) / 8 * 8;
    if (p == 0 || p == height + 1)
      start = wrap(start + width / 2, width);
    return start;
  endfunction

  function automatic int ring_group(int p, int column);
    int reflected;
    reflected = wrap(column, width);
    if (p == 0 || p == height + 1)
      reflected = wrap(reflected + width / 2, width);
    return (reflected % 128) / 8;
  endfunction

  function automatic logic [269:0] beat_word(int p, int group, int start);
    logic [269:0] word;
    for (int k = 0; k < 8; k++) begin
      int         column;
      logic [1:0] window;
      column = window_column(8 * group + k, start);
      window = k % 2 == 0 ? 2'(column >> 7) : 2'(column >> 9);
      word[32 * k +: 32] = {window, 30'(draw())};
    end
    word[259:256] = 4'(group);
    word[269:260] = 10'(p);
    return word;
  endfunction

  // Pick another row of the ring row
  function automatic int other_row(int p);
    int choices;
    int pick;
    choices = 0;
    for (int other = p % 16; other <= height + 1; other += 16)
      if (other != p)
        choices++;
    if (choices == 0)
      return p;
    pick = below(choices);
    for (int other = p % 16; other <= height + 1; other += 16) begin
      if (other != p) begin
        if (pick == 0)
          return other;
        pick--;
      end
    end
    return p;
  endfunction

  // Queues of rays and beats
  typedef struct {
    logic [55:0] word;
    bit          placed;
    real         u;
    real         v;
  } ray_entry_t;

  typedef struct {
    longint       due;
    bit           timed;
    logic [269:0] word;
  } beat_entry_t;

  ray_entry_t  ray_queue [$];
  beat_entry_t beat_queue [$];

  // Queue a beat in due order
  task automatic queue_beat(longint due, bit timed, logic [269:0] word);
    int index;
    index = beat_queue.size();
    while (index > 0 && beat_queue[index - 1].due > due)
      index--;
    beat_queue.insert(index, '{due: due, timed: timed, word: word});
  endtask

  // Traffic state
  longint now = 0;
  real    ray_rate = 1.0;
  real    fill_rate = 1.0;
  longint next_traffic = 0;
  int     tile_id = 0;
  bit     have_tile = 1'b0;
  bit     repeat_tile = 1'b0;
  real    tile_u0;
  real    tile_v0;
  real    tile_du;
  real    tile_dv;
  int     tile_row_low;
  int     tile_row_high;
  int     tile_column_low;
  int     tile_column_high;

  // counts
  longint count_cycles = 0;
  longint count_rays = 0;
  longint count_beats = 0;
  longint count_pixels = 0;
  longint count_misses = 0;
  longint count_tiles = 0;
  longint count_random_rays = 0;
  longint count_updates = 0;
  longint count_resets = 0;
  longint count_resets_in_traffic = 0;
  longint count_same_edge = 0;
  longint count_beat_before = 0;
  longint count_beat_after = 0;
  longint count_held_reads = 0;
  longint count_rewritten_held_reads = 0;
  longint count_reset_held_reads = 0;
  longint count_tag_changes = 0;
  longint count_timed_beats = 0;

  // Fill one row of the tile
  task automatic fill_tile_row(int p, longint first, int spread, real keep);
    bit [15:0] groups;
    groups = '0;
    for (int column = tile_column_low; column <= tile_column_high; column++)
      groups[ring_group(p, column)] = 1'b1;
    for (int group = 0; group < 16; group++) begin
      longint due;
      if (groups[group] && chance(keep)) begin
        due = first + longint'(below(spread));
        queue_beat(due, 1'b0, beat_word(p, group, window_start(p, tile_u0)));
      end
    end
  endtask

  // Make an 8 x 8 tile
  task automatic make_tile();
    bit  again;
    int  span;
    real u;
    real v;
    again = have_tile && (repeat_tile || chance(0.2));
    if (!again) begin
      tile_du = uniform(0.05, 0.6);
      tile_dv = tile_du * uniform(0.4, 1.0);
      tile_u0 = uniform(0.0, real'(width));
      if (chance(0.1))
        tile_v0 = chance(0.5) ? uniform(0.02, 1.5) : real'(height) - 1.5 - 8.0 * tile_dv;
      else
        tile_v0 = uniform(0.02, real'(height) - 0.1 - 8.0 * tile_dv);
      if (tile_v0 < 0.02)
        tile_v0 = 0.02;
    end
    have_tile = 1'b1;
    ray_rate = chance(0.5) ? 1.0 : uniform(0.4, 1.0);
    fill_rate = uniform(0.5, 1.0);
    count_tiles++;

    // rays
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        ray_entry_t entry;
        u = tile_u0 + (real'(column) + uniform(-0.2, 0.2)) * tile_du;
        v = tile_v0 + (real'(row) + uniform(-0.2, 0.2)) * tile_dv;
        if (v < 0.02)
          v = 0.02;
        if (v > real'(height) - 0.02)
          v = real'(height) - 0.02;
        if (u >= real'(width))
          u -= real'(width);
        entry.word = ray_word(u, v, uniform(0.55, 1.9), column == 7, column == 7 && row == 7, 6'(tile_id));
        entry.placed = 1'b1;
        entry.u = u;
        entry.v = v;
        ray_queue.push_back(entry);
      end
    end
    tile_id++;

    // Find the rows and columns read
    tile_row_low = floor_int(tile_v0 - 0.2 * tile_dv - 0.5) + 1;
    tile_row_high = floor_int(tile_v0 + 7.2 * tile_dv - 0.5) + 2;
    if (tile_row_low < 0)
      tile_row_low = 0;
    if (tile_row_high > height + 1)
      tile_row_high = height + 1;
    tile_column_low = floor_int(tile_u0 - 0.2 * tile_du) - 1;
    tile_column_high = floor_int(tile_u0 + 7.2 * tile_du) + 1;

    // Fill ahead of the rays
    // A tile repeated after a core reset is filled again, because the reset cleared its rows.
    if (!again || repeat_tile)
      for (int p = tile_row_low; p <= tile_row_high; p++)
        fill_tile_row(p, now, 24, 0.92);
    repeat_tile = 1'b0;

    // Rewrite words under the reads
    span = int'(64.0 / ray_rate);
    repeat (below(6)) begin
      int     p;
      int     column;
      longint due;
      p = tile_row_low + below(tile_row_high - tile_row_low + 1);
      column = tile_column_low + below(tile_column_high - tile_column_low + 1);
      due = now + 28 + longint'(below(span));
      queue_beat(due, 1'b0, beat_word(p, ring_group(p, column), window_start(p, tile_u0)));
    end

    // Retag a ring row in mid-tile
    if (chance(0.3)) begin
      int     p;
      int     other;
      longint due;
      p = tile_row_low + below(tile_row_high - tile_row_low + 1);
      other = other_row(p);
      due = now + 28 + longint'(below(span));
      queue_beat(due, 1'b0, beat_word(other, ring_group(other, tile_column_low), window_start(other, tile_u0)));
      if (chance(0.6))
        fill_tile_row(p, due + 1 + longint'(below(20)), 16, 1.0);
    end
  endtask

  // Make a burst of random rays
  task automatic make_random_rays();
    int burst;
    burst = 1 + below(16);
    ray_rate = uniform(0.3, 1.0);
    for (int number = 0; number < burst; number++) begin
      ray_entry_t  entry;
      logic [55:0] word;
      word = 56'(draw());
      if (word[47:0] == '0)
        word[30] = 1'b1;
      entry.word = word;
      entry.placed = 1'b0;
      entry.u = 0.0;
      entry.v = 0.0;
      ray_queue.push_back(entry);
      count_random_rays++;
    end

    // Scatter beats over the map
    repeat (below(3)) begin
      int     p;
      int     group;
      int     start;
      longint due;
      p = below(height + 2);
      group = below(16);
      start = below(width) / 8 * 8;
      due = now + longint'(below(10));
      queue_beat(due, 1'b0, beat_word(p, group, start));
    end
  endtask

  // Time a beat to a ray's read
  // A beat accepted 30 cycles after the ray is written on the edge on which the ray reads.
  task automatic time_beat(ray_entry_t entry);
    int     p;
    int     group;
    longint due;
    p = floor_int(entry.v - 0.5) + 1 + below(2);
    if (p > height + 1)
      p = height + 1;
    group = ring_group(p, floor_int(entry.u));
    if (chance(0.2))
      p = other_row(p);
    due = now + 29 + longint'(below(3));
    queue_beat(due, 1'b1, beat_word(p, group, window_start(p, entry.u)));
    count_timed_beats++;
  endtask

  // Core resets and configuration updates
  longint next_reset;
  longint next_update;
  longint last_load = 0;
  longint last_ray = -1000;
  int     reset_left = 0;
  bit     reload = 1'b0;

  task automatic clear_traffic();
    ray_queue.delete();
    beat_queue.delete();
    have_tile = 1'b0;
  endtask

  // Drive the next edge's inputs
  task automatic drive();
    logic [319:0] idle_fill;
    ray_valid = 1'b0;
    ray_data = 56'(draw());
    fill_valid = 1'b0;
    for (int part = 0; part < 5; part++)
      idle_fill[64 * part +: 64] = draw();
    fill_data = idle_fill[269:0];
    cfg_load = 1'b0;

    // core reset
    if (reset_left == 0 && now >= next_reset && !reload) begin
      reset_left = 3 + below(6);
      count_resets++;
      if (now - last_ray < 40)
        count_resets_in_traffic++;
      next_reset = now + 2000 + longint'(below(18000));
      if (chance(0.5))
        clear_traffic();
      repeat_tile = have_tile;
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      if (reset_left == 0)
        reload = 1'b1;
      return;
    end
    rst_n = 1'b1;
    if (!reference_ray_ready)
      return;

    // Reload after a reset, as the spine does
    if (reload) begin
      cfg_load = 1'b1;
      reload = 1'b0;
      last_load = now;
    end else if (now >= next_update && now - last_load >= LOAD_GAP) begin
      choose_config();
      map_width = 12'(width);
      map_height = 10'(height);
      footprint_scale = 12'(scale);
      cfg_load = 1'b1;
      last_load = now;
      count_updates++;
      next_update = now + 200 + longint'(below(8000));
      if (chance(0.5))
        clear_traffic();
    end

    // ray
    if (ray_queue.size() == 0 && now >= next_traffic) begin
      if (chance(0.8))
        make_tile();
      else
        make_random_rays();
    end
    if (ray_queue.size() > 0 && chance(ray_rate)) begin
      ray_entry_t entry;
      entry = ray_queue.pop_front();
      ray_valid = 1'b1;
      ray_data = entry.word;
      count_rays++;
      last_ray = now;
      if (entry.placed && chance(0.06))
        time_beat(entry);
      if (ray_queue.size() == 0)
        next_traffic = now + longint'(chance(0.7) ? 0 : below(40));
    end

    // Send a timed or the oldest due beat
    begin
      int pick;
      pick = -1;
      for (int index = 0; index < beat_queue.size() && beat_queue[index].due <= now; index++) begin
        if (beat_queue[index].timed) begin
          pick = index;
          break;
        end
      end
      if (pick < 0 && beat_queue.size() > 0 && beat_queue[0].due <= now && chance(fill_rate))
        pick = 0;
      if (pick >= 0) begin
        fill_valid = 1'b1;
        fill_data = beat_queue[pick].word;
        beat_queue.delete(pick);
        count_beats++;
      end
    end
  endtask

  // A ring miss leaves the slice grey, 128 in each channel, where the reference gives black
  localparam logic [29:0] MISS_COLOUR = 30'h08020080;

  // The reference's pixel as the slice must give it: the grey colour wherever the miss bit is set,
  // every other bit as the reference gives it
  function automatic logic [38:0] expected_pixel(input logic [38:0] reference);
    logic [38:0] pixel;
    pixel = reference;
    if (reference[38] === 1'b1)
      pixel[29:0] = MISS_COLOUR;
    return pixel;
  endfunction

  // Compare the ports
  // With every_cycle set, pix_data is compared in every cycle from the reference's first pixel on,
  // and scan_out in every cycle. Before the first pixel the two output registers hold their own
  // start values, which no reset sets.
  bit pixel_seen = 1'b0;

  task automatic compare();
    string port;
    string seen;
    logic [38:0] expected;
    port = "";
    expected = expected_pixel(reference_pix_data);
    if (new_ray_ready !== reference_ray_ready) begin
      port = "ray_ready";
      seen = $sformatf("new %b, reference %b", new_ray_ready, reference_ray_ready);
    end else if (new_pix_valid !== reference_pix_valid) begin
      port = "pix_valid";
      seen = $sformatf("new %b, reference %b", new_pix_valid, reference_pix_valid);
    end else if ((reference_pix_valid === 1'b1 || every_cycle && pixel_seen) && new_pix_data !== expected) begin
      port = "pix_data";
      seen = $sformatf("new %h (miss %b marks %h rgb %h), expected %h from reference %h (miss %b marks %h rgb %h)",
                       new_pix_data, new_pix_data[38], new_pix_data[37:30], new_pix_data[29:0],
                       expected, reference_pix_data, reference_pix_data[38], reference_pix_data[37:30],
                       reference_pix_data[29:0]);
    end else if (every_cycle && new_scan_out !== reference_scan_out) begin
      port = "scan_out";
      seen = $sformatf("new %b, reference %b", new_scan_out, reference_scan_out);
    end
    if (port != "") begin
      $display("COMPARE FAIL seed %0d: mismatch in cycle %0d on %s: %s", seed, now, port, seen);
      $fatal(1, "slice comparison mismatch");
    end
    if (reference_pix_valid === 1'b1) begin
      pixel_seen = 1'b1;
      count_pixels++;
      count_misses += longint'(reference_pix_data[38]);
    end
  endtask

  // Count beats meeting reads
  // Each bank's read and write inputs are sampled here, half a cycle before the edge that acts on them.
  logic [7:0]      last_used = '0;
  logic [7:0][6:0] last_read_word;
  logic [7:0]      last_write_enable = '0;
  logic [6:0]      last_write_address;
  logic [7:0]      held_known = '0;
  logic [7:0][6:0] held_word;
  logic [7:0]      held_rewritten = '0;
  logic [7:0]      held_reset = '0;

  // A bank of two 64-word arrays splits its words by bit 6. These count the reads that move a
  // bank's output to the other half, and the reads of a written word whose twin in the other half
  // (the same word with bit 6 inverted) was written after it.
  longint            count_half_changes = 0;
  longint            count_twin_reads = 0;
  logic [7:0][127:0] word_written = '0;
  logic [7:0][127:0] twin_written = '0;

  task automatic count_meetings();
    logic [7:0]      read_enable;
    logic [7:0]      used;
    logic [7:0][6:0] read_word;
    logic [7:0]      write_enable;
    logic [6:0]      write_address;
    bit              same_edge;
    bit              write_then_read;
    bit              read_then_write;
    bit              held;
    bit              rewritten;
    bit              after_reset;
    bit              half_change;
    bit              twin_read;
    logic [3:0]      ring;

    read_enable = u_reference.u_line_buffer.read_enable;
    used = read_enable | u_reference.u_line_buffer.read_forward;
    read_word = u_reference.u_line_buffer.read_word;
    write_enable = u_reference.u_line_buffer.write_enable;
    write_address = u_reference.u_line_buffer.write_address;
    same_edge = 1'b0;
    write_then_read = 1'b0;
    read_then_write = 1'b0;
    held = 1'b0;
    rewritten = 1'b0;
    after_reset = 1'b0;
    half_change = 1'b0;
    twin_read = 1'b0;
    for (int i = 0; i < 8; i++) begin
      same_edge |= used[i] && write_enable[i] && read_word[i] == write_address;
      write_then_read |= used[i] && last_write_enable[i] && last_write_address == read_word[i];
      read_then_write |= last_used[i] && write_enable[i] && last_read_word[i] == write_address;

      // Find reads of a held word, and reads across the halves
      if (read_enable[i]) begin
        half_change |= held_known[i] && held_word[i][6] != read_word[i][6];
        twin_read |= twin_written[i][read_word[i]];
        if (held_known[i] && held_word[i] == read_word[i]) begin
          held = 1'b1;
          rewritten |= held_rewritten[i];
          after_reset |= held_reset[i];
        end
        held_known[i] = 1'b1;
        held_word[i] = read_word[i];
        held_rewritten[i] = 1'b0;
        held_reset[i] = 1'b0;
      end
      if (write_enable[i] && held_known[i] && write_address == held_word[i])
        held_rewritten[i] = 1'b1;
      if (write_enable[i]) begin
        word_written[i][write_address] = 1'b1;
        twin_written[i][write_address] = 1'b0;
        twin_written[i][write_address ^ 7'h40] = word_written[i][write_address ^ 7'h40];
      end
      if (!u_reference.reset_n)
        held_reset[i] = 1'b1;
    end
    count_same_edge += longint'(same_edge);
    count_beat_before += longint'(write_then_read);
    count_beat_after += longint'(read_then_write);
    count_held_reads += longint'(held);
    count_rewritten_held_reads += longint'(rewritten);
    count_reset_held_reads += longint'(after_reset);
    count_half_changes += longint'(half_change);
    count_twin_reads += longint'(twin_read);
    last_used = used;
    last_read_word = read_word;
    last_write_enable = write_enable;
    last_write_address = write_address;

    // Count beats that retag a row
    if (u_reference.u_line_buffer.write_valid) begin
      ring = u_reference.u_line_buffer.write_row[3:0];
      if (u_reference.u_line_buffer.written[ring] != '0
          && u_reference.u_line_buffer.tag[ring] != u_reference.u_line_buffer.write_row[9:4])
        count_tag_changes++;
    end
  endtask

  // Note a case that the stimulus never reached
  string missed = "";

  function automatic void need(longint count, string name);
    if (count == 0)
      missed = {missed, " ", name};
  endfunction

  // Report and check the counts
  task automatic report();
    $display("[compare] seed %0d: %0d cycles, %0d rays (%0d in %0d tiles, %0d random), %0d fill beats",
             seed, count_cycles, count_rays, 64 * count_tiles, count_tiles, count_random_rays, count_beats);
    $display("[compare] seed %0d: %0d pixels compared, %0d with the miss bit, %0d configuration updates, %0d core resets (%0d in traffic)",
             seed, count_pixels, count_misses, count_updates, count_resets, count_resets_in_traffic);
    $display("[compare] seed %0d: beat and read of one word %0d on one edge, %0d with the beat an edge before, %0d an edge after (%0d beats timed to a ray)",
             seed, count_same_edge, count_beat_before, count_beat_after, count_timed_beats);
    $display("[compare] seed %0d: %0d reads of the word an SRAM holds, %0d of them rewritten since, %0d across a core reset, %0d beats that change a row's tag",
             seed, count_held_reads, count_rewritten_held_reads, count_reset_held_reads, count_tag_changes);
    $display("COUNTS cycles %0d rays %0d beats %0d pixels %0d misses %0d updates %0d resets %0d same_edge %0d before %0d after %0d held %0d rewritten_held %0d reset_held %0d tag_changes %0d",
             count_cycles, count_rays, count_beats, count_pixels, count_misses, count_updates, count_resets,
             count_same_edge, count_beat_before, count_beat_after, count_held_reads, count_rewritten_held_reads,
             count_reset_held_reads, count_tag_changes);
    need(count_pixels - count_misses, "hits");
    need(count_misses, "misses");
    need(count_same_edge, "same-edge");
    need(count_beat_before, "beat-before");
    need(count_beat_after, "beat-after");
    need(count_rewritten_held_reads, "rewritten-held");
    need(count_reset_held_reads, "reset-held");
    need(count_tag_changes, "tag-change");
    need(count_updates, "update");
    need(count_resets_in_traffic, "reset");
    if (split_banks) begin
      $display("[compare] seed %0d: %0d reads that move a bank's output to its other half, %0d reads of a word whose twin was written since",
               seed, count_half_changes, count_twin_reads);
      need(count_half_changes, "half-change");
      need(count_twin_reads, "twin-read");
    end
    if (missed != "") begin
      $display("COMPARE FAIL seed %0d: the stimulus never reached%s", seed, missed);
      $fatal(1, "slice comparison stimulus incomplete");
    end
  endtask

  // run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("progress=%d", progress_every));
    every_cycle = $test$plusargs("every_cycle");
    split_banks = $test$plusargs("split_banks");
    random_state = seed;
    next_reset = 1000 + longint'(below(10000));
    next_update = 500 + longint'(below(4000));
    $display("[compare] seed %0d: %0d cycles against the reference slice", seed, cycles);
    if (every_cycle)
      $display("[compare] seed %0d: every output compared in every cycle", seed);

    // Hold the power-up reset
    choose_config();
    map_width = 12'(width);
    map_height = 10'(height);
    footprint_scale = 12'(scale);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    cfg_load = 1'b1;
    @(negedge clk);
    cfg_load = 1'b0;

    // traffic
    for (now = 0; now < cycles; now++) begin
      @(negedge clk);
      compare();
      count_meetings();
      drive();
      count_cycles++;
      if ((now + 1) % progress_every == 0) begin
        $display("[compare] seed %0d: cycle %0d of %0d, %0d rays, %0d beats, %0d pixels compared", seed,
                 now + 1, cycles, count_rays, count_beats, count_pixels);
        $fflush;
      end
    end

    // Drain the pipeline
    rst_n = 1'b1;
    repeat (DRAIN_CYCLES) begin
      @(negedge clk);
      compare();
      count_meetings();
      ray_valid = 1'b0;
      fill_valid = 1'b0;
      cfg_load = 1'b0;
      now++;
      count_cycles++;
    end
    report();
    $display("COMPARE PASS seed %0d", seed);
    $finish;
  end

endmodule
