// ============================================================================
// reset_check_top_tb.sv : four-state reset check of the top level
// ============================================================================

`timescale 1ns/1ps

module reset_check_top_tb;

`include "reset_check_record.svh"

  localparam real         CLK_PERIOD_NS  = 0.889;
  localparam real         PCLK_PERIOD_NS = 10.0;
  localparam int unsigned CORE_CYCLES    = 64;
  localparam int unsigned APB_CYCLES     = 24;

  // Raw resets change between the edges of both clocks. rst_n is held for
  // eight pclk cycles, twice the least that the APB block needs.
  localparam real RST_RELEASE_NS     = 81.7;
  localparam real PRESETN_RELEASE_NS = 87.1;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3ns;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  logic             rst_n;
  logic             presetn;
  logic             test_mode    = 1'b0;
  logic             scan_en      = 1'b0;
  logic [87:0]      scan_in      = '0;
  logic [87:0]      scan_out;
  logic [2047:0]    phy_rx_data  = '0;
  logic [2047:0]    phy_tx_data;
  logic [7:0]       axi_awvalid;
  logic [7:0]       axi_awready  = '0;
  logic [63:0]      axi_awid;
  logic [383:0]     axi_awaddr;
  logic [63:0]      axi_awlen;
  logic [23:0]      axi_awsize;
  logic [15:0]      axi_awburst;
  logic [7:0]       axi_awlock;
  logic [31:0]      axi_awcache;
  logic [23:0]      axi_awprot;
  logic [31:0]      axi_awqos;
  logic [31:0]      axi_awregion;
  logic [7:0]       axi_wvalid;
  logic [7:0]       axi_wready   = '0;
  logic [1023:0]    axi_wdata;
  logic [127:0]     axi_wstrb;
  logic [7:0]       axi_wlast;
  logic [7:0]       axi_bvalid   = '0;
  logic [7:0]       axi_bready;
  logic [63:0]      axi_bid      = '0;
  logic [15:0]      axi_bresp    = '0;
  logic [7:0]       axi_arvalid;
  logic [7:0]       axi_arready  = '0;
  logic [63:0]      axi_arid;
  logic [383:0]     axi_araddr;
  logic [63:0]      axi_arlen;
  logic [23:0]      axi_arsize;
  logic [15:0]      axi_arburst;
  logic [7:0]       axi_arlock;
  logic [31:0]      axi_arcache;
  logic [23:0]      axi_arprot;
  logic [31:0]      axi_arqos;
  logic [31:0]      axi_arregion;
  logic [7:0]       axi_rvalid   = '0;
  logic [7:0]       axi_rready;
  logic [63:0]      axi_rid      = '0;
  logic [1023:0]    axi_rdata    = '0;
  logic [15:0]      axi_rresp    = '0;
  logic [7:0]       axi_rlast    = '0;
  logic             apb_psel     = 1'b0;
  logic             apb_penable  = 1'b0;
  logic             apb_pwrite   = 1'b0;
  logic [11:0]      apb_paddr    = '0;
  logic [31:0]      apb_pwdata   = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

  d2d_top u_top (.*);

  // ==========================================================================
  // Resets as the flops take them
  // ==========================================================================

  // With two synchronizer stages and synchronous resets behind them, the
  // logic is in reset from the third rising edge after a raw reset falls
  // until the third after it rises. A fabric that synchronizes rst_n as
  // required resets its side of the AXI ports on the same edges. Both models
  // start out of reset, so that nothing is judged before a reset has acted.
  logic [2:0] core_seen = '1;
  logic [2:0] apb_seen  = '1;

  always @(posedge clk) begin
    core_seen <= {core_seen[1:0], rst_n};
  end

  always @(posedge pclk) begin
    apb_seen <= {apb_seen[1:0], presetn};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of their clock, half a cycle
  // after the rising edge that launched them.
  bit          core_reset_seen;
  bit          apb_reset_seen;
  int unsigned core_after;
  int unsigned apb_after;

  always @(negedge clk) begin
    if (!core_seen[2]) begin
      core_reset_seen = 1'b1;
      `LOW(axi_awvalid, "in core reset");
      `LOW(axi_wvalid,  "in core reset");
      `LOW(axi_arvalid, "in core reset");
      `LOW(axi_bready,  "in core reset");
      `LOW(axi_rready,  "in core reset");
      `LOW(phy_tx_data, "in core reset");
    end else if (core_reset_seen && core_after < CORE_CYCLES) begin
      string when;
      core_after++;
      when = $sformatf("in cycle %0d after core reset", core_after);
      `KNOWN(axi_awvalid,     when);
      `KNOWN(axi_wvalid,      when);
      `KNOWN(axi_arvalid,     when);
      `KNOWN(axi_bready,      when);
      `KNOWN(axi_rready,      when);
      `KNOWN(axi_wlast,       when);
      `KNOWN(phy_tx_data,     when);
      `KNOWN(scan_out,        when);

      // The partitions' training and status pins end in the top's own logic
      `KNOWN(u_top.trn_req,         when);
      `KNOWN(u_top.err_event,       when);
      `KNOWN(u_top.sts_state,       when);
      `KNOWN(u_top.sts_lane_locked, when);
    end
  end

  always @(negedge pclk) begin
    if (!apb_seen[2]) begin
      apb_reset_seen = 1'b1;
      `LOW(apb_pready, "in APB reset");
    end else if (apb_reset_seen && apb_after < APB_CYCLES) begin
      string when;
      apb_after++;
      when = $sformatf("in pclk cycle %0d after APB reset", apb_after);
      `KNOWN(apb_pready,  when);
      `KNOWN(apb_pslverr, when);
      `KNOWN(apb_prdata,  when);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $display("reset_check: d2d_top, rst_n released at %0.1f ns, presetn at %0.1f ns",
             RST_RELEASE_NS, PRESETN_RELEASE_NS);
    $display("reset_check: checked %0d clk and %0d pclk cycles after the resets", CORE_CYCLES, APB_CYCLES);

    // Outputs that carry data only are left out. Their registers sit behind
    // clock gates without a reset, and the port's valid qualifies them.
    $display("reset_check: data outputs left out:");
    $display("  axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache");
    $display("  axi_awprot axi_awqos axi_awregion axi_wdata axi_wstrb axi_arid axi_araddr");
    $display("  axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos");
    $display("  axi_arregion");

    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      #(RST_RELEASE_NS * 1ns) rst_n = 1'b1;
      #(PRESETN_RELEASE_NS * 1ns) presetn = 1'b1;
    join
    wait (core_after == CORE_CYCLES && apb_after == APB_CYCLES);
    @(posedge pclk);
    $display("reset_check: at the end sts_state %h, trn_req %b, link 0 lane 0 sends %h",
             u_top.sts_state, u_top.trn_req, phy_tx_data[15:0]);
    report_checks();
    $finish;
  end

  initial begin
    #((PRESETN_RELEASE_NS + (APB_CYCLES + 10) * PCLK_PERIOD_NS) * 1ns);
    $display("ERROR reset_check: run stopped after %0d of %0d clk and %0d of %0d pclk cycles",
             core_after, CORE_CYCLES, apb_after, APB_CYCLES);
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
