// =============================================================================
// switch_pkg.sv : shared sizes, formats and interface structs
// =============================================================================

package switch_pkg;

  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off SYMRSVDWORD */

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_PORTS      = 8;
  localparam int PORT_W         = 3;
  localparam int SIDE_PORTS     = 4;

  localparam int NUM_CELLS      = 2048;
  localparam int CELL_W         = 11;
  localparam int CELL_BYTES     = 64;
  localparam int BEAT_BYTES     = 16;
  localparam int BEATS_PER_CELL = 4;
  localparam int BEAT_ADDR_W    = CELL_W + 2;
  localparam int MAX_CELLS      = 24;      // 1,522-byte frame
  localparam int NCELLS_W       = 5;

  localparam int HR_CELLS       = 256;     // headroom cells a side
  localparam int HCELL_W        = 8;
  localparam int HR_BEAT_ADDR_W = HCELL_W + 2;

  localparam int LEN_W          = 11;      // frame bytes without FCS, 60..1522
  localparam int MIN_FRAME      = 60;
  localparam int MAX_FRAME      = 1522;
  localparam int HDR_BYTES      = 48;      // bytes given to classifier and engines
  localparam int HLEN_W         = 6;

  localparam int FLOW_ENTRIES   = 1024;
  localparam int FLOW_SETS      = 256;
  localparam int RULE_GROUPS    = 128;
  localparam int GROUP_W        = 7;
  localparam int RULE_W         = 144;
  localparam int NUM_CLASSES    = 4;
  localparam int CLASS_W        = 2;

  localparam int RD_TAG_W         = 24;
  localparam int RD_TAG_EMPTY     = 11;       // end marker of a port reader
  localparam int RD_TAG_LOCAL     = 23;       // read of the local port
  localparam int PAYLOAD_LATENCY  = 7;
  localparam int HEADROOM_LATENCY = 4;
  localparam int PK_HDR_DEPTH     = 8;
  localparam int PK_PAY_DEPTH     = 16;

  // ---------------------------------------------------------------------------
  // FIFO words
  // ---------------------------------------------------------------------------
  // Byte k of a word is at bits 8k+7:8k, first byte on the wire in lane 0.
  typedef struct packed {
    logic [1:0]  last_lane;   // valid bytes - 1, on the eof word only
    logic        eof;
    logic        sof;
    logic [31:0] data;
  } rx_word_t;                // 36 bits

  typedef struct packed {
    logic        bad;         // eof word only: send with inverted FCS
    logic        eof;
    logic [1:0]  last_lane;   // valid bytes - 1, on the eof word only
    logic [31:0] data;
  } tx_word_t;                // 36 bits

  // ---------------------------------------------------------------------------
  // MPLS label stack of a flow, label 0 outermost (77 bits)
  // ---------------------------------------------------------------------------
  localparam int MAX_LABELS = 3;

  typedef struct packed {
    logic [2:0]  tc;
    logic [19:0] value;
  } label_t;

  typedef struct packed {
    logic [7:0]                  ttl;      // label TTL unless the rule copies it
    label_t [MAX_LABELS-1:0]     label;
  } label_stack_t;

  // ---------------------------------------------------------------------------
  // Bandwidth profiles
  // ---------------------------------------------------------------------------
  localparam int METERS          = 256;
  localparam int METER_W         = 8;
  localparam int RATE_W          = 22;     // tokens a sweep period
  localparam int BURST_W         = 20;     // bytes
  localparam int BUCKET_W        = 32;     // tokens
  localparam int TOKEN_SHIFT     = 12;     // 4,096 tokens a byte
  localparam int SWEEP_W         = 9;      // 512-cycle sweep period
  localparam int MCOUNT_W        = 40;
  localparam int FRAME_BYTES_W   = 11;     // B = L + 4, 64..1526
  localparam int METER_MIN_BURST = 1526;
  localparam int METER_LATENCY   = 5;      // issue to colour and host response
  localparam int METER_QUEUE     = 2;      // frames held between writer and admission

  typedef enum logic [1:0] {
    GREEN  = 2'd0,
    YELLOW = 2'd1,
    RED    = 2'd2
  } color_t;

  // meter field of a flow entry and of PORT_METER
  typedef struct packed {
    logic                enable;
    logic                per_class;   // low two index bits from the traffic class
    logic [METER_W-1:0]  index;
  } meter_field_t;                    // 10 bits

  // meter of one frame, all zero when the frame is not metered
  typedef struct packed {
    logic                enable;
    logic [METER_W-1:0]  index;       // per-class bits already applied
    logic                dei;         // DEI of the outer tag
  } meter_sel_t;

  typedef struct packed {
    logic                cm;          // 1 = colour-aware
    logic                cf;          // coupling flag
    logic [BURST_W-1:0]  ebs;
    logic [BURST_W-1:0]  cbs;
    logic [RATE_W-1:0]   eir_inc;
    logic [RATE_W-1:0]   cir_inc;
  } meter_cfg_t;                      // 86 bits

  typedef struct packed {
    logic [MCOUNT_W-1:0] red_bytes;
    logic [MCOUNT_W-1:0] red_frames;
    logic [MCOUNT_W-1:0] yellow_bytes;
    logic [MCOUNT_W-1:0] yellow_frames;
    logic [MCOUNT_W-1:0] green_bytes;
    logic [MCOUNT_W-1:0] green_frames;
  } meter_counts_t;                   // 240 bits, green frames at 39:0

  typedef enum logic [2:0] {
    MOP_REFILL    = 3'd0,
    MOP_INIT      = 3'd1,             // start-up sweep: buckets full, counters zero
    MOP_FRAME     = 3'd2,
    MOP_CFG_WRITE = 3'd3,
    MOP_CFG_READ  = 3'd4,
    MOP_CNT_READ  = 3'd5,
    MOP_CNT_CLEAR = 3'd6              // snapshot, then clear
  } meter_op_t;

  // Minimum bucket sizes, CBS >= 1,526 + CIR_INC / 4,096 bytes and likewise
  // for EBS, compared in tokens so that no fraction is lost.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic meter_cfg_ok(meter_cfg_t c);
    logic [BURST_W+TOKEN_SHIFT:0] cbs_tokens, ebs_tokens, min_tokens;
    logic [RATE_W+1:0]            excess;
    cbs_tokens = {1'b0, c.cbs, {TOKEN_SHIFT{1'b0}}};
    ebs_tokens = {1'b0, c.ebs, {TOKEN_SHIFT{1'b0}}};
    min_tokens = (BURST_W+TOKEN_SHIFT+1)'(METER_MIN_BURST) << TOKEN_SHIFT;
    excess     = (RATE_W+2)'(c.eir_inc) + (c.cf ? (RATE_W+2)'(c.cir_inc) : '0);
    meter_cfg_ok = 1'b1;
    if (c.cir_inc != '0 && cbs_tokens < min_tokens + (BURST_W+TOKEN_SHIFT+1)'(c.cir_inc))
      meter_cfg_ok = 1'b0;
    if ((c.eir_inc != '0 || c.cf) && ebs_tokens < min_tokens + (BURST_W+TOKEN_SHIFT+1)'(excess))
      meter_cfg_ok = 1'b0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Classifier
  // ---------------------------------------------------------------------------
  typedef struct packed {
    meter_sel_t           meter;       // zero when no meter applies
    label_stack_t         stack;       // zero on a miss
    logic [NUM_PORTS-1:0] mask;        // ingress port already removed
    logic [GROUP_W-1:0]   group;
    logic [CLASS_W-1:0]   tclass;
    logic                 flood;       // miss, broadcast or multicast
    logic [1:0]           ntags;       // VLAN tags found, 0..2
    logic                 ipv4;        // version 4, IHL >= 5, after the tags
    logic [7:0]           ttl;
  } cls_result_t;

  // Flow table entry as written by the host (153 bits)
  typedef struct packed {
    label_stack_t         stack;
    logic                 valid;
    logic [11:0]          vid;
    logic [47:0]          dmac;
    logic [NUM_PORTS-1:0] mask;
    logic [GROUP_W-1:0]   group;
  } flow_entry_t;

  // ---------------------------------------------------------------------------
  // Writer to admission, one per received frame
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    END_GOOD    = 2'd0,
    END_NO_CELL = 2'd1,       // allocation failed, chain so far is freed
    END_ABORT   = 2'd2        // ingress port went down mid-frame
  } frame_end_t;

  typedef struct packed {
    frame_end_t                 reason;
    logic [PORT_W-1:0]          port;
    logic [CELL_W-1:0]          head;
    logic [CELL_W-1:0]          tail;
    logic [NCELLS_W-1:0]        ncells;   // 0 when nothing was allocated
    logic [LEN_W-1:0]           length;
    cls_result_t                cls;      // valid when reason is END_GOOD
    logic [HDR_BYTES*8-1:0]     hdr;      // byte 0 at bits 7:0
  } commit_t;

  // ---------------------------------------------------------------------------
  // Admission to cell manager and edit engines
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [CELL_W-1:0]   head;
    logic [CELL_W-1:0]   tail;
    logic [2:0]          count;           // 1..7 admitted copies
  } ft_commit_t;

  typedef struct packed {
    logic [CELL_W-1:0]   head;
    logic [CELL_W-1:0]   tail;
    logic [NCELLS_W-1:0] ncells;          // 1..24
  } chain_free_t;

  typedef struct packed {
    logic [SIDE_PORTS-1:0]  local_mask;   // admitted ports of this side
    logic [GROUP_W-1:0]     group;
    logic [CLASS_W-1:0]     tclass;
    logic [CELL_W-1:0]      head;
    logic [LEN_W-1:0]       length;
    logic [NCELLS_W-1:0]    ncells;
    logic [1:0]             ntags;
    logic                   ipv4;
    logic                   flow_hit;     // labels come only from a hit
    logic                   metered;      // dei_mark acts only on metered frames
    logic                   yellow;
    label_stack_t           stack;
    logic [HDR_BYTES*8-1:0] hdr;
  } copy_req_t;

  // ---------------------------------------------------------------------------
  // Egress descriptor, one per queued copy, stored at its headroom cell
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [HCELL_W-1:0]  hcell;
    logic [CELL_W-1:0]   head;
    logic [HLEN_W-1:0]   hlen_old;        // H, payload starts at byte H
    logic [HLEN_W-1:0]   hlen_new;        // H', header at 64 - H'
    logic [LEN_W-1:0]    length;          // original frame bytes
    logic [NCELLS_W-1:0] ncells;
    logic [CLASS_W-1:0]  tclass;
  } copy_desc_t;

  // ---------------------------------------------------------------------------
  // Copy retirement, one bus for all walkers
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [PORT_W-1:0]   port;
    logic [CELL_W-1:0]   head;
    logic [NCELLS_W-1:0] ncells;
    logic [HCELL_W-1:0]  hcell;
    logic                bad;             // link error: frame keeps its cells
    logic                drained;         // released without being sent
  } retire_t;

  // ---------------------------------------------------------------------------
  // Beats into a packer
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0] data;                   // byte k at bits 8k+7:8k
    logic [3:0]   first;                  // first valid lane
    logic [3:0]   last;                   // last valid lane
    logic         empty;                  // no valid byte, marker only
    logic         eoc;                    // last beat of the copy
    logic         err;                    // uncorrectable data or link word
  } pk_beat_t;

  // ---------------------------------------------------------------------------
  // Rule (144 bits), one per rule group and egress port
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        dei_mark;                // outer DEI from the colour of a metered copy
    logic        label_refuse;            // refuse non-IP copies at admission
    logic        label_multicast;         // EtherType 0x8848, else 0x8847
    logic        label_ttl_copy;          // label TTL from the frame
    logic        set_dmac;
    logic        set_smac;
    logic        ttl_dec;
    logic [1:0]  pop_count;               // 0..2 outer tags removed
    logic        translate;               // rewrite VID of the outer tag left
    logic        translate_tpid;          // translate also sets TPID from tpid_a
    logic [1:0]  push_count;              // 0..2 tags pushed
    logic        tpid_a;                  // outer TPID: 0 = 0x8100, 1 = 0x88A8
    logic [1:0]  label_count;             // 0..3 labels of the flow's stack
    logic [15:0] tci_a;                   // pushed outer TCI, VID for translate
    logic [15:0] tci_b;                   // pushed inner TCI (TPID 0x8100)
    logic [47:0] dmac;
    logic [47:0] smac;
  } rule_t;

  // ---------------------------------------------------------------------------
  // Service OAM
  // ---------------------------------------------------------------------------
  localparam int LOCAL_MEPS        = 64;
  localparam int MEP_W             = 6;
  localparam int REMOTE_MEPS       = 256;
  localparam int RMEP_W            = 8;
  localparam int MAID_BYTES        = 48;
  localparam int TICK_CYCLES       = 78125;  // 1/1,200 s
  localparam int MEP_SLOT_CYCLES   = 1220;   // transmit visit of one MEP within a tick
  localparam int HOST_SKIP_CYCLES  = 93750;  // 1 ms
  localparam int CCM_QUEUE_FRAMES  = 32;
  localparam int CCM_QUEUE_CELLS   = 60;
  localparam int CCM_PORT_SHARE    = 8;      // CCM queue frames of one ingress port
  localparam int CCM_PORT_CELLS    = 16;     // CCM queue cells of one ingress port
  localparam int HOST_QUEUE_FRAMES = 64;
  localparam int LOCAL_LIMIT_RESET = 64;     // LOCAL_CELL_LIMIT
  localparam int LOC_QUARTERS      = 14;     // loss of continuity after 3.25 to 3.5 intervals

  typedef enum logic [1:0] {
    TRAP_CCM  = 2'd0,                     // CFM opcode 1
    TRAP_CFM  = 2'd1,                     // any other CFM opcode
    TRAP_SLOW = 2'd2,                     // EtherType 0x8809, untagged
    TRAP_LLDP = 2'd3                      // EtherType 0x88CC, untagged
  } trap_class_t;

  // trap decision of one frame, beside its commit
  typedef struct packed {
    logic         trapped;
    trap_class_t  tclass;
    logic [11:0]  vid;                    // outer VID, 0 when untagged
    logic [7:0]   cfm_block;              // egress ports whose MEPs refuse this CFM frame
  } trap_t;                               // 23 bits

  // MEP fields that the trap stage and the receiver match on
  typedef struct packed {
    logic              enable;
    logic [PORT_W-1:0] port;
    logic [11:0]       vid;               // 0 = untagged frames of the port
    logic [2:0]        mel;
  } mep_key_t;                            // 19 bits

  // local MEP configuration, table code 6
  typedef struct packed {
    logic              enable;
    logic              rdi_auto;          // RDI from presentRDI
    logic              rdi_host;          // RDI sent when rdi_auto is 0
    logic              tpid_s;            // tag TPID: 0 = 0x8100, 1 = 0x88A8
    logic [2:0]        pcp;
    logic [2:0]        interval;          // CCM period code 1..7, 0 sends none
    logic [2:0]        mel;
    logic [12:0]       mepid;
    logic [PORT_W-1:0] port;
    logic [11:0]       vid;               // 0 = untagged
  } mep_cfg_t;                            // 42 bits

  // remote MEP entry, table code 8
  typedef struct packed {
    logic              enable;
    logic [MEP_W-1:0]  mep;               // local MEP that expects it
    logic [12:0]       mepid;
  } rmep_cfg_t;                           // 20 bits

  // descriptor of a frame held by the local port
  typedef struct packed {
    logic [CELL_W-1:0]   head;
    logic [NCELLS_W-1:0] ncells;
    logic [LEN_W-1:0]    length;
    logic [PORT_W-1:0]   port;            // ingress port
    trap_class_t         tclass;
    logic [11:0]         vid;
  } local_desc_t;                         // 44 bits

  // local reader to the OAM unit, one beat a cycle
  typedef struct packed {
    logic [127:0] data;                   // byte k at bits 8k+7:8k, frame byte 16 n + k
    logic         sof;
    logic         eof;
    logic [3:0]   last;                   // last valid lane, on eof
    logic         err;                    // uncorrectable data or link word in the frame
  } local_beat_t;                         // 135 bits

  /* verilator lint_on SYMRSVDWORD */
  /* verilator lint_on UNUSEDPARAM */

endpackage
