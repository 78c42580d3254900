Release 1.7: the mutant bar
===========================

Reason
------

Every layout of every release since 1.0 has signed OPEN on one item, the
mutant bar: the benches must catch 26 of 30 mutants drawn over all modules.
The review of release 1.6 found, in a clean-checkout ``make signoff`` of
bc03b11 (128.5 minutes), each of the three layouts SIGNOFF OPEN on the
mutant row alone, every own check passing, and the mutant figure 23 of 30
(76.7%), control logic 20 of 20. Sign-off proved row 19 of its draw equal
and replaced it; the survivors are rows 1, 6, 15, 17, 20, 22 and 23.

* Sign-off proves each survivor equal or not with a sequential proof under
  a CPU limit of 20 seconds (the ``.cmd`` beside each proof log), and every
  survivor's proof log was empty: no proof printed a verdict within its
  limit. That is also why row 20 is proved in some runs and not in others
  (design review, Listed weaknesses, W9).
* The configuration key ``patience`` multiplies every time-out of sign-off
  for a large design. The project never set it, although the block holds
  about 14,000 flops and 24 macros.
* The project proves rows 6, 20 and 23 equal at the ports (run F5). Rows 1,
  15, 17 and 22 are all in the per-entry lock bits of ``uoq_entry_state``
  and stay undecided after 19 to 28 cycles (run F1, W3). The lock bits are
  read only through ``window_lock`` in ``uoq_read_ctrl`` while a thread
  replays, and every entry that a replaying thread's windows read should
  lie in the body that ``lock_apply`` locked before the first replay read,
  so a lock bit stuck at 1, set early or set outside the body would change
  no output. That is an invariant to prove, not an assumption.

The release therefore (B) measures sign-off's own proof of each survivor
with longer CPU limits, (C) sets ``patience`` once, in the configuration
that the three layouts share, no larger than the measurement justifies,
(D) proves rows 1, 15, 17 and 22 equal by an inductive invariant of the
lock bits, with a bad input that breaks it, and checks the invariant in
the design's bench, and (E) gives every survivor that is still standing a
test, and closes W7 with a random SMT phase at the wait bound's reset
value. The RTL stays frozen, and the 800 MHz and 900 MHz netlists, routed
layouts and views stay byte for byte as released in 1.6. The testbench
lock is lifted for this release, so ``tb/`` may grow; the locked limits of
both grades stay locked.

Sign-off's proof times (M1)
---------------------------

Sign-off removes a proof's inputs when its mutant check ends, so the
inputs of each proof (``proofN.blif``, ``spreadN.blif`` and the reference
``proof.aig``) were copied while a mutant check of the standard outline
ran (``signoff run signoff/uoq.toml --only mutants``, 3.5 minutes, 23 of
30 caught, the same seven survivors as in S11 and R7). Each survivor's two
commands were then run as sign-off writes them in the ``.cmd`` beside the
log, from a copy of the folder and with the CPU limit raised from 20 and
21 seconds to 1,800 seconds, one core each and seven side by side: the
sequential proof of equivalence (``dprove`` after register
correspondence) and the analysis that sets a mutant aside when it changes
only what no output uses (``pdr``). The commands were not otherwise
changed.

.. list-table::
   :header-rows: 1

   * - Row
     - Proof of equivalence at 1,800 s
     - Set-aside analysis at 1,800 s
   * - 1
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,711 s
   * - 6
     - undecided at its global conflict limit (5,000,000) after 1,683 s
     - no verdict; frame 6 at 1,793 s
   * - 15
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 850 s, no frame after
   * - 17
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,745 s
   * - 20
     - no verdict; CPU limit reached
     - no verdict; frame 5 at 699 s, no frame after
   * - 22
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,397 s
   * - 23
     - no verdict; CPU limit reached
     - no verdict; frame 6 at 1,658 s

Each proof of equivalence first finds no difference in 4 or 5 frames of
bounded search within about a second and reaches its local conflict limit
(500), the only lines that sign-off's own logs of release 1.6 held for row
6. None of the fourteen commands gave a verdict at 90 times its limit, and
row 6's proof ends undecided on its conflict limit before its CPU limit,
so more time cannot decide it. The seven survivors therefore stay
survivors of sign-off at any ``patience`` up to 90, which would make each
sign-off run about 30 minutes longer.
