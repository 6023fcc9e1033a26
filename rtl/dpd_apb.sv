// APB4 slave in pclk with a four-phase request and acknowledge bridge to the core register bus.
module dpd_apb (
  input  logic        pclk,
  input  logic        prst_n,             // presetn after its synchronizer
  input  logic        core_rst_n_pclk,    // rst_n seen in pclk, two or three pclk edges late
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        irq_core,
  output logic        irq,
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_req,            // one-cycle pulse in clk
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  output logic [3:0]  bus_strb,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  // PCLK SIDE
  logic        req;
  logic        ack_sync;
  logic        waiting;
  logic        mapped;
  logic        access;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic [3:0]  hold_strb;
  logic [31:0] response;                  // core side, stable while ack is high
  logic        ack;
  logic        pready_reg;
  logic        pslverr_reg;

  // Registers 0x000 to 0x040 and the coefficient window 0x400 to 0x7FC
  assign mapped = (paddr[11:10] == 2'b01) || (paddr[11:2] <= 10'h010);
  assign access = psel && penable && !pready_reg;

  // Response and interrupt are also held low by prst_n itself. The synchronous reset clears their flops
  // only on the edge after it asserts, so a response set on the assertion edge would complete an access
  // in reset.
  assign pready = pready_reg && prst_n;
  assign pslverr = pslverr_reg && prst_n;

  dpd_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req <= 1'b0;
      waiting <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata <= '0;
    end else begin
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      if (!waiting) begin
        if (access && (!core_rst_n_pclk || !mapped)) begin
          pready_reg <= 1'b1;
          pslverr_reg <= 1'b1;
          prdata <= '0;
        end else if (access && !ack_sync) begin
          req <= 1'b1;
          waiting <= 1'b1;
        end
      end else if (!(psel && penable)) begin
        // Withdraw the request unanswered once its access has left the bus, which only a master reset
        // does, so that its acknowledge cannot complete the master's next access.
        req <= 1'b0;
        waiting <= 1'b0;
      end else if (!core_rst_n_pclk) begin
        req <= 1'b0;
        waiting <= 1'b0;
        pready_reg <= 1'b1;
        pslverr_reg <= 1'b1;
        prdata <= '0;
      end else if (ack_sync) begin
        req <= 1'b0;
        waiting <= 1'b0;
        pready_reg <= 1'b1;
        prdata <= response;
      end
    end
  end

  // The request fields change only when a request is launched, which waits for the previous
  // acknowledge to fall, so they stay stable for the core even across presetn.
  always_ff @(posedge pclk) begin
    if (!waiting && access && core_rst_n_pclk && mapped && !ack_sync) begin
      hold_addr <= paddr[11:2];
      hold_wdata <= pwdata;
      hold_write <= pwrite;
      hold_strb <= pwrite ? pstrb : 4'b0000;
    end
  end

  // INTERRUPT
  logic irq_sync;
  logic irq_reg;

  dpd_sync u_irq_sync (
    .clk (pclk),
    .d   (irq_core),
    .q   (irq_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n)
      irq_reg <= 1'b0;
    else
      irq_reg <= irq_sync;
  end

  assign irq = irq_reg && prst_n;

  // CORE SIDE
  // After a core reset, take a request only once the pclk view of rst_n has been seen asserted and
  // released, and the request low. A short rst_n pulse is over in clk well before that view asserts, and
  // a request launched in between ends with PSLVERR, so the core must not carry it out. A request that
  // falls while the core works on it was withdrawn in pclk and gets no acknowledge.
  typedef enum logic [1:0] {
    CORE_ARM,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_phase_t;

  core_phase_t core_phase;
  logic        req_sync;
  logic        abandoned;
  logic        view_sync;                 // core_rst_n_pclk in clk
  logic        view_seen;

  dpd_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  dpd_sync u_view_sync (
    .clk (clk),
    .d   (core_rst_n_pclk),
    .q   (view_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_phase <= CORE_ARM;
      ack <= 1'b0;
      abandoned <= 1'b0;
      view_seen <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= 1'b0;
      case (core_phase)
        CORE_ARM: begin
          if (!view_sync)
            view_seen <= 1'b1;
          if (view_seen && view_sync && !req_sync)
            core_phase <= CORE_IDLE;
        end
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (req_sync) begin
            bus_req <= 1'b1;
            core_phase <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!req_sync)
            abandoned <= 1'b1;
          if (bus_done) begin
            if (abandoned || !req_sync) begin
              core_phase <= CORE_IDLE;
            end else begin
              ack <= 1'b1;
              core_phase <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            ack <= 1'b0;
            core_phase <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((core_phase == CORE_IDLE) && req_sync) begin
      bus_addr <= hold_addr;
      bus_wdata <= hold_wdata;
      bus_write <= hold_write;
      bus_strb <= hold_strb;
    end
    if ((core_phase == CORE_BUSY) && bus_done)
      response <= bus_rdata;
  end

endmodule
