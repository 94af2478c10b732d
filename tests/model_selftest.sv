// verilator lint_off WIDTHEXPAND
module model_selftest;
  import portia_model_pkg::*;

  int checks;
  int failures;

  function automatic void check(string name, longint actual, longint expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", name, actual, expected);
    end
  endfunction

  function automatic logic [4:0] config_user(int camera, bit header);
    return {1'b1, 1'b0, header, 2'(camera)};
  endfunction

  function automatic logic [4:0] pixel_user(int camera, bit start, bit finish);
    return {1'b0, finish, start, 2'(camera)};
  endfunction

  function automatic logic [31:0] pixels(int pixel0, int pixel1);
    return {2'b00, 14'(pixel1), 2'b00, 14'(pixel0)};
  endfunction

  function automatic logic [63:0] node(int r, int gr, int gb, int b);
    return {16'(b), 16'(gb), 16'(gr), 16'(r)};
  endfunction

  task automatic send_registers(portia_model model, int camera, int address, logic [31:0] words[$]);
    model.beat({20'd0, 8'(address), 4'd1}, config_user(camera, 1), 0);
    foreach (words[index])
      model.beat(words[index], config_user(camera, 0), index == words.size() - 1);
  endtask

  task automatic send_mesh(portia_model model, int camera, int row, int column, logic [63:0] nodes[$]);
    model.beat({17'd0, 5'(row), 6'(column), 4'd0}, config_user(camera, 1), 0);
    foreach (nodes[index]) begin
      model.beat(nodes[index][31:0], config_user(camera, 0), 0);
      model.beat(nodes[index][63:32], config_user(camera, 0), index == nodes.size() - 1);
    end
  endtask

  task automatic load_flat_mesh(portia_model model, int camera, int gain);
    logic [63:0] nodes[$];
    repeat (MESH_ROWS * MESH_COLUMNS)
      nodes.push_back(node(gain, gain, gain, gain));
    send_mesh(model, camera, 0, 0, nodes);
  endtask

  // the same pixel pair on every beat of a line
  task automatic send_flat_line(portia_model model, int camera, int beats, bit start, bit finish,
                                int pixel0, int pixel1);
    for (int index = 0; index < beats; index++)
      model.beat(pixels(pixel0, pixel1), pixel_user(camera, start && index == 0, finish && index == beats - 1),
                 index == beats - 1);
  endtask

  task automatic check_beat(portia_model model, string name, int pixel0, int pixel1,
                            logic [3:0] tuser, logic tlast);
    pix_beat_t actual;
    checks++;
    if (model.pix_out.size() == 0) begin
      failures++;
      $display("FAIL %s: no output beat", name);
      return;
    end
    actual = model.pix_out.pop_front();
    check({name, " pixel 0"}, actual.tdata[15:0], pixel0);
    check({name, " pixel 1"}, actual.tdata[31:16], pixel1);
    check({name, " tuser"}, actual.tuser, tuser);
    check({name, " tlast"}, actual.tlast, tlast);
  endtask

  function automatic record_t next_record(portia_model model, string name, int camera, logic [1:0] kind);
    record_t record;
    checks++;
    if (model.records.size() == 0) begin
      failures++;
      $display("FAIL %s: no record", name);
      return '0;
    end
    record = model.records.pop_front();
    check({name, " camera"}, record.camera, camera);
    check({name, " kind"}, record.kind, kind);
    return record;
  endfunction

  function automatic void check_field(string name, record_t record, int lsb, int width, longint expected);
    longint actual = longint'(portia_model::field(record.data, lsb, width));
    if (actual !== expected)
      $display("in %s", portia_model::record_text(record));
    check(name, actual, expected);
  endfunction

  function automatic void check_block(portia_model model, string name, int camera, int row, int column,
                                      int frame, longint sum_r, longint sum_g, longint sum_b,
                                      longint sum_rg, longint sum_bg, longint sum_rg2, longint sum_bg2);
    record_t record = next_record(model, name, camera, RECORD_BLOCK);
    check_field({name, " row"}, record, BLOCK_ROW_LSB, BLOCK_ROW_WIDTH, row);
    check_field({name, " column"}, record, BLOCK_COLUMN_LSB, BLOCK_COLUMN_WIDTH, column);
    check_field({name, " frame"}, record, BLOCK_FRAME_LSB, BLOCK_FRAME_WIDTH, frame);
    check_field({name, " dropped"}, record, BLOCK_DROPPED_LSB, BLOCK_DROPPED_WIDTH, 0);
    check_field({name, " sum_r"}, record, BLOCK_SUM_R_LSB, BLOCK_SUM_R_WIDTH, sum_r);
    check_field({name, " sum_g"}, record, BLOCK_SUM_G_LSB, BLOCK_SUM_G_WIDTH, sum_g);
    check_field({name, " sum_b"}, record, BLOCK_SUM_B_LSB, BLOCK_SUM_B_WIDTH, sum_b);
    check_field({name, " sum_rg"}, record, BLOCK_SUM_RG_LSB, BLOCK_SUM_RG_WIDTH, sum_rg);
    check_field({name, " sum_bg"}, record, BLOCK_SUM_BG_LSB, BLOCK_SUM_BG_WIDTH, sum_bg);
    check_field({name, " sum_rg2"}, record, BLOCK_SUM_RG2_LSB, BLOCK_SUM_RG2_WIDTH, sum_rg2);
    check_field({name, " sum_bg2"}, record, BLOCK_SUM_BG2_LSB, BLOCK_SUM_BG2_WIDTH, sum_bg2);
    check(name, record.data[255:231] == '0, 1);
  endfunction

  function automatic void check_best(portia_model model, string name, int camera, int frame, int lane,
                                     longint score, int rows, bit mesh_written,
                                     longint shift_u, longint shift_v, longint scale, bit bypass = 1'b0);
    record_t record = next_record(model, name, camera, RECORD_BEST);
    check_field({name, " lane"}, record, BEST_LANE_LSB, BEST_LANE_WIDTH, lane);
    check_field({name, " mesh_written"}, record, BEST_MESH_WRITTEN_LSB, BEST_MESH_WRITTEN_WIDTH, mesh_written);
    check_field({name, " row_skipped"}, record, BEST_ROW_SKIPPED_LSB, BEST_ROW_SKIPPED_WIDTH, 0);
    check_field({name, " rows"}, record, BEST_ROWS_LSB, BEST_ROWS_WIDTH, rows);
    check_field({name, " score"}, record, BEST_SCORE_LSB, BEST_SCORE_WIDTH, score);
    check_field({name, " shift_u"}, record, BEST_SHIFT_U_LSB, BEST_SHIFT_U_WIDTH, shift_u);
    check_field({name, " shift_v"}, record, BEST_SHIFT_V_LSB, BEST_SHIFT_V_WIDTH, shift_v);
    check_field({name, " scale"}, record, BEST_SCALE_LSB, BEST_SCALE_WIDTH, scale);
    check_field({name, " dropped"}, record, BEST_DROPPED_LSB, BEST_DROPPED_WIDTH, 0);
    check_field({name, " frame"}, record, BEST_FRAME_LSB, BEST_FRAME_WIDTH, frame);
    check_field({name, " bypass"}, record, BEST_BYPASS_LSB, BEST_BYPASS_WIDTH, bypass);
    check(name, record.data[15:11] == '0, 1);
    check(name, record.data[255:156] == '0, 1);
  endfunction

  function automatic void check_outcome(portia_model model, string name, int camera, int frame, logic [1:0] outcome);
    best_outcome_t actual;
    checks++;
    if (model.best_outcomes.size() == 0) begin
      failures++;
      $display("FAIL %s: no outcome", name);
      return;
    end
    actual = model.best_outcomes.pop_front();
    check({name, " camera"}, actual.camera, camera);
    check({name, " frame"}, actual.frame, frame);
    check({name, " outcome"}, actual.outcome, outcome);
  endfunction

  function automatic void check_empty(portia_model model, string name);
    check({name, " output beats left"}, model.pix_out.size(), 0);
    check({name, " records left"}, model.records.size(), 0);
  endfunction

  task automatic test_arithmetic();
    check("interp midpoint", portia_model::interp(4096, 8192, 128), 6144);
    check("interp falling", portia_model::interp(8192, 4096, 64), 7168);
    check("interp half up", portia_model::interp(100, 101, 128), 101);
    check("interp half down", portia_model::interp(100, 99, 128), 100);
    check("interp zero fraction", portia_model::interp(1234, 60000, 0), 1234);
    check("interp full range", portia_model::interp(0, 65535, 255), 65279);
    check("interp extrapolated", portia_model::interp(4096, 8192, 272), 8448);
    check("interp clamp high", portia_model::interp(57343, 65535, 287), 65535);
    check("interp clamp low", portia_model::interp(32768, 0, 287), 0);

    check("ratio 0/0", portia_model::ratio(0, 0), 0);
    check("ratio 5/0", portia_model::ratio(5, 0), 40960);
    check("ratio 8/0", portia_model::ratio(8, 0), 65535);
    check("ratio 0/100", portia_model::ratio(0, 100), 0);
    check("ratio 1/1", portia_model::ratio(1, 1), 8192);
    check("ratio 16383/1", portia_model::ratio(16383, 1), 65535);
    check("ratio 1000/500", portia_model::ratio(1000, 500), 16383);
    check("ratio 300/600", portia_model::ratio(300, 600), 4095);
    check("ratio 600/2000", portia_model::ratio(600, 2000), 2457);
    check("ratio 16383/16383", portia_model::ratio(16383, 16383), 8207);
    check("reciprocal 0", portia_model::reciprocal(0), 65536);
    check("reciprocal 255", portia_model::reciprocal(255), 32832);

    check("square 4095", portia_model::square(4095), 2047);
    check("square 16383", portia_model::square(16383), 32764);
    check("square 65535", portia_model::square(65535), 524272);

    check("table 0", portia_model::log_table(0), 0);
    check("table 128", portia_model::log_table(128), 150);
    check("table 255", portia_model::log_table(255), 255);
    check("log 0", portia_model::log_value(0), 0);
    check("log 1", portia_model::log_value(1), 0);
    check("log 2", portia_model::log_value(2), 256);
    check("log 3", portia_model::log_value(3), 406);
    check("log 255", portia_model::log_value(255), 2047);
    check("log 256", portia_model::log_value(256), 2048);
    check("log 12345", portia_model::log_value(12345), 3479);
    check("log 2^30", portia_model::log_value(longint'(1) << 30), 7680);

    check("correct unit", portia_model::correct(1000, 4096), 1000);
    check("correct clip", portia_model::correct(16383, 65535), 16383);
    check("correct half up", portia_model::correct(1, 2048), 1);
    check("correct below half", portia_model::correct(1, 2047), 0);
    check("correct 1.5", portia_model::correct(3, 6144), 5);
  endtask

  task automatic test_records();
    record_t expected = '0;
    record_t actual;

    expected.camera = 2;
    expected.kind = RECORD_BLOCK;
    expected.data = portia_model::with_field(expected.data, BLOCK_SUM_G_LSB, BLOCK_SUM_G_WIDTH, 1234567);
    actual = expected;
    actual.data = portia_model::with_field(actual.data, BLOCK_DROPPED_LSB, BLOCK_DROPPED_WIDTH, 255);
    check("block dropped ignored", portia_model::same_record(expected, actual), 1);
    actual.data[BLOCK_SUM_G_LSB] = !actual.data[BLOCK_SUM_G_LSB];
    check("block sum compared", portia_model::same_record(expected, actual), 0);
    actual = expected;
    actual.camera = 3;
    check("camera compared", portia_model::same_record(expected, actual), 0);

    expected.kind = RECORD_BEST;
    actual = expected;
    actual.data = portia_model::with_field(actual.data, BEST_DROPPED_LSB, BEST_DROPPED_WIDTH, 17);
    check("best dropped ignored", portia_model::same_record(expected, actual), 1);
    actual.data = portia_model::with_field(actual.data, BLOCK_DROPPED_LSB, BLOCK_DROPPED_WIDTH, 17);
    check("best compares block dropped bits", portia_model::same_record(expected, actual), 0);
  endtask

  // unit mesh loaded by packets, so the output equals the input
  task automatic test_unit_frame();
    portia_model model = new();

    load_flat_mesh(model, 1, 4096);
    check("no output for configuration", model.pix_out.size(), 0);

    for (int index = 0; index < 4; index++)
      model.beat(pixels(100 * index + 1, 100 * index + 2) | 32'hC000_C000,
                 pixel_user(index == 2 ? 3 : 1, index == 0, 0), index == 3);
    model.beat(pixels(16383, 0), pixel_user(1, 0, 0), 0);
    send_registers(model, 3, REG_GRID, '{32'h0000_0220});
    model.beat(pixels(16383, 0), pixel_user(1, 0, 0), 1);
    send_flat_line(model, 1, 2, 0, 1, 7, 8191);

    for (int index = 0; index < 4; index++)
      check_beat(model, $sformatf("unit line 0 beat %0d", index), 100 * index + 1, 100 * index + 2,
                 index == 0 ? 4'b0101 : (index == 2 ? 4'b0011 : 4'b0001), index == 3);
    check_beat(model, "unit line 1 beat 0", 16383, 0, 4'b0001, 0);
    check_beat(model, "unit line 1 beat 1", 16383, 0, 4'b0001, 1);
    check_beat(model, "unit line 2 beat 0", 7, 8191, 4'b0001, 0);
    check_beat(model, "unit line 2 beat 1", 7, 8191, 4'b1001, 1);
    check_best(model, "unit best", 1, 0, 0, 0, 0, 0, 0, 0, SCALE_RESET);
    check_empty(model, "unit frame");

    // out of frame the gain is one whatever the mesh holds
    load_flat_mesh(model, 1, 8192);
    send_flat_line(model, 1, 1, 0, 1, 1000, 9000);
    check_beat(model, "out of frame", 1000, 9000, 4'b1001, 1);

    send_flat_line(model, 1, 1, 1, 1, 1000, 9000);
    check_beat(model, "double gain", 2000, 16383, 4'b1101, 1);
    check_best(model, "double gain best", 1, 1, 0, 0, 0, 0, 0, 0, SCALE_RESET);
    check("gain_at double", model.gain_at(1, 5, 3, 1), 8192);
    check_empty(model, "double gain frame");
  endtask

  // node boundary between the pixels of a beat, and a mesh write inside a line
  task automatic test_extrapolation();
    portia_model model = new();
    int expected_line0[6][2] = '{'{1188, 1313}, '{1438, 1563}, '{1688, 1813}, '{1938, 2063},
                                 '{1375, 2313}, '{1875, 2563}};
    int expected_line1[6] = '{5500, 3500, 1500, 0, 0, 0};

    send_registers(model, 0, REG_SHIFT_U, '{32'h0000_3000, 32'h0000_0000, 32'h0000_2000});
    for (int row = 0; row < 2; row++) begin
      model.set_mesh_node(0, row, 0, node(4096, 4096, 4096, 32768));
      model.set_mesh_node(0, row, 1, node(8192, 8192, 4096, 0));
      model.set_mesh_node(0, row, 2, node(12288, 12288, 4096, 0));
    end

    for (int index = 0; index < 6; index++) begin
      model.beat(pixels(1000, 1000), pixel_user(0, index == 0, 0), index == 5);
      if (index == 1)
        send_mesh(model, 0, 0, 1, '{node(4096, 8192, 4096, 0)});
    end
    send_flat_line(model, 0, 6, 0, 1, 1000, 1000);

    for (int index = 0; index < 6; index++)
      check_beat(model, $sformatf("extrapolation line 0 beat %0d", index),
                 expected_line0[index][0], expected_line0[index][1], index == 0 ? 4'b0100 : 4'b0000, index == 5);
    for (int index = 0; index < 6; index++)
      check_beat(model, $sformatf("extrapolation line 1 beat %0d", index),
                 1000, expected_line1[index], index == 5 ? 4'b1000 : 4'b0000, index == 5);
    check_best(model, "extrapolation best", 0, 0, 0, 0, 0, 1, 0, 0, SCALE_RESET);
    check_empty(model, "extrapolation");

    check("gain_at lane 1 above one", model.gain_at(0, 7, 0, 1), 8448);
    check("gain_at lane 0 after write", model.gain_at(0, 6, 0, 0), 4096);
    check("gain_at clamp low", model.gain_at(0, 7, 1, 1), 0);
    check("gain_at falling", model.gain_at(0, 1, 1, 1), 22528);
  endtask

  // one block row, R line then B line, unit mesh
  task automatic test_block_row();
    portia_model model = new();
    longint normal_sums[7] = '{16000, 40000, 9600, 262128, 39312, 524224, 11776};
    longint bright_sums[7] = '{262128, 32000, 9600, 1048560, 39312, 8388352, 11776};
    longint sums[7];

    load_flat_mesh(model, 2, 4096);
    send_registers(model, 2, REG_GRID, '{32'h0000_0220});

    for (int index = 0; index < 512; index++)
      if (index / 16 == 5)
        model.beat(pixels(16383, 0), pixel_user(2, index == 0, 0), index == 511);
      else
        model.beat(pixels(1000, 500), pixel_user(2, index == 0, 0), index == 511);
    check("records before the row ends", model.records.size(), 0);
    send_flat_line(model, 2, 512, 0, 0, 2000, 600);
    check("records at the row end", model.records.size(), 32);

    for (int column = 0; column < 32; column++) begin
      sums = (column == 5) ? bright_sums : normal_sums;
      check_block(model, $sformatf("row 0 column %0d", column), 2, 0, column, 0,
                  sums[0], sums[1], sums[2], sums[3], sums[4], sums[5], sums[6]);
    end

    // the next row is cut short by the end of frame and is never sent
    send_flat_line(model, 2, 512, 0, 1, 1000, 500);
    check_best(model, "block row best", 2, 0, 0, 2495440, 1, 0, 0, 0, SCALE_RESET);
    model.pix_out.delete();
    check_empty(model, "block row");
  endtask

  // four candidates over a sloped mesh, two rows of one line each
  task automatic test_search();
    portia_model model = new(4);
    longint expected_scores[4] = '{5266, 5140, 5196, 5140};
    record_t record;

    for (int row = 0; row < MESH_ROWS; row++)
      for (int column = 0; column < MESH_COLUMNS; column++)
        model.set_mesh_node(3, row, column, node(4096 + 200 * column + 50 * row, 4096 + 30 * column,
                                                 4096 + 10 * row, 6000 - 100 * column));
    send_registers(model, 3, REG_SHIFT_U, '{32'h0, 32'h0, 32'h0800_0800, 32'h0000_0120});
    send_registers(model, 3, REG_CANDIDATE, '{32'h0000_8000, 32'h0, 32'h0800_0800, 32'h0,
                                              32'h0, 32'h0, 32'h0800_0800, 32'h0,
                                              32'h0001_0000, 32'h0000_4000, 32'h0800_0800, 32'h0,
                                              32'h0, 32'h0, 32'h0400_0800});

    send_flat_line(model, 3, 512, 1, 0, 2000, 3000);
    send_flat_line(model, 3, 512, 0, 0, 3000, 1500);
    for (int lane = 0; lane < 4; lane++)
      check($sformatf("search score lane %0d", lane), model.score[3][lane], expected_scores[lane]);

    // a start of frame ends the open one, and its one-line row closes at once
    send_flat_line(model, 3, 1, 1, 0, 5, 6);
    check("search records", model.records.size(), 97);

    check_block(model, "search row 0 column 0", 3, 0, 0, 0, 32734, 48176, 0, 89152, 0, 60640, 0);
    repeat (30)
      void'(model.records.pop_front());
    check_block(model, "search row 0 column 31", 3, 0, 31, 0, 81173, 59072, 0, 180273, 0, 247939, 0);
    check_block(model, "search row 1 column 0", 3, 1, 0, 0, 0, 48000, 34864, 0, 95193, 0, 69129);
    repeat (30)
      void'(model.records.pop_front());
    check_block(model, "search row 1 column 31", 3, 1, 31, 0, 0, 48000, 16700, 0, 45593, 0, 15854);

    // lanes 1 and 3 tie, so the lower index wins
    check_best(model, "search best", 3, 0, 1, 5140, 2, 0, 0, 0, 32'h0800_0800);
    record = model.records[0];
    check("next frame number", portia_model::field(record.data, BLOCK_FRAME_LSB, BLOCK_FRAME_WIDTH), 1);
    check("next frame records", model.records.size(), 32);
  endtask

  // registers, packet decoding, frame events and reset
  task automatic test_control();
    portia_model model = new(2);

    model.beat(32'h0000_0021, config_user(1, 0), 1);
    check("data beat before any header", model.shadow[1][REG_SHIFT_U], 0);

    send_registers(model, 1, REG_SCALE, '{32'hFFFF_1234, 32'h0003_0021, 32'h1, 32'h2, 32'h3});
    check("scale limit", model.shadow[1][REG_SCALE], 32'h2000_1234);
    check("grid limit low", model.shadow[1][REG_GRID], 32'h0003_0120);
    check("control at 4", model.shadow[1][REG_CONTROL], 1);
    check("no register at 5", model.shadow[1][5], 0);
    send_registers(model, 1, REG_GRID, '{32'hFFFC_80FF});
    check("grid limit high", model.shadow[1][REG_GRID], 32'h0000_8080);
    send_registers(model, 1, REG_CANDIDATE + 3, '{32'h7, 32'h0123_4567, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5});
    check("no register at 0x13", model.shadow[1][REG_CANDIDATE + 3], 0);
    check("candidate shift limit", model.shadow[1][REG_CANDIDATE + 4], 32'h0023_4567);
    check("no third candidate", model.shadow[1][REG_CANDIDATE + 8], 0);
    check("active waits for start", model.active[1][REG_SCALE], SCALE_RESET);

    // a start of frame on a later beat is ignored
    model.beat(pixels(5, 6), pixel_user(1, 0, 0), 0);
    model.beat(pixels(5, 6), pixel_user(1, 1, 0), 1);
    check("start ignored off the first beat", model.in_frame[1], 0);

    send_flat_line(model, 1, 1, 1, 0, 5, 6);
    check("active loaded at start", model.active[1][REG_SCALE], 32'h2000_1234);
    send_registers(model, 1, REG_SHIFT_U, '{32'hFFFF_FFFF});
    check("shadow written in frame", model.shadow[1][REG_SHIFT_U], 32'h003F_FFFF);
    check("active kept in frame", model.active[1][REG_SHIFT_U], 0);

    // an end of frame without tlast is ignored, a new start ends the open frame
    model.beat(pixels(5, 6), pixel_user(1, 0, 1), 0);
    model.beat(pixels(5, 6), pixel_user(1, 0, 0), 1);
    check("end ignored without tlast", model.records.size(), 0);
    send_flat_line(model, 1, 1, 1, 0, 5, 6);
    check_best(model, "frame ended by start", 1, 0, 0, 0, 0, 0, 0, 0, SCALE_RESET, 1);
    check("active reloaded", model.active[1][REG_SHIFT_U], 32'h003F_FFFF);
    send_flat_line(model, 1, 1, 0, 1, 5, 6);
    check_best(model, "second frame", 1, 1, 0, 0, 0, 0, 0, 0, SCALE_RESET, 1);

    // mesh packets: skipped nodes, short packets and abandoned packets
    model.set_mesh_node(1, 1, 0, '0);
    model.set_mesh_node(1, 1, 1, '0);
    model.set_mesh_node(1, 2, 0, '0);
    send_mesh(model, 1, 0, 40, '{64'h1111_1111_1111_1111, 64'h2222_2222_2222_2222});
    check("column above 32 skipped", model.mesh[1][1][0], 64'h2222_2222_2222_2222);
    model.beat({17'd0, 5'd1, 6'd1, 4'd0}, config_user(1, 1), 0);
    model.beat(32'h3333_3333, config_user(1, 0), 1);
    check("half node not written", model.mesh[1][1][1], 0);
    model.beat({17'd0, 5'd2, 6'd0, 4'd0}, config_user(1, 1), 0);
    model.beat(32'h4444_4444, config_user(1, 0), 0);
    model.beat({20'd0, 8'(REG_SHIFT_V), 4'd7}, config_user(1, 1), 0);
    model.beat(32'h5555_5555, config_user(1, 0), 0);
    model.beat(32'h5555_5555, config_user(1, 0), 1);
    check("abandoned node not written", model.mesh[1][2][0], 0);
    check("unknown packet ignored", model.shadow[1][REG_SHIFT_V], 0);
    send_mesh(model, 1, 24, 32, '{64'h6666_6666_6666_6666, 64'h7777_7777_7777_7777});
    check("last node written", model.mesh[1][24][32], 64'h6666_6666_6666_6666);
    check("mesh_written out of frame", model.mesh_written[1], 0);

    // reset keeps the mesh and restarts frames and the decoder
    model.beat({20'd0, 8'(REG_SHIFT_V), 4'd1}, config_user(1, 1), 0);
    model.pix_reset();
    model.beat(32'h0000_0099, config_user(1, 0), 1);
    check("decoder waits after reset", model.shadow[1][REG_SHIFT_V], 0);
    check("registers reset", model.shadow[1][REG_SCALE], SCALE_RESET);
    check("control reset", model.shadow[1][REG_CONTROL], 0);
    check("mesh kept", model.mesh[1][1][0], 64'h2222_2222_2222_2222);
    send_flat_line(model, 1, 1, 1, 1, 5, 6);
    check_best(model, "frame after reset", 1, 0, 0, 0, 0, 0, 0, 0, SCALE_RESET);
    model.pix_out.delete();
    check_empty(model, "control");
  endtask

  // one-line block rows over an R ramp, with unit gain as the reference and then the camera's own mesh
  task automatic test_bypass();
    portia_model model = new(2);
    longint sums[7] = '{32000, 16000, 0, 262128, 0, 524224, 0};

    for (int row = 0; row < MESH_ROWS; row++)
      for (int column = 0; column < MESH_COLUMNS; column++)
        model.set_mesh_node(0, row, column, node(4096 + 256 * column, 4096, 4096, 4096));
    send_registers(model, 0, REG_SHIFT_U, '{32'h0, 32'h0, 32'h0000_0800, 32'h0000_0120, 32'h8000_0005});
    send_registers(model, 0, REG_CANDIDATE, '{32'h0, 32'h0, 32'h0000_0800, 32'h0,
                                              32'h0000_8000, 32'h0, 32'h0000_0800});
    check("bypass written", model.shadow[0][REG_CONTROL], 1);

    send_flat_line(model, 0, 512, 1, 1, 2000, 1000);
    check_beat(model, "bypass beat 0", 2000, 1000, 4'b0100, 0);
    repeat (510)
      void'(model.pix_out.pop_front());
    check_beat(model, "bypass beat 511", 2000, 1000, 4'b1000, 1);
    for (int column = 0; column < 32; column++)
      check_block(model, $sformatf("bypass column %0d", column), 0, 0, column, 0,
                  sums[0], sums[1], sums[2], sums[3], sums[4], sums[5], sums[6]);
    check_best(model, "bypass best", 0, 0, 1, 5193, 1, 0, 32'h8000, 0, 32'h0000_0800, 1);

    // corrected again, with the camera's own mesh as the reference
    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFC});
    check("bypass cleared", model.shadow[0][REG_CONTROL], 0);
    check("bypass kept until start", model.active[0][REG_CONTROL], 1);
    send_flat_line(model, 0, 512, 1, 1, 2000, 1000);
    repeat (8)
      void'(model.pix_out.pop_front());
    check_beat(model, "corrected beat 8", 2063, 1000, 4'b0000, 0);
    model.pix_out.delete();
    repeat (32)
      void'(model.records.pop_front());
    check_best(model, "corrected best", 0, 1, 1, 5229, 1, 0, 32'h8000, 0, 32'h0000_0800, 0);
    check_empty(model, "bypass");
  endtask

  // frames of one single-beat line, accepted in the given cycles, under a doubling mesh
  task automatic test_short_frames();
    portia_model model = new(2);

    load_flat_mesh(model, 0, 8192);
    send_registers(model, 0, REG_CONTROL, '{32'h1});
    send_registers(model, 0, REG_CANDIDATE, '{32'h1234, 32'h5678, 32'h0100_0200});

    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1, 100);
    check_beat(model, "short frame 0 beat", 1000, 3000, 4'b1100, 1);
    check_best(model, "short frame 0", 0, 0, 0, 0, 0, 0, 32'h1234, 32'h5678, 32'h0100_0200, 1);
    check("short frame 0 outcome", model.best_outcomes.size(), 0);

    // a CONTROL write between frames applies to the next one
    send_registers(model, 0, REG_CONTROL, '{32'h0});
    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1, 101);
    check_beat(model, "short frame 1 beat", 2000, 6000, 4'b1100, 1);
    check_best(model, "short frame 1", 0, 1, 0, 0, 0, 0, 32'h1234, 32'h5678, 32'h0100_0200, 0);
    check_outcome(model, "next start 1 cycle later", 0, 0, OUTCOME_LOST);

    send_flat_line(model, 0, 1, 1, 1, 7, 9);
    model.records.delete();
    model.pix_out.delete();
    model.best_outcomes.delete();
    check("untimed start leaves no outcome", model.start_cycle[0], -1);

    model.beat(pixels(1, 2), pixel_user(0, 1, 1), 1, 200);
    check("no outcome after an untimed start", model.best_outcomes.size(), 0);
    model.beat(pixels(1, 2), pixel_user(0, 1, 1), 1, 216);
    check_outcome(model, "next start 16 cycles later", 0, 3, OUTCOME_LOST);
    model.beat(pixels(1, 2), pixel_user(0, 1, 1), 1, 233);
    check_outcome(model, "next start 17 cycles later", 0, 4, OUTCOME_EITHER);
    model.beat(pixels(1, 2), pixel_user(0, 1, 1), 1, 265);
    check_outcome(model, "next start 32 cycles later, earlier records waiting", 0, 5, OUTCOME_EITHER);
    model.record_left(0, 5);
    check("records in the search", model.records_in_search[0].size(), 1);
    model.beat(pixels(1, 2), pixel_user(0, 1, 1), 1, 297);
    check_outcome(model, "next start 32 cycles later", 0, 6, OUTCOME_SENT);
    model.beat(pixels(1, 2), pixel_user(0, 1, 1), 1, 328);
    check_outcome(model, "next start 31 cycles later", 0, 7, OUTCOME_EITHER);
    model.search_idle();
    model.beat(pixels(1, 2), pixel_user(0, 1, 1), 1, 1000);
    check_outcome(model, "next start after the search went idle", 0, 8, OUTCOME_SENT);
    check("frames 3 to 9 recorded", model.records.size(), 7);
    model.records.delete();
    model.pix_out.delete();

    // after pix_rst_n the frame is numbered 0 and takes the reset values, whatever the shadow held
    send_registers(model, 0, REG_CONTROL, '{32'h1});
    send_registers(model, 0, REG_CANDIDATE, '{32'h4321, 32'h8765, 32'h0200_0100});
    model.pix_reset();
    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1, 1100);
    check_beat(model, "frame after reset beat", 2000, 6000, 4'b1100, 1);
    check_best(model, "frame after reset", 0, 0, 0, 0, 0, 0, 0, 0, SCALE_RESET, 0);
    check("no outcome across the reset", model.best_outcomes.size(), 0);
    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1, 1101);
    check_outcome(model, "frame after reset, next start 1 cycle later", 0, 0, OUTCOME_LOST);
    model.pix_out.delete();
    model.records.delete();
    check_empty(model, "short frames");
  endtask

  // STATS_OFF, against a reference model that takes the same stream with the bit clear: a row of a frame that
  // started with the bit set leaves no record, and everything else is as in the reference
  task automatic test_stats_off();
    portia_model model = new(2);
    portia_model reference = new(2);
    record_t record;

    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFE});
    check("stats_off written", model.shadow[0][REG_CONTROL], 2);
    send_registers(model, 0, REG_CONTROL, '{32'h0000_0007});
    check("both control bits written", model.shadow[0][REG_CONTROL], 3);
    send_flat_line(model, 0, 1, 1, 1, 5, 6);
    check("stats_off active", model.active[0][REG_CONTROL], 3);
    model.pix_reset();
    check("stats_off shadow reset", model.shadow[0][REG_CONTROL], 0);
    check("stats_off active reset", model.active[0][REG_CONTROL], 0);
    model.pix_out.delete();
    model.records.delete();

    for (int row = 0; row < MESH_ROWS; row++)
      for (int column = 0; column < MESH_COLUMNS; column++) begin
        model.set_mesh_node(0, row, column, node(4096 + 256 * column, 4096, 4096, 4096 + 64 * row));
        reference.set_mesh_node(0, row, column, node(4096 + 256 * column, 4096, 4096, 4096 + 64 * row));
      end
    send_registers(model, 0, REG_GRID, '{32'h0000_0120});
    send_registers(reference, 0, REG_GRID, '{32'h0000_0120});

    // frame 0 suppressed in both rows, the second ended after a write that clears the bit for frame 1
    send_registers(model, 0, REG_CONTROL, '{32'h0000_0002});
    send_flat_line(model, 0, 512, 1, 0, 2000, 1000);
    send_flat_line(reference, 0, 512, 1, 0, 2000, 1000);
    check("suppressed row records", model.records.size(), 0);
    check("rows suppressed", model.rows_suppressed, 1);
    send_registers(model, 0, REG_CONTROL, '{32'h0000_0000});
    send_flat_line(model, 0, 512, 0, 1, 3000, 1500);
    send_flat_line(reference, 0, 512, 0, 1, 3000, 1500);
    check("suppressed frame records", model.records.size(), 1);
    check("rows suppressed in frame 0", model.rows_suppressed, 2);
    check("reference records", reference.records.size(), 65);
    repeat (64)
      void'(reference.records.pop_front());
    record = next_record(model, "suppressed frame best", 0, RECORD_BEST);
    check("suppressed frame best as the reference's", portia_model::same_record(record, reference.records.pop_front()), 1);
    check_field("suppressed frame rows", record, BEST_ROWS_LSB, BEST_ROWS_WIDTH, 2);
    for (int index = 0; index < 1024; index++)
      check("suppressed frame pixels", model.pix_out[index] === reference.pix_out[index], 1);
    model.pix_out.delete();
    reference.pix_out.delete();

    // frame 1 sent, with a write behind its first beat that waits for frame 2
    model.beat(pixels(2000, 1000), pixel_user(0, 1, 0), 0);
    send_registers(model, 0, REG_CONTROL, '{32'h0000_0003});
    for (int index = 1; index < 512; index++)
      model.beat(pixels(2000, 1000), pixel_user(0, 0, index == 511), index == 511);
    send_flat_line(reference, 0, 512, 1, 1, 2000, 1000);
    check("sent frame records", model.records.size(), 33);
    for (int index = 0; index < 33; index++)
      check($sformatf("sent frame record %0d as the reference's", index),
            portia_model::same_record(model.records.pop_front(), reference.records.pop_front()), 1);

    // frame 2 of one single beat, bypassed and suppressed, its row ended by the line that starts and ends it
    send_registers(reference, 0, REG_CONTROL, '{32'h0000_0001});
    model.pix_out.delete();
    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1);
    reference.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1);
    check_beat(model, "bypassed single beat", 1000, 3000, 4'b1100, 1);
    check("single-beat frame records", model.records.size(), 1);
    check("reference single-beat frame records", reference.records.size(), 33);
    repeat (32)
      void'(reference.records.pop_front());
    record = next_record(model, "single-beat frame best", 0, RECORD_BEST);
    check("single-beat frame best as the reference's", portia_model::same_record(record, reference.records.pop_front()), 1);
    check_field("single-beat frame bypass", record, BEST_BYPASS_LSB, BEST_BYPASS_WIDTH, 1);
    check_field("single-beat frame frame", record, BEST_FRAME_LSB, BEST_FRAME_WIDTH, 2);

    // and cleared again for frame 3
    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFD});
    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1);
    check("single-beat frame sent", model.records.size(), 33);
    check("rows suppressed at the end", model.rows_suppressed, 3);
    check_block(model, "single-beat frame column 0", 0, 0, 0, 3, 1000, 3000, 0, 2730, 0, 909, 0);
  endtask

  initial begin
    test_arithmetic();
    test_records();
    test_unit_frame();
    test_extrapolation();
    test_block_row();
    test_search();
    test_control();
    test_bypass();
    test_short_frames();
    test_stats_off();

    if (failures != 0)
      $fatal(1, "model self-test: %0d of %0d checks failed", failures, checks);
    $display("model self-test: %0d checks passed", checks);
    $finish;
  end

endmodule
