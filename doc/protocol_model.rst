Protocol models
===============

The page and completion protocol is checked in two Murphi models before the tag table, command
builder and correlator RTL is written. ``make model`` generates each verifier with rumur,
compiles it with ``cc -O2 -mcx16`` in ``build/model/`` and fails when a model reports an error or
runs past five minutes. It does not run in CI.

The message model (``model/page_protocol.m``) has three agents. The UAS host sends command IUs,
ABORT TASK and data-out words. The bridge holds the tag entries, the pages, one data phase per
direction, the status queue with its spare, and the TLP unit. The SSD writes READ data, reads
WRITE data and completes sub-commands in any order, with success or an error. The sizes are the
smallest at which requests collide: two tags, two entries, two pages, and commands of one or two
one-page sub-commands. Error completions, aborts and the pcie and core soft resets are allowed up
to two per run. A message that a state does not expect is an error. The host checks the order
ready IU, data, status per tag, one data phase per direction, and that every READ word is the next
block of its own command. The SSD checks that a WRITE's page holds that WRITE's words, and an SSD
write may land only in the page of its own issued sub-command. Deadlock is checked as a state with
no step left and as a liveness property (every tag can reach idle), also from a start state with
no fault budget, where no fault can hide a deadlock.

The cycle model (``model/lookup_pipeline.m``) takes one rule firing as one core cycle. In a cycle
the host may send one IU to the lookup, the SSD may write one CQ entry's second word, the builder
may issue one sub-command and the USB side may take the status queue head or send one held page.
Its tables are the tag entries, the page table and a status queue of two entries plus one spare.
The correlator captures CID and status in the CQ write cycle, reads the context in the next,
updates count, pages and failure in the third and writes the status queue in the fourth, three
cycles after the CQ write. The model checks the 8-cycle bound, that the queue is never full at a
write, exactly one status or abort response per command, GOOD only after the last completion and
all READ data, an entry freed only after its status has left the queue, and deadlock (liveness).

Rules for the specification
---------------------------

The plan left these points open. The models are built on them, and the specification must state
them.

#. A sub-command of the command that owns a data phase, in either direction, gets the next free
   page before any other command. The order of other grants is free.
#. A queued ready IU is never withdrawn. A failure or abort after it closes the data phase on the
   bus, data-in with an end mark and data-out by discarding words up to the transfer length. The
   next write-ready waits for the discard.
#. A status IU leaves the queue only after its command's data phase has closed. An abort response
   leaves only when no data phase is being closed.
#. An aborted command leaves the tag compare at once, a failed command when its sense IU leaves
   (the models still take a failed command out at once). Both free their pages that are not at
   the SSD. An issued sub-command keeps its page until it completes. The TLP unit drops writes to
   pages that no issued sub-command holds, answers reads of them with a completion error and drops
   a completion whose CID names no issued sub-command.
#. A pcie soft reset ends every READ or WRITE that the bridge holds with CHECK CONDITION, unless
   its last completion has already arrived, or it had passed its checks but not yet started to
   wait for pages, in which case it runs once queues_ready is set again. It frees the pages of the
   commands that it ends. Grants go on, but nothing is issued until software re-enables issue, which it
   does only once the SSD has no command left and its posted writes have arrived (a status read
   after an NVMe controller reset, since a read completion does not pass posted writes).
#. A core soft reset loses every accepted command, so software pairs it with a USB-side reset
   that makes the host drop them. While queues-ready is clear, a command IU is answered with CHECK
   CONDITION (NOT READY) through the spare and ABORT TASK gets its response. Queues-ready is set
   under the condition of rule 5.
#. The CID names the sub-command, not only the command. The RTL uses the SQ slot as the CID and
   keeps the slot's entry and pages in the builder's slot table until its completion arrives, so a
   reused tag can never match a late completion.
#. The outstanding sub-command count takes the builder's increment and the correlator's decrement
   in one write.
#. An ABORT TASK waits while the correlator updates the same entry in that cycle.
#. An entry leaves the tag compare in the cycle in which its status IU leaves the queue.
#. An aborted command's queued status is cancelled in place and skipped at the head, and its entry
   is freed only after that status has left and its last issued sub-command has completed.
#. The spare is in use from the lookup that decides a tagless IU until that IU leaves. The
   correlator has priority at the queue's write port, and a tagless IU waits one cycle when both
   meet.

Counterexamples and bench tests
-------------------------------

The first runs of the cycle model failed twice, which led to rules 9 and 10, and once through a
fault of its own host model. Then each model was run with one rule broken at a time, in copies
kept out of the repository, and every copy failed within three seconds. Their traces are kept as
text in ``build/model/broken/``. Each counterexample should become a bench test.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rule
     - Counterexample
     - Bench test
   * - 9
     - ABORT TASK in the cycle in which the correlator makes a READ page held. The page stays held
       by the freed entry (first run).
     - ABORT TASK swept over every cycle of a completion of its command, pages checked afterwards.
   * - 10
     - A tag reused one cycle after its status left is found in the finished entry (first run).
     - The USB model reissues each tag in the first cycle after its status IU.
   * - 1
     - Two 2-page WRITEs. The page freed by the first WRITE goes to the second, which waits for
       the data-out phase that the first holds. Deadlock.
     - Two 32 KiB WRITEs and a long READ behind many 4 KiB commands (design review R1).
   * - 4
     - ABORT TASK frees the page of a READ sub-command still at the SSD.
     - ABORT TASK on a READ in flight whose SSD data is delayed until its page is granted again.
   * - 2
     - A WRITE aborted after write-ready closes its phase, and the next word arrives outside any.
     - Abort and error completion on a WRITE after write-ready, then another WRITE.
   * - 5
     - Issue re-enabled while a READ is at the SSD. Its stale write lands in a new page.
     - pcie soft reset with READs at the SSD, stale TLPs delivered after it.
   * - 6
     - Core soft reset with two READs accepted. Neither tag gets a status.
     - Core soft reset in mid-traffic, commands before and after queues-ready.
   * - 11
     - An aborted entry is freed while its cancelled status is queued.
     - ABORT TASK on a READ whose status waits for data, status reads withheld, entry reused.
   * - 8
     - The builder's increment is lost to the correlator's write in the same cycle.
     - A two-sub-command READ whose first completion meets the issue of the second.
   * - READ page freed at completion
     - GOOD status leaves before the READ's data has been sent.
     - READ with data-in back-pressure, status order and page contents checked.

Results
-------

Run of 2026-12-23, ``make -f mk/model.mk model``, rumur v2025.02.02, gcc 12.4, two threads, on a
machine shared with other jobs. The target took 1 min 55 s with generation and compile, and every
cover statement was reached.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
   * - page_protocol
     - 964,191
     - 4,679,029
     - 73 s
   * - lookup_pipeline
     - 13,855
     - 73,250
     - 15 s

What the models leave out
-------------------------

Both leave out the LUN, commands other than READ and WRITE, overlapped tags and the
task-management IU's own tag, take a sub-command as one page and a page as one data word, and
allow two faults per run. The message model delivers each IU, TLP and bus item in the step in
which it is sent, so the TLP unit's order of data and completion writes and a TLP cut by a pcie
soft reset are left to the bench. Its grants outside rule 1 go in any order, so starvation is not
checked. The cycle model leaves out the SQ and PRP writes, the CQ head doorbell and the soft
resets, and it takes a READ's data phase as the sending of its held pages.
