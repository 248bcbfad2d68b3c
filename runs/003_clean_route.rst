Run 003: clean route, SLVT recovery and clock slew
==================================================

The flow of commit ``6a326c8`` from floorplan to GDS in 3 minutes with 4
threads, with the sign-off's ``slack`` and ``electrical`` groups and the
project's own checks on the final layout.

Causes and fixes
----------------

- The 24 router markers of run 002 all came from touching M1 to M4
  obstructions of neighbouring macros. Macros now keep at least 0.2 um apart
  on the site grid, and the markers are gone.
- The repairs before detailed routing raised SLVT from 20.6% at synthesis to
  27.8%. The ECO stage now swaps SLVT cells back to LVT on the routed
  database, highest slack first, down to 22%. The two flavours have the same
  layout, so nothing is rerouted. A swap is undone where a path through the
  cell would drop below 15 ps of setup slack or its output slew would pass
  250 ps.
- The remaining global-route overflow sat at the pin faces of the mixed
  buffer and above the macro blocks on M6. The VDD and VSS M6 straps now sit
  half a pitch apart, each macro's pin edge lies just inside a gcell, a
  2.16 um channel separates the two banks of each 2 x 2 block, and M6 keeps
  no routing reserve.
- The tree builder's slew bound acts only at register clock pins, so clock
  gates and trunk buffers reached about 100 ps at SS. A 55 ps clock-path
  limit now holds every clock pin.
- The head flip-flop of each chain is moved beside its ``scan_in`` pin, which
  took the functional-mode scan input path from +1.7 to +22 ps.

Figures
-------

==================  ======  ======  =====  =====  ========  ===  ======
Stage               Cells   Util.   Setup  Hold   Overflow  DRC  SLVT
==================  ======  ======  =====  =====  ========  ===  ======
place               --      --      +24.4  --     --        --   --
cts                 90,132  67.2%   +1.1   +10.0  --        --   22.4%
global route        90,132  67.2%   -6.4   +0.2   0         --   22.4%
routed, extracted   91,793  67.5%   -2.7   +7.9   --        0    27.8%
eco                 91,793  67.5%   +0.9   +7.9   --        0    22.0%
==================  ======  ======  =====  =====  ========  ===  ======

Cells include taps; slack is in ps from the flow's own timing (SS setup, FF
hold). The clock tree after routing has 18.5 ps of skew and 334 ps of
insertion at SS (14.9 and 200 ps at FF), and the SRAM branch leads by
105.2 ps at SS and 57.8 ps at FF.

The sign-off's timing on the final layout::

    PASS  slack        42 of 42 items passed
    figures: period_ns=0.714 setup_slack_ns=0.011586 hold_slack_ns=0.008204

The project's checks on the final DEF: SLVT 22.00% (18,850 of 85,684
cells); clock report at TT worst slew 42.7 ps, skew 15.6 ps; SRAM lead
58.3 ps at FF and 106.2 ps at SS; the accumulate-loop report passes at SS
(1,032 paths) and FF; the floorplan check passes.

Open after this run
-------------------

- The same settings gave one global-route edge at exactly its capacity in an
  earlier run, so overflow can come back; the detailed router was clean every
  time.
- The flow's own setup figure after the ECO (+0.9 ps) is thin, on the
  inverse core's twiddle multiply, and moves by about 10 ps between runs.
- The 0.57 um gcell that the macro alignment uses is typed in, not derived.
