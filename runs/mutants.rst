Mutants
=======

The sign-off mutant check draws 30 mutants over all modules (26 must be
caught) and 20 more in control logic (14 must be caught). The first run on
the complete bench, at commit afc0290, caught 24 of 30 and passed the
control draw.

Each survivor was read and checks were added for the behaviour it guards, all taken
from the interface specification:

- an exact TX_BC_RANGE count for naks outside ``[base, next)``, one of them
  equal to ``next``
- RX_NO_SPACE from one-word packets with every second one lost, since each
  gap keeps 33 words in reserve
- the receive ring filled to its last word while its oldest packets leave one
  at a time and the upstream resends dropped packets (a packet reclaimed
  early is overwritten and leaves changed)
- 64 losses in one run, so that naks reach every replay table entry, with a
  monitor rule that a nak'd resend starts ahead of new packets
- WINDOW writes with bit 3 set, which must read back unchanged
- the reset bypass in test mode, at the end of the h_reset run

The run at commit 1d46d24 catches 25 of 30. The five survivors change
nothing that the ports can show:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - read enable of the replay descriptor macro during writes
     - The read data changes only in write cycles, and every read is used two
       cycles after it is issued, which is never a write cycle.
   * - ``decode_kind`` of the replay unit without reset
     - The replay gate is open during reset, so the register loads a
       kind-none word anyway, and after reset the sync episode ignores acks
       and naks.
   * - ``sync_running`` stuck at 0 in the scan's drop term
     - During an episode nothing is outstanding, so the range term already
       drops the pick.
   * - ``owed_any`` inverted in the receive gate request
     - It only keeps the receive gate open while nothing is owed; owed words
       clear within four cycles while the hold count keeps the gate open.
   * - the transmit copy's hresetn synchronizer bypass stuck in test mode
     - Shows only if hresetn falls in test mode while a configuration copy is
       between the link synchronizer and its load.

The design and the draw are not changed to remove a survivor. Commit
d2a9ad6 changed the reorder buffer's reset structure for a crossing fault
found by sign-off run S1, and the draw, which follows each expression's
text, moved with it: the hresetn synchronizer mutant left the draw. The CI
run at commit 821b9cf catches 26 of 30 over all modules and 16 of 20 in
control logic, so the check passes. The four remaining survivors of the
table above are still in the draw, and the reasons given for them stand.

Control-logic survivors
-----------------------

The control draw passed at 16 of 20, and a test was sought for each of
its four survivors. A bench and mutant run at commit a81f8bb repeated them:

- the storage-order list entry whose slot bit 8 follows every push (bit 29
  of the write select in the netlist, which is entry 34)
- the transmit counter snapshot loading in every cycle (``snap_load`` stuck
  at 1)
- ``!engine_idle`` stuck at 1 in the scan's drop term, which drops a timed-out
  pick of the last resent packet whenever it cannot go at once
- the descriptor queue of the reorder buffer taking entry 1's start word from
  the capture register on every pop

The first three change what the ports show, and the bench now catches them:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Mutant
     - Run
     - Test and what it sees
   * - list entry slot bit 8 follows every push
     - latency
     - A packet lost at slot 255 is stored behind 35 later packets, so its
       storage entry is reclaimed last, when newer packets already carry
       slots past 256. With the mutant the entry looks unreleased, the ring
       is never reclaimed past it, and pause stays set on ``up_bc`` after
       the drain.
   * - counter snapshot loads every cycle
     - ahb
     - TX_BC_ERRORS is read in every ``hclk`` cycle while 40 bad ``dn_bc``
       words arrive. A read may show a word no sooner than three ``tx_clk``
       and three ``hclk`` cycles after it (85 ns). The design shows it after
       99 ns at the soonest, the mutant after 57.6 ns.
   * - scan drops a pick of the last resent packet
     - errors
     - A nak'd resend is lost and times out while 32-word packets leave back
       to back. The timeout resend comes 334 cycles after the lost resend
       (limit TIMEOUT + WINDOW + 16 = 380). The mutant lets new packets pass
       until the replay ring is full and resends after 578 cycles.

The fourth changes nothing at the ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no port shows it
   * - entry 1 of the descriptor queue loaded from the capture register on
       every pop
     - The capture register holds the last descriptor read. With three
       descriptors queued no read is in flight, so that descriptor is entry 2,
       which the pop moves into entry 1 anyway. With two queued and one
       arriving, the design loads the capture register too. With fewer, entry
       1 is empty after the pop and is written before it is used. The proof
       cannot show this because it cuts out the macro, whose output holds
       between reads.

The bench reaches pops with three descriptors queued in most runs (215 in
the errors run, counted by a probe that is not kept in the bench), so the case
is exercised. The four all-modules survivors were run against the new tests
as well. They still survive, for the reasons in the first table.

The new cases add about 40 us of simulated time to three runs. The twelve
runs took 0.8 s together in Verilator. Sign-off run at commit b3c010e
(``--only design,bench,coverage,mutants``):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
         lines 99.663 % (at least 90), 1184 of 1188 covered
         branches 98.965 % (at least 90), 478 of 483 covered
   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (3 set aside)
         control: 95 % (at least 70), 19 of 20 caught (1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit a81f8bb
     - Commit b3c010e
   * - All modules
     - 26 of 30
     - 26 of 30
   * - Control logic
     - 16 of 20
     - 19 of 20

The gate-level bench runs and the rest of sign-off were not run for this
change.

Release 1.4
-----------

The entry clock gates of release 1.4 moved the draw. The first run on the new
RTL caught 25 of 30 over all modules: the entries, written per entry on a
clock of their own, were declared as unpacked arrays, which read as a memory
with one write clock per entry, and the check's proofs could not model it, so
no survivor was set aside or tried for equivalence. With the entries declared
as packed arrays the flops are the same and the run at commit 8d01deb
(``--only lock,design,bench,coverage,mutants``) gives:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         all: set aside by rule, without proof, and redrawn: 10, 15, 16
         control: set aside by rule, without proof, and redrawn: 98

Both draws catch as many as in release 1.3, 26 of 30 and 19 of 20. Three
mutants fall in the new gating logic (an entry gate's enable stuck at 0, the
receive list's write select stuck at 1, an extractor queue's write select
stuck at 0), and the bench catches all three. The survivors are the four and
the one of the tables above, whose reasons stand, so no new test was needed.

ECO 1
-----

The draw follows each expression's text, and ECO 1's patch changes some of
it, so the draw on the patched RTL differs from release 1.4's in a few
mutants. Three of the thirty fall in the new logic:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Mutant
     - Result
   * - ``clear_gate_req`` of the transmit copy with ``!clear_ack`` stuck at 1
     - caught by the run counter_clear
   * - ``rx_clear_start`` of the register port stuck at 0
     - caught by the run ahb, whose write of all ones to 0x24 clears the
       counters of the ECO design
   * - the replay root gate's request stuck at 1 (the line that ECO 1
       extends with the transmit clear)
     - survived

The survivor keeps the replay unit clocked while it is idle. Its flops hold
their state over idle edges but for the timer, which is read only as
differences from stamps taken while packets are outstanding, and then the
gate is open anyway. A port-trace comparison of the mutant against release
1.4 (``scripts/trace_compare.sh``, the eleven runs that never write 0x24, at
8.333 ns, Verilator at seed 1) stopped in every run at the same first
difference: 112 ns after ``tx_rst_n`` rises and before the configuration has
loaded, ``dn_word`` carries one word of data for one cycle where release 1.4
sends an idle word. Later differences were not looked at. The bench's runs
do not check ``dn_word`` before the sync episode starts, so none of them
fails, and the check's proof did not decide the mutant.

With the four survivors of release 1.4 (first table, and ``decode_kind``,
``sync_running`` and ``owed_any``) the draw over all modules catches 25 of 30
against the bar of 26. The control draw catches 19 of 20. The miss stands in
``signoff/pending`` for release 1.5. The interface requires idle words on
``dn_word`` from the release of ``tx_rst_n`` until the sync episode, so a
check of that in the ECO's own run was written as the better test (commit
f4c8bb2). It passes on the patched RTL over 13 releases of ``tx_rst_n``, but
the mutant passes it too: in the bench as the check builds it, with zero and
with random initial values (Verilator, seeds 1 to 3), ``dn_word`` stayed idle
until the sync word. Why the trace build showed a data word there was not
found. The check came after the release runs had started, so it is held out
of release 1.5 and applied again after it. The design and the draw were not
changed to remove the survivor.

ECO 1, release 1.5.1
--------------------

At a release the sign-off command does not count an extra bench, so S32's
draw lost the mutant that only the run counter_clear caught and stood at 24
of 30. The counter clear checks now run at the end of the patched bench's run
ahb, and the ECO configuration has no extra bench. The draw, which follows
the patched RTL's text, is the same thirty mutants as in S30.

**The survivor's cause.** The replay root gate's request stuck at 1 was
built again by hand (the request tied to 1 in a copy of the patched RTL) and
run beside the patched RTL in Verilator, with zero initial values and with
all ones as the mutant check gives them. In the run idle the first
difference is at 191.576 ns, 112 ns after ``tx_rst_n`` rises: the mutant
sends ``66'h3_a5c3_5a3c_96e1_7e01`` where the patched RTL still sends an idle
word, and the patched RTL sends the same word one ``tx_clk`` cycle later, at
199.909 ns. Bits ``[65:64]`` are 3, so it is the first sync word, carrying
the sync pattern. Release 1.5's record called it a data word before the
configuration has loaded; that was a misreading, and the sync word leaves
after the load in both. The released gate's enable register takes the
request, so the replay unit's first edge comes a cycle after it. After
``tx_rst_n`` the sync owed asks for the gate once the configuration has
loaded, and the episode starts at the first edge. The mutant's unit is
clocked already, so its episode starts a cycle earlier. Backchannel words
reach the unit through two always-on stages that hold a word for the two
cycles that the gate needs, so the decode sees each word at the same edge
with or without the gate. The timer runs through idle in the mutant and
stands in the released design, but it is read only as the difference
between a stamp and an arrival taken while a packet is outstanding, and
then the gate is open in both.

So the mutant differs only in wake-ups from the always-on side that come a
cycle earlier. Over all thirteen runs of release 1.5 (ahb and counter_clear
included), the sequences of non-idle ``dn_word`` words, ``m_axis_tdata``,
``up_bc`` and ``hrdata`` were equal in eleven. In tx_reset the shift moved
an upstream packet against a full ring (RX_NO_SPACE 3 against 2, both within
the run's bounds), and in counter_clear it moved three clears against a
falling ``hresetn`` (cleared against kept, both allowed). The interface
bounds these latencies from above only, so a check written from it cannot
fail on a design that is a cycle faster.

**Three tests** were written for the mutant's effects, from the interface,
and run on the patched RTL and on the hand-made mutant:

- every run checks that ``dn_word`` sends only idle words from each release
  of ``tx_rst_n`` until the first sync word (Resets), and the run ahb adds
  ``tx_rst_n`` in traffic while the downstream model, which is not reset,
  goes on sending acks and naks through the reset, with 2% of the
  downstream words lost;
- HOLDOFF to the cycle after idles of 1,500 to 7,000 cycles, in which the
  released gate stops the timer: naks 98 to 101 cycles after the header,
  HOLDOFF 100, resent from 100 on and not before;
- TIMEOUT after idles of 2,000, 6,000 and 12,000 cycles: a quietly lost
  packet resent between TIMEOUT and TIMEOUT + WINDOW + 16 cycles after its
  header.

All three pass on both, as the cause says they must. The pending row keeps
the miss with this cause. The design and the draw were not changed.

**The clear's two missed faults** were each put into a copy of the patched
RTL. A register port that drops a write while its group's request or
synchronized acknowledge is high loses a second write inside one handshake.
The second-write cases, now judged to 8 link cycles, fail on it:
RX_FORMAT_ERRORS read 452 with at most 449 allowed, for data phases 6
``hclk`` cycles apart. Counters that count the event at the clearing edge
instead of losing it (TX_BC_ERRORS and RX_FORMAT_ERRORS) pass every check,
since that reads like a clearing edge one cycle earlier, which the interface
allows; the specification's table of runs says so.

The function checks of the sign-off command on commit 5911022 (run V1,
``signoff run signoff/dunmore_rpt_eco1.toml --only
lock,design,bench,coverage,mutants``) passed the bench and coverage and
caught 25 of 30: the transmit copy's ``clear_gate_req`` mutant is now caught
by the run ahb, and the survivors are the replay root gate's request and the
four of release 1.4. The control draw caught 19 of 20.

After release 1.6: the replay ring's admission
----------------------------------------------

A one-line fault outside the draw passed every run of release 1.6: the
transmitter's admission test ``header_fits`` in ``rpt_tx`` comparing a
packet's length + 3 with the free words of the replay ring, where the packet
takes length + 2 (header, payload and trailer). A sender with this fault
holds a packet that exactly fits until the next ack frees more space. In
every run the downstream model acknowledges each packet, so the wait was
short and no check failed, and the monitor checked only the other side of
the rule: that ``dn_word`` never holds more than 512 unacknowledged words.

The latency run now ends with the replay ring filled while ``dn_bc`` carries
only words of kind none and TIMEOUT is 0xFFFF (the specification's table of
runs). Fifteen 30-word packets take 480 of the 512 words. A sixteenth
30-word packet takes the last 32 and must leave without an ack. With the
ring again holding fifteen, a 31-word packet must wait until an ack of the
first packet frees 32 words, and then leave within 200 cycles. The case was
run on the released RTL and on two copies of it, each with one change to
that line (Verilator, seed 1, 8.333 ns, commit ed2eb69's bench):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Latency run
   * - released (length + 2)
     - passes: 16 of 16 packets leave without an ack; with a 31-word packet
       last, 15 of 16, and the last 8 cycles after the ack
   * - length + 3
     - fails: 15 of 16 packets left without an ack, where the sixteenth
       exactly fits
   * - length + 1
     - fails on the monitor's rule: ``dn_word`` exceeded the replay buffer
       with the 31-word packet

The released RTL passes the case at seeds 1 to 5, and the twelve runs pass
in Verilator at 8.333 and 7.407 ns and in the four-state simulator; the
ECO 1 bench passes on its patched copies in both simulators. The sign-off
function checks on commit ed2eb69 (run V4, ``signoff run
signoff/dunmore_rpt.toml --only lock,design,bench,coverage,mutants``)
passed: lines 99.7%, branches 99.0%, 26 of 30 caught over all modules and
18 of 20 in control logic, with the survivors of V2 (``runs/release_16.rst``).
The draw follows the RTL, which this change leaves as it was, so the fault
above is not in it. The RTL was not changed. Sign-off runs S43 (120 MHz)
and S44 (ECO 1) on the same commit passed with the new case, their mutant
checks at 26 and 27 of 30 (``runs/release_16.rst``).
