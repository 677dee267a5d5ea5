=====================================================================
r21: release 1.5 with three repairs, register latency over its bound
=====================================================================

Run r21 built commit ``df34714`` in a clean clone with an empty build
folder (``make handoff gds check-power-sources check-pin-order THREADS=4``,
52 minutes). The commit adds the third repair of release 1.5 to the RTL of
r20: a start clears the stream's failed flag also against a MAC failure set
in the cycle of the ``STREAM_CTRL`` write. The flow was release 1.5's as in
r20. Timing closed at both grades, but the ``clk`` register latency at SS
came out at 373.1 ps, over the bound of 360 ps, and ``make checks
GRADE=1200`` failed that one check and passed every other. No sign-off ran
on r21. Three trials from r21's placement followed, and the third became a
step of the tree stage, which the release run r22 (its own record) built.

1. Figures
==========

The table gives the routed timing reports of r21 against r20
(``runs/timing_r21_excerpt.txt``), in ps.

======================== ============ ============
Figure                   r20          r21
======================== ============ ============
Setup SS, 833 ps         +6.2         +8.5
Setup SS, 943 ps         +57.2        +62.1
Hold SS                  +16.8        +14.9
Hold FF                  +4.8         +4.7
``clk`` latency SS       353.7        373.1
``clk`` skew SS          49.8         48.1
``clk`` latency FF       205.7        216.7
======================== ============ ============

Synthesis gave 92,315 cells, and the final layout holds 106,421 cells and
17,786.7 um2 of cell area (the final report), 957 hold cells and 1.23% SLVT
cells. The idle ratios were 10.22% at 1.06 GHz and 9.72% at 1.2 GHz, and
the quarter-load ratios 36.91% and 36.44% (``runs/power_r21_1060.rst`` and
``runs/power_r21_1200.rst``).

2. Cause
========

The clock reports break the mean register path into stages. Against r20,
the way from the port to the root buffer took 38.9 ps instead of 31.1 ps,
and the buffers 255.7 ps instead of 241.5 ps, with seven buffers on the
mean path instead of six.

::

   sink                 total   port    mux   root   leaf buffer   wire bufs gates
   r20 mean of registers 379.3  31.1    0.0   30.3   40.9  241.5   35.5    6    2
   r21 mean of registers 399.8  38.9    0.0   27.9   41.0  255.7   36.3    7    2

The tree builder left the root buffer at the die centre, (149.8, 93.7) um,
94 um from the ``clk`` port at (169.5, 0) on the south edge. The five
cells that it drives lie south of it, with their centroid at (149.2,
69.8) um. In r20 the root stood at (143.4, 67.0) um. The extra buffer level
follows from the tree builder's own choices on the new placement, which
the same flow settings gave, and was not traced further.

3. Trials
=========

Each trial started from r21's placement and ran the tree stage or the ECO
stage again, to the routed timing reports at 1.2 GHz. Figures are at SS in
ps, hold at FF.

===== ================================================ ======== ======= ======= ====== =========
Trial Change against r21                               Latency  Skew    Setup   Hold   Result
===== ================================================ ======== ======= ======= ====== =========
T1    ECO stage gives the cells of the tree's first    359.9    63.5    +4.4    +4.7   rejected
      two levels below the root their SLVT twins
T2    as T1, first level only                          367.1    56.6    +6.2    +4.7   rejected
T3    root buffer moved to the centroid of its loads   359.1    47.5    +6.1    +4.4   kept
      after the tree is built
===== ================================================ ======== ======= ======= ====== =========

The SLVT trunk took more delay off the branches without gates, which were
already the earliest (``u_aes_port.return_valid``), than off the rest, and
the ECO stage's skew trim could not close the spread again. The moved root
shortens the port's wire and leaves its own net about as long, so it takes
the same delay off every register. T3 meets the latency bound by 0.9 ps.
