`timescale 1ps/1ps

module stat_out_tb;

  localparam int PIX_PERIOD = 800;
  localparam int NOC_PERIOD = 1250;
  localparam int RESET_CYCLES = 20;
  localparam int WAIT_LIMIT = 16;
  localparam int DRAIN_LIMIT = 4000;
  localparam int ERRORS_SHOWN = 8;
  localparam int FIFO_RECORDS = 8;
  localparam int ERROR_LIMIT = 2000;
  localparam time TIME_LIMIT = 400_000_000;

  typedef enum {REQUIRED, MAYBE, LOST} fate_t;
  typedef enum {
    READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_STALL, READY_COUNT, READY_AT_RESET, READY_AFTER_RESET
  } ready_mode_t;

  class Record;
    int id;
    logic [63:0] words [4];
    logic [2:0] user;
    fate_t fate;
    bit complete;
    time done;
  endclass

  // clocks
  logic pix_clk = 1'b0;
  logic noc_clk = 1'b0;
  int noc_offset;

  initial forever #(PIX_PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    if (!$value$plusargs("noc_offset_ps=%d", noc_offset))
      noc_offset = 0;
    #(noc_offset);
    forever #(NOC_PERIOD / 2) noc_clk = ~noc_clk;
  end

  // resets, synchronized and combined as at the top
  logic pix_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic [2:0] pix_reset_pix = '1;
  logic [2:0] noc_reset_pix = '1;
  logic [2:0] noc_reset_noc = '1;
  logic [2:0] pix_reset_noc = '1;

  always @(posedge pix_clk) begin
    pix_reset_pix <= {pix_reset_pix[1:0], ~pix_rst_n};
    noc_reset_pix <= {noc_reset_pix[1:0], ~noc_rst_n};
  end

  always @(posedge noc_clk) begin
    noc_reset_noc <= {noc_reset_noc[1:0], ~noc_rst_n};
    pix_reset_noc <= {pix_reset_noc[1:0], ~pix_rst_n};
  end

  wire wr_rst = pix_reset_pix[2] | noc_reset_pix[2];
  wire rd_pointer_rst = noc_reset_noc[2] | pix_reset_noc[2];
  wire rd_buffer_rst = noc_reset_noc[2];

  // unit
  logic        wr_valid = 1'b0;
  logic [63:0] wr_data = '0;
  logic [2:0]  wr_user = '0;
  logic        wr_room;
  logic        wr_waiting;
  logic [63:0] m_stat_tdata;
  logic [2:0]  m_stat_user;
  logic        m_stat_tlast;
  logic        m_stat_tvalid;
  logic        m_stat_tready = 1'b0;

  portia_stat_out dut (
    .wr_clk         (pix_clk),
    .scan_enable    (1'b0),
    .wr_rst         (wr_rst),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_user        (wr_user),
    .wr_room        (wr_room),
    .wr_waiting     (wr_waiting),
    .noc_clk        (noc_clk),
    .rd_pointer_rst (rd_pointer_rst),
    .rd_buffer_rst  (rd_buffer_rst),
    .m_stat_tdata   (m_stat_tdata),
    .m_stat_user    (m_stat_user),
    .m_stat_tlast   (m_stat_tlast),
    .m_stat_tvalid  (m_stat_tvalid),
    .m_stat_tready  (m_stat_tready)
  );

  // scoreboard
  Record expected [$];
  Record current;
  int current_beat;
  int next_id;
  int last_delivered_id = -1;
  int written;
  int delivered;
  int lost;
  int truncated;
  int beats;
  string section = "reset";
  int section_errors;
  int total_errors;
  int sections_failed;
  bit checking;
  bit single_buffer;

  function automatic void fail(string message);
    section_errors++;
    total_errors++;
    if (section_errors <= ERRORS_SHOWN)
      $error("%s: %s", section, message);
  endfunction

  task automatic finish_run();
    $display("stat_out_tb: %0d records written, %0d delivered whole, %0d lost as allowed, %0d beats, %0d errors",
             written, delivered, lost, beats, total_errors);
    if (total_errors == 0 && sections_failed == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  endtask

  // a unit that stalls or floods the log ends the run
  initial begin
    #(TIME_LIMIT);
    fail("time limit reached");
    $display("%s: FAIL, stopped at the time limit", section);
    finish_run();
  end

  always @(negedge noc_clk)
    if (total_errors >= ERROR_LIMIT) begin
      $display("%s: FAIL, stopped after %0d errors", section, total_errors);
      finish_run();
    end

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

  function automatic bit required_waiting(time older_than);
    foreach (expected[i])
      if (expected[i].fate == REQUIRED && expected[i].complete && expected[i].done <= older_than)
        return 1'b1;
    return 1'b0;
  endfunction

  // writer, acting at the falling edge of the write clock
  logic room_seen;
  int write_budget;
  int write_gap_max;
  int unsigned write_seed = 1;
  int unsigned data_seed = 1;
  bit pix_reset_pending;
  Record writing;
  int write_word;
  int gap_left;
  int blocked_cycles;
  int room_low_cycles;

  // the statistics unit decides on wr_room one cycle ahead of the first word, so the writer uses the value
  // from before the last rising edge
  always @(posedge pix_clk)
    room_seen = wr_room;

  always @(negedge pix_clk) begin
    if (writing != null) begin
      if (write_word == 3) begin
        writing.complete = 1'b1;
        writing.done = $time - PIX_PERIOD / 2;
        writing = null;
        written++;
        gap_left = write_gap_max > 0 ? random_below(write_seed, write_gap_max + 1) : 0;
      end
      else begin
        write_word++;
      end
    end
    wr_valid = 1'b0;
    if (checking && wr_rst === 1'b0 && $isunknown(room_seen))
      fail("wr_room unknown");
    if (room_seen === 1'b0)
      room_low_cycles++;

    // a record that meets the write reset is cut off and must never appear
    if (wr_rst !== 1'b0) begin
      if (writing != null) begin
        writing.fate = LOST;
        writing = null;
      end
      blocked_cycles = 0;
    end
    else if (writing != null) begin
      wr_valid = 1'b1;
      wr_data = writing.words[write_word];
      wr_user = writing.user;
    end
    else if (gap_left > 0) begin
      gap_left--;
    end
    else if (write_budget > 0 && room_seen === 1'b1) begin
      writing = new;
      writing.id = next_id++;
      for (int word = 0; word < 4; word++)
        writing.words[word] = {16'(writing.id), 2'(word), 14'(next_random(data_seed)), next_random(data_seed)};
      writing.user = 3'(next_random(data_seed));
      writing.fate = pix_reset_pending ? MAYBE : REQUIRED;
      expected.push_back(writing);
      write_budget--;
      write_word = 0;
      wr_valid = 1'b1;
      wr_data = writing.words[0];
      wr_user = writing.user;
      blocked_cycles = 0;
    end
    else if (write_budget > 0) begin
      blocked_cycles++;
    end
  end

  // NoC side, acting at the falling edge of noc_clk
  ready_mode_t ready_mode = READY_LOW;
  logic ready_toggle = 1'b0;
  int ready_percent = 50;
  int ready_run_max = 1;
  int ready_run_left;
  logic ready_run_state = 1'b0;
  int unsigned ready_seed = 1;
  int stall_beat;
  int stall_cycles;
  int stall_count;
  int stalls_on_beat [4];
  int take_left;
  bit ready_watch_pointer;
  bit ready_reset_seen;

  int noc_cycle;
  bit holding;
  logic [67:0] held;
  bit buffer_reset_before;
  bit pointer_reset_before;
  int starved;
  int reset_hits [5][2];
  int buffer_reset_end_cycle = -1;
  bit pointer_reset_end_take;
  int first_beat_after_reset [$];

  bit measuring;
  int measure_first;
  int measure_start;
  int measure_end;
  int measure_gaps;
  bit latency_on;
  time latency_min;
  time latency_max;
  int latency_samples;

  function automatic logic choose_ready(logic valid);
    int beat;
    beat = current != null ? current_beat : 0;
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_TOGGLE: begin
        ready_toggle = ~ready_toggle;
        return ready_toggle;
      end
      READY_RANDOM: begin
        if (ready_run_max <= 1)
          return random_below(ready_seed, 100) < ready_percent;
        if (ready_run_left == 0) begin
          ready_run_state = random_below(ready_seed, 100) < ready_percent;
          ready_run_left = 1 + random_below(ready_seed, ready_run_max);
        end
        ready_run_left--;
        return ready_run_state;
      end
      READY_STALL: begin
        if (valid && beat == stall_beat && stall_count < stall_cycles) begin
          stall_count++;
          stalls_on_beat[beat]++;
          return 1'b0;
        end
        stall_count = 0;
        return 1'b1;
      end
      READY_COUNT: begin
        if (valid && take_left > 0) begin
          take_left--;
          return 1'b1;
        end
        return 1'b0;
      end
      READY_AT_RESET: begin
        if ((ready_watch_pointer ? rd_pointer_rst : rd_buffer_rst) === 1'b1) begin
          ready_mode = READY_HIGH;
          return 1'b1;
        end
        return 1'b0;
      end
      READY_AFTER_RESET: begin
        if ((ready_watch_pointer ? rd_pointer_rst : rd_buffer_rst) === 1'b1) begin
          ready_reset_seen = 1'b1;
        end
        else if (ready_reset_seen) begin
          ready_mode = READY_HIGH;
          return 1'b1;
        end
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  // the record on the pins is named by its first beat, so the beats of records that may be lost are skipped
  function automatic void show_beat(logic [63:0] data, logic [2:0] user, logic last);
    int found;
    if (current == null) begin
      found = -1;
      foreach (expected[i])
        if (expected[i].words[0] === data && expected[i].user === user) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("beat %h user %0d shown with no record of it waiting", data, user));
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (expected[0].fate == REQUIRED)
          fail($sformatf("record %0d lost, record %0d shown in its place", expected[0].id, expected[found - i].id));
        lost++;
        void'(expected.pop_front());
      end
      current = expected.pop_front();
      current_beat = 0;
      if (current.fate == LOST)
        fail($sformatf("record %0d shown after a reset that clears it", current.id));
      if (!current.complete)
        fail($sformatf("record %0d shown before its fourth word was written", current.id));
      if (latency_on) begin
        time latency = $time - NOC_PERIOD / 2 - current.done;
        if (latency_samples == 0 || latency < latency_min) latency_min = latency;
        if (latency_samples == 0 || latency > latency_max) latency_max = latency;
        latency_samples++;
      end
      if (buffer_reset_end_cycle >= 0) begin
        first_beat_after_reset.push_back(noc_cycle - buffer_reset_end_cycle);
        buffer_reset_end_cycle = -1;
      end
    end
    if (data !== current.words[current_beat])
      fail($sformatf("record %0d beat %0d: tdata %h, expected %h", current.id, current_beat, data,
                     current.words[current_beat]));
    if (user !== current.user)
      fail($sformatf("record %0d beat %0d: user %0d, expected %0d", current.id, current_beat, user, current.user));
    if (last !== (current_beat == 3))
      fail($sformatf("record %0d beat %0d: tlast %b", current.id, current_beat, last));
  endfunction

  function automatic void take_beat();
    beats++;
    if (current == null)
      return;
    if (measuring && current_beat == 0 && delivered == measure_first)
      measure_start = noc_cycle;
    if (current_beat < 3) begin
      current_beat++;
      return;
    end
    delivered++;
    last_delivered_id = current.id;
    current = null;
    if (measuring && delivered == measure_first + 200)
      measure_end = noc_cycle;
  endfunction

  // at the first edge that samples rd_buffer_rst every record in the unit is lost, and one on the pins may stop
  // short
  function automatic void buffer_reset_hit(logic valid, logic ready);
    reset_hits[valid ? (current != null ? current_beat : 0) : 4][ready]++;
    if (current != null) begin
      truncated++;
      current = null;
    end
    foreach (expected[i])
      expected[i].fate = LOST;
  endfunction

  always @(negedge noc_clk) begin
    logic valid;
    logic ready;
    logic [67:0] beat;
    logic [67:0] probe;

    noc_cycle++;
    valid = m_stat_tvalid;
    beat = {m_stat_tdata, m_stat_user, m_stat_tlast};
    if (checking) begin
      if ($isunknown(valid))
        fail("m_stat_tvalid unknown");
      else if (valid && $isunknown(beat))
        fail($sformatf("beat unknown: tdata %h user %b tlast %b", m_stat_tdata, m_stat_user, m_stat_tlast));
      if (buffer_reset_before && valid === 1'b1)
        fail("m_stat_tvalid high after an edge with rd_buffer_rst");
      if (holding && valid !== 1'b1)
        fail("m_stat_tvalid fell before its beat was taken");
      else if (holding && beat !== held)
        fail($sformatf("beat changed before it was taken: %h, then %h", held, beat));
    end
    if (checking && valid === 1'b1)
      show_beat(m_stat_tdata, m_stat_user, m_stat_tlast);
    if (measuring && measure_start >= 0 && measure_end < 0 && valid !== 1'b1)
      measure_gaps++;

    // the outputs may not move with m_stat_tready between clock edges
    ready = choose_ready(valid === 1'b1);
    m_stat_tready = ~ready;
    #1;
    probe = {m_stat_tdata, m_stat_user, m_stat_tlast};
    if (checking && (m_stat_tvalid !== valid || (valid === 1'b1 && probe !== beat)))
      fail("m_stat outputs moved with m_stat_tready between clock edges");
    m_stat_tready = ready;
    #1;
    probe = {m_stat_tdata, m_stat_user, m_stat_tlast};
    if (checking && (m_stat_tvalid !== valid || (valid === 1'b1 && probe !== beat)))
      fail("m_stat outputs moved with m_stat_tready between clock edges");

    if (valid === 1'b1 && ready)
      take_beat();
    holding = valid === 1'b1 && !ready && rd_buffer_rst !== 1'b1;
    held = beat;
    if (rd_buffer_rst === 1'b1 && !buffer_reset_before)
      buffer_reset_hit(valid === 1'b1, ready);
    if (rd_buffer_rst !== 1'b1 && buffer_reset_before)
      buffer_reset_end_cycle = noc_cycle;
    buffer_reset_before = rd_buffer_rst === 1'b1;
    if (rd_pointer_rst !== 1'b1 && pointer_reset_before)
      pointer_reset_end_take = valid === 1'b1 && ready;
    pointer_reset_before = rd_pointer_rst === 1'b1;

    // valid may not wait for ready, nor a record for its turn
    if (valid === 1'b1 || wr_rst !== 1'b0 || rd_pointer_rst !== 1'b0 || !checking)
      starved = 0;
    else if (current != null || required_waiting($time - 4 * NOC_PERIOD))
      starved++;
    else
      starved = 0;
    if (starved == WAIT_LIMIT)
      fail($sformatf("m_stat_tvalid low for %0d cycles with a record waiting", WAIT_LIMIT));
  end

  // section steps
  int section_written;
  int section_delivered;
  int section_lost;
  int section_truncated;

  task automatic begin_section(string name);
    section = name;
    section_errors = 0;
    section_written = written;
    section_delivered = delivered;
    section_lost = lost;
    section_truncated = truncated;
  endtask

  task automatic drain();
    int quiet;
    int cycles;
    ready_mode = READY_HIGH;
    write_budget = 0;
    while (writing != null)
      @(posedge pix_clk);
    quiet = 0;
    cycles = 0;
    while (quiet < 32 && cycles < DRAIN_LIMIT) begin
      @(posedge noc_clk);
      cycles++;
      if (current == null && !required_waiting($time) && m_stat_tvalid !== 1'b1)
        quiet++;
      else
        quiet = 0;
    end
    if (current != null)
      fail($sformatf("record %0d stopped at beat %0d", current.id, current_beat));
    current = null;
    foreach (expected[i]) begin
      if (expected[i].fate == REQUIRED)
        fail($sformatf("record %0d never left", expected[i].id));
      lost++;
    end
    expected.delete();
  endtask

  task automatic end_section(string figures);
    drain();
    if (section_errors == 0) begin
      $display("%s: PASS, %0d records written, %0d whole, %0d lost as allowed, %0d cut by reset%s", section,
               written - section_written, delivered - section_delivered, lost - section_lost,
               truncated - section_truncated, figures);
    end
    else begin
      sections_failed++;
      $display("%s: FAIL, %0d errors", section, section_errors);
    end
  endtask

  task automatic write_records(int count, int gap_max);
    write_gap_max = gap_max;
    write_budget += count;
  endtask

  task automatic wait_written();
    int cycles;
    cycles = 0;
    while ((write_budget > 0 || writing != null) && cycles < DRAIN_LIMIT * 4) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (cycles >= DRAIN_LIMIT * 4)
      fail("the writer never finished its records");
  endtask

  task automatic wait_shown();
    int cycles;
    cycles = 0;
    while (current == null && cycles < DRAIN_LIMIT) begin
      @(posedge noc_clk);
      cycles++;
    end
    if (current == null)
      fail("no record reached the pins");
  endtask

  task automatic wait_beat(int beat);
    int cycles;
    cycles = 0;
    while (!(current != null && current_beat == beat) && cycles < DRAIN_LIMIT) begin
      @(posedge noc_clk);
      cycles++;
    end
    if (cycles >= DRAIN_LIMIT)
      fail($sformatf("beat %0d never reached the pins", beat));
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while ((write_budget > 0 || writing != null || current != null || expected.size() > 0) && cycles < DRAIN_LIMIT * 4)
    begin
      @(posedge noc_clk);
      cycles++;
    end
    if (cycles >= DRAIN_LIMIT * 4)
      fail("records still waiting at the time limit of the step");
  endtask

  task automatic wait_delivered(int count);
    int cycles;
    cycles = 0;
    while (delivered < count && cycles < DRAIN_LIMIT) begin
      @(posedge noc_clk);
      cycles++;
    end
    if (delivered < count)
      fail("records stopped leaving");
  endtask

  task automatic wait_blocked();
    int cycles;
    cycles = 0;
    while (blocked_cycles < 64 && cycles < DRAIN_LIMIT) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (blocked_cycles < 64)
      fail("wr_room never fell with m_stat_tready low");
  endtask

  task automatic hold_reset();
    fork
      repeat (RESET_CYCLES) @(posedge pix_clk);
      repeat (RESET_CYCLES) @(posedge noc_clk);
    join
  endtask

  task automatic wait_reset_released();
    repeat (8) @(posedge noc_clk);
  endtask

  task automatic assert_pixel_reset();
    pix_rst_n = 1'b0;
    pix_reset_pending = 1'b1;
    foreach (expected[i])
      if (expected[i].fate == REQUIRED)
        expected[i].fate = MAYBE;
  endtask

  task automatic release_pixel_reset();
    pix_rst_n = 1'b1;
    pix_reset_pending = 1'b0;
  endtask

  task automatic noc_reset(int writes_after);
    int unsigned skew_seed;
    skew_seed = 32'h9e37_79b9 ^ noc_cycle;
    #(random_below(skew_seed, NOC_PERIOD));
    noc_rst_n = 1'b0;
    hold_reset();
    noc_rst_n = 1'b1;
    write_records(writes_after, 0);
    wait_reset_released();
  endtask

  // sections
  task automatic section_back_pressure();
    begin_section("a back-pressure on each beat");
    for (int gap = 0; gap <= 24; gap += 24)
      for (int beat = 0; beat < 4; beat++)
        for (int cycles = 1; cycles <= 3; cycles++) begin
          ready_mode = READY_STALL;
          stall_beat = beat;
          stall_cycles = cycles;
          stall_count = 0;
          write_records(5, gap);
          wait_written();
          wait_idle();
        end
    for (int beat = 0; beat < 4; beat++)
      if (stalls_on_beat[beat] == 0)
        fail($sformatf("no stall on beat %0d", beat));
    $display("%s: stall cycles on beats 0 to 3: %0d %0d %0d %0d", section, stalls_on_beat[0], stalls_on_beat[1],
             stalls_on_beat[2], stalls_on_beat[3]);
    end_section("");
  endtask

  task automatic section_random_ready(int unsigned seed);
    int percent [4] = '{50, 25, 75, 50};
    int run_max [4] = '{1, 1, 1, 8};
    int gap_max [4] = '{0, 3, 0, 6};
    begin_section("b ready toggling and random");
    ready_mode = READY_TOGGLE;
    write_records(500, 0);
    wait_idle();
    for (int pattern = 0; pattern < 4; pattern++) begin
      ready_seed = seed + pattern * 7919;
      ready_percent = percent[pattern];
      ready_run_max = run_max[pattern];
      ready_run_left = 0;
      ready_mode = READY_RANDOM;
      write_records(500, gap_max[pattern]);
      wait_idle();
    end
    end_section($sformatf(", seeds %0d + k * 7919", seed));
  endtask

  task automatic section_throughput();
    int room_low_before;
    real rate;
    begin_section("c throughput with ready high");
    ready_mode = READY_HIGH;
    room_low_before = room_low_cycles;
    measure_first = delivered + 5;
    measure_start = -1;
    measure_end = -1;
    measure_gaps = 0;
    measuring = 1'b1;
    write_records(210, 0);
    wait_idle();
    measuring = 1'b0;
    if (measure_start < 0 || measure_end < 0) begin
      fail("throughput window not reached");
      rate = 0.0;
    end
    else begin
      rate = 800.0 / (measure_end - measure_start + 1);
    end
    if (measure_gaps != 0 || rate != 1.0)
      fail($sformatf("%0d beats in %0d cycles, %0d cycles without a beat", 800, measure_end - measure_start + 1,
                     measure_gaps));
    if (room_low_cycles == room_low_before)
      fail("the FIFO never filled, so the window may have run it empty");
    $display("%s: 800 beats of 200 records in %0d noc_clk cycles, %.3f beats a cycle, wr_room low in %0d write cycles",
             section, measure_end - measure_start + 1, rate, room_low_cycles - room_low_before);

    // an isolated record, from the edge that writes its fourth word to the edge that shows its first beat
    latency_on = 1'b1;
    latency_samples = 0;
    for (int record = 0; record < 16; record++) begin
      write_records(1, 0);
      wait_idle();
      repeat (8 + record) @(posedge pix_clk);
    end
    latency_on = 1'b0;
    $display("%s: latency from the fourth word to the first beat %.3f to %.3f ns (%.2f to %.2f noc_clk cycles)",
             section, latency_min / 1000.0, latency_max / 1000.0, real'(latency_min) / NOC_PERIOD,
             real'(latency_max) / NOC_PERIOD);
    end_section($sformatf(", %.3f beats a cycle", rate));
  endtask

  task automatic section_noc_reset();
    int after_min;
    int after_max;
    string missing;
    begin_section("d NoC reset in each beat");
    foreach (reset_hits[beat, ready])
      reset_hits[beat][ready] = 0;
    first_beat_after_reset.delete();

    // a record held at beat k, the reset met with ready low or with a beat taken at its edge
    for (int beat = 0; beat <= 4; beat++)
      for (int take = 0; take < 2; take++) begin
        ready_mode = READY_LOW;
        if (beat < 4) begin
          write_records(2, 0);
          wait_shown();
          take_left = beat;
          ready_mode = READY_COUNT;
          wait_beat(beat);
        end
        else begin
          write_records(1, 0);
          wait_shown();
          ready_mode = READY_HIGH;
          wait_idle();
          ready_mode = READY_LOW;
        end
        repeat (6) @(posedge noc_clk);
        ready_watch_pointer = 1'b0;
        ready_reset_seen = 1'b0;
        ready_mode = take ? READY_AT_RESET : READY_AFTER_RESET;
        noc_reset(2);
        wait_idle();
      end

    // the reset at each phase of a running stream
    for (int delay = 0; delay < 8; delay++) begin
      int start;
      start = delivered;
      ready_mode = READY_HIGH;
      write_records(6, 0);
      wait_delivered(start + 1);
      repeat (delay) @(posedge noc_clk);
      noc_reset(2);
      wait_idle();
      drain();
    end

    // random ready and random reset times
    for (int trial = 0; trial < 6; trial++) begin
      int unsigned seed;
      seed = 32'h51ed_270b + trial;
      ready_seed = seed;
      ready_percent = 60;
      ready_run_max = 1;
      ready_mode = READY_RANDOM;
      write_records(10, 4);
      repeat (random_below(seed, 40)) @(posedge noc_clk);
      noc_reset(3);
      wait_idle();
      drain();
    end

    missing = "";
    for (int beat = 0; beat <= 4; beat++)
      for (int ready = 0; ready < 2; ready++)
        if (reset_hits[beat][ready] == 0)
          missing = {missing, $sformatf(" %s/ready %0d", beat == 4 ? "between" : $sformatf("beat %0d", beat), ready)};
    if (missing != "")
      fail({"the reset never met:", missing});
    after_min = 0;
    after_max = 0;
    foreach (first_beat_after_reset[i]) begin
      if (i == 0 || first_beat_after_reset[i] < after_min) after_min = first_beat_after_reset[i];
      if (i == 0 || first_beat_after_reset[i] > after_max) after_max = first_beat_after_reset[i];
    end
    $display("%s: the reset met beats 0 to 3 and the gap with ready low %0d %0d %0d %0d %0d, with ready high %0d %0d %0d %0d %0d",
             section, reset_hits[0][0], reset_hits[1][0], reset_hits[2][0], reset_hits[3][0], reset_hits[4][0],
             reset_hits[0][1], reset_hits[1][1], reset_hits[2][1], reset_hits[3][1], reset_hits[4][1]);
    $display("%s: first beat %0d to %0d noc_clk cycles after rd_buffer_rst fell, with ready high from the first cycle",
             section, after_min, after_max);
    end_section("");
  endtask

  task automatic section_pixel_reset();
    Record second;
    Record third;
    int kept;
    int first_cycle_takes;
    begin_section("e pixel reset with a record in the buffer");
    kept = 0;
    first_cycle_takes = 0;

    // a held at beat k with b and c behind it, where a and any record whole in the record buffer must leave whole
    for (int beat = 0; beat < 4; beat++)
      for (int flow = 0; flow < 3; flow++) begin
        ready_mode = READY_LOW;
        write_records(3, 0);
        wait_shown();
        wait_written();
        repeat (10) @(posedge noc_clk);
        take_left = beat;
        ready_mode = READY_COUNT;
        wait_beat(beat);
        repeat (8) @(posedge noc_clk);
        if (expected.size() != 2) begin
          fail($sformatf("%0d records behind the one on the pins, expected 2", expected.size()));
          drain();
          continue;
        end
        second = expected[0];
        third = expected[1];
        @(posedge noc_clk);
        #(137 * (beat + 1));
        assert_pixel_reset();

        // b has reached the record buffer once a's last word moved into the queue, after two beats taken.
        // release 2.0's output buffer held one record, so there b is still in the FIFO (+single_buffer).
        second.fate = beat >= 2 && !single_buffer ? REQUIRED : LOST;
        third.fate = LOST;
        kept += second.fate == REQUIRED;
        ready_watch_pointer = 1'b1;
        ready_reset_seen = 1'b0;
        pointer_reset_end_take = 1'b0;
        ready_mode = flow == 0 ? READY_LOW : flow == 1 ? READY_AT_RESET : READY_AFTER_RESET;
        hold_reset();
        release_pixel_reset();
        if (flow == 0)
          ready_mode = READY_HIGH;
        write_records(2, 0);
        wait_reset_released();
        @(posedge noc_clk);
        if (flow == 2 && !pointer_reset_end_take)
          fail($sformatf("no beat taken in the first cycle after rd_pointer_rst with beat %0d waiting", beat));
        first_cycle_takes += flow == 2 && pointer_reset_end_take;
        wait_idle();
        drain();
      end

    // random ready and random reset times, where every record that has begun leaves whole
    for (int trial = 0; trial < 8; trial++) begin
      int unsigned seed;
      seed = 32'h2545_f491 + trial;
      ready_seed = seed;
      ready_percent = 40 + 10 * (trial % 4);
      ready_run_max = 1 + trial % 3;
      ready_mode = READY_RANDOM;
      write_records(12, trial % 3);
      repeat (random_below(seed, 60)) @(posedge noc_clk);
      #(random_below(seed, NOC_PERIOD));
      assert_pixel_reset();
      hold_reset();
      release_pixel_reset();
      write_records(2, 0);
      wait_reset_released();
      wait_idle();
      drain();
    end
    $display("%s: %0d records whole in the record buffer kept, %0d beats taken in the first cycle after the reset",
             section, kept, first_cycle_takes);
    end_section("");
  endtask

  task automatic section_full_fifo();
    int held_records [2];
    begin_section("f full FIFO drained");
    for (int pass = 0; pass < 2; pass++) begin
      int start;
      start = written;
      ready_mode = READY_LOW;
      write_records(40, 0);
      wait_blocked();
      held_records[pass] = written - start;
      repeat (100) @(posedge noc_clk);
      if (written != start + held_records[pass])
        fail("a record was written while wr_room was low");
      if (held_records[pass] < FIFO_RECORDS + 1)
        fail($sformatf("wr_room fell after %0d records, fewer than the FIFO's %0d and the output buffer's one",
                       held_records[pass], FIFO_RECORDS));
      write_budget = 0;
      ready_seed = 32'h0bad_cafe + pass;
      ready_percent = 50;
      ready_run_max = 1;
      ready_mode = pass ? READY_RANDOM : READY_HIGH;
      wait_idle();
      if (delivered - section_delivered != written - section_written)
        fail("not every held record left");
      write_records(1, 0);
      wait_idle();
    end
    $display("%s: wr_room fell after %0d and %0d records with ready low", section, held_records[0], held_records[1]);
    end_section("");
  endtask

  task automatic section_last_record();
    ready_mode_t drain_mode [4] = '{READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_HIGH};
    begin_section("g last record behind a burst");
    for (int pass = 0; pass < 4; pass++) begin
      int last_id;
      ready_mode = pass == 3 ? READY_HIGH : READY_LOW;
      if (pass == 3) begin
        // a burst that keeps the FIFO filling, with the last record on the cycle after the burst's last word
        write_records(13, 0);
      end
      else begin
        write_records(40, 0);
        wait_blocked();
        write_budget = 1;
      end
      ready_seed = 32'h1234_5678 + pass;
      ready_percent = 50;
      ready_run_max = 1;
      ready_mode = drain_mode[pass];
      wait_written();
      last_id = next_id - 1;
      wait_idle();
      repeat (64) @(posedge noc_clk);
      if (last_delivered_id != last_id)
        fail($sformatf("the last record written was %0d, the last to leave %0d", last_id, last_delivered_id));
    end
    end_section("");
  endtask

  function automatic bit wanted(string chosen, string letter);
    for (int i = 0; i < chosen.len(); i++)
      if (chosen.substr(i, i) == letter)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int unsigned seed;
    string chosen;
    single_buffer = $test$plusargs("single_buffer");
    seed = $urandom;
    write_seed = seed | 1;
    data_seed = (seed ^ 32'h6a09_e667) | 1;
    $display("stat_out_tb: noc_clk offset %0d ps, seed %0d%s", noc_offset, seed,
             single_buffer ? ", one-record output buffer" : "");

    hold_reset();
    pix_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    wait_reset_released();
    repeat (4) @(posedge noc_clk);
    checking = 1'b1;
    if (m_stat_tvalid !== 1'b0)
      fail("m_stat_tvalid not low after reset");

    // +sections=LETTERS runs some of them, in their usual order
    if (!$value$plusargs("sections=%s", chosen))
      chosen = "abcdefg";
    if (wanted(chosen, "a")) section_back_pressure();
    if (wanted(chosen, "b")) section_random_ready(seed);
    if (wanted(chosen, "c")) section_throughput();
    if (wanted(chosen, "d")) section_noc_reset();
    if (wanted(chosen, "e")) section_pixel_reset();
    if (wanted(chosen, "f")) section_full_fifo();
    if (wanted(chosen, "g")) section_last_record();

    finish_run();
  end

endmodule
