package sad_ref_pkg;

  // Must equal the default of LANE_LAGS in sad_lane, which the bench cannot read.
  localparam int LAGS = 17;
  localparam int KERNEL = 64;
  localparam int STEP = 16;
  localparam int WINDOW = KERNEL + LAGS - 1;
  localparam int MIN_BEATS = 32;
  localparam int MAX_BEATS = 256;
  localparam int LIMIT_MAX = 119;
  localparam int SAD_NONE = 18'h3FFFF;

  typedef logic [95:0] beat_t;
  typedef logic [32:0] word_t;  // {disp_last, disp_data}

  function automatic int sample(input beat_t beat, input int index, input bit tracking);
    logic [11:0] raw;
    raw = beat[(tracking ? 48 : 0) + 12*index +: 12];
    return int'($signed(raw));
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int stored_limit(input int written);
    return (written > LIMIT_MAX) ? LIMIT_MAX : written;
  endfunction

  // Beats kept by the lane, or 0 for a line that is dropped
  function automatic int kept_beats(input int beats);
    if (beats < MIN_BEATS)
      return 0;
    return (beats > MAX_BEATS) ? MAX_BEATS : beats;
  endfunction

  function automatic int depth_count(input int beats);
    int samples;
    samples = 4 * kept_beats(beats);
    if (samples == 0)
      return 0;
    return (samples - KERNEL) / STEP + 1;
  endfunction

  // Sub-sample fraction in 1/256, rounded half away from zero
  function automatic int fraction(input int sad_prev, input int sad_min, input int sad_next, input bit at_edge);
    int numerator;
    int denominator;
    int quotient;
    numerator   = sad_prev - sad_next;
    denominator = sad_prev + sad_next - 2 * sad_min;
    if (at_edge || denominator == 0)
      return 0;
    quotient = (256 * magnitude(numerator) + denominator) / (2 * denominator);
    return (numerator < 0) ? -quotient : quotient;
  endfunction

  // STIMULUS
  // Own generator, so a seed gives the same stimulus in every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_between(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic int clip12(input int value);
    return clamp(value, -2048, 2047);
  endfunction

  // Reference texture of a kind (0 noise, 1 smooth noise, 2 low-level noise,
  // 3 flat, 4 rising ramp, 5 falling ramp), and a tracking line that follows
  // it shifted by shift_quarters/4 samples plus slope_quarters/4 per 64
  // samples. Noise with no shift gives an unrelated tracking line.
  function automatic void make_line(inout int unsigned state, input int beats_count, input int kind,
                                    input int shift_quarters, input int slope_quarters, output beat_t beats[]);
    /*verilator no_inline_task*/
    int samples;
    int texture[];
    int reference[];
    int tracking[];
    int offset;
    int level;
    samples = 4 * beats_count;
    texture = new[samples + 512];
    reference = new[samples];
    tracking = new[samples];
    level = 0;
    foreach (texture[i]) begin
      case (kind)
        0: texture[i] = random_between(state, -2048, 2047);
        1: begin
          level = clip12(level - level / 16 + random_between(state, -300, 300));
          texture[i] = level;
        end
        2: texture[i] = random_between(state, 0, 3);
        3: texture[i] = 700;
        4: texture[i] = clip12(2 * i - 1536 + random_between(state, -3, 3));
        default: texture[i] = clip12(1536 - 2 * i + random_between(state, -3, 3));
      endcase
    end
    offset = 256;
    for (int k = 0; k < samples; k++) begin
      int position;
      int whole;
      int part;
      reference[k] = texture[offset + k];
      position = 4 * (offset + k) + shift_quarters + (slope_quarters * k) / 64;
      whole = clamp(position >>> 2, 0, samples + 510);
      part = position & 3;
      tracking[k] = clip12((texture[whole] * (4 - part) + texture[whole + 1] * part + 2) >>> 2);
      if (kind == 1)
        tracking[k] = clip12(tracking[k] + random_between(state, -8, 8));
      if (kind == 0 && shift_quarters == 0 && slope_quarters == 0)
        tracking[k] = random_between(state, -2048, 2047);
    end

    beats = new[beats_count];
    foreach (beats[b])
      for (int i = 0; i < 4; i++) begin
        beats[b][12*i +: 12]      = reference[4*b+i][11:0];
        beats[b][48 + 12*i +: 12] = tracking[4*b+i][11:0];
      end
  endfunction

  // MODEL
  // Output words of one line pair. The line's beats are beats[first +: count];
  // limit is the stored CTRL.center_limit the line runs with.
  function automatic void line_words(input beat_t beats[], input int first, input int count,
                                     input int limit, output word_t words[$]);
    /*verilator no_inline_task*/
    int samples;
    int depths;
    int reference[];
    int tracking[];
    int center;
    int sad[LAGS];

    words.delete();
    depths = depth_count(count);
    if (depths == 0)
      return;
    samples = 4 * kept_beats(count);
    reference = new[samples];
    tracking = new[samples];
    for (int b = 0; b < samples / 4; b++)
      for (int i = 0; i < 4; i++) begin
        reference[4*b+i] = sample(beats[first+b], i, 1'b0);
        tracking[4*b+i]  = sample(beats[first+b], i, 1'b1);
      end

    center = 0;
    for (int d = 0; d < depths; d++) begin
      int kernel_start;
      int window_start;
      int best;
      int best_lag;
      int lag;
      int sad_prev;
      int sad_next;
      int displacement;
      bit at_edge;
      logic [15:0] disp_field;
      logic [15:0] sad_field;

      // SAD of every lag
      kernel_start = STEP * d;
      window_start = clamp(kernel_start + center - LAGS / 2, 0, samples - WINDOW);
      for (int j = 0; j < LAGS; j++) begin
        sad[j] = 0;
        for (int k = 0; k < KERNEL; k++)
          sad[j] += magnitude(tracking[kernel_start+k] - reference[window_start+j+k]);
      end

      // Minimum, ties to the displacement nearest the center, then the lower one
      best = 0;
      best_lag = window_start - kernel_start;
      for (int j = 1; j < LAGS; j++) begin
        lag = window_start + j - kernel_start;
        if (sad[j] < sad[best] ||
            (sad[j] == sad[best] && magnitude(lag - center) < magnitude(best_lag - center))) begin
          best = j;
          best_lag = lag;
        end
      end

      // Fit and output word
      at_edge = (best == 0) || (best == LAGS - 1);
      sad_prev = (best == 0) ? SAD_NONE : sad[best-1];
      sad_next = (best == LAGS - 1) ? SAD_NONE : sad[best+1];
      displacement = best_lag * 256 + fraction(sad_prev, sad[best], sad_next, at_edge);
      disp_field = displacement[15:0];
      sad_field = (sad[best] > 65535) ? 16'hFFFF : sad[best][15:0];
      words.push_back({d == depths - 1, disp_field, sad_field});

      center = clamp(best_lag, -limit, limit);
    end
  endfunction

endpackage
