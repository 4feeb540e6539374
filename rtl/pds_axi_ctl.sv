// AXI4-Lite control port on clk_ctl with its registers, counters and indirect commands on clk.
module pds_axi_ctl
  import pds_pkg::*;
#(
  parameter int NUM_SESSIONS = 256
) (
  input  logic         clk,
  input  logic         clk_ctl,
  input  logic         core_rst,
  input  logic         ctl_rst,
  input  logic         core_ready,
  input  logic         scan_en,

  // AXI4-LITE SLAVE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // TCP ROW COMMANDS
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [1:0]   cfg_op,
  output logic [7:0]   cfg_session,
  output logic [255:0] cfg_wdata,
  input  logic         cfg_done,
  input  logic [255:0] cfg_rdata,

  // SESSION SETTINGS
  output logic         set_valid,
  input  logic         set_ready,
  output logic         set_write,
  output logic         set_disable,
  output logic [7:0]   set_session,
  output logic [63:0]  set_wdata,
  input  logic         set_done,
  input  logic [63:0]  set_rdata,
  output logic         en_valid,
  output logic [7:0]   en_session,
  output logic         en_bit,

  // ABORT
  output logic         abort_active,
  output logic [7:0]   abort_session,
  input  logic         abort_hold,
  output logic         progress_zero_valid,
  input  logic         progress_zero_done,
  input  logic         abort_record,
  input  logic         abort_queued,
  input  logic         abort_framed,
  input  logic         abort_rtx_wait,
  input  logic         abort_release_wait,
  input  logic         release_busy,
  input  logic         commit_valid,
  input  logic [7:0]   commit_session,
  output logic         abort_lookup,
  input  logic         abort_held_valid,
  input  logic [2:0]   abort_held,
  output logic         free_drop_req,
  input  logic         free_drop,
  output logic         cut_drop_req,
  input  logic         cut_drop,

  // EVENTS
  input  logic         ev_task_drop,
  input  logic         ev_task_done,
  input  logic         ev_ack_stale,
  input  logic         ev_rtx_drop,
  input  logic         ev_segment
);

  // REGISTER MAP (word addresses)
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_TASK_DROP      = 10'h004;
  localparam logic [9:0] ADDR_ACK_STALE      = 10'h005;
  localparam logic [9:0] ADDR_RTX_DROP       = 10'h006;
  localparam logic [9:0] ADDR_SEGMENT        = 10'h007;
  localparam logic [9:0] ADDR_TASK_DONE      = 10'h008;
  localparam logic [9:0] ADDR_SESSION        = 10'h010;
  localparam logic [9:0] ADDR_COMMAND        = 10'h011;
  localparam logic [9:0] ADDR_COMMAND_STATUS = 10'h012;
  localparam logic [9:0] ADDR_DATA0          = 10'h020;
  localparam logic [9:0] ADDR_DATA7          = 10'h027;

  localparam logic [31:0] ID_VALUE = 32'h5044_5301;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] COMMAND_READ_ROW       = 3'd1;
  localparam logic [2:0] COMMAND_WRITE_ROW      = 3'd2;
  localparam logic [2:0] COMMAND_READ_SETTINGS  = 3'd3;
  localparam logic [2:0] COMMAND_WRITE_SETTINGS = 3'd4;
  localparam logic [2:0] COMMAND_ABORT          = 3'd5;

  typedef enum logic [3:0] {
    ABORT_IDLE,
    ABORT_DISABLE,
    ABORT_TURN,
    ABORT_PROGRESS,
    ABORT_DRAIN,
    ABORT_FREE,
    ABORT_CLOSE,
    ABORT_RELEASE,
    ABORT_LOOKUP,
    ABORT_DROP,
    ABORT_DONE
  } abort_state_t;

  // Counter order: TASK_DROP, ACK_STALE, RTX_DROP, SEGMENT, TASK_DONE
  localparam int         COUNTERS   = 5;
  localparam logic [4:0] SATURATING = 5'b00111;

  // AXI SIDE STATE (clk_ctl)
  logic        write_ready_q;
  logic        write_req_q;
  logic [9:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        arready_q;
  logic        read_pending_q;
  logic [9:0]  read_addr_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // CORE SIDE STATE (clk)
  logic                   write_ack_q;
  logic [1:0]             write_resp_q;
  logic [7:0]             session_q;
  logic [7:0]             command_session_q;    // SESSION when the command started
  logic                   busy_q;
  logic                   command_settings_q;   // settings, not the TCP row
  logic                   command_write_q;
  logic                   command_abort_q;
  logic                   cfg_valid_q;
  logic                   set_valid_q;
  logic                   en_valid_q;
  logic [LEN_BITS-1:0]    max_length_q;
  logic [COUNTERS-1:0]    event_q;
  logic [COUNTERS-1:0][31:0] count_q;
  logic [2:0]             sticky_q;             // STATUS bits 3:1
  logic [255:0]           data_bits;            // DATA0 to DATA7

  // ABORT SEQUENCER STATE (clk)
  abort_state_t           abort_state;
  logic                   abort_active_q;
  logic                   reads_q;              // a read of the session is still due
  logic [2:0]             free_left_q;          // held slots still to let go
  logic [2:0]             cut_left_q;           // pending tasks still to cut
  logic                   zero_request_q;
  logic                   drain_done;
  logic                   list_closed;

  logic write_fire;
  logic write_done;
  logic read_fire;

  logic [7:0][31:0] data_words;
  logic [31:0]      read_word;
  logic             read_found;

  logic                write_to_status;
  logic                write_to_session;
  logic                write_to_command;
  logic                write_to_data;
  logic                write_found;
  logic                write_held;
  logic                write_apply;
  logic [1:0]          write_resp;
  logic [2:0]          command_code;
  logic                command_known;
  logic                command_settings;
  logic                command_write;
  logic                command_abort;
  logic                abort_start;
  logic                command_finish;
  logic                command_start;
  logic                result_load;
  logic [255:0]        result_bits;
  logic [2:0]          sticky_clear;
  logic [LEN_BITS-1:0] mss;
  logic [LEN_BITS-1:0] mrdsl;
  logic [14:0]         data_limit;
  logic [14:0]         mss_limit;

  // ===========================================================================
  // AXI SIDE
  // ===========================================================================

  // WRITE CHANNELS
  // Address and data are taken together, one write at a time. A write is
  // handed to the core side as a request level held until the core
  // acknowledges it. The acknowledgment falls one core cycle after the
  // request, before the response can be taken, so a new write never meets
  // an old acknowledgment.
  assign write_fire = write_ready_q & axi_awvalid & axi_wvalid;
  assign write_done = write_req_q & (write_ack_q | ~core_ready);

  always_ff @(posedge clk_ctl) begin
    if (ctl_rst) begin
      write_ready_q  <= 1'b0;
      write_req_q    <= 1'b0;
      write_addr_q   <= '0;
      write_data_q   <= '0;
      write_strobe_q <= '0;
      bvalid_q       <= 1'b0;
      bresp_q        <= RESP_OKAY;
    end else begin
      write_ready_q <= ~write_ready_q & axi_awvalid & axi_wvalid & ~write_req_q & ~bvalid_q
                     & core_ready;
      write_req_q   <= write_fire | (write_req_q & ~write_ack_q & core_ready);

      if (write_fire) begin
        write_addr_q   <= axi_awaddr[11:2];
        write_data_q   <= axi_wdata;
        write_strobe_q <= axi_wstrb;
      end

      // A write the core never took answers SLVERR
      bvalid_q <= write_done | (bvalid_q & ~axi_bready);
      if (write_done) begin
        bresp_q <= write_ack_q ? write_resp_q : RESP_SLVERR;
      end
    end
  end

  assign axi_awready = write_ready_q;
  assign axi_wready  = write_ready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;

  // READ CHANNELS
  assign read_fire  = arready_q & axi_arvalid;
  assign data_words = data_bits;

  // Reads wait for core_ready, so STATUS bit 0 always reads as done
  always_comb begin
    read_word  = '0;
    read_found = 1'b1;
    case (read_addr_q) inside
      ADDR_ID:                 read_word = ID_VALUE;
      ADDR_STATUS:             read_word = 32'({sticky_q, 1'b1});
      ADDR_TASK_DROP:          read_word = count_q[0];
      ADDR_ACK_STALE:          read_word = count_q[1];
      ADDR_RTX_DROP:           read_word = count_q[2];
      ADDR_SEGMENT:            read_word = count_q[3];
      ADDR_TASK_DONE:          read_word = count_q[4];
      ADDR_SESSION:            read_word = 32'(session_q);
      ADDR_COMMAND:            read_word = '0;
      ADDR_COMMAND_STATUS:     read_word = 32'(busy_q);
      [ADDR_DATA0:ADDR_DATA7]: read_word = data_words[read_addr_q[2:0]];
      default:                 read_found = 1'b0;
    endcase
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_rst) begin
      arready_q      <= 1'b0;
      read_pending_q <= 1'b0;
      read_addr_q    <= '0;
      rvalid_q       <= 1'b0;
      rdata_q        <= '0;
      rresp_q        <= RESP_OKAY;
    end else begin
      arready_q      <= ~read_fire & ~read_pending_q & ~rvalid_q & core_ready;
      read_pending_q <= read_fire;

      if (read_fire) begin
        read_addr_q <= axi_araddr[11:2];
      end

      rvalid_q <= read_pending_q | (rvalid_q & ~axi_rready);
      if (read_pending_q) begin
        rdata_q <= read_word;
        if (!core_ready) begin
          rresp_q <= RESP_SLVERR;
        end else if (read_found) begin
          rresp_q <= RESP_OKAY;
        end else begin
          rresp_q <= RESP_DECERR;
        end
      end
    end
  end

  assign axi_arready = arready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

  // ===========================================================================
  // CORE SIDE
  // ===========================================================================

  // WRITE DECODE
  assign write_to_status  = write_addr_q == ADDR_STATUS;
  assign write_to_session = write_addr_q == ADDR_SESSION;
  assign write_to_command = write_addr_q == ADDR_COMMAND;
  assign write_to_data    = write_addr_q inside {[ADDR_DATA0:ADDR_DATA7]};
  assign write_found      = write_to_status | write_to_session | write_to_command | write_to_data
                          | (write_addr_q inside {ADDR_ID, [ADDR_TASK_DROP:ADDR_TASK_DONE],
                                                  ADDR_COMMAND_STATUS});

  assign command_code     = write_data_q[2:0] & {3{write_strobe_q[0]}};
  assign command_known    = command_code inside {[COMMAND_READ_ROW:COMMAND_ABORT]};
  assign command_settings = command_code inside {COMMAND_READ_SETTINGS, COMMAND_WRITE_SETTINGS};
  assign command_write    = command_code inside {COMMAND_WRITE_ROW, COMMAND_WRITE_SETTINGS};
  assign command_abort    = command_code == COMMAND_ABORT;

  always_comb begin
    if (!write_found) begin
      write_resp = RESP_DECERR;
    end else if (write_to_command && (busy_q || !command_known)) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_OKAY;
    end
  end

  // Session and data writes wait while a command uses them. An abort can last
  // as long as tx_ready is held low, and it works from its own copy of the
  // session, so they are applied at once then.
  assign write_held    = busy_q & ~command_abort_q & (write_to_session | write_to_data);
  assign write_apply   = write_req_q & ~write_ack_q & core_ready & ~write_held;
  assign command_start = write_apply & write_to_command & ~busy_q & command_known;
  assign sticky_clear  = write_data_q[3:1] & {3{write_apply & write_to_status & write_strobe_q[0]}};

  // COMMAND ENGINE
  // A settings write runs set_*, then the session parameters on cfg_*,
  // then the enable on en_*. An abort of a session that is not kept
  // finishes at once.
  assign abort_start    = command_start & command_abort & ({1'b0, session_q} < 9'(NUM_SESSIONS));
  assign command_finish = command_abort_q ? abort_state == ABORT_DONE
                                          : cfg_done | (set_done & ~command_write_q);
  assign result_load    = ~command_write_q & ~command_abort_q & (command_settings_q ? set_done : cfg_done);
  assign result_bits = command_settings_q ? 256'(set_rdata[SET_ENABLE_BIT:0])
                                          : 256'(cfg_rdata[ROW_WALK_BIT:0]);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ack_q        <= 1'b0;
      write_resp_q       <= RESP_OKAY;
      session_q          <= '0;
      command_session_q  <= '0;
      sticky_q           <= '0;
      busy_q             <= 1'b0;
      command_settings_q <= 1'b0;
      command_write_q    <= 1'b0;
      command_abort_q    <= 1'b0;
      set_valid_q        <= 1'b0;
      cfg_valid_q        <= 1'b0;
      en_valid_q         <= 1'b0;
    end else begin
      if (write_apply) begin
        write_ack_q  <= 1'b1;
        write_resp_q <= write_resp;
      end else if (!write_req_q) begin
        write_ack_q <= 1'b0;
      end

      if (write_apply && write_to_session && write_strobe_q[0]) begin
        session_q <= write_data_q[7:0];
      end

      sticky_q <= event_q[2:0] | (sticky_q & ~sticky_clear);

      if (command_start) begin
        command_session_q  <= session_q;
        command_settings_q <= command_settings;
        command_write_q    <= command_write;
        command_abort_q    <= command_abort;
      end

      busy_q      <= command_start | (busy_q & ~command_finish);
      set_valid_q <= (command_start & command_settings) | abort_start | (set_valid_q & ~set_ready);
      cfg_valid_q <= (command_start & ~command_settings & ~command_abort) | (set_done & command_write_q)
                   | drain_done | (cfg_valid_q & ~cfg_ready);
      en_valid_q  <= (cfg_done & command_settings_q) | abort_start;
    end
  end

  // ABORT SEQUENCER
  // A read is due while a record of the session waits in the segmenter, the
  // DMA request queue or the framer, or its segment is on tx, and while one
  // of its retransmits holds a table entry. No new one can start once its
  // turns have ended, so the flag only falls and is taken a cycle late.
  assign drain_done  = abort_state == ABORT_DRAIN & ~reads_q;
  assign list_closed = commit_valid & (commit_session == command_session_q);

  always_ff @(posedge clk) begin
    if (core_rst) reads_q <= 1'b0;
    else reads_q <= abort_record | abort_queued | abort_framed | abort_rtx_wait;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      abort_state    <= ABORT_IDLE;
      abort_active_q <= 1'b0;
      zero_request_q <= 1'b0;
      free_left_q    <= '0;
      cut_left_q     <= '0;
    end else begin
      zero_request_q <= 1'b0;
      case (abort_state)
        ABORT_IDLE: begin
          if (abort_start) begin
            abort_state    <= ABORT_DISABLE;
            abort_active_q <= 1'b1;
          end else if (command_start & command_abort) begin
            abort_state <= ABORT_DONE;
          end
        end
        ABORT_DISABLE: begin
          if (set_done) abort_state <= ABORT_TURN;
        end
        ABORT_TURN: begin
          if (!abort_hold) begin
            abort_state    <= ABORT_PROGRESS;
            zero_request_q <= 1'b1;
          end
        end
        ABORT_PROGRESS: begin
          if (progress_zero_done) abort_state <= ABORT_DRAIN;
        end
        ABORT_DRAIN: begin
          if (drain_done) abort_state <= ABORT_FREE;
        end
        ABORT_FREE: begin
          if (cfg_done) abort_state <= cfg_rdata[ROW_HEAD_VALID_BIT] ? ABORT_CLOSE : ABORT_RELEASE;
        end
        ABORT_CLOSE: begin
          if (list_closed) abort_state <= ABORT_RELEASE;
        end
        ABORT_RELEASE: begin
          if (!abort_release_wait && !release_busy) abort_state <= ABORT_LOOKUP;
        end
        ABORT_LOOKUP: begin
          if (abort_held_valid) begin
            abort_state <= ABORT_DROP;
            free_left_q <= abort_held;
            cut_left_q  <= abort_held;
          end
        end
        ABORT_DROP: begin
          if (free_left_q == 3'd0 && cut_left_q == 3'd0) begin
            abort_state    <= ABORT_DONE;
            abort_active_q <= 1'b0;
          end
          if (free_drop) free_left_q <= free_left_q - 3'd1;
          if (cut_drop) cut_left_q <= cut_left_q - 3'd1;
        end
        default: begin
          abort_state <= ABORT_IDLE;
        end
      endcase
    end
  end

  assign abort_active        = abort_active_q;
  assign abort_session       = command_session_q;
  assign progress_zero_valid = zero_request_q;
  assign abort_lookup        = abort_state == ABORT_LOOKUP;
  assign free_drop_req       = abort_state == ABORT_DROP && free_left_q != 3'd0;
  assign cut_drop_req        = abort_state == ABORT_DROP && cut_left_q != 3'd0;

  // SESSION PARAMETERS
  // Largest segment: overhead plus MaxRecvDataSegmentLength padded, but no
  // more than the MSS rounded down to a word. The overhead is a multiple of
  // four, so the padding can be applied after adding it.
  assign mss        = data_bits[SET_MSS_LSB +: LEN_BITS];
  assign mrdsl      = data_bits[SET_MRDSL_LSB +: LEN_BITS];
  assign data_limit = (15'(mrdsl) + 15'(overhead_bytes(data_bits[SET_HEADER_DIGEST_BIT],
                                                       data_bits[SET_DATA_DIGEST_BIT]))
                       + 15'd3) & ~15'd3;
  assign mss_limit  = 15'(mss) & ~15'd3;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      max_length_q <= '0;
    end else if (data_limit < mss_limit) begin
      max_length_q <= data_limit[LEN_BITS-1:0];
    end else begin
      max_length_q <= mss_limit[LEN_BITS-1:0];
    end
  end

  // EVENT COUNTERS
  // Events come from units across the block, so they are registered first.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      event_q <= '0;
      count_q <= '0;
    end else begin
      event_q <= {ev_task_done, ev_segment, ev_rtx_drop, ev_ack_stale, ev_task_drop};
      for (int k = 0; k < COUNTERS; k++) begin
        if (event_q[k] && !(SATURATING[k] && (&count_q[k]))) begin
          count_q[k] <= count_q[k] + 32'd1;
        end
      end
    end
  end

  // DATA REGISTERS
  // One clock gate per byte, so strobed writes need no hold multiplexer.
  // The gates open during core_rst for the synchronous reset.
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_data
    logic       byte_enable;
    logic       byte_clk;
    logic [7:0] byte_q;

    assign byte_enable = core_rst | result_load
                       | (write_apply & write_to_data & (write_addr_q[2:0] == 3'(byte_index / 4))
                          & write_strobe_q[byte_index % 4]);

    pds_icg u_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (core_rst) begin
        byte_q <= '0;
      end else if (result_load) begin
        byte_q <= result_bits[8*byte_index +: 8];
      end else begin
        byte_q <= write_data_q[8*(byte_index % 4) +: 8];
      end
    end

    assign data_bits[8*byte_index +: 8] = byte_q;
  end

  // CORE OUTPUTS
  assign cfg_valid   = cfg_valid_q;
  assign cfg_op      = command_abort_q    ? 2'(CFG_FREE_LIST)
                     : command_settings_q ? 2'(CFG_SESSION_PARAMS)
                     : command_write_q    ? 2'(CFG_INIT_ROW)
                     :                      2'(CFG_READ_ROW);
  assign cfg_session = command_session_q;

  always_comb begin
    cfg_wdata = data_bits;
    if (command_settings_q) begin
      cfg_wdata[CFG_MSS_LSB +: LEN_BITS]     = mss;
      cfg_wdata[CFG_MAX_LEN_LSB +: LEN_BITS] = max_length_q;
    end
  end

  assign set_valid   = set_valid_q;
  assign set_write   = command_write_q;
  assign set_disable = command_abort_q;
  assign set_session = command_session_q;
  assign set_wdata   = 64'(data_bits[SET_ENABLE_BIT:0]);

  assign en_valid   = en_valid_q;
  assign en_session = command_session_q;
  assign en_bit     = data_bits[SET_ENABLE_BIT] & ~command_abort_q;

endmodule
