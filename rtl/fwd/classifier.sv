// =============================================================================
// classifier.sv : header parser, flow-table lookup and class map
// =============================================================================

/* verilator lint_off DECLFILENAME */
module classifier_core
  import switch_pkg::*;
(
  /* verilator lint_off SYNCASYNCNET */
  input  logic clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   req_valid,
  input  logic [PORT_W-1:0]      req_port,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_BYTES*8-1:0] req_hdr,       // bytes 32 and up are not parsed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   req_ready,
  output logic                   rsp_valid,
  output logic [PORT_W-1:0]      rsp_port,
  output cls_result_t            rsp,
  // per-port configuration
  input  logic [7:0][11:0] cfg_default_vid,
  input  logic [7:0][1:0]  cfg_default_class,
  input  logic [7:0][15:0] cfg_class_map,
  input  logic [7:0][7:0]  cfg_flood_mask,
  input  logic [7:0][6:0]  cfg_default_group,
  input  meter_field_t [7:0] cfg_port_meter,
  // host access to the flow table (entry index = set * 4 + way)
  input  logic         ft_host_we,
  input  logic         ft_host_re,
  input  logic [9:0]   ft_host_index,
  input  flow_entry_t  ft_host_wdata,
  input  meter_field_t ft_host_wmeter,
  output flow_entry_t  ft_host_rdata,
  output meter_field_t ft_host_rmeter
);

  // The meter field takes 10 of the 27 bits that the five EBR of an array
  // leave unused above the entry, so it costs no block RAM.
  typedef struct packed {
    meter_field_t meter;
    flow_entry_t  entry;
  } flow_word_t;

  localparam int WORD_W = $bits(flow_word_t);

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  // Held in local registers, so a change lands one cycle after the host's.
  logic [7:0][11:0] default_vid;
  logic [7:0][1:0]  default_class;
  logic [7:0][15:0] class_map;
  logic [7:0][7:0]  flood_mask;
  logic [7:0][6:0]  default_group;
  meter_field_t [7:0] port_meter;

  always_ff @(posedge clk) begin
    default_vid   <= cfg_default_vid;
    default_class <= cfg_default_class;
    class_map     <= cfg_class_map;
    flood_mask    <= cfg_flood_mask;
    default_group <= cfg_default_group;
    port_meter    <= cfg_port_meter;
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic                 in_valid;
  logic [PORT_W-1:0]    in_port;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0][7:0]     in_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  // A lookup holds the key stage for two flow-table reads, and a host read
  // takes the read port first, so the stages up to the key stage can stall.
  logic k_valid, k_phase, k_free, p_free, in_free;
  logic p_valid;

  assign in_free   = !in_valid || p_free;
  assign req_ready = !rst && in_free;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          in_valid <= 1'b0;
    else if (in_free) in_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      in_port <= req_port;
      in_byte <= req_hdr[255:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Parse
  // ---------------------------------------------------------------------------
  logic        outer_tag, inner_tag;
  logic [15:0] ethertype;
  logic [7:0]  ip_first, ip_ttl;

  assign outer_tag = {in_byte[12], in_byte[13]} == 16'h8100 ||
                     {in_byte[12], in_byte[13]} == 16'h88A8;
  assign inner_tag = outer_tag && {in_byte[16], in_byte[17]} == 16'h8100;

  always_comb begin
    if (inner_tag) begin
      ethertype = {in_byte[20], in_byte[21]};
      ip_first  = in_byte[22];
      ip_ttl    = in_byte[30];
    end else if (outer_tag) begin
      ethertype = {in_byte[16], in_byte[17]};
      ip_first  = in_byte[18];
      ip_ttl    = in_byte[26];
    end else begin
      ethertype = {in_byte[12], in_byte[13]};
      ip_first  = in_byte[14];
      ip_ttl    = in_byte[22];
    end
  end

  logic [PORT_W-1:0]    p_port;
  logic                 p_tagged;
  logic                 p_dei;
  logic [1:0]           p_ntags;
  logic [2:0]           p_pcp;
  logic [11:0]          p_vid;
  logic [11:0]          p_default_vid;
  logic [47:0]          p_dmac;
  logic                 p_ipv4;
  logic [7:0]           p_ttl;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         p_valid <= 1'b0;
    else if (p_free) p_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (p_free) begin
      p_port        <= in_port;
      p_tagged      <= outer_tag;
      p_dei         <= outer_tag && in_byte[14][4];
      p_ntags       <= {inner_tag, outer_tag && !inner_tag};
      p_pcp         <= in_byte[14][7:5];
      p_vid         <= {in_byte[14][3:0], in_byte[15]};
      p_default_vid <= default_vid[in_port];
      p_dmac        <= {in_byte[0], in_byte[1], in_byte[2], in_byte[3], in_byte[4], in_byte[5]};
      p_ipv4        <= ethertype == 16'h0800 && ip_first[7:4] == 4'd4 && ip_first[3:0] >= 4'd5;
      p_ttl         <= ip_ttl;
    end
  end

  // ---------------------------------------------------------------------------
  // Key, set and class
  // ---------------------------------------------------------------------------
  logic [11:0] key_vid;
  logic [59:0] key;
  logic [7:0]  key_set;

  assign key_vid = p_tagged ? p_vid : p_default_vid;
  assign key     = {key_vid, p_dmac};
  assign key_set = key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^
                   key[39:32] ^ key[47:40] ^ key[55:48] ^ {4'd0, key[59:56]};

  logic [PORT_W-1:0]    k_port;
  logic [59:0]          k_key;
  logic [7:0]           k_set;
  logic                 k_multicast;
  logic [CLASS_W-1:0]   k_class;
  logic                 k_dei;
  logic [1:0]           k_ntags;
  logic                 k_ipv4;
  logic [7:0]           k_ttl;

  logic read_first, read_second;

  assign read_first  = k_valid && !k_phase && !ft_host_re;
  assign read_second = k_valid &&  k_phase && !ft_host_re;
  assign k_free      = !k_valid || read_second;
  assign p_free      = !p_valid || k_free;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      k_valid <= 1'b0;
      k_phase <= 1'b0;
    end else if (k_free) begin
      k_valid <= p_valid;
      k_phase <= 1'b0;
    end else if (read_first) begin
      k_phase <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (k_free) begin
      k_port      <= p_port;
      k_key       <= key;
      k_set       <= key_set;
      k_multicast <= p_dmac[40];
      k_class     <= p_tagged ? class_map[p_port][2*p_pcp +: 2] : default_class[p_port];
      k_dei       <= p_dei;
      k_ntags     <= p_ntags;
      k_ipv4      <= p_ipv4;
      k_ttl       <= p_ipv4 ? p_ttl : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Flow table
  // ---------------------------------------------------------------------------
  // Ways 0 and 2 live in the even array and ways 1 and 3 in the odd one, at
  // word set * 2 + way[1], so a lookup reads two ways a cycle for two cycles.
  // Each array has one read port, shared by lookups and host reads, and one
  // write port for the host.
  (* no_rw_check *) logic [WORD_W-1:0] table_even [2*FLOW_SETS];
  (* no_rw_check *) logic [WORD_W-1:0] table_odd  [2*FLOW_SETS];

  // The device configures block RAM to zero, so simulation starts there too.
  initial
    for (int i = 0; i < 2*FLOW_SETS; i++) begin
      table_even[i] = '0;
      table_odd[i]  = '0;
    end

  logic [8:0] host_addr, read_addr;
  logic       host_odd;

  assign host_addr = {ft_host_index[9:2], ft_host_index[1]};
  assign host_odd  = ft_host_index[0];
  assign read_addr = ft_host_re ? host_addr : {k_set, k_phase};

  flow_word_t         host_word;
  logic [WORD_W-1:0]  look_even, look_odd;

  assign host_word = {ft_host_wmeter, ft_host_wdata};

  // The table is kept through rst, which clears the host command flops just
  // after the edge that raises it, so rst holds the write off.
  always_ff @(posedge clk) begin
    if (ft_host_we && !rst && !host_odd)
      table_even[host_addr] <= host_word;
    look_even <= table_even[read_addr];
  end

  always_ff @(posedge clk) begin
    if (ft_host_we && !rst && host_odd)
      table_odd[host_addr] <= host_word;
    look_odd <= table_odd[read_addr];
  end

  // Collision bypass: a read of the word that the host writes in the same
  // cycle takes the written entry, because the EBR returns undefined data on
  // a read of the address that its other port writes.
  logic               bypass_even, bypass_odd;
  flow_word_t         bypass_data;

  always_ff @(posedge clk) begin
    bypass_even <= ft_host_we && !host_odd && host_addr == read_addr;
    bypass_odd  <= ft_host_we &&  host_odd && host_addr == read_addr;
    bypass_data <= host_word;
  end

  // The EBR outputs go straight to flops, because their clock-to-output time
  // leaves no room for the bypass select in the same cycle.
  flow_word_t         held_even, held_odd, held_bypass_data;
  logic               held_bypass_even, held_bypass_odd;

  always_ff @(posedge clk) begin
    held_even        <= look_even;
    held_odd         <= look_odd;
    held_bypass_even <= bypass_even;
    held_bypass_odd  <= bypass_odd;
    held_bypass_data <= bypass_data;
  end

  flow_word_t         read_even, read_odd;
  assign read_even = held_bypass_even ? held_bypass_data : held_even;
  assign read_odd  = held_bypass_odd  ? held_bypass_data : held_odd;

  // Host read data are selected from the held EBR outputs, two cycles after
  // the read strobe, when the host samples them. A host read never meets a
  // host write, so it needs no bypass.
  logic [1:0] host_read_odd;

  always_ff @(posedge clk)
    host_read_odd <= {host_read_odd[0], host_odd};

  assign ft_host_rdata  = host_read_odd[1] ? held_odd.entry : held_even.entry;
  assign ft_host_rmeter = host_read_odd[1] ? held_odd.meter : held_even.meter;

  // ---------------------------------------------------------------------------
  // Read stages
  // ---------------------------------------------------------------------------
  // A request moves on with its second read and waits one cycle for the
  // held EBR output. Ways 0 and 1 are taken one cycle after the first read is
  // held, and hold until the next request's first read is held, which is
  // after this request has compared them.
  logic first_back, first_held, second_back;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_back  <= 1'b0;
      first_held  <= 1'b0;
      second_back <= 1'b0;
    end else begin
      first_back  <= read_first;
      first_held  <= first_back;
      second_back <= read_second;
    end
  end

  logic [PORT_W-1:0]    r_port;
  logic [59:0]          r_key;
  logic                 r_multicast;
  logic [CLASS_W-1:0]   r_class;
  logic                 r_dei;
  logic [1:0]           r_ntags;
  logic                 r_ipv4;
  logic [7:0]           r_ttl;

  always_ff @(posedge clk) begin
    if (read_second) begin
      r_port      <= k_port;
      r_key       <= k_key;
      r_multicast <= k_multicast;
      r_class     <= k_class;
      r_dei       <= k_dei;
      r_ntags     <= k_ntags;
      r_ipv4      <= k_ipv4;
      r_ttl       <= k_ttl;
    end
  end

  // compare stage, ways 2 and 3 on the read port
  logic                 a_valid;
  logic [PORT_W-1:0]    a_port;
  logic [59:0]          a_key;
  logic                 a_multicast;
  logic [CLASS_W-1:0]   a_class;
  logic                 a_dei;
  logic [1:0]           a_ntags;
  logic                 a_ipv4;
  logic [7:0]           a_ttl;
  flow_word_t           a_way0, a_way1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) a_valid <= 1'b0;
    else     a_valid <= second_back;
  end

  always_ff @(posedge clk) begin
    if (second_back) begin
      a_port      <= r_port;
      a_key       <= r_key;
      a_multicast <= r_multicast;
      a_class     <= r_class;
      a_dei       <= r_dei;
      a_ntags     <= r_ntags;
      a_ipv4      <= r_ipv4;
      a_ttl       <= r_ttl;
    end
    if (first_held) begin
      a_way0 <= read_even;
      a_way1 <= read_odd;
    end
  end

  // compare ways 0 and 1, register ways 2 and 3
  logic a_hit0, a_hit1;
  assign a_hit0 = a_way0.entry.valid && {a_way0.entry.vid, a_way0.entry.dmac} == a_key;
  assign a_hit1 = a_way1.entry.valid && {a_way1.entry.vid, a_way1.entry.dmac} == a_key;

  logic                 b_valid;
  logic [PORT_W-1:0]    b_port;
  logic [59:0]          b_key;
  logic                 b_multicast;
  logic [CLASS_W-1:0]   b_class;
  logic                 b_dei;
  logic [1:0]           b_ntags;
  logic                 b_ipv4;
  logic [7:0]           b_ttl;
  logic                 b_hit0, b_hit1;
  logic [NUM_PORTS-1:0] b_mask0, b_mask1;
  logic [GROUP_W-1:0]   b_group0, b_group1;
  label_stack_t         b_stack0, b_stack1;
  meter_field_t         b_meter0, b_meter1;
  flow_word_t           b_way2, b_way3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) b_valid <= 1'b0;
    else     b_valid <= a_valid;
  end

  always_ff @(posedge clk) begin
    b_port      <= a_port;
    b_key       <= a_key;
    b_multicast <= a_multicast;
    b_class     <= a_class;
    b_dei       <= a_dei;
    b_ntags     <= a_ntags;
    b_ipv4      <= a_ipv4;
    b_ttl       <= a_ttl;
    b_hit0      <= a_hit0;
    b_hit1      <= a_hit1;
    b_mask0     <= a_way0.entry.mask;
    b_mask1     <= a_way1.entry.mask;
    b_group0    <= a_way0.entry.group;
    b_group1    <= a_way1.entry.group;
    b_stack0    <= a_way0.entry.stack;
    b_stack1    <= a_way1.entry.stack;
    b_meter0    <= a_way0.meter;
    b_meter1    <= a_way1.meter;
    b_way2      <= read_even;
    b_way3      <= read_odd;
  end

  // compare ways 2 and 3, settle ways 0 and 1 and the flood choice
  logic b_hit2, b_hit3;
  assign b_hit2 = b_way2.entry.valid && {b_way2.entry.vid, b_way2.entry.dmac} == b_key;
  assign b_hit3 = b_way3.entry.valid && {b_way3.entry.vid, b_way3.entry.dmac} == b_key;

  logic                 c_valid;
  logic [PORT_W-1:0]    c_port;
  logic                 c_multicast;
  logic [CLASS_W-1:0]   c_class;
  logic                 c_dei;
  logic [1:0]           c_ntags;
  logic                 c_ipv4;
  logic [7:0]           c_ttl;
  logic                 c_hit01, c_hit2, c_hit3;
  logic [NUM_PORTS-1:0] c_mask01, c_mask2, c_mask3, c_flood_mask, c_ingress;
  logic [GROUP_W-1:0]   c_group01, c_group2, c_group3, c_default_group;
  label_stack_t         c_stack01, c_stack2, c_stack3;
  meter_field_t         c_meter01, c_meter2, c_meter3, c_port_meter;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) c_valid <= 1'b0;
    else     c_valid <= b_valid;
  end

  always_ff @(posedge clk) begin
    c_port          <= b_port;
    c_multicast     <= b_multicast;
    c_class         <= b_class;
    c_dei           <= b_dei;
    c_ntags         <= b_ntags;
    c_ipv4          <= b_ipv4;
    c_ttl           <= b_ttl;
    c_hit01         <= b_hit0 || b_hit1;
    c_hit2          <= b_hit2;
    c_hit3          <= b_hit3;
    c_mask01        <= b_hit0 ? b_mask0  : b_mask1;
    c_group01       <= b_hit0 ? b_group0 : b_group1;
    c_mask2         <= b_way2.entry.mask;
    c_mask3         <= b_way3.entry.mask;
    c_group2        <= b_way2.entry.group;
    c_group3        <= b_way3.entry.group;
    c_stack01       <= b_hit0 ? b_stack0 : b_stack1;
    c_stack2        <= b_way2.entry.stack;
    c_stack3        <= b_way3.entry.stack;
    c_meter01       <= b_hit0 ? b_meter0 : b_meter1;
    c_meter2        <= b_way2.meter;
    c_meter3        <= b_way3.meter;
    c_flood_mask    <= flood_mask[b_port];
    c_default_group <= default_group[b_port];
    c_port_meter    <= port_meter[b_port];
    c_ingress       <= NUM_PORTS'(1) << b_port;
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  logic                 hit;
  logic [NUM_PORTS-1:0] hit_mask;
  logic [GROUP_W-1:0]   hit_group;
  label_stack_t         hit_stack;
  meter_field_t         hit_meter, meter;

  assign hit = !c_multicast && (c_hit01 || c_hit2 || c_hit3);

  always_comb begin
    if (c_hit01) begin
      hit_mask  = c_mask01;
      hit_group = c_group01;
      hit_stack = c_stack01;
      hit_meter = c_meter01;
    end else if (c_hit2) begin
      hit_mask  = c_mask2;
      hit_group = c_group2;
      hit_stack = c_stack2;
      hit_meter = c_meter2;
    end else begin
      hit_mask  = c_mask3;
      hit_group = c_group3;
      hit_stack = c_stack3;
      hit_meter = c_meter3;
    end
  end

  assign meter = hit ? hit_meter : c_port_meter;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rsp_valid <= 1'b0;
    else     rsp_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    rsp_port   <= c_port;
    rsp.mask   <= (hit ? hit_mask : c_flood_mask) & ~c_ingress;
    rsp.group  <= hit ? hit_group : c_default_group;
    rsp.stack  <= hit ? hit_stack : '0;
    rsp.tclass <= c_class;
    rsp.flood  <= !hit;
    rsp.ntags  <= c_ntags;
    rsp.ipv4   <= c_ipv4;
    rsp.ttl    <= c_ttl;

    // the class replaces the low index bits of a per-class meter
    rsp.meter.enable <= meter.enable;
    rsp.meter.index  <= !meter.enable   ? '0 :
                        meter.per_class ? {meter.index[METER_W-1:CLASS_W], c_class} : meter.index;
    rsp.meter.dei    <= meter.enable && c_dei;
  end

endmodule
/* verilator lint_on DECLFILENAME */

// =============================================================================
// Release 2.1 ports, no meter
// =============================================================================
module classifier
  import switch_pkg::*;
(
  /* verilator lint_off SYNCASYNCNET */
  input  logic clk, rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   req_valid,
  input  logic [PORT_W-1:0]      req_port,
  input  logic [HDR_BYTES*8-1:0] req_hdr,
  output logic                   req_ready,
  output logic                   rsp_valid,
  output logic [PORT_W-1:0]      rsp_port,
  output cls_result_t            rsp,
  input  logic [7:0][11:0] cfg_default_vid,
  input  logic [7:0][1:0]  cfg_default_class,
  input  logic [7:0][15:0] cfg_class_map,
  input  logic [7:0][7:0]  cfg_flood_mask,
  input  logic [7:0][6:0]  cfg_default_group,
  input  logic         ft_host_we,
  input  logic         ft_host_re,
  input  logic [9:0]   ft_host_index,
  input  flow_entry_t  ft_host_wdata,
  output flow_entry_t  ft_host_rdata
);

  /* verilator lint_off PINCONNECTEMPTY */
  classifier_core core (
    .cfg_port_meter ('0),
    .ft_host_wmeter ('0),
    .ft_host_rmeter (),
    .*
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  // lookup strobes that the rule-race testbench reads by name
  logic k_valid, read_first, read_second;

  assign k_valid     = core.k_valid;
  assign read_first  = core.read_first;
  assign read_second = core.read_second;
`endif

endmodule
