Run 018: trial metal-only change on release 1.3
===============================================

A trial, not a release. It shows that a late fix can be made from the spares
of release 1.3 by metal and via changes alone. ``make trial`` ran it on a
copy of the run 017 layout, in ``build/fno_tile_trial/``.

Planted change
--------------

``tests/spare/trial_rtl.patch`` adds a sticky access-error bit to
``apb_regs``: ``STATUS[6]`` is set by an access that ends with
``apb_pslverr``, cleared by writing 1 to it, and cleared by the APB reset.
That is one register and a few gates. ``tests/spare/trial_bench.patch`` adds
the ``access_error`` run, which fails on the release 1.2 RTL (``make
trial-bench-release``)::

    BENCH FAIL after a read of unmapped 0x7FC: STATUS reads 00000002, bit 6 expected 1

and passes on the trial RTL (``make trial-bench``).

Change lists
------------

The list is made against the layout's own netlist, written from the release
1.3 final DEF, because release 1.2's resynthesized netlist names its gates
otherwise (DR-41). The lists are ``netlist.patch`` and ``spare.patch`` in
``build/fno_tile_trial/patch/``. ``scripts/eco_patch.py``'s random test of 4,096 patterns
left the ``STATUS`` read path as released, and the proof of that list
against the trial RTL failed on ``apb_prdata[6]``, so every cone of up to 22
inputs is compared on all patterns (DR-42).

========================  ============  ===========
Cell                      Full library  Spares only
========================  ============  ===========
``DFFHQNx1``, ``SDFHx1``  1             1
``AND2x2``                2
``AND3x1``                4             6
``AO21x1``                1
``AO332x1``               1
``AO33x2``                1
``AOI22x1``                             1
``INVx1``                 5             6
``NAND2x1``               1             3
``NOR2x1``                              3
``OR2x2``                 1             2
``OR4x1``                 1
total                     18            22
========================  ============  ===========

Both lists rewire ``read_flop[6]/D`` and leave two released cells
(``rebuffer1814`` and ``u_apb_regs._404_``) without loads. Six cells of the
full-library list have no spare. The proof of the spare-only list against
the full-library one, as netlists with the register paired, passed, and a
copy with one ``NAND2`` made a ``NOR2`` failed. Release 1.1's own list fails
the spare test on 42 of its 124 cells (38 ``DFFHQNx1``, three ``OR4x1`` and
an SLVT inverter), while its ``AO32`` gates are spares.

On release 1.2, which has no spares, the stage stopped before any change
(``make test-metal-eco-release``)::

    metal_eco: missing 1 of AOI22x1_ASAP7_75t_R, 1 in the patch and 0 free
    metal_eco: missing 1 of SDFHx1_ASAP7_75t_L, 1 in the patch and 0 free
    metal_eco: missing 2 of OR2x2_ASAP7_75t_R, 2 in the patch and 0 free
    metal_eco: missing 3 of NAND2x1_ASAP7_75t_R, 3 in the patch and 0 free
    metal_eco: missing 3 of NOR2x1_ASAP7_75t_R, 3 in the patch and 0 free
    metal_eco: missing 6 of AND3x1_ASAP7_75t_R, 6 in the patch and 0 free
    metal_eco: missing 6 of INVx1_ASAP7_75t_R, 6 in the patch and 0 free
    metal_eco: stopped before any change, 22 patch cells have no free spare

Layout
------

On the copy of release 1.3::

    metal_eco: u_apb_regs.access_error$_SDFFE_PP0P_ on spare_x01_y05_sdfh_1, 15.3 um from the centre of its 1 connections at (2.46, 81.14)
    metal_eco: u_apb_regs.access_error$_SDFFE_PP0P_ clocked from clknet_leaf_2_apb_pclk of apb_pclk, now 16 pins
    metal_eco: rebuffer1814 (INVx1_ASAP7_75t_R) left in place, inputs tied in spare_x00_y02
    metal_eco: u_apb_regs._404_ (AO32x2_ASAP7_75t_R) left in place, inputs tied in spare_x00_y02
    metal_eco: round 1, 0 router DRC violations
    metal_eco: 22 spares used, 0 of them as hold delay
    metal_eco: 967 spares left free, 0 router DRC violations

The new flip-flop joined chain 4 ahead of ``read_flop[9]``, in the chain's
APB part before its lockup latch. No path of the change was short of hold,
so no spare buffer was connected. The hold step was seen at work on an
earlier release 1.3 layout (62 clusters) with a hand-written patch, where
two spare ``BUFx2`` went in front of a new flip-flop's ``D`` (16.4 ps short
of the margin, then 4.9 ps, then met). That layout is no longer built.

The first trial run put the new flip-flop ahead of chain 3's head, whose
scan input passes the port buffer and a release 1.2 hold delay. The head
test followed one buffer, as release 1.1's did, and now follows any (DR-44).

Checks
------

``signoff run signoff/fno_tile_trial.toml --only frozen,routing,slack``::

    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      5 of 5 items passed

``frozen`` kept ``base_layers``, ports, pins, pin order and outline against
the release 1.3 final DEF: 0 cells added, removed, resized or moved, and 60
nets rerouted, the nets that the change connects anew.

=================  ==========  ==========  ==========  ==========
Slack              func SS     func FF     shift SS    shift FF
=================  ==========  ==========  ==========  ==========
setup              +13.70 ps   +200.8 ps   +4.709 ns   +4.838 ns
hold               +26.9 ps    +7.9 ps     +26.9 ps    +7.9 ps
=================  ==========  ==========  ==========  ==========

With the trial's list of the 967 spares still free, the floorplan check and
both scan flushes pass (``make trial-checks``)::

    PASS spare_list: 967 spares in build/fno_tile_trial/final/spares.csv
    PASS scan_cover: 15752 scan flops, 0 in no chain, 101 spare flops left out
    PASS scan_balance: 16 chains of 982 to 1021 flops
    scan flush: PASS 16 chains, 15752 scan flops, 1085 cycles at 10 ns

The chains stay within 4.0% of each other. The floorplan check reads each
chain's parts by clock, so the new ``apb_pclk`` flip-flop in chain 4's APB
part passes, and shift hold at FF is +7.9 ps.

The project's equivalence check proves the trial's final netlist equal to
the trial RTL with ``scan_en`` at 0 (``make equivalence-trial``), in 22 s.

The ``access_error`` run passes on the trial's final netlist in Verilator,
with the kit's cell models for the RVT cells and models made from Liberty
for the others (``make trial-gate-bench``), as it does on the trial RTL.

``make trial`` took about 50 minutes, most of it in the bench builds.
