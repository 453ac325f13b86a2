// Clock-domain crossing FIFO with Gray-coded pointers and register storage. The read side
// shows the head word as soon as it is valid (first word fall-through). Each side samples the other
// side's reset through a synchronizer that only its own reset clears, and holds its handshake idle
// and its pointer at zero until both sides are out of reset, so either reset empties the FIFO. A
// reset of one side alone must last at least three cycles of the other side's clock, with that
// side's clocks running, so the other side has cleared its pointer before this side samples it again.
// The read pointer synchronizers are clocked only while the write side has words not yet seen
// read. The write pointer synchronizers, the read side's running flag and its data flag run on
// read_watch_clk, which keeps running when read_clk is stopped, so a new word is seen at once.
// Each side reports in *_clock_needed the cycles in which its own clock must run.
module async_fifo #(
  parameter WIDTH      = 32,
  parameter DEPTH_LOG2 = 3
) (
  input              write_clk,
  input              write_rst_n,
  input              write_valid,
  output             write_ready,
  input  [WIDTH-1:0] write_data,
  output             write_clock_needed,
  input              read_clk,
  input              read_watch_clk,
  input              read_rst_n,
  output             read_valid,
  input              read_ready,
  output [WIDTH-1:0] read_data,
  output             read_clock_needed
);

  localparam DEPTH         = 1 << DEPTH_LOG2;
  localparam POINTER_WIDTH = DEPTH_LOG2 + 1;

  // Gray code of a full FIFO differs from the empty one in the two top bits
  localparam [POINTER_WIDTH-1:0] FULL_FLIP = 3 << (POINTER_WIDTH - 2);

  // write side state
  reg  [POINTER_WIDTH-1:0] write_binary;
  reg  [POINTER_WIDTH-1:0] write_gray;
  reg                      write_space;
  wire                     read_side_running;
  wire [POINTER_WIDTH-1:0] read_gray_synced;

  // read side state
  reg  [POINTER_WIDTH-1:0] read_binary;
  reg  [POINTER_WIDTH-1:0] read_gray;
  reg                      read_present;
  wire                     write_side_running;
  wire [POINTER_WIDTH-1:0] write_gray_synced;

  // The running flags change only on their own side's clock, so logic that outlives the other
  // side's reset sees its assertion two edges late, as it sees the release. In those edges the
  // other pointer may be seen jumping to zero. The space and data flags take that view one edge
  // after the running flag, which has as many stages and sees the reset no later, and each
  // handshake takes the running flag too, so the jump never shows as a word or a space. Words
  // written in those edges are dropped with the rest.

  // storage
  wire [DEPTH*WIDTH-1:0] storage_words;

  // crossings into the write domain
  sync_cell u_read_reset_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (read_side_running)
  );

  // The read pointer can move only while the write side has words not yet seen read, and with
  // none it equals the write pointer in both synchronizer stages. During a read-side reset the
  // gate stays open, so the synchronizers take its zero pointer.
  wire write_ahead = write_gray != read_gray_synced;
  wire read_sync_clk;

  clock_gate u_read_sync_gate (
    .clk         (write_clk),
    .enable      (write_ahead | ~read_side_running),
    .test_enable (1'b0),
    .gated_clk   (read_sync_clk)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < POINTER_WIDTH; bit_index = bit_index + 1) begin : g_read_pointer_sync
      sync_cell u_sync (
        .clk   (read_sync_clk),
        .rst_n (write_rst_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_synced[bit_index])
      );
    end
  endgenerate

  // crossings into the read domain
  sync_cell u_write_reset_sync (
    .clk   (read_watch_clk),
    .rst_n (read_rst_n),
    .d     (write_rst_n),
    .q     (write_side_running)
  );

  generate
    for (bit_index = 0; bit_index < POINTER_WIDTH; bit_index = bit_index + 1) begin : g_write_pointer_sync
      sync_cell u_sync (
        .clk   (read_watch_clk),
        .rst_n (read_rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_synced[bit_index])
      );
    end
  endgenerate

  // write handshake
  wire                     write_fire        = write_valid & write_ready;
  wire [POINTER_WIDTH-1:0] write_binary_next = write_binary + {{(POINTER_WIDTH-1){1'b0}}, write_fire};
  wire [POINTER_WIDTH-1:0] write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  wire                     write_full_next   = write_gray_next == (read_gray_synced ^ FULL_FLIP);

  assign write_ready = write_space & read_side_running;

  // The write side's clock must run while its read pointer copy can move or it sees the read side
  // in reset. The read side's must run while it sees the write side in reset, to clear its pointer.
  assign write_clock_needed = write_ahead | ~read_side_running;
  assign read_clock_needed  = ~write_side_running;

  // Write-side gate in front of the pointer and the entry gates. It opens in every cycle in which
  // a pointer can move, so the root tree sees one gate per side instead of one per entry.
  wire write_side_clk;

  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_fire | ~read_side_running),
    .test_enable (1'b0),
    .gated_clk   (write_side_clk)
  );

  // Write pointer, held at zero while the read side is in reset. Its gate opens only for a write
  // or that reset, so the pointer takes its next value on every edge that it passes.
  always @(posedge write_side_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= {POINTER_WIDTH{1'b0}};
      write_gray   <= {POINTER_WIDTH{1'b0}};
    end else if (!read_side_running) begin
      write_binary <= {POINTER_WIDTH{1'b0}};
      write_gray   <= {POINTER_WIDTH{1'b0}};
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
    end
  end

  // space flag
  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_space <= 1'b0;
    end else begin
      write_space <= read_side_running & ~write_full_next;
    end
  end

  // storage registers, one clock gate per entry
  // Synthesis infers no gate here, because the resets behind this enable pass the reset pad and a
  // test bypass mux, so we place one. Its test enable is tied off and the scan swap moves it to scan_en.
  // The gate opens only in the entry's write cycle, so the word loads on every edge it passes,
  // with no hold multiplexer. A word is read only after its write has moved the pointer past it,
  // so it needs no reset.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      localparam [DEPTH_LOG2-1:0] INDEX = entry;

      wire            entry_write = write_fire & (write_binary[DEPTH_LOG2-1:0] == INDEX);
      wire            entry_clk;
      reg [WIDTH-1:0] word_q;

      clock_gate u_entry_gate (
        .clk         (write_side_clk),
        .enable      (entry_write),
        .test_enable (1'b0),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word_q <= write_data;
      end

      assign storage_words[entry*WIDTH +: WIDTH] = word_q;
    end
  endgenerate

  // read handshake
  wire                     read_fire        = read_valid & read_ready;
  wire [POINTER_WIDTH-1:0] read_binary_next = read_binary + {{(POINTER_WIDTH-1){1'b0}}, read_fire};
  wire [POINTER_WIDTH-1:0] read_gray_next   = read_binary_next ^ (read_binary_next >> 1);
  wire                     read_empty_next  = read_gray_next == write_gray_synced;

  assign read_valid = read_present & write_side_running;
  assign read_data  = storage_words[read_binary[DEPTH_LOG2-1:0]*WIDTH +: WIDTH];

  // read-side gate, open in every cycle in which the read pointer can move
  wire read_side_clk;

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_fire | ~write_side_running),
    .test_enable (1'b0),
    .gated_clk   (read_side_clk)
  );

  // read pointer, the same on the read side
  always @(posedge read_side_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= {POINTER_WIDTH{1'b0}};
      read_gray   <= {POINTER_WIDTH{1'b0}};
    end else if (!write_side_running) begin
      read_binary <= {POINTER_WIDTH{1'b0}};
      read_gray   <= {POINTER_WIDTH{1'b0}};
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
    end
  end

  // data flag
  always @(posedge read_watch_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_present <= 1'b0;
    end else begin
      read_present <= write_side_running & ~read_empty_next;
    end
  end

endmodule
