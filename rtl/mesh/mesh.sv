// Pipefish-Mesh top: eight crosspoints, four memory link stages, the APB
// register block, the memory BIST controller and the reset tree
module mesh (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pclk,
  input  logic           presetn,
  input  logic           agent0_rx_req_valid,
  input  logic           agent0_rx_req_vc,
  input  logic [51:0]    agent0_rx_req_flit,
  output logic [1:0]     agent0_rx_req_credit,
  output logic           agent0_tx_req_valid,
  output logic           agent0_tx_req_vc,
  output logic [51:0]    agent0_tx_req_flit,
  input  logic [1:0]     agent0_tx_req_credit,
  input  logic           agent0_rx_snp_valid,
  input  logic           agent0_rx_snp_vc,
  input  logic [39:0]    agent0_rx_snp_flit,
  output logic [1:0]     agent0_rx_snp_credit,
  output logic           agent0_tx_snp_valid,
  output logic           agent0_tx_snp_vc,
  output logic [39:0]    agent0_tx_snp_flit,
  input  logic [1:0]     agent0_tx_snp_credit,
  input  logic           agent0_rx_rsp_valid,
  input  logic           agent0_rx_rsp_vc,
  input  logic [27:0]    agent0_rx_rsp_flit,
  output logic [1:0]     agent0_rx_rsp_credit,
  output logic           agent0_tx_rsp_valid,
  output logic           agent0_tx_rsp_vc,
  output logic [27:0]    agent0_tx_rsp_flit,
  input  logic [1:0]     agent0_tx_rsp_credit,
  input  logic           agent0_rx_dat_valid,
  input  logic           agent0_rx_dat_vc,
  input  logic [147:0]   agent0_rx_dat_flit,
  output logic [1:0]     agent0_rx_dat_credit,
  output logic           agent0_tx_dat_valid,
  output logic           agent0_tx_dat_vc,
  output logic [147:0]   agent0_tx_dat_flit,
  input  logic [1:0]     agent0_tx_dat_credit,
  output logic           agent0_tx_ready,
  input  logic           agent0_rx_ready,
  input  logic           agent1_rx_req_valid,
  input  logic           agent1_rx_req_vc,
  input  logic [51:0]    agent1_rx_req_flit,
  output logic [1:0]     agent1_rx_req_credit,
  output logic           agent1_tx_req_valid,
  output logic           agent1_tx_req_vc,
  output logic [51:0]    agent1_tx_req_flit,
  input  logic [1:0]     agent1_tx_req_credit,
  input  logic           agent1_rx_snp_valid,
  input  logic           agent1_rx_snp_vc,
  input  logic [39:0]    agent1_rx_snp_flit,
  output logic [1:0]     agent1_rx_snp_credit,
  output logic           agent1_tx_snp_valid,
  output logic           agent1_tx_snp_vc,
  output logic [39:0]    agent1_tx_snp_flit,
  input  logic [1:0]     agent1_tx_snp_credit,
  input  logic           agent1_rx_rsp_valid,
  input  logic           agent1_rx_rsp_vc,
  input  logic [27:0]    agent1_rx_rsp_flit,
  output logic [1:0]     agent1_rx_rsp_credit,
  output logic           agent1_tx_rsp_valid,
  output logic           agent1_tx_rsp_vc,
  output logic [27:0]    agent1_tx_rsp_flit,
  input  logic [1:0]     agent1_tx_rsp_credit,
  input  logic           agent1_rx_dat_valid,
  input  logic           agent1_rx_dat_vc,
  input  logic [147:0]   agent1_rx_dat_flit,
  output logic [1:0]     agent1_rx_dat_credit,
  output logic           agent1_tx_dat_valid,
  output logic           agent1_tx_dat_vc,
  output logic [147:0]   agent1_tx_dat_flit,
  input  logic [1:0]     agent1_tx_dat_credit,
  output logic           agent1_tx_ready,
  input  logic           agent1_rx_ready,
  input  logic           agent2_rx_req_valid,
  input  logic           agent2_rx_req_vc,
  input  logic [51:0]    agent2_rx_req_flit,
  output logic [1:0]     agent2_rx_req_credit,
  output logic           agent2_tx_req_valid,
  output logic           agent2_tx_req_vc,
  output logic [51:0]    agent2_tx_req_flit,
  input  logic [1:0]     agent2_tx_req_credit,
  input  logic           agent2_rx_snp_valid,
  input  logic           agent2_rx_snp_vc,
  input  logic [39:0]    agent2_rx_snp_flit,
  output logic [1:0]     agent2_rx_snp_credit,
  output logic           agent2_tx_snp_valid,
  output logic           agent2_tx_snp_vc,
  output logic [39:0]    agent2_tx_snp_flit,
  input  logic [1:0]     agent2_tx_snp_credit,
  input  logic           agent2_rx_rsp_valid,
  input  logic           agent2_rx_rsp_vc,
  input  logic [27:0]    agent2_rx_rsp_flit,
  output logic [1:0]     agent2_rx_rsp_credit,
  output logic           agent2_tx_rsp_valid,
  output logic           agent2_tx_rsp_vc,
  output logic [27:0]    agent2_tx_rsp_flit,
  input  logic [1:0]     agent2_tx_rsp_credit,
  input  logic           agent2_rx_dat_valid,
  input  logic           agent2_rx_dat_vc,
  input  logic [147:0]   agent2_rx_dat_flit,
  output logic [1:0]     agent2_rx_dat_credit,
  output logic           agent2_tx_dat_valid,
  output logic           agent2_tx_dat_vc,
  output logic [147:0]   agent2_tx_dat_flit,
  input  logic [1:0]     agent2_tx_dat_credit,
  output logic           agent2_tx_ready,
  input  logic           agent2_rx_ready,
  input  logic           agent3_rx_req_valid,
  input  logic           agent3_rx_req_vc,
  input  logic [51:0]    agent3_rx_req_flit,
  output logic [1:0]     agent3_rx_req_credit,
  output logic           agent3_tx_req_valid,
  output logic           agent3_tx_req_vc,
  output logic [51:0]    agent3_tx_req_flit,
  input  logic [1:0]     agent3_tx_req_credit,
  input  logic           agent3_rx_snp_valid,
  input  logic           agent3_rx_snp_vc,
  input  logic [39:0]    agent3_rx_snp_flit,
  output logic [1:0]     agent3_rx_snp_credit,
  output logic           agent3_tx_snp_valid,
  output logic           agent3_tx_snp_vc,
  output logic [39:0]    agent3_tx_snp_flit,
  input  logic [1:0]     agent3_tx_snp_credit,
  input  logic           agent3_rx_rsp_valid,
  input  logic           agent3_rx_rsp_vc,
  input  logic [27:0]    agent3_rx_rsp_flit,
  output logic [1:0]     agent3_rx_rsp_credit,
  output logic           agent3_tx_rsp_valid,
  output logic           agent3_tx_rsp_vc,
  output logic [27:0]    agent3_tx_rsp_flit,
  input  logic [1:0]     agent3_tx_rsp_credit,
  input  logic           agent3_rx_dat_valid,
  input  logic           agent3_rx_dat_vc,
  input  logic [147:0]   agent3_rx_dat_flit,
  output logic [1:0]     agent3_rx_dat_credit,
  output logic           agent3_tx_dat_valid,
  output logic           agent3_tx_dat_vc,
  output logic [147:0]   agent3_tx_dat_flit,
  input  logic [1:0]     agent3_tx_dat_credit,
  output logic           agent3_tx_ready,
  input  logic           agent3_rx_ready,
  input  logic           agent4_rx_req_valid,
  input  logic           agent4_rx_req_vc,
  input  logic [51:0]    agent4_rx_req_flit,
  output logic [1:0]     agent4_rx_req_credit,
  output logic           agent4_tx_req_valid,
  output logic           agent4_tx_req_vc,
  output logic [51:0]    agent4_tx_req_flit,
  input  logic [1:0]     agent4_tx_req_credit,
  input  logic           agent4_rx_snp_valid,
  input  logic           agent4_rx_snp_vc,
  input  logic [39:0]    agent4_rx_snp_flit,
  output logic [1:0]     agent4_rx_snp_credit,
  output logic           agent4_tx_snp_valid,
  output logic           agent4_tx_snp_vc,
  output logic [39:0]    agent4_tx_snp_flit,
  input  logic [1:0]     agent4_tx_snp_credit,
  input  logic           agent4_rx_rsp_valid,
  input  logic           agent4_rx_rsp_vc,
  input  logic [27:0]    agent4_rx_rsp_flit,
  output logic [1:0]     agent4_rx_rsp_credit,
  output logic           agent4_tx_rsp_valid,
  output logic           agent4_tx_rsp_vc,
  output logic [27:0]    agent4_tx_rsp_flit,
  input  logic [1:0]     agent4_tx_rsp_credit,
  input  logic           agent4_rx_dat_valid,
  input  logic           agent4_rx_dat_vc,
  input  logic [147:0]   agent4_rx_dat_flit,
  output logic [1:0]     agent4_rx_dat_credit,
  output logic           agent4_tx_dat_valid,
  output logic           agent4_tx_dat_vc,
  output logic [147:0]   agent4_tx_dat_flit,
  input  logic [1:0]     agent4_tx_dat_credit,
  output logic           agent4_tx_ready,
  input  logic           agent4_rx_ready,
  input  logic           agent5_rx_req_valid,
  input  logic           agent5_rx_req_vc,
  input  logic [51:0]    agent5_rx_req_flit,
  output logic [1:0]     agent5_rx_req_credit,
  output logic           agent5_tx_req_valid,
  output logic           agent5_tx_req_vc,
  output logic [51:0]    agent5_tx_req_flit,
  input  logic [1:0]     agent5_tx_req_credit,
  input  logic           agent5_rx_snp_valid,
  input  logic           agent5_rx_snp_vc,
  input  logic [39:0]    agent5_rx_snp_flit,
  output logic [1:0]     agent5_rx_snp_credit,
  output logic           agent5_tx_snp_valid,
  output logic           agent5_tx_snp_vc,
  output logic [39:0]    agent5_tx_snp_flit,
  input  logic [1:0]     agent5_tx_snp_credit,
  input  logic           agent5_rx_rsp_valid,
  input  logic           agent5_rx_rsp_vc,
  input  logic [27:0]    agent5_rx_rsp_flit,
  output logic [1:0]     agent5_rx_rsp_credit,
  output logic           agent5_tx_rsp_valid,
  output logic           agent5_tx_rsp_vc,
  output logic [27:0]    agent5_tx_rsp_flit,
  input  logic [1:0]     agent5_tx_rsp_credit,
  input  logic           agent5_rx_dat_valid,
  input  logic           agent5_rx_dat_vc,
  input  logic [147:0]   agent5_rx_dat_flit,
  output logic [1:0]     agent5_rx_dat_credit,
  output logic           agent5_tx_dat_valid,
  output logic           agent5_tx_dat_vc,
  output logic [147:0]   agent5_tx_dat_flit,
  input  logic [1:0]     agent5_tx_dat_credit,
  output logic           agent5_tx_ready,
  input  logic           agent5_rx_ready,
  input  logic           agent6_rx_req_valid,
  input  logic           agent6_rx_req_vc,
  input  logic [51:0]    agent6_rx_req_flit,
  output logic [1:0]     agent6_rx_req_credit,
  output logic           agent6_tx_req_valid,
  output logic           agent6_tx_req_vc,
  output logic [51:0]    agent6_tx_req_flit,
  input  logic [1:0]     agent6_tx_req_credit,
  input  logic           agent6_rx_snp_valid,
  input  logic           agent6_rx_snp_vc,
  input  logic [39:0]    agent6_rx_snp_flit,
  output logic [1:0]     agent6_rx_snp_credit,
  output logic           agent6_tx_snp_valid,
  output logic           agent6_tx_snp_vc,
  output logic [39:0]    agent6_tx_snp_flit,
  input  logic [1:0]     agent6_tx_snp_credit,
  input  logic           agent6_rx_rsp_valid,
  input  logic           agent6_rx_rsp_vc,
  input  logic [27:0]    agent6_rx_rsp_flit,
  output logic [1:0]     agent6_rx_rsp_credit,
  output logic           agent6_tx_rsp_valid,
  output logic           agent6_tx_rsp_vc,
  output logic [27:0]    agent6_tx_rsp_flit,
  input  logic [1:0]     agent6_tx_rsp_credit,
  input  logic           agent6_rx_dat_valid,
  input  logic           agent6_rx_dat_vc,
  input  logic [147:0]   agent6_rx_dat_flit,
  output logic [1:0]     agent6_rx_dat_credit,
  output logic           agent6_tx_dat_valid,
  output logic           agent6_tx_dat_vc,
  output logic [147:0]   agent6_tx_dat_flit,
  input  logic [1:0]     agent6_tx_dat_credit,
  output logic           agent6_tx_ready,
  input  logic           agent6_rx_ready,
  input  logic           agent7_rx_req_valid,
  input  logic           agent7_rx_req_vc,
  input  logic [51:0]    agent7_rx_req_flit,
  output logic [1:0]     agent7_rx_req_credit,
  output logic           agent7_tx_req_valid,
  output logic           agent7_tx_req_vc,
  output logic [51:0]    agent7_tx_req_flit,
  input  logic [1:0]     agent7_tx_req_credit,
  input  logic           agent7_rx_snp_valid,
  input  logic           agent7_rx_snp_vc,
  input  logic [39:0]    agent7_rx_snp_flit,
  output logic [1:0]     agent7_rx_snp_credit,
  output logic           agent7_tx_snp_valid,
  output logic           agent7_tx_snp_vc,
  output logic [39:0]    agent7_tx_snp_flit,
  input  logic [1:0]     agent7_tx_snp_credit,
  input  logic           agent7_rx_rsp_valid,
  input  logic           agent7_rx_rsp_vc,
  input  logic [27:0]    agent7_rx_rsp_flit,
  output logic [1:0]     agent7_rx_rsp_credit,
  output logic           agent7_tx_rsp_valid,
  output logic           agent7_tx_rsp_vc,
  output logic [27:0]    agent7_tx_rsp_flit,
  input  logic [1:0]     agent7_tx_rsp_credit,
  input  logic           agent7_rx_dat_valid,
  input  logic           agent7_rx_dat_vc,
  input  logic [147:0]   agent7_rx_dat_flit,
  output logic [1:0]     agent7_rx_dat_credit,
  output logic           agent7_tx_dat_valid,
  output logic           agent7_tx_dat_vc,
  output logic [147:0]   agent7_tx_dat_flit,
  input  logic [1:0]     agent7_tx_dat_credit,
  output logic           agent7_tx_ready,
  input  logic           agent7_rx_ready,
  input  logic           mem0_rx_req_valid,
  input  logic           mem0_rx_req_vc,
  input  logic [51:0]    mem0_rx_req_flit,
  output logic [1:0]     mem0_rx_req_credit,
  output logic           mem0_tx_req_valid,
  output logic           mem0_tx_req_vc,
  output logic [51:0]    mem0_tx_req_flit,
  input  logic [1:0]     mem0_tx_req_credit,
  input  logic           mem0_rx_snp_valid,
  input  logic           mem0_rx_snp_vc,
  input  logic [39:0]    mem0_rx_snp_flit,
  output logic [1:0]     mem0_rx_snp_credit,
  output logic           mem0_tx_snp_valid,
  output logic           mem0_tx_snp_vc,
  output logic [39:0]    mem0_tx_snp_flit,
  input  logic [1:0]     mem0_tx_snp_credit,
  input  logic           mem0_rx_rsp_valid,
  input  logic           mem0_rx_rsp_vc,
  input  logic [27:0]    mem0_rx_rsp_flit,
  output logic [1:0]     mem0_rx_rsp_credit,
  output logic           mem0_tx_rsp_valid,
  output logic           mem0_tx_rsp_vc,
  output logic [27:0]    mem0_tx_rsp_flit,
  input  logic [1:0]     mem0_tx_rsp_credit,
  input  logic           mem0_rx_dat_valid,
  input  logic           mem0_rx_dat_vc,
  input  logic [147:0]   mem0_rx_dat_flit,
  output logic [1:0]     mem0_rx_dat_credit,
  output logic           mem0_tx_dat_valid,
  output logic           mem0_tx_dat_vc,
  output logic [147:0]   mem0_tx_dat_flit,
  input  logic [1:0]     mem0_tx_dat_credit,
  output logic           mem0_tx_ready,
  input  logic           mem0_rx_ready,
  input  logic           mem1_rx_req_valid,
  input  logic           mem1_rx_req_vc,
  input  logic [51:0]    mem1_rx_req_flit,
  output logic [1:0]     mem1_rx_req_credit,
  output logic           mem1_tx_req_valid,
  output logic           mem1_tx_req_vc,
  output logic [51:0]    mem1_tx_req_flit,
  input  logic [1:0]     mem1_tx_req_credit,
  input  logic           mem1_rx_snp_valid,
  input  logic           mem1_rx_snp_vc,
  input  logic [39:0]    mem1_rx_snp_flit,
  output logic [1:0]     mem1_rx_snp_credit,
  output logic           mem1_tx_snp_valid,
  output logic           mem1_tx_snp_vc,
  output logic [39:0]    mem1_tx_snp_flit,
  input  logic [1:0]     mem1_tx_snp_credit,
  input  logic           mem1_rx_rsp_valid,
  input  logic           mem1_rx_rsp_vc,
  input  logic [27:0]    mem1_rx_rsp_flit,
  output logic [1:0]     mem1_rx_rsp_credit,
  output logic           mem1_tx_rsp_valid,
  output logic           mem1_tx_rsp_vc,
  output logic [27:0]    mem1_tx_rsp_flit,
  input  logic [1:0]     mem1_tx_rsp_credit,
  input  logic           mem1_rx_dat_valid,
  input  logic           mem1_rx_dat_vc,
  input  logic [147:0]   mem1_rx_dat_flit,
  output logic [1:0]     mem1_rx_dat_credit,
  output logic           mem1_tx_dat_valid,
  output logic           mem1_tx_dat_vc,
  output logic [147:0]   mem1_tx_dat_flit,
  input  logic [1:0]     mem1_tx_dat_credit,
  output logic           mem1_tx_ready,
  input  logic           mem1_rx_ready,
  input  logic           mem2_rx_req_valid,
  input  logic           mem2_rx_req_vc,
  input  logic [51:0]    mem2_rx_req_flit,
  output logic [1:0]     mem2_rx_req_credit,
  output logic           mem2_tx_req_valid,
  output logic           mem2_tx_req_vc,
  output logic [51:0]    mem2_tx_req_flit,
  input  logic [1:0]     mem2_tx_req_credit,
  input  logic           mem2_rx_snp_valid,
  input  logic           mem2_rx_snp_vc,
  input  logic [39:0]    mem2_rx_snp_flit,
  output logic [1:0]     mem2_rx_snp_credit,
  output logic           mem2_tx_snp_valid,
  output logic           mem2_tx_snp_vc,
  output logic [39:0]    mem2_tx_snp_flit,
  input  logic [1:0]     mem2_tx_snp_credit,
  input  logic           mem2_rx_rsp_valid,
  input  logic           mem2_rx_rsp_vc,
  input  logic [27:0]    mem2_rx_rsp_flit,
  output logic [1:0]     mem2_rx_rsp_credit,
  output logic           mem2_tx_rsp_valid,
  output logic           mem2_tx_rsp_vc,
  output logic [27:0]    mem2_tx_rsp_flit,
  input  logic [1:0]     mem2_tx_rsp_credit,
  input  logic           mem2_rx_dat_valid,
  input  logic           mem2_rx_dat_vc,
  input  logic [147:0]   mem2_rx_dat_flit,
  output logic [1:0]     mem2_rx_dat_credit,
  output logic           mem2_tx_dat_valid,
  output logic           mem2_tx_dat_vc,
  output logic [147:0]   mem2_tx_dat_flit,
  input  logic [1:0]     mem2_tx_dat_credit,
  output logic           mem2_tx_ready,
  input  logic           mem2_rx_ready,
  input  logic           mem3_rx_req_valid,
  input  logic           mem3_rx_req_vc,
  input  logic [51:0]    mem3_rx_req_flit,
  output logic [1:0]     mem3_rx_req_credit,
  output logic           mem3_tx_req_valid,
  output logic           mem3_tx_req_vc,
  output logic [51:0]    mem3_tx_req_flit,
  input  logic [1:0]     mem3_tx_req_credit,
  input  logic           mem3_rx_snp_valid,
  input  logic           mem3_rx_snp_vc,
  input  logic [39:0]    mem3_rx_snp_flit,
  output logic [1:0]     mem3_rx_snp_credit,
  output logic           mem3_tx_snp_valid,
  output logic           mem3_tx_snp_vc,
  output logic [39:0]    mem3_tx_snp_flit,
  input  logic [1:0]     mem3_tx_snp_credit,
  input  logic           mem3_rx_rsp_valid,
  input  logic           mem3_rx_rsp_vc,
  input  logic [27:0]    mem3_rx_rsp_flit,
  output logic [1:0]     mem3_rx_rsp_credit,
  output logic           mem3_tx_rsp_valid,
  output logic           mem3_tx_rsp_vc,
  output logic [27:0]    mem3_tx_rsp_flit,
  input  logic [1:0]     mem3_tx_rsp_credit,
  input  logic           mem3_rx_dat_valid,
  input  logic           mem3_rx_dat_vc,
  input  logic [147:0]   mem3_rx_dat_flit,
  output logic [1:0]     mem3_rx_dat_credit,
  output logic           mem3_tx_dat_valid,
  output logic           mem3_tx_dat_vc,
  output logic [147:0]   mem3_tx_dat_flit,
  input  logic [1:0]     mem3_tx_dat_credit,
  output logic           mem3_tx_ready,
  input  logic           mem3_rx_ready,
  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  input  logic [3:0]     apb_pstrb,
  // Protection attributes are accepted and not decoded, and scan_in of the
  // top's own chains 16 to 19 is connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]     apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,
  input  logic           scan_en,
  input  logic           test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]    scan_out,
  input  logic           mbist_en,
  output logic           mbist_done,
  output logic           mbist_fail
);

  // resets
  logic [7:0]       xp_rst_n;
  logic [3:0]       edge_rst_n;
  logic             mbist_rst_n;
  logic             flags_rst_n;
  logic             apb_rst_n;
  logic             test_enable;

  // control and status
  logic [3:0]       route_adaptive;
  logic [7:0]       err_route;
  logic [7:0]       err_frame;
  logic [7:0]       err_credit;
  logic [23:0]      error_flags;
  logic             error_clear;
  logic             bist_start;
  logic             bist_busy;
  logic             bist_hold;
  logic [31:0]      bist_result;

  // BIST bus
  logic [7:0]       xp_mbist_hold;
  logic [7:0]       xp_mbist_idle;
  logic [7:0]       xp_mbist_active;
  logic [7:0]       xp_mbist_valid;
  logic [7:0]       xp_mbist_write;
  logic [7:0][5:0]  xp_mbist_addr;
  logic [7:0]       xp_mbist_pattern;
  logic [7:0]       xp_mbist_invert;
  logic [31:0]      xp_mbist_fail;

  // scan joins
  logic [7:0]       node0_scan_out;
  logic [7:0]       node1_scan_out;
  logic [7:0]       node2_scan_out;
  logic [7:0]       node3_scan_out;
  logic [7:0]       node4_scan_out;
  logic [7:0]       node5_scan_out;
  logic [7:0]       node6_scan_out;
  logic [7:0]       node7_scan_out;

  // node 0 links
  logic [1:0]       node0_w_rx_req_credit;
  logic             node0_w_tx_req_valid;
  logic             node0_w_tx_req_vc;
  logic [51:0]      node0_w_tx_req_flit;
  logic [1:0]       node0_w_rx_snp_credit;
  logic             node0_w_tx_snp_valid;
  logic             node0_w_tx_snp_vc;
  logic [39:0]      node0_w_tx_snp_flit;
  logic [1:0]       node0_w_rx_rsp_credit;
  logic             node0_w_tx_rsp_valid;
  logic             node0_w_tx_rsp_vc;
  logic [27:0]      node0_w_tx_rsp_flit;
  logic [1:0]       node0_w_rx_dat_credit;
  logic             node0_w_tx_dat_valid;
  logic             node0_w_tx_dat_vc;
  logic [147:0]     node0_w_tx_dat_flit;
  logic             node0_w_tx_ready;
  logic [1:0]       node0_e_rx_req_credit;
  logic             node0_e_tx_req_valid;
  logic             node0_e_tx_req_vc;
  logic [51:0]      node0_e_tx_req_flit;
  logic [1:0]       node0_e_rx_snp_credit;
  logic             node0_e_tx_snp_valid;
  logic             node0_e_tx_snp_vc;
  logic [39:0]      node0_e_tx_snp_flit;
  logic [1:0]       node0_e_rx_rsp_credit;
  logic             node0_e_tx_rsp_valid;
  logic             node0_e_tx_rsp_vc;
  logic [27:0]      node0_e_tx_rsp_flit;
  logic [1:0]       node0_e_rx_dat_credit;
  logic             node0_e_tx_dat_valid;
  logic             node0_e_tx_dat_vc;
  logic [147:0]     node0_e_tx_dat_flit;
  logic             node0_e_tx_ready;
  logic [1:0]       node0_v_rx_req_credit;
  logic             node0_v_tx_req_valid;
  logic             node0_v_tx_req_vc;
  logic [51:0]      node0_v_tx_req_flit;
  logic [1:0]       node0_v_rx_snp_credit;
  logic             node0_v_tx_snp_valid;
  logic             node0_v_tx_snp_vc;
  logic [39:0]      node0_v_tx_snp_flit;
  logic [1:0]       node0_v_rx_rsp_credit;
  logic             node0_v_tx_rsp_valid;
  logic             node0_v_tx_rsp_vc;
  logic [27:0]      node0_v_tx_rsp_flit;
  logic [1:0]       node0_v_rx_dat_credit;
  logic             node0_v_tx_dat_valid;
  logic             node0_v_tx_dat_vc;
  logic [147:0]     node0_v_tx_dat_flit;
  logic             node0_v_tx_ready;

  // node 1 links
  logic [1:0]       node1_w_rx_req_credit;
  logic             node1_w_tx_req_valid;
  logic             node1_w_tx_req_vc;
  logic [51:0]      node1_w_tx_req_flit;
  logic [1:0]       node1_w_rx_snp_credit;
  logic             node1_w_tx_snp_valid;
  logic             node1_w_tx_snp_vc;
  logic [39:0]      node1_w_tx_snp_flit;
  logic [1:0]       node1_w_rx_rsp_credit;
  logic             node1_w_tx_rsp_valid;
  logic             node1_w_tx_rsp_vc;
  logic [27:0]      node1_w_tx_rsp_flit;
  logic [1:0]       node1_w_rx_dat_credit;
  logic             node1_w_tx_dat_valid;
  logic             node1_w_tx_dat_vc;
  logic [147:0]     node1_w_tx_dat_flit;
  logic             node1_w_tx_ready;
  logic [1:0]       node1_e_rx_req_credit;
  logic             node1_e_tx_req_valid;
  logic             node1_e_tx_req_vc;
  logic [51:0]      node1_e_tx_req_flit;
  logic [1:0]       node1_e_rx_snp_credit;
  logic             node1_e_tx_snp_valid;
  logic             node1_e_tx_snp_vc;
  logic [39:0]      node1_e_tx_snp_flit;
  logic [1:0]       node1_e_rx_rsp_credit;
  logic             node1_e_tx_rsp_valid;
  logic             node1_e_tx_rsp_vc;
  logic [27:0]      node1_e_tx_rsp_flit;
  logic [1:0]       node1_e_rx_dat_credit;
  logic             node1_e_tx_dat_valid;
  logic             node1_e_tx_dat_vc;
  logic [147:0]     node1_e_tx_dat_flit;
  logic             node1_e_tx_ready;
  logic [1:0]       node1_v_rx_req_credit;
  logic             node1_v_tx_req_valid;
  logic             node1_v_tx_req_vc;
  logic [51:0]      node1_v_tx_req_flit;
  logic [1:0]       node1_v_rx_snp_credit;
  logic             node1_v_tx_snp_valid;
  logic             node1_v_tx_snp_vc;
  logic [39:0]      node1_v_tx_snp_flit;
  logic [1:0]       node1_v_rx_rsp_credit;
  logic             node1_v_tx_rsp_valid;
  logic             node1_v_tx_rsp_vc;
  logic [27:0]      node1_v_tx_rsp_flit;
  logic [1:0]       node1_v_rx_dat_credit;
  logic             node1_v_tx_dat_valid;
  logic             node1_v_tx_dat_vc;
  logic [147:0]     node1_v_tx_dat_flit;
  logic             node1_v_tx_ready;

  // node 2 links
  logic [1:0]       node2_w_rx_req_credit;
  logic             node2_w_tx_req_valid;
  logic             node2_w_tx_req_vc;
  logic [51:0]      node2_w_tx_req_flit;
  logic [1:0]       node2_w_rx_snp_credit;
  logic             node2_w_tx_snp_valid;
  logic             node2_w_tx_snp_vc;
  logic [39:0]      node2_w_tx_snp_flit;
  logic [1:0]       node2_w_rx_rsp_credit;
  logic             node2_w_tx_rsp_valid;
  logic             node2_w_tx_rsp_vc;
  logic [27:0]      node2_w_tx_rsp_flit;
  logic [1:0]       node2_w_rx_dat_credit;
  logic             node2_w_tx_dat_valid;
  logic             node2_w_tx_dat_vc;
  logic [147:0]     node2_w_tx_dat_flit;
  logic             node2_w_tx_ready;
  logic [1:0]       node2_e_rx_req_credit;
  logic             node2_e_tx_req_valid;
  logic             node2_e_tx_req_vc;
  logic [51:0]      node2_e_tx_req_flit;
  logic [1:0]       node2_e_rx_snp_credit;
  logic             node2_e_tx_snp_valid;
  logic             node2_e_tx_snp_vc;
  logic [39:0]      node2_e_tx_snp_flit;
  logic [1:0]       node2_e_rx_rsp_credit;
  logic             node2_e_tx_rsp_valid;
  logic             node2_e_tx_rsp_vc;
  logic [27:0]      node2_e_tx_rsp_flit;
  logic [1:0]       node2_e_rx_dat_credit;
  logic             node2_e_tx_dat_valid;
  logic             node2_e_tx_dat_vc;
  logic [147:0]     node2_e_tx_dat_flit;
  logic             node2_e_tx_ready;
  logic [1:0]       node2_v_rx_req_credit;
  logic             node2_v_tx_req_valid;
  logic             node2_v_tx_req_vc;
  logic [51:0]      node2_v_tx_req_flit;
  logic [1:0]       node2_v_rx_snp_credit;
  logic             node2_v_tx_snp_valid;
  logic             node2_v_tx_snp_vc;
  logic [39:0]      node2_v_tx_snp_flit;
  logic [1:0]       node2_v_rx_rsp_credit;
  logic             node2_v_tx_rsp_valid;
  logic             node2_v_tx_rsp_vc;
  logic [27:0]      node2_v_tx_rsp_flit;
  logic [1:0]       node2_v_rx_dat_credit;
  logic             node2_v_tx_dat_valid;
  logic             node2_v_tx_dat_vc;
  logic [147:0]     node2_v_tx_dat_flit;
  logic             node2_v_tx_ready;

  // node 3 links
  logic [1:0]       node3_w_rx_req_credit;
  logic             node3_w_tx_req_valid;
  logic             node3_w_tx_req_vc;
  logic [51:0]      node3_w_tx_req_flit;
  logic [1:0]       node3_w_rx_snp_credit;
  logic             node3_w_tx_snp_valid;
  logic             node3_w_tx_snp_vc;
  logic [39:0]      node3_w_tx_snp_flit;
  logic [1:0]       node3_w_rx_rsp_credit;
  logic             node3_w_tx_rsp_valid;
  logic             node3_w_tx_rsp_vc;
  logic [27:0]      node3_w_tx_rsp_flit;
  logic [1:0]       node3_w_rx_dat_credit;
  logic             node3_w_tx_dat_valid;
  logic             node3_w_tx_dat_vc;
  logic [147:0]     node3_w_tx_dat_flit;
  logic             node3_w_tx_ready;
  logic [1:0]       node3_e_rx_req_credit;
  logic             node3_e_tx_req_valid;
  logic             node3_e_tx_req_vc;
  logic [51:0]      node3_e_tx_req_flit;
  logic [1:0]       node3_e_rx_snp_credit;
  logic             node3_e_tx_snp_valid;
  logic             node3_e_tx_snp_vc;
  logic [39:0]      node3_e_tx_snp_flit;
  logic [1:0]       node3_e_rx_rsp_credit;
  logic             node3_e_tx_rsp_valid;
  logic             node3_e_tx_rsp_vc;
  logic [27:0]      node3_e_tx_rsp_flit;
  logic [1:0]       node3_e_rx_dat_credit;
  logic             node3_e_tx_dat_valid;
  logic             node3_e_tx_dat_vc;
  logic [147:0]     node3_e_tx_dat_flit;
  logic             node3_e_tx_ready;
  logic [1:0]       node3_v_rx_req_credit;
  logic             node3_v_tx_req_valid;
  logic             node3_v_tx_req_vc;
  logic [51:0]      node3_v_tx_req_flit;
  logic [1:0]       node3_v_rx_snp_credit;
  logic             node3_v_tx_snp_valid;
  logic             node3_v_tx_snp_vc;
  logic [39:0]      node3_v_tx_snp_flit;
  logic [1:0]       node3_v_rx_rsp_credit;
  logic             node3_v_tx_rsp_valid;
  logic             node3_v_tx_rsp_vc;
  logic [27:0]      node3_v_tx_rsp_flit;
  logic [1:0]       node3_v_rx_dat_credit;
  logic             node3_v_tx_dat_valid;
  logic             node3_v_tx_dat_vc;
  logic [147:0]     node3_v_tx_dat_flit;
  logic             node3_v_tx_ready;

  // node 4 links
  logic [1:0]       node4_w_rx_req_credit;
  logic             node4_w_tx_req_valid;
  logic             node4_w_tx_req_vc;
  logic [51:0]      node4_w_tx_req_flit;
  logic [1:0]       node4_w_rx_snp_credit;
  logic             node4_w_tx_snp_valid;
  logic             node4_w_tx_snp_vc;
  logic [39:0]      node4_w_tx_snp_flit;
  logic [1:0]       node4_w_rx_rsp_credit;
  logic             node4_w_tx_rsp_valid;
  logic             node4_w_tx_rsp_vc;
  logic [27:0]      node4_w_tx_rsp_flit;
  logic [1:0]       node4_w_rx_dat_credit;
  logic             node4_w_tx_dat_valid;
  logic             node4_w_tx_dat_vc;
  logic [147:0]     node4_w_tx_dat_flit;
  logic             node4_w_tx_ready;
  logic [1:0]       node4_e_rx_req_credit;
  logic             node4_e_tx_req_valid;
  logic             node4_e_tx_req_vc;
  logic [51:0]      node4_e_tx_req_flit;
  logic [1:0]       node4_e_rx_snp_credit;
  logic             node4_e_tx_snp_valid;
  logic             node4_e_tx_snp_vc;
  logic [39:0]      node4_e_tx_snp_flit;
  logic [1:0]       node4_e_rx_rsp_credit;
  logic             node4_e_tx_rsp_valid;
  logic             node4_e_tx_rsp_vc;
  logic [27:0]      node4_e_tx_rsp_flit;
  logic [1:0]       node4_e_rx_dat_credit;
  logic             node4_e_tx_dat_valid;
  logic             node4_e_tx_dat_vc;
  logic [147:0]     node4_e_tx_dat_flit;
  logic             node4_e_tx_ready;
  logic [1:0]       node4_v_rx_req_credit;
  logic             node4_v_tx_req_valid;
  logic             node4_v_tx_req_vc;
  logic [51:0]      node4_v_tx_req_flit;
  logic [1:0]       node4_v_rx_snp_credit;
  logic             node4_v_tx_snp_valid;
  logic             node4_v_tx_snp_vc;
  logic [39:0]      node4_v_tx_snp_flit;
  logic [1:0]       node4_v_rx_rsp_credit;
  logic             node4_v_tx_rsp_valid;
  logic             node4_v_tx_rsp_vc;
  logic [27:0]      node4_v_tx_rsp_flit;
  logic [1:0]       node4_v_rx_dat_credit;
  logic             node4_v_tx_dat_valid;
  logic             node4_v_tx_dat_vc;
  logic [147:0]     node4_v_tx_dat_flit;
  logic             node4_v_tx_ready;

  // node 5 links
  logic [1:0]       node5_w_rx_req_credit;
  logic             node5_w_tx_req_valid;
  logic             node5_w_tx_req_vc;
  logic [51:0]      node5_w_tx_req_flit;
  logic [1:0]       node5_w_rx_snp_credit;
  logic             node5_w_tx_snp_valid;
  logic             node5_w_tx_snp_vc;
  logic [39:0]      node5_w_tx_snp_flit;
  logic [1:0]       node5_w_rx_rsp_credit;
  logic             node5_w_tx_rsp_valid;
  logic             node5_w_tx_rsp_vc;
  logic [27:0]      node5_w_tx_rsp_flit;
  logic [1:0]       node5_w_rx_dat_credit;
  logic             node5_w_tx_dat_valid;
  logic             node5_w_tx_dat_vc;
  logic [147:0]     node5_w_tx_dat_flit;
  logic             node5_w_tx_ready;
  logic [1:0]       node5_e_rx_req_credit;
  logic             node5_e_tx_req_valid;
  logic             node5_e_tx_req_vc;
  logic [51:0]      node5_e_tx_req_flit;
  logic [1:0]       node5_e_rx_snp_credit;
  logic             node5_e_tx_snp_valid;
  logic             node5_e_tx_snp_vc;
  logic [39:0]      node5_e_tx_snp_flit;
  logic [1:0]       node5_e_rx_rsp_credit;
  logic             node5_e_tx_rsp_valid;
  logic             node5_e_tx_rsp_vc;
  logic [27:0]      node5_e_tx_rsp_flit;
  logic [1:0]       node5_e_rx_dat_credit;
  logic             node5_e_tx_dat_valid;
  logic             node5_e_tx_dat_vc;
  logic [147:0]     node5_e_tx_dat_flit;
  logic             node5_e_tx_ready;
  logic [1:0]       node5_v_rx_req_credit;
  logic             node5_v_tx_req_valid;
  logic             node5_v_tx_req_vc;
  logic [51:0]      node5_v_tx_req_flit;
  logic [1:0]       node5_v_rx_snp_credit;
  logic             node5_v_tx_snp_valid;
  logic             node5_v_tx_snp_vc;
  logic [39:0]      node5_v_tx_snp_flit;
  logic [1:0]       node5_v_rx_rsp_credit;
  logic             node5_v_tx_rsp_valid;
  logic             node5_v_tx_rsp_vc;
  logic [27:0]      node5_v_tx_rsp_flit;
  logic [1:0]       node5_v_rx_dat_credit;
  logic             node5_v_tx_dat_valid;
  logic             node5_v_tx_dat_vc;
  logic [147:0]     node5_v_tx_dat_flit;
  logic             node5_v_tx_ready;

  // node 6 links
  logic [1:0]       node6_w_rx_req_credit;
  logic             node6_w_tx_req_valid;
  logic             node6_w_tx_req_vc;
  logic [51:0]      node6_w_tx_req_flit;
  logic [1:0]       node6_w_rx_snp_credit;
  logic             node6_w_tx_snp_valid;
  logic             node6_w_tx_snp_vc;
  logic [39:0]      node6_w_tx_snp_flit;
  logic [1:0]       node6_w_rx_rsp_credit;
  logic             node6_w_tx_rsp_valid;
  logic             node6_w_tx_rsp_vc;
  logic [27:0]      node6_w_tx_rsp_flit;
  logic [1:0]       node6_w_rx_dat_credit;
  logic             node6_w_tx_dat_valid;
  logic             node6_w_tx_dat_vc;
  logic [147:0]     node6_w_tx_dat_flit;
  logic             node6_w_tx_ready;
  logic [1:0]       node6_e_rx_req_credit;
  logic             node6_e_tx_req_valid;
  logic             node6_e_tx_req_vc;
  logic [51:0]      node6_e_tx_req_flit;
  logic [1:0]       node6_e_rx_snp_credit;
  logic             node6_e_tx_snp_valid;
  logic             node6_e_tx_snp_vc;
  logic [39:0]      node6_e_tx_snp_flit;
  logic [1:0]       node6_e_rx_rsp_credit;
  logic             node6_e_tx_rsp_valid;
  logic             node6_e_tx_rsp_vc;
  logic [27:0]      node6_e_tx_rsp_flit;
  logic [1:0]       node6_e_rx_dat_credit;
  logic             node6_e_tx_dat_valid;
  logic             node6_e_tx_dat_vc;
  logic [147:0]     node6_e_tx_dat_flit;
  logic             node6_e_tx_ready;
  logic [1:0]       node6_v_rx_req_credit;
  logic             node6_v_tx_req_valid;
  logic             node6_v_tx_req_vc;
  logic [51:0]      node6_v_tx_req_flit;
  logic [1:0]       node6_v_rx_snp_credit;
  logic             node6_v_tx_snp_valid;
  logic             node6_v_tx_snp_vc;
  logic [39:0]      node6_v_tx_snp_flit;
  logic [1:0]       node6_v_rx_rsp_credit;
  logic             node6_v_tx_rsp_valid;
  logic             node6_v_tx_rsp_vc;
  logic [27:0]      node6_v_tx_rsp_flit;
  logic [1:0]       node6_v_rx_dat_credit;
  logic             node6_v_tx_dat_valid;
  logic             node6_v_tx_dat_vc;
  logic [147:0]     node6_v_tx_dat_flit;
  logic             node6_v_tx_ready;

  // node 7 links
  logic [1:0]       node7_w_rx_req_credit;
  logic             node7_w_tx_req_valid;
  logic             node7_w_tx_req_vc;
  logic [51:0]      node7_w_tx_req_flit;
  logic [1:0]       node7_w_rx_snp_credit;
  logic             node7_w_tx_snp_valid;
  logic             node7_w_tx_snp_vc;
  logic [39:0]      node7_w_tx_snp_flit;
  logic [1:0]       node7_w_rx_rsp_credit;
  logic             node7_w_tx_rsp_valid;
  logic             node7_w_tx_rsp_vc;
  logic [27:0]      node7_w_tx_rsp_flit;
  logic [1:0]       node7_w_rx_dat_credit;
  logic             node7_w_tx_dat_valid;
  logic             node7_w_tx_dat_vc;
  logic [147:0]     node7_w_tx_dat_flit;
  logic             node7_w_tx_ready;
  logic [1:0]       node7_e_rx_req_credit;
  logic             node7_e_tx_req_valid;
  logic             node7_e_tx_req_vc;
  logic [51:0]      node7_e_tx_req_flit;
  logic [1:0]       node7_e_rx_snp_credit;
  logic             node7_e_tx_snp_valid;
  logic             node7_e_tx_snp_vc;
  logic [39:0]      node7_e_tx_snp_flit;
  logic [1:0]       node7_e_rx_rsp_credit;
  logic             node7_e_tx_rsp_valid;
  logic             node7_e_tx_rsp_vc;
  logic [27:0]      node7_e_tx_rsp_flit;
  logic [1:0]       node7_e_rx_dat_credit;
  logic             node7_e_tx_dat_valid;
  logic             node7_e_tx_dat_vc;
  logic [147:0]     node7_e_tx_dat_flit;
  logic             node7_e_tx_ready;
  logic [1:0]       node7_v_rx_req_credit;
  logic             node7_v_tx_req_valid;
  logic             node7_v_tx_req_vc;
  logic [51:0]      node7_v_tx_req_flit;
  logic [1:0]       node7_v_rx_snp_credit;
  logic             node7_v_tx_snp_valid;
  logic             node7_v_tx_snp_vc;
  logic [39:0]      node7_v_tx_snp_flit;
  logic [1:0]       node7_v_rx_rsp_credit;
  logic             node7_v_tx_rsp_valid;
  logic             node7_v_tx_rsp_vc;
  logic [27:0]      node7_v_tx_rsp_flit;
  logic [1:0]       node7_v_rx_dat_credit;
  logic             node7_v_tx_dat_valid;
  logic             node7_v_tx_dat_vc;
  logic [147:0]     node7_v_tx_dat_flit;
  logic             node7_v_tx_ready;

  // memory link 0 stage toward its crosspoint
  logic [1:0]       edge0_rx_req_credit;
  logic             edge0_tx_req_valid;
  logic             edge0_tx_req_vc;
  logic [51:0]      edge0_tx_req_flit;
  logic [1:0]       edge0_rx_snp_credit;
  logic             edge0_tx_snp_valid;
  logic             edge0_tx_snp_vc;
  logic [39:0]      edge0_tx_snp_flit;
  logic [1:0]       edge0_rx_rsp_credit;
  logic             edge0_tx_rsp_valid;
  logic             edge0_tx_rsp_vc;
  logic [27:0]      edge0_tx_rsp_flit;
  logic [1:0]       edge0_rx_dat_credit;
  logic             edge0_tx_dat_valid;
  logic             edge0_tx_dat_vc;
  logic [147:0]     edge0_tx_dat_flit;
  logic             edge0_tx_ready;

  // memory link 1 stage toward its crosspoint
  logic [1:0]       edge1_rx_req_credit;
  logic             edge1_tx_req_valid;
  logic             edge1_tx_req_vc;
  logic [51:0]      edge1_tx_req_flit;
  logic [1:0]       edge1_rx_snp_credit;
  logic             edge1_tx_snp_valid;
  logic             edge1_tx_snp_vc;
  logic [39:0]      edge1_tx_snp_flit;
  logic [1:0]       edge1_rx_rsp_credit;
  logic             edge1_tx_rsp_valid;
  logic             edge1_tx_rsp_vc;
  logic [27:0]      edge1_tx_rsp_flit;
  logic [1:0]       edge1_rx_dat_credit;
  logic             edge1_tx_dat_valid;
  logic             edge1_tx_dat_vc;
  logic [147:0]     edge1_tx_dat_flit;
  logic             edge1_tx_ready;

  // memory link 2 stage toward its crosspoint
  logic [1:0]       edge2_rx_req_credit;
  logic             edge2_tx_req_valid;
  logic             edge2_tx_req_vc;
  logic [51:0]      edge2_tx_req_flit;
  logic [1:0]       edge2_rx_snp_credit;
  logic             edge2_tx_snp_valid;
  logic             edge2_tx_snp_vc;
  logic [39:0]      edge2_tx_snp_flit;
  logic [1:0]       edge2_rx_rsp_credit;
  logic             edge2_tx_rsp_valid;
  logic             edge2_tx_rsp_vc;
  logic [27:0]      edge2_tx_rsp_flit;
  logic [1:0]       edge2_rx_dat_credit;
  logic             edge2_tx_dat_valid;
  logic             edge2_tx_dat_vc;
  logic [147:0]     edge2_tx_dat_flit;
  logic             edge2_tx_ready;

  // memory link 3 stage toward its crosspoint
  logic [1:0]       edge3_rx_req_credit;
  logic             edge3_tx_req_valid;
  logic             edge3_tx_req_vc;
  logic [51:0]      edge3_tx_req_flit;
  logic [1:0]       edge3_rx_snp_credit;
  logic             edge3_tx_snp_valid;
  logic             edge3_tx_snp_vc;
  logic [39:0]      edge3_tx_snp_flit;
  logic [1:0]       edge3_rx_rsp_credit;
  logic             edge3_tx_rsp_valid;
  logic             edge3_tx_rsp_vc;
  logic [27:0]      edge3_tx_rsp_flit;
  logic [1:0]       edge3_rx_dat_credit;
  logic             edge3_tx_dat_valid;
  logic             edge3_tx_dat_vc;
  logic [147:0]     edge3_tx_dat_flit;
  logic             edge3_tx_ready;

  assign test_enable = scan_en | test_mode;

  // resets
  mesh_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .xp_rst_n    (xp_rst_n),
    .edge_rst_n  (edge_rst_n),
    .mbist_rst_n (mbist_rst_n),
    .flags_rst_n (flags_rst_n),
    .apb_rst_n   (apb_rst_n)
  );

  // registers
  mesh_apb_regs u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .test_enable    (test_enable),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .core_rst_n     (mbist_rst_n),
    .bist_busy      (bist_busy),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .bist_hold      (bist_hold),
    .bist_result    (bist_result),
    .error_flags    (error_flags),
    .bist_start     (bist_start),
    .error_clear    (error_clear),
    .route_adaptive (route_adaptive)
  );

  mesh_error_flags u_errors (
    .clk        (clk),
    .rst_n      (flags_rst_n),
    .err_route  (err_route),
    .err_frame  (err_frame),
    .err_credit (err_credit),
    .clear      (error_clear),
    .flags      (error_flags)
  );

  // memory BIST
  mesh_mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_n      (mbist_rst_n),
    .mbist_en   (mbist_en),
    .apb_start  (bist_start),
    .xp_idle    (xp_mbist_idle),
    .xp_fail    (xp_mbist_fail),
    .xp_hold    (xp_mbist_hold),
    .xp_active  (xp_mbist_active),
    .xp_valid   (xp_mbist_valid),
    .xp_write   (xp_mbist_write),
    .xp_addr    (xp_mbist_addr),
    .xp_pattern (xp_mbist_pattern),
    .xp_invert  (xp_mbist_invert),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .busy       (bist_busy),
    .hold       (bist_hold),
    .result     (bist_result)
  );

  // memory link 0, node 0 west side
  mesh_edge_stage u_edge0 (
    .clk               (clk),
    .rst_n             (edge_rst_n[0]),
    .test_enable       (test_enable),
    .mem_rx_req_valid  (mem0_rx_req_valid),
    .mem_rx_req_vc     (mem0_rx_req_vc),
    .mem_rx_req_flit   (mem0_rx_req_flit),
    .mem_rx_req_credit (mem0_rx_req_credit),
    .mem_tx_req_valid  (mem0_tx_req_valid),
    .mem_tx_req_vc     (mem0_tx_req_vc),
    .mem_tx_req_flit   (mem0_tx_req_flit),
    .mem_tx_req_credit (mem0_tx_req_credit),
    .mem_rx_snp_valid  (mem0_rx_snp_valid),
    .mem_rx_snp_vc     (mem0_rx_snp_vc),
    .mem_rx_snp_flit   (mem0_rx_snp_flit),
    .mem_rx_snp_credit (mem0_rx_snp_credit),
    .mem_tx_snp_valid  (mem0_tx_snp_valid),
    .mem_tx_snp_vc     (mem0_tx_snp_vc),
    .mem_tx_snp_flit   (mem0_tx_snp_flit),
    .mem_tx_snp_credit (mem0_tx_snp_credit),
    .mem_rx_rsp_valid  (mem0_rx_rsp_valid),
    .mem_rx_rsp_vc     (mem0_rx_rsp_vc),
    .mem_rx_rsp_flit   (mem0_rx_rsp_flit),
    .mem_rx_rsp_credit (mem0_rx_rsp_credit),
    .mem_tx_rsp_valid  (mem0_tx_rsp_valid),
    .mem_tx_rsp_vc     (mem0_tx_rsp_vc),
    .mem_tx_rsp_flit   (mem0_tx_rsp_flit),
    .mem_tx_rsp_credit (mem0_tx_rsp_credit),
    .mem_rx_dat_valid  (mem0_rx_dat_valid),
    .mem_rx_dat_vc     (mem0_rx_dat_vc),
    .mem_rx_dat_flit   (mem0_rx_dat_flit),
    .mem_rx_dat_credit (mem0_rx_dat_credit),
    .mem_tx_dat_valid  (mem0_tx_dat_valid),
    .mem_tx_dat_vc     (mem0_tx_dat_vc),
    .mem_tx_dat_flit   (mem0_tx_dat_flit),
    .mem_tx_dat_credit (mem0_tx_dat_credit),
    .mem_tx_ready      (mem0_tx_ready),
    .mem_rx_ready      (mem0_rx_ready),
    .xp_rx_req_valid   (node0_w_tx_req_valid),
    .xp_rx_req_vc      (node0_w_tx_req_vc),
    .xp_rx_req_flit    (node0_w_tx_req_flit),
    .xp_rx_req_credit  (edge0_rx_req_credit),
    .xp_tx_req_valid   (edge0_tx_req_valid),
    .xp_tx_req_vc      (edge0_tx_req_vc),
    .xp_tx_req_flit    (edge0_tx_req_flit),
    .xp_tx_req_credit  (node0_w_rx_req_credit),
    .xp_rx_snp_valid   (node0_w_tx_snp_valid),
    .xp_rx_snp_vc      (node0_w_tx_snp_vc),
    .xp_rx_snp_flit    (node0_w_tx_snp_flit),
    .xp_rx_snp_credit  (edge0_rx_snp_credit),
    .xp_tx_snp_valid   (edge0_tx_snp_valid),
    .xp_tx_snp_vc      (edge0_tx_snp_vc),
    .xp_tx_snp_flit    (edge0_tx_snp_flit),
    .xp_tx_snp_credit  (node0_w_rx_snp_credit),
    .xp_rx_rsp_valid   (node0_w_tx_rsp_valid),
    .xp_rx_rsp_vc      (node0_w_tx_rsp_vc),
    .xp_rx_rsp_flit    (node0_w_tx_rsp_flit),
    .xp_rx_rsp_credit  (edge0_rx_rsp_credit),
    .xp_tx_rsp_valid   (edge0_tx_rsp_valid),
    .xp_tx_rsp_vc      (edge0_tx_rsp_vc),
    .xp_tx_rsp_flit    (edge0_tx_rsp_flit),
    .xp_tx_rsp_credit  (node0_w_rx_rsp_credit),
    .xp_rx_dat_valid   (node0_w_tx_dat_valid),
    .xp_rx_dat_vc      (node0_w_tx_dat_vc),
    .xp_rx_dat_flit    (node0_w_tx_dat_flit),
    .xp_rx_dat_credit  (edge0_rx_dat_credit),
    .xp_tx_dat_valid   (edge0_tx_dat_valid),
    .xp_tx_dat_vc      (edge0_tx_dat_vc),
    .xp_tx_dat_flit    (edge0_tx_dat_flit),
    .xp_tx_dat_credit  (node0_w_rx_dat_credit),
    .xp_tx_ready       (edge0_tx_ready),
    .xp_rx_ready       (node0_w_tx_ready)
  );

  // memory link 1, node 4 west side
  mesh_edge_stage u_edge1 (
    .clk               (clk),
    .rst_n             (edge_rst_n[1]),
    .test_enable       (test_enable),
    .mem_rx_req_valid  (mem1_rx_req_valid),
    .mem_rx_req_vc     (mem1_rx_req_vc),
    .mem_rx_req_flit   (mem1_rx_req_flit),
    .mem_rx_req_credit (mem1_rx_req_credit),
    .mem_tx_req_valid  (mem1_tx_req_valid),
    .mem_tx_req_vc     (mem1_tx_req_vc),
    .mem_tx_req_flit   (mem1_tx_req_flit),
    .mem_tx_req_credit (mem1_tx_req_credit),
    .mem_rx_snp_valid  (mem1_rx_snp_valid),
    .mem_rx_snp_vc     (mem1_rx_snp_vc),
    .mem_rx_snp_flit   (mem1_rx_snp_flit),
    .mem_rx_snp_credit (mem1_rx_snp_credit),
    .mem_tx_snp_valid  (mem1_tx_snp_valid),
    .mem_tx_snp_vc     (mem1_tx_snp_vc),
    .mem_tx_snp_flit   (mem1_tx_snp_flit),
    .mem_tx_snp_credit (mem1_tx_snp_credit),
    .mem_rx_rsp_valid  (mem1_rx_rsp_valid),
    .mem_rx_rsp_vc     (mem1_rx_rsp_vc),
    .mem_rx_rsp_flit   (mem1_rx_rsp_flit),
    .mem_rx_rsp_credit (mem1_rx_rsp_credit),
    .mem_tx_rsp_valid  (mem1_tx_rsp_valid),
    .mem_tx_rsp_vc     (mem1_tx_rsp_vc),
    .mem_tx_rsp_flit   (mem1_tx_rsp_flit),
    .mem_tx_rsp_credit (mem1_tx_rsp_credit),
    .mem_rx_dat_valid  (mem1_rx_dat_valid),
    .mem_rx_dat_vc     (mem1_rx_dat_vc),
    .mem_rx_dat_flit   (mem1_rx_dat_flit),
    .mem_rx_dat_credit (mem1_rx_dat_credit),
    .mem_tx_dat_valid  (mem1_tx_dat_valid),
    .mem_tx_dat_vc     (mem1_tx_dat_vc),
    .mem_tx_dat_flit   (mem1_tx_dat_flit),
    .mem_tx_dat_credit (mem1_tx_dat_credit),
    .mem_tx_ready      (mem1_tx_ready),
    .mem_rx_ready      (mem1_rx_ready),
    .xp_rx_req_valid   (node4_w_tx_req_valid),
    .xp_rx_req_vc      (node4_w_tx_req_vc),
    .xp_rx_req_flit    (node4_w_tx_req_flit),
    .xp_rx_req_credit  (edge1_rx_req_credit),
    .xp_tx_req_valid   (edge1_tx_req_valid),
    .xp_tx_req_vc      (edge1_tx_req_vc),
    .xp_tx_req_flit    (edge1_tx_req_flit),
    .xp_tx_req_credit  (node4_w_rx_req_credit),
    .xp_rx_snp_valid   (node4_w_tx_snp_valid),
    .xp_rx_snp_vc      (node4_w_tx_snp_vc),
    .xp_rx_snp_flit    (node4_w_tx_snp_flit),
    .xp_rx_snp_credit  (edge1_rx_snp_credit),
    .xp_tx_snp_valid   (edge1_tx_snp_valid),
    .xp_tx_snp_vc      (edge1_tx_snp_vc),
    .xp_tx_snp_flit    (edge1_tx_snp_flit),
    .xp_tx_snp_credit  (node4_w_rx_snp_credit),
    .xp_rx_rsp_valid   (node4_w_tx_rsp_valid),
    .xp_rx_rsp_vc      (node4_w_tx_rsp_vc),
    .xp_rx_rsp_flit    (node4_w_tx_rsp_flit),
    .xp_rx_rsp_credit  (edge1_rx_rsp_credit),
    .xp_tx_rsp_valid   (edge1_tx_rsp_valid),
    .xp_tx_rsp_vc      (edge1_tx_rsp_vc),
    .xp_tx_rsp_flit    (edge1_tx_rsp_flit),
    .xp_tx_rsp_credit  (node4_w_rx_rsp_credit),
    .xp_rx_dat_valid   (node4_w_tx_dat_valid),
    .xp_rx_dat_vc      (node4_w_tx_dat_vc),
    .xp_rx_dat_flit    (node4_w_tx_dat_flit),
    .xp_rx_dat_credit  (edge1_rx_dat_credit),
    .xp_tx_dat_valid   (edge1_tx_dat_valid),
    .xp_tx_dat_vc      (edge1_tx_dat_vc),
    .xp_tx_dat_flit    (edge1_tx_dat_flit),
    .xp_tx_dat_credit  (node4_w_rx_dat_credit),
    .xp_tx_ready       (edge1_tx_ready),
    .xp_rx_ready       (node4_w_tx_ready)
  );

  // memory link 2, node 3 east side
  mesh_edge_stage u_edge2 (
    .clk               (clk),
    .rst_n             (edge_rst_n[2]),
    .test_enable       (test_enable),
    .mem_rx_req_valid  (mem2_rx_req_valid),
    .mem_rx_req_vc     (mem2_rx_req_vc),
    .mem_rx_req_flit   (mem2_rx_req_flit),
    .mem_rx_req_credit (mem2_rx_req_credit),
    .mem_tx_req_valid  (mem2_tx_req_valid),
    .mem_tx_req_vc     (mem2_tx_req_vc),
    .mem_tx_req_flit   (mem2_tx_req_flit),
    .mem_tx_req_credit (mem2_tx_req_credit),
    .mem_rx_snp_valid  (mem2_rx_snp_valid),
    .mem_rx_snp_vc     (mem2_rx_snp_vc),
    .mem_rx_snp_flit   (mem2_rx_snp_flit),
    .mem_rx_snp_credit (mem2_rx_snp_credit),
    .mem_tx_snp_valid  (mem2_tx_snp_valid),
    .mem_tx_snp_vc     (mem2_tx_snp_vc),
    .mem_tx_snp_flit   (mem2_tx_snp_flit),
    .mem_tx_snp_credit (mem2_tx_snp_credit),
    .mem_rx_rsp_valid  (mem2_rx_rsp_valid),
    .mem_rx_rsp_vc     (mem2_rx_rsp_vc),
    .mem_rx_rsp_flit   (mem2_rx_rsp_flit),
    .mem_rx_rsp_credit (mem2_rx_rsp_credit),
    .mem_tx_rsp_valid  (mem2_tx_rsp_valid),
    .mem_tx_rsp_vc     (mem2_tx_rsp_vc),
    .mem_tx_rsp_flit   (mem2_tx_rsp_flit),
    .mem_tx_rsp_credit (mem2_tx_rsp_credit),
    .mem_rx_dat_valid  (mem2_rx_dat_valid),
    .mem_rx_dat_vc     (mem2_rx_dat_vc),
    .mem_rx_dat_flit   (mem2_rx_dat_flit),
    .mem_rx_dat_credit (mem2_rx_dat_credit),
    .mem_tx_dat_valid  (mem2_tx_dat_valid),
    .mem_tx_dat_vc     (mem2_tx_dat_vc),
    .mem_tx_dat_flit   (mem2_tx_dat_flit),
    .mem_tx_dat_credit (mem2_tx_dat_credit),
    .mem_tx_ready      (mem2_tx_ready),
    .mem_rx_ready      (mem2_rx_ready),
    .xp_rx_req_valid   (node3_e_tx_req_valid),
    .xp_rx_req_vc      (node3_e_tx_req_vc),
    .xp_rx_req_flit    (node3_e_tx_req_flit),
    .xp_rx_req_credit  (edge2_rx_req_credit),
    .xp_tx_req_valid   (edge2_tx_req_valid),
    .xp_tx_req_vc      (edge2_tx_req_vc),
    .xp_tx_req_flit    (edge2_tx_req_flit),
    .xp_tx_req_credit  (node3_e_rx_req_credit),
    .xp_rx_snp_valid   (node3_e_tx_snp_valid),
    .xp_rx_snp_vc      (node3_e_tx_snp_vc),
    .xp_rx_snp_flit    (node3_e_tx_snp_flit),
    .xp_rx_snp_credit  (edge2_rx_snp_credit),
    .xp_tx_snp_valid   (edge2_tx_snp_valid),
    .xp_tx_snp_vc      (edge2_tx_snp_vc),
    .xp_tx_snp_flit    (edge2_tx_snp_flit),
    .xp_tx_snp_credit  (node3_e_rx_snp_credit),
    .xp_rx_rsp_valid   (node3_e_tx_rsp_valid),
    .xp_rx_rsp_vc      (node3_e_tx_rsp_vc),
    .xp_rx_rsp_flit    (node3_e_tx_rsp_flit),
    .xp_rx_rsp_credit  (edge2_rx_rsp_credit),
    .xp_tx_rsp_valid   (edge2_tx_rsp_valid),
    .xp_tx_rsp_vc      (edge2_tx_rsp_vc),
    .xp_tx_rsp_flit    (edge2_tx_rsp_flit),
    .xp_tx_rsp_credit  (node3_e_rx_rsp_credit),
    .xp_rx_dat_valid   (node3_e_tx_dat_valid),
    .xp_rx_dat_vc      (node3_e_tx_dat_vc),
    .xp_rx_dat_flit    (node3_e_tx_dat_flit),
    .xp_rx_dat_credit  (edge2_rx_dat_credit),
    .xp_tx_dat_valid   (edge2_tx_dat_valid),
    .xp_tx_dat_vc      (edge2_tx_dat_vc),
    .xp_tx_dat_flit    (edge2_tx_dat_flit),
    .xp_tx_dat_credit  (node3_e_rx_dat_credit),
    .xp_tx_ready       (edge2_tx_ready),
    .xp_rx_ready       (node3_e_tx_ready)
  );

  // memory link 3, node 7 east side
  mesh_edge_stage u_edge3 (
    .clk               (clk),
    .rst_n             (edge_rst_n[3]),
    .test_enable       (test_enable),
    .mem_rx_req_valid  (mem3_rx_req_valid),
    .mem_rx_req_vc     (mem3_rx_req_vc),
    .mem_rx_req_flit   (mem3_rx_req_flit),
    .mem_rx_req_credit (mem3_rx_req_credit),
    .mem_tx_req_valid  (mem3_tx_req_valid),
    .mem_tx_req_vc     (mem3_tx_req_vc),
    .mem_tx_req_flit   (mem3_tx_req_flit),
    .mem_tx_req_credit (mem3_tx_req_credit),
    .mem_rx_snp_valid  (mem3_rx_snp_valid),
    .mem_rx_snp_vc     (mem3_rx_snp_vc),
    .mem_rx_snp_flit   (mem3_rx_snp_flit),
    .mem_rx_snp_credit (mem3_rx_snp_credit),
    .mem_tx_snp_valid  (mem3_tx_snp_valid),
    .mem_tx_snp_vc     (mem3_tx_snp_vc),
    .mem_tx_snp_flit   (mem3_tx_snp_flit),
    .mem_tx_snp_credit (mem3_tx_snp_credit),
    .mem_rx_rsp_valid  (mem3_rx_rsp_valid),
    .mem_rx_rsp_vc     (mem3_rx_rsp_vc),
    .mem_rx_rsp_flit   (mem3_rx_rsp_flit),
    .mem_rx_rsp_credit (mem3_rx_rsp_credit),
    .mem_tx_rsp_valid  (mem3_tx_rsp_valid),
    .mem_tx_rsp_vc     (mem3_tx_rsp_vc),
    .mem_tx_rsp_flit   (mem3_tx_rsp_flit),
    .mem_tx_rsp_credit (mem3_tx_rsp_credit),
    .mem_rx_dat_valid  (mem3_rx_dat_valid),
    .mem_rx_dat_vc     (mem3_rx_dat_vc),
    .mem_rx_dat_flit   (mem3_rx_dat_flit),
    .mem_rx_dat_credit (mem3_rx_dat_credit),
    .mem_tx_dat_valid  (mem3_tx_dat_valid),
    .mem_tx_dat_vc     (mem3_tx_dat_vc),
    .mem_tx_dat_flit   (mem3_tx_dat_flit),
    .mem_tx_dat_credit (mem3_tx_dat_credit),
    .mem_tx_ready      (mem3_tx_ready),
    .mem_rx_ready      (mem3_rx_ready),
    .xp_rx_req_valid   (node7_e_tx_req_valid),
    .xp_rx_req_vc      (node7_e_tx_req_vc),
    .xp_rx_req_flit    (node7_e_tx_req_flit),
    .xp_rx_req_credit  (edge3_rx_req_credit),
    .xp_tx_req_valid   (edge3_tx_req_valid),
    .xp_tx_req_vc      (edge3_tx_req_vc),
    .xp_tx_req_flit    (edge3_tx_req_flit),
    .xp_tx_req_credit  (node7_e_rx_req_credit),
    .xp_rx_snp_valid   (node7_e_tx_snp_valid),
    .xp_rx_snp_vc      (node7_e_tx_snp_vc),
    .xp_rx_snp_flit    (node7_e_tx_snp_flit),
    .xp_rx_snp_credit  (edge3_rx_snp_credit),
    .xp_tx_snp_valid   (edge3_tx_snp_valid),
    .xp_tx_snp_vc      (edge3_tx_snp_vc),
    .xp_tx_snp_flit    (edge3_tx_snp_flit),
    .xp_tx_snp_credit  (node7_e_rx_snp_credit),
    .xp_rx_rsp_valid   (node7_e_tx_rsp_valid),
    .xp_rx_rsp_vc      (node7_e_tx_rsp_vc),
    .xp_rx_rsp_flit    (node7_e_tx_rsp_flit),
    .xp_rx_rsp_credit  (edge3_rx_rsp_credit),
    .xp_tx_rsp_valid   (edge3_tx_rsp_valid),
    .xp_tx_rsp_vc      (edge3_tx_rsp_vc),
    .xp_tx_rsp_flit    (edge3_tx_rsp_flit),
    .xp_tx_rsp_credit  (node7_e_rx_rsp_credit),
    .xp_rx_dat_valid   (node7_e_tx_dat_valid),
    .xp_rx_dat_vc      (node7_e_tx_dat_vc),
    .xp_rx_dat_flit    (node7_e_tx_dat_flit),
    .xp_rx_dat_credit  (edge3_rx_dat_credit),
    .xp_tx_dat_valid   (edge3_tx_dat_valid),
    .xp_tx_dat_vc      (edge3_tx_dat_vc),
    .xp_tx_dat_flit    (edge3_tx_dat_flit),
    .xp_tx_dat_credit  (node7_e_rx_dat_credit),
    .xp_tx_ready       (edge3_tx_ready),
    .xp_rx_ready       (node7_e_tx_ready)
  );

  // node 0, column 0, row 0
  xp u_xp0 (
    .clk             (clk),
    .rst_n           (xp_rst_n[0]),
    .node_id         (3'd0),
    .route_adaptive  (route_adaptive[0]),
    .w_rx_req_valid  (edge0_tx_req_valid),
    .w_rx_req_vc     (edge0_tx_req_vc),
    .w_rx_req_flit   (edge0_tx_req_flit),
    .w_rx_req_credit (node0_w_rx_req_credit),
    .w_tx_req_valid  (node0_w_tx_req_valid),
    .w_tx_req_vc     (node0_w_tx_req_vc),
    .w_tx_req_flit   (node0_w_tx_req_flit),
    .w_tx_req_credit (edge0_rx_req_credit),
    .w_rx_snp_valid  (edge0_tx_snp_valid),
    .w_rx_snp_vc     (edge0_tx_snp_vc),
    .w_rx_snp_flit   (edge0_tx_snp_flit),
    .w_rx_snp_credit (node0_w_rx_snp_credit),
    .w_tx_snp_valid  (node0_w_tx_snp_valid),
    .w_tx_snp_vc     (node0_w_tx_snp_vc),
    .w_tx_snp_flit   (node0_w_tx_snp_flit),
    .w_tx_snp_credit (edge0_rx_snp_credit),
    .w_rx_rsp_valid  (edge0_tx_rsp_valid),
    .w_rx_rsp_vc     (edge0_tx_rsp_vc),
    .w_rx_rsp_flit   (edge0_tx_rsp_flit),
    .w_rx_rsp_credit (node0_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node0_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node0_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node0_w_tx_rsp_flit),
    .w_tx_rsp_credit (edge0_rx_rsp_credit),
    .w_rx_dat_valid  (edge0_tx_dat_valid),
    .w_rx_dat_vc     (edge0_tx_dat_vc),
    .w_rx_dat_flit   (edge0_tx_dat_flit),
    .w_rx_dat_credit (node0_w_rx_dat_credit),
    .w_tx_dat_valid  (node0_w_tx_dat_valid),
    .w_tx_dat_vc     (node0_w_tx_dat_vc),
    .w_tx_dat_flit   (node0_w_tx_dat_flit),
    .w_tx_dat_credit (edge0_rx_dat_credit),
    .w_tx_ready      (node0_w_tx_ready),
    .w_rx_ready      (edge0_tx_ready),
    .e_rx_req_valid  (node1_w_tx_req_valid),
    .e_rx_req_vc     (node1_w_tx_req_vc),
    .e_rx_req_flit   (node1_w_tx_req_flit),
    .e_rx_req_credit (node0_e_rx_req_credit),
    .e_tx_req_valid  (node0_e_tx_req_valid),
    .e_tx_req_vc     (node0_e_tx_req_vc),
    .e_tx_req_flit   (node0_e_tx_req_flit),
    .e_tx_req_credit (node1_w_rx_req_credit),
    .e_rx_snp_valid  (node1_w_tx_snp_valid),
    .e_rx_snp_vc     (node1_w_tx_snp_vc),
    .e_rx_snp_flit   (node1_w_tx_snp_flit),
    .e_rx_snp_credit (node0_e_rx_snp_credit),
    .e_tx_snp_valid  (node0_e_tx_snp_valid),
    .e_tx_snp_vc     (node0_e_tx_snp_vc),
    .e_tx_snp_flit   (node0_e_tx_snp_flit),
    .e_tx_snp_credit (node1_w_rx_snp_credit),
    .e_rx_rsp_valid  (node1_w_tx_rsp_valid),
    .e_rx_rsp_vc     (node1_w_tx_rsp_vc),
    .e_rx_rsp_flit   (node1_w_tx_rsp_flit),
    .e_rx_rsp_credit (node0_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node0_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node0_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node0_e_tx_rsp_flit),
    .e_tx_rsp_credit (node1_w_rx_rsp_credit),
    .e_rx_dat_valid  (node1_w_tx_dat_valid),
    .e_rx_dat_vc     (node1_w_tx_dat_vc),
    .e_rx_dat_flit   (node1_w_tx_dat_flit),
    .e_rx_dat_credit (node0_e_rx_dat_credit),
    .e_tx_dat_valid  (node0_e_tx_dat_valid),
    .e_tx_dat_vc     (node0_e_tx_dat_vc),
    .e_tx_dat_flit   (node0_e_tx_dat_flit),
    .e_tx_dat_credit (node1_w_rx_dat_credit),
    .e_tx_ready      (node0_e_tx_ready),
    .e_rx_ready      (node1_w_tx_ready),
    .v_rx_req_valid  (node4_v_tx_req_valid),
    .v_rx_req_vc     (node4_v_tx_req_vc),
    .v_rx_req_flit   (node4_v_tx_req_flit),
    .v_rx_req_credit (node0_v_rx_req_credit),
    .v_tx_req_valid  (node0_v_tx_req_valid),
    .v_tx_req_vc     (node0_v_tx_req_vc),
    .v_tx_req_flit   (node0_v_tx_req_flit),
    .v_tx_req_credit (node4_v_rx_req_credit),
    .v_rx_snp_valid  (node4_v_tx_snp_valid),
    .v_rx_snp_vc     (node4_v_tx_snp_vc),
    .v_rx_snp_flit   (node4_v_tx_snp_flit),
    .v_rx_snp_credit (node0_v_rx_snp_credit),
    .v_tx_snp_valid  (node0_v_tx_snp_valid),
    .v_tx_snp_vc     (node0_v_tx_snp_vc),
    .v_tx_snp_flit   (node0_v_tx_snp_flit),
    .v_tx_snp_credit (node4_v_rx_snp_credit),
    .v_rx_rsp_valid  (node4_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node4_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node4_v_tx_rsp_flit),
    .v_rx_rsp_credit (node0_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node0_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node0_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node0_v_tx_rsp_flit),
    .v_tx_rsp_credit (node4_v_rx_rsp_credit),
    .v_rx_dat_valid  (node4_v_tx_dat_valid),
    .v_rx_dat_vc     (node4_v_tx_dat_vc),
    .v_rx_dat_flit   (node4_v_tx_dat_flit),
    .v_rx_dat_credit (node0_v_rx_dat_credit),
    .v_tx_dat_valid  (node0_v_tx_dat_valid),
    .v_tx_dat_vc     (node0_v_tx_dat_vc),
    .v_tx_dat_flit   (node0_v_tx_dat_flit),
    .v_tx_dat_credit (node4_v_rx_dat_credit),
    .v_tx_ready      (node0_v_tx_ready),
    .v_rx_ready      (node4_v_tx_ready),
    .a_rx_req_valid  (agent0_rx_req_valid),
    .a_rx_req_vc     (agent0_rx_req_vc),
    .a_rx_req_flit   (agent0_rx_req_flit),
    .a_rx_req_credit (agent0_rx_req_credit),
    .a_tx_req_valid  (agent0_tx_req_valid),
    .a_tx_req_vc     (agent0_tx_req_vc),
    .a_tx_req_flit   (agent0_tx_req_flit),
    .a_tx_req_credit (agent0_tx_req_credit),
    .a_rx_snp_valid  (agent0_rx_snp_valid),
    .a_rx_snp_vc     (agent0_rx_snp_vc),
    .a_rx_snp_flit   (agent0_rx_snp_flit),
    .a_rx_snp_credit (agent0_rx_snp_credit),
    .a_tx_snp_valid  (agent0_tx_snp_valid),
    .a_tx_snp_vc     (agent0_tx_snp_vc),
    .a_tx_snp_flit   (agent0_tx_snp_flit),
    .a_tx_snp_credit (agent0_tx_snp_credit),
    .a_rx_rsp_valid  (agent0_rx_rsp_valid),
    .a_rx_rsp_vc     (agent0_rx_rsp_vc),
    .a_rx_rsp_flit   (agent0_rx_rsp_flit),
    .a_rx_rsp_credit (agent0_rx_rsp_credit),
    .a_tx_rsp_valid  (agent0_tx_rsp_valid),
    .a_tx_rsp_vc     (agent0_tx_rsp_vc),
    .a_tx_rsp_flit   (agent0_tx_rsp_flit),
    .a_tx_rsp_credit (agent0_tx_rsp_credit),
    .a_rx_dat_valid  (agent0_rx_dat_valid),
    .a_rx_dat_vc     (agent0_rx_dat_vc),
    .a_rx_dat_flit   (agent0_rx_dat_flit),
    .a_rx_dat_credit (agent0_rx_dat_credit),
    .a_tx_dat_valid  (agent0_tx_dat_valid),
    .a_tx_dat_vc     (agent0_tx_dat_vc),
    .a_tx_dat_flit   (agent0_tx_dat_flit),
    .a_tx_dat_credit (agent0_tx_dat_credit),
    .a_tx_ready      (agent0_tx_ready),
    .a_rx_ready      (agent0_rx_ready),
    .err_route       (err_route[0]),
    .err_frame       (err_frame[0]),
    .err_credit      (err_credit[0]),
    .mbist_hold      (xp_mbist_hold[0]),
    .mbist_idle      (xp_mbist_idle[0]),
    .mbist_active    (xp_mbist_active[0]),
    .mbist_valid     (xp_mbist_valid[0]),
    .mbist_write     (xp_mbist_write[0]),
    .mbist_addr      (xp_mbist_addr[0]),
    .mbist_pattern   (xp_mbist_pattern[0]),
    .mbist_invert    (xp_mbist_invert[0]),
    .mbist_fail      (xp_mbist_fail[3:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (node0_scan_out)
  );

  // node 1, column 1, row 0
  xp u_xp1 (
    .clk             (clk),
    .rst_n           (xp_rst_n[1]),
    .node_id         (3'd1),
    .route_adaptive  (route_adaptive[1]),
    .w_rx_req_valid  (node0_e_tx_req_valid),
    .w_rx_req_vc     (node0_e_tx_req_vc),
    .w_rx_req_flit   (node0_e_tx_req_flit),
    .w_rx_req_credit (node1_w_rx_req_credit),
    .w_tx_req_valid  (node1_w_tx_req_valid),
    .w_tx_req_vc     (node1_w_tx_req_vc),
    .w_tx_req_flit   (node1_w_tx_req_flit),
    .w_tx_req_credit (node0_e_rx_req_credit),
    .w_rx_snp_valid  (node0_e_tx_snp_valid),
    .w_rx_snp_vc     (node0_e_tx_snp_vc),
    .w_rx_snp_flit   (node0_e_tx_snp_flit),
    .w_rx_snp_credit (node1_w_rx_snp_credit),
    .w_tx_snp_valid  (node1_w_tx_snp_valid),
    .w_tx_snp_vc     (node1_w_tx_snp_vc),
    .w_tx_snp_flit   (node1_w_tx_snp_flit),
    .w_tx_snp_credit (node0_e_rx_snp_credit),
    .w_rx_rsp_valid  (node0_e_tx_rsp_valid),
    .w_rx_rsp_vc     (node0_e_tx_rsp_vc),
    .w_rx_rsp_flit   (node0_e_tx_rsp_flit),
    .w_rx_rsp_credit (node1_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node1_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node1_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node1_w_tx_rsp_flit),
    .w_tx_rsp_credit (node0_e_rx_rsp_credit),
    .w_rx_dat_valid  (node0_e_tx_dat_valid),
    .w_rx_dat_vc     (node0_e_tx_dat_vc),
    .w_rx_dat_flit   (node0_e_tx_dat_flit),
    .w_rx_dat_credit (node1_w_rx_dat_credit),
    .w_tx_dat_valid  (node1_w_tx_dat_valid),
    .w_tx_dat_vc     (node1_w_tx_dat_vc),
    .w_tx_dat_flit   (node1_w_tx_dat_flit),
    .w_tx_dat_credit (node0_e_rx_dat_credit),
    .w_tx_ready      (node1_w_tx_ready),
    .w_rx_ready      (node0_e_tx_ready),
    .e_rx_req_valid  (node2_w_tx_req_valid),
    .e_rx_req_vc     (node2_w_tx_req_vc),
    .e_rx_req_flit   (node2_w_tx_req_flit),
    .e_rx_req_credit (node1_e_rx_req_credit),
    .e_tx_req_valid  (node1_e_tx_req_valid),
    .e_tx_req_vc     (node1_e_tx_req_vc),
    .e_tx_req_flit   (node1_e_tx_req_flit),
    .e_tx_req_credit (node2_w_rx_req_credit),
    .e_rx_snp_valid  (node2_w_tx_snp_valid),
    .e_rx_snp_vc     (node2_w_tx_snp_vc),
    .e_rx_snp_flit   (node2_w_tx_snp_flit),
    .e_rx_snp_credit (node1_e_rx_snp_credit),
    .e_tx_snp_valid  (node1_e_tx_snp_valid),
    .e_tx_snp_vc     (node1_e_tx_snp_vc),
    .e_tx_snp_flit   (node1_e_tx_snp_flit),
    .e_tx_snp_credit (node2_w_rx_snp_credit),
    .e_rx_rsp_valid  (node2_w_tx_rsp_valid),
    .e_rx_rsp_vc     (node2_w_tx_rsp_vc),
    .e_rx_rsp_flit   (node2_w_tx_rsp_flit),
    .e_rx_rsp_credit (node1_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node1_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node1_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node1_e_tx_rsp_flit),
    .e_tx_rsp_credit (node2_w_rx_rsp_credit),
    .e_rx_dat_valid  (node2_w_tx_dat_valid),
    .e_rx_dat_vc     (node2_w_tx_dat_vc),
    .e_rx_dat_flit   (node2_w_tx_dat_flit),
    .e_rx_dat_credit (node1_e_rx_dat_credit),
    .e_tx_dat_valid  (node1_e_tx_dat_valid),
    .e_tx_dat_vc     (node1_e_tx_dat_vc),
    .e_tx_dat_flit   (node1_e_tx_dat_flit),
    .e_tx_dat_credit (node2_w_rx_dat_credit),
    .e_tx_ready      (node1_e_tx_ready),
    .e_rx_ready      (node2_w_tx_ready),
    .v_rx_req_valid  (node5_v_tx_req_valid),
    .v_rx_req_vc     (node5_v_tx_req_vc),
    .v_rx_req_flit   (node5_v_tx_req_flit),
    .v_rx_req_credit (node1_v_rx_req_credit),
    .v_tx_req_valid  (node1_v_tx_req_valid),
    .v_tx_req_vc     (node1_v_tx_req_vc),
    .v_tx_req_flit   (node1_v_tx_req_flit),
    .v_tx_req_credit (node5_v_rx_req_credit),
    .v_rx_snp_valid  (node5_v_tx_snp_valid),
    .v_rx_snp_vc     (node5_v_tx_snp_vc),
    .v_rx_snp_flit   (node5_v_tx_snp_flit),
    .v_rx_snp_credit (node1_v_rx_snp_credit),
    .v_tx_snp_valid  (node1_v_tx_snp_valid),
    .v_tx_snp_vc     (node1_v_tx_snp_vc),
    .v_tx_snp_flit   (node1_v_tx_snp_flit),
    .v_tx_snp_credit (node5_v_rx_snp_credit),
    .v_rx_rsp_valid  (node5_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node5_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node5_v_tx_rsp_flit),
    .v_rx_rsp_credit (node1_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node1_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node1_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node1_v_tx_rsp_flit),
    .v_tx_rsp_credit (node5_v_rx_rsp_credit),
    .v_rx_dat_valid  (node5_v_tx_dat_valid),
    .v_rx_dat_vc     (node5_v_tx_dat_vc),
    .v_rx_dat_flit   (node5_v_tx_dat_flit),
    .v_rx_dat_credit (node1_v_rx_dat_credit),
    .v_tx_dat_valid  (node1_v_tx_dat_valid),
    .v_tx_dat_vc     (node1_v_tx_dat_vc),
    .v_tx_dat_flit   (node1_v_tx_dat_flit),
    .v_tx_dat_credit (node5_v_rx_dat_credit),
    .v_tx_ready      (node1_v_tx_ready),
    .v_rx_ready      (node5_v_tx_ready),
    .a_rx_req_valid  (agent1_rx_req_valid),
    .a_rx_req_vc     (agent1_rx_req_vc),
    .a_rx_req_flit   (agent1_rx_req_flit),
    .a_rx_req_credit (agent1_rx_req_credit),
    .a_tx_req_valid  (agent1_tx_req_valid),
    .a_tx_req_vc     (agent1_tx_req_vc),
    .a_tx_req_flit   (agent1_tx_req_flit),
    .a_tx_req_credit (agent1_tx_req_credit),
    .a_rx_snp_valid  (agent1_rx_snp_valid),
    .a_rx_snp_vc     (agent1_rx_snp_vc),
    .a_rx_snp_flit   (agent1_rx_snp_flit),
    .a_rx_snp_credit (agent1_rx_snp_credit),
    .a_tx_snp_valid  (agent1_tx_snp_valid),
    .a_tx_snp_vc     (agent1_tx_snp_vc),
    .a_tx_snp_flit   (agent1_tx_snp_flit),
    .a_tx_snp_credit (agent1_tx_snp_credit),
    .a_rx_rsp_valid  (agent1_rx_rsp_valid),
    .a_rx_rsp_vc     (agent1_rx_rsp_vc),
    .a_rx_rsp_flit   (agent1_rx_rsp_flit),
    .a_rx_rsp_credit (agent1_rx_rsp_credit),
    .a_tx_rsp_valid  (agent1_tx_rsp_valid),
    .a_tx_rsp_vc     (agent1_tx_rsp_vc),
    .a_tx_rsp_flit   (agent1_tx_rsp_flit),
    .a_tx_rsp_credit (agent1_tx_rsp_credit),
    .a_rx_dat_valid  (agent1_rx_dat_valid),
    .a_rx_dat_vc     (agent1_rx_dat_vc),
    .a_rx_dat_flit   (agent1_rx_dat_flit),
    .a_rx_dat_credit (agent1_rx_dat_credit),
    .a_tx_dat_valid  (agent1_tx_dat_valid),
    .a_tx_dat_vc     (agent1_tx_dat_vc),
    .a_tx_dat_flit   (agent1_tx_dat_flit),
    .a_tx_dat_credit (agent1_tx_dat_credit),
    .a_tx_ready      (agent1_tx_ready),
    .a_rx_ready      (agent1_rx_ready),
    .err_route       (err_route[1]),
    .err_frame       (err_frame[1]),
    .err_credit      (err_credit[1]),
    .mbist_hold      (xp_mbist_hold[1]),
    .mbist_idle      (xp_mbist_idle[1]),
    .mbist_active    (xp_mbist_active[1]),
    .mbist_valid     (xp_mbist_valid[1]),
    .mbist_write     (xp_mbist_write[1]),
    .mbist_addr      (xp_mbist_addr[1]),
    .mbist_pattern   (xp_mbist_pattern[1]),
    .mbist_invert    (xp_mbist_invert[1]),
    .mbist_fail      (xp_mbist_fail[7:4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (node0_scan_out),
    .scan_out        (node1_scan_out)
  );

  // node 2, column 2, row 0
  xp u_xp2 (
    .clk             (clk),
    .rst_n           (xp_rst_n[2]),
    .node_id         (3'd2),
    .route_adaptive  (route_adaptive[2]),
    .w_rx_req_valid  (node1_e_tx_req_valid),
    .w_rx_req_vc     (node1_e_tx_req_vc),
    .w_rx_req_flit   (node1_e_tx_req_flit),
    .w_rx_req_credit (node2_w_rx_req_credit),
    .w_tx_req_valid  (node2_w_tx_req_valid),
    .w_tx_req_vc     (node2_w_tx_req_vc),
    .w_tx_req_flit   (node2_w_tx_req_flit),
    .w_tx_req_credit (node1_e_rx_req_credit),
    .w_rx_snp_valid  (node1_e_tx_snp_valid),
    .w_rx_snp_vc     (node1_e_tx_snp_vc),
    .w_rx_snp_flit   (node1_e_tx_snp_flit),
    .w_rx_snp_credit (node2_w_rx_snp_credit),
    .w_tx_snp_valid  (node2_w_tx_snp_valid),
    .w_tx_snp_vc     (node2_w_tx_snp_vc),
    .w_tx_snp_flit   (node2_w_tx_snp_flit),
    .w_tx_snp_credit (node1_e_rx_snp_credit),
    .w_rx_rsp_valid  (node1_e_tx_rsp_valid),
    .w_rx_rsp_vc     (node1_e_tx_rsp_vc),
    .w_rx_rsp_flit   (node1_e_tx_rsp_flit),
    .w_rx_rsp_credit (node2_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node2_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node2_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node2_w_tx_rsp_flit),
    .w_tx_rsp_credit (node1_e_rx_rsp_credit),
    .w_rx_dat_valid  (node1_e_tx_dat_valid),
    .w_rx_dat_vc     (node1_e_tx_dat_vc),
    .w_rx_dat_flit   (node1_e_tx_dat_flit),
    .w_rx_dat_credit (node2_w_rx_dat_credit),
    .w_tx_dat_valid  (node2_w_tx_dat_valid),
    .w_tx_dat_vc     (node2_w_tx_dat_vc),
    .w_tx_dat_flit   (node2_w_tx_dat_flit),
    .w_tx_dat_credit (node1_e_rx_dat_credit),
    .w_tx_ready      (node2_w_tx_ready),
    .w_rx_ready      (node1_e_tx_ready),
    .e_rx_req_valid  (node3_w_tx_req_valid),
    .e_rx_req_vc     (node3_w_tx_req_vc),
    .e_rx_req_flit   (node3_w_tx_req_flit),
    .e_rx_req_credit (node2_e_rx_req_credit),
    .e_tx_req_valid  (node2_e_tx_req_valid),
    .e_tx_req_vc     (node2_e_tx_req_vc),
    .e_tx_req_flit   (node2_e_tx_req_flit),
    .e_tx_req_credit (node3_w_rx_req_credit),
    .e_rx_snp_valid  (node3_w_tx_snp_valid),
    .e_rx_snp_vc     (node3_w_tx_snp_vc),
    .e_rx_snp_flit   (node3_w_tx_snp_flit),
    .e_rx_snp_credit (node2_e_rx_snp_credit),
    .e_tx_snp_valid  (node2_e_tx_snp_valid),
    .e_tx_snp_vc     (node2_e_tx_snp_vc),
    .e_tx_snp_flit   (node2_e_tx_snp_flit),
    .e_tx_snp_credit (node3_w_rx_snp_credit),
    .e_rx_rsp_valid  (node3_w_tx_rsp_valid),
    .e_rx_rsp_vc     (node3_w_tx_rsp_vc),
    .e_rx_rsp_flit   (node3_w_tx_rsp_flit),
    .e_rx_rsp_credit (node2_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node2_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node2_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node2_e_tx_rsp_flit),
    .e_tx_rsp_credit (node3_w_rx_rsp_credit),
    .e_rx_dat_valid  (node3_w_tx_dat_valid),
    .e_rx_dat_vc     (node3_w_tx_dat_vc),
    .e_rx_dat_flit   (node3_w_tx_dat_flit),
    .e_rx_dat_credit (node2_e_rx_dat_credit),
    .e_tx_dat_valid  (node2_e_tx_dat_valid),
    .e_tx_dat_vc     (node2_e_tx_dat_vc),
    .e_tx_dat_flit   (node2_e_tx_dat_flit),
    .e_tx_dat_credit (node3_w_rx_dat_credit),
    .e_tx_ready      (node2_e_tx_ready),
    .e_rx_ready      (node3_w_tx_ready),
    .v_rx_req_valid  (node6_v_tx_req_valid),
    .v_rx_req_vc     (node6_v_tx_req_vc),
    .v_rx_req_flit   (node6_v_tx_req_flit),
    .v_rx_req_credit (node2_v_rx_req_credit),
    .v_tx_req_valid  (node2_v_tx_req_valid),
    .v_tx_req_vc     (node2_v_tx_req_vc),
    .v_tx_req_flit   (node2_v_tx_req_flit),
    .v_tx_req_credit (node6_v_rx_req_credit),
    .v_rx_snp_valid  (node6_v_tx_snp_valid),
    .v_rx_snp_vc     (node6_v_tx_snp_vc),
    .v_rx_snp_flit   (node6_v_tx_snp_flit),
    .v_rx_snp_credit (node2_v_rx_snp_credit),
    .v_tx_snp_valid  (node2_v_tx_snp_valid),
    .v_tx_snp_vc     (node2_v_tx_snp_vc),
    .v_tx_snp_flit   (node2_v_tx_snp_flit),
    .v_tx_snp_credit (node6_v_rx_snp_credit),
    .v_rx_rsp_valid  (node6_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node6_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node6_v_tx_rsp_flit),
    .v_rx_rsp_credit (node2_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node2_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node2_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node2_v_tx_rsp_flit),
    .v_tx_rsp_credit (node6_v_rx_rsp_credit),
    .v_rx_dat_valid  (node6_v_tx_dat_valid),
    .v_rx_dat_vc     (node6_v_tx_dat_vc),
    .v_rx_dat_flit   (node6_v_tx_dat_flit),
    .v_rx_dat_credit (node2_v_rx_dat_credit),
    .v_tx_dat_valid  (node2_v_tx_dat_valid),
    .v_tx_dat_vc     (node2_v_tx_dat_vc),
    .v_tx_dat_flit   (node2_v_tx_dat_flit),
    .v_tx_dat_credit (node6_v_rx_dat_credit),
    .v_tx_ready      (node2_v_tx_ready),
    .v_rx_ready      (node6_v_tx_ready),
    .a_rx_req_valid  (agent2_rx_req_valid),
    .a_rx_req_vc     (agent2_rx_req_vc),
    .a_rx_req_flit   (agent2_rx_req_flit),
    .a_rx_req_credit (agent2_rx_req_credit),
    .a_tx_req_valid  (agent2_tx_req_valid),
    .a_tx_req_vc     (agent2_tx_req_vc),
    .a_tx_req_flit   (agent2_tx_req_flit),
    .a_tx_req_credit (agent2_tx_req_credit),
    .a_rx_snp_valid  (agent2_rx_snp_valid),
    .a_rx_snp_vc     (agent2_rx_snp_vc),
    .a_rx_snp_flit   (agent2_rx_snp_flit),
    .a_rx_snp_credit (agent2_rx_snp_credit),
    .a_tx_snp_valid  (agent2_tx_snp_valid),
    .a_tx_snp_vc     (agent2_tx_snp_vc),
    .a_tx_snp_flit   (agent2_tx_snp_flit),
    .a_tx_snp_credit (agent2_tx_snp_credit),
    .a_rx_rsp_valid  (agent2_rx_rsp_valid),
    .a_rx_rsp_vc     (agent2_rx_rsp_vc),
    .a_rx_rsp_flit   (agent2_rx_rsp_flit),
    .a_rx_rsp_credit (agent2_rx_rsp_credit),
    .a_tx_rsp_valid  (agent2_tx_rsp_valid),
    .a_tx_rsp_vc     (agent2_tx_rsp_vc),
    .a_tx_rsp_flit   (agent2_tx_rsp_flit),
    .a_tx_rsp_credit (agent2_tx_rsp_credit),
    .a_rx_dat_valid  (agent2_rx_dat_valid),
    .a_rx_dat_vc     (agent2_rx_dat_vc),
    .a_rx_dat_flit   (agent2_rx_dat_flit),
    .a_rx_dat_credit (agent2_rx_dat_credit),
    .a_tx_dat_valid  (agent2_tx_dat_valid),
    .a_tx_dat_vc     (agent2_tx_dat_vc),
    .a_tx_dat_flit   (agent2_tx_dat_flit),
    .a_tx_dat_credit (agent2_tx_dat_credit),
    .a_tx_ready      (agent2_tx_ready),
    .a_rx_ready      (agent2_rx_ready),
    .err_route       (err_route[2]),
    .err_frame       (err_frame[2]),
    .err_credit      (err_credit[2]),
    .mbist_hold      (xp_mbist_hold[2]),
    .mbist_idle      (xp_mbist_idle[2]),
    .mbist_active    (xp_mbist_active[2]),
    .mbist_valid     (xp_mbist_valid[2]),
    .mbist_write     (xp_mbist_write[2]),
    .mbist_addr      (xp_mbist_addr[2]),
    .mbist_pattern   (xp_mbist_pattern[2]),
    .mbist_invert    (xp_mbist_invert[2]),
    .mbist_fail      (xp_mbist_fail[11:8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (node1_scan_out),
    .scan_out        (node2_scan_out)
  );

  // node 3, column 3, row 0
  xp u_xp3 (
    .clk             (clk),
    .rst_n           (xp_rst_n[3]),
    .node_id         (3'd3),
    .route_adaptive  (route_adaptive[3]),
    .w_rx_req_valid  (node2_e_tx_req_valid),
    .w_rx_req_vc     (node2_e_tx_req_vc),
    .w_rx_req_flit   (node2_e_tx_req_flit),
    .w_rx_req_credit (node3_w_rx_req_credit),
    .w_tx_req_valid  (node3_w_tx_req_valid),
    .w_tx_req_vc     (node3_w_tx_req_vc),
    .w_tx_req_flit   (node3_w_tx_req_flit),
    .w_tx_req_credit (node2_e_rx_req_credit),
    .w_rx_snp_valid  (node2_e_tx_snp_valid),
    .w_rx_snp_vc     (node2_e_tx_snp_vc),
    .w_rx_snp_flit   (node2_e_tx_snp_flit),
    .w_rx_snp_credit (node3_w_rx_snp_credit),
    .w_tx_snp_valid  (node3_w_tx_snp_valid),
    .w_tx_snp_vc     (node3_w_tx_snp_vc),
    .w_tx_snp_flit   (node3_w_tx_snp_flit),
    .w_tx_snp_credit (node2_e_rx_snp_credit),
    .w_rx_rsp_valid  (node2_e_tx_rsp_valid),
    .w_rx_rsp_vc     (node2_e_tx_rsp_vc),
    .w_rx_rsp_flit   (node2_e_tx_rsp_flit),
    .w_rx_rsp_credit (node3_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node3_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node3_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node3_w_tx_rsp_flit),
    .w_tx_rsp_credit (node2_e_rx_rsp_credit),
    .w_rx_dat_valid  (node2_e_tx_dat_valid),
    .w_rx_dat_vc     (node2_e_tx_dat_vc),
    .w_rx_dat_flit   (node2_e_tx_dat_flit),
    .w_rx_dat_credit (node3_w_rx_dat_credit),
    .w_tx_dat_valid  (node3_w_tx_dat_valid),
    .w_tx_dat_vc     (node3_w_tx_dat_vc),
    .w_tx_dat_flit   (node3_w_tx_dat_flit),
    .w_tx_dat_credit (node2_e_rx_dat_credit),
    .w_tx_ready      (node3_w_tx_ready),
    .w_rx_ready      (node2_e_tx_ready),
    .e_rx_req_valid  (edge2_tx_req_valid),
    .e_rx_req_vc     (edge2_tx_req_vc),
    .e_rx_req_flit   (edge2_tx_req_flit),
    .e_rx_req_credit (node3_e_rx_req_credit),
    .e_tx_req_valid  (node3_e_tx_req_valid),
    .e_tx_req_vc     (node3_e_tx_req_vc),
    .e_tx_req_flit   (node3_e_tx_req_flit),
    .e_tx_req_credit (edge2_rx_req_credit),
    .e_rx_snp_valid  (edge2_tx_snp_valid),
    .e_rx_snp_vc     (edge2_tx_snp_vc),
    .e_rx_snp_flit   (edge2_tx_snp_flit),
    .e_rx_snp_credit (node3_e_rx_snp_credit),
    .e_tx_snp_valid  (node3_e_tx_snp_valid),
    .e_tx_snp_vc     (node3_e_tx_snp_vc),
    .e_tx_snp_flit   (node3_e_tx_snp_flit),
    .e_tx_snp_credit (edge2_rx_snp_credit),
    .e_rx_rsp_valid  (edge2_tx_rsp_valid),
    .e_rx_rsp_vc     (edge2_tx_rsp_vc),
    .e_rx_rsp_flit   (edge2_tx_rsp_flit),
    .e_rx_rsp_credit (node3_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node3_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node3_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node3_e_tx_rsp_flit),
    .e_tx_rsp_credit (edge2_rx_rsp_credit),
    .e_rx_dat_valid  (edge2_tx_dat_valid),
    .e_rx_dat_vc     (edge2_tx_dat_vc),
    .e_rx_dat_flit   (edge2_tx_dat_flit),
    .e_rx_dat_credit (node3_e_rx_dat_credit),
    .e_tx_dat_valid  (node3_e_tx_dat_valid),
    .e_tx_dat_vc     (node3_e_tx_dat_vc),
    .e_tx_dat_flit   (node3_e_tx_dat_flit),
    .e_tx_dat_credit (edge2_rx_dat_credit),
    .e_tx_ready      (node3_e_tx_ready),
    .e_rx_ready      (edge2_tx_ready),
    .v_rx_req_valid  (node7_v_tx_req_valid),
    .v_rx_req_vc     (node7_v_tx_req_vc),
    .v_rx_req_flit   (node7_v_tx_req_flit),
    .v_rx_req_credit (node3_v_rx_req_credit),
    .v_tx_req_valid  (node3_v_tx_req_valid),
    .v_tx_req_vc     (node3_v_tx_req_vc),
    .v_tx_req_flit   (node3_v_tx_req_flit),
    .v_tx_req_credit (node7_v_rx_req_credit),
    .v_rx_snp_valid  (node7_v_tx_snp_valid),
    .v_rx_snp_vc     (node7_v_tx_snp_vc),
    .v_rx_snp_flit   (node7_v_tx_snp_flit),
    .v_rx_snp_credit (node3_v_rx_snp_credit),
    .v_tx_snp_valid  (node3_v_tx_snp_valid),
    .v_tx_snp_vc     (node3_v_tx_snp_vc),
    .v_tx_snp_flit   (node3_v_tx_snp_flit),
    .v_tx_snp_credit (node7_v_rx_snp_credit),
    .v_rx_rsp_valid  (node7_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node7_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node7_v_tx_rsp_flit),
    .v_rx_rsp_credit (node3_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node3_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node3_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node3_v_tx_rsp_flit),
    .v_tx_rsp_credit (node7_v_rx_rsp_credit),
    .v_rx_dat_valid  (node7_v_tx_dat_valid),
    .v_rx_dat_vc     (node7_v_tx_dat_vc),
    .v_rx_dat_flit   (node7_v_tx_dat_flit),
    .v_rx_dat_credit (node3_v_rx_dat_credit),
    .v_tx_dat_valid  (node3_v_tx_dat_valid),
    .v_tx_dat_vc     (node3_v_tx_dat_vc),
    .v_tx_dat_flit   (node3_v_tx_dat_flit),
    .v_tx_dat_credit (node7_v_rx_dat_credit),
    .v_tx_ready      (node3_v_tx_ready),
    .v_rx_ready      (node7_v_tx_ready),
    .a_rx_req_valid  (agent3_rx_req_valid),
    .a_rx_req_vc     (agent3_rx_req_vc),
    .a_rx_req_flit   (agent3_rx_req_flit),
    .a_rx_req_credit (agent3_rx_req_credit),
    .a_tx_req_valid  (agent3_tx_req_valid),
    .a_tx_req_vc     (agent3_tx_req_vc),
    .a_tx_req_flit   (agent3_tx_req_flit),
    .a_tx_req_credit (agent3_tx_req_credit),
    .a_rx_snp_valid  (agent3_rx_snp_valid),
    .a_rx_snp_vc     (agent3_rx_snp_vc),
    .a_rx_snp_flit   (agent3_rx_snp_flit),
    .a_rx_snp_credit (agent3_rx_snp_credit),
    .a_tx_snp_valid  (agent3_tx_snp_valid),
    .a_tx_snp_vc     (agent3_tx_snp_vc),
    .a_tx_snp_flit   (agent3_tx_snp_flit),
    .a_tx_snp_credit (agent3_tx_snp_credit),
    .a_rx_rsp_valid  (agent3_rx_rsp_valid),
    .a_rx_rsp_vc     (agent3_rx_rsp_vc),
    .a_rx_rsp_flit   (agent3_rx_rsp_flit),
    .a_rx_rsp_credit (agent3_rx_rsp_credit),
    .a_tx_rsp_valid  (agent3_tx_rsp_valid),
    .a_tx_rsp_vc     (agent3_tx_rsp_vc),
    .a_tx_rsp_flit   (agent3_tx_rsp_flit),
    .a_tx_rsp_credit (agent3_tx_rsp_credit),
    .a_rx_dat_valid  (agent3_rx_dat_valid),
    .a_rx_dat_vc     (agent3_rx_dat_vc),
    .a_rx_dat_flit   (agent3_rx_dat_flit),
    .a_rx_dat_credit (agent3_rx_dat_credit),
    .a_tx_dat_valid  (agent3_tx_dat_valid),
    .a_tx_dat_vc     (agent3_tx_dat_vc),
    .a_tx_dat_flit   (agent3_tx_dat_flit),
    .a_tx_dat_credit (agent3_tx_dat_credit),
    .a_tx_ready      (agent3_tx_ready),
    .a_rx_ready      (agent3_rx_ready),
    .err_route       (err_route[3]),
    .err_frame       (err_frame[3]),
    .err_credit      (err_credit[3]),
    .mbist_hold      (xp_mbist_hold[3]),
    .mbist_idle      (xp_mbist_idle[3]),
    .mbist_active    (xp_mbist_active[3]),
    .mbist_valid     (xp_mbist_valid[3]),
    .mbist_write     (xp_mbist_write[3]),
    .mbist_addr      (xp_mbist_addr[3]),
    .mbist_pattern   (xp_mbist_pattern[3]),
    .mbist_invert    (xp_mbist_invert[3]),
    .mbist_fail      (xp_mbist_fail[15:12]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (node2_scan_out),
    .scan_out        (node3_scan_out)
  );

  // node 4, column 0, row 1
  xp u_xp4 (
    .clk             (clk),
    .rst_n           (xp_rst_n[4]),
    .node_id         (3'd4),
    .route_adaptive  (route_adaptive[0]),
    .w_rx_req_valid  (edge1_tx_req_valid),
    .w_rx_req_vc     (edge1_tx_req_vc),
    .w_rx_req_flit   (edge1_tx_req_flit),
    .w_rx_req_credit (node4_w_rx_req_credit),
    .w_tx_req_valid  (node4_w_tx_req_valid),
    .w_tx_req_vc     (node4_w_tx_req_vc),
    .w_tx_req_flit   (node4_w_tx_req_flit),
    .w_tx_req_credit (edge1_rx_req_credit),
    .w_rx_snp_valid  (edge1_tx_snp_valid),
    .w_rx_snp_vc     (edge1_tx_snp_vc),
    .w_rx_snp_flit   (edge1_tx_snp_flit),
    .w_rx_snp_credit (node4_w_rx_snp_credit),
    .w_tx_snp_valid  (node4_w_tx_snp_valid),
    .w_tx_snp_vc     (node4_w_tx_snp_vc),
    .w_tx_snp_flit   (node4_w_tx_snp_flit),
    .w_tx_snp_credit (edge1_rx_snp_credit),
    .w_rx_rsp_valid  (edge1_tx_rsp_valid),
    .w_rx_rsp_vc     (edge1_tx_rsp_vc),
    .w_rx_rsp_flit   (edge1_tx_rsp_flit),
    .w_rx_rsp_credit (node4_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node4_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node4_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node4_w_tx_rsp_flit),
    .w_tx_rsp_credit (edge1_rx_rsp_credit),
    .w_rx_dat_valid  (edge1_tx_dat_valid),
    .w_rx_dat_vc     (edge1_tx_dat_vc),
    .w_rx_dat_flit   (edge1_tx_dat_flit),
    .w_rx_dat_credit (node4_w_rx_dat_credit),
    .w_tx_dat_valid  (node4_w_tx_dat_valid),
    .w_tx_dat_vc     (node4_w_tx_dat_vc),
    .w_tx_dat_flit   (node4_w_tx_dat_flit),
    .w_tx_dat_credit (edge1_rx_dat_credit),
    .w_tx_ready      (node4_w_tx_ready),
    .w_rx_ready      (edge1_tx_ready),
    .e_rx_req_valid  (node5_w_tx_req_valid),
    .e_rx_req_vc     (node5_w_tx_req_vc),
    .e_rx_req_flit   (node5_w_tx_req_flit),
    .e_rx_req_credit (node4_e_rx_req_credit),
    .e_tx_req_valid  (node4_e_tx_req_valid),
    .e_tx_req_vc     (node4_e_tx_req_vc),
    .e_tx_req_flit   (node4_e_tx_req_flit),
    .e_tx_req_credit (node5_w_rx_req_credit),
    .e_rx_snp_valid  (node5_w_tx_snp_valid),
    .e_rx_snp_vc     (node5_w_tx_snp_vc),
    .e_rx_snp_flit   (node5_w_tx_snp_flit),
    .e_rx_snp_credit (node4_e_rx_snp_credit),
    .e_tx_snp_valid  (node4_e_tx_snp_valid),
    .e_tx_snp_vc     (node4_e_tx_snp_vc),
    .e_tx_snp_flit   (node4_e_tx_snp_flit),
    .e_tx_snp_credit (node5_w_rx_snp_credit),
    .e_rx_rsp_valid  (node5_w_tx_rsp_valid),
    .e_rx_rsp_vc     (node5_w_tx_rsp_vc),
    .e_rx_rsp_flit   (node5_w_tx_rsp_flit),
    .e_rx_rsp_credit (node4_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node4_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node4_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node4_e_tx_rsp_flit),
    .e_tx_rsp_credit (node5_w_rx_rsp_credit),
    .e_rx_dat_valid  (node5_w_tx_dat_valid),
    .e_rx_dat_vc     (node5_w_tx_dat_vc),
    .e_rx_dat_flit   (node5_w_tx_dat_flit),
    .e_rx_dat_credit (node4_e_rx_dat_credit),
    .e_tx_dat_valid  (node4_e_tx_dat_valid),
    .e_tx_dat_vc     (node4_e_tx_dat_vc),
    .e_tx_dat_flit   (node4_e_tx_dat_flit),
    .e_tx_dat_credit (node5_w_rx_dat_credit),
    .e_tx_ready      (node4_e_tx_ready),
    .e_rx_ready      (node5_w_tx_ready),
    .v_rx_req_valid  (node0_v_tx_req_valid),
    .v_rx_req_vc     (node0_v_tx_req_vc),
    .v_rx_req_flit   (node0_v_tx_req_flit),
    .v_rx_req_credit (node4_v_rx_req_credit),
    .v_tx_req_valid  (node4_v_tx_req_valid),
    .v_tx_req_vc     (node4_v_tx_req_vc),
    .v_tx_req_flit   (node4_v_tx_req_flit),
    .v_tx_req_credit (node0_v_rx_req_credit),
    .v_rx_snp_valid  (node0_v_tx_snp_valid),
    .v_rx_snp_vc     (node0_v_tx_snp_vc),
    .v_rx_snp_flit   (node0_v_tx_snp_flit),
    .v_rx_snp_credit (node4_v_rx_snp_credit),
    .v_tx_snp_valid  (node4_v_tx_snp_valid),
    .v_tx_snp_vc     (node4_v_tx_snp_vc),
    .v_tx_snp_flit   (node4_v_tx_snp_flit),
    .v_tx_snp_credit (node0_v_rx_snp_credit),
    .v_rx_rsp_valid  (node0_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node0_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node0_v_tx_rsp_flit),
    .v_rx_rsp_credit (node4_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node4_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node4_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node4_v_tx_rsp_flit),
    .v_tx_rsp_credit (node0_v_rx_rsp_credit),
    .v_rx_dat_valid  (node0_v_tx_dat_valid),
    .v_rx_dat_vc     (node0_v_tx_dat_vc),
    .v_rx_dat_flit   (node0_v_tx_dat_flit),
    .v_rx_dat_credit (node4_v_rx_dat_credit),
    .v_tx_dat_valid  (node4_v_tx_dat_valid),
    .v_tx_dat_vc     (node4_v_tx_dat_vc),
    .v_tx_dat_flit   (node4_v_tx_dat_flit),
    .v_tx_dat_credit (node0_v_rx_dat_credit),
    .v_tx_ready      (node4_v_tx_ready),
    .v_rx_ready      (node0_v_tx_ready),
    .a_rx_req_valid  (agent4_rx_req_valid),
    .a_rx_req_vc     (agent4_rx_req_vc),
    .a_rx_req_flit   (agent4_rx_req_flit),
    .a_rx_req_credit (agent4_rx_req_credit),
    .a_tx_req_valid  (agent4_tx_req_valid),
    .a_tx_req_vc     (agent4_tx_req_vc),
    .a_tx_req_flit   (agent4_tx_req_flit),
    .a_tx_req_credit (agent4_tx_req_credit),
    .a_rx_snp_valid  (agent4_rx_snp_valid),
    .a_rx_snp_vc     (agent4_rx_snp_vc),
    .a_rx_snp_flit   (agent4_rx_snp_flit),
    .a_rx_snp_credit (agent4_rx_snp_credit),
    .a_tx_snp_valid  (agent4_tx_snp_valid),
    .a_tx_snp_vc     (agent4_tx_snp_vc),
    .a_tx_snp_flit   (agent4_tx_snp_flit),
    .a_tx_snp_credit (agent4_tx_snp_credit),
    .a_rx_rsp_valid  (agent4_rx_rsp_valid),
    .a_rx_rsp_vc     (agent4_rx_rsp_vc),
    .a_rx_rsp_flit   (agent4_rx_rsp_flit),
    .a_rx_rsp_credit (agent4_rx_rsp_credit),
    .a_tx_rsp_valid  (agent4_tx_rsp_valid),
    .a_tx_rsp_vc     (agent4_tx_rsp_vc),
    .a_tx_rsp_flit   (agent4_tx_rsp_flit),
    .a_tx_rsp_credit (agent4_tx_rsp_credit),
    .a_rx_dat_valid  (agent4_rx_dat_valid),
    .a_rx_dat_vc     (agent4_rx_dat_vc),
    .a_rx_dat_flit   (agent4_rx_dat_flit),
    .a_rx_dat_credit (agent4_rx_dat_credit),
    .a_tx_dat_valid  (agent4_tx_dat_valid),
    .a_tx_dat_vc     (agent4_tx_dat_vc),
    .a_tx_dat_flit   (agent4_tx_dat_flit),
    .a_tx_dat_credit (agent4_tx_dat_credit),
    .a_tx_ready      (agent4_tx_ready),
    .a_rx_ready      (agent4_rx_ready),
    .err_route       (err_route[4]),
    .err_frame       (err_frame[4]),
    .err_credit      (err_credit[4]),
    .mbist_hold      (xp_mbist_hold[4]),
    .mbist_idle      (xp_mbist_idle[4]),
    .mbist_active    (xp_mbist_active[4]),
    .mbist_valid     (xp_mbist_valid[4]),
    .mbist_write     (xp_mbist_write[4]),
    .mbist_addr      (xp_mbist_addr[4]),
    .mbist_pattern   (xp_mbist_pattern[4]),
    .mbist_invert    (xp_mbist_invert[4]),
    .mbist_fail      (xp_mbist_fail[19:16]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (node4_scan_out)
  );

  // node 5, column 1, row 1
  xp u_xp5 (
    .clk             (clk),
    .rst_n           (xp_rst_n[5]),
    .node_id         (3'd5),
    .route_adaptive  (route_adaptive[1]),
    .w_rx_req_valid  (node4_e_tx_req_valid),
    .w_rx_req_vc     (node4_e_tx_req_vc),
    .w_rx_req_flit   (node4_e_tx_req_flit),
    .w_rx_req_credit (node5_w_rx_req_credit),
    .w_tx_req_valid  (node5_w_tx_req_valid),
    .w_tx_req_vc     (node5_w_tx_req_vc),
    .w_tx_req_flit   (node5_w_tx_req_flit),
    .w_tx_req_credit (node4_e_rx_req_credit),
    .w_rx_snp_valid  (node4_e_tx_snp_valid),
    .w_rx_snp_vc     (node4_e_tx_snp_vc),
    .w_rx_snp_flit   (node4_e_tx_snp_flit),
    .w_rx_snp_credit (node5_w_rx_snp_credit),
    .w_tx_snp_valid  (node5_w_tx_snp_valid),
    .w_tx_snp_vc     (node5_w_tx_snp_vc),
    .w_tx_snp_flit   (node5_w_tx_snp_flit),
    .w_tx_snp_credit (node4_e_rx_snp_credit),
    .w_rx_rsp_valid  (node4_e_tx_rsp_valid),
    .w_rx_rsp_vc     (node4_e_tx_rsp_vc),
    .w_rx_rsp_flit   (node4_e_tx_rsp_flit),
    .w_rx_rsp_credit (node5_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node5_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node5_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node5_w_tx_rsp_flit),
    .w_tx_rsp_credit (node4_e_rx_rsp_credit),
    .w_rx_dat_valid  (node4_e_tx_dat_valid),
    .w_rx_dat_vc     (node4_e_tx_dat_vc),
    .w_rx_dat_flit   (node4_e_tx_dat_flit),
    .w_rx_dat_credit (node5_w_rx_dat_credit),
    .w_tx_dat_valid  (node5_w_tx_dat_valid),
    .w_tx_dat_vc     (node5_w_tx_dat_vc),
    .w_tx_dat_flit   (node5_w_tx_dat_flit),
    .w_tx_dat_credit (node4_e_rx_dat_credit),
    .w_tx_ready      (node5_w_tx_ready),
    .w_rx_ready      (node4_e_tx_ready),
    .e_rx_req_valid  (node6_w_tx_req_valid),
    .e_rx_req_vc     (node6_w_tx_req_vc),
    .e_rx_req_flit   (node6_w_tx_req_flit),
    .e_rx_req_credit (node5_e_rx_req_credit),
    .e_tx_req_valid  (node5_e_tx_req_valid),
    .e_tx_req_vc     (node5_e_tx_req_vc),
    .e_tx_req_flit   (node5_e_tx_req_flit),
    .e_tx_req_credit (node6_w_rx_req_credit),
    .e_rx_snp_valid  (node6_w_tx_snp_valid),
    .e_rx_snp_vc     (node6_w_tx_snp_vc),
    .e_rx_snp_flit   (node6_w_tx_snp_flit),
    .e_rx_snp_credit (node5_e_rx_snp_credit),
    .e_tx_snp_valid  (node5_e_tx_snp_valid),
    .e_tx_snp_vc     (node5_e_tx_snp_vc),
    .e_tx_snp_flit   (node5_e_tx_snp_flit),
    .e_tx_snp_credit (node6_w_rx_snp_credit),
    .e_rx_rsp_valid  (node6_w_tx_rsp_valid),
    .e_rx_rsp_vc     (node6_w_tx_rsp_vc),
    .e_rx_rsp_flit   (node6_w_tx_rsp_flit),
    .e_rx_rsp_credit (node5_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node5_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node5_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node5_e_tx_rsp_flit),
    .e_tx_rsp_credit (node6_w_rx_rsp_credit),
    .e_rx_dat_valid  (node6_w_tx_dat_valid),
    .e_rx_dat_vc     (node6_w_tx_dat_vc),
    .e_rx_dat_flit   (node6_w_tx_dat_flit),
    .e_rx_dat_credit (node5_e_rx_dat_credit),
    .e_tx_dat_valid  (node5_e_tx_dat_valid),
    .e_tx_dat_vc     (node5_e_tx_dat_vc),
    .e_tx_dat_flit   (node5_e_tx_dat_flit),
    .e_tx_dat_credit (node6_w_rx_dat_credit),
    .e_tx_ready      (node5_e_tx_ready),
    .e_rx_ready      (node6_w_tx_ready),
    .v_rx_req_valid  (node1_v_tx_req_valid),
    .v_rx_req_vc     (node1_v_tx_req_vc),
    .v_rx_req_flit   (node1_v_tx_req_flit),
    .v_rx_req_credit (node5_v_rx_req_credit),
    .v_tx_req_valid  (node5_v_tx_req_valid),
    .v_tx_req_vc     (node5_v_tx_req_vc),
    .v_tx_req_flit   (node5_v_tx_req_flit),
    .v_tx_req_credit (node1_v_rx_req_credit),
    .v_rx_snp_valid  (node1_v_tx_snp_valid),
    .v_rx_snp_vc     (node1_v_tx_snp_vc),
    .v_rx_snp_flit   (node1_v_tx_snp_flit),
    .v_rx_snp_credit (node5_v_rx_snp_credit),
    .v_tx_snp_valid  (node5_v_tx_snp_valid),
    .v_tx_snp_vc     (node5_v_tx_snp_vc),
    .v_tx_snp_flit   (node5_v_tx_snp_flit),
    .v_tx_snp_credit (node1_v_rx_snp_credit),
    .v_rx_rsp_valid  (node1_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node1_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node1_v_tx_rsp_flit),
    .v_rx_rsp_credit (node5_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node5_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node5_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node5_v_tx_rsp_flit),
    .v_tx_rsp_credit (node1_v_rx_rsp_credit),
    .v_rx_dat_valid  (node1_v_tx_dat_valid),
    .v_rx_dat_vc     (node1_v_tx_dat_vc),
    .v_rx_dat_flit   (node1_v_tx_dat_flit),
    .v_rx_dat_credit (node5_v_rx_dat_credit),
    .v_tx_dat_valid  (node5_v_tx_dat_valid),
    .v_tx_dat_vc     (node5_v_tx_dat_vc),
    .v_tx_dat_flit   (node5_v_tx_dat_flit),
    .v_tx_dat_credit (node1_v_rx_dat_credit),
    .v_tx_ready      (node5_v_tx_ready),
    .v_rx_ready      (node1_v_tx_ready),
    .a_rx_req_valid  (agent5_rx_req_valid),
    .a_rx_req_vc     (agent5_rx_req_vc),
    .a_rx_req_flit   (agent5_rx_req_flit),
    .a_rx_req_credit (agent5_rx_req_credit),
    .a_tx_req_valid  (agent5_tx_req_valid),
    .a_tx_req_vc     (agent5_tx_req_vc),
    .a_tx_req_flit   (agent5_tx_req_flit),
    .a_tx_req_credit (agent5_tx_req_credit),
    .a_rx_snp_valid  (agent5_rx_snp_valid),
    .a_rx_snp_vc     (agent5_rx_snp_vc),
    .a_rx_snp_flit   (agent5_rx_snp_flit),
    .a_rx_snp_credit (agent5_rx_snp_credit),
    .a_tx_snp_valid  (agent5_tx_snp_valid),
    .a_tx_snp_vc     (agent5_tx_snp_vc),
    .a_tx_snp_flit   (agent5_tx_snp_flit),
    .a_tx_snp_credit (agent5_tx_snp_credit),
    .a_rx_rsp_valid  (agent5_rx_rsp_valid),
    .a_rx_rsp_vc     (agent5_rx_rsp_vc),
    .a_rx_rsp_flit   (agent5_rx_rsp_flit),
    .a_rx_rsp_credit (agent5_rx_rsp_credit),
    .a_tx_rsp_valid  (agent5_tx_rsp_valid),
    .a_tx_rsp_vc     (agent5_tx_rsp_vc),
    .a_tx_rsp_flit   (agent5_tx_rsp_flit),
    .a_tx_rsp_credit (agent5_tx_rsp_credit),
    .a_rx_dat_valid  (agent5_rx_dat_valid),
    .a_rx_dat_vc     (agent5_rx_dat_vc),
    .a_rx_dat_flit   (agent5_rx_dat_flit),
    .a_rx_dat_credit (agent5_rx_dat_credit),
    .a_tx_dat_valid  (agent5_tx_dat_valid),
    .a_tx_dat_vc     (agent5_tx_dat_vc),
    .a_tx_dat_flit   (agent5_tx_dat_flit),
    .a_tx_dat_credit (agent5_tx_dat_credit),
    .a_tx_ready      (agent5_tx_ready),
    .a_rx_ready      (agent5_rx_ready),
    .err_route       (err_route[5]),
    .err_frame       (err_frame[5]),
    .err_credit      (err_credit[5]),
    .mbist_hold      (xp_mbist_hold[5]),
    .mbist_idle      (xp_mbist_idle[5]),
    .mbist_active    (xp_mbist_active[5]),
    .mbist_valid     (xp_mbist_valid[5]),
    .mbist_write     (xp_mbist_write[5]),
    .mbist_addr      (xp_mbist_addr[5]),
    .mbist_pattern   (xp_mbist_pattern[5]),
    .mbist_invert    (xp_mbist_invert[5]),
    .mbist_fail      (xp_mbist_fail[23:20]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (node4_scan_out),
    .scan_out        (node5_scan_out)
  );

  // node 6, column 2, row 1
  xp u_xp6 (
    .clk             (clk),
    .rst_n           (xp_rst_n[6]),
    .node_id         (3'd6),
    .route_adaptive  (route_adaptive[2]),
    .w_rx_req_valid  (node5_e_tx_req_valid),
    .w_rx_req_vc     (node5_e_tx_req_vc),
    .w_rx_req_flit   (node5_e_tx_req_flit),
    .w_rx_req_credit (node6_w_rx_req_credit),
    .w_tx_req_valid  (node6_w_tx_req_valid),
    .w_tx_req_vc     (node6_w_tx_req_vc),
    .w_tx_req_flit   (node6_w_tx_req_flit),
    .w_tx_req_credit (node5_e_rx_req_credit),
    .w_rx_snp_valid  (node5_e_tx_snp_valid),
    .w_rx_snp_vc     (node5_e_tx_snp_vc),
    .w_rx_snp_flit   (node5_e_tx_snp_flit),
    .w_rx_snp_credit (node6_w_rx_snp_credit),
    .w_tx_snp_valid  (node6_w_tx_snp_valid),
    .w_tx_snp_vc     (node6_w_tx_snp_vc),
    .w_tx_snp_flit   (node6_w_tx_snp_flit),
    .w_tx_snp_credit (node5_e_rx_snp_credit),
    .w_rx_rsp_valid  (node5_e_tx_rsp_valid),
    .w_rx_rsp_vc     (node5_e_tx_rsp_vc),
    .w_rx_rsp_flit   (node5_e_tx_rsp_flit),
    .w_rx_rsp_credit (node6_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node6_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node6_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node6_w_tx_rsp_flit),
    .w_tx_rsp_credit (node5_e_rx_rsp_credit),
    .w_rx_dat_valid  (node5_e_tx_dat_valid),
    .w_rx_dat_vc     (node5_e_tx_dat_vc),
    .w_rx_dat_flit   (node5_e_tx_dat_flit),
    .w_rx_dat_credit (node6_w_rx_dat_credit),
    .w_tx_dat_valid  (node6_w_tx_dat_valid),
    .w_tx_dat_vc     (node6_w_tx_dat_vc),
    .w_tx_dat_flit   (node6_w_tx_dat_flit),
    .w_tx_dat_credit (node5_e_rx_dat_credit),
    .w_tx_ready      (node6_w_tx_ready),
    .w_rx_ready      (node5_e_tx_ready),
    .e_rx_req_valid  (node7_w_tx_req_valid),
    .e_rx_req_vc     (node7_w_tx_req_vc),
    .e_rx_req_flit   (node7_w_tx_req_flit),
    .e_rx_req_credit (node6_e_rx_req_credit),
    .e_tx_req_valid  (node6_e_tx_req_valid),
    .e_tx_req_vc     (node6_e_tx_req_vc),
    .e_tx_req_flit   (node6_e_tx_req_flit),
    .e_tx_req_credit (node7_w_rx_req_credit),
    .e_rx_snp_valid  (node7_w_tx_snp_valid),
    .e_rx_snp_vc     (node7_w_tx_snp_vc),
    .e_rx_snp_flit   (node7_w_tx_snp_flit),
    .e_rx_snp_credit (node6_e_rx_snp_credit),
    .e_tx_snp_valid  (node6_e_tx_snp_valid),
    .e_tx_snp_vc     (node6_e_tx_snp_vc),
    .e_tx_snp_flit   (node6_e_tx_snp_flit),
    .e_tx_snp_credit (node7_w_rx_snp_credit),
    .e_rx_rsp_valid  (node7_w_tx_rsp_valid),
    .e_rx_rsp_vc     (node7_w_tx_rsp_vc),
    .e_rx_rsp_flit   (node7_w_tx_rsp_flit),
    .e_rx_rsp_credit (node6_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node6_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node6_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node6_e_tx_rsp_flit),
    .e_tx_rsp_credit (node7_w_rx_rsp_credit),
    .e_rx_dat_valid  (node7_w_tx_dat_valid),
    .e_rx_dat_vc     (node7_w_tx_dat_vc),
    .e_rx_dat_flit   (node7_w_tx_dat_flit),
    .e_rx_dat_credit (node6_e_rx_dat_credit),
    .e_tx_dat_valid  (node6_e_tx_dat_valid),
    .e_tx_dat_vc     (node6_e_tx_dat_vc),
    .e_tx_dat_flit   (node6_e_tx_dat_flit),
    .e_tx_dat_credit (node7_w_rx_dat_credit),
    .e_tx_ready      (node6_e_tx_ready),
    .e_rx_ready      (node7_w_tx_ready),
    .v_rx_req_valid  (node2_v_tx_req_valid),
    .v_rx_req_vc     (node2_v_tx_req_vc),
    .v_rx_req_flit   (node2_v_tx_req_flit),
    .v_rx_req_credit (node6_v_rx_req_credit),
    .v_tx_req_valid  (node6_v_tx_req_valid),
    .v_tx_req_vc     (node6_v_tx_req_vc),
    .v_tx_req_flit   (node6_v_tx_req_flit),
    .v_tx_req_credit (node2_v_rx_req_credit),
    .v_rx_snp_valid  (node2_v_tx_snp_valid),
    .v_rx_snp_vc     (node2_v_tx_snp_vc),
    .v_rx_snp_flit   (node2_v_tx_snp_flit),
    .v_rx_snp_credit (node6_v_rx_snp_credit),
    .v_tx_snp_valid  (node6_v_tx_snp_valid),
    .v_tx_snp_vc     (node6_v_tx_snp_vc),
    .v_tx_snp_flit   (node6_v_tx_snp_flit),
    .v_tx_snp_credit (node2_v_rx_snp_credit),
    .v_rx_rsp_valid  (node2_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node2_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node2_v_tx_rsp_flit),
    .v_rx_rsp_credit (node6_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node6_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node6_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node6_v_tx_rsp_flit),
    .v_tx_rsp_credit (node2_v_rx_rsp_credit),
    .v_rx_dat_valid  (node2_v_tx_dat_valid),
    .v_rx_dat_vc     (node2_v_tx_dat_vc),
    .v_rx_dat_flit   (node2_v_tx_dat_flit),
    .v_rx_dat_credit (node6_v_rx_dat_credit),
    .v_tx_dat_valid  (node6_v_tx_dat_valid),
    .v_tx_dat_vc     (node6_v_tx_dat_vc),
    .v_tx_dat_flit   (node6_v_tx_dat_flit),
    .v_tx_dat_credit (node2_v_rx_dat_credit),
    .v_tx_ready      (node6_v_tx_ready),
    .v_rx_ready      (node2_v_tx_ready),
    .a_rx_req_valid  (agent6_rx_req_valid),
    .a_rx_req_vc     (agent6_rx_req_vc),
    .a_rx_req_flit   (agent6_rx_req_flit),
    .a_rx_req_credit (agent6_rx_req_credit),
    .a_tx_req_valid  (agent6_tx_req_valid),
    .a_tx_req_vc     (agent6_tx_req_vc),
    .a_tx_req_flit   (agent6_tx_req_flit),
    .a_tx_req_credit (agent6_tx_req_credit),
    .a_rx_snp_valid  (agent6_rx_snp_valid),
    .a_rx_snp_vc     (agent6_rx_snp_vc),
    .a_rx_snp_flit   (agent6_rx_snp_flit),
    .a_rx_snp_credit (agent6_rx_snp_credit),
    .a_tx_snp_valid  (agent6_tx_snp_valid),
    .a_tx_snp_vc     (agent6_tx_snp_vc),
    .a_tx_snp_flit   (agent6_tx_snp_flit),
    .a_tx_snp_credit (agent6_tx_snp_credit),
    .a_rx_rsp_valid  (agent6_rx_rsp_valid),
    .a_rx_rsp_vc     (agent6_rx_rsp_vc),
    .a_rx_rsp_flit   (agent6_rx_rsp_flit),
    .a_rx_rsp_credit (agent6_rx_rsp_credit),
    .a_tx_rsp_valid  (agent6_tx_rsp_valid),
    .a_tx_rsp_vc     (agent6_tx_rsp_vc),
    .a_tx_rsp_flit   (agent6_tx_rsp_flit),
    .a_tx_rsp_credit (agent6_tx_rsp_credit),
    .a_rx_dat_valid  (agent6_rx_dat_valid),
    .a_rx_dat_vc     (agent6_rx_dat_vc),
    .a_rx_dat_flit   (agent6_rx_dat_flit),
    .a_rx_dat_credit (agent6_rx_dat_credit),
    .a_tx_dat_valid  (agent6_tx_dat_valid),
    .a_tx_dat_vc     (agent6_tx_dat_vc),
    .a_tx_dat_flit   (agent6_tx_dat_flit),
    .a_tx_dat_credit (agent6_tx_dat_credit),
    .a_tx_ready      (agent6_tx_ready),
    .a_rx_ready      (agent6_rx_ready),
    .err_route       (err_route[6]),
    .err_frame       (err_frame[6]),
    .err_credit      (err_credit[6]),
    .mbist_hold      (xp_mbist_hold[6]),
    .mbist_idle      (xp_mbist_idle[6]),
    .mbist_active    (xp_mbist_active[6]),
    .mbist_valid     (xp_mbist_valid[6]),
    .mbist_write     (xp_mbist_write[6]),
    .mbist_addr      (xp_mbist_addr[6]),
    .mbist_pattern   (xp_mbist_pattern[6]),
    .mbist_invert    (xp_mbist_invert[6]),
    .mbist_fail      (xp_mbist_fail[27:24]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (node5_scan_out),
    .scan_out        (node6_scan_out)
  );

  // node 7, column 3, row 1
  xp u_xp7 (
    .clk             (clk),
    .rst_n           (xp_rst_n[7]),
    .node_id         (3'd7),
    .route_adaptive  (route_adaptive[3]),
    .w_rx_req_valid  (node6_e_tx_req_valid),
    .w_rx_req_vc     (node6_e_tx_req_vc),
    .w_rx_req_flit   (node6_e_tx_req_flit),
    .w_rx_req_credit (node7_w_rx_req_credit),
    .w_tx_req_valid  (node7_w_tx_req_valid),
    .w_tx_req_vc     (node7_w_tx_req_vc),
    .w_tx_req_flit   (node7_w_tx_req_flit),
    .w_tx_req_credit (node6_e_rx_req_credit),
    .w_rx_snp_valid  (node6_e_tx_snp_valid),
    .w_rx_snp_vc     (node6_e_tx_snp_vc),
    .w_rx_snp_flit   (node6_e_tx_snp_flit),
    .w_rx_snp_credit (node7_w_rx_snp_credit),
    .w_tx_snp_valid  (node7_w_tx_snp_valid),
    .w_tx_snp_vc     (node7_w_tx_snp_vc),
    .w_tx_snp_flit   (node7_w_tx_snp_flit),
    .w_tx_snp_credit (node6_e_rx_snp_credit),
    .w_rx_rsp_valid  (node6_e_tx_rsp_valid),
    .w_rx_rsp_vc     (node6_e_tx_rsp_vc),
    .w_rx_rsp_flit   (node6_e_tx_rsp_flit),
    .w_rx_rsp_credit (node7_w_rx_rsp_credit),
    .w_tx_rsp_valid  (node7_w_tx_rsp_valid),
    .w_tx_rsp_vc     (node7_w_tx_rsp_vc),
    .w_tx_rsp_flit   (node7_w_tx_rsp_flit),
    .w_tx_rsp_credit (node6_e_rx_rsp_credit),
    .w_rx_dat_valid  (node6_e_tx_dat_valid),
    .w_rx_dat_vc     (node6_e_tx_dat_vc),
    .w_rx_dat_flit   (node6_e_tx_dat_flit),
    .w_rx_dat_credit (node7_w_rx_dat_credit),
    .w_tx_dat_valid  (node7_w_tx_dat_valid),
    .w_tx_dat_vc     (node7_w_tx_dat_vc),
    .w_tx_dat_flit   (node7_w_tx_dat_flit),
    .w_tx_dat_credit (node6_e_rx_dat_credit),
    .w_tx_ready      (node7_w_tx_ready),
    .w_rx_ready      (node6_e_tx_ready),
    .e_rx_req_valid  (edge3_tx_req_valid),
    .e_rx_req_vc     (edge3_tx_req_vc),
    .e_rx_req_flit   (edge3_tx_req_flit),
    .e_rx_req_credit (node7_e_rx_req_credit),
    .e_tx_req_valid  (node7_e_tx_req_valid),
    .e_tx_req_vc     (node7_e_tx_req_vc),
    .e_tx_req_flit   (node7_e_tx_req_flit),
    .e_tx_req_credit (edge3_rx_req_credit),
    .e_rx_snp_valid  (edge3_tx_snp_valid),
    .e_rx_snp_vc     (edge3_tx_snp_vc),
    .e_rx_snp_flit   (edge3_tx_snp_flit),
    .e_rx_snp_credit (node7_e_rx_snp_credit),
    .e_tx_snp_valid  (node7_e_tx_snp_valid),
    .e_tx_snp_vc     (node7_e_tx_snp_vc),
    .e_tx_snp_flit   (node7_e_tx_snp_flit),
    .e_tx_snp_credit (edge3_rx_snp_credit),
    .e_rx_rsp_valid  (edge3_tx_rsp_valid),
    .e_rx_rsp_vc     (edge3_tx_rsp_vc),
    .e_rx_rsp_flit   (edge3_tx_rsp_flit),
    .e_rx_rsp_credit (node7_e_rx_rsp_credit),
    .e_tx_rsp_valid  (node7_e_tx_rsp_valid),
    .e_tx_rsp_vc     (node7_e_tx_rsp_vc),
    .e_tx_rsp_flit   (node7_e_tx_rsp_flit),
    .e_tx_rsp_credit (edge3_rx_rsp_credit),
    .e_rx_dat_valid  (edge3_tx_dat_valid),
    .e_rx_dat_vc     (edge3_tx_dat_vc),
    .e_rx_dat_flit   (edge3_tx_dat_flit),
    .e_rx_dat_credit (node7_e_rx_dat_credit),
    .e_tx_dat_valid  (node7_e_tx_dat_valid),
    .e_tx_dat_vc     (node7_e_tx_dat_vc),
    .e_tx_dat_flit   (node7_e_tx_dat_flit),
    .e_tx_dat_credit (edge3_rx_dat_credit),
    .e_tx_ready      (node7_e_tx_ready),
    .e_rx_ready      (edge3_tx_ready),
    .v_rx_req_valid  (node3_v_tx_req_valid),
    .v_rx_req_vc     (node3_v_tx_req_vc),
    .v_rx_req_flit   (node3_v_tx_req_flit),
    .v_rx_req_credit (node7_v_rx_req_credit),
    .v_tx_req_valid  (node7_v_tx_req_valid),
    .v_tx_req_vc     (node7_v_tx_req_vc),
    .v_tx_req_flit   (node7_v_tx_req_flit),
    .v_tx_req_credit (node3_v_rx_req_credit),
    .v_rx_snp_valid  (node3_v_tx_snp_valid),
    .v_rx_snp_vc     (node3_v_tx_snp_vc),
    .v_rx_snp_flit   (node3_v_tx_snp_flit),
    .v_rx_snp_credit (node7_v_rx_snp_credit),
    .v_tx_snp_valid  (node7_v_tx_snp_valid),
    .v_tx_snp_vc     (node7_v_tx_snp_vc),
    .v_tx_snp_flit   (node7_v_tx_snp_flit),
    .v_tx_snp_credit (node3_v_rx_snp_credit),
    .v_rx_rsp_valid  (node3_v_tx_rsp_valid),
    .v_rx_rsp_vc     (node3_v_tx_rsp_vc),
    .v_rx_rsp_flit   (node3_v_tx_rsp_flit),
    .v_rx_rsp_credit (node7_v_rx_rsp_credit),
    .v_tx_rsp_valid  (node7_v_tx_rsp_valid),
    .v_tx_rsp_vc     (node7_v_tx_rsp_vc),
    .v_tx_rsp_flit   (node7_v_tx_rsp_flit),
    .v_tx_rsp_credit (node3_v_rx_rsp_credit),
    .v_rx_dat_valid  (node3_v_tx_dat_valid),
    .v_rx_dat_vc     (node3_v_tx_dat_vc),
    .v_rx_dat_flit   (node3_v_tx_dat_flit),
    .v_rx_dat_credit (node7_v_rx_dat_credit),
    .v_tx_dat_valid  (node7_v_tx_dat_valid),
    .v_tx_dat_vc     (node7_v_tx_dat_vc),
    .v_tx_dat_flit   (node7_v_tx_dat_flit),
    .v_tx_dat_credit (node3_v_rx_dat_credit),
    .v_tx_ready      (node7_v_tx_ready),
    .v_rx_ready      (node3_v_tx_ready),
    .a_rx_req_valid  (agent7_rx_req_valid),
    .a_rx_req_vc     (agent7_rx_req_vc),
    .a_rx_req_flit   (agent7_rx_req_flit),
    .a_rx_req_credit (agent7_rx_req_credit),
    .a_tx_req_valid  (agent7_tx_req_valid),
    .a_tx_req_vc     (agent7_tx_req_vc),
    .a_tx_req_flit   (agent7_tx_req_flit),
    .a_tx_req_credit (agent7_tx_req_credit),
    .a_rx_snp_valid  (agent7_rx_snp_valid),
    .a_rx_snp_vc     (agent7_rx_snp_vc),
    .a_rx_snp_flit   (agent7_rx_snp_flit),
    .a_rx_snp_credit (agent7_rx_snp_credit),
    .a_tx_snp_valid  (agent7_tx_snp_valid),
    .a_tx_snp_vc     (agent7_tx_snp_vc),
    .a_tx_snp_flit   (agent7_tx_snp_flit),
    .a_tx_snp_credit (agent7_tx_snp_credit),
    .a_rx_rsp_valid  (agent7_rx_rsp_valid),
    .a_rx_rsp_vc     (agent7_rx_rsp_vc),
    .a_rx_rsp_flit   (agent7_rx_rsp_flit),
    .a_rx_rsp_credit (agent7_rx_rsp_credit),
    .a_tx_rsp_valid  (agent7_tx_rsp_valid),
    .a_tx_rsp_vc     (agent7_tx_rsp_vc),
    .a_tx_rsp_flit   (agent7_tx_rsp_flit),
    .a_tx_rsp_credit (agent7_tx_rsp_credit),
    .a_rx_dat_valid  (agent7_rx_dat_valid),
    .a_rx_dat_vc     (agent7_rx_dat_vc),
    .a_rx_dat_flit   (agent7_rx_dat_flit),
    .a_rx_dat_credit (agent7_rx_dat_credit),
    .a_tx_dat_valid  (agent7_tx_dat_valid),
    .a_tx_dat_vc     (agent7_tx_dat_vc),
    .a_tx_dat_flit   (agent7_tx_dat_flit),
    .a_tx_dat_credit (agent7_tx_dat_credit),
    .a_tx_ready      (agent7_tx_ready),
    .a_rx_ready      (agent7_rx_ready),
    .err_route       (err_route[7]),
    .err_frame       (err_frame[7]),
    .err_credit      (err_credit[7]),
    .mbist_hold      (xp_mbist_hold[7]),
    .mbist_idle      (xp_mbist_idle[7]),
    .mbist_active    (xp_mbist_active[7]),
    .mbist_valid     (xp_mbist_valid[7]),
    .mbist_write     (xp_mbist_write[7]),
    .mbist_addr      (xp_mbist_addr[7]),
    .mbist_pattern   (xp_mbist_pattern[7]),
    .mbist_invert    (xp_mbist_invert[7]),
    .mbist_fail      (xp_mbist_fail[31:28]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (node6_scan_out),
    .scan_out        (node7_scan_out)
  );

  // scan outputs
  // Chains 16 to 19 belong to the top's own registers and are tied low until
  // they are stitched after synthesis.
  assign scan_out[7:0]   = node3_scan_out;
  assign scan_out[15:8]  = node7_scan_out;
  assign scan_out[19:16] = 4'd0;

endmodule
