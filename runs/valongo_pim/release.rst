Release run at 8145bfb
======================

``make signoff`` (SIGNOFF_CORES=12) ran from a clean clone of 8145bfb with
an empty build folder. A script compared each finished stage file with the
3cdf179 build's.

The lane came out byte for byte the same at every stage, from synthesis to
the final database and netlist (the SPEFs differ only in their date line).
Its sign-off run passed (SIGNOFF PASS, 27 checks). The lock check was not
applicable there, because the clone had no lock folder beside it.

The top was the same through the clock tree (``4_1_cts``) and differed
from the tree repair on. The two logs differ in one line, the detailed
placer's wire length after its mirroring pass::

   [INFO DPL-0022] HPWL after           809148.4 u     (release run)
   [INFO DPL-0022] HPWL after           809148.0 u     (3cdf179 build)

Four more runs of the same stage on the 3cdf179 build's tree database gave
809148.2, 809147.9, and with one thread for the placer 809147.5 and
809147.7 um, each a different database. The stage is not repeatable run to
run, whatever the thread count, so no stage after it repeats the build's
result either. The line comes from the stage's ``optimize_mirroring`` pass:
two runs of the stage without it gave the same database byte for byte.

On the release run's placement the global route stage then stopped inside
its repair, in the router's incremental window::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (349, 14) usage=65535 limit=3300
   Error: global_route.tcl, 69 GRT-0228

The first route before the repair had ended with no overflow. The run
ended with MAKE SIGNOFF FAIL at the top's build, 51 minutes in.

A full route after the repair, in place of the incremental window, was
tried on the release run's database (a scratch session): it ended with no
overflow, but sent 126 nets round detours (1,021 um for 157 um of pins) and
left setup at -1,782.4 ps at SS, against 22 detours and -10.5 ps on the
3cdf179 build's incremental route. It is not a way round the fault.

On the same database the fault repeats at the same edge, so the route and
its repair are repeatable and only the tree repair's placement is not. Two
more scratch sessions tried to get past it:

* the repair with the fault caught: it is raised in ``repair_timing
  -setup`` at edge (349, 14) again, and the session then crashed;
* the design repair in a window of its own, then the timing repair in a
  second window: the first window ended, the second stopped with the same
  fault at the same edge.

A top built in a scratch folder with the lane slew limit of the flat slew
record stopped with GRT-0228 too, at edge (361, 240), when its window
ended. The global route stage has no way round the fault yet, so a clean
rebuild of the top reaches detailed routing only when its placement happens
not to meet it, as the 3cdf179 build's did.

The same scratch top, built again with the tree repair's mirroring pass
left out (the flow from f2cb81c), passed the point where the fault had
stopped it: its first route ended with no overflow, and the repair inside
the window buffered 746 nets (1,142 buffers) for slew, twice the release
run's 485, and added 2,237 hold buffers. Its first route took 36.9
minutes against 13.2 on the 3cdf179 build, whose whole stage took about 43.
The router's incremental update when the window ended had not finished
after more than 55 minutes, and had not been seen to end when this record
was written.
