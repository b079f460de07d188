==========================
R3 Timing repair on R2
==========================

A scratch run on R2's placed database: ``repair_timing -setup`` at the slow
corner, 200 passes, then ``detailed_placement``. It tells how much of R2's
miss was buffering and how much is structure.

::

       0* | ... | -10.005 | -321.5 | -2756.5 | 1018 | u_drain.g_path\[1\].u_path.knot_high\[0\]
     200* | ... |  -3.142 | -192.2 | -1041.4 | 1018 | u_filter.g_lane\[7\].u_lane.weight\[9\]

Repair took WNS from -10.0 to -3.1 ns and left 814 failing endpoints, led by
the filter's weight select. Repair alone cannot reach the 5% target of about
-0.42 ns, which confirms the RTL changes listed in R2.
