Azogues-UOQ specification
=========================

Azogues-UOQ (top module ``uoq``) is the micro-op queue of an 8-wide x86
server core. It accepts up to eight decoded micro-ops a cycle from the
decoders, holds them in a 256-entry ring built from 24 two-port SRAM macros,
and delivers up to eight a cycle to allocation in a registered bundle. A loop
stream detector (LSD) finds short loops in the stream of each thread, locks the
most recent copy of the loop body in the ring, lets the front end power its
decoders down, and replays the body from the ring until the branch unit
redirects the thread. The block is built on ASAP7 with the metal stack cut at
M7 and runs at 800 MHz in the SS corner.

What is seen at the ports and registers is specified in the Azogues-UOQ
interface, and this document describes the design behind it together with
its physical design. The targets are those of the Azogues-UOQ statement of
work, section Targets. A measured figure names the run that produced it, as
listed in the run table (Runs). Figures that rest on the typical-only timing
view of the SRAM are estimates, as are the figures marked so.

Function
--------

The decoders offer one group of up to eight ops of one thread per cycle. A
group is accepted at an edge where ``dec_ready`` of its thread is high, and
the block does not refuse it for lack of room after that. The ops of a
thread are written into consecutive entries of its share of the ring and
are read out in the same order. In each cycle the read side picks one
thread and loads up to eight of its ops into the bundle, which allocation
takes at each edge where ``alloc_stall`` is low. One thread is delivered at
eight ops a cycle, both when it streams decoded ops and when it replays a
loop. How two threads share the read side is described in Thread choice.

In single-thread mode thread 0 owns the whole ring. In SMT mode each thread
owns half of it, and the two threads share the write and read paths cycle by
cycle.

When the LSD sees the same backward taken branch close the same body often
enough, it locks the thread. The decoders of that thread are told to power
down, further decoded ops of the thread are dropped, and the read side
delivers the locked body again and again in bundles of eight ops until the
thread is redirected. A redirect flushes all ops of its thread and ends the
lock. The registers that control the LSD, the SMT mode and parity checking
are reached through a request and acknowledge port on ``cfg_clk``.

Pipeline
--------

The queue has four stages. An op that transfers at edge E0 is in the input
register after E0, is written into the ring at E1, is read at E2 and is
loaded into the bundle at E3. Allocation can take it at E4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends at
     - Work
   * - I
     - E0
     - Input register loads the transferred group, its write entry and the
       aligner selects
   * - W
     - E1
     - LSD compare and candidate update, parity generation, write aligner,
       SRAM write, entry state update, ``dec_ready`` and lock decision
   * - R
     - E2
     - Thread choice, per-bank read rows, crossbar selects, SRAM read at E2
   * - X
     - E3
     - SRAM read data and head buffer through the unrolling crossbar,
       parity check, bundle register

The latency through an empty queue is therefore E0 to E4, which is 4
cycles against the limit of 5. The spare cycle is kept as a reserve for
timing closure and is not used by the design. The crossbars get no extra
stage.

Ring organisation
-----------------

The ring has 256 entries of 138 bits, held in eight banks. Entry e lives in
bank e mod 8 at row e div 8. A bank is three ``fakeregfile_32x46`` macros (32
words of 46 bits) behind the wrapper ``uoq_sram``. The three macros of a bank
share its read row, write row and write enable. Macro w of a bank holds
payload bits 45w+44 to 45w in its bits 44 to 0 and their parity in bit 45.
Full words are always written, so the write masks are tied high.

The SRAM word holds only payload and parity. The other per-entry state is
kept in flops in ``uoq_entry_state``.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - valid
     - The entry holds an op that has not been freed. Set by the write of
       a kept op and cleared by its free
   * - lock
     - The entry belongs to a locked loop body. Set two edges after the
       lock edge
   * - body boundary
     - The entry holds the last op of a locked body, after which replay
       returns to the body start. Set at the lock edge by the write of the
       locking branch
   * - first, last, backward_taken
     - Flags of the op as decoded, written with every op

Six bits for each of 256 entries give 1,536 flops. A flush clears the
valid, lock and body-boundary bits of the share of its thread.

The share of a thread decides where its pointers wrap.

.. list-table::
   :header-rows: 1

   * - Mode
     - Thread
     - Entries
     - Rows
     - Row wrap
   * - single-thread
     - 0
     - 0 to 255
     - 0 to 31
     - 31 to 0
   * - SMT
     - 0
     - 0 to 127
     - 0 to 15
     - 15 to 0
   * - SMT
     - 1
     - 128 to 255
     - 16 to 31
     - 31 to 16

All row sums in the design wrap inside the share of the thread. This covers the
write row, the read row, the body start of a lock and the head-buffer fill.
Because the entries of a share run through the banks in order, any eight
consecutive entries of a thread lie in eight different banks and in at most
two rows.

``uoq_ring_ctrl`` keeps three values for each thread: the write pointer, the
free pointer (the oldest entry not yet freed) and the occupancy count of
entries written and not yet freed. The occupancy count is the basis of
``dec_ready``. The read pointer is kept by the read control.

Write path
----------

Input register
~~~~~~~~~~~~~~

The input register holds eight slots of 140 bits and the thread of the group.
It lies along the north edge next to the decode pins. The payload and flags
of each slot (139 flops) are loaded only on a transfer, through one clock
gate per slot. The slot valid bits run on the free clock. They are set by a
transfer and cleared in all other cycles, so a group is written once however
long the decoders pause.

The gate of slot 0 also loads the thread of the group, its write entry and
the one-hot selects of the aligner (bank b takes slot s). These are decoded
in the transfer cycle from the write pointer of the offering thread, so that
the rotation in stage W starts from flops. A group of a locked thread, or of
a thread whose redirect is registered, is not written, because its valid
bits are masked on their way to the aligner and the LSD.

Aligner and write rows
~~~~~~~~~~~~~~~~~~~~~~

Let w be the write entry that was loaded with the group. The aligner rotates
slot s to bank (w + s) mod 8, which is a rotation by w bits 2 to 0, through
the registered one-hot selects. A bank at or above w mod 8 writes row w div
8, and a bank below it writes the next row of the share. The write enable of
a bank is the valid bit of the slot that the rotation brings to it. The
write pointer advances by the number of slots written, wrapping inside the
share. This count includes the ops after a locking branch, which are written
into the SRAM but leave their entries invalid (see Lock).

Parity
~~~~~~

Parity is generated for each slot before the rotation, one even parity bit
over each 45-bit word, and the aligner then rotates the words with their
parity. Injection is applied after the rotation. While ``PARITY_INJECT`` is
armed, the parity bit of the chosen macro is inverted in every write into
that macro. The register disarms at the edge at which an op that is kept is
written there. An op after a locking branch, which is written but dropped,
also gets the inverted bit but leaves the injection armed for the next op.
The fields of the register are described in the Azogues-UOQ interface,
section Registers.

Entry state and ready
~~~~~~~~~~~~~~~~~~~~~

At E1 the written entries get their first, last and backward_taken flags,
and the entries of kept ops get their valid bit. The occupancy count of the
thread grows by the number of slots written.

``dec_ready[t]`` is a register. It is loaded high when the share of thread t
has room for eight more ops beyond the occupancy count of t, the ops of t in
the input register and the ops of t that transfer at the coming edge. The
first two terms are known early in the cycle. The decode bus arrives 560 ps
into the cycle, so its valid bits only select the result. When the room left
after the eight ops and the first two terms is below 8, ``dec_ready[t]`` is
loaded high only if the slot whose index equals that room is not offered by a
transfer of t.

An op counts in the occupancy until the edge after allocation takes it (see
Bundle), so ``dec_ready`` does not count the frees at the coming edge. It can
rise a cycle or two later than the exact room would allow, but once it is
high it never refuses a transfer.

The register is also held low while t is locked or a lock of t is being
taken, while an SMT mode change is pending, and while the core reset is in
progress (see Clocks and resets). In single-thread mode ``dec_ready[1]`` is
low.

Read path
---------

Thread choice
~~~~~~~~~~~~~

In stage R the read control picks one thread for the next bundle. A thread
has ops when the entry at its read pointer is ready or its head buffer waits
for a fill. It can fill a bundle when all eight entries of its window are
ready or the window reaches the end of a locked body. When both threads have
ops, the choice is made in this order:

#. a thread that is due, that is, one that has waited the wait bound,
#. a thread that can fill a bundle, over one that cannot,
#. the thread that was not chosen last.

The choice uses the ready bits by bank, before they are rotated into lane
order, so that it does not wait for the rotation.

Wait bound
^^^^^^^^^^

The wait bound N is the field ``SMT_WAIT_BOUND`` (register 6, bits 2:0),
which software sets from 0 to 7. Its reset value is 7 from release 1.4,
so that software that never writes the register gets 8 ops a cycle when a
replaying thread shares the block with a thread decoded at one op a cycle
(Throughput). In releases 1.2 and 1.3 it was 2, the fixed bound of release
1.1, and software that wants that choice writes 2. A value of 0 acts as 1,
because one of two threads with ops must wait in every cycle, and the
effective bound is M = max(N, 1). The register reads back as written.

Each thread keeps a wait count of three bits and a wait state (``waited``)
of two bits: 0 idle, 1 waiting, 2 due. At every edge without a stall, a
thread that had ops and was not chosen takes its count plus one, saturated
at 7, and the wait state 2 if that count is at least M, else 1. Every other
thread takes count 0 and wait state 0. At an edge with a stall both hold,
so stall cycles are not counted and a new bound first acts at the next edge
without a stall. At the restart of a thread (core reset, SMT mode change or
a flush of the thread) both return to 0, during a stall too. A thread is due
in a cycle when its wait state is 2 and it has ops. The choice therefore
reads the due condition from flops, and its path from ``alloc_stall`` to the
bundle and read gates is the one of release 1.1. With the bound at 2 the
wait state takes exactly the values of release 1.1's counter.

Thread 1 has no ops unless SMT mode is in effect, so in single-thread mode
thread 0 never waits and the bound has no effect. Two threads are never due
in the same cycle, because a count grows only in a cycle in which the other
thread is chosen. A thread with ops is therefore chosen after at most M
waiting cycles, not counting stall cycles.

The bound sets the latency of the slower thread only. An op of a thread
that waits transfers at edge c and can first be chosen in cycle c + 2. A
choice of its thread takes the run of ready entries from the read pointer,
at most eight (Rows and crossbar), and the entries older than the op are
ready. If fewer than eight older ops of its thread are not yet chosen in
cycle c + 2, the op therefore goes with the next choice of its thread, which
comes after at most M waiting cycles, so allocation can take it at edge
c + 4 + M at the latest, stall cycles not counted: 11 cycles at the reset
value of 7, and 6 at a bound of 2. Across the waiting thread's own lock the
fill of its head buffer takes one choice and the chosen-last record one
more, so such ops that are not yet chosen at their thread's lock edge,
those of the locking group included, reach allocation within 6 + M cycles.

With 8j to 8j + 7 older ops of its thread not yet chosen in cycle c + 2, the
op goes only with the (j + 1)th choice of its thread that takes ops, since
each earlier one takes eight older ops. A thread that still has ops after a
choice is chosen again within M + 1 cycles, by the time it is due, and a
locked thread, which can fill, within 2, so each bound grows by j(M + 1)
cycles, stall cycles not counted. No choice is made during a stall while
the thread goes on transferring, so such a backlog builds there, and also
when a thread is decoded faster than its share of the bundles.

A thread waits only while the other thread is chosen, so with the other
thread idle, in either mode, the latency into an empty queue stays 4 cycles
(Pipeline). The requirement of at most 5 cycles through an empty queue is
read with no op of either thread in the queue; beside a replaying thread
the queue is not empty, and the bound sets the waiting thread's latency.

The first choice of a thread after its lock is a fill of the head buffer,
which counts as a choice of that thread and puts no op into the bundle
(Head buffer). Across its lock a thread can therefore go M + 2 cycles
without a bundle. When both threads can fill and neither is due, the thread
not chosen last goes first. A core reset records thread 0 as chosen last, so
thread 1 goes first in that case, and an SMT mode change or a flush leaves
the record as it is.

The edge that loads the register still uses the old bound, and every later
edge uses the new one. A thread that is due stays due and is chosen. A
thread whose count already reaches a lower new bound becomes due at the next
edge without a stall, so it waits one more cycle at most. No wait across the
write exceeds the larger of the old and the new effective bound.

A core reset loads the bound with 7 and clears both counts and wait states,
so in the first cycle out of reset neither thread is due and the bound is 7.
A register-port reset alone leaves the counts and the wait states as they
are, and the bound too, except that a write whose request was raised before
that reset may or may not be performed (interface, Resets). A write that
meets a core reset is either performed before the first reset edge, and the
reset value then stands, or performed once after the reset ends.

Throughput
^^^^^^^^^^

The read side delivers eight ops a cycle to a single thread that is decoded at
that rate or replays, and to two threads that can each fill bundles, which
then alternate. A thread that cannot fill bundles takes read cycles from the
other. With thread 0 replaying and thread 1 decoded at one op a cycle, thread
1 is chosen every M + 1 cycles with the M + 1 ops that arrived meanwhile, and
thread 0 gets M bundles of 8 ops in that time. Allocation then receives
(9M + 1) / (M + 1) ops a cycle in all:

.. list-table::
   :header-rows: 1

   * - N
     - 0 or 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 (reset)
   * - Ops a cycle
     - 5.00
     - 6.33
     - 7.00
     - 7.40
     - 7.67
     - 7.86
     - 8.00

Thread 1 then waits up to M cycles for each bundle. At N = 7 its eight ops
also fill a bundle, so the block delivers 8 ops a cycle in this case as well.
A thread decoded at r ops a cycle, with r(M + 1) at most 8, is chosen with
r(M + 1) ops, which gives 8M / (M + 1) + r in all (7.5 at N = 7 and half an
op a cycle).
The testbench measures the case at the reset value
(``smt_mixed_ops_per_cycle``), at N = 2 (``smt_mixed_bound2_ops_per_cycle``)
and at N = 7 written by software (``smt_mixed_bound7_ops_per_cycle``). Strict alternation would give thread 0
only 4 ops a cycle and allocation 5 (Azogues-UOQ design review, DR6).

Rows and crossbar
~~~~~~~~~~~~~~~~~

The window of a thread is the eight entries from its read pointer. They lie in
eight different banks, and the read control gives each bank its row, with the
same share wrap as on the write side. An entry of a streaming thread is ready
when its valid bit is set. Once the thread replays, an entry is ready when its
lock bit is set, because the entries of the body were freed on their first
pass. The run of ready entries that starts at the read pointer becomes the
lanes of the bundle. When one of them holds the body-boundary bit, the lanes
after it are taken from the head buffer (see Replay crossbar).

Stage X is controlled by registers loaded at E2: the rotation (bits 2 to 0
of the read pointer, or of the body start for a fill), the number of lanes
taken from the banks, the number of valid lanes, the thread, the replay flag
and the fill flag. Each bank also registers the row that it reads. A bank
is read only at an edge after which stage X takes a lane from it, and its
macro output holds the word until its next read (see SRAM clocking).

In stage X the crossbar rotates the eight bank outputs, or takes head-buffer
entries during replay, into the eight slots in program order. Each bank
checks the parity of its three words, and a slot's ``parity_error`` is set
when a checked word of its op mismatches. Checks count only on lanes that
deliver a valid op and only while ``PARITY_CHECK`` is set, because entries
that were never written since reset hold unknown data. Lanes taken from the
head buffer use the mismatch results stored with the entry.

The mismatches of the ops that enter the bundle are collected by macro in a
24-bit register, which is loaded with the bundle and reported in the next
cycle. Bit 3b+w of ``PARITY_STATUS`` (bank b, word w) is therefore set at the
edge after an op with a mismatch enters the bundle, whether or not
allocation takes the op later, and a held bundle is not reported again. This
keeps the bundle flops driving only their pins.

Bundle
~~~~~~

The bundle register holds eight slots of 150 bits and lies along the south
edge, with the flops of each slot next to the pins of that slot. The payload
group of each slot (payload, flags, ``replayed``, ``parity_error``, thread and
entry index, 149 flops) is clocked through one clock gate per slot, which
loads only a valid lane. Each slot drives its thread field from its own flop.
The gate also opens during a core reset, which clears that thread flop.
The slot valid bits, the bundle thread and the stage X registers run on the
free clock with a hold multiplexer, so that a flush or a reset can clear them
while the payload is held.

The ops of a bundle that allocation takes at an edge are freed at the next
edge. At each edge the ring control registers ``alloc_stall`` and the number
of ops in the bundle that are valid and not replayed. At the next edge it
frees that many entries from the free pointer of the bundle's thread, unless
the registered stall is high. Replayed ops are never freed. An entry that a
stall may read again is therefore never overwritten. A free of a flushed
thread that is due at the flush edge, or that comes from a bundle taken at
that edge, is dropped, because the flush has already returned the whole
share.

Allocation stall
~~~~~~~~~~~~~~~~

``alloc_stall`` arrives 810 ps into the cycle and must hold the bundle at
the next edge. Every held control flop of the read stage and the bundle
loads ``stall ? held : next`` as the last step of its logic. The next value
is kept as a net, so synthesis cannot fold the stall into the thread choice
and leave several gates behind it. The kit has no two-way multiplexer cell,
so each choice is an AO cell that takes both polarities of the stall. The
stall reaches these loads:

* 53 multiplexers on the held control flops (the bundle valid and thread
  bits, the stage X registers, and the read pointers, fill, replay, wait
  state, wait counts and last-thread state of the read control),
* the enables of the nine bundle clock gates (eight payload gates and the
  gate of the parity status register),
* the enables of the eight SRAM read clock gates, one for each bank,
* one flop that registers the stall for the frees and the parity status.

During a stall no bank is read. Each macro output holds the words of its
last read, and each bank's read-row register, clocked with its macros,
holds the row. Stage X therefore recomputes the same next bundle from the
same words, and streaming resumes with no bubble and no skid register.
Transfers from the decoders and writes into free entries go on during a
stall. In release 1.0 the stall instead steered the read rows, and each
bank read its last row again in every stall cycle.

Loop stream detector
--------------------

Candidates
~~~~~~~~~~

Each thread has ``LOOP_CANDIDATES`` candidates in ``uoq_lsd``. The top
module sets the parameter to 4, and values from 4 to 12 are allowed (see
Size).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid, captured
     - 2
     - Empty, armed or captured
   * - target
     - 48
     - Branch target, payload bits 47 to 0 of the branch
   * - ops since
     - 7
     - Ops of the thread since the last branch to the target, saturating
       at 127
   * - length
     - 7
     - Captured body length, 1 to 64
   * - count
     - 4
     - Iterations seen at the captured length, saturating at 15
   * - no_replay seen
     - 1
     - A ``no_replay`` op has passed since the last branch to the target

The order of use for least-recently-used replacement is kept as one bit for
each pair of candidates, 6 bits a thread at four candidates. This gives
2 x (4 x 69 + 6) = 564 flops for both threads.

Distance rule
~~~~~~~~~~~~~

Each candidate counts the ops of the thread since its last branch exactly, and
the count saturates at 127. The length that a candidate captures is this
count and never a difference of ring positions. A ring position difference
wraps with the share, so a body of 129 to 192 ops in SMT, or 257 to 320 in
single-thread mode, would look like a body of 1 to 64 ops and lock the
wrong entries (Azogues-UOQ design review, DR19). The saturated value is
above any captured length, so a long body cannot alias to a short one.

Per-group rule
~~~~~~~~~~~~~~

A short body puts several branches to the same target into one decode
group. The candidates are therefore updated as if the branches of the group
were taken one at a time in slot order, as the Azogues-UOQ interface,
section Loop stream detection, specifies. In hardware this is a prefix over
the eight slots in stage W.

* The first branch of the group to target T is judged against the candidate
  for T as stored. Its distance is the stored count of ops since the last
  branch, plus the slot index of the branch, plus 1. Valid slots are
  contiguous from slot 0, so the slot index gives the number of ops before
  it in the group.
* Each later branch to T in the group is judged against the previous branch
  to T in the same group, with the difference of their slot indices as the
  distance.
* The ``no_replay`` flag of a distance covers the stored flag and the
  group's slots up to the branch, so a distance counts only with no
  ``no_replay`` op among the ops of the distance, the branch included.
* At most one candidate is newly allocated in a group, for the first branch
  whose target is in no candidate. The slot-to-slot target comparisons
  serve the later branches to that target. The candidate replaced is the
  least recently used one as it stands at that branch, so earlier branches
  of the group count as uses, and later branches of the group to the
  replaced target count as misses.
* After the group, the count of ops since the last branch restarts from the
  ops that follow the last branch to the target in the group, or grows by
  the valid count of the group if the group has no branch to that target.

The first branch after which its captured candidate's count is at or above
``LSD_THRESHOLD`` decides a lock, provided that the LSD enable of the thread is set, the thread is not
locked, it has no registered redirect and no SMT mode change is pending. The
lock carries the slot of that branch and its distance, which becomes the
body length L.

Lock
~~~~

The lock is taken at E1 of the locking group, the edge at which the locking
branch is written. If the branch is written at entry p and the length is L,
the body is entries p-L+1 to p, wrapped in the share, which is the most
recent copy. At the lock edge the ring control registers the write entry of
the group, the slot of the branch and L, and it derives p and the body start
from these flops. The candidate therefore does not store the body start.
Because L is at most 64 and the share holds at least 128 entries, the whole
copy is still in the SRAM. At the lock edge:

* the write of the locking branch sets the body-boundary bit of entry p,
* the lock flop of the thread is set, which raises ``dec_power_down[t]``,
* ``dec_ready[t]`` is loaded low,
* the ops of the locking group after the locking branch, and every op of
  the thread that transfers at that edge or later, are dropped,
* branches of the thread in later groups no longer train the candidates.

The lock bits of the body are set two edges after the lock edge, from the
body start and end registered at the edge in between. Only replay windows
read them. The first replay window is chosen after the fill and after the
window that reaches the body end, in the third cycle after the lock edge at
the earliest. The lock bits are set at the start of that cycle, so they are
always in place when they are read.

The ops after the locking branch are written into the SRAM, but their
entries stay invalid and are never read. The write pointer and the occupancy
count still include them until the flush resets both. Their branches still
update the candidates, which is never seen, because the redirect that ends
the lock empties the candidates of the thread.

The entries of the body are freed like any others when allocation takes
them on the stream's pass, before or after the lock edge. The thread writes
nothing until its flush, so their contents stay in the SRAM, and the lock
bits keep the body for replay. The lock ends only with a redirect of the
thread. The lock status and the locked length are visible in ``STATUS``.

Replay
------

After the lock the read side goes on through the ring as a normal stream
with ``replayed`` low, delivering the ops of the thread that are held ahead
of the body and then the body itself. The window that reaches the
body-boundary bit takes its lanes up to the boundary from the banks and the
rest from the head buffer with ``replayed`` high, so the end of the stream
and the first ops of the replay share one bundle. From then on the thread
replays, and the body is delivered again and again with ``replayed`` high,
crossing the wraparound of the ring where the body does. A replayed op
carries the entry index of the locked copy. Only the fill costs a bundle, so
exactly one bundle is lost per lock.

Head buffer
~~~~~~~~~~~

A window of eight body positions that crosses the end of the body would need a
second row from banks that are already in use whenever L is not a multiple
of 8. Each thread therefore has a head buffer of eight entries that holds the
first eight ops of the body (all of it when L is below 8). An entry holds the
payload, the first, last and backward_taken flags and the three word
mismatch results of its read, which is 141 bits, or 1,128 flops a thread.
Storing the mismatch results keeps an injected parity error visible on
every replay.

The head buffer is loaded by a fill, a read of the eight entries from the
body start that delivers no op to the bundle. All eight lanes are stored, or
only the first L when L is below 8, each entry through its own clock gate.
From the cycle after the lock edge the thread asks for the fill in place of
its stream reads, and the thread choice treats it as a thread with ops that
cannot fill a bundle. The head buffer is loaded at the edge that ends the
fill's stage X. The next stream read of the thread is chosen in the cycle
after the fill at the earliest and reaches stage X only after that edge, so
the head buffer is ready before any window can reach the end of the body.
A flush clears the fill state of the thread but not the contents of its
head buffer, which the next fill overwrites.

Replay crossbar
~~~~~~~~~~~~~~~

Let n be the number of lanes that stage X takes from the banks. Lane i below
n takes the rotated bank output. A lane at or above n is valid only in a
window that holds the body boundary, and it takes head-buffer entry
(i - n) mod L. Its entry index is the body start plus that position, wrapped
in the share. The head buffer holds body positions 0 to 7, or all L of them,
so the entry is always present. A window that holds the boundary therefore
has eight valid lanes. So does a replay window that does not reach the
boundary, because all eight of its entries hold lock bits. Each replayed
bundle holds eight ops for any length from 1 to 64.

The next read pointer follows from the boundary bit in the window. With the
boundary in lane j, the 7 - j lanes after it take body positions 0 to 6 - j
(mod L), so the next pointer is the body start plus (7 - j) mod L, wrapped
in the share. A window without the boundary advances the pointer by its
number of ready lanes. The modulo by L is only taken of a number below 8,
and it matters only when L is below 8.

Redirect and flush
------------------

The redirect register near the west pins captures a redirect of thread t at
the edge that ends the cycle in which it is presented (edge c). At edge c+1
the block flushes thread t:

* a group of t in the input register is not written, so a group of t that
  transferred at edge c is lost, while a group of t that transfers at edge
  c+1 is kept,
* the valid, lock and body-boundary bits of the share of t are cleared,
* the valid lanes and the fill of t in stage X and the valid bits of t in
  the bundle are cleared,
* the write, free and read pointers of t return to the first entry of its
  share, and its occupancy count and its fill, replay and waiting state
  return to their reset values,
* the lock flop of t is cleared, a lock of t whose lock bits are still to be
  set is abandoned, and all candidates of t are emptied.

``dec_power_down[t]`` is the lock flop of t masked by the registered
redirect of t. It is low from the cycle after edge c, and a lock that would
be decided in that cycle is not taken, so a lock cannot outlive a redirect
of the same cycle (Azogues-UOQ design review, DR11). Clearing the LSD enable
of a thread does not end a lock, because the front end needs a redirect to
restart. In single-thread mode a redirect of thread 1 is ignored.

Flush during a stall
~~~~~~~~~~~~~~~~~~~~

A flush during a stall clears only the ops of the flushed thread, in both
the bundle and stage X, and resets the pointers of that thread. All
state of the other thread stays held. The bundle and stage X each hold ops of
one thread, which gives four arrangements for a flush of thread t, with u
the other thread.

.. list-table::
   :header-rows: 1

   * - Bundle holds
     - Stage X holds
     - Result of a flush of t during the stall
   * - t
     - t
     - Both are cleared, and the bundle holds no valid op
   * - t
     - u
     - The bundle is cleared, and u's ops in stage X are loaded after the
       stall
   * - u
     - t
     - The bundle is held, and stage X is cleared
   * - u
     - u
     - The bundle and stage X are held as they are

The banks are not read during the stall and hold the words of their last
read, so u's ops in stage X are recomputed unchanged when the stall ends (Azogues-UOQ design review, DR20).

SMT mode change
---------------

A write of ``SMT_MODE`` that differs from the mode in effect makes a change
pending, and both ``dec_ready`` bits are held low. The change takes effect at
the first edge at which the occupancy counts of both threads are zero, the
input register is empty, neither thread is locked and both ``dec_ready``
bits are low. An op counts in the occupancy from its write until the edge
after allocation takes it, so this covers the ring, stage X and the bundle.
At that edge all candidates are emptied, the pointers of each thread restart
at the first entry of its new share, and its occupancy count and read state
are cleared. A locked thread therefore needs a redirect before the change
can take effect. Writing the mode in effect while a change is pending
cancels it.

Register port and crossings
---------------------------

The registers live in the core domain in ``uoq_regs``. The handshake and
the request and read-data registers are in ``uoq_reg_port``, which has a
``cfg_clk`` side and a ``core_clk`` side. Each ``reg_*`` port is timed
against ``cfg_clk`` alone.

An access runs as follows:

#. The cfg side takes a request when ``reg_req`` is high and was high at
   the previous ``cfg_clk`` edge, no request is pending, ``reg_ack`` and the
   synchronized acknowledge are low, and the cfg logic is neither in reset
   nor about to enter it. It captures ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` into ``cfg_clk`` flops and raises a request level.
#. The request level crosses into ``core_clk`` through a two-flop
   synchronizer. The captured fields stay stable while the request is
   pending, so the core side reads them directly, qualified by the
   synchronized request.
#. The core side performs the access once, outside a core reset, loads a
   core-domain read-data register, and raises its acknowledge level.
#. The acknowledge level crosses into ``cfg_clk`` through a two-flop
   synchronizer. When it arrives outside a reset, the cfg side loads the ``cfg_clk``
   read-data register that drives ``reg_rdata``, drops the request level,
   and raises ``reg_ack`` if ``reg_req`` is still high.
#. The core side drops its acknowledge once it sees the request low, and
   ``reg_ack`` falls when the requester drops ``reg_req``. The next request
   is taken only after the synchronized acknowledge is low again.

The cfg side holds 70 ``cfg_clk`` flops after synthesis, which removes the
captured write-data bits above 23 because no register uses them. A request
that the requester drops before ``reg_ack`` rises, as it does on its own
reset, is retired without ``reg_ack``, so that a later request cannot take
that acknowledge for its own.

The core side of the handshake is reset by the cfg reset, synchronized into
``core_clk``, and not by the core reset, so that an access is performed once
and only once. During a core reset the core side leaves a pending access
waiting and performs it once the core logic is out of reset. A cfg reset
clears the request on the cfg side and leaves the queue and the registers
as they are. Its synchronized copy sets the core acknowledge high, which
falls only once the request is seen low, so a request still in the
synchronizer when the reset arrives is not performed a second time.

A reset that the cfg side samples at edges E0 to Ek reaches the second
stage of its synchronizer at E1 and acts at E3 to Ek+3. From the second
stage on, at E2 to Ek+3, the cfg side neither takes a request nor completes
one. A request is taken only once ``reg_req`` has been high at two edges in
a row outside the reset. The requester holds ``reg_req`` low while
``cfg_rst_n`` is low, and ``reg_req`` meets the setup and hold of every
``cfg_clk`` edge, so an edge that samples ``reg_req`` high samples no
reset. A request that is taken at edge E was therefore raised after every
reset sampled up to E - 1, and the second stage shows any reset sampled up
to E - 2. No reset that the cfg side has sampled can cut a request that it
takes, even where a single edge samples the reset. The
acknowledge that the reset forces high reaches the cfg side at E2 at the
earliest, when nothing is completed, and no request is pending from E3 on.
After the reset a request is taken only once the synchronized acknowledge
is low, so no forced acknowledge completes a request. A request that is
raised during the reset, or in the first ``cfg_clk`` cycle after it, is
taken at Ek+5 at the earliest, or once the acknowledge of a request cut by
the reset has been seen low.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Request level
     - ``cfg_clk`` flop
     - ``core_clk``
     - Two-flop synchronizer
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk`` flops
     - ``core_clk`` logic
     - Stable while the request is pending, qualified by the synchronized
       request
   * - Acknowledge level
     - ``core_clk`` flop
     - ``cfg_clk``
     - Two-flop synchronizer
   * - Read data (32 bits)
     - ``core_clk`` register
     - ``cfg_clk`` register
     - Stable while the acknowledge is high, loaded when the synchronized
       acknowledge arrives
   * - ``core_rst_n``
     - asynchronous
     - ``core_clk``
     - Three-flop reset synchronizer
   * - ``cfg_rst_n``
     - asynchronous
     - ``cfg_clk``
     - Three-flop reset synchronizer
   * - ``cfg_rst_n``
     - asynchronous
     - ``core_clk``
     - Three-flop reset synchronizer for the core side of the handshake

Synchronizers are instantiated through ``uoq_sync`` and ``uoq_reset_sync``.
Each crossing path is bounded by a maximum delay of one ``core_clk`` period
(1.25 ns) with clock latency ignored, and its hold check is removed. The
bound keeps the qualified fields and the read data settled well before the
synchronized level that qualifies them is used.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Loads
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - 7,067 flops and 49 clock gates, 16 of which clock the 24 SRAM
       macros
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - 70 flops of the register port

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns.

Both resets are active low and asynchronous at the ports. Each is
synchronized in the domain of its clock by three flops, which sample the
reset input as data, and the control flops of that domain are reset
synchronously from the last stage. The exceptions are ``dec_ready``,
described below, and the core side of the register port (see Register port
and crossings). Flops that only hold data have no reset, because none of
them is used before it is loaded. These are the payload and flag registers
of the input register and the bundle, the write entry and aligner selects
of the group, the entry flags, the head buffers, the candidate fields other
than valid and order of use, the lock bounds, the registered stall and
thread of the frees, the read rows of the banks, the request fields and
read data of the register port, and the synchronizer stages. The clocks must
run while a reset is asserted.

The thread flops of the bundle slots and the parity status register of the
bundle are reset, and their clock gates open during a reset to let it in.
Without this, a value loaded just before a reset of one edge could leave an
unknown thread field at ``alloc_slot`` or an unknown bit in
``PARITY_STATUS``.

The core reset synchronizer has three stages. ``dec_ready`` is forced low
from the second stage and the internal reset comes from the third. This
keeps the one-cycle lead of ``dec_ready`` over the internal reset, while
only the second stage samples the possibly metastable first (Azogues-UOQ
design review, DR21). The ``dec_ready`` register is cleared by the second
stage and not by the internal reset. At the last edge that resets the logic
it loads thread 0 high and thread 1 low, which are the values of the reset
state, so ``dec_ready[0]`` is high in the first cycle out of a reset of any
width. In the table, edge 0 is the first ``core_clk`` edge that samples the
changed input.

.. list-table::
   :header-rows: 1

   * - Edge
     - Assertion
     - Release
   * - 0
     - First stage low
     - First stage high
   * - 1
     - Second stage low
     - Second stage high
   * - 2
     - ``dec_ready`` low, third stage low
     - ``dec_ready[0]`` high and ``dec_ready[1]`` low, third stage high,
       last edge that resets the logic
   * - 3
     - First edge that resets the logic, no transfer possible
     - First edge out of reset, a transfer can be taken

A core reset alone resets the queue, the candidates and the registers. While
it lasts, the bundle valid bits are cleared, ``dec_power_down`` is low, and
stalls, redirects and transfers have no effect. A cfg reset alone resets the
register port only. The visible effects of each reset are listed in the
Azogues-UOQ interface, section Resets.

Clock gating
------------

Clock gates are instantiated in the RTL through ``uoq_clock_gate``, which
wraps the integrated clock gate of the kit. The test enable of each gate is
``scan_en``, so all gated flops shift in scan mode. The design has 49 gates:

* one per input slot (8), enabled by the transfer of a valid slot, of which
  the gate of slot 0 also clocks the thread, write entry and aligner selects
  of the group,
* one per bundle slot (8), enabled when the bundle is not held and the lane
  holds a valid op, and during a core reset,
* one for the parity status register of the bundle, enabled when the bundle
  is not held, and during a core reset,
* one per head-buffer entry of each thread (16), enabled by a fill of that
  thread that stores the entry,
* one write gate and one read gate per bank (16), which clock the bank's
  three macros and, for the read gate, its read-row register (see SRAM
  clocking).

Other registers with a load enable, such as the candidate targets, the
configuration registers and the register port, keep their value through a
hold multiplexer.

The bundle gates and the SRAM read gates lie on the stall path, and their enable setup counts
against the 440 ps that the allocation budgets leave inside the block (see
Timing budgets).

SRAM clocking
-------------

Each bank has two clock gates of its own, one for the write clock and one
for the read clock of its three macros. Both are ``uoq_clock_gate``
instances in ``uoq_bank``, with ``scan_en`` as test enable. A macro clock
pin therefore sees a rising edge only at a ``core_clk`` edge at which its
bank writes or reads a word that stage X will use. The macro charges its
energy on every edge of each clock pin, whatever its enables, so an edge
that is not needed costs as much as an access.

Write clock
~~~~~~~~~~~

The write gate of bank b is enabled by the bank's write enable from the
aligner, which is also kept on ``wen_in`` as the macro's own enable. The
write clock of bank b has an edge at E1 of every op that the aligner brings
to bank b, and at no other edge in functional mode.

.. list-table::
   :header-rows: 1

   * - Case
     - Write clock edges of bank b
   * - Group transferred at E0
     - At E1, for each bank that takes a valid slot of the group
   * - Ops after a locking branch
     - At E1, since they are written and left invalid (see Lock)
   * - Group of a locked thread, or of a thread whose redirect is
       registered
     - None, since its valid bits are masked ahead of the aligner
   * - Stall
     - As without it, since transfers and writes go on during a stall
   * - Replay
     - None for the replaying thread, whose decoders are powered down and
       whose groups are dropped. The other thread under SMT writes as usual
   * - No transfer (bubble, ``dec_ready`` low)
     - None
   * - Core reset
     - A group transferred at edge 2 of the assertion is still written at
       edge 3, the first edge that resets the logic, because the slot valid
       bits clear at that edge. None from edge 4 on, and none at the first
       edge out of the reset
   * - cfg reset
     - No effect
   * - Scan shift
     - At every edge, since the gate is transparent while ``scan_en`` is 1

Read clock
~~~~~~~~~~

In stage R the read control knows, from its choice, the rotation and the
number of lanes that stage X will take from the banks. Bank b is used when
its lane, (b - rotation) mod 8, is below that number. The read gate of bank
b is enabled by ``used[b] & !alloc_stall``, and ``ren_in`` of its macros is
``used[b]``. The stall enters at the last gate ahead of the clock gate, so
only the gate's enable setup lies behind it.

The bank's five-bit read-row register is clocked by the same gated read
clock as its macros. It loads the row of each read and holds it otherwise,
with no stall multiplexer, and stage X uses it only with the bank's data.
The read address of the macros is the row from the read control, which no
longer passes through the stall.

.. list-table::
   :header-rows: 1

   * - Case in the cycle before edge E2
     - Read clock edges of bank b at E2
   * - A stream read of the chosen thread
     - For the banks of the lanes up to the first body boundary in the
       window, which is the run of ready entries from the read pointer
   * - A replay read
     - For the banks of the lanes up to the body boundary, or all eight
       when the window holds no boundary. Lanes after the boundary come
       from the head buffer and read no bank
   * - A fill
     - For the banks of the first eight body entries from the body start,
       or all L of them when L is below 8
   * - Neither thread has ops (empty and not replaying, or flushed)
     - None
   * - ``alloc_stall`` high
     - None. The macro output holds the words read at the last edge, which
       stage X uses again to recompute the held bundle
   * - Flush of thread t
     - None for t in the cycle before the flush edge, because the thread
       choice leaves out a thread whose redirect is registered. A read of
       the other thread proceeds as chosen
   * - Core reset
     - None from the first edge that resets the logic, because the banks
       read are masked with the internal reset, as the stage X values are.
       The first read after the reset is the first choice with ops
   * - cfg reset
     - No effect
   * - Scan shift
     - At every edge, since the gate is transparent while ``scan_en`` is 1.
       The words read are unknown and nothing uses them before the next
       reset

A read at E2 is used in stage X until the next read edge of the same bank.
While stage X holds for a stall, no read edge comes, so the words and the
read row stay as they were. A stall in the cycle after a read therefore
holds exactly the words of that read, and a flush during the stall clears
stage X without a read (see Flush during a stall). The word at the macro
output of a bank that was not read is stale, and stage X takes no lane
from that bank.

Two kinds of read edge do not deliver an op to allocation. A read whose
stage X is cleared by a flush of its thread at the next edge still had its
edge, since the flush is not known in stage R. A replayed body reads the
same rows of a bank again in each pass (a body of eight ops reads the same
eight entries in every bundle), and the macros are clocked each time.
Skipping a repeated row would need a compare of each bank's next row with
its last one and a record of writes into that row, both in stage R.

Timing
~~~~~~

The write gate's enable comes from the aligner in stage W, which is
registered at its inputs, and has most of the cycle. The read gate's
enable has two parts. ``used[b]`` is decoded in stage R from the rotation
and lane count of the choice, in parallel with the read rows that reach the
macro address pins. The stall arrives 810 ps into the cycle and meets
``used[b]`` at an AND gate beside the clock gate, which leaves 440 ps inside
the block, 405 ps after the setup uncertainty, for the port buffer, the
stall's buffer tree to the macro columns, the AND gate and the gate's enable
setup, less the lead of the gate's clock (see Placement and clock tree).
This is the window in which the stall reaches the bundle gates, and in
release 1.0 its read rows. The stall reaches the eight read gates with
+48.1 ps at SS after routing, the worst setup path of the block, and the
bundle gates with +49.3 ps (run S8).

The 40 read-row multiplexers leave the stall net, and the eight read
gates join it.

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The 16 SRAM clock gates are fixed at the macro columns before global
placement, on the free sites nearest their bank's clock pins and at the
pins' mean height. The gates of the inner columns' banks sit at the
column's face beside their pins. The gates keep to rows wider than 5 um,
which leaves out the channel strip beside an outer column, so the gates of
the outer columns' banks sit at the face of the inner column, about 17 um
across it from their pins and near the stall. Left free, legalization moved the outer gates out of the blocked
channel, and timing repair drew the read gates up to 25 um toward the
stall (run G3). Each gate drives the three clock pins of its bank, and the
read gate also the five read-row flops, through one clock buffer that the
tree builder adds behind the gate.

The gates' clock pins are sinks of the register tree. The tree builder
balances what lies behind each gate with the registers, so it clocks the
gate early by the delay of the gate and its buffer, and the macro pins stay
within the 25 ps window around the registers' mean arrival that the clock
stage holds them to. Hold at the macro inputs is therefore as in release
1.0, and the address, write-enable and ``ren_in`` nets of each bank can take
delay cells ahead of their fan-out if it is not. The read gate's early
clock shortens the stall's window to its enable by the same amount, as for
the bundle gates, whose clock pins lead the registers in the same way.

Power
~~~~~

The macro charges 1.345 pJ on each rising and falling edge of each clock
pin, which is 2.15 mW a pin at one edge a cycle. In release 1.0 both pins
had an edge in every cycle, which gave each macro 4.31 mW of internal power
on the workload and the block 150.4 mW (run R1). The target of the gating
is at most 120 mW for the block on the same workload.

.. list-table::
   :header-rows: 1

   * - On the workload
     - Release 1.0 (run R1)
     - Release 1.1 (run S6)
   * - Cycles with a write clock edge
     - 100%
     - 48.1%
   * - Cycles with a read clock edge
     - 100%
     - 68.4%
   * - Cycles in which stage X takes a bank's words
     -
     - 74.5%
   * - SRAM internal power, 24 macros
     - 103.4 mW
     - 60.3 mW
   * - Block
     - 150.4 mW
     - 107.0 mW

The shares are the means over the 24 macros from the workload's activity
(``make sram_activity``). A read edge is missing from a cycle whose words
stage X takes only during a stall, where the held words are used again.
The figures rest on the macro's stated power and typical-only view, so
they are estimates.

Scan
----

The design has full scan with synchronous reset. Each flop becomes an
``SDFH`` scan flop, swapped by script after the floorplan. This flop has
only an inverting output, so the chains invert, and a chain of odd length
delivers its data inverted at ``scan_out``. The chains are stitched in
placement order after the first global placement, so that placement sees
them, and stitched again once the clock tree is built.

A chain link between two clock branches gets no credit for the common clock
path below their split, so the 5% derates act on both branches in shift
hold. Stitched in placement order, 4,274 of the 7,110 links of run B6 joined
different leaf nets and carried 2,334 hold cells. The clock stage therefore
groups the flops of each domain by the net ahead of their leaf buffer and
stitches the groups in bands across the core, each group nearest first, so
that a chain leaves a group only between groups (42 links in run H4). The
chain count, the lengths and the clocks stay as in the table, and no chain
ends on a synchronizer first stage. The clock stage writes the final order,
which the scan shift check reads for the routed netlist. Grouping by leaf
net alone lengthened the scan wiring from 14.3 to 23.6 mm and overflowed
the global route, while the grouping by branch takes 20.0 mm.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 15
     - ``core_clk``
     - 445 or 446 flops each, the 59 spare flops among them
   * - 16
     - ``cfg_clk``
     - 70 flops

No chain mixes clocks, so no lockup latches are needed. No chain ends on a
synchronizer first stage. ``scan_en`` drives the scan enable of all scan
flops and the test enable of all clock gates, 7,244 loads, through a
buffer tree. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low,
and the chains drive them after stitching.

Each ``scan_in`` port reaches its chain through an ``HB4xp67`` delay cell.
The input budget of the port counts from the mean clock arrival, while the
first flop of a chain can be clocked about 25 ps after the mean, and shift
hold at FF failed by 16.3 ps without the cell (run B4). With it, shift hold
at FF had +11.3 ps at sign-off (run S3). The worst shift hold path ended at
an SRAM in release 1.0 (+6.8 ps, run S4), was a scan link between two
input-register flops in release 1.1 (+7.6 ps, run S6), and is a scan link
from a bundle flop into a spare flop in release 1.3 (+9.7 ps, run S8).

Size
----

The flop counts of the units are those of the synthesized netlist at four
candidates (run S1).

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Flops
   * - ``uoq_input``
     - Input register, transfer decode, write entry and aligner selects
     - 1,193
   * - ``uoq_write_align``
     - Parity generation, rotator, parity injection, write rows and enables
     - 0
   * - ``uoq_bank`` (8)
     - Three ``uoq_sram`` each, read parity check, last read row
     - 40
   * - ``uoq_ring_ctrl``
     - Write and free pointers, occupancy counts, ``dec_ready``, SMT mode,
       redirect register, lock bounds
     - 119
   * - ``uoq_entry_state``
     - Six bits for each of 256 entries
     - 1,536
   * - ``uoq_lsd``
     - Candidates of both threads, slot compares, lock decision
     - 564
   * - ``uoq_read_ctrl``
     - Read pointers, thread choice, replay and fill state, stage X
       registers, wait counts
     - 45
   * - ``uoq_read_xbar``
     - Head buffers, unrolling crossbar
     - 2,256
   * - ``uoq_bundle``
     - Bundle register, its clock gates, parity status report
     - 1,225
   * - ``uoq_regs``
     - Registers
     - 48
   * - ``uoq_reg_port``
     - Handshake, request and read-data registers, synchronizers (70 flops
       on ``cfg_clk``)
     - 107
   * - ``uoq_reset_sync``
     - Core reset synchronizer
     - 3
   * - Total
     -
     - 7,136

Synthesis of the RTL of release 1.3, which holds release 1.2's change,
gives 42,081 cells (run S8), as the synthesis of release 1.2's patched RTL
did (run S7). These are the 7,136 flops, 49 clock gates and about 34,900
combinational cells, and the 24 SRAM macros come in addition. The placed
total adds the spare cells and the cells of the physical design. Release
1.0 synthesized to 42,397 cells (run S1), and the SRAM clock gating took out
the stall's read-row multiplexers and added 16 gates and the decode of the
banks read.

.. list-table::
   :header-rows: 1

   * - Item
     - Instances
     - Basis
   * - Synthesized cells
     - 42,081
     - Run S8
   * - Spare cells and their tie cells
     - 1,062
     - 59 clusters of 18 (see Spare cells)
   * - SRAM macros
     - 24
     -
   * - Taps and end caps
     - 3,184
     - Run B6
   * - Port buffers
     - About 2,400
     - One for each signal port bit
   * - Clock tree buffers
     - 447
     - Run S8
   * - Hold cells
     - 1,236
     - Run S8
   * - Scan input delay cells
     - 17
     - One for each ``scan_in`` port (see Scan)
   * - SRAM input delay cells
     - 0
     - Runs B3, B6, S6 and S8 (see Clock tree)
   * - Timing and electrical repair
     - About 5,900
     - Remainder of the total
   * - Total without fill
     - 56,327
     - Run S8

Without taps, macros and fill the placed design holds 53,119 cells (run
S8). Release 1.2 held 51,195 cells and 54,403 instances (run S7), release
1.1 51,113 and 54,321 (run S6), and release 1.0 51,426 and 54,634 (run S4).
Run B6 held 3,463 hold cells and 57,775 instances, before hold repair
stopped padding and the chains were stitched again by clock branch.

``LOOP_CANDIDATES`` moves the size most. A step from C to C+1 candidates adds
2 x (69 + C) flops and the compares of one more candidate against the eight
slots in each thread. The parameter was set from trial synthesis, within 4
to 12, to the value whose placed total comes nearest the 48,000 placed
instances of the statement of work. Throughput does not depend on it.

.. list-table::
   :header-rows: 1

   * - Candidates
     - LSD cells
     - LSD flops
     - Synthesized cells of the block
     - Routed instances without fill
   * - 4
     - 10,537
     - 564
     - 41,742
     - 54,634 (run S4)
   * - 8
     - 18,503
     - 1,160
     - 49,940
     - About 65,600 (run A7)
   * - 12
     - 24,548
     - 1,788
     - Not built
     - Not built

The LSD figures come from synthesis of the detector alone. At twelve
candidates the detector misses the cycle by 56 ps on its own. Four
candidates come nearest 48,000 placed instances, so the top module sets
``LOOP_CANDIDATES`` to 4.

The size was planned at about 33,000 synthesized cells and 48,000 placed
instances. The block has about 42,100 synthesized cells, 53,119 placed cells
without taps or fill and 56,327 instances with taps (run S8), because the
detector's parallel compares and the head-buffer crossbar are larger than
estimated, and 1,062 of those are spare and tie cells. The planned size is
therefore corrected to about 56,000 placed instances, within the ceiling of
96,000 cells of the specification's limits. No logic was added or removed to reach a number.

Functional ECO
--------------

A change of function after hand-off can be made on the routed layout of the
release before it, so that the outline, the pins, the clock tree and nearly
all placement and wiring stay, and the abstract that integration holds stays
valid. The released RTL in ``rtl/`` and the layout scripts are not changed,
so make rebuilds that layout (the start) at its pinned thread count. The
RTL change and the edits of the testbench are patches in ``eco/``, which
make applies to copies, and synthesis takes the patched RTL with the
released synthesis script. The start is the checkout's own routed layout,
or another folder named by ``ECO_START_DIR``. Release 1.2 (the wait bound)
was such an ECO on the start of release 1.1, and release 1.3 took its
change into ``rtl/`` when it was implemented again. From release 1.3 the
layout holds spare cells, so a small fix can instead be made in metal alone
(see Spare cells), and this stage serves a fix that needs new cells. It
never matches a net driven by a spare cell, and never sweeps a spare,
since they are dont_touch.

The patch is computed by comparing the routed netlist of the start with the
synthesized patched RTL. Registers, clock gates, macros and ports pair by
name. Every other net is known by its values over 16,384 random words given to
those points, the same in both netlists, so that logic that synthesis built
differently but whose function the start already has is reused. A net whose
values are nearly constant is known by its gates instead. The patch holds
the new gates, the new registers, and each register, clock gate or macro
input whose function changed. The equivalence check of sign-off proves the
patched layout equal to the synthesized patched RTL, which these values only
suggest.

The ECO stage applies the patch to the routed database of the start:

#. The fill is taken out.
#. New gates and registers are created. Registers keep their names and come
   in as scan flops. Their inputs are joined to the nets of the start found
   by their drivers, and a port input to the net of the port's buffer tree
   whose loads lie nearest.
#. The paths from ``alloc_stall`` to the clock gates' enables and the
   bundle registers are kept. New loads on one of their nets go to a copy of
   the net's driver beside it.
#. The changed register inputs are joined to their new logic, and gates of
   the start that are left without loads are removed.
#. Each new flop takes the clock leaf and the scan enable of the nearest flop
   of the start on the same clock source, and enters that flop's chain after
   it. The chain record is written anew.
#. The new cells are placed on free sites near their neighbours, with every
   cell of the start locked.
#. The touched nets lose their wires and are routed again, globally and in
   detail.
#. The router's repair, on extracted parasitics, may size the new cells and
   buffer the touched nets. The cells and other nets of the start are
   untouchable, so only misses that the patch caused are repaired.
#. The fill is laid again, the router mends what it left, and the database,
   DEF, netlist, GDS and views are written.

The stage reports the cells added, removed, resized and moved and the nets
rerouted, and sign-off's [frozen] table holds the patched layout to the
start: ports, pins, pin order, outline, placement and clock tree, with only
the removed gates and the new registers excepted. A patch that cannot close
in the frozen layout is shown by its paths and congestion and is not forced,
since a new layout would be another release.

Spare cells
-----------

The base layers carry clusters of unused cells, so that a later fix of a
few gates can be made in metal alone, with every transistor, contact and
cell position of the release kept. A cluster holds a small complete set of
the functions that such a fix needs, and clusters are spread so that every
cell of the design has one nearby.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use in a fix
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 1
     - Any two-input function with an inverter, and the most common new gate
   * - ``NAND3x1``, ``NOR3x1``
     - 1, 1
     - Three-input decode and enable terms
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - An AND-OR or OR-AND term in one stage, such as a select with a
       forced value
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - Two-way selects and sums of two products in one stage
   * - ``XNOR2x2``
     - 1
     - Compare, parity and count bits (an XOR with a spare inverter)
   * - ``AO22x1``
     - 1
     - A two-input multiplexer with its select and an inverted select, the
       kit having no multiplexer cell
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - Repeating or isolating a new load, a second strength for a long new
       net, and delay on a path that misses hold
   * - ``INVx1``, ``INVx3``
     - 1, 1
     - Polarity, at two strengths
   * - ``SDFHx1``
     - 1
     - A new register, the block's own scan flop type
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - Tie the cluster's inputs, and give a fix a constant of either level

All cells are regular Vt, which leaks less than the low and super-low
flavours, so the spares add little leakage and leave the SLVT share as it
is. A cluster has 16 spare cells and two tie cells, 147 sites or 7.9 um of
row. A cluster has no asynchronous-reset flop, since the kit's scan flops
have none and the design resets synchronously, so a register that needs a
reset takes it through a spare gate at ``D``. It has no clock gate, because
a new enabled register takes a hold multiplexer (``AO22x1``) on the free
clock, and no delay cell, since the spare buffers serve a short hold fix.
A fix larger than a cluster draws on the clusters nearby.

The spare gates' inputs are tied, a cell at a time, to the cluster's
tie-low or tie-high net. That halves each tie cell's load, to at most 21
inputs, and leaves both levels in the cluster. Gate outputs are left open.
The flop's ``D`` is on the tie-low net, its ``CLK`` on ``core_clk``, and
its ``SE``, ``SI`` and ``QN`` are in a scan chain like any register's. The
clock tree therefore balances the flop with the other registers, the scan
test covers it, and a fix that uses it moves only ``D`` and adds a load to
``QN``, so that the chains, their lengths and their polarity stay as
released.

The spare gates, the tie cells and the tie nets are set dont_touch, so that
repair never sizes, buffers or removes them. The flop is left free because
the tree builder must connect its clock and the scan stitch its scan pins.
All spare cells are placed firm, and detailed placement moves the logic off
them.

Placement
~~~~~~~~~

The placement stage lays the clusters after global placement, ahead of the
scan stitch, port buffering and repair:

#. A staggered lattice covers the centre between the inner macro columns,
   from edge to edge and from 2.7 um inside the north edge to 2.7 um inside
   the south edge. The pitch of 18 um is shortened in each direction to fit
   a whole number of steps (15.9 by 17.0 um in run G9), and every second
   point is left out in alternate rows, so that every location of the
   centre lies within about 18 um of a point. The rows within 2.7 um of the
   north and south edges are kept free of clusters, because the congestion
   map of the placement shows those bands, under the pin rows, full.
#. A denser lattice of 13 um is added over the read control, the register
   block with the register port, the ring control and the loop detector,
   wherever no point lies within 6.5 um. These units hold the block's
   control state, where a late fix is most likely. Each unit's box spans
   the central 80% of its registers after global placement.
#. The rows are then sampled every 1 um, every fourth row of the centre and
   every row of the channel strips and the gaps between the banks. Wherever
   a sample lies farther than 19 um from every point (14 um in the dense
   boxes), a point is added at the usable spot within that reach that
   covers the most samples that are still uncovered.
#. Every point whose samples all keep another point within their own
   reach is then dropped, coverage points first, then those of the lattice
   and last those of the dense lattice, each kind taking first the point
   that covers the fewest samples. A point found needed stays needed, so
   one pass in this order is enough. Without it the standard outline,
   rebuilt from the RTL of release 1.5, laid 66 clusters and 2.004% of its
   logic cells (design review, Compact derivative, K7).
#. Each cluster is laid on free sites of the rows within 2.7 um of its
   point, nearest row first, within a window 40 sites wide, clear of taps,
   end caps, fixed cells and the other clusters. A point is first moved to
   the nearest site of a usable row.
#. The stage fails if any site of any row lies more than 20 um from the
   bounding box of a laid cluster, so that the cells that repair and the
   clock tree add later are covered too.

The channel strips beside the outer macro columns hold the port buffers of
the west pins and some clock buffers, so they need clusters of their own.
At 1.08 um they left 17 free sites between a row's end caps, too few for
the 25-site scan flop, so they are 1.62 um wide from release 1.3. The
channels keep the rest of their width free of rows. The SRAM clock gates
keep to rows wider than 5 um, so that the gates of an outer column's bank
stay at the inner column's face and the stall's path to them stays as in
release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Runs G9 and S8 (release 1.3)
     - Standard outline, release 1.5 (run G12)
     - Compact derivative (run G11)
   * - Spare cells, tie cells not counted, among all placed cells with a
       signal pin
     - 1 to 2%
     - 944 of 53,119, 1.78%
     - STD_SHARE
     - 736 of 51,382, 1.43%
   * - Clusters
     -
     - 59: 32 on the lattice, 18 dense, 9 added for coverage
     - 54: 24 on the lattice, 16 dense, 14 for coverage (12 pruned)
     - 46: 21 on the lattice, 14 dense, 11 for coverage (8 pruned)
   * - Distance from a placed logic cell to the nearest complete cluster,
       Manhattan, from the cell's centre to the cluster's bounding box
     - at most 20 um
     - 18.0 um
     - STD_REACH
     - 18.1 um
   * - The same within the read control, register block, register port,
       ring control and loop detector
     -
     - 13.6 to 14.8 um
     - STD_UNITS
     - 13.3 to 15.6 um
   * - Farthest row site from a cluster
     - at most 20 um
     - 18.5 um
     - STD_SITE
     - 17.8 um

The spare-cell check of the project reads a placed or routed DEF and groups
the spares into clusters by name (``spare_<cluster>_<cell>``, the tie cells
``spare_<cluster>_tie_low`` and ``_tie_high`` on the nets
``spare_<cluster>_low`` and ``_high``). It fails on an incomplete cluster,
on a gate input off its cluster's tie nets, on a spare gate output with a
load, on a flop output that reaches anything but scan inputs, on a share
outside the limit and on any placed logic cell beyond 20 um. Logic cells
are all cells except fill, taps, tie cells, macros and the spares, so clock
buffers, port buffers and hold cells count. It reports the distance per
unit. A register belongs to the unit of its name, and a gate to the unit of
the nearest register, clock gate or macro that it feeds, found backwards
from all of them at once. Port buffers and gates that feed only outputs
belong to the ports, and clock buffers and clock gates to the clock tree.
The write aligner has no register of its own, so its gates count with the
banks whose macros they feed.

Metal-only fix
~~~~~~~~~~~~~~

A fix on the spares keeps the base layers of the release and changes only
routing and vias. Release 1.3 made no such fix, and release 1.4 makes the
first. A fix follows these steps:

#. The changed RTL is a patch in ``eco/``, synthesized from a copy, and the
   patch of the netlist is found as for a functional ECO (see Functional
   ECO), by comparing the routed netlist with the new netlist. Spare cells
   are never matched.
#. The new function of each changed input is built from spare types over
   nets of the start: an existing net, a single gate, or a gate with an
   inverter on its output or on one input, where a tie net gives a
   constant. The nets that may feed a spare are those whose values equal a
   net of the patch, and the nets within three gates of the changed input
   in the start, the old input's own driver among them, whose wiring lies
   on the layers that the fix may route. The old input itself may feed a
   spare whatever its layers, since the fix reroutes it anyway, but the
   stage stops with a message that names its wiring if any lies above
   those layers. A gate whose output no longer has loads is thereby avoided
   where the old logic still serves. A patch that needs more, a new
   register (which the stage does not yet map onto a cluster's flop) or a
   type that no cluster within reach still holds stops the stage with a
   message that names the input.
#. The spares are taken from as few clusters as possible, then with as few
   spares and as little wire as possible, each within 20 um of the changed
   pin, and so that every logic cell stays within 20 um of a cluster that
   the fix leaves complete. The spares used are recorded with the fix.
#. The spares' inputs leave their tie nets and join the patch's nets, and
   their outputs drive the changed inputs. A gate of the release that the
   fix leaves without loads stays in place with its inputs as they are, or
   moves them to its nearest spare tie net if they would float.
#. The touched nets lose their wires and are routed again, globally and in
   detail, on the layers that the fix may use. The router also moves
   neighbouring wires where it needs room, so the touched nets are routed
   in a scratch copy of the layout in which every other net is held as
   fixed special wiring, and only their new wiring is taken into the
   release's DEF. No cell is created, moved, resized or removed, and timing
   repair is not run, since it would add cells. A slew or hold miss is mended by
   hand with further spares, and a fix that cannot close that way becomes a
   functional ECO or a new base layer.
#. Sign-off judges the fixed layout against the release's routed DEF with
   a ``[frozen]`` table that keeps ``ports``, ``pins``, ``pin_order``,
   ``outline``, ``clock_tree`` and ``base_layers``: the same cells in the
   same places, fill included. Its ``layers`` names the metal and via
   layers that the fix leaves alone. The fix has its own sign-off configuration
   with the same limits, and the project's own checks run on it, the scan
   shift check on its chain record among them. The spare-cell check is
   then given the list of spares used, which may be loaded.
#. The abstract stays byte for byte as released. The netlist, parasitics
   and timing models are handed off again, with any change of a port's
   timing reported to integration.

A metal-only fix cannot resize a driver whose load grows, change a cell's
Vt, add a delay cell, copy a driver (as the functional ECO does on the
stall's nets), change the clock tree or a clock gate, or repeat a change
over the 256 entries or the 138 bits of an op, since each of these needs
cells that the clusters do not hold. One spare ``NAND2x1`` with 20 um of
wire on each side costs about 40 to 60 ps at SS (estimated), so a fix on the
stall's paths, which have about 40 ps of slack, is not possible in metal
alone.

Fix of release 1.4
^^^^^^^^^^^^^^^^^^

Release 1.4 changes the reset value of ``SMT_WAIT_BOUND`` from 2 to 7
(Wait bound). Bit 1 already resets to 1, so only the data inputs of the
flops of bits 0 and 2 (``u_regs.wait_bound[0]`` and ``u_regs.wait_bound[2]``
in the layout, whose names keep the suffix of a reset to 0) change. In
release 1.3 each is driven by an ``AO32x1`` that gives the held bit, or the
written bit when a write is performed, and 0 while the internal core reset
(the third stage of ``u_core_reset_sync``) is high. The new input is that
gate's output or the internal core reset, and each bit takes one spare of
cluster 36, which lies about 7 um east of the flops:

.. list-table::
   :header-rows: 1

   * - Bit
     - Spare
     - Inputs
   * - 0
     - ``spare_36_ao22_0`` (``AO22x1``)
     - A1 the third stage's output (high in reset), B1 the old input
       (``AO32x1`` output), A2 and B2 the cluster's tie-high net, which makes
       the cell an OR of two inputs
   * - 2
     - ``spare_36_xnor2_0`` (``XNOR2x2``)
     - A the inverted reset (an ``INVx1`` of the third stage's output), B the
       old input. The old input is low whenever the reset is high, so the
       XNOR gives the same OR

The ``AO32x1`` gates stay in place and drive only their spare. The stage
chose these forms by the rules of step 2 of the procedure, and they are the
plan of record. A cluster holds one ``AO22x1`` and one ``NOR2x1``, so a
plain OR for each bit would take two clusters or three spares. The stage
takes as few clusters as it can, then as few spares, then the least wire,
and requires every logic cell to stay within 20 um of a cluster that the
fix leaves complete: with cluster 36 in use the spare check reads 18.0 um
for the farthest cell (run S9, 14.8 um in the register block), while
clusters 15 and 36 together would leave 159 cells over 20 um. An XNOR that stands in for an OR counts 20 um of wire against it, and
is taken here because the plain form costs a spare.

The fix routes on M2 to M4, with M1 and V1 only where the router reaches a
cell pin, so V4, M5, V5, M6, V6 and M7, which carry the supply straps and
the long signal routes, must not change. A touched net loses its whole
wiring, so the stage takes as inputs only nets whose wiring in the release
lies within M1 to M4. Two nets of the inverted reset's tree with wiring on
M5 to M7 are thereby left out. The base layers are the cells themselves:
every cell of the release, fill included, stays with its master in its
place. Eight nets are rerouted: the two old inputs, the two spares' new
outputs, the two reset nets that gain a load and cluster 36's two tie nets.

The reset's path through one spare to the bound's flops is shorter than
release 1.3's through an ``INVx2`` and the ``AO32x1``, so hold at FF in
both modes is judged by sign-off on the fixed layout. A miss would be
mended with a spare ``BUFx2`` in series, and the write data's path gains one
gate delay on a path that holds its data for a whole access. The design's
testbench changes with the reset value (``eco/tb.patch``): the model and the
register checks take 7, the mixed case is measured at the reset value and
at a written bound of 2, and the empty-queue latency is checked at the reset
value in both modes.

Test patch
~~~~~~~~~~

From release 1.5 the change of release 1.4 is in the RTL, and the stage is
tested on a patch of its own (``tests/cases/fix_reset_values.patch``) made
on the standard outline's routed layout: parity checking is off out of
reset and the loop threshold resets to 5, so one register bit is cleared
and one set at reset. The stage makes it with two spares of one cluster,
an ``AO22x1`` that ANDs the old input of ``parity_check_enable`` with the
inverted reset and an ``XNOR2x2`` of the inverted reset and the old input of
``threshold[0]``, and reroutes seven nets on M2 to M4. Sign-off's frozen,
equivalence and placement checks judge it in continuous integration.

The reverse of release 1.4's change, a reset value of 2, cannot be made on
this layout: the old inputs of the bound's flops carry wiring on M5, which
a fix on M2 to M4 would have to take away, and the stage stops on them. A
later metal-only fix can likewise reach only the register inputs whose
wiring the route stage left below M5.

Floorplan
---------

Die size
~~~~~~~~

The outline is frozen with the RTL, so that integration can reserve it. It
was derived once, from the netlist of the RTL freeze, at 46% starting
utilization with the long edges north and south at 1.6:1. That netlist has
5,986 um2 of standard cells and 2,451 um2 of SRAM (24 x 6.08 x 16.8 um)
(run S1). The core area is then (5,986 + 2,451) / 0.46 = 18,343 um2. At
1.6:1 that gives a width of sqrt(18,343 x 1.6) = 171.3 um and a height of
107.1 um, rounded to whole sites and rows. The die adds a margin of 2.16 um
(eight rows) at the north and south edges and 1.6 times that, 3.456 um on
the site grid, at the west and east edges, so that it keeps the aspect of
the core.

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 178.2, 111.51
     - 178.2 x 111.51 (19,871 um2)
   * - Core
     - 3.456, 2.16
     - 174.744, 109.35
     - 171.288 x 107.19 (397 rows of 0.27 um)

The floorplan takes these two rectangles as settings and no longer sizes
the die from the netlist. The floorplan check compares the placed die and
core with them exactly, and reports the starting utilization of the current
synthesized netlist in the frozen core. That figure must stay within 46% +/-
1 point. One point is 184 um2, about 3% of the standard cell area, which
covers the spread between synthesis runs of the frozen RTL. A netlist
outside that band means the outline no longer fits the design, and the
outline has to be derived again. The netlist of the freeze gives 45.96%.

Macro placement
~~~~~~~~~~~~~~~

Both crossbars must cross the full width of the die. At its middle the
design needs about 2,850 horizontal wires.

.. list-table::
   :header-rows: 1

   * - Source
     - Wires (estimated)
   * - Write aligner to the banks (8 x 138)
     - 1,100
   * - Banks to the read crossbar (8 x 138)
     - 1,100
   * - Head buffers, whose entries can feed any slot
     - 400
   * - LSD targets
     - 200
   * - Addresses and control
     - 50
   * - Total
     - 2,850

Over a macro only M5 to M7 are free, and M6 is the only horizontal layer
among them, so a band of macros across the die would leave these wires M6
alone there. Bands along the north and south edges would lie between the
pins of the buses and the logic that they feed. The SRAMs therefore stand
in two columns of six at each of the west and east edges of the core.

* Each column holds two banks of three stacked macros (50.4 um each), so
  that the shared row and enable nets of a bank stay short. The even bank
  of a column is flush with the top of the core and the odd bank with the
  bottom, which leaves a gap of 107.19 - 100.8 = 6.39 um between them
  (6.384 um with the banks on the M4 pitch).
* Banks 0 and 1 are in the west outer column, 2 and 3 in the west inner,
  4 and 5 in the east inner and 6 and 7 in the east outer column.
* The pins of the macros face the centre. The east macros are placed
  unmirrored, with the pins on their west edge, and the west macros are
  mirrored.
* Each macro has a halo of 1.08 um at its sides and 0.54 um at its top
  and bottom.
* On each side the pins of the outer column face a channel of 9.72 um
  between the columns, halos included, which carries the pin escapes of
  that column. Only a strip of 1.62 um beside the outer column's halo keeps
  its rows, for the bank's own cells and clusters of spare cells (1.08 um
  before release 1.3; see Spare cells). The rest of the channel has no rows.
  The pins of the inner column face the centre behind the same halo.
* Soft placement blockages cover everything outside the inner columns
  (the strips and the rows of the outer columns' gaps), so that only cells
  that repair or legalization puts there stand outside the centre.
* A tie-high cell beside the pins of each macro drives its write masks.
  The read enable is driven by the bank's read control (see SRAM clocking). One shared tie net had made repair add about 1,100 buffers
  (run A0).

The rows of the channels are cut back because the placer filled open
channels with about 960 cells of the centre's logic, whose wires then had to
cross the inner column, where only M6 runs horizontally (runs A3 to A6). A
blockage alone would leave the channel's taps under it.

The centre lies between the inner columns and is 171.288 - 4 x 6.08 -
2 x 9.72 = 127.5 um wide over the full height (127.46 um with the columns on
the site grid). It holds all other logic, with the write side (input
register, LSD, aligner) in the north half and the read side (crossbar, head
buffers, bundle) in the south half.

Horizontal tracks
~~~~~~~~~~~~~~~~~

Through the centre the crossbars have M2, M4 and M6 over the full core
height of 107.19 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks
     - Counted
   * - M2
     - 6 tracks a row of 0.27 um
     - 2,382
     - 953, at 40%, since cell pins and local nets use the rest
   * - M4
     - 0.048 um
     - 2,233
     - 2,233
   * - M6
     - 0.064 um
     - 1,674
     - 1,557, less the 7% that the straps take
   * - Total
     -
     -
     - About 4,740

The 2,850 wires use about 60% of these tracks, less what the via stacks
under the M5 straps take from M4 (see Power grid). The outer columns' signals
cross the inner columns on M6, or through the rows of the gap between the
banks. Each outer column carries two banks of three macros with 92 data pins
each and 11 row and enable nets, about 575 wires, and the west side adds the
west pins above and below the gap. Over an inner column M6 offers 1,575
tracks, about 1,350 after the denser straps over the macros, so this
crossing is about half full.

The first global route, at eight candidates, overflowed by 573 tracks,
mostly on M4 in the south band where the read crossbar meets the allocation
pins (run P1). The tie cells, the M5 strap pitch, the channel strips and
blockages and a lower routability target for the placer brought this to 9 to
27 tracks over three placement seeds (runs A0 to A6). The routed block has
0 to 1 track of overflow before repair and none after it (run B6).

Pins
~~~~

Pins are placed by script from the port names, each on a free track of its
layer at the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Placement
   * - North
     - M5
     - ``dec_slot``
     - Ascending bit order from west to east, so slot 0 is at the west end,
       spread between the inner macro columns
   * - North
     - M5
     - ``dec_thread``, ``dec_ready``, ``dec_power_down``
     - Between slots 3 and 4, at the centre of the edge
   * - South
     - M5
     - ``alloc_slot``
     - Ascending bit order from west to east, spread between the inner
       macro columns
   * - South
     - M5
     - ``alloc_stall``
     - Between slots 3 and 4, at the centre of the edge
   * - West
     - M4
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``,
       ``redirect_valid``, ``redirect_thread``, ``scan_en``
     - In the gap between the banks
   * - West
     - M4
     - ``reg_*``
     - Above the gap
   * - West
     - M4
     - ``scan_in``, ``scan_out``
     - Below the gap
   * - East
     -
     - None
     -

Each long edge carries up to 1,201 pins over the 125.3 um between the halos
of the inner columns, which has about 2,610 M5 tracks. The macros block M1
to M4, so the west pins above and below the gap rise to M6 in the die margin
and cross the macro columns there. The seven pins in the gap reach the
centre through its rows. The gap has too few M4 tracks for the 71 pins of
the register port as well (run B1), so those lie above it and the scan pins
below it.

Compact derivative
------------------

The compact derivative is the same design on a smaller die, for a product
that places 96 copies of the block on each die. It keeps the height of the
standard outline, so that each macro column still stacks six macros and the
crossbars keep the horizontal tracks of the core's height (see Horizontal
tracks), while their wires get shorter with the width. Its die is at most
17,000 um2, which with the height of 111.51 um allows a width of 152.4 um.
Every pin stays on the same edge and layer and in the same order as in the
standard outline.

Both outlines are built from one synthesized netlist of the same RTL,
which from release 1.5 holds release 1.4's change (the wait bound resets to
7), and both are judged with the same locked limits and testbench. Every
spare cell of the derivative is unused. The flow builds the derivative with
``VARIANT=compact``, whose settings file changes only what is listed in
this section.

The standard outline's 46% starting utilization and 1.6:1 aspect cannot
hold here, since 8,430 um2 of cells and macros at 46% would need 18,326 um2
of core, more than the whole die. The derivative departs from both by
design, and the floorplan check holds it to its own figures instead.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 152.388, 111.51
     - 152.388 x 111.51 (16,992.8 um2)
   * - Core
     - 3.456, 2.16
     - 151.308, 109.35
     - 147.852 x 107.19 (2,738 sites of 0.054 um, 397 rows of 0.27 um)

The die width is the largest multiple of the site width within 152.4 um.
The west margin stays at 3.456 um, since the west pins above and below the
gap rise to M6 there before they cross the macro columns, and the north and
south margins stay at 2.16 um. Nothing crosses the east edge, so its margin
is 1.08 um, the width of a macro halo, and the east macros end 1.08 um from
the die edge. The die saves 2,878 um2 a copy against the standard's 19,871
um2, or 0.276 mm2 on a die of 96 copies. The aspect is 1.367 for the die
and 1.379 for the core. The netlist of release 1.5 (5,979 um2 of cells and
2,451 um2 of macros) starts at 53.2% of the core, and the floorplan check
holds it within 1 point of 53%.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data flow is unchanged: the write aligner in the north half of the
centre feeds all eight banks, and the read crossbar in the south half
collects from all eight. Only six macros fit a column, and their pins lie
on one M4 edge, which rules out turning them. Columns at the west and east
edges keep both crossbars continuous across the centre and leave the north
and south edges to the buses, so the derivative keeps the standard's four
columns, banks and orientations (see Macro placement) and saves width in
the channels and the east margin.

.. list-table::
   :header-rows: 1

   * - Column
     - Banks
     - x (um), standard
     - x (um), compact
     - Orientation
   * - West outer
     - 0, 1
     - 3.456
     - 3.456
     - MY
   * - West inner
     - 2, 3
     - 19.278
     - 13.878
     - MY
   * - East inner
     - 4, 5
     - 152.820
     - 134.784
     - R0
   * - East outer
     - 6, 7
     - 168.642
     - 145.206
     - R0

The channel between the columns of a side is 4.32 um with its halos (4.342
um from macro to macro on the site grid) in place of 9.72 um. It has 90 M5
tracks, 33 of them over the 1.62 um strip of rows that stays beside the
outer column for the bank's own cells. The rows of the remaining 0.56 um
are removed as in the standard outline. The channel carries these wires.

.. list-table::
   :header-rows: 1

   * - Wires of one side
     - Count
     - Path
   * - Data pins of the outer column's six macros (46 write, 46 read)
     - 552
     - M4 pin, M5 jog in the channel, M6 over the inner column
   * - Row, enable and gated clock nets of the two outer banks
     - 28
     - as the data
   * - Write masks tied high in the strip
     - 276
     - M4 pin to the tie cell in the strip
   * - West ports that drop to their buffers in the strip (west side)
     - 105
     - M6 over the outer column, down to the strip and up again

An M5 jog spans only the distance from a pin's M4 track to the nearest M6
track, and the 580 wires that cross leave over 107 um, or 5.4 a micron,
against 15.6 M6 tracks a micron, so the jogs share the channel's M5
columns. Over an inner column the west side then takes about 690 of the
1,350 M6 tracks that the macro straps leave. The channel carries one M7
pair, which lands on the M6 straps and does not stack down to the strip.

The centre between the inner columns' halos runs from 21.038 to 133.704 um
and is 112.67 um wide (114.83 um from macro to macro), against 125.3 um in
the standard outline. After the clock tree the derivative has 9,789 um2 of
design area (run K13), of which 7,338 um2 are standard cells, a density of
61% over the centre's 12,077 um2, against 55% in the standard's centre.

Tracks and pin escapes
~~~~~~~~~~~~~~~~~~~~~~

The horizontal tracks of the centre are those of the standard outline
(2,382 on M2, 2,233 on M4 and 1,674 on M6 over 107.19 um), and the
crossbars' 2,850 wires are 10% shorter. At a column of M5 straps the via
stacks down to the M2 rails take about a third of M4 (see Power grid), so
there the three layers offer about 953 + 1,489 + 1,557 = 3,999 tracks, of
which the crossbars fill 71%, or 84% of what global routing may use. These
columns are where every overflow of the trials lay, so the M5 pitch is set
on the global router's grid (see Power grid below). The vertical tracks
shrink with the width.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks over the centre, standard (125.3 um)
     - Tracks over the centre, compact (112.67 um)
   * - M3
     - 0.036
     - 3,480
     - 3,129
   * - M5
     - 0.048
     - 2,610
     - 2,347
   * - M7
     - 0.064
     - 1,957
     - 1,760

The north and south pins are spread over the M5 tracks between the inner
columns' halos.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - M5 tracks apart, standard
     - M5 tracks apart, compact
     - Adjacent pairs, compact
   * - North
     - 1,125
     - 2.32
     - 2.09
     - 0
   * - South
     - 1,201
     - 2.17
     - 1.95
     - 54

On the south edge 2,347 tracks can hold at most 1,174 pins with none
adjacent, so 54 pairs stand on neighbouring tracks. Their escapes routed
with no violation. The west pins on M4 (7 in the gap, 71 above it and 34
below it) keep their spans, since the height is unchanged.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and macro straps (see Power grid), with
two changes over the centre.

* The M5 straps over the logic are 5.7 um apart, in place of 5.4 um, with
  the first pair 0.663 um from the core's west edge. This is ten cells of
  the global router's 0.57 um grid and puts each strap pair in the middle
  of a cell. At 5.4 um some pairs straddled a cell boundary, where their
  via stacks take M4 tracks from the boundary's capacity, and every edge
  that the global route left over capacity in runs K2 to K6 lay on such a
  boundary.
* The centre keeps the standard's 12 M7 pairs, about 9.6 um apart (the
  centre pitch is a setting of the outline), since it draws the standard's
  logic current in 11% less area.

The drop limit of 2.5% per rail is the block's own, with its M7 pins fed.
With 11 centre pairs the flow's estimate rose to 1.86% on both rails, with
the worst instances in the logic, against 1.60% and 1.46% in the standard
outline. With 12 it is 1.35% and 1.38% (run K13), and sign-off finds 0.97%
(run G11). An M5 pitch of 10.8 um, which halves the via stacks, was
rejected because the flow's estimate rose to 3.0% (run K3), and one of
6.84 um with 14 M7 pairs gave 2.1% (run K12).

Placement settings
~~~~~~~~~~~~~~~~~~

The horizontal layers are fuller than in the standard outline (M4 about
68% against 63% of what global routing may use), since the same horizontal
wiring meets a denser centre. The placer starts at a target density of
0.62 against the 53.4% that it counts itself, and swells cells where the
routes would take more than 70% of the tracks (80% in the standard
outline). Its routability mode raises the target as it swells cells, to
0.71 and then 0.84 in run K13. In both outlines the global route after
repair gets the same number of rounds as the first one, and the route
stage prints the overflow that it leaves, which must be 0.

The derivative's stall reaches the read control's state registers by a
shorter way than in the standard outline, which raises the hold that the
stall's port asks of the parent. The clock stage's hold repair therefore
treats the stall as changing 30 ps before its budget allows, so that the
hold in the derivative's timing model stays within 25 ps of the standard's
(``compare_views``). Sign-off times the stall against its budget as given.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare clusters keep their lattice and dense-region pitches (see Spare
cells), and the placement stage then prunes every cluster that the
coverage does not need. The derivative lays 46 clusters (21 on the
lattice, 14 dense, 11 for coverage, 8 pruned), 736 spare cells or 1.43% of
its placed logic cells, and the standard outline 54 (1.67%). The 17 scan
chains (16 in ``core_clk``, one in ``cfg_clk``) are stitched by location
as in the standard outline. A chain's length follows the number of spare
flops, one a cluster, so the derivative's ``core_clk`` chains hold 444 or
445 flops and the standard's 445 or 446, and the polarity at ``scan_out``
follows from each chain's own record. The integration notes give both.

Stall timing
~~~~~~~~~~~~

``alloc_stall`` enters at the middle of the centre on the south edge (x =
77.4 um, against 89.1 um in the standard outline) and reaches the read
gates, the bundle's gates and the register enables across the centre. The
ends that limit it are the clock-gate enables. The run to the farthest
read gate is about 56 um across and 91 um up, only 4.5% shorter than in
the standard outline, because the vertical leg dominates, and the
derivative's port buffer and repeaters take a little more. In the flow's
routed timing at SS the stall meets the clock with 32.5 ps at the bundle's
gate of slot 0, against 46.8 ps in the standard outline (run K13), and
sign-off finds 36.3 ps (run G11). In the layouts of release 1.5 the stall
was the worst setup path of both outlines, and in those of release 1.8 it
is the worst setup path of all three layouts, with +49.9 ps in the
derivative at an SRAM read gate's enable (runs R9 and R10). A metal-only fix
must keep off the stall's nets.

Targets and checks
~~~~~~~~~~~~~~~~~~

Every target of release 1.4 holds for the derivative, with the same checks
as for the standard outline. Sign-off judges it with its own configuration,
which includes the locked limits and adds the die area of at most 17,000
um2. The own checks of the standard outline run on it too: the floorplan
check against its own rectangles and utilization, the spare check, scan
shift through every chain, the four-state reset simulation, the SRAM clock
benches, SLVT, the GDS layers and the abstract. ``compare_views`` compares
its timing models with the standard's for each port group at 10 ps and 5
fF, in the direction that costs the chip (a larger setup or hold, a later
latest output at SS and an earlier earliest output at FF), within 2% of the
clock period, the shift period for the scan ports, and fails on a data
input whose capacitance is more than 1 fF larger.

900 MHz speed grade
-------------------

The product's faster bin runs the core clock at 900 MHz (1.111 ns) and
places the block in the same slot of the chip's floorplan with the same
pins. The grade therefore keeps the standard outline (178.2 x 111.51 um),
its macros, its grid and its pins on the same edges and layers and in the
same order, so that integration changes only the timing model. It is built
from the same RTL as the 800 MHz standard outline and the compact
derivative, which stay as released. The flow builds it with
``VARIANT=900``, whose settings file changes only what is listed in this
section, in its own build folder. Its synthesis is its own, at the grade's
period, since synthesis maps the logic against the clock.

Period and budgets
~~~~~~~~~~~~~~~~~~

Every functional port budget keeps its share of the 800 MHz period, rounded
up to the next picosecond (budget x 1.111 / 1.25). The register port and
the scan ports keep 5 ns, the shift mode and ``cfg_clk`` keep 10 ns, and
the uncertainty stays 35 ps for setup and 10 ps for hold. The resets and
the crossings are bounded by one ``core_clk`` period of the grade. The
constraint files are the block's: ``uoq_grades.sdc`` holds the period and
the budgets of both grades, and the grade's mode files only name the grade
before they read the block's functional or shift constraints, so no port
constraint is written twice.

.. list-table::
   :header-rows: 1

   * - Port group
     - 800 MHz (ps)
     - Share of the period
     - 900 MHz (ps)
     - Inside the block after uncertainty (ps)
   * - ``dec_slot``, ``dec_thread`` in
     - 560
     - 0.448
     - 498
     - 578
   * - ``dec_ready``, ``dec_power_down`` out
     - 620
     - 0.496
     - 552
     - 524
   * - ``redirect_valid``, ``redirect_thread`` in
     - 680
     - 0.544
     - 605
     - 471
   * - ``alloc_stall`` in
     - 810
     - 0.648
     - 720
     - 356
   * - ``alloc_slot`` out
     - 810
     - 0.648
     - 720
     - 356

Every window inside the block shrinks by 139 ps less the budget's own
shrink, that is by 49 to 77 ps for the ports and by 139 ps for the paths
between registers.

Paths at 1.111 ns on the 800 MHz layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed 800 MHz standard layout of release 1.5, timed at SS with the
grade's constraints (``make path_classes CLASS_SDC=constraints/uoq_900_func.sdc``,
run N0), misses at 664 endpoints in 18 classes. Most start at the input
register's ``group_thread``, whose fan-out to the entry state, the loop
detector and the ring control passes a buffer tree of five stages (120 ps)
before 25 to 30 levels of logic.

.. list-table::
   :header-rows: 1

   * - End class
     - Endpoints
     - Worst slack (ps)
     - Start of the worst path
   * - ``u_entry_state.boundary``
     - 256
     - -67.6
     - ``u_input.group_thread``
   * - ``u_regs.inject_armed``
     - 1
     - -63.6
     - ``u_input.group_thread``
   * - ``u_lsd.count_q``
     - 32
     - -62.8
     - ``u_input.group_thread``
   * - enables of the banks' SRAM read gates
     - 6
     - -61.3
     - ``u_read_ctrl.state``
   * - ``u_read_ctrl.state``
     - 5
     - -59.2
     - ``u_read_ctrl.state``
   * - ``u_entry_state.valid``
     - 249
     - -48.0
     - ``u_input.group_thread``
   * - ``u_ring_ctrl`` length, lock base, lock offset, locked, ready
     - 39
     - -44.8
     - ``u_input.group_thread``
   * - ``u_lsd`` lengths, captured, older, ops since
     - 50
     - -31.7
     - ``u_input.group_thread``
   * - ``u_bundle.held_status``
     - 22
     - -27.4
     - SRAM read data
   * - SRAM inputs
     - 3
     - -12.4
     - ``u_ring_ctrl.lock_base``
   * - enable of the bundle's gate of slot 0
     - 1
     - -2.2
     - ``alloc_stall``

Stall window
~~~~~~~~~~~~

On the 800 MHz layout at the grade's constraints, the stall's worst end is
the enable of the bundle's gate of slot 0. The port's external delay of
720 ps counts from the clock of the register nearest the registers' mean
arrival, taken late in a setup check: 307.9 ps at SS, against a mean of
287.3 ps midway between early and late. The stall therefore starts at
1,027.9 ps. The gate's clock arrives at 154.0 ps with the early derate,
since the gate stands at the head of the subtree of its slot's registers
(in the grade's first tree, run N1, one BUFx12 and eight leaf BUFx12),
about 130 ps before the registers it clocks. The required time is 1,111 +
154.0 - 35 - 64.5 (the RVT gate's enable setup) = 1,165.5 ps, which leaves
137.6 ps from the port's external delay to the enable. The path takes 139.8
ps (the port's driver model 24.0, the port buffer 32.5, the stall's
inverter to nine loads 25.2, the enable's AND-OR 30.6 and two inverters
27.7 including wire): -2.2 ps. The falling enable has +5.8 ps there, with a
setup of 48.7 ps.

The banks' read gates take the stall through the same tree, about 100 um
up the west side. Each drives one BUFx12 and four leaf BUFx12: three leaves
for the bank's macros and one for the bank's five read-row registers,
which stand near the bundle about 100 um east of the macros. The gate's
clock therefore leads its macro pins by 120 to 140 ps, and at 150 to 160 ps
of clock slew its RVT enable setup is 68.3 ps. On the 800 MHz layout the
read gate of bank 7 has -0.2 ps. In the grade's first layout (run N1: its
own synthesis and SLVT in repair, RVT gates) every register path met after
the clock tree, and the stall alone missed, by up to 20.1 ps at the read
gates and 3.0 ps at the slot gates.

The grade gains the picoseconds at the gates, which keeps the function:
the stall still drives the same enables and holds the bundle at the next
edge. The 17 gates that the stall reaches (eight read gates, eight slot
gates and the bundle's status gate) are drawn in SLVT. At the slews of
these gates the SLVT enable setup is about 22 ps smaller for a rising
enable and 16 to 18 ps for a falling one. The SLVT gate is also faster from
clock to gated clock (27.3 ps against 44.3 ps at SS), so once the tree
builder balances its registers with the rest, the gate is clocked about 17
ps later. The target is at least +15 ps at every stall end, rising and
falling, after the tree and after routing. If that were missed, the next
step would be to move each such gate below the first buffer of its subtree
(a gate of BUFx12's strength in its place), so that its clock arrives about
30 ps later with the same registers behind it. That changes the clock tree
only. One gate per leaf buffer would add about 80 gates on the stall's net,
one more buffer level on it and gates clocked near the mean, whose enable
hold at FF becomes a register's: a netlist change whose clones must share
the enable and test-enable nets, with equivalence and gate setup and hold
checked on every clone.

In run N2 the stall ends have +25.9 ps after the tree and +32.9 ps after
routing in the flow's timing, and sign-off finds +38.1 ps at the read gate
of bank 5, the grade's worst setup path (run G13).

Fixes of the register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register paths need no RTL change. The 800 MHz netlist was mapped
against 1.25 ns, where synthesis ended 2 ps inside the period in its own
layout estimate (wires, tree and port buffers), so it left slower cells
and deeper buffer trees on paths that met. The grade's synthesis maps
against 1.111 ns and ends 3 ps inside it by the same estimate, with 7.4% of
its cells in SLVT against 3.7%. The worst slack that synthesis reports with
ideal clocks and unbuffered nets (-185.7 ps) does not count, since it has
no wire, tree or buffering. The 800 MHz flow bars SLVT from setup repair;
the grade's lets repair use it, within the quarter of logic cells that the
specification allows.

The worst path of the 800 MHz layout at 1.111 ns (``u_input.group_thread``
to ``u_entry_state.boundary``, -67.6 ps) already has 575.8 ps of its cell
delay in SLVT and 512.9 ps in LVT. The gain must come from the LVT half,
which LVT to SLVT makes 17 to 19% faster at SS, about 85 to 95 ps if every
LVT cell of the ``group_thread`` cones is swapped, so the class can close
with about 20 ps to spare. The clock costs that path 35.9 ps (launch 314.0
ps late, capture 264.3 ps early, 13.8 ps back by reconvergence), which
depends on the insertion, not on the period. The grade's synthesis maps
those cones afresh, and in run N2 the path ends with +68.5 ps after routing
(31 levels, all SLVT). The macros, the pins and the grid are the
standard's. The grade's cells are larger and pack the crossbar band above
the south edge tighter than the standard's, so the placer's target density
is 0.52 against the standard's 0.55, which keeps the global route after
repair within capacity.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the registers' clock, so a change of the
grade's insertion moves every port window by as much. The grade keeps the
standard's tree settings, and its mean register arrival at sign-off is
285.2, 207.1 and 163.3 ps at SS, TT and FF (run G13), within 2 ps of the
standard outline's. The integration notes give both, and the chip's tree
balances each grade against its own.

Estimates
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz (run S10)
     - 900 MHz estimate
     - Basis
   * - Setup at SS, worst
     - +48.8 ps
     - at least +15 ps
     - the stall's ends after SLVT gates (the target above); register
       paths after synthesis and repair at the grade's period
   * - Hold at FF, functional and shift
     - +8.3 ps
     - about +8 ps
     - hold does not depend on the period, and the repair margin is the
       same; N1 needed 782 hold cells after the tree against 617 in the
       800 MHz flow, as faster cells shorten the shortest paths
   * - SLVT share of logic cells
     - 4.3%
     - 12% to 22%
     - 7.4% in synthesis, then repair of about 660 failing ends
   * - Power on the workload at TT
     - 104.7 mW
     - 118 to 121 mW
     - (104.7 - 3.1) x 1.125 for switching and the SRAMs' charge a cycle,
       with the macros' 3.1 mW of leakage unchanged and the cells' 0.04
       mW raised about five times by SLVT, plus 1 to 3 mW of hold and
       repair cells
   * - Static drop
     - 1.13%
     - about 1.3%
     - the current rises with the power on the same grid
   * - Placed logic cells
     - 51,649
     - about 52,000
     - more repair buffers and larger cells

The power goal of 135 mW is release 1.1's 120 mW at 800 MHz at the same
energy a cycle. It comes from the product's request for the grade and is
judged by sign-off on the grade's own configuration. At 900 MHz each macro
draws about 8.5 mA, against the 8 mA for which the macros' grid reach was
sized (Power grid), which sign-off's drop map judges.

Targets and checks
~~~~~~~~~~~~~~~~~~

Every other target of release 1.5 holds for the grade: SS at 0.63 V and
100 C with 5% OCV, hold at FF in both modes, SLVT at most 25% of
instances, the drop at most 2.5% per rail, latency, throughput, the mixed
SMT case at the reset value and at 7 written, spare cells 1 to 2% of the
placed cells with every logic cell within 20 um of a complete cluster, DRC
and LVS, no shape above M7, equivalence with the RTL and coverage. Sign-off
judges the grade with its own configuration, which includes the grade's
locked limits, runs the workload at 1.111 ns for power and the drop, and
holds the outline, the ports, the pins and their order equal to the routed
standard outline's. The own checks of the standard outline run on it too,
and two more:

* ``abstract_equal`` requires the grade's abstract to equal the standard's
  committed one byte for byte.
* ``check_view_budgets`` checks the grade's timing models against the
  budgets of its locked limits, each table read at 10 ps and 5 fF. Every
  arc counts from the clock pin, and each budget from the clock of the
  register nearest the mean (``t_ref``), late against a setup and early
  against a hold, as sign-off takes it. ``views.tcl`` writes ``t_ref`` and
  the delay of the limits' BUFx2 driver into each input (``t_drv``) beside
  each corner's model. With ``T`` the period, the conditions are:

  ==================  ======  ===============================================
  Check               Corner  Condition
  ==================  ======  ===============================================
  input setup         SS      setup + t_ref,late + t_drv,max + budget + 35 <= T
  output setup        SS      clock to output,max - t_ref,early + budget + 35 <= T
  input hold          FF      hold + 10 <= t_ref,early + t_drv,min
  output hold         FF      clock to output,min >= t_ref,late + 10
  ==================  ======  ===============================================

Both the standard outline and the compact derivative stay as released: the
grade's settings file changes only the grade, and the 800 MHz layouts and
their views must come out of the flow byte for byte as before.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
supply pins of the block, on which the chip grid lands. Nothing is drawn
above M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Over the logic
     - Over the macros
   * - M1, M2
     - Horizontal
     - Rails of 0.018 um on each row boundary
     - None
   * - M5
     - Vertical
     - 0.12 um, a VDD and VSS pair every 5.4 um
     - 0.312 um, two pairs a macro under the M7 pairs, landing on the M4
       supply rails of the macros
   * - M6
     - Horizontal
     - 0.288 um, a pair every 10.8 um
     - 0.288 um, a pair every 5.6 um, three pairs a macro
   * - M7
     - Vertical
     - 0.544 um, one pair over each channel and 12 pairs about 10.6 um
       apart across the centre
     - 0.544 um, two pairs over each macro column

The M5 straps over the logic are 5.4 um apart rather than half that. The
via stacks down to the M2 rails under every M5 strap took about a third of
the M4 tracks at each strap column, and the overflow map of the global
route showed a column of overflow at every strap (run A2). At 10.8 um the
estimated static drop rose to 3.3%, above the limit. The block has 22 M7
pairs in all.

The macros dominate the current. Sign-off takes the power of each macro as
its Liberty figure plus the 1.0 mW per macro of the specification's limits.
The Liberty view gives 1.345 pJ for each transition of each clock pin, and
both clocks of a macro toggle in each cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - Derivation
     - Power of one macro
   * - Clock pins
     - 2 pins x 2 transitions x 1.345 pJ = 5.38 pJ a cycle at 800 MHz
     - 4.3 mW
   * - Signal pins
     - 0.013 pJ a transition (estimated activity)
     - 0.1 mW
   * - Added by the specification's limits
     -
     - 1.0 mW
   * - Total
     -
     - 5.4 mW, or 130 mW for the 24 macros

At 0.7 V, the typical corner at which static drop is analysed, one macro
draws about 7.7 mA, so the grid over each macro is sized for 8 mA. A column
of six draws about 46 mA and all four columns about 185 mA. The static drop
limit is 2.5% per rail, which is 17.5 mV. Of this about 12 mV is allowed
between the M7 straps and the pins of a macro, which requires a path
resistance below about 1.5 ohm per rail for each macro. M6 cannot carry
that current far within this budget, so each macro column has two M7 pairs
directly above it. From there three M6 pairs cross each macro, and the two
M5 straps of each net land on the twelve M4 rails that the macro has for
that net. Each of the 24 V4 contacts of a net then carries about 0.3 mA.
The remaining 5 mV covers the rails and straps of the logic, which draws
much less current for its area (estimated). Across the centre the straps
cover about 4% of M5, 5% of M6 and 10% of M7, which leaves most of these
layers to signals.

The layout flow estimates the static drop at TT, with 5.4 mW a macro, at
1.29% on VDD and 1.06% on VSS (run B6). The sign-off ir check, with every
strap fed over its whole length, finds 1.15% on the worst rail (run S8),
where releases 1.0 to 1.2 had 1.42% (runs S4, S6, S7). Both rest on the
SRAM's stated power, so they are estimates.

Clock tree
----------

``core_clk`` enters in the gap between the banks on the west edge and is
built as one tree with a skew bound of 30 ps. The port budgets count from
the mean clock arrival at the registers.

The 48 SRAM clock pins are driven by the 16 SRAM clock gates, each
through one buffer, and the gates' clock pins are sinks of the register
tree. The tree builder balances each gated branch with the registers, so a
gate is clocked ahead of the registers by its own delay and that of its
buffer. A later macro clock would raise the macros' 50 ps input hold
requirement, and an earlier one would cost the write setup and the read
path. The clock stage therefore fails if any SRAM clock pin is more than
25 ps from the mean arrival of the registers. In release 1.0 the pins sat
on the core clock net itself, where hanging them on leaf nets after the
tree was built had left them up to 72 ps from the mean (run B2).

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clock pins against the register mean, release 1.0 (run B3)
     - The same behind the gates (run S6)
   * - SS
     - -17 to +4 ps
     - -8.7 to +11.3 ps
   * - FF
     - -8 to +6 ps
     - -6.2 to +7.5 ps

The clock stage can put delay cells on the five read-row, five write-row,
write-enable and read-enable nets of each bank, ahead of their fan-out to
the three macros, so that one set of cells would serve all three. None was
needed, because hold at the bank address and enable pins was 27 ps or more
at FF (run B3), and 28 ps or more in its estimate after the tree with the
gated clocks (run S6), so the block has no delay cell at the SRAM inputs. The data pins are behind
the depth of the aligner and the parity trees. Hold repair uses the kit's
``HB1xp67`` to ``HB4xp67`` delay cells, which are barred from all other
repair. It pads no end that already meets its margin, because such padding
made up about 2,000 of the 3,463 hold cells of run B6. The margins are
10 ps at the clock tree, 2 ps on the global routes and 8 ps after routing.
They come on top of the 10 ps hold uncertainty and the 5% derates, which
sign-off applies as well, so they only cover the gap between the repair's
view and sign-off. That gap was 5 ps at FF in run H3, where the repair after
routing left 6.1 ps and sign-off found 1.1 ps.

The gated clocks of the bundle are balanced with the free tree, since the
bundle flops launch the allocation outputs. ``cfg_clk`` drives 70 flops and
gets a small tree of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run S8)
     - Release 1.1 (run S6)
     - Release 1.0 (run S4)
   * - Clock skew
     - 23.3 ps
     - 19.8 ps
     - 21.3 ps
   * - Skew at the port registers
     - 13.0 ps
     - 7.3 ps
     - 10.1 ps
   * - Clock slew at TT
     - 31.4 ps
     - 26.2 ps
     - 31.5 ps
   * - ``core_clk`` latency at SS
     - 295 ps
     - 301 ps
     - 293 ps
   * - Clock tree buffers
     - 447
     - 518
     - 397 (run B6)
   * - Hold cells inserted by repair
     - 1,236
     - 733
     - 570
   * - Delay cells in all, port buffers and scan inputs included
     - 1,091 ``HB`` cells, counted by cell type
     - 1,116
     - 1,310
   * - Delay cells at the SRAM inputs
     - 0
     - 0
     - 0 (10 hold cells on SRAM input paths)

The 16 gated SRAM branches and the balancing of their gates added about
120 buffers to the tree and 8 ps of insertion delay at SS. The SRAM input
paths need no hold cell any more, where release 1.0 had 10.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the registers. Each
budget inside the block is the period less the port delay, less the setup
uncertainty of 35 ps. The hold uncertainty is 10 ps. Timing must be met at
SS, 0.63 V, 100 C with 5% OCV derates on cells and nets, and hold also at FF.
The SRAM has only a typical view, so its arcs are derated by 10%, and the
figures that rest on them are estimates. The figures of this section, and
the 1.25 ns of the sections it serves, are those of the 800 MHz grade; the
900 MHz grade's budgets are given in 900 MHz speed grade, Period and
budgets.

.. list-table::
   :header-rows: 1

   * - Path
     - Port delay (ps)
     - Inside the block (ps)
     - After uncertainty (ps)
     - Also to be covered
   * - ``dec_slot``, ``dec_thread`` to the input register and its gates
     - 560
     - 690
     - 655
     - Port buffer, transfer decode, gate setup and gated leaf delay
   * - Decode slot valid bits to the ``dec_ready`` register
     - 560
     - 690
     - 655
     - Select by the precomputed room, flop setup
   * - ``redirect_*`` to the redirect register
     - 680
     - 570
     - 535
     - Port buffer, flop setup
   * - ``alloc_stall`` to the bundle clock gates
     - 810
     - 440
     - 405
     - Gate setup and gated leaf delay
   * - ``alloc_stall`` to the hold multiplexers
     - 810
     - 440
     - 405
     - Flop setup
   * - ``alloc_stall`` to the SRAM read clock gates
     - 810
     - 440
     - 405
     - AND gate, gate setup and the gate's clock lead
   * - Bundle flops to ``alloc_slot``
     - 810
     - 440
     - 405
     - Clock to output, port buffer
   * - ``dec_ready``, ``dec_power_down`` flops to the pins
     - 620
     - 630
     - 595
     - Clock to output, redirect mask, port buffer
   * - ``reg_*`` inputs and outputs
     - 5,000
     - 5,000
     - 4,965
     - Timed against ``cfg_clk``
   * - ``scan_*`` in shift mode
     - 5,000
     - 5,000
     - 4,965
     - Timed against both clocks at 10 ns
   * - Register to register and SRAM to register, ``core_clk``
     -
     - 1,250
     - 1,215
     - 5% OCV, SRAM arcs derated 10%
   * - Crossings
     -
     - 1,250
     -
     - Maximum delay with latency ignored, no hold check

Sign-off timed the routed block with extracted parasitics in both modes at
SS, TT and FF (run S8, release 1.3). The worst paths are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Mode and corner
     - Worst slack
     - Path
   * - Setup
     - ``func``, SS
     - +48.1 ps
     - ``alloc_stall`` to the enable of the read clock gate of bank 2
   * - Setup
     - ``func``, SS
     - +49.3 ps
     - ``alloc_stall`` to the enable of a bundle clock gate
   * - Setup
     - ``func``, SS
     - +136.6 ps (estimate)
     - SRAM read data through the parity check to the parity status
   * - Setup
     - ``func``, SS
     - +138.9 ps (estimate)
     - Read pointer to an SRAM read address pin
   * - Hold
     - ``func`` and ``shift``, FF
     - +9.7 ps
     - Scan link from a bundle flop into a spare flop
   * - Hold
     - ``func``, FF
     - +12.9 ps
     - ``dec_slot`` to the input register

The worst setup path touches no SRAM arc, so the signed setup slack rests
on no estimate. The paths that start or end at an SRAM pin have more slack
and rest on its typical-only view. Release 1.2 had +35.0 ps on the stall's
path to a bundle gate and +5.0 ps of functional hold (run S7), release 1.1
+40.8 ps and +4.6 ps (run S6), and release 1.0 +36.3 ps and +3.3 ps (run
S4). SLVT cells are 3.43% of all placed instances, fill included, and 3.90%
of the 53,119 logic cells, against the limit of 25% (the block's own check,
run S8).

Reduced metal stack
-------------------

The product drops M8 and M9 to save two masks and their vias, so the stack
ends at M7. The reduced technology set-up is made by a script from the
installed kit at build time and written into the build folder. It removes
V7 and every layer above it (M8, V8, M9, V9 and the pad layer) from the
technology LEF, together with their vias and via rules, and removes them
from the routing track set-up, the RC set-up and the layer maps. The script
only removes layers and rules, so the DRC and LVS decks of the kit apply
unchanged.
Nothing of the kit is copied into the repository.

Signal routing and the power grid stay on M1 to M7. The final GDS must carry
no shape on V7, M8, V8 or M9, which a GDS layer check of the project
confirms. The GDS of run B6 passes it.
