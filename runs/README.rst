==========
Run record
==========

1. Runs
=======

The table lists every run that decided something, with the stage it
reached. WNS and TNS are setup figures at SS with ideal clocks unless the
stage is after the clock tree. Area is the standard-cell area. Each run's
record is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01_first_synthesis
     - STREAMS 64
     - synthesis
     - 111,768
     - estimate only
     -
     -
     -
     -
     - 31,989
   * - r02_first_placement
     - STREAMS 64
     - detailed placement
     - 111,779
     - -142.8
     - -1,556.1
     - not run
     - not run
     - not run
     - 20,223
   * - r03_clock_gating
     - STREAMS 32, gates inferred
     - detailed placement
     - 87,513
     - -37.8
     - -744.1
     - not run
     - not run
     - not run
     - 16,347
   * - r04_fixed_rtl
     - STREAMS 32, fixed RTL
     - detailed placement
     - 90,546
     - -10.8
     - -23.5
     - not run
     - not run
     - not run
     - 16,706
   * - r05_posted_priority
     - STREAMS 32, round-two fixes
     - detailed placement
     - 90,569
     - -60.2
     - -268.0
     - not run
     - not run
     - not run
     - 16,766
   * - r06_first_route
     - STREAMS 32, round-two fixes
     - routed, ECO, final
     - 118,578
     - +12.9
     - 0
     - +8.0 (FF), +5.6 (scan FF)
     - 493
     - 0 (detailed router's count)
     - 18,296
   * - r07_scan_start
     - STREAMS 32, round-two fixes
     - routed, ECO, final, GDS
     - 115,135
     - +44.1
     - 0
     - +4.7 (FF), +4.7 (scan FF)
     - 540
     - 0 (sign-off deck, 107 windows)
     - 18,065
   * - r08_power_wake
     - STREAMS 32, W skid, event wake
     - routed, GDS, whole sign-off
     - 114,709
     - +43.5 (sign-off +48.2)
     - 0
     - +6.9 (FF), +6.4 in sign-off
     - 604
     - 0 (sign-off deck, 111 windows)
     - 18,146
   * - r09_frozen
     - STREAMS 32, frozen RTL
     - routed, GDS, whole sign-off
     - 114,494
     - +31.5 (sign-off +33.6)
     - 0
     - +2.5 (FF), +3.4 in sign-off
     - 365
     - 0 (sign-off deck)
     - 18,125
   * - r10_clean_rebuild
     - STREAMS 32, frozen RTL, 3:2 die
     - clean rebuild, whole sign-off
     - 116,461
     - +57.4 (sign-off +60.9)
     - 0
     - +6.6 (FF), +5.6 in sign-off
     - 380
     - 0 (sign-off deck, 111 windows)
     - 18,254
   * - r11_release_1_1, trial ``gates``
     - release 1.1 RTL (gated SRAM wrappers)
     - final views, flow timer
     - 115,805
     - +32.1
     - 0
     - +9.3 (FF)
     - 589
     - 0 (router)
     - 18,205
   * - r11_release_1_1, trial ``stitch``
     - release 1.1 RTL
     - final views, flow timer
     - 106,856
     - +36.8
     - 0
     - +8.5 (FF)
     - 569
     - 0 (router)
     - 17,671
   * - r11_release_1_1
     - release 1.1 RTL
     - clean rebuild, whole sign-off
     - 106,791
     - +38.6 (sign-off +42.0)
     - 0
     - +4.3 (FF), +2.2 in sign-off
     - 396
     - 0 (sign-off deck, 111 windows)
     - 17,643
   * - r12_release_1_2, trial
     - release 1.2 patch, ECO on the 1.1 layout
     - ECO, final views, sign-off without DRC and bench
     - 106,800
     - +16.3 (sign-off +17.5)
     - 0
     - +4.3 (FF), +2.3 in sign-off
     - 396 (1.1), none new
     - 0 (router)
     - 17,644
   * - r12_release_1_2
     - release 1.2 patch, ECO on the 1.1 layout
     - clean rebuild of 1.1 and the ECO, both sign-offs, then the release bars on the ECO's
     - 106,800
     - +16.3 (sign-off +17.5)
     - 0
     - +4.3 (FF), +2.3 in sign-off
     - 396 (1.1), none new
     - 0 (sign-off deck, 111 windows)
     - 17,644
   * - r13_release_1_3, trial t1
     - release 1.3 RTL (merged ECO), flow of 1.2
     - final views, flow timer
     - 107,483
     - +23.8
     - 0
     - +8.1 (FF)
     - not read
     - 0 (router)
     - 17,714
   * - r13_release_1_3, r13a
     - release 1.3 RTL
     - clean rebuild, sign-off stopped after its electrical check failed
     - 104,491
     - +71.6 (sign-off +73.3)
     - 0
     - +4.7 (FF), +3.8 in sign-off
     - 314
     - not run
     - 17,555
   * - r13_release_1_3
     - release 1.3 RTL
     - clean rebuild, whole sign-off
     - 104,413
     - +75.4 (sign-off +81.1)
     - 0
     - +3.5 (FF), +3.6 in sign-off
     - 307
     - 0 (sign-off deck, 111 windows)
     - 17,588
   * - r14_release_1_3
     - release 1.3 RTL
     - clean rebuild of r13's layout, SLVT clock root, whole sign-off and release bars
     - 104,410
     - +76.9 (sign-off +81.1)
     - 0
     - +4.8 (FF), +3.5 in sign-off
     - 307
     - 0 (sign-off deck, 111 windows)
     - 17,588
   * - r13_release_1_3, trial T13
     - release 1.3 RTL
     - global route, no setup repair at detailed placement
     - 104,997
     - +62.8
     - 0
     - -8.6 (FF, before the ECO stage)
     - 290
     - not run
     - 17,660
   * - r13_release_1_3, trial T14
     - release 1.3 RTL
     - global route, global placement's repairs kept virtual
     - 102,228
     - +18.5
     - 0
     - -12.0 (scan FF, before the ECO stage)
     - 238
     - not run
     - 17,485

   * - r15_r14_at_833ps
     - release 1.3 RTL
     - r14's routed layout timed at 833 ps, no flow
     - 104,410
     - -31.3
     - -1,144.8
     - +4.8 (FF)
     -
     -
     - 17,588
   * - r16_grade_1200_trials, trial T15
     - release 1.3 RTL
     - global route at 833 ps with the flow of release 1.3
     - 105,902
     - -22.5
     - -73.5
     - -11.6 (FF, before the ECO stage)
     - 351
     - not run
     - 17,731
   * - r16_grade_1200_trials, trial T18
     - release 1.3 RTL
     - final views, SLVT clock gates after the tree
     - 106,500
     - +3.8
     - 0
     - +4.8 (FF)
     - not kept
     - 0 (router)
     - 17,751
   * - r16_grade_1200_trials, trial T22
     - release 1.3 RTL
     - final views, SLVT clock gates from a trial tree
     - not kept
     - -6.6
     - -15.0
     - +4.8 (FF)
     - not kept
     - 0 (router)
     - not kept
   * - r17_release_1_4_first
     - release 1.3 RTL
     - clean build at 833 ps (T25); 1.2 GHz sign-off stopped on the scan
       enable tree's slew
     - 106,242
     - +3.7 at 833 ps, +57.6 at 943 ps
     - 0
     - +4.8 (FF)
     - 356
     - not reached
     - 17,718
   * - r18_release_1_4
     - release 1.3 RTL
     - clean build at 833 ps with the scan enable repair, sign-off at both
       grades
     - 106,242
     - +3.7 at 833 ps, +57.6 at 943 ps
     - 0
     - +4.8 (FF)
     - 356
     - in the run record
     - 17,718
   * - r19_release_1_5_first
     - release 1.5 RTL, two repairs
     - clean build at 833 ps; own power check failed the idle ratio at
       both grades, stopped before sign-off
     - 107,510
     - +5.3 at 833 ps, +56.3 at 943 ps
     - 0
     - +4.4 (FF)
     - 205
     - not reached
     - 17,865
   * - r20_release_1_5
     - release 1.5 RTL, two repairs
     - clean build at 833 ps with the leakage step, sign-off at both
       grades
     - 107,510
     - +6.2 at 833 ps, +57.2 at 943 ps
     - 0
     - +4.8 (FF)
     - 205
     - 0 on 111 windows
     - 17,865
   * - r21_three_repairs
     - release 1.5 RTL, three repairs
     - clean build at 833 ps; own clock budget check failed the latency,
       stopped before sign-off
     - 106,421
     - +8.5 at 833 ps, +62.1 at 943 ps
     - 0
     - +4.7 (FF)
     - 191
     - not reached
     - 17,787
   * - r22_root_move
     - release 1.5 RTL, three repairs
     - clean build at 833 ps with the root buffer move; 1.2 GHz sign-off
       failed hold at FF on one input
     - 106,841
     - +6.1 at 833 ps, +57.1 at 943 ps
     - 0
     - +4.4 (FF)
     - 206
     - 0 on 111 windows
     - 17,811
   * - r23_release_1_5
     - release 1.5 RTL, three repairs
     - clean build at 833 ps with the input hold margin; 1.2 GHz sign-off
       failed the slew of one pin
     - 106,924
     - +5.8 at 833 ps, +56.8 at 943 ps
     - 0
     - +4.4 (FF)
     - 206
     - 0 on 111 windows
     - 17,816
   * - r24_release_1_5
     - release 1.5 RTL, three repairs
     - release run: clean build at 833 ps with the move of hold cells over
       a slew limit, sign-off at both grades
     - 106,924
     - +5.8 at 833 ps, +56.8 at 943 ps
     - 0
     - +4.4 (FF)
     - 206
     - 0 on 111 windows
     - 17,816

Area for a placed run is the standard-cell area after global placement, and
for a synthesis run the synthesis estimate. Overflow is the global router's
total of tracks over the capacity left after the 25% adjustment, summed over
gcell edges, at the end of its first routing; no edge was short of real
tracks in any run, and the detailed router cleared each. The logs of r06 to
r08 had been overwritten, so each was rebuilt from its commit (``573efbc``,
``8b45fa3`` and ``b72e50d``) in a scratch folder, and reproduced its record's
cell count and flow slacks exactly before the figure was read. DRC is the
sign-off command's count where it ran; for r06 only the detailed router's
own count exists. Runs r02 and r03 were made from
scratch folders with the committed stage scripts; r03's synthesis setting
was then committed.
