Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with placement parasitics and ideal clocks, and rests on the kit's
typical-only SRAM views and, at the top, on the lane's interim views from
its placed database, so every figure here is an estimate, except the lane's
sign-off run, which is extracted (its memory timing is still typical-only).
The lane's routed runs ended with 0 router markers and its sign-off run found
no DRC or LVS fault. Hold is at SS unless
marked FF.

====================================  ==========  ========  ========  =========  ==========  ======  ============================
run                                   stage       WNS (ps)  TNS (ps)  hold (ps)  area (um2)  cells   record
====================================  ==========  ========  ========  =========  ==========  ======  ============================
lane, COLUMNS 4, first placement      placed      -4.5      -4.5      +21.3      3,096       14,102  pim_lane/README.rst
lane, COLUMNS 4, fanout 24 for SE     placed      -4.7      -53.4     +21.1      3,095       14,278  pim_lane/README.rst
lane, COLUMNS 6                       placed      -7.2      -35.3     +22.5      4,058       19,579  pim_lane/README.rst
top, scratch lane, ripple counters    placed      -368.6    -5,643    +16.4      not taken   33,758  valongo_pim/README.rst
top, scratch lane, no adder map       placed      -7.2      -7.2      +17.0      not taken   33,490  valongo_pim/README.rst
top, scratch lane, band fence         placed      +2.8      0         +18.0      not taken   33,490  valongo_pim/README.rst
top, scratch lane, stations anchored  placed      +1.8      0         +18.1      not taken   33,490  valongo_pim/README.rst
top, interim lane views, COLUMNS 6    placed      +0.5      0         +18.0      not taken   33,612  valongo_pim/README.rst
lane, CI run at 37551e4               placed      -5.3      -11.4     +22.3      4,059       19,358  ci_37551e4.rst
top, CI run at 37551e4                placed      -12.5     -12.7     +18.1      not taken   33,620  ci_37551e4.rst
lane, clock tree                      cts         -82.3     -5,275    -21.3 FF   4,153       19,967  pim_lane/README.rst
lane, repair after the tree           cts         -3.5      -5.2      +8.3 FF    4,294       21,883  pim_lane/README.rst
lane, global route (overflow 9,671)   grt         -74.8     -2,701    +3.8 FF    not taken   21,883  pim_lane/README.rst
lane, bus strip 55%, 25 ps input min  grt         -40.6     -10,637   +5.3 FF    not taken   21,162  pim_lane/route.rst
lane, repair on global-route wires    grt         +4.4      0         +8.6 FF    not taken   21,186  pim_lane/route.rst
lane, detailed route, stopped         drt         n/a       n/a       n/a        not taken   21,186  pim_lane/route.rst
lane, port buffers spread, 45%        drt         -0.3      -0.3      +7.3 FF    4,228       21,244  pim_lane/route.rst
lane, Vt-swap ECO, sign-off           signed off  +17.8     0         +7.1 SS    4,228       20,213  pim_lane/signoff_482b209.txt
top, first clock tree                 cts         -135.4    -3,468    -59.8 FF   not taken   69,614  none (open)
top, e5da5fb, routed lane views       cts         -184.7    -2,039    -38.9 FF   8,860       68,593  valongo_pim/route.rst
top, fences and scan order            cts         +2.8      0         +8.2 FF    7,780       55,351  valongo_pim/route.rst
top, column 0 repeaters               cts         +5.8      0         +8.1 FF    7,823       55,546  valongo_pim/route.rst
top, column 0 repeaters, overflow 0   grt         n/a       n/a       n/a        not taken   n/a     valongo_pim/route.rst
top, one repair window, overflow 0    grt         -130.6    -1,204    -65.5 FF   8,000       56,236  valongo_pim/route.rst
top, routed, b49321d                  final       -10.9     -10.9     -38.7 FF   8,000       56,236  valongo_pim/route.rst
top, names apart, 60 GR passes        final       +6.4      0         -46.7 FF   7,999       56,215  valongo_pim/route.rst
top, new grid, M2-M5 clock estimate   cts         +1.9      0         -61.3 FF   7,919       56,822  valongo_pim/clock.rst
top, same, slew margins at GR         grt         n/a       n/a       n/a        not taken   n/a     valongo_pim/clock.rst
top, new grid, M6 clock estimate      cts         +0.8      0         +8.7 FF    7,856       55,918  valongo_pim/clock.rst
top, new grid, overflow 0, 28 passes  grt         -917.0    -9,780    -525.4 FF  8,043       56,667  valongo_pim/clock.rst
top, halo, two crossing repeaters     grt         n/a       n/a       n/a        not taken   n/a     valongo_pim/crossing.rst
top, halo, one crossing repeater      cts         +0.8      0         +9.0 FF    7,925       56,341  valongo_pim/crossing.rst
top, same, hold margin 40 ps          grt         n/a       n/a       n/a        not taken   n/a     valongo_pim/crossing.rst
top, same, hold margin 15 ps          grt         -63.2     -666      -119.7 FF  8,279       59,246  valongo_pim/crossing.rst
top, routed, f8cdc40                  final       -50.5     -332.7    -80.4 FF   8,279       59,246  valongo_pim/crossing.rst
top, f8cdc40 routed, Vt-swap ECO      eco         +4.2      0         -66.3 FF   8,279       59,246  valongo_pim/eco.rst
top, kept command registers, gates    cts         +4.2      0         +7.5 FF    7,954       56,762  valongo_pim/crossing.rst
top, same, 125 detours                grt         -1,546.8  -32,208   -138.8 FF  8,281       59,492  valongo_pim/crossing.rst
top, same, no register keep (S)       grt         n/a       n/a       n/a        not taken   n/a     valongo_pim/crossing.rst
top, same, buffers to driver (X)      grt         -524.9    -14,496   -321.6 FF  8,186       58,777  valongo_pim/crossing.rst
top, S, clock NDRs off (S2)           grt         -173.2    -1,216    -76.3 FF   8,267       59,172  valongo_pim/crossing.rst
top, S2 routed (scratch)              final       -107.4    -683      -53.6 FF   8,267       59,172  valongo_pim/crossing.rst
top, S2 with leaf copies (T)          grt         -26.6     -46       -75.8 FF   8,274       59,226  valongo_pim/crossing.rst
top, T, long clock wires split (U)    grt         -160.0    -510      -77.8 FF   8,238       58,740  valongo_pim/clock.rst
top, T routed (scratch)               final       +0.2      0         -86.6 FF   8,274       59,226  valongo_pim/crossing.rst
top, U with route clock balance (V)   grt         n/a       n/a       n/a        not taken   n/a     valongo_pim/clock.rst
top, T, copies fed on own side (T2)   grt         -10.5     -20       -46.1 FF   8,230       58,695  valongo_pim/crossing.rst
top, T2 with route clock balance (W)  grt         -53.9     -189      -113.7 FF  8,265       59,200  valongo_pim/clock.rst
top, T2 routed, make signoff b0a9abc  final       -0.7      -0.7      -54.8 FF   8,230       58,695  valongo_pim/crossing.rst
top, b0a9abc route, buffer ECO (E)    eco         n/a       n/a       n/a        not taken   n/a     valongo_pim/eco.rst
top, ECO stage, make signoff 84d274e  final       +7.6      0         -20.1 FF   8,299       59,373  valongo_pim/eco.rst
top, round 2, make signoff f8977f8    final       +7.5      0         -0.4 FF    8,299       59,373  valongo_pim/eco.rst
top, hold trim, make signoff dfde3a9  final       +7.5      0         +2.6 FF    8,299       59,373  valongo_pim/eco.rst
top, Vt trim, make signoff 61be977    final       +7.5      0         +2.6 FF    8,299       59,373  valongo_pim/eco.rst
top, split, make signoff 7d914eb      final       +7.7      0         +1.6 FF    8,320       59,454  valongo_pim/eco.rst
top, slew fix, make signoff 1140d91   final       +7.7      0         +1.3 FF    8,322       59,460  valongo_pim/eco.rst
top, lane clocks, signoff 3cdf179     final       +7.6      0         +1.2 FF    8,324       59,451  valongo_pim/clock.rst
lane, reset mends, release run        signed off  +15.3     0         +3.7 FF    4,227       20,220  valongo_pim/release.rst
top, release run 88a223f              grt         -141.7    -1,177    -123.7 FF  8,262       58,926  valongo_pim/release.rst
top, release run 88a223f              drt         -120.7    -1,235    -138.9 FF  8,262       58,926  valongo_pim/release.rst
top, release run 88a223f              eco         -402.3    -14,075   -20.2 FF   8,789       64,110  valongo_pim/release.rst
top, 88a223f route, ECO at 1f263dc    eco         -316.9    -8,923    -46.3 FF   8,764       63,827  valongo_pim/release.rst
top, release run fb5f97f              grt         -159.8    -792      -67.6 FF   8,280       59,210  valongo_pim/release.rst
top, release run fb5f97f              drt         -208.5    -850      -71.7 FF   8,280       59,210  valongo_pim/release.rst
top, fb5f97f, clock stage c503361     clock       -155.0    -515      -47.2 FF   8,284       59,218  valongo_pim/release.rst
top, fb5f97f, ECO after clock stage   eco         -260.8    -521      -9.5 FF    8,438       60,767  valongo_pim/release.rst
top, fb5f97f, second ECO round        eco hold    -257.1    -508      -9.0 FF    8,438       60,767  valongo_pim/release.rst
top, fb5f97f, threshold-voltage trim  vt trim     -257.1    -520      -6.2 FF    8,438       60,767  valongo_pim/release.rst
top, fb5f97f, slew split              slew split  -54.6     -96       -3.8 FF    8,453       60,835  valongo_pim/release.rst
top, fb5f97f, slew fix                slew fix    -45.2     -96       -0.8 FF    8,466       60,943  valongo_pim/release.rst
top, fb5f97f, lane clock e3ba411      lane clock  -3.2      -3        +4.4 FF    8,476       60,981  valongo_pim/release.rst
====================================  ==========  ========  ========  =========  ==========  ======  ============================

Cells are the placed instance count for the lane (taps, buffers and macros
included) and the synthesized standard cells for the top (lanes excluded),
except in the top's clock-tree rows, which count every instance after
repair. The top's clock-tree rows are on placement parasitics with the
routed lane's views. The first global-route row only records the overflow,
because its stage stopped in repair; the second is on global-route
parasitics (``valongo_pim/route.rst``). The top's final rows are the flow's
figures on the route's own extraction, read for each corner. The slew-margin
global-route row stopped with GRT-0229 in its setup repair. The new grid's
global-route row is on global-route parasitics, on which the register clock
spread 560 ps at SS (179 ps at 124ca2e); on placement estimates its latest
register clock came at 565 ps, as after the tree.
The two-repeater row was stopped with overflow left after 39 extra passes,
and the 40 ps hold margin row after 70 minutes in the incremental global
route that followed its 18,556 hold buffers. The choice of COLUMNS is
recorded in sizing.rst. The V row stopped in its global route's setup repair with
GRT-0228. The scratch rows (S2, T) were routed in scratch trees from the
flow of their commit plus the change named; their final figures are the
flow's own reading, not a sign-off run. The buffer ECO row (E) was stopped
in its detailed route's third pass (DRT-1231). The 84d274e row's WNS and
hold are the sign-off run's (the stage's own reading: +7.6 ps and -20.4 ps),
area and cells the stage's; so are the f8977f8 row's (the round's own
reading after its route, before the clean-up: +7.5 ps and +0.2 ps) and the
dfde3a9 and 61be977 rows' (the trims' own reading: +7.5 ps and +2.6 ps). The 7d914eb and 1140d91 rows' WNS and hold are the sign-off runs'
(the stages' own reading: +7.7 ps and +1.5 ps after the slew split, +7.7 ps
and +1.3 ps after the slew fix's second round), area and cells the stages'
(instances, fill excluded). The 1140d91 row is the first whose top sign-off
run passes (SIGNOFF PASS, 29 checks; ``valongo_pim/signoff_1140d91.txt``).
The 3cdf179 row's WNS and hold are the sign-off run's too (the lane clock
stage's own reading: +7.6 ps and +1.3 ps), and its ``make signoff`` is the
first in which every own check passes as well
(``valongo_pim/own_checks_3cdf179.txt``). The 88a223f drt row is the stage's report when run again at
3e9e639 on the same route (its database identical byte for byte); the
stage had first reported +42.8 ps and -42.8 ps, taken with no wire,
since it did not read its extraction back.
