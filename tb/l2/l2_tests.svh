  // directed tests take fresh sets, so that every line they name misses first
  int next_set = 1;

  function automatic int fresh_set();
    next_set = (next_set + 7) % SETS;
    return next_set;
  endfunction

  function automatic bit [26:0] line_at(int set, int tag);
    return {21'(tag), 6'(set)};
  endfunction

  // the first lines written, the rest read, one at a time, so that the first is the oldest of its set
  task automatic fill_lines(int set, int first_tag, int count, int written);
    for (int i = 0; i < count; i++) begin
      if (i < written) write(at(set, first_tag + i, i % 4));
      else read(at(set, first_tag + i, i % 4));
      wait_answered();
    end
  endtask

  longint case_mark [CASE_COUNT];

  function automatic void mark();
    foreach (case_mark[i]) case_mark[i] = model.cases[i];
  endfunction

  function automatic void expect_case(case_t which, string name);
    if (exact && model.cases[which] == case_mark[which])
      fail($sformatf("directed test %s did not reach case %s", name, case_name(which)));
  endfunction

  task automatic begin_test(string name);
    wait_settled();
    $display("%t: directed test %s", $realtime, name);
    mark();
  endtask

  function automatic void report_cases();
    string text = "";
    for (int i = 0; i < CASE_COUNT; i++) begin
      text = {text, $sformatf(" %s=%0d", case_name(case_t'(i)), model.cases[i])};
      if (i % 6 == 5 || i == CASE_COUNT - 1) begin
        $display("cases:%s", text);
        text = "";
      end
    end
  endfunction

  // hits, a write hit and the read of the same word right behind it, and a write with no strobe
  task automatic test_hits();
    int set = fresh_set();
    begin_test("hits");
    fill_lines(set, 3, 1, 0);
    read(at(set, 3, 1));
    write(at(set, 3, 2));
    read(at(set, 3, 2));
    write(at(set, 3, 2), 4'h0);
    write(at(set, 3, 0), 4'b0101);
    read(at(set, 3, 0));
    wait_answered();
    expect_case(CASE_HIT_READ, "hits");
    expect_case(CASE_HIT_WRITE, "hits");
    expect_case(CASE_READ_AFTER_STORE, "hits");
  endtask

  // a hit in the same set and one in another set are answered while an earlier miss waits for its line
  task automatic test_hit_under_miss();
    int set = fresh_set();
    int other = fresh_set();
    bit [26:0] missed = line_at(set, 40);
    begin_test("hit under miss");
    fill_lines(set, 41, 1, 0);
    fill_lines(other, 42, 1, 1);
    memory.hold_line[missed] = 1;
    write(at(set, 40, 0));
    read(at(set, 41, 0));
    write(at(other, 42, 1));
    cycles(30);
    if (!any_open()) fail("the held miss was answered");
    foreach (open_valid[id])
      if (open_valid[id] && open_requests[id].line != missed) fail("a hit behind a held miss was not answered");
    memory.hold_line.delete(missed);
    wait_answered();
    expect_case(CASE_HIT_UNDER_MISS, "hit under miss");
    expect_case(CASE_HIT_UNDER_MISS_SAME_SET, "hit under miss");
  endtask

  // a line's MSHR takes TARGETS requests, the next one waits at the head and hits once the fill is written,
  // and a hit to another line waits behind it
  task automatic test_targets();
    int set = fresh_set();
    int other = fresh_set();
    bit [26:0] missed = line_at(set, 50);
    begin_test("targets");
    fill_lines(other, 51, 1, 0);
    memory.hold_line[missed] = 1;
    write(at(set, 50, 2));
    for (int i = 1; i < TARGETS; i++) begin
      if (i % 2 == 1) read(at(set, 50, 2));
      else write(at(set, 50, 2), random_strobe());
    end
    write(at(set, 50, 2), 4'b1100);
    read(at(other, 51, 0));
    cycles(40);
    memory.hold_line.delete(missed);
    wait_answered();
    expect_case(CASE_APPEND, "targets");
    expect_case(CASE_WAIT_TARGETS, "targets");
    expect_case(CASE_HIT_AFTER_TARGETS_FULL, "targets");
  endtask

  // a request to a line at every distance from the arrival of its fill: appended while the MSHR drains or in
  // the cycle its FILL would be chosen, and a hit once the fill is written
  task automatic test_fill_timing();
    begin_test("request at each point of a fill");
    memory.latency_most = 0;
    memory.beat_gap_percent = 0;
    for (int distance = 0; distance < 14; distance++) begin
      int set = fresh_set();
      bit [26:0] missed = line_at(set, 60 + distance);
      memory.hold_line[missed] = 1;
      write(at(set, 60 + distance, 1));
      cycles(12);
      memory.hold_line.delete(missed);
      cycles(distance);
      read(at(set, 60 + distance, 1));
      if (distance % 2 == 0) write(at(set, 60 + distance, 1), 4'b0011);
      wait_settled();
    end
    expect_case(CASE_APPEND_WHILE_DRAINING, "request at each point of a fill");
  endtask

  // a miss to a line in the write-back buffer waits for the acknowledgement before its read
  task automatic test_write_back_match();
    int set = fresh_set();
    begin_test("miss to a line in the write-back buffer");
    fill_lines(set, 70, WAYS, 1);
    memory.hold_acks = 1;
    read(at(set, 70 + WAYS, 0));
    read(at(set, 70, 3));
    cycles(40);
    memory.hold_acks = 0;
    wait_answered();
    expect_case(CASE_ALLOCATE_DIRTY, "miss to a line in the write-back buffer");
    expect_case(CASE_ALLOCATE_WAIT_WB, "miss to a line in the write-back buffer");
    expect_case(CASE_READ_BEHIND_WRITE_BACK, "miss to a line in the write-back buffer");
    expect_case(CASE_VICTIM_LINE_AFTER_EVICT, "miss to a line in the write-back buffer");
  endtask

  // the acknowledgement of a write-back at each distance from the allocation of the MSHR that waits for it
  task automatic test_ack_timing();
    begin_test("acknowledgement at each point of an allocation");
    memory.latency_most = 0;
    for (int distance = 0; distance < 8; distance++) begin
      int set = fresh_set();
      fill_lines(set, 80, WAYS, 1);
      memory.hold_acks = 1;
      read(at(set, 80 + WAYS, 0));
      while (memory.acks_waiting() == 0) @(posedge slice_clk);
      cycles(8);
      read(at(set, 80, 1));
      cycles(distance);
      memory.hold_acks = 0;
      wait_settled();
    end
    expect_case(CASE_ACK_IN_ALLOCATION, "acknowledgement at each point of an allocation");
  endtask

  // misses in a set whose other ways hold fills in flight, with clean and with dirty victims
  task automatic test_reserved_ways();
    int set = fresh_set();
    bit [26:0] held = line_at(set, 90 + WAYS);
    begin_test("miss beside a fill in flight");
    fill_lines(set, 90, WAYS, 0);
    memory.hold_line[held] = 1;
    read(at(set, 90 + WAYS, 0));
    read(at(set, 91 + WAYS, 0));
    cycles(30);
    memory.hold_line.delete(held);
    wait_settled();
    expect_case(CASE_VICTIM_BESIDE_RESERVED, "miss beside a fill in flight");

    set = fresh_set();
    held = line_at(set, 100 + WAYS);
    fill_lines(set, 100, WAYS, WAYS);
    memory.hold_line[held] = 1;
    read(at(set, 100 + WAYS, 0));
    read(at(set, 101 + WAYS, 0));
    cycles(30);
    memory.hold_line.delete(held);
    wait_answered();
    expect_case(CASE_DIRTY_VICTIM_BESIDE_FILL, "miss beside a fill in flight");
  endtask

  // every way of a set reserved: the next miss there waits, and holds back a request to another set
  task automatic test_all_reserved();
    int set = fresh_set();
    begin_test("every way reserved");
    memory.hold_reads = 1;
    for (int i = 0; i < WAYS; i++) read(at(set, 110 + i, 0));
    write(at(set, 110 + WAYS, 0));
    read(at(fresh_set(), 110, 0));
    cycles(40);
    memory.hold_reads = 0;
    wait_answered();
    expect_case(CASE_WAIT_ALL_RESERVED, "every way reserved");
  endtask

  // no free MSHR, and a dirty victim with no free write-back buffer entry
  task automatic test_resources();
    int sets [$];
    begin_test("no free MSHR or write-back entry");
    memory.hold_reads = 1;
    for (int i = 0; i <= MSHRS; i++) read(at(fresh_set(), 120, 0));
    cycles(40);
    memory.hold_reads = 0;
    wait_settled();
    expect_case(CASE_WAIT_NO_MSHR, "no free MSHR or write-back entry");

    for (int i = 0; i <= WRITE_BUFFERS && i < MSHRS; i++) begin
      sets.push_back(fresh_set());
      fill_lines(sets[i], 130, WAYS, WAYS);
    end
    memory.hold_acks = 1;
    foreach (sets[i]) read(at(sets[i], 130 + WAYS, 0));
    cycles(40);
    memory.hold_acks = 0;
    wait_answered();
    expect_case(CASE_WAIT_NO_BUFFER, "no free MSHR or write-back entry");
  endtask

  // the response queue full: hits and DRAIN operations wait, and a DRAIN keeps requests out of the stage
  task automatic test_response_queue();
    int set = fresh_set();
    begin_test("response queue full");
    fill_lines(set, 140, WAYS, 0);
    hold_responses = 1;
    for (int i = 0; i < 6; i++) read(at(set, 140 + i % WAYS, i % 4));
    cycles(30);
    hold_responses = 0;
    wait_answered();
    expect_case(CASE_HIT_WAITS, "response queue full");
    expect_case(CASE_REQUEST_QUEUE_FULL, "response queue full");

    set = fresh_set();
    fill_lines(set, 150, 1, 0);
    hold_responses = 1;
    for (int i = 0; i < TARGETS; i++) read(at(set, 151, i));
    for (int i = 0; i < 3; i++) read(at(set, 150, i));
    cycles(60);
    hold_responses = 0;
    wait_answered();
    expect_case(CASE_DRAIN_WAITS, "response queue full");
    expect_case(CASE_DRAIN_BLOCKS_REQUEST, "response queue full");
  endtask

  // back-pressure on the memory request port: a read waits in the port, then the write-back behind it waits
  // there for its first beat and between beats, each let through by one cycle of mem_req_ready
  task automatic test_memory_ready();
    int set = fresh_set();
    begin_test("memory back-pressure");
    fill_lines(set, 160, WAYS, WAYS);
    memory.ready_percent = 0;
    read(at(set, 160 + WAYS, 0));
    while (!(model.port_valid && !model.port_write && model.buffer_state[0] == BUFFER_READY)) @(posedge slice_clk);
    repeat (5) begin
      cycles(6);
      memory.ready_pulses = 1;
    end
    memory.ready_percent = 100;
    read(at(fresh_set(), 160, 0));
    wait_answered();
    expect_case(CASE_SEND_HELD, "memory back-pressure");
    expect_case(CASE_READY_HELD, "memory back-pressure");
    expect_case(CASE_WRITE_BACK_BEAT_HELD, "memory back-pressure");
  endtask

  // read data in any order, beats of different reads interleaved
  task automatic test_memory_order();
    bit [26:0] lines [$];
    begin_test("memory responses out of order");
    memory.hold_reads = 1;
    for (int i = 0; i < MSHRS; i++) begin
      int set = fresh_set();
      lines.push_back(line_at(set, 170));
      write(at(set, 170, i % 4));
    end
    cycles(30);
    foreach (lines[i]) memory.hold_line[lines[i]] = 1;
    memory.hold_reads = 0;
    memory.beat_gap_percent = 50;
    for (int i = lines.size() - 1; i >= 0; i--) begin
      memory.hold_line.delete(lines[i]);
      cycles(1);
    end
    wait_answered();
    memory.beat_gap_percent = 0;
    if (MSHRS > 1) expect_case(CASE_BEATS_INTERLEAVED, "memory responses out of order");
  endtask

  // counterexamples and directed tests of the specification's model checking

  // a miss waits in WAIT_WB on the write-back buffer entry that holds its line; the entry's acknowledgement frees
  // it, and a miss with a dirty victim waiting at the head takes it again at once. The waiting read must go out
  // without waiting for the second write-back's acknowledgement, which is held.
  task automatic test_entry_taken_again();
    int        set = fresh_set();
    bit [26:0] first = line_at(set, 200);
    bit [26:0] held [$];
    begin_test("write-back entry taken again while an MSHR waits for it");
    for (int i = 0; i < WRITE_BUFFERS - 1; i++) begin
      int other = fresh_set();
      fill_lines(other, 210, WAYS, WAYS);
      held.push_back(line_at(other, 210));
      memory.hold_ack_line[line_at(other, 210)] = 1;
      read(at(other, 210 + WAYS, 0));
      while (!memory.written_back(line_at(other, 210))) @(posedge slice_clk);
    end
    write(at(set, 200, 1));
    wait_answered();
    read(at(set, 201, 0));
    wait_answered();
    for (int i = 2; i < WAYS; i++) begin
      write(at(set, 200 + i, 2));
      wait_answered();
    end
    memory.hold_ack_line[first] = 1;
    write(at(set, 200 + WAYS, 3));
    while (!memory.written_back(first)) @(posedge slice_clk);
    read(at(set, 200, 1));
    cycles(8);
    held.push_back(WAYS > 2 ? line_at(set, 202) : line_at(set, 200 + WAYS));
    memory.hold_ack_line[held[$]] = 1;
    read(at(set, 210 + WAYS, 0));
    cycles(8);
    memory.hold_ack_line.delete(first);
    for (int i = 0; i < 400 && (pending.size() > 0 || presenting || any_open()); i++) @(posedge slice_clk);
    if (any_open()) fail("the read behind the freed write-back entry waited for the entry's next acknowledgement");
    foreach (held[i]) memory.hold_ack_line.delete(held[i]);
    expect_case(CASE_ENTRY_TAKEN_AGAIN, "write-back entry taken again while an MSHR waits for it");
  endtask

  // write a line, evict it by misses to the other lines of its set, and read it at once while its
  // acknowledgement is held
  task automatic test_read_behind_write_back();
    int        set = fresh_set();
    bit [26:0] line = line_at(set, 220);
    begin_test("read of a line whose write-back is outstanding");
    fill_lines(set, 220, WAYS, 1);
    memory.hold_ack_line[line] = 1;
    read(at(set, 220 + WAYS, 0));
    read(at(set, 220, 0));
    cycles(60);
    memory.hold_ack_line.delete(line);
    wait_answered();
    expect_case(CASE_ALLOCATE_WAIT_WB, "read of a line whose write-back is outstanding");
    expect_case(CASE_READ_BEHIND_WRITE_BACK, "read of a line whose write-back is outstanding");
  endtask

  // read, write and read one word of a missing line before its fill returns
  task automatic test_before_fill();
    int        set = fresh_set();
    bit [26:0] line = line_at(set, 230);
    begin_test("requests to one line before its fill");
    memory.hold_line[line] = 1;
    read(at(set, 230, 3));
    write(at(set, 230, 3), 4'b1010);
    read(at(set, 230, 3));
    cycles(30);
    memory.hold_line.delete(line);
    wait_answered();
    expect_case(CASE_APPEND, "requests to one line before its fill");
    if (TARGETS < 3) expect_case(CASE_HIT_AFTER_TARGETS_FULL, "requests to one line before its fill");
  endtask

  // a miss with TARGETS requests whose fill arrives while rsp_ready is low and hits fill the response queue
  task automatic test_drain_back_pressure();
    int        set = fresh_set();
    bit [26:0] line = line_at(set, 240);
    begin_test("drains under response back-pressure");
    fill_lines(set, 241, 1, 0);
    memory.hold_line[line] = 1;
    for (int i = 0; i < TARGETS; i++) send(i % 2, at(set, 240, i), $urandom(), 4'hF);
    cycles(20);
    hold_responses = 1;
    for (int i = 0; i < RESPONSE_ENTRIES; i++) read(at(set, 241, i));
    cycles(10);
    memory.hold_line.delete(line);
    cycles(30);
    hold_responses = 0;
    wait_answered();
    expect_case(CASE_DRAIN_WAITS, "drains under response back-pressure");
  endtask

  // a dirty eviction with no other traffic and mem_req_ready high
  task automatic test_earliest_write_back();
    int set = fresh_set();
    begin_test("write-back at the earliest cycle");
    fill_lines(set, 250, WAYS, WAYS);
    wait_settled();
    read(at(set, 250 + WAYS, 0));
    wait_settled();
    expect_case(CASE_ALLOCATE_DIRTY, "write-back at the earliest cycle");
  endtask

  // one request, and a second taken 0 to 3 cycles later, around the cycle the first completes its lookup
  task automatic test_second_request();
    int set = fresh_set();
    begin_test("request after the only queued request completes");
    fill_lines(set, 260, 2, 1);
    for (int distance = 0; distance < 4; distance++) begin
      read(at(set, 260, distance));
      read(at(set, 261, distance), distance + 1);
      wait_answered();
      cycles(4);
    end
  endtask

  // a write hit and, in the next cycle, a read of the same word
  task automatic test_read_after_write_hit();
    int set = fresh_set();
    begin_test("write hit followed by a read of the same word");
    fill_lines(set, 270, 1, 0);
    write(at(set, 270, 1), 4'b0110);
    read(at(set, 270, 1));
    wait_answered();
    expect_case(CASE_READ_AFTER_STORE, "write hit followed by a read of the same word");
  endtask

  // replacement in every set

  function automatic int tag_in_way(int set, int way);
    return int'(model.tags[way][set]);
  endfunction

  // in round r every set is filled with new lines and its ways are touched back to back, the way (set + r) mod
  // WAYS last and twice. Only when every set has been touched does each set take a miss and read its lines
  // again, so the victim and the lines still held follow from the set's own ages.
  task automatic test_replacement_order();
    begin_test("replacement order in every set");
    for (int round = 0; round < WAYS; round++) begin
      int base = 300 + 10 * round;
      for (int set = 0; set < SETS; set++) begin
        int last = (set + round) % WAYS;
        int order [$];
        fill_lines(set, base, WAYS, round % 2 == 0 ? 0 : WAYS / 2);
        wait_settled();
        for (int way = 0; way < WAYS; way++) if (way != last) order.push_back(way);
        order.shuffle();
        order.push_back(last);
        order.push_back(last);
        foreach (order[i]) begin
          if ($urandom_range(2, 0) == 0) write(at(set, tag_in_way(set, order[i]), i % 4), random_strobe());
          else read(at(set, tag_in_way(set, order[i]), i % 4));
        end
        wait_answered();
      end
      for (int set = SETS - 1; set >= 0; set--) begin
        read(at(set, base + WAYS, 0));
        for (int i = 0; i < WAYS; i++) read(at(set, base + i, 2));
        wait_answered();
      end
    end
    expect_case(CASE_HIT_READ, "replacement order in every set");
    expect_case(CASE_HIT_WRITE, "replacement order in every set");
    expect_case(CASE_ALLOCATE_CLEAN, "replacement order in every set");
    expect_case(CASE_ALLOCATE_DIRTY, "replacement order in every set");
  endtask

  task automatic run_replacement();
    settings(100, 0, 100, 0, 0, 0);
    test_replacement_order();

    // random traffic over every set, with one tag more than the ways
    sets_in_use.delete();
    for (int set = 0; set < SETS; set++) sets_in_use.push_back(set);
    tags_in_use = WAYS + 1;
    write_percent = 40;
    settings(100, 0, 100, 0, 2, 0);
    traffic(1536);
  endtask

  task automatic run_counterexamples();
    settings(100, 0, 100, 0, 0, 0);
    test_entry_taken_again();
    test_read_behind_write_back();
    test_before_fill();
    test_drain_back_pressure();
    test_earliest_write_back();
    test_second_request();
    test_read_after_write_hit();
  endtask

  task automatic run_collisions();
    settings(100, 0, 100, 0, 0, 0);
    test_hits();
    test_hit_under_miss();
    test_targets();
    test_fill_timing();
    test_write_back_match();
    test_ack_timing();
    test_reserved_ways();
    test_all_reserved();
    test_resources();
    test_response_queue();
    test_memory_ready();
    test_memory_order();
  endtask

  // resets: while idle with dirty lines, in mid-traffic, during write-back beats, for the shortest time allowed,
  // each followed by a request presented across the release and taken in the first cycle after it
  task automatic reset_and_first_cycle(int hold);
    longint expected;
    reset_pulse(hold, at(sets_in_use[0], 5, 0));
    release_check();
    expected = release_cycle + 1;
    while (first_take_cycle == 0 && cycle < expected + 10) @(posedge slice_clk);
    if (first_take_cycle != expected)
      fail($sformatf("the request presented across the release was taken in cycle %0d, not %0d", first_take_cycle,
                     expected));
    $display("%t: request taken in the first cycle after the reset, cycle %0d", $realtime, first_take_cycle);
  endtask

  task automatic run_resets();
    int set = fresh_set();
    choose_sets(3);
    settings(80, 3, 80, 3, 6, 10);
    traffic(200);
    wait_settled();
    reset_and_first_cycle(4);
    wait_answered();

    repeat (10) begin
      settings($urandom_range(100, 40), $urandom_range(5, 0), $urandom_range(100, 40), $urandom_range(5, 0),
               $urandom_range(12, 0), $urandom_range(30, 0));
      background = 1;
      cycles($urandom_range(300, 20));
      background = 0;
      pending.delete();
      pending_at.delete();
      reset_and_first_cycle($urandom_range(10, 4));
      wait_answered();
    end

    // during the beats of a write-back, and after its last beat before the acknowledgement
    settings(100, 0, 100, 0, 0, 0);
    for (int stage = 0; stage < 2; stage++) begin
      set = fresh_set();
      fill_lines(set, 180, WAYS, WAYS);
      if (stage == 0) memory.ready_percent = 30;
      else memory.hold_acks = 1;
      read(at(set, 180 + WAYS, 0));
      if (stage == 0) while (!(memory.write_back_open >= 0 && memory.buffer_beats[memory.write_back_open] >= 2)) @(posedge slice_clk);
      else while (memory.write_backs == 0 || memory.write_back_open >= 0) @(posedge slice_clk);
      #0.3;
      sets_in_use = '{set};
      reset_and_first_cycle(5);
      wait_answered();
      memory.hold_acks = 0;
      memory.ready_percent = 100;
      traffic(40);
    end

    // with responses held in the response queue and the request queue full
    choose_sets(2);
    hold_responses = 1;
    for (int i = 0; i < 6; i++) read(at(sets_in_use[0], 5 + i % 2, i % 4));
    cycles(40);
    pending.delete();
    pending_at.delete();
    reset_and_first_cycle(6);
    hold_responses = 0;
    wait_answered();
    settings(100, 0, 100, 0, 2, 0);
    traffic(100);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": begin
        longint start;
        choose_sets(8);
        settings(100, 0, 100, 0, 2, 0);
        start = cycle;
        traffic(3000);
        $display("FIGURE cycles %0d", cycle - start);
      end

      "random": begin
        repeat (6) begin
          choose_sets($urandom_range(6, 1));
          tags_in_use = WAYS + $urandom_range(4, 1);
          write_percent = $urandom_range(70, 10);
          settings($urandom_range(100, 50), $urandom_range(4, 0), $urandom_range(100, 50), $urandom_range(4, 0),
                   $urandom_range(16, 0), $urandom_range(40, 0));
          traffic(1500);
        end
      end

      "stress": begin
        repeat (4) begin
          choose_sets($urandom_range(3, 1));
          tags_in_use = WAYS + $urandom_range(3, 1);
          write_percent = 60;
          settings($urandom_range(50, 20), 8, $urandom_range(50, 20), 8, 40, 0);
          traffic(1200);
        end
      end

      "collisions": run_collisions();

      "counterexamples": run_counterexamples();

      "replacement": run_replacement();

      "reset": run_resets();

      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
