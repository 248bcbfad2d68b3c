Run 009: wider bank channel, no global-route overflow
=====================================================

The flow of commit ``06776f9`` from floorplan to GDS (3.5 minutes with 4
threads) and the full sign-off on it with ``--record`` (25 minutes). The
sign-off reads ``SIGNOFF PASS``.

Cause and fix
-------------

Run 008 went into detailed routing with 7 tracks of global-route overflow
at 6 gcell edges. All of them were horizontal edges in the 2.4 um channel
between the mixed buffer's two banks, at the two outer pin faces, where the
channel's gcells were full. The banks of each 2 x 2 block now stand two
macro steps apart, which leaves a 4.56 um channel, and the global route has
no overflow before or after its repair. The same change at the mode buffer
keeps the two blocks alike. The flow was tried first in a separate build
folder, and ``make final`` then gave a final DEF with the same checksum in
the project's own build.

Figures
-------

==================  ======  ======  =====  =====  ========  ===  ======
Stage               Cells   Util.   Setup  Hold   Overflow  DRC  SLVT
==================  ======  ======  =====  =====  ========  ===  ======
place               --      --      +25.5  --     --        --   --
cts                 91,491  67.5%   -9.3   +10.0  --        --   26.0%
global route        91,491  67.5%   -16.1  +2.3   0         --   26.0%
repaired            93,402  67.8%   -16.1  +10.0  0         --   27.4%
routed, extracted   93,402  67.8%   +13.3  +7.5   --        0    27.4%
eco                 93,402  67.8%   +13.3  +7.5   --        0    22.0%
==================  ======  ======  =====  =====  ========  ===  ======

Cells include taps; slack is in ps from the flow's own timing. The ECO
brought SLVT back to 22.00% with 4,701 swaps and repaired 9 slew
violations on the test input trees, with 2 nets routed again and no marker.

The sign-off::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst gen_lane[1].u_mix_lane.quotient_re[15]$_DFF_P_/SE 0.3063 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
            setup/func/SS: 0.010922 ns, scan_in[3] to u_apb_regs.u_sync_acknowledge.q$_DFF_P_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.7844 %, drop/VSS: 2.2904 %
    PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20 in control logic)
    SIGNOFF PASS fno_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ==============  ==============
Figure              Run 008         Run 009
==================  ==============  ==============
overflow            7 tracks        0
setup at SS         +22.6 ps        +10.9 ps
hold at FF          +6.2 ps         +7.2 ps
drop VDD / VSS      1.78% / 2.29%   1.78% / 2.29%
power               141.3 mW        140.7 mW
wire length         684,117 um      679,048 um
placed cells        85,218          87,269
cell area           13,378 um2      13,556 um2
==================  ==============  ==============

The worst setup path is now the functional-mode scan input of a chain head
in the APB registers. The tile took about 2,000 more repair cells than in
run 008, most of them before the clock tree, where setup stood at -9.3 ps.

The project's checks on the final layout: scan flush through 16 chains
(15,713 flip-flops), accumulate loop at SS (add loop +83.9 ps) and FF
(+37.5 ps), SLVT 22.00% of 87,285 cells, clock report at SS, TT and FF
(skew 20.1, 17.3 and 17.0 ps, SRAM lead 55.5 ps at FF and 102.4 ps at SS),
the four-state reset check on the routed netlist and the hand-off views
check. All pass.
