CI run at a0301d7
=================

``.ci/run`` on a fresh clone of a0301d7, with an empty ``HOME`` and
``FLOW_HOME`` unset, passed in 9 minutes 10 seconds while the top's global
route ran beside it. The top's placement took 134 s against 832 s at
e5da5fb, because global placement is no longer timing-driven. Its verdict
lines::

   CI PASS model (0 s)
   CI PASS cases (7 s)
   CI PASS xcheck (1 s)
   CI PASS bench_valongo_pim (21 s)
   CI PASS bench_pim_lane (23 s)
   CI PASS coverage_valongo_pim (21 s)
   CI PASS coverage_pim_lane (24 s)
   CI PASS mutants (452 s)
   CI PASS lane_gpl (166 s)
   CI PASS early_pim_lane (39 s)
   CI PASS lane_views (51 s)
   CI PASS top_place (134 s)
   CI PASS top_targets (4 s)
   CI PASS early_valongo_pim (64 s)
   CI PASS

The placed top there reads the lane's interim views from its placed
database. Its placed timing report at SS with ideal clocks::

   wns max 0.00
   worst slack max 3.14
   worst slack min 14.21
