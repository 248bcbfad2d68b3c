Run 028: release 2.1 against the requirements' own checks
=========================================================

Release 2.0 and release 2.1 were laid out again with ``make grade`` and
``make r21`` (``THREADS=8``) at commit ``733e5b9``, which has the layout
scripts of ``acde047``. Both final DEFs came out at their recorded MD5s::

    build/fno_tile_1g6/final/fno_tile.def: OK
    4eb98d23f4d5768bee1095938c50cd65  build/fno_tile_1g6_r21/final/fno_tile.def

Three of the requirements' checks were then run on them: the floorplan check
at 63% starting utilization, the four-state reset simulation at the grade's
clock periods, and the sign-off's early check with each grade
configuration. Each was first seen to fail on a bad input.

Floorplan check at 63%
----------------------

The grade's floorplan check, which held 65% +-1% up to release 2.1, holds
63% +-1% as release 1.3's does. On release 2.1 it fails on that rule alone::

    FAIL utilization: 64.8% of a 57430 um2 core at the floorplan, target 63%
    floorplan check: 1 failed

The figure is the grade's floorplan DEF, which releases 2.0 and 2.1 share:
the cells of the synthesized netlist and the macros over the core of the
release 1.3 outline. Every other rule passes (outline 1.399:1, 16 macros,
halos, pin sides, 584 pins, routing layers M2-M7, 16 chains of 1,033 to
1,076 flip-flops). No layout change was made: the outline is frozen, and the
miss stands in ``signoff/pending`` as ``release_2.1_utilization``.

``scripts/listed_miss.py`` reads the check's log against that row::

    listed miss: OPEN release_2.1_utilization, 64.8% of a 57430 um2 core at the floorplan, target 63%

Run without the spare list, the same check also failed ``scan_cover`` (104
spare flip-flops in no chain), and the script refused that failure, which no
row lists::

    listed miss: FAIL scan_cover (16947 scan flops, 104 in no chain) has no row release_2.1_scan_cover in signoff/pending

``make test-listed-miss`` (8 cases, all passed) plants an unlisted rule, a
figure the row does not give, a figure that is only part of the row's, a
missing row, a missing or wrong failure count and a log with no FAIL line,
and sees each refused.

Four-state reset check
----------------------

The bench took its periods from ``constraints/release_2.0``. On the release
2.0 final netlist (``make grade-xcheck``, 21 s)::

    xcheck: clk period 625 ps, apb_pclk period 5000 ps
    xcheck: PASS stopped, act_tready 0 wgt_tready 0 res_tready 0 out_tvalid 0 out_tlast x busy x apb_pready 0 apb_pslverr x
    xcheck: PASS clocked, act_tready 0 wgt_tready 0 res_tready 0 out_tvalid 0 out_tlast 0 busy 0 apb_pready 1 apb_pslverr 0

The release 2.1 final netlist gave the same two lines. On a copy of it whose
``busy`` register (``u_tile_ctrl.busy$_SDFFE_PP0P_``) takes its own
inverted output, the clocked case failed with ``busy`` unknown at each of
its 200 checks::

    ERROR: tests/xcheck/xcheck_tb.sv:124: xcheck: busy is x at 61348, not 0
    FATAL: tests/xcheck/xcheck_tb.sv:206: xcheck: FAIL clocked, 200 unknown or wrong control outputs

The bench stops without periods (``xcheck: FAIL no clock periods``) and
where 12 APB cycles of reset would not cover 16 core cycles (tried with a
5,000 ps ``clk``).

Early check
-----------

``signoff run --early`` on the layouts of the tree stages, which hold the
placement and the final scan chains::

    signoff run signoff/fno_tile_1g6_r21.toml --early build/fno_tile_1g6_r21/cts/fno_tile.def
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL fno_tile_1g6_r21 (not signed off): 5 passed

    signoff run signoff/fno_tile_1g6.toml --early build/fno_tile_1g6/cts/fno_tile.def
    SIGNOFF PARTIAL fno_tile_1g6 (not signed off): 5 passed

Each took about 4.5 minutes. A copy of release 2.1's configuration whose
functional constraints end with one planted exception between two ports
that no path joins (``set_false_path -from [get_ports {scan_in[3]}] -to
[get_ports busy]``) failed, with exit 1::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at fno_tile_func.sdc:94
    SIGNOFF FAIL fno_tile_1g6_r21_planted (not signed off): 4 passed; failed: exceptions

Both grade runs print a note that the design description's flow SDC names
``constraints/release_1.2/fno_tile_func.sdc``, which the configurations'
modes do not list. The note fails nothing, and the description was left as
it is.

Release 2.1 checks
------------------

``make r21-checks`` on release 2.1 took 43 minutes beside two other builds
and exited 0::

      listed miss: OPEN release_2.1_utilization, 64.8% of a 57430 um2 core at the floorplan, target 63%
    release 2.1 checks: OPEN grade-check-floorplan
    release 2.1 checks: PASS grade-scan-flush
    release 2.1 checks: PASS grade-scan-flush-held
    release 2.1 checks: PASS grade-chain-balance
    release 2.1 checks: PASS grade-clock-report
    release 2.1 checks: PASS grade-slvt-share
    release 2.1 checks: PASS grade-spare-report
    release 2.1 checks: PASS grade-loop-report
    release 2.1 checks: PASS grade-xcheck

``make test-grade-xcheck`` with release 2.1's inputs passed, its planted copy
failing as above. With ``SIGNOFF_OPTIONS=--release`` the open floorplan
check fails the target::

    release 2.1 checks: OPEN grade-check-floorplan
    release 2.1 checks: FAIL, open checks under the release bars
