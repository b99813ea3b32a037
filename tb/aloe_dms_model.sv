`timescale 1ns/1ps

package aloe_dms_model_pkg;

  typedef struct {
    int width;
    int height;
    int bayer;
    bit map_en;
    bit left_en;
    bit map_out_en;
    int t_map;
    int t_left;
  } settings_t;

  // a score term: w * |8 p - ((8 - f) a + f b)|, offsets from the centre
  typedef struct {
    int px;
    int py;
    int ax;
    int ay;
    int bx;
    int by;
    int f;
    int w;
  } term_t;

  // green sites ga / gb at fg eighths and centre-colour sites ca / cb at fc, positive side
  typedef struct {
    int gax;
    int gay;
    int gbx;
    int gby;
    int fg;
    int cax;
    int cay;
    int cbx;
    int cby;
    int fc;
  } green_t;

  typedef struct {
    real perpendicular;
    real along;
    int x;
    int y;
    int e;
    term_t term;
  } term_candidate_t;

  localparam int TERMS = 9;
  localparam real PI = 3.14159265358979323846;

  // slack for rounding in floor and in comparisons of exact ties
  localparam real TOLERANCE = 1.0e-9;

  // register fields
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CONTROL = 8'h01;
  localparam bit [7:0] ADDR_GEOMETRY = 8'h02;
  localparam bit [7:0] ADDR_THRESHOLD = 8'h03;
  localparam bit [7:0] ADDR_FRAMES = 8'h04;
  localparam bit [7:0] ADDR_MISSES = 8'h05;
  localparam bit [7:0] ADDR_DROPS = 8'h06;
  localparam bit [7:0] ADDR_STATUS = 8'h07;

  localparam bit [31:0] CONTROL_RESET = 32'h0000_0007;
  localparam bit [31:0] GEOMETRY_RESET = {4'd0, 12'd1080, 4'd0, 12'd1920};
  localparam bit [31:0] THRESHOLD_RESET = {16'd32, 16'd64};

  function automatic bit [31:0] control_stored(bit [31:0] value);
    return value & 32'h0000_0037;
  endfunction

  function automatic bit [31:0] geometry_stored(bit [31:0] value);
    int width;
    int height;
    width = int'(value[11:0]) & ~3;
    height = int'(value[27:16]);
    if (width < 64) width = 64;
    if (width > 2048) width = 2048;
    if (height < 8) height = 8;
    if (height > 2048) height = 2048;
    return {4'd0, 12'(height), 4'd0, 12'(width)};
  endfunction

  function automatic settings_t settings_from_registers(bit [31:0] control, bit [31:0] geometry,
                                                        bit [31:0] threshold);
    settings_t s;
    s.map_en = control[0];
    s.left_en = control[1];
    s.map_out_en = control[2];
    s.bayer = int'(control[5:4]);
    s.width = int'(geometry[11:0]);
    s.height = int'(geometry[27:16]);
    s.t_map = int'(threshold[15:0]);
    s.t_left = int'(threshold[31:16]);
    return s;
  endfunction

  function automatic bit settings_equal(settings_t a, settings_t b);
    return a.width == b.width && a.height == b.height && a.bayer == b.bayer &&
           a.map_en == b.map_en && a.left_en == b.left_en && a.map_out_en == b.map_out_en &&
           a.t_map == b.t_map && a.t_left == b.t_left;
  endfunction

  function automatic string settings_text(settings_t s);
    return $sformatf("%0dx%0d bayer %0d map_en %0d left_en %0d map_out_en %0d t_map %0d t_left %0d",
                     s.width, s.height, s.bayer, s.map_en, s.left_en, s.map_out_en, s.t_map, s.t_left);
  endfunction

  function automatic int map_words_per_row(int width);
    return (width + 63) / 64;
  endfunction

  function automatic int map_rows(int height);
    return (height + 3) / 4;
  endfunction

  function automatic int vector_columns(int width);
    return (width + 15) / 16;
  endfunction

  function automatic int vector_rows(int height);
    return (height + 15) / 16;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int mirror(int index, int size);
    if (index < 0) return -index;
    if (index >= size) return 2 * (size - 1) - index;
    return index;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // floor division for the non-negative and negative cases alike
  function automatic int floor_div(int a, int b);
    int q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic int floor_mod(int a, int b);
    return a - b * floor_div(a, b);
  endfunction

  function automatic int round_out(int value);
    return clamp((value + 8) >>> 4, 0, 4095);
  endfunction

  class aloe_dms_model;

    // inputs
    int directions;
    settings_t set;
    int raw[];
    bit map_used;
    bit [63:0] map_in[];
    bit map_ok[];
    bit vectors_used;
    bit [31:0] vectors[];
    bit vector_ok[];

    // results
    bit [71:0] rgb[];
    bit [63:0] map_out[];
    int code[];
    int green[];
    bit map_miss_row[];
    bit vector_miss_row[];
    int map_miss_rows;
    int vector_miss_rows;

    // direction tables
    term_t terms[];
    green_t greens[];
    int nearest[];

    function new(int count);
      directions = count;
      make_tables();
    endfunction

    static function int floor_real(real value);
      return int'($floor(value + TOLERANCE));
    endfunction

    static function int eighths(real fraction);
      return int'($floor(8.0 * fraction + 0.5 + TOLERANCE));
    endfunction

    static function int noise_weight(int f);
      return int'($floor(32.0 / $sqrt(real'(64 + (8 - f) * (8 - f) + f * f) / 128.0) + 0.5));
    endfunction

    static function bit in_window(int x, int y);
      return x >= -2 && x <= 2 && y >= -2 && y <= 2;
    endfunction

    static function bit ordered_before(term_candidate_t a, term_candidate_t b);
      if (a.perpendicular < b.perpendicular - TOLERANCE) return 1;
      if (a.perpendicular > b.perpendicular + TOLERANCE) return 0;
      if (a.along < b.along - TOLERANCE) return 1;
      if (a.along > b.along + TOLERANCE) return 0;
      if (a.x != b.x) return a.x < b.x;
      if (a.y != b.y) return a.y < b.y;
      return a.e > b.e;
    endfunction

    static function bit same_pair(term_t a, term_t b);
      return (a.px == b.px && a.py == b.py && a.ax == b.ax && a.ay == b.ay) ||
             (a.px == b.ax && a.py == b.ay && a.ax == b.px && a.ay == b.py);
    endfunction

    // the terms of direction k, nearest its line first
    function void direction_terms(int k);
      real c;
      real s;
      real t;
      bit across;
      term_candidate_t found[$];
      term_t taken[$];
      c = $cos(PI * k / directions);
      s = $sin(PI * k / directions);
      across = (c < 0 ? -c : c) >= (s < 0 ? -s : s) - TOLERANCE;
      t = across ? s / c : c / s;
      for (int x = -2; x <= 2; x++)
        for (int y = -2; y <= 2; y++)
          for (int e = 1; e >= -1; e -= 2) begin
            term_candidate_t entry;
            term_t term;
            int m;
            int f;
            real qx;
            real qy;
            m = floor_real(e * t);
            f = eighths(e * t - m);
            if (f == 8) begin
              m++;
              f = 0;
            end
            term.px = x;
            term.py = y;
            term.f = f;
            term.w = noise_weight(f);
            if (across) begin
              term.ax = x + 2 * e;
              term.ay = y + 2 * m;
              term.bx = term.ax;
              term.by = f == 0 ? term.ay : term.ay + 2;
            end else begin
              term.ax = x + 2 * m;
              term.ay = y + 2 * e;
              term.bx = f == 0 ? term.ax : term.ax + 2;
              term.by = term.ay;
            end
            if (!in_window(term.ax, term.ay) || !in_window(term.bx, term.by)) continue;

            // the midpoint between p and the interpolated point
            qx = ((8 - f) * term.ax + f * term.bx) / 8.0;
            qy = ((8 - f) * term.ay + f * term.by) / 8.0;
            entry.perpendicular = -s * (x + qx) / 2.0 + c * (y + qy) / 2.0;
            entry.perpendicular *= entry.perpendicular;
            entry.along = c * (x + qx) / 2.0 + s * (y + qy) / 2.0;
            entry.along *= entry.along;
            entry.x = x;
            entry.y = y;
            entry.e = e;
            entry.term = term;
            begin
              int place;
              place = found.size();
              while (place > 0 && ordered_before(entry, found[place - 1])) place--;
              found.insert(place, entry);
            end
          end
      foreach (found[i]) begin
        bit repeated;
        if (taken.size() == TERMS) break;
        repeated = 0;
        if (found[i].term.f == 0)
          foreach (taken[j])
            if (taken[j].f == 0 && same_pair(taken[j], found[i].term)) repeated = 1;
        if (!repeated) taken.push_back(found[i].term);
      end
      if (taken.size() != TERMS) $fatal(1, "direction %0d of %0d has %0d terms", k, directions, taken.size());
      foreach (taken[i]) terms[k * TERMS + i] = taken[i];
    endfunction

    // green and centre-colour sites where the line through the centre meets them
    function void green_sites(int k);
      real c;
      real s;
      real r;
      real t;
      int m;
      int f;
      green_t g;
      c = $cos(PI * k / directions);
      s = $sin(PI * k / directions);
      if ((c + s < 0 ? -(c + s) : c + s) >= (c - s < 0 ? -(c - s) : c - s) - TOLERANCE) begin
        r = s / (c + s);
        m = floor_real(r);
        f = eighths(r - m);
        if (f == 8) begin
          m++;
          f = 0;
        end
        g.gax = 1 - m;
        g.gay = m;
        g.gbx = -m;
        g.gby = m + 1;
      end else begin
        r = -s / (c - s);
        m = floor_real(r);
        f = eighths(r - m);
        if (f == 8) begin
          m++;
          f = 0;
        end
        g.gax = 1 - m;
        g.gay = -m;
        g.gbx = -m;
        g.gby = -m - 1;
      end
      g.fg = f;
      if (f == 0) begin
        g.gbx = g.gax;
        g.gby = g.gay;
      end
      if ((c < 0 ? -c : c) >= (s < 0 ? -s : s) - TOLERANCE) begin
        t = s / c;
        m = floor_real(t);
        f = eighths(t - m);
        if (f == 8) begin
          m++;
          f = 0;
        end
        g.cax = 2;
        g.cay = 2 * m;
        g.cbx = 2;
        g.cby = f == 0 ? 2 * m : 2 * m + 2;
      end else begin
        t = c / s;
        m = floor_real(t);
        f = eighths(t - m);
        if (f == 8) begin
          m++;
          f = 0;
        end
        g.cax = 2 * m;
        g.cay = 2;
        g.cbx = f == 0 ? 2 * m : 2 * m + 2;
        g.cby = 2;
      end
      g.fc = f;
      greens[k] = g;
    endfunction

    function void make_tables();
      terms = new[directions * TERMS];
      greens = new[directions];
      nearest = new[directions];
      for (int k = 0; k < directions; k++) begin
        direction_terms(k);
        green_sites(k);
        nearest[k] = floor_mod(floor_div(8 * k + directions, 2 * directions), 4);
      end
    endfunction

    // set the frame up with nothing from the previous frame
    function void start(settings_t s, int pixels[]);
      set = s;
      raw = pixels;
      map_used = 0;
      vectors_used = 0;
      map_in = new[map_words_per_row(s.width) * map_rows(s.height)];
      map_ok = new[s.height * map_rows(s.height)];
      vectors = new[vector_columns(s.width) * vector_rows(s.height)];
      vector_ok = new[s.height * vector_rows(s.height)];
    endfunction

    function int pixel(int x, int y);
      return raw[mirror(y, set.height) * set.width + mirror(x, set.width)];
    endfunction

    function int green_at(int x, int y);
      return green[mirror(y, set.height) * set.width + mirror(x, set.width)];
    endfunction

    function int difference(int x, int y);
      return 16 * pixel(x, y) - green_at(x, y);
    endfunction

    // 0 red, 1 green, 2 blue
    function int site(int x, int y);
      int u;
      int v;
      u = (x ^ set.bayer) & 1;
      v = (y ^ (set.bayer >> 1)) & 1;
      if (u == 0 && v == 0) return 0;
      if (u == 1 && v == 1) return 2;
      return 1;
    endfunction

    function int at(int x, int y, int dx, int dy);
      return pixel(x + dx, y + dy);
    endfunction

    function void scores(int x, int y, ref int score[]);
      for (int k = 0; k < directions; k++) begin
        longint sum;
        sum = 0;
        for (int i = 0; i < TERMS; i++) begin
          term_t term;
          int difference;
          term = terms[k * TERMS + i];
          difference = 8 * at(x, y, term.px, term.py) - ((8 - term.f) * at(x, y, term.ax, term.ay) +
                                                         term.f * at(x, y, term.bx, term.by));
          sum += term.w * absolute(difference);
        end
        score[k] = int'(sum >> 6);
      end
    endfunction

    function int lowest(ref int score[]);
      int best;
      best = 0;
      for (int k = 1; k < directions; k++)
        if (score[k] < score[best]) best = k;
      return best;
    endfunction

    function void vector_of(int x, int y, output int v, output int h);
      int columns;
      int rows;
      bit [31:0] word;
      columns = vector_columns(set.width);
      rows = vector_rows(set.height);
      v = 0;
      h = 0;
      if (!vectors_used || !vector_ok[y * rows + y / 16]) return;
      word = vectors[(y / 16) * columns + x / 16];
      v = int'($signed(word[31:16]));
      h = int'($signed(word[15:0]));
    endfunction

    // previous map code for a pixel, or -1 where it is not present
    function int previous_code(int x, int y, output int row_needed);
      int v;
      int h;
      int px;
      int py;
      int block_x;
      bit [63:0] word;
      vector_of(x, y, v, h);
      v = clamp(v, -24, 24);
      px = clamp(x - h, 0, set.width - 1);
      py = clamp(y - v, 0, set.height - 1);
      row_needed = py / 4;
      if (!map_used || !map_ok[y * map_rows(set.height) + row_needed]) return -1;
      block_x = px / 4;
      word = map_in[row_needed * map_words_per_row(set.width) + block_x / 16];
      return int'((word >> (4 * (block_x % 16))) & 64'hf);
    endfunction

    function void stabilize_row(int y);
      int score[];
      int s0;
      int best;
      int m;
      int row_needed;
      int left;
      bit row_missed;
      score = new[directions];
      row_missed = 0;
      left = 0;
      for (int x = 0; x < set.width; x++) begin
        scores(x, y, score);
        best = lowest(score);
        m = previous_code(x, y, row_needed);
        if (map_used && !map_ok[y * map_rows(set.height) + row_needed]) row_missed = 1;
        s0 = best;
        if (set.map_en && m >= 0 && m < directions && score[m] <= score[best] + set.t_map) s0 = m;
        if (x == 0) begin
          code[y * set.width + x] = s0;
        end else begin
          if (set.left_en && score[left] <= score[s0] + set.t_left)
            code[y * set.width + x] = left;
          else
            code[y * set.width + x] = s0;
        end
        left = code[y * set.width + x];
      end
      map_miss_row[y] = set.map_en && (!map_used || row_missed);
      vector_miss_row[y] = set.map_en && (!vectors_used || !vector_ok[y * vector_rows(set.height) + y / 16]);
    endfunction

    function int candidate(int x, int y, int k);
      green_t g;
      int green_sum;
      int colour_sum;
      g = greens[k];
      green_sum = (8 - g.fg) * (at(x, y, g.gax, g.gay) + at(x, y, -g.gax, -g.gay)) +
                  g.fg * (at(x, y, g.gbx, g.gby) + at(x, y, -g.gbx, -g.gby));
      colour_sum = (8 - g.fc) * (at(x, y, g.cax, g.cay) + at(x, y, -g.cax, -g.cay)) +
                   g.fc * (at(x, y, g.cbx, g.cby) + at(x, y, -g.cbx, -g.cby));
      return clamp(green_sum + ((16 * at(x, y, 0, 0) - colour_sum) >>> 1), 0, 65520);
    endfunction

    function int green_value(int x, int y);
      if (site(x, y) == 1) return 16 * pixel(x, y);
      return candidate(x, y, code[y * set.width + x]);
    endfunction

    function int pair_average(int g, int d1, int d2);
      return round_out(g + ((d1 + d2) >>> 1));
    endfunction

    // colour from the diagonal neighbours, chosen by the nearest basic direction
    function int diagonal(int x, int y);
      int g;
      g = green_at(x, y);
      case (nearest[code[y * set.width + x]])
        1: return pair_average(g, difference(x - 1, y - 1), difference(x + 1, y + 1));
        3: return pair_average(g, difference(x + 1, y - 1), difference(x - 1, y + 1));
        default: return round_out(g + ((difference(x - 1, y - 1) + difference(x + 1, y + 1) +
                                        difference(x + 1, y - 1) + difference(x - 1, y + 1)) >>> 2));
      endcase
    endfunction

    function bit [35:0] rgb_pixel(int x, int y);
      int r;
      int g;
      int b;
      int across;
      int down;
      g = round_out(green_at(x, y));
      case (site(x, y))
        0: begin
          r = pixel(x, y);
          b = diagonal(x, y);
        end
        2: begin
          b = pixel(x, y);
          r = diagonal(x, y);
        end
        default: begin
          across = pair_average(green_at(x, y), difference(x - 1, y), difference(x + 1, y));
          down = pair_average(green_at(x, y), difference(x, y - 1), difference(x, y + 1));
          if (((y ^ (set.bayer >> 1)) & 1) == 0) begin
            r = across;
            b = down;
          end else begin
            b = across;
            r = down;
          end
        end
      endcase
      return {12'(r), 12'(g), 12'(b)};
    endfunction

    function void compute();
      int w;
      int h;
      int beats;
      int words;
      w = set.width;
      h = set.height;
      beats = w / 2;
      code = new[w * h];
      green = new[w * h];
      map_miss_row = new[h];
      vector_miss_row = new[h];
      map_miss_rows = 0;
      vector_miss_rows = 0;

      for (int y = 0; y < h; y++) begin
        stabilize_row(y);
        map_miss_rows += map_miss_row[y];
        vector_miss_rows += vector_miss_row[y];
      end

      for (int y = 0; y < h; y++)
        for (int x = 0; x < w; x++)
          green[y * w + x] = green_value(x, y);

      rgb = new[beats * h];
      for (int y = 0; y < h; y++)
        for (int c = 0; c < beats; c++)
          rgb[y * beats + c] = {rgb_pixel(2 * c + 1, y), rgb_pixel(2 * c, y)};

      words = map_words_per_row(w);
      map_out = new[words * map_rows(h)];
      for (int row = 0; row < map_rows(h); row++)
        for (int word = 0; word < words; word++) begin
          bit [63:0] value;
          value = '0;
          for (int i = 0; i < 16; i++) begin
            int block_x;
            block_x = 16 * word + i;
            if (4 * block_x < w)
              value[4 * i +: 4] = 4'(code[4 * row * w + 4 * block_x]);
          end
          map_out[row * words + word] = value;
        end
    endfunction

  endclass

endpackage
