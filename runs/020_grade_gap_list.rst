Run 020: gap list of release 1.3 at 625 ps
==========================================

The release 1.3 final layout (run 017, DEF MD5 ``2ef1b3bf…``) was timed with
the 1.60 GHz grade's constraints (``constraints/release_2.0``) and the
parasitics that the release 1.3 sign-off extracted (SS and FF SPEF), in both
modes, setup at SS and hold at FF::

    make gap-list

The four runs of ``scripts/gap_list.tcl`` took about three minutes side by
side::

    gap list: setup func slow, 2020 failing endpoints, worst -75.3 ps, total -54826.1 ps
    gap list: hold func fast, 0 failing endpoints, worst 0.0 ps, total 0.0 ps
    gap list: setup shift slow, 0 failing endpoints, worst 0.0 ps, total 0.0 ps
    gap list: hold shift fast, 0 failing endpoints, worst 0.0 ps, total 0.0 ps

Only functional setup fails. The crossings, whose bounds follow the period,
pass at 625 ps, and so do every port but the streams. ``scripts/gap_classes.py``
grouped the 2,020 endpoints by the unit of the endpoint and the class of the
path; the table is in ``doc/plan.rst``
(Speed grade at 1.60 GHz).

The accumulate loop report on the same layout, with the grade's constraints
and the same parasitics (``make gap-loop-report``)::

    loop report: FAIL setup slow, 443 of 2163 paths below zero slack in control, broadcast;
      worst add 7.5 ps, control -62.8 ps, gate 205.0 ps, broadcast -73.3 ps, stall 149.4 ps
    loop report: PASS hold fast, 2163 paths; worst add 37.2 ps, control 50.5 ps, gate 77.0 ps,
      broadcast 40.2 ps, stall 63.1 ps

The add loop itself keeps 7.5 ps at 625 ps. The valid and first bits into
the accumulators and the broadcast register into the products miss by 63
and 73 ps.

``make test-gap-list`` sees the list refuse to time without the sign-off's
parasitics and the grouping refuse a file that is no gap list.
