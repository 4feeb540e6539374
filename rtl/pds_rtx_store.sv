// Retransmit store: descriptor memory, free bitmap, free walker, task releases and retransmit lookup.
module pds_rtx_store
  import pds_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 core_ready,
  input  logic                 scan_en,

  // RETRANSMIT PORT
  input  logic                 rtx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]          rtx_data,            // bits [47:41] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 rtx_ready,

  // ALLOCATION AND DESCRIPTOR WRITES
  output logic                 alloc_valid,
  output logic [DESC_BITS-1:0] alloc_desc,
  input  logic                 alloc_take,
  input  logic                 dealloc_valid,
  input  logic [DESC_BITS-1:0] dealloc_desc,
  input  logic                 dwr_valid,
  output logic                 dwr_ready,
  input  logic [DESC_BITS-1:0] dwr_desc,
  input  logic [127:0]         dwr_word,
  input  logic                 link_valid,
  input  logic [DESC_BITS-1:0] link_from,
  input  logic [DESC_BITS-1:0] link_to,
  output logic                 link_room,

  // FREE WALKS
  input  logic                 walk_valid,
  input  logic [7:0]           walk_session,
  input  logic [DESC_BITS-1:0] walk_head,
  input  logic [31:0]          walk_una,
  output logic                 walk_room,
  input  logic                 una_valid,
  input  logic [7:0]           una_session,
  input  logic [31:0]          una_value,
  output logic                 lhead_valid,
  input  logic                 lhead_ready,
  output logic [7:0]           lhead_session,
  output logic                 lhead_empty,
  output logic [DESC_BITS-1:0] lhead_desc,
  output logic [31:0]          lhead_una,
  output logic                 lhead_final,
  output logic [1:0]           lhead_slot,
  output logic                 lhead_more,
  input  logic                 commit_valid,
  input  logic [DESC_BITS-1:0] commit_desc,
  input  logic [7:0]           commit_session,
  input  logic [1:0]           commit_slot,
  input  logic                 commit_final,

  // TASK RELEASES
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [7:0]           release_session,
  output logic [1:0]           release_slot,

  // RETRANSMIT RECORDS
  output logic                 rtx_task_req,
  output logic [7:0]           rtx_task_session,
  output logic [1:0]           rtx_task_slot,
  input  logic                 rtx_task_ack,
  input  logic                 rtx_task_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         rtx_task_data,       // session and length are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 rrec_valid,
  input  logic                 rrec_ready,
  output logic [REC_BITS-1:0]  rrec_data,
  input  logic                 rtx_done_valid,
  input  logic [1:0]           rtx_done_tag,

  // ABORT
  input  logic                 abort_active,
  input  logic [7:0]           abort_session,
  output logic                 abort_rtx_wait,
  output logic                 abort_release_wait,

  output logic                 ev_rtx_drop
);

  // Field positions in the high word of a descriptor
  localparam int HI_DATASN = DSC_DATASN_LSB - 64;
  localparam int HI_DATA_LEN = DSC_DATA_LEN_LSB - 64;
  localparam int HI_FINAL = DSC_FINAL_BIT - 64;
  localparam int HI_SLOT = DSC_SLOT_LSB - 64;
  localparam int HI_HEADER_DIGEST = DSC_HEADER_DIGEST_BIT - 64;
  localparam int HI_DATA_DIGEST = DSC_DATA_DIGEST_BIT - 64;
  localparam int HI_LINK = DSC_LINK_LSB - 64;
  localparam int HI_LINK_VALID = DSC_LINK_VALID_BIT - 64;
  localparam int HI_SEG_LEN = DSC_LINK_VALID_BIT + 1 - 64;   // spare bits, filled by the store

  localparam int LINK_DEPTH = 6;
  localparam int WALK_DEPTH = 7;
  localparam int RELEASE_DEPTH = 4;
  localparam int PARK_RECORDS = 4;       // one for each retransmit entry
  localparam int PASS_FREES = 8;         // descriptors a walk frees before it queues again

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_FETCH,
    WALK_DATA,
    WALK_HEAD
  } walk_state_t;

  typedef enum logic [2:0] {
    RTX_IDLE,
    RTX_LOOKUP,
    RTX_CHECK,
    RTX_TASK,
    RTX_WAIT,
    RTX_SUM,
    RTX_RECORD
  } rtx_state_t;

  // BANK PORT SIGNALS
  logic [1:0]  grant_link_write;
  logic [1:0]  grant_dwr;
  logic [1:0]  grant_link_read;
  logic [1:0]  grant_rtx;
  logic [1:0]  grant_walk;
  logic [63:0] bank_lo_rdata [2];
  logic [63:0] bank_hi_rdata [2];

  // RESERVED DESCRIPTORS
  // A descriptor is reserved from its allocation until it is written or returned. Its
  // memory still holds an old segment then, so retransmits treat it as free and links wait.
  logic [1:0]           reserve_valid;
  logic [DESC_BITS-1:0] reserve_desc [2];
  logic                 reserve_room;
  logic                 dwr_done;
  logic                 taken;            // allocation and return, applied a cycle late
  logic                 returned;
  logic [DESC_BITS-1:0] returned_desc;

  assign reserve_room = !(reserve_valid[0] && reserve_valid[1]);
  assign dwr_done = dwr_valid && dwr_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reserve_valid <= '0;
      reserve_desc[0] <= '0;
      reserve_desc[1] <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if ((dwr_done && dwr_desc == reserve_desc[i]) || (returned && returned_desc == reserve_desc[i])) begin
          reserve_valid[i] <= 1'b0;
        end
      end
      if (alloc_take) begin
        reserve_valid[reserve_valid[0]] <= 1'b1;
        reserve_desc[reserve_valid[0]] <= alloc_desc;
      end
    end
  end

  // FREE BITMAP
  // Allocations and returns reach the bitmap a cycle after they come, to keep the inputs
  // away from its 512 bits. A returned descriptor stays reserved until its bit clears, so
  // a retransmit never takes it for a written one.
  logic [DESC_COUNT-1:0] used;
  logic [DESC_COUNT-1:0] used_next;
  logic [7:0]            group_free;       // summary of used, one bit for 64 descriptors
  logic                  clear_valid;
  logic [DESC_BITS-1:0]  clear_desc;
  logic                  offer_valid;
  logic [DESC_BITS-1:0]  offer_desc;

  always_comb begin
    used_next = used;
    if (taken) begin
      used_next[offer_desc] = 1'b1;
    end
    if (returned) begin
      used_next[returned_desc] = 1'b0;
    end
    if (clear_valid) begin
      used_next[clear_desc] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      taken <= 1'b0;
      returned <= 1'b0;
      returned_desc <= '0;
    end else begin
      taken <= alloc_take;
      returned <= dealloc_valid;
      returned_desc <= dealloc_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      used <= '0;
      group_free <= '1;
    end else begin
      used <= used_next;
      for (int g = 0; g < 8; g++) begin
        group_free[g] <= !(&used[g*64 +: 64]);
      end
    end
  end

  // ALLOCATOR
  // The offer is held until it is taken, and made again once the bitmap has the taken bit.
  // The summary trails the bitmap by a cycle, so the picked group may have just filled up,
  // and an offer is made only when a free bit is found.
  logic [2:0]           pick_group;
  logic [63:0]          group_bits;
  logic [5:0]           pick_bit;
  logic                 pick_found;

  always_comb begin
    pick_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        pick_group = 3'(g);
      end
    end
    group_bits = ~used[pick_group*64 +: 64];
    pick_bit = '0;
    pick_found = |group_bits;
    for (int i = 63; i >= 0; i--) begin
      if (group_bits[i]) begin
        pick_bit = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      offer_valid <= 1'b0;
      offer_desc <= '0;
    end else if (alloc_take) begin
      offer_valid <= 1'b0;
    end else if (!offer_valid && !taken) begin
      offer_valid <= pick_found;
      offer_desc <= {pick_group, pick_bit};
    end
  end

  assign alloc_valid = offer_valid && reserve_room;
  assign alloc_desc = offer_desc;

  // LINK QUEUE
  logic [DESC_BITS-1:0] link_queue_from [LINK_DEPTH];
  logic [DESC_BITS-1:0] link_queue_to [LINK_DEPTH];
  logic [2:0]           link_count;
  logic                 link_writing;     // the head's read-modify-write is in its write cycle
  logic                 link_head_reserved;
  logic                 link_pop;

  assign link_room = link_count <= 3'(LINK_DEPTH - 4);
  assign link_head_reserved = (reserve_valid[0] && reserve_desc[0] == link_queue_from[0])
                           || (reserve_valid[1] && reserve_desc[1] == link_queue_from[0]);
  assign link_pop = link_writing;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      link_count <= '0;
      link_writing <= 1'b0;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        link_queue_from[i] <= '0;
        link_queue_to[i] <= '0;
      end
    end else begin
      link_count <= link_count + 3'(link_valid) - 3'(link_pop);
      link_writing <= |grant_link_read;
      for (int i = 0; i < LINK_DEPTH; i++) begin
        if (link_valid && i == int'(link_count) - int'(link_pop)) begin
          link_queue_from[i] <= link_from;
          link_queue_to[i] <= link_to;
        end else if (link_pop && i < LINK_DEPTH - 1) begin
          link_queue_from[i] <= link_queue_from[i + 1];
          link_queue_to[i] <= link_queue_to[i + 1];
        end
      end
    end
  end

  // WALK QUEUE
  logic [7:0]           walk_queue_session [WALK_DEPTH];
  logic [DESC_BITS-1:0] walk_queue_head [WALK_DEPTH];
  logic [31:0]          walk_queue_una [WALK_DEPTH];
  logic [2:0]           walk_count;
  logic                 walk_pop;

  assign walk_room = walk_count <= 3'(WALK_DEPTH - 4);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walk_count <= '0;
      for (int i = 0; i < WALK_DEPTH; i++) begin
        walk_queue_session[i] <= '0;
        walk_queue_head[i] <= '0;
        walk_queue_una[i] <= '0;
      end
    end else begin
      walk_count <= walk_count + 3'(walk_valid) - 3'(walk_pop);
      for (int i = 0; i < WALK_DEPTH; i++) begin
        if (walk_valid && i == int'(walk_count) - int'(walk_pop)) begin
          walk_queue_session[i] <= walk_session;
          walk_queue_head[i] <= walk_head;
          walk_queue_una[i] <= walk_una;
        end else if (walk_pop && i < WALK_DEPTH - 1) begin
          walk_queue_session[i] <= walk_queue_session[i + 1];
          walk_queue_head[i] <= walk_queue_head[i + 1];
          walk_queue_una[i] <= walk_queue_una[i + 1];
        end
      end
    end
  end

  // RELEASE QUEUE
  logic [7:0] release_queue_session [RELEASE_DEPTH];
  logic [1:0] release_queue_slot [RELEASE_DEPTH];
  logic [2:0] release_count;
  logic [2:0] release_count_next;
  logic       release_push;
  logic [7:0] release_push_session;
  logic [1:0] release_push_slot;
  logic       release_pop;
  logic       release_held;       // the head's own task has a retransmit entry
  logic       release_behind;     // the head's session has a parked release
  logic       release_park;
  logic       release_direct;
  logic       release_space;

  // PARKED RELEASES
  // A held head moves to a record of its own session, and every later release of that
  // session follows it there, so releases of other sessions pass. A session's releases
  // come in slot order, so a record keeps its oldest slot and a count.
  logic [7:0]              park_session [PARK_RECORDS];
  logic [1:0]              park_slot [PARK_RECORDS];
  logic [2:0]              park_count [PARK_RECORDS];
  logic [PARK_RECORDS-1:0] park_blocked;     // the oldest may still wait for its entry
  logic [PARK_RECORDS-1:0] park_follow;      // the head's session has this record
  logic [PARK_RECORDS-1:0] park_follow_next;
  logic [PARK_RECORDS-1:0] follow_queued;    // for the release behind the head
  logic [PARK_RECORDS-1:0] follow_pushed;    // for the release pushed now
  logic [PARK_RECORDS-1:0] park_go;
  logic [PARK_RECORDS-1:0] park_pop;
  logic [PARK_RECORDS-1:0] park_empty;
  logic [PARK_RECORDS-1:0] park_free;        // the first empty record
  logic [PARK_RECORDS-1:0] park_load;
  logic [PARK_RECORDS-1:0] park_fill;        // the load starts the record afresh
  logic [1:0]              park_pick;
  logic                    park_out;
  logic                    park_room;

  always_comb begin
    park_pick = '0;
    for (int r = 0; r < PARK_RECORDS; r++) begin
      park_empty[r] = park_count[r] == 0;
      park_go[r] = !park_empty[r] && !park_blocked[r];
    end
    for (int r = PARK_RECORDS - 1; r >= 0; r--) begin
      if (park_go[r]) begin
        park_pick = 2'(r);
      end
    end
  end

  assign park_free = park_empty & ~(park_empty - 1'b1);
  assign park_room = |park_empty;
  assign park_out = |park_go;
  assign release_behind = |park_follow;

  // Parked releases go first, so a held head waits for a free record only while another
  // record drains. Four records whose oldest release is held take all four entries, and
  // the head can then not be held.
  assign release_park = release_count != 0 && (release_behind || (release_held && park_room));
  assign release_direct = release_count != 0 && !release_held && !release_behind && !park_out;
  assign park_load = release_count == 0 ? '0 : (release_behind ? park_follow : (release_held ? park_free : '0));

  always_comb begin
    for (int r = 0; r < PARK_RECORDS; r++) begin
      park_fill[r] = park_load[r] && park_count[r] == 0;
    end
  end

  // HEAD FOLLOW
  // Whether the next head follows a record is found a cycle early, from the release behind
  // the head or the one pushed, so the session comparisons stay off the pop. A record that
  // empties meanwhile is filled afresh by its follower, which then keeps its place.
  always_comb begin
    for (int r = 0; r < PARK_RECORDS; r++) begin
      follow_queued[r] = (park_count[r] != 0 && park_session[r] == release_queue_session[1])
                      || (park_load[r] && release_queue_session[0] == release_queue_session[1]);
      follow_pushed[r] = (park_count[r] != 0 && park_session[r] == release_push_session)
                      || (park_load[r] && release_queue_session[0] == release_push_session);
    end
    if (release_count > 3'd1) begin
      park_follow_next = release_pop ? follow_queued : '0;
    end else if (release_push && (release_count == 0 || release_pop)) begin
      park_follow_next = follow_pushed;
    end else begin
      park_follow_next = '0;
    end
  end

  // The walker frees a final descriptor, or ends a walk that may commit one, only while an
  // entry is free in the next cycle. Nothing else is pushed before that free or commit
  // comes, so it always finds room. The pop settles late, behind the head's comparisons,
  // so it is the last term of the room and of the queue's write select.
  assign release_pop = release_count != 0
                    && (release_behind || (release_held ? park_room : !park_out && release_ready));
  assign release_count_next = release_count + 3'(release_push) - 3'(release_pop);
  assign release_space = release_pop
                      || !(release_count == 3'(RELEASE_DEPTH) || (release_push && release_count == 3'(RELEASE_DEPTH - 1)));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      release_count <= '0;
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        release_queue_session[i] <= '0;
        release_queue_slot[i] <= '0;
      end
    end else begin
      release_count <= release_count_next;
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        if (release_pop) begin
          if (release_push && i == int'(release_count) - 1) begin
            release_queue_session[i] <= release_push_session;
            release_queue_slot[i] <= release_push_slot;
          end else if (i < RELEASE_DEPTH - 1) begin
            release_queue_session[i] <= release_queue_session[i + 1];
            release_queue_slot[i] <= release_queue_slot[i + 1];
          end
        end else if (release_push && i == int'(release_count)) begin
          release_queue_session[i] <= release_push_session;
          release_queue_slot[i] <= release_push_slot;
        end
      end
    end
  end

  assign release_valid = park_out || release_direct;
  assign release_session = park_out ? park_session[park_pick] : release_queue_session[0];
  assign release_slot = park_out ? park_slot[park_pick] : release_queue_slot[0];

  always_comb begin
    for (int r = 0; r < PARK_RECORDS; r++) begin
      park_pop[r] = park_out && release_ready && park_pick == 2'(r);
    end
  end

  always_comb begin
    abort_release_wait = 1'b0;
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      if (i < int'(release_count) && release_queue_session[i] == abort_session) begin
        abort_release_wait = 1'b1;
      end
    end
    for (int r = 0; r < PARK_RECORDS; r++) begin
      if (park_count[r] != 0 && park_session[r] == abort_session) begin
        abort_release_wait = 1'b1;
      end
    end
  end

  // FREE WALKER
  walk_state_t          walker_state;
  logic [7:0]           walker_session;
  logic [DESC_BITS-1:0] walker_desc;
  logic [31:0]          walker_una;
  logic                 walker_reserved;
  logic                 walker_link_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          walker_lo;         // only the sequence number is used
  logic [63:0]          walker_hi;
  logic [31:0]          walker_remaining;  // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 walker_covered;
  logic                 walker_linked;
  logic                 walker_final;
  logic                 walker_free;
  logic                 walker_end;
  logic                 walker_una_hit;
  logic                 head_empty;
  logic                 head_more;
  logic [2:0]           pass_count;
  logic                 pass_end;
  logic                 head_final;
  logic [1:0]           head_slot;
  logic                 freed;
  logic [DESC_BITS-1:0] freed_desc;
  logic                 freed_final;
  logic [1:0]           freed_slot;

  assign walker_reserved = (reserve_valid[0] && reserve_desc[0] == walker_desc)
                        || (reserve_valid[1] && reserve_desc[1] == walker_desc);

  // A link still queued for this descriptor must land before the walker reads it.
  always_comb begin
    walker_link_pending = 1'b0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (i < int'(link_count) && link_queue_from[i] == walker_desc) begin
        walker_link_pending = 1'b1;
      end
    end
  end

  // The decision is taken in the data cycle. A descriptor is fully acknowledged when
  // seq + segment length <= snd_una.
  assign walker_lo = bank_lo_rdata[walker_desc[8]];
  assign walker_hi = bank_hi_rdata[walker_desc[8]];
  assign walker_remaining = walker_una - walker_lo[DSC_SEQ_LSB +: 32] - 32'(walker_hi[HI_SEG_LEN +: LEN_BITS]);
  assign walker_covered = !walker_remaining[31];
  assign walker_linked = walker_hi[HI_LINK_VALID];
  assign walker_final = walker_hi[HI_FINAL];

  // Without room for a release the descriptor is read again later.
  assign walker_free = walker_state == WALK_DATA && walker_covered && walker_linked
                    && (!walker_final || release_space);
  assign walker_end = walker_state == WALK_DATA && !(walker_covered && walker_linked)
                   && (!(walker_covered && walker_final) || release_space);

  assign walk_pop = (walker_state == WALK_IDLE || (walker_state == WALK_HEAD && lhead_ready)) && walk_count != 0;

  // A pass ends after its eighth free, and the list head then sends the walk
  // to the back of the queue, so one long list never holds the walker.
  assign pass_end = walker_free && pass_count == 3'(PASS_FREES - 1);

  // The walker follows snd_una while it walks. The list head reports the value that its
  // decision used, so no newer value is taken in the cycle that ends the walk, and a newer
  // one makes the state engine resume the walk.
  assign walker_una_hit = una_valid && una_session == walker_session && !walker_end
                       && (walker_state == WALK_FETCH || walker_state == WALK_DATA);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      walker_state <= WALK_IDLE;
      walker_session <= '0;
      walker_desc <= '0;
      walker_una <= '0;
      head_empty <= 1'b0;
      head_more <= 1'b0;
      head_final <= 1'b0;
      head_slot <= '0;
      pass_count <= '0;
    end else if (walk_pop) begin
      walker_state <= WALK_FETCH;
      walker_session <= walk_queue_session[0];
      walker_desc <= walk_queue_head[0];
      walker_una <= walk_queue_una[0];
      pass_count <= '0;
    end else begin
      if (walker_una_hit) begin
        walker_una <= una_value;
      end
      if (walker_state == WALK_FETCH && |grant_walk) begin
        walker_state <= WALK_DATA;
      end
      if (walker_state == WALK_DATA) begin
        if (walker_end) begin
          walker_state <= WALK_HEAD;
          head_empty <= walker_covered;
          head_more <= 1'b0;
          head_final <= walker_final;
          head_slot <= walker_hi[HI_SLOT +: 2];
        end else if (pass_end) begin
          walker_state <= WALK_HEAD;
          head_empty <= 1'b0;
          head_more <= 1'b1;
        end else begin
          walker_state <= WALK_FETCH;
        end
        if (walker_free) begin
          walker_desc <= walker_hi[HI_LINK +: DESC_BITS];
          pass_count <= pass_count + 3'd1;
        end
      end
      if (walker_state == WALK_HEAD && lhead_ready) begin
        walker_state <= WALK_IDLE;
      end
    end
  end

  assign lhead_valid = walker_state == WALK_HEAD;
  assign lhead_session = walker_session;
  assign lhead_empty = head_empty;
  assign lhead_desc = walker_desc;
  assign lhead_una = walker_una;
  assign lhead_final = head_final;
  assign lhead_slot = head_slot;
  assign lhead_more = head_more;

  // FREES AND RELEASES
  // A free takes effect in the cycle after its decision, with its release. A commit comes
  // two cycles after the walker's list head is taken, while the next walk needs three
  // cycles to free its first descriptor, so commits and walker frees never meet.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      freed <= 1'b0;
      freed_desc <= '0;
      freed_final <= 1'b0;
      freed_slot <= '0;
    end else begin
      freed <= walker_free;
      freed_desc <= walker_desc;
      freed_final <= walker_final;
      freed_slot <= walker_hi[HI_SLOT +: 2];
    end
  end

  assign clear_valid = commit_valid || freed;
  assign clear_desc = commit_valid ? commit_desc : freed_desc;
  assign release_push = (commit_valid && commit_final) || (freed && freed_final);
  assign release_push_session = commit_valid ? commit_session : walker_session;
  assign release_push_slot = commit_valid ? commit_slot : freed_slot;

  // RETRANSMIT LOOKUP
  rtx_state_t           rtx_state;
  rtx_state_t           rtx_state_next;
  logic [DESC_BITS-1:0] rtx_desc;
  logic [31:0]          rtx_seq;
  logic [63:0]          rtx_lo;
  logic [63:0]          rtx_hi;
  logic                 rtx_reserved;
  logic                 rtx_accept;
  logic                 rtx_take;
  logic [3:0]           entry_valid;
  logic [3:0]           entry_valid_next;
  logic [7:0]           entry_session [4];
  logic [1:0]           entry_slot [4];
  logic [1:0]           entry_free;

  assign rtx_take = rtx_valid && rtx_ready;
  assign rtx_lo = bank_lo_rdata[rtx_desc[8]];
  assign rtx_hi = bank_hi_rdata[rtx_desc[8]];
  assign rtx_reserved = (reserve_valid[0] && reserve_desc[0] == rtx_desc)
                     || (reserve_valid[1] && reserve_desc[1] == rtx_desc);

  // The bitmap is sampled in the data cycle. A free in that cycle comes after the
  // acceptance, and its release then waits for the new table entry.
  assign rtx_accept = rtx_state == RTX_CHECK && used[rtx_desc] && !rtx_reserved
                   && rtx_lo[DSC_SEQ_LSB +: 32] == rtx_seq
                   && !(abort_active && rtx_lo[DSC_SESSION_LSB +: 8] == abort_session);

  always_comb begin
    entry_free = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        entry_free = 2'(i);
      end
    end
  end

  always_comb begin
    entry_valid_next = entry_valid;
    if (rtx_done_valid) begin
      entry_valid_next[rtx_done_tag] = 1'b0;
    end
    if (rtx_accept) begin
      entry_valid_next[entry_free] = 1'b1;
    end
  end

  always_comb begin
    rtx_state_next = rtx_state;
    case (rtx_state)
      RTX_IDLE: begin
        if (rtx_take) begin
          rtx_state_next = RTX_LOOKUP;
        end
      end
      RTX_LOOKUP: begin
        if (|grant_rtx) begin
          rtx_state_next = RTX_CHECK;
        end
      end
      RTX_CHECK: begin
        rtx_state_next = rtx_accept ? RTX_TASK : RTX_IDLE;
      end
      RTX_TASK: begin
        if (rtx_task_ack) begin
          rtx_state_next = RTX_WAIT;
        end
      end
      RTX_WAIT: begin
        if (rtx_task_valid) begin
          rtx_state_next = RTX_SUM;
        end
      end
      RTX_SUM: begin
        rtx_state_next = RTX_RECORD;
      end
      default: begin
        if (rrec_ready) begin
          rtx_state_next = RTX_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rtx_state <= RTX_IDLE;
      rtx_ready <= 1'b0;
      rtx_desc <= '0;
      rtx_seq <= '0;
      ev_rtx_drop <= 1'b0;
      entry_valid <= '0;
      for (int i = 0; i < 4; i++) begin
        entry_session[i] <= '0;
        entry_slot[i] <= '0;
      end
    end else begin
      rtx_state <= rtx_state_next;
      rtx_ready <= core_ready && rtx_state_next == RTX_IDLE && !(&entry_valid_next);
      if (rtx_take) begin
        rtx_desc <= rtx_data[RTX_DESC_LSB +: DESC_BITS];
        rtx_seq <= rtx_data[RTX_SEQ_LSB +: 32];
      end
      ev_rtx_drop <= rtx_state == RTX_CHECK && !rtx_accept;
      entry_valid <= entry_valid_next;
      if (rtx_accept) begin
        entry_session[entry_free] <= rtx_lo[DSC_SESSION_LSB +: 8];
        entry_slot[entry_free] <= rtx_hi[HI_SLOT +: 2];
      end
    end
  end

  // The abort waits while an accepted retransmit of its session still reads.
  always_comb begin
    abort_rtx_wait = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_session[i] == abort_session) begin
        abort_rtx_wait = 1'b1;
      end
    end
  end

  // A release waits while a retransmit of its task is still reading the payload.
  always_comb begin
    release_held = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_session[i] == release_queue_session[0]
          && entry_slot[i] == release_queue_slot[0]) begin
        release_held = 1'b1;
      end
    end
  end

  // PARK RECORDS
  // No entry is taken for a task once its release is queued, so a record only waits for
  // its entries to clear. The blocked bit is set for a cycle after a load or a release,
  // until the comparison has seen the record's new oldest slot.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      park_blocked <= '0;
      park_follow <= '0;
      for (int r = 0; r < PARK_RECORDS; r++) begin
        park_session[r] <= '0;
        park_slot[r] <= '0;
        park_count[r] <= '0;
      end
    end else begin
      park_follow <= park_follow_next;
      for (int r = 0; r < PARK_RECORDS; r++) begin
        park_count[r] <= park_count[r] + 3'(park_load[r]) - 3'(park_pop[r]);
        if (park_fill[r]) begin
          park_session[r] <= release_queue_session[0];
          park_slot[r] <= release_queue_slot[0];
        end else if (park_pop[r]) begin
          park_slot[r] <= park_slot[r] + 2'd1;
        end
        park_blocked[r] <= park_fill[r] || park_pop[r];
        for (int i = 0; i < 4; i++) begin
          if (entry_valid[i] && entry_session[i] == park_session[r] && entry_slot[i] == park_slot[r]) begin
            park_blocked[r] <= 1'b1;
          end
        end
      end
    end
  end

  // RETRANSMIT RECORD
  // Both halves of the record load rarely, so each has its own clock gate.
  logic                   record_desc_clk;
  logic                   record_task_clk;
  logic                   task_capture;
  logic [LEN_BITS-1:0]    record_data_len;
  logic [LEN_BITS-1:0]    record_seg_len;
  logic [7:0]             record_session;
  logic [1:0]             record_tag;
  logic [OFFSET_BITS-1:0] record_offset;
  logic [DATASN_BITS-1:0] record_datasn;
  logic                   record_final;
  logic                   record_header_digest;
  logic                   record_data_digest;
  logic [1:0]             record_slot;
  logic [47:0]            record_address;
  logic [31:0]            record_itt;
  logic [15:0]            record_lun;

  assign task_capture = rtx_state == RTX_WAIT && rtx_task_valid;

  pds_icg u_record_desc_gate (
    .clk         (clk),
    .enable      (rtx_accept || core_rst),
    .test_enable (scan_en),
    .gated_clk   (record_desc_clk)
  );

  pds_icg u_record_task_gate (
    .clk         (clk),
    .enable      (task_capture || rtx_state == RTX_SUM || core_rst),
    .test_enable (scan_en),
    .gated_clk   (record_task_clk)
  );

  always_ff @(posedge record_desc_clk) begin
    if (core_rst) begin
      record_data_len <= '0;
      record_seg_len <= '0;
      record_session <= '0;
      record_tag <= '0;
      record_offset <= '0;
      record_datasn <= '0;
      record_final <= 1'b0;
      record_header_digest <= 1'b0;
      record_data_digest <= 1'b0;
      record_slot <= '0;
    end else begin
      record_data_len <= rtx_hi[HI_DATA_LEN +: LEN_BITS];
      record_seg_len <= rtx_hi[HI_SEG_LEN +: LEN_BITS];
      record_session <= rtx_lo[DSC_SESSION_LSB +: 8];
      record_tag <= entry_free;
      record_offset <= rtx_lo[DSC_OFFSET_LSB +: OFFSET_BITS];
      record_datasn <= rtx_hi[HI_DATASN +: DATASN_BITS];
      record_final <= rtx_hi[HI_FINAL];
      record_header_digest <= rtx_hi[HI_HEADER_DIGEST];
      record_data_digest <= rtx_hi[HI_DATA_DIGEST];
      record_slot <= rtx_hi[HI_SLOT +: 2];
    end
  end

  // The task address is added to the offset in the cycle after the task word arrives,
  // because the word may come straight from a macro.
  always_ff @(posedge record_task_clk) begin
    if (core_rst) begin
      record_address <= '0;
      record_itt <= '0;
      record_lun <= '0;
    end else if (task_capture) begin
      record_address <= rtx_task_data[TASK_ADDRESS_LSB +: 48];
      record_itt <= rtx_task_data[TASK_ITT_LSB +: 32];
      record_lun <= rtx_task_data[TASK_LUN_LSB +: 16];
    end else begin
      record_address <= record_address + 48'(record_offset);
    end
  end

  assign rtx_task_req = rtx_state == RTX_TASK;
  assign rtx_task_session = record_session;
  assign rtx_task_slot = record_slot;

  assign rrec_valid = rtx_state == RTX_RECORD;

  // The descriptor index and sequence number stay in the port register until the record
  // is taken, because no new request is accepted before then.
  always_comb begin
    rrec_data = '0;
    rrec_data[REC_ADDRESS_LSB +: 48] = record_address;
    rrec_data[REC_DATA_LEN_LSB +: LEN_BITS] = record_data_len;
    rrec_data[REC_SEG_LEN_LSB +: LEN_BITS] = record_seg_len;
    rrec_data[REC_SESSION_LSB +: 8] = record_session;
    rrec_data[REC_SEQ_LSB +: 32] = rtx_seq;
    rrec_data[REC_DESC_LSB +: DESC_BITS] = rtx_desc;
    rrec_data[REC_RETRANSMIT_BIT] = 1'b1;
    rrec_data[REC_TAG_LSB +: 2] = record_tag;
    rrec_data[REC_ITT_LSB +: 32] = record_itt;
    rrec_data[REC_LUN_LSB +: 16] = record_lun;
    rrec_data[REC_OFFSET_LSB +: OFFSET_BITS] = record_offset;
    rrec_data[REC_DATASN_LSB +: DATASN_BITS] = record_datasn;
    rrec_data[REC_FINAL_BIT] = record_final;
    rrec_data[REC_HEADER_DIGEST_BIT] = record_header_digest;
    rrec_data[REC_DATA_DIGEST_BIT] = record_data_digest;
  end

  // DESCRIPTOR WRITE
  // The segment length goes into spare bits of the high word, so the walker and the
  // retransmit lookup read it instead of adding it up.
  logic [63:0] dwr_hi_word;

  always_comb begin
    dwr_hi_word = dwr_word[127:64];
    dwr_hi_word[HI_SEG_LEN +: LEN_BITS] = overhead_bytes(dwr_word[DSC_HEADER_DIGEST_BIT], dwr_word[DSC_DATA_DIGEST_BIT])
                                        + padded(dwr_word[DSC_DATA_LEN_LSB +: LEN_BITS]);
  end

  // BANK ARBITRATION
  // Each bank is one port over its two macros. A link write follows its read in the next
  // cycle; descriptor writes and link reads come at most once a segment, so the walker
  // and the retransmit lookup below them are never held for long.
  logic [1:0]   link_write_request;
  logic [1:0]   dwr_request;
  logic [1:0]   link_read_request;
  logic [1:0]   rtx_request;
  logic [1:0]   walk_request;
  logic [63:0]  linked_word [2];
  logic [1:0]   bank_lo_ce;
  logic [1:0]   bank_hi_ce;
  logic [1:0]   bank_hi_we;
  logic [7:0]   bank_addr [2];
  logic [63:0]  bank_hi_wdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      link_write_request[b] = link_writing && link_queue_from[0][8] == 1'(b);
      dwr_request[b] = dwr_valid && dwr_desc[8] == 1'(b);
      link_read_request[b] = link_count != 0 && !link_writing && !link_head_reserved
                          && link_queue_from[0][8] == 1'(b);
      rtx_request[b] = rtx_state == RTX_LOOKUP && rtx_desc[8] == 1'(b);
      walk_request[b] = walker_state == WALK_FETCH && walker_desc[8] == 1'(b)
                     && !walker_reserved && !walker_link_pending;

      grant_link_write[b] = link_write_request[b];
      grant_dwr[b] = dwr_request[b] && !link_write_request[b];
      grant_link_read[b] = link_read_request[b] && !link_write_request[b] && !dwr_request[b];
      grant_rtx[b] = rtx_request[b] && !link_write_request[b] && !dwr_request[b] && !link_read_request[b];
      grant_walk[b] = walk_request[b] && !link_write_request[b] && !dwr_request[b]
                   && !link_read_request[b] && !rtx_request[b];

      linked_word[b] = bank_hi_rdata[b];
      linked_word[b][HI_LINK +: DESC_BITS] = link_queue_to[0];
      linked_word[b][HI_LINK_VALID] = 1'b1;

      bank_lo_ce[b] = grant_dwr[b] || grant_rtx[b] || grant_walk[b];
      bank_hi_ce[b] = bank_lo_ce[b] || grant_link_read[b] || grant_link_write[b];
      bank_hi_we[b] = grant_dwr[b] || grant_link_write[b];
      if (grant_link_write[b] || grant_link_read[b]) begin
        bank_addr[b] = link_queue_from[0][7:0];
      end else if (grant_dwr[b]) begin
        bank_addr[b] = dwr_desc[7:0];
      end else if (grant_rtx[b]) begin
        bank_addr[b] = rtx_desc[7:0];
      end else begin
        bank_addr[b] = walker_desc[7:0];
      end
      bank_hi_wdata[b] = grant_link_write[b] ? linked_word[b] : dwr_hi_word;
    end
  end

  assign dwr_ready = |grant_dwr;

  // DESCRIPTOR MEMORY
  pds_sram_256x64 u_ram0 (
    .clk   (clk),
    .ce    (bank_lo_ce[0]),
    .we    (grant_dwr[0]),
    .addr  (bank_addr[0]),
    .wdata (dwr_word[63:0]),
    .rdata (bank_lo_rdata[0])
  );

  pds_sram_256x64 u_ram1 (
    .clk   (clk),
    .ce    (bank_hi_ce[0]),
    .we    (bank_hi_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_hi_wdata[0]),
    .rdata (bank_hi_rdata[0])
  );

  pds_sram_256x64 u_ram2 (
    .clk   (clk),
    .ce    (bank_lo_ce[1]),
    .we    (grant_dwr[1]),
    .addr  (bank_addr[1]),
    .wdata (dwr_word[63:0]),
    .rdata (bank_lo_rdata[1])
  );

  pds_sram_256x64 u_ram3 (
    .clk   (clk),
    .ce    (bank_hi_ce[1]),
    .we    (bank_hi_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_hi_wdata[1]),
    .rdata (bank_hi_rdata[1])
  );

  // CHECKS
  walk_overflow: assert property (@(posedge clk) disable iff (core_rst)
    !(walk_valid && walk_count == 3'(WALK_DEPTH)));

  link_overflow: assert property (@(posedge clk) disable iff (core_rst)
    !(link_valid && link_count == 3'(LINK_DEPTH)));

  release_overflow: assert property (@(posedge clk) disable iff (core_rst)
    !(release_push && release_count == 3'(RELEASE_DEPTH)));

  // Only an offered descriptor is taken, and only a reserved one is written or returned.
  reserve_rules: assert property (@(posedge clk) disable iff (core_rst)
    (!alloc_take || alloc_valid)
    && (!dwr_done || (reserve_valid[0] && reserve_desc[0] == dwr_desc) || (reserve_valid[1] && reserve_desc[1] == dwr_desc))
    && (!dealloc_valid || (reserve_valid[0] && reserve_desc[0] == dealloc_desc) || (reserve_valid[1] && reserve_desc[1] == dealloc_desc)));

  // RELEASE CHECKS
  // The head follows exactly the record of its session, which then takes its next slot, and
  // no release leaves while an entry of its session and slot is taken.
`ifndef SYNTHESIS
  logic park_order_bad;
  logic release_out_held;

  always_comb begin
    park_order_bad = 1'b0;
    for (int r = 0; r < PARK_RECORDS; r++) begin
      if (park_count[r] != 0 && (park_follow[r] != (park_session[r] == release_queue_session[0]))) begin
        park_order_bad = 1'b1;
      end
      if (park_load[r] && park_count[r] != 0
          && (park_count[r] == 3'd4 || release_queue_slot[0] != park_slot[r] + park_count[r][1:0])) begin
        park_order_bad = 1'b1;
      end
    end
    release_out_held = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && entry_session[i] == release_session && entry_slot[i] == release_slot) begin
        release_out_held = 1'b1;
      end
    end
  end

  park_order: assert property (@(posedge clk) disable iff (core_rst)
    (release_count != 0 ? !park_order_bad : park_follow == '0) && $onehot0(park_follow));

  release_hold: assert property (@(posedge clk) disable iff (core_rst)
    !(release_valid && release_out_held));
`endif

  free_sources: assert property (@(posedge clk) disable iff (core_rst)
    !(commit_valid && freed));

  task_read_order: assert property (@(posedge clk) disable iff (core_rst)
    !(rtx_task_valid && rtx_state != RTX_WAIT));

endmodule
