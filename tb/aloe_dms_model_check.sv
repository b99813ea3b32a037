`timescale 1ns/1ps

module aloe_dms_model_check;
  import aloe_dms_model_pkg::*;

  int failures = 0;

  task automatic expect_int(string what, int got, int want);
    if (got !== want) begin
      $display("MODEL FAIL %s: got %0d, expected %0d", what, got, want);
      failures++;
    end
  endtask

  task automatic expect_pixel(string what, aloe_dms_model model, int x, int y, int r, int g, int b);
    bit [71:0] beat;
    bit [35:0] value;
    beat = model.rgb[y * (model.set.width / 2) + x / 2];
    value = (x % 2 == 0) ? beat[35:0] : beat[71:36];
    expect_int({what, " red"}, int'(value[35:24]), r);
    expect_int({what, " green"}, int'(value[23:12]), g);
    expect_int({what, " blue"}, int'(value[11:0]), b);
  endtask

  function automatic settings_t plain(int width, int height);
    settings_t s;
    s.width = width;
    s.height = height;
    s.bayer = 0;
    s.map_en = 0;
    s.left_en = 0;
    s.map_out_en = 1;
    s.t_map = 64;
    s.t_left = 32;
    return s;
  endfunction

  function automatic int code_at(aloe_dms_model model, int x, int y);
    return model.code[y * model.set.width + x];
  endfunction

  // property checks
  typedef int int_array_t[];

  int property_failures = 0;
  int random_state = 32'h1234_5678;

  // xorshift, so that both simulators draw the same noise
  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >>> 17;
    random_state ^= random_state << 5;
    return random_state & 32'h7fff_ffff;
  endfunction

  function automatic real near_gaussian(real sigma);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) sum += real'(next_random() % 65536) / 65536.0 - 0.5;
    return sum * sigma * 1.7320508;
  endfunction

  // 0 red, 1 green, 2 blue
  function automatic int colour_of(int x, int y, int bayer);
    int u;
    int v;
    u = (x ^ bayer) & 1;
    v = (y ^ (bayer >> 1)) & 1;
    if (u == 0 && v == 0) return 0;
    if (u == 1 && v == 1) return 2;
    return 1;
  endfunction

  function automatic int round_real(real value);
    return int'($floor(value + 0.5));
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real clamp_real(real value, real low, real high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  task automatic report(string name, int failed, int cases);
    $display("CHECK %s: %s, %0d of %0d failed", name, failed == 0 ? "PASS" : "FAIL", failed, cases);
    property_failures += failed;
  endtask

  function automatic int table_value(int count, int k, int term, int field);
    case (count)
      4: return aloe_direction_pkg::GRADIENT_4[k][term][field];
      8: return aloe_direction_pkg::GRADIENT_8[k][term][field];
      default: return aloe_direction_pkg::GRADIENT_12[k][term][field];
    endcase
  endfunction

  function automatic int green_table_value(int count, int k, int field);
    case (count)
      4: return aloe_direction_pkg::GREEN_4[k][field];
      8: return aloe_direction_pkg::GREEN_8[k][field];
      default: return aloe_direction_pkg::GREEN_12[k][field];
    endcase
  endfunction

  // terms and green entries against the package, the order only reported because the sum ignores it
  task automatic check_tables(int count);
    aloe_dms_model model;
    int failed;
    int cases;
    int reordered;
    model = new(count);
    failed = 0;
    cases = 0;
    reordered = 0;
    for (int k = 0; k < count; k++) begin
      green_t g;
      int green_fields[10];
      bit moved;
      moved = 0;
      for (int i = 0; i < TERMS; i++) begin
        term_t t;
        int fields[8];
        int place;
        t = model.terms[k * TERMS + i];
        fields = '{t.px, t.py, t.ax, t.ay, t.bx, t.by, t.f, t.w};
        place = -1;
        for (int j = 0; j < TERMS && place < 0; j++) begin
          bit same;
          same = 1;
          foreach (fields[n])
            if (fields[n] != table_value(count, k, j, n)) same = 0;
          if (same) place = j;
        end
        cases++;
        if (place < 0) begin
          failed++;
          $display("  tables D=%0d k=%0d: model term (%0d,%0d) : (%0d,%0d) / (%0d,%0d) @ %0d, %0d is not in the package",
                   count, k, t.px, t.py, t.ax, t.ay, t.bx, t.by, t.f, t.w);
        end else if (place != i) begin
          moved = 1;
        end
      end
      if (moved) begin
        reordered++;
        $display("  tables D=%0d k=%0d: the same terms in another order", count, k);
      end
      g = model.greens[k];
      green_fields = '{g.gax, g.gay, g.gbx, g.gby, g.fg, g.cax, g.cay, g.cbx, g.cby, g.fc};
      cases++;
      foreach (green_fields[n])
        if (green_fields[n] != green_table_value(count, k, n)) begin
          failed++;
          $display("  tables D=%0d k=%0d green: model (%0d,%0d) / (%0d,%0d) @ %0d, (%0d,%0d) / (%0d,%0d) @ %0d, field %0d is %0d in the package",
                   count, k, g.gax, g.gay, g.gbx, g.gby, g.fg, g.cax, g.cay, g.cbx, g.cby, g.fc, n,
                   green_table_value(count, k, n));
          break;
        end
    end
    report($sformatf("tables D=%0d", count), failed, cases);
    if (reordered > 0) $display("  tables D=%0d: %0d directions list their terms in another order", count, reordered);
  endtask

  // a 10 x 9 frame with an edge through (cx, cy) along (c, s), from colour values low to high
  function automatic int_array_t edge_image(int bayer, int cx, int cy, real c, real s, real rise, int low[3],
                                            int high[3]);
    int_array_t image;
    image = new[10 * 9];
    for (int y = 0; y < 9; y++)
      for (int x = 0; x < 10; x++) begin
        real d;
        int colour;
        colour = colour_of(x, y, bayer);
        d = c * (y - cy) - s * (x - cx);
        image[y * 10 + x] = round_real(low[colour] + (high[colour] - low[colour]) *
                                       clamp_real(0.5 + d / rise, 0.0, 1.0));
      end
    return image;
  endfunction

  // the figures the specification gives for edges that rise over one pixel
  task automatic check_sharp_edges();
    int black[3] = '{0, 0, 0};
    int white[3] = '{4095, 4095, 4095};
    int counts[2] = '{8, 12};
    int want[2][2] = '{'{40104, 42588}, '{26552, 47027}};
    foreach (counts[n]) begin
      aloe_dms_model model;
      int score[];
      model = new(counts[n]);
      model.start(plain(10, 9), edge_image(0, 4, 4, $cos(PI / counts[n]), $sin(PI / counts[n]), 1.0, black, white));
      score = new[counts[n]];
      model.scores(4, 4, score);
      expect_int($sformatf("sharp edge D=%0d score 0", counts[n]), score[0], want[n][0]);
      expect_int($sformatf("sharp edge D=%0d score 1", counts[n]), score[1], want[n][1]);
    end
  endtask

  // edge through the centre at theta(k): direction k alone has the smallest score
  task automatic check_edges(int count, real rise);
    int low[4][3] = '{'{0, 0, 0}, '{800, 800, 800}, '{3500, 1800, 400}, '{2000, 600, 2000}};
    int high[4][3] = '{'{4095, 4095, 4095}, '{3000, 3000, 3000}, '{300, 1200, 2900}, '{2000, 3400, 2000}};
    int centres[2][2] = '{'{4, 4}, '{5, 4}};
    int failed;
    int cases;
    int shown;
    failed = 0;
    cases = 0;
    shown = 0;
    for (int k = 0; k < count; k++)
      for (int bayer = 0; bayer < 4; bayer++)
        for (int pair = 0; pair < 4; pair++)
          for (int swap = 0; swap < 2; swap++)
            foreach (centres[n]) begin
              aloe_dms_model model;
              settings_t s;
              int score[];
              real c;
              real sn;
              int best;
              int cx;
              int cy;
              bit alone;
              c = $cos(PI * k / count);
              sn = $sin(PI * k / count);
              cx = centres[n][0];
              cy = centres[n][1];
              s = plain(10, 9);
              s.bayer = bayer;
              model = new(count);
              model.start(s, swap ? edge_image(bayer, cx, cy, c, sn, rise, high[pair], low[pair])
                                  : edge_image(bayer, cx, cy, c, sn, rise, low[pair], high[pair]));
              score = new[count];
              model.scores(cx, cy, score);
              best = model.lowest(score);
              alone = best == k;
              for (int j = 0; j < count; j++)
                if (j != k && score[j] <= score[k]) alone = 0;
              cases++;
              if (!alone) begin
                failed++;
                if (shown < 4) begin
                  $display("  edge D=%0d k=%0d bayer %0d centre (%0d,%0d) pair %0d swap %0d: best %0d scores %0d, k scores %0d",
                           count, k, bayer, cx, cy, pair, swap, best, score[best], score[k]);
                  shown++;
                end
              end
            end
    report($sformatf("edge D=%0d rise %0d", count, int'(rise)), failed, cases);
  endtask

  // mean scores on a flat field with noise
  task automatic check_noise(int count);
    aloe_dms_model model;
    settings_t s;
    int image[];
    int score[];
    real total[];
    real low;
    real high;
    int windows;
    int failed;
    model = new(count);
    total = new[count];
    score = new[count];
    windows = 0;
    random_state = 32'h1234_5678;
    for (int frame = 0; frame < 2; frame++) begin
      s = plain(64, 64);
      s.bayer = frame;
      image = new[64 * 64];
      foreach (image[i]) image[i] = round_real(2048.0 + near_gaussian(200.0));
      model.start(s, image);
      for (int y = 2; y < 62; y++)
        for (int x = 2; x < 62; x++) begin
          model.scores(x, y, score);
          for (int k = 0; k < count; k++) total[k] += score[k];
          windows++;
        end
    end
    low = total[0];
    high = total[0];
    foreach (total[k]) begin
      if (total[k] < low) low = total[k];
      if (total[k] > high) high = total[k];
    end
    failed = 0;
    for (int k = 0; k < count; k++)
      if (total[k] - low > low / 16.0) begin
        failed++;
        $display("  noise D=%0d k=%0d mean %0.2f, lowest mean %0.2f", count, k, total[k] / windows, low / windows);
      end
    $display("  noise D=%0d: means %0.2f to %0.2f over %0d windows", count, low / windows, high / windows, windows);
    report($sformatf("noise D=%0d", count), failed, count);
  endtask

  // own green candidate against the perpendicular one on a period-8 grating
  task automatic check_grating(int count);
    real phases[4] = '{0.0, 1.5, 3.0, 5.25};
    int failed;
    int cases;
    failed = 0;
    cases = 0;
    for (int k = 0; k < count; k++)
      for (int bayer = 0; bayer < 4; bayer++) begin
        real own;
        real across;
        int centres;
        int perpendicular;
        real c;
        real sn;
        perpendicular = (k + count / 2) % count;
        c = $cos(PI * k / count);
        sn = $sin(PI * k / count);
        own = 0.0;
        across = 0.0;
        centres = 0;
        foreach (phases[n]) begin
          aloe_dms_model model;
          settings_t s;
          int image[];
          real truth[];
          s = plain(24, 16);
          s.bayer = bayer;
          image = new[24 * 16];
          truth = new[24 * 16];
          for (int y = 0; y < 16; y++)
            for (int x = 0; x < 24; x++) begin
              truth[y * 24 + x] = 2048.0 + 1000.0 * $cos(2.0 * PI * (c * y - sn * x + phases[n]) / 8.0);
              image[y * 24 + x] = round_real(truth[y * 24 + x]);
            end
          model = new(count);
          model.start(s, image);
          for (int y = 0; y < 16; y++)
            for (int x = 0; x < 24; x++)
              if (colour_of(x, y, bayer) != 1) begin
                own += magnitude(model.candidate(x, y, k) - 16.0 * truth[y * 24 + x]);
                across += magnitude(model.candidate(x, y, perpendicular) - 16.0 * truth[y * 24 + x]);
                centres++;
              end
        end
        cases++;
        if (!(own < across)) begin
          failed++;
          $display("  grating D=%0d k=%0d bayer %0d: mean error %0.2f against %0.2f for k=%0d, in 1/16", count, k,
                   bayer, own / centres, across / centres, perpendicular);
        end
      end
    report($sformatf("grating D=%0d", count), failed, cases);
  endtask

  // images constant along rows or columns
  task automatic check_constant(int count);
    int failed;
    int cases;
    failed = 0;
    cases = 0;
    for (int bayer = 0; bayer < 4; bayer++)
      for (int along = 0; along < 2; along++) begin
        aloe_dms_model model;
        settings_t s;
        int image[];
        int values[];
        int k;
        k = along ? count / 2 : 0;
        s = plain(24, 16);
        s.bayer = bayer;
        image = new[24 * 16];
        values = new[24];
        foreach (values[i]) values[i] = next_random() % 4096;
        for (int y = 0; y < 16; y++)
          for (int x = 0; x < 24; x++)
            image[y * 24 + x] = along ? values[x] : values[y];
        model = new(count);
        model.start(s, image);
        for (int y = 0; y < 16; y++)
          for (int x = 0; x < 24; x++)
            if (colour_of(x, y, bayer) != 1) begin
              cases++;
              if (model.candidate(x, y, k) != 16 * image[y * 24 + x]) begin
                failed++;
                if (failed <= 4)
                  $display("  constant D=%0d k=%0d bayer %0d (%0d,%0d): candidate %0d, expected %0d", count, k,
                           bayer, x, y, model.candidate(x, y, k), 16 * image[y * 24 + x]);
              end
            end
      end
    report($sformatf("constant D=%0d", count), failed, cases);
  endtask

  initial begin
    aloe_dms_model model;
    settings_t s;
    int image[];
    int values[3] = '{4, 8, 12};

    // nearest basic direction
    model = new(8);
    for (int k = 0; k < 8; k++) begin
      automatic int want_nearest[8] = '{0, 1, 1, 2, 2, 3, 3, 0};
      expect_int($sformatf("D=8 n(%0d)", k), model.nearest[k], want_nearest[k]);
    end
    model = new(4);
    for (int k = 0; k < 4; k++)
      expect_int($sformatf("D=4 n(%0d)", k), model.nearest[k], k);
    model = new(12);
    expect_int("D=12 n(1)", model.nearest[1], 0);
    expect_int("D=12 n(2)", model.nearest[2], 1);
    expect_int("D=12 n(11)", model.nearest[11], 0);

    // the model's own term and site lists against the generated tables
    foreach (values[i])
      check_tables(values[i]);

    // stored register values
    expect_int("width 63", int'(geometry_stored(32'd63 | (32'd100 << 16)) & 32'hfff), 64);
    expect_int("width 2047", int'(geometry_stored(32'd2047 | (32'd100 << 16)) & 32'hfff), 2044);
    expect_int("width 4095", int'(geometry_stored(32'd4095 | (32'd100 << 16)) & 32'hfff), 2048);
    expect_int("height 3", int'(geometry_stored(32'd64 | (32'd3 << 16)) >> 16), 8);
    expect_int("height 4095", int'(geometry_stored(32'd64 | (32'd4095 << 16)) >> 16), 2048);
    expect_int("height 9", int'(geometry_stored(32'd64 | (32'd9 << 16)) >> 16), 9);

    // flat image in every phase
    for (int bayer = 0; bayer < 4; bayer++) begin
      model = new(8);
      s = plain(64, 8);
      s.bayer = bayer;
      s.left_en = 1;
      image = new[64 * 8];
      foreach (image[i]) image[i] = 1000;
      model.start(s, image);
      model.compute();
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 64; x++)
          expect_pixel($sformatf("flat bayer %0d (%0d,%0d)", bayer, x, y), model, x, y, 1000, 1000, 1000);
      foreach (model.map_out[i]) expect_int("flat map word", int'(model.map_out[i] != 0), 0);
    end

    // horizontal ramp: every site is exact and every code is 4 (down)
    model = new(8);
    s = plain(64, 8);
    s.left_en = 1;
    image = new[64 * 8];
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 64; x++)
        image[y * 64 + x] = 16 * x + 100;
    model.start(s, image);
    model.compute();
    expect_pixel("ramp (10,4)", model, 10, 4, 260, 260, 260);
    expect_pixel("ramp (11,4)", model, 11, 4, 276, 276, 276);
    expect_pixel("ramp (33,5)", model, 33, 5, 628, 628, 628);
    expect_int("ramp code (10,4)", code_at(model, 10, 4), 4);
    expect_int("ramp code (0,0)", code_at(model, 0, 0), 4);
    expect_int("ramp map word", int'(model.map_out[0][63:0] == 64'h4444_4444_4444_4444), 1);

    // one bright red pixel at (10,4), worked by hand
    model = new(8);
    s = plain(64, 8);
    s.left_en = 1;
    s.t_left = 32;
    image = new[64 * 8];
    foreach (image[i]) image[i] = 0;
    image[4 * 64 + 10] = 4095;
    model.start(s, image);
    model.compute();
    expect_int("impulse code (7,4)", code_at(model, 7, 4), 0);
    expect_int("impulse code (8,4)", code_at(model, 8, 4), 4);
    expect_int("impulse code (10,4)", code_at(model, 10, 4), 0);
    expect_int("impulse code (13,4)", code_at(model, 13, 4), 3);
    expect_int("impulse code (9,3)", code_at(model, 9, 3), 6);
    expect_int("impulse code (9,5)", code_at(model, 9, 5), 2);
    expect_int("impulse code (10,5)", code_at(model, 10, 5), 2);
    expect_int("impulse code (11,5)", code_at(model, 11, 5), 6);
    expect_int("impulse green (10,4)", model.green[4 * 64 + 10], 32760);
    expect_int("impulse green (8,4)", model.green[4 * 64 + 8], 0);
    expect_pixel("impulse (10,4)", model, 10, 4, 4095, 2048, 2048);
    expect_pixel("impulse (9,4)", model, 9, 4, 1024, 0, 0);
    expect_int("impulse map row 1 word", int'(model.map_out[1][11:8]), 4);

    // the map step at its threshold, at (9,4) whose scores are 16380 30776 16380 18939 32760 18939 16380 30776
    for (int t = 14395; t <= 14396; t++) begin
      model = new(8);
      s = plain(64, 8);
      s.map_en = 1;
      s.t_map = t;
      model.start(s, image);
      model.map_used = 1;
      foreach (model.map_ok[i]) model.map_ok[i] = 1;
      model.map_in[1] = 64'h0000_0000_0000_0100;
      model.compute();
      expect_int($sformatf("map step t_map %0d", t), code_at(model, 9, 4), t == 14396 ? 1 : 0);
    end

    // flat image, so every code comes from the map through the vectors
    model = new(8);
    s = plain(64, 8);
    s.map_en = 1;
    s.t_map = 0;
    image = new[64 * 8];
    foreach (image[i]) image[i] = 2000;
    model.start(s, image);
    model.map_used = 1;
    model.vectors_used = 1;
    foreach (model.map_ok[i]) model.map_ok[i] = 1;
    foreach (model.vector_ok[i]) model.vector_ok[i] = 1;
    model.map_in[0] = 64'hfedc_ba98_7654_3210;
    model.map_in[1] = 64'h0123_4567_89ab_cdef;
    model.vectors[0] = {16'hff9c, 16'hffd8};
    model.vectors[1] = {16'd5, 16'hfffd};
    model.vectors[2] = {16'd2, 16'd8};
    model.vectors[3] = {16'd0, 16'd32767};
    model.map_ok[6 * 2 + 1] = 0;
    model.vector_ok[2 * 1 + 0] = 0;
    model.compute();
    expect_int("vector (20,6)", code_at(model, 20, 6), 5);
    expect_int("vector (17,3)", code_at(model, 17, 3), 5);
    expect_int("vector (16,7)", code_at(model, 16, 7), 4);
    expect_int("vector (3,1) past the bottom", code_at(model, 3, 1), 5);
    expect_int("vector (60,4) past the left", code_at(model, 60, 4), 0);
    expect_int("vector (40,5) code 8 refused", code_at(model, 40, 5), 0);
    expect_int("vector (41,7)", code_at(model, 41, 7), 7);
    expect_int("vector (41,6) map row missing", code_at(model, 41, 6), 0);
    expect_int("vector (17,2) vector row missing", code_at(model, 17, 2), 4);
    expect_int("map misses", model.map_miss_rows, 1);
    expect_int("vector misses", model.vector_miss_rows, 1);
    model.vectors_used = 0;
    model.compute();
    expect_int("vector misses with no vectors", model.vector_miss_rows, 8);
    model.map_used = 0;
    model.set.map_en = 0;
    model.compute();
    expect_int("map misses with MAP_EN 0", model.map_miss_rows, 0);
    expect_int("vector misses with MAP_EN 0", model.vector_miss_rows, 0);
    model.set.map_en = 1;
    model.compute();
    expect_int("map misses with no map", model.map_miss_rows, 8);
    model.map_used = 1;
    model.vectors_used = 1;
    model.set.map_en = 1;
    model.compute();
    expect_int("map_out word 0 nibble 4", int'(model.map_out[0][19:16]), code_at(model, 16, 0));
    expect_pixel("vector frame (20,6)", model, 20, 6, 2000, 2000, 2000);

    // blocks right of the frame read as 0 on map_out
    model = new(8);
    s = plain(80, 8);
    image = new[80 * 8];
    foreach (image[i]) image[i] = 100;
    model.start(s, image);
    model.map_used = 1;
    foreach (model.map_ok[i]) model.map_ok[i] = 1;
    foreach (model.map_in[i]) model.map_in[i] = 64'h5555_5555_5555_5555;
    model.set.map_en = 1;
    model.compute();
    expect_int("80 wide map words", model.map_out.size(), 4);
    expect_int("80 wide inside", int'(model.map_out[1][15:0]), 'h5555);
    expect_int("80 wide outside", int'(model.map_out[1][63:16] == 0), 1);

    // direction properties at each accepted DIRECTIONS value
    check_sharp_edges();
    check_edges(4, 1.0);
    foreach (values[i]) begin
      check_edges(values[i], 2.0);
      check_noise(values[i]);
      check_grating(values[i]);
      check_constant(values[i]);
    end

    $display("%0d model checks and %0d property cases failed", failures, property_failures);
    failures += property_failures;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
