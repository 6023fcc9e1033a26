// Coefficient RAM arbiter, builder before blend before APB, with grants held for a burst.
module dpd_coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        build_req,          // reads only
  input  logic [7:0]  build_addr,
  output logic        build_gnt,
  input  logic        blend_req,
  input  logic [7:0]  blend_addr,
  input  logic        blend_we,
  input  logic [31:0] blend_wdata,
  output logic        blend_gnt,
  input  logic        apb_req,
  input  logic [7:0]  apb_addr,
  input  logic        apb_we,
  input  logic [31:0] apb_wdata,
  output logic        apb_gnt,
  output logic [31:0] rdata,              // valid the cycle after a granted read
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata
);

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_BUILD,
    OWNER_BLEND,
    OWNER_APB
  } owner_t;

  owner_t owner;
  owner_t grant;

  // ARBITRATION
  // The owner of a burst keeps the RAM while its request stays high, so a blend burst is never
  // split by the builder. A new owner is chosen in the cycle the previous request falls.
  always_comb begin
    if ((owner == OWNER_BUILD) && build_req)
      grant = OWNER_BUILD;
    else if ((owner == OWNER_BLEND) && blend_req)
      grant = OWNER_BLEND;
    else if ((owner == OWNER_APB) && apb_req)
      grant = OWNER_APB;
    else if (build_req)
      grant = OWNER_BUILD;
    else if (blend_req)
      grant = OWNER_BLEND;
    else if (apb_req)
      grant = OWNER_APB;
    else
      grant = OWNER_NONE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      owner <= OWNER_NONE;
    else
      owner <= grant;
  end

  assign build_gnt = (grant == OWNER_BUILD);
  assign blend_gnt = (grant == OWNER_BLEND);
  assign apb_gnt = (grant == OWNER_APB);

  // RAM PINS
  always_comb begin
    ram_ce = (grant != OWNER_NONE);
    case (grant)
      OWNER_BLEND: begin
        ram_we = blend_we;
        ram_addr = blend_addr;
      end
      OWNER_APB: begin
        ram_we = apb_we;
        ram_addr = apb_addr;
      end
      default: begin
        ram_we = 1'b0;
        ram_addr = build_addr;
      end
    endcase
  end

  assign ram_wdata = (grant == OWNER_APB) ? apb_wdata : blend_wdata;

  assign rdata = ram_rdata;

endmodule
