  // APB MASTER
  // One process drives the bus. Callers post a request and wait until it is served, which keeps the
  // compiled bench small, because Verilator inlines every task that touches module variables.
  int          apb_timeout_cycles = 200;
  bit          apb_lost = 1'b0;          // last access abandoned by presetn
  bit          apb_request = 1'b0;
  bit          apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  logic [3:0]  apb_request_strobe = '0;
  logic [31:0] apb_response_data = '0;
  bit          apb_response_error = 1'b0;

  initial begin
    forever begin
      int waited;
      wait (apb_request);
      apb_lost = 1'b0;
      apb_response_data = '0;
      apb_response_error = 1'b0;
      @(posedge pclk);
      while (!presetn) @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_request_write;
      paddr <= apb_request_address;
      pwdata <= apb_request_write ? apb_request_wdata : 32'h0;
      pstrb <= apb_request_write ? apb_request_strobe : 4'h0;
      pprot <= 3'b010;
      @(posedge pclk);
      penable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_lost = 1'b1;
          break;
        end
        if (pready) begin
          apb_response_data = prdata;
          apb_response_error = pslverr;
          break;
        end
        waited++;
        if (waited > apb_timeout_cycles) begin
          fail($sformatf("APB access to 0x%03h got no PREADY in %0d pclk cycles", apb_request_address, waited));
          break;
        end
      end
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_strobe = strobe;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_data;
    error = apb_response_error;
  endtask

  task automatic apb_read_raw(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
  endtask

  task automatic apb_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output bit error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, strobe, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read_raw(address, data, error);
    if (error) fail($sformatf("APB read of 0x%03h returned PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write_raw(address, data, 4'hF, error);
    if (error) fail($sformatf("APB write of 0x%03h returned PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value, mask));
  endtask

  task automatic apb_expect_deferred(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                     input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      defer_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           what, address, data, value, mask));
  endtask

  // STATUS HELPERS
  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  task automatic clear_status(input logic [31:0] bits);
    apb_write(REG_STATUS, bits);
  endtask

  // Polls STATUS until any bit of the mask is set; returns the last value read.
  task automatic wait_status(input logic [31:0] mask, input real timeout_us, output logic [31:0] status,
                             input string what);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_status(status);
      if ((status & mask) != 0) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS 0x%08h, none of 0x%08h set within %0.1f us", what, status, mask, timeout_us));
        break;
      end
      repeat (20) @(posedge pclk);
    end
  endtask

  // COEFFICIENT RAM ACCESS
  function automatic logic [11:0] coef_address(input int state, input int slot);
    int word;
    word = state * 32 + (slot / 8) * 8 + (slot % 8);
    return REG_COEF + 12'(word * 4);
  endfunction

  // PCLK PORT MONITOR
  // presetn reaches the APB slave, and rst_n its core-reset view, through synchronizers that assert two or
  // three pclk edges after the pin falls and release four edges after it rises. While the slave is held
  // its outputs are low, and while the view is asserted every access ends with PSLVERR.
  real pclk_rise_ns = -1.0;
  int  presetn_low_edges = 0;
  int  slave_fall_edges = 1000;
  int  slave_rise_edges = 1000;
  int  view_fall_edges = 1000;
  int  view_rise_edges = 1000;
  bit  slave_defined = 1'b0;             // presetn has reached the slave since power-up

  always @(negedge presetn) slave_fall_edges = 0;
  always @(posedge presetn) slave_rise_edges = 0;
  always @(negedge rst_n) view_fall_edges = 0;
  always @(posedge rst_n) view_rise_edges = 0;

  always @(posedge pclk) begin
    bit slave_held;
    bit view_held;
    pclk_rise_ns = $realtime;
    if (slave_fall_edges < 1000) slave_fall_edges++;
    if (slave_rise_edges < 1000) slave_rise_edges++;
    if (view_fall_edges < 1000) view_fall_edges++;
    if (view_rise_edges < 1000) view_rise_edges++;
    if (!presetn) presetn_low_edges++;
    else presetn_low_edges = 0;

    if (test_mode) begin
      slave_held = presetn_low_edges > 1;
      view_held = 1'b0;
    end else begin
      slave_held = slave_fall_edges > 4 && (!presetn || slave_rise_edges <= 5);
      view_held = view_fall_edges > 4 && (!rst_n || view_rise_edges <= 5);
    end
    if (slave_held) slave_defined = 1'b1;
    if (slave_held && (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0))
      figure_fail($sformatf("pready %b, pslverr %b, irq %b at pclk edge %0d after presetn fell and %0d after it rose",
                     pready, pslverr, irq, slave_fall_edges, slave_rise_edges));
    if (view_held && pready === 1'b1 && pslverr !== 1'b1)
      figure_fail($sformatf("an access ended without PSLVERR at pclk edge %0d after rst_n fell and %0d after it rose",
                     view_fall_edges, view_rise_edges));

    // response pair
    if (slave_defined && pslverr === 1'b1 && pready !== 1'b1) fail("pslverr high without pready");
    if (slave_defined && pready === 1'b1 && pslverr === 1'b1 && prdata !== 32'h0)
      fail($sformatf("an error response carries read data 0x%08h", prdata));
    if (slave_rise_edges > 5 && presetn && ^{pready, pslverr, irq} === 1'bx)
      fail("pready, pslverr or irq unknown after presetn");
  end
