Tests for the mutant check's survivors
======================================

Runs survivor-trial-1 (bench of commits 4fa7f89 and d7a6dbd), trace-diff-1 (bench of commit e111826)
and bench-survivors-1 (commit 4fa7f89), all on the RTL of commit 9a6a55f. A clean sign-off run of
that commit caught 25 of 30 mutants over all modules (26 needed) and 16 of 20 in control logic. Each
new round was tried against sign-off's mutated model of that RTL, in which +signoff_mutant selects
any mutant, compiled with the bench in Verilator outside the repository (survivor-trial-1).

Survivor 97 (the data-in merge ignores a pending last word) needs an ABORT TASK between a READ's
read-ready IU and its first data word while the last word of the phase before waits for data-in room.
The round abort_window_sweep, at the end of run errors, holds the one word of an INQUIRY in the bridge
with no data-in room, offers the ABORT TASK IU at a fixed time and releases the READ's completion one
core cycle later in each round until the READ no longer opens its phase, then repeats the last eight
steps at a third and at two thirds of a pcie_rx_clk period. A probe of the data mover, kept out of the
bench, showed that the READ's page is taken from 21 core cycles before the abort to 3 cycles after it,
with no offset missed. Two or three offsets give the read-ready IU and a zero-length packet. On the
mutant the zero-length packet is lost and the READ's data-in phase never ends ("host not quiet ... 1
data-in phase open"), so run errors fails. On the unmutated model it passes.

Survivors 90 and 91 (an aborted entry always released by the retirement scan) showed that the
interface specification did not say when an aborted entry is free. The RTL frees the entry of a
command that never reached the command builder before it answers the ABORT TASK, and that of a READ
or WRITE only through the retirement scan, after its sub-commands and pages are done. The
specification now says so under Commands. The round abort_with_table_full, at the end of run
status_hold, fills all 16 entries, checks TASK SET FULL behind an aborted READ held at the SSD, and
then aborts an INQUIRY that waits for the data mover three times, with a TEST UNIT READY right behind
each ABORT TASK IU. A TASK SET FULL that waits for status room holds both IUs in the receive queue, so
the command is decided 19 core cycles after the abort. The first attempt sent the two IUs to an idle
bridge, whose command decision came 34 cycles after the abort, so both mutants passed. With the
receive queue held, rounds 2 and 3 get TASK SET FULL on both mutants and status_hold fails.

trace-diff-1 ran every bench run, the two new rounds alone among them, on the unmutated model and on
mutants 0, 10, 16, 19, 27 and 105, and wrote every chip output at every core_clk, usb_clk and
pcie_rx_clk edge. Only mutant 10 changes a port. In every run its first difference is an outbound TLP
that starts one pcie_tx_clk cycle sooner (half_load: 56,612.8 ns against 56,621.5 ns), and the bench,
which checks every TLP and IU, passes. The specifications give no lower bound on a latency, so this
stays open. The other five change no output in any cycle. Survivor 0 needs a data-out word offered
while the data mover holds a full word pair or has no page, and a count over six runs found no such
cycle.

.. list-table:: survivor-trial-1, two-state simulation of the mutated model
   :header-rows: 1

   * - Mutant
     - Round (run)
     - Mutant on
     - Mutant off
   * - 97
     - abort_window_sweep (errors)
     - fails, data-in phase never ends
     - passes
   * - 90
     - abort_with_table_full (status_hold)
     - fails, TASK SET FULL behind the ABORT TASK
     - passes
   * - 91
     - abort_with_table_full (status_hold)
     - fails, TASK SET FULL behind the ABORT TASK
     - passes
   * - 0, 10, 16, 19, 27, 105
     - every run
     - passes
     - passes

Expected effect on the mutant check: 16 of 20 to 19 of 20 in control logic, and 25 of 30 over all
modules unchanged, since none of the all-modules survivors changes a defined output. The mutant check
itself was not run. In bench-survivors-1, sign-off's design and bench checks pass (14 of 14 and 17
of 17), with the runs taking 53 s in all, errors 8.2 s and status_hold 3.3 s (6.4 s and 0.8 s in
that clean run). Sign-off allows at most 12 bench runs, so the two rounds went into existing runs
rather than new ones. They lengthen errors from 282,558 to 344,411 core cycles of simulated time and
status_hold from 38,782 to 86,739.
