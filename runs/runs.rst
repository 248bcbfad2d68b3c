Runs
====

One row for each run that decided something. Slack is in ps at the slow
corner (setup) or the fast corner (hold); area is the standard-cell and macro
area in um2. The ECOs of releases 1.1 to 1.3 route only the nets that they
change, so they have no global-route overflow figure. From run 020 on, the
rows are the 1.60 GHz grade's, at 625 ps; run 020 times the release 1.3
layout at that period. Run 025's slacks are the worst seen over its trials.

=====  =======  ==========  =====  ======  ======  ========  =====  ======  ==============================
Run    Commit   Stage       WNS    TNS     Hold    Overflow  DRC    Area    Record
=====  =======  ==========  =====  ======  ======  ========  =====  ======  ==============================
001    992d888  placement   +22.3  0       --      --        --     37,959  :doc:`001_first_placement`
002    7c3c31b  route       +1.7   0       +8.1    1 edge    24     --      :doc:`002_first_route`
003    6a326c8  route       +11.6  0       +8.2    0         0      --      :doc:`003_clean_route`
004    6a326c8  sign-off    +11.6  0       +8.2    0         0      38,610  :doc:`004_first_full_signoff`
005    6a326c8  sign-off    +11.6  0       +8.2    0         0      38,610  :doc:`005_full_signoff`
006    6a326c8  sign-off    +11.6  0       +8.2    0         0      38,610  :doc:`005_full_signoff` (open: ir)
007    acef9f8  sign-off    +22.6  0       +6.2    7 tracks  0      38,571  :doc:`007_grid_and_signoff_pass` (fail: electrical)
008    81ed8d3  sign-off    +22.6  0       +6.2    7 tracks  0      38,571  :doc:`007_grid_and_signoff_pass` (pass)
009    06776f9  sign-off    +10.9  0       +7.2    0         0      38,749  :doc:`009_bank_channel` (pass)
010    2fe6445  timing      +8.7   0       +7.8    1 track   0      38,649  :doc:`010_shift_timing` (pass)
011    f1991d9  sign-off    +8.9   0       +7.9    1 track   0      38,657  :doc:`011_closure_signoff` (pass)
012    72d1cb2  release     +8.9   0       +7.9    1 track   0      38,657  :doc:`012_release` (pass)
013    75289c0  ECO 1.1     +8.7   0       +7.5    --        0      38,700  :doc:`013_release_1_1_eco` (pass)
014    3db46ec  release     +8.7   0       +7.5    --        0      38,700  :doc:`014_release_1_1` (pass)
015    9089207  ECO 1.2     +13.9  0       +7.9    --        0      38,702  :doc:`015_release_1_2_eco` (pass)
016    9089207  release     +13.9  0       +7.9    --        0      38,702  :doc:`016_release_1_2` (pass)
017    b78ff91  spares 1.3  +13.7  0       +7.9    --        0      38,829  :doc:`017_release_1_3_spares` (pass)
018    85ebd4d  trial       +13.7  0       +7.9    --        0      38,829  :doc:`018_trial_metal_only` (pass)
019    85ebd4d  release     +13.7  0       +7.9    --        0      38,829  :doc:`019_release_1_3` (pass)
020    5b5d244  gap list    -75.3  -54826  +7.9    --        0      38,829  :doc:`020_grade_gap_list` (1.3 at 625 ps)
021    348a7d7  grade       +7.6   0       +10.1   0         0      39,827  :doc:`021_grade_layout` (flow figures)
022    348a7d7  sign-off    +6.7   0       +7.0    0         0      39,827  :doc:`022_grade_signoff` (pass)
023    717cf10  release     +6.7   0       +7.0    0         0      39,827  :doc:`023_release_2_0` (pass)
024    399179b  breakdown   +6.7   0       +7.0    --        --     39,827  :doc:`024_breakdown_2_0` (release 2.0)
025    --       trials      +0.6   0       +3.0    0         0      --      :doc:`025_release_2_1_trials` (scratch builds)
026    611760e  sign-off    +6.7   0       +5.6    0         0      39,547  :doc:`026_release_2_1_signoff` (pass)
027    acde047  release     +6.7   0       +5.6    0         0      39,547  :doc:`027_release_2_1` (pass)
028    733e5b9  checks      +6.7   0       +5.6    0         0      39,547  :doc:`028_release_2_1_checks` (utilization open)
029    733e5b9  release     +6.7   0       +5.6    0         0      39,547  :doc:`029_release_2_1_signoff_checks` (2.1 open)
=====  =======  ==========  =====  ======  ======  ========  =====  ======  ==============================
