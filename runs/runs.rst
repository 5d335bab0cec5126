.. ======================================================================
.. runs.rst: table of layout and synthesis runs
.. ======================================================================

=================================
Packet-Filter Stage Array: Runs
=================================

1 Table
=======

Each run that decided something is given in the table below, with its
record. Slack is at SS with 5% derates and 30 ps setup uncertainty; before
the clock tree it is with ideal clocks. A dash marks a figure that the stage
does not give yet. Up to release 1.2 every run is at 941 ps; from run
grade-budget-1 on, a sign-off row names its level and grade (``g1200`` at
833 ps, ``g1062`` at 941 ps), and other rows are at 833 ps. A row whose
stage ends in ``xt`` gives the level's worst slack with the timer's
crosstalk terms (``make xtalk``, setup at SS and hold at FF), and
xtalk-budget-1 the flat worst with them on release 1.3. A row whose stage
ends in ``bd`` gives the worst slack in the open timer with every coupling
of sign-off's extraction doubled for setup at SS and removed for hold at
FF (``make xtalk-bound``), at ``g1200``; trial-10's is the flow's own
reading of the same bound. A row whose stage ends in ``rec`` gives the
check of record at ``g1200``, each coupling at its own factor with the
clock bound (``make xtalk-bound-record``).

================== ======== ============ ========= ======== ======= ========= ====== ============ ==========================
Run                Commit   Stage        WNS ps    TNS ps   Hold ps Overflow  DRC    Area um2     Record
================== ======== ============ ========= ======== ======= ========= ====== ============ ==========================
synth-trial-1      62c0d12  synthesis    +8 (est.) 0        \-      \-        \-     2,719.1      synthesis.rst
synth-tile         62c0d12  synthesis    +7 (est.) 0        \-      \-        \-     3,799.9      synthesis.rst
synth-trial-3      62c0d12  synthesis    +1 (est.) 0        \-      \-        \-     4,895.5      synthesis.rst
tile-place-1       087151a  placement    +54.8     0        \-      0         \-     4,580        tile_place_1.rst
tile-route-1       521c46b  sign-off     +32.5     0        +2.4    0         0      5,118        tile_route_1.rst
tile-route-2       521c46b  sign-off     +32.5     0        +6.0    0         0      5,149        tile_route_2.rst
top-grid-1         521c46b  power grid   \-        \-       \-      \-        \-     \-           top_grid_1.rst
top-route-1        521c46b  routing      +113.2    0        +18.8   0         0      1,611        top_route_1.rst
top-route-2        521c46b  routing      -171.5    -517     +12.6   0         287    3,004        top_route_2.rst
tile-signoff-1     500b42a  sign-off     +32.5     0        +6.0    0         0      5,148.8      tile_signoff_1.rst
flat-timing-1      9ebebf6  flat timing  +16.8     0        -17.0   \-        \-     \-           flat_timing_1.rst
top-scan-1         8592bd6  global route -342.6    -42,193  +10.3   0         \-     3,629.6      top_scan_1.rst
tile-ports-1       e432251  sign-off     +33.3     0        +6.8    0         0      5,299        tile_ports_1.rst
tile-outline-1     bad0d7e  sign-off     +31.4     0        +8.1    0         0      5,286.4      tile_outline_1.rst
top-route-3        7f05cdd  sign-off     +70.9     0        +0.6    0         6      \-           top_route_3.rst
top-route-4        40f696d  sign-off     +70.6     0        -3.0    0         38     3,496.3      top_route_4.rst
tile-pin-band-1    a80389c  sign-off     +41.0     0        +7.7    0         0      5,276.9      tile_pin_band_1.rst
top-route-5        d569844  sign-off     +95.6     0        +16.2   0         0      3,586.1      top_route_5.rst
release-1.0 tile   a6fd8e9  release      +41.0     0        +7.7    0         0      5,276.9      release_1_0.rst
release-1.0 top    a6fd8e9  release      +95.6     0        +16.2   0         0      3,586.1      release_1_0.rst
eco-1              1a3af95  sign-off     +96.6     0        +16.2   0         0      3,586.2      eco_1.rst
scan-verilator-1   029cb56  simulation   \-        \-       \-      \-        \-     \-           scan_verilator_1.rst
release-1.1 tile   3c1708d  release      +41.0     0        +7.7    0         0      5,276.9      release_1_1.rst
release-1.1 top    3c1708d  release      +96.6     0        +16.2   0         0      3,586.2      release_1_1.rst
spine-cut-1        57d4b3c  global route +48.9     0        +19.7   0         \-     \-           spine_cut_1.rst
spine-trial-1      f9af08a  global route +35.4     0        +20.0   0         \-     \-           spine_trial_1.rst
spine-trial-2      f9af08a  global route +36.2     0        +19.6   0         \-     \-           spine_trial_1.rst
spine-trial-3      7341e6e  global route +40.8     0        +20.0   0         \-     \-           spine_trial_1.rst
top-area-1         1dee4d6  sign-off     +59.9     0        +16.8   0         0      3,673.9      top_area_1.rst
release-1.2 tile   8aaf696  release      +41.0     0        +7.7    0         0      5,276.9      release_1_2.rst
release-1.2 top    8aaf696  release      +59.9     0        +16.8   0         0      3,673.9      release_1_2.rst
grade-budget-1     b07cf47  timing       -59.3     \-       \-      \-        \-     \-           grade_budget_1.rst
tile-grade-1       9ae0e8d  routing      +26.4     0        +6.4    0         0      5,339        grade_trial_1.rst
top-grade-1        9ae0e8d  routing      +38.4     0        \-      0         0      \-           grade_trial_1.rst
grade-signoff-1    69b2e6b  tile g1200   +49.5     0        +6.1    0         0      5,304.0      grade_signoff_1.rst
grade-signoff-1    69b2e6b  tile g1062   +49.5     0        +6.1    0         0      5,304.0      grade_signoff_1.rst
grade-signoff-1    69b2e6b  top g1200    +34.7     0        +16.3   0         0      3,539.5      grade_signoff_1.rst
grade-signoff-1    69b2e6b  top g1062    +142.7    0        +16.3   0         0      3,539.5      grade_signoff_1.rst
release-1.3        d41a6bd  tile g1200   +49.5     0        +6.1    0         0      5,304.0      release_1_3.rst
release-1.3        d41a6bd  tile g1062   +49.5     0        +6.1    0         0      5,304.0      release_1_3.rst
release-1.3        d41a6bd  top g1200    +34.7     0        +16.3   0         0      3,539.5      release_1_3.rst
release-1.3        d41a6bd  top g1062    +142.7    0        +16.3   0         0      3,539.5      release_1_3.rst
xtalk-budget-1     d1e1d5b  crosstalk    -157.1    \-       +2.5    \-        \-     \-           xtalk_budget_1.rst
xtalk-trial-1      \-       tile, xt     +0.7      0        +6.1    0         0      5,320        xtalk_trial_1.rst
xtalk-trial-1      \-       top, xt      -185.6    \-       +24.6   3         0      \-           xtalk_trial_1.rst
xtalk-trial-2      \-       top, xt      -399.8    \-       +22.1   3         3      \-           xtalk_trial_1.rst
xtalk-trial-3      \-       top, xt      -156.1    \-       +2.5    4         0      \-           xtalk_trial_1.rst
xtalk-trial-4      75e0588  tile, xt     +2.4      \-       +2.0    0         0      5,258        xtalk_trial_1.rst
xtalk-trial-4      75e0588  top, xt      -125.0    \-       +4.6    1         0      \-           xtalk_trial_1.rst
xtalk-trial-5      d02cb14  top, xt      -155.3    \-       -3.5    1         0      \-           xtalk_trial_1.rst
xtalk-trial-6      \-       top, xt      -152.4    \-       \-      1         0      \-           xtalk_trial_1.rst
xtalk-trial-7      ac65050  tile, xt     +2.1      \-       +2.9    0         0      5,302        xtalk_trial_1.rst
xtalk-trial-7      ac65050  top, xt      -166.4    \-       -6.2    1         0      \-           xtalk_trial_1.rst
xtalk-trial-8      5b706f7  top, xt      -237.1    \-       -11.4   3         0      \-           xtalk_trial_1.rst
xtalk-signoff-1    5b706f7  tile g1200   +53.7     0        +6.8    0         0      5,266.6      xtalk_signoff_1.rst
xtalk-signoff-1    5b706f7  tile g1062   +53.7     0        +6.8    0         0      5,266.6      xtalk_signoff_1.rst
xtalk-signoff-1    5b706f7  top g1200    +45.2     0        +13.6   0         0      3,426.3      xtalk_signoff_1.rst
xtalk-signoff-1    5b706f7  top g1062    +153.2    0        +13.6   0         \-     3,426.3      xtalk_signoff_1.rst
xtalk-bound-2      5b706f7  tile, bd     +22.2     \-       +1.1    \-        \-     \-           xtalk_bound_2.rst
xtalk-bound-2      5b706f7  top, bd      -91.0     \-       -3.3    \-        \-     \-           xtalk_bound_2.rst
xtalk-bound-2      5b706f7  flat, bd     -91.0     \-       -4.5    \-        \-     \-           xtalk_bound_2.rst
xtalk-trial-9      4e4326d  top, bd      +1.9      \-       -3.3    \-        0      \-           xtalk_trial_1.rst
xtalk-trial-10     4e4326d  top, bd      -11.9     \-       +9.9    \-        0      \-           xtalk_trial_1.rst
release-1.4        abc7a9d  tile g1200   +53.7     0        +6.8    0         0      5,266.6      release_1_4.rst
release-1.4        abc7a9d  tile g1062   +53.7     0        +6.8    0         0      5,266.6      release_1_4.rst
release-1.4        abc7a9d  top g1200    +45.2     0        +13.6   0         0      3,426.3      release_1_4.rst
release-1.4        abc7a9d  top g1062    +153.2    0        +13.6   0         0      3,426.3      release_1_4.rst
xtalk-terms-1      abc7a9d  tile, xt     \-        \-       \-      \-        \-     \-           xtalk_terms_1.rst
xtalk-terms-1      abc7a9d  top, xt      \-        \-       \-      \-        \-     \-           xtalk_terms_1.rst
top-regression-1   423df00  top, routed  +37.3     \-       \-      \-        \-     \-           top_regression_1.rst
scan-links-1       423df00  top, routed  +20.2     \-       +18.4   4         0      3,407.6      scan_links_1.rst
xtalk-factor-1     abc7a9d  cells        \-        \-       \-      \-        \-     \-           xtalk_factor_1.rst
xtalk-record-1     abc7a9d  tile, rec    -38.1     \-       -11.8   \-        \-     \-           xtalk_record_1.rst
xtalk-record-1     abc7a9d  top, rec     -112.5    \-       -11.0   \-        \-     \-           xtalk_record_1.rst
glitch-trial-1     c8d232f  top, rec     -93.6     \-       -16.5   \-        0      \-           glitch_trial_1.rst
track-budget-1     130f6b9  spine cut    \-        \-       \-      0         \-     \-           track_budget_1.rst
handoff-sdc-1      abc7a9d  top g1200    +45.2     0        +13.6   \-        \-     \-           handoff_sdc_1.rst
hop-trial-1        a56d941  top, rec     -90.0     \-       \-      0         0      \-           hop_trial_1.rst
top-trial-1        ae0f303  top, rec     -86.9     \-       -8.6    1         0      \-           top_trial_1.rst
tile-trial-1       a56d941  tile, rec    -13.9     \-       +3.2    \-        0      \-           tile_trial_1.rst
top-trial-2        41a918d  top, rec     -68.8     \-       +11.3   \-        0      \-           top_trial_2.rst
ingress-trial-1    c8d232f  top, rec     -146.8    \-       +4.9    1         0      3,526.9      ingress_trial_1.rst
glitch-judge-1     abc7a9d  glitch       \-        \-       \-      \-        \-     \-           glitch_judge_1.rst
xtalk-corr-1       abc7a9d  top, x0      \-        \-       -3.3    \-        \-     \-           xtalk_correlation_1.rst
================== ======== ============ ========= ======== ======= ========= ====== ============ ==========================
