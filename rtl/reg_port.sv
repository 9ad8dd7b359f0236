// ------------------------------------------------------------------
// reg_port.sv
// Four-phase register port and register file
// ------------------------------------------------------------------

module reg_port #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_enable,
  output logic [3:0]  cfg_max_users,
  output logic [1:0]  cfg_mod,
  output logic [1:0]  cfg_rv,
  output logic [11:0] cfg_k,
  output logic [30:0] cfg_cinit,
  output logic [31:0] cfg_threshold,
  output logic [4:0]  cfg_llr_shift,

  input  logic        stat_cancelling,
  input  logic        stat_window,
  input  logic        fe_reset_seen,
  input  logic        mac_reset_seen,

  input  logic        cnt_win_ok,
  input  logic        cnt_win_drop,
  input  logic [3:0]  cnt_rpt_lost,
  input  logic        cnt_timeout,
  input  logic        cnt_crc_fail,
  input  logic        cnt_users,
  input  logic        cnt_pl_discard
);

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CTRL           = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_CONFIG         = 16'h000C;
  localparam logic [15:0] ADDR_FMT_MOD        = 16'h0010;
  localparam logic [15:0] ADDR_FMT_K          = 16'h0014;
  localparam logic [15:0] ADDR_FMT_CINIT      = 16'h001C;
  localparam logic [15:0] ADDR_DET_THRESHOLD  = 16'h0020;
  localparam logic [15:0] ADDR_LLR_SHIFT      = 16'h0024;
  localparam logic [15:0] ADDR_CNT_WIN_OK     = 16'h0030;
  localparam logic [15:0] ADDR_CNT_WIN_DROP   = 16'h0034;
  localparam logic [15:0] ADDR_CNT_RPT_LOST   = 16'h0038;
  localparam logic [15:0] ADDR_CNT_TIMEOUT    = 16'h003C;
  localparam logic [15:0] ADDR_CNT_CRC_FAIL   = 16'h0040;
  localparam logic [15:0] ADDR_CNT_USERS      = 16'h0044;
  localparam logic [15:0] ADDR_CNT_PL_DISCARD = 16'h0048;

  localparam logic [31:0] ID_VALUE            = 32'h5053_4943;
  localparam logic [3:0]  REVISION            = 4'd1;

  // ==================================================================
  // Handshake
  // ==================================================================

  // reg_we, reg_addr and reg_wdata are held by the requester while
  // reg_req is high, so they are only sampled after the synchronized
  // request has risen.
  logic req_sync;
  logic req_seen;
  logic access;
  logic write;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (req_sync)
  );

  assign access = req_sync & !req_seen;
  assign write  = access & reg_we;

  // reg_ack rises one cycle after reg_rdata is loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      req_seen <= req_sync;
      reg_ack  <= req_sync & req_seen;
    end
  end

  // ==================================================================
  // Configuration registers
  // ==================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 1'b0;
      cfg_max_users <= 4'd4;
      cfg_mod       <= 2'd2;
      cfg_rv        <= 2'd0;
      cfg_k         <= 12'h800;
      cfg_cinit     <= '0;
      cfg_threshold <= 32'h0010_0000;
      cfg_llr_shift <= 5'd20;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          cfg_enable    <= reg_wdata[0];
          cfg_max_users <= reg_wdata[7:4];
        end
        ADDR_FMT_MOD: begin
          cfg_mod <= reg_wdata[1:0];
          cfg_rv  <= reg_wdata[5:4];
        end
        ADDR_FMT_K:         cfg_k         <= reg_wdata[11:0];
        ADDR_FMT_CINIT:     cfg_cinit     <= reg_wdata[30:0];
        ADDR_DET_THRESHOLD: cfg_threshold <= reg_wdata;
        ADDR_LLR_SHIFT:     cfg_llr_shift <= reg_wdata[4:0];
        default: ;
      endcase
    end
  end

  // ==================================================================
  // Status
  // ==================================================================

  logic       status_clear;
  logic [3:0] sticky;

  // A set in the cycle of its clear wins
  assign status_clear = write & (reg_addr == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'b0001;
    end else begin
      sticky[0] <= sticky[0] & !(status_clear & reg_wdata[0]);
      sticky[1] <= fe_reset_seen | (sticky[1] & !(status_clear & reg_wdata[1]));
      sticky[2] <= mac_reset_seen | (sticky[2] & !(status_clear & reg_wdata[2]));
      sticky[3] <= cnt_timeout | (sticky[3] & !(status_clear & reg_wdata[3]));
    end
  end

  // ==================================================================
  // Counters
  // ==================================================================

  logic [31:0] count_win_ok;
  logic [31:0] count_win_drop;
  logic [31:0] count_rpt_lost;
  logic [31:0] count_timeout;
  logic [31:0] count_crc_fail;
  logic [31:0] count_users;
  logic [31:0] count_pl_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_win_ok     <= '0;
      count_win_drop   <= '0;
      count_rpt_lost   <= '0;
      count_timeout    <= '0;
      count_crc_fail   <= '0;
      count_users      <= '0;
      count_pl_discard <= '0;
    end else begin
      count_win_ok     <= count_win_ok + {31'd0, cnt_win_ok};
      count_win_drop   <= count_win_drop + {31'd0, cnt_win_drop};
      count_rpt_lost   <= count_rpt_lost + {28'd0, cnt_rpt_lost};
      count_timeout    <= count_timeout + {31'd0, cnt_timeout};
      count_crc_fail   <= count_crc_fail + {31'd0, cnt_crc_fail};
      count_users      <= count_users + {31'd0, cnt_users};
      count_pl_discard <= count_pl_discard + {31'd0, cnt_pl_discard};
    end
  end

  // ==================================================================
  // Read data
  // ==================================================================

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {24'd0, cfg_max_users, 3'd0, cfg_enable};
      ADDR_STATUS:         read_value = {26'd0, stat_window, stat_cancelling, sticky};
      ADDR_CONFIG:         read_value = {24'd0, REVISION, 4'(LANES)};
      ADDR_FMT_MOD:        read_value = {26'd0, cfg_rv, 2'd0, cfg_mod};
      ADDR_FMT_K:          read_value = {20'd0, cfg_k};
      ADDR_FMT_CINIT:      read_value = {1'b0, cfg_cinit};
      ADDR_DET_THRESHOLD:  read_value = cfg_threshold;
      ADDR_LLR_SHIFT:      read_value = {27'd0, cfg_llr_shift};
      ADDR_CNT_WIN_OK:     read_value = count_win_ok;
      ADDR_CNT_WIN_DROP:   read_value = count_win_drop;
      ADDR_CNT_RPT_LOST:   read_value = count_rpt_lost;
      ADDR_CNT_TIMEOUT:    read_value = count_timeout;
      ADDR_CNT_CRC_FAIL:   read_value = count_crc_fail;
      ADDR_CNT_USERS:      read_value = count_users;
      ADDR_CNT_PL_DISCARD: read_value = count_pl_discard;
      default:             read_value = '0;
    endcase
  end

  // No reset: a read acknowledged before a core reset keeps its value
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
