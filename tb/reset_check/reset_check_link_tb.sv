// ============================================================================
// reset_check_link_tb.sv : four-state reset check of the link partition
// ============================================================================

`timescale 1ns/1ps

module reset_check_link_tb;

`include "reset_check_record.svh"

  localparam real         PERIOD_NS    = 0.889;
  localparam int unsigned RESET_CYCLES = 32;
  localparam int unsigned CHECK_CYCLES = 48;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic           rst_n;
  logic           test_mode          = 1'b0;
  logic           scan_en            = 1'b0;
  logic [9:0]     scan_in            = '0;
  logic [9:0]     scan_out;
  logic [255:0]   phy_rx_data        = '0;
  logic [255:0]   phy_tx_data;
  logic           axi_awvalid;
  logic           axi_awready        = 1'b0;
  logic [7:0]     axi_awid;
  logic [47:0]    axi_awaddr;
  logic [7:0]     axi_awlen;
  logic [2:0]     axi_awsize;
  logic [1:0]     axi_awburst;
  logic           axi_awlock;
  logic [3:0]     axi_awcache;
  logic [2:0]     axi_awprot;
  logic [3:0]     axi_awqos;
  logic [3:0]     axi_awregion;
  logic           axi_wvalid;
  logic           axi_wready         = 1'b0;
  logic [127:0]   axi_wdata;
  logic [15:0]    axi_wstrb;
  logic           axi_wlast;
  logic           axi_bvalid         = 1'b0;
  logic           axi_bready;
  logic [7:0]     axi_bid            = '0;
  logic [1:0]     axi_bresp          = '0;
  logic           axi_arvalid;
  logic           axi_arready        = 1'b0;
  logic [7:0]     axi_arid;
  logic [47:0]    axi_araddr;
  logic [7:0]     axi_arlen;
  logic [2:0]     axi_arsize;
  logic [1:0]     axi_arburst;
  logic           axi_arlock;
  logic [3:0]     axi_arcache;
  logic [2:0]     axi_arprot;
  logic [3:0]     axi_arqos;
  logic [3:0]     axi_arregion;
  logic           axi_rvalid         = 1'b0;
  logic           axi_rready;
  logic [7:0]     axi_rid            = '0;
  logic [127:0]   axi_rdata          = '0;
  logic [1:0]     axi_rresp          = '0;
  logic           axi_rlast          = 1'b0;

  // Configuration as the top's registers hold it after a reset
  logic           cfg_enable         = 1'b1;
  logic           cfg_retrain        = 1'b0;
  logic [7:0]     cfg_far_r_depth    = 8'h20;
  logic [7:0]     cfg_far_b_depth    = 8'h20;
  logic [9:0]     cfg_replay_timeout = 10'h100;
  logic [2:0]     sts_state;
  logic [15:0]    sts_lane_locked;
  logic           trn_req;
  logic           trn_grant          = 1'b0;
  logic [7:0]     err_event;

  d2d_link u_link (.*);

  // The grant follows the request a cycle later, as the sequencer gives it,
  // so that the TX lanes carry training words after the reset. It is kept
  // known even if the request is not.
  always @(posedge clk) begin
    trn_grant <= rst_n && (trn_req === 1'b1);
  end

  // ==========================================================================
  // Reset as the flops take it
  // ==========================================================================

  // rst_n is synchronous at the partition, so the flops are in reset from
  // the first rising edge that samples it low until the first that samples
  // it high.
  logic logic_rst_n = 1'b1;

  always @(posedge clk) begin
    logic_rst_n <= rst_n;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge, half a cycle after the rising
  // edge that launched them, so that zero-delay netlist races cannot matter.
  bit          reset_seen;
  int unsigned cycles_after;

  always @(negedge clk) begin
    if (!logic_rst_n) begin
      reset_seen = 1'b1;
      `LOW(axi_awvalid, "in reset");
      `LOW(axi_wvalid,  "in reset");
      `LOW(axi_arvalid, "in reset");
      `LOW(axi_bready,  "in reset");
      `LOW(axi_rready,  "in reset");
      `LOW(phy_tx_data, "in reset");
    end else if (reset_seen && cycles_after < CHECK_CYCLES) begin
      string when;
      cycles_after++;
      when = $sformatf("in cycle %0d after reset", cycles_after);
      `KNOWN(axi_awvalid,     when);
      `KNOWN(axi_wvalid,      when);
      `KNOWN(axi_arvalid,     when);
      `KNOWN(axi_bready,      when);
      `KNOWN(axi_rready,      when);
      `KNOWN(axi_wlast,       when);
      `KNOWN(phy_tx_data,     when);
      `KNOWN(trn_req,         when);
      `KNOWN(err_event,       when);
      `KNOWN(sts_state,       when);
      `KNOWN(sts_lane_locked, when);
      `KNOWN(scan_out,        when);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    $display("reset_check: d2d_link, reset %0d cycles, checked %0d cycles after", RESET_CYCLES, CHECK_CYCLES);

    // Outputs that carry data only are left out. Their registers sit behind
    // clock gates without a reset, and the port's valid qualifies them.
    $display("reset_check: data outputs left out:");
    $display("  axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache");
    $display("  axi_awprot axi_awqos axi_awregion axi_wdata axi_wstrb axi_arid axi_araddr");
    $display("  axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos");
    $display("  axi_arregion");

    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait (cycles_after == CHECK_CYCLES);
    @(posedge clk);
    $display("reset_check: at the end sts_state %h, trn_req %b, lane 0 sends %h",
             sts_state, trn_req, phy_tx_data[15:0]);
    report_checks();
    $finish;
  end

  initial begin
    #((RESET_CYCLES + CHECK_CYCLES + 20) * PERIOD_NS * 1ns);
    $display("ERROR reset_check: run stopped after %0d of %0d cycles", cycles_after, CHECK_CYCLES);
    $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
