// ============================================================================
// d2d_fabric_model.sv : AXI4 memory with protocol checks
// ============================================================================

module d2d_fabric_model
  import d2d_flit_pkg::*;
#(
  parameter int LINK      = 0,
  parameter int RESET_LAG = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic [3:0]   awregion,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic [3:0]   arregion,

  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Percent of cycles in which a ready or a response valid is withheld
  int unsigned aw_stall;
  int unsigned w_stall;
  int unsigned ar_stall;
  int unsigned b_stall;
  int unsigned r_stall;

  // Hold a channel closed until released
  bit          aw_hold;
  bit          w_hold;
  bit          ar_hold;
  bit          r_hold;
  bit          b_hold;

  int unsigned latency_min;
  int unsigned latency_max;
  bit          reorder;

  initial begin
    aw_stall    = 0;
    w_stall     = 0;
    ar_stall    = 0;
    b_stall     = 0;
    r_stall     = 0;
    aw_hold     = 0;
    w_hold      = 0;
    ar_hold     = 0;
    r_hold      = 0;
    b_hold      = 0;
    latency_min = 2;
    latency_max = 6;
    reorder     = 0;
  end

  task automatic set_stalls(int unsigned percent);
    aw_stall = percent;
    w_stall  = percent;
    ar_stall = percent;
    b_stall  = percent;
    r_stall  = percent;
  endtask

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    int unsigned beats;
    longint      ready_at;
  } burst_t;

  typedef struct {
    logic [7:0] id;
    logic [1:0] resp;
    longint     ready_at;
  } response_t;

  logic [127:0] memory [logic [43:0]];
  burst_t       write_bursts [$];
  response_t    write_responses [$];
  burst_t       read_bursts [$];
  int           read_current;
  int unsigned  read_beat;

  longint       cycle;
  bit           reset_seen;
  int unsigned  reset_samples;
  int unsigned  release_samples;
  int unsigned  aw_count;
  int unsigned  w_burst_count;
  int unsigned  w_beat;
  int unsigned  stat_aw;
  int unsigned  stat_ar;
  int unsigned  stat_w;
  int unsigned  stat_b;
  int unsigned  stat_r;

  // Previous cycle, for the stability checks
  logic         aw_waiting;
  logic         w_waiting;
  logic         ar_waiting;
  logic [98:0]  last_aw;
  logic [144:0] last_w;
  logic [98:0]  last_ar;

  string where;

  initial begin
    where         = $sformatf("fabric%0d", LINK);
    cycle         = 0;
    reset_seen    = 0;
    reset_samples = 0;
    release_samples = 0;
    read_current  = -1;
    read_beat     = 0;
    aw_count      = 0;
    w_burst_count = 0;
    w_beat        = 0;
    stat_aw       = 0;
    stat_ar       = 0;
    stat_w        = 0;
    stat_b        = 0;
    stat_r        = 0;
    aw_waiting    = 0;
    w_waiting     = 0;
    ar_waiting    = 0;
    last_aw       = '0;
    last_w        = '0;
    last_ar       = '0;
    awready       = 0;
    wready        = 0;
    arready       = 0;
    bvalid        = 0;
    bid           = '0;
    bresp         = '0;
    rvalid        = 0;
    rid           = '0;
    rdata         = '0;
    rresp         = '0;
    rlast         = 0;
  end

  function automatic bit chance(int unsigned percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic longint due();
    return cycle + $urandom_range(latency_max, latency_min);
  endfunction

  function automatic logic [127:0] read_word(logic [47:0] addr);
    if (memory.exists(addr[47:4])) begin
      return memory[addr[47:4]];
    end
    return read_pattern(addr);
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  logic [98:0]  aw_now;
  logic [144:0] w_now;
  logic [98:0]  ar_now;

  assign aw_now = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awregion};
  assign w_now  = {wdata, wstrb, wlast};
  assign ar_now = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, arregion};

  always @(posedge clk) begin
    cycle++;

    // Reset, which is this port's ARESETn
    // The manager's outputs are checked from the sample numbered RESET_LAG on,
    // and for RESET_LAG samples after rst_n rises. A manager that resets on
    // the edge that first samples rst_n low needs 1, and one that resets on
    // the edge where rst_n itself falls needs 0.
    if (reset_seen && (rst_n ? release_samples < RESET_LAG : reset_samples >= RESET_LAG)
        && (awvalid || wvalid || arvalid || bready || rready)) begin
      fail(where, $sformatf("valid or ready high in reset: aw %b w %b ar %b b %b r %b",
                            awvalid, wvalid, arvalid, bready, rready));
    end
    if (!rst_n) begin
      reset_samples++;
      release_samples = 0;
      reset_seen = 1;
      write_bursts.delete();
      write_responses.delete();
      read_bursts.delete();
      read_current  = -1;
      read_beat     = 0;
      aw_count      = 0;
      w_burst_count = 0;
      w_beat        = 0;
      aw_waiting    = 0;
      w_waiting     = 0;
      ar_waiting    = 0;
      awready <= 0;
      wready  <= 0;
      arready <= 0;
      bvalid  <= 0;
      rvalid  <= 0;
      rlast   <= 0;
    end else if (reset_seen) begin
      reset_samples = 0;
      release_samples++;
      step();
    end
  end

  task automatic step();
    bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
    aw_fire = awvalid && awready;
    w_fire  = wvalid && wready;
    ar_fire = arvalid && arready;
    b_fire  = bvalid && bready;
    r_fire  = rvalid && rready;

    // Stable payload while valid and not ready
    if (aw_waiting && (!awvalid || aw_now != last_aw)) begin
      fail(where, "AW dropped or changed while waiting for ready");
    end
    if (w_waiting && (!wvalid || w_now != last_w)) begin
      fail(where, "W dropped or changed while waiting for ready");
    end
    if (ar_waiting && (!arvalid || ar_now != last_ar)) begin
      fail(where, "AR dropped or changed while waiting for ready");
    end

    // W only for a burst whose AW is issued in this or an earlier cycle
    if (wvalid && w_burst_count >= aw_count + (awvalid ? 1 : 0)) begin
      fail(where, "W valid before the AW of its burst");
    end

    // Write address
    if (aw_fire) begin
      burst_t burst;
      burst.id       = awid;
      burst.addr     = awaddr;
      burst.len      = awlen;
      burst.beats    = 0;
      burst.ready_at = 0;
      write_bursts.push_back(burst);
      aw_count++;
      stat_aw++;
      if (awburst != 2'b01 || awsize != 3'd4) begin
        fail(where, $sformatf("AW burst %0d size %0d; the model takes INCR of 16 bytes only", awburst, awsize));
      end
    end

    // Write data
    if (w_fire) begin
      if (write_bursts.size() == 0) begin
        fail(where, "W beat accepted with no open burst");
      end else begin
        logic [47:0]  addr;
        logic [127:0] word;
        addr = write_bursts[0].addr + 48'(16 * write_bursts[0].beats);
        word = read_word(addr);
        for (int i = 0; i < 16; i++) begin
          if (wstrb[i]) begin
            word[8*i +: 8] = wdata[8*i +: 8];
          end
        end
        if (wstrb != '0) begin
          memory[addr[47:4]] = word;
        end
        if (wlast != (write_bursts[0].beats == write_bursts[0].len)) begin
          fail(where, $sformatf("WLAST %b on beat %0d of a burst of length %0d",
                                wlast, write_bursts[0].beats, write_bursts[0].len));
        end
        stat_w++;
        if (write_bursts[0].beats == write_bursts[0].len) begin
          response_t response;
          response.id       = write_bursts[0].id;
          response.resp     = response_pattern(write_bursts[0].addr, write_bursts[0].id);
          response.ready_at = due();
          write_responses.push_back(response);
          void'(write_bursts.pop_front());
          w_burst_count++;
        end else begin
          write_bursts[0].beats++;
        end
      end
    end

    // Read address
    if (ar_fire) begin
      burst_t burst;
      burst.id       = arid;
      burst.addr     = araddr;
      burst.len      = arlen;
      burst.beats    = 0;
      burst.ready_at = due();
      read_bursts.push_back(burst);
      stat_ar++;
      if (arburst != 2'b01 || arsize != 3'd4) begin
        fail(where, $sformatf("AR burst %0d size %0d; the model takes INCR of 16 bytes only", arburst, arsize));
      end
    end

    // Responses leave when accepted
    if (b_fire) begin
      void'(write_responses.pop_front());
      stat_b++;
    end
    if (r_fire && read_current < 0) begin
      fail(where, "R accepted with no burst");
    end else if (r_fire) begin
      stat_r++;
      if (read_bursts[read_current].beats == read_bursts[read_current].len) begin
        read_bursts.delete(read_current);
        read_current = -1;
      end else begin
        read_bursts[read_current].beats++;
      end
    end

    // Next read burst: the oldest of its ID, chosen among IDs when reordering
    if (read_current < 0 && read_bursts.size() > 0) begin
      int candidates [$];
      for (int i = 0; i < read_bursts.size(); i++) begin
        bit older_same_id;
        older_same_id = 0;
        for (int j = 0; j < i; j++) begin
          if (read_bursts[j].id == read_bursts[i].id) begin
            older_same_id = 1;
          end
        end
        if (!older_same_id && read_bursts[i].ready_at <= cycle) begin
          candidates.push_back(i);
        end
        if (!reorder) begin
          break;
        end
      end
      if (candidates.size() > 0) begin
        read_current = candidates[$urandom_range(candidates.size() - 1)];
      end
    end

    // Outputs for the next cycle
    begin
      bit next_bvalid, next_rvalid;
      next_bvalid = (bvalid && !b_fire)
                 || (write_responses.size() > 0 && write_responses[0].ready_at <= cycle
                     && !b_hold && !chance(b_stall));
      next_rvalid = (rvalid && !r_fire)
                 || (read_current >= 0 && !r_hold && !chance(r_stall));
      bvalid <= next_bvalid;
      if (next_bvalid) begin
        bid   <= write_responses[0].id;
        bresp <= write_responses[0].resp;
      end
      rvalid <= next_rvalid;
      if (next_rvalid) begin
        logic [47:0] addr;
        addr = read_bursts[read_current].addr + 48'(16 * read_bursts[read_current].beats);
        rid   <= read_bursts[read_current].id;
        rdata <= read_word(addr);
        rresp <= response_pattern(addr, read_bursts[read_current].id);
        rlast <= read_bursts[read_current].beats == read_bursts[read_current].len;
      end
    end
    awready <= !aw_hold && !chance(aw_stall);
    arready <= !ar_hold && !chance(ar_stall);
    wready  <= !w_hold && !chance(w_stall) && write_bursts.size() > 0;

    aw_waiting = awvalid && !aw_fire;
    w_waiting  = wvalid && !w_fire;
    ar_waiting = arvalid && !ar_fire;
    last_aw    = aw_now;
    last_w       = w_now;
    last_ar      = ar_now;
  endtask

endmodule
