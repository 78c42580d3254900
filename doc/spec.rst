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
the physical plan. The targets are those of the Azogues-UOQ statement of
work, section Targets. Figures marked as estimates are not measured yet.

Function
--------

The decoders offer one group of up to eight ops of one thread per cycle. A
group is accepted at an edge where ``dec_ready`` of its thread is high, and
the block does not refuse it for lack of room after that. The ops of a
thread are written into consecutive entries of its share of the ring and
are read out in the same order. In each cycle the read side picks one
thread and loads up to eight of its ops into the bundle, which allocation
takes at each edge where ``alloc_stall`` is low. The block sustains eight
ops a cycle, both when streaming decoded ops and when replaying a loop.

In single-thread mode thread 0 owns the whole ring. In SMT mode each thread
owns half of it, and the two threads share the write and read paths cycle by
cycle.

When the LSD sees the same backward taken branch close the same body often
enough, it locks the thread. The decoders of that thread are told to power
down, further decoded ops of the thread are dropped, and the read side
delivers the locked body again and again, eight ops a cycle, until the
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
     - Input register loads the transferred group
   * - W
     - E1
     - LSD compare and candidate update, write aligner, parity generation,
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
     - The entry holds an op that has not been freed
   * - lock
     - The entry belongs to a locked loop body
   * - body boundary
     - The entry holds the last op of a locked body, where replay returns
       to the body start
   * - first, last, backward_taken
     - Flags of the op as decoded

Six bits for each of 256 entries give 1,536 flops.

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

``uoq_ring_ctrl`` keeps a write pointer, a read pointer and a free count for
each thread. The free count counts entries of the share that hold no op of
the thread, and it is the basis of ``dec_ready``.

Write path
----------

Input register
~~~~~~~~~~~~~~

The input register holds eight slots of 140 bits and the thread of the group.
It lies along the north edge next to the decode pins. The payload and flags
of each slot are loaded only on a transfer, through one clock gate per slot.
The slot valid bits run on the free clock. They are set by a transfer and
cleared in all other cycles, so a group is written once however long the
decoders pause.

Aligner and write rows
~~~~~~~~~~~~~~~~~~~~~~

Let w be the write pointer of the thread of the group. The aligner rotates
slot s to bank (w + s) mod 8, which is a rotation by w bits 2 to 0. A bank at
or above w mod 8 writes row w div 8, and a bank below it writes the next row
of the share. The write enable of a bank is the valid bit of the slot that
the rotation brings to it. The write pointer then advances by the number of
valid slots, wrapping inside the share.

Parity
~~~~~~

Parity is generated after the aligner, one even parity bit over each 45-bit
word. When ``PARITY_INJECT`` is armed and the next write of an op reaches
the chosen macro, the parity bit of that word is inverted and the register
disarms. Its fields are described in the Azogues-UOQ interface,
section Registers.

Entry state and ready
~~~~~~~~~~~~~~~~~~~~~

At E1 the written entries get their valid bit and their first, last and
backward_taken flags. ``dec_ready[t]`` is a register. It is loaded high when
the share of thread t has room for eight more ops beyond the ops of t held in
the ring, those in the input register and those transferring at the coming
edge. The last term is the valid count of the decode bus, which
arrives 560 ps into the cycle. The register is also held low while t is
locked or a lock of t is being taken, while an SMT mode change is pending,
and while the core reset is in progress (see Clocks and resets). In
single-thread mode ``dec_ready[1]`` is low.

Read path
---------

Thread choice
~~~~~~~~~~~~~

In stage R the read control picks one thread for the next bundle. A thread
that can fill all eight slots is preferred over one that cannot, and two
such threads alternate. A thread with ops that cannot fill eight slots is
served after at most two cycles of waiting. This keeps a replaying thread at
eight ops a cycle beside a slowly decoding one, where strict alternation
would give only five (Azogues-UOQ design review, DR6).

Rows and crossbar
~~~~~~~~~~~~~~~~~

The next eight entries of the chosen thread lie in eight different banks, and
the read control gives each bank its row, with the same share wrap as on the
write side. The crossbar selects are registered at E2 together with the lane
valid bits and the thread. These registers are the state of stage X. The read
enable of each bank is held asserted, so each macro delivers a defined word
after each edge and only the read row needs to be steered.

In stage X the crossbar rotates the eight bank outputs, or takes head-buffer
entries during replay, into the eight slots in program order. Each bank
checks the parity of its three words, and a slot's ``parity_error`` is set
when a checked word of its op mismatches. Checks are made only on lanes that
deliver a valid op and only while ``PARITY_CHECK`` is set, because entries
that were never written since reset hold unknown data. Lanes taken from the
head buffer use the mismatch results stored with the entry. A mismatch also
sets bit 3b+w of ``PARITY_STATUS`` for bank b and word w.

Bundle
~~~~~~

The bundle register holds eight slots of 150 bits and lies along the south
edge, with the flops of each slot next to the pins of that slot. The payload
group of each slot (payload, flags, ``replayed``, ``parity_error`` and the
entry index, about 148 flops) is clocked through one clock gate per slot. The
slot valid bits, the bundle thread and the stage X control flops run on the
free clock with a hold multiplexer, so that a flush or a reset can clear them
while the payload is held.

Entries are freed one cycle after allocation takes them, from the
registered inverse of ``alloc_stall``. An entry that a stall may read again
is therefore never overwritten. A free that arrives after its thread has
been flushed is ignored, because the flush has already returned the whole
share.

Allocation stall
~~~~~~~~~~~~~~~~

``alloc_stall`` arrives 810 ps into the cycle and must hold the bundle at
the next edge. It reaches only three kinds of load, about 110 in all:

* the eight payload clock gates of the bundle,
* the hold multiplexers of about 60 control flops (bundle valid and thread
  bits, stage X selects and lane valid bits, read pointers and replay
  position),
* a multiplexer on the five read-row bits of each of the eight banks.

Each bank keeps the row it read at the last edge in a five-bit register.
While the stall is high, the bank reads that row again, so stage X recomputes
the same next bundle from the same entries and streaming resumes with no
bubble and no skid register. The macro output cannot be assumed to hold
without a read, since the model of the kit drives it unknown when the read
enable is low. Transfers from the decoders and writes into free entries go on
during a stall.

Loop stream detector
--------------------

Candidates
~~~~~~~~~~

Each thread has ``LOOP_CANDIDATES`` candidates in ``uoq_lsd``, eight in the
planned configuration and 4 to 12 allowed.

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
     - Ops of the thread since the last branch to the target, 0 to 64, and
       65 for more than 64
   * - length
     - 7
     - Captured body length, 1 to 64
   * - count
     - 4
     - Iterations seen at the captured length
   * - no_replay seen
     - 1
     - A ``no_replay`` op has passed since the last branch to the target

The order of use for least-recently-used replacement is kept as one bit for
each pair of candidates, 28 bits a thread at eight candidates. This gives
2 x (8 x 69 + 28) = 1,160 flops for both threads.

Distance rule
~~~~~~~~~~~~~

Each candidate counts the ops of the thread since its last branch exactly, and
the count saturates above 64. The length that a candidate captures is this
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
  ``no_replay`` slots between the two branches.
* At most one candidate is newly allocated in a group, for the first branch
  whose target is in no candidate. The slot-to-slot target comparisons
  serve the later branches to that target.
* After the group, the count of ops since the last branch restarts from the
  ops that follow the last branch to the target in the group, or grows by
  the valid count of the group if the group has no branch to that target.

The first branch whose iteration count reaches ``LSD_THRESHOLD`` decides a
lock, provided that the LSD enable of the thread is set, the thread has no
registered redirect and no SMT mode change is pending.

Lock
~~~~

The lock is taken at E1 of the locking group, the edge at which the locking
branch is written. If the branch is written at entry p and the length is L,
the body is entries p-L+1 to p, wrapped in the share, which is the most
recent copy. The body start is not stored in the candidate, since it
follows from p and L. Because L is at most 64 and the share holds at least
128 entries, the whole copy is still in the ring. At the lock edge:

* the lock bits of the body's entries and the body-boundary bit of entry p
  are set,
* the lock flop of the thread is set, which raises ``dec_power_down[t]``,
* ``dec_ready[t]`` is loaded low,
* the ops of the locking group after the locking branch, and every op of
  the thread that transfers at that edge or later, are dropped,
* later branches of the thread no longer train the candidates.

Locked entries are freed only by a redirect. The lock status and the locked
length are visible in ``STATUS``.

Replay
------

After the lock the read side goes on through the locked copy as a normal
stream with ``replayed`` low. At the end of the body it returns to the body
start and delivers the body again and again with ``replayed`` high, crossing
the wraparound of the ring where the body does. A replayed op carries the
entry index of the locked copy.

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

The head buffer is filled by one dedicated read of only the banks that hold
the head of the body. The fill is chosen in stage R in the first cycle after
the lock edge, ahead of the stream of the thread, and the head buffer is
loaded at the second edge after the lock edge. The next stream read of the
thread reaches stage X only after that edge, so the head buffer is ready
before any window can cross the end of the body. The fill costs the thread
one bundle once per lock.

Replay crossbar
~~~~~~~~~~~~~~~

Let r be the replay position, the body position of the first op of the next
bundle. Slot j takes body position q = r + j. Positions below L come from the
SRAM lane of entry start + q, wrapped in the share. Positions at or above L
come from the head buffer, entry (q - L) mod L when L is below 8 and entry
q - L otherwise. Both are below 8 because r is below L, so each replayed
bundle holds eight ops for any length from 1 to 64. The selects are computed in
stage R from r and L, and the next position is r + (8 mod L), less L when
that reaches L. The step 8 mod L is computed once at the lock.

Redirect and flush
------------------

The redirect register near the west pins captures a redirect of thread t at
the edge that ends the cycle in which it is presented (edge c). At edge c+1
the block flushes thread t:

* the valid bits of t in the input register are cleared, so a group of t that
  transferred at edge c is not written, while a group of t that transfers
  at edge c+1 is kept,
* the valid, lock and body-boundary bits of the share of t are cleared,
* the valid bits of t in stage X and in the bundle are cleared,
* the write pointer, read pointer, replay position and free count of t
  return to their reset values, with the pointers at the first entry of the
  share,
* the lock and head buffer of t are cleared and all candidates of t are
  emptied.

``dec_power_down[t]`` is the lock flop of t masked by the registered
redirect of t. It is low from the cycle after edge c, and a lock that would
be decided in that cycle is not taken, so a lock cannot outlive a redirect
of the same cycle (Azogues-UOQ design review, DR11). Clearing the LSD enable
of a thread does not end a lock, because the front end needs a redirect to
restart. In single-thread mode a redirect of thread 1 is ignored.

Flush during a stall
~~~~~~~~~~~~~~~~~~~~

A flush during a stall clears only the valid bits of the flushed thread, in
both the bundle and stage X, and resets the pointers of that thread. All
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

The banks keep reading their last rows, so u's ops in stage X are recomputed
unchanged when the stall ends (Azogues-UOQ design review, DR20).

SMT mode change
---------------

A write of ``SMT_MODE`` that differs from the mode in effect makes a change
pending, and both ``dec_ready`` bits are held low. The change takes effect at
the first edge at which neither thread holds an op anywhere in the block
(input register, ring, stage X or bundle) and neither thread is locked. At
that edge all candidates are emptied, and the pointers and free count of each
thread are set for the new shares. A locked thread therefore needs a redirect
before the change can take effect. Writing the mode in effect while a change
is pending cancels it.

Register port and crossings
---------------------------

The registers live in the core domain in ``uoq_regs``. The handshake and
the request and read-data registers are in ``uoq_reg_port``, which has a
``cfg_clk`` side and a ``core_clk`` side. Each ``reg_*`` port is timed
against ``cfg_clk`` alone.

An access runs as follows:

#. The cfg side takes a request when ``reg_req`` is high, no request is
   pending, ``reg_ack`` and the synchronized acknowledge are low, and the
   cfg logic is neither in reset nor about to enter it. It captures
   ``reg_we``, ``reg_addr`` and ``reg_wdata`` into ``cfg_clk`` flops and
   raises a request level.
#. The request level crosses into ``core_clk`` through a two-flop
   synchronizer. The captured fields stay stable while the request is
   pending, so the core side reads them directly, qualified by the
   synchronized request.
#. The core side performs the access once, outside a core reset, loads a
   core-domain read-data register, and raises its acknowledge level.
#. The acknowledge level crosses into ``cfg_clk`` through a two-flop
   synchronizer. When it arrives, the cfg side loads the ``cfg_clk``
   read-data register that drives ``reg_rdata``, drops the request level,
   and raises ``reg_ack`` if ``reg_req`` is still high.
#. The core side drops its acknowledge once it sees the request low, and
   ``reg_ack`` falls when the requester drops ``reg_req``. The next request
   is taken only after the synchronized acknowledge is low again.

The cfg side holds about 80 ``cfg_clk`` flops in all. A request that the
requester drops before ``reg_ack`` rises, as it does on its own reset, is
retired without ``reg_ack``, so that a later request cannot take that
acknowledge for its own.

The core side of the handshake is reset by the cfg reset, synchronized into
``core_clk``, and not by the core reset, so that an access is performed once
and only once. During a core reset the core side leaves a pending access
waiting and performs it once the core logic is out of reset. A cfg reset
clears the request on the cfg side and leaves the queue and the registers
as they are. Its synchronized copy sets the core acknowledge high, which
falls only once the request is seen low, so a request still in the
synchronizer when the reset arrives is not performed a second time. The cfg
side takes no request from the second stage of its reset synchronizer on,
one cycle before the reset acts, and a request that is raised during the
reset is taken when it ends.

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
   * - ``reg_we``, ``reg_addr``, ``reg_wdata`` (37 bits)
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
     - About 7,600 flops, 24 SRAM macros (both clock pins), the clock gates
   * - ``cfg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - About 80 flops of the register port

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns.

Both resets are active low and asynchronous at the ports. Each is
synchronized in the domain of its clock by three flops, which sample the
reset input as data, and the other flops of that domain are reset
synchronously from the last stage. The exceptions are ``dec_ready``,
described below, and the core side of the register port (see Register port
and crossings). The clocks must run while a reset is asserted.

The core reset synchronizer has three stages. ``dec_ready`` is forced low
from the second stage and the internal reset comes from the third. This
keeps the one-cycle lead of ``dec_ready`` over the internal reset, while
only the second stage samples the possibly metastable first (Azogues-UOQ
design review, DR21). The ``dec_ready`` register is cleared by the second
stage and not by the internal reset, so that it can rise in the first cycle
after the reset ends. In the table, edge 0 is the first ``core_clk`` edge
that samples the changed input.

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
     - ``dec_ready`` high, third stage high, last edge that resets the
       logic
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
``scan_en``, so all gated flops shift in scan mode. The gates are:

* one gate per input slot, enabled by a transfer of a valid slot,
* one gate per bundle slot, enabled when the bundle is not held,
* one gate per head-buffer entry, enabled by the fill,
* the target registers of the candidates, loaded only when a candidate is
  allocated,
* the configuration registers, and the request and read-data registers of
  the register port.

The bundle gates lie on the stall path, and their enable setup counts
against the 440 ps that the allocation budgets leave inside the block (see
Timing budgets).

Scan
----

The design has full scan with synchronous reset. Each flop becomes an
``SDFH`` scan flop, swapped by script after the floorplan. This flop has
only an inverting output, so the chains invert, and a chain of odd length
delivers its data inverted at ``scan_out``. The chains are stitched in
placement order after the first global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 15
     - ``core_clk``
     - About 480 flops each
   * - 16
     - ``cfg_clk``
     - About 80 flops

No chain mixes clocks, so no lockup latches are needed. No chain ends on a
synchronizer first stage. ``scan_en`` drives the scan enable of all scan
flops and the test enable of all clock gates, about 7,700 loads, through a
buffer tree. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low,
and the chains drive them after stitching.

Size
----

The flop count follows from the units.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
     - Flops (estimated)
   * - ``uoq_input``
     - Input register, transfer decode, drop after a lock
     - 1,120
   * - ``uoq_write_align``
     - Rotator, parity generation, write rows and enables
     -
   * - ``uoq_bank`` (8)
     - Three ``uoq_sram`` each, read parity check, last read row
     - 40
   * - ``uoq_ring_ctrl``
     - Pointers, free counts, ``dec_ready``, SMT split, flush
     - 60
   * - ``uoq_entry_state``
     - Six bits for each of 256 entries
     - 1,536
   * - ``uoq_lsd``
     - Candidates of both threads, slot compares, lock decision
     - 1,160
   * - ``uoq_read_ctrl``
     - Thread choice, replay position, crossbar selects, head fill
     - 100
   * - ``uoq_read_xbar``
     - Head buffers, unrolling crossbar
     - 2,256
   * - ``uoq_bundle``
     - Bundle register and its clock gates
     - 1,200
   * - ``uoq_regs``, ``uoq_reg_port``
     - Registers, handshake, request and read-data registers,
       synchronizers
     - 250

This is about 7,700 flops. With the crossbars, the aligner, the parity trees
and the candidate compares, synthesis is estimated at 33,000 cells. The
placed total adds the cells of the physical design.

.. list-table::
   :header-rows: 1

   * - Item
     - Instances (estimated)
     - Basis
   * - Synthesized cells
     - 33,000
     - Units above
   * - Taps and end caps
     - 4,000
     - 408 rows, split into three segments beside the macro columns
   * - Port buffers
     - 2,440
     - One for each signal port bit
   * - Clock tree
     - 400
     - About 7,700 sinks
   * - Hold cells
     - 2,200
     - SRAM row and write-enable nets, and short shift paths
   * - Timing and electrical repair
     - 5,500
     - Buffers, about a sixth of the synthesized cells
   * - Total
     - 47,500
     -

The estimate of 47,500 is close to the 48,000 placed instances of the
statement of work. ``LOOP_CANDIDATES`` moves the size most. One step changes
144 flops and the eight slot compares of one candidate in each thread, an
estimated 1,000 cells, so the allowed range spans roughly 43,500 to 51,500
placed instances. The parameter is set from the first synthesis, within 4 to
12, to the value whose placed total comes nearest 48,000. Throughput does not
depend on it. If no value in the range comes near enough, the planned size is
corrected, and no logic is added or removed to reach it.

Floorplan
---------

Die size
~~~~~~~~

The core is sized from the first synthesis at 46% starting utilization
with the long edges north and south at 1.6:1. With the estimated 6,500 um2
of standard cells and 2,451 um2 of SRAM (24 x 6.08 x 16.8 um), the core
area is (6,500 + 2,451) / 0.46 = 19,460 um2. At 1.6:1 that gives a width of
sqrt(19,460 x 1.6) = 176.5 um and a height of 110.2 um (408 rows of
0.27 um). The die adds a margin of 2.16 um at the north and south edges and
1.6 times that, 3.46 um, at the west and east edges, so that it keeps the
aspect of the core. The die is then about 183.4 x 114.5 um (estimated).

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
  bottom, which leaves a gap of 110.2 - 100.8 = 9.4 um between them.
* Banks 0 and 1 are in the west outer column, 2 and 3 in the west inner,
  4 and 5 in the east inner and 6 and 7 in the east outer column.
* The pins of the macros face the centre. The east macros are placed
  unmirrored, with the pins on their west edge, and the west macros are
  mirrored.
* On each side the pins of the outer column face a channel between the
  columns, which holds the bank logic and hold cells of that column. The
  channel is 16.2 um wide, which is 14.04 um of rows, the shortest row that
  still gets taps of its own beside a macro, plus a halo of 1.08 um at each
  macro. The pins of the inner column face the centre behind the same halo.

The centre lies between the inner columns and is 176.5 - 2 x (6.08 + 16.2 +
6.08) = 119.8 um wide over the full height. It holds all other logic, with
the write side (input register, LSD, aligner) in the north half and the read
side (crossbar, head buffers, bundle) in the south half.

Horizontal tracks
~~~~~~~~~~~~~~~~~

Through the centre the crossbars have M2, M4 and M6 over the full height of
110.2 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks
     - Counted
   * - M2
     - 6 tracks a row of 0.27 um
     - 2,448
     - 980, at 40%, since cell pins and local nets use the rest
   * - M4
     - 0.048 um
     - 2,295
     - 2,295
   * - M6
     - 0.064 um
     - 1,721
     - 1,600, less the 7% that the straps take
   * - Total
     -
     -
     - About 4,900

The 2,850 wires use about 60% of these tracks. The outer columns' signals
cross the inner columns on M6, or through the rows of the gap between the
banks. Each outer column carries two banks of three macros with 92 data pins
each and 11 row and enable nets, about 575 wires, and the west side adds the
west pins above and below the gap. Over an inner column M6 offers 1,575
tracks, about 1,350 after the denser straps over the macros, so this
crossing is about half full. The crossbars are the main congestion risk of
the block, and the first global route judges them from its congestion map.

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

Each long edge carries up to 1,201 pins over the 117.6 um between the halos
of the inner columns, which has about 2,450 M5 tracks. The macros block M1
to M4, so the west pins above and below the gap rise to M6 in the die margin
and cross the macro columns there. The pins in the gap reach the centre
through its rows.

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
     - 0.544 um, pairs about 20 um apart across the centre
     - 0.544 um, two pairs over each macro column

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
take about 7 to 8% of M5, M6 and M7, which leaves most of these layers to
signals.

Clock tree
----------

``core_clk`` enters at the middle of the west edge and is built as one tree
with a skew bound. All registers on port paths, and all SRAM clock pins,
lie within 30 ps of the mean clock arrival, which is the point that the
port budgets count from.

The tree builder would give the 48 SRAM clock pins a tree of their own. They
are taken off it and hung on leaf nets of the register tree near the mean
arrival instead. A later macro clock would raise the macros' 50 ps input
hold requirement. An earlier one would take the read-row pins, which lie on
the port path of the stall, out of the port-skew window (Azogues-UOQ design
review, DR15).

The SRAM input hold is met by delay cells on the five read-row, five
write-row and write-enable nets of each bank, placed before the net fans out
to the three macros, so that one set of cells serves all three. The data pins
are behind the depth of the aligner and the parity trees. The gated clocks of
the bundle are balanced with the free tree, since the bundle flops launch the
allocation outputs. ``cfg_clk`` drives about 80 flops and gets a small tree
of its own.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the registers. Each
budget inside the block is the period less the port delay, less the setup
uncertainty of 35 ps. The hold uncertainty is 10 ps. Timing must be met at
SS, 0.63 V, 100 C with 5% OCV derates on cells and nets, and hold also at FF.
The SRAM has only a typical view, so its arcs are derated by 10%, and the
figures that rest on them are estimates.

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
     - Port buffer, gate setup and gated leaf delay
   * - Decode valid count to the ``dec_ready`` register
     - 560
     - 690
     - 655
     - Count, room compare, flop setup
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
   * - ``alloc_stall`` to the SRAM read rows
     - 810
     - 440
     - 405
     - 50 ps address setup and the hold cells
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

The SRAM read (about 240 ps derated) with the parity check and the crossbar
to the south band, and the aligner with parity generation to the SRAM
inputs, are each estimated at about 500 ps against 1,215 ps. The LSD compare
and its prefix over eight slots are estimated at a similar depth. The stall
is the one path expected to be near its budget, mainly on its branch to the
SRAM read rows, which crosses from the south centre to the macro columns and
also carries the hold cells.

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
no shape on V7, M8, V8 or M9, which a GDS layer check of the project confirms.
