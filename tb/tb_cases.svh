  // CASE FILES
  // The model writes every file under tests/cases/; runs start from the project root.
  localparam int STREAM_WORDS = 6000;

  logic [31:0] file_coef_ram [256];
  logic [31:0] file_input [STREAM_WORDS];
  logic [31:0] file_output [STREAM_WORDS];
  logic [63:0] file_tables [3072];
  logic [31:0] file_cnew [24];
  logic [31:0] file_blended [24];

  bit          case_outputs_loaded = 1'b0;
  longint      case_position = 0;
  longint      case_limit = 0;
  int          case_epoch = -1;
  longint      file_checked_samples = 0;

  // scenario and learning case
  int scenario_messages = 0;
  int scenario_input [8];
  int scenario_state [8];
  int scenario_sample [8];
  int scenario_length = 0;
  int learn_k0 = -1;
  int learn_state = -1;
  int learn_sample = -1;                  // N of the swap that anchors the learning case
  int learn_shift = -1;
  int learn_outcome = -1;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void require_file(input string path);
    if (!file_exists(path)) fail($sformatf("case file %s is missing (run make cases)", path));
  endfunction

  function automatic void read_scenario(input string path);
    int handle;
    string line;
    int a;
    int b;
    int c;
    handle = $fopen(path, "r");
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "message %d %d %d", a, b, c) == 3 && scenario_messages < 8) begin
        scenario_input[scenario_messages] = a;
        scenario_state[scenario_messages] = b;
        scenario_sample[scenario_messages] = c;
        scenario_messages++;
      end else if ($sscanf(line, "samples %d", a) == 1) begin
        scenario_length = a;
      end
    end
    $fclose(handle);
  endfunction

  // register values of the learning cases
  int case_step = -1;
  int case_load_shift = -1;
  int case_diag_thresh = -1;
  int case_pivot_floor = -1;
  int case_load_min = -1;

  function automatic void read_learn_case(input string path);
    int handle;
    string line;
    longint value;
    string name;
    int step;
    int load_shift;
    int diag_thresh;
    int pivot_floor;
    int load_min;
    handle = $fopen(path, "r");
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "k0 %d", value) == 1) learn_k0 = int'(value);
      else if ($sscanf(line, "state %d", value) == 1) learn_state = int'(value);
      else if ($sscanf(line, "expect %s %d", name, value) == 2) begin
        if (name == "capture_shift") learn_shift = int'(value);
        if (name == "outcome") learn_outcome = int'(value);
      end else if ($sscanf(line, "register %s %d", name, value) == 2) begin
        if (name == "STEP") case_step = int'(value);
        if (name == "LOAD_SHIFT") case_load_shift = int'(value);
        if (name == "DIAG_THRESH") case_diag_thresh = int'(value);
        if (name == "PIVOT_FLOOR") case_pivot_floor = int'(value);
        if (name == "LOAD_MIN") case_load_min = int'(value);
      end else if ($sscanf(line, "# Register values: reset values (STEP %d, LOAD_SHIFT %d, DIAG_THRESH %d, PIVOT_FLOOR %d, LOAD_MIN %d)",
                           step, load_shift, diag_thresh, pivot_floor, load_min) == 5) begin
        case_step = step;
        case_load_shift = load_shift;
        case_diag_thresh = diag_thresh;
        case_pivot_floor = pivot_floor;
        case_load_min = load_min;
      end
    end
    $fclose(handle);
  endfunction

  // pivot floor case
  int floor_shift = -1;
  int floor_outcome = -1;
  int floor_pivot = -1;

  function automatic void read_floor_case(input string path);
    int handle;
    string line;
    string name;
    longint value;
    longint pivot;
    longint own_floor;
    longint next_floor;
    require_file(path);
    handle = $fopen(path, "r");
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "register %s %d", name, value) == 2) begin
        if (name == "PIVOT_FLOOR") floor_shift = int'(value);
      end else if ($sscanf(line, "expect %s %d", name, value) == 2) begin
        if (name == "outcome") floor_outcome = int'(value);
      end else if ($sscanf(line, "pivot_between %d %d %d %d", value, pivot, own_floor, next_floor) == 4) begin
        floor_pivot = int'(value);
        note($sformatf("floor case: pivot %0d is %0d, its floor %0d, the next diagonal's floor %0d", floor_pivot,
                       pivot, own_floor, next_floor));
      end
    end
    $fclose(handle);
    if (floor_shift < 0 || floor_outcome != 0 || floor_pivot < 0) fail($sformatf("%s incomplete", path));
  endfunction

  task automatic load_case();
    string files [8] = '{"coef_ram.hex", "actuator_in.hex", "actuator_out.hex", "tables.hex", "learn_cnew.hex",
                         "learn_blended.hex", "actuator_scenario.txt", "learn_case.txt"};
    foreach (files[k]) require_file({"tests/cases/", files[k]});
    $readmemh("tests/cases/coef_ram.hex", file_coef_ram);
    $readmemh("tests/cases/actuator_in.hex", file_input);
    $readmemh("tests/cases/actuator_out.hex", file_output);
    $readmemh("tests/cases/tables.hex", file_tables);
    $readmemh("tests/cases/learn_cnew.hex", file_cnew);
    $readmemh("tests/cases/learn_blended.hex", file_blended);
    read_scenario("tests/cases/actuator_scenario.txt");
    read_learn_case("tests/cases/learn_case.txt");
    if (scenario_messages == 0 || scenario_length != STREAM_WORDS || learn_k0 < 0 || learn_state < 0 ||
        learn_shift < 0 || learn_outcome != 0 || case_step < 0 || case_load_shift < 0 || case_diag_thresh < 0 ||
        case_pivot_floor < 0 || case_load_min < 0)
      fail("case files incomplete");
    blend_step = case_step;
    for (int k = 0; k < scenario_messages; k++)
      if (scenario_state[k] == learn_state && learn_sample < 0) learn_sample = scenario_sample[k];

    // coefficient sets, and the bench's own table build against the model's tables
    for (int state = 0; state < state_count; state++) begin
      int set;
      for (int slot = 0; slot < slot_count; slot++) begin
        logic [31:0] word;
        word = file_coef_ram[state * 32 + slot];
        coef_i[state][slot] = int'(sample_i(word));
        coef_q[state][slot] = int'(sample_q(word));
      end
      set = build_table_set(state);
      for (int tap = 0; tap < tap_count; tap++) begin
        for (int index = 0; index < 128; index++) begin
          logic [63:0] word;
          word = file_tables[(state * 3 + tap) * 128 + index];
          if (longint'(signed'(word[15:0])) != table_gi[set][tap][index] ||
              longint'(signed'(word[31:16])) != table_gq[set][tap][index] ||
              longint'(signed'(word[47:32])) != table_ci[set][tap][index] ||
              longint'(signed'(word[63:48])) != table_cq[set][tap][index])
            fail($sformatf("bench table build differs from tables.hex at state %0d tap %0d index %0d", state, tap,
                           index));
        end
      end
    end

    stream_pool = new[STREAM_WORDS];
    foreach (file_input[k]) stream_pool[k] = file_input[k];
  endtask

  // Compares the first outputs after the current core reset with actuator_out.hex.
  function automatic void expect_case_outputs(input longint count);
    case_outputs_loaded = 1'b1;
    case_position = 0;
    case_limit = count;
    case_epoch = core_epoch;
  endfunction

  function automatic void compare_with_case(input logic [31:0] y, input int epoch);
    int position;
    logic [31:0] expected;
    if (!case_outputs_loaded || epoch != case_epoch) return;
    if (case_position >= case_limit || case_position >= STREAM_WORDS) return;
    position = int'(case_position);
    expected = file_output[position];
    if (y !== expected)
      fail($sformatf("m_axis output %0d: 0x%08h, actuator_out.hex has 0x%08h", position, y, expected));
    case_position++;
    file_checked_samples++;
  endfunction

  // LEARNED COEFFICIENTS
  int blend_step = 3;
  int expected_i [24];
  int expected_q [24];


  // The learning case's solution blended into the set held before the update.
  function automatic void expect_learning_case(input int state);
    for (int slot = 0; slot < slot_count; slot++) begin
      expected_i[slot] = blend_component(coef_i[state][slot], int'(sample_i(file_cnew[slot])), blend_step);
      expected_q[slot] = blend_component(coef_q[state][slot], int'(sample_q(file_cnew[slot])), blend_step);
    end
  endfunction

  // Checks the shadow (just read back) against the expectation.
  task automatic check_learned(input int state, input string what);
    bit from_file;
    int wrong;
    int first_wrong;
    string source;
    from_file = 1'b1;
    wrong = 0;
    first_wrong = -1;
    for (int slot = 0; slot < slot_count; slot++) begin
      if (coef_i[state][slot] != expected_i[slot] || coef_q[state][slot] != expected_q[slot]) begin
        $display("%s: learned slot %0d of state %0d is (%0d, %0d), the model gives (%0d, %0d)", what, slot, state,
                 coef_i[state][slot], coef_q[state][slot], expected_i[slot], expected_q[slot]);
        if (first_wrong < 0) first_wrong = slot;
        wrong++;
      end
      if (expected_i[slot] != int'(sample_i(file_blended[slot])) || expected_q[slot] != int'(sample_q(file_blended[slot])))
        from_file = 1'b0;
    end
    if (wrong != 0) begin
      defer_fail($sformatf("%s: %0d of 24 learned coefficients of state %0d differ from the model, the first in slot %0d",
                           what, wrong, state, first_wrong));
      return;
    end
    source = from_file ? "learn_blended.hex" : "learn_cnew.hex blended into the held set";
    note($sformatf("%s: 24 learned coefficients of state %0d match the model (%s)", what, state, source));
  endtask

  // Restores a state's set to the model's image, over APB.
  task automatic restore_state(input int state);
    for (int slot = 0; slot < slot_count; slot++) begin
      coef_i[state][slot] = int'(sample_i(file_coef_ram[state * 32 + slot]));
      coef_q[state][slot] = int'(sample_q(file_coef_ram[state * 32 + slot]));
    end
    write_coefficients(state);
  endtask
