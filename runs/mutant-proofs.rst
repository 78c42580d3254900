Formal search on the surviving mutants
======================================

Six mutants of the sign-off draw survive the testbench (rows 1, 15, 17, 19,
21 and 22 of its table), and the sign-off's own proof left each of them
undecided at its conflict limit. This run (F1) searched each one for an input
sequence from reset that changes an output port, and tried to prove the
others equal. ``make -f formal/formal.mk formal`` repeats it in about two
hours on six cores, and ``formal_bad`` repeats the run on a mutant that the
bench catches.

Mutants
-------

Each mutant is a patch on a copy of ``rtl/`` (``tests/cases/mutants/``). The
sign-off's table names the line and the operator but, except for rows 17 and
19's bit, not the loop index of the copy that it changed. Where it names
none, the patch changes every copy of the expression, which is named below.
Row 19 is taken at slot 7, as *Second whole sign-off run (S2)* reads it, and
the search was also run with it moved to slot 6.

Models
------

Yosys reads each copy from its own RTL, with the SRAM model of the bench,
and every output is compared in every cycle, valid or not. The core reset is held for the first 4 edges, which covers the three
synchronizer flops, and is free afterwards. ``scan_en`` is held low, as in
functional operation. Every clock gate becomes an enable on the one core
clock (a latch-based model of the gate cell and Yosys's ``formalff
-declockgate``), which changes no cycle of the gated flops. Registers
without a reset and the SRAM words start at zero in both copies, as in the
sign-off's own proofs.

Two models were built for each mutant:

* The narrow miter runs both copies side by side with the SRAM model. The
  register port is idle (registers at their reset values), and of the
  payload only the valid and flag bits and three target bits are free. It
  only restricts inputs, so a trace in it is a real one. It is the model for
  traces that reach the ports.
* The step model runs the original alone and evaluates the mutant's logic on
  the original's registers in every cycle. An output of the model rises when
  the mutant's outputs or the next value of any register differ from the
  original's. Registers listed for a mutant stay private to its copy (the
  lock bits for rows 1, 15 and 21, the candidate counts and the lock bounds
  for row 19), and their next values are not compared. If no output rises in
  any state that the original reaches, the mutant follows the original step
  by step from reset and is equal at the ports. A trace of this model only
  shows the first state in which the two differ, and was replayed before it
  counted.

The step model over-approximates in three places, each sound for a proof:

* The register port is removed. Its four outputs into the core become free
  inputs shared by both copies, and ``access_read_data``, its only input from
  the core, is compared. The port is the same in both copies, so equal read
  data gives equal ``reg_ack`` and ``reg_rdata`` whatever the phase of
  ``cfg_clk``.
* The SRAM read data become free inputs shared by both copies, and all SRAM
  pins (write enable, address, data and read address) are compared. Equal
  pins give equal contents, so the shared data are those the SRAMs would
  give.
* Every input is free apart from the reset sequence, ``scan_en`` and the
  valid slots, which are kept contiguous from slot 0 as the decode bus
  requires (*Azogues-UOQ interface*, Decode slot).

A first miter of both whole copies with these cuts held 14,000 flops, and
bounded search on it reached 10 cycles in 4 minutes. Register
correspondence merged almost nothing, because the read side of the queue
lies behind every mutated line. The step model holds one copy and, after
correspondence, about 2,000 flops, and reached 19 to 28 cycles in 20
minutes.

Bounded search used ABC's ``bmc3`` after register correspondence
(``&scorr``), and the unbounded attempts ABC's ``pdr`` and ``int``. Each
solver process was limited to one core and a wall-clock time, with at most
six at once.

Results
-------

.. list-table::
   :header-rows: 1

   * - Row
     - Mutation, patch
     - Method
     - Depth
     - Result
     - Time
   * - 1
     - lock bit set in every cycle, every entry; ``mutant_1.patch``
     - step model, bmc3; pdr; int
     - 19
     - no difference to depth 19; undecided (pdr at frame 8, interpolation to bound 16)
     - 1200 s; 1200 s; 1500 s
   * - 15
     - ``row_at_end[19]`` stuck at 1, every bank; ``mutant_15.patch``
     - step model, bmc3; pdr; int
     - 28
     - no difference to depth 28; undecided (pdr at frame 8, interpolation to bound 18)
     - 1200 s; 1200 s; 1500 s
   * - 17
     - ``window_lock`` of thread 0, bank 5 stuck at 1; ``mutant_17.patch``
     - step model, bmc3; pdr; int
     - 24
     - no difference to depth 24; undecided (pdr at frame 9, interpolation to bound 18)
     - 1200 s; 1200 s; 1500 s
   * - 19
     - carried count at rank 6, bit 2 stuck at 0, slot 7, every candidate;
       ``mutant_19.patch``
     - step model, bmc3; pdr
     - 11; all
     - no difference to depth 11; proved equal
     - 1200 s; 328 s
   * - 19 at slot 6
     - the same at slot 6; ``mutant_19_slot6.patch``
     - step model, bmc3; replay
     - 10
     - trace found: the lock decision differs at depth 10; the port
       sequence below changes ``alloc_slot``
     - 1 s
   * - 21
     - lock bit set by reset and flush, every entry; ``mutant_21.patch``
     - step model, bmc3; pdr; int
     - 19
     - no difference to depth 19; undecided (pdr at frame 8, interpolation to bound 16)
     - 1200 s; 1200 s; 1500 s
   * - 22
     - captured step of a group's first branch stuck at 0, every slot;
       ``mutant_22.patch``
     - step model, bmc3; pdr
     - 21; all
     - no difference to depth 21; proved equal, with an invariant of no
       clause, so no state of the original tells the two apart
     - 1200 s; 13 s

A depth of 19 means that no difference exists in the first 20 cycles from the
start, of which the first 7 are the reset. An undecided result is not a
pass: rows 1, 15, 17 and 21 stay open.

Row 22 is combinationally redundant: every chain starts armed, so the
captured step of a group's first branch never reaches the chain state. Row 19
at slot 7 needs a run of seven captured branches ending at slot 7, whose
first branch would sit at slot 1 at distance 1 from the group before, and no
input gives that (*Second whole sign-off run (S2)*). At slot 6 the same bit
is reached.

Row 19 at slot 6
----------------

The step model found the first difference 10 cycles after the start, with
the lock threshold written to 10 and the branch of a one-op loop spread over
three groups. Written as a port sequence for the bench
(``tests/cases/mutants/mutant_19_slot6.seq``), with thread 0 and no stall:

.. list-table::
   :header-rows: 1

   * - Step
     - Ports
   * - 1
     - ``core_rst_n`` low for 4 cycles, then 3 idle cycles
   * - 2
     - register write ``LSD_THRESHOLD`` = 10 through the port
   * - 3
     - group of 8 valid slots, slots 6 and 7 backward-taken to target 0x40
   * - 4
     - group of 7 valid slots, slots 0 to 6 backward-taken to 0x40
   * - 5
     - group of 8 valid slots, all backward-taken to 0x40
   * - 6
     - 40 idle cycles

The original locks the body at the third branch of the last group (entry 17)
and the mutant four branches later (entry 21), so from that cycle on the
replayed bundles carry another ``entry`` (first difference at
``alloc_slot[1194]``). The replay of the RTL with the SRAM model confirms it
(``formal_replay``). The sequence catches the mutant at slot 6 with candidate
0 only; at slot 6 with candidates 1 to 3, and at slot 7, it changes nothing.
It could be added to the detector run of the bench.

Each copy of rows 19 and 22
---------------------------

The sign-off's table does not say which loop copy of rows 19 and 22 it
changed, and a result for every copy at once is not a result for one copy.
The step model was therefore built again for each copy alone
(``tests/cases/mutants/mutant_19_slot*.patch`` and
``mutant_22_slot*.patch``), with 120 s of bounded search and then the
unbounded engines (run F2; the runs above are F1).

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Method, time
   * - Row 19, slots 0 to 5, every candidate
     - proved equal
     - property-directed reachability, 431 to 486 s each
   * - Row 19, slot 6, any candidate
     - caught by the bench
     - the detector run fails on each candidate's copy
   * - Row 19, slot 7, candidates 0, 2 and 3 alone
     - proved equal
     - property-directed reachability, 383 to 442 s each
   * - Row 19, slot 7, candidate 1 alone
     - proved equal
     - property-directed reachability, 1,437 s (undecided at the first
       limit of 1,200 s)
   * - Row 22, slot 0
     - proved equal
     - the difference outputs are constant after structural hashing, and a
       SAT check of their OR is unsatisfiable
   * - Row 22, slots 1 to 4, 6 and 7
     - proved equal
     - property-directed reachability, 1 to 90 s each
   * - Row 22, slot 5
     - proved equal
     - interpolation, 71 s (property-directed reachability was undecided
       after 1200 s)

A copy of row 19 at slots 0 to 5 cannot reach rank 6, since a run of seven
branches cannot end before slot 6, and the proofs agree. The copy of row 19
that the sign-off drew survived the bench, so it is not at slot 6, and every
other copy is proved equal at the ports. Every copy of row 22 is proved
equal. Rows 19 and 22 therefore change no output, whichever copy the draw
changed, while the sign-off's own proof of both ends undecided at its
conflict limit (its log for each: "Reached local conflict limit (500)").
Without them the bench catches 24 of 28 mutants, 85.7%.
``make -f formal/formal.mk formal_copies`` repeats these runs, with a limit
of 1,800 s for each unbounded proof.

Caught mutant
-------------

Row 29 of the table (``first_pass[11]`` inverted, candidate 1 at slot 3),
which the bench catches, is the bad input (``mutant_29.patch``). The narrow
miter gives a trace at depth 11 in 11 s, and its replay on the RTL shows
``dec_power_down[0]`` differing in cycle 11. The step model finds its first
difference of state at depth 10.

Cells behind the survivors
--------------------------

From a generic synthesis of each unit by Yosys (without ABC mapping). A cone
stops at flop outputs and at the unit's inputs, and the cones overlap.

.. list-table::
   :header-rows: 1

   * - Logic
     - Survivors
     - Cells
   * - ``uoq_entry_state``, all
     -
     - 8,893
   * - lock bits (flops)
     - 1, 21
     - 256
   * - lock bits with their next-state logic
     - 1, 15, 21
     - 2,997
   * - body range of a lock (``in_body``)
     - 15
     - 2,480
   * - window read of the lock bits, both threads
     - 17
     - 368
   * - ``uoq_lsd`` with 4 candidates, all
     -
     - 18,857
   * - counts plus one to eight (``count_plus``)
     - 19
     - 292
   * - carried counts of all slots (``carried_count``)
     - 19
     - 1,792
   * - captured steps of all slots (``step_if_captured``)
     - 22
     - 4,070

Row 6 of release 1.2 (F3)
-------------------------

Release 1.2's draw has one new survivor, row 6, in the wait bound's
register. Bit 0 of ``wait_bound`` is inverted in the test
``wait_bound == 3'd0`` of ``uoq_regs``, so the test passes for 1 instead
of 0. A stored bound of 0 then reaches the thread choice as 0 instead of
1. A stored 1 still reaches it as 1, because the test and the unchanged
field both give 1, and bounds 2 to 7 are unchanged. The register reads back
the stored field in either case. The patch is ``mutant_wait6.patch``,
named so that it cannot be taken for a row of release 1.0's draw.

The step model was built as for the other rows (run F3), on the RTL of
release 1.3, which is release 1.2's patched RTL. The register port cut
leaves ``uoq_regs`` inside the model, so the bound is a register that the
free requests can write in any cycle, and the mutated test belongs to the
mutant's copy. No register is private, because the test reaches only the
wait state of the thread choice. After structural hashing the model has
2,325 inputs, 192 difference outputs, 2,012 flops and 49,953 AND nodes.

Register correspondence reduced every difference output to a constant 0 and
left no flop, so bounded search, property-directed reachability and
interpolation had no sequential network to work on, and their logs decide
nothing. A SAT check of the OR of the 192 difference outputs, with every
flop of the model as a free input, is unsatisfiable. In every state of the
original, reachable or not, the mutant's next state and outputs equal the
original's, so it changes no output from reset. This confirms the reasoning
in *Release 1.2: programmable SMT wait bound* (Mutants): the count after a
waiting cycle is at least 1, so ``count_up >= wait_bound`` gives the same
result for a bound of 0 as for 1. ``make -f formal/formal.mk
formal_wait_bound`` repeats the run in about a minute, most of it the
model's build.

The bad input (``mutant_waitbit1.patch``) inverts bit 1 in the same test,
so the reset bound of 2 reaches the thread choice as 1. Its step model
shows the first difference of state at depth 14, in the wait state of the
thread choice (``u_read_ctrl.state``), after the trace has requested SMT
mode through the register port, and the same SAT check is satisfiable.
``formal_wait_bound_bad`` repeats both.

.. list-table::
   :header-rows: 1

   * - Row
     - Mutation, patch
     - Method
     - Depth
     - Result
     - Time
   * - 6 of release 1.2
     - ``wait_bound[0]`` inverted in the test for a bound of 0;
       ``mutant_wait6.patch``
     - step model, register correspondence; SAT check of the difference
       outputs with every flop free
     - all
     - proved equal in every state; bounded search, reachability and
       interpolation had no flop left to run on
     - under 1 s (model build 1 min)
   * - bad input for row 6
     - ``wait_bound[1]`` inverted in the same test;
       ``mutant_waitbit1.patch``
     - step model, bounded search; SAT check
     - 14
     - state differs at depth 14 (``u_read_ctrl.state``); SAT check
       satisfiable
     - 0.2 s

Rows 20 and 23 on the RTL of release 1.3 (F4)
---------------------------------------------

Rows 20 and 23 of release 1.2's and 1.3's draw are rows 19 and 22 of
release 1.0's, whose every loop copy F2 proved equal on release 1.0's RTL.
The loop detector has not changed since, but the design around it has (the
SRAM clock gating of release 1.1, the wait bound of release 1.2), so
``make -f formal/formal.mk formal_copies`` was run again on the RTL of
release 1.3, with F2's patches and limits (run F4, about an hour on six
cores beside other runs).

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Method, time
   * - Row 19, slots 0 to 5, every candidate
     - proved equal
     - property-directed reachability, 611 to 660 s each
   * - Row 19, slot 7, candidates 0 to 3 alone
     - proved equal
     - property-directed reachability, 352 to 442 s each
   * - Row 22, slot 0
     - proved equal
     - the difference outputs are constant after structural hashing, and a
       SAT check of their OR is unsatisfiable
   * - Row 22, slots 1 to 3, 6 and 7
     - proved equal
     - property-directed reachability, 0.9 to 61 s each
   * - Row 22, slot 4
     - proved equal
     - interpolation, 66 s (property-directed reachability was undecided
       after 1,800 s, where F2 had proved it within 90 s)
   * - Row 22, slot 5
     - proved equal
     - interpolation, 32 s (property-directed reachability undecided after
       1,800 s, as in F2)

Every copy of both rows is again proved equal at the ports, so rows 20 and
23 change no output on the RTL of release 1.3. The finding of F2 that every
copy of row 19 at slot 6 is caught by the bench's ``detector`` run was not
repeated in F4. The interpolation run that the target starts on row 19,
slot 7, candidate 1 was not waited for, since reachability had proved that
copy.

Rows 6, 20 and 23 on the patched RTL of release 1.4 (F5)
--------------------------------------------------------

Release 1.4 changes only the reset value of the wait bound, but the loop
copies were proved by reachability from reset, so the targets were run
again on the patched RTL, a copy of ``rtl/`` with ``eco/rtl.patch``
applied, named by ``FORMAL_RTL`` (``make -f formal/formal.mk formal_copies
formal_wait_bound FORMAL_RTL=...``, run F5, about an hour on six cores
beside sign-off runs).

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Method, time
   * - Row 6
     - proved equal in every state
     - SAT check of the difference outputs with every flop free
   * - Row 19, slots 0 to 5, every candidate
     - proved equal
     - property-directed reachability, 500 to 771 s each
   * - Row 19, slot 7, candidates 0 to 3 alone
     - proved equal
     - property-directed reachability, 358 to 908 s each
   * - Row 22, slot 0
     - proved equal
     - the difference outputs are constant after structural hashing, and a
       SAT check of their OR is unsatisfiable
   * - Row 22, slots 1 to 3, 6 and 7
     - proved equal
     - property-directed reachability, 1 to 46 s each
   * - Row 22, slots 4 and 5
     - proved equal
     - interpolation, 70 s and 32 s (property-directed reachability
       undecided after 1,800 s, as in F4)

Rows 6, 20 and 23 therefore change no output on the RTL of release 1.4
either, which gives 23 of 27 (85.2%) for the fix's configuration too. The
interpolation run that the target starts on row 19, slot 7, candidate 1
was stopped at frame 8 after 25 minutes, since reachability had proved
that copy.

Not checked
-----------

* Rows 1, 15, 17 and 21 are neither proved nor refuted. The bound of the
  step model covers a lock on the first groups after reset and the first
  cycles of its replay, but no longer history.
* Rows 1, 15 and 21 change every copy of their expression, since the table
  names no loop index. Their results, undecided as they are, hold for that
  broader change and not for one copy. Rows 19 and 22 were also run copy
  by copy (F2).
* Registers without a reset and the SRAM words start at zero. Other start
  values were not tried, but row 22's proof holds from any state.
* The proofs for rows 19 and 22 rest on the step model, whose inputs include
  every register write and SRAM read; the traces rest on the replay, which
  runs the RTL in four states from unknown registers with a behavioural
  model of the clock gate cell.
* The equivalence checker of the team was tried first and gave no answer
  within its budget, also on row 29 (``tools/`` holds the trial).
* The bad input of row 6 shows a difference of state in the step model,
  with free SRAM read data, and was not replayed at the ports: the replay's
  port sequences drive thread 0 only, and the difference needs SMT mode.
  For row 6 the summary script reads no result from the sequential engines'
  logs and lists the row as undecided, so the target takes its verdict
  from the SAT check.

Lock bits by invariant (F6)
---------------------------

The 256 lock bits of ``uoq_entry_state`` are read only through
``window_lock``, which the read control uses in place of ``window_valid``
while a thread replays. Rows 1, 15, 17 and 22 of the draw since release
1.2 (row 22 is row 21 of release 1.0's draw, so its patch is
``mutant_21.patch``) can only raise a lock bit or a ``window_lock`` value,
never lower one:

.. list-table::
   :header-rows: 1

   * - Row, patch
     - Mutation
     - Why it only raises
   * - 1, ``mutant_1.patch``
     - every lock bit set at every edge without reset or flush
     - the bit is set wherever the original sets or keeps it, and cleared
       only where the original clears it
   * - 15, ``mutant_15.patch``
     - ``row_at_end[19]`` stuck at 1, every bank
     - ``to_end`` can only rise, and ``in_body`` rises with it, so
       ``lock_apply`` sets a superset of the body
   * - 17, ``mutant_17.patch``
     - ``window_lock`` of thread 0, bank 5, stuck at 1
     - a window value, no register
   * - 22, ``mutant_21.patch``
     - reset and flush load 1 into the lock bit
     - 1 is loaded where the original loads 0, and the rest of the
       next-state logic keeps a superset

A thread's outputs depend on ``window_lock`` only while the thread is
active (owned and not flushed), replays and needs no fill. They then depend
only on lanes 0 to k of its window, where k is the first lane whose entry
has its boundary bit set, or 7 if there is none: ``found``,
``boundary_lane``, ``bank_lanes``, ``lane_count``, ``first_ready``,
``end_seen`` and ``can_fill`` are the same for any lock values that are 1 on
those lanes. ``all_ready`` can differ, but it reaches only ``can_fill``,
which ``end_seen`` or a window of eight ready lanes already sets. A thread
that needs a fill reads its rows from the body start and takes its lane
count from the body length, and an inactive thread is never chosen. A
mutant that only raises lock bits therefore changes no output and no
shared register in a state where the following holds.

*P.* For each thread that is owned, not flushed, replaying and not waiting
for its fill, every lane of its window is locked unless an earlier lane of
the window has its boundary bit set.

Model
^^^^^

``formal/uoq_lock_formal.sv`` wraps ``uoq_formal`` and reads the design's
registers by hierarchical reference, so the RTL is unchanged. Each clause
below is an output of the wrapper, high when it is violated, and
``invariant_holds`` is high while none is. ``formal/lock_model.tcl`` builds
it with the cuts and conventions of F1: the register port cut off, the SRAM
read data free, clock gates as enables, ``scan_en`` low, the core reset
held for the first 4 edges, valid slots contiguous, and registers without
a reset starting at zero. The loop detector is kept whole, so a lock can
occur at any group whose branches the detector's free state allows. The
model has 2,013 flops, 2,325 inputs and 68,307 AND nodes.

P alone is not inductive, for it says nothing of the lock bits of a body
that a replay has not reached yet. It was strengthened by the clauses
below, read from ``uoq_lsd``, ``uoq_ring_ctrl``, ``uoq_read_ctrl`` and
``uoq_input``. A thread's body runs from ``body_start`` to its end entry
(``lock_base`` advanced by ``lock_offset``), wrapped in the thread's share,
which is the whole ring in single-thread mode and half t in SMT mode. A
lock of thread t is pending while ``lock_new`` or ``apply_pending`` is set
for t.

.. list-table::
   :header-rows: 1

   * - Output
     - Clause
   * - ``fails_lanes`` (0, 1)
     - P, for thread 0 and thread 1
   * - ``fails_new`` (2)
     - while ``lock_new`` is set, its thread is owned and locked, and
       neither filled nor replaying
   * - ``fails_apply`` (3)
     - while ``apply_pending`` is set, its thread is owned, locked and not
       replaying, and ``lock_start`` and ``lock_end`` equal the thread's
       body start and end entry
   * - ``fails_filled`` (4, 5)
     - a filled thread is owned and locked
   * - ``fails_replay`` (6, 7)
     - a replaying thread is filled, so its lock is no longer pending
   * - ``fails_share`` (8)
     - in SMT mode the write and read entries of thread t, and the end
       entry of a locked thread t, lie in half t
   * - ``fails_single`` (9)
     - in single-thread mode thread 1 is not locked, filled or replaying,
       and its ``dec_ready`` is low
   * - ``fails_group`` (10)
     - a group in stage W has slot 0 valid and bank selects that match
       ``group_pointer``, its thread is owned, and in SMT mode
       ``group_pointer`` lies in the thread's half
   * - ``fails_body`` (11, 12)
     - an owned, locked thread without a pending lock has the lock bit set
       on every entry of its body
   * - ``fails_end`` (13, 14)
     - an owned, locked thread has the boundary bit set at its end entry
   * - ``fails_boundary`` (15)
     - every boundary bit that is set lies at the end entry of an owned,
       locked thread
   * - ``fails_read`` (16, 17)
     - the read entry of an owned, replaying thread lies in its body

The first replay read comes two edges after the lock edge at the
earliest, one for the fill and one for the window that finds the body end,
and ``lock_apply`` acts at the second of them, which ``fails_new``,
``fails_apply`` and ``fails_replay`` capture. No clause forbids lock bits
outside a body, since an extra lock bit never breaks P.

Methods
^^^^^^^

The clauses are proved by induction of depth one:

* Start: bounded search from reset (``bmc3``) over all 18 outputs. Only
  the first frame is needed for the induction, and the search was left to
  run to its limit for the record.
* Step: ``formal/induction.py`` unrolls the model over two cycles from a
  free state. Its output j is high when every clause holds in the first
  cycle and clause j fails in the second. Each output is one SAT check
  (ABC's ``dsat`` after ``dc2``), 6,663 inputs and 136,815 AND nodes
  before the cone of the output is taken.

Every step check is unsatisfiable, so the clauses together hold after every
edge from any state in which they hold, and with the start they hold in
every reachable state.

Each row is then checked for one step. ``lock_model.tcl`` builds the step
model of F1 (``lockstep.py``) from the wrapper, with the mutant's clause
outputs removed and, for rows 1, 15 and 22, the lock bits private to the
mutant. ``formal/lock_step.py`` reduces it to one output, ``fails_step``,
which is high when the invariant holds on the original's registers, the
mutant's lock bits hold every lock bit of the original, and still an
output or a shared register differs at the next edge, or a lock bit of
the original is missing from the mutant's after it. A SAT check of
``fails_step`` with every register free covers every such state. Both
copies start with equal registers, so by induction over the cycles from
reset the mutant's lock bits always hold the original's, the shared
registers stay equal, and no output differs.

Proof results
^^^^^^^^^^^^^

``make -f formal/formal.mk formal_lock FORMAL_DIR=build/formal-lock`` ran
in 18.4 minutes on four cores, most of it the bounded search of the start
(15 minutes, its time limit) after the model builds (2 minutes for the
invariant model, 3.5 minutes for each step model).

.. list-table::
   :header-rows: 1

   * - Check
     - Method
     - Result
     - Time
   * - Start, all clauses
     - bounded search from reset
     - no output asserted in 18 frames (depth 17)
     - 900 s (limit)
   * - Step, P for thread 0 and thread 1 (outputs 0, 1)
     - SAT, all clauses assumed in the first cycle
     - unsatisfiable
     - 128 s, 44 s
   * - Step, ``fails_body`` (11, 12)
     - SAT
     - unsatisfiable
     - 35 s, 7.4 s
   * - Step, ``fails_read`` (16, 17)
     - SAT
     - unsatisfiable
     - 55 s, 26 s
   * - Step, ``fails_boundary`` (15)
     - SAT
     - unsatisfiable
     - 1.4 s
   * - Step, the other 11 outputs
     - SAT
     - unsatisfiable
     - under 0.2 s each
   * - Row 1
     - step check, lock bits private
     - unsatisfiable: equal at the ports
     - 0.5 s
   * - Row 15
     - step check, lock bits private
     - unsatisfiable: equal at the ports
     - 0.6 s
   * - Row 17
     - step check, no private register
     - unsatisfiable: equal at the ports
     - 0.3 s
   * - Row 22
     - step check, lock bits private
     - unsatisfiable: equal at the ports
     - 0.9 s

Rows 1, 15, 17 and 22 are therefore equal at the ports on the present RTL
(the frozen RTL of releases 1.5 and 1.6), for every loop copy of their expression at
once.

Bad inputs
^^^^^^^^^^

``make -f formal/formal.mk formal_lock_bad`` passes only when both bad
inputs are caught, and ran in 3.2 minutes.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Result
   * - ``mutant_lock_late.patch``
     - ``lock_apply`` one edge late (an added flop in ``uoq_ring_ctrl``),
       so a replay can read its first window before the lock bits are set
     - P for thread 0 (output 0) fails from reset at depth 11 (0.3 s), and
       the induction step of P is satisfiable (0.2 s)
   * - ``mutant_lock_window0.patch``
     - ``window_lock`` of thread 0, bank 5, stuck at 0, which lowers a
       lock bit
     - the step check is satisfiable (0.1 s)

In the trace of the late lock the threshold register is written to 0
(effective 1) through the register port, and a group of eight valid slots
arrives for entries 0 to 7. Its branch in slot 3 locks a body of one op
(entry 3), whose boundary bit is set at the lock edge (frame 8 to 9). The
fill is served at the next edge, and at the edge after it the streaming
window from entry 0 finds the boundary, so thread 0 replays from frame 11
at entry 3. ``lock_apply`` of the faulty copy acts only at the end of
frame 11, so in that frame lane 0 of the window (entry 3, bank 3, row 0)
is not locked: ``fails_lanes[0]`` and ``fails_body[0]`` are both high.
The original sets the bit at the end of frame 10.

For the bench
^^^^^^^^^^^^^

In plain words, P reads: while a thread replays and no redirect of it is
pending, every entry from its read entry up to the next body end (at most
eight entries) has its lock bit set. The clauses behind it read:
a lock is taken only by an owned thread that is not locked; its body end
is marked at the lock edge, and its lock bits are set two edges later,
before the first replay read; a thread replays only after its fill and
after a window that reached its body end; its read entry stays in its
body; and boundary bits exist only at the end entry of a locked thread.
A redirect of the thread clears all of it.

The bench may not reach inside the design. At the ports, P means that a
replaying thread is never short of ready lanes. The replay of a thread
begins with the first bundle of that thread whose slot 0 carries the
replayed flag. From that bundle until the next redirect of the thread or a
core reset:

* every bundle of the thread that has a valid slot has all eight slots
  valid;
* in single-thread mode, a bundle of eight valid slots leaves at every
  edge at which allocation did not stall.

A missing lock bit in a replay window shortens the bundle at the first
such lane, or, at lane 0, leaves the thread with no ops at all. The
bench's ``replay_within_body`` check (*Release 1.7: the mutant bar*,
Changes of the design's bench) already holds the replayed entries to the
body in body order. The first rule was added to that check afterwards,
and ``make bench_bad`` shows it failing on the step check's bad input
(*Release 1.7: the mutant bar*, Changes of the design's bench). The second
rule is not in the bench.

Not checked by F6
^^^^^^^^^^^^^^^^^

* The proof rests on the model's cuts. Registers without a reset start at
  zero, as in F1. The register port and the SRAM read data are free, which
  only adds behaviour, and the reset hold, low ``scan_en`` and contiguous
  valid slots restrict the inputs as in F1.
* Every unsatisfiable result comes from one solver (ABC's ``dsat``), and
  the induction step from the project's own unrolling. The unrolling was
  seen to give a satisfiable step on the late lock, and the bounded search
  of the start, which ABC unrolls itself, agrees with the clauses to depth
  17.
* Row 22's patch, like rows 1 and 15, changes every copy of its
  expression, and the proof holds for that broader change. A single copy
  also only raises lock bits, so the same argument applies to it, but the
  rows were not run copy by copy.
* The trace of the late lock was not replayed on the RTL with the
  simulator, because it writes the threshold through the cut register
  port.
