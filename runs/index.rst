Runs
====

Each row is a run that decided something. WNS and TNS are setup slack at SS
in functional mode, hold is the worst hold slack at FF. Overflow is the
global router's count of tracks over capacity (three placement seeds where
three figures are given). Area is the cell and macro area, and instances
count every placed instance without fill. Runs P1 to P3 and A0 to A7 used
``LOOP_CANDIDATES`` = 8 and the working tree of the time. The B runs used
the RTL of the commit that set ``LOOP_CANDIDATES`` to 4, G1 to G4 the RTL
of release 1.1 with the gated SRAM clocks, G5 and G6 the ECO of release
1.2 on the layout of release 1.1, G8 and G9 the RTL of release 1.3, and
G10 the metal-only fix of release 1.4 on the rebuilt layout of release 1.3,
and K1 to K13, G11 and G12 the RTL of release 1.5 (K1 to K13 are the compact
derivative's floorplan trials, whose overflow is given after the first
global route and after repair, with "(flow)" marking the flow's own timing
after routing). N0 to N2 and G13 are the 900 MHz grade's trials and first
sign-off on the same RTL, timed at 1.111 ns. M3, F7 to F9, K14 to K19, N3 to N5, G14 to G16 and R9 to R12 used
the RTL of release 1.8, with its mended register port. Where a cell says "not timed", "not run" or "not read", that figure was not
taken in the run, and
"(GR)" or "(tree)" marks a figure read at the global route or after the
clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - instances
   * - P1
     - 8 candidates, first LSD
     - global route
     - -20.1 (place), -30.6 (GR)
     - -323.8 (place)
     - not timed
     - 573
     - not routed
     - 11,265
     - 67,466
   * - P2
     - 8 candidates, 53,620 cells
     - global route
     - -6.1
     - -9.0
     - not timed
     - not read
     - not routed
     - 10,658
     - 60,990
   * - P3
     - 8 candidates, stall restructured
     - placement
     - 0.0 (stall path +45.4)
     - 0
     - not timed
     - not run
     - not routed
     - 10,668
     - 61,620
   * - A0
     - 8 candidates, 49,940 cells
     - global route
     - -3.7
     - -4
     - not timed
     - 406, 1,282, 238
     - not routed
     - 10,753
     - 61,043
   * - A6
     - 8 candidates, 49,940 cells
     - global route
     - 0.0 (GR)
     - 0
     - not timed
     - 27, 11, 9
     - not routed
     - 10,668
     - 61,620
   * - A7
     - 8 candidates, 49,940 cells
     - detailed route
     - -4.1
     - -27.6
     - +7.9 (func FF), -2.7 (shift FF)
     - 63, 35 after repair
     - 0
     - not read
     - about 65,600
   * - B2
     - 4 candidates, 41,742 cells
     - clock tree
     - -193.7
     - -710
     - +10
     - not run
     - not routed
     - not read
     - 55,719
   * - B3
     - 4 candidates, 41,742 cells
     - global route
     - -4.6 (GR)
     - not read
     - +9.2
     - 17, 1 after repair
     - not routed
     - 9,829
     - 55,541
   * - B4
     - 4 candidates, 41,742 cells
     - detailed route
     - 0.0
     - 0
     - +7.7 (func FF), -16.3 (shift FF)
     - 0
     - 0
     - not read
     - about 56,600
   * - B6
     - 4 candidates, 41,742 cells
     - GDS
     - +34.4
     - 0
     - +10.6 (func FF), +12.4 (shift FF)
     - 0
     - 0
     - 9,826
     - 57,775
   * - S1
     - 4 candidates, 42,397 cells
     - sign-off
     - +45.0
     - 0
     - +8.5 (func FF), +11.3 (shift FF)
     - 0
     - 0
     - 9,916
     - 54,567 cells without taps
   * - S2
     - as S1, tie cells renamed
     - sign-off
     - +45.0
     - 0
     - +8.5 (func FF), +11.3 (shift FF)
     - 0
     - 0
     - 9,916
     - 54,567 cells without taps
   * - S3
     - as S2, clean checkout
     - sign-off, OPEN
     - +45.0
     - 0
     - +8.5 (func FF), +11.3 (shift FF)
     - 0
     - 0
     - 9,916
     - 54,567 cells without taps

   * - H2
     - as S3, hold repair without padding
     - detailed route
     - +34.3
     - 0
     - +2.9 (func FF), +6.7 (shift FF)
     - 0
     - 0
     - 9,823
     - 55,884
   * - H3
     - as H2, chains stitched again by clock branch
     - detailed route
     - +34.0
     - 0
     - +3.3 (func FF), +7.7 (shift FF)
     - 0
     - 0
     - 9,770
     - 54,575
   * - H4
     - as H3, hold margin 8 ps after routing
     - GDS
     - +34.2
     - 0
     - +5.6 (func FF), +10.6 (shift FF)
     - 0
     - 0
     - 9,770
     - 54,634
   * - S4
     - as H4, clean checkout
     - sign-off, OPEN
     - +36.3
     - 0
     - +3.3 (func FF), +6.8 (shift FF)
     - 0
     - 0
     - 9,709
     - 54,634
   * - R1
     - release 1.0, clean checkout
     - sign-off OPEN, release FAIL
     - +36.3
     - 0
     - +3.3 (func FF), +6.8 (shift FF)
     - 0
     - 0
     - 9,709
     - 54,634
   * - G1
     - gated SRAM clocks, 41,763 cells
     - global route, 2 tracks of overflow after repair
     - +8.4 (GR)
     - 0
     - not timed after repair
     - 2
     - not routed
     - 9,752 (tree)
     - 53,793 (tree)
   * - G2
     - as G1, routability target 0.7
     - global route, stopped
     - +14.5 (GR)
     - 0
     - not timed after repair
     - 10
     - not routed
     - 9,705 (tree)
     - 53,372 (tree)
   * - G3
     - as G1, placement density 0.55
     - sign-off, FAIL on the views and the record, OPEN
     - +53.3
     - 0
     - +5.3 (func FF), +9.5 (shift FF)
     - 0
     - 0
     - 9,693
     - 53,926
   * - S5
     - as G3, clean checkout
     - sign-off OPEN, recorded, SRAM gates moved by repair
     - +53.3
     - 0
     - +5.3 (func FF), +9.5 (shift FF)
     - 0
     - 0
     - 9,693
     - 53,926
   * - G4
     - as G3, SRAM gates fixed beside their banks
     - detailed route
     - +24.4 (GR)
     - 0
     - +2.6 (GR)
     - 0
     - 0
     - 9,708 (tree)
     - 53,266 (tree)
   * - S6
     - release 1.1, clean checkout
     - sign-off OPEN, recorded
     - +40.8
     - 0
     - +4.6 (func FF), +7.6 (shift FF)
     - 0
     - 0
     - 9,747
     - 54,321
   * - R2
     - release 1.1, clean checkout
     - sign-off OPEN, release FAIL
     - +40.8
     - 0
     - +4.6 (func FF), +7.6 (shift FF)
     - 0
     - 0
     - 9,747
     - 54,321
   * - G5
     - release 1.2 ECO on the layout of release 1.1, first form of the
       patch comparison
     - sign-off FAIL: equivalence on 5 registers
     - +35.5
     - 0
     - +4.9 (func FF), +7.6 (shift FF)
     - 0
     - 0
     - 9,757
     - 54,403
   * - G6
     - as G5, simulation words with nearly constant runs
     - equivalence, RTL and frozen checks pass
     - not run
     - not run
     - not run
     - 0
     - 0
     - not read
     - 54,403
   * - G7
     - the start rebuilt in S7, release 1.1's configuration
     - slack, placement and power pass, equal to R2
     - +40.8
     - 0
     - +4.6 (func FF), +7.6 (shift FF)
     - not read
     - not read
     - 9,747
     - 54,321
   * - S7
     - release 1.2, clean checkout
     - sign-off OPEN, recorded
     - +35.0
     - 0
     - +5.0 (func FF), +7.6 (shift FF)
     - 0
     - 0
     - 9,757
     - 54,403
   * - R3
     - release 1.2, clean checkout
     - sign-off OPEN, release FAIL
     - +35.0
     - 0
     - +5.0 (func FF), +7.6 (shift FF)
     - 0
     - 0
     - 9,757
     - 54,403

   * - G8
     - release 1.3 RTL (release 1.2 patched), no spare cells, 1.08 um strips
     - routed, the flow's own timing
     - +45.7
     - 0
     - +11.1 (func FF)
     - 0 after repair
     - 0 (router)
     - not read
     - 54,325
   * - G9
     - release 1.3 working tree, 59 spare clusters, 1.62 um strips
     - routed, sign-off of the layout checks (20 pass)
     - +48.1
     - 0
     - +9.7 (func and shift FF)
     - 0 after repair
     - 0
     - 9,928
     - 56,327
   * - S8
     - release 1.3, clean checkout
     - sign-off OPEN (28 pass, mutants open), recorded
     - +48.1
     - 0
     - +9.7 (func and shift FF)
     - 0
     - 0
     - 9,928
     - 56,327
   * - R4
     - release 1.3, clean checkout of b00e474
     - sign-off OPEN (29 pass incl. record), release FAIL on mutants alone
     - +48.1
     - 0
     - +9.7 (func and shift FF)
     - 0
     - 0
     - 9,928
     - 56,327
   * - G10
     - release 1.4 working tree, the metal-only fix on the rebuilt layout
       of release 1.3
     - fixed, sign-off of the layout and logic checks (24 pass, frozen
       among them)
     - +48.1
     - 0
     - +9.6 (func and shift FF)
     - 0
     - 0
     - 9,928
     - 56,327
   * - S9
     - release 1.4, clean checkout, release 1.3's layout and the fix
     - sign-off OPEN for both (28 and 29 pass, mutants open), recorded
     - +48.1
     - 0
     - +9.6 (func and shift FF)
     - 0
     - 0
     - 9,928
     - 56,327
   * - R5
     - release 1.4, clean checkout of 0506569
     - sign-off OPEN for both (29 and 30 pass incl. record), release FAIL
       on mutants alone
     - +48.1
     - 0
     - +9.6 (func and shift FF)
     - 0
     - 0
     - 9,928
     - 56,327
   * - K1
     - release 1.5, compact, channels 5.4 um, density 0.70
     - global route, overflow after repair
     - -4.0 (GR)
     - not timed
     - not timed
     - 73 / 31
     - not routed
     - 9,833 (tree)
     - not counted
   * - K2
     - K1 with channels 4.32 um
     - global route, overflow after repair
     - +2.7 (GR)
     - not timed
     - not timed
     - 24 / 18
     - not routed
     - 9,797 (tree)
     - not counted
   * - K3
     - K2 with M5 straps every 10.8 um
     - global route, rejected on drop
     - -14.0 (GR)
     - not timed
     - not timed
     - 4 / 1
     - not routed
     - 9,790 (tree)
     - not counted
   * - K4
     - K2 with a 1.08 um east margin
     - global route, overflow after repair
     - +9.5 (GR)
     - not timed
     - not timed
     - 16 / 5
     - not routed
     - 9,802 (tree)
     - not counted
   * - K5
     - K4 with target density 0.64
     - global route, overflow after repair
     - +12.0 (GR)
     - not timed
     - not timed
     - 13 / 6
     - not routed
     - 9,843 (tree)
     - not counted
   * - K6
     - K5 with 15% of M4 and M6 held back
     - global route, overflow after repair
     - +11.6 (GR)
     - not timed
     - not timed
     - 9 / 6
     - not routed
     - 9,843 (tree)
     - not counted
   * - K7
     - K5 with M5 straps every 5.7 um on the router's grid
     - global route, overflow after repair
     - -1.9 (GR)
     - not timed
     - not timed
     - 2 / 1
     - not routed
     - 9,805 (tree)
     - not counted
   * - K8
     - K7 with full rounds after repair
     - global route, overflow after repair
     - -1.9 (GR)
     - not timed
     - not timed
     - 2 / 1
     - not routed
     - 9,805 (tree)
     - not counted
   * - K9
     - K8 with routability target 0.7
     - detailed route
     - +13.3 (flow)
     - not read
     - +2.4 (flow)
     - 1 / 0
     - 0
     - 9,814 (tree)
     - not counted
   * - K10
     - K9 with 12 M7 pairs over the centre
     - global route, overflow after repair
     - +6.2 (GR)
     - not timed
     - not timed
     - 4 / 2
     - not routed
     - not read
     - not counted
   * - K11
     - K10 with M5 straps every 6.84 um
     - detailed route
     - +31.6 (flow)
     - not read
     - +2.2 (flow)
     - 7 / 0
     - 0
     - 9,790 (tree)
     - not counted
   * - K12
     - K11 with 14 M7 pairs
     - detailed route, sign-off power and ir
     - +22.8 (flow)
     - not read
     - +2.9 (flow)
     - 0 / 0
     - 0
     - 9,806 (tree)
     - not counted
   * - K13
     - K10 with spare clusters pruned
     - detailed route
     - +24.7 (flow)
     - not read
     - +2.7 (flow)
     - 7 / 0
     - 0
     - 9,789 (tree)
     - not counted
   * - G11
     - release 1.5 working tree, compact derivative
     - sign-off FAIL on mutants and record only
     - +36.3
     - 0
     - +8.3 (func and shift FF)
     - 0
     - 0
     - 9,778
     - 51,382 logic cells
   * - G12
     - release 1.5 working tree, standard outline
     - sign-off FAIL on record only, mutants open
     - +48.8
     - 0
     - +8.3 (func FF), +9.3 (shift FF)
     - 0
     - 0
     - 9,836
     - 51,649 logic cells
   * - S10
     - release 1.5, clean checkout of d2cdef7, both outlines
     - sign-off OPEN for both (28 pass each), own checks pass
     - +48.8 standard, +36.3 compact
     - 0
     - +8.3 (func FF) both
     - 0
     - 0
     - 9,836 standard, 9,778 compact
     - 51,649 and 51,382 logic cells
   * - R6
     - release 1.5, clean checkout of 7c492ec
     - sign-off OPEN for both (29 pass each, record included), release FAIL
       on mutants alone (76.7%)
     - +48.8 standard, +36.3 compact
     - 0
     - +8.3 (func FF) both
     - 0
     - 0
     - 9,836 standard, 9,778 compact
     - 51,649 and 51,382 logic cells
   * - N0
     - release 1.5 standard layout, timed at the 900 MHz grade's
       constraints
     - timing of the routed layout
     - -67.6 (664 endpoints, 18 classes)
     - not read
     - not timed
     - not read
     - not read
     - 9,836
     - 51,649 logic cells
   * - N1
     - grade synthesis at 1.111 ns, SLVT freed in setup repair
     - clock tree
     - 0.0 (place), -20.1 (tree)
     - not read
     - not timed
     - not read
     - not routed
     - not read
     - not counted
   * - N2
     - N1 with the 17 stall gates in SLVT
     - detailed route
     - +25.9 (tree), +32.9 (flow)
     - not read
     - +8.31 (flow)
     - 1 / 0
     - 0
     - 9,872 (tree)
     - 54,290 instances (tree)
   * - G13
     - release 1.6 working tree, 900 MHz grade
     - sign-off, every check passed but mutants and record
     - +38.1
     - 0
     - +7.4 (func FF), +8.6 (shift FF)
     - 0
     - 0
     - 9,882
     - 52,302 logic cells
   * - S11
     - release 1.6, clean checkout of f5baed3, three layouts
     - sign-off OPEN for all three (28, 28 and 29 pass), own checks pass
     - +48.8 standard, +36.3 compact, +38.1 grade
     - 0
     - +8.3, +8.3 and +7.4 (func FF)
     - 0
     - 0
     - 9,836 standard, 9,778 compact, 9,882 grade
     - 51,649, 51,382 and 52,302 logic cells
   * - R7
     - release 1.6, clean checkout of af9e57f, three layouts
     - sign-off OPEN for all three (29, 29 and 30 pass, record included),
       release of the grade FAIL on mutants alone (76.7%)
     - +48.8 standard, +36.3 compact, +38.1 grade
     - 0
     - +8.3, +8.3 and +7.4 (func FF)
     - 0
     - 0
     - 9,836 standard, 9,778 compact, 9,882 grade
     - 51,649, 51,382 and 52,302 logic cells
   * - M1
     - release 1.6 layouts, standard outline, mutant check alone
     - 23 of 30 caught; sign-off's proofs of the seven survivors rerun at
       1,800 s of CPU, no verdict
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - not counted
   * - M2
     - release 1.7 bench, patience 1, three configurations, mutant check
       alone
     - 23 of 30 caught in each, the same seven survivors
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - not counted
   * - S12
     - release 1.7 working tree, clean checkout of e13e266, three layouts
     - standard outline FAIL on the record alone (random-phase figure not
       yet recorded), mutants OPEN, 28 checks passed; the machine stopped
       before the other two layouts ended
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - R8
     - release 1.7, clean checkout of 18a4971, three layouts
     - sign-off OPEN for all three (29, 29 and 30 pass, record included),
       mutants alone open; layouts byte for byte release 1.6's; release
       runs of all three FAIL on mutants alone (76.7%); CI alone 40.0 min
     - +48.8 standard, +36.3 compact, +38.1 grade (release 1.6's layouts)
     - 0
     - +8.3, +8.3 and +7.4 (func FF)
     - 0
     - 0
     - 9,836 standard, 9,778 compact, 9,882 grade
     - 51,649, 51,382 and 52,302 logic cells
   * - M3
     - release 1.8 RTL and bench, standard outline, mutant check with bench, design and coverage
     - 23 of 30 caught, the same seven survivors
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - not counted
   * - F7
     - release 1.8 RTL, ``formal_lock``
     - lock invariant proved (18 clauses), step checks of rows 1, 15, 17 and 22 proved; 17.8 min
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - not counted
   * - F8
     - release 1.8 RTL, ``formal_wait_bound``
     - row 6 proved equal in every state (SAT); 1.8 min
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - not counted
   * - F9
     - release 1.8 RTL, ``formal_copies``
     - every copy of rows 20 and 23 proved equal (row 23 slot 0 by SAT,
       slot 4 by interpolation started by hand); the target's own verdict
       status 1
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - not counted
   * - R9
     - release 1.8, clean checkout of 4c06d53, three layouts
     - sign-off FAIL for all three on the record alone (28, 28 and 29
       passed), mutants open; every own check passed; release runs of
       6633961 FAIL on mutants alone (29, 29 and 30 passed); CI alone 42.3
       min
     - +28.4 standard, +49.9 compact, +27.0 grade
     - 0
     - +6.3, +2.8 and +7.8 (func FF)
     - 0
     - 0
     - 9,771 standard, 9,821 compact, 9,914 grade
     - 51,510, 52,055 and 52,619 logic cells
   * - R12
     - release 1.8.2, clean checkout of ca1cc0a, three layouts
     - sign-off OPEN for all three (28, 28 and 29 passed), mutants the
       only open item; figures equal to R11's; 61.3 min; release runs
       FAIL on mutants alone (29, 29 and 30 passed); CI alone 46.9 min
     - +28.4 standard, +49.9 compact, +27.0 grade
     - 0
     - +6.3, +2.8 and +7.8 (func FF)
     - 0
     - 0
     - 9,771 standard, 9,821 compact, 9,914 grade
     - 51,510, 52,055 and 52,619 logic cells
   * - R11
     - release 1.8.1, clean checkout of 8978a7c, three layouts
     - sign-off OPEN for all three (28, 28 and 29 passed), mutants the
       only open item; figures equal to R10's; 59.7 min; release runs
       FAIL on mutants alone (29, 29 and 30 passed); CI alone 45.7 min
     - +28.4 standard, +49.9 compact, +27.0 grade
     - 0
     - +6.3, +2.8 and +7.8 (func FF)
     - 0
     - 0
     - 9,771 standard, 9,821 compact, 9,914 grade
     - 51,510, 52,055 and 52,619 logic cells
   * - R10
     - release 1.8, clean checkout of b18c52e, three layouts
     - sign-off OPEN for all three (28, 28 and 29 passed), mutants the
       only open item; every own check passed; 52.8 min; figures equal
       to R9's
     - +28.4 standard, +49.9 compact, +27.0 grade
     - 0
     - +6.3, +2.8 and +7.8 (func FF)
     - 0
     - 0
     - 9,771 standard, 9,821 compact, 9,914 grade
     - 51,510, 52,055 and 52,619 logic cells
   * - G14
     - release 1.8, standard outline
     - routed; flow's slack check at sign-off
     - +28.4
     - not read
     - +6.3
     - 0
     - 0
     - not read
     - not counted
   * - K14
     - release 1.8, compact, release 1.7's settings
     - clock stage: bank 6's read clocks 25.1 ps after the mean (window 25)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - not counted
   * - K15
     - K14 with a tree bound of 25 ps
     - routed; ``compare_views`` FAIL (``dec_in`` setup +31.1, stall hold +30.1, four inputs over 1 fF)
     - +42.4
     - not read
     - +4.6
     - 0
     - 0
     - not read
     - not counted
   * - K16
     - K14, register tree built again over the gated trees when a macro pin is outside the window
     - global route
     - not timed
     - not timed
     - not timed
     - 2 (3 with the port nets kept)
     - not routed
     - not read
     - not counted
   * - K17
     - K16 at a target density of 0.62
     - routed; ``compare_views`` FAIL (stall hold +43.6)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not counted
   * - K18
     - K17, stall 30 ps early in hold repair
     - routed; ``compare_views`` passed
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not counted
   * - K19
     - K18 without the second tree
     - routed; ``compare_views`` FAIL (``dec_in`` setup +25.55, ``dec_slot[1115]``)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not counted
   * - G15
     - K19 with the data input nets kept through placement
     - routed; ``compare_views`` passed; flow's slack check at sign-off
     - +49.9
     - not read
     - +2.8
     - 0
     - 0
     - not read
     - not counted
   * - N3
     - release 1.8, 900 MHz grade, release 1.7's settings
     - global route
     - not timed
     - not timed
     - not timed
     - 8, 1 after repair (GR)
     - not routed
     - not read
     - not counted
   * - N4
     - N3, routability target 0.7
     - global route
     - not timed
     - not timed
     - not timed
     - 16, 2 after repair (GR)
     - not routed
     - not read
     - not counted
   * - N5
     - N3, M5 straps on a pitch of ten routing cells
     - global route
     - not timed
     - not timed
     - not timed
     - 16, 1 after repair (GR)
     - not routed
     - not read
     - not counted
   * - G16
     - N3 at a target density of 0.52
     - routed; flow's slack check at sign-off
     - +27.0 at 1.111 ns
     - not read
     - +7.8
     - 0
     - 0
     - not read
     - not counted

Records
-------

A record beside this table covers each of these:

* *First placement and global route (P1, P2)*
* *The allocation stall's final choice (P3)*
* *Loop candidates and the planned size*
* *Congestion (A0 to A6)*
* *First routed runs and the SRAM clocks (A7, A8, B2, B3)*
* *Hold in shift mode and the routed result (B4 to B6)*
* *First whole sign-off run (S1)*
* *Second whole sign-off run (S2)*
* *Sign-off from a clean checkout (S3)*
* *Hold cells by path class (H1 to H4)*
* *Sign-off from a clean checkout (S4)*
* *Formal search on the surviving mutants* (F1 to F6)
* *Release 1.0 (R1)*
* *Release 1.1: SRAM clock gating* (G1 to G4, S5, S6, R2)
* *Release 1.2: programmable SMT wait bound* (G5 to G7, S7, R3)
* *Release 1.3: spare cells in a base-layer revision* (G8, G9, S8, R4)
* *Release 1.4: the wait bound's reset value as a metal-only fix* (G10, S9, R5)
* *Release 1.5: compact derivative* (K1 to K13, G11, G12, S10, R6)
* *Release 1.6: 900 MHz speed grade* (N0 to N2, G13, S11, R7)
* *Release 1.7: the mutant bar* (M1, M2, F6, S12, R8); F6 is also in
  *Formal search on the surviving mutants*
* *Release 1.8: register port after a one-edge reset* (M3, F7 to F9, G14 to G16,
  K14 to K19, N3 to N5, R9)
* *Release 1.8.1: integration notes of release 1.8* (R10, R11)
* *Release 1.8.2: latency bound of the waiting SMT thread* (R12)

The pictures ``route.png`` and ``floorplan.png`` show the routed layout and
the placed floorplan of the standard outline of release 1.8 (run R9),
``compact-route.png`` and ``compact-floorplan.png`` those of the compact
derivative, and ``900-route.png`` and ``900-floorplan.png`` those of the
900 MHz grade, from the same run, with the spare clusters in white.
