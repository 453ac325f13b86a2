// SPI mode 0 slave, oversampled in core_clk. Frames are a command byte (02h write, 03h read),
// a register address and 32 data bits, most significant bit first. The pins pass through
// synchronizers, and edges of spi_sclk are found by comparing successive samples, so spi_sclk
// must stay below about a sixth of core_clk. The synchronizers and the pad registers run on
// core_watch_clk, and the rest on core_clk, which is stopped outside frames: a frame starts on the
// first core_clk edge after the fall of spi_cs_n is seen, one cycle later than on a free clock.
module spi_slave (
  input         core_clk,
  input         core_watch_clk,
  input         core_rst_n,
  output        clock_needed,

  // pins
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        spi_miso_oe,

  // register port
  output        register_write,
  output        register_read,
  output [7:0]  register_address,
  output [31:0] register_write_data,
  input  [31:0] register_read_data
);

  localparam [7:0] COMMAND_WRITE = 8'h02;
  localparam [7:0] COMMAND_READ  = 8'h03;

  // synchronized pins
  wire sclk_synced;
  wire cs_n_synced;
  wire mosi_synced;

  sync_cell u_sclk_sync (
    .clk   (core_watch_clk),
    .rst_n (core_rst_n),
    .d     (spi_sclk),
    .q     (sclk_synced)
  );

  sync_cell u_cs_n_sync (
    .clk   (core_watch_clk),
    .rst_n (core_rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_synced)
  );

  sync_cell u_mosi_sync (
    .clk   (core_watch_clk),
    .rst_n (core_rst_n),
    .d     (spi_mosi),
    .q     (mosi_synced)
  );

  reg        sclk_previous_q;
  reg        cs_n_previous_q;
  reg        frame_active_q;
  reg [5:0]  bit_count_q;
  reg [31:0] shift_in_q;
  reg        write_frame_q;
  reg        read_frame_q;
  reg [7:0]  address_q;
  reg [31:0] shift_out_q;
  reg        miso_enable_q;
  reg        miso_q;
  reg        register_write_q;
  reg        register_read_q;

  // edges
  wire sclk_rise;
  wire sclk_fall;
  wire frame_start;
  wire bit_taken;
  wire [31:0] shift_in_next;

  // cs_n_previous_q clears to 0, so a frame needs cs_n high after reset before it can start.
  // spi_miso follows the frame for the same reason: the cs_n synchronizer clears to 0, and would
  // otherwise drive the pin for two cycles after reset while cs_n is high.
  assign frame_start   = cs_n_previous_q & ~cs_n_synced;
  assign sclk_rise     = sclk_synced & ~sclk_previous_q;
  assign sclk_fall     = sclk_previous_q & ~sclk_synced;
  assign bit_taken     = frame_active_q & ~cs_n_synced & sclk_rise & (bit_count_q != 6'd48);
  assign shift_in_next = {shift_in_q[30:0], mosi_synced};

  // While core_clk is stopped, cs_n_previous_q keeps the last level seen, so a fall of spi_cs_n
  // holds frame_start and clock_needed until the next edge.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sclk_previous_q <= 1'b0;
      cs_n_previous_q <= 1'b0;
    end else begin
      sclk_previous_q <= sclk_synced;
      cs_n_previous_q <= cs_n_synced;
    end
  end

  always @(posedge core_watch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      miso_enable_q <= 1'b0;
      miso_q        <= 1'b0;
    end else begin
      miso_enable_q <= ~cs_n_synced & (cs_n_previous_q | miso_enable_q);
      miso_q        <= shift_out_q[31];
    end
  end

  assign clock_needed = (cs_n_previous_q ^ cs_n_synced) | frame_active_q | register_read_q
                      | register_write_q;

  // The frame registers sit behind a gate that is open from the start of a frame to its end, while
  // a request pulse is high, and during reset. Its test enable is tied off and the scan swap moves
  // it to scan_en.
  wire frame_clk;

  clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_start | frame_active_q | register_read_q | register_write_q | ~core_rst_n),
    .test_enable (1'b0),
    .gated_clk   (frame_clk)
  );

  // frame
  always @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_active_q <= 1'b0;
    end else if (frame_start || cs_n_synced) begin
      frame_active_q <= frame_start;
    end
  end

  always @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bit_count_q <= 6'd0;
    end else if (frame_start) begin
      bit_count_q <= 6'd0;
    end else if (bit_taken) begin
      bit_count_q <= bit_count_q + 6'd1;
    end
  end

  always @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_in_q <= 32'd0;
    end else if (bit_taken) begin
      shift_in_q <= shift_in_next;
    end
  end

  // command and address bytes
  always @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_frame_q <= 1'b0;
      read_frame_q  <= 1'b0;
    end else if (frame_start) begin
      write_frame_q <= 1'b0;
      read_frame_q  <= 1'b0;
    end else if (bit_taken && bit_count_q == 6'd7) begin
      write_frame_q <= shift_in_next[7:0] == COMMAND_WRITE;
      read_frame_q  <= shift_in_next[7:0] == COMMAND_READ;
    end
  end

  always @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address_q <= 8'd0;
    end else if (bit_taken && bit_count_q == 6'd15) begin
      address_q <= shift_in_next[7:0];
    end
  end

  // register requests
  always @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_read_q  <= 1'b0;
      register_write_q <= 1'b0;
    end else begin
      register_read_q  <= bit_taken & read_frame_q & (bit_count_q == 6'd15);
      register_write_q <= bit_taken & write_frame_q & (bit_count_q == 6'd47);
    end
  end

  // read data, shifted out after each falling edge. The read is issued at the last address
  // bit and its data is back a cycle later, well before the falling edge that follows.
  always @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_out_q <= 32'd0;
    end else if (frame_start) begin
      shift_out_q <= 32'd0;
    end else if (frame_active_q && sclk_fall) begin
      if (read_frame_q && bit_count_q == 6'd16) begin
        shift_out_q <= register_read_data;
      end else begin
        shift_out_q <= {shift_out_q[30:0], 1'b0};
      end
    end
  end

  // The pad is driven from an ungated copy that sits on the port clock branch, because the
  // output budget at the pin leaves no room for a gated branch.
  assign spi_miso            = miso_q;
  assign spi_miso_oe         = miso_enable_q;
  assign register_write      = register_write_q;
  assign register_read       = register_read_q;
  assign register_address    = address_q;
  assign register_write_data = shift_in_q;

endmodule
