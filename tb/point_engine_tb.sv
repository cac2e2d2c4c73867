`timescale 1ns/1ps

module point_engine_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_LANDMARKS = 1024;
  localparam int MAX_ANSWERS = 32768;
  localparam int MAX_ITEMS = 160;
  localparam int TAGS = 4;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam logic [31:0] HUBER_RESET = 32'h7F80_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;
  logic obs_valid = 1'b0;
  logic obs_ready;
  logic [255:0] obs_data = '0;
  logic [31:0] cfg_damping = 32'd0;
  logic [31:0] cfg_huber_threshold = HUBER_RESET;
  logic lmk_valid;
  logic lmk_ready = 1'b0;
  logic [4:0] lmk_count;
  logic [4:0] lmk_slot;
  logic [63:0] lmk_cameras;
  logic opr_req_valid = 1'b0;
  logic opr_req_ready;
  logic opr_req_kind = 1'b0;
  logic [4:0] opr_req_slot_a = 5'd0;
  logic [4:0] opr_req_slot_b = 5'd0;
  logic [1:0] opr_req_tag = 2'd0;
  logic opr_valid;
  logic opr_ready = 1'b0;
  logic [191:0] opr_data;
  logic [1:0] opr_tag;
  logic opr_last;
  logic opr_release = 1'b0;
  logic status_idle;
  logic [31:0] status_landmarks;
  logic [31:0] status_errors;

  point_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_data(obs_data),
    .cfg_damping(cfg_damping),
    .cfg_huber_threshold(cfg_huber_threshold),
    .lmk_valid(lmk_valid),
    .lmk_ready(lmk_ready),
    .lmk_count(lmk_count),
    .lmk_slot(lmk_slot),
    .lmk_cameras(lmk_cameras),
    .opr_req_valid(opr_req_valid),
    .opr_req_ready(opr_req_ready),
    .opr_req_kind(opr_req_kind),
    .opr_req_slot_a(opr_req_slot_a),
    .opr_req_slot_b(opr_req_slot_b),
    .opr_req_tag(opr_req_tag),
    .opr_valid(opr_valid),
    .opr_ready(opr_ready),
    .opr_data(opr_data),
    .opr_tag(opr_tag),
    .opr_last(opr_last),
    .opr_release(opr_release),
    .status_idle(status_idle),
    .status_landmarks(status_landmarks),
    .status_errors(status_errors)
  );

  // case data
  logic [255:0] beats [0:MAX_BEATS];
  logic [31:0] dampings [0:MAX_LANDMARKS];
  logic [31:0] thresholds [0:MAX_LANDMARKS];
  logic [127:0] descriptors [0:MAX_LANDMARKS];
  logic [191:0] answers [0:MAX_ANSWERS];
  int beat_count = 0;
  int descriptor_count = 0;
  logic [31:0] expected_errors = 32'd0;

  string case_name = "stream";
  int obs_gaps = 0;
  int lmk_stalls = 0;
  int opr_stalls = 0;
  int release_lag = 0;
  int beat_holds = 0;
  int seed = 1;
  real period_ns = 1.111;

  longint cycle = 0;
  int errors = 0;
  int max_errors = 10;
  bit judging = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("error at cycle %0d: %s", cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("error: watchdog after %0d cycles: %0d of %0d beats taken, %0d of %0d descriptors, %0d released", cycle,
               next_beat, beat_count, descriptors_taken, descriptor_count, released);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // nothing offered during reset, once the registered reset has acted
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 2) begin
      if (lmk_valid) fail("lmk_valid is high during reset");
      if (opr_valid) fail("opr_valid is high during reset");
    end
  end

  // observation source; the damping and threshold of a landmark stand until the next landmark's first beat
  int next_beat = 0;
  int landmark_number = 0;
  bit presenting = 1'b0;
  bit source_on = 1'b0;
  int hold_left = 0;

  int stall_cycles = 0;
  int longest_stall = 0;

  longint last_accept = -100;
  longint last_close = -100;
  int closed = 0;

  // weighting latency
  // An observation other than a landmark's first, with beat 2 right after beat 1, is offered 67 cycles after beat 1
  // and taken in that cycle, so the next beat 0 is accepted 68 cycles after beat 1 at the earliest. Stalls downstream
  // only lengthen the gap, so the shortest gap of a run must equal that figure.
  localparam int WEIGHTING_GAP = 68;
  longint beat_1_at = -100;
  bit opening = 1'b0;
  bit timed = 1'b0;
  int timed_count = 0;
  longint shortest_gap = 0;

  always @(posedge clk) begin
    if (judging && status_idle && cycle - last_accept >= 2 && cycle - last_accept <= scu_pkg::FMA_LATENCY + 1)
      fail($sformatf("status_idle is high %0d cycles after an observation beat was accepted", cycle - last_accept));
    if (judging && status_idle && !lmk_valid && cycle - last_close >= 2 && descriptors_taken < descriptor_count
        && int'(descriptors[descriptors_taken + 1][63:50]) < closed)
      fail($sformatf("status_idle is high while landmark %0d, closed, has not offered its descriptor",
                     descriptors[descriptors_taken + 1][63:50]));
    if (obs_valid && obs_ready && obs_data[225:224] == 2'd2 && obs_data[227]) begin
      closed = closed + 1;
      last_close = cycle;
    end
    stall_cycles = (obs_valid && !obs_ready) ? stall_cycles + 1 : 0;
    if (stall_cycles > longest_stall) longest_stall = stall_cycles;
    if (obs_valid && obs_ready) begin
      presenting = 1'b0;
      last_accept = cycle;
      case (obs_data[225:224])
        2'd0: begin
          if (timed && !obs_data[226]) begin
            if (timed_count == 0 || cycle - beat_1_at < shortest_gap) shortest_gap = cycle - beat_1_at;
            timed_count = timed_count + 1;
          end
          timed = 1'b0;
          opening = obs_data[226];
        end
        2'd1: beat_1_at = cycle;
        2'd2: timed = !opening && cycle == beat_1_at + 1;
        default: timed = 1'b0;
      endcase
    end
    if (!presenting) begin

      // Beats 1 and 2 are now and then held back by up to beat_holds cycles, so that beat 2 comes after the weighting
      // has started and beat 1 long after beat 0.
      if (source_on && hold_left == 0 && beat_holds > 0 && next_beat < beat_count
          && beats[next_beat + 1][225:224] != 2'd0 && chance(25))
        hold_left = 1 + int'(next_random() % beat_holds);
      if (hold_left > 0) begin
        hold_left = hold_left - 1;
        obs_valid <= 1'b0;
      end else if (source_on && next_beat < beat_count && !(obs_gaps > 0 && chance(obs_gaps))) begin
        obs_valid <= 1'b1;
        obs_data <= beats[next_beat + 1];
        if (beats[next_beat + 1][226:224] == 3'b100) begin
          cfg_damping <= dampings[landmark_number + 1];
          cfg_huber_threshold <= thresholds[landmark_number + 1];
          landmark_number = landmark_number + 1;
        end
        next_beat = next_beat + 1;
        presenting = 1'b1;
      end else begin
        obs_valid <= 1'b0;
      end
    end
  end

  // descriptors taken and not released
  int descriptors_taken = 0;
  int released = 0;
  int ring_slot [0:MAX_LANDMARKS];
  int ring_count [0:MAX_LANDMARKS];
  logic [63:0] ring_cameras [0:MAX_LANDMARKS];
  int first_observation [0:MAX_LANDMARKS];
  bit lmk_held = 1'b0;
  logic [73:0] lmk_held_value = '0;

  function automatic bit slot_in_flight(int slot);
    for (int number = released; number < descriptors_taken; number++)
      if ((slot - ring_slot[number] + 32) % 32 < ring_count[number]) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (lmk_held && (!lmk_valid || {lmk_count, lmk_slot, lmk_cameras} !== lmk_held_value))
        fail("the landmark descriptor changed before it was taken");
      if (lmk_valid && status_idle) fail("status_idle is high while a descriptor waits");
      if (lmk_valid && lmk_ready) begin
        int number;
        int count;
        logic [127:0] expected;
        number = descriptors_taken;
        if (number >= descriptor_count) begin
          fail($sformatf("descriptor %0d beyond the %0d expected", number, descriptor_count));
        end else begin
          expected = descriptors[number + 1];
          count = int'(expected[36:32]);
          if (lmk_count !== expected[36:32])
            fail($sformatf("descriptor %0d: lmk_count %0d, expected %0d", number, lmk_count, count));
          for (int k = 0; k < count; k++)
            if (lmk_cameras[4 * k +: 4] !== expected[64 + 4 * k +: 4])
              fail($sformatf("descriptor %0d: camera of observation %0d is %0d, expected %0d", number, k,
                             lmk_cameras[4 * k +: 4], expected[64 + 4 * k +: 4]));
          for (int k = count; k < 16; k++)
            if (lmk_cameras[4 * k +: 4] !== 4'd0)
              fail($sformatf("descriptor %0d of %0d observations: camera bits of observation %0d are %0d, not zero",
                             number, count, k, lmk_cameras[4 * k +: 4]));
          if (number > 0 && !expected[48] && int'(lmk_slot) != (ring_slot[number - 1] + ring_count[number - 1]) % 32)
            fail($sformatf("descriptor %0d: lmk_slot %0d does not follow the previous landmark", number, lmk_slot));
          for (int k = 0; k < count; k++)
            if (slot_in_flight((int'(lmk_slot) + k) % 32))
              fail($sformatf("descriptor %0d: slot %0d is still held by a landmark not released", number,
                             (int'(lmk_slot) + k) % 32));
          ring_slot[number] = int'(lmk_slot);
          ring_count[number] = count;
          ring_cameras[number] = expected[127:64];
          first_observation[number] = int'(expected[31:0]);
          descriptors_taken = descriptors_taken + 1;
        end
      end
      lmk_held = lmk_valid && !lmk_ready;
      lmk_held_value = {lmk_count, lmk_slot, lmk_cameras};
    end
    lmk_ready <= (lmk_stalls == 0) ? 1'b1 : !chance(lmk_stalls);
  end

  // the items of a landmark: camera terms, then pairs with c(a) <= c(b)
  int item_kind [0:MAX_ITEMS-1];
  int item_a [0:MAX_ITEMS-1];
  int item_b [0:MAX_ITEMS-1];

  function automatic int landmark_items(int number);
    int count;
    int items;
    logic [63:0] cameras;
    count = ring_count[number];
    cameras = ring_cameras[number];
    items = 0;
    for (int k = 0; k < count; k++) begin
      item_kind[items] = 1;
      item_a[items] = k;
      item_b[items] = k;
      items++;
    end
    for (int a = 0; a < count; a++)
      for (int b = 0; b < count; b++)
        if (cameras[4 * a +: 4] <= cameras[4 * b +: 4]) begin
          item_kind[items] = 0;
          item_a[items] = a;
          item_b[items] = b;
          items++;
        end
    return items;
  endfunction

  // requesters: one per tag, each walking the landmarks in order with one request outstanding
  int tag_landmark [0:TAGS-1];
  int tag_item [0:TAGS-1];
  bit tag_waiting [0:TAGS-1];
  int tag_kind [0:TAGS-1];
  int tag_observation_a [0:TAGS-1];
  int tag_observation_b [0:TAGS-1];
  int answers_done [0:MAX_LANDMARKS];
  int items_of [0:MAX_LANDMARKS];
  int next_tag = 0;
  bit requesting = 1'b0;
  int request_tag = 0;
  int requests_sent = 0;
  int answers_taken = 0;

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (opr_req_valid && opr_req_ready) begin
        tag_waiting[request_tag] = 1'b1;
        tag_item[request_tag] = tag_item[request_tag] + TAGS;
        requests_sent++;
        requesting = 1'b0;
      end
      if (!requesting) begin
        opr_req_valid <= 1'b0;
        for (int turn = 0; turn < TAGS && !requesting; turn++) begin
          int tag;
          int number;
          int items;
          tag = (next_tag + turn) % TAGS;
          number = tag_landmark[tag];
          if (tag_waiting[tag] || number >= descriptors_taken) continue;
          items = landmark_items(number);
          items_of[number] = items;
          while (tag_item[tag] >= items && number < descriptors_taken) begin
            tag_landmark[tag]++;
            tag_item[tag] = tag;
            number = tag_landmark[tag];
            if (number < descriptors_taken) items = landmark_items(number);
          end
          if (number >= descriptors_taken) continue;
          items_of[number] = items;
          tag_kind[tag] = item_kind[tag_item[tag]];
          tag_observation_a[tag] = first_observation[number] + item_a[tag_item[tag]];
          tag_observation_b[tag] = first_observation[number] + item_b[tag_item[tag]];
          opr_req_valid <= 1'b1;
          opr_req_kind <= 1'(item_kind[tag_item[tag]]);
          opr_req_slot_a <= 5'((ring_slot[number] + item_a[tag_item[tag]]) % 32);
          opr_req_slot_b <= 5'((ring_slot[number] + item_b[tag_item[tag]]) % 32);
          opr_req_tag <= 2'(tag);
          request_tag = tag;
          requesting = 1'b1;
          next_tag = (tag + 1) % TAGS;
        end
      end
    end
  end

  // answers: six beats a request, not interleaved
  int answer_beat = 0;
  int answer_tag = 0;
  bit opr_held = 1'b0;
  logic [194:0] opr_held_value = '0;

  function automatic logic [191:0] expected_answer(int tag, int beat);
    if (tag_kind[tag] == 1) return answers[12 * tag_observation_a[tag] + 6 + beat + 1];
    if (beat % 2 == 0) return answers[12 * tag_observation_a[tag] + beat / 2 + 1];
    return answers[12 * tag_observation_b[tag] + 3 + beat / 2 + 1];
  endfunction

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (opr_held && (!opr_valid || {opr_tag, opr_last, opr_data} !== opr_held_value))
        fail("the answer beat changed before it was taken");
      if (opr_valid && status_idle) fail("status_idle is high while an answer beat waits");
      if (opr_valid && opr_ready) begin
        int tag;
        tag = int'(opr_tag);
        if (answer_beat > 0 && tag != answer_tag)
          fail($sformatf("answer of tag %0d interleaved into the answer of tag %0d", tag, answer_tag));
        if (!tag_waiting[tag]) begin
          fail($sformatf("answer beat on tag %0d with no request outstanding", tag));
        end else begin
          if (opr_last !== (answer_beat == 5))
            fail($sformatf("opr_last is %b on beat %0d of an answer", opr_last, answer_beat));
          if (opr_data !== expected_answer(tag, answer_beat))
            fail($sformatf("%s answer, observations %0d and %0d, beat %0d: expected %h, seen %h",
                           tag_kind[tag] == 1 ? "camera-term" : "pair", tag_observation_a[tag], tag_observation_b[tag],
                           answer_beat, expected_answer(tag, answer_beat), opr_data));
        end
        answer_tag = tag;
        answer_beat++;
        if (answer_beat == 6) begin
          answer_beat = 0;
          tag_waiting[tag] = 1'b0;
          answers_taken++;
          answers_done[tag_landmark[tag]]++;
        end
      end
      opr_held = opr_valid && !opr_ready;
      opr_held_value = {opr_tag, opr_last, opr_data};
    end
    opr_ready <= (opr_stalls == 0) ? 1'b1 : !chance(opr_stalls);
  end

  // release the oldest landmark once all its answers are in
  int release_wait = 0;

  always @(posedge clk) begin
    opr_release <= 1'b0;
    if (judging && rst_n && released < descriptors_taken && items_of[released] > 0
        && answers_done[released] == items_of[released] && !opr_release) begin
      if (release_wait >= release_lag) begin
        opr_release <= 1'b1;
        released <= released + 1;
        release_wait <= 0;
      end else begin
        release_wait <= release_wait + 1;
      end
    end
  end

  // After $finish the process runs on to its next wait in Verilator, so the task waits at once.
  task automatic case_error(string text);
    $display("error: case %s: %s", case_name, text);
    $display("BENCH FAIL in the case files");
    $finish;
    forever @(posedge clk);
  endtask

  // The arrays are filled with ones before each file is read, a value that no case line holds, so a missing, empty or
  // short file is found whatever the simulator does about it.
  task automatic load_case();
    string prefix;
    int first_beats;
    int answer_count;
    prefix = {"tests/cases/point_engine_", case_name};
    for (int index = 0; index <= MAX_BEATS; index++) beats[index] = '1;
    for (int index = 0; index <= MAX_LANDMARKS; index++) begin
      dampings[index] = '1;
      thresholds[index] = '1;
      descriptors[index] = '1;
    end
    for (int index = 0; index <= MAX_ANSWERS; index++) answers[index] = '1;
    $readmemh({prefix, ".beats.hex"}, beats);
    $readmemh({prefix, ".dampings.hex"}, dampings);
    $readmemh({prefix, ".thresholds.hex"}, thresholds);
    $readmemh({prefix, ".descriptors.hex"}, descriptors);
    $readmemh({prefix, ".answers.hex"}, answers);
    if (beats[0] === '1) case_error({prefix, ".beats.hex is missing or empty"});
    if (dampings[0] === '1) case_error({prefix, ".dampings.hex is missing or empty"});
    if (thresholds[0] === '1) case_error({prefix, ".thresholds.hex is missing or empty"});
    if (descriptors[0] === '1) case_error({prefix, ".descriptors.hex is missing or empty"});
    if (answers[0] === '1) case_error({prefix, ".answers.hex is missing or empty"});

    beat_count = int'(beats[0]);
    descriptor_count = int'(descriptors[0]) - 1;
    answer_count = int'(answers[0]);
    if (beat_count < 1 || beat_count > MAX_BEATS) case_error($sformatf("%0d beats", beat_count));
    if (descriptor_count < 0 || descriptor_count >= MAX_LANDMARKS)
      case_error($sformatf("%0d descriptors", descriptor_count));
    if (answer_count > MAX_ANSWERS) case_error($sformatf("%0d answer beats", answer_count));
    first_beats = 0;
    for (int index = 1; index <= beat_count; index++) begin
      if (beats[index] === '1) case_error($sformatf("the beats end after %0d of %0d", index - 1, beat_count));
      if (beats[index][226:224] == 3'b100) first_beats++;
    end
    if (int'(dampings[0]) != first_beats || int'(thresholds[0]) != first_beats)
      case_error($sformatf("%0d dampings and %0d thresholds for %0d landmarks", dampings[0], thresholds[0],
                           first_beats));
    for (int index = 1; index <= first_beats; index++)
      if (dampings[index] === '1 || thresholds[index] === '1)
        case_error($sformatf("the dampings or thresholds end before landmark %0d", index - 1));
    for (int index = 1; index <= descriptor_count + 1; index++)
      if (descriptors[index] === '1) case_error($sformatf("the descriptors end after %0d", index - 1));
    for (int index = 1; index <= answer_count; index++)
      if (answers[index] === '1) case_error($sformatf("the answers end after %0d of %0d", index - 1, answer_count));
    expected_errors = descriptors[descriptor_count + 1][63:32];
    if (int'(descriptors[descriptor_count + 1][31:0]) != descriptor_count) case_error("the case's totals do not match it");
  endtask

  initial begin
    longint start;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("obs_gaps=%d", obs_gaps));
    void'($value$plusargs("lmk_stalls=%d", lmk_stalls));
    void'($value$plusargs("opr_stalls=%d", opr_stalls));
    void'($value$plusargs("release_lag=%d", release_lag));
    void'($value$plusargs("beat_holds=%d", beat_holds));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = 32'h9E37_79B9 ^ seed;
    void'(next_random());
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_landmark[tag] = 0;
      tag_item[tag] = tag;
      tag_waiting[tag] = 1'b0;
    end
    for (int number = 0; number < MAX_LANDMARKS; number++) begin
      answers_done[number] = 0;
      items_of[number] = 0;
    end

    load_case();
    $display("case %s: %0d beats, %0d descriptors, observation gaps %0d%%, beat holds %0d, descriptor stalls %0d%%, answer stalls %0d%%, release lag %0d",
             case_name, beat_count, descriptor_count, obs_gaps, beat_holds, lmk_stalls, opr_stalls, release_lag);

    // reset
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    judging = 1'b1;
    @(posedge clk);
    source_on = 1'b1;

    // run until every landmark is released
    start = cycle;
    while ((next_beat < beat_count || presenting || released < descriptor_count) && cycle - start < WATCHDOG_CYCLES)
      @(posedge clk);
    start = cycle;
    while (!status_idle && cycle - start < 2000) @(posedge clk);
    if (!status_idle) fail("status_idle did not rise after the last release");
    repeat (20) @(posedge clk);

    if (descriptors_taken != descriptor_count)
      fail($sformatf("%0d descriptors taken, %0d expected", descriptors_taken, descriptor_count));
    if (status_landmarks !== 32'(descriptor_count))
      fail($sformatf("status_landmarks is %0d, expected %0d", status_landmarks, descriptor_count));
    if (status_errors !== expected_errors)
      fail($sformatf("status_errors is %h, expected %h", status_errors, expected_errors));
    if (lmk_valid) fail("a descriptor beyond the expected ones");
    if (scu_revision_pkg::HUBER_ENABLE) begin
      if (timed_count == 0)
        fail("no observation had beat 2 right after beat 1 and a following beat 0 in its landmark");
      else if (shortest_gap != WEIGHTING_GAP)
        fail($sformatf("shortest gap from beat 1 to the next beat 0 is %0d cycles, expected %0d", shortest_gap,
                       WEIGHTING_GAP));
      $display("weighting: %0d observations timed, shortest gap from beat 1 to the next beat 0 %0d cycles",
               timed_count, shortest_gap);
    end
    $display("%0d beats, %0d descriptors, %0d requests answered in %0d cycles, longest input stall %0d cycles", next_beat,
             descriptors_taken, answers_taken, cycle, longest_stall);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
