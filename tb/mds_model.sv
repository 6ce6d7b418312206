package mds_model_pkg;

  localparam int IDLE = 0;
  localparam int WAIT = 1;
  localparam int SCAN = 2;

  localparam int LIST_SIZE = 512;
  localparam int WEDGE_REGIONS = 64;
  localparam int LENGTH_MAX = 4095;
  localparam int OFFSET_MAX = 8191;
  localparam int COUNTER_MAX = 8191;
  localparam int BIN_MAX = 65535;

  function automatic bit [63:0] make_entry(int track, int wedge, int offset, int length, int flags, int severity);
    bit [63:0] entry;
    entry[63:44] = track[19:0];
    entry[43:35] = wedge[8:0];
    entry[34:22] = offset[12:0];
    entry[21:10] = length[11:0];
    entry[9:6] = flags[3:0];
    entry[5:0] = severity[5:0];
    return entry;
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int sample_of(bit [23:0] data, int k);
    bit [5:0] raw;
    raw = data[6*k +: 6];
    return int'($signed(raw));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic string entry_text(bit [63:0] entry);
    return $sformatf("track %0d wedge %0d offset %0d length %0d type %0h severity %0d",
                     entry[63:44], entry[43:35], entry[34:22], entry[21:10], entry[9:6], entry[5:0]);
  endfunction

  class tap_update;
    longint cycle;
    int delta[16];
  endclass

  class wedge_record;
    int track;
    int wedge;
    bit [63:0] entries[$];
  endclass

  class list_image;
    bit [63:0] entries[$];
  endclass

  class mds_model;

    int taps;

    // sample-side registers
    int track_register;
    int wedge_start;
    int wedges_per_track;
    int mu_shift;
    int adapt;
    int energy_threshold;
    int energy_shift;
    int decay;
    int dropout_run;
    int dropout_level;
    int asperity_level;
    int drift_threshold;
    int gap_limit;
    int flag_enable;
    int region_drops;
    bit [31:0] words;

    int state;
    longint now;

    // equalizer
    int accumulator[16];
    int history[$];
    tap_update updates[$];
    int snapshot[16];

    // detectors
    int window[$];
    int window_sum;
    int envelope;
    int run;

    // histograms
    int energy_count[16];
    int envelope_count[16];
    int energy_bins[512][16];
    int envelope_bins[512][16];
    bit row_known[512];
    bit banks_busy;
    longint last_flush_cycle;
    int last_flush_row;

    // region builder
    int track;
    int wedge;
    int offset;
    bit region_open;
    int region_first;
    int region_last;
    int region_flags;
    int region_severity;
    int region_gap;
    int wedge_regions;
    bit [63:0] wedge_entries[$];

    // merge and list
    wedge_record pending[$];
    bit [63:0] list[$];
    int list_overflow;
    int generation;
    list_image images[$];
    bit pass_done;
    bit overflow_event;

    // per-word results of the last word, for the bench's own checks
    int last_flags;
    int last_severity;
    int last_distance;
    int flag_words[4];

    function new(int taps);
      this.taps = taps;
      fabric_reset();
    endfunction

    function void sample_reset();
      track_register = 0;
      wedge_start = 0;
      wedges_per_track = 512;
      mu_shift = 8;
      adapt = 0;
      energy_threshold = 'h4000;
      energy_shift = 10;
      decay = 4;
      dropout_run = 'h10;
      dropout_level = 'h40;
      asperity_level = 'h1C0;
      drift_threshold = 'h200;
      gap_limit = 8;
      flag_enable = 'hF;
      region_drops = 0;
      words = 0;
      state = IDLE;
      banks_busy = 0;
      for (int i = 0; i < 16; i++) begin
        accumulator[i] = 0;
        snapshot[i] = 0;
        energy_count[i] = 0;
        envelope_count[i] = 0;
      end
      accumulator[0] = 256 * 256;
      updates.delete();
      clear_detectors();
      region_open = 0;
      wedge_regions = 0;
      wedge_entries.delete();
      offset = 0;
    endfunction

    function void fabric_reset();
      sample_reset();
      pending.delete();
      list.delete();
      list_overflow = 0;
      generation = 0;
      images.delete();
      save_image();
      pass_done = 0;
      overflow_event = 0;
      last_flush_cycle = -1000000;
      last_flush_row = 0;
      for (int i = 0; i < 4; i++)
        flag_words[i] = 0;
    endfunction

    function void clear_detectors();
      history.delete();
      for (int i = 0; i < taps - 1; i++)
        history.push_back(0);
      window.delete();
      for (int i = 0; i < 16; i++)
        window.push_back(0);
      window_sum = 0;
      envelope = 0;
      run = 0;
    endfunction

    // a sample reset while a flush may be in flight leaves that row unknown
    function void sample_reset_at(longint cycle);
      if (cycle - last_flush_cycle < 64)
        row_known[last_flush_row] = 0;
      sample_reset();
    endfunction

    function void histogram_clear();
      for (int w = 0; w < 512; w++) begin
        row_known[w] = 1;
        for (int b = 0; b < 16; b++) begin
          energy_bins[w][b] = 0;
          envelope_bins[w][b] = 0;
        end
      end
    endfunction

    function void histogram_lost();
      for (int w = 0; w < 512; w++)
        row_known[w] = 0;
    endfunction

    // registers

    function void write_register(int address, bit [31:0] value);
      int index;
      if (address == 'h100) begin
        command(value);
        return;
      end
      if (address < 'h108 || address >= 'h140 + 4 * taps || state != IDLE)
        return;
      case (address)
        'h108: track_register = value[19:0];
        'h10C: wedge_start = value[8:0];
        'h110: wedges_per_track = value[9:0];
        'h114: begin
          mu_shift = value[3:0];
          adapt = value[8];
        end
        'h118: energy_threshold = value[20:0];
        'h11C: energy_shift = value[4:0];
        'h120: begin
          decay = value[3:0];
          dropout_run = value[15:8];
        end
        'h124: begin
          dropout_level = value[9:0];
          asperity_level = value[25:16];
        end
        'h128: drift_threshold = value[16:0];
        'h12C: begin
          gap_limit = value[7:0];
          flag_enable = value[11:8];
        end
        'h130: region_drops = 0;
        'h134: words = 0;
        default: begin
          if (address >= 'h140 && address < 'h140 + 4 * taps) begin
            index = (address - 'h140) / 4;
            accumulator[index] = int'($signed(value[11:0])) * 256;
          end
        end
      endcase
    endfunction

    // expected value of a sample-side register, or -1 where the model has none
    function longint read_register(int address);
      case (address)
        'h100: return 0;
        'h108: return track_register;
        'h10C: return wedge_start;
        'h110: return wedges_per_track;
        'h114: return mu_shift | (adapt << 8);
        'h118: return energy_threshold;
        'h11C: return energy_shift;
        'h120: return decay | (dropout_run << 8);
        'h124: return dropout_level | (asperity_level << 16);
        'h128: return drift_threshold;
        'h12C: return gap_limit | (flag_enable << 8);
        'h130: return region_drops;
        'h134: return longint'(words);
        default: begin
          if (address >= 'h140 && address < 'h140 + 4 * taps)
            return longint'(coefficient((address - 'h140) / 4)) & 'hFFF;
        end
      endcase
      return -1;
    endfunction

    // START is not taken while a histogram clear or BIST runs, nor in the write that starts one
    function void command(bit [31:0] value);
      if (value[1]) begin
        if (state != IDLE)
          stop();
        return;
      end
      if (value[2] && state == IDLE && !banks_busy) begin
        histogram_clear();
        banks_busy = 1;
      end
      if (value[3] && state == IDLE && !banks_busy) begin
        histogram_lost();
        banks_busy = 1;
      end
      if (value[0] && state == IDLE && !banks_busy) begin
        clear_detectors();
        state = WAIT;
      end
    endfunction

    // the bench has read CLEAR_BUSY and BIST_BUSY low
    function void banks_done();
      banks_busy = 0;
    endfunction

    // equalizer

    function int coefficient(int i);
      return accumulator[i] >>> 8;
    endfunction

    function void apply_updates(longint cycle);
      while (updates.size() > 0 && updates[0].cycle <= cycle - 7) begin
        for (int i = 0; i < taps; i++)
          accumulator[i] = saturate(accumulator[i] - updates[0].delta[i], 20);
        void'(updates.pop_front());
      end
    endfunction

    // all updates in flight have reached the taps once the pipeline is idle
    function void settle();
      apply_updates(64'h3FFF_FFFF_FFFF_FFFF);
    endfunction

    function int sign_of(int value);
      return value >= 0 ? 1 : -1;
    endfunction

    function void strobe(longint cycle);
      if (state == WAIT) begin
        apply_updates(cycle);
        for (int i = 0; i < taps; i++)
          snapshot[i] = coefficient(i);
        state = SCAN;
        track = track_register;
        wedge = wedge_start;
        open_wedge();
      end else if (state == SCAN) begin
        close_wedge(cycle);
        wedge = next_wedge(wedge);
        open_wedge();
      end
    endfunction

    function int next_wedge(int number);
      int limit;
      limit = (wedges_per_track == 0 || wedges_per_track > 512) ? 512 : wedges_per_track;
      if (number + 1 >= limit)
        return 0;
      return (number + 1) % 512;
    endfunction

    function void open_wedge();
      offset = 0;
      region_open = 0;
      wedge_regions = 0;
      wedge_entries.delete();
      for (int b = 0; b < 16; b++) begin
        energy_count[b] = 0;
        envelope_count[b] = 0;
      end
    endfunction

    function void close_wedge(longint cycle);
      wedge_record record;
      if (region_open)
        close_region();
      for (int b = 0; b < 16; b++) begin
        energy_bins[wedge][b] = energy_bins[wedge][b] + energy_count[b] > BIN_MAX ? BIN_MAX : energy_bins[wedge][b] + energy_count[b];
        envelope_bins[wedge][b] = envelope_bins[wedge][b] + envelope_count[b] > BIN_MAX ? BIN_MAX : envelope_bins[wedge][b] + envelope_count[b];
      end
      last_flush_cycle = cycle;
      last_flush_row = wedge;
      if (wedge_entries.size() > 0) begin
        record = new();
        record.track = track;
        record.wedge = wedge;
        record.entries = wedge_entries;
        pending.push_back(record);
      end
      wedge_entries.delete();
    endfunction

    function void stop();
      if (state == SCAN)
        close_wedge(now);
      state = IDLE;
    endfunction

    function void word(longint cycle, bit [23:0] data);
      int x[$];
      int y;
      int decision;
      int error[4];
      int sum[16];
      int full;
      int base;
      int energy;
      int level;
      int distance;
      int flags;
      int scaled;
      int severity;
      int energy_bin;
      int envelope_bin;
      int decayed;
      tap_update update;

      if (state == IDLE)
        return;

      apply_updates(cycle);

      x = history;
      for (int k = 0; k < 4; k++)
        x.push_back(sample_of(data, k));
      base = taps - 1;

      // equalizer and slicer
      for (int k = 0; k < 4; k++) begin
        full = 0;
        for (int i = 0; i < taps; i++)
          full += coefficient(i) * x[base + k - i];
        y = saturate((full + 128) >>> 8, 8);
        decision = y > 8 ? 2 : (y < -8 ? -2 : 0);
        error[k] = saturate(y - 8 * decision, 8);
      end

      // drift uses the coefficients that equalized this word
      distance = 0;
      for (int i = 0; i < taps; i++)
        distance += magnitude(coefficient(i) - snapshot[i]);

      // sign-data update, reaching the taps seven cycles later
      if (adapt) begin
        update = new();
        update.cycle = cycle;
        for (int i = 0; i < 16; i++)
          update.delta[i] = 0;
        for (int i = 0; i < taps; i++) begin
          sum[i] = 0;
          for (int k = 0; k < 4; k++)
            sum[i] += error[k] * sign_of(x[base + k - i]);
          update.delta[i] = (sum[i] * 256) >>> mu_shift;
        end
        updates.push_back(update);
      end

      for (int k = 0; k < 4; k++)
        x.pop_front();
      history = x;

      // energy
      energy = 0;
      for (int k = 0; k < 4; k++)
        energy += error[k] * error[k];
      window_sum = window_sum - window[0] + energy;
      void'(window.pop_front());
      window.push_back(energy);
      scaled = window_sum >> (energy_shift > 20 ? 20 : energy_shift);
      energy_bin = scaled > 15 ? 15 : scaled;
      severity = scaled > 63 ? 63 : scaled;

      // envelope
      level = 0;
      for (int k = 0; k < 4; k++)
        if (16 * magnitude(sample_of(data, k)) > level)
          level = 16 * magnitude(sample_of(data, k));
      decayed = envelope - (envelope >> decay) - 1;
      envelope = level > decayed ? level : decayed;
      if (envelope < dropout_level)
        run = run < 255 ? run + 1 : 255;
      else
        run = 0;
      envelope_bin = envelope >> 6;

      flags = 0;
      if (window_sum > energy_threshold)
        flags |= 1;
      if (run >= dropout_run)
        flags |= 2;
      if (envelope > asperity_level)
        flags |= 4;
      if (distance > drift_threshold)
        flags |= 8;

      last_flags = flags;
      last_severity = severity;
      last_distance = distance;

      if (state != SCAN)
        return;

      for (int f = 0; f < 4; f++)
        if (flags[f])
          flag_words[f]++;

      // histogram counters
      if (energy_count[energy_bin] < COUNTER_MAX)
        energy_count[energy_bin]++;
      if (envelope_count[envelope_bin] < COUNTER_MAX)
        envelope_count[envelope_bin]++;
      words++;

      region_step(flags & flag_enable, severity);

      if (offset < OFFSET_MAX)
        offset++;
    endfunction

    // region builder

    function void region_step(int flags, int severity);
      int limit;
      limit = gap_limit == 0 ? 1 : gap_limit;
      if (region_open) begin
        if (flags != 0) begin
          if (offset - region_first >= LENGTH_MAX) begin
            close_region();
            open_region(flags, severity);
          end else begin
            region_last = offset;
            region_flags |= flags;
            if (severity > region_severity)
              region_severity = severity;
            region_gap = 0;
          end
        end else begin
          region_gap++;
          if (region_gap >= limit)
            close_region();
        end
      end else if (flags != 0) begin
        open_region(flags, severity);
      end
    endfunction

    function void open_region(int flags, int severity);
      region_open = 1;
      region_first = offset;
      region_last = offset;
      region_flags = flags;
      region_severity = severity;
      region_gap = 0;
    endfunction

    function void close_region();
      region_open = 0;
      if (wedge_regions >= WEDGE_REGIONS) begin
        if (region_drops < 65535)
          region_drops++;
        return;
      end
      wedge_regions++;
      wedge_entries.push_back(make_entry(track, wedge, region_first, region_last - region_first + 1,
                                         region_flags, region_severity));
    endfunction

    // merge

    function void save_image();
      list_image image;
      image = new();
      image.entries = list;
      images.push_back(image);
    endfunction

    function void list_clear();
      list.delete();
      generation++;
      save_image();
    endfunction

    function void merge_next();
      wedge_record record;
      bit [63:0] stream[$];
      bit [63:0] merged[$];
      bit [63:0] held;
      bit [63:0] candidate;
      int old_index;
      int new_index;
      int dropped;
      int held_end;
      int candidate_end;
      int joined_end;
      bit take_old;

      record = pending.pop_front();
      old_index = 0;
      new_index = 0;
      while (old_index < list.size() || new_index < record.entries.size()) begin
        if (old_index >= list.size())
          take_old = 0;
        else if (new_index >= record.entries.size())
          take_old = 1;
        else
          take_old = list[old_index][63:22] <= record.entries[new_index][63:22];
        if (take_old) begin
          stream.push_back(list[old_index]);
          old_index++;
        end else begin
          stream.push_back(record.entries[new_index]);
          new_index++;
        end
      end

      dropped = 0;
      for (int n = 0; n < stream.size(); n++) begin
        candidate = stream[n];
        if (n == 0) begin
          held = candidate;
          continue;
        end
        held_end = held[34:22] + held[21:10] - 1;
        candidate_end = candidate[34:22] + candidate[21:10] - 1;
        joined_end = candidate_end > held_end ? candidate_end : held_end;
        if (candidate[63:35] == held[63:35] && candidate[34:22] <= held_end &&
            joined_end - held[34:22] + 1 <= LENGTH_MAX) begin
          held[21:10] = joined_end - held[34:22] + 1;
          held[9:6] = held[9:6] | candidate[9:6];
          if (candidate[5:0] > held[5:0])
            held[5:0] = candidate[5:0];
        end else begin
          if (merged.size() < LIST_SIZE)
            merged.push_back(held);
          else
            dropped++;
          held = candidate;
        end
      end
      if (stream.size() > 0) begin
        if (merged.size() < LIST_SIZE)
          merged.push_back(held);
        else
          dropped++;
      end

      list = merged;
      list_overflow = list_overflow + dropped > 65535 ? 65535 : list_overflow + dropped;
      if (dropped > 0)
        overflow_event = 1;
      pass_done = 1;
      generation++;
      save_image();
    endfunction

    function void merge_all();
      while (pending.size() > 0)
        merge_next();
    endfunction

    // after a reset, the passes that completed are those the generation shows
    function bit resolve(int observed_generation);
      while (generation < observed_generation && pending.size() > 0)
        merge_next();
      pending.delete();
      return generation == observed_generation;
    endfunction

    function bit [63:0] image_entry(int image_generation, int index);
      if (image_generation < 0 || image_generation >= images.size())
        return 64'hDEAD_DEAD_DEAD_DEAD;
      if (index >= images[image_generation].entries.size())
        return 0;
      return images[image_generation].entries[index];
    endfunction

    function int image_count(int image_generation);
      if (image_generation < 0 || image_generation >= images.size())
        return -1;
      return images[image_generation].entries.size();
    endfunction

    // histogram row of macro m as the bus reads it
    function bit [63:0] histogram_row(int macro, int row);
      bit [63:0] value;
      int bin;
      for (int j = 0; j < 4; j++) begin
        bin = 4 * (macro % 4) + j;
        if (macro < 4)
          value[16*j +: 16] = energy_bins[row][bin];
        else
          value[16*j +: 16] = envelope_bins[row][bin];
      end
      return value;
    endfunction

  endclass

endpackage
