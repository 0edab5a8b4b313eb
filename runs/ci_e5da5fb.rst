CI run at e5da5fb
=================

``.ci/run`` on a fresh clone of e5da5fb, with an empty ``HOME`` and
``FLOW_HOME`` unset, passed in about 22 minutes while the lane and top flows
ran beside it. Its verdict lines::

   CI PASS model (0 s)
   CI PASS cases (7 s)
   CI PASS xcheck (1 s)
   CI PASS bench_valongo_pim (18 s)
   CI PASS bench_pim_lane (17 s)
   CI PASS coverage_valongo_pim (21 s)
   CI PASS coverage_pim_lane (22 s)
   CI PASS mutants (407 s)
   CI PASS lane_gpl (120 s)
   CI PASS early_pim_lane (31 s)
   CI PASS lane_views (40 s)
   CI PASS top_place (832 s)
   CI PASS top_targets (2 s)
   CI PASS early_valongo_pim (55 s)
   CI PASS
