Runs
====

Each row is one flow run of a level at full size, on the commit named. Timing is at SS (0.63 V, 100 C) with 5% derates, 30 ps uncertainty, scan flops in and ideal clocks, read after detailed placement. Overflow is the global placer's congestion estimate (share of tiles over capacity). No run has reached the clock tree, routing or DRC yet, so those columns are empty.

=========  ==========  =======  ===============  ========  ========  =========  ========  ===  ===========  ======
run        level       commit   stage reached    WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC  utilization  cells
=========  ==========  =======  ===============  ========  ========  =========  ========  ===  ===========  ======
place 1    aft_slice   397d98d  detailed place   -290      -542      -9.5       8.35%     \-   55.6%        67,934
place 2    aft_slice   4ce64ff  detailed place   -158      -102      -8.6       5.27%     \-   54.9%        66,467
place 3    aft_slice   6550dd3  detailed place   -35.4     -1.2      -8.9       3.35%     \-   53.7%        61,890
place 1    aft_top     4ce64ff  detailed place   -198      -1.0      +17.9      0.5% [1]  \-   75.6% [2]    60,423
=========  ==========  =======  ===============  ========  ========  =========  ========  ===  ===========  ======

[1] Tiles at 1.16 in the top 0.5%; the 63% that read as overflowed lie over the slices, which block M2 to M6. [2] The slices count as macros. The top's figures are in the functional mode's constraints (``constraints/aft_top_func.sdc``), read on the database of ``make top-place``, which used the slice views of an earlier slice placement. The flow's own report (``aft_top_place.txt``) times the flow constraints, in which ``scan_en`` is a 1.25 ns input, and reads -314 ps.

Records: ``slice_place_1.rst``, ``slice_place_2.rst``, ``top_place_1.rst``. The pictures ``aft_slice_place.png`` and ``aft_top_place.png`` are written by ``make slice-report`` and ``make top-report`` (placement with the congestion map) and reduced with ImageMagick (``convert -resize 480x -colors 48``) before they are committed. The report excerpts ``aft_slice_place.txt`` and ``aft_top_place.txt`` are written by the same targets.
