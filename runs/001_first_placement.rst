Run 001: first placement at full size
=====================================

Commit ``992d888``, ``make place check-floorplan`` with 8 threads, 51 s from
the RTL to the placed database.

The first synthesis of the whole RTL gave 73,282 cells at 8 lanes: 57,341
logic cells, 15,724 flip-flops, 201 clock gates and the 16 macros. Both FFT
engines hold most of it (19,800 and 21,200 cells with their cores), the
eight lanes about 2,800 cells each. Synthesis at 4 and 2 lanes gave 63,456 and
57,242 cells, so 8 lanes is the setting nearest the 84,000-cell estimate and
well inside the machine's fit of about 110,000.

The floorplan sized the core at 284.364 x 201.960 um (1.408:1) for 10,988 um2
of cells and 25,193 um2 of macros at 63%. Scan swapped 15,713 flip-flops and
kept 11 plain (the first stages of the synchronizers and the two reset
synchronizers). The 16 chains hold 982 or 983 flip-flops.

After placement and repair at the slow corner, with scan flip-flops, clock
gates, 5% derates and 21 ps of uncertainty, but ideal clocks::

    worst slack max 22.32
    tns max 0.00
    Design area 37959 um^2 66% utilization.

The worst path runs from a twiddle register of the inverse core's stage 1
through the 18 x 16 partial products into a product register (647 ps of a
669.7 ps budget). The next paths are the same multiply in the forward core.

The placed design has 77,665 standard cells besides taps and the macros, of
which 15,619 (20.1%) are SLVT. ``check_floorplan`` passed every rule.

Not checked in this run: the clock tree, hold, routing and anything after it.
