// =============================================================================
// cell_core_ooc.sv : cell writer and cell manager for timing alone
// =============================================================================

module cell_core_ooc
  import switch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [7:0]             port_rst,
  input  rx_word_t [7:0]         rx_word,
  input  logic [7:0]             rx_valid,
  output logic [15:0]            rx_ready,
  output logic                   pw_valid,
  output logic [BEAT_ADDR_W-1:0] pw_addr,
  output logic [127:0]           pw_data,
  output logic                   cls_req_valid,
  output logic [PORT_W-1:0]      cls_req_port,
  output logic [HDR_BYTES*8-1:0] cls_req_hdr,
  input  logic                   cls_req_ready,
  input  logic                   cls_rsp_valid,
  input  logic [PORT_W-1:0]      cls_rsp_port,
  input  cls_result_t            cls_rsp,
  output logic                   commit_valid,
  output commit_t                commit,
  input  logic                   commit_ready,
  output logic                   ev_rx_frame,
  output logic [PORT_W-1:0]      ev_rx_port,
  output logic [LEN_W-1:0]       ev_rx_length,
  output logic                   init_done,
  input  logic                   lk_req_valid,
  input  logic [CELL_W-1:0]      lk_req_cell,
  input  logic [PORT_W-1:0]      lk_req_tag,
  output logic                   lk_req_ready,
  output logic                   lk_rsp_valid,
  output logic [PORT_W-1:0]      lk_rsp_tag,
  output logic [CELL_W-1:0]      lk_rsp_next,
  output logic                   lk_rsp_err,
  input  logic                   ftc_valid,
  input  ft_commit_t             ftc,
  output logic                   ftc_ready,
  input  logic                   free_valid,
  input  chain_free_t            free,
  output logic                   free_ready,
  input  logic                   retire_valid,
  input  retire_t                retire,
  output logic                   retire_hold,
  output logic [1:0][11:0]       free_count,
  output logic [1:0]             list_retired,
  output logic [4:0]             ev_errors,
  output logic [NCELLS_W-1:0]    ev_cells_lost_n,
  input  logic                   inj_link_arm,
  input  logic                   inj_ft_arm,
  input  logic                   inj_double,
  output logic                   inj_link_done,
  output logic                   inj_ft_done
);

  logic              alloc_valid, alloc_ready;
  logic [CELL_W-1:0] alloc_cell;
  logic              link_wr_valid;
  logic [CELL_W-1:0] link_wr_cell, link_wr_next;
  logic [11:0]       free_count_list [2];

  cell_writer #(.SPLIT_READY(1'b1)) writer (
    .clk, .rst, .port_rst, .rx_word, .rx_valid, .rx_ready,
    .alloc_valid, .alloc_cell, .alloc_ready,
    .link_wr_valid, .link_wr_cell, .link_wr_next,
    .pw_valid, .pw_addr, .pw_data,
    .cls_req_valid, .cls_req_port, .cls_req_hdr, .cls_req_ready,
    .cls_rsp_valid, .cls_rsp_port, .cls_rsp,
    .commit_valid, .commit, .commit_ready,
    .ev_rx_frame, .ev_rx_port, .ev_rx_length
  );

  cell_manager cells (
    .clk, .rst, .init_done,
    .alloc_valid, .alloc_cell, .alloc_ready,
    .link_wr_valid, .link_wr_cell, .link_wr_next,
    .lk_req_valid, .lk_req_cell, .lk_req_tag, .lk_req_ready,
    .lk_rsp_valid, .lk_rsp_tag, .lk_rsp_next, .lk_rsp_err,
    .ftc_valid, .ftc, .ftc_ready,
    .free_valid, .free, .free_ready,
    .retire_valid, .retire, .retire_hold,
    .free_count (free_count_list),
    .list_retired,
    .ev_link_sbe     (ev_errors[0]),
    .ev_link_dbe     (ev_errors[1]),
    .ev_ft_sbe       (ev_errors[2]),
    .ev_ft_dbe       (ev_errors[3]),
    .ev_cells_lost   (ev_errors[4]),
    .ev_cells_lost_n,
    .inj_link_arm, .inj_ft_arm, .inj_double, .inj_link_done, .inj_ft_done
  );

  assign free_count = {free_count_list[1], free_count_list[0]};

endmodule
