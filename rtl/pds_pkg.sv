// Field positions and sizes shared by the Data-In scheduler's units.
package pds_pkg;

  // SIZES
  localparam int SESSION_BITS = 8;
  localparam int SLOT_BITS = 2;
  localparam int DESC_BITS = 9;
  localparam int DESC_COUNT = 512;
  localparam int LEN_BITS = 14;                 // segment and PDU data lengths in bytes
  localparam int WINDOW_BITS = 23;              // peer window, cwnd and ssthresh in bytes
  localparam int OFFSET_BITS = 24;              // buffer offset and task transfer length
  localparam int DATASN_BITS = 20;
  localparam int DEFICIT_BITS = 20;             // two's complement
  localparam int QUANTUM_SHIFT = 9;             // one weight unit is 512 bytes of payload
  localparam int BHS_BYTES = 48;
  localparam int MIN_SEGMENT = 52;              // header and one padded data word

  // TASK PORT (task_data)
  localparam int TASK_SESSION_LSB = 0;          // [7:0]
  localparam int TASK_ITT_LSB = 8;              // [39:8]
  localparam int TASK_LUN_LSB = 40;             // [55:40]
  localparam int TASK_LENGTH_LSB = 56;          // [79:56]
  localparam int TASK_ADDRESS_LSB = 80;         // [127:80]

  // TASK DONE PORT (task_done_data)
  localparam int DONE_SESSION_LSB = 0;          // [7:0]
  localparam int DONE_SLOT_LSB = 8;             // [9:8]
  localparam int DONE_ITT_LSB = 10;             // [41:10]

  // ACK PORT (ack_data)
  localparam int ACK_SESSION_LSB = 0;           // [7:0]
  localparam int ACK_NUMBER_LSB = 8;            // [39:8]
  localparam int ACK_SEQ_LSB = 40;              // [71:40] the acknowledging segment's own sequence number
  localparam int ACK_WINDOW_LSB = 72;           // [94:72] scaled peer window in bytes
  localparam int ACK_LOSS_BIT = 95;

  // RETRANSMIT PORT (rtx_data)
  localparam int RTX_DESC_LSB = 0;              // [8:0]
  localparam int RTX_SEQ_LSB = 9;               // [40:9]

  // DMA REQUEST PORT (dmareq_data)
  localparam int DMAREQ_ADDRESS_LSB = 0;        // [47:0]
  localparam int DMAREQ_LENGTH_LSB = 48;        // [61:48]
  localparam int DMAREQ_SESSION_LSB = 62;       // [69:62]
  localparam int DMAREQ_DESC_LSB = 70;          // [78:70]
  localparam int DMAREQ_RETRANSMIT_BIT = 79;

  // TRANSMIT DESCRIPTOR (tx_desc)
  localparam int TXD_SESSION_LSB = 0;           // [7:0]
  localparam int TXD_SEQ_LSB = 8;               // [39:8]
  localparam int TXD_LENGTH_LSB = 40;           // [53:40]
  localparam int TXD_DESC_LSB = 54;             // [62:54]
  localparam int TXD_RETRANSMIT_BIT = 63;

  // SEGMENT RECORD (segmenter and retransmit lookup to DMA request to framer)
  localparam int REC_ADDRESS_LSB = 0;           // [47:0] host address of the PDU data
  localparam int REC_DATA_LEN_LSB = 48;         // [61:48] PDU data bytes, without padding
  localparam int REC_SEG_LEN_LSB = 62;          // [75:62] TCP payload bytes of the segment
  localparam int REC_SESSION_LSB = 76;          // [83:76]
  localparam int REC_SEQ_LSB = 84;              // [115:84]
  localparam int REC_DESC_LSB = 116;            // [124:116]
  localparam int REC_RETRANSMIT_BIT = 125;
  localparam int REC_TAG_LSB = 126;             // [127:126] outstanding retransmit entry
  localparam int REC_ITT_LSB = 128;             // [159:128]
  localparam int REC_LUN_LSB = 160;             // [175:160]
  localparam int REC_OFFSET_LSB = 176;          // [199:176]
  localparam int REC_DATASN_LSB = 200;          // [219:200]
  localparam int REC_FINAL_BIT = 220;
  localparam int REC_HEADER_DIGEST_BIT = 221;
  localparam int REC_DATA_DIGEST_BIT = 222;
  localparam int REC_BITS = 223;

  // RETRANSMIT DESCRIPTOR (128 bits, low word in the first macro of a bank)
  localparam int DSC_SEQ_LSB = 0;               // [31:0]
  localparam int DSC_OFFSET_LSB = 32;           // [55:32]
  localparam int DSC_SESSION_LSB = 56;          // [63:56]
  localparam int DSC_DATASN_LSB = 64;           // [83:64]
  localparam int DSC_DATA_LEN_LSB = 84;         // [97:84]
  localparam int DSC_FINAL_BIT = 98;
  localparam int DSC_SLOT_LSB = 99;             // [100:99]
  localparam int DSC_HEADER_DIGEST_BIT = 101;
  localparam int DSC_DATA_DIGEST_BIT = 102;
  localparam int DSC_LINK_LSB = 103;            // [111:103]
  localparam int DSC_LINK_VALID_BIT = 112;

  // TCP STATE ROW (256 bits, low half in u_ram_lo)
  localparam int ROW_UNA_LSB = 0;               // [31:0]
  localparam int ROW_NXT_LSB = 32;              // [63:32]
  localparam int ROW_WL1_LSB = 64;              // [95:64]
  localparam int ROW_EDGE_LSB = 96;             // [127:96] right edge of the last window update
  localparam int ROW_CWND_LSB = 128;            // [150:128]
  localparam int ROW_SSTHRESH_LSB = 151;        // [173:151]
  localparam int ROW_ACKED_LSB = 174;           // [196:174] bytes acknowledged in congestion avoidance
  localparam int ROW_NEXT_LEN_LSB = 197;        // [210:197]
  localparam int ROW_HEAD_LSB = 211;            // [219:211]
  localparam int ROW_HEAD_VALID_BIT = 220;
  localparam int ROW_TAIL_LSB = 221;            // [229:221]
  localparam int ROW_MSS_LSB = 230;             // [243:230]
  localparam int ROW_WALK_BIT = 244;

  // TCP CONFIGURATION COMMAND
  localparam int CFG_READ_ROW = 0;
  localparam int CFG_INIT_ROW = 1;
  localparam int CFG_SESSION_PARAMS = 2;
  localparam int CFG_FREE_LIST = 3;             // snd_una := snd_nxt and walk the whole list
  localparam int CFG_ISS_LSB = 0;               // [31:0] snd_una and snd_nxt
  localparam int CFG_WL1_LSB = 32;              // [63:32]
  localparam int CFG_EDGE_LSB = 64;             // [95:64]
  localparam int CFG_CWND_LSB = 96;             // [118:96]
  localparam int CFG_SSTHRESH_LSB = 119;        // [141:119]
  localparam int CFG_MSS_LSB = 0;               // [13:0] session parameters
  localparam int CFG_MAX_LEN_LSB = 14;          // [27:14]

  // SESSION SETTINGS WORD (session state macro B)
  localparam int SET_WEIGHT_LSB = 0;            // [7:0]
  localparam int SET_MRDSL_LSB = 8;             // [21:8]
  localparam int SET_MSS_LSB = 22;              // [35:22]
  localparam int SET_HEADER_DIGEST_BIT = 36;
  localparam int SET_DATA_DIGEST_BIT = 37;
  localparam int SET_ENABLE_BIT = 38;

  // SESSION PROGRESS WORD (session state macro A)
  localparam int PRG_DEFICIT_LSB = 0;           // [19:0]
  localparam int PRG_OFFSET_LSB = 20;           // [43:20]
  localparam int PRG_DATASN_LSB = 44;           // [63:44]

  // SEGMENT SIZE
  // Data bytes of one PDU: the smallest of MaxRecvDataSegmentLength, the MSS room
  // left after header and digests (rounded down to a word) and the bytes left.
  function automatic logic [LEN_BITS-1:0] overhead_bytes(input logic header_digest,
                                                         input logic data_digest);
    overhead_bytes = LEN_BITS'(BHS_BYTES) + (header_digest ? LEN_BITS'(4) : '0)
                   + (data_digest ? LEN_BITS'(4) : '0);
  endfunction

  function automatic logic [LEN_BITS-1:0] padded(input logic [LEN_BITS-1:0] bytes);
    padded = (bytes + LEN_BITS'(3)) & ~LEN_BITS'(3);
  endfunction

endpackage
