Azogues-UOQ interface
=====================

The block ``uoq`` takes up to eight decoded micro-ops a cycle from the
decoders, keeps them in a 256-entry ring, and hands up to eight a cycle to
allocation. It also replays short loops from the ring while the decoders are
powered down. This document states what is seen at the ports and registers,
and is the reference for the testbench and the reference model.

All core-domain ports are sampled and driven on the rising edge of
``core_clk``. An edge is named by the cycle it ends, so "the edge of cycle c"
is the rising edge at the end of cycle c.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - Register port reset, active low
   * - ``dec_slot``
     - in
     - 1120
     - ``core_clk``
     - Eight decode slots, slot s in bits 140s+139 to 140s
   * - ``dec_thread``
     - in
     - 1
     - ``core_clk``
     - Thread of every valid decode slot
   * - ``dec_ready``
     - out
     - 2
     - ``core_clk``
     - Bit t: thread t can transfer a group at the coming edge
   * - ``dec_power_down``
     - out
     - 2
     - ``core_clk``
     - Bit t: thread t is replaying, and its decoders may stop
   * - ``alloc_slot``
     - out
     - 1200
     - ``core_clk``
     - Eight allocation slots, slot s in bits 150s+149 to 150s
   * - ``alloc_stall``
     - in
     - 1
     - ``core_clk``
     - Allocation takes nothing at the coming edge
   * - ``redirect_valid``
     - in
     - 1
     - ``core_clk``
     - Branch-unit redirect of one thread
   * - ``redirect_thread``
     - in
     - 1
     - ``core_clk``
     - Thread of the redirect
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register access request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 4
     - ``cfg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Access performed
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs

Decode slot
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 134:0
     - ``payload``
     - The micro-op. For a ``backward_taken`` op, bits 47:0 hold the branch target's linear address
   * - 135
     - ``valid``
     - The slot holds an op
   * - 136
     - ``first``
     - First micro-op of an x86 instruction
   * - 137
     - ``last``
     - Last micro-op of an x86 instruction
   * - 138
     - ``backward_taken``
     - A branch predicted taken to a lower address
   * - 139
     - ``no_replay``
     - The op must never be replayed (a serializing op, for example)

The valid slots of a group are contiguous from slot 0, and all belong to
``dec_thread``. A group transfers at an edge where some slot is valid and
``dec_ready[dec_thread]`` is high. Otherwise nothing transfers, and the
decoders may offer the same group or another one in the next cycle. The order
of a thread's transfers, and of the slots inside a group, is program order.

Allocation slot
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 134:0
     - ``payload``
     - The payload as decoded
   * - 135
     - ``valid``
     - The slot holds an op
   * - 136
     - ``first``
     - As decoded
   * - 137
     - ``last``
     - As decoded
   * - 138
     - ``backward_taken``
     - As decoded
   * - 139
     - ``replayed``
     - The op comes from a loop replay, not from the decoders
   * - 140
     - ``parity_error``
     - A parity mismatch was found in one of the op's three SRAM words
   * - 141
     - ``thread``
     - Thread of the op
   * - 149:142
     - ``entry``
     - Ring entry that holds the op

The allocation slots form the bundle, which is a register. A bundle holds ops
of one thread, in program order, with its valid slots contiguous from slot 0.
Allocation takes the bundle at every edge where ``alloc_stall`` is low. At an
edge where ``alloc_stall`` is high, the bundle keeps its contents, except for
the flush and reset cases below. Fields other than ``valid`` are undefined in
a slot whose ``valid`` is low.

Ring and threads
----------------

In single-thread mode, thread 0 owns entries 0 to 255, ``dec_ready[1]`` is
low, and a redirect of thread 1 is ignored. In SMT mode, thread t owns entries
128t to 128t+127. Entry e is held in SRAM bank e mod 8 at row e div 8.

Consecutive ops of a thread take consecutive entries of its share, wrapping
from the share's last entry to its first. After a reset or a mode change each
thread starts at the first entry of its share. After a flush the next entry
of the thread is not specified. A replayed op carries the entry of the locked
copy that it was read from.

``dec_ready[t]`` is a register. It is high only when the thread's share has
room for eight more ops beyond all ops of the thread that are held in the
block or transfer at the coming edge, the thread is not locked, no mode
change is pending, and the core logic is not in reset. Entries freed at the
coming edge are not counted, so ``dec_ready`` may rise a cycle or two after
room appears. A transfer is never refused for want of room once
``dec_ready`` is high.

Latency and throughput
----------------------

An op that transfers at the edge of cycle c into an empty queue is in the
bundle from the edge of cycle c+3, so allocation can take it at the edge of
cycle c+4. This is a latency of 4 cycles.

With no stall, a thread that is decoded at eight ops a cycle is delivered at
eight ops a cycle, and a replaying thread at eight ops a cycle after one lost
bundle when its lock is taken.

Under SMT each bundle serves one thread. A thread that can fill all eight
slots is chosen ahead of one that cannot, and two such threads alternate. A
thread that has ops but cannot fill eight slots, beside a thread that can,
is chosen once it has waited M = max(N, 1) choices, and not before, where N
is the wait bound in ``SMT_WAIT_BOUND``. Two threads that both cannot fill
alternate, so either may then be chosen before it is due. Choices are made in cycles without a stall. An op that
transfers at edge c can be chosen in cycle c + 2 and later, and a choice in
cycle k loads the bundle at edge k + 1. Thread 1 has no ops in single-thread
mode. The first choice of a thread after its lock fills its head buffer and
gives an empty bundle, so across its lock a thread can go M + 2 choices
without a bundle. Between two threads that both can fill, or both cannot and
neither is due, the thread not chosen last goes first. A core reset records
thread 0 as chosen last, so thread 1 goes first after it, and a flush or a
mode change leaves the record. With thread 0 replaying and
thread 1 decoded at one op a cycle, the block delivers (9M + 1) / (M + 1) ops
a cycle in all: 8 at the reset value of 7, and 6.33 at N = 2. Release 1.3
and earlier reset the bound to 2, and software that wants that choice
writes 2. A choice takes at most eight ops of its thread, the oldest
first. At a bound of M, an op of the waiting thread that transfers at edge
c, with fewer than eight older ops of its thread not yet chosen in cycle
c + 2, reaches allocation within 4 + M cycles of its transfer, stall cycles
not counted (11 at the reset value), or within 6 + M if it is not yet chosen
at its thread's lock edge, those of the locking group included. An op
with eight or more older ops of its thread not yet chosen in cycle c + 2
waits for further choices of its thread: with 8j to 8j + 7 of them, either
bound grows by j(M + 1) cycles. Such a backlog builds while the thread transfers during a stall, in which no
choice is made, or when it is decoded faster than its share of the
bundles. With the other thread idle, in either mode, the latency into an
empty queue is 4 cycles.

A write of ``SMT_WAIT_BOUND`` is in effect from some edge between the rise of
``reg_req`` and the rise of ``reg_ack``. A wait that overlaps that window
lasts at most the larger of the old and the new effective bound, and a wait
that starts after ``reg_ack`` rises lasts at most the new one.

Loop stream detection
---------------------

Each thread has ``LOOP_CANDIDATES`` candidates. A candidate holds a branch
target, the number of ops of the thread since its last branch to that target,
a captured body length, an iteration count, a flag that records a
``no_replay`` op since its last branch, and an age for least-recently-used
replacement.

A branch is a valid op with ``backward_taken`` set, and its target is payload
bits 47:0. The distance of a branch is the number of ops of the thread from
the op after the previous branch to the same target up to and including this
branch. The candidates are updated as if the branches of a group were taken
one at a time in slot order, with one exception: at most one candidate is
newly allocated in a group, for the first branch whose target is in no
candidate. A branch to an unknown target later in the same group leaves the
candidates as they were. For a branch to target T:

.. list-table::
   :header-rows: 1

   * - Candidate for T
     - Condition
     - Result
   * - none
     -
     - The least recently used candidate is armed with target T
   * - armed
     - distance at most the length limit, and no ``no_replay`` op among the ops of the distance, the branch included
     - The distance is captured as the body length, and the count is 0
   * - armed
     - otherwise
     - The candidate is armed again at this branch
   * - captured
     - distance equal to the length, and no ``no_replay`` op among the ops of the distance, the branch included
     - The count rises by 1, saturating at 15
   * - captured
     - otherwise
     - The candidate is armed again at this branch

Every branch to T makes T's candidate the most recently used one. The
distance is counted exactly, up to more than 64, so a body longer than the
ring share can never look like a short one.

A thread locks at the first branch after which its captured candidate's
count is at or above the threshold (``LSD_THRESHOLD``), provided that the thread's LSD enable is set, no
redirect of the thread is registered in that cycle, and no mode change is
pending. With the default threshold of 4, a loop that is decoded without
interruption locks at the sixth branch to its target. The lock takes the most
recent copy of the body, which ends with the locking branch. From the edge at
which the lock is taken until the thread's next redirect:

* the ops of the locking group after the locking branch, and every op of the
  thread transferred at that edge or later, are dropped,
* ``dec_ready[t]`` is low and ``dec_power_down[t]`` is high,
* the thread's branches do not train the candidates.

The thread's ops that were held ahead of the body, and the body itself, are
delivered as a normal stream with ``replayed`` low. The body is then
delivered again and again from its first op, with ``replayed`` high, until
the redirect. Every replayed bundle holds eight ops, whatever the body's
length from 1 to 64. So the thread's allocation stream equals the stream that
the decoders would have produced had they gone on decoding the loop.

Clearing a thread's LSD enable stops new locks of that thread only. A lock
ends only by a redirect of its thread.

Redirect
--------

A redirect is presented in cycle c with ``redirect_valid`` high and the
thread in ``redirect_thread``, and is registered at the edge of cycle c. At
the edge of cycle c+1 the block flushes every op of that thread that
transferred at or before the edge of cycle c, wherever it is held, and
clears the thread's lock and replay. The candidates of the thread are emptied.
``dec_power_down[t]`` is low from cycle c+1 on.

A bundle loaded at the edge of cycle c+1 or later holds no flushed op.
Allocation can therefore still take ops of the thread that transferred
before the redirect at the edges of cycles c and c+1, and never later. A
group of the thread that transfers at the edge of cycle c+1 or later is kept.
Ops of the other thread are neither lost nor repeated.

Allocation stall
----------------

At an edge where ``alloc_stall`` is high, the bundle is held and nothing is
taken. The block loses no op and repeats none, and after the stall the
stream goes on from where it was held, at eight ops a cycle where the ops are
there. Transfers from the decoders go on during a stall while there is room.

Parity
------

Each entry is stored as three 46-bit words, word w holding payload bits
45w+44 to 45w and an even parity bit over them (the XOR of the 45 bits).
When ``PARITY_CHECK`` is set, every op that is loaded into the bundle has
each of its three words checked. On a mismatch the slot's ``parity_error`` is set and
the status bit of that macro (index 3b+w for bank b and word w) is set at the
next edge, even if the op is later flushed from a stalled bundle.
Entries that never held an op since reset are never checked.

``PARITY_INJECT`` inverts the parity bit of every write of an op into the
chosen macro, up to and including the next op that is kept. The op then reads with a mismatch on that word every time it is
delivered, replays included, until the entry is written again.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.
Addresses 7 to 15 read 0 and ignore writes, and their accesses are
acknowledged as usual.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0
     - ``CONTROL``
     - read, write
     - 0
     - 1
     - ``LSD_ENABLE`` of thread 0
   * -
     -
     -
     - 1
     - 1
     - ``LSD_ENABLE`` of thread 1
   * -
     -
     -
     - 2
     - 0
     - ``SMT_MODE`` requested: 0 single-thread, 1 SMT
   * -
     -
     -
     - 3
     - 1
     - ``PARITY_CHECK`` enable
   * - 1
     - ``LSD_THRESHOLD``
     - read, write
     - 3:0
     - 4
     - Count at which a thread locks. 0 acts as 1
   * - 2
     - ``LSD_LENGTH_LIMIT``
     - read, write
     - 6:0
     - 64
     - Longest body that is captured. 0 acts as 1, and values above 64 act as 64
   * - 3
     - ``PARITY_STATUS``
     - read, write 1 to clear
     - 23:0
     - 0
     - Bit 3b+w: a mismatch was found in word w of bank b
   * - 4
     - ``PARITY_INJECT``
     - read, write
     - 4:0
     - 0
     - Macro index 3b+w
   * -
     -
     -
     - 8
     - 0
     - Armed. Cleared by the block when it inverts the parity bit of an op that is kept. An index above 23 never matches
   * - 5
     - ``STATUS``
     - read only
     - 1:0
     - 0
     - Bit t: thread t is locked
   * -
     -
     -
     - 2
     - 0
     - SMT mode in effect
   * -
     -
     -
     - 3
     - 0
     - Mode change pending
   * -
     -
     -
     - 14:8
     - 0
     - Locked body length of thread 0, 0 when not locked
   * -
     -
     -
     - 22:16
     - 0
     - Locked body length of thread 1, 0 when not locked
   * - 6
     - ``SMT_WAIT_BOUND``
     - read, write
     - 2:0
     - 7
     - Wait bound N of the thread choice in SMT mode. A thread with ops is chosen after at most max(N, 1) choices of waiting (Latency and throughput). 0 acts as 1

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and keeps
them stable until ``reg_ack`` is high. The block performs the access once in
the core domain and then raises ``reg_ack``, with ``reg_rdata`` valid for a
read. The requester drops ``reg_req``, and the block then drops ``reg_ack``.
A new request may be raised once ``reg_ack`` is low. A write is in effect in
the core domain before ``reg_ack`` rises.

``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are synchronous to
``cfg_clk`` and meet its setup and hold at every edge, also where the
requester drops and raises ``reg_req`` around its reset. The block takes a
request at the second of two edges in a row that sample ``reg_req`` high,
and with ``core_clk`` at 800 MHz ``reg_ack`` rises at the third edge after
the one that takes the request. With the port idle, ``reg_ack`` therefore
rises at the fourth edge after the first edge that samples ``reg_req``
high. ``reg_ack`` falls at the first edge that samples ``reg_req`` low.
``cfg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low and
``cfg_rst_n`` is high.

SMT mode change
---------------

Writing ``SMT_MODE`` with a value other than the mode in effect makes a
change pending. Both ``dec_ready`` bits are then low. Once the block holds no
op of either thread and neither thread is locked, the new mode takes effect at
one edge: every candidate is emptied and each thread starts at the first
entry of its share. A locked thread must therefore be redirected before the
change can take effect. Writing the mode in effect while a change is pending
cancels the change.

Resets
------

Each reset input is asynchronous and is synchronized in its own clock domain
by three flops. Control flops are reset synchronously. Payload, entry flags,
head buffers, candidate fields and the register port's request fields hold no
reset, since nothing reads them before a valid bit that is reset.

A core reset alone (``core_rst_n`` low) resets the queue, the candidates and
the registers to their reset values. ``dec_ready`` is low from one cycle
before the first reset edge, so no group transfers at an edge where the core
logic is reset. After the core reset ends, ``dec_ready`` is high in the first
cycle in which the logic is out of reset. While the core logic is in reset,
every bundle slot is invalid, ``dec_power_down`` is low, and
``alloc_stall``, redirects and transfers have no effect. A register access
that starts during the core reset, or that is in progress and not yet
performed in the core domain, is held and performed exactly once after the
core reset ends. An access that the core domain performed before the first
reset edge is not repeated, so a write of it is overwritten by the reset
value, although ``reg_ack`` may rise only during or after the reset.

A register-port reset alone (``cfg_rst_n`` low) clears the handshake on both
sides of the port and leaves the queue and the registers as they are.
``reg_ack`` is low from the first ``cfg_clk`` edge that samples the reset,
and a request is not taken until it ends. After a reset that edges E0 to Ek
sample, the first request is taken at edge Ek+5 at the earliest. A
write whose request was raised before the reset and not yet acknowledged is
performed at most once, and whether it is performed is not defined. The first
access after the reset ends, including one raised in the first ``cfg_clk``
cycle after it, is performed exactly once. The requester is reset with the
port, so it must hold ``reg_req`` low while ``cfg_rst_n`` is low, and the
reset must last at least one ``cfg_clk`` period. A request that is still high
when the reset ends is taken as a new access.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Redirect of thread t and a lock of t decided in the cycle in which the redirect is registered
     - No lock is taken
   * - Redirect of t registered in the cycle after t's lock edge
     - The lock is cleared at the flush edge. ``dec_power_down[t]`` is masked by the registered redirect, so it is never seen high
   * - Redirect of t and a transfer of t at the edge that registers it
     - The group is flushed
   * - Redirect of t and a transfer of t at the next edge
     - The group is kept
   * - Redirect of t during a stall, with the bundle holding t
     - The bundle's ops of t are invalid from the flush edge on. The other thread's next ops are kept and delivered after the stall
   * - Redirect of t during a stall, with the bundle holding the other thread
     - The bundle is held as it is. No flushed op of t is delivered after the stall
   * - Redirect of t while t's first replayed bundle is being prepared
     - The replay is abandoned. No op of the lock is delivered after the flush
   * - Redirects of both threads in consecutive cycles
     - Each is applied on its own
   * - Lock of t and a stall
     - The lock is taken. Replay starts when allocation takes bundles again
   * - Lock of t and a transfer of t at the lock edge
     - The group is dropped
   * - Write to ``PARITY_STATUS`` and a new mismatch on the same bit in the same cycle
     - The bit stays set
   * - Write to ``PARITY_INJECT`` and a write of an op into the chosen macro in the cycle in which the register changes
     - The order is free: that op or the next one gets the inverted parity
   * - Write to ``LSD_THRESHOLD`` or ``LSD_LENGTH_LIMIT`` and a branch of the same cycle
     - The order is free: the branch is judged by the old or the new value
   * - Write to ``SMT_MODE`` during traffic
     - The change waits until both threads are empty and unlocked
   * - Write to ``SMT_WAIT_BOUND`` while a thread waits
     - The order is free within the write's window: the wait lasts at most the larger of the old and the new effective bound, and a thread that has already waited a lower new bound is chosen within one more choice
   * - Write to ``SMT_WAIT_BOUND`` during a stall
     - The bound changes. Waits hold during the stall and are judged by the new bound at the first edge without a stall
   * - Write to ``SMT_WAIT_BOUND`` and a core reset
     - The order is free: the write is performed before the reset, whose value 7 then stands, or once after it
   * - Core reset and a register access
     - The access is performed once after the core reset ends, unless the core domain performed it before the first reset edge, in which case a written value is replaced by the reset value
   * - Register-port reset and a register access
     - The access is performed at most once. The first access after the reset is performed exactly once
   * - Register-port reset during a core reset, and a register access that the core reset holds
     - The access is performed at most once
   * - Core reset and a redirect, stall or transfer
     - The reset wins. Nothing is taken or delivered until it ends
