// Core-domain register file, status flags, cycle counters and the APB path to the coefficient RAM.
module dpd_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register bus from the APB bridge
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [11:2] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic [3:0]  bus_strb,
  output logic        bus_done,
  output logic [31:0] bus_rdata,

  // Coefficient RAM port, APB channel
  output logic        coef_req,
  output logic [7:0]  coef_addr,
  output logic        coef_we,
  output logic [31:0] coef_wdata,
  input  logic        coef_gnt,
  input  logic [31:0] coef_rdata,

  // Configuration
  output logic        learn_en,
  output logic [2:0]  step,
  output logic [3:0]  load_shift,
  output logic [15:0] cap_delay,
  output logic [9:0]  fb_delay,
  output logic [15:0] fb_timeout,
  output logic [31:0] diag_thresh,
  output logic [4:0]  pivot_floor,
  output logic [22:0] load_min,

  // Scheduler and actuator
  input  logic        build_start,
  input  logic        ev_build_done,
  input  logic        ev_overrun,
  input  logic        ev_late,
  input  logic        refresh_swap_done,
  input  logic [2:0]  current_state,
  input  logic        swap_pending,
  input  logic        tables_valid,

  // Learning path
  input  logic        ev_done,
  input  logic        ev_dropped,
  input  logic        ev_aborted,
  input  logic        ev_weak,
  input  logic        ev_pivot,
  input  logic        ev_fb_timeout,
  input  logic        ev_capture_start,
  input  logic        refresh_req,
  input  logic        learn_busy,
  input  logic [4:0]  last_lag,
  input  logic [4:0]  last_shift,
  input  logic [2:0]  last_state,
  input  logic [31:0] gram_cycles,
  input  logic [31:0] lane_cycles,

  output logic        irq_core
);

  // ID: the upper three bytes are fixed, the revision byte comes from tie cells (dpd_revision)
  localparam logic [23:0] ID_PART = 24'h46_5044;

  logic [7:0] revision;

  dpd_revision #(.VALUE(8'h31)) u_revision (
    .revision (revision)
  );

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONFIG       = 10'h001;
  localparam logic [9:0] ADDR_CTRL         = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_EN       = 10'h004;
  localparam logic [9:0] ADDR_CAP_DELAY    = 10'h005;
  localparam logic [9:0] ADDR_FB_DELAY     = 10'h006;
  localparam logic [9:0] ADDR_FB_TIMEOUT   = 10'h007;
  localparam logic [9:0] ADDR_DIAG_THRESH  = 10'h008;
  localparam logic [9:0] ADDR_PIVOT_FLOOR  = 10'h009;
  localparam logic [9:0] ADDR_LOAD_MIN     = 10'h00A;
  localparam logic [9:0] ADDR_LEARN_INFO   = 10'h00B;
  localparam logic [9:0] ADDR_UPDATE_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_BUILD_CYCLES = 10'h00D;
  localparam logic [9:0] ADDR_GRAM_CYCLES  = 10'h00E;
  localparam logic [9:0] ADDR_LANE_CYCLES  = 10'h00F;
  localparam logic [9:0] ADDR_UPDATE_CYCLES = 10'h010;

  // BUS DECODE
  logic [9:0]  word;
  logic        coef_space;
  logic        reg_write;
  logic [31:0] byte_mask;

  assign word = bus_addr;
  assign coef_space = (bus_addr[11:10] == 2'b01);
  assign reg_write = bus_req && bus_write && !coef_space;
  assign byte_mask = {{8{bus_strb[3]}}, {8{bus_strb[2]}}, {8{bus_strb[1]}}, {8{bus_strb[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // CONFIGURATION REGISTERS
  logic [31:0] ctrl_value;
  logic [9:0]  irq_en;

  assign ctrl_value = {20'd0, load_shift, 1'b0, step, 3'd0, learn_en};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_en <= 1'b0;
      step <= 3'd3;
      load_shift <= 4'd12;
      irq_en <= '0;
      cap_delay <= 16'd64;
      fb_delay <= '0;
      fb_timeout <= 16'd4096;
      diag_thresh <= 32'd4096;
      pivot_floor <= 5'd10;
      load_min <= 23'd16;
    end else if (reg_write) begin
      case (word)
        ADDR_CTRL: begin
          if (bus_strb[0]) begin
            learn_en <= bus_wdata[0];
            step <= bus_wdata[6:4];
          end
          if (bus_strb[1])
            load_shift <= bus_wdata[11:8];
        end
        ADDR_IRQ_EN: begin
          irq_en <= 10'(merge(32'(irq_en), bus_wdata, byte_mask));
        end
        ADDR_CAP_DELAY: begin
          cap_delay <= 16'(merge(32'(cap_delay), bus_wdata, byte_mask));
        end
        ADDR_FB_DELAY: begin
          fb_delay <= 10'(merge(32'(fb_delay), bus_wdata, byte_mask));
        end
        ADDR_FB_TIMEOUT: begin
          fb_timeout <= 16'(merge(32'(fb_timeout), bus_wdata, byte_mask));
        end
        ADDR_DIAG_THRESH: begin
          diag_thresh <= merge(diag_thresh, bus_wdata, byte_mask);
        end
        ADDR_PIVOT_FLOOR: begin
          pivot_floor <= 5'(merge(32'(pivot_floor), bus_wdata, byte_mask));
        end
        ADDR_LOAD_MIN: begin
          load_min <= 23'(merge(32'(load_min), bus_wdata, byte_mask));
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS
  // An event in the same cycle as a write-one-to-clear of its bit keeps the bit set.
  logic [9:0] status;
  logic [9:0] status_set;
  logic [9:0] status_clear;

  assign status_set = {ev_build_done, 1'b0, ev_fb_timeout, ev_pivot, ev_weak, ev_aborted,
                       ev_dropped, ev_done, ev_late, ev_overrun};
  assign status_clear = (reg_write && (word == ADDR_STATUS))
                        ? (bus_wdata[9:0] & {{2{bus_strb[1]}}, {8{bus_strb[0]}}})
                        : 10'd0;

  // COUNT_RESTART leaves reset set because the sample counter restarts with rst_n.
  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= 10'b01_0000_0000;
    else
      status <= (status & ~status_clear) | status_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_core <= 1'b0;
    else
      irq_core <= |(status & irq_en);
  end

  // BUILD AND UPDATE COUNTERS
  logic [32:0] build_timer;            // bit 32: the low half is all ones
  logic [31:0] build_cycles;
  logic [32:0] update_count;
  logic [32:0] capture_age;
  logic        capture_open;
  logic [32:0] next_age;
  logic        next_open;
  logic [32:0] refresh_age;
  logic [31:0] update_cycles;
  logic        update_ended;

  // Every counter here keeps a flag for an all-ones low half in a register of its own, so the high
  // half steps without waiting for a 16-bit carry.
  function automatic logic [32:0] advance(input logic [32:0] count);
    return {count[15:0] == 16'hfffe, count[31:16] + 16'(count[32]), count[15:0] + 16'd1};
  endfunction

  // The timer starts one cycle after the message strobe and is read one cycle after the builder's
  // done pulse, so BUILD_CYCLES counts from the message strobe to that done pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_timer <= '0;
      build_cycles <= '0;
    end else begin
      if (build_start)
        build_timer <= 33'd1;
      else
        build_timer <= advance(build_timer);
      if (ev_build_done)
        build_cycles <= build_timer[31:0];
    end
  end

  // A capture can start while the previous update still solves, so the ages of the update in
  // progress and of the next capture are both kept. Drops and time-outs close the newest
  // capture, the other endings of an update the oldest. Ages count up every cycle instead of
  // holding start times, so UPDATE_CYCLES is loaded without a subtract.
  logic        ended_open;
  logic [32:0] ended_age;
  logic        ended_next_open;
  logic        capture_open_new;
  logic [32:0] capture_age_new;
  logic        next_open_new;
  logic [32:0] next_age_new;
  logic [32:0] capture_age_step;
  logic [32:0] next_age_step;

  assign capture_age_step = advance(capture_age);
  assign next_age_step = advance(next_age);

  assign update_ended = refresh_req || ev_aborted || ev_weak || ev_pivot;

  always_comb begin
    ended_open = capture_open;
    ended_age = capture_age_step;
    ended_next_open = next_open;
    if (ev_dropped || ev_fb_timeout) begin
      if (ended_next_open)
        ended_next_open = 1'b0;
      else
        ended_open = 1'b0;
    end
    if (update_ended) begin
      ended_open = ended_next_open;
      ended_age = next_age_step;
      ended_next_open = 1'b0;
    end

    capture_open_new = ended_open;
    capture_age_new = ended_age;
    next_open_new = ended_next_open;
    next_age_new = next_age_step;
    if (ev_capture_start) begin
      if (ended_open) begin
        next_open_new = 1'b1;
        next_age_new = 33'd1;
      end else begin
        capture_open_new = 1'b1;
        capture_age_new = 33'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_age <= '0;
      capture_open <= 1'b0;
      next_age <= '0;
      next_open <= 1'b0;
      refresh_age <= '0;
      update_cycles <= '0;
      update_count <= '0;
    end else begin
      capture_age <= capture_age_new;
      capture_open <= capture_open_new;
      next_age <= next_age_new;
      next_open <= next_open_new;
      if (refresh_req)
        refresh_age <= capture_age_step;
      else
        refresh_age <= advance(refresh_age);
      if (refresh_swap_done)
        update_cycles <= refresh_age[31:0];
      if (ev_done)
        update_count <= advance(update_count);
    end
  end

  // COEFFICIENT ACCESS
  // A write with a partial byte strobe reads the word and writes it back merged, in one burst.
  typedef enum logic [1:0] {
    COEF_IDLE,
    COEF_ACCESS,
    COEF_READ,
    COEF_MERGE
  } coef_phase_t;

  coef_phase_t coef_phase;
  logic        full_write;

  assign full_write = bus_write && (bus_strb == 4'b1111);
  assign coef_addr = bus_addr[9:2];
  assign coef_we = (coef_phase == COEF_MERGE) || ((coef_phase == COEF_ACCESS) && full_write);
  assign coef_wdata = (coef_phase == COEF_MERGE) ? merge(coef_rdata, bus_wdata, byte_mask) : bus_wdata;

  // REGISTER READ
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign status_value = {6'd0, swap_pending, learn_busy, 1'b0, current_state, 3'd0, tables_valid,
                         6'd0, status};

  always_comb begin
    case (word)
      ADDR_ID:            read_value = {ID_PART, revision};
      ADDR_CONFIG:        read_value = 32'(LANES);
      ADDR_CTRL:          read_value = ctrl_value;
      ADDR_STATUS:        read_value = status_value;
      ADDR_IRQ_EN:        read_value = 32'(irq_en);
      ADDR_CAP_DELAY:     read_value = 32'(cap_delay);
      ADDR_FB_DELAY:      read_value = 32'(fb_delay);
      ADDR_FB_TIMEOUT:    read_value = 32'(fb_timeout);
      ADDR_DIAG_THRESH:   read_value = diag_thresh;
      ADDR_PIVOT_FLOOR:   read_value = 32'(pivot_floor);
      ADDR_LOAD_MIN:      read_value = 32'(load_min);
      ADDR_LEARN_INFO:    read_value = {13'd0, last_state, 3'd0, last_shift, 3'd0, last_lag};
      ADDR_UPDATE_COUNT:  read_value = update_count[31:0];
      ADDR_BUILD_CYCLES:  read_value = build_cycles;
      ADDR_GRAM_CYCLES:   read_value = gram_cycles;
      ADDR_LANE_CYCLES:   read_value = lane_cycles;
      ADDR_UPDATE_CYCLES: read_value = update_cycles;
      default:            read_value = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_phase <= COEF_IDLE;
      coef_req <= 1'b0;
      bus_done <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= 1'b0;
      case (coef_phase)
        COEF_IDLE: begin
          if (bus_req && coef_space) begin
            coef_req <= 1'b1;
            coef_phase <= COEF_ACCESS;
          end else if (bus_req) begin
            bus_done <= 1'b1;
            bus_rdata <= bus_write ? 32'd0 : read_value;
          end
        end
        COEF_ACCESS: begin
          if (coef_gnt) begin
            if (!bus_write) begin
              coef_req <= 1'b0;
              coef_phase <= COEF_READ;
            end else if (full_write) begin
              coef_req <= 1'b0;
              bus_done <= 1'b1;
              bus_rdata <= '0;
              coef_phase <= COEF_IDLE;
            end else begin
              coef_phase <= COEF_MERGE;
            end
          end
        end
        COEF_READ: begin
          bus_done <= 1'b1;
          bus_rdata <= coef_rdata;
          coef_phase <= COEF_IDLE;
        end
        default: begin
          coef_req <= 1'b0;
          bus_done <= 1'b1;
          bus_rdata <= '0;
          coef_phase <= COEF_IDLE;
        end
      endcase
    end
  end

endmodule
