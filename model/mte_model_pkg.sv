package mte_model_pkg;

  localparam int COLUMNS = 256;
  localparam int ROWS = 128;
  localparam int LANES = 4;
  localparam int GROUPS = 64;
  localparam int REGIONS = 15;
  localparam int WORD_ROWS = 32;
  localparam int OFFSET_RESET = 0;
  localparam int GAIN_RESET = 128;
  localparam int COUNT_MAX = 65535;
  localparam longint unsigned TOTAL_MAX = 64'hffff_ffff;

  // lane l of a group in [15l+14:15l], bit r-1 for region r
  typedef logic [14:0] region_mask_t;
  typedef logic [15*LANES-1:0] group_mask_t;

  localparam int TAPS[8] = '{-3, 12, -37, 156, 156, -37, 12, -3};

  // scaler: code x, OFFSET and GAIN as written to the registers
  function automatic int scale(int x, int offset, int gain);
    int d;
    int p;
    int s;
    d = (x & 10'h3ff) - (offset & 10'h3ff);
    p = d * (gain & 12'hfff);
    s = (p + 512) >>> 10;
    if (s < -512) s = -512;
    if (s > 511) s = 511;
    return s;
  endfunction

  // half-band midpoint of eight scaled samples s[j-3] to s[j+4]
  function automatic int midpoint(int window[8]);
    int a;
    a = 0;
    for (int i = 0; i < 8; i++) a += TAPS[i] * window[i];
    return (a + 128) >>> 8;
  endfunction

  function automatic int clamp_row(int v);
    if (v < 0) return 0;
    if (v > ROWS - 1) return ROWS - 1;
    return v;
  endfunction

  // words of a span, first and last
  function automatic int first_word(int lo);
    return lo >> 5;
  endfunction

  function automatic int last_word(int hi);
    return hi >> 5;
  endfunction

  function automatic int span_words(int lo, int hi);
    return (hi >> 5) - (lo >> 5) + 1;
  endfunction

  // mask word layout helpers
  function automatic int mask_bank(int column);
    return column % LANES;
  endfunction

  function automatic int mask_address(int column, int word);
    return ((column >> 2) << 2) | word;
  endfunction

  // one record: raw codes in, points and spans out
  class mte_record;
    int code[$];
    bit [19:0] pair_data[$];
    int offset;
    int gain;
    int switch_pair = -1;
    int switch_offset;
    int switch_gain;
    int scaled[];
    int point[];
    int lo[];
    int hi[];

    function new(int offset = OFFSET_RESET, int gain = GAIN_RESET);
      this.offset = offset;
      this.gain = gain;
    endfunction

    function void add_pair(int first, int second);
      code.push_back(first & 10'h3ff);
      code.push_back(second & 10'h3ff);
      pair_data.push_back({10'(second), 10'(first)});
    endfunction

    function int pairs();
      return pair_data.size();
    endfunction

    function int samples();
      return code.size();
    endfunction

    // scaled sample with extension by repetition
    function int sample(int j);
      int last;
      last = scaled.size() - 1;
      if (j < 0) return scaled[0];
      if (j > last) return scaled[last];
      return scaled[j];
    endfunction

    // call after the last add_pair
    function void build();
      int n;
      int window[8];
      n = code.size();
      scaled = new[n];
      point = new[2 * n];
      lo = new[2 * n];
      hi = new[2 * n];
      for (int j = 0; j < n; j++) begin
        if (switch_pair >= 0 && j >= 2 * switch_pair) scaled[j] = scale(code[j], switch_offset, switch_gain);
        else scaled[j] = scale(code[j], offset, gain);
      end
      for (int j = 0; j < n; j++) begin
        for (int i = 0; i < 8; i++) window[i] = sample(j - 3 + i);
        point[2 * j] = clamp_row(scaled[j]);
        point[2 * j + 1] = clamp_row(midpoint(window));
      end
      for (int i = 0; i < 2 * n; i++) begin
        if (i == 0 || i % COLUMNS == 0) begin
          lo[i] = point[i];
          hi[i] = point[i];
        end else begin
          lo[i] = (point[i - 1] < point[i]) ? point[i - 1] : point[i];
          hi[i] = (point[i - 1] < point[i]) ? point[i] : point[i - 1];
        end
      end
    endfunction

    // the same samples, scaled with new values from pair k on
    function mte_record switched(int k, int new_offset, int new_gain);
      mte_record copy;
      copy = new(offset, gain);
      copy.code = code;
      copy.pair_data = pair_data;
      copy.switch_pair = k;
      copy.switch_offset = new_offset;
      copy.switch_gain = new_gain;
      copy.build();
      return copy;
    endfunction

    function int column(int i);
      return i % COLUMNS;
    endfunction

    // group g is pair g, column group g mod 64
    function int column_group(int g);
      return g % GROUPS;
    endfunction

    function int window_of(int g);
      return g / GROUPS;
    endfunction

    function int words(int i);
      return span_words(lo[i], hi[i]);
    endfunction

    // last pair that group g depends on
    function int completing_pair(int g);
      int n;
      n = pairs();
      return (g + 2 < n) ? g + 2 : n - 1;
    endfunction

    // groups completed by accepting pair k (excluding the last pair's feed)
    function bit completes_group(int k);
      return k >= 2;
    endfunction

    // extra words of each bank in window w
    function void extra_words(int w, output int extra[LANES]);
      int first;
      int last;
      for (int b = 0; b < LANES; b++) extra[b] = 0;
      first = w * COLUMNS;
      last = first + COLUMNS - 1;
      if (last > 2 * code.size() - 1) last = 2 * code.size() - 1;
      for (int i = first; i <= last; i++) extra[i % LANES] += words(i) - 1;
    endfunction

    // per-bank window cost C = 64 + max over b of X[b]
    function int window_cost(int w);
      int extra[LANES];
      int worst;
      extra_words(w, extra);
      worst = 0;
      for (int b = 0; b < LANES; b++) if (extra[b] > worst) worst = extra[b];
      return GROUPS + worst;
    endfunction

    // every span of window w within one word
    function bit all_single(int w);
      int last;
      last = (w + 1) * COLUMNS - 1;
      if (last > 2 * code.size() - 1) last = 2 * code.size() - 1;
      for (int i = w * COLUMNS; i <= last; i++) if (words(i) != 1) return 0;
      return 1;
    endfunction
  endclass

  // region IDs of the 256 x 128 pixels
  class mte_mask;
    bit [3:0] region[COLUMNS][ROWS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < COLUMNS; c++)
        for (int r = 0; r < ROWS; r++) region[c][r] = 0;
    endfunction

    function void set_pixel(int column, int row, int id);
      region[column][row] = 4'(id);
    endfunction

    // 128-bit mask word of rows 32w to 32w+31
    function bit [127:0] word(int column, int w);
      bit [127:0] data;
      for (int q = 0; q < WORD_ROWS; q++) data[4 * q +: 4] = region[column][WORD_ROWS * w + q];
      return data;
    endfunction

    function void set_word(int column, int w, bit [127:0] data);
      for (int q = 0; q < WORD_ROWS; q++) region[column][WORD_ROWS * w + q] = data[4 * q +: 4];
    endfunction

    // part p of a word, as MASK_DATAp and MASK_READ carry it
    function bit [31:0] part(int column, int w, int p);
      bit [127:0] data;
      data = word(column, w);
      return data[32 * p +: 32];
    endfunction

    // word address of MASK_COMMIT and bits [11:2] of MASK_READ
    function int commit_address(int column, int w);
      return (column << 2) | w;
    endfunction

    // region-hit mask of a column over rows lo to hi
    function region_mask_t hits(int column, int lo, int hi);
      region_mask_t mask;
      mask = '0;
      for (int r = lo; r <= hi; r++) if (region[column][r] != 0) mask[region[column][r] - 1] = 1'b1;
      return mask;
    endfunction

    // the four lane masks of group g of a record
    function group_mask_t group_hits(mte_record rec, int g);
      group_mask_t mask;
      int i;
      for (int l = 0; l < LANES; l++) begin
        i = LANES * g + l;
        mask[15 * l +: 15] = hits(rec.column(i), rec.lo[i], rec.hi[i]);
      end
      return mask;
    endfunction
  endclass

  // number of lanes of a group mask that report region r
  function automatic int lanes_with(group_mask_t mask, int r);
    int n;
    n = 0;
    for (int l = 0; l < LANES; l++) n += mask[15 * l + r - 1];
    return n;
  endfunction

  // 16-bit saturating counts of one channel, regions 1 to 15 by column group
  class mte_counts;
    int unsigned count[16][GROUPS];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      for (int r = 0; r < 16; r++)
        for (int g = 0; g < GROUPS; g++) count[r][g] = 0;
    endfunction

    function void add_group(int column_group, group_mask_t mask);
      for (int r = 1; r <= REGIONS; r++) count[r][column_group] = add_count(count[r][column_group], lanes_with(mask, r));
    endfunction

    function void write(int r, int column_group, int unsigned value);
      count[r][column_group] = value & 16'hffff;
    endfunction

    function void clear_group(int column_group);
      for (int r = 1; r <= REGIONS; r++) count[r][column_group] = 0;
    endfunction

    function int unsigned read(int r, int column_group);
      return count[r][column_group];
    endfunction
  endclass

  function automatic int unsigned add_count(int unsigned value, int increment);
    longint unsigned sum;
    sum = longint'(value) + longint'(increment);
    return (sum > COUNT_MAX) ? COUNT_MAX : int'(sum);
  endfunction

  function automatic int unsigned add_total(int unsigned value, int increment);
    longint unsigned sum;
    sum = longint'(value) + longint'(increment);
    return (sum > TOTAL_MAX) ? 32'hffff_ffff : int'(sum);
  endfunction

  // 32-bit saturating totals over all channels
  class mte_totals;
    int unsigned total[16];

    function new();
      for (int r = 0; r < 16; r++) total[r] = 0;
    endfunction

    // one cycle: the group masks reaching the hub, invalid ones as zero
    function void add_cycle(group_mask_t masks[8]);
      int increment;
      for (int r = 1; r <= REGIONS; r++) begin
        increment = 0;
        for (int k = 0; k < 8; k++) increment += lanes_with(masks[k], r);
        total[r] = add_total(total[r], increment);
      end
    endfunction

    function void write(int r, int unsigned value);
      total[r] = value;
    endfunction
  endclass

  // trig_hit of one channel for one group reaching the hub
  function automatic bit trig_hit(group_mask_t mask, bit [14:0] region_enable, bit channel_enable);
    bit hit;
    hit = 0;
    for (int l = 0; l < LANES; l++) hit |= |(mask[15 * l +: 15] & region_enable);
    return hit & channel_enable;
  endfunction

  // trig_fail of the next cycle; a hit wins over a clear
  function automatic bit trig_fail_next(bit fail, bit [7:0] trig_hits, bit clear);
    return (|trig_hits) | (fail & ~clear);
  endfunction

endpackage
