// Core and pcie soft resets against inbound and outbound TLPs in passage or waiting
`timescale 1ns/1ps

module core_reset_tlp_tb;

  import bench_pkg::*;

  // clocks and pins
  real  core_period_ns = 8.333;
  real  usb_period_ns = 20.0;
  real  pcie_period_ns = 10.0;
  logic core_clk = 0;
  logic usb_clk = 0;
  logic pcie_rx_clk = 0;
  logic rst_n = 0;

  logic [7:0] pcie_rx_data = 0;
  logic       pcie_rx_valid = 0;
  logic       pcie_rx_last = 0;
  logic       pcie_tx_credit = 0;

  wire [31:0] usb_data;
  wire [1:0]  usb_addr;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;
  wire        usb_pktend_n;
  wire        pcie_tx_clk;
  wire [7:0]  pcie_tx_data;
  wire        pcie_tx_valid;
  wire        pcie_tx_last;
  wire        pcie_rx_credit;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;

  bridge_chip dut (
    .usb_clk        (usb_clk),
    .usb_data       (usb_data),
    .usb_addr       (usb_addr),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_pktend_n   (usb_pktend_n),
    .usb_ready      (1'b0),
    .pcie_rx_clk    (pcie_rx_clk),
    .pcie_rx_data   (pcie_rx_data),
    .pcie_rx_valid  (pcie_rx_valid),
    .pcie_rx_last   (pcie_rx_last),
    .pcie_tx_credit (pcie_tx_credit),
    .pcie_tx_clk    (pcie_tx_clk),
    .pcie_tx_data   (pcie_tx_data),
    .pcie_tx_valid  (pcie_tx_valid),
    .pcie_tx_last   (pcie_tx_last),
    .pcie_rx_credit (pcie_rx_credit),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .irq            (irq)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_WINDOW_LOW = 8'h04;
  localparam logic [7:0] REG_WINDOW_HIGH = 8'h05;
  localparam logic [7:0] REG_MEM_ADDRESS = 8'h28;
  localparam logic [7:0] REG_MEM_WRITE_LOW = 8'h29;
  localparam logic [7:0] REG_MEM_WRITE_HIGH = 8'h2A;
  localparam logic [7:0] REG_MEM_CONTROL = 8'h2B;
  localparam logic [7:0] REG_MEM_READ_LOW = 8'h2C;
  localparam logic [7:0] REG_MEM_READ_HIGH = 8'h2D;
  localparam logic [31:0] CONTROL_PCIE_RESET = 32'h0000_0004;
  localparam logic [31:0] CONTROL_CORE_RESET = 32'h0000_0008;
  localparam logic [31:0] STATUS_ERRORS = 32'h0000_0F00;

  // The window sits at 4000_0000h, so that a DW whose first link byte is 40h is both a memory-write
  // header (3DW, with data) and an address inside the window.
  localparam logic [31:0] WINDOW_BASE = 32'h4000_0000;
  localparam logic [15:0] SSD_ID = 16'h0100;

  // The check word, in the admin completion queue, takes the normal TLP in its low DW and holds the
  // marker in its high DW. The bridge ignores entries written there, and the CQ memory takes byte
  // enables. The victim block in the PRP memory takes the swept TLP, and the source block answers the
  // swept reads.
  localparam logic [15:0] CHECK_WORD = 16'hC038;
  localparam logic [15:0] MARKER_OFFSET = 16'hC03C;
  localparam logic [15:0] VICTIM_BLOCK = 16'hA400;
  localparam logic [15:0] SOURCE_BLOCK = 16'hA500;
  localparam logic [31:0] MARKER_BACKGROUND = 32'h1122_3344;

  // The pcie reset case reads from an unused offset, which reads as zero, writes its waiting TLPs
  // into one PRP word and its normal TLP into an admin CQ word.
  localparam logic [15:0] ZERO_BLOCK = 16'hD000;
  localparam logic [15:0] WAITING_WORD = 16'hA600;
  localparam logic [15:0] NORMAL_WORD = 16'hC030;
  localparam logic [63:0] WAITING_BACKGROUND = 64'h0F1E_2D3C_4B5A_6978;

  // Payload DWs that decode as memory-write headers, in link byte order (byte 0 in bits 31:24). Taken
  // as a header, HEADER_SHORT is a two-DW write whose next two DWs give the requester and byte enables
  // (HEADER_LONG) and the address (MARKER_ADDRESS); HEADER_LONG is a 31-DW write whose requester DW and
  // address are both MARKER_ADDRESS. MARKER_ADDRESS itself sets TD, and its address DW is HEADER_SHORT
  // or HEADER_LONG, both in data page 0, which no command owns, so taken as a header it sets page_error.
  localparam logic [31:0] HEADER_SHORT = 32'h4000_0002;
  localparam logic [31:0] HEADER_LONG = 32'h4000_001F;
  localparam logic [31:0] MARKER_ADDRESS = WINDOW_BASE | {16'h0, MARKER_OFFSET};

  // the SPI master's frame: cs_n falls, then 48 bits of 100 ns with the rise of bit n at 100 + 100 n
  localparam real LAST_BIT_NS = 4800.0;

  // a byte of an outbound TLP launched this long after the reset write must already be a zero
  localparam real RESET_REACH_NS = 400.0;

  // sweeps, in pcie_rx_clk cycles from the sampled first byte of the TLP to the reset write
  int inbound_first = -8;
  int inbound_last = 224;
  int outbound_first = -4;
  int outbound_last = 180;
  int pcie_first = -6;
  int pcie_last = 32;
  int report_limit = 30;
  real watchdog_ns = 6.0e7;

  // clocks
  initial begin
    #(3.1);
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(7.3);
    forever #(usb_period_ns / 2.0) usb_clk = !usb_clk;
  end

  initial begin
    #(1.7);
    forever #(pcie_period_ns / 2.0) pcie_rx_clk = !pcie_rx_clk;
  end

  // findings, with the start that showed each
  int  errors = 0;
  int  failing_starts = 0;
  int  first_failing_start = 0;
  bit  start_failed = 0;
  string start_name = "setup";
  int  current_offset = 0;
  int  failing_offsets [string][$];
  string phase = "setup";

  function automatic void miss(string message);
    errors++;
    if (!start_failed) begin
      start_failed = 1;
      if (failing_starts == 0)
        first_failing_start = current_offset;
      failing_starts++;
      failing_offsets[phase].push_back(current_offset);
    end
    if (errors <= report_limit)
      $display("%0.1f ns ERROR %s: %s", $realtime, start_name, message);
  endfunction

  // inbound credits the bridge returns, sampled as outbound signals
  int rx_credit_pulses = 0;
  int tlps_sent = 0;

  always @(posedge pcie_tx_clk)
    if (rst_n && pcie_rx_credit === 1'b1)
      rx_credit_pulses++;

  // outbound credits: four at the first inbound credit, then one for each TLP taken, held back
  // while tx_credit_hold is set
  int tx_credit_pending = 0;
  bit tx_credit_started = 0;
  bit tx_credit_hold = 0;

  always @(posedge pcie_rx_clk)
    if (!rst_n) begin
      pcie_tx_credit <= 0;
    end
    else begin
      if (!tx_credit_started && rx_credit_pulses > 0) begin
        tx_credit_started = 1;
        tx_credit_pending += 4;
      end
      if (tx_credit_pending > 0 && !tx_credit_hold) begin
        tx_credit_pending--;
        pcie_tx_credit <= 1;
      end
      else
        pcie_tx_credit <= 0;
    end

  // outbound TLPs, each with the launch time of its first and of every byte
  typedef struct {
    logic [7:0] bytes [$];
    real        times [$];
  } outbound_t;

  outbound_t  outbound_tlps [$];
  outbound_t  outbound_current;
  bit         outbound_open = 0;

  always @(posedge pcie_tx_clk)
    if (rst_n) begin
      if ($isunknown({pcie_tx_valid, pcie_tx_last}) || (pcie_tx_valid && $isunknown(pcie_tx_data)))
        miss($sformatf("outbound stream unknown: valid %b last %b data %h", pcie_tx_valid, pcie_tx_last,
                       pcie_tx_data));
      else if (pcie_tx_valid) begin
        if (!outbound_open) begin
          outbound_open = 1;
          outbound_current.bytes.delete();
          outbound_current.times.delete();
        end
        outbound_current.bytes.push_back(pcie_tx_data);
        outbound_current.times.push_back($realtime);
        if (outbound_current.bytes.size() > 144) begin
          miss("outbound TLP runs past 144 bytes without last");
          outbound_open = 0;
        end
        else if (pcie_tx_last) begin
          outbound_open = 0;
          outbound_tlps.push_back(outbound_current);
          tx_credit_pending++;
        end
      end
      else if (pcie_tx_last)
        miss("pcie_tx_last high without pcie_tx_valid");
    end

  // inbound TLPs, one byte a cycle; first_sample_ns is the edge that samples byte 0
  real first_sample_ns = 0.0;

  task automatic send_tlp(input logic [7:0] bytes [$]);
    real start;
    start = $realtime;
    while (rx_credit_pulses - tlps_sent <= 0 && $realtime - start < 20000.0)
      @(posedge pcie_rx_clk);
    if (rx_credit_pulses - tlps_sent <= 0) begin
      miss("no inbound credit for 20 us");
      return;
    end
    tlps_sent++;
    foreach (bytes[i]) begin
      @(posedge pcie_rx_clk);
      if (i == 0)
        first_sample_ns = $realtime + pcie_period_ns;
      pcie_rx_valid <= 1;
      pcie_rx_data <= bytes[i];
      pcie_rx_last <= i == bytes.size() - 1;
    end
    @(posedge pcie_rx_clk);
    pcie_rx_valid <= 0;
    pcie_rx_last <= 0;
    pcie_rx_data <= 0;
  endtask

  function automatic void put_dword(ref logic [7:0] bytes [$], input logic [31:0] value);
    bytes.push_back(value[31:24]);
    bytes.push_back(value[23:16]);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  function automatic void put_header(ref logic [7:0] bytes [$], input bit with_data, input int dwords,
                                     input logic [7:0] tag, input logic [7:0] byte_enables,
                                     input logic [15:0] offset);
    bytes.delete();
    put_dword(bytes, {1'b0, with_data, 6'b0, 8'h00, 6'b0, dwords[9:8], dwords[7:0]});
    put_dword(bytes, {SSD_ID, tag, byte_enables});
    put_dword(bytes, WINDOW_BASE | {16'h0, offset[15:2], 2'b00});
  endfunction

  // The swept write: 32 DWs of header patterns, with a last DW that names the start. A core reset may
  // cut the core's own execution of a write, so only the last DW tells whether it was executed.
  function automatic logic [31:0] last_tag(int start);
    return {8'hC3, start[15:0] + 16'h8000, 8'h3C};
  endfunction

  function automatic void swept_write(ref logic [7:0] bytes [$], input int start);
    logic [31:0] group [0:3];
    group[0] = HEADER_SHORT;
    group[1] = HEADER_LONG;
    group[2] = MARKER_ADDRESS;
    group[3] = MARKER_ADDRESS;
    put_header(bytes, 1, 32, 8'h00, 8'hFF, VICTIM_BLOCK);
    for (int i = 0; i < 32; i++)
      if (i == 31)
        put_dword(bytes, last_tag(start));
      else
        put_dword(bytes, group[i % 4]);
  endfunction

  // memory words as the MEM registers give them: the byte at the lowest offset in bits 7:0
  function automatic logic [31:0] memory_dword(logic [31:0] link_order);
    return {link_order[7:0], link_order[15:8], link_order[23:16], link_order[31:24]};
  endfunction

  function automatic logic [31:0] normal_value(int start);
    return {8'h6E, start[15:0] + 16'h4000, 8'h96};
  endfunction

  // register access

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    u_spi.write_register(address, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    u_spi.read_register(address, data);
  endtask

  task automatic memory_access(input logic [15:0] offset, input logic [31:0] command);
    logic [31:0] control;
    real start;
    write_register(REG_MEM_ADDRESS, {16'h0, offset});
    write_register(REG_MEM_CONTROL, command);
    start = $realtime;
    do
      read_register(REG_MEM_CONTROL, control);
    while (control[1:0] != 0 && $realtime - start < 50000.0);
    if (control[1:0] != 0)
      miss($sformatf("MEM access to %h still busy after 50 us", offset));
  endtask

  task automatic memory_write(input logic [15:0] offset, input logic [63:0] value);
    write_register(REG_MEM_WRITE_LOW, value[31:0]);
    write_register(REG_MEM_WRITE_HIGH, value[63:32]);
    memory_access(offset, 32'h1);
  endtask

  task automatic memory_read_high(input logic [15:0] offset, output logic [31:0] value);
    memory_access(offset, 32'h2);
    read_register(REG_MEM_READ_HIGH, value);
  endtask

  task automatic memory_read(input logic [15:0] offset, output logic [63:0] value);
    memory_access(offset, 32'h2);
    read_register(REG_MEM_READ_LOW, value[31:0]);
    read_register(REG_MEM_READ_HIGH, value[63:32]);
  endtask

  // A soft reset whose write (last SPI data bit) comes `offset` pcie_rx_clk cycles after the
  // edge that samples the TLP's first byte. The TLP is launched from the fall of spi_cs_n, so the
  // offset is exact to a fraction of a cycle; the core clock drifts against both from start to start.
  real reset_write_ns = 0.0;
  int  held_at_write = 0;

  task automatic reset_during(input logic [7:0] bytes [$], input int offset,
                              input logic [31:0] control = CONTROL_CORE_RESET);
    real frame_start;
    real launch;
    fork
      write_register(REG_CONTROL, control);
      begin
        @(negedge spi_cs_n);
        frame_start = $realtime;
        reset_write_ns = frame_start + LAST_BIT_NS;
        launch = reset_write_ns - (offset + 1) * pcie_period_ns;
        if (launch > $realtime)
          #(launch - $realtime);
        send_tlp(bytes);
      end
      begin
        @(negedge spi_cs_n);
        #(LAST_BIT_NS);
        held_at_write = 2 + tlps_sent - rx_credit_pulses;
      end
    join
  endtask

  // STATUS after the release: not busy, and no window, page or completion error
  task automatic check_status();
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (status[0]) begin
      miss("STATUS.soft_reset_busy still set 5 us after the reset write");
      #(2000.0);
      read_register(REG_STATUS, status);
    end
    if ((status & STATUS_ERRORS) != 0) begin
      string names;
      names = "";
      if (status[8])
        names = {names, " window_error"};
      if (status[9])
        names = {names, " page_error"};
      if (status[10])
        names = {names, " mailbox_done"};
      if (status[11])
        names = {names, " unexpected_completion"};
      miss($sformatf("STATUS reads %h,%s set, so a payload DW was taken as a request", status, names));
      write_register(REG_STATUS, status & STATUS_ERRORS);
    end
  endtask

  // After a miss the count starts over from the credits seen, so that each start is judged alone.
  int credit_skew = 0;

  task automatic check_credits();
    real start;
    start = $realtime;
    while (rx_credit_pulses != 2 + tlps_sent + credit_skew && $realtime - start < 10000.0)
      @(posedge pcie_rx_clk);
    if (rx_credit_pulses != 2 + tlps_sent + credit_skew) begin
      miss($sformatf("%0d credits on pcie_rx_credit for %0d TLPs sent, expected %0d (two initial and one for each TLP)",
                     rx_credit_pulses - credit_skew, tlps_sent, 2 + tlps_sent));
      credit_skew = rx_credit_pulses - 2 - tlps_sent;
    end
  endtask

  // inbound sweep

  logic [31:0] victim_last = 0;
  int          executed_count = 0;
  int          dropped_count = 0;
  int          first_dropped = 0;
  int          last_dropped = 0;
  bit          executed_at_first = 0;
  bit          executed_at_last = 0;

  task automatic inbound_start(input int offset);
    logic [7:0]  bytes [$];
    logic [63:0] word;
    logic [31:0] last_read;
    logic [31:0] expected_normal;
    bit          executed;
    current_offset = offset;
    start_failed = 0;
    start_name = $sformatf("inbound start %0d", offset);
    if (outbound_tlps.size() != 0) begin
      miss("outbound TLP seen before the inbound start");
      outbound_tlps.delete();
    end

    swept_write(bytes, offset);
    reset_during(bytes, offset);
    start_name = $sformatf("inbound start %0d (reset written %0.1f ns after the first byte was sampled)", offset,
                           reset_write_ns - first_sample_ns);
    #(500.0);
    check_status();

    // a normal one-DW write into the low half of the check word, after the release
    expected_normal = normal_value(offset);
    put_header(bytes, 1, 1, 8'h00, 8'h0F, CHECK_WORD);
    put_dword(bytes, expected_normal);
    send_tlp(bytes);
    #(500.0);
    memory_read(CHECK_WORD, word);
    if (word[31:0] !== memory_dword(expected_normal))
      miss($sformatf("normal write after the release: check word low DW %h, expected %h", word[31:0],
                     memory_dword(expected_normal)));
    if (word[63:32] !== MARKER_BACKGROUND) begin
      miss($sformatf("marker at offset %h written: %h (background %h), so a payload DW was executed as a memory-write header",
                     MARKER_OFFSET, word[63:32], MARKER_BACKGROUND));
      memory_write(CHECK_WORD, {MARKER_BACKGROUND, word[31:0]});
    end

    // the swept write executed, or its last DW left as it was
    memory_read_high(VICTIM_BLOCK + 16'h78, last_read);
    executed = last_read === memory_dword(last_tag(offset));
    if (!executed && last_read !== victim_last)
      miss($sformatf("last DW of the swept write's block reads %h, neither this write's %h nor the earlier %h",
                     last_read, memory_dword(last_tag(offset)), victim_last));
    victim_last = last_read;
    if (executed)
      executed_count++;
    else begin
      if (dropped_count == 0)
        first_dropped = offset;
      last_dropped = offset;
      dropped_count++;
    end
    note($sformatf("inbound start %0d: swept write %s, credits %0d", offset, executed ? "executed" : "not executed",
                   rx_credit_pulses));
    if (offset == inbound_first)
      executed_at_first = executed;
    if (offset == inbound_last)
      executed_at_last = executed;

    check_credits();
    if (outbound_tlps.size() != 0) begin
      miss($sformatf("%0d outbound TLPs without any request, first header %02h", outbound_tlps.size(),
                     outbound_tlps[0].bytes[0]));
      outbound_tlps.delete();
    end
  endtask

  // outbound sweep

  function automatic logic [7:0] source_byte(int index);
    return 8'h80 | index[7:0];
  endfunction

  int full_count = 0;
  int cut_count = 0;
  int missing_count = 0;
  int first_cut = 0;
  int last_cut = 0;

  // A completion of `bytes` bytes from offset `offset` of the source block, for the given tag. From
  // the first zero byte on every payload byte must be zero, and bytes launched RESET_REACH_NS after
  // the reset write must be zeros if the TLP began before it. Returns the payload bytes before the
  // zeros, or -1 on a fault.
  function automatic int check_completion(outbound_t tlp, logic [7:0] tag, int offset, int bytes,
                                          bit reset_applies);
    int dwords;
    int byte_count;
    int zeros_from;
    dwords = bytes / 4;
    if (tlp.bytes.size() < 12) begin
      miss($sformatf("outbound TLP of %0d bytes, shorter than a header", tlp.bytes.size()));
      return -1;
    end
    if (tlp.bytes[0] != 8'h4A || {tlp.bytes[2][1:0], tlp.bytes[3]} != dwords[9:0]) begin
      miss($sformatf("completion header %02h %02h %02h %02h, expected CplD of %0d DWs", tlp.bytes[0],
                     tlp.bytes[1], tlp.bytes[2], tlp.bytes[3], dwords));
      return -1;
    end
    if (tlp.bytes.size() != 12 + bytes) begin
      miss($sformatf("completion of %0d DWs ends with last on byte %0d, expected byte %0d", dwords,
                     tlp.bytes.size(), 12 + bytes));
      return -1;
    end
    byte_count = {tlp.bytes[6][3:0], tlp.bytes[7]};
    if (tlp.bytes[6][7:5] != 0 || byte_count != bytes || {tlp.bytes[8], tlp.bytes[9]} != SSD_ID
        || tlp.bytes[10] != tag || tlp.bytes[11][6:0] != offset[6:0]) begin
      miss($sformatf("completion header DW1 %02h%02h%02h%02h DW2 %02h%02h%02h%02h, expected status 0, byte count %0d, requester %04h, tag %02h",
                     tlp.bytes[4], tlp.bytes[5], tlp.bytes[6], tlp.bytes[7], tlp.bytes[8], tlp.bytes[9],
                     tlp.bytes[10], tlp.bytes[11], bytes, SSD_ID, tag));
      return -1;
    end
    zeros_from = bytes;
    for (int i = 0; i < bytes; i++) begin
      logic [7:0] value;
      value = tlp.bytes[12 + i];
      if (zeros_from == bytes && value == 0)
        zeros_from = i;
      if (zeros_from < bytes && value != 0) begin
        miss($sformatf("completion payload byte %0d is %02h after zero bytes from byte %0d", i, value, zeros_from));
        return -1;
      end
      if (zeros_from == bytes && value != source_byte(offset + i)) begin
        miss($sformatf("completion payload byte %0d is %02h, expected %02h or a zero", i, value,
                       source_byte(offset + i)));
        return -1;
      end
      if (reset_applies && value != 0 && tlp.times[0] < reset_write_ns
          && tlp.times[12 + i] > reset_write_ns + RESET_REACH_NS) begin
        miss($sformatf("completion payload byte %0d launched %0.1f ns after the reset write is %02h, not zero", i,
                       tlp.times[12 + i] - reset_write_ns, value));
        return -1;
      end
    end
    return zeros_from;
  endfunction

  task automatic outbound_start(input int offset);
    logic [7:0] bytes [$];
    logic [7:0] tag;
    logic [7:0] normal_tag;
    int         kept = -1;
    int         seen;
    real        start;
    current_offset = offset;
    start_failed = 0;
    start_name = $sformatf("outbound start %0d", offset);
    tag = 8'h80 | offset[6:0];
    normal_tag = 8'h01;
    if (outbound_tlps.size() != 0) begin
      miss("outbound TLP seen before the outbound start");
      outbound_tlps.delete();
    end

    // 128 bytes from the source block, one completion
    put_header(bytes, 0, 32, tag, 8'hFF, SOURCE_BLOCK);
    reset_during(bytes, offset);
    start_name = $sformatf("outbound start %0d (reset written %0.1f ns after the first byte was sampled)", offset,
                           reset_write_ns - first_sample_ns);
    #(3000.0);
    check_status();
    #(2000.0);
    if (outbound_open)
      miss("outbound TLP still open 10 us after the reset write");
    seen = 0;
    while (outbound_tlps.size() > 0) begin
      outbound_t tlp;
      tlp = outbound_tlps.pop_front();
      seen++;
      kept = check_completion(tlp, tag, 0, 128, 1);
      if (seen > 1)
        miss("more than one completion for the swept read");
      else if (kept == 128)
        full_count++;
      else if (kept >= 0) begin
        if (cut_count == 0)
          first_cut = offset;
        last_cut = offset;
        cut_count++;
      end
    end
    if (seen == 0)
      missing_count++;
    note($sformatf("outbound start %0d: %0d completions, payload kept %0d bytes", offset, seen, kept));

    // a normal read after the release is completed exactly
    put_header(bytes, 0, 2, normal_tag, 8'hFF, SOURCE_BLOCK + 16'h8);
    send_tlp(bytes);
    start = $realtime;
    while (outbound_tlps.size() == 0 && $realtime - start < 5000.0)
      @(posedge pcie_rx_clk);
    #(200.0);
    if (outbound_tlps.size() != 1)
      miss($sformatf("%0d completions for the normal read after the release, expected 1", outbound_tlps.size()));
    else begin
      kept = check_completion(outbound_tlps[0], normal_tag, 8, 8, 0);
      if (kept >= 0 && kept != 8)
        miss($sformatf("normal read after the release returned zeros from payload byte %0d", kept));
    end
    outbound_tlps.delete();
    check_credits();
  endtask

  // pcie reset with TLPs waiting

  // The first read takes the four outbound credits, and its completions leave. The link controller
  // then withholds credits, so the second read keeps the executor busy with its completions, and the
  // writes sent behind it wait, the last ones whole in the bridge once pcie_rx_credit stops. None of
  // them may be executed after the reset.
  localparam logic [7:0] FIRST_READ_TAG = 8'h21;
  localparam logic [7:0] HELD_READ_TAG = 8'h22;
  localparam int WAITING_LIMIT = 8;

  int waiting_count = 0;
  int held_read_completions = 0;
  int whole_count = 0;
  int first_whole = 0;
  int last_whole = 0;

  function automatic logic [63:0] waiting_value(int start, int index);
    return {8'hB0 | index[7:0], start[15:0] + 16'h2000, 8'hA5, 8'hA0 | index[7:0], start[15:0] + 16'h2000, 8'h5A};
  endfunction

  function automatic logic [63:0] normal_word_value(int start);
    return {8'h3C, start[15:0] + 16'h6000, 8'hC3, 8'h69, start[15:0] + 16'h6000, 8'h96};
  endfunction

  // a whole-word write, the DW at the lower address first
  function automatic void word_write(ref logic [7:0] bytes [$], input logic [15:0] offset, input logic [63:0] value);
    put_header(bytes, 1, 2, 8'h00, 8'hFF, offset);
    put_dword(bytes, value[31:0]);
    put_dword(bytes, value[63:32]);
  endfunction

  function automatic logic [63:0] memory_word(logic [63:0] link_order);
    return {memory_dword(link_order[63:32]), memory_dword(link_order[31:0])};
  endfunction

  // one completion of a 512-byte read of zeros, split at 128-byte boundaries
  function automatic void check_zero_completion(outbound_t tlp, logic [7:0] tag, int remaining);
    int byte_count;
    if (tlp.bytes.size() != 140 || tlp.bytes[0] != 8'h4A || {tlp.bytes[2][1:0], tlp.bytes[3]} != 10'd32) begin
      miss($sformatf("completion for tag %02h: %0d bytes, header %02h %02h %02h %02h, expected CplD of 32 DWs",
                     tag, tlp.bytes.size(), tlp.bytes[0], tlp.bytes[1], tlp.bytes[2], tlp.bytes[3]));
      return;
    end
    byte_count = {tlp.bytes[6][3:0], tlp.bytes[7]};
    if (tlp.bytes[6][7:5] != 0 || byte_count != remaining || {tlp.bytes[8], tlp.bytes[9]} != SSD_ID
        || tlp.bytes[10] != tag || tlp.bytes[11][6:0] != 0) begin
      miss($sformatf("completion header DW1 %02h%02h%02h%02h DW2 %02h%02h%02h%02h, expected status 0, byte count %0d, requester %04h, tag %02h",
                     tlp.bytes[4], tlp.bytes[5], tlp.bytes[6], tlp.bytes[7], tlp.bytes[8], tlp.bytes[9],
                     tlp.bytes[10], tlp.bytes[11], remaining, SSD_ID, tag));
      return;
    end
    for (int i = 12; i < 140; i++)
      if (tlp.bytes[i] != 0) begin
        miss($sformatf("completion for tag %02h: payload byte %0d is %02h, expected zero", tag, i - 12, tlp.bytes[i]));
        return;
      end
  endfunction

  // An offset above pcie_last sends writes until pcie_rx_credit stops, which sets waiting_count, and
  // writes the reset 2 us later. The other offsets send the last write around the reset write.
  task automatic pcie_start(input int offset);
    logic [7:0]  bytes [$];
    logic [63:0] word;
    logic [63:0] expected;
    int          sent;
    int          remaining;
    bit          settled;
    real         start;
    settled = offset > pcie_last;
    current_offset = offset;
    start_failed = 0;
    start_name = settled ? "pcie start settled" : $sformatf("pcie start %0d", offset);
    if (outbound_tlps.size() != 0) begin
      miss("outbound TLP seen before the pcie start");
      outbound_tlps.delete();
    end
    start = $realtime;
    while (tx_credit_pending != 0 && $realtime - start < 2000.0)
      @(posedge pcie_rx_clk);
    tx_credit_hold = 1;

    put_header(bytes, 0, 128, FIRST_READ_TAG, 8'hFF, ZERO_BLOCK);
    send_tlp(bytes);
    put_header(bytes, 0, 128, HELD_READ_TAG, 8'hFF, ZERO_BLOCK);
    send_tlp(bytes);

    // waiting writes
    sent = 0;
    if (settled) begin
      while (sent < WAITING_LIMIT) begin
        start = $realtime;
        while (rx_credit_pulses - tlps_sent <= 0 && $realtime - start < 3000.0)
          @(posedge pcie_rx_clk);
        if (rx_credit_pulses - tlps_sent <= 0)
          break;
        word_write(bytes, WAITING_WORD, waiting_value(offset, sent));
        send_tlp(bytes);
        sent++;
      end
      waiting_count = sent;
      if (sent < 3 || sent == WAITING_LIMIT)
        miss($sformatf("pcie_rx_credit still running after %0d writes behind the held read", sent));
      #(2000.0);
      held_at_write = 2 + tlps_sent - rx_credit_pulses;
      write_register(REG_CONTROL, CONTROL_PCIE_RESET);
      reset_write_ns = u_spi.last_frame_end_ns - 2 * u_spi.half_period_ns;
    end
    else begin
      while (sent < waiting_count - 1) begin
        word_write(bytes, WAITING_WORD, waiting_value(offset, sent));
        send_tlp(bytes);
        sent++;
      end
      #(1000.0);
      word_write(bytes, WAITING_WORD, waiting_value(offset, sent));
      reset_during(bytes, offset, CONTROL_PCIE_RESET);
      sent++;
      start_name = $sformatf("pcie start %0d (reset written %0.1f ns after the last write's first byte was sampled)",
                             offset, reset_write_ns - first_sample_ns);
    end
    if (settled && held_at_write != 2)
      miss($sformatf("%0d TLPs without a credit returned at the reset write, expected 2", held_at_write));
    if (!settled && held_at_write == 2 && offset >= 20) begin
      if (whole_count == 0)
        first_whole = offset;
      last_whole = offset;
      whole_count++;
    end
    #(1000.0);
    check_status();

    // the first read's four completions, then only the held read's
    tx_credit_hold = 0;
    #(3000.0);
    if (outbound_open)
      miss("outbound TLP still open 3 us after the credits were given back");
    // The specification leaves open whether the held read goes on after the release, so its
    // completions may follow, in order from any point.
    for (int i = 0; i < outbound_tlps.size(); i++) begin
      if (i < 4)
        check_zero_completion(outbound_tlps[i], FIRST_READ_TAG, 512 - 128 * i);
      else if (outbound_tlps[i].bytes.size() < 12 || outbound_tlps[i].bytes[10] != HELD_READ_TAG) begin
        miss($sformatf("outbound TLP %0d after the first read's completions is not for the held read (header %02h)",
                       i, outbound_tlps[i].bytes[0]));
        break;
      end
      else begin
        if (i == 4)
          remaining = {outbound_tlps[i].bytes[6][3:0], outbound_tlps[i].bytes[7]};
        check_zero_completion(outbound_tlps[i], HELD_READ_TAG, remaining);
        remaining -= 128;
        held_read_completions++;
      end
    end
    if (outbound_tlps.size() < 4)
      miss($sformatf("%0d completions for the first read, expected 4", outbound_tlps.size()));
    outbound_tlps.delete();

    // a normal write after the release
    expected = normal_word_value(offset);
    word_write(bytes, NORMAL_WORD, expected);
    send_tlp(bytes);
    #(500.0);
    memory_read(NORMAL_WORD, word);
    if (word !== memory_word(expected))
      miss($sformatf("normal write after the release: word reads %h, expected %h", word, memory_word(expected)));

    // none of the waiting writes executed
    memory_read(WAITING_WORD, word);
    if (word !== WAITING_BACKGROUND) begin
      int landed;
      landed = -1;
      for (int i = 0; i < sent; i++)
        if (word === memory_word(waiting_value(offset, i)))
          landed = i;
      if (landed >= 0)
        miss($sformatf("waiting write %0d of %0d (held %0d whole at the reset write) executed after the pcie reset: word reads %h",
                       landed + 1, sent, held_at_write, word));
      else
        miss($sformatf("word of the waiting writes reads %h, neither its background %h nor a waiting write",
                       word, WAITING_BACKGROUND));
      memory_write(WAITING_WORD, WAITING_BACKGROUND);
    end
    note($sformatf("%s: %0d writes, %0d TLPs held at the reset write, credits %0d", start_name, sent,
                   held_at_write, rx_credit_pulses));

    check_credits();
    if (outbound_tlps.size() != 0) begin
      miss($sformatf("%0d outbound TLPs after the normal write, first header %02h", outbound_tlps.size(),
                     outbound_tlps[0].bytes[0]));
      outbound_tlps.delete();
    end
  endtask

  // offsets as ranges, such as 138 140-156
  function automatic string ranges(int offsets [$]);
    string text;
    int    low;
    text = "";
    for (int i = 0; i < offsets.size(); i++) begin
      if (i == 0 || offsets[i] != offsets[i - 1] + 1)
        low = offsets[i];
      if (i == offsets.size() - 1 || offsets[i + 1] != offsets[i] + 1)
        text = {text, (text == "") ? "" : " ", low == offsets[i] ? $sformatf("%0d", low)
                : $sformatf("%0d-%0d", low, offsets[i])};
    end
    return text;
  endfunction

  // sequence
  initial begin
    logic [31:0] value;
    logic [63:0] word;
    logic [7:0]  bytes [$];
    real         begin_ns;
    test_name = "core_reset_tlp";
    verbose = $test$plusargs("verbose");
    error_limit = 1000000;
    if ($value$plusargs("inbound_first=%d", inbound_first)) ;
    if ($value$plusargs("inbound_last=%d", inbound_last)) ;
    if ($value$plusargs("outbound_first=%d", outbound_first)) ;
    if ($value$plusargs("outbound_last=%d", outbound_last)) ;
    if ($value$plusargs("pcie_first=%d", pcie_first)) ;
    if ($value$plusargs("pcie_last=%d", pcie_last)) ;

    rst_n = 0;
    #(500.0);
    rst_n = 1;
    begin_ns = $realtime;
    while (rx_credit_pulses < 2 && $realtime - begin_ns < 10000.0)
      @(posedge pcie_rx_clk);
    if (rx_credit_pulses != 2)
      miss($sformatf("%0d initial credits on pcie_rx_credit, expected 2", rx_credit_pulses));

    read_register(REG_ID, value);
    if (value !== 32'h5542_0001)
      miss($sformatf("ID reads %h", value));
    write_register(REG_WINDOW_LOW, WINDOW_BASE);
    write_register(REG_WINDOW_HIGH, 32'h0);
    memory_write(CHECK_WORD, {MARKER_BACKGROUND, 32'h0});
    memory_write(VICTIM_BLOCK + 16'h78, 64'h0);

    // source block for the swept reads
    put_header(bytes, 1, 32, 8'h00, 8'hFF, SOURCE_BLOCK);
    for (int i = 0; i < 128; i++)
      bytes.push_back(source_byte(i));
    send_tlp(bytes);
    #(1000.0);
    memory_read(SOURCE_BLOCK + 16'h40, word);
    for (int i = 0; i < 8; i++)
      if (word[8 * i +: 8] !== source_byte(64 + i))
        miss($sformatf("source block word at offset 40h reads %h", word));

    // the normal write without a reset
    put_header(bytes, 1, 1, 8'h00, 8'h0F, CHECK_WORD);
    put_dword(bytes, normal_value(0));
    send_tlp(bytes);
    #(500.0);
    memory_read(CHECK_WORD, word);
    if (word !== {MARKER_BACKGROUND, memory_dword(normal_value(0))})
      miss($sformatf("check word reads %h after a one-DW write of %h", word, normal_value(0)));
    check_status();
    check_credits();
    if (errors != 0) begin
      $display("set-up failed");
      $display("DIRECTED FAIL");
      $finish;
    end

    begin_ns = $realtime;
    phase = "inbound";
    for (int offset = inbound_first; offset <= inbound_last; offset++)
      inbound_start(offset);
    $display("inbound: %0d starts from %0d to %0d cycles, swept write executed at %0d, not executed at %0d (%0d to %0d), %0.2f ms",
             inbound_last - inbound_first + 1, inbound_first, inbound_last, executed_count, dropped_count,
             first_dropped, last_dropped, ($realtime - begin_ns) / 1.0e6);
    start_name = "inbound sweep";
    start_failed = 1;
    if (dropped_count == 0 || !executed_at_first || !executed_at_last)
      miss("the inbound sweep does not span the passage (it must begin and end with the swept write executed and meet it in between)");

    begin_ns = $realtime;
    phase = "outbound";
    for (int offset = outbound_first; offset <= outbound_last; offset++)
      outbound_start(offset);
    $display("outbound: %0d starts from %0d to %0d cycles, completion whole at %0d, cut to zeros at %0d (%0d to %0d), none at %0d, %0.2f ms",
             outbound_last - outbound_first + 1, outbound_first, outbound_last, full_count, cut_count, first_cut,
             last_cut, missing_count, ($realtime - begin_ns) / 1.0e6);
    start_name = "outbound sweep";
    start_failed = 1;
    if (cut_count == 0)
      miss("the outbound sweep never met a completion in progress");

    begin_ns = $realtime;
    phase = "pcie";
    memory_write(WAITING_WORD, WAITING_BACKGROUND);
    pcie_start(pcie_last + 1);
    for (int offset = pcie_first; offset <= pcie_last; offset++)
      pcie_start(offset);
    $display("pcie: one settled start and %0d from %0d to %0d cycles, %0d writes behind the held read, two TLPs whole in the bridge at the reset write at %0d (%0d to %0d), held read completions after the release %0d, %0.2f ms",
             pcie_last - pcie_first + 1, pcie_first, pcie_last, waiting_count, whole_count, first_whole,
             last_whole, held_read_completions, ($realtime - begin_ns) / 1.0e6);
    start_name = "pcie sweep";
    start_failed = 1;
    if (whole_count == 0)
      miss("the pcie sweep never met two TLPs whole in the bridge at the reset write");

    if (errors == 0 && error_count == 0)
      $display("DIRECTED PASS");
    else begin
      $display("%0d errors in %0d failing starts, the first at offset %0d", errors, failing_starts, first_failing_start);
      foreach (failing_offsets[name])
        $display("failing %s starts: %s", name, ranges(failing_offsets[name]));
      $display("DIRECTED FAIL");
    end
    $finish;
  end

  initial begin
    #(watchdog_ns);
    $display("%0.1f ns watchdog: %s not finished", $realtime, start_name);
    $display("DIRECTED FAIL");
    $finish;
  end

endmodule
