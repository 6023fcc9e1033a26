  // LOOP BOUNDS
  // Variables, not constants, so that the loops stay loops in the compiled bench.
  int tap_count = 3;
  int slot_count = 24;
  int state_count = 8;

  // COEFFICIENT SETS
  // Shadow of the coefficient RAM as the bench believes it, slot = 8 * tap + q.
  int coef_i [8][24];
  int coef_q [8][24];

  initial begin
    for (int state = 0; state < state_count; state++) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        coef_i[state][slot] = 0;
        coef_q[state][slot] = 0;
      end
    end
  end

  task automatic write_coefficients(input int state);
    for (int slot = 0; slot < slot_count; slot++) begin
      apb_write(coef_address(state, slot), pack_sample(coef_i[state][slot], coef_q[state][slot]));
    end
  endtask

  // Reads a set back and compares it with the shadow; a mismatch is a failure.
  task automatic check_coefficients(input int state, input string what);
    logic [31:0] data;
    for (int slot = 0; slot < slot_count; slot++) begin
      apb_read(coef_address(state, slot), data);
      if (sample_i(data) != coef_i[state][slot] || sample_q(data) != coef_q[state][slot])
        fail($sformatf("%s: state %0d slot %0d (tap %0d, q %0d) reads (%0d, %0d), expected (%0d, %0d)",
                       what, state, slot, slot / 8, slot % 8, sample_i(data), sample_q(data),
                       coef_i[state][slot], coef_q[state][slot]));
    end
  endtask

  // Reads a set into the shadow.
  task automatic fetch_coefficients(input int state);
    logic [31:0] data;
    for (int slot = 0; slot < slot_count; slot++) begin
      apb_read(coef_address(state, slot), data);
      coef_i[state][slot] = int'(sample_i(data));
      coef_q[state][slot] = int'(sample_q(data));
    end
  endtask

  // TABLE SETS
  // Set 0 is the unity gain used before the first swap after rst_n.
  localparam int TABLE_SETS = 24;
  int table_gi [TABLE_SETS][3][128];
  int table_gq [TABLE_SETS][3][128];
  int table_ci [TABLE_SETS][3][128];
  int table_cq [TABLE_SETS][3][128];
  int next_table_set = 1;




  // Builds the tables of a state from the shadow and returns the set number.
  function automatic int build_table_set(input int state);
    int set;
    set = next_table_set;
    next_table_set = (next_table_set == TABLE_SETS - 1) ? 1 : next_table_set + 1;
    for (int tap = 0; tap < tap_count; tap++) begin
      int base;
      base = 8 * tap;
      for (int index = 0; index < 128; index++) begin
        table_gi[set][tap][index] = tap_gain(coef_i[state][base], coef_i[state][base + 1], coef_i[state][base + 2],
                                             coef_i[state][base + 3], coef_i[state][base + 4], index);
        table_gq[set][tap][index] = tap_gain(coef_q[state][base], coef_q[state][base + 1], coef_q[state][base + 2],
                                             coef_q[state][base + 3], coef_q[state][base + 4], index);
        table_ci[set][tap][index] = cross_gain(coef_i[state][base + 5], coef_i[state][base + 6],
                                               coef_i[state][base + 7], index);
        table_cq[set][tap][index] = cross_gain(coef_q[state][base + 5], coef_q[state][base + 6],
                                               coef_q[state][base + 7], index);
      end
    end
    return set;
  endfunction

  // ACTUATOR REFERENCE
  // G comes from set_g at idx(n-m); C from set_c at idx(n-m-1).
  logic [31:0] ref_x [3];
  int          ref_idx [4];

  function automatic logic [31:0] predict(input int set_g, input int set_c, output bit known);
    longint accumulator_i;
    longint accumulator_q;
    known = 1'b1;
    accumulator_i = 0;
    accumulator_q = 0;
    for (int tap = 0; tap < tap_count; tap++) begin
      longint gain_i;
      longint gain_q;
      if (set_g == 0) begin
        gain_i = (tap == 0) ? 16384 : 0;
        gain_q = 0;
      end else begin
        gain_i = table_gi[set_g][tap][ref_idx[tap]];
        gain_q = table_gq[set_g][tap][ref_idx[tap]];
        if (set_c == 0) begin
          known = 1'b0;
        end else begin
          gain_i += table_ci[set_c][tap][ref_idx[tap + 1]];
          gain_q += table_cq[set_c][tap][ref_idx[tap + 1]];
        end
      end
      accumulator_i += sample_i(ref_x[tap]) * gain_i - sample_q(ref_x[tap]) * gain_q;
      accumulator_q += sample_i(ref_x[tap]) * gain_q + sample_q(ref_x[tap]) * gain_i;
    end
    return pack_sample(sat16((accumulator_i + 8192) >>> 14), sat16((accumulator_q + 8192) >>> 14));
  endfunction

  // RESET EPOCHS
  int core_epoch = 0;                   // counts rst_n assertions

  // SWAP EXPECTATIONS
  // kind: exact swap at sample N, or at an unknown later sample (swap_now), or either.
  typedef enum int {SWAP_EXACT, SWAP_NOW, SWAP_EXACT_OR_NOW} swap_kind_t;

  swap_kind_t expect_kind [$];
  int         expect_sample [$];
  int         expect_set [$];          // -1 while the tables are not known yet
  int         expect_alt [$];          // another acceptable set for an exact swap, or -1
  string      expect_name [$];
  int         expect_epoch [$];        // core reset epoch the swap belongs to

  int  resolved_count = 0;
  bit  resolved_late [64];             // swap k of the run was taken after its sample N
  bit  resolved_alternative [64];      // swap k used its alternative set
  int  resolved_sample [64];
  int  swaps_seen = 0;

  function automatic int add_swap(input swap_kind_t kind, input int sample, input int set, input string name);
    expect_kind.push_back(kind);
    expect_sample.push_back(sample & 16'hFFFF);
    expect_set.push_back(set);
    expect_alt.push_back(-1);
    expect_name.push_back(name);
    expect_epoch.push_back(core_epoch);
    return resolved_count + expect_kind.size() - 1;
  endfunction

  // Supplies the tables of the oldest swap whose tables were not known.
  function automatic void supply_swap_tables(input int set);
    foreach (expect_set[k]) begin
      if (expect_set[k] < 0) begin
        expect_set[k] = set;
        return;
      end
    end
  endfunction

  // Lets the newest exact swap take another set instead.
  function automatic void expect_alternative(input int set);
    expect_alt[expect_alt.size() - 1] = set;
  endfunction

  // OUTPUT CHECKER
  // Outputs queue up here and are judged in order; the checker waits when a swap's tables are not known yet.
  // Every swap takes effect at an accepted sample whose previous accepted sample read both banks, so the
  // first sample on a new set takes G and C from that set. Two hypotheses run side by side while the old
  // and the new set give the same output: the swap has not happened yet, or it happened at new_since, the
  // first sample that the new set was seen to explain.
  logic [31:0] record_x [$];
  logic [31:0] record_y [$];
  int          record_number [$];
  int          record_epoch [$];

  int  checker_epoch = 0;
  int  set_active = 0;
  bit  alive_old = 1'b1;
  bit  alive_new = 1'b0;
  bit  new_unverified = 1'b0;
  int  new_since = -1;                  // earliest sample the new set may have started at
  bit  used_alternative = 1'b0;
  longint checked_samples = 0;
  real blocked_since = -1.0;
  real checker_block_limit_us = 40.0;
  int  last_checked_number = -1;

  function automatic void checker_reset_state();
    set_active = 0;
    alive_old = 1'b1;
    alive_new = 1'b0;
    new_unverified = 1'b0;
    new_since = -1;
    for (int k = 0; k < 3; k++) ref_x[k] = '0;
    for (int k = 0; k < 4; k++) ref_idx[k] = 0;
    // swaps pending at the reset are lost with it
    while (expect_kind.size() != 0 && expect_epoch[0] < checker_epoch) begin
      void'(expect_kind.pop_front());
      void'(expect_sample.pop_front());
      void'(expect_set.pop_front());
      void'(expect_alt.pop_front());
      void'(expect_name.pop_front());
      void'(expect_epoch.pop_front());
    end
  endfunction

  function automatic void commit_swap(input int number);
    string how;
    bit late;
    late = (expect_kind[0] != SWAP_NOW) && (number != expect_sample[0]);
    if (resolved_count < 64) begin
      resolved_late[resolved_count] = late;
      resolved_sample[resolved_count] = number;
      resolved_alternative[resolved_count] = used_alternative;
    end
    used_alternative = 1'b0;
    how = (expect_kind[0] == SWAP_NOW) ? "" : late ? ", after its sample N" : ", at its sample N";
    $display("[%0.3f ns] swap %0d (%s) taken at sample %0d%s", $realtime, resolved_count, expect_name[0], number, how);
    resolved_count++;
    swaps_seen++;
    set_active = expect_set[0];
    void'(expect_kind.pop_front());
    void'(expect_sample.pop_front());
    void'(expect_set.pop_front());
    void'(expect_alt.pop_front());
    void'(expect_name.pop_front());
    void'(expect_epoch.pop_front());
    alive_old = 1'b1;
    alive_new = 1'b0;
    new_unverified = 1'b0;
    new_since = -1;
  endfunction

  // Judges one record; returns 0 when it must wait for tables.
  function automatic bit check_record(input logic [31:0] x, input logic [31:0] y, input int number);
    logic [31:0] predicted_old;
    logic [31:0] predicted_new;
    bit known_old;
    bit known_new;
    bit match_old;
    bit match_new;
    bit at_sample;
    bit after_sample;
    bit switch_allowed;
    bit stay_allowed;
    bit next_old;
    bit next_new;
    int set_new;
    swap_kind_t kind;

    logic [31:0] saved_x [3];
    int          saved_idx [4];

    saved_x = ref_x;
    saved_idx = ref_idx;
    ref_x[2] = ref_x[1];
    ref_x[1] = ref_x[0];
    ref_x[0] = x;
    ref_idx[3] = ref_idx[2];
    ref_idx[2] = ref_idx[1];
    ref_idx[1] = ref_idx[0];
    ref_idx[0] = magnitude_index(x);

    predicted_old = predict(set_active, set_active, known_old);
    match_old = known_old && (y === predicted_old);

    if (expect_kind.size() == 0) begin
      if (!match_old) begin
        fail($sformatf("m_axis sample %0d: 0x%08h, expected 0x%08h (input 0x%08h, table set %0d, no swap expected)",
                       number, y, predicted_old, x, set_active));
        return 1'b1;
      end
      checked_samples++;
      return 1'b1;
    end

    kind = expect_kind[0];
    set_new = expect_set[0];
    at_sample = (number == expect_sample[0]);
    after_sample = ((number - expect_sample[0]) & 16'hFFFF) inside {[1:8191]};
    switch_allowed = (kind == SWAP_NOW) || (kind == SWAP_EXACT && at_sample) ||
                     (kind == SWAP_EXACT_OR_NOW && (at_sample || after_sample));
    stay_allowed = !(kind == SWAP_EXACT && at_sample);

    if (set_new < 0) begin
      // Tables not known yet: go on while the old tables explain the output.
      if (match_old && stay_allowed) begin
        checked_samples++;
        if (switch_allowed) new_unverified = 1'b1;
        return 1'b1;
      end
      ref_x = saved_x;
      ref_idx = saved_idx;
      return 1'b0;
    end

    if (kind == SWAP_EXACT && at_sample && expect_alt[0] >= 0) begin
      logic [31:0] predicted_alt;
      bit known_alt;
      predicted_alt = predict(expect_alt[0], expect_alt[0], known_alt);
      if (known_alt && y === predicted_alt && y !== predict(set_new, set_new, known_alt)) begin
        set_new = expect_alt[0];
        expect_set[0] = set_new;
        used_alternative = 1'b1;
      end
    end
    predicted_new = predict(set_new, set_new, known_new);
    match_new = known_new && (y === predicted_new);

    next_old = stay_allowed && alive_old && match_old;
    next_new = match_new && (alive_new || new_unverified || (switch_allowed && alive_old));
    if (!next_old && !next_new) begin
      fail($sformatf("m_axis sample %0d: 0x%08h, expected 0x%08h on the old tables (set %0d) or 0x%08h on the new (set %0d, swap %s at N=%0d) (input 0x%08h)",
                     number, y, predicted_old, set_active, predicted_new, set_new, expect_name[0],
                     expect_sample[0], x));
      return 1'b1;
    end
    if (!next_new) new_since = -1;
    else if (!alive_new) new_since = number;
    checked_samples++;
    new_unverified = 1'b0;
    alive_old = next_old;
    alive_new = next_new;
    if (!alive_old) commit_swap(new_since);
    return 1'b1;
  endfunction

  // Processes as many queued records as possible.
  function automatic void run_checker();
    while (record_x.size() != 0) begin
      if (record_epoch[0] != checker_epoch) begin
        checker_epoch = record_epoch[0];
        checker_reset_state();
      end
      if (!check_record(record_x[0], record_y[0], record_number[0])) begin
        if (blocked_since < 0.0) blocked_since = $realtime;
        if ($realtime - blocked_since > checker_block_limit_us * 1000.0)
          fail($sformatf("output check waited %0.1f us for the tables of swap %s", checker_block_limit_us,
                         expect_name[0]));
        return;
      end
      blocked_since = -1.0;
      last_checked_number = record_number[0];
      compare_with_case(record_y[0], record_epoch[0]);
      void'(record_x.pop_front());
      void'(record_y.pop_front());
      void'(record_number.pop_front());
      void'(record_epoch.pop_front());
    end
  endfunction

  // A swap whose outputs could not be told apart from the old tables is taken as done.
  function automatic void settle_swaps();
    while (expect_kind.size() != 0 && expect_set[0] >= 0 && alive_new) commit_swap(new_since);
  endfunction
