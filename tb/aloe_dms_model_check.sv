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

  initial begin
    aloe_dms_model model;
    settings_t s;
    int image[];

    // direction tables
    model = new(8);
    for (int k = 0; k < 8; k++) begin
      automatic int want_base[8] = '{0, 0, 1, 1, 2, 2, 3, 3};
      automatic int want_w0[8] = '{8, 4, 8, 4, 8, 4, 8, 4};
      automatic int want_nearest[8] = '{0, 1, 1, 2, 2, 3, 3, 0};
      expect_int($sformatf("D=8 b(%0d)", k), model.base[k], want_base[k]);
      expect_int($sformatf("D=8 w0(%0d)", k), model.weight0[k], want_w0[k]);
      expect_int($sformatf("D=8 w1(%0d)", k), model.weight1[k], 8 - want_w0[k]);
      expect_int($sformatf("D=8 n(%0d)", k), model.nearest[k], want_nearest[k]);
    end
    model = new(4);
    for (int k = 0; k < 4; k++) begin
      expect_int($sformatf("D=4 b(%0d)", k), model.base[k], k);
      expect_int($sformatf("D=4 w0(%0d)", k), model.weight0[k], 8);
      expect_int($sformatf("D=4 n(%0d)", k), model.nearest[k], k);
    end
    model = new(12);
    expect_int("D=12 w1(1)", model.weight1[1], 3);
    expect_int("D=12 w1(2)", model.weight1[2], 5);
    expect_int("D=12 b(3)", model.base[3], 1);
    expect_int("D=12 n(1)", model.nearest[1], 0);
    expect_int("D=12 n(2)", model.nearest[2], 1);
    expect_int("D=12 n(11)", model.nearest[11], 0);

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
    expect_int("impulse code (8,4)", code_at(model, 8, 4), 2);
    expect_int("impulse code (10,4)", code_at(model, 10, 4), 2);
    expect_int("impulse code (13,4)", code_at(model, 13, 4), 2);
    expect_int("impulse code (9,3)", code_at(model, 9, 3), 6);
    expect_int("impulse code (9,5)", code_at(model, 9, 5), 2);
    expect_int("impulse code (10,5)", code_at(model, 10, 5), 0);
    expect_int("impulse code (11,5)", code_at(model, 11, 5), 6);
    expect_int("impulse green (10,4)", model.green[4 * 64 + 10], 32760);
    expect_int("impulse green (8,4)", model.green[4 * 64 + 8], 0);
    expect_pixel("impulse (10,4)", model, 10, 4, 4095, 2048, 2048);
    expect_pixel("impulse (9,4)", model, 9, 4, 1024, 0, 0);
    expect_int("impulse map row 1 word", int'(model.map_out[1][11:8]), 2);

    // the map step at its threshold, at (9,4) whose scores are 32760 16380 0 0 0 0 0 16380
    for (int t = 16379; t <= 16380; t++) begin
      model = new(8);
      s = plain(64, 8);
      s.map_en = 1;
      s.t_map = t;
      model.start(s, image);
      model.map_used = 1;
      foreach (model.map_ok[i]) model.map_ok[i] = 1;
      model.map_in[1] = 64'h0000_0000_0000_0100;
      model.compute();
      expect_int($sformatf("map step t_map %0d", t), code_at(model, 9, 4), t == 16380 ? 1 : 2);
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

    $display("%0d model checks failed", failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
