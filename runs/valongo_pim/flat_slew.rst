Slew at the lanes' inputs
=========================

While tracing why flat timing gives the lanes' input paths 62 to 143 ps
less room than the lane timed alone (specification, section Ports), the
worst ``op_row`` path into lane 5 showed a 410 ps transition at the lane's
input buffer on the routed netlists of the 3cdf179 ``make signoff`` run::

   69.9   24.5   52.4  782.0 v max_cap4474/Y (BUFx24_ASAP7_75t_R)
         410.0  136.9  919.0 v u_lane5/input720/A (BUFx2_ASAP7_75t_R)
   6.3   51.7  117.7 1036.6 v u_lane5/input720/Y (BUFx2_ASAP7_75t_R)

The buffer then takes 117.7 ps instead of about 20 ps, which is most of
the difference on this path: the lane's own timing drives its pins from a
BUFx4 with no top wire. A slew report on the flat netlists
(``report_check_types -max_slew``) lists 44 pins over 320 ps at SS and 23
at FF, all of them a lane's first cell behind an input pin.

==============  =====================  ====================================
port            lanes                  slew at SS (limit 320 ps)
==============  =====================  ====================================
``lane_id``     4 to 7, all bits       860 to 1,116 ps, tied, never switch
``rst_n``       all eight              330 to 597 ps
``op_row``      5, 6                   388 to 506 ps
``scan_in``     0                      414 ps
``op_sample``   5                      350 ps
``bcast_data``  1, 2, 3, 5, 6, 7       320 to 384 ps (19 bits)
==============  =====================  ====================================

The top's sign-off run passes electrical at every corner because the
lane's views carry no slew limit on their input pins, so no check at the
top, and no repair in the flow, looks at the far end of these wires. The
top alone reads nearly the same slews at the lanes' pins (394 ps at
``u_lane5/op_row[2]``, 414 ps at the buffer behind it); the lane's own wire
from pin to buffer adds at most about 20 ps. The ``lane_id`` nets come
from one TIEHI and one TIELO cell that synthesis shares across the die.

Flat timing now holds every pin to its Liberty slew limit and fails on
any pin over it, leaving out pins on nets that a tie cell drives. On the
3cdf179 netlists it fails in all four runs: 32 pins at SS and 11 at FF,
with 12 tied pins left out (``make flat-timing``, file ``slew.rpt``). The
miss stands in ``signoff/pending``.

The fix is a slew limit on the inputs of the lane's views, 300 ps (the
input buffers' 320 ps less the lane's own wire), so that the top's repairs
buffer these nets from placement on and its sign-off checks them, and a tie
cell of its own for each ``lane_id`` pin, placed by the top's placement
repair. At 300 ps the 3cdf179 top has 326 lane pins over the limit at SS,
30 over 320 ps. The fix changes the lane's views, so every top stage runs
again. In a scratch build of the top the placement repair buffered 1,782
nets (3,947 buffers) against 1,441 (3,241) before, for 83 um2 more cell
area, and its global route stopped in the repair with GRT-0228 (Release
run at 8145bfb record), so the fix has not been seen past global route.
