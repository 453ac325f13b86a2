First passing bench
===================

The first bench runs on the whole RTL failed all eleven runs. Most first failures came from the
interface specification itself and from the bench following older text, and four from RTL faults.

.. list-table::
   :header-rows: 1

   * - First failure
     - Cause
     - Fix
   * - last 1 to 3 words of every IU and data-out transfer never read
     - usb_ready for the read FIFOs meant at least four words
     - usb_ready also rises on the last word of a packet; the bridge reads exactly the words of an
       IU and of its granted data-out space
   * - IUs misparsed after a usb soft reset
     - the IU parser was not told of the reset
     - uas_unit drops a partly parsed IU while the usb crossings are in reset
   * - completion with requester 0000 and tag 0 after a pcie soft reset
     - the transmitter padded missing header words with zeros
     - tlp_transmit collects a whole header before it starts a TLP
   * - IU of unknown ID read as one word by the UAS unit and four by the USB side
     - two readings of the specification
     - both read four words
   * - full_load at 76.6 MB/s
     - inbound TLPs run one at a time, and a 512-byte read held the SSD's data writes until its
       completions had entered the 8-word outbound crossing
     - the outbound crossing holds 64 words
   * - a second IU read while a spare status entry was in use
     - the specification forbade reading, where the rule of the status queue only needs that no IU
       is accepted
     - specification and bench now allow IUs to wait in the 20-word receive queue

With these changes all eleven runs pass (make bench on commit 033c765, 2026-12-24). Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - make bench
     - sign-off bench check
   * - full_load_mbps
     - 94.7
     - 90.9
   * - status_latency_cycles (worst of full_load)
     - 4
     - 4
   * - full_load_all_tags_busy_percent
     - 99.9
     - 99.9
   * - half_load_mbps
     - 45.0
     - 45.0

The two full-load figures differ by 4%. The sign-off check builds the bench with its own models of the
kit cells, where make bench uses the ones in tb/cells. We have not found which difference moves the
throughput, and 90.9 MB/s leaves less than 1% of margin.

The runs take 76 to 90 seconds together, against the 40 seconds that keep the gate-level and mutant
runs short. They took 28 seconds before the per-word clock gates were added, which Verilator simulates
as many separate clocks.

The mutant check does not judge any mutant yet. Its baseline, the bench on the RTL as the mutant flow
reads it, fails full_load with a corrupted completion header at 59.5 us, while the same run passes on
the RTL as written. This is listed as open.
