Run 002: first clock tree and route
===================================

The flow of commit ``7c3c31b`` from the netlist of run 001 to GDS, with 4
threads, in about 4 minutes. The sign-off's ``slack``, ``electrical`` and
``clocks`` groups were run on the final layout.

Clock tree
----------

The SRAM clock pins are taken off the tree builder and get a branch of their
own. From the two trees alone the SRAM branch led the register clock by only
18.9 ps at the fast corner, so four delay buffers were put ahead of the
register tree. After routing and extraction::

    route: extracted, slow corner, register clock 341.4 ps mean, 330.6 to 369.6 ps (skew 39.0 ps), SRAM clock 202.2 to 217.2 ps, SRAM lead 124.2 ps
    route: extracted, fast corner, register clock 206.9 ps mean, 198.1 to 229.0 ps (skew 30.9 ps), SRAM clock 127.9 to 141.3 ps, SRAM lead 65.6 ps

The lead meets the 45 ps needed at the fast corner (DR-5). It is about 120 ps
at the slow corner, not the 80 ps of the plan, because the SRAM branch has
more wire than the register tree and scales less between corners. The paths
into the SRAMs still meet.

Routing
-------

At global route the stock 0.25 reserve on every layer left 49 to 86 tracks
over capacity, mostly on M6 above the macro blocks. With a lower reserve on
M2, M4 and M6 one gcell edge stayed one track over the reserved capacity and
none over the real one. Detailed routing left 24 markers, all between macros
that touch (the back-to-back 256x256 columns stand 0.01 um apart, the
weight-staging macros abut). Hold repair added about 7,700 buffers.

Sign-off lines
--------------

======  ====  ==========  =========
Mode    Cor.  Setup (ps)  Hold (ps)
======  ====  ==========  =========
func    SS    +1.7        +23.6
func    TT    +109.6      +15.4
func    FF    +168.5      +8.1
shift   SS    +4,785.8    +23.6
shift   FF    +4,816.4    +8.1
======  ====  ==========  =========

``electrical`` passed 13 of 13, ``clocks`` 16 of 16 (clock-pin slew 39.5 ps
at the typical corner, port skew 10.6 ps, skew 40 ps). The worst setup path
runs from ``scan_in[4]`` to the scan input of an APB flip-flop that starts a
chain. In the functional mode that input is deselected, but the port budget
counts from the mean core clock arrival (about 380 ps late), and the bound
between the clocks ignores latency, so the path keeps only about 48 ps for the
port buffer and the wire.

Open after this run
-------------------

- 24 router markers between touching macros.
- The SLVT share was 26.8% after routing, against the limit of 25%
  (``scripts/slvt_share.py``).
- Five trunk buffers of the clock tree see more than 60 ps of slew at the
  typical corner (worst 74.9 ps, ``scripts/clock_report.tcl``); the register
  clock pins peak at 33.3 ps.
