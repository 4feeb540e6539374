// Task intake into the four slot macros, slot reads, and task completion on the south edge.
module pds_task_in
  import pds_pkg::*;
#(
  parameter int NUM_SESSIONS = 256
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         core_ready,
  input  logic         scan_en,

  // TASK PORT
  input  logic         task_valid,
  input  logic [127:0] task_data,
  output logic         task_ready,
  output logic         task_done_valid,
  output logic [47:0]  task_done_data,

  // OCCUPANCY
  output logic [7:0]   lookup_session,
  input  logic [2:0]   lookup_held,
  input  logic [1:0]   lookup_rel,
  output logic         intake_valid,
  output logic [7:0]   intake_session,
  input  logic         release_valid,
  output logic         release_ready,
  input  logic [7:0]   release_session,
  input  logic [1:0]   release_slot,
  output logic         free_valid,
  output logic [7:0]   free_session,
  output logic         release_busy,

  // ABORT
  input  logic         abort_active,
  input  logic [7:0]   abort_session,
  input  logic         abort_lookup,
  output logic         abort_held_valid,
  output logic [2:0]   abort_held,
  input  logic         free_drop_req,
  output logic         free_drop,

  // SLOT READS
  input  logic         seg_task_req,
  input  logic [7:0]   seg_task_session,
  input  logic [1:0]   seg_task_slot,
  output logic         seg_task_ack,
  output logic         seg_task_valid,
  output logic [127:0] seg_task_data,
  input  logic         rtx_task_req,
  input  logic [7:0]   rtx_task_session,
  input  logic [1:0]   rtx_task_slot,
  output logic         rtx_task_ack,
  output logic         rtx_task_valid,
  output logic [127:0] rtx_task_data,

  // EVENTS
  output logic         ev_task_drop,
  output logic         ev_task_done
);

  // TASK PORT REGISTER
  // The task is captured at the edge, looked up in the next cycle and written
  // in the one after. task_ready drops for one cycle after every capture, so the
  // next lookup sees the occupancy that the previous intake changed.
  logic         task_take;
  logic         task_clk;
  logic [127:0] task_word;
  logic         lookup_stage;
  logic         write_stage;
  logic [1:0]   write_slot;

  assign task_take = task_valid & task_ready;

  // The abort reads its session's held count through the lookup. It holds
  // task_ready low and, once no task is in the lookup or write stage, puts
  // its session into the port register.
  logic borrow;
  logic borrowed;

  assign borrow = abort_lookup & ~task_take & ~lookup_stage & ~write_stage;

  pds_icg u_task_gate (
    .clk         (clk),
    .enable      (task_take | borrow | core_rst),
    .test_enable (scan_en),
    .gated_clk   (task_clk)
  );

  always_ff @(posedge task_clk) begin
    if (core_rst) task_word <= '0;
    else if (borrow) task_word[TASK_SESSION_LSB +: 8] <= abort_session;
    else task_word <= task_data;
  end

  // LOOKUP AND DROP
  logic [7:0] task_session;
  logic       session_bad;
  logic       length_zero;
  logic       accept;

  // A task is judged against the abort as it stood in the cycle the task was
  // taken, as an acknowledgment is, so one taken before the abort is in force
  // is kept and let go with the held slots.
  logic abort_at_take;

  always_ff @(posedge clk) begin
    if (core_rst) abort_at_take <= 1'b0;
    else abort_at_take <= abort_active;
  end

  assign task_session = task_word[TASK_SESSION_LSB +: 8];
  assign lookup_session = task_session;
  assign session_bad = ({1'b0, task_session} >= 9'(NUM_SESSIONS))
                     | (abort_at_take & (task_session == abort_session));
  assign length_zero = task_word[TASK_LENGTH_LSB +: OFFSET_BITS] == '0;
  assign accept = ~session_bad & ~length_zero & ~lookup_held[2];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      borrowed <= 1'b0;
      abort_held_valid <= 1'b0;
      abort_held <= '0;
    end else begin
      borrowed <= borrow;
      abort_held_valid <= borrowed;
      if (borrowed) abort_held <= lookup_held;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      task_ready <= 1'b0;
      lookup_stage <= 1'b0;
      write_stage <= 1'b0;
      write_slot <= '0;
      ev_task_drop <= 1'b0;
    end else begin
      task_ready <= core_ready & ~task_take & ~abort_lookup;
      lookup_stage <= task_take;
      write_stage <= lookup_stage & accept;
      write_slot <= lookup_rel + lookup_held[1:0];
      ev_task_drop <= lookup_stage & ~accept;
    end
  end

  assign intake_valid = write_stage;
  assign intake_session = task_session;

  // MACRO ACCESS
  // The intake write has its macro to itself. One read a cycle goes to the other
  // macros, first the segmenter, then the retransmit lookup, then a release.
  logic       release_take;
  logic [1:0] read_slot;
  logic [7:0] read_session;
  logic       read_any;

  assign seg_task_ack = seg_task_req & ~(write_stage & (write_slot == seg_task_slot));
  assign rtx_task_ack = rtx_task_req & ~seg_task_ack & ~(write_stage & (write_slot == rtx_task_slot));
  assign release_ready = ~seg_task_req & ~rtx_task_req & ~(write_stage & (write_slot == release_slot));
  assign release_take = release_valid & release_ready;
  assign read_any = seg_task_ack | rtx_task_ack | release_take;

  always_comb begin
    if (seg_task_ack) begin
      read_slot = seg_task_slot;
      read_session = seg_task_session;
    end else if (rtx_task_ack) begin
      read_slot = rtx_task_slot;
      read_session = rtx_task_session;
    end else begin
      read_slot = release_slot;
      read_session = release_session;
    end
  end

  logic [3:0]   write_here;
  logic [3:0]   read_here;
  logic [7:0]   slot_addr [4];
  logic [127:0] slot_rdata [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_here[k] = write_stage & (write_slot == 2'(k));
      read_here[k] = read_any & (read_slot == 2'(k));
      slot_addr[k] = write_here[k] ? intake_session : read_session;
    end
  end

  pds_sram_256x128 u_ram_slot0 (
    .clk   (clk),
    .ce    (write_here[0] | read_here[0]),
    .we    (write_here[0]),
    .addr  (slot_addr[0]),
    .wdata (task_word),
    .rdata (slot_rdata[0])
  );

  pds_sram_256x128 u_ram_slot1 (
    .clk   (clk),
    .ce    (write_here[1] | read_here[1]),
    .we    (write_here[1]),
    .addr  (slot_addr[1]),
    .wdata (task_word),
    .rdata (slot_rdata[1])
  );

  pds_sram_256x128 u_ram_slot2 (
    .clk   (clk),
    .ce    (write_here[2] | read_here[2]),
    .we    (write_here[2]),
    .addr  (slot_addr[2]),
    .wdata (task_word),
    .rdata (slot_rdata[2])
  );

  pds_sram_256x128 u_ram_slot3 (
    .clk   (clk),
    .ce    (write_here[3] | read_here[3]),
    .we    (write_here[3]),
    .addr  (slot_addr[3]),
    .wdata (task_word),
    .rdata (slot_rdata[3])
  );

  // READ RETURN
  logic [1:0]   return_slot;
  logic         release_read;
  logic [127:0] return_word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      seg_task_valid <= 1'b0;
      rtx_task_valid <= 1'b0;
      release_read <= 1'b0;
      return_slot <= '0;
    end else begin
      seg_task_valid <= seg_task_ack;
      rtx_task_valid <= rtx_task_ack;
      release_read <= release_take;
      if (read_any) return_slot <= read_slot;
    end
  end

  assign return_word = slot_rdata[return_slot];
  assign seg_task_data = return_word;
  assign rtx_task_data = return_word;

  // TASK DONE
  // A release of a session under abort frees its slot without task_done. The
  // abort lets go of the slots still held by the same free event, in cycles
  // without a release.
  logic release_muted;
  logic read_muted;

  assign release_muted = abort_active & (release_session == abort_session);
  assign free_drop = free_drop_req & ~release_read;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_muted <= 1'b0;
      free_valid <= 1'b0;
      task_done_valid <= 1'b0;
      task_done_data <= '0;
    end else begin
      read_muted <= release_muted;
      free_valid <= release_read | free_drop;
      task_done_valid <= release_read & ~read_muted;
      if (release_read) begin
        task_done_data[DONE_SESSION_LSB +: 8] <= return_word[TASK_SESSION_LSB +: 8];
        task_done_data[DONE_SLOT_LSB +: SLOT_BITS] <= return_slot;
        task_done_data[DONE_ITT_LSB +: 32] <= return_word[TASK_ITT_LSB +: 32];
      end else if (free_drop) begin
        task_done_data[DONE_SESSION_LSB +: 8] <= abort_session;
      end
    end
  end

  assign free_session = task_done_data[DONE_SESSION_LSB +: 8];
  assign release_busy = release_read | free_valid;
  assign ev_task_done = task_done_valid;

endmodule
