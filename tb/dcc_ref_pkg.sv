package dcc_ref_pkg;

  localparam int LINKS = 8;
  localparam int CHANNELS = 37;
  localparam int PACKET_WORDS = 40;
  localparam int COEF_WORDS = LINKS * CHANNELS;
  localparam int BUFFER_WORDS = 4096;
  localparam int FULL_EVENT_WORDS = 168;
  localparam logic [31:0] LINK_IDLE = 32'h1ACFFC1D;
  localparam logic [15:0] OUT_IDLE = 16'hBCBC;
  localparam logic [31:0] CHIP_ID = 32'hDCC00004;

  localparam int ST_COMPLETE = 0;
  localparam int ST_SHORT = 1;
  localparam int ST_LATE = 2;
  localparam int ST_MISSING = 3;
  localparam int ST_UNALIGNED = 4;
  localparam int ST_DISABLED = 5;

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_LINK_TIMEOUT = 7'h03;
  localparam logic [6:0] REG_TRUNC_ON = 7'h04;
  localparam logic [6:0] REG_TRUNC_OFF = 7'h05;
  localparam logic [6:0] REG_DESC_MIN = 7'h06;
  localparam logic [6:0] REG_COEF_ADDR = 7'h07;
  localparam logic [6:0] REG_COEF_DATA = 7'h08;
  localparam logic [6:0] REG_COEF_CMD = 7'h09;
  localparam logic [6:0] REG_EVENTS = 7'h0A;
  localparam logic [6:0] REG_DROPPED = 7'h0B;
  localparam logic [6:0] REG_TRUNCATED = 7'h0C;
  localparam logic [6:0] REG_TRIG_REFUSED = 7'h0D;
  localparam logic [6:0] REG_OCCUPANCY = 7'h0E;
  localparam logic [6:0] REG_CYCLES_MAX = 7'h0F;
  localparam logic [6:0] REG_LINK_ERRORS = 7'h10;
  localparam logic [6:0] REG_MBIST_CTRL = 7'h18;
  localparam logic [6:0] REG_MBIST_RANGE = 7'h19;
  localparam logic [6:0] REG_MBIST_DIAG = 7'h1A;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h1B;
  localparam logic [6:0] REG_MBIST_CYCLES = 7'h1C;

  localparam logic [31:0] CTRL_RESET = 32'h000001FF;
  localparam int CTRL_LINK_RST = 16;
  localparam int CTRL_CORE_RST = 17;
  localparam int CTRL_CNT_CLR = 18;

  localparam int STATUS_RESET_BUSY = 0;
  localparam int STATUS_ARMED = 1;
  localparam int STATUS_TRUNCATING = 2;
  localparam int STATUS_COEF_BUSY = 3;
  localparam int STATUS_TRUNC_SEEN = 4;
  localparam int STATUS_DROP_SEEN = 5;

  // memory self-test
  localparam logic [31:0] MBIST_CTRL_RESET = 32'h000001FF;
  localparam logic [31:0] MBIST_RANGE_RESET = 32'h03FF0000;
  localparam logic [31:0] MBIST_DIAG_MASK = 32'h8F77FFFF;
  localparam int MBIST_START = 16;
  localparam int MBIST_BUSY = 0;
  localparam int MBIST_DONE = 1;
  localparam int MACROS = 9;
  localparam int MACRO_COEF = 4;
  localparam int MBIST_ADDRESSES = 1024;
  localparam int MBIST_OVERHEAD = 9;
  localparam logic [8:0] ALL_MACROS = 9'h1FF;

  // the reset sequence around a run, at most
  localparam int MBIST_SEQUENCE_LINK = 9;
  localparam int MBIST_SEQUENCE_CORE = 46;

  // xorshift, so that every simulator draws the same traffic
  class prng;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0) state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [63:0] word);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] packet_header(int number, int bunch);
    return {8'hA5, 12'(number), 12'(bunch)};
  endfunction

  function automatic logic [31:0] channel_word(bit tot, bit toa, int adc, int field_b, int field_c);
    return {tot, toa, 10'(adc), 10'(field_b), 10'(field_c)};
  endfunction

  // macros 0 to 4 are 512x32 (staging, coefficients), 5 to 8 are 1024x64 (banks)
  function automatic int macro_words(int macro);
    return macro <= MACRO_COEF ? 512 : 1024;
  endfunction

  function automatic int macro_bits(int macro);
    return macro <= MACRO_COEF ? 32 : 64;
  endfunction

  function automatic int mbist_length(int first, int last);
    return (last - first + MBIST_ADDRESSES) % MBIST_ADDRESSES + 1;
  endfunction

  function automatic int mbist_cycles(int first, int last);
    return 70 * mbist_length(first, last) + MBIST_OVERHEAD;
  endfunction

  function automatic bit mbist_in_range(int address, int first, int last);
    return (address - first + MBIST_ADDRESSES) % MBIST_ADDRESSES < mbist_length(first, last);
  endfunction

  function automatic logic [31:0] mbist_range_word(int first, int last);
    return {6'b0, 10'(last), 6'b0, 10'(first)};
  endfunction

  // bit j of background b is bit b-1 of j
  function automatic logic [63:0] background_word(int background);
    logic [63:0] word;
    for (int j = 0; j < 64; j++) word[j] = background == 0 ? 1'b0 : 1'((j >> (background - 1)) & 1);
    return word;
  endfunction

  typedef struct {
    bit enable;
    int macro;
    int background;
    int element;
    int address;
    int bit_number;
  } mbist_diag_t;

  function automatic logic [31:0] mbist_diag_word(mbist_diag_t diag);
    return {diag.enable, 3'b0, 4'(diag.macro), 1'b0, 3'(diag.background), 1'b0, 3'(diag.element),
            10'(diag.address), 6'(diag.bit_number)};
  endfunction

  function automatic mbist_diag_t no_diagnostic();
    mbist_diag_t diag;
    diag.enable = 0;
    diag.macro = 0;
    diag.background = 0;
    diag.element = 0;
    diag.address = 0;
    diag.bit_number = 0;
    return diag;
  endfunction

  // The diagnostic fails one read, so it sets a flag only where that read takes place: elements 1 to
  // 5 of backgrounds 0 to 6, on a selected macro, at its own addresses and bits within the range.
  function automatic logic [8:0] mbist_flags(logic [8:0] select, int first, int last, mbist_diag_t diag);
    if (!diag.enable || diag.macro >= MACROS || !select[diag.macro]) return 0;
    if (diag.element < 1 || diag.element > 5 || diag.background > 6) return 0;
    if (diag.address >= macro_words(diag.macro) || diag.bit_number >= macro_bits(diag.macro)) return 0;
    if (!mbist_in_range(diag.address, first, last)) return 0;
    return 9'(1) << diag.macro;
  endfunction

  function automatic logic [31:0] mbist_result(logic [8:0] flags);
    return {15'b0, flags, 5'b0, |flags, 1'b1, 1'b0};
  endfunction

  // what one link left in one slot
  class link_slot;
    int status;
    int words;
    logic [31:0] data [PACKET_WORDS];

    function new(int status = ST_LATE);
      this.status = status;
      words = 0;
      foreach (data[i]) data[i] = 0;
    endfunction

    function bit has_header();
      return (status == ST_COMPLETE || status == ST_SHORT) && words >= 1;
    endfunction

    function bit cm_valid();
      return status == ST_COMPLETE || (status == ST_SHORT && words >= 3);
    endfunction

    function bit channel_arrived(int channel);
      if (status == ST_COMPLETE) return 1;
      return status == ST_SHORT && 3 + channel < words;
    endfunction
  endclass

  function automatic int group_first(int link, bit group4);
    return group4 ? (link / 4) * 4 : (link / 2) * 2;
  endfunction

  function automatic int common_mode(link_slot slots [LINKS], int link, bit group4);
    int first;
    int size;
    int sum;
    int count;
    first = group_first(link, group4);
    size = group4 ? 4 : 2;
    sum = 0;
    count = 0;
    for (int l = first; l < first + size; l++) begin
      if (slots[l].cm_valid()) begin
        sum += int'(slots[l].data[1][29:20]) + int'(slots[l].data[2][29:20]);
        count += 2;
      end
    end
    return count == 0 ? 0 : sum / count;
  endfunction

  function automatic bit channel_kept(logic [31:0] word, logic [31:0] coef, int cm);
    int lhs;
    int rhs;
    if (word[31]) return 1;
    lhs = 256 * int'(word[29:20]) - int'(coef[31:24]) * int'(word[19:10]);
    rhs = 256 * int'(coef[11:0]) + 4 * int'(coef[23:16]) * cm;
    return lhs > rhs;
  endfunction

  // the smallest ADC that is kept, for steering test data onto the threshold
  function automatic int adc_threshold(logic [31:0] coef, int field_b, int cm);
    int rhs;
    rhs = 256 * int'(coef[11:0]) + 4 * int'(coef[23:16]) * cm + int'(coef[31:24]) * field_b;
    if (rhs < 0) return 0;
    return rhs / 256 + 1;
  endfunction

  class sub_packet;
    logic [63:0] sp0;
    logic [63:0] sp1;
    logic [63:0] data [$];
    logic [36:0] map;
  endclass

  function automatic sub_packet pack_link(int link, link_slot slot, logic [31:0] coef [COEF_WORDS], int cm,
                                          bit truncated);
    sub_packet packet;
    logic [63:0] current;
    int free_bits;
    logic [31:0] word;
    logic [31:0] crc;
    int count;
    logic [31:0] field;
    packet = new();
    packet.map = 0;
    current = 0;
    free_bits = 64;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!slot.channel_arrived(c)) continue;
      word = slot.data[3 + c];
      if (!channel_kept(word, coef[CHANNELS * link + c], cm)) continue;
      packet.map[c] = 1;
      for (int part = 0; part < 3; part++) begin
        if (part == 0) begin
          field = {20'b0, word[31:20]};
          count = 12;
        end else if (part == 1) begin
          if (!word[31]) continue;
          field = {22'b0, word[19:10]};
          count = 10;
        end else begin
          if (!word[30]) continue;
          field = {22'b0, word[9:0]};
          count = 10;
        end
        for (int b = count - 1; b >= 0; b--) begin
          current[free_bits - 1] = field[b];
          free_bits--;
          if (free_bits == 0) begin
            packet.data.push_back(current);
            current = 0;
            free_bits = 64;
          end
        end
      end
    end
    if (free_bits < 64) packet.data.push_back(current);
    if (truncated) packet.data.delete();
    packet.sp1 = {3'(link), 3'(slot.status), 5'(packet.data.size()), 16'b0, packet.map};
    crc = 32'hFFFFFFFF;
    foreach (packet.data[i]) crc = crc_update(crc, packet.data[i]);
    crc = crc_update(crc, packet.sp1);
    packet.sp0 = {slot.has_header() ? slot.data[0] : 32'b0, crc};
    return packet;
  endfunction

  // one expected output event, whole and truncated
  class dcc_event;
    int id;
    int number;
    link_slot slots [LINKS];
    bit group4;
    logic [63:0] whole [$];
    logic [63:0] truncated [$];
    bit optional;
    bit probe;
    bit may_truncate;
    bit must_truncate;
    bit may_drop;
    bit may_abort;
    bit must_abort;
    bit may_cut;
    bit built;
    realtime trigger_time;
    realtime ready_time;
    int pending_links;

    function new(int id, int number);
      this.id = id;
      this.number = number;
      foreach (slots[l]) slots[l] = new(ST_LATE);
      group4 = 1;
      optional = 0;
      probe = 0;
      may_truncate = 0;
      must_truncate = 0;
      may_drop = 0;
      may_abort = 0;
      must_abort = 0;
      may_cut = 0;
      built = 0;
      trigger_time = 0;
      ready_time = 0;
      pending_links = 0;
    endfunction

    function void build(logic [31:0] coef [COEF_WORDS]);
      sub_packet packets [LINKS];
      sub_packet cut [LINKS];
      int cm;
      int length;
      int short_length;
      bit incomplete;
      incomplete = 0;
      length = 0;
      short_length = 0;
      for (int l = 0; l < LINKS; l++) begin
        cm = common_mode(slots, l, group4);
        packets[l] = pack_link(l, slots[l], coef, cm, 0);
        cut[l] = pack_link(l, slots[l], coef, cm, 1);
        length += 2 + packets[l].data.size();
        short_length += 2;
        if (slots[l].status != ST_COMPLETE) incomplete = 1;
      end
      whole.delete();
      truncated.delete();
      whole.push_back({8'hEB, 12'(number), 12'(length), 1'b0, incomplete, 1'b0, 1'b0, 28'b0});
      truncated.push_back({8'hEB, 12'(number), 12'(short_length), 1'b0, incomplete, 1'b0, 1'b1, 28'b0});
      for (int l = 0; l < LINKS; l++) begin
        whole.push_back(packets[l].sp0);
        whole.push_back(packets[l].sp1);
        foreach (packets[l].data[i]) whole.push_back(packets[l].data[i]);
        truncated.push_back(cut[l].sp0);
        truncated.push_back(cut[l].sp1);
      end
      whole.push_back({8'hED, 12'(number), 12'(length), 32'b0});
      truncated.push_back({8'hED, 12'(number), 12'(short_length), 32'b0});
      built = 1;
    endfunction

    function int whole_words();
      return whole.size() - 2;
    endfunction
  endclass

  // words waiting on each link, with the id of the event whose packet a word ends
  class link_queues;
    logic [31:0] words [LINKS][$];
    int tags [LINKS][$];

    function void push_word(int link, logic [31:0] word, int tag);
      words[link].push_back(word);
      tags[link].push_back(tag);
    endfunction

    // a short packet is closed by an idle word
    function void push_packet(int link, dcc_event ev, int count, bit mark_ready);
      for (int w = 0; w < count; w++)
        push_word(link, ev.slots[link].data[w], (mark_ready && w == count - 1) ? ev.id : 0);
      if (count < PACKET_WORDS) push_word(link, LINK_IDLE, 0);
    endfunction

    function void flush();
      for (int l = 0; l < LINKS; l++) begin
        words[l].delete();
        tags[l].delete();
      end
    endfunction

    // link cycles until the last word now queued on any link has left
    function int pending_cycles(int nibble [LINKS], int slip [LINKS]);
      int longest;
      int cycles;
      longest = 0;
      for (int l = 0; l < LINKS; l++) begin
        cycles = 8 * words[l].size() + (nibble[l] == 0 ? 0 : 8 - nibble[l]) + slip[l];
        if (cycles > longest) longest = cycles;
      end
      return longest;
    endfunction
  endclass

  // test traffic
  typedef struct {
    int keep_percent;
    int boundary_percent;
    int tot_percent;
    int toa_percent;
    bit all_kept;
  } traffic_t;

  function automatic traffic_t traffic(int keep_percent, int boundary_percent, int tot_percent, int toa_percent,
                                       bit all_kept = 0);
    traffic_t style;
    style.keep_percent = keep_percent;
    style.boundary_percent = boundary_percent;
    style.tot_percent = tot_percent;
    style.toa_percent = toa_percent;
    style.all_kept = all_kept;
    return style;
  endfunction

  class traffic_source;
    // slot contents: common-mode words first, then channels steered around the group's threshold
    static function void fill(dcc_event ev, int status [LINKS], int words [LINKS], traffic_t style,
                              logic [31:0] coef_table [COEF_WORDS], prng random);
      int cm;
      int threshold;
      int adc;
      int field_b;
      bit tot;
      bit toa;
      logic [31:0] coef;
      for (int l = 0; l < LINKS; l++) begin
        ev.slots[l].status = status[l];
        ev.slots[l].words = (status[l] == ST_COMPLETE) ? PACKET_WORDS : (status[l] == ST_SHORT ? words[l] : 0);
        ev.slots[l].data[0] = packet_header(ev.number, random.below(4096));
        ev.slots[l].data[1] = {2'(random.next()), 10'(random.range(0, 1023)), 20'(random.next())};
        if (random.chance(70))
          ev.slots[l].data[2] = {2'(random.next()), 10'(int'(ev.slots[l].data[1][29:20]) + random.range(-12, 12)),
                                 20'(random.next())};
        else
          ev.slots[l].data[2] = {2'(random.next()), 10'(random.next()), 20'(random.next())};
      end
      for (int l = 0; l < LINKS; l++) begin
        cm = common_mode(ev.slots, l, ev.group4);
        for (int c = 0; c < CHANNELS; c++) begin
          coef = coef_table[CHANNELS * l + c];
          tot = random.chance(style.tot_percent);
          toa = random.chance(style.toa_percent);
          field_b = random.below(1024);
          threshold = adc_threshold(coef, field_b, cm);
          if (random.chance(style.boundary_percent)) adc = threshold - random.below(2);
          else if (random.chance(style.keep_percent)) adc = threshold + random.below(style.all_kept ? 40 : 300);
          else adc = threshold - 1 - random.below(300);
          if (adc < 0) adc = 0;
          if (adc > 1023) begin
            adc = 1023 - random.below(4);
            if (style.all_kept) tot = 1;
          end
          if (style.all_kept && adc < threshold) tot = 1;
          ev.slots[l].data[3 + c] = channel_word(tot, toa, adc, field_b, random.below(1024));
        end
      end
      endfunction
  endclass

  function automatic void fill_event(dcc_event ev, int status [LINKS], int words [LINKS], traffic_t style,
                                     logic [31:0] coef_table [COEF_WORDS], prng random);
    traffic_source::fill(ev, status, words, style, coef_table, random);
  endfunction

endpackage
