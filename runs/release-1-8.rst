Release 1.8: register port after a one-edge reset
=================================================

Reason
------

The interface requires a register-port reset of at least one ``cfg_clk``
period, and the first access after the reset, including one raised in the
first ``cfg_clk`` cycle after it, to be performed exactly once. Release 1.7
breaks this for a reset that a single ``cfg_clk`` edge E0 samples, with
``reg_req`` raised in the same instant as ``cfg_rst_n`` rises, between E0
and E1, and held for a few cycles after ``reg_ack``:

#. E1: the cfg side takes the request, because its guard reads the second
   stage of the reset synchronizer, which shows the reset only from E1 on.
#. E2: the acknowledge that the core side's copy of the reset forces high
   has passed its synchronizer and is read as the completion. ``reg_ack``
   rises, ``reg_rdata`` loads stale data, and the request level drops.
#. E3: the cfg-side reset clears ``reg_ack`` while ``reg_req`` is high.

With the release late in the cycle the core side is still in reset when the
request arrives and never performs it, so the write is acknowledged and lost
(a write of 7 to ``SMT_WAIT_BOUND`` read back as 5). With the release early
the core side performs it, and the request, still high once ``reg_ack`` has
fallen, is taken and performed again (``PARITY_INJECT`` armed twice, and a
second op written into the chosen macro delivered with ``parity_error``
set, slot 4, entry 172). A W1C write of ``PARITY_STATUS`` performed twice
could clear a mismatch that nobody has read. The port behaves when two or
more edges sample the reset, or when the request is raised one edge later.

The release mends ``uoq_reg_port`` so that the cfg side takes no request
that a reset it has already sampled will cut and reads no forced
acknowledge as a completion, keeps every synchronizer as it is, restates
the length of an access, tests this input in the design's bench and the
register port's unit bench (each seen to fail on release 1.7's port),
builds the standard outline, the compact derivative and the 900 MHz grade
again from the mended RTL, and signs each off.

Plan and review
---------------

The plan (specification, Register port and crossings, and the interface's
Register port and Resets) was written and committed before the RTL, and
one reviewer who had no part in it worked it through (design review,
Register port after a one-edge reset, R18-1 to R18-5). Both major findings
need ``reg_req`` to change inside the capture window of a ``cfg_clk``
edge, so the interface now states that ``reg_req`` and the request fields
meet the setup and hold of every edge around the requester's reset too.
The minor findings corrected the interface's words on ``reg_ack`` during a
reset, the length of an access and the two resets together. None changed
the RTL.

The mend
--------

``uoq_reg_port`` gains one flop, ``request_seen``, which holds ``reg_req``
as the previous edge sampled it and is cleared by the cfg reset. A request
is taken only when ``reg_req`` and ``request_seen`` are both high, and
neither a take nor a completion happens while the second stage of the
reset synchronizer shows the reset. The requester holds ``reg_req`` low
while ``cfg_rst_n`` is low, so an edge that samples ``reg_req`` high
samples no reset, and the second stage shows any reset that could cut a
request taken one edge later. Every synchronizer stays as it was. An
access takes one ``cfg_clk`` cycle more: ``reg_ack`` rises at the fourth
edge after the first edge that samples ``reg_req`` high, against the third
before. The cfg side holds 70 flops.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.7's port
     - Mended port
   * - Design's bench, run ``test=cfg_reset``: one-edge port reset
       released 0.4 to 7.8 ns after E0, ``reg_req`` raised at the release
       and held 2 or 3 edges after ``reg_ack``, thread 0 streaming through
       every bank; writes of ``SMT_WAIT_BOUND``, ``PARITY_INJECT`` and a
       W1C of ``PARITY_STATUS``; 6 writes late and 18 early against
       ``core_clk``
     - fails: "reg_ack fell at E3 while reg_req was still high for the
       write of 00000007 to address 6 raised as a one-edge port reset ends
       0.4 ns after E0" (``bench_cfg_pulse_bad`` also shows
       ``PARITY_INJECT`` performed twice and ``SMT_WAIT_BOUND`` reading 5
       after its write of 7 was acknowledged)
     - passes
   * - Register port's unit bench: the same case at 48 pulses (12 late,
       36 early), and the length of 199 idle accesses
     - fails: "reg_ack rose at E2 before the write of c1000003 to address
       6 ... was performed" and "write of 5c00010b to address 4 ...
       performed 2 times" (``reg_port_pulse_bad``)
     - passes, ``reg_ack`` at the fourth edge in every access

The design's bench may run at most twelve runs (sign-off's design check),
so the new case runs at the end of the ``cfg_reset`` run, whose
``cfg_clk`` now leads ``core_clk`` by 0.125 ns so that releases late
against ``core_clk`` occur. Two existing tests moved with the longer
access. The stall test's mixed-case measurement assumed that thread 1 held
no backlog, and with seed 2 a long stall drawn in the last round still ran
when the settling cycles began, so thread 1 delivered 5.100 ops a cycle for
5.000. The test now waits for a running stall to end before it settles,
which is what the measurement assumed. ``bench_wait_due_bad`` finds its
fault at edge 153, not 145.

With the mended RTL and bench, sign-off's mutant check (run M3, 216 s)
draws the same 30 mutants and catches 23, with the same survivors, rows 1,
6, 15, 17, 20, 22 and 23. ``make -f formal/formal.mk formal_lock`` on the
mended RTL (run F7, 17.8 minutes) proves the lock invariant again: 18
clauses by induction and the step checks of rows 1, 15, 17 and 22.
``formal_wait_bound`` (F8, 1.8 minutes) proves row 6 equal in every state
by a SAT check. ``formal_copies`` (F9, about 90 minutes on six cores beside
other runs) proves every copy of row 20 by property-directed reachability
and row 23 at slots 1 to 3, 6 and 7 the same way and at slot 5 by
interpolation. The target itself ended with status 1: its summary reads
slot 0 from the reachability log, where the SAT check that the target runs
for slot 0 is unsatisfiable, so slot 0 is proved, and slot 4 stayed
undecided by reachability after 1,800 s, as in F4. Interpolation on slot 4,
started by hand with ``formal_solve``, proved it in 91 s. So all seven
survivors are again proved equal at the ports on the RTL of release 1.8,
two of the copies by steps outside the target's own verdict.

Layouts
-------

The mended RTL is synthesized again at both grades, and each layout is
built anew by the flow. The standard outline routed on its first run
(G14). The compact derivative and the 900 MHz grade needed changes, each
read from its reports:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout and change
     - Result
   * - K14
     - compact, release 1.7's settings
     - clock stage stopped: bank 6's read clocks 25.1 ps after the
       registers' mean at SS (window 25 ps)
   * - K15
     - compact, tree bound 25 ps
     - routed, but ``compare_views`` failed: ``dec_in`` setup +31.1 ps,
       stall hold +30.1 ps, four inputs over 1 fF, two of them with
       buffers rebuffered by timing-driven placement up to 57 um from the
       pin
   * - K16
     - compact, tree bound 30 ps, the register tree built a second time
       over the trees behind the gates when a macro pin is outside the
       window
     - window met, global route 2 tracks over after repair (3 with the
       port nets kept)
   * - K17
     - K16 at a target density of 0.62
     - routed, ``compare_views``: stall hold +43.6 ps
   * - K18
     - K17 with the stall 30 ps early in hold repair
     - routed and ``compare_views`` passed, the first tree within the
       window at this density
   * - K19
     - K18 without the second tree, which no layout needed
     - ``dec_in`` setup +25.55 ps, from ``dec_slot[1115]``, whose buffer
       timing-driven placement had moved 57 um away
   * - G15
     - K19 with the data input nets kept through placement
     - routed, ``compare_views`` passed at SS, TT and FF
   * - N3
     - 900, release 1.7's settings
     - global route 8 tracks over, 1 after repair
   * - N4
     - 900, routability target 0.7
     - 16 over, 2 after repair
   * - N5
     - 900, M5 straps on the compact's routing-grid pitch
     - 16 over, 1 after repair; reverted, since the grade keeps the
       standard's grid
   * - G16
     - 900, target density 0.52
     - 4 over, 0 after repair, routed

The flow's timing of the routed layouts at sign-off's slack check: the
standard outline +28.4 ps setup and +6.3 ps hold (G14), the compact
derivative +49.9 ps and +2.8 ps (G15, and +42.4 ps and +4.6 ps in K15),
the 900 MHz grade +27.0 ps at 1.111 ns and +7.8 ps (G16).

The scan trace refused a link of chain 15 in G16, where repair had put an
inverter pair (``CKINVDCx20`` and ``INVx3``) between two flops: the trace
followed inverters by the name ``INV`` alone. It now follows the kit's
clock inverters too, and the chain shifts its 512 bits.

On G14 no input of a register of the register block has wiring above M4,
so ``metal_fix_layers_bad``, whose bad input is a wait bound reset on
inputs with M5 wiring, can no longer fail there. It stays in
``flow/eco/fix.mk`` and runs at 18a4971, and the test leaves it out. The
metal-only fix of the test patch, its checks and its other bad inputs run
on G14.

Sign-off from a clean checkout (R9)
-----------------------------------

``make signoff`` ran on a clean clone of 4c06d53 with ``HOME`` unset, in
3,942 s (65.7 minutes, beside the formal run F9 and a trial run of the test). It built
the three layouts, each equal to G14, G15 and G16, and signed each off:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not passed
   * - ``uoq``
     - SIGNOFF FAIL
     - 28
     - record; mutants open
   * - ``uoq_compact``
     - SIGNOFF FAIL
     - 28
     - record; mutants open
   * - ``uoq_900``
     - SIGNOFF FAIL
     - 29
     - record; mutants open

::

   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 3021, recorded as 3020 (within 0.02)
   OPEN  mutants      1 of 2 items passed, 708 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The record check compares a run's main figures with ``runs/signoff.csv``.
Every figure but one stayed within its tolerance: the mended port's new
flop adds one endpoint under the crossings' exceptions in every layout.
``signoff run ... --only exceptions --record`` wrote 3021 for each
configuration into ``runs/signoff.csv`` from R9's build (15 minutes each),
and the file is committed with the release. Every own check of ``make
signoff`` passed in all three layouts, among them the floorplan, GDS
layer, abstract, scan, SLVT, spare and SRAM activity checks, the
derivative's comparison of its views with the standard's at SS, TT and
FF, and the grade's check of its timing models against its budgets (least
margins +25.8 ps for the stall's setup and +9.3 ps for the decode inputs'
hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard outline
     - Compact derivative
     - 900 MHz grade
   * - Setup at SS
     - +28.4 ps
     - +49.9 ps
     - +27.0 ps at 1,111 ps
   * - Hold at FF, functional and shift
     - +6.3, +9.4 ps
     - +2.8, +7.2 ps
     - +7.8, +8.9 ps
   * - Port skew
     - 13.3 ps
     - 17.5 ps
     - 18.9 ps
   * - Power on the workload
     - 104.1 mW
     - 104.1 mW
     - 113.6 mW
   * - Static drop, worst rail
     - 0.97%
     - 0.95%
     - 1.26%
   * - SLVT share of logic cells
     - 4.09%
     - 3.45%
     - 19.97%
   * - Logic cells, spare cells
     - 51,510, 832 (1.62%)
     - 52,055, 784 (1.51%)
     - 52,619, 848 (1.61%)

Release runs and CI (R9)
------------------------

``signoff run --release`` ran on the release commit 6633961, one at a time,
in R9's build, whose layouts the release commit leaves as they are. Each
gave SIGNOFF FAIL on the mutant row alone (23 of 30, 76.7%), every other
check passing, the record check included: ``uoq`` in 862 s (29 passed),
``uoq_compact`` in 810 s (29 passed) and ``uoq_900`` in 872 s (30 passed).
The clean-checkout ``make signoff`` of R9 ran on 4c06d53, one commit before
the release commit, which differs from it only in ``runs/signoff.csv``, the
records and the pictures; it was not repeated on the release commit.

CI (``.ci/run``) ran alone on a clean clone of 8332ab3 with ``HOME`` unset
and passed in 2,540 s (42.3 minutes). A first run on 19541d3, beside R9,
stopped at the 900 MHz grade's scan trace, which 9a94c2e mended.

