Runs 007 and 008: denser supply straps, scan-enable slew, sign-off pass
=======================================================================

Run 007 is the flow of commit ``acef9f8`` from floorplan to GDS with the
M8 supply straps doubled, and the full sign-off on it. Run 008 adds the
ECO repair of the test input trees (commit ``81ed8d3``) and the full
sign-off with ``--record``, which reads ``SIGNOFF PASS``. Each flow took
about 3.5 minutes with 4 threads, each sign-off 23 minutes.

Causes and fixes
----------------

- The drop on VSS was 3.73% at the west row-bin macro in run 005. Its
  current runs about 33 um along M8 to the nearest VSS feed point, and M8
  has 0.4 ohm a square in the drop analysis. The straps were 1.6 um wide,
  one every 20 um for each rail. A width of 4 um stopped the floorplan at
  the layer's greatest width of 2 um (PDN-0107), so the straps are now 2 um
  wide and one every 10 um for each rail, 2.5 times the cross-section. The
  feed points stay at the same M9 crossings, 140 a rail.
- Run 007's sign-off passed the drop but failed ``electrical``: 7
  scan-enable pins in the inverse engine reached 0.41 ns against the
  0.32 ns slew limit at SS, in both modes. The flow's constraints hold
  ``scan_en`` and ``test_mode`` constant by case analysis, so their trees had
  no slew in timing, and neither the flow's count nor its repair saw them.
  Run 003's tree stayed under the limit only by its placement. The ECO
  stage now lifts the case while it counts and repairs the limits, and sets
  it again for timing.

Figures
-------

==================  ======  ======  =====  =====  =========  ===  ======
Stage               Cells   Util.   Setup  Hold   Overflow   DRC  SLVT
==================  ======  ======  =====  =====  =========  ===  ======
place               --      --      +16.9  --     --         --   --
cts                 89,704  67.2%   +2.2   +9.9   --         --   17.5%
global route        89,704  67.2%   -3.6   +3.5   3 tracks   --   17.5%
repaired            91,342  67.5%   -3.6   +10.0  7 tracks   --   24.3%
routed, extracted   91,342  67.5%   +10.1  +8.8   --         0    24.3%
eco (run 008)       91,343  67.5%   +10.1  +8.8   --         0    22.0%
==================  ======  ======  =====  =====  =========  ===  ======

Cells include taps; slack is in ps from the flow's own timing. The
overflow is over the adjusted capacity, at 6 gcell edges by the mixed
buffer's pin faces, all with free tracks, and detailed routing left no
marker. The ECO counted the 7 slew violations, added one buffer, routed 5
nets again with no marker and counted 0 after.

The sign-off, run 007 and run 008::

    run 007  FAIL  electrical   11 of 13 items passed
               fail slew/func/SS: 7 pins over; worst u_inv_engine.core_in_re[15]$_DFF_P_/SE 0.4135 ns (at most 0.32)
             PASS  ir           2 of 2 items passed
    run 008  PASS  electrical   13 of 13 items passed
               slew/func/SS: 0 pins over; worst u_tile_ctrl.cfg_out_shift[4]$_SDFFE_PP0P_/SE 0.293 ns (at most 0.32)
             PASS  ir           2 of 2 items passed
             PASS  slack        42 of 42 items passed
             PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20 in control logic)
             SIGNOFF PASS fno_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ==================  ==================
Figure              Run 005             Run 008
==================  ==================  ==================
drop VDD            2.88% (20.1 mV)     1.78% (12.5 mV)
drop VSS            3.73% (26.1 mV)     2.29% (16.0 mV)
setup at SS         +11.6 ps            +22.6 ps
hold at FF          +8.2 ps             +6.2 ps
power               140.7 mW            141.3 mW
wire length         679,546 um          684,117 um
placed cells        85,668              85,218
==================  ==================  ==================

The worst VSS point is still the west row-bin macro, and the worst VDD
point a weight-staging macro at the north edge. Power includes 100.1 mW of
macros, which is the Liberty's figure plus the estimates of the
specification, so the drop rests on those estimates.

The project's checks on the final layout of run 008: scan flush through 16
chains (15,713 flip-flops), accumulate loop at SS (add loop +119.3 ps) and
FF (+38.2 ps), SLVT 22.00% of 85,234 cells, clock report at SS, TT and FF
(skew 19.8, 18.6 and 17.4 ps, SRAM lead 56.0 ps at FF), the four-state
reset check on the routed netlist, and the hand-off views check. All pass.

Not checked
-----------

The global-route overflow was not driven to zero before detailed routing.
The drop rests on estimated macro power, and only the static drop is
judged.
