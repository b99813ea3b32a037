`timescale 1ns/1ps

package aloe_dms_bench_pkg;
  import aloe_dms_model_pkg::*;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // a map or vector frame as the input side receives it
  class stream_frame;
    longint first_cycle;
    bit [63:0] words[$];
    longint cycles[$];
    int widths[$];
    int heights[$];

    function void take_size(int width, int height);
      foreach (widths[i])
        if (widths[i] == width && heights[i] == height) return;
      widths.push_back(width);
      heights.push_back(height);
    endfunction

    function bit may_fit(int width, int height);
      foreach (widths[i])
        if (widths[i] == width && heights[i] == height) return 1;
      return 0;
    endfunction

    function bit must_fit(int width, int height);
      foreach (widths[i])
        if (widths[i] != width || heights[i] != height) return 0;
      return 1;
    endfunction

    function longint row_done(int row, int words_per_row);
      int last;
      last = (row + 1) * words_per_row - 1;
      if (last < words.size()) return cycles[last];
      return NEVER;
    endfunction
  endclass

  class map_expectation;
    bit enabled;
    bit [63:0] words[];
  endclass

  class frame_record;
    int index;
    longint sof_cycle;
    settings_t choices[$];
    int width;
    int height;
    int beats;
    int raw[];
    longint accepted[];
    int beats_in;
    bit row_error[];
    longint next_accept;
    longint second_accept;
    stream_frame map_choices[$];
    stream_frame vector_choices[$];
    bit [71:0] rgb[];
    longint offered[];
    longint moved[];
    int beats_out;
    bit has_previous;
    longint previous_move;
    bit checked;
    bit credit_fault;
    map_expectation maps[$];
  endclass

  class map_out_frame;
    longint first_cycle;
    bit [63:0] words[$];
  endclass

  typedef struct {
    realtime when;
    realtime window;
    settings_t value;
  } settings_event_t;

  typedef struct {
    bit [63:0] data;
    bit sof;
    bit eol;
    int gap;
  } item_t;

  typedef struct {
    int width;
    int height;
    int blank;
    int last_blank;
    int start_gap;
    int gap_percent;
    int gap_max;
    int image_kind;
    bit map;
    bit vectors;
    int map_kind;
    int vector_kind;
    int map_limit;
    int vector_limit;
    int map_extra;
    int dma_gap;
    int map_row_gap;
    int vector_row_gap;
    bit dma_after_sof;
    bit dma_just_in_time;
  } traffic_t;

  typedef int int_array_t[];
  typedef settings_t settings_list_t[$];
  typedef stream_frame stream_list_t[$];
endpackage

module aloe_dms_tb;
  import aloe_dms_model_pkg::*;
  import aloe_dms_bench_pkg::*;

  localparam int LATENCY = 19;
  localparam int LATENCY_LIMIT = 24;
  localparam int QUEUE_BEATS = 32;
  localparam realtime WRITE_WINDOW_NS = 320.0;
  localparam realtime RESET_WINDOW_NS = 1000.0;
  localparam realtime RESET_NS = 100.0;
  localparam int ERROR_LIMIT = 20;
  localparam int IMAGE_DIRECTIONS = 7;

  real pix_period = 7.936;
  real reg_period = 20.0;
  real reg_phase = 0.0;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;

  logic pix_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  bit powered = 0;

  logic raw_valid = 1'b0;
  logic raw_ready;
  logic [23:0] raw_data = '0;
  logic raw_sof = 1'b0;
  logic raw_eol = 1'b0;
  logic mv_valid = 1'b0;
  logic mv_ready;
  logic [31:0] mv_data = '0;
  logic mv_sof = 1'b0;
  logic map_in_valid = 1'b0;
  logic map_in_ready;
  logic [63:0] map_in_data = '0;
  logic map_in_sof = 1'b0;
  logic map_out_valid;
  logic map_out_ready = 1'b1;
  logic [63:0] map_out_data;
  logic map_out_sof;
  logic rgb_valid;
  logic rgb_ready = 1'b1;
  logic [71:0] rgb_data;
  logic rgb_sof;
  logic rgb_eol;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  aloe_dms dut (.*);

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    reg_phase = 1.0 + (seed % 17);
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // results
  int errors = 0;
  int directions = 8;
  int latency = 0;
  int latency_measured = 0;
  bit latency_known = 0;
  longint row_pixels = 0;
  longint row_cycles = 0;
  longint line_period = 0;
  longint pixels_sent = 0;
  bit [31:0] pixel_checksum = 0;

  // stabilized codes: on map_out inside the frame, and in the model at red and blue sites
  int map_out_codes[16];
  int model_codes[16];
  bit coverage_required = 0;
  int edge_frames[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("ERROR too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic stop_with(string message);
    $display("ERROR %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // pixel domain, since its last reset
  longint pix_cycle = 0;
  bit pix_in_reset = 1;
  int pix_since_release = 0;
  frame_record frames[$];
  frame_record input_frame;
  frame_record last_input;
  longint previous_sof = -1;
  int output_index = 0;
  int frames_started = 0;
  stream_frame map_frames[$];
  stream_frame vector_frames[$];
  stream_frame map_current;
  stream_frame vector_current;
  int map_first_words = 0;
  int vector_first_words = 0;
  map_out_frame map_out_frames[$];
  int map_out_next = 0;
  int map_frame_next = 0;
  longint raw_credit_cycles[$];
  longint flush_credit_cycles[$];
  longint move_cycles[$];
  bit have_last_move = 0;
  longint last_move = 0;
  bit expect_whole_maps = 0;
  bit expect_maps_present = 0;

  // counters as the pixel domain should hold them
  int count_frames = 0;
  int count_framing = 0;
  int count_map_misses = 0;
  int count_vector_misses = 0;
  int count_drops = 0;
  int count_discarded = 0;
  bit drops_known = 1;
  bit misses_known_since_read = 1;
  int map_misses_read = 0;
  int vector_misses_read = 0;
  int map_misses_at_read = 0;
  int vector_misses_at_read = 0;

  // register domain
  bit [31:0] reg_control = CONTROL_RESET;
  bit [31:0] reg_geometry = GEOMETRY_RESET;
  bit [31:0] reg_threshold = THRESHOLD_RESET;
  settings_event_t settings_events[$];

  function automatic settings_t reset_settings();
    return settings_from_registers(CONTROL_RESET, GEOMETRY_RESET, THRESHOLD_RESET);
  endfunction

  function automatic settings_t register_settings();
    return settings_from_registers(reg_control, reg_geometry, reg_threshold);
  endfunction

  function automatic void settings_sent(settings_t value, realtime window = WRITE_WINDOW_NS);
    settings_event_t event_now;
    event_now.when = $realtime;
    event_now.window = window;
    event_now.value = value;
    settings_events.push_back(event_now);
  endfunction

  // the settings pending at a time: the last that is sure to have arrived, and any still in transfer
  function automatic settings_list_t settings_choices(realtime now);
    settings_list_t choices;
    int base;
    base = -1;
    foreach (settings_events[i])
      if (settings_events[i].when + settings_events[i].window <= now) base = i;
    if (base >= 0)
      choices.push_back(settings_events[base].value);
    else
      choices.push_back(reset_settings());
    for (int i = base + 1; i < settings_events.size(); i++) begin
      bit seen;
      if (settings_events[i].when > now) continue;
      seen = 0;
      foreach (choices[j])
        if (settings_equal(choices[j], settings_events[i].value)) seen = 1;
      if (!seen) choices.push_back(settings_events[i].value);
    end
    return choices;
  endfunction

  // output credits
  function automatic int count_below(ref longint list[$], input longint limit);
    int low;
    int high;
    low = 0;
    high = list.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (list[middle] < limit) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic int outstanding(longint cycle);
    return count_below(raw_credit_cycles, cycle) + count_below(flush_credit_cycles, cycle) -
           count_below(move_cycles, cycle);
  endfunction

  // the newest map or vector frame begun between the two raw_sof beats, if its size is the frame's
  function automatic stream_list_t stream_choices(stream_list_t list, longint low, longint high, int width,
                                                  int height);
    stream_list_t choices;
    stream_frame newest;
    newest = null;
    foreach (list[i])
      if (list[i].first_cycle > low && list[i].first_cycle < high) newest = list[i];
    if (newest == null) begin
      choices.push_back(null);
      return choices;
    end
    if (newest.may_fit(width, height)) choices.push_back(newest);
    if (!newest.must_fit(width, height)) choices.push_back(null);
    return choices;
  endfunction

  function automatic void start_frame();
    frame_record f;
    f = new();
    f.index = frames_started;
    frames_started++;
    f.sof_cycle = pix_cycle;
    f.choices = settings_choices($realtime);
    f.width = f.choices[0].width;
    f.height = f.choices[0].height;
    foreach (f.choices[i])
      if (f.choices[i].width != f.width || f.choices[i].height != f.height)
        fail($sformatf("frame %0d: the bench left its size open (%s or %s)", f.index,
                       settings_text(f.choices[0]), settings_text(f.choices[i])));
    f.beats = f.width / 2;
    f.raw = new[f.width * f.height];
    f.accepted = new[f.beats * f.height];
    f.row_error = new[f.height];
    f.next_accept = NEVER;
    f.second_accept = NEVER;
    f.rgb = new[f.beats * f.height];
    f.offered = new[f.beats * f.height];
    f.moved = new[f.beats * f.height];
    f.map_choices = stream_choices(map_frames, previous_sof, pix_cycle, f.width, f.height);
    f.vector_choices = stream_choices(vector_frames, previous_sof, pix_cycle, f.width, f.height);
    previous_sof = pix_cycle;
    frames.push_back(f);
    input_frame = f;
    if (verbose)
      $display("frame %0d starts in cycle %0d: %s, %0d settings, %0d maps, %0d vector frames possible", f.index,
               pix_cycle, settings_text(f.choices[0]), f.choices.size(), f.map_choices.size(),
               f.vector_choices.size());
  endfunction

  function automatic void raw_beat(bit [23:0] data, bit sof, bit eol);
    frame_record f;
    int row;
    int column;
    pixels_sent += 2;
    pixel_checksum = pixel_checksum * 32'd31 + 32'(data);
    if (last_input != null) begin
      if (last_input.next_accept == NEVER) begin
        last_input.next_accept = pix_cycle;
      end else begin
        last_input.second_accept = pix_cycle;
        last_input = null;
      end
    end
    if (input_frame == null) begin
      if (!sof) begin
        count_discarded++;
        return;
      end
      start_frame();
    end else if (sof) begin
      row = input_frame.beats_in / input_frame.beats;
      if (!input_frame.row_error[row]) count_framing++;
      input_frame.row_error[row] = 1;
    end
    f = input_frame;
    row = f.beats_in / f.beats;
    column = f.beats_in % f.beats;
    f.raw[row * f.width + 2 * column] = int'(data[11:0]);
    f.raw[row * f.width + 2 * column + 1] = int'(data[23:12]);
    f.accepted[f.beats_in] = pix_cycle;
    if (eol != (column == f.beats - 1)) begin
      if (!f.row_error[row]) count_framing++;
      f.row_error[row] = 1;
    end
    if (row >= 3) begin
      if (outstanding(pix_cycle) >= QUEUE_BEATS && !f.credit_fault) begin
        fail($sformatf("frame %0d: raw beat (%0d,%0d) taken in cycle %0d with %0d credits in use", f.index, row,
                       column, pix_cycle, outstanding(pix_cycle)));
        f.credit_fault = 1;
      end
      raw_credit_cycles.push_back(pix_cycle);
    end
    f.beats_in++;
    if (f.beats_in == f.beats * f.height) begin
      input_frame = null;
      last_input = f;
    end
  endfunction

  function automatic void stream_word(bit is_map, bit [63:0] data, bit sof);
    stream_frame s;
    if (sof) begin
      settings_list_t choices;
      s = new();
      s.first_cycle = pix_cycle;
      choices = settings_choices($realtime);
      foreach (choices[i]) s.take_size(choices[i].width, choices[i].height);
      if (is_map) begin
        map_frames.push_back(s);
        map_current = s;
        map_first_words++;
      end else begin
        vector_frames.push_back(s);
        vector_current = s;
        vector_first_words++;
      end
    end
    s = is_map ? map_current : vector_current;
    if (verbose && sof) $display("%s frame begins in cycle %0d", is_map ? "map" : "vector", pix_cycle);
    if (s == null) return;
    s.words.push_back(data);
    s.cycles.push_back(pix_cycle);
  endfunction

  // which simpler reading the output matches, to help find the cause of a mismatch
  function automatic void explain_mismatch(frame_record f, longint cut[]);
    string names[5] = '{"its map and vectors", "no map", "no vectors", "neither map nor vectors",
                        "the previous frame's map and its own vectors"};
    for (int k = 0; k < 5; k++) begin
      aloe_dms_model model;
      stream_frame map_options[$];
      bit same;
      model = new(directions);
      model.start(f.choices[0], f.raw);
      map_options = f.map_choices;
      if (k == 4) begin
        map_options.delete();
        foreach (frames[i])
          if (frames[i].index == f.index - 1) map_options = frames[i].map_choices;
      end
      if (k == 0 || k == 2 || k == 4) begin
        foreach (map_options[i])
          if (map_options[i] != null) begin
            int per_row;
            per_row = map_words_per_row(f.width);
            model.map_used = 1;
            for (int w = 0; w < model.map_in.size() && w < map_options[i].words.size(); w++)
              model.map_in[w] = map_options[i].words[w];
            foreach (model.map_ok[j]) model.map_ok[j] = 1;
          end
      end
      if (k == 0 || k == 1 || k == 4) begin
        foreach (f.vector_choices[i])
          if (f.vector_choices[i] != null) begin
            model.vectors_used = 1;
            for (int w = 0; w < model.vectors.size() && w < f.vector_choices[i].words.size(); w++)
              model.vectors[w] = f.vector_choices[i].words[w][31:0];
            foreach (model.vector_ok[j]) model.vector_ok[j] = 1;
          end
      end
      model.compute();
      same = 1;
      foreach (model.rgb[i])
        if (model.rgb[i] !== f.rgb[i]) same = 0;
      if (same) $display("frame %0d: the output matches the frame with %0s, every row present", f.index, names[k]);
    end
  endfunction

  // frame check once its last rgb beat has moved
  function automatic void check_frame(frame_record f);
    int w;
    int h;
    int nb;
    int stride;
    longint a[];
    longint cut[];
    longint period;
    bit timed[];
    bit waited;
    aloe_dms_model chosen[$];
    aloe_dms_model first_model;
    int first_mismatch;
    int total;

    w = f.width;
    h = f.height;
    nb = f.beats;
    stride = nb + 2;
    total = nb * h;

    // a beat taken right after a row's last beat enters behind the two border beats
    a = new[(h + 3) * stride];
    timed = new[(h + 3) * stride];
    begin
      longint previous;
      previous = f.accepted[0] - 1;
      for (int r = 0; r < h; r++) begin
        for (int c = 0; c < nb; c++) begin
          longint entry;
          entry = f.accepted[r * nb + c];
          if (entry < previous + 1) entry = previous + 1;
          a[r * stride + c] = entry;
          previous = entry;
        end
        a[r * stride + nb] = a[r * stride + nb - 1] + 1;
        a[r * stride + nb + 1] = a[r * stride + nb - 1] + 2;
        previous = a[r * stride + nb + 1];
      end
    end
    foreach (timed[i]) timed[i] = 1;

    // flush rows; once a flush beat has waited for credit, the rest of the flush has no set timing
    period = a[(h - 1) * stride] - a[(h - 2) * stride];
    waited = 0;
    for (int row = h; row < h + 3; row++) begin
      longint n;
      n = a[(row - 1) * stride] + period;
      if (n < a[(row - 1) * stride + nb + 1] + 1) n = a[(row - 1) * stride + nb + 1] + 1;
      for (int c = 0; c < nb + 2; c++) begin
        if (c < nb) begin
          while (outstanding(n) >= QUEUE_BEATS) begin
            n++;
            waited = 1;
          end
          flush_credit_cycles.push_back(n);
        end
        a[row * stride + c] = n;
        timed[row * stride + c] = !waited;
        n++;
      end
    end
    if (waited && verbose) $display("frame %0d: a flush beat waited for credit", f.index);
    cut = new[h];
    for (int y = 0; y < h; y++)
      cut[y] = (y + 2 < h) ? f.accepted[(y + 2) * nb] : a[(y + 2) * stride];

    // raw_ready is low in the second and third cycles after a row's last beat
    for (int r = 0; r + 1 < h; r++) begin
      longint last;
      longint next;
      last = f.accepted[r * nb + nb - 1];
      next = f.accepted[(r + 1) * nb];
      if (next == last + 1 && nb > 1) next = f.accepted[(r + 1) * nb + 1];
      if (next == last + 2 || next == last + 3)
        fail($sformatf("frame %0d: raw beat taken %0d cycles after the end of row %0d", f.index, next - last, r));
    end

    // and from the frame's last beat until its last rgb beat is ready
    if (!waited) begin
      longint last;
      longint next;
      longint ready;
      last = f.accepted[h * nb - 1];
      next = f.next_accept;
      if (next == last + 1) next = f.second_accept;
      ready = a[(h + 2) * stride + nb + 1] + latency - 2;
      if (next != NEVER && next < ready)
        fail($sformatf("frame %0d: raw beat taken in cycle %0d, before its last rgb beat was ready in cycle %0d",
                       f.index, next, ready));
    end

    if (verbose) begin
      string text;
      text = "";
      foreach (f.map_choices[i])
        if (f.map_choices[i] != null)
          for (int r = 0; r < map_rows(h); r++)
            text = {text, $sformatf(" %0d", f.map_choices[i].row_done(r, map_words_per_row(w)))};
      text = {text, " / vector rows"};
      foreach (f.vector_choices[i])
        if (f.vector_choices[i] != null)
          for (int r = 0; r < vector_rows(h); r++)
            text = {text, $sformatf(" %0d", f.vector_choices[i].row_done(r, vector_columns(w)))};
      text = {text, " / row cut-offs"};
      for (int y = 0; y < h; y += 4)
        text = {text, $sformatf(" %0d", cut[y])};
      $display("frame %0d: map rows done in cycles%0s", f.index, text);
    end

    // arithmetic against every reading the bench left open
    first_model = null;
    first_mismatch = -1;
    foreach (f.choices[si])
      foreach (f.map_choices[mi])
        foreach (f.vector_choices[vi]) begin
          aloe_dms_model model;
          stream_frame map_frame;
          stream_frame vector_frame;
          int mismatch;
          model = new(directions);
          model.start(f.choices[si], f.raw);
          map_frame = f.map_choices[mi];
          vector_frame = f.vector_choices[vi];
          if (map_frame != null) begin
            int per_row;
            int rows;
            per_row = map_words_per_row(w);
            rows = map_rows(h);
            model.map_used = 1;
            for (int i = 0; i < per_row * rows && i < map_frame.words.size(); i++)
              model.map_in[i] = map_frame.words[i];
            for (int y = 0; y < h; y++)
              for (int r = 0; r < rows; r++)
                model.map_ok[y * rows + r] = map_frame.row_done(r, per_row) < cut[y];
          end
          if (vector_frame != null) begin
            int per_row;
            int rows;
            per_row = vector_columns(w);
            rows = vector_rows(h);
            model.vectors_used = 1;
            for (int i = 0; i < per_row * rows && i < vector_frame.words.size(); i++)
              model.vectors[i] = vector_frame.words[i][31:0];
            for (int y = 0; y < h; y++)
              for (int r = 0; r < rows; r++)
                model.vector_ok[y * rows + r] = vector_frame.row_done(r, per_row) < cut[y];
          end
          model.compute();
          mismatch = -1;
          for (int i = 0; i < total; i++)
            if (model.rgb[i] !== f.rgb[i]) begin
              mismatch = i;
              break;
            end
          if (mismatch < 0) begin
            chosen.push_back(model);
          end else if (first_model == null) begin
            first_model = model;
            first_mismatch = mismatch;
          end
        end

    if (chosen.size() == 0) begin
      int wrong;
      int y;
      int c;
      wrong = 0;
      for (int i = 0; i < total; i++)
        if (first_model.rgb[i] !== f.rgb[i]) wrong++;
      y = first_mismatch / nb;
      c = first_mismatch % nb;
      fail($sformatf("frame %0d (%s, %0d readings): %0d of %0d rgb beats differ, first at row %0d beat %0d: got %h expected %h",
                     f.index, settings_text(f.choices[0]),
                     f.choices.size() * f.map_choices.size() * f.vector_choices.size(), wrong, total, y, c,
                     f.rgb[first_mismatch], first_model.rgb[first_mismatch]));
      if (verbose) begin
        string text;
        text = "";
        for (int row = 0; row < h; row++) begin
          int count;
          count = 0;
          for (int c = 0; c < nb; c++)
            if (first_model.rgb[row * nb + c] !== f.rgb[row * nb + c]) count++;
          text = {text, $sformatf(" %0d", count)};
        end
        $display("frame %0d: differing beats by row:%0s", f.index, text);
      end
      explain_mismatch(f, cut);
    end else begin
      bit misses_known;
      misses_known = 1;
      foreach (chosen[i]) begin
        map_expectation m;
        bit seen;
        seen = 0;
        foreach (f.maps[j])
          if (f.maps[j].enabled == chosen[i].set.map_out_en && f.maps[j].words == chosen[i].map_out) seen = 1;
        if (!seen) begin
          m = new();
          m.enabled = chosen[i].set.map_out_en;
          m.words = chosen[i].map_out;
          f.maps.push_back(m);
        end
        if (chosen[i].map_miss_rows != chosen[0].map_miss_rows ||
            chosen[i].vector_miss_rows != chosen[0].vector_miss_rows)
          misses_known = 0;
      end
      if (!chosen[0].set.map_en || !chosen[0].map_used || !chosen[0].vectors_used)
        misses_known = 0;
      if (!misses_known) misses_known_since_read = 0;
      if (f.choices.size() > 1)
        $display("frame %0d: settings written as it started, output matches %0s", f.index,
                 settings_equal(chosen[0].set, f.choices[0]) ? "the earlier ones" : "the new ones");
      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
          if (chosen[0].site(x, y) != 1) model_codes[chosen[0].code[y * w + x]]++;
      count_map_misses += chosen[0].map_miss_rows;
      if (expect_maps_present && chosen[0].map_miss_rows != 0)
        fail($sformatf("frame %0d: %0d pixel rows miss a map row that was offered ahead of them", f.index,
                       chosen[0].map_miss_rows));
      count_vector_misses += chosen[0].vector_miss_rows;
    end

    // the specification's timing rule on every beat
    for (int i = 0; i < total; i++) begin
      int y;
      int c;
      longint ready;
      longint expected;
      y = i / nb;
      c = i % nb;
      ready = a[(y + 3) * stride + c + 2];
      if (!latency_known) begin
        latency = int'(f.offered[i] - ready + 2);
        latency_known = 1;
        latency_measured = latency;
        if (LATENCY != 0 && latency != LATENCY)
          fail($sformatf("latency %0d from the first beat, the specification gives %0d", latency, LATENCY));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("latency %0d is over %0d", latency, LATENCY_LIMIT));
        if (LATENCY != 0) latency = LATENCY;
      end
      if (!timed[(y + 3) * stride + c + 2]) continue;
      expected = ready + latency - 2;
      if (i > 0 && f.moved[i - 1] + 1 > expected) expected = f.moved[i - 1] + 1;
      if (i == 0 && f.has_previous && f.previous_move + 1 > expected) expected = f.previous_move + 1;
      if (f.offered[i] != expected)
        fail($sformatf("frame %0d: rgb beat (%0d,%0d) offered in cycle %0d, expected %0d (%0d off)", f.index, y, c,
                       f.offered[i], expected, f.offered[i] - expected));
    end

    for (int y = 0; y < h; y++) begin
      row_pixels += 2 * nb;
      row_cycles += f.moved[y * nb + nb - 1] - f.moved[y * nb] + 1;
    end
    line_period = period;
    f.checked = 1;
  endfunction

  function automatic void rgb_beat(bit [71:0] data, bit sof, bit eol, longint offered);
    frame_record f;
    int column;
    if (output_index >= frames.size()) begin
      fail($sformatf("rgb beat %h with no frame started", data));
      return;
    end
    f = frames[output_index];
    if (f.beats_out == 0) begin
      f.has_previous = have_last_move;
      f.previous_move = last_move;
    end
    if (f.beats_out >= f.beats_in)
      fail($sformatf("frame %0d: rgb beat %0d came before its raw beat", f.index, f.beats_out));
    column = f.beats_out % f.beats;
    if (sof != (f.beats_out == 0))
      fail($sformatf("frame %0d: rgb_sof %0d on beat %0d", f.index, sof, f.beats_out));
    if (eol != (column == f.beats - 1))
      fail($sformatf("frame %0d: rgb_eol %0d on row %0d beat %0d", f.index, eol, f.beats_out / f.beats, column));
    f.rgb[f.beats_out] = data;
    f.offered[f.beats_out] = offered;
    f.moved[f.beats_out] = pix_cycle;
    f.beats_out++;
    move_cycles.push_back(pix_cycle);
    have_last_move = 1;
    last_move = pix_cycle;
    if (f.beats_out == f.beats * f.height) begin
      count_frames++;
      output_index++;
      if (input_frame == f)
        fail($sformatf("frame %0d: rgb frame ended before its input", f.index));
      else
        check_frame(f);
    end
  endfunction

  function automatic void map_out_word(bit [63:0] data, bit sof);
    map_out_frame m;
    if (sof) begin
      m = new();
      m.first_cycle = pix_cycle;
      map_out_frames.push_back(m);
    end else if (map_out_frames.size() <= map_out_next) begin
      fail($sformatf("map_out word %h with no map_out_sof before it", data));
      return;
    end
    map_out_frames[$].words.push_back(data);
  endfunction

  function automatic bit map_prefix(frame_record f, map_out_frame m, output int full);
    full = 0;
    foreach (f.maps[i]) begin
      bit same;
      if (!f.maps[i].enabled) continue;
      if (m.words.size() > f.maps[i].words.size()) continue;
      same = 1;
      foreach (m.words[j])
        if (m.words[j] !== f.maps[i].words[j]) same = 0;
      if (same) begin
        full = f.maps[i].words.size();
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit map_enabled(frame_record f);
    bit any;
    bit all;
    any = 0;
    all = 1;
    foreach (f.maps[i]) begin
      any |= f.maps[i].enabled;
      all &= f.maps[i].enabled;
    end
    if (any != all) drops_known = 0;
    return any;
  endfunction

  // the code of each edge tile's middle block is the tile's own direction
  function automatic void check_edge_codes(frame_record f, map_out_frame m);
    int across;
    int per_row;
    across = f.width / 16;
    per_row = map_words_per_row(f.width);
    for (int tile = 0; tile < 2 * directions && tile < across * (f.height / 16); tile++) begin
      int block_x;
      int block_y;
      int word;
      int code;
      block_x = 4 * (tile % across) + 2;
      block_y = 4 * (tile / across) + 2;
      word = block_y * per_row + block_x / 16;
      if (word >= m.words.size()) continue;
      code = int'(m.words[word][4 * (block_x % 16) +: 4]);
      if (code != tile % directions)
        fail($sformatf("frame %0d: map_out code %0d at the edge of direction %0d (block %0d,%0d)", f.index, code,
                       tile % directions, block_x, block_y));
    end
  endfunction

  // each map_out frame is an exact prefix of the map of one frame, in order
  function automatic void match_map_out(bit at_reset);
    while (map_out_next < map_out_frames.size()) begin
      map_out_frame m;
      int found;
      int k;
      int full;
      m = map_out_frames[map_out_next];
      found = -1;
      for (k = map_frame_next; k < frames.size(); k++) begin
        if (!frames[k].checked) break;
        if (frames[k].sof_cycle >= m.first_cycle) break;
        if (!map_enabled(frames[k])) continue;
        if (map_prefix(frames[k], m, full)) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        if (k < frames.size() && !frames[k].checked) return;
        fail($sformatf("map_out frame from cycle %0d (%0d words, first %h) is a prefix of no frame's map",
                       m.first_cycle, m.words.size(), m.words[0]));
        map_out_next++;
        continue;
      end
      for (int j = map_frame_next; j < found; j++)
        if (map_enabled(frames[j])) begin
          count_drops++;
          if (expect_whole_maps) fail($sformatf("frame %0d: no map sent", frames[j].index));
        end
      if (m.words.size() < full && !(at_reset && map_out_next == map_out_frames.size() - 1)) begin
        count_drops++;
        if (expect_whole_maps)
          fail($sformatf("frame %0d: map cut after %0d of %0d words", frames[found].index, m.words.size(), full));
      end
      if (frames[found].index inside {edge_frames}) check_edge_codes(frames[found], m);
      foreach (m.words[i])
        for (int n = 0; n < 16; n++)
          if (4 * (16 * (i % map_words_per_row(frames[found].width)) + n) < frames[found].width)
            map_out_codes[m.words[i][4 * n +: 4]]++;
      map_frame_next = found + 1;
      map_out_next++;
    end
  endfunction

  // the rest of the frames, once every map has had time to leave
  function automatic void close_map_out();
    match_map_out(0);
    while (map_frame_next < frames.size() && frames[map_frame_next].checked) begin
      if (map_enabled(frames[map_frame_next])) begin
        count_drops++;
        if (expect_whole_maps) fail($sformatf("frame %0d: no map sent", frames[map_frame_next].index));
      end
      map_frame_next++;
    end
  endfunction

  function automatic void pixel_reset_seen();
    match_map_out(1);
    frames.delete();
    input_frame = null;
    last_input = null;
    previous_sof = -1;
    output_index = 0;
    map_frames.delete();
    vector_frames.delete();
    map_current = null;
    vector_current = null;
    map_out_frames.delete();
    map_out_next = 0;
    map_frame_next = 0;
    raw_credit_cycles.delete();
    flush_credit_cycles.delete();
    move_cycles.delete();
    have_last_move = 0;
    count_frames = 0;
    count_framing = 0;
    count_map_misses = 0;
    count_vector_misses = 0;
    count_drops = 0;
    count_discarded = 0;
    drops_known = 1;
    misses_known_since_read = 1;
    map_misses_read = 0;
    vector_misses_read = 0;
    map_misses_at_read = 0;
    vector_misses_at_read = 0;
  endfunction

  // sources and sinks
  item_t raw_items[$];
  item_t map_items[$];
  item_t vector_items[$];
  bit raw_offering = 0;
  bit map_offering = 0;
  bit vector_offering = 0;
  bit raw_abort = 0;

  int rgb_mode = 0;
  int rgb_percent = 100;
  int rgb_hold_low = 0;
  int rgb_phase = 0;
  int map_out_mode = 0;
  int map_out_percent = 100;
  int map_out_hold_low = 0;
  int map_out_phase = 0;

  bit rgb_pending = 0;
  longint rgb_offer_cycle = 0;
  bit [73:0] rgb_held = '0;
  bit map_out_pending = 0;
  bit [64:0] map_out_held = '0;

  function automatic bit next_item(ref item_t items[$], ref bit offering);
    if (offering) return 1;
    if (items.size() == 0) return 0;
    if (items[0].gap > 0) begin
      items[0].gap--;
      return 0;
    end
    offering = 1;
    return 1;
  endfunction

  // Idle port values and random ready are drawn here, not from $urandom. Verilator keeps one $urandom
  // sequence for all processes, so a draw in every pix_clk cycle would make the images depend on the period.
  bit [31:0] cycle_random_state = 32'h2545_f491;

  function automatic bit [31:0] cycle_random();
    cycle_random_state ^= cycle_random_state << 13;
    cycle_random_state ^= cycle_random_state >> 17;
    cycle_random_state ^= cycle_random_state << 5;
    return cycle_random_state;
  endfunction

  // 0 always ready, 1 at random, 2 two cycles in three, 3 every other cycle
  function automatic bit sink_ready(int mode, int percent, ref int hold_low, ref int phase);
    if (hold_low > 0) begin
      hold_low--;
      return 0;
    end
    phase++;
    case (mode)
      1: return cycle_random() % 100 < percent;
      2: return (phase % 3) != 0;
      3: return phase[0];
      default: return 1;
    endcase
  endfunction

  always @(posedge pix_clk) begin
    bit raw_fire;
    bit map_fire;
    bit vector_fire;

    if (!pix_rst_n) begin
      if (!pix_in_reset) pixel_reset_seen();
      pix_in_reset = 1;
      pix_since_release = 0;
    end else if (pix_in_reset && powered && pix_since_release == 0) begin
      pix_in_reset = 0;
    end

    // nothing moves while the domain is in reset
    // in test_mode the pin resets the flip-flops directly, so the domain leaves reset with it
    if (powered && (!pix_rst_n || (!test_mode && pix_since_release < 2))) begin
      if (raw_ready === 1'b1 || mv_ready === 1'b1 || map_in_ready === 1'b1 || rgb_valid === 1'b1 ||
          map_out_valid === 1'b1)
        fail($sformatf("port active in pixel reset: raw_ready %b mv_ready %b map_in_ready %b rgb_valid %b map_out_valid %b",
                       raw_ready, mv_ready, map_in_ready, rgb_valid, map_out_valid));
    end
    if (pix_rst_n) pix_since_release++;

    if (powered && pix_rst_n && !$isunknown({raw_ready, mv_ready, map_in_ready, rgb_valid, map_out_valid})) begin
      raw_fire = raw_valid && raw_ready;
      map_fire = map_in_valid && map_in_ready;
      vector_fire = mv_valid && mv_ready;

      if (raw_fire) begin
        raw_beat(raw_data, raw_sof, raw_eol);
        void'(raw_items.pop_front());
        raw_offering = 0;
      end
      if (map_fire) begin
        stream_word(1, map_in_data, map_in_sof);
        void'(map_items.pop_front());
        map_offering = 0;
      end
      if (vector_fire) begin
        stream_word(0, {32'd0, mv_data}, mv_sof);
        void'(vector_items.pop_front());
        vector_offering = 0;
      end

      if (rgb_valid) begin
        if (!rgb_pending) begin
          rgb_pending = 1;
          rgb_offer_cycle = pix_cycle;
          rgb_held = {rgb_sof, rgb_eol, rgb_data};
        end else if ({rgb_sof, rgb_eol, rgb_data} !== rgb_held) begin
          fail("rgb beat changed before it moved");
        end
        if (rgb_ready) begin
          rgb_beat(rgb_data, rgb_sof, rgb_eol, rgb_offer_cycle);
          rgb_pending = 0;
        end
      end else if (rgb_pending) begin
        fail("rgb_valid fell before its beat moved");
        rgb_pending = 0;
      end

      if (map_out_valid) begin
        if (!map_out_pending) begin
          map_out_pending = 1;
          map_out_held = {map_out_sof, map_out_data};
        end else if ({map_out_sof, map_out_data} !== map_out_held) begin
          fail("map_out word changed before it moved");
        end
        if (map_out_ready) begin
          map_out_word(map_out_data, map_out_sof);
          map_out_pending = 0;
        end
      end else if (map_out_pending) begin
        fail("map_out_valid fell before its word moved");
        map_out_pending = 0;
      end
    end else if (powered && pix_rst_n) begin
      fail("unknown value on a valid or ready output");
    end
    if (!pix_rst_n) begin
      rgb_pending = 0;
      map_out_pending = 0;
    end

    if (raw_abort) begin
      raw_items.delete();
      raw_offering = 0;
      raw_abort = 0;
    end

    if (next_item(raw_items, raw_offering)) begin
      raw_valid <= 1'b1;
      raw_data <= raw_items[0].data[23:0];
      raw_sof <= raw_items[0].sof;
      raw_eol <= raw_items[0].eol;
    end else begin
      raw_valid <= 1'b0;
      raw_data <= 24'(cycle_random());
      raw_sof <= 1'(cycle_random());
      raw_eol <= 1'(cycle_random());
    end
    if (next_item(map_items, map_offering)) begin
      map_in_valid <= 1'b1;
      map_in_data <= map_items[0].data;
      map_in_sof <= map_items[0].sof;
    end else begin
      map_in_valid <= 1'b0;
      map_in_data <= {cycle_random(), cycle_random()};
      map_in_sof <= 1'(cycle_random());
    end
    if (next_item(vector_items, vector_offering)) begin
      mv_valid <= 1'b1;
      mv_data <= vector_items[0].data[31:0];
      mv_sof <= vector_items[0].sof;
    end else begin
      mv_valid <= 1'b0;
      mv_data <= cycle_random();
      mv_sof <= 1'(cycle_random());
    end
    rgb_ready <= sink_ready(rgb_mode, rgb_percent, rgb_hold_low, rgb_phase);
    map_out_ready <= sink_ready(map_out_mode, map_out_percent, map_out_hold_low, map_out_phase);

    pix_cycle++;
  end

  // register port checks
  int reg_since_release = 0;
  int reg_request_cycles = 0;
  bit reg_request_done = 0;
  bit reg_ack_before = 0;
  int reg_request_start = 0;

  always @(posedge reg_clk) begin
    if (!powered) begin
      reg_since_release = 0;
    end else if (!reg_rst_n) begin
      if (reg_ack === 1'b1) fail("reg_ack in register reset");
      reg_since_release = 0;
      reg_request_cycles = 0;
      reg_request_done = 0;
      reg_ack_before = 0;
    end else begin
      if (reg_since_release < 2 && reg_ack === 1'b1) fail("reg_ack in register reset");
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b1) begin
        int limit;
        limit = (reg_request_start < 3) ? 9 : 6;
        if (reg_ack_before) fail("reg_ack longer than one cycle");
        if (!reg_req) fail("reg_ack with no request");
        else if (reg_request_done) fail("second reg_ack for one request");
        else if (reg_request_cycles < 2 || reg_request_cycles > limit)
          fail($sformatf("reg_ack %0d cycles after the request", reg_request_cycles));
        reg_request_done = 1;
      end
      reg_ack_before = reg_ack === 1'b1;
      if (reg_req) begin
        if (reg_request_cycles == 0) reg_request_start = reg_since_release;
        reg_request_cycles++;
      end else begin
        reg_request_cycles = 0;
        reg_request_done = 0;
      end
      reg_since_release++;
    end
  end

  // register access; a register reset ends it without an acknowledge
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done, input int hold_after = 0);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    done = 0;
    waited = 0;
    read_data = '0;
    while (!done) begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) break;
      if (reg_ack === 1'b1) begin
        done = 1;
        read_data = reg_rdata;
      end else if (waited > 40) begin
        stop_with($sformatf("no reg_ack for a %s of 0x%02h", write ? "write" : "read", address));
      end
    end
    if (verbose) $display("register %s 0x%02h %h in cycle %0d", write ? "write" : "read ", address, write ? data : read_data, pix_cycle);
    if (done && write) begin
      case (address)
        ADDR_CONTROL: reg_control = control_stored(data);
        ADDR_GEOMETRY: reg_geometry = geometry_stored(data);
        ADDR_THRESHOLD: reg_threshold = data;
        default: ;
      endcase
      if (address >= ADDR_CONTROL && address <= ADDR_THRESHOLD && pix_rst_n)
        settings_sent(register_settings());
      if (address >= ADDR_CONTROL && address <= ADDR_THRESHOLD) status_written();
    end
    if (done && !write && address == ADDR_STATUS) status_read(read_data);
    if (done) @(negedge reg_clk);
    repeat (hold_after) @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_write_value(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done);
    if (!done) fail($sformatf("write of 0x%02h ended by a reset", address));
  endtask

  function automatic bit [31:0] expected_register(bit [7:0] address);
    case (address)
      ADDR_ID: return {16'ha10d, 8'(directions), 8'd2};
      ADDR_CONTROL: return reg_control;
      ADDR_GEOMETRY: return reg_geometry;
      ADDR_THRESHOLD: return reg_threshold;
      default: return '0;
    endcase
  endfunction

  task automatic reg_read_value(bit [7:0] address, output bit [31:0] data);
    bit done;
    reg_access(0, address, 0, data, done);
    if (!done) fail($sformatf("read of 0x%02h ended by a reset", address));
  endtask

  task automatic reg_check(bit [7:0] address);
    bit [31:0] data;
    reg_read_value(address, data);
    if (address >= ADDR_FRAMES && address <= ADDR_STATUS) return;
    if (data !== expected_register(address))
      fail($sformatf("register 0x%02h read %h, expected %h", address, data, expected_register(address)));
  endtask

  task automatic write_settings(int width, int height, bit [31:0] control, bit [31:0] threshold);
    reg_write_value(ADDR_GEOMETRY, {4'd0, 12'(height), 4'd0, 12'(width)});
    reg_write_value(ADDR_CONTROL, control);
    reg_write_value(ADDR_THRESHOLD, threshold);
  endtask

  // waiting
  function automatic int input_beats(int index);
    if (input_frame == null) return -1;
    if (input_frame.index != index) return -1;
    return input_frame.beats_in;
  endfunction

  // until the frame with this index has taken so many beats
  task automatic wait_input(int index, int beats);
    int budget;
    budget = 400000;
    while (input_beats(index) < beats) begin
      @(negedge pix_clk);
      budget--;
      if (budget == 0 || frames_started > index + 1) stop_with($sformatf("frame %0d never took %0d beats", index, beats));
    end
  endtask

  task automatic pix_wait(int cycles);
    repeat (cycles) @(negedge pix_clk);
  endtask

  task automatic reg_wait(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic wait_frames_started(int count, string what);
    int budget;
    budget = 400000;
    while (frames_started < count) begin
      @(negedge pix_clk);
      budget--;
      if (budget == 0) stop_with({"no raw_sof taken: ", what});
    end
  endtask

  task automatic wait_first_words(int maps, int vectors);
    int budget;
    budget = 400000;
    while (map_first_words < maps || vector_first_words < vectors) begin
      @(negedge pix_clk);
      budget--;
      if (budget == 0) stop_with("the first map or vector word was never taken");
    end
  endtask

  task automatic drain();
    int budget;
    int quiet;
    budget = 800000;
    quiet = 0;
    while (quiet < 300) begin
      @(negedge pix_clk);
      if (raw_items.size() == 0 && input_frame == null && output_index == frames.size() && !rgb_pending)
        quiet++;
      else
        quiet = 0;
      budget--;
      if (budget == 0)
        stop_with($sformatf("traffic never drained: %0d raw beats waiting, %0d of %0d frames out",
                            raw_items.size(), output_index, frames.size()));
    end
  endtask

  // counters once the traffic has drained
  task automatic check_counters();
    bit [31:0] data;
    drain();
    rgb_hold_low = 0;
    map_out_hold_low = 0;
    reg_wait(100);
    close_map_out();
    reg_read_value(ADDR_FRAMES, data);
    if (data[15:0] !== 16'(count_frames))
      fail($sformatf("FRAMES frames %0d, expected %0d", data[15:0], count_frames));
    if (data[31:16] !== 16'(count_framing))
      fail($sformatf("FRAMES framing errors %0d, expected %0d", data[31:16], count_framing));
    // after a frame whose count is open, only the rows since the last read are checked
    reg_read_value(ADDR_MISSES, data);
    if (misses_known_since_read) begin
      if (int'(data[15:0]) - map_misses_read != count_map_misses - map_misses_at_read)
        fail($sformatf("MISSES map rows %0d, expected %0d", data[15:0],
                       map_misses_read + count_map_misses - map_misses_at_read));
      if (int'(data[31:16]) - vector_misses_read != count_vector_misses - vector_misses_at_read)
        fail($sformatf("MISSES vector rows %0d, expected %0d", data[31:16],
                       vector_misses_read + count_vector_misses - vector_misses_at_read));
    end
    map_misses_read = int'(data[15:0]);
    vector_misses_read = int'(data[31:16]);
    map_misses_at_read = count_map_misses;
    vector_misses_at_read = count_vector_misses;
    reg_read_value(ADDR_DROPS, data);
    if (drops_known && data[15:0] !== 16'(count_drops))
      fail($sformatf("DROPS map frames %0d, expected %0d", data[15:0], count_drops));
    if (data[31:16] !== 16'(count_discarded))
      fail($sformatf("DROPS discarded beats %0d, expected %0d", data[31:16], count_discarded));
    $display("counters: %0d frames, %0d framing errors, misses %0d and %0d (%0s), %0d map drops, %0d discarded",
             count_frames, count_framing, count_map_misses, count_vector_misses,
             misses_known_since_read ? "checked" : "not checked", count_drops, count_discarded);
    misses_known_since_read = 1;
  endtask

  // stimulus
  function automatic int noise(int amount);
    if (amount == 0) return 0;
    return int'($urandom_range(2 * amount)) - amount;
  endfunction

  function automatic int_array_t make_image(int width, int height, int kind);
    int_array_t image;
    int base;
    int slope_x;
    int slope_y;
    int period;
    image = new[width * height];
    if (kind < 0) kind = $urandom_range(6);
    base = $urandom_range(4095);
    slope_x = noise(40);
    slope_y = noise(40);
    period = 2 + $urandom_range(9);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int value;
        case (kind)
          0: value = $urandom_range(4095);
          1: value = base + slope_x * x + slope_y * y + noise(30);
          2: value = (((x * slope_x + y * slope_y + 1000 * 64) / 8 / period) % 2) ? 3500 + noise(200) : 500 + noise(200);
          3: value = ($urandom_range(30) == 0) ? 4095 : noise(60) + 200;
          4: value = $urandom_range(1) ? 4095 : 0;
          5: value = base + noise(8);
          default: value = ((x / period + y / period) % 2) ? base : 4095 - base + noise(100);
        endcase
        image[y * width + x] = clamp(value, 0, 4095);
      end
    return image;
  endfunction

  // edges through each tile's middle block corner, both ways round, then gratings
  function automatic int_array_t direction_image(int width, int height, int bayer);
    int_array_t image;
    int low[4][3] = '{'{0, 0, 0}, '{800, 800, 800}, '{3500, 1800, 400}, '{2000, 600, 2000}};
    int high[4][3] = '{'{4095, 4095, 4095}, '{3000, 3000, 3000}, '{300, 1200, 2900}, '{2000, 3400, 2000}};
    int across;
    image = new[width * height];
    across = width / 16;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int tile;
        int k;
        int pair;
        int colour;
        int u;
        int v;
        real c;
        real s;
        real d;
        real value;
        tile = (y / 16) * across + x / 16;
        k = tile % directions;
        pair = (tile + tile / directions) % 4;
        c = $cos(PI * k / directions);
        s = $sin(PI * k / directions);
        d = c * (y % 16 - 8) - s * (x % 16 - 8);
        u = (x ^ bayer) & 1;
        v = (y ^ (bayer >> 1)) & 1;
        colour = (u == 0 && v == 0) ? 0 : (u == 1 && v == 1) ? 2 : 1;
        if (tile < 2 * directions) begin
          if (tile >= directions) d = -d;
          if (d < -1.0) d = -1.0;
          if (d > 1.0) d = 1.0;
          value = low[pair][colour] + (high[pair][colour] - low[pair][colour]) * (0.5 + d / 2.0);
        end else begin
          value = 2048.0 + 1000.0 * $cos(2.0 * PI * (c * y - s * x + tile) / 8.0);
        end
        image[y * width + x] = int'($floor(value + 0.5));
      end
    return image;
  endfunction

  function automatic traffic_t plain_traffic(int width, int height);
    traffic_t t;
    t.width = width;
    t.height = height;
    t.blank = 8;
    t.last_blank = -1;
    t.start_gap = 0;
    t.gap_percent = 0;
    t.gap_max = 1;
    t.image_kind = -1;
    t.map = 1;
    t.vectors = 1;
    t.map_kind = 0;
    t.vector_kind = 0;
    t.map_limit = -1;
    t.vector_limit = -1;
    t.map_extra = 0;
    t.dma_gap = 2;
    t.map_row_gap = 0;
    t.vector_row_gap = 0;
    t.dma_after_sof = 0;
    t.dma_just_in_time = 1;
    t.start_gap = 3 * (width / 2 + t.blank) + 40;
    return t;
  endfunction

  task automatic queue_raw_image(traffic_t t, int_array_t image);
    int beats;
    beats = t.width / 2;
    for (int r = 0; r < t.height; r++)
      for (int c = 0; c < beats; c++) begin
        item_t item;
        item.data = {40'd0, 12'(image[r * t.width + 2 * c + 1]), 12'(image[r * t.width + 2 * c])};
        item.sof = (r == 0 && c == 0);
        item.eol = (c == beats - 1);
        item.gap = (c == 0) ? ((r == 0) ? t.start_gap : t.blank) : 0;
        if (c == 0 && r > 0 && r == t.height - 1 && t.last_blank >= 0) item.gap = t.last_blank;
        if (t.gap_percent > 0 && $urandom_range(99) < t.gap_percent) item.gap += $urandom_range(t.gap_max, 1);
        raw_items.push_back(item);
      end
  endtask

  function automatic bit [63:0] map_word(int kind);
    bit [63:0] word;
    for (int i = 0; i < 16; i++) begin
      int value;
      case (kind)
        1: value = 3 % directions;
        default: value = ($urandom_range(99) < 85) ? $urandom_range(directions - 1) : $urandom_range(15);
      endcase
      word[4 * i +: 4] = 4'(value);
    end
    return word;
  endfunction

  function automatic bit [31:0] vector_word(int kind, int width, int height, int column);
    int v;
    int h;
    if (kind == 4) kind = $urandom_range(3);
    case (kind)
      5: begin
        h = 0;
        v = (column == 0) ? 0 : -24;
      end
      1: begin
        case ($urandom_range(5))
          0: h = width + $urandom_range(100);
          1: h = -width - $urandom_range(100);
          2: h = $urandom_range(1) ? 32767 : -32768;
          default: h = noise(60);
        endcase
        case ($urandom_range(5))
          0: v = 24 + $urandom_range(80);
          1: v = -24 - $urandom_range(80);
          2: v = $urandom_range(1) ? 32767 : -32768;
          default: v = noise(30);
        endcase
      end
      2: begin
        h = 2 * $urandom_range(40) + 1;
        if ($urandom_range(1)) h = -h;
        v = noise(3);
      end
      3: begin
        h = int'($signed(16'($urandom)));
        v = int'($signed(16'($urandom)));
      end
      default: begin
        h = noise(6);
        v = noise(6);
      end
    endcase
    return {16'(v), 16'(h)};
  endfunction

  task automatic queue_dma(traffic_t t);
    int per_row;
    int total;
    int limit;
    if (t.map) begin
      per_row = map_words_per_row(t.width);
      total = per_row * map_rows(t.height);
      limit = (t.map_limit < 0) ? total : t.map_limit;
      for (int i = 0; i < limit + t.map_extra; i++) begin
        item_t item;
        item.data = map_word(t.map_kind);
        item.sof = (i == 0);
        item.eol = 0;
        item.gap = $urandom_range(t.dma_gap);
        if (i > 0 && i % per_row == 0) item.gap += t.map_row_gap;
        map_items.push_back(item);
      end
    end
    if (t.vectors) begin
      per_row = vector_columns(t.width);
      total = per_row * vector_rows(t.height);
      limit = (t.vector_limit < 0) ? total : t.vector_limit;
      for (int i = 0; i < limit; i++) begin
        item_t item;
        item.data = {32'd0, vector_word(t.vector_kind, t.width, t.height, i % per_row)};
        item.sof = (i == 0);
        item.eol = 0;
        item.gap = $urandom_range(t.dma_gap);
        if (i > 0 && i % per_row == 0) item.gap += t.vector_row_gap;
        vector_items.push_back(item);
      end
    end
  endtask

  // stream rate into free slots
  function automatic void check_stream_rate(stream_frame s, int limit, string name);
    int slowest;
    if (s == null || s.words.size() < 3) begin
      fail({"too few ", name, " words to time"});
      return;
    end
    slowest = 0;
    for (int i = 0; i + 2 < s.words.size(); i++)
      if (s.cycles[i + 2] - s.cycles[i] > slowest) slowest = int'(s.cycles[i + 2] - s.cycles[i]);
    $display("%s words: %0d taken back to back, at most %0d cycles for two", name, s.words.size(), slowest);
    if (slowest > limit) fail($sformatf("%s port took %0d cycles for two words into free slots", name, slowest));
  endfunction

  // one frame with its map and vectors
  task automatic send_frame(traffic_t t);
    int maps;
    int vectors;
    int started;
    maps = map_first_words + (t.map ? 1 : 0);
    vectors = vector_first_words + (t.vectors ? 1 : 0);
    started = frames_started;
    if (t.dma_just_in_time)
      while (input_frame != null || raw_items.size() > 0) @(negedge pix_clk);
    if (!t.dma_after_sof) begin
      queue_dma(t);
      wait_first_words(maps, vectors);
    end
    if (t.image_kind == IMAGE_DIRECTIONS)
      queue_raw_image(t, direction_image(t.width, t.height, int'(reg_control[5:4])));
    else
      queue_raw_image(t, make_image(t.width, t.height, t.image_kind));
    wait_frames_started(started + 1, "send_frame");
    if (t.dma_after_sof) begin
      queue_dma(t);
      wait_first_words(maps, vectors);
    end
  endtask

  function automatic bit [31:0] random_control();
    bit [31:0] control;
    control = '0;
    control[0] = $urandom_range(99) < 75;
    control[1] = $urandom_range(99) < 75;
    control[2] = $urandom_range(99) < 85;
    control[5:4] = 2'($urandom);
    return control;
  endfunction

  function automatic bit [31:0] random_threshold();
    bit [15:0] value[2];
    for (int i = 0; i < 2; i++)
      case ($urandom_range(4))
        0: value[i] = 0;
        1: value[i] = 16'($urandom_range(100));
        2: value[i] = 16'($urandom_range(3000));
        3: value[i] = 16'($urandom);
        default: value[i] = 16'hffff;
      endcase
    return {value[1], value[0]};
  endfunction

  // resets
  task automatic pixel_reset(realtime length);
    settings_t defaults;
    defaults = reset_settings();
    pix_rst_n = 1'b0;
    settings_sent(defaults);
    #(length);
    pix_rst_n = 1'b1;
    settings_sent(register_settings(), RESET_WINDOW_NS);
  endtask

  task automatic register_reset(realtime length);
    reg_rst_n = 1'b0;
    reg_control = CONTROL_RESET;
    reg_geometry = GEOMETRY_RESET;
    reg_threshold = THRESHOLD_RESET;
    #(length);
    reg_rst_n = 1'b1;
    settings_sent(register_settings());
  endtask

  task automatic both_reset(realtime length);
    settings_t defaults;
    defaults = reset_settings();
    pix_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    settings_sent(defaults);
    reg_control = CONTROL_RESET;
    reg_geometry = GEOMETRY_RESET;
    reg_threshold = THRESHOLD_RESET;
    #(length);
    pix_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    settings_sent(register_settings(), RESET_WINDOW_NS);
  endtask

  task automatic check_defaults();
    for (int address = 0; address < 4; address++)
      reg_check(8'(address));
  endtask

  // The resets are pulsed twice, because a two-state simulator starts the reset synchronizers at 0
  // and sees their outputs fall only on the second pulse.
  task automatic power_up();
    bit [31:0] id;
    #(200.0 + $urandom_range(20));
    reg_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    reg_wait(4);
    powered = 1;
    pix_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(200.0 + $urandom_range(20));
    reg_rst_n = 1'b1;
    #(3.0 + $urandom_range(30));
    pix_rst_n = 1'b1;
    settings_sent(register_settings(), RESET_WINDOW_NS);
    reg_wait(4);
    reg_read_value(ADDR_ID, id);
    if (id[31:16] !== 16'ha10d || id[7:0] !== 8'd2)
      fail($sformatf("ID read %h", id));
    directions = int'(id[15:8]);
    if (directions < 1 || directions > 16) stop_with($sformatf("ID gives %0d directions", directions));
    $display("DIRECTIONS %0d", directions);
    check_defaults();
  endtask

  task automatic settle();
    reg_wait(60);
  endtask

  // registers alone
  task automatic register_checks();
    bit [31:0] data;
    bit done;
    for (int address = 0; address < 7; address++)
      reg_check(8'(address));
    for (int i = 0; i < 6; i++)
      reg_check(8'(8 + $urandom_range(247)));
    reg_check(8'hff);
    reg_write_value(ADDR_CONTROL, 32'hffff_ffff);
    reg_check(ADDR_CONTROL);
    reg_write_value(ADDR_GEOMETRY, 32'hffff_ffff);
    reg_check(ADDR_GEOMETRY);
    reg_write_value(ADDR_GEOMETRY, {16'd3, 16'd63});
    reg_check(ADDR_GEOMETRY);
    reg_write_value(ADDR_GEOMETRY, {16'd2047, 16'd2047});
    reg_check(ADDR_GEOMETRY);
    reg_write_value(ADDR_THRESHOLD, 32'hdead_beef);
    reg_check(ADDR_THRESHOLD);
    for (int address = 0; address < 7; address++)
      if (address == ADDR_ID || address >= ADDR_FRAMES) reg_write_value(8'(address), $urandom);
    reg_write_value(8'h80, $urandom);
    for (int address = 0; address < 8; address++)
      reg_check(8'(address));
    reg_check(8'h80);
    reg_access(1, ADDR_THRESHOLD, {16'd32, 16'd64}, data, done, 3);
    reg_access(0, ADDR_THRESHOLD, 0, data, done, 2);
    if (data !== reg_threshold) fail($sformatf("THRESHOLD read %h after a held request", data));
  endtask

  // tests
  // sensor raster, with rows past the fill
  task automatic test_workload();
    traffic_t t;
    real rate;
    expect_whole_maps = 1;
    write_settings(1920, 16, 32'h07, THRESHOLD_RESET);
    settle();
    t = plain_traffic(1920, 16);
    t.blank = 160;
    t.image_kind = 1;
    send_frame(t);
    t.image_kind = IMAGE_DIRECTIONS;
    send_frame(t);
    check_counters();
    expect_whole_maps = 0;
    rate = real'(row_pixels) / real'(row_cycles);
    $display("line period %0d cycles, %0.3f pixels per cycle over the line", line_period, 1920.0 / line_period);
    if (line_period != 1120) fail($sformatf("line period %0d cycles, the raster's is 1120", line_period));
    $display("pixels sent %0d checksum %08h", pixels_sent, pixel_checksum);
    $display("FIGURE pixels_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", pix_cycle);
    if (rate < 2.0) fail($sformatf("%0.3f pixels per cycle", rate));
  endtask

  // every phase, threshold and enable, at sizes that are not multiples of 16 or 64 too
  task automatic test_frames();
    int widths[8] = '{64, 68, 100, 128, 132, 196, 256, 64};
    int heights[8] = '{8, 9, 13, 16, 18, 23, 24, 11};
    traffic_t t;
    for (int i = 0; i < 14; i++) begin
      int width;
      int height;
      bit [31:0] control;
      width = widths[$urandom_range(7)];
      height = heights[$urandom_range(7)];
      if (width * height > 3200) height = 8 + $urandom_range(4);
      control = random_control();
      control[5:4] = 2'(i);
      write_settings(width, height, control, random_threshold());
      settle();
      t = plain_traffic(width, height);
      t.blank = 2 + $urandom_range(20);
      t.vector_kind = 4;
      t.map = $urandom_range(99) < 80;
      t.vectors = $urandom_range(99) < 80;
      send_frame(t);
    end
    check_counters();
  endtask

  // direction tiles in every phase, hysteresis off and then on
  task automatic test_directions();
    traffic_t t;
    coverage_required = 1;
    expect_whole_maps = 1;
    for (int frame = 0; frame < 6; frame++) begin
      write_settings(256, 32, (frame < 4 ? 32'h04 : 32'h07) | (32'(frame % 4) << 4), THRESHOLD_RESET);
      settle();
      t = plain_traffic(256, 32);
      t.blank = 8;
      t.image_kind = IMAGE_DIRECTIONS;
      t.vector_kind = 4;
      send_frame(t);
      if (frame < 4) edge_frames.push_back(frames_started - 1);
    end
    check_counters();
    expect_whole_maps = 0;
  endtask

  // registers, and writes made as a frame starts, which land whole in that frame or the next
  task automatic test_settings_race();
    traffic_t t;
    register_checks();
    write_settings(64, 8, 32'h07, THRESHOLD_RESET);
    settle();
    for (int i = 0; i < 12; i++) begin
      bit [31:0] control;
      drain();
      t = plain_traffic(64, 8);
      t.start_gap = 150;
      t.map = 0;
      t.vectors = 0;
      control = random_control();
      control[5:4] = reg_control[5:4] + 2'd1 + 2'($urandom_range(2));
      fork
        send_frame(t);
        begin
          #(150 * pix_period - 560.0 + 50.0 * i);
          reg_write_value(ADDR_CONTROL, control);
          if (i % 3 == 2) reg_write_value(ADDR_THRESHOLD, random_threshold());
        end
      join
    end
    check_counters();

    // a frame offered right behind the previous one: its raw_sof waits in the input queue, and a write
    // made after that beat was taken belongs to the next frame
    for (int i = 0; i < 3; i++) begin
      int started;
      bit [31:0] control;
      drain();
      t = plain_traffic(64, 8);
      t.map = 0;
      t.vectors = 0;
      t.start_gap = 0;
      started = frames_started;
      queue_raw_image(t, make_image(64, 8, -1));
      queue_raw_image(t, make_image(64, 8, -1));
      wait_frames_started(started + 2, "back-to-back frames");
      control = reg_control;
      control[5:4] = reg_control[5:4] + 2'd1;
      pix_wait(8 * i);
      reg_write_value(ADDR_CONTROL, control);
    end
    check_counters();
  endtask

  // random rgb_ready from the first frame after reset on
  task automatic test_stalls();
    traffic_t t;
    rgb_mode = 1;
    rgb_percent = 40;
    map_out_mode = 1;
    map_out_percent = 60;
    write_settings(64, 16, 32'h07, THRESHOLD_RESET);
    settle();
    t = plain_traffic(64, 16);
    t.vector_kind = 4;
    for (int i = 0; i < 4; i++) begin
      rgb_percent = 25 + 20 * i;
      t.blank = 2 * i;
      send_frame(t);
    end
    drain();
    rgb_mode = 0;
    map_out_mode = 0;
    check_counters();
  endtask

  // a beat in every cycle, and ready patterns, on rgb and map_out
  task automatic test_ready_toggle();
    traffic_t t;
    write_settings(256, 16, 32'h07, THRESHOLD_RESET);
    settle();
    t = plain_traffic(256, 16);
    t.blank = 4;
    for (int mode = 0; mode < 4; mode++) begin
      rgb_mode = mode;
      rgb_percent = 70;
      map_out_mode = 3 - mode;
      map_out_percent = 50;
      send_frame(t);
    end
    drain();
    rgb_mode = 0;
    map_out_mode = 0;
    map_out_hold_low = 400;
    send_frame(t);
    drain();
    map_out_hold_low = 600;
    map_out_mode = 3;
    send_frame(t);
    drain();
    map_out_mode = 0;
    check_counters();
  endtask

  // rgb_ready low for 100 cycles as the flush starts
  task automatic test_flush_stall();
    traffic_t t;
    write_settings(64, 16, 32'h07, THRESHOLD_RESET);
    settle();
    t = plain_traffic(64, 16);
    for (int i = 0; i < 4; i++) begin
      t.blank = 8 + 4 * i;
      send_frame(t);
      while (input_frame != null) @(negedge pix_clk);
      pix_wait(t.blank - 2 + 2 * i);
      rgb_hold_low = 100;
      drain();
    end

    // The last row's beats spend every credit while rgb_ready is low, and the credits come back
    // before the first flush row is due, which must then start on time.
    t.blank = 40;
    t.last_blank = 160;
    for (int i = 0; i < 2; i++) begin
      int started;
      started = frames_started;
      send_frame(t);
      wait_input(started, 15 * 32 + 1);
      rgb_hold_low = 32 + 60 + 10 * i;
      drain();
    end
    check_counters();
  endtask

  // map_out_ready held low past the queue: the words sent are a prefix, and the frame is counted once
  task automatic test_map_out_stall();
    traffic_t t;
    write_settings(256, 16, 32'h07, THRESHOLD_RESET);
    settle();
    t = plain_traffic(256, 16);
    send_frame(t);
    drain();
    map_out_hold_low = 4000;
    send_frame(t);
    send_frame(t);
    drain();
    map_out_hold_low = 0;
    send_frame(t);
    drain();
    map_out_hold_low = 1200;
    send_frame(t);
    while (input_frame != null) @(negedge pix_clk);
    pix_wait(200);
    map_out_hold_low = 0;
    expect_whole_maps = 0;
    send_frame(t);
    check_counters();
  endtask

  // random raw_valid gaps, at the smallest width and wider ones
  task automatic test_gaps();
    int widths[4] = '{64, 128, 1920, 2048};
    int heights[4] = '{12, 12, 8, 8};
    traffic_t t;
    foreach (widths[w]) begin
      write_settings(widths[w], heights[w], 32'h07 | (32'(w) << 4), {16'd100, 16'd400});
      settle();
      t = plain_traffic(widths[w], heights[w]);
      t.blank = 0;
      t.vector_kind = 4;
      for (int i = 0; i < ((w < 2) ? 3 : 1); i++) begin
        t.gap_percent = (w < 2) ? 15 + 20 * i : 10;
        t.gap_max = (i == 0) ? 1 : 3;
        send_frame(t);
      end
      check_counters();
    end

    // a line period over 4,096 cycles before the last row, which the flush rows then keep
    write_settings(64, 8, 32'h07, {16'd100, 16'd400});
    settle();
    t = plain_traffic(64, 8);
    t.last_blank = 4500;
    send_frame(t);
    check_counters();
  endtask

  // vectors pointing past every frame edge
  task automatic test_vectors_edges();
    traffic_t t;
    write_settings(192, 24, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(192, 24);
    t.vector_kind = 1;
    t.image_kind = 1;
    for (int i = 0; i < 3; i++)
      send_frame(t);
    check_counters();
  endtask

  // odd horizontal vectors across 64-pixel boundaries
  task automatic test_vectors_odd();
    traffic_t t;
    write_settings(256, 16, 32'h05, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(256, 16);
    t.vector_kind = 2;
    t.image_kind = 1;
    for (int i = 0; i < 3; i++)
      send_frame(t);
    check_counters();

    // both streams back to back into free slots and banks
    // The vector port takes two words in three cycles, because its ready does not look ahead to the
    // queue's next read as the map port's does.
    t.dma_gap = 0;
    send_frame(t);
    check_stream_rate(map_frames[$], 2, "map");
    check_stream_rate(vector_frames[$], 3, "vector");
    check_counters();
  endtask

  // map and vector frames that begin before or after a raw_sof, and newer ones that replace older
  task automatic test_association();
    traffic_t t;
    int maps;
    int vectors;
    write_settings(128, 16, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(128, 16);
    t.vector_kind = 4;
    send_frame(t);

    // the streams a whole frame ahead, the next map sent as soon as a frame starts
    drain();
    write_settings(128, 24, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(128, 24);
    t.vector_kind = 4;
    t.dma_just_in_time = 0;
    for (int i = 0; i < 4; i++)
      send_frame(t);
    drain();
    check_counters();

    // the same with each raw_sof taken right after the previous frame's last beat, while its flush runs
    t.start_gap = 0;
    for (int i = 0; i < 3; i++)
      send_frame(t);
    drain();
    check_counters();
    write_settings(128, 16, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(128, 16);
    t.vector_kind = 4;

    send_frame(t);
    t.dma_after_sof = 1;
    send_frame(t);
    t.dma_after_sof = 0;
    t.map = 0;
    t.vectors = 0;
    send_frame(t);
    send_frame(t);

    t.map = 1;
    t.vectors = 1;
    maps = map_first_words + 1;
    vectors = vector_first_words + 1;
    queue_dma(t);
    wait_first_words(maps, vectors);
    send_frame(t);

    // a newer frame of another size replaces one of the right size
    maps = map_first_words + 1;
    vectors = vector_first_words + 1;
    queue_dma(t);
    wait_first_words(maps, vectors);
    t.width = 64;
    t.height = 8;
    queue_dma(t);
    t.width = 128;
    t.height = 16;
    t.map = 0;
    t.vectors = 0;
    wait_first_words(maps + 1, vectors + 1);
    send_frame(t);
    check_counters();

    // a frame with a map but no vectors, after one whose vectors point far away
    t = plain_traffic(128, 16);
    t.vector_kind = 3;
    send_frame(t);
    t.vectors = 0;
    send_frame(t);
    check_counters();

    // a map of more rows than the ring holds, offered ahead, is present for every pixel row
    write_settings(64, 80, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(64, 80);
    expect_maps_present = 1;
    for (int i = 0; i < 2; i++)
      send_frame(t);
    drain();
    check_counters();

    // the tallest frame, whose 512 map rows carry the ring's row counts into their top bits
    write_settings(64, 2048, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(64, 2048);
    send_frame(t);
    drain();
    expect_maps_present = 0;
    check_counters();
  endtask

  // map and vector rows that arrive late or in part
  task automatic test_late_streams();
    traffic_t t;
    write_settings(128, 16, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(128, 16);
    t.vector_kind = 4;
    for (int i = 0; i < 6; i++) begin
      t.map_row_gap = 20 + $urandom_range(150);
      t.vector_row_gap = $urandom_range(200);
      t.dma_gap = 10;
      t.map_limit = (i == 1) ? 5 : -1;
      t.vector_limit = (i == 2) ? 3 : -1;
      t.map_extra = (i == 3) ? 2 : 0;
      send_frame(t);
    end
    check_counters();

    // each row's first block reads its own map row and the others read 24 rows down, which the
    // slow map has not sent yet, so a row can miss after its first block
    write_settings(64, 32, 32'h07, {16'd40, 16'd1500});
    settle();
    t = plain_traffic(64, 32);
    t.vector_kind = 5;
    for (int i = 0; i < 2; i++) begin
      t.map_row_gap = 120 + 60 * i;
      send_frame(t);
    end
    check_counters();
  endtask

  // WIDTH changes between frames with the streams running
  task automatic test_width_change();
    int widths[3] = '{128, 64, 192};
    int heights[3] = '{16, 16, 20};
    traffic_t t;
    write_settings(widths[0], heights[0], 32'h07, {16'd40, 16'd1500});
    settle();
    foreach (widths[k]) begin
      t = plain_traffic(widths[k], heights[k]);
      t.vector_kind = 4;
      for (int i = 0; i < 2; i++)
        send_frame(t);
      if (k + 1 < 3) begin
        while (input_frame == null) @(negedge pix_clk);
        write_settings(widths[k + 1], heights[k + 1], 32'h07, {16'd40, 16'd1500});
      end
    end
    check_counters();
  endtask

  // a frame whose flags are wrong in places; the engine still takes it as WIDTH x HEIGHT
  task automatic queue_bad_frame(int width, int height, int rows_sent);
    int beats;
    int_array_t image;
    beats = width / 2;
    image = make_image(width, height, -1);
    for (int r = 0; r < rows_sent; r++) begin
      int fault;
      int where;
      fault = ($urandom_range(99) < 40) ? 1 + $urandom_range(3) : 0;
      where = 1 + $urandom_range(beats - 2);
      for (int c = 0; c < beats; c++) begin
        item_t item;
        item.data = {40'd0, 12'(image[r * width + 2 * c + 1]), 12'(image[r * width + 2 * c])};
        item.sof = (r == 0 && c == 0);
        item.eol = (c == beats - 1);
        item.gap = (c == 0) ? 3 : 0;
        case (fault)
          1: if (c == where) item.sof = 1;
          2: if (c == where) item.eol = 1;
          3: if (c == beats - 1) item.eol = 0;
          4: begin
            if (c == where) item.eol = 1;
            if (c == beats - 1) item.eol = 0;
          end
          default: ;
        endcase
        raw_items.push_back(item);
      end
    end
  endtask

  task automatic queue_stray_beats(int count);
    for (int i = 0; i < count; i++) begin
      item_t item;
      item.data = {40'd0, 24'($urandom)};
      item.sof = 0;
      item.eol = 1'($urandom);
      item.gap = $urandom_range(2);
      raw_items.push_back(item);
    end
  endtask

  // beats without raw_sof until the engine's frame is complete
  task automatic complete_input_frame();
    int budget;
    budget = 100000;
    while (input_frame != null || raw_items.size() > 0) begin
      if (raw_items.size() == 0) queue_stray_beats(1);
      @(negedge pix_clk);
      budget--;
      if (budget == 0) stop_with("raw_ready never returned after framing errors");
    end
  endtask

  // flags wrong many times over; raw_ready keeps coming back and every frame is whole
  task automatic test_framing();
    traffic_t t;
    write_settings(64, 8, 32'h07, THRESHOLD_RESET);
    settle();
    for (int i = 0; i < 12; i++) begin
      queue_stray_beats($urandom_range(3));
      queue_bad_frame(64, 8, (i % 4 == 3) ? 3 + $urandom_range(3) : 8);
      if (i % 4 == 3) queue_bad_frame(64, 8, 8);
      complete_input_frame();
    end
    drain();
    t = plain_traffic(64, 8);
    t.map = 0;
    t.vectors = 0;
    send_frame(t);
    check_counters();
  endtask

  // a raw beat offered in the first cycle after the pixel reset, and a register read at once
  task automatic pixel_reset_with_access(realtime length);
    item_t item;
    raw_abort = 1;
    fork
      pixel_reset(length);
      begin
        #(length / 2.0);
        item.data = {40'd0, 24'($urandom)};
        item.sof = 0;
        item.eol = 0;
        item.gap = 0;
        raw_items.push_back(item);
      end
    join
    check_defaults();
  endtask

  task automatic register_reset_with_access(realtime length);
    bit [31:0] data;
    register_reset(length);
    reg_read_value(ADDR_FRAMES, data);
    if (data !== 0 && data[15:0] !== 16'(count_frames))
      fail($sformatf("FRAMES read %h in the first cycle after a register reset", data));
    check_defaults();
  endtask

  // pixel reset in mid-frame with both streams running, then whole frames bit-exact
  task automatic test_reset_mid_frame();
    traffic_t t;
    traffic_t slow;
    write_settings(64, 32, 32'h07 | (32'd1 << 4), {16'd20, 16'd300});
    settle();
    t = plain_traffic(64, 32);
    t.vector_kind = 4;
    t.dma_gap = 12;
    t.map_row_gap = 30;
    t.vector_row_gap = 30;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 2; i++)
        send_frame(t);
      slow = t;
      slow.dma_gap = 100;
      slow.map_row_gap = 200;
      slow.vector_row_gap = 200;
      queue_dma(slow);
      wait_input(frames_started - 1, (3 + 4 * k) * 32);
      #($urandom_range(7));
      if (map_items.size() == 0 || vector_items.size() == 0) fail("bench: the streams were idle at the reset");
      pixel_reset_with_access(RESET_NS);
      settle();
      for (int i = 0; i < 2; i++)
        send_frame(t);
      check_counters();
    end
  endtask

  // cycles from the pixel reset pin's release until raw_ready is high
  task automatic measure_release(output int cycles);
    cycles = 0;
    while (raw_ready !== 1'b1) begin
      @(negedge pix_clk);
      cycles++;
      if (cycles > 100) stop_with("raw_ready never rose after the pixel reset");
    end
  endtask

  // resets with test_mode high
  task automatic test_test_mode();
    traffic_t t;
    traffic_t slow;
    int started;
    int release_cycles[2];
    bit [31:0] data;
    write_settings(64, 16, 32'h07 | (32'd3 << 4), {16'd20, 16'd300});
    settle();
    t = plain_traffic(64, 16);
    t.vector_kind = 4;
    t.dma_gap = 12;

    // the release without test_mode, for comparison
    drain();
    raw_abort = 1;
    pixel_reset(RESET_NS);
    measure_release(release_cycles[0]);
    check_defaults();
    settle();

    // settings written in test_mode reach the pixel domain
    test_mode = 1'b1;
    reg_write_value(ADDR_CONTROL, 32'h07 | (32'd1 << 4));
    settle();
    for (int i = 0; i < 2; i++)
      send_frame(t);
    check_counters();

    // register resets, odd and even in number, then both together
    for (int i = 0; i < 4; i++) begin
      drain();
      #($urandom_range(20));
      register_reset_with_access(RESET_NS);
      reg_write_value(ADDR_GEOMETRY, {16'd16, 16'd64});
      reg_write_value(ADDR_CONTROL, 32'h07 | (32'(i) << 4));
      settle();
      send_frame(t);
      check_counters();
    end
    drain();
    raw_abort = 1;
    both_reset(RESET_NS);
    check_defaults();
    reg_write_value(ADDR_GEOMETRY, {16'd16, 16'd64});
    settle();
    send_frame(t);
    check_counters();

    // pixel reset in mid-frame with both streams running, and the counters read inside it
    send_frame(t);
    slow = t;
    slow.dma_gap = 100;
    slow.map_row_gap = 200;
    slow.vector_row_gap = 200;
    queue_dma(slow);
    started = frames_started;
    queue_raw_image(t, make_image(64, 16, -1));
    wait_input(started, 5 * 32);
    raw_abort = 1;
    fork
      pixel_reset(400.0);
      begin
        #(40.0);
        reg_read_value(ADDR_FRAMES, data);
        if (data !== 0) fail($sformatf("FRAMES read %h in a pixel reset in test_mode", data));
      end
    join
    measure_release(release_cycles[1]);
    $display("raw_ready high %0d cycles after the pixel reset, %0d in test_mode", release_cycles[0],
             release_cycles[1]);
    if (release_cycles[1] >= release_cycles[0])
      fail("the pixel reset was not taken past its synchronizer in test_mode");

    // The register side can start the settings transfer before the pixel side's synchronizers
    // have refilled, so the transfer may be lost. A pixel reset without test_mode restores it.
    settle();
    test_mode = 1'b0;
    raw_abort = 1;
    pixel_reset(RESET_NS);
    check_defaults();
    settle();
    for (int i = 0; i < 2; i++)
      send_frame(t);
    check_counters();
  endtask

  // each reset alone and both together, odd and even numbers of writes, accesses right after
  task automatic test_resets();
    traffic_t t;
    int started;
    int acks;
    bit [31:0] data;
    bit done;
    write_settings(64, 16, 32'h07 | (32'd2 << 4), {16'd10, 16'd900});
    settle();
    t = plain_traffic(64, 16);
    t.vector_kind = 4;
    t.blank = 0;
    t.dma_gap = 6;

    // register reset in mid-frame: the frame goes on unchanged
    send_frame(t);
    started = frames_started;
    queue_dma(t);
    queue_raw_image(t, make_image(64, 16, -1));
    wait_input(started, 6 * 32);
    #($urandom_range(13));
    register_reset_with_access(RESET_NS);
    drain();
    check_counters();

    // then odd and even numbers of writes; the rest keep their reset values
    for (int writes = 1; writes <= 4; writes++) begin
      if (writes > 1) begin
        drain();
        #($urandom_range(13));
        register_reset_with_access(RESET_NS);
      end
      reg_write_value(ADDR_GEOMETRY, {16'd12, 16'd64});
      if (writes >= 2) reg_write_value(ADDR_THRESHOLD, random_threshold());
      if (writes >= 3) reg_write_value(ADDR_CONTROL, random_control());
      if (writes >= 4) reg_write_value(ADDR_THRESHOLD, random_threshold());
      check_defaults();
      settle();
      t = plain_traffic(64, 12);
      send_frame(t);
      check_counters();
    end

    // writes while the pixel domain is held in reset, odd and even in number
    for (int writes = 3; writes <= 4; writes++) begin
      drain();
      raw_abort = 1;
      pix_rst_n = 1'b0;
      settings_sent(reset_settings());
      reg_wait(3);
      for (int i = 0; i < writes; i++) begin
        case (i % 3)
          0: reg_write_value(ADDR_CONTROL, random_control() | 32'h4);
          1: reg_write_value(ADDR_THRESHOLD, random_threshold());
          default: reg_write_value(ADDR_GEOMETRY, {16'd8 + 16'($urandom_range(8)), 16'd64});
        endcase
        reg_check(ADDR_CONTROL);
      end
      @(negedge reg_clk);
      pix_rst_n = 1'b1;
      settings_sent(register_settings(), RESET_WINDOW_NS);
      check_defaults();
      settle();
      t = plain_traffic(reg_geometry[11:0], reg_geometry[27:16]);
      send_frame(t);
      send_frame(t);
      check_counters();
    end

    // a request held high through the end of a register reset is taken once
    drain();
    fork
      register_reset(RESET_NS);
      begin
        #(RESET_NS / 2.0);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_GEOMETRY;
      end
    join
    acks = 0;
    repeat (12) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acks++;
        if (reg_rdata !== GEOMETRY_RESET) fail($sformatf("GEOMETRY read %h through a register reset", reg_rdata));
      end
    end
    reg_req = 1'b0;
    if (acks != 1) fail($sformatf("%0d acknowledges for a request held through a register reset", acks));
    reg_check(ADDR_GEOMETRY);
    reg_write_value(ADDR_GEOMETRY, {16'd8, 16'd64});

    // minimum-length resets alone and together at random phases, each followed by a frame
    for (int i = 0; i < 6; i++) begin
      drain();
      #($urandom_range(20));
      case (i % 3)
        0: pixel_reset_with_access(RESET_NS);
        1: register_reset_with_access(RESET_NS);
        default: begin
          raw_abort = 1;
          both_reset(RESET_NS);
          check_defaults();
        end
      endcase
      if (i % 3 != 0) reg_write_value(ADDR_GEOMETRY, {16'd8, 16'd64});
      settle();
      t = plain_traffic(64, 8);
      send_frame(t);
      check_counters();
    end
  endtask

  // points in a cycle at which a reset falls: 10, 50 and 90% of the period, and just before the next edge
  localparam int CYCLE_POINTS = 4;
  localparam realtime EDGE_MARGIN_NS = 0.003;

  function automatic realtime cycle_point(int point, realtime period);
    case (point)
      0: return 0.1 * period;
      1: return 0.5 * period;
      2: return 0.9 * period;
      default: return period - EDGE_MARGIN_NS;
    endcase
  endfunction

  // A write's word is captured in the pix_clk cycle that begins at the third rising edge after the
  // reg_clk edge that follows its reg_ack. The register reset falls in the cycles that begin at the second
  // to fourth of those edges, so that a pix_clk edge at the same time as the reg_clk edge cannot make it
  // miss the capture cycle.
  task automatic register_resets_in_capture();
    traffic_t t;
    t = plain_traffic(64, 8);
    t.start_gap = 4;
    for (int point = 0; point < CYCLE_POINTS; point++)
      for (int cycle = 2; cycle <= 4; cycle++) begin
        bit [31:0] control;
        int started;
        drain();
        started = frames_started;
        queue_dma(t);
        queue_raw_image(t, make_image(64, 8, -1));
        wait_input(started, 2 * 32);
        control = reg_control;
        control[5:4] = reg_control[5:4] + 2'd1;
        fork
          reg_write_value(ADDR_CONTROL, control);
          begin
            @(posedge reg_ack);
            @(posedge reg_clk);
            repeat (cycle) @(posedge pix_clk);
            #(cycle_point(point, pix_period));
            if (input_frame == null) fail("bench: no frame running at the register reset");
            register_reset_with_access(RESET_NS);
          end
        join
        reg_write_value(ADDR_GEOMETRY, {16'd8, 16'd64});
        settle();
      end
    check_counters();
  endtask

  // The register side starts its transfers again at its third edge after the pixel reset ends, and a
  // status copy then arrives every three or four reg_clk cycles. Each pixel reset falls in one of the
  // twelve cycles from that edge, with raw beats and slow map and vector streams running. The beats carry
  // no raw_sof, because a frame started within 1 us of the release would leave its size open.
  task automatic pixel_resets_in_status_arrival();
    traffic_t t;
    traffic_t slow;
    t = plain_traffic(64, 8);
    t.start_gap = 0;
    slow = t;
    slow.dma_gap = 30;
    slow.map_row_gap = 60;
    slow.vector_row_gap = 60;
    drain();
    for (int point = 0; point < CYCLE_POINTS; point++)
      for (int cycle = 0; cycle < 12; cycle++) begin
        raw_abort = 1;
        fork
          pixel_reset(RESET_NS);
          begin
            #(RESET_NS / 2.0);
            queue_stray_beats(64);
            if (map_items.size() == 0 && vector_items.size() == 0) queue_dma(slow);
          end
        join
        repeat (3 + cycle) @(posedge reg_clk);
        #(cycle_point(point, reg_period));
      end
    raw_abort = 1;
    pixel_reset(RESET_NS);
    settle();
    for (int i = 0; i < 2; i++)
      send_frame(t);
    check_counters();
  endtask

  // a reset started in each cycle of a settings transfer, after odd and even numbers of transfers
  task automatic test_reset_sweep();
    traffic_t t;
    write_settings(64, 8, 32'h07, THRESHOLD_RESET);
    settle();
    t = plain_traffic(64, 8);
    t.map = 0;
    t.vectors = 0;
    t.blank = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int parity = 0; parity < 2; parity++)
        for (int offset = 0; offset < 24; offset++) begin
          bit [31:0] control;
          drain();
          if (parity == 1) reg_write_value(ADDR_THRESHOLD, random_threshold());
          control = random_control();
          control[5:4] = reg_control[5:4] + 2'd1 + 2'($urandom_range(2));
          if (kind > 0 && control[5:4] == 0) control[5:4] = 1;
          reg_write_value(ADDR_CONTROL, control);
          @(negedge pix_clk);
          pix_wait(offset);
          case (kind)
            0: pixel_reset_with_access(RESET_NS);
            1: register_reset_with_access(RESET_NS);
            default: begin
              raw_abort = 1;
              both_reset(RESET_NS);
              check_defaults();
            end
          endcase
          if (kind > 0) reg_write_value(ADDR_GEOMETRY, {16'd8, 16'd64});
          settle();
          send_frame(t);
        end
    check_counters();
    register_resets_in_capture();
    pixel_resets_in_status_arrival();
  endtask

  // STATUS against the times of its causes, settings writes and both resets
  localparam realtime NOT_YET = 1.0e18;

  // reg_clk cycles after which STATUS must read 0, from the interface's 16 cycles after a write and 1 us after
  // a pixel reset, each with the acknowledge's way back
  localparam int STATUS_WRITE_CLEAR = 24;
  localparam int STATUS_REGISTER_CLEAR = 40;
  localparam int STATUS_PIXEL_CLEAR = 60;

  realtime reg_edge = 0.0;
  realtime status_write = -1.0;
  realtime status_set_until = -1.0;
  realtime status_clear_from = 0.0;
  realtime status_cause = 0.0;
  realtime status_zero = -1.0;
  realtime pixel_reset_fall = 0.0;
  realtime pixel_reset_rise = NOT_YET;
  realtime register_reset_rise = 0.0;
  bit status_lost = 0;
  int status_pix_edges = 4;
  int status_reads[3];

  always @(posedge reg_clk) reg_edge = $realtime;

  // The transfer starts on the reg_clk edge after the write's reg_ack. The pixel domain loads the word on
  // its fourth pix_clk edge after that, and the register domain clears STATUS on its third edge after
  // the load. At 151.2 MHz that can be the fourth edge after the write's reg_ack, so the first read that
  // the port allows may already return 0.
  always @(posedge pix_clk)
    if (status_pix_edges < 4 && $realtime > status_write + reg_period) begin
      status_pix_edges++;
      if (status_pix_edges == 4 && status_set_until < $realtime + 3 * reg_period)
        status_set_until = $realtime + 3 * reg_period;
    end

  // In test_mode a transfer can be lost at the release, which leaves STATUS at 1 until the next pixel
  // reset.
  always @(negedge pix_rst_n) begin
    pixel_reset_fall = $realtime;
    pixel_reset_rise = NOT_YET;
    status_cause = $realtime + 2 * reg_period;
    status_lost = test_mode;
  end

  always @(posedge pix_rst_n) begin
    pixel_reset_rise = $realtime;
    if (status_clear_from < $realtime + STATUS_PIXEL_CLEAR * reg_period)
      status_clear_from = $realtime + STATUS_PIXEL_CLEAR * reg_period;
  end

  always @(negedge reg_rst_n) status_cause = $realtime;

  // the logic leaves reset two cycles after the pin, and its synchronizers refill for three more
  always @(posedge reg_rst_n) begin
    register_reset_rise = $realtime;
    if (status_set_until < $realtime + 6 * reg_period) status_set_until = $realtime + 6 * reg_period;
    if (status_clear_from < $realtime + STATUS_REGISTER_CLEAR * reg_period)
      status_clear_from = $realtime + STATUS_REGISTER_CLEAR * reg_period;
  end

  function automatic void status_written();
    status_write = reg_edge;
    status_cause = reg_edge;
    status_pix_edges = 0;
    if (status_clear_from < reg_edge + STATUS_WRITE_CLEAR * reg_period)
      status_clear_from = reg_edge + STATUS_WRITE_CLEAR * reg_period;
  endfunction

  // every settings word written so far is held by the pixel domain
  function automatic void settings_all_taken();
    foreach (settings_events[i])
      if (settings_events[i].when + settings_events[i].window > $realtime)
        settings_events[i].window = $realtime - settings_events[i].when;
  endfunction

  // A read captured on the first or second reg_clk edge after the pixel reset's fall may still return 0,
  // because the register side sees the reset from the first edge and sets STATUS at the second. It sees
  // the release up to its third edge after it (the first in test_mode), and the transfer then takes at
  // least four more.
  function automatic void status_read(bit [31:0] data);
    realtime at;
    bit set;
    bit clear;
    string causes;
    at = reg_edge;
    set = at < status_set_until ||
          (at > pixel_reset_fall + 2 * reg_period && at < pixel_reset_rise + 5 * reg_period);
    clear = at >= status_clear_from && pix_rst_n && reg_rst_n && !status_lost;
    causes = $sformatf("last settings write %0.1f ns, pixel reset %0.1f ns, register reset released %0.1f ns",
                       status_write, pixel_reset_fall, register_reset_rise);
    status_reads[set ? 1 : clear ? 0 : 2]++;
    if (data[31:1] != 0) fail($sformatf("STATUS read %h, bits 31:1 set", data));
    if (set && data[0] !== 1'b1) fail($sformatf("STATUS read 0 on the edge at %0.1f ns, expected 1 (%s)", at, causes));
    if (clear && data[0] !== 1'b0) fail($sformatf("STATUS read 1 on the edge at %0.1f ns, expected 0 (%s)", at, causes));
    if (data[0] && status_zero >= 0.0 && status_cause < status_zero)
      fail($sformatf("STATUS read 1 on the edge at %0.1f ns after 0 at %0.1f ns with no settings write or reset",
                     at, status_zero));
    if (!data[0]) begin
      status_zero = at;
      if (pix_rst_n && reg_rst_n) settings_all_taken();
    end
  endfunction

  function automatic void status_summary();
    $display("STATUS reads: %0d held to 1, %0d held to 0, %0d free", status_reads[1], status_reads[0],
             status_reads[2]);
  endfunction

  // STATUS tests
  task automatic status_access(bit write, bit [7:0] address, bit [31:0] value, output bit [31:0] data);
    bit done;
    reg_access(write, address, value, data, done);
    if (!done) fail($sformatf("access to 0x%02h ended by a reset", address));
  endtask

  // reads until STATUS is 0
  task automatic status_poll();
    bit [31:0] data;
    for (int polls = 0; polls < 40; polls++) begin
      status_access(0, ADDR_STATUS, 0, data);
      if (data[0] == 1'b0) return;
    end
    fail("STATUS still 1 after 40 reads");
  endtask

  // raw_sof right after STATUS reads 0, and inside the window in which the bench would otherwise allow
  // the earlier settings too
  task automatic status_frame(realtime since, realtime window);
    traffic_t t;
    status_poll();
    t = plain_traffic(reg_geometry[11:0], reg_geometry[27:16]);
    t.start_gap = 0;
    t.map = 0;
    t.vectors = 0;
    send_frame(t);
    if ($realtime - since >= window)
      fail($sformatf("bench: raw_sof taken %0.1f ns after the settings changed", $realtime - since));
  endtask

  function automatic bit [31:0] small_geometry();
    return {16'd8 + 16'($urandom_range(5)), 16'd64 + 16'(4 * $urandom_range(17))};
  endfunction

  // each settings register, changed and unchanged, reads 1 at once and then 0
  task automatic test_status_writes();
    bit [31:0] data;
    int shortest;
    int longest;
    shortest = 1000;
    longest = 0;
    write_settings(64, 8, 32'h07, THRESHOLD_RESET);
    settle();
    status_poll();
    for (int same = 0; same < 2; same++)
      for (int i = 0; i < 3; i++) begin
        bit [7:0] address;
        bit [31:0] value;
        int cycles;
        address = ADDR_CONTROL + 8'(i);
        case (address)
          ADDR_CONTROL: value = same ? reg_control : random_control();
          ADDR_GEOMETRY: value = same ? reg_geometry : small_geometry();
          default: value = same ? reg_threshold : random_threshold();
        endcase
        status_access(1, address, value, data);
        status_access(0, ADDR_STATUS, 0, data);
        status_poll();
        cycles = int'((status_zero - status_write) / reg_period);
        if (cycles < shortest) shortest = cycles;
        if (cycles > longest) longest = cycles;
      end
    $display("STATUS read 0 %0d to %0d reg_clk cycles after the write's reg_ack", shortest, longest);
    status_summary();
  endtask

  // two to four writes in a row, each made as the previous one's transfer ends
  task automatic test_status_overlap();
    bit [31:0] data;
    write_settings(64, 8, 32'h07, THRESHOLD_RESET);
    settle();
    for (int i = 0; i < 12; i++) begin
      drain();
      for (int k = 0; k <= 1 + i % 3; k++) begin
        bit [31:0] control;
        control = reg_control;
        control[5:4] = reg_control[5:4] + 2'd1;
        if (k > 0) reg_wait(i / 6);
        if (k % 2 == 0) status_access(1, ADDR_CONTROL, control, data);
        else status_access(1, ADDR_GEOMETRY, small_geometry(), data);
      end
      status_access(0, ADDR_STATUS, 0, data);
      status_frame(status_write, WRITE_WINDOW_NS);
    end
    check_counters();
    status_summary();
  endtask

  // other addresses, with STATUS at 0 and in a pixel reset at 1
  task automatic test_status_elsewhere();
    bit [7:0] addresses[8] = '{ADDR_ID, ADDR_FRAMES, ADDR_MISSES, ADDR_DROPS, ADDR_STATUS, 8'h08, 8'h80, 8'hff};
    bit [31:0] data;
    write_settings(64, 8, 32'h07 | (32'd1 << 4), THRESHOLD_RESET);
    settle();
    foreach (addresses[i]) begin
      status_access(1, addresses[i], $urandom, data);
      status_access(0, ADDR_STATUS, 0, data);
    end
    drain();
    raw_abort = 1;
    fork
      pixel_reset(2500.0);
      begin
        reg_wait(2);
        foreach (addresses[i]) begin
          status_access(1, addresses[i], $urandom, data);
          status_access(0, ADDR_STATUS, 0, data);
        end
        status_access(1, ADDR_GEOMETRY, small_geometry(), data);
        status_access(0, ADDR_STATUS, 0, data);
        if (pix_rst_n) fail("bench: the pixel reset ended before the last read");
      end
    join
    status_frame(pixel_reset_rise, RESET_WINDOW_NS);
    check_counters();
    status_summary();
  endtask

  // register resets with a read held through their end, then pixel resets started in steps of 5 ns
  // across a read
  task automatic test_status_resets();
    bit [31:0] data;
    for (int i = 0; i < 4; i++) begin
      int acks;
      settle();
      if (i % 2 == 1) begin
        status_access(1, ADDR_CONTROL, random_control(), data);
        reg_wait(i);
      end
      fork
        register_reset(RESET_NS);
        begin
          #(RESET_NS / 2.0);
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = ADDR_STATUS;
        end
      join
      acks = 0;
      repeat (12) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          acks++;
          status_read(reg_rdata);
        end
      end
      reg_req = 1'b0;
      if (acks != 1) fail($sformatf("%0d acknowledges for a read held through a register reset", acks));
      status_poll();
      check_defaults();
    end

    write_settings(64, 8, 32'h07 | (32'd2 << 4), {16'd10, 16'd900});
    for (int step = 0; step < 16; step++) begin
      drain();
      settle();
      raw_abort = 1;
      fork
        status_access(0, ADDR_STATUS, 0, data);
        begin
          @(negedge reg_clk);
          #(2.0 + 5.0 * step);
          pixel_reset(RESET_NS);
        end
      join
      status_frame(pixel_reset_rise, RESET_WINDOW_NS);
    end
    check_counters();
    status_summary();
  endtask

  // firmware's order of settings, STATUS polled to 0 and raw_sof at once, with BAYER changed last
  task automatic test_status_polling();
    for (int i = 0; i < 12; i++) begin
      bit [31:0] control;
      drain();
      control = random_control();
      control[5:4] = reg_control[5:4] + 2'd1 + 2'($urandom_range(2));
      reg_write_value(ADDR_THRESHOLD, random_threshold());
      reg_write_value(ADDR_GEOMETRY, small_geometry());
      reg_write_value(ADDR_CONTROL, control);
      status_frame(status_write, WRITE_WINDOW_NS);
    end
    check_counters();
    status_summary();
  endtask

  // sign-off allows twelve runs, so these run in settings_race too
  task automatic test_status();
    test_status_writes();
    test_status_overlap();
    test_status_elsewhere();
    test_status_resets();
    test_status_polling();
  endtask

  // one bin for each code below DIRECTIONS
  function automatic void report_coverage();
    int empty;
    empty = 0;
    $display("stabilized code coverage: code, map_out blocks, model red and blue sites");
    for (int k = 0; k < directions; k++) begin
      $display("COVER code %2d %8d %8d", k, map_out_codes[k], model_codes[k]);
      if (map_out_codes[k] == 0 || model_codes[k] == 0) empty++;
    end
    $display("COVER %0d of %0d codes seen on both", directions - empty, directions);
    if (coverage_required && empty > 0) fail($sformatf("%0d of %0d code bins empty", empty, directions));
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "frames": test_frames();
      "directions": test_directions();
      "settings_race": begin
        test_settings_race();
        test_status();
      end
      "stalls": test_stalls();
      "ready_toggle": test_ready_toggle();
      "flush_stall": test_flush_stall();
      "map_out_stall": test_map_out_stall();
      "gaps": test_gaps();
      "vectors_edges": test_vectors_edges();
      "vectors_odd": test_vectors_odd();
      "association": test_association();
      "late_streams": test_late_streams();
      "width_change": test_width_change();
      "framing": test_framing();
      "reset_mid_frame": test_reset_mid_frame();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "test_mode": test_test_mode();
      "status": test_status();
      "status_writes": test_status_writes();
      "status_overlap": test_status_overlap();
      "status_elsewhere": test_status_elsewhere();
      "status_resets": test_status_resets();
      "status_polling": test_status_polling();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d, pix_clk period %0.3f ns", test_name, seed, pix_period);
    power_up();
    begin
      string name;
      name = "";
      for (int c = 0; c <= test_name.len(); c++) begin
        if (c == test_name.len() || test_name[c] == ",") begin
          run_test(name);
          name = "";
        end else begin
          name = {name, test_name.substr(c, c)};
        end
      end
    end
    drain();
    close_map_out();
    report_coverage();
    if (latency_known) $display("FIGURE latency_extra_cycles %0d", latency_measured);
    $display("%0d frames checked, %0d cycles", frames_started, pix_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    realtime limit;
    limit = 6.0e6;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    stop_with("watchdog: the run did not finish");
  end

endmodule
