// Fixed-point helpers and PA model constants shared by the testbench's reference code.
package fedaia_dpd_tb_pkg;

  // PA MODEL
  localparam longint PA_A1_I = 15073;
  localparam longint PA_A1_Q = 819;
  localparam longint PA_A3_I = -3277;
  localparam longint PA_A3_Q = 655;
  localparam longint PA_B1_I = 1638;
  localparam longint PA_B1_Q = -819;

  // FIXED-POINT HELPERS
  // Pure helpers stay out of line (no_inline_task), which keeps the compiled bench small.
  function automatic longint sat16(input longint value);
    /* verilator no_inline_task */
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sample_i(input logic [31:0] word);
    /* verilator no_inline_task */
    return longint'(signed'(word[15:0]));
  endfunction

  function automatic longint sample_q(input logic [31:0] word);
    /* verilator no_inline_task */
    return longint'(signed'(word[31:16]));
  endfunction

  function automatic logic [31:0] pack_sample(input longint i, input longint q);
    /* verilator no_inline_task */
    logic [15:0] low;
    logic [15:0] high;
    low = i[15:0];
    high = q[15:0];
    return {high, low};
  endfunction

  function automatic int magnitude_index(input logic [31:0] word);
    /* verilator no_inline_task */
    longint power;
    int value;
    int root;
    power = sample_i(word) * sample_i(word) + sample_q(word) * sample_q(word);
    if (power >= (64'sd1 <<< 30)) return 127;
    value = int'(power >>> 16);
    root = 0;
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      int trial;
      trial = root | (1 << bit_index);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  function automatic longint horner_step(input longint accumulator, input longint r, input longint coefficient);
    /* verilator no_inline_task */
    return ((accumulator * r + 128) >>> 8) + (coefficient <<< 2);
  endfunction

  function automatic int tap_gain(input longint a1, input longint a2, input longint a3, input longint a4,
                                  input longint a5, input int index);
    /* verilator no_inline_task */
    longint accumulator;
    longint r;
    r = 2 * index + 1;
    accumulator = a5 <<< 2;
    accumulator = horner_step(accumulator, r, a4);
    accumulator = horner_step(accumulator, r, a3);
    accumulator = horner_step(accumulator, r, a2);
    accumulator = horner_step(accumulator, r, a1);
    return int'(sat16(accumulator));
  endfunction

  function automatic int cross_gain(input longint b2, input longint b3, input longint b4, input int index);
    /* verilator no_inline_task */
    longint accumulator;
    longint r;
    r = 2 * index + 1;
    accumulator = b4 <<< 2;
    accumulator = horner_step(accumulator, r, b3);
    accumulator = horner_step(accumulator, r, b2);
    accumulator = (accumulator * r + 128) >>> 8;
    return int'(sat16(accumulator));
  endfunction

  function automatic logic [31:0] pa_output(input logic [31:0] z, input logic [31:0] z_previous);
    /* verilator no_inline_task */
    longint power;
    longint gain_i;
    longint gain_q;
    longint v_i;
    longint v_q;
    power = (sample_i(z) * sample_i(z) + sample_q(z) * sample_q(z)) >>> 15;
    gain_i = PA_A1_I + ((PA_A3_I * power) >>> 16);
    gain_q = PA_A1_Q + ((PA_A3_Q * power) >>> 16);
    v_i = sample_i(z) * gain_i - sample_q(z) * gain_q + sample_i(z_previous) * PA_B1_I - sample_q(z_previous) * PA_B1_Q;
    v_q = sample_i(z) * gain_q + sample_q(z) * gain_i + sample_i(z_previous) * PA_B1_Q + sample_q(z_previous) * PA_B1_I;
    return pack_sample(sat16((v_i + 8192) >>> 14), sat16((v_q + 8192) >>> 14));
  endfunction

  function automatic int blend_component(input int current, input int target, input int step);
    /* verilator no_inline_task */
    longint difference;
    if (step == 0) return target;
    difference = sat16(longint'(target) - longint'(current));
    return int'(sat16(longint'(current) + ((difference + (64'sd1 <<< (step - 1))) >>> step)));
  endfunction

endpackage
