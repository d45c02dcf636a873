// =============================================================================
// buhl_la_model.sv : reference model of the SINR and MCS predictor
// =============================================================================
package buhl_la_model_pkg;

  // ===========================================================================
  // Fixed tables
  // ===========================================================================

  localparam int EXP_BASE [64] = '{
    65519, 65515, 65512, 65508, 65503, 65496, 65489, 65481,
    65471, 65458, 65444, 65427, 65407, 65382, 65354, 65320,
    65279, 65231, 65173, 65105, 65025, 64928, 64814, 64679,
    64518, 64328, 64102, 63835, 63518, 63144, 62701, 62179,
    61564, 60840, 59991, 58996, 57834, 56482, 54916, 53109,
    51038, 48680, 46017, 43040, 39748, 36160, 32313, 28266,
    24108, 19952, 15932, 12192,  8869,  6074,  3873,  2268,
     1200,   563,   228,    78,    21,     4,     0,     0
  };

  localparam int EXP_SLOPE [64] = '{
        4,     3,     4,     5,     7,     7,     8,    10,
       13,    14,    17,    20,    25,    28,    34,    41,
       48,    58,    68,    80,    97,   114,   135,   161,
      190,   226,   267,   317,   374,   443,   522,   615,
      724,   849,   995,  1162,  1352,  1566,  1807,  2071,
     2358,  2663,  2977,  3292,  3588,  3847,  4047,  4158,
     4156,  4020,  3740,  3323,  2795,  2201,  1605,  1068,
      637,   335,   150,    57,    17,     4,     0,     0
  };

  localparam int LOG_CORRECTION [16] = '{
    3, 9, 13, 17, 19, 21, 21, 21, 21, 20, 18, 16, 13, 9, 6, 2
  };

  localparam int RATE [14] = '{
    6, 12, 18, 24, 36, 48, 54, 60, 72, 80, 90, 100, 108, 120
  };

  localparam int OFFSET_MIN = -2048;
  localparam int OFFSET_MAX = 2047;
  localparam int MCS_TOP    = 13;

  // ===========================================================================
  // Arithmetic
  // ===========================================================================

  // truncating log2 with 8 fraction bits
  function automatic int log2_fixed(longint unsigned value);
    int position;
    int fraction;
    if (value <= 64'd1) return 0;
    position = 63;
    while (value[position] == 1'b0) position--;
    if (position >= 8) fraction = int'((value >> (position - 8)) & 64'hff);
    else fraction = int'((value << (8 - position)) & 64'hff);
    return 256 * position + fraction + LOG_CORRECTION[fraction >> 4];
  endfunction

  // one lane: saturate s - c' and look up 65535 exp(-2^x)
  function automatic int compress(int sinr, int broadcast);
    int x;
    int segment;
    int fraction;
    x = sinr - broadcast;
    if (x < -3072) x = -3072;
    if (x > 1023) x = 1023;
    segment = (x + 3072) >> 6;
    fraction = (x + 3072) & 63;
    return EXP_BASE[segment] - ((EXP_SLOPE[segment] * fraction) >> 6);
  endfunction

  function automatic int saturate16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int saturate_offset(int value);
    if (value > OFFSET_MAX) return OFFSET_MAX;
    if (value < OFFSET_MIN) return OFFSET_MIN;
    return value;
  endfunction

  function automatic int signed13(int value);
    logic [12:0] bits;
    bits = value[12:0];
    return int'($signed(bits));
  endfunction

  function automatic int signed16(int value);
    logic [15:0] bits;
    bits = value[15:0];
    return int'($signed(bits));
  endfunction

  // SINR of one tone group, three signed 16-bit log2 values
  function automatic void tone_sinr(input logic [383:0] word, input int unsigned noise,
                                    output int s0, output int s1, output int s2);
    longint h_re [2][4];
    longint h_im [2][4];
    longint v_re [4][2];
    longint v_im [4][2];
    longint e_re [2][2];
    longint e_im [2][2];
    longint sum_re;
    longint sum_im;
    longint g11;
    longint g22;
    longint g12_re;
    longint g12_im;
    longint det;
    longint n;
    logic [11:0] h_bits;
    logic [9:0]  v_bits;

    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        h_bits = word[24 * (4 * r + k) +: 12];
        h_re[r][k] = longint'($signed(h_bits));
        h_bits = word[24 * (4 * r + k) + 12 +: 12];
        h_im[r][k] = longint'($signed(h_bits));
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 2; c++) begin
        v_bits = word[192 + 20 * (2 * k + c) +: 10];
        v_re[k][c] = longint'($signed(v_bits));
        v_bits = word[192 + 20 * (2 * k + c) + 10 +: 10];
        v_im[k][c] = longint'($signed(v_bits));
      end
    end

    // effective channel, rounded half-up
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        sum_re = 0;
        sum_im = 0;
        for (int k = 0; k < 4; k++) begin
          sum_re += h_re[r][k] * v_re[k][c] - h_im[r][k] * v_im[k][c];
          sum_im += h_re[r][k] * v_im[k][c] + h_im[r][k] * v_re[k][c];
        end
        e_re[r][c] = (sum_re + 256) >>> 9;
        e_im[r][c] = (sum_im + 256) >>> 9;
      end
    end

    // Gram matrix
    g11 = e_re[0][0] * e_re[0][0] + e_im[0][0] * e_im[0][0] + e_re[1][0] * e_re[1][0] + e_im[1][0] * e_im[1][0];
    g22 = e_re[0][1] * e_re[0][1] + e_im[0][1] * e_im[0][1] + e_re[1][1] * e_re[1][1] + e_im[1][1] * e_im[1][1];
    g12_re = e_re[0][0] * e_re[0][1] + e_im[0][0] * e_im[0][1] + e_re[1][0] * e_re[1][1] + e_im[1][0] * e_im[1][1];
    g12_im = e_re[0][0] * e_im[0][1] - e_im[0][0] * e_re[0][1] + e_re[1][0] * e_im[1][1] - e_im[1][0] * e_re[1][1];
    det = g11 * g22 - (g12_re * g12_re + g12_im * g12_im);
    n = longint'(noise);

    s0 = signed16(log2_fixed(g11) - log2_fixed(n));
    s1 = signed16(log2_fixed(n * g11 + det) - log2_fixed(n) - log2_fixed(n + g22));
    s2 = signed16(log2_fixed(n * g22 + det) - log2_fixed(n) - log2_fixed(n + g11));
  endfunction

  // ===========================================================================
  // Register table
  // ===========================================================================

  class la_table;
    int          calibration [2][14];
    int unsigned threshold [2][14];
    int unsigned step_up;
    int unsigned step_down;

    function la_table copy();
      la_table other = new();
      other.calibration = calibration;
      other.threshold = threshold;
      other.step_up = step_up;
      other.step_down = step_down;
      return other;
    endfunction

    function bit same(la_table other);
      return other.calibration == calibration && other.threshold == threshold
             && other.step_up == step_up && other.step_down == step_down;
    endfunction

    // staged register at a table address, as read over the ring
    function bit holds(int address);
      int index;
      index = address & 15;
      if (address == 'h40) return 1'b1;
      return address < 'h40 && index < 14;
    endfunction

    function int unsigned read(int address);
      int index;
      index = address & 15;
      case (address >> 4)
        0: return calibration[0][index] & 'hffff;
        1: return calibration[1][index] & 'hffff;
        2: return threshold[0][index];
        3: return threshold[1][index];
        default: return (step_down << 8) | step_up;
      endcase
    endfunction

    function void write(int address, int unsigned data);
      int index;
      index = address & 15;
      case (address >> 4)
        0: calibration[0][index] = signed16(data);
        1: calibration[1][index] = signed16(data);
        2: threshold[0][index] = data & 'h3ff_ffff;
        3: threshold[1][index] = data & 'h3ff_ffff;
        default: begin
          step_up = data & 'hff;
          step_down = (data >> 8) & 'hff;
        end
      endcase
    endfunction
  endclass

  // ACK, NACK and set-offset reports on the offset field
  function automatic int report_offset(int offset, int op, int value, la_table active);
    case (op)
      0: return saturate_offset(offset - int'(active.step_down));
      1: return saturate_offset(offset + int'(active.step_up));
      2: return saturate_offset(signed13(value));
      default: return offset;
    endcase
  endfunction

  // ===========================================================================
  // Sounded user
  // ===========================================================================

  class la_user;
    int          number;
    int          scode;
    int          subchannels;
    int unsigned noise [16];
    logic [383:0] tones [];
    int          sinr [3][];
    logic [127:0] beat_data [$];
    bit          beat_last [$];
    bit          malformed;

    function new(int number, int scode);
      this.number = number;
      this.scode = scode;
      subchannels = scode <= 4 ? (1 << scode) : 0;
      tones = new[32 * subchannels];
      for (int kind = 0; kind < 3; kind++) sinr[kind] = new[32 * subchannels];
      foreach (noise[i]) noise[i] = 0;
      malformed = scode > 4;
    endfunction

    function void compute();
      int s0;
      int s1;
      int s2;
      for (int t = 0; t < 32 * subchannels; t++) begin
        tone_sinr(tones[t], noise[t >> 5], s0, s1, s2);
        sinr[0][t] = s0;
        sinr[1][t] = s1;
        sinr[2][t] = s2;
      end
    endfunction

    // well-formed stream, with filler in the bits that the block ignores
    function void fill_beats(logic [127:0] filler);
      logic [127:0] beat;
      logic [383:0] word;
      beat_data.delete();
      beat_last.delete();
      beat = filler;
      beat[5:0] = number[5:0];
      beat[8:6] = scode[2:0];
      beat_data.push_back(beat);
      for (int half = 0; half < 2; half++) begin
        beat = {filler[63:0], filler[127:64]};
        for (int i = 0; i < 8; i++)
          if (8 * half + i < subchannels) beat[16 * i +: 16] = noise[8 * half + i][15:0];
        beat_data.push_back(beat);
      end
      for (int t = 0; t < 32 * subchannels; t++) begin
        word = tones[t];
        for (int j = 0; j < 3; j++) beat_data.push_back(word[128 * j +: 128]);
      end
      foreach (beat_data[i]) beat_last.push_back(i == beat_data.size() - 1);
    endfunction
  endclass

  // ===========================================================================
  // Decision record
  // ===========================================================================

  typedef struct {
    int user;
    int scode;
    bit error;
    bit mcs_valid;
    bit streams;
    int mcs;
    int mcs_1ss;
    bit pass_1ss;
    int mcs_2ss;
    bit pass_2ss;
    int cand_1ss;
    int cand_2ss;
    int offset;
    int sequence_number;
    int rating [16];
    int total_1ss;
    int total_2ss;
    int level [16];
  } la_record;

  function automatic logic [255:0] pack_record(la_record r);
    logic [255:0] d;
    d = '0;
    d[5:0]     = r.user[5:0];
    d[8:6]     = r.scode[2:0];
    d[9]       = r.error;
    d[10]      = r.mcs_valid;
    d[11]      = r.streams;
    d[15:12]   = r.mcs[3:0];
    d[19:16]   = r.mcs_1ss[3:0];
    d[20]      = r.pass_1ss;
    d[24:21]   = r.mcs_2ss[3:0];
    d[25]      = r.pass_2ss;
    d[29:26]   = r.cand_1ss[3:0];
    d[33:30]   = r.cand_2ss[3:0];
    d[46:34]   = r.offset[12:0];
    d[63:47]   = r.sequence_number[16:0];
    for (int i = 0; i < 16; i++) begin
      d[64 + 2 * i +: 2]  = r.rating[i][1:0];
      d[160 + 6 * i +: 6] = r.level[i][5:0];
    end
    d[120:96]  = r.total_1ss[24:0];
    d[153:128] = r.total_2ss[25:0];
    return d;
  endfunction

  function automatic la_record blank_record();
    la_record r;
    r.user = 0;
    r.scode = 0;
    r.error = 1'b0;
    r.mcs_valid = 1'b0;
    r.streams = 1'b0;
    r.mcs = 0;
    r.mcs_1ss = 0;
    r.pass_1ss = 1'b0;
    r.mcs_2ss = 0;
    r.pass_2ss = 1'b0;
    r.cand_1ss = 0;
    r.cand_2ss = 0;
    r.offset = 0;
    r.sequence_number = 0;
    r.total_1ss = 0;
    r.total_2ss = 0;
    for (int i = 0; i < 16; i++) begin
      r.rating[i] = 0;
      r.level[i] = 0;
    end
    return r;
  endfunction

  function automatic la_record error_record(int user, int scode, int sequence_number);
    la_record r;
    r = blank_record();
    r.user = user;
    r.scode = scode;
    r.error = 1'b1;
    r.sequence_number = sequence_number;
    return r;
  endfunction

  // field list for reports of a mismatch
  function automatic string record_difference(logic [255:0] got, logic [255:0] want);
    string names [$];
    int    lsbs [$];
    int    widths [$];
    string text;
    names = '{"user", "scode", "error", "mcs_valid", "streams", "mcs", "mcs_1ss", "pass_1ss",
              "mcs_2ss", "pass_2ss", "cand_1ss", "cand_2ss", "offset", "sequence",
              "total_1ss", "reserved[127:121]", "total_2ss", "reserved[159:154]"};
    lsbs   = '{0, 6, 9, 10, 11, 12, 16, 20, 21, 25, 26, 30, 34, 47, 96, 121, 128, 154};
    widths = '{6, 3, 1, 1, 1, 4, 4, 1, 4, 1, 4, 4, 13, 17, 25, 7, 26, 6};
    for (int i = 0; i < 16; i++) begin
      names.push_back($sformatf("rating[%0d]", i));
      lsbs.push_back(64 + 2 * i);
      widths.push_back(2);
      names.push_back($sformatf("level[%0d]", i));
      lsbs.push_back(160 + 6 * i);
      widths.push_back(6);
    end
    text = "";
    foreach (names[i]) begin
      logic [31:0] a;
      logic [31:0] b;
      a = 32'(got >> lsbs[i]) & ((32'd1 << widths[i]) - 1);
      b = 32'(want >> lsbs[i]) & ((32'd1 << widths[i]) - 1);
      if (a !== b) text = {text, $sformatf(" %s got %0d expected %0d;", names[i], a, b)};
    end
    return text;
  endfunction

  // ===========================================================================
  // Search, rating and record
  // ===========================================================================

  class la_outcome;
    la_record record;
    int       start_1ss;
    int       start_2ss;
  endclass

  // sums of one candidate: per subchannel, both kinds added for two streams
  function automatic longint candidate_sums(la_user user, int streams, int broadcast, ref int sums [16]);
    longint total;
    int     sum;
    int     first_kind;
    int     last_kind;
    total = 0;
    first_kind = streams == 1 ? 0 : 1;
    last_kind = streams == 1 ? 0 : 2;
    for (int i = 0; i < 16; i++) sums[i] = 0;
    for (int i = 0; i < user.subchannels; i++) begin
      sum = 0;
      for (int kind = first_kind; kind <= last_kind; kind++)
        for (int t = 32 * i; t < 32 * i + 32; t++) sum += compress(user.sinr[kind][t], broadcast);
      sums[i] = sum;
      total += sum;
    end
    return total;
  endfunction

  function automatic la_outcome decide(la_user user, la_table active, int offset,
                                       int start_1ss, int start_2ss, int sequence_number);
    la_outcome outcome;
    la_record  r;
    int        sums [2][14][16];
    bit        evaluated [2][14];
    int        result [2];
    int        count [2];
    longint    last_total [2];
    int        start [2];
    int        m;
    int        previous;
    int        broadcast;
    longint    total;
    bit        pass;
    int        rate [2];
    int        n;
    int        chosen;
    int        one [16];

    start[0] = start_1ss;
    start[1] = start_2ss;
    foreach (evaluated[a, b]) evaluated[a][b] = 1'b0;

    for (int s = 0; s < 2; s++) begin
      m = start[s] > MCS_TOP ? MCS_TOP : start[s];
      previous = -1;
      count[s] = 0;
      forever begin
        broadcast = saturate16(active.calibration[s][m] - offset);
        total = candidate_sums(user, s + 1, broadcast, one);
        sums[s][m] = one;
        evaluated[s][m] = 1'b1;
        count[s]++;
        last_total[s] = total;
        pass = total <= longint'(active.threshold[s][m] >> (4 - user.scode));
        // A fail right after a pass of m - 1 ends the search as well, so no MCS
        // is evaluated twice and a search never exceeds 14 candidates.
        if (pass) begin
          if (m == MCS_TOP || previous == m + 1) begin
            result[s] = m;
            break;
          end
          previous = m;
          m++;
        end else begin
          if (m == 0) begin
            result[s] = -1;
            break;
          end
          if (previous == m - 1) begin
            result[s] = m - 1;
            break;
          end
          previous = m;
          m--;
        end
      end
    end

    r = blank_record();
    r.user = user.number;
    r.scode = user.scode;
    r.pass_1ss = result[0] >= 0;
    r.pass_2ss = result[1] >= 0;
    r.mcs_1ss = r.pass_1ss ? result[0] : 0;
    r.mcs_2ss = r.pass_2ss ? result[1] : 0;
    rate[0] = r.pass_1ss ? RATE[result[0]] : 0;
    rate[1] = r.pass_2ss ? 2 * RATE[result[1]] : 0;
    r.streams = rate[1] > rate[0];
    r.mcs_valid = r.pass_1ss || r.pass_2ss;
    n = r.streams ? 1 : 0;
    chosen = r.mcs_valid ? result[n] : 0;
    r.mcs = chosen;
    r.cand_1ss = count[0];
    r.cand_2ss = count[1];
    r.offset = offset;
    r.sequence_number = sequence_number;
    r.total_1ss = int'(last_total[0]);
    r.total_2ss = int'(last_total[1]);

    // subchannel ratings against the chosen candidate and the next one
    for (int i = 0; i < user.subchannels; i++) begin
      if (r.mcs_valid && chosen < MCS_TOP && evaluated[n][chosen + 1]
          && sums[n][chosen + 1][i] <= int'(active.threshold[n][chosen + 1] >> 4))
        r.rating[i] = 2;
      else if (sums[n][chosen][i] <= int'(active.threshold[n][chosen] >> 4))
        r.rating[i] = 1;
      else
        r.rating[i] = 0;
      r.level[i] = (sums[n][chosen][i] >> (n == 0 ? 15 : 16)) & 63;
    end

    outcome = new();
    outcome.record = r;
    outcome.start_1ss = r.pass_1ss ? result[0] : 0;
    outcome.start_2ss = r.pass_2ss ? result[1] : 0;
    return outcome;
  endfunction

endpackage
