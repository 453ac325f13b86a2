// Command builder: keeps every accepted READ and WRITE command waiting in arrival order, one queue
// slot per tag entry, and grants the eight pages one at a time to the oldest command that still
// needs them, four to a sub-command.
// A sub-command whose pages are ready gets the next SQ slot, its submission entry, its PRP list and
// an SQ tail doorbell, and its pages then feed the data-in phase or come from the data-out phase.
// The correlator shares the gated clock: it reads the page table (owner, slot, issued) to find a
// completion's pages, asks through the query port whether the entry still has sub-commands to
// come, and returns one completion event per CQ entry, while the builder hands it the retirements
// after ABORT TASK and pcie resets for the done port.

module cmd_builder #(
  parameter TAG_ENTRIES = 32
) (
  input clk,
  input clock_enable,
  input rst_n,
  output busy,

  // configuration
  input queues_ready,
  input pcie_resetting,
  input [63:16] window_base,
  input [31:0] namespace_id,

  // commands from uas_unit
  input issue_valid,
  output issue_ready,
  input [$clog2(TAG_ENTRIES)-1:0] issue_entry,
  input issue_write,
  input [47:0] issue_lba,
  input [15:0] issue_blocks,

  input abort_valid,
  output abort_ready,
  input [$clog2(TAG_ENTRIES)-1:0] abort_entry,

  // WRITE whose data-out phase a usb reset cut
  input cut_valid,
  output cut_ready,
  input [$clog2(TAG_ENTRIES)-1:0] cut_entry,

  // data-in pages
  output reg read_page_valid,
  input read_page_ready,
  output reg [$clog2(TAG_ENTRIES)-1:0] read_page_entry,
  output reg [2:0] read_page_index,
  output reg [9:0] read_page_words,
  output reg read_page_first,
  output reg read_page_last,
  output reg read_page_discard,

  input read_done_valid,
  output read_done_ready,
  input [2:0] read_done_index,

  // data-out pages
  output reg write_page_valid,
  input write_page_ready,
  output reg [$clog2(TAG_ENTRIES)-1:0] write_page_entry,
  output reg [2:0] write_page_index,
  output reg [9:0] write_page_words,
  output reg write_page_first,
  output reg write_page_last,
  output reg write_page_discard,

  input write_done_valid,
  output write_done_ready,
  input [2:0] write_done_index,

  // submission queue, PRP lists and SQ tail doorbell through tlp_unit
  output reg builder_sq_request,
  input builder_sq_grant,
  output [7:0] builder_sq_address,
  output reg [63:0] builder_sq_data,

  output reg builder_prp_request,
  input builder_prp_grant,
  output [7:0] builder_prp_address,
  output [63:0] builder_prp_data,

  output reg sq_doorbell_request,
  input sq_doorbell_grant,
  output reg [15:0] sq_doorbell_value,

  // page ownership for tlp_unit and the correlator
  output [7:0] page_write_allowed,
  output [7:0] page_read_allowed,
  output [39:0] page_slot_table,
  output [8*$clog2(TAG_ENTRIES)-1:0] page_owner_table,

  // correlator
  input [$clog2(TAG_ENTRIES)-1:0] query_entry,
  output query_more,
  output query_failed,
  output query_quiet,

  input completion_pending,
  input completion_valid,
  input [$clog2(TAG_ENTRIES)-1:0] completion_entry,
  input [7:0] completion_pages,
  input completion_error,

  output reg retire_valid,
  input retire_ready,
  output reg [$clog2(TAG_ENTRIES)-1:0] retire_entry,
  output reg [1:0] retire_kind,

  input done_taken,
  input [$clog2(TAG_ENTRIES)-1:0] done_taken_entry
);

  localparam ENTRY_BITS = $clog2(TAG_ENTRIES);
  localparam integer LAST_INDEX = TAG_ENTRIES - 1;
  localparam [ENTRY_BITS-1:0] LAST_ENTRY = LAST_INDEX[ENTRY_BITS-1:0];

  // page states
  localparam [2:0] PAGE_FREE = 3'd0;
  localparam [2:0] PAGE_GRANTED = 3'd1;
  localparam [2:0] PAGE_FILLING = 3'd2;
  localparam [2:0] PAGE_FILLED = 3'd3;
  localparam [2:0] PAGE_ISSUED = 3'd4;
  localparam [2:0] PAGE_READY = 3'd5;
  localparam [2:0] PAGE_SENDING = 3'd6;
  localparam [2:0] PAGE_DRAINING = 3'd7;

  integer i;
  integer p;
  integer k;

  // per-entry state
  reg [TAG_ENTRIES-1:0] entry_owed;
  reg [TAG_ENTRIES-1:0] entry_wanting;
  reg [TAG_ENTRIES-1:0] entry_failed;
  reg [TAG_ENTRIES-1:0] entry_aborted;
  reg [TAG_ENTRIES-1:0] entry_reset;
  wire [TAG_ENTRIES-1:0] entry_kill = entry_failed | entry_aborted | entry_reset;

  // commands waiting for pages: entry numbers in arrival order, the commands by entry
  reg [ENTRY_BITS-1:0] wait_entry [0:TAG_ENTRIES-1];
  reg [TAG_ENTRIES-1:0] wait_valid;
  reg [TAG_ENTRIES-1:0] wait_write;
  reg [47:0] wait_lba [0:TAG_ENTRIES-1];
  reg [15:0] wait_blocks [0:TAG_ENTRIES-1];

  // head command, the only one that is granted pages
  reg head_active;
  reg [ENTRY_BITS-1:0] head_entry;
  reg head_write;
  reg [47:0] head_lba;
  reg [15:0] head_left;
  reg [3:0] head_number;
  reg head_first;
  reg head_sub_open;
  reg [2:0] head_sub_page;
  reg [1:0] head_sub_count;

  // sub-commands that are not yet issued, indexed by their first page
  reg [7:0] sub_valid;
  reg [7:0] sub_complete;
  reg [7:0] sub_write;
  reg [ENTRY_BITS-1:0] sub_entry [0:7];
  reg [47:0] sub_lba [0:7];
  reg [5:0] sub_blocks [0:7];
  reg [1:0] sub_count [0:7];
  reg [11:0] sub_list [0:7];
  reg [7:0] sub_mask [0:7];

  // pages
  reg [2:0] page_state [0:7];
  reg [ENTRY_BITS-1:0] page_owner [0:7];
  reg [7:0] page_write;
  reg [3:0] page_number [0:7];
  reg [7:0] page_first;
  reg [7:0] page_last;
  reg [3:0] page_blocks [0:7];
  reg [15:0] page_rest [0:7];
  reg [4:0] page_slot [0:7];

  // submission writer
  reg [4:0] sq_tail;
  reg [4:0] sq_tail_next;
  reg writer_busy;
  reg [4:0] writer_slot;
  reg writer_write;
  reg [47:0] writer_lba;
  reg [5:0] writer_blocks;
  reg [1:0] writer_count;
  reg [11:0] writer_list;
  reg [2:0] writer_sq_word;
  reg [1:0] writer_prp_word;
  reg doorbell_pending;
  reg [4:0] doorbell_pending_value;

  // data phases
  reg phase_in_valid;
  reg [ENTRY_BITS-1:0] phase_in_entry;
  reg [3:0] phase_in_next;
  reg phase_in_closing;
  reg phase_out_valid;
  reg [ENTRY_BITS-1:0] phase_out_entry;
  reg [3:0] phase_out_next;
  reg phase_out_closing;
  reg [15:0] phase_out_left;

  // retirement scan
  reg [ENTRY_BITS-1:0] scan_entry;

  // handshakes
  assign issue_ready = clock_enable & ~pcie_resetting;
  assign abort_ready = clock_enable;
  assign cut_ready = clock_enable;
  assign read_done_ready = clock_enable;
  assign write_done_ready = clock_enable;

  wire issue_fire = issue_valid & issue_ready;
  wire abort_fire = abort_valid & abort_ready;
  wire cut_fire = cut_valid & cut_ready;
  wire read_done_fire = read_done_valid & read_done_ready;
  wire write_done_fire = write_done_valid & write_done_ready;
  wire read_offer_fire = read_page_valid & read_page_ready;
  wire write_offer_fire = write_page_valid & write_page_ready;
  wire retire_fire = retire_valid & retire_ready;

  // page decode
  reg [7:0] page_is_free;
  reg [7:0] page_is_issued;
  reg [7:0] page_is_filled;
  reg [7:0] page_kill;
  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      page_is_free[p] = page_state[p] == PAGE_FREE;
      page_is_issued[p] = page_state[p] == PAGE_ISSUED;
      page_is_filled[p] = page_state[p] == PAGE_FILLED;
      page_kill[p] = entry_kill[page_owner[p]];
    end
  end

  assign page_write_allowed = page_is_issued & ~page_write;
  assign page_read_allowed = page_is_issued & page_write;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : table_out
      assign page_slot_table[5*g +: 5] = page_slot[g];
      assign page_owner_table[ENTRY_BITS*g +: ENTRY_BITS] = page_owner[g];
    end
  endgenerate

  // query from the correlator
  reg query_sub_match;
  always @* begin
    query_sub_match = 1'b0;
    for (k = 0; k < 8; k = k + 1) begin
      if (sub_valid[k] && sub_entry[k] == query_entry) begin
        query_sub_match = 1'b1;
      end
    end
  end

  assign query_more = entry_wanting[query_entry] | query_sub_match;
  assign query_failed = entry_failed[query_entry];
  assign query_quiet = entry_aborted[query_entry] | entry_reset[query_entry] | ~entry_owed[query_entry];

  // head grant
  reg [2:0] grant_page;
  always @* begin
    grant_page = 3'd0;
    for (p = 7; p >= 0; p = p - 1) begin
      if (page_is_free[p]) begin
        grant_page = p[2:0];
      end
    end
  end

  wire head_killed = entry_kill[head_entry] | pcie_resetting;
  wire grant_fire = head_active & ~head_killed & (|page_is_free);
  wire head_left_small = (head_left[15:4] == 12'd0) & (~head_left[3] | (head_left[2:0] == 3'd0));
  wire [3:0] grant_blocks = head_left_small ? head_left[3:0] : 4'd8;
  wire grant_end = head_left_small;
  wire sub_close = grant_end | (head_sub_open & (head_sub_count == 2'd3));
  wire [2:0] grant_sub = head_sub_open ? head_sub_page : grant_page;
  wire head_finish = grant_fire & grant_end;
  wire [15:0] grant_rest = head_left - {12'd0, grant_blocks};

  // waiting commands
  // The head takes the oldest entry. An aborted entry leaves the queue at once, and the slots above
  // it shift down, so a slot is free for every tag entry. The pop waits in that cycle, since the
  // queue moves by one slot at most.
  wire wait_pop = ~head_active & wait_valid[0] & ~abort_fire;
  wire head_take = wait_pop & ~entry_kill[wait_entry[0]] & ~pcie_resetting;
  wire [ENTRY_BITS-1:0] wait_head_entry = wait_entry[0];

  reg [TAG_ENTRIES-1:0] wait_shift;
  reg [TAG_ENTRIES-1:0] wait_shifted;
  reg [TAG_ENTRIES-1:0] wait_push;
  always @* begin
    wait_shift[0] = wait_pop | (abort_fire & wait_valid[0] & (wait_entry[0] == abort_entry));
    for (i = 1; i < TAG_ENTRIES; i = i + 1) begin
      wait_shift[i] = wait_shift[i-1] | (abort_fire & wait_valid[i] & (wait_entry[i] == abort_entry));
    end
    for (i = 0; i < TAG_ENTRIES - 1; i = i + 1) begin
      wait_shifted[i] = wait_shift[i] ? wait_valid[i+1] : wait_valid[i];
    end
    wait_shifted[TAG_ENTRIES-1] = ~wait_shift[TAG_ENTRIES-1] & wait_valid[TAG_ENTRIES-1];

    // push into the first free slot after the shift
    wait_push[0] = issue_fire & ~wait_shifted[0];
    for (i = 1; i < TAG_ENTRIES; i = i + 1) begin
      wait_push[i] = issue_fire & ~wait_shifted[i] & wait_shifted[i-1];
    end
  end

  // sub-commands ready to issue
  reg [7:0] sub_ready;
  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      sub_ready[k] = sub_valid[k] & sub_complete[k] & ~entry_kill[sub_entry[k]]
                   & (~sub_write[k] | ((page_is_filled | ~sub_mask[k]) == 8'hff));
    end
  end

  reg [2:0] start_sub;
  always @* begin
    start_sub = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (sub_ready[k]) begin
        start_sub = k[2:0];
      end
    end
  end

  // A sub-command starts only while the slot after the tail is free, so the ring never fills.
  // The tail slot itself was checked in this way at the previous start and has stayed free.
  reg slot_busy_next;
  always @* begin
    slot_busy_next = 1'b0;
    for (p = 0; p < 8; p = p + 1) begin
      if (page_is_issued[p] && page_slot[p] == sq_tail_next) begin
        slot_busy_next = 1'b1;
      end
    end
  end

  // No sub-command starts while the correlator holds a completion, so the issued pages and the
  // query answers that decide its done cannot change in that cycle.
  wire start_fire = (|sub_ready) & ~writer_busy & queues_ready & ~pcie_resetting & ~completion_pending
                  & ~slot_busy_next;
  wire [7:0] start_mask = start_fire ? sub_mask[start_sub] : 8'd0;

  // data-in offer
  reg [7:0] read_candidate;
  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      if (phase_in_valid) begin
        read_candidate[p] = (page_state[p] == PAGE_READY) & (page_owner[p] == phase_in_entry)
                          & (page_number[p] == phase_in_next) & ~page_first[p];
      end else begin
        read_candidate[p] = (page_state[p] == PAGE_READY) & page_first[p] & ~page_kill[p];
      end
    end
  end

  reg [2:0] read_pick;
  always @* begin
    read_pick = 3'd0;
    for (p = 7; p >= 0; p = p - 1) begin
      if (read_candidate[p]) begin
        read_pick = p[2:0];
      end
    end
  end

  wire phase_in_stop = phase_in_valid & (phase_in_closing | entry_kill[phase_in_entry]);
  wire read_load = ~read_page_valid & (phase_in_stop | (|read_candidate));

  // data-out offer
  // A WRITE other than the head goes first. The head may still wait for pages that an older
  // WRITE holds until it gets the data-out phase.
  reg [7:0] write_candidate;
  reg [7:0] write_candidate_other;
  always @* begin
    for (p = 0; p < 8; p = p + 1) begin
      if (phase_out_valid) begin
        write_candidate[p] = (page_state[p] == PAGE_GRANTED) & page_write[p] & (page_owner[p] == phase_out_entry)
                           & (page_number[p] == phase_out_next) & ~page_first[p];
      end else begin
        write_candidate[p] = (page_state[p] == PAGE_GRANTED) & page_write[p] & page_first[p] & ~page_kill[p];
      end
      write_candidate_other[p] = write_candidate[p] & ~(head_active & (page_owner[p] == head_entry));
    end
  end

  reg [2:0] write_pick;
  always @* begin
    write_pick = 3'd0;
    for (p = 7; p >= 0; p = p - 1) begin
      if (write_candidate[p]) begin
        write_pick = p[2:0];
      end
    end
    for (p = 7; p >= 0; p = p - 1) begin
      if (write_candidate_other[p]) begin
        write_pick = p[2:0];
      end
    end
  end

  wire phase_out_stop = phase_out_valid & (phase_out_closing | entry_kill[phase_out_entry]);
  wire discard_small = (phase_out_left[15:4] == 12'd0) & (~phase_out_left[3] | (phase_out_left[2:0] == 3'd0));
  wire [3:0] discard_blocks = discard_small ? phase_out_left[3:0] : 4'd8;
  wire write_load = ~write_page_valid & (phase_out_stop | (|write_candidate));

  // retirement check, one entry per cycle
  reg scan_holds;
  always @* begin
    scan_holds = 1'b0;
    for (p = 0; p < 8; p = p + 1) begin
      if (page_owner[p] == scan_entry && page_state[p] != PAGE_FREE && page_state[p] != PAGE_SENDING
          && page_state[p] != PAGE_DRAINING) begin
        scan_holds = 1'b1;
      end
    end
    for (k = 0; k < 8; k = k + 1) begin
      if (sub_valid[k] && sub_entry[k] == scan_entry) begin
        scan_holds = 1'b1;
      end
    end
    if (head_active && head_entry == scan_entry) begin
      scan_holds = 1'b1;
    end
    if (phase_in_valid && phase_in_entry == scan_entry) begin
      scan_holds = 1'b1;
    end
    if (phase_out_valid && phase_out_entry == scan_entry) begin
      scan_holds = 1'b1;
    end
    if (read_page_valid && read_page_entry == scan_entry) begin
      scan_holds = 1'b1;
    end
    if (write_page_valid && write_page_entry == scan_entry) begin
      scan_holds = 1'b1;
    end
  end

  wire scan_due = (entry_aborted[scan_entry] | entry_reset[scan_entry]) & ~scan_holds;

  // page and sub-command decode
  wire [7:0] grant_hit = grant_fire ? 8'd1 << grant_page : 8'd0;
  wire [7:0] open_hit = head_sub_open ? 8'd0 : grant_hit;
  wire [7:0] extend_hit = (grant_fire & head_sub_open) ? 8'd1 << grant_sub : 8'd0;
  wire [7:0] start_hit = start_fire ? 8'd1 << start_sub : 8'd0;
  wire [7:0] write_offered = (write_page_valid & ~write_page_discard) ? 8'd1 << write_page_index : 8'd0;
  wire [7:0] read_offered = (read_page_valid & ~read_page_discard) ? 8'd1 << read_page_index : 8'd0;
  wire [7:0] write_done_hit = write_done_fire ? 8'd1 << write_done_index : 8'd0;
  wire [7:0] read_done_hit = read_done_fire ? 8'd1 << read_done_index : 8'd0;

  // per-entry events
  wire [TAG_ENTRIES-1:0] entry_one = {{(TAG_ENTRIES-1){1'b0}}, 1'b1};
  wire [TAG_ENTRIES-1:0] issue_hit = issue_fire ? entry_one << issue_entry : {TAG_ENTRIES{1'b0}};
  wire [TAG_ENTRIES-1:0] abort_hit = abort_fire ? entry_one << abort_entry : {TAG_ENTRIES{1'b0}};
  wire [TAG_ENTRIES-1:0] fail_hit = (completion_valid & completion_error) ? entry_one << completion_entry : {TAG_ENTRIES{1'b0}};
  wire [TAG_ENTRIES-1:0] done_hit = done_taken ? entry_one << done_taken_entry : {TAG_ENTRIES{1'b0}};
  wire [TAG_ENTRIES-1:0] retire_hit = retire_fire ? entry_one << retire_entry : {TAG_ENTRIES{1'b0}};
  wire [TAG_ENTRIES-1:0] finish_hit = head_finish ? entry_one << head_entry : {TAG_ENTRIES{1'b0}};
  // A pcie reset ends only commands still owed a done. A READ that already had its done keeps its
  // complete data and finishes its data-in phase.
  // A WRITE cut by a usb reset ends the same way, with ABORTED COMMAND, unless its done has come.
  wire [TAG_ENTRIES-1:0] cut_hit = cut_fire ? (entry_one << cut_entry) & entry_owed & ~done_hit : {TAG_ENTRIES{1'b0}};
  wire [TAG_ENTRIES-1:0] reset_hit = (pcie_resetting ? entry_owed & ~done_hit : {TAG_ENTRIES{1'b0}}) | cut_hit;

  // per-entry state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_owed <= {TAG_ENTRIES{1'b0}};
      entry_wanting <= {TAG_ENTRIES{1'b0}};
      entry_failed <= {TAG_ENTRIES{1'b0}};
      entry_aborted <= {TAG_ENTRIES{1'b0}};
      entry_reset <= {TAG_ENTRIES{1'b0}};
    end else begin
      if (issue_fire || done_taken || retire_fire) begin
        entry_owed <= issue_hit | (entry_owed & ~done_hit & ~retire_hit);
      end
      if (issue_fire || head_finish || (|(entry_wanting & entry_kill))) begin
        entry_wanting <= issue_hit | (entry_wanting & ~entry_kill & ~finish_hit);
      end
      if (issue_fire || (completion_valid && completion_error)) begin
        entry_failed <= fail_hit | (entry_failed & ~issue_hit);
      end
      if (issue_fire || abort_fire || retire_fire) begin
        entry_aborted <= abort_hit | (entry_aborted & ~retire_hit & ~issue_hit);
      end
      if (issue_fire || pcie_resetting || cut_fire || retire_fire) begin
        entry_reset <= (reset_hit | entry_reset) & ~retire_hit & ~issue_hit;
      end
    end
  end

  // waiting commands
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= {TAG_ENTRIES{1'b0}};
    end else if (pcie_resetting) begin
      wait_valid <= {TAG_ENTRIES{1'b0}};
    end else if (issue_fire | (|wait_shift)) begin
      wait_valid <= wait_shifted | wait_push;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < TAG_ENTRIES; i = i + 1) begin
        wait_entry[i] <= {ENTRY_BITS{1'b0}};
      end
    end else begin
      for (i = 0; i < TAG_ENTRIES - 1; i = i + 1) begin
        if (wait_push[i]) begin
          wait_entry[i] <= issue_entry;
        end else if (wait_shift[i]) begin
          wait_entry[i] <= wait_entry[i+1];
        end
      end
      if (wait_push[TAG_ENTRIES-1]) begin
        wait_entry[TAG_ENTRIES-1] <= issue_entry;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_write <= {TAG_ENTRIES{1'b0}};
      for (i = 0; i < TAG_ENTRIES; i = i + 1) begin
        wait_lba[i] <= 48'd0;
        wait_blocks[i] <= 16'd0;
      end
    end else begin
      for (i = 0; i < TAG_ENTRIES; i = i + 1) begin
        if (issue_hit[i]) begin
          wait_write[i] <= issue_write;
          wait_lba[i] <= issue_lba;
          wait_blocks[i] <= issue_blocks;
        end
      end
    end
  end

  // head
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_active <= 1'b0;
      head_entry <= {ENTRY_BITS{1'b0}};
      head_write <= 1'b0;
      head_lba <= 48'd0;
      head_left <= 16'd0;
      head_number <= 4'd0;
      head_first <= 1'b0;
      head_sub_open <= 1'b0;
      head_sub_page <= 3'd0;
      head_sub_count <= 2'd0;
    end else if (!head_active) begin
      if (head_take) begin
        head_active <= 1'b1;
        head_entry <= wait_head_entry;
        head_write <= wait_write[wait_head_entry];
        head_lba <= wait_lba[wait_head_entry];
        head_left <= wait_blocks[wait_head_entry];
        head_number <= 4'd0;
        head_first <= 1'b1;
        head_sub_open <= 1'b0;
      end
    end else if (head_killed) begin
      head_active <= 1'b0;
    end else if (grant_fire) begin
      head_lba <= head_lba + {44'd0, grant_blocks};
      head_left <= grant_rest;
      head_number <= head_number + 4'd1;
      head_first <= 1'b0;
      head_sub_open <= ~sub_close;
      if (!head_sub_open) begin
        head_sub_page <= grant_page;
        head_sub_count <= 2'd1;
      end else begin
        head_sub_count <= head_sub_count + 2'd1;
      end
      if (grant_end) begin
        head_active <= 1'b0;
      end
    end
  end

  // sub-commands
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid <= 8'd0;
      sub_complete <= 8'd0;
      sub_write <= 8'd0;
      for (k = 0; k < 8; k = k + 1) begin
        sub_entry[k] <= {ENTRY_BITS{1'b0}};
        sub_lba[k] <= 48'd0;
        sub_blocks[k] <= 6'd0;
        sub_count[k] <= 2'd0;
        sub_list[k] <= 12'd0;
        sub_mask[k] <= 8'd0;
      end
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (open_hit[k]) begin
          sub_valid[k] <= 1'b1;
          sub_complete[k] <= sub_close;
          sub_write[k] <= head_write;
          sub_entry[k] <= head_entry;
          sub_lba[k] <= head_lba;
          sub_blocks[k] <= {2'd0, grant_blocks};
          sub_count[k] <= 2'd0;
          sub_list[k] <= {9'd0, grant_page};
          sub_mask[k] <= 8'd1 << grant_page;
        end else if (extend_hit[k]) begin
          sub_complete[k] <= sub_close;
          sub_blocks[k] <= sub_blocks[k] + {2'd0, grant_blocks};
          sub_count[k] <= sub_count[k] + 2'd1;
          // next page slot by constant selects, as in the TLP receive ring
          case (sub_count[k])
            2'd0: sub_list[k][5:3] <= grant_page;
            2'd1: sub_list[k][8:6] <= grant_page;
            2'd2: sub_list[k][11:9] <= grant_page;
            default: ;
          endcase
          sub_mask[k] <= sub_mask[k] | (8'd1 << grant_page);
        end else if (start_hit[k]) begin
          sub_valid[k] <= 1'b0;
        end else if (sub_valid[k] && (entry_kill[sub_entry[k]] || pcie_resetting)) begin
          sub_valid[k] <= 1'b0;
        end
      end
    end
  end

  // pages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_write <= 8'd0;
      page_first <= 8'd0;
      page_last <= 8'd0;
      for (p = 0; p < 8; p = p + 1) begin
        page_state[p] <= PAGE_FREE;
        page_owner[p] <= {ENTRY_BITS{1'b0}};
        page_number[p] <= 4'd0;
        page_blocks[p] <= 4'd0;
        page_rest[p] <= 16'd0;
        page_slot[p] <= 5'd0;
      end
    end else begin
      for (p = 0; p < 8; p = p + 1) begin
        case (page_state[p])
          PAGE_FREE: begin
            if (grant_hit[p]) begin
              page_state[p] <= PAGE_GRANTED;
              page_owner[p] <= head_entry;
              page_write[p] <= head_write;
              page_number[p] <= head_number;
              page_first[p] <= head_first;
              page_last[p] <= grant_end;
              page_blocks[p] <= grant_blocks;
              page_rest[p] <= grant_rest;
            end
          end

          // An offered page stays until it is taken, since an offer cannot be withdrawn.
          PAGE_GRANTED: begin
            if (start_mask[p]) begin
              page_state[p] <= PAGE_ISSUED;
              page_slot[p] <= sq_tail;
            end else if (write_offer_fire && write_offered[p]) begin
              page_state[p] <= PAGE_FILLING;
            end else if (page_kill[p] && !write_offered[p]) begin
              page_state[p] <= PAGE_FREE;
            end
          end

          PAGE_FILLING: begin
            if (write_done_hit[p]) begin
              page_state[p] <= page_kill[p] ? PAGE_FREE : PAGE_FILLED;
            end else if (page_kill[p]) begin
              page_state[p] <= PAGE_DRAINING;
            end
          end

          PAGE_FILLED: begin
            if (start_mask[p]) begin
              page_state[p] <= PAGE_ISSUED;
              page_slot[p] <= sq_tail;
            end else if (page_kill[p]) begin
              page_state[p] <= PAGE_FREE;
            end
          end

          PAGE_ISSUED: begin
            if (pcie_resetting) begin
              page_state[p] <= PAGE_FREE;
            end else if (completion_valid && completion_pages[p]) begin
              page_state[p] <= (page_write[p] || completion_error || page_kill[p]) ? PAGE_FREE : PAGE_READY;
            end
          end

          PAGE_READY: begin
            if (read_offer_fire && read_offered[p]) begin
              page_state[p] <= PAGE_SENDING;
            end else if (page_kill[p] && !read_offered[p]) begin
              page_state[p] <= PAGE_FREE;
            end
          end

          PAGE_SENDING: begin
            if (read_done_hit[p]) begin
              page_state[p] <= PAGE_FREE;
            end
          end

          default: begin
            if (write_done_hit[p]) begin
              page_state[p] <= PAGE_FREE;
            end
          end
        endcase
      end
    end
  end

  // submission writer
  // Address and data follow the word counters, which move only at a grant, so they hold while
  // a request waits.
  wire [63:0] writer_page0 = {window_base, 1'b0, writer_list[2:0], 12'd0};
  wire [63:0] writer_page1 = {window_base, 1'b0, writer_list[5:3], 12'd0};
  wire [63:0] writer_list_address = {window_base, 4'ha, 1'b0, writer_slot, 6'd0};
  wire [63:0] writer_prp2 = (writer_count == 2'd0) ? 64'd0 : (writer_count == 2'd1) ? writer_page1 : writer_list_address;
  wire [5:0] writer_nlb = writer_blocks - 6'd1;
  wire [7:0] writer_opcode = writer_write ? 8'h01 : 8'h02;
  wire [1:0] writer_prp_total = writer_count[1] ? writer_count : 2'd0;

  always @* begin
    case (writer_sq_word)
      3'd0: builder_sq_data = {namespace_id, 11'd0, writer_slot, 8'd0, writer_opcode};
      3'd3: builder_sq_data = writer_page0;
      3'd4: builder_sq_data = writer_prp2;
      3'd5: builder_sq_data = {16'd0, writer_lba};
      3'd6: builder_sq_data = {48'd0, 10'd0, writer_nlb};
      default: builder_sq_data = 64'd0;
    endcase
  end

  wire [2:0] prp_page = (writer_prp_word == 2'd0) ? writer_list[5:3] : (writer_prp_word == 2'd1) ? writer_list[8:6] : writer_list[11:9];

  assign builder_sq_address = {writer_slot, writer_sq_word};
  assign builder_prp_address = {writer_slot, 1'b0, writer_prp_word};
  assign builder_prp_data = {window_base, 1'b0, prp_page, 12'd0};

  wire sq_last = builder_sq_request & builder_sq_grant & (writer_sq_word == 3'd7);
  wire prp_last = builder_prp_request & builder_prp_grant & (writer_prp_word + 2'd1 == writer_prp_total);
  wire sq_finished = sq_last | ~builder_sq_request;
  wire prp_finished = prp_last | ~builder_prp_request;
  wire writer_finish = writer_busy & sq_finished & prp_finished;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_tail <= 5'd0;
      sq_tail_next <= 5'd1;
      writer_busy <= 1'b0;
      writer_slot <= 5'd0;
      writer_write <= 1'b0;
      writer_lba <= 48'd0;
      writer_blocks <= 6'd0;
      writer_count <= 2'd0;
      writer_list <= 12'd0;
      writer_sq_word <= 3'd0;
      writer_prp_word <= 2'd0;
      builder_sq_request <= 1'b0;
      builder_prp_request <= 1'b0;
    end else if (pcie_resetting) begin
      sq_tail <= 5'd0;
      sq_tail_next <= 5'd1;
      writer_busy <= 1'b0;
      builder_sq_request <= 1'b0;
      builder_prp_request <= 1'b0;
    end else if (start_fire) begin
      writer_busy <= 1'b1;
      writer_slot <= sq_tail;
      writer_write <= sub_write[start_sub];
      writer_lba <= sub_lba[start_sub];
      writer_blocks <= sub_blocks[start_sub];
      writer_count <= sub_count[start_sub];
      writer_list <= sub_list[start_sub];
      writer_sq_word <= 3'd0;
      writer_prp_word <= 2'd0;
      builder_sq_request <= 1'b1;
      builder_prp_request <= sub_count[start_sub][1];
      sq_tail <= sq_tail_next;
      sq_tail_next <= (sq_tail_next == 5'd27) ? 5'd0 : sq_tail_next + 5'd1;
    end else begin
      if (builder_sq_request && builder_sq_grant) begin
        writer_sq_word <= writer_sq_word + 3'd1;
        if (writer_sq_word == 3'd7) begin
          builder_sq_request <= 1'b0;
        end
      end
      if (builder_prp_request && builder_prp_grant) begin
        writer_prp_word <= writer_prp_word + 2'd1;
        if (prp_last) begin
          builder_prp_request <= 1'b0;
        end
      end
      if (writer_finish) begin
        writer_busy <= 1'b0;
      end
    end
  end

  // SQ tail doorbell, at most one request pending and the newest tail kept beside it
  wire [4:0] finish_tail = (writer_slot == 5'd27) ? 5'd0 : writer_slot + 5'd1;
  wire doorbell_free = ~sq_doorbell_request | sq_doorbell_grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sq_doorbell_request <= 1'b0;
      sq_doorbell_value <= 16'd0;
      doorbell_pending <= 1'b0;
      doorbell_pending_value <= 5'd0;
    end else if (pcie_resetting) begin
      sq_doorbell_request <= 1'b0;
      doorbell_pending <= 1'b0;
    end else if (doorbell_free) begin
      if (writer_finish) begin
        sq_doorbell_request <= 1'b1;
        sq_doorbell_value <= {11'd0, finish_tail};
        doorbell_pending <= 1'b0;
      end else if (doorbell_pending) begin
        sq_doorbell_request <= 1'b1;
        sq_doorbell_value <= {11'd0, doorbell_pending_value};
        doorbell_pending <= 1'b0;
      end else begin
        sq_doorbell_request <= 1'b0;
      end
    end else if (writer_finish) begin
      doorbell_pending <= 1'b1;
      doorbell_pending_value <= finish_tail;
    end
  end

  // data-in phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_page_valid <= 1'b0;
      read_page_entry <= {ENTRY_BITS{1'b0}};
      read_page_index <= 3'd0;
      read_page_words <= 10'd0;
      read_page_first <= 1'b0;
      read_page_last <= 1'b0;
      read_page_discard <= 1'b0;
      phase_in_valid <= 1'b0;
      phase_in_entry <= {ENTRY_BITS{1'b0}};
      phase_in_next <= 4'd0;
      phase_in_closing <= 1'b0;
    end else begin
      if (read_load) begin
        read_page_valid <= 1'b1;
        if (phase_in_stop) begin
          read_page_entry <= phase_in_entry;
          read_page_index <= 3'd0;
          read_page_words <= 10'd0;
          read_page_first <= 1'b0;
          read_page_last <= 1'b1;
          read_page_discard <= 1'b1;
        end else begin
          read_page_entry <= page_owner[read_pick];
          read_page_index <= read_pick;
          read_page_words <= {page_blocks[read_pick][2:0], 7'd0};
          read_page_first <= page_first[read_pick];
          read_page_last <= page_last[read_pick];
          read_page_discard <= 1'b0;
        end
      end else if (read_offer_fire) begin
        read_page_valid <= 1'b0;
      end

      if (read_offer_fire) begin
        if (read_page_last) begin
          phase_in_valid <= 1'b0;
          phase_in_closing <= 1'b0;
        end else if (read_page_first) begin
          phase_in_valid <= 1'b1;
          phase_in_entry <= read_page_entry;
          phase_in_next <= 4'd1;
        end else begin
          phase_in_next <= phase_in_next + 4'd1;
        end
      end else if (phase_in_valid && entry_kill[phase_in_entry]) begin
        phase_in_closing <= 1'b1;
      end
    end
  end

  // data-out phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_page_valid <= 1'b0;
      write_page_entry <= {ENTRY_BITS{1'b0}};
      write_page_index <= 3'd0;
      write_page_words <= 10'd0;
      write_page_first <= 1'b0;
      write_page_last <= 1'b0;
      write_page_discard <= 1'b0;
      phase_out_valid <= 1'b0;
      phase_out_entry <= {ENTRY_BITS{1'b0}};
      phase_out_next <= 4'd0;
      phase_out_closing <= 1'b0;
      phase_out_left <= 16'd0;
    end else begin
      if (write_load) begin
        write_page_valid <= 1'b1;
        if (phase_out_stop) begin
          write_page_entry <= phase_out_entry;
          write_page_index <= 3'd0;
          write_page_words <= {discard_blocks[2:0], 7'd0};
          write_page_first <= 1'b0;
          write_page_last <= discard_small;
          write_page_discard <= 1'b1;
        end else begin
          write_page_entry <= page_owner[write_pick];
          write_page_index <= write_pick;
          write_page_words <= {page_blocks[write_pick][2:0], 7'd0};
          write_page_first <= page_first[write_pick];
          write_page_last <= page_last[write_pick];
          write_page_discard <= 1'b0;
        end
      end else if (write_offer_fire) begin
        write_page_valid <= 1'b0;
      end

      if (write_offer_fire) begin
        if (write_page_last) begin
          phase_out_valid <= 1'b0;
          phase_out_closing <= 1'b0;
        end else if (write_page_discard) begin
          phase_out_left <= phase_out_left - {12'd0, discard_blocks};
        end else begin
          phase_out_valid <= 1'b1;
          phase_out_entry <= write_page_entry;
          phase_out_next <= write_page_first ? 4'd1 : phase_out_next + 4'd1;
          phase_out_left <= page_rest[write_page_index];
        end
      end else if (phase_out_valid && entry_kill[phase_out_entry]) begin
        phase_out_closing <= 1'b1;
      end
    end
  end

  // retirement after ABORT TASK or a pcie soft reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_entry <= {ENTRY_BITS{1'b0}};
      retire_valid <= 1'b0;
      retire_entry <= {ENTRY_BITS{1'b0}};
      retire_kind <= 2'd0;
    end else if (retire_valid) begin
      if (retire_fire) begin
        retire_valid <= 1'b0;
      end
    end else if (|(entry_aborted | entry_reset)) begin
      if (scan_due) begin
        retire_valid <= 1'b1;
        retire_entry <= scan_entry;
        retire_kind <= entry_aborted[scan_entry] ? 2'd3 : 2'd2;
      end
      scan_entry <= (scan_entry == LAST_ENTRY) ? {ENTRY_BITS{1'b0}} : scan_entry + {{(ENTRY_BITS-1){1'b0}}, 1'b1};
    end
  end

  // activity
  // busy is high only in cycles in which a register of the builder would load: a command to take
  // from the queue, pages to grant, a sub-command, the writer, a page offer, a phase or page to end
  // after a kill, or the retirement scan. Commands at the SSD and pages that wait for their data
  // leave it low, since the completion, the done and the data phase come in through the unit wake.
  wire page_killed = |(page_kill & ~page_is_free);
  wire phase_in_kill = phase_in_valid & ~phase_in_closing & entry_kill[phase_in_entry];
  wire phase_out_kill = phase_out_valid & ~phase_out_closing & entry_kill[phase_out_entry];

  assign busy = wait_pop | (head_active & (head_killed | (|page_is_free))) | (|(entry_wanting & entry_kill))
              | (|entry_aborted) | (|entry_reset) | (|sub_valid) | writer_busy | builder_sq_request
              | builder_prp_request | sq_doorbell_request | doorbell_pending | read_page_valid | write_page_valid
              | read_load | write_load | phase_in_kill | phase_out_kill | page_killed | retire_valid;

endmodule
