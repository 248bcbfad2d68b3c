Run 025: release 2.1 trial layouts
==================================

Each lever was tried on a scratch build from the release 2.0 spare stage
(``build/fno_tile_1g6/spare``), with the stage scripts of ``grade21/flow``
at the time and 4 threads. A layout through its final stage took 4 to 6
minutes without the recovery stage and about 20 minutes with it. Cells are
the sign-off's placed cells (no fill, decaps, taps or macros). The sign-off
figures come from ``signoff run`` on copies of the configuration that name
the trial's DEF, either whole or with ``--only slack,electrical``.

=====  ==============================================  =======  =====  ======  ==================================
Trial  Change                                          Cells    Hold   SLVT    Result
=====  ==============================================  =======  =====  ======  ==================================
T1     chains stitched again on the tree, release      90,812   1,491  22.99%  sign-off setup +20.2, hold +7.7
       2.0's margins (10 ps setup and hold)
T2     tree setup margin 24.3 ps (5 ps plus the        91,847   1,476  22.99%  global routes -14.8 ps against
       spread near the sign-off's worst), routed                               -12.3 in T1; dropped
T3     margins from the flow-side spread               89,861   1,429  23.00%  full sign-off: 29 pass, setup
                                                                               +13.9, hold func +7.9, shift
                                                                               +3.0, 163.43 mW; floorplan
                                                                               check failed (lockup latch
                                                                               upsized to DLLx3)
T4     T3 with flip-flops held at ``SDFHx1``           93,537*  1,422  22.65%  3,381 more cells on the tree;
       through the repairs                                                     dropped
T5     T3 with no setup repair on the tree             --       --     --      global routes -24.3 ps after
                                                                               repair, detailed routing
                                                                               refused; dropped
T6     T3 with no SLVT ceiling in the repairs          90,535*  1,419  29.95%  no fewer cells; dropped
T7     T3 with the lockup latches kept (flow)          90,576   1,458  22.99%  all grade checks pass
T8     T7 with the recovery stage (SLVT and            90,576   1,458  6.87%   full sign-off: 29 pass, setup
       flip-flops)                                                             +0.6 at SRAM write data, hold
                                                                               +8.1 / +5.9, 162.63 mW
T9     T8 with the SRAM inputs' own guard in the       90,577   1,459  6.88%   sign-off setup +5.3, hold +6.8
       recovery and the ECO                                                    in func and +5.7 in shift mode
T10    sink clusters up to 80 um, recovery, ECO        89,382   1,589  7.00%   sign-off setup +1.3 (mode
                                                                               buffer to broadcast), hold +9.2
=====  ==============================================  =======  =====  ======  ==================================

Cells marked * are at the tree stage. T7 and T9 are the flow as committed
but for the recovery's group check, which the flow later made stricter.

Clock tree variants
-------------------

On the placed tree of T3, the flow's power estimate at the slow corner
(``report_power``, default data activity), its clock group:

=============================================  =======  ========  ===========  ========
Tree options (with ``-max_skew 35``)           Buffers  Clock mW  Skew FF, ps  Cells*
=============================================  =======  ========  ===========  ========
grade's (default clusters)                     795      9.11      26.3         90,156
``-sink_clustering_size 40``                   946      9.49      21.8         90,883
``-sink_clustering_size 16``                   1,386    11.0      18.0         89,768
``-sink_clustering_max_diameter 80``           932      10.3      17.7         89,359
buffers up to ``BUFx8``                        1,491    9.57      22.8         90,953
=============================================  =======  ========  ===========  ========

Recovery
--------

On T7's routed layout the first recovery returned 14,629 of 20,819 SLVT
cells to LVT and downsized 328 flip-flops, rerouting their 1,231 nets. The
flow then read setup +5.7 ps after the ECO, and the sign-off +0.6 ps, on
the write data of the weight SRAMs (``beat_half`` through two inverters on
25 fF nets to ``wd_in``). The flow read that path 11.6 ps better than the
sign-off, more than the 9.0 ps seen on release 2.0, so the ECO repairs the
SRAM inputs against 11.6 ps more setup uncertainty and the recovery keeps
them 9.0 ps above its guard.

A second recovery script, which also downsized logic and removed hold and
repair buffers where the paths through them kept their bounds, was run on
release 2.0's routed layout: it removed 1,098 buffers (865 hold, 233
repair), downsized 1,239 cells and returned 12,829 SLVT cells to LVT (8.68%
SLVT), but the flow's setup fell from 7.6 to 6.1 ps on a path that it did
not touch (clock arrivals and rerouted neighbours), and it was not signed
off. It is not part of the flow.

The ECO's setup repair stopped at 2.2 ps against its 6.1 ps margin on T10,
because the repair weighs area against slack. With a higher worth of slack
it reached 5.2 ps on T9.
