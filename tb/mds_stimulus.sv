package mds_stimulus_pkg;

  // slot kinds of a wedge
  localparam int SLOT_DRIFT = 0;
  localparam int SLOT_ASPERITY = 1;
  localparam int SLOT_DROPOUT = 2;

  // own generator, so the stimulus does not depend on the simulator's seeding
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed(int unsigned value);
    random_state = value == 0 ? 32'h1234_5678 : value;
  endfunction

  function automatic int unsigned random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'((random() >> 8) % limit);
  endfunction

  function automatic bit [23:0] pack(int s0, int s1, int s2, int s3);
    return {s3[5:0], s2[5:0], s1[5:0], s0[5:0]};
  endfunction

  function automatic bit [23:0] uniform(int value);
    return pack(value, value, value, value);
  endfunction

  // samples on the target levels, so an ideal equalizer leaves no error
  function automatic bit [23:0] clean();
    int s[4];
    for (int k = 0; k < 4; k++)
      s[k] = ((random() >> 20) & 1) ? 16 : -16;
    return pack(s[0], s[1], s[2], s[3]);
  endfunction

  // noisy samples for adaptation
  function automatic bit [23:0] noisy(int spread);
    int s[4];
    for (int k = 0; k < 4; k++) begin
      s[k] = (((random() >> 19) & 1) ? 16 : -16) + random_below(2 * spread + 1) - spread;
      if (random_below(4) == 0)
        s[k] = random_below(2 * spread + 1) - spread;
      if (s[k] > 31)
        s[k] = 31;
      if (s[k] < -32)
        s[k] = -32;
    end
    return pack(s[0], s[1], s[2], s[3]);
  endfunction

  // noisy words with occasional dropouts and asperities
  function automatic void add_noisy(ref bit [23:0] words[$], input int count, input int spread);
    int n;
    n = 0;
    while (n < count) begin
      if (random_below(90) == 0) begin
        for (int k = 0; k < 12 && n < count; k++) begin
          words.push_back(0);
          n++;
        end
      end else if (random_below(120) == 0) begin
        words.push_back(uniform(random_below(2) == 0 ? 31 : -32));
        n++;
      end else begin
        words.push_back(noisy(spread));
        n++;
      end
    end
  endfunction

  // a burst's errors cancel in every tap's sum, and the burst is shorter than
  // the loop, so its words see the ideal taps and the taps come back to them
  // exactly; zero words fill the cycles in which the taps are away
  function automatic void add_slot(ref bit [23:0] words[$], input int kind);
    for (int n = 0; n < 3; n++)
      words.push_back(0);
    case (kind)
      SLOT_DRIFT: begin
        words.push_back(uniform(20));
        words.push_back(uniform(12));
        for (int n = 0; n < 6; n++)
          words.push_back(0);
        for (int n = 0; n < 2; n++)
          words.push_back(clean());
      end
      SLOT_ASPERITY: begin
        words.push_back(uniform(31));
        words.push_back(uniform(9));
        words.push_back(uniform(9));
        words.push_back(pack(12, 16, 16, 16));
        for (int n = 0; n < 6; n++)
          words.push_back(0);
        for (int n = 0; n < 8; n++)
          words.push_back(clean());
      end
      default: begin
        for (int n = 0; n < 9; n++)
          words.push_back(0);
        for (int n = 0; n < 2; n++)
          words.push_back(clean());
      end
    endcase
  endfunction

  // a wedge of the sustained workload: regions dense at its start
  function automatic void add_workload_wedge(ref bit [23:0] words[$], input int regions, input int length);
    int kind;
    for (int r = 0; r < regions; r++) begin
      if (r < regions - 24)
        kind = SLOT_DRIFT;
      else
        kind = (r % 2 == 0) ? SLOT_ASPERITY : SLOT_DROPOUT;
      add_slot(words, kind);
    end
    while (words.size() < length)
      words.push_back(clean());
  endfunction

endpackage
