module stager_tb;

  localparam longint CREDITS = 32;
  localparam longint LATENCY_LIMIT = 12;
  localparam int     PROBE_TAG = 31;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam bit [7:0] CONTROL = 8'h00;
  localparam bit [7:0] STATUS = 8'h01;
  localparam bit [7:0] ERROR_INFO = 8'h02;
  localparam bit [7:0] ISSUED_ROWS = 8'h03;
  localparam bit [7:0] NODE_STATUS = 8'h80;
  localparam bit [7:0] SCRATCH = 8'h81;

  localparam bit [15:0] BEAT_ERROR = 16'h0001;
  localparam bit [15:0] OVERFLOW = 16'h0002;
  localparam bit [15:0] BAD_DESCRIPTOR = 16'h0004;
  localparam bit [15:0] OVER_COUNT = 16'h0008;

  typedef enum int {
    ORDER_ROWS,
    ORDER_BANKS,
    ORDER_SHUFFLED,
    ORDER_REVERSED
  } beat_order_t;

  class chunk;
    int          id;
    bit [4:0]    tag;
    bit          generation;
    bit          buffer;
    bit [7:0]    base_row;
    int          rows;
    int          beats_taken;
    longint      first_beat;
    longint      last_beat;
    longint      first_edge;
    longint      last_edge;
    longint      credited_cycle;
    longint      first_row_cycle;
    longint      released_cycle;
    bit          complete;
    bit          released;
    bit          probe;
    bit [2047:0] rows_data[];

    function new();
      first_beat = -1;
      last_beat = -1;
      first_edge = -1;
      last_edge = -1;
      credited_cycle = -1;
      first_row_cycle = -1;
      released_cycle = -1;
    endfunction
  endclass

  class descriptor;
    int        id;
    chunk      source;
    bit [4:0]  tag;
    bit        generation;
    bit        buffer;
    bit [7:0]  base_row;
    int        row_count;
    bit        transposed;
    bit        release_flag;
    int        passes;
    bit        dropped;
    bit [63:0] word;
    longint    not_before;
    longint    accepted;
    longint    head_cycle;
    bit        started;
    bit        finished;
    int        next_row;
    int        total_rows;
    longint    first_out;
    longint    last_out;

    function new();
      accepted = -1;
      head_cycle = -1;
      first_out = -1;
      last_out = -1;
    endfunction
  endclass

  class beat;
    bit [31:0]  header;
    bit [511:0] data;
    chunk       owner;
    bit         without_credit;
    bit         uncertain;
    longint     not_before;
  endclass

  typedef struct {
    bit [5:0] tag;
    longint   cycle;
  } release_event_t;

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  int     transpose_depth;
  longint cycle_limit;
  int     failure_limit = 10;
  longint partner_delay;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n;
  logic          reg_rst_n;
  logic          scan_en;
  logic [53:0]   scan_in;
  logic [53:0]   scan_out;
  logic          ring_valid;
  logic [31:0]   ring_header;
  logic [511:0]  ring_data;
  logic          credit_return;
  logic          credit_release;
  logic [5:0]    credit_release_tag;
  logic          desc_valid;
  logic [63:0]   desc_data;
  logic          desc_ready;
  logic [7:0]    array_valid;
  logic [2047:0] array_data;
  logic          cfg_in_valid;
  logic [15:0]   cfg_in;
  logic          cfg_out_valid;
  logic [15:0]   cfg_out;

  stager dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ring_valid         (ring_valid),
    .ring_header        (ring_header),
    .ring_data          (ring_data),
    .credit_return      (credit_return),
    .credit_release     (credit_release),
    .credit_release_tag (credit_release_tag),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .array_valid        (array_valid),
    .array_data         (array_data),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in             (cfg_in),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out            (cfg_out)
  );

  reg_ring_master ring_master (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in        (cfg_in),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out       (cfg_out)
  );

  // clocks
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // offset so that no reg_clk edge meets a clk edge
  initial begin
    #3.7ns;
    forever begin
      reg_clk = ~reg_clk;
      #5ns;
    end
  end

  longint cycle;
  event   cycle_done;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int failures;
  int epoch;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures + ring_master.failures >= failure_limit) begin
      $display("BENCH FAIL %0d failures, run stopped", failures + ring_master.failures);
      $finish;
    end
  endfunction

  // xorshift, the same sequence in every simulator
  bit [63:0] random_state;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  // the register loop of the random test draws from its own stream, so that the order in which
  // processes wake within one time step cannot change the traffic
  bit [63:0] control_state;

  function automatic int control_below(int limit);
    control_state ^= control_state << 13;
    control_state ^= control_state >> 7;
    control_state ^= control_state << 17;
    return int'(control_state % 64'(limit));
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int i = 0; i < 8; i++) begin
      value[64*i +: 64] = random64();
    end
    return value;
  endfunction

  // reference SRAM contents
  bit [511:0] memory [2][256][4];

  function automatic bit [2047:0] sram_row(bit buffer, bit [7:0] row);
    bit [2047:0] value;
    for (int slice = 0; slice < 8; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        value[256*slice + 64*bank +: 64] = memory[buffer][row][bank][64*slice +: 64];
      end
    end
    return value;
  endfunction

  function automatic bit [2047:0] expected_row(descriptor d, int index);
    bit [2047:0] value;
    int position;
    int block;
    int lane;
    position = index % d.row_count;
    if (!d.transposed) begin
      return d.source.rows_data[position];
    end
    block = position / 16;
    lane = position % 16;
    for (int slice = 0; slice < 8; slice++) begin
      for (int element = 0; element < 16; element++) begin
        value[256*slice + 16*element +: 16] = d.source.rows_data[16*block + element][256*slice + 16*lane +: 16];
      end
    end
    return value;
  endfunction

  // sender and scoreboard model
  beat       beat_queue[$];
  beat       urgent_beats[$];
  descriptor desc_queue[$];
  descriptor tag_queue[32][$];
  descriptor active;
  chunk      live[32][2];
  chunk      credit_waits[$];
  bit        row_taken[2][256];
  int        row_pointer[2];
  bit        next_generation[32];
  int        tag_pointer;
  int        auto_tag_first;
  int        auto_tag_last;
  int        chunk_count;
  int        descriptor_count;

  longint credits;
  longint min_credits;
  longint credit_due[$];
  longint partner_turnaround = 1;
  longint credit_pulses;
  longint beats_sent;
  longint uncertain_beats;
  longint reset_asserted;
  longint core_live_from;
  bit     poison_valid;
  bit [31:0] poison_header;

  bit     issue_enabled;
  bit     issue_changing;
  longint issue_change_cycle;
  longint last_finish_cycle;
  bit     last_finish_transposed;
  longint issued_rows;
  longint direct_rows;
  longint transposed_rows;

  release_event_t release_events[$];
  descriptor      release_waits[$];

  longint beat_log[$];
  longint row_log[$];
  longint transposed_row_log[$];
  int     latencies[$];
  bit     strict_latency;

  function automatic void flush();
    epoch++;
    beat_queue.delete();
    urgent_beats.delete();
    desc_queue.delete();
    for (int tag = 0; tag < 32; tag++) begin
      tag_queue[tag].delete();
      live[tag][0] = null;
      live[tag][1] = null;
      next_generation[tag] = 1'b0;
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      row_pointer[buffer] = 0;
      for (int row = 0; row < 256; row++) begin
        row_taken[buffer][row] = 1'b0;
      end
    end
    active = null;
    credit_waits.delete();
    release_events.delete();
    release_waits.delete();
    credits = 0;
    credit_due.delete();
    min_credits = CREDITS;
    credit_pulses = 0;
    beats_sent = 0;
    uncertain_beats = 0;
    issue_enabled = 1'b1;
    issue_changing = 1'b0;
    issue_change_cycle = cycle;
    last_finish_cycle = -1000;
    last_finish_transposed = 1'b0;
    issued_rows = 0;
    direct_rows = 0;
    transposed_rows = 0;
  endfunction

  // tag, generation and row allocation
  // A chunk's rows and generation are freed by its release report, never by the bench's own model.
  function automatic int find_rows(bit buffer, int rows, bit aligned);
    int start;
    int candidate;
    bit free;
    start = row_pointer[buffer];
    if (aligned) begin
      start = ((start + 15) / 16) * 16;
    end
    for (int step = 0; step < 256; step += (aligned ? 16 : 1)) begin
      candidate = (start + step) % 256;
      free = 1'b1;
      for (int i = 0; i < rows; i++) begin
        if (row_taken[buffer][(candidate + i) % 256]) begin
          free = 1'b0;
        end
      end
      if (free) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic bit rows_free(bit buffer, int base, int rows);
    for (int i = 0; i < rows; i++) begin
      if (row_taken[buffer][(base + i) % 256]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic allocate(output chunk c, input int tag, input bit buffer, input int rows,
                          input bit aligned = 1'b0, input int base = -1, input int generation = -1);
    int     my_epoch;
    longint deadline;
    int     chosen_tag;
    int     chosen_base;
    int     span;
    int     candidate;
    bit     chosen_generation;
    my_epoch = epoch;
    deadline = cycle + 6000;
    c = null;
    forever begin
      if (epoch != my_epoch) begin
        return;
      end
      chosen_tag = -1;
      if (tag >= 0) begin
        chosen_generation = generation >= 0 ? generation[0] : next_generation[tag];
        if (live[tag][chosen_generation] == null) begin
          chosen_tag = tag;
        end
      end else begin
        span = auto_tag_last - auto_tag_first + 1;
        for (int k = 0; k < span && chosen_tag < 0; k++) begin
          candidate = auto_tag_first + (tag_pointer + k) % span;
          if (live[candidate][next_generation[candidate]] == null) begin
            chosen_tag = candidate;
            chosen_generation = next_generation[candidate];
            tag_pointer = (tag_pointer + k + 1) % span;
          end
        end
      end
      if (base >= 0) begin
        chosen_base = rows_free(buffer, base, rows) ? base : -1;
      end else begin
        chosen_base = find_rows(buffer, rows, aligned);
      end
      if (chosen_tag >= 0 && chosen_base >= 0) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("no free tag, generation or %0d rows in buffer %0d for a new chunk", rows, buffer));
        return;
      end
      @(cycle_done);
    end
    c = new();
    c.id = chunk_count++;
    c.tag = chosen_tag[4:0];
    c.generation = chosen_generation;
    c.buffer = buffer;
    c.base_row = chosen_base[7:0];
    c.rows = rows;
    live[chosen_tag][chosen_generation] = c;
    next_generation[chosen_tag] = ~chosen_generation;
    for (int i = 0; i < rows; i++) begin
      row_taken[buffer][(chosen_base + i) % 256] = 1'b1;
    end
    row_pointer[buffer] = (chosen_base + rows) % 256;
  endtask

  // chunks planned ahead, so that their descriptors can be offered before their rows are free
  function automatic chunk plan_chunk(int tag, bit generation, bit buffer, int base, int rows);
    chunk c;
    c = new();
    c.id = chunk_count++;
    c.tag = tag[4:0];
    c.generation = generation;
    c.buffer = buffer;
    c.base_row = base[7:0];
    c.rows = rows;
    return c;
  endfunction

  task automatic claim(chunk c, longint timeout = 6000);
    longint deadline;
    deadline = cycle + timeout;
    while (live[c.tag][c.generation] != null || !rows_free(c.buffer, int'(c.base_row), c.rows)) begin
      if (cycle > deadline) begin
        fail($sformatf("tag %0d generation %0d or rows %0d..%0d of buffer %0d not released within %0d cycles",
                       c.tag, c.generation, c.base_row, int'(c.base_row) + c.rows - 1, c.buffer, timeout));
        return;
      end
      @(cycle_done);
    end
    live[c.tag][c.generation] = c;
    next_generation[c.tag] = ~c.generation;
    for (int i = 0; i < c.rows; i++) begin
      row_taken[c.buffer][(int'(c.base_row) + i) % 256] = 1'b1;
    end
  endtask

  function automatic bit [31:0] make_header(bit [3:0] peer, bit [4:0] tag, bit generation, bit buffer,
                                            bit [7:0] row, bit [1:0] bank);
    bit [31:0] header;
    header = 32'(random64());
    header[3:0] = peer;
    header[8:4] = tag;
    header[9] = generation;
    header[10] = buffer;
    header[18:11] = row;
    header[20:19] = bank;
    return header;
  endfunction

  // chunk beats
  function automatic void send_chunk(chunk c, beat_order_t order, bit urgent = 1'b0,
                                     int first = 0, int count = -1, longint gap = 0);
    int order_row[$];
    int order_bank[$];
    int swap;
    int other;
    beat b;
    for (int i = 0; i < 4 * c.rows; i++) begin
      case (order)
        ORDER_BANKS: begin
          order_row.push_back(i % c.rows);
          order_bank.push_back(i / c.rows);
        end
        ORDER_REVERSED: begin
          order_row.push_back(c.rows - 1 - i / 4);
          order_bank.push_back(3 - i % 4);
        end
        default: begin
          order_row.push_back(i / 4);
          order_bank.push_back(i % 4);
        end
      endcase
    end
    if (order == ORDER_SHUFFLED) begin
      for (int i = 4 * c.rows - 1; i > 0; i--) begin
        other = random_below(i + 1);
        swap = order_row[i];
        order_row[i] = order_row[other];
        order_row[other] = swap;
        swap = order_bank[i];
        order_bank[i] = order_bank[other];
        order_bank[other] = swap;
      end
    end
    if (count < 0) begin
      count = 4 * c.rows - first;
    end
    for (int i = first; i < first + count; i++) begin
      b = new();
      b.owner = c;
      b.header = make_header(4'(random64()), c.tag, c.generation, c.buffer,
                             8'((int'(c.base_row) + order_row[i]) % 256), order_bank[i][1:0]);
      b.data = random512();
      b.not_before = (i == first) ? cycle + gap : 0;
      if (urgent) begin
        urgent_beats.push_back(b);
      end else begin
        beat_queue.push_back(b);
      end
    end
  endfunction

  // stray beats for protocol errors
  function automatic void send_stray(bit [3:0] peer, bit [4:0] tag, bit generation, bit buffer, bit [7:0] row,
                                     bit [1:0] bank, bit without_credit, bit urgent = 1'b1);
    beat b;
    b = new();
    b.owner = null;
    b.header = make_header(peer, tag, generation, buffer, row, bank);
    b.data = random512();
    b.without_credit = without_credit;
    b.uncertain = without_credit;
    b.not_before = 0;
    if (urgent) begin
      urgent_beats.push_back(b);
    end else begin
      beat_queue.push_back(b);
    end
  endfunction

  // one beat of a chunk, for orders that send_chunk does not make
  function automatic void send_beat(chunk c, int row, int bank);
    beat b;
    b = new();
    b.owner = c;
    b.header = make_header(4'(random64()), c.tag, c.generation, c.buffer, 8'((int'(c.base_row) + row) % 256),
                           bank[1:0]);
    b.data = random512();
    b.not_before = 0;
    beat_queue.push_back(b);
  endfunction

  function automatic descriptor describe(chunk c, bit transposed, bit release_flag, int passes);
    descriptor d;
    d = new();
    d.id = descriptor_count++;
    d.source = c;
    d.tag = c.tag;
    d.generation = c.generation;
    d.buffer = c.buffer;
    d.base_row = c.base_row;
    d.row_count = c.rows;
    d.transposed = transposed;
    d.release_flag = release_flag;
    d.passes = passes;
    encode(d);
    return d;
  endfunction

  function automatic void encode(descriptor d);
    d.word = random64();
    d.word[4:0] = d.tag;
    d.word[5] = d.generation;
    d.word[6] = d.buffer;
    d.word[14:7] = d.base_row;
    d.word[22:15] = 8'(d.row_count - 1);
    d.word[23] = d.transposed;
    d.word[24] = d.release_flag;
    d.word[26:25] = 2'(d.passes - 1);
    d.total_rows = d.passes * d.row_count;
  endfunction

  function automatic void offer(descriptor d, longint delay = 0);
    d.not_before = cycle + delay;
    desc_queue.push_back(d);
  endfunction

  function automatic void complete_chunk(chunk c, longint index, longint taken_at);
    c.complete = 1'b1;
    c.last_beat = index;
    c.last_edge = taken_at;
    c.rows_data = new[c.rows];
    for (int i = 0; i < c.rows; i++) begin
      c.rows_data[i] = sram_row(c.buffer, 8'((int'(c.base_row) + i) % 256));
    end
    credit_waits.push_back(c);
  endfunction

  function automatic void take_beat(beat b, longint taken_at);
    bit [1:0] bank;
    bit [7:0] row;
    bit       buffer;
    longint   index;
    chunk     c;
    credits--;
    if (credits < min_credits) begin
      min_credits = credits;
    end
    if (b.uncertain) begin
      uncertain_beats++;
      return;
    end
    bank = b.header[20:19];
    row = b.header[18:11];
    buffer = b.header[10];
    index = beats_sent;
    beats_sent++;
    beat_log.push_back(taken_at);
    memory[buffer][row][bank] = b.data;
    c = b.owner;
    if (c != null) begin
      if (c.beats_taken == 0) begin
        c.first_beat = index;
        c.first_edge = taken_at;
      end
      c.beats_taken++;
      if (c.beats_taken == 4 * c.rows) begin
        complete_chunk(c, index, taken_at);
      end
    end
  endfunction

  function automatic void accept(descriptor d, longint taken_at);
    d.accepted = taken_at;
    if (d.dropped) begin
      return;
    end
    if (tag_queue[d.tag].size() == 0) begin
      d.head_cycle = taken_at;
    end
    tag_queue[d.tag].push_back(d);
  endfunction

  // drivers, at the falling edge for the next rising edge
  function automatic void drive_ring();
    longint taken_at;
    beat    b;
    taken_at = cycle + 1;
    ring_valid = 1'b0;
    if (taken_at > reset_asserted && taken_at < core_live_from) begin
      if (poison_valid && taken_at >= reset_asserted + 5) begin
        ring_valid = 1'b1;
        ring_header = poison_header;
        ring_data = random512();
      end
      return;
    end
    if (urgent_beats.size() > 0) begin
      b = urgent_beats[0];
    end else if (beat_queue.size() > 0) begin
      b = beat_queue[0];
    end else begin
      return;
    end
    if (b.not_before > taken_at) begin
      return;
    end
    while (credit_due.size() > 0 && credit_due[0] <= taken_at) begin
      void'(credit_due.pop_front());
    end
    if (credits - longint'(credit_due.size()) <= 0 && !b.without_credit) begin
      return;
    end
    if (urgent_beats.size() > 0) begin
      void'(urgent_beats.pop_front());
    end else begin
      void'(beat_queue.pop_front());
    end
    ring_valid = 1'b1;
    ring_header = b.header;
    ring_data = b.data;
    take_beat(b, taken_at);
  endfunction

  function automatic void drive_descriptors();
    longint    taken_at;
    descriptor d;
    taken_at = cycle + 1;
    desc_valid = 1'b0;
    if (desc_queue.size() == 0) begin
      return;
    end
    d = desc_queue[0];
    if (d.not_before > taken_at) begin
      return;
    end
    if (taken_at > reset_asserted && taken_at < reset_asserted + 5) begin
      return;
    end
    desc_valid = 1'b1;
    desc_data = d.word;
    if (cycle >= core_live_from && desc_ready === 1'b1) begin
      void'(desc_queue.pop_front());
      accept(d, taken_at);
    end
  endfunction

  // output checks
  function automatic longint sure_ready(descriptor d);
    longint ready;
    if (d.source.credited_cycle < 0 || !issue_enabled || issue_changing) begin
      return -1;
    end
    ready = d.source.credited_cycle;
    if (d.accepted + 16 > ready) begin
      ready = d.accepted + 16;
    end
    if (d.head_cycle > ready) begin
      ready = d.head_cycle;
    end
    if (issue_change_cycle > ready) begin
      ready = issue_change_cycle;
    end
    return ready;
  endfunction

  function automatic string describe_descriptor(descriptor d);
    string flags;
    flags = "";
    if (d.transposed) begin
      flags = {flags, " transposed"};
    end
    if (d.release_flag) begin
      flags = {flags, " release"};
    end
    return $sformatf("descriptor %0d (tag %0d generation %0d buffer %0d rows %0d..%0d%s passes %0d)",
                     d.id, d.tag, d.generation, d.buffer, d.base_row, (int'(d.base_row) + d.row_count - 1) % 256,
                     flags, d.passes);
  endfunction

  function automatic descriptor pick(bit [2047:0] seen);
    descriptor candidates[$];
    descriptor matching[$];
    descriptor chosen;
    descriptor d;
    longint    earliest_pick;
    longint    ready;
    longint    slack;
    string     report;
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_queue[tag].size() > 0) begin
        d = tag_queue[tag][0];
        if (!d.started && d.source.complete) begin
          candidates.push_back(d);
        end
      end
    end
    foreach (candidates[i]) begin
      if (expected_row(candidates[i], 0) == seen) begin
        matching.push_back(candidates[i]);
      end
    end
    if (matching.size() == 0) begin
      report = $sformatf("row with slice 0 word 0 = 0x%016h matching the first row of no ready chunk;", seen[63:0]);
      foreach (candidates[i]) begin
        report = {report, $sformatf(" %s expects 0x%016h;", describe_descriptor(candidates[i]),
                                    expected_row(candidates[i], 0) & 2048'hffff_ffff_ffff_ffff)};
      end
      for (int tag = 0; tag < 32; tag++) begin
        if (tag_queue[tag].size() > 0 && !tag_queue[tag][0].source.complete) begin
          report = {report, $sformatf(" %s waits for beats (%0d of %0d taken);", describe_descriptor(tag_queue[tag][0]),
                                      tag_queue[tag][0].source.beats_taken, 4 * tag_queue[tag][0].source.rows)};
        end
      end
      fail(report);
      return null;
    end
    chosen = matching[0];
    foreach (matching[i]) begin
      if (matching[i].source.first_beat < chosen.source.first_beat) begin
        chosen = matching[i];
      end
    end

    // issue must follow arrival order
    slack = (last_finish_transposed || chosen.transposed) ? 24 : 0;
    earliest_pick = cycle - 6 - slack;
    if (last_finish_cycle - 6 - (last_finish_transposed ? 24 : 0) > earliest_pick) begin
      earliest_pick = last_finish_cycle - 6 - (last_finish_transposed ? 24 : 0);
    end
    foreach (candidates[i]) begin
      d = candidates[i];
      if (d != chosen && d.source.first_beat < chosen.source.first_beat) begin
        ready = sure_ready(d);
        if (ready >= 0 && ready < earliest_pick - 2) begin
          fail($sformatf("issue order: %s started although the older %s was ready since cycle %0d",
                         describe_descriptor(chosen), describe_descriptor(d), ready));
        end
      end
    end
    if (!issue_enabled && !issue_changing && cycle > issue_change_cycle + 12) begin
      fail($sformatf("%s started while CONTROL.issue_enable is low", describe_descriptor(chosen)));
    end

    chosen.started = 1'b1;
    chosen.first_out = cycle;
    if (chosen.source.first_row_cycle < 0) begin
      chosen.source.first_row_cycle = cycle;
      if (chosen.source.probe) begin
        latencies.push_back(int'(cycle - chosen.source.last_edge));
        $display("latency probe: last beat at edge %0d, first row after edge %0d, %0d cycles",
                 chosen.source.last_edge, cycle, cycle - chosen.source.last_edge);
        if (strict_latency && cycle - chosen.source.last_edge > LATENCY_LIMIT) begin
          fail($sformatf("chunk latency %0d cycles without contention, limit %0d",
                         cycle - chosen.source.last_edge, LATENCY_LIMIT));
        end
      end
    end
    return chosen;
  endfunction

  function automatic void finish_descriptor(descriptor d);
    int found;
    int rows_read;
    longint early_limit;
    d.finished = 1'b1;
    d.last_out = cycle;
    if (tag_queue[d.tag].size() == 0 || tag_queue[d.tag][0] != d) begin
      fail($sformatf("bench: %s finished but is not the head of its tag", describe_descriptor(d)));
    end else begin
      void'(tag_queue[d.tag].pop_front());
      if (tag_queue[d.tag].size() > 0) begin
        tag_queue[d.tag][0].head_cycle = cycle;
      end
    end
    last_finish_cycle = cycle;
    last_finish_transposed = d.transposed;
    rows_read = d.transposed ? d.total_rows * (16 / transpose_depth) : d.total_rows;
    issued_rows += longint'(rows_read);
    if (d.transposed) begin
      transposed_rows += longint'(d.total_rows);
    end else begin
      direct_rows += longint'(d.total_rows);
    end
    if (d.release_flag) begin
      found = -1;
      foreach (release_events[i]) begin
        if (found < 0 && release_events[i].tag == {d.generation, d.tag}) begin
          found = i;
        end
      end
      // a transposed chunk is released at its last read, before the array drains
      early_limit = d.transposed ? 8 + 32 : 8;
      if (found >= 0) begin
        if (release_events[found].cycle < cycle - early_limit) begin
          fail($sformatf("release of tag %0d generation %0d reported at cycle %0d, before the last row of %s",
                         d.tag, d.generation, release_events[found].cycle, describe_descriptor(d)));
        end
        release_events.delete(found);
      end else begin
        release_waits.push_back(d);
      end
    end
  endfunction

  function automatic void watch_rows();
    bit [2047:0] seen;
    bit [2047:0] expected;
    if (array_valid === 8'h00) begin
      return;
    end
    if (array_valid !== 8'hff) begin
      fail($sformatf("array_valid is 0x%02h, the slices disagree", array_valid));
      return;
    end
    seen = array_data;
    if (active == null) begin
      active = pick(seen);
      if (active == null) begin
        return;
      end
    end
    expected = expected_row(active, active.next_row);
    if (seen != expected) begin
      for (int slice = 0; slice < 8; slice++) begin
        if (seen[256*slice +: 256] != expected[256*slice +: 256]) begin
          fail($sformatf("%s output row %0d: slice %0d expected 0x%064h seen 0x%064h",
                         describe_descriptor(active), active.next_row, slice,
                         expected[256*slice +: 256], seen[256*slice +: 256]));
          break;
        end
      end
    end
    row_log.push_back(cycle);
    if (active.transposed) begin
      transposed_row_log.push_back(cycle);
    end
    active.next_row++;
    if (active.next_row == active.total_rows) begin
      finish_descriptor(active);
      active = null;
    end
  endfunction

  function automatic void credit_seen();
    longint credited;
    credit_pulses++;
    credits++;
    if (partner_turnaround > 1) begin
      credit_due.push_back(cycle + partner_turnaround);
    end
    if (credit_pulses > CREDITS + beats_sent + uncertain_beats) begin
      fail($sformatf("credit %0d returned, but only %0d beats were sent since reset", credit_pulses,
                     beats_sent + uncertain_beats));
    end
    credited = credit_pulses - CREDITS - uncertain_beats;
    while (credit_waits.size() > 0 && credit_waits[0].last_beat < credited) begin
      credit_waits[0].credited_cycle = cycle;
      void'(credit_waits.pop_front());
    end
  endfunction

  function automatic void release_seen(bit [5:0] tag);
    chunk c;
    int   found;
    if ($isunknown(tag)) begin
      fail("credit_release_tag is unknown with credit_release");
      return;
    end
    c = live[tag[4:0]][tag[5]];
    if (c == null) begin
      fail($sformatf("release report for tag %0d generation %0d, which holds no chunk", tag[4:0], tag[5]));
      return;
    end
    c.released = 1'b1;
    c.released_cycle = cycle;
    live[tag[4:0]][tag[5]] = null;
    for (int i = 0; i < c.rows; i++) begin
      row_taken[c.buffer][(int'(c.base_row) + i) % 256] = 1'b0;
    end
    found = -1;
    foreach (release_waits[i]) begin
      if (found < 0 && {release_waits[i].generation, release_waits[i].tag} == tag) begin
        found = i;
      end
    end
    if (found >= 0) begin
      release_waits.delete(found);
    end else begin
      release_events.push_back('{tag, cycle});
    end
  endfunction

  function automatic void check_releases();
    for (int i = release_waits.size() - 1; i >= 0; i--) begin
      if (cycle > release_waits[i].last_out + 16) begin
        fail($sformatf("no release report for %s, whose last row left at cycle %0d",
                       describe_descriptor(release_waits[i]), release_waits[i].last_out));
        release_waits.delete(i);
      end
    end
    for (int i = release_events.size() - 1; i >= 0; i--) begin
      if (cycle > release_events[i].cycle + 40) begin
        fail($sformatf("release report for tag %0d generation %0d at cycle %0d matching no finished release descriptor",
                       release_events[i].tag[4:0], release_events[i].tag[5], release_events[i].cycle));
        release_events.delete(i);
      end
    end
  endfunction

  function automatic void watch_outputs();
    if (cycle >= 5) begin
      if ($isunknown({credit_return, credit_release, desc_ready, array_valid})) begin
        fail($sformatf("control output unknown: credit_return %b credit_release %b desc_ready %b array_valid %b",
                       credit_return, credit_release, desc_ready, array_valid));
      end
      if (array_valid !== 8'h00 && $isunknown(array_data)) begin
        fail("array_data is unknown while array_valid is high");
      end
    end
    if (cycle > reset_asserted && cycle < reset_asserted + 5) begin
      return;
    end
    if (cycle < core_live_from) begin
      if (cycle >= reset_asserted + 5
          && (credit_return !== 1'b0 || credit_release !== 1'b0 || array_valid !== 8'h00 || desc_ready !== 1'b0)) begin
        fail($sformatf("outputs not low in core reset: credit_return %b credit_release %b array_valid 0x%02h desc_ready %b",
                       credit_return, credit_release, array_valid, desc_ready));
      end
      return;
    end
    if (credit_return === 1'b1) begin
      credit_seen();
    end
    if (credit_release === 1'b1) begin
      release_seen(credit_release_tag);
    end
    watch_rows();
    check_releases();
  endfunction

  always @(negedge clk) begin
    watch_outputs();
    drive_ring();
    drive_descriptors();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      $finish;
    end
    -> cycle_done;
  end

  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // core reset
  function automatic void core_reset_assert();
    rst_n = 1'b0;
    reset_asserted = cycle;
    core_live_from = NEVER;
    flush();
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    core_live_from = cycle + 3;
    poison_valid = 1'b0;
  endfunction

  task automatic pulse_core_reset(int low_cycles);
    core_reset_assert();
    tick(low_cycles);
    core_reset_release();
  endtask

  // waits
  task automatic wait_complete(chunk c, longint timeout = 4000);
    longint deadline;
    deadline = cycle + timeout;
    while (!c.complete && cycle < deadline) begin
      tick();
    end
    if (!c.complete) begin
      fail($sformatf("bench: chunk of tag %0d was not sent within %0d cycles", c.tag, timeout));
    end
  endtask

  task automatic wait_credited(chunk c, longint timeout = 4000);
    longint deadline;
    deadline = cycle + timeout;
    while (c.credited_cycle < 0 && cycle < deadline) begin
      tick();
    end
    if (c.credited_cycle < 0) begin
      fail($sformatf("credits of the chunk of tag %0d generation %0d did not return within %0d cycles",
                     c.tag, c.generation, timeout));
    end
  endtask

  task automatic wait_accepted(descriptor d, longint timeout = 2000);
    longint deadline;
    deadline = cycle + timeout;
    while (d.accepted < 0 && cycle < deadline) begin
      tick();
    end
    if (d.accepted < 0) begin
      fail($sformatf("%s was not taken within %0d cycles", describe_descriptor(d), timeout));
    end
  endtask

  task automatic wait_started(descriptor d, longint timeout = 3000);
    longint deadline;
    deadline = cycle + timeout;
    while (!d.started && cycle < deadline) begin
      tick();
    end
    if (!d.started) begin
      fail($sformatf("%s did not start within %0d cycles", describe_descriptor(d), timeout));
    end
  endtask

  task automatic wait_finished(descriptor d, longint timeout = 3000);
    longint deadline;
    deadline = cycle + timeout;
    while (!d.finished && cycle < deadline) begin
      tick();
    end
    if (!d.finished) begin
      fail($sformatf("%s did not finish within %0d cycles", describe_descriptor(d), timeout));
    end
  endtask

  task automatic wait_released(chunk c, longint timeout = 3000);
    longint deadline;
    deadline = cycle + timeout;
    while (!c.released && cycle < deadline) begin
      tick();
    end
    if (!c.released) begin
      fail($sformatf("no release report for the chunk of tag %0d generation %0d within %0d cycles",
                     c.tag, c.generation, timeout));
    end
  endtask

  task automatic wait_credits(longint level, longint timeout = 2000);
    longint deadline;
    deadline = cycle + timeout;
    while (credits > level && cycle < deadline) begin
      tick();
    end
  endtask

  function automatic bit busy();
    if (beat_queue.size() > 0 || urgent_beats.size() > 0 || desc_queue.size() > 0 || active != null) begin
      return 1'b1;
    end
    if (release_waits.size() > 0 || release_events.size() > 0) begin
      return 1'b1;
    end
    for (int tag = 0; tag < 32; tag++) begin
      if (tag_queue[tag].size() > 0) begin
        return 1'b1;
      end
    end
    return credit_pulses < CREDITS + beats_sent;
  endfunction

  function automatic string stuck_report();
    string report;
    report = $sformatf("traffic did not settle: %0d beats and %0d descriptors queued, %0d of %0d credits back;",
                       beat_queue.size() + urgent_beats.size(), desc_queue.size(),
                       credit_pulses, CREDITS + beats_sent);
    for (int tag = 0; tag < 32; tag++) begin
      for (int i = 0; i < tag_queue[tag].size(); i++) begin
        report = {report, " ", describe_descriptor(tag_queue[tag][i])};
        if (tag_queue[tag][i].started) begin
          report = {report, " started"};
        end
        report = {report, $sformatf(" waits with %0d of %0d beats taken;", tag_queue[tag][i].source.beats_taken,
                                    4 * tag_queue[tag][i].source.rows)};
      end
    end
    return report;
  endfunction

  // quiescence and credit count
  task automatic settle(longint timeout = 4000);
    longint deadline;
    longint accepted_extra;
    int     calm;
    deadline = cycle + timeout;
    calm = 0;
    while (calm < 24) begin
      if (cycle > deadline) begin
        fail(stuck_report());
        return;
      end
      tick();
      calm = busy() ? 0 : calm + 1;
    end
    accepted_extra = credit_pulses - CREDITS - beats_sent;
    if (accepted_extra < 0 || accepted_extra > uncertain_beats) begin
      fail($sformatf("%0d credits returned for %0d beats sent since reset (%0d of them without credit)",
                     credit_pulses, beats_sent + uncertain_beats, uncertain_beats));
    end
    if (uncertain_beats > 0) begin
      $display("%0d of %0d beats sent without credit were taken", accepted_extra, uncertain_beats);
      beats_sent += accepted_extra;
      uncertain_beats = 0;
    end
    credits = credit_pulses - beats_sent;
  endtask

  // register access
  task automatic register_access(bit write, bit [7:0] address, bit [15:0] value, output int status,
                                 output bit [15:0] data);
    bit [1:0] answer;
    bit       answered;
    ring_master.access(write, address, value, answer, data, answered);
    status = answered ? int'(answer) : -1;
  endtask

  task automatic register_read(bit [7:0] address, output bit [15:0] value);
    int        status;
    bit [15:0] data;
    value = '0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      register_access(1'b0, address, '0, status, data);
      if (status == 0) begin
        value = data;
        return;
      end
      if (status != 1) begin
        fail($sformatf("read of register 0x%02h answered status %0d", address, status));
        return;
      end
    end
    fail($sformatf("read of register 0x%02h answered status 1 (core in reset) forty times", address));
  endtask

  task automatic register_write(bit [7:0] address, bit [15:0] value);
    int        status;
    bit [15:0] data;
    for (int attempt = 0; attempt < 40; attempt++) begin
      register_access(1'b1, address, value, status, data);
      if (status == 0) begin
        return;
      end
      if (status != 1) begin
        fail($sformatf("write of register 0x%02h answered status %0d", address, status));
        return;
      end
    end
    fail($sformatf("write of register 0x%02h answered status 1 (core in reset) forty times", address));
  endtask

  task automatic expect_register(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
    end
  endtask

  // the node drops its view of the core reset flag a few reg_clk cycles after the core leaves reset
  task automatic wait_reset_flag_clear(string what);
    bit [15:0] value;
    for (int attempt = 0; attempt < 12; attempt++) begin
      register_read(NODE_STATUS, value);
      if (value[15:1] != 15'd0) begin
        fail($sformatf("%s: NODE_STATUS reads 0x%04h, only bit 0 is defined", what, value));
      end
      if (value == 16'h0000) begin
        return;
      end
    end
    fail($sformatf("%s: NODE_STATUS still reads 0x%04h after twelve reads", what, value));
  endtask

  task automatic set_issue(bit enable);
    issue_changing = 1'b1;
    register_write(CONTROL, {15'd0, enable});
    issue_enabled = enable;
    issue_change_cycle = cycle;
    issue_changing = 1'b0;
  endtask

  task automatic check_issued_rows(string what);
    expect_register(ISSUED_ROWS, 16'(issued_rows), what);
  endtask

  // latency probes
  task automatic prepare_probe(output chunk c, output descriptor d, input bit buffer, input int rows);
    allocate(c, PROBE_TAG, buffer, rows);
    c.probe = 1'b1;
    d = describe(c, 1'b0, 1'b1, 1);
  endtask

  task automatic measure_latency(bit buffer, int rows);
    chunk      c;
    descriptor d;
    prepare_probe(c, d, buffer, rows);
    offer(d);
    wait_accepted(d);
    tick(24);
    send_chunk(c, ORDER_ROWS, 1'b1);
    wait_finished(d);
  endtask

  // continuous reads of buffer 0, so that its beats wait in the skid queues
  task automatic hold_reads(input int tag, input int rows, input int uses, output descriptor last);
    chunk      reader;
    descriptor first;
    allocate(reader, tag, 1'b0, rows);
    send_chunk(reader, ORDER_ROWS);
    wait_credited(reader);
    first = describe(reader, 1'b0, uses == 1, 4);
    offer(first);
    last = first;
    for (int i = 1; i < uses; i++) begin
      last = describe(reader, 1'b0, i == uses - 1, 4);
      offer(last);
    end
    wait_started(first);
    tick(4);
  endtask

  function automatic int count_between(ref longint log[$], input longint from, input longint to);
    int count;
    count = 0;
    foreach (log[i]) begin
      if (log[i] >= from && log[i] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  // seeded legal traffic
  task automatic random_traffic(int chunks, int max_gap, bit allow_transposed);
    int          my_epoch;
    chunk        c;
    descriptor   d;
    int          rows;
    int          uses;
    bit          transposed;
    bit          read_transposed;
    int          passes;
    bit          buffer;
    bit          early;
    beat_order_t order;
    descriptor   uses_list[$];
    my_epoch = epoch;
    for (int n = 0; n < chunks; n++) begin
      if (epoch != my_epoch) begin
        return;
      end
      transposed = allow_transposed && random_below(5) == 0;
      rows = transposed ? 16 * (1 + random_below(2)) : 1 + random_below(12);
      buffer = random_below(2) == 1;
      allocate(c, -1, buffer, rows, transposed);
      if (c == null || epoch != my_epoch) begin
        return;
      end
      uses = 1 + random_below(2);
      uses_list.delete();
      for (int u = 0; u < uses; u++) begin
        read_transposed = transposed && (u == 0 || random_below(2) == 0);
        passes = 1 + random_below(3);
        d = describe(c, read_transposed, u == uses - 1, passes);
        uses_list.push_back(d);
      end
      order = beat_order_t'(random_below(4));
      early = random_below(2) == 1;
      if (early) begin
        foreach (uses_list[i]) begin
          offer(uses_list[i], longint'(random_below(max_gap + 1)));
        end
      end
      send_chunk(c, order, 1'b0, 0, -1, longint'(random_below(max_gap + 1)));
      if (!early) begin
        foreach (uses_list[i]) begin
          offer(uses_list[i], longint'(random_below(max_gap + 1)));
        end
      end
      while ((beat_queue.size() > 24 || desc_queue.size() > 6) && epoch == my_epoch) begin
        tick();
      end
    end
  endtask

  // issue order of two descriptors
  function automatic void expect_order(descriptor first, descriptor second, string what);
    if (!(first.first_out >= 0 && second.first_out > first.first_out)) begin
      fail($sformatf("%s: %s started at cycle %0d, %s at cycle %0d", what, describe_descriptor(first),
                     first.first_out, describe_descriptor(second), second.first_out));
    end
  endfunction

  // shared buffer read as it fills: each chunk issues once its own beats are in
  task automatic run_filling_buffer(output real ring_rate, output real row_rate);
    localparam int CHUNKS = 56;
    chunk      planned[CHUNKS];
    descriptor reads[CHUNKS];
    longint    earliest;
    longint    deadline;
    longint    from;
    longint    to;
    longint    window;
    longint    most_in_flight;
    longint    beats;
    longint    rows;

    // partner reset with the core, three edges from a credit or a release report to the beat it allows
    pulse_core_reset(8);
    partner_turnaround = 3 + partner_delay;

    for (int k = 0; k < CHUNKS; k++) begin
      planned[k] = plan_chunk(k % 32, (k / 32) % 2 == 1, 1'b0, 16 * (k % 16), 16);
      reads[k] = describe(planned[k], 1'b0, 1'b1, 3);
      offer(reads[k]);
    end

    // a chunk's first beat waits for the release of every earlier chunk on its rows or its tag and generation
    fork
      begin
        for (int k = 0; k < CHUNKS; k++) begin
          claim(planned[k]);
          if (live[planned[k].tag][planned[k].generation] != planned[k]) begin
            break;
          end
          earliest = cycle;
          for (int j = 0; j < k; j++) begin
            if ((planned[j].base_row == planned[k].base_row
                 || {planned[j].tag, planned[j].generation} == {planned[k].tag, planned[k].generation})
                && planned[j].released_cycle + partner_turnaround > earliest) begin
              earliest = planned[j].released_cycle + partner_turnaround;
            end
          end
          send_chunk(planned[k], ORDER_ROWS, 1'b0, 0, -1, earliest - cycle);
        end
      end
    join_none

    // beats sent whose credit has not come back, over the window
    most_in_flight = 0;
    deadline = cycle + 8000;
    while (!reads[52].started && cycle < deadline) begin
      if (reads[12].started && CREDITS - credits > most_in_flight) begin
        most_in_flight = CREDITS - credits;
      end
      tick();
    end
    wait_finished(reads[CHUNKS - 1], 8000);
    settle();
    partner_turnaround = 1;
    expect_register(STATUS, 16'h0000, "no error after reads of the filling buffer");
    check_issued_rows("rows issued in reads of the filling buffer");

    from = reads[12].first_out;
    to = reads[52].first_out;
    window = ((to - from) / 4) * 4;
    beats = longint'(count_between(beat_log, from, from + window));
    rows = longint'(count_between(row_log, from, from + window));
    ring_rate = window > 0 ? real'(beats) / window : 0.0;
    row_rate = window > 0 ? real'(rows) / window : 0.0;
    $display("filling window: cycles %0d to %0d, partner turnaround %0d edges, %0d beats and %0d rows,",
             from, from + window, 3 + partner_delay, beats, rows);
    $display("  %0.3f beats and %0.3f rows a cycle, at most %0d beats in flight", ring_rate, row_rate,
             most_in_flight);
    if (partner_delay != 0) begin
      $display("partner %0d cycles slower than specified: rates not judged", partner_delay);
    end else if (window <= 0 || beats < window || 4 * rows < 3 * window) begin
      fail($sformatf("reads of the filling buffer: %0d beats and %0d rows in %0d cycles, below 1.0 and 0.75 a cycle",
                     beats, rows, window));
    end
  endtask

  task automatic test_workload();
    chunk      preload[4];
    chunk      split[4];
    chunk      written[$];
    chunk      probe;
    chunk      transposed_a;
    chunk      transposed_b;
    chunk      direct_after;
    chunk      c;
    descriptor preload_last[4];
    descriptor preload_first[4];
    descriptor split_first[4];
    descriptor split_last[4];
    descriptor probe_descriptor;
    descriptor transposed_first;
    descriptor transposed_last;
    descriptor d;
    longint    from;
    longint    to;
    longint    window;
    real       ring_rate;
    real       row_rate;
    real       shared_ring_rate;
    real       shared_row_rate;
    real       filling_ring_rate;
    real       filling_row_rate;
    real       transposed_rate;
    int        worst_latency;
    int        built_depth;
    bit [15:0] issued;
    bit        shared_done;
    bit        writer_done;

    auto_tag_first = 0;
    auto_tag_last = 3;

    // latency when idle
    measure_latency(1'b1, 2);

    // preload of buffer 1
    for (int i = 0; i < 4; i++) begin
      allocate(preload[i], i, 1'b1, 16);
      send_chunk(preload[i], ORDER_ROWS);
    end
    wait_credited(preload[3]);

    // buffer 1 read while buffer 0 takes the other generation of the same tags
    for (int i = 0; i < 4; i++) begin
      preload_first[i] = describe(preload[i], 1'b0, 1'b0, 2);
      preload_last[i] = describe(preload[i], 1'b0, 1'b1, 2);
      offer(preload_first[i]);
      offer(preload_last[i]);
    end
    for (int i = 0; i < 4; i++) begin
      allocate(split[i], i, 1'b0, 16);
      send_chunk(split[i], ORDER_ROWS);
    end
    wait_finished(preload_last[3]);
    wait_credited(split[3]);
    from = (preload_first[0].first_out > split[0].first_edge ? preload_first[0].first_out : split[0].first_edge) + 8;
    to = preload_last[3].last_out < split[3].last_edge ? preload_last[3].last_out : split[3].last_edge;
    window = ((to - from) / 4) * 4;
    ring_rate = real'(count_between(beat_log, from, from + window)) / window;
    row_rate = real'(count_between(row_log, from, from + window)) / window;
    $display("split window: cycles %0d to %0d", from, from + window);

    // buffer 0 read while it is written, then a probe as soon as the reads stop
    prepare_probe(probe, probe_descriptor, 1'b1, 1);
    for (int i = 0; i < 4; i++) begin
      split_first[i] = describe(split[i], 1'b0, 1'b0, 2);
      split_last[i] = describe(split[i], 1'b0, 1'b1, 2);
      offer(split_first[i]);
      offer(split_last[i]);
    end
    offer(probe_descriptor);
    shared_done = 1'b0;
    writer_done = 1'b0;
    fork
      begin
        while (!shared_done) begin
          allocate(c, -1, 1'b0, 16);
          if (c == null) begin
            break;
          end
          send_chunk(c, ORDER_ROWS);
          written.push_back(c);
          while (beat_queue.size() > 24 && !shared_done) begin
            tick();
          end
        end
        writer_done = 1'b1;
      end
    join_none
    wait_finished(split_last[3], 4000);
    shared_done = 1'b1;
    tick(10);
    send_chunk(probe, ORDER_ROWS, 1'b1);
    from = split_first[0].first_out + 48;
    to = split_last[3].last_out;
    window = ((to - from) / 4) * 4;
    shared_ring_rate = real'(count_between(beat_log, from, from + window)) / window;
    shared_row_rate = real'(count_between(row_log, from, from + window)) / window;
    $display("shared window: cycles %0d to %0d", from, from + window);
    wait_finished(probe_descriptor);

    // transposed chunks, then a direct one
    // The first transposed chunk sits alone in buffer 1, so that no write slows its reads.
    wait (writer_done);
    allocate(transposed_a, 8, 1'b1, 64, 1'b1);
    send_chunk(transposed_a, ORDER_ROWS);
    allocate(transposed_b, 9, 1'b0, 32, 1'b1);
    send_chunk(transposed_b, ORDER_ROWS);
    allocate(direct_after, 10, 1'b0, 16);
    send_chunk(direct_after, ORDER_ROWS);
    foreach (written[i]) begin
      offer(describe(written[i], 1'b0, 1'b1, 4));
    end
    transposed_first = describe(transposed_a, 1'b1, 1'b1, 2);
    transposed_last = describe(transposed_b, 1'b1, 1'b1, 2);
    offer(transposed_first);
    offer(transposed_last);
    d = describe(direct_after, 1'b0, 1'b1, 1);
    offer(d);
    wait_finished(d, 6000);
    from = transposed_first.first_out;
    to = transposed_last.last_out + 1;
    window = ((to - from) / 4) * 4;
    transposed_rate = real'(count_between(transposed_row_log, from, from + window)) / window;
    $display("transposed window: cycles %0d to %0d", from, from + window);
    foreach (transposed_row_log[i]) begin
      if (i > 0 && transposed_row_log[i] >= from && transposed_row_log[i] < from + window
          && transposed_row_log[i] > transposed_row_log[i - 1] + 1) begin
        $display("transposed rows pause for %0d cycles after cycle %0d", transposed_row_log[i] - transposed_row_log[i - 1] - 1,
                 transposed_row_log[i - 1]);
      end
    end
    expect_order(transposed_last, d, "untransposed chunk after transposed ones");
    settle();
    expect_register(STATUS, 16'h0000, "no error after the workload");

    // depth built, from the reads of the transposed rows
    register_read(ISSUED_ROWS, issued);
    built_depth = -1;
    if (longint'(issued) > direct_rows && (16 * transposed_rows) % (longint'(issued) - direct_rows) == 0) begin
      built_depth = int'((16 * transposed_rows) / (longint'(issued) - direct_rows));
    end
    $display("%0d rows issued: %0d direct, %0d transposed output rows, so the transpose depth is %0d",
             issued, direct_rows, transposed_rows, built_depth);
    if (built_depth != transpose_depth) begin
      fail($sformatf("ISSUED_ROWS 0x%04h gives transpose depth %0d, expected %0d", issued, built_depth, transpose_depth));
    end

    run_filling_buffer(filling_ring_rate, filling_row_rate);

    worst_latency = 0;
    foreach (latencies[i]) begin
      if (latencies[i] > worst_latency) begin
        worst_latency = latencies[i];
      end
    end
    $display("FIGURE ring_beats_per_cycle %0.3f", ring_rate);
    $display("FIGURE rows_per_cycle %0.3f", row_rate);
    // the shared figures are the worse of the two shared runs
    $display("shared buffer, reads queued ahead: %0.3f beats and %0.3f rows a cycle", shared_ring_rate,
             shared_row_rate);
    $display("shared buffer, reads of the filling buffer: %0.3f beats and %0.3f rows a cycle", filling_ring_rate,
             filling_row_rate);
    $display("FIGURE shared_ring_beats_per_cycle %0.3f",
             filling_ring_rate < shared_ring_rate ? filling_ring_rate : shared_ring_rate);
    $display("FIGURE shared_rows_per_cycle %0.3f", filling_row_rate < shared_row_rate ? filling_row_rate : shared_row_rate);
    $display("FIGURE chunk_latency_cycles %0d", worst_latency);
    $display("FIGURE transposed_rows_per_cycle %0.3f", transposed_rate);
    $display("FIGURE transpose_depth %0d", built_depth);
  endtask

  task automatic test_core_reset();
    chunk      first_chunk;
    descriptor first_descriptor;
    int        status;
    bit [15:0] data;
    bit [15:0] expected_control;
    longint    live_edge;
    longint    command_edge;
    bit [15:0] response_command;
    bit [15:0] response_data;
    longint    response_cycle;
    bit        answered;
    bit        ring_checks_done;
    int        last_status;
    longint    reset_cycle;
    longint    answer_cycle;

    auto_tag_first = 0;
    auto_tag_last = 15;
    fork
      random_traffic(400, 3, 1'b1);
    join_none
    tick(600);
    while (active == null || credits > 26) begin
      tick();
    end
    $display("core reset at cycle %0d with %0d credits out and %0s issuing", cycle, CREDITS - credits,
             describe_descriptor(active));

    // ring_valid held through the reset
    core_reset_assert();
    poison_valid = 1'b1;
    poison_header = make_header(4'h3, 5'd3, 1'b0, 1'b1, 8'd10, 2'd0);
    allocate(first_chunk, 3, 1'b1, 1, 1'b0, 10, 0);
    first_descriptor = describe(first_chunk, 1'b0, 1'b1, 1);
    offer(first_descriptor);
    send_chunk(first_chunk, ORDER_ROWS, 1'b1);
    urgent_beats[0].without_credit = 1'b1;

    // the node answers for the core in reset and passes packets on
    ring_checks_done = 1'b0;
    fork
      begin
        register_access(1'b0, STATUS, '0, status, data);
        if (status != 1) begin
          fail($sformatf("read of STATUS during a core reset answered status %0d, expected 1", status));
        end
        ring_master.send_packet({1'b0, 1'b0, 4'd2, 2'd0, 8'h10}, 16'h7777, command_edge);
        ring_master.wait_packet(20, response_command, response_data, response_cycle, answered);
        if (!answered || response_command != {1'b0, 1'b0, 4'd1, 2'd0, 8'h10} || response_data != 16'h7777) begin
          fail("a packet for a later node was not passed on during the core reset");
        end
        ring_checks_done = 1'b1;
      end
    join_none
    tick(100);
    if (!ring_checks_done) begin
      fail("bench: the register checks did not finish within the core reset");
    end
    core_reset_release();
    live_edge = core_live_from;

    // register write in the first cycle after
    tick(2);
    register_access(1'b1, CONTROL, 16'h0000, status, data);
    $display("write of CONTROL after the core reset answered status %0d", status);
    if (status == 0) begin
      issue_enabled = 1'b0;
      issue_change_cycle = cycle;
      expected_control = 16'h0000;
    end else if (status == 1) begin
      expected_control = 16'h0001;
    end else begin
      fail($sformatf("write of CONTROL right after the core reset answered status %0d", status));
      expected_control = 16'h0001;
    end
    expect_register(CONTROL, expected_control, "CONTROL after a write in the first cycle after the core reset");
    set_issue(1'b1);
    wait_finished(first_descriptor);
    if (first_chunk.first_edge != live_edge) begin
      fail($sformatf("bench: the first beat after the reset went at edge %0d, the core left reset at %0d",
                     first_chunk.first_edge, live_edge));
    end
    if (first_descriptor.accepted > live_edge + 8) begin
      fail($sformatf("descriptor held since the reset was taken at edge %0d, the core left reset at edge %0d",
                     first_descriptor.accepted, live_edge));
    end

    // short core reset during an open write
    fork
      random_traffic(60, 3, 1'b1);
    join_none
    tick(300);
    fork
      begin
        register_access(1'b1, CONTROL, 16'h0000, status, data);
      end
      begin
        @(ring_master.command_taken);
        #0.3ns;
        core_reset_assert();
        #5ns;
        core_reset_release();
      end
    join
    if (status != 1) begin
      fail($sformatf("write of CONTROL open during a short core reset answered status %0d, expected 1", status));
    end
    expect_register(CONTROL, 16'h0001, "CONTROL after a write cut by a short core reset");
    wait_reset_flag_clear("reset flag after the short core reset");

    // short core resets swept across an open write
    // Each step starts on a falling edge of reg_clk, and its write leaves the master 20 ns later. The node
    // must answer 1 while it sees the reset flag and 0 once the write is done, so the answers fall from 1
    // to 0 once as the reset moves later. Steps of one reg_clk period meet every state of the handshake.
    last_status = 1;
    for (int delay = 5; delay < 110; delay += 10) begin
      ring_master.step();
      fork
        begin
          ring_master.step();
          register_access(1'b1, CONTROL, 16'h0000, status, data);
          answer_cycle = cycle;
        end
        begin
          #(delay * 1ns);
          reset_cycle = cycle;
          core_reset_assert();
          #5ns;
          core_reset_release();
        end
      join
      $display("core reset %0d ns into a step: status %0d", delay, status);
      if (status != 0 && status != 1) begin
        fail($sformatf("write of CONTROL with a core reset %0d ns into its step answered status %0d", delay, status));
      end else if (delay < 20 && status != 1) begin
        fail($sformatf("write of CONTROL answered status 0 with a core reset %0d ns before it left", 20 - delay));
      end else if (answer_cycle < reset_cycle && status != 0) begin
        fail($sformatf("write of CONTROL answered status %0d before the core reset at cycle %0d", status,
                       reset_cycle));
      end else if (status > last_status) begin
        fail($sformatf("write of CONTROL answered status 1 with a core reset %0d ns into its step, 0 with an earlier one",
                       delay));
      end
      if (status == 0 || status == 1) begin
        last_status = status;
      end
      wait_reset_flag_clear($sformatf("reset flag after a core reset %0d ns into a write", delay));
      expect_register(CONTROL, 16'h0001, "CONTROL after a write and a core reset");
    end
    if (last_status != 0) begin
      fail("write of CONTROL answered status 1 with the core reset well after the response");
    end

    fork
      random_traffic(60, 3, 1'b1);
    join_none
    tick(200);
    settle();
    expect_register(STATUS, 16'h0000, "no error after the core resets");
    check_issued_rows("rows issued since the last core reset");
  endtask

  task automatic test_reg_reset();
    int        status;
    bit [15:0] data;
    longint    command_edge;
    bit        answered;
    bit [15:0] response_command;
    bit [15:0] response_data;
    longint    response_cycle;
    bit [7:0]  unused_addresses[4];
    bit        traffic_done;

    auto_tag_first = 0;
    auto_tag_last = 15;
    traffic_done = 1'b0;
    fork
      begin
        random_traffic(120, 4, 1'b1);
        traffic_done = 1'b1;
      end
    join_none

    // node registers and refused accesses
    wait_reset_flag_clear("reset flag after the first reset");
    expect_register(SCRATCH, 16'h0000, "SCRATCH after reset");
    register_write(SCRATCH, 16'ha5c3);
    expect_register(SCRATCH, 16'ha5c3, "SCRATCH written");
    expect_register(CONTROL, 16'h0001, "CONTROL after reset");
    register_write(CONTROL, 16'hffff);
    expect_register(CONTROL, 16'h0001, "CONTROL bits other than issue_enable");
    unused_addresses = '{8'h04, 8'h7f, 8'h82, 8'hff};
    foreach (unused_addresses[i]) begin
      register_access(1'b0, unused_addresses[i], '0, status, data);
      if (status != 3) begin
        fail($sformatf("read of unused address answered status %0d, expected 3", status));
      end
    end
    register_access(1'b1, ISSUED_ROWS, 16'h1234, status, data);
    if (status != 3) begin
      fail($sformatf("write of ISSUED_ROWS answered status %0d, expected 3", status));
    end
    register_access(1'b1, NODE_STATUS, 16'h0001, status, data);
    if (status != 3) begin
      fail($sformatf("write of NODE_STATUS answered status %0d, expected 3", status));
    end
    register_access(1'b1, ERROR_INFO, 16'h03ff, status, data);
    if (status != 3) begin
      fail($sformatf("write of ERROR_INFO answered status %0d, expected 3", status));
    end
    expect_register(ERROR_INFO, 16'h0000, "ERROR_INFO after a refused write");

    // packets passing through
    ring_master.send_packet({1'b0, 1'b1, 4'd3, 2'd0, 8'h21}, 16'hbeef, command_edge);
    ring_master.wait_packet(20, response_command, response_data, response_cycle, answered);
    if (!answered || response_command != {1'b0, 1'b1, 4'd2, 2'd0, 8'h21} || response_data != 16'hbeef
        || response_cycle != command_edge) begin
      fail($sformatf("request for hop 3 came back as 0x%04h 0x%04h %0d cycles late, expected 0x%04h 0xbeef in its slots",
                     response_command, response_data, response_cycle - command_edge, {1'b0, 1'b1, 4'd2, 2'd0, 8'h21}));
    end
    ring_master.send_packet({1'b1, 1'b0, 4'd0, 2'd2, 8'h33}, 16'h5a5a, command_edge);
    ring_master.wait_packet(20, response_command, response_data, response_cycle, answered);
    if (!answered || response_command != {1'b1, 1'b0, 4'd0, 2'd2, 8'h33} || response_data != 16'h5a5a
        || response_cycle != command_edge) begin
      fail("a response from another node was not passed on unchanged in its slots");
    end

    // busy while a core access is open
    fork
      ring_master.send_packet({1'b0, 1'b0, 4'd0, 2'd0, STATUS}, 16'h0000, command_edge);
      begin
        ring_master.step(2);
        ring_master.send_packet({1'b0, 1'b0, 4'd0, 2'd0, SCRATCH}, 16'h0000, command_edge);
      end
    join
    ring_master.wait_packet(40, response_command, response_data, response_cycle, answered);
    if (!answered || response_command != {1'b1, 1'b0, 4'd0, 2'd2, SCRATCH} || response_cycle != command_edge) begin
      fail($sformatf("request during an open core access answered 0x%04h %0d cycles late, expected busy 0x%04h in its slots",
                     response_command, response_cycle - command_edge, {1'b1, 1'b0, 4'd0, 2'd2, SCRATCH}));
    end
    ring_master.wait_packet(200, response_command, response_data, response_cycle, answered);
    if (!answered || response_command != {1'b1, 1'b0, 4'd0, 2'd0, STATUS} || response_data != 16'h0000) begin
      fail($sformatf("open core read answered 0x%04h 0x%04h, expected 0x%04h 0x0000",
                     response_command, response_data, {1'b1, 1'b0, 4'd0, 2'd0, STATUS}));
    end

    // packet passing during an open core access
    fork
      ring_master.send_packet({1'b0, 1'b0, 4'd0, 2'd0, CONTROL}, 16'h0000, command_edge);
      begin
        ring_master.step(2);
        ring_master.send_packet({1'b0, 1'b0, 4'd1, 2'd0, 8'h40}, 16'h1111, command_edge);
      end
    join
    ring_master.wait_packet(40, response_command, response_data, response_cycle, answered);
    if (!answered || response_command != {1'b0, 1'b0, 4'd0, 2'd0, 8'h40} || response_data != 16'h1111) begin
      fail($sformatf("pass-through during an open core access came back as 0x%04h 0x%04h", response_command,
                     response_data));
    end
    ring_master.wait_packet(200, response_command, response_data, response_cycle, answered);
    if (!answered || response_command != {1'b1, 1'b0, 4'd0, 2'd0, CONTROL} || response_data != 16'h0001) begin
      fail($sformatf("core read after a pass-through answered 0x%04h 0x%04h", response_command, response_data));
    end

    // ring reset with a core write open, and a request sent into the reset
    tick(200);
    issue_changing = 1'b1;
    fork
      begin
        register_access(1'b1, CONTROL, 16'h0000, status, data);
      end
      begin
        @(ring_master.command_taken);
        ring_master.step(2);
        ring_master.pulse_reset(6, {1'b0, 1'b0, 4'd0, 2'd0, SCRATCH});
      end
    join
    if (status != -1) begin
      fail($sformatf("a request open during the register ring reset was answered with status %0d", status));
    end

    // access in the first cycle after
    register_access(1'b0, SCRATCH, '0, status, data);
    if (status != 0 || data != 16'h0000) begin
      fail($sformatf("SCRATCH read in the first cycle after the ring reset answered status %0d data 0x%04h", status,
                     data));
    end
    ring_master.step(30);
    if (ring_master.received.size() != 0) begin
      fail($sformatf("response 0x%04h arrived for a request lost in the ring reset", ring_master.received[0].command));
      ring_master.received.delete();
    end
    expect_register(CONTROL, 16'h0000, "write of CONTROL open in the core during the ring reset");
    issue_enabled = 1'b0;
    issue_change_cycle = cycle;
    issue_changing = 1'b0;
    set_issue(1'b1);
    wait_reset_flag_clear("reset flag after the ring reset");
    register_write(SCRATCH, 16'h0f0f);
    expect_register(SCRATCH, 16'h0f0f, "SCRATCH after the ring reset");
    wait (traffic_done);
    settle();
    expect_register(STATUS, 16'h0000, "no error after the ring reset");
    check_issued_rows("rows issued across the ring reset");
  endtask

  task automatic test_bank_conflict();
    chunk      reader;
    chunk      sorted;
    chunk      mixed;
    chunk      probe;
    chunk      filler[$];
    chunk      c;
    chunk      pairs[$];
    chunk      below_half;
    descriptor probe_descriptor;
    descriptor reader_last;
    descriptor d;
    descriptor interleaved[$];
    bit        stall_over;
    bit        filler_done;
    longint    read_span;

    auto_tag_first = 3;
    auto_tag_last = 6;
    strict_latency = 1'b1;

    // continuous reads of buffer 0
    allocate(reader, 0, 1'b0, 32);
    send_chunk(reader, ORDER_ROWS);
    wait_credited(reader);
    offer(describe(reader, 1'b0, 1'b0, 4));
    offer(describe(reader, 1'b0, 1'b0, 4));
    reader_last = describe(reader, 1'b0, 1'b1, 4);
    offer(reader_last);
    prepare_probe(probe, probe_descriptor, 1'b1, 1);
    offer(probe_descriptor);
    tick(20);

    // beats sorted by bank
    allocate(sorted, 1, 1'b0, 32);
    send_chunk(sorted, ORDER_BANKS);
    allocate(mixed, 2, 1'b0, 32);
    send_chunk(mixed, ORDER_ROWS);
    stall_over = 1'b0;
    filler_done = 1'b0;
    fork
      begin
        while (!stall_over) begin
          allocate(c, -1, 1'b0, 8);
          if (c == null) begin
            break;
          end
          send_chunk(c, ORDER_ROWS);
          filler.push_back(c);
          while (beat_queue.size() > 16 && !stall_over) begin
            tick();
          end
        end
        filler_done = 1'b1;
      end
    join_none
    wait_finished(reader_last, 4000);
    stall_over = 1'b1;
    $display("credits fell to %0d during the stall", min_credits);
    if (min_credits > 0) begin
      fail($sformatf("bench: the bank conflicts did not use up the credits (lowest %0d)", min_credits));
    end

    // latency right after the stall
    tick(10);
    send_chunk(probe, ORDER_ROWS, 1'b1);
    wait_finished(probe_descriptor);
    wait (filler_done);
    expect_register(STATUS, 16'h0000, "no overflow under bank conflicts");
    offer(describe(sorted, 1'b0, 1'b1, 1));
    offer(describe(mixed, 1'b1, 1'b0, 1));
    offer(describe(mixed, 1'b0, 1'b1, 1));
    foreach (filler[i]) begin
      offer(describe(filler[i], 1'b0, 1'b1, 1));
    end
    settle();

    // interleaved pairs counted four a cycle
    // Every group of four beats holds all four banks, so a group leaves the stalled queues in one slot.
    // Each chunk of a pair takes count lanes 0 and 2 in every other group. Chunks have two rows, so that
    // this happens while at least four beats are still missing. The reader's own tag is covered by a
    // second, shorter stall.
    for (int stall = 0; stall < 2; stall++) begin
      pairs.delete();
      interleaved.delete();
      for (int tag = 0; tag < 32; tag++) begin
        if ((stall == 0) == (tag != 0)) begin
          for (int generation = 0; generation < 2; generation++) begin
            allocate(c, tag, 1'b0, 2, 1'b0, -1, generation);
            pairs.push_back(c);
          end
        end
      end
      if (stall == 0) begin
        hold_reads(0, 64, 3, reader_last);
      end else begin
        hold_reads(1, 32, 1, reader_last);
      end
      for (int i = 0; i + 1 < pairs.size(); i += 2) begin
        for (int row = 0; row < 2; row++) begin
          send_beat(pairs[i], row, 0);
          send_beat(pairs[i + 1], row, 1);
          send_beat(pairs[i], row, 2);
          send_beat(pairs[i + 1], row, 3);
          send_beat(pairs[i + 1], row, 0);
          send_beat(pairs[i], row, 1);
          send_beat(pairs[i + 1], row, 2);
          send_beat(pairs[i], row, 3);
        end
      end
      foreach (pairs[i]) begin
        d = describe(pairs[i], 1'b0, 1'b1, 1);
        offer(d);
        interleaved.push_back(d);
      end
      wait_finished(reader_last, 4000);
      foreach (interleaved[i]) begin
        wait_finished(interleaved[i]);
      end
      settle();
      expect_register(STATUS, 16'h0000, "no error with interleaved chunks counted four a cycle");
    end

    // queue one beat short of half full
    // Fifteen beats wait behind continuous reads of their buffer. No slice may raise skid_half for them,
    // so the reads keep every slot.
    allocate(below_half, 2, 1'b0, 4);
    hold_reads(1, 32, 1, reader_last);
    send_chunk(below_half, ORDER_ROWS, 1'b0, 0, 15);
    wait_finished(reader_last, 4000);
    read_span = reader_last.last_out - reader_last.first_out + 1;
    if (read_span != longint'(reader_last.total_rows)) begin
      fail($sformatf("%s took %0d cycles for %0d rows with 15 beats queued, so a read slot was left empty",
                     describe_descriptor(reader_last), read_span, reader_last.total_rows));
    end
    send_chunk(below_half, ORDER_ROWS, 1'b0, 15, 1);
    d = describe(below_half, 1'b0, 1'b1, 1);
    offer(d);
    settle();
    expect_register(STATUS, 16'h0000, "no error with the queue one beat short of half full");
    check_issued_rows("rows issued around the bank conflicts");
  endtask

  task automatic test_commit_order();
    chunk      old_chunk;
    chunk      stale;
    chunk      reader;
    chunk      fresh;
    descriptor d;
    descriptor reader_first;
    descriptor stale_descriptor;
    descriptor fresh_descriptor;

    // older chunk in rows 64 to 71
    allocate(old_chunk, 4, 1'b0, 8, 1'b0, 64);
    send_chunk(old_chunk, ORDER_ROWS);
    d = describe(old_chunk, 1'b0, 1'b1, 1);
    offer(d);
    wait_released(old_chunk);

    // the stale chunk reuses those rows and starts before the reader
    allocate(stale, 5, 1'b0, 8, 1'b0, 64);
    allocate(reader, 6, 1'b0, 32, 1'b0, 0);
    allocate(fresh, 7, 1'b1, 8);
    send_chunk(stale, ORDER_ROWS, 1'b0, 0, 24);
    send_chunk(reader, ORDER_ROWS);
    wait_credited(reader);
    reader_first = describe(reader, 1'b0, 1'b0, 1);
    offer(reader_first);
    offer(describe(reader, 1'b0, 1'b0, 4));
    offer(describe(reader, 1'b0, 1'b1, 4));
    stale_descriptor = describe(stale, 1'b0, 1'b1, 1);
    fresh_descriptor = describe(fresh, 1'b0, 1'b1, 1);
    offer(stale_descriptor);
    offer(fresh_descriptor);
    wait_started(reader_first);
    tick(4);

    // its last rows wait behind the reads while buffer 1 is written
    send_chunk(stale, ORDER_ROWS, 1'b0, 24, 8);
    send_chunk(fresh, ORDER_ROWS);
    wait_finished(fresh_descriptor, 4000);
    expect_order(stale_descriptor, fresh_descriptor, "counts follow arrival order");
    $display("credits fell to %0d while the commits waited", min_credits);
    settle();
    expect_register(STATUS, 16'h0000, "no error with commits out of order");
    check_issued_rows("rows issued with commits out of order");
  endtask

  task automatic test_desc_queue();
    chunk      resident;
    chunk      other;
    chunk      late;
    chunk      early;
    chunk      c;
    descriptor reuse[$];
    descriptor early_descriptor;
    descriptor d;
    int        taken;
    longint    held;

    // full descriptor queue
    set_issue(1'b0);
    allocate(resident, 0, 1'b0, 2);
    send_chunk(resident, ORDER_ROWS);
    allocate(other, 1, 1'b1, 2);
    send_chunk(other, ORDER_ROWS);
    wait_credited(other);
    for (int i = 0; i < 12; i++) begin
      d = describe(resident, 1'b0, i == 11, 1 + i % 4);
      reuse.push_back(d);
      offer(d);
    end
    d = describe(other, 1'b0, 1'b1, 1);
    offer(d);
    tick(40);
    taken = 0;
    foreach (reuse[i]) begin
      if (reuse[i].accepted >= 0) begin
        taken++;
      end
    end
    $display("%0d descriptors taken while the entry and the queue were full", taken);
    if (taken > 10) begin
      fail($sformatf("%0d descriptors of one tag taken with issue off, room is 2 in the entry and 8 in the queue", taken));
    end
    if (desc_ready !== 1'b0) begin
      fail("desc_ready is still high with the descriptor queue full");
    end
    set_issue(1'b1);
    wait_finished(d);
    foreach (reuse[i]) begin
      if (i > 0) begin
        expect_order(reuse[i - 1], reuse[i], "descriptors of one tag in the order taken");
      end
    end

    // late chunk and a later tag
    // Two late descriptors fill the entry and three wait in the queue, so the later tag's descriptor must
    // leave the queue from its fourth place.
    allocate(late, 5, 1'b0, 4);
    offer(describe(late, 1'b0, 1'b0, 1));
    offer(describe(late, 1'b0, 1'b0, 2));
    offer(describe(late, 1'b0, 1'b0, 1));
    offer(describe(late, 1'b0, 1'b0, 3));
    offer(describe(late, 1'b0, 1'b1, 1));
    allocate(early, 6, 1'b1, 4);
    early_descriptor = describe(early, 1'b0, 1'b1, 1);
    offer(early_descriptor);
    send_chunk(early, ORDER_SHUFFLED);
    wait_finished(early_descriptor, 400);
    if (late.beats_taken != 0) begin
      fail("bench: the late chunk was sent too early");
    end
    send_chunk(late, ORDER_REVERSED);

    // short chunks back to back
    auto_tag_first = 8;
    auto_tag_last = 15;
    for (int i = 0; i < 24; i++) begin
      allocate(c, -1, i % 2 == 1, 1 + i % 3);
      if (c == null) begin
        break;
      end
      send_chunk(c, ORDER_ROWS);
      offer(describe(c, 1'b0, 1'b1, 1 + i % 2));
    end
    held = cycle;
    settle();
    $display("24 short chunks done in %0d cycles", cycle - held);
    check_issued_rows("rows issued with full queues");
  endtask

  task automatic test_arrival_order();
    chunk      a;
    chunk      b;
    chunk      c;
    chunk      reused;
    chunk      g;
    chunk      g_next;
    descriptor da;
    descriptor db;
    descriptor dc;
    descriptor dg;
    descriptor dg_next;
    descriptor d;
    descriptor age_order[$];
    longint    released_at;
    int        tag;
    bit        generation;

    // a (tag 0), b (tag 1), c (tag 0, next generation), offered b, a, c
    set_issue(1'b0);
    allocate(a, 0, 1'b0, 4);
    send_chunk(a, ORDER_ROWS);
    allocate(b, 1, 1'b1, 4);
    send_chunk(b, ORDER_SHUFFLED);
    allocate(c, 0, 1'b1, 4);
    send_chunk(c, ORDER_ROWS);
    wait_credited(c);
    da = describe(a, 1'b0, 1'b1, 1);
    db = describe(b, 1'b0, 1'b1, 1);
    dc = describe(c, 1'b0, 1'b1, 1);
    offer(db);
    offer(da);
    offer(dc);
    wait_accepted(dc);
    tick(20);
    set_issue(1'b1);
    wait_finished(dc);
    expect_order(da, db, "arrival order A before B");
    expect_order(db, dc, "arrival order B before C");

    // second generation arriving before another tag
    set_issue(1'b0);
    allocate(a, 2, 1'b0, 3);
    send_chunk(a, ORDER_ROWS);
    allocate(c, 2, 1'b0, 2);
    send_chunk(c, ORDER_ROWS);
    allocate(b, 3, 1'b1, 5);
    send_chunk(b, ORDER_ROWS);
    wait_credited(b);
    da = describe(a, 1'b0, 1'b1, 2);
    dc = describe(c, 1'b0, 1'b1, 1);
    db = describe(b, 1'b0, 1'b1, 1);
    offer(db);
    offer(da);
    offer(dc);
    wait_accepted(dc);
    tick(20);
    set_issue(1'b1);
    wait_finished(db);
    expect_order(da, dc, "arrival order D before F");
    expect_order(dc, db, "arrival order F before E");

    // reuse on the release report
    allocate(g, 4, 1'b0, 16, 1'b0, 128, 0);
    send_chunk(g, ORDER_ROWS);
    dg = describe(g, 1'b0, 1'b1, 4);
    offer(dg);
    wait_started(dg);
    allocate(g_next, 4, 1'b0, 16, 1'b0, 128, 0);
    released_at = cycle;
    send_chunk(g_next, ORDER_ROWS, 1'b1);
    dg_next = describe(g_next, 1'b0, 1'b1, 1);
    offer(dg_next);
    if (!g.released || released_at < dg.first_out + 50) begin
      fail($sformatf("bench: rows of tag 4 reused at cycle %0d, first row of its chunk at %0d", released_at, dg.first_out));
    end
    wait_finished(dg_next);

    // resident reuse and both generations
    allocate(reused, 5, 1'b1, 6);
    send_chunk(reused, ORDER_ROWS);
    offer(describe(reused, 1'b0, 1'b0, 3));
    offer(describe(reused, 1'b0, 1'b0, 1));
    offer(describe(reused, 1'b0, 1'b1, 2));
    for (int i = 0; i < 6; i++) begin
      allocate(c, 6, i % 2 == 1, 2);
      send_chunk(c, ORDER_ROWS);
      offer(describe(c, 1'b0, 1'b1, 1));
    end
    settle();

    // age of every tag pair
    // Each pass holds issue until all 32 chunks are ready, so the order seen is the age order alone. Tags
    // take one generation, or the value of one tag bit, or its inverse, so every pair meets in both orders
    // under all four generation pairs.
    for (int pass = 0; pass < 24; pass++) begin
      set_issue(1'b0);
      age_order.delete();
      for (int i = 0; i < 32; i++) begin
        tag = pass % 2 == 0 ? 31 - i : i;
        case (pass / 2)
          0: generation = 1'b0;
          1: generation = 1'b1;
          default: generation = ((tag >> ((pass / 2 - 2) / 2)) & 1) != (pass / 2) % 2;
        endcase
        allocate(c, tag, i % 2 == 1, 1, 1'b0, -1, int'(generation));
        send_chunk(c, ORDER_ROWS);
        d = describe(c, 1'b0, 1'b1, 1);
        offer(d);
        age_order.push_back(d);
      end
      wait_credited(c);
      wait_accepted(d);
      tick(20);
      set_issue(1'b1);
      foreach (age_order[i]) begin
        wait_finished(age_order[i]);
      end
      foreach (age_order[i]) begin
        if (i > 0) begin
          expect_order(age_order[i - 1], age_order[i], $sformatf("age order of all tags, pass %0d", pass));
        end
      end
    end
    settle();
    expect_register(STATUS, 16'h0000, "no error in arrival order tests");
    check_issued_rows("rows issued in arrival order tests");
  endtask

  task automatic test_errors();
    chunk      complete_chunk_e;
    chunk      resident_chunk;
    chunk      transposed_chunk;
    chunk      counted;
    chunk      reader;
    chunk      sorted;
    chunk      scratch;
    chunk      c;
    chunk      partners[$];
    chunk      residents[$];
    chunk      lane_scratch;
    chunk      lane_resident;
    chunk      lane_chunk;
    descriptor d;
    descriptor bad;
    descriptor reader_last;
    descriptor partner_descriptors[$];
    descriptor resident_descriptors[$];
    bit [15:0] value;

    // scratch rows for stray beats
    allocate(scratch, 30, 1'b1, 4, 1'b0, 252);

    // beat for a complete generation
    set_issue(1'b0);
    allocate(complete_chunk_e, 7, 1'b0, 1);
    d = describe(complete_chunk_e, 1'b0, 1'b1, 1);
    offer(d);
    send_chunk(complete_chunk_e, ORDER_ROWS);
    wait_credited(complete_chunk_e);
    tick(20);
    send_stray(4'ha, 5'd7, 1'b0, 1'b1, 8'd252, 2'd0, 1'b0);
    tick(30);
    expect_register(STATUS, BEAT_ERROR, "beat for a complete generation");
    expect_register(ERROR_INFO, {6'd0, 4'ha, 1'b0, 5'd7}, "ERROR_INFO of a beat for a complete generation");
    set_issue(1'b1);
    wait_finished(d);
    register_write(STATUS, BEAT_ERROR);
    expect_register(STATUS, 16'h0000, "STATUS cleared by writing one");

    // beats for a resident generation
    allocate(resident_chunk, 8, 1'b0, 2);
    send_chunk(resident_chunk, ORDER_ROWS);
    d = describe(resident_chunk, 1'b0, 1'b0, 1);
    offer(d);
    wait_finished(d);
    tick(10);
    send_stray(4'h5, 5'd8, 1'b0, 1'b1, 8'd252, 2'd1, 1'b0);
    tick(20);
    send_stray(4'h6, 5'd8, 1'b0, 1'b1, 8'd252, 2'd2, 1'b0);
    tick(30);
    register_write(STATUS, 16'h000e);
    expect_register(STATUS, BEAT_ERROR, "beat for a resident generation, other bits written");
    expect_register(ERROR_INFO, {6'd0, 4'h5, 1'b0, 5'd8}, "ERROR_INFO holds the first beat error");
    d = describe(resident_chunk, 1'b0, 1'b1, 2);
    offer(d);
    wait_finished(d);
    register_write(STATUS, BEAT_ERROR);
    expect_register(STATUS, 16'h0000, "STATUS cleared again");

    // transposed descriptors off whole blocks
    allocate(transposed_chunk, 9, 1'b1, 32, 1'b1);
    send_chunk(transposed_chunk, ORDER_ROWS);
    wait_credited(transposed_chunk);
    bad = describe(transposed_chunk, 1'b1, 1'b0, 1);
    bad.base_row = transposed_chunk.base_row + 8'd4;
    bad.row_count = 16;
    bad.dropped = 1'b1;
    encode(bad);
    offer(bad);
    wait_accepted(bad);
    tick(30);
    expect_register(STATUS, BAD_DESCRIPTOR, "transposed descriptor off a block boundary");
    register_write(STATUS, BAD_DESCRIPTOR);
    bad = describe(transposed_chunk, 1'b1, 1'b1, 1);
    bad.row_count = 24;
    bad.dropped = 1'b1;
    encode(bad);
    offer(bad);
    wait_accepted(bad);
    tick(30);
    expect_register(STATUS, BAD_DESCRIPTOR, "transposed descriptor of 24 rows");
    register_write(STATUS, BAD_DESCRIPTOR);
    d = describe(transposed_chunk, 1'b1, 1'b1, 1);
    offer(d);
    wait_finished(d);
    expect_register(STATUS, 16'h0000, "no error after a good transposed descriptor");

    // head descriptor over its count
    allocate(counted, 10, 1'b0, 2);
    send_chunk(counted, ORDER_ROWS);
    wait_credited(counted);
    tick(10);
    bad = describe(counted, 1'b0, 1'b1, 1);
    bad.row_count = 1;
    bad.dropped = 1'b1;
    encode(bad);
    offer(bad);
    wait_accepted(bad);
    tick(30);
    expect_register(STATUS, OVER_COUNT, "head descriptor with too few rows for its count");
    register_write(STATUS, OVER_COUNT);
    d = describe(counted, 1'b0, 1'b1, 1);
    offer(d);
    wait_finished(d);

    // beats without credit
    allocate(reader, 11, 1'b0, 16);
    send_chunk(reader, ORDER_ROWS);
    wait_credited(reader);
    offer(describe(reader, 1'b0, 1'b0, 4));
    offer(describe(reader, 1'b0, 1'b0, 4));
    reader_last = describe(reader, 1'b0, 1'b1, 4);
    offer(reader_last);
    tick(20);
    allocate(sorted, 12, 1'b0, 16);
    send_chunk(sorted, ORDER_BANKS);
    wait_credits(0, 600);
    if (credits > 0) begin
      fail("bench: the credits did not run out, so no beat could be sent without credit");
    end else begin
      for (int i = 0; i < 8; i++) begin
        send_stray(4'hc, 5'd11, 1'b0, 1'b1, 8'd252 + 8'(i / 4), 2'(i % 4), 1'b1);
      end
    end
    wait_finished(reader_last, 3000);
    offer(describe(sorted, 1'b0, 1'b1, 1));
    settle();
    register_read(STATUS, value);
    if (!value[1]) begin
      fail($sformatf("STATUS 0x%04h after beats without credit, overflow not set", value));
    end
    if ((value & ~(OVERFLOW | BEAT_ERROR)) != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h after beats without credit, unexpected bits", value));
    end
    register_write(STATUS, 16'h000f);
    expect_register(STATUS, 16'h0000, "STATUS cleared after the overflow");

    // The scratch rows stay reserved, but their tag is needed below and holds no chunk in the stager.
    live[scratch.tag][scratch.generation] = null;

    // residency beside a waiting entry
    // Each tag goes resident while the entry of tag xor 2 holds a release descriptor whose chunk has not
    // arrived. A beat for the resident generation must be refused, and the partners must still count.
    for (int phase = 0; phase < 2; phase++) begin
      partners.delete();
      partner_descriptors.delete();
      residents.delete();
      resident_descriptors.delete();
      for (int tag = 0; tag < 32; tag++) begin
        if (((tag >> 1) & 1) != phase) begin
          allocate(c, tag, 1'b0, 1);
          d = describe(c, 1'b0, 1'b1, 1);
          offer(d);
          partners.push_back(c);
          partner_descriptors.push_back(d);
        end
      end
      for (int tag = 0; tag < 32; tag++) begin
        if (((tag >> 1) & 1) == phase) begin
          allocate(c, tag, 1'b1, 1);
          send_chunk(c, ORDER_ROWS);
          d = describe(c, 1'b0, 1'b0, 1);
          offer(d);
          residents.push_back(c);
          resident_descriptors.push_back(d);
        end
      end
      foreach (resident_descriptors[i]) begin
        wait_finished(resident_descriptors[i]);
      end
      tick(10);
      foreach (residents[i]) begin
        send_stray(4'h9, residents[i].tag, residents[i].generation, 1'b1, 8'd252 + 8'(i / 4), 2'(i % 4), 1'b0);
      end
      tick(40);
      expect_register(STATUS, BEAT_ERROR, "beats for resident generations");
      expect_register(ERROR_INFO, {6'd0, 4'h9, residents[0].generation, residents[0].tag},
                      "ERROR_INFO of the first beat for a resident generation");
      register_write(STATUS, BEAT_ERROR);
      foreach (partners[i]) begin
        send_chunk(partners[i], ORDER_ROWS);
      end
      foreach (partner_descriptors[i]) begin
        wait_finished(partner_descriptors[i]);
      end
      resident_descriptors.delete();
      foreach (residents[i]) begin
        d = describe(residents[i], 1'b0, 1'b1, 1);
        offer(d);
        resident_descriptors.push_back(d);
      end
      foreach (resident_descriptors[i]) begin
        wait_finished(resident_descriptors[i]);
      end
      expect_register(STATUS, 16'h0000, "resident chunks released after refused beats");
    end

    // beat error counted in lane 3
    // The refused beat follows three beats of the other banks, so the four leave the stalled queues in
    // one slot and are counted in one cycle.
    allocate(lane_scratch, 29, 1'b0, 1);
    allocate(lane_resident, 15, 1'b1, 1);
    send_chunk(lane_resident, ORDER_ROWS);
    d = describe(lane_resident, 1'b0, 1'b0, 1);
    offer(d);
    wait_finished(d);
    allocate(lane_chunk, 14, 1'b0, 12);
    d = describe(lane_chunk, 1'b0, 1'b1, 1);
    offer(d);
    hold_reads(13, 32, 2, reader_last);
    send_chunk(lane_chunk, ORDER_ROWS, 1'b0, 0, 35);
    send_stray(4'h6, 5'd15, lane_resident.generation, 1'b0, lane_scratch.base_row, 2'd3, 1'b0, 1'b0);
    send_chunk(lane_chunk, ORDER_ROWS, 1'b0, 35, 13);
    wait_finished(reader_last, 4000);
    wait_finished(d);
    expect_register(STATUS, BEAT_ERROR, "beat for a resident generation counted with three others");
    expect_register(ERROR_INFO, {6'd0, 4'h6, lane_resident.generation, 5'd15},
                    "ERROR_INFO of a beat counted in lane 3");
    d = describe(lane_resident, 1'b0, 1'b1, 1);
    offer(d);
    settle();
    register_write(STATUS, BEAT_ERROR);
    expect_register(STATUS, 16'h0000, "STATUS cleared after the lane 3 error");
  endtask

  task automatic test_transpose();
    chunk      one_block;
    chunk      wrapped;
    chunk      four_blocks;
    chunk      direct;
    chunk      c;
    descriptor direct_descriptor;
    descriptor queue_order[$];

    // one, two and four blocks, then a direct chunk
    allocate(one_block, 0, 1'b0, 16, 1'b1);
    allocate(wrapped, 1, 1'b1, 32, 1'b1, 240);
    allocate(four_blocks, 2, 1'b0, 64, 1'b1);
    allocate(direct, 3, 1'b1, 8);
    send_chunk(one_block, ORDER_ROWS);
    send_chunk(wrapped, ORDER_SHUFFLED);
    send_chunk(four_blocks, ORDER_ROWS);
    send_chunk(direct, ORDER_ROWS);
    wait_credited(direct);
    set_issue(1'b0);
    queue_order.push_back(describe(one_block, 1'b1, 1'b1, 1));
    queue_order.push_back(describe(wrapped, 1'b1, 1'b1, 2));
    queue_order.push_back(describe(four_blocks, 1'b1, 1'b0, 1));
    queue_order.push_back(describe(four_blocks, 1'b1, 1'b1, 1));
    direct_descriptor = describe(direct, 1'b0, 1'b1, 2);
    queue_order.push_back(direct_descriptor);
    foreach (queue_order[i]) begin
      offer(queue_order[i]);
    end
    wait_accepted(direct_descriptor);
    tick(20);
    set_issue(1'b1);
    wait_finished(direct_descriptor);
    foreach (queue_order[i]) begin
      if (i > 0) begin
        expect_order(queue_order[i - 1], queue_order[i], "transposed chunks then a direct one");
      end
    end

    // direct and transposed mixed
    queue_order.delete();
    for (int i = 0; i < 3; i++) begin
      allocate(c, 4 + i, i % 2 == 1, 16, 1'b1);
      send_chunk(c, ORDER_ROWS);
      if (i == 1) begin
        queue_order.push_back(describe(c, 1'b0, 1'b0, 1));
        queue_order.push_back(describe(c, 1'b1, 1'b1, 4));
      end else begin
        queue_order.push_back(describe(c, 1'b0, 1'b1, 3));
      end
    end
    foreach (queue_order[i]) begin
      offer(queue_order[i]);
    end
    wait_finished(queue_order[3]);
    foreach (queue_order[i]) begin
      if (i > 0) begin
        expect_order(queue_order[i - 1], queue_order[i], "direct and transposed in arrival order");
      end
    end

    // short transposed chunks while issue runs
    for (int i = 0; i < 4; i++) begin
      allocate(c, 8 + i, i % 2 == 1, 16, 1'b1);
      send_chunk(c, ORDER_ROWS);
      offer(describe(c, 1'b1, 1'b1, 1));
      if (i == 2) begin
        allocate(c, 12, 1'b0, 3);
        send_chunk(c, ORDER_ROWS);
        offer(describe(c, 1'b0, 1'b1, 1));
      end
    end
    settle();
    expect_register(STATUS, 16'h0000, "no error in transposed issue");
    check_issued_rows("rows issued in transposed tests");
  endtask

  task automatic test_random();
    bit [15:0] value;
    bit        traffic_done;
    descriptor bad;

    auto_tag_first = 0;
    auto_tag_last = 31;
    traffic_done = 1'b0;
    fork
      begin
        random_traffic(140, 6, 1'b1);
        traffic_done = 1'b1;
      end
    join_none
    while (!traffic_done) begin
      case (control_below(5))
        0: begin
          set_issue(1'b0);
          tick(control_below(80));
          set_issue(1'b1);
        end
        1: expect_register(STATUS, 16'h0000, "no error in random traffic");
        2: begin
          value = 16'(control_below(65536));
          register_write(SCRATCH, value);
          expect_register(SCRATCH, value, "SCRATCH in random traffic");
        end
        3: begin
          // transposed descriptor off a block boundary, dropped among the legal ones
          bad = new();
          bad.id = descriptor_count++;
          bad.tag = 5'(control_below(32));
          bad.generation = control_below(2) == 1;
          bad.buffer = control_below(2) == 1;
          bad.base_row = 8'(control_below(256));
          bad.row_count = bad.base_row[3:0] == 4'd0 ? 16 * (1 + control_below(15)) + 1 + control_below(15) : 16;
          bad.transposed = 1'b1;
          bad.release_flag = control_below(2) == 1;
          bad.passes = 1 + control_below(4);
          bad.dropped = 1'b1;
          encode(bad);
          offer(bad);
          wait_accepted(bad);
          tick(30);
          expect_register(STATUS, BAD_DESCRIPTOR, "transposed descriptor off a block boundary in random traffic");
          register_write(STATUS, BAD_DESCRIPTOR);
        end
        default: tick(control_below(200));
      endcase
    end
    settle(6000);
    expect_register(STATUS, 16'h0000, "no error after random traffic");
    check_issued_rows("rows issued in random traffic");
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_valid = 1'b0;
    ring_header = '0;
    ring_data = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    failures = 0;
    epoch = 0;
    chunk_count = 0;
    descriptor_count = 0;
    tag_pointer = 0;
    auto_tag_first = 0;
    auto_tag_last = 15;
    poison_valid = 1'b0;
    poison_header = '0;
    strict_latency = 1'b0;
    reset_asserted = 0;
    core_live_from = NEVER;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int row = 0; row < 256; row++) begin
        for (int bank = 0; bank < 4; bank++) begin
          memory[buffer][row][bank] = '0;
        end
      end
    end
    flush();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("transpose_depth=%d", transpose_depth)) begin
      transpose_depth = 16;
    end
    if (!$value$plusargs("failures=%d", failure_limit)) begin
      failure_limit = 10;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 20000;
    end
    if (!$value$plusargs("partner_delay=%d", partner_delay)) begin
      partner_delay = 0;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    control_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    $display("test %s seed %0d period %0.3f ns transpose depth %0d", test_name, seed, period_ns, transpose_depth);

    // both resets from time zero
    tick(50);
    core_reset_release();
    ring_master.release_reset();

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "bank_conflict": test_bank_conflict();
      "commit_order": test_commit_order();
      "desc_queue": test_desc_queue();
      "arrival_order": test_arrival_order();
      "errors": test_errors();
      "transpose": test_transpose();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (failures + ring_master.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures + ring_master.failures);
    end
    $finish;
  end

endmodule
