// Data mover of the UAS unit on crossbar port U.
// READ pages are read one 64-bit word at a time into a four-word buffer and leave as two bus words,
// low half first, and WRITE pages are filled from pairs of data-out words. Between the engine's READ
// phases it also runs the short data-in phases of INQUIRY and READ CAPACITY, which wait in arrival
// order with a queue slot for every tag entry. An ABORT TASK closes the
// data phases of its entry: buffered words are dropped and an open data-in phase ends with an empty
// last word when its last word has not been handed over yet. Its data-out space on the USB side is
// withdrawn, and data-out words are dropped up to the marker that the USB side returns for it. A usb
// reset cuts an open data-out phase, and the engine then ends that WRITE with ABORTED COMMAND. It also
// cuts a data-in phase whose ready IU has been handed over and whose end has not yet reached the bus:
// the phase then ends with an empty last word after the reset, and its command with ABORTED COMMAND.

module uas_data_mover #(
  parameter TAG_ENTRIES = 32,
  parameter ENTRY_BITS = 5
) (
  input                        clk,
  input                        rst_n,
  input                        clock_enable,
  input                        usb_resetting,

  input                        read_page_valid,
  output                       read_page_ready,
  input      [ENTRY_BITS-1:0]  read_page_entry,
  input      [2:0]             read_page_index,
  input      [9:0]             read_page_words,
  input                        read_page_first,
  input                        read_page_last,
  input                        read_page_discard,
  output reg                   read_done_valid,
  input                        read_done_ready,
  output reg [2:0]             read_done_index,

  input                        write_page_valid,
  output                       write_page_ready,
  input      [ENTRY_BITS-1:0]  write_page_entry,
  input      [2:0]             write_page_index,
  input      [9:0]             write_page_words,
  input                        write_page_first,
  input                        write_page_last,
  input                        write_page_discard,
  output reg                   write_done_valid,
  input                        write_done_ready,
  output reg [2:0]             write_done_index,

  output                       u_request,
  input                        u_grant,
  output                       u_write,
  output     [11:0]            u_address,
  output     [63:0]            u_write_data,
  output     [7:0]             u_byte_enable,
  input                        u_read_valid,
  input      [63:0]            u_read_data,

  output                       data_in_valid,
  input                        data_in_ready,
  output     [31:0]            data_in_word,
  output                       data_in_last,
  output                       data_in_empty,

  input                        data_out_valid,
  output                       data_out_ready,
  input      [31:0]            data_out_word,
  input                        data_out_marker,
  output                       data_out_allow_valid,
  input                        data_out_allow_ready,
  output     [9:0]             data_out_allow_words,
  output                       data_out_allow_withdraw,

  output                       ready_iu_valid,
  input                        ready_iu_ready,
  output                       ready_iu_write,
  output     [15:0]            ready_iu_tag,

  output     [ENTRY_BITS-1:0]  ready_entry,
  input      [15:0]            ready_tag,
  input      [TAG_ENTRIES-1:0] entry_aborted_mask,
  output reg                   ended_valid,
  output reg [ENTRY_BITS-1:0]  ended_entry,

  input                        own_request_valid,
  output                       own_request_ready,
  input      [ENTRY_BITS-1:0]  own_request_entry,
  input                        own_request_capacity,
  input                        own_request_sixteen,
  input      [3:0]             own_request_words,
  output reg                   own_finished,
  output reg [ENTRY_BITS-1:0]  own_finished_entry,
  input      [287:0]           inquiry_data,
  input      [47:0]            capacity,

  input                        cancel_valid,
  input      [ENTRY_BITS-1:0]  cancel_entry,
  output                       cancel_done,

  output reg                   cut_valid,
  input                        cut_ready,
  output reg [ENTRY_BITS-1:0]  cut_entry,

  input                        order_queued,
  output reg                   in_cut_valid,
  output reg [ENTRY_BITS-1:0]  in_cut_entry,
  output reg                   in_end_wait,
  output reg [ENTRY_BITS-1:0]  in_end_owner,
  output reg                   in_next_ready,
  output reg [ENTRY_BITS-1:0]  in_next_owner,

  output reg                   in_open,
  output reg [ENTRY_BITS-1:0]  in_owner,
  output reg                   out_open,
  output reg [ENTRY_BITS-1:0]  out_owner,
  output                       busy
);

  localparam CLOSE_IDLE = 2'd0;
  localparam CLOSE_FLUSH = 2'd1;
  localparam CLOSE_END = 2'd2;

  // data-in phase state
  reg              in_bus_open;
  reg              in_ready_request;
  reg [1:0]        close_state;
  reg              zlp_pending;

  reg              rpage_active;
  reg [2:0]        rpage_index;
  reg [9:0]        rpage_reads_left;
  reg [8:0]        rpage_address;
  reg              rpage_last;

  // own phase state
  reg [TAG_ENTRIES-1:0] own_queue_valid;
  reg [ENTRY_BITS-1:0]  own_queue_entry [0:TAG_ENTRIES-1];
  reg [TAG_ENTRIES-1:0] own_queue_capacity;
  reg [TAG_ENTRIES-1:0] own_queue_sixteen;
  reg [3:0]             own_queue_words [0:TAG_ENTRIES-1];
  reg                  own_active;
  reg [ENTRY_BITS-1:0] own_entry;
  reg                  own_capacity;
  reg                  own_sixteen;
  reg [3:0]            own_words;
  reg [3:0]            own_count;
  reg                  own_cancelled;

  // crossbar request and read return
  reg        request_valid;
  reg        request_write;
  reg [11:0] request_address;
  reg [63:0] request_data;
  reg        request_final;
  reg        prefer_write;
  reg [2:0]  return_valid;
  reg [2:0]  return_final;

  // read buffer
  reg [63:0] buffer_data [0:3];
  reg [3:0]  buffer_final;
  reg [3:0]  buffer_empty;
  reg [1:0]  buffer_write_pointer;
  reg [1:0]  buffer_read_pointer;
  reg [2:0]  buffer_count;
  reg        buffer_half;

  // data-in output register
  reg        out_word_valid;
  reg [31:0] out_word;
  reg        out_word_last;
  reg        out_word_empty;
  reg        out_word_own;
  reg        out_word_cut;

  // data-out state
  reg              out_bus_open;
  reg              out_ready_request;
  reg              wpage_active;
  reg [2:0]        wpage_index;
  reg [10:0]       wpage_words_left;
  reg [8:0]        wpage_address;
  reg              wpage_discard;
  reg              wpage_last;
  reg              low_valid;
  reg [31:0]       low_word;
  reg              pair_valid;
  reg [63:0]       pair_data;
  reg [11:0]       pair_address;

  // withdrawal of data-out space after an abort, and the phase cut by a usb reset
  reg              withdraw_pending;
  reg              drain_active;
  reg              cut_active;

  // data-in end on its way to the bus, and the READ cut by a usb reset
  reg                  usb_resetting_d;
  reg                  usb_resetting_q;
  reg                  in_end_status;
  reg                  in_next_status;
  reg                  in_cut_later;
  reg                  read_cut_active;
  reg [ENTRY_BITS-1:0] read_cut_entry;

  // ready IU register
  reg        ready_valid;
  reg        ready_write;
  reg [15:0] ready_tag_q;

  // cancel hits
  reg [TAG_ENTRIES-1:0] own_queue_match;
  integer i;

  always @* begin
    for (i = 0; i < TAG_ENTRIES; i = i + 1) begin
      own_queue_match[i] = cancel_valid & own_queue_valid[i] & (own_queue_entry[i] == cancel_entry);
    end
  end

  wire cancel_in = cancel_valid & in_open & (in_owner == cancel_entry);
  wire cancel_own = cancel_valid & own_active & (own_entry == cancel_entry) & ~own_cancelled;
  wire cancel_out = cancel_valid & out_open & (out_owner == cancel_entry);
  wire cut_out = usb_resetting & out_open;
  wire close_out = cancel_out | cut_out;

  // data-in cuts, taken in the first cycle of a usb reset. One empty last word closes what the bus may
  // hold open: the phase whose ready IU was handed over, or else the unconfirmed end. Its command and
  // every command whose end was unconfirmed end with ABORTED COMMAND. A phase that an abort is closing
  // is cut as well, since the output register may still hold one of its data words.
  wire reset_start = usb_resetting_d & ~usb_resetting_q;
  wire in_ready_wait = in_ready_request | (ready_valid & ~ready_write);
  wire cut_in = reset_start & in_open & ~in_ready_wait;
  wire cut_own = reset_start & own_active & ~in_ready_wait;
  wire cut_phase = cut_in | cut_own;
  wire cut_end = reset_start & in_end_wait & ~cut_phase;
  wire cut_any = cut_phase | cut_end;
  wire report_end = reset_start & in_end_wait & in_end_status & ~entry_aborted_mask[in_end_owner];
  wire report_next = reset_start & in_next_ready & ~cut_phase & in_next_status
                   & ~entry_aborted_mask[in_next_owner];
  wire report_phase = cut_phase | report_next;
  wire [ENTRY_BITS-1:0] phase_entry = cut_own ? own_entry : cut_in ? in_owner : in_next_owner;

  assign cancel_done = cancel_valid
                     & ~(in_open & (in_owner == cancel_entry))
                     & ~(|own_queue_match)
                     & ~(own_active & (own_entry == cancel_entry))
                     & ~(out_open & (out_owner == cancel_entry));

  // handshakes
  wire data_in_take = out_word_valid & data_in_ready;
  // While a data-in end is on its way to the bus, only the next read-ready IU is handed over, so the
  // order queue empties once that end and the next phase's start have been written. An end counts
  // as unconfirmed too while an empty last word waits in the output register, and a read-ready IU
  // waits behind it.
  wire empty_in_output = out_word_valid & out_word_empty;
  wire ready_offer = ready_valid & (ready_write ? ~in_end_wait : ~empty_in_output);
  wire ready_take = ready_offer & ready_iu_ready;
  wire end_confirmed = in_end_wait & ~usb_resetting & ~order_queued & ~empty_in_output;
  wire reads_pending = (|return_valid) | (request_valid & ~request_write);
  wire phase_end = data_in_take & out_word_last & ~out_word_own & ~out_word_cut;
  wire own_end = data_in_take & out_word_last & out_word_own;
  wire final_in_output = out_word_valid & out_word_last & ~out_word_own;

  // own phase start
  // A phase does not start while a cancel may remove a queued one, so that the queue moves by one
  // slot at most.
  wire own_pending = own_queue_valid[0];
  wire own_start = own_pending & ~own_active & ~in_open & ~rpage_active & ~zlp_pending & ~cancel_valid;

  assign own_request_ready = clock_enable;

  // read page intake
  // A new phase's first page is never dropped for the cut READ, whose entry may be in use again.
  wire read_cut = read_cut_active & (read_cut_entry == read_page_entry) & ~read_page_first;
  wire read_drop = entry_aborted_mask[read_page_entry] | read_cut;

  assign read_page_ready = clock_enable & ~rpage_active & ~read_done_valid & ~own_active & ~own_start
                         & ~zlp_pending & (close_state == CLOSE_IDLE)
                         & (~read_page_first | ~in_open);

  wire read_take = read_page_valid & read_page_ready;
  wire read_opens = read_page_first & ~read_drop & ~read_page_discard;
  wire read_has_data = ~read_drop & ~read_page_discard;
  wire read_ends_empty = read_page_last & (read_drop | read_page_discard) & in_open
                       & (in_owner == read_page_entry);

  // read issue, against four buffer credits
  wire [2:0] returns_in_flight = {2'b00, return_valid[0]} + {2'b00, return_valid[1]}
                               + {2'b00, return_valid[2]};
  wire [2:0] committed = buffer_count + returns_in_flight
                       + {2'b00, request_valid & ~request_write};
  wire read_wanted = rpage_active & (rpage_reads_left != 10'd0) & (close_state == CLOSE_IDLE)
                   & (committed < 3'd4);

  wire request_free = ~request_valid | u_grant;
  wire load_read = request_free & read_wanted & (~pair_valid | ~prefer_write);
  wire load_write = request_free & pair_valid & (~read_wanted | prefer_write);
  wire read_accepted = request_valid & u_grant & ~request_write;

  wire rpage_complete = rpage_active & (rpage_reads_left == 10'd0) & ~reads_pending;

  // close of an aborted data-in phase
  wire flush_over = (close_state == CLOSE_FLUSH) & ~reads_pending;
  wire zlp_write = zlp_pending & ~reads_pending & (close_state != CLOSE_FLUSH)
                 & (buffer_count != 3'd4);

  // output word sources
  wire output_free = ~out_word_valid | data_in_take;
  wire own_word_ready = own_active & ~in_ready_wait & (own_count != own_words);
  wire buffer_ready = (buffer_count != 3'd0) & ~in_ready_wait & (close_state != CLOSE_FLUSH);
  wire load_own = output_free & own_word_ready;
  wire load_buffer = output_free & buffer_ready & ~own_active;

  wire [63:0] head_data = buffer_data[buffer_read_pointer];
  wire        head_final = buffer_final[buffer_read_pointer];
  wire        head_empty = buffer_empty[buffer_read_pointer];
  wire        head_done = load_buffer & (head_empty | buffer_half);

  // own phase words
  // CAPACITY - 1 is built in 16-bit pieces, each taking the borrow of the piece below through a
  // register, so that no borrow chain is longer than 16 bits. The registers settle in the first two
  // cycles that the unit is clocked after a CAPACITY write, long before a data-in phase can open.
  reg  [1:0]  capacity_borrow;
  wire [16:0] last_block_bits_0 = {1'b0, capacity[15:0]} - 17'd1;
  wire [16:0] last_block_bits_16 = {1'b0, capacity[31:16]} - {16'd0, capacity_borrow[0]};
  wire [15:0] last_block_high = capacity[47:32] - {15'd0, capacity_borrow[1]};
  wire [31:0] last_block_low = {last_block_bits_16[15:0], last_block_bits_0[15:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capacity_borrow <= 2'b00;
    end else begin
      capacity_borrow <= {last_block_bits_16[16], last_block_bits_0[16]};
    end
  end

  wire        last_block_clipped = ~own_sixteen & (capacity[47:32] != 16'h0000);
  wire [31:0] last_block = last_block_low | {32{last_block_clipped}};
  wire [31:0] last_block_word = {last_block[7:0], last_block[15:8], last_block[23:16], last_block[31:24]};
  wire [31:0] last_block_high_word = {last_block_high[7:0], last_block_high[15:8], 16'h0000};
  reg  [31:0] capacity_word;

  always @* begin
    case ({own_sixteen, own_count})
      5'h00: capacity_word = last_block_word;
      5'h01: capacity_word = 32'h0002_0000;
      5'h10: capacity_word = last_block_high_word;
      5'h11: capacity_word = last_block_word;
      5'h12: capacity_word = 32'h0002_0000;
      default: capacity_word = 32'd0;
    endcase
  end

  // The count runs past the nine INQUIRY words only after the phase, so the padding is never sent.
  wire [511:0] inquiry_padded = {224'd0, inquiry_data};
  wire [31:0] inquiry_word = inquiry_padded[own_count * 32 +: 32];
  wire [31:0] own_word = own_capacity ? capacity_word : inquiry_word;

  // ready IU selection
  wire in_ready_blocked = (close_state != CLOSE_IDLE) | cancel_in | cancel_own;
  wire load_in_ready = ~ready_valid & in_ready_request & ~in_ready_blocked & ~(in_end_wait & in_next_ready);
  wire load_out_ready = ~ready_valid & ~load_in_ready & out_ready_request & ~close_out;

  assign ready_entry = load_in_ready ? (own_active ? own_entry : in_owner) : out_owner;

  // write page intake
  // A new phase's first page is never taken for the cut phase, whose entry may be in use again.
  wire write_cut = cut_active & (cut_entry == write_page_entry) & ~write_page_first;
  wire write_drop = entry_aborted_mask[write_page_entry] | write_cut;
  wire write_bus_open = write_page_first ? ~write_page_discard : out_bus_open;
  wire write_reads_words = ~write_drop & (~write_page_discard | write_bus_open);
  wire write_page_free = ~wpage_active & ~write_done_valid & ~drain_active & ~withdraw_pending;

  // A page whose words are read grants them to the USB side in the cycle it is accepted, so the
  // bus is never read ahead of page space. clock_enable keeps the grant from going out twice while
  // the unit's clock is stopped.
  wire allowance_pending = write_page_valid & write_page_free & write_reads_words;

  assign data_out_allow_valid = clock_enable & (allowance_pending | withdraw_pending);
  assign data_out_allow_words = withdraw_pending ? 10'd0 : write_page_words;
  assign data_out_allow_withdraw = withdraw_pending;
  assign write_page_ready = clock_enable & write_page_free & (data_out_allow_ready | ~write_reads_words);

  wire write_take = write_page_valid & write_page_ready;
  wire [10:0] write_words = (write_page_words == 10'd0) ? 11'd1024 : {1'b0, write_page_words};
  wire withdraw_sent = withdraw_pending & clock_enable & data_out_allow_ready;

  assign data_out_ready = clock_enable & (drain_active | (wpage_active & (wpage_words_left != 11'd0)
                        & (wpage_discard | ~low_valid | ~pair_valid)));

  wire data_out_take = data_out_valid & data_out_ready & ~drain_active;
  wire drain_end = data_out_valid & data_out_marker & clock_enable & drain_active;
  wire wpage_complete = wpage_active & (wpage_words_left == 11'd0) & ~low_valid & ~pair_valid
                      & ~(request_valid & request_write);

  // page intake and read issue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpage_active <= 1'b0;
      rpage_index <= 3'd0;
      rpage_reads_left <= 10'd0;
      rpage_address <= 9'd0;
      rpage_last <= 1'b0;
    end else if (read_take & read_has_data) begin
      rpage_active <= 1'b1;
      rpage_index <= read_page_index;
      rpage_reads_left <= (read_page_words == 10'd0) ? 10'd512 : {1'b0, read_page_words[9:1]};
      rpage_address <= 9'd0;
      rpage_last <= read_page_last;
    end else if ((cancel_in & (close_state == CLOSE_IDLE)) | cut_in) begin
      rpage_reads_left <= 10'd0;
    end else if (load_read) begin
      rpage_reads_left <= rpage_reads_left - 10'd1;
      rpage_address <= rpage_address + 9'd1;
    end else if (rpage_complete) begin
      rpage_active <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_valid <= 1'b0;
      read_done_index <= 3'd0;
    end else if (read_take & read_drop & ~read_page_discard) begin
      read_done_valid <= 1'b1;
      read_done_index <= read_page_index;
    end else if (rpage_complete) begin
      read_done_valid <= 1'b1;
      read_done_index <= rpage_index;
    end else if (read_done_ready) begin
      read_done_valid <= 1'b0;
    end
  end

  // data-in phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_open <= 1'b0;
      in_owner <= {ENTRY_BITS{1'b0}};
      in_bus_open <= 1'b0;
    end else if (read_take & read_opens) begin
      in_open <= 1'b1;
      in_owner <= read_page_entry;
      in_bus_open <= 1'b1;
    end else if (phase_end) begin
      in_open <= 1'b0;
      in_bus_open <= 1'b0;
    end else if (read_take & read_ends_empty & ~in_bus_open) begin
      in_open <= 1'b0;
    end else if (flush_over & in_ready_request) begin
      in_open <= 1'b0;
      in_bus_open <= 1'b0;
    end else if (flush_over & ~in_bus_open) begin
      in_open <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_state <= CLOSE_IDLE;
    end else if ((cancel_in & (close_state == CLOSE_IDLE)) | cut_in) begin
      close_state <= CLOSE_FLUSH;
    end else if (flush_over) begin
      close_state <= (in_bus_open & ~in_ready_request) ? CLOSE_END : CLOSE_IDLE;
    end else if (phase_end) begin
      close_state <= CLOSE_IDLE;
    end
  end

  // An empty last word follows the data already handed over, once no read is in flight.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zlp_pending <= 1'b0;
    end else if (cut_in) begin
      zlp_pending <= 1'b0;
    end else if (read_take & read_ends_empty & in_bus_open) begin
      zlp_pending <= 1'b1;
    end else if (flush_over & in_bus_open & ~in_ready_request & ~final_in_output) begin
      zlp_pending <= 1'b1;
    end else if (zlp_write) begin
      zlp_pending <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_request <= 1'b0;
    end else if ((read_take & read_opens) | own_start) begin
      in_ready_request <= 1'b1;
    end else if (load_in_ready | flush_over | cancel_own) begin
      in_ready_request <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_valid <= 1'b0;
      ended_entry <= {ENTRY_BITS{1'b0}};
    end else if (phase_end | ended_valid) begin
      ended_valid <= phase_end;
      ended_entry <= in_owner;
    end
  end

  // own phase queue
  // The head leaves at its start and a cancelled phase at its cancel, and the slots above shift down.
  wire own_request_take = own_request_valid & own_request_ready;
  reg [TAG_ENTRIES-1:0] own_queue_shift;
  reg [TAG_ENTRIES-1:0] own_queue_shifted;
  reg [TAG_ENTRIES-1:0] own_queue_push;

  always @* begin
    own_queue_shift[0] = own_start | own_queue_match[0];
    for (i = 1; i < TAG_ENTRIES; i = i + 1) begin
      own_queue_shift[i] = own_queue_shift[i-1] | own_queue_match[i];
    end
    for (i = 0; i < TAG_ENTRIES - 1; i = i + 1) begin
      own_queue_shifted[i] = own_queue_shift[i] ? own_queue_valid[i+1] : own_queue_valid[i];
    end
    own_queue_shifted[TAG_ENTRIES-1] = ~own_queue_shift[TAG_ENTRIES-1] & own_queue_valid[TAG_ENTRIES-1];

    own_queue_push[0] = own_request_take & ~own_queue_shifted[0];
    for (i = 1; i < TAG_ENTRIES; i = i + 1) begin
      own_queue_push[i] = own_request_take & ~own_queue_shifted[i] & own_queue_shifted[i-1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_queue_valid <= {TAG_ENTRIES{1'b0}};
    end else if (own_request_take | (|own_queue_shift)) begin
      own_queue_valid <= own_queue_shifted | own_queue_push;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_queue_capacity <= {TAG_ENTRIES{1'b0}};
      own_queue_sixteen <= {TAG_ENTRIES{1'b0}};
      for (i = 0; i < TAG_ENTRIES; i = i + 1) begin
        own_queue_entry[i] <= {ENTRY_BITS{1'b0}};
        own_queue_words[i] <= 4'd0;
      end
    end else begin
      for (i = 0; i < TAG_ENTRIES - 1; i = i + 1) begin
        if (own_queue_push[i]) begin
          own_queue_entry[i] <= own_request_entry;
          own_queue_capacity[i] <= own_request_capacity;
          own_queue_sixteen[i] <= own_request_sixteen;
          own_queue_words[i] <= own_request_words;
        end else if (own_queue_shift[i]) begin
          own_queue_entry[i] <= own_queue_entry[i+1];
          own_queue_capacity[i] <= own_queue_capacity[i+1];
          own_queue_sixteen[i] <= own_queue_sixteen[i+1];
          own_queue_words[i] <= own_queue_words[i+1];
        end
      end
      if (own_queue_push[TAG_ENTRIES-1]) begin
        own_queue_entry[TAG_ENTRIES-1] <= own_request_entry;
        own_queue_capacity[TAG_ENTRIES-1] <= own_request_capacity;
        own_queue_sixteen[TAG_ENTRIES-1] <= own_request_sixteen;
        own_queue_words[TAG_ENTRIES-1] <= own_request_words;
      end
    end
  end

  // own phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_active <= 1'b0;
      own_entry <= {ENTRY_BITS{1'b0}};
      own_capacity <= 1'b0;
      own_sixteen <= 1'b0;
      own_words <= 4'd0;
      own_count <= 4'd0;
      own_cancelled <= 1'b0;
    end else if (own_start) begin
      own_active <= 1'b1;
      own_entry <= own_queue_entry[0];
      own_capacity <= own_queue_capacity[0];
      own_sixteen <= own_queue_sixteen[0];
      own_words <= own_queue_words[0];
      own_count <= 4'd0;
      own_cancelled <= 1'b0;
    end else if (cancel_own) begin
      own_cancelled <= 1'b1;
      own_active <= ~in_ready_request;
    end else if (cut_own) begin
      own_count <= own_words;
    end else if (own_end) begin
      own_active <= 1'b0;
    end else if (load_own) begin
      own_count <= own_cancelled ? own_words : own_count + 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_finished <= 1'b0;
      own_finished_entry <= {ENTRY_BITS{1'b0}};
    end else if (own_end | own_finished) begin
      own_finished <= own_end & ~own_cancelled;
      own_finished_entry <= own_entry;
    end
  end

  // crossbar request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_address <= 12'd0;
      request_final <= 1'b0;
      prefer_write <= 1'b0;
    end else if (load_read) begin
      request_valid <= 1'b1;
      request_write <= 1'b0;
      request_address <= {rpage_index, rpage_address};
      request_final <= rpage_last & (rpage_reads_left == 10'd1);
      prefer_write <= 1'b1;
    end else if (load_write) begin
      request_valid <= 1'b1;
      request_write <= 1'b1;
      request_address <= pair_address;
      prefer_write <= 1'b0;
    end else if (u_grant) begin
      request_valid <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= 64'd0;
    end else if (load_write) begin
      request_data <= pair_data;
    end
  end

  assign u_request = request_valid;
  assign u_write = request_write;
  assign u_address = request_address;
  assign u_write_data = request_data;
  assign u_byte_enable = 8'hFF;

  // Read data returns exactly three cycles after the grant.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
      return_final <= 3'd0;
    end else if (read_accepted | (|return_valid)) begin
      return_valid <= {return_valid[1:0], read_accepted};
      return_final <= {return_final[1:0], request_final};
    end
  end

  // read buffer
  wire buffer_write = (u_read_valid & (close_state != CLOSE_FLUSH)) | zlp_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      buffer_half <= 1'b0;
    end else if (close_state == CLOSE_FLUSH) begin
      buffer_write_pointer <= 2'd0;
      buffer_read_pointer <= 2'd0;
      buffer_count <= 3'd0;
      buffer_half <= 1'b0;
    end else if (buffer_write | load_buffer) begin
      if (buffer_write) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (head_done) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      if (load_buffer) begin
        buffer_half <= ~head_done;
      end
      buffer_count <= buffer_count + {2'b00, buffer_write} - {2'b00, head_done};
    end
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : buffer_slot
      wire write_here = buffer_write & (buffer_write_pointer == g);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          buffer_data[g] <= 64'd0;
          buffer_final[g] <= 1'b0;
          buffer_empty[g] <= 1'b0;
        end else if (write_here) begin
          buffer_data[g] <= u_read_data;
          buffer_final[g] <= zlp_write | return_final[2];
          buffer_empty[g] <= zlp_write;
        end
      end
    end
  endgenerate

  // data-in output register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word_valid <= 1'b0;
      out_word <= 32'd0;
      out_word_last <= 1'b0;
      out_word_empty <= 1'b0;
      out_word_own <= 1'b0;
      out_word_cut <= 1'b0;
    end else if (cut_any) begin
      out_word_valid <= 1'b1;
      out_word <= 32'd0;
      out_word_last <= 1'b1;
      out_word_empty <= 1'b1;
      out_word_own <= cut_own;
      out_word_cut <= cut_end;
    end else if (load_own) begin
      out_word_valid <= 1'b1;
      out_word <= own_cancelled ? 32'd0 : own_word;
      out_word_last <= own_cancelled | (own_count == own_words - 4'd1);
      out_word_empty <= own_cancelled;
      out_word_own <= 1'b1;
      out_word_cut <= 1'b0;
    end else if (load_buffer) begin
      out_word_valid <= 1'b1;
      out_word <= (buffer_half | head_empty) ? head_data[63:32] & {32{~head_empty}} : head_data[31:0];
      out_word_last <= head_final & (buffer_half | head_empty);
      out_word_empty <= head_empty;
      out_word_own <= 1'b0;
      out_word_cut <= 1'b0;
    end else if (data_in_take) begin
      out_word_valid <= 1'b0;
    end
  end

  assign data_in_valid = out_word_valid;
  assign data_in_word = out_word;
  assign data_in_last = out_word_last;
  assign data_in_empty = out_word_empty;

  // ready IUs, read-ready first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_write <= 1'b0;
      ready_tag_q <= 16'd0;
    end else if (load_in_ready | load_out_ready) begin
      ready_valid <= 1'b1;
      ready_write <= ~load_in_ready;
      ready_tag_q <= ready_tag;
    end else if (ready_take | (cut_out & ready_write)) begin
      ready_valid <= 1'b0;
    end
  end

  assign ready_iu_valid = ready_offer;
  assign ready_iu_write = ready_write;
  assign ready_iu_tag = ready_tag_q;

  // data-out phase
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_open <= 1'b0;
      out_owner <= {ENTRY_BITS{1'b0}};
      out_bus_open <= 1'b0;
    end else if (write_take & ~write_drop & write_page_first) begin
      out_open <= 1'b1;
      out_owner <= write_page_entry;
      out_bus_open <= ~write_page_discard;
    end else if (close_out) begin
      out_open <= 1'b0;
      out_bus_open <= 1'b0;
    end else if (write_take & write_drop & write_page_last & out_open
                 & (out_owner == write_page_entry)) begin
      out_open <= 1'b0;
      out_bus_open <= 1'b0;
    end else if (wpage_complete & wpage_last) begin
      out_open <= 1'b0;
      out_bus_open <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ready_request <= 1'b0;
    end else if (write_take & ~write_drop & write_page_first & ~write_page_discard) begin
      out_ready_request <= 1'b1;
    end else if (load_out_ready | close_out) begin
      out_ready_request <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wpage_active <= 1'b0;
      wpage_index <= 3'd0;
      wpage_words_left <= 11'd0;
      wpage_address <= 9'd0;
      wpage_discard <= 1'b0;
      wpage_last <= 1'b0;
    end else if (write_take & ~write_drop) begin
      wpage_active <= 1'b1;
      wpage_index <= write_page_index;
      wpage_words_left <= (write_page_discard & ~write_bus_open) ? 11'd0 : write_words;
      wpage_address <= 9'd0;
      wpage_discard <= write_page_discard;
      wpage_last <= write_page_last;
    end else if (close_out) begin
      wpage_words_left <= 11'd0;
    end else if (data_out_take) begin
      wpage_words_left <= wpage_words_left - 11'd1;
      if (~wpage_discard & low_valid) begin
        wpage_address <= wpage_address + 9'd1;
      end
    end else if (wpage_complete) begin
      wpage_active <= 1'b0;
    end
  end

  // word pairs, low half first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else if (close_out) begin
      low_valid <= 1'b0;
    end else if (data_out_take & ~wpage_discard) begin
      low_valid <= ~low_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (close_out) begin
      pair_valid <= 1'b0;
    end else if (data_out_take & ~wpage_discard & low_valid) begin
      pair_valid <= 1'b1;
    end else if (load_write) begin
      pair_valid <= 1'b0;
    end
  end

  // The low word and the pair each have a clock gate of their own, open only in their write cycle,
  // so they load on every edge that the gate passes.
  wire low_write = ~close_out & data_out_take & ~wpage_discard;
  wire pair_write = low_write & low_valid;
  wire low_clk;
  wire pair_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_write),
    .test_enable (1'b0),
    .gated_clk   (low_clk)
  );

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_write),
    .test_enable (1'b0),
    .gated_clk   (pair_clk)
  );

  always @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= 32'd0;
    end else begin
      low_word <= data_out_word;
    end
  end

  always @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_data <= 64'd0;
      pair_address <= 12'd0;
    end else begin
      pair_data <= {data_out_word, low_word};
      pair_address <= {wpage_index, wpage_address};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done_valid <= 1'b0;
      write_done_index <= 3'd0;
    end else if (write_take & write_drop & ~write_page_discard) begin
      write_done_valid <= 1'b1;
      write_done_index <= write_page_index;
    end else if (wpage_complete & ~wpage_discard) begin
      write_done_valid <= 1'b1;
      write_done_index <= wpage_index;
    end else if (write_done_ready) begin
      write_done_valid <= 1'b0;
    end
  end

  // After an abort the USB side's space is withdrawn and the words read before that are dropped. A usb
  // reset empties both sides of the crossing, so no marker comes and nothing is left to drop.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      withdraw_pending <= 1'b0;
    end else if (usb_resetting) begin
      withdraw_pending <= 1'b0;
    end else if (cancel_out) begin
      withdraw_pending <= 1'b1;
    end else if (withdraw_sent) begin
      withdraw_pending <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
    end else if (usb_resetting) begin
      drain_active <= 1'b0;
    end else if (cancel_out) begin
      drain_active <= 1'b1;
    end else if (drain_end) begin
      drain_active <= 1'b0;
    end
  end

  // phase cut by a usb reset, and its report to the engine
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_active <= 1'b0;
    end else if (cut_out) begin
      cut_active <= 1'b1;
    end else if (write_take & (write_page_first | (write_page_last & (write_page_entry == cut_entry)))) begin
      cut_active <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
      cut_entry <= {ENTRY_BITS{1'b0}};
    end else if (cut_out) begin
      cut_valid <= 1'b1;
      cut_entry <= out_owner;
    end else if (cut_ready) begin
      cut_valid <= 1'b0;
    end
  end

  // The reset's start is found between two registers of this clock, one cycle late, since
  // usb_resetting comes from a reset net and can change at the edge that samples it. The crossing's
  // core half is in reset by then and takes no data-in word.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usb_resetting_d <= 1'b0;
      usb_resetting_q <= 1'b0;
    end else begin
      usb_resetting_d <= usb_resetting;
      usb_resetting_q <= usb_resetting_d;
    end
  end

  // A data-in end stays unconfirmed until the order queue has emptied, since its entry there leaves
  // only once the end is on the bus. The status of its command stays queued meanwhile, and so does
  // that of the next phase's command, which is tracked apart.
  wire end_handed = phase_end | own_end;
  wire end_restart = ~in_end_wait | end_confirmed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_end_wait <= 1'b0;
      in_end_owner <= {ENTRY_BITS{1'b0}};
      in_end_status <= 1'b0;
    end else if (end_handed & end_restart) begin
      in_end_wait <= 1'b1;
      in_end_owner <= phase_end ? in_owner : own_entry;
      in_end_status <= phase_end ? ~entry_aborted_mask[in_owner] : ~own_cancelled;
    end else if (in_end_wait) begin
      in_end_wait <= ~end_confirmed;
      in_end_status <= in_end_status & ~entry_aborted_mask[in_end_owner];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_next_ready <= 1'b0;
      in_next_owner <= {ENTRY_BITS{1'b0}};
      in_next_status <= 1'b0;
    end else if (end_confirmed) begin
      in_next_ready <= 1'b0;
    end else if (ready_take & ~ready_write & in_end_wait) begin
      in_next_ready <= 1'b1;
      in_next_owner <= own_active ? own_entry : in_owner;
      in_next_status <= 1'b1;
    end else if (in_next_ready) begin
      in_next_status <= in_next_status & ~entry_aborted_mask[in_next_owner];
    end
  end

  // the cut commands' reports, for their status, one per cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cut_valid <= 1'b0;
      in_cut_entry <= {ENTRY_BITS{1'b0}};
      in_cut_later <= 1'b0;
    end else if (reset_start) begin
      in_cut_valid <= report_phase | report_end;
      in_cut_entry <= report_phase ? phase_entry : in_end_owner;
      in_cut_later <= report_phase & report_end;
    end else if (in_cut_valid) begin
      in_cut_valid <= in_cut_later;
      in_cut_entry <= in_end_owner;
      in_cut_later <= 1'b0;
    end
  end

  // later pages of the cut READ are released unread
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cut_active <= 1'b0;
      read_cut_entry <= {ENTRY_BITS{1'b0}};
    end else if (cut_in) begin
      read_cut_active <= 1'b1;
      read_cut_entry <= in_owner;
    end else if (read_take & (read_page_first | (read_page_last & (read_page_entry == read_cut_entry)))) begin
      read_cut_active <= 1'b0;
    end
  end

  assign busy = rpage_active | read_done_valid | in_open | in_ready_request | zlp_pending
              | (close_state != CLOSE_IDLE) | own_pending | own_active | own_finished
              | request_valid | (|return_valid) | (buffer_count != 3'd0) | out_word_valid
              | ended_valid | ready_valid | out_open | out_ready_request | wpage_active
              | pair_valid | write_done_valid | allowance_pending | withdraw_pending | drain_active
              | cut_valid | in_end_wait;

  // read data must come back exactly three cycles after the grant
  always @(posedge clk) begin
    if (rst_n && (u_read_valid || return_valid[2])) begin
      assert (u_read_valid & return_valid[2]);
    end
  end

endmodule
