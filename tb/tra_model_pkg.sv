// ============================================================================
// tra_model_pkg.sv
// Reference model and track stimulus of the aligner
// ============================================================================

package tra_model_pkg;

  import tra_pkg::*;

  // ==========================================================================
  // Format and register map
  // ==========================================================================

  localparam int TRACKS        = 16;
  localparam int CODEWORDS     = 240;
  localparam int CODEWORD_BITS = 17;
  localparam int MARK_BITS     = 16;
  localparam int INTERVAL_BITS = 4096;
  localparam int SET_WORDS     = 960;
  localparam int MARK_WINDOW   = 16;
  localparam int START_WINDOW  = 256;
  localparam int MAX_SKEW      = 128;
  localparam int PREAMBLE_BITS = 32;

  // Events closer than this in time are taken as unordered
  localparam int TIMING_MARGIN = 24;

  localparam logic [15:0] SYNC_MARK    = 16'hE001;
  localparam logic [15:0] RESYNC_MARK  = 16'h6001;
  localparam logic [15:0] CLOSING_MARK = 16'hA001;

  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_LOSS           = 8'h01;
  localparam logic [7:0] REG_TRACK_ENABLE   = 8'h02;
  localparam logic [7:0] REG_STATUS         = 8'h03;
  localparam logic [7:0] REG_CLEAR          = 8'h04;
  localparam logic [7:0] REG_LOSSES         = 8'h10;
  localparam logic [7:0] REG_ERASED         = 8'h20;
  localparam logic [7:0] REG_MISSED         = 8'h30;
  localparam logic [7:0] REG_DATA_SETS      = 8'h40;
  localparam logic [7:0] REG_OVERRUNS       = 8'h41;
  localparam logic [7:0] REG_JOBS_POSTED    = 8'h42;
  localparam logic [7:0] REG_JOBS_ABANDONED = 8'h43;
  localparam logic [7:0] REG_RECORDS        = 8'h44;

  localparam logic [31:0] ID_VALUE           = 32'h5452_0000 + ENGINE_COUNT;
  localparam logic [31:0] LOSS_RESET         = 32'h000F_0210;
  localparam logic [31:0] SELF_TEST_LOSS     = 32'h0004_0610;
  localparam logic [31:0] TRACK_ENABLE_RESET = 32'h0000_FFFF;

  localparam logic [1:0] OP_OTHER = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_REPLY = 2'b11;

  localparam logic [7:0] STATUS_SENT    = 8'h00;
  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_BUSY    = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h03;

  function automatic logic [31:0] loss_setting(int window, int threshold, int guard);
    return {12'd0, 4'(guard), 2'd0, 6'(threshold), 2'd0, 6'(window)};
  endfunction

  function automatic bit loss_setting_legal(logic [31:0] value);
    int window;
    int threshold;
    window    = int'(value[5:0]);
    threshold = int'(value[13:8]);
    if (value[31:20] != 0 || value[15:14] != 0 || value[7:6] != 0) return 0;
    return window >= 4 && window <= 32 && threshold >= 1 && threshold <= window;
  endfunction

  // ==========================================================================
  // Modulation code
  // ==========================================================================

  localparam logic [8:0] CODE_TABLE [256] = '{
    9'h085, 9'h086, 9'h087, 9'h089, 9'h08A, 9'h08B, 9'h08D, 9'h08E, 9'h08F, 9'h091, 9'h092, 9'h093, 9'h095, 9'h096, 9'h097, 9'h099,
    9'h09A, 9'h09B, 9'h09D, 9'h09E, 9'h09F, 9'h0A1, 9'h0A2, 9'h0A3, 9'h0A5, 9'h0A6, 9'h0A7, 9'h0A9, 9'h0AA, 9'h0AB, 9'h0AD, 9'h0AE,
    9'h0AF, 9'h0B1, 9'h0B2, 9'h0B3, 9'h0B5, 9'h0B6, 9'h0B7, 9'h0B9, 9'h0BA, 9'h0BB, 9'h0BD, 9'h0BE, 9'h0BF, 9'h0C2, 9'h0C3, 9'h0C5,
    9'h0C6, 9'h0C7, 9'h0C9, 9'h0CA, 9'h0CB, 9'h0CD, 9'h0CE, 9'h0CF, 9'h0D1, 9'h0D2, 9'h0D3, 9'h0D5, 9'h0D6, 9'h0D7, 9'h0D9, 9'h0DA,
    9'h0DB, 9'h0DD, 9'h0DE, 9'h0DF, 9'h0E1, 9'h0E2, 9'h0E3, 9'h0E5, 9'h0E6, 9'h0E7, 9'h0E9, 9'h0EA, 9'h0EB, 9'h0ED, 9'h0EE, 9'h0EF,
    9'h0F1, 9'h0F2, 9'h0F3, 9'h0F5, 9'h0F6, 9'h0F7, 9'h0F9, 9'h0FA, 9'h0FB, 9'h0FD, 9'h0FE, 9'h0FF, 9'h109, 9'h10A, 9'h10B, 9'h10D,
    9'h10E, 9'h10F, 9'h111, 9'h112, 9'h113, 9'h115, 9'h116, 9'h117, 9'h119, 9'h11A, 9'h11B, 9'h11D, 9'h11E, 9'h11F, 9'h121, 9'h122,
    9'h123, 9'h125, 9'h126, 9'h127, 9'h129, 9'h12A, 9'h12B, 9'h12D, 9'h12E, 9'h12F, 9'h131, 9'h132, 9'h133, 9'h135, 9'h136, 9'h137,
    9'h139, 9'h13A, 9'h13B, 9'h13D, 9'h13E, 9'h13F, 9'h142, 9'h143, 9'h145, 9'h146, 9'h147, 9'h149, 9'h14A, 9'h14B, 9'h14D, 9'h14E,
    9'h14F, 9'h151, 9'h152, 9'h153, 9'h155, 9'h156, 9'h157, 9'h159, 9'h15A, 9'h15B, 9'h15D, 9'h15E, 9'h15F, 9'h161, 9'h162, 9'h163,
    9'h165, 9'h166, 9'h167, 9'h169, 9'h16A, 9'h16B, 9'h16D, 9'h16E, 9'h16F, 9'h171, 9'h172, 9'h173, 9'h175, 9'h176, 9'h177, 9'h179,
    9'h17A, 9'h17B, 9'h17D, 9'h17E, 9'h17F, 9'h185, 9'h186, 9'h187, 9'h189, 9'h18A, 9'h18B, 9'h18D, 9'h18E, 9'h18F, 9'h191, 9'h192,
    9'h193, 9'h195, 9'h196, 9'h197, 9'h199, 9'h19A, 9'h19B, 9'h19D, 9'h19E, 9'h19F, 9'h1A1, 9'h1A2, 9'h1A3, 9'h1A5, 9'h1A6, 9'h1A7,
    9'h1A9, 9'h1AA, 9'h1AB, 9'h1AD, 9'h1AE, 9'h1AF, 9'h1B1, 9'h1B2, 9'h1B3, 9'h1B5, 9'h1B6, 9'h1B7, 9'h1B9, 9'h1BA, 9'h1BB, 9'h1BD,
    9'h1BE, 9'h1BF, 9'h1C2, 9'h1C3, 9'h1C5, 9'h1C6, 9'h1C7, 9'h1C9, 9'h1CA, 9'h1CB, 9'h1CD, 9'h1CE, 9'h1CF, 9'h1D1, 9'h1D2, 9'h1D3,
    9'h1D5, 9'h1D6, 9'h1D7, 9'h1D9, 9'h1DA, 9'h1DB, 9'h1DD, 9'h1DE, 9'h1DF, 9'h1E1, 9'h1E2, 9'h1E3, 9'h1E5, 9'h1E6, 9'h1E7, 9'h1E9
  };

  int code_rank [512];

  function automatic void code_init();
    foreach (code_rank[word]) code_rank[word] = -1;
    for (int value = 0; value < 256; value++) code_rank[CODE_TABLE[value]] = value;
  endfunction

  // Word allowed by the rule: no 00 at either end, no run of more than four zeros
  function automatic bit code_rule(int word);
    int run;
    if (word[8:7] == 2'b00 || word[1:0] == 2'b00) return 0;
    run = 0;
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      run = word[bit_index] ? 0 : run + 1;
      if (run > 4) return 0;
    end
    return 1;
  endfunction

  function automatic logic [16:0] encode_pair(logic [15:0] pair);
    return {pair[15:12], CODE_TABLE[pair[7:0]], pair[11:8]};
  endfunction

  function automatic bit decode_word(logic [16:0] word, output logic [15:0] pair);
    int rank;
    rank = code_rank[word[12:4]];
    if (rank < 0) begin
      pair = 16'd0;
      return 0;
    end
    pair = {word[16:13], word[3:0], 8'(rank)};
    return 1;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // Own generator so that every simulator draws the same stimulus for a seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Record plan
  // ==========================================================================

  typedef enum int {
    DEFECT_INSERT,
    DEFECT_DELETE,
    DEFECT_FLIP,
    DEFECT_BURST,
    DEFECT_INVALID,
    DEFECT_DESTROY
  } defect_kind_t;

  // Positions count bits from the first bit of the clean sync mark
  typedef struct {
    defect_kind_t kind;
    int           position;
    int           length;
    int           value;
  } defect_t;

  function automatic int mark_position(int interval);
    return interval * INTERVAL_BITS;
  endfunction

  function automatic int codeword_position(int interval, int codeword);
    return interval * INTERVAL_BITS + MARK_BITS + CODEWORD_BITS * codeword;
  endfunction

  class record_plan;
    int          intervals;
    longint      seed;
    int          skew        [TRACKS];
    int          preamble    [TRACKS];
    bit          prefix      [TRACKS][$];
    int          track_gaps  [TRACKS];
    int          common_gaps;
    logic [15:0] pairs       [TRACKS][$];
    defect_t     defects     [TRACKS][$];

    function new(int intervals);
      this.intervals = intervals;
      seed           = 1;
      common_gaps    = 0;
      for (int track = 0; track < TRACKS; track++) begin
        skew[track]       = 0;
        preamble[track]   = PREAMBLE_BITS;
        track_gaps[track] = 0;
      end
    endfunction

    function void fill(random_source source);
      // Separate draws, since simulators differ in the order of operands
      seed[63:32] = source.next();
      seed[31:0]  = source.next();
      for (int track = 0; track < TRACKS; track++) begin
        pairs[track].delete();
        for (int index = 0; index < intervals * CODEWORDS; index++)
          pairs[track].push_back(16'(source.next()));
      end
    endfunction

    function logic [15:0] pair(int track, int interval, int codeword);
      return pairs[track][interval * CODEWORDS + codeword];
    endfunction

    function void add(int track, defect_kind_t kind, int position, int length = 1, int value = 0);
      defect_t defect;
      defect.kind     = kind;
      defect.position = position;
      defect.length   = length;
      defect.value    = value;
      defects[track].push_back(defect);
    endfunction

    // Insert or remove one bit at an offset inside a codeword
    function void slip(int track, int interval, int codeword, int offset, bit insert, bit value = 1);
      if (insert) add(track, DEFECT_INSERT, codeword_position(interval, codeword) + offset, 1, value);
      else        add(track, DEFECT_DELETE, codeword_position(interval, codeword) + offset);
    endfunction

    // Displace a mark by bits. Mark k starts interval k, and mark intervals is the closing mark
    function void shift_mark(int track, int mark, int bits);
      for (int count = 0; count < bits; count++)
        add(track, DEFECT_INSERT, mark_position(mark), 1, count % 2);
      for (int count = 0; count < -bits; count++)
        add(track, DEFECT_DELETE, mark_position(mark) - 1 - count);
    endfunction

    function void destroy_mark(int track, int mark);
      add(track, DEFECT_DESTROY, mark_position(mark));
    endfunction

    function void burst(int track, int interval, int codeword, int length);
      add(track, DEFECT_BURST, codeword_position(interval, codeword), length);
    endfunction

    function void invalidate(int track, int interval, int codeword);
      add(track, DEFECT_INVALID, codeword_position(interval, codeword));
    endfunction

    function void flip(int track, int interval, int codeword, int offset);
      add(track, DEFECT_FLIP, codeword_position(interval, codeword) + offset);
    endfunction
  endclass

  // ==========================================================================
  // Track stimulus
  // ==========================================================================

  class track_stimulus;
    bit bits   [TRACKS][$];
    int gaps   [TRACKS][$];
    int body   [TRACKS];
    int ignore_cycles;

    // Cycle after the start at which bit index of a track is driven
    virtual function int bit_cycle(int track, int index);
      int cycle;
      cycle = index / 2;
      for (int position = 0; position < gaps[track].size(); position++) begin
        if (gaps[track][position] <= cycle) cycle++;
        else break;
      end
      return cycle;
    endfunction

    // The driver goes on with 1010 after the last bit
    function bit get(int track, int index);
      if (index < bits[track].size()) return bits[track][index];
      return ((index - bits[track].size()) % 2) == 0;
    endfunction

    function logic [15:0] get16(int track, int index);
      logic [15:0] value;
      for (int offset = 0; offset < 16; offset++) value[15 - offset] = get(track, index + offset);
      return value;
    endfunction

    function logic [16:0] get17(int track, int index);
      logic [16:0] value;
      for (int offset = 0; offset < 17; offset++) value[16 - offset] = get(track, index + offset);
      return value;
    endfunction

    // First bit that the aligner takes
    function int first_seen(int track);
      int valid_cycles;
      valid_cycles = ignore_cycles;
      for (int position = 0; position < gaps[track].size(); position++)
        if (gaps[track][position] < ignore_cycles) valid_cycles--;
      return 2 * valid_cycles;
    endfunction
  endclass

  function automatic void push_bits(ref bit queue[$], input logic [31:0] value, input int count);
    for (int index = count - 1; index >= 0; index--) queue.push_back(value[index]);
  endfunction

  // The same plan always gives the same stimulus
  function automatic track_stimulus build_stimulus(record_plan plan, int ignore_cycles = 0);
    track_stimulus stimulus;
    random_source  source;
    int            duration;
    int            common [$];
    int            sorted [$];
    stimulus = new();
    source   = new(plan.seed);
    stimulus.ignore_cycles = ignore_cycles;

    for (int track = 0; track < TRACKS; track++) begin
      bit      body [$];
      longint  keys [$];

      // Clean record
      for (int interval = 0; interval < plan.intervals; interval++) begin
        push_bits(body, interval == 0 ? SYNC_MARK : RESYNC_MARK, MARK_BITS);
        for (int codeword = 0; codeword < CODEWORDS; codeword++)
          push_bits(body, encode_pair(plan.pair(track, interval, codeword)), CODEWORD_BITS);
      end
      push_bits(body, CLOSING_MARK, MARK_BITS);
      for (int index = 0; index < PREAMBLE_BITS; index++) body.push_back(index % 2 == 0);

      // Defects from the last position back, so that earlier positions hold, ties in list order
      keys.delete();
      for (int index = 0; index < plan.defects[track].size(); index++)
        keys.push_back(longint'(plan.defects[track][index].position) * 65536 + index);
      keys.rsort();
      foreach (keys[index]) begin
        defect_t defect;
        int      entry;
        entry  = int'(keys[index] % 65536);
        defect = plan.defects[track][entry];
        case (defect.kind)
          DEFECT_INSERT:  body.insert(defect.position, defect.value[0]);
          DEFECT_DELETE:  body.delete(defect.position);
          DEFECT_FLIP:    body[defect.position] = !body[defect.position];
          DEFECT_BURST:
            for (int offset = 0; offset < defect.length; offset++)
              body[defect.position + offset] = source.next() >= 32'h8000_0000;
          DEFECT_INVALID:
            for (int offset = 4; offset <= 12; offset++) body[defect.position + offset] = 1'b1;
          DEFECT_DESTROY: body[defect.position + 9] = 1'b1;
          default: ;
        endcase
      end

      // Prefix, preamble with skew, record
      stimulus.bits[track] = plan.prefix[track];
      for (int index = 0; index < plan.preamble[track] + 2 * plan.skew[track]; index++)
        stimulus.bits[track].push_back(index % 2 == 0);
      stimulus.body[track] = stimulus.bits[track].size();
      foreach (body[index]) stimulus.bits[track].push_back(body[index]);
    end

    // Cycles without det_valid, common to all tracks and of one track
    duration = 0;
    for (int track = 0; track < TRACKS; track++)
      if (stimulus.bits[track].size() / 2 > duration) duration = stimulus.bits[track].size() / 2;
    for (int count = 0; count < plan.common_gaps; count++)
      common.push_back(source.range(ignore_cycles, duration));
    for (int track = 0; track < TRACKS; track++) begin
      sorted = common;
      for (int count = 0; count < plan.track_gaps[track]; count++)
        sorted.push_back(source.range(ignore_cycles, duration));
      sorted.sort();
      stimulus.gaps[track].delete();
      foreach (sorted[index])
        if (index == 0 || sorted[index] != sorted[index - 1]) stimulus.gaps[track].push_back(sorted[index]);
    end
    return stimulus;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class interval_result;
    bit          loss;
    bit          missed;
    bit          job;
    bit          displaced;
    bit          closing;
    int          declaration;
    int          loss_point;
    int          start;
    int          found;
    int          event_cycle;
    int          stop;
    bit          forward_valid [CODEWORDS];
    logic [15:0] forward_data  [CODEWORDS];
    bit          backward_valid[CODEWORDS];
    logic [15:0] decision_data [CODEWORDS];
    bit          decision_erased[CODEWORDS];
    logic [15:0] data          [CODEWORDS];
    bit          erased        [CODEWORDS];

    function new();
      loss        = 0;
      missed      = 0;
      job         = 0;
      displaced   = 0;
      closing     = 0;
      declaration = -1;
      loss_point  = -1;
      found       = -1;
      stop        = -1;
    endfunction
  endclass

  class track_result;
    bit             present;
    bit             left;
    bit             ended;
    int             sync_index;
    int             sync_cycle;
    interval_result intervals [$];

    function new();
      present    = 0;
      left       = 0;
      ended      = 0;
      sync_index = -1;
      sync_cycle = -1;
    endfunction
  endclass

  class record_model;
    int            window;
    int            threshold;
    int            guard;
    logic [15:0]   enable;
    track_stimulus stimulus;
    track_result   tracks   [TRACKS];
    bit            started;
    int            start_cycle;
    int            data_sets;
    int            closing_cycle;
    int            losses   [TRACKS];
    int            missed   [TRACKS];
    int            erased   [TRACKS];
    int            jobs;
    bit            displaced_rule = 1;
    string         problems [$];

    function new(logic [31:0] loss, logic [15:0] enable);
      window      = int'(loss[5:0]);
      threshold   = int'(loss[13:8]);
      guard       = int'(loss[19:16]);
      this.enable = enable;
      started     = 0;
      data_sets   = 0;
      jobs        = 0;
      for (int track = 0; track < TRACKS; track++) begin
        tracks[track] = new();
        losses[track] = 0;
        missed[track] = 0;
        erased[track] = 0;
      end
    endfunction

    function int late_loss_point();
      return (CODEWORDS - window - guard) < 0 ? 0 : CODEWORDS - window - guard;
    endfunction

    // Forward pass, loss window and mark search of one interval
    function interval_result frame(int track, int start);
      interval_result result;
      int             invalid;
      int             predicted;
      result       = new();
      result.start = start;
      invalid      = 0;
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        logic [15:0] pair;
        result.forward_valid[codeword] = decode_word(stimulus.get17(track, start + MARK_BITS + CODEWORD_BITS * codeword), pair);
        result.forward_data[codeword]  = pair;
        if (!result.loss) begin
          if (!result.forward_valid[codeword]) invalid++;
          if (codeword >= window && !result.forward_valid[codeword - window]) invalid--;
          if (invalid >= threshold) begin
            result.loss        = 1;
            result.declaration = codeword;
            result.loss_point  = codeword - window + 1 - guard < 0 ? 0 : codeword - window + 1 - guard;
          end
        end
      end

      predicted = start + INTERVAL_BITS;
      for (int position = predicted - MARK_WINDOW; position <= predicted + MARK_WINDOW; position++) begin
        logic [15:0] pattern;
        pattern = stimulus.get16(track, position);
        if (pattern == RESYNC_MARK || pattern == CLOSING_MARK) begin
          result.found       = position;
          result.closing     = pattern == CLOSING_MARK;
          result.event_cycle = stimulus.bit_cycle(track, position + MARK_BITS - 1);
          break;
        end
      end

      if (result.found < 0) begin
        result.missed      = 1;
        result.event_cycle = stimulus.bit_cycle(track, predicted + 2 * MARK_WINDOW - 1);
      end
      if ((result.found >= 0 && (result.found != predicted || result.loss)) || result.found < 0) begin
        if (!result.loss) begin
          result.loss        = 1;
          result.declaration = CODEWORDS - 1;
          result.loss_point  = late_loss_point();
        end
        result.job       = result.found >= 0;
        result.displaced = result.found >= 0 && result.found != predicted;
      end
      return result;
    endfunction

    // Backward decode from the found mark and the merge of both passes
    function void merge(int track, interval_result result);
      for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
        result.data[codeword]   = result.forward_valid[codeword] ? result.forward_data[codeword] : 16'd0;
        result.erased[codeword] = !result.forward_valid[codeword];
      end
      if (!result.loss) return;

      for (int codeword = result.loss_point; codeword < CODEWORDS; codeword++) begin
        result.data[codeword]   = 16'd0;
        result.erased[codeword] = 1;
      end
      if (!result.job) return;

      // A mark found off its predicted position proves a slip in the
      // interval: the job goes on below L, deciding each codeword as in the
      // L to D row, until its window trips (specification, section 4.2)
      begin
        int invalid;
        int mark;
        int floor;
        invalid = 0;
        mark    = result.found;
        floor   = result.displaced && displaced_rule ? 0 : result.loss_point;
        for (int codeword = CODEWORDS - 1; codeword >= floor; codeword--) begin
          logic [15:0] pair;
          bit          valid;
          valid = decode_word(stimulus.get17(track, mark - CODEWORD_BITS * (CODEWORDS - codeword)), pair);
          result.backward_valid[codeword] = valid;
          if (codeword > result.declaration) begin
            result.data[codeword]   = valid ? pair : 16'd0;
            result.erased[codeword] = !valid;
          end else if (valid && result.forward_valid[codeword] && pair == result.forward_data[codeword]) begin
            result.data[codeword]   = pair;
            result.erased[codeword] = 0;
          end else begin
            result.data[codeword]   = 16'd0;
            result.erased[codeword] = 1;
          end
          result.decision_data[codeword]   = result.data[codeword];
          result.decision_erased[codeword] = result.erased[codeword];
          if (!valid) invalid++;
          if (codeword + window <= CODEWORDS - 1 && !result.backward_valid[codeword + window]) invalid--;
          if (invalid >= threshold) begin
            result.stop = codeword;
            break;
          end
        end
        if (result.stop >= 0) begin
          int top;
          int bottom;
          top    = result.stop + window - 1 + guard;
          bottom = result.stop < result.loss_point ? result.stop : result.loss_point;
          if (top > CODEWORDS - 1) top = CODEWORDS - 1;
          for (int codeword = bottom; codeword <= top; codeword++) begin
            result.data[codeword]   = 16'd0;
            result.erased[codeword] = 1;
          end
        end
      end
    endfunction

    // Lane of a job abandoned once it had decided codewords 239 down to
    // decided (specification, sections 4.3 and 5). A job that has reached its
    // trip has decided all it will, and stands as finished.
    function void abandoned_lane(interval_result result, int decided, int codeword,
                                 output logic [15:0] pair, output bit flag);
      int floor;
      floor = result.displaced ? 0 : result.loss_point;
      if (result.stop >= 0 && decided <= result.stop) begin
        pair = result.data[codeword];
        flag = result.erased[codeword];
      end else if (codeword >= decided && codeword >= floor) begin
        pair = result.decision_data[codeword];
        flag = result.decision_erased[codeword];
      end else if (codeword >= result.loss_point) begin
        pair = 16'd0;
        flag = 1;
      end else begin
        pair = result.forward_valid[codeword] ? result.forward_data[codeword] : 16'd0;
        flag = !result.forward_valid[codeword];
      end
    endfunction

    function void run(track_stimulus stimulus);
      int  marks  [TRACKS];
      int  misses [TRACKS];
      bit  active [TRACKS];
      int  first;
      this.stimulus = stimulus;

      // Record start
      first = -1;
      for (int track = 0; track < TRACKS; track++) begin
        if (!enable[track]) continue;
        for (int position = stimulus.first_seen(track); position + MARK_BITS <= stimulus.bits[track].size(); position++) begin
          if (stimulus.get16(track, position) == SYNC_MARK) begin
            tracks[track].sync_index = position;
            tracks[track].sync_cycle = stimulus.bit_cycle(track, position + MARK_BITS - 1);
            break;
          end
        end
        if (tracks[track].sync_index >= 0 && (first < 0 || tracks[track].sync_cycle < first))
          first = tracks[track].sync_cycle;
      end
      if (first < 0) return;
      started     = 1;
      start_cycle = first;
      for (int track = 0; track < TRACKS; track++) begin
        int lateness;
        if (tracks[track].sync_index < 0) continue;
        lateness = tracks[track].sync_cycle - first;
        if (lateness > START_WINDOW - TIMING_MARGIN && lateness < START_WINDOW + TIMING_MARGIN)
          problems.push_back($sformatf("track %0d finds its sync mark %0d cycles after the first", track, lateness));
        tracks[track].present = lateness <= START_WINDOW;
        active[track] = tracks[track].present;
        marks[track]  = tracks[track].sync_index;
        misses[track] = 0;
      end

      // Intervals in step on every track
      closing_cycle = -1;
      for (int interval = 0; interval < 64; interval++) begin
        bit any;
        any = 0;
        for (int track = 0; track < TRACKS; track++) begin
          interval_result result;
          if (!active[track]) continue;
          any    = 1;
          result = frame(track, marks[track]);
          tracks[track].intervals.push_back(result);
          if (result.closing && (closing_cycle < 0 || result.event_cycle < closing_cycle))
            closing_cycle = result.event_cycle;
        end
        if (!any) break;

        for (int track = 0; track < TRACKS; track++) begin
          interval_result result;
          if (!active[track]) continue;
          result = tracks[track].intervals[interval];
          if (result.found >= 0) begin
            misses[track] = 0;
            marks[track]  = result.found;
            if (result.closing) begin
              active[track]       = 0;
              tracks[track].ended = 1;
            end
          end else begin
            misses[track]++;
            if (closing_cycle >= 0 && closing_cycle + TIMING_MARGIN < result.event_cycle) begin
              result.closing      = 1;
              active[track]       = 0;
              tracks[track].ended = 1;
            end else begin
              if (closing_cycle >= 0 && closing_cycle <= result.event_cycle + TIMING_MARGIN)
                problems.push_back($sformatf("track %0d misses mark %0d close to the closing mark", track, interval + 1));
              if (misses[track] == 2) begin
                active[track]      = 0;
                tracks[track].left = 1;
              end else begin
                marks[track] = result.start + INTERVAL_BITS;
              end
            end
          end
          merge(track, result);
          losses[track] += result.loss;
          missed[track] += result.missed;
          jobs          += result.job;
        end
      end

      // Every track that closes must close on the same interval
      for (int track = 0; track < TRACKS; track++) begin
        if (tracks[track].intervals.size() > data_sets) data_sets = tracks[track].intervals.size();
        if (tracks[track].present && !tracks[track].ended && !tracks[track].left)
          problems.push_back($sformatf("track %0d never ends its record", track));
      end
      for (int track = 0; track < TRACKS; track++)
        if (tracks[track].ended && tracks[track].intervals.size() != data_sets)
          problems.push_back($sformatf("track %0d ends after %0d of %0d intervals", track, tracks[track].intervals.size(), data_sets));

      for (int set = 0; set < data_sets; set++)
        for (int track = 0; track < TRACKS; track++)
          for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
            logic [15:0] pair;
            bit          flag;
            lane(track, set, codeword, pair, flag);
            erased[track] += flag;
          end
    endfunction

    function void lane(int track, int set, int codeword, output logic [15:0] pair, output bit flag);
      if (tracks[track].present && set < tracks[track].intervals.size()) begin
        pair = tracks[track].intervals[set].data[codeword];
        flag = tracks[track].intervals[set].erased[codeword];
      end else begin
        pair = 16'd0;
        flag = 1;
      end
    endfunction

    // Word j = 16w + 4q + g, lane i carries codeword 4w + q of track (4g + i + c) mod 16
    function void word(int set, int index, output logic [63:0] data, output logic [3:0] erase);
      int row;
      int quarter;
      int group;
      int codeword;
      row      = index / 16;
      quarter  = (index / 4) % 4;
      group    = index % 4;
      codeword = 4 * row + quarter;
      for (int lane_index = 0; lane_index < 4; lane_index++) begin
        logic [15:0] pair;
        bit          flag;
        lane((4 * group + lane_index + codeword) % TRACKS, set, codeword, pair, flag);
        data[16 * lane_index +: 16] = pair;
        erase[lane_index]           = flag;
      end
    endfunction

    function int present_mask();
      int mask;
      mask = 0;
      for (int track = 0; track < TRACKS; track++) mask[track] = tracks[track].present;
      return mask;
    endfunction

    function int total(int counts [TRACKS]);
      int sum;
      sum = 0;
      foreach (counts[track]) sum += counts[track];
      return sum;
    endfunction

    // Clear lanes whose pair differs from the one written on tape
    function int wrong_clear(record_plan plan);
      int count;
      count = 0;
      for (int track = 0; track < TRACKS; track++)
        for (int set = 0; set < data_sets && set < plan.intervals; set++)
          for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
            logic [15:0] pair;
            bit          flag;
            lane(track, set, codeword, pair, flag);
            if (!flag && pair != plan.pair(track, set, codeword)) count++;
          end
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Model self-test
  // ==========================================================================

  function automatic int expect_equal(string what, int actual, int expected);
    if (actual == expected) return 0;
    $display("model self-test: %s is %0d, expected %0d", what, actual, expected);
    return 1;
  endfunction

  // Codewords first to last of one interval must be erased (1) or carry their pair (0)
  function automatic int expect_span(record_model model, record_plan plan, int track, int set,
                                     int first, int last, bit flag);
    int errors;
    errors = 0;
    for (int codeword = first; codeword <= last; codeword++) begin
      logic [15:0] pair;
      bit          erased;
      model.lane(track, set, codeword, pair, erased);
      if (erased != flag || (!flag && pair != plan.pair(track, set, codeword))) begin
        if (errors == 0)
          $display("model self-test: track %0d set %0d codeword %0d is %s %h", track, set, codeword,
                   erased ? "erased" : "clear", pair);
        errors++;
      end
    end
    return errors;
  endfunction

  // The same for a job abandoned after deciding codewords 239 down to decided
  function automatic int expect_abandoned(record_model model, record_plan plan, int track, int set, int decided,
                                          int first, int last, bit flag);
    int errors;
    errors = 0;
    for (int codeword = first; codeword <= last; codeword++) begin
      logic [15:0] pair;
      bit          erased;
      model.abandoned_lane(model.tracks[track].intervals[set], decided, codeword, pair, erased);
      if (erased != flag || (!flag && pair != plan.pair(track, set, codeword))) begin
        if (errors == 0)
          $display("model self-test: track %0d set %0d abandoned at %0d, codeword %0d is %s %h", track, set,
                   decided, codeword, erased ? "erased" : "clear", pair);
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int self_test();
    random_source  source;
    record_plan    plan;
    track_stimulus stimulus;
    record_model   model;
    int            errors;
    int            valid_words;
    logic [15:0]   pair;
    errors = 0;
    code_init();

    // Table against its rule: the lowest 256 words that keep it
    begin
      int next;
      next = 0;
      for (int word = 0; word < 512 && next < 256; word++)
        if (code_rule(word)) begin
          if (CODE_TABLE[next] != word) errors++;
          next++;
        end
      errors += expect_equal("table entries found by the rule", next, 256);
    end

    // Every byte pair round trip, half of all words valid
    for (int value = 0; value < 65536; value++) begin
      if (!decode_word(encode_pair(16'(value)), pair) || pair != 16'(value)) errors++;
    end
    valid_words = 0;
    for (int word = 0; word < 512; word++) valid_words += code_rank[word] >= 0;
    errors += expect_equal("valid 9-bit words", valid_words, 256);

    // Hand-worked record, three intervals, settings at reset
    source = new(64'd7);
    plan   = new(3);
    plan.fill(source);
    for (int codeword = 50; codeword <= 55; codeword++) plan.invalidate(1, 0, codeword);
    plan.shift_mark(2, 1, 1);
    plan.destroy_mark(3, 1);
    plan.destroy_mark(4, 1);
    plan.destroy_mark(4, 2);
    for (int codeword = 0; codeword <= 5; codeword++) plan.invalidate(6, 1, codeword);
    plan.slip(7, 2, 237, 3, 1);
    for (int codeword = 0; codeword <= 4; codeword++) plan.invalidate(8, 0, codeword);
    plan.flip(9, 0, 100, 0);
    plan.skew[10] = 40;
    plan.destroy_mark(10, 3);
    plan.destroy_mark(11, 0);
    plan.skew[12] = 300;
    stimulus = build_stimulus(plan);
    model    = new(SELF_TEST_LOSS, 16'hFFDF);
    model.run(stimulus);

    errors += expect_equal("problems", model.problems.size(), 0);
    errors += expect_equal("data sets", model.data_sets, 3);
    errors += expect_equal("present tracks", model.present_mask(), 32'h0000_E7DF);

    errors += expect_span(model, plan, 0, 0, 0, 239, 0);
    errors += expect_equal("track 0 losses", model.losses[0], 0);

    errors += expect_equal("track 1 declaration", model.tracks[1].intervals[0].declaration, 55);
    errors += expect_equal("track 1 loss point", model.tracks[1].intervals[0].loss_point, 36);
    errors += expect_equal("track 1 engine stop", model.tracks[1].intervals[0].stop, 50);
    errors += expect_span(model, plan, 1, 0, 0, 35, 0);
    errors += expect_span(model, plan, 1, 0, 36, 69, 1);
    errors += expect_span(model, plan, 1, 0, 70, 239, 0);

    // Abandoned before its trip at 50, and after it, when it stands as finished
    errors += expect_abandoned(model, plan, 1, 0, 60, 0, 35, 0);
    errors += expect_abandoned(model, plan, 1, 0, 60, 36, 59, 1);
    errors += expect_abandoned(model, plan, 1, 0, 60, 60, 239, 0);
    errors += expect_abandoned(model, plan, 1, 0, 40, 0, 35, 0);
    errors += expect_abandoned(model, plan, 1, 0, 40, 36, 69, 1);
    errors += expect_abandoned(model, plan, 1, 0, 40, 70, 239, 0);

    errors += expect_equal("track 2 loss point", model.tracks[2].intervals[0].loss_point, 220);
    errors += expect_equal("track 2 job", model.tracks[2].intervals[0].job, 1);
    errors += expect_span(model, plan, 2, 0, 0, 219, 0);
    errors += expect_span(model, plan, 2, 0, 220, 239, 1);
    errors += expect_span(model, plan, 2, 1, 0, 239, 0);

    errors += expect_equal("track 3 job", model.tracks[3].intervals[0].job, 0);
    errors += expect_span(model, plan, 3, 0, 0, 219, 0);
    errors += expect_span(model, plan, 3, 0, 220, 239, 1);
    errors += expect_span(model, plan, 3, 1, 0, 239, 0);
    errors += expect_equal("track 3 misses", model.missed[3], 1);

    errors += expect_equal("track 4 left", model.tracks[4].left, 1);
    errors += expect_equal("track 4 intervals", model.tracks[4].intervals.size(), 2);
    errors += expect_span(model, plan, 4, 1, 0, 219, 0);
    errors += expect_span(model, plan, 4, 1, 220, 239, 1);
    errors += expect_span(model, plan, 4, 2, 0, 239, 1);
    errors += expect_equal("track 4 misses", model.missed[4], 2);

    errors += expect_span(model, plan, 5, 0, 0, 239, 1);
    errors += expect_equal("track 5 erased", model.erased[5], 3 * CODEWORDS);

    errors += expect_equal("track 6 declaration", model.tracks[6].intervals[1].declaration, 5);
    errors += expect_equal("track 6 loss point", model.tracks[6].intervals[1].loss_point, 0);
    errors += expect_equal("track 6 engine stop", model.tracks[6].intervals[1].stop, 0);
    errors += expect_span(model, plan, 6, 1, 0, 19, 1);
    errors += expect_span(model, plan, 6, 1, 20, 239, 0);

    errors += expect_equal("track 7 declaration", model.tracks[7].intervals[2].declaration, 239);
    errors += expect_equal("track 7 job", model.tracks[7].intervals[2].job, 1);
    errors += expect_equal("track 7 closing", model.tracks[7].intervals[2].closing, 1);
    // Mark 3 comes three bits late: the job is displaced and goes on below
    // L = 220 until its window trips at 202, then erases 202 to 221; above
    // that each codeword is a match of both passes or erased
    errors += expect_equal("track 7 displaced", model.tracks[7].intervals[2].displaced, 1);
    errors += expect_equal("track 7 engine stop", model.tracks[7].intervals[2].stop, 202);
    errors += expect_span(model, plan, 7, 2, 0, 201, 0);
    errors += expect_span(model, plan, 7, 2, 202, 221, 1);

    errors += expect_equal("track 8 losses", model.losses[8], 0);
    errors += expect_span(model, plan, 8, 0, 0, 4, 1);
    errors += expect_span(model, plan, 8, 0, 5, 239, 0);

    errors += expect_equal("track 9 losses", model.losses[9], 0);
    errors += expect_equal("track 9 codeword 100", model.tracks[9].intervals[0].data[100],
                           plan.pair(9, 0, 100) ^ 16'h8000);

    errors += expect_equal("track 10 ended", model.tracks[10].ended, 1);
    errors += expect_equal("track 10 closing", model.tracks[10].intervals[2].closing, 1);
    errors += expect_span(model, plan, 10, 2, 0, 219, 0);
    errors += expect_span(model, plan, 10, 2, 220, 239, 1);

    errors += expect_span(model, plan, 11, 1, 0, 239, 1);
    errors += expect_span(model, plan, 12, 2, 0, 239, 1);
    errors += expect_equal("track 13 clean", expect_span(model, plan, 13, 2, 0, 239, 0), 0);

    errors += expect_equal("jobs", model.jobs, 4);
    errors += expect_equal("wrong clear pairs", model.wrong_clear(plan), 1);
    return errors;
  endfunction

endpackage
